# clk_core clock paths at the slow corner, level by level: the latest sink, an early one near it, the earliest
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)
read_spef $::env(SPEF_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc location {inst_name} {
    set inst [$::block findInst $inst_name]
    set box [$inst getBBox]
    return [format "(%7.1f, %7.1f)" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc wire_length {net_name} {
    set net [$::block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return -1 }
    return [um [$wire getLength]]
}
proc hpwl {net_name} {
    set net [$::block findNet $net_name]
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# pins from the port to a sink: port, then pairs of input and output pins, then the sink
proc clock_path {sink} {
    set path [list $sink]
    set pin [get_pins $sink]
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] { set driver $candidate }
        if {$driver eq ""} {
            set bterm [lindex [[$::block findNet [get_full_name $net]] getBTerms] 0]
            set path [linsert $path 0 [$bterm getName]]
            return $path
        }
        set cell [get_cells -of_objects $driver]
        set input ""
        foreach edge [get_timing_edges -to $driver] {
            set from [get_property $edge from_pin]
            if {[get_property $edge sense] in {positive_unate negative_unate} && [llength [get_property $from clocks]]} { set input $from }
        }
        set path [linsert $path 0 [get_full_name $input] [get_full_name $driver]]
        set pin $input
    }
}

proc trace {title sink} {
    set path [clock_path $sink]
    puts "\n$title: $sink"
    puts [format "%-3s %-46s %-30s %-20s %4s %6s %7s %7s %7s %7s %7s %7s" lvl cell master "location um" fan "slew" "wire" "cell" "arrive" "len_um" "hpwl" "cap_pF"]
    set port [lindex $path 0]
    set previous [get_property [get_ports $port] arrival_max_rise]
    set port_net [get_full_name [get_nets -of_objects [get_ports $port]]]
    puts [format "%-3s %-46s %-30s %-20s %4d %6s %7s %7s %7.3f %7.0f %7.0f" 0 $port port "" \
        [llength [get_pins -of_objects [get_nets $port_net] -filter "direction == input"]] "" "" "" $previous \
        [wire_length $port_net] [hpwl $port_net]]
    set level 0
    set wire_total 0.0; set cell_total 0.0
    foreach {input output} [lrange $path 1 end-1] {
        incr level
        set cell [get_cells -of_objects [get_pins $input]]
        set name [get_full_name $cell]
        set in_arrival [get_property [get_pins $input] arrival_max_rise]
        set out_arrival [get_property [get_pins $output] arrival_max_rise]
        set net [get_nets -of_objects [get_pins $output]]
        set net_name [get_full_name $net]
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        set wire [expr {$in_arrival - $previous}]
        set delay [expr {$out_arrival - $in_arrival}]
        set wire_total [expr {$wire_total + $wire}]; set cell_total [expr {$cell_total + $delay}]
        puts [format "%-3d %-46s %-30s %-20s %4d %6.3f %7.3f %7.3f %7.3f %7.0f %7.0f %7.4f" $level $name \
            [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]] [location $name] $fanout \
            [get_property [get_pins $input] slew_max_rise] $wire $delay $out_arrival \
            [wire_length $net_name] [hpwl $net_name] [get_property $net capacitance]]
        set previous $out_arrival
    }
    set sink_pin [get_pins [lindex $path end]]
    set arrival [get_property $sink_pin arrival_max_rise]
    set wire [expr {$arrival - $previous}]
    set wire_total [expr {$wire_total + $wire}]
    set cell [get_cells -of_objects $sink_pin]
    puts [format "%-3s %-46s %-30s %-20s %4s %6.3f %7.3f %7s %7.3f" sink [get_full_name $cell] \
        [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]] [location [get_full_name $cell]] "" \
        [get_property $sink_pin slew_max_rise] $wire "" $arrival]
    puts [format "total: %d levels, cell delay %.3f ns, wire delay %.3f ns, arrival %.3f ns" $level $cell_total $wire_total $arrival]
    return $path
}

# latest and earliest clk_core sinks
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    lappend sinks [list $name [get_property $pin arrival_max_rise]]
}
set sinks [lsort -real -index 1 $sinks]
set latest [lindex $sinks end 0]
set late_path [trace "latest clk_core sink" $latest]

