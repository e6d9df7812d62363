# Tool commands and options for the make targets

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 3600
SYNTH_EFFORT ?= medium
SYNTH_SDC_DIRS ?= /opt/signoff

KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS := $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)
MACRO_LEFS := $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sky130_sram_macros/lef/$(name).lef)

# synthesis: $(1) output folder, $(2) top, $(3) SDC, $(4) parameters, $(5) sources
synthesize = mkdir -p $(1) && \
	CELLS_TCL=$(abspath $(CELLS_DIR)/cells.tcl) SLOW_LIB="$(SLOW_LIB)" MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_TOP=$(2) SYNTH_OUT=$(abspath $(1)) SYNTH_SDC=$(abspath $(3)) SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" SYNTH_PARAMETERS="$(4)" \
	SYNTH_SOURCES="$(abspath $(5))" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(abspath $(1))/run_record.txt tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# equivalence of a netlist with the RTL: $(1) netlist, $(2) synthesis stages, $(3) work folder, $(4) top,
# $(5) parameters, $(6) sources, $(7) outputs taken off both sides, $(8) budget in seconds
EQCHECK_CLOCKS := clk_core clk_sample clk_apb
EQCHECK_CONSTANTS := scan_en=0 scan_mode=0
prove_netlist = python3 tools/eqcheck_synth.py --top $(4) --netlist $(1) --stages $(2) \
	--work $(3) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	$(foreach clock,$(EQCHECK_CLOCKS),--clock $(clock)) \
	$(foreach constant,$(EQCHECK_CONSTANTS),--constant $(constant)) \
	$(foreach parameter,$(5),--parameter $(parameter)) \
	$(foreach port,$(7),--remove-port $(port)) \
	--threads $(EQCHECK_THREADS) --budget $(8) $(6)

# equivalence of a synthesized netlist: $(1) synthesis folder, $(2) top, $(3) parameters, $(4) sources
prove_synthesis = $(call prove_netlist,$(1)/$(2).v,$(1)/stages,$(1)/eqcheck,$(2),$(3),$(4),,$(EQCHECK_BUDGET_S))

# Equivalence of a layout's netlist: $(1) netlist, $(2) synthesis stages, $(3) work folder, $(4) top,
# $(5) parameters, $(6) sources. The scan chains drive scan_out, which the RTL ties to 0, so those
# outputs are taken off both sides, and scan_en and scan_mode are held at 0 as above.
EQCHECK_SCAN_OUTPUTS := scan_out
EQCHECK_LAYOUT_BUDGET_S ?= 600
prove_layout = $(call prove_netlist,$(1),$(2),$(3),$(4),$(5),$(6),$(EQCHECK_SCAN_OUTPUTS),$(EQCHECK_LAYOUT_BUDGET_S))

# Equivalence from a reset on of one wrapper around the RTL and around a changed copy of it: $(1) wrapper
# top, $(2) RTL sources, $(3) sources of the copy, $(4) work folder, $(5) clocks, $(6) inputs held through
# the reset as NAME=VALUE, $(7) parameters, $(8) budget in seconds; PROOF_THREADS, where set, replaces the
# thread count. The copy is read as a netlist, and the
# status is eqcheck's, or 6 for a failure of the script.
prove_changed_copy = python3 tools/eqcheck_mutant.py --top $(1) $(foreach source,$(2),--golden $(source)) \
	$(foreach source,$(3),--candidate $(source)) --work $(4) --lib $(SLOW_LIB) \
	$(foreach clock,$(5),--clock $(clock)) $(foreach reset,$(6),--reset $(reset)) \
	$(foreach parameter,$(7),--parameter $(parameter)) --threads $(or $(PROOF_THREADS),$(EQCHECK_THREADS)) --budget $(8)

# Exit status of prove_netlist when a difference is found. No answer, a refused input or a time-out
# gives another status, so a bad case must end with exactly this one.
EQUIV_DIFFERENT_STATUS := 1

# Versions go into the build folder with each run.
tool_versions = { $(GATESYN) --version; $(EQCHECK) --version; $(LAYPNR) -version; } 2>&1 | grep -v '^Note' > $(1)/versions.txt

# layout: the stock flow runs on laypnr, and single scripts run in it
LAYPNR ?= laypnr
PNR_FLOW_VARS = OPENROAD_EXE=$(shell command -v $(LAYPNR))
PNR_RUN = $(LAYPNR) -no_init -no_splash -exit
export ODB_READER = $(PNR_RUN)

# gate-level netlist of a saved layout: $(1) database, $(2) netlist, $(3) log
write_layout_netlist = LAYOUT_IN=$(1) NETLIST_OUT=$(2) $(PNR_RUN) flow/write_netlist.tcl > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }

# four-state simulation of a netlist from an all-unknown start: $(1) sources, $(2) top, $(3) log, $(4) plusargs
POPPY ?= poppy
SIM_THREADS ?= 4
CELL_MODELS := $(KIT_DIR)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_DIR)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
simulate_netlist = $(POPPY) sim --threads $(SIM_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	$(CELL_MODELS) $(1) --top $(2) $(4) > $(3) 2>&1

# RTL simulation with the kit's models for the instantiated cells: $(1) file list, $(2) top, $(3) log, $(4) seed
simulate_rtl = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	--timescale 1ns/1ps $(CELL_MODELS) -f $(1) --top $(2) --seed $(4) > $(3) 2>&1

# The log without the simulator's lint warnings on the kit's cell models: $(1) log
simulation_lines = grep -v "warning" $(1)

# Lines of a proof log that give the result and the summary of the compare points: $(1) log
proof_summary = grep -h "^eqcheck_synth: \|Verdict:" $(1)
