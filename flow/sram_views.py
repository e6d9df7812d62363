#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow.

The Liberty copy drops the 0.04 ns max_transition of the address and mask buses, which stops
repair at the slow corner. The floorplan puts a fixed inverter chain at each of those pins instead,
and the flow's report measures them against the limit. The LEF copy gives
every input pin an ANTENNAGATEAREA, which the kit's LEF lacks, so that antenna repair sees them.
"""

import argparse
import re
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def liberty_copy(text):
    lines = []
    bus = None
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*bus\s*\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        if bus in ("addr0", "addr1", "wmask0") and re.match(r"\s*max_transition\s*:", line):
            continue
        lines.append(line)
    return "".join(lines)


def lef_copy(text):
    def add_antenna(match):
        body = match.group(0)
        if "DIRECTION INPUT" in body and "ANTENNAGATEAREA" not in body:
            body = body.replace("DIRECTION INPUT ;", "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;", 1)
        return body
    return re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", add_antenna, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's sky130_sram_macros folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = Path(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        liberty = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        (out / liberty.name).write_text(liberty_copy(liberty.read_text()))
        lef = kit / "lef" / f"{macro}.lef"
        (out / lef.name).write_text(lef_copy(lef.read_text()))


if __name__ == "__main__":
    main()
