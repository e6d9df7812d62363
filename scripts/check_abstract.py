#!/usr/bin/env python3
"""Hold the LEF abstract of hongze_caf to its final DEF and to the block's outline, pin and keep-out rules."""

import argparse
import re
import sys
from pathlib import Path

KEEPOUT_WIDTH = 0.15
KEEPOUT_HEIGHT = 0.20
KEEPOUT_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
PIN_RULES = [
    (r"^(sample_.*|clk_sample|rst_sample_n)$", "west", "met3"),
    (r"^result_.*$", "east", "met3"),
    (r"^(apb_.*|clk_core|rst_core_n|clk_apb|rst_apb_n|scan_.*)$", "south", "met2"),
]
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class ReadError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
        self.failed += not passed


def microns(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return "(" + " ".join(microns(value, units) for value in box) + ")"


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def edge_of(box, die):
    touches = [name for name, hit in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                      ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if hit]
    return touches[0] if len(touches) == 1 else ("none" if not touches else "+".join(touches))


# Area of the targets left uncovered, and one uncovered piece, by slabs along x
def uncovered(targets, covers):
    edges = sorted({value for box in targets + covers for value in (box[0], box[2])})
    area = 0
    example = None
    for start, end in zip(edges, edges[1:]):
        wanted = merge([(box[1], box[3]) for box in targets if box[0] <= start and box[2] >= end])
        if not wanted:
            continue
        covered = merge([(box[1], box[3]) for box in covers if box[0] <= start and box[2] >= end])
        for low, high in wanted:
            position = low
            for bottom, top in covered:
                if top <= position or bottom >= high:
                    continue
                if bottom > position:
                    area += (end - start) * (bottom - position)
                    example = example or (start, position, end, bottom)
                position = max(position, top)
            if position < high:
                area += (end - start) * (high - position)
                example = example or (start, position, end, high)
    return area, example


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def read_lef(path):
    text = Path(path).read_text()
    units_match = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not units_match:
        raise ReadError(f"{path}: no DATABASE MICRONS")
    units = int(units_match.group(1))
    macro = {"units": units, "pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    for number, line in enumerate(text.split("\n"), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "CLASS" and section is None:
            macro["class"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs"):
            numbers = [round(float(value) * units) for value in words[1:5]]
            box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif keyword == "END":
            section = {"port": "pin", "pin": None, "obs": None}.get(section, section)
            if len(words) > 1 and pin is not None and section is None:
                pin = None
        elif section in ("port", "obs"):
            raise ReadError(f"{path}:{number}: shape statement not read: '{line.strip()}'")
    for key in ("name", "class", "size"):
        if key not in macro:
            raise ReadError(f"{path}: no {key.upper()}")
    return macro


def read_def(path):
    design = {"pins": {}, "hard_blockages": [], "stripes": {}}
    section = None
    net = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("PINS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "PINS":
                statement += words
                if words[-1] == ";":
                    read_def_pin(statement, design)
                    statement = []
            elif section == "BLOCKAGES":
                statement += words
                if words[-1] == ";":
                    if statement[1] == "PLACEMENT" and "SOFT" not in statement and "PARTIAL" not in statement:
                        numbers = [int(value) for value in statement if re.fullmatch(r"-?\d+", value)]
                        design["hard_blockages"].append(tuple(numbers[:4]))
                    statement = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match and match.group(1) == SUPPLY_LAYER:
                    width = int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    elif x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        raise ReadError(f"{path}: diagonal stripe '{line.strip()}'")
                    design["stripes"].setdefault(net, []).append(box)
                elif SUPPLY_LAYER in words and "STRIPE" in words:
                    raise ReadError(f"{path}: supply stripe not read: '{line.strip()}'")
    for key in ("units", "die"):
        if key not in design:
            raise ReadError(f"{path}: no {key.upper()}")
    return design


def read_def_pin(words, design):
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": []}
    layers = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            layers.append((words[index + 1], tuple(numbers[:4])))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            a, b, c, d = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in layers:
                corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((x0, y0), (x1, y1))]
                pin["shapes"].append((layer, (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                                              max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))))
            layers = []
        index += 1
    if layers:
        raise ReadError(f"pin {name} has a shape without placement")
    design["pins"][name] = pin


def check_outline(report, lef, design, die_size):
    units = lef["units"]
    die = design["die"]
    report.check("units", design["units"] == units, f"LEF {units}, DEF {design['units']} per micron")
    report.check("class", lef["class"] == "BLOCK", lef["class"])
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("size as in the DEF", lef["size"] == (width, height),
                 f"LEF {microns(lef['size'][0], units)} x {microns(lef['size'][1], units)}, "
                 f"DEF {microns(width, units)} x {microns(height, units)}")
    if die_size:
        wanted = tuple(round(value * units) for value in die_size)
        report.check("size as the outline", lef["size"] == wanted,
                     f"{microns(wanted[0], units)} x {microns(wanted[1], units)}")


def check_signal_pins(report, lef, design):
    units = lef["units"]
    die = (0, 0) + lef["size"]
    lef_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    only_lef = sorted(lef_pins.keys() - def_pins.keys())
    only_def = sorted(def_pins.keys() - lef_pins.keys())
    report.check("signal pins as in the DEF", not only_lef and not only_def,
                 f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                 + (f"; only in the LEF {only_lef[:5]}, only in the DEF {only_def[:5]}" if only_lef or only_def else ""))
    moved, turned, misplaced, counts = [], [], [], {}
    for name, pin in sorted(lef_pins.items()):
        if name in def_pins:
            if sorted(pin["shapes"]) != sorted(def_pins[name]["shapes"]):
                moved.append(name)
            if pin["direction"] != def_pins[name]["direction"]:
                turned.append(f"{name} {pin['direction']} for {def_pins[name]['direction']}")
        rule = next(((edge, layer) for pattern, edge, layer in PIN_RULES if re.match(pattern, name)), None)
        for layer, box in pin["shapes"]:
            edge = edge_of(box, die)
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
            if rule != (edge, layer):
                wanted = f"{rule[0]} {rule[1]}" if rule else "no rule"
                misplaced.append(f"{name} on {edge} {layer} {box_text(box, units)}, wanted {wanted}")
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
    report.check("pin shapes as in the DEF", not moved, f"{len(moved)} differ: {', '.join(moved[:5])}" if moved else "")
    report.check("pin directions as in the DEF", not turned, ", ".join(turned[:5]))
    report.check("pins on their edges and layers", not misplaced,
                 "; ".join(misplaced[:5]) if misplaced
                 else ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items())))


