r03: setup repair at placement
==============================

r01 and r02 stopped after the design-rule repair, so their slacks held every
long wire and weak driver that the timing repair later removes. Setup repair
now follows the design-rule repair in the detailed placement stage of both
levels, and both levels were rerun on the RTL of the working tree on top of
3c64d04, which had brought the scatter, the exchange links and the ring.

Partition
---------

===============================  ==========  ==========
figure                           r01         r03
===============================  ==========  ==========
cells (synthesis)                65,191      60,255
registers                        18,596      17,788
core width                       200.0 um    192.2 um
utilization                      50.8%       50.7%
WNS after design-rule repair     -157.6 ps   -159.1 ps
WNS after setup repair                       -47.6 ps
TNS after setup repair                       -903 ps
===============================  ==========  ==========

The setup repair took 38 s. What it could not mend is in the RTL:

=======  ==================================  ==================================
slack    from                                to
=======  ==================================  ==================================
-47.6    ``strip_index[0]`` (port)           ``u_xr.u_buffer.open[0]``
-41.2    ``strip_index[1]`` (port)           ``u_xl.u_buffer.open[0]``
-35.8    ``u_tensor.product_xt[1]``          ``u_tensor.column_xt[15]``
-24.5    ``u_tensor.product_yt[1]``          ``u_tensor.column_yt[15]``
=======  ==================================  ==================================

``strip_index`` still enters the exchange buffers' open logic without a
register at its pin, and the tensor adds a product into a 5-row column sum
in the same cycle in which the product is registered.

Top
---

The top reaches +75.6 ps after setup repair (-99.1 ps before it, on the
ENABLE bit of ``u_regs.control`` loading every shadow register of
``u_frame`` across the clock domains). The worst hold figure, -477.6 ps, is
no real path: the clock multiplexer ``ofe_clock_mux`` is mapped to an
OA222 cell with a consensus term, so the shift clock inputs, which carry an
input delay in the functional mode, meet ``clk`` at a gate and the timer
infers a clock gating check there. The same term keeps case analysis from
removing ``clk`` at copies 1 to 3 in shift mode, where the timer warns of
two clocks on their clock pins. A multiplexer written as an inverter and an
AO22 cell would remove both.
