#!/usr/bin/env python3
"""Flat timing across the hierarchy at SS and FF, one sta session a corner."""
import os
import re
import subprocess
import sys

EXPECTED = {"ss": ["setup", "hold"], "ff": ["hold"]}


def run(corner, out):
    log = os.path.join(out, f"flat_{corner}.log")
    environment = dict(os.environ, CORNER=corner)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "flow/flat_timing.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    text = open(log).read()
    failures = []
    if result.returncode != 0:
        failures.append(f"{corner}: sta exited with {result.returncode}")
    for line in text.splitlines():
        if re.match(r"(Error|\[ERROR)", line):
            failures.append(f"{corner}: {line}")
    # every net of every level must carry extracted parasitics
    loaded = re.findall(r"Found (\d+) unannotated drivers with loads, (\d+) without", text)
    if not loaded:
        failures.append(f"{corner}: no parasitic annotation report")
    for with_loads, _ in loaded:
        if int(with_loads) > 0:
            failures.append(f"{corner}: {with_loads} drivers with loads but without parasitics")
    figures = {}
    for match in re.finditer(r"^flat (setup|hold) (\w+) wns (\S+) ps tns (\S+) ps$", text, re.M):
        figures[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    for check in EXPECTED[corner]:
        if check not in figures:
            failures.append(f"{corner}: no {check} figure in {log}")
        elif figures[check][0] < 0:
            failures.append(f"{corner}: {check} wns {figures[check][0]:.1f} ps tns {figures[check][1]:.1f} ps")
    return figures, failures


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/flat"
    os.makedirs(out, exist_ok=True)
    failures = []
    lines = []
    for corner in EXPECTED:
        figures, missed = run(corner, out)
        failures += missed
        for check, (worst, total) in figures.items():
            lines.append(f"{check} {corner} wns {worst:.1f} ps tns {total:.1f} ps")
    with open(os.path.join(out, "flat_summary.txt"), "w") as handle:
        handle.write("\n".join(lines + failures) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL flat timing: {failure}")
    if failures:
        sys.exit(1)
    print("PASS flat timing")


if __name__ == "__main__":
    main()
