# ----------------------------------------------------------------------
# sre_top.mk    Engine top level stages around the partition abstracts
# ----------------------------------------------------------------------

# The stages read the partition's abstract from PARTITION_VIEWS: the LEF
# and the Liberty of each corner under the names the partition flow writes.
# Its chain report and GDS are taken from the build folder beside them.
TOP_BUILD       ?= build/sre_top
TOP_EARLY       := build/sre_top_early
TOP_STAMPS      := $(TOP_BUILD)/stamps
TOP_LOGS        := $(TOP_BUILD)/logs
PARTITION_VIEWS ?= build/sre_bucket/views
TOP_VIEWS       := $(addprefix $(PARTITION_VIEWS)/,sre_bucket.lef sre_bucket_slow.lib sre_bucket_fast.lib \
                                                   sre_bucket_typical.lib)
PARTITION_BUILD := $(patsubst %/,%,$(dir $(PARTITION_VIEWS)))
PARTITION_SCAN  ?= $(PARTITION_BUILD)/reports/scan_chains.txt
PARTITION_GDS   ?= $(PARTITION_BUILD)/6_final.gds
TOP_RTL         := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_COMMON      := flow/common/platform.tcl flow/common/openroad.tcl flow/sre_top/setup.tcl \
                   flow/sre_bucket/setup.tcl
TOP_SDC         := constraints/sre_top.func.sdc constraints/sre_top.shift.sdc
TOP_ENV         := BLOCK=sre_top BUILD_DIR=$(TOP_BUILD) PARTITION_VIEWS=$(PARTITION_VIEWS) \
                   PARTITION_SCAN=$(PARTITION_SCAN) RTL_FILES="$(TOP_RTL)"

.PHONY: top top-synth top-synth-early top-scan top-floorplan top-pdn top-place top-image top-check pin-order \
        top-stitch top-clock top-global-route top-route top-eco top-final top-gds top-layout \
        top-check-scan top-check-clock top-scan-sim top-scan-sim-fault

top:             top-place top-check top-image
top-synth:       $(TOP_BUILD)/1_synth.v
top-synth-early: $(TOP_EARLY)/1_synth.v
top-scan:        $(TOP_BUILD)/1_scan.odb
top-floorplan:   $(TOP_BUILD)/2_floorplan.odb
top-pdn:         $(TOP_BUILD)/3_pdn.odb
top-place:       $(TOP_BUILD)/4_place.odb
top-image:       $(TOP_BUILD)/4_place.png
top-stitch:      $(TOP_BUILD)/4_stitch.odb
top-clock:       $(TOP_BUILD)/5_clock.odb
top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route:       $(TOP_BUILD)/5_route.odb
top-eco:         $(TOP_BUILD)/5_2_eco.odb
top-final:       $(TOP_BUILD)/6_final.odb
top-gds:         $(TOP_BUILD)/6_final.gds
top-layout:      top-gds $(TOP_BUILD)/6_final.png
pin-order:       flow/sre_top/pin_order.txt

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------

# The pin places and their document are committed, and are written again
# whenever the outline or the order changes.
flow/sre_top/pin_order.txt doc/pin_order.rst &: flow/sre_top/pin_order.tcl flow/sre_top/setup.tcl \
                                                flow/sre_bucket/setup.tcl flow/common/platform.tcl
	tclsh flow/sre_top/pin_order.tcl

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# The partition stays a black box with its RTL's ports in the top's
# synthesis as well: its Liberty cell would add only the same ports, and
# without it the top's synthesis need not wait for the partition's views.
# The scan stage links the netlist to the views.
$(TOP_STAMPS)/synth.sha: FORCE
	$(call stamp,$(TOP_RTL) flow/sre_top/synth.tcl $(TOP_COMMON),$(CLOCK_PERIOD_PS) $(SYNTH_VT))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) PARTITION_BLACK_BOX=1 $(YOSYS) -l $(TOP_LOGS)/1_synth.log -c flow/sre_top/synth.tcl

# The early netlist keeps the partitions as black boxes with their RTL's
# ports, so that the constraints are checked without the partition's views.
$(TOP_EARLY)/stamps/synth.sha: FORCE
	$(call stamp,$(TOP_RTL) flow/sre_top/synth.tcl $(TOP_COMMON),$(CLOCK_PERIOD_PS) $(SYNTH_VT))

$(TOP_EARLY)/1_synth.v: $(TOP_EARLY)/stamps/synth.sha
	@mkdir -p $(TOP_EARLY)/logs
	BLOCK=sre_top BUILD_DIR=$(TOP_EARLY) PARTITION_BLACK_BOX=1 RTL_FILES="$(TOP_RTL)" \
	    $(YOSYS) -l $(TOP_EARLY)/logs/1_synth.log -c flow/sre_top/synth.tcl

$(TOP_STAMPS)/scan.sha: $(TOP_BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/sre_top/scan.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/1_scan.odb: $(TOP_STAMPS)/scan.sha
	$(TOP_ENV) $(OPENROAD) flow/sre_top/scan.tcl > $(TOP_LOGS)/1_scan.log

$(TOP_STAMPS)/floorplan.sha: $(TOP_BUILD)/1_scan.odb flow/sre_top/pin_order.txt FORCE
	$(call stamp,$< flow/sre_top/floorplan.tcl flow/sre_top/pins.tcl flow/sre_top/pin_order.txt $(TOP_COMMON))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_ENV) $(OPENROAD) flow/sre_top/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log

