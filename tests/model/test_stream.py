"""Ingress, pool and walker behaviour of the model on small streams."""

import pytest

from backend import (EyeView, FrameView, config_writes, constant_texels, frame_beat,
                     identity_mesh, mesh_beat, random_texels, retire_beats, uniform_density,
                     vertex)
from perentie_model import (
    KIND_MESH, KIND_TILE, REG_DST_TILES_X, REG_FRAME_COUNT, REG_ID, REG_SRC_WIDTH,
    STATUS_BUSY, STATUS_DEADLOCK, STATUS_FRAMING, STATUS_RETIRE, STATUS_WAITING_FRAME, Beat,
    Descriptor, FrameConfig, Pool, StreamError, descriptor_entry, make_tuser)
from streams import (ONE_TILE, TWO_TILES, frame_stream, mesh_rows, model_for, plain_frame,
                     tile)


def words(model, revision="base"):
    return [beat.tdata for beat in model.pixels[revision]]


# pool

def test_allocator_takes_lowest_aligned_block():
    config = FrameConfig(128, 128, 1, 1)
    frame = plain_frame(config)
    order = [(0, 0, 2), (2, 0, 0), (0, 2, 1), (2, 2, 2), (4, 0, 0)]
    beats = [frame_beat()]
    for tx, ty, density in order:
        beats += tile(frame, 0, tx, ty, density)
    model = model_for(config)
    model.feed(beats)
    slots = [model.pool.descriptors[0][descriptor_entry(tx, ty)].slot for tx, ty, _ in order]
    assert slots == [0, 16, 4, 1, 32]


def test_freed_block_is_reused_first():
    pool = Pool()
    pool.take(0, 0, 0, 1)
    pool.take(0, 0, 16, 16)
    pool.give_back(0, 0, 16, 16, 0)
    assert [pool.find_block(0, 0, size) for size in (16, 4, 1)] == [16, 4, 1]


def test_write_address_follows_interface():
    pool = Pool()
    texels = [0x10101010 * (n + 1) for n in range(4)]
    data = sum(texel << (32 * n) for n, texel in enumerate(texels))
    # half density, slot 3, beat 5: row 2, texels 4 to 7, word 2*3 + 1*2 + 1
    pool.write_beat(1, 0, 3, 1, 5, data, (0, 0, 1))
    assert pool.banks[1][0][0][9] == texels[0] | texels[2] << 32
    assert pool.banks[1][0][1][9] == texels[1] | texels[3] << 32


def test_read_of_overwritten_word_is_a_stream_error():
    pool = Pool()
    descriptor = Descriptor(True, 2, 0, 0, 0, copy=1)
    for beat in range(4):
        pool.write_beat(0, 0, 0, 2, beat, 0x1234, (0, 0, 1))
    assert pool.read_texel(0, 0, descriptor, 0, 1) == 0x1234
    pool.write_beat(0, 0, 0, 2, 0, 0, (2, 0, 2))
    with pytest.raises(StreamError):
        pool.read_texel(0, 0, descriptor, 1, 0)


# stream errors

def first_tile_group(config):
    frame = plain_frame(config)
    head = [frame_beat()] + mesh_rows(config, frame) + tile(frame, 0, 0, 0) + tile(frame, 1, 0, 0)
    return frame, head


def test_retire_outside_frame_raises_retire_error():
    frame, head = first_tile_group(TWO_TILES)
    bad = retire_beats(FrameConfig(32, 16, 3, 1), 2, [(0, 0, 0)])
    model = model_for(TWO_TILES)
    model.run(head + bad)
    assert model.status == STATUS_RETIRE | STATUS_BUSY
    assert model.position == len(head)
    assert len(model.pixels["base"]) == 256


def with_tlast(beats, index, value):
    beats = list(beats)
    beats[index] = beats[index]._replace(tlast=value)
    return beats


def without_first(beats, index):
    beats = list(beats)
    beats[index] = beats[index]._replace(tuser=beats[index].tuser & ~4)
    return beats


