#!/usr/bin/env python3
"""Map of the static drop of both rails from sign-off IR runs.

Reads VDD.voltage.csv and VSS.voltage.csv of each run folder given (the ir
folder of a sign-off run), draws the worst drop of every square micron of the
die in colour, VDD above VSS and the runs side by side, and writes a PNG.

usage: ir_map.py OUT.png LABEL=RUN_IR_FOLDER [LABEL=RUN_IR_FOLDER ...]
"""
import csv
from math import cos, pi, sin
import re
import subprocess
import sys
import tempfile

DIE = tuple(float(v) for v in re.search(r"FLOORPLAN_DIE := (\S+) (\S+)", open("flow/cresset.mk").read()).groups())
SUPPLY = 0.7
LIMIT_MV = 1000 * SUPPLY * 0.02
GAP = 12
TOP = 22
FONT = "DejaVu-Sans"


def colour(mv):
    if mv is None:
        return (235, 235, 235)
    if mv > LIMIT_MV:
        return (200, 0, 200)
    t = mv / LIMIT_MV
    stops = [(0.0, (30, 40, 160)), (0.35, (0, 170, 200)), (0.6, (80, 200, 60)),
             (0.8, (250, 210, 0)), (1.0, (220, 30, 20))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            share = (t - t0) / (t1 - t0)
            return tuple(round(a + share * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def read_drops(folder, net):
    width, height = int(DIE[0]) + 1, int(DIE[1]) + 1
    grid = [[None] * width for _ in range(height)]
    worst = (0.0, "", 0.0, 0.0)
    with open("%s/%s.voltage.csv" % (folder, net)) as f:
        rows = list(csv.DictReader(f))
    if not rows:
        sys.exit("FAIL: %s/%s.voltage.csv has no rows" % (folder, net))
    for row in rows:
        volts = float(row["Voltage"])
        mv = 1000 * (SUPPLY - volts if net == "VDD" else volts)
        x, y = float(row["X location"]), float(row["Y location"])
        col, line = int(x), height - 1 - int(y)
        if not (0 <= col < width and 0 <= line < height):
            sys.exit("FAIL: %s at (%.3f, %.3f) lies outside the die" % (row["Instance"], x, y))
        # A macro has one point, drawn larger so that it shows
        name = row["Instance"]
        size = 2 if name.endswith("u_macro") or re.fullmatch(r"u_plane\d+", name) else 0
        for dl in range(-size, size + 1):
            for dc in range(-size, size + 1):
                y_pixel, x_pixel = line + dl, col + dc
                if 0 <= y_pixel < height and 0 <= x_pixel < width:
                    old = grid[y_pixel][x_pixel]
                    grid[y_pixel][x_pixel] = mv if old is None else max(old, mv)
        if mv > worst[0]:
            worst = (mv, row["Instance"], x, y)
    return grid, worst


def main():
    if len(sys.argv) < 3 or any("=" not in arg for arg in sys.argv[2:]):
        sys.exit(__doc__)
    out = sys.argv[1]
    runs = [arg.split("=", 1) for arg in sys.argv[2:]]
    panel_width, panel_height = int(DIE[0]) + 1, int(DIE[1]) + 1
    width = len(runs) * panel_width + (len(runs) + 1) * GAP
    height = 2 * (panel_height + TOP) + GAP + 40
    image = [[(255, 255, 255)] * width for _ in range(height)]
    labels = []
    for i, (label, folder) in enumerate(runs):
        for j, net in enumerate(("VDD", "VSS")):
            grid, worst = read_drops(folder, net)
            x0 = GAP + i * (panel_width + GAP)
            y0 = TOP + j * (panel_height + TOP)
            for line in range(panel_height):
                for col in range(panel_width):
                    image[y0 + line][x0 + col] = colour(grid[line][col])
            # Ring around the worst point
            cx, cy = x0 + int(worst[2]), y0 + panel_height - 1 - int(worst[3])
            for step in range(72):
                for radius in (6, 7):
                    px = cx + round(radius * cos(step * pi / 36))
                    py = cy + round(radius * sin(step * pi / 36))
                    if x0 <= px < x0 + panel_width and y0 <= py < y0 + panel_height:
                        image[py][px] = (0, 0, 0)
            labels.append((x0, y0 - 6, "%s, %s: worst %.1f mV (%.2f%%) at (%.1f, %.1f)"
                           % (label, net, worst[0], worst[0] / (10 * SUPPLY), worst[2], worst[3])))
    # Colour scale from 0 to the 2.0% limit, and over it
    scale_y = height - 30
    for k in range(300):
        c = colour(LIMIT_MV * k / 299)
        for dy in range(10):
            image[scale_y + dy][GAP + k] = c
    for k in range(20):
        for dy in range(10):
            image[scale_y + dy][GAP + 310 + k] = colour(LIMIT_MV + 1)
    labels.append((GAP, scale_y + 24, "0"))
    labels.append((GAP + 270, scale_y + 24, "14 mV"))
    labels.append((GAP + 340, scale_y + 10, "over 14 mV (2.0%). Grey: no cell. Ring: worst point. Squares: SRAMs, planes"))

    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(b"P6 %d %d 255\n" % (width, height))
        raw.write(bytes(v for line in image for pixel in line for v in pixel))
        raw.flush()
        command = ["magick", raw.name, "-font", FONT, "-pointsize", "12", "-fill", "black"]
        for x, y, text in labels:
            command += ["-annotate", "+%d+%d" % (x, y), text]
        command += ["-colors", "64", out]
        subprocess.run(command, check=True)
    print("wrote %s" % out)


if __name__ == "__main__":
    main()
