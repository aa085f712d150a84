r12: clock buffers on the straps
================================

The static drop of r10 (0.54% against 0.4%) sat under clock buffers at the
left end of the rows beside the ``u_prevwin`` memories, where the first M5
strap with a row under it is 4.5 um in. Commit e27be40 adds one step to the
clock-tree stage: after the tree is built and the memories are hung on it,
every clock buffer more than 2.7 um (half the strap pitch) from an M5 VDD
strap within its own row moves onto the nearest one, and the usual
legalisation follows. Nothing else changed from r08.

The partition was built again from synthesis with ``make final-strip
views-final-strip THREADS=8`` in a folder of its own (the flow makefile had
changed since r08, so every stage was due), which then replaced
``build/ofe_strip``. Synthesis, floorplan and placement gave the same
figures as r08. The step moved 19 clock buffers, among them the root
``clkbuf_0_clk`` and ``clkbuf_3_4__f_clk`` from x = 89.4 um to 92.9 um, and
all 19 kept their places through legalisation.

Slacks are from the flow's own timing, two corners in one session from the
tree on; the routed rows time the extracted SPEF. Area is the standard-cell
area with taps and without fillers.

=============================  ========  ========  ========  ========  ========  ===  ==========  ======
stage                          WNS (ps)  TNS (ps)  hold SS   hold FF   overflow  DRC  area (um2)  cells
=============================  ========  ========  ========  ========  ========  ===  ==========  ======
detailed placement             +23.7     0         +7.8                                            
clock tree, after repair       +9.3      0         +18.9     +10.0                    11,783      73,346
global route                   +8.7      0         +17.1     +8.1      0
detailed route, extracted      +7.1      0         +23.4     +10.0     0         0    11,913      75,056
=============================  ========  ========  ========  ========  ========  ===  ==========  ======

Setup is 3.4 ps lower than in r08 at the same hold. The clock latency at
the tree stage runs from 166 ps (memory clock pins) to 416 ps (registers).
