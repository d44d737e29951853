#!/usr/bin/env python3
"""Four-state reset check: the judge of a bench log, and its broken inputs."""

import argparse
import re
import sys

PORT_LINE = re.compile(r"XRESET port (\S+) (control|data) samples (\d+) unknown (\d+) first (\d+) values (\S+) (\S+)$")
UNKNOWN_LINE = re.compile(r"XRESET unknown (\S+) = (\S+) at (\d+) ps$")


def judge(arguments):
    ports = {}
    unknowns = []
    faults = []
    done = False
    with open(arguments.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("XRESET"):
                continue
            port = PORT_LINE.match(line)
            unknown = UNKNOWN_LINE.match(line)
            if port:
                name, kind, samples, count, first, start, last = port.groups()
                ports[name] = (kind, int(samples), int(count), int(first), f"{start} to {last}")
            elif unknown:
                unknowns.append(line[len("XRESET "):])
            elif line == "XRESET done":
                done = True
            else:
                faults.append(f"unparsed line: {line}")
    if arguments.status != 0:
        faults.append(f"the simulation ended with {arguments.status}")
    if not done:
        faults.append("the bench did not reach its summary")

    report = [f"{arguments.level}: every register starts unknown, each reset is held for its minimum length, "
              "inputs idle at known values",
              "",
              f"{'port':<16} {'kind':<8} {'samples':>8} {'unknown':>8}  first and last sample, or first unknown"]
    for name in arguments.control:
        if name not in ports:
            faults.append(f"control output {name} was not sampled")
        elif ports[name][0] != "control":
            faults.append(f"the bench samples {name} as data")
    for name, (kind, samples, count, first, last) in sorted(ports.items(), key=lambda item: (item[1][0], item[0])):
        detail = f"first unknown at {first} ps" if count else (last if kind == "control" else "known")
        report.append(f"{name:<16} {kind:<8} {samples:>8} {count:>8}  {detail}")
        if kind == "control":
            if samples == 0:
                faults.append(f"{name} has no samples")
            if count:
                faults.append(f"{name} unknown in {count} of {samples} samples, first at {first} ps")
    report.append("")
    report += unknowns
    control_samples = sum(ports[name][1] for name in arguments.control if name in ports)
    if faults:
        report += faults
        report.append(f"FAIL xreset: {arguments.level}, {faults[0]}")
    else:
        report.append(f"PASS xreset: {arguments.level}, {len(arguments.control)} control outputs known "
                      f"in all {control_samples} samples")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if faults else 0


def unreset(arguments):
    """Drop the reset assignment of one register from its reset branch."""
    with open(arguments.file) as handle:
        lines = handle.readlines()
    assignment = re.compile(r"^\s*" + re.escape(arguments.register) + r"\s*<=\s*[^;]*;\s*$")
    in_reset = False
    removed = []
    kept = []
    for number, line in enumerate(lines, 1):
        if re.search(r"\bif\s*\(\s*!\s*rst\w*\s*\)", line):
            in_reset = True
        elif re.search(r"\bend\s+else\b", line):
            in_reset = False
        if in_reset and assignment.match(line):
            removed.append(number)
            continue
        kept.append(line)
    if len(removed) != 1:
        print(f"xreset.py unreset: {len(removed)} reset assignments of {arguments.register} "
              f"in {arguments.file}, not one", file=sys.stderr)
        return 2
    with open(arguments.out, "w") as handle:
        handle.writelines(kept)
    print(f"{arguments.file}: reset of {arguments.register} removed (line {removed[0]})")
    return 0


def flavours(arguments):
    # The kit's cell models cover RVT only; every flavour has the same function.
    with open(arguments.netlist) as source, open(arguments.out, "w") as target:
        target.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", source.read()))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judge_command = commands.add_parser("judge")
    judge_command.add_argument("log")
    judge_command.add_argument("--level", required=True)
    judge_command.add_argument("--control", nargs="+", required=True)
    judge_command.add_argument("--report", required=True)
    judge_command.add_argument("--status", type=int, default=0)
    unreset_command = commands.add_parser("unreset")
    unreset_command.add_argument("file")
    unreset_command.add_argument("register")
    unreset_command.add_argument("--out", required=True)
    flavours_command = commands.add_parser("flavours")
    flavours_command.add_argument("netlist")
    flavours_command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"judge": judge, "unreset": unreset, "flavours": flavours}[arguments.command](arguments)
    except OSError as error:
        print(f"xreset.py {arguments.command}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
