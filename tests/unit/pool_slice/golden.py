#!/usr/bin/env python3
"""Stimulus and expected returns for the pool_slice unit test.

Tiles are kept as texel arrays, and each sample is clamped and filtered with the
four-weight formula of the interface specification, section "Samples".
"""

import argparse
import os
import random

DECODE_KNOT = [0, 64, 224, 480, 864, 1408, 2176, 3072, 4128]


def widen(code):
    return (code << 4) | (code >> 4)


def linearize(code):
    segment = code >> 5
    rise = DECODE_KNOT[segment + 1] - DECODE_KNOT[segment]
    return min(4095, DECODE_KNOT[segment] + ((rise * (code & 31)) >> 5))


def clamp(coordinate, fraction, size):
    if coordinate < 0:
        return 0, 0
    if coordinate >= size - 1:
        return size - 2, 256
    return coordinate, fraction


def sample(texels, size, x0, y0, fx, fy, linear):
    xa, ex = clamp(x0, fx, size)
    ya, ey = clamp(y0, fy, size)
    t00 = texels[ya][xa]
    t10 = texels[ya][xa + 1]
    t01 = texels[ya + 1][xa]
    t11 = texels[ya + 1][xa + 1]
    result = 0
    for channel in range(4):
        def value(texel):
            code = (texel >> (8 * channel)) & 255
            return linearize(code) if linear and channel < 3 else widen(code)
        v = (value(t00) * (256 - ex) * (256 - ey) + value(t10) * ex * (256 - ey)
             + value(t01) * (256 - ex) * ey + value(t11) * ex * ey + 32768) >> 16
        result |= v << (12 * channel)
    return result


class Tile:
    def __init__(self, rng, eye, density, slot):
        self.eye = eye
        self.density = density
        self.size = 16 >> density
        self.slot = slot
        self.texels = [[rng.getrandbits(32) for _ in range(self.size)] for _ in range(self.size)]
        # a few flat and extreme texels so the curve ends are reached
        for _ in range(self.size):
            self.texels[rng.randrange(self.size)][rng.randrange(self.size)] = rng.choice(
                [0x00000000, 0xFFFFFFFF, 0x80FF00FF, 0x20E0C040])

    def beats(self):
        """Write beats (eye, row parity, word address, 128-bit data) in raster order."""
        for j in range(self.size):
            for i in range(0, self.size, 4):
                address = 2 * self.slot + (j >> 1) * (self.size >> 2) + (i >> 2)
                data = 0
                for n in range(4):
                    data |= self.texels[j][i + n] << (32 * n)
                yield (self.eye, j & 1, address, data)


def allocate(rng, free, density):
    units = {0: 16, 1: 4, 2: 1}[density]
    starts = [s for s in range(0, 64, units) if all(u in free for u in range(s, s + units))]
    start = rng.choice(starts)
    for u in range(start, start + units):
        free.discard(u)
    return start


def requests_for(rng, tile):
    """Every footprint position from 3 texels outside to 2 beyond the far edge, the edge
    and corner positions with every mix of fractions 0, 1, 255 and a random one, and random
    coordinates over the whole 6-bit range."""
    size = tile.size
    fractions = lambda: [0, 1, 255, rng.randrange(256)]
    edges = [-3, -1, 0, 1, size - 3, size - 2, size - 1, size, size + 1]
    result = []
    for y0 in range(-3, size + 2):
        for x0 in range(-3, size + 2):
            result.append((x0, y0, rng.choice(fractions()), rng.choice(fractions())))
            if x0 in edges and y0 in edges:
                for fx in fractions():
                    for fy in fractions():
                        result.append((x0, y0, fx, fy))
    for _ in range(4 * size):
        result.append((rng.randrange(-32, 32), rng.randrange(-32, 32),
                       rng.randrange(256), rng.randrange(256)))
    rng.shuffle(result)
    return [(tile, r) for r in result]


def request_word(tile, x0, y0, fx, fy):
    return (tile.slot | (tile.density << 6) | ((x0 & 63) << 8) | ((y0 & 63) << 14)
            | (fx << 20) | (fy << 28))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=["base", "final"], required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--latency", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    linear = args.revision == "final"

    # tile sets per eye: A is written first, B while A is read, C replaces A's first tile
    plan = {"A": [0, 0, 1, 1, 2, 2, 2, 2], "B": [1, 1, 2, 2, 2, 2]}
    sets = {"A": [], "B": [], "C": []}
    for eye in range(2):
        free = set(range(64))
        for name, densities in plan.items():
            for density in densities:
                sets[name].append(Tile(rng, eye, density, allocate(rng, free, density)))
        first_full = next(t for t in sets["A"] if t.eye == eye and t.density == 0)
        sets["C"].append(Tile(rng, eye, 0, first_full.slot))

    cycles = []   # (rst_n, write beat or None, [request word or None per eye])
    expected = []

    def idle(count, reset=False):
        for _ in range(count):
            cycles.append((0 if reset else 1, None, [None, None]))

    def run(reads, writes, reset_at=None):
        queues = [[r for r in reads if r[0].eye == eye] for eye in range(2)]
        writes = list(writes)
        step = 0
        while any(queues) or writes:
            if reset_at is not None and step == reset_at:
                idle(3, reset=True)
            beat = writes.pop(0) if writes and rng.random() < 0.6 else None
            words = [None, None]
            for eye in range(2):
                if queues[eye] and rng.random() < 0.85:
                    tile, (x0, y0, fx, fy) = queues[eye].pop(0)
                    words[eye] = (request_word(tile, x0, y0, fx, fy),
                                  sample(tile.texels, tile.size, x0, y0, fx, fy, linear))
            cycles.append((1, beat, words))
            step += 1

    def beats_of(tiles):
        return [b for t in tiles for b in t.beats()]

    idle(4, reset=True)
    idle(2)
    run([], beats_of(sets["A"]))
    idle(2)
    run([r for t in sets["A"] for r in requests_for(rng, t)], beats_of(sets["B"]))
    idle(2)
    run([r for t in sets["B"] for r in requests_for(rng, t)], beats_of(sets["C"]))
    idle(2)
    run([r for t in sets["C"] for r in requests_for(rng, t)], [], reset_at=200)
    idle(args.latency + 2)

    # a request returns args.latency cycles later unless a reset edge falls in between
    for index in range(len(cycles)):
        valid = [0, 0]
        data = [0, 0]
        start = index - args.latency
        if start >= 0 and all(cycles[c][0] for c in range(start, index)):
            for eye in range(2):
                if cycles[start][2][eye] is not None:
                    valid[eye] = 1
                    data[eye] = cycles[start][2][eye][1]
        expected.append((valid, data))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for rst_n, beat, words in cycles:
            eye, row, address, data = beat if beat else (0, 0, 0, 0)
            word = rst_n | (1 << 255)
            word |= (1 if beat else 0) << 1
            word |= eye << 2
            word |= row << 3
            word |= address << 4
            word |= data << 11
            for e in range(2):
                if words[e] is not None:
                    word |= 1 << (139 + e)
                    word |= words[e][0] << (141 + 36 * e)
            f.write("%064x\n" % word)
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for valid, data in expected:
            word = valid[0] | (valid[1] << 1) | (data[0] << 2) | (data[1] << 50)
            f.write("%025x\n" % word)
    requests = sum(1 for c in cycles for w in c[2] if w is not None)
    returns = sum(v[0] + v[1] for v, _ in expected)
    print("golden: %s, %d cycles, %d requests, %d returns expected"
          % (args.revision, len(cycles), requests, returns))


if __name__ == "__main__":
    main()
