#!/usr/bin/env python3
"""Hold the met4, met5 and via4 currents of the sign-off IR-drop run to the DC current density limits."""

import argparse
import math
import os
import re
import sys
import tomllib

from layout_reader import CheckError, transform

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LOWER, UPPER = "met4", "met5"
WIRE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER"}
SHOWN_OVER = 10


# LEF: a block head such as "LAYER met4" has no semicolon, a statement inside a block has one
def lef_statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split("#")[0].split(";")
            for index, part in enumerate(parts):
                words = part.split()
                if words:
                    yield number, words, index < len(parts) - 1


def read_tech(path):
    units = None
    layers = []
    limits = {}
    vias = {}
    layer = via = cut = None
    for _, words, closed in lef_statements(path):
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "LAYER" and not closed and via is None:
            layer = words[1]
            layers.append([layer, None])
        elif layer and words[0] == "TYPE":
            layers[-1][1] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            single = closed and len(words) == 3 and words[1] == "AVERAGE"
            limits[layer] = float(words[2]) if single else None
        elif layer and words == ["END", layer]:
            layer = None
        elif words[0] == "VIA" and not closed:
            via = words[1]
            vias[via] = {}
        elif via and words[0] == "LAYER":
            cut = words[1]
        elif via and words[0] == "RECT":
            vias[via][cut] = vias[via].get(cut, 0) + 1
        elif via and words == ["END", via]:
            via = None
    if units is None:
        raise CheckError(f"{path}: no DATABASE MICRONS")
    order = [name for name, _ in layers]
    if LOWER not in order or UPPER not in order:
        raise CheckError(f"{path}: no {LOWER} or {UPPER} layer")
    between = [name for name, kind in layers[order.index(LOWER) + 1:order.index(UPPER)] if kind == "CUT"]
    if len(between) != 1:
        raise CheckError(f"{path}: no single cut layer between {LOWER} and {UPPER}")
    cut_layer = between[0]
    for name in (LOWER, UPPER, cut_layer):
        if limits.get(name) is None:
            raise CheckError(f"{path}: {name} has no single DCCURRENTDENSITY AVERAGE value")
    return units, set(order), limits, vias, cut_layer


def read_macros(paths):
    macros = {}
    for path in paths:
        name = macro = pin = layer = None
        in_port = False
        for number, words, closed in lef_statements(path):
            if words[0] == "MACRO":
                name = words[1]
                macro = macros[name] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            elif macro is None:
                continue
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = macro["pins"][words[1]] = {"name": words[1], "use": None, "rects": []}
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words == ["PORT"]:
                in_port = True
            elif in_port and words == ["END"]:
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                values = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(values) < 4:
                    raise CheckError(f"{path}:{number}: cannot read RECT")
                pin["rects"].append((layer, tuple(float(value) for value in values[-4:])))
            elif in_port and words[0] == "POLYGON" and layer in (LOWER, UPPER):
                raise CheckError(f"{path}:{number}: a {layer} pin polygon, which this script does not read")
            elif pin is not None and words == ["END", pin["name"]]:
                pin = None
            elif words == ["END", name]:
                macro = None
    for macro in macros.values():
        macro["pins"] = {pin: value for pin, value in macro["pins"].items() if value["use"] in ("POWER", "GROUND")}
    return macros


# DEF: END lines and comments carry no semicolon
def def_statements(handle):
    text = []
    for line in handle:
        stripped = line.strip()
        if not text and (not stripped or stripped.startswith("#") or stripped.startswith("END ")):
            if stripped.startswith("END "):
                yield stripped.split()
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        raise CheckError("DEF ends inside a statement")


