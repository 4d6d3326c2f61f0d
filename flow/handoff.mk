# Hand-off views for the level above, from a final layout that sign-off reads. The Makefile
# includes this file after its stage rules.

# The hand-off netlist must read this ID.
HANDOFF_LAYOUT := $(BUILD)/final
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/checks/handoff
HANDOFF_SDC_DIR := constraints/handoff
HANDOFF_ID := 0x57460003

HANDOFF_KIT = $(HANDOFF_WORK)/kit
HANDOFF_MODES := func shift capture
HANDOFF_SCAN_MODES := shift capture
HANDOFF_METALS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_CLOCKS := core_clk axi_clk scan_clk
HANDOFF_RESETS := core_rst_n axi_rst_n
HANDOFF_SUPPLIES := VDD VSS
FINAL_DEF = $(HANDOFF_LAYOUT)/$(DESIGN).def

# A view may read this much optimistic against flat timing of the same layout at any port and
# check, or as much pessimistic without an explanation.
HANDOFF_TOLERANCE_PS := 3

# A view carries one arc a port with the worst path's common-path credit, so where a second path to
# a port shares more clock path with the reference register, the view reads pessimistic. Up to this
# much is accepted where the flat paths explain it.
HANDOFF_PESSIMISM_PS := 10

# The views are timed again in plain OpenSTA, which must give the same port slacks as the flow's
# timer. Scan ports are constant in every mode, and OpenSTA gives them a slack of 0.
STA_RUN = sta -no_splash -exit -threads $(THREADS)
HANDOFF_PLAIN_TOLERANCE_PS := 0.5
HANDOFF_CONSTANTS := scan_en scan_mode

# A sign-off run of the same layout, whose port slacks consistency.txt also lists where it exists
SIGNOFF_RUN ?= $(BUILD)/signoff/$(DESIGN)

# ID check on the hand-off netlist. Its bad case expects the revision before, 0x57460002, of the same
# netlist. The recipes name these variables rather than $(MAKE) itself, because make -n runs every
# recipe line that names it.
HANDOFF_OLD_ID := 0x57460002
HANDOFF_ID_CHECK = $(MAKE) --no-print-directory check-id-netlist ID_NETLIST=$(HANDOFF)/$(DESIGN).v \
    ID_EXPECTED=$(HANDOFF_ID) ID_DIR=$(HANDOFF_WORK)/id
HANDOFF_ID_BAD = $(MAKE) --no-print-directory check-id-netlist-bad ID_BAD_NETLIST=$(HANDOFF_LAYOUT)/$(DESIGN).v \
    ID_BAD_VALUE=$(HANDOFF_ID) ID_EXPECTED=$(HANDOFF_OLD_ID) ID_DIR=$(HANDOFF_WORK)/id

.PHONY: handoff handoff-sdc handoff-bad

# A step's output goes to its log, and only a failure prints it.
handoff_step = ( $(2) ) > $(HANDOFF_WORK)/$(1).log 2>&1 || \
    { tail -25 $(HANDOFF_WORK)/$(1).log; echo "$@: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }

# Flat timing of the final layout in every mode and corner, and the hand-off SDC resolved from it
# into folder $(1)
define handoff_budgets
	layout="DEF $$(sha256sum $(FINAL_DEF) | cut -c1-12)" && \
	for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(call handoff_step,flat_$${mode}_$${corner},MODE=$$mode CORNER=$$corner HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) \
	        HANDOFF_WORK=$(HANDOFF_WORK) $(PNR_RUN) flow/handoff_flat.tcl) && \
	    $(PYTHON) scripts/handoff_sdc.py --sdc constraints/$$mode.sdc --mode $$mode --corner $$corner \
	        --arrivals $(HANDOFF_WORK)/arrivals_$${mode}_$${corner}.tsv \
	        --flat $(HANDOFF_WORK)/flat_$${mode}_$${corner}.tsv --layout "$$layout" \
	        --out $(1)/$${mode}_$${corner}.sdc > /dev/null || exit 1; \
	done; done
endef

