r09: clock tree and routing of the top
======================================

The top now runs past placement. ``make cts-top`` builds the clock trees and
repairs setup and hold, ``make route-top`` routes globally and in detail and
repairs hold again on extracted wires, and ``make final-top`` places fillers
and writes ``ofe_top.{odb,def,v,gds,spef}`` in ``build/ofe_top/final``, with
the layout of the partition merged into the GDS as a cell. ``make
timing-top`` times the final layout at SS and at FF, each corner in a session
of its own with only its own libraries and the partition's view of that
corner loaded.

The copies are the routed partition of r06. Its abstract, timing views and
GDS were frozen in a folder of their own, and the run reads them through
``STRIP_VIEWS`` and ``STRIP_GDS``. Synthesis and placement of the top were
rerun against these views. The figures below are from commit af8418b.

Slacks are at the slow corner with propagated clocks, the port budgets read
again against the built tree, and from the detailed route on the extracted
SPEF. Hold is after repair unless the row says otherwise.

Figures
-------

=================================  ========  ========  =========  =============  ==========
stage                              WNS (ps)  TNS (ps)  hold (ps)  hold TNS (ps)  area (um2)
=================================  ========  ========  =========  =============  ==========
detailed placement                 +43.8     0         -6.6       -760           3,155
clock tree, before repair          -128.5    -848      -107.8     -24,344
clock tree, after repair           -5.5      -14       +30.0      0              3,361
global route                       +6.0      0         +20.0      0
detailed route, extracted          +3.8      0         +24.8      0              3,478
final layout, FF                   +162.3    0         -6.0       -51
=================================  ========  ========  =========  =============  ==========

The placement row has ideal clocks and hold before repair, as in r05. Area
is the top's own standard-cell area with taps, without fillers, memories or
copies.

================================  ===========================================
figure                            value
================================  ===========================================
registers on the core_clk tree    4,440 and 6 memories
registers on the axil_clk tree    161
core_clk tree                     240 buffers, estimated 307 to 321 ps
copies' branch                    11 buffers to four pins, and one after each
                                  clock multiplexer
delay chains (BUFx4)              copy 0: 3, copy 1: 1, core_clk tree: 8,
                                  axil_clk tree: 16
top registers, core_clk           585 to 654 ps, mean 602 ps
top registers, axil_clk           595 to 604 ps
copies' clock pins                293 to 311 ps
hold buffers                      1,548 at the tree, 702 after routing
global route overflow             0
global route wire                 526,225 um
busiest layer                     M4, 9.9% of its tracks
detailed route violations         0
fillers                           2,103,513
================================  ===========================================

The first global routes leave 22,515 tracks over on 10,131 gcell edges,
which the router clears in six further passes. The tightest gcell, at
(462.8, 103.7) um under copy 2, reaches 118% of what detailed routing can
fill. The GDS, 324 MB, holds the partition's layout as one cell, placed
four times under ``ofe_top``.

Clock tree
----------

The copies' models give the partition's own tree as a minimum and a maximum
clock tree path, 248 and 338 ps at the sharpest slew. The top times a copy's
registers at its clock pin plus the mean of the two, 293 ps.

With the copies' pins on the register tree, the tree builder allowed for
that delay but clocked the top's registers at 736 to 853 ps, about 80 ps
after the copies' own (their pins at 370 to 420 ps), and setup missed by
309 ps before repair. Building the copies' branch on its nets alone with the
register tree present made it wait for that tree, which left the copies'
pins at 525 to 603 ps.

The stage therefore takes the copies' clock pins (copy 0's pin and the
functional inputs of the three clock multiplexers) off the clock net with
the memories, and moves each multiplexer under its copy's pin. The register
trees of both clocks are built first, and the memories hang one level above
their nearest leaf as in the partition. A buffer beside the ``clk`` port
then drives the copies' own branch, which is built without waiting for the
register tree, together with the shift clocks and the nets behind the
multiplexers. Three steps follow, each a chain of BUFx4 in front of a root,
grown until it is within half a buffer of its aim.

* Each copy's pin is delayed to the latest one. The multiplexers put copies
  1 to 3 up to 134 ps behind copy 0, and 4 buffers bring the four pins
  within 18 ps.
* The core_clk tree is delayed until the top's registers meet the copies'
  registers on average, pin plus 293 ps, which took 8 buffers and 268 ps.
  Had the copies been the later side, their branch would have been delayed
  instead.
* The axil_clk tree is delayed to the core_clk registers' mean, since paths
  between the two clocks are timed as synchronous, which took 16 buffers
  and 532 ps.

The chains are rebuilt from the models at every run, so they follow the
partition's latency when it changes. Paths between the copies and the top
share only the port, so the 5% derates act on the whole tree on both sides,
and the depth of the tree costs slack directly.

Trials
------

Each trial ran from the same placement through the final layout.

