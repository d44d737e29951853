#!/usr/bin/env python3
"""Scan chains of a layout netlist, and a shift testbench through them."""

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys

SCAN_FLOP = re.compile(r"SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDC)")

# Shift clock of the bench, in ps (the scan clock of the shift constraints)
SCAN_PERIOD = 10000


class NetlistError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    current = []
    for token in tokens(text):
        if token in ("endmodule",):
            if current:
                yield current
            yield [token]
            current = []
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_bit(items, position):
    """One net reference at items[position]: name or name[index]."""
    name = items[position]
    if position + 1 < len(items) and items[position + 1] == "[":
        close = items.index("]", position)
        return f"{name}[{''.join(items[position + 2:close])}]", close + 1
    return name, position + 1


def parse_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(text):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = {"name": statement[1], "ports": {}, "vectors": {}, "insts": [], "assigns": []}
                modules[module["name"]] = module
            elif keyword == "endmodule":
                module = None
            elif module is None:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                msb = lsb = None
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    colon = rest.index(":")
                    msb = int("".join(rest[1:colon]))
                    lsb = int("".join(rest[colon + 1:close]))
                    rest = rest[close + 1:]
                for name in [item for item in rest if item != ","]:
                    if msb is not None:
                        module["vectors"][name] = (msb, lsb)
                    if keyword != "wire":
                        module["ports"][name] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                left, _ = read_bit(statement, 1)
                right, _ = read_bit(statement, equal + 1)
                module["assigns"].append((left, right))
            else:
                module["insts"].append(parse_instance(statement, module))
    return modules


def expand(module, reference):
    """Bits of a bare vector name, most significant first."""
    if reference in module["vectors"]:
        msb, lsb = module["vectors"][reference]
        step = -1 if msb >= lsb else 1
        return [f"{reference}[{i}]" for i in range(msb, lsb + step, step)]
    return [reference]


def parse_instance(statement, module):
    cell, name = statement[0], statement[1]
    if statement[2] != "(":
        raise NetlistError(f"cannot read the instance {name} of {cell}")
    pins = {}
    position = 3
    while position < len(statement) and statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise NetlistError(f"cannot read a pin of {name} ({cell})")
        pin = statement[position + 1]
        position += 3
        bits = []
        if statement[position] == "{":
            position += 1
            while statement[position] != "}":
                if statement[position] == ",":
                    position += 1
                    continue
                bit, position = read_bit(statement, position)
                bits.extend(expand(module, bit))
            position += 1
        elif statement[position] != ")":
            bit, position = read_bit(statement, position)
            bits.extend(expand(module, bit))
        if statement[position] != ")":
            raise NetlistError(f"cannot read pin {pin} of {name} ({cell})")
        position += 1
        pins[pin] = bits
    return (cell, name, pins)


# Connectivity of one module

class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        for left, right in module["assigns"]:
            self.alias[left] = right
        self.loads = {}
        self.outputs = {}
        self.scan_flops = []
        self.plain_flops = []
        for cell, name, pins in module["insts"]:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    bit_pin = self.bit_pin(cell, pin, len(bits), index, modules)
                    self.loads.setdefault(self.net(bit), []).append((cell, name, bit_pin))
            if SCAN_FLOP.search(cell):
                self.scan_flops.append(name)
            elif PLAIN_FLOP.search(cell):
                self.plain_flops.append(name)
            elif "SI" in pins:
                raise NetlistError(f"{name} ({cell}) has a scan input but is no known scan flop")
        self.pins = {name: (cell, pins) for cell, name, pins in module["insts"]}
        self.port_of = {}
        for left, right in module["assigns"]:
            self.port_of.setdefault(self.net(right), []).append(left)
        for port, direction in module["ports"].items():
            if direction == "output":
                for bit in expand(module, port):
                    ports = self.port_of.setdefault(self.net(bit), [])
                    if bit not in ports:
                        ports.append(bit)

    @staticmethod
    def bit_pin(cell, pin, width, index, modules):
        if width == 1 and (cell not in modules or pin not in modules[cell]["vectors"]):
            return pin
        if cell in modules and pin in modules[cell]["vectors"]:
            msb, lsb = modules[cell]["vectors"][pin]
            step = -1 if msb >= lsb else 1
            return f"{pin}[{list(range(msb, lsb + step, step))[index]}]"
        return f"{pin}[{width - 1 - index}]"

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def output_net(self, name, pin):
        pins = self.pins[name][1]
        if pin.endswith("]"):
            base, index = pin[:-1].split("[")
            bits = pins.get(base, [])
            width = len(bits)
            position = width - 1 - int(index)
            return self.net(bits[position]) if 0 <= position < width else None
        bits = pins.get(pin, [])
        return self.net(bits[0]) if bits else None


