#!/usr/bin/env python3
"""Power of a sign-off run by group of instances, with the SRAMs' idle clock edges and clock-gating candidates."""

import argparse
import json
import re
import tomllib
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "macro_power_mw", "workload_ns")
TOLERANCE_MW = 0.1
CLOCK_PORTS = re.compile(r"^clk(_\w+)?$")
OUTPUT_PINS = ("Y", "GCLK")
SRAM_GROUPS = (("SRAMs, cell buffer", re.compile(r"^u_cell_ram\d+\.")),
               ("SRAMs, context and reorder", re.compile(r"^u_(ctx|rob)_ram\d+\.")))
HOLD_BUFFER = re.compile(r"^(eco_)?hold\d*(_\d+)?$")
CANDIDATE_UNITS = ("u_ctx_engine", "u_cell_buffer", "g_intake", "u_egress")


class InputError(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text(encoding="utf-8"))
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path} ({error})") from None
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} lacks the figure {', '.join(missing)}")
    if not report.get("top"):
        raise InputError(f"{path} names no top")
    return report["top"], {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    instances = []
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path} ({error})") from None
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                powers = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line") from None
            if abs(sum(powers[:3]) - powers[3]) > 1e-9 + 1e-6 * abs(powers[3]):
                raise InputError(f"{path}:{number}: total is not internal + switching + leakage")
            instances.append((fields[0], fields[1], *powers))
    if not instances:
        raise InputError(f"{path} lists no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path} ({error})") from None
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            # The table is followed by the loop that applies it
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[pin] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line") from None
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_netlist(path):
    """Cell and pin connections of every instance in the netlist's only module."""
    try:
        text = path.read_text(encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path} ({error})") from None
    body = text.split(");", 1)[-1]
    if "endmodule" not in body:
        raise InputError(f"{path} has no complete module")
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "inout", "assign", "endmodule")):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement '{statement[:80]}'")
        name = match.group(2).lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (match.group(1), pins)
    if not instances:
        raise InputError(f"{path} holds no instances")
    return instances


class ClockNetwork:
    """Clock nets traced from every clock pin back to its port, through buffers and clock gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        for name, (_, pins) in netlist.items():
            for pin in OUTPUT_PINS:
                if pin in pins:
                    self.driver[pins[pin]] = name
        self.members = {}
        for name, (cell, pins) in netlist.items():
            for pin, net in pins.items():
                if pin in ("CLK", "clk") or (cell.startswith("cresset_") and pin.startswith("clk")):
                    self.trace(net)

        # Tree buffers that drive no clock pin are still clock cells, and the power report counts them so
        self.loads = loads = defaultdict(list)
        for name, (cell, pins) in netlist.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    loads[net].append((name, pin))
        self.unloaded = set()
        nets = [net for net in loads if CLOCK_PORTS.match(net)]
        nets += [netlist[name][1][pin] for name in self.members for pin in OUTPUT_PINS if pin in netlist[name][1]]
        while nets:
            net = nets.pop()
            root = net
            while root in self.driver:
                source = self.netlist[self.driver[root]][1]
                root = source.get("CLK") if "GCLK" in source else source.get("A")
            for name, pin in loads.get(net, []):
                cell, pins = netlist[name]
                if name in self.members or pin not in ("A", "CLK") or not (cell.startswith(("BUF", "INV", "CKINV", "ICG"))):
                    continue
                if cell.startswith("ICG"):
                    self.members[name] = (root, "gate")
                    output = pins.get("GCLK")
                else:
                    above = self.members.get(self.driver.get(net), ("", "tree"))[1]
                    self.members[name] = (root, "tree" if above == "tree" else "gated")
                    output = pins.get("Y")
                if not loads.get(output):
                    self.unloaded.add(name)
                nets.append(output)

    def trace(self, net):
        """Root port of a clock net and whether a clock gate lies on the way."""
        path = []
        gated = False
        while net in self.driver:
            name = self.driver[net]
            cell, pins = self.netlist[name]
            path.append(name)
            if cell.startswith("ICG"):
                gated = True
                net = pins.get("CLK")
            else:
                net = pins.get("A")
            if net is None or len(path) > 64:
                raise InputError(f"clock net of {path[0]} cannot be traced past {name}")
        if not CLOCK_PORTS.match(net):
            raise InputError(f"clock net traced to {net}, which is not a clock port")
        below_gate = gated
        for name in path:
            cell = self.netlist[name][0]
            if cell.startswith("ICG"):
                below_gate = any(self.netlist[other][0].startswith("ICG") for other in path[path.index(name) + 1:])
                self.members[name] = (net, "gate")
            else:
                self.members.setdefault(name, (net, "gated" if below_gate else "tree"))
        return net, gated


def liberty_clock_energy_pj(path):
    """Energy of one clk cycle (rise plus fall) from the SRAM's Liberty, in pJ."""
    try:
        text = path.read_text(encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path} ({error})") from None
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
    clock = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not cap or not volt or not clock:
        raise InputError(f"{path} lacks the units or the clk pin")
    scale = {"ff": 1e-3, "pf": 1.0}.get(cap.group(2).lower())
    if scale is None:
        raise InputError(f"{path}: unknown capacitance unit {cap.group(2)}")
    unit_pj = float(cap.group(1)) * scale * float(volt.group(1)) ** 2
    energy = 0.0
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", clock.group(1))
        if not table:
            raise InputError(f"{path}: clk has no {edge}")
        values = [float(value) for value in table.group(1).split(",")]
        energy += sum(values) / len(values)
    return energy * unit_pj


