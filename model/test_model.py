import dataclasses

import numpy as np
import pytest

from gen_cases import BAD_CASE, BAD_POINT, CASES, CASES_DIRECTORY, HEADER, case_packets, read_hex
from ste_model import (
    Displacement,
    Drift,
    Engine,
    Grid,
    RecordMismatch,
    best_candidate,
    beats_frame,
    check_stream,
    drift_record,
    drift_step,
    frame_beats,
    match_point,
    unpack_record,
)
from workload import texture, texture_pixel

PAD = 40


def random_base(seed=1):
    return np.random.default_rng(seed).integers(0, 256, (128 + 2 * PAD, 128 + 2 * PAD), dtype=np.uint8)


def shifted(base, dx, dy):
    # Content moves by (dx, dy): pixel (x, y) shows base pixel (x - dx, y - dy)
    return base[PAD - dy:PAD - dy + 128, PAD - dx:PAD - dx + 128].copy()


def stream_of(packets):
    beats = []
    for packet in packets:
        beats.extend(packet.beats())
    return beats


# TEXTURE

def test_texture_matches_scalar_formula():
    u, v = np.mgrid[-20:140:7, -20:140:5]
    expected = np.vectorize(texture_pixel)(u, v)
    assert np.array_equal(texture(u, v), expected)


# MATCHING

@pytest.mark.parametrize("dx, dy", [(0, 0), (3, -5), (-8, 8), (8, -8), (-1, 2), (5, 7)])
def test_forward_finds_known_shift(dx, dy):
    base = random_base()
    match = match_point(shifted(base, 0, 0), shifted(base, dx, dy), 60, 50)
    assert (match.fdx, match.fdy, match.fsad) == (dx, dy, 0)


@pytest.mark.parametrize("dx, dy", [(2, 1), (-4, 3), (8, 8), (-7, -6)])
def test_backward_undoes_clean_shift(dx, dy):
    base = random_base(2)
    match = match_point(shifted(base, 0, 0), shifted(base, dx, dy), 40, 70)
    assert (match.bdx, match.bdy, match.bsad) == (-dx, -dy, 0)
    assert match.residual == 0


def test_flat_window_ties_to_zero():
    flat = np.full((128, 128), 77, dtype=np.uint8)
    match = match_point(flat, flat, 50, 50)
    assert (match.fdx, match.fdy, match.bdx, match.bdy) == (0, 0, 0, 0)
    assert (match.fsad, match.bsad) == (0, 0)


def test_tie_order_distance_then_row_then_column():
    sads = np.full((17, 17), 900)
    for px, py in [(9, 8), (8, 9), (7, 8), (8, 7), (12, 12)]:
        sads[py, px] = 100
    assert best_candidate(sads) == (8, 7, 100)

    sads[7, 8] = 101
    assert best_candidate(sads) == (7, 8, 100)

    sads[8, 0] = 99
    assert best_candidate(sads) == (0, 8, 99)


def test_backward_tie_prefers_original_position():
    # The reference is flat along x, so every backward candidate of the
    # matching row ties. The one nearest the window centre (bdx = -fdx) must
    # win, not the one nearest the kernel (bdx = 0).
    rng = np.random.default_rng(3)
    rows = rng.integers(0, 256, (128, 1), dtype=np.uint8)
    stripes = np.repeat(rows, 128, axis=1)
    search = rng.integers(0, 256, (128, 128), dtype=np.uint8)
    search[:, 67:83] = stripes[:, 67:83]
    match = match_point(stripes, search, 64, 64)
    assert (match.fdx, match.fdy, match.fsad) == (3, 0, 0)
    assert (match.bdx, match.bdy, match.bsad) == (-3, 0, 0)
    assert match.residual == 0


# ACCUMULATION AND CLAMP

def test_clamp_at_both_edges():
    base = random_base(4)
    high = Engine(Grid(x0=101, y0=60, sx=3, sy=0, count=2, columns=2))
    high.frame(shifted(base, 0, 0))
    [packet] = high.frame(shifted(base, 3, 0))
    assert [(record.fdx, record.clamped) for record in packet.records] == [(3, 0), (3, 1)]
    assert list(high.x[:2]) == [104, 104]

    low = Engine(Grid(x0=8, y0=10, sx=0, sy=0, count=1, columns=1))
    low.frame(shifted(base, 0, 0))
    [packet] = low.frame(shifted(base, -3, -2))
    record = packet.records[0]
    assert (record.fdx, record.fdy, record.clamped) == (-3, -2, 1)
    assert (low.x[0], low.y[0]) == (8, 8)


