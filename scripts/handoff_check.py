#!/usr/bin/env python3
"""Hand-off views against what they were built from: abstracts, timing models and written constraints."""

import argparse
import re
import sys

EDGES = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class ParseError(Exception):
    pass


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def item(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {self.name}: {text}")
        if not ok:
            self.failures += 1

    def close(self, subject):
        if self.failures:
            print(f"FAIL {self.name}: {subject}, {self.failures} item(s) failed")
            return 1
        print(f"PASS {self.name}: {subject}")
        return 0


def listed(names, most=5):
    names = sorted(names)
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return ", ".join(names[:most]) + more


# Abstracts

def read_lef(path):
    macro = {"pins": {}, "obs": set(), "size": None, "name": None}
    pin = None
    layer = None
    section = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.replace(";", " ; ").split()
            if not tokens or tokens[0].startswith("#"):
                continue
            word = tokens[0]
            try:
                if word == "MACRO":
                    if macro["name"] is not None:
                        raise ParseError(f"{path}:{number}: a second macro")
                    macro["name"] = tokens[1]
                elif word == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif word == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][tokens[1]] = pin
                    section = "pin"
                elif word == "OBS":
                    section = "obs"
                elif word == "DIRECTION" and section == "pin":
                    pin["direction"] = tokens[1]
                elif word == "USE" and section == "pin":
                    pin["use"] = tokens[1]
                elif word == "LAYER":
                    layer = tokens[1]
                    if section == "obs":
                        macro["obs"].add(layer)
                elif word == "RECT" and section == "pin":
                    values = [float(v) for v in tokens[1:5]]
                    pin["shapes"].append((layer, tuple(values)))
                elif word in ("POLYGON", "VIA") and section == "pin":
                    raise ParseError(f"{path}:{number}: {word} in a pin is not read")
                elif word == "END" and len(tokens) == 1 and section == "obs":
                    section = None
            except (IndexError, ValueError):
                raise ParseError(f"{path}:{number}: unparsed line") from None
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path} has no macro with a size")
    return macro


def def_statements(handle, end):
    """The statements of a DEF section, each as tokens, up to its END line."""
    tokens = []
    for line in handle:
        if line.startswith(end):
            return
        tokens += line.split()
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
    raise ParseError(f"no {end}")