# A chain is followed from its scan input through buffers and inverters to a
# scan flop's SI, and on from that flop's QN. A hardened block's chain is
# traced once inside its own module and counted where its instance sits.
def trace_module(modules, name, chains, traced):
    """Chains 0 to chains-1 of a module; a block's count is its scan_in width."""
    if name in traced:
        return traced[name]
    module = modules[name]
    if chains is None:
        msb, lsb = module["vectors"].get("scan_in", (0, 0))
        chains = abs(msb - lsb) + 1
    wiring = Connectivity(module, modules)
    result = []
    on_chain = {}
    for index in range(chains):
        result.append(trace_chain(modules, wiring, index, on_chain, traced))
    orphans = [flop for flop in wiring.scan_flops if flop not in on_chain]
    for cell, instance, pins in module["insts"]:
        if cell in modules and "scan_in" in pins:
            for inner_index in range(len(pins["scan_in"])):
                if f"{instance}/chain{inner_index}" not in on_chain:
                    orphans.append(f"{instance}/chain{inner_index}")
    traced[name] = {"chains": result, "orphans": orphans, "scan_flops": len(wiring.scan_flops),
                    "plain_flops": len(wiring.plain_flops)}
    return traced[name]


def trace_chain(modules, wiring, index, on_chain, traced):
    chain = {"index": index, "flops": 0, "own_flops": 0, "inversions": 0, "stages": [], "error": None}
    net = wiring.net(f"scan_in[{index}]")
    inverted = 0
    ends = f"scan_out[{index}]"
    while True:
        stops = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in wiring.port_of.get(current, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, None, parity))
            for cell, name, pin in wiring.loads.get(current, []):
                if pin == "SI" and SCAN_FLOP.search(cell):
                    stops.append(("flop", name, cell, parity))
                elif cell in modules and pin.startswith("scan_in["):
                    stops.append(("block", name, (cell, pin), parity))
                elif pin == "A" and (BUFFER.search(cell) or INVERTER.search(cell)):
                    output = wiring.output_net(name, "Y")
                    if output:
                        frontier.append((output, parity ^ (1 if INVERTER.search(cell) else 0)))
        if len(stops) != 1:
            where = chain["stages"][-1] if chain["stages"] else f"scan_in[{index}]"
            found = ", ".join(stop[1] for stop in stops) or "nothing"
            chain["error"] = f"after {where} the chain reaches {found}"
            return chain
        kind, name, detail, parity = stops[0]
        inverted ^= parity
        chain["inversions"] += parity
        if kind == "port":
            if name != ends:
                chain["error"] = f"the chain ends at {name}"
            break
        if kind == "flop":
            if name in on_chain:
                chain["error"] = f"{name} is reached twice (a loop or a shared link)"
                return chain
            on_chain[name] = index
            chain["flops"] += 1
            chain["own_flops"] += 1
            chain["inversions"] += 1
            inverted ^= 1
            chain["stages"].append(name)
            net = wiring.output_net(name, "QN")
            if net is None:
                chain["error"] = f"{name} has no QN net"
                return chain
        else:
            cell, pin = detail
            inner_index = int(pin[len("scan_in["):-1])
            inner = trace_module(modules, cell, None, traced)["chains"][inner_index]
            if inner["error"]:
                chain["error"] = f"inside {name}: {inner['error']}"
                return chain
            chain["flops"] += inner["flops"]
            chain["inversions"] += inner["inversions"]
            inverted ^= inner["inversions"] % 2
            stage = f"{name}/chain{inner_index}"
            if stage in on_chain:
                chain["error"] = f"{stage} is reached twice"
                return chain
            on_chain[stage] = index
            chain["stages"].append(stage)
            net = wiring.output_net(name, f"scan_out[{inner_index}]")
            if net is None:
                chain["error"] = f"{name} has no net on scan_out[{inner_index}]"
                return chain
    chain["inverting"] = inverted
    return chain


