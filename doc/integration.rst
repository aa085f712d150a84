Integration notes
=================

These notes describe release 1.0 (commit 6d23ea8). Release 1.1, in
progress, keeps the outline, the pins, the grid and the clocks and changes
the cells inside both levels (``runs/r23_hold_cells.rst``); its figures
replace those below once its release run has passed.

``ofe_top`` is a hard block of 670.032 by 361.26 um (layout r18, rebuilt
by the release run of ``make signoff`` at commit 6d23ea8). Its four copies
of ``ofe_strip`` stand in a row across the upper two thirds, and the top's
own logic and its six memories fill the strip below them. The streams enter and leave on the bottom edge under the memories
that buffer them. The register port, the clocks, the resets and the test pins
are on the left edge beside the register bank and the test logic. The top and
right edges have no pins.

Outline and pins
----------------

The block's LEF obstructs M1 to M9 over the whole outline, so no chip wire
or cell may cross it. Wires reach the pins from outside the left and bottom
edges. Pin positions are given in the LEF of the handoff.

=============================================  ======  =====  ===============================
pins                                           edge    layer  place along the edge (um)
=============================================  ======  =====  ===============================
``s_prior_*`` (132)                            bottom  M5     x 137.4 to 181.9
``s_pix_*`` (132)                              bottom  M5     x 298.1 to 330.2
``m_post_*`` (132)                             bottom  M5     x 489.0 to 540.8
``s_axil_*`` (98) and ``irq``                  left    M4     y 2.4 to 98.3
``clk``, ``axil_clk``                          left    M4     y 67.6 and 91.7
``rst_n``, ``axil_rst_n``, ``test_mode``       left    M4     y 97.3 to 97.5
``scan_en``, ``scan_clk1`` to 3                left    M4     y 89.4 to 98.6
``scan_in``, ``scan_out`` (32 each)            left    M4     y 2.0 to 104.0
=============================================  ======  =====  ===============================

Layers
------

The block uses every metal layer. The Pad layer is left to the chip's bumps,
which land on the block's M9.

=====  ===================================================================
layer  use
=====  ===================================================================
M1     cell rails
M2     cell rails, signals
M3     signals
M4     signals, left-edge pins, memory supply pins
M5     signals, bottom-edge pins, straps at 5.4 um (0.12 um wide)
M6     signals, straps at 5.4 um (0.288 um wide); the copies' supply pins
M7     the top's signals, straps of 0.544 um at 4.656 um (a 36th of the
       copy pitch) that land on every copy's M6 pins
M8     power only, straps of 1.92 um at 6 um, a third of the layer a rail
M9     power only, as M8, taking the bumps
=====  ===================================================================

In the release run the copies route signals on M2 to M6 and the top on M2
to M7 (419,150 um of signal wire in a copy and 503,402 um in the top, none on
M8 or M9).

Power
-----

The block has one domain, VDD and VSS, fed from above, not at its edges,
through bumps on a 50 um grid over the whole outline, the first at 25 um
from the lower left corner in x and y, with VDD where the column and row
numbers add up to an even number and VSS elsewhere. That gives 13 columns by
7 rows, 46 bumps of VDD and 45 of VSS, and a rail's nearest bumps are 71 um
apart. The IR runs take each bump as a 16 um square pad on M9 that lands on
every M9 strap of its rail beneath it, which gives 414 feed points for VDD
and 405 for VSS (``signoff/ofe_top.sources.toml``, written by ``make
top-sources``). A coarser bump grid, or another pattern, needs new IR runs
of the top.

The drop is shared across the hierarchy. The top's run draws each copy's
current at its M6 supply pins and gives the drop from the bumps to those
pins. Each copy's own run is fed where the top's M7 straps land on its M6
pins and gives the drop from there to its cells
(``signoff/ofe_strip.sources.toml``, ``make strip-sources``). The two add.
In func the specification allows 3% at 1.25 times the workload's power,
which is 2.4% at the workload's power since the static drop scales with the
current: 2.0% at the top and 0.4% in a copy. In shift it allows 3% (19 mV) at
the average power of the four phases: 2.5% at the top and 0.5% in a copy.
Power is taken at SS, 0.63 V.

======  ====  ========================  ========================  ================  ==================
mode    rail  top, r18 (limit)          copy, r12 (limit)         sum               limit of the sum
======  ====  ========================  ========================  ================  ==================
func    VDD   9.75 mV, 1.55% (2.0%)             2.29 mV, 0.36% (0.4%)     12.04 mV, 1.91%         2.4%
func    VSS   9.36 mV, 1.49% (2.0%)             1.93 mV, 0.31% (0.4%)     11.29 mV, 1.79%         2.4%
shift   VDD   2.39 mV, 0.38% (2.5%)     0.52 mV, 0.08% (0.5%)     2.91 mV, 0.46%    3% (19 mV)
shift   VSS   2.29 mV, 0.36% (2.5%)     0.52 mV, 0.08% (0.5%)     2.81 mV, 0.45%    3% (19 mV)
======  ====  ========================  ========================  ================  ==================

