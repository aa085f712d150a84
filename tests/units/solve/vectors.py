#!/usr/bin/env python3
"""Vectors for the short-float, solve, Kalman and reduction benches, from the reference model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ofe_model import blocks, pipeline, sf  # noqa: E402

WINDOW = 512
WORDS = 64


def encodings(rng, count, exponents):
    sign = rng.integers(0, 2, count)
    fraction = rng.integers(0, 2048, count)
    return (sign << 18) | (exponents << 11) | fraction


def operand_pairs(rng, count):
    """Operand pairs in several families, shuffled together."""
    part = count // 6
    families = []

    # any encoding, including nonzero fractions under a zero exponent
    families.append((rng.integers(0, 1 << 19, part), rng.integers(0, 1 << 19, part)))

    # near exponents, so that sums cancel and products and quotients stay in range
    exponent = rng.integers(1, 128, part)
    near = np.clip(exponent + rng.integers(-3, 4, part), 1, 127)
    families.append((encodings(rng, part, exponent), encodings(rng, part, near)))

    # equal magnitudes and one-ulp neighbours
    a = encodings(rng, part, rng.integers(1, 128, part))
    b = (a ^ (rng.integers(0, 2, part) << 18)) + rng.integers(-1, 2, part)
    b = np.where((b & 0x3FFFF) == 0, a, b) & 0x7FFFF
    families.append((a, b))

    # exponent extremes for flush and saturation
    edges = np.array([0, 1, 2, 3, 30, 31, 32, 33, 60, 61, 62, 63, 64, 65, 94, 95, 96, 97, 124, 125, 126, 127])
    families.append((encodings(rng, part, rng.choice(edges, part)), encodings(rng, part, rng.choice(edges, part))))

    # integer range for to_int, with short fractions for ties
    exponent = rng.integers(55, 82, part)
    a = encodings(rng, part, exponent) & ~rng.choice(np.array([0, 0x1F, 0xFF, 0x3FF]), part)
    families.append((a, encodings(rng, part, rng.integers(1, 128, part))))

    # short fractions, which make exact results and ties in sums and products
    rest = count - 5 * part
    mask = rng.choice(np.array([0x7FF, 0x7C0, 0x700, 0x400, 0x000]), rest)
    families.append((encodings(rng, rest, rng.integers(40, 90, rest)) & ~(0x7FF ^ mask),
                     encodings(rng, rest, rng.integers(40, 90, rest)) & ~(0x7FF ^ rng.choice(np.array([0x7FF, 0x7C0, 0x000]), rest))))

    a = np.concatenate([f[0] for f in families]).astype(np.int64)
    b = np.concatenate([f[1] for f in families]).astype(np.int64)
    order = rng.permutation(count)
    return a[order], b[order]


def integers(rng, count):
    """20-bit signed integers of every magnitude, with the ends and rounding ties."""
    bits = rng.integers(0, 20, count)
    magnitude = rng.integers(0, 1 << 20, count) & ((2 << bits) - 1)
    value = np.where(rng.integers(0, 2, count) == 1, -magnitude, magnitude)
    value = np.clip(value, -(1 << 19), (1 << 19) - 1)
    special = np.array([0, 1, -1, 2047, 2048, 4095, 4096, 4097, 4098, 4099, 8191, 8193, 8200,
                        (1 << 19) - 1, -(1 << 19), -(1 << 19) + 1, 409600, -409600, 12290, -12290])
    value[:special.size] = special
    return value.astype(np.int64)


def write_lines(path, fields):
    """One line per vector, the fields as fixed-width hex, first field leftmost."""
    with open(path, "w") as handle:
        for row in zip(*[np.asarray(values, dtype=np.int64) & ((1 << 4 * digits) - 1) for values, digits in fields]):
            handle.write("".join(f"{value:0{digits}x}" for value, (_, digits) in zip(row, fields)) + "\n")


def short_float_vectors(out, count, seed):
    rng = np.random.default_rng(seed)
    a, b = operand_pairs(rng, count)
    n = integers(rng, count)
    c = rng.integers(0, 256, count)
    c[:4] = [0, 127, 128, 255]

    fields = [
        (a, 5), (b, 5), (n & 0xFFFFF, 5), (c, 2),
        (sf.add(a, b), 5),
        (sf.sub(a, b), 5),
        (sf.mul(a, b), 5),
        (sf.div(a, b), 5),
        (sf.sf(n), 5),
        (sf.to_int(a), 3),
        (sf.to_int(sf.scale(a, 6)), 3),
        (sf.var(c), 5),
        (sf.code(a), 2),
    ]
    write_lines(os.path.join(out, "sf.hex"), fields)
    with open(os.path.join(out, "sf.count"), "w") as handle:
        handle.write(f"{count}\n")


def tensor_sums(rng, rows):
    """Random sums of random gradients, so that the tensor is consistent, and some wild ones."""
    shape = (rows, WINDOW)
    scale = rng.choice(np.array([1, 4, 16, 64, 128]), shape + (1,))
    ix = np.clip(rng.integers(-128, 128, shape + (25,)) * scale // 128, -128, 127)
    iy = np.clip(rng.integers(-128, 128, shape + (25,)) * scale // 128, -128, 127)
    it = np.clip(rng.integers(-128, 128, shape + (25,)) * scale // 128, -128, 127)
    # a shared direction makes some windows nearly singular
    edge = rng.random(shape) < 0.15
    iy = np.where(edge[..., None], np.clip(ix * rng.integers(-2, 3, shape + (1,)), -128, 127), iy)
    sums = [np.sum(p, axis=2) for p in (ix * ix, ix * iy, iy * iy, ix * it, iy * it)]

    wild = rng.random(shape) < 0.1
    for index in range(5):
        sums[index] = np.where(wild, rng.integers(-409600, 409601, shape), sums[index])
    return sums


def predictions(rng, rows):
    """Prediction words of every block row: random motion and codes, with holes."""
    block_rows = (rows + 1) // 2
    u = rng.integers(-512, 513, (block_rows, 256))
    v = rng.integers(-384, 385, (block_rows, 256))
    u = np.where(rng.random(u.shape) < 0.05, rng.choice(np.array([-2048, 2047]), u.shape), u)
    code = rng.integers(0, 255, (block_rows, 256))
    code = np.where(rng.random(code.shape) < 0.2, 0xFF, code)
    return blocks.pack(u, v, code)


def chain_vectors(out, frames, seed):
    rng = np.random.default_rng(seed)
    configs = [blocks.Config()]
    for _ in range(frames - 1):
        configs.append(blocks.Config(
            det_threshold=int(sf.from_fraction(float(2.0 ** rng.integers(-4, 24)))),
            meas_noise=int(sf.from_fraction(float(rng.uniform(0.01, 8.0)))),
            process_noise=int(sf.from_fraction(float(rng.uniform(0.001, 4.0)))),
            hole_var=int(rng.integers(0, 255))))

    tensor_lines = []
    expect_pixel = []
    expect_solve = []
    words_lines = []
    post_lines = []
    config_lines = []

    for cfg in configs:
        rows = int(rng.choice(np.array([2, 4, 6])))
        sums = tensor_sums(rng, rows)
        field = predictions(rng, rows)

        resolved = blocks.resolve(field, cfg.hole_var)
        rows_of = np.arange(rows)[:, None] // 2
        blocks_of = np.arange(WINDOW)[None, :] // 2
        up, vp, cp = (values[rows_of, blocks_of] for values in resolved)

        solved = pipeline.solve(*sums, cfg.det_threshold, cfg.meas_noise)
        u, v, code, _ = pipeline.kalman(up, vp, cp, solved["reliable"], solved["du"], solved["dv"],
                                        solved["r"], cfg.process_noise)
        half_u, half_v, half_code = pipeline.half_blocks(u, v, code)
        half = blocks.pack(half_u, half_v, half_code)[:, 8:248]

        config_lines.append((rows, cfg.det_threshold, cfg.meas_noise, cfg.process_noise, cfg.hole_var))
        for y in range(rows):
            for x in range(WINDOW):
                first = int(y == 0 and x == 0)
                last = int(y == rows - 1 and x == WINDOW - 1)
                tensor_lines.append((first << 1 | last, x, *[int(s[y, x]) & 0xFFFFF for s in sums]))
                expect_pixel.append((int(u[y, x]) & 0xFFF, int(v[y, x]) & 0xFFF, int(code[y, x])))
                reliable = bool(solved["reliable"][y, x])
                expect_solve.append((int(reliable), int(solved["du"][y, x]), int(solved["dv"][y, x]),
                                     int(solved["r"][y, x])))
            for word in range(WORDS):
                value = 0
                for slot in range(4):
                    value |= int(field[y // 2, 4 * word + slot]) << (32 * slot)
                words_lines.append(value)
            for word in range(60):
                value = 0
                for slot in range(4):
                    value |= int(half[y, 4 * word + slot]) << (32 * slot)
                flags = int(y == 0 and word == 0) << 1 | int(word == 59)
                post_lines.append((flags, value))

    with open(os.path.join(out, "chain_config.hex"), "w") as handle:
        for rows, threshold, noise, process, hole in config_lines:
            handle.write(f"{rows:04x}{threshold:05x}{noise:05x}{process:05x}{hole:02x}\n")
    with open(os.path.join(out, "chain_tensor.hex"), "w") as handle:
        for flags, x, *values in tensor_lines:
            handle.write(f"{flags:01x}{x:03x}" + "".join(f"{value:05x}" for value in values) + "\n")
    with open(os.path.join(out, "chain_pixel.hex"), "w") as handle:
        for (u_value, v_value, code_value), (reliable, du, dv, r) in zip(expect_pixel, expect_solve):
            handle.write(f"{reliable:01x}{du:05x}{dv:05x}{r:05x}{u_value:03x}{v_value:03x}{code_value:02x}\n")
    with open(os.path.join(out, "chain_words.hex"), "w") as handle:
        for value in words_lines:
            handle.write(f"{value:032x}\n")
    with open(os.path.join(out, "chain_post.hex"), "w") as handle:
        for flags, value in post_lines:
            handle.write(f"{flags:01x}{value:032x}\n")
    with open(os.path.join(out, "chain.count"), "w") as handle:
        handle.write(f"{len(configs)} {len(tensor_lines)} {len(words_lines)} {len(post_lines)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=240000)
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    short_float_vectors(args.out, args.count, args.seed)
    chain_vectors(args.out, args.frames, args.seed)


if __name__ == "__main__":
    main()
