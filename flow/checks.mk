# ----------------------------------------------------------------------
# checks.mk    Own target checks, flat timing and four-state simulation
# ----------------------------------------------------------------------

CHECKS_BUILD := build/checks
CHECKS_LOGS  := $(CHECKS_BUILD)/logs

# Final files of both levels
# CORNER in a SPEF path stands for the corner's name.
BUCKET_FINAL_DB      ?= build/sre_bucket/6_final.odb
BUCKET_FINAL_NETLIST ?= build/sre_bucket/6_final.v
BUCKET_FINAL_SPEF    ?= build/sre_bucket/6_final.spef
TOP_FINAL_NETLIST    ?= build/sre_top/6_final.v
TOP_FINAL_SPEF       ?= build/sre_top/6_final_CORNER.spef

# Sign-off runs whose static drop reports are read
IR_BUCKET_RUN ?= build/signoff/sre_bucket
IR_TOP_RUN    ?= build/signoff/sre_top

BUCKET_ENV := BLOCK=sre_bucket BUILD_DIR=$(CHECKS_BUILD)/sre_bucket

.PHONY: targets-check targets-check-fault target-slvt target-sram-paths target-ir target-utilization \
        target-snoop snoop-run flat-timing flat-timing-fault four-state four-state-sre_bucket four-state-sre_top \
        four-state-fault

# Runs command $(1) with its output in log $(2) and shows the verdict lines
# that match $(3)
define show_verdict
	@mkdir -p $(CHECKS_LOGS)
	@$(1) > $(2) 2>&1; status=$$?; grep -E '$(3)' $(2) || tail -n 5 $(2); exit $$status
endef

# Runs command $(1), which must fail with a line matching $(3), into log $(2)
define expect_failure
	@mkdir -p $(CHECKS_LOGS)
	@if $(1) > $(2) 2>&1; then \
	  tail -n 5 $(2); echo "$(notdir $(2)): passed on a bad input"; exit 1; \
	fi; \
	if ! grep -q -E '$(3)' $(2); then \
	  tail -n 5 $(2); echo "$(notdir $(2)): failed, but not on the bad input"; exit 1; \
	fi; \
	grep -m 1 -E '$(3)' $(2); echo "$(notdir $(2)): fails on the bad input, as it must"
endef

# ----------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------

# Every check runs, and the target fails if any of them fails.
targets-check:
	@$(MAKE) --no-print-directory -k target-slvt target-sram-paths target-ir target-utilization target-snoop

target-slvt:
	@status=0; \
	$(PYTHON_EXE) flow/checks/slvt_share.py sre_bucket $(BUCKET_FINAL_NETLIST) || status=1; \
	$(PYTHON_EXE) flow/checks/slvt_share.py sre_top $(TOP_FINAL_NETLIST) || status=1; \
	exit $$status

target-sram-paths:
	$(call show_verdict,$(BUCKET_ENV) CHECK_DB=$(BUCKET_FINAL_DB) CHECK_SPEF=$(BUCKET_FINAL_SPEF) \
	  $(OPENROAD) flow/checks/sram_paths.tcl,$(CHECKS_LOGS)/sram_paths.log,^(sram-paths|    ))

target-ir:
	@$(PYTHON_EXE) flow/checks/ir_split.py $(IR_BUCKET_RUN) $(IR_TOP_RUN)

target-utilization:
	$(call show_verdict,CHECK_DB=$(BUCKET_FINAL_DB) $(OPENROAD) flow/checks/utilization.tcl,\
	  $(CHECKS_LOGS)/utilization.log,^utilization)

# The snoop run of the testbench is built in a folder of its own, and its
# old log goes first, so that a failed build cannot leave a passing log.
snoop-run:
	@mkdir -p $(CHECKS_LOGS)
	@rm -f $(CHECKS_BUILD)/tb/snoop.log
	-@$(MAKE) --no-print-directory TB_BUILD=$(CHECKS_BUILD)/tb sim-one TEST=snoop > $(CHECKS_LOGS)/snoop_run.log 2>&1

target-snoop: snoop-run
	@$(PYTHON_EXE) flow/checks/snoop_response.py tb $(CHECKS_BUILD)/tb/snoop.log

# ----------------------------------------------------------------------
# The same checks on bad inputs
# ----------------------------------------------------------------------

