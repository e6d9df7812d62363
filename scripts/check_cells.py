#!/usr/bin/env python3
"""Report cell instances outside the approved list in netlists, DEF and GDS files."""

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

KIT_PREFIXES = ("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")
VERILOG_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "real", "time", "specify",
    "endspecify", "initial", "always", "function", "task", "generate", "endgenerate", "timeunit",
    "timeprecision", "import", "typedef", "`timescale", "`default_nettype",
}


class ParseError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Verilog

def verilog_instances(path):
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = re.findall(r"\\\S+|[A-Za-z_$][\w$]*|\S", text)
    modules = set()
    instances = []
    inside = None
    statement = []
    for token in tokens:
        if token == "module" and inside is None:
            inside = ""
            statement = []
            continue
        if token == "endmodule":
            inside = None
            statement = []
            continue
        if inside is None:
            continue
        if inside == "":
            inside = token.lstrip("\\")
            modules.add(inside)
            statement = ["header"]
            continue
        if token == ";":
            instance = read_instance(statement)
            if instance:
                instances.append((inside,) + instance)
            statement = []
            continue
        statement.append(token)
        if statement[0] in ("begin", "end", "endcase", "else"):
            statement = statement[1:]
    if inside is not None:
        raise ParseError(f"{path}: module {inside} has no endmodule")
    return modules, instances


def read_instance(statement):
    if len(statement) < 3 or statement[0] == "header" or statement[0] in VERILOG_KEYWORDS:
        return None
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        for position in range(2, len(statement)):
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        position += 1
    if position + 1 >= len(statement):
        return None
    name = statement[position]
    follower = statement[position + 1]
    if not re.match(r"\\|[A-Za-z_]", name) or follower not in ("(", "["):
        return None
    return cell.lstrip("\\"), name.lstrip("\\")


# DEF

def def_instances(path):
    instances = []
    expected = None
    inside = False
    pending = ""
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                expected = int(words[1])
                inside = True
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            if inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    parts = pending.split()
                    if parts[0] != "-" or len(parts) < 3:
                        raise ParseError(f"{path}: unreadable component: {pending.strip()}")
                    instances.append(("", parts[2], parts[1]))
                    pending = ""
    if expected is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if expected != len(instances):
        raise ParseError(f"{path}: COMPONENTS says {expected}, read {len(instances)}")
    return set(), instances


# OpenROAD database: ODB_READER names a program that runs a Tcl script on it
# (OpenROAD by default), since a database opens only in the program that wrote it.

def odb_instances(path):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "masters.tcl"
        listing = Path(folder) / "masters.txt"
        script.write_text(
            f"read_db {{{Path(path).resolve()}}}\n"
            f"set out [open {{{listing}}} w]\n"
            "foreach inst [[ord::get_db_block] getInsts] {\n"
            "    puts $out \"[[$inst getMaster] getName] [$inst getName]\"\n"
            "}\n"
            "close $out\nexit\n")
        reader = os.environ.get("ODB_READER", "openroad -no_init -no_splash -exit").split()
        result = subprocess.run(reader + [str(script)], capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not listing.exists():
            raise ParseError(f"{path}: {reader[0]} could not read it: {result.stderr.strip()[-400:]}")
        instances = []
        for line in listing.read_text().splitlines():
            cell, name = line.split(" ", 1)
            instances.append(("", cell, name))
    return set(), instances


# GDS

def gds_instances(path, macro_patterns):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ParseError(f"{path}: the klayout module is missing ({error}); run with $PYTHON_EXE")
    layout = kdb.Layout()
    layout.read(str(path))
    instances = []
    seen = set()

    def walk(cell):
        if cell.cell_index() in seen:
            return
        seen.add(cell.cell_index())
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            for _ in range(instance.cell_inst.size()):
                instances.append((cell.name, child.name, f"{cell.name}/{child.name}"))
            if child.name.startswith(KIT_PREFIXES) or matches(child.name, macro_patterns):
                continue
            walk(child)

    tops = list(layout.each_top_cell())
    if not tops:
        raise ParseError(f"{path}: no top cell")
    for index in tops:
        walk(layout.cell(index))
    return {layout.cell(index).name for index in layout.each_cell_top_down()}, instances


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check(path, approved, macro_patterns, kind):
    if kind == "gds":
        modules, instances = gds_instances(path, macro_patterns)
    elif kind == "def":
        modules, instances = def_instances(path)
    elif kind == "odb":
        modules, instances = odb_instances(path)
    else:
        modules, instances = verilog_instances(path)
    if not instances:
        raise ParseError(f"{path}: no cell instances found")
    offenders = defaultdict(list)
    kit_count = 0
    for _, cell, name in instances:
        if cell.startswith(KIT_PREFIXES):
            kit_count += 1
            if cell not in approved:
                offenders[cell].append(name)
        elif matches(cell, macro_patterns):
            continue
        elif kind != "gds" and cell not in modules:
            offenders[cell].append(name)
    if kit_count == 0:
        raise ParseError(f"{path}: no instance of a kit cell found")
    return kit_count, offenders


def kind_of(path, forced):
    if forced:
        return forced
    name = str(path).lower().removesuffix(".gz")
    for suffix, kind in ((".gds", "gds"), (".gds2", "gds"), (".def", "def"), (".odb", "odb")):
        if name.endswith(suffix):
            return kind
    return "verilog"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--approved", type=Path, required=True, help="approved list, a cell a line")
    parser.add_argument("--macro", action="append", default=[],
                        help="pattern of macro cells that stand outside the list (default sky130_sram_*)")
    parser.add_argument("--format", choices=["verilog", "def", "odb", "gds"])
    args = parser.parse_args()
    macro_patterns = args.macro or ["sky130_sram_*"]

    if not args.approved.is_file():
        sys.exit(f"check_cells: no approved list at {args.approved}")
    approved = {line.strip() for line in args.approved.read_text().splitlines() if line.strip()}
    if not approved:
        sys.exit(f"check_cells: {args.approved} is empty")

    failed = False
    for path in args.files:
        if not path.is_file():
            print(f"FAIL {path}: missing")
            failed = True
            continue
        try:
            kit_count, offenders = check(path, approved, macro_patterns, kind_of(path, args.format))
        except (ParseError, ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        total = sum(len(names) for names in offenders.values())
        # A GDS is counted by references in each cell, not by placed copies.
        unit = "references" if kind_of(path, args.format) == "gds" else "instances"
        if total:
            failed = True
            print(f"FAIL {path}: {total} of {kit_count} kit {unit} outside the approved list")
            for cell in sorted(offenders):
                names = offenders[cell]
                shown = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
                print(f"  {cell}  {len(names)}  ({shown})")
        else:
            print(f"PASS {path}: {kit_count} kit {unit}, all approved")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
