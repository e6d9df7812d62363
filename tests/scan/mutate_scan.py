#!/usr/bin/env python3
"""Write a copy of a flat netlist with one scan connection broken, for the negative tests of the scan checks."""

import argparse
import json
import re
import sys

FIRST_STAGE_NAME = re.compile(r"_sync\.stage\[0\]")


def statement_span(text, name):
    """Start and end of the instance statement called name."""
    for written in ("\\" + name + " ", name + " "):
        match = re.search(r"\n\s*[A-Za-z0-9_]+\s+" + re.escape(written) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    sys.exit(f"instance {name} not found")


def pin_net(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"instance {name} has no pin {pin}")
    return match.group(1)


def set_pin_net(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"(\." + pin + r"\()([^()]*)(\))", lambda m: m.group(1) + net + m.group(3),
                               text[start:end])
    if count != 1:
        sys.exit(f"instance {name} pin {pin} found {count} times")
    return text[:start] + statement + text[end:]


def output_driver(text, port):
    """Instance and input pin of the buffer or inverter that drives an output port."""
    match = re.search(r"\n\s*[A-Za-z0-9_]+__(?:buf|clkbuf|inv|clkinv)_\d+\s+(\\?\S+)\s*\(\.A\(([^()]*)\),\s*\.[XY]\(" +
                      re.escape(port) + r"\)\);", text)
    if not match:
        sys.exit(f"no buffer or inverter drives {port}")
    return match.group(1).lstrip("\\"), "A"


def flop_at(chains, spec):
    chain, position = (int(part) for part in spec.split(":"))
    return chains[chain]["flops"][position]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="chain order from trace_scan_chains.py")
    parser.add_argument("action", choices=["swap", "cut", "end-on-sync"])
    parser.add_argument("where", nargs="+", help="CHAIN:POSITION (swap takes two, cut one), or CHAIN for end-on-sync")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.order) as handle:
        chains = json.load(handle)
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.action == "swap":
        first, second = (flop_at(chains, spec) for spec in arguments.where)
        first_net, second_net = pin_net(text, first, "SCD"), pin_net(text, second, "SCD")
        text = set_pin_net(text, first, "SCD", second_net)
        text = set_pin_net(text, second, "SCD", first_net)
        print(f"swapped the scan inputs of {first} and {second}")
    elif arguments.action == "cut":
        flop = flop_at(chains, arguments.where[0])
        text = set_pin_net(text, flop, "SCD", "1'b0")
        print(f"tied the scan input of {flop} to 0")
    else:
        chain = int(arguments.where[0])
        flops = chains[chain]["flops"]
        stages = [index for index, name in enumerate(flops[:-1]) if FIRST_STAGE_NAME.search(name)]
        if not stages:
            sys.exit(f"chain {chain} holds no synchronizer first stage")
        stage = stages[0]
        following = flops[stage + 1]
        driver, pin = output_driver(text, f"scan_out[{chain}]")
        stage_net, end_net = pin_net(text, following, "SCD"), pin_net(text, driver, pin)
        text = set_pin_net(text, following, "SCD", end_net)
        text = set_pin_net(text, driver, pin, stage_net)
        print(f"scan_out[{chain}] now follows {flops[stage]}; {following} takes the old end of the chain")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
