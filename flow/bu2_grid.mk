# Power grid checks of the derivative with two butterfly units
# The including Makefile gives BUILD, FLOW_RESULTS, VIEWS_DIR and PDK_ROOT. make bu2-TARGET runs these
# targets on the derivative's layout (make bu2-check-supply-grid, bu2-test-check-supply-grid and so on).

SUPPLY_GRID_DEF ?= $(FLOW_RESULTS)/6_final.def
SUPPLY_GRID_DIR ?= $(BUILD)/checks/supply_grid
SUPPLY_GRID_LEFS ?= $(wildcard $(VIEWS_DIR)/sky130_sram_*.lef)
SUPPLY_GRID_TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SUPPLY_GRID_CASES = $(SUPPLY_GRID_DIR)/cases

# $(1) DEF
supply_grid = python3 scripts/check_supply_grid.py --def $(1) --tech-lef $(SUPPLY_GRID_TECH_LEF) \
	$(foreach lef,$(SUPPLY_GRID_LEFS),--lef $(lef))

# the kinds of FAIL line in a check's output, without its closing line
supply_grid_kinds = grep "^FAIL " $(1) | grep -v "^FAIL supply grid:" | cut -d: -f1 | sort -u

# The DEF is read, never made here: as a prerequisite it would let make rerun a layout step.

.PHONY: check-supply-grid test-check-supply-grid

check-supply-grid:
	mkdir -p $(SUPPLY_GRID_DIR)
	$(call supply_grid,$(SUPPLY_GRID_DEF)) > $(SUPPLY_GRID_DIR)/supply_grid.txt; \
		status=$$?; cat $(SUPPLY_GRID_DIR)/supply_grid.txt; exit $$status

