"""Tables of hold cells by stage, end, class and scene, from the sessions
of scripts/hold_buffer_causes.tcl.

python3 scripts/hold_buffer_causes.py ends FOLDER
python3 scripts/hold_buffer_causes.py table FOLDER
"""

import collections
import os
import re
import sys

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")


BIN_LABELS = ("<-20", "-20", "-15", "-10", "-5", "0", "5", "10", "15", "20", "25", "30", ">=35")


def slack_bin(slack):
    if slack < -20:
        return "<-20"
    if slack >= 35:
        return ">=35"
    return str(int(5 * (slack // 5)))


def fail(message):
    print(f"FAIL hold-buffer-causes: {message}")
    sys.exit(1)


def read_rows(folder, name, width):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        fail(f"no {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != width:
                fail(f"{path}:{number}: {width} fields expected: {line}")
            rows.append(fields)
    return rows


def write_ends(folder):
    trace = read_rows(folder, "trace.txt", 6)
    if not trace:
        fail("no hold buffer found in the release database")
    ends = sorted({(kind, end) for _, kind, end, _, _, _ in trace})
    with open(os.path.join(folder, "ends.txt"), "w") as handle:
        for kind, end in ends:
            handle.write(f"{kind}\t{end}\n")
    print(f"hold-buffer-causes: {len(trace)} buffer-to-end links, {len(ends)} ends")


def read_slacks(folder, name):
    slacks = collections.defaultdict(dict)
    if name is None:
        return slacks
    for row in read_rows(folder, name, 7):
        end, scene, slack, start, start_clock, end_clock, cause = row
        if scene not in SCENES:
            fail(f"{name}: unknown scene {scene}")
        if slack == "unconstrained":
            continue
        slacks[end][scene] = (float(slack), start, start_clock, end_clock, cause)
    return slacks


def worst_end(ends, slacks, margin):
    """Worst timed path over a buffer's ends, and the scenes under margin."""
    worst = None
    scenes = set()
    for end in ends:
        for scene, entry in slacks.get(end, {}).items():
            if worst is None or entry[0] < worst[0]:
                worst = (entry[0], end, scene) + entry[1:]
            if margin is not None and entry[0] < margin:
                scenes.add(scene)
    return worst, scenes


def path_class(cause, start_clock, end_clock):
    if cause == "register_to_register":
        return f"register_to_register ({end_clock})"
    return cause


def port_group(start):
    """Port name without its bit index, for a table of port paths."""
    return re.sub(r"\[\d+\]$", "", start)


def cell_kind(master):
    return "delay cell" if master.startswith("HB") else "buffer"


def write_table(folder):
    margins = {
        "global route": float(os.environ["HOLD_CAUSES_GROUTE_MARGIN"]),
        "ECO": float(os.environ["HOLD_CAUSES_ECO_MARGIN"]),
    }
    masters = dict(read_rows(folder, "names_release.txt", 2))
    release = list(masters)
    if not release:
        fail("no hold buffer found in the release database")
    before_groute = {name for name, _ in read_rows(folder, "names_groute_before.txt", 2)}
    after_groute = {name for name, _ in read_rows(folder, "names_groute_after.txt", 2)}
    before_eco = {name for name, _ in read_rows(folder, "names_eco_before.txt", 2)}
    timing = {
        "global route": read_slacks(folder, "slacks_groute.txt"),
        "ECO": read_slacks(folder, "slacks_eco.txt"),
    }
    timing["placement or tree"] = timing["global route"]
    timing["port delay cells"] = timing["global route"]
    replayed = {
        "global route": read_slacks(folder, "slacks_groute_replayed.txt"),
        "ECO": read_slacks(folder, "slacks_eco_replayed.txt"),
        "placement or tree": read_slacks(folder, None),
        "port delay cells": read_slacks(folder, None),
    }

    ends_of = collections.defaultdict(list)
    for buffer, _, end, depth, kind, route in read_rows(folder, "trace.txt", 6):
        ends_of[buffer].append((end, int(depth), kind, route))

    buffers = {}
    for name in release:
        if name.startswith("port_buffer"):
            stage = "port delay cells"
        elif name not in before_eco:
            stage = "ECO"
        elif name in before_groute:
            stage = "placement or tree"
        elif name in after_groute:
            stage = "global route"
        else:
            fail(f"{name} first appears in the detailed route, which repairs no hold")
        if name not in ends_of:
            fail(f"{name} has no end in the trace")
        margin = margins.get(stage)
        ends = [end for end, _, _, _ in ends_of[name]]
        worst, scenes = worst_end(ends, timing[stage], margin)
        if worst is None:
            fail(f"{name} serves no end with a hold check in any scene ({', '.join(ends)})")
        later, later_scenes = worst_end(ends, replayed[stage], margin)
        slack, end, scene, start, start_clock, end_clock, cause = worst
        if margin is None:
            reason = "not timed here"
        elif scenes:
            reason = "under margin at the stage's start"
        elif later_scenes:
            reason = "under margin after the earlier repairs"
            end, start, start_clock, end_clock, cause = later[1], later[3], later[4], later[5], later[6]
        else:
            reason = "under margin in neither reading"
        buffers[name] = {
            "stage": stage,
            "kind": cell_kind(masters[name]),
            "class": path_class(cause, start_clock, end_clock),
            "scenes": "+".join(s for s in SCENES if s in scenes) or "none",
            "later_scenes": "+".join(s for s in SCENES if s in later_scenes) or "none",
            "later_slack": later[0] if later else None,
            "reason": reason,
            "slack": slack, "end": end, "scene": scene, "start": start,
            "ends": len(ends_of[name]),
            "logic": any(route == "logic" for _, _, _, route in ends_of[name]),
        }

    stages = ["port delay cells", "placement or tree", "global route", "ECO"]
    lines = []
    out = lines.append
    out(f"hold cells in the release database: {len(buffers)}")
    for stage in stages:
        kinds = collections.Counter(b["kind"] for b in buffers.values() if b["stage"] == stage)
        margin = margins.get(stage)
        note = f" (margin {margin:g} ps)" if margin is not None else ""
        out(f"  {stage}{note}: {sum(kinds.values())} "
            f"({kinds['buffer']} buffers, {kinds['delay cell']} delay cells)")
    out("")

    out("By class (each cell counted once, at the end with its worst slack)")
    out(f"{'stage':18} {'class':34} {'cells':>8} {'buffers':>8} {'delay':>6} {'ends':>6} "
        f"{'max/end':>8} {'worst_ps':>9}")
    for stage in stages:
        groups = collections.defaultdict(list)
        for b in buffers.values():
            if b["stage"] == stage:
                groups[b["class"]].append(b)
        for cls in sorted(groups, key=lambda c: -len(groups[c])):
            members = groups[cls]
            per_end = collections.Counter(b["end"] for b in members)
            delay = sum(1 for b in members if b["kind"] == "delay cell")
            out(f"{stage:18} {cls:34} {len(members):8d} {len(members) - delay:8d} {delay:6d} "
                f"{len(per_end):6d} {max(per_end.values()):8d} {min(b['slack'] for b in members):9.1f}")
    out("")

    out("By reading: under the stage's margin at its start, or only after the")
    out("repairs that run ahead of its hold repair (replayed), or in neither")
    out(f"{'stage':18} {'reason':40} {'buffers':>8} {'ends':>6}")
    for stage in stages:
        counts = collections.Counter(b["reason"] for b in buffers.values() if b["stage"] == stage)
        for reason, count in counts.most_common():
            ends = {b["end"] for b in buffers.values() if b["stage"] == stage and b["reason"] == reason}
            out(f"{stage:18} {reason:40} {count:8d} {len(ends):6d}")
    out("")

    out("By reading and class")
    out(f"{'stage':18} {'reason':40} {'class':34} {'buffers':>8}")
    for stage in stages[2:]:
        counts = collections.Counter((b["reason"], b["class"]) for b in buffers.values()
                                     if b["stage"] == stage)
        for (reason, cls), count in sorted(counts.items()):
            out(f"{stage:18} {reason:40} {cls:34} {count:8d}")
    out("")

    out("By scenes under the stage's margin (union over a buffer's ends)")
    out(f"{'stage':18} {'at the stage start':44} {'after earlier repairs':44} {'buffers':>8}")
    for stage in stages[2:]:
        counts = collections.Counter((b["scenes"], b["later_scenes"]) for b in buffers.values()
                                     if b["stage"] == stage)
        for (scenes, later), count in counts.most_common():
            out(f"{stage:18} {scenes:44} {later:44} {count:8d}")
    out("")

    out("Slack at the stage's start of the buffers' worst ends, in 5 ps bins")
    out(f"{'stage':18} " + " ".join(f"{label:>7}" for label in BIN_LABELS))
    for stage in stages[2:]:
        bins = collections.Counter(slack_bin(b["slack"]) for b in buffers.values() if b["stage"] == stage)
        out(f"{stage:18} " + " ".join(f"{bins[label]:7d}" for label in BIN_LABELS))
    out("")

    out("By class and scene of the worst slack (the scene that asked most)")
    out(f"{'stage':18} {'class':34} {'scene':11} {'buffers':>8}")
    for stage in stages[2:]:
        counts = collections.Counter((b["class"], b["scene"]) for b in buffers.values()
                                     if b["stage"] == stage)
        for (cls, scene), count in sorted(counts.items(), key=lambda item: -item[1]):
            out(f"{stage:18} {cls:34} {scene:11} {count:8d}")
    out("")

    out("Port paths by port (start or end), worst slack at the stage's start per scene")
    out(f"{'stage':18} {'port':20} {'buffers':>8} {'ends':>6} " + " ".join(f"{s:>10}" for s in SCENES))
    for stage in stages[2:]:
        groups = collections.defaultdict(list)
        for b in buffers.values():
            if b["stage"] == stage and b["class"] == "port":
                port = b["start"] if "/" not in b["start"] else b["end"]
                groups[port_group(port)].append(b)
        for port in sorted(groups, key=lambda p: -len(groups[p])):
            members = groups[port]
            ends = {b["end"] for b in members}
            worst = []
            for scene in SCENES:
                values = [timing[stage][e][scene][0] for e in ends if scene in timing[stage].get(e, {})]
                worst.append(f"{min(values):10.1f}" if values else f"{'-':>10}")
            out(f"{stage:18} {port:20} {len(members):8d} {len(ends):6d} " + " ".join(worst))
    out("")

    fresh = read_slacks(folder, "slacks_groute_fresh.txt")
    differences = [abs(fresh[end][scene][0] - entry[0])
                   for end, scenes in timing["global route"].items()
                   for scene, entry in scenes.items() if scene in fresh.get(end, {})]
    out(f"global route replayed from the tree's database: hold of {len(differences)} end-scene pairs "
        f"within {max(differences):.2f} ps of the saved database's reading")
    out("")

    per_end = collections.defaultdict(collections.Counter)
    for b in buffers.values():
        per_end[b["end"]][b["stage"]] += 1
    both = [end for end, c in per_end.items() if c["global route"] and c["ECO"]]
    out(f"ends with buffers of both the global route and the ECO: {len(both)} "
        f"({sum(per_end[e]['global route'] for e in both)} and "
        f"{sum(per_end[e]['ECO'] for e in both)} buffers)")
    out(f"buffers that serve more than one end: "
        f"{sum(1 for b in buffers.values() if b['ends'] > 1)}; "
        f"reached through other logic: {sum(1 for b in buffers.values() if b['logic'])}")
    out("")

    out("Ends with the most buffers, worst slack at the stage's start and after the earlier repairs")
    out(f"{'end':52} {'groute':>6} {'eco':>4} {'class':28} {'start_ps':>8} {'then_ps':>8} {'scene':10} start")
    repaired = [e for e in per_end if per_end[e]["global route"] + per_end[e]["ECO"] > 0]
    ranked = sorted(repaired, key=lambda e: -(per_end[e]["global route"] + per_end[e]["ECO"]))[:15]
    for end in ranked:
        b = next(b for b in buffers.values() if b["end"] == end)
        then = "-" if b["later_slack"] is None else f"{b['later_slack']:.1f}"
        out(f"{end:52} {per_end[end]['global route']:6d} {per_end[end]['ECO']:4d} "
            f"{b['class']:28} {b['slack']:8.1f} {then:>8} {b['scene']:10} {b['start']}")
    out("")
    out("Replayed repairs: cells that the hold repair added in this session, by")
    out("whether any of their ends was under the margin as it started")
    out(f"{'stage':18} {'ends under margin':>17} {'cells':>8} {'on such ends':>13} {'on others':>10}")
    for stage, name in (("global route", "groute"), ("ECO", "eco")):
        under = {end.replace("\\", "") for end, _, _ in read_rows(folder, f"replay_under_{name}.txt", 3)}
        served = collections.defaultdict(set)
        for buffer, _, end, _, _, _ in read_rows(folder, f"replay_trace_{name}.txt", 6):
            served[buffer].add(end.replace("\\", ""))
        hit = sum(1 for ends in served.values() if ends & under)
        out(f"{stage:18} {len(under):17d} {len(served):8d} {hit:13d} {len(served) - hit:10d}")
    out("")

    out("Replayed repairs against the stage: cells in the release database by stage,")
    out("and those of the replay's setup repair (its own hold step) and hold repair")
    out(f"{'stage':18} {'release':>8} {'replay':>8} {'setup':>6} {'hold':>6} {'same names':>11}")
    for stage, name in (("global route", "groute"), ("ECO", "eco")):
        placed = {n for n, b in buffers.items() if b["stage"] == stage}
        by_setup = {n for n, _ in read_rows(folder, f"replay_setup_{name}.txt", 2)}
        by_hold = {row[0] for row in read_rows(folder, f"replay_trace_{name}.txt", 6)}
        replay = by_setup | by_hold
        out(f"{stage:18} {len(placed):8d} {len(replay):8d} {len(by_setup):6d} {len(by_hold):6d} "
            f"{len(placed & replay):11d}")

    path_file = os.path.join(folder, "path.txt")
    if os.path.exists(path_file):
        path = read_rows(folder, "path.txt", 2)
        on_path = [value for key, value in path if key == "buffer"]
        slack = next(value for key, value in path if key == "slack")
        out("")
        out(f"Hold and port buffers on the named setup path (func_slow, release database, "
            f"slack {slack} ps): {len(on_path)}")
        for name in on_path:
            if name not in buffers:
                out(f"  {name:12} port buffer of the tree stage, not a hold cell")
                continue
            b = buffers[name]
            later = "-" if b["later_slack"] is None else f"{b['later_slack']:.1f}"
            out(f"  {name:12} {b['stage']:13} end {b['end']} from {b['start']}: {b['slack']:.1f} ps "
                f"({b['scene']}) at the stage's start, {later} ps after the earlier repairs; "
                f"scenes under margin {b['scenes']}, then {b['later_scenes']}")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("ends", "table"):
        fail("usage: hold_buffer_causes.py ends|table FOLDER")
    if sys.argv[1] == "ends":
        write_ends(sys.argv[2])
    else:
        write_table(sys.argv[2])
