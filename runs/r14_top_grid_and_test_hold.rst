r14 to r16: the top's power grid, test-mode hold, port clocks and slew
======================================================================

These runs lay the top out again on the partition of r12, whose layout and
views are unchanged. They answer the failures of the top's sign-off in r13.

IR drop
-------

In r13 the top's functional drop was 4.1% (25.9 mV) against 2.0%. The
solver's files (``ir/VDD.current.csv``) showed where it went. A copy's
current is drawn at the centre of each of its M6 supply pins, so each pin
carries about 4.8 mA from the nearest M7 vias along a 0.288 um strap, and
r13's M7 straps at 9.6 um fell anywhere on the copies (1.6 um from copy 1's
centre, about 6 mV). The rest was the spreading of each bump's 11.6 mA
through M8 and M9 straps that covered an eighth of each layer for each rail.

r14 sets the M7 pitch to a 36th of the copy pitch (4.656 um), so that every
copy meets the same straps, with a VDD and a VSS strap 0.544 um either side
of each copy's centre line, and makes the M8 and M9 straps 1.92 um wide (the
widest the rules allow) at a 6 um pitch, a third of each layer for each rail.
The partition's IR run is fed at the new M7 vias, 1,518 for VDD and 1,551 for
VSS, about twice as many as before (``make strip-sources top-sources``).

==========================  ==================  ====================
IR drop, func               r13                 r14 grid
==========================  ==================  ====================
top, VDD                    4.12% (25.9 mV)     1.55% (9.75 mV), r16
top, VSS                    3.85% (24.3 mV)     1.49% (9.36 mV), r16
partition, VDD              0.408% (2.57 mV)    0.363% (2.29 mV)
partition, VSS              0.37%               0.307% (1.94 mV)
==========================  ==================  ====================

The partition's figures come from a whole sign-off run of the partition of
r12 with the new feed points (``runs/excerpts/r14_signoff_strip_func.txt``).

Test-mode hold, ports and slew
------------------------------

The reset pins missed hold in shift and capture because the tree stage
repairs hold under the functional constraints, where both resets are
asynchronous. A new stage, ``testhold``, reads the shift constraints after
the tree and repairs hold at the slow corner with a 30 ps margin. The first
try repaired both corners and put 6,362 buffers on the fast corner's
functional paths, chains of them before the memories' inputs, and setup at
global route then missed by 195 ps; the fast corner is left to the routed
repair.

Data inputs that meet logic or more than one pin now get a buffer of their
own (axil_rst_n, s_axil_bready, s_axil_rready, scan_en, test_mode and seven
scan inputs), kept from later repairs. The tree stage's setup repair and the
routed repair keep every buffer, which r13's removal of scan_en buffers had
left 32 scan-enable pins at 0.37 ns against 0.32 ns. r14 still had 25 of
them at 0.324 ns, so r15's placement repair keeps 10% of each slew limit in
hand. That made it worse: sign-off on r15 found a BUFx2 behind scan_en
driving 32 scan-enable pins at 0.455 ns. Case analysis holds scan_en
constant in every mode, so no repair in the flow sees the slew on its tree,
and what came out was chance.

r16 adds an ECO stage on r15's routed database (``flow/ofe_top/eco.tcl``).
It lifts the case analysis on scan_en and test_mode, repairs slew and
capacitance on the extracted wires with a 10% margin, legalizes, routes again
the 1,271 nets of the cells it added or moved, and restores the case
analysis. It found 29 slew violations with the case analysis lifted and left
none (``eco.before.rpt`` and ``eco.after.rpt`` in its stage folder). Timing
after the ECO: setup +18.8 ps at SS, hold +6.4 ps at FF, no router
violations.

Port registers' clocks
----------------------

