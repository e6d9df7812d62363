#!/usr/bin/env python3
"""Redraw the obstructions of a block's LEF abstract as whole layers less the keep-out and the pins."""

import argparse
import re
import sys
from pathlib import Path

OBSTRUCTED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
KEEPOUT_LAYERS = ["met1", "met2", "met3", "met4"]


def fail(message):
    sys.exit(f"abstract_lef: {message}")


def layer_spacings(tech_lef):
    text = re.sub(r"#[^\n]*", "", Path(tech_lef).read_text())
    spacings = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        values = []
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "SPACING":
                values.append(float(words[1]))
            elif words[0] == "SPACINGTABLE":
                rows = " ".join(words).split("WIDTH")[1:]
                values += [max(float(value) for value in row.split()[1:]) for row in rows]
        if values:
            spacings[name] = max(values)
    return spacings


def read_keepout(path):
    lines = Path(path).read_text().split("\n")
    if not lines or not lines[0].startswith("units "):
        fail(f"{path}: no units line")
    units = int(lines[0].split()[1])
    boxes = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        layer, *numbers = line.split()
        if len(numbers) != 4:
            fail(f"{path}: cannot read '{line}'")
        boxes.setdefault(layer, []).append(tuple(int(value) for value in numbers))
    per_layer = [sorted(boxes.get(layer, [])) for layer in KEEPOUT_LAYERS]
    if not per_layer[0]:
        fail(f"{path}: the layout has no routing obstruction on {KEEPOUT_LAYERS[0]}")
    if any(layer_boxes != per_layer[0] for layer_boxes in per_layer):
        fail(f"{path}: the obstructions on {', '.join(KEEPOUT_LAYERS)} differ, so the keep-out is not one area")
    return units, per_layer[0]


def to_dbu(text, units):
    return round(float(text) * units)


def micron_text(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


# Each pin shape by layer, from the PORT parts of the PIN sections
def read_pins(lines, units):
    shapes = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "PORT":
            in_port = True
        elif in_port and words[0] == "END":
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            numbers = [to_dbu(value, units) for value in words[1:5]]
            shapes.setdefault(layer, []).append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                 max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
        elif in_port:
            fail(f"line {number}: pin {pin} has a shape that is not a rectangle: '{line.strip()}'")
    return shapes


# The die less the holes, as rectangles from slabs along one axis
def slab_rectangles(die, holes):
    edges = sorted({die[0], die[2]} | {value for hole in holes for value in (hole[0], hole[2])
                                       if die[0] < value < die[2]})
    rectangles = []
    open_spans = {}
    for start, end in zip(edges, edges[1:]):
        covering = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= start and hole[2] >= end)
        free = []
        low = die[1]
        for bottom, top in covering:
            if bottom > low:
                free.append((low, min(bottom, die[3])))
            low = max(low, top)
        if low < die[3]:
            free.append((low, die[3]))
        for span in list(open_spans):
            if span not in free:
                rectangles.append((open_spans.pop(span), span[0], start, span[1]))
        for span in free:
            open_spans.setdefault(span, start)
    rectangles += [(left, span[0], die[2], span[1]) for span, left in open_spans.items()]
    return rectangles


def obstruction_rectangles(die, holes):
    along_x = slab_rectangles(die, holes)
    flip = lambda box: (box[1], box[0], box[3], box[2])
    along_y = [flip(box) for box in slab_rectangles(flip(die), [flip(hole) for hole in holes])]
    return sorted(min(along_x, along_y, key=len), key=lambda box: (box[1], box[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract with every used layer closed over the die")
    parser.add_argument("--keepout", required=True, help="routing obstructions of the layout (flow/abstract.tcl)")
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing kept around each pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, keepout = read_keepout(args.keepout)
    lines = Path(args.lef).read_text().split("\n")
    text = "\n".join(lines)
    if not re.search(rf"DATABASE MICRONS {units}\b", text):
        fail(f"{args.lef}: units differ from the layout's {units} per micron")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{args.lef}: no SIZE")
    die = (0, 0, to_dbu(size.group(1), units), to_dbu(size.group(2), units))

    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{args.lef}: expected one OBS section, found {len(starts)}")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        fail(f"{args.lef}: OBS section has no END")
    pins = read_pins(lines[:start], units)

    spacings = layer_spacings(args.tech)
    obstruction = ["  OBS"]
    counts = []
    for layer in OBSTRUCTED_LAYERS:
        holes = list(keepout)
        if pins.get(layer):
            if layer not in spacings:
                fail(f"{args.tech}: no spacing for {layer}")
            # Each pin keeps the layer's widest spacing on every side, so that a wire of the chip can
            # reach it from the block's edge without coming too close to the obstruction.
            clearance = round(spacings[layer] * units)
            holes += [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
                      for x0, y0, x1, y1 in pins[layer]]
        boxes = obstruction_rectangles(die, holes)
        counts.append(f"{layer} {len(boxes)}")
        obstruction.append(f"    LAYER {layer} ;")
        obstruction += [f"     RECT  {' '.join(micron_text(value, units) for value in box)} ;" for box in boxes]
    obstruction.append("  END")

    Path(args.out).write_text("\n".join(lines[:start] + obstruction + lines[end + 1:]))
    print(f"abstract_lef: {args.out}: obstruction rectangles {', '.join(counts)}; "
          f"keep-out {' '.join(micron_text(value, units) for value in keepout[0])}"
          + (f" and {len(keepout) - 1} more" if len(keepout) > 1 else ""))


if __name__ == "__main__":
    main()
