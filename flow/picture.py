# Generates runs/layout_pool_slice.png, runs/layout_resolve_engine.png and runs/layout_top.png from routed DEF
import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CELL_CLASSES = ["logic", "filler", "macro"]

# colours in RGB
BACKGROUND = (255, 255, 255)
FILLER_COLOUR = (228, 228, 228)
LOGIC_COLOUR = (150, 150, 150)
MACRO_COLOUR = (52, 84, 140)
FRAME_COLOUR = (30, 30, 30)
ROUTING_COLOURS = {
    "M2": (40, 110, 230),
    "M3": (220, 50, 50),
    "M4": (30, 150, 60),
    "M5": (230, 150, 0),
    "M6": (150, 60, 190),
    "M7": (0, 150, 160),
}

ORIENTATIONS = {
    "N": db.Trans.R0,
    "W": db.Trans.R90,
    "S": db.Trans.R180,
    "E": db.Trans.R270,
    "FS": db.Trans.M0,
    "FE": db.Trans.M45,
    "FN": db.Trans.M90,
    "FW": db.Trans.M135,
}


def lef_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
            lef_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M).group(1).split()
            if lef_class[0] == "BLOCK":
                kind = "macro"
            elif lef_class[-1] in ("SPACER", "WELLTAP"):
                kind = "filler"
            else:
                kind = "logic"
            sizes[name] = (kind, float(size.group(1)), float(size.group(2)))
    return sizes


# Placed cells and signal routing of one DEF, flattened into one region per cell class or layer. Supply
# nets (SPECIALNETS) and via shapes are not read, so no part of the power grid reaches the picture.
def read_def(def_file, lef_files, sizes, blocks):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "1100/0"
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    placed = set(instance.cell.name for instance in top.each_inst())
    unknown = sorted(name for name in placed if name not in sizes and not name.startswith("VIA"))
    if unknown:
        sys.exit("picture: %s places cells without a LEF size: %s" % (def_file, ", ".join(unknown)))

    # a box per master on its class layer, flattened with the placement
    class_layers = {kind: layout.layer(number, 0) for number, kind in enumerate(CELL_CLASSES, 1000)}
    for name in placed - set(blocks):
        if name in sizes:
            kind, width, height = sizes[name]
            layout.cell(name).shapes(class_layers[kind]).insert(db.DBox(0, 0, width, height))

    regions = {kind: db.Region(top.begin_shapes_rec(index)) for kind, index in class_layers.items()}
    for name in ROUTING_LAYERS:
        index = layout.find_layer(db.LayerInfo(name))
        regions[name] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    die = db.Region(top.begin_shapes_rec(layout.find_layer(1100, 0))).bbox()
    if die.empty():
        sys.exit("picture: %s has no DIEAREA" % def_file)

    # Partition placements come from the COMPONENTS lines. KLayout leaves out the offset of a flipped
    # partition (FS), because the abstract names itself as a FOREIGN cell that has no geometry here.
    placements = []
    if blocks:
        component = re.compile(r"^\s*-\s+(\S+)\s+(%s)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)" % "|".join(blocks))
        units = 1.0 / layout.dbu
        with open(def_file) as text:
            for line in text:
                match = component.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    _, width, height = sizes[master]
                    rotation = ORIENTATIONS[orientation]
                    outline = db.Box(0, 0, round(width * units), round(height * units)).transformed(rotation)
                    shift = db.Vector(int(x) - outline.left, int(y) - outline.bottom)
                    placements.append((name, master, db.Trans(shift) * rotation))
    return layout, die, regions, placements


def coverage(region, die, step, columns, rows):
    areas = region.merged().rasterize(die.p1, db.Vector(step, step), columns, rows)
    return numpy.flipud(numpy.array(areas)) / float(step * step)


# A box filter over three by three pixels, which turns the placement into a shade of grey.
def smooth(values):
    padded = numpy.pad(values, 1, mode="edge")
    rows, columns = values.shape
    return sum(padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns] for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0


def blend(image, colour, alpha):
    alpha = numpy.clip(alpha, 0.0, 1.0)[:, :, None]
    return image * (1.0 - alpha) + numpy.array(colour, dtype=float) * alpha


