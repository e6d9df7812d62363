# Hand-off views of release 2.1, on release 2.0's outline, pins and grid
# The including Makefile gives release 2.1's build folder and results (flow/bu2_power.mk) and the
# hand-off rules of releases 1.0 and 2.0 (flow/views.mk, flow/bu2_views.mk).

BU2P_HANDOFF = $(BUILD)/handoff_bu2p

BU2P_HANDOFF_SETTINGS = HANDOFF=$(BU2P_HANDOFF) HANDOFF_RESULTS=$(abspath $(BU2P_RESULTS)) FLOORPLAN_DIE="$(BU2_DIE)" \
	VIEWS_DIR=$(BU2P_BUILD)/flow/views

# Release 2.0's macros, with the release and its make targets named as release 2.1's
bu2p_text = $(subst make bu2-,make bu2p-,$(subst release 2.0,release 2.1,$(1)))
bu2p_manifest = $(call bu2p_text,$(call bu2_manifest,$(1)))

.PHONY: bu2p-views handoff-bu2p handoff-views-bu2p test-views-checks-bu2p test-handoff-bu2p

views: bu2p-views

bu2p-views: bu2p-layout
	$(MAKE) --no-print-directory handoff-views-bu2p $(BU2P_HANDOFF_SETTINGS)

handoff-bu2p:
	$(MAKE) --no-print-directory handoff-views-bu2p $(BU2P_HANDOFF_SETTINGS)

BU2P_HANDOFF_GOALS = $(filter handoff-views-bu2p test-handoff-bu2p,$(MAKECMDGOALS))
ifneq ($(BU2P_HANDOFF_GOALS),)
ifneq ($(HANDOFF),$(BU2P_HANDOFF))
$(error $(BU2P_HANDOFF_GOALS) runs only through make bu2p-views, handoff-bu2p or test-views-checks-bu2p)
endif
endif

# The views and extra files of release 2.0, whose rules follow HANDOFF
handoff-views-bu2p: $(HANDOFF_VIEWS) $(BU2_EXTRA_VIEWS) scripts/views_manifest.py
	$(call bu2p_manifest,$(HANDOFF))

# Bad inputs as for release 2.0
test-views-checks-bu2p:
	$(MAKE) --no-print-directory test-views-checks test-handoff-bu2p $(BU2P_HANDOFF_SETTINGS)

test-handoff-bu2p: $(HANDOFF_VIEWS) $(BU2_EXTRA_VIEWS)
	rm -rf $(BAD_HANDOFF_BU2)
	mkdir -p $(BAD_HANDOFF_BU2)
	ln -s $(abspath $(filter-out %.def %_scan_chains.json,$(HANDOFF_VIEWS) $(BU2_EXTRA_VIEWS))) $(BAD_HANDOFF_BU2)
	touch $(BAD_HANDOFF_BU2)/hongze_caf.def
	! ( $(call bu2p_manifest,$(BAD_HANDOFF_BU2)) ) > $(HANDOFF_WORK)/bad_handoff_bu2.txt
	grep -E "^(FAIL|views manifest)" $(HANDOFF_WORK)/bad_handoff_bu2.txt
	grep -q "^FAIL hongze_caf_scan_chains.json missing" $(HANDOFF_WORK)/bad_handoff_bu2.txt
	grep -q "^FAIL hongze_caf.def empty" $(HANDOFF_WORK)/bad_handoff_bu2.txt
	grep -q "^views manifest of release 2.1: failed" $(HANDOFF_WORK)/bad_handoff_bu2.txt
	test ! -e $(BAD_HANDOFF_BU2)/manifest.tsv
	! ( $(call bu2p_text,$(call same_feed_points,signoff/power_sources.toml,$(HANDOFF_DEF),$(HANDOFF_WORK)/wrong_feed_points)) ) \
		> $(HANDOFF_WORK)/wrong_feed_points.txt
	grep "^FAIL" $(HANDOFF_WORK)/wrong_feed_points.txt

# Abstract and feed points held to release 2.0's. The files are read, never made here, so the check
# runs on whatever hand-off folders stand. No metal may differ, and any ANTENNA figure that differs
# fails too.
ABSTRACT_BU2_LEF ?= $(BU2_HANDOFF)/hongze_caf.lef
ABSTRACT_BU2P_LEF ?= $(BU2P_HANDOFF)/hongze_caf.lef
ABSTRACT_BU2P_DEF ?= $(BU2P_RESULTS)/6_final.def
ABSTRACT_BU2P_DIR ?= $(BU2P_BUILD)/checks/abstract
SAME_ABSTRACT = python3 scripts/same_abstract.py --before $(ABSTRACT_BU2_LEF)

.PHONY: check-abstract-bu2p test-check-abstract-bu2p

check-abstract-bu2p:
	mkdir -p $(ABSTRACT_BU2P_DIR)
	@echo "abstract of release 2.1 $(ABSTRACT_BU2P_LEF) against release 2.0's $(ABSTRACT_BU2_LEF)"
	status=0; \
	$(SAME_ABSTRACT) --after $(ABSTRACT_BU2P_LEF) > $(ABSTRACT_BU2P_DIR)/abstract.txt || status=1; \
	cat $(ABSTRACT_BU2P_DIR)/abstract.txt; \
	( $(call bu2p_text,$(call same_feed_points,$(BU2_FEED_POINTS),$(ABSTRACT_BU2P_DEF),$(ABSTRACT_BU2P_DIR)/feed_points)) ) \
		|| status=1; \
	exit $$status

# Bad input: release 2.1's abstract with its first signal pin moved by one met2 track, which must fail
# on a line that names that pin
test-check-abstract-bu2p:
	mkdir -p $(ABSTRACT_BU2P_DIR)
	awk -f tests/abstract/shift_pin.awk $(ABSTRACT_BU2P_LEF) > $(ABSTRACT_BU2P_DIR)/moved_pin.lef
	! cmp -s $(ABSTRACT_BU2P_LEF) $(ABSTRACT_BU2P_DIR)/moved_pin.lef
	$(SAME_ABSTRACT) --after $(ABSTRACT_BU2P_DIR)/moved_pin.lef > $(ABSTRACT_BU2P_DIR)/moved_pin.txt; test $$? -eq 1
	grep "^FAIL" $(ABSTRACT_BU2P_DIR)/moved_pin.txt
	pin=$$(awk '$$1 == "PIN" && $$2 != "VDD" && $$2 != "VSS" { print $$2; exit }' $(ABSTRACT_BU2P_LEF)); \
		grep -F "FAIL pin $$pin: line " $(ABSTRACT_BU2P_DIR)/moved_pin.txt | grep -q "'RECT "
