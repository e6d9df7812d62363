"""Power grid of a floorplan whose met5 stripes never lie part-way over the end of a macro supply ring."""

import math
import re
import sys
from pathlib import Path

import floorplan

STRIPE_WIDTH = 1.6
STRIPE_PITCH = 27.2
STRIPE_OFFSET = 13.6
SHORTEST_PITCH = 20.0
PITCH_STEP = 0.4
OFFSET_STEP = 0.01

# via4 rule of the technology LEF (M4M5_PR): two cuts stacked along the ring need this much met4
# on each side of the stripe's centre line
CUT_SIZE = 0.8
CUT_PITCH = 1.6
MET4_ENCLOSURE = 0.19
PAIR_REACH = (CUT_PITCH + CUT_SIZE) / 2 + MET4_ENCLOSURE

SUPPLY_PINS = {"vccd1": "VDD", "vssd1": "VSS"}


def read_supply_pins(paths, masters):
    pins = {}
    for path in paths:
        macro = pin = layer = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters and words[1] not in pins else None
                if macro:
                    pins[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = {"use": None, "rects": []}
                pins[macro][words[1]] = pin
            elif pin is None:
                if words == ["END", macro]:
                    macro = None
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words == ["PORT"]:
                in_port = True
            elif in_port and words == ["END"]:
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] in ("POLYGON", "PATH") and layer == "met4":
                sys.exit(f"pdn_plan: a met4 {words[0]} in a pin of {macro} in {path}")
            elif in_port and words[0] == "RECT" and layer == "met4":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                pin["rects"].append(tuple(values[-4:]))
            elif words[0] == "END" and len(words) == 2 and words[1] in pins[macro]:
                pin = None
    missing = sorted(set(masters) - set(pins))
    if missing:
        sys.exit(f"pdn_plan: no LEF for {' '.join(missing)}")
    return pins


# Upright met4 shapes of the supply pins as placed: (instance, pin, net, y bottom, y top)
def supply_rings(macros, sizes, lef_paths):
    pins = read_supply_pins(lef_paths, {master for _, master, _, _, _ in macros})
    rings = []
    for name, master, x, y, orientation in macros:
        width, height = sizes[master]
        if orientation not in ("R0", "MX", "MY", "R180"):
            sys.exit(f"pdn_plan: {name} is placed {orientation}, which the plan does not read")
        flipped = orientation in ("MX", "R180")
        for pin_name, pin in pins[master].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            if pin_name not in SUPPLY_PINS:
                sys.exit(f"pdn_plan: supply pin {pin_name} of {master} is joined to no grid net")
            for x1, y1, x2, y2 in pin["rects"]:
                if y2 - y1 <= x2 - x1:
                    continue
                bottom, top = (height - y2, height - y1) if flipped else (y1, y2)
                rings.append((name, pin_name, SUPPLY_PINS[pin_name], y + bottom, y + top))
    if not rings:
        sys.exit("pdn_plan: no upright met4 supply ring in the macro LEFs")
    return rings


# The grid starts with VSS at the core's bottom edge plus the offset, and VDD follows half a pitch up.
def stripe_centres(net, offset, pitch, core):
    first = core[1] + offset + (pitch / 2 if net == "VDD" else 0.0)
    count = math.floor((core[3] - STRIPE_WIDTH / 2 - first) / pitch) + 1
    return [first + index * pitch for index in range(max(count, 0))]


# Clearance of a stripe from a ring end: positive where the stripe misses the ring, or lies on it
# far enough from the end for a centred pair of cuts; negative inside that band.
def clearance(centre, ring):
    _, _, _, bottom, top = ring
    below = max(bottom - STRIPE_WIDTH / 2 - centre, centre - (bottom + PAIR_REACH))
    above = max(top - PAIR_REACH - centre, centre - (top + STRIPE_WIDTH / 2))
    return min(below, above)


def worst_clearance(offset, pitch, core, rings):
    worst = (math.inf, None, None)
    for net in ("VSS", "VDD"):
        centres = stripe_centres(net, offset, pitch, core)
        for ring in rings:
            if ring[2] != net:
                continue
            for end in ring[3:]:
                index = round((end - centres[0]) / pitch)
                for centre in centres[max(index - 1, 0):index + 2]:
                    value = clearance(centre, ring)
                    if value < worst[0]:
                        worst = (value, centre, ring)
    return worst


def choose_stripes(outline, rings):
    core = outline["core"]
    pitch = STRIPE_PITCH
    while pitch >= SHORTEST_PITCH - 1e-9:
        best = None
        # the first stripe lies wholly inside the core
        for step in range(round(pitch / OFFSET_STEP)):
            offset = round(STRIPE_WIDTH / 2 + step * OFFSET_STEP, 2)
            value, centre, ring = worst_clearance(offset, pitch, core, rings)
            key = (round(value, 6), -abs(offset - STRIPE_OFFSET))
            if best is None or key > best[0]:
                best = (key, offset, value, centre, ring)
        if best[2] > 0:
            return pitch, best[1], best[2], best[3], best[4]
        pitch = round(pitch - PITCH_STEP, 2)
    sys.exit(f"pdn_plan: no met5 stripe offset keeps every stripe off the macro ring ends down to a pitch of "
             f"{SHORTEST_PITCH} um")


def write_pdn(path, outline, macros, sizes, lef_paths):
    rings = supply_rings(macros, sizes, lef_paths)
    pitch, offset, margin, centre, ring = choose_stripes(outline, rings)
    number = floorplan.tcl_number
    lines = [
        "# Generated by scripts/pdn_plan.py",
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
        f"# met5 offset {number(offset)} um at a pitch of {number(pitch)} um: every stripe stays at least "
        f"{margin:.2f} um clear",
        f"# of the ends of the {len(rings)} macro supply rings, either off the ring or on it with room for two "
        "via4 cuts.",
        f"# Nearest: {ring[0]} {ring[1]} ({number(ring[3])} to {number(ring[4])} um) and the {ring[2]} "
        f"stripe at y {number(centre)} um.",
        "define_pdn_grid -name core -voltage_domains CORE -pins met5",
        "add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins",
        "add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57",
        f"add_pdn_stripe -grid core -layer met5 -width {number(STRIPE_WIDTH)} -pitch {number(pitch)} "
        f"-offset {number(offset)} -starts_with GROUND",
        "add_pdn_connect -grid core -layers {met1 met4}",
        "add_pdn_connect -grid core -layers {met4 met5}",
        "",
        "# SRAMs",
        "# Their vccd1 and vssd1 rings run up met4 at both side edges; the met5 stripes land on them.",
        f"define_pdn_grid -name sram -voltage_domains CORE -macro -cells {{{floorplan.CAPTURE} {floorplan.BANK}}} \\",
        f"    -halo {{{' '.join([number(floorplan.MACRO_HALO)] * 4)}}} -grid_over_boundary",
        "add_pdn_connect -grid sram -layers {met4 met5}",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return pitch, offset, round(margin, 3)
