#!/usr/bin/env python3
"""Copy a netlist with the SI connections of two scan flops exchanged."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (SDF[HL]x\d+_ASAP7_75t_\w+) (\\\S+ |\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--first", type=int, default=100, help="position of the first flop in the file")
    parser.add_argument("--second", type=int, default=1100, help="position of the second flop")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = list(INSTANCE.finditer(text))
    if max(args.first, args.second) >= len(flops):
        print(f"swap links: the netlist has only {len(flops)} scan flops", file=sys.stderr)
        return 1
    first, second = flops[args.first], flops[args.second]
    first_net = SCAN_INPUT.search(first.group(3)).group(1)
    second_net = SCAN_INPUT.search(second.group(3)).group(1)

    # later match first, so that the earlier offsets stay valid
    edits = sorted([(first, second_net), (second, first_net)], key=lambda edit: -edit[0].start())
    for match, net in edits:
        body = SCAN_INPUT.sub(f".SI({net})", match.group(3), count=1)
        text = text[:match.start(3)] + body + text[match.end(3):]
    open(args.output, "w").write(text)
    print(f"swap links: SI of {first.group(2).strip()} now {second_net}, "
          f"SI of {second.group(2).strip()} now {first_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