The worst func sum is 1.91%, or 2.39% at 1.25 times the power, against 3%.
The figures come from the release run of ``make signoff`` (commit 6d23ea8):
``ofe_top-func`` (335.9 mW, each copy at 70.2 mW), ``ofe_top-shift``
(78.6 mW, each copy at 17.2 mW), ``ofe_strip-func`` (70.2 mW) and
``ofe_strip-shift`` (17.2 mW), and the maps below are drawn from them by
``make ir-maps``.

In the top the drop is largest at the copies, which draw 84% of the power
(4 x 70.2 of 335.9 mW) through their M6 pins: 8.62, 9.75, 6.79 and 8.38 mV
on VDD in func at copies 0 to 3, the worst at copy 1's centre line (251.2,
231.5 um), and the top's memories see 2.96 to 4.19 mV. Inside a copy the
worst func drop is at the supply pins of the line-buffer memories on the
left edge (2.29 mV), and among its cells in the left channel at (26.2,
124.2 um), 1.93 mV on VSS. In shift the copy's worst lies in the bottom
band, among the reduction and the port buffers.

.. image:: images/ofe_top_ir_func.png

.. image:: images/ofe_top_ir_shift.png

.. image:: images/ofe_strip_ir_func.png

.. image:: images/ofe_strip_ir_shift.png

Clocks
------

``clk`` is the core clock, 943 ps (1.06 GHz). ``axil_clk`` must be ``clk``
divided by two, with its rising edges aligned with those of ``clk`` at the
block's pins. Every path between the two domains is timed as synchronous,
and there is no synchronizer between them, so the chip constrains the
divider's output as a generated clock of ``clk`` and balances the two at the
pins. The constraints allow no skew between the two pins beyond the clock
uncertainty (28 ps for setup, 8 ps for hold). The block gives no clock out.

Inside the block ``clk`` reaches the top's own registers 624 to 669 ps after
the pin (mean 634 ps), and ``axil_clk`` its registers 623 to 632 ps after its
pin (SS, r18, ``make clock-targets`` in the release run). The port budgets
count from the mean arrival at the block's registers, so a chip register
that talks to a port should be clocked about as late.

``scan_clk1`` to ``scan_clk3`` are used in scan shift only, where each
clocks one of copies 1 to 3 through a clock multiplexer. The tester then
drives ``clk`` and ``axil_clk`` in phase at 200 MHz (5 ns, rising at 0) and
``scan_clk1`` to 3 at the same rate, rising 1.25, 2.5 and 3.75 ns later, so
that no two copies shift together. The shift IR budget relies on this. How
closely the phases must arrive is derived in :doc:`plan`, section Test. In
capture the copies run on ``clk`` at speed.

=======  ======================  =========================================
mode     case analysis           clocks at the pins
=======  ======================  =========================================
func     test_mode 0, scan_en 0  ``clk`` 943 ps; ``axil_clk`` 1,886 ps, from
                                 ``clk`` divided by two
shift    test_mode 1, scan_en 1  ``clk``, ``axil_clk`` 5 ns rising at 0;
                                 ``scan_clk1`` to 3 5 ns, rising at 1.25,
                                 2.5 and 3.75 ns
capture  test_mode 1, scan_en 0  as func
=======  ======================  =========================================

The constraints to apply around the block are those of
``constraints/ofe_top.func.sdc``, ``.shift.sdc`` and ``.capture.sdc``: the
clocks above, 28 ps of setup uncertainty (100 ps in shift) and 8 ps of hold
uncertainty, derates of 5% (10% on the memories, whose view is typical
only), inputs driven as by a BUFx2 (the clocks by a BUFx4) and 10 fF on
every output. ``test_mode`` and ``scan_en`` must be held at 0 in normal
operation.

Port budgets
------------

The budgets are the delays outside the block, from and to the mean clock
arrival at its registers (``constraints/ofe_top.ports.sdc``). Every minimum
delay is 0. Every output comes from a flop. Every input goes into a flop next
to its pin, except the clocks, the resets, the test controls and the ready
inputs ``m_post_tready``, ``s_axil_bready`` and ``s_axil_rready``, which
reach logic directly (:doc:`top`, section Input and output registers).

=================  ===========================================  =============  ==============  ========
interface          ports                                        clock          outside (ps)    modes
=================  ===========================================  =============  ==============  ========
prior stream       ``s_prior_*``                                clk            613 of 943      all
pixel stream       ``s_pix_*``                                  clk            425 of 943      all
posterior stream   ``m_post_*``                                 clk            470 of 943      all
register port      ``s_axil_*``, ``irq``                        axil_clk       940 of 1,886    all
test pins          ``scan_*``, ``test_mode``                    clk            472             func,
                                                                                               capture