def read_def(path, macros, tech_vias):
    units = None
    vias = {name: dict(cuts) for name, cuts in tech_vias.items()}
    placements = {}
    nets = {}
    section = None
    with open(path) as handle:
        for words in def_statements(handle):
            if words[0] == "END":
                if words[1:2] == ["SPECIALNETS"]:
                    break
                section = None
            elif section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                    if units is None:
                        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS before {section}")
            elif section == "VIAS":
                vias[words[1]] = def_via(words)
            elif section == "COMPONENTS" and words[2] in macros:
                status = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
                placements[words[1]] = (words[2], int(words[status + 2]), int(words[status + 3]), words[status + 5])
            elif section == "SPECIALNETS":
                nets[words[1]] = special_net(words, vias, units, path)
        else:
            raise CheckError(f"{path}: no END SPECIALNETS")
    for net in nets.values():
        add_macro_pins(net, placements, macros, units)
    return units, vias, nets


def def_via(words):
    if "VIARULE" in words:
        cut = words[words.index("LAYERS") + 2]
        rows, columns = (int(words[words.index("ROWCOL") + 1]), int(words[words.index("ROWCOL") + 2])) \
            if "ROWCOL" in words else (1, 1)
        return {cut: rows * columns}
    cuts = {}
    for index, word in enumerate(words):
        if word in ("RECT", "POLYGON"):
            cuts[words[index + 1]] = cuts.get(words[index + 1], 0) + 1
    return cuts


def special_net(words, vias, units, path):
    net = {"name": words[1], "use": None, "pins": [], "shapes": {LOWER: [], UPPER: []}, "vias": {}}
    head = words[:words.index("+")] if "+" in words else words
    net["pins"] = [(head[index + 1], head[index + 2]) for index, word in enumerate(head) if word == "("]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            net["use"] = words[index + 1]
        elif word in WIRE_STARTS and index + 1 < len(words) and words[index + 1] not in ("+", ";"):
            index = read_wire(words, index + 1, net, vias, units, path)
            continue
        elif word == "RECT" and words[index + 1] in (LOWER, UPPER):
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 10] if value not in ("(", ")"))
            net["shapes"][words[index + 1]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "rectangle"))
        elif word == "POLYGON" and words[index + 1] in (LOWER, UPPER):
            raise CheckError(f"{path}: a {words[index + 1]} polygon in {words[1]}, which this script does not read")
        index += 1
    return net


def read_wire(words, index, net, vias, units, path):
    layer = words[index]
    half = int(words[index + 1]) / 2
    index += 2
    points = []
    while index < len(words) and words[index] not in WIRE_STARTS and words[index] != ";":
        word = words[index]
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if word == "+":
            break
        if word == "(":
            values = words[index + 1:words.index(")", index)]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index += len(values) + 2
            continue
        if word not in vias or not points or words[index + 1:index + 2] == ["DO"]:
            raise CheckError(f"{path}: cannot read '{word}' in a {layer} wire of {net['name']}")
        if index + 1 < len(words) and words[index + 1] == "(":
            raise CheckError(f"{path}: a {layer} wire continues after via {word}")
        net["vias"].setdefault(points[-1], []).append(word)
        index += 1
    if layer in (LOWER, UPPER) and half > 0:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                shape = (x1 - half, min(y1, y2), x1 + half, max(y1, y2), f"stripe x {x1 / units:.3f}")
            elif y1 == y2:
                shape = (min(x1, x2), y1 - half, max(x1, x2), y1 + half, f"stripe y {y1 / units:.3f}")
            else:
                raise CheckError(f"{path}: a diagonal {layer} wire in {net['name']}")
            net["shapes"][layer].append(shape)
    return index


def add_macro_pins(net, placements, macros, units):
    for instance, pin in net["pins"]:
        for name, (master, x, y, orient) in placements.items():
            if instance not in ("*", name) or pin not in macros[master]["pins"]:
                continue
            macro = macros[master]
            for layer, (x1, y1, x2, y2) in macro["pins"][pin]["rects"]:
                if layer not in (LOWER, UPPER):
                    continue
                corners = [transform((cx + macro["origin"][0], cy + macro["origin"][1]), macro["size"], orient)
                           for cx, cy in ((x1, y1), (x2, y2))]
                xs = sorted(x + round(corner[0] * units) for corner in corners)
                ys = sorted(y + round(corner[1] * units) for corner in corners)
                net["shapes"][layer].append((xs[0], ys[0], xs[1], ys[1], f"pin {pin} of {name}"))


