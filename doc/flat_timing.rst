Flat timing
===========

Sign-off times each level on its own, the partition with its ports budgeted
and the top with each copy as a timing view. Flat timing reads the top and
its four copies as one hierarchical design, so that paths that cross a copy's
boundary are timed on both sides' cells, wires and clock trees at once. It
covers what the views cannot show: hold inside a copy against the top's
clock, the port paths with the real registers on both sides, and the scan
hops between the four shift phases.

Setup
-----

``make flat-timing`` runs one OpenSTA session for each mode and corner. A
session reads the liberty of its corner, the partition's netlist and the
top's netlist, and links ``ofe_top`` with ``u_strip0`` to ``u_strip3`` as
instances of the module ``ofe_strip``. It reads the top's SPEF once and the
partition's SPEF once for each copy, under the copy's path. The top's
constraints of the mode are read as sign-off reads them, with the trees taken
as built, and every clock is propagated. Corners are kept to separate
sessions because a generated clock's latency mixes corners when several are
loaded.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - variable
     - default
     - contents
   * - ``TOP_NETLIST``
     - ``build/ofe_top/final/ofe_top.v``
     - the routed top
   * - ``TOP_SPEF``
     - ``build/ofe_top/final/ofe_top.spef``
     - the top's extracted wires
   * - ``STRIP_NETLIST``
     - ``build/ofe_strip/final/ofe_strip.v``
     - the routed partition
   * - ``STRIP_SPEF``
     - ``build/ofe_strip/final/ofe_strip.spef``
     - the partition's extracted wires
   * - ``TOP_DEF_PLACED``
     - empty
     - a placed top without SPEF; its wires are then estimated
   * - ``FLAT_SDC_DIR``
     - ``constraints``
     - the folder of the top's constraints
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift capture``, ``SS FF``
     - what is timed
   * - ``FLAT_JOBS``
     - 2
     - sessions at once, about 4.5 GB each
   * - ``FLAT_DIR``
     - ``build/flat_timing``
     - netlists read, constraints read, logs

Fillers and taps have no timing view and no connection, so they are left
out of the netlists that the timer reads. Where ``TOP_DEF_PLACED`` names a
top that is placed but not routed, ``scripts/estimate_top_wires.tcl`` writes
its netlist and a SPEF of wires estimated from the placement with the
platform's wire values. Every log then says that the top's wires are
estimated.

Port reference
--------------

The top's constraints give every port budget against a reference pin, the
register whose clock latency lies nearest to the mean latency of the
registers. Sign-off reads the top with each copy as a macro, so that mean is
taken over the top's own registers. In a flat session the copies' 72,000
registers would enter it as well and move the reference about 20 ps later
at SS. The session therefore reads a copy of the constraints, written to
``FLAT_DIR/sdc`` for each mode and corner, in which ``top_mean_arrival``
stands for every call of ``at_mean_arrival``. That procedure takes the
reference as the top alone defines it:

* the registers of the clock outside the four copies count, each at its
  active edge, the scan lockup latches among them;
* memories, clock gates and registers that drive a clock are left out;
* a latency is midway between the early and the late arrival, less the
  clock's edge;
* the reference is the register whose rising latency lies nearest to the
  mean, and the first name on a tie.

The constraints are read with the case analysis of their mode, so in shift
the registers behind clock gates are unclocked while the reference is taken,
as they are at the top alone. On the top alone with the copies' timing
views, the procedure counts the same registers and finds the same mean as
``at_mean_arrival`` does when the copies and memories are known as macros,
and it picks the pin by the same rule. The session prints the reference of
every clock that a port budget names.

Clock gates in shift
--------------------

