#!/usr/bin/env python3
"""Prior walks and expected ring words of the ring unit cases."""

import argparse
import pathlib
import sys
import zlib

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from ofe_model.blocks import BLOCK_COLUMNS, COPIES, OWN_BLOCKS, WINDOW_BLOCKS, pack  # noqa: E402
from ofe_model.scatter import copy_entries, copy_ring  # noqa: E402

MAX_ROWS = 12
MAX_FRAMES = 2


def random_field(rng, rows):
    u = rng.integers(-700, 701, size=(rows, BLOCK_COLUMNS))
    v = rng.integers(-500, 501, size=(rows, BLOCK_COLUMNS))
    code = rng.integers(0, 255, size=(rows, BLOCK_COLUMNS))
    code[rng.random((rows, BLOCK_COLUMNS)) < 0.1] = 0xFF
    return pack(u, v, code)


def sparse_field(rng, rows):
    field = random_field(rng, rows)
    field[rng.random((rows, BLOCK_COLUMNS)) < 0.97] = 0xFF << 24
    return field


def draining_field(rng, rows):
    # only the first four source rows have sources, so the rows from eight on
    # get no entry and their periods start as soon as the warp gets there
    field = random_field(rng, rows)
    field[4:, :] = 0xFF << 24
    return field


def colliding_field(rng, rows):
    # every source aims at the middle block of its 8 x 7 tile, with whole-block
    # steps and two codes, so magnitude and code tie often and many entries
    # hit one word back to back
    by, bx = np.mgrid[0:rows, 0:BLOCK_COLUMNS]
    step_x = (bx // 8) * 8 + 4 - bx
    step_y = (by // 7) * 7 + 3 - by
    step_x = np.clip(step_x, -4, 4)
    step_y = np.clip(step_y, -3, 3)
    u = step_x * 128
    v = step_y * 128
    code = rng.choice([40, 41], size=(rows, BLOCK_COLUMNS))
    return pack(u, v, code)


def tied_field(rng, rows):
    # every source moves three whole blocks in |x| + |y| and there are two
    # codes, so most slots are decided by the source column or row
    steps = [(x, y) for x in range(-3, 4) for y in range(-3, 4) if abs(x) + abs(y) == 3]
    choice = rng.integers(0, len(steps), size=(rows, BLOCK_COLUMNS))
    u = np.array([steps[i][0] for i in choice.ravel()]).reshape(rows, BLOCK_COLUMNS) * 128
    v = np.array([steps[i][1] for i in choice.ravel()]).reshape(rows, BLOCK_COLUMNS) * 128
    code = rng.choice([40, 41], size=(rows, BLOCK_COLUMNS))
    return pack(u, v, code)


def downward_field(rng, rows, v_value, u_range):
    u = rng.integers(-u_range, u_range + 1, size=(rows, BLOCK_COLUMNS))
    v = np.full((rows, BLOCK_COLUMNS), v_value)
    code = rng.integers(0, 255, size=(rows, BLOCK_COLUMNS))
    return pack(u, v, code)


def boundary_field(rng, rows, v_value=384):
    # six rows down (or up) everywhere, and near each strip boundary eight
    # columns across it
    u = rng.integers(-64, 65, size=(rows, BLOCK_COLUMNS))
    column = np.arange(BLOCK_COLUMNS) % OWN_BLOCKS
    u[:, column < 12] = -512
    u[:, column >= OWN_BLOCKS - 12] = 512
    v = np.full((rows, BLOCK_COLUMNS), v_value)
    code = rng.integers(0, 255, size=(rows, BLOCK_COLUMNS))
    return pack(u, v, code)


CASES = {
    "random8": (8, 2, lambda rng, rows: random_field(rng, rows)),
    "random16": (16, 1, lambda rng, rows: random_field(rng, rows)),
    "random24": (24, 2, lambda rng, rows: random_field(rng, rows)),
    "sparse": (24, 2, sparse_field),
    "drain": (24, 1, draining_field),
    "collide": (24, 1, colliding_field),
    "ties": (16, 1, tied_field),
    "boundary6": (24, 2, boundary_field),
    "boundary_up6": (24, 1, lambda rng, rows: boundary_field(rng, rows, -384)),
    "uniform55": (24, 1, lambda rng, rows: downward_field(rng, rows, 352, 0)),
}


def words(field):
    """Ring words (four blocks each) of a rows x 256 window field."""
    rows = field.shape[0]
    grouped = field.reshape(rows, WINDOW_BLOCKS // 4, 4)
    return [[sum(int(grouped[r, w, m]) << (32 * m) for m in range(4))
             for w in range(WINDOW_BLOCKS // 4)] for r in range(rows)]


def write_case(out, name, seed):
    height, frames, make = CASES[name]
    rows = height // 2
    rng = np.random.default_rng(seed)
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)

    prior_lines = [[] for _ in range(COPIES)]
    expect_lines = [[] for _ in range(COPIES)]
    count_lines = [[] for _ in range(COPIES)]
    for _ in range(frames):
        prior = make(rng, rows)
        for copy in range(COPIES):
            own = prior[:, OWN_BLOCKS * copy:OWN_BLOCKS * (copy + 1)]
            for r in range(rows):
                beats = [sum(int(own[r, 4 * i + m]) << (32 * m) for m in range(4))
                         for i in range(OWN_BLOCKS // 4)]
                prior_lines[copy] += [f"{b:032x}" for b in beats] * 2
            ring = copy_ring(prior, copy, height)
            for row in words(ring):
                expect_lines[copy] += [f"{w:032x}" for w in row]
            entries = copy_entries(prior, copy)
            inside = ((entries["dbx"] >= 0) & (entries["dbx"] < BLOCK_COLUMNS)
                      & (entries["dby"] >= 0) & (entries["dby"] < rows))
            counts = np.bincount(entries["dby"][inside], minlength=rows)
            count_lines[copy] += [f"{int(n):08x}" for n in counts]

    for copy in range(COPIES):
        (folder / f"prior{copy}.hex").write_text("\n".join(prior_lines[copy]) + "\n")
        (folder / f"expect{copy}.hex").write_text("\n".join(expect_lines[copy]) + "\n")
        (folder / f"count{copy}.hex").write_text("\n".join(count_lines[copy]) + "\n")
    (folder / "cfg.hex").write_text(f"{height:08x}\n{frames:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/units_ring")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write_case(pathlib.Path(args.out), name, args.seed * 1000 + zlib.crc32(name.encode()) % 1000)


if __name__ == "__main__":
    main()
