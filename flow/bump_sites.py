"""Generates the [power] bump sites of signoff/perentie_tbr.toml from the top's M9 straps.

Run: openroad -python -exit flow/bump_sites.py build/perentie_tbr-base/4_pdn.odb
Each bump is a 16 um pad on a 50 um pitch per rail, fed as points every 2 um along each M9 strap of its
rail that lies whole under the pad. VSS sites are the VDD sites mirrored about the die's middle.
"""
import sys

import odb

COLUMNS_UM = (21.516, 71.516, 121.516, 171.516)
VDD_FIRST_ROW_UM = 32.17
PITCH_UM = 50.0
ROWS = 7
PAD_UM = 16.0
STEP_UM = 2.0


def straps(block, net_name):
    found = set()
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                found.add(((box.xMin() + box.xMax()) / 2000.0, (box.xMax() - box.xMin()) / 1000.0))
    if not found:
        sys.exit(f"bump_sites.py: no M9 straps on {net_name}")
    return sorted(found)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit flow/bump_sites.py PDN_ODB")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die_height = block.getDieArea().yMax() / 1000.0
    first_row = {"VDD": VDD_FIRST_ROW_UM, "VSS": die_height - VDD_FIRST_ROW_UM - (ROWS - 1) * PITCH_UM}
    half = PAD_UM / 2
    for net_name in ("VDD", "VSS"):
        points = []
        for row in range(ROWS):
            centre_y = first_row[net_name] + PITCH_UM * row
            for centre_x in COLUMNS_UM:
                under = [(x, width) for x, width in straps(block, net_name) if abs(x - centre_x) + width / 2 <= half + 1e-6]
                if not under:
                    sys.exit(f"bump_sites.py: no {net_name} strap under the pad at ({centre_x}, {centre_y})")
                for x, width in under:
                    count = int(round((PAD_UM - width) / STEP_UM))
                    for step in range(count + 1):
                        points.append((x, centre_y - half + width / 2 + step * STEP_UM))
        print(f"sources.{net_name} = [")
        for index in range(0, len(points), 16):
            chunk = points[index:index + 16]
            print("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in chunk) + ",")
        print("]")


main()
