#!/usr/bin/env python3
"""Hold a placed hongze_caf DEF and the flow's settings to the floorplan and scan targets.

Checks: outline and utilization, the north-east keep-out, pin edges, macro placement,
scan chains (once stitched) and routing layers. Exits 1 if any check fails.
"""

import argparse
import re
import sys
from pathlib import Path

ASPECT = 1.4
UTILIZATION = 0.45
KEEPOUT_WIDTH = 0.15
KEEPOUT_HEIGHT = 0.20
MACRO_SPACING = 60.0
MIN_ROW_STRIP = 14.0
SRAM_GRID = 6.9
SRAM_GRID_OFFSET = 0.8
GRID_TOLERANCE = 0.5
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SUPPLY_LAYERS = {"met1", "met4", "met5"}

MACROS = {
    "u_capture_b_even": ("sky130_sram_2kbyte_1rw1r_32x512_8", "FS"),
    "u_capture_b_odd": ("sky130_sram_2kbyte_1rw1r_32x512_8", "FS"),
    "u_bank0": ("sky130_sram_1kbyte_1rw1r_32x256_8", "FS"),
    "u_bank1": ("sky130_sram_1kbyte_1rw1r_32x256_8", "FS"),
    "u_capture_a0": ("sky130_sram_2kbyte_1rw1r_32x512_8", "N"),
    "u_capture_a1": ("sky130_sram_2kbyte_1rw1r_32x512_8", "N"),
    "u_bank2": ("sky130_sram_1kbyte_1rw1r_32x256_8", "N"),
    "u_bank3": ("sky130_sram_1kbyte_1rw1r_32x256_8", "N"),
}
PIN_EDGES = [
    (r"^(sample_.*|clk_sample|rst_sample_n)$", "west"),
    (r"^result_.*$", "east"),
    (r"^(apb_.*|clk_core|rst_core_n|clk_apb|rst_apb_n|scan_.*)$", "south"),
]
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_sample", "clk_apb"]
BUFFERS = r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate\w*$|__clkdlybuf\w*$|__dlymetal\w*$"
INVERTERS = r"__(clk)?inv_\d+$|__bufinv_\d+$"


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failed += 1


def read_lef(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {}
            shapes = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))
                if rect:
                    shapes[pin.group(1)] = [float(v) for v in rect.groups()]
            cells.setdefault(name, {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
                "shapes": shapes,
            })
    return cells


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                             text, re.M):
        site, x, y, count, _, step = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, net, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        way = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        pins[unescape(name)] = {
            "net": unescape(net),
            "direction": way.group(1) if way else "INPUT",
            "special": "+ SPECIAL" in rest,
            "layers": set(re.findall(r"LAYER\s+(\w+)", rest)),
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
        }

    blockages = []
    for match in re.finditer(r"^\s*-\s+(LAYER\s+(\w+)|PLACEMENT)([^;]*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES"), re.M):
        kind = match.group(2) or "placement"
        if "SOFT" in match.group(3) or "PARTIAL" in match.group(3):
            kind = "soft"
        box = [int(v) / units for v in match.groups()[3:7]]
        blockages.append((kind, box))

    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, body = match.groups()
        head = re.split(r"\n\s*\+|\s\+\s", body, maxsplit=1)[0]
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set()
        points = []
        for element in re.finditer(r"(?:ROUTED|FIXED|NEW|COVER)\s+(\w+)([^N]*)", body):
            layers.add(element.group(1))
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", element.group(2)):
                points.append((element.group(1), int(x) / units, int(y) / units))
        nets[unescape(name)] = {"connections": connections, "layers": layers, "points": points}

    special = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
        name, body = match.groups()
        for element in re.finditer(r"(?:ROUTED|FIXED|NEW|COVER)\s+(\w+)\s+(\d+)(.*?)(?=(?:ROUTED|FIXED|NEW|COVER)\s|$)",
                                   body, re.S):
            layer, width, path = element.groups()
            shape = re.search(r"SHAPE\s+(\w+)", path)
            points = []
            last = (0, 0)
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
                last = point
            via = re.search(r"\)\s+([A-Za-z]\w+)\s*$", path.strip())
            special.append({
                "net": name, "layer": layer, "width": int(width) / units,
                "points": [(x / units, y / units) for x, y in points],
                "via": via.group(1) if via and not via.group(1).startswith("+") else None,
                "shape": shape.group(1) if shape else None,
            })
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "special": special}


