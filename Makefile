# ----------------------------------------------------------------------
# Makefile    Juniata-SRE implementation flow by level
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK      ?= sre_bucket
BUILD      ?= build/$(BLOCK)
STAMPS     := $(BUILD)/stamps
LOGS       := $(BUILD)/logs
PYTHON_EXE ?= python3

THREADS    := 4
OPENROAD   := openroad -no_init -exit -threads $(THREADS)
YOSYS      := yosys -q

export BLOCK
export BUILD_DIR := $(BUILD)

.PHONY: all synth scan floorplan pdn place stitch clock global-route route eco final gds views layout \
        check check-scan check-clock scan-sim scan-sim-fault image clean FORCE

all: place check image

# ----------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------

# The level's design file names its RTL. Models under tb/ never reach
# synthesis.
RTL_FILES ?= $(filter-out tb/%,$(shell $(PYTHON_EXE) -c \
             'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(BLOCK).json))
export RTL_FILES

# ABC maps to RVT and LVT only. Offered SLVT as well, it chose SLVT for over
# a quarter of the cells, the whole allowance, before any timing repair.
CLOCK_PERIOD_PS ?= 909
SYNTH_VT        ?= R L
export CLOCK_PERIOD_PS SYNTH_VT

LIBRARY  := flow/common/platform.tcl flow/common/openroad.tcl
COMMON   := $(LIBRARY) flow/$(BLOCK)/setup.tcl
SDC      := constraints/$(BLOCK).func.sdc constraints/$(BLOCK).shift.sdc
TOOLS    := $(shell yosys -V; openroad -version 2>/dev/null | tail -1; echo $(FLOW_HOME))

# Hand-off views of the level, written from its final layout
VIEW_DIR     := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEWS        := $(VIEW_DIR)/$(BLOCK).lef $(VIEW_CORNERS:%=$(VIEW_DIR)/$(BLOCK)_%.lib)

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never on file dates
# alone: the stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); echo '$(TOOLS) $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth:     $(BUILD)/1_synth.v
scan:      $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
stitch:    $(BUILD)/4_stitch.odb
clock:     $(BUILD)/5_clock.odb
global-route: $(BUILD)/5_1_global_route.odb
route:     $(BUILD)/5_route.odb
eco:       $(BUILD)/5_2_eco.odb
final:     $(BUILD)/6_final.odb
gds:       $(BUILD)/6_final.gds
views:     $(VIEWS)
layout:    gds views $(BUILD)/6_final.png

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/common/platform.tcl,$(RTL_FILES) $(CLOCK_PERIOD_PS) $(SYNTH_VT))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	time $(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(STAMPS)/scan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/scan_swap.tcl $(LIBRARY))

$(BUILD)/1_scan.odb: $(STAMPS)/scan.sha
	time $(OPENROAD) flow/scan_swap.tcl > $(LOGS)/1_scan.log

$(STAMPS)/floorplan.sha: $(BUILD)/1_scan.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/floorplan.tcl $(COMMON))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	time $(OPENROAD) flow/$(BLOCK)/floorplan.tcl > $(LOGS)/2_floorplan.log

$(STAMPS)/pdn.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/pdn.tcl $(COMMON))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	time $(OPENROAD) flow/$(BLOCK)/pdn.tcl > $(LOGS)/3_pdn.log

$(STAMPS)/place.sha: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/place.tcl $(COMMON) $(SDC))

$(BUILD)/4_place.odb: $(STAMPS)/place.sha
	time $(OPENROAD) flow/$(BLOCK)/place.tcl > $(LOGS)/4_place.log

$(STAMPS)/stitch.sha: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/scan_stitch.tcl flow/common/scan.tcl $(COMMON) $(SDC))

$(BUILD)/4_stitch.odb: $(STAMPS)/stitch.sha
	time $(OPENROAD) flow/$(BLOCK)/scan_stitch.tcl > $(LOGS)/4_stitch.log

$(STAMPS)/clock.sha: $(BUILD)/4_stitch.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/clock.tcl flow/common/clock.tcl $(COMMON) $(SDC))

$(BUILD)/5_clock.odb: $(STAMPS)/clock.sha
	time $(OPENROAD) flow/$(BLOCK)/clock.tcl > $(LOGS)/5_clock.log

