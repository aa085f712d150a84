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
constraints of the mode (``constraints/ofe_top.MODE.sdc``) are read as
sign-off reads them, with the trees taken as built, so that the port budgets
count from the mean clock arrival, and every clock is propagated. Corners
are kept to separate sessions because a generated clock's latency mixes
corners when several are loaded.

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
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift capture``, ``SS FF``
     - what is timed
   * - ``FLAT_DIR``
     - ``build/flat_timing``
     - netlists read, logs

Fillers and taps have no timing view and no connection, so they are left
out of the netlists that the timer reads. Where ``TOP_DEF_PLACED`` names a
top that is placed but not routed, ``scripts/estimate_top_wires.tcl`` writes
its netlist and a SPEF of wires estimated from the placement with the
platform's wire values. Every log then says that the top's wires are
estimated.

Checks
------

A session fails, with a line that starts with ``FAIL`` and a non-zero exit,
when any of these holds:

* an input file is missing;
* a copy is not an instance of ``ofe_strip`` or did not link to the
  partition's netlist;
* a net with a load, in a copy or at the top, has no parasitics (nets
  without a load, such as unused memory outputs, have no wire to extract);
* an object query of the constraints finds nothing;
* no path was timed for setup or hold;
* setup or hold slack is negative;
* in shift mode, a head or tail flop cannot be traced, a hop has no timed
  path, a hop runs between other clocks than phase 0 and the copy's phase,
  or a hop misses hold.

For setup and hold the session prints WNS, TNS, the failing endpoints
against all endpoints, and the five worst paths with start and end. The
make target then fails any mode and corner whose session did not end with
its ``flat: timed`` line. A missing partition SPEF and a copy of the func
constraints with a misspelled port (``test_mod``) were each seen to fail.

Scan hops
---------

