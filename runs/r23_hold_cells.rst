r19 to r27: hold cells of release 1.1
=====================================

Release 1.0's routed partition (r12) holds 6,661 hold buffers among its
70,433 placed cells, 4,312 of them on scan hops, where a flop's QN runs
straight into the next flop's SI. The chains were stitched by location
before the clock tree, so consecutive flops hung on different leaves. The
measurement m01 (:doc:`m01_scan_hold_cells`) found, at the clock-tree stage
alone, that chains stitched in leaf order and the library's delay cells
would leave about a fifth of the hold cells there. These runs put both into
the flow and carry them to routed layouts.

What changed in the flow
------------------------

* The chains are stitched again after the clock tree is built, before any
  repair (``scan_restitch_by_leaf`` in ``flow/lib/restitch.tcl``, called by
  ``flow/ofe_strip/cts.tcl``). Each chain keeps its scan input and output
  port, the ports stay where the floorplan puts them, lengths are equal
  (2,583 or 2,584 flops), and a lockup latch goes where the clock root
  changes (the partition has one root, so none is needed). The stage then
  walks every chain (``check_scan_chains``) and stops on a flop left out, a
  QN that feeds two scan inputs, a clock change without a latch, a chain
  that ends elsewhere or lengths more than 10% apart; the route stage walks
  them again.
* The delay cells ``HB1xp67`` to ``HB4xp67`` (RVT, the slowest threshold:
  the most delay for their area, the least leakage) are let in for hold
  repair alone, at the clock-tree stage and in the routed repair, and barred
  again after it (``with_hold_cells`` in ``flow/lib/common.tcl``). Each port
  whose net meets one ``BUF`` cell has that net and cell held meanwhile, so
  every port keeps its ``BUF`` port buffer as the one cell on its net
  (``check_port_buffers`` passes in both stages). The routed repair does
  setup and hold in one call, so the delay cells are open to its setup part
  as well; the counts below show what it chose.

Partition runs
--------------

Every run starts from the same synthesis netlist and differs from r12 only
in the clock-tree and route stages. Figures are the flow's (hold cells and
hops counted by ``scripts/hold_cells.tcl`` on the routed database; slacks
from each stage's summary, setup at SS and hold at FF, extracted wires).

====  ====================================  =========  =========  ==========  =========  ===========  ===========
run   chains                                hold       on hops    hold area   hops       setup SS /   routed wire
                                            cells                 (um2)       across     hold FF      (um)
                                                                              leaves     (ps)
====  ====================================  =========  =========  ==========  =========  ===========  ===========
r12   by location before the tree (1.0)     6,661      4,312      520.05      9,396      7.1 / 10.0   419,150
r19   leaf order by location                3,027      800        198.73      991        7.7 / 12.4   428,259
r20   as r19, leaves reordered by clock     2,920      709        192.30      991
      arrival (4 um a ps)
r21   as r20, 20 um a ps                    2,789      621        184.73      991
r22   depth-first walk of the clock tree    2,471      90         163.09      992        10.4 / 12.5  432,354
r23   as r22, scan outputs traced to the    2,430      103        160.37      992        10.9 / 12.4  432,203
      first shared net (adopted)
====  ====================================  =========  =========  ==========  =========  ===========  ===========

r19 to r22 are not usable layouts: their re-stitch changed the logic (G5 in
:doc:`../doc/design_review`). Sign-off's equivalence check of r19 found 8
registers whose next states differed from synthesis. The walk from
``scan_out`` back to the chain's last flop passed an inverter that repair
had shared between the scan output and the flop's own hold path
(``u_scatter.pin_beat[104]``), and moved that inverter's input to the new
last flop. From r23 the walk stops at the first net that other logic
shares; sign-off's equivalence check of r23 passes (``--only equiv``,
23:19 UTC). r20 to r22 had the same fault; their hold counts stand as
measurements of the order alone.

Why the order by the tree: in r19 most of the 991 hops between leaves still
needed a cell after routing, although the clock skew between their leaves
was mostly within 2 ps at FF (a count over r21's routed hops, clock
arrivals at FF on extracted wires: 757 of the 991 within -2 to +2 ps, 266
of those with hold cells). What such a hop lacks is the
common clock path: the timer derates the launch and capture branches apart
below the point where they part, and for leaves far apart in the tree that
point lies near the root. Ordering the leaves by arrival (r20, r21) left
that unchanged. A depth-first walk of the tree makes most hops between
leaves pass between siblings, whose paths part only at the last buffer:
hold cells on hops fell from 621 to 90.

