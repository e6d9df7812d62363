#!/usr/bin/env python3
"""Collect the clock-tree reports of the routed block's corners into one table."""

import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
PATTERNS = {
    "header": re.compile(r"clock-trees corner (\S+) cells (\S+) macros (\S+) parasitics (\S+)$"),
    "tree": re.compile(r"tree (\S+) buffers (\d+) inverters (\d+) gates (\d+) logic (\d+) latches (\d+)$"),
    "loads": re.compile(r"loads (\S+) other (\d+)$"),
    "other": re.compile(r"other (\S+) (\S+)$"),
    "sinks": re.compile(
        rf"sinks (\S+) (flops|srams) count (\d+) insertion {NUMBER} {NUMBER} {NUMBER} "
        rf"skew {NUMBER} depth (\d+) (\d+)$"
    ),
    "none": re.compile(r"sinks (\S+) (flops|srams) count 0$"),
    "extreme": re.compile(rf"(earliest|latest) (\S+) (flops|srams) {NUMBER} (\S+)$"),
    "sram": re.compile(rf"sram (\S+) (\S+) insertion {NUMBER} depth (\d+)$"),
    "done": re.compile(r"clock-trees done$"),
}


class ReportError(Exception):
    pass


def read_report(path, clocks):
    """Return the corner's name and its figures from one session's log."""
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]

    failures = [line for line in lines if line.startswith("FAIL")]
    if failures:
        raise ReportError(f"{path}: {failures[0]}")

    starts = [number for number, line in enumerate(lines) if line.startswith("clock-trees corner")]
    if len(starts) != 1:
        raise ReportError(f"{path}: {len(starts)} report headers, expected one")

    report = {"trees": {}, "loads": {}, "sinks": {}, "latest": {}}
    finished = False
    for number, line in enumerate(lines[starts[0]:], start=starts[0] + 1):
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in PATTERNS.items()
                            if pattern.match(line)), (None, None))
        if kind is None:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        if kind == "header":
            report["corner"], report["cells"], report["macros"], report["parasitics"] = match.groups()
        elif kind == "tree":
            report["trees"][match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        elif kind == "loads":
            report["loads"][match.group(1)] = int(match.group(2))
        elif kind == "sinks":
            clock, sinks, count = match.group(1), match.group(2), int(match.group(3))
            figures = [float(value) for value in match.groups()[3:7]]
            depths = (int(match.group(8)), int(match.group(9)))
            report["sinks"][clock, sinks] = (count, *figures, depths)
        elif kind == "none":
            if match.group(2) == "flops":
                raise ReportError(f"{path}:{number}: {match.group(1)} has no flops")
            report["sinks"][match.group(1), match.group(2)] = None
        elif kind == "extreme" and match.group(1) == "latest":
            report["latest"][match.group(2), match.group(3)] = (float(match.group(4)), match.group(5))
        elif kind == "done":
            finished = True
            break
    if not finished:
        raise ReportError(f"{path}: report ends before 'clock-trees done'")

    for clock in clocks:
        if clock not in report["trees"] or clock not in report["loads"]:
            raise ReportError(f"{path}: no tree or loads line for {clock}")
        for sinks in ("flops", "srams"):
            if (clock, sinks) not in report["sinks"]:
                raise ReportError(f"{path}: no {sinks} line for {clock}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="one clock-tree report log for each corner")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--clocks", default="clk_core,clk_sample,clk_apb")
    args = parser.parse_args()
    corners = args.corners.split(",")
    clocks = args.clocks.split(",")

    reports = {}
    try:
        for path in args.logs:
            report = read_report(path, clocks)
            if report["corner"] in reports:
                raise ReportError(f"{path}: corner {report['corner']} given twice")
            reports[report["corner"]] = report
    except (OSError, ReportError) as error:
        print(f"FAIL clock-tree summary: {error}")
        return 1
    missing = [corner for corner in corners if corner not in reports]
    extra = [corner for corner in reports if corner not in corners]
    if missing or extra:
        print(f"FAIL clock-tree summary: corners missing {missing}, unexpected {extra}")
        return 1

    # The trees are one layout's, so their cells must agree at every corner.
    for clock in clocks:
        counts = {(reports[corner]["trees"][clock], reports[corner]["loads"][clock]) for corner in corners}
        if len(counts) != 1:
            print(f"FAIL clock-tree summary: tree cells of {clock} differ between corners")
            return 1

    print("Clock trees of the routed block, insertion delay from the port in ns (late arrivals, derates included)")
    for corner in corners:
        report = reports[corner]
        print(f"  {corner}: {report['cells']}, SRAM views {report['macros']}, "
              f"parasitics extracted with the {report['parasitics']} rules")
    print()
    print(f"{'clock':<11} {'sinks':<6} {'corner':<8} {'count':>6} {'least':>7} {'mean':>7} {'most':>7} "
          f"{'skew':>7} {'depth':>6}")
    for clock in clocks:
        for sinks in ("flops", "srams"):
            for corner in corners:
                figures = reports[corner]["sinks"][clock, sinks]
                if figures is None:
                    print(f"{clock:<11} {sinks:<6} {corner:<8} {0:>6} {'none reached':>31}")
                    continue
                count, least, mean, most, skew, (shallow, deep) = figures
                print(f"{clock:<11} {sinks:<6} {corner:<8} {count:>6} {least:>7.3f} {mean:>7.3f} {most:>7.3f} "
                      f"{skew:>7.3f} {f'{shallow}-{deep}':>6}")
    print()
    print(f"{'clock':<11} {'buffers':>8} {'inverters':>10} {'gates':>6} {'logic':>6} {'latches':>8} {'other loads':>12}")
    for clock in clocks:
        buffers, inverters, gates, logic, latches = reports[corners[0]]["trees"][clock]
        others = reports[corners[0]]["loads"][clock]
        print(f"{clock:<11} {buffers:>8} {inverters:>10} {gates:>6} {logic:>6} {latches:>8} {others:>12}")
    print()
    print(f"Latest sink of each tree at the {corners[0]} corner")
    for (clock, sinks), (arrival, name) in sorted(reports[corners[0]]["latest"].items()):
        print(f"  {clock} {sinks}: {name} at {arrival:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
