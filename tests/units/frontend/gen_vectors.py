#!/usr/bin/env python3
"""Window streams, warp words and expected front-end values for the unit benches."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from ofe_model import pipeline  # noqa: E402
from ofe_model.blocks import EMPTY, pack, resolve  # noqa: E402

COLUMNS = 512
BLOCKS = 256


def texture(rng, height, shift_x, shift_y):
    """Smooth grey-level texture with a few hard edges, sampled at an offset."""
    y = np.arange(height)[:, None] + shift_y
    x = np.arange(COLUMNS)[None, :] + shift_x
    value = (128 + 60 * np.sin(x / 7.3 + y / 11.0) + 40 * np.cos(x / 3.1 - y / 4.7)
             + 20 * np.sin((x + 2 * y) / 1.9))
    value = value + np.where((x.astype(int) // 37) % 3 == 0, 90, -60)
    value = value + rng.normal(0, 6, size=(height, COLUMNS))
    return np.clip(np.round(value), 0, 255).astype(np.int64)


def field(rng, height, kind):
    rows = height // 2
    if kind == "smooth":
        u = np.full((rows, BLOCKS), 83)
        v = np.full((rows, BLOCKS), -45)
        code = np.full((rows, BLOCKS), 120)
        return pack(u, v, code)
    if kind == "changing":
        u = rng.integers(-512, 513, size=(rows, BLOCKS))
        v = rng.integers(-384, 385, size=(rows, BLOCKS))
        code = rng.integers(0, 255, size=(rows, BLOCKS))
        blocks = pack(u, v, code)
        return np.where(rng.random((rows, BLOCKS)) < 0.1, EMPTY | rng.integers(0, 1 << 24, size=(rows, BLOCKS)), blocks)
    if kind == "straddle":
        # v on either side of one row, so one memory changes row from block to block
        u = np.full((rows, BLOCKS), 21)
        v = np.where(rng.random((rows, BLOCKS)) < 0.5, 60, 68)
        return pack(u, v, np.full((rows, BLOCKS), 130))
    if kind == "extreme":
        u = np.where(np.arange(BLOCKS)[None, :] % 2 == 0, 512, -512) * np.ones((rows, 1), dtype=np.int64)
        v = np.where(np.arange(rows)[:, None] % 2 == 0, 384, -384) * np.ones((1, BLOCKS), dtype=np.int64)
        v[:, 5::7] = -v[:, 5::7]
        return pack(u, v, np.full((rows, BLOCKS), 77))
    raise ValueError(kind)


def pixel_beats(current, previous):
    """(H + 6) rows of 64 window beats; the lanes that are not read carry noise."""
    height = current.shape[0]
    rng = np.random.default_rng(7)
    lanes = rng.integers(0, 256, size=(height + 6, COLUMNS, 2))
    lanes[6:, :, 0] = current
    lanes[:height, :, 1] = previous
    beats = []
    for row in range(height + 6):
        for beat in range(64):
            data = 0
            for j in range(8):
                data |= int(lanes[row, 8 * beat + j, 0]) << (8 * j)
                data |= int(lanes[row, 8 * beat + j, 1]) << (8 * j + 64)
            beats.append(((row == 0 and beat == 0), data))
    return beats


def warp_words(blocks):
    """For every gradient row the 64 words of its block row."""
    height = 2 * blocks.shape[0]
    words = []
    for row in range(height):
        for word in range(64):
            data = 0
            for m in range(4):
                data |= (int(blocks[row // 2, 4 * word + m]) & 0xFFFFFFFF) << (32 * m)
            words.append(data)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", required=True)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = {name: open(out / f"{name}.hex", "w") for name in ("pix", "warp", "gradient", "tensor")}

    for _ in range(args.frames):
        height = args.height
        previous = texture(rng, height, 0.0, 0.0)
        current = texture(rng, height, 1.4, -0.6)
        # a bright bar over a dark one saturates It
        current[:, 300:304] = 255
        previous[:, 290:318] = 0
        blocks = field(rng, height, args.kind)
        up, vp, _ = resolve(blocks, 0xA0)
        up, vp = pipeline.expand(up), pipeline.expand(vp)

        ix, iy, _, _ = pipeline.gradients(current)
        it, _ = pipeline.temporal(current, previous, up, vp)
        sums = pipeline.tensor_sums(ix, iy, it)

        for sof, data in pixel_beats(current, previous):
            files["pix"].write(f"{int(sof):x}{data:032x}\n")
        for data in warp_words(blocks):
            files["warp"].write(f"{data:032x}\n")
        for y in range(height):
            for x in range(COLUMNS):
                value = ((int(it[y, x]) & 0xFF) << 16) | ((int(iy[y, x]) & 0xFF) << 8) | (int(ix[y, x]) & 0xFF)
                files["gradient"].write(f"{value:06x}\n")
        for y in range(height):
            for x in range(COLUMNS):
                value = 0
                for n, total in enumerate(sums):
                    value |= (int(total[y, x]) & 0xFFFFF) << (20 * n)
                files["tensor"].write(f"{value:025x}\n")

    for handle in files.values():
        handle.close()
    saturated = int(np.sum(np.abs(it) >= 127))
    print(f"{args.kind}: H = {args.height}, {args.frames} frame(s), {saturated} saturated It values")


if __name__ == "__main__":
    main()
