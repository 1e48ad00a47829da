#!/usr/bin/env python3
"""Write the top's supply feed points under its bumps into its sign-off configuration.

Bumps stand on a square grid, VDD and VSS alternating like a chessboard, each column
moved onto the pair of VDD and VSS straps nearest its grid line. Each bump feeds the
M9 straps of its own net that pass under its pad, at points spaced along the strap. The points are written between two marker lines of the configuration.
"""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# bump feed points, written by scripts/bump_sources.py from the routed DEF"
END = "# end of bump feed points"


def fail(message):
    sys.exit(f"bump_sources: {message}")


def die_side(def_path):
    """Side of the square die of a DEF, in um."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not area:
        fail(f"{def_path}: no UNITS or rectangular DIEAREA")
    x1, y1, x2, y2 = (int(value) for value in area.groups())
    if x2 - x1 != y2 - y1:
        fail(f"{def_path}: the die is not square")
    return (x2 - x1) / float(units.group(1))


def straps(def_path, layer):
    """x centre (um) and y extent of every vertical stripe of VDD and VSS on the layer."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not units or not special:
        fail(f"{def_path}: no UNITS or SPECIALNETS")
    scale = float(units.group(1))
    found = {"VDD": [], "VSS": []}
    net = None
    stripe = re.compile(r"\b" + layer + r"\s+(\d+)\s+\+ SHAPE STRIPE \(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    for line in special.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        found_stripe = stripe.search(line)
        if not found_stripe or net not in found:
            continue
        x1, y1 = int(found_stripe.group(2)), int(found_stripe.group(3))
        x2 = x1 if found_stripe.group(4) == "*" else int(found_stripe.group(4))
        y2 = y1 if found_stripe.group(5) == "*" else int(found_stripe.group(5))
        if x1 == x2:
            found[net].append((x1 / scale, min(y1, y2) / scale, max(y1, y2) / scale))
    for name, wires in found.items():
        if not wires:
            fail(f"{def_path}: no vertical {layer} stripes on {name}")
    return found


def feed_points(found, die, pitch, size, step, layer):
    points = {"VDD": [], "VSS": []}
    count = int(die // pitch)
    # the array is centred on the die
    margin = (die - count * pitch) / 2
    # a bump column sits over the VDD and VSS pair of straps nearest its grid line
    pairs = []
    for x, _, _ in found["VDD"]:
        partner = min(found["VSS"], key=lambda wire: abs(wire[0] - x))[0]
        pairs.append((x + partner) / 2)
    for column in range(count):
        nominal = margin + pitch / 2 + column * pitch
        centre_x = min(pairs, key=lambda centre: abs(centre - nominal))
        for row in range(count):
            centre_y = margin + pitch / 2 + row * pitch
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [wire for wire in found[net] if abs(wire[0] - centre_x) <= size / 2]
            if not under:
                fail(f"no {net} strap under the bump at ({centre_x}, {centre_y})")
            for x, low, high in under:
                offset = -size / 2
                while offset <= size / 2 + 1e-9:
                    y = centre_y + offset
                    if low <= y <= high:
                        points[net].append((layer, round(x, 3), round(y, 3)))
                    offset += step
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--size", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    points = feed_points(straps(args.def_path, args.layer), die_side(args.def_path), args.pitch, args.size, args.step, args.layer)
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)

    config = Path(args.config)
    text = config.read_text()
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            fail(f"{config}: no end marker")
        text = head + "\n".join(lines) + rest.split(END, 1)[1]
    else:
        if "\n[power]\n" not in text:
            fail(f"{config}: no [power] table to write into")
        text = text.replace("\n[power]\n", "\n[power]\n" + "\n".join(lines) + "\n", 1)
    config.write_text(text)
    print(f"{config}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
