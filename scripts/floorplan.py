#!/usr/bin/env python3
"""Derive the hongze_caf outline from the synthesized netlist and write the floorplan scripts.

The files written are generated: floorplan.mk (die and core for the flow), macros.tcl,
tapcell.tcl, pins.tcl and pdn.tcl, each sourced by one step of the flow.
"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.45
ASPECT = 1.4
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CORE_MARGIN_X = 22 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT

KEEPOUT_WIDTH = 0.15
KEEPOUT_HEIGHT = 0.20

MACRO_SPACING = 60.0
EDGE_CHANNEL = 40.0
MIN_ROW_STRIP = 14.0
KEEPOUT_CLEARANCE = 80.0
KEEPOUT_MARGIN = 1.0
SRAM_GRID = 6.9
SRAM_GRID_OFFSET = 0.8
LOWER_SHARE = 0.25
MACRO_HALO = 2.0
MOUTH_DEPTH = 40.0

CAPTURE = "sky130_sram_2kbyte_1rw1r_32x512_8"
BANK = "sky130_sram_1kbyte_1rw1r_32x256_8"

TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TAP_DISTANCE = 14
PIN_INVERTER = "sky130_fd_sc_hd__clkinv_16"
DRIVE_INVERTER = "sky130_fd_sc_hd__clkinv_16"
ISOLATING_BUFFER = "sky130_fd_sc_hd__buf_16"
PIN_INVERTER_REACH = 10.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def netlist_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    for master, _ in pattern.findall(Path(path).read_text()):
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return masters


def snap_down(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def snap_up(value, pitch, origin=0.0):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


def sram_top_down(top):
    return snap_down(top - SRAM_GRID_OFFSET, SRAM_GRID) + SRAM_GRID_OFFSET


def sram_top_up(top):
    return snap_up(top - SRAM_GRID_OFFSET, SRAM_GRID) + SRAM_GRID_OFFSET


def fixed_outline(width, height):
    core_width = snap_down(width - 2 * CORE_MARGIN_X, SITE_WIDTH)
    core_height = snap_down(height - 2 * CORE_MARGIN_Y, ROW_HEIGHT)
    return {
        "die": (0.0, 0.0, width, height),
        "core": (CORE_MARGIN_X, CORE_MARGIN_Y, CORE_MARGIN_X + core_width, CORE_MARGIN_Y + core_height),
    }


def derive_outline(cell_area, macro_area):
    core_area = (cell_area + macro_area) / UTILIZATION
    # die width = ASPECT * die height, core = die less the margins
    a = ASPECT
    b = -(2 * CORE_MARGIN_X + 2 * CORE_MARGIN_Y * ASPECT)
    c = 4 * CORE_MARGIN_X * CORE_MARGIN_Y - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = snap_up(ASPECT * die_height - 2 * CORE_MARGIN_X, SITE_WIDTH)
    core_height = snap_up(die_height - 2 * CORE_MARGIN_Y, ROW_HEIGHT)
    die_width = core_width + 2 * CORE_MARGIN_X
    die_height = core_height + 2 * CORE_MARGIN_Y
    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": (CORE_MARGIN_X, CORE_MARGIN_Y, CORE_MARGIN_X + core_width, CORE_MARGIN_Y + core_height),
        "target_core_area": core_area,
    }


def place_macros(outline, sizes):
    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    keepout = outline["keepout"]
    capture_width, capture_height = sizes[CAPTURE]
    bank_width, bank_height = sizes[BANK]

    # columns: capture macros west, spectrum banks east, the front-end column between
    west = core_x0 + (EDGE_CHANNEL if EDGE_CHANNEL >= MIN_ROW_STRIP else 0.0)
    east = core_x1 - (EDGE_CHANNEL if EDGE_CHANNEL >= MIN_ROW_STRIP else 0.0)
    columns = {
        "capture_west": snap_down(west, SITE_WIDTH, core_x0),
        "capture_east": snap_down(west + capture_width + MACRO_SPACING, SITE_WIDTH, core_x0),
        "bank_east": snap_down(east - bank_width, SITE_WIDTH, core_x0),
    }
    columns["bank_west"] = snap_down(columns["bank_east"] - MACRO_SPACING - bank_width, SITE_WIDTH, core_x0)
    front_end = (columns["capture_east"] + capture_width, columns["bank_west"])
    if front_end[1] - front_end[0] < MACRO_SPACING:
        sys.exit(f"floorplan: the front-end column is {front_end[1] - front_end[0]:.1f} um wide")

    # upper row: bank tops clear of the keep-out, capture macros on the same spine edge
    bank_top = sram_top_down(keepout[1] - KEEPOUT_CLEARANCE)
    spine_top = bank_top - bank_height
    capture_top = sram_top_up(spine_top + capture_height)
    if core_y1 - capture_top < MIN_ROW_STRIP:
        capture_top = core_y1
    upper_bank_y = bank_top - bank_height
    upper_capture_y = capture_top - capture_height

    # lower row: the rest is shared between the spine and the strip below
    rest = spine_top - core_y0 - capture_height
    lower_top = sram_top_down(core_y0 + LOWER_SHARE * rest + capture_height)
    lower_capture_y = lower_top - capture_height
    if lower_capture_y - core_y0 < MIN_ROW_STRIP:
        lower_capture_y = core_y0
        lower_top = core_y0 + capture_height
    lower_bank_y = lower_top - bank_height

    macros = [
        ("u_capture_b_even", CAPTURE, columns["capture_west"], upper_capture_y, "MX"),
        ("u_capture_b_odd", CAPTURE, columns["capture_east"], upper_capture_y, "MX"),
        ("u_bank0", BANK, columns["bank_west"], upper_bank_y, "MX"),
        ("u_bank1", BANK, columns["bank_east"], upper_bank_y, "MX"),
        ("u_capture_a0", CAPTURE, columns["capture_west"], lower_capture_y, "R0"),
        ("u_capture_a1", CAPTURE, columns["capture_east"], lower_capture_y, "R0"),
        ("u_bank2", BANK, columns["bank_west"], lower_bank_y, "R0"),
        ("u_bank3", BANK, columns["bank_east"], lower_bank_y, "R0"),
    ]
    for name, master, x, y, _ in macros:
        width, height = sizes[master]
        if x + width > keepout[0] and y + height > keepout[1]:
            sys.exit(f"floorplan: {name} reaches into the keep-out")
    outline["spine"] = (lower_top, spine_top)
    outline["front_end"] = front_end
    return macros


def tcl_number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_makefile(path, outline):
    die = " ".join(tcl_number(v) for v in outline["die"])
    core = " ".join(tcl_number(v) for v in outline["core"])
    path.write_text(
        "# Generated by scripts/floorplan.py\n"
        f"export DIE_AREA = {die}\n"
        f"export CORE_AREA = {core}\n")


def column_mouths(outline):
    west, east = outline["front_end"]
    spine_bottom, spine_top = outline["spine"]
    return [(west, spine_bottom, east, spine_bottom + MOUTH_DEPTH), (west, spine_top - MOUTH_DEPTH, east, spine_top)]


def write_macros(path, outline, macros):
    keepout = " ".join(tcl_number(v) for v in outline["keepout"])
    lines = [
        "# Generated by scripts/floorplan.py",
        "",
        "# Macros",
        "# Upper row mirrored and lower row upright, so that every read port 1 faces the spine.",
        "# Placed through the database, as place_macro would move them off the 6.9 um grid",
        "# that their top edges keep for routing.",
        "set block [ord::get_db_block]",
        "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
        "foreach {name master x y orientation} {",
    ]
    for name, master, x, y, orientation in macros:
        lines.append(f"    {name} {master} {tcl_number(x)} {tcl_number(y)} {orientation}")
    lines += [
        "} {",
        "    set pattern [string map [list NAME $name] {(^|\\W)NAME(\\W|$)}]",
        "    set found {}",
        "    foreach inst [$block getInsts] {",
        "        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {",
        "            lappend found $inst",
        "        }",
        "    }",
        "    if {[llength $found] != 1} {",
        "        error \"floorplan: [llength $found] instances of $master for $name\"",
        "    }",
        "    set inst [lindex $found 0]",
        "    $inst setOrient $orientation",
        "    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]",
        "    $inst setPlacementStatus FIRM",
        "}",
        "",
        "# Mouths of the front-end column",
        "# Wires between the spine and the strips beyond the macros run up and down the column, and",
        "# global routing overflowed where it opens into the spine and logic stood in their way. Soft",
        "# blockages keep global placement out of the spine next to each mouth. Repair and the tree",
        "# may still place cells there.",
        "foreach {x0 y0 x1 y1} {",
        *[f"    {' '.join(tcl_number(v) for v in mouth)}" for mouth in column_mouths(outline)],
        "} {",
        "    set mouth [odb::dbBlockage_create $block \\",
        "        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \\",
        "        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]",
        "    $mouth setSoft",
        "}",
        "",
        "# Keep-out",
        "# The process monitor sits above this corner: no cells and no wires on met1 to met4.",
        f"set keepout {{{keepout}}}",
        "lassign $keepout x0 y0 x1 y1",
        "set tech [ord::get_db_tech]",
        "odb::dbBlockage_create $block \\",
        "    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \\",
        "    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]",
        "foreach layer {met1 met2 met3 met4} {",
        "    odb::dbObstruction_create $block [$tech findLayer $layer] \\",
        "        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \\",
        "        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]",
        "}",
        "",
        "# Rows in the keep-out",
        "# Rows are cut back to its west edge, so taps, fill and met1 rails stay out of it. The row just",
        "# below is cut too: its upper rail lies on the keep-out's edge, and the obstruction would cut that",
        "# rail away under its cells.",
        "foreach row [$block getRows] {",
        "    set box [$row getBBox]",
        "    if {[$box yMax] < round(($y0 - 1.0) * $dbu) || [$box xMax] <= round($x0 * $dbu)} {",
        "        continue",
        "    }",
        "    set site [$row getSite]",
        "    set site_width [$site getWidth]",
        "    set sites [expr {(round($x0 * $dbu) - [$box xMin]) / $site_width}]",
        "    set name [$row getName]",
        "    set origin [$row getOrigin]",
        "    set orientation [$row getOrient]",
        "    odb::dbRow_destroy $row",
        "    if {$sites > 0} {",
        "        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \\",
        "            $orientation HORIZONTAL $sites $site_width",
        "    }",
        "}",
        "",
    ]
    path.write_text("\n".join(lines))


def write_tapcell(path):
    lines = [
        "# Generated by scripts/floorplan.py",
        "",
        "# Taps",
        f"cut_rows -halo_width_x {tcl_number(MACRO_HALO)} -halo_width_y {tcl_number(MACRO_HALO)}",
        f"tapcell -distance {TAP_DISTANCE} -tapcell_master {TAP_CELL}",
        "",
        "# Inverters at the SRAM address and mask pins",
        "# These pins allow 0.04 ns of slew between 10 and 90 %, or 0.03 ns as the cells measure it",
        f"# (20 to 80 %). Only a {PIN_INVERTER} within about {tcl_number(PIN_INVERTER_REACH)} um meets that, and only with a",
        "# sharp input, so each pin gets a fixed chain of a buffer, which hides the slew of the",
        "# logic before it, and two inverters, which keep the polarity. Repair leaves the chain alone.",
        f"set isolating_buffer {ISOLATING_BUFFER}",
        f"set drive_inverter {DRIVE_INVERTER}",
        f"set pin_inverter {PIN_INVERTER}",
        f"set reach {tcl_number(PIN_INVERTER_REACH)}",
        "source $::env(FLOW_SCRIPTS)/sram_pin_inverters.tcl",
        "",
    ]
    path.write_text("\n".join(lines))


def write_pins(path, outline):
    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    spine_bottom, spine_top = outline["spine"]
    front_west, front_east = outline["front_end"]
    middle = (front_west + front_east) / 2
    half = max((front_east - front_west) / 2, 250.0)
    south = (max(die_x0 + 20, middle - half), min(die_x1 - 20, middle + half))
    keepout = outline["keepout"]
    east_top = min(spine_top, keepout[1] - 20)
    lines = [
        "# Generated by scripts/floorplan.py",
        "",
        "# Sample ports, west, level with the spine",
        "set_io_pin_constraint -region "
        f"left:{tcl_number(spine_bottom)}-{tcl_number(spine_top)} -pin_names {{",
        "    clk_sample rst_sample_n",
        "    sample_a_valid sample_a_ready sample_a_data[*]",
        "    sample_b_valid sample_b_ready sample_b_data[*]",
        "}",
        "",
        "# Result port, east, below the keep-out",
        "set_io_pin_constraint -region "
        f"right:{tcl_number(spine_bottom)}-{tcl_number(east_top)} -pin_names {{",
        "    result_valid result_ready result_data[*]",
        "}",
        "",
        "# APB, clocks, resets and scan, south, under the front-end column",
        "set_io_pin_constraint -region "
        f"bottom:{tcl_number(south[0])}-{tcl_number(south[1])} -pin_names {{",
        "    clk_core rst_core_n clk_apb rst_apb_n",
        "    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]",
        "    apb_prdata[*] apb_pready apb_pslverr apb_irq",
        "    scan_en scan_mode scan_in[*] scan_out[*]",
        "}",
        "",
    ]
    path.write_text("\n".join(lines))


def write_pdn(path, outline):
    lines = [
        "# Generated by scripts/floorplan.py",
        "",
        "# Supply nets",
        "add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power",
        "add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}",
        "add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}",
        "add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground",
        "add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}",
        "add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# Standard-cell grid",
        "# met5 stripes cross the whole block and are its supply pins. met4 stripes stay in",
        "# the logic areas: the macros and the keep-out obstruct met4, and pdngen cuts them there.",
        "define_pdn_grid -name core -voltage_domains CORE -pins met5",
        "add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins",
        "add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57",
        "add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6",
        "add_pdn_connect -grid core -layers {met1 met4}",
        "add_pdn_connect -grid core -layers {met4 met5}",
        "",
        "# SRAMs",
        "# Their vccd1 and vssd1 rings run up met4 at both side edges; the met5 stripes land on them.",
        f"define_pdn_grid -name sram -voltage_domains CORE -macro -cells {{{CAPTURE} {BANK}}} \\",
        f"    -halo {{{' '.join([tcl_number(MACRO_HALO)] * 4)}}} -grid_over_boundary",
        "add_pdn_connect -grid sram -layers {met4 met5}",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="an outline fixed at RTL freeze, in place of the derived one")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    cell_area = 0.0
    macro_area = 0.0
    for master, count in masters.items():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[master]
        if master in (CAPTURE, BANK):
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    if masters.get(CAPTURE) != 4 or masters.get(BANK) != 4:
        sys.exit(f"floorplan: expected four of each SRAM, found {masters.get(CAPTURE)} and {masters.get(BANK)}")

    if args.die:
        outline = fixed_outline(*args.die)
    else:
        outline = derive_outline(cell_area, macro_area)
    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    # a little wider than the monitor's corner, so that rail ends and pin shapes stay clear
    keepout_x0 = snap_down(die_x1 * (1 - KEEPOUT_WIDTH) - KEEPOUT_MARGIN, SITE_WIDTH, CORE_MARGIN_X)
    keepout_y0 = snap_down(die_y1 * (1 - KEEPOUT_HEIGHT) - KEEPOUT_MARGIN, ROW_HEIGHT, CORE_MARGIN_Y)
    outline["keepout"] = (keepout_x0, keepout_y0, die_x1, die_y1)
    macros = place_macros(outline, sizes)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_makefile(out / "floorplan.mk", outline)
    write_macros(out / "macros.tcl", outline, macros)
    write_tapcell(out / "tapcell.tcl")
    write_pins(out / "pins.tcl", outline)
    write_pdn(out / "pdn.tcl", outline)

    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    summary = [
        f"cell area      {cell_area:12.0f} um2",
        f"macro area     {macro_area:12.0f} um2",
        f"utilization    {100 * (cell_area + macro_area) / core_area:12.1f} %",
        f"die            {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um "
        f"(aspect {(die_x1 - die_x0) / (die_y1 - die_y0):.3f})",
        f"core           {core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}",
        f"keep-out       {' '.join(f'{v:.2f}' for v in outline['keepout'])}",
        f"spine          {outline['spine'][0]:.2f} to {outline['spine'][1]:.2f}",
        f"front end      {outline['front_end'][0]:.2f} to {outline['front_end'][1]:.2f}",
    ]
    for name, master, x, y, orientation in macros:
        width, height = sizes[master]
        summary.append(f"{name:16s} {x:8.2f} {y:8.2f} {x + width:8.2f} {y + height:8.2f} {orientation}")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
