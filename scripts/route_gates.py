#!/usr/bin/env python3
"""Landing gates on one level's routed flow result."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# the timer's messages on objects that a constraint names and the design lacks, and on the
# empty -from and -to lists that follow (471, 473)
STA_WARNING = re.compile(r"\[WARNING STA-0*(\d+)\]|^Warning 0*(\d+):")
MATCHES_NOTHING = re.compile(r"not found|no valid objects")
EMPTY_LISTS = {"471", "473"}
UNCONSTRAINED = re.compile(r"There (?:are|is) (\d+) unconstrained endpoints?\.")
SLACK = re.compile(r"^worst slack (max|min) (-?[0-9.]+)$", re.M)
MODE = re.compile(r"^mode (\S+)$", re.M)
REPORT_MODES = ["func", "shift"]
SESSION_FIGURES = {
    "macro": ["macros", "macro_grid_um", "macro_faults"],
    "placement": ["placement_faults"],
    "supply": ["supply_pins", "supply_terminals_{power}", "supply_terminals_{ground}", "supply_faults"],
    "routing": ["routed_nets", "nets_under_two_pins", "wiring_faults", "routing_faults"],
}


class Gates:
    def __init__(self):
        self.results = []

    def judge(self, name, figures, faults):
        self.results.append((name, figures, faults))

    def report(self):
        for name, figures, faults in self.results:
            print(f"{'FAIL' if faults else 'PASS'}  {name:<14} {figures}")
            for text in faults[:20]:
                print(f"      {text}")
            if len(faults) > 20:
                print(f"      and {len(faults) - 20} more")
        failed = [name for name, _, faults in self.results if faults]
        print(f"{len(self.results) - len(failed)} gates passed, {len(failed)} failed"
              + (f" ({', '.join(failed)})" if failed else ""))
        return not failed


def read_session(log):
    """Figures, faults, endpoint slacks and sections of the database session's log."""
    figures, faults, endpoints, sections = {}, {}, {}, {}
    section = None
    for line in log.splitlines():
        if line.startswith("gates: endpoint "):
            _, _, name, slack = line.split(" ", 3)
            endpoints[name] = slack
        elif line.startswith("gates: figure "):
            _, _, name, value = line.split(" ", 3)
            figures[name] = value
        elif line.startswith("gates: fault "):
            _, _, name, text = line.split(" ", 3)
            faults.setdefault(name, []).append(text)
        elif line.startswith("gates: section "):
            section = line[len("gates: section "):]
            section = None if section == "end" else section
            if section:
                sections.setdefault(section, [])
        elif section:
            sections[section].append(line)
    return figures, faults, endpoints, sections


def is_finite(text):
    try:
        return abs(float(text)) < 1e20
    except (TypeError, ValueError):
        return False