def destination(name, netlist, loads, group_of, clock, depth=16):
    """Group that a buffer's fanout reaches first, by count of loads, through unnamed logic and other buffers."""
    votes = defaultdict(int)
    front = [name]
    for _ in range(depth):
        following = []
        for source in front:
            output = netlist[source][1].get("Y")
            if output is None:
                continue
            if not loads.get(output):
                votes["port " + re.sub(r"\[\d+\]$", "", output)] += 1
            for load, _ in loads.get(output, []):
                label = group_of(load, netlist[load][0], clock)
                if label.startswith("rest") or label == "hold buffers":
                    following.append(load)
                else:
                    votes[label] += 1
        if votes:
            return max(votes, key=votes.get)
        front = following
    return "not reached"


def register_name(instance):
    """RTL register of a flop: the instance without its cell suffix and last bit index."""
    return re.sub(r"\[\d+\]$", "", instance.split("$", 1)[0])


def is_register(cell):
    return cell.startswith(("SDF", "DFF"))


# Groups, first match wins
def top_group(name, cell, clock):
    if name in clock.members:
        root, kind = clock.members[name]
        if kind == "gate":
            return "clock gates"
        if root != "clk_core":
            return "clock trees, clk_cfg and lanes"
        return "clock tree, clk_core, after gates" if kind == "gated" else "clock tree, clk_core"
    for label, pattern in SRAM_GROUPS:
        if pattern.match(name) and cell.startswith("fakeram"):
            return label
    if re.match(r"^u_plane\d+$", name):
        return "planes"
    if name.startswith("u_feedthrough."):
        return "feedthrough flops"
    if name.startswith("feed_repeater_"):
        return "feedthrough repeaters"
    if name.startswith("u_cell_buffer."):
        return "crossbar, cell buffer"
    if name.startswith("g_intake["):
        return "crossbar, intakes"
    for prefix, label in (("u_ctx_engine.", "context engine"), ("u_egress.", "egress"),
                          ("u_free_list.", "free list"), ("u_regs.", "registers")):
        if name.startswith(prefix):
            return label
    return common_group(name)


def plane_group(name, cell, clock):
    if name in clock.members:
        root = clock.members[name][0]
        return "lane clock trees" if root.startswith("clk_lane") else "core clock tree"
    if re.match(r"^g_lane\[\d+\]\.u_rx\.", name):
        return "lane input registers"
    if re.match(r"^g_lane\[\d+\]\.u_buffer\.", name):
        return "elastic buffers"
    unit = re.match(r"^(u_deskew|u_delineate|u_crc|u_header|u_flush)\.", name)
    if unit:
        return unit.group(1)
    return common_group(name)