$(TOP_STAMPS)/pdn.sha: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/sre_top/pdn.tcl $(TOP_COMMON))

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn.sha
	$(TOP_ENV) $(OPENROAD) flow/sre_top/pdn.tcl > $(TOP_LOGS)/3_pdn.log

$(TOP_STAMPS)/place.sha: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/sre_top/place.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_ENV) $(OPENROAD) flow/sre_top/place.tcl > $(TOP_LOGS)/4_place.log

# The chains run through the partitions, so the stitch reads the lengths
# that the partition's scan check wrote from its final layout.
$(TOP_STAMPS)/stitch.sha: $(TOP_BUILD)/4_place.odb FORCE
	$(call stamp,$< $(PARTITION_SCAN) flow/sre_top/scan_stitch.tcl flow/common/scan.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP_BUILD)/4_stitch.odb: $(TOP_STAMPS)/stitch.sha
	time $(TOP_ENV) $(OPENROAD) flow/sre_top/scan_stitch.tcl > $(TOP_LOGS)/4_stitch.log

$(TOP_STAMPS)/clock.sha: $(TOP_BUILD)/4_stitch.odb FORCE
	$(call stamp,$< flow/sre_top/clock.tcl flow/common/clock.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/5_clock.odb: $(TOP_STAMPS)/clock.sha
	time $(TOP_ENV) $(OPENROAD) flow/sre_top/clock.tcl > $(TOP_LOGS)/5_clock.log

$(TOP_STAMPS)/global_route.sha: $(TOP_BUILD)/5_clock.odb FORCE
	$(call stamp,$< flow/sre_top/global_route.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_STAMPS)/global_route.sha
	time $(TOP_ENV) $(OPENROAD) flow/sre_top/global_route.tcl > $(TOP_LOGS)/5_1_global_route.log

$(TOP_STAMPS)/route.sha: $(TOP_BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< flow/sre_top/route.tcl $(REPAIR_SOURCES) $(TOP_COMMON))

$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/route.sha
	time $(TOP_ENV) $(OPENROAD) flow/sre_top/route.tcl > $(TOP_LOGS)/5_route.log
	$(call repair_route,$@,$(TOP_BUILD)/reports/5_route_drc.rpt,$(TOP_ENV),$(TOP_LOGS)/5_route_repair.log)

$(TOP_STAMPS)/eco.sha: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$< flow/sre_top/eco.tcl flow/sre_top/eco_route.tcl flow/common/route_repair.tcl $(TOP_COMMON) $(TOP_SDC))

# Misses that the swaps leave go on to the load splits, in a session of
# their own that reads the swapped database from its file.
$(TOP_BUILD)/5_2_eco.odb: $(TOP_STAMPS)/eco.sha
	rm -f $@ $(TOP_BUILD)/5_2_eco_swapped.odb
	time $(TOP_ENV) $(OPENROAD) flow/sre_top/eco.tcl > $(TOP_LOGS)/5_2_eco.log
	if [ -f $(TOP_BUILD)/5_2_eco_swapped.odb ]; then \
	  time $(TOP_ENV) $(OPENROAD) flow/sre_top/eco_route.tcl > $(TOP_LOGS)/5_2_eco_route.log; fi
	test -f $@

