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

.PHONY: all synth scan floorplan pdn place check image clean FORCE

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

# Settings that may be given on the command line go into the stamps.
SETTINGS := SRAM_ORIENT=$(SRAM_ORIENT)
export SRAM_ORIENT

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never on file dates
# alone: the stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); echo '$(TOOLS) $(SETTINGS) $(2)'; } > $@.new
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

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/4_place.odb

export CHECK_DB

check: $(CHECK_DB)
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

image: $(BUILD)/4_place.png

$(STAMPS)/image.sha: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.def flow/common/layout_image.py)

$(BUILD)/4_place.png: $(STAMPS)/image.sha
	$(PYTHON_EXE) flow/common/layout_image.py $(BUILD)/4_place.def $@

clean:
	rm -rf $(BUILD)

FORCE:

# ----------------------------------------------------------------------
# Top level, model, simulation and sign-off
# ----------------------------------------------------------------------

include $(wildcard flow/*.mk model/*.mk tb/*.mk signoff/*.mk)
