#!/usr/bin/env python3
"""Prove a gatesyn netlist equal to the RTL with eqcheck."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, cells first")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="input=0 or input=1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    if not args.clock:
        sys.exit("eqcheck_synth: name every clock with --clock")
    for needed in [args.netlist, args.stages] + args.sources + [Path(lib) for lib in args.lib]:
        if not needed.exists():
            sys.exit(f"eqcheck_synth: missing {needed}")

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
        sys.exit("eqcheck_synth: the reference could not be written")

    netlist = inputs / "net.v"
    shutil.copyfile(args.netlist, netlist)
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

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck_synth: eqcheck exit {result.returncode} (0 equivalent, 1 not, 2 no answer)")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