$(STAMPS)/global_route.sha: $(BUILD)/5_clock.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/global_route.tcl $(COMMON) $(SDC))

$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route.sha
	time $(OPENROAD) flow/$(BLOCK)/global_route.tcl > $(LOGS)/5_1_global_route.log

# Detailed routing may take 8 threads when it has the machine to itself.
ROUTE_THREADS ?= $(THREADS)
export ROUTE_THREADS

# Route repair
# Markers left by detailed routing are routed again in up to three rounds,
# each in an OpenROAD process of its own, on database $(1) with the router's
# report $(2), with environment $(3) and log $(4). A round that finds the
# report clean does nothing. When markers stay after the last round, the
# round fails and the rule deletes the database.
REPAIR_SOURCES := flow/common/route_repair.tcl flow/common/route_repair_round.tcl

define repair_route
	@rm -f $(4)
	@status=0; \
	for round in 1 2 3; do \
	  $(3) REPAIR_DB=$(1) REPAIR_REPORT=$(2) REPAIR_ROUND=$$round REPAIR_LAST=3 \
	    openroad -no_init -exit -threads $(ROUTE_THREADS) flow/common/route_repair_round.tcl >> $(4) 2>&1 || \
	    { status=1; break; }; \
	done; \
	grep -E '^(Route repair: |Error)' $(4) || tail -n 5 $(4); \
	exit $$status
endef

$(STAMPS)/route.sha: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/route.tcl $(REPAIR_SOURCES) $(wildcard flow/$(BLOCK)/port_band.tcl) $(COMMON))

$(BUILD)/5_route.odb: $(STAMPS)/route.sha
	time $(OPENROAD) flow/$(BLOCK)/route.tcl > $(LOGS)/5_route.log
	$(call repair_route,$@,$(BUILD)/reports/5_route_drc.rpt,,$(LOGS)/5_route_repair.log)

$(STAMPS)/eco.sha: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/eco.tcl flow/common/route_repair.tcl $(COMMON) $(SDC))

$(BUILD)/5_2_eco.odb: $(STAMPS)/eco.sha
	time $(OPENROAD) flow/$(BLOCK)/eco.tcl > $(LOGS)/5_2_eco.log

$(STAMPS)/final.sha: $(BUILD)/5_2_eco.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/finish.tcl $(COMMON) $(SDC))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/final.sha
	time $(OPENROAD) flow/$(BLOCK)/finish.tcl > $(LOGS)/6_final.log

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The register file has no layout, so it stays an empty cell in the GDS.
# The LEFs are named by absolute path, so every signal via is streamed
# whatever folder the DEF is in.
GDS_LEFS  = $(shell tclsh <<< 'source flow/common/platform.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]')
GDS_CELLS = $(shell tclsh <<< 'source flow/common/platform.tcl; puts $$cell_gds')
GDS_EMPTY = fakeregfile_.*

$(STAMPS)/gds.sha: $(BUILD)/6_final.def FORCE
	$(call stamp,$< flow/common/stream_gds.py flow/common/platform.tcl)

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(BUILD)/6_final.def --top $(BLOCK) --out $@ \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_EMPTY)' 2>&1 | tee $(LOGS)/6_gds.log

# Abstract and timing views, each corner in a session of its own, from the
# views constraints, which leave out the driving cell.
$(STAMPS)/views.sha: $(BUILD)/6_final.odb FORCE
	$(call stamp,$< flow/$(BLOCK)/views.tcl constraints/$(BLOCK).views.sdc $(LIBRARY))

$(VIEW_DIR)/$(BLOCK).lef: $(STAMPS)/views.sha
	@mkdir -p $(VIEW_DIR)
	VIEW=abstract $(OPENROAD) flow/$(BLOCK)/views.tcl > $(LOGS)/views_abstract.log

$(VIEW_DIR)/$(BLOCK)_%.lib: $(STAMPS)/views.sha
	@mkdir -p $(VIEW_DIR)
	VIEW=timing CORNER=$* $(OPENROAD) flow/$(BLOCK)/views.tcl > $(LOGS)/views_$*.log

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/4_place.odb

export CHECK_DB

check: $(CHECK_DB)
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Scan chains and clock tree of the final layout by default
SCAN_CHAINS ?= 4
SCAN_DB     ?= $(BUILD)/6_final.odb
CLOCK_DB    ?= $(BUILD)/6_final.odb
SCAN_REPORT := $(BUILD)/reports/scan_chains.txt

