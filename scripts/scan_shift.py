#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and simulate them in shift mode."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8

# inputs other than clock and scan, held through the shift
HELD_INPUTS = {"rst_n": "1'b1", "config_out_ready": "1'b1"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.sinks = {}

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}'")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.peek()
        self.take()
        if kind == "number":
            width, _, digits = value.partition("'")
            count = int(width) if width else 32
            return [("constant", value)] * count
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(value, high)]
        return module.bits(value)

    def assignment(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        # an assign passes its source on like a buffer
        for index, (left, right) in enumerate(zip(target, source)):
            instance = Instance("assign", f"assign {left[0]} {index}")
            instance.pins = {("A", None): right, ("Y", None): left}
            module.instances[instance.name] = instance

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on {cell} are not expected in a netlist")
        instance = Instance(cell, self.take())
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        instance.pins = connections
        module.instances[instance.name] = instance


def read_netlists(paths, library=None):
    modules = dict(library or {})
    parsed = {}
    for path in paths:
        parsed.update(Parser(tokenize(Path(path).read_text())).modules())
    modules.update(parsed)
    for module in parsed.values():
        for instance in module.instances.values():
            instance.pins = bind_pins(instance, modules.get(instance.cell))
            for pin, net in instance.pins.items():
                if net[0] != "constant":
                    module.sinks.setdefault(net, []).append((instance, pin))
    return modules


def bind_pins(instance, definition):
    if instance.cell == "assign":
        return instance.pins
    bound = {}
    for pin, bits in instance.pins.items():
        if definition is not None:
            for pin_bit, net in zip(definition.bits(pin), bits):
                bound[pin_bit] = net
        elif len(bits) == 1:
            bound[(pin, None)] = bits[0]
        else:
            # macros are never on a chain
            for index, net in enumerate(reversed(bits)):
                bound[(pin, index)] = net
    return bound


def display(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def net_name(net):
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.own = []
        self.own_parity = None
        self.end = None
        self.parity = 0
        self.errors = []


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.segments = {}

    def sinks_through_buffers(self, module, net, parity, seen):
        found = []
        for instance, pin in module.sinks.get(net, []):
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == ("SI", None):
                found.append(("flop", instance, parity))
            elif cell in self.modules and pin[0] == "scan_in":
                found.append(("partition", (instance, pin), parity))
            elif cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell) or \
                    (LATCH.match(cell) and pin == ("D", None)):
                output = instance.pins.get(("Q", None) if LATCH.match(cell) else ("Y", None))
                if output is None or output in seen:
                    continue
                seen.add(output)
                step = 1 if INVERTER.match(cell) else 0
                found += self.sinks_through_buffers(module, output, parity ^ step, seen)
        if net[0] == "scan_out" and module.ports.get("scan_out") == "output":
            found.append(("port", net, parity))
        return found

    def segment(self, module_name, index):
        key = (module_name, index)
        if key not in self.segments:
            self.segments[key] = self.walk(self.modules[module_name], index, enter_partitions=False)
        return self.segments[key]

    def walk(self, module, index, enter_partitions=True):
        chain = Chain(index)
        net = ("scan_in", index)
        visited = set()
        parity = 0
        own_done = False
        while True:
            found = self.sinks_through_buffers(module, net, parity, {net})
            if not found:
                chain.errors.append(f"{net_name(net)} reaches no SI pin, partition or scan_out port")
                return chain
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                chain.errors.append(f"{net_name(net)} forks into {names}")
                return chain
            kind, target, parity = found[0]
            if kind == "flop":
                if target.name in visited:
                    chain.errors.append(f"{target.name} is reached twice, so the chain loops")
                    return chain
                visited.add(target.name)
                chain.flops.append(((), target, parity))
                if not own_done:
                    chain.own.append(target.name)
                parity ^= 1
                net = target.pins.get(("QN", None))
                if net is None:
                    chain.errors.append(f"{target.name} has no QN connection")
                    return chain
                continue
            if not own_done:
                chain.own_parity = parity
                own_done = True
            if kind == "port":
                chain.end = net_name(target)
                chain.parity = parity
                if target != ("scan_out", index):
                    chain.errors.append(f"scan_in[{index}] ends at {net_name(target)}")
                return chain
            instance, pin = target
            if pin[1] != index:
                chain.errors.append(f"scan_in[{index}] enters {instance.name} at {net_name(pin)}")
            if not enter_partitions:
                chain.end = f"{instance.name}.{net_name(pin)}"
                chain.parity = parity
                return chain
            inner = self.segment(instance.cell, pin[1])
            for error in inner.errors:
                chain.errors.append(f"{instance.name}: {error}")
            if inner.errors or inner.end is None:
                return chain
            for inner_prefix, flop, inner_parity in inner.flops:
                chain.flops.append(((instance.name,) + inner_prefix, flop, parity ^ inner_parity))
            parity ^= inner.parity
            net = instance.pins.get(("scan_out", pin[1]))
            if net is None:
                chain.errors.append(f"{instance.name}.scan_out[{pin[1]}] is open")
                return chain


def describe(item):
    kind, target, _ = item
    if kind == "flop":
        return f"SI of {target.name}"
    if kind == "port":
        return net_name(target)
    return f"{target[0].name}.{net_name(target[1])}"


def read_report(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "length", "inverting_output", "first", "last"]:
        raise NetlistError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("yes", "no"):
            raise NetlistError(f"{path}: cannot read '{line}'")
        rows.setdefault(int(fields[0]), []).append({
            "length": int(fields[1]),
            "inverting": fields[2] == "yes",
            "first": fields[3].replace("\\", ""),
            "last": fields[4].replace("\\", ""),
        })
    if sorted(rows) != list(range(CHAINS)):
        raise NetlistError(f"{path}: chains {sorted(rows)} instead of 0 to {CHAINS - 1}")
    return rows


def compare_with_report(chain, rows):
    """The first row is the level's stretch before any partition; a later row
    of one flop is the flop that the stitcher keeps after the last partition."""
    problems = []
    row = rows[0]
    for tail in rows[1:]:
        last = chain.flops[-1] if chain.flops else None
        if tail["length"] != 1 or tail["first"] != tail["last"]:
            problems.append(f"tail row of {tail['length']} flops, {tail['first']} to {tail['last']}")
        elif last is None or last[0] != () or last[1].name != tail["first"]:
            found = last[1].name if last else "no flop"
            problems.append(f"last flop {found}, report tail {tail['first']}")
    own = chain.own
    if len(own) != row["length"]:
        problems.append(f"{len(own)} flops of the level's own against {row['length']} in the report")
    if own and own[0] != row["first"]:
        problems.append(f"first flop {own[0]}, report {row['first']}")
    if own and own[-1] != row["last"]:
        problems.append(f"last flop {own[-1]}, report {row['last']}")
    # the stitcher's end cell makes its own stretch non-inverting
    expected = (row["length"] + row["inverting"]) % 2
    if chain.own_parity is not None and chain.own_parity != expected:
        problems.append(f"own stretch inverts {chain.own_parity}, report implies {expected}")
    return problems


def write_bench(path, top, chains):
    longest = max(max(len(chain.flops) for chain in chains), 1)
    lines = [
        "package scan_chains_pkg;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int LONGEST = {longest};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c.flops)) for c in chains) + "};",
        "  localparam bit INVERTING [CHAINS] = '{" + ", ".join(str(c.parity) for c in chains) + "};",
        "endpackage",
        "",
        "module scan_chain_dut",
        "  import scan_chains_pkg::*;",
        "(",
        "  input  logic                 clk,",
        "  input  logic                 scan_en,",
        "  input  logic [CHAINS-1:0]    scan_in,",
        "  output logic [CHAINS-1:0]    scan_out,",
        "  output logic [LONGEST-1:0]   held [CHAINS]",
        ");",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
    ]
    connections = []
    for port, direction in top.ports.items():
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({HELD_INPUTS.get(port, chr(39) + '0')})")
        else:
            connections.append(f"    .{port}()")
    lines += [f"  {top.name} dut (", ",\n".join(connections), "  );", ""]
    lines.append("  // each flop as the scan_in bit it holds")
    for chain in chains:
        for position, (prefix, flop, parity) in enumerate(chain.flops):
            scope = ".".join(display(part) for part in prefix + (flop.name,))
            invert = "" if parity else "~"
            lines.append(f"  assign held[{chain.index}][{position}] = {invert}dut.{scope}.QN;")
        if len(chain.flops) < longest:
            lines.append(f"  assign held[{chain.index}][LONGEST-1:{len(chain.flops)}] = '0;")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def parse_log(path):
    results = {}
    done = False
    for line in path.read_text().splitlines():
        match = re.search(r"scan chain (\d+): length (\d+) first_known (-?\d+) flush_edge (-?\d+) "
                          r"flush_errors (\d+) random_errors (\d+) state_errors (\d+)", line)
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(
                ("length", "first_known", "flush_edge", "flush_errors", "random_errors", "state_errors"),
                values[1:]))
        if "scan shift: bench done" in line:
            done = True
    return results, done


