# Core resets in the windows of the three reset mutants that the sign-off draw leaves alive, and core
# resets that overlap an APB reset

RESET_WINDOW_DIR ?= $(BUILD)/reset_window
RESET_WINDOW_RTL ?= rtl
RESET_WINDOW_SEED ?= 1
RESET_WINDOW_JOBS ?= 4
RESET_WINDOW_TIMEOUT_S ?= 150
RESET_WINDOW_CASE := tests/cases/index_pairing
RESET_WINDOW_BENCH := $(sort $(wildcard tb/models/*.v)) tb/caf_apb_master.sv tb/caf_sample_source.sv \
	tb/caf_result_monitor.sv tests/unit/reset_window_tb.sv
RESET_WINDOW_VERDICT := python3 tests/unit/reset_window_verdict.py

# Runs as test:part:parts. The load sweep takes most of the time, so it is split four ways.
RESET_WINDOW_RUNS := load:0:4 load:1:4 load:2:4 load:3:4 transform:0:1 bridge:0:1

# Runs go side by side with one simulator thread each.
reset-window test-reset-window: SIM_THREADS := 1

# Plusargs added to every run, empty for the releases with one butterfly unit
RESET_WINDOW_PLUSARGS ?=

reset_window_run_name = $(subst :,_,$(1))
reset_window_plusargs = $(strip +test=$(word 1,$(subst :, ,$(1))) +part=$(word 2,$(subst :, ,$(1))) \
	+parts=$(word 3,$(subst :, ,$(1))) +seed=$(RESET_WINDOW_SEED) +cases=$(abspath $(RESET_WINDOW_CASE)) \
	$(RESET_WINDOW_PLUSARGS))

# Folders for the runs $(3) of the bench on the RTL in $(1), under $(2), each run a line of $(4).
# The simulator runs in the run folder, so the file list holds absolute paths.
reset_window_prepare = rm -rf $(2) && mkdir -p $(2) && \
	for file in $(abspath $(RESET_WINDOW_BENCH)) $$(cd $(1) && pwd)/*.sv; do echo $$file; done > $(2)/sources.f && \
	$(foreach run,$(3),mkdir -p $(2)/$(call reset_window_run_name,$(run)) && \
		{ cat $(2)/sources.f; echo '$(call reset_window_plusargs,$(run))'; } > $(2)/$(call reset_window_run_name,$(run))/run.f && \
		echo 'cd $(abspath $(2))/$(call reset_window_run_name,$(run)) && timeout $(RESET_WINDOW_TIMEOUT_S) \
			$(call simulate_rtl,run.f,reset_window_tb,sim.log,$(RESET_WINDOW_SEED)); echo $$? > status' >> $(4) &&) true

reset_window_execute = xargs -P $(RESET_WINDOW_JOBS) -d '\n' -n 1 sh -c < $(1)

# Verdict of the runs $(2) under $(1): exit 0 when all pass, 1 when a bench fails, 2 without a verdict
reset_window_verdict = $(foreach run,$(2),$(call simulation_lines,$(1)/$(call reset_window_run_name,$(run))/sim.log) \
		> $(1)/$(call reset_window_run_name,$(run))/bench.log;) \
	$(RESET_WINDOW_VERDICT) $(1) $(foreach run,$(2),$(call reset_window_run_name,$(run)))

.PHONY: reset-window test-reset-window reset-proofs test-reset-proofs

reset-window:
	mkdir -p $(RESET_WINDOW_DIR)
	rm -f $(RESET_WINDOW_DIR)/rtl_runs.txt
	$(call reset_window_prepare,$(RESET_WINDOW_RTL),$(RESET_WINDOW_DIR)/rtl,$(RESET_WINDOW_RUNS),$(RESET_WINDOW_DIR)/rtl_runs.txt)
	$(call reset_window_execute,$(RESET_WINDOW_DIR)/rtl_runs.txt)
	$(call reset_window_verdict,$(RESET_WINDOW_DIR)/rtl,$(RESET_WINDOW_RUNS))

# Each mutant is applied to its own copy of rtl/ and runs the whole bench. A mutant that the bench
# kills fails its runs; one that survives passes them, and is reported as surviving. The target
# itself fails only when a run gives no verdict or a bad input passes. The bad inputs are two
# copies that a port must show: capture_complete kept through a core reset, and a transfer cut by
# a core reset ending without apb_pslverr.
RESET_WINDOW_MUTANTS := load_valid_reg transform_done bridge_release
RESET_WINDOW_BAD := capture_complete bridge_no_error
RESET_WINDOW_BAD_RUN_capture_complete := load:0:4
RESET_WINDOW_BAD_LINE_capture_complete := register 0x008 reads 00000001, expected 00000000
RESET_WINDOW_BAD_RUN_bridge_no_error := bridge:0:1
RESET_WINDOW_BAD_LINE_bridge_no_error := open at the core reset, ended without pslverr

# A patch must apply exactly where it was written, with no offset or fuzz, so that it changes the line
# that its mutant is named by. A release whose lines have moved gets its own copy of the patch, given as
# RESET_WINDOW_PATCH_<name>.
reset_window_patch = $(or $(RESET_WINDOW_PATCH_$(1)),tests/cases/reset_window_$(1).patch)

reset_window_copy = rm -rf $(RESET_WINDOW_DIR)/$(1) && mkdir -p $(RESET_WINDOW_DIR)/$(1)/rtl && \
	cp -r $(RESET_WINDOW_RTL)/. $(RESET_WINDOW_DIR)/$(1)/rtl/ && \
	{ patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RESET_WINDOW_DIR)/$(1) < $(call reset_window_patch,$(1)) \
		> $(RESET_WINDOW_DIR)/$(1)/patch.log || { cat $(RESET_WINDOW_DIR)/$(1)/patch.log; false; }; } && \
	! grep -F 'offset' $(RESET_WINDOW_DIR)/$(1)/patch.log && \
	{ diff -r $(RESET_WINDOW_RTL) $(RESET_WINDOW_DIR)/$(1)/rtl > $(RESET_WINDOW_DIR)/$(1)/change.diff; test $$? -eq 1; }

# Runs $(2) of the copy $(1), as lines of one list for all copies
reset_window_prepare_copy = $(call reset_window_prepare,$(RESET_WINDOW_DIR)/$(1)/rtl,$(RESET_WINDOW_DIR)/$(1)/runs,$(2),\
	$(RESET_WINDOW_DIR)/copy_runs.txt)

reset_window_mutant_verdict = $(call reset_window_verdict,$(RESET_WINDOW_DIR)/$(1)/runs,$(RESET_WINDOW_RUNS)) \
	> $(RESET_WINDOW_DIR)/$(1)/verdict.txt; status=$$?; \
	cat $(RESET_WINDOW_DIR)/$(1)/change.diff $(RESET_WINDOW_DIR)/$(1)/verdict.txt; \
	case $$status in \
		0) echo "mutant $(1): survives the directed test";; \
		1) echo "mutant $(1): killed, the bench fails on it";; \
		*) echo "mutant $(1): no verdict"; exit 1;; \
	esac

reset_window_bad_verdict = $(call reset_window_verdict,$(RESET_WINDOW_DIR)/$(1)/runs,$(RESET_WINDOW_BAD_RUN_$(1))) \
	> $(RESET_WINDOW_DIR)/$(1)/verdict.txt; status=$$?; \
	cat $(RESET_WINDOW_DIR)/$(1)/verdict.txt; test $$status -eq 1 || exit 1; \
	grep -qF '$(RESET_WINDOW_BAD_LINE_$(1))' $(RESET_WINDOW_DIR)/$(1)/runs/*/bench.log || exit 1; \
	echo "bad input $(1): the bench fails as it must"

test-reset-window:
	mkdir -p $(RESET_WINDOW_DIR)
	rm -f $(RESET_WINDOW_DIR)/copy_runs.txt
	$(foreach name,$(RESET_WINDOW_MUTANTS) $(RESET_WINDOW_BAD),$(call reset_window_copy,$(name)) &&) true
	$(foreach name,$(RESET_WINDOW_MUTANTS),$(call reset_window_prepare_copy,$(name),$(RESET_WINDOW_RUNS)) &&) true
	$(foreach name,$(RESET_WINDOW_BAD),$(call reset_window_prepare_copy,$(name),$(RESET_WINDOW_BAD_RUN_$(name))) &&) true
	$(call reset_window_execute,$(RESET_WINDOW_DIR)/copy_runs.txt)
	$(foreach name,$(RESET_WINDOW_MUTANTS),$(call reset_window_mutant_verdict,$(name));)
	$(foreach name,$(RESET_WINDOW_BAD),$(call reset_window_bad_verdict,$(name));)

# Core and APB resets of the minimum length at offsets from each other, with transfers from the first
# APB cycle after the APB reset. The target passes only while the failing checks of the overlap test are
# exactly the listed misses, so it fails when the test passes, when another check fails, and when the
# run crashes, times out or ends without its summary.
RESET_OVERLAP_RTL ?= $(RESET_WINDOW_RTL)
RESET_OVERLAP_DIR ?= $(RESET_WINDOW_DIR)/overlap
RESET_OVERLAP_RELEASE_MISSES := tests/unit/reset_overlap_known_misses.txt
RESET_OVERLAP_MISSES ?= $(RESET_OVERLAP_RELEASE_MISSES)
RESET_OVERLAP_TRIALS := 93
RESET_OVERLAP_CHECK = python3 tests/unit/check_reset_overlap.py --document doc/specification.rst \
	--document doc/interface.rst --trials $(RESET_OVERLAP_TRIALS)

# Overlap test on the RTL in $(1), run in $(2) and judged against the list $(3)
reset_overlap_run = ( rm -f $(2)/runs.txt && mkdir -p $(2) && \
	$(call reset_window_prepare,$(1),$(2)/runs,overlap:0:1,$(2)/runs.txt) && \
	$(call reset_window_execute,$(2)/runs.txt) || exit 1; \
	$(call simulation_lines,$(2)/runs/overlap_0_1/sim.log) > $(2)/bench.log; \
	$(RESET_OVERLAP_CHECK) $(2)/bench.log --misses $(3) \
		--status $$(cat $(2)/runs/overlap_0_1/status 2> /dev/null || echo 255) > $(2)/verdict.txt; \
	verdict=$$?; cat $(2)/verdict.txt; exit $$verdict )

.PHONY: reset-overlap test-reset-overlap

reset-overlap:
	$(call reset_overlap_run,$(RESET_OVERLAP_RTL),$(RESET_OVERLAP_DIR)/run,$(RESET_OVERLAP_MISSES))

# Bad inputs: a list with one more miss, on a check that passes, and then the log of that run judged
# with a list that lacks a miss, with release 1.3's list, cut before its summary, made into a passing
# run, and as timed out
RESET_OVERLAP_EXTRA_CHECK := served in the core reset
RESET_OVERLAP_EXTRA_MISS := $(RESET_OVERLAP_EXTRA_CHECK) | added to test the target, the check passes | \
	Hongze-CAF specification, Resets
RESET_OVERLAP_DROPPED_CHECK := pslverr write took effect
RESET_OVERLAP_BAD_DIR = $(RESET_OVERLAP_DIR)/bad
RESET_OVERLAP_BAD_LINE_extra_miss := NOW PASSES  $(RESET_OVERLAP_EXTRA_CHECK)
RESET_OVERLAP_BAD_LINE_short_list := UNLISTED    $(RESET_OVERLAP_DROPPED_CHECK)
RESET_OVERLAP_BAD_LINE_settled_list := UNLISTED    $(RESET_OVERLAP_DROPPED_CHECK)
RESET_OVERLAP_BAD_LINE_no_summary := no SUMMARY line followed by BENCH PASS or BENCH FAIL
RESET_OVERLAP_BAD_LINE_passing := listed miss no longer fails, update the list: $(RESET_OVERLAP_DROPPED_CHECK)
RESET_OVERLAP_BAD_LINE_timed_out := the simulation timed out

# The checker on the log $(2) with the list $(3) and the simulator status $(4) must fail with the line
# of the bad input $(1)
reset_overlap_bad_verdict = $(RESET_OVERLAP_CHECK) $(2) --misses $(3) --status $(4) > $(RESET_OVERLAP_BAD_DIR)/$(1).txt; \
	status=$$?; cat $(RESET_OVERLAP_BAD_DIR)/$(1).txt; test $$status -eq 1 && \
	grep -qF '$(RESET_OVERLAP_BAD_LINE_$(1))' $(RESET_OVERLAP_BAD_DIR)/$(1).txt && echo "bad input $(1): rejected"

test-reset-overlap:
	rm -rf $(RESET_OVERLAP_BAD_DIR)
	mkdir -p $(RESET_OVERLAP_BAD_DIR)
	cp $(RESET_OVERLAP_MISSES) $(RESET_OVERLAP_BAD_DIR)/extra_miss.txt
	echo '$(RESET_OVERLAP_EXTRA_MISS)' >> $(RESET_OVERLAP_BAD_DIR)/extra_miss.txt
	! $(call reset_overlap_run,$(RESET_OVERLAP_RTL),$(RESET_OVERLAP_BAD_DIR)/extra_miss,$(RESET_OVERLAP_BAD_DIR)/extra_miss.txt)
	grep -qF '$(RESET_OVERLAP_BAD_LINE_extra_miss)' $(RESET_OVERLAP_BAD_DIR)/extra_miss/verdict.txt
	@echo "bad input extra_miss: rejected"

	grep -vF '$(RESET_OVERLAP_DROPPED_CHECK) |' $(RESET_OVERLAP_MISSES) > $(RESET_OVERLAP_BAD_DIR)/short_list.list
	$(call reset_overlap_bad_verdict,short_list,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,\
		$(RESET_OVERLAP_BAD_DIR)/short_list.list,1)

	$(call reset_overlap_bad_verdict,settled_list,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,\
		$(RESET_OVERLAP_ECO3_MISSES),1)

	grep -v '^SUMMARY\|^BENCH' $(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log > $(RESET_OVERLAP_BAD_DIR)/no_summary.log
	$(call reset_overlap_bad_verdict,no_summary,$(RESET_OVERLAP_BAD_DIR)/no_summary.log,$(RESET_OVERLAP_MISSES),1)

	grep -v '^ERROR\|^ ' $(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log \
		| sed 's/, [0-9]* errors,/, 0 errors,/; s/^BENCH FAIL$$/BENCH PASS/' > $(RESET_OVERLAP_BAD_DIR)/passing.log
	$(call reset_overlap_bad_verdict,passing,$(RESET_OVERLAP_BAD_DIR)/passing.log,$(RESET_OVERLAP_MISSES),0)

	$(call reset_overlap_bad_verdict,timed_out,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,$(RESET_OVERLAP_MISSES),124)

# Release 1.3 lists no miss, so every check of the overlap test must pass in all its trials
RESET_OVERLAP_ECO3_DIR ?= $(RESET_WINDOW_DIR)/eco3/overlap
RESET_OVERLAP_ECO3_MISSES ?= tests/unit/reset_overlap_known_misses_eco3.txt

.PHONY: reset-overlap-eco3 test-reset-overlap-eco3

reset-overlap-eco3: $(ECO3_DESIGN)
	$(call reset_overlap_run,$(ECO3_SRC)/rtl,$(RESET_OVERLAP_ECO3_DIR)/run,$(RESET_OVERLAP_ECO3_MISSES))

# Bad inputs: the list with one miss, on a check that passes, and then the log of that run judged
# with the release list, cut before its summary, with a trial short, and as timed out
RESET_OVERLAP_BAD_LINE_release_list := NOW PASSES  $(RESET_OVERLAP_DROPPED_CHECK)
RESET_OVERLAP_BAD_LINE_short_run := the run made 92 trials, the test has $(RESET_OVERLAP_TRIALS)

test-reset-overlap-eco3: RESET_OVERLAP_BAD_DIR = $(RESET_OVERLAP_ECO3_DIR)/bad

test-reset-overlap-eco3: $(ECO3_DESIGN)
	rm -rf $(RESET_OVERLAP_BAD_DIR)
	mkdir -p $(RESET_OVERLAP_BAD_DIR)
	cp $(RESET_OVERLAP_ECO3_MISSES) $(RESET_OVERLAP_BAD_DIR)/extra_miss.txt
	echo '$(RESET_OVERLAP_EXTRA_MISS)' >> $(RESET_OVERLAP_BAD_DIR)/extra_miss.txt
	! $(call reset_overlap_run,$(ECO3_SRC)/rtl,$(RESET_OVERLAP_BAD_DIR)/extra_miss,$(RESET_OVERLAP_BAD_DIR)/extra_miss.txt)
	grep -qF '$(RESET_OVERLAP_BAD_LINE_extra_miss)' $(RESET_OVERLAP_BAD_DIR)/extra_miss/verdict.txt
	@echo "bad input extra_miss: rejected"

	$(call reset_overlap_bad_verdict,release_list,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,\
		$(RESET_OVERLAP_RELEASE_MISSES),0)

	grep -v '^SUMMARY\|^BENCH' $(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log > $(RESET_OVERLAP_BAD_DIR)/no_summary.log
	$(call reset_overlap_bad_verdict,no_summary,$(RESET_OVERLAP_BAD_DIR)/no_summary.log,$(RESET_OVERLAP_ECO3_MISSES),0)

	sed 's/: $(RESET_OVERLAP_TRIALS) trials,/: 92 trials,/' $(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log \
		> $(RESET_OVERLAP_BAD_DIR)/short_run.log
	$(call reset_overlap_bad_verdict,short_run,$(RESET_OVERLAP_BAD_DIR)/short_run.log,$(RESET_OVERLAP_ECO3_MISSES),0)

	$(call reset_overlap_bad_verdict,timed_out,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,$(RESET_OVERLAP_ECO3_MISSES),124)

# Proofs with the equivalence checker that the three mutants cannot change a port. Each compares a
# wrapper around the RTL with the same wrapper around a mutated copy, from a reset on. The wrappers
# in tests/equiv/ hold the specification's rules that the proof needs: the bridge's, a protocol
# master, a core reset over at least three APB edges and at most two core clock edges in an APB
# period; the sequencer's, inputs and readers that the core reset clears. Only exit 0 is a proof.
RESET_PROOF_DIR ?= $(RESET_WINDOW_DIR)/proofs
RESET_PROOF_BUDGET_S ?= 900

reset-proofs test-reset-proofs: PROOF_THREADS := 2

RESET_PROOF_SEQUENCER_TOP := caf_fft_sequencer_env
RESET_PROOF_SEQUENCER_FILES := caf_fft_sequencer.sv caf_reset_synchronizer.sv caf_clock_gate.sv
RESET_PROOF_SEQUENCER_CLOCKS := clk_core
RESET_PROOF_SEQUENCER_RESET := rst_core_n=0
RESET_PROOF_SEQUENCER_PARAMETERS := BUTTERFLY_UNITS=1
RESET_PROOF_SEQUENCER_WRAPPER := tests/equiv/fft_sequencer_env.sv
RESET_PROOF_BRIDGE_TOP := caf_apb_bridge_clocked_env
RESET_PROOF_BRIDGE_FILES := caf_apb_bridge.sv caf_synchronizer.sv caf_reset_synchronizer.sv caf_clock_gate.sv
RESET_PROOF_BRIDGE_CLOCKS := clk
RESET_PROOF_BRIDGE_RESET := rst_apb_n=0 master_keeps_state=0 core_reset_request=1
RESET_PROOF_BRIDGE_PARAMETERS :=
RESET_PROOF_BRIDGE_WRAPPER := tests/equiv/apb_bridge_env.sv
RESET_PROOF_UNIT_load_valid_reg := SEQUENCER
RESET_PROOF_UNIT_transform_done := SEQUENCER
RESET_PROOF_UNIT_bridge_release := BRIDGE
RESET_PROOF_UNIT_bridge_no_error := BRIDGE
RESET_PROOF_UNIT_transform_done_held := SEQUENCER

# Proof for the copy $(1), written to $(RESET_PROOF_DIR)/$(1)
reset_proof = $(call prove_changed_copy,$(RESET_PROOF_$(RESET_PROOF_UNIT_$(1))_TOP),\
	$(addprefix $(RESET_WINDOW_RTL)/,$(RESET_PROOF_$(RESET_PROOF_UNIT_$(1))_FILES)) $(RESET_PROOF_$(RESET_PROOF_UNIT_$(1))_WRAPPER),\
	$(addprefix $(RESET_WINDOW_DIR)/$(1)/rtl/,$(RESET_PROOF_$(RESET_PROOF_UNIT_$(1))_FILES)) \
		$(RESET_PROOF_$(RESET_PROOF_UNIT_$(1))_WRAPPER),\
	$(RESET_PROOF_DIR)/$(1),$(RESET_PROOF_$(RESET_PROOF_UNIT_$(1))_CLOCKS),\
	$(RESET_PROOF_$(RESET_PROOF_UNIT_$(1))_RESET),$(RESET_PROOF_$(RESET_PROOF_UNIT_$(1))_PARAMETERS),\
	$(RESET_PROOF_BUDGET_S)) > $(RESET_PROOF_DIR)/$(1).log 2>&1

# Every proof runs and is reported. The target fails unless every one ends with exit 0. The proof of
# load_valid_reg ended without an answer (exit 2) after 900 s and after 2,400 s, so that mutant stays
# argued and is left out here; RESET_PROOF_MUTANTS=load_valid_reg runs it again.
RESET_PROOF_MUTANTS ?= transform_done bridge_release

reset-proofs:
	mkdir -p $(RESET_PROOF_DIR)
	$(foreach name,$(RESET_PROOF_MUTANTS),$(call reset_window_copy,$(name)) &&) true
	status=0; $(foreach name,$(RESET_PROOF_MUTANTS),$(call reset_proof,$(name)); result=$$?; \
		tail -2 $(RESET_PROOF_DIR)/$(name).log; \
		if test $$result -eq 0; then echo "mutant $(name): equal to the RTL inside its wrapper, exit 0"; \
		else echo "mutant $(name): no proof (exit $$result)"; status=1; fi;) exit $$status

# Each wrapper's proof must find a difference, with exactly the status of one: in the bridge's, a
# transfer cut by a core reset that ends without apb_pslverr; in the sequencer's, transform_done
# holding its value through a core reset instead of loading 0.
RESET_PROOF_BAD := bridge_no_error transform_done_held

test-reset-proofs:
	mkdir -p $(RESET_PROOF_DIR)
	$(foreach name,$(RESET_PROOF_BAD),$(call reset_window_copy,$(name)) &&) true
	$(foreach name,$(RESET_PROOF_BAD),$(call reset_proof,$(name)); status=$$?; tail -2 $(RESET_PROOF_DIR)/$(name).log; \
		test $$status -eq $(EQUIV_DIFFERENT_STATUS) || exit 1;)

# Release 1.3: the bench, its mutants and bad inputs, and the proofs on the patched copy, in a folder of
# their own. The bridge patches of release 1.0 land 17 lines lower there, so release 1.3 has its own.
RESET_WINDOW_ECO3_SETTINGS = RESET_WINDOW_RTL=$(ECO3_SRC)/rtl RESET_WINDOW_DIR=$(RESET_WINDOW_DIR)/eco3 \
	RESET_WINDOW_PATCH_bridge_release=tests/cases/reset_window_bridge_release_eco3.patch \
	RESET_WINDOW_PATCH_bridge_no_error=tests/cases/reset_window_bridge_no_error_eco3.patch

.PHONY: reset-window-eco3 test-reset-window-eco3 reset-proofs-eco3 test-reset-proofs-eco3

reset-window-eco3 test-reset-window-eco3 reset-proofs-eco3 test-reset-proofs-eco3: $(ECO3_DESIGN)
	$(MAKE) $(@:-eco3=) $(RESET_WINDOW_ECO3_SETTINGS)

# Refused accesses (a write to ID, a COMMAND write of 3, a read outside the map, a push to a full
# queue) met by a core reset swept across the acknowledge's crossing. The run must pass on the
# releases whose bridge keeps its reply through a core reset, and fail with a refused access
# completed without apb_pslverr on a release whose core reset clears it.
RESET_REFUSED_RUNS := refused:0:1
RESET_REFUSED_LINE := completed without pslverr

# Run on the RTL in $(1), in $(2): exit 0 when it passes, 1 when the bench fails, 2 without a verdict
reset_refused_run = ( rm -f $(2)/runs.txt && mkdir -p $(2) && \
	$(call reset_window_prepare,$(1),$(2)/runs,$(RESET_REFUSED_RUNS),$(2)/runs.txt) && \
	$(call reset_window_execute,$(2)/runs.txt) || exit 2; \
	$(call reset_window_verdict,$(2)/runs,$(RESET_REFUSED_RUNS)) > $(2)/verdict.txt; \
	status=$$?; cat $(2)/verdict.txt; grep -h "^refused:" $(2)/runs/*/bench.log; exit $$status )

.PHONY: reset-refused test-reset-refused

reset-refused:
	$(call reset_refused_run,$(RESET_WINDOW_RTL),$(RESET_WINDOW_DIR)/refused/run)

# The released bridge named by RESET_REFUSED_RELEASE_RTL must fail the run, on the reply
test-reset-refused:
	$(call reset_refused_run,$(RESET_REFUSED_RELEASE_RTL),$(RESET_WINDOW_DIR)/refused/release); \
		status=$$?; test $$status -eq 1 || { echo "FAIL the released bridge gave exit $$status, not a failing bench"; exit 1; }
	grep -hF '$(RESET_REFUSED_LINE)' $(RESET_WINDOW_DIR)/refused/release/runs/*/bench.log | head -5
	echo "bad input: the released bridge fails the refused run, $$(grep -chF '$(RESET_REFUSED_LINE)' \
		$(RESET_WINDOW_DIR)/refused/release/runs/*/bench.log) points without pslverr"
