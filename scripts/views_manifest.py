#!/usr/bin/env python3
"""Write the manifest of the hand-off folder, and fail if any view in it is missing or empty."""

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

COLUMNS = ["file", "bytes", "sha256", "view", "corner", "mode", "estimate", "made_by", "make_step",
           "source", "source_time", "commit", "tree"]
SRAM_ESTIMATE = "yes: the SRAMs have a typical view only, derated by 10%"


def expected_views(corners, modes, layout, gds, cells):
    views = [
        ("hongze_caf.gds", "layout, SRAM macros merged, pins on the drawing datatype too", "-", "-", "no",
         "flow/gds_pins.py, checked by flow/gds_cells.py", "make final, copied by make views", gds),
        ("hongze_caf.lef", "LEF abstract, obstructions over li1 and met1 to met4 less the keep-out", "-", "-", "no",
         "flow/abstract.tcl, flow/abstract_lef.py, checked by scripts/check_abstract.py", "make views", layout),
        ("hongze_caf_logic.v", "netlist without taps, fill and decaps, no supply pins", "-", "-", "no",
         "flow/handoff_netlists.tcl", "make views", layout),
        ("hongze_caf_physical.v", "netlist of every instance with supply pins", "-", "-", "no",
         "flow/handoff_netlists.tcl", "make views", layout),
    ]
    for corner in corners:
        views.append((f"hongze_caf_{corner}.lib", "Liberty timing model", corner, "func", SRAM_ESTIMATE,
                      "flow/views.tcl", "make views", layout))
        views.append((f"hongze_caf_{corner}.spef", "parasitics", corner, "-", "no",
                      "flow/views.tcl", "make views", layout))
    for mode in modes:
        views.append((f"hongze_caf_{mode}.sdc",
                      "constraints at the block's ports, reference pins from the slow corner's clock arrival",
                      "-", mode, "no", "flow/mode_sdc.tcl", "make views", layout))
    views.append(("approved_cells.txt", "approved standard cells", "-", "-", "no",
                  "scripts/approved_cells.py", "make cells, copied by make views", cells))
    views.append(("approved_cells.py", "copy of the script that derives approved_cells.txt from the kit",
                  "-", "-", "no", "scripts/approved_cells.py", "make views", "scripts/approved_cells.py"))
    return views


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None


def modified(path):
    stamp = Path(path).stat().st_mtime
    return datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--layout", required=True, help="final database the views are written from")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--cells", required=True, help="source of the approved-cell list")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head = git("rev-parse", "--short", "HEAD")
    status = git("status", "--porcelain")
    commit = head.strip() if head else "unknown"
    tree = "unknown" if status is None else ("dirty" if status.strip() else "clean")

    handoff = Path(args.handoff)
    rows, problems = [], []
    for name, view, corner, mode, estimate, made_by, make_step, source in expected_views(
            args.corners, args.modes, args.layout, args.gds, args.cells):
        path = handoff / name
        if not path.is_file():
            problems.append(f"{name} missing")
            continue
        size = path.stat().st_size
        if size == 0:
            problems.append(f"{name} empty")
            continue
        if not Path(source).exists():
            problems.append(f"{name}: source {source} missing")
            continue
        rows.append([name, str(size), digest(path), view, corner, mode, estimate, made_by, make_step,
                     source, modified(source), commit, tree])

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"views manifest: {len(problems)} failed, {args.out} not written")
        sys.exit(1)
    Path(args.out).write_text("\n".join("\t".join(row) for row in [COLUMNS] + rows) + "\n")
    for row in rows:
        print(f"{row[0]:<28} {int(row[1]):>12,} bytes  {row[3]}")
    print(f"views manifest: {len(rows)} files, commit {commit} ({tree}), {args.out}")


if __name__ == "__main__":
    main()
