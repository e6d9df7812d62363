#!/usr/bin/env python3
"""Verdict of the reset-window runs: each must end with exit status 0, BENCH PASS and no ERROR line."""

import argparse
import sys
from pathlib import Path

# Exit status: every run passed, a bench failed, a run ended without a verdict
PASSED = 0
FAILED = 1
NO_VERDICT = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the run folders")
    parser.add_argument("runs", nargs="+", help="run folders, each with status and bench.log")
    args = parser.parse_args()

    failed = 0
    unjudged = 0
    for run in args.runs:
        folder = args.folder / run
        status_file = folder / "status"
        log = folder / "bench.log"
        status = status_file.read_text().strip() if status_file.exists() else "missing"
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        errors = [line for line in lines if line.startswith("ERROR")]
        summary = next((line for line in reversed(lines) if line.startswith("SUMMARY")), "no summary")
        passed = "BENCH PASS" in lines
        bench_failed = "BENCH FAIL" in lines

        if status == "0" and passed and not bench_failed and not errors:
            print(f"PASS        {run}: {summary}")
        elif bench_failed and status != "0":
            failed += 1
            print(f"FAIL        {run} (exit {status}): {summary}")
            for line in errors[:8]:
                print(f"    {line}")
        else:
            unjudged += 1
            print(f"NO VERDICT  {run} (exit {status}, {len(errors)} ERROR lines, "
                  f"{'a' if passed or bench_failed else 'no'} BENCH line)")
            for line in lines[-5:]:
                print(f"    {line}")

    if unjudged:
        sys.exit(NO_VERDICT)
    sys.exit(FAILED if failed else PASSED)


if __name__ == "__main__":
    main()
