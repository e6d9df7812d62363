#!/usr/bin/env python3
"""Hold a layout's supply grid to the via4 rule of release 1.2 at the macro rings, with no reference layout."""

import argparse
import sys
from collections import Counter

from check_supply_eco import (LOWER, SHOWN, SUPPLY_USES, UPPER, Layout, check_enclosures, item_vias, macro_rects,
                              net_pins, placed_cuts, read_macros, read_pin, read_section_header, read_special_net,
                              read_tech, read_via, rings, section_statements, statements, tech_vias, um, wire_rects)
from layout_reader import CheckError, unescape


def read_layout(path, macros, tech):
    layout = Layout(path, "layout")
    stream = statements(path)
    for line, words in stream:
        keyword = words[0]
        if keyword == "END":
            if words[1] == "DESIGN":
                break
            raise CheckError(f"{path}:{line}: END {words[1]} outside its section")
        if keyword == "UNITS":
            if words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
                raise CheckError(f"{path}:{line}: cannot read '{' '.join(words)}'")
            layout.units = int(words[3])
            continue
        if keyword in ("VIAS", "PINS", "SPECIALNETS") and layout.units is None:
            raise CheckError(f"{path}:{line}: no UNITS DISTANCE MICRONS before {keyword}")
        if keyword == "VIAS":
            count = read_section_header(words, line, layout)
            layout.vias = tech_vias(tech, layout.units)
            for via_line, via_words in section_statements(stream, "VIAS", layout):
                via = read_via(via_words, via_line, layout, tech)
                if via["name"] in layout.via_tokens:
                    raise CheckError(f"{path}:{via_line}: via {via['name']} defined twice")
                layout.vias[via["name"]] = via
                layout.via_tokens[via["name"]] = (via_line, via_words)
            if len(layout.via_tokens) != count:
                raise CheckError(f"{path}: VIAS holds {len(layout.via_tokens)} vias, its head says {count}")
        elif keyword == "COMPONENTS":
            for item_line, item in section_statements(stream, "COMPONENTS", layout):
                if len(item) > 2 and item[2] in macros:
                    status = next((index for index, word in enumerate(item) if word in ("PLACED", "FIXED", "COVER")),
                                  None)
                    if status is None:
                        raise CheckError(f"{path}:{item_line}: macro {item[1]} is not placed")
                    layout.placements[unescape(item[1])] = (item[2], int(item[status + 2]), int(item[status + 3]),
                                                            item[status + 5])
        elif keyword == "PINS":
            for pin_line, pin_words in section_statements(stream, "PINS", layout):
                if any(pin_words[index] == "USE" and pin_words[index + 1] in SUPPLY_USES
                       for index in range(len(pin_words) - 1)):
                    layout.pins.append(read_pin(pin_words, pin_line, layout))
        elif keyword == "SPECIALNETS":
            count = read_section_header(words, line, layout)
            if not layout.vias:
                layout.vias = tech_vias(tech, layout.units)
            for net_line, net_words in section_statements(stream, "SPECIALNETS", layout):
                net = read_special_net(net_words, net_line, layout)
                if net["name"] in layout.nets:
                    raise CheckError(f"{path}:{net_line}: special net {net['name']} twice")
                layout.nets[net["name"]] = net
                layout.net_order.append(net["name"])
            if len(layout.nets) != count:
                raise CheckError(f"{path}: SPECIALNETS holds {len(layout.nets)} nets, its head says {count}")
        elif keyword in ("NETS", "FILLS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES", "SCANCHAINS",
                         "SLOTS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS"):
            for _ in section_statements(stream, keyword, layout):
                pass
    else:
        raise CheckError(f"{path} ends before END DESIGN")
    if not any(net["use"] in SUPPLY_USES for net in layout.nets.values()):
        raise CheckError(f"{path}: no special net with USE POWER or GROUND")
    if not layout.placements:
        raise CheckError(f"{path}: no placed macro of the macro LEFs")
    return layout