def common_group(name):
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    for pattern, label in ((r"^_\d+_$", "rest: synthesized logic"),
                           (r"^(rebuffer|remap|split|clone)\d+", "rest: setup repair cells"),
                           (r"^(load_slew|wire)\d+", "rest: slew and wire repair buffers"),
                           (r"^(port_buffer|port_split_)", "rest: port buffers"),
                           (r"^scan_enable_buffer_", "rest: scan enable buffers"),
                           (r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)", "rest: fill, tap and end cells")):
        if re.match(pattern, name):
            return label
    return "rest: other"


ORDER = {
    "cresset": ["clock tree, clk_core", "clock tree, clk_core, after gates", "clock gates",
                "clock trees, clk_cfg and lanes", "SRAMs, cell buffer", "SRAMs, context and reorder",
                "SRAMs, power for the drop", "planes",
                "feedthrough flops", "feedthrough repeaters", "crossbar, cell buffer", "crossbar, intakes",
                "context engine", "egress", "free list", "registers", "hold buffers"],
    "cresset_plane": ["lane clock trees", "core clock tree", "lane input registers", "elastic buffers",
                      "u_deskew", "u_delineate", "u_crc", "u_header", "u_flush", "hold buffers"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="sign-off report folder of one level")
    parser.add_argument("--lib-dir", type=Path, required=True, help="folder of the SRAMs' Liberty files")
    parser.add_argument("--quiet", type=float, default=0.02,
                        help="D toggles per clock cycle below which a register counts as rarely changing")
    parser.add_argument("--candidates", type=int, default=15)
    parser.add_argument("--limits", type=Path,
                        help="limits file whose [power] macro_mw gives each SRAM's power for the drop")
    args = parser.parse_args()

    try:
        top, figures = read_report(args.folder)
        if top not in ORDER:
            raise InputError(f"no groups for the design {top}")
        instances = read_instances(args.folder / "power" / "instances.tsv")
        activity = read_activity(args.folder / "activity" / "activity.tcl")
        netlist = read_netlist(args.folder / "layout" / "final.v")
        clock = ClockNetwork(netlist)
        lines, faults = breakdown(top, figures, instances, activity, netlist, clock, args)
    except InputError as error:
        print(f"FAIL power-groups: {error}")
        return 1
    print("\n".join(lines))
    if faults:
        print("FAIL power-groups: " + "; ".join(faults))
        return 1
    print(f"PASS power-groups: {top}, groups add up to {figures['power_mw']:.2f} mW within {TOLERANCE_MW} mW")
    return 0


def breakdown(top, figures, instances, activity, netlist, clock, args):
    faults = []
    lines = []
    group_of = top_group if top == "cresset" else plane_group
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    members = defaultdict(list)
    listed = {entry[0] for entry in instances}
    missing = sorted(name for name in listed if name not in netlist and not name.startswith(("FILLER_", "PHY_EDGE_ROW_", "TAP_TAPCELL_ROW_")))
    if missing:
        raise InputError(f"the netlist lacks {len(missing)} of the power list's instances, first {missing[0]}")
    unlisted = sorted(name for name in netlist if name not in listed)
    if unlisted:
        faults.append(f"the power list lacks {len(unlisted)} of the netlist's instances, first {unlisted[0]}")
    for name, cell, internal, switching, leakage, total in instances:
        label = group_of(name, cell, clock)
        row = groups[label]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        members[label].append((name, cell, internal, switching, leakage, total))

    sram_total = sum(groups[label][4] for label, _ in SRAM_GROUPS if label in groups)
    if top == "cresset":
        # The sign-off's macro power holds the SRAMs' Liberty power, the
        # SRAMs' power for the drop from the limits, and the planes' own
        # sign-off power
        if args.limits is None:
            raise InputError("the top needs --limits for the SRAMs' power for the drop")
        try:
            macro_mw = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"cannot read [power] macro_mw from {args.limits} ({error})")
        drop = groups["SRAMs, power for the drop"]
        for label, _ in SRAM_GROUPS:
            for name, cell, *_ in members.get(label, []):
                if cell not in macro_mw:
                    raise InputError(f"{args.limits} gives no power for the drop of {cell}")
                drop[0] += 1
                drop[4] += float(macro_mw[cell])
        drop[1] = drop[2] = drop[3] = None
        planes = groups["planes"]
        if planes[0] != 4 or planes[4] != 0.0:
            raise InputError(f"expected four planes without power of their own in the list, found {planes[0]}")
        planes[4] = figures["macro_power_mw"] - sram_total - drop[4]
        planes[1] = planes[2] = planes[3] = None
        if planes[4] < 0.0:
            raise InputError(f"macro power {figures['macro_power_mw']:.3f} mW is below the SRAMs' own and drop power")

    # Table
    order = ORDER[top] + sorted(label for label in groups if label.startswith("rest"))
    unknown = set(groups) - set(order)
    if unknown:
        raise InputError(f"groups without a place in the table: {', '.join(sorted(unknown))}")
    power = figures["power_mw"]
    lines.append(f"{top}: {power:.2f} mW at TT over {figures['workload_ns']:.0f} ns")
    lines.append("")
    lines.append(f"{'group':<38}{'count':>8}{'internal':>10}{'switching':>10}{'leakage':>9}{'total mW':>10}{'share':>8}")
    check = 0.0
    for label in order:
        if label not in groups:
            continue
        count, internal, switching, leakage, total = groups[label]
        split = "".join(f"{value:>{width}.3f}" if value is not None else f"{'-':>{width}}"
                        for value, width in ((internal, 10), (switching, 10), (leakage, 9)))
        lines.append(f"{label:<38}{count:>8}{split}{total:>10.3f}{100.0 * total / power:>7.1f}%")
        check += total
    lines.append(f"{'sum of groups':<38}{sum(row[0] for row in groups.values()):>8}{'':>29}{check:>10.3f}")
    lines.append(f"{'power_mw of the report':<38}{'':>37}{power:>10.3f}")
    if abs(check - power) > TOLERANCE_MW:
        faults.append(f"groups add up to {check:.3f} mW, the report says {power:.3f} mW")
    for name, column in (("internal_power_mw", 1), ("switching_power_mw", 2), ("leakage_power_mw", 3)):
        listed_part = sum(row[column] for row in groups.values() if row[column] is not None)
        if abs(listed_part - figures[name]) > TOLERANCE_MW:
            faults.append(f"the list's {name} is {listed_part:.3f}, the report says {figures[name]:.3f}")

    unloaded = [entry[5] for label in groups for entry in members[label] if entry[0] in clock.unloaded]
    if unloaded:
        lines.append(f"{'clock buffers that drive nothing':<38}{len(unloaded):>8}{'':>29}{sum(unloaded):>10.3f}")
    clock_mw = sum(entry[5] for label in groups for entry in members[label] if entry[0] in clock.members)
    lines.append(f"{'clock network traced in the netlist':<38}{'':>37}{clock_mw:>10.3f}")
    lines.append(f"{'clock_power_mw of the report':<38}{'':>37}{figures['clock_power_mw']:>10.3f}")
    if abs(clock_mw - figures["clock_power_mw"]) > TOLERANCE_MW:
        faults.append(f"the traced clock network draws {clock_mw:.3f} mW, the report's clock figure is {figures['clock_power_mw']:.3f} mW")

    # Buffers by what they drive
    by_destination = defaultdict(lambda: [0, 0.0])
    for label in ("hold buffers", "rest: setup repair cells", "rest: slew and wire repair buffers", "rest: port buffers"):
        for name, cell, *_, total in members.get(label, []):
            row = by_destination[(label.removeprefix("rest: "), destination(name, netlist, clock.loads, group_of, clock))]
            row[0] += 1
            row[1] += total
    if by_destination:
        lines.append("")
        lines.append("Hold, repair and port buffers by the group that their fanout reaches (0.05 mW or more)")
        lines.append(f"{'buffers':<32}{'reach':<38}{'count':>8}{'total mW':>10}")
        for (label, reach), (count, total) in sorted(by_destination.items(), key=lambda item: -item[1][1]):
            if total >= 0.05:
                lines.append(f"{label:<32}{reach:<38}{count:>8}{total:>10.3f}")

    icg = [total for label in groups for name, cell, *_, total in members[label] if cell.startswith("ICG")]
    icg_mw = sum(icg) / len(icg) if icg else 0.0

    # SRAM clock edges
    srams = [entry for label, _ in SRAM_GROUPS for entry in members.get(label, [])]
    idle_total = 0.0
    if srams:
        lines.append("")
        lines.append("SRAM clock edges: the Liberty charges every clk edge, so an idle cycle (ce_in low) costs the same")
        lines.append(f"{'SRAM':<22}{'cell':<18}{'clk pJ/cycle':>13}{'clk MHz':>9}{'ce_in high':>11}{'clk mW':>8}{'idle mW':>9}{'list mW':>9}")
        energies = {}
        for group_label, _ in SRAM_GROUPS:
            group_idle = 0.0
            for name, cell, internal, _, _, total in members.get(group_label, []):
                if cell not in energies:
                    energies[cell] = liberty_clock_energy_pj(args.lib_dir / f"{cell}.lib")
                pins = {pin: activity.get(f"{name}.{pin}") for pin in ("clk", "ce_in")}
                if None in pins.values():
                    raise InputError(f"no activity for the clk or ce_in pin of {name}")
                cycles = pins["clk"][0] / 2.0
                clock_mw = energies[cell] * 1e-12 * cycles * 1e3
                if clock_mw > internal + 1e-6:
                    faults.append(f"{name}: the clk estimate {clock_mw:.3f} mW is above its internal power {internal:.3f} mW")
                idle = clock_mw * (1.0 - pins["ce_in"][1])
                group_idle += idle
                lines.append(f"{name:<22}{cell:<18}{energies[cell]:>13.3f}{cycles / 1e6:>9.2f}{100.0 * pins['ce_in'][1]:>10.1f}%"
                             f"{clock_mw:>8.3f}{idle:>9.3f}{total:>9.3f}")
            lines.append(f"{group_label + ', idle edges':<71}{group_idle:>9.3f}")
            idle_total += group_idle

    # Clock-gating candidates
    candidates = []
    if top == "cresset":
        registers = defaultdict(list)
        for label in groups:
            for name, cell, internal, _, _, total in members[label]:
                if not is_register(cell) or not name.startswith(CANDIDATE_UNITS):
                    continue
                if clock.trace(netlist[name][1]["CLK"])[1]:
                    continue
                d_pin = activity.get(f"{name}.D")
                clk_pin = activity.get(f"{name}.CLK")
                if d_pin is None or clk_pin is None or clk_pin[0] <= 0.0:
                    raise InputError(f"no activity for the D or CLK pin of {name}")
                registers[register_name(name)].append((d_pin[0] / (clk_pin[0] / 2.0), internal, total))
        # A register is rarely changing when its bits' mean toggle rate is low
        registers = {name: [len(bits), sum(b[1] for b in bits), sum(b[2] for b in bits),
                            max(b[0] for b in bits), sum(b[0] for b in bits)]
                     for name, bits in registers.items() if sum(b[0] for b in bits) / len(bits) < args.quiet}
        candidates = sorted(((name, row) for name, row in registers.items()), key=lambda item: -item[1][2])
        lines.append("")
        lines.append(f"Registers clocked every cycle (no clock gate) whose bits' D toggles on fewer than {args.quiet:.0%} of cycles on average")
        lines.append(f"{'register':<58}{'bits':>6}{'total mW':>10}{'internal':>10}{'D max/cycle':>12}{'D sum/cycle':>12}")
        for name, row in candidates[:args.candidates]:
            lines.append(f"{name:<58}{row[0]:>6}{row[2]:>10.3f}{row[1]:>10.3f}{row[3]:>12.4f}{row[4]:>12.4f}")
        shown = candidates[:args.candidates]
        lines.append(f"{f'top {len(shown)} of {len(candidates)} registers':<58}{sum(r[0] for _, r in shown):>6}"
                     f"{sum(r[2] for _, r in shown):>10.3f}{sum(r[1] for _, r in shown):>10.3f}")
        lines.append(f"{'all of them':<58}{sum(r[0] for _, r in candidates):>6}"
                     f"{sum(r[2] for _, r in candidates):>10.3f}{sum(r[1] for _, r in candidates):>10.3f}")

    # Savings at the same workload
    lines.append("")
    lines.append(f"Savings at the same workload (a clock gate costs {1e3 * icg_mw:.2f} uW, the mean of the {len(icg)} in the list)")
    if srams:
        lines.append(f"  clock gate on ce in front of each SRAM clk: {idle_total:.3f} mW of idle edges, "
                     f"{idle_total - len(srams) * icg_mw:.3f} mW net of {len(srams)} gates")
    if candidates:
        shown = candidates[:args.candidates]
        # A register must be clocked at least as often as its busiest bit changes, and at most as often as
        # all its bits change together
        low = sum(row[1] * (1.0 - min(1.0, row[4])) for _, row in shown) - len(shown) * icg_mw
        high = sum(row[1] * (1.0 - row[3]) for _, row in shown) - len(shown) * icg_mw
        lines.append(f"  clock gates on the top {len(shown)} registers: {low:.3f} to {high:.3f} mW net of {len(shown)} gates")
    hold = groups.get("hold buffers")
    if hold and hold[0]:
        lines.append(f"  hold buffers: {1e3 * hold[4] / hold[0]:.3f} mW per 1,000 buffers removed "
                     f"({hold[0]} buffers, {hold[4]:.3f} mW)")
    return lines, faults


if __name__ == "__main__":
    sys.exit(main())
