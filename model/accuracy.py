#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ofe_model import Config, pack, pipeline, run_frame_global, sf, unpack  # noqa: E402
from ofe_model.blocks import EMPTY, HALO, HALO_BLOCKS, WIDTH, resolve  # noqa: E402
from ofe_model.scatter import scatter  # noqa: E402
from ofe_model.scene import workload_scene  # noqa: E402

PRIOR_CODE = 80
BIAS = (0.5, -0.3)


def sat9(value):
    return np.clip(value, -256, 255)


def run(current, previous, prior, cfg, full_scale):
    """Posterior blocks and reliable own pixels with the 8-bit half-scale or the 9-bit full-scale store.

    The full-scale store doubles Ix, Iy and It, so the tensor sums grow by 4
    and the determinant by 16. The determinant threshold is raised by 16 and
    the measurement noise by 4, so that both stores select pixels and weight
    measurements alike and differ only in rounding and range.
    """
    columns = np.clip(np.arange(-HALO, WIDTH + HALO), 0, WIDTH - 1)
    current = np.asarray(current, dtype=np.int64)[:, columns]
    previous = np.asarray(previous, dtype=np.int64)[:, columns]
    field = scatter(prior, cfg.height)
    border = np.full((field.shape[0], HALO_BLOCKS), EMPTY, dtype=np.int64)
    up, vp, cp = (pipeline.expand(values) for values in
                  resolve(np.concatenate([border, field, border], axis=1), cfg.hole_var))

    ix, iy, gx, gy = pipeline.gradients(current)
    it, b = pipeline.temporal(current, previous, up, vp)
    unclipped = (4096 * current - b + 4096) >> 13
    threshold, noise = cfg.det_threshold, cfg.meas_noise
    if full_scale:
        ix, iy = sat9((gx + 64) >> 7), sat9((gy + 64) >> 7)
        unclipped = (4096 * current - b + 2048) >> 12
        it = sat9(unclipped)
        threshold, noise = sf.scale(threshold, 4), sf.scale(noise, 2)

    sums = pipeline.tensor_sums(ix, iy, it)
    solved = pipeline.solve(*sums, threshold, noise)
    u, v, code, _ = pipeline.kalman(up, vp, cp, solved["reliable"], solved["du"], solved["dv"],
                                    solved["r"], cfg.process_noise)
    own = slice(HALO, HALO + WIDTH)
    u, v, code = pipeline.half_blocks(u[:, own], v[:, own], code[:, own])
    outside = unclipped[:, own]
    clipped = int(np.sum((outside > 127) | (outside < -128)))
    holes = unpack(field)[2] == 0xFF
    return pack(*pipeline.merge_rows(u, v, code)), solved["reliable"][:, own], clipped, holes


def endpoint_error(blocks, truth):
    u, v, _ = unpack(blocks)
    return np.hypot(u / 64 - truth[..., 0], v / 64 - truth[..., 1])


def report(name, label, posterior, truth, reliable, clipped, holes):
    error = endpoint_error(posterior, truth)
    rows, columns = error.shape
    measured = reliable.reshape(rows, 2, columns, 2).any(axis=(1, 3))
    print(f"{name:18} {label:22} {reliable.mean():8.1%} {holes.mean():6.1%} {error.mean():8.3f} "
          f"{error[measured].mean():9.3f} {error[holes].mean():9.3f} {np.mean(error > 1):7.1%} {clipped:9d}",
          flush=True)


def main():
    parser = argparse.ArgumentParser(description="Cost of the 8-bit half-scale gradient store.")
    parser.add_argument("--height", type=int, default=1080)
    parser.add_argument("--frames", type=int, default=3)
    arguments = parser.parse_args()
    height = arguments.height
    cfg = Config(frame_height=height)
    start = time.time()

    scene = workload_scene(height, seed=1, discs=max(3, height // 40))
    frames = [scene.frame(index) for index in range(arguments.frames + 1)]
    truths = [scene.block_truth(index) for index in range(arguments.frames + 1)]
    stores = (("8-bit half scale", False), ("9-bit full scale", True))

    # the half-scale path here must be the model itself
    check, _, _, _ = run(frames[1], frames[0], scene.prior(0, PRIOR_CODE), cfg, False)
    if not np.array_equal(check, run_frame_global(frames[1], frames[0], scene.prior(0, PRIOR_CODE), cfg)):
        raise SystemExit("the half-scale path differs from the model")

    print(f"scene: 1920 x {height}, {len(scene.discs)} discs, {arguments.frames} frames")
    print(f"{'store':18} {'case':22} {'density':>8} {'holes':>6} {'EPE all':>8} {'EPE meas':>9} "
          f"{'EPE hole':>9} {'> 1 px':>7} {'It > 8 b':>9}")
    for name, full_scale in stores:
        prior = scene.prior(0, PRIOR_CODE)
        for index in range(arguments.frames):
            posterior, reliable, clipped, holes = run(frames[index + 1], frames[index], prior, cfg, full_scale)
            report(name, f"true prior, frame {index}", posterior, truths[index + 1], reliable, clipped, holes)
            prior = posterior

        u, v, code = unpack(scene.prior(0, PRIOR_CODE))
        biased = pack(u + round(64 * BIAS[0]), v + round(64 * BIAS[1]), code)
        posterior, reliable, clipped, holes = run(frames[1], frames[0], biased, cfg, full_scale)
        report(name, "biased prior, frame 0", posterior, truths[1], reliable, clipped, holes)

    print(f"run time {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
