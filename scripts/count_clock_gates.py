#!/usr/bin/env python3
"""Count the integrated clock gates of a netlist by what they gate, against the expected counts."""

import argparse
import re
import sys

GATE_CELL = "sky130_fd_sc_hd__sdlclkp"
INSTANCE = re.compile(r"^\s*(" + GATE_CELL + r"_\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)

# Kinds by the name of the gate's own instance. A port or register-group gate's name also fits a unit
# gate's pattern, so the kinds are tried from the last one up.
KINDS = [
    ("unit", "unit gates", re.compile(r"^u_\w+_clock_gate$")),
    ("register", "register-group gates", re.compile(r"^u_(entry|running|best|score)_clock_gate$")),
    ("port", "SRAM port gates", re.compile(r"^u_port\d+_clock_gate$")),
    ("capture", "capture gates", re.compile(r"^u_\w+_capture_gate$")),
]


def gate_name(instance):
    parts = instance.lstrip("\\").split(".")
    if len(parts) > 1 and parts[-1] == "u_cell":
        parts.pop()
    return parts[-1]


def kind_of(instance):
    name = gate_name(instance)
    for kind, _, pattern in reversed(KINDS):
        if pattern.match(name):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--expect", nargs="+", required=True, metavar="KIND=COUNT",
                        help="expected count of each kind: " + ", ".join(kind for kind, _, _ in KINDS))
    args = parser.parse_args()

    expected = {}
    try:
        for item in args.expect:
            kind, _, count = item.partition("=")
            if kind not in [name for name, _, _ in KINDS]:
                raise ValueError(f"unknown kind '{kind}'")
            expected[kind] = int(count)
        with open(args.netlist) as handle:
            text = handle.read()
        if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
            raise ValueError(f"{args.netlist}: no whole module")
        instances = INSTANCE.findall(text)
        mentioned = len(re.findall(r"^\s*" + GATE_CELL + r"_", text, re.M))
        if mentioned != len(instances):
            raise ValueError(f"{args.netlist}: {mentioned} {GATE_CELL} lines, {len(instances)} instances read")
    except (OSError, ValueError) as error:
        print(f"FAIL clock gates: cannot run: {error}")
        return 2

    counts = {kind: 0 for kind, _, _ in KINDS}
    others = []
    for _, instance in instances:
        kind = kind_of(instance)
        if kind:
            counts[kind] += 1
        else:
            others.append(instance.lstrip("\\"))

    problems = []
    for kind, label, _ in KINDS:
        want = expected.get(kind)
        print(f"{label:16s} {counts[kind]:4d}" + ("" if want is None else f"  expected {want}"))
        if want is not None and counts[kind] != want:
            problems.append(f"{counts[kind]} {label}, expected {want}")
    for instance in others[:10]:
        print(f"FAIL clock gates: {instance} is none of the known kinds")
    if others:
        problems.append(f"{len(others)} gates of no known kind")

    if problems:
        print(f"FAIL clock gates: {'; '.join(problems)} ({len(instances)} in all)")
        return 1
    print("clock gates: PASS, " + ", ".join(f"{counts[kind]} {label}" for kind, label, _ in KINDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