The partition's layout of 1.1 is r23: netlist prefix 991ef56637ee,
reproduced bit for bit by two later builds (r25, r26 of the top rebuilt it
from its floorplan after edits to the shared flow scripts).

The top
-------

The top's own four chains were stitched by location as before, and hold
repair was measured with and without the delay cells, on the partition r23.
Figures are the flow's final summary (SS setup, FF hold), and the counts of
``make layout-figures``.

====  =====================================  =========  =========  ==========  ===========
run   hold repair                            hold       on hops    hold area   setup SS /
                                             cells                 (um2)       hold FF
                                                                               (ps)
====  =====================================  =========  =========  ==========  ===========
r18   buffers (1.0, partition r12)           7,652      915        624.23      12.4 / 6.0
r24   delay cells, every port net held                                         hold -87 at SS
r25   delay cells, only port nets that       5,525      1,293      366.93      6.7 / 0.8
      meet a BUF held
r26   buffers                                7,235      1,142      584.47      10.6 / 3.9
r27   buffers, memories' clock pins with     7,830      1,177      634.38      11.0 / 10.2
      8 ps more hold margin when routed
r28   as r27, port buffers kept, capture                                         20.7 / -2.4
      stage sizing below 25 ps
r29   as r27, port buffers kept, inputs'     6,153      878        491.36      15.2 / 9.9
      registers 15 ps more setup margin
====  =====================================  =========  =========  ==========  ===========

r24 missed hold at SS by 87 ps on the register port's inputs, which meet
their registers with no port buffer, since their nets were held from the
repair. The delay cells were not adopted at the top. They cut its hold cells by
2,127 and 257 um2, but the prior stream's input registers, which hold
repair pads behind their pins, lost setup at SS: a delay cell slows more
from FF to SS than the buffers it replaces, and these ports' windows are
narrow (input budget 613 ps of the 943 ps period). r26 keeps 1.0's hold
repair; its worst hold at FF was a memory's write data, as in 1.0, and r27
gives the memories' clock pins 8 ps more hold margin in the routed repair,
as the clock-tree stage already does.

The record run (below) failed r27's functional sign-off on two items:
``m_post_tready`` met two gates with no buffer between (setup repair in the
placement stage had taken out the repair buffer that stood for its port
buffer; in r18 the same buffer happened to survive), and setup at SS missed
by 0.3 ps on ``s_prior_tdata[123]``, where the flow read +11.0 ps. On that
path sign-off took its port reference from
``u_postmerge.copy[3].data[68]/CLK`` at 641.3 ps, the flow from
``u_rowdist.copy[3].out_data[0]/CLK`` at 634.0 ps (each the register nearest
the mean arrival on its own extraction), and sign-off's port wire read 6 ps
slower. r28 kept every buffer that stands for a port buffer and raised the
capture-mode sizing stage's margin to 25 ps: that stage, timed at SS alone,
sped up a launch flop and broke hold at FF on a scan hop (-2.4 ps). r29
keeps the port buffers and gives the registers behind the data inputs 15 ps
more setup margin in the routed repair, which times both corners; its flow
figures are +15.2 ps setup at SS and +9.9 ps hold at FF, and the prior
input path that failed reads +52.5 ps. r29's netlist prefix is
a986a6a0b6b6.

Stitching the top's chains in tree order was not tried: its 4,746 scan
inputs include the hop and lockup structure of the copies' chains, and its
hold cells on hops (915 in r18) come from the shift-mode hold stage and the
routed repair, not from the tree's leaves alone. The upper bound of the
saving is those 915 cells and 69 um2.

Checks seen to fail
-------------------

* ``scripts/check_chains.tcl`` on r23's routed database passed ("every
  chain runs from its scan input to its scan output") and, with
  ``BREAK=1`` (one scan input cut), failed with 4 faults: chain 2 ends after
  1,457 flops, 16,956 of 18,082 flops on chains, lengths more than 10%
  apart.
* ``scripts/layout_figures.py`` failed on a folder whose hop report is
  empty ("FAIL no hold cell count of ofe_strip").
* ``scripts/check_levels.py`` failed on a top func run pointed at the
  partition's shift report (a scratch copy of the configuration, sign-off
  ``--only levels``)::

      FAIL ofe_top-func read build/signoff/ofe_strip-shift/report.json, the partition's shift run, not ofe_strip-func

The record run of make signoff (8cac749)
----------------------------------------

``SIGNOFF_RECORD=1 make signoff`` from a clean clone at 8cac749, started
2026-12-22 23:42:39 UTC. Steps (``build/signoff/summary.txt``):

