"""Render back-end that writes well-formed tile streams for Perentie-TBR."""

import math
import random
from dataclasses import dataclass, field
from typing import Callable

from perentie_model import (
    BLOCK_UNITS, EYES, KIND_FRAME, KIND_MESH, KIND_RETIRE, KIND_TILE, REG_DST_TILES_X,
    REG_DST_TILES_Y, REG_SRC_HEIGHT, REG_SRC_WIDTH, SLICES, Beat, Pool,
    clamp_position, descriptor_entry, make_tuser, source_position, tile_beats, tile_slice,
    tile_weights)

MAX_LIVE_PER_SLICE = 4


class ScheduleError(Exception):
    """The frame cannot be sent as a well-formed stream."""


@dataclass
class EyeView:
    mesh: list
    density: list
    texels: Callable


@dataclass
class FrameView:
    eyes: tuple
    mesh_placement: str = "best"


@dataclass
class Group:
    mesh_first: list = field(default_factory=list)
    tiles: list = field(default_factory=list)
    mesh: list = field(default_factory=list)
    retires: list = field(default_factory=list)
    mesh_last: list = field(default_factory=list)


# meshes, maps and images

def vertex(x, y):
    return (min(max(round(16 * x), 0), 0xFFFF), min(max(round(16 * y), 0), 0xFFFF))


def identity_mesh(config, offset=(0.0, 0.0), jitter=0.0, seed=0):
    """Display pixel (x, y) maps to source (x, y) + offset, with seeded vertex jitter."""
    rng = random.Random(f"mesh/{seed}")
    rows = []
    for row in range(config.dst_tiles_y + 1):
        vertices = []
        for column in range(config.dst_tiles_x + 1):
            x = 16 * column + offset[0] + rng.uniform(-jitter, jitter)
            y = 16 * row + offset[1] + rng.uniform(-jitter, jitter)
            vertices.append(vertex(x, y))
        rows.append(vertices)
    return rows


def barrel_mesh(config, lens_centre, strength, source_centre, scale):
    """Radial warp: source = source_centre + scale * d * (1 + strength * r^2)."""
    width = 16 * config.dst_tiles_x
    height = 16 * config.dst_tiles_y
    radius = math.hypot(width, height) / 2
    rows = []
    for row in range(config.dst_tiles_y + 1):
        vertices = []
        for column in range(config.dst_tiles_x + 1):
            dx = 16 * column - lens_centre[0]
            dy = 16 * row - lens_centre[1]
            factor = scale * (1 + strength * (dx * dx + dy * dy) / (radius * radius))
            vertices.append(vertex(source_centre[0] + dx * factor, source_centre[1] + dy * factor))
        rows.append(vertices)
    return rows


def foveated_density(config, centre, full_radius, half_radius):
    """Full density within full_radius tiles of centre, half within half_radius, quarter beyond."""
    rows = []
    for ty in range(config.source_tiles_y):
        densities = []
        for tx in range(config.source_tiles_x):
            distance = math.hypot(tx + 0.5 - centre[0], ty + 0.5 - centre[1])
            densities.append(0 if distance <= full_radius else 1 if distance <= half_radius else 2)
        rows.append(densities)
    return rows


def uniform_density(config, density):
    return [[density] * config.source_tiles_x for _ in range(config.source_tiles_y)]


def random_texels(seed, eye):
    def texels(tx, ty, density):
        rng = random.Random(f"texels/{seed}/{eye}/{tx}/{ty}/{density}")
        width = 16 >> density
        return [rng.getrandbits(32) for _ in range(width * width)]
    return texels


def constant_texels(value):
    def texels(tx, ty, density):
        width = 16 >> density
        return [value] * (width * width)
    return texels


# schedule

def frame_needs(config, frame):
    """For each display tile and eye, the tiles of non-zero weight and the first pixel of each."""
    needs = []
    for index in range(config.display_tiles):
        column = index % config.dst_tiles_x
        row = index // config.dst_tiles_x
        tile_needs = []
        for view in frame.eyes:
            corners = (view.mesh[row][column], view.mesh[row][column + 1],
                       view.mesh[row + 1][column], view.mesh[row + 1][column + 1])
            order = {}
            for j in range(16):
                for i in range(16):
                    sx, sy = clamp_position(*source_position(*corners, i, j), config)
                    home_density = view.density[sy >> 12][sx >> 12]
                    for tile, _ in tile_weights(sx, sy, home_density, config.source_tiles_x,
                                                config.source_tiles_y):
                        order.setdefault(tile, 16 * j + i)
            tile_needs.append(order)
        needs.append(tile_needs)
    return needs


