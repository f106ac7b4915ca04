# ----------------------------------------------------------------------
# sre_top.mk    Engine top level stages around the partition abstracts
# ----------------------------------------------------------------------

# The stages read the partition's abstract from PARTITION_VIEWS: the LEF
# and the slow and fast Liberty under the names the partition flow writes.
TOP_BUILD       := build/sre_top
TOP_EARLY       := build/sre_top_early
TOP_STAMPS      := $(TOP_BUILD)/stamps
TOP_LOGS        := $(TOP_BUILD)/logs
PARTITION_VIEWS ?= build/sre_bucket/views
TOP_VIEWS       := $(addprefix $(PARTITION_VIEWS)/,sre_bucket.lef sre_bucket_slow.lib sre_bucket_fast.lib)
TOP_RTL         := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_COMMON      := flow/common/platform.tcl flow/common/openroad.tcl flow/sre_top/setup.tcl \
                   flow/sre_bucket/setup.tcl
TOP_SDC         := constraints/sre_top.func.sdc constraints/sre_top.shift.sdc
TOP_ENV         := BLOCK=sre_top BUILD_DIR=$(TOP_BUILD) PARTITION_VIEWS=$(PARTITION_VIEWS) \
                   RTL_FILES="$(TOP_RTL)"

.PHONY: top top-synth top-synth-early top-scan top-floorplan top-pdn top-place top-image top-check pin-order

top:             top-place top-check top-image
top-synth:       $(TOP_BUILD)/1_synth.v
top-synth-early: $(TOP_EARLY)/1_synth.v
top-scan:        $(TOP_BUILD)/1_scan.odb
top-floorplan:   $(TOP_BUILD)/2_floorplan.odb
top-pdn:         $(TOP_BUILD)/3_pdn.odb
top-place:       $(TOP_BUILD)/4_place.odb
top-image:       $(TOP_BUILD)/4_place.png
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

$(TOP_STAMPS)/synth.sha: FORCE
	$(call stamp,$(TOP_RTL) flow/sre_top/synth.tcl $(TOP_COMMON) $(word 2,$(TOP_VIEWS)),$(CLOCK_PERIOD_PS) $(SYNTH_VT))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(YOSYS) -l $(TOP_LOGS)/1_synth.log -c flow/sre_top/synth.tcl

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
