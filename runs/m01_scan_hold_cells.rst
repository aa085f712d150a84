m01: hold buffers on scan hops, chains in leaf order and delay cells
===================================================================

The partition's seven scan chains are stitched by location after the first
global placement, before the clock tree. Consecutive flops then often hang on
different leaves of the tree, and the skew between the leaves has to be
bought back with hold buffers. In the clock-tree stage of r12 (commit
e27be40) hold repair inserts 4,951 buffers, and 2,810 of them sit on scan
hops, where a flop's QN drives the next flop's SI. Of those 2,810 only 10 are
on hops whose two flops share a leaf net. The library's delay cells
(``HB1xp67`` to ``HB4xp67``) are barred by the ``*xp*`` pattern of
``DONT_USE``.

Two changes were measured on the clock-tree stage alone, on placement
parasitics. Neither was adopted.

Runs
----

(The scripts named here stood in ``runs/m01`` at commit 987db83. For
release 1.1 ``restitch.tcl`` and the hop report of ``scan_hops.tcl`` moved to
``flow/lib/restitch.tcl`` and ``check_chains.tcl`` to ``scripts/``; see
:doc:`r23_hold_cells`.)

Each run is the partition's cts stage started by hand from the placed
database of r12, with the environment of the flow's ``run_stage`` (SS and FF
libraries, ``DONT_USE`` as in the flow, three threads), through
``flow/lib/run.tcl`` and the stage script with ``runs/m01/cts.patch``
applied. The stage scripts at commit 987db83 are those of e27be40. The patch
adds three switches:

* ``RESTITCH`` calls ``scan_restitch_by_leaf`` (``runs/m01/restitch.tcl``)
  right after the tree is built, the memories are hung on it and the cells
  are legalized, so setup and hold repair both see the new chains.
* ``HOLD_CELLS`` lifts ``DONT_USE`` for ``*/HB*xp67_ASAP7*`` for the call of
  ``repair_timing -hold`` only and bars the cells again after it. The
  repair has no list of hold buffers of its own.
* ``KEEP_PORT_BUFFERS`` marks the cells on the port nets do-not-touch during
  hold repair.

The re-stitch keeps each chain's scan-in net and the pin that leads to its
scan-out buffer. It lines up all scan flops leaf net by leaf net, leaves by
their centroid from left to right, and cuts the run into seven stripes of
equal count, so a leaf at a cut is split between two chains. In each stripe
the leaves climb the left half and come down the right half, and the flops of
one leaf are taken nearest first. Ports are matched to stripes by x, and the
lockup rule of ``scan_stitch`` is kept (a latch where the clock root changes).
All flops of the partition hang on ``clk``, so no latch was needed. Four
rebuffer cells that had carried only an old hop were removed.

``runs/m01/check_chains.tcl`` walks every chain from ``scan_in[n]`` to
``scan_out[n]`` and fails on a flop that is left out, a QN that feeds two
scan inputs, a chain that ends elsewhere or lengths more than 10% apart. It
passed on all four saved databases and failed, as it must, on the re-stitched
one with one scan input cut (4 faults, chain 1 ends after 1,638 flops).

Figures
-------

Slacks are the flow's own reports after repair (``cts.summary.rpt``), setup
at SS and hold at FF, the binding corners. Hold at SS was +18.9 ps without
and +23.7 ps with the re-stitch. Cells and area count the instances named
``hold*``. Area change is that of ``report_design_area`` against the
baseline and takes in the cells that repair resized.

==============================  ========  =========  ===========  ==========  ==========  ========  ========
run                             hold      hold area  area change  setup WNS   hold WNS    hold      stage
                                cells     (um2)      (um2)        SS (ps)     FF (ps)     repair    wall
