#!/usr/bin/env python3
"""Compares the failures of the I/O unit testbench with its list of known misses."""

import argparse
import re
import sys

TEST_LINE = re.compile(r"test \S.*")
NOTE_LINE = re.compile(r"  \S.*")
ERROR_LINE = re.compile(r"ERROR (\d+) (\w+): (\S.*)")
PASS_LINE = re.compile(r"BENCH PASS")
FAIL_LINE = re.compile(r"BENCH FAIL: (\d+) errors")
ABORT_LINE = re.compile(r"BENCH FAIL: (\S.*)")
HEADING_RULE = re.compile(r"[=\-~^]{3,}")


def spec_sections(path):
    lines = open(path).read().splitlines()
    titles = set()
    for above, below in zip(lines, lines[1:]):
        if above.strip() and HEADING_RULE.fullmatch(below.strip()) and len(below.strip()) >= len(above.strip()):
            titles.add(above.strip())
    return titles


def read_misses(path, sections, problems):
    misses = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 3 or not all(fields):
            problems.append(f"{path}:{number}: not 'check | cause | section'")
            continue
        check, cause, section = fields
        if check in misses:
            problems.append(f"{path}:{number}: {check} listed twice")
        if section not in sections:
            problems.append(f"{path}:{number}: no section '{section}' in the specification")
        misses[check] = (cause, section)
    return misses


def read_log(path, problems):
    failures = {}
    summary = None
    error_count = 0
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if summary is not None:
            problems.append(f"log line {number} after the summary: {line}")
            continue
        match = ERROR_LINE.fullmatch(line)
        if match:
            check = f"{match.group(2)}: {match.group(3)}"
            failures[check] = failures.get(check, 0) + 1
            error_count += 1
            continue
        if PASS_LINE.fullmatch(line):
            summary = 0
            continue
        match = FAIL_LINE.fullmatch(line)
        if match:
            summary = int(match.group(1))
            continue
        match = ABORT_LINE.fullmatch(line)
        if match:
            problems.append(f"the bench stopped early: {match.group(1)}")
            summary = -1
            continue
        if TEST_LINE.fullmatch(line) or NOTE_LINE.fullmatch(line):
            continue
        problems.append(f"unparsed log line {number}: {line}")
    if summary is None:
        problems.append("no BENCH PASS or BENCH FAIL summary")
    elif summary >= 0 and summary != error_count:
        problems.append(f"the summary gives {summary} errors, the log holds {error_count}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="bench output without the simulator's own warnings")
    parser.add_argument("--misses", required=True, help="list of known misses")
    parser.add_argument("--spec", required=True, help="specification whose section titles the list cites")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    args = parser.parse_args()

    problems = []
    if args.status == 124:
        problems.append("the simulation timed out")
    elif args.status != 0:
        problems.append(f"the simulator exited with status {args.status}")
    misses = read_misses(args.misses, spec_sections(args.spec), problems)
    run_problems = []
    failures = read_log(args.log, run_problems)
    complete = not problems and not run_problems
    problems += run_problems

    for check, count in sorted(failures.items()):
        if check in misses:
            cause, section = misses[check]
            print(f"KNOWN MISS  {check} ({count}x): {cause} [{section}]")
        else:
            print(f"UNLISTED    {check} ({count}x)")
            problems.append(f"unlisted failure: {check}")
    # A run that broke off says nothing about the checks it did not reach
    for check in sorted(set(misses) - set(failures)):
        if complete:
            print(f"NOW PASSES  {check}")
            problems.append(f"listed miss no longer fails, update the list: {check}")
        else:
            print(f"NOT SEEN    {check}")

    for problem in problems:
        print(f"PROBLEM     {problem}")
    listed = len(set(failures) & set(misses))
    if problems:
        print(f"io bench: FAIL ({len(problems)} problems, {listed} of {len(misses)} known misses seen)")
        return 1
    print(f"io bench: PASS (failing checks are exactly the {len(misses)} known misses)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
