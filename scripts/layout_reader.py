"""DEF and LEF readers for the own layout checks."""

import re


class CheckError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = [line.split("#")[0].strip() for line in handle]
        macro = None
        pin = None
        in_port = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": "", "pins": {}, "origin": (0.0, 0.0)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and pin is None and len(words) > 1 and words[1] in macros:
                macro = None
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif pin is None and words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "END":
                in_port = False
            elif pin is not None and in_port and words[0] == "RECT":
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and re.match(r"^-?[\d.]+$", word)]
                if len(values) < 4:
                    raise CheckError(f"{path}:{number}: cannot read RECT")
                pin["rects"].append(tuple(values[-4:]))
    return macros


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {section} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read component '{statement[:60]}'")
        placement = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "placed": placement is not None,
            "x": int(placement.group(2)) / scale if placement else None,
            "y": int(placement.group(3)) / scale if placement else None,
            "orient": placement.group(4) if placement else None,
        }
    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read net '{statement[:60]}'")
        head = statement.split("+")[0]
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(words[1])] = connections
    return components, nets


def transform(point, size, orient):
    x, y = point
    width, height = size
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    return table[orient]


def pin_centre(component, macro, pin_name):
    pin = macro["pins"].get(pin_name)
    if pin is None or not pin["rects"]:
        raise CheckError(f"pin {pin_name} has no shape in the LEF")
    left = min(rect[0] for rect in pin["rects"])
    bottom = min(rect[1] for rect in pin["rects"])
    right = max(rect[2] for rect in pin["rects"])
    top = max(rect[3] for rect in pin["rects"])
    local = ((left + right) / 2 + macro["origin"][0], (bottom + top) / 2 + macro["origin"][1])
    x, y = transform(local, macro["size"], component["orient"])
    return component["x"] + x, component["y"] + y

