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
CAPTURE_SDC := constraints/capture.sdc
ROUTING_LAYERS := M2 M3 M4 M5 M6 M7
MAX_STRAP_PERCENT := 20
MAX_SLVT_PERCENT := 35

export MAX_SLVT_PERCENT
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

.PHONY: ci-function ci-flow ci-early ci-checks ci-layout ci-judge ci-equiv
.PHONY: all kit synth floorplan pdn scan place cts global-route route eco final gds capture handoff signoff \
    image floorplan-image drop-map drop-map-idle capture-signoff review-timing review-timing-bad ir-trial power-sources check-sources check-sources-bad check check-bad check-gds check-gds-bad check-straps check-straps-bad check-vt check-vt-bad \
    layout-checks-bad ci clean FORCE
FORCE:

all: place image

# Kit

KIT_STAMP := $(BUILD)/kit/stamp
KIT_INPUTS := flow/kit.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/rcx_patterns.rules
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

FLOW_SETTINGS := flow/settings.tcl flow/procs.tcl tools/tools.mk "=$(PNR_VERSION)" =$(MAX_SLVT_PERCENT)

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

GLOBAL_PLACE_STAMP := $(BUILD)/place/global_stamp
$(GLOBAL_PLACE_STAMP): $(SCAN_STAMP) FORCE
	$(call stage,global_place,$(SCAN_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl,\
	    $(PNR_RUN) flow/place.tcl)

PLACE_STAMP := $(BUILD)/place/stamp
place: $(PLACE_STAMP)
$(PLACE_STAMP): $(GLOBAL_PLACE_STAMP) FORCE
	$(call stage,place,$(GLOBAL_PLACE_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) flow/place_repair.tcl \
	    flow/scan_enable_tree.tcl,$(PNR_RUN) flow/place_repair.tcl)

CTS_STAMP := $(BUILD)/cts/stamp
cts: $(CTS_STAMP)
$(CTS_STAMP): $(PLACE_STAMP) FORCE
	$(call stage,cts,$(PLACE_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl flow/clocks.tcl \
	    flow/scan_hold.tcl,$(PNR_RUN) flow/cts.tcl && $(PNR_RUN) flow/scan_hold.tcl)

# Global routing is judged before detailed routing: any overflow stops the flow here.
GLOBAL_ROUTE_STAMP := $(BUILD)/route/global_stamp
global-route: $(GLOBAL_ROUTE_STAMP)
$(GLOBAL_ROUTE_STAMP): $(CTS_STAMP) FORCE
	$(call stage,global_route,$(CTS_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) flow/global_route.tcl \
	    scripts/route_overflow.py scripts/congestion_map.py,\
	    $(PNR_RUN) flow/global_route.tcl && \
	    $(PYTHON) scripts/route_overflow.py $(BUILD)/route/global_route.log --layers $(ROUTING_LAYERS) \
	        --report $(BUILD)/route/overflow.rpt && \
	    $(PYTHON) scripts/congestion_map.py --guides $(BUILD)/route/$(DESIGN).guide --def $(BUILD)/route/global.def \
	        --tech-lef $(KIT_DIR)/tech.lef --layers $(ROUTING_LAYERS) --png $(BUILD)/route/congestion.png \
	        --report $(BUILD)/route/congestion_map.rpt)

ROUTE_STAMP := $(BUILD)/route/stamp
route: $(ROUTE_STAMP)
$(ROUTE_STAMP): $(GLOBAL_ROUTE_STAMP) FORCE
	$(call stage,route,$(GLOBAL_ROUTE_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl,$(PNR_RUN) flow/route.tcl)

ECO_STAMP := $(BUILD)/eco/stamp
eco: $(ECO_STAMP)
$(ECO_STAMP): $(ROUTE_STAMP) FORCE
	$(call stage,eco,$(ROUTE_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) flow/eco.tcl,$(PNR_RUN) flow/eco.tcl)

# Final views: one session for the layout, netlists and parasitics, then one for each corner's
# timing view.
VIEW_CORNERS := slow typical fast
FINAL_STAMP := $(BUILD)/final/stamp
final: $(FINAL_STAMP)
$(FINAL_STAMP): $(ECO_STAMP) FORCE
	$(call stage,final,$(ECO_STAMP) $(FLOW_SETTINGS) $(FUNC_SDC) flow/final.tcl flow/views.tcl scripts/vt_share.py,\
	    $(PNR_RUN) flow/final.tcl && \
	    for corner in $(VIEW_CORNERS); do CORNER=$$corner $(PNR_RUN) flow/views.tcl || exit 1; done && \
	    $(PYTHON) scripts/vt_share.py $(BUILD)/final/$(DESIGN).def --max-slvt $(MAX_SLVT_PERCENT))

# GDS: the final DEF streamed with the kit's layer map and merged with the cells' layouts. The SRAM
# macros have no layout in the kit and stay empty cells.
GDS := $(BUILD)/final/$(DESIGN).gds
GDS_STAMP := $(BUILD)/final/gds_stamp
gds: $(GDS_STAMP)
$(GDS_STAMP): $(FINAL_STAMP) FORCE
	$(call stage,gds,$(FINAL_STAMP) scripts/gds_merge.py scripts/gds_layers.py,\
	    $(PYTHON) scripts/gds_merge.py --def $(BUILD)/final/$(DESIGN).def --top $(DESIGN) --kit $(KIT_DIR)/kit.json \
	        --allow-empty 'fake.*' --out $(GDS) && \
	    $(PYTHON) scripts/gds_layers.py $(GDS) --kit $(KIT_DIR)/kit.json)

# The final layout that the checks below judge
LAYOUT_DIR := $(BUILD)/final
CHECKED_STAMP := $(FINAL_STAMP)
CHECKED_GDS_STAMP := $(GDS_STAMP)

# Scan capture: scan_clk on both trees with scan_en low, timed at the slow and the fast corner.
CAPTURE_STAMP := $(BUILD)/final/capture_stamp
capture: $(CAPTURE_STAMP)
$(CAPTURE_STAMP): $(FINAL_STAMP) FORCE
	$(call stage,capture,$(FINAL_STAMP) $(CAPTURE_SDC) flow/capture_timing.tcl,\
	    CORNER=slow $(PNR_RUN) flow/capture_timing.tcl; slow=$$?; \
	    CORNER=fast $(PNR_RUN) flow/capture_timing.tcl && exit $$slow)

# The same on the parasitics that a sign-off run extracted, once it has them
SIGNOFF_SPEF_DIR = $(BUILD)/signoff/$(DESIGN)/parasitics
CAPTURE_SIGNOFF_DIR = $(BUILD)/checks/capture_signoff
capture-signoff: $(CHECKED_STAMP)
	@test -f $(SIGNOFF_SPEF_DIR)/SS.spef && test -f $(SIGNOFF_SPEF_DIR)/FF.spef || \
	    { echo "capture-signoff: no sign-off parasitics in $(SIGNOFF_SPEF_DIR)"; exit 1; }
	@mkdir -p $(CAPTURE_SIGNOFF_DIR)
	CORNER=slow CAPTURE_SPEF=$(SIGNOFF_SPEF_DIR)/SS.spef CAPTURE_REPORT_DIR=$(CAPTURE_SIGNOFF_DIR) \
	    $(PNR_RUN) flow/capture_timing.tcl > $(CAPTURE_SIGNOFF_DIR)/slow.log 2>&1; slow=$$?; \
	    CORNER=fast CAPTURE_SPEF=$(SIGNOFF_SPEF_DIR)/FF.spef CAPTURE_REPORT_DIR=$(CAPTURE_SIGNOFF_DIR) \
	    $(PNR_RUN) flow/capture_timing.tcl > $(CAPTURE_SIGNOFF_DIR)/fast.log 2>&1; fast=$$?; \
	    tail -n 1 $(CAPTURE_SIGNOFF_DIR)/slow.log $(CAPTURE_SIGNOFF_DIR)/fast.log; \
	    test $$slow -eq 0 -a $$fast -eq 0

# Timing at the residual macros and their clock gates on sign-off's parasitics: input hold and setup,
# read data setup and the gates' enables in func at SS and FF, and the same inputs and the write
# gate's enable in capture. A figure that finds no path or reads negative fails.
REVIEW_DIR = $(BUILD)/checks/review
REVIEW_CASES := func:slow:SS func:fast:FF capture:slow:SS capture:fast:FF
review-timing: $(CHECKED_STAMP)
	@test -f $(SIGNOFF_SPEF_DIR)/SS.spef && test -f $(SIGNOFF_SPEF_DIR)/FF.spef || \
	    { echo "review-timing: no sign-off parasitics in $(SIGNOFF_SPEF_DIR)"; exit 1; }
	@rm -rf $(REVIEW_DIR) && mkdir -p $(REVIEW_DIR)
	@for case in $(REVIEW_CASES); do \
	    mode=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; spef=$${rest#*:}; \
	    MODE=$$mode CORNER=$$corner REVIEW_SPEF=$(SIGNOFF_SPEF_DIR)/$$spef.spef \
	        REVIEW_OUT=$(REVIEW_DIR)/$${mode}_$$corner.tsv $(PNR_RUN) flow/review_timing.tcl \
	        > $(REVIEW_DIR)/$${mode}_$$corner.log 2>&1 || \
	        { grep "FAIL\|Error" $(REVIEW_DIR)/$${mode}_$$corner.log; echo "review-timing: $$mode $$corner failed"; exit 1; }; \
	    tail -n +2 $(REVIEW_DIR)/$${mode}_$$corner.tsv >> $(REVIEW_DIR)/review.tsv; done
	@column -t -s "$$(printf '\t')" $(REVIEW_DIR)/review.tsv
	@echo "PASS review-timing: $$(wc -l < $(REVIEW_DIR)/review.tsv) figures in $(REVIEW_DIR)/review.tsv"

# With a setup uncertainty of most of the period, the figures must read negative and fail.
review-timing-bad: $(CHECKED_STAMP)
	@mkdir -p $(BUILD)/checks
	@if MODE=func CORNER=slow REVIEW_SPEF=$(LAYOUT_DIR)/$(DESIGN)_slow.spef REVIEW_SDC=tests/cases/review_bad.sdc \
	    REVIEW_OUT=$(BUILD)/checks/review_bad.tsv $(PNR_RUN) flow/review_timing.tcl \
	    > $(BUILD)/checks/review_bad.log 2>&1; then \
	    tail -20 $(BUILD)/checks/review_bad.log; echo "review-timing-bad: the bad constraints passed"; exit 1; fi
	@grep -q "FAIL review: write gate enable setup at func slow is negative" $(BUILD)/checks/review_bad.log || \
	    { tail -20 $(BUILD)/checks/review_bad.log; echo "review-timing-bad: not failed on the enable's slack"; exit 1; }
	@echo "review-timing-bad: failed as expected"

# Hand-off views for the level above

include flow/handoff.mk

# Sign-off reads the final DEF and GDS named in its configuration. The project's own checks run
# after it whatever its verdict, and either one failing fails the target. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, which must then be committed.
OWN_CHECKS := capture capture-signoff review-timing review-timing-bad check check-gds check-straps check-vt check-sources \
    checks check-saturation check-saturation-bad check-saturation-netlist
SIGNOFF_FLAGS ?=
signoff: $(GDS_STAMP)
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS); verdict=$$?; \
	    $(MAKE) --no-print-directory -k $(OWN_CHECKS); own=$$?; \
	    test $$verdict -eq 0 -a $$own -eq 0

# Feed points for the static drop, as the power grid stage placed them. The sign-off configuration
# includes a committed copy, which must match the grid that the flow builds.

SOURCES_CONFIG := signoff/$(DESIGN).sources.toml
power-sources: $(PDN_STAMP)
	cp $(BUILD)/pdn/power_sources.toml $(SOURCES_CONFIG)

check-sources: $(PDN_STAMP)
	@if cmp -s $(SOURCES_CONFIG) $(BUILD)/pdn/power_sources.toml; then \
	    echo "PASS sources: $(SOURCES_CONFIG) matches the grid"; else \
	    echo "FAIL sources: $(SOURCES_CONFIG) differs from $(BUILD)/pdn/power_sources.toml (make power-sources)"; \
	    exit 1; fi

check-sources-bad: $(PDN_STAMP)
	@if $(MAKE) --no-print-directory check-sources SOURCES_CONFIG=tests/cases/bad_sources.toml \
	    > $(BUILD)/sources_bad.log 2>&1; then cat $(BUILD)/sources_bad.log; \
	    echo "check-sources-bad: a moved feed point passed"; exit 1; \
	    else echo "check-sources-bad: failed as expected"; fi

# Picture of the placed layout

IMAGE_STAMP := $(BUILD)/place/image_stamp
image: $(IMAGE_STAMP)
$(IMAGE_STAMP): $(PLACE_STAMP) FORCE
	$(call stage,image,$(PLACE_STAMP) scripts/layout_image.tcl,\
	    LAYOUT_DEF=$(BUILD)/place/$(DESIGN).def LAYOUT_PNG=$(BUILD)/place/$(DESIGN).png \
	    $(IMAGE_RUN) scripts/layout_image.tcl)

# Floorplan picture of a layout DEF: macros, cells coloured by unit and pins by edge

FLOORPLAN_DEF ?= $(BUILD)/final/$(DESIGN).def
floorplan-image: $(KIT_STAMP)
	$(PYTHON) scripts/floorplan_image.py --def $(FLOORPLAN_DEF) --kit $(KIT_DIR)/kit.json --png $(BUILD)/floorplan.png

# Static drop map of a sign-off run over the west strip, with the macros, the feed points and their
# currents (also listed in build/feed_currents.txt)

IR_RUN ?= $(BUILD)/signoff/$(DESIGN)
drop-map: $(KIT_STAMP)
	$(PYTHON) scripts/drop_map.py --run $(IR_RUN) --kit $(KIT_DIR)/kit.json --sources $(SOURCES_CONFIG) \
	    --limits signoff/$(DESIGN).limits.toml --png $(BUILD)/ir_drop.png --report $(BUILD)/feed_currents.txt

# Static drop trial of a grid variant on a copy of the final layout, with a sign-off run's loads
# (IR_VARIANT base, or a to e and g to j as flow/ir_trial.tcl lists them). It reads the final layout as
# it stands and rebuilds nothing.

IR_VARIANT ?= base
IR_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
IR_OUT ?= $(BUILD)/ir_trial/$(IR_VARIANT)
ir-trial:
	@test -f $(BUILD)/final/$(DESIGN).odb || { echo "ir-trial: no $(BUILD)/final/$(DESIGN).odb"; exit 1; }
	@test -f $(IR_SIGNOFF)/power/instances.tsv || { echo "ir-trial: no $(IR_SIGNOFF)/power/instances.tsv"; exit 1; }
	mkdir -p $(IR_OUT)
	IR_VARIANT=$(IR_VARIANT) IR_SIGNOFF=$(IR_SIGNOFF) IR_OUT=$(IR_OUT) $(PNR_RUN) flow/ir_trial.tcl \
	    > $(IR_OUT)/ir_trial.log 2>&1 || { tail -20 $(IR_OUT)/ir_trial.log; exit 1; }
	cat $(IR_OUT)/ir_trial.rpt

# The same at idle: sign-off's power and drop analyses of the final layout with the bench's idle
# window in place of the workload's, from a copy of the configuration that differs only there. The
# copy keeps the configuration's file name, so that the pending list applies to it as it stands.

IDLE_CONFIG := $(BUILD)/checks/idle/$(DESIGN).toml
IDLE_RUN := $(BUILD)/signoff/idle
drop-map-idle: $(GDS_STAMP)
	@mkdir -p $(dir $(IDLE_CONFIG))
	$(PYTHON) scripts/idle_config.py $(SIGNOFF_CONFIG) --test idle --from-figure idle_from_ns \
	    --to-figure idle_to_ns --out $(IDLE_CONFIG)
	signoff run $(IDLE_CONFIG) --only power,ir --out $(IDLE_RUN) || \
	    echo "drop-map-idle: the idle analysis did not pass; its currents are read as they stand"
	$(PYTHON) scripts/drop_map.py --run $(IDLE_RUN) --kit $(KIT_DIR)/kit.json --sources $(SOURCES_CONFIG) \
	    --limits signoff/$(DESIGN).limits.toml --png $(BUILD)/ir_drop_idle.png \
	    --report $(BUILD)/feed_currents_idle.txt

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

# Checks on the final layout, each with a bad case that must fail for its reason

check-gds: $(CHECKED_GDS_STAMP)
	$(PYTHON) scripts/gds_layers.py $(LAYOUT_DIR)/$(DESIGN).gds --kit $(KIT_DIR)/kit.json

check-gds-bad: $(KIT_STAMP)
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) tests/cases/bad_gds.py $(BUILD)/checks/bad_layers.gds
	@if $(PYTHON) scripts/gds_layers.py $(BUILD)/checks/bad_layers.gds --kit $(KIT_DIR)/kit.json \
	    > $(BUILD)/checks/gds_bad.log 2>&1; then \
	    cat $(BUILD)/checks/gds_bad.log; echo "check-gds-bad: the bad GDS passed"; exit 1; fi
	@for layer in M8 M9 V7; do grep -q "FAIL $$layer " $(BUILD)/checks/gds_bad.log || \
	    { cat $(BUILD)/checks/gds_bad.log; echo "check-gds-bad: no '$$layer' failure"; exit 1; }; done
	@cat $(BUILD)/checks/gds_bad.log; echo "check-gds-bad: failed as expected"

check-straps: $(CHECKED_STAMP)
	$(PYTHON) scripts/strap_share.py $(LAYOUT_DIR)/$(DESIGN).def --tech-lef $(KIT_DIR)/tech.lef \
	    --max-percent $(MAX_STRAP_PERCENT)

check-straps-bad: $(KIT_STAMP)
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/strap_share.py tests/cases/bad_straps.def --tech-lef $(KIT_DIR)/tech.lef \
	    --max-percent $(MAX_STRAP_PERCENT) > $(BUILD)/checks/straps_bad.log 2>&1; then \
	    cat $(BUILD)/checks/straps_bad.log; echo "check-straps-bad: the bad straps passed"; exit 1; fi
	@grep -q "FAIL M6" $(BUILD)/checks/straps_bad.log || \
	    { cat $(BUILD)/checks/straps_bad.log; echo "check-straps-bad: no 'M6' failure"; exit 1; }
	@cat $(BUILD)/checks/straps_bad.log; echo "check-straps-bad: failed as expected"

check-vt: $(CHECKED_STAMP)
	$(PYTHON) scripts/vt_share.py $(LAYOUT_DIR)/$(DESIGN).def --max-slvt $(MAX_SLVT_PERCENT)

check-vt-bad:
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/vt_share.py tests/cases/bad_vt.def --max-slvt $(MAX_SLVT_PERCENT) \
	    > $(BUILD)/checks/vt_bad.log 2>&1; then \
	    cat $(BUILD)/checks/vt_bad.log; echo "check-vt-bad: the bad cell mix passed"; exit 1; fi
	@grep -q "SLVT is 57.1% of the cells" $(BUILD)/checks/vt_bad.log || \
	    { cat $(BUILD)/checks/vt_bad.log; echo "check-vt-bad: not failed on the SLVT share"; exit 1; }
	@cat $(BUILD)/checks/vt_bad.log; echo "check-vt-bad: failed as expected"

layout-checks-bad: check-gds-bad check-straps-bad check-vt-bad

# Continuous integration: the function checks of sign-off, the flow through routing and the final
# netlist, the early sign-off of the placed design, the layout and scan checks, the gate on slack and
# router violations of the last database (after the routed ECO), and the equivalence of the last
# netlist. Each own check also runs on its bad input.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# The function checks run beside the layout flow, then the judges of the layout beside the
# equivalence checks. Each pair stays within the machine's 15 cores: 8 layout threads and 6 for
# sign-off, then 8 each for the simulator and the equivalence checker, which wait on each other
# little.
CI_SIGNOFF_CORES := 6

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	$(MAKE) --no-print-directory -j 2 ci-judge ci-equiv

ci-layout: $(GDS_STAMP) $(CAPTURE_STAMP)

ci-judge:
	$(MAKE) --no-print-directory -j 1 ci-flow ci-early ci-checks

ci-equiv:
	$(MAKE) --no-print-directory -j 1 equiv equiv-bad

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/ci-function
	$(MAKE) --no-print-directory check-saturation check-saturation-bad

GATE_FIGURES := setup_wns_ps hold_wns_ps shift_setup_wns_ps shift_hold_wns_ps router_violations
ci-flow: $(FINAL_STAMP) $(CAPTURE_STAMP)
	$(PYTHON) scripts/pending_gate.py $(BUILD)/eco/figures.txt --require $(GATE_FIGURES)
	@if $(PYTHON) scripts/pending_gate.py tests/cases/gate_bad_figures.txt --pending /dev/null \
	    > $(BUILD)/gate_bad.log 2>&1; then cat $(BUILD)/gate_bad.log; \
	    echo "gate: the bad figures passed"; exit 1; else echo "gate: bad figures failed as expected"; fi
	@if $(PYTHON) scripts/pending_gate.py tests/cases/gate_bad_shift_figures.txt --pending /dev/null \
	    --require $(GATE_FIGURES) > $(BUILD)/gate_bad_shift.log 2>&1; then cat $(BUILD)/gate_bad_shift.log; \
	    echo "gate: the bad shift figures passed"; exit 1; fi
	@grep -q "^FAIL gate: .*shift hold" $(BUILD)/gate_bad_shift.log || { cat $(BUILD)/gate_bad_shift.log; \
	    echo "gate: the bad shift figures did not fail on shift hold"; exit 1; }
	@echo "gate: bad shift figures failed on shift hold as expected"

ci-early: $(PLACE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/ci-early

ci-checks: check check-bad check-gds check-straps check-vt layout-checks-bad check-sources check-sources-bad \
    check-xprop check-xprop-bad check-scan check-scan-bad check-count check-count-bad handoff-bad review-timing-bad

clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts \
	    $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/handoff $(BUILD)/checks

# The project's own checks judge the last layout of the flow.
include tools/checks.mk
include tools/equiv.mk
