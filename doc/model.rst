Reference model
===============

The reference model is the Python 3 package ``model/ofe_model``. It needs
only numpy, and it implements :doc:`arithmetic` bit for bit. It computes a
frame the way the block does, copy by copy on 512-column windows, with each
copy's prediction ring built from its own sources and its neighbours'
exchange entries. A 1920x1080 frame takes about 13 seconds.

========================  ===================================================
module                    contents
========================  ===================================================
``sf``                    short float: ``sf``, ``add``, ``sub``, ``mul``,
                          ``div``, ``scale``, ``to_int``, ``var``, ``code``,
                          ``encode``, ``decode``, ``to_fraction``
``blocks``                block format, register set (``Config``), windows
``scatter``               saturation, destinations, arbitration, exchange
                          entries and each copy's ring
``pipeline``              gradients, temporal difference, tensor sums, solve,
                          Kalman update, reduction
``frame``                 ``run_frame``, ``run_copy``, ``strip`` and the
                          whole-image ``global_view``
``stream``                stream beats and case files
``scene``                 synthetic scenes with known motion
========================  ===================================================

Every short-float operation takes plain Python ints or numpy integer arrays.
The int path rounds exact rationals, and the array path aligns operands in
64-bit integers with a sticky bit. The two are written independently and
agree on every test input.

Running the model
-----------------

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   from ofe_model import Config, run_frame, unpack

   cfg = Config(frame_height=64)
   posterior = run_frame(current, previous, prior, cfg)
   u, v, code = unpack(posterior)

``current`` and ``previous`` are H x 1920 arrays of pixels and ``prior`` is
an H/2 x 960 array of 32-bit blocks. ``Config`` holds the register values
and defaults to their reset values.

A unit test of the RTL calls the unit functions on one copy's window.
``window(image, k)`` gives the 512 columns of copy ``k`` and
``scatter.copy_ring(prior, k, H)`` its ring contents, in which an empty slot
is ``0xFF000000``. ``frame.strip`` then returns every intermediate value of
the window (stored gradients, It, predictions, tensor sums, the solve
results and the posterior of each pixel) as H x 512 arrays. The two columns
at each side of a window, which have no horizontal taps, are zero in the
model. Only the columns that :doc:`arithmetic` defines may be compared.

The self-tests are run as follows and exit non-zero on a failure.

.. code-block:: sh

   python3 model/test_sf.py
   python3 model/test_model.py

``test_sf.py`` checks worked values of every operation and compares the two
paths on 100,000 random operands, including zeros, flushes and saturation.
``test_model.py`` checks that the four copies give the same posterior as a
computation over the whole image, that arbitration does not depend on the
order of the sources, that sampled pixels match a direct scalar evaluation
of the formulas, and the stream layout.

Test cases
----------

``python3 model/gen_cases.py`` writes every case into ``tests/cases`` in the
format of :doc:`verification`. Names given on the command line select cases,
and ``--out DIR`` writes elsewhere. The output does not depend on the
machine, because every scene and field comes from fixed seeds. Each case
checks that it exercises what it is for and stops with an error otherwise.

Every case but ``stripes`` uses the reset register values except
FRAME_HEIGHT. Lanes that
the block ignores (the current lane of stream rows 0 to 5 and the previous
lane of rows H and above) carry random bytes, so a design that reads them
fails the comparison. The prior stream sets ``tuser`` and ``tlast`` as the
posterior stream does.

================  ====  ======  ==============================================
case              H     frames  purpose
================  ====  ======  ==============================================
``workload``      64    2       textured scene in translation, rotation and
                                zoom with moving discs; prior of frame 0 is
                                the true motion with code 80, prior of frame
                                1 the posterior of frame 0
``occlusion``     32    1       collisions decided at every tie-break level,
                                saturated far vectors, empty priors and holes
``scatter_word``  16    1       runs of sources in consecutive columns onto
                                one slot and onto one ring word
``exchange``      32    1       bursts within 12 blocks of each boundary at 6
                                rows down and 8 columns left or right
``downward``      64    2       uniform motion of 5.5 rows down
``edges``         16    1       vertical motion in the first and last block
                                rows, so fetches are clamped
``strong_edge``   32    1       190-level edges with a one-pixel miss, and
                                0 to 255 edges where It saturates
``vinteger``      32    1       v of 191, 192 and 193 (about 3 rows), so the
                                fetch rows alternate between blocks
``small``         8     1       one short frame for reset and register tests
``stripes``       16    1       vertical stripes with noise, and every
                                shadowed register off its reset value
                                (threshold 1, measurement noise 8, process
                                noise 256, hole code 0xC0)
``crossing``      16    1       bursts of 12 sources across each copy
                                boundary onto rows two apart of one memory
================  ====  ======  ==============================================

The workload reaches 40% reliable pixels in both frames. With the true
motion as prior, the mean endpoint error of the posterior blocks is 0.10
pixels in frame 0 and 0.19 pixels in frame 1.

Readings of the specification
-----------------------------

The model takes these readings where :doc:`arithmetic` leaves a choice.

* A sum that is exactly zero is +0. A nonzero sum that flushes keeps its
  sign. Neither reaches an output.
* ``div`` by zero saturates. The solve divides only where ``det`` is
  positive, so it never happens.
* ``scale`` of a zero returns it unchanged.
* A 190-level edge gives It of 95 at half scale, so It does not saturate on
  it. It saturates only where the current pixel is 255 and the bilinear sum
  is zero, and Ix and Iy never exceed 48 in magnitude.