def keepout_area(report, lef, design):
    units = lef["units"]
    width, height = lef["size"]
    rule = (round(width * (1 - KEEPOUT_WIDTH)), round(height * (1 - KEEPOUT_HEIGHT)), width, height)
    hard = [box for box in design["hard_blockages"]
            if box[0] <= rule[0] and box[1] <= rule[1] and box[2] >= rule[2] and box[3] >= rule[3]]
    report.check("keep-out in the DEF", len(hard) == 1,
                 f"{box_text(hard[0], units)} holds the rule's {box_text(rule, units)}" if len(hard) == 1
                 else f"{len(hard)} hard placement blockages hold the rule's {box_text(rule, units)}")
    return hard[0] if len(hard) == 1 else rule


def check_obstructions(report, lef, keepout, pin_margin):
    units = lef["units"]
    die = (0, 0) + lef["size"]
    pins_by_layer = {}
    for pin in lef["pins"].values():
        for layer, box in pin["shapes"]:
            pins_by_layer.setdefault(layer, []).append(box)
    inside = [f"{layer} {box_text(box, units)}" for layer in KEEPOUT_LAYERS
              for box in lef["obstructions"].get(layer, []) if overlap(box, keepout)]
    report.check("no obstruction on met1 to met4 in the keep-out", not inside,
                 f"{len(inside)} found: {'; '.join(inside[:5])}" if inside else "")
    pins_inside = [f"{layer} {box_text(box, units)}" for layer in KEEPOUT_LAYERS
                   for box in pins_by_layer.get(layer, []) if overlap(box, keepout)]
    report.check("no pin on met1 to met4 in the keep-out", not pins_inside, "; ".join(pins_inside[:5]))

    # Outside the keep-out every layer must be closed, except close around a pin of its own.
    targets = [(die[0], die[1], die[2], keepout[1]), (die[0], keepout[1], keepout[0], die[3])]
    for layer in KEEPOUT_LAYERS:
        boxes = lef["obstructions"].get(layer, [])
        openings = [grow(box, pin_margin) for box in pins_by_layer.get(layer, [])]
        area, example = uncovered(targets, boxes + openings)
        report.check(f"{layer} obstructed outside the keep-out", bool(boxes) and area == 0,
                     f"{len(boxes)} rectangles" if area == 0 else
                     f"{area / units ** 2:.3f} um2 open, such as {box_text(example, units)}")

    covered = [f"{layer} {box_text(pin, units)}" for layer, pins in pins_by_layer.items()
               for pin in pins if any(overlap(pin, box) for box in lef["obstructions"].get(layer, []))]
    report.check("no obstruction over a pin of its layer", not covered,
                 f"{len(covered)} pin shapes covered: {'; '.join(covered[:5])}" if covered else "")


