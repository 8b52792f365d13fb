"""Test case and golden pixels for the resolve engine unit bench.

The golden follows the interface specification's resolve arithmetic directly, pixel by
pixel, and shares no code with the RTL or the bench's slice model.
"""

import random

DECODE_KNOT = [0, 64, 224, 480, 864, 1408, 2176, 3072, 4128]
ENCODE_KNOT = [0, 82, 113, 155, 212, 290, 398, 545, 747, 1042]

LOAD_PUBLISH, LOAD_MESH, LOAD_CLEAR, LOAD_FRAME = 0, 1, 2, 3
GATE_NONE, GATE_DONE, GATE_STARTED, GATE_DELAY, GATE_END = 0, 1, 2, 3, 255


class Case:
    """Source, tiles, meshes and load schedule of one bench run."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.src_width = 72
        self.src_height = 56
        self.tiles_x = 3
        self.tiles_y = 2
        self.ntx = (self.src_width + 15) >> 4
        self.nty = (self.src_height + 15) >> 4
        self.tiles = {}
        self.meshes = []
        self.loads = []
        self.make_tiles()
        self.meshes.append(self.make_mesh(0))
        self.meshes.append(self.make_mesh(1))
        self.make_loads()

    def make_tiles(self):
        for eye in range(2):
            used = {slice_index: [False] * 64 for slice_index in range(4)}
            for ty in range(self.nty):
                for tx in range(self.ntx):
                    slice_index = 2 * (ty & 1) + (tx & 1)
                    density = self.random.choice([0, 1, 2, 2, 1])
                    while True:
                        units = {0: 16, 1: 4, 2: 1}[density]
                        slot = next((base for base in range(0, 64, units)
                                     if not any(used[slice_index][base:base + units])), None)
                        if slot is not None:
                            break
                        density += 1
                    for unit in range(slot, slot + units):
                        used[slice_index][unit] = True
                    size = 16 >> density
                    texels = [self.random.getrandbits(32) for _ in range(size * size)]
                    self.tiles[(eye, tx, ty)] = {"density": density, "slot": slot,
                                                 "slice": slice_index, "texels": texels}

    def make_mesh(self, frame):
        """Vertex (column, row) to source position in 1/16 pixel, per eye."""
        mesh = []
        for eye in range(2):
            vertices = {}
            for row in range(self.tiles_y + 1):
                for column in range(self.tiles_x + 1):
                    if (frame, eye) == (0, 0):
                        x, y = -3 + 25 * column + 4 * row, -2 + 3 * column + 28 * row
                    elif (frame, eye) == (0, 1):
                        x, y = 76 - 23 * column + 2 * row, 60 - 27 * row + column
                    elif (frame, eye) == (1, 0):
                        x, y = 4 + 17 * column - 3 * row, 6 + 2 * column + 19 * row
                    else:
                        # mirrored onto the left source edge, stepping down to x = 0
                        x, y = 30 - 15 * column + row, 50 - 20 * row + 3 * column
                    x = max(0, 16 * x + self.random.randint(-9, 9))
                    y = max(0, 16 * y + self.random.randint(-9, 9))
                    vertices[(column, row)] = (x, y)
            mesh.append(vertices)
        return mesh

    def publish(self, eye, tx, ty, gate=(GATE_NONE, 0), tile=None):
        tile = tile or self.tiles[(eye, tx, ty)]
        entry = 8 * (ty % 8) + (tx % 8)
        data = tile["slot"] | (tile["density"] << 6) | (tx << 8) | (ty << 16)
        self.loads.append((gate, LOAD_PUBLISH, eye, entry, data))

    def mesh_row(self, frame, row, gate_for_beat):
        columns = self.tiles_x + 1
        for x in range(0, columns, 4):
            gate = gate_for_beat(x)
            for eye in range(2):
                for pair in (x, x + 2):
                    data = 0
                    for half in range(2):
                        column = min(pair + half, columns - 1)
                        vx, vy = self.meshes[frame][eye][(column, row)]
                        data |= (vx | (vy << 16)) << (32 * half)
                    self.loads.append((gate, LOAD_MESH, eye, (row << 8) | pair, data))
                    gate = (GATE_NONE, 0)

    def make_loads(self):
        late = self.random.sample(sorted((tx, ty) for tx in range(self.ntx) for ty in range(self.nty)
                                         if (tx, ty) != (0, 0)), 3)
        late.append((0, 0))
        # a stale descriptor in entry 0 of the left eye, cleared again before the frame
        stale = dict(self.tiles[(0, 0, 0)])
        self.publish(0, 8, 0, tile=stale)
        self.loads.append(((GATE_NONE, 0), LOAD_CLEAR, 0, 0, 0))
        for eye in range(2):
            for ty in range(self.nty):
                for tx in range(self.ntx):
                    if (tx, ty) not in late:
                        self.publish(eye, tx, ty)
        tiles_per_frame = self.tiles_x * self.tiles_y
        for frame in range(2):
            start_gate = (GATE_NONE, 0) if frame == 0 else (GATE_STARTED, frame)
            self.loads.append((start_gate, LOAD_FRAME, 0, 0, 0))
            for row in (0, 1):
                self.mesh_row(frame, row, lambda x, f=frame: (GATE_STARTED, f + 1))
            if frame == 0:
                first = True
                for tx, ty in late:
                    for eye in range(2):
                        gate = (GATE_DELAY, self.random.randint(60, 200)) if first else (GATE_NONE, 0)
                        self.publish(eye, tx, ty, gate=gate)
                        first = False
            for row in range(2, self.tiles_y + 1):
                self.mesh_row(frame, row, lambda x, f=frame, r=row: (
                    GATE_DONE, f * tiles_per_frame + (r - 2) * self.tiles_x + min(x + 3, self.tiles_x - 1) + 1))


def widen(code, colour, linearize):
    if linearize and colour:
        segment = code >> 5
        low, high = DECODE_KNOT[segment], DECODE_KNOT[segment + 1]
        return min(4095, low + (((high - low) * (code & 31)) >> 5))
    return (code << 4) | (code >> 4)


def sample(case, eye, tx, ty, sx, sy, linearize):
    """The slice's filtered sample of tile (tx, ty) at source position (sx, sy)."""
    tile = case.tiles[(eye, tx, ty)]
    k = tile["density"]
    size = 16 >> k

    def axis(position, tile_index):
        u = ((position - 4096 * tile_index) >> k) - 128
        x0, fraction = u >> 8, u & 255
        if x0 < 0:
            return 0, 0
        if x0 >= size - 1:
            return size - 2, 256
        return x0, fraction

    xa, ex = axis(sx, tx)
    ya, ey = axis(sy, ty)
    taps = [(xa, ya, (256 - ex) * (256 - ey)), (xa + 1, ya, ex * (256 - ey)),
            (xa, ya + 1, (256 - ex) * ey), (xa + 1, ya + 1, ex * ey)]
    values = []
    for channel in range(4):
        total = 32768
        for x, y, weight in taps:
            code = (tile["texels"][y * size + x] >> (8 * channel)) & 255
            total += widen(code, channel < 3, linearize) * weight
        values.append(total >> 16)
    return values


