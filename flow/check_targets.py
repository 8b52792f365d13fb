"""Block targets held against the placed databases: channel widths, SLVT share and cell count."""
import argparse
import os
import sys

import odb

from check_floorplan import cell_kind, partition_channels, pending_kinds, read_settings, settle

CHANNEL_UM = 10.0
SLVT_PCT = 32.0
PLACEMENTS = {"pool_slice": 4, "resolve_engine": 1}

# Standard cells of each level at detailed placement, before the clock tree, as derived in the
# design plan (Sizes and margins, Cells per level). The requirements' estimate of about 103,000 for the
# block is not a limit here, and the plan keeps it beside these figures. 10% either way is wide of
# the 0.2% by which the placements of 9adf413 and 6c5e5b8 differ, and narrower than the slice's
# timing-driven buffering (about 3,200 cells) or one step of BLEND_LANES at the resolve engine
# (6,776 synthesized cells before the radix-4 lerps).
PLANNED_CELLS = {
    "base": {"pool_slice": 19600, "resolve_engine": 34500, "perentie_tbr": 16500},
    "final": {"pool_slice": 22600, "resolve_engine": 36300, "perentie_tbr": 16400},
}
CELL_TOLERANCE = 0.10


def fail_to_read(message):
    print(f"check-targets: FAIL {message}")
    sys.exit(1)


def read_block(path, module):
    if not os.path.isfile(path):
        fail_to_read(f"cannot read {path}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail_to_read(f"cannot read {path}: {error}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail_to_read(f"{path} holds no design")
    if block.getName() != module:
        fail_to_read(f"{path} holds {block.getName()}, not {module}")
    return block


def count_cells(block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if cell_kind(master) == "cell":
            cells += 1
            slvt += master.getName().endswith("_SL")
    if not cells:
        fail_to_read(f"{block.getName()} holds no placed standard cell")
    return cells, slvt


def placements(top):
    found = {}
    for inst in top.getInsts():
        name = inst.getMaster().getName()
        if inst.isBlock():
            found[name] = found.get(name, 0) + 1
    return found


def read_levels(args):
    top = read_block(args.top, "perentie_tbr")
    counts = {"perentie_tbr": count_cells(top)}
    for level, path in (("pool_slice", args.slice), ("resolve_engine", args.resolve)):
        counts[level] = count_cells(read_block(path, level))
    return top, counts


def check_channels(args):
    failures = []
    settings = read_settings(args.settings)
    if "CHANNEL" not in settings:
        fail_to_read("the top settings give no CHANNEL")
    setting = float(settings["CHANNEL"])
    if setting > CHANNEL_UM:
        failures.append(f"channels: CHANNEL is {setting:g} um in the settings")

    top = read_block(args.top, "perentie_tbr")
    partitions = settings.get("PARTITIONS", "").split()[::2]
    found = sorted(inst.getName() for inst in top.getInsts() if inst.isBlock())
    if not partitions or found != sorted(partitions):
        fail_to_read(f"{args.top} holds partitions {' '.join(found) or 'none'}, "
                     f"the settings list {' '.join(partitions) or 'none'}")

    # partition outlines, not their halos, bound a channel
    channels = partition_channels(top)
    for upper, lower, gap in channels:
        if not 0 < gap <= CHANNEL_UM:
            failures.append(f"channels: {upper} to {lower} is {gap:.2f} um")
    upper, lower, widest = max(channels, key=lambda channel: channel[2])
    figure = (f"widest channel {widest:.2f} um ({upper} to {lower}) of {len(channels)}, "
              f"CHANNEL {setting:g} um, at most {CHANNEL_UM:g} um")
    return failures, figure


def check_slvt(args):
    _, counts = read_levels(args)
    cells = sum(counts[level][0] * PLACEMENTS.get(level, 1) for level in counts)
    slvt = sum(counts[level][1] * PLACEMENTS.get(level, 1) for level in counts)
    shares = {level: 100.0 * counts[level][1] / counts[level][0] for level in counts}
    shares["block"] = 100.0 * slvt / cells
    failures = [f"slvt: the {level} is over" for level, share in shares.items() if share > SLVT_PCT]
    figure = ", ".join(f"{level} {share:.1f}%" for level, share in shares.items())
    return failures, f"SLVT {figure}, at most {SLVT_PCT:g}%"


def check_cells(args):
    top, counts = read_levels(args)
    found = placements(top)
    if found != PLACEMENTS:
        fail_to_read(f"{args.top} places {found}, the column holds {PLACEMENTS}")
    plan = PLANNED_CELLS[args.revision]

    failures = []
    levels = []
    for level in plan:
        cells = counts[level][0]
        deviation = cells / plan[level] - 1
        levels.append(f"{level} {cells:,} against {plan[level]:,} ({deviation:+.1%})")
        if deviation > CELL_TOLERANCE:
            failures.append(f"cells: the {level} is {deviation:.1%} above the plan")
        if deviation < -CELL_TOLERANCE:
            failures.append(f"cells: the {level} is {-deviation:.1%} below the plan")

    total = sum(counts[level][0] * found.get(level, 1) for level in counts)
    planned = sum(plan[level] * found.get(level, 1) for level in plan)
    terms = " + ".join([f"{found[level]} x {counts[level][0]:,}" for level in PLACEMENTS]
                       + [f"{counts['perentie_tbr'][0]:,}"])
    figure = (f"{total:,} placed cells ({terms}) against the plan's {planned:,}; "
              f"{', '.join(levels)}; {CELL_TOLERANCE:.0%} allowed a level")
    return failures, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["channels", "slvt", "cells"])
    parser.add_argument("revision", choices=["base", "final"])
    parser.add_argument("--top", required=True, help="the top's placed database")
    parser.add_argument("--slice", help="the pool slice's placed database")
    parser.add_argument("--resolve", help="the resolve engine's placed database")
    parser.add_argument("--settings", nargs="+", default=[], help="the top's flow settings")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    if args.kind == "channels" and not args.settings:
        parser.error("channels needs --settings")
    if args.kind != "channels" and not (args.slice and args.resolve):
        parser.error(f"{args.kind} needs --slice and --resolve")

    failures, figure = {"channels": check_channels, "slvt": check_slvt, "cells": check_cells}[args.kind](args)

    name = f"check-targets/perentie_tbr-{args.revision}"
    listed = pending_kinds(name, args.pending) & {args.kind}
    verdict, lines = settle(name, failures, listed)
    reasons = "; ".join(line.split(": ", 1)[1] for line in lines)
    print(f"check-targets {args.kind} perentie_tbr-{args.revision}: {verdict} {figure}" + (f": {reasons}" if reasons else ""))
    sys.exit(1 if verdict == "FAIL" else 0)


main()
