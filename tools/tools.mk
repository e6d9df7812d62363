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

# equivalence of a synthesized netlist: $(1) synthesis folder, $(2) top, $(3) parameters, $(4) sources
EQCHECK_CLOCKS := clk_core clk_sample clk_apb
EQCHECK_CONSTANTS := scan_en=0 scan_mode=0
prove_synthesis = python3 tools/eqcheck_synth.py --top $(2) --netlist $(1)/$(2).v --stages $(1)/stages \
	--work $(1)/eqcheck --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	$(foreach clock,$(EQCHECK_CLOCKS),--clock $(clock)) \
	$(foreach constant,$(EQCHECK_CONSTANTS),--constant $(constant)) \
	$(foreach parameter,$(3),--parameter $(parameter)) \
	--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET_S) $(4)

# Versions go into the build folder with each run.
tool_versions = { $(GATESYN) --version; $(EQCHECK) --version; $(LAYPNR) -version; } 2>&1 | grep -v '^Note' > $(1)/versions.txt

# layout: the stock flow runs on laypnr, and single scripts run in it
LAYPNR ?= laypnr
PNR_FLOW_VARS = OPENROAD_EXE=$(shell command -v $(LAYPNR))
PNR_RUN = $(LAYPNR) -no_init -no_splash -exit
export ODB_READER = $(PNR_RUN)

# four-state simulation of a netlist from an all-unknown start: $(1) sources, $(2) top, $(3) log, $(4) plusargs
POPPY ?= poppy
SIM_THREADS ?= 4
CELL_MODELS := $(KIT_DIR)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_DIR)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
simulate_netlist = $(POPPY) sim --threads $(SIM_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	$(CELL_MODELS) $(1) --top $(2) $(4) > $(3) 2>&1

# The log without the simulator's lint warnings on the kit's cell models: $(1) log
simulation_lines = grep -v "warning" $(1)
