#!/usr/bin/env python3
"""Write the testbench cases of Perentie-TBR into tests/cases/."""

import argparse
import sys
import textwrap
from dataclasses import dataclass, field
from pathlib import Path
from typing import Callable

from backend import (
    EyeView, FrameView, barrel_mesh, build_stream, check_pool, config_writes, constant_texels,
    flatten, foveated_density, frame_beat, frame_commands, frame_needs, identity_mesh, mesh_beat,
    plan_frame, random_idle, random_texels, uniform_density, vertex)
from perentie_model import (
    KIND_FRAME, KIND_RETIRE, KIND_TILE, REG_SCRATCH, REG_SRC_WIDTH, REVISIONS, STATUS_BUSY,
    STATUS_DEADLOCK, STATUS_FRAMING, STATUS_RETIRE, Beat, FrameConfig, PerentieModel,
    clamp_position, edge_weight, make_tuser, source_position, tile_weights)

ROOT = Path(__file__).resolve().parent.parent
WHITE = 0xFFFFFFFF
WHITE_EYE = (1023 | 1023 << 10 | 1023 << 20 | 3 << 30)


@dataclass
class Case:
    name: str
    summary: str
    config: FrameConfig
    beats: list
    frames: list
    writes: list
    last_frame_beat: int
    expect_status: int = 0
    notes: list = field(default_factory=list)
    table: list = field(default_factory=list)
    pixels: dict = field(default_factory=dict)
    check: Callable = None
    last_frame_pixel: int = 0
    model: PerentieModel = None
    stream_writes: list = field(default_factory=list)


# model runs

def run_model(config, writes, beats, walker_first=False, revisions=REVISIONS, lanes=4,
              stream_writes=()):
    """stream_writes holds (beats transferred, address, data), each made once exactly
    that many beats have been fed."""
    model = PerentieModel(lanes=lanes, revisions=revisions, walker_first=walker_first)
    for address, data in writes:
        model.write_register(address, data)
    fed = 0
    for count, address, data in stream_writes:
        model.feed(beats[fed:count])
        fed = count
        model.write_register(address, data)
    return model.run(beats[fed:])


def settle(case):
    """Run the model both ways round and keep its expectation."""
    model = run_model(case.config, case.writes, case.beats, stream_writes=case.stream_writes)
    other = run_model(case.config, case.writes, case.beats, walker_first=True,
                      stream_writes=case.stream_writes)
    if other.pixels != model.pixels or other.status != model.status:
        raise SystemExit(f"{case.name}: result depends on the order of ingress and walker")
    if model.status != case.expect_status:
        raise SystemExit(f"{case.name}: STATUS 0x{model.status:02x}, expected 0x{case.expect_status:02x}")
    if not case.expect_status:
        if model.resident_tiles():
            raise SystemExit(f"{case.name}: tiles left resident {model.resident_tiles()[:4]}")
        if model.frame_count != len(case.frames):
            raise SystemExit(f"{case.name}: {model.frame_count} frames finished of {len(case.frames)}")
    case.model = model
    case.pixels = model.pixels
    frame_pixels = case.config.display_tiles * 256
    case.last_frame_pixel = 0 if case.expect_status else frame_pixels * (len(case.frames) - 1)


# scenes

def scene_frame(config, meshes, densities, seeds, placement="best"):
    eyes = []
    for eye in range(2):
        texels = constant_texels(WHITE) if seeds[eye] is None else random_texels(seeds[eye], eye)
        eyes.append(EyeView(meshes[eye], densities[eye], texels))
    return FrameView(tuple(eyes), placement)


def case_from_frames(name, summary, config, frames, idle=None, extra_writes=()):
    stream = build_stream(config, frames, idle)
    case = Case(name, summary, config, stream.beats, frames, config_writes(config) + list(extra_writes),
                stream.frame_starts[-1])
    tiles = "tile" if stream.peak_live == 1 else "tiles"
    case.notes.append(f"At most {stream.peak_live} live {tiles} of one eye share a slice at any "
                      f"display tile.")
    return case


def workload():
    config = FrameConfig(208, 176, 12, 10)
    meshes = (barrel_mesh(config, (99, 80), 0.06, (104, 88), 1.0),
              barrel_mesh(config, (93, 81), 0.045, (104, 88), 1.01))
    densities = (foveated_density(config, (6.5, 5.5), 2.6, 4.6),
                 foveated_density(config, (6.0, 5.3), 2.6, 4.6))
    frame = scene_frame(config, meshes, densities, (11, 12))
    return case_from_frames(
        "workload",
        "A foveated frame of 12 x 10 display tiles, both eyes through a mild barrel warp with "
        "different lens centres. Each eye has a full-density fovea, a half-density ring and a "
        "quarter-density periphery. The back-end sends at full rate, so the bench measures the "
        "sustained pixel rate on this case.",
        config, [frame])


def stalls():
    config = FrameConfig(72, 56, 4, 3)
    meshes = (identity_mesh(config, (0.3, -0.4), 1.2, 21), identity_mesh(config, (-0.6, 0.5), 1.2, 22))
    densities = (foveated_density(config, (2.0, 1.5), 1.0, 2.0),
                 foveated_density(config, (3.0, 2.0), 1.0, 2.2))
    frame = scene_frame(config, meshes, densities, (23, 24))
    return case_from_frames(
        "stalls",
        "A small frame of 4 x 3 display tiles with all three densities, for runs with random "
        "pix_tready stalls. About one beat in ten comes after a short idle gap.",
        config, [frame], idle=random_idle(25, 0.1, 6))


def edges():
    config = FrameConfig(72, 56, 5, 4)
    checker = [[(tx + 2 * ty) % 3 for tx in range(config.source_tiles_x)]
               for ty in range(config.source_tiles_y)]
    stripes = [[(2 * tx + ty) % 3 for tx in range(config.source_tiles_x)]
               for ty in range(config.source_tiles_y)]
    frames = []
    for number, (offset, jitter) in enumerate((((-2.0, -2.0), 1.5), ((0.5, 0.25), 1.5),
                                               ((-0.25, 0.75), 2.0))):
        meshes = (identity_mesh(config, offset, jitter, 31 + number),
                  identity_mesh(config, (offset[1], offset[0]), jitter, 41 + number))
        frames.append(scene_frame(config, meshes, (checker, stripes), (35 + number, None)))
    case = case_from_frames(
        "edges",
        "Three frames of 5 x 4 display tiles over a 72 x 56 source, so the last tile column and "
        "row are partial and the display runs past the source on the right and bottom. Both "
        "eyes have jittered identity meshes and every density next to every other. The left "
        "eye has random texels and puts footprints on every edge and corner of a tile at each "
        "density. The right eye is white, and every right-eye pixel must come out as 1023 on "
        "R, G and B with alpha bits 3.",
        config, frames)
    return case


def frames_case():
    config = FrameConfig(80, 64, 3, 2)
    # The last display tile is squeezed onto the boundary between tile rows 1 and 2 and
    # stretched over four tile columns, so its first pixel row already needs every tile
    # it uses, and sending them takes longer than the walker needs for the tile before.
    squeezed = [[vertex(x, y) for x, y in row] for row in (
        ((0.4, 0.3), (16.4, 0.3), (32.4, 0.3), (48.4, 0.3)),
        ((0.4, 16.3), (16.4, 16.3), (32.4, 31.5), (80.0, 31.5)),
        ((0.4, 32.3), (16.4, 32.3), (31.0, 31.9), (80.0, 32.5)))]
    first = scene_frame(config, (squeezed, squeezed),
                        (uniform_density(config, 0), uniform_density(config, 0)), (53, 54))
    corner = [[0 if tx + ty <= 1 else 1 + (tx + ty) % 2 for tx in range(config.source_tiles_x)]
              for ty in range(config.source_tiles_y)]
    second = scene_frame(config, (identity_mesh(config), identity_mesh(config)), (corner, corner),
                         (57, 58))
    return case_from_frames(
        "frames",
        "Two frames back to back with no gap. The first is all full density, and its mesh "
        "squeezes the last display tile onto a tile-row boundary across four tile columns, so "
        "that every tile it needs is needed in its first pixel row and the tiles take longer "
        "to send than the walker needs for the tile before. The second FRAME, which follows "
        "those tiles, therefore arrives while the walker is on the first frame's last display "
        "tile. The second frame has an exact identity mesh, so "
        "display tile 0 samples tile (0, 0) alone and its RETIRE follows the tile at once. That "
        "RETIRE (display tile 0) arrives before the walker leaves the first frame and must wait "
        "for the second. The walker starts the first frame before its first tile has landed.",
        config, [first, second])