def plan_frame(config, frame):
    """Group the frame's commands by display tile, in the walker's order."""
    needs = frame_needs(config, frame)
    groups = [Group() for _ in range(config.display_tiles)]

    # tiles live for one display row each
    for row in range(config.dst_tiles_y):
        first = {}
        last = {}
        for column in range(config.dst_tiles_x):
            index = row * config.dst_tiles_x + column
            for eye in range(EYES):
                for tile, pixel in needs[index][eye].items():
                    key = (eye, *tile)
                    first.setdefault(key, (index, pixel))
                    last[key] = index
        for key in sorted(first, key=lambda key: (first[key][0], first[key][1], key)):
            eye, tx, ty = key
            density = frame.eyes[eye].density[ty][tx]
            groups[first[key][0]].tiles.append((eye, tx, ty, density))
        for key in sorted(last):
            groups[last[key]].retires.append(key)

    # mesh beats
    columns = range(0, config.dst_tiles_x + 1, 4)
    for row in range(config.dst_tiles_y + 1):
        for column in columns:
            for eye in range(EYES):
                place_mesh(config, groups, frame.mesh_placement, eye, row, column)
    return groups


def place_mesh(config, groups, placement, eye, row, column):
    """Put one MESH beat into its group.

    Rows 0 and 1 are held until the walker starts the frame, so in the usual
    place they follow the RETIREs of display tile 0. The RETIREs then reach the
    queue while the walker may still be on the previous frame. A beat normally
    follows the group after the last display tile that reads the vertices it
    replaces. In a frame at most four display tiles wide that group is also the
    first to need the beat. The beat then goes after the group's tiles, because
    ahead of them it would hold the stream until the walker finishes the row.
    """
    beat = (eye, row, column)
    if row < 2:
        if placement == "early":
            groups[0].mesh_first.append(beat)
        else:
            groups[0].mesh_last.append(beat)
        return
    last_user = (row - 2) * config.dst_tiles_x + min(column + 3, config.dst_tiles_x - 1)
    first_user = (row - 1) * config.dst_tiles_x + max(column - 1, 0)
    if placement == "best":
        if first_user == last_user + 1:
            groups[first_user].mesh.append(beat)
        else:
            groups[last_user + 1].mesh_last.append(beat)
    elif placement == "early":
        groups[last_user].mesh.append(beat)
    elif placement == "late":
        if column == 0:
            groups[first_user].mesh.append(beat)
        else:
            groups[first_user].mesh_first.append(beat)
    else:
        raise ValueError(f"unknown mesh placement {placement}")


def check_pool(groups):
    """Run the allocator over the frame and fail if a live tile would not fit.

    Tiles are allocated group by group with the frees of earlier display tiles
    done first, as the walker's order gives them. Because the ingress may run
    ahead of the walker, the real order of allocations and frees depends on
    timing, so every slice and eye is also held to four live tiles, which fit
    in any order.
    """
    pool = Pool()
    owners = [[None] * 64 for _ in range(EYES)]
    placed = {}
    peak = 0
    for index, group in enumerate(groups):
        for eye, tx, ty, density in group.tiles:
            entry = descriptor_entry(tx, ty)
            if owners[eye][entry] is not None:
                raise ScheduleError(f"display tile {index}: eye {eye} tile ({tx}, {ty}) needs "
                                    f"descriptor entry {entry}, held by {owners[eye][entry]}")
            slice_index = tile_slice(tx, ty)
            size = BLOCK_UNITS[density]
            base = pool.find_block(slice_index, eye, size)
            if base is None:
                raise ScheduleError(f"display tile {index}: no free block of {size} units for "
                                    f"eye {eye} tile ({tx}, {ty}) in slice {slice_index}")
            pool.take(slice_index, eye, base, size)
            owners[eye][entry] = (tx, ty)
            placed[(eye, tx, ty)] = (slice_index, base, size)
        for slice_index in range(SLICES):
            for eye in range(EYES):
                live = sum(1 for key, where in placed.items()
                           if key[0] == eye and where[0] == slice_index)
                peak = max(peak, live)
                if live > MAX_LIVE_PER_SLICE:
                    raise ScheduleError(f"display tile {index}: {live} live tiles of eye {eye} "
                                        f"in slice {slice_index}")
        for eye, tx, ty in group.retires:
            slice_index, base, size = placed.pop((eye, tx, ty))
            pool.give_back(slice_index, eye, base, size, 0)
            owners[eye][descriptor_entry(tx, ty)] = None
    return peak


# beats

def frame_beat():
    return Beat(0, make_tuser(KIND_FRAME, True), True)


