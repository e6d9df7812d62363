#!/usr/bin/env python3
"""Compares the failures of the reset-window bench's overlap test with its list of known misses."""

import argparse
import re
import sys

HEADER_LINE = re.compile(r"test (\w+), part \d+ of \d+, seed \d+")
ERROR_LINE = re.compile(r"ERROR -?[\d.]+ ns \[([^\]]*)\]: (\S.*)")
MASTER_LINE = re.compile(r"ERROR: APB \S.*")
MONITOR_LINE = re.compile(r"ERROR: result port\b.*")
SUMMARY_LINE = re.compile(r"SUMMARY (\w+) part \d+ of \d+: (\d+) trials, (\d+) checks, (\d+) errors, .*")
STOPPED_LINE = re.compile(r"BENCH STOPPED at (\d+) errors")
VERDICT_LINE = re.compile(r"BENCH (PASS|FAIL)")
HEADING_RULE = re.compile(r"([=\-~^])\1{2,}")


def sections(paths):
    """Titles of each document with its section titles, as 'title, section'."""
    cited = set()
    for path in paths:
        lines = open(path).read().splitlines()
        headings = [above.strip() for above, below in zip(lines, lines[1:])
                    if above.strip() and HEADING_RULE.fullmatch(below.strip())
                    and len(below.strip()) >= len(above.strip())]
        if not headings:
            continue
        for section in headings[1:]:
            cited.add(f"{headings[0]}, {section}")
    return cited


def read_misses(path, cited, problems):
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
        if section not in cited:
            problems.append(f"{path}:{number}: no section '{section}' in the documents")
        misses[check] = (cause, section)
    return misses


def check_name(message):
    """A bench message names its check before the first ': ', or is the check itself."""
    return message.split(": ", 1)[0]


def read_log(path, test, expected_trials, problems):
    failures = {}
    trials = {}
    error_lines = 0
    summary = None
    verdict = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if verdict is not None:
            # The simulator reports the bench's closing error, with indented detail lines
            if verdict == "FAIL" and (line.endswith(f"errors in test {test}") or line.startswith(" ")):
                continue
            problems.append(f"log line {number} after the verdict: {line}")
            continue
        match = HEADER_LINE.fullmatch(line)
        if match:
            if match.group(1) != test:
                problems.append(f"the run is of test {match.group(1)}, not {test}")
            continue
        match = ERROR_LINE.fullmatch(line)
        if match:
            check = check_name(match.group(2))
            failures[check] = failures.get(check, 0) + 1
            trials.setdefault(check, set()).add(match.group(1))
            error_lines += 1
            continue
        if MASTER_LINE.fullmatch(line) or MONITOR_LINE.fullmatch(line):
            check = "APB master" if MASTER_LINE.fullmatch(line) else "result port monitor"
            failures[check] = failures.get(check, 0) + 1
            error_lines += 1
            continue
        match = STOPPED_LINE.fullmatch(line)
        if match:
            problems.append(f"the bench stopped early at {match.group(1)} errors")
            continue
        match = SUMMARY_LINE.fullmatch(line)
        if match and summary is None:
            summary = [int(value) for value in match.group(2, 3, 4)]
            if match.group(1) != test:
                problems.append(f"the summary is of test {match.group(1)}, not {test}")
            continue
        match = VERDICT_LINE.fullmatch(line)
        if match and summary is not None:
            verdict = match.group(1)
            continue
        problems.append(f"unparsed log line {number}: {line}")

    if summary is None or verdict is None:
        problems.append("no SUMMARY line followed by BENCH PASS or BENCH FAIL")
        return failures, trials, None
    trial_count, check_count, error_count = summary
    if trial_count == 0 or check_count == 0:
        problems.append(f"the run made {trial_count} trials and {check_count} checks")
    elif expected_trials is not None and trial_count != expected_trials:
        problems.append(f"the run made {trial_count} trials, the test has {expected_trials}")
    if error_count != error_lines:
        problems.append(f"the summary gives {error_count} errors, the log holds {error_lines}")
    if (verdict == "PASS") != (error_count == 0):
        problems.append(f"BENCH {verdict} with {error_count} errors")
    return failures, trials, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="bench output without the simulator's own warnings")
    parser.add_argument("--misses", required=True, help="list of known misses")
    parser.add_argument("--document", action="append", required=True,
                        help="document whose title and section titles the list cites")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--test", default="overlap", help="test that the log must be of")
    parser.add_argument("--trials", type=int, help="number of trials that the test runs")
    args = parser.parse_args()

    problems = []
    misses = read_misses(args.misses, sections(args.document), problems)
    failures, trials, verdict = read_log(args.log, args.test, args.trials, problems)
    if args.status == 124:
        problems.append("the simulation timed out")
    elif verdict == "PASS" and args.status != 0:
        problems.append(f"BENCH PASS, but the simulator exited with status {args.status}")
    elif verdict == "FAIL" and args.status != 1:
        problems.append(f"BENCH FAIL, but the simulator exited with status {args.status}")
    elif verdict is None and args.status not in (0, 1):
        problems.append(f"the simulator exited with status {args.status}")
    complete = not problems

    for check, count in sorted(failures.items()):
        spread = f"{count}x in {len(trials.get(check, ()))} trials"
        if check in misses:
            cause, section = misses[check]
            print(f"KNOWN MISS  {check} ({spread}): {cause} [{section}]")
        else:
            print(f"UNLISTED    {check} ({spread})")
            problems.append(f"unlisted failure: {check}")
    # A run that broke off says nothing about the checks that it did not reach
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
        print(f"reset overlap: FAIL ({len(problems)} problems, {listed} of {len(misses)} known misses seen)")
        return 1
    if misses:
        print(f"reset overlap: PASS (failing checks are exactly the {len(misses)} known misses)")
    else:
        print("reset overlap: PASS (no check fails and no miss is listed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