$(TOP_STAMPS)/final.sha: $(TOP_BUILD)/5_2_eco.odb FORCE
	$(call stamp,$< flow/sre_top/finish.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v &: $(TOP_STAMPS)/final.sha
	time $(TOP_ENV) $(OPENROAD) flow/sre_top/finish.tcl > $(TOP_LOGS)/6_final.log

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The partition's own GDS fills its cell, and its register files stay
# empty as they are there.
$(TOP_STAMPS)/gds.sha: $(TOP_BUILD)/6_final.def FORCE
	$(call stamp,$< $(PARTITION_GDS) $(word 1,$(TOP_VIEWS)) flow/common/stream_gds.py flow/common/platform.tcl)

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(TOP_BUILD)/6_final.def --top sre_top --out $@ \
	    --lef $(GDS_LEFS) $(abspath $(word 1,$(TOP_VIEWS))) --gds $(GDS_CELLS) $(PARTITION_GDS) \
	    --allow-empty '$(GDS_EMPTY)' 2>&1 | tee $(TOP_LOGS)/6_gds.log

$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.gds flow/common/gds_image.py
	$(PYTHON_EXE) flow/common/gds_image.py $< $@

# ----------------------------------------------------------------------
# Scan and clock checks
# ----------------------------------------------------------------------

# Each top chain counts the flops of the partition chain it runs through.
TOP_SCAN_DB  ?= $(TOP_BUILD)/6_final.odb
TOP_CLOCK_DB ?= $(TOP_BUILD)/6_final.odb

top-check-scan: $(TOP_SCAN_DB)
	@mkdir -p $(TOP_LOGS)
	CHECK_DB=$(TOP_SCAN_DB) SCAN_CHAINS=16 SCAN_BLOCKS=sre_bucket=$(PARTITION_SCAN) SCAN_CLOCKS="clk_fabric clk_core" \
	    $(TOP_ENV) $(OPENROAD) flow/check_scan.tcl 2>&1 | tee $(TOP_LOGS)/check_scan.log

top-check-clock: $(TOP_CLOCK_DB)
	@mkdir -p $(TOP_LOGS)
	@failed=0; \
	for corner in slow typical fast; do \
	  CHECK_DB=$(TOP_CLOCK_DB) CORNER=$$corner $(TOP_ENV) $(OPENROAD) flow/check_clock.tcl \
	      > $(TOP_LOGS)/check_clock_$$corner.log 2>&1 || failed=1; \
	  sed -n '/^Corner/,$$p' $(TOP_LOGS)/check_clock_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------

TOP_CHECK_DB ?= $(TOP_BUILD)/4_place.odb

top-check: $(TOP_CHECK_DB)
	@mkdir -p $(TOP_LOGS)
	CHECK_DB=$(TOP_CHECK_DB) $(TOP_ENV) $(OPENROAD) flow/sre_top/check_floorplan.tcl 2>&1 | \
	    tee $(TOP_LOGS)/check_floorplan.log

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.odb flow/sre_top/layout_image.py
	$(PYTHON_EXE) flow/sre_top/layout_image.py $(TOP_BUILD)/4_place.def $@ $(TOP_BUILD)/4_place_density.png \
	    $(PARTITION_VIEWS)/sre_bucket.lef

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

# The partition bench's cell models, with the top's and the partition's
# final netlists. The chain lengths come from top-check-scan.
TOP_SCAN_SIM       := $(TOP_BUILD)/scan_sim
TOP_SCAN_NETLIST   ?= $(TOP_BUILD)/6_final.v
PARTITION_NETLIST  ?= $(PARTITION_BUILD)/6_final.v
TOP_SCAN_REPORT     = $(TOP_BUILD)/reports/scan_chains.txt
TOP_SCAN_LENGTHS    = $(shell awk '/^chain/ { printf "+length%d=%d ", $$2, $$3 }' $(TOP_SCAN_REPORT))

top-scan-sim: $(TOP_SCAN_NETLIST) $(PARTITION_NETLIST) $(SCAN_SIM)/cells.v $(SCAN_SIM)/clock_gate.sv top-check-scan
	@mkdir -p $(TOP_SCAN_SIM)
	verilator $(SCAN_FLAGS) --top-module sre_top_scan_tb --Mdir $(TOP_SCAN_SIM)/obj -o scan_tb \
	  tests/scan/sre_top_scan_tb.sv $(TOP_SCAN_NETLIST) $(PARTITION_NETLIST) $(SCAN_SIM)/cells.v \
	  $(SCAN_SIM)/clock_gate.sv $(SCAN_MODELS) > $(TOP_SCAN_SIM)/verilator.log 2>&1 || \
	  { tail -n 20 $(TOP_SCAN_SIM)/verilator.log; exit 1; }
	$(TOP_SCAN_SIM)/obj/scan_tb $(TOP_SCAN_LENGTHS) > $(TOP_SCAN_SIM)/scan.log 2>&1; grep -E '^(FIGURE|BENCH|SCAN)' $(TOP_SCAN_SIM)/scan.log
	@grep -q '^BENCH PASS$$' $(TOP_SCAN_SIM)/scan.log

# The same bench on a copy of the top's netlist whose first scan input is
# tied low must fail.
top-scan-sim-fault: $(TOP_SCAN_NETLIST) $(PARTITION_NETLIST) $(SCAN_SIM)/cells.v $(SCAN_SIM)/clock_gate.sv top-check-scan
	@mkdir -p $(TOP_SCAN_SIM)/fault
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(TOP_SCAN_NETLIST) > $(TOP_SCAN_SIM)/fault/netlist.v
	! cmp -s $(TOP_SCAN_NETLIST) $(TOP_SCAN_SIM)/fault/netlist.v
	verilator $(SCAN_FLAGS) --top-module sre_top_scan_tb --Mdir $(TOP_SCAN_SIM)/fault/obj -o scan_tb \
	  tests/scan/sre_top_scan_tb.sv $(TOP_SCAN_SIM)/fault/netlist.v $(PARTITION_NETLIST) $(SCAN_SIM)/cells.v \
	  $(SCAN_SIM)/clock_gate.sv $(SCAN_MODELS) > $(TOP_SCAN_SIM)/fault/verilator.log 2>&1 || \
	  { tail -n 20 $(TOP_SCAN_SIM)/fault/verilator.log; exit 1; }
	$(TOP_SCAN_SIM)/fault/obj/scan_tb $(TOP_SCAN_LENGTHS) > $(TOP_SCAN_SIM)/fault/scan.log 2>&1; true
	@grep -q "^BENCH FAIL" $(TOP_SCAN_SIM)/fault/scan.log && echo "top-scan-sim-fault: the broken chain fails, as it must"
