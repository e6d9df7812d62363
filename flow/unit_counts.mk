# Cell counts by unit of releases 1.3 (one butterfly unit) and 2.0 (two)

ifndef BU2_INNER

UNIT_COUNTS_DIR := $(BU2_BUILD)/unit_counts
UNIT_COUNTS_TABLE := $(UNIT_COUNTS_DIR)/unit_counts.txt
UNIT_COUNTS_CELLS := $(BU2_BUILD)/cells

# A flat netlist gives combinational cells no unit, so every module that the top instantiates is
# synthesized again as a top of its own, with the block's script and cell list and the parameters
# that the top passes it. The release copies, the cell list and the block's own synthesis are read
# as they stand and never made here: make eco3-synth and bu2-synth must have run first.
UNIT_MODULES := caf_reset_synchronizer caf_clock_gate caf_sample_fifo caf_capture_writer caf_sram_512x32 \
	caf_front_end caf_fft_engine caf_peak_unit caf_apb_bridge caf_registers caf_search_controller caf_result_fifo

# parameters from the top for $(1) butterfly units
unit_parameters_caf_fft_engine = BUTTERFLY_UNITS=$(1)
unit_parameters_caf_registers = BUTTERFLY_UNITS=$(1)
unit_parameters_caf_peak_unit = LANES=$(if $(filter 1,$(1)),2,4)

# The block's SDC names the top's ports, so alone a unit would get no clock and the dropped
# exceptions end synthesis without a verdict. The unit SDC puts the block's clocks, uncertainty,
# derates, drivers, loads and crossing bounds on the unit's own ports. Unit ports get no delays,
# so the logic between a port and a register is built for area (half a period at every port moved
# the sum of units by less than 0.1%).
define unit_sdc
# clocks of the block, clk_core on a unit's clk
set unit_clocks {}
foreach {name period} {clk_core 12.0 clk_sample 40.0 clk_apb 20.0} {
    set port [get_ports -quiet $name]
    if {$name eq "clk_core" && [llength $port] == 0} {
        set port [get_ports -quiet clk]
    }
    if {[llength $port] > 0} {
        create_clock -name $name -period $period $port
        set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $port
        lappend unit_clocks $name
    }
}

foreach clock $unit_clocks {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set data_inputs [all_inputs -no_clocks]
if {[llength $data_inputs] > 0} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
}
set_load 0.02 [all_outputs]

