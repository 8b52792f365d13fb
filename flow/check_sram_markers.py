"""The top's M4.W.3 markers against the SRAM footprints inside its partitions.

usage: check_sram_markers.py VIOLATIONS TOP_DEF LEF_DIR PARTITION=DEF...

Sign-off's DRC of the top reads each SRAM inside a partition's GDS as an empty cell, so the M4 pads of
the vias onto the SRAMs' 96 nm supply bars stand alone there and break M4.W.3, while the partitions'
own DRC, which takes the SRAMs as their LEF pins, passes the same shapes. This check stands in for that
part of the top's DRC: it passes only if every M4.W.3 marker lies inside the footprint of an SRAM of a
partition, and it fails on any other marker of that rule, on a line it cannot read, and on a file or
footprint that is missing.
"""
import re
import sys
from pathlib import Path

RULE = "M4.W.3"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise ValueError("no UNITS line")
    return int(match.group(1))


def die_size(text, units):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise ValueError("no DIEAREA line")
    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
    return x1 - x0, y1 - y0


def components(text, units):
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in body.split(";"):
        match = COMPONENT.match(line.strip().replace("\n", " "))
        if match:
            name, master, x, y, orient = match.groups()
            yield name, master, int(x) / units, int(y) / units, orient


def lef_size(path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
    if not match:
        raise ValueError(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def place(box, x, y, orient, width, height):
    """A box in a cell's own frame, placed at (x, y) with a DEF orientation."""
    x0, y0, x1, y1 = box
    if orient in ("N", "FS"):
        xs = (x0, x1)
    elif orient in ("FN", "S"):
        xs = (width - x1, width - x0)
    else:
        raise ValueError(f"orientation {orient} not handled")
    ys = (y0, y1) if orient in ("N", "FN") else (height - y1, height - y0)
    return xs[0] + x, ys[0] + y, xs[1] + x, ys[1] + y


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    violations, top_def, lef_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    partitions = dict(argument.split("=", 1) for argument in sys.argv[4:])
    for path in [violations, top_def] + [Path(value) for value in partitions.values()]:
        if not path.is_file():
            print(f"check-sram-markers: FAIL missing file {path}")
            return 1

    top_text = top_def.read_text()
    top_units = def_units(top_text)
    footprints = []
    for name, master, x, y, orient in components(top_text, top_units):
        if master not in partitions:
            continue
        text = Path(partitions[master]).read_text()
        units = def_units(text)
        width, height = die_size(text, units)
        for sram, sram_master, sx, sy, sorient in components(text, units):
            lef = lef_dir / f"{sram_master}.lef"
            if not sram_master.startswith("fake"):
                continue
            if not lef.is_file():
                print(f"check-sram-markers: FAIL missing LEF {lef}")
                return 1
            sw, sh = lef_size(lef)
            inner = place((0.0, 0.0, sw, sh), sx, sy, sorient, sw, sh)
            footprints.append((f"{name}/{sram}", place(inner, x, y, orient, width, height)))
    if not footprints:
        print("check-sram-markers: FAIL no SRAM footprint found in the partitions")
        return 1

    inside = {}
    outside = []
    unread = []
    for number, line in enumerate(violations.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != RULE:
            continue
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        except ValueError:
            unread.append(f"{number}: {line}")
            continue
        owner = next((name for name, (bx0, by0, bx1, by1) in footprints
                      if bx0 - 1e-3 <= min(x0, x1) and max(x0, x1) <= bx1 + 1e-3
                      and by0 - 1e-3 <= min(y0, y1) and max(y0, y1) <= by1 + 1e-3), None)
        if owner is None:
            outside.append(line)
        else:
            partition = owner.split("/")[0]
            inside[partition] = inside.get(partition, 0) + 1
    for line in unread:
        print(f"unread line {line}")
    for line in outside[:20]:
        print(f"{RULE} marker outside every SRAM footprint: {line}")
    total = sum(inside.values())
    summary = (f"{total} {RULE} markers inside SRAM footprints "
               f"({', '.join(f'{k} {v}' for k, v in sorted(inside.items()))}), {len(outside)} outside, "
               f"{len(unread)} unread lines, {len(footprints)} footprints")
    if unread or outside:
        print(f"check-sram-markers: FAIL {summary}")
        return 1
    print(f"check-sram-markers: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