def read_make_variable(path, name):
    value = None
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(.*)$", line)
        if match:
            value = match.group(1).strip()
    return value


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covers(outer, inner, tolerance=0.01):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def check_outline(report, design, cells, netlist):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    report.check("die aspect 1.4", abs(aspect - ASPECT) < 0.01, f"{die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, {aspect:.3f}")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    placed_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            continue
        width, height = cell["size"]
        if cell["class"].startswith("BLOCK"):
            macro_area += width * height
        elif not re.search(r"__(tapvpwrvgnd|fill|decap)", component["master"]):
            placed_area += width * height
    report.check("placed utilization below 100 %", placed_area + macro_area < core_area,
                 f"{100 * (placed_area + macro_area) / core_area:.1f} % of the core, macros included")

    if netlist:
        synthesized = 0.0
        pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", re.M)
        for master in pattern.findall(Path(netlist).read_text()):
            synthesized += cells[master]["size"][0] * cells[master]["size"][1]
        start = (synthesized + macro_area) / core_area
        report.check("starting utilization 45 %", abs(start - UTILIZATION) < 0.005,
                     f"{100 * start:.2f} % (synthesized cells and macros over the core)")
    return core


def check_keepout(report, design, cells):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    keepout = (die_x1 - KEEPOUT_WIDTH * (die_x1 - die_x0), die_y1 - KEEPOUT_HEIGHT * (die_y1 - die_y0), die_x1, die_y1)

    hard = [box for kind, box in design["blockages"] if kind == "placement"]
    report.check("keep-out placement blockage", any(covers(box, keepout, 0.5) for box in hard),
                 f"{keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f}")
    for layer in ["met1", "met2", "met3", "met4"]:
        boxes = [box for kind, box in design["blockages"] if kind == layer]
        report.check(f"keep-out routing blockage on {layer}", any(covers(box, keepout, 0.5) for box in boxes))

    inside = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or component["x"] is None:
            continue
        width, height = cell["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((component["x"], component["y"], component["x"] + width, component["y"] + height), keepout):
            inside.append(name)
    report.check("no cell in the keep-out", not inside, f"{len(inside)} found {inside[:3]}" if inside else "")

    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 2.72), keepout)]
    report.check("no row in the keep-out", not rows, f"{len(rows)} rows" if rows else "")

    wires = 0
    for element in design["special"]:
        half = element["width"] / 2
        for (x0, y0), (x1, y1) in zip(element["points"], element["points"][1:]):
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            if element["layer"] != "met5" and overlaps(box, keepout):
                wires += 1
        if element["via"] and element["points"]:
            x, y = element["points"][-1]
            if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
                wires += 1
    report.check("no supply wire below met5 in the keep-out", wires == 0, f"{wires} shapes" if wires else "")
    signal = sorted({name for name, net in design["nets"].items() for layer, x, y in net["points"]
                     if layer in ("met1", "met2", "met3", "met4")
                     and keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]})
    report.check("no signal wire in the keep-out", not signal, ", ".join(signal[:5]))
    return keepout