def mesh_late():
    config = FrameConfig(144, 64, 8, 3)
    densities = (foveated_density(config, (4.5, 2.0), 1.0, 2.0),
                 foveated_density(config, (4.0, 1.5), 1.0, 2.0))
    late = scene_frame(
        config, (barrel_mesh(config, (64, 24), 0.08, (72, 32), 1.0),
                 barrel_mesh(config, (62, 25), 0.05, (72, 32), 1.02)), densities, (61, 62), "late")
    early = scene_frame(
        config, (identity_mesh(config, (1.5, 1.0), 1.0, 63), identity_mesh(config, (2.0, 0.5), 1.0, 64)),
        densities, (65, 66), "early")
    return case_from_frames(
        "mesh_late",
        "Two frames of 8 x 3 display tiles. In the first, rows 0 and 1 of the mesh come after "
        "the tiles and RETIREs of display tile 0, the beat of column 0 of each later row comes "
        "after the tiles of the first display tile that uses it, and the other beats come just "
        "before those tiles, so the walker waits for vertices. In the second, rows 0 and 1 "
        "follow the FRAME, which arrives while the walker is still in the first frame, and every "
        "beat of row 2 and below comes straight after the tiles of the last display tile that "
        "reads the row it replaces, so the ingress holds them. The two frames use different "
        "meshes.",
        config, [late, early])


def core_reset():
    config = FrameConfig(72, 56, 4, 3)
    frames = []
    for number in range(2):
        meshes = (identity_mesh(config, (0.2 + number, -0.3), 1.0, 71 + number),
                  identity_mesh(config, (-0.4, 0.6 - number), 1.0, 73 + number))
        densities = (foveated_density(config, (2.0 + number, 1.5), 1.0, 2.0),
                     foveated_density(config, (2.5, 2.0 - number), 1.0, 2.0))
        frames.append(scene_frame(config, meshes, densities, (75 + 2 * number, 76 + 2 * number)))
    case = case_from_frames(
        "core_reset",
        "Two frames of 4 x 3 display tiles. The bench pulses rst_n while the first frame's "
        "tiles are arriving and then resumes the stream where it stopped. After the pulse the "
        "registers are back at their reset values, so the bench writes config.hex again "
        "before the stream goes on. The ingress drops beats up to the second FRAME (stream "
        "index in meta word 3), and the pixels that follow must match the expectation from "
        "pixel index meta word 4 onwards. The second frame needs nothing from the first.",
        config, frames)
    return case


def error_frame():
    config = FrameConfig(32, 16, 2, 1)
    mesh = identity_mesh(config)
    frame = scene_frame(config, (mesh, mesh), (uniform_density(config, 0), uniform_density(config, 0)),
                        (81, 82))
    beats = build_stream(config, [frame]).beats
    group_one = next(index for index, beat in enumerate(beats)
                     if beat.tuser & 7 == KIND_TILE | 4 and (beat.tuser >> 4) & 0xFF == 1)
    return config, frame, beats, group_one


def error_retire():
    config, frame, beats, group_one = error_frame()
    bad = Beat((1 << 31), make_tuser(KIND_RETIRE, True, 0, config.dst_tiles_x, 0), True)
    case = Case(
        "error_retire",
        "A two-tile frame. Display tile 0 is sent complete, then a RETIRE names display tile "
        "(2, 0) of a frame two tiles wide and the stream ends. The walker finishes display tile "
        "0 and then waits in the frame.",
        config, beats[:group_one] + [bad], [frame], config_writes(config), 0,
        STATUS_RETIRE | STATUS_BUSY)
    return case


def error_framing():
    config, frame, beats, group_one = error_frame()
    tile = beats[group_one:group_one + 10]
    tile[-1] = tile[-1]._replace(tlast=True)
    case = Case(
        "error_framing",
        "A two-tile frame. Display tile 0 is sent complete, then the first full-density TILE of "
        "display tile 1 sets TLAST on its tenth beat and the stream ends there. The walker "
        "finishes display tile 0 and then waits in the frame.",
        config, beats[:group_one] + tile, [frame], config_writes(config), 0,
        STATUS_FRAMING | STATUS_BUSY)
    return case


def error_deadlock():
    config, frame, beats, group_one = error_frame()
    head = [beat for beat in beats[:group_one] if beat.tuser & 3 != KIND_RETIRE]
    texels = frame.eyes[0].texels(8, 0, 0)
    blocker = []
    for b in range(64):
        data = 0
        for n in range(4):
            data |= texels[4 * b + n] << (32 * n)
        blocker.append(Beat(data, make_tuser(KIND_TILE, b == 0, 0, 8, 0, 0), b == 63))
    case = Case(
        "error_deadlock",
        "A two-tile frame whose display tile 0 is sent without its RETIRE. Then comes TILE (8, 0) "
        "of the left eye, which needs descriptor entry 0 still held by tile (0, 0), and behind "
        "it the tiles of display tile 1. The walker finishes display tile 0 and waits for tile "
        "(1, 0) while the ingress waits on the entry, so after 1,024 cycles the deadlock error "
        "is raised.",
        config, head + blocker + beats[group_one:], [frame], config_writes(config), 0,
        STATUS_DEADLOCK | STATUS_BUSY)
    return case


def registers():
    config = FrameConfig(24, 20, 1, 1)
    mesh = identity_mesh(config, (0.5, 0.25))
    frame = scene_frame(config, (mesh, identity_mesh(config, (-0.25, 0.5))),
                        ([[0, 1], [2, 1]], [[1, 0], [0, 2]]), (91, 92))
    return case_from_frames(
        "registers",
        "One display tile over a 24 x 20 source, for register and ring checks. Besides the size "
        "registers the bench writes SCRATCH with 0x5a3c before the first beat.",
        config, [frame], extra_writes=[(REG_SCRATCH, 0x5A3C)])


# crafted streams from the pool protocol's counterexamples

def grid(rows):
    return [[vertex(x, y) for x, y in row] for row in rows]


def full_frame(config, mesh, seeds):
    density = uniform_density(config, 0)
    return scene_frame(config, (mesh, mesh), (density, density), seeds)


def crafted_case(name, summary, config, frames, arrange=None, edit=None, tiles_per_retire=4,
                 status=0):
    """Frames planned as usual, then reordered by arrange(frame number, groups) and
    delayed or moved by edit(frame number, commands)."""
    beats = []
    starts = []
    peak = 0
    for number, frame in enumerate(frames):
        groups = plan_frame(config, frame)
        peak = max(peak, check_pool(groups))
        if arrange is not None:
            arrange(number, groups)
        commands = frame_commands(config, frame, groups, tiles_per_retire)
        if edit is not None:
            commands = edit(number, commands)
        starts.append(len(beats))
        beats += flatten(commands)
    case = Case(name, summary, config, beats, frames, config_writes(config),
                0 if status else starts[-1], status)
    tiles = "tile" if peak == 1 else "tiles"
    case.notes.append(f"In the usual order the stream is well formed, with at most {peak} live "
                      f"{tiles} of one eye in a slice.")
    return case


