# ----------------------------------------------------------------------
# signoff.mk    Continuous integration and whole sign-off runs
# ----------------------------------------------------------------------

SIGNOFF       := signoff run
SIGNOFF_CORES := 8
SIGNOFF_OUT   := build/so

.PHONY: ci ci-function ci-eco ci-flow ci-early signoff signoff-bucket signoff-top signoff-eco handoff

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Every group runs, and the target fails at the end if any group failed.
ci:
	$(MAKE) -k ci-function ci-eco ci-flow ci-early

# Testbench, design rules and mutants at both levels, and the drain faults
# that the testbench's bound on the first result line must catch
ci-function:
	@status=0; \
	$(SIGNOFF) signoff/sre_bucket.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bucket || status=1; \
	$(SIGNOFF) signoff/sre_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_top || status=1; \
	$(MAKE) --no-print-directory sim-drain-faults || status=1; \
	exit $$status

# Release 1.1's patched sources, with the late synchronizer runs that stand
# in for the sign-off's bench there (pending row bench_late_sync). The
# patches must apply before anything else can run on the copy.
ci-eco: eco-src
	@status=0; \
	$(SIGNOFF) signoff/sre_top-eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_top_eco || status=1; \
	$(MAKE) --no-print-directory eco-sim || status=1; \
	exit $$status

# Partition through global placement, held to the floorplan targets
ci-flow:
	$(MAKE) BLOCK=sre_bucket place check

# Constraints and taps of the placed partition, constraints of the top's netlist
ci-early: ci-flow
	$(SIGNOFF) signoff/sre_bucket.toml --early build/sre_bucket/4_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bucket_early
	$(MAKE) top-synth-early
	$(SIGNOFF) signoff/sre_top.toml --early build/sre_top_early/1_synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_top_early

# ----------------------------------------------------------------------
# Whole sign-off (hours; outside CI)
# ----------------------------------------------------------------------

# Thread counts of each level's layout stages. OpenROAD's results repeat
# exactly only at a fixed count, so the whole runs pin the counts that the
# recorded runs used (bucket_08_clean_rebuild, top_07_west_channel).
BUCKET_THREADS       := 4
BUCKET_ROUTE_THREADS := 10
TOP_THREADS          := 6
TOP_ROUTE_THREADS    := 14
BUCKET_PINNED := THREADS=$(BUCKET_THREADS) ROUTE_THREADS=$(BUCKET_ROUTE_THREADS)
TOP_PINNED    := THREADS=$(TOP_THREADS) ROUTE_THREADS=$(TOP_ROUTE_THREADS)

# Every step runs, and the target fails at the end if any step failed.
# The base release's top is built and signed off first, then its ECO.
signoff:
	$(MAKE) -k signoff-bucket signoff-top signoff-eco

signoff-bucket:
	$(MAKE) BLOCK=sre_bucket layout $(BUCKET_PINNED)
	@status=0; \
	$(MAKE) -k BLOCK=sre_bucket check CHECK_DB=build/sre_bucket/6_final.odb check-scan check-clock \
	    scan-sim scan-sim-fault || status=1; \
	$(SIGNOFF) signoff/sre_bucket.toml --record -j $(SIGNOFF_CORES) --out build/signoff/sre_bucket || status=1; \
	exit $$status

# The top's stitch reads the partition's chain report, and the target checks
# read both levels' sign-off runs.
signoff-top:
	$(MAKE) BLOCK=sre_bucket layout check-scan $(BUCKET_PINNED)
	$(MAKE) top-layout $(TOP_PINNED)
	@status=0; \
	$(MAKE) -k top-check-scan top-scan-sim top-scan-sim-fault top-check-clock || status=1; \
	$(SIGNOFF) signoff/sre_top.toml --record -j $(SIGNOFF_CORES) --out build/signoff/sre_top || status=1; \
	$(MAKE) -k targets-check flat-timing partition-budgets four-state || status=1; \
	exit $$status

# The ECO is built on the base top of build/sre_top, and its own checks
# read its database, netlist and sign-off run. Its scan and clock reports
# go to its own build folder.
ECO_CHECKED = TOP_SCAN_DB=$(ECO_BUILD)/6_final.odb TOP_CLOCK_DB=$(ECO_BUILD)/6_final.odb \
              TOP_SCAN_NETLIST=$(ECO_BUILD)/6_final.v TOP_LOGS=$(ECO_LOGS) TOP_SCAN_SIM=$(ECO_BUILD)/scan_sim \
              TOP_SCAN_REPORT=$(ECO_BUILD)/reports/scan_chains.txt TOP_ENV='$(ECO_ENV)'