FAULT := $(CHECKS_BUILD)/fault

# A partition netlist with every RVT cell made SLVT, a slack limit and a
# utilization target out of reach, a partition drop report raised above
# its share, and a snoop limit below the asserted latency
targets-check-fault: snoop-run
	@mkdir -p $(FAULT)
	sed -E 's/_ASAP7_75t_R([ (])/_ASAP7_75t_SL\1/g' $(BUCKET_FINAL_NETLIST) > $(FAULT)/slvt.v
	$(call expect_failure,$(PYTHON_EXE) flow/checks/slvt_share.py sre_bucket $(FAULT)/slvt.v,\
	  $(FAULT)/slvt.log,^slvt .* FAIL SLVT)
	$(call expect_failure,$(BUCKET_ENV) CHECK_DB=$(BUCKET_FINAL_DB) CHECK_SPEF=$(BUCKET_FINAL_SPEF) SRAM_SLACK_LIMIT_PS=1000 \
	  $(OPENROAD) flow/checks/sram_paths.tcl,$(FAULT)/sram_paths.log,^sram-paths .* FAIL worst setup slack)
	$(PYTHON_EXE) flow/checks/ir_split.py --raise $(IR_BUCKET_RUN) $(FAULT)/ir_bucket
	$(call expect_failure,$(PYTHON_EXE) flow/checks/ir_split.py $(FAULT)/ir_bucket $(IR_TOP_RUN),\
	  $(FAULT)/ir.log,^ir-drop +sre_bucket +FAIL V(DD|SS) static drop)
	$(call expect_failure,CHECK_DB=$(BUCKET_FINAL_DB) UTIL_LIMIT_PCT=40 $(OPENROAD) flow/checks/utilization.tcl,\
	  $(FAULT)/utilization.log,^utilization .* FAIL [0-9.]+% of the core)
	$(call expect_failure,SNOOP_LIMIT_CYCLES=2 $(PYTHON_EXE) flow/checks/snoop_response.py tb $(CHECKS_BUILD)/tb/snoop.log,\
	  $(FAULT)/snoop.log,^snoop .* FAIL response)

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# Both levels flat by default. FLAT_DESIGN=sre_bucket times the partition
# alone with its own constraints.
FLAT_DESIGN  ?= sre_top
FLAT_CORNERS := slow fast
FLAT_MODES   := func shift
FLAT_DIR     := $(CHECKS_BUILD)/flat

# The top's port delays count from the reference that the integration notes
# state, so its flat runs read the top's standalone SDC of each mode and
# corner, written here by the hand-off's write step from the top's final
# database with the partition's timing views (one corner a session).
TOP_FINAL_DB     ?= build/sre_top/6_final.odb
PARTITION_VIEWS  ?= build/sre_bucket/views
FLAT_SDC_DIR     := $(FLAT_DIR)/sdc
FLAT_SDC          = $(FLAT_SDC_DIR)/sre_top_$${mode}_$$corner.sdc

define flat_sdc_write
	@mkdir -p $(FLAT_SDC_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_SDC_DIR)/$${mode}_$$corner.log; \
	    rm -f $(FLAT_SDC); \
	    STEP=write MODE=$$mode CORNER=$$corner SPEF=$(subst CORNER,$$corner,$(TOP_FINAL_SPEF)) SDC_OUT=$(FLAT_SDC) \
	    BLOCK=sre_top BUILD_DIR=$(FLAT_SDC_DIR)/work_$${mode}_$$corner DATABASE=$(TOP_FINAL_DB) \
	    PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) flow/handoff/sdc.tcl > $$log 2>&1 \
	      && grep -E '^Standalone constraints' $$log || { tail -n 5 $$log; failed=1; }; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
endef

# Times design $(1) in every mode and corner, from partition netlist $(2)
# and SPEF $(3), top netlist $(4) and SPEF $(5), into folder $(6)
define flat_run
	@mkdir -p $(6)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(6)/$${mode}_$$corner.log; \
	    FLAT_DESIGN=$(1) CORNER=$$corner MODE=$$mode PARTITION_NETLIST=$(2) FLAT_SDC=$(FLAT_SDC) \
	    PARTITION_SPEF=$(subst CORNER,$$corner,$(3)) TOP_NETLIST=$(4) TOP_SPEF=$(subst CORNER,$$corner,$(5)) \
	    FLAT_REPORT=$(6)/$${mode}_$$corner.rpt sta -no_init -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl \
	      > $$log 2>&1 || failed=1; \
	    grep -E '^(FLAT TIMING|$(1) )' $$log || { tail -n 5 $$log; failed=1; }; \
	    if grep -E 'Warning.* not found|Error' $$log; then failed=1; fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