def mesh_beat(view, eye, row, column):
    data = 0
    for n in range(4):
        if column + n < len(view.mesh[row]):
            x, y = view.mesh[row][column + n]
            data |= (x | (y << 16)) << (32 * n)
    return Beat(data, make_tuser(KIND_MESH, True, eye, column, row), True)


def tile_beat_list(view, eye, tx, ty, density):
    width = 16 >> density
    texels = view.texels(tx, ty, density)
    assert len(texels) == width * width
    count = tile_beats(density)
    beats = []
    for b in range(count):
        start = 4 * b
        data = 0
        for n in range(4):
            data |= texels[start + n] << (32 * n)
        beats.append(Beat(data, make_tuser(KIND_TILE, b == 0, eye, tx, ty, density), b == count - 1))
    return beats


def retire_beats(config, index, tiles):
    column = index % config.dst_tiles_x
    row = index // config.dst_tiles_x
    beats = []
    for start in range(0, len(tiles), 4):
        data = 0
        for n, (eye, tx, ty) in enumerate(tiles[start:start + 4]):
            data |= ((1 << 31) | (eye << 16) | (ty << 8) | tx) << (32 * n)
        beats.append(Beat(data, make_tuser(KIND_RETIRE, True, 0, column, row), True))
    return beats


def frame_stream(config, frame, groups):
    def mesh_beats(entries):
        return [mesh_beat(frame.eyes[eye], eye, row, column) for eye, row, column in entries]

    beats = [frame_beat()]
    for index, group in enumerate(groups):
        beats.extend(mesh_beats(group.mesh_first))
        for eye, tx, ty, density in group.tiles:
            beats.extend(tile_beat_list(frame.eyes[eye], eye, tx, ty, density))
        beats.extend(mesh_beats(group.mesh))
        beats.extend(retire_beats(config, index, group.retires))
        beats.extend(mesh_beats(group.mesh_last))
    return beats


@dataclass
class Stream:
    beats: list
    frame_starts: list
    groups: list
    peak_live: int


def build_stream(config, frames, idle=None):
    """Beats for the frames back to back; idle(index) gives each beat's gap."""
    beats = []
    frame_starts = []
    all_groups = []
    peak = 0
    for frame in frames:
        for view in frame.eyes:
            if len(view.mesh) != config.dst_tiles_y + 1 or len(view.mesh[0]) != config.dst_tiles_x + 1:
                raise ScheduleError("mesh size does not match the display")
            if len(view.density) != config.source_tiles_y or len(view.density[0]) != config.source_tiles_x:
                raise ScheduleError("density map does not match the source")
        groups = plan_frame(config, frame)
        peak = max(peak, check_pool(groups))
        frame_starts.append(len(beats))
        beats.extend(frame_stream(config, frame, groups))
        all_groups.append(groups)
    if idle is not None:
        beats = [beat._replace(idle=idle(index)) for index, beat in enumerate(beats)]
    return Stream(beats, frame_starts, all_groups, peak)


# crafted streams

@dataclass
class Command:
    group: int
    kind: str
    key: tuple
    beats: list


def frame_commands(config, frame, groups, tiles_per_retire=4):
    """The frame's commands in the usual order, each tagged with its display tile.

    A test can reorder, split or delay these before they are flattened, to build
    streams that the usual order never gives, including malformed ones.
    """
    def mesh(index, entries):
        return [Command(index, "mesh", entry, [mesh_beat(frame.eyes[entry[0]], *entry)])
                for entry in entries]

    commands = [Command(-1, "frame", (), [frame_beat()])]
    for index, group in enumerate(groups):
        commands += mesh(index, group.mesh_first)
        for key in group.tiles:
            commands.append(Command(index, "tile", key, tile_beat_list(frame.eyes[key[0]], *key)))
        commands += mesh(index, group.mesh)
        for start in range(0, len(group.retires), tiles_per_retire):
            names = tuple(group.retires[start:start + tiles_per_retire])
            commands.append(Command(index, "retire", names, retire_beats(config, index, list(names))))
        commands += mesh(index, group.mesh_last)
    return commands


def flatten(commands):
    return [beat for command in commands for beat in command.beats]


def config_writes(config):
    return [(REG_SRC_WIDTH, config.src_width), (REG_SRC_HEIGHT, config.src_height),
            (REG_DST_TILES_X, config.dst_tiles_x), (REG_DST_TILES_Y, config.dst_tiles_y)]


def random_idle(seed, rate, longest):
    def idle(index):
        rng = random.Random(f"idle/{seed}/{index}")
        return rng.randint(1, longest) if rng.random() < rate else 0
    return idle
