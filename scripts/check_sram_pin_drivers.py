#!/usr/bin/env python3
"""Report the driver of every SRAM address and mask pin in a placed DEF, and fail on weak or distant drivers."""

import argparse
import re
import sys

PIN_PATTERN = r"(addr0|addr1|wmask0)\[\d+\]"
DRIVER_PATTERN = r"__(inv|clkinv|buf|clkbuf)_(\d+)$"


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--macros", type=int, default=8, help="number of SRAM macros expected")
    parser.add_argument("--min-drive", type=int, default=8, help="smallest drive strength in the cell name")
    parser.add_argument("--reach", type=float, default=10.0, help="largest Manhattan distance in um from the driver's output to the pin")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        components, nets = read_def(arguments.def_file)
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        return 2

    failures = []
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    macros = sorted(name for name, component in components.items()
                    if component["master"] in masters and masters[component["master"]]["class"] == "BLOCK"
                    and component["master"].startswith("sky130_sram"))
    for name, component in components.items():
        if component["master"] not in masters:
            failures.append(f"{name}: master {component['master']} not in the LEF files")
    if len(macros) != arguments.macros:
        failures.append(f"{len(macros)} SRAM macros found, {arguments.macros} expected")

    rows = []
    for name in macros:
        component = components[name]
        macro = masters[component["master"]]
        if not component["placed"]:
            failures.append(f"{name}: not placed")
            continue
        pins = sorted((pin for pin in macro["pins"] if re.fullmatch(PIN_PATTERN, pin)),
                      key=lambda pin: (pin.split("[")[0], int(pin.split("[")[1][:-1])))
        for pin in pins:
            net = net_of.get((name, pin))
            if net is None:
                rows.append((name, pin, "-", "-", "-", None, "FAIL unconnected"))
                continue
            drivers = []
            for instance, other_pin in nets[net]:
                if instance == "PIN":
                    drivers.append((instance, other_pin))
                    continue
                master = masters.get(components.get(instance, {}).get("master"))
                if master and master["pins"].get(other_pin, {}).get("direction") == "OUTPUT":
                    drivers.append((instance, other_pin))
            if len(drivers) != 1:
                rows.append((name, pin, net, f"{len(drivers)} drivers", "-", None, "FAIL not one driver"))
                continue
            driver, driver_pin = drivers[0]
            if driver == "PIN":
                rows.append((name, pin, net, f"port {driver_pin}", "-", None, "FAIL driven by a port"))
                continue
            driver_component = components[driver]
            driver_master = driver_component["master"]
            if not driver_component["placed"]:
                rows.append((name, pin, net, driver, driver_master, None, "FAIL driver not placed"))
                continue
            pin_x, pin_y = pin_centre(component, macro, pin)
            driver_x, driver_y = pin_centre(driver_component, masters[driver_master], driver_pin)
            distance = abs(pin_x - driver_x) + abs(pin_y - driver_y)
            strength = re.search(DRIVER_PATTERN, driver_master)
            problems = []
            if not strength:
                problems.append("not an inverter or buffer")
            elif int(strength.group(2)) < arguments.min_drive:
                problems.append(f"drive {strength.group(2)} below {arguments.min_drive}")
            if distance > arguments.reach:
                problems.append(f"farther than {arguments.reach:g} um")
            rows.append((name, pin, net, driver, driver_master, distance,
                         "FAIL " + ", ".join(problems) if problems else "ok"))

    print(f"{'macro':<32} {'pin':<10} {'driver':<48} {'master':<28} {'um':>7}  verdict")
    for name, pin, net, driver, master, distance, verdict in rows:
        shown = f"{distance:7.2f}" if distance is not None else f"{'-':>7}"
        print(f"{name:<32} {pin:<10} {driver:<48} {master.replace('sky130_fd_sc_hd__', ''):<28} {shown}  {verdict}")
    print()
    distances = [row[5] for row in rows if row[5] is not None]
    if distances:
        print(f"{len(rows)} pins on {len(macros)} macros, distance {min(distances):.2f} to {max(distances):.2f} um")
    bad_rows = [row for row in rows if row[6] != "ok"]
    for failure in failures:
        print(f"FAIL: {failure}")
    if bad_rows or failures or not rows:
        print(f"FAIL: {len(bad_rows)} of {len(rows)} pins" + (", no pins found" if not rows else ""))
        return 1
    print(f"PASS: {len(rows)} pins driven by an inverter or buffer of drive {arguments.min_drive} or more "
          f"within {arguments.reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
