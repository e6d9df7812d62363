#!/usr/bin/env python3
"""Compare a LEF abstract with an earlier release's: only the listed met5 patches may be added to the supply pins."""

import argparse
import re
import sys
from collections import Counter

SUPPLY_LAYER = "met5"
PATCH = re.compile(r"^crossing \S+ \S+ (\S+) \S+ x [\d.]+ y [\d.]+: 2 cuts at y [\d.]+, "
                   r"patch ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$")
UNITS = 1000


class CompareError(Exception):
    pass


def dbu(text):
    return round(float(text) * UNITS)


# Lines outside the supply pins' rectangles, and those rectangles by net
def split_lef(path, supplies):
    with open(path) as handle:
        lines = handle.read().split("\n")
    kept = []
    rects = {net: Counter() for net in supplies}
    pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1] if len(words) > 1 else None
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        if pin in supplies and words[:1] == ["RECT"]:
            if layer != SUPPLY_LAYER or len(words) != 5:
                raise CompareError(f"{path}:{number}: supply pin shape not read: '{line.strip()}'")
            rects[pin][tuple(dbu(value) for value in words[1:])] += 1
            continue
        kept.append((number, line))
    if not any(rects.values()):
        raise CompareError(f"{path}: no {SUPPLY_LAYER} rectangles on the supply pins")
    return kept, rects


def read_patches(path):
    patches = {}
    summary = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = PATCH.match(line)
            if match:
                box = tuple(dbu(value) for value in match.groups()[1:])
                patches.setdefault(match.group(1), Counter())[box] += 1
            elif line.startswith("crossing ") and "2 cuts" in line:
                raise CompareError(f"{path}: crossing line not read: '{line}'")
            elif line.startswith("crossings: "):
                summary = re.match(r"crossings: \d+ found, (\d+) patched", line)
    if summary is None:
        raise CompareError(f"{path}: no 'crossings:' summary")
    listed = sum(sum(boxes.values()) for boxes in patches.values())
    if listed != int(summary.group(1)):
        raise CompareError(f"{path}: {listed} patch lines, but the summary gives {summary.group(1)} patched")
    return patches


def box_text(box):
    return " ".join(f"{value / UNITS:.3f}" for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="abstract of the earlier release")
    parser.add_argument("--after", required=True, help="abstract of the ECO")
    parser.add_argument("--report", required=True, help="report of the ECO stage, which lists the patches")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        patches = read_patches(args.report)
        unknown = sorted(set(patches) - set(args.supplies))
        if unknown:
            raise CompareError(f"{args.report}: patches on nets {', '.join(unknown)}, which are not supplies")
        before_lines, before = split_lef(args.before, args.supplies)
        after_lines, after = split_lef(args.after, args.supplies)
    except (OSError, CompareError, ValueError) as error:
        print(f"FAIL abstract comparison: cannot run: {error}")
        return 2

    problems = []
    for (number_before, line_before), (number_after, line_after) in zip(before_lines, after_lines):
        if line_before != line_after:
            problems.append(f"outside the supply rectangles, line {number_before} of the earlier abstract "
                            f"'{line_before.strip()}' is line {number_after} '{line_after.strip()}' now")
            break
    if len(before_lines) != len(after_lines) and not problems:
        problems.append(f"outside the supply rectangles, {len(before_lines)} lines before and "
                        f"{len(after_lines)} now")

    added_all = 0
    for net in args.supplies:
        expected = patches.get(net, Counter())
        added = after[net] - before[net]
        removed = before[net] - after[net]
        for box in sorted(removed.elements()):
            problems.append(f"{net}: rectangle {box_text(box)} of the earlier abstract is missing")
        for box in sorted((expected - added).elements()):
            problems.append(f"{net}: patch {box_text(box)} is missing from the abstract")
        for box in sorted((added - expected).elements()):
            problems.append(f"{net}: rectangle {box_text(box)} is added but is no listed patch")
        added_all += sum(added.values())
        print(f"{net}: {sum(before[net].values())} {SUPPLY_LAYER} rectangles before, {sum(after[net].values())} now, "
              f"{sum(added.values())} added against {sum(expected.values())} listed patches")

    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL {len(problems) - 20} more")
    if problems:
        print(f"abstract comparison: {len(problems)} differences beyond the patches")
        return 1
    print(f"abstract comparison: PASS, only the {added_all} listed patches added to the supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