def check_pins(report, design, keepout):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        if pin["x"] <= die_x0 + 1:
            edge = "west"
        elif pin["x"] >= die_x1 - 1:
            edge = "east"
        elif pin["y"] <= die_y0 + 1:
            edge = "south"
        elif pin["y"] >= die_y1 - 1:
            edge = "north"
        else:
            edge = "inside"
        expected = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
        if expected is None or edge != expected:
            wrong.append(f"{name} on {edge}, wanted {expected}")
        elif name.startswith("result_") and pin["y"] >= keepout[1]:
            wrong.append(f"{name} beside the keep-out")
    report.check("every signal pin placed", not unplaced, ", ".join(unplaced[:5]))
    report.check("pins on their edges", not wrong, "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))


def check_macros(report, design, cells, core):
    found = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or not cell["class"].startswith("BLOCK"):
            continue
        for wrapper in MACROS:
            if re.search(rf"(^|\W){wrapper}(\W|$)", name):
                found.setdefault(wrapper, []).append((name, component))
    boxes = {}
    for wrapper, (master, orient) in MACROS.items():
        entries = found.get(wrapper, [])
        if len(entries) != 1:
            report.check(f"macro {wrapper}", False, f"{len(entries)} instances")
            continue
        name, component = entries[0]
        width, height = cells[master]["size"]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes[wrapper] = box
        report.check(f"macro {wrapper} {orient} and fixed",
                     component["master"] == master and component["orient"] == orient and component["status"] == "FIXED",
                     f"{component['master']} {component['orient']} {component['status']}")
        offset = (box[3] - SRAM_GRID_OFFSET) % SRAM_GRID
        offset = min(offset, SRAM_GRID - offset)
        report.check(f"macro {wrapper} top edge on the 6.9 um grid", offset <= GRID_TOLERANCE,
                     f"top {box[3]:.2f} um, {offset:.2f} um off")
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        report.check(f"macro {wrapper} inside the core, flush or 14 um clear",
                     all(gap > -0.01 and (gap < 0.5 or gap >= MIN_ROW_STRIP) for gap in gaps),
                     " ".join(f"{gap:.1f}" for gap in gaps))
    names = list(boxes)
    close = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            if max(dx, dy) < MACRO_SPACING - GRID_TOLERANCE:
                close.append(f"{first}-{second} {max(dx, dy):.1f}")
    report.check("60 um between macros", not close, ", ".join(close))


def check_chains(report, design, cells):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net_name, net in nets.items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = net_name

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        cell = cells.get(components.get(inst, {}).get("master"), {"pins": {}})
        return cell["pins"].get(pin, "INPUT")

    def driver(net_name):
        for inst, pin in nets.get(net_name, {"connections": []})["connections"]:
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_root(inst):
        net_name = net_of.get((inst, "CLK"))
        inversions = 0
        for _ in range(64):
            source = driver(net_name) if net_name else None
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin, inversions % 2
            master = components[cell]["master"]
            if re.search(INVERTERS, master):
                inversions += 1
                net_name = net_of.get((cell, "A"))
            elif re.search(BUFFERS, master):
                net_name = net_of.get((cell, "A"))
            elif re.search(r"__s?dlclkp", master):
                net_name = net_of.get((cell, "CLK"))
            else:
                return None
        return None

    def through_buffers(net_name, towards_loads):
        """Loads (or the driver) of a net, stepping over buffers and inverter pairs."""
        seen = set()
        frontier = [net_name]
        found = []
        while frontier:
            current = frontier.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, {"connections": []})["connections"]:
                if inst == "PIN":
                    found.append((inst, pin))
                    continue
                master = components[inst]["master"]
                if direction(inst, pin) == "OUTPUT":
                    continue
                if (re.search(BUFFERS, master) or re.search(INVERTERS, master)) and pin == "A":
                    frontier.append(net_of.get((inst, output_pin(inst))))
                else:
                    found.append((inst, pin))
        return found

    def output_pin(inst):
        pins = cells[components[inst]["master"]]["pins"]
        return next((pin for pin, way in pins.items() if way == "OUTPUT"), None)

    scan_flops = [name for name, c in components.items()
                  if cells.get(c["master"], {"pins": {}})["pins"].get("SCD")]
    stitched = [name for name in scan_flops if (name, "SCD") in net_of]
    if not stitched:
        report.check("scan chains", True, "not stitched in this database, not judged")
        return

    domain = {}
    falling = {}
    for name in scan_flops:
        root = clock_root(name)
        domain[name] = root[0] if root else None
        falling[name] = bool(root and root[1])

    def first_stage(name):
        source = driver(net_of.get((name, "D")))
        steps = 0
        while source and source[0] != "PIN" and steps < 8:
            master = components[source[0]]["master"]
            if re.search(r"__conb", master):
                # a reset synchronizer's first stage takes a constant one
                return source[1] == "HI"
            if re.search(BUFFERS, master):
                source = driver(net_of.get((source[0], "A")))
                steps += 1
                continue
            if source[0] in domain:
                return domain[source[0]] != domain[name]
            return False
        return False

    # output ports straight from flops, buffers and inverters aside
    loose = []
    for port, pin in design["pins"].items():
        if pin["special"] or pin["direction"] != "OUTPUT" or pin["net"] not in nets:
            continue
        source = driver(pin["net"])
        for _ in range(16):
            if not source or source[0] == "PIN":
                break
            master = components[source[0]]["master"]
            if not (re.search(BUFFERS, master) or re.search(INVERTERS, master)):
                break
            source = driver(net_of.get((source[0], "A")))
        if not source or source[0] == "PIN" or source[1] not in ("Q", "Q_N"):
            loose.append(port)
    report.check("output ports driven from flops", not loose, ", ".join(sorted(loose)[:5]))

    chained = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            report.check(f"scan chain {chain}", False, f"no port {port}")
            continue
        members = []
        net_name = design["pins"][port]["net"]
        problem = ""
        for _ in range(len(scan_flops) + 1):
            loads = [load for load in through_buffers(net_name, True) if load[1] == "SCD"]
            ends = [load for load in through_buffers(net_name, True) if load == ("PIN", f"scan_out[{chain}]")]
            if ends and not loads:
                break
            if len(loads) != 1:
                problem = f"{len(loads)} scan inputs after {members[-1] if members else port}"
                break
            flop = loads[0][0]
            if flop in chained or flop in members:
                problem = f"{flop} twice"
                break
            members.append(flop)
            net_name = net_of.get((flop, "Q"))
        crossing = sorted({domain.get(m) for m in members} - {clock})
        if not problem and crossing:
            problem = f"flops of {crossing}"
        if not problem and any(not falling[a] and falling[b] for a, b in zip(members, members[1:])):
            problem = "a falling-edge flop follows a rising-edge one"
        if not problem and members and first_stage(members[-1]):
            problem = f"ends on the first stage of a synchronizer, {members[-1]}"
        chained.update(members)
        report.check(f"scan chain {chain} on {clock}", not problem and bool(members),
                     problem or f"{len(members)} flops, {sum(falling[m] for m in members)} on the falling edge")
    left = [name for name in scan_flops if name not in chained]
    report.check("every scan flop in a chain", not left, f"{len(left)} left out, such as {left[:3]}" if left else "")


