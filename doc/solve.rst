Back half of the strip
======================

The back half turns the tensor stream into posterior words. ``ofe_solve``
computes the Lucas-Kanade increment and the measurement variance,
``ofe_kalman`` merges them with the prediction of the pixel's block, and
``ofe_reduce`` averages pairs of posteriors into half-blocks and queues the
words for the ``post_`` port. Every value is the one of :doc:`arithmetic`,
bit for bit.

The back half never stalls. Each unit has a fixed latency, and a valid bit
travels with the data through a reset flop in every stage, while the data
registers have no reset and no enable. The window column ``x`` and the
``first`` and ``last`` flags go along in plain delay lines. Cycle numbers
below count from the tensor stream at the input of ``ofe_solve`` (cycle 0).

Short-float units
-----------------

All units round through ``ofe_sf_pack``, which takes a sign, an unbounded
exponent and a 12-bit significand with its round and sticky bits, rounds to
nearest even and then flushes or saturates on the rounded exponent.

====================  ========  =========================================================
module                latency   stages
====================  ========  =========================================================
``ofe_sf_from_int``   2         magnitude and leading zeros; normalize, round
``ofe_sf_mul``        3         two 12 by 6 products; their sum; normalize by one
                                place, round
``ofe_sf_add``        4         order by magnitude; align with guard, round and sticky
                                bits and add; leading zeros and normalize; round
``ofe_sf_div``        8         first quotient bit and exponent; six stages of two
                                restoring steps; round with the remainder as sticky
``ofe_sf_to_int``     2         shift to the binary point; round to even and saturate
``ofe_var_to_sf``     0         variance code to short float, a table of eight fractions
``ofe_sf_to_code``    0         short float to variance code, eight threshold compares
====================  ========  =========================================================

``ofe_sf_add`` subtracts when its parameter ``SUBTRACT`` is 1. An exact zero
sum is +0, and a flushed sum keeps the sign of the larger operand.

The divider doubles the dividend when its significand is below the
divisor's, so the quotient lies in [1, 2) and its first bit is always one.
Twelve more restoring steps give eleven fraction bits and the round bit, and
a nonzero remainder is the sticky bit. The quotient of two short floats can
never be a tie, so the sticky bit only decides between exact and inexact
results. A zero divisor saturates with the sign of the quotient, as in the
model. It occurs only for pixels that fail the determinant test, whose
quotients are not used.

``ofe_sf_to_int`` has a parameter ``SCALE`` that is added to the exponent
before the conversion, so ``to_int(scale(a, 6))`` is one unit. The result is
the same as scaling first, because a positive scale never flushes, and a
scale that saturates gives an exponent of 74 or more, which the conversion
saturates as well.

Solve
-----

=====  =================================================================
cycle  values
=====  =================================================================
2      the five sums as short floats
5      the six products of the determinant and the numerators
6      ``add(sf(Sxx), sf(Syy))``
9      ``det``, ``nu``, ``nv`` and ``mul(N, add(sf(Sxx), sf(Syy)))``;
       determinant test
17     ``du``, ``dv`` and ``r``; outputs
=====  =================================================================

A pixel is reliable when ``det`` is positive and, unless the threshold is
zero or negative, its exponent and fraction are not below the threshold's.
The three divisions run for every pixel.

Kalman update
-------------

``ofe_kalman`` reads the prediction word at its input (cycle 17) and keeps
the rest of the update relative to that point.

=====  =================================================================
cycle  values
=====  =================================================================
17     block ``(x >> 1) & 3`` of the head word; hole rule
18     resolved prediction ``up``, ``vp``, ``cp``
22     ``p = add(var(cp), Q)`` and its code
26     ``add(p, r)``
34     gain ``k = div(p, add(p, r))``
37     ``mul(k, du)``, ``mul(k, dv)``, ``pv = mul(k, r)``; code of the
       variance, ``pv`` or ``p``
39     increments ``to_int(scale(mul(k, d), 6))``
40     ``u``, ``v`` and code; outputs
=====  =================================================================

An unreliable pixel gives ``up``, ``vp`` and the code of ``p``. The code of
``p`` is taken at cycle 22 and delayed as eight bits. The latency of
``ofe_kalman`` is 23 cycles.