def test_seed_positions_are_clamped():
    grid = Grid(x0=0, y0=100, sx=50, sy=10, count=6, columns=3)
    assert [grid.position(point) for point in range(6)] == [
        (8, 100), (50, 100), (100, 100), (8, 104), (50, 104), (100, 104),
    ]
    assert Grid(count=9999).count == 512
    assert Grid(x0=5, count=2, columns=0).position(1) == (8, 8)


# DRIFT

def test_drift_hand_worked_three_pairs():
    # r = floor(4096 / 3) = 1365 and w = 16 - 5 = 11
    # step_x = floor(7 * 11 * 1365 / 4096) = floor(25.66) = 25
    # step_y = floor(-5 * 11 * 1365 / 4096) = floor(-18.33) = -19
    record = drift_record(9, 47, 45, 40, 50, residual_sum=5, pairs=3)
    assert record == Drift(point=9, weight=11, ex=7, ey=-5, step_x=25, step_y=-19, pairs=3)
    assert drift_step(6, 16, 3) == 31
    assert drift_step(-96, 16, 1) == -1536
    assert drift_record(0, 60, 60, 50, 50, residual_sum=40, pairs=3).weight == 0


def test_drift_pass_through_engine():
    # Three clean pairs of +2 pixels make ex = 6, and the truncated
    # reciprocal gives a step of 31/16 instead of 32/16.
    base = random_base(5)
    engine = Engine(Grid(x0=40, y0=40, count=1, columns=1))
    packets = []
    for index in range(4):
        packets += engine.frame(shifted(base, 2 * index, 0), rwave=index in (0, 3))
    assert [packet.kind for packet in packets] == ["displacement"] * 3 + ["drift"]
    assert [packet.records[0].tag for packet in packets[:3]] == [0, 1, 0]
    assert packets[3].records[0] == Drift(point=0, weight=16, ex=6, ey=0, step_x=31, step_y=0, pairs=3)
    assert all(user == 1 for _, _, user in packets[3].beats())
    assert (engine.start_x[0], engine.residual_sum[0], engine.pairs_in_cycle) == (46, 0, 0)


def test_cycle_needs_an_rwave_to_start():
    base = random_base(6)
    engine = Engine(Grid(x0=40, y0=40, count=1, columns=1))
    kinds = []
    for index in range(5):
        packets = engine.frame(shifted(base, index, 0), rwave=index in (2, 4))
        kinds.append([packet.kind for packet in packets])
    assert kinds == [[], ["displacement"], ["displacement"], ["displacement"], ["displacement", "drift"]]
    assert engine.drift_passes == 1


def test_commit_stops_cycle_and_restarts_tags():
    base = random_base(7)
    grid = Grid(x0=40, y0=40, count=1, columns=1)
    engine = Engine(grid)
    engine.frame(shifted(base, 0, 0), rwave=True)
    engine.frame(shifted(base, 1, 0))
    engine.set_grid(grid)
    engine.commit()
    [packet] = engine.frame(shifted(base, 2, 0), rwave=True)
    assert packet.kind == "displacement"
    assert packet.records[0].tag == 0
    assert engine.cycle_running


# RECORDS

def test_record_packing_round_trip():
    rng = np.random.default_rng(8)
    for _ in range(200):
        displacement = Displacement(
            point=int(rng.integers(0, 512)),
            fdx=int(rng.integers(-8, 9)),
            fdy=int(rng.integers(-8, 9)),
            bdx=int(rng.integers(-8, 9)),
            bdy=int(rng.integers(-8, 9)),
            fsad=int(rng.integers(0, 65281)),
            bsad=int(rng.integers(0, 65281)),
            tag=int(rng.integers(0, 2)),
            clamped=int(rng.integers(0, 2)),
        )
        drift = Drift(
            point=int(rng.integers(0, 512)),
            weight=int(rng.integers(0, 17)),
            ex=int(rng.integers(-96, 97)),
            ey=int(rng.integers(-96, 97)),
            step_x=int(rng.integers(-1536, 1537)),
            step_y=int(rng.integers(-1536, 1537)),
            pairs=int(rng.integers(1, 128)),
        )
        assert unpack_record(displacement.pack()) == displacement
        assert unpack_record(drift.pack()) == drift