def pick(commands, kind, group=None, test=lambda key: True):
    return [command for command in commands
            if command.kind == kind and (group is None or command.group == group) and test(command.key)]


def delay(command, gaps):
    for beat, idle in gaps.items():
        command.beats[beat] = command.beats[beat]._replace(idle=idle)


def place(commands, moved, anchor, after=False):
    rest = [command for command in commands if command not in moved]
    at = rest.index(anchor) + int(after)
    return rest[:at] + moved + rest[at:]


def first_of(keys, wanted):
    """Keys whose tile is in wanted, in the order of wanted, ahead of the others."""
    chosen = [key for tile in wanted for key in keys if key[1:3] == tile]
    return chosen + [key for key in keys if key not in chosen]


def last_of(keys, wanted):
    chosen = [key for tile in wanted for key in keys if key[1:3] == tile]
    return [key for key in keys if key not in chosen] + chosen


def publish_last_beat():
    config = FrameConfig(256, 32, 2, 2)
    # Vertex row 0 lies below row 1, so the first display row is upside down and the
    # first pixels of display tile (1, 0) already read the last texel row.
    flipped = grid([((0, 16), (16, 16), (32, 16)), ((0, 0), (16, 0), (32, 0)),
                    ((0, 32), (16, 32), (32, 32))])
    frames = [full_frame(config, flipped, (101 + 2 * number, 102 + 2 * number)) for number in range(2)]

    def edit(number, commands):
        for command in pick(commands, "tile", 1):
            delay(command, {62: 73, 63: 127})
        return commands

    case = crafted_case(
        "publish_last_beat",
        "Two frames of 2 x 2 display tiles with the first display row upside down, so that "
        "display tile (1, 0) starts on the last texel row of tile (1, 0). In both frames each "
        "eye's TILE of that tile waits 73 idle cycles before beat 62 and 127 before beat 63, "
        "so tile_tvalid is low for 200 of the last 202 cycles of the tile. The second frame "
        "has other texels, so a sample taken before the last beat lands reads the first "
        "frame's copy.",
        config, frames, edit=edit)
    case.check = check_publish_last_beat
    return case


