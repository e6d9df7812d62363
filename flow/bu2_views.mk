# Hand-off views of release 2.0, the derivative with two butterfly units
# The including Makefile gives the derivative's build folder, results and outline (flow/bu2.mk) and the
# hand-off rules of the releases (flow/views.mk).

BU2_HANDOFF = $(BUILD)/handoff_bu2
BU2_FEED_POINTS ?= signoff/power_sources_bu2.toml

# The views are written by the top make from the derivative's results, named by their absolute path,
# so that no rule of a flow stage matches them and nothing but the views is made.
BU2_HANDOFF_SETTINGS = HANDOFF=$(BU2_HANDOFF) HANDOFF_RESULTS=$(abspath $(BU2_RESULTS)) FLOORPLAN_DIE="$(BU2_DIE)" \
	VIEWS_DIR=$(BU2_BUILD)/flow/views

.PHONY: views bu2-views handoff-bu2 handoff-views-bu2 test-views-checks-bu2 test-handoff-bu2

views: bu2-views

bu2-views: bu2-layout
	$(MAKE) --no-print-directory handoff-views-bu2 $(BU2_HANDOFF_SETTINGS)

# Views of the derivative's layout as it stands, without a flow step
handoff-bu2:
	$(MAKE) --no-print-directory handoff-views-bu2 $(BU2_HANDOFF_SETTINGS)

BU2_HANDOFF_GOALS = $(filter handoff-views-bu2 test-handoff-bu2,$(MAKECMDGOALS))
ifneq ($(BU2_HANDOFF_GOALS),)
ifneq ($(HANDOFF),$(BU2_HANDOFF))
$(error $(BU2_HANDOFF_GOALS) runs only through make bu2-views, handoff-bu2 or test-views-checks-bu2)
endif
endif

# Release 2.0 hands off the final DEF, the scan chains and the IR-drop feed points besides the views of
# releases 1.0 to 1.3.
BU2_EXTRA_VIEWS = $(addprefix $(HANDOFF)/,hongze_caf.def hongze_caf_scan_chains.json hongze_caf_power_sources.toml)

handoff-views-bu2: $(HANDOFF_VIEWS) $(BU2_EXTRA_VIEWS) scripts/views_manifest.py
	$(call bu2_manifest,$(HANDOFF))

# Final DEF
$(HANDOFF)/hongze_caf.def: $(HANDOFF_DEF) | $(HANDOFF_WORK)
	cp $< $@

# Scan chains traced on the handed-off netlist, from scan_in to scan_out
SCAN_CHAINS_CONTENT := $(call content_stamp,handoff_scan_chains,scripts/trace_scan_chains.py scripts/check_reset_domains.py)

$(HANDOFF)/hongze_caf_scan_chains.json: $(HANDOFF)/hongze_caf_logic.v $(SCAN_CHAINS_CONTENT) | $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/scan_chains.json
	python3 scripts/trace_scan_chains.py --lib $(SLOW_LIB) --order $(HANDOFF_WORK)/scan_chains.json $< \
		> $(HANDOFF_WORK)/scan_chains.txt; status=$$?; cat $(HANDOFF_WORK)/scan_chains.txt; test $$status -eq 0
	cp $(HANDOFF_WORK)/scan_chains.json $@

# IR-drop feed points, the committed file once it equals a fresh one from the final DEF
FEED_POINTS_CONTENT := $(call content_stamp,handoff_feed_points,scripts/power_sources.py $(BU2_FEED_POINTS))

# $(1) committed feed points, $(2) DEF, $(3) work folder
same_feed_points = mkdir -p $(3) && python3 scripts/power_sources.py $(2) $(3)/power_sources.toml > $(3)/power_sources.out \
	&& tail -n +2 $(3)/power_sources.toml > $(3)/fresh_body.toml && tail -n +2 $(1) > $(3)/committed_body.toml \
	&& diff -q $(3)/committed_body.toml $(3)/fresh_body.toml > /dev/null \
	&& echo "$(1) equals the feed points of $(2)" \
	|| { cat $(3)/power_sources.out; echo "FAIL $(1) differs from the feed points of $(2) (make bu2-power-sources-bu2 shows how)"; \
		false; }

$(HANDOFF)/hongze_caf_power_sources.toml: $(HANDOFF_DEF) $(FEED_POINTS_CONTENT) | $(HANDOFF_WORK)
	$(call same_feed_points,$(BU2_FEED_POINTS),$<,$(HANDOFF_WORK)/feed_points)
	cp $(BU2_FEED_POINTS) $@

