"""Resolve arithmetic against values worked by hand from the interface text."""

import itertools

import pytest

from perentie_model import (
    FrameConfig, bilinear, clamp_position, decode, encode, format_base, pack_eye, resolve_pixel,
    slice_clamp, source_position, texel_coordinate, tile_weights, widen)

# 16 x 16 display pixels onto 16 x 16 source pixels, vertices in 1/16 pixel
IDENTITY = ((0, 0), (256, 0), (0, 256), (256, 256))


@pytest.mark.parametrize("i, j, expected", [
    (0, 0, (128, 128)),
    (15, 15, (3968, 3968)),
    (7, 0, (1920, 128)),
    (0, 9, (128, 2432)),
])
def test_source_position_identity(i, j, expected):
    assert source_position(*IDENTITY, i, j) == expected


def test_source_position_constant_mesh():
    corners = ((1000, 2000),) * 4
    assert source_position(*corners, 5, 11) == (16000, 32000)


@pytest.mark.parametrize("raw, expected", [
    ((100, 5000), (128, 5000)),
    ((18432, 14336), (18304, 14208)),
    ((0, 0), (128, 128)),
    ((9000, 9000), (9000, 9000)),
])
def test_clamp_to_outer_pixel_centres(raw, expected):
    assert clamp_position(*raw, FrameConfig(72, 56, 5, 4)) == expected


def test_tile_centre_takes_home_tile_only():
    assert tile_weights(4096 * 2 + 2048, 4096 * 3 + 2048, 0, 10, 10) == [((2, 3), 65536)]


def test_pixel_on_vertical_edge_splits_evenly():
    assert tile_weights(4096 * 2, 4096 * 3 + 2048, 0, 10, 10) == [((2, 3), 32768), ((1, 3), 32768)]


def test_quarter_home_near_corner():
    # one pixel right of the left edge, one pixel above the lower edge: wx = wy = 128 - 64
    weights = tile_weights(4096 * 2 + 256, 4096 * 3 + 4096 - 256, 2, 10, 10)
    assert weights == [((2, 3), 36864), ((1, 3), 12288), ((2, 4), 12288), ((1, 4), 4096)]


@pytest.mark.parametrize("density, expected", [(0, 28), (1, 78), (2, 103)])
def test_ramp_follows_home_density(density, expected):
    weights = dict(tile_weights(4096 * 5 + 100, 4096 * 5 + 2048, density, 10, 10))
    assert weights[(4, 5)] == expected * 256


def test_full_density_ramp_ends_at_outer_texel_centre():
    assert tile_weights(4096 * 5 + 128, 4096 * 5 + 2048, 0, 10, 10) == [((5, 5), 65536)]


def test_neighbour_outside_source_gets_no_weight():
    assert tile_weights(128, 128, 2, 5, 4) == [((0, 0), 65536)]
    # SRC_WIDTH 80 gives five tile columns, so column 5 does not exist
    assert tile_weights(256 * 80 - 128, 4096 + 2048, 2, 5, 4) == [((4, 1), 65536)]
    assert tile_weights(256 * 80 - 128, 4096 + 2048, 2, 6, 4)[1] == ((5, 1), 24576)


def test_weights_sum_to_one():
    for sx, sy, density in itertools.product(range(4096, 12288, 97), (4096 + 5, 8191), range(3)):
        assert sum(weight for _, weight in tile_weights(sx, sy, density, 4, 4)) == 65536


@pytest.mark.parametrize("offset, density, expected", [
    (128, 0, (0, 0)),
    (128, 2, (-1, 160)),
    (4096 + 100, 1, (7, 178)),
    (-100, 0, (-1, 28)),
    (4096 + 300, 0, (16, 172)),
])
def test_texel_coordinate(offset, density, expected):
    assert texel_coordinate(4096 * 3 + offset, 3, density) == expected


@pytest.mark.parametrize("position, fraction, width, expected", [
    (-1, 160, 4, (0, 0)),
    (-3, 12, 16, (0, 0)),
    (0, 99, 8, (0, 99)),
    (2, 10, 4, (2, 10)),
    (3, 10, 4, (2, 256)),
    (15, 77, 16, (14, 256)),
    (16, 5, 16, (14, 256)),
    (7, 200, 8, (6, 256)),
])
def test_slice_clamp(position, fraction, width, expected):
    assert slice_clamp(position, fraction, width) == expected


def test_bilinear_rounds_half_up():
    assert bilinear(0, 1, 0, 1, 128, 0) == 1
    assert bilinear(0, 1, 0, 1, 127, 0) == 0


def test_bilinear_edge_weight_selects_inside_tap():
    assert bilinear(11, 22, 33, 44, 256, 0) == 22
    assert bilinear(11, 22, 33, 44, 0, 256) == 33
    assert bilinear(11, 22, 33, 44, 256, 256) == 44


@pytest.mark.parametrize("code, expected", [(0, 0), (255, 4095), (0xAB, 0xABA), (0x80, 0x808)])
def test_widen(code, expected):
    assert widen(code) == expected


@pytest.mark.parametrize("code, expected", [
    (0, 0), (32, 64), (64, 224), (96, 480), (128, 864), (160, 1408), (192, 2176), (224, 3072),
    (31, 62), (40, 104), (200, 2400), (255, 4095),
])
def test_decode_knots(code, expected):
    assert decode(code) == expected


@pytest.mark.parametrize("value, expected", [
    (0, 0), (15, 76), (16, 82), (31, 111), (32, 113), (64, 155), (128, 212), (256, 290),
    (512, 398), (1024, 545), (2048, 747), (4095, 1023),
])
def test_encode_knots(value, expected):
    assert encode(value) == expected


@pytest.mark.parametrize("value, expected", [(4095, 1023), (4092, 1023), (4089, 1022), (2, 1), (1, 0)])
def test_format_base(value, expected):
    assert format_base(value) == expected


def test_pack_eye():
    assert pack_eye(1, 2, 3, 0x300) == 1 | 2 << 10 | 3 << 20 | 3 << 30


@pytest.mark.parametrize("revision", ["base", "final"])
def test_white_and_black_survive_any_weights(revision):
    taps = (0xFFFFFFFF,) * 4
    for ex, ey in ((0, 0), (256, 0), (77, 201)):
        samples = [(taps, ex, ey, 36864), (taps, ex, ey, 12288), (taps, ex, ey, 16384)]
        assert resolve_pixel(samples, revision) == 0xFFFFFFFF
        assert resolve_pixel([((0,) * 4, ex, ey, 65536)], revision) == 0


def test_blend_rounds_to_nearest():
    # red codes 0 and 1 widen to 0 and 16; 16 x 40000 / 65536 = 9.77 rounds to 10,
    # which formats to (10 + 2) >> 2 = 3
    samples = [((0,) * 4, 0, 0, 25536), ((1,) * 4, 0, 0, 40000)]
    assert resolve_pixel(samples, "base") & 1023 == 3