====================  ========  =======  ========
step                  seconds   verdict  exit
====================  ========  =======  ========
layouts               246       pass     0
xreset                1         pass     0
scan-flush            39        pass     0
flat-timing           921       pass     0
clock-targets         363       pass     0
check-targets         14        pass     0
ofe_strip-func        1,888     PASS     0
ofe_strip-shift       1,894     PASS     0
ofe_top-func          4,022     FAIL     1
ofe_top-shift         187       stopped  143
check-levels          0         miss     1
====================  ========  =======  ========

* Both partition configurations passed (28 checks each, record N/A: 16
  figures written). Excerpts: ``runs/excerpts/r23_record_strip_*.txt``.
* ``ofe_top-func`` on r27 failed ``electrical`` (port buffer of
  ``m_post_tready``) and ``slack`` (setup -0.3 ps at SS in func and
  capture); every other check passed. Its power check noted "each
  ofe_strip counts with the 69.97 mW of its own run", and its levels check
  read ``build/signoff/ofe_strip-func/report.json``, which said PASS.
  Excerpt: ``runs/excerpts/r27_record_top_func.txt``.
* ``ofe_top-shift`` was stopped after 3 minutes, once r27 was known to need
  a new layout; ``check-levels`` then found no shift report.
* The layouts rebuilt to the bit: partition 991ef56637ee, top 4da270e3a8f2,
  as in the working build.
* The run stalled 4 minutes after the partition's runs: waiting for both,
  the script also waited for its memory sampler. The sampler was stopped by
  hand at 00:22 and a second one started for the rest of the run; the
  script was then fixed (817f214).
* Memory: the partition's two runs side by side, with the project's checks
  beside them, took the machine past its 47 GB within eight minutes
  (2026-12-22 23:50:33 UTC). A swap file that this machine holds from an
  earlier session was switched on at that moment as a guard, and up to
  3.1 GB of it was used; the sampled peak is 47.1 GB in use. ``ofe_top-func``
  alone on 12 cores peaked at 26.1 GB (with the CI check of the tree running
  beside it); sign-off's own process held up to 22.5 GB. ``make signoff``
  now gives each sign-off run the machine to itself (1788eee).
* The figures it wrote to ``runs/signoff.csv`` are not committed: the top's
  are r27's, which is replaced. The next record run writes them anew.

Flat timing in the record run (r23 and r27): setup +6.1 ps at SS in func
and capture on ``s_prior_tdata[100]`` (1.0: +7.9 ps inside a copy), hold
+10.2 ps at FF on a memory's write data (1.0: +5.9 ps), all 56 head and tail
hops timed in shift at SS and FF (worst hold +136.3 ps at SS, +73.7 ps at FF).

drc markers by rule
-------------------

Sign-off's drc runs the kit's deck on a sample of 10 um windows (84 of 416 in
the partition, 504 of 2,516 at the top) and judges none of these rules. The
counts of the record run:

=====================  ===========  ===========  ===========
rule                   partition    top (r27)    top (r29)
                       (r23, 84     (504         (504
                       windows)     windows)     windows)
=====================  ===========  ===========  ===========
V7.M8.AUX.2                         605,696      605,728
V4.M5.AUX.2            10,812       57,446       57,638
V2.M3.AUX.2            5,317        25,421       25,584
V5.M6.AUX.2            3,106        23,878       24,025
V6.M7.AUX.2                         23,108       23,116
M1.S.2                 6,015        14,700       14,611
LIG.S.4-5              5,972        14,232       14,155
M4.S.5                 608          3,858        3,647
M5.S.5                 58           900          752
LIG.LISD.S.7           52           136          136
V0.S.1                 44           81           81
M4.S.3                 32           69           74
M4.S.4                 4            27           32
GATE.S.1                                         11
total                  32,020       769,552      769,601
=====================  ===========  ===========  ===========

``GATE.S.1``, which 1.0's top showed 22 times, does not appear on r27's
sampled windows; on r29's its 11 markers lie at one place, x 21.10 to 21.19
um, y 105.55 to 105.86 um, under copy 0, where a tie cell that repair added
for a copy input (``u_strip0_4841``, ``TIELOx1``) stands mirrored (``S``) in
a row of ``FS`` cells beside a ``FILLERxp5``. Its mirrored poly does not
keep the 54 nm pitch with its neighbour; the placement does not bar the
mirrored orientation. Not changed (the rule is not judged; the fix belongs
to the next layout change). Per window the top's markers other than ``V7.M8.AUX.2``
(325) are fewer than the partition's (381); ``V7.M8.AUX.2`` alone makes the
top's count four times the partition's. What draws them:

