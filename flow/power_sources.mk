# IR-drop feed points for sign-off, from the met5 stripes of the final DEF

POWER_SOURCES_DIR ?= $(BUILD)/power_sources
POWER_SOURCES_DEF ?= $(FLOW_RESULTS)/6_final.def
POWER_SOURCES = python3 scripts/power_sources.py

# The DEF is read, never made here: as a prerequisite it would let make rerun a layout step.

.PHONY: power-sources test-power-sources

# The committed file must equal a fresh one, so a layout change that moves a stripe is caught.
# The first line names the DEF it came from, which differs between the releases' layouts.
power-sources:
	mkdir -p $(POWER_SOURCES_DIR)
	$(POWER_SOURCES) $(POWER_SOURCES_DEF) $(POWER_SOURCES_DIR)/power_sources.toml
	tail -n +2 signoff/power_sources.toml > $(POWER_SOURCES_DIR)/committed_body.toml
	tail -n +2 $(POWER_SOURCES_DIR)/power_sources.toml > $(POWER_SOURCES_DIR)/fresh_body.toml
	diff -u $(POWER_SOURCES_DIR)/committed_body.toml $(POWER_SOURCES_DIR)/fresh_body.toml \
		|| { echo "signoff/power_sources.toml is stale: copy $(POWER_SOURCES_DIR)/power_sources.toml over it"; exit 1; }

# Bad inputs: the first met5 stripe cut 100 um short of the east edge, the first met5 stripe turned into
# a short upright wire that widens no stripe, and no met5 at all.
test-power-sources:
	mkdir -p $(POWER_SOURCES_DIR)
	rm -f $(POWER_SOURCES_DIR)/short_stripe.toml $(POWER_SOURCES_DIR)/upright.toml $(POWER_SOURCES_DIR)/no_met5.toml
	awk '!cut && $$2 == "met5" && $$6 == "STRIPE" { $$12 -= 100000; cut = 1 } { print }' $(POWER_SOURCES_DEF) \
		> $(POWER_SOURCES_DIR)/short_stripe.def
	! cmp -s $(POWER_SOURCES_DEF) $(POWER_SOURCES_DIR)/short_stripe.def
	! $(POWER_SOURCES) $(POWER_SOURCES_DIR)/short_stripe.def $(POWER_SOURCES_DIR)/short_stripe.toml \
		> $(POWER_SOURCES_DIR)/short_stripe.out
	cat $(POWER_SOURCES_DIR)/short_stripe.out
	grep -q "^FAIL [^ ]*: met5 stripe at y .* misses the east edge" $(POWER_SOURCES_DIR)/short_stripe.out
	test ! -e $(POWER_SOURCES_DIR)/short_stripe.toml
	awk '!done && $$2 == "met5" && $$6 == "STRIPE" { $$12 = $$8; $$13 = $$9 - 10000; done = 1 } { print }' \
		$(POWER_SOURCES_DEF) > $(POWER_SOURCES_DIR)/upright.def
	! $(POWER_SOURCES) $(POWER_SOURCES_DIR)/upright.def $(POWER_SOURCES_DIR)/upright.toml > $(POWER_SOURCES_DIR)/upright.out
	cat $(POWER_SOURCES_DIR)/upright.out
	grep -q "^FAIL [^ ]*: met5 shape from .* lies on no horizontal stripe" $(POWER_SOURCES_DIR)/upright.out
	test ! -e $(POWER_SOURCES_DIR)/upright.toml
	awk '$$2 == "met5" || $$3 == "met5" { if ($$NF == ";") print "      ;"; next } { print }' $(POWER_SOURCES_DEF) \
		> $(POWER_SOURCES_DIR)/no_met5.def
	! $(POWER_SOURCES) $(POWER_SOURCES_DIR)/no_met5.def $(POWER_SOURCES_DIR)/no_met5.toml \
		> $(POWER_SOURCES_DIR)/no_met5.out
	cat $(POWER_SOURCES_DIR)/no_met5.out
	grep -q "VDD: no met5 stripes" $(POWER_SOURCES_DIR)/no_met5.out
	grep -q "VSS: no met5 stripes" $(POWER_SOURCES_DIR)/no_met5.out
	test ! -e $(POWER_SOURCES_DIR)/no_met5.toml
	rm $(POWER_SOURCES_DIR)/short_stripe.def $(POWER_SOURCES_DIR)/upright.def $(POWER_SOURCES_DIR)/no_met5.def
