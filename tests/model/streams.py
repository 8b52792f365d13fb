"""Small hand-built streams for the model tests."""

from backend import (EyeView, FrameView, build_stream, config_writes, identity_mesh, mesh_beat,
                     random_texels, tile_beat_list, uniform_density)
from perentie_model import FrameConfig, PerentieModel

ONE_TILE = FrameConfig(16, 16, 1, 1)
TWO_TILES = FrameConfig(32, 16, 2, 1)


def model_for(config, **options):
    model = PerentieModel(**options)
    for address, data in config_writes(config):
        model.write_register(address, data)
    return model


def plain_frame(config, density=0, seed=1, offset=(0.0, 0.0)):
    mesh = identity_mesh(config, offset)
    densities = uniform_density(config, density)
    return FrameView((EyeView(mesh, densities, random_texels(seed, 0)),
                      EyeView(mesh, densities, random_texels(seed, 1))))


def frame_stream(config, frames, **options):
    return build_stream(config, frames, **options).beats


def mesh_rows(config, frame, rows=(0, 1)):
    beats = []
    for row in rows:
        for eye in range(2):
            for column in range(0, config.dst_tiles_x + 1, 4):
                beats.append(mesh_beat(frame.eyes[eye], eye, row, column))
    return beats


def tile(frame, eye, tx, ty, density=0):
    return tile_beat_list(frame.eyes[eye], eye, tx, ty, density)
