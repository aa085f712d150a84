Arithmetic and data formats
===========================

This chapter defines every value that reaches an output, bit for bit. The
reference model (``model/ofe_model``) implements it, the RTL must match it, and
the testbench compares the posterior stream against the model's files. Where a
value is not used by any output the chapter says so, and the RTL may compute it
in any way.

Frame geometry
--------------

The image is W = 1920 columns by H rows, where H is the frame height register
(even, 8 to 1080). Pixels ``p(x, y)`` are unsigned 8-bit values. The prior and
posterior fields have 960 by H/2 blocks of 2x2 pixels. Block ``(bx, by)`` covers
pixels ``2bx`` and ``2bx + 1`` of rows ``2by`` and ``2by + 1``.

Copy ``k`` (0 to 3) owns image columns ``480k`` to ``480k + 479``. Its window
has 512 columns, window column ``x`` being image column ``480k - 16 + x``.
Window columns that fall outside the image repeat the nearest edge column, so
the window is filled with real pixels in every copy. Own columns are window
columns 16 to 495. Window block ``b`` (0 to 255) covers window columns ``2b``
and ``2b + 1``, so it is image block ``240k - 8 + b``.

Row clamp
  ``clampy(y) = min(max(y, 0), H - 1)``. Every vertical access to pixels,
  gradients or previous-frame rows goes through it, in the RTL and in the model.

Saturation
  ``sat8`` limits a value to -128 to 127 and ``sat12`` to -2048 to 2047.

Block format
------------

A block is 32 bits.

=========  ======  ============================================================
bits       field   meaning
=========  ======  ============================================================
11:0       u       horizontal motion, signed, in 1/64 pixel
23:12      v       vertical motion, signed, in 1/64 pixel (positive is down)
31:24      code    logarithmic variance code; 0xFF marks an empty slot
=========  ======  ============================================================

The motion is forward: a point at ``(x, y)`` in the previous frame is at
``(x + u/64, y + v/64)`` in the current one.

Variance code ``c`` (0 to 254) stands for ``2^((c - 128)/8)`` square pixels. A
code of 0xFF never leaves the block as a result. A prior block with code 0xFF
is dropped at the input of the scatter, so it never takes part in arbitration
or exchange.

Short float
-----------

A short float has 19 bits: sign (bit 18), a 7-bit exponent ``e`` (bits 17:11)
with a bias of 63, and an 11-bit fraction ``f`` (bits 10:0) under a hidden one.
Its value is ``(-1)^s * 2^(e - 63) * (1 + f/2048)``. The encoding with ``e = 0``
and ``f = 0`` is zero, with either sign; every other encoding with ``e = 0`` is
never produced, and an input with ``e = 0`` reads as zero. There are no
subnormals, infinities or NaNs.

Every operation computes the exact result and then rounds once:

* Round to nearest, ties to even, on the 11-bit fraction.
* A rounded magnitude below ``2^-62`` (exponent 1, the smallest normal) becomes
  zero with the result's sign (flush to zero). The test is made after rounding.
* A rounded magnitude above the largest value (``e = 127``, ``f = 2047``)
  saturates to that value with the result's sign.
* A zero result of an addition or subtraction is +0. A product or quotient of
  which an operand is zero is zero with the XOR of the signs.

The operations are:

==========================  ===================================================
operation                   definition
==========================  ===================================================
``sf(n)``                   a signed integer ``n`` converted, rounded as above
``add(a, b)``, ``sub``      ``a + b`` and ``a - b``
``mul(a, b)``               ``a * b``
``div(a, b)``               ``a / b``; ``b`` is never zero where it is used
``scale(a, k)``             ``a * 2^k`` (exponent change), saturating and flushing
``to_int(a)``               ``a`` rounded to the nearest integer, ties to even,
                            then saturated to the signed 12-bit range
==========================  ===================================================

Variance code conversion
~~~~~~~~~~~~~~~~~~~~~~~~

``var(c)`` converts a code to a short float with exponent ``63 + ((c - 128) >> 3)``
(arithmetic shift) and fraction ``M[c & 7]``::

    M = 0, 185, 387, 608, 848, 1110, 1396, 1708

``code(a)`` converts a short float back. For ``a`` zero or negative the code is 0.
Otherwise let ``j`` be the number of entries of ``T`` that are not greater than
the fraction of ``a``::

    T = 91, 284, 495, 726, 977, 1250, 1549, 1874

and the code is ``128 + 8 * (e - 63) + j``, limited to the range 0 to 254. The
tables are ``round(2048 * (2^(k/8) - 1))`` and ``round(2048 * (2^((2k - 1)/16) - 1))``,
so ``code`` picks the nearest code in the logarithm.

Scatter
-------

Each prior block ``(bx, by)`` with code ``c`` other than 0xFF is a source. Its
motion is saturated first: ``us = min(max(u, -512), 512)`` and
``vs = min(max(v, -384), 384)``, that is 8 columns and 6 rows. The saturated
values are what the block carries from then on, in the ring and on the
exchange links. The destination block is::

    dbx = bx + ((us + 64) >> 7)      (arithmetic shift: -4 to +4)
    dby = by + ((vs + 64) >> 7)      (-3 to +3)

