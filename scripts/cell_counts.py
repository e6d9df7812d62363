#!/usr/bin/env python3
"""Count the cells of a netlist by kind, with logic cells counted without buffers and ties."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_cells import ParseError, verilog_instances  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--rules", type=Path, required=True, help="cell_rules.tsv of approved_cells.py")
    args = parser.parse_args()

    kinds = {}
    for line in args.rules.read_text().splitlines()[1:]:
        fields = line.split("\t")
        kinds[fields[0]] = fields[1]
    try:
        modules, instances = verilog_instances(args.netlist)
    except ParseError as error:
        sys.exit(f"cell_counts: {error}")

    counts = Counter()
    for _, cell, _ in instances:
        if cell in modules:
            continue
        kind = kinds.get(cell, "macro" if cell.startswith("sky130_sram_") else "unknown")
        counts[kind] += 1
    if counts["unknown"]:
        sys.exit(f"cell_counts: {counts['unknown']} instances of cells outside the kit")

    total = sum(counts.values())
    macros = counts["macro"]
    buffers = counts["buffer"]
    ties = counts["tie"]
    print(f"cells {total - macros}")
    print(f"macros {macros}")
    print(f"logic_cells {total - macros - buffers - ties}")
    for kind in sorted(counts):
        if kind != "macro":
            print(f"  {kind} {counts[kind]}")


if __name__ == "__main__":
    main()
