#!/usr/bin/env python3
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ofe_model import Config, pack, pipeline, run_frame, run_frame_global, sf, stream, unpack, window  # noqa: E402
from ofe_model import scatter as scatter_unit  # noqa: E402
from ofe_model.blocks import EMPTY_CODE, window_field  # noqa: E402
from ofe_model.frame import strip  # noqa: E402

failures = []


def expect(name, condition):
    if not condition:
        failures.append(name)


def random_frame(rng, height, wide_motion):
    current = rng.integers(0, 256, (height, 1920))
    previous = np.clip(current + rng.integers(-20, 21, (height, 1920)), 0, 255)
    limit_u, limit_v = (900, 700) if wide_motion else (300, 200)
    u = rng.integers(-limit_u, limit_u + 1, (height // 2, 960))
    v = rng.integers(-limit_v, limit_v + 1, (height // 2, 960))
    code = rng.choice(np.array([0, 100, 120, 128, 140, 160, 254, 255]), (height // 2, 960))
    return current, previous, pack(u, v, code)


def copies_against_global():
    rng = np.random.default_rng(3)
    for height, wide in ((8, True), (16, False), (24, True)):
        current, previous, prior = random_frame(rng, height, wide)
        cfg = Config(frame_height=height, det_threshold=sf.sf(4096))
        field = scatter_unit.scatter(prior, height)
        for copy in range(4):
            ring = scatter_unit.copy_ring(prior, copy, height)
            expect(f"ring of copy {copy}, H {height}", np.array_equal(ring, window_field(field, copy)))
        per_copy = run_frame(current, previous, prior, cfg)
        whole = run_frame_global(current, previous, prior, cfg)
        expect(f"copies against global, H {height}", np.array_equal(per_copy, whole))


def arbitration_order():
    rng = np.random.default_rng(5)
    height = 8
    u = rng.choice(np.array([-640, -130, -64, 0, 64, 63, 128, 600]), (height // 2, 960))
    v = rng.choice(np.array([-400, -128, 0, 64, 127, 128, 400]), (height // 2, 960))
    code = rng.choice(np.array([10, 11, 255]), (height // 2, 960))
    prior = pack(u, v, code)
    expected = scatter_unit.scatter(prior, height)
    entries = scatter_unit.sources(prior)
    order = list(range(entries["bx"].size))
    random.Random(9).shuffle(order)

    # one source at a time into the slot, as the ring merges them
    slots = {}
    for index in order:
        new = {name: values[index] for name, values in entries.items()}
        if not (0 <= new["dbx"] < 960 and 0 <= new["dby"] < height // 2):
            continue
        key = (int(new["dby"]), int(new["dbx"]))
        if key not in slots or scatter_unit.wins(new, slots[key]):
            slots[key] = new
    sequential = np.full_like(expected, 0xFF << 24)
    for (row, column), winner in slots.items():
        sequential[row, column] = winner["block"]
    expect("arbitration independent of order", np.array_equal(sequential, expected))
    expect("0xFF priors dropped", not np.any(entries["code"] == EMPTY_CODE))
    expect("motion saturated", np.abs(entries["us"]).max() <= 512 and np.abs(entries["vs"]).max() <= 384)


def sat(value, low, high):
    return min(max(value, low), high)


def reference_pixel(current, previous, ring, cfg, x, y):
    """One pixel of a window straight from the formulas, with scalar short floats."""
    height = current.shape[0]

    def clampy(row):
        return sat(row, 0, height - 1)

    def prediction(column, row):
        block = int(ring[row >> 1, column >> 1])
        u, v, code = (int(value) for value in unpack(block))
        if code == EMPTY_CODE:
            return 0, 0, cfg.hole_var
        return u, v, code

    def stored(column, row):
        smooth = [sum(s * int(current[clampy(row + j - 2), c]) for j, s in enumerate((1, 4, 6, 4, 1)))
                  for c in range(column - 2, column + 3)]
        derive = [sum(d * int(current[clampy(row + j - 2), c]) for j, d in enumerate((-1, -2, 0, 2, 1)))
                  for c in range(column - 2, column + 3)]
        gx = sum(d * s for d, s in zip((-1, -2, 0, 2, 1), smooth))
        gy = sum(s * d for s, d in zip((1, 4, 6, 4, 1), derive))
        up, vp, _ = prediction(column, row)
        xs = 64 * column - up
        ys = 64 * row - vp
        x0, fx, y0, fy = xs >> 6, xs & 63, ys >> 6, ys & 63

        def q(i, j):
            return int(previous[clampy(y0 + j), sat(x0 + i, 0, current.shape[1] - 1)])

        b = ((64 - fx) * (64 - fy) * q(0, 0) + fx * (64 - fy) * q(1, 0)
             + (64 - fx) * fy * q(0, 1) + fx * fy * q(1, 1))
        it = sat((4096 * int(current[row, column]) - b + 4096) >> 13, -128, 127)
        return sat((gx + 128) >> 8, -128, 127), sat((gy + 128) >> 8, -128, 127), it

    sums = [0] * 5
    for j in range(-2, 3):
        for i in range(-2, 3):
            ix, iy, it = stored(x + i, clampy(y + j))
            for n, value in enumerate((ix * ix, ix * iy, iy * iy, ix * it, iy * it)):
                sums[n] += value
    fxx, fxy, fyy, fxt, fyt = (sf.sf(s) for s in sums)
    det = sf.sub(sf.mul(fxx, fyy), sf.mul(fxy, fxy))
    nu = sf.sub(sf.mul(fxy, fyt), sf.mul(fyy, fxt))
    nv = sf.sub(sf.mul(fxy, fxt), sf.mul(fxx, fyt))
    up, vp, cp = prediction(x, y)
    p = sf.add(sf.var(cp), cfg.process_noise)
    det_value = sf.to_fraction(det)
    if det_value > 0 and det_value >= sf.to_fraction(cfg.det_threshold):
        du = sf.div(nu, det)
        dv = sf.div(nv, det)
        r = sf.div(sf.mul(cfg.meas_noise, sf.add(fxx, fyy)), det)
        k = sf.div(p, sf.add(p, r))
        u = sat(up + sf.to_int(sf.scale(sf.mul(k, du), 6)), -2048, 2047)
        v = sat(vp + sf.to_int(sf.scale(sf.mul(k, dv), 6)), -2048, 2047)
        return u, v, sf.code(sf.mul(k, r))
    return up, vp, sf.code(p)


def pixels_against_formulas():
    rng = np.random.default_rng(11)
    height = 16
    # smooth enough that many pixels pass the determinant test
    base = rng.integers(0, 256, (height, 1920)).astype(float)
    for _ in range(2):
        base = (base + np.roll(base, 1, 1) + np.roll(base, 1, 0)) / 3
    current = np.clip(base * 2 - 100, 0, 255).astype(np.int64)
    previous = np.roll(current, 1, axis=1)
    u = rng.integers(-600, 601, (height // 2, 960))
    v = rng.integers(-450, 451, (height // 2, 960))
    code = rng.choice(np.array([96, 128, 200, 255]), (height // 2, 960))
    prior = pack(u, v, code)
    cfg = Config(frame_height=height, det_threshold=sf.sf(64))

    picks = random.Random(13)
    reliable_seen = 0
    for copy in (0, 2, 3):
        ring = scatter_unit.copy_ring(prior, copy, height)
        current_window = window(current, copy)
        previous_window = window(previous, copy)
        units = strip(current_window, previous_window, ring, cfg)
        columns = [16, 17, 18, 495, 494] + [picks.randrange(16, 496) for _ in range(25)]
        rows = [0, 1, height - 1, height - 2] + [picks.randrange(height) for _ in range(26)]
        for x, y in zip(columns, rows):
            expected = reference_pixel(current_window, previous_window, ring, cfg, x, y)
            got = (int(units["u"][y, x]), int(units["v"][y, x]), int(units["code"][y, x]))
            reliable_seen += bool(units["reliable"][y, x])
            expect(f"copy {copy} pixel ({x}, {y}): {got} against {expected}", got == expected)
    expect(f"too few reliable pixels checked ({reliable_seen})", reliable_seen >= 20)


def streams():
    rng = np.random.default_rng(17)
    height = 8
    current = rng.integers(0, 256, (height, 1920))
    previous = rng.integers(0, 256, (height, 1920))
    beats = stream.pixel_beats(current, previous)
    expect("pixel beat count", len(beats) == (height + 6) * 240)
    row, beat = 7, 13
    word = beats[row * 240 + beat][2]
    expect("current lane", [(word >> (8 * j)) & 0xFF for j in range(8)] == list(current[row - 6, 104:112]))
    expect("previous lane", [(word >> (8 * j)) & 0xFF for j in range(8, 16)] == list(previous[row, 104:112]))
    expect("pixel tuser and tlast", beats[0][0] == 1 and beats[239][1] == 1 and beats[240][0] == 0
           and beats[240][1] == 0)

    field = rng.integers(0, 1 << 32, (height // 2, 960))
    expect("block round trip", np.array_equal(stream.beats_to_field(stream.block_beats(field), height // 2), field))
    word = stream.block_beats(field)[240 + 5][2]
    expect("block lanes", [(word >> (32 * m)) & 0xFFFFFFFF for m in range(4)] == list(field[1, 20:24]))
    expect("beat text", stream.beat_text((1, 1, 0xAB)) == "3" + "0" * 30 + "ab")


def single_rows():
    rng = np.random.default_rng(19)
    pixels = rng.integers(0, 256, (8, 512))
    ix, iy, _, _ = pipeline.gradients(pixels)
    for y in range(8):
        row_ix, row_iy = pipeline.gradient_row(pixels, y)
        expect(f"gradient row {y} alone", np.array_equal(row_ix, ix[y]) and np.array_equal(row_iy, iy[y]))


def main():
    single_rows()
    copies_against_global()
    arbitration_order()
    pixels_against_formulas()
    streams()
    for line in failures[:40]:
        print("FAIL", line)
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("model: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