def trace(arguments):
    modules = parse_modules(arguments.netlists)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in the netlists")
    traced = {}
    top = trace_module(modules, arguments.top, arguments.chains, traced)
    ports = modules[arguments.top]["ports"]
    clocks = sorted(port for port in ports if port.startswith("clk_"))
    inputs = []
    for port, direction in sorted(ports.items()):
        if direction == "input" and port not in clocks and port not in ("scan_en", "scan_in"):
            inputs.append(port)
    blocks = {name: {"scan_flops": data["scan_flops"], "plain_flops": data["plain_flops"],
                     "orphans": data["orphans"]}
              for name, data in traced.items() if name != arguments.top}
    summary = {
        "top": arguments.top,
        "netlists": arguments.netlists,
        "clocks": clocks,
        "inputs": inputs,
        "scan_flops": top["scan_flops"],
        "plain_flops": top["plain_flops"],
        "orphans": top["orphans"],
        "blocks": blocks,
        "chains": top["chains"],
    }
    with open(arguments.out, "w") as handle:
        json.dump(summary, handle, indent=1)
    for chain in top["chains"]:
        state = chain["error"] or f"{chain['flops']} flops, {'inverting' if chain['inverting'] else 'not inverting'}"
        print(f"chain {chain['index']}: {state}")


# Patterns and the bench

def pattern(chain, cycles, top):
    """Random bits behind a fixed head of long runs both ways; never periodic."""
    draw = random.Random(f"{top}:{chain['index']}")
    head = "0" * 12 + "1" * 12 + "0" * 5 + "1" * 3 + "0" + "1"
    bits = head + "".join(draw.choice("01") for _ in range(cycles - len(head)))
    for shift in range(1, cycles - 64):
        if bits[shift:] == bits[:-shift]:
            raise NetlistError(f"pattern of chain {chain['index']} repeats every {shift} bits")
    return bits


def shift_cycles(chains):
    longest = max(chain["flops"] for chain in chains)
    return 2 * longest + 128


