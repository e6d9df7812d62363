#!/usr/bin/env python3
"""Write a bad supply ECO: a two-cut via and its patch on a VDD strap that crosses a ring end, listed as patched."""

import argparse
import os
import re
import sys

NUMBER = r"-?\d+\.\d+"
LEFT = re.compile(rf"crossing (\S+) (\S+) (VDD) (west|east) x ({NUMBER}) y ({NUMBER}): "
                  rf"left as it is, no via today \(ring end at y {NUMBER}\)")
PATCHED = re.compile(rf"crossing (\S+) (\S+) (\S+) (west|east) x ({NUMBER}) y ({NUMBER}): 2 cuts at y ({NUMBER}), "
                     rf"patch ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


def dbu(text):
    return round(float(text) * 1000)


def net_line(path, net, pattern):
    """The first line of a special net's statement that matches pattern."""
    inside = started = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS "):
                inside = True
            elif inside and line.split()[:3] == ["-", net, "("]:
                started = True
            if started and re.search(pattern, line):
                return line.rstrip("\n")
            if started and line.rstrip().endswith(";"):
                break
    sys.exit(f"{path}: no line of {net} matches {pattern}")


def pin_placement(path, net):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.split()[:4] == ["-", net, "+", "NET"]:
                inside = True
            elif inside and re.search(r"\+ (FIXED|PLACED|COVER) \(", line):
                words = line.split()
                if words[-2] != "N":
                    sys.exit(f"{path}: pin {net} is placed {words[-2]}, not N")
                return int(words[3]), int(words[4])
    sys.exit(f"{path}: no placed pin {net}")


def copy_with(source, target, insert_after):
    """Copy source to target, adding lines after the first line that each test accepts, in order."""
    pending = list(insert_after)
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line)
            if pending and pending[0][0](line):
                writer.writelines(text + "\n" for text in pending.pop(0)[1])
    if pending:
        sys.exit(f"{source}: no place for the added lines")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True, help="folder for before.def, after.def and report.txt")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = handle.read().splitlines()
    left = next((LEFT.fullmatch(line) for line in report if LEFT.fullmatch(line)), None)
    if left is None:
        sys.exit("no VDD ring-end crossing left as it is in the report")
    instance, pin, net, side, x_text, y_text = left.groups()
    same_ring = next((PATCHED.fullmatch(line) for line in report if (match := PATCHED.fullmatch(line))
                      and match.groups()[:5] == left.groups()[:5]), None)
    if same_ring is None:
        sys.exit(f"no patched crossing on the {pin} ring of {instance}")
    px1, py1, px2, py2 = (dbu(value) for value in same_ring.groups()[7:11])
    height = py2 - py1
    x, y, y_done = dbu(x_text), dbu(y_text), dbu(same_ring.group(7))
    patch = (px1, y - height // 2, px2, y + height // 2)
    patch_text = " ".join(f"{value / 1000:.3f}" for value in patch)

    # a single cut there before, the pair and its patch after
    single = net_line(arguments.before, net, rf"\( {x} {y_done} \) \S+\s*$")
    pair = net_line(arguments.after, net, rf"\( {x} {y_done} \) \S+\s*$")
    patch_line = net_line(arguments.after, net, rf"met5 .*\( {x} {py1} \) \( {x} {py2} \)\s*$")
    single = single.replace(f"( {x} {y_done} )", f"( {x} {y} )").replace("+ ROUTED", "NEW")
    pair = pair.replace(f"( {x} {y_done} )", f"( {x} {y} )").replace("+ ROUTED", "NEW")
    patch_line = re.sub(r"\( (\d+) -?\d+ \) \( (\d+) -?\d+ \)", rf"( \1 {patch[1]} ) ( \2 {patch[3]} )", patch_line)
    origin_x, origin_y = pin_placement(arguments.after, net)
    port = (f"        + LAYER met5 ( {patch[0] - origin_x} {patch[1] - origin_y} ) "
            f"( {patch[2] - origin_x} {patch[3] - origin_y} )")

    os.makedirs(arguments.out, exist_ok=True)

    def routed(line):
        return line.lstrip().startswith("+ ROUTED ")

    def special_head(line):
        return line.split()[:3] == ["-", net, "("]

    def pin_head(line):
        return line.split()[:4] == ["-", net, "+", "NET"]

    def port_head(line):
        return line.split() == ["+", "PORT"]

    copy_with(arguments.before, os.path.join(arguments.out, "before.def"), [(special_head, []), (routed, [single])])
    copy_with(arguments.after, os.path.join(arguments.out, "after.def"),
              [(pin_head, []), (port_head, [port]), (special_head, []), (routed, [pair, patch_line])])

    # the report lists the crossing as patched
    where = f"{instance} {pin} {net} {side} x {x_text} y {y_text}"
    changed = []
    for line in report:
        if LEFT.fullmatch(line) and LEFT.fullmatch(line).groups() == left.groups():
            line = f"crossing {where}: 2 cuts at y {y_text}, patch {patch_text}, pair moved 0.000 um onto the ring"
        elif line == f"  {where}: left, no via today":
            line = f"  {where}: pair moved onto the ring"
        elif match := re.fullmatch(rf"  {re.escape(instance)} {net}: (\d+) found, (\d+) patched, (\d+) left", line):
            found, patched, kept = (int(value) for value in match.groups())
            line = f"  {instance} {net}: {found} found, {patched + 1} patched, {kept - 1} left"
        elif match := re.fullmatch(r"crossings: (\d+) found, (\d+) patched, (\d+) left", line):
            found, patched, kept = (int(value) for value in match.groups())
            line = f"crossings: {found} found, {patched + 1} patched, {kept - 1} left"
        elif match := re.fullmatch(r"via4 cuts at the crossings: (\d+) before, (\d+) after", line):
            line = f"via4 cuts at the crossings: {int(match.group(1)) + 1} before, {int(match.group(2)) + 2} after"
        changed.append(line)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(changed) + "\n")
    print(f"pair added at {where}, patch {patch_text}")


if __name__ == "__main__":
    main()