=====================================  ============  ==========  ========  =========  ============  =============
tree                                   top           copy pins   setup     hold       hold buffers  FF hold (ps)
                                       registers     (ps)        (ps)      (ps)
                                       (ps)
=====================================  ============  ==========  ========  =========  ============  =============
RVT buffers, copies evened out         710 to 828    468 to 480  -25.6     +13.1      3,564         -17.2, TNS -741
SLVT buffers, trunks on M5 to M7,      585 to 654    293 to 311  +6.8      +21.4      2,173         -11.5, TNS -393
40 ps hold margin at the copies
as above, SLVT delay chains            about 600     about 300   +4.5      +20.4      not counted   -26.2, TNS -1,949
RVT delay chains, 20 ps more hold      585 to 654    293 to 311  +15.5     +24.4      2,244         -5.7, TNS -39
margin between the two clocks
as above, scan inputs of the head      585 to 654    293 to 311  +3.8      +24.8      2,250         -6.0, TNS -51
and tail flops joined to their data
inputs
=====================================  ============  ==========  ========  =========  ============  =============

Setup and hold are at SS after routing, FF hold on the final layout. In the
first trial the worst setup paths ran from copy 3's tail flops to the scan
outputs, and the tail flop was clocked at 831 ps with the late derate against
692 ps at the reference register after the common-path credit. In the second,
the worst FF misses were on paths from the register bank to the
core-domain shadows, whose two trees reach the same mean through chains of
different length. SLVT chains moved the worst misses to the copies' outputs
into the exchange relays instead, which fits the partition's own tree
being of RVT cells.

Worst paths
-----------

==========================================  ==================================  ======
from                                        to                                  slack
==========================================  ==================================  ======
``u_frame.cfg_meas_noise[8]``               ``u_strip3``                        +3.8
``u_priordist.return_select``               ``u_priordist.copy[3].out_data``    +4.5
``u_priordist.return_select``               ``u_priordist.copy[2].out_data``    +5.1
==========================================  ==================================  ======

These are setup at SS after routing. Before repair at the tree the worst
were ``u_strip0`` into the posterior merge's ready flag (-128.5 ps) and the
shadow registers into copy 3 (-73.8 ps). The worst hold before repair is on
the stream inputs into their first registers (-107.8 ps at
``s_prior_tdata[116]``): each input has a minimum delay of 0 from the mean
arrival, and the early and late derates on a tree of about 600 ps open a gap
of up to about 60 ps at the registers.

At FF the final layout misses hold by 6.0 ps, with a TNS of -51 ps. The
worst are write data of ``u_postmerge.u_mem1`` (-6.0 ps), whose
typical-only view keeps its hold time at FF, and inputs of copy 2 (-3.7 ps).
The flow repairs hold at SS only.

Target check
------------

``make check-targets`` on the routed DEF first failed one target: 10 of the
56 head and tail flops no longer took their data input in shift. Hold
repair had buffered their data inputs alone, since their scan inputs have
no hold check in the functional mode. The stage now moves each such scan
input behind the same buffer, after the repair at the tree and again after
the repair on extracted wires, which touched 7 more and whose nets are then
routed again. The check passes every target on the routed DEF.

Sign-off trial
--------------

``signoff run`` with ``--only slack,clocks,routing,lvs -j 4`` ran twice on a
copy of ``signoff/ofe_top.toml`` that names this run's files and the frozen
views. Neither run finished. Each timing session of a mode and corner took
about five minutes on the shared machine. The first run, on the layout of
the RVT tree, was stopped after the functional mode at SS and FF to make
room for the later trials. The second, on the layout of e02f405 before the
scan inputs were joined, was stopped in the routing check when the machine
had no free memory left, about 15 GB of it held by this run. The final
layout has had no sign-off run. The clocks, routing and lvs checks have no verdict from
either run.

=========================================  ================  ==================================
layout                                     mode and corner   figure
=========================================  ================  ==================================
RVT tree (aec72f2)                         func, SS          setup -11.2 ps (``scan_in[29]``
                                                             into copy 3's head flop),
                                                             hold +29.5 ps
RVT tree (aec72f2)                         func, FF          hold -37.8 ps, inputs of copy 2
SLVT tree, before the scan inputs of the   func, SS          setup +11.0 ps
head and tail flops were joined (e02f405)                    (``s_prior_tdata[116]``), hold
                                                             +23.4 ps, slew, capacitance,
                                                             pulse width and the copies'
                                                             minimum period met
=========================================  ================  ==================================

On the first layout, sign-off's own extraction read FF hold about 20 ps
worse than the flow's own FF timing did (-37.8 ps against -17.2 ps), and the
40 ps hold margin at the copies' pins comes from that figure. The copies'
minimum period, which their view gives as 934.3 ps, leaves 8.7 ps at the
943 ps clock.

Not run
-------

Sign-off's FF, typical, shift and capture timing of the final layout, its
clocks, routing and lvs checks, a hold repair at FF, equivalence of the
routed netlist, the design rule deck and IR drop with the bumps as sources.
