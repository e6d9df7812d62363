# Release 2.0: the derivative with two butterfly units, a new implementation from synthesis to GDS
# The including Makefile gives release 1.1's patch and inputs (flow/eco.mk) and release 1.3's patch
# (flow/eco3.mk).
#
# The derivative's sources are release 1.3's, built from the committed ones with the patches of
# releases 1.1 and 1.3 and the derivative's own patches after them. Everything else runs through the
# targets of this Makefile: make bu2-TARGET runs TARGET with the derivative's build folder, sources,
# size, flow configuration, floorplan script and outline, so that no output of releases 1.0 to 1.3 is
# touched (make bu2-synth, bu2-place, bu2-final, bu2-check-floorplan and so on).

BU2_PATCHES := eco/bu2_units.patch
BU2_BUILD := $(BUILD)/bu2
BU2_SRC := $(BU2_BUILD)/src
BU2_DESIGN := $(BU2_BUILD)/design.json
BU2_SOURCE_CONTENT := $(call content_stamp,bu2_source,$(ECO_PATCH) $(ECO3_PATCH) $(BU2_PATCHES) $(ECO_INPUTS) \
	scripts/eco_design.py)

# Outline: empty while the RTL is open, so that the floorplan script derives it from the synthesized
# area at 45% on 1.4 : 1; the die (WIDTH HEIGHT in um) is written here at the RTL freeze.
BU2_DIE ?=

.PHONY: bu2-source

bu2-source: $(BU2_DESIGN)

$(BU2_DESIGN): $(BU2_SOURCE_CONTENT)
	rm -rf $(BU2_SRC)
	mkdir -p $(BU2_SRC)
	cp -r rtl tb model tests design.json $(BU2_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -d $(BU2_SRC) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch --forward -d $(BU2_SRC) < $(ECO3_PATCH)
	for patch in $(BU2_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward -d $(BU2_SRC) < $$patch || exit 1; done
	! find $(BU2_SRC) -name '*.rej' -o -name '*.orig' | grep .
	grep -q "parameter int BUTTERFLY_UNITS = 2" $(BU2_SRC)/rtl/hongze_caf.sv
	python3 scripts/eco_design.py $(BU2_SRC) $@

BU2_MAKE = $(MAKE) --no-print-directory BU2_INNER=1 BUILD=$(BU2_BUILD) BUTTERFLY_UNITS=2 \
	SYNTH_DIR=$(BU2_BUILD)/synth RTL_DIR=$(BU2_SRC)/rtl FLOW_BUILD=$(BU2_BUILD)/flow \
	FLOW_CONFIG=flow/bu2/config.mk FLOW_EXTRA_SOURCES="flow/bu2/config.mk $(BU2_FLOW_HOOKS)" \
	FLOORPLAN_SCRIPT=scripts/floorplan_bu2.py FLOORPLAN_SOURCES="scripts/floorplan.py scripts/floorplan_bu2.py" \
	FLOORPLAN_DIE="$(BU2_DIE)"
BU2_FLOW_HOOKS := flow/pdn_macro_vias.tcl

ifndef BU2_INNER
bu2-%: $(BU2_DESIGN)
	$(BU2_MAKE) $*
endif
