# Clock trees of the final layout: insertion delay, skew, sinks and depth at each corner
# The including Makefile gives PNR_RUN, BUILD, FLOW_RESULTS and VIEWS_DIR.

CLOCK_TREE_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_TREE_DIR ?= $(BUILD)/checks/clock_trees
CLOCK_TREE_CORNERS := slow typical fast

# one corner in its own session: $(1) corner, $(2) constraints, $(3) output folder
clock_tree_report = CLOCK_TREE_CORNER=$(1) CLOCK_TREE_OUT=$(3) LAYOUT_IN=$(CLOCK_TREE_LAYOUT) CAF_SDC=$(2) \
	VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/report_clock_trees.tcl > $(3)/clock_trees_$(1).log 2>&1

.PHONY: clock-trees test-clock-trees clock-trace clock-slew

clock-trees: $(CLOCK_TREE_LAYOUT)
	mkdir -p $(CLOCK_TREE_DIR)
	for corner in $(CLOCK_TREE_CORNERS); do \
		$(call clock_tree_report,$$corner,constraints/hongze_caf.sdc,$(CLOCK_TREE_DIR)) \
			|| { tail -3 $(CLOCK_TREE_DIR)/clock_trees_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_tree_summary.py $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/clock_trees_$(corner).log) \
		> $(CLOCK_TREE_DIR)/clock_trees.txt; status=$$?; cat $(CLOCK_TREE_DIR)/clock_trees.txt; exit $$status

# The report must fail when a clock is held at its port, and the summary must refuse that log.
test-clock-trees: $(CLOCK_TREE_LAYOUT)
	mkdir -p $(CLOCK_TREE_DIR)/held
	cp constraints/hongze_caf.sdc $(CLOCK_TREE_DIR)/held/held.sdc
	echo 'set_case_analysis 0 [get_ports clk_apb]' >> $(CLOCK_TREE_DIR)/held/held.sdc
	! $(call clock_tree_report,slow,$(CLOCK_TREE_DIR)/held/held.sdc,$(CLOCK_TREE_DIR)/held)
	grep "FAIL clock trees: .*clk_apb" $(CLOCK_TREE_DIR)/held/clock_trees_slow.log
	! python3 scripts/clock_tree_summary.py $(CLOCK_TREE_DIR)/held/clock_trees_slow.log \
		> $(CLOCK_TREE_DIR)/held/summary.txt
	grep "FAIL clock-tree summary: .*clk_apb" $(CLOCK_TREE_DIR)/held/summary.txt

# Level-by-level trace of the core tree at the slow corner, on the parasitics that clock-trees extracted
clock-trace: clock-trees
	LAYOUT_IN=$(CLOCK_TREE_LAYOUT) SPEF_IN=$(CLOCK_TREE_DIR)/hongze_caf_slow.spef CAF_SDC=constraints/hongze_caf.sdc \
		VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/trace_clock_path.tcl > $(CLOCK_TREE_DIR)/trace_slow.txt 2>&1 \
		|| { tail -5 $(CLOCK_TREE_DIR)/trace_slow.txt; exit 1; }
	grep -E "^(latest|earliest|total|The two)" $(CLOCK_TREE_DIR)/trace_slow.txt

# Clock-pin slew on the routed layout, extracted here, at the typical corner where the sign-off run
# bounds it to 150 ps, and at the slow corner where the tree is built: a clock-tree trial is judged
# in minutes, ahead of the sign-off run.
CLOCK_SLEW_LIMIT_NS := 0.150

clock_slew_report = CLOCK_SLEW_CORNER=$(1) CLOCK_SLEW_LIMIT_NS=$(CLOCK_SLEW_LIMIT_NS) CLOCK_SLEW_OUT=$(CLOCK_TREE_DIR) \
	LAYOUT_IN=$(CLOCK_TREE_LAYOUT) CAF_SDC=constraints/hongze_caf.sdc VIEWS_DIR=$(VIEWS_DIR) \
	$(PNR_RUN) flow/report_clock_slew.tcl > $(CLOCK_TREE_DIR)/clock_slew_$(1).log 2>&1 \
	|| { tail -3 $(CLOCK_TREE_DIR)/clock_slew_$(1).log; exit 1; }

clock-slew: $(CLOCK_TREE_LAYOUT)
	mkdir -p $(CLOCK_TREE_DIR)
	$(call clock_slew_report,typical)
	$(call clock_slew_report,slow)
	for corner in typical slow; do sed -n '/^clock-slew /,$$p' $(CLOCK_TREE_DIR)/clock_slew_$$corner.log; done \
		> $(CLOCK_TREE_DIR)/clock_slew.txt
	cat $(CLOCK_TREE_DIR)/clock_slew.txt
