# Equivalence of the synthesized and the layout netlists with the RTL, by eqcheck

# It names the stage stamps of the Makefile, so it is read after them.
ifndef PLACE_STAMP
$(error tools/equiv.mk must be included after the stage rules of the Makefile)
endif

.PHONY: equiv equiv-synth equiv-bad clean-equiv

EQUIV_VERSION = $(shell eqcheck --version 2>/dev/null | head -1)
EQUIV_REF = gatesyn ref
EQUIV_TOOL = $(PYTHON) tools/equiv.py
EQUIV_DIR := $(BUILD)/equiv

# The layout stage whose netlist is checked, by default the last one. The final stage writes its
# own netlist, and for any other the netlist is written from the stage's database.
EQUIV_LAYOUT ?= $(if $(FINAL_STAMP),final,place)
EQUIV_LAYOUT_STAMP = $(BUILD)/$(EQUIV_LAYOUT)/stamp
EQUIV_LAYOUT_DB = $(BUILD)/$(EQUIV_LAYOUT)/$(DESIGN).odb
EQUIV_LAYOUT_NETLIST = $(if $(filter final,$(EQUIV_LAYOUT)),$(BUILD)/final/$(DESIGN).v)

EQUIV_CLOCKS := core_clk axi_clk scan_clk
EQUIV_CONSTANTS := scan_en=0 scan_mode=0
EQUIV_SCAN_OUTPUTS := scan_out

# The checker's hints follow no clock through a logic cell, even with scan_mode held, and without
# them it found no relation between the registers in 15 minutes. So the two clock-mux cells are
# boxes whose output is a clock, and their pins are still compared.
EQUIV_CLOCK_BOXES := u_core_clock_mux.u_mux_cell u_axi_clock_mux.u_mux_cell

# The check takes well under a minute, and the budget leaves room for a loaded machine. The time-out
# is a guard against a checker that hangs before its own budget starts.
EQUIV_BUDGET := 900
EQUIV_TIMEOUT := 1200

EQUIV_SETTINGS = tools/equiv.mk tools/equiv.py tools/tools.mk $(RTL_FILES) "=$(EQUIV_VERSION)" \
    "=$(SYNTH_VERSION)" "=$(EQUIV_CLOCKS)" "=$(EQUIV_CONSTANTS)" "=$(EQUIV_SCAN_OUTPUTS)" \
    "=$(EQUIV_CLOCK_BOXES)" "=$(EQUIV_BUDGET)" "=$(THREADS)"

# Reference, netlist copy without the scan outputs, hints and job in $(1), for the netlist $(2)
equiv_prepare = rm -rf $(1)/in && mkdir -p $(1)/in && \
    $(EQUIV_REF) --top $(DESIGN) $$($(EQUIV_TOOL) libs --kit $(KIT_DIR)/kit.json) --threads $(THREADS) \
        $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(1)/in/findings.txt \
        -o $(1)/in/ref.v $(RTL_FILES) && \
    $(EQUIV_TOOL) netlist $(2) $(1)/in/net.v --top $(DESIGN) \
        $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) && \
    cp -r $(SYNTH_DIR)/stages $(1)/in/stages && \
    $(EQUIV_TOOL) job --dir $(1) --top $(DESIGN) --kit $(KIT_DIR)/kit.json --hints in/stages \
        $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
        $(addprefix --clock-box ,$(EQUIV_CLOCK_BOXES)) --budget $(EQUIV_BUDGET) --threads $(THREADS)

# The checker refuses a path through a symbolic link, so it runs in the real folder.
equiv_run = (cd "$$(realpath $(1))" && rm -f report.json && \
    timeout $(EQUIV_TIMEOUT) $(EQUIV_RUN) --config job.yaml) > $(1)/eqcheck.out 2>&1; status=$$?

# Synthesized netlist

