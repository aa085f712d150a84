#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ofe_model import Config, global_view, pack, pipeline, run_frame, scatter, sf, stream, unpack  # noqa: E402
from ofe_model.blocks import BLOCK_COLUMNS, EMPTY_CODE, WIDTH  # noqa: E402
from ofe_model.scene import Disc, Motion, Scene, random_texture, workload_scene  # noqa: E402

PRIOR_CODE = 80
BOUNDARIES = (240, 480, 720)


def translated_scene(height, shift, seed):
    rng = np.random.default_rng(seed)
    return Scene(height, random_texture(rng, WIDTH, height), Motion(shift, 0.0, 1.0))


def filler(rng, height):
    """Bytes for the lanes that the block ignores."""
    return rng.integers(0, 256, (height + 6, WIDTH, 2), dtype=np.uint8)


def uniform_prior(height, u, v, code=PRIOR_CODE):
    shape = (height // 2, BLOCK_COLUMNS)
    return pack(np.full(shape, u), np.full(shape, v), np.full(shape, code))


class Case:
    def __init__(self, name, cfg, seed):
        self.name = name
        self.cfg = cfg
        self.rng = np.random.default_rng(seed)
        self.pixel_beats = []
        self.prior_beats = []
        self.post_beats = []
        self.posteriors = []
        self.notes = []

    def frame(self, current, previous, prior):
        posterior = run_frame(current, previous, prior, self.cfg)
        self.pixel_beats += stream.pixel_beats(current, previous, filler(self.rng, self.cfg.height))
        self.prior_beats += stream.block_beats(prior)
        self.post_beats += stream.block_beats(posterior)
        self.posteriors.append(posterior)
        return posterior

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        stream.write_cfg(os.path.join(folder, "cfg.hex"), len(self.posteriors), self.cfg)
        stream.write_beats(os.path.join(folder, "pix.hex"), self.pixel_beats)
        stream.write_beats(os.path.join(folder, "prior.hex"), self.prior_beats)
        stream.write_beats(os.path.join(folder, "post.hex"), self.post_beats)
        size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))
        return size


def require(case, condition, message):
    if not condition:
        raise SystemExit(f"{case.name}: {message}")


def fetch_rows(units, height):
    """First fetch row y0 of every pixel, before the clamp."""
    return (64 * np.arange(height)[:, None] - units["vp"]) >> 6


def tracking(cfg, scene, frames, prior, posterior, index):
    """Density of reliable own pixels and mean endpoint errors (pixels) of prediction and posterior."""
    units, field = global_view(frames[index + 1], frames[index], prior, cfg)
    own = slice(16, 16 + WIDTH)
    truth = scene.block_truth(index + 1)
    u, v, _ = unpack(posterior)
    predicted_u = units["up"][0::2, own][:, 0::2]
    predicted_v = units["vp"][0::2, own][:, 0::2]
    posterior_error = np.hypot(u / 64 - truth[..., 0], v / 64 - truth[..., 1]).mean()
    prediction_error = np.hypot(predicted_u / 64 - truth[..., 0], predicted_v / 64 - truth[..., 1]).mean()
    return units["reliable"][:, own].mean(), prediction_error, posterior_error


def workload():
    height = 64
    case = Case("workload", Config(frame_height=height), 101)
    scene = workload_scene(height, seed=1)
    frames = [scene.frame(index) for index in range(3)]
    prior = scene.prior(0, PRIOR_CODE)
    for index in range(2):
        posterior = case.frame(frames[index + 1], frames[index], prior)
        density, predicted, measured = tracking(case.cfg, scene, frames, prior, posterior, index)
        case.notes.append(f"frame {index}: reliable {density:.1%}, endpoint error prediction "
                          f"{predicted:.3f} px, posterior {measured:.3f} px")
        if not 0.2 <= density <= 0.7:
            raise SystemExit(f"workload frame {index}: reliable-pixel density {density:.1%} outside 20 to 70%")
        if measured > 0.5:
            raise SystemExit(f"workload frame {index}: posterior endpoint error {measured:.3f} px")
        prior = posterior
    return case