def framing_streams():
    config = FrameConfig(80, 16, 5, 1)
    frame = plain_frame(config)
    start = [frame_beat()] + mesh_rows(config, frame)
    body = tile(frame, 0, 0, 0)
    density_three = [body[0]._replace(tuser=make_tuser(KIND_TILE, True, 0, 0, 0, 3))]
    mesh_late_column = Beat(0, make_tuser(KIND_MESH, True, 0, 4, 2), True)
    mesh_skip = [Beat(0, make_tuser(KIND_MESH, True, 1, 0, 1), True),
                 Beat(0, make_tuser(KIND_MESH, True, 1, 8, 1), True)]
    row_start = mesh_beat(frame.eyes[0], 0, 0, 0)
    mid_tile_first = list(body)
    mid_tile_first[5] = mid_tile_first[5]._replace(tuser=body[0].tuser)
    return config, {
        "tlast early": start + with_tlast(body, 9, True)[:10],
        "tlast missing on last beat": start + with_tlast(body, 63, False),
        "tlast missing on FRAME": [frame_beat()._replace(tlast=False)],
        "first missing": start + without_first(body, 0)[:1],
        "density 3": start + density_three,
        "mesh row not from column 0": start + [mesh_late_column],
        "mesh column skipped": [frame_beat()] + mesh_skip,
        "mesh row sent again at once": [frame_beat(), row_start, row_start],
        "mesh row sent again": start + [row_start],
        "first inside a tile": start + mid_tile_first[:6],
    }


@pytest.mark.parametrize("name", list(framing_streams()[1]))
def test_framing_errors(name):
    config, streams = framing_streams()
    model = model_for(config)
    model.run(streams[name])
    assert model.status & 7 == STATUS_FRAMING
    assert model.position == len(streams[name]) - 1


def test_later_tile_beats_are_read_for_data_only():
    frame = plain_frame(TWO_TILES)
    beats = frame_stream(TWO_TILES, [frame])
    # every field but first inverted on the later beats of each TILE
    changed = [beat._replace(tuser=beat.tuser ^ 0x3FFFFB) if beat.tuser & 7 == KIND_TILE else beat
               for beat in beats]
    assert sum(1 for old, new in zip(beats, changed) if old != new) == 4 * 63
    model = model_for(TWO_TILES).run(changed)
    assert model.status == 0
    assert words(model) == words(model_for(TWO_TILES).run(beats))


def test_entry_held_by_unretired_tile_deadlocks():
    frame, head = first_tile_group(TWO_TILES)
    blocker = tile(plain_frame(TWO_TILES), 0, 8, 0)
    needed = tile(frame, 0, 1, 0) + tile(frame, 1, 1, 0)
    model = model_for(TWO_TILES)
    model.run(head + blocker + needed)
    assert model.status == STATUS_DEADLOCK | STATUS_BUSY
    assert model.walker_wait == ("tile", 0, (1, 0), 1)
    assert len(model.pixels["base"]) == 256


def test_missing_tile_is_reported():
    frame = plain_frame(TWO_TILES)
    beats = frame_stream(TWO_TILES, [frame])
    starts = [index for index, beat in enumerate(beats)
              if beat.tuser & 7 == KIND_TILE | 4 and beat.tuser >> 3 & 1 and (beat.tuser >> 4) & 255 == 1]
    cut = beats[:starts[0]] + beats[starts[0] + 64:]
    with pytest.raises(StreamError, match="walker waits"):
        model_for(TWO_TILES).run(cut)


# reset and frames

def test_beats_before_first_frame_are_dropped():
    frame = plain_frame(ONE_TILE)
    stray = tile(frame, 0, 0, 0)
    model = model_for(ONE_TILE)
    model.feed(stray)
    assert model.status == STATUS_WAITING_FRAME
    model.run(frame_stream(ONE_TILE, [frame]))
    assert model.stats.beats_discarded == 64
    assert model.status == 0
    assert words(model) == words(model_for(ONE_TILE).run(frame_stream(ONE_TILE, [frame])))


def two_frames():
    config = FrameConfig(48, 32, 2, 2)
    first = plain_frame(config, density=1, seed=3, offset=(0.3, 0.4))
    second = plain_frame(config, density=2, seed=4, offset=(-0.2, 0.5))
    return config, first, second, frame_stream(config, [first, second])


