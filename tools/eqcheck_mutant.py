#!/usr/bin/env python3
"""Prove with eqcheck that a changed copy of the RTL behaves as the RTL from a reset on, inside a wrapper."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path


# Status of every failure of this script itself, apart from eqcheck's own 0 to 5
SCRIPT_FAILED = 6


def fail(message):
    print(f"eqcheck_mutant: {message}", file=sys.stderr)
    sys.exit(SCRIPT_FAILED)


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def run(command, log):
    print(" ".join(str(word) for word in command), flush=True)
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"{command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="wrapper module, the same in both designs")
    parser.add_argument("--golden", action="append", required=True, help="sources of the reference")
    parser.add_argument("--candidate", action="append", required=True, help="sources of the changed copy")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, cells first")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="input=value held through the reset")
    parser.add_argument("--reset-ticks", type=int, default=12)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the wrapper")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget in seconds")
    args = parser.parse_args()

    if not args.clock or not args.reset:
        fail("name every clock with --clock and the reset with --reset")
    for needed in args.golden + args.candidate + args.lib:
        if not Path(needed).exists():
            fail(f"missing {needed}")

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    (work / "in" / "golden").mkdir(parents=True)
    (work / "in" / "candidate").mkdir(parents=True)

    libraries = [os.path.realpath(lib) for lib in args.lib]
    reference = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads)]
    for lib in libraries:
        reference += ["--lib", lib]
    for parameter in args.parameter:
        reference += ["-G", parameter]

    golden = work / "in" / "golden" / "ref.v"
    run(reference + ["-o", golden, "--findings", work / "golden_findings.txt"]
        + [os.path.realpath(source) for source in args.golden], work / "golden_ref.log")
    changed = work / "candidate_ref.v"
    run(reference + ["-o", changed, "--findings", work / "candidate_findings.txt"]
        + [os.path.realpath(source) for source in args.candidate], work / "candidate_ref.log")

    # The candidate must be a netlist: its word cells become Yosys's gate cells, and its x, which
    # stand where the golden has its own, become 0. The golden's x stay free, so they must not matter.
    candidate = work / "in" / "candidate" / "net.v"
    script = "".join(f"read_liberty -lib {lib}; " for lib in libraries)
    script += (f"read_verilog -icells {changed}; hierarchy -top {args.top}; techmap; setundef -zero; "
               f"opt_clean; write_verilog -noattr -noexpr {candidate}")
    run(["yosys", "-q", "-p", script], work / "candidate_gates.log")
    shutil.copy(f"{golden}.boxes", f"{candidate}.boxes")

    resets = ", ".join(f"{name}: {value}" for name, value in (reset.split("=", 1) for reset in args.reset))
    lines = [
        "input_paths:",
        "  - ['in/golden/ref.v', 'in/golden/ref.v.boxes']",
        "  - ['in/candidate/net.v', 'in/candidate/net.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: reset",
        f"reset: {{{resets}}}",
        f"reset_cycles: {args.reset_ticks}",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: {quoted(args.clock)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    (work / "eqcheck.out").write_text(result.stdout + result.stderr)
    verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line]
    print(verdict[-1].split("[eqcheck] ")[-1] if verdict else "no verdict line")
    print(f"eqcheck_mutant: eqcheck exit {result.returncode} (0 equivalent, 1 not, 2 no answer)")
    if result.returncode != 0:
        sys.exit(result.returncode)

    # A pass stands only if eqcheck read every instance of both designs.
    try:
        dropped = json.loads((work / "report.json").read_text())["counted"]["instances_dropped"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no count of dropped instances in report.json ({error})")
    if dropped != [0, 0]:
        fail(f"eqcheck dropped instances: {dropped[0]} in the golden, {dropped[1]} in the candidate")


if __name__ == "__main__":
    main()
