"""Per-pixel units of the strip pipeline.

Every function works on whole arrays of shape (H, C), C columns of a window
(512 for a copy), rows 0 to H - 1.  Values are numpy int64 arrays.
"""

import numpy as np

from . import sf
from .blocks import clampy, sat8, sat12

SMOOTH = (1, 4, 6, 4, 1)
DERIVE = (-1, -2, 0, 2, 1)


def _row_taps(pixels, height, taps):
    rows = np.arange(height)
    total = np.zeros(pixels.shape, dtype=np.int64)
    for j, tap in enumerate(taps):
        if tap:
            total += tap * pixels[clampy(rows + j - 2, height)]
    return total


def _column_taps(values, taps):
    # columns without all five taps are left at zero
    total = np.zeros(values.shape, dtype=np.int64)
    columns = values.shape[1]
    for i, tap in enumerate(taps):
        if tap:
            total[:, 2:columns - 2] += tap * values[:, i:columns - 4 + i]
    return total


def gradients(pixels):
    """Stored gradients of current-frame pixels.

    ``pixels`` is H x C (grey levels, 0 to 255).  Returns ``(ix, iy, gx, gy)``:
    ``gx`` and ``gy`` are 128 times the derivative, ``ix`` and ``iy`` the
    stored signed 8-bit values at half scale.  Row ``y`` is gradient row
    ``yg = y``.  The two columns at each side have no horizontal taps and are
    zero here; the RTL may give them any value.
    """
    pixels = np.asarray(pixels, dtype=np.int64)
    height = pixels.shape[0]
    smooth = _row_taps(pixels, height, SMOOTH)
    derive = _row_taps(pixels, height, DERIVE)
    gx = _column_taps(smooth, DERIVE)
    gy = _column_taps(derive, SMOOTH)
    return sat8((gx + 128) >> 8), sat8((gy + 128) >> 8), gx, gy


def gradient_row(pixels, y):
    """Stored ``(ix, iy)`` of gradient row ``y`` alone, from the H x C pixels of a window."""
    pixels = np.asarray(pixels, dtype=np.int64)
    rows = clampy(y + np.arange(-2, 3), pixels.shape[0])
    ix, iy, _, _ = gradients(pixels[rows])
    # the five rows are already clamped, so row 2 of the slice is row y
    return ix[2], iy[2]


def expand(block_values):
    """Per-pixel view (H x 2B) of per-block values (H/2 x B)."""
    return np.repeat(np.repeat(np.asarray(block_values), 2, axis=0), 2, axis=1)


def temporal(current, previous, up, vp):
    """Temporal difference It of every pixel.

    ``current`` and ``previous`` are H x C pixels of the same window,
    ``up`` and ``vp`` the predicted motion of each pixel's block (H x C,
    1/64 pixel, already resolved for holes).  The previous frame is sampled
    bilinearly at ``(x - up/64, y - vp/64)``; rows are clamped to the frame
    and columns to the window.  Returns ``(it, b)``: the stored signed 8-bit
    It and the exact bilinear sum ``b`` (4096 times the sample).
    """
    current = np.asarray(current, dtype=np.int64)
    previous = np.asarray(previous, dtype=np.int64)
    height, columns = current.shape
    x = np.arange(columns)[None, :]
    y = np.arange(height)[:, None]
    xs = 64 * x - up
    ys = 64 * y - vp
    x0 = xs >> 6
    fx = xs & 63
    y0 = ys >> 6
    fy = ys & 63

    left = np.clip(x0, 0, columns - 1)
    right = np.clip(x0 + 1, 0, columns - 1)
    top = clampy(y0, height)
    bottom = clampy(y0 + 1, height)
    b = ((64 - fx) * (64 - fy) * previous[top, left]
         + fx * (64 - fy) * previous[top, right]
         + (64 - fx) * fy * previous[bottom, left]
         + fx * fy * previous[bottom, right])
    return sat8((4096 * current - b + 4096) >> 13), b


