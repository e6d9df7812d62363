#!/usr/bin/env python3
"""Report the distance from every SRAM dout pin to the flops it drives in a placed DEF, and fail on distant ones."""

import argparse
import re
import sys

from layout_reader import CheckError, pin_centre, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--flops", type=int, default=320, help="number of capture flops expected")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="largest Manhattan distance in um from the dout pin to the flop's D pin")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        components, nets = read_def(arguments.def_file)
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        return 2

    rows = []
    for net, connections in nets.items():
        sources = [(instance, pin) for instance, pin in connections
                   if re.fullmatch(r"dout[01]\[\d+\]", pin)
                   and components.get(instance, {}).get("master", "").startswith("sky130_sram")]
        if len(sources) != 1:
            continue
        macro, pin = sources[0]
        for instance, load_pin in connections:
            master = components.get(instance, {}).get("master", "")
            if load_pin != "D" or "CLK" not in masters.get(master, {}).get("pins", {}):
                continue
            if not components[instance]["placed"] or not components[macro]["placed"]:
                rows.append((macro, pin, instance, None))
                continue
            pin_x, pin_y = pin_centre(components[macro], masters[components[macro]["master"]], pin)
            flop_x, flop_y = pin_centre(components[instance], masters[master], "D")
            rows.append((macro, pin, instance, abs(pin_x - flop_x) + abs(pin_y - flop_y)))

    print(f"{'macro':<32} {'pin':<10} {'flop':<56} {'um':>7}  verdict")
    failures = 0
    for macro, pin, flop, distance in sorted(rows):
        if distance is None:
            verdict = "FAIL not placed"
        elif distance > arguments.reach:
            verdict = f"FAIL farther than {arguments.reach:g} um"
        else:
            verdict = "ok"
        failures += verdict != "ok"
        shown = f"{distance:7.2f}" if distance is not None else f"{'-':>7}"
        print(f"{macro:<32} {pin:<10} {flop:<56} {shown}  {verdict}")
    print()
    distances = sorted(row[3] for row in rows if row[3] is not None)
    if distances:
        print(f"{len(rows)} capture flops, distance {distances[0]:.2f} to {distances[-1]:.2f} um, "
              f"median {distances[len(distances) // 2]:.2f} um")
    if len(rows) != arguments.flops:
        print(f"FAIL: {len(rows)} capture flops found, {arguments.flops} expected")
        return 1
    if failures:
        print(f"FAIL: {failures} capture flops")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