def check_layers(report, design, config):
    top = read_make_variable(config, "MAX_ROUTING_LAYER")
    report.check("MAX_ROUTING_LAYER is met4", top == "met4", str(top))
    allowed = set(SIGNAL_LAYERS[:SIGNAL_LAYERS.index("met4") + 1])
    high = sorted({name for name, net in design["nets"].items() if net["layers"] - allowed - {"*"}
                   and any(layer.startswith("met") for layer in net["layers"] - allowed)})
    report.check("signal wires on met1 to met4", not high, ", ".join(high[:5]))
    pins = sorted(name for name, pin in design["pins"].items() if not pin["special"] and pin["layers"] - allowed)
    report.check("signal pins on met1 to met4", not pins, ", ".join(pins[:5]))
    # via stacks from met1 to met4 leave enclosure patches (DRCFILL) on met2 and met3
    supply = sorted({element["layer"] for element in design["special"]
                     if len(element["points"]) > 1 and element["shape"] != "DRCFILL"} - SUPPLY_LAYERS)
    report.check("supply grid on met1, met4 and met5", not supply, ", ".join(supply))
    top_pins = [name for name, pin in design["pins"].items() if pin["special"]]
    report.check("supply pins on met5", bool(top_pins) and all(
        design["pins"][name]["layers"] == {"met5"} for name in top_pins), ", ".join(top_pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()
    core = check_outline(report, design, cells, args.netlist)
    keepout = check_keepout(report, design, cells)
    check_pins(report, design, keepout)
    check_macros(report, design, cells, core)
    check_chains(report, design, cells)
    check_layers(report, design, args.config)
    print(f"{report.failed} checks failed" if report.failed else "floorplan checks passed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
