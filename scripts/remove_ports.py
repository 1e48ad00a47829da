#!/usr/bin/env python3
"""Copy a flat netlist with ports of its top module turned into wires, and pins taken off black boxes."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"remove_ports: {message}")


def split_top_level(text):
    """Split at commas outside parentheses and braces."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses")


def remove_top_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the declaration becomes a wire, so that its driver stays
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"{port} of {top} is not declared as an output")
    return text


def remove_box_pins(text, boxes, pins):
    # definitions of the boxes, as in a boxes file
    for box in boxes:
        header = re.search(r"^module\s+" + re.escape(box) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if not header:
            continue
        names = [name.strip() for name in header.group(1).split(",")]
        if not set(pins) <= set(names):
            fail(f"box {box} lacks one of the pins {', '.join(pins)}")
        body = header.group(2)
        for pin in pins:
            body, count = re.subn(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?" + re.escape(pin) + r"\s*;\n",
                                  "", body, flags=re.M)
            if count != 1:
                fail(f"box {box} declares {pin} {count} times")
        kept = [name for name in names if name not in pins]
        text = text[:header.start(1)] + ", ".join(kept) + ");" + body + text[header.end(2):]

    # instances of the boxes
    pattern = re.compile(r"^\s*(" + "|".join(re.escape(box) for box in boxes) + r")\s+(\\\S+|[\w$]+)\s*\(", re.M)
    pieces, position, instances = [], 0, 0
    for found in pattern.finditer(text):
        if found.start() < position:
            continue
        open_at = found.end() - 1
        close_at = closing_paren(text, open_at)
        connections = split_top_level(text[open_at + 1:close_at])
        kept = []
        for connection in connections:
            name = re.match(r"\s*\.(\w+)\s*\(", connection)
            if name and name.group(1) in pins:
                continue
            kept.append(connection)
        if len(connections) - len(kept) != len(pins):
            fail(f"instance {found.group(2)} of {found.group(1)} does not connect each of {', '.join(pins)} once")
        pieces.append(text[position:open_at + 1] + ",".join(kept))
        position = close_at
        instances += 1
    pieces.append(text[position:])
    return "".join(pieces), instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="top module whose ports are removed")
    parser.add_argument("--port", action="append", default=[], help="output of the top, once a port")
    parser.add_argument("--box", action="append", default=[], help="black box module, once a box")
    parser.add_argument("--box-pin", action="append", default=[], help="pin taken off every box, once a pin")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.port and not args.top:
        fail("--port needs --top")
    if bool(args.box) != bool(args.box_pin):
        fail("--box and --box-pin go together")

    with open(args.netlist) as source:
        text = source.read()
    notes = []
    if args.port:
        text = remove_top_ports(text, args.top, args.port)
        notes.append(f"{args.top} less {', '.join(args.port)}")
    if args.box:
        text, instances = remove_box_pins(text, args.box, args.box_pin)
        notes.append(f"{instances} box instances less {', '.join(args.box_pin)}")
    with open(args.output, "w") as sink:
        sink.write(text)
    print(f"{args.output}: {'; '.join(notes) or 'unchanged'}")


if __name__ == "__main__":
    main()