Every clock gate (``ofe_clock_gate``, an ICG cell) takes ``scan_en`` on its
test enable (``SE``), and the shift constraints hold ``scan_en`` at 1 by case
analysis. The library models the gate with an arc for the enabled gate,
under the condition ``ENA + !ENA * SE``, that carries only a falling output,
beside an unconditional arc. Once ``SE`` is a constant 1, OpenSTA takes the
conditional arc alone, so no rising edge passes and every register behind a
gate is unclocked. After the constraints are read, the session therefore
sets the ``SE`` pin of every gate (51 in each copy and 20 at the top) to a
logic don't-care, and the gate is timed on its unconditional arc as in the
functional mode. ``scan_en`` stays at 1 at every scan flop, so the flops
keep their scan inputs selected. This step follows the port reference, which
therefore does not change.

In shift the data inputs of the scan flops are still timed. The library
gives ``D`` conditional checks for ``SE`` low and an unconditional one, and
OpenSTA applies the unconditional check while ``SE`` is 1. Those paths are
pessimistic in shift but are kept.

Checks
------

A session fails, with a line that starts with ``FAIL`` and a non-zero exit,
when any of these holds:

* an input file is missing;
* a copy is not an instance of ``ofe_strip`` or did not link to the
  partition's netlist;
* a net with a load, in a copy or at the top, has no parasitics (nets
  without a load, such as unused memory outputs, have no wire to extract);
* an object query of the constraints finds nothing, or the constraints call
  no ``at_mean_arrival``;
* a clock that a port budget names has no reference, or its reference lies
  inside a copy;
* in shift mode, a clock gate passes no rising edge;
* no path was timed for setup or hold;
* setup or hold slack is negative;
* in shift mode, a copy's scan inputs and outputs do not pair up, a head
  or tail flop cannot be traced, a hop has no timed path for setup or for
  hold, a hop runs between other clocks than phase 0 and the copy's phase,
  or a hop misses setup or hold.

For setup and hold the session prints WNS, TNS, the failing endpoints
against all endpoints, the five worst paths, the worst path from an input
and to an output, and the worst path in full. The make target then fails
any mode and corner whose session did not end with its ``flat: timed``
line.

Two settings exist only to see the checks fail. ``FLAT_REFERENCE=all``
takes the mean over every register, the copies' too. ``FLAT_HELD_GATE``
names one clock gate whose test enable keeps the case analysis. On r16 the
first put the reference of ``core_clk`` inside ``u_strip3`` and failed func
at SS. The second, on ``u_strip0/u_pix.g_entry[1].u_gate.u_icg``, left four
hops of ``u_strip0`` without a timed path and failed shift at SS with 52 of
56 hops timed. Earlier, a missing partition SPEF and a copy of the func
constraints with a misspelled port (``test_mod``) were each seen to fail.

Scan hops
---------

