# Hongze-CAF build

TOP := hongze_caf
BUILD := build
CELLS_DIR := $(BUILD)/cells
SYNTH_ROOT := $(BUILD)/synth
PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include flow/content.mk

RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))

# Synthesis reads the functional constraints from constraints/.
SYNTH_SDC ?= $(firstword $(wildcard constraints/$(TOP)_func.sdc constraints/$(TOP).sdc))

# BUTTERFLY_UNITS is the size parameter (1 or 2). The first synthesis gave
# 39,994 cells with one unit and 50,745 with two, so the block is built with
# one, the size nearest the 38,000-cell estimate. That netlist is the one
# that layout reads.
BUTTERFLY_UNITS ?= 1
SYNTH_DIR := $(if $(filter 1,$(BUTTERFLY_UNITS)),$(SYNTH_ROOT),$(SYNTH_ROOT)/bu$(BUTTERFLY_UNITS))
SYNTH_PARAMETERS := BUTTERFLY_UNITS=$(BUTTERFLY_UNITS)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Sources of the cell list and of the synthesis of every release. Synthesis takes its command from
# tools/tools.mk, and that command, with stand-ins for a release's own folder and sources, is stamped
# rather than the whole file, whose other macros leave the netlist as it is.
SYNTH_COMMAND = $(subst $(CURDIR)/,,$(call synthesize,OUT,$(TOP),SDC,PARAMETERS,SOURCES))
CELLS_CONTENT := $(call content_stamp,cells,scripts/approved_cells.py)
SYNTH_CONTENT := $(call content_stamp,synth,tools/synth.tcl $(SYNTH_SDC),$(SYNTH_COMMAND))
RTL_CONTENT := $(call content_stamp,rtl,$(RTL_FILES))

# What the synthesis of every release is made from besides its RTL. The stamp of the cell list's
# script is named too, because make -n does not follow a grouped target such as the cell list.
SYNTH_INPUTS = $(CELLS_DIR)/cells.tcl $(CELLS_CONTENT) $(SYNTH_CONTENT)

.PHONY: cells synth synth-counts check-cells test-check-cells equiv-synth clean-synth

# approved cell list
cells: $(CELLS_DIR)/cells.tcl