endef

flat-timing:
	$(if $(filter sre_top,$(FLAT_DESIGN)),$(flat_sdc_write))
	$(call flat_run,$(FLAT_DESIGN),$(BUCKET_FINAL_NETLIST),$(BUCKET_FINAL_SPEF),$(TOP_FINAL_NETLIST),$(TOP_FINAL_SPEF),$(FLAT_DIR)/$(FLAT_DESIGN))

# A missing SPEF, a netlist with one cell of no library, and a SPEF without
# its first net between two cells must each stop the partition's flat run.
# The top's run must stop on constraints that are not standalone (the
# project's SDC), on a standalone SDC without its reference registers, and
# on one with an unread line in its header; the last two are edited copies
# of the func SS file that make flat-timing wrote.
FLAT_SDC_SAMPLE := $(FLAT_SDC_DIR)/sre_top_func_slow.sdc
FLAT_TOP_FAULT   = FLAT_DESIGN=sre_top CORNER=slow MODE=func PARTITION_NETLIST=$(BUCKET_FINAL_NETLIST) \
    PARTITION_SPEF=$(BUCKET_FINAL_SPEF) TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(subst CORNER,slow,$(TOP_FINAL_SPEF)) \
    FLAT_REPORT=$(FAULT)/flat_top.rpt

flat-timing-fault:
	@mkdir -p $(FAULT)
	@test -f $(FLAT_SDC_SAMPLE) || { echo "$(FLAT_SDC_SAMPLE) is missing: run make flat-timing first"; exit 1; }
	$(call expect_failure,$(FLAT_TOP_FAULT) FLAT_SDC=constraints/sre_top.func.sdc \
	  sta -no_init -no_splash -exit flow/flat_timing.tcl,$(FAULT)/flat_project_sdc.log,^FLAT TIMING FAIL .* is not standalone)
	grep -v -E '^#   .* early .* late ' $(FLAT_SDC_SAMPLE) > $(FAULT)/flat_no_reference.sdc
	$(call expect_failure,$(FLAT_TOP_FAULT) FLAT_SDC=$(FAULT)/flat_no_reference.sdc \
	  sta -no_init -no_splash -exit flow/flat_timing.tcl,$(FAULT)/flat_no_reference.log,^FLAT TIMING FAIL .* names no reference register)
	sed -E '0,/^#   (.*) early /s//#   \1 earliest /' $(FLAT_SDC_SAMPLE) > $(FAULT)/flat_unread_header.sdc
	$(call expect_failure,$(FLAT_TOP_FAULT) FLAT_SDC=$(FAULT)/flat_unread_header.sdc \
	  sta -no_init -no_splash -exit flow/flat_timing.tcl,$(FAULT)/flat_unread_header.log,^FLAT TIMING FAIL unread header line)
	$(call expect_failure,FLAT_DESIGN=sre_bucket CORNER=slow MODE=func PARTITION_NETLIST=$(BUCKET_FINAL_NETLIST) \
	  PARTITION_SPEF=$(FAULT)/missing.spef FLAT_REPORT=$(FAULT)/flat_missing.rpt \
	  sta -no_init -no_splash -exit flow/flat_timing.tcl,$(FAULT)/flat_missing.log,^FLAT TIMING FAIL missing file)
	sed -E '0,/INVx1_ASAP7_75t_R/s//INVx1_ASAP7_75t_X/' $(BUCKET_FINAL_NETLIST) > $(FAULT)/flat_unlinked.v
	$(call expect_failure,FLAT_DESIGN=sre_bucket CORNER=slow MODE=func PARTITION_NETLIST=$(FAULT)/flat_unlinked.v \
	  PARTITION_SPEF=$(BUCKET_FINAL_SPEF) FLAT_REPORT=$(FAULT)/flat_unlinked.rpt \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl,\
	  $(FAULT)/flat_unlinked.log,^FLAT TIMING FAIL 1 cells without a Liberty view)
	awk '/^\*D_NET/ { inside = 1; block = ""; cells = 0 } \
	     inside { block = block $$0 "\n"; if (/^\*I /) cells++; \
	              if (/^\*END/) { inside = 0; if (!done && cells >= 2) done = 1; else printf "%s", block }; next } \
	     { print }' $(BUCKET_FINAL_SPEF) > $(FAULT)/flat_unannotated.spef
	$(call expect_failure,FLAT_DESIGN=sre_bucket CORNER=slow MODE=func PARTITION_NETLIST=$(BUCKET_FINAL_NETLIST) \
	  PARTITION_SPEF=$(FAULT)/flat_unannotated.spef FLAT_REPORT=$(FAULT)/flat_unannotated.rpt \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl,\
	  $(FAULT)/flat_unannotated.log,^FLAT TIMING FAIL [0-9]+ drivers without extracted parasitics)

