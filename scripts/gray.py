#!/usr/bin/env python3
"""Per-bus Gray pointer report from gray_measure.tcl's figures, or the buses named in a sign-off configuration."""

import argparse
import hashlib
import os
import re
import sys
import textwrap
import tomllib


def buses(config):
    """Cell patterns of the Gray pointers among the configuration's synchronizer crossings."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    found = []
    for crossing in settings.get("crossing", []):
        if crossing.get("scheme") != "synchroniser":
            continue
        found += [name for name in crossing.get("from", []) if name.rsplit(".", 1)[-1] == "gray"]
    return found


def expected_buses(patterns, lanes, instances):
    """Bus names as the measurement gives them: instance/pattern, with the lane in place of the first *."""
    names = []
    for instance in instances:
        prefix = "" if instance == "-" else instance + "/"
        for pattern in patterns:
            if "*" in pattern:
                names += [prefix + pattern.replace("*", f"[{lane}]", 1) for lane in lanes]
            else:
                names.append(prefix + pattern)
    return names


class ParseError(Exception):
    pass


def read_figures(path, corner):
    bits = []
    faults = []
    count = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "fault":
                faults.append(" ".join(tokens[2:]))
            elif tokens[0] == "bits" and len(tokens) == 3:
                count = int(tokens[2])
            elif tokens[0] == "bit" and len(tokens) == 14 and tokens[1] == corner:
                values = [float(v) for v in tokens[8:]]
                bits.append({"bus": tokens[2], "index": int(tokens[3]), "flop": tokens[4], "sync": tokens[5],
                             "launch": tokens[6], "capture": tokens[7],
                             "launch_early": values[0], "launch_late": values[1],
                             "early": values[2], "late": values[3],
                             "capture_early": values[4], "capture_late": values[5]})
            else:
                raise ParseError(f"{path}:{number}: unparsed line")
    if count is None or count != len(bits):
        raise ParseError(f"{path} is cut short")
    return bits, faults


def describe(name):
    """Plane, lane and pointer of a bus name, for the summary table."""
    plane, _, local = name.rpartition("/")
    lane = re.search(r"g_lane\[(\d+)\]", local)
    pointer = re.search(r"u_(\w+?)_pointer", local)
    return (plane or "-", lane.group(1) if lane else "-", pointer.group(1) if pointer else local)


def fingerprint(path):
    try:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        return f"{os.path.getsize(path):,} bytes, sha256 {digest.hexdigest()[:16]}"
    except OSError as error:
        return f"unreadable ({error.strerror})"


MEASURED = {"flat": ("flat timing", "of"), "plane": ("the plane alone", "in")}
METHODS = {
    "flat": ("Flat timing of the top, each plane read from its own netlist and parasitics. "
             "Every bus is measured in its own copy, behind the top's clock tree."),
    "plane": ("The plane's layout alone, in its own constraints. The four copies share this layout, "
              "so each copy's figures are the plane's, counted from an ideal edge at the plane's pin "
              "and without the top's clock tree."),
}


def measure(bits, spread_limit, delay_limit, width):
    """Figures and faults of one bus at one corner."""
    members = sorted(bits, key=lambda b: b["index"])
    faults = []
    indices = [b["index"] for b in members]
    if indices != list(range(len(members))) or (width and len(members) != width):
        faults.append(f"has bits {indices}")
    clocks = sorted({(b["launch"], b["capture"]) for b in members})
    if len(clocks) != 1:
        faults.append("crosses between more than one pair of clocks")
    figures = {
        "members": members,
        "clocks": clocks[0],
        "spread": max(b["late"] for b in members) - min(b["early"] for b in members),
        "late_spread": max(b["late"] for b in members) - min(b["late"] for b in members),
        "delay": max(b["late"] - b["launch_late"] for b in members),
        "arrival": max(b["late"] for b in members),
    }
    if figures["spread"] >= spread_limit:
        faults.append(f"spread {figures['spread']:.1f} ps")
    if figures["delay"] >= delay_limit:
        faults.append(f"delay {figures['delay']:.1f} ps")
    figures["faults"] = faults
    return figures


def bit_table(name, corner, figures):
    launch, capture = figures["clocks"]
    lines = [f"{name} at {corner}, {launch} to {capture}",
             f"  {'':>3}  {'':<56}{'launch clock':>16}{'arrival':>17}{'delay':>8}{'capture clock':>16}",
             f"  {'bit':>3}  {'synchronizer flop':<56}{'early':>8}{'late':>8}{'early':>9}{'late':>8}"
             f"{'':>8}{'early':>8}{'late':>8}"]
    for b in figures["members"]:
        local = b["sync"].rpartition("/")[2]
        lines.append(f"  {b['index']:>3}  {local:<56}{b['launch_early']:>8.1f}{b['launch_late']:>8.1f}"
                     f"{b['early']:>9.1f}{b['late']:>8.1f}{b['late'] - b['launch_late']:>8.1f}"
                     f"{b['capture_early']:>8.1f}{b['capture_late']:>8.1f}")
    verdict = "OVER: " + ", ".join(figures["faults"]) if figures["faults"] else "ok"
    lines.append(f"  spread {figures['spread']:.1f} ps (late arrivals alone {figures['late_spread']:.1f}), "
                 f"delay {figures['delay']:.1f} ps, latest arrival {figures['arrival']:.1f} ps: {verdict}")
    lines.append("")
    return lines


def report(args):
    corners = [item.partition("=")[0] for item in args.figures]
    expected = expected_buses(args.patterns, args.lanes, args.instances)
    # A plane measured alone stands for every copy
    copies = args.copies if args.measured == "plane" else []
    faults = []
    results = {}
    for item in args.figures:
        corner, _, path = item.partition("=")
        try:
            bits, corner_faults = read_figures(path, corner)
        except (OSError, ParseError, ValueError) as error:
            faults.append(f"{corner}: {error}")
            continue
        faults += [f"{corner}: {text}" for text in corner_faults]
        grouped = {}
        for bit in bits:
            grouped.setdefault(bit["bus"], []).append(bit)
        for name in expected:
            if name not in grouped:
                faults.append(f"{corner}: {name} missing")
        for name in sorted(grouped):
            if name not in expected:
                faults.append(f"{corner}: {name} is not an expected bus")
                continue
            figures = measure(grouped[name], args.spread_limit, args.delay_limit, args.width)
            results[(name, corner)] = figures
            faults += [f"{corner}: {name} {text}" for text in figures["faults"]]

    reported = [(f"{copy}/{name}", name) for copy in copies for name in expected] if copies else \
               [(name, name) for name in expected]

    lines = [f"Gray pointer buses of {args.design}", ""]
    lines += textwrap.wrap("Method: " + METHODS[args.measured], 78, subsequent_indent="  ")
    lines.append("")
    lines.append("Layout")
    for number, path in enumerate(args.netlists):
        lines.append(f"  {'netlists' if number == 0 else '':<16}{path}")
        lines.append(f"  {'':<16}{fingerprint(path)}")
    for item in args.spefs:
        corner, _, pairs = item.partition("=")
        readers = {}
        words = pairs.split()
        for path, spef in zip(words[0::2], words[1::2]):
            readers.setdefault(spef, []).append(args.design if path == "-" else path)
        for number, (spef, paths) in enumerate(readers.items()):
            lines.append(f"  {corner + ' parasitics' if number == 0 else '':<16}{spef}")
            lines.append(f"  {'':<16}{fingerprint(spef)}, for {', '.join(paths)}")
    if args.checkout:
        lines.append(f"  {'checkout':<16}{args.checkout}")
    lines.append(f"  {'constraints':<16}{args.sdc}, clocks propagated")
    lines.append("")
    lines.append("Corners")
    libraries = {corner: [os.path.basename(f) for f in files.split()]
                 for corner, _, files in (item.partition("=") for item in args.libs)}
    shared = [name for name in next(iter(libraries.values()), []) if all(name in v for v in libraries.values())]
    for corner, names in libraries.items():
        own = [name for name in names if name not in shared]
        pattern = os.path.commonprefix(own) + "*"
        if all(f"_{corner}_" in name for name in own):
            pattern += f"_{corner}_*"
        text = f"{corner}: {len(own)} libraries {pattern}" if own else f"{corner}: no library of its own"
        lines += textwrap.wrap(text, 78, initial_indent="  ", subsequent_indent="    ")
    if shared and len(libraries) > 1:
        lines += textwrap.wrap("at every corner: " + ", ".join(shared), 78, initial_indent="  ", subsequent_indent="    ")
    lines.append("")
    lines.append(f"Limits: spread under {args.spread_limit:g} ps and delay under {args.delay_limit:g} ps "
                 "for every bus at every corner.")
    lines.append("")
    lines += textwrap.wrap(
        "Times are in ps from the launching clock's edge at its source port, with the clock tree. "
        "The crossings are timed as ordinary paths, without the constraints' bounds, so that their "
        "early arrivals are timed too.", 78)
    lines.append("  spread  latest late arrival less earliest early arrival at the synchronizers (D)")
    lines.append("  delay   late arrival less the late clock arrival at the launching flop, as")
    lines.append("          set_max_delay -ignore_clock_latency counts it; the worst bit of the bus")
    lines.append("")

    header = f"{'plane':<14}{'lane':>5}  {'pointer':<9}{'clocks':<16}"
    header += "".join(f"{c + ' spread':>11}{c + ' delay':>10}" for c in corners)
    lines.append("Summary")
    lines.append(header + "  verdict")
    for shown, name in reported:
        plane, lane, pointer = describe(shown)
        clocks = next((f"{r['clocks'][0]} to {r['clocks'][1]}" for (n, _), r in results.items() if n == name), "")
        row = f"{plane:<14}{lane:>5}  {pointer:<9}{clocks:<16}"
        verdict = "ok"
        for corner in corners:
            figures = results.get((name, corner))
            if figures is None:
                row += f"{'missing':>11}{'':>10}"
                verdict = "FAIL"
            else:
                row += f"{figures['spread']:>11.1f}{figures['delay']:>10.1f}"
                if figures["faults"]:
                    verdict = "FAIL"
        lines.append(row + "  " + verdict)
    lines.append("")
    for corner in corners:
        measured = [(name, figures) for (name, c), figures in results.items() if c == corner]
        if measured:
            spread = max(measured, key=lambda item: item[1]["spread"])
            delay = max(measured, key=lambda item: item[1]["delay"])
            lines.append(f"{corner}: worst spread {spread[1]['spread']:.1f} ps ({spread[0]}), "
                         f"worst delay {delay[1]['delay']:.1f} ps ({delay[0]})")
    lines.append("")

    lines.append("Bits")
    lines.append("")
    for corner in corners:
        for name in expected:
            if (name, corner) in results:
                lines += bit_table(name, corner, results[(name, corner)])

    if faults:
        verdict = "FAIL gray: " + "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
        lines.append("Faults")
        lines += [f"  {text}" for text in faults]
        lines.append("")
    else:
        worst_spread = max(results.items(), key=lambda item: item[1]["spread"])
        worst_delay = max(results.items(), key=lambda item: item[1]["delay"])
        verdict = (f"PASS gray: {len(reported)} buses at {' and '.join(corners)}, "
                   f"worst spread {worst_spread[1]['spread']:.1f} ps ({worst_spread[0][0]}, {worst_spread[0][1]}), "
                   f"worst delay {worst_delay[1]['delay']:.1f} ps ({worst_delay[0][0]}, {worst_delay[0][1]})")
    method, joint = MEASURED[args.measured]
    verdict += f"; {method}" + (f" {joint} " + " and ".join(args.netlists) if args.netlists else "")
    lines.append(verdict)
    with open(args.report, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    listing = sub.add_parser("buses")
    listing.add_argument("config")
    writer = sub.add_parser("report")
    writer.add_argument("--figures", nargs="+", required=True, help="CORNER=FILE")
    writer.add_argument("--patterns", nargs="+", required=True, help="bus patterns from the configuration")
    writer.add_argument("--lanes", nargs="+", required=True)
    writer.add_argument("--instances", nargs="+", required=True, help="instances measured; - for the plane alone")
    writer.add_argument("--copies", nargs="*", default=[], help="copies that a plane measured alone stands for")
    writer.add_argument("--measured", choices=sorted(METHODS), required=True)
    writer.add_argument("--design", required=True)
    writer.add_argument("--netlists", nargs="*", default=[])
    writer.add_argument("--spefs", nargs="*", default=[], help="CORNER=pairs of instance and parasitics file")
    writer.add_argument("--libs", nargs="*", default=[], help="CORNER=FILES")
    writer.add_argument("--sdc", required=True)
    writer.add_argument("--checkout", default="")
    writer.add_argument("--spread-limit", type=float, default=200.0)
    writer.add_argument("--delay-limit", type=float, default=640.0)
    writer.add_argument("--width", type=int, default=0, help="bits expected in each bus")
    writer.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.command == "buses":
        found = buses(args.config)
        if not found:
            print(f"no Gray pointer crossings in {args.config}", file=sys.stderr)
            return 1
        print(" ".join(found))
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
