# I/O unit testbench, passing only when its failures are exactly the listed known misses

IO_BENCH_ROOT ?= .
IO_BENCH_DIR ?= $(BUILD)/io_bench
IO_BENCH_MISSES ?= tests/unit/io_bench_known_misses.txt
IO_BENCH_SEED ?= 1
IO_BENCH_TIMEOUT_S ?= 120
IO_BENCH_CHECK = python3 tests/unit/check_io_bench.py --spec doc/specification.rst

# Butterfly units of the release, with which the bench builds its register unit: 1 for releases 1.0 to
# 1.3, 2 for the derivatives
IO_BENCH_UNITS ?= 1

# Sources under $(1), run folder $(2), known misses $(3), unit count $(4). The file list is rewritten
# with absolute paths because the simulator runs in the run folder.
io_bench_run = ( rm -rf $(2) && mkdir -p $(2) && \
	sed '/^[^/+-]/s|^|$(abspath $(1))/|' $(1)/tests/unit/io_tb.f > $(2)/io_tb.f && \
	echo '-GBUTTERFLY_UNITS=$(strip $(4))' >> $(2)/io_tb.f || exit 1; \
	( cd $(2) && timeout $(IO_BENCH_TIMEOUT_S) $(call simulate_rtl,io_tb.f,io_tb,sim.log,$(IO_BENCH_SEED)) ); \
	status=$$?; \
	$(call simulation_lines,$(2)/sim.log) > $(2)/bench.log; \
	$(IO_BENCH_CHECK) $(2)/bench.log --misses $(3) --status $$status > $(2)/verdict.txt; \
	verdict=$$?; cat $(2)/verdict.txt; exit $$verdict )

.PHONY: io-bench test-io-bench

io-bench:
	$(call io_bench_run,$(IO_BENCH_ROOT),$(IO_BENCH_DIR)/run,$(IO_BENCH_MISSES),$(IO_BENCH_UNITS))

# Bad inputs. A copy of the sources whose reset synchronizer ignores scan_mode must fail on the
# unlisted bypass check. A list with one more miss, on a check that passes, must fail too, and so
# must a log cut before its summary.
IO_BENCH_MUTANT_FILE := rtl/caf_reset_synchronizer.sv
IO_BENCH_MUTANT_EDIT := s/assign rst_sync_n = scan_mode ? rst_n : /assign rst_sync_n = /
IO_BENCH_MUTANT_CHECK := reset_synchronizer: scan_mode does not bypass the synchronizer
IO_BENCH_MUTANT_SRC := $(IO_BENCH_DIR)/mutant_src
IO_BENCH_EXTRA_CHECK := results: result left over
IO_BENCH_EXTRA_MISS := $(IO_BENCH_EXTRA_CHECK) | added to test the target, the check passes | Resets

test-io-bench:
	rm -rf $(IO_BENCH_MUTANT_SRC)
	mkdir -p $(IO_BENCH_MUTANT_SRC)/tests
	cp -r $(IO_BENCH_ROOT)/rtl $(IO_BENCH_MUTANT_SRC)/
	cp -r $(IO_BENCH_ROOT)/tests/unit $(IO_BENCH_MUTANT_SRC)/tests/
	sed '$(IO_BENCH_MUTANT_EDIT)' $(IO_BENCH_ROOT)/$(IO_BENCH_MUTANT_FILE) > $(IO_BENCH_MUTANT_SRC)/$(IO_BENCH_MUTANT_FILE)
	diff $(IO_BENCH_ROOT)/$(IO_BENCH_MUTANT_FILE) $(IO_BENCH_MUTANT_SRC)/$(IO_BENCH_MUTANT_FILE) \
		> $(IO_BENCH_DIR)/mutant.diff; cat $(IO_BENCH_DIR)/mutant.diff
	test $$(grep -c '^>' $(IO_BENCH_DIR)/mutant.diff) -eq 1
	! $(call io_bench_run,$(IO_BENCH_MUTANT_SRC),$(IO_BENCH_DIR)/mutant,$(IO_BENCH_MISSES),$(IO_BENCH_UNITS))
	grep -qF "UNLISTED    $(IO_BENCH_MUTANT_CHECK) (" $(IO_BENCH_DIR)/mutant/verdict.txt

	cp $(IO_BENCH_MISSES) $(IO_BENCH_DIR)/extra_miss.txt
	echo '$(IO_BENCH_EXTRA_MISS)' >> $(IO_BENCH_DIR)/extra_miss.txt
	! $(call io_bench_run,$(IO_BENCH_ROOT),$(IO_BENCH_DIR)/extra_miss,$(IO_BENCH_DIR)/extra_miss.txt,$(IO_BENCH_UNITS))
	grep -qF "NOW PASSES  $(IO_BENCH_EXTRA_CHECK)" $(IO_BENCH_DIR)/extra_miss/verdict.txt

	grep -v '^BENCH' $(IO_BENCH_DIR)/extra_miss/bench.log > $(IO_BENCH_DIR)/no_summary.log
	! $(IO_BENCH_CHECK) $(IO_BENCH_DIR)/no_summary.log --misses $(IO_BENCH_MISSES) --status 0 \
		> $(IO_BENCH_DIR)/no_summary.txt
	cat $(IO_BENCH_DIR)/no_summary.txt
	grep -q "no BENCH PASS or BENCH FAIL summary" $(IO_BENCH_DIR)/no_summary.txt