def frame(image, box):
    rows, columns, _ = image.shape
    left, right = max(box[0], 0), min(box[2], columns - 1)
    top, bottom = max(rows - 1 - box[3], 0), min(rows - 1 - box[1], rows - 1)
    image[top, left:right + 1] = FRAME_COLOUR
    image[bottom, left:right + 1] = FRAME_COLOUR
    image[top:bottom + 1, left] = FRAME_COLOUR
    image[top:bottom + 1, right] = FRAME_COLOUR


def write_png(image, png, note):
    rows, columns, _ = image.shape
    # fewer shades keep the file small and are not visible at this scale
    pixels = numpy.minimum(numpy.round(image / 24.0) * 24.0, 255.0).astype(numpy.uint32)
    argb = 0xFF000000 | (pixels[:, :, 0] << 16) | (pixels[:, :, 1] << 8) | pixels[:, :, 2]
    data = struct.pack("<II", columns, rows) + argb.astype("<u4").tobytes()
    encoded = lay.PixelBuffer.from_bytes(data).to_png_data()

    # text chunk after the 33 bytes of signature and header
    text = b"Comment\0" + note.encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    with open(png, "wb") as output:
        output.write(encoded[:33] + chunk + encoded[33:])


def main():
    parser = argparse.ArgumentParser(description="Layout picture of a routed level without its supply nets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and abstract LEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF", help="partition drawn from its own DEF")
    parser.add_argument("--routing", default=" ".join(ROUTING_LAYERS), help="signal routing layers drawn")
    parser.add_argument("--long-side", type=int, default=800, help="pixels")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    drawn = [name for name in ROUTING_LAYERS if name in arguments.routing.split()]
    if len(drawn) != len(arguments.routing.split()):
        sys.exit("picture: routing layers are %s" % " ".join(ROUTING_LAYERS))
    blocks = dict(entry.split("=", 1) for entry in arguments.block)
    sizes = lef_sizes(arguments.lef)
    missing = sorted(set(blocks) - set(sizes))
    if missing:
        sys.exit("picture: no abstract LEF for %s" % ", ".join(missing))
    layout, die, regions, placements = read_def(arguments.def_file, arguments.lef, sizes, blocks)

    # partitions: their cells and macros at each placement, their own routing left out
    outlines = []
    for master, block_def in blocks.items():
        block_layout, _, block_regions, _ = read_def(block_def, arguments.lef, sizes, {})
        if block_layout.dbu != layout.dbu:
            sys.exit("picture: %s and %s differ in database units" % (block_def, arguments.def_file))
        instances = [trans for _, placed, trans in placements if placed == master]
        if not instances:
            sys.exit("picture: %s places no %s" % (arguments.def_file, master))
        for trans in instances:
            outlines.append(block_layout.top_cell().bbox_per_layer(block_layout.find_layer(1100, 0)).transformed(trans))
            for kind in CELL_CLASSES:
                regions[kind] += block_regions[kind].transformed(trans)

    step = -(-max(die.width(), die.height()) // arguments.long_side)
    columns = -(-die.width() // step)
    rows = -(-die.height() // step)
    maps = {kind: coverage(region, die, step, columns, rows) for kind, region in regions.items()}
    empty = [name for name in drawn if maps[name].max() == 0.0]
    if empty:
        sys.exit("picture: %s has no signal routing on %s" % (arguments.def_file, ", ".join(empty)))

    # cell rows, placed logic and macros
    image = numpy.empty((rows, columns, 3))
    image[:, :] = BACKGROUND
    occupied = smooth(maps["logic"] + maps["filler"])
    image = blend(image, FILLER_COLOUR, occupied)
    image = blend(image, LOGIC_COLOUR, smooth(maps["logic"]) / numpy.maximum(occupied, 1e-9))
    image = blend(image, MACRO_COLOUR, maps["macro"])

    # A wire covers about a tenth of a pixel, so its coverage is drawn 2.5 times stronger. The cap at 0.8
    # keeps the layers below in sight where a layer is full.
    for name in drawn:
        image = blend(image, ROUTING_COLOURS[name], numpy.minimum(2.5 * maps[name], 0.8))

    for box in outlines + [die]:
        frame(image, [int(round((value - origin) / float(step))) for value, origin in
                      zip((box.left, box.bottom, box.right, box.top), (die.left, die.bottom, die.left, die.bottom))])
    write_png(image, arguments.png, "Generated by flow/picture.py from the routed DEF of %s" % layout.top_cell().name)
    print("picture: %s, %d x %d pixels at %.3f um a pixel" % (arguments.png, columns, rows, step * layout.dbu))


if __name__ == "__main__":
    main()
