#!/usr/bin/env python3
"""Per-bus Gray pointer report from gray_measure.tcl's figures, or the buses named in a sign-off configuration."""

import argparse
import sys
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


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    listing = sub.add_parser("buses")
    listing.add_argument("config")
    report = sub.add_parser("report")
    report.add_argument("--figures", nargs="+", required=True, help="CORNER=FILE")
    report.add_argument("--spread-limit", type=float, default=200.0)
    report.add_argument("--delay-limit", type=float, default=640.0)
    report.add_argument("--width", type=int, default=0, help="bits expected in each bus")
    report.add_argument("--layout", default="")
    report.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.command == "buses":
        found = buses(args.config)
        if not found:
            print(f"no Gray pointer crossings in {args.config}", file=sys.stderr)
            return 1
        print(" ".join(found))
        return 0

    lines = [f"Gray pointer buses of the plane, {args.layout}", "",
             "Times in ps from the launching clock's edge at the plane's pin, with the clock tree.",
             "arrival: early and late data arrival at the synchronizer's first flop (D).",
             "path: late arrival less the late launch clock latency, as the SDC's max delay counts it.",
             "capture: early and late clock arrival at that flop.",
             "spread: the latest late arrival less the earliest early arrival over the bus's bits.",
             f"A bus fails at a spread of {args.spread_limit:g} ps or more, or a late arrival of "
             f"{args.delay_limit:g} ps or more.", ""]
    faults = []
    summary = []
    worst_spread = 0.0
    worst_delay = 0.0
    for item in args.figures:
        corner, _, path = item.partition("=")
        try:
            bits, corner_faults = read_figures(path, corner)
        except (OSError, ParseError, ValueError) as error:
            faults.append(f"{corner}: {error}")
            continue
        faults += [f"{corner}: {text}" for text in corner_faults]
        if not bits:
            faults.append(f"{corner}: no Gray pointer bits measured")
        grouped = {}
        for bit in bits:
            grouped.setdefault(bit["bus"], []).append(bit)
        for bus in sorted(grouped):
            members = sorted(grouped[bus], key=lambda b: b["index"])
            indices = [b["index"] for b in members]
            if indices != list(range(len(members))) or (args.width and len(members) != args.width):
                faults.append(f"{corner}: {bus} has bits {indices}")
            clocks = {(b["launch"], b["capture"]) for b in members}
            launch, capture = sorted(clocks)[0]
            if len(clocks) != 1:
                faults.append(f"{corner}: {bus} crosses between more than one pair of clocks")
            spread = max(b["late"] for b in members) - min(b["early"] for b in members)
            late_spread = max(b["late"] for b in members) - min(b["late"] for b in members)
            delay = max(b["late"] for b in members)
            path_delay = max(b["late"] - b["launch_late"] for b in members)
            worst_spread = max(worst_spread, spread)
            worst_delay = max(worst_delay, delay)
            lines.append(f"{bus} at {corner}, {launch} to {capture}")
            lines.append(f"  {'':>3}  {'':<52}{'launch clock':>16}{'arrival':>17}{'path':>8}{'capture clock':>16}")
            lines.append(f"  {'bit':>3}  {'synchronizer flop':<52}{'early':>8}{'late':>8}{'early':>9}{'late':>8}{'late':>8}{'early':>8}{'late':>8}")
            for b in members:
                lines.append(f"  {b['index']:>3}  {b['sync']:<52}{b['launch_early']:>8.1f}{b['launch_late']:>8.1f}"
                             f"{b['early']:>9.1f}{b['late']:>8.1f}{b['late'] - b['launch_late']:>8.1f}"
                             f"{b['capture_early']:>8.1f}{b['capture_late']:>8.1f}")
            verdict = "ok"
            if spread >= args.spread_limit:
                faults.append(f"{corner}: {bus} spread {spread:.1f} ps")
                verdict = "OVER"
            if delay >= args.delay_limit:
                faults.append(f"{corner}: {bus} delay {delay:.1f} ps")
                verdict = "OVER"
            lines.append(f"  spread {spread:.1f} ps (late arrivals alone {late_spread:.1f}), worst arrival {delay:.1f} ps, "
                         f"worst path {path_delay:.1f} ps: {verdict}")
            lines.append("")
            summary.append(f"{corner:<4}{bus:<44}{len(members):>5}{spread:>9.1f}{delay:>9.1f}{path_delay:>9.1f}  {verdict}")

    lines.append("Summary")
    lines.append(f"{'':<4}{'bus':<44}{'bits':>5}{'spread':>9}{'arrival':>9}{'path':>9}")
    lines += summary
    lines.append("")
    if faults:
        verdict = "FAIL gray: " + "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
    else:
        verdict = (f"PASS gray: {len(summary)} bus corners, worst spread {worst_spread:.1f} ps, "
                   f"worst arrival {worst_delay:.1f} ps")
    lines.append(verdict)
    with open(args.report, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
