r05: the partition at 1.6 to 1, and the pipelined RTL
=====================================================

The partition's outline had been set by two stacked memories, their halos
and the bottom band, which made it 1.05 tall to 1 wide once the netlist grew
to 60,000 cells. The floorplan now sizes the outline from the netlist at
52% and 1.6 tall to 1 wide. The memory columns keep their places and
orientations and stand on the bottom band, so the added height lies above
them as one region of logic across the whole width. The top places its
copies from the partition's abstract and follows without a change of its
own.

Both levels were then rebuilt from a clean tree at c475f07, whose RTL
registers ``strip_index`` at its pin, pipelines the tensor's column sum and
the short-float multiplier, shortens the front end's smoothing sums and the
bilinear stage, registers the posterior outputs, passes
``SCATTER_QUEUE_DEPTH`` of 8 down from the partition and builds the clock
multiplexers of the top from kit cells.

Aspect ratio
------------

Both runs take the netlist of r04 (60,086 cells, commit 6af6a64), so that
only the outline differs.

================================  =================  =================
figure                            r04                outline at 1.6
================================  =================  =================
outline                           194.4 x 203.9 um   157.7 x 252.5 um
height over width                 1.05               1.60
utilization                       50.7%              50.5%
WNS at global placement           -172.9 ps          -140.5 ps
WNS after setup repair            -71.5 ps           -61.1 ps
TNS after setup repair            -3,344 ps          -932 ps
hold before repair                -8.6 ps            -7.0 ps
placed cell area                  11,213 um2         11,227 um2
================================  =================  =================

On the same netlist the outline at 1.6 gains 10 ps at the worst endpoint
and cuts the total negative slack after repair to less than a third.

Figures
-------

========================================  ===========  ===========
figure                                    partition    top
========================================  ===========  ===========
cells (synthesis)                         58,632       11,197
registers                                 18,082       4,592
cell area, synthesis                      9,229 um2    1,739 um2
outline                                   156.8 x      670.5 x
                                          251.1 um     361.3 um
height over width                         1.60
utilization                               50.7%
SLVT share of placed cells                3.9%         8.8%
WNS at global placement                   -36.9 ps     -43.5 ps
TNS at global placement                   -146 ps      -298 ps
WNS after design-rule repair              -36.9 ps     -140.5 ps
WNS after setup repair                    +22.0 ps     +52.6 ps
TNS after setup repair                    0            0
hold before repair                        -5.6 ps      -6.8 ps
placed cell area                          11,110 um2   3,165 um2
========================================  ===========  ===========

The target check passes every target at both levels, and the partition's
netlist after global placement is proved equal to its RTL. The top's
channels stay at 10.8 um and its strip below the copies at 108 um. The
top's hold figure no longer carries the clock multiplexer's inferred gating
check of r03 and r04.

Worst paths
-----------

==========  ==================================  ==================================  ======
level       from                                to                                  slack
==========  ==================================  ==================================  ======
partition   ``u_tensor.past1[16]``              ``u_tensor.tensor_sxy[17]``         -36.9
partition   ``u_solve.u_add_trace.value_4[2]``  ``u_solve.u_mul_noise.low_1[17]``   -12.8
top         ``scan_in[25]``                     ``u_scan_hop3.head[0]``             -43.5
top         ``u_scan_hop3.tail[6]``             ``scan_out[31]``                    -38.6
==========  ==================================  ==================================  ======

These are the slacks at global placement, before any repair. The tensor's
window sum adds the past columns through a chain of fourteen full adders,
and the first product stage of the solve's noise multiplier follows the
trace adder's output register. Setup repair closes both. At the top, the test pins keep half the period outside the block in
the functional mode, and the scan pins of copy 3 lie 500 um from the left
edge, so the head and tail hops of copy 3 run a long buffered wire in the
rest of the cycle. The design-rule repair buffers that wire further, to
-140.5 ps, and setup repair then brings every path to +52.6 ps or better.

After repair the partition's worst endpoint is the remainder of the solve's
divider, at +22.0 ps, and the top's the tail hop of copy 3 into
``scan_out[30]``, at +52.6 ps.

Flow checks
-----------

Every layout stage now stops on the faults below. Each was planted once in
a scratch copy of the tree, and ``make gpl-strip`` then failed at the stage
named.

=========================================  ==========  ======================================
fault planted                              stage       stopped by
=========================================  ==========  ======================================
no maximum output delay on any output      floorplan   the timing setup check, 248 endpoints
memory derate on ``*/fakeram_256x64``      floorplan   the constraint query check
ring memory 1 moved 21.6 um down           floorplan   the macro check, overlap
previous-window memory 13 nm off the grid  floorplan   the macro check, off the site grid
ring memory 0 moved 1.08 um right          floorplan   the macro check, outside the core
no via between the rails and M5            pdn         the power grid check of VDD
VSS joined only in ``u_ring``              pdn         the supply pin check, 63,654 pins
=========================================  ==========  ======================================

The supply pin check also found the top's one lockup latch, which the
stitch adds after the power grid, off both supply nets; the global stage
now connects it.

Not run: clock tree, routing, hold repair, the fast and typical corners
beyond the partition's views, and sign-off.
