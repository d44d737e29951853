#!/usr/bin/env python3
"""One fault put into a good hand-off view, for selftest-handoff."""

import argparse
import re
import sys


def move_pin(source, target):
    text = open(source, encoding="utf-8").read()
    width = float(re.search(r"^\s*SIZE (\S+) BY", text, re.M).group(1))
    lines = text.split("\n")
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["RECT"] and pin and pin not in ("VDD", "VSS"):
            x1, y1, x2, y2 = (float(v) for v in words[1:5])
            # Along the pin's edge: up a west or east pin, right along the others
            upright = x1 <= 0.005 or x2 >= width - 0.005
            dx, dy = (0.0, 1.0) if upright else (1.0, 0.0)
            lines[number] = f"        RECT  {x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g} ;"
            open(target, "w", encoding="utf-8").write("\n".join(lines))
            return pin
    raise SystemExit(f"{source}: no signal pin with a rectangle")


def change_arc(source, target, request):
    wanted = None
    for line in open(request, encoding="utf-8"):
        kind, port, clock = line.split()
        if kind == "input":
            wanted = (port, clock)
            break
    if wanted is None:
        raise SystemExit(f"{request}: no input to change")
    port, clock = wanted
    text = open(source, encoding="utf-8").read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise SystemExit(f"{source}: no pin {port}")
    timing = start
    while True:
        timing = text.find("timing()", timing + 1)
        if timing < 0:
            raise SystemExit(f"{source}: no setup arc of {port} on {clock}")
        group = text[timing:text.find("timing()", timing + 1)]
        if f'related_pin : "{clock}"' in group and "timing_type : setup_rising" in group:
            break
    values = text.find("rise_constraint", timing)
    values = text.find('values("', values) + len('values("')
    end = re.search(r"[,\"]", text[values:]).start() + values
    changed = float(text[values:end]) + 25.0
    open(target, "w", encoding="utf-8").write(text[:values] + f"{changed:g}" + text[end:])
    return f"{port} setup rise ({clock})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef", "lib"],
                        help="lef moves the first signal pin 1 um along its edge and prints its name; lib raises the "
                             "first compared input's setup at zero slews by 25 ps and prints the arc")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--request", help="the check's port list, for lib")
    args = parser.parse_args()
    if args.kind == "lef":
        print(move_pin(args.source, args.target))
    else:
        print(change_arc(args.source, args.target, args.request))
    return 0


if __name__ == "__main__":
    sys.exit(main())