# nearest early sink: within 150 um of the latest one, the earliest arrival
set late_cell [$block findInst [get_full_name [get_cells -of_objects [get_pins $latest]]]]
set late_box [$late_cell getBBox]
set best ""
foreach entry $sinks {
    lassign $entry name arrival
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    set box [$inst getBBox]
    set distance [um [expr {abs([$box xMin] - [$late_box xMin]) + abs([$box yMin] - [$late_box yMin])}]]
    if {$distance < 150} { set best $name; break }
}
set early_path [trace "earliest clk_core sink within 150 um of it" $best]
set common 0
foreach a $late_path b $early_path { if {$a ne $b} break; incr common }
puts "\nThe two paths share [expr {($common - 1) / 2}] cells, up to [lindex $late_path [expr {$common - 1}]]"
trace "earliest clk_core sink overall" [lindex $sinks 0 0]

# per level of the clk_core tree: cells, fanout, cell and wire delay
puts "\nclk_core tree by level (level 1 is driven by the port)"
puts [format "%-5s %6s %8s %8s %9s %9s %9s %10s" level cells fanout "mean_out" "cell_ns" "wire_ns" "len_um" "masters"]
set frontier [list [get_full_name [get_nets -of_objects [get_ports clk_core]]]]
set level 0
while {[llength $frontier]} {
    incr level
    set next {}
    set count 0; set fanout_total 0; set delay_total 0.0; set wire_total 0.0; set length_total 0.0
    set masters {}
    foreach net_name $frontier {
        set net [get_nets $net_name]
        set driver_arrival ""
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { set driver_arrival [get_property $driver arrival_max_rise] }
        if {$driver_arrival eq ""} { set driver_arrival [get_property [get_ports clk_core] arrival_max_rise] }
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set output ""
            foreach edge [get_timing_edges -from $pin] {
                set to [get_property $edge to_pin]
                if {[get_property $edge sense] eq "positive_unate" && [get_property $to direction] eq "output"} { set output $to }
            }
            if {$output eq "" || [get_property [get_lib_cells -of_objects $cell] is_sequential] && ![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
            incr count
            dict incr masters [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]
            set in_arrival [get_property $pin arrival_max_rise]
            set out_net [get_nets -of_objects $output]
            set wire_total [expr {$wire_total + $in_arrival - $driver_arrival}]
            set delay_total [expr {$delay_total + [get_property $output arrival_max_rise] - $in_arrival}]
            set fanout_total [expr {$fanout_total + [llength [get_pins -of_objects $out_net -filter "direction == input"]]}]
            set length_total [expr {$length_total + [wire_length [get_full_name $out_net]]}]
            lappend next [get_full_name $out_net]
        }
    }
    if {!$count} break
    puts [format "%-5d %6d %8.1f %8s %9.3f %9.3f %9.0f  %s" $level $count [expr {$fanout_total / double($count)}] "" \
        [expr {$delay_total / $count}] [expr {$wire_total / $count}] [expr {$length_total / $count}] $masters]
    set frontier $next
}

# port and die
set bterm [$block findBTerm clk_core]
set box [$bterm getBBox]
set die [$block getDieArea]
puts [format "\nclk_core port at (%.1f, %.1f) um, die %.1f x %.1f um" [um [$box xMin]] [um [$box yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach clock {clk_sample clk_apb} {
    set box [[$block findBTerm $clock] getBBox]
    puts [format "%s port at (%.1f, %.1f) um" $clock [um [$box xMin]] [um [$box yMin]]]
}
foreach gate [get_cells -filter "ref_name =~ *sdlclkp*" *] {
    set name [get_full_name $gate]
    puts [format "clock gate %-32s at %s, CLK arrival %.3f ns, GCLK fanout %d" $name [location $name] \
        [get_property [get_pins $name/CLK] arrival_max_rise] \
        [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]]]
}

# hold and delay cells
set hold {}
set delay_cells {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {[string match hold* $name]} { dict incr hold $ref }
    if {[string match *dlygate* $ref] || [string match *clkdlybuf* $ref] || [string match *dlymetal* $ref]} { dict incr delay_cells "$ref [string match hold* $name]" }
}
puts "\ninstances named hold*: [tcl::mathop::+ {*}[dict values $hold]]"
dict for {ref count} $hold { puts "  $ref $count" }
puts "delay cells (master, named hold*):"
dict for {ref count} $delay_cells { puts "  $ref $count" }
