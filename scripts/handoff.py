#!/usr/bin/env python3
"""Build the hand-off folder of the lane from its routed levels and their sign-off runs."""

import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

# sign-off corner, flow corner, and the corner's conditions as the kit's Liberty gives them
CORNERS = {"SS": ("slow", 0.63, 100.0), "TT": ("typical", 0.70, 25.0), "FF": ("fast", 0.77, 0.0)}


def sdc_files(first):
    """An SDC and the project's SDCs that it sources, in reading order."""
    found, queue = [], [Path(first)]
    while queue:
        sdc = queue.pop(0)
        if sdc in found:
            continue
        found.append(sdc)
        if sdc.exists():
            queue += [Path(name) for name in re.findall(r"^\s*source\s+(constraints/\S+)", sdc.read_text(), re.M)]
    return found


def outside_sources(sdc):
    """Files outside the project that an SDC sources."""
    if not sdc.exists():
        return []
    return [name for name in re.findall(r"^\s*source\s+(\S+)", sdc.read_text(), re.M)
            if not name.startswith("constraints/")]


class Handoff:
    def __init__(self, args):
        self.out = Path(args.out)
        self.layouts = Path(args.layouts)
        self.signoff = Path(args.signoff)
        self.views = []
        self.problems = []
        self.hashes = {}
        self.commits = {}
        self.reports = {}
        self.verdicts = {}

    def rebase(self, path):
        """A layout path of a sign-off configuration, read from the layouts folder in use."""
        path = Path(path)
        if path.parts[:2] == ("build", "pnr"):
            return self.layouts.joinpath(*path.parts[2:])
        return path

    def digest(self, path):
        path = Path(path).resolve()
        if path not in self.hashes:
            sha = hashlib.sha256()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 22), b""):
                    sha.update(block)
            self.hashes[path] = sha.hexdigest()
        return self.hashes[path]

    def commit(self, path):
        """Commit of the checkout that holds a file, with a mark for uncommitted changes."""
        # the path is walked as given, since a checkout's build folder may link elsewhere
        folder = Path(path).absolute().parent
        root = next((str(candidate) for candidate in [folder, *folder.parents] if (candidate / ".git").exists()), None)
        if root is None:
            return "none"
        if root not in self.commits:
            head = subprocess.run(["git", "-C", root, "rev-parse", "--short=12", "HEAD"],
                                  capture_output=True, text=True).stdout.strip()
            dirty = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                   capture_output=True, text=True).stdout.strip()
            self.commits[root] = f"{root} {head or 'unknown'}{' with uncommitted changes' if dirty else ''}"
        return self.commits[root]

    def add(self, level, view, source, name, run):
        source = Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            self.problems.append(f"{level}: {view}: missing or empty {source}")
            return
        target = self.out / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        self.views.append({"level": level, "view": view, "file": str(target.relative_to(self.out)),
                           "sha256": self.digest(target), "source": str(source.resolve()),
                           "run": str(Path(run).resolve()) if run else "",
                           "verdict": self.verdicts.get(str(Path(run).resolve()), "") if run else "",
                           "commit": self.commit(source)})
        print(f"{level}: {view}: {source} -> {target}")

    def signoff_run(self, level):
        """The level's sign-off run folder and its report, which must name the files handed off."""
        if level in self.reports:
            return self.reports[level]
        run = self.signoff / level
        report = run / "report.json"
        found = {}
        if not report.is_file():
            self.problems.append(f"{level}: no sign-off report {report}")
        else:
            try:
                found = json.loads(report.read_text())
            except json.JSONDecodeError as error:
                self.problems.append(f"{level}: {report} is not readable: {error}")
        if found and found.get("verdict") != "PASS":
            print(f"{level}: sign-off run {run} says {found.get('verdict')}, handed off as not signed off")
        self.reports[level] = (run, found)
        self.verdicts[str(run.resolve())] = found.get("verdict", "unread") if found else "no report"
        return self.reports[level]

    def judged(self, level, report, key, path):
        """The sign-off run must have judged exactly this file, or its parasitics belong to another layout."""
        inputs = report.get("inputs", {})
        if key not in inputs:
            self.problems.append(f"{level}: the sign-off run names no input {key}")
        elif Path(path).is_file() and inputs[key] != self.digest(path):
            self.problems.append(f"{level}: {path} is not the {key} that its sign-off run judged")

    def abstract_views(self, level, flow_run, lib, corner, flow_corner, voltage, temperature):
        """A timing view made for its corner alone, as its Liberty header and its session's log show."""
        if not lib.is_file():
            return
        header = lib.read_text(errors="replace")[:4000]
        conditions = {key: float(value) for key, value in
                      re.findall(r"nom_(voltage|temperature)\s*:\s*(-?[\d.]+)", header)}
        if conditions.get("voltage") != voltage or conditions.get("temperature") != temperature:
            self.problems.append(f"{level}: {lib} is written for {conditions}, not {corner} "
                                 f"({voltage} V, {temperature} C)")
        log = flow_run / "logs/asap7" / level / "base" / f"abstract_{flow_corner}.log"
        if not log.is_file():
            self.problems.append(f"{level}: no log of the session that wrote {lib} ({log})")
            return
        corners = set(re.findall(r"read_liberty\s+-corner\s+(\S+)", log.read_text(errors="replace")))
        if corners != {flow_corner}:
            self.problems.append(f"{level}: the session that wrote {lib} read the corners {sorted(corners)}")

    def level(self, level, partition, top_config):
        config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
        files = config.get("files", {})
        run, report = self.signoff_run(level)
        for key in ("def", "gds"):
            if key not in files:
                self.problems.append(f"signoff/{level}.toml names no [files] {key}")
        layout = self.rebase(files.get("def", f"build/pnr/{level}/final.def"))
        gds = self.rebase(files.get("gds", f"build/pnr/{level}/final.gds"))
        flow_run = self.layouts / level
        self.judged(level, report, files.get("def", ""), layout)
        self.judged(level, report, files.get("gds", ""), gds)

        self.add(level, "GDS", gds, f"{level}.gds", flow_run)
        if not partition:
            self.add(level, "DEF", layout, f"{level}.def", flow_run)
        # the netlist written with the database that the DEF was copied from
        self.add(level, "netlist", flow_run / "results/asap7" / level / "base/6_final.v", f"{level}.v", flow_run)
        for corner in CORNERS:
            self.add(level, f"SPEF {corner}", run / "parasitics" / f"{corner}.spef", f"{level}_{corner}.spef", run)

        if partition:
            macro = next((entry for entry in top_config.get("macro", []) if entry.get("name") == level), None)
            if macro is None:
                self.problems.append(f"signoff/luteq.toml has no [[macro]] {level}")
                macro = {}
            top_run, top_report = self.signoff_run("luteq")
            lef = self.rebase(macro.get("lef", f"build/pnr/{level}/{level}.lef"))
            self.judged(level, top_report, macro.get("lef", ""), lef)
            self.add(level, "LEF", lef, f"{level}.lef", flow_run)
            for corner, (flow_corner, voltage, temperature) in CORNERS.items():
                name = macro.get("lib", {}).get(flow_corner, f"build/pnr/{level}/{level}_{flow_corner}.lib")
                lib = self.rebase(name)
                self.judged(level, top_report, name, lib)
                self.abstract_views(level, flow_run, lib, corner, flow_corner, voltage, temperature)
                self.add(level, f"Liberty {corner}", lib, f"{level}_{corner}.lib", flow_run)

        # a mode's SDC must be the one that sign-off read; the files it sources are taken as named
        for mode in config.get("mode", []):
            for first in mode.get("sdc", []):
                self.judged(level, report, first, first)
                for source in sdc_files(first):
                    self.add(level, f"SDC {mode['name']}", source, str(source), run)
                    for outside in outside_sources(source):
                        print(f"{level}: {source} sources {outside}, which the receiver provides")
        return layout

    def pins(self, layout, run):
        folder = self.out / "pins"
        result = subprocess.run([sys.executable, "scripts/pin_order.py", "--def", str(layout), "--out", str(folder),
                                 "--run", f"layout run {Path(run).resolve()}", "--table", str(folder / "pin_order.rst")],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode:
            self.problems.append((result.stdout.strip().splitlines() or [result.stderr])[-1])
            return
        for edge_file in sorted(folder.glob("*.csv")) + [folder / "pin_order.rst"]:
            self.views.append({"level": "luteq", "view": f"pin order {edge_file.stem}",
                               "file": str(edge_file.relative_to(self.out)), "sha256": self.digest(edge_file),
                               "source": str(Path(layout).resolve()), "run": str(Path(run).resolve()),
                               "commit": self.commit(layout)})

    def budgets(self, partitions, document):
        modes, runs = [], []
        for level in partitions:
            runs.append(str(self.signoff_run(level)[0].resolve()))
            config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
            for mode in config.get("mode", []):
                for sdc in mode.get("sdc", []):
                    pair = f"{re.sub(r'_(tall|wide)$', '', level)}={sdc}"
                    if pair not in modes:
                        modes.append(pair)
        folder = self.out / "budgets"
        folder.mkdir(parents=True, exist_ok=True)
        result = subprocess.run(["tclsh", "scripts/port_budgets.tcl", "--check", document] + modes,
                                capture_output=True, text=True)
        table = folder / "port_budgets.rst"
        table.write_text(f".. generated by scripts/port_budgets.tcl from {' '.join(pair.split('=')[1] for pair in modes)}\n\n"
                         + "".join(line + "\n" for line in result.stdout.splitlines()
                                   if not line.startswith("port budgets:")))
        print(result.stdout.splitlines()[-1] if result.stdout else result.stderr.strip())
        if result.returncode:
            self.problems.append((result.stdout.strip().splitlines() or [result.stderr])[-1])
            return
        self.views.append({"level": " ".join(partitions), "view": "port budgets", "file": str(table.relative_to(self.out)),
                           "sha256": self.digest(table), "source": " ".join(pair.split("=")[1] for pair in modes),
                           "run": " ".join(runs), "commit": self.commit("scripts/port_budgets.tcl")})

    def manifest(self):
        path = self.out / "manifest.csv"
        with open(path, "w", newline="") as stream:
            # verdict is the sign-off run's, and stays empty for a layout run
            writer = csv.DictWriter(stream, ["level", "view", "file", "sha256", "source", "run", "verdict", "commit"],
                                    restval="")
            writer.writeheader()
            writer.writerows(self.views)
        print(f"manifest: {len(self.views)} views -> {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--layouts", default="build/pnr", help="folder of the layout runs")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--document", default="doc/integration.rst", help="document that holds the budgets table")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("top")
    args = parser.parse_args()

    handoff = Handoff(args)
    shutil.rmtree(handoff.out, ignore_errors=True)
    handoff.out.mkdir(parents=True)
    top_config = tomllib.loads(Path(f"signoff/{args.top}.toml").read_text())

    layout = handoff.level(args.top, False, top_config)
    for level in args.partition:
        handoff.level(level, True, top_config)
    handoff.pins(layout, handoff.layouts / args.top)
    handoff.budgets(args.partition, args.document)
    handoff.manifest()

    for problem in handoff.problems:
        print(f"miss  {problem}")
    verdict = "FAIL" if handoff.problems else "PASS"
    print(f"{verdict}  hand-off: {len(handoff.views)} views of {1 + len(args.partition)} levels in {handoff.out}, "
          f"{len(handoff.problems)} missing, stale or wrong")
    return 1 if handoff.problems else 0


if __name__ == "__main__":
    sys.exit(main())