check-scan: $(SCAN_DB)
	CHECK_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) flow/check_scan.tcl 2>&1 | tee $(LOGS)/check_scan.log

check-clock: $(CLOCK_DB)
	@failed=0; \
	for corner in slow typical fast; do \
	  CHECK_DB=$(CLOCK_DB) CORNER=$$corner $(OPENROAD) flow/check_clock.tcl > $(LOGS)/check_clock_$$corner.log 2>&1 || failed=1; \
	  sed -n '/^Corner/,$$p' $(LOGS)/check_clock_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# Scan shift simulation of the final netlist: Liberty functions for the
# kit's cells, a latch model for the clock gate and the project's register
# file model. The chain lengths come from check-scan.
SCAN_SIM       := $(BUILD)/scan_sim
SCAN_NETLIST   ?= $(BUILD)/6_final.v
SCAN_BENCH     := tests/scan/$(BLOCK)_scan_tb.sv
SCAN_MODELS    := tb/models/sre_sram_fault_pkg.sv tb/models/fakeregfile_128x64.sv
SCAN_FLAGS     := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS)
SCAN_LENGTHS    = $(shell awk '/^chain/ { printf "+length%d=%d ", $$2, $$3 }' $(SCAN_REPORT))

$(SCAN_SIM)/cells.v: flow/common/cell_models.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ $(YOSYS) -c flow/common/cell_models.tcl

$(SCAN_SIM)/clock_gate.sv: Makefile
	@mkdir -p $(@D)
	@printf '%s\n' \
	  '// clock_gate.sv    Generated by the Makefile, kit clock gate for simulation' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# Builds and runs the bench on netlist $(1) in folder $(2)
define scan_run
	verilator $(SCAN_FLAGS) --top-module $(BLOCK)_scan_tb --Mdir $(2)/obj -o scan_tb \
	  $(SCAN_BENCH) $(1) $(SCAN_SIM)/cells.v $(SCAN_SIM)/clock_gate.sv $(SCAN_MODELS) > $(2)/verilator.log 2>&1 || \
	  { tail -n 20 $(2)/verilator.log; exit 1; }
	$(2)/obj/scan_tb $(SCAN_LENGTHS) > $(2)/scan.log 2>&1; tail -n 8 $(2)/scan.log
endef

# Verilator's own report lines after $finish begin with a dash and are
# skipped.
scan-sim: $(SCAN_NETLIST) $(SCAN_SIM)/cells.v $(SCAN_SIM)/clock_gate.sv check-scan
	@mkdir -p $(SCAN_SIM)/final
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_SIM)/final)
	@[ "$$(grep -v '^- ' $(SCAN_SIM)/final/scan.log | tail -n 1)" = "BENCH PASS" ]

# The same bench on a copy of the netlist whose first scan input is tied
# low must fail.
scan-sim-fault: $(SCAN_NETLIST) $(SCAN_SIM)/cells.v $(SCAN_SIM)/clock_gate.sv check-scan
	@mkdir -p $(SCAN_SIM)/fault
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_NETLIST) > $(SCAN_SIM)/fault/netlist.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_SIM)/fault/netlist.v
	$(call scan_run,$(SCAN_SIM)/fault/netlist.v,$(SCAN_SIM)/fault)
	@grep -q "^BENCH FAIL" $(SCAN_SIM)/fault/scan.log && echo "scan-sim-fault: the broken chain fails, as it must"

image: $(BUILD)/4_place.png

$(STAMPS)/image.sha: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.def flow/common/layout_image.py)

$(BUILD)/4_place.png: $(STAMPS)/image.sha
	$(PYTHON_EXE) flow/common/layout_image.py $(BUILD)/4_place.def $@

$(BUILD)/6_final.png: $(BUILD)/6_final.gds flow/common/gds_image.py
	$(PYTHON_EXE) flow/common/gds_image.py $< $@

clean:
	rm -rf $(BUILD)

FORCE:

# ----------------------------------------------------------------------
# Top level, model, simulation and sign-off
# ----------------------------------------------------------------------

include $(wildcard flow/*.mk model/*.mk tb/*.mk signoff/*.mk)
