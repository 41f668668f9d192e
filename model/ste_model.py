from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

FRAME_SIZE = 128
BEATS_PER_FRAME = 2048
WINDOW_SIZE = 32
KERNEL_SIZE = 16
SEARCH_RANGE = 8
CANDIDATES = 2 * SEARCH_RANGE + 1
POSITION_MIN = 8
POSITION_MAX = 104
MAX_POINTS = 512
RESIDUAL_SUM_MAX = 4095
PAIR_COUNT_MAX = 127
WEIGHT_MAX = 16
RECIPROCAL_ONE = 4096
COUNTER_MAX = 0xFFFF
RESIDUAL_LIMIT_RESET = 16


def clamp(value, low=POSITION_MIN, high=POSITION_MAX):
    return min(max(value, low), high)


# GRID

@dataclass(frozen=True)
class Grid:
    x0: int = 0
    y0: int = 0
    sx: int = 0
    sy: int = 0
    count: int = 0
    columns: int = 0

    def __post_init__(self):
        object.__setattr__(self, "x0", self.x0 & 0x7F)
        object.__setattr__(self, "y0", self.y0 & 0x7F)
        object.__setattr__(self, "sx", self.sx & 0x7F)
        object.__setattr__(self, "sy", self.sy & 0x7F)
        object.__setattr__(self, "count", min(self.count & 0x3FF, MAX_POINTS))
        object.__setattr__(self, "columns", self.columns & 0x3FF)

    @classmethod
    def from_registers(cls, origin, spacing, size):
        return cls(
            x0=origin & 0x7F,
            y0=(origin >> 8) & 0x7F,
            sx=spacing & 0x7F,
            sy=(spacing >> 8) & 0x7F,
            count=size & 0x3FF,
            columns=(size >> 16) & 0x3FF,
        )

    def registers(self):
        origin = self.x0 | (self.y0 << 8)
        spacing = self.sx | (self.sy << 8)
        size = self.count | (self.columns << 16)
        return origin, spacing, size

    def position(self, point):
        columns = max(self.columns, 1)
        x = clamp(self.x0 + (point % columns) * self.sx)
        y = clamp(self.y0 + (point // columns) * self.sy)
        return x, y


# RECORD FIELDS

def _put(value, lsb, width, signed=False):
    if signed:
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
    else:
        low = 0
        high = (1 << width) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {width} bits")
    return (value & ((1 << width) - 1)) << lsb


def _get(word, lsb, width, signed=False):
    value = (word >> lsb) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


@dataclass(frozen=True)
class Displacement:
    point: int
    fdx: int
    fdy: int
    bdx: int
    bdy: int
    fsad: int
    bsad: int
    tag: int
    clamped: int

    def pack(self):
        return (
            _put(self.point, 54, 9)
            | _put(self.fdx, 49, 5, True)
            | _put(self.fdy, 44, 5, True)
            | _put(self.bdx, 39, 5, True)
            | _put(self.bdy, 34, 5, True)
            | _put(self.fsad, 18, 16)
            | _put(self.bsad, 2, 16)
            | _put(self.tag, 1, 1)
            | _put(self.clamped, 0, 1)
        )

    @classmethod
    def unpack(cls, word):
        if word >> 63:
            raise ValueError(f"{word:016x} is not a displacement record")
        return cls(
            point=_get(word, 54, 9),
            fdx=_get(word, 49, 5, True),
            fdy=_get(word, 44, 5, True),
            bdx=_get(word, 39, 5, True),
            bdy=_get(word, 34, 5, True),
            fsad=_get(word, 18, 16),
            bsad=_get(word, 2, 16),
            tag=_get(word, 1, 1),
            clamped=_get(word, 0, 1),
        )

    @property
    def residual(self):
        return abs(self.fdx + self.bdx) + abs(self.fdy + self.bdy)


@dataclass(frozen=True)
class Drift:
    point: int
    weight: int
    ex: int
    ey: int
    step_x: int
    step_y: int
    pairs: int

    def pack(self):
        return (
            (1 << 63)
            | _put(self.point, 54, 9)
            | _put(self.weight, 49, 5)
            | _put(self.ex, 40, 9, True)
            | _put(self.ey, 31, 9, True)
            | _put(self.step_x, 19, 12, True)
            | _put(self.step_y, 7, 12, True)
            | _put(self.pairs, 0, 7)
        )

    @classmethod
    def unpack(cls, word):
        if not word >> 63:
            raise ValueError(f"{word:016x} is not a drift record")
        return cls(
            point=_get(word, 54, 9),
            weight=_get(word, 49, 5),
            ex=_get(word, 40, 9, True),
            ey=_get(word, 31, 9, True),
            step_x=_get(word, 19, 12, True),
            step_y=_get(word, 7, 12, True),
            pairs=_get(word, 0, 7),
        )


def unpack_record(word):
    if word >> 63:
        return Drift.unpack(word)
    return Displacement.unpack(word)


@dataclass
class Packet:
    kind: str  # "displacement" or "drift"
    pair: int
    records: list = field(default_factory=list)

    def words(self):
        return [record.pack() for record in self.records]

    def beats(self):
        last = len(self.records) - 1
        return [
            (record.pack(), index == last, int(self.kind == "drift"))
            for index, record in enumerate(self.records)
        ]


# MATCHING

_ROWS, _COLUMNS = np.mgrid[0:CANDIDATES, 0:CANDIDATES]
_DISTANCE = np.abs(_COLUMNS - SEARCH_RANGE) + np.abs(_ROWS - SEARCH_RANGE)


def candidate_sads(kernel, window):
    blocks = sliding_window_view(window.astype(np.int32), (KERNEL_SIZE, KERNEL_SIZE))
    return np.abs(blocks - kernel.astype(np.int32)).sum(axis=(2, 3))


def best_candidate(sads, allowed=None):
    # One integer key orders by SAD, distance from (8, 8), py, then px.
    key = ((sads.astype(np.int64) * CANDIDATES + _DISTANCE) * CANDIDATES + _ROWS) * CANDIDATES + _COLUMNS
    if allowed is not None:
        key = np.where(allowed, key, np.iinfo(np.int64).max)
    py, px = np.unravel_index(np.argmin(key), key.shape)
    return int(px), int(py), int(sads[py, px])


@dataclass(frozen=True)
class Match:
    fdx: int
    fdy: int
    bdx: int
    bdy: int
    fsad: int
    bsad: int

    @property
    def residual(self):
        return abs(self.fdx + self.bdx) + abs(self.fdy + self.bdy)


def window_at(frame, x, y):
    left = x - SEARCH_RANGE
    top = y - SEARCH_RANGE
    return frame[top:top + WINDOW_SIZE, left:left + WINDOW_SIZE]


def match_windows(reference, search):
    middle = slice(SEARCH_RANGE, SEARCH_RANGE + KERNEL_SIZE)

    forward_kernel = reference[middle, middle]
    px, py, fsad = best_candidate(candidate_sads(forward_kernel, search))
    fdx = px - SEARCH_RANGE
    fdy = py - SEARCH_RANGE

    top = SEARCH_RANGE + fdy
    left = SEARCH_RANGE + fdx
    backward_kernel = search[top:top + KERNEL_SIZE, left:left + KERNEL_SIZE]
    allowed = (np.abs(_COLUMNS - left) <= SEARCH_RANGE) & (np.abs(_ROWS - top) <= SEARCH_RANGE)
    px, py, bsad = best_candidate(candidate_sads(backward_kernel, reference), allowed)
    bdx = px - left
    bdy = py - top

    return Match(fdx, fdy, bdx, bdy, fsad, bsad)


def match_point(reference_frame, search_frame, x, y):
    if not (POSITION_MIN <= x <= POSITION_MAX and POSITION_MIN <= y <= POSITION_MAX):
        raise ValueError(f"position ({x}, {y}) outside {POSITION_MIN}..{POSITION_MAX}")
    return match_windows(window_at(reference_frame, x, y), window_at(search_frame, x, y))


# DRIFT

def drift_step(error, weight, pairs):
    reciprocal = RECIPROCAL_ONE // pairs
    return (error * weight * reciprocal) >> 12


def drift_record(point, x, y, start_x, start_y, residual_sum, pairs):
    ex = x - start_x
    ey = y - start_y
    weight = WEIGHT_MAX - min(residual_sum, WEIGHT_MAX)
    return Drift(
        point=point,
        weight=weight,
        ex=ex,
        ey=ey,
        step_x=drift_step(ex, weight, pairs),
        step_y=drift_step(ey, weight, pairs),
        pairs=pairs,
    )


# FRAMES

def frame_beats(pixels):
    pixels = np.ascontiguousarray(pixels, dtype=np.uint8)
    if pixels.shape != (FRAME_SIZE, FRAME_SIZE):
        raise ValueError(f"frame shape {pixels.shape}")
    return [int(word) for word in pixels.reshape(-1).view("<u8")]


def beats_frame(words):
    return np.array(words, dtype="<u8").view(np.uint8).reshape(FRAME_SIZE, FRAME_SIZE).copy()


# ENGINE

class Engine:
    def __init__(self, grid=None):
        self.reset()
        if grid is not None:
            self.set_grid(grid)
            self.commit()
            self.set_run(True)

    def reset(self):
        self.staged_grid = Grid()
        self.grid = Grid()
        self.run = False
        self.x = np.zeros(MAX_POINTS, dtype=np.int64)
        self.y = np.zeros(MAX_POINTS, dtype=np.int64)
        self.start_x = np.zeros(MAX_POINTS, dtype=np.int64)
        self.start_y = np.zeros(MAX_POINTS, dtype=np.int64)
        self.residual_sum = np.zeros(MAX_POINTS, dtype=np.int64)
        self.stored = None
        self.pair = 0
        self.cycle_running = False
        self.pairs_in_cycle = 0
        self.frames_stored = 0
        self.pairs_completed = 0
        self.drift_passes = 0
        self.short_frames = 0
        self.long_frames = 0
        self.residual_limit = RESIDUAL_LIMIT_RESET
        self.residual_last = 0
        self.residual_live = 0
        self._clear_beats()

    # CONTROL

    def set_grid(self, grid):
        self.staged_grid = grid

    def commit(self):
        # The model only runs between pairs, so a commit takes effect at once
        self.grid = self.staged_grid
        self._seed()

    def set_residual_limit(self, value):
        self.residual_limit = value & 0x1F

    def clear_counters(self):
        self.frames_stored = 0
        self.pairs_completed = 0
        self.short_frames = 0
        self.long_frames = 0
        self.residual_last = 0
        self.residual_live = 0

    def residual_count(self):
        return (self.residual_live << 16) | self.residual_last

    def set_run(self, run):
        if run and not self.run:
            self.stored = None
        if not run and self.run:
            self._clear_beats()
            self._stop_cycle()
        self.run = run

    def bist(self):
        self.stored = None
        self._clear_beats()
        self._seed()

    def _seed(self):
        for point in range(self.grid.count):
            x, y = self.grid.position(point)
            self.x[point] = x
            self.y[point] = y
            self.start_x[point] = x
            self.start_y[point] = y
            self.residual_sum[point] = 0
        self.pair = 0
        self._stop_cycle()

    def _stop_cycle(self):
        self.cycle_running = False
        self.pairs_in_cycle = 0

    # FRAME INPUT

    def frame(self, pixels, rwave=False):
        if not self.run:
            return []
        pixels = np.asarray(pixels, dtype=np.uint8)
        if pixels.shape != (FRAME_SIZE, FRAME_SIZE):
            raise ValueError(f"frame shape {pixels.shape}")

        self.frames_stored = min(self.frames_stored + 1, COUNTER_MAX)
        reference = self.stored
        self.stored = pixels.copy()

        if reference is None:
            if rwave:
                self._start_cycle()
            return []

        packets = []
        displacement = self._track(reference, pixels)
        if displacement.records:
            packets.append(displacement)
        self.pairs_completed = min(self.pairs_completed + 1, COUNTER_MAX)
        self.residual_last = self.residual_live
        self.residual_live = 0

        if self.cycle_running:
            self.pairs_in_cycle = min(self.pairs_in_cycle + 1, PAIR_COUNT_MAX)
        if rwave:
            if self.cycle_running:
                drift = self._drift_pass(displacement.pair)
                if drift.records:
                    packets.append(drift)
            self._start_cycle()
        return packets

    def beat(self, data, last, user=0):
        if not self.run:
            self._clear_beats()
            return []
        if self._dropping:
            self._dropping = not last
            return []

        if not self._words:
            self._rwave = bool(user)
        self._words.append(data)

        if last and len(self._words) < BEATS_PER_FRAME:
            self.short_frames = min(self.short_frames + 1, COUNTER_MAX)
            self._clear_beats()
            return []
        if len(self._words) < BEATS_PER_FRAME:
            return []
        if not last:
            self.long_frames = min(self.long_frames + 1, COUNTER_MAX)
            self._clear_beats()
            self._dropping = True
            return []

        words = self._words
        rwave = self._rwave
        self._clear_beats()
        return self.frame(beats_frame(words), rwave)

    def stream(self, beats):
        packets = []
        for data, last, user in beats:
            packets.extend(self.beat(data, last, user))
        return packets

    def _clear_beats(self):
        self._words = []
        self._rwave = False
        self._dropping = False

    # PAIR

    def _track(self, reference, search):
        tag = self.pair & 1
        packet = Packet("displacement", self.pair)
        for point in range(self.grid.count):
            x = int(self.x[point])
            y = int(self.y[point])
            match = match_point(reference, search, x, y)
            new_x = x + match.fdx
            new_y = y + match.fdy
            clamped = int(clamp(new_x) != new_x or clamp(new_y) != new_y)
            self.x[point] = clamp(new_x)
            self.y[point] = clamp(new_y)
            self.residual_sum[point] = min(self.residual_sum[point] + match.residual, RESIDUAL_SUM_MAX)
            if match.residual > self.residual_limit:
                self.residual_live += 1
            packet.records.append(Displacement(
                point=point,
                fdx=match.fdx,
                fdy=match.fdy,
                bdx=match.bdx,
                bdy=match.bdy,
                fsad=match.fsad,
                bsad=match.bsad,
                tag=tag,
                clamped=clamped,
            ))
        self.pair += 1
        return packet

    # CARDIAC CYCLE

    def _start_cycle(self):
        count = self.grid.count
        self.start_x[:count] = self.x[:count]
        self.start_y[:count] = self.y[:count]
        self.residual_sum[:count] = 0
        self.pairs_in_cycle = 0
        self.cycle_running = True

    def _drift_pass(self, pair):
        packet = Packet("drift", pair)
        for point in range(self.grid.count):
            packet.records.append(drift_record(
                point,
                int(self.x[point]),
                int(self.y[point]),
                int(self.start_x[point]),
                int(self.start_y[point]),
                int(self.residual_sum[point]),
                self.pairs_in_cycle,
            ))
        self.drift_passes = (self.drift_passes + 1) & 0xFF
        return packet


# CHECKING

class RecordMismatch(AssertionError):
    pass


def split_stream(beats):
    packets = []
    current = []
    for data, last, user in beats:
        current.append((data, user))
        if last:
            packets.append(current)
            current = []
    if current:
        raise RecordMismatch(f"{len(current)} records after the last TLAST")
    return packets


# Records of a pair may leave in any order, so a displacement packet is
# compared sorted by point number. A drift pass must come in point order.
def check_stream(expected, beats):
    received = split_stream(beats)
    if len(received) != len(expected):
        raise RecordMismatch(f"{len(received)} packets received, {len(expected)} expected")

    for index, (packet, got) in enumerate(zip(expected, received)):
        for data, user in got:
            if user != int(data >> 63):
                raise RecordMismatch(f"packet {index}: TUSER {user} on record {data:016x}")
        words = [data for data, _ in got]
        if packet.kind == "drift":
            got_sorted = words
        else:
            got_sorted = sorted(words, key=lambda word: _get(word, 54, 9))
        want = sorted(packet.words(), key=lambda word: _get(word, 54, 9))
        if len(got_sorted) != len(want):
            raise RecordMismatch(f"packet {index}: {len(got_sorted)} records, {len(want)} expected")
        for got_word, want_word in zip(got_sorted, want):
            if got_word != want_word:
                raise RecordMismatch(
                    f"packet {index}: got {unpack_record(got_word)}, expected {unpack_record(want_word)}"
                )