test pins          ``scan_in``, ``scan_out``, ``scan_en``,      clk, axil_clk  2,000 of 5,000  shift
                   ``test_mode``, ``rst_n``, ``axil_rst_n``
core reset         ``rst_n``                                    clk            472             capture
register reset     ``axil_rst_n``                               axil_clk       943             capture
=================  ===========================================  =============  ==============  ========

In shift the streams and the register port keep their functional budgets on
the shift clocks. In func both resets are asynchronous. Each may change at
any time, held low for at least six cycles of its clock, and the wire from
its pin to the first stage of its synchronizer is held to one period of its
clock (943 and 1,886 ps), with no hold check.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register bank, each
through a two-flop synchronizer on its own clock. Either may be asserted
and released at any time and without the other, and each must be held low
for at least six cycles of its clock. What each does
alone, and what the ports show meanwhile, is given in :doc:`interface`,
section Resets (Core reset alone and Register reset alone). After a core
reset the fabric must restart both input streams with a ``tuser`` beat. In
``test_mode`` the synchronizers are bypassed and the tester drives the reset
trees directly, timed as the test pins above.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final
databases of the partition (r12) and the top (r18) and the parasitics of
their sign-off runs. It builds nothing and fails on a missing or empty input.
A new sign-off run empties its folder, parasitics included, so the handoff
is best written right after the sign-off runs it names.

==========================================  ===============================================
file                                        contents
==========================================  ===============================================
``gds/ofe_top.gds``                         the top with the four copies' layouts merged in
``gds/ofe_strip.gds``                       the partition alone
``verilog/ofe_top.v``, ``ofe_strip.v``      routed netlists with scan chains, fillers, taps
``spef/LEVEL_CORNER.spef``                  sign-off's extraction of each level at SS, TT
                                            and FF; the three are the same, as the kit has
                                            one set of RC rules
``sdc/LEVEL.MODE.sdc``                      the constraints of each mode (func, shift,
                                            capture), written from the final database with
                                            propagated clocks
``lef/ofe_top.lef``                         abstract of the block
``lib/ofe_top_SS.lib``, ``_FF``             timing models of the block at SS and FF
``lef/ofe_strip.lef``, ``lib/ofe_strip_*``  the partition's views at SS, TT and FF, as the
                                            top reads them
``manifest.txt``                            commit, runs, database hashes and how each view
                                            was made
==========================================  ===============================================

Sign-off
--------

The release run of ``make signoff`` (commit 6d23ea8, 2026-12-22) ends
SIGNOFF PASS in all four configurations: ``ofe_strip-func`` and
``ofe_strip-shift`` with 28 checks each, ``ofe_top-func`` and
``ofe_top-shift`` with 29 (levels included), record N/A as the run wrote its
figures into ``runs/signoff.csv``. Nothing is pending.

Passed at sign-off: the bench (12 runs bit-exact against the model),
coverage, gate-level simulation of the routed netlists, equivalence of the
netlists with the RTL, structure, clock crossings, placement, memories and
copies, the power grid, routing, power and static IR drop, lvs, drc,
parasitics, setup and hold in every mode at SS, TT and FF (54 of 54 items at
each level), clocks, electrical limits, the SDC checks, the copies' levels
and the goals (throughput, die area, drop).

What sign-off did not cover:

- The memories are black boxes. Their timing view is typical only, so paths
  through them are estimates, and their power is the 5 mW (0.3 mW in shift)
  of the limits files, so power and IR drop are estimates too.
- drc ran on a sample of 10 um windows, 84 of 416 in the partition and 504
  of 2,516 in the top. lvs traces the metal from the GDS to the cells' pins
  and extracts no device, and the top's run does not look inside the copies.
- The top's levels check takes the partition's report that it finds under
  ``build/signoff``; in the release run both top variants read the shift
  variant's, and both partition variants passed. Each top variant's copy
  power is set in ``signoff/ofe_top.copies.*.toml`` from the partition's own
  run of that mode.
- One set of RC rules serves SS and FF. Glitch power is left out. The kit
  has no antenna rules. Current density and dynamic drop were not analysed.
- Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, without
  the scan outputs. In the partition 717 of 55,328 compare points rest on
  random simulation. Clock crossings were not searched in shift.
- The top times each copy by its Liberty view. The project times the
  hierarchy flat with ``make flat-timing`` outside sign-off, which passes in
  every mode at SS and FF in the release run (setup +7.9 ps at SS inside the
  copies, hold +5.9 ps at FF) and times all 56 scan hops across the
  boundary (:doc:`flat_timing`). Scan flush (``make scan-flush``), the
  four-state reset simulation (``make xreset``) and the shift phases at the
  copies' pins (``make clock-targets``, spread 33.3 ps, every hop's hold
  window at least 985 ps) pass outside sign-off in the same run.