The head flops are found from each copy's ``scan_in`` pins by following the
top's net back to its driver, through buffers and inverters, to a register.
The tail flops are found from ``scan_out`` forward to the first register.
For each of the 28 chains the session prints the launch and capture clocks
and the hold and setup slack of the head hop (phase 0 into the copy's phase)
and the tail hop (the copy's phase into phase 0).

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
print as ``NOTE``. It gives two numbers for the shift phases, which print as
``PASS`` or ``FAIL``:

* copy ``k``'s phase rises 1,250 ps times ``k`` after phase 0 at its source;
* the hold window of the head and tail hops of copies 1 to 3 is at least
  1,250 ps. The head window is the period less the copy's launch plus the
  head flops' mean latency, and the tail window is the copy's launch less
  the tail flops' mean latency, where the copy's launch is its phase's edge
  plus its registers' mean latency.

Limits of the timer
-------------------

OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1, so in shift mode every register behind a clock gate is unclocked in
these sessions. The hops into and out of such registers have only an
unconstrained path, and the session fails them by name. In every copy these
are the heads of chains 2 and 3 (``u_pix`` entries come first) and the tails
of chains 0 and 2. Sign-off times gated registers in shift, so it covers
these paths inside each level, but not across the boundary.

The top's port budgets count from the register nearest the mean clock
arrival. In a flat session that mean covers the copies' registers as well as
the top's own, about 75,000 of them against 4,600, so the top's port paths
are timed against another reference than in the top's sign-off, which sees
each copy as a macro and leaves it out. At SS in func that mean is about
794 ps in the flat design against 749 ps for the top's own registers
(figures below), so input paths lose about 45 ps of setup and gain as much
hold, and output paths the other way round. Port slacks of the flat run are
therefore not those of sign-off, and the flat run is read for the paths
between the levels.

Results
-------

The runs below read the routed partition of r06 (``build/r06_strip``, a
frozen copy of its netlist and extracted SPEF) in all four copies, and the
trial top that was routed on that partition, with its own extracted SPEF.
Slacks are in ps, hold after the top's repair.

=======  ======  =========  ============  ================  ========  ===========  ===============
mode     corner  setup WNS  setup TNS     setup failing     hold WNS  hold TNS     hold failing
=======  ======  =========  ============  ================  ========  ===========  ===============
func     SS      -53.3      -4,749.3      139 of 158,176    +25.2     0            0
func     FF      +123.0     0             0                 -15.1     -676.3       189 of 158,176
shift    SS      +254.3     0             0                 -81.1     -185.7       3 of 158,175
shift    FF      +692.9     0             0                 -43.1     -123.4       5 of 158,175
capture  SS      -53.3      -4,749.3      139 of 158,175    -81.1     -194.8       4 of 158,175
capture  FF      +123.0     0             0                 -43.1     -776.6       192 of 158,175
=======  ======  =========  ============  ================  ========  ===========  ===============

Setup at SS misses only on the prior stream's input pins
(``s_prior_tdata`` into ``u_frame.u_prior_in.pin_data``), which are port
paths and count from the flat mean arrival. Hold at FF in func and capture
misses worst on the paths from the row and prior distributors' output
registers into the copies' input registers (``u_rowdist.copy[2].out_data[31]`` to
``u_strip2/u_pix.entry[1][31]`` at -15.1 ps), which only flat timing sees
with both sides' trees. Hold in shift and capture also misses on the reset
pins into their synchronizers, again port paths.

Every session also fails its annotation check on one net of the top. The
lockup latch that scan stitching adds after ``u_regs.noise_field[15]``
drives a net of its own name, so the SPEF's inner nodes of that net
(``scan_lockup_u_regs_noise_field__15____DFFE_PP_:0``) read as pins of the
latch, are dropped, and leave the load ``load_slew7127/A`` without
parasitics.

Scan hops
~~~~~~~~~

Hold and setup slack of the hops, the worst of each copy's timed chains.
Of the 56 hops, 40 are timed in each corner. The 16 others are those of the
limits above: the heads of chains 2 and 3 and the tails of chains 0 and 2 in
every copy.

=========  ====  ===============  ==========  ========  ==========  ========
copy       end   clocks           hold SS     setup SS  hold FF     setup FF
=========  ====  ===============  ==========  ========  ==========  ========
u_strip0   head  phase 0 to 0     +86.8       +4,537.1  +36.3       +4,716.7
u_strip0   tail  phase 0 to 0     +117.2      +4,485.4  +37.7       +4,699.6
u_strip1   head  phase 0 to 1     +3,889.6    +707.2    +3,836.1    +908.9
u_strip1   tail  phase 1 to 0     +1,318.7    +3,291.1  +1,242.8    +3,499.9
u_strip2   head  phase 0 to 2     +2,574.3    +2,036.0  +2,556.4    +2,195.0
u_strip2   tail  phase 2 to 0     +2,596.3    +1,983.3  +2,508.4    +2,219.9
u_strip3   head  phase 0 to 3     +1,233.4    +3,313.9  +1,251.0    +3,472.8
u_strip3   tail  phase 3 to 0     +3,963.7    +621.1    +3,823.8    +903.2
=========  ====  ===============  ==========  ========  ==========  ========

Every timed hop runs between the clocks it should, so the clock
multiplexers select each copy's phase in the flat design.

Estimated wires
~~~~~~~~~~~~~~~

Before the top was routed, shift mode at SS was timed on the same trial
top after its clock tree, with the top's wires estimated from placement
(``TOP_DEF_PLACED``). The placed top of ``build/ofe_top/detailed`` was not
used, because it has no clock tree and its 4,600 registers hang on one
unbuffered net, which no propagated figure can judge. On estimated wires
setup was +88.4 ps, hold -234.6 ps at 479 endpoints (worst on the reset
and pixel stream pins), and the tail hops of copy 0 missed hold by up to 150.6 ps,
because the copy's registers were clocked 225 ps ahead of the tail flops.
The routed top brings them to +117.2 ps.

Clock figures
~~~~~~~~~~~~~

Late arrivals at SS in ps, from ``make clock-targets`` on the same inputs.
The partition alone is read with its own SPEF and constraints.

===================  ==============  =========  =====================  ======
level                clock           registers  min, mean, max         skew
===================  ==============  =========  =====================  ======
partition            core_clk        18,082     335.8, 344.6, 392.4    56.6
partition, memories  core_clk        6          309.7, 315.0, 324.2    14.5
top, own             core_clk        4,378      735.7, 748.8, 830.4    94.7
top, own             axil_clk        161        748.0, 759.8, 760.6    12.5
u_strip0             core_clk        18,082     791.2, 800.0, 847.8    56.6
u_strip1             core_clk        18,082     794.8, 803.6, 851.4    56.6
u_strip2             core_clk        18,082     782.3, 791.1, 839.0    56.6
u_strip3             core_clk        18,082     781.7, 790.5, 838.3    56.6
u_strip1             shift_clk1      12,858     735.0, 743.6, 790.8    55.8
u_strip2             shift_clk2      12,858     777.9, 786.5, 833.7    55.8
u_strip3             shift_clk3      12,858     904.6, 913.2, 960.4    55.8
===================  ==============  =========  =====================  ======

In shift the copies' registers behind clock gates have no clock, so fewer
are counted. The phases are 1,250 ps apart at their sources. The hold
windows of the hops, from the mean latencies, are below.

=========  ==========================  ==============  ==============
copy       launch, copy / head / tail  head window     tail window
=========  ==========================  ==============  ==============
u_strip1   1,993.6 / 786.9 / 787.4     3,793.3 (PASS)  1,206.2 (FAIL)
u_strip2   3,286.5 / 771.7 / 771.1     2,485.2 (PASS)  2,515.4 (PASS)
u_strip3   4,663.2 / 817.7 / 779.2     1,154.4 (FAIL)  3,884.1 (PASS)
=========  ==========================  ==============  ==============

Copy 1's registers are clocked 43.8 ps earlier than the tail flops beside
it, and copy 3's 95.5 ps later than its head flops, so those two windows
fall short of 1,250 ps. The hold slack of these copies' hops stays above
1,230 ps at both corners.
