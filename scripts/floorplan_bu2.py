#!/usr/bin/env python3
"""Floorplan of the derivative with two butterfly units.

Release 1.0's outline rule and macro arrangement, with the two butterfly units and their peak
trackers held side by side in the eastern spine, and the stripe plan of the derivative's grid.
The files written are generated, as floorplan.py's are.
"""

import argparse

import floorplan
import pdn_plan

UNITS = 2
LANES = 2 * UNITS
REGION_MARGIN = 60.0
CHANNEL_WIDEST = 100.0

original_write_macros = floorplan.write_macros


def unit_regions(outline):
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    spine_bottom, spine_top = outline["spine"]
    west = floorplan.snap_up(outline["front_end"][1] + REGION_MARGIN, floorplan.SITE_WIDTH, core_x0)
    east = floorplan.snap_down(core_x1 - REGION_MARGIN, floorplan.SITE_WIDTH, core_x0)
    bottom = spine_bottom + REGION_MARGIN
    top = spine_top - REGION_MARGIN
    width = (east - west) / UNITS
    regions = []
    for unit in range(UNITS):
        x0 = floorplan.snap_down(west + unit * width, floorplan.SITE_WIDTH, core_x0)
        x1 = floorplan.snap_down(west + (unit + 1) * width, floorplan.SITE_WIDTH, core_x0)
        regions.append((unit, x0, bottom, x1, top))
    return regions


def write_macros(path, outline, macros):
    original_write_macros(path, outline, macros)
    lines = [
        "",
        "# Butterfly units",
        "# Each unit and the peak trackers of its two lanes (2u and 2u + 1) sit in their own half of the",
        "# eastern spine, between the bank rows. The regions are inclusive: other logic may share them.",
        "# They stay 60 um clear of the macros and the column, where the crossbars and the sequencer",
        "# meet the bank pins; regions reaching the macro edges pushed that logic out of the spine.",
        "# A peak unit register of W bits over the lanes belongs to lane index / (W / lanes).",
        f"set lanes {LANES}",
        "set widths [dict create]",
        "foreach inst [$block getInsts] {",
        "    if {[regexp {^u_peak_unit\\.(\\w+)\\\\\\[([0-9]+)\\\\\\]} [$inst getName] -> base index]} {",
        "        if {![dict exists $widths $base] || [dict get $widths $base] <= $index} {",
        "            dict set widths $base [expr {$index + 1}]",
        "        }",
        "    }",
        "}",
        "",
        "# Registers of each unit: its butterfly, and the tracker registers of its lanes",
        "set owner [dict create]",
        "foreach inst [$block getInsts] {",
        "    set name [$inst getName]",
        "    if {[regexp {^u_fft_engine\\.g_butterfly\\\\\\[([0-9]+)\\\\\\]\\.} $name -> unit]} {",
        "        dict set owner $name $unit",
        "    } elseif {[regexp {^u_peak_unit\\.(\\w+)\\\\\\[([0-9]+)\\\\\\]} $name -> base index]} {",
        "        set width [dict get $widths $base]",
        "        if {$width % $lanes == 0} {",
        "            dict set owner $name [expr {$index / ($width / $lanes) / 2}]",
        "        }",
        "    }",
        "}",
        "",
        "# Logic of each unit: the cells in the fan-in of its registers, back to other registers,",
        "# that no other unit's registers reach. The placer would otherwise pull the registers into",
        "# the region and leave the logic between them outside.",
        "proc fanin_logic {inst} {",
        "    set found {}",
        "    set queue [list $inst]",
        "    set seen [dict create]",
        "    while {[llength $queue] > 0} {",
        "        set queue [lassign $queue current]",
        "        foreach iterm [$current getITerms] {",
        "            if {![$iterm isInputSignal]} {",
        "                continue",
        "            }",
        "            set net [$iterm getNet]",
        "            if {$net eq \"NULL\" || [$net getSigType] ne \"SIGNAL\"} {",
        "                continue",
        "            }",
        "            foreach driver [$net getITerms] {",
        "                if {![$driver isOutputSignal]} {",
        "                    continue",
        "                }",
        "                set cell [$driver getInst]",
        "                set master [$cell getMaster]",
        "                if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$cell getName]]} {",
        "                    continue",
        "                }",
        "                dict set seen [$cell getName] 1",
        "                lappend found $cell",
        "                lappend queue $cell",
        "            }",
        "        }",
        "    }",
        "    return $found",
        "}",
        "set logic_owner [dict create]",
        "dict for {name unit} $owner {",
        "    foreach cell [fanin_logic [$block findInst $name]] {",
        "        set cell_name [$cell getName]",
        "        if {![dict exists $owner $cell_name]} {",
        "            set shared [expr {[dict exists $logic_owner $cell_name] && [dict get $logic_owner $cell_name] != $unit}]",
        "            dict set logic_owner $cell_name [expr {$shared ? -1 : $unit}]",
        "        }",
        "    }",
        "}",
        "",
        "foreach {unit x0 y0 x1 y1} {",
    ]
    for unit, x0, y0, x1, y1 in unit_regions(outline):
        lines.append(f"    {unit} {' '.join(floorplan.tcl_number(v) for v in (x0, y0, x1, y1))}")
    lines += [
        "} {",
        "    set region [odb::dbRegion_create $block butterfly_$unit]",
        "    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \\",
        "        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]",
        "    $region setRegionType INCLUSIVE",
        "    set group [odb::dbGroup_create $region butterfly_$unit]",
        "    set registers 0",
        "    set logic 0",
        "    dict for {name owner_unit} $owner {",
        "        if {$owner_unit == $unit} {",
        "            $group addInst [$block findInst $name]",
        "            incr registers",
        "        }",
        "    }",
        "    dict for {name owner_unit} $logic_owner {",
        "        if {$owner_unit == $unit} {",
        "            $group addInst [$block findInst $name]",
        "            incr logic",
        "        }",
        "    }",
        "    if {$registers == 0 || $logic == 0} {",
        "        error \"floorplan: butterfly unit $unit has $registers registers and $logic logic cells\"",
        "    }",
        "    puts \"floorplan: butterfly unit $unit, $registers registers and $logic logic cells in $x0 $y0 $x1 $y1\"",
        "}",
        "",
        "# Channels between the macros of a row",
        "# The placer filled the 60 um channels between neighbouring macros with logic, and global",
        "# routing then overflowed where the upper banks' channel opens into the spine, on the wires",
        "# to the pins inside it. Soft blockages keep global placement out of each channel. The SRAM",
        "# pin drivers, repair and the tree may still place cells there.",
        "set macros {}",
        "foreach inst [$block getInsts] {",
        "    if {[[$inst getMaster] isBlock]} {",
        "        lappend macros [$inst getBBox]",
        "    }",
        "}",
        f"set widest_channel [expr {{round({floorplan.tcl_number(CHANNEL_WIDEST)} * $dbu)}}]",
        "set channels 0",
        "foreach west $macros {",
        "    foreach east $macros {",
        "        set gap [expr {[$east xMin] - [$west xMax]}]",
        "        set y0 [expr {max([$west yMin], [$east yMin])}]",
        "        set y1 [expr {min([$west yMax], [$east yMax])}]",
        "        if {$gap > 0 && $gap <= $widest_channel && $y1 > $y0} {",
        "            [odb::dbBlockage_create $block [$west xMax] $y0 [$east xMin] $y1] setSoft",
        "            incr channels",
        "        }",
        "    }",
        "}",
        "puts \"floorplan: $channels channels between macros kept free of global placement\"",
        "",
    ]
    with open(path, "a") as stream:
        stream.write("\n".join(lines))