# ----------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------

# What the top gives each pin of each partition copy in flat timing, against
# the partition's own budgets: setup at SS and hold at FF, with the top's
# standalone SDC that make flat-timing wrote. The old pin files go first, so
# that a failed run cannot leave a passing table.
BUDGET_DIR    := $(FLAT_DIR)/budgets
BUDGET_SDC    := constraints/sre_bucket.func.sdc
BUDGET_SCRIPT := flow/checks/partition_budgets.tcl
BUDGET_INPUTS := MODE=func PARTITION_NETLIST=$(BUCKET_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST)
BUDGET_SLOW   := STEP=measure CORNER=slow $(BUDGET_INPUTS) TOP_SPEF=$(subst CORNER,slow,$(TOP_FINAL_SPEF))
BUDGET_TABLE  := STEP=table MODE=func PARTITION_SDC=$(BUDGET_SDC)
BUDGET_STA    := sta -no_init -no_splash -threads $(THREADS) -exit $(BUDGET_SCRIPT)

.PHONY: partition-budgets partition-budgets-fault

partition-budgets:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/func_*.pins $(BUDGET_DIR)/func.rpt
	@failed=0; \
	for corner in slow fast; do \
	  log=$(BUDGET_DIR)/func_$$corner.log; \
	  STEP=measure CORNER=$$corner $(BUDGET_INPUTS) PARTITION_SPEF=$(BUCKET_FINAL_SPEF) \
	  TOP_SPEF=$(subst CORNER,$$corner,$(TOP_FINAL_SPEF)) FLAT_SDC=$(FLAT_SDC_DIR)/sre_top_func_$$corner.sdc \
	  BUDGET_DIR=$(BUDGET_DIR) $(BUDGET_STA) > $$log 2>&1 || failed=1; \
	  grep -E '^BUDGET' $$log || { tail -n 5 $$log; failed=1; }; \
	  if grep -E 'Warning.* not found|Error' $$log; then failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
	$(call show_verdict,$(BUDGET_TABLE) BUDGET_DIR=$(BUDGET_DIR) BUDGET_REPORT=$(BUDGET_DIR)/func.rpt $(BUDGET_STA),\
	  $(BUDGET_DIR)/func_table.log,^BUDGET)

# A missing partition SPEF, SS pin data without one copy, and an SS run
# whose constraints take every path through u_bucket1/drn_valid out of
# timing must each fail. The last two start from the files that make
# partition-budgets wrote.
BUDGET_FAULT := $(FAULT)/budgets

