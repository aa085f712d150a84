r06: clock tree and routing of the partition
============================================

The partition now runs past placement. ``make cts-strip`` builds the clock
tree and repairs setup and hold, ``make route-strip`` routes globally and in
detail and repairs hold again on extracted wires, and ``make final-strip``
places fillers and writes the DEF, GDS and SPEF that sign-off reads.
``make views-final-strip`` writes the partition's abstract and timing views
from that database and its SPEF. Each
stage keeps its database and DEF, and reruns only when the hash of its
inputs changes. The placement is that of r05 at c475f07, unchanged, and the
figures below are from commit 2a94ee6.

Slacks are at the slow corner with propagated clocks, the port budgets
read again against the built tree, and from the detailed route on the
extracted SPEF. Hold is after repair unless the row says otherwise.

Figures
-------

=================================  ========  ========  =========  =============  ==========
stage                              WNS (ps)  TNS (ps)  hold (ps)  hold TNS (ps)  area (um2)
=================================  ========  ========  =========  =============  ==========
detailed placement (r05)           +22.0     0         -5.6       -430           11,110
clock tree, before repair          -13.9     -20       -65.3      -20,544
clock tree, after repair           +9.9      0         +30.0      0
global route                       +10.7     0         +24.8      0
detailed route, extracted          +8.7      0         +19.3      0              11,476
=================================  ========  ========  =========  =============  ==========

The placement row has ideal clocks and hold before repair, as in r05. Area
is the standard-cell area with taps and without fillers.

================================  ===================================
figure                            value
================================  ===================================
registers on the tree             18,082 and 6 memories
clock buffers                     1,159 (1,035 leaves), 5 to 6 levels
estimated latency at the tree     333 to 347 ps, 14.0 ps of skew
hold buffers                      1,695
global route overflow             0
global route wire                 549,916 um
busiest layer                     M3, 18.2% of its tracks
detailed route violations         0 (after the sixth iteration)
fillers                           583,709
fast corner setup, routed         +163.0 ps
fast corner hold, routed          -4.3 ps, TNS -31.8 ps, 17 endpoints
================================  ===================================

The first global routes leave 9,254 tracks over on 2,119 gcell edges, which
the router clears. The tightest gcell, at (20.5, 124.3) um beside the pins
of the upper line-buffer memory, reaches 115% of what detailed routing can
fill. The target check passes every target on the routed DEF.

The fast corner was judged once, on the routed database and its SPEF, in a
session with only the fast libraries loaded. The flow itself repairs at the
slow corner alone.

Clock tree
----------

The tree is one tree of BUFx4, BUFx8 and BUFx12 cells with a BUFx12 root,
and its skew is bounded at 30 ps. Without the bound the tree came out with
31 ps of skew in place of 14 ps, and took 60 more hold buffers. The
memories leave the clock net before the tree is built and join it one
buffer above the leaf that clocks the nearest register. Extracted at the
fast corner, the memories are then clocked at 142 ps and the registers up
to 204 ps.

After the tree the registers that take input ports miss hold by up to
65 ps. Each input has a minimum delay of 0 from the tree's mean arrival,
the registers at the pins are clocked later than that mean, and the
derates widen the gap. Repair finds 1,217 endpoints under its margin, these
and the memories' inputs among them, and inserts 1,695 buffers.

Hold at the fast corner
-----------------------

The memory has a typical view only, so its hold time does not shrink at
the fast corner while the registers that feed it do. With the memories on
the nearest leaf and hold margins of 20 ps before and after routing, the
fast corner missed hold by 18.3 ps with a TNS of -3,965 ps, nearly all of
it on the write data of the memories. Hanging the memories one level
higher, repairing with 45 ps of hold uncertainty on their clock pins and
raising the margin to 30 ps brought this to -4.3 ps and -31.8 ps, with
1,695 hold buffers in place of 2,887.

================================================  ======  ==========================================
endpoint at the fast corner                       slack   cause
================================================  ======  ==========================================
``u_prevwin.buffer_address1[2]`` scan input       -4.3    the previous flop's output wired straight
                                                          to the scan input
``u_linebuf.u_mem1.u_ram/wd_in[82]``              -0.6    a memory's hold time, which stays at the
                                                          fast corner
================================================  ======  ==========================================

Fourteen of the 17 endpoints are scan inputs of this kind and three are
write data of the same line-buffer memory.

Two wider margins were tried through the detailed route and judged at the
fast corner. Neither closes it at a price worth paying, so the flow keeps
30 ps and 45 ps.

=====================  =================  ============  ==============  ================
hold margin (ps)       memory hold        hold buffers  slow setup      fast hold (ps)
                       uncertainty (ps)                 (ps)
=====================  =================  ============  ==============  ================
30                     45                 1,695         +8.7            -4.3, TNS -31.8
33                     52                 2,177         +7.3            -2.0, TNS -6.5
36                     45                 2,638         +9.3            -1.5, TNS -3.5
=====================  =================  ============  ==============  ================

At 33 ps the five endpoints left are all scan inputs, and at 36 ps the four
left are all write data of ``u_linebuf.u_mem1``. A delay on the short scan
hops alone would be cheaper than a margin on every path.

Extraction
----------

The first routed figures read hold at -69.2 ps on the register bank's
inputs. Extraction had not reached the timer, which had timed the routed
layout on pin loads alone, with the tree at about 200 ps. The routed
stages now write the SPEF and read it back before any report. Read so,
hold after the detailed route was +16.3 ps without further repair. The
repair on extracted wires that those first figures prompted took 1,591
buffers at a margin of 20 ps, and it now runs at 10 ps, where it adds
none.

Extracted, the tree lies within about 10 ps of the estimate from the
extraction rules, which the stages from the tree on use. The platform's
wire values put it about 90 ps later.

Worst paths
-----------

==========================================  ==============================================  ======
from                                        to                                              slack
==========================================  ==============================================  ======
``u_solve.u_div_du.divisor_s[48]``          ``u_solve.u_div_du.remainder_s[72]``            +8.7
``u_solve.u_div_du.divisor_s[12]``          ``u_solve.u_div_du.remainder_s[29]``            +11.1
``u_solve.u_div_r.remainder_s[42]``         ``u_solve.u_div_r.remainder_s[57]``             +11.3
==========================================  ==============================================  ======

These are setup at the slow corner after routing. The dividers' remainder
step runs 21 cells deep, and on the worst path the launching register is
clocked 48 ps later than the capturing one once derates are in, of which
the reconvergence credit gives back 20 ps.

Views
-----

The routed views carry the tree. Their clock tree paths run from 248 to
338 ps at the slow corner and from 138 to 183 ps at the fast corner, where
the views of the placed partition give 0. The top still reads the placed
views, so its own tree does not yet allow for that latency.

The global placement gives -36.9 ps and -146 ps as in r05, so the stages
that CI runs are unchanged.

Not run: the typical corner beyond the views, repair at the fast corner,
equivalence of the routed netlist, sign-off, and routing of the top.
