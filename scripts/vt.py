#!/usr/bin/env python3
"""SLVT share of the standard cells in each level's netlist and in the whole design."""

import argparse
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$")
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Physical cells with no logic, left out of the share
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "specify", "timescale"}


class ParseError(Exception):
    pass


def verilog_instances(path, top):
    """(master, instance) pairs of module top in a flat structural netlist."""
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    current = None
    for statement in text.split(";"):
        tokens = statement.split()
        while tokens and tokens[0] == "endmodule":
            current = None
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            if len(tokens) < 2:
                raise ParseError("module without a name")
            current = re.split(r"[(#]", tokens[1])[0]
            modules[current] = []
            continue
        if head.startswith("`") or head in KEYWORDS:
            continue
        if current is None:
            raise ParseError(f"statement outside a module: {' '.join(tokens[:3])}")
        if len(tokens) < 2 or "(" not in statement:
            raise ParseError(f"unparsed statement in {current}: {' '.join(tokens[:3])}")
        name = tokens[1]
        if name.startswith("("):
            raise ParseError(f"instance of {head} without a name in {current}")
        modules[current].append((head, name.split("(")[0]))
    if top not in modules:
        raise ParseError(f"module {top} not found")
    for master, _ in modules[top]:
        if master in modules:
            raise ParseError(f"{top} instantiates {master}, which the file defines; a flat netlist is expected")
    return modules[top]


def def_instances(path):
    """(master, instance) pairs of a DEF's COMPONENTS section."""
    pairs = []
    inside = False
    expected = None
    statement = ""
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
                if found:
                    inside = True
                    expected = int(found.group(1))
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not statement.rstrip().endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if len(tokens) < 3 or tokens[0] != "-":
                raise ParseError(f"unparsed component line: {' '.join(tokens[:4])}")
            pairs.append((tokens[2], tokens[1]))
    if expected is None:
        raise ParseError("no COMPONENTS section")
    if len(pairs) != expected:
        raise ParseError(f"COMPONENTS says {expected}, {len(pairs)} read")
    return pairs


def count(pairs, macros):
    tally = {"RVT": 0, "LVT": 0, "SLVT": 0, "physical": 0, "macros": 0}
    unknown = set()
    for master, _ in pairs:
        if master in macros:
            tally["macros"] += 1
            continue
        match = CELL.match(master)
        if not match:
            unknown.add(master)
            continue
        if master.startswith(PHYSICAL):
            tally["physical"] += 1
        else:
            tally[FLAVOUR[match.group(1)]] += 1
    if unknown:
        raise ParseError("masters that are neither kit cells nor listed macros: " + " ".join(sorted(unknown)[:5]))
    tally["cells"] = tally["RVT"] + tally["LVT"] + tally["SLVT"]
    return tally


def read_level(path, top, macros):
    if path.endswith(".def"):
        return count(def_instances(path), macros)
    return count(verilog_instances(path, top), macros)


def share(tally):
    return 100.0 * tally["SLVT"] / tally["cells"] if tally["cells"] else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plane", required=True)
    parser.add_argument("--plane-top", default="cresset_plane")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-top", default="cresset")
    parser.add_argument("--planes", type=int, default=4)
    parser.add_argument("--macros", default="")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    macros = set(args.macros.split())

    lines = []
    verdict = None
    try:
        plane = read_level(args.plane, args.plane_top, macros)
        top = read_level(args.top, args.top_top, macros)
    except (OSError, ParseError) as error:
        verdict = f"FAIL vt: cannot read a netlist ({error})"
        plane = top = None

    if verdict is None:
        design = {key: top[key] + args.planes * plane[key] for key in ("RVT", "LVT", "SLVT", "cells")}
        if plane["cells"] == 0 or top["cells"] == 0:
            verdict = "FAIL vt: a level has no standard cells"
        lines.append(f"plane: {args.plane}")
        lines.append(f"top:   {args.top}")
        lines.append(f"whole design: the top's own cells plus {args.planes} x the plane's")
        lines.append("fill, decap and tap cells are left out; macros (plane, SRAMs) are not cells here")
        lines.append("")
        lines.append(f"{'level':<14}{'cells':>9}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'SLVT %':>9}{'left out':>10}{'macros':>8}")
        for name, tally in (("cresset_plane", plane), ("cresset", top)):
            lines.append(f"{name:<14}{tally['cells']:>9}{tally['RVT']:>9}{tally['LVT']:>9}{tally['SLVT']:>9}"
                         f"{share(tally):>9.2f}{tally['physical']:>10}{tally['macros']:>8}")
        lines.append(f"{'design':<14}{design['cells']:>9}{design['RVT']:>9}{design['LVT']:>9}{design['SLVT']:>9}"
                     f"{share(design):>9.2f}")
        lines.append("")
        over = [name for name, tally in (("plane", plane), ("top", top), ("design", design)) if share(tally) > args.limit]
        figures = f"SLVT plane {share(plane):.2f}%, top {share(top):.2f}%, design {share(design):.2f}%"
        if verdict is None and over:
            verdict = f"FAIL vt: {figures}; {', '.join(over)} over {args.limit:g}%"
        elif verdict is None:
            verdict = f"PASS vt: {figures} (limit {args.limit:g}%)"

    lines.append(verdict)
    with open(args.report, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
