#!/usr/bin/env python3
"""Draw a trial global route's congestion over a level's outline and memories."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = {}
    macros = []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(
            r"- \S+ (fakeregfile_\w+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        macros.append((master, int(x) / units, int(y) / units, orient))
    return die, macros


def macro_size(lef_paths, master):
    for path in lef_paths:
        text = open(path).read()
        found = re.search(r"MACRO " + master + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    sys.exit(f"congestion_map: no size for {master} in the LEFs given")


def read_congestion(path):
    cells = defaultdict(lambda: [0, 0])
    pattern = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?congestion:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    count = 0
    for direction, over, x0, y0, x1, y1 in pattern.findall(open(path).read()):
        key = (float(x0), float(y0), float(x1), float(y1))
        cells[key][0 if direction == "Horizontal" else 1] += int(over)
        count += 1
    if "violation type" in open(path).read() and count == 0:
        sys.exit("congestion_map: the report has violations in a form this script does not read")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    cells = read_congestion(args.congestion)
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = [[(16, 16, 16)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int((x0 - die[0]) * scale)), min(width, int((x1 - die[0]) * scale) + 1)):
                image[row][column] = colour

    # memories in grey, under the congestion
    for master, x, y, orient in macros:
        size_x, size_y = macro_size(args.lef, master)
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        paint(x, y, x + size_x, y + size_y, (90, 90, 90))

    # horizontal overflow in red, vertical in green, brighter with more tracks
    worst = max([max(v) for v in cells.values()] + [1])
    for (x0, y0, x1, y1), (horizontal, vertical) in cells.items():
        red = 80 + int(175 * horizontal / worst) if horizontal else 0
        green = 80 + int(175 * vertical / worst) if vertical else 0
        paint(x0, y0, x1, y1, (red, green, 40 if red or green else 16))

    ppm = args.output + ".ppm"
    with open(ppm, "wb") as out:
        out.write(f"P6 {width} {height} 255\n".encode())
        for row in image:
            out.write(bytes(channel for pixel in row for channel in pixel))
    subprocess.run(["convert", ppm, args.output], check=True)
    subprocess.run(["rm", "-f", ppm], check=True)
    print(f"{len(cells)} congested gcells, worst {worst} tracks over, {len(macros)} macros")


if __name__ == "__main__":
    main()