$(CELLS_DIR)/cells.tcl $(CELLS_DIR)/cells.mk $(CELLS_DIR)/approved_cells.txt $(CELLS_DIR)/dont_use.txt \
		$(CELLS_DIR)/cell_rules.tsv &: $(CELLS_CONTENT)
	python3 scripts/approved_cells.py $(CELLS_DIR)

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(RTL_CONTENT)
	@test -n "$(SYNTH_SDC)" || { echo "no SDC for synthesis in constraints/"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run_record.txt
	$(call synthesize,$(SYNTH_DIR),$(TOP),$(SYNTH_SDC),$(SYNTH_PARAMETERS),$(RTL_FILES))
	$(call tool_versions,$(SYNTH_DIR))
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt $@
	python3 scripts/cell_counts.py $@ --rules $(CELLS_DIR)/cell_rules.tsv | tee $(SYNTH_DIR)/cell_counts.txt

synth-counts: $(SYNTH_NETLIST)
	cat $(SYNTH_DIR)/cell_counts.txt $(SYNTH_DIR)/results.rpt

# Every instance must be on the approved list; CHECK_FILES may name netlists, DEF, ODB or GDS.
CHECK_FILES ?= $(SYNTH_NETLIST)
check-cells: $(CELLS_DIR)/approved_cells.txt
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt $(CHECK_FILES)

# The checker must reject a netlist that holds removed cells.
test-check-cells: $(CELLS_DIR)/approved_cells.txt
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt tests/cases/good_cell_netlist.v
	! python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt tests/cases/bad_cell_netlist.v \
		> $(CELLS_DIR)/bad_cell_netlist.out
	cat $(CELLS_DIR)/bad_cell_netlist.out
	grep -q "sky130_fd_sc_hd__nand4_2" $(CELLS_DIR)/bad_cell_netlist.out
	grep -q "sky130_fd_sc_hd__dfstp_2" $(CELLS_DIR)/bad_cell_netlist.out
	grep -q "sky130_fd_sc_hd__dlxtp_1" $(CELLS_DIR)/bad_cell_netlist.out
	grep -q "sky130_fd_sc_hd__o21ai_0" $(CELLS_DIR)/bad_cell_netlist.out

# equivalence of the synthesized netlist with the RTL
equiv-synth: $(SYNTH_NETLIST)
	$(call prove_synthesis,$(SYNTH_DIR),$(TOP),$(SYNTH_PARAMETERS),$(RTL_FILES))

clean-synth:
	rm -rf $(SYNTH_ROOT)

# Every asynchronous clear or preset must come from its own clock domain's reset synchronizer.
CHECKS_DIR := $(BUILD)/checks
RESET_CHECK_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: check-resets test-check-resets xprop test-xprop

check-resets:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_reset_domains.py --lib $(SLOW_LIB) $(RESET_CHECK_NETLIST) > $(CHECKS_DIR)/reset_domains.txt; \
		status=$$?; cat $(CHECKS_DIR)/reset_domains.txt; exit $$status

# The check must pass the good case and name every fault in the bad one.
test-check-resets:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_reset_domains.py --lib $(SLOW_LIB) tests/cases/reset_domain_good.v
	! python3 scripts/check_reset_domains.py --lib $(SLOW_LIB) tests/cases/reset_domain_bad.v \
		> $(CHECKS_DIR)/reset_domain_bad.out
	cat $(CHECKS_DIR)/reset_domain_bad.out
	grep -q "OFFENDER: sample_flop_core_reset .*core reset synchronizer" $(CHECKS_DIR)/reset_domain_bad.out
	grep -q "OFFENDER: sample_flop_raw_reset " $(CHECKS_DIR)/reset_domain_bad.out
	grep -q "OFFENDER: sample_flop_first_stage " $(CHECKS_DIR)/reset_domain_bad.out
	grep -q "OFFENDER: core_flop_inverted_reset " $(CHECKS_DIR)/reset_domain_bad.out
	grep -q "UNTRACEABLE: apb_flop_logic_clock " $(CHECKS_DIR)/reset_domain_bad.out
	head -c 1500 tests/cases/reset_domain_good.v > $(CHECKS_DIR)/reset_domain_truncated.v
	! python3 scripts/check_reset_domains.py --lib $(SLOW_LIB) $(CHECKS_DIR)/reset_domain_truncated.v

# Four-state run of the netlist: resets for 200 ns, idle, register reads and one error record.
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_SOURCES := $(sort $(wildcard tb/models/*.v)) tests/xprop/xprop_tb.sv
# The bad input is the netlist with the clear of one result FIFO flag cut, which leaves result_valid unknown.
XPROP_CUT_FLOP ?= u_result_fifo\.occupied\[0\]

xprop:
	mkdir -p $(XPROP_DIR)
	$(call simulate_netlist,$(XPROP_NETLIST) $(XPROP_SOURCES),xprop_tb,$(XPROP_DIR)/xprop.log,) \
		|| { $(call simulation_lines,$(XPROP_DIR)/xprop.log) | tail -30; exit 1; }
	$(call simulation_lines,$(XPROP_DIR)/xprop.log)
	grep -q "^PASS" $(XPROP_DIR)/xprop.log

test-xprop:
	mkdir -p $(XPROP_DIR)
	sed "/\\\\$(XPROP_CUT_FLOP)[$$ ]/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(XPROP_NETLIST) > $(XPROP_DIR)/cut_reset.v
	! cmp -s $(XPROP_NETLIST) $(XPROP_DIR)/cut_reset.v
	! $(call simulate_netlist,$(XPROP_DIR)/cut_reset.v $(XPROP_SOURCES),xprop_tb,$(XPROP_DIR)/cut_reset.log,)
	$(call simulation_lines,$(XPROP_DIR)/cut_reset.log) | head -12
	grep -q "result_valid unknown" $(XPROP_DIR)/cut_reset.log
	! grep -q "^PASS" $(XPROP_DIR)/cut_reset.log

include flow/flow.mk
include flow/views.mk
include flow/sram_pins.mk
include flow/capture_hold.mk
include flow/clock_trees.mk
include flow/power_sources.mk
include flow/current_density.mk
include flow/eco.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/bu2.mk
include flow/bu2_power.mk
include flow/bu2_views.mk
include flow/bu2_power_views.mk
include flow/bu2_grid.mk
include flow/unit_counts.mk
include flow/equiv_final.mk
include flow/supply_eco.mk
include tests/unit/io_bench.mk
include tests/unit/reset_window.mk
include tests/unit/bu2.mk
include tests/unit/bu2_power.mk
include flow/eco_reply.mk

# Scan shift of the placed netlist. The database is copied first, because the flow may rewrite it meanwhile.
SCAN_DIR ?= $(BUILD)/scan
SCAN_LAYOUT ?= $(FLOW_RESULTS)/3_place.odb
SCAN_NETLIST := $(SCAN_DIR)/$(TOP)_scan.v
SCAN_SOURCES = $(sort $(wildcard tb/models/*.v)) $(SCAN_DIR)/scan_chains_pkg.sv tests/scan/scan_shift_tb.sv
SCAN_TRACE = python3 scripts/trace_scan_chains.py --lib $(SLOW_LIB)
WRITE_NETLIST_CONTENT := $(call content_stamp,write_netlist,flow/write_netlist.tcl)

.PHONY: scan-netlist scan-trace scan-shift test-scan-shift

scan-netlist: $(SCAN_NETLIST)
$(SCAN_NETLIST): $(SCAN_LAYOUT) $(WRITE_NETLIST_CONTENT)
	mkdir -p $(SCAN_DIR)
	cp $< $(SCAN_DIR)/layout.odb
	$(call write_layout_netlist,$(SCAN_DIR)/layout.odb,$@,$(SCAN_DIR)/write_netlist.log)

# Each chain traced from scan_in to scan_out: length, domain, end, and the latencies for the testbench
scan-trace: $(SCAN_NETLIST)
	$(SCAN_TRACE) --order $(SCAN_DIR)/scan_chains.json --package $(SCAN_DIR)/scan_chains_pkg.sv $< \
		> $(SCAN_DIR)/scan_chains.txt; status=$$?; cat $(SCAN_DIR)/scan_chains.txt; exit $$status

scan-shift: scan-trace
	$(call simulate_netlist,$(SCAN_NETLIST) $(SCAN_SOURCES),scan_shift_tb,$(SCAN_DIR)/scan_shift.log,) \
		|| { $(call simulation_lines,$(SCAN_DIR)/scan_shift.log) | tail -30; exit 1; }
	$(call simulation_lines,$(SCAN_DIR)/scan_shift.log)
	grep -q "^PASS" $(SCAN_DIR)/scan_shift.log

# Bad inputs, all copies of the netlist with one scan connection moved. The shift must fail where two
# chains swap tails. The trace must reject a cut chain, a chain across two domains and a chain that
# ends on a synchronizer's first stage.
SCAN_MUTATE = python3 tests/scan/mutate_scan.py --order $(SCAN_DIR)/scan_chains.json

test-scan-shift: scan-trace
	$(SCAN_MUTATE) swap 0:100 1:400 --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/swapped.v
	! $(call simulate_netlist,$(SCAN_DIR)/swapped.v $(SCAN_SOURCES),scan_shift_tb,$(SCAN_DIR)/swapped.log,)
	$(call simulation_lines,$(SCAN_DIR)/swapped.log)
	grep -q "chain 0: .* bits wrong" $(SCAN_DIR)/swapped.log
	grep -q "chain 1: .* bits wrong" $(SCAN_DIR)/swapped.log
	grep -q "chain 2: .* as traced" $(SCAN_DIR)/swapped.log
	! grep -q "^PASS" $(SCAN_DIR)/swapped.log
	$(SCAN_MUTATE) cut 3:500 --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/cut.v
	! $(SCAN_TRACE) $(SCAN_DIR)/cut.v > $(SCAN_DIR)/cut.out
	grep -A1 "^ *3 .*FAIL" $(SCAN_DIR)/cut.out
	grep -q "the chain stops after" $(SCAN_DIR)/cut.out
	$(SCAN_MUTATE) swap 5:200 6:200 --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/mixed.v
	! $(SCAN_TRACE) $(SCAN_DIR)/mixed.v > $(SCAN_DIR)/mixed.out
	grep "mixes clock domains" $(SCAN_DIR)/mixed.out
	$(SCAN_MUTATE) end-on-sync 7 --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/sync_end.v
	! $(SCAN_TRACE) $(SCAN_DIR)/sync_end.v > $(SCAN_DIR)/sync_end.out
	grep "a synchronizer's first stage" $(SCAN_DIR)/sync_end.out

# Equivalence of the placed netlist with the RTL. The netlist is written here rather than taken from
# the scan folder, whose netlist may come from another stage (SCAN_LAYOUT). The synthesis stages only
# guide the search, so an older synthesis run does not weaken the proof.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_LAYOUT ?= $(FLOW_RESULTS)/3_place.odb
EQUIV_PLACE_NETLIST := $(EQUIV_DIR)/$(TOP)_place.v
EQUIV_PLACE = $(call prove_layout,$(1),$(SYNTH_DIR)/stages,$(2),$(TOP),$(SYNTH_PARAMETERS),$(RTL_FILES))

.PHONY: equiv-place test-equiv-place

$(EQUIV_PLACE_NETLIST): $(EQUIV_LAYOUT) $(WRITE_NETLIST_CONTENT)
	mkdir -p $(EQUIV_DIR)
	cp $< $(EQUIV_DIR)/place.odb
	$(call write_layout_netlist,$(EQUIV_DIR)/place.odb,$@,$(EQUIV_DIR)/write_netlist.log)

equiv-place: $(EQUIV_PLACE_NETLIST)
	$(call EQUIV_PLACE,$<,$(EQUIV_DIR)/place)

# The same job must fail on a copy of the netlist in which one AND gate has become an OR gate.
EQUIV_MUTANT := $(EQUIV_DIR)/place_and_to_or.v

test-equiv-place: $(EQUIV_PLACE_NETLIST)
	mkdir -p $(EQUIV_DIR)
	python3 tests/equiv/change_gate.py --from and2 --to or2 $< $(EQUIV_MUTANT) > $(EQUIV_DIR)/change_gate.txt
	cat $(EQUIV_DIR)/change_gate.txt
	$(call EQUIV_PLACE,$(EQUIV_MUTANT),$(EQUIV_DIR)/place_mutant) > $(EQUIV_DIR)/place_mutant.out 2>&1; \
		status=$$?; tail -5 $(EQUIV_DIR)/place_mutant.out; test $$status -eq $(EQUIV_DIFFERENT_STATUS)

# Placed-design checks that the flow must pass: supplies in one piece, legal macros and cells,
# no unconstrained endpoint. The test appends a line that leaves result_data[0] unconstrained.
PLACED_CHECK = CHECK_DIR=$(2) LAYOUT_IN=$(FLOW_RESULTS)/3_place.odb CAF_SDC=$(1) SIGNOFF_MODE=func \
	VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/check_placed.tcl

.PHONY: check-placed test-check-placed

check-placed: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(CHECKS_DIR)/placed
	$(call PLACED_CHECK,constraints/hongze_caf.sdc,$(CHECKS_DIR)/placed) > $(CHECKS_DIR)/placed/check.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|placed-design)" $(CHECKS_DIR)/placed/check.log; test $$status -eq 0
	grep -q "placed-design checks: all passed" $(CHECKS_DIR)/placed/check.log

test-check-placed: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(CHECKS_DIR)/placed_bad
	cp constraints/hongze_caf.sdc $(CHECKS_DIR)/placed_bad/bad.sdc
	echo 'unset_output_delay -clock clk_core [get_ports {result_data[0]}]' >> $(CHECKS_DIR)/placed_bad/bad.sdc
	! $(call PLACED_CHECK,$(CHECKS_DIR)/placed_bad/bad.sdc,$(CHECKS_DIR)/placed_bad) > $(CHECKS_DIR)/placed_bad/check.log 2>&1
	grep "FAIL constraints: .* unconstrained" $(CHECKS_DIR)/placed_bad/check.log

# Continuous integration: the function checks of every release (lock, design and bench, and the
# overlap tests), and for the release under work (release 2.1, flow/bu2_power.mk) coverage, mutants,
# the flow through placement and the project's own checks on its result. ci-flow and ci-checks run the
# same on release 1.0's flow. The SRAM pin slews are estimated from the placement.
PLACED_DEF := $(FLOW_RESULTS)/3_5_place_dp.def
PLACED_SRAM_PINS = SRAM_PIN_LAYOUT=$(FLOW_RESULTS)/3_place.odb SRAM_PIN_SPEF= SRAM_PIN_CORNERS=slow

.PHONY: ci ci-function ci-eco ci-eco3 ci-flow ci-checks

# The parts share only the cell list and the source copies of releases 1.3, 2.0 and 2.1, which are
# made first, so they run side by side, each in a make of its own, and each part's log is printed when
# all have ended. ci fails if any part fails. The benches of releases 1.3 and 2.1 take some 12 minutes
# each to compile, so their sign-off calls start in parts of their own.
CI_LOGS = $(BUILD)/ci_logs
CI_PARTS = ci-function ci-eco ci-eco3 ci-reply ci-bu2-function ci-bu2p-function ci-bu2p-mutants ci-bu2p-flow \
	ci-bu2p-proofs

ci: cells
	mkdir -p $(CI_LOGS)
	$(MAKE) bu2-source bu2p-source eco3-source eco4-source bu2eco1-source
	status=0; \
	for part in $(CI_PARTS); do \
		{ $(MAKE) --no-print-directory $$part > $(CI_LOGS)/$$part.log 2>&1; echo $$? > $(CI_LOGS)/$$part.status; } & \
	done; \
	wait; \
	for part in $(CI_PARTS); do \
		cat $(CI_LOGS)/$$part.log; \
		echo "$$part: exit $$(cat $(CI_LOGS)/$$part.status)"; \
		test "$$(cat $(CI_LOGS)/$$part.status)" = 0 || status=1; \
	done; \
	exit $$status

ci-function: cells
	python3 -m pytest -q model/test_model.py
	$(MAKE) io-bench test-io-bench
	$(MAKE) reset-window test-reset-window test-reset-proofs reset-overlap test-reset-overlap
	signoff run signoff/hongze_caf.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_function

# Release 1.1: the patched copy, its model tests and the function checks of its configuration.
# Release 1.2 takes release 1.1's design and bench, so only its lock and design are read here: a run
# of the lock alone judges nothing where no lock folder is at hand, and fails. Release 1.3: its patched
# copy and the overlap test with no listed miss here, and the function checks of its configuration in
# ci-eco3.
ci-eco: cells
	$(MAKE) eco-source
	cd $(ECO_SRC) && PYTHONPATH=$(abspath scripts) python3 -m pytest -q -p no:cacheprovider model/test_model.py
	$(MAKE) io-bench IO_BENCH_ROOT=$(ECO_SRC) IO_BENCH_DIR=$(BUILD)/io_bench/eco1 \
		IO_BENCH_MISSES=tests/unit/io_bench_known_misses_eco1.txt
	signoff run signoff/hongze_caf_eco1.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_eco
	signoff run signoff/hongze_caf_eco2.toml --only lock,design --out $(BUILD)/signoff/ci_eco2
	$(MAKE) eco3-source
	$(MAKE) reset-overlap-eco3 test-reset-overlap-eco3

# Release 1.3 is frozen, so its lock and design run here and its bench in make signoff. Releases 1.4
# and 2.0.1: the refused-access run on both copies and on the released bridges, which must fail it,
# release 1.4's lock, design and bench, and release 2.0.1's lock and design, whose bench differs from
# release 1.4's only in the unit count and runs in make signoff.
ci-eco3:
	$(MAKE) eco3-source
	signoff run signoff/hongze_caf_eco3.toml --only lock,design -j 4 --out $(BUILD)/signoff/ci_eco3

ci-reply:
	$(MAKE) eco3-source eco4-source bu2-source bu2eco1-source
	$(MAKE) reset-refused-eco4 test-reset-refused-eco4 reset-refused-bu2eco1 test-reset-refused-bu2eco1
	signoff run signoff/hongze_caf_bu2_eco1.toml --only lock,design -j 2 --out $(BUILD)/signoff/ci_bu2_eco1
	signoff run signoff/hongze_caf_eco4.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_eco4

ci-flow: cells
	$(MAKE) synth
	$(MAKE) test-check-cells check-cells
	$(MAKE) place
	$(MAKE) check-cells CHECK_FILES=$(PLACED_DEF)
	$(MAKE) check-placed test-check-placed
	$(MAKE) equiv-place test-equiv-place
	signoff run signoff/hongze_caf.toml --early $(PLACED_DEF) -j 8 --out $(BUILD)/signoff/ci_early

ci-checks: ci-flow
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) check-resets test-check-resets RESET_CHECK_NETLIST=$(EQUIV_PLACE_NETLIST)
	$(MAKE) xprop test-xprop
	$(MAKE) scan-shift test-scan-shift
	$(MAKE) check-capture-flops test-check-capture-flops
	$(MAKE) check-sram-drivers test-check-sram-drivers $(PLACED_SRAM_PINS)

# Sign-off from a clean checkout: the whole flow to GDS of release 1.0, the functional ECO of release
# 1.1 on that layout, the metal-only ECO of release 1.2 on release 1.1, the functional ECOs of release
# 1.3 on release 1.2 and of release 1.4 on release 1.3, the derivatives of releases 2.0 and 2.1 to GDS,
# the functional ECO of release 2.0.1 on release 2.0, the hand-off views of all eight, the sign-off
# command on the eight configurations, the project's own checks on the eight final layouts, and the
# proof of each release's routed netlist against its own RTL. Misses listed in signoff/pending leave
# the command's verdict open. An own check whose key stands in signoff/pending (a key without a colon)
# is still run and printed, and a failure with the verdict that the row describes is reported as open
# rather than fatal. Any other failure, a crash or a missing input, stays fatal.
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
CELL_CHECK_FILES := $(SYNTH_NETLIST) $(foreach stage,3_place 4_cts 5_2_route 6_final,$(FLOW_RESULTS)/$(stage).odb) \
	$(FLOW_RESULTS)/6_final.gds
OWN_LOGS = $(BUILD)/checks/own
own_check = mkdir -p $(OWN_LOGS); $(MAKE) --no-print-directory $(2) > $(OWN_LOGS)/$(1).log 2>&1; \
	status=$$?; cat $(OWN_LOGS)/$(1).log; \
	if test $$status -eq 0; then echo "own check $(1): PASS"; \
	elif grep -q "^$(1) " signoff/pending && grep -q "$(3)" $(OWN_LOGS)/$(1).log; then \
		echo "own check $(1): OPEN, listed in signoff/pending"; \
	else echo "own check $(1): FAIL"; exit 1; fi

# Verdict of the current density check that the pending list describes
CURRENT_OPEN = ^FAIL current density: 1 over the limit, 0 other problems, worst ratio 1.02[0-9] (VSS via4)

# Two runs go side by side, which the cores and memory allow (three at once ran out of memory in a
# routing check), and the next starts when one ends. Each prints its report when all have ended. The
# runs of the derivatives take some 60 minutes each, so they start first.
SIGNOFF_CONFIGS := hongze_caf_bu2 hongze_caf_bu2_eco1 hongze_caf_bu2_power hongze_caf hongze_caf_eco1 \
	hongze_caf_eco2 hongze_caf_eco3 hongze_caf_eco4
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS ?= 7
# SIGNOFF_ARGS=--record appends each run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = $(BUILD)/signoff_logs

.PHONY: signoff signoff-own

# The own checks run whatever the command's verdicts, and the target fails if any failed. They are
# started through SIGNOFF_MAKE rather than $(MAKE): make -n runs a recipe line that names $(MAKE),
# and this one would start the sign-off runs.
SIGNOFF_MAKE = $(MAKE)

signoff: final layout-picture eco3 eco4 views bu2-layout bu2eco1 bu2p-layout
	mkdir -p $(SIGNOFF_LOGS)
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_PARALLEL) -I CONFIG \
		sh -c 'signoff run signoff/CONFIG.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/CONFIG.log 2>&1'; \
		status=$$?; test $$status -eq 0 || status=1; \
	for config in $(SIGNOFF_CONFIGS); do cat $(SIGNOFF_LOGS)/$$config.log; done; \
	$(SIGNOFF_MAKE) signoff-own || status=1; \
	$(SIGNOFF_MAKE) signoff-own-eco || status=1; \
	$(SIGNOFF_MAKE) signoff-own-eco2 || status=1; \
	$(SIGNOFF_MAKE) signoff-own-eco3 || status=1; \
	$(SIGNOFF_MAKE) signoff-own-bu2 || status=1; \
	$(SIGNOFF_MAKE) signoff-own-bu2p || status=1; \
	$(SIGNOFF_MAKE) signoff-own-eco4 || status=1; \
	$(SIGNOFF_MAKE) signoff-own-bu2eco1 || status=1; \
	$(SIGNOFF_MAKE) equiv-final test-equiv-final || status=1; exit $$status

signoff-own:
	$(MAKE) check-cells CHECK_FILES="$(CELL_CHECK_FILES)"
	$(MAKE) check-floorplan
	$(MAKE) check-resets RESET_CHECK_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) xprop
	$(MAKE) scan-shift SCAN_LAYOUT=$(FLOW_RESULTS)/6_final.odb SCAN_DIR=$(BUILD)/scan/final
	$(MAKE) check-capture-flops CAPTURE_DEF=$(FINAL_DEF)
	$(MAKE) check-sram-drivers
	$(MAKE) check-capture-hold test-check-capture-hold
	$(MAKE) clock-trees test-clock-trees
	$(MAKE) test-views-checks
	$(MAKE) power-sources test-power-sources
	$(call own_check,check-current-density,check-current-density,$(CURRENT_OPEN))
	$(MAKE) test-current-density
