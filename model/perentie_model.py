"""Functional reference model of Perentie-TBR, bit-exact at the ports."""

from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple

# tile stream commands and densities
KIND_TILE = 0
KIND_MESH = 1
KIND_RETIRE = 2
KIND_FRAME = 3
FULL = 0
HALF = 1
QUARTER = 2

# registers
REG_ID = 0x00
REG_STATUS = 0x01
REG_SRC_WIDTH = 0x02
REG_SRC_HEIGHT = 0x03
REG_DST_TILES_X = 0x04
REG_DST_TILES_Y = 0x05
REG_FRAME_COUNT = 0x06
REG_SCRATCH = 0x07
ID_PART = 0x7B
REVISION_CODE = {"base": 0, "final": 1}
REGISTER_RESET = {REG_SRC_WIDTH: 3240, REG_SRC_HEIGHT: 3240, REG_DST_TILES_X: 203,
                  REG_DST_TILES_Y: 203, REG_SCRATCH: 0}
REGISTER_MASK = {REG_SRC_WIDTH: 0xFFF, REG_SRC_HEIGHT: 0xFFF, REG_DST_TILES_X: 0xFF,
                 REG_DST_TILES_Y: 0xFF, REG_SCRATCH: 0xFFFF}

STATUS_RETIRE = 0x01
STATUS_FRAMING = 0x02
STATUS_DEADLOCK = 0x04
STATUS_BUSY = 0x10
STATUS_WAITING_FRAME = 0x20

# pool geometry
SLICES = 2 * 2
EYES = 2
BANK_WORDS = 128
POOL_UNITS = 64
DESCRIPTOR_ENTRIES = 64
RETIRE_QUEUE_DEPTH = 8
BLOCK_UNITS = (16, 4, 1)

# Latencies for the throughput estimate only. They are the plan's round trip
# plus guesses for the ingress and write path, and they never touch a pixel.
ROUND_TRIP = 8
PUBLISH_LATENCY = 4
MESH_LATENCY = 3
FRAME_LATENCY = 2
RETIRE_LATENCY = 2
OUTPUT_LATENCY = 4


class StreamError(Exception):
    """The tile stream is not well formed."""


class Beat(NamedTuple):
    tdata: int
    tuser: int
    tlast: bool
    idle: int = 0


class PixelBeat(NamedTuple):
    tdata: int
    tuser: int
    tlast: int


# stream fields

def make_tuser(kind, first, eye=0, x=0, y=0, density=0):
    return kind | (int(first) << 2) | (eye << 3) | (x << 4) | (y << 12) | (density << 20)


def split_tuser(tuser):
    return (tuser & 3, (tuser >> 2) & 1, (tuser >> 3) & 1,
            (tuser >> 4) & 0xFF, (tuser >> 12) & 0xFF, (tuser >> 20) & 3)


def tile_beats(density):
    width = 16 >> density
    return width * width // 4


def tile_slice(tx, ty):
    return 2 * (ty & 1) + (tx & 1)


def descriptor_entry(tx, ty):
    return 8 * (ty % 8) + (tx % 8)


@dataclass(frozen=True)
class FrameConfig:
    src_width: int = 3240
    src_height: int = 3240
    dst_tiles_x: int = 203
    dst_tiles_y: int = 203

    @property
    def source_tiles_x(self):
        return (self.src_width + 15) >> 4

    @property
    def source_tiles_y(self):
        return (self.src_height + 15) >> 4

    @property
    def display_tiles(self):
        return self.dst_tiles_x * self.dst_tiles_y


# resolve arithmetic

def source_position(v00, v10, v01, v11, i, j):
    a = 2 * i + 1
    b = 2 * j + 1
    w00 = (32 - a) * (32 - b)
    w10 = a * (32 - b)
    w01 = (32 - a) * b
    w11 = a * b
    sx = (v00[0] * w00 + v10[0] * w10 + v01[0] * w01 + v11[0] * w11) >> 6
    sy = (v00[1] * w00 + v10[1] * w10 + v01[1] * w01 + v11[1] * w11) >> 6
    return sx, sy