ECO_FINAL   = TOP_FINAL_NETLIST=$(ECO_BUILD)/6_final.v TOP_FINAL_SPEF=$(ECO_BUILD)/6_final_CORNER.spef \
              TOP_FINAL_DB=$(ECO_BUILD)/6_final.odb IR_TOP_RUN=build/signoff/sre_top-eco CHECKS_BUILD=build/checks_eco

signoff-eco:
	$(MAKE) BLOCK=sre_bucket layout check-scan $(BUCKET_PINNED)
	$(MAKE) eco-layout $(TOP_PINNED)
	@status=0; \
	$(MAKE) -k eco-src-fault eco-sim eco-sim-status-faults || status=1; \
	$(MAKE) -k eco-checks-layout || status=1; \
	$(SIGNOFF) signoff/sre_top-eco.toml --record -j $(SIGNOFF_CORES) --out build/signoff/sre_top-eco || status=1; \
	$(MAKE) -k eco-checks-signed || status=1; \
	exit $$status

# The ECO's own checks, each group runnable alone: those of its layout,
# and those that read its sign-off run as well. They take the ECO's final
# files as built, since TOP_ENV names the ECO's build here and a base
# stage remade under it would write there.
.PHONY: eco-checks-layout eco-checks-signed

ECO_CHECK_FLAGS ?=
ECO_AS_BUILT     = $(foreach file,6_final.odb 6_final.def 6_final.v 6_final_slow.spef 6_final_fast.spef,-o $(ECO_BUILD)/$(file))

eco-checks-layout:
	$(MAKE) -k $(ECO_AS_BUILT) $(ECO_CHECK_FLAGS) top-check-scan top-scan-sim top-scan-sim-fault top-check-clock $(ECO_CHECKED)

eco-checks-signed:
	$(MAKE) -k $(ECO_AS_BUILT) $(ECO_CHECK_FLAGS) targets-check flat-timing partition-budgets four-state $(ECO_FINAL)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# GDS, abstract, Liberty by corner, netlist, SPEF and standalone SDC of
# each level, from the final builds, with a manifest. handoff rebuilds and
# signs off both levels first. handoff-views packs what is built, and
# fails when an input is missing or the builds do not belong together.
# The top is release 1.1's ECO build; HANDOFF_TOP=build/sre_top packs the
# base release's top instead.
HANDOFF         ?= build/handoff
HANDOFF_WORK    ?= $(HANDOFF).work
HANDOFF_BUCKET  ?= build/sre_bucket
HANDOFF_TOP     ?= $(ECO_BUILD)
HANDOFF_LIBS    := slow typical fast
HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift

# Hand-off files as name=build file=stamp of the stage that made it.
# Copies come straight from the builds, and the rest are written here from
# each level's final database.
HANDOFF_COPIES := \
    sre_bucket/sre_bucket.gds=$(HANDOFF_BUCKET)/6_final.gds=$(HANDOFF_BUCKET)/stamps/gds.sha \
    sre_bucket/sre_bucket.v=$(HANDOFF_BUCKET)/6_final.v=$(HANDOFF_BUCKET)/stamps/final.sha \
    sre_bucket/sre_bucket.spef=$(HANDOFF_BUCKET)/6_final.spef=$(HANDOFF_BUCKET)/stamps/final.sha \
    sre_bucket/sre_bucket.lef=$(HANDOFF_BUCKET)/views/sre_bucket.lef=$(HANDOFF_BUCKET)/stamps/views.sha \
    $(foreach corner,$(HANDOFF_LIBS),\
        sre_bucket/sre_bucket_$(corner).lib=$(HANDOFF_BUCKET)/views/sre_bucket_$(corner).lib=$(HANDOFF_BUCKET)/stamps/views.sha) \
    sre_top/sre_top.gds=$(HANDOFF_TOP)/6_final.gds=$(HANDOFF_TOP)/stamps/gds.sha \
    sre_top/sre_top.v=$(HANDOFF_TOP)/6_final.v=$(HANDOFF_TOP)/stamps/final.sha \
    $(foreach corner,$(HANDOFF_CORNERS),\
        sre_top/sre_top_$(corner).spef=$(HANDOFF_TOP)/6_final_$(corner).spef=$(HANDOFF_TOP)/stamps/final.sha)

HANDOFF_BUCKET_FINAL := $(HANDOFF_BUCKET)/6_final.odb=$(HANDOFF_BUCKET)/stamps/final.sha
HANDOFF_TOP_FINAL    := $(HANDOFF_TOP)/6_final.odb=$(HANDOFF_TOP)/stamps/final.sha
HANDOFF_MADE := \
    sre_top/sre_top.lef=$(HANDOFF_TOP_FINAL) \
    $(foreach corner,$(HANDOFF_LIBS),sre_top/sre_top_$(corner).lib=$(HANDOFF_TOP_FINAL)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
        sre_bucket/sre_bucket_$(mode)_$(corner).sdc=$(HANDOFF_BUCKET_FINAL) \
        sre_top/sre_top_$(mode)_$(corner).sdc=$(HANDOFF_TOP_FINAL))) \
    sre_bucket/sre_bucket_port_slack.txt=$(HANDOFF_BUCKET_FINAL) \
    sre_top/sre_top_port_slack.txt=$(HANDOFF_TOP_FINAL)