def unchained_flops(top, modules, chains):
    reached = {}
    for chain in chains:
        for prefix, flop, _ in chain.flops:
            reached.setdefault(prefix, set()).add(flop.name)
    scopes = {(): top}
    for instance in top.instances.values():
        if instance.cell in modules:
            scopes[(instance.name,)] = modules[instance.cell]
    problems = []
    for prefix, module in scopes.items():
        flops = {name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.cell)}
        missing = flops - reached.get(prefix, set())
        if missing:
            scope = ".".join(prefix) or top.name
            problems.append(f"{len(missing)} scan flops of {scope} are on no chain, such as {sorted(missing)[0]}")
    return problems


def compare_order(chain, order):
    if order == chain.own:
        return []
    position = next((i for i, (a, b) in enumerate(zip(order, chain.own)) if a != b),
                    min(len(order), len(chain.own)))
    found = chain.own[position] if position < len(chain.own) else "the end"
    expected = order[position] if position < len(order) else "the end"
    return [f"order differs from the stitched netlist at position {position}: {found}, stitched {expected}"]


def gated_flops(module):
    gates = [instance for instance in module.instances.values() if instance.cell.startswith("ICG")]
    pending = [instance.pins[("GCLK", None)] for instance in gates if ("GCLK", None) in instance.pins]
    gated_nets = set(pending)
    while pending:
        for instance, pin in module.sinks.get(pending.pop(), []):
            output = instance.pins.get(("Y", None))
            if (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and output not in gated_nets:
                gated_nets.add(output)
                pending.append(output)
    flops = sum(1 for instance in module.instances.values()
                if SCAN_FLOP.match(instance.cell) and instance.pins.get(("CLK", None)) in gated_nets)
    return len(gates), flops


def run_bench(args, build, top, chains):
    write_bench(build / "scan_chains.sv", top, chains)
    files = [str(build / "scan_chains.sv"), args.bench, args.netlist] + args.partition + args.models
    (build / "sources.f").write_text("\n".join(files) + "\n")
    log = build / "scan_shift.log"
    command = shlex.split(args.simulator) + ["scan_shift_tb", "-f", str(build / "sources.f")]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    results, done = parse_log(log)
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}, log {log}")
    if not done:
        problems.append(f"the bench did not finish, log {log}")
    return results, problems


