#!/usr/bin/env python3
"""Hold a LEF abstract equal to an earlier release's, naming the pin or section of every difference."""

import argparse
import difflib
import sys

from compare_abstract import UNITS, CompareError, split_lef


def sections(lines, supplies):
    """Lines by section: the macro's own lines, each pin and the obstructions. Comments are left out."""
    found = {}
    section = "macro"
    for number, line in lines:
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN" and len(words) > 1:
            section = f"pin {words[1]}"
        elif words == ["OBS"]:
            section = "obstructions"
        found.setdefault(section, []).append((number, line.strip()))
        if (section.startswith("pin ") and words == ["END", section[4:]]) or (section == "obstructions"
                                                                              and words == ["END"]):
            section = "macro"
    for net in supplies:
        found.setdefault(f"pin {net}", [])
    return found


def is_antenna(line):
    return line.startswith("ANTENNA")


def describe(before, after, opcode):
    tag, start_before, end_before, start_after, end_after = opcode
    if tag == "replace":
        number, line = before[start_before]
        return f"line {number} of the earlier abstract '{line}' is '{after[start_after][1]}' here"
    if tag == "delete":
        number, line = before[start_before]
        return f"line {number} of the earlier abstract '{line}' is missing here"
    return f"'{after[start_after][1]}' (line {after[start_after][0]}) is not in the earlier abstract"


def compare_section(name, before, after):
    matcher = difflib.SequenceMatcher(None, [line for _, line in before], [line for _, line in after],
                                      autojunk=False)
    changes = [opcode for opcode in matcher.get_opcodes() if opcode[0] != "equal"]
    if not changes:
        return None
    changed = sum(max(opcode[2] - opcode[1], opcode[4] - opcode[3]) for opcode in changes)
    layout = [opcode for opcode in changes
              if not all(is_antenna(line) for _, line in before[opcode[1]:opcode[2]] + after[opcode[3]:opcode[4]])]
    if layout:
        return f"{name}: {describe(before, after, layout[0])} (differing lines: {changed})"
    return f"{name}: antenna figures differ, {describe(before, after, changes[0])} (differing lines: {changed})"


def box_text(box):
    return " ".join(f"{value / UNITS:.3f}" for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="abstract of the earlier release")
    parser.add_argument("--after", required=True, help="abstract that must equal it")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        before_lines, before_supply = split_lef(args.before, args.supplies)
        after_lines, after_supply = split_lef(args.after, args.supplies)
    except (OSError, CompareError, ValueError) as error:
        print(f"FAIL abstract comparison: cannot run: {error}")
        return 2

    before = sections(before_lines, args.supplies)
    after = sections(after_lines, args.supplies)
    problems = []
    for name in before:
        if name not in after:
            problems.append(f"{name}: missing here")
        else:
            problem = compare_section(name, before[name], after[name])
            if problem:
                problems.append(problem)
    problems += [f"{name}: not in the earlier abstract" for name in after if name not in before]

    for net in args.supplies:
        for box in sorted((before_supply[net] - after_supply[net]).elements()):
            problems.append(f"pin {net}: rectangle {box_text(box)} of the earlier abstract is missing here")
        for box in sorted((after_supply[net] - before_supply[net]).elements()):
            problems.append(f"pin {net}: rectangle {box_text(box)} is not in the earlier abstract")

    pins = sum(1 for name in before if name.startswith("pin "))
    rectangles = sum(sum(before_supply[net].values()) for net in args.supplies)
    print(f"earlier abstract: {pins} pins with {rectangles} supply rectangles, "
          f"{len(before.get('obstructions', []))} obstruction lines")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL {len(problems) - 40} more")
    if problems:
        print(f"abstract comparison: {len(problems)} pins or sections differ")
        return 1
    print("abstract comparison: PASS, every pin, obstruction and supply rectangle as in the earlier abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
