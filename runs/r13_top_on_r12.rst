r13: the top on the partition of r12
====================================

``make final-top timing-top THREADS=6`` laid the top out on the routed
partition of r12 (``build/ofe_strip/final`` and its views). The first pass,
at commit 55e0c16, routed clean but missed setup at the slow corner by
3.5 ps (TNS -14 ps) when timed with that corner alone, on the prior stream's
input registers (``u_frame.u_prior_in``), while the routing stage, with
both corners in one session, read +0.9 ps there. Commits 7282ebe and
7fec8e9 gave the routed repair a 10 ps setup margin, and the second pass
from the clock tree on met setup with 6.4 ps to spare.

The copies' view of r12 puts their registers about 20 ps later than r08's,
so the delay chains that the clock-tree stage sizes from the views moved, and
setup after the tree read -32.3 ps in place of +2.4 ps in r11; the routed
repair recovered it.

Slacks are from the flow. The routed row's setup and hold at SS come from
``make timing-top`` (one corner a session); hold at FF is the flow's.

=============================  ========  ========  ========  ========  ========  ===  ==========  ======
stage                          WNS (ps)  TNS (ps)  hold SS   hold FF   overflow  DRC  area (um2)  cells
=============================  ========  ========  ========  ========  ========  ===  ==========  ======
detailed placement             +31.7     0         -6.3                                 3,114       33,066
clock tree, after repair       -32.3     -156      +30.2                                3,495       35,280
global route                   -6.5      -14       +17.1     -23.3     0
detailed route, first pass     -3.5      -14       +30.9     +3.8      0         0
detailed route, setup margin   +6.4      0         +32.4     +3.8      0         0    3,934       41,094
=============================  ========  ========  ========  ========  ========  ===  ==========  ======

Area and cells are the top's own standard cells with taps, without fillers,
memories or copies.