def test_record_bit_positions():
    word = Displacement(point=1, fdx=-1, fdy=0, bdx=1, bdy=0, fsad=2, bsad=3, tag=1, clamped=0).pack()
    assert word == (1 << 54) | (0x1F << 49) | (1 << 39) | (2 << 18) | (3 << 2) | (1 << 1)
    word = Drift(point=2, weight=16, ex=-1, ey=1, step_x=-2, step_y=5, pairs=127).pack()
    assert word == (1 << 63) | (2 << 54) | (16 << 49) | (0x1FF << 40) | (1 << 31) | (0xFFE << 19) | (5 << 7) | 127
    with pytest.raises(ValueError):
        Displacement(point=0, fdx=16, fdy=0, bdx=0, bdy=0, fsad=0, bsad=0, tag=0, clamped=0).pack()


# FRAME STREAM

def test_frame_beat_layout():
    pixels = texture(*np.mgrid[0:128, 0:128][::-1])
    words = frame_beats(pixels)
    assert len(words) == 2048
    for beat in (0, 1, 17, 2047):
        for lane in range(8):
            row, column = beat // 16, 8 * (beat % 16) + lane
            assert (words[beat] >> (8 * lane)) & 0xFF == pixels[row, column]
    assert np.array_equal(beats_frame(words), pixels)


def test_short_and_long_frames_are_dropped():
    base = random_base(9)
    grid = Grid(x0=30, y0=30, sx=20, sy=20, count=4, columns=2)
    first = frame_beats(shifted(base, 0, 0))
    second = frame_beats(shifted(base, 1, 2))

    engine = Engine(grid)
    beats = [(word, index == 2047, int(index == 0)) for index, word in enumerate(first)]
    beats += [(word, index == 99, 0) for index, word in enumerate(second[:100])]
    beats += [(word, False, 0) for word in second] + [(0, False, 0), (0, True, 0)]
    beats += [(word, index == 2047, 0) for index, word in enumerate(second)]
    packets = engine.stream(beats)

    reference = Engine(grid)
    reference.frame(shifted(base, 0, 0), rwave=True)
    expected = reference.frame(shifted(base, 1, 2))
    check_stream(expected, stream_of(packets))
    assert (engine.short_frames, engine.long_frames, engine.frames_stored) == (1, 1, 2)


# CHECKER AND CASES

def test_checker_accepts_any_order_within_a_pair():
    packets = case_packets("workload")
    beats = stream_of(packets)
    words = [data for data, _, _ in beats][::-1]
    reordered = [(data, index == len(words) - 1, 0) for index, data in enumerate(words)]
    check_stream(packets, reordered)


def test_checker_catches_a_wrong_expectation():
    packets = case_packets("workload")
    wrong = [dataclasses.replace(packet, records=list(packet.records)) for packet in packets]
    record = wrong[0].records[25]
    wrong[0].records[25] = dataclasses.replace(record, fdx=record.fdx + 1)
    with pytest.raises(RecordMismatch, match="packet 0"):
        check_stream(wrong, stream_of(packets))


def test_checker_catches_a_misplaced_tlast():
    packets = case_packets("cycle")
    beats = stream_of(packets)
    data, _, user = beats[3]
    beats[3] = (data, True, user)
    with pytest.raises(RecordMismatch):
        check_stream(packets, beats)


@pytest.mark.parametrize("name", CASES)
def test_committed_cases_match_the_model(name):
    path = CASES_DIRECTORY / f"{name}.hex"
    assert path.read_text().splitlines()[0] == HEADER
    words = [word for packet in case_packets(name) for word in packet.words()]
    assert read_hex(path) == words


def test_bad_case_differs_in_one_record():
    good = read_hex(CASES_DIRECTORY / "throughput.hex")
    bad = read_hex(CASES_DIRECTORY / f"{BAD_CASE}.hex")
    assert len(bad) == len(good) == 512
    assert [index for index, (a, b) in enumerate(zip(good, bad)) if a != b] == [BAD_POINT]
