#!/usr/bin/env python3
"""Write the IR-drop feed points: both ends of every met5 supply stripe in the final DEF."""

import argparse
import os
import sys

LAYER = "met5"
WIRE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER"}


class SourceError(Exception):
    pass


# END lines and comments carry no semicolon
def statements(lines):
    text = []
    for line in lines:
        stripped = line.strip()
        if not text and (stripped.startswith("END ") or stripped.startswith("#") or not stripped):
            if stripped.startswith("END "):
                yield stripped.split()
            continue
        text.append(line)
        if stripped.endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        raise SourceError("DEF ends inside a statement")


def read_def(path):
    units = None
    core = None
    nets = {}
    with open(path) as handle:
        in_special = False
        for tokens in statements(handle):
            keyword = tokens[0]
            if in_special:
                if keyword == "END" and tokens[1:2] == ["SPECIALNETS"]:
                    break
                if keyword == "-":
                    name, use, wires = read_special_net(tokens)
                    nets[name] = (use, wires)
                continue
            if keyword == "UNITS":
                units = int(tokens[3])
            elif keyword == "ROW":
                core = extend_core(core, tokens)
            elif keyword == "SPECIALNETS":
                in_special = True
            elif keyword == "END" and tokens[1:2] == ["SPECIALNETS"]:
                break
        else:
            raise SourceError("no SPECIALNETS section")
    if units is None or core is None:
        raise SourceError("no UNITS or ROW before SPECIALNETS")
    return units, core, nets


# ROW name site x y orient DO columns BY rows STEP dx dy
def extend_core(core, tokens):
    x = int(tokens[3])
    columns = int(tokens[7])
    step = int(tokens[11]) if len(tokens) > 11 and tokens[10] == "STEP" else 0
    west, east = x, x + columns * step
    if core is None:
        return west, east
    return min(core[0], west), max(core[1], east)


def read_special_net(tokens):
    name = tokens[1]
    use = None
    wires = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            use = tokens[index + 1]
        elif token in WIRE_STARTS and index + 1 < len(tokens) and tokens[index + 1] not in ("+", ";"):
            index = read_wire(tokens, index + 1, wires)
            continue
        elif token == "RECT" and tokens[index + 1] == LAYER:
            numbers = [int(value) for value in tokens[index + 2:index + 10] if value not in ("(", ")")]
            wires.append(("rect", numbers))
        elif token == "POLYGON" and tokens[index + 1] == LAYER:
            raise SourceError(f"{name}: a {LAYER} polygon, which this script does not read")
        index += 1
    return name, use, wires


def read_wire(tokens, index, wires):
    layer = tokens[index]
    width = int(tokens[index + 1])
    index += 2
    points = []
    while index < len(tokens) and tokens[index] not in WIRE_STARTS and tokens[index] != ";":
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if token == "+":
            break
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            previous = points[-1] if points else None
            if previous is None and "*" in values[:2]:
                raise SourceError(f"{layer} wire starts with a repeated coordinate")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
            continue
        index += 1
    if layer == LAYER and len(points) > 1:
        wires.append(("path", width, points))
    return index


# Horizontal segments, merged where they touch on the same centre line. A run takes the width of its
# longest segment, so a local widening such as a patch over a via does not move the feed points.
# Any other shape must lie on a stripe and cross its centre line.
def stripes(name, wires):
    segments = []
    widenings = []
    for wire in wires:
        if wire[0] == "rect":
            x1, y1, x2, y2 = wire[1]
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if box[2] - box[0] > box[3] - box[1]:
                segments.append(((box[1] + box[3]) // 2, box[3] - box[1], box[0], box[2]))
            else:
                widenings.append(box)
            continue
        _, width, points = wire
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                segments.append((y1, width, min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                widenings.append((x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2)))
            else:
                raise SourceError(f"{name}: {LAYER} wire from ({x1} {y1}) to ({x2} {y2}) is not horizontal")
    merged = []
    for y, width, west, east in sorted(segments, key=lambda segment: (segment[0], segment[2])):
        last = merged[-1] if merged else None
        if last and last[0] == y and west <= last[3]:
            longest = last[4] if last[4][0] >= east - west else (east - west, width)
            merged[-1] = (y, longest[1], last[2], max(east, last[3]), longest)
        else:
            merged.append((y, width, west, east, (east - west, width)))
    merged = [(y, width, west, east) for y, width, west, east, _ in merged]
    for x1, y1, x2, y2 in widenings:
        if not any(y1 <= y <= y2 and west <= x1 and x2 <= east for y, _, west, east in merged):
            raise SourceError(f"{name}: {LAYER} shape from ({x1} {y1}) to ({x2} {y2}) lies on no horizontal stripe")
    return merged, len(widenings)


def feeds(nets, units, core):
    supplies = {name: wires for name, (use, wires) in nets.items() if use in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(net_use == use for net_use, _ in nets.values()):
            raise SourceError(f"no special net with USE {use}")
    problems = []
    result = {}
    for name in sorted(supplies):
        found, widenings = stripes(name, supplies[name])
        if not found:
            problems.append(f"{name}: no {LAYER} stripes")
            continue
        points = []
        for y, width, west, east in found:
            missed = [side for side, short in (("west", west > core[0]), ("east", east < core[1])) if short]
            if missed:
                edges = " and ".join(missed) + (" edges" if len(missed) > 1 else " edge")
                problems.append(f"{name}: {LAYER} stripe at y {y / units:.3f} um runs from x {west / units:.3f} "
                                f"to {east / units:.3f} um and misses the {edges} "
                                f"(core {core[0] / units:.3f} to {core[1] / units:.3f} um)")
                continue
            # The feed point is the centre of the stripe's end square, so it lies on the wire.
            inset = width // 2
            points.append((west + inset, y))
            points.append((east - inset, y))
        result[name] = (len(found), points, widenings)
    if problems:
        raise SourceError("\n".join(problems))
    return result


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def write_toml(path, def_path, result, units):
    lines = [f"# Generated by scripts/power_sources.py from {shown_path(def_path)}, do not edit",
             f"# IR-drop feed points at both ends of every {LAYER} supply stripe, where the chip's straps join",
             "[power]"]
    for name, (_, points, _) in result.items():
        lines.append(f"sources.{name} = [")
        lines.extend(f'  ["{LAYER}", {x / units:.3f}, {y / units:.3f}],' for x, y in points)
        lines.append("]")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("output", help="TOML file to write")
    arguments = parser.parse_args()

    try:
        units, core, nets = read_def(arguments.def_file)
        result = feeds(nets, units, core)
    except (SourceError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    write_toml(arguments.output, arguments.def_file, result, units)
    for name, (count, points, widenings) in result.items():
        widened = f", {widenings} local widenings" if widenings else ""
        print(f"{name}: {count} {LAYER} stripes, {len(points)} feeds{widened}")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