def points(tokens, start):
    """Points of a DEF path from tokens[start], with '*' for the coordinate of the point before."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        x = found[-1][0] if values[0] == "*" and found else int(values[0])
        y = found[-1][1] if values[1] == "*" and found else int(values[1])
        if len(values) > 2:
            raise ParseError(f"path point with an extension: {' '.join(tokens[index:close + 1])}")
        found.append((x, y))
        index = close + 1
    return found, index


def read_def(path, supply_nets):
    design = {"units": None, "die": None, "pins": {}, "wires": []}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                values = [int(t) for t in tokens if t.lstrip("-").isdigit()]
                if len(values) != 4:
                    raise ParseError(f"{path}: DIEAREA is not a rectangle")
                design["die"] = tuple(values)
            elif tokens[0] == "PINS":
                for statement in def_statements(handle, "END PINS"):
                    read_def_pin(statement, design["pins"])
            elif tokens[0] == "SPECIALNETS":
                for statement in def_statements(handle, "END SPECIALNETS"):
                    if statement[1] in supply_nets:
                        design["wires"] += special_wires(statement)
    if design["units"] is None or design["die"] is None:
        raise ParseError(f"{path} has no units or die area")
    return design


def read_def_pin(tokens, pins):
    pin = {"net": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "shapes": []}
    pins[tokens[1]] = pin
    shapes = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif key == "USE":
            pin["use"] = tokens[index + 2]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            if shapes:
                raise ParseError(f"pin {tokens[1]}: a port without a placement")
        elif key == "LAYER":
            found, _ = points(tokens, index + 3)
            if len(found) != 2:
                raise ParseError(f"pin {tokens[1]}: unparsed layer shape")
            shapes.append((tokens[index + 2], found))
        elif key in ("PLACED", "FIXED", "COVER"):
            (origin,), after = points(tokens, index + 2)
            matrix = EDGES.get(tokens[after])
            if matrix is None:
                raise ParseError(f"pin {tokens[1]}: orientation {tokens[after]}")
            for layer, corners in shapes:
                placed = [(origin[0] + matrix[0] * x + matrix[1] * y, origin[1] + matrix[2] * x + matrix[3] * y)
                          for x, y in corners]
                xs = [p[0] for p in placed]
                ys = [p[1] for p in placed]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            shapes = []
        elif key in ("POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR", "ANTENNAPINGATEAREA"):
            raise ParseError(f"pin {tokens[1]}: {key} is not read")
        index += 2
    if shapes:
        raise ParseError(f"pin {tokens[1]}: a shape without a placement")


def special_wires(tokens):
    """(net, layer, rect) of each wire and rectangle of a special net; vias are left out."""
    net = tokens[1]
    wires = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "RECT" and tokens[index - 1] == "+":
            layer = tokens[index + 1]
            found, index = points(tokens, index + 2)
            if len(found) != 2:
                raise ParseError(f"net {net}: unparsed rectangle on {layer}")
            (x1, y1), (x2, y2) = found
            wires.append((net, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
            if word == "SHIELD":
                index += 1
            layer, width = tokens[index + 1], int(tokens[index + 2])
            index += 3
            while index < len(tokens) and tokens[index] == "+":
                index += 3 if tokens[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
            found, index = points(tokens, index)
            if len(found) == 2 and width > 0:
                (x1, y1), (x2, y2) = found
                half = width // 2
                if y1 == y2:
                    wires.append((net, layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                elif x1 == x2:
                    wires.append((net, layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                else:
                    raise ParseError(f"net {net}: a diagonal wire on {layer}")
            elif len(found) > 2:
                raise ParseError(f"net {net}: a wire of {len(found)} points on {layer}")
        else:
            index += 1
    return wires


def side(rect, width, height, tolerance):
    x1, y1, x2, y2 = rect
    sides = [name for name, touches in (("W", x1 <= tolerance), ("E", x2 >= width - tolerance),
                                        ("S", y1 <= tolerance), ("N", y2 >= height - tolerance)) if touches]
    return "".join(sides) or "inside"


def check_lef(args):
    report = Report("lef")
    try:
        macro = read_lef(args.lef)
        supply = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        design = read_def(args.def_file, supply)
    except (OSError, ParseError) as error:
        report.item(False, str(error))
        return report.close(f"{args.lef} not compared")
    scale = design["units"]
    die = design["die"]
    width, height = (die[2] - die[0]) / scale, (die[3] - die[1]) / scale
    tolerance = args.tolerance

    def microns(rect):
        return tuple(value / scale - offset for value, offset in zip(rect, (die[0] / scale, die[1] / scale) * 2))

    report.item(macro["name"] == args.macro, f"macro {macro['name']}, expected {args.macro}")
    report.item(abs(macro["size"][0] - width) <= tolerance and abs(macro["size"][1] - height) <= tolerance,
                f"size {macro['size'][0]} x {macro['size'][1]} um, die {width} x {height} um")

    # Signal pins: names, direction, layer, place and side
    lef_signals = {name for name, pin in macro["pins"].items() if name not in supply}
    def_signals = {name for name, pin in design["pins"].items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    missing, extra = def_signals - lef_signals, lef_signals - def_signals
    report.item(not missing and not extra,
                f"{len(lef_signals)} signal pins against {len(def_signals)} in the DEF"
                + (f"; missing {listed(missing)}" if missing else "") + (f"; not in the DEF {listed(extra)}" if extra else ""))
    moved, relayered, resided, redirected, off_edge = [], [], [], [], []
    sides = {}
    for name in sorted(lef_signals & def_signals):
        lef_pin, def_pin = macro["pins"][name], design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            redirected.append(name)
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, microns(rect)) for layer, rect in def_pin["shapes"])
        if [s[0] for s in lef_shapes] != [s[0] for s in def_shapes]:
            relayered.append(name)
            continue
        if any(max(abs(a - b) for a, b in zip(l[1], d[1])) > tolerance for l, d in zip(lef_shapes, def_shapes)):
            moved.append(name)
        lef_side = {side(rect, *macro["size"], tolerance) for _, rect in lef_shapes}
        def_side = {side(rect, width, height, tolerance) for _, rect in def_shapes}
        if lef_side != def_side:
            resided.append(name)
        if "inside" in lef_side:
            off_edge.append(name)
        for s in lef_side:
            sides[s] = sides.get(s, 0) + 1
    report.item(not redirected, f"direction of every pin as in the DEF" + (f"; differs: {listed(redirected)}" if redirected else ""))
    report.item(not relayered, f"layers of every pin as in the DEF" + (f"; differ: {listed(relayered)}" if relayered else ""))
    report.item(not moved, f"every pin within {tolerance} um of its DEF place" + (f"; moved: {listed(moved)}" if moved else ""))
    report.item(not resided and not off_edge,
                "every pin on the die edge of its DEF place (" + ", ".join(f"{s} {n}" for s, n in sorted(sides.items())) + ")"
                + (f"; other side: {listed(resided)}" if resided else "") + (f"; off the edge: {listed(off_edge)}" if off_edge else ""))

    # Supply pins on the named layers, against the DEF's supply pins there, else its straps
    for net in sorted(supply | set(args.supply_nets)):
        lef_pin = macro["pins"].get(net)
        if lef_pin is None:
            report.item(False, f"no supply pin {net}")
            continue
        lef_layers = {layer for layer, _ in lef_pin["shapes"]}
        report.item(lef_layers == set(args.supply_layers),
                    f"{net} on {' '.join(sorted(lef_layers))}, expected {' '.join(sorted(args.supply_layers))}")
        for layer in args.supply_layers:
            lef_rects = {tuple(round(v / tolerance) for v in rect) for l, rect in lef_pin["shapes"] if l == layer}
            def_pin = design["pins"].get(net)
            reference = [microns(rect) for l, rect in (def_pin["shapes"] if def_pin else []) if l == layer]
            source = "pins"
            if not reference:
                reference = [microns(rect) for n, l, rect in design["wires"] if n == net and l == layer]
                source = "straps"
            def_rects = {tuple(round(v / tolerance) for v in rect) for rect in reference}
            report.item(bool(def_rects) and lef_rects == def_rects,
                        f"{net} {layer}: {len(lef_rects)} shapes against {len(def_rects)} DEF {source}"
                        + (f", {len(lef_rects - def_rects)} not in the DEF and {len(def_rects - lef_rects)} missing"
                           if lef_rects != def_rects else ""))

    metals = {layer for layer in macro["obs"] if re.fullmatch(r"M\d+", layer)}
    report.item(metals == set(args.obs_layers),
                f"obstructions on {' '.join(sorted(metals, key=lambda l: int(l[1:])))}, expected {' '.join(args.obs_layers)}")
    return report.close(f"{args.lef} against {args.def_file}")


# Timing models

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, index):
    """A Liberty group from just after its '{': its attributes, and its subgroups as (kind, arguments, group)."""
    group = {"attributes": {}, "groups": []}
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return group, index + 1
        name = token
        if tokens[index + 1] == ":":
            group["attributes"][name] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                sub, index = parse_group(tokens, close + 2)
                group["groups"].append((name, arguments, sub))
            else:
                group["attributes"].setdefault(name, arguments)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            raise ParseError(f"unexpected '{token}' in a Liberty group")
    raise ParseError("Liberty file cut short")


def read_liberty(path):
    with open(path, encoding="utf-8") as handle:
        tokens = liberty_tokens(handle.read())
    if len(tokens) < 5 or tokens[0] != "library":
        raise ParseError(f"{path} is no Liberty library")
    library, _ = parse_group(tokens, tokens.index("{") + 1)
    templates = {}
    cells = []
    for kind, arguments, group in library["groups"]:
        if kind == "lu_table_template":
            templates[arguments[0]] = group["attributes"]
        elif kind == "cell":
            cells.append(group)
    if len(cells) != 1:
        raise ParseError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for kind, arguments, group in cells[0]["groups"]:
        if kind == "pin":
            pins[arguments[0]] = group
        elif kind == "bus":
            for sub_kind, sub_arguments, sub in group["groups"]:
                if sub_kind == "pin":
                    pins[sub_arguments[0]] = sub
    return templates, pins


def timing_groups(pin):
    return [group for kind, _, group in pin["groups"] if kind == "timing"]


def first_value(table, templates, variables):
    """The table's value at the first index of every axis, where the named variables start at 0."""
    _, arguments, group = table
    template = templates.get(arguments[0]) if arguments else None
    if arguments and arguments[0] != "scalar":
        if template is None:
            raise ParseError(f"table template {arguments[0]} not found")
        for axis in ("index_1", "index_2"):
            variable = template.get(f"variable_{axis[-1]}")
            index = group["attributes"].get(axis, template.get(axis))
            if variable in variables and index is not None:
                start = float(index[0].split(",")[0])
                if start != 0:
                    raise ParseError(f"{variable} of template {arguments[0]} starts at {start}, not 0")
    values = group["attributes"].get("values")
    if not values:
        raise ParseError("a table without values")
    return float(values[0].split(",")[0])


