#!/usr/bin/env python3
"""Check that every flop's asynchronous clear or preset comes from its own clock domain's reset synchronizer."""

import argparse
import itertools
import re
import sys
from collections import Counter, defaultdict

DEFAULT_DOMAINS = ["core=clk_core:rst_core_n", "sample=clk_sample:rst_sample_n", "apb=clk_apb:rst_apb_n"]


class CheckError(Exception):
    pass


# Liberty

def liberty_pin_name(expression):
    names = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)
    if len(names) != 1:
        raise CheckError(f"expression '{expression}' names more than one pin")
    return names[0], expression.strip().startswith("!")


def evaluate(function, values):
    text = function.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    text = text.replace("|", " or ").replace("+", " or ").replace("^", " != ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                  lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"values['{m.group(1)}']", text)
    return bool(eval(text, {"values": values}))


def classify(cell):
    outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["sequential"]:
        return "sequential"
    if len(outputs) != 1 or not cell["pins"][outputs[0]].get("function"):
        return "other"
    function = cell["pins"][outputs[0]]["function"]
    if len(inputs) == 1:
        table = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
        if table == [False, True]:
            return "buffer"
        if table == [True, False]:
            return "inverter"
    if len(inputs) == 3:
        for select in inputs:
            data = [pin for pin in inputs if pin != select]
            for low, high in itertools.permutations(data):
                for inverted in (False, True):
                    ok = True
                    for bits in itertools.product((False, True), repeat=3):
                        values = dict(zip(inputs, bits))
                        expected = values[high] if values[select] else values[low]
                        if evaluate(function, values) != (expected != inverted):
                            ok = False
                            break
                    if ok:
                        cell["mux"] = {"select": select, "low": low, "high": high, "inverted": inverted}
                        return "mux"
    return "other"


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        for line in text.splitlines():
            line = line.strip()
            opening = re.match(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{", line)
            if opening and "}" in line[opening.end():]:
                continue
            if opening:
                kind, argument = opening.group(1), opening.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "sequential": None, "clock_gate": False}
                    cells[argument] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    cell["pins"].setdefault(argument, {"direction": None})
                    cell["pins"][argument]["bus"] = kind == "bus"
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell["sequential"] = {"kind": kind}
                continue
            if line.startswith("}"):
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
                continue
            attribute = re.match(r"([A-Za-z_]+)\s*:\s*(.*?)\s*;?$", line)
            if not attribute or cell is None:
                continue
            name, value = attribute.group(1), attribute.group(2).strip().strip('"')
            if name == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["clock_gate"] = True
            if len(stack) < 3:
                continue
            kind, argument = stack[2]
            if len(stack) == 3 and kind in ("pin", "bus") and name in ("direction", "function"):
                cell["pins"][argument][name] = value
            elif len(stack) == 3 and kind in ("ff", "latch") and name in ("clocked_on", "enable", "clear", "preset"):
                cell["sequential"][name] = value
            if name in ("clock_gate_clock_pin", "clock_gate_out_pin") and kind == "pin":
                cell.setdefault("gate_pins", {})[name] = argument
        if stack:
            raise CheckError(f"{path}: unbalanced braces")
    for name, cell in cells.items():
        cell["kind"] = classify(cell)
        if cell["kind"] == "clock_gate":
            pins = cell.get("gate_pins", {})
            if "clock_gate_clock_pin" in pins and "clock_gate_out_pin" in pins:
                cell["gate"] = (pins["clock_gate_clock_pin"], pins["clock_gate_out_pin"])
            else:
                raise CheckError(f"clock gate {name} has no clock or output pin in the Liberty")
        if cell["kind"] == "sequential":
            sequential = cell["sequential"]
            clock = sequential.get("clocked_on") or sequential.get("enable")
            if not clock:
                raise CheckError(f"sequential cell {name} has no clock pin in the Liberty")
            sequential["clock_pin"] = liberty_pin_name(clock)
            sequential["async_pins"] = []
            for role in ("clear", "preset"):
                if role in sequential:
                    pin, active_low = liberty_pin_name(sequential[role])
                    sequential["async_pins"].append((role, pin, active_low))
    return cells


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  """, re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse near '{text[position:position + 40].strip()}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return tokens


def constant_bits(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", literal)
    if not match:
        value = int(literal)
        return [("const", (value >> bit) & 1) for bit in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"unknown or floating constant {literal}")
    value = int(digits, base)
    return [("const", (value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0
        self.modules = {}
        while self.index < len(self.tokens):
            self.parse_module()

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return ("end", "", -1)
        return self.tokens[self.index + offset]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def parse_module(self):
        self.take("module")
        name = self.take()[1]
        module = {"name": name, "ports": [], "directions": {}, "ranges": {}, "instances": [], "assigns": []}
        self.modules[name] = module
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            span = None
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    direction = token[1]
                    if self.peek()[1] == "wire":
                        self.take()
                    span = self.parse_range() if self.peek()[1] == "[" else None
                    continue
                if token[1] == ",":
                    continue
                if token[0] != "name":
                    raise CheckError(f"{self.path}:{token[2]}: cannot parse port list at '{token[1]}'")
                module["ports"].append(token[1])
                if direction is not None:
                    module["directions"][token[1]] = direction
                    if span is not None:
                        module["ranges"][token[1]] = span
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            keyword = token[1]
            if keyword == "endmodule":
                self.take()
                return
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(module)
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.parse_expression(module)
                    self.take("=")
                    right = self.parse_expression(module)
                    module["assigns"].append((left, right, token[2]))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            elif token[0] == "name":
                self.parse_instance(module)
            else:
                raise CheckError(f"{self.path}:{token[2]}: cannot parse statement starting with '{keyword}'")

    def parse_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def parse_declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        span = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if keyword in ("input", "output", "inout"):
                module["directions"][name] = keyword
            if span is not None:
                module["ranges"][name] = span
            if keyword in ("supply0", "supply1"):
                module["assigns"].append(([(name, None)], [("const", 1 if keyword == "supply1" else 0)], 0))
            if self.peek()[1] == ",":
                self.take()
                continue
            break
        self.take(";")

    def bits_of(self, module, name, line):
        span = module["ranges"].get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]

    def parse_expression(self, module):
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{self.path}:{token[2]}: bad concatenation")
        if token[0] == "number":
            return constant_bits(token[1])
        if token[0] != "name":
            raise CheckError(f"{self.path}:{token[2]}: cannot parse expression at '{token[1]}'")
        name = token[1]
        if self.peek()[1] != "[":
            return self.bits_of(module, name, token[2])
        self.take("[")
        first = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            second = int(self.take()[1])
            self.take("]")
            step = -1 if first >= second else 1
            return [(name, bit) for bit in range(first, second + step, step)]
        self.take("]")
        return [(name, first)]

    def parse_instance(self, module):
        master = self.take()[1]
        line = self.peek()[2]
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}:{line}: parameterized instance of {master} is not supported")
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise CheckError(f"{self.path}:{line}: instance {name} connects pins by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.parse_expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module["instances"].append({"master": master, "name": name, "pins": connections, "line": line})


class Design:
    def __init__(self, netlist, top, cells):
        if top not in netlist.modules:
            raise CheckError(f"module {top} not found in {netlist.path}")
        for other in netlist.modules:
            if other != top:
                raise CheckError(f"{netlist.path}: module {other} besides {top}; only flat netlists are supported")
        self.module = netlist.modules[top]
        self.cells = cells
        self.parent = {}
        for left, right, line in self.module["assigns"]:
            if len(left) != len(right):
                raise CheckError(f"{netlist.path}:{line}: assign of unequal widths")
            for a, b in zip(left, right):
                self.union(a, b)
        self.drivers = defaultdict(list)
        self.unknown_masters = Counter()
        for port in self.module["ports"]:
            direction = self.module["directions"].get(port)
            if direction is None:
                raise CheckError(f"port {port} has no direction")
            if direction == "input":
                for bit in self.bits(port):
                    self.drivers[self.find(bit)].append(("port", bit))
        for instance in self.module["instances"]:
            cell = cells.get(instance["master"])
            if cell is None:
                self.unknown_masters[instance["master"]] += 1
                continue
            for pin, bits in instance["pins"].items():
                info = cell["pins"].get(pin)
                if info is None:
                    raise CheckError(f"instance {instance['name']} uses pin {pin} that {instance['master']} lacks")
                if info["direction"] == "output" and not info.get("bus"):
                    if len(bits) > 1:
                        raise CheckError(f"instance {instance['name']} pin {pin} is connected to {len(bits)} bits")
                    if bits and info.get("function") in ("0", "1"):
                        self.union(("const", int(info["function"])), bits[0])
                    elif bits and bits[0][0] != "const":
                        self.drivers[self.find(bits[0])].append(("cell", instance, pin))
        for root, drivers in self.drivers.items():
            if root[0] == "const" and drivers:
                raise CheckError(f"constant {root[1]} is also driven by {describe_driver(drivers[0])}")

    def bits(self, name):
        span = self.module["ranges"].get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]

    def find(self, bit):
        path = []
        while bit in self.parent:
            path.append(bit)
            bit = self.parent[bit]
        for step in path:
            self.parent[step] = bit
        return bit

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra == rb:
            return
        if rb[0] == "const":
            ra, rb = rb, ra
        self.parent[rb] = ra

    def pin_bit(self, instance, pin):
        bits = instance["pins"].get(pin)
        if bits is None or len(bits) == 0:
            return None
        if len(bits) != 1:
            raise CheckError(f"instance {instance['name']} pin {pin} is connected to {len(bits)} bits")
        return self.find(bits[0])

    def driver(self, bit):
        if bit[0] == "const":
            return ("const", bit[1])
        drivers = self.drivers.get(bit, [])
        if len(drivers) > 1:
            return ("multiple", drivers)
        if not drivers:
            return ("none", bit)
        return drivers[0]


def describe_driver(driver):
    if driver[0] == "cell":
        return f"{driver[1]['name']} ({driver[1]['master']}.{driver[2]})"
    if driver[0] == "port":
        return f"port {bit_name(driver[1])}"
    if driver[0] == "const":
        return f"constant {driver[1]}"
    if driver[0] == "multiple":
        return "a net with several drivers"
    return "an undriven net"


def bit_name(bit):
    if bit[0] == "const":
        return f"1'b{bit[1]}"
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def trace_buffers(design, bit):
    """Follow a net back through buffers and inverters. Returns the source driver and the inversion count."""
    inversions = 0
    path = []
    if bit is None:
        return ("none", None), inversions, path
    for _ in range(10000):
        driver = design.driver(bit)
        if driver[0] != "cell":
            return driver, inversions, path
        instance = driver[1]
        kind = design.cells[instance["master"]]["kind"]
        if kind not in ("buffer", "inverter"):
            return driver, inversions, path
        path.append(instance["name"])
        inputs = [p for p, info in design.cells[instance["master"]]["pins"].items() if info["direction"] == "input"]
        bit = design.pin_bit(instance, inputs[0])
        if bit is None:
            return ("none", (instance["name"], inputs[0])), inversions, path
        inversions += kind == "inverter"
    raise CheckError("buffer loop")


def trace_clock(design, clock_ports, bit):
    gates = []
    for _ in range(100):
        driver, inversions, _ = trace_buffers(design, bit)
        if driver[0] == "port":
            name = driver[1][0] if driver[1][1] is None else bit_name(driver[1])
            if name in clock_ports:
                return clock_ports[name], inversions, gates, None
            return None, inversions, gates, f"traces to port {name}, not a clock"
        if driver[0] == "cell":
            instance = driver[1]
            cell = design.cells[instance["master"]]
            if cell["kind"] == "clock_gate" and driver[2] == cell["gate"][1]:
                gates.append(instance["name"])
                bit = design.pin_bit(instance, cell["gate"][0])
                if bit is None:
                    return None, inversions, gates, f"clock gate {instance['name']} has no clock"
                continue
            return None, inversions, gates, f"traces to {describe_driver(driver)}"
        if driver[0] == "const":
            return None, inversions, gates, f"tied to constant {driver[1]}"
        if driver[0] == "multiple":
            return None, inversions, gates, "net with several drivers"
        return None, inversions, gates, "undriven net"
    return None, 0, gates, "clock gate chain too deep"


class Checker:
    def __init__(self, design, domains, scan_mode):
        self.design = design
        self.domains = domains
        self.clock_ports = {clock: name for name, (clock, _) in domains.items()}
        self.reset_ports = {reset: name for name, (_, reset) in domains.items()}
        self.scan_mode = scan_mode
        for port in list(self.clock_ports) + list(self.reset_ports) + [scan_mode]:
            if design.module["directions"].get(port) != "input":
                raise CheckError(f"input port {port} not found in the netlist")
        self.flops = []
        for instance in design.module["instances"]:
            cell = design.cells.get(instance["master"])
            if cell is not None and cell["kind"] == "sequential":
                self.flops.append(instance)
        self.clock_of = {}
        self.problems = []
        self.untraceable = []

    def clock_domain(self, instance):
        if instance["name"] in self.clock_of:
            return self.clock_of[instance["name"]]
        sequential = self.design.cells[instance["master"]]["sequential"]
        pin = sequential["clock_pin"][0]
        bit = self.design.pin_bit(instance, pin)
        if bit is None:
            result = (None, f"clock pin {pin} unconnected")
        else:
            domain, _, _, reason = trace_clock(self.design, self.clock_ports, bit)
            result = (domain, reason)
        self.clock_of[instance["name"]] = result
        return result

    def find_synchronizers(self):
        """A synchronizer is a chain of two or more flops of one domain whose clears come from that domain's reset port
        and whose first stage loads a constant 1."""
        self.stages = {}
        by_domain = defaultdict(list)
        for instance in self.flops:
            sequential = self.design.cells[instance["master"]]["sequential"]
            for role, pin, active_low in sequential["async_pins"]:
                bit = self.design.pin_bit(instance, pin)
                if bit is None:
                    continue
                driver, inversions, _ = trace_buffers(self.design, bit)
                if driver[0] == "port" and driver[1][0] in self.reset_ports and role == "clear" \
                        and inversions % 2 == 0 and active_low:
                    by_domain[self.reset_ports[driver[1][0]]].append(instance)
        self.synchronizer_output = {}
        self.synchronizer_names = {}
        for domain, members in by_domain.items():
            chains = []
            for instance in members:
                d = self.design.pin_bit(instance, "D")
                if d is None:
                    continue
                source, inversions, _ = trace_buffers(self.design, d)
                if source[0] == "const" and (source[1] ^ (inversions % 2)) == 1:
                    chain = [instance]
                    while True:
                        q = self.design.pin_bit(chain[-1], "Q")
                        following = [other for other in members if other is not chain[-1]
                                     and self.design.pin_bit(other, "D") == q]
                        if len(following) != 1:
                            break
                        chain.append(following[0])
                    chains.append(chain)
            chains = [chain for chain in chains if len(chain) >= 2]
            if len(chains) != 1:
                self.problems.append(("-", domain, f"{len(chains)} reset synchronizer chains found for "
                                      f"{self.domains[domain][1]}, expected one"))
                continue
            chain = chains[0]
            for stage in chain:
                self.stages[stage["name"]] = (domain, chain.index(stage))
            self.synchronizer_output[domain] = self.design.pin_bit(chain[-1], "Q")
            self.synchronizer_names[domain] = [stage["name"] for stage in chain]

    def reset_source(self, bit, active_low):
        """Return (domain, kind, detail) for the source of an asynchronous pin."""
        driver, inversions, path = trace_buffers(self.design, bit)
        asserted_low = active_low ^ (inversions % 2 == 1)
        if driver[0] == "const":
            level = driver[1] ^ (inversions % 2)
            active = (level == 0) if active_low else (level == 1)
            return None, "offender" if active else "tied", f"tied to {level}" + (", held in reset" if active else "")
        if driver[0] == "port":
            name = driver[1][0]
            if name in self.reset_ports:
                return self.reset_ports[name], "port", f"port {name} direct" + ("" if asserted_low else ", wrong polarity")
            return None, "offender", f"traces to port {bit_name(driver[1])}"
        if driver[0] != "cell":
            return None, "untraceable", "undriven net" if driver[0] == "none" else "net with several drivers"
        instance, pin = driver[1], driver[2]
        cell = self.design.cells[instance["master"]]
        if cell["kind"] == "mux":
            mux = cell["mux"]
            select, select_inversions, _ = trace_buffers(self.design, self.design.pin_bit(instance, mux["select"]))
            if select[0] != "port" or select[1][0] != self.scan_mode:
                return None, "offender", f"through {instance['name']}, whose select is not {self.scan_mode}"
            functional = mux["high"] if select_inversions % 2 else mux["low"]
            bypass = mux["low"] if select_inversions % 2 else mux["high"]
            flip = 1 if mux["inverted"] else 0
            bypass_driver, bypass_inversions, _ = trace_buffers(self.design, self.design.pin_bit(instance, bypass))
            sync_driver, sync_inversions, _ = trace_buffers(self.design, self.design.pin_bit(instance, functional))
            inversions_bypass = inversions + flip + bypass_inversions
            inversions_sync = inversions + flip + sync_inversions
            domain = None
            for name, output in self.synchronizer_output.items():
                if sync_driver[0] == "cell" and self.design.pin_bit(sync_driver[1], sync_driver[2]) == output:
                    domain = name
            if domain is None:
                return None, "offender", f"scan mux {instance['name']} selects {describe_driver(sync_driver)}, not a reset synchronizer"
            if bypass_driver[0] != "port" or bypass_driver[1][0] != self.domains[domain][1]:
                return domain, "offender", f"scan mux {instance['name']} bypasses to {describe_driver(bypass_driver)}, not {self.domains[domain][1]}"
            if (inversions_sync % 2 == 1) == active_low or (inversions_bypass % 2 == 1) == active_low:
                return domain, "offender", f"wrong polarity through {instance['name']}"
            return domain, "synchronizer", f"{self.synchronizer_names[domain][-1]} via {instance['name']}"
        for name, output in self.synchronizer_output.items():
            if self.design.pin_bit(instance, pin) == output:
                if not asserted_low:
                    return name, "offender", f"{instance['name']} with wrong polarity"
                return name, "synchronizer", f"{instance['name']}"
        if cell["kind"] == "sequential" and instance["name"] in self.stages:
            domain, stage = self.stages[instance["name"]]
            return domain, "offender", f"stage {stage} of the {domain} reset synchronizer, not its output"
        return None, "offender", f"from {describe_driver(driver)}, which is not a reset synchronizer"

    def run(self):
        self.find_synchronizers()
        checked = Counter()
        stages = Counter()
        no_async = Counter()
        tied = []
        for instance in self.flops:
            domain, reason = self.clock_domain(instance)
            sequential = self.design.cells[instance["master"]]["sequential"]
            if domain is None:
                self.untraceable.append((instance["name"], "clock", reason))
                continue
            if not sequential["async_pins"]:
                no_async[domain] += 1
                continue
            for role, pin, active_low in sequential["async_pins"]:
                bit = self.design.pin_bit(instance, pin)
                if bit is None:
                    self.untraceable.append((instance["name"], pin, "unconnected"))
                    continue
                if instance["name"] in self.stages:
                    stage_domain, _ = self.stages[instance["name"]]
                    if stage_domain != domain:
                        self.problems.append((instance["name"], domain,
                                              f"{pin}: stage of the {stage_domain} reset synchronizer on the {domain} clock"))
                    stages[domain] += 1
                    continue
                source_domain, kind, detail = self.reset_source(bit, active_low)
                if kind == "untraceable":
                    self.untraceable.append((instance["name"], pin, detail))
                elif kind == "tied":
                    tied.append((instance["name"], domain, f"{pin} {detail}"))
                elif kind == "synchronizer" and source_domain == domain:
                    checked[domain] += 1
                elif kind == "synchronizer":
                    self.problems.append((instance["name"], domain, f"{pin} from the {source_domain} reset synchronizer ({detail})"))
                elif kind == "port":
                    self.problems.append((instance["name"], domain, f"{pin} from the raw reset ({detail}), not a synchronizer"))
                else:
                    self.problems.append((instance["name"], domain, f"{pin} {detail}"))
        return checked, stages, no_async, tied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--top", default="hongze_caf")
    parser.add_argument("--domain", action="append", help="NAME=CLOCK_PORT:RESET_PORT (default: the three domains)")
    parser.add_argument("--scan-mode", default="scan_mode")
    arguments = parser.parse_args()

    domains = {}
    for text in arguments.domain or DEFAULT_DOMAINS:
        name, ports = text.split("=")
        clock, reset = ports.split(":")
        domains[name] = (clock, reset)

    try:
        cells = read_liberty(arguments.lib)
        design = Design(Netlist(arguments.netlist), arguments.top, cells)
        checker = Checker(design, domains, arguments.scan_mode)
        checked, stages, no_async, tied = checker.run()
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        return 2

    print(f"netlist {arguments.netlist}: {len(design.module['instances'])} instances, {len(checker.flops)} flops")
    for master, count in sorted(design.unknown_masters.items()):
        print(f"not in the Liberty, not traced through: {master} ({count})")
    for domain in domains:
        names = checker.synchronizer_names.get(domain, [])
        print(f"{domain} reset synchronizer: {' -> '.join(names) if names else 'not found'}")
    print()
    print(f"{'domain':<8} {'clock':<12} {'reset':<14} {'checked':>8} {'sync stages':>12} {'no async pin':>13} {'offenders':>10}")
    for domain, (clock, reset) in domains.items():
        offenders = sum(1 for problem in checker.problems if problem[1] == domain)
        print(f"{domain:<8} {clock:<12} {reset:<14} {checked[domain]:>8} {stages[domain]:>12} {no_async[domain]:>13} {offenders:>10}")
    print()
    for name, domain, detail in tied:
        print(f"TIED OFF: {name} ({domain}) {detail}")
    for name, domain, detail in checker.problems:
        print(f"OFFENDER: {name} (clock {domain}) {detail}")
    for name, pin, detail in checker.untraceable:
        print(f"UNTRACEABLE: {name} {pin}: {detail}")
    if checker.problems or checker.untraceable:
        print(f"FAIL: {len(checker.problems)} offenders, {len(checker.untraceable)} untraceable")
        return 1
    print(f"PASS: {sum(checked.values()) + sum(stages.values())} asynchronous pins from their own domain's reset synchronizer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
