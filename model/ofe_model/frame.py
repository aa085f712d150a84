"""Frame-level model: four copies, scatter exchange and posterior merge."""

import numpy as np

from . import pipeline
from .blocks import (BLOCK_COLUMNS, COPIES, EMPTY, HALO, HALO_BLOCKS, OWN_BLOCKS, WIDTH,
                     Config, pack, resolve, window)
from .scatter import copy_ring, scatter


def strip(current, previous, ring, cfg):
    """Run the pixel pipeline over one strip of columns.

    ``current`` and ``previous`` are H x C pixels, ``ring`` the H/2 x C/2
    prediction blocks of the same columns (EMPTY for holes) and ``cfg`` a
    :class:`Config`.  Returns a dict of H x C arrays for every unit:
    ``ix``, ``iy``, ``it``, ``up``, ``vp``, ``cp``, the tensor sums, the
    solve results, and the posterior ``u``, ``v``, ``code`` per pixel.
    """
    up, vp, cp = resolve(ring, cfg.hole_var)
    up, vp, cp = pipeline.expand(up), pipeline.expand(vp), pipeline.expand(cp)

    ix, iy, _, _ = pipeline.gradients(current)
    it, _ = pipeline.temporal(current, previous, up, vp)
    sxx, sxy, syy, sxt, syt = pipeline.tensor_sums(ix, iy, it)
    solved = pipeline.solve(sxx, sxy, syy, sxt, syt, cfg.det_threshold, cfg.meas_noise)
    u, v, code, variance = pipeline.kalman(up, vp, cp, solved["reliable"], solved["du"],
                                           solved["dv"], solved["r"], cfg.process_noise)

    result = dict(ix=ix, iy=iy, it=it, up=up, vp=vp, cp=cp,
                  sxx=sxx, sxy=sxy, syy=syy, sxt=sxt, syt=syt,
                  u=u, v=v, code=code, variance=variance)
    result.update(solved)
    return result


def run_copy(current_window, previous_window, ring, cfg):
    """One copy: H x 512 windows and its H/2 x 256 ring to own half-blocks.

    Returns ``(u, v, code)``, each H x 240: the half-blocks of window blocks
    8 to 247 of every row, as the copy sends them on its ``post_`` port.
    """
    units = strip(current_window, previous_window, ring, cfg)
    u, v, code = pipeline.half_blocks(units["u"], units["v"], units["code"])
    own = slice(HALO_BLOCKS, HALO_BLOCKS + OWN_BLOCKS)
    return u[:, own], v[:, own], code[:, own]


def _frame_arrays(current, previous, prior, cfg):
    height = cfg.height
    current = np.asarray(current, dtype=np.int64)
    previous = np.asarray(previous, dtype=np.int64)
    prior = np.asarray(prior, dtype=np.int64)
    if current.shape != (height, WIDTH) or previous.shape != (height, WIDTH):
        raise ValueError(f"pixels must be {height} x {WIDTH}")
    if prior.shape != (height // 2, BLOCK_COLUMNS):
        raise ValueError(f"prior must be {height // 2} x {BLOCK_COLUMNS}")
    return current, previous, prior


def run_frame(current, previous, prior, cfg=None):
    """Posterior field (H/2 x 960 blocks) of one frame, computed copy by copy.

    ``current`` and ``previous`` are H x 1920 pixels, ``prior`` the
    H/2 x 960 prior blocks and ``cfg`` a :class:`Config` (reset values if
    omitted).  Each copy builds its ring from its own sources and its
    neighbours' exchange entries and runs on its 512-column window; the top
    joins the half-blocks of each pair of rows.
    """
    cfg = cfg or Config()
    current, previous, prior = _frame_arrays(current, previous, prior, cfg)
    parts = []
    for copy in range(COPIES):
        ring = copy_ring(prior, copy, cfg.height)
        parts.append(run_copy(window(current, copy), window(previous, copy), ring, cfg))
    u, v, code = (np.concatenate([part[n] for part in parts], axis=1) for n in range(3))
    return pack(*pipeline.merge_rows(u, v, code))


def global_view(current, previous, prior, cfg=None):
    """Every unit's results over the whole image at once.

    The image is extended by 16 repeated edge columns on each side and the
    prediction field by 8 empty blocks, so extended column ``x + 16`` is
    image column ``x``.  Returns ``(units, field)``: the dict of
    :func:`strip` over H x 1952 and the H/2 x 960 prediction field.
    """
    cfg = cfg or Config()
    current, previous, prior = _frame_arrays(current, previous, prior, cfg)
    columns = np.clip(np.arange(-HALO, WIDTH + HALO), 0, WIDTH - 1)
    field = scatter(prior, cfg.height)
    border = np.full((field.shape[0], HALO_BLOCKS), EMPTY, dtype=np.int64)
    extended = np.concatenate([border, field, border], axis=1)
    return strip(current[:, columns], previous[:, columns], extended, cfg), field


def run_frame_global(current, previous, prior, cfg=None):
    """Posterior field as :func:`run_frame`, but computed over the whole image at once."""
    cfg = cfg or Config()
    units, _ = global_view(current, previous, prior, cfg)
    u, v, code = pipeline.half_blocks(units["u"], units["v"], units["code"])
    own = slice(HALO_BLOCKS, HALO_BLOCKS + BLOCK_COLUMNS)
    return pack(*pipeline.merge_rows(u[:, own], v[:, own], code[:, own]))