def not_found(lines):
    found = []
    for line in lines:
        warning = STA_WARNING.search(line)
        if warning and (MATCHES_NOTHING.search(line) or (warning.group(1) or warning.group(2)) in EMPTY_LISTS):
            found.append(line.strip())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--flow", required=True, help="the level's flow folder, WORK_HOME of the flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pnr", required=True, help="batch command of the router")
    parser.add_argument("--liberty", required=True, help="slow corner's Liberty, separated by spaces")
    parser.add_argument("--flow-sdc", required=True)
    parser.add_argument("--mode-sdc", action="append", required=True)
    parser.add_argument("--macro-grid", choices=["rows", "manufacturing"], default="rows")
    parser.add_argument("--supply-without-pins", action="store_true",
                        help="supply nets fed at bumps, with no pins of their own")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    flow = Path(args.flow)
    results = flow / "results/asap7" / args.level / "base"
    logs = flow / "logs/asap7" / args.level / "base"
    reports = flow / "reports/asap7" / args.level / "base"
    odb = results / "6_final.odb"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gates = Gates()
    if not odb.exists():
        print(f"FAIL  {args.level}: no {odb}")
        return 1
    final_time = odb.stat().st_mtime

    # database queries and fresh reads of the constraints
    environment = dict(os.environ, GATES_ODB=str(odb), GATES_LIBERTY=args.liberty, GATES_OUT=str(out),
                       GATES_MACRO_GRID=args.macro_grid, GATES_POWER=args.power, GATES_GROUND=args.ground,
                       GATES_SUPPLY_PINS="0" if args.supply_without_pins else "1",
                       GATES_FLOW_SDC=args.flow_sdc, GATES_MODE_SDCS=" ".join(args.mode_sdc))
    script = Path(__file__).with_name("route_gates.tcl")
    session = subprocess.run(shlex.split(args.pnr) + [str(script)], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "session.log").write_text(session.stdout)
    figures, faults, slacks, sections = read_session(session.stdout)
    if session.returncode != 0 or "gates: done" not in session.stdout:
        tail = session.stdout.strip().splitlines()[-5:]
        gates.judge("session", f"exit {session.returncode}", ["the database session did not finish"] + tail)

    for name, keys in SESSION_FIGURES.items():
        keys = [key.format(power=args.power, ground=args.ground) for key in keys]
        missing = [key for key in keys if key not in figures]
        shown = " ".join(f"{key}={figures[key]}" for key in keys if key in figures)
        gates.judge(name, shown, faults.get(name, []) + [f"no figure {key}" for key in missing])

    # unconstrained endpoints under the flow's constraints
    lines = [line for line in sections.get("unconstrained", []) if line.strip()]
    counted = [int(match.group(1)) for match in map(UNCONSTRAINED.search, lines) if match]
    listed = [line.strip() for line in lines if line.startswith("  ") and not UNCONSTRAINED.search(line)]
    unread = [line for line in lines if not UNCONSTRAINED.search(line) and not line.startswith("  ")]
    problems = [f"unread line: {line}" for line in unread]
    if "unconstrained" not in sections:
        problems.append("check_setup did not run")
    if sum(counted) != len(listed):
        problems.append(f"check_setup counts {sum(counted)} endpoints and lists {len(listed)}")
    timed = [name for name in listed if is_finite(slacks.get(name))]
    untimed = [name for name in listed if name not in timed]
    if untimed:
        problems += [f"{len(untimed)} unconstrained endpoints"] + untimed
    gates.judge("unconstrained", f"endpoints={len(untimed)} timed_by_path_delay_alone={len(timed)}"
                + "".join(f" ({name} {float(slacks[name]):+.1f}ps)" for name in timed[:5]), problems)

    # constraints that match nothing, in the flow's stage logs and in fresh reads
    stage_logs = sorted(logs.glob("[1-6]_*.log"))
    problems = []
    for required in ["1_synth.log", "4_1_cts.log", "5_2_route.log", "6_report.log"]:
        if not (logs / required).exists():
            problems.append(f"no stage log {required}")
    for stage_log in stage_logs:
        problems += [f"{stage_log.name}: {line}" for line in not_found(stage_log.read_text(errors="replace").splitlines())]
    fresh = ["flow_sdc"] + [f"mode {Path(sdc).name}" for sdc in args.mode_sdc]
    for section in fresh:
        if section not in sections:
            problems.append(f"no fresh read of {section}")
            continue
        problems += [f"{section}: {line}" for line in not_found(sections[section])]
        problems += [f"{section}: {line.strip()}" for line in sections[section] if line.startswith(("[ERROR", "Error"))]
    problems += [f"mode sdc: {text}" for text in faults.get("mode_sdc", [])]
    gates.judge("constraints", f"stage_logs={len(stage_logs)} fresh_reads={len(fresh)}", problems)

    # router violations
    drc = reports / "5_route_drc.rpt"
    grt = results / "5_1_grt.odb"
    if not drc.exists():
        gates.judge("router_drc", "violations=?", [f"no {drc}"])
    else:
        text = drc.read_text(errors="replace").splitlines()
        violations = sum(line.startswith("violation type") for line in text)
        unread = [line for line in text if line.strip() and not re.match(r"(violation type:|\s+srcs:|\s+bbox =)", line)]
        problems = [f"unread line: {line}" for line in unread[:5]]
        if violations:
            kinds = {}
            for line in text:
                if line.startswith("violation type"):
                    kind = line.split(":", 1)[1].strip()
                    kinds[kind] = kinds.get(kind, 0) + 1
            problems.append(f"{violations} violations: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        gates.judge("router_drc", f"violations={violations}", problems)

    # setup and hold at the flow's final reports, in each sign-off mode
    shown, problems = [], []
    for corner in ["slow", "fast"]:
        report = logs / f"report_final_{corner}.log"
        if not report.exists():
            problems.append(f"no {report}")
            continue
        text = report.read_text(errors="replace")
        marks = list(MODE.finditer(text))
        sections = {}
        for index, mark in enumerate(marks):
            end = marks[index + 1].start() if index + 1 < len(marks) else len(text)
            if mark.group(1) in sections:
                problems.append(f"mode {mark.group(1)} twice in {report.name}")
            sections[mark.group(1)] = text[mark.end():end]
        for mode in REPORT_MODES:
            if mode not in sections:
                problems.append(f"no mode {mode} in {report.name}")
                continue
            found = {}
            for check, value in SLACK.findall(sections[mode]):
                if check in found:
                    problems.append(f"two worst {check} slacks in mode {mode} of {report.name}")
                found[check] = value
            for check, name in [("max", "setup"), ("min", "hold")]:
                if check not in found:
                    problems.append(f"no {name} slack in mode {mode} of {report.name}")
                    continue
                slack = float(found[check])
                shown.append(f"{mode}_{corner}_{name}={slack:+.1f}ps")
                if slack < 0:
                    problems.append(f"{name} slack {slack:+.1f} ps at the {corner} corner in mode {mode}")
    gates.judge("slack", " ".join(shown), problems)

    # logs and reports of the run that wrote the database, not of one under way or an older one
    problems = [f"{stage_log.name} is newer than {odb.name}" for stage_log in stage_logs
                if not stage_log.name.startswith("6_") and stage_log.stat().st_mtime > final_time]
    if drc.exists():
        if grt.exists() and drc.stat().st_mtime < grt.stat().st_mtime:
            problems.append(f"{drc.name} is older than {grt.name}")
        if drc.stat().st_mtime > final_time:
            problems.append(f"{drc.name} is newer than {odb.name}")
    for corner in ["slow", "fast"]:
        report = logs / f"report_final_{corner}.log"
        if report.exists() and report.stat().st_mtime < final_time:
            problems.append(f"{report.name} is older than {odb.name}")
    gates.judge("freshness", f"database {time.strftime('%Y-%m-%d %H:%M:%S', time.localtime(final_time))}", problems)

    print(f"{args.level}: {odb}")
    return 0 if gates.report() else 1


if __name__ == "__main__":
    sys.exit(main())