A destination outside the field (``dbx`` outside 0 to 959 or ``dby`` outside 0
to H/2 - 1) is dropped. A destination slot keeps, of all sources that land on
it, the one that is first in this order:

1. larger ``|us| + |vs|``,
2. lower code,
3. lower source column ``bx``,
4. lower source row ``by``.

Two sources that tie on the first two keys and land on one slot differ in
``us`` (or ``vs``), so the source column (or row) follows from the
destination and the stored motion, ``bx = dbx - ((us + 64) >> 7)``. The order
is total, so the result does not depend on arrival order.

A slot that no source reaches is a hole. A hole reads as ``u = v = 0`` with
the code of the hole variance register.

Front end
---------

For gradient row ``y`` (``yg`` in the pipeline) and window column ``x``, with
``S = [1, 4, 6, 4, 1]`` and ``D = [-1, -2, 0, 2, 1]``::

    vs(x) = sum over j of S[j] * p(x, clampy(y + j - 2))         (0 to 4080)
    vd(x) = sum over j of D[j] * p(x, clampy(y + j - 2))         (-765 to 765)
    gx    = sum over i of D[i] * vs(x + i - 2)
    gy    = sum over i of S[i] * vd(x + i - 2)

``gx`` and ``gy`` are 128 times the derivative in grey levels per pixel. The
stored values are at half scale (one step is two grey levels), saturated to
signed 8 bits::

    Ix = sat8((gx + 128) >> 8)
    Iy = sat8((gy + 128) >> 8)

Window columns 0, 1, 510 and 511 lack horizontal taps. Their Ix, Iy and It
are not used by any output, and the RTL may give them any value.

Temporal difference
~~~~~~~~~~~~~~~~~~~

The prediction for pixel ``(x, y)`` is the block in the prediction field at
window block ``x >> 1`` and block row ``y >> 1`` (a hole reads as above, and
so does a window block outside the field). With its motion ``(up, vp)`` the
previous frame is sampled at ``x - up/64`` and ``y - vp/64``::

    xs = 64 * x - up           ys = 64 * y - vp
    x0 = xs >> 6, fx = xs & 63  y0 = ys >> 6, fy = ys & 63
    q(i, j) = prev(clampx(x0 + i), clampy(y0 + j))
    B  = (64 - fx) * (64 - fy) * q(0, 0) + fx * (64 - fy) * q(1, 0)
       + (64 - fx) * fy * q(0, 1) + fx * fy * q(1, 1)
    It = sat8((4096 * p(x, y) - B + 4096) >> 13)

``clampx`` limits a window column to 0 to 511. For every column that reaches
an output (14 to 497) the sample lies inside the window, because ``|up|`` is at
most 512. ``B`` is exact (20 bits), so It is rounded once.

Tensor
------

For output row ``y`` and window column ``x`` (16 to 495), over the gradient
rows ``clampy(y - 2)`` to ``clampy(y + 2)`` and columns ``x - 2`` to ``x + 2``
(25 terms, with a repeated row counted again)::

    Sxx = sum Ix * Ix     Sxy = sum Ix * Iy     Syy = sum Iy * Iy
    Sxt = sum Ix * It     Syt = sum Iy * It

The sums are exact integers (at most 409,600 in magnitude).

Solve
-----

All in short float, in this order::

    a   = mul(sf(Sxx), sf(Syy))
    b   = mul(sf(Sxy), sf(Sxy))
    det = sub(a, b)
    nu  = sub(mul(sf(Sxy), sf(Syt)), mul(sf(Syy), sf(Sxt)))
    nv  = sub(mul(sf(Sxy), sf(Sxt)), mul(sf(Sxx), sf(Syt)))

The measurement is taken when ``det`` is positive and not below the
determinant threshold register (a short float); otherwise the pixel is
unreliable. For a reliable pixel::

    du  = div(nu, det)                     (pixels)
    dv  = div(nv, det)
    r   = div(mul(N, add(sf(Sxx), sf(Syy))), det)

where ``N`` is the measurement noise register. ``r`` is the measurement
variance in square pixels.

Kalman update
-------------

With the prediction ``(up, vp, cp)`` of the pixel's block (as read for the
temporal difference, two rows earlier) and the process noise register ``Q``::

    p = add(var(cp), Q)

An unreliable pixel keeps the prediction: ``u = up``, ``v = vp``, and its
variance is ``p``. A reliable pixel::

    k  = div(p, add(p, r))
    u  = sat12(up + to_int(scale(mul(k, du), 6)))
    v  = sat12(vp + to_int(scale(mul(k, dv), 6)))
    pv = mul(k, r)

and its variance is ``pv``. The pixel's posterior code is ``code`` of its
variance.

Reduction
---------

Two horizontally adjacent posteriors (window columns ``2b`` and ``2b + 1``)
give a half-block, and the top joins the half-blocks of rows ``2by`` and
``2by + 1`` into the posterior block. Both steps use the same mean::

    u = (u0 + u1) >> 1          (arithmetic shift)
    v = (v0 + v1) >> 1
    code = (c0 + c1) >> 1

Only own columns give half-blocks: window blocks 8 to 247 of each copy, which
are the copy's 240 image blocks.