==============================  ========  =========  ===========  ==========  ==========  ========  ========
r12 clock-tree stage    4,951     388.45                  +9.3        +10.0
baseline rerun             4,951     388.45     0            +9.3        +10.0       2.0 s     51 s
chains in leaf order            2,413     197.78     -191         +9.8        +10.0       1.5 s     53 s
delay cells, ports kept         3,841     249.17     -139         +9.3        +10.0       1.7 s     53 s
both                            1,381     102.60     -286         +9.8        +10.0       1.0 s     55 s
==============================  ========  =========  ===========  ==========  ==========  ========  ========

The baseline rerun gives exactly r12's figures (8 buffers inside setup
repair and 4,943 in hold repair, 4,007 ``BUFx2`` and 944 ``BUFx4``).

=========================================  ==========  ==========  ==========  ==========
scan hops                                  baseline    leaf order  delay       both
=========================================  ==========  ==========  ==========  ==========
hops within one leaf net                   8,679       17,084      8,679       17,084
hops across leaves                         9,396       991         9,396       991
hold cells on hops                         2,810       250         2,724       246
their area (um2)                           211.00      18.52       162.32      14.54
SI net HPWL before hold repair (um)        87,390      98,460      87,390      98,460
QN to SI distance (um)                     30,097      38,683      30,097      38,683
=========================================  ==========  ==========  ==========  ==========

Lines from the logs::

    base:      [INFO RSZ-0032] Inserted 4943 hold buffers.
    restitch:  scan: 0 lockup latches, 4 cells of old hops removed, chains of 2583 to 2584 flops
    restitch:  [INFO RSZ-0032] Inserted 2408 hold buffers.
    both:      [INFO RSZ-0032] Inserted 1376 hold buffers.

With the delay cells the repair chose ``HB1xp67`` for 2,832 of 3,841 cells
(``HB2`` 461, ``HB3`` 363, ``HB4`` 177, ``BUFx2`` 8). The count on the hops
hardly falls, since each hop that misses still needs a cell, but a cell is
smaller. The larger saving is on the functional paths, where one delay cell
takes the place of a ``BUFx4`` or of several buffers in a row.

Without ``KEEP_PORT_BUFFERS`` the hold repair also resized 148 input port
buffers into delay cells (3,637 hold cells, 231.40 um2, area change -156
um2, same slacks). The flow wants a ``BUF`` cell as each port's buffer, so
that run is left out of the table. In both delay runs some hold cells stand
between an input port and its port buffer, as 141 ``BUFx2`` and ``BUFx4``
hold buffers do in the baseline. ``check_port_buffers`` accepts only
``BUF*`` there, so the patched stage checks those runs with the same test widened to
``HB*``.

What it would save
------------------

At the tree, chains in leaf order cut the hold buffers on scan hops from
2,810 to 250 and all hold buffers by 2,538 (51%, 190.7 um2), at a slightly
better setup slack. The price is scan wire: the SI nets grow by 11.1 mm of
HPWL (+12.7%), about 3% of the partition's 374 mm. Delay cells alone save
1,110 cells and 139 um2. Together the two leave 1,381 hold cells, 72% fewer
than r12 and 286 um2 less area.

On routed wires r12 adds another 1,710 hold buffers
(its route stage's log). The same trace finds 6,661 hold
buffers in the routed database of r12, 4,312 of them on hops and 11 of those
on hops within one leaf. Most of the routed share therefore sits on hops that
cross leaves, which the re-stitch removes, but that was not measured.

Not measured
------------

* Global and detailed routing, the routed hold repair and extracted timing of
  the changed layouts. The longer scan wires may cost routing resources.
* Timing in the shift and capture modes was not repaired. The shift mode was
  only timed on the saved databases (``runs/m01/shift.tcl``) and held at FF by
  +9.6 ps (baseline), +9.9 ps (leaf order), +9.6 ps (delay cells) and
  +9.6 ps (both).
* Sign-off, scan flush simulation and equivalence of the re-stitched
  netlist. The chain order changes, so the test patterns would change with it.
* A stitch in leaf order inside the flow itself would have to come after the
  tree, or the tree would have to be built per chain. Neither was tried.
* The figures come from one seed and one input database.