def check_supply(report, lef, design):
    units = lef["units"]
    for net, use in SUPPLY_USE.items():
        pin = lef["pins"].get(net)
        if pin is None:
            report.check(f"{net} supply pin", False, "missing in the LEF")
            continue
        shapes = sorted(box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER)
        others = [layer for layer, box in pin["shapes"] if layer != SUPPLY_LAYER]
        report.check(f"{net} supply pin", pin["use"] == use and not others and shapes,
                     f"USE {pin['use']}, {len(shapes)} {SUPPLY_LAYER} rectangles, {len(others)} on other layers")
        def_pin = design["pins"].get(net, {"shapes": []})
        def_shapes = sorted(box for layer, box in def_pin["shapes"] if layer == SUPPLY_LAYER)
        report.check(f"{net} pin shapes as in the DEF", shapes == def_shapes,
                     f"{len(shapes)} in the LEF, {len(def_shapes)} in the DEF")
        # Patches over the macro supply vias widen a stripe locally and are part of the pin too.
        stripes = sorted(design["stripes"].get(net, []))
        long_ones = [box for box in stripes if box[2] - box[0] > box[3] - box[1]]
        patches = [box for box in stripes if box[2] - box[0] <= box[3] - box[1]]
        loose = [box for box in patches if not any(stripe[0] <= box[0] and box[2] <= stripe[2]
                                                   and box[1] < stripe[1] and stripe[3] < box[3]
                                                   for stripe in long_ones)]
        counted = f"{len(long_ones)} stripes" + (f" and {len(patches)} patches" if patches else "")
        report.check(f"{net} pins are its {SUPPLY_LAYER} stripes", bool(stripes) and shapes == stripes and not loose,
                     f"{counted} in the DEF" + ("" if shapes == stripes else
                     f"; first difference {box_text(next((a for a, b in zip(shapes, stripes) if a != b), (0, 0, 0, 0)), units)}")
                     + (f"; {len(loose)} patches across no stripe, such as {box_text(loose[0], units)}" if loose else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="outline in um")
    parser.add_argument("--pin-margin", type=float, default=1.0,
                        help="um around a pin that its own layer's obstruction may leave open")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ReadError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL reading: {error}")
        sys.exit(1)

    report = Report()
    check_outline(report, lef, design, args.die)
    check_signal_pins(report, lef, design)
    keepout = keepout_area(report, lef, design)
    check_obstructions(report, lef, keepout, round(args.pin_margin * lef["units"]))
    check_supply(report, lef, design)
    if report.failed:
        print(f"abstract check: {report.failed} failed")
        sys.exit(1)
    print("abstract check: all passed")


if __name__ == "__main__":
    main()
