# Release 1.2 supply ECO against release 1.1: only the listed via4 pairs and met5 patches may change
# The including Makefile gives BUILD, FLOW_WORK, PDK_ROOT and VIEWS_DIR.

SUPPLY_ECO_BEFORE ?= $(FLOW_WORK)/results/sky130hd/hongze_caf/eco/6_final.def
SUPPLY_ECO_AFTER ?= $(FLOW_WORK)/results/sky130hd/hongze_caf/eco2/6_final.def
SUPPLY_ECO_REPORT ?= $(BUILD)/eco2/layout/eco2_report.txt
SUPPLY_ECO_DIR ?= $(BUILD)/checks/supply_eco
SUPPLY_ECO_LEFS ?= $(wildcard $(VIEWS_DIR)/sky130_sram_*.lef)
SUPPLY_ECO_TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SUPPLY_ECO_CASES = $(SUPPLY_ECO_DIR)/cases

# $(1) before DEF, $(2) after DEF, $(3) stage report
supply_eco = python3 scripts/check_supply_eco.py --before $(1) --after $(2) --report $(3) \
	--tech-lef $(SUPPLY_ECO_TECH_LEF) $(foreach lef,$(SUPPLY_ECO_LEFS),--lef $(lef))

# the kinds of FAIL line in a check's output, without its closing line
fail_kinds = grep "^FAIL " $(1) | grep -v "^FAIL supply ECO:" | cut -d: -f1 | sort -u

.PHONY: check-supply-eco test-check-supply-eco

check-supply-eco:
	mkdir -p $(SUPPLY_ECO_DIR)
	$(call supply_eco,$(SUPPLY_ECO_BEFORE),$(SUPPLY_ECO_AFTER),$(SUPPLY_ECO_REPORT)) \
		> $(SUPPLY_ECO_DIR)/supply_eco.txt; status=$$?; cat $(SUPPLY_ECO_DIR)/supply_eco.txt; exit $$status

# Bad copies of the release 1.2 DEF, each of which must fail with its own line: a met1 wire of a signal
# net moved by one met1 pitch, a met3-to-met4 via of a supply net removed, and a two-cut pair with its
# patch centred on a strap that crosses a ring end. The pair case also gets a release 1.1 copy with a
# single cut there and a report that lists the crossing, so that only the enclosure rule can catch it.
# A DEF cut short must stop the check from running at all.
test-check-supply-eco:
	rm -rf $(SUPPLY_ECO_CASES)
	mkdir -p $(SUPPLY_ECO_CASES)
	$(call supply_eco,$(SUPPLY_ECO_BEFORE),$(SUPPLY_ECO_AFTER),$(SUPPLY_ECO_REPORT)) \
		> $(SUPPLY_ECO_CASES)/unchanged.out; test $$? -le 1 || { cat $(SUPPLY_ECO_CASES)/unchanged.out; exit 1; }
	$(call fail_kinds,$(SUPPLY_ECO_CASES)/unchanged.out) > $(SUPPLY_ECO_CASES)/unchanged.kinds
	awk -v moved=$(SUPPLY_ECO_CASES)/moved_wire.x '/^NETS / { nets = 1 } \
		nets && !done && /^ *NEW met1 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ { $$8 += 460; done = 1; print $$8 > moved } \
		{ print }' $(SUPPLY_ECO_AFTER) > $(SUPPLY_ECO_CASES)/moved_wire.def
	test -s $(SUPPLY_ECO_CASES)/moved_wire.x
	$(call supply_eco,$(SUPPLY_ECO_BEFORE),$(SUPPLY_ECO_CASES)/moved_wire.def,$(SUPPLY_ECO_REPORT)) \
		> $(SUPPLY_ECO_CASES)/moved_wire.out; test $$? = 1
	cat $(SUPPLY_ECO_CASES)/moved_wire.out
	grep -q "^FAIL NETS: first difference in '- .* against '.*( $$(cat $(SUPPLY_ECO_CASES)/moved_wire.x) \* )" \
		$(SUPPLY_ECO_CASES)/moved_wire.out
	awk -v removed=$(SUPPLY_ECO_CASES)/removed_via.line '/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } \
		special && !done && /^ *NEW met3 0 .* via4_5_1600_480_1_4_400_400$$/ { done = 1; print > removed; next } \
		{ print }' $(SUPPLY_ECO_AFTER) > $(SUPPLY_ECO_CASES)/removed_via.def
	test -s $(SUPPLY_ECO_CASES)/removed_via.line
	$(call supply_eco,$(SUPPLY_ECO_BEFORE),$(SUPPLY_ECO_CASES)/removed_via.def,$(SUPPLY_ECO_REPORT)) \
		> $(SUPPLY_ECO_CASES)/removed_via.out; test $$? = 1
	cat $(SUPPLY_ECO_CASES)/removed_via.out
	grep -q "^FAIL SPECIALNETS V[DS][DS]: a via3 via between met3 and met4 was removed at .* via4_5_1600_480_1_4_400_400)" \
		$(SUPPLY_ECO_CASES)/removed_via.out
	python3 tests/supply_eco/ring_end_pair.py --before $(SUPPLY_ECO_BEFORE) --after $(SUPPLY_ECO_AFTER) \
		--report $(SUPPLY_ECO_REPORT) --out $(SUPPLY_ECO_CASES)/ring_end
	$(call supply_eco,$(SUPPLY_ECO_CASES)/ring_end/before.def,$(SUPPLY_ECO_CASES)/ring_end/after.def,\
		$(SUPPLY_ECO_CASES)/ring_end/report.txt) > $(SUPPLY_ECO_CASES)/ring_end.out; test $$? = 1
	cat $(SUPPLY_ECO_CASES)/ring_end.out
	grep -q "^FAIL enclosure: VDD .*: met4 enclosure -[0-9.]* um in pin vccd1 of .*, at least 0.190 um" \
		$(SUPPLY_ECO_CASES)/ring_end.out
	$(call fail_kinds,$(SUPPLY_ECO_CASES)/ring_end.out) | comm -23 - $(SUPPLY_ECO_CASES)/unchanged.kinds \
		> $(SUPPLY_ECO_CASES)/ring_end.kinds
	test "$$(cat $(SUPPLY_ECO_CASES)/ring_end.kinds)" = "FAIL enclosure"
	head -c 50000000 $(SUPPLY_ECO_AFTER) > $(SUPPLY_ECO_CASES)/cut_short.def
	$(call supply_eco,$(SUPPLY_ECO_BEFORE),$(SUPPLY_ECO_CASES)/cut_short.def,$(SUPPLY_ECO_REPORT)) \
		> $(SUPPLY_ECO_CASES)/cut_short.out; test $$? = 2
	cat $(SUPPLY_ECO_CASES)/cut_short.out
	grep -q "^FAIL supply ECO: cannot run: " $(SUPPLY_ECO_CASES)/cut_short.out
	rm -r $(SUPPLY_ECO_CASES)/moved_wire.def $(SUPPLY_ECO_CASES)/removed_via.def $(SUPPLY_ECO_CASES)/cut_short.def \
		$(SUPPLY_ECO_CASES)/ring_end/before.def $(SUPPLY_ECO_CASES)/ring_end/after.def
