#!/usr/bin/env python3
"""Hold release 1.2 to its metal-only change: a two-cut via4 and a met5 patch at each listed macro supply crossing."""

import argparse
import re
import sys
from collections import Counter

from layout_reader import CheckError, transform, unescape

LOWER, UPPER = "met4", "met5"
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS"}
HEADERS_WITHOUT_SEMICOLON = {"PROPERTYDEFINITIONS"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER"}
NET_OPTIONS = {"USE", "VOLTAGE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE",
               "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
VIA_OPTIONS = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN",
               "RECT", "POLYGON", "MASK"}
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 10
COMMENT = re.compile(r"(^|\s)#.*")
NUMBER = r"-?\d+(?:\.\d+)?"


def um(value, units):
    return f"{value / units:.3f}"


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
    layers = []
    rules = {}
    vias = {}
    layer = via = via_layer = None
    for number, words, closed in lef_statements(path):
        if words[0] == "LAYER" and not closed and via is None:
            layer = words[1]
            layers.append([layer, None])
        elif layer is not None:
            if words[0] == "TYPE":
                layers[-1][1] = words[1]
            elif words[0] == "ENCLOSURE":
                rules.setdefault(layer, []).append((number, words))
            elif words == ["END", layer]:
                layer = None
        elif words[0] == "VIA" and not closed:
            via = words[1]
            vias[via] = {"layers": {}, "polygons": set()}
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
            vias[via]["layers"].setdefault(via_layer, [])
        elif via is not None and words[0] == "RECT":
            values = [float(word) for word in words[1:] if re.fullmatch(NUMBER, word)]
            if len(values) != 4:
                raise CheckError(f"{path}:{number}: cannot read RECT of via {via}")
            vias[via]["layers"][via_layer].append(tuple(values))
        elif via is not None and words[0] == "POLYGON":
            vias[via]["polygons"].add(via_layer)
        elif via is not None and words == ["END", via]:
            via = None

    kinds = dict(layers)
    order = [name for name, _ in layers]
    if LOWER not in order or UPPER not in order:
        raise CheckError(f"{path}: no {LOWER} or {UPPER} layer")
    between = [name for name in order[order.index(LOWER) + 1:order.index(UPPER)] if kinds[name] == "CUT"]
    if len(between) != 1:
        raise CheckError(f"{path}: no single cut layer between {LOWER} and {UPPER}")
    cut_layer = between[0]

    # via4 enclosure rules, read only in their plain form
    enclosure = {}
    for number, words in rules.get(cut_layer, []):
        sides = ["BELOW", "ABOVE"] if words[1] not in ("BELOW", "ABOVE") else [words[1]]
        values = words[1:] if len(sides) == 2 else words[2:]
        if len(values) != 2 or not all(re.fullmatch(NUMBER, value) for value in values):
            raise CheckError(f"{path}:{number}: an ENCLOSURE rule of {cut_layer} that this check does not read: "
                             f"{' '.join(words)}")
        for side in sides:
            if side in enclosure:
                raise CheckError(f"{path}:{number}: a second ENCLOSURE {side} rule for {cut_layer}")
            enclosure[side] = tuple(float(value) for value in values)
    if set(enclosure) != {"BELOW", "ABOVE"}:
        raise CheckError(f"{path}: {cut_layer} has no ENCLOSURE BELOW and ABOVE rules")
    return {"kinds": kinds, "cut": cut_layer, "vias": vias,
            "enclosure": {LOWER: enclosure["BELOW"], UPPER: enclosure["ABOVE"]}}


def read_macros(paths):
    macros = {}
    for path in paths:
        name = macro = pin = layer = None
        in_port = False
        for number, words, closed in lef_statements(path):
            if words[0] == "MACRO":
                name = words[1]
                macro = macros[name] = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
            elif macro is None:
                continue
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif pin is None and words[0] == "PIN":
                pin = macro["pins"][words[1]] = {"name": words[1], "use": None, "rects": []}
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words == ["PORT"]:
                in_port = True
                layer = None
            elif in_port and words == ["END"]:
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                values = [float(word) for word in words[1:] if re.fullmatch(NUMBER, word)]
                if len(values) < 4:
                    raise CheckError(f"{path}:{number}: cannot read RECT")
                pin["rects"].append((layer, tuple(values[-4:])))
            elif in_port and words[0] in ("POLYGON", "PATH") and layer in (LOWER, UPPER):
                raise CheckError(f"{path}:{number}: a {layer} {words[0]} in pin {pin['name']}, which this check "
                                 "does not read")
            elif pin is not None and words == ["END", pin["name"]]:
                pin = None
            elif pin is None and words == ["END", name]:
                macro = None
    if not macros:
        raise CheckError("no macro in the LEF files")
    return macros


# DEF statements with the line each starts on; END lines and PROPERTYDEFINITIONS carry no semicolon
def statements(path):
    with open(path) as handle:
        tokens = []
        start = 0
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = COMMENT.sub("", line)
            if ";" in line:
                line = line.replace(";", " ; ")
            words = line.split()
            if not words:
                continue
            plain = words.count(";") == (1 if words[-1] == ";" else 0)
            if plain and (tokens or (words[0] != "END" and words[0] not in HEADERS_WITHOUT_SEMICOLON)):
                if not tokens:
                    start = number
                tokens.extend(words)
                if words[-1] == ";":
                    yield start, tokens
                    tokens = []
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if not tokens:
                    start = number
                    if word == "END":
                        if index + 1 >= len(words):
                            raise CheckError(f"{path}:{number}: END without a name")
                        yield number, ["END", words[index + 1]]
                        index += 2
                        continue
                    if word in HEADERS_WITHOUT_SEMICOLON:
                        yield number, [word]
                        index += 1
                        continue
                tokens.append(word)
                if word == ";":
                    yield start, tokens
                    tokens = []
                index += 1
        if tokens:
            raise CheckError(f"{path} ends inside the statement that starts at line {start}")


class Layout:
    def __init__(self, path, label):
        self.path = path
        self.label = label
        self.units = None
        self.vias = {}
        self.via_tokens = {}
        self.placements = {}
        self.pins = []
        self.nets = {}
        self.net_order = []


def section_statements(stream, name, layout):
    for line, words in stream:
        if words[0] == "END":
            if words[1] != name:
                raise CheckError(f"{layout.path}:{line}: END {words[1]} inside {name}")
            return
        yield line, words
    raise CheckError(f"{layout.path} ends inside {name}")


def identify(words):
    return f"{words[0]} {words[1]}" if words[0] == "-" and len(words) > 1 else words[0]


def first_difference(name, before, after):
    (line_b, words_b), (line_a, words_a) = before, after
    index = next((i for i, (x, y) in enumerate(zip(words_b, words_a)) if x != y), min(len(words_b), len(words_a)))
    start = max(0, index - 6)
    return (f"{name}: first difference in '{identify(words_b)}', the statement at line {line_b} of the before-DEF "
            f"and line {line_a} of the after-DEF: '{' '.join(words_b[start:index + 6])}' against "
            f"'{' '.join(words_a[start:index + 6])}'")


def compare_section(name, streams, layouts, problems, on_pair=None):
    generators = [section_statements(stream, name, layout) for stream, layout in zip(streams, layouts)]
    found = None
    while True:
        before, after = next(generators[0], None), next(generators[1], None)
        if before is None and after is None:
            break
        if before is None or after is None:
            ended, going = ("before", after) if before is None else ("after", before)
            if found is None:
                found = (f"{name}: the {ended}-DEF's section ends while the other goes on with "
                         f"'{' '.join(going[1][:8])}' at line {going[0]}")
            for _ in generators[0 if before is not None else 1]:
                pass
            break
        allowed = on_pair(before, after) if on_pair else False
        if before[1] != after[1] and not allowed and found is None:
            found = first_difference(name, before, after)
    if found:
        problems.append(found)


def options(words, path, line, known):
    fields = []
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{path}:{line}: cannot read '{' '.join(words[index:index + 6])}'")
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        if words[index + 1] not in known:
            raise CheckError(f"{path}:{line}: unknown option + {words[index + 1]}")
        fields.append(words[index + 1:end])
        index = end
    return fields


def points_of(words):
    values = [word for word in words if word not in ("(", ")")]
    return [(int(values[index]), int(values[index + 1])) for index in range(0, len(values) - 1, 2)]


# VIAS: generated vias give their cut array, fixed vias their cut rectangles, relative to the via point
def read_via(words, line, layout, tech):
    if words[0] != "-" or words[-1] != ";":
        raise CheckError(f"{layout.path}:{line}: cannot read via '{' '.join(words[:6])}'")
    name = words[1]
    fields = options(words[2:-1], layout.path, line, VIA_OPTIONS)
    keys = [field[0] for field in fields]
    via = {"name": name, "layers": set(), "cut": None, "cuts": None}
    if "VIARULE" in keys:
        value = {field[0]: field[1:] for field in fields}
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if key not in value:
                raise CheckError(f"{layout.path}:{line}: via {name} has no {key}")
        bottom, cut, top = value["LAYERS"]
        via.update(layers={bottom, cut, top}, cut=cut)
        if "PATTERN" in value:
            if cut == tech["cut"]:
                raise CheckError(f"{layout.path}:{line}: via {name} has a PATTERN, which this check does not read")
            return via
        width, height = (int(word) for word in value["CUTSIZE"])
        space_x, space_y = (int(word) for word in value["CUTSPACING"])
        rows, columns = (int(word) for word in value.get("ROWCOL", ["1", "1"]))
        shift_x, shift_y = (int(word) for word in value.get("ORIGIN", ["0", "0"]))
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        cuts = []
        for row in range(rows):
            for column in range(columns):
                x1 = shift_x - span_x / 2 + column * (width + space_x)
                y1 = shift_y - span_y / 2 + row * (height + space_y)
                cuts.append((x1, y1, x1 + width, y1 + height))
        via["cuts"] = cuts
        return via
    shapes = {}
    polygons = set()
    for field in fields:
        if field[0] == "RECT":
            corners = points_of(field[2:])
            if len(corners) != 2:
                raise CheckError(f"{layout.path}:{line}: cannot read a RECT of via {name}")
            (x1, y1), (x2, y2) = corners
            shapes.setdefault(field[1], []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif field[0] == "POLYGON":
            polygons.add(field[1])
        elif field[0] != "MASK":
            raise CheckError(f"{layout.path}:{line}: via {name} mixes + {field[0]} into a fixed via")
    return fixed_via(name, shapes, polygons, tech, f"{layout.path}:{line}")


def fixed_via(name, shapes, polygons, tech, where):
    layers = set(shapes) | polygons
    cuts = [layer for layer in layers if tech["kinds"].get(layer) == "CUT"]
    via = {"name": name, "layers": layers, "cut": cuts[0] if len(cuts) == 1 else None, "cuts": None}
    if tech["cut"] in cuts and (len(cuts) != 1 or tech["cut"] in polygons):
        raise CheckError(f"{where}: via {name} has {tech['cut']} shapes that this check does not read")
    if via["cut"]:
        via["cuts"] = shapes.get(via["cut"], [])
    return via


def tech_vias(tech, units):
    vias = {}
    for name, via in tech["vias"].items():
        shapes = {layer: [tuple(round(value * units) for value in rect) for rect in rects]
                  for layer, rects in via["layers"].items()}
        vias[name] = fixed_via(name, shapes, via["polygons"], tech, "technology LEF")
    return vias


# PINS: the port shapes of a pin in absolute coordinates
def read_pin(words, line, layout):
    if words[0] != "-" or words[-1] != ";":
        raise CheckError(f"{layout.path}:{line}: cannot read pin '{' '.join(words[:6])}'")
    pin = {"name": words[1], "line": line, "head": [], "ports": [], "net": None, "use": None}
    port = None
    for field in options(words[2:-1], layout.path, line, PIN_OPTIONS | {"PORT", "LAYER", "POLYGON", "VIA"} |
                         WIRE_STATUS):
        key = field[0]
        if key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            continue
        if key in PIN_OPTIONS:
            pin["head"].append(tuple(field))
            if key == "NET":
                pin["net"] = unescape(field[1])
            elif key == "USE":
                pin["use"] = field[1]
            continue
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        if key in WIRE_STATUS:
            (x, y), = points_of(field[1:-1])
            if field[-1] not in ORIENTS:
                raise CheckError(f"{layout.path}:{line}: pin {pin['name']} has no orientation")
            port["place"] = (key, x, y, field[-1])
        else:
            port["shapes"].append(tuple(field))
    for port in pin["ports"]:
        if port["place"] is None:
            raise CheckError(f"{layout.path}:{line}: a port of pin {pin['name']} is not placed")
        port["absolute"] = Counter(absolute_shape(shape, port["place"], layout, line) for shape in port["shapes"])
    return pin


def absolute_shape(shape, place, layout, line):
    if shape[0] != "LAYER":
        return ("raw",) + shape
    corners = points_of(shape[2:])
    rest = [word for word in shape[2:] if word in ("MASK", "SPACING", "DESIGNRULEWIDTH")]
    if len(corners) != 2 or rest:
        raise CheckError(f"{layout.path}:{line}: a pin shape that this check does not read: {' '.join(shape)}")
    _, x, y, orient = place
    moved = [transform(corner, (0, 0), orient) for corner in corners]
    xs = sorted(x + corner[0] for corner in moved)
    ys = sorted(y + corner[1] for corner in moved)
    return (shape[1], xs[0], ys[0], xs[1], ys[1])


# SPECIALNETS: one net's head (connections and options) and its wiring items
def read_special_net(words, line, layout):
    if words[0] != "-" or words[-1] != ";":
        raise CheckError(f"{layout.path}:{line}: cannot read special net '{' '.join(words[:6])}'")
    net = {"name": unescape(words[1]), "line": line, "head": [], "items": [], "use": None, "connections": []}
    index = 2
    while words[index] not in ("+", ";"):
        net["head"].append(words[index])
        index += 1
    head_text = " ".join(net["head"])
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", head_text):
        net["connections"].append((unescape(match.group(1)), unescape(match.group(2))))
    if net["head"] and not net["connections"]:
        raise CheckError(f"{layout.path}:{line}: cannot read the connections of {net['name']}")
    while words[index] != ";":
        if words[index] != "+":
            raise CheckError(f"{layout.path}:{line}: cannot read '{' '.join(words[index:index + 6])}' in "
                             f"{net['name']}")
        key = words[index + 1]
        if key in WIRE_STATUS or key == "SHIELD":
            status = (key, words[index + 2]) if key == "SHIELD" else (key,)
            index = read_items(words, index + 1 + len(status), status, net, layout, line)
        elif key in ("RECT", "POLYGON", "VIA"):
            index = read_shape(words, index + 1, ("NONE",), net, layout, line)
        elif key in NET_OPTIONS:
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            net["head"].extend(words[index:end])
            if key == "USE":
                net["use"] = words[index + 2]
            index = end
        else:
            raise CheckError(f"{layout.path}:{line}: unknown option + {key} in special net {net['name']}")
    return net


def read_items(words, index, status, net, layout, line):
    while True:
        if words[index] == "+" and words[index + 1] in ("RECT", "POLYGON", "VIA"):
            index = read_shape(words, index + 1, status, net, layout, line)
        else:
            index = read_path(words, index, status, net, layout, line)
        if words[index] != "NEW":
            return index
        index += 1


def read_shape(words, index, status, net, layout, line):
    kind = words[index]
    name = words[index + 1]
    index += 2
    mask = None
    if words[index] == "+" and words[index + 1] == "MASK":
        mask = words[index + 2]
        index += 3
    orient = None
    if kind == "VIA" and words[index] in ORIENTS:
        orient = words[index]
        index += 1
    end = index
    while words[end] == "(":
        end = words.index(")", end) + 1
    points = tuple(points_of(words[index:end]))
    if kind == "RECT":
        if len(points) != 2:
            raise CheckError(f"{layout.path}:{line}: cannot read a RECT in {net['name']}")
        (x1, y1), (x2, y2) = points
        points = ((min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2)))
    elif kind == "VIA" and name not in layout.vias:
        raise CheckError(f"{layout.path}:{line}: unknown via {name} in {net['name']}")
    net["items"].append((kind, status, name, mask, orient, points))
    return end


def read_path(words, index, status, net, layout, line):
    layer, width = words[index], int(words[index + 1])
    index += 2
    settings = []
    while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
        settings.append((words[index + 1], words[index + 2]))
        index += 3
    elements = []
    last = None
    while words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                raise CheckError(f"{layout.path}:{line}: cannot read the point '( {' '.join(values)} )' in "
                                 f"{net['name']}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            elements.append(("P", x, y, values[2] if len(values) == 3 else None))
            index = end + 1
        elif word == "MASK":
            elements.append(("MASK", words[index + 1]))
            index += 2
        else:
            if word not in layout.vias or last is None:
                raise CheckError(f"{layout.path}:{line}: cannot read '{word}' in a {layer} wire of {net['name']}")
            index += 1
            orient = None
            if words[index] in ORIENTS:
                orient = words[index]
                index += 1
            array = None
            if words[index] == "DO":
                if words[index + 2] != "BY" or words[index + 4] != "STEP":
                    raise CheckError(f"{layout.path}:{line}: cannot read a via array in {net['name']}")
                array = tuple(int(words[index + offset]) for offset in (1, 3, 5, 6))
                index += 7
            elements.append(("V", word, orient, array))
    if not elements or elements[0][0] != "P":
        raise CheckError(f"{layout.path}:{line}: a {layer} wire of {net['name']} has no first point")
    net["items"].append(("PATH", status, layer, width, tuple(settings), tuple(elements)))
    return index


def read_section_header(words, line, layout):
    if len(words) != 3 or not words[1].isdigit():
        raise CheckError(f"{layout.path}:{line}: cannot read the section head '{' '.join(words)}'")
    return int(words[1])


def read_defs(before_path, after_path, macros, tech, problems):
    layouts = (Layout(before_path, "before"), Layout(after_path, "after"))
    streams = (statements(before_path), statements(after_path))

    def pull(index):
        item = next(streams[index], None)
        if item is None:
            raise CheckError(f"{layouts[index].path} ends before END DESIGN")
        return item

    def components(before, after):
        for layout, (line, words) in zip(layouts, (before, after)):
            if len(words) > 2 and words[2] in macros:
                status = next((i for i, word in enumerate(words) if word in WIRE_STATUS), None)
                if status is None:
                    raise CheckError(f"{layout.path}:{line}: macro {words[1]} is not placed")
                layout.placements[unescape(words[1])] = (words[2], int(words[status + 2]),
                                                         int(words[status + 3]), words[status + 5])
        return False

    def pins(before, after):
        supply = [(line, words) for line, words in (before, after)
                  if any(words[i] == "USE" and words[i + 1] in SUPPLY_USES for i in range(len(words) - 1))]
        if not supply:
            return False
        for layout, (line, words) in zip(layouts, (before, after)):
            layout.pins.append(read_pin(words, line, layout))
        return True

    while True:
        (line_b, words_b), (line_a, words_a) = pull(0), pull(1)
        if words_b[0] != words_a[0]:
            problems.append(f"layout: line {line_b} of the before-DEF starts with {words_b[0]} and line {line_a} "
                            f"of the after-DEF with {words_a[0]}; nothing after that is compared")
            return None
        keyword = words_b[0]
        if keyword == "END":
            if words_b[1] == words_a[1] == "DESIGN":
                break
            raise CheckError(f"{before_path}:{line_b}: END {words_b[1]} outside its section")
        if keyword not in SECTIONS:
            if keyword == "UNITS":
                for layout, words in zip(layouts, (words_b, words_a)):
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
                        raise CheckError(f"{layout.path}: cannot read '{' '.join(words)}'")
                    layout.units = int(words[3])
            if words_b != words_a:
                problems.append(first_difference(f"{keyword} statement", (line_b, words_b), (line_a, words_a)))
            continue
        if keyword in ("VIAS", "SPECIALNETS", "PINS") and any(layout.units is None for layout in layouts):
            raise CheckError(f"no UNITS DISTANCE MICRONS before {keyword}")
        if keyword == "VIAS":
            for layout, stream, words, line in zip(layouts, streams, (words_b, words_a), (line_b, line_a)):
                count = read_section_header(words, line, layout)
                layout.vias = tech_vias(tech, layout.units)
                for via_line, via_words in section_statements(stream, "VIAS", layout):
                    via = read_via(via_words, via_line, layout, tech)
                    if via["name"] in layout.via_tokens:
                        raise CheckError(f"{layout.path}:{via_line}: via {via['name']} defined twice")
                    layout.vias[via["name"]] = via
                    layout.via_tokens[via["name"]] = (via_line, via_words)
                if len(layout.via_tokens) != count:
                    raise CheckError(f"{layout.path}: VIAS holds {len(layout.via_tokens)} vias, its head says {count}")
        elif keyword == "SPECIALNETS":
            for layout, stream, words, line in zip(layouts, streams, (words_b, words_a), (line_b, line_a)):
                count = read_section_header(words, line, layout)
                if not layout.vias:
                    layout.vias = tech_vias(tech, layout.units)
                for net_line, net_words in section_statements(stream, "SPECIALNETS", layout):
                    net = read_special_net(net_words, net_line, layout)
                    if net["name"] in layout.nets:
                        raise CheckError(f"{layout.path}:{net_line}: special net {net['name']} twice")
                    layout.nets[net["name"]] = net
                    layout.net_order.append(net["name"])
                if len(layout.nets) != count:
                    raise CheckError(f"{layout.path}: SPECIALNETS holds {len(layout.nets)} nets, its head says "
                                     f"{count}")
        else:
            if words_b != words_a:
                problems.append(first_difference(f"{keyword} head", (line_b, words_b), (line_a, words_a)))
            pair = {"COMPONENTS": components, "PINS": pins}.get(keyword)
            compare_section(keyword, streams, layouts, problems, pair)

    for layout, stream in zip(layouts, streams):
        extra = next(stream, None)
        if extra is not None:
            problems.append(f"layout: the {layout.label}-DEF goes on after END DESIGN at line {extra[0]}")
    for layout in layouts:
        if not layout.nets:
            raise CheckError(f"{layout.path}: no SPECIALNETS")
    return layouts


# Geometry
def macro_rects(layout, macros):
    rects = {}
    for instance, (master, x, y, orient) in layout.placements.items():
        macro = macros[master]
        if macro["size"] is None:
            raise CheckError(f"macro {master} has no SIZE")
        for pin in macro["pins"].values():
            for layer, (x1, y1, x2, y2) in pin["rects"]:
                corners = [transform((cx + macro["origin"][0], cy + macro["origin"][1]), macro["size"], orient)
                           for cx, cy in ((x1, y1), (x2, y2))]
                xs = sorted(x + round(corner[0] * layout.units) for corner in corners)
                ys = sorted(y + round(corner[1] * layout.units) for corner in corners)
                rects.setdefault((instance, pin["name"]), []).append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return rects


def net_pins(net, layout, macros):
    found = []
    for pattern, pin in net["connections"]:
        if pattern == "PIN":
            continue
        if "*" in pattern and pattern != "*":
            raise CheckError(f"{layout.path}: the connection ( {pattern} {pin} ) of {net['name']} is a pattern "
                             "this check does not read")
        for instance, (master, *_) in layout.placements.items():
            if pattern in ("*", instance) and pin in macros[master]["pins"]:
                found.append((instance, pin))
    return found


def rings(layout, macros, placed_rects):
    found = []
    for instance, (master, x, y, orient) in layout.placements.items():
        macro = macros[master]
        if macro["class"] != "BLOCK":
            continue
        width = macro["size"][0] if orient in ("N", "S", "FN", "FS") else macro["size"][1]
        middle = x + width * layout.units / 2
        for pin in macro["pins"].values():
            if pin["use"] not in SUPPLY_USES:
                continue
            for layer, rect in placed_rects[(instance, pin["name"])]:
                if layer == LOWER and rect[3] - rect[1] > rect[2] - rect[0]:
                    side = "west" if (rect[0] + rect[2]) / 2 < middle else "east"
                    found.append({"instance": instance, "pin": pin["name"], "side": side, "rect": rect})
    return found


def wire_rects(net, layer, layout):
    rects = []
    for item in net["items"]:
        if item[0] == "RECT" and item[2] == layer:
            (x1, y1), (x2, y2) = item[5]
            rects.append(((x1, y1, x2, y2), f"a {layer} rectangle of {net['name']}"))
        elif item[0] == "POLYGON" and item[2] == layer:
            raise CheckError(f"{layout.path}: a {layer} polygon in {net['name']}, which this check does not read")
        elif item[0] == "PATH" and item[2] == layer and item[3] > 0:
            if any(setting[0] == "STYLE" for setting in item[4]):
                raise CheckError(f"{layout.path}: a {layer} wire with a STYLE in {net['name']}, which this check "
                                 "does not read")
            points = [element for element in item[5] if element[0] == "P"]
            if any(point[3] is not None for point in points):
                raise CheckError(f"{layout.path}: a {layer} wire with an end extension in {net['name']}, which "
                                 "this check does not read")
            half = item[3] / 2
            for (_, x1, y1, _), (_, x2, y2, _) in zip(points, points[1:]):
                if x1 == x2:
                    rects.append(((x1 - half, min(y1, y2), x1 + half, max(y1, y2)), f"{layer} wire x {x1}"))
                elif y1 == y2:
                    rects.append(((min(x1, x2), y1 - half, max(x1, x2), y1 + half), f"{layer} wire y {y1}"))
                else:
                    raise CheckError(f"{layout.path}: a diagonal {layer} wire in {net['name']}")
    return rects


def item_vias(item):
    if item[0] == "PATH":
        point = None
        for element in item[5]:
            if element[0] == "P":
                point = element[1:3]
            elif element[0] == "V":
                yield element[1], point, element[2], element[3]
    elif item[0] == "VIA":
        for point in item[5]:
            yield item[2], point, item[4], None


def placed_cuts(via, point, orient, array):
    columns, rows, step_x, step_y = array if array else (1, 1, 0, 0)
    for column in range(columns):
        for row in range(rows):
            x = point[0] + column * step_x
            y = point[1] + row * step_y
            for x1, y1, x2, y2 in via["cuts"]:
                corners = [transform(corner, (0, 0), orient or "N") for corner in ((x1, y1), (x2, y2))]
                xs = sorted(corner[0] for corner in corners)
                ys = sorted(corner[1] for corner in corners)
                yield (x + xs[0], y + ys[0], x + xs[1], y + ys[1])


def single_via(item):
    if item[0] != "PATH" or len(item[5]) != 2 or item[5][0][0] != "P" or item[5][1][0] != "V":
        return None
    point, via = item[5]
    if point[3] is not None or via[3] is not None:
        return None
    return via[1], point[1], point[2]


def inside(x, y, rect):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def describe(item, units):
    if item[0] == "PATH":
        text = [item[2], str(item[3])] + [f"+ {key} {value}" for key, value in item[4]]
        for element in item[5]:
            if element[0] == "P":
                text.append(f"( {element[1]} {element[2]}{' ' + element[3] if element[3] else ''} )")
            elif element[0] == "MASK":
                text.append(f"MASK {element[1]}")
            else:
                text.append(element[1] + (f" {element[2]}" if element[2] else "") +
                            (" DO {} BY {} STEP {} {}".format(*element[3]) if element[3] else ""))
        return " ".join(text)
    return f"+ {item[0]} {item[2]} " + " ".join(f"( {x} {y} )" for x, y in item[5])


class Grid:
    def __init__(self, step=20000):
        self.step = step
        self.cells = {}

    def add(self, rect, label):
        entry = (rect, label)
        for column in range(int(rect[0] // self.step), int(rect[2] // self.step) + 1):
            for row in range(int(rect[1] // self.step), int(rect[3] // self.step) + 1):
                self.cells.setdefault((column, row), []).append(entry)

    def touching(self, rect):
        seen = set()
        for column in range(int(rect[0] // self.step), int(rect[2] // self.step) + 1):
            for row in range(int(rect[1] // self.step), int(rect[3] // self.step) + 1):
                for entry in self.cells.get((column, row), ()):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


def enclosure(cut, grid, rule):
    best = None
    for rect, label in grid.touching(cut):
        if rect[0] >= cut[2] or rect[2] <= cut[0] or rect[1] >= cut[3] or rect[3] <= cut[1]:
            continue
        across_x = min(cut[0] - rect[0], rect[2] - cut[2])
        across_y = min(cut[1] - rect[1], rect[3] - cut[3])
        meets = (across_x >= rule[0] and across_y >= rule[1]) or (across_x >= rule[1] and across_y >= rule[0])
        candidate = (meets, min(across_x, across_y), label)
        if best is None or candidate[:2] > best[:2]:
            best = candidate
    return best


# Report of the stage
CROSSING = re.compile(rf"crossing (\S+) (\S+) (\S+) (west|east) x ({NUMBER}) y ({NUMBER}): "
                      rf"(?:(\d+) cuts at y ({NUMBER}), patch ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})"
                      rf"(, pair moved {NUMBER} um onto the ring)?"
                      rf"|left as it is, no via today \((no via|ring end at y {NUMBER})\))")
VIA_RULE = re.compile(rf"via rule (\S+): cut ({NUMBER}) um at a pitch of ({NUMBER}) um, enclosure ({NUMBER}) um on "
                      rf"(\S+) and ({NUMBER}) um on (\S+); strap width ({NUMBER}) um")
GROUP = re.compile(r"  (\S+) (\S+): (\d+) found, (\d+) patched, (\d+) left")
RING_END = re.compile(rf"  (\S+) (\S+) (\S+) (west|east) x ({NUMBER}) y ({NUMBER}): "
                      r"(left, no via today|pair moved onto the ring)")


def read_report(path, problems):
    report = {"crossings": [], "groups": {}, "ring_ends": [], "rule": None, "rings": None, "totals": None,
              "cuts": None, "ring_end_count": None}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")
    part = "crossings"
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if part == "crossings" and (match := CROSSING.fullmatch(line)):
            fields = match.groups()
            crossing = {"line": number, "instance": fields[0], "pin": fields[1], "net": fields[2],
                        "side": fields[3], "x": float(fields[4]), "y": float(fields[5]),
                        "text": line.split(":")[0][len("crossing "):]}
            if fields[6] is not None:
                crossing.update(patched=True, cuts=int(fields[6]), centre=float(fields[7]),
                                patch=tuple(float(value) for value in fields[8:12]), moved=fields[12] is not None,
                                ring_end=False)
            else:
                crossing.update(patched=False, moved=False, ring_end=fields[13] != "no via")
            report["crossings"].append(crossing)
        elif part == "crossings" and report["rule"] is None and (match := VIA_RULE.fullmatch(line)):
            report["rule"] = match.groups()
        elif part == "crossings" and report["rings"] is None and \
                (match := re.fullmatch(r"macro supply rings: (\d+)", line)):
            report["rings"] = int(match.group(1))
        elif part == "crossings" and line == "crossings by macro and net:":
            part = "groups"
        elif part == "groups" and (match := GROUP.fullmatch(line)):
            key = (match.group(1), match.group(2))
            if key in report["groups"]:
                problems.append(f"report line {number}: {key[0]} {key[1]} counted twice")
            report["groups"][key] = tuple(int(value) for value in match.groups()[2:])
        elif part == "groups" and (match := re.fullmatch(r"crossings: (\d+) found, (\d+) patched, (\d+) left", line)):
            report["totals"] = tuple(int(value) for value in match.groups())
        elif part == "groups" and (match := re.fullmatch(r"via4 cuts at the crossings: (\d+) before, (\d+) after",
                                                         line)):
            report["cuts"] = tuple(int(value) for value in match.groups())
        elif part == "groups" and (match := re.fullmatch(r"ring-end crossings: (\d+)", line)):
            report["ring_end_count"] = int(match.group(1))
            part = "ring ends"
        elif part == "ring ends" and (match := RING_END.fullmatch(line)):
            report["ring_ends"].append((number, match.groups()))
        else:
            problems.append(f"report line {number} cannot be parsed: '{line[:120]}'")
    for key, text in (("rule", "via rule"), ("rings", "macro supply rings"), ("totals", "crossings: N found"),
                      ("cuts", "via4 cuts at the crossings"), ("ring_end_count", "ring-end crossings")):
        if report[key] is None:
            problems.append(f"report: no '{text}' line")
    return report


# Checks
def check_vias(before, after, tech, problems):
    for name, (line, words) in before.via_tokens.items():
        if name not in after.via_tokens:
            problems.append(f"VIAS: via {name} of the before-DEF (line {line}) is missing from the after-DEF")
        elif words != after.via_tokens[name][1]:
            problems.append(first_difference("VIAS", (line, words), after.via_tokens[name]))
    added = [name for name in after.via_tokens if name not in before.via_tokens]
    for name in added:
        if after.vias[name]["cut"] != tech["cut"]:
            problems.append(f"VIAS: new via {name} is on cut layer {after.vias[name]['cut']}, not {tech['cut']}")
    return added


def shape_text(shape, units):
    if shape[0] == "raw":
        return " ".join(shape[1:])
    return f"{shape[0]} " + " ".join(um(value, units) for value in shape[1:])


def check_pins(before, after, patches, problems):
    units = after.units
    nets = {pin["net"] for pin in before.pins} | {pin["net"] for pin in after.pins}
    added_shapes = 0
    for name in sorted(nets):
        pins_b = {pin["name"]: pin for pin in before.pins if pin["net"] == name}
        pins_a = {pin["name"]: pin for pin in after.pins if pin["net"] == name}
        if set(pins_b) != set(pins_a):
            problems.append(f"PINS {name}: pins {sorted(pins_b)} before against {sorted(pins_a)} after")
            continue
        shapes_b = Counter()
        shapes_a = Counter()
        for pin_name, pin_b in pins_b.items():
            pin_a = pins_a[pin_name]
            if pin_b["head"] != pin_a["head"]:
                problems.append(f"PINS {name}: pin {pin_name} changed its options (line {pin_a['line']} of the "
                                "after-DEF)")
            if [port["place"] for port in pin_b["ports"]] != [port["place"] for port in pin_a["ports"]]:
                problems.append(f"PINS {name}: the ports or placements of pin {pin_name} changed")
                continue
            for port_b, port_a in zip(pin_b["ports"], pin_a["ports"]):
                lost = port_b["absolute"] - port_a["absolute"]
                if lost:
                    problems.append(f"PINS {name}: pin {pin_name} lost {sum(lost.values())} port shapes, the first "
                                    f"{shape_text(next(iter(lost)), units)}")
                shapes_b.update(port_b["absolute"])
                shapes_a.update(port_a["absolute"])
        added = shapes_a - shapes_b
        wanted = Counter((UPPER,) + patch for patch in patches.get(name, []))
        for shape, count in (added - wanted).items():
            problems.append(f"PINS {name}: an added port shape that is no listed patch: {shape_text(shape, units)}"
                            f"{f' ({count} times)' if count > 1 else ''}")
        for shape, count in (wanted - added).items():
            problems.append(f"PINS {name}: the listed patch {shape_text(shape, units)} is not a new port shape")
        added_shapes += sum((added & wanted).values())
    for name in patches:
        if name not in nets:
            problems.append(f"PINS: no supply pin of net {name}, which has listed patches")
    return added_shapes


def check_crossings(before, after, report, tech, macros, problems):
    units = after.units
    cut_layer = tech["cut"]
    placed_b = macro_rects(before, macros)
    ring_list = rings(before, macros, placed_b)
    counts = Counter()
    patches = {}
    results = {"patched": 0, "left": 0, "cuts_before": 0, "cuts_after": 0, "pairs": 0, "rings": len(ring_list)}

    def cuts_of(layout, name):
        via = layout.vias[name]
        return len(via["cuts"]) if via["cut"] == cut_layer and via["cuts"] is not None else 0

    def is_cut_via(layout, name):
        return layout.vias[name]["cut"] == cut_layer

    diffs = {}
    for name in sorted(set(before.nets) | set(after.nets)):
        if name not in before.nets or name not in after.nets:
            problems.append(f"SPECIALNETS: net {name} is only in the {'before' if name in before.nets else 'after'}"
                            "-DEF")
            continue
        net_b, net_a = before.nets[name], after.nets[name]
        if net_b["head"] != net_a["head"]:
            problems.append(f"SPECIALNETS {name}: connections or options changed: '{' '.join(net_b['head'])[:150]}' "
                            f"against '{' '.join(net_a['head'])[:150]}'")
        items_b, items_a = Counter(net_b["items"]), Counter(net_a["items"])
        diffs[name] = (items_b - items_a, items_a - items_b)
    if before.net_order != after.net_order and set(before.net_order) == set(after.net_order):
        problems.append("SPECIALNETS: the nets are in another order")
    for name, (_, added) in diffs.items():
        for item, count in added.items():
            found = single_via(item)
            if found and is_cut_via(after, found[0]) and cuts_of(after, found[0]) == 2:
                results["pairs"] += count
    straps = {name: [rect for rect, _ in wire_rects(net, UPPER, before) if rect[2] - rect[0] > rect[3] - rect[1]]
              for name, net in before.nets.items() if name in diffs}
    vias_before = {name: [found for item in net["items"] for found in item_vias(item)
                          if is_cut_via(before, found[0])] for name, net in before.nets.items()}
    connected = {name: set(net_pins(net, before, macros)) for name, net in before.nets.items()}

    seen = set()
    for crossing in report["crossings"]:
        where = f"crossing {crossing['text']} (report line {crossing['line']})"
        key = (crossing["instance"], crossing["pin"], crossing["side"], crossing["x"], crossing["y"])
        if key in seen:
            problems.append(f"report: {where} is listed twice")
            continue
        seen.add(key)
        counts[(crossing["instance"], crossing["net"], crossing["patched"])] += 1
        results["patched" if crossing["patched"] else "left"] += 1
        net = crossing["net"]
        if net not in diffs:
            problems.append(f"report: {where}: no special net {net} in both DEFs")
            continue
        if before.nets[net]["use"] not in SUPPLY_USES:
            problems.append(f"report: {where}: {net} is no supply net")
        x, y = round(crossing["x"] * units), round(crossing["y"] * units)
        ring = [entry for entry in ring_list if unescape(crossing["instance"]) == entry["instance"] and
                crossing["pin"] == entry["pin"] and abs((entry["rect"][0] + entry["rect"][2]) / 2 - x) <= 0.5]
        if len(ring) != 1:
            problems.append(f"report: {where}: {len(ring)} met4 rings of {crossing['instance']} {crossing['pin']} at "
                            f"x {crossing['x']:.3f}")
            continue
        ring = ring[0]
        if ring["side"] != crossing["side"]:
            problems.append(f"report: {where}: the ring is on the {ring['side']} side")
        if (ring["instance"], ring["pin"]) not in connected[net]:
            problems.append(f"report: {where}: {crossing['pin']} of {crossing['instance']} is not on {net}")
        rx1, _, rx2, _ = ring["rect"]
        across = [rect for rect in straps[net] if (rect[1] + rect[3]) / 2 == y and rect[0] <= rx1 and rect[2] >= rx2]
        if not across:
            problems.append(f"report: {where}: no {UPPER} strap of {net} at y {crossing['y']:.3f} across the ring")
            continue
        strap = across[0]
        overlap = (rx1, max(ring["rect"][1], strap[1]), rx2, min(ring["rect"][3], strap[3]))
        removed, added = diffs[net]

        if not crossing["patched"]:
            today = [found for found in vias_before[net] if inside(*found[1], overlap)]
            if today:
                problems.append(f"report: {where} is left as having no via, but the before-DEF has {today[0][0]} "
                                f"at x {um(today[0][1][0], units)} y {um(today[0][1][1], units)}")
            continue

        # the single cut that goes
        olds = [item for item in removed if removed[item] > 0 and (found := single_via(item))
                and is_cut_via(before, found[0])
                and cuts_of(before, found[0]) == 1 and inside(found[1], found[2], overlap)]
        if sum(removed[item] for item in olds) != 1:
            problems.append(f"SPECIALNETS {net}: {where}: {sum(removed[item] for item in olds)} single-cut "
                            f"{cut_layer} vias removed inside the ring and strap, not one")
            continue
        old = olds[0]
        removed[old] -= 1
        results["cuts_before"] += 1

        # the pair and its patch that come
        centre = round(crossing["centre"] * units)
        pairs = [item for item in added if added[item] > 0 and item[:5] == old[:5] and (found := single_via(item))
                 and found[1:] == (x, centre) and is_cut_via(after, found[0])]
        if not pairs:
            problems.append(f"SPECIALNETS {net}: {where}: no {cut_layer} via added at x {crossing['x']:.3f} "
                            f"y {crossing['centre']:.3f} like the removed '{describe(old, units)}'")
        else:
            pair = pairs[0]
            added[pair] -= 1
            cuts = cuts_of(after, single_via(pair)[0])
            results["cuts_after"] += cuts
            if cuts != 2 or crossing["cuts"] != 2:
                problems.append(f"SPECIALNETS {net}: {where}: the added via {single_via(pair)[0]} has {cuts} cuts and "
                                f"the report says {crossing['cuts']}, not 2")
        patch = tuple(round(value * units) for value in crossing["patch"])
        patches.setdefault(net, []).append(patch)
        wanted = ((patch[0] + patch[2]) / 2, patch[1], patch[3], patch[2] - patch[0])
        fits = [item for item in added if added[item] > 0 and item[0] == "PATH" and item[2] == UPPER
                and len(item[5]) == 2
                and all(element[0] == "P" and element[3] is None for element in item[5])
                and not any(setting[0] in ("STYLE", "MASK") for setting in item[4])
                and item[5][0][1] == item[5][1][1]
                and (item[5][0][1], min(item[5][0][2], item[5][1][2]), max(item[5][0][2], item[5][1][2]),
                     item[3]) == wanted]
        if not fits:
            problems.append(f"SPECIALNETS {net}: {where}: no {UPPER} patch "
                            f"{' '.join(f'{value:.3f}' for value in crossing['patch'])} added")
        else:
            added[fits[0]] -= 1

    # whatever no crossing explains
    for name, (removed, added) in diffs.items():
        for verb, items, layout in (("removed", removed, before), ("added", added, after)):
            left = [(item, count) for item, count in items.items() if count > 0]
            for item, count in left[:SHOWN]:
                found = single_via(item)
                if found:
                    via = layout.vias[found[0]]
                    bottom_top = [layer for layer in tech["kinds"] if layer in via["layers"] and layer != via["cut"]]
                    what = (f"a {via['cut']} via between {' and '.join(bottom_top)} was {verb} at "
                            f"x {um(found[1], units)} y {um(found[2], units)}")
                else:
                    what = f"a {item[2]} {item[0].lower()} was {verb}"
                problems.append(f"SPECIALNETS {name}: {what} ({describe(item, units)})"
                                f"{f', {count} times' if count > 1 else ''}, which no listed crossing explains")
            if len(left) > SHOWN:
                problems.append(f"SPECIALNETS {name}: {len(left) - SHOWN} more {verb} items")

    # every via on a ring has two cuts now
    single = []
    ring_list_after = rings(after, macros, macro_rects(after, macros))
    for name, net in after.nets.items():
        if net["use"] not in SUPPLY_USES:
            continue
        own = set(net_pins(net, after, macros))
        own_rings = [ring for ring in ring_list_after if (ring["instance"], ring["pin"]) in own]
        for item in net["items"]:
            for via, point, _, _ in item_vias(item):
                if not is_cut_via(after, via) or cuts_of(after, via) >= 2:
                    continue
                for ring in own_rings:
                    if inside(*point, ring["rect"]):
                        single.append(f"SPECIALNETS {name}: {via} at x {um(point[0], units)} y "
                                      f"{um(point[1], units)} on the {ring['pin']} ring of {ring['instance']} "
                                      "still has one cut")
    problems.extend(single[:SHOWN])
    if len(single) > SHOWN:
        problems.append(f"SPECIALNETS: {len(single) - SHOWN} more single cuts on macro rings")
    return results, counts, patches


def check_report(report, results, counts, tech, units, problems):
    if report["rule"]:
        rule = report["rule"]
        for value, layer in ((rule[3], rule[4]), (rule[5], rule[6])):
            if layer not in tech["enclosure"] or abs(float(value) - min(tech["enclosure"][layer])) > 1e-6:
                problems.append(f"report: via rule enclosure {value} um on {layer} is not the technology LEF's")
    if report["rings"] is not None and report["rings"] != results["rings"]:
        problems.append(f"report: {report['rings']} macro supply rings, the LEF and DEF give {results['rings']}")
    found = results["patched"] + results["left"]
    if report["totals"] and report["totals"] != (found, results["patched"], results["left"]):
        problems.append(f"report: 'crossings: {report['totals'][0]} found, {report['totals'][1]} patched, "
                        f"{report['totals'][2]} left' against {len(report['crossings'])} crossing lines, "
                        f"{results['patched']} patched")
    if report["cuts"] and report["cuts"] != (results["cuts_before"], results["cuts_after"]):
        problems.append(f"report: via4 cuts {report['cuts'][0]} before, {report['cuts'][1]} after, the DEFs give "
                        f"{results['cuts_before']} and {results['cuts_after']}")
    if results["pairs"] != results["patched"]:
        problems.append(f"report: {results['patched']} patched crossings but {results['pairs']} two-cut vias added")
    groups = {}
    for (instance, net, patched), count in counts.items():
        entry = groups.setdefault((instance, net), [0, 0, 0])
        entry[0] += count
        entry[1 if patched else 2] += count
    for key in sorted(set(groups) | set(report["groups"])):
        if tuple(groups.get(key, ())) != report["groups"].get(key):
            problems.append(f"report: '{key[0]} {key[1]}' counts {report['groups'].get(key)} against the crossing "
                            f"lines' {tuple(groups.get(key, (0, 0, 0)))}")
    if report["ring_end_count"] is not None and report["ring_end_count"] != len(report["ring_ends"]):
        problems.append(f"report: {report['ring_end_count']} ring-end crossings, {len(report['ring_ends'])} listed")
    crossings = {(c["instance"], c["pin"], c["net"], c["side"], c["x"], c["y"]): c for c in report["crossings"]}
    listed = set()
    for number, fields in report["ring_ends"]:
        key = fields[:4] + (float(fields[4]), float(fields[5]))
        crossing = crossings.get(key)
        state = "left, no via today" if crossing and not crossing["patched"] else "pair moved onto the ring"
        if crossing is None or fields[6] != state:
            problems.append(f"report line {number}: ring-end line matches no crossing line in the same state")
        listed.add(key)
    for key, crossing in crossings.items():
        if (crossing["ring_end"] or crossing["moved"]) and key not in listed:
            problems.append(f"report line {crossing['line']}: a ring-end crossing missing from the ring-end list")


def check_enclosures(after, tech, macros, problems):
    units = after.units
    cut_layer = tech["cut"]
    placed = macro_rects(after, macros)
    worst = {LOWER: None, UPPER: None}
    cuts_checked = 0
    failures = []
    for name in after.net_order:
        net = after.nets[name]
        if net["use"] not in SUPPLY_USES:
            continue
        grids = {}
        for layer in (LOWER, UPPER):
            grid = grids[layer] = Grid()
            for rect, label in wire_rects(net, layer, after):
                grid.add(rect, label)
            for instance, pin in net_pins(net, after, macros):
                for shape_layer, rect in placed.get((instance, pin), []):
                    if shape_layer == layer:
                        grid.add(rect, f"pin {pin} of {instance}")
        for item in net["items"]:
            for via_name, point, orient, array in item_vias(item):
                via = after.vias[via_name]
                if via["cut"] != cut_layer:
                    continue
                cuts = list(placed_cuts(via, point, orient, array))
                if not cuts:
                    raise CheckError(f"{after.path}: via {via_name} has no {cut_layer} cut this check can read")
                for number, cut in enumerate(cuts, 1):
                    cuts_checked += 1
                    place = (f"{name} {via_name} at x {um(point[0], units)} y {um(point[1], units)} (cut {number} "
                             f"of {len(cuts)}, x {um(cut[0], units)} to {um(cut[2], units)}, y {um(cut[1], units)} "
                             f"to {um(cut[3], units)})")
                    for layer in (LOWER, UPPER):
                        rule = tuple(round(value * units) for value in tech["enclosure"][layer])
                        best = enclosure(cut, grids[layer], rule)
                        if best is None:
                            failures.append(f"enclosure: {place}: no {layer} of {name} under the cut, at least "
                                            f"{um(min(rule), units)} um")
                            continue
                        meets, margin, label = best
                        if worst[layer] is None or margin < worst[layer][0]:
                            worst[layer] = (margin, f"{place}, in {label}")
                        if not meets:
                            failures.append(f"enclosure: {place}: {layer} enclosure {um(margin, units)} um in {label}, "
                                            f"at least {um(min(rule), units)} um")
    problems.extend(failures[:SHOWN * 2])
    if len(failures) > SHOWN * 2:
        problems.append(f"enclosure: {len(failures) - SHOWN * 2} more cuts short of enclosure")
    if not cuts_checked:
        problems.append(f"enclosure: no {cut_layer} cut in the supply nets of the after-DEF")
    return cuts_checked, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 1.1 final DEF")
    parser.add_argument("--after", required=True, help="release 1.2 final DEF")
    parser.add_argument("--report", required=True, help="the supply ECO stage's report")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF with the supply rings")
    arguments = parser.parse_args()

    problems = []
    try:
        tech = read_tech(arguments.tech_lef)
        macros = read_macros(arguments.lef)
        report = read_report(arguments.report, problems)
        layouts = read_defs(arguments.before, arguments.after, macros, tech, problems)
        if layouts is not None:
            before, after = layouts
            units = after.units
            print(f"DEF units {units} per um; {tech['cut']} enclosure at least "
                  f"{min(tech['enclosure'][LOWER]):.3f} um of {LOWER} and {min(tech['enclosure'][UPPER]):.3f} um of "
                  f"{UPPER} (technology LEF)")
            new_vias = check_vias(before, after, tech, problems)
            results, counts, patches = check_crossings(before, after, report, tech, macros, problems)
            pin_shapes = check_pins(before, after, patches, problems)
            check_report(report, results, counts, tech, units, problems)
            cuts_checked, worst = check_enclosures(after, tech, macros, problems)
            for layer in (LOWER, UPPER):
                if worst[layer]:
                    print(f"worst {layer} enclosure {um(worst[layer][0], units)} um: {worst[layer][1]}")
    except (CheckError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL supply ECO: cannot run: {str(error) or type(error).__name__}")
        return 2

    for problem in problems:
        print(f"FAIL {problem}")
    if problems or layouts is None:
        print(f"FAIL supply ECO: {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    worst_text = ", ".join(f"{layer} {um(worst[layer][0], units)} um" for layer in (LOWER, UPPER))
    print(f"PASS supply ECO: {results['patched']} crossings patched and {results['left']} left, "
          f"{results['cuts_before']} single-cut vias replaced by {results['pairs']} two-cut vias "
          f"({results['cuts_after']} cuts), {pin_shapes} patches in the pins, {len(new_vias)} new via definitions, "
          f"{cuts_checked} {tech['cut']} cuts of the supply nets enclosed, worst {worst_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
