# Function checks of the derivative with two butterfly units
# The including Makefile gives the derivative's source copy (flow/bu2.mk), the I/O unit bench
# (tests/unit/io_bench.mk) and the reset-window bench (tests/unit/reset_window.mk).

# Model tests on the derivative's copy
.PHONY: bu2-model-tests

bu2-model-tests: $(BU2_DESIGN)
	cd $(BU2_SRC) && PYTHONPATH=$(abspath scripts) python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Reset-window bench and its mutant copies on the derivative's RTL. Its bridge is release 1.3's, so the
# bridge patches are those of release 1.3. The bench checks CONFIG after power-on against the unit count
# that it is given.
RESET_WINDOW_BU2_PLUSARGS = +units=2
RESET_WINDOW_BU2_SETTINGS = RESET_WINDOW_RTL=$(BU2_SRC)/rtl RESET_WINDOW_DIR=$(RESET_WINDOW_DIR)/bu2 \
	RESET_WINDOW_PATCH_bridge_release=tests/cases/reset_window_bridge_release_eco3.patch \
	RESET_WINDOW_PATCH_bridge_no_error=tests/cases/reset_window_bridge_no_error_eco3.patch \
	RESET_WINDOW_PLUSARGS=$(RESET_WINDOW_BU2_PLUSARGS)

.PHONY: reset-window-bu2 test-reset-window-bu2

reset-window-bu2 test-reset-window-bu2: $(BU2_DESIGN)
	$(MAKE) $(@:-bu2=) $(RESET_WINDOW_BU2_SETTINGS)

# Overlap test with release 1.3's bridge: no miss is listed, so every check must pass in all trials
RESET_OVERLAP_BU2_DIR ?= $(RESET_WINDOW_DIR)/bu2/overlap
RESET_OVERLAP_BU2_MISSES ?= tests/unit/reset_overlap_known_misses_bu2.txt

.PHONY: reset-overlap-bu2 test-reset-overlap-bu2

reset-overlap-bu2 test-reset-overlap-bu2: RESET_WINDOW_PLUSARGS = $(RESET_WINDOW_BU2_PLUSARGS)

reset-overlap-bu2: $(BU2_DESIGN)
	$(call reset_overlap_run,$(BU2_SRC)/rtl,$(RESET_OVERLAP_BU2_DIR)/run,$(RESET_OVERLAP_BU2_MISSES))

# Bad inputs as for release 1.3: the list with one miss, on a check that passes, and then the log of
# that run judged with the release list, cut before its summary, with a trial short, and as timed out.
# Last, the run told of one butterfly unit must fail on the CONFIG value. It is made by an inner make,
# which takes the derivative's copy as this target left it rather than making it again.
test-reset-overlap-bu2: RESET_OVERLAP_BAD_DIR = $(RESET_OVERLAP_BU2_DIR)/bad

RESET_OVERLAP_BAD_LINE_one_unit := UNLISTED    CONFIG 01080202

