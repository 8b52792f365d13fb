"""Floorplan and scan targets held against a placed database and the flow's settings."""
import argparse
import os
import re
import sys

# targets of the specification, per level
TARGETS = {
    "pool_slice": {
        "utilization": {"base": 52.0, "final": 56.0},
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "halo_um": 2.0,
        "orientations": "MY R0",
        "chains": {"clk": (2, 0)},
        "edges": [
            ("south", r"(req|ret|wr)_.*"),
            ("west", r"clk|rst_n|scan_.*"),
        ],
    },
    "resolve_engine": {
        "utilization": {"base": 52.0, "final": 56.0},
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "halo_um": 2.0,
        "orientations": "MY R0",
        "chains": {"clk": (4, 0)},
        "edges": [
            ("north south", r"(req|ret)_.*"),
            ("north", r"load_.*"),
            ("south", r"pix_.*"),
            ("west", r"clk|rst_n|scan_.*|cfg_.*|stat_.*"),
        ],
    },
    "perentie_tbr": {
        "utilization": None,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "halo_um": 1.0,
        "partitions": "u_slice_0 R0 u_slice_1 R0 u_resolve R0 u_slice_2 MX u_slice_3 MX",
        "chains": {"clk": (3, 12), "ring_clk": (1, 15)},
        "edges": [
            ("north", r"tile_.*"),
            ("south", r"pix_.*"),
            ("west", r"clk|rst_n|ring_.*|scan_.*"),
        ],
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = re.fullmatch(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
                if not match:
                    sys.exit(f"check-floorplan: {path}:{number}: cannot read '{line}'")
                settings[match.group(1)] = match.group(2).strip()
    return settings


def check_settings(check, level, settings, target):
    check.expect(settings.get("MAX_ROUTING_LAYER") == target["top_layer"],
                 f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, "
                 f"the {level} routes up to {target['top_layer']}")
    halo = float(settings.get("MACRO_HALO", "0"))
    check.expect(halo >= target["halo_um"],
                 f"settings: MACRO_HALO is {halo} um, the keep-out around each macro is {target['halo_um']} um")
    if "orientations" in target:
        check.expect(settings.get("MACRO_ORIENT") == target["orientations"],
                     f"settings: MACRO_ORIENT is '{settings.get('MACRO_ORIENT')}', the macros face inward "
                     f"as '{target['orientations']}' (pins on the macro's west edge)")
    if "partitions" in target:
        check.expect(settings.get("PARTITIONS") == target["partitions"],
                     f"settings: PARTITIONS is '{settings.get('PARTITIONS')}', the column north to south is "
                     f"'{target['partitions']}'")
    words = settings.get("SCAN_CHAINS", "").split()
    chains = {words[i]: (int(words[i + 1]), int(words[i + 2])) for i in range(0, len(words) - 2, 3)}
    check.expect(chains == target["chains"],
                 f"settings: SCAN_CHAINS gives {chains}, the {level} has {target['chains']} (count, first port)")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            distances = {
                "west": box.xMin() - die.xMin(),
                "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(),
                "north": die.yMax() - box.yMax(),
            }
            return min(distances, key=distances.get), box.getTechLayer().getName()
    return None, None


def check_pins(check, block, target, lanes):
    widths = {}
    for bterm in block.getBTerms():
        base = bterm.getName().split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, layer = edge_of(block, bterm)
        if not check.expect(edge is not None, f"pins: {name} is not placed"):
            continue
        check.expect(LAYERS.index(layer) <= LAYERS.index(target["top_layer"]),
                     f"pins: {name} is on {layer}, above {target['top_layer']}")
        base = name.split("[")[0]
        for edges, pattern in target["edges"]:
            if re.fullmatch(pattern, base):
                allowed = edges.split()
                if len(allowed) > 1 and lanes:
                    allowed = [lane_edge(name, widths[base], lanes)]
                if edge not in allowed:
                    misplaced.append(f"{name} is on the {edge} edge, its place is {' or '.join(allowed)}")
                break
        else:
            misplaced.append(f"{name} has no edge in the targets")
    for message in misplaced[:10]:
        check.failures.append(f"pins: {message}")
    check.expect(len(misplaced) <= 10, f"pins: {len(misplaced)} pins in all are on the wrong edge")


def lane_edge(name, width, lanes):
    # the first half of each eye's lanes sits on the north edge, the rest on the south edge
    bit = int(re.search(r"\[(\d+)\]", name).group(1))
    lane = (bit // (width // (2 * lanes))) % lanes
    return "north" if lane < (lanes + 1) // 2 else "south"


def check_macros(check, level, block, target):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    if level == "pool_slice":
        macros.sort(key=lambda inst: inst.getBBox().xMin())
        rows = {inst.getBBox().yMax() for inst in macros}
        check.expect(len(rows) == 1, f"macros: the banks are not in one row (tops at {sorted(rows)})")
        for index, inst in enumerate(macros):
            orientation = target["orientations"].split()[index % 2]
            check.expect(inst.getOrient() == orientation,
                         f"macros: {inst.getName()} is {inst.getOrient()}, number {index} from the west "
                         f"must be {orientation} so its pins face its pair")
            check.expect(core.yMax() - inst.getBBox().yMax() < 2 * 270,
                         f"macros: {inst.getName()} is not against the north edge of the core")
    elif level == "resolve_engine":
        for inst in macros:
            box = inst.getBBox()
            west = (box.xMin() + box.xMax()) / 2 < (core.xMin() + core.xMax()) / 2
            orientation = target["orientations"].split()[0 if west else 1]
            check.expect(inst.getOrient() == orientation,
                         f"macros: {inst.getName()} is {inst.getOrient()}, on the {'west' if west else 'east'} "
                         f"side it must be {orientation} so its pins face inward")
        meshes = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"),
                        key=lambda inst: inst.getBBox().xMin())
        site = 54
        check.expect(len(meshes) == 2 and meshes[0].getBBox().xMin() - core.xMin() < site
                     and core.xMax() - meshes[-1].getBBox().xMax() < site,
                     "macros: the mesh macros are not at the west and east ends of the core")
    else:
        expected = target["partitions"].split()
        order = sorted(macros, key=lambda inst: -inst.getBBox().yMax())
        found = [word for inst in order for word in (inst.getName(), inst.getOrient())]
        check.expect(found == expected, f"partitions: north to south the column is {' '.join(found)}, "
                                        f"it must be {' '.join(expected)}")
        for upper, lower, gap in partition_channels(block):
            check.expect(0 < gap <= 10.0, f"partitions: the channel between {upper} and {lower} is "
                                          f"{gap:.2f} um, at most 10 um")


def partition_channels(block):
    # neighbours in the column, north to south, with the space between them in um
    order = sorted((inst for inst in block.getInsts() if inst.isBlock()), key=lambda inst: -inst.getBBox().yMax())
    return [(upper.getName(), lower.getName(), microns(block, upper.getBBox().yMin() - lower.getBBox().yMax()))
            for upper, lower in zip(order, order[1:])]


def check_keepouts(check, block, target):
    halo = int(target["halo_um"] * block.getDbUnitsPerMicron())
    zones = []
    for inst in block.getInsts():
        if inst.isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = 0
    for inst in block.getInsts():
        if inst.isBlock():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                if intruders < 5:
                    check.failures.append(f"keep-out: {inst.getName()} lies within the halo of {name}")
                intruders += 1
    check.expect(intruders <= 5, f"keep-out: {intruders} cells in all lie within macro halos")


def cell_kind(master):
    # ASAP7 fill and decap cells are both CORE SPACER in the LEF
    kind = master.getType()
    if master.isBlock():
        return "macro"
    if kind == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
        return "filler"
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return "tap"
    return "cell"


def covered_area(boxes):
    # area of a union of rectangles, on a grid of their own edges
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def utilization(block, halo_um):
    # standard cells with taps, without fill and decap, over the core less the macros and
    # their halos; a halo that reaches past the core edge or into another halo counts once
    halo = int(round(halo_um * block.getDbUnitsPerMicron()))
    core = block.getCoreArea()
    keepouts = []
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_kind(master)
        if kind == "macro":
            box = inst.getBBox()
            keepouts.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                             min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
        elif kind in ("cell", "tap"):
            cells += master.getWidth() * master.getHeight()
    keepouts = [box for box in keepouts if box[0] < box[2] and box[1] < box[3]]
    free = core.dx() * core.dy() - covered_area(keepouts)
    return 100.0 * cells / free


def check_supply_layers(check, block, target):
    limit = LAYERS.index(target["top_supply_layer"])
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if not check.expect(net is not None, f"grid: no {name} net"):
            continue
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                  if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYERS}
        check.expect(layers, f"grid: {name} has no straps")
        high = [layer for layer in layers if LAYERS.index(layer) > limit]
        check.expect(not high, f"grid: {name} has straps on {' '.join(sorted(high))}, above {target['top_supply_layer']}")


def clock_domain(inst):
    # follow the clock pin back through buffers, inverters and gates to a port or a clock mux
    net = inst.findITerm("CLK").getNet()
    ports = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports.update(bterm.getName() for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
                for term in driver.getITerms():
                    if term.isInputSignal() and term.getMTerm().getName() not in ("ENA", "SE"):
                        pending.append(term.getNet())
    return "ring_clk" if "ring_clk" in ports else "clk" if "clk" in ports else "none"


def scan_loads(net):
    # scan inputs and ports reached from a net, through the buffers that repair may have put in between
    loads = []
    ports = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        ports.update(bterm.getName() for bterm in net.getBTerms())
        for iterm in net.getITerms():
            name = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if name == "SI":
                loads.append(iterm)
            elif iterm.isInputSignal() and master.startswith("BUF"):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return loads, ports


def check_chains(check, block, target):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    stitched = set()
    for domain, (count, first) in target["chains"].items():
        for port in range(first, first + count):
            name = f"scan_in[{port}]"
            bterm = block.findBTerm(name)
            if not check.expect(bterm is not None and bterm.getNet() is not None, f"scan: no port {name}"):
                continue
            net = bterm.getNet()
            length = 0
            domains = set()
            while True:
                loads, ends = scan_loads(net)
                if len(loads) != 1:
                    break
                flop = loads[0].getInst()
                if flop.getName() in stitched:
                    check.failures.append(f"scan: chain {port} runs into {flop.getName()} a second time")
                    break
                stitched.add(flop.getName())
                domains.add(clock_domain(flop))
                length += 1
                net = flop.findITerm("QN").getNet()
            check.expect(f"scan_out[{port}]" in ends,
                         f"scan: chain {port} from {name} ends at {sorted(ends) or 'no port'}, not at scan_out[{port}]")
            check.expect(length > 0, f"scan: chain {port} holds no flop")
            check.expect(domains <= {domain}, f"scan: chain {port} mixes clock domains {sorted(domains)}, "
                                              f"it belongs to {domain}")
            print(f"scan chain {port}: {length} flops on {domain}")
    missing = set(flops) - stitched
    check.expect(not missing, f"scan: {len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")


def pending_kinds(name, path="signoff/pending"):
    kinds = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return kinds
    for line in lines:
        words = line.split()
        if words and words[0].startswith(name + "/"):
            kinds.add(words[0][len(name) + 1:])
    return kinds


def settle(name, failures, listed):
    # A miss listed in signoff/pending under NAME/KIND stays open; a listed row under
    # which nothing fails is itself a failure.
    failures = list(failures)
    missed = {failure.split(":")[0] for failure in failures}
    for kind in sorted(listed - missed):
        failures.append(f"pending: the row {name}/{kind} covers nothing that fails")
    verdict = "PASS"
    lines = []
    for failure in failures:
        if failure.split(":")[0] in listed:
            lines.append(f"OPEN {failure}")
        else:
            lines.append(f"FAIL {failure}")
            verdict = "FAIL"
    if verdict == "PASS" and failures:
        verdict = "OPEN"
    return verdict, lines


# The plan states whole percents, so a figure up to half a point over still holds it. More
# than 4 points under, which is about what the final drop adds over the base, means the
# outline was sized for some other cell count.
UTILIZATION_ABOVE = 0.5
UTILIZATION_BELOW = 4.0


def check_utilization(check, level, revision, block, settings):
    if "MACRO_HALO" not in settings:
        sys.exit(f"check-floorplan: the {level} settings give no MACRO_HALO")
    placed = utilization(block, float(settings["MACRO_HALO"]))
    plan = TARGETS[level]["utilization"][revision]
    figure = f"{placed:.1f}% of the core less macros and halos, planned {plan:.0f}%"
    check.expect(placed <= plan + UTILIZATION_ABOVE, f"utilization: {figure}, more than {UTILIZATION_ABOVE} points above")
    check.expect(placed >= plan - UTILIZATION_BELOW, f"utilization: {figure}, more than {UTILIZATION_BELOW:.0f} points below")
    return figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", choices=["utilization"], help="judge this target alone, on one line")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("revision", choices=["base", "final"])
    parser.add_argument("database")
    parser.add_argument("settings", nargs="+")
    args = parser.parse_args()
    level, revision = args.level, args.revision
    settings = read_settings(args.settings)
    target = TARGETS[level]
    name = f"check-floorplan/{level}-{revision}"
    check = Check()

    # odb exists only inside OpenROAD's Python, and the round-trip check imports this file without it
    import odb
    if not os.path.isfile(args.database):
        sys.exit(f"check-floorplan: cannot read {args.database}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
    except Exception as error:
        sys.exit(f"check-floorplan: cannot read {args.database}: {error}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check-floorplan: {args.database} holds no design")

    if args.only == "utilization":
        if not target["utilization"]:
            sys.exit(f"check-floorplan: the {level} has no utilization target")
        figure = check_utilization(check, level, revision, block, settings)
        listed = pending_kinds(name, args.pending) & {"utilization"}
        verdict, lines = settle(name, check.failures, listed)
        detail = "; ".join(line.split(": ", 1)[1] for line in lines) if lines else figure
        print(f"check-floorplan {level}-{revision} utilization: {verdict} {detail}")
        sys.exit(1 if verdict == "FAIL" else 0)

    check_settings(check, level, settings, target)
    lanes = 0
    if level == "resolve_engine":
        lanes = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("req_valid[")) // 2

    check_pins(check, block, target, lanes)
    check_macros(check, level, block, target)
    check_keepouts(check, block, target)
    check_supply_layers(check, block, target)
    check_chains(check, block, target)
    if target["utilization"]:
        print(f"utilization {check_utilization(check, level, revision, block, settings)}")

    cells = [inst.getMaster().getName() for inst in block.getInsts() if cell_kind(inst.getMaster()) == "cell"]
    slvt = 100.0 * sum(name.endswith("_SL") for name in cells) / len(cells)
    check.expect(slvt <= 32.0, f"threshold mix: {slvt:.1f}% of cells are SLVT, at most 32%")
    print(f"SLVT {slvt:.1f}% of cells")

    verdict, lines = settle(name, check.failures, pending_kinds(name, args.pending))
    for line in lines:
        print(line)
    print(f"check-floorplan {level}-{revision}: {verdict}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