def encode(value):
    if value < 16:
        segment, step = 0, value
    else:
        lead = value.bit_length() - 1
        segment, step = lead - 3, (value >> (lead - 4)) & 15
    low, high = ENCODE_KNOT[segment], ENCODE_KNOT[segment + 1]
    return min(1023, low + (((high - low) * step) >> 4))


def eye_pixel(case, frame, eye, column, row, i, j, linearize, wrong=False):
    """32-bit pixel word of one eye, and the number of tiles it samples."""
    mesh = case.meshes[frame][eye]
    a, b = 2 * i + 1, 2 * j + 1
    v00, v10 = mesh[(column, row)], mesh[(column + 1, row)]
    v01, v11 = mesh[(column, row + 1)], mesh[(column + 1, row + 1)]
    position = []
    for axis, limit in ((0, case.src_width), (1, case.src_height)):
        value = (v00[axis] * (32 - a) * (32 - b) + v10[axis] * a * (32 - b)
                 + v01[axis] * (32 - a) * b + v11[axis] * a * b) >> 6
        position.append(min(max(value, 128), 256 * limit - 128))
    sx, sy = position
    hx, hy = sx >> 12, sy >> 12
    kh = case.tiles[(eye, hx, hy)]["density"]

    def neighbour(offset, home, count):
        if offset < 2048:
            other, distance = home - 1, offset
        else:
            other, distance = home + 1, 4096 - offset
        weight = 128 - (distance >> kh)
        if weight <= 0 or not 0 <= other < count:
            weight = 0
        return other, weight

    nx, wx = neighbour(sx & 4095, hx, case.ntx)
    ny, wy = neighbour(sy & 4095, hy, case.nty)
    tiles = [(hx, hy, (256 - wx) * (256 - wy)), (nx, hy, wx * (256 - wy)),
             (hx, ny, (256 - wx) * wy), (nx, ny, wx * wy)]
    totals = [0, 0, 0, 0]
    used = 0
    for tx, ty, weight in tiles:
        if weight:
            used += 1
            for channel, value in enumerate(sample(case, eye, tx, ty, sx, sy, linearize)):
                totals[channel] += value * weight
    rounding = 0 if wrong else 32768
    blended = [(total + rounding) >> 16 for total in totals]
    rounded = [min(1023, (value + 2) >> 2) for value in blended]
    colour = [encode(value) for value in blended[:3]] if linearize else rounded[:3]
    return colour[0] | (colour[1] << 10) | (colour[2] << 20) | ((rounded[3] >> 8) << 30), used


