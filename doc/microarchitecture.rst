Strip microarchitecture
=======================

The partition is one in-order pipeline with a single issue point. A pixel
(one window column of one row pass) issues when everything it will need is
known to be there; from issue on it moves through a fixed-latency pipeline
that never stalls. So every stall of the partition is a cycle in which no
pixel issues, and the stages after issue need no backpressure.

Row passes
----------

A frame of height H has H + 4 row passes, ``yin`` from 0 to H + 3, each of the
512 window columns in order. Pass ``yin`` writes current row ``yin`` into the
line buffer (rows H and above repeat row H - 1), computes gradient row
``yg = yin - 2`` and tensor and output row ``yt = yin - 4``. Gradients with
``yg`` below 0 and outputs with ``yt`` below 0 are not made. Stream rows 0 to 5
only fill the previous-frame window; stream row ``yin + 6`` carries the current
row of pass ``yin`` (for ``yin`` below H).

Units
-----

====================  ==============================================================
module                function
====================  ==============================================================
``ofe_strip``         ports and their registers, reset distribution, unit wiring
``ofe_strip_ctrl``    frame and row-pass counters, issue gate, flush
``ofe_linebuf``       line buffer 0 and 1 (four image rows and four gradient rows)
``ofe_frontend``      5-tap smoothing and derivative kernels, stored gradient format
``ofe_prevwin``       previous window 0 and 1, row write buffer, look-ahead fetch
``ofe_bilinear``      bilinear sample and temporal difference
``ofe_tensor``        products and 5x5 sums
``ofe_sf_*``          short-float conversion, add, multiply, divide, to integer
``ofe_solve``         Lucas-Kanade increment, determinant test, measurement variance
``ofe_kalman``        Kalman update, variance code conversion
``ofe_reduce``        half-blocks, posterior word FIFO, ``post_`` port
``ofe_scatter``       prior walks, saturation, destinations, own queue
``ofe_xlink``         one exchange link: send side and receive buffer with credits
``ofe_ring``          prediction ring 0 and 1: access pipeline, merge, bypass, clear pointer, admission
====================  ==============================================================

Memory instances keep these names, since the floorplan finds them by query:
``u_linebuf/u_mem0`` and ``u_mem1``, ``u_prevwin/u_mem0`` and ``u_mem1``,
``u_ring/u_mem0`` and ``u_mem1``, each an ``ofe_sram_256x128`` whose
``fakeram_256x128`` is ``u_ram``.

Interfaces inside the partition
-------------------------------

Prediction streams
  ``ofe_ring`` delivers two streams of ring words (four blocks, 128 bits),
  each with ``valid`` and ``ready``:

  * ``warp_*``: for each gradient row ``yg`` from 0 to H - 1, the 64 words of
    block row ``yg >> 1`` in order. Each block row is thus sent twice.
  * ``kal_*``: for each output row ``yt`` from 0 to H - 1, the 64 words of
    block row ``yt >> 1``. After the second sending of a word the ring clears it.

  A hole is delivered as it is stored (code 0xFF); the consumer applies the
  hole rule. The ring sends warp row ``n`` only once period ``n`` may start
  (see the ring schedule), so the warp stream is where the scatter stalls the
  pipeline.

Tensor to solve
  ``ofe_tensor`` gives, for every column of every output row, a valid strobe,
  the five sums (20 bits, two's complement), the window column ``x`` (9 bits),
  ``first`` (column 0 of row 0) and ``last`` (column 511 of row H - 1). The
  stream has no ready: it follows issue at a fixed latency.

Claims
  The issue gate reserves what the pipeline will need later:

  * ``kal_claim``: issued with column 0, 8, 16 and so on of a pass whose ``yt``
    lies in the frame. ``ofe_kalman`` keeps a local FIFO of prediction words,
    and ``kal_avail`` (registered) is high while it holds at least one word
    not yet claimed.
  * ``out_claim``: issued with the last column of each 8-column group of own
    columns (23, 31 and so on to 495) of a pass whose ``yt`` lies in the
    frame. ``ofe_reduce`` keeps the posterior word FIFO, and ``out_avail``
    (registered) is high while it has at least one free entry not yet claimed.

  Claims are at least eight cycles apart, so a registered ``avail`` that has
  seen claims up to the previous cycle is never stale for the next claim.

Ring initialization
  After a core reset ``ofe_ring`` writes every word empty (256 cycles, both
  memories at once) and holds ``ring_busy`` high meanwhile. ``pix_ready`` and
  ``prior_ready`` stay low while ``ring_busy`` is high.
