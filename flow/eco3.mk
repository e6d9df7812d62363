# Functional ECO on release 1.2: the APB bridge waits for the core's reset level after an APB reset
# The including Makefile gives release 1.1's patched copy (flow/eco.mk) and release 1.2's layout
# (flow/eco2.mk).

ECO3_PATCH := eco/apb_settle.patch
ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_DESIGN := $(ECO3_DIR)/design.json

.PHONY: eco3-source eco3-synth

# Release 1.1's patch and this one, in that order, on a copy of the released sources
eco3-source: $(ECO3_DESIGN)

$(ECO3_DESIGN): $(ECO_PATCH) $(ECO3_PATCH) $(ECO_INPUTS) scripts/eco_design.py
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model tests design.json $(ECO3_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO3_SRC) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO3_SRC) < $(ECO3_PATCH)
	! find $(ECO3_SRC) -name '*.rej' -o -name '*.orig' | grep .
	python3 scripts/eco_design.py $(ECO3_SRC) $@

# Synthesis of the patched RTL, with the release's script and settings
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/$(TOP).v
ECO3_RTL_FILES = $(sort $(wildcard $(ECO3_SRC)/rtl/*.sv))

eco3-synth: $(ECO3_SYNTH_NETLIST)

$(ECO3_SYNTH_NETLIST): $(ECO3_DESIGN) $(CELLS_DIR)/cells.tcl tools/synth.tcl tools/tools.mk $(SYNTH_SDC)
	rm -rf $(ECO3_SYNTH_DIR)
	$(call synthesize,$(ECO3_SYNTH_DIR),$(TOP),$(SYNTH_SDC),$(SYNTH_PARAMETERS),$(ECO3_RTL_FILES))
	$(call tool_versions,$(ECO3_SYNTH_DIR))
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt $@
	python3 scripts/cell_counts.py $@ --rules $(CELLS_DIR)/cell_rules.tsv | tee $(ECO3_SYNTH_DIR)/cell_counts.txt
