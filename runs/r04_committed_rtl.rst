r04: both levels on the committed RTL
=====================================

Both levels were built from a clean tree at 6af6a64, a commit with
every unit of the partition and the top in the repository, with the flow
of r03 and the regions for relays and scan hops at the top.

========================================  ===========  ===========
figure                                    partition    top
========================================  ===========  ===========
cells (synthesis)                         60,086       11,171
registers                                 17,788       4,592
cell area, synthesis                      9,359 um2    1,736 um2
outline                                   194.4 x      820.8 x
                                          203.9 um     314.0 um
utilization                               50.7%
SLVT share of placed cells                4.9%         14.4%
WNS after design-rule repair              -172.9 ps    -92.0 ps
WNS after setup repair                    -71.5 ps     +119.9 ps
TNS after setup repair                    -3,344 ps    0
placed cell area                          11,213 um2   3,170 um2
========================================  ===========  ===========

The target check passes at the top and misses one target in the partition,
the outline's 1.05 against about 1.6, for the reason given in r01: at 52%
the area of 60,000 cells makes the partition as wide as it is tall.

Partition paths
---------------

126 endpoints miss after setup repair. By unit:

====================================================  =====  ========
endpoints                                             count  worst
====================================================  =====  ========
``u_tensor``, products into the column sums           48     -64.4 ps
``u_solve`` and ``u_kalman``, multiplier stages       32     -59.5 ps
``u_ring.gate_row`` and ``u_ring.period``             16     -24.1 ps
``u_xl.u_buffer`` and ``u_xr.u_buffer``, from         16     -71.5 ps
``strip_index``
``u_frontend`` smoothing and ``iy5``                  5      -50.8 ps
``u_bilinear.upper``                                  5      -49.9 ps
``u_scatter.e2_column``, from ``strip_index``         4      -18.3 ps
====================================================  =====  ========

The tensor's column register takes the sum of five registered products in
one cycle; synthesis built it as a tree of full adders closed by a ripple of
twelve carries, 64 ps too long at SS. ``strip_index`` still reaches the
exchange buffers' open flags without a register at its pin. The multiplier
stages of the solve and the Kalman update keep the first partial-product
stage and the conversion from the short float in one cycle.

Top
---

Setup repair closes the top; its last miss before repair was the posterior
merge's ready flag for copy 0, fed from the copy's ``post_valid`` pin. The
hold figure is still the clock multiplexer's inferred gating check of r03.

Scatter queue depth
-------------------

The partition was also synthesized with ``SCATTER_QUEUE_DEPTH`` at 8 and 32,
on the RTL of r03 with the default changed in a scratch copy, because the
partition does not pass the parameter down from its top. It moves the cell
count far less than the gap to the plan:

=====  =======  =========  ==========
depth  cells    registers  area (um2)
=====  =======  =========  ==========
8      56,902   17,163     17,347
16     59,951   17,788     17,788
32     66,198   19,421     18,771
=====  =======  =========  ==========

Not run: clock tree, routing, hold repair and the other corners.