The head flops are found from each copy's ``scan_in`` pins by following the
top's net back to its driver, through buffers and inverters, to a register.
The tail flops are found from ``scan_out`` forward to the first register.
For each of the 28 chains the session prints the launch and capture clocks
and the hold and setup slack of the head hop (phase 0 into the copy's phase)
and the tail hop (the copy's phase into phase 0). Every one of the 56 hops
must have a timed path for setup and for hold, and the summary line gives
the number timed against twice the number of the copies' scan inputs.

Clock figures
-------------

``make clock-targets`` prints the insertion delay and skew of each clock,
for the partition alone on its SPEF and for the flat top, at SS. The figures
are the late arrivals of the rising edge at the register clock pins less the
clock's edge, as minimum, mean and maximum, with memories apart because they
hang above the leaves of the tree on purpose. The flat top is split into
each copy, the head and tail flops beside each copy and the rest of the top.
The constraints are read before the clocks are propagated here, because
latency does not depend on the port budgets and this saves the search for
the mean arrival.

The specification gives no number for skew or insertion delay, so these
print as ``NOTE``. The shift phases are checked against the specification's
stagger and the tolerance that :doc:`plan` (Test) derives from it, and print
as ``PASS`` or ``FAIL``:

* copy ``k``'s phase rises 1,250 ps times ``k`` after phase 0 at its source;
* the phases reach the copies' clock pins within 265 ps of each other;
* the hold window of the head and tail hops of copies 1 to 3 is at least
  985 ps (1,250 ps less that tolerance). The head window is the period less
  the copy's launch plus the head flops' mean latency, and the tail window
  is the copy's launch less the tail flops' mean latency, where the copy's
  launch is its phase's edge plus its registers' mean latency.

The clock figures keep the case analysis on the clock gates, so in shift the
registers behind a gate are not counted.

Results
-------

Every figure below is from the runs of ``make signoff`` on 2026-12-22 at
commit 5f870d2 (started 15:50 UTC) and at the release commit 6d23ea8
(started 17:56 UTC), whose layouts are r12 of the partition and r18 of the
top, rebuilt by each run to the bit. The two runs' flat timing and clock
logs in ``build/flat_timing`` print the same figures to the last digit.
Slacks are in ps.

=======  ======  =========  =========  ===============  ========  ========  ===============
mode     corner  setup WNS  setup TNS  setup failing    hold WNS  hold TNS  hold failing
=======  ======  =========  =========  ===============  ========  ========  ===============
func     SS      +7.9       0          0 of 158,567     +23.4     0         0 of 158,567
func     FF      +151.9     0          0 of 158,567     +5.9      0         0 of 158,567
shift    SS      +267.9     0          0 of 158,568     +23.4     0         0 of 158,568
shift    FF      +653.1     0          0 of 158,568     +5.9      0         0 of 158,568
capture  SS      +7.9       0          0 of 158,568     +23.4     0         0 of 158,568
capture  FF      +151.9     0          0 of 158,568     +5.9      0         0 of 158,568
=======  ======  =========  =========  ===============  ========  ========  ===============

Every mode and corner passes. Setup at SS in func and capture is worst inside
every copy (``u_frontend.derive4[0]`` to ``u_frontend.gy_rest[15]``, +7.9 ps;
the partition alone reads +11.9 ps at sign-off). From an input it is worst
on the prior stream in func (``s_prior_tdata[78]``, +16.7 ps; the earlier
reference over every register gave -4.2 ps on r16) and on ``rst_n`` into
``u_reset.core_root`` in capture (+10.9 ps). That capture path missed by
3.1 ps on r17 in the first run of ``make signoff`` (commit 111da70): the
test-mode hold stage had put a hold buffer on it, and no stage timed setup
in capture. The stage ``testsetup`` of the top's flow now does, and sized
that buffer down in r18 (review finding F10). Setup in shift is worst on the
ready flag from copy 3 into ``u_postmerge`` (+267.9 ps at SS). Hold at FF is
worst on the write data of the top's memory ``u_postmerge.u_mem1``
(``u_postmerge.upper_data[42]``, +5.9 ps) in every mode, then on
``s_pix_tdata[33]`` into its input register (+8.8 ps); hold at SS is worst
on a scan hop inside every copy (+23.4 ps).

The port references of the run:

==========================  ===========================================  ========  ===========================================  ========
clock                       reference at SS                              mean SS   reference at FF                              mean FF
==========================  ===========================================  ========  ===========================================  ========
``core_clk``                ``u_postmerge.copy[3].data[21]``             597.1     ``u_rowdist.return_data1[69]``               353.8
``axil_clk``                ``u_reset.axil_root``                        597.2     ``u_regs.write_address[6]``                  316.2
``shift_clk0``              ``u_postmerge.fetch_data[114]``              601.4     ``u_copy_status.done_held[1]``               356.5
``shift_axil_clk``          ``u_reset.axil_root``                        597.2     ``u_regs.write_address[6]``                  316.2
==========================  ===========================================  ========  ===========================================  ========

The means count 4,582 registers on ``core_clk``, 2,028 on ``shift_clk0``
and 166 on the register clocks, the top's own alone.

Scan hops
~~~~~~~~~

All 56 hops are timed at both corners and hold. The table gives the worst
hop of each copy and end over its seven chains, with the chain in
parentheses.

=========  ====  ============  =============  =============  =============  =============
copy       end   clocks        hold SS        setup SS       hold FF        setup FF
=========  ====  ============  =============  =============  =============  =============
u_strip0   head  phase 0 to 0  +134.3 (4)     +4,438.2 (2)   +63.2 (4)      +4,671.5 (2)
u_strip0   tail  phase 0 to 0  +138.9 (5)     +4,419.8 (2)   +49.1 (5)      +4,661.1 (2)
u_strip1   head  phase 0 to 1  +3,913.2 (4)   +668.6 (3)     +3,826.5 (2)   +911.9 (3)
u_strip1   tail  phase 1 to 0  +1,357.4 (2)   +3,208.4 (4)   +1,288.0 (1)   +3,430.2 (0)
u_strip2   head  phase 0 to 2  +2,671.1 (5)   +1,917.2 (2)   +2,574.6 (5)   +2,167.5 (2)
u_strip2   tail  phase 2 to 0  +2,660.1 (2)   +1,929.1 (1)   +2,568.4 (3)   +2,168.2 (1)
u_strip3   head  phase 0 to 3  +1,430.5 (3)   +3,162.9 (6)   +1,299.5 (3)   +3,429.4 (6)
u_strip3   tail  phase 3 to 0  +3,891.5 (3)   +673.7 (1)     +3,814.6 (3)   +901.7 (1)
=========  ====  ============  =============  =============  =============  =============

The 16 hops on gated registers (the heads of chains 2 and 3 and the tails of
chains 0 and 2 of every copy) hold by at least 206.9 ps at SS and 82.0 ps at
FF, and meet setup by at least 668.6 ps and 903.7 ps. Every hop runs between
the clocks it should, so the clock multiplexers select each copy's phase in
the flat design.

Clock figures
~~~~~~~~~~~~~

Late arrivals at SS from ``make clock-targets`` in the same run, with the
partition alone on its own SPEF and constraints. The top's own registers
leave out the head and tail flops.

===================  ==============  =========  =====================  ======
level                clock           registers  min, mean, max         skew
===================  ==============  =========  =====================  ======
partition            core_clk        18,082     371.2, 384.8, 417.3    46.1
partition, memories  core_clk        6          352.4, 354.3, 357.7    5.3
top, own             core_clk        4,526      623.5, 634.1, 669.2    45.7
top, memories        core_clk        6          602.4, 614.3, 627.5    25.1
top, own             axil_clk        166        623.3, 631.4, 632.1    8.8
u_strip0             core_clk        18,082     670.7, 684.2, 716.8    46.1
u_strip1             core_clk        18,082     651.6, 665.1, 697.6    46.0
u_strip2             core_clk        18,082     653.0, 666.5, 699.0    46.0
u_strip3             core_clk        18,082     670.4, 683.9, 716.4    46.0
u_strip0             shift_clk0      12,858     675.4, 684.9, 716.8    41.4
u_strip1             shift_clk1      12,858     662.0, 671.5, 703.4    41.4
u_strip2             shift_clk2      12,858     654.5, 664.0, 695.8    41.4
u_strip3             shift_clk3      12,858     687.8, 697.3, 729.2    41.4
===================  ==============  =========  =====================  ======

Every phase rises on time at its source. The shift clocks reach the copies'
clock pins at 334.8, 333.2, 325.6 and 358.9 ps, a spread of 33.3 ps against
the 265 ps that :doc:`plan` (Test) allows. The hold windows of the hops,
from the mean latencies in shift, are below; each must be at least 985 ps.

=========  ==========================  ==============  ==============
copy       launch, copy / head / tail  head window     tail window
=========  ==========================  ==============  ==============
u_strip1   1,921.5 / 652.0 / 652.3     3,730.5 (PASS)  1,269.3 (PASS)
u_strip2   3,164.0 / 640.6 / 635.7     2,476.7 (PASS)  2,528.3 (PASS)
u_strip3   4,447.3 / 668.2 / 668.6     1,220.9 (PASS)  3,778.7 (PASS)
=========  ==========================  ==============  ==============

In r16, before the shift trunks were built to one insertion delay (review
finding F5), ``scan_clk3`` reached copy 3's registers 952.6 ps after its
phase against 672.5 ps for its head flops, and copy 3's head window was
969.9 ps and copy 1's tail window 1,229.3 ps.
