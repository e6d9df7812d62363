#!/usr/bin/env python3
"""Prove a gatesyn netlist, or a laypnr netlist of a layout, equal to the RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


# Status of every failure of this script itself, apart from eqcheck's own 0 to 5
SCRIPT_FAILED = 6


def fail(message):
    print(f"eqcheck_synth: {message}", file=sys.stderr)
    sys.exit(SCRIPT_FAILED)


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def remove_output(text, top, port):
    """The netlist without the output port, its net kept as a wire."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"the netlist has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        fail(f"{port} is not declared as an output of the netlist")
    return text


def summarize(path, status):
    """One line with the compare points proved, undecided and different, from eqcheck's report."""
    try:
        report = json.loads(path.read_text())
        points = report["designs"][0]["compare_points"]
        compared = report["comparison"]["compare_points_compared"]
        different = report["comparison"]["differences_found"]
        seconds = report["resources"]["wall_s"]
        stores = report["counted"]["stores"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"eqcheck_synth: summary: no report ({error}), exit {status}")
        return
    total = points["collected"]
    proved = compared if status == 0 else 0
    undecided = total - proved - different
    print(f"eqcheck_synth: summary: {report['verdict']}, exit {status}; {total} compare points "
          f"({points['top_outputs']} outputs, {points['other']} macro pins, {points['sequential_inputs']} other), "
          f"{proved} proved, {undecided} undecided, {different} different; registers {stores[0]} in the RTL "
          f"and {stores[1]} in the netlist; {seconds:.0f} s")
    if report.get("why"):
        print(f"eqcheck_synth: why: {report['why']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, cells first")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="input=0 or input=1")
    parser.add_argument("--remove-port", action="append", default=[],
                        help="output taken off the reference and off the copy of the netlist")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    if not args.clock:
        fail("name every clock with --clock")
    for needed in [args.netlist, args.stages] + args.sources + [Path(lib) for lib in args.lib]:
        if not needed.exists():
            fail(f"missing {needed}")

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(reference),
               "--findings", str(inputs / "findings.txt"), "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(source) for source in args.sources]
    print(" ".join(command), flush=True)
    if subprocess.run(command).returncode != 0:
        fail("the reference could not be written")

    # Outputs such as scan_out are taken off the copy only, never off the netlist itself.
    netlist = inputs / "net.v"
    text = args.netlist.read_text()
    for port in args.remove_port:
        text = remove_output(text, args.top, port)
    netlist.write_text(text)
    shutil.copytree(args.stages, inputs / "stages")

    # An x in the reference lets the netlist take any value only where the findings name one.
    findings = (inputs / "findings.txt").read_text().split("\n")
    kinds = {line.split()[0] for line in findings if line.strip() and not line.startswith("#")}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # Several clocks: glitches and crossings are left to the crossing check.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(f"{name}: {value}" for name, value in
                          (constant.split("=", 1) for constant in args.constant))
        lines.append(f"constants: {{{pairs}}}")
    job = work / "job.yaml"
    job.write_text("\n".join(lines) + "\n")
    if loose:
        print(f"eqcheck_synth: findings name {', '.join(sorted(loose))}, so golden_x is dont_care")

    (work / "report.json").unlink(missing_ok=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck_synth: eqcheck exit {result.returncode} (0 equivalent, 1 not, 2 no answer)")
    summarize(work / "report.json", result.returncode)
    if result.returncode != 0:
        sys.exit(result.returncode)

    # eqcheck drops instances that it cannot read. A pass counts only where those are exactly the
    # netlist's cells without pins (tap cells), so that no logic was left out unseen.
    empty = len(re.findall(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;", text, re.M))
    try:
        dropped = json.loads((work / "report.json").read_text())["counted"]["instances_dropped"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no count of dropped instances in report.json ({error})")
    print(f"eqcheck_synth: instances dropped {dropped[0]} in the reference, {dropped[1]} in the netlist, "
          f"{empty} cells without pins in the netlist")
    if dropped != [0, empty]:
        fail("the dropped instances are not exactly the cells without pins")


if __name__ == "__main__":
    main()