def check_crossings(layout, tech, macros, problems):
    units = layout.units
    placed = macro_rects(layout, macros)
    ring_list = rings(layout, macros, placed)
    results = {"rings": len(ring_list), "crossings": 0, "cuts": 0, "ring_end_crossings": 0, "pin_patches": 0,
               "nearest": None}
    failures = []
    pin_shapes = {}
    for pin in layout.pins:
        for port in pin["ports"]:
            pin_shapes.setdefault(pin["net"], Counter()).update(port["absolute"])

    for name in layout.net_order:
        net = layout.nets[name]
        if net["use"] not in SUPPLY_USES:
            continue
        own = set(net_pins(net, layout, macros))
        own_rings = [ring for ring in ring_list if (ring["instance"], ring["pin"]) in own]
        upper = [rect for rect, _ in wire_rects(net, UPPER, layout)]
        stripes = [rect for rect in upper if rect[2] - rect[0] > rect[3] - rect[1]]
        local = [rect for rect in upper if rect[2] - rect[0] <= rect[3] - rect[1]]
        cuts = []
        for item in net["items"]:
            for via_name, point, orient, array in item_vias(item):
                via = layout.vias[via_name]
                if via["cut"] == tech["cut"]:
                    cuts.extend(placed_cuts(via, point, orient, array))
        if not stripes:
            problems.append(f"grid: {name} has no {UPPER} stripe")
            continue

        for ring in own_rings:
            rx1, ry1, rx2, ry2 = ring["rect"]
            ring_cuts = [cut for cut in cuts if rx1 <= (cut[0] + cut[2]) / 2 <= rx2]
            ring_local = [rect for rect in local if rect[0] < rx2 and rect[2] > rx1]
            place = f"the {ring['pin']} ring of {ring['instance']} ({ring['side']}, x {um((rx1 + rx2) / 2, units)})"
            for end in (ry1, ry2):
                for stripe in stripes:
                    if stripe[0] <= rx1 and stripe[2] >= rx2 and (stripe[3] <= ry1 or stripe[1] >= ry2):
                        distance = abs((stripe[1] + stripe[3]) / 2 - end)
                        if results["nearest"] is None or distance < results["nearest"][0]:
                            results["nearest"] = (distance, name, (stripe[1] + stripe[3]) / 2, end, ring)
            for stripe in stripes:
                if stripe[0] > rx1 or stripe[2] < rx2 or stripe[3] <= ry1 or stripe[1] >= ry2:
                    continue
                results["crossings"] += 1
                y = (stripe[1] + stripe[3]) / 2
                window = [stripe[1], stripe[3]]
                patches = [rect for rect in ring_local if rect[1] <= stripe[3] and rect[3] >= stripe[1]]
                for rect in patches:
                    window = [min(window[0], rect[1]), max(window[1], rect[3])]
                found = [cut for cut in ring_cuts if window[0] <= (cut[1] + cut[3]) / 2 <= window[1]]
                results["cuts"] += len(found)
                at_end = stripe[1] < ry1 or stripe[3] > ry2
                results["ring_end_crossings"] += at_end
                if not found and at_end:
                    end = ry1 if stripe[1] < ry1 else ry2
                    failures.append(f"ring end: {name} {UPPER} stripe at y {um(y, units)} lies over the end of {place} "
                                    f"at y {um(end, units)} without a via")
                elif len(found) < 2:
                    failures.append(f"crossing: {name} {UPPER} stripe at y {um(y, units)} over {place} holds "
                                    f"{len(found)} {tech['cut']} cut{'' if len(found) == 1 else 's'}, not 2")
                for rect in patches:
                    if pin_shapes.get(name, Counter())[(UPPER,) + tuple(rect)] > 0:
                        results["pin_patches"] += 1
                    else:
                        failures.append(f"pin: the {UPPER} patch {' '.join(um(value, units) for value in rect)} of "
                                        f"{name} at {place} is no shape of the {name} pin")
    failures.sort(key=lambda text: not text.startswith("ring end:"))
    problems.extend(failures[:SHOWN * 2])
    if len(failures) > SHOWN * 2:
        problems.append(f"crossing: {len(failures) - SHOWN * 2} more problems at the macro rings")
    if not ring_list:
        problems.append("grid: no macro supply ring")
    elif not results["crossings"]:
        problems.append(f"grid: no {UPPER} stripe crosses a macro supply ring")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF with the supply rings")
    arguments = parser.parse_args()

    problems = []
    try:
        tech = read_tech(arguments.tech_lef)
        macros = read_macros(arguments.lef)
        layout = read_layout(arguments.def_file, macros, tech)
        units = layout.units
        print(f"DEF units {units} per um; {tech['cut']} enclosure at least {min(tech['enclosure'][LOWER]):.3f} um of "
              f"{LOWER} and {min(tech['enclosure'][UPPER]):.3f} um of {UPPER} (technology LEF)")
        results = check_crossings(layout, tech, macros, problems)
        cuts_checked, worst = check_enclosures(layout, tech, macros, problems)
        for layer in (LOWER, UPPER):
            if worst[layer]:
                print(f"worst {layer} enclosure {um(worst[layer][0], units)} um: {worst[layer][1]}")
        if results["nearest"]:
            distance, name, y, end, ring = results["nearest"]
            print(f"nearest stripe beyond a ring end: {name} at y {um(y, units)} um, {um(distance, units)} um from the end "
                  f"of the {ring['pin']} ring of {ring['instance']} at y {um(end, units)} um")
    except (CheckError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL supply grid: cannot run: {str(error) or type(error).__name__}")
        return 2

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL supply grid: {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    print(f"PASS supply grid: {results['rings']} macro supply rings, {results['crossings']} stripe crossings with "
          f"{results['cuts']} {tech['cut']} cuts ({results['ring_end_crossings']} at ring ends), "
          f"{results['pin_patches']} patches in the pins, {cuts_checked} {tech['cut']} cuts of the supply nets "
          f"enclosed, worst {LOWER} {um(worst[LOWER][0], units)} um and {UPPER} {um(worst[UPPER][0], units)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
