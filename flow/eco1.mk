# ECO 1: counters that saturate and clear on read, on the routed layout of release 1.1. The change
# to the RTL and the testbench is a patch that applies to a copy of the sources, so that rtl/ and tb/
# stay as released and the stages above still rebuild release 1.1.

ECO1 := $(BUILD)/eco1
ECO_SOURCE_DIR := $(ECO1)/source
ECO_PATCH := eco/counters.patch
ECO1_RTL_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))

.PHONY: eco-sources eco-saturation eco1-synth eco1 eco1-final eco1-gds eco1-capture

# Patched sources

ECO1_SOURCE_STAMP := $(ECO1)/source_stamp
ECO1_SOURCE_INPUTS := $(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/* model/* sim/*)) design.json
eco-sources: $(ECO1_SOURCE_STAMP)
$(ECO1_SOURCE_STAMP): FORCE
	$(call stage,source,$(ECO1_SOURCE_INPUTS),\
	    rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR) && \
	    cp -r rtl tb model sim design.json $(ECO_SOURCE_DIR)/ && \
	    patch -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && \
	    sed -i 's#"\(rtl\|tb\|model\|sim\)/#"$(ECO_SOURCE_DIR)/\1/#' $(ECO_SOURCE_DIR)/design.json)

eco-saturation: eco-sources
	$(MAKE) --no-print-directory check-saturation CONTROL_REGS=$(ECO_SOURCE_DIR)/rtl/control_regs.sv
	$(MAKE) --no-print-directory check-saturation-bad

# Synthesis of the patched RTL, with the released design's script and settings. It follows the
# patched RTL's content, so a change to the testbench half of the patch leaves the layout as it is.

ECO1_SYNTH_STAMP := $(ECO1)/synth/stamp
eco1-synth: $(ECO1_SYNTH_STAMP)
$(ECO1_SYNTH_STAMP): $(KIT_STAMP) $(ECO1_SOURCE_STAMP) FORCE
	$(call stage,synth,$(KIT_STAMP) $(ECO1_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) \
	    =$(SYNTH_EFFORT) "=$(SYNTH_VERSION)",\
	    SYNTH_DIR=$(ECO1)/synth RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTH_RUN) && \
	    $(PYTHON) scripts/vt_share.py $(ECO1)/synth/$(DESIGN).v --max-slvt $(MAX_SLVT_PERCENT))

# The patch: registers and clock-gate enables whose logic differs between the released and the
# patched synthesis, and the patched netlist's cones ahead of them

ECO1_PATCH_STAMP := $(ECO1)/patch/stamp
ECO1_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib.gz))
ECO1_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)
$(ECO1_PATCH_STAMP): $(SYNTH_STAMP) $(ECO1_SYNTH_STAMP) $(FINAL_STAMP) FORCE
	$(call stage,patch,$(SYNTH_STAMP) $(ECO1_SYNTH_STAMP) $(FINAL_STAMP) scripts/eco_patch.py,\
	    $(PYTHON) scripts/eco_patch.py --released $(SYNTH_DIR)/$(DESIGN).v --patched $(ECO1)/synth/$(DESIGN).v \
	        --layout $(BUILD)/final/$(DESIGN).v --def $(BUILD)/final/$(DESIGN).def --lef $(ECO1_LEF) \
	        --lib $(ECO1_LIBERTY) --scope u_control_regs. --tcl $(ECO1)/patch/patch.tcl \
	        --report $(ECO1)/patch/cone.rpt)

# The patch on the routed layout of release 1.1, then the final views, as the release's stages make
# them, in the ECO's own folder

ECO1_STAMP := $(ECO1)/eco/stamp
eco1: $(ECO1_STAMP)
$(ECO1_STAMP): $(ECO1_PATCH_STAMP) FORCE
	$(call stage,eco,$(ECO1_PATCH_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) flow/eco1.tcl,\
	    BUILD_DIR=$(ECO1) ECO_START=$(BUILD)/final/$(DESIGN).odb ECO_PATCH_TCL=$(ECO1)/patch/patch.tcl \
	        $(PNR_RUN) flow/eco1.tcl)

ECO1_FINAL_STAMP := $(ECO1)/final/stamp
eco1-final: $(ECO1_FINAL_STAMP)
$(ECO1_FINAL_STAMP): $(ECO1_STAMP) FORCE
	$(call stage,final,$(ECO1_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) flow/final.tcl flow/views.tcl scripts/vt_share.py,\
	    BUILD_DIR=$(ECO1) $(PNR_RUN) flow/final.tcl && \
	    for corner in $(VIEW_CORNERS); do BUILD_DIR=$(ECO1) CORNER=$$corner $(PNR_RUN) flow/views.tcl || exit 1; done && \
	    $(PYTHON) scripts/vt_share.py $(ECO1)/final/$(DESIGN).def --max-slvt $(MAX_SLVT_PERCENT))

ECO1_GDS := $(ECO1)/final/$(DESIGN).gds
ECO1_GDS_STAMP := $(ECO1)/final/gds_stamp
eco1-gds: $(ECO1_GDS_STAMP)
$(ECO1_GDS_STAMP): $(ECO1_FINAL_STAMP) FORCE
	$(call stage,gds,$(ECO1_FINAL_STAMP) scripts/gds_merge.py scripts/gds_layers.py,\
	    $(PYTHON) scripts/gds_merge.py --def $(ECO1)/final/$(DESIGN).def --top $(DESIGN) --kit $(KIT_DIR)/kit.json \
	        --allow-empty 'fake.*' --out $(ECO1_GDS) && \
	    $(PYTHON) scripts/gds_layers.py $(ECO1_GDS) --kit $(KIT_DIR)/kit.json)

# The frozen check's list of removed cells follows the ECO: after a new ECO layout, renew it and
# commit it.
ECO1_REMOVED := signoff/$(DESIGN)_eco1.removed.toml
.PHONY: eco1-removed check-eco1-removed
eco1-removed: $(ECO1_STAMP)
	cp $(ECO1)/eco/removed.toml $(ECO1_REMOVED)

check-eco1-removed: $(ECO1_STAMP)
	@if cmp -s $(ECO1_REMOVED) $(ECO1)/eco/removed.toml; then \
	    echo "PASS removed cells: $(ECO1_REMOVED) matches the ECO"; else \
	    echo "FAIL removed cells: $(ECO1_REMOVED) differs from $(ECO1)/eco/removed.toml (make eco1-removed)"; \
	    exit 1; fi

# Scan capture timing of the ECO's layout, as for the release

ECO1_CAPTURE_STAMP := $(ECO1)/final/capture_stamp
eco1-capture: $(ECO1_CAPTURE_STAMP)
$(ECO1_CAPTURE_STAMP): $(ECO1_FINAL_STAMP) FORCE
	$(call stage,capture,$(ECO1_FINAL_STAMP) $(CAPTURE_SDC) flow/capture_timing.tcl,\
	    BUILD_DIR=$(ECO1) CORNER=slow $(PNR_RUN) flow/capture_timing.tcl; slow=$$?; \
	    BUILD_DIR=$(ECO1) CORNER=fast $(PNR_RUN) flow/capture_timing.tcl && exit $$slow)

# Sign-off of ECO 1, then the project's own checks on its sources and layout. The checks that judge a
# final layout are the release's targets, pointed at the ECO's folder.

ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO1_SIGNOFF_RUN := $(BUILD)/signoff/$(DESIGN)_eco1
ECO1_LAYOUT_VARS := BUILD_DIR=$(ECO1) LAYOUT_DIR=$(ECO1)/final CHECKED_STAMP=$(ECO1_FINAL_STAMP) \
    CHECKED_GDS_STAMP=$(ECO1_GDS_STAMP) SIGNOFF_SPEF_DIR=$(ECO1_SIGNOFF_RUN)/parasitics \
    CAPTURE_SIGNOFF_DIR=$(ECO1)/checks/capture_signoff REVIEW_DIR=$(ECO1)/checks/review
ECO1_CHECK_VARS := LAYOUT_DIR=$(ECO1)/final CHECKS_DIR=$(ECO1)/checks SOURCE_DIR=$(ECO_SOURCE_DIR) \
    RTL_FILES="$(ECO1_RTL_FILES)" RTL_PACKAGE=$(ECO_SOURCE_DIR)/$(RTL_PACKAGE) LAYOUT_STAGES=eco1/final \
    SATURATION_NETLIST=$(ECO1)/final/$(DESIGN).v SATURATION_BAD_REGS=rtl/control_regs.sv
ECO1_OWN_CHECKS := eco1-capture eco1-layout-checks check-eco1-layout check-eco1-removed eco1-checks

.PHONY: eco1-signoff eco1-layout-checks check-eco1-layout eco1-checks eco1-capture
eco1-signoff: $(ECO1_GDS_STAMP) $(ECO1_SOURCE_STAMP)
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS); verdict=$$?; \
	    $(MAKE) --no-print-directory -k $(ECO1_OWN_CHECKS) && exit $$verdict

eco1-layout-checks: $(ECO1_GDS_STAMP)
	$(MAKE) --no-print-directory -k capture-signoff review-timing check-gds check-straps check-vt $(ECO1_LAYOUT_VARS)

check-eco1-layout: $(ECO1_FINAL_STAMP)
	$(LAYOUT_CHECK) --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(ECO1)/final/$(DESIGN).def

eco1-checks: $(ECO1_FINAL_STAMP) $(ECO1_SOURCE_STAMP)
	$(MAKE) --no-print-directory -f tools/checks.mk -k checks check-saturation check-saturation-bad \
	    check-saturation-netlist $(ECO1_CHECK_VARS)
