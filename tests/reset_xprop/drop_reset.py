#!/usr/bin/env python3
"""Copy a netlist with the flop behind an output port made to hold its value, so that reset cannot reach it."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help="output port bit, such as decision_valid")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = []
    driver = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        cells.append((match, pins))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net.strip()] = len(cells) - 1

    # nearest flop behind the port, breadth first through the driving cone
    queue = [args.port]
    seen = set(queue)
    flop = None
    while queue and flop is None:
        net = queue.pop(0)
        if net not in driver:
            continue
        match, pins = cells[driver[net]]
        if "QN" in pins and "CLK" in pins and "D" in pins:
            flop = driver[net]
            break
        for pin, source in pins.items():
            source = source.strip()
            if pin not in OUTPUTS and source not in seen:
                seen.add(source)
                queue.append(source)
    if flop is None:
        print(f"drop reset: no flop drives {args.port}", file=sys.stderr)
        return 1

    # D takes the flop's own output back through an inverter, so the flop keeps its power-up value
    match, pins = cells[flop]
    body = re.sub(r"\.D\([^()]*\)", ".D(fault_hold_d)", match.group(3), count=1)
    holder = (f" wire fault_hold_d;\n INVx2_ASAP7_75t_L fault_hold (.A({pins['QN'].strip()}),\n"
              f"    .Y(fault_hold_d));\n")
    text = text[:match.start()] + holder + text[match.start():match.start(3)] + body + text[match.end(3):]
    open(args.output, "w").write(text)
    print(f"drop reset: {match.group(2).strip()} ({match.group(1)}) behind {args.port} "
          f"now holds, its D was {pins['D'].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