# Manifest: the rows of flow/views.mk, and rows of the same columns for the views above. Each row
# gives the file, the view, what made it, the make step and the source the view was written from.
BU2_EXTRA_ROWS = \
	hongze_caf.def "final DEF with placement, routing, supply nets and the keep-out" \
		"the flow's 6_final.def" "make bu2-layout, copied by make views" $(HANDOFF_DEF) \
	hongze_caf_scan_chains.json "scan chains from scan_in to scan_out: domain, length, shift latency, flops in order" \
		"scripts/trace_scan_chains.py on hongze_caf_logic.v" "make views" $(HANDOFF_LAYOUT) \
	hongze_caf_power_sources.toml "IR-drop feed points at both ends of every met5 supply stripe, as signed off" \
		"scripts/power_sources.py, checked against the final DEF" "make views" $(BU2_FEED_POINTS)

# $(1) hand-off folder. The manifest is written only when every view is there and not empty.
bu2_manifest = rm -f $(1)/manifest.tsv $(1)/manifest.tsv.*; status=0; \
	$(VIEWS_MANIFEST) --handoff $(1) --out $(1)/manifest.tsv.views || status=1; \
	commit=$$(awk -F '\t' 'NR == 2 { print $$12 "\t" $$13 }' $(1)/manifest.tsv.views 2> /dev/null); \
	set -- $(BU2_EXTRA_ROWS); \
	while test -n "$$1"; do \
		if test ! -f $(1)/$$1; then echo "FAIL $$1 missing"; status=1; \
		elif test ! -s $(1)/$$1; then echo "FAIL $$1 empty"; status=1; \
		elif test ! -e $$5; then echo "FAIL $$1: source $$5 missing"; status=1; \
		else \
			size=$$(stat -L -c %s $(1)/$$1); \
			printf '%s\t%s\t%s\t%s\t-\t-\tno\t%s\t%s\t%s\t%s\t%s\n' $$1 $$size $$(sha256sum < $(1)/$$1 | cut -c 1-64) \
				"$$2" "$$3" "$$4" $$5 $$(date -u -r $$5 +%Y-%m-%dT%H:%M:%SZ) "$$commit" >> $(1)/manifest.tsv.extra; \
			printf '%-28s %12s bytes  %s\n' $$1 $$size "$$2"; \
		fi; \
		shift 5; \
	done; \
	if test $$status -ne 0; then \
		rm -f $(1)/manifest.tsv.*; echo "views manifest of release 2.0: failed, $(1)/manifest.tsv not written"; exit 1; fi; \
	cat $(1)/manifest.tsv.views $(1)/manifest.tsv.extra > $(1)/manifest.tsv; \
	rm -f $(1)/manifest.tsv.*; \
	echo "views manifest of release 2.0: $$(($$(wc -l < $(1)/manifest.tsv) - 1)) files, $(1)/manifest.tsv"

# Release 1.0's checks of the views and their bad inputs on the derivative's views, and bad inputs of
# the checks above: a hand-off folder without the scan chains and with an empty DEF, and release 1.0's
# feed points held against the derivative's DEF.
test-views-checks-bu2:
	$(MAKE) --no-print-directory test-views-checks test-handoff-bu2 $(BU2_HANDOFF_SETTINGS)

BAD_HANDOFF_BU2 = $(HANDOFF_WORK)/bad_handoff_bu2

test-handoff-bu2: $(HANDOFF_VIEWS) $(BU2_EXTRA_VIEWS)
	rm -rf $(BAD_HANDOFF_BU2)
	mkdir -p $(BAD_HANDOFF_BU2)
	ln -s $(abspath $(filter-out %.def %_scan_chains.json,$(HANDOFF_VIEWS) $(BU2_EXTRA_VIEWS))) $(BAD_HANDOFF_BU2)
	touch $(BAD_HANDOFF_BU2)/hongze_caf.def
	! ( $(call bu2_manifest,$(BAD_HANDOFF_BU2)) ) > $(HANDOFF_WORK)/bad_handoff_bu2.txt
	grep -E "^(FAIL|views manifest)" $(HANDOFF_WORK)/bad_handoff_bu2.txt
	grep -q "^FAIL hongze_caf_scan_chains.json missing" $(HANDOFF_WORK)/bad_handoff_bu2.txt
	grep -q "^FAIL hongze_caf.def empty" $(HANDOFF_WORK)/bad_handoff_bu2.txt
	test ! -e $(BAD_HANDOFF_BU2)/manifest.tsv
	! ( $(call same_feed_points,signoff/power_sources.toml,$(HANDOFF_DEF),$(HANDOFF_WORK)/wrong_feed_points) ) \
		> $(HANDOFF_WORK)/wrong_feed_points.txt
	grep "^FAIL" $(HANDOFF_WORK)/wrong_feed_points.txt