def golden(case, linearize, wrong=False):
    """Expected beats (sof, last, word) in walker order, and the count of four-tile pixels."""
    beats = []
    four_tile = 0
    for frame in range(2):
        for row in range(case.tiles_y):
            for column in range(case.tiles_x):
                for j in range(16):
                    for i in range(16):
                        words = []
                        for eye in range(2):
                            word, used = eye_pixel(case, frame, eye, column, row, i, j, linearize, wrong)
                            words.append(word)
                            four_tile += used == 4
                        sof = (row, column, i, j) == (0, 0, 0, 0)
                        last = (i, j) == (15, 15)
                        beats.append((sof, last, words[0] | (words[1] << 32)))
    return beats, four_tile


def write_case(case, beats, directory):
    with open(f"{directory}/loads.hex", "w") as out:
        for (gate_kind, gate_value), kind, eye, address, data in case.loads:
            word = (gate_kind << 120) | (gate_value << 96) | (kind << 94) | (eye << 93) | (address << 64) | data
            out.write(f"{word:032x}\n")
        out.write(f"{GATE_END << 120:032x}\n")
    with open(f"{directory}/expected.hex", "w") as out:
        for sof, last, word in beats:
            out.write(f"{(1 << 68) | (sof << 65) | (last << 64) | word:018x}\n")
        out.write(f"{0:018x}\n")
    with open(f"{directory}/texels.hex", "w") as out:
        for (eye, tx, ty), tile in sorted(case.tiles.items()):
            base = ((eye * 4 + tile["slice"]) * 64 + tile["slot"]) * 256
            out.write(f"@{base:x}\n")
            for texel in tile["texels"]:
                out.write(f"{texel:08x}\n")
    with open(f"{directory}/tiles.hex", "w") as out:
        for (eye, tx, ty), tile in sorted(case.tiles.items()):
            address = (eye * 4 + tile["slice"]) * 64 + tile["slot"]
            out.write(f"@{address:x}\n{(1 << 18) | (tile['density'] << 16) | (ty << 8) | tx:05x}\n")
