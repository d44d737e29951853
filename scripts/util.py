#!/usr/bin/env python3
"""Utilization of the plane, the top and its regions, and the top's channels, from util_measure.tcl's figures."""

import argparse
import sys

EPSILON = 1e-6


class ParseError(Exception):
    pass


def read_figures(path, level):
    figures = {"rows": None, "cells": {}, "regions": [], "gaps": [], "macros": None}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            try:
                if tokens[0] in ("level", "def"):
                    figures[tokens[0]] = tokens[1]
                elif tokens[0] == "rows":
                    figures["rows"] = float(tokens[2])
                elif tokens[0] == "cells":
                    figures["cells"][tokens[1]] = (int(tokens[2]), float(tokens[3]))
                elif tokens[0] == "macros":
                    figures["macros"] = int(tokens[1])
                elif tokens[0] == "region":
                    figures["regions"].append((tokens[1], float(tokens[2]), float(tokens[3])))
                elif tokens[0] == "gap":
                    axis, a, a_master, b, b_master, facing = tokens[1:7]
                    figures["gaps"].append((axis, a, a_master, b, b_master, facing, float(tokens[7])))
                else:
                    raise ParseError(f"{path}:{number}: unknown line")
            except (IndexError, ValueError):
                raise ParseError(f"{path}:{number}: unparsed line") from None
    if figures.get("level") != level:
        raise ParseError(f"{path} holds level {figures.get('level')}, not {level}")
    if not figures["rows"] or set(figures["cells"]) != {"logic", "tap", "fill", "decap"}:
        raise ParseError(f"{path} lacks the rows or a cell kind")
    return figures


def utilization(figures):
    used = figures["cells"]["logic"][1] + figures["cells"]["tap"][1]
    return used, 100.0 * used / figures["rows"]


def gap_kind(gap):
    """A gap between two SRAMs whose backs face each other is a bay, every other gap a channel."""
    axis, _, a_master, _, b_master, facing, width = gap
    if width < EPSILON:
        return "abutted"
    if axis == "x" and a_master.startswith("fakeram") and b_master.startswith("fakeram") and facing == "west/east":
        return "bay"
    return "channel"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plane-limit", type=float, default=58.0)
    parser.add_argument("--top-limit", type=float, default=52.0)
    parser.add_argument("--region-limit", type=float, default=52.0)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        plane = read_figures(args.plane, "plane")
        top = read_figures(args.top, "cresset")
    except (OSError, ParseError) as error:
        plane = top = None
        faults.append(f"cannot read the figures ({error})")

    if plane and top:
        lines.append("Cell area over the rows' area. Logic and tap cells count; fill and decap do not.")
        lines.append("")
        lines.append(f"{'level':<10}{'layout':<34}{'rows um2':>11}{'cells um2':>11}{'taps um2':>10}{'util %':>8}{'limit %':>8}")
        for name, figures, limit in (("plane", plane, args.plane_limit), ("top", top, args.top_limit)):
            used, percent = utilization(figures)
            lines.append(f"{name:<10}{figures['def']:<34}{figures['rows']:>11.1f}{used:>11.1f}"
                         f"{figures['cells']['tap'][1]:>10.1f}{percent:>8.2f}{limit:>8.1f}")
            if percent > limit:
                faults.append(f"{name} at {percent:.2f}%")
        lines.append("")

        if not top["regions"]:
            faults.append("no regions in the top's figures")
        lines.append("Top regions: cells whose centre lies in the region, over the rows in it")
        lines.append(f"{'region':<18}{'rows um2':>10}{'cells um2':>11}{'util %':>8}")
        worst_region = ("", 0.0)
        for name, rows, cells in top["regions"]:
            if rows <= 0.0:
                if cells > 0.0:
                    faults.append(f"region {name} holds {cells:.1f} um2 of cells but no rows")
                lines.append(f"{name:<18}{rows:>10.1f}{cells:>11.1f}{'no rows':>8}")
                continue
            percent = 100.0 * cells / rows
            lines.append(f"{name:<18}{rows:>10.1f}{cells:>11.1f}{percent:>8.2f}")
            if percent > worst_region[1]:
                worst_region = (name, percent)
            if percent > args.region_limit:
                faults.append(f"region {name} at {percent:.2f}%")
        lines.append("")

        if top["macros"] is None or top["macros"] == 0 or not top["gaps"]:
            faults.append("no macros or no gaps between them at the top")
        lines.append("Gaps between facing macros at the top (bays, between two SRAMs' backs, are not judged)")
        lines.append(f"{'axis':<6}{'from':<22}{'to':<22}{'pins':<11}{'width um':>9}  kind")
        widest = ("", 0.0)
        for gap in sorted(top["gaps"], key=lambda g: -g[6]):
            kind = gap_kind(gap)
            lines.append(f"{gap[0]:<6}{gap[1]:<22}{gap[3]:<22}{gap[5]:<11}{gap[6]:>9.3f}  {kind}")
            if kind == "channel" and gap[6] > widest[1]:
                widest = (f"{gap[1]} to {gap[3]}", gap[6])
            if kind == "channel" and gap[6] > args.channel_limit + EPSILON:
                faults.append(f"channel {gap[1]} to {gap[3]} {gap[6]:.3f} um")
        lines.append("")

        figures = (f"plane {utilization(plane)[1]:.2f}%, top {utilization(top)[1]:.2f}%, "
                   f"worst region {worst_region[0]} {worst_region[1]:.2f}%, widest channel {widest[1]:.3f} um")
    measured = f"; layouts {plane['def']} and {top['def']}" if plane and top else ""
    if faults:
        verdict = "FAIL util: " + "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "") + measured
    else:
        verdict = "PASS util: " + figures + measured
    lines.append(verdict)
    with open(args.report, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
