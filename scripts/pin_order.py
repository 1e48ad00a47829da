#!/usr/bin/env python3
"""Pin order of each edge of the routed top, from its DEF."""

import argparse
import re
import sys
from pathlib import Path

# edge of each port group (Interface and behaviour, Top-level ports; Integration notes, Pin order)
EDGES = {
    "sample_data": "west", "sample_valid": "west",
    "decision_data": "east", "decision_valid": "east",
    "config_in_data": "south", "config_in_valid": "south", "config_in_ready": "south",
    "config_out_data": "south", "config_out_valid": "south", "config_out_ready": "south",
    "scan_en": "south", "scan_in": "south", "scan_out": "south", "rst_n": "south",
    "clk": "south",
}
CLOCK = "clk"

# pins are ordered south to north on the west and east edges, west to east on the others
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}


def orient(offset, orientation):
    """A pin shape's offset turned by the pin's orientation."""
    x, y = offset
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orientation not in turns:
        raise ValueError(f"orientation {orientation}")
    return turns[orientation]


def read_pins(path):
    """Die (x0, y0, x1, y1) in um and the signal pins with their layer and centre in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    begin = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    end = text.find("\nEND PINS", begin.end() if begin else 0)
    if not units or not die or not begin or end < 0:
        raise ValueError(f"{path}: no units, no rectangular die area or no PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    pins = []
    statements = [part for part in text[begin.end():end].split(";") if part.strip()]
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            raise ValueError(f"{path}: pin statement without a name: {statement.strip()[:60]}")
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if not layer or not place:
            raise ValueError(f"{path}: pin {name.group(1)} has no placed shape")
        lx0, ly0, lx1, ly1 = (int(value) for value in layer.groups()[1:])
        cx, cy = orient(((lx0 + lx1) / 2, (ly0 + ly1) / 2), place.group(3))
        pins.append({
            "pin": name.group(1).replace("\\", ""),
            "layer": layer.group(1),
            "x": (int(place.group(1)) + cx) / scale,
            "y": (int(place.group(2)) + cy) / scale,
            "direction": direction.group(1).lower() if direction else "",
        })
    if int(begin.group(1)) != len(statements):
        raise ValueError(f"{path}: PINS counts {begin.group(1)} pins and holds {len(statements)}")
    return (x0, y0, x1, y1), pins


def split_name(pin):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def groups(ordered):
    """Runs of one port's bits in consecutive order along an edge."""
    runs = []
    for pin in ordered:
        base, bit = split_name(pin["pin"])
        last = runs[-1] if runs else None
        if last and last["base"] == base and bit is not None and last["last_bit"] is not None \
                and abs(bit - last["last_bit"]) == 1 and (last["step"] in (0, bit - last["last_bit"])):
            last.update(step=bit - last["last_bit"], last_bit=bit, last=pin, count=last["count"] + 1)
        else:
            runs.append({"base": base, "first_bit": bit, "last_bit": bit, "step": 0,
                         "first": pin, "last": pin, "count": 1})
    return runs


def position(pin):
    return f"({pin['x']:.3f}, {pin['y']:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--out", required=True, help="folder for one file per edge")
    parser.add_argument("--run", default="", help="the layout run, for the files' header")
    parser.add_argument("--table", help="reStructuredText table of the groups")
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.layout)
    except (OSError, ValueError) as error:
        print(f"pin order: FAIL, {error}")
        return 1

    problems = []
    edges = {}
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
        base, pin["bit"] = split_name(pin["pin"])
        wanted = EDGES.get(base)
        if wanted is None:
            problems.append(f"{pin['pin']} belongs to no known port group")
        elif wanted != pin["edge"]:
            problems.append(f"{pin['pin']} is on the {pin['edge']} edge, its group belongs on the {wanted} edge")
        edges.setdefault(pin["edge"], []).append(pin)
    for base in EDGES:
        if not any(split_name(pin["pin"])[0] == base for pin in pins):
            problems.append(f"no pin of {base}")

    # the clock pin must be the south edge's westernmost pin, at the south-west corner
    south = sorted(edges.get("south", []), key=lambda pin: pin["x"])
    if south and south[0]["pin"] != CLOCK:
        problems.append(f"the south edge's westernmost pin is {south[0]['pin']}, not {CLOCK}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    x0, y0, x1, y1 = die
    source = f"{args.layout}{' (' + args.run + ')' if args.run else ''}"
    tables = []
    for edge, members in sorted(edges.items()):
        axis = ALONG[edge]
        ordered = sorted(members, key=lambda pin: (pin["y"], pin["x"]) if axis else (pin["x"], pin["y"]))
        lines = [
            f"# generated by scripts/pin_order.py from {source}",
            f"# {edge} edge of a die of ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um, "
            f"order {'south to north' if axis else 'west to east'}, centres in um",
            "order,pin,bit,direction,layer,x,y",
        ]
        for order, pin in enumerate(ordered, 1):
            base, bit = split_name(pin["pin"])
            lines.append(f"{order},{base},{'' if bit is None else bit},{pin['direction']},{pin['layer']},"
                         f"{pin['x']:.3f},{pin['y']:.3f}")
        (out / f"{edge}.csv").write_text("\n".join(lines) + "\n")
        print(f"pin order: {edge} edge, {len(ordered)} pins -> {out / (edge + '.csv')}")
        for run in groups(ordered):
            tables.append((edge, run))

    if args.table:
        rows = [("Edge", "Pins", "Bits", "Layer", "First pin (um)", "Last pin (um)")]
        for edge, run in tables:
            bits = "" if run["first_bit"] is None else (
                f"{run['first_bit']}" if run["count"] == 1 else f"{run['first_bit']} to {run['last_bit']}")
            layers = sorted({run["first"]["layer"], run["last"]["layer"]})
            rows.append((edge, f"``{run['base']}``", bits, ", ".join(layers), position(run["first"]),
                         "" if run["count"] == 1 else position(run["last"])))
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        rule = " ".join("=" * width for width in widths)
        text = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
        text += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
        text.append(rule)
        Path(args.table).write_text(f".. generated by scripts/pin_order.py from {source}\n\n" + "\n".join(text) + "\n")
        print(f"pin order: {len(tables)} groups -> {args.table}")

    for problem in problems:
        print(f"pin order: {problem}")
    if problems:
        print(f"pin order: FAIL, {len(problems)} problems in {args.layout}")
        return 1
    print(f"pin order: PASS, {len(pins)} signal pins on {len(edges)} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
