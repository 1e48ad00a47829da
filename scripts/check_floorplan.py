#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

# starting utilization (cells and macros over the core) and what placement
# may add or leave out before the outline counts as wrong
UTILIZATION = {"luteq_eq_wide": 63.0, "luteq_eq_tall": 63.0, "luteq_upd": 56.0}
UTILIZATION_BELOW = 8.0
UTILIZATION_ABOVE = 10.0

TOP_LAYER = {"luteq_eq_wide": "M5", "luteq_eq_tall": "M5", "luteq_upd": "M6", "luteq": "M7"}
SUPPLY_PIN_LAYER = {"luteq_eq_wide": "M5", "luteq_eq_tall": "M5", "luteq_upd": "M6"}
LOWEST_LAYER = "M2"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# clear space in front of a macro's pin edge, in um, toward the next macro
# and toward the die edge; the macro placer may move each copy by up to 8
# sites (0.43 um) to put its pins on tracks, which every figure allows for
# once a copy
#   tall: A faces B's back across the 3.24 um pin strip and a 1.08 um row
#   halo on either side (5.4 - 2 x 0.43 = 4.5), B faces the logic strip
#   from 1.08 + 2 x 8.36 + 5.4 = 23.2 um to the inner edge at 53.5 um
#   (30.3 - 0.43 = 29.8)
#   wide: pairs of 2 x 8.36 um at two slice pitches of 18.65 um leave 20.58
#   um between pairs (less 2 x 0.43 = 19.7) and 10.29 um at each end (9.8)
PIN_CLEARANCE = {"luteq_eq_wide": (19.7, 9.8), "luteq_eq_tall": (4.5, 29.8), "luteq_upd": (4.0, 4.0)}
MACRO_PLACER_STEPS = 8

CHANNEL_LIMIT = 12.0
SCAN_ENABLE_FANOUT = 64

# arm sides of the two equalizer outlines
ARM_SIDES = {
    "luteq_eq_wide": {"inner": "N", "outer": "S", "far": "E"},
    "luteq_eq_tall": {"inner": "E", "outer": "W", "far": "S"},
}
EQ_PINS = [
    ("inner", ["update_*", "refresh_*", "clk", "boundary_prev_in*", "boundary_first_out*"]),
    ("far", ["boundary_last_out*", "boundary_next_in*"]),
    ("samples", ["window_data*", "frame_advance", "tap_apply", "decision_*", "reg_*",
                 "rst_n", "eq_index*", "scan_*"]),
]

# samples, decisions and control enter on the long edge that has no memory
# between it and the logic: the tall columns stand at the outer edge, the
# wide pairs at the inner edge
SAMPLE_SIDE = {"luteq_eq_tall": "inner", "luteq_eq_wide": "outer"}
MEMORY_SIDE = {"luteq_eq_tall": "outer", "luteq_eq_wide": "inner"}

# start of the boundary pins, in um: from the slice 0 end along the inner
# edge, and from the outer edge along the far end; the far end of one
# outline faces the inner edge of the next beside its slice 0, so the two
# offsets are swapped between the outlines, and at 30 um the tall outline's
# far pins stand past both columns (23.2 um) in front of the logic strip
BOUNDARY_OFFSET = {"luteq_eq_tall": (5.4, 30.0), "luteq_eq_wide": (30.0, 5.4)}
BOUNDARY_PINS = 16
BOUNDARY_BITS = 4
# the pin spreader put the tall outline's near pins up to 0.7 um before
# their span (run pin_keepout), among the update pins of slice 0
BOUNDARY_SLACK = 1.0
UPD_ARM_EDGE = ["W", "S", "E", "N"]
TOP_PINS = [
    ("W", ["sample_*"]),
    ("E", ["decision_*"]),
    ("S", ["config_*", "scan_*", "rst_n", "clk"]),
]
CLOCK_CORNER_DISTANCE = 5.0

