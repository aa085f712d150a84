m02: the top's own chains in clock-tree order
=============================================

Release 1.1 stitches the partition's chains again after the clock tree, in
the order of a depth-first walk of the tree (:doc:`r23_hold_cells`). The
top's own four chains (1,172 or 1,173 flops each) stay stitched by location
before the tree. This measurement carries the same re-stitch through the
top's whole flow, from its placed database to the final stage, and compares
the result with r31, the top that 1.1 signs off.

Runs
----

All runs started on 2026-12-23 from copies of the placed top and the routed
partition r23 that the record run of commit 773f873 had just built (top
netlist of r31: prefix c1d96d140ae7), in a scratch clone of 773f873 with the
patches below applied, four threads a run, two runs side by side beside the
record run. The first run without the switch rebuilt r31 to the bit, which
shows that the patch changes nothing else.

* ``runs/m02/cts.patch`` (to ``flow/ofe_top/cts.tcl``): with ``RESTITCH=1``
  the stage takes out the one lockup latch of the stitch by location (its
  input net takes over its loads) and calls ``scan_restitch_by_leaf`` with
  the tree order right after the tree, the memories, the copies' branch and
  the shift trunks are built and the cells legalized, so that setup and
  hold repair both see the new chains. The boundary hop flops
  (``u_scan_hop*``), which stand on the copies' chains, are kept out. Hop
  figures (``report_scan_hops``) are printed after the tree, after the
  re-stitch and after the stage's repair; the scan output's last flop of
  each chain is printed, since a chain may not end on a synchronizer's
  first stage (none did).
* ``runs/m02/route.patch`` (to ``flow/ofe_top/route.tcl``), second pair of
  runs only: the 227 buffers of the ``scan_en`` tree are kept from the
  routed repair.
* Hold cells and hops: ``scripts/hold_cells.tcl`` on each final database.
  Cells and area by name group: ``runs/m02/cell_area.tcl`` (fillers, taps,
  memories and copies left out). Slack: ``make timing-top`` (one corner a
  session, the SPEF read before the SDC).

Results
-------

=========================  ==========  ==========  ==========
figure                     r31         m02a        m02b
                                       re-stitch   re-stitch,
                                                   scan_en held
=========================  ==========  ==========  ==========
hops within one leaf net   2,412       4,515       4,515
hops across leaves         2,273       170         170
hold cells, all            6,582       5,873       5,873
hold cells on hops         984         208         208
hold cell area (um2)       525.58      470.86      470.86
setup repair buffers       3,291       3,648       3,648
design repair buffers      667         1,349       1,351
(``load*``)
cells (no fill, taps)      23,079      23,423      23,425
cell area (um2)            3,343.98    3,337.83    3,338.11
scan input wire (hpwl)     65.6 mm     54.6 mm     54.6 mm
setup SS / hold FF (ps)    15.9 / 6.4  15.2 / 6.3  16.9 / 6.3
=========================  ==========  ==========  ==========

The re-stitch does at the top what it did in the partition: hops across
leaves fall from 2,273 to 170, hold cells on hops from 984 to 208, and 709
hold cells (54.7 um2) go. The layout as a whole does not gain:

* At the tree stage the restitched chains load the flops' QN pins
  differently, and setup repair found 105 endpoints short instead of 54 and
  inserted 383 buffers (``RSZ-0040``) where r31's inserted none: 357 more
  ``rebuffer`` cells on the final layout.
* The ECO stage repairs design rules only when a check on the test pins'
  trees is over 90% of its limit, and that repair also sharpens every net
  into or over the copies. In r31 no check was over, and the stage changed
  nothing. In m02a 23 were, on the ``scan_en`` tree to the prior
  distributor's copy 1, where the routed repair had sized two of the tree's
  buffers down (``rebuffer4`` from ``BUFx5`` to ``BUFx2``); with the tree
  held from that repair (m02b) one check stayed over, a design-repair
  buffer of the routed stage on the net into copy 1's clock multiplexer,
  at 291 ps against 288 ps. Either way the ECO's repair added about 770 buffers
  (``load*``: 684 more than r31).

Cells rose by 344 and cell area fell by 6 um2 (0.2%). The figures do not
pay as the flow stands, and the top keeps its chains stitched by location in
1.1. What would make them pay is outside the re-stitch: an ECO that repairs
only the nets over its threshold instead of calling the whole design
repair, and setup repair at the tree stage that does not answer the new hop
loads with rebuffering. Neither was tried; both change r31 as well, and a
new top layout needs its own sign-off and record run. The power of m02a
and m02b was not measured.
