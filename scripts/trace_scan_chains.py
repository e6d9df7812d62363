#!/usr/bin/env python3
"""Trace every scan chain of a flat netlist from scan_in to scan_out and check its domain and its end."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

from check_reset_domains import CheckError, Design, Netlist, bit_name, read_liberty, trace_buffers, trace_clock

CLOCK_PORTS = ["clk_core", "clk_sample", "clk_apb"]
CHAIN_DOMAINS = ["clk_core"] * 6 + ["clk_sample", "clk_apb"]

# Stage 0 of caf_synchronizer and caf_reset_synchronizer, whose instances end in _sync
FIRST_STAGE_NAME = re.compile(r"_sync\.stage\[0\]")


class Tracer:
    def __init__(self, design):
        self.design = design
        self.cells = design.cells
        self.loads = defaultdict(list)
        self.flops = []
        for instance in design.module["instances"]:
            cell = self.cells.get(instance["master"])
            if cell is None:
                continue
            for pin, bits in instance["pins"].items():
                if cell["pins"][pin]["direction"] == "input" and len(bits) == 1 and bits[0][0] != "const":
                    self.loads[design.find(bits[0])].append((instance, pin))
            if cell["kind"] == "sequential" and "SCD" in cell["pins"]:
                self.flops.append(instance)
        self.output_ports = defaultdict(list)
        for port in design.module["ports"]:
            if port == "scan_out":
                for bit in design.bits(port):
                    self.output_ports[design.find(bit)].append(bit)
        self.clock_ports = {port: port for port in CLOCK_PORTS}
        self.clock_of = {}

    def clock(self, instance):
        """Clock port and edge (1 for falling) of a flop, through buffers, inverters and clock gates."""
        if instance["name"] not in self.clock_of:
            pin = self.cells[instance["master"]]["sequential"]["clock_pin"][0]
            bit = self.design.pin_bit(instance, pin)
            if bit is None:
                self.clock_of[instance["name"]] = (None, 0, f"clock pin {pin} unconnected")
            else:
                domain, inversions, _, reason = trace_clock(self.design, self.clock_ports, bit)
                self.clock_of[instance["name"]] = (domain, inversions % 2, reason)
        return self.clock_of[instance["name"]]

    def sinks(self, bit, inversions=0):
        """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
        found = []
        pending = [(self.design.find(bit), inversions)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in self.output_ports.get(net, []):
                found.append(("port", port_bit, parity))
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance["master"]]
                if cell["kind"] in ("buffer", "inverter"):
                    outputs = [name for name, info in cell["pins"].items() if info["direction"] == "output"]
                    following = self.design.pin_bit(instance, outputs[0])
                    if following is not None:
                        pending.append((following, parity + (cell["kind"] == "inverter")))
                elif pin == "SCD" and cell["kind"] == "sequential":
                    found.append(("flop", instance, parity))
        return found

    def outputs(self, instance):
        """Output bits of a flop with their inversion against the stored state."""
        cell = self.cells[instance["master"]]
        result = []
        for pin, info in cell["pins"].items():
            if info["direction"] != "output":
                continue
            bit = self.design.pin_bit(instance, pin)
            if bit is None:
                continue
            function = info.get("function", "").replace(" ", "")
            inverted = function.startswith("!") or function.endswith("_N") or function.endswith("N)")
            result.append((pin, bit, int(inverted)))
        return result

    def first_stage_reason(self, instance, domain):
        if FIRST_STAGE_NAME.search(instance["name"]):
            return "named as a synchronizer's first stage"
        bit = self.design.pin_bit(instance, "D")
        if bit is None:
            return None
        driver, _, _ = trace_buffers(self.design, bit)
        if driver[0] == "cell" and self.cells[driver[1]["master"]]["kind"] == "sequential":
            source_domain = self.clock(driver[1])[0]
            if source_domain is not None and source_domain != domain:
                return f"D comes straight from {driver[1]['name']} on {source_domain}"
        return None

    def trace(self, index):
        """Members of chain index in order, with the edge of each, and the problems found."""
        problems = []
        members = []
        inversions = 0
        current = self.sinks(("scan_in", index))
        visited = set()
        while True:
            flops = [sink for sink in current if sink[0] == "flop"]
            ports = [sink for sink in current if sink[0] == "port"]
            if len(flops) + len(ports) == 0:
                where = f"after {members[-1]['name']}" if members else f"at scan_in[{index}]"
                problems.append(f"the chain stops {where}: no scan input or scan_out follows")
                return members, inversions, None, problems
            if len(flops) + len(ports) > 1:
                names = [sink[1]["name"] if sink[0] == "flop" else bit_name(sink[1]) for sink in current]
                where = members[-1]["name"] if members else f"scan_in[{index}]"
                problems.append(f"{where} forks to {', '.join(names)}")
                return members, inversions, None, problems
            if ports:
                _, port_bit, parity = ports[0]
                inversions += parity
                if port_bit != ("scan_out", index):
                    problems.append(f"the chain ends at {bit_name(port_bit)}, not scan_out[{index}]")
                return members, inversions, port_bit, problems
            _, instance, parity = flops[0]
            if instance["name"] in visited:
                problems.append(f"the chain loops back to {instance['name']}")
                return members, inversions, None, problems
            visited.add(instance["name"])
            members.append(instance)
            inversions += parity
            current = []
            for pin, bit, inverted in self.outputs(instance):
                current.extend((kind, item, parity + inverted) for kind, item, parity in self.sinks(bit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--top", default="hongze_caf")
    parser.add_argument("--order", help="JSON file for the order of every chain")
    parser.add_argument("--package", help="SystemVerilog package with each chain's shift latency and polarity")
    arguments = parser.parse_args()

    try:
        design = Design(Netlist(arguments.netlist), arguments.top, read_liberty(arguments.lib))
        chain_count = len(design.bits("scan_in"))
        if chain_count != len(CHAIN_DOMAINS) or len(design.bits("scan_out")) != chain_count:
            raise CheckError(f"{chain_count} scan_in and {len(design.bits('scan_out'))} scan_out bits, "
                             f"expected {len(CHAIN_DOMAINS)} of each")
        tracer = Tracer(design)
        if not tracer.flops:
            raise CheckError("no scan flops in the netlist")
    except (CheckError, OSError, KeyError) as error:
        print(f"ERROR: {error}")
        return 2

    failures = 0
    chained = set()
    first_stages = 0
    records = []
    print(f"{'chain':>5}  {'length':>6}  {'latency':>7}  {'falling':>7}  {'inverted':>8}  domain      result")
    for index in range(chain_count):
        members, inversions, end, problems = tracer.trace(index)
        domains = defaultdict(int)
        edges = []
        for instance in members:
            chained.add(instance["name"])
            domain, falling, reason = tracer.clock(instance)
            if domain is None:
                problems.append(f"{instance['name']}: clock {reason}")
            domains[domain] += 1
            edges.append(falling)
        if not members and not problems:
            problems.append("the chain holds no scan flop")
        if len(domains) > 1:
            counts = ", ".join(f"{count} on {domain}" for domain, count in sorted(domains.items(), key=str))
            problems.append(f"the chain mixes clock domains: {counts}")
        domain = next(iter(domains)) if len(domains) == 1 else None
        if domain is not None and domain != CHAIN_DOMAINS[index]:
            problems.append(f"the chain is on {domain}, expected {CHAIN_DOMAINS[index]}")
        for instance in members:
            if tracer.first_stage_reason(instance, domain or tracer.clock(instance)[0]):
                first_stages += 1
        if members and end is not None:
            reason = tracer.first_stage_reason(members[-1], domain)
            if reason:
                problems.append(f"the chain ends on {members[-1]['name']}, a synchronizer's first stage ({reason})")

        # A falling-edge flop right after a rising-edge one takes its new value in the same clock.
        handoffs = sum(1 for previous, following in zip(edges, edges[1:]) if not previous and following)
        latency = len(members) - handoffs
        result = "FAIL" if problems else "ok"
        failures += bool(problems)
        print(f"{index:>5}  {len(members):>6}  {latency:>7}  {sum(edges):>7}  {inversions % 2:>8}  "
              f"{domain or '-':<10}  {result}")
        for problem in problems:
            print(f"       {problem}")
        if handoffs:
            print(f"       {handoffs} rising-to-falling hand-offs shorten the shift")
        records.append({"chain": index, "domain": domain, "length": len(members), "latency": latency,
                        "inverted": inversions % 2, "falling": sum(edges), "problems": problems,
                        "flops": [instance["name"] for instance in members]})

    for master, count in sorted(design.unknown_masters.items()):
        print(f"no Liberty view, not traced through: {master} ({count})")
    unchained = [instance["name"] for instance in tracer.flops if instance["name"] not in chained]
    print(f"scan flops: {len(tracer.flops)}, on chains: {len(chained)}, off every chain: {len(unchained)}")
    for name in unchained[:20]:
        print(f"  off every chain: {name}")
    if unchained:
        failures += 1
    print(f"synchronizer first stages on the chains: {first_stages}")
    if first_stages == 0:
        print("FAIL: no synchronizer first stage recognized, so the end check had nothing to judge")
        failures += 1

    if arguments.order:
        with open(arguments.order, "w") as handle:
            json.dump(records, handle, indent=1)
    if arguments.package and not failures:
        with open(arguments.package, "w") as handle:
            handle.write(f"// Written by scripts/trace_scan_chains.py from {arguments.netlist}\n")
            handle.write("package scan_chains;\n")
            handle.write(f"  localparam int SCAN_CHAINS = {chain_count};\n")
            values = ", ".join(str(record["latency"]) for record in records)
            handle.write(f"  localparam int SCAN_LATENCY [SCAN_CHAINS] = '{{{values}}};\n")
            values = ", ".join(str(record["inverted"]) for record in records)
            handle.write(f"  localparam bit SCAN_INVERTED [SCAN_CHAINS] = '{{{values}}};\n")
            handle.write("endpackage\n")
    elif arguments.package and os.path.exists(arguments.package):
        os.remove(arguments.package)

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