def chain_table(chains, report, results):
    table = [f"{'chain':>5} {'length':>6} {'own':>5} {'report':>6} {'inverts':>7} "
             f"{'flush':>5} {'random':>6} {'state':>5}  result"]
    failed = []
    for chain in chains:
        length = len(chain.flops)
        result = results.get(chain.index)
        problems = list(chain.errors)
        if result is None:
            problems.append("no result from the bench")
            flush = random = state = "-"
        else:
            flush_ok = result["flush_errors"] == 0 and result["flush_edge"] == length \
                and result["first_known"] == length
            flush = "ok" if flush_ok else "bad"
            random = str(result["random_errors"])
            state = str(result["state_errors"])
            if result["length"] != length:
                problems.append(f"bench ran length {result['length']}")
            if not flush_ok:
                problems.append(f"flush first known at edge {result['first_known']}, complement at edge "
                                f"{result['flush_edge']}, {result['flush_errors']} flush errors")
            if result["random_errors"]:
                problems.append(f"{result['random_errors']} random bits wrong at scan_out")
            if result["state_errors"]:
                problems.append(f"{result['state_errors']} flops hold the wrong bit")
        table.append(f"{chain.index:>5} {length:>6} {len(chain.own):>5} {report[chain.index][0]['length']:>6} "
                     f"{'yes' if chain.parity else 'no':>7} {flush:>5} {random:>6} {state:>5}  "
                     f"{'FAIL' if problems else 'PASS'}")
        table += [f"        {problem}" for problem in problems]
        if problems:
            failed.append(f"chain {chain.index} fails")
    return table, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="the level's netlist with stitched chains")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition")
    parser.add_argument("--report", required=True, help="the stitcher's chain report of the level")
    parser.add_argument("--stitched", help="the level's netlist as the stitcher left it, for the order")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--simulator", required=True, help="simulator command, followed by the top")
    parser.add_argument("--build", required=True, help="folder for the bench, log and results")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # chains of the netlist against the report
    try:
        partitions = read_netlists(args.partition)
        modules = read_netlists([args.netlist], partitions)
        stitched = read_netlists([args.stitched], partitions) if args.stitched else None
        report = read_report(args.report)
        if args.level not in modules or (stitched and args.level not in stitched):
            raise NetlistError(f"no module {args.level} in the netlist")
    except (NetlistError, OSError) as error:
        print(f"FAIL  scan shift {args.level}: {error}")
        return 1
    top = modules[args.level]
    chains = [Tracer(modules).walk(top, index) for index in range(CHAINS)]
    for chain in chains:
        chain.errors += compare_with_report(chain, report[chain.index])
    failures = unchained_flops(top, modules, chains)

    if stitched:
        reference = Tracer(stitched)
        for chain in chains:
            order = reference.walk(stitched[args.level], chain.index, enter_partitions=False).own
            chain.errors += compare_order(chain, order)

    gates, gated = gated_flops(top)
    traced = time.monotonic()
    print(f"scan shift {args.level}: chains traced in {traced - started:.1f} s, "
          f"{gated} of the level's own flops behind {gates} clock gates")

    results, problems = run_bench(args, build, top, chains)
    failures += problems
    simulated = time.monotonic()

    table, failed = chain_table(chains, report, results)
    failures += failed
    verdict = "PASS" if not failures else "FAIL"
    summary = table + failures + [
        f"trace {traced - started:.1f} s, build and simulation {simulated - traced:.1f} s",
        f"{verdict}  scan shift {args.level}: {len(chains)} chains of "
        f"{min(len(chain.flops) for chain in chains)} to {max(len(chain.flops) for chain in chains)} flops, "
        f"flush and a random pattern",
    ]
    (build / "results.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
