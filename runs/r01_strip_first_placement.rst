r01: first synthesis and placement of the partition
===================================================

The partition RTL as it stood in the working tree on top of fcb0dce, with
several units not yet committed, was synthesized at the slow corner and
placed through detailed placement. ``SCATTER_QUEUE_DEPTH`` was at its
default of 16.

Synthesis
---------

==========================  ==============
figure                      value
==========================  ==============
cells                       65,191
registers                   18,596
cell area                   10,090 um2
memories                    6 (8,427 um2)
SLVT share after placement  3.8%
==========================  ==============

That is 2.4 times the 27,000 cells of the plan and over the 54,000 of the
partition's limits. The registers are the bulk: the posterior word FIFO
(``u_reduce.u_words``, 1,560 flops), the scatter queue (1,232), the Kalman
word store and delay lines (2,400), both ring banks (1,672), the exchange
receive buffers (1,202) and the previous-window slots (1,024).

Floorplan
---------

The height stays at two memories, their halos and the 30 um band. The width
that gives 52% from this netlist is 200 um, so the core is 200.0 by 201.7
um and the outline is about square instead of 1.6 tall to 1 wide. The target
check reports it::

    PASS utilization 50.8%, 52% asked
    FAIL height over width 1.01, about 1.6 asked

Every other floorplan and scan target passed: 7 chains of 2,656 and 2,657
flops, all 18,596 flops swapped, memories in their columns and facing their
logic, stream pins on the bottom edge and exchange pins low on the sides.

Timing
------

After detailed placement the worst setup slack is -157.6 ps. The worst
paths:

=======  ===============================================  ===============================================
slack    from                                             to
=======  ===============================================  ===============================================
-157.6   ``strip_index[0]`` (port)                         ``u_xr.u_buffer.open[5]``
-143.6   ``strip_index[0]`` (port)                         ``u_xl.u_buffer.open[1]``
-108.2   ``u_solve.u_from_syt.value_2[0]``                 ``u_solve.u_mul_xx_yt.product_1[23]``
-106.5   ``u_kalman.u_div_gain.value_out[0]``              ``u_kalman.u_mul_dv.product_1[19]``
-104.0   ``u_tensor.product_yy[65]``                       ``u_tensor.column_yy[17]``
=======  ===============================================  ===============================================

``strip_index`` reaches the exchange buffers through logic without a
register at its pin, so the port budget of 566 ps leaves too little inside.
The three others are single pipeline stages of a short-float multiply, a
divide into a multiply and a 5x5 column sum that hold more logic than one
cycle at SS. Synthesis also saw the posterior output (``post_data``) driven
from a read pointer through the FIFO's read multiplexer rather than from a
flop at the pin (156 ps over by its estimate).

Not checked
-----------

No clock tree, routing or hold repair was run, so hold (-8.1 ps on scan
inputs) and congestion are open. The RTL was not final.