partition-budgets-fault:
	@mkdir -p $(BUDGET_FAULT)/copy $(BUDGET_FAULT)/false_path
	@test -f $(BUDGET_DIR)/func_slow.pins -a -f $(BUDGET_DIR)/func_fast.pins || \
	  { echo "$(BUDGET_DIR) has no pin files: run make partition-budgets first"; exit 1; }
	$(call expect_failure,$(BUDGET_SLOW) FLAT_SDC=$(FLAT_SDC_DIR)/sre_top_func_slow.sdc PARTITION_SPEF=$(BUDGET_FAULT)/missing.spef \
	  BUDGET_DIR=$(BUDGET_FAULT) $(BUDGET_STA),\
	  $(BUDGET_FAULT)/missing.log,^BUDGET FAIL missing file)
	grep -v '^pin u_bucket3 ' $(BUDGET_DIR)/func_slow.pins > $(BUDGET_FAULT)/copy/func_slow.pins
	cp $(BUDGET_DIR)/func_fast.pins $(BUDGET_FAULT)/copy/
	$(call expect_failure,$(BUDGET_TABLE) BUDGET_DIR=$(BUDGET_FAULT)/copy BUDGET_REPORT=$(BUDGET_FAULT)/copy/func.rpt $(BUDGET_STA),\
	  $(BUDGET_FAULT)/copy.log,^BUDGET FAIL u_bucket3/.* not measured at slow)
	cp $(FLAT_SDC_DIR)/sre_top_func_slow.sdc $(BUDGET_FAULT)/false_path.sdc
	echo 'set_false_path -through [get_pins u_bucket1/drn_valid]' >> $(BUDGET_FAULT)/false_path.sdc
	$(BUDGET_SLOW) FLAT_SDC=$(BUDGET_FAULT)/false_path.sdc PARTITION_SPEF=$(BUCKET_FINAL_SPEF) BUDGET_DIR=$(BUDGET_FAULT)/false_path \
	  $(BUDGET_STA) > $(BUDGET_FAULT)/false_path_slow.log 2>&1 || { tail -n 5 $(BUDGET_FAULT)/false_path_slow.log; exit 1; }
	cp $(BUDGET_DIR)/func_fast.pins $(BUDGET_FAULT)/false_path/
	$(call expect_failure,$(BUDGET_TABLE) BUDGET_DIR=$(BUDGET_FAULT)/false_path BUDGET_REPORT=$(BUDGET_FAULT)/false_path/func.rpt \
	  $(BUDGET_STA),$(BUDGET_FAULT)/false_path.log,^BUDGET FAIL Drain commands .*u_bucket1/drn_valid has no timed path)

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

# The kit's gate-level cell Verilog, read in place, with LVT and SLVT
# aliases. Icarus skips the cells' specify blocks and says so for each
# conditional edge path; the run is zero delay.
FOUR_STATE      := $(CHECKS_BUILD)/four_state
KIT_VERILOG      = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
FOUR_STATE_SRAM := tb/models/sre_sram_fault_pkg.sv tb/models/fakeregfile_128x64.sv

$(FOUR_STATE)/cell_aliases.v: flow/checks/cell_aliases.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/checks/cell_aliases.py $@ $(KIT_VERILOG)

# Builds and runs the bench of level $(1) on netlists $(2) in folder $(3)
define four_state_run
	@mkdir -p $(3)
	@rm -f $(3)/sim.log
	@for netlist in $(2); do \
	  [ -f $$netlist ] || { printf "%-12s %-11s FAIL no final netlist %s\n" four-state $(1) $$netlist; exit 1; }; \
	done; \
	iverilog -g2012 -o $(3)/bench.vvp -s $(1)_four_state_tb tests/four_state/$(1)_four_state_tb.sv \
	  $(2) $(KIT_VERILOG) $(FOUR_STATE)/cell_aliases.v $(FOUR_STATE_SRAM) > $(3)/iverilog.log 2>&1 || \
	  { grep -v 'sorry: ifnone' $(3)/iverilog.log | tail -n 20; exit 1; }; \
	vvp -n $(3)/bench.vvp > $(3)/sim.log 2>&1; \
	grep -E '^(UNKNOWN|FIGURE|BENCH)' $(3)/sim.log | tail -n 6
endef

four-state:
	@status=0; \
	$(MAKE) --no-print-directory four-state-sre_bucket || status=1; \
	$(MAKE) --no-print-directory four-state-sre_top || status=1; \
	exit $$status

four-state-sre_bucket: $(FOUR_STATE)/cell_aliases.v
	$(call four_state_run,sre_bucket,$(BUCKET_FINAL_NETLIST),$(FOUR_STATE)/sre_bucket)
	@if [ "$$(grep -E '^BENCH' $(FOUR_STATE)/sre_bucket/sim.log)" = "BENCH PASS" ]; then \
	  echo "four-state   sre_bucket  pass control outputs known from the first edge in reset on"; \
	else \
	  echo "four-state   sre_bucket  FAIL (see $(FOUR_STATE)/sre_bucket/sim.log)"; exit 1; \
	fi