handoff: $(GDS_STAMP) handoff-bad
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints $(HANDOFF_WORK)
	@start=$$(date +%s); \
	echo "$@: stack set-up script" && \
	cp flow/kit.py $(HANDOFF)/kit.py && rm -rf $(HANDOFF_KIT) && \
	$(call handoff_step,kit,$(PYTHON) $(HANDOFF)/kit.py --platform $(PLATFORM_DIR) --out $(HANDOFF_KIT)) && \
	{ echo "python3 kit.py --platform PLATFORM --out KIT writes into KIT:"; ls $(HANDOFF_KIT); } \
	    > $(HANDOFF)/kit_outputs.txt && \
	echo "$@: GDS" && \
	cp $(HANDOFF_LAYOUT)/$(DESIGN).gds $(HANDOFF)/ && \
	$(PYTHON) scripts/gds_layers.py $(HANDOFF)/$(DESIGN).gds --kit $(HANDOFF_KIT)/kit.json && \
	echo "$@: LEF abstract" && \
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF_LAYOUT)/$(DESIGN).lef --sources $(SOURCES_CONFIG) \
	    --layers $(HANDOFF_METALS) --out $(HANDOFF)/$(DESIGN).lef && \
	$(PYTHON) scripts/handoff_lef_check.py $(HANDOFF)/$(DESIGN).lef --macro $(DESIGN) --def $(FINAL_DEF) \
	    --sources $(SOURCES_CONFIG) --layers $(HANDOFF_METALS) && \
	echo "$@: netlists and parasitics" && \
	cp $(HANDOFF_LAYOUT)/$(DESIGN).v $(HANDOFF_LAYOUT)/$(DESIGN)_physical.v $(HANDOFF)/ && \
	$(PYTHON) scripts/handoff_netlist_check.py $(HANDOFF)/$(DESIGN).v --lef $(HANDOFF)/$(DESIGN).lef \
	    --module $(DESIGN) && \
	$(PYTHON) scripts/handoff_netlist_check.py $(HANDOFF)/$(DESIGN)_physical.v --lef $(HANDOFF)/$(DESIGN).lef \
	    --module $(DESIGN) --supplies $(HANDOFF_SUPPLIES) && \
	for corner in $(VIEW_CORNERS); do cp $(HANDOFF_LAYOUT)/$(DESIGN)_$$corner.spef $(HANDOFF)/ || exit 1; done && \
	echo "$@: constraints" && \
	rm -rf $(HANDOFF_WORK)/sdc && mkdir -p $(HANDOFF_WORK)/sdc && \
	$(call handoff_budgets,$(HANDOFF_WORK)/sdc) && \
	if ! diff -r $(HANDOFF_SDC_DIR) $(HANDOFF_WORK)/sdc > $(HANDOFF_WORK)/sdc.diff; then \
	    head -20 $(HANDOFF_WORK)/sdc.diff; \
	    echo "$@: $(HANDOFF_SDC_DIR) differs from the final layout's budgets (make handoff-sdc)"; exit 1; fi && \
	cp $(HANDOFF_SDC_DIR)/*.sdc $(HANDOFF)/constraints/ && \
	echo "$@: timing views" && \
	for corner in $(VIEW_CORNERS); do \
	    cp $(HANDOFF_LAYOUT)/$(DESIGN)_$$corner.lib $(HANDOFF)/ || exit 1; \
	    for mode in $(HANDOFF_SCAN_MODES); do \
	        $(call handoff_step,liberty_$${mode}_$${corner},MODE=$$mode CORNER=$$corner \
	            HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_WORK=$(HANDOFF_WORK) $(PNR_RUN) flow/handoff_liberty.tcl) && \
	        cp $(HANDOFF_WORK)/$(DESIGN)_$${mode}_$${corner}.lib $(HANDOFF)/ || exit 1; \
	    done; done && \
	echo "$@: the views under a small top" && \
	$(PYTHON) scripts/handoff_top.py $(HANDOFF)/$(DESIGN).lef --macro $(DESIGN) --top $(DESIGN)_top \
	    --out $(HANDOFF_WORK)/$(DESIGN)_top.v > /dev/null && \
	for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(call handoff_step,views_$${mode}_$${corner},MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF) \
	        HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_WORK=$(HANDOFF_WORK) $(PNR_RUN) flow/handoff_views.tcl); \
	done; done && \
	echo "$@: the views in plain OpenSTA" && mkdir -p $(HANDOFF_WORK)/plain && \
	cp $(HANDOFF_WORK)/$(DESIGN)_top.v $(HANDOFF_WORK)/plain/ && \
	for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(call handoff_step,plain_$${mode}_$${corner},MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF) \
	        HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_WORK=$(HANDOFF_WORK)/plain $(STA_RUN) flow/handoff_views.tcl); \
	done; done && \
	$(PYTHON) scripts/handoff_plain.py --flow $(HANDOFF_WORK) --plain $(HANDOFF_WORK)/plain --modes $(HANDOFF_MODES) \
	    --corners $(VIEW_CORNERS) --tolerance $(HANDOFF_PLAIN_TOLERANCE_PS) --constants $(HANDOFF_CONSTANTS) \
	    --out $(HANDOFF_WORK)/plain_timer.txt > $(HANDOFF_WORK)/plain_timer.log || \
	    { cat $(HANDOFF_WORK)/plain_timer.log; exit 1; } && \
	tail -1 $(HANDOFF_WORK)/plain_timer.txt && \
	echo "$@: consistency of the views" && \
	$(PYTHON) scripts/handoff_compare.py --work $(HANDOFF_WORK) --modes $(HANDOFF_MODES) --corners $(VIEW_CORNERS) \
	    --tolerance $(HANDOFF_TOLERANCE_PS) --pessimism $(HANDOFF_PESSIMISM_PS) \
	    --clocks $(HANDOFF_CLOCKS) --resets $(HANDOFF_RESETS) --label ", DEF $$(sha256sum $(FINAL_DEF) | cut -c1-12)" --out $(HANDOFF)/consistency.txt \
	    $$(test -d $(SIGNOFF_RUN)/timing && echo --signoff $(SIGNOFF_RUN)) \
	    > $(HANDOFF_WORK)/consistency.log || { cat $(HANDOFF_WORK)/consistency.log; exit 1; } && \
	tail -1 $(HANDOFF)/consistency.txt && \
	$(if $(HANDOFF_ID),echo "$@: ID register" && $(HANDOFF_ID_CHECK) && )cd $(HANDOFF) && \
	sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS && \
	echo "$@: $$(wc -l < SHA256SUMS) files in $(HANDOFF) in $$(( $$(date +%s) - start )) s"

# The committed hand-off SDC follows the layout: after a new final layout, renew it and commit it.
handoff-sdc: $(FINAL_STAMP)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_SDC_DIR)
	@$(call handoff_budgets,$(HANDOFF_SDC_DIR))
	@echo "$@: wrote $(HANDOFF_SDC_DIR)"

# Each check of the hand-off fails on its bad input, and for the reason it was made with.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_COMPARE_CASE = $(PYTHON) scripts/handoff_compare.py --work tests/cases/handoff_$$case --modes func \
    --corners slow --tolerance $(HANDOFF_TOLERANCE_PS) --pessimism $(HANDOFF_PESSIMISM_PS) --clocks core_clk \
    --out $(HANDOFF_BAD)/consistency_$$case.txt
handoff-bad: $(FINAL_STAMP)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views/constraints
	@if $(PYTHON) scripts/handoff_lef_check.py tests/cases/handoff_bad.lef --macro $(DESIGN) --def $(FINAL_DEF) \
	    --sources $(SOURCES_CONFIG) --layers $(HANDOFF_METALS) > $(HANDOFF_BAD)/lef.log 2>&1; then \
	    cat $(HANDOFF_BAD)/lef.log; echo "$@: the bad abstract passed"; exit 1; fi
	@for reason in "edge in_valid" "layer out_valid" "supply VSS" "obstruction V7"; do \
	    grep -q "FAIL $$reason" $(HANDOFF_BAD)/lef.log || \
	    { cat $(HANDOFF_BAD)/lef.log; echo "$@: no '$$reason' failure"; exit 1; }; done
	@echo "$@: the abstract check failed as expected"
	@if $(PYTHON) scripts/handoff_netlist_check.py $(HANDOFF_LAYOUT)/$(DESIGN).v --lef $(HANDOFF_LAYOUT)/$(DESIGN).lef \
	    --module $(DESIGN) --supplies $(HANDOFF_SUPPLIES) > $(HANDOFF_BAD)/netlist.log 2>&1 \
	    || ! grep -q "FAIL supply VDD" $(HANDOFF_BAD)/netlist.log; then \
	    cat $(HANDOFF_BAD)/netlist.log; echo "$@: a netlist without supplies passed"; exit 1; fi
	@echo "$@: the netlist check failed as expected"
	@if $(PYTHON) scripts/handoff_sdc.py --sdc tests/cases/handoff_bad.sdc --mode func --corner slow \
	    --arrivals tests/cases/handoff_bad_slacks/arrivals_func_slow.tsv \
	    --flat tests/cases/handoff_bad_slacks/flat_func_slow.tsv --layout bad --out $(HANDOFF_BAD)/bad.sdc > $(HANDOFF_BAD)/sdc.log 2>&1 \
	    || ! grep -q "is not a clock anchor" $(HANDOFF_BAD)/sdc.log; then \
	    cat $(HANDOFF_BAD)/sdc.log; echo "$@: an unresolved budget passed"; exit 1; fi
	@echo "$@: the SDC generator failed as expected"
	@for case in bad_slacks optimistic pessimistic; do \
	    if $(HANDOFF_COMPARE_CASE) > $(HANDOFF_BAD)/consistency_$$case.log 2>&1; then \
	        cat $(HANDOFF_BAD)/consistency_$$case.log; echo "$@: the $$case slacks passed"; exit 1; fi; done
	@for reason in "bad_slacks:in_ready is missing" "bad_slacks:setup of in_valid is.*at an input" \
	    "optimistic:hold of out_valid is.*optimistic beyond 3 ps" \
	    "pessimistic:hold of out_valid is.*pessimistic beyond 10 ps" \
	    "pessimistic:hold of out_desc.5. is.*no second path's credit explains it"; do \
	    grep -q "  func slow: $${reason#*:}" $(HANDOFF_BAD)/consistency_$${reason%%:*}.log || \
	    { cat $(HANDOFF_BAD)/consistency_$${reason%%:*}.log; echo "$@: no '$$reason' failure"; exit 1; }; done
	@case=explained; $(HANDOFF_COMPARE_CASE) > $(HANDOFF_BAD)/consistency_$$case.log 2>&1 || \
	    { cat $(HANDOFF_BAD)/consistency_$$case.log; echo "$@: a pessimism that a second path explains failed"; exit 1; }
	@echo "$@: the consistency check failed as expected, and passed the explained pessimism"
	@if $(PYTHON) scripts/handoff_plain.py --flow tests/cases/handoff_explained --plain tests/cases/handoff_optimistic \
	    --modes func --corners slow --tolerance $(HANDOFF_PLAIN_TOLERANCE_PS) --out $(HANDOFF_BAD)/plain_timer.txt \
	    > $(HANDOFF_BAD)/plain_timer.log 2>&1 || ! grep -q "hold of out_valid is 125.9 ps" $(HANDOFF_BAD)/plain_timer.log; then \
	    cat $(HANDOFF_BAD)/plain_timer.log; echo "$@: differing views passed the plain timer's check"; exit 1; fi
	@echo "$@: the plain timer's check failed as expected"
	@cp $(HANDOFF_LAYOUT)/$(DESIGN).lef $(HANDOFF_BAD)/views/$(DESIGN).lef
	@head -c 200000 $(HANDOFF_LAYOUT)/$(DESIGN)_slow.lib > $(HANDOFF_BAD)/views/$(DESIGN)_slow.lib
	@touch $(HANDOFF_BAD)/views/constraints/func_slow.sdc
	@$(PYTHON) scripts/handoff_top.py $(HANDOFF_LAYOUT)/$(DESIGN).lef --macro $(DESIGN) --top $(DESIGN)_top \
	    --out $(HANDOFF_BAD)/$(DESIGN)_top.v > /dev/null
	@if MODE=func CORNER=slow HANDOFF_DIR=$(HANDOFF_BAD)/views HANDOFF_KIT=$(KIT_DIR) HANDOFF_WORK=$(HANDOFF_BAD) \
	    $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_BAD)/views.log 2>&1; then \
	    tail -20 $(HANDOFF_BAD)/views.log; echo "$@: a cut-off timing view was loaded"; exit 1; fi
	@grep -q "syntax error" $(HANDOFF_BAD)/views.log || \
	    { tail -20 $(HANDOFF_BAD)/views.log; echo "$@: the views failed, but not on the cut-off Liberty"; exit 1; }
	@echo "$@: the views failed to load as expected"
	@if $(PYTHON) flow/kit.py --platform $(HANDOFF_BAD)/no_platform --out $(HANDOFF_BAD)/kit \
	    > $(HANDOFF_BAD)/kit.log 2>&1; then \
	    cat $(HANDOFF_BAD)/kit.log; echo "$@: the stack script ran without a platform"; exit 1; fi
	@echo "$@: the stack script failed as expected"
	@mkdir -p $(HANDOFF_BAD)/sdc && cp $(HANDOFF_SDC_DIR)/*.sdc $(HANDOFF_BAD)/sdc/
	@echo "set_load 5 [get_ports out_valid]" >> $(HANDOFF_BAD)/sdc/func_slow.sdc
	@if diff -r $(HANDOFF_SDC_DIR) $(HANDOFF_BAD)/sdc > /dev/null; then \
	    echo "$@: a changed budget was not seen"; exit 1; fi
	@echo "$@: the stale SDC was seen as expected"
	@$(if $(HANDOFF_ID),$(HANDOFF_ID_BAD) > $(HANDOFF_BAD)/id.log 2>&1 || \
	    { cat $(HANDOFF_BAD)/id.log; echo "$@: the netlist passed the ID check for another revision"; exit 1; })
	@$(if $(HANDOFF_ID),echo "$@: the ID check failed as expected for another revision")