The prediction words arrive on the ``kal_`` stream and are taken whenever
the FIFO has room. The head word serves the eight columns of its group and is
popped with the column whose ``x[2:0]`` is 7, so the unit relies on the tensor
stream carrying every column of a row in order.

Reduction
---------

``ofe_reduce`` holds the even column of each pair and, with the odd column,
forms the half-block of window block ``x >> 1``. Only window blocks 8 to 247
(columns 16 to 495) give half-blocks. Slots 0 to 2 of a word wait in a
96-bit register and the word enters the FIFO with its slot 3, one cycle after
column ``8g + 7`` arrives, at cycle 41. The word must not enter earlier,
because its claim is issued only with its last column, and a word started
while the FIFO is full would overwrite the word at its head.

``post_sof`` marks the first word committed after a pixel with ``first``, and
``post_eol`` the word of group 61 (word 59 of the row). ``last`` comes with
column 511, sixteen columns after the frame's last word was committed.
``frame_done`` is a one-cycle pulse in the cycle after that word leaves on
the ``post_`` port, or in the cycle after ``last`` arrives when the word has
already left.

FIFOs and claims
----------------

Both FIFOs keep their entries in ``ofe_word_store``, which writes an entry
through its own clock gate (``ofe_clock_gate``, test enable on ``scan_en``)
and reads the head through a multiplexer. The claim counters follow the rules
of :doc:`microarchitecture`.

==============  =======================================================  ====================================
FIFO            counter                                                  ``avail`` (registered)
==============  =======================================================  ====================================
prediction      words not yet claimed: up on a push, down on a claim      counter after this cycle is nonzero
posterior       free entries not yet claimed: up on a pop, down on a      counter after this cycle is nonzero
                claim; a commit fills an entry that was claimed
==============  =======================================================  ====================================

The depths are the parameters ``DEPTH`` of ``ofe_kalman`` (8) and
``ofe_reduce`` (10). In :doc:`frontend` the tensor of column ``x`` leaves
``ofe_tensor`` ten cycles after column ``x + 4`` issues. A prediction word
is claimed with column ``8g`` and popped when column ``8g + 7`` reaches
``ofe_kalman``, 38 cycles later without stalls, so at most five claimed words
are in the FIFO, and three entries are left for words that the ring sends
ahead. A posterior word is claimed with column ``8g + 7`` and committed 55
cycles later, so at most seven words are in flight, and the depth of 10 is
those seven, the two that the rule asks for and one for the claim flop. A
front half with a longer latency needs ``DEPTH`` raised by one for every eight
cycles.

Ports
-----

The short-float units share one pattern.

=============  =====  =====  ==================================================
port           dir    width  description
=============  =====  =====  ==================================================
``clk``        in     1
``rst_n``      in     1      synchronous reset of the valid bits, active low
``in_valid``   in     1
``in_a``       in     19     first operand (``in_value``: 20-bit integer for
                             ``ofe_sf_from_int``, short float for
                             ``ofe_sf_to_int``)
``in_b``       in     19     second operand (binary units only)
``out_valid``  out    1      ``in_valid`` delayed by the latency
``out_value``  out    19     result (12-bit integer for ``ofe_sf_to_int``)
=============  =====  =====  ==================================================

``ofe_solve`` (latency 17)

==========================  =====  =====  =========================================
port                        dir    width  description
==========================  =====  =====  =========================================
``clk``, ``rst_n``          in     1
``in_valid``                in     1      tensor stream
``in_sxx`` to ``in_syt``    in     20     ``Sxx``, ``Sxy``, ``Syy``, ``Sxt``,
                                          ``Syt``, two's complement
``in_x``                    in     9      window column
``in_first``                in     1      column 0 of row 0
``in_last``                 in     1      column 511 of row H - 1
``cfg_det_threshold``       in     19
``cfg_meas_noise``          in     19
``out_valid``               out    1
``out_du``, ``out_dv``      out    19     increment in pixels
``out_r``                   out    19     measurement variance
``out_reliable``            out    1      determinant test passed
``out_x``                   out    9      ``in_x`` delayed
``out_first``               out    1      ``in_first`` delayed
``out_last``                out    1      ``in_last`` delayed
==========================  =====  =====  =========================================

