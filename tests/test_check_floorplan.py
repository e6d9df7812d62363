#!/usr/bin/env python3
"""The floorplan check must reject a placed DEF with one pin moved to the wrong edge.

A copy of the placed DEF is written with result_data[0] moved to the north edge, and the
check must fail on the pin edges, naming that pin, and on nothing else.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

PIN = "result_data[0]"


def move_pin_north(text):
    die_top = int(re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1))
    escaped = re.escape(PIN.replace("[", "\\[").replace("]", "\\]"))
    pattern = re.compile(rf"(^\s*-\s+(?:{escaped}|{re.escape(PIN)})\s+\+\s+NET.*?\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)\w+",
                         re.M | re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) // 2} {die_top}{m.group(4)}S", text, count=1)
    if count != 1:
        sys.exit(f"test: no placed pin {PIN} in the DEF")
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the bad DEF")
    parser.add_argument("check_args", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    args = parser.parse_args()
    extra = [a for a in args.check_args if a != "--"]

    bad = Path(args.out) / "bad_pin_edge.def"
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(move_pin_north(Path(args.def_file).read_text()))

    command = [sys.executable, "scripts/check_floorplan.py", "--def", str(bad)] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    expected = result.returncode == 1 and len(failures) == 1 and "pins on their edges" in failures[0] \
        and PIN in failures[0] and "north" in failures[0]
    print("test passed: the moved pin was caught" if expected else "test failed: the moved pin was not caught alone")
    sys.exit(0 if expected else 1)


if __name__ == "__main__":
    main()
