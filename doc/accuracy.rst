Gradient store accuracy
=======================

A gradient row keeps Ix, Iy and It as signed 8-bit values at half scale, one
step being two grey levels (:doc:`arithmetic`). This chapter gives what that
store costs against a 9-bit store at full scale, which holds the whole range
of It, on the workload scene at 1920x1080.

Method
------

The figures come from ``model/accuracy.py``, run from the top of the
repository as ``python3 model/accuracy.py``. It takes about 7 minutes and
1.2 GB. The scene is the workload's (textured background in translation,
rotation and zoom with 27 moving discs) at 1080 rows.

The 9-bit store is computed from the same exact sums as the 8-bit one::

    Ix = sat9((gx + 64) >> 7)
    Iy = sat9((gy + 64) >> 7)
    It = sat9((4096 * p(x, y) - B + 2048) >> 12)

where ``sat9`` limits a value to -256 to 255. The doubled values raise the
tensor sums by 4 and the determinant by 16, so the 9-bit run uses a
determinant threshold of 16 times the register (16384) and a measurement
noise of 4 times the register (2.0). Both stores then select pixels and
weight measurements alike, and everything after the store is the model's
arithmetic with the reset register values. The script checks that its
8-bit path gives the model's posterior bit for bit.

Two priors are used. The first is the true motion of the previous frame
pair with code 80, after which each store carries its own posterior as the
next prior for three frames. The second is the true motion offset by
(0.5, -0.3) pixels, for one frame, and shows how far one measurement
corrects a prediction.

The error is the endpoint error of each posterior block against the true
motion of the block (the mean over its four pixels), in pixels. It is
averaged over all blocks and over the measured blocks, which have at least
one reliable pixel.

Results
-------

=================  ======  =======  =====  =====  ========  =====  ======  =========
store              prior   density  holes  all    measured  hole   > 1 px  It over
=================  ======  =======  =====  =====  ========  =====  ======  =========
8-bit half scale   true 0  49.7%    0.8%   0.075  0.120     2.829  1.3%    0
8-bit half scale   true 1  49.6%    1.8%   0.139  0.216     2.503  3.0%    0
8-bit half scale   true 2  49.4%    2.8%   0.216  0.330     2.517  5.2%    0
8-bit half scale   offset  49.7%    0.8%   0.441  0.313     2.774  1.4%    0
9-bit full scale   true 0  48.1%    0.8%   0.079  0.130     2.877  1.3%    128
9-bit full scale   true 1  48.0%    1.9%   0.149  0.239     2.551  3.1%    127
9-bit full scale   true 2  47.9%    3.0%   0.230  0.362     2.530  5.5%    123
9-bit full scale   offset  48.1%    0.8%   0.442  0.306     2.813  1.4%    143
=================  ======  =======  =====  =====  ========  =====  ======  =========

Density is the share of reliable pixels and holes the share of prediction
blocks that no source reached. The error columns give the mean over all
blocks, over the measured blocks and over the blocks predicted by a hole.
The column ``> 1 px`` is the share of blocks with an error above one pixel.
``It over`` counts the pixels of the frame whose It, at the store's scale,
lies outside -128 to 127, so an 8-bit store at that scale would saturate it.

The half-scale store costs no measurable accuracy on this scene. Its errors
lie between 10% below and about 2% above those of the 9-bit store, and it marks
about 1.6 points more pixels reliable. The 9-bit store needs its ninth bit at
about 130 of the 2.07 million pixels of a frame, and the half-scale store
saturates none.

With either store the mean error grows by about 0.07 pixels a frame, and
the shares of holes and of blocks in error by more than a pixel grow with
it. Blocks predicted by a hole keep an error of about 2.5 pixels, because a
hole predicts zero motion and one measurement does not recover a motion of
several pixels. Such a block is then scattered to the wrong place in the
next frame.
