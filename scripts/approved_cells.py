#!/usr/bin/env python3
"""Derive the approved subset of sky130_fd_sc_hd from the installed kit."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_PREFIXES = ("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")
SUPPLY_NAMES = {"VPWR", "VGND", "VPB", "VNB", "KAPWR", "VPWRIN", "LOWLVPWR", "VSS", "VDD"}
GROUND_NAMES = {"VGND", "VNB", "VSS"}
STACK_LIMIT = 4

RULES = [
    ("drive", "drive-0 or drive-1 variant"),
    ("stack", "four or more transistors in series"),
    ("latch", "latch outside the clock gate"),
    ("async_set", "flip-flop with asynchronous set"),
]

# Cells that pass the rules but stay out of the flow: the lpflow family needs a
# second supply or an isolation scheme this block does not have, the probe
# cells carry shapes on every metal layer, and the spare cell is a cluster.
FLOW_EXCLUDED = ("lpflow_*", "probe_p_*", "probec_p_*", "macro_sparecell")


def short_name(name):
    for prefix in KIT_PREFIXES:
        if name.startswith(prefix):
            return name[len(prefix):]
    return name


def drive_strength(name):
    match = re.search(r"_(\d+)$", short_name(name))
    return int(match.group(1)) if match else None


# Liberty

def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    header = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as stream:
        for line in stream:
            opened = header.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "pg_pins": set(), "ff": [], "latch": [],
                            "icg": None, "statetable": False}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = {"direction": None, "function": None, "clock_gate": None}
                        cell["pins"][name] = pin
                    elif kind == "pg_pin":
                        cell["pg_pins"].add(name)
                    elif kind in ("ff", "latch"):
                        cell[kind].append({})
                    elif kind == "statetable":
                        cell["statetable"] = True
                if line.count("}") and line.count("{") == line.count("}"):
                    stack.pop()
                continue
            found = attribute.match(line)
            if found and cell is not None:
                key, value = found.group(1), found.group(2).strip()
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif depth == 3 and stack[-1] == "pin" and pin is not None:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key.startswith("clock_gate_"):
                        pin["clock_gate"] = key
                elif depth == 3 and stack[-1] in ("ff", "latch"):
                    cell[stack[-1]][-1][key] = value
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    closed = stack.pop()
                    if closed == "cell" and not stack[1:]:
                        cell = None
                    if closed == "pin":
                        pin = None
    return cells


# transistor netlists

def read_spice(paths):
    subcircuits = {}
    for path in paths:
        lines = []
        with open(path) as stream:
            for raw in stream:
                raw = raw.rstrip("\n")
                if raw.startswith("+") and lines:
                    lines[-1] += " " + raw[1:]
                else:
                    lines.append(raw)
        current = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            keyword = words[0].lower()
            if keyword == ".subckt":
                current = {"ports": words[2:], "devices": [], "instances": []}
                subcircuits[words[1]] = current
            elif keyword == ".ends":
                current = None
            elif current is not None and keyword[0] in "xm":
                nodes = [word for word in words[1:] if "=" not in word]
                model = nodes[-1]
                if "nfet" in model or "pfet" in model:
                    drain, gate, source = nodes[0], nodes[1], nodes[2]
                    kind = "n" if "nfet" in model else "p"
                    current["devices"].append((kind, drain, gate, source))
                elif keyword[0] == "x":
                    current["instances"].append((words[0], nodes[:-1], model))
    return subcircuits


def flatten(name, subcircuits, depth=0):
    circuit = subcircuits[name]
    devices = list(circuit["devices"])
    for instance, nodes, child in circuit["instances"]:
        if child not in subcircuits or depth > 8:
            continue
        child_ports = subcircuits[child]["ports"]
        mapping = dict(zip(child_ports, nodes))
        for kind, drain, gate, source in flatten(child, subcircuits, depth + 1):
            def rename(net):
                return mapping.get(net, f"{instance}/{net}")
            devices.append((kind, rename(drain), rename(gate), rename(source)))
    return devices


def longest_stack(ports, devices, supplies):
    """Longest chain of like devices from a stage output to a rail.

    A stage output is a port or any net that drives a gate; the nets inside a
    chain touch only source and drain terminals.
    """
    grounds = {net for net in supplies if net in GROUND_NAMES}
    powers = supplies - grounds
    gate_nets = set()
    for kind, drain, gate, source in devices:
        gate_nets.add(gate)
    terminals = set(ports) | gate_nets | supplies
    best = 0
    worst_path = []
    for kind in ("n", "p"):
        edges = {}
        for device_kind, drain, gate, source in devices:
            if device_kind != kind or drain == source:
                continue
            if kind == "n" and gate in grounds:
                continue
            if kind == "p" and gate in powers:
                continue
            edges.setdefault(drain, set()).add((source, gate))
            edges.setdefault(source, set()).add((drain, gate))
        starts = sorted(net for net in edges if net in terminals and net not in supplies)
        for start in starts:
            path = [start]
            gates = []

            def walk(node):
                nonlocal best, worst_path
                for neighbour, gate in sorted(edges.get(node, ())):
                    if neighbour in path:
                        continue
                    if neighbour in supplies:
                        if len(gates) + 1 > best:
                            best = len(gates) + 1
                            worst_path = [kind, start] + gates + [gate, neighbour]
                        continue
                    if neighbour in terminals:
                        continue
                    path.append(neighbour)
                    gates.append(gate)
                    walk(neighbour)
                    gates.pop()
                    path.pop()

            walk(start)
    return best, worst_path


# classification

def signal_pins(cell, direction):
    return sorted(name for name, pin in cell["pins"].items() if pin["direction"] == direction)


def plain(function):
    return re.sub(r"[\s()]", "", function or "")


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    if re.search(r"[^\w\s()]", expression):
        return None
    rows = []
    for row in range(2 ** len(inputs)):
        values = {pin: bool(row >> (len(inputs) - 1 - index) & 1) for index, pin in enumerate(inputs)}
        rows.append(int(bool(eval(expression, {"__builtins__": {}}, values))))
    return tuple(rows)


def classify(name, cell):
    short = short_name(name)
    if short.startswith("macro_"):
        return "other"
    if cell is None:
        if re.match(r"(fill|decap)", short):
            return "fill"
        if short.startswith("tap"):
            return "tap"
        return "other"
    outputs = signal_pins(cell, "output")
    inputs = signal_pins(cell, "input")
    if cell["icg"]:
        return "clock_gate"
    if not outputs:
        if short.startswith("tap"):
            return "tap"
        if re.match(r"(fill|decap|diode)", short):
            return "fill"
        return "other"
    functions = {plain(cell["pins"][pin]["function"]) for pin in outputs}
    if functions <= {"0", "1"}:
        return "tie"
    combinational = len(outputs) == 1 and not cell["ff"] and not cell["latch"]
    if combinational and len(inputs) in (1, 2):
        table = truth_table(cell["pins"][outputs[0]]["function"], inputs)
        kinds = {(0, 1): "buffer", (1, 0): "inverter", (1, 1, 1, 0): "nand2", (1, 0, 0, 0): "nor2"}
        if table in kinds:
            return kinds[table]
    if cell["ff"]:
        return "flop"
    if cell["latch"]:
        return "latch"
    return "logic"


def is_clock_gate(cell):
    # The clock gate is the integrated gate with a test enable ahead of its
    # latch (sdlclkp), because every gate in the block must open under scan_en.
    return cell is not None and cell["icg"] == "latch_posedge_precontrol"


def judge(name, cell, stack):
    kind = classify(name, cell)
    failed = []
    drive = drive_strength(name)
    exempt = kind in ("buffer", "inverter", "nand2", "nor2", "tie", "tap", "fill") or is_clock_gate(cell)
    if drive in (0, 1) and not exempt:
        failed.append("drive")
    if stack >= STACK_LIMIT:
        failed.append("stack")
    holds_latch = cell is not None and (cell["latch"] or cell["icg"])
    if holds_latch and not is_clock_gate(cell):
        failed.append("latch")
    if cell is not None and any("preset" in flop for flop in cell["ff"]):
        failed.append("async_set")
    return kind, failed


def kit_paths(kit):
    spice_folder = kit / "spice"
    spice = sorted(spice_folder.glob("*.spice")) if spice_folder.is_dir() else []
    if not spice:
        spice = sorted((kit / "cdl").glob("*.cdl"))
    lefs = sorted((kit / "lef").glob("*.lef"))
    return spice, lefs


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def tcl_list(names):
    return " \\\n    ".join(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="build folder for the lists and fragments")
    default_kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") \
        / "libs.ref" / "sky130_fd_sc_hd"
    parser.add_argument("--kit", type=Path, default=default_kit)
    parser.add_argument("--liberty", default="sky130_fd_sc_hd__ss_100C_1v60.lib")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    liberty_path = args.kit / "lib" / args.liberty
    spice_paths, lef_paths = kit_paths(args.kit)
    for needed in [liberty_path] + spice_paths[:1] + lef_paths[:1]:
        if not needed.is_file():
            sys.exit(f"approved_cells: missing kit file {needed}")
    if not spice_paths or not lef_paths:
        sys.exit(f"approved_cells: no transistor netlist or LEF in {args.kit}")

    liberty = read_liberty(liberty_path)
    subcircuits = read_spice(spice_paths)
    macros = {name for name in lef_macros(lef_paths) if name.startswith(KIT_PREFIXES)}
    kit_cells = sorted(macros | set(liberty))

    # every cell needs a transistor netlist, or the stack rule cannot be judged
    records = []
    for name in kit_cells:
        cell = liberty.get(name)
        if name in subcircuits:
            ports = subcircuits[name]["ports"]
            devices = flatten(name, subcircuits)
            supplies = {port for port in ports if port in SUPPLY_NAMES}
            if cell is not None:
                supplies |= cell["pg_pins"] & set(ports)
            stack, path = longest_stack(ports, devices, supplies)
        elif cell is None and classify(name, None) in ("fill", "tap"):
            stack, path, devices = 0, [], []
        else:
            sys.exit(f"approved_cells: no transistor netlist for {name}")
        if cell is None and classify(name, None) not in ("fill", "tap"):
            sys.exit(f"approved_cells: {name} has no Liberty view")
        kind, failed = judge(name, cell, stack)
        records.append({"name": name, "kind": kind, "stack": stack, "path": path, "failed": failed})

    approved = [record["name"] for record in records if not record["failed"]]
    removed = [record for record in records if record["failed"]]

    folder = args.folder
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "approved_cells.txt").write_text("".join(name + "\n" for name in approved))
    (folder / "removed_cells.txt").write_text("".join(record["name"] + "\n" for record in removed))
    with open(folder / "cell_rules.tsv", "w") as stream:
        stream.write("cell\tkind\tmax_stack\tremoved_by\tstack_path\n")
        for record in records:
            stream.write("\t".join([record["name"], record["kind"], str(record["stack"]),
                                    ",".join(record["failed"]) or "-",
                                    " ".join(record["path"]) if record["stack"] >= STACK_LIMIT else "-"]) + "\n")

    # role lists for the flow
    def approved_of(pattern):
        names = [name for name in approved if re.fullmatch(pattern, short_name(name))
                 and name.startswith(KIT_PREFIXES[0])]
        return sorted(names, key=lambda name: (re.sub(r"_\d+$", "", name), drive_strength(name)))

    flow_excluded = [name for name in approved
                     if any(re.fullmatch(pattern.replace("*", ".*"), short_name(name)) for pattern in FLOW_EXCLUDED)]
    dont_use = sorted([record["name"] for record in removed] + flow_excluded)
    tie = approved_of(r"conb_\d+")
    taps = approved_of(r"tapvpwrvgnd_\d+")
    fills = approved_of(r"fill_\d+")
    decaps = approved_of(r"decap_\d+")
    cts_buffers = [name for name in approved_of(r"clkbuf_\d+") if drive_strength(name) >= 2]
    hold_buffers = approved_of(r"dlygate4sd\d_\d+") + approved_of(r"clkdlybuf4s\d+_\d+")
    buffers = [name for name in approved_of(r"buf_\d+") if drive_strength(name) >= 2]
    clock_gates = [name for name in approved if is_clock_gate(liberty.get(name))]
    diodes = approved_of(r"diode_\d+")
    for role, names in [("tie", tie), ("tap", taps), ("fill", fills), ("CTS buffer", cts_buffers),
                        ("hold buffer", hold_buffers), ("buffer", buffers), ("clock gate", clock_gates)]:
        if not names:
            sys.exit(f"approved_cells: no approved {role} cell")
    if "sky130_fd_sc_hd__buf_4" not in buffers:
        sys.exit("approved_cells: buf_4 is not approved")

    tie_cell = tie[0]
    (folder / "dont_use.txt").write_text("".join(name + "\n" for name in dont_use))
    with open(folder / "cells.tcl", "w") as stream:
        stream.write("# Generated by scripts/approved_cells.py from the installed kit; do not edit.\n\n")
        stream.write(f"set approved_cells {{\n    {tcl_list(approved)}\n}}\n\n")
        stream.write(f"set dont_use_cells {{\n    {tcl_list(dont_use)}\n}}\n\n")
        stream.write(f"set tie_high_cell {tie_cell}\nset tie_high_pin HI\n")
        stream.write(f"set tie_low_cell {tie_cell}\nset tie_low_pin LO\n")
        stream.write(f"set tap_cell {taps[0]}\n")
        stream.write(f"set fill_cells {{{' '.join(fills)}}}\n")
        stream.write(f"set decap_cells {{{' '.join(decaps)}}}\n")
        stream.write(f"set diode_cells {{{' '.join(diodes)}}}\n")
        stream.write(f"set cts_buffer_cells {{{' '.join(cts_buffers)}}}\n")
        stream.write(f"set cts_root_buffer {cts_buffers[-1]}\n")
        stream.write(f"set hold_buffer_cells {{{' '.join(hold_buffers)}}}\n")
        stream.write(f"set clock_gate_cells {{{' '.join(clock_gates)}}}\n")
    with open(folder / "cells.mk", "w") as stream:
        stream.write("# Generated by scripts/approved_cells.py from the installed kit; do not edit.\n\n")
        stream.write(f"APPROVED_CELLS_FILE := {(folder / 'approved_cells.txt').resolve()}\n")
        stream.write(f"DONT_USE_FILE := {(folder / 'dont_use.txt').resolve()}\n")
        stream.write(f"export DONT_USE_CELLS = \\\n    {tcl_list(dont_use)}\n")
        stream.write(f"export TIEHI_CELL_AND_PORT = {tie_cell} HI\n")
        stream.write(f"export TIELO_CELL_AND_PORT = {tie_cell} LO\n")
        stream.write("export MIN_BUF_CELL_AND_PORTS = sky130_fd_sc_hd__buf_4 A X\n")
        stream.write(f"export TAP_CELL_NAME = {taps[0]}\n")
        stream.write(f"export FILL_CELLS = {' '.join(fills)}\n")
        stream.write(f"export CTS_BUF_LIST = {' '.join(cts_buffers)}\n")
        stream.write(f"HOLD_BUFFER_CELLS = {' '.join(hold_buffers)}\n")
        stream.write(f"CLOCK_GATE_CELLS = {' '.join(clock_gates)}\n")

    summary = [f"kit cells: {len(kit_cells)}", f"approved: {len(approved)}",
               f"removed: {len(removed)}"]
    for key, label in RULES:
        hits = [record["name"] for record in removed if key in record["failed"]]
        alone = [record["name"] for record in removed if record["failed"] == [key]]
        examples = ", ".join(short_name(name) for name in hits[:6])
        summary.append(f"  {label}: {len(hits)} ({len(alone)} by this rule alone), e.g. {examples}")
    summary.append(f"clock gate: {' '.join(short_name(name) for name in clock_gates)}")
    summary.append(f"approved but kept out of the flow: {len(flow_excluded)}")
    summary.append(f"don't-use list for the flow: {len(dont_use)}")
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    if not args.quiet:
        print("\n".join(summary))


if __name__ == "__main__":
    main()
