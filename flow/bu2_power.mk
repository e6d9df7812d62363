# Release 2.1: power recovery on the derivative, a new implementation from synthesis to GDS on release
# 2.0's outline, pins and grid
# The including Makefile gives release 2.0's patches, outline and settings (flow/bu2.mk).
#
# The sources are release 2.0's copy with eco/bu2_power.patch after it, which changes files under rtl/
# only. make bu2p-TARGET runs TARGET with release 2.1's build folder, sources, flow configuration and
# release 2.0's floorplan script and outline (make bu2p-synth, bu2p-place, bu2p-final and so on).

BU2P_PATCHES := $(BU2_PATCHES) eco/bu2_power.patch
BU2P_BUILD := $(BUILD)/bu2p
BU2P_SRC := $(BU2P_BUILD)/src
BU2P_DESIGN := $(BU2P_BUILD)/design.json
BU2P_SOURCE_CONTENT := $(call content_stamp,bu2p_source,$(ECO_PATCH) $(ECO3_PATCH) $(BU2P_PATCHES) $(ECO_INPUTS) \
	scripts/eco_design.py scripts/check_patch_files.py)

.PHONY: bu2p-source test-bu2p-patch-files

bu2p-source: $(BU2P_DESIGN)

$(BU2P_DESIGN): $(BU2P_SOURCE_CONTENT)
	python3 scripts/check_patch_files.py --only rtl/ eco/bu2_power.patch
	rm -rf $(BU2P_SRC)
	mkdir -p $(BU2P_SRC)
	cp -r rtl tb model tests design.json $(BU2P_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -d $(BU2P_SRC) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch --forward -d $(BU2P_SRC) < $(ECO3_PATCH)
	for patch in $(BU2P_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward -d $(BU2P_SRC) < $$patch || exit 1; done
	! find $(BU2P_SRC) -name '*.rej' -o -name '*.orig' | grep .
	grep -q "parameter int BUTTERFLY_UNITS = 2" $(BU2P_SRC)/rtl/hongze_caf.sv
	python3 scripts/eco_design.py $(BU2P_SRC) $@

# The patch check must reject the patch with a change of the testbench's first line added.
BU2P_BAD_PATCH = $(BU2P_BUILD)/checks/outside_rtl.patch

test-bu2p-patch-files:
	mkdir -p $(dir $(BU2P_BAD_PATCH))
	{ cat eco/bu2_power.patch; printf '%s\n' '--- a/tb/hongze_caf_tb.sv' '+++ b/tb/hongze_caf_tb.sv' '@@ -1 +1 @@' \
		"-$$(head -1 tb/hongze_caf_tb.sv)" "+$$(head -1 tb/hongze_caf_tb.sv) changed"; } > $(BU2P_BAD_PATCH)
	! python3 scripts/check_patch_files.py --only rtl/ $(BU2P_BAD_PATCH) > $(BU2P_BAD_PATCH:.patch=.out)
	cat $(BU2P_BAD_PATCH:.patch=.out)
	grep -q "changes tb/hongze_caf_tb.sv, outside rtl/" $(BU2P_BAD_PATCH:.patch=.out)

BU2P_MAKE = $(MAKE) --no-print-directory BU2_INNER=1 BUILD=$(BU2P_BUILD) BUTTERFLY_UNITS=2 \
	SYNTH_DIR=$(BU2P_BUILD)/synth RTL_DIR=$(BU2P_SRC)/rtl FLOW_BUILD=$(BU2P_BUILD)/flow \
	FLOW_CONFIG=flow/bu2_power/config.mk FLOW_EXTRA_SOURCES="flow/bu2/config.mk flow/bu2_power/config.mk $(BU2P_FLOW_HOOKS)" \
	FLOW_CTS_EXTRA_SOURCES="$(BU2P_CTS_HOOKS)" \
	FLOORPLAN_SCRIPT=scripts/floorplan_bu2.py FLOORPLAN_SOURCES="scripts/floorplan.py scripts/floorplan_bu2.py scripts/pdn_plan.py" \
	FLOORPLAN_DIE="$(BU2_DIE)" FLOORPLAN_ARGS="--core $(BU2_CORE)" \
	FLOORPLAN_SETTINGS="die $(BU2_DIE) core $(BU2_CORE)"
BU2P_FLOW_HOOKS := flow/pdn_macro_vias.tcl flow/bu2/sram_pin_diodes.tcl flow/bu2/global_route.tcl \
	flow/bu2_power/post_global_route.tcl flow/bu2_power/clock_delays.tcl
BU2P_CTS_HOOKS := flow/bu2_power/pre_cts.tcl flow/bu2_power/port_clocks.tcl flow/bu2_power/post_cts.tcl \
	flow/bu2_power/clock_delays.tcl

ifndef BU2_INNER
bu2p-%: $(BU2P_DESIGN)
	$(BU2P_MAKE) $*
endif

# Layout files of release 2.1, for the targets below that run in this Makefile
BU2P_RESULTS := $(BU2P_BUILD)/flow/work/results/sky130hd/hongze_caf/base
BU2P_PLACED_DEF := $(BU2P_RESULTS)/3_5_place_dp.def