# clock-domain crossings
foreach from $unit_clocks {
    foreach to $unit_clocks {
        if {$from ne $to} {
            set_max_delay -ignore_clock_latency 12.0 -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}
endef

UNIT_SDC ?= $(UNIT_COUNTS_DIR)/unit.sdc
UNIT_COUNTS_CONTENT := $(call content_stamp,unit_counts,flow/unit_counts.mk)

$(UNIT_COUNTS_DIR)/unit.sdc: export UNIT_SDC_TEXT = $(value unit_sdc)

# The periods and derates are copied from the block's SDC, so the unit SDC is refused once those differ.
UNIT_SDC_COPIED := "set core_period 12.0" "set sample_period 40.0" "set apb_period 20.0" \
	"set_timing_derate -late -cell_delay 1.05" "set_timing_derate -late -cell_delay 1.10 [get_lib_cells */\$$macro]" \
	"set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_sample] -to [get_clocks clk_core]"

$(UNIT_COUNTS_DIR)/unit.sdc: $(UNIT_COUNTS_CONTENT) $(SYNTH_CONTENT)
	for line in $(UNIT_SDC_COPIED); do \
		grep -qF "$$line" $(SYNTH_SDC) || { echo "$(SYNTH_SDC) no longer holds: $$line"; exit 1; }; done
	mkdir -p $(@D)
	printf '%s\n' "$$UNIT_SDC_TEXT" > $@

# two units from release 2.0, one unit from release 1.3
UNIT_RTL_2 := $(BU2_SRC)/rtl
UNIT_RTL_1 := $(ECO3_SRC)/rtl
UNIT_DIR_2 := $(UNIT_COUNTS_DIR)
UNIT_DIR_1 := $(UNIT_COUNTS_DIR)/one_unit
UNIT_FLAT_2 := $(BU2_BUILD)/synth
UNIT_FLAT_1 := $(ECO3_DIR)/synth
UNIT_COUNTS_2 := $(foreach module,$(UNIT_MODULES),$(UNIT_DIR_2)/$(module)/cell_counts.txt)
UNIT_COUNTS_1 := $(foreach module,$(UNIT_MODULES),$(UNIT_DIR_1)/$(module)/cell_counts.txt)

# synthesis of one module: $(1) module, $(2) butterfly units
define unit_synthesis
test -f $(UNIT_RTL_$(2))/$(TOP).sv || { echo "no sources in $(UNIT_RTL_$(2))"; exit 1; }
rm -rf $(@D)
start=$$(date +%s.%N); \
	$(call synthesize,$(@D),$(1),$(UNIT_SDC),$(call unit_parameters_$(1),$(2)),$(sort $(wildcard $(UNIT_RTL_$(2))/*.sv))); \
	echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(@D)/run_time.txt
python3 scripts/check_cells.py --approved $(UNIT_COUNTS_CELLS)/approved_cells.txt $(@D)/$(1).v
python3 scripts/cell_counts.py $(@D)/$(1).v --rules $(UNIT_COUNTS_CELLS)/cell_rules.tsv > $(@D)/cell_counts.txt.part
mv $(@D)/cell_counts.txt.part $@
endef

$(UNIT_COUNTS_2) $(UNIT_COUNTS_1): CELLS_DIR = $(UNIT_COUNTS_CELLS)

$(UNIT_COUNTS_2): $(UNIT_DIR_2)/%/cell_counts.txt: $(UNIT_COUNTS_CELLS)/cells.tcl $(SYNTH_CONTENT) $(UNIT_SDC) \
		$(wildcard $(UNIT_RTL_2)/*.sv)
	$(call unit_synthesis,$*,2)

$(UNIT_COUNTS_1): $(UNIT_DIR_1)/%/cell_counts.txt: $(UNIT_COUNTS_CELLS)/cells.tcl $(SYNTH_CONTENT) $(UNIT_SDC) \
		$(wildcard $(UNIT_RTL_1)/*.sv)
	$(call unit_synthesis,$*,1)

# Instances of the top as "module instance", from the text of $(1)
unit_instances = tr '\n' ' ' < $(1) | grep -oE '\<caf_[a-z0-9_]+ +(\#\( *(\.[A-Z_]+ *\([^()]*\) *,? *)+\) +)?u_[a-z0-9_]+ *\(' \
	| sed -E 's/^(caf_[a-z0-9_]+).*\<(u_[a-z0-9_]+) *\($$/\1 \2/'

# Table of instances with cells and registers for one and two units, the sums against the flat runs,
# and the run times. The program goes to awk unexpanded, through the environment.
define unit_table_program
function read_counts(file, counts,    line, field) {
    delete counts
    while ((getline line < file) > 0) {
        split(line, field, " ")
        counts[field[1]] = field[2]
    }
    close(file)
    if (!("cells" in counts)) {
        print "unit_counts: no cell count in " file > "/dev/stderr"
        failed = 1
        exit 1
    }
}

function row(label, module, c1, r1, c2, r2) {
    printf "%-22s %-24s %8s %10s %8s %10s %8s\n", label, module, c1, r1, c2, r2, c2 - c1
}

BEGIN {
    size = split(modules, listed, " ")
    for (index_ = 1; index_ <= size; index_++)
        known[listed[index_]] = 1
    print "Cell counts by unit of releases 1.3 (one butterfly unit) and 2.0 (two units)"
    print "Generated by flow/unit_counts.mk. Every module of the top is synthesized alone with the block's"
    print "script and cell list, the top's parameters and the block's clocks on its own ports."
    print "Cells are kit cells without the SRAM macros, and registers are flops."
    print ""
    printf "%-22s %-24s %19s %19s %8s\n", "", "", "one unit", "two units", "growth"
    printf "%-22s %-24s %8s %10s %8s %10s %8s\n", "instance", "module", "cells", "registers", "cells", "registers", "cells"
}

{
    module = $1
    instance = $2
    if (!(module in known)) {
        print "unit_counts: " instance " is a " module ", which is not counted" > "/dev/stderr"
        failed = 1
        exit 1
    }
    read_counts(dir "/one_unit/" module "/cell_counts.txt", one)
    read_counts(dir "/" module "/cell_counts.txt", two)
    registers1 = one["flop"] + one["latch"]
    registers2 = two["flop"] + two["latch"]
    row(instance, module, one["cells"], registers1, two["cells"], registers2)
    sum_cells1 += one["cells"]; sum_registers1 += registers1; sum_macros1 += one["macros"]
    sum_cells2 += two["cells"]; sum_registers2 += registers2; sum_macros2 += two["macros"]
    seen[module] = 1
}

END {
    if (failed)
        exit 1
    for (module in known) {
        if (!(module in seen)) {
            print "unit_counts: " module " has no instance in the top" > "/dev/stderr"
            exit 1
        }
    }
    read_counts(flat1, one)
    read_counts(flat2, two)
    print ""
    row("sum of units", "", sum_cells1, sum_registers1, sum_cells2, sum_registers2)
    row("whole block, flat", "", one["cells"], one["flop"] + one["latch"], two["cells"], two["flop"] + two["latch"])
    row("flat less sum", "", one["cells"] - sum_cells1, one["flop"] + one["latch"] - sum_registers1, \
        two["cells"] - sum_cells2, two["flop"] + two["latch"] - sum_registers2)
    printf "%-47s %8s %10s %8s\n", "SRAM macros, sum of units and flat", \
        sum_macros1 " / " one["macros"], "", sum_macros2 " / " two["macros"]
    print ""
    printf "%-24s %24s\n", "", "synthesis wall time (s)"
    printf "%-24s %12s %11s\n", "module", "one unit", "two units"
    for (index_ = 1; index_ <= size; index_++) {
        module = listed[index_]
        printf "%-24s %12s %11s\n", module, time_of(dir "/one_unit/" module), time_of(dir "/" module)
    }
}

function time_of(folder,    line) {
    if ((getline line < (folder "/run_time.txt")) <= 0) {
        print "unit_counts: no run time in " folder > "/dev/stderr"
        exit 1
    }
    close(folder "/run_time.txt")
    return line
}
endef

.PHONY: bu2-unit-counts
.NOTPARALLEL: $(UNIT_COUNTS_TABLE)

bu2-unit-counts: $(UNIT_COUNTS_TABLE)
	cat $<

# Both tops must hold the same instances, and the pattern must find every one of them.
$(UNIT_COUNTS_TABLE): export UNIT_TABLE_PROGRAM = $(value unit_table_program)

$(UNIT_COUNTS_TABLE): $(UNIT_COUNTS_2) $(UNIT_COUNTS_1) $(UNIT_FLAT_1)/cell_counts.txt $(UNIT_FLAT_2)/cell_counts.txt
	$(call unit_instances,$(UNIT_RTL_1)/$(TOP).sv) > $(UNIT_COUNTS_DIR)/instances_1.txt
	$(call unit_instances,$(UNIT_RTL_2)/$(TOP).sv) > $(UNIT_COUNTS_DIR)/instances_2.txt
	cmp $(UNIT_COUNTS_DIR)/instances_1.txt $(UNIT_COUNTS_DIR)/instances_2.txt
	test $$(grep -cE "\<u_[a-z0-9_]+ *\($$" $(UNIT_RTL_2)/$(TOP).sv) -eq $$(wc -l < $(UNIT_COUNTS_DIR)/instances_2.txt)
	awk -v modules="$(UNIT_MODULES)" -v dir=$(UNIT_COUNTS_DIR) -v flat1=$(UNIT_FLAT_1)/cell_counts.txt \
		-v flat2=$(UNIT_FLAT_2)/cell_counts.txt "$$UNIT_TABLE_PROGRAM" $(UNIT_COUNTS_DIR)/instances_2.txt > $@.part
	mv $@.part $@

endif