# Bad copies of the DEF, each of which must fail with its own line: one two-cut via at a ring swapped
# for a single-cut via4 of the grid, one met5 patch removed, and the stripe nearest beyond the end of a
# ring moved onto that end. A DEF cut in half must stop the check from running at all.
test-check-supply-grid:
	rm -rf $(SUPPLY_GRID_CASES)
	mkdir -p $(SUPPLY_GRID_CASES)
	$(call supply_grid,$(SUPPLY_GRID_DEF)) > $(SUPPLY_GRID_CASES)/unchanged.out; \
		test $$? -le 1 || { cat $(SUPPLY_GRID_CASES)/unchanged.out; exit 1; }
	$(call supply_grid_kinds,$(SUPPLY_GRID_CASES)/unchanged.out) > $(SUPPLY_GRID_CASES)/unchanged.kinds

	awk -v swapped=$(SUPPLY_GRID_CASES)/one_cut.line '/^VIAS / { vias = 1 } /^END VIAS/ { vias = 0 } \
		vias && / LAYERS met4 via4 met5 / { if (/ ROWCOL 2 1 /) pair = $$2; else if (!/ ROWCOL /) single = $$2 } \
		/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } \
		special && !done && pair != "" && single != "" && $$NF == pair { $$NF = single; done = 1; print > swapped } \
		{ print }' $(SUPPLY_GRID_DEF) > $(SUPPLY_GRID_CASES)/one_cut.def
	test -s $(SUPPLY_GRID_CASES)/one_cut.line
	$(call supply_grid,$(SUPPLY_GRID_CASES)/one_cut.def) > $(SUPPLY_GRID_CASES)/one_cut.out; test $$? = 1
	cat $(SUPPLY_GRID_CASES)/one_cut.out
	grep -q "^FAIL crossing: V[DS][DS] met5 stripe at y .* holds 1 via4 cut, not 2" $(SUPPLY_GRID_CASES)/one_cut.out
	$(call supply_grid_kinds,$(SUPPLY_GRID_CASES)/one_cut.out) | comm -23 - $(SUPPLY_GRID_CASES)/unchanged.kinds \
		> $(SUPPLY_GRID_CASES)/one_cut.kinds
	test "$$(cat $(SUPPLY_GRID_CASES)/one_cut.kinds)" = "FAIL crossing"

	awk -v removed=$(SUPPLY_GRID_CASES)/no_patch.x '/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } \
		special && !done && $$1 == "NEW" && $$2 == "met5" && $$NF == ")" && $$8 == $$12 && $$9 != $$13 { \
			done = 1; printf "%.3f\n", $$8 / 1000 > removed; next } \
		{ print }' $(SUPPLY_GRID_DEF) > $(SUPPLY_GRID_CASES)/no_patch.def
	test -s $(SUPPLY_GRID_CASES)/no_patch.x
	$(call supply_grid,$(SUPPLY_GRID_CASES)/no_patch.def) > $(SUPPLY_GRID_CASES)/no_patch.out; test $$? = 1
	cat $(SUPPLY_GRID_CASES)/no_patch.out
	grep -q "^FAIL enclosure: V[DS][DS] via5_6_[0-9_]* at x $$(cat $(SUPPLY_GRID_CASES)/no_patch.x) .*: met5 enclosure -[0-9.]* um" \
		$(SUPPLY_GRID_CASES)/no_patch.out
	$(call supply_grid_kinds,$(SUPPLY_GRID_CASES)/no_patch.out) | comm -23 - $(SUPPLY_GRID_CASES)/unchanged.kinds \
		> $(SUPPLY_GRID_CASES)/no_patch.kinds
	test "$$(cat $(SUPPLY_GRID_CASES)/no_patch.kinds)" = "FAIL enclosure"

	sed -n 's/^nearest stripe beyond a ring end: \([A-Z]*\) at y \([0-9.]*\) um, .* at y \([0-9.]*\) um$$/\1 \2 \3/p' \
		$(SUPPLY_GRID_CASES)/unchanged.out > $(SUPPLY_GRID_CASES)/ring_end.move
	test -s $(SUPPLY_GRID_CASES)/ring_end.move
	read net from to < $(SUPPLY_GRID_CASES)/ring_end.move; \
	awk -v net=$$net -v from=$$from -v to=$$to \
		'BEGIN { from = sprintf("%d", from * 1000 + 0.5); to = sprintf("%d", to * 1000 + 0.5) } \
		/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } \
		special && $$1 == "-" { current = $$2 } \
		special && !done && current == net && / met5 / && index($$0, " " from " ) ( ") && gsub(" " from " \\)", " " to " )") == 2 \
			{ done = 1 } \
		{ print }' $(SUPPLY_GRID_DEF) > $(SUPPLY_GRID_CASES)/ring_end.def
	! cmp -s $(SUPPLY_GRID_DEF) $(SUPPLY_GRID_CASES)/ring_end.def
	$(call supply_grid,$(SUPPLY_GRID_CASES)/ring_end.def) > $(SUPPLY_GRID_CASES)/ring_end.out; test $$? = 1
	cat $(SUPPLY_GRID_CASES)/ring_end.out
	read net from to < $(SUPPLY_GRID_CASES)/ring_end.move; \
	grep -q "^FAIL ring end: $$net met5 stripe at y $$to lies over the end of the .* ring of .* without a via" \
		$(SUPPLY_GRID_CASES)/ring_end.out

	head -c $$(($$(stat -c %s $(SUPPLY_GRID_DEF)) / 2)) $(SUPPLY_GRID_DEF) > $(SUPPLY_GRID_CASES)/cut_short.def
	$(call supply_grid,$(SUPPLY_GRID_CASES)/cut_short.def) > $(SUPPLY_GRID_CASES)/cut_short.out; test $$? = 2
	cat $(SUPPLY_GRID_CASES)/cut_short.out
	grep -q "^FAIL supply grid: cannot run: " $(SUPPLY_GRID_CASES)/cut_short.out
	rm $(SUPPLY_GRID_CASES)/one_cut.def $(SUPPLY_GRID_CASES)/no_patch.def $(SUPPLY_GRID_CASES)/ring_end.def \
		$(SUPPLY_GRID_CASES)/cut_short.def

# IR-drop feed points of the derivative: the committed file must equal a fresh one from its final DEF
# (power_sources.mk gives the script, POWER_SOURCES_DIR and POWER_SOURCES_DEF). make bu2-test-power-sources
# runs the script's bad inputs on the derivative's DEF as it does on the release's.
GRID_POWER_SOURCES ?= signoff/power_sources_bu2.toml

.PHONY: power-sources-bu2

power-sources-bu2:
	mkdir -p $(POWER_SOURCES_DIR)
	$(POWER_SOURCES) $(POWER_SOURCES_DEF) $(POWER_SOURCES_DIR)/power_sources_bu2.toml
	tail -n +2 $(GRID_POWER_SOURCES) > $(POWER_SOURCES_DIR)/committed_body_bu2.toml
	tail -n +2 $(POWER_SOURCES_DIR)/power_sources_bu2.toml > $(POWER_SOURCES_DIR)/fresh_body_bu2.toml
	diff -u $(POWER_SOURCES_DIR)/committed_body_bu2.toml $(POWER_SOURCES_DIR)/fresh_body_bu2.toml \
		|| { echo "$(GRID_POWER_SOURCES) is stale: copy $(POWER_SOURCES_DIR)/power_sources_bu2.toml over it"; exit 1; }

# Current density on the derivative: make bu2-check-current-density reads the IR-drop run of its own
# sign-off configuration and its own feed points. The sign-off folder is the top build's, not the
# derivative's.
ifdef BU2_INNER
CURRENT_IR_DIR = build/signoff/hongze_caf_bu2/ir
CURRENT_SOURCES = $(GRID_POWER_SOURCES)
endif
