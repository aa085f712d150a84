"""Block format, register set and frame geometry."""

from dataclasses import dataclass

import numpy as np

WIDTH = 1920
BLOCK_COLUMNS = WIDTH // 2
COPIES = 4
OWN_COLUMNS = 480
HALO = 16
WINDOW = OWN_COLUMNS + 2 * HALO
WINDOW_BLOCKS = WINDOW // 2
OWN_BLOCKS = OWN_COLUMNS // 2
HALO_BLOCKS = HALO // 2

EMPTY_CODE = 0xFF
# how the model stores an empty slot; the motion bits of an empty slot are never read
EMPTY = EMPTY_CODE << 24

U_LIMIT = 512
V_LIMIT = 384


@dataclass
class Config:
    """Register values that a frame takes at its start (reset values by default)."""

    frame_height: int = 1080
    det_threshold: int = 0x24800
    meas_noise: int = 0x1F000
    process_noise: int = 0x1C800
    hole_var: int = 0xA0

    @property
    def height(self):
        """FRAME_HEIGHT as it takes effect."""
        return min(max(self.frame_height, 8), 1080) & ~1


def sign_extend(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def pack(u, v, code):
    """Blocks from u, v (signed, 1/64 pixel) and code."""
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    code = np.asarray(code, dtype=np.int64)
    return ((code & 0xFF) << 24) | ((v & 0xFFF) << 12) | (u & 0xFFF)


def unpack(block):
    """(u, v, code) of blocks, u and v sign-extended."""
    block = np.asarray(block, dtype=np.int64)
    return sign_extend(block, 12), sign_extend(block >> 12, 12), (block >> 24) & 0xFF


def resolve(block, hole_var):
    """Prediction (u, v, code) of blocks, with the hole rule applied."""
    u, v, code = unpack(block)
    hole = code == EMPTY_CODE
    return np.where(hole, 0, u), np.where(hole, 0, v), np.where(hole, hole_var, code)


def clampy(y, height):
    return np.clip(y, 0, height - 1)


def sat8(value):
    return np.clip(value, -128, 127)


def sat12(value):
    return np.clip(value, -2048, 2047)


def window_columns(copy):
    """Image column of each window column of a copy, edge columns repeated."""
    return np.clip(OWN_COLUMNS * copy - HALO + np.arange(WINDOW), 0, WIDTH - 1)


def window_image_blocks(copy):
    """Image block column of each window block of a copy (may lie outside the image)."""
    return OWN_BLOCKS * copy - HALO_BLOCKS + np.arange(WINDOW_BLOCKS)


def window(image, copy):
    """The copy's 512-column view of an H x 1920 image."""
    return np.asarray(image)[:, window_columns(copy)]


def window_field(field, copy):
    """The copy's 256-block view of an H/2 x 960 prediction field; blocks outside the image are empty."""
    field = np.asarray(field, dtype=np.int64)
    image_blocks = window_image_blocks(copy)
    inside = (image_blocks >= 0) & (image_blocks < BLOCK_COLUMNS)
    view = field[:, np.clip(image_blocks, 0, BLOCK_COLUMNS - 1)]
    return np.where(inside[None, :], view, EMPTY)