def read_currents(path, units, layers):
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise CheckError(f"{path} is empty")
    if not text.endswith("\n"):
        raise CheckError(f"{path} ends inside a line")
    lines = text.splitlines()
    if lines[0].split(",") != HEADER:
        raise CheckError(f"{path}: unexpected header '{lines[0][:100]}'")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 7 or fields[0] not in layers or fields[3] not in layers:
                raise ValueError
            values = [float(field) for field in fields[1:3] + fields[4:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line '{line[:100]}'") from None
        x0, y0, x1, y1 = (round(value * units) for value in values[:4])
        rows.append((fields[0], x0, y0, fields[3], x1, y1, abs(values[4])))
    if not rows:
        raise CheckError(f"{path} holds no current")
    return rows


def read_log(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for key, label, value in (("watts", "Total power", r"(\S+) W"), ("resistors", "Number of resistors", r"(\d+)")):
        match = re.search(rf"^{label}\s*:\s*{value}$", text, re.M)
        if not match:
            raise CheckError(f"{path}: no '{label}' line")
        found[key] = float(match.group(1))
    return found


def read_run(path, net, tech_units, units):
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf'^set ::so::net "{net}"$', text, re.M):
        raise CheckError(f"{path} is not the run for {net}")
    volts = re.search(r'^set ::so::volts "([\d.]+)"$', text, re.M)
    if not volts or float(volts.group(1)) <= 0:
        raise CheckError(f"{path}: no supply voltage")
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    boxes = re.findall(r'\[list "(\S+?)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1)) \
        if line else []
    if not boxes:
        raise CheckError(f"{path}: no ::so::sources")
    feeds = [(layer, *(round(int(value) * units / tech_units) for value in box)) for layer, *box in boxes]
    return feeds, float(volts.group(1))


# The widest drawn shape that holds the whole segment, found by its centre line.
def holder(shapes, cache, layer, x0, y0, x1, y1):
    vertical = x0 == x1
    key = (layer, vertical, x0 if vertical else y0)
    if key not in cache:
        cache[key] = [shape for shape in shapes[layer]
                      if (shape[0] <= x0 <= shape[2] if vertical else shape[1] <= y0 <= shape[3])]
    low, high = (min(y0, y1), max(y0, y1)) if vertical else (min(x0, x1), max(x0, x1))
    fits = [(across(shape, x0, y0, x1, y1), shape[4]) for shape in cache[key]
            if (shape[1] <= low and high <= shape[3] if vertical else shape[0] <= low and high <= shape[2])]
    return max(fits) if fits else None


def across(shape, x0, y0, x1, y1):
    if (x0, y0) == (x1, y1):
        return min(shape[2] - shape[0], shape[3] - shape[1])
    return shape[2] - shape[0] if x0 == x1 else shape[3] - shape[1]


def judge_net(name, net, rows, feeds, limits, vias, cut_layer, units):
    def um(value):
        return f"{value / units:.3f}"

    results = {LOWER: [], UPPER: [], cut_layer: [], "feed": []}
    misses = {}
    cache = {}
    via_current = {}
    feed_current = [0.0] * len(feeds)
    feed_edges = [0] * len(feeds)
    buckets = {}
    for number, (layer, x1, y1, x2, y2) in enumerate(feeds):
        for bucket in range(y1 // units, y2 // units + 1):
            buckets.setdefault((layer, bucket), []).append(number)

    def feed_of(layer, x, y):
        for number in buckets.get((layer, y // units), ()):
            _, x1, y1, x2, y2 = feeds[number]
            if x1 <= x <= x2 and y1 <= y <= y2:
                return number
        return None

    def miss(what, where):
        misses.setdefault(what, [0, where])[0] += 1

    placed = {spot: via for spot, names in net["vias"].items() for via in names if vias[via].get(cut_layer)}

    # segments, via edges and the current through each feed point's edge
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        feed0, feed1 = feed_of(layer0, x0, y0), feed_of(layer1, x1, y1)
        if feed0 != feed1:
            for feed in (feed0, feed1):
                if feed is not None:
                    feed_current[feed] += amperes
                    feed_edges[feed] += 1
        if layer0 not in (LOWER, UPPER) or layer1 not in (LOWER, UPPER):
            continue
        where = f"x {um(x0)} y {um(y0)} to x {um(x1)} y {um(y1)}"
        if layer0 == layer1:
            found = holder(net["shapes"], cache, layer0, x0, y0, x1, y1) if x0 == x1 or y0 == y1 else None
            if found is None:
                miss(f"{layer0} segments lie on no drawn {layer0} shape or run diagonally", where)
                continue
            width, label = found
            density = amperes * 1000 / (width / units)
            results[layer0].append((density / limits[layer0], f"{density:.3f} mA/um, {amperes * 1000:.3f} mA in "
                                    f"{um(width)} um, limit {limits[layer0]} mA/um, {where}, {label}",
                                    f"{amperes * 1000 / limits[layer0]:.3f} um of {layer0}"))
            continue
        (xl, yl), (xu, yu) = ((x0, y0), (x1, y1)) if layer0 == LOWER else ((x1, y1), (x0, y0))
        spot = next((spot for spot in ((xl, yu), (xu, yl), (xl, yl)) if spot in placed), None)
        if spot is None:
            miss(f"{cut_layer} edges match no placed via in the DEF", where)
            continue
        via_current[spot] = via_current.get(spot, 0.0) + amperes

    # The solver gives one edge to a placed via whatever its cut count, so the cuts share its current.
    centres = [((x1 + x2) // 2, (y1 + y2) // 2) for _, x1, y1, x2, y2 in feeds]
    for (x, y), via in placed.items():
        cuts = vias[via][cut_layer]
        if (x, y) not in via_current:
            miss(f"placed {cut_layer} vias of the DEF have no edge in the IR run", f"at x {um(x)} y {um(y)}")
            continue
        per_cut = via_current[(x, y)] * 1000 / cuts
        below = holder(net["shapes"], cache, LOWER, x, y, x, y)
        landing = below[1] if below else f"no drawn {LOWER}"
        nearest = min(centres, key=lambda centre: abs(centre[0] - x) + abs(centre[1] - y))
        distance = abs(nearest[0] - x) + abs(nearest[1] - y)
        results[cut_layer].append((per_cut / limits[cut_layer],
                                   f"{per_cut:.3f} mA per cut, {cuts} cut of {via}, limit {limits[cut_layer]} mA "
                                   f"per cut, at x {um(x)} y {um(y)} on {landing}, "
                                   f"nearest feed point x {um(nearest[0])} y {um(nearest[1])} ({um(distance)} um)",
                                   f"{math.ceil(per_cut * cuts / limits[cut_layer])} cuts"))

    for number, (layer, x1, y1, x2, y2) in enumerate(feeds):
        x, y = centres[number]
        found = holder(net["shapes"], cache, layer, x, y, x, y) if layer in (LOWER, UPPER) else None
        if not feed_edges[number] or found is None:
            miss("feed points have no edge in the IR run or no drawn shape", f"at x {um(x)} y {um(y)} on {layer}")
            continue
        amperes = feed_current[number]
        width, label = found
        density = amperes * 1000 / (width / units)
        results["feed"].append((density / limits[layer], f"{amperes * 1000:.3f} mA into {layer} of {um(width)} um, "
                                f"{density:.3f} mA/um, limit {limits[layer]} mA/um, at x {um(x)} y {um(y)}, {label}",
                                f"{amperes * 1000 / limits[layer]:.3f} um of {layer}"))
    problems = [f"{name}: {count} {what}, the first {where}" for what, (count, where) in misses.items()]
    return results, problems, sum(feed_current)


def read_project_feeds(path, units):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {net: {(layer, round(x * units), round(y * units)) for layer, x, y in points}
            for net, points in sources.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="IR-drop run folder of the sign-off command")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for power pins on met4 and met5")
    parser.add_argument("--sources", required=True, help="the project's feed points (TOML)")
    arguments = parser.parse_args()

    problems = []
    try:
        tech_units, layers, limits, tech_vias, cut_layer = read_tech(arguments.tech_lef)
        macros = read_macros(arguments.lef)
        units, vias, nets = read_def(arguments.def_file, macros, tech_vias)
        project_feeds = read_project_feeds(arguments.sources, units)
        supplies = sorted(name for name, net in nets.items() if net["use"] in ("POWER", "GROUND"))
        if not supplies:
            raise CheckError(f"{arguments.def_file}: no special net with USE POWER or GROUND")
        print(f"DEF units {units} per um, limits {LOWER} {limits[LOWER]} mA/um, {UPPER} {limits[UPPER]} mA/um, "
              f"{cut_layer} {limits[cut_layer]} mA per cut")
        over = 0
        worst = (0.0, "")
        for name in supplies:
            stem = os.path.join(arguments.ir, name)
            log = read_log(stem + ".log")
            feeds, volts = read_run(stem + ".tcl", name, tech_units, units)
            rows = read_currents(stem + ".current.csv", units, layers)
            if len(rows) != log["resistors"]:
                problems.append(f"{name}: {len(rows)} currents but {int(log['resistors'])} resistors in the log")
            # The sign-off run stretches a source box that covers no node of its solver along the stripe
            # to the nearest node, so each box must hold exactly one of the project's feed points.
            points = project_feeds.get(name, set())
            holding = [[point for point in points if point[0] == layer and x1 <= point[1] <= x2 and y1 <= point[2] <= y2]
                       for layer, x1, y1, x2, y2 in feeds]
            held = {point for found in holding for point in found}
            if any(len(found) != 1 for found in holding) or held != points:
                problems.append(f"{name}: the IR run's {len(feeds)} feed boxes do not hold the "
                                f"{len(points)} feed points of {arguments.sources} one each")
            stretched = sum(1 for layer, x1, y1, x2, y2 in feeds if x2 - x1 != y2 - y1)
            if stretched:
                print(f"{name}: {stretched} feed boxes stretched along their stripe by the sign-off run")
            results, net_problems, fed = judge_net(name, nets[name], rows, feeds, limits, vias, cut_layer, units)
            problems.extend(net_problems)
            expected = log["watts"] / volts
            if abs(fed - expected) > 0.01 * expected:
                problems.append(f"{name}: the feed points carry {fed * 1000:.2f} mA, but the log's power "
                                f"gives {expected * 1000:.2f} mA")
            for kind, judged in results.items():
                noun = "feed points" if kind == "feed" else ("vias" if kind == cut_layer else "segments")
                if not judged:
                    problems.append(f"{name} {kind}: no {noun} judged")
                    continue
                judged.sort(key=lambda item: -item[0])
                print(f"{name} {kind}: worst ratio {judged[0][0]:.3f} ({judged[0][1]}); {len(judged)} {noun} judged")
                if kind == "feed":
                    print(f"{name} feed: {fed * 1000:.2f} mA in all, {expected * 1000:.2f} mA from the log's power")
                high = [item for item in judged if item[0] > 1.0]
                for ratio, text, need in high[:SHOWN_OVER]:
                    print(f"OVER {name} {kind} ratio {ratio:.3f} ({text}); needs at least {need}")
                if len(high) > SHOWN_OVER:
                    print(f"OVER {name} {kind}: {len(high) - SHOWN_OVER} more")
                over += len(high)
                worst = max(worst, (judged[0][0], f"{name} {kind}"))
    except (CheckError, OSError, KeyError, ValueError, IndexError, StopIteration, tomllib.TOMLDecodeError) as error:
        print(f"FAIL current density: cannot run: {str(error) or type(error).__name__}")
        return 2

    for problem in problems:
        print(f"FAIL {problem}")
    if problems or over:
        print(f"FAIL current density: {over} over the limit, {len(problems)} other problems, "
              f"worst ratio {worst[0]:.3f} ({worst[1]})")
        return 1
    print(f"PASS current density: worst ratio {worst[0]:.3f} ({worst[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