def deciding_levels(prior, height):
    """How often each tie-break level decided between a slot's winner and its runner-up."""
    entries = scatter.sources(prior)
    inside = (entries["dbx"] >= 0) & (entries["dbx"] < BLOCK_COLUMNS) & (entries["dby"] >= 0) \
        & (entries["dby"] < height // 2)
    motion = np.abs(entries["us"]) + np.abs(entries["vs"])
    keys = np.stack([-motion, entries["code"], entries["bx"], entries["by"]], axis=1)[inside]
    slot = (entries["dby"] * BLOCK_COLUMNS + entries["dbx"])[inside]
    order = np.lexsort((keys[:, 3], keys[:, 2], keys[:, 1], keys[:, 0], slot))
    keys, slot = keys[order], slot[order]
    pair = slot[1:] == slot[:-1]
    pair[1:] &= slot[1:-1] != slot[:-2]
    winner, runner = keys[:-1][pair], keys[1:][pair]
    level = np.argmax(winner != runner, axis=1)
    return np.bincount(level, minlength=4)


def _set(field, bx, by, u, v, code):
    field[by, bx] = pack(u, v, code)


def occlusion():
    height = 32
    rows = height // 2
    case = Case("occlusion", Config(frame_height=height), 102)
    rng = np.random.default_rng(2)

    # background sources stay on their own slot
    field = pack(rng.integers(-64, 64, (rows, BLOCK_COLUMNS)), rng.integers(-64, 64, (rows, BLOCK_COLUMNS)),
                 rng.integers(60, 121, (rows, BLOCK_COLUMNS)))
    empty = rng.random((rows, BLOCK_COLUMNS)) < 0.08
    field[empty] = pack(rng.integers(-600, 600, empty.sum()), rng.integers(-400, 400, empty.sum()), EMPTY_CODE)
    field[:, 60:75] = pack(0, 0, EMPTY_CODE)

    # far vectors, saturated to 8 columns and 6 rows before use
    far = rng.random((rows, BLOCK_COLUMNS)) < 0.04
    field[far] = pack(rng.choice([-2048, -1200, -700, 700, 1200, 2047], far.sum()),
                      rng.choice([-2048, -900, -500, 500, 900, 2047], far.sum()),
                      rng.integers(40, 200, far.sum()))

    # one group per tie-break level, repeated along the row and across every boundary
    centres = list(range(20, 940, 13)) + [b + d for b in BOUNDARIES for d in (-3, -1, 0, 1, 2)]
    for number, x in enumerate(centres):
        y = 3 + 3 * (number % 4)
        kind = number % 6
        if kind == 0:
            # motion: the larger move wins over a lower code
            _set(field, x - 1, y, 128, 0, 60)
            _set(field, x + 1, y, -192, 0, 120)
        elif kind == 1:
            # code: equal move, lower code wins
            _set(field, x - 1, y, 128, 0, 90)
            _set(field, x + 1, y, -128, 0, 70)
        elif kind == 2:
            # source column: equal move and code
            _set(field, x - 1, y, 128, 0, 77)
            _set(field, x + 1, y, -100, -28, 77)
        elif kind == 3:
            # source row: equal move, code and column
            _set(field, x, y - 1, 0, 128, 77)
            _set(field, x, y + 1, 0, -128, 77)
        elif kind == 4:
            # saturated first: 700 and -512 tie on the move
            _set(field, x - 4, y, 700, 0, 50)
            _set(field, x + 4, y, -512, 0, 40)
        else:
            _set(field, x, y - 3, 30, 1000, 50)
            _set(field, x, y + 3, -30, -384, 45)

    scene = Scene(height, random_texture(rng, WIDTH, height), Motion((1.0, 0.5), 0.0, 1.0),
                  [Disc((700.0, 16.0), 12.0, (-3.0, 1.0)), Disc((1300.0, 14.0), 10.0, (4.0, -1.0))],
                  [random_texture(rng, 24, 24, mean=60.0), random_texture(rng, 20, 20, mean=200.0)])
    case.frame(scene.frame(1), scene.frame(0), field)
    levels = deciding_levels(field, height)
    case.notes.append("slots decided by motion, code, column, row: " + ", ".join(str(n) for n in levels))
    if np.any(levels == 0):
        raise SystemExit("occlusion: a tie-break level is never exercised")
    return case


def scatter_word():
    height = 16
    rows = height // 2
    case = Case("scatter_word", Config(frame_height=height), 103)
    rng = np.random.default_rng(3)
    u = np.zeros((rows, BLOCK_COLUMNS), dtype=np.int64)
    v = np.zeros((rows, BLOCK_COLUMNS), dtype=np.int64)
    code = rng.integers(60, 140, (rows, BLOCK_COLUMNS))

    # nine consecutive sources onto one slot, then runs onto one word
    for group, x in enumerate(range(12, 948, 18)):
        for bx in range(x - 4, x + 5):
            u[:, bx] = 128 * (x - bx) + rng.integers(-60, 60, rows)
        code[:, x - 4:x + 5] = rng.choice([70, 71, 72], (rows, 9))
        word = 4 * ((x + 9) // 4)
        for bx in range(word - 4, word + 8):
            if bx < BLOCK_COLUMNS:
                u[:, bx] = 128 * (word + (bx % 4) - bx)
    # three source rows onto one slot row
    v[0::3] = 128
    v[2::3] = -128

    scene = translated_scene(height, (0.5, 0.25), 13)
    prior = pack(u, v, code)
    case.frame(scene.frame(1), scene.frame(0), prior)

    entries = scatter.sources(prior)
    same_slot = (entries["dbx"][1:] == entries["dbx"][:-1]) & (entries["dby"][1:] == entries["dby"][:-1])
    same_word = ((entries["dbx"][1:] >> 2) == (entries["dbx"][:-1] >> 2)) & (entries["dby"][1:] == entries["dby"][:-1])
    case.notes.append(f"consecutive sources on one slot {same_slot.sum()}, on one word {same_word.sum()}")
    require(case, same_slot.sum() > 1000 and same_word.sum() > 2000, "too few back-to-back scatters")
    return case


def exchange():
    height = 32
    rows = height // 2
    case = Case("exchange", Config(frame_height=height), 104)
    rng = np.random.default_rng(4)
    u = np.zeros((rows, BLOCK_COLUMNS), dtype=np.int64)
    v = np.full((rows, BLOCK_COLUMNS), 384, dtype=np.int64)
    for boundary in BOUNDARIES:
        zone = slice(boundary - 12, boundary + 12)
        u[0::2, zone] = 512
        u[1::2, zone] = -512
        v[::3, zone] = 450
    code = rng.integers(60, 120, (rows, BLOCK_COLUMNS))
    scene = translated_scene(height, (0.0, 6.0), 14)
    prior = pack(u, v, code)
    case.frame(scene.frame(1), scene.frame(0), prior)

    crossing = [int(np.sum(scatter.copy_entries(prior, copy)["link"] != 0)) for copy in range(4)]
    case.notes.append("entries received by copies 0 to 3: " + ", ".join(str(n) for n in crossing))
    require(case, min(crossing) > 0, "a copy receives no exchange entry")
    return case


def downward():
    height = 64
    case = Case("downward", Config(frame_height=height), 105)
    scene = translated_scene(height, (0.0, 5.5), 15)
    frames = [scene.frame(index) for index in range(3)]
    prior = uniform_prior(height, 0, 352)
    for index in range(2):
        prior = case.frame(frames[index + 1], frames[index], prior)
    return case


def edges():
    height = 16
    rows = height // 2
    case = Case("edges", Config(frame_height=height), 106)
    rng = np.random.default_rng(6)
    u = rng.integers(-64, 64, (rows, BLOCK_COLUMNS))
    v = np.zeros((rows, BLOCK_COLUMNS), dtype=np.int64)

    # downward moves at the top and upward at the bottom fetch outside the frame
    v[0] = rng.choice([1, 32, 63, 100, 191, 384], BLOCK_COLUMNS)
    v[1] = rng.choice([63, 64, 191, 300, 384], BLOCK_COLUMNS)
    v[rows - 2] = -rng.choice([63, 64, 191, 300, 384], BLOCK_COLUMNS)
    v[rows - 1] = -rng.choice([1, 32, 64, 100, 192, 384], BLOCK_COLUMNS)
    code = rng.integers(60, 120, (rows, BLOCK_COLUMNS))
    scene = translated_scene(height, (0.5, 1.5), 16)
    prior = pack(u, v, code)
    current, previous = scene.frame(1), scene.frame(0)
    case.frame(current, previous, prior)

    units, _ = global_view(current, previous, prior, case.cfg)
    first = fetch_rows(units, height)
    above = int(np.sum(first < 0))
    below = int(np.sum(first + 1 > height - 1))
    case.notes.append(f"pixels fetching above row 0: {above}, below row H - 1: {below}")
    require(case, above > 100 and below > 100, "too few clamped fetches")
    return case


def strong_edge():
    height = 32
    case = Case("strong_edge", Config(frame_height=height), 107)
    x = np.arange(WIDTH)[None, :]
    y = np.arange(height)[:, None]
    previous = np.full((height, WIDTH), 30, dtype=np.int64)
    current = np.full((height, WIDTH), 30, dtype=np.int64)

    # 190-level edges every 32 columns moved one pixel right; the prediction says zero
    previous = np.where((x % 32) >= 16, 220, previous)
    current = np.where(((x - 1) % 32) >= 16, 220, current)

    # full-range edges in the right half, where It reaches 128 and saturates
    right = x >= 960
    previous = np.where(right, np.where((x % 32) >= 16, 255, 0), previous)
    current = np.where(right, np.where(((x - 1) % 32) >= 16, 255, 0), current)

    # a horizontal edge with a one-row miss
    previous = np.where((y >= 16) & (x < 960) & (x % 64 < 8), 220, previous)
    current = np.where((y >= 17) & (x < 960) & (x % 64 < 8), 220, current)
    prior = uniform_prior(height, 0, 0)
    case.frame(current, previous, prior)

    units, _ = global_view(current, previous, prior, case.cfg)
    wide_current = np.pad(current, ((0, 0), (16, 16)), mode="edge")
    wide_previous = np.pad(previous, ((0, 0), (16, 16)), mode="edge")
    _, b = pipeline.temporal(wide_current, wide_previous, units["up"], units["vp"])
    raw = (4096 * wide_current - b + 4096) >> 13
    saturated = int(np.sum(raw[:, 16:16 + WIDTH] > 127))
    left = np.abs(raw[:, 16:16 + 960]).max()
    case.notes.append(f"It saturated at {saturated} pixels, largest |It| of the 190-level edges {left}")
    require(case, saturated > 0, "It never saturates")
    return case


def vinteger():
    height = 32
    rows = height // 2
    case = Case("vinteger", Config(frame_height=height), 108)
    rng = np.random.default_rng(8)
    v = np.where(np.arange(BLOCK_COLUMNS) % 2 == 0, 191, 193)[None, :].repeat(rows, axis=0)
    v[:, 2::4] = 192
    u = rng.integers(-20, 21, (rows, BLOCK_COLUMNS))
    scene = translated_scene(height, (0.0, 3.0), 18)
    prior = pack(u, v, np.full((rows, BLOCK_COLUMNS), PRIOR_CODE))
    current, previous = scene.frame(1), scene.frame(0)
    case.frame(current, previous, prior)

    units, _ = global_view(current, previous, prior, case.cfg)
    offset = fetch_rows(units, height) - np.arange(height)[:, None]
    changes = int(np.sum(offset[:, 2::2] != offset[:, 0:-2:2]))
    case.notes.append(f"fetch row changes between adjacent blocks: {changes}")
    require(case, changes > height * 400, "fetch rows do not alternate")
    return case


def small():
    height = 8
    case = Case("small", Config(frame_height=height), 109)
    scene = workload_scene(height, seed=9)
    case.frame(scene.frame(1), scene.frame(0), scene.prior(0, PRIOR_CODE))
    return case


def stripes():
    height = 16
    rows = height // 2
    cfg = Config(frame_height=height, det_threshold=0x1F800, meas_noise=0x21000, process_noise=0x23800,
                 hole_var=0xC0)
    case = Case("stripes", cfg, 110)
    rng = np.random.default_rng(10)

    # vertical stripes moved one pixel right under strong noise leave v ill-conditioned
    x = np.arange(WIDTH)[None, :]
    pattern = np.where((x // 3) % 2 == 0, 40, 210) + rng.integers(-6, 7, (height, WIDTH))
    current = np.clip(pattern, 0, 255)
    previous = np.clip(np.roll(pattern, 1, axis=1) + rng.integers(-40, 41, (height, WIDTH)), 0, 255)
    u = rng.integers(-64, 64, (rows, BLOCK_COLUMNS))
    v = rng.choice([-384, -200, -64, 0, 64, 200, 384], (rows, BLOCK_COLUMNS))
    prior = pack(u, v, rng.integers(60, 140, (rows, BLOCK_COLUMNS)))
    prior[rng.random((rows, BLOCK_COLUMNS)) < 0.1] = pack(0, 0, EMPTY_CODE)
    case.frame(current, previous, prior)

    units, _ = global_view(current, previous, prior, cfg)
    p = sf.add(sf.var(units["cp"]), np.int64(cfg.process_noise))
    k = sf.div(p, sf.add(p, units["r"]))
    total = units["vp"] + sf.to_int(sf.scale(sf.mul(k, units["dv"]), 6))
    wide = units["reliable"] & (sf.to_float(units["r"]) >= 2.0)
    for copy in range(4):
        own = slice(16 + 480 * copy, 496 + 480 * copy)
        low = int(np.sum(units["reliable"][:, own] & (total[:, own] < -2048)))
        high = int(np.sum(units["reliable"][:, own] & (total[:, own] > 2047)))
        noisy = int(np.sum(wide[:, own]))
        case.notes.append(f"copy {copy}: v sums below -2048 {low}, above 2047 {high}, r of 2 or more {noisy}")
        require(case, low > 20 and high > 20 and noisy > 200, f"copy {copy} saturates too rarely")
    return case


def crossing():
    height = 16
    rows = height // 2
    case = Case("crossing", Config(frame_height=height), 247)
    rng = np.random.default_rng(47)
    u = rng.integers(-40, 40, (rows, BLOCK_COLUMNS))
    v = rng.integers(-40, 40, (rows, BLOCK_COLUMNS))
    code = rng.integers(60, 120, (rows, BLOCK_COLUMNS))

    # the last 12 sources left of each boundary cross it in a burst onto rows two
    # apart, all of one memory; the first 12 right of it are empty
    for boundary in BOUNDARIES:
        for bx in range(boundary - 12, boundary):
            u[:, bx] = 512
            v[:, bx] = rng.choice([-256, 0, 256], rows)
            code[:, bx] = rng.integers(30, 60, rows)
        for bx in range(boundary, boundary + 12):
            u[:, bx] = 0
            v[:, bx] = 0
            code[:, bx] = EMPTY_CODE
    scene = translated_scene(height, (0.5, 0.5), 77)
    prior = pack(u, v, code)
    case.frame(scene.frame(1), scene.frame(0), prior)

    crossing = [int(np.sum(scatter.copy_entries(prior, copy)["link"] != 0)) for copy in range(4)]
    case.notes.append("entries received by copies 0 to 3: " + ", ".join(str(n) for n in crossing))
    return case


CASES = {
    "workload": workload,
    "occlusion": occlusion,
    "scatter_word": scatter_word,
    "exchange": exchange,
    "downward": downward,
    "edges": edges,
    "strong_edge": strong_edge,
    "vinteger": vinteger,
    "small": small,
    "stripes": stripes,
    "crossing": crossing,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    arguments = parser.parse_args()
    total = 0
    for name in arguments.names or CASES:
        case = CASES[name]()
        size = case.write(arguments.out)
        total += size
        print(f"{name}: H {case.cfg.height}, {len(case.posteriors)} frame(s), {size / 1e6:.2f} MB")
        for note in case.notes:
            print(f"  {note}")
    print(f"total {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