The clocks check of r13 failed on port skew: 22 port registers of core_clk
came up to 76 ps after their mean at SS, against 47 ps. They sat below a
BUFx4 that the tree had sized before a memory's clock pin (25 fF, like 50
register pins) was hung on its net. The buffers that drive the memories'
clock pins are now the tree's strongest. By the project's own reading (late
arrival at the port registers reached through buffers), the latest port
register went from 82 ps after the mean in r13 to 28 ps in r14 and 22 ps in
r15; sign-off's clocks check passed 24 of 24 on r14.

r15 also leaves a copy's clock pin undelayed when it is less than 30 ps
early: in r14 one buffer, about 50 ps, was put before copies 1 and 2 when
they were 15 ps early. The copies' clock pins now arrive at 307 to 324 ps
after the tree stage, against 318 to 365 ps in r14.

Flow figures
------------

Slacks are the flow's, at SS with both corners in the session from global
route on; the test-hold row is timed under the shift constraints.

=================================  ========  ========  ========  ========  ========  ===  ==========  ======
stage                              WNS (ps)  TNS (ps)  hold SS   hold FF   overflow  DRC  area (um2)  cells
=================================  ========  ========  ========  ========  ========  ===  ==========  ======
r14 clock tree, after repair       +20.3     0         +30.0                                3,327       34,979
r14 test-mode hold                 +70.5     0         +30.0
r14 global route                   +14.9     0         +26.4     -15.1     2
r14 detailed route                 +16.9     0         +30.9     +10.0     0         0    3,812       41,197
r15 detailed placement             +47.1     0         -6.4                                3,116       33,113
r15 clock tree, after repair       -11.3     -47       +30.0                                3,304       35,100
r15 test-mode hold                 +24.8     0         +30.0
r15 global route                   -5.1      -9        +26.1     -24.0     1
r15 detailed route                 +24.1     0         +31.5     +5.2      0         0    3,730       40,552
r16 routed ECO                     +18.8     0         +31.5     +6.4      0         0    3,770       41,195
=================================  ========  ========  ========  ========  ========  ===  ==========  ======

Area and cells are the top's own standard cells with taps, without fillers,
memories or copies.

Sign-off
--------

The partition's whole run (``runs/excerpts/r14_signoff_strip_func.txt``)
ends OPEN: 27 checks pass, and the mutant bar stays open at 25 of 30. A first
whole run with the new feed points failed only on the pending rows of the
figures it now met (IR drop, its goal and the record), which were then
removed. The shift variant's power and IR drop pass at 17.15 mW and 0.082%.

The top's whole run on r15 (every check but drc) was stopped during its IR
drop check to make way for r16, after 19 checks had passed and electrical
had failed on the scan-enable slew (``runs/excerpts/r15_signoff_top.txt``).
Its shift variant passed power and IR drop at 78.5 mW and 0.38%.

On r16 the run of every check but drc, the run of drc alone and the shift
variant's power and IR drop were run side by side
(``runs/excerpts/r16_signoff_top_func.txt``, ``r16_signoff_top_drc.txt``
and ``r16_signoff_top_shift.txt``).

=================================================  =======  ====================================
check                                              verdict  figure or first failure
=================================================  =======  ====================================
lock, size, structure, design, rtl, equiv          pass
bench, coverage, gatesim, mutants                  pass     the netlist with its copies as RTL
crossings, placement, grid, macros, lvs            pass
power and ir, func                                 pass     335 mW; 1.55% (9.75 mV) on VDD,
                                                            1.49% on VSS, against 2.0%
parasitics, corners                                pass
slack                                              pass     54 of 54, every mode and corner
electrical                                         pass     19 of 19
drc                                                pass     504 of the die's 2,516 windows
power and ir, shift                                pass     78.5 mW; 0.38% (2.39 mV) on VDD
constrained, clocks, exceptions, sdc               pass     port skew within 47 ps
routing, goals                                     pass     0 opens, shorts or rule markers
levels                                             open     the partition's run is OPEN
record                                             n/a      17 figures written
=================================================  =======  ====================================
