import math

import numpy as np

from ste_model import FRAME_SIZE, Grid

CENTRE = 64
TILE_SIZE = 16
TILES = FRAME_SIZE // TILE_SIZE
INNER_RADIUS = 20
OUTER_RADIUS = 50
SYSTOLE_STEPS = 4
DIASTOLE_STEPS = 4

# Seven rows of eight keep the full-load run under the 50,000 cycles of a
# power run.
WORKLOAD_GRID = Grid(x0=12, y0=12, sx=12, sy=12, count=56, columns=8)

MASK_32 = 0xFFFFFFFF


# TEXTURE

def texture_pixel(u, v):
    h = (((u * 73856093) ^ (v * 19349663)) * 2654435761) & MASK_32
    return (h >> 24) & 0xFF


def texture(u, v):
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    mixed = ((u * 73856093) & MASK_32) ^ ((v * 19349663) & MASK_32)
    h = (mixed.astype(np.uint64) * np.uint64(2654435761)) & np.uint64(MASK_32)
    return ((h >> np.uint64(24)) & np.uint64(0xFF)).astype(np.uint8)


# MOTION FIELD

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def tile_centre(tile):
    # Tile t covers pixels 16t to 16t+15, and its centre is taken as pixel
    # 16t+8 so that the tiles lie symmetric about the centre pixel 64.
    return TILE_SIZE * tile + TILE_SIZE // 2


def tile_motion():
    dx = np.zeros((TILES, TILES), dtype=np.int64)
    dy = np.zeros((TILES, TILES), dtype=np.int64)
    for row in range(TILES):
        for column in range(TILES):
            a = tile_centre(column) - CENTRE
            b = tile_centre(row) - CENTRE
            radius = math.sqrt(a * a + b * b)
            if INNER_RADIUS <= radius <= OUTER_RADIUS:
                dx[row, column] = round_half_away((-3 * a - b) / radius)
                dy[row, column] = round_half_away((-3 * b + a) / radius)
    return dx, dy


def pixel_motion():
    dx, dy = tile_motion()
    expand = np.ones((TILE_SIZE, TILE_SIZE), dtype=np.int64)
    return np.kron(dx, expand), np.kron(dy, expand)


# FRAMES

def displaced_frame(steps):
    dx, dy = pixel_motion()
    y, x = np.mgrid[0:FRAME_SIZE, 0:FRAME_SIZE]
    return texture(x - steps * dx, y - steps * dy)


def systole_frames(count=SYSTOLE_STEPS + 1):
    return [displaced_frame(step) for step in range(count)]


def workload_frames():
    return systole_frames(2)


def zero_frames():
    still = displaced_frame(0)
    return [still, still.copy()]


def cycle_frames():
    # Diastole runs the same field with opposite sign, so the wall walks back
    # over the systolic steps and frame 8 equals frame 0.
    steps = list(range(SYSTOLE_STEPS + 1))
    steps += [SYSTOLE_STEPS - step for step in range(1, DIASTOLE_STEPS + 1)]
    return [displaced_frame(step) for step in steps]
