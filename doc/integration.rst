Integration notes
=================

``ofe_top`` is a hard block with its ports on the bottom and left edges. The
streams enter and leave on the bottom edge, next to the memories that buffer
them, and the AXI4-Lite port, the resets and the test pins are on the left
edge beside the register bank and the test logic.

Clocks
------

``clk`` is the core clock at 1.06 GHz. ``axil_clk`` must be ``clk`` divided by
two with rising edges aligned at the block's pins, because every path between
the two domains is timed as synchronous and there is no synchronizer between
them. The block gives no clock out.

In scan shift the tester drives ``clk`` and ``axil_clk`` in phase at 200 MHz,
and ``scan_clk1`` to ``scan_clk3`` at the same rate, 1.25, 2.5 and 3.75 ns
later. Each copy's chains shift on their own phase, so the four copies never
switch together, which is what the shift IR budget assumes.

Resets
------

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time; each is
synchronized inside the block. A core reset alone drops the frame in flight
and leaves the registers alone; a register reset alone lets the frame in
flight finish and then stops, because ENABLE is cleared. The fabric must
restart both input streams with a ``tuser`` beat after a core reset. In
``test_mode`` the synchronizers are bypassed so that the tester controls the
reset directly.

Test
----

=============  ============================================================
chains         description
=============  ============================================================
0 to 3         the top's own flops, on ``clk`` in shift (phase 0), lockup
               latches where a chain crosses to ``axil_clk`` flops
4 + 7k to      copy ``k``'s seven chains, each with a head flop and a tail
10 + 7k        flop at the top on ``clk``, shifting inside the copy on phase
               ``k``
=============  ============================================================

ASAP7's scan flop has only an inverted output, so every chain inverts at
each flop; the chain description gives each chain's length and inversion
parity. ``scan_en`` and ``test_mode`` are held at 0 in normal operation.

Power
-----

VDD and VSS enter through bumps on a 50 um pitch over the whole block, on M9,
with the two rails alternating. M8 and M9 carry power only. The block's IR
budget (2.0% of 0.63 V in functional mode and 2.5% in shift at the top,
0.4% and 0.5% in each copy) assumes those bumps; a coarser bump grid needs a
new IR run.

The IR runs take the first bump 25 um from the block's lower left corner,
with VDD where the column and row numbers sum to an even number, and each
bump as a 16 um square pad that lands on every M9 strap of its rail beneath
it (``scripts/top_sources.tcl``). A copy's run is fed at the vias where the
top's M7 straps land on its M6 pins, taken from the copy with the fewest
(``scripts/strip_sources.tcl``). Both write their points into ``signoff/``,
and ``make top-sources strip-sources`` writes them again after a change to
either power grid.
