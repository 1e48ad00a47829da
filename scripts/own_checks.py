#!/usr/bin/env python3
"""Run the project's own checks and write one verdict line for each."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VERDICT = re.compile(r"^(PASS|FAIL)\b(?: \(estimate\))?\s*(.*)$")


def run(name, command, log, timeout):
    """Status, figure and seconds of one check; its whole output goes to the log."""
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the check's sessions run in its own process group, which goes as a whole
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            code = None
    seconds = time.monotonic() - start

    verdicts = []
    for line in Path(log).read_text(errors="replace").splitlines():
        match = VERDICT.match(line)
        if match:
            verdicts.append((match.group(1), match.group(2)))
    failed = [text for status, text in verdicts if status == "FAIL"]
    figure = " | ".join(text for _, text in verdicts)
    if code is None:
        return "FAIL", f"time-out after {timeout} s; {figure}", seconds
    if code != 0 and not failed:
        return "FAIL", f"exit {code} without a FAIL line; {figure}", seconds
    if not verdicts:
        return "FAIL", "no verdict line", seconds
    return ("FAIL" if failed or code else "PASS"), figure, seconds


def fingerprint(paths):
    """Size and time of each input, links resolved, to tell whether one changed during the run."""
    found = {}
    for path in paths:
        real = os.path.realpath(path)
        try:
            status = os.stat(real)
            found[path] = (real, status.st_size, status.st_mtime_ns)
        except OSError:
            found[path] = (real, None, None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="append", required=True, metavar="NAME=COMMAND")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each check")
    parser.add_argument("--inputs", nargs="*", default=[], help="files that must not change during the run")
    args = parser.parse_args()

    checks = []
    for item in args.check:
        name, _, command = item.partition("=")
        if not name or not command:
            parser.error(f"{item}: give NAME=COMMAND")
        checks.append((name, command))
    Path(args.logs).mkdir(parents=True, exist_ok=True)

    def one(check):
        name, command = check
        log = Path(args.logs) / (re.sub(r"\W+", "_", name).strip("_") + ".log")
        status, figure, seconds = run(name, command, log, args.timeout)
        line = f"{status}  {name}: {figure} ({seconds:.0f} s, log {log})"
        print(line, flush=True)
        return line

    before = fingerprint(args.inputs)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        lines = list(pool.map(one, checks))
    changed = [real for path, (real, *_) in before.items() if fingerprint([path])[path] != before[path]]
    if changed:
        line = f"FAIL  inputs: {len(changed)} changed during the run, so the checks read different data: {', '.join(changed)}"
        print(line, flush=True)
        lines.append(line)

    failed = sum(line.startswith("FAIL") for line in lines)
    text = [f"own checks, {args.title}, {time.strftime('%Y-%m-%d %H:%M')}"] + lines
    text.append(f"{len(lines) - failed} passed, {failed} failed")
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(text) + "\n")
    print(f"{len(lines) - failed} passed, {failed} failed, summary in {args.summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