# The stamps name the builds as build/LEVEL. The top's clock stage, which
# is the base's for the ECO as well, names the partition views it was
# built with, and the DEFs stand for the GDS.
HANDOFF_MANIFEST = $(PYTHON_EXE) flow/handoff/manifest.py --handoff $(HANDOFF) \
    --level sre_bucket=$(HANDOFF_BUCKET) --level sre_top=$(HANDOFF_TOP) \
    --also $(HANDOFF_BUCKET)/6_final.def --also $(HANDOFF_TOP)/6_final.def \
    --check $(TOP_BUILD)/stamps/clock.sha \
    --generators signoff/signoff.mk $(wildcard flow/handoff/*.tcl flow/handoff/*.py flow/handoff/*.sdc) \
        $(LIBRARY) flow/sre_bucket/setup.tcl flow/sre_top/setup.tcl \
        constraints/sre_bucket.func.sdc constraints/sre_bucket.shift.sdc $(TOP_SDC) \
    --copy $(HANDOFF_COPIES) --made $(HANDOFF_MADE)

HANDOFF_BUCKET_ENV = BLOCK=sre_bucket BUILD_DIR=$(HANDOFF_WORK)/sre_bucket DATABASE=$(HANDOFF_BUCKET)/6_final.odb
HANDOFF_TOP_ENV    = BLOCK=sre_top BUILD_DIR=$(HANDOFF_WORK)/sre_top DATABASE=$(HANDOFF_TOP)/6_final.odb \
                     PARTITION_VIEWS=$(HANDOFF_BUCKET)/views

# Copies build file $(word 2,$(1)) to $(word 1,$(1)) in the hand-off
define handoff_copy
	cp $(word 2,$(1)) $(HANDOFF)/$(word 1,$(1))

endef

# One OpenROAD session, $(2), logged to $(1)
define handoff_run
	$(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

# The top's Liberty at corner $(1)
define handoff_timing
	$(call handoff_run,sre_top_timing_$(1),VIEW=timing CORNER=$(1) VIEW_DIR=$(HANDOFF_WORK)/sre_top/views \
	    $(HANDOFF_TOP_ENV) $(OPENROAD) flow/handoff/sre_top_views.tcl)
	cp $(HANDOFF_WORK)/sre_top/views/sre_top_$(1).lib $(HANDOFF)/sre_top/

endef

# Standalone SDC of level $(1) (settings $(2)) in mode $(3) at corner $(4),
# with the SPEF $(5), written and then checked against the level's own SDC
# at every port and by clock pair inside
define handoff_sdc
	$(call handoff_run,$(1)_sdc_$(3)_$(4),STEP=write MODE=$(3) CORNER=$(4) SPEF=$(5) \
	    SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(3)_$(4).sdc $(HANDOFF_$(2)_ENV) $(OPENROAD) flow/handoff/sdc.tcl)
	$(call handoff_run,$(1)_sdc_$(3)_$(4)_check,STEP=check MODE=$(3) CORNER=$(4) SPEF=$(5) \
	    SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(3)_$(4).sdc $(HANDOFF_$(2)_ENV) $(OPENROAD) flow/handoff/sdc.tcl)
	tail -n 1 $(HANDOFF_WORK)/logs/$(1)_sdc_$(3)_$(4)_check.log

endef

# Worst port slack by interface of level $(1) under its own SDC, from the
# checks above
define handoff_slack
	{ printf '%s\n' '# $(1)_port_slack.txt    Worst port slack by interface (ps)' '' \
	    '# mode  corner  ports       setup      hold  worst setup and hold ports'; \
	  cat $(HANDOFF_WORK)/$(1)/*_interfaces.txt; } > $(HANDOFF)/$(1)/$(1)_port_slack.txt

endef

.PHONY: handoff-views handoff-sdc-fault

handoff: signoff
	$(MAKE) handoff-views

handoff-views:
	$(if $(filter $(abspath $(HANDOFF))/% $(abspath $(HANDOFF_WORK))/%,$(abspath $(subst =, ,$(HANDOFF_COPIES)))), \
	    $(error HANDOFF=$(HANDOFF) holds the builds it packs))
	$(HANDOFF_MANIFEST) --preflight
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/sre_bucket $(HANDOFF)/sre_top $(HANDOFF_WORK)/logs

# Partition and top builds as they are
	$(foreach copy,$(HANDOFF_COPIES),$(call handoff_copy,$(subst =, ,$(copy))))

# Top abstract, held to the frozen pin order
	$(call handoff_run,sre_top_abstract,VIEW=abstract VIEW_DIR=$(HANDOFF)/sre_top $(HANDOFF_TOP_ENV) \
	    $(OPENROAD) flow/handoff/sre_top_views.tcl)
	$(PYTHON_EXE) flow/handoff/check_pins.py $(HANDOFF)/sre_top/sre_top.lef flow/sre_top/pin_order.txt

# Top timing views, one session a corner
	$(foreach corner,$(HANDOFF_LIBS),$(call handoff_timing,$(corner)))

# Standalone SDC by mode and corner, and the port slack they give
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,sre_bucket,BUCKET,$(mode),$(corner),$(HANDOFF_BUCKET)/6_final.spef)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,sre_top,TOP,$(mode),$(corner),$(HANDOFF_TOP)/6_final_$(corner).spef)))
	$(call handoff_slack,sre_bucket)
	$(call handoff_slack,sre_top)

# Manifest, with the same checks again after packing
	$(HANDOFF_MANIFEST)
	@ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------
# Standalone SDC check on a bad input
# ----------------------------------------------------------------------

# One packed standalone SDC, less the one command that matches
# HANDOFF_FAULT_COMMAND, must fail the check inside. The default drops the
# top's scan enable case analysis in func mode, which no port shows.
HANDOFF_FAULT_LEVEL   ?= sre_top
HANDOFF_FAULT_MODE    ?= func
HANDOFF_FAULT_CORNER  ?= slow
HANDOFF_FAULT_COMMAND ?= ^set_case_analysis 0 .*scan_en
HANDOFF_FAULT_DIR     ?= $(HANDOFF_WORK)/fault

HANDOFF_FAULT_TOP      = $(filter sre_top,$(HANDOFF_FAULT_LEVEL))
HANDOFF_FAULT_SETTINGS = $(if $(HANDOFF_FAULT_TOP),TOP,BUCKET)
HANDOFF_FAULT_SPEF     = $(if $(HANDOFF_FAULT_TOP),$(HANDOFF_TOP)/6_final_$(HANDOFF_FAULT_CORNER).spef,$(HANDOFF_BUCKET)/6_final.spef)
HANDOFF_FAULT_NAME     = $(HANDOFF_FAULT_LEVEL)_$(HANDOFF_FAULT_MODE)_$(HANDOFF_FAULT_CORNER)
HANDOFF_FAULT_RECORDS  = $(HANDOFF_WORK)/$(HANDOFF_FAULT_LEVEL)/$(HANDOFF_FAULT_MODE)_$(HANDOFF_FAULT_CORNER)_project

# Commands in the written SDC run over continued lines, so each one is
# joined before it is matched, and exactly one must match. The check runs
# in a folder of its own, on copies of the write step's records, and its
# BUILD_DIR comes after the level's so that it replaces that one.
handoff-sdc-fault:
	@mkdir -p $(HANDOFF_FAULT_DIR)
	cp $(HANDOFF_FAULT_RECORDS).slack $(HANDOFF_FAULT_RECORDS).internal $(HANDOFF_FAULT_DIR)/
	awk -v pattern='$(HANDOFF_FAULT_COMMAND)' \
	    '{ block = block $$0 "\n"; joined = joined $$0 } \
	     /\\$$/ { sub(/\\$$/, " ", joined); next } \
	     { gsub(/[ \t]+/, " ", joined); if (joined ~ pattern) dropped++; else printf "%s", block; block = ""; joined = "" } \
	     END { if (dropped != 1) { printf "%d commands match %s\n", dropped, pattern > "/dev/stderr"; exit 1 } }' \
	    $(HANDOFF)/$(HANDOFF_FAULT_LEVEL)/$(HANDOFF_FAULT_NAME).sdc > $(HANDOFF_FAULT_DIR)/$(HANDOFF_FAULT_NAME).sdc
	$(call expect_failure,STEP=check MODE=$(HANDOFF_FAULT_MODE) CORNER=$(HANDOFF_FAULT_CORNER) SPEF=$(HANDOFF_FAULT_SPEF) \
	  SDC_OUT=$(HANDOFF_FAULT_DIR)/$(HANDOFF_FAULT_NAME).sdc $(HANDOFF_$(HANDOFF_FAULT_SETTINGS)_ENV) \
	  BUILD_DIR=$(HANDOFF_FAULT_DIR) $(OPENROAD) flow/handoff/sdc.tcl,\
	  $(HANDOFF_FAULT_DIR)/$(HANDOFF_FAULT_NAME)_check.log,internal timing figures differ)
