#!/usr/bin/env python3
"""A copy of a layout netlist with one scan chain broken, for selftest-scan."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise scan_chains.NetlistError(f"instance {name} not found")
    end = text.index(";", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise scan_chains.NetlistError(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise scan_chains.NetlistError(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut", "enable", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = scan_chains.parse_modules([arguments.netlist])
    chain = scan_chains.trace_module(modules, arguments.top, arguments.chains, {})["chains"][arguments.chain]
    if chain["error"]:
        print(f"scan_break.py: chain {arguments.chain} is broken already: {chain['error']}", file=sys.stderr)
        return 2
    flops = chain["stages"]
    with open(arguments.netlist) as handle:
        text = handle.read()

    # cut: the middle flop takes SI from its own D net. enable: its SE is tied
    # low. swap: two flops a quarter and three quarters along exchange their
    # SI nets, so the chain skips the flops between them, which form a loop.
    middle = flops[len(flops) // 2]
    if arguments.fault == "cut":
        text = set_pin(text, middle, "SI", pin_net(text, middle, "D"))
        print(f"chain {arguments.chain}: SI of {middle} now on its D net")
    elif arguments.fault == "enable":
        text = set_pin(text, middle, "SE", "1'b0")
        print(f"chain {arguments.chain}: SE of {middle} tied low")
    else:
        first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
        first_net, second_net = pin_net(text, first, "SI"), pin_net(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"chain {arguments.chain}: {first} and {second} exchange their SI nets")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