def tensor_sums(ix, iy, it):
    """Structure tensor sums of every output row.

    Inputs are the stored gradients (H x C).  Output row ``y`` sums gradient
    rows ``clampy(y - 2)`` to ``clampy(y + 2)`` and columns ``x - 2`` to
    ``x + 2``.  Returns ``(sxx, sxy, syy, sxt, syt)``, exact integers; only
    columns 16 to C - 17 are defined (columns without all five neighbours
    are zero here).
    """
    ix = np.asarray(ix, dtype=np.int64)
    iy = np.asarray(iy, dtype=np.int64)
    it = np.asarray(it, dtype=np.int64)
    ones = (1, 1, 1, 1, 1)
    height = ix.shape[0]
    products = (ix * ix, ix * iy, iy * iy, ix * it, iy * it)
    return tuple(_column_taps(_row_taps(product, height, ones), ones) for product in products)


def solve(sxx, sxy, syy, sxt, syt, det_threshold, meas_noise):
    """Lucas-Kanade increment in short float.

    Inputs are tensor sums (integer arrays) and the two registers (19-bit
    short floats).  Returns a dict of arrays: ``det``, ``nu``, ``nv``,
    ``du``, ``dv`` and ``r`` as short-float encodings and ``reliable`` as
    bool.  ``du``, ``dv`` and ``r`` are only meaningful where reliable.
    """
    fxx = sf.sf(np.asarray(sxx, dtype=np.int64))
    fxy = sf.sf(np.asarray(sxy, dtype=np.int64))
    fyy = sf.sf(np.asarray(syy, dtype=np.int64))
    fxt = sf.sf(np.asarray(sxt, dtype=np.int64))
    fyt = sf.sf(np.asarray(syt, dtype=np.int64))

    a = sf.mul(fxx, fyy)
    b = sf.mul(fxy, fxy)
    det = sf.sub(a, b)
    nu = sf.sub(sf.mul(fxy, fyt), sf.mul(fyy, fxt))
    nv = sf.sub(sf.mul(fxy, fxt), sf.mul(fxx, fyt))

    det_value = sf.to_float(det)
    reliable = (det_value > 0) & (det_value >= sf.to_float(np.asarray(det_threshold, dtype=np.int64)))

    # an unreliable pixel may have det = 0; divide by one there, the result is discarded
    divisor = np.where(reliable, det, sf.ONE)
    du = sf.div(nu, divisor)
    dv = sf.div(nv, divisor)
    r = sf.div(sf.mul(np.asarray(meas_noise, dtype=np.int64), sf.add(fxx, fyy)), divisor)
    return {"det": det, "nu": nu, "nv": nv, "du": du, "dv": dv, "r": r, "reliable": reliable}


def kalman(up, vp, cp, reliable, du, dv, r, process_noise):
    """Kalman update of every pixel.

    ``up``, ``vp``, ``cp`` are the resolved prediction of the pixel's block,
    the rest as from :func:`solve`, and ``process_noise`` the register.
    Returns ``(u, v, code, variance)``: posterior motion in 1/64 pixel,
    its code and the variance as a short float.
    """
    up = np.asarray(up, dtype=np.int64)
    vp = np.asarray(vp, dtype=np.int64)
    p = sf.add(sf.var(np.asarray(cp, dtype=np.int64)), np.asarray(process_noise, dtype=np.int64))
    k = sf.div(p, sf.add(p, r))
    u = sat12(up + sf.to_int(sf.scale(sf.mul(k, du), 6)))
    v = sat12(vp + sf.to_int(sf.scale(sf.mul(k, dv), 6)))
    variance = np.where(reliable, sf.mul(k, r), p)
    return np.where(reliable, u, up), np.where(reliable, v, vp), sf.code(variance), variance


def mean_pairs(first, second):
    """The reduction mean ``(first + second) >> 1``."""
    return (np.asarray(first, dtype=np.int64) + np.asarray(second, dtype=np.int64)) >> 1


def half_blocks(u, v, code):
    """Half-blocks (H x C/2) of horizontally adjacent posteriors (H x C)."""
    return (mean_pairs(u[:, 0::2], u[:, 1::2]),
            mean_pairs(v[:, 0::2], v[:, 1::2]),
            mean_pairs(code[:, 0::2], code[:, 1::2]))


def merge_rows(u, v, code):
    """Posterior blocks (H/2 x B) from half-blocks (H x B): rows 2by and 2by + 1."""
    return (mean_pairs(u[0::2], u[1::2]),
            mean_pairs(v[0::2], v[1::2]),
            mean_pairs(code[0::2], code[1::2]))
