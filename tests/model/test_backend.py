"""The back-end's schedule and its capacity check."""

import pytest

from backend import (EyeView, FrameView, ScheduleError, build_stream, identity_mesh, mesh_beat,
                     plan_frame, random_texels, retire_beats, tile_beat_list, uniform_density,
                     vertex)
from perentie_model import KIND_MESH, KIND_TILE, FrameConfig, make_tuser, split_tuser
from streams import frame_stream, model_for, plain_frame


def whole_source_frame(config, density):
    """One display tile that samples the whole source."""
    width = config.src_width
    height = config.src_height
    mesh = [[vertex(0, 0), vertex(width, 0)], [vertex(0, height), vertex(width, height)]]
    densities = uniform_density(config, density)
    return FrameView(tuple(EyeView(mesh, densities, random_texels(9, eye)) for eye in range(2)))


def test_pool_overflow_is_refused():
    config = FrameConfig(80, 80, 1, 1)
    with pytest.raises(ScheduleError, match="no free block of 16 units"):
        build_stream(config, [whole_source_frame(config, 0)])


def test_more_than_four_live_tiles_in_a_slice_is_refused():
    config = FrameConfig(80, 80, 1, 1)
    with pytest.raises(ScheduleError, match="live tiles of eye 0 in slice 0"):
        build_stream(config, [whole_source_frame(config, 2)])


def test_shared_descriptor_entry_is_refused():
    config = FrameConfig(144, 16, 1, 1)
    with pytest.raises(ScheduleError, match=r"tile \(8, 0\) needs descriptor entry 0"):
        build_stream(config, [whole_source_frame(config, 2)])


def test_tiles_live_for_one_display_row():
    config = FrameConfig(48, 48, 3, 2)
    groups = plan_frame(config, plain_frame(config, offset=(0.5, 6.0)))
    sent = {}
    retired = {}
    for index, group in enumerate(groups):
        for eye, tx, ty, _ in group.tiles:
            sent.setdefault((eye, tx, ty), []).append(index // 3)
        for key in group.retires:
            retired.setdefault(key, []).append(index // 3)
    assert sent == retired
    assert sent[(0, 1, 1)] == [0, 1]


@pytest.mark.parametrize("columns, row, column, group, place", [
    (8, 2, 0, 4, "mesh_last"),
    (8, 2, 4, 8, "mesh_last"),
    (8, 3, 8, 16, "mesh_last"),
    (3, 2, 0, 3, "mesh"),
])
def test_mesh_beat_best_place(columns, row, column, group, place):
    config = FrameConfig(16 * columns, 64, columns, 3)
    groups = plan_frame(config, plain_frame(config))
    holders = [(index, name) for index, candidate in enumerate(groups)
               for name in ("mesh_first", "mesh", "mesh_last")
               if (0, row, column) in getattr(candidate, name)]
    assert holders == [(group, place)]


def test_retire_packs_four_tiles_a_beat():
    config = FrameConfig(64, 64, 4, 4)
    tiles = [(0, 1, 2), (1, 3, 0), (0, 0, 0), (1, 2, 2), (0, 3, 3)]
    beats = retire_beats(config, 6, tiles)
    assert len(beats) == 2
    assert beats[0].tuser == make_tuser(2, True, 0, 2, 1)
    assert beats[0].tdata & 0xFFFFFFFF == 0x80000201
    assert beats[0].tdata >> 32 & 0xFFFFFFFF == 0x80010003
    assert beats[1].tdata == 0x80000303


def test_tile_beats_follow_raster_order():
    texels = list(range(64))
    view = EyeView(None, None, lambda tx, ty, density: texels)
    beats = tile_beat_list(view, 1, 5, 7, 1)
    assert len(beats) == 16
    assert [beat.tlast for beat in beats] == [False] * 15 + [True]
    assert split_tuser(beats[0].tuser) == (KIND_TILE, 1, 1, 5, 7, 1)
    assert split_tuser(beats[5].tuser)[1] == 0
    # beat 5 carries row 2, texels 4 to 7
    assert [beats[5].tdata >> (32 * n) & 0xFFFFFFFF for n in range(4)] == [20, 21, 22, 23]


def test_mesh_beat_layout():
    config = FrameConfig(32, 32, 2, 2)
    view = EyeView(identity_mesh(config, (1.0, 2.0)), None, None)
    beat = mesh_beat(view, 1, 2, 0)
    assert split_tuser(beat.tuser) == (KIND_MESH, 1, 1, 0, 2, 0)
    # column n of row 2 sits at (16 n + 1, 34) pixels, and column 3 is past the last one
    expected = [16 | 544 << 16, 272 | 544 << 16, 528 | 544 << 16, 0]
    assert [beat.tdata >> (32 * n) & 0xFFFFFFFF for n in range(4)] == expected


def test_stream_runs_clean_through_model():
    config = FrameConfig(72, 56, 4, 3)
    densities = [[(tx * ty) % 3 for tx in range(5)] for ty in range(4)]
    eyes = tuple(EyeView(identity_mesh(config, (0.7, 0.2), 1.5, eye), densities,
                         random_texels(3, eye)) for eye in range(2))
    model = model_for(config).run(frame_stream(config, [FrameView(eyes)]))
    assert model.status == 0
    assert model.resident_tiles() == []
    assert len(model.pixels["base"]) == 12 * 256