def test_core_reset_resumes_at_next_frame():
    config, first, second, beats = two_frames()
    expected = words(model_for(config).run(frame_stream(config, [second])))
    frame_two = [index for index, beat in enumerate(beats) if beat.tuser & 7 == 7][1]
    for point in (5, frame_two // 2, frame_two):
        model = model_for(config)
        model.feed(beats[:point])
        model.reset()
        assert model.read_register(REG_SRC_WIDTH) == 3240
        for address, data in ((2, 48), (3, 32), (4, 2), (5, 2)):
            model.write_register(address, data)
        before = len(model.pixels["base"])
        model.run(beats[point:])
        assert words(model)[before:] == expected


def test_retire_of_next_frame_waits_for_that_frame():
    # The first frame samples tiles (2, 2) and (3, 2) only, so the second frame's
    # tile (0, 0) and its RETIRE for display tile 0 go in while the walker is
    # still in the first frame, past display tile 0.
    config = FrameConfig(64, 64, 2, 1)
    first = plain_frame(config, seed=5, offset=(32.0, 32.0))
    second = plain_frame(config, seed=6)
    model = model_for(config).run(frame_stream(config, [first, second]))
    alone = model_for(config).run(frame_stream(config, [second]))
    assert model.stats.retires_ahead_of_walker_frame > 0
    assert words(model)[512:] == words(alone)
    assert model.read_register(REG_FRAME_COUNT) == 2


def sampled_frames():
    first = FrameConfig(32, 16, 2, 1)
    second = FrameConfig(20, 16, 2, 1)
    head = frame_stream(first, [plain_frame(first, seed=8)])
    tail = frame_stream(second, [plain_frame(second, seed=9)])
    return first, second, head, tail


def play_with_writes(first, head, tail, before, after):
    # before: writes once the first frame is fed, after: once the second FRAME is
    model = model_for(first)
    model.feed(head)
    for address, data in before:
        model.write_register(address, data)
    model.feed(tail[:1])
    for address, data in after:
        model.write_register(address, data)
    return model.run(tail[1:])


def test_frame_keeps_registers_of_its_transfer():
    first, second, head, tail = sampled_frames()
    alone = words(model_for(second).run(tail))
    later = [(REG_SRC_WIDTH, 25)]
    model = play_with_writes(first, head, tail, config_writes(second), later)
    assert words(model)[512:] == alone
    assert model.read_register(REG_SRC_WIDTH) == 25
    assert model.read_register(REG_FRAME_COUNT) == 2
    early = play_with_writes(first, head, tail, config_writes(second) + later, [])
    assert words(early)[:512] == words(model)[:512]
    assert words(early)[512:] != alone


def test_pixel_beat_markers():
    config, first, second, beats = two_frames()
    pixels = model_for(config).run(beats).pixels["final"]
    assert [index for index, beat in enumerate(pixels) if beat.tuser] == [0, 1024]
    assert [index for index, beat in enumerate(pixels) if beat.tlast] == list(range(255, 2048, 256))


def test_mesh_placement_changes_no_pixel():
    config = FrameConfig(112, 64, 6, 3)
    frame = plain_frame(config, seed=7, offset=(0.6, -0.3))
    results = {}
    for placement in ("best", "late", "early"):
        stream = frame_stream(config, [FrameView(frame.eyes, placement)])
        results[placement] = model_for(config).run(stream)
    assert words(results["late"]) == words(results["best"]) == words(results["early"])
    assert results["early"].estimated_cycles() > results["best"].estimated_cycles()
    assert results["early"].estimated_cycles() > results["late"].estimated_cycles()


def test_order_of_ingress_and_walker_changes_no_pixel():
    config, first, second, beats = two_frames()
    eager = model_for(config).run(beats)
    lazy = model_for(config, walker_first=True).run(beats)
    assert eager.pixels == lazy.pixels


def test_lanes_change_timing_not_pixels():
    config, first, second, beats = two_frames()
    two = model_for(config, lanes=2).run(beats)
    four = model_for(config, lanes=4).run(beats)
    assert two.pixels == four.pixels
    assert two.stats.two_cycle_pixels > 0 == four.stats.two_cycle_pixels
    assert two.estimated_cycles() > four.estimated_cycles()


def test_white_stays_white_across_seams():
    config = FrameConfig(64, 48, 4, 3)
    densities = [[(tx + ty) % 3 for tx in range(4)] for ty in range(3)]
    eyes = tuple(EyeView(identity_mesh(config, (0.25, -0.5), 1.5, eye), densities,
                         constant_texels(0xFFFFFFFF)) for eye in range(2))
    model = model_for(config).run(frame_stream(config, [FrameView(eyes)]))
    for revision in ("base", "final"):
        assert set(words(model, revision)) == {0xFFFFFFFF_FFFFFFFF}


def test_retire_of_absent_tile_is_ignored():
    # Tile (8, 0) shares descriptor entry 0 with tile (0, 0), which display tile 1
    # still samples, so freeing by entry instead of by tag would hang the walker.
    frame = plain_frame(TWO_TILES, offset=(-0.3, 0.0))
    beats = frame_stream(TWO_TILES, [frame])
    stray = retire_beats(TWO_TILES, 0, [(0, 8, 0), (1, 8, 0), (0, 5, 5)])
    model = model_for(TWO_TILES).run(beats[:-1] + stray + beats[-1:])
    assert model.status == 0
    assert words(model) == words(model_for(TWO_TILES).run(beats))


def test_walker_checks_the_descriptor_tag():
    # Nine tile columns: tile (8, 0) needs the entry of tile (0, 0), which is never
    # retired, so display tile 8 must wait for it rather than sample tile (0, 0).
    config = FrameConfig(144, 16, 9, 1)
    beats = frame_stream(config, [plain_frame(config)])
    retire_first = [index for index, beat in enumerate(beats) if beat.tuser & 3 == 2][0]
    model = model_for(config).run(beats[:retire_first] + beats[retire_first + 1:])
    assert model.status == STATUS_DEADLOCK | STATUS_BUSY
    assert len(model.pixels["base"]) == 8 * 256


def test_stream_runs_at_most_one_frame_ahead():
    model = model_for(ONE_TILE).run([frame_beat()] * 3)
    assert model.position == 2
    assert model.status == STATUS_DEADLOCK | STATUS_BUSY


# registers

@pytest.mark.parametrize("lanes, revision, expected", [(4, "base", 0x7B40), (3, "final", 0x7B31),
                                                       (2, "base", 0x7B20)])
def test_id_register(lanes, revision, expected):
    assert model_for(ONE_TILE, lanes=lanes).read_register(REG_ID, revision) == expected


def test_register_widths():
    model = model_for(ONE_TILE)
    model.write_register(REG_SRC_WIDTH, 0xFFFF)
    model.write_register(REG_DST_TILES_X, 0x1FF)
    model.write_register(0x12, 7)
    assert model.read_register(REG_SRC_WIDTH) == 0xFFF
    assert model.read_register(REG_DST_TILES_X) == 0xFF
    assert model.read_register(0x12) == 0


@pytest.mark.parametrize("density", [0, 1, 2])
def test_pixel_on_texel_centre_returns_that_texel(density):
    # With the mesh scaled by the texel size, every pixel lands on a texel centre,
    # so the base revision gives min(1023, (widen(c) + 2) >> 2) of that texel alone.
    size = 1 << density
    width = 16 >> density
    mesh = [[vertex(0, 0), vertex(16 * size, 0)], [vertex(0, 16 * size), vertex(16 * size, 16 * size)]]
    config = FrameConfig(16 * size, 16 * size, 1, 1)
    texels = random_texels(11, 0)
    eyes = tuple(EyeView(mesh, uniform_density(config, density), texels) for _ in range(2))
    pixels = words(model_for(config).run(frame_stream(config, [FrameView(eyes)])))
    for j in range(16):
        for i in range(16):
            red = texels(i // width, j // width, density)[(j % width) * width + i % width] & 255
            assert pixels[16 * j + i] & 1023 == min(1023, (((red << 4) | (red >> 4)) + 2) >> 2)