* ``Vn.Mn+1.AUX.2`` asks a via to be exactly as wide as the metal above it,
  across that metal. The kit's cuts are 32 nm square, so a cut under any
  wider wire breaks it: the partition's ``V2`` to ``V5`` under the M3 to M6
  straps and wide wires, the top's ``V6`` under its 0.544 um M7 straps (the
  grid's M6 to M7 connections and the copies' M6 pins), and every ``V7``.
  M8's narrowest wire is 40 nm, so no V7 of this kit can pass, the kit's own
  ``VIA78`` included (its M8 pad is 40 nm across a 32 nm cut). The top's
  ``V7`` are the via arrays between its M7 straps and its M8 bump mesh; the
  partition has no M7 or M8. ``V6.M7.AUX.2`` at the top is the class that
  the partition shows on V5 and M6.
* The drawing was not changed. Without V7 the M8 and M9 mesh, which carries
  the bumps' current (the top's functional drop is 9.7 mV of 12.6 mV), could
  not reach the M7 straps; fewer cuts an array would lower the count and
  raise the drop. Nothing the project's flow adds draws a class that its
  partition does not show, apart from the layers that only the top uses.

Sign-off of r29 (5052926)
-------------------------

After the record run, r29 was rebuilt in the record run's clone (netlist
prefix a986a6a0b6b6, the same as the working build) and both top variants
were signed off side by side on 7 cores each, without ``--record``, against
the partition reports of the record run (r23, PASS). Swap stayed on as a
guard; the run peaked at 43.1 GB in use with 0.7 GB of swap.

* ``ofe_top-func`` and ``ofe_top-shift``: every check passed but ``record``
  (29 passed each). The record check compared with that clone's
  ``runs/signoff.csv``, which held the record run's r27 figures for the
  top's func variant and 1.0's for its shift variant: cell area (3,309.7
  against 3,466.3 and 3,452.3 um2) and the shift power (76.98 against
  78.65 mW) lie outside its 2% bands. The next record run writes r29's.
* ``port_buffers`` passes; setup at SS +11.2 ps (func and capture, on
  ``u_regs.control[0]`` to ``u_frame.cfg_frame_height[5]``); hold at FF
  +1.3 ps, on ``s_prior_tdata[14]`` to its input register, in every mode.
* Power 334.85 mW in func (1.0: 335.9 mW), each copy at the 69.97 mW of the
  partition's own func run; 76.98 mW in shift (1.0: 78.65 mW). Static drop
  9.71 mV (1.542%) in func, 2.33 mV (0.370%) in shift.
* ``scripts/check_levels.py``: each top variant read its own variant's
  partition report.
* Excerpts: ``runs/excerpts/r29_verify_top_*.txt``.

Moved against 1.0: the top's hold at FF, from +5.7 ps to +1.3 ps, on the
prior stream's inputs. The extra setup margin on the input registers made
the routed repair take hold padding off those paths; sign-off's port
reference and the flow's are chosen apart (above), so the flow's +9.9 ps of
hold there reads +1.3 ps at sign-off. The top's setup at SS moved from
+12.9 ps to +11.2 ps (a register-to-register path). r30 and r31 (below)
found the cause of the first and restored both.

r30 and r31: the port reference register
----------------------------------------

Cause. The SDC picks each port's reference register when it is read
(``at_mean_arrival``: the register whose clock arrives nearest the mean).
Every top stage read the SDC before any wire was routed or read, so the
routed repair of r29 counted ``core_clk``'s inputs from
``u_postmerge.out_data[100]``, a register behind the output stage's clock
gate. On routed wires its clock arrives at 349.5 ps (early, FF), where the
registers within 2 ps of the routed mean arrive from 338.6 ps; sign-off,
which picks on its own extraction, took ``u_priordist.done0[2]`` at
341.4 ps. Read with the SPEF before the SDC (as ``make timing-top`` now
does), the flow's timer read the prior inputs' hold at FF on r29 as
+1.37 ps, sign-off +1.28 ps. The same session read r29's worst setup path
(``u_regs.control[0]`` to ``u_frame.cfg_frame_height[5]``, axil_clk into
core_clk) at +17.9 ps on the flow's extraction and at +11.0 ps on
sign-off's SPEF: on that path the gap is extraction, 6.9 ps. (Finding G6
in doc/design_review.rst; G7: ``flow/ofe_top/steps.tcl`` was in no stage's
input hash.)

