#!/usr/bin/env python3
"""Latency report from the testbench's logs: latency.py --report OUT LOG..."""

import argparse
import re
import sys

LINE = re.compile(r"^LATENCY skew_words=(\d+) late_lane=(\d+) seed=(\d+) cells=(\d+) worst_ps=(\S+) "
                  r"worst_cycles=(\S+) skew_ps=(\S+) margin_ps=(\S+) errors=(\d+)$")
CORE_PS = 914.286


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    lines = [f"Lane pin to cell_word latency of {args.netlist}, in the simulator with the kit's cell models",
             "and no wire or cell delays. Each core word is timed from the lane clock edge that takes the",
             "earlier of its two lane words to the core clock edge that launches it on cell_word. The bound",
             "is 12 core cycles plus the time by which the later lane word came after the earlier one.",
             "Stimulus (tests/latency/latency_tb.sv): 80 cells of random words with format code 0x5C, a marker",
             "on both lanes every fourth cell, lane 0 at -100 ppm and lane 1 at +100 ppm, a word every 1281 ps",
             "on each lane, and one lane held back by the given number of words for the whole run.",
             "Without delays each synchronizer passes a pointer at the first core edge after it changes, so",
             "silicon can take up to one core cycle more per crossing than these figures.",
             "",
             f"{'skewed lane':<12}{'skew words':>11}{'seed':>6}{'cells':>7}{'worst ps':>10}{'cycles':>8}"
             f"{'skew ps':>9}{'margin ps':>10}{'errors':>8}"]
    faults = []
    worst = None
    most_skew = 0.0
    for log in args.logs:
        try:
            text = open(log, encoding="utf-8", errors="replace").read()
        except OSError as error:
            faults.append(f"no log {log} ({error})")
            continue
        found = [LINE.match(line) for line in text.splitlines() if line.startswith("LATENCY")]
        if len(found) != 1 or found[0] is None:
            faults.append(f"{log} has no result line")
            continue
        skew, lane, seed, cells, worst_ps, cycles, skew_ps, margin, errors = found[0].groups()
        lines.append(f"{('lane ' + lane) if int(skew) else 'none':<12}{skew:>11}{seed:>6}{cells:>7}{float(worst_ps):>10.1f}"
                     f"{float(cycles):>8.2f}{float(skew_ps):>9.1f}{float(margin):>10.1f}{errors:>8}")
        if "PASS latency_tb" not in text or int(errors) > 0:
            faults.append(f"{log}: {errors} errors")
        else:
            most_skew = max(most_skew, float(skew_ps))
            if worst is None or float(margin) < worst[0]:
                worst = (float(margin), float(worst_ps), float(skew_ps))
    lines.append("")
    for log in args.logs:
        lines.append(f"log: {log}")
    if not faults and worst is None:
        faults.append("no run finished")
    if faults:
        verdict = "FAIL latency: " + "; ".join(faults[:4])
    else:
        margin = worst[0]
        verdict = (f"PASS latency: worst {(12 * CORE_PS - margin) / CORE_PS:.2f} core cycles after the later lane word "
                   f"(bound 12), {margin:.1f} ps to spare, with up to {most_skew:.1f} ps of skew absorbed")
    lines.append(verdict)
    with open(args.report, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
