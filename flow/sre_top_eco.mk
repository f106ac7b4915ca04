# ----------------------------------------------------------------------
# sre_top_eco.mk    Release 1.1 functional ECO on the base top
# ----------------------------------------------------------------------

# The base release's sources stay as they are, and make builds its top in
# TOP_BUILD. The ECO's RTL and test changes are patches in eco/1.1, applied
# to a copy of the sources in ECO_SRC. ECO_BASE may name another folder
# that holds the base top's 1_synth.v and 6_final.odb, which are then read
# as they are.
ECO_RELEASE := 1.1
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_RELEASE)/*.patch))
ECO_SRC     ?= build/eco/src
ECO_BASE    ?= $(TOP_BUILD)
ECO_BUILD   ?= build/sre_top_eco
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_LIBERTY  = $(shell tclsh <<< 'source flow/common/platform.tcl; puts [cell_libs slow]')
ECO_ENV      = BLOCK=sre_top BUILD_DIR=$(ECO_BUILD) PARTITION_VIEWS=$(PARTITION_VIEWS) \
               PARTITION_SCAN=$(PARTITION_SCAN) RTL_FILES="$(ECO_RTL)" ECO_BASE=$(ECO_BASE) \
               ECO_PATCH=$(ECO_BUILD)/eco_patch.txt THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS)

.PHONY: eco-src eco-src-fault eco-sim eco-sim-rtl eco-sim-late-sync eco-sim-status-faults \
        eco-synth eco-cones eco-patch eco-route eco-repair eco-final eco-layout eco-frozen

eco-src:    $(ECO_DESIGN)
eco-synth:  $(ECO_BUILD)/1_synth.v
eco-cones:  $(ECO_BUILD)/eco_patch.txt
eco-patch:  $(ECO_BUILD)/5_1_eco_patch.odb
eco-route:  $(ECO_BUILD)/5_route.odb
eco-repair: $(ECO_BUILD)/5_2_eco.odb
eco-final:  $(ECO_BUILD)/6_final.odb
eco-layout: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png $(ECO_BUILD)/6_eco_area.png

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# Every patch must apply exactly: no fuzz, no offset warning taken as a
# pass, and no reversed hunk. The copy's design file names the copy's RTL,
# bench, model and specification, and keeps the base's flow and SDC.
ECO_ORIGINALS := design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(filter-out doc/pin_order.rst,$(wildcard doc/*.rst)) \
                 $(shell find tests -type f 2>/dev/null)

define eco_apply
for patch in $(ECO_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch > $(1).patch.log 2>&1 || \
	     grep -q -E 'offset|fuzz' $(1).patch.log; then \
	    cat $(1).patch.log; echo "eco: $$patch does not apply to $(1)"; exit 1; \
	  fi; \
	done
endef

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_ORIGINALS) flow/sre_top_eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests doc $(ECO_SRC)/
	@$(call eco_apply,$(ECO_SRC))
	$(PYTHON_EXE) -c 'import json, sys; \
	    root = sys.argv[1] + "/"; design = json.load(open("design.json")); \
	    design["files"] = [root + name for name in design["files"]]; \
	    design["bench"]["files"] = [root + name for name in design["bench"]["files"]]; \
	    design["spec"] = root + design["spec"]; design["model"] = root + design["model"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to $(ECO_SRC)"

# The patches on a copy whose sre_cdc has one line changed must fail.
ECO_SRC_FAULT := build/eco/src_fault

eco-src-fault:
	rm -rf $(ECO_SRC_FAULT)
	mkdir -p $(ECO_SRC_FAULT)
	cp -r rtl tb tests doc $(ECO_SRC_FAULT)/
	sed -i 's/~{LEVELS{core_reset_seen}}/~{LEVELS{core_reset_noted}}/' $(ECO_SRC_FAULT)/rtl/sre_cdc.sv
	! cmp -s rtl/sre_cdc.sv $(ECO_SRC_FAULT)/rtl/sre_cdc.sv
	@if ( $(call eco_apply,$(ECO_SRC_FAULT)) ) > $(ECO_SRC_FAULT).log 2>&1; then \
	  echo "eco-src-fault: the patches applied to a changed sre_cdc"; exit 1; \
	fi; \
	tail -n 1 $(ECO_SRC_FAULT).log; echo "eco-src-fault: the changed copy is refused, as it must be"

# ----------------------------------------------------------------------
# Simulation of the patched sources
# ----------------------------------------------------------------------

# The top testbench's own targets, run on the copy. The status relation and
# crossing assertions are part of the patched RTL, so the bound checkers of
# the base bench are left out.
ECO_TB_FILES  = $(addprefix $(ECO_SRC)/,$(filter-out tb/sre_cdc_checks.sv tb/sre_status_checks.sv,$(TB_FILES)))
ECO_TB_RTL    = $(ECO_SRC)/rtl/sre_pkg.sv $(filter-out $(ECO_SRC)/rtl/sre_pkg.sv,$(sort $(ECO_RTL)))
ECO_TB_KIT   := build/eco/tb/kit_cells.sv
ECO_TB        = TB_BUILD=build/eco/tb TB_LATE_BUILD=build/eco/tb_late TB_RTL="$(ECO_TB_RTL)" \
                TB_LATE_RTL="$(filter-out %/sre_sync.sv,$(ECO_TB_RTL)) tb/models/sre_sync.sv" \
                TB_FILES="$(ECO_TB_FILES)" ECO_NESTED=1

# Both halves always run, and either one failing fails the target.
eco-sim: $(ECO_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory eco-sim-rtl || status=1; \
	$(MAKE) --no-print-directory eco-sim-late-sync || status=1; \
	exit $$status

eco-sim-rtl: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory sim $(ECO_TB)

eco-sim-late-sync: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory sim-late-sync $(ECO_TB)

# The copy's runs join make sim, ahead of the base's own runs.
ifneq ($(ECO_NESTED),1)
sim: eco-sim
endif

# Each fault patch of the copy breaks one relation or crossing assertion in
# a second copy of its RTL, and its run must name that assertion. The error
# limit lets a run go on past the first failing assertion.
ECO_FAULT_BUILD := build/eco/status_faults
ECO_FAULT_CASES := $(ECO_SRC)/tests/cases/status_faults

eco-sim-status-faults: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(ECO_TB_KIT) $(ECO_TB)
	@caught=0; missed=0; \
	for case in $(ECO_FAULT_CASES)/*.patch; do \
	  fault=$$(basename $$case .patch); \
	  dir=$(ECO_FAULT_BUILD)/$$fault; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_SRC)/rtl $$dir/; \
	  run=$$(sed -n 's/^run: //p' $$case); \
	  if ! patch -s -p1 -d $$dir < $$case; then \
	    result="MISSED, patch does not apply"; \
	  elif ! verilator $(subst $(TB_BUILD)/obj,$$dir/obj,$(TB_FLAGS)) $(patsubst $(ECO_SRC)/%,$$dir/%,$(ECO_TB_RTL)) \
	         $(ECO_TB_KIT) $(ECO_TB_FILES) > $$dir/verilator.log 2>&1; then \
	    result="MISSED, build failed"; \
	  else \
	    $$dir/obj/$(TB_TOP) +test=$$run +verilator+error+limit+100000 +period_ns=$(TB_PERIOD) > $$dir/$$run.log 2>&1; \
	    if grep -q -E "relation $$fault[,:]" $$dir/$$run.log; then result=caught; else result=MISSED; fi; \
	  fi; \
	  printf "%-28s %-12s %s\n" $$fault $$run "$$result"; \
	  case "$$result" in caught) caught=$$((caught + 1));; *) missed=$$((missed + 1));; esac; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]

# ----------------------------------------------------------------------
# New netlist and its cones
# ----------------------------------------------------------------------

# The patched RTL is synthesized as the top's own synthesis stage does it,
# with the partitions as black boxes.
$(ECO_STAMPS)/synth.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) flow/sre_top/synth.tcl $(TOP_COMMON),$(CLOCK_PERIOD_PS) $(SYNTH_VT))

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) PARTITION_BLACK_BOX=1 $(YOSYS) -l $(ECO_LOGS)/1_synth.log -c flow/sre_top/synth.tcl

$(ECO_STAMPS)/cones.sha: $(ECO_BUILD)/1_synth.v $(ECO_BASE)/1_synth.v FORCE
	$(call stamp,$(ECO_BUILD)/1_synth.v $(ECO_BASE)/1_synth.v flow/sre_top/eco_cones.py $(word 1,$(TOP_VIEWS)))

$(ECO_BUILD)/eco_patch.txt: $(ECO_STAMPS)/cones.sha
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) flow/sre_top/eco_cones.py --base $(ECO_BASE)/1_synth.v --new $(ECO_BUILD)/1_synth.v \
	    --lef $(word 1,$(TOP_VIEWS)) --liberty $(ECO_LIBERTY) --out $@ > $(ECO_LOGS)/eco_cones.log
	head -n 1 $(ECO_LOGS)/eco_cones.log

# ----------------------------------------------------------------------
# Layout stages on the base database
# ----------------------------------------------------------------------

# The patch stage ends with the incremental global route and a timing
# report. The route stage makes the same patch again in its own session and
# goes on to the detailed route of the changed nets, so that the router
# starts from the incremental global route that it follows.
ECO_FUNCTION  = $(ECO_BUILD)/eco_patch.txt $(ECO_BASE)/6_final.odb flow/sre_top/eco_function.tcl \
                flow/common/scan.tcl flow/common/route_repair.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_VIEWS)

$(ECO_STAMPS)/patch.sha: $(ECO_BUILD)/eco_patch.txt $(ECO_BASE)/6_final.odb FORCE
	$(call stamp,$(ECO_FUNCTION))

$(ECO_BUILD)/5_1_eco_patch.odb: $(ECO_STAMPS)/patch.sha
	time $(ECO_ENV) ECO_DETAILED_ROUTE=0 $(OPENROAD) flow/sre_top/eco_function.tcl > $(ECO_LOGS)/5_1_eco_patch.log

$(ECO_STAMPS)/route.sha: $(ECO_BUILD)/eco_patch.txt $(ECO_BASE)/6_final.odb FORCE
	$(call stamp,$(ECO_FUNCTION),$(ROUTE_THREADS))

$(ECO_BUILD)/5_route.odb: $(ECO_STAMPS)/route.sha
	time $(ECO_ENV) ECO_DETAILED_ROUTE=1 $(OPENROAD) flow/sre_top/eco_function.tcl > $(ECO_LOGS)/5_route.log

# Timing repair is the top's own ECO stage on the routed database:
# threshold swaps, and load splits with their reroute where misses stay.
$(ECO_STAMPS)/eco.sha: $(ECO_BUILD)/5_route.odb FORCE
	$(call stamp,$< flow/sre_top/eco.tcl flow/sre_top/eco_route.tcl flow/common/route_repair.tcl $(TOP_COMMON) $(TOP_SDC))

$(ECO_BUILD)/5_2_eco.odb: $(ECO_STAMPS)/eco.sha
	rm -f $@ $(ECO_BUILD)/5_2_eco_swapped.odb
	time $(ECO_ENV) $(OPENROAD) flow/sre_top/eco.tcl > $(ECO_LOGS)/5_2_eco.log
	if [ -f $(ECO_BUILD)/5_2_eco_swapped.odb ]; then \
	  time $(ECO_ENV) $(OPENROAD) flow/sre_top/eco_route.tcl > $(ECO_LOGS)/5_2_eco_route.log; fi
	test -f $@

$(ECO_STAMPS)/final.sha: $(ECO_BUILD)/5_2_eco.odb FORCE
	$(call stamp,$< flow/sre_top/finish.tcl $(TOP_COMMON) $(TOP_SDC))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_STAMPS)/final.sha
	time $(ECO_ENV) $(OPENROAD) flow/sre_top/finish.tcl > $(ECO_LOGS)/6_final.log

$(ECO_STAMPS)/gds.sha: $(ECO_BUILD)/6_final.def FORCE
	$(call stamp,$< $(PARTITION_GDS) $(word 1,$(TOP_VIEWS)) flow/common/stream_gds.py flow/common/platform.tcl)

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(ECO_BUILD)/6_final.def --top sre_top --out $@ \
	    --lef $(GDS_LEFS) $(abspath $(word 1,$(TOP_VIEWS))) --gds $(GDS_CELLS) $(PARTITION_GDS) \
	    --allow-empty '$(GDS_EMPTY)' 2>&1 | tee $(ECO_LOGS)/6_gds.log

$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/6_final.gds flow/common/gds_image.py
	$(PYTHON_EXE) flow/common/gds_image.py $< $@

# The routed wires around the cells that the base does not have
$(ECO_BUILD)/6_eco_area.png: $(ECO_BUILD)/6_final.gds $(ECO_BASE)/6_final.def $(ECO_BUILD)/6_final.def \
                             flow/sre_top/eco_image.py flow/common/gds_image.py
	$(PYTHON_EXE) flow/sre_top/eco_image.py $(ECO_BUILD)/6_final.gds $(ECO_BASE)/6_final.def $(ECO_BUILD)/6_final.def $@

# ----------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------

# The removed cells are the frozen check's exceptions. The file is
# committed, and written again whenever the patch changes.
eco-frozen: $(ECO_BUILD)/5_1_eco_patch.odb
	$(PYTHON_EXE) flow/sre_top/eco_frozen.py $(ECO_BUILD)/reports/5_1_eco_patch_removed.txt \
	    > signoff/sre_top-eco.frozen.toml