EQUIV_SYNTH_STAMP := $(EQUIV_DIR)/synth/stamp
EQUIV_SYNTH_RECIPE = $(call equiv_prepare,$(EQUIV_DIR)/synth,$(SYNTH_DIR)/$(DESIGN).v) && \
    { $(call equiv_run,$(EQUIV_DIR)/synth); $(EQUIV_TOOL) verdict $(EQUIV_DIR)/synth/report.json \
        --status $$status --name equiv-synth --what "synthesized netlist" \
        --out $(EQUIV_DIR)/synth/verdict.txt; }

equiv-synth: $(EQUIV_SYNTH_STAMP)
$(EQUIV_SYNTH_STAMP): $(SYNTH_STAMP) FORCE
	$(call stage,equiv_synth,$(SYNTH_STAMP) $(EQUIV_SETTINGS),$(EQUIV_SYNTH_RECIPE))
	@cat $(EQUIV_DIR)/synth/verdict.txt

# Layout netlist

EQUIV_WRITE_NETLIST = $(if $(EQUIV_LAYOUT_NETLIST),\
    cp $(EQUIV_LAYOUT_NETLIST) $(EQUIV_DIR)/layout/$(DESIGN).v,\
    printf 'read_db %s\nwrite_verilog %s\n' $(EQUIV_LAYOUT_DB) $(EQUIV_DIR)/layout/$(DESIGN).v \
        > $(EQUIV_DIR)/layout/write_netlist.tcl && $(PNR_RUN) $(EQUIV_DIR)/layout/write_netlist.tcl)

EQUIV_STAMP := $(EQUIV_DIR)/layout/stamp
EQUIV_RECIPE = $(EQUIV_WRITE_NETLIST) && \
    $(call equiv_prepare,$(EQUIV_DIR)/layout,$(EQUIV_DIR)/layout/$(DESIGN).v) && \
    { $(call equiv_run,$(EQUIV_DIR)/layout); $(EQUIV_TOOL) verdict $(EQUIV_DIR)/layout/report.json \
        --status $$status --name equiv --what "netlist of the $(EQUIV_LAYOUT) stage" \
        --out $(EQUIV_DIR)/layout/verdict.txt; }

equiv: $(EQUIV_STAMP)
$(EQUIV_STAMP): $(EQUIV_LAYOUT_STAMP) FORCE
	$(call stage,equiv,$(EQUIV_LAYOUT_STAMP) "=$(EQUIV_LAYOUT_NETLIST)" "=$(PNR_VERSION)" $(EQUIV_SETTINGS),\
	    $(EQUIV_RECIPE))
	@cat $(EQUIV_DIR)/layout/verdict.txt

# The same netlist with one gate changed must fail at the port that the gate drives.
EQUIV_BAD_DIR := $(EQUIV_DIR)/bad
equiv-bad: $(EQUIV_STAMP)
	@echo "equiv-bad: running"
	@rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)
	@{ $(EQUIV_TOOL) break $(EQUIV_DIR)/layout/$(DESIGN).v $(EQUIV_BAD_DIR)/broken.v --top $(DESIGN) \
	    --kit $(KIT_DIR)/kit.json --record $(EQUIV_BAD_DIR)/broken.json \
	    $(addprefix --avoid-port ,$(EQUIV_SCAN_OUTPUTS)) && \
	    $(call equiv_prepare,$(EQUIV_BAD_DIR),$(EQUIV_BAD_DIR)/broken.v); } \
	    > $(EQUIV_BAD_DIR)/prepare.log 2>&1 || \
	    { cat $(EQUIV_BAD_DIR)/prepare.log; echo "equiv-bad: the broken netlist could not be prepared"; exit 1; }
	@grep "changed from" $(EQUIV_BAD_DIR)/prepare.log
	@$(call equiv_run,$(EQUIV_BAD_DIR)); $(EQUIV_TOOL) verdict $(EQUIV_BAD_DIR)/report.json --status $$status \
	    --name equiv-bad --expect-difference $(EQUIV_BAD_DIR)/broken.json --out $(EQUIV_BAD_DIR)/verdict.txt

clean: clean-equiv
clean-equiv:
	rm -rf $(EQUIV_DIR)/synth $(EQUIV_DIR)/layout $(EQUIV_BAD_DIR)
