#!/usr/bin/env python3
"""Copy a netlist with one gate's function changed, for the equivalence check's bad case."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^(\s*)sky130_fd_sc_hd__(\w+?)_(\d+)\s+(\S+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def instances(text):
    """Kind, drive, name, span of the cell line and pin map of every standard cell."""
    for match in CELL.finditer(text):
        end = text.index(");", match.end())
        pins = dict(PIN.findall(text[match.end():end]))
        yield match.group(2), match.group(3), match.group(4), match.span(2), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="old", required=True, help="cell kind to replace, such as and2")
    parser.add_argument("--to", dest="new", required=True, help="cell kind with the same pins, such as or2")
    parser.add_argument("--instance", help="the gate to change; by default the first by name that drives a flop's D")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    cells = list(instances(text))
    flop_inputs = {pins["D"] for kind, _, _, _, pins in cells if re.match(r"s?df", kind) and "D" in pins}

    candidates = sorted((name, drive, span) for kind, drive, name, span, pins in cells
                        if kind == args.old and (name == args.instance if args.instance
                                                 else pins.get("X", pins.get("Y")) in flop_inputs))
    if not candidates:
        sys.exit(f"change_gate: no {args.old} gate found to change")
    name, drive, span = candidates[0]

    args.out.write_text(text[:span[0]] + args.new + text[span[1]:])
    print(f"changed {name} from {args.old}_{drive} to {args.new}_{drive}")


if __name__ == "__main__":
    main()