test-reset-overlap-bu2: $(BU2_DESIGN)
	rm -rf $(RESET_OVERLAP_BAD_DIR)
	mkdir -p $(RESET_OVERLAP_BAD_DIR)
	cp $(RESET_OVERLAP_BU2_MISSES) $(RESET_OVERLAP_BAD_DIR)/extra_miss.txt
	echo '$(RESET_OVERLAP_EXTRA_MISS)' >> $(RESET_OVERLAP_BAD_DIR)/extra_miss.txt
	! $(call reset_overlap_run,$(BU2_SRC)/rtl,$(RESET_OVERLAP_BAD_DIR)/extra_miss,$(RESET_OVERLAP_BAD_DIR)/extra_miss.txt)
	grep -qF '$(RESET_OVERLAP_BAD_LINE_extra_miss)' $(RESET_OVERLAP_BAD_DIR)/extra_miss/verdict.txt
	@echo "bad input extra_miss: rejected"

	$(call reset_overlap_bad_verdict,release_list,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,\
		$(RESET_OVERLAP_RELEASE_MISSES),0)

	grep -v '^SUMMARY\|^BENCH' $(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log > $(RESET_OVERLAP_BAD_DIR)/no_summary.log
	$(call reset_overlap_bad_verdict,no_summary,$(RESET_OVERLAP_BAD_DIR)/no_summary.log,$(RESET_OVERLAP_BU2_MISSES),0)

	sed 's/: $(RESET_OVERLAP_TRIALS) trials,/: 92 trials,/' $(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log \
		> $(RESET_OVERLAP_BAD_DIR)/short_run.log
	$(call reset_overlap_bad_verdict,short_run,$(RESET_OVERLAP_BAD_DIR)/short_run.log,$(RESET_OVERLAP_BU2_MISSES),0)

	$(call reset_overlap_bad_verdict,timed_out,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,$(RESET_OVERLAP_BU2_MISSES),124)

	! $(MAKE) --no-print-directory -o $(BU2_DESIGN) reset-overlap-bu2 RESET_WINDOW_BU2_PLUSARGS=+units=1 \
		RESET_OVERLAP_BU2_DIR=$(RESET_OVERLAP_BAD_DIR)/one_unit
	grep -qF '$(RESET_OVERLAP_BAD_LINE_one_unit)' $(RESET_OVERLAP_BAD_DIR)/one_unit/run/verdict.txt
	@echo "bad input one_unit: rejected"

# Proof that mutant 105 of the derivative's sign-off draw cannot change a port of the peak unit. The
# comparison of merge_level with 0 on line 182, stuck at 1 in lane 0, only matters while merge_level is
# 1, and then lane 0's branch of level 1 comes later and sets the same three values. The bad input puts
# the same change into lane 2, which has no branch of level 1 and so loads its list while lane 0 reads
# it. Only exit 0 proves the mutant, and the bad input must end with exactly the status of a difference.
PEAK_MERGE_BU2_DIR := $(RESET_WINDOW_DIR)/bu2
PEAK_MERGE_BU2_BUDGET_S ?= 900
RESET_WINDOW_PATCH_peak_merge_mutant := tests/unit/peak_merge_mutant_bu2.patch
RESET_WINDOW_PATCH_peak_merge_lane2 := tests/unit/peak_merge_lane2_bu2.patch

peak_merge_proof = $(call prove_changed_copy,caf_peak_unit,$(BU2_SRC)/rtl/caf_peak_unit.sv,\
	$(PEAK_MERGE_BU2_DIR)/$(1)/rtl/caf_peak_unit.sv,$(PEAK_MERGE_BU2_DIR)/proofs/$(1),clk,rst_n=0,\
	LANES=4,$(PEAK_MERGE_BU2_BUDGET_S)) > $(PEAK_MERGE_BU2_DIR)/proofs/$(1).log 2>&1

.PHONY: proof-peak-merge-bu2

proof-peak-merge-bu2: RESET_WINDOW_RTL = $(BU2_SRC)/rtl
proof-peak-merge-bu2: RESET_WINDOW_DIR := $(PEAK_MERGE_BU2_DIR)
proof-peak-merge-bu2: PROOF_THREADS := 2

proof-peak-merge-bu2: $(BU2_DESIGN)
	mkdir -p $(PEAK_MERGE_BU2_DIR)/proofs
	$(call reset_window_copy,peak_merge_mutant) && $(call reset_window_copy,peak_merge_lane2)
	status=0; \
	$(call peak_merge_proof,peak_merge_mutant); result=$$?; tail -2 $(PEAK_MERGE_BU2_DIR)/proofs/peak_merge_mutant.log; \
	if test $$result -eq 0; then echo "mutant 105: equal to the RTL from a reset on, exit 0"; \
	else echo "mutant 105: no proof (exit $$result)"; status=1; fi; \
	$(call peak_merge_proof,peak_merge_lane2); result=$$?; tail -2 $(PEAK_MERGE_BU2_DIR)/proofs/peak_merge_lane2.log; \
	if test $$result -eq $(EQUIV_DIFFERENT_STATUS); then echo "bad input peak_merge_lane2: difference found, exit $$result"; \
	else echo "bad input peak_merge_lane2: no difference found (exit $$result)"; status=1; fi; \
	exit $$status

# Reset proofs of the sequencer and the bridge on the derivative's copy, beside its reset-window bench.
# The sequencer's wrapper hands its unit count to the sequencer, so only the parameter changes. The
# bridge is release 1.3's, and so are its patches.
RESET_PROOF_BU2_SETTINGS = $(RESET_WINDOW_BU2_SETTINGS) RESET_PROOF_SEQUENCER_PARAMETERS=BUTTERFLY_UNITS=2

.PHONY: reset-proofs-bu2 test-reset-proofs-bu2

reset-proofs-bu2 test-reset-proofs-bu2: $(BU2_DESIGN)
	$(MAKE) $(@:-bu2=) $(RESET_PROOF_BU2_SETTINGS)

# I/O unit bench on the derivative's copy, its register unit built with two butterfly units. The bench
# reads none of the units that the two-unit patch changes, so its misses are those of release 1.1.
IO_BENCH_BU2_DIR = $(BUILD)/io_bench/bu2
IO_BENCH_BU2_MISSES := tests/unit/io_bench_known_misses_bu2.txt
IO_BENCH_BU2_SETTINGS = IO_BENCH_ROOT=$(BU2_SRC) IO_BENCH_DIR=$(IO_BENCH_BU2_DIR) IO_BENCH_MISSES=$(IO_BENCH_BU2_MISSES) \
	IO_BENCH_UNITS=2

.PHONY: io-bench-bu2 test-io-bench-bu2

io-bench-bu2: $(BU2_DESIGN)
	$(MAKE) io-bench $(IO_BENCH_BU2_SETTINGS)

# Bad inputs of release 1.0, and a copy of the bench whose register unit is built with one butterfly
# unit while the run gives two, which must fail on the unlisted CONFIG read: sources under $(1), run
# folder $(2), known misses $(3)
IO_BENCH_ONE_UNIT_EDIT := s/^    \.BUTTERFLY_UNITS (BUTTERFLY_UNITS)$$/    .BUTTERFLY_UNITS (1)/
IO_BENCH_ONE_UNIT_CHECK := registers: read 2 of 004: 01080201 err 0, expected 01080202 err 0

io_bench_one_unit = rm -rf $(2)_src && mkdir -p $(2)_src/tests/unit && cp -r $(1)/rtl $(2)_src/ && \
	cp $(1)/tests/unit/io_tb.f $(2)_src/tests/unit/ && \
	sed '$(IO_BENCH_ONE_UNIT_EDIT)' $(1)/tests/unit/io_tb.sv > $(2)_src/tests/unit/io_tb.sv && \
	{ diff $(1)/tests/unit/io_tb.sv $(2)_src/tests/unit/io_tb.sv > $(2).diff; cat $(2).diff; } && \
	test $$(grep -c '^>' $(2).diff) -eq 1 && \
	! $(call io_bench_run,$(2)_src,$(2),$(3),2) && \
	grep -qF "UNLISTED    $(IO_BENCH_ONE_UNIT_CHECK) (" $(2)/verdict.txt && echo "bad input one_unit: rejected"

test-io-bench-bu2: $(BU2_DESIGN)
	$(MAKE) test-io-bench $(IO_BENCH_BU2_SETTINGS)
	$(call io_bench_one_unit,$(BU2_SRC),$(IO_BENCH_BU2_DIR)/one_unit,$(IO_BENCH_BU2_MISSES))
