# waterfall_bsid: RTL to placed layout on the seven-metal ASAP7 stack

include tools/tools.mk

DESIGN := waterfall_bsid
BUILD := build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

RTL_PACKAGE := rtl/waterfall_bsid_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MAX_SLVT_PERCENT := 35

export DESIGN_TOP := $(DESIGN)
export BUILD_DIR := $(BUILD)
export KIT_DIR := $(BUILD)/kit
export THREADS
export FUNC_SDC
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_EFFORT
export RTL_FILES

STAMP = $(PYTHON) scripts/stamp.py

# A stage's recipe always runs, and the stamp decides: the stage is redone only when the hash of its
# inputs (files, settings and the stamp of the stage before) differs from the last run.
define stage
	@if $(STAMP) same $@ $(2); then echo "$(1): up to date"; else \
	    echo "$(1): running" && mkdir -p $(dir $@) && rm -f $@ && \
	    start=$$(date +%s) && \
	    { ( $(3) ) > $(dir $@)$(1).log 2>&1 || { tail -30 $(dir $@)$(1).log; echo "$(1): failed, see $(dir $@)$(1).log"; exit 1; }; } && \
	    $(STAMP) write $@ $(2) && echo "$(1): done in $$(( $$(date +%s) - start )) s"; fi
endef

.PHONY: all kit synth floorplan pdn scan place image check check-bad ci clean FORCE
FORCE:

all: place image

# Kit

KIT_STAMP := $(BUILD)/kit/stamp
KIT_INPUTS := flow/kit.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl
kit: $(KIT_STAMP)
$(KIT_STAMP): FORCE
	$(call stage,kit,$(KIT_INPUTS),$(PYTHON) flow/kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR))

# Synthesis

SYNTH_STAMP := $(BUILD)/synth/stamp
SYNTH_INPUTS := $(KIT_STAMP) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(RTL_FILES) \
    =$(SYNTH_EFFORT) "=$(SYNTH_VERSION)"
synth: $(SYNTH_STAMP)
$(SYNTH_STAMP): $(KIT_STAMP) FORCE
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_RUN) && \
	    $(PYTHON) scripts/vt_share.py $(SYNTH_DIR)/$(DESIGN).v --max-slvt $(MAX_SLVT_PERCENT))

# Layout stages

FLOW_SETTINGS := flow/settings.tcl tools/tools.mk "=$(PNR_VERSION)"

FLOORPLAN_STAMP := $(BUILD)/floorplan/stamp
floorplan: $(FLOORPLAN_STAMP)
$(FLOORPLAN_STAMP): $(SYNTH_STAMP) FORCE
	$(call stage,floorplan,$(SYNTH_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) flow/floorplan.tcl flow/macros.tcl,\
	    $(PNR_RUN) flow/floorplan.tcl)

PDN_STAMP := $(BUILD)/pdn/stamp
pdn: $(PDN_STAMP)
$(PDN_STAMP): $(FLOORPLAN_STAMP) FORCE
	$(call stage,pdn,$(FLOORPLAN_STAMP) $(FLOW_SETTINGS) flow/pdn.tcl,$(PNR_RUN) flow/pdn.tcl)

SCAN_STAMP := $(BUILD)/place/scan_stamp
scan: $(SCAN_STAMP)
$(SCAN_STAMP): $(PDN_STAMP) FORCE
	$(call stage,scan_swap,$(PDN_STAMP) $(FLOW_SETTINGS) flow/scan_swap.tcl,$(PNR_RUN) flow/scan_swap.tcl)

PLACE_STAMP := $(BUILD)/place/stamp
place: $(PLACE_STAMP)
$(PLACE_STAMP): $(SCAN_STAMP) FORCE
	$(call stage,place,$(SCAN_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl,\
	    $(PNR_RUN) flow/place.tcl)

# Clock tree and routing stages follow place in the same way, each stamping on the one before.

# Picture of the placed layout

IMAGE_STAMP := $(BUILD)/place/image_stamp
image: $(IMAGE_STAMP)
$(IMAGE_STAMP): $(PLACE_STAMP) FORCE
	$(call stage,image,$(PLACE_STAMP) scripts/layout_image.tcl,\
	    LAYOUT_DEF=$(BUILD)/place/$(DESIGN).def LAYOUT_PNG=$(BUILD)/place/$(DESIGN).png \
	    $(IMAGE_RUN) scripts/layout_image.tcl)

# Checks

LAYOUT_CHECK = $(PYTHON) scripts/check_layout.py --kit $(KIT_DIR)/kit.json

check: $(PLACE_STAMP)
	$(LAYOUT_CHECK) --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def

# The bad case must fail, and for the reasons it was made with.
check-bad: $(KIT_STAMP)
	@mkdir -p $(BUILD)/place
	@if $(LAYOUT_CHECK) --floorplan tests/cases/bad_layout.def --placed tests/cases/bad_layout.def \
	    > $(BUILD)/place/check_bad.log 2>&1; then \
	    cat $(BUILD)/place/check_bad.log; echo "check-bad: the bad layout passed"; exit 1; fi
	@for reason in utilization keepout orientation side layer chains; do \
	    grep -q "FAIL $$reason" $(BUILD)/place/check_bad.log || \
	    { cat $(BUILD)/place/check_bad.log; echo "check-bad: no '$$reason' failure"; exit 1; }; done
	@echo "check-bad: failed as expected"

ci: check check-bad

clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place
