#!/usr/bin/env python3
"""Lumped parasitics for every net of the cut-down plane: spef.py NETLIST OUT"""

import re
import sys

OUTPUTS = {"QN", "Q", "Y"}


def escape(name):
    return re.sub(r"([\[\].$])", r"\\\1", name)


netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist, encoding="utf-8").read()
ports = {}
for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
    bits = [name] if not width else [f"{name}[{i}]" for i in range(int(width) + 1)]
    for bit in bits:
        ports[bit] = "I" if direction == "input" else "O"

nets = {}
for assign_to, assign_from in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    nets.setdefault(assign_from, {"alias": []})["alias"].append(assign_to)
for inst, pins in re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*)\);", text, re.M):
    inst = inst.lstrip("\\")
    for pin, net in re.findall(r"\.(\w+)\((\S+?)\)", pins):
        nets.setdefault(net, {"alias": []}).setdefault("pins", []).append((inst, pin))

# Nets joined by an assign become one
for name in list(nets):
    for alias in nets.get(name, {}).get("alias", []):
        if alias in nets:
            nets[name].setdefault("pins", []).extend(nets.pop(alias).get("pins", []))

lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "cresset_plane"', '*VENDOR "Cresset-RAS"',
         '*PROGRAM "tests/cases/gray_skewed/spef.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"',
         "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
         "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
for name, net in nets.items():
    pins = net.get("pins", [])
    nodes = [(f"{escape(i)}:{p}", "O" if p in OUTPUTS else "I", "*I") for i, p in pins]
    if name in ports:
        nodes.append((escape(name), ports[name], "*P"))
    drivers = [n for n, d, _ in nodes if (d == "O") != (n == escape(name))]
    if len(drivers) != 1:
        continue
    # The nets far[i] stand for wires across a die: 20 kohm and 50 fF each
    cap, res = (0.025, 20000) if name.startswith("far[") else (0.0005, 10)
    lines.append(f"*D_NET {escape(name)} {cap * len(nodes):.4f}")
    lines.append("*CONN")
    lines += [f"{kind} {node} {direction}" for node, direction, kind in nodes]
    lines.append("*CAP")
    lines += [f"{k + 1} {node} {cap}" for k, (node, _, _) in enumerate(nodes)]
    lines.append("*RES")
    loads = [node for node, _, _ in nodes if node != drivers[0]]
    lines += [f"{k + 1} {drivers[0]} {load} {res}" for k, load in enumerate(loads)]
    lines.append("*END")
    lines.append("")
open(out, "w", encoding="utf-8").write("\n".join(lines))