def arcs(pin):
    """{(timing_type, related_pin, early): timing group}; early marks a group with an sdf_cond."""
    found = {}
    for group in timing_groups(pin):
        attributes = group["attributes"]
        key = (attributes.get("timing_type", "combinational"), attributes.get("related_pin"), "sdf_cond" in attributes)
        found[key] = group
    return found


def sample(pins, most):
    """Ports whose model arcs name one clock pin, up to 'most' inputs and outputs a clock pin, spread over the names."""
    clocks = sorted(name for name, pin in pins.items() if pin["attributes"].get("clock") == "true")
    chosen = []
    for clock in clocks:
        inputs, outputs = [], []
        for name, pin in sorted(pins.items()):
            keys = arcs(pin).keys()
            related = {related for _, related, _ in keys}
            types = {kind for kind, _, _ in keys}
            if related != {clock}:
                continue
            if pin["attributes"].get("direction") == "input" and types == {"setup_rising", "hold_rising"}:
                inputs.append(name)
            elif pin["attributes"].get("direction") == "output" and types == {"rising_edge"}:
                outputs.append(name)
        for kind, names in (("input", inputs), ("output", outputs)):
            step = max(1, len(names) // most) if names else 1
            chosen += [(kind, name, clock) for name in names[::step][:most]]
    return chosen


def model_values(templates, pin, kind, clock):
    """{(measure, edge): value} at zero slews, and at no outside load for clock to output."""
    found = {}
    pin_arcs = arcs(pin)
    if kind == "input":
        for check in ("setup", "hold"):
            group = pin_arcs[(f"{check}_rising", clock, False)]
            for table in group["groups"]:
                if table[0] in ("rise_constraint", "fall_constraint"):
                    edge = table[0].split("_")[0]
                    found[(check, edge)] = first_value(table, templates, ("related_pin_transition", "constrained_pin_transition"))
    else:
        for early, measure in ((False, "late"), (True, "early")):
            group = pin_arcs.get(("rising_edge", clock, early))
            if group is None:
                continue
            for table in group["groups"]:
                if table[0] in ("cell_rise", "cell_fall"):
                    edge = table[0].split("_")[1]
                    found[(measure, edge)] = first_value(table, templates, ("input_net_transition",))
    return found


def lib_sample(args):
    try:
        _, pins = read_liberty(args.lib)
    except (OSError, ParseError) as error:
        print(f"FAIL lib: {error}")
        return 1
    chosen = sample(pins, args.most)
    if not chosen:
        print(f"FAIL lib: no port of {args.lib} has arcs of one clock pin to compare")
        return 1
    with open(args.request, "w", encoding="utf-8") as handle:
        for kind, name, clock in chosen:
            handle.write(f"{kind} {name} {clock}\n")
    return 0


def read_measured(path):
    measured = {}
    finished = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if tokens == ["done"]:
                finished = True
            elif len(tokens) == 4 and tokens[1] in ("setup", "hold", "late", "early") and tokens[2] in ("rise", "fall"):
                measured[(tokens[0], tokens[1], tokens[2])] = None if tokens[3] == "none" else float(tokens[3])
            elif tokens:
                raise ParseError(f"{path}:{number}: unparsed line")
    if not finished:
        raise ParseError(f"{path} is cut short")
    return measured


def lib_compare(args):
    report = Report("lib")
    try:
        templates, pins = read_liberty(args.lib)
        measured = read_measured(args.measured)
        with open(args.request, encoding="utf-8") as handle:
            request = [line.split() for line in handle if line.strip()]
    except (OSError, ParseError) as error:
        report.item(False, str(error))
        return report.close(f"{args.lib} not compared")
    if not request:
        report.item(False, "no port to compare")
    compared = 0
    worst = 0.0
    for kind, name, clock in request:
        try:
            values = model_values(templates, pins[name], kind, clock)
        except (KeyError, ParseError) as error:
            report.item(False, f"{name}: model arcs not read ({error})")
            continue
        expected = 4
        if len(values) != expected:
            report.item(False, f"{name}: {len(values)} of {expected} model values found")
        for (measure, edge), value in sorted(values.items()):
            routed = measured.get((name, measure, edge), "missing")
            label = f"{name} {measure} {edge} ({clock})"
            if routed == "missing" or routed is None:
                report.item(False, f"{label}: model {value:.2f} ps, no routed path")
                continue
            gap = abs(value - routed)
            limit = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(routed))
            worst = max(worst, gap)
            compared += 1
            if gap > limit:
                report.item(False, f"{label}: model {value:.2f} ps, routed {routed:.2f} ps, {gap:.2f} ps apart (limit {limit:.2f})")
            elif args.verbose:
                report.item(True, f"{label}: model {value:.2f} ps, routed {routed:.2f} ps")
    report.item(compared > 0, f"{compared} values of {len(request)} ports compared")
    return report.close(f"{args.lib} against the routed timing ({args.measured}), at most {worst:.2f} ps apart")