def bench(arguments):
    with open(arguments.chains) as handle:
        summary = json.load(handle)
    chains = summary["chains"]
    count = len(chains)
    cycles = shift_cycles(chains)
    lines = [
        "// Generated by scripts/scan_chains.py: shift bench of " + summary["top"],
        "`timescale 1ps/1ps",
        "module scan_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PERIOD = {SCAN_PERIOD};",
        "",
        "  logic scan_clock = 0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  logic [CYCLES-1:0] stimulus [CHAINS];",
        "  logic [CYCLES-1:0] seen [CHAINS];",
        "",
    ]
    for chain in chains:
        bits = pattern(chain, cycles, summary["top"])
        lines.append(f"  initial stimulus[{chain['index']}] = {cycles}'b{bits[::-1]};")
    lines.append("")

    # Every input but the clocks and scan is left unknown, so that the shift
    # cannot lean on a functional value.
    connections = [f".{clock}(scan_clock)" for clock in summary["clocks"]]
    connections += [".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    connections += [f".{port}('x)" for port in summary["inputs"]]
    lines.append(f"  {summary['top']} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += [
        "",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = stimulus[chain][cycle];",
        "      end",
        "      #(PERIOD / 4);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        seen[chain][cycle] = scan_out[chain];",
        "      end",
        "      #(PERIOD / 4);",
        "      scan_clock = 1;",
        "      #(PERIOD / 2);",
        "      scan_clock = 0;",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"SCAN %0d %b\", chain, seen[chain]);",
        "    end",
        "    $display(\"SCAN done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Judging the shift

def judge(arguments):
    with open(arguments.chains) as handle:
        summary = json.load(handle)
    chains = summary["chains"]
    cycles = shift_cycles(chains)
    seen = {}
    done = False
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"SCAN (\d+) ([01xzXZ]+)\s*$", line)
            if match:
                seen[int(match.group(1))] = match.group(2).lower()[::-1]
            elif line.strip() == "SCAN done":
                done = True
    report = []
    failures = []
    if not done:
        failures.append("the simulation did not reach its end")
    if summary["orphans"]:
        failures.append(f"{len(summary['orphans'])} scan flops of {summary['top']} are on no chain "
                        f"(first {summary['orphans'][0]})")
    for block, data in summary["blocks"].items():
        if data["orphans"]:
            failures.append(f"{len(data['orphans'])} scan flops of {block} are on no chain")
    total = 0
    report.append(f"{'chain':>5} {'netlist':>8} {'inverts':>8} {'measured':>9} {'compared':>9}  result")
    for chain in chains:
        index = chain["index"]
        bits = pattern(chain, cycles, summary["top"])
        samples = seen.get(index)
        netlist_length = "-" if chain["error"] else str(chain["flops"])
        inverts = "-" if chain["error"] else ("yes" if chain["inverting"] else "no")
        measured, compared, result = "-", "-", ""
        if chain["error"]:
            result = f"netlist: {chain['error']}"
        if samples is None or len(samples) != cycles:
            result = (result + "; " if result else "") + "no samples from the simulation"
        else:
            flipped = bits.translate(str.maketrans("01", "10"))
            matches = []
            for delay in range(0, cycles - 64):
                for flip, expected in ((0, bits), (1, flipped)):
                    if samples[delay:] == expected[:cycles - delay]:
                        matches.append((delay, flip))
            known = [j for j, value in enumerate(samples) if value in "01"]
            if len(matches) == 1:
                delay, flip = matches[0]
                measured = str(delay)
                compared = str(cycles - delay)
                if not chain["error"]:
                    if delay != chain["flops"]:
                        result = f"measured length {delay} differs from the netlist's {chain['flops']}"
                    elif flip != chain["inverting"]:
                        result = "polarity differs from the netlist's"
            elif len(matches) > 1:
                result = (result + "; " if result else "") + "the pattern matches at several delays"
            else:
                unknown = [j for j in range(len(samples)) if samples[j] not in "01" and known and j > known[0]]
                detail = f"unknown output at cycle {unknown[0]}" if unknown else "output never matches the pattern"
                if not known:
                    detail = "output unknown in every cycle"
                result = (result + "; " if result else "") + detail
        if not result:
            result = "pass"
            total += chain["flops"]
        else:
            failures.append(f"chain {index}: {result}")
        report.append(f"{index:>5} {netlist_length:>8} {inverts:>8} {measured:>9} {compared:>9}  {result}")
    report.append("")
    blocks = "".join(f", {data['scan_flops']} in each {block}" for block, data in summary["blocks"].items())
    report.append(f"{summary['scan_flops']} scan flops in {summary['top']} itself{blocks}, every one on a chain "
                  "unless listed below")
    plain = "".join(f", {data['plain_flops']} in each {block}" for block, data in summary["blocks"].items())
    report.append(f"flops without scan, off the chains: {summary['plain_flops']} in {summary['top']} itself{plain}")
    report.append(f"{cycles} shift cycles of {SCAN_PERIOD} ps; the samples before a chain's first "
                  "pattern bit arrives hold its unknown start state and are not judged")
    if failures:
        report += failures
        report.append(f"FAIL scan: {summary['top']}, {len(failures)} faults, first: {failures[0]}")
    else:
        report.append(f"PASS scan: {summary['top']}, {len(chains)} chains, {total} flops, "
                      f"lengths {min(c['flops'] for c in chains)} to {max(c['flops'] for c in chains)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


# The whole check of one level

def run(arguments):
    os.makedirs(arguments.dir, exist_ok=True)
    chains = os.path.join(arguments.dir, "chains.json")
    arguments.out = chains
    trace(arguments)
    testbench = os.path.join(arguments.dir, "scan_tb.sv")
    bench(argparse.Namespace(chains=chains, out=testbench))

    # The cell models cover the RVT cells only. Every flavour has the same
    # function, so the other flavours are simulated as their RVT twins.
    copies = []
    for index, netlist in enumerate(arguments.netlists):
        copy = os.path.join(arguments.dir, f"netlist{index}.v")
        with open(netlist) as source, open(copy, "w") as target:
            target.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", source.read()))
        copies.append(copy)

    log = os.path.join(arguments.dir, "sim.log")
    command = shlex.split(arguments.sim) + ["scan_tb", testbench] + copies + arguments.models
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    judged = judge(argparse.Namespace(chains=chains, log=log, report=arguments.report))
    if status != 0:
        with open(arguments.report, "a") as handle:
            handle.write(f"FAIL scan: the simulation of {arguments.top} ended with {status}, log in {log}\n")
        print(f"FAIL scan: the simulation of {arguments.top} ended with {status}, log in {log}")
        return 1
    return judged


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlists", nargs="+")
    trace_command.add_argument("--top", required=True)
    trace_command.add_argument("--chains", type=int, required=True)
    trace_command.add_argument("--out", required=True)
    bench_command = commands.add_parser("bench")
    bench_command.add_argument("chains")
    bench_command.add_argument("--out", required=True)
    judge_command = commands.add_parser("judge")
    judge_command.add_argument("chains")
    judge_command.add_argument("log")
    judge_command.add_argument("--report", required=True)
    run_command = commands.add_parser("run")
    run_command.add_argument("netlists", nargs="+")
    run_command.add_argument("--top", required=True)
    run_command.add_argument("--chains", type=int, required=True)
    run_command.add_argument("--dir", required=True)
    run_command.add_argument("--sim", required=True)
    run_command.add_argument("--models", nargs="+", required=True)
    run_command.add_argument("--report", required=True)
    run_command.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            trace(arguments)
        elif arguments.command == "bench":
            bench(arguments)
        elif arguments.command == "judge":
            return judge(arguments)
        else:
            return run(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_chains.py {arguments.command}: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