FLIPPED = {"N": False, "S": True, "FN": True, "FS": False,
           "W": None, "E": None, "FW": None, "FE": None}

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SCAN_CHAINS", "PLATFORM_DIR",
            "PIN_LAYER_NORTH_SOUTH", "PIN_PITCH_TRACKS"]


class Result:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def flow_settings(level, flow_home):
    config = os.path.join("flow", level, "config.mk")
    command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}"] + [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    return settings


def read_lefs(paths):
    masters = {}
    pitches = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if not name and words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif not name and layer and words[0] == "PITCH":
                    pitches.setdefault(layer, float(words[1]))
                elif not name and words[0] == "END" and words[1:] == [layer]:
                    layer = None
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and not pin:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = []
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del masters[name]["pins"][pin]
                    pin = "supply"
                elif name and pin and pin != "supply" and words[0] == "RECT":
                    masters[name]["pins"][pin].append(tuple(float(w) for w in words[1:5]))
                elif name and pin and words[0] == "END" and len(words) > 1:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, pitches


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = box
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        name, _, x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((name, int(x), int(y), int(count) * int(step)))
        design["site_width"] = int(step)
    heights = sorted({row[2] for row in design["rows"]})
    design["row_height"] = min(b - a for a, b in zip(heights, heights[1:]))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        else:
            design["components"][name] = (master, "UNPLACED", 0, 0, "N")
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, net, rest = match.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.S | re.M):
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    return design


def core_box(design):
    rows = design["rows"]
    return (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] for r in rows))