four-state-sre_top: $(FOUR_STATE)/cell_aliases.v
	$(call four_state_run,sre_top,$(TOP_FINAL_NETLIST) $(BUCKET_FINAL_NETLIST),$(FOUR_STATE)/sre_top)
	@if [ "$$(grep -E '^BENCH' $(FOUR_STATE)/sre_top/sim.log)" = "BENCH PASS" ]; then \
	  echo "four-state   sre_top     pass control outputs known from the first edge in reset on"; \
	else \
	  echo "four-state   sre_top     FAIL (see $(FOUR_STATE)/sre_top/sim.log)"; exit 1; \
	fi

# A partition netlist whose drn_result_valid flop takes its own output in
# place of its reset logic must fail.
four-state-fault: $(FOUR_STATE)/cell_aliases.v
	@mkdir -p $(FOUR_STATE)/fault
	$(PYTHON_EXE) flow/checks/cut_reset.py $(BUCKET_FINAL_NETLIST) $(FOUR_STATE)/fault/netlist.v drn_result_valid
	$(call four_state_run,sre_bucket,$(FOUR_STATE)/fault/netlist.v,$(FOUR_STATE)/fault)
	@grep -q "^BENCH FAIL" $(FOUR_STATE)/fault/sim.log && \
	  echo "four-state-fault: the cut reset leaves drn_result_valid unknown and the bench fails, as it must"

# ----------------------------------------------------------------------
# Route repair
# ----------------------------------------------------------------------

# The partition's global route, with the edge via stacks of its route
# stage, routed in passes 0 to 7 only, leaves markers that the repair must
# clear. The same database with a VSS shape on a register's output pin must
# make the repair fail after its last round.
REPAIR_CASES    := $(CHECKS_BUILD)/route_repair
REPAIR_CAPPED   := $(REPAIR_CASES)/capped/capped.odb
REPAIR_ENV      := BLOCK=sre_bucket BUILD_DIR=build/sre_bucket ROUTE_THREADS=$(ROUTE_THREADS)
REPAIR_OPENROAD := openroad -no_init -exit -threads $(ROUTE_THREADS)

.PHONY: route-repair-case route-repair-fault route-repair-rounds

$(REPAIR_CAPPED): build/sre_bucket/5_1_global_route.odb flow/checks/route_repair_case.tcl flow/sre_bucket/port_band.tcl
	$(call show_verdict,$(REPAIR_ENV) CASE=capped CASE_DB=$< CASE_DIR=$(@D) CASE_PASSES=7 \
	    $(REPAIR_OPENROAD) flow/checks/route_repair_case.tcl,$(CHECKS_LOGS)/route_repair_capped.log,^Case)

route-repair-case: $(REPAIR_CAPPED)
	@cp $(REPAIR_CAPPED) $(REPAIR_CASES)/capped/repaired.odb
	@cp $(REPAIR_CASES)/capped/capped_drc.rpt $(REPAIR_CASES)/capped/drc.rpt
	@$(MAKE) --no-print-directory route-repair-rounds CASE_DIR=$(REPAIR_CASES)/capped

route-repair-fault: $(REPAIR_CAPPED)
	$(call show_verdict,$(REPAIR_ENV) CASE=blocked CASE_DB=$(REPAIR_CAPPED) CASE_DIR=$(REPAIR_CASES)/blocked \
	    CASE_REPORT=$(REPAIR_CASES)/capped/capped_drc.rpt $(REPAIR_OPENROAD) flow/checks/route_repair_case.tcl,\
	    $(CHECKS_LOGS)/route_repair_blocked.log,^Case)
	$(call expect_failure,$(MAKE) --no-print-directory route-repair-rounds CASE_DIR=$(REPAIR_CASES)/blocked,\
	    $(CHECKS_LOGS)/route_repair_fault.log,route repair: [0-9]+ markers left after 3 rounds)

# The stage's rounds on a case's database and report
route-repair-rounds:
	$(call repair_route,$(CASE_DIR)/repaired.odb,$(CASE_DIR)/drc.rpt,$(REPAIR_ENV),$(CASE_DIR)/repair.log)