# Written constraints

# Names in braces, such as a register's pin with a '$' in it, are left out
# of the search for variables
FORBIDDEN = (("source command", r"^\s*source\b"), ("mean-arrival helper", r"at_mean_arrival|mean_clock_arrival|clock_arrival::"),
             ("environment variable", r"\benv\(|::env"), ("Tcl variable", r"\$"),
             ("condition, loop or procedure", r"^\s*(if|foreach|for|while|proc)\b"),
             ("port driver, which the level above supplies", r"^\s*(set_driving_cell|set_drive|set_input_transition)\b"))


def check_sdc(args):
    report = Report("sdc")
    try:
        with open(args.sdc, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.item(False, str(error))
        return report.close(f"{args.sdc} not read")
    head = [line for line in lines[:5] if line.startswith("#")]
    report.item(any("Generated" in line for line in head), "the head says that the file is generated and by what")
    for label, pattern in FORBIDDEN:
        hits = [number for number, line in enumerate(lines, 1)
                if not line.lstrip().startswith("#") and re.search(pattern, re.sub(r"\{[^{}]*\}", "", line))]
        report.item(not hits, f"no {label}" + (f"; lines {listed(map(str, hits))}" if hits else ""))
    try:
        with open(args.read_log, encoding="utf-8", errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        report.item(False, str(error))
        log = []
    marks = [number for number, line in enumerate(log) if line.startswith("handoff_sdc_read: reading")]
    done = any(line == "handoff_sdc_read: done" for line in log)
    report.item(bool(marks) and done, f"read back with the netlist alone ({args.read_log})")
    if marks:
        faults = [line.strip() for line in log[marks[0]:] if re.search(r"error|warning", line, re.I)]
        report.item(not faults, "read back without a warning or error" + (f"; {len(faults)}, first: {faults[0]}" if faults else ""))
    commands = {}
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#") and re.fullmatch(r"[a-z_]+", words[0]):
            commands[words[0]] = commands.get(words[0], 0) + 1
    for command in args.expect:
        report.item(commands.get(command, 0) > 0, f"{commands.get(command, 0)} {command}")
    return report.close(args.sdc)


# Chip-level reading of the timing models

def chip_paths(log):
    return [line.split(": ", 1)[1] for line in log if re.match(r"handoff_chip: (max|min) path ", line)]


def path_slack(path):
    return float(re.search(r"slack (-?[0-9.]+) ps$", path).group(1))


def check_chip(args):
    report = Report("chip")
    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        report.item(False, str(error))
        return report.close(f"{args.log} not read")
    report.item("handoff_chip: done" in log, f"the chip session ran to its end ({args.log})")
    if args.control_log:
        try:
            with open(args.control_log, encoding="utf-8", errors="replace") as handle:
                control = handle.read().splitlines()
        except OSError as error:
            control = []
            report.item(False, str(error))
        ended = "handoff_chip: done" in control
        report.item(ended, f"the same chip without the reset exceptions ran to its end ({args.control_log})")
        if ended:
            found = chip_paths(control)
            worst = min(found, key=path_slack) if found else "none"
            print(f"without the reset exceptions: {len(found)} timed paths from the reset ports, worst {worst}")
    faults = [line.strip() for line in log if re.search(r"\berror\b|warning", line, re.I)
              and "No common period" not in line]
    report.item(not faults, "read without an error or a warning other than unrelated periods"
                + (f"; {len(faults)}, first: {faults[0]}" if faults else ""))
    counts = [int(match.group(1)) for match in map(re.compile(r"handoff_chip: reset ports (\d+)$").match, log) if match]
    report.item(bool(counts) and counts[0] > 0, f"{counts[0] if counts else 'no'} reset ports reach the block")
    try:
        _, pins = read_liberty(args.lib)
    except (OSError, ParseError) as error:
        report.item(False, f"{args.lib} not read: {error}")
        pins = {}
    for name in sorted(pin for pin in pins if re.fullmatch(r"rst_\w+_n", pin)):
        checks = {}
        for group in timing_groups(pins[name]):
            attributes = group["attributes"]
            checks.setdefault(attributes.get("timing_type", "combinational"), set()).add(attributes.get("related_pin"))
        text = "; ".join(f"{kind} against {', '.join(sorted(clocks))}" for kind, clocks in sorted(checks.items()))
        print(f"model checks on {name}: {text or 'none'}")
    paths = chip_paths(log)
    totals = [int(match.group(1)) for match in map(re.compile(r"handoff_chip: paths from reset ports (\d+)$").match, log) if match]
    report.item(bool(totals) and totals[0] == len(paths), "every path counted was listed")
    report.item(not paths, f"{len(paths)} timed paths from the reset ports"
                + (f"; first: {paths[0]}" if paths else ""))
    for path in sorted(paths, key=path_slack)[:args.most]:
        print(f"  {path}")
    return report.close(args.lib)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    lef = sub.add_parser("lef", help="an abstract against the final DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--macro", required=True)
    lef.add_argument("--supply-layers", nargs="+", required=True)
    lef.add_argument("--supply-nets", nargs="*", default=["VDD", "VSS"])
    lef.add_argument("--obs-layers", nargs="+", required=True)
    lef.add_argument("--tolerance", type=float, default=0.005, help="um")
    pick = sub.add_parser("lib-sample", help="the ports of a timing model to compare")
    pick.add_argument("--lib", required=True)
    pick.add_argument("--request", required=True)
    pick.add_argument("--most", type=int, default=3, help="inputs and outputs a clock pin")
    compare = sub.add_parser("lib-compare", help="a timing model against the routed timing of its ports")
    compare.add_argument("--lib", required=True)
    compare.add_argument("--request", required=True)
    compare.add_argument("--measured", required=True)
    compare.add_argument("--tolerance-ps", type=float, default=2.0)
    compare.add_argument("--tolerance-pct", type=float, default=1.0)
    compare.add_argument("--verbose", action="store_true")
    chip = sub.add_parser("chip", help="no reset path in a chip-level reading of a timing model")
    chip.add_argument("--log", required=True, help="log of handoff_chip.tcl")
    chip.add_argument("--lib", required=True)
    chip.add_argument("--control-log", help="log of the same session without the exceptions")
    chip.add_argument("--most", type=int, default=20, help="paths listed")
    sdc = sub.add_parser("sdc", help="a written SDC stands alone")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--read-log", required=True, help="log of handoff_sdc_read.tcl")
    sdc.add_argument("--expect", nargs="*", default=["create_clock", "set_input_delay", "set_output_delay"])
    args = parser.parse_args()
    handlers = {"lef": check_lef, "lib-sample": lib_sample, "lib-compare": lib_compare, "chip": check_chip,
                "sdc": check_sdc}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