def component_box(design, masters, name):
    master, _, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    units = design["units"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def pin_edge(design, name):
    pin = design["pins"][name]
    if not pin["place"] or not pin["layers"]:
        return None, None, None
    x, y = pin["place"]
    layer, x0, y0, x1, y1 = pin["layers"][0]
    left, low, right, high = x + int(x0), y + int(y0), x + int(x1), y + int(y1)
    die = design["die"]
    if left <= die[0]:
        return "W", (low + high) / 2, layer
    if right >= die[2]:
        return "E", (low + high) / 2, layer
    if low <= die[1]:
        return "S", (left + right) / 2, layer
    if high >= die[3]:
        return "N", (left + right) / 2, layer
    return None, None, layer


def bit_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_utilization(result, level, design, masters):
    core = core_box(design)
    units = design["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    area = 0.0
    for master, *_ in design["components"].values():
        if masters[master]["class"].startswith("CORE SPACER"):
            continue
        width, height = masters[master]["size"]
        area += width * height
    utilization = 100.0 * area / core_area
    if level in UTILIZATION:
        target = UTILIZATION[level]
        ok = target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE
        result.check(ok, "utilization", f"{utilization:.1f}% against a start of {target:.0f}% "
                     f"(allowed {target - UTILIZATION_BELOW:.0f} to {target + UTILIZATION_ABOVE:.0f}%)")
    else:
        result.check(True, "utilization", f"{utilization:.1f}% (no target at this level)")


def macros_of(design, masters):
    return sorted((name for name, entry in design["components"].items()
                   if masters[entry[0]]["class"].startswith("BLOCK")), key=natural_key)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def check_keepouts(result, design, masters, settings):
    units = design["units"]
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    boxes = [component_box(design, masters, name) for name in macros_of(design, masters)]
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes]
    height = design["row_height"]

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    rows_inside = sum(1 for _, x, y, length in design["rows"]
                      for box in keepouts if overlaps((x, y, x + length, y + height), box))
    cells_inside = 0
    for name, entry in design["components"].items():
        if masters[entry[0]]["class"].startswith("BLOCK") or entry[1] == "UNPLACED":
            continue
        cell = component_box(design, masters, name)
        cells_inside += sum(1 for box in keepouts if overlaps(cell, box))
    result.check(rows_inside == 0 and cells_inside == 0, "macro keep-outs",
                 f"{len(boxes)} macros, halo {halo_x / units} x {halo_y / units} um: "
                 f"{rows_inside} rows and {cells_inside} cells inside")


def check_taps(result, design, masters):
    taps = defaultdict(list)
    for name, entry in design["components"].items():
        if masters[entry[0]]["class"] == "CORE WELLTAP":
            box = component_box(design, masters, name)
            taps[box[1]].append((box[0], box[2]))
    untapped = []
    for name, x, y, length in design["rows"]:
        inner = [t for t in taps[y] if t[0] > x and t[1] < x + length]
        if not inner:
            untapped.append(f"{name} ({length / design['units']:.2f} um)")
    result.check(not untapped, "tapped row segments",
                 f"{len(design['rows']) - len(untapped)} of {len(design['rows'])} segments hold a tap "
                 f"besides their end caps" + (f"; untapped: {', '.join(untapped[:5])}" if untapped else ""))


def expected_pin_edges(level, pins):
    expected = {}
    if level in ARM_SIDES:
        for side, patterns in EQ_PINS:
            for pin in pins:
                if any(fnmatch.fnmatchcase(pin, p) for p in patterns):
                    edge = ARM_SIDES[level][SAMPLE_SIDE[level] if side == "samples" else side]
                    expected.setdefault(pin, edge)
    elif level == "luteq_upd":
        copy_width = {"update_valid": 10, "update_pattern": 100, "update_error": 90,
                      "refresh_valid": 1, "refresh_address": 7, "refresh_data": 64}
        for pin in pins:
            base, index = bit_index(pin)
            if base in copy_width:
                expected[pin] = UPD_ARM_EDGE[index // copy_width[base]]
            elif any(fnmatch.fnmatchcase(pin, p) for p in ["clk", "rst_n", "reg_*", "scan_*"]):
                expected[pin] = "S"
    else:
        for edge, patterns in TOP_PINS:
            for pin in pins:
                if any(fnmatch.fnmatchcase(pin, p) for p in patterns):
                    expected.setdefault(pin, edge)
    return expected


def check_pins(result, level, design, settings, pitches):
    units = design["units"]
    signals = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    expected = expected_pin_edges(level, signals)
    places = {name: pin_edge(design, name) for name in signals}
    no_rule = [name for name in signals if name not in expected]
    wrong = [f"{name} on {places[name][0]}, wants {expected[name]}"
             for name in signals if name in expected and places[name][0] != expected[name]]
    result.check(not wrong and not no_rule, "pin sides",
                 f"{len(signals) - len(wrong) - len(no_rule)} of {len(signals)} pins on their edge"
                 + (f"; wrong: {'; '.join(wrong[:4])}" if wrong else "")
                 + (f"; no rule: {', '.join(no_rule[:4])}" if no_rule else ""))

    die = design["die"]
    if level in ARM_SIDES:
        wide = level == "luteq_eq_wide"
        length = (die[2] - die[0]) if wide else (die[3] - die[1])
        slice_pitch = length / 10

        def along(position):
            return position if wide else length - position

        _, clock, _ = places.get("clk", (None, None, None))
        ok = clock is not None and abs(along(clock) - length / 2) <= slice_pitch / 2
        result.check(ok, "clock pin", f"clk at {along(clock or 0) / units:.1f} um along the inner edge "
                     f"of {length / units:.0f} um, wants the middle")
        # the pin plan spreads the boundary pins over 16 pin pitches of the
        # north and south edges' layer
        pin_layer = settings["PIN_LAYER_NORTH_SOUTH"]
        pitch = int(settings["PIN_PITCH_TRACKS"]) * pitches.get(pin_layer, 0.0)
        span = BOUNDARY_PINS * pitch * units
        if not span:
            result.check(False, "boundary pins", f"no pitch for {pin_layer} in the technology LEF")
        near_offset, far_offset = BOUNDARY_OFFSET[level]
        groups = [("near", near_offset, ("boundary_prev_in", "boundary_first_out"), along),
                  ("far", far_offset, ("boundary_last_out", "boundary_next_in"), lambda p: p)]
        for group, offset, prefixes, measure in groups:
            positions = [measure(places[p][1]) for p in signals
                         if p.startswith(prefixes) and places[p][1] is not None]
            low = (offset - BOUNDARY_SLACK) * units
            high = (offset + BOUNDARY_SLACK) * units + span
            ok = len(positions) == 2 * BOUNDARY_BITS and span > 0 and all(low <= p <= high for p in positions)
            origin = "slice 0 end" if group == "near" else "outer edge"
            result.check(ok, f"boundary pins, {group}",
                         f"{len(positions)} pins at {min(positions or [0]) / units:.1f} to "
                         f"{max(positions or [0]) / units:.1f} um from the {origin}, wants "
                         f"{low / units:.1f} to {high / units:.1f}")
        misplaced = []
        for slice_index in range(10):
            positions = [along(places[p][1]) for p in signals
                         if p.startswith(("update_pattern", "update_error", "update_valid"))
                         and slice_of_update(p) == slice_index and places[p][1] is not None]
            centre = sum(positions) / len(positions) if positions else -1
            if abs(centre - (slice_index + 0.5) * slice_pitch) > slice_pitch / 2:
                misplaced.append(str(slice_index))
        result.check(not misplaced, "update pins by slice",
                     "every slice's update pins lie beside it" if not misplaced
                     else f"slices {', '.join(misplaced)} are not beside their update pins")
    if level == "luteq":
        edge, position, _ = places.get("clk", (None, None, None))
        ok = edge == "S" and position is not None and position - die[0] <= CLOCK_CORNER_DISTANCE * units
        result.check(ok, "clock pin", f"clk on {edge} at {(position or 0) / units:.1f} um from the "
                     "south-west corner")


def slice_of_update(name):
    base, index = bit_index(name)
    width = {"update_valid": 1, "update_pattern": 10, "update_error": 9}[base]
    return index // width


def check_macros(result, level, design, masters):
    names = macros_of(design, masters)
    units = design["units"]
    if not names:
        result.check(level == "luteq", "macros", "no macros")
        return
    core = core_box(design)
    site_width = design["site_width"]
    row_height = design["row_height"]
    off_grid = [n for n in names if level != "luteq" and (
        (design["components"][n][2] - core[0]) % site_width or
        (design["components"][n][3] - core[1]) % row_height)]
    unplaced = [n for n in names if design["components"][n][1] not in ("FIXED", "PLACED")]
    result.check(not off_grid and not unplaced, "macro placement",
                 f"{len(names)} macros placed on the placement grid" if not (off_grid or unplaced)
                 else f"unplaced {len(unplaced)}, off the grid {len(off_grid)}: {', '.join((unplaced + off_grid)[:3])}")

    if level == "luteq":
        turned = [n for n in names if design["components"][n][4] not in ("N", "S")]
        result.check(not turned, "partition orientation",
                     "every partition at R0 or R180" if not turned else f"turned: {', '.join(turned)}")
        check_channels(result, design, masters, names)
        return

    boxes = {n: component_box(design, masters, n) for n in names}
    die = design["die"]
    facing = {}
    for name in names:
        master, _, _, _, orient = design["components"][name]
        flipped = FLIPPED[orient]
        pins = [rect for rects in masters[master]["pins"].values() for rect in rects]
        width = masters[master]["size"][0]
        on_left = all(rect[2] <= width / 2 for rect in pins if rect)
        if flipped is None:
            facing[name] = None
        else:
            facing[name] = "W" if on_left != flipped else "E"
    turned = [n for n in names if facing[n] is None]
    result.check(not turned, "macro orientation",
                 "no macro turned by 90 degrees" if not turned else f"turned: {', '.join(turned)}")
    if turned:
        return

    centre_x = (die[0] + die[2]) / 2
    rules = []
    for name in names:
        box = boxes[name]
        edge = box[0] if facing[name] == "W" else box[2]
        blockers = [die[0] if facing[name] == "W" else die[2]]
        for other in names:
            ob = boxes[other]
            if other == name or ob[3] <= box[1] or ob[1] >= box[3]:
                continue
            if facing[name] == "W" and ob[2] <= box[0]:
                blockers.append(ob[2])
            if facing[name] == "E" and ob[0] >= box[2]:
                blockers.append(ob[0])
        clear = min(abs(edge - b) for b in blockers) / units
        to_die = len(blockers) == 1 or clear == abs(edge - blockers[0]) / units
        if clear < PIN_CLEARANCE[level][1 if to_die else 0]:
            rules.append(f"{name} faces {facing[name]} with {clear:.1f} um clear")
        if level == "luteq_upd":
            toward = "E" if (box[0] + box[2]) / 2 < centre_x else "W"
            if facing[name] != toward:
                rules.append(f"{name} faces {facing[name]}, away from the centre")
        if level == "luteq_eq_tall" and facing[name] != ARM_SIDES[level]["inner"]:
            column = "A" if name in outer_column(boxes) else "B"
            rules.append(f"{name} in column {column} faces {facing[name]}, away from the inner edge")
    if level == "luteq_eq_wide":
        ordered = sorted(names, key=lambda n: boxes[n][0])
        for left, right in zip(ordered[0::2], ordered[1::2]):
            if not (facing[left] == "W" and facing[right] == "E" and boxes[right][0] - boxes[left][2] < units):
                rules.append(f"{left} and {right} are not a back-to-back pair")
    result.check(not rules, "macro pin edges",
                 f"every pin edge has at least {PIN_CLEARANCE[level][0]:.1f} um clear in front "
                 f"({PIN_CLEARANCE[level][1]:.1f} um to the die edge)"
                 + {"luteq_upd": " toward the centre", "luteq_eq_tall": " toward the inner edge"}.get(level, "")
                 if not rules else "; ".join(rules[:4]))
    if level in MEMORY_SIDE:
        check_memory_edge(result, level, design, boxes)


def outer_column(boxes):
    # copies that overlap the westmost copy by more than half its width
    outermost = min(boxes.values(), key=lambda box: box[0])
    half = (outermost[2] - outermost[0]) / 2
    return [n for n, box in boxes.items() if box[0] < outermost[0] + half]


def check_memory_edge(result, level, design, boxes):
    # the tall arm's column A and every copy of the wide arm stand flush
    # against their edge, within the core margin and the macro placer's steps
    units = design["units"]
    die = design["die"]
    core = core_box(design)
    edge = ARM_SIDES[level][MEMORY_SIDE[level]]
    index, sign, grid = {"W": (0, -1, design["site_width"]), "E": (2, 1, design["site_width"]),
                         "S": (1, -1, design["row_height"]), "N": (3, 1, design["row_height"])}[edge]
    core_edge = core[index] + (design["row_height"] if edge == "N" else 0)
    limit = sign * (die[index] - core_edge) + MACRO_PLACER_STEPS * grid
    names = outer_column(boxes) if level == "luteq_eq_tall" else list(boxes)
    distance = {n: sign * (die[index] - boxes[n][index]) for n in names}
    far = [f"{n} {distance[n] / units:.2f} um" for n in names if distance[n] > limit]
    enough = len(names) == len(boxes) // 2 if level == "luteq_eq_tall" else True
    what = "column A" if level == "luteq_eq_tall" else "every copy"
    result.check(not far and enough, "memory edge",
                 f"{what} ({len(names)} of {len(boxes)}) within {limit / units:.2f} um of the "
                 f"{MEMORY_SIDE[level]} edge ({edge}), farthest "
                 f"{max(distance.values()) / units:.2f} um" + (f"; too far: {', '.join(far[:3])}" if far else ""))


def check_channels(result, design, masters, names):
    units = design["units"]
    die = design["die"]
    boxes = [component_box(design, masters, n) for n in names]
    wide = []
    for index, box in enumerate(boxes):
        for side in range(4):
            if side == 0:
                gaps = [box[0] - die[0]] + [box[0] - o[2] for o in boxes if o[2] <= box[0]
                                             and o[1] < box[3] and box[1] < o[3]]
            elif side == 1:
                gaps = [die[2] - box[2]] + [o[0] - box[2] for o in boxes if o[0] >= box[2]
                                             and o[1] < box[3] and box[1] < o[3]]
            elif side == 2:
                gaps = [box[1] - die[1]] + [box[1] - o[3] for o in boxes if o[3] <= box[1]
                                             and o[0] < box[2] and box[0] < o[2]]
            else:
                gaps = [die[3] - box[3]] + [o[1] - box[3] for o in boxes if o[1] >= box[3]
                                             and o[0] < box[2] and box[0] < o[2]]
            if min(gaps) > CHANNEL_LIMIT * units:
                wide.append(f"{names[index]} {'WESN'[side]} {min(gaps) / units:.1f} um")
    result.check(not wide, "channels", f"every channel and band at most {CHANNEL_LIMIT:.0f} um"
                 if not wide else "; ".join(wide[:4]))


def check_layers(result, level, design, settings):
    top = TOP_LAYER[level]
    ok = settings["MAX_ROUTING_LAYER"] == top and settings["MIN_ROUTING_LAYER"] == LOWEST_LAYER
    result.check(ok, "routing layers", f"flow routes {settings['MIN_ROUTING_LAYER']} to "
                 f"{settings['MAX_ROUTING_LAYER']}, wants {LOWEST_LAYER} to {top}")
    limit = LAYER_ORDER.index(top)
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and any(LAYER_ORDER.index(layer[0]) > limit for layer in pin["layers"])]
    result.check(not high, "signal pin layers", f"every signal pin at or below {top}"
                 if not high else f"above {top}: {', '.join(high[:4])}")
    if level in SUPPLY_PIN_LAYER:
        wanted = SUPPLY_PIN_LAYER[level]
        supply = {name: sorted({layer[0] for layer in pin["layers"]})
                  for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        ok = bool(supply) and all(layers == [wanted] for layers in supply.values())
        result.check(ok, "supply pin layer", ", ".join(f"{n} on {'/'.join(l) or 'nothing'}"
                                                        for n, l in supply.items()) + f", wants {wanted}")


def repeater(master):
    return re.search(r"BUF|INV|^HB\d", master) is not None


def check_scan(result, design, masters, settings):
    components = design["components"]
    block_names = {n for n, e in components.items()
                   if masters[e[0]]["class"].startswith("BLOCK") and
                   any(p.startswith("scan_in") for p in masters[e[0]]["pins"])}
    nets_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            nets_of[inst][pin] = net
            loads[net].append((inst, pin))
    flops = [n for n, e in components.items() if re.match(r"^(SDF|DFF)", e[0])]
    scan_flops = {n for n in flops if components[n][0].startswith("SDF")}
    plain = [n for n in flops if n not in scan_flops and "sync_stage" not in n]
    result.check(not plain, "scan flops", f"{len(scan_flops)} scan flops, "
                 f"{len(flops) - len(scan_flops) - len(plain)} synchronizer stages left plain"
                 + (f"; not swapped: {', '.join(plain[:3])}" if plain else ""))

    blocks = block_names

    def successors(net, index):
        # scan inputs, partition scan inputs and the scan_out port reached
        # from a net through buffers, inverters and lockup latches, with the
        # inversions and latches on the way
        found = []
        stack = [(net, 0, 0)]
        visited = set()
        while stack:
            current, inverted, latches = stack.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst][0] if inst != "PIN" else ""
                if inst == "PIN" and pin == f"scan_out[{index}]":
                    found.append(("out", inverted, latches))
                elif inst in scan_flops and pin == "SI":
                    found.append((inst, inverted, latches))
                elif inst in blocks and pin == f"scan_in[{index}]":
                    found.append((inst, inverted, latches))
                elif inst != "PIN" and pin == "A" and repeater(master):
                    stack.append((nets_of[inst].get("Y"), inverted + ("INV" in master), latches))
                elif inst != "PIN" and pin == "D" and master.startswith("DLL"):
                    stack.append((nets_of[inst].get("Q"), inverted, latches + 1))
        return found

    wanted = int(settings["SCAN_CHAINS"])
    chains = []
    seen = set()
    for index in range(wanted):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        lockups = 0
        passed = []
        ends = False
        while True:
            found = successors(net, index)
            if len(found) != 1:
                break
            target, inverted, latches = found[0]
            inversions += inverted
            lockups += latches
            if target == "out":
                ends = True
                break
            if target in blocks:
                if target in passed:
                    break
                passed.append(target)
                net = nets_of[target].get(f"scan_out[{index}]")
                continue
            if target in seen:
                break
            seen.add(target)
            length += 1
            inversions += 1
            net = nets_of[target].get("QN")
        chains.append((index, length, ends, inversions % 2 == 0, passed, lockups))
    complete = [c for c in chains if c[2] and c[1] > 0]
    result.check(len(complete) == wanted and len(seen) == len(scan_flops), "scan chains",
                 f"{len(complete)} of {wanted} chains run from scan_in to scan_out, holding "
                 f"{len(seen)} of {len(scan_flops)} scan flops; lengths "
                 + " ".join(str(c[1]) for c in chains))
    if blocks:
        short = [str(c[0]) for c in chains if len(c[4]) != len(blocks) or c[5] != len(blocks) - 1]
        result.check(not short, "chains through partitions",
                     f"every chain passes {len(blocks)} partitions ({' '.join(chains[0][4])}) "
                     f"with {len(blocks) - 1} lockup latches between them" if not short
                     else f"chains {', '.join(short)} miss a partition or a lockup latch")
    inverting = [str(c[0]) for c in complete if not c[3]]
    result.check(not inverting, "chain polarity", "no chain inverts from scan_in to scan_out"
                 if not inverting else f"chains {', '.join(inverting)} invert end to end")

    se_pins = {n for n in scan_flops if "SE" in nets_of[n]}
    reached = set()
    widest = 0
    frontier = ["scan_en"]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net in visited or net is None:
            continue
        visited.add(net)
        terms = loads[net]
        widest = max(widest, len(terms) - 1)
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin == "SE" or (inst in blocks and pin == "scan_en"):
                reached.add(inst)
            elif pin == "A" and repeater(components[inst][0]):
                frontier.append(nets_of[inst].get("Y"))
    partitions = reached & blocks
    gates = reached - scan_flops - blocks
    reached &= scan_flops
    ok = (reached == se_pins and len(se_pins) == len(scan_flops) and partitions == blocks
          and widest <= SCAN_ENABLE_FANOUT)
    result.check(ok, "scan enable tree", f"scan_en reaches {len(reached)} of {len(scan_flops)} scan flops, "
                 f"{len(gates)} clock gates and {len(partitions)} of {len(blocks)} partitions through "
                 f"buffers; largest fanout {widest} (limit {SCAN_ENABLE_FANOUT})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF in place of a partition abstract of the same name")
    args = parser.parse_args()

    settings = flow_settings(args.level, args.flow_home)
    lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
    vt_lefs = [os.path.join(settings["PLATFORM_DIR"], "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
               for vt in ("L", "R", "SL")]
    replaced = {os.path.basename(p) for p in args.lef}
    lefs = [p for p in lefs if os.path.basename(p) not in replaced] + args.lef
    missing = [p for p in lefs if not os.path.exists(p)]
    if missing:
        print(f"FAIL  {'libraries':<28} missing {', '.join(missing)}")
        return 1
    masters, pitches = read_lefs(lefs + [p for p in vt_lefs if p not in lefs])
    design = read_def(args.def_file)
    missing = sorted({e[0] for e in design["components"].values()} - set(masters))
    if missing:
        print(f"FAIL  {'libraries':<28} no LEF for {', '.join(missing[:5])}")
        return 1

    result = Result()
    print(f"{args.level}: {args.def_file}")
    check_utilization(result, args.level, design, masters)
    check_keepouts(result, design, masters, settings)
    check_taps(result, design, masters)
    check_pins(result, args.level, design, settings, pitches)
    check_macros(result, args.level, design, masters)
    check_layers(result, args.level, design, settings)
    check_scan(result, design, masters, settings)
    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