def clamp_position(sx, sy, config):
    sx = min(max(sx, 128), 256 * config.src_width - 128)
    sy = min(max(sy, 128), 256 * config.src_height - 128)
    return sx, sy


def edge_weight(s, density, tiles):
    offset = s & 4095
    home = s >> 12
    if offset < 2048:
        neighbour = home - 1
        distance = offset
    else:
        neighbour = home + 1
        distance = 4096 - offset
    weight = 128 - (distance >> density)
    if weight <= 0 or not 0 <= neighbour < tiles:
        return neighbour, 0
    return neighbour, weight


def tile_weights(sx, sy, home_density, tiles_x, tiles_y):
    """Tiles of non-zero weight in table order, as ((tx, ty), weight)."""
    hx = sx >> 12
    hy = sy >> 12
    nx, wx = edge_weight(sx, home_density, tiles_x)
    ny, wy = edge_weight(sy, home_density, tiles_y)
    table = (((hx, hy), (256 - wx) * (256 - wy)),
             ((nx, hy), wx * (256 - wy)),
             ((hx, ny), (256 - wx) * wy),
             ((nx, ny), wx * wy))
    return [entry for entry in table if entry[1]]


def texel_coordinate(s, tile, density):
    u = ((s - 4096 * tile) >> density) - 128
    return u >> 8, u & 255


def slice_clamp(position, fraction, width):
    if position < 0:
        return 0, 0
    if position >= width - 1:
        return width - 2, 256
    return position, fraction


def bilinear(t00, t10, t01, t11, ex, ey):
    return (t00 * (256 - ex) * (256 - ey) + t10 * ex * (256 - ey)
            + t01 * (256 - ex) * ey + t11 * ex * ey + 32768) >> 16


def widen(c8):
    return (c8 << 4) | (c8 >> 4)


DECODE_KNOTS = (0, 64, 224, 480, 864, 1408, 2176, 3072, 4128)
ENCODE_KNOTS = (0, 82, 113, 155, 212, 290, 398, 545, 747, 1042)


def decode(c8):
    i = c8 >> 5
    return min(4095, DECODE_KNOTS[i] + (((DECODE_KNOTS[i + 1] - DECODE_KNOTS[i]) * (c8 & 31)) >> 5))


def encode(v):
    if v < 16:
        segment = 0
        mantissa = v
    else:
        lead = v.bit_length() - 1
        segment = lead - 3
        mantissa = (v >> (lead - 4)) & 15
    step = ENCODE_KNOTS[segment + 1] - ENCODE_KNOTS[segment]
    return min(1023, ENCODE_KNOTS[segment] + ((step * mantissa) >> 4))


def format_base(v):
    return min(1023, (v + 2) >> 2)


def pack_eye(red, green, blue, alpha10):
    return red | (green << 10) | (blue << 20) | ((alpha10 >> 8) << 30)


REVISIONS = ("base", "final")
COLOUR_INPUT = {"base": [widen(c) for c in range(256)],
                "final": [decode(c) for c in range(256)]}
COLOUR_OUTPUT = {"base": [format_base(v) for v in range(4096)],
                 "final": [encode(v) for v in range(4096)]}
ALPHA_INPUT = [widen(c) for c in range(256)]
ALPHA_OUTPUT = [format_base(v) for v in range(4096)]


def resolve_pixel(samples, revision):
    """Filter, blend and format one eye's samples, each (taps, ex, ey, tile weight)."""
    colour_in = COLOUR_INPUT[revision]
    colour_out = COLOUR_OUTPUT[revision]
    sums = [0, 0, 0, 0]
    for taps, ex, ey, weight in samples:
        for channel in range(4):
            shift = 8 * channel
            table = ALPHA_INPUT if channel == 3 else colour_in
            values = [table[(texel >> shift) & 255] for texel in taps]
            sums[channel] += bilinear(*values, ex, ey) * weight
    red, green, blue, alpha = [(total + 32768) >> 16 for total in sums]
    return pack_eye(colour_out[red], colour_out[green], colour_out[blue], ALPHA_OUTPUT[alpha])


