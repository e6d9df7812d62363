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

# Slew at every pin of the clock trees, at each corner and mode, against the clock-path limits that
# the layout's final SDC states. The final SDCs of releases 1.0 to 1.3 state none, so the check does
# not apply to them. A release whose final SDC states no limit sets CLOCK_SLEW_NO_LIMIT=1, and
# anywhere else a missing limit fails.
CLOCK_SLEW_SDC ?= $(FLOW_RESULTS)/6_final.sdc
CLOCK_SLEW_NO_LIMIT ?=
CLOCK_SLEW_CORNERS := slow typical fast
CLOCK_SLEW_MODES := func shift

# one corner and mode in its own session: $(1) corner, $(2) mode, $(3) limits, $(4) output folder,
# $(5) parasitics to read, or none to extract them
clock_slew_report = CLOCK_SLEW_CORNER=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_LIMIT_SDC=$(3) CLOCK_SLEW_OUT=$(4) \
	CLOCK_SLEW_SPEF_IN=$(5) LAYOUT_IN=$(CLOCK_TREE_LAYOUT) CAF_SDC=constraints/hongze_caf.sdc VIEWS_DIR=$(VIEWS_DIR) \
	$(PNR_RUN) flow/report_clock_slew.tcl > $(4)/clock_slew_$(1)_$(2).log 2>&1

# Verdicts of the sessions in folder $(1). A session without its verdict line counts as missing.
clock_slew_summary = awk -v folder=$(1) -v corners="$(CLOCK_SLEW_CORNERS)" -v modes="$(CLOCK_SLEW_MODES)" ' \
	BEGIN { \
		split(corners, corner, " "); split(modes, mode, " "); \
		printf "%-8s %-6s %7s %6s %9s  %s\n", "corner", "mode", "pins", "over", "worst ns", "worst pin"; \
		for (c = 1; c in corner; c++) for (m = 1; m in mode; m++) { \
			name = corner[c] " " mode[m]; file = folder "/clock_slew_" corner[c] "_" mode[m] ".log"; \
			found = 0; reason = "no report"; \
			while ((getline line < file) > 0) { \
				if (reason == "no report") reason = "no verdict"; \
				if (line ~ /^FAIL clock slew: /) reason = line; \
				if (line ~ "^clock-slew verdict " name ": (PASS|FAIL) [0-9]+ of [0-9]+ pins over the limit, worst [0-9.]+ ns at ") { \
					split(line, field, " "); found = 1; \
				} \
			} \
			close(file); \
			if (found && (field[5] == "PASS") != (field[6] == 0)) { found = 0; reason = "verdict disagrees with its count"; } \
			if (!found) { \
				missing++; printf "%-8s %-6s missing or unparsed: %s\n", corner[c], mode[m], reason; continue; \
			} \
			printf "%-8s %-6s %7d %6d %9.4f  %s\n", corner[c], mode[m], field[8], field[6], field[14], field[17]; \
			if (field[14] > worst) worst = field[14]; \
			if (field[6] > 0) { over += field[6]; at = at (at == "" ? "" : ",") name; } \
		} \
		if (!over && !missing) { printf "PASS clock slew: no pin over the limit, worst %.4f ns\n", worst; exit 0; } \
		count = split(at, list, ","); text = list[1]; \
		for (i = 2; i <= count; i++) text = text (i == count ? " and " : ", ") list[i]; \
		found = count ? over " pins over the limit at " text : "no pin over the limit in the reports read"; \
		printf "FAIL clock slew: %s, %d reports missing or unparsed, worst %.4f ns\n", found, missing, worst; \
		exit 1; \
	}'

.PHONY: test-clock-slew

clock-slew: $(CLOCK_TREE_LAYOUT) $(CLOCK_SLEW_SDC)
	mkdir -p $(CLOCK_TREE_DIR)
ifeq ($(CLOCK_SLEW_NO_LIMIT),)
	for corner in $(CLOCK_SLEW_CORNERS); do \
		$(call clock_slew_report,$${corner},func,$(CLOCK_SLEW_SDC),$(CLOCK_TREE_DIR),); \
		$(call clock_slew_report,$${corner},shift,$(CLOCK_SLEW_SDC),$(CLOCK_TREE_DIR),$(CLOCK_TREE_DIR)/hongze_caf_slew_$$corner.spef); \
	done; \
	for corner in $(CLOCK_SLEW_CORNERS); do for mode in $(CLOCK_SLEW_MODES); do \
		sed -n '/^clock-slew corner /,$$p' $(CLOCK_TREE_DIR)/clock_slew_$${corner}_$$mode.log; echo; done; done \
		> $(CLOCK_TREE_DIR)/clock_slew.txt; \
	$(call clock_slew_summary,$(CLOCK_TREE_DIR)) >> $(CLOCK_TREE_DIR)/clock_slew.txt; status=$$?; \
	cat $(CLOCK_TREE_DIR)/clock_slew.txt; exit $$status
else
	! grep -n -- -clock_path $(CLOCK_SLEW_SDC)
	echo "clock slew: $(CLOCK_SLEW_SDC) states no clock-path limit, nothing to check"
endif

# The check must fail on the layout judged against its final SDC with the limits lowered to 0.10 ns
# and against a copy without them, and the summary must refuse the five reports that are missing.
test-clock-slew: $(CLOCK_TREE_LAYOUT) $(CLOCK_SLEW_SDC)
	mkdir -p $(CLOCK_TREE_DIR)/bad
	rm -f $(CLOCK_TREE_DIR)/bad/clock_slew_*.log
	sed 's/^set_max_transition -clock_path [0-9.]* /set_max_transition -clock_path 0.1000 /' $(CLOCK_SLEW_SDC) \
		> $(CLOCK_TREE_DIR)/bad/lowered.sdc
	test $$(grep -c "^set_max_transition -clock_path 0.1000 " $(CLOCK_TREE_DIR)/bad/lowered.sdc) -eq 3
	grep -v -- -clock_path $(CLOCK_SLEW_SDC) > $(CLOCK_TREE_DIR)/bad/removed.sdc
	! $(call clock_slew_report,slow,func,$(CLOCK_TREE_DIR)/bad/lowered.sdc,$(CLOCK_TREE_DIR)/bad,)
	grep "^clock-slew verdict slow func: FAIL [1-9][0-9]* of " $(CLOCK_TREE_DIR)/bad/clock_slew_slow_func.log
	! $(call clock_slew_report,typical,func,$(CLOCK_TREE_DIR)/bad/removed.sdc,$(CLOCK_TREE_DIR)/bad,)
	grep "^FAIL clock slew: typical func: .* states no clock-path limit for clk_core" \
		$(CLOCK_TREE_DIR)/bad/clock_slew_typical_func.log
	! $(call clock_slew_summary,$(CLOCK_TREE_DIR)/bad) > $(CLOCK_TREE_DIR)/bad/summary.txt
	cat $(CLOCK_TREE_DIR)/bad/summary.txt
	grep "^FAIL clock slew: [1-9][0-9]* pins over the limit at slow func, 5 reports missing or unparsed" \
		$(CLOCK_TREE_DIR)/bad/summary.txt
