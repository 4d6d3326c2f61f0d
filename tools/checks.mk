# Project checks beside sign-off: X after reset, scan shift, idle power and the placed cell count.
# The Makefile includes this file; it also runs alone (make -f tools/checks.mk checks).

DESIGN ?= waterfall_bsid
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(BUILD)/kit

# Sources are read from SOURCE_DIR, so that a snapshot of them can be checked.
SOURCE_DIR ?= .
FUNC_SDC ?= $(SOURCE_DIR)/constraints/func.sdc
RTL_PACKAGE ?= $(SOURCE_DIR)/rtl/$(DESIGN)_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(SOURCE_DIR)/rtl/*.sv)))
MACRO_MODELS = $(sort $(wildcard $(SOURCE_DIR)/sim/fake*.v))

CHECKS_DIR ?= $(BUILD)/checks
LAYOUT_DIR ?= $(BUILD)/place
CHECKS_SUMMARY = $(CHECKS_DIR)/summary.txt

# Tools

CHECK_SIM = timeout $(CHECK_TIMEOUT) poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1
CHECK_PNR = timeout $(CHECK_TIMEOUT) laypnr -exit -no_splash -threads $(THREADS)
CHECK_TIMEOUT ?= 1200
XPROP_RANDOM = --two-state=random:$(XPROP_SEED) --two-state-module $(DESIGN)
XPROP_SEED ?= 7
GATE_SIM = -nospecify

CHECK_FAIL = $(PYTHON) checks/verdict.py --summary $(CHECKS_SUMMARY)

.PHONY: checks checks-bad check-xprop check-xprop-bad check-scan check-scan-bad \
    check-power check-power-bad check-count check-count-bad

checks: check-xprop check-scan check-power check-count
checks-bad: check-xprop-bad check-scan-bad check-power-bad check-count-bad

# Netlist and cell models

# The kit's models are RVT only. The L and SL copies differ in their module names alone.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(addprefix asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# $(1): folder of the check
kit_cell_models = mkdir -p $(1)/cells && \
    cp $(addprefix $(CELL_MODEL_DIR)/,$(CELL_MODEL_FILES)) $(1)/cells/ && \
    for vt in L SL; do \
        for file in $(CELL_MODEL_FILES); do \
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(1)/cells/$$file > $(1)/cells/$${vt}_$$file; \
        done; \
    done

# $(1): folder of the check
placed_netlist = $(call kit_cell_models,$(1)) && \
    KIT_DIR=$(KIT_DIR) LAYOUT_ODB=$(LAYOUT_DIR)/$(DESIGN).odb NETLIST=$(1)/$(DESIGN).v \
        $(CHECK_PNR) checks/write_netlist.tcl > $(1)/netlist.log 2>&1
netlist_files = $(addprefix $(1)/cells/,$(CELL_MODEL_FILES) $(addprefix L_,$(CELL_MODEL_FILES)) \
    $(addprefix SL_,$(CELL_MODEL_FILES))) $(MACRO_MODELS) $(1)/$(DESIGN).v

# X after reset

XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_FILES = $(RTL_FILES) $(MACRO_MODELS) $(wildcard $(SOURCE_DIR)/sim/*_ASAP7_75t_R.v) checks/xprop_tb.sv
XPROP_BAD_FILES = $(filter-out %/reset_sync.sv,$(XPROP_FILES)) tests/cases/xprop_bad_reset_sync.sv

# $(1): sources, $(2): folder
define xprop_runs
	@mkdir -p $(2)
	@$(CHECK_SIM) $(1) --top xprop_tb > $(2)/all_x.log 2>&1; echo $$? > $(2)/all_x.log.rc
	@$(CHECK_SIM) $(1) --top xprop_tb $(XPROP_RANDOM) > $(2)/random.log 2>&1; echo $$? > $(2)/random.log.rc
endef

check-xprop:
	$(call xprop_runs,$(XPROP_FILES),$(XPROP_DIR))
	@$(PYTHON) checks/xprop.py --summary $(CHECKS_SUMMARY) all-X=$(XPROP_DIR)/all_x.log \
	    random=$(XPROP_DIR)/random.log

# A synchronizer that never asserts leaves the all-X run unknown.
check-xprop-bad:
	$(call xprop_runs,$(XPROP_BAD_FILES),$(XPROP_DIR)/bad)
	@$(PYTHON) checks/xprop.py --summary $(CHECKS_SUMMARY) --name check-xprop-bad \
	    --expect-fail "unknown samples" all-X=$(XPROP_DIR)/bad/all_x.log random=$(XPROP_DIR)/bad/random.log

# Scan shift

SCAN_DIR = $(CHECKS_DIR)/scan
# The chains are stitched at placement, and later stages add buffers but keep their order.
SCAN_MAP = $(BUILD)/place/scan_chains.rpt

# $(1): folder with the cell models, $(2): netlist, $(3): chain map
define scan_run
	@$(PYTHON) checks/scan_map.py $(3) > $(1)/scan.plusargs || \
	    { $(CHECK_FAIL) $@ "unreadable chain map $(3)"; exit 1; }
	@$(CHECK_SIM) $(GATE_SIM) $(filter-out %/$(DESIGN).v,$(call netlist_files,$(1))) $(2) \
	    checks/scan_tb.sv --top scan_tb $$(cat $(1)/scan.plusargs) > $(1)/scan.log 2>&1; \
	    echo $$? > $(1)/scan.log.rc
endef

check-scan:
	@$(call placed_netlist,$(SCAN_DIR)) || { $(CHECK_FAIL) $@ "no netlist from $(LAYOUT_DIR)"; exit 1; }
	$(call scan_run,$(SCAN_DIR),$(SCAN_DIR)/$(DESIGN).v,$(SCAN_MAP))
	@$(PYTHON) checks/scan.py --summary $(CHECKS_SUMMARY) $(SCAN_DIR)/scan.log

# One chain broken in the netlist, and one too long, one too short and one inverted in the map.
check-scan-bad:
	@$(call placed_netlist,$(SCAN_DIR)/bad) || { $(CHECK_FAIL) $@ "no netlist from $(LAYOUT_DIR)"; exit 1; }
	@$(PYTHON) checks/scan_bad.py $(SCAN_DIR)/bad/$(DESIGN).v $(SCAN_MAP) $(SCAN_DIR)/bad/broken.v \
	    $(SCAN_DIR)/bad/scan_chains.rpt > $(SCAN_DIR)/bad/failing || \
	    { $(CHECK_FAIL) $@ "no bad case made"; exit 1; }
	$(call scan_run,$(SCAN_DIR)/bad,$(SCAN_DIR)/bad/broken.v,$(SCAN_DIR)/bad/scan_chains.rpt)
	@$(PYTHON) checks/scan.py --summary $(CHECKS_SUMMARY) --name $@ --failing $$(cat $(SCAN_DIR)/bad/failing) \
	    $(SCAN_DIR)/bad/scan.log

# Idle and full-load power

POWER_DIR = $(CHECKS_DIR)/power
BENCH_FILES = $(addprefix $(SOURCE_DIR)/,$(shell cat $(SOURCE_DIR)/tb/files.f))
POWER_FILES = $(RTL_PACKAGE) $(filter-out $(SOURCE_DIR)/rtl/% $(SOURCE_DIR)/sim/%,$(BENCH_FILES))
PERIOD_NS = 0.68966

# The bench runs on the placed netlist with its dump from time 0. The laypnr step reads only the
# window that the run's FIGURE lines give, and the dump (about 1 GB for the workload) is then removed.
# $(1): test, $(2): FIGURE at the window's start, $(3): FIGURE at its end
define power_run
	@$(CHECK_SIM) $(GATE_SIM) $(POWER_FILES) $(call netlist_files,$(POWER_DIR)) --top $(DESIGN)_tb \
	    +test=$(1) +period_ns=$(PERIOD_NS) -vcd $(POWER_DIR)/$(1).vcd > $(POWER_DIR)/$(1).log 2>&1; \
	    echo $$? > $(POWER_DIR)/$(1).log.rc
	@$(PYTHON) checks/power.py window $(POWER_DIR)/$(1).log $(POWER_DIR)/$(1).vcd $(2) $(3) \
	    > $(POWER_DIR)/$(1).window 2> $(POWER_DIR)/$(1).window.log || \
	    { cat $(POWER_DIR)/$(1).window.log; $(CHECK_FAIL) $@ "no activity window from the $(1) run"; exit 1; }
	@env $$(cat $(POWER_DIR)/$(1).window) KIT_DIR=$(KIT_DIR) LAYOUT_ODB=$(LAYOUT_DIR)/$(DESIGN).odb \
	    FUNC_SDC=$(FUNC_SDC) VCD=$(POWER_DIR)/$(1).vcd VCD_SCOPE=$(DESIGN)_tb/dut REPORT=$(POWER_DIR)/$(1).rpt \
	    $(CHECK_PNR) checks/power.tcl > $(POWER_DIR)/$(1).power.log 2>&1 || \
	    { tail -5 $(POWER_DIR)/$(1).power.log; $(CHECK_FAIL) $@ "no power report for the $(1) run"; exit 1; }
	@rm -f $(POWER_DIR)/$(1).vcd
endef

check-power:
	@rm -f $(POWER_DIR)/idle.rpt $(POWER_DIR)/workload.rpt
	@$(call placed_netlist,$(POWER_DIR)) || { $(CHECK_FAIL) $@ "no netlist from $(LAYOUT_DIR)"; exit 1; }
	$(call power_run,idle,idle_from_ns,idle_to_ns)
	$(call power_run,workload,steady_from_ns,steady_to_ns)
	@$(PYTHON) checks/power.py compare --summary $(CHECKS_SUMMARY) $(POWER_DIR)/idle.rpt $(POWER_DIR)/workload.rpt

# A report without its Macro row must not be read, and full load taken as idle must fail on the ratio.
check-power-bad:
	@mkdir -p $(POWER_DIR)/bad
	@grep -v '^Macro ' $(POWER_DIR)/idle.rpt > $(POWER_DIR)/bad/no_macro.rpt || \
	    { $(CHECK_FAIL) $@ "no idle report: run check-power first"; exit 1; }
	@$(PYTHON) checks/power.py compare --summary $(POWER_DIR)/bad/summary.txt --name $@ \
	    --expect-fail "no Macro row" $(POWER_DIR)/bad/no_macro.rpt $(POWER_DIR)/workload.rpt \
	    > $(POWER_DIR)/bad/no_macro.log || \
	    { $(CHECK_FAIL) $@ "a report without its Macro row was read"; exit 1; }
	@$(PYTHON) checks/power.py compare --summary $(CHECKS_SUMMARY) --name $@ --expect-fail "ratio 100.0%" \
	    $(POWER_DIR)/workload.rpt $(POWER_DIR)/workload.rpt

# Placed cells and macros

# The newest layout DEF of any stage
LAYOUT_STAGES ?= place cts route eco final
COUNT_DEF = $(firstword $(shell ls -t $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage)/$(DESIGN).def) 2>/dev/null) \
    $(LAYOUT_DIR)/$(DESIGN).def)

check-count:
	@$(PYTHON) checks/count.py --summary $(CHECKS_SUMMARY) --design $(SOURCE_DIR)/design.json $(COUNT_DEF)

check-count-bad:
	@$(PYTHON) checks/count.py --summary $(CHECKS_SUMMARY) --design $(SOURCE_DIR)/design.json \
	    --name $@ --expect-fail "macros (expected 28)" tests/cases/bad_count.def

# Counter saturation and clear on read

.PHONY: check-saturation check-saturation-bad check-saturation-netlist

SATURATION_DIR = $(CHECKS_DIR)/saturation
CONTROL_REGS ?= $(SOURCE_DIR)/rtl/control_regs.sv
SATURATION_BAD_PATCH ?= tests/cases/counters_wrap.patch
SATURATION_NETLIST ?= $(BUILD)/final/$(DESIGN).v
SATURATION_MODELS = $(MACRO_MODELS) $(wildcard $(SOURCE_DIR)/sim/*_ASAP7_75t_R.v)
SATURATION_RTL = $(filter-out %/control_regs.sv,$(RTL_FILES))

# $(1): sources, $(2): folder, $(3): further options
define saturation_run
	@mkdir -p $(2)
	@rm -f $(2)/saturation.log $(2)/saturation.log.rc
	@$(CHECK_SIM) $(1) checks/saturation_tb.sv --top saturation_tb $(3) > $(2)/saturation.log 2>&1; \
	    echo $$? > $(2)/saturation.log.rc
endef

check-saturation:
	$(call saturation_run,$(SATURATION_RTL) $(CONTROL_REGS) $(SATURATION_MODELS),$(SATURATION_DIR))
	@$(PYTHON) checks/saturation.py --summary $(CHECKS_SUMMARY) $(SATURATION_DIR)/saturation.log

# The bad case is a copy of the control registers whose counters wrap at 0xFFFFFFFF.
check-saturation-bad:
	@rm -rf $(SATURATION_DIR)/bad && mkdir -p $(SATURATION_DIR)/bad/rtl
	@cp $(CONTROL_REGS) $(SATURATION_DIR)/bad/rtl/control_regs.sv
	@patch -s -d $(SATURATION_DIR)/bad -p1 < $(SATURATION_BAD_PATCH) || \
	    { $(CHECK_FAIL) $@ "$(SATURATION_BAD_PATCH) does not apply to $(CONTROL_REGS)"; exit 1; }
	$(call saturation_run,$(SATURATION_RTL) $(SATURATION_DIR)/bad/rtl/control_regs.sv $(SATURATION_MODELS),$(SATURATION_DIR)/bad)
	@$(PYTHON) checks/saturation.py --summary $(CHECKS_SUMMARY) --name $@ --expect-fail "wrapped" \
	    $(SATURATION_DIR)/bad/saturation.log

check-saturation-netlist:
	@test -s $(SATURATION_NETLIST) || { $(CHECK_FAIL) $@ "no netlist $(SATURATION_NETLIST)"; exit 1; }
	@$(call kit_cell_models,$(SATURATION_DIR)/netlist) || { $(CHECK_FAIL) $@ "no cell models"; exit 1; }
	@rm -f $(SATURATION_DIR)/netlist/saturation_map.svh
	@$(PYTHON) checks/saturation_map.py $(SATURATION_NETLIST) > $(SATURATION_DIR)/netlist/saturation_map.svh || \
	    { $(CHECK_FAIL) $@ "no deposit map from $(SATURATION_NETLIST)"; exit 1; }
	$(call saturation_run,$(GATE_SIM) $(filter-out %/$(DESIGN).v,$(call netlist_files,$(SATURATION_DIR)/netlist)) \
	    $(SATURATION_NETLIST),$(SATURATION_DIR)/netlist,+incdir+$(SATURATION_DIR)/netlist -DGATE_NETLIST)
	@$(PYTHON) checks/saturation.py --summary $(CHECKS_SUMMARY) --name $@ $(SATURATION_DIR)/netlist/saturation.log

# ID register of a netlist

.PHONY: check-id-netlist check-id-netlist-bad

# ID_EXPECTED is 0x and eight hex digits. A netlist that reads another ID, or none, fails.
ID_DIR = $(CHECKS_DIR)/id
ID_NETLIST ?= $(BUILD)/final/$(DESIGN).v
ID_EXPECTED ?=
ID_BAD_NETLIST ?= $(BUILD)/final/$(DESIGN).v
ID_BAD_VALUE ?= 0x57460001

# The bench needs its deposit map on a netlist, although the ID read makes no deposit.
# $(1): netlist, $(2): folder
define id_run
	@test -s $(1) || { $(CHECK_FAIL) $@ "no netlist $(1)"; exit 1; }
	@echo "$(ID_EXPECTED)" | grep -qx '0x[0-9a-fA-F]\{8\}' || \
	    { $(CHECK_FAIL) $@ "ID_EXPECTED '$(ID_EXPECTED)' is not 0x and eight hex digits"; exit 1; }
	@$(call kit_cell_models,$(2)) || { $(CHECK_FAIL) $@ "no cell models"; exit 1; }
	@rm -f $(2)/saturation_map.svh
	@$(PYTHON) checks/saturation_map.py $(1) > $(2)/saturation_map.svh || \
	    { $(CHECK_FAIL) $@ "no deposit map from $(1)"; exit 1; }
	$(call saturation_run,$(GATE_SIM) $(filter-out %/$(DESIGN).v,$(call netlist_files,$(2))) $(1),$(2),\
	    +incdir+$(2) -DGATE_NETLIST +id=$(patsubst 0x%,%,$(ID_EXPECTED)) +id_only)
endef

check-id-netlist:
	$(call id_run,$(ID_NETLIST),$(ID_DIR))
	@$(PYTHON) checks/saturation.py --id --summary $(CHECKS_SUMMARY) --name $@ $(ID_DIR)/saturation.log

# A netlist that reads ID_BAD_VALUE must fail on that value.
check-id-netlist-bad:
	$(call id_run,$(ID_BAD_NETLIST),$(ID_DIR)/bad)
	@$(PYTHON) checks/saturation.py --id --summary $(CHECKS_SUMMARY) --name $@ \
	    --expect-fail "ID reads $(ID_BAD_VALUE)" $(ID_DIR)/bad/saturation.log