# pool

@dataclass
class Descriptor:
    valid: bool = False
    density: int = 0
    slot: int = 0
    tx: int = 0
    ty: int = 0
    copy: int = 0
    publish_time: int = 0


class Pool:
    """Free maps, texel banks and descriptor entries of both eyes."""

    def __init__(self):
        self.units = [[[False] * POOL_UNITS for _ in range(EYES)] for _ in range(SLICES)]
        self.unit_free_time = [[[0] * POOL_UNITS for _ in range(EYES)] for _ in range(SLICES)]
        self.banks = [[[[0] * BANK_WORDS for _ in range(4)] for _ in range(EYES)] for _ in range(SLICES)]
        self.owner = [[[[None] * BANK_WORDS for _ in range(4)] for _ in range(EYES)] for _ in range(SLICES)]
        self.entry_busy = [[False] * DESCRIPTOR_ENTRIES for _ in range(EYES)]
        self.entry_free_time = [[0] * DESCRIPTOR_ENTRIES for _ in range(EYES)]
        self.descriptors = [[Descriptor() for _ in range(DESCRIPTOR_ENTRIES)] for _ in range(EYES)]

    def find_block(self, slice_index, eye, size, time=None):
        """Lowest free aligned block, or with a time, the lowest one already free by then.

        A block freed later than the request in the model's own order is passed
        over while an earlier one is free, as the allocator would see it. The
        choice never changes a pixel, only the slot and the time estimate.
        """
        units = self.units[slice_index][eye]
        free_time = self.unit_free_time[slice_index][eye]
        candidates = [(base, max(free_time[base:base + size]))
                      for base in range(0, POOL_UNITS, size) if not any(units[base:base + size])]
        if not candidates:
            return None
        if time is None:
            return candidates[0][0]
        start = max(time, min(ready for _, ready in candidates))
        for base, ready in candidates:
            if ready <= start:
                return base, start
        return None

    def take(self, slice_index, eye, base, size):
        units = self.units[slice_index][eye]
        for unit in range(base, base + size):
            units[unit] = True

    def give_back(self, slice_index, eye, base, size, time):
        for unit in range(base, base + size):
            self.units[slice_index][eye][unit] = False
            self.unit_free_time[slice_index][eye][unit] = time

    def write_beat(self, slice_index, eye, slot, density, beat, tdata, owner):
        width = 16 >> density
        row = beat // (width // 4)
        column = 4 * (beat % (width // 4))
        address = 2 * slot + (row >> 1) * (width >> 2) + (column >> 2)
        texels = [(tdata >> (32 * n)) & 0xFFFFFFFF for n in range(4)]
        for parity in (0, 1):
            bank = 2 * (row & 1) + parity
            word = texels[parity] | (texels[parity + 2] << 32)
            self.banks[slice_index][eye][bank][address] = word
            self.owner[slice_index][eye][bank][address] = owner

    def read_texel(self, slice_index, eye, descriptor, x, y):
        width = 16 >> descriptor.density
        bank = 2 * (y & 1) + (x & 1)
        address = 2 * descriptor.slot + (y >> 1) * (width >> 2) + (x >> 2)
        owner = self.owner[slice_index][eye][bank][address]
        if owner != (descriptor.tx, descriptor.ty, descriptor.copy):
            raise StreamError(
                f"eye {eye} tile ({descriptor.tx}, {descriptor.ty}) reads slot word {address} "
                f"of bank {bank}, which holds {owner}")
        word = self.banks[slice_index][eye][bank][address]
        return (word >> (32 * ((x >> 1) & 1))) & 0xFFFFFFFF


@dataclass
class Retire:
    frame: int
    index: int
    tiles: list
    accept_time: int


@dataclass
class PendingFrame:
    number: int
    accept_time: int
    config: FrameConfig


@dataclass
class TileInProgress:
    eye: int
    tx: int
    ty: int
    density: int
    slot: int
    beats: int
    copy: int
    received: int = 0


@dataclass
class Stats:
    beats_discarded: int = 0
    two_cycle_pixels: int = 0
    vertex_limited_tiles: set = field(default_factory=set)
    held_mesh_beats: set = field(default_factory=set)
    retires_ahead_of_walker_frame: int = 0
    max_window: int = 0
    texel_positions: set = field(default_factory=set)
    tile_counts: dict = field(default_factory=dict)


class PerentieModel:
    """Ingress, pool, mesh buffers and walker of one block, run functionally.

    Beats are taken as far as the ingress can take them before the walker
    moves, and the walker then goes one display tile at a time (walker_first
    turns this round). Pixel values do not depend on that order, because the
    walker samples a tile only through a valid descriptor with its tag, and a
    descriptor is cleared only after the display tile that its RETIRE names.
    Times are estimated alongside for throughput figures.
    """

    def __init__(self, lanes=4, revisions=REVISIONS, strict=True, walker_first=False):
        if not 2 <= lanes <= 4:
            raise ValueError("BLEND_LANES must be 2 to 4")
        self.lanes = lanes
        self.revisions = tuple(revisions)
        self.strict = strict
        self.walker_first = walker_first
        self.stream = []
        self.frame_samples = {}
        self.position = 0
        self.pixels = {revision: [] for revision in self.revisions}
        self.pixel_times = []
        self.trace = []
        self.arrival_times = {}
        self.registers = dict(REGISTER_RESET)
        self.stats = Stats()
        self.time_offered = -1
        self.reset()

    # registers

    def write_register(self, address, data):
        if address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]

    def read_register(self, address, revision="base"):
        if address == REG_ID:
            return (ID_PART << 8) | (self.lanes << 4) | REVISION_CODE[revision]
        if address == REG_STATUS:
            return self.status
        if address == REG_FRAME_COUNT:
            return self.frame_count & 0xFFFF
        return self.registers.get(address, 0)

    def frame_config(self):
        return FrameConfig(self.registers[REG_SRC_WIDTH], self.registers[REG_SRC_HEIGHT],
                           self.registers[REG_DST_TILES_X], self.registers[REG_DST_TILES_Y])

    @property
    def status(self):
        value = self.errors
        if self.walker_busy:
            value |= STATUS_BUSY
        if self.discarding:
            value |= STATUS_WAITING_FRAME
        return value

    # core reset

    def reset(self):
        """Core reset: everything but the stream position and the output so far."""
        self.registers.update(REGISTER_RESET)
        self.pool = Pool()
        self.retire_queue = deque()
        self.retires_pushed = 0
        self.retire_leave_times = []
        self.errors = 0
        self.discarding = True
        self.tile = None
        self.ingress_frame = 0
        self.ingress_config = None
        self.copies = 0
        self.mesh_expect = [[None, None] for _ in range(EYES)]
        self.mesh = [[{}, {}] for _ in range(EYES)]
        self.pending_frames = deque()
        self.frame_count = 0
        self.walker_frame = 0
        self.walker_config = None
        self.walker_busy = False
        self.walker_done = 0
        self.walker_positions = None
        self.walker_wait = None
        self.ingress_wait = None
        self.frame_start_times = {}
        self.finish_times = {}
        self.walker_news = False
        self.clock_walker = 0
        self.clock_ingress = max(self.time_offered, -1)

    # stream

    def feed(self, beats):
        # A FRAME takes the registers as they stand when its beat is transferred at
        # the port, even if it then waits in the ingress. Here that is when it is fed.
        for offset, beat in enumerate(beats):
            if beat.tuser & 3 == KIND_FRAME:
                self.frame_samples[len(self.stream) + offset] = self.frame_config()
        self.stream.extend(beats)
        self._settle()

    def run(self, beats):
        self.feed(beats)
        return self.finish()

    def finish(self):
        """Settle, then report whether the stream left the block hanging."""
        self._settle()
        if self.errors or not self.strict:
            return self
        if self.walker_wait is not None:
            raise StreamError(f"walker waits for {self.walker_wait} and the stream has nothing "
                              f"more that provides it")
        if self.ingress_wait is not None:
            raise StreamError(f"ingress waits on {self.ingress_wait} with the walker idle")
        return self

    def _settle(self):
        while True:
            if self.walker_first:
                moved = self._walker_run() | self._ingress_until_news()
            else:
                moved = self._ingress_run() | self._walker_step()
            if moved:
                continue
            if self.ingress_wait is not None and self.walker_wait is not None and not self.errors:
                self.errors |= STATUS_DEADLOCK
            return

    def _ingress_run(self):
        moved = False
        while self._ingress_step():
            moved = True
        return moved

    def _ingress_until_news(self):
        moved = False
        self.walker_news = False
        while not self.walker_news and self._ingress_step():
            moved = True
        return moved

    def _walker_run(self):
        moved = False
        while self._walker_step():
            moved = True
        return moved

    def _ingress_step(self):
        if self.errors or self.position >= len(self.stream):
            return False
        beat = self.stream[self.position]
        offered = self.clock_ingress + 1 + beat.idle
        result = self._offer(beat, offered)
        if result is None:
            return False
        self.position += 1
        self.clock_ingress = max(offered, result)
        self.time_offered = self.clock_ingress
        return True

    def _error(self, bit):
        self.errors |= bit
        self.ingress_wait = None
        return None

    def _hold(self, reason):
        self.ingress_wait = reason
        return None

    def _offer(self, beat, time):
        """Take one beat. Return its acceptance time, or None if it is held or raises an error."""
        kind, first, eye, x, y, density = split_tuser(beat.tuser)

        if self.discarding:
            if not (kind == KIND_FRAME and first):
                self.stats.beats_discarded += 1
                return time
            self.discarding = False

        if self.tile is not None:
            return self._tile_beat(beat, first, time)

        if not first:
            return self._error(STATUS_FRAMING)
        if kind == KIND_TILE:
            if density == 3 or beat.tlast:
                return self._error(STATUS_FRAMING)
            return self._tile_start(beat, eye, x, y, density, time)
        if not beat.tlast:
            return self._error(STATUS_FRAMING)
        if kind == KIND_FRAME:
            return self._frame(time)
        if kind == KIND_MESH:
            return self._mesh(beat, eye, x, y, time)
        return self._retire(beat, x, y, time)

    def _accepted(self, time, ready=0):
        self.ingress_wait = None
        return max(time, ready)

    def _frame(self, time):
        if self.pending_frames:
            return self._hold("a FRAME while the previous one is not started")
        ready = self.frame_start_times.get(self.ingress_frame, 0)
        self.ingress_frame += 1
        self.ingress_config = self.frame_samples[self.position]
        self.mesh_expect = [[None, None] for _ in range(EYES)]
        accept = self._accepted(time, ready)
        self.trace.append((KIND_FRAME, self.ingress_frame, 0, 0, 0, accept))
        self.walker_news = True
        self.pending_frames.append(PendingFrame(self.ingress_frame, accept, self.ingress_config))
        return accept

    def _mesh(self, beat, eye, column, row, time):
        config = self.ingress_config
        buffer = row & 1
        expect = self.mesh_expect[eye][buffer]
        if expect is not None and expect[0] == row:
            if column != expect[1]:
                return self._error(STATUS_FRAMING)
        elif column != 0:
            return self._error(STATUS_FRAMING)

        frame = self.ingress_frame
        if row >= 2:
            last_user = (row - 2) * config.dst_tiles_x + min(column + 3, config.dst_tiles_x - 1)
            if not self._walker_finished(frame, last_user):
                return self._hold(f"MESH row {row} column {column} behind display tile {last_user}")
            ready = self.finish_times[(frame, last_user)]
        else:
            if self.walker_frame < frame:
                return self._hold(f"MESH row {row} until frame {frame} starts")
            ready = self.frame_start_times[frame]

        accept = self._accepted(time, ready)
        if ready > time:
            self.stats.held_mesh_beats.add((frame, eye, row, column))
        self.mesh_expect[eye][buffer] = (row, column + 4)
        for n in range(4):
            if column + n <= config.dst_tiles_x:
                word = (beat.tdata >> (32 * n)) & 0xFFFFFFFF
                vertex = (word & 0xFFFF, word >> 16)
                self.mesh[eye][buffer][column + n] = (frame, row, vertex, accept + MESH_LATENCY)
        self.trace.append((KIND_MESH, frame, eye, column, row, accept))
        self.walker_news = True
        return accept

    def _retire(self, beat, x, y, time):
        config = self.ingress_config
        if x >= config.dst_tiles_x or y >= config.dst_tiles_y:
            return self._error(STATUS_RETIRE)
        ready = 0
        if self.retires_pushed >= RETIRE_QUEUE_DEPTH:
            needed = self.retires_pushed - RETIRE_QUEUE_DEPTH
            if len(self.retire_leave_times) <= needed:
                return self._hold("a full retire queue")
            ready = self.retire_leave_times[needed]
        tiles = []
        for n in range(4):
            word = (beat.tdata >> (32 * n)) & 0xFFFFFFFF
            if word >> 31:
                tiles.append(((word >> 16) & 1, word & 0xFF, (word >> 8) & 0xFF))
        accept = self._accepted(time, ready)
        self.retires_pushed += 1
        index = y * config.dst_tiles_x + x
        if self.ingress_frame > self.walker_frame:
            self.stats.retires_ahead_of_walker_frame += 1
        self.retire_queue.append(Retire(self.ingress_frame, index, tiles, accept))
        self.trace.append((KIND_RETIRE, self.ingress_frame, 0, x, y, accept))
        self._process_retires(accept)
        return accept

    def _tile_start(self, beat, eye, tx, ty, density, time):
        pool = self.pool
        slice_index = tile_slice(tx, ty)
        entry = descriptor_entry(tx, ty)
        size = BLOCK_UNITS[density]
        choice = pool.find_block(slice_index, eye, size, max(time, pool.entry_free_time[eye][entry]))
        if pool.entry_busy[eye][entry] or choice is None:
            return self._hold(f"allocation for eye {eye} tile ({tx}, {ty})")
        base, ready = choice
        pool.take(slice_index, eye, base, size)
        pool.entry_busy[eye][entry] = True
        self.copies += 1
        self.tile = TileInProgress(eye, tx, ty, density, base, tile_beats(density), self.copies)
        return self._tile_beat(beat, 1, self._accepted(time, ready), counted=True)

    def _tile_beat(self, beat, first, time, counted=False):
        tile = self.tile
        last = tile.received == tile.beats - 1
        if (first and tile.received) or bool(beat.tlast) != last:
            return self._error(STATUS_FRAMING)
        if not counted:
            time = self._accepted(time)
        self.pool.write_beat(tile_slice(tile.tx, tile.ty), tile.eye, tile.slot, tile.density,
                             tile.received, beat.tdata, (tile.tx, tile.ty, tile.copy))
        tile.received += 1
        if last:
            descriptor = self.pool.descriptors[tile.eye][descriptor_entry(tile.tx, tile.ty)]
            descriptor.valid = True
            descriptor.density = tile.density
            descriptor.slot = tile.slot
            descriptor.tx = tile.tx
            descriptor.ty = tile.ty
            descriptor.copy = tile.copy
            descriptor.publish_time = time + PUBLISH_LATENCY
            self.trace.append((KIND_TILE, self.ingress_frame, tile.eye, tile.tx, tile.ty,
                               descriptor.publish_time))
            self.walker_news = True
            self.tile = None
        return time

    # retire queue

    def _walker_finished(self, frame, index):
        if self.walker_frame != frame:
            return self.walker_frame > frame
        return self.walker_done > index

    def _process_retires(self, time):
        while self.retire_queue:
            head = self.retire_queue[0]
            if not self._walker_finished(head.frame, head.index):
                return
            self.retire_queue.popleft()
            finished = self.finish_times.get((head.frame, head.index), 0)
            free_time = max(finished, head.accept_time, time) + RETIRE_LATENCY
            self.retire_leave_times.append(free_time)
            for eye, tx, ty in head.tiles:
                self._free(eye, tx, ty, free_time)

    def _free(self, eye, tx, ty, time):
        entry = descriptor_entry(tx, ty)
        descriptor = self.pool.descriptors[eye][entry]
        if not (descriptor.valid and descriptor.tx == tx and descriptor.ty == ty):
            return
        descriptor.valid = False
        self.pool.entry_busy[eye][entry] = False
        self.pool.entry_free_time[eye][entry] = time
        self.pool.give_back(tile_slice(tx, ty), eye, descriptor.slot,
                            BLOCK_UNITS[descriptor.density], time)

    # walker

    def _walker_step(self):
        if not self.walker_busy:
            if not self.pending_frames:
                self.walker_wait = None
                return False
            frame = self.pending_frames.popleft()
            self.walker_frame = frame.number
            self.walker_config = frame.config
            self.walker_busy = True
            self.walker_done = 0
            self.walker_positions = None
            start = max(self.clock_walker, frame.accept_time + FRAME_LATENCY)
            self.frame_start_times[frame.number] = start
            self.clock_walker = start
            return True
        missing = self._display_tile()
        if missing is not None:
            self.walker_wait = missing
            return False
        self.walker_wait = None
        return True

    def _corners(self, column, row):
        """Corner vertices of both eyes and the time they are loaded, or the missing vertex."""
        corners = []
        ready = 0
        for eye in range(EYES):
            vertices = []
            for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
                entry = self.mesh[eye][(row + dy) & 1].get(column + dx)
                if entry is None or entry[0] != self.walker_frame or entry[1] != row + dy:
                    return None, 0, ("vertex", eye, column + dx, row + dy)
                vertices.append(entry[2])
                ready = max(ready, entry[3])
            corners.append(vertices)
        return corners, ready, None

    def _positions(self, corners):
        config = self.walker_config
        positions = []
        for vertices in corners:
            eye_positions = []
            for j in range(16):
                for i in range(16):
                    eye_positions.append(clamp_position(*source_position(*vertices, i, j), config))
            positions.append(eye_positions)
        return positions

    def _lookup(self, eye, tile):
        descriptor = self.pool.descriptors[eye][descriptor_entry(*tile)]
        if descriptor.valid and (descriptor.tx, descriptor.ty) == tile:
            return descriptor
        return None

    def _display_tile(self):
        config = self.walker_config
        index = self.walker_done
        column = index % config.dst_tiles_x
        row = index // config.dst_tiles_x

        corners, vertex_ready, missing = self._corners(column, row)
        if missing is not None:
            return missing
        if self.walker_positions is None:
            self.walker_positions = self._positions(corners)

        # tiles of every pixel, both eyes
        requests = []
        window = [set(), set()]
        for pixel in range(256):
            pixel_requests = []
            for eye in range(EYES):
                sx, sy = self.walker_positions[eye][pixel]
                home = (sx >> 12, sy >> 12)
                descriptor = self._lookup(eye, home)
                if descriptor is None:
                    return ("tile", eye, home, index)
                weights = tile_weights(sx, sy, descriptor.density,
                                       config.source_tiles_x, config.source_tiles_y)
                samples = []
                for tile, weight in weights:
                    found = self._lookup(eye, tile)
                    if found is None:
                        return ("tile", eye, tile, index)
                    samples.append((found, weight))
                    window[eye].add(tile)
                pixel_requests.append((sx, sy, samples))
            requests.append(pixel_requests)

        self._resolve(requests, index, vertex_ready)
        for eye_window in window:
            xs = [tile[0] for tile in eye_window]
            ys = [tile[1] for tile in eye_window]
            span = max(max(xs) - min(xs), max(ys) - min(ys)) + 1
            self.stats.max_window = max(self.stats.max_window, span)
        return None

    def _sample(self, eye, descriptor, sx, sy):
        density = descriptor.density
        width = 16 >> density
        x0, fx = texel_coordinate(sx, descriptor.tx, density)
        y0, fy = texel_coordinate(sy, descriptor.ty, density)
        if not (-32 <= x0 < 32 and -32 <= y0 < 32):
            raise StreamError(f"texel position ({x0}, {y0}) does not fit the request")
        self.stats.texel_positions.add((density, x0, y0))
        xa, ex = slice_clamp(x0, fx, width)
        ya, ey = slice_clamp(y0, fy, width)
        slice_index = tile_slice(descriptor.tx, descriptor.ty)
        read = self.pool.read_texel
        taps = (read(slice_index, eye, descriptor, xa, ya),
                read(slice_index, eye, descriptor, xa + 1, ya),
                read(slice_index, eye, descriptor, xa, ya + 1),
                read(slice_index, eye, descriptor, xa + 1, ya + 1))
        return taps, ex, ey

    def _resolve(self, requests, index, vertex_ready):
        config = self.walker_config
        self.arrival_times[(self.walker_frame, index)] = self.clock_walker
        if vertex_ready > self.clock_walker:
            self.stats.vertex_limited_tiles.add((self.walker_frame, index))
        time = max(self.clock_walker, vertex_ready)
        frame_start = index == 0
        for pixel, pixel_requests in enumerate(requests):
            count = max(len(samples) for _, _, samples in pixel_requests)
            self.stats.tile_counts[count] = self.stats.tile_counts.get(count, 0) + 1
            ready = 0
            words = {revision: 0 for revision in self.revisions}
            for eye, (sx, sy, samples) in enumerate(pixel_requests):
                filtered = []
                for descriptor, weight in samples:
                    ready = max(ready, descriptor.publish_time + 1)
                    if self.revisions:
                        filtered.append((*self._sample(eye, descriptor, sx, sy), weight))
                for revision in self.revisions:
                    words[revision] |= resolve_pixel(filtered, revision) << (32 * eye)
            time = max(time, ready)
            cycles = 1 if count <= self.lanes else 2
            if cycles == 2:
                self.stats.two_cycle_pixels += 1
            sof = int(frame_start and pixel == 0)
            last = int(pixel == 255)
            for revision in self.revisions:
                self.pixels[revision].append(PixelBeat(words[revision], sof, last))
            self.pixel_times.append(time + ROUND_TRIP + OUTPUT_LATENCY)
            time += cycles
        self.clock_walker = time
        self.finish_times[(self.walker_frame, index)] = time + ROUND_TRIP
        self.walker_done += 1
        self.walker_positions = None
        if self.walker_done == config.display_tiles:
            self.walker_busy = False
            self.frame_count += 1
        self._process_retires(time + ROUND_TRIP)

    # results

    def resident_tiles(self):
        return [(eye, d.tx, d.ty) for eye in range(EYES)
                for d in self.pool.descriptors[eye] if d.valid]

    def estimated_cycles(self):
        """Cycles from the first beat offered to the last pixel out, with pix_tready high."""
        if not self.pixel_times:
            return 0
        start = self.stream[0].idle if self.stream else 0
        return self.pixel_times[-1] - start + 1