def write_tapcell(path):
    original_write_tapcell(path)
    with open(path, "a") as stream:
        stream.write("\n".join([
            "",
            "# Diodes at the SRAM inputs of nets that reach two macros",
            "source $::env(FLOW_SCRIPTS)/bu2/sram_pin_diodes.tcl",
            "",
        ]))


original_write_tapcell = floorplan.write_tapcell


def write_pdn(path, outline):
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--lef", action="append", default=[])
    lef_paths = parser.parse_known_args()[0].lef
    sizes = floorplan.read_lef_sizes(lef_paths)
    macros = floorplan.place_macros(dict(outline), sizes)
    pdn_plan.write_pdn(path, outline, macros, sizes, lef_paths)


def checked_outline(core):
    fixed_outline = floorplan.fixed_outline

    def outline(width, height):
        result = fixed_outline(width, height)
        if any(abs(a - b) > 0.005 for a, b in zip(result["core"], core)):
            floorplan.sys.exit(f"floorplan: the die gives the core {result['core']}, not the frozen {tuple(core)}")
        return result
    return outline


if __name__ == "__main__":
    import sys
    if "--core" in sys.argv:
        index = sys.argv.index("--core")
        core = [float(value) for value in sys.argv[index + 1:index + 5]]
        del sys.argv[index:index + 5]
        if "--die" not in sys.argv or len(core) != 4:
            sys.exit("floorplan: --core needs four numbers and a --die")
        floorplan.fixed_outline = checked_outline(core)
    floorplan.write_macros = write_macros
    floorplan.write_tapcell = write_tapcell
    floorplan.write_pdn = write_pdn
    floorplan.main()