def check_publish_last_beat(case):
    mesh = case.frames[1].eyes[0].mesh
    corners = (mesh[0][1], mesh[0][2], mesh[1][1], mesh[1][2])
    first = None
    for pixel in range(256):
        sx, sy = clamp_position(*source_position(*corners, pixel % 16, pixel // 16), case.config)
        x0 = (sx - 4096 - 128) >> 8
        y0 = (sy - 128) >> 8
        if y0 >= 14 and x0 >= 11:
            first = pixel
            break
    if first is None or first > 16:
        raise SystemExit(f"publish_last_beat: display tile (1, 0) reads the last beat at pixel {first}")
    case.notes.append(f"Pixel {first} of display tile (1, 0) is the first to read texels of the "
                      f"last beat.")


def retire_frames(config, second_offset):
    pulled = grid([((0, 0), (16, 0), (32, 0)), ((0, 16), (16, 16), (32, 16)),
                   ((0, 32), (16, 32), (48, 48))])
    return [full_frame(config, pulled, (111, 112)),
            full_frame(config, identity_mesh(config, second_offset), (113, 114))]


def rows_after_frame(number, commands):
    # Vertex rows 0 and 1 of the second frame follow its FRAME, so that the walker can
    # start the frame before the tiles of its first display tile are in.
    if number == 1:
        rows = pick(commands, "mesh", test=lambda key: key[1] < 2)
        commands = place(commands, rows, commands[0], after=True)
    return commands


def tile_one_one_last(number, groups):
    if number == 0:
        if len(groups[3].retires) != 8:
            raise SystemExit(f"display tile (1, 1) retires {len(groups[3].retires)} tiles, not 8")
        groups[3].retires = last_of(groups[3].retires, [(1, 1)])


def frame_retire_entry():
    config = FrameConfig(256, 48, 2, 2)
    return crafted_case(
        "frame_retire_entry",
        "Two frames of 2 x 2 display tiles. In the first, vertex (2, 2) is pulled out to (48, "
        "48), so display tile (1, 1) samples tiles (1, 1), (2, 1), (1, 2) and (2, 2) in both "
        "eyes and its group ends with eight one-tile RETIREs, the last two naming tile (1, 1). "
        "Every RETIRE of the stream names one tile. The second frame maps display tile (0, 0) "
        "onto tile (9, 1), which shares descriptor entry 9 with tile (1, 1), so its TILE waits "
        "for the last of those RETIREs. Its vertex rows 0 and 1 follow its FRAME, so the "
        "walker can start it at once. That is ahead of the group that rule 1 of a well-formed "
        "stream gives them, as in the second frame of mesh_late. The bench plays this case twice, the second time with "
        "pix_tready held low for 3,000 cycles once 16 pixels of the first frame's last display "
        "tile are out. The stream then runs into the second frame, where the TILE waits on "
        "the entry while the walker waits on the output, which is not a deadlock.",
        config, retire_frames(config, (144, 16)), tile_one_one_last, rows_after_frame,
        tiles_per_retire=1)


def frame_resend():
    config = FrameConfig(256, 48, 2, 2)
    return crafted_case(
        "frame_resend",
        "The first frame of frame_retire_entry, then a frame shifted by one tile each way, so "
        "that display tile (0, 0) samples tile (1, 1) again, sent with other texels. Tile (1, "
        "1) of the first frame is named by the last of the eight RETIREs of display tile (1, "
        "1), and the second frame's vertex rows 0 and 1 follow its FRAME, ahead of their place "
        "under rule 1 of a well-formed stream, so the walker can look the tile up before the "
        "old copy is freed. The second frame must show its own texels.",
        config, retire_frames(config, (16, 16)), tile_one_one_last, rows_after_frame,
        tiles_per_retire=1)


def slot_reuse():
    config = FrameConfig(256, 160, 5, 2)
    squeezed = grid([[(2 + 2.4 * column, 2) for column in range(6)],
                     [(2 + 2.4 * column, 110) for column in range(6)],
                     [(2, 140)] + [(36 + 4 * column, 140) for column in range(1, 6)]])
    frame = full_frame(config, squeezed, (121, 122))

    def arrange(number, groups):
        groups[0].tiles = first_of(groups[0].tiles, [(0, 6)])
        groups[4].retires = first_of(groups[4].retires, [(0, 6)])
        pairs = [key for eye in range(2) for tile in ((2, 8), (0, 6))
                 for key in groups[5].tiles if key[0] == eye and key[1:3] == tile]
        if len(pairs) != 4:
            raise SystemExit("slot_reuse: display tile (0, 1) does not sample tiles (2, 8) and (0, 6)")
        groups[5].tiles = pairs + [key for key in groups[5].tiles if key not in pairs]

    case = crafted_case(
        "slot_reuse",
        "One frame of 5 x 2 display tiles over a 256 x 160 source. The first display row is "
        "squeezed onto tile column 0, so each eye's slice 0 is full with tiles (0, 0), (0, 2), "
        "(0, 4) and (0, 6) at the row turn, all retired at display tile (4, 0). Tile (0, 6) is "
        "sent first, so it takes block 0, and the first RETIRE of display tile (4, 0) names "
        "it. Display tile (0, 1) samples tile (0, 6) again from its first pixel, and a new "
        "slice 0 tile (2, 8). Its group starts, for each eye, with TILE (2, 8) and TILE (0, 6) "
        "back to back, so tile (2, 8) takes the block that tile (0, 6) leaves while requests "
        "on the old descriptor may still be in flight.",
        config, [frame], arrange)
    return case


def rewrite_mesh():
    # Vertex (0, 1) is pulled over to tile (4, 0) just above the tile row boundary, and
    # vertex (1, 1) lies well below it, so of display tile (0, 1) only pixel 0 reaches
    # tile (4, 0). Display tile (0, 0) reaches it too, so it stays live over display row 0.
    return grid([[(16 * column, 0) for column in range(6)],
                 [(70, 15.875), (16, 17.5)] + [(16 * column, 16) for column in range(2, 6)],
                 [(16 * column, 32) for column in range(6)]])


def resent_frames(config):
    return [full_frame(config, rewrite_mesh(), (131, 132)),
            full_frame(config, identity_mesh(config), (133, 134))]


def resent_last(number, groups):
    if number == 0:
        if not any(key[1:3] == (4, 0) for key in groups[4].retires):
            raise SystemExit("tile (4, 0) is not retired at display tile (4, 0)")
        groups[5].tiles = last_of(groups[5].tiles, [(4, 0)])


def long_gap(number, commands):
    if number == 0:
        gaps = {beat: 16 for beat in range(1, 63)}
        gaps[63] = 8
        for command in pick(commands, "tile", 5, lambda key: key[1:3] == (4, 0)):
            delay(command, gaps)
    return commands


def retire_unpublished():
    config = FrameConfig(256, 32, 5, 2)
    case = crafted_case(
        "retire_unpublished",
        "Two frames of 5 x 2 display tiles over a 256 x 32 source. In the first, tile (4, 0) is "
        "sampled by display tiles (0, 0) and (4, 0) and retired at (4, 0), and display tile "
        "(0, 1) samples it again in pixel 0 only, so it is sent again in that group, after the "
        "group's other tiles. Each eye's copy has 1,000 idle cycles between beats 0 and 63 (16 "
        "before each of beats 1 to 62 and 8 before beat 63), and the RETIRE of display tile "
        "(0, 1) follows. The vertex row 2 beat for columns 0 to 3 goes with display tile (4, "
        "0), so the walker can take pixel 0 of (0, 1) from the old copy before it is freed and "
        "finish the display tile while the new copy is resident but not published. The second "
        "frame has an identity mesh, and its TILE of tile (4, 0) needs descriptor entry 4 "
        "again.",
        config, resent_frames(config), resent_last, long_gap)
    case.check = check_first_pixel_only
    return case


def check_first_pixel_only(case):
    config = case.config
    mesh = case.frames[0].eyes[0].mesh
    corners = (mesh[1][0], mesh[1][1], mesh[2][0], mesh[2][1])
    reaching = []
    for pixel in range(256):
        sx, sy = clamp_position(*source_position(*corners, pixel % 16, pixel // 16), config)
        tiles = [tile for tile, _ in tile_weights(sx, sy, 0, config.source_tiles_x,
                                                   config.source_tiles_y)]
        if (4, 0) in tiles:
            reaching.append(pixel)
    if reaching != [0]:
        raise SystemExit(f"{case.name}: display tile (0, 1) reaches tile (4, 0) at pixels {reaching}")


def retire_before_tile():
    config = FrameConfig(256, 32, 5, 2)

    def arrange(number, groups):
        resent_last(number, groups)
        if number == 0:
            groups[5].retires = first_of(groups[5].retires, [(4, 0)])

    def edit(number, commands):
        commands = long_gap(number, commands)
        if number == 0:
            early = pick(commands, "retire", 5)[0]
            if [name[1:] for name in early.key] != [(4, 0), (4, 0)]:
                raise SystemExit(f"retire_before_tile: first RETIRE names {early.key}")
            resent = pick(commands, "tile", 5, lambda key: key[1:3] == (4, 0))[0]
            commands = place(commands, [early], resent)
        return commands

    case = crafted_case(
        "retire_before_tile",
        "The frames of retire_unpublished with a malformed group for display tile (0, 1): a "
        "RETIRE naming tile (4, 0) of both eyes comes before the TILEs that send it again, and "
        "the RETIRE of the group's other tiles after them. The RETIRE is carried out once the "
        "walker has finished display tile (0, 1). By then the new copy is resident, because "
        "its first beat only waits for the block and entry freed at display tile (4, 0), but "
        "it is not yet published, because of its 1,000 idle cycles. The head of the retire "
        "queue waits for the publish and then frees it, so both frames complete.",
        config, resent_frames(config), arrange, edit, tiles_per_retire=2)
    case.check = check_first_pixel_only
    return case


def publish_sweep():
    config = FrameConfig(256, 16, 4, 1)
    frames = [full_frame(config, identity_mesh(config), (141 + 2 * number, 142 + 2 * number))
              for number in range(7)]

    def edit(number, commands):
        for index in range(1, 4):
            gaps = {beat: 2 for beat in range(1, 63)}
            gaps[63] = 3 * number + index - 1
            delay(pick(commands, "tile", index, lambda key: key[0] == 1)[0], gaps)
        return commands

    return crafted_case(
        "publish_sweep",
        "Seven frames of 4 x 1 display tiles with an identity mesh, in which display tile p "
        "samples tile (p, 0) alone. In display tiles 1 to 3 the right eye's TILE comes with 2 "
        "idle cycles before each of beats 1 to 62, so the tile's last beat arrives about when "
        "the walker leaves the display tile before. The gap before beat 63 is 3 f + p - 1 "
        "cycles in frame f (from 0), which sweeps it over 0 to 20 so that the publish lands "
        "on every cycle around the walker's first look at the tile.",
        config, frames, edit=edit)


def deadlock_frame(config, mesh):
    return full_frame(config, mesh, (151, 152))


def error_mesh_early():
    config = FrameConfig(256, 32, 2, 2)

    def edit(number, commands):
        beat = pick(commands, "mesh", test=lambda key: key == (0, 2, 0))
        return place(commands, beat, commands[0], after=True)

    return crafted_case(
        "error_mesh_early",
        "One frame of 2 x 2 display tiles with an identity mesh. The left eye's MESH beat of "
        "vertex row 2, columns 0 to 3, follows the FRAME at once. It waits until the walker "
        "has finished display tile (1, 0), and the walker waits for vertex rows 0 and 1, "
        "which are behind it, so after 1,024 cycles the deadlock error is raised with no "
        "pixel out.",
        config, [deadlock_frame(config, identity_mesh(config))], edit=edit,
        status=STATUS_DEADLOCK | STATUS_BUSY)


def error_mesh_late():
    config = FrameConfig(256, 32, 2, 2)
    mesh = grid([((16.5, 0), (128, 0), (152, 0)), ((16.5, 16), (128, 16), (152, 16)),
                 ((16.5, 32), (128, 32), (152, 32))])

    def edit(number, commands):
        beat = pick(commands, "mesh", test=lambda key: key == (0, 2, 0))
        return place(commands, beat, pick(commands, "tile", 3)[-1], after=True)

    case = crafted_case(
        "error_mesh_late",
        "One frame of 2 x 2 display tiles. Display tile (0, 1) spreads over tiles 1 to 7 of "
        "tile row 1, so each eye's slice 3 is full with tiles (1, 1), (3, 1), (5, 1) and (7, "
        "1), and display tile (1, 1) samples tiles (8, 1) and (9, 1). The left eye's MESH beat "
        "of vertex row 2, columns 0 to 3, which display tile (0, 1) needs, comes after the "
        "TILEs of display tile (1, 1). The TILE of tile (9, 1) waits for a slice 3 block that "
        "is freed only after display tile (0, 1), and the walker waits for the vertex, so "
        "after 1,024 cycles the deadlock error is raised.",
        config, [deadlock_frame(config, mesh)], edit=edit, status=STATUS_DEADLOCK | STATUS_BUSY)
    case.check = check_mesh_late_order
    return case


def check_mesh_late_order(case):
    frame = case.frames[0]
    groups = plan_frame(case.config, frame)
    fair = run_model(case.config, case.writes, flatten(frame_commands(case.config, frame, groups)))
    if fair.status or fair.frame_count != 1:
        raise SystemExit("error_mesh_late: the stream in its usual order does not complete")
    if not any(key[1:3] == (9, 1) for key in groups[3].tiles):
        raise SystemExit("error_mesh_late: display tile (1, 1) does not sample tile (9, 1)")
    case.notes.append("In its usual order the same frame completes with no error.")


def reset_tile_start():
    config = FrameConfig(256, 32, 2, 2)
    frames = [full_frame(config, identity_mesh(config, (0.25 * number, -0.25), 0.75, 161 + number),
                         (163 + 2 * number, 164 + 2 * number)) for number in range(2)]
    case = crafted_case(
        "reset_tile_start",
        "Two frames of 2 x 2 display tiles with jittered identity meshes. The bench pulses "
        "rst_n while beat 1 of the first TILE that starts in the second half of the first "
        "frame is offered, and the back-end carries on. STATUS must read 0x0020 until the "
        "second FRAME is taken and 0x0010 once its pixels flow, and the pixels from meta word "
        "4 on must match.",
        config, frames)
    case.check = check_reset_tile_start
    return case


def check_reset_tile_start(case):
    start = case.last_frame_beat
    point = next(index for index in range(start // 2, start)
                 if case.beats[index].tuser & 7 == KIND_TILE | 4) + 1
    model = PerentieModel()
    for address, data in case.writes:
        model.write_register(address, data)
    model.feed(case.beats[:point])
    model.reset()
    for address, data in case.writes:
        model.write_register(address, data)
    before = len(model.pixels["base"])
    model.run(case.beats[point:])
    after = {revision: pixels[before:] for revision, pixels in model.pixels.items()}
    expected = {revision: pixels[case.last_frame_pixel:] for revision, pixels in case.pixels.items()}
    if after != expected:
        raise SystemExit("reset_tile_start: output after the reset differs")
    case.notes.append(f"The model was reset before stream beat {point}, beat 1 of a TILE, and "
                      f"gave the second frame.")


def window_handover():
    config = FrameConfig(128, 32, 3, 1)
    # Display tile 0 is tile (1, 0) moved a quarter pixel right and down, so only its last
    # pixel reaches the diagonal tile (2, 1). Display tile 1 is stretched over tile
    # columns 2 to 6, and display tile 2 lies inside tile (7, 0).
    mesh = grid([((16.25, 0.25), (32.25, 0.25), (112.5, 0.5), (127.5, 0.5)),
                 ((16.25, 16.25), (32.25, 16.25), (112.5, 15.5), (127.5, 15.5))])
    density = [[0 if tx in (1, 7) else 1 for tx in range(8)], [2] * 8]
    frame = scene_frame(config, (mesh, mesh), (density, density), (171, 172))

    def arrange(number, groups):
        narrow = [key for key in groups[2].tiles if key[1:3] == (7, 0)]
        groups[2].tiles = [key for key in groups[2].tiles if key not in narrow]
        groups[1].tiles = narrow + groups[1].tiles
        check_pool(groups)

    def edit(number, commands):
        for command in pick(commands, "tile", 0, lambda key: key[1:3] == (2, 1)):
            delay(command, {beat: 120 for beat in range(len(command.beats))})
        rows = pick(commands, "mesh", test=lambda key: key[1] < 2)
        return place(commands, rows, commands[0], after=True)

    case = crafted_case(
        "window_handover",
        "One frame of 3 x 1 display tiles over a 128 x 32 source. Display tile 0 is tile (1, "
        "0) moved a quarter pixel right and down, so that its last pixel alone samples the "
        "diagonal tile (2, 1). Each eye's TILE (2, 1) has 120 idle cycles before every beat, "
        "and vertex rows 0 and 1 follow the FRAME, so the walker starts at once and then "
        "waits on that last pixel for several hundred cycles with the next two display tiles "
        "prepared. Display tile 1 is stretched over tile columns 2 to 6, so its first pixel "
        "lies two tile columns from the tile under the middle of its corners and the 3 x 3 "
        "descriptor window is moved on that pixel, in the cycle in which the window of "
        "display tile 2 is taken. Display tile 2 lies inside tile (7, 0), and every one of its "
        "pixels samples that tile alone. Its TILEs are sent at the head of display tile 1's "
        "group, ahead of their place under rule 1 of a well-formed stream, so they are "
        "published long before display tile 2 starts. The bench requires its 256 pixels in "
        "the 256 cycles after the last pixel of display tile 1, since a window of display "
        "tile 2 placed on the wrong tiles costs cycles but changes no pixel.",
        config, [frame], arrange, edit)
    case.check = check_window_handover
    return case


def check_window_handover(case):
    config = case.config
    mesh = case.frames[0].eyes[0].mesh
    needs = frame_needs(config, case.frames[0])
    if any(tile_needs[(2, 1)] != 255 for tile_needs in needs[0]):
        raise SystemExit("window_handover: display tile 0 reaches tile (2, 1) before its last pixel")
    corners = (mesh[0][1], mesh[0][2], mesh[1][1], mesh[1][2])
    middle = sum(x for x, _ in corners) >> 10
    home = clamp_position(*source_position(*corners, 0, 0), config)[0] >> 12
    if abs(home - middle) < 2:
        raise SystemExit(f"window_handover: display tile 1 starts in tile column {home}, "
                         f"middle {middle}")
    corners = (mesh[0][2], mesh[0][3], mesh[1][2], mesh[1][3])
    for pixel in range(256):
        sx, sy = clamp_position(*source_position(*corners, pixel % 16, pixel // 16), config)
        tiles = [tile for tile, _ in tile_weights(sx, sy, 0, config.source_tiles_x,
                                                   config.source_tiles_y)]
        if tiles != [(7, 0)]:
            raise SystemExit(f"window_handover: display tile 2 samples {tiles} at pixel {pixel}")
    model = case.model
    published = {}
    for kind, _, _, x, y, time in model.trace:
        if kind == KIND_TILE:
            published.setdefault((x, y), []).append(time)
    landed = max(published[(7, 0)])
    late = min(published[(2, 1)])
    if not landed + 256 < model.arrival_times[(1, 2)]:
        raise SystemExit("window_handover: tile (7, 0) lands too close to display tile 2")
    if not late > model.arrival_times[(1, 0)] + 256:
        raise SystemExit("window_handover: tile (2, 1) lands before the walker needs it")
    case.notes.append(
        f"In the model's timing the walker reaches display tile 0 at cycle "
        f"{model.arrival_times[(1, 0)]} and tile (2, 1) is published at cycle {late}. Tile (7, 0) "
        f"is published at cycle {landed} and display tile 2 starts at cycle "
        f"{model.arrival_times[(1, 2)]}. Display tile 1 starts in tile column {home}, and the "
        f"middle of its corners lies in tile column {middle}.")


def stall_row_end():
    config = FrameConfig(48, 48, 3, 3)
    frame = full_frame(config, identity_mesh(config), (181, 182))

    def edit(number, commands):
        rows = pick(commands, "mesh", test=lambda key: key[1] < 2)
        return place(commands, rows, commands[0], after=True)

    case = crafted_case(
        "stall_row_end",
        "One frame of 3 x 3 display tiles over a 48 x 48 source, all at full density, with the "
        "identity mesh of both eyes, so that display tile (c, r) samples tile (c, r) alone. "
        "Vertex rows 0 and 1 follow the FRAME. Each display tile's group holds its two TILEs and "
        "one RETIRE naming both, and the groups of display tiles (0, 1) and (0, 2) also hold "
        "the MESH beats of vertex rows 2 and 3 after their TILEs. The bench stops pix_tready "
        "for 1,500 cycles when a few pixels of a display row are left, while the ingress holds "
        "the next row's MESH beat and the walker needs it for the next display tile. The "
        "walker is then held by the output, not by the vertex, so no deadlock may be raised.",
        config, [frame], edit=edit)
    case.check = check_stall_row_end
    return case


def check_stall_row_end(case):
    config = case.config
    groups = plan_frame(config, case.frames[0])
    for index, group in enumerate(groups):
        column = index % config.dst_tiles_x
        row = index // config.dst_tiles_x
        wanted = [(eye, column, row) for eye in range(2)]
        if [key[:3] for key in group.tiles] != wanted or group.retires != wanted:
            raise SystemExit(f"stall_row_end: display tile {index} has tiles {group.tiles}")
    late = {index: [key[1] for key in group.mesh] for index, group in enumerate(groups) if group.mesh}
    if late != {3: [2, 2], 6: [3, 3]}:
        raise SystemExit(f"stall_row_end: MESH beats of rows 2 and 3 placed at {late}")


def frame_sample():
    first = FrameConfig(64, 48, 3, 2)
    second = FrameConfig(36, 32, 3, 2)
    frames = [full_frame(config, identity_mesh(config), (191 + 2 * number, 192 + 2 * number))
              for number, config in enumerate((first, second))]
    head = build_stream(first, frames[:1]).beats
    tail = build_stream(second, frames[1:]).beats
    start = len(head)
    writes = [(start, address, data) for address, data in config_writes(second)]
    writes.append((start + 1, REG_SRC_WIDTH, 41))
    case = Case(
        "frame_sample",
        "Two frames of 3 x 2 display tiles at full density with identity meshes. The first "
        "has a 64 x 48 source and the second a 36 x 32 one, so the second frame's right "
        "display column runs past its source and is clamped at pixel 36. Its texels past the "
        "source are random, so a clamp at any other width shows. The configuration of the "
        "second frame is written once every beat of the first frame is transferred, before "
        "the second FRAME is offered. After that FRAME is transferred, and while the walker "
        "is still in the first frame, SRC_WIDTH is written with 41, which must not change "
        "the second frame. The bench holds pix_tready low from the middle of the first frame "
        "until that write is answered, so the FRAME waits in the ingress for the first "
        "frame's RETIREs.",
        first, head + tail, frames, config_writes(first), start, stream_writes=writes)
    case.check = check_frame_sample
    return case


def check_frame_sample(case):
    start = case.last_frame_beat
    own = case.last_frame_pixel
    alone = run_model(None, [write[1:] for write in case.stream_writes if write[0] == start],
                      case.beats[start:])
    early = [(start, address, data) for _, address, data in case.stream_writes]
    wrong = run_model(case.config, case.writes, case.beats, stream_writes=early)
    changed = set()
    for revision in REVISIONS:
        if case.pixels[revision][own:] != alone.pixels[revision]:
            raise SystemExit("frame_sample: the second frame differs from the same frame alone")
        changed.add(sum(1 for good, bad in zip(case.pixels[revision][own:], wrong.pixels[revision][own:])
                        if good != bad))
    if min(changed) == 0 or len(changed) != 1:
        raise SystemExit(f"frame_sample: SRC_WIDTH 41 changes {sorted(changed)} pixel beats")
    case.notes.append(f"The second frame gives the same pixels as when it is sent alone. Had it taken "
                      f"SRC_WIDTH 41, {changed.pop()} of its {len(alone.pixels['base'])} pixel beats "
                      f"would differ in either revision.")


def mesh_error_case(name, summary, beats):
    config = FrameConfig(80, 16, 5, 1)
    frame = full_frame(config, identity_mesh(config), (201, 202))
    head = [frame_beat()] + [mesh_beat(frame.eyes[eye], eye, row, column) for eye, row, column in beats]
    return Case(name, summary, config, head, [frame], config_writes(config), 0,
                STATUS_FRAMING | STATUS_BUSY)


def error_mesh_repeat():
    return mesh_error_case(
        "error_mesh_repeat",
        "A frame five display tiles wide, so a vertex row takes the MESH beats of columns 0 "
        "and 4. The FRAME is followed by the left eye's beat of vertex row 0, column 0, "
        "twice in a row. The second beat sends the row again from column 0, which raises the "
        "framing error while the first is still in the command stage.",
        [(0, 0, 0), (0, 0, 0)])


def error_mesh_resend():
    return mesh_error_case(
        "error_mesh_resend",
        "A frame five display tiles wide. The FRAME is followed by vertex rows 0 and 1 of "
        "both eyes in full, each row as the beats of columns 0 and 4, and then the left "
        "eye's beat of row 0, column 0 again. Row 0 is complete by then and the beats of "
        "other rows and of the other eye lie between, so the framing error must come from "
        "the row's own record.",
        [(eye, row, column) for row in (0, 1) for eye in (0, 1) for column in (0, 4)] + [(0, 0, 0)])


def tile_later_kind():
    config = FrameConfig(48, 32, 3, 2)
    frame = full_frame(config, identity_mesh(config), (211, 212))

    def edit(number, commands):
        for command in pick(commands, "tile"):
            command.beats[1:] = [beat._replace(tuser=(beat.tuser & ~3) | KIND_FRAME)
                                 for beat in command.beats[1:]]
        rows = pick(commands, "mesh", test=lambda key: key[1] < 2)
        return place(commands, rows, commands[0], after=True)

    case = crafted_case(
        "tile_later_kind",
        "One frame of 3 x 2 display tiles over a 48 x 32 source, all at full density with "
        "distinct random texels, and the identity mesh of both eyes, so that pixel (i, j) of "
        "display tile (c, r) takes texel (i, j) of tile (c, r) alone. Vertex rows 0 and 1 "
        "follow the FRAME. Every TILE beat after the first carries kind 3 (FRAME) with first "
        "clear, and its other fields are those of the first beat. The fields of later beats "
        "are ignored, so every texel must come out as sent. Pixel (4, 0) of each display tile "
        "is the first to take texel 0 of a later beat.",
        config, [frame], edit=edit)
    case.check = check_tile_later_kind
    return case


def check_tile_later_kind(case):
    config = case.config
    frame = case.frames[0]
    groups = plan_frame(config, frame)
    for index, group in enumerate(groups):
        column = index % config.dst_tiles_x
        row = index // config.dst_tiles_x
        if [key[:3] for key in group.tiles] != [(eye, column, row) for eye in range(2)]:
            raise SystemExit(f"tile_later_kind: display tile {index} has tiles {group.tiles}")
    texels = [texel for eye in range(2) for ty in range(config.source_tiles_y)
              for tx in range(config.source_tiles_x) for texel in frame.eyes[eye].texels(tx, ty, 0)]
    if len(set(texels)) != len(texels):
        raise SystemExit("tile_later_kind: two texels are equal")

    later = [index for index, beat in enumerate(case.beats) if beat.tuser & 7 == KIND_FRAME]
    if len(later) != 63 * 2 * config.display_tiles:
        raise SystemExit(f"tile_later_kind: {len(later)} later TILE beats carry kind FRAME")
    plain = list(case.beats)
    for index in later:
        plain[index] = plain[index]._replace(tuser=plain[index].tuser & ~3)
    if run_model(config, case.writes, plain).pixels != case.pixels:
        raise SystemExit("tile_later_kind: the kind of a later beat changes the pixels")

    # configuration registers in data bits 39:0 of every later beat
    sample = ((config.src_width << 28) | (config.src_height << 16) | (config.dst_tiles_x << 8)
              | config.dst_tiles_y)
    overwritten = list(case.beats)
    for index in later:
        beat = overwritten[index]
        overwritten[index] = beat._replace(tdata=(beat.tdata & ~((1 << 40) - 1)) | sample)
    wrong = run_model(config, case.writes, overwritten)
    changed = set()
    first = set()
    for revision in REVISIONS:
        differ = [index for index, (good, bad) in enumerate(zip(case.pixels[revision], wrong.pixels[revision]))
                  if good != bad]
        changed.add(len(differ))
        first.add(differ[0] if differ else None)
    if first != {4} or len(changed) != 1:
        raise SystemExit(f"tile_later_kind: a FRAME payload in later beats shows at pixels {sorted(first)}")
    case.notes.append(f"With kind 0 (TILE) on its {len(later)} later TILE beats the stream gives the same "
                      f"pixels. Had data bits 39:0 of those beats been replaced by SRC_WIDTH, SRC_HEIGHT, "
                      f"DST_TILES_X and DST_TILES_Y (high to low), {changed.pop()} of the "
                      f"{len(case.pixels['base'])} pixel beats would differ in either revision, the first "
                      f"being pixel (4, 0) of display tile (0, 0).")


CASES = (workload, stalls, edges, frames_case, mesh_late, core_reset, error_retire, error_framing,
         error_deadlock, registers, publish_last_beat, frame_retire_entry,
         frame_resend, slot_reuse, retire_unpublished, publish_sweep, error_mesh_early,
         error_mesh_late, retire_before_tile, reset_tile_start, window_handover, stall_row_end,
         frame_sample, error_mesh_repeat, error_mesh_resend, tile_later_kind)


# case checks

def check_frames(case):
    model = case.model
    last = case.config.display_tiles - 1
    last_start = model.arrival_times[(1, last)]
    last_finish = model.finish_times[(1, last)]
    frame_two = [time for kind, frame, _, _, _, time in model.trace if kind == KIND_FRAME and frame == 2][0]
    retire, retire_x, retire_y = min((time, x, y) for kind, frame, _, x, y, time in model.trace
                                     if kind == KIND_RETIRE and frame == 2)
    first_tile = min(time for kind, frame, *_, time in model.trace if kind == KIND_TILE and frame == 1)
    if not last_start + 32 <= frame_two < last_finish - 32:
        raise SystemExit(f"frames: second FRAME at {frame_two}, last display tile {last_start} to {last_finish}")
    if not retire < last_finish - 32:
        raise SystemExit("frames: the second frame's first RETIRE comes after the first frame ends")
    if not model.frame_start_times[1] < first_tile:
        raise SystemExit("frames: the first tile lands before the walker starts")
    case.notes.append(
        f"In the model's timing the second FRAME is taken at cycle {frame_two}, while the walker is "
        f"on the last display tile ({last_start} to {last_finish}). The first RETIRE of the second "
        f"frame, for display tile ({retire_x}, {retire_y}), is taken at cycle {retire}.")


def check_mesh_late(case):
    model = case.model
    config = case.config
    vertex_waits = sorted(index for frame, index in model.stats.vertex_limited_tiles if frame == 1)
    held = {(row, column) for frame, _, row, column in model.stats.held_mesh_beats
            if frame == 2 and row >= 2}
    # The beats of columns 4 and 8 share their last reader, so only the first of them waits.
    beats = {(row, column) for row in range(2, config.dst_tiles_y + 1) for column in (0, 4)}
    if not [index for index in vertex_waits if index > 0]:
        raise SystemExit("mesh_late: the walker never waits for a vertex inside the first frame")
    if not beats <= held:
        raise SystemExit(f"mesh_late: MESH beats of the second frame not held {sorted(beats - held)}")
    frame_two = [time for kind, frame, *_, time in model.trace if kind == KIND_FRAME and frame == 2][0]
    if not frame_two < model.finish_times[(1, case.config.display_tiles - 1)]:
        raise SystemExit("mesh_late: the second FRAME comes after the first frame ends")
    case.notes.append(
        f"In the model's timing the walker waits for vertices at display tiles {vertex_waits} of "
        f"the first frame. In the second frame the ingress holds the MESH beats of columns 0 and 4 "
        f"of every row from 2 on until the walker has finished with the vertices they replace.")


def check_core_reset(case):
    start = case.last_frame_beat
    expected = {revision: pixels[case.last_frame_pixel:] for revision, pixels in case.pixels.items()}
    fresh = run_model(case.config, case.writes, case.beats[start:])
    if fresh.pixels != expected:
        raise SystemExit("core_reset: the second frame is not self-contained")
    tiles = [index for index, beat in enumerate(case.beats[:start])
             if beat.tuser & 3 == KIND_TILE and beat.tuser & 4]
    points = [tiles[1], tiles[len(tiles) // 2] + 23, tiles[-1] + 1, start]
    for point in points:
        model = PerentieModel()
        for address, data in case.writes:
            model.write_register(address, data)
        model.feed(case.beats[:point])
        model.reset()
        for address, data in case.writes:
            model.write_register(address, data)
        before = len(model.pixels["base"])
        model.run(case.beats[point:])
        after = {revision: pixels[before:] for revision, pixels in model.pixels.items()}
        if after != expected:
            raise SystemExit(f"core_reset: output after a reset at beat {point} differs")
    case.notes.append(f"The model was reset before stream beats {points} and gave the second "
                      f"frame each time.")


def texel_coverage(case):
    seen = case.model.stats.texel_positions
    missing = []
    for density in range(3):
        width = 16 >> density
        wanted = [-1, 0, width - 2, width - 1] + ([width] if density < 2 else [])
        axis_x = {x for k, x, _ in seen if k == density}
        axis_y = {y for k, _, y in seen if k == density}
        for value in wanted:
            if value not in axis_x or value not in axis_y:
                missing.append((density, value))
        corners = {(x < 0, y < 0) for k, x, y in seen
                   if k == density and (x < 0 or x >= width - 1) and (y < 0 or y >= width - 1)}
        if len(corners) != 4:
            missing.append((density, "corners", sorted(corners)))
    return missing


def source_edges(case):
    """Clamped sides and pixels whose neighbour tile lies outside the source."""
    config = case.config
    sides = set()
    outside = 0
    for frame in case.frames:
        for view in frame.eyes:
            for index in range(config.display_tiles):
                column = index % config.dst_tiles_x
                row = index // config.dst_tiles_x
                corners = (view.mesh[row][column], view.mesh[row][column + 1],
                           view.mesh[row + 1][column], view.mesh[row + 1][column + 1])
                for j in range(16):
                    for i in range(16):
                        raw = source_position(*corners, i, j)
                        sx, sy = clamp_position(*raw, config)
                        side = ("low" if raw[0] < sx else "high" if raw[0] > sx else "",
                                "low" if raw[1] < sy else "high" if raw[1] > sy else "")
                        sides.add(side)
                        density = view.density[sy >> 12][sx >> 12]
                        for s, tiles in ((sx, config.source_tiles_x), (sy, config.source_tiles_y)):
                            shifted = edge_weight(s + 4096 * 16, density, 1 << 12)[1]
                            if shifted and not edge_weight(s, density, tiles)[1]:
                                outside += 1
    return sides, outside


def check_edges(case):
    missing = texel_coverage(case)
    if missing:
        raise SystemExit(f"edges: texel positions not reached {missing}")
    for revision, pixels in case.pixels.items():
        if any(beat.tdata >> 32 != WHITE_EYE for beat in pixels):
            raise SystemExit(f"edges: a white right-eye pixel is not white in the {revision} revision")
    sides, outside = source_edges(case)
    wanted = {(x, y) for x in ("low", "high", "") for y in ("low", "high", "")}
    if wanted - sides:
        raise SystemExit(f"edges: source edges not reached {sorted(wanted - sides)}")
    if not outside:
        raise SystemExit("edges: no footprint reaches past the source")
    case.notes.append(
        f"Texel positions -1, 0, W - 2 and W - 1 are reached on both axes at every density, W "
        f"at full and half density (a quarter-density tile can never be sampled there), and all "
        f"four corner regions of a tile at every density. Clamping is reached on every side and "
        f"corner of the source, and {outside} pixel axes drop a neighbour that lies outside the "
        f"source.")


def estimate(case):
    beats = len(case.beats)
    pixels = len(case.pixels["base"])
    counts = case.model.stats.tile_counts
    finest = [0, 0, 0]
    for tile_needs in frame_needs(case.config, case.frames[0]):
        densities = [case.frames[0].eyes[eye].density[ty][tx]
                     for eye in range(2) for tx, ty in tile_needs[eye]]
        finest[min(densities)] += 1
    case.notes.append(
        f"Of the {case.config.display_tiles} display tiles, {finest[0]} sample a full-density "
        f"tile in at least one eye, {finest[1]} sample half density at best and {finest[2]} "
        f"quarter density only. That makes {pixels / beats:.2f} pixel beats a stream beat. Of "
        f"the pixels, "
        + ", ".join(f"{counts[count]} sample {count} tile{'s' if count > 1 else ''}"
                    for count in sorted(counts))
        + f" in the busier eye, and no display tile reaches past a {case.model.stats.max_window} "
        f"x {case.model.stats.max_window} tile window. The model's estimate of the cycles from "
        f"the first stream beat to the last pixel with pix_tready held high is below. It rests "
        f"on guessed latencies for the write path and is no substitute for the bench's figure.")
    case.table.append(("BLEND_LANES", "Cycles", "Pixels per eye per cycle", "Two-cycle pixels"))
    for lanes in (2, 3, 4):
        model = run_model(case.config, case.writes, case.beats, revisions=(), lanes=lanes)
        cycles = model.estimated_cycles()
        case.table.append((str(lanes), str(cycles), f"{pixels / cycles:.3f}",
                           str(model.stats.two_cycle_pixels)))


# files

def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def case_files(case):
    stream = [(beat.idle << 153) | (int(beat.tlast) << 152) | (beat.tuser << 128) | beat.tdata
              for beat in case.beats]
    if any(beat.idle > 127 for beat in case.beats):
        raise SystemExit(f"{case.name}: idle gap too long")
    files = {"stream.hex": hex_lines(stream, 40)}
    for revision in REVISIONS:
        words = [(beat.tuser << 65) | (beat.tlast << 64) | beat.tdata for beat in case.pixels[revision]]
        files[f"expect_{revision}.hex"] = hex_lines(words, 18)
    files["config.hex"] = hex_lines([(address << 16) | data for address, data in case.writes], 6)
    if case.stream_writes:
        files["stream_writes.hex"] = hex_lines([(count << 24) | (address << 16) | data
                                                for count, address, data in case.stream_writes], 12)
    meta = [len(case.beats), len(case.pixels["base"]), len(case.writes), case.last_frame_beat,
            case.last_frame_pixel, case.model.status, len(case.frames), len(case.stream_writes)]
    files["meta.hex"] = hex_lines(meta, 8)
    frames = "one frame" if len(case.frames) == 1 else f"{len(case.frames)} frames"
    first = " for the first frame" if case.stream_writes else ""
    paragraphs = [case.summary,
                  f"The stream has {len(case.beats)} beats and the expectation "
                  f"{len(case.pixels['base'])} pixel beats in {frames}, with SRC_WIDTH "
                  f"{case.config.src_width}, SRC_HEIGHT {case.config.src_height}, DST_TILES_X "
                  f"{case.config.dst_tiles_x} and DST_TILES_Y {case.config.dst_tiles_y}{first}. STATUS "
                  f"should read 0x{case.model.status:02x} at the end ({status_text(case.model.status)})."]
    if case.stream_writes:
        paragraphs.append(stream_writes_text(case.stream_writes))
    if case.expect_status:
        paragraphs.append(f"The ingress takes the first {case.model.position} beats and holds "
                          f"tile_tready low from then on.")
    paragraphs += case.notes
    readme = [case.name, "=" * len(case.name), ""]
    for paragraph in paragraphs:
        readme += [textwrap.fill(paragraph, 92), ""]
    readme += rst_table(case.table)
    readme += [textwrap.fill("Every file here is generated by model/gen_cases.py. Edit the "
                             "generator, not the files, and run ``python3 model/gen_cases.py`` to "
                             "write them again.", 92), ""]
    files["README.rst"] = "\n".join(readme)
    return files


REGISTER_NAMES = {0x02: "SRC_WIDTH", 0x03: "SRC_HEIGHT", 0x04: "DST_TILES_X", 0x05: "DST_TILES_Y",
                  0x07: "SCRATCH"}


def stream_writes_text(writes):
    groups = {}
    for count, address, data in writes:
        groups.setdefault(count, []).append(f"{REGISTER_NAMES[address]} {data}")
    parts = []
    for count, names in groups.items():
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        parts.append(f"{listed} once {count} beats are transferred")
    return ("stream_writes.hex holds register writes tied to the stream, each made with the "
            "back-end holding the next beat: " + ", then ".join(parts) + ".")


def status_text(status):
    names = [(STATUS_RETIRE, "retire error"), (STATUS_FRAMING, "framing error"),
             (STATUS_DEADLOCK, "deadlock error"), (STATUS_BUSY, "walker busy in the frame")]
    found = [name for bit, name in names if status & bit]
    return ", ".join(found) if found else "no error, walker idle"


def rst_table(rows):
    if not rows:
        return []
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def index_file(cases, sizes):
    lines = ["Bench cases", "===========", "",
             textwrap.fill("Each folder holds one case for the top-level testbench, generated by "
                           "model/gen_cases.py from the reference model and the back-end in model/. "
                           "The file formats are those of the testbench's case reader.", 92), ""]
    rows = [("Case", "Frames", "Stream beats", "Pixel beats", "STATUS", "Bytes")]
    for case in cases:
        rows.append((case.name, str(len(case.frames)), str(len(case.beats)),
                     str(len(case.pixels["base"])), f"0x{case.model.status:02x}",
                     str(sizes[case.name])))
    return "\n".join(lines + rst_table(rows))


def build(name_filter):
    cases = []
    for make in CASES:
        case = make()
        if name_filter and case.name not in name_filter:
            continue
        settle(case)
        if case.name == "frames":
            check_frames(case)
        elif case.name == "mesh_late":
            check_mesh_late(case)
        elif case.name == "core_reset":
            check_core_reset(case)
        elif case.name == "edges":
            check_edges(case)
        elif case.name == "workload":
            estimate(case)
        if case.check is not None:
            case.check(case)
        cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("cases", nargs="*", help="only these cases")
    args = parser.parse_args()

    cases = build(set(args.cases))
    sizes = {}
    stale = []
    for case in cases:
        files = case_files(case)
        sizes[case.name] = sum(len(text) for text in files.values())
        folder = args.out / case.name
        for file_name, text in files.items():
            path = folder / file_name
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(f"{case.name:15s} {len(case.beats):6d} beats {len(case.pixels['base']):6d} pixels "
              f"STATUS 0x{case.model.status:02x} {sizes[case.name]:8d} bytes")
        for note in case.notes:
            print(f"    {note}")
    if not args.cases:
        index = index_file(cases, sizes)
        path = args.out / "README.rst"
        if args.check:
            if not path.exists() or path.read_text() != index:
                stale.append(str(path))
        else:
            path.write_text(index)
    print(f"total {sum(sizes.values())} bytes")
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
