"""Synthesized and placed cell counts of every level and revision."""
import os
import re
import sys

LEVELS = ["pool_slice", "resolve_engine", "perentie_tbr"]
REVISIONS = ["base", "final"]


def synthesized(path):
    # the stat table lists count, area and cell name; kit cells end in _ASAP7_75t_<vt>
    count = 0
    area = 0.0
    seen = False
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\s+(\d+)\s+(\S+)\s+(\S+)\s*", line)
            if not match:
                continue
            if match.group(3) == "cells":
                seen = True
                continue
            if "_ASAP7_75t_" in match.group(3):
                count += int(match.group(1))
                area += float(match.group(2))
    if not seen or not count:
        sys.exit(f"cells: {path} has no cell table")
    return count, area


def placed(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^cells (\d+) logic (\d+) area (\d+) slvt ([\d.]+) %", text, re.M)
    utilization = re.search(r"^utilization ([\d.]+) %", text, re.M)
    if not match or not utilization:
        sys.exit(f"cells: {path} has no cell summary")
    return int(match.group(2)), int(match.group(3)), float(utilization.group(1)), float(match.group(4))


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build"
    print(f"{'level':<16}{'revision':<10}{'synth cells':>12}{'synth um2':>11}{'placed cells':>14}{'placed um2':>12}"
          f"{'util %':>8}{'SLVT %':>8}")
    missing = 0
    for level in LEVELS:
        for revision in REVISIONS:
            out = os.path.join(build, f"{level}-{revision}")
            row = f"{level:<16}{revision:<10}"
            stat = os.path.join(out, "synth_stat.txt")
            if os.path.isfile(stat):
                count, area = synthesized(stat)
                row += f"{count:>12}{area:>11.0f}"
            else:
                row += f"{'not built':>23}"
                missing += 1
            summary = os.path.join(out, "6_place.summary")
            if os.path.isfile(summary):
                count, area, utilization, slvt = placed(summary)
                row += f"{count:>14}{area:>12}{utilization:>8.1f}{slvt:>8.1f}"
            else:
                row += f"{'not placed':>26}"
            print(row)
    sys.exit(1 if missing else 0)


main()