Fix (``flow/ofe_top/route.tcl``, ``reference_spread`` and
``port_reference`` in ``flow/ofe_top/steps.tcl``). After detailed routing
the stage extracts, reads which register its own constraints count each
clock's inputs from, and gives the registers behind that clock's data
inputs the gap to the earliest (FF) and latest (SS) register within 2 ps of
the routed mean as more hold and setup uncertainty in the routed repair:
10.9 ps of hold for ``core_clk`` (the stale reference is later at SS than
any, so no setup), 1.2 ps for ``axil_clk``.

==========  ===============================  ========  =========  ==========  ==========  ==========
run         routed repair                    hold      on hops    flow SS /   sign-off    power
                                             cells                FF (ps)     SS / FF     func (mW)
==========  ===============================  ========  =========  ==========  ==========  ==========
r29         inputs +15 ps setup              6,153     878        15.2 / 9.9  11.2 / 1.3  334.85
r30         reference gap; setup margin      6,567     989        25.0 / 5.7  23.5 / 4.9  334.89
            20 ps for every path
r31         reference gap; inputs +5 ps      6,582     984        15.9 / 6.4  18.4 / 6.2  334.88
            setup guard; axil_clk to
            core_clk +10 ps setup
==========  ===============================  ========  =========  ==========  ==========  ==========

The flow figures of r30 and r31 are ``make timing-top`` (one corner a
session, SPEF before SDC); r29's are the routed stage's. r30 raised the
routed repair's setup margin from 10 to 20 ps for every path to cover the
crossing path's extraction gap: setup at SS came to +23.5 ps, but hold
repair stopped one buffer short on four prior-stream inputs (sign-off +4.9 ps
at FF on ``pin_data[20]``, whose setup at SS read +51.9 ps): the repair
keeps the setup margin, and one more buffer there costs about 25 ps at SS
against 11.5 ps at FF. r31 keeps the margin at 10 ps and adds 10 ps of setup
uncertainty only between ``axil_clk`` and ``core_clk``, and a 5 ps setup
guard on the input registers (sign-off read r30's worst prior input,
``pin_data[63]``, 2.7 ps below the flow). Sign-off of r31's slack (54 of 54
items pass): setup +18.4 ps at SS on ``s_prior_tdata[67]``, hold +6.2 ps at
FF on ``s_prior_tdata[49]``, the worst over every mode and corner; 1.0
held +12.9 and +5.7 ps. The
power check alone read 334.88 mW. r31's cell area (flow) is 3,871 um2,
34 um2 over r29, from 429 more hold cells.

Record run of make signoff (773f873)
------------------------------------

``SIGNOFF_RECORD=1 make signoff`` ran from a clean clone of 773f873 with an
empty ``build/`` (a link to a new folder under /var/cache), started
2026-12-23 05:39:45 UTC on a machine of 15 cores (Xeon at 2.0 GHz) and
47 GB with no swap. For its first 45 minutes the measurement m02
(:doc:`m02_top_scan_order`, four top flows of four threads each, two at a
time) ran beside it, and from 07:05 to 07:30 a dry run of the CI check
(eight jobs); both slowed the steps that ran then.

STEPS_TABLE

* The layouts rebuilt to the bit: partition netlist prefix 991ef56637ee
  (r23) and top c1d96d140ae7 (r31), as in the working builds.
* Both partition configurations passed, 28 checks each, record N/A (16
  figures written to ``runs/signoff.csv``), with r23's figures of the
  record run of 8cac749 to the digit: setup +13.6 ps at SS, hold +12.3 ps
  at FF, 69.97 mW and 2.29 mV (0.363%) in func, 16.77 mW and 0.51 mV
  (0.080%) in shift, 32,020 drc markers in the same 11 unjudged rules.
  Excerpts: ``runs/excerpts/r31_record_strip_*.txt``.
* The partition's runs took 73 and 74 minutes, against 31 in the record
  run of 8cac749, where both ran side by side on a faster machine; the
  partition's shift run had the machine to itself on 7 jobs for most of
  its time, with 8 cores idle.
* Flat timing (r23 and r31): setup +10.9 ps at SS in func and capture
  (inside each copy, ``u_bilinear.upper[0]`` to ``u_bilinear.top[18]``;
  the partition's own sign-off reads +13.6 ps), hold +6.4 ps at FF on ``s_prior_tdata[49]``; all 56 head
  and tail hops timed in shift at SS and FF (worst hold +135.6 ps at SS,
  +69.3 ps at FF). Shift phases at the copies' pins 342.0, 318.5, 317.2 and
  345.5 ps at SS (spread 28.4 ps); hop hold windows 1,229.7 to 3,769.9 ps.
  Scan flush, four-state reset and the targets check passed.

TOP_RESULTS