``ofe_kalman`` (latency 23)

======================  =====  =====  =========================================
port                    dir    width  description
======================  =====  =====  =========================================
``clk``, ``rst_n``      in     1
``scan_en``             in     1      test enable of the FIFO clock gates
``in_*``                in            the outputs of ``ofe_solve``
``kal_data``            in     128    prediction word, four blocks
``kal_valid``           in     1
``kal_ready``           out    1      the FIFO has room
``kal_claim``           in     1
``kal_avail``           out    1      a word not yet claimed (a flop)
``cfg_process_noise``   in     19
``cfg_hole_var``        in     8
``out_valid``           out    1
``out_u``, ``out_v``    out    12     posterior motion, 1/64 pixel
``out_code``            out    8      posterior variance code
``out_x``               out    9      ``in_x`` delayed
``out_first``           out    1      ``in_first`` delayed
``out_last``            out    1      ``in_last`` delayed
======================  =====  =====  =========================================

``ofe_reduce``

======================  =====  =====  =========================================
port                    dir    width  description
======================  =====  =====  =========================================
``clk``, ``rst_n``      in     1
``scan_en``             in     1      test enable of the clock gates
``in_*``                in            the outputs of ``ofe_kalman``
``out_claim``           in     1
``out_avail``           out    1      a free entry not yet claimed (a flop)
``post_data``           out    128    four half-blocks, block ``4i + m`` in
                                      bits ``32m + 31`` to ``32m``
``post_valid``          out    1      the FIFO holds a word
``post_ready``          in     1
``post_sof``            out    1      first word of a frame
``post_eol``            out    1      word 59 of a row
``frame_done``          out    1      one-cycle pulse after the frame's last
                                      word
======================  =====  =====  =========================================

``post_data``, ``post_valid``, ``post_sof`` and ``post_eol`` come from an
output stage of one word after the FIFO, so they leave flops and reach the
partition pins without logic. The stage takes the FIFO head whenever it is
empty or its word leaves in the same cycle, which keeps one word a cycle
under a steady ``post_ready``. A word taken into the stage frees its FIFO
entry for the claim counter, so the stage adds one word of room and the
depth rule is unchanged.

Unit benches
------------

``tests/units/solve/run.sh`` writes vectors from the reference model into
``build/units_solve`` and runs two benches. It exits non-zero on any
mismatch, on a vector that was never checked and on a missing file.

==================  ===================================================================
bench               content
==================  ===================================================================
``tb_sf_units``     every short-float unit on 240,000 operand pairs: random encodings,
                    near exponents for cancellation, equal magnitudes and neighbours,
                    exponent extremes, the integer range with ties, and short fractions
``tb_chain``        ``ofe_solve``, ``ofe_kalman`` and ``ofe_reduce`` together against
                    the model's ``solve``, ``kalman`` and ``half_blocks`` on twelve
                    frames of random sums and predictions with holes, with an issue
                    gate that obeys both ``avail`` outputs, gaps on the ``kal_``
                    stream and long backpressure on the ``post_`` port
==================  ===================================================================

The chain bench first runs 700 cycles unchecked and resets the units in
mid-traffic, checks the control outputs in and after the reset, and then
runs the checked frames, so data registers without reset carry stale values
into it. The clock gates need a model of the library's gate cell, which the
bench folder keeps as ``ICGx1_ASAP7_75t_R.v``.

Both benches pass in both simulators, with every unit checked on all vectors
and 28,672 pixels, 3,360 posterior words and twelve frame ends in the chain.
A rounding made to break ties upward fails the short-float bench.

Size
----

A trial synthesis of the three units alone at the SS corner, with a 943 ps
clock, the three threshold-voltage libraries and no wires, gave the figures
below. They are estimates.

==============  =======  =========
unit            cells    registers
==============  =======  =========
``ofe_solve``   10,841   1,975
``ofe_kalman``  10,005   3,771
``ofe_reduce``  2,440    1,452
==============  =======  =========

The arithmetic alone (ten multipliers, six adders, four dividers, five
conversions and two roundings to integer) takes about 16,000 of these cells,
and the delay lines and FIFOs most of the rest.
