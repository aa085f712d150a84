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

Sign-off
--------

``signoff run signoff/ofe_top.toml`` ran with every check but drc (the
top's merged layout would need several hours of drc at the partition's
rate), on this layout and the partition of r12, and was stopped by the end
of the session after the checks below (``runs/excerpts/r13_signoff_top_func.txt``).

=================================================  =======  ====================================
check                                              verdict  figure or first failure
=================================================  =======  ====================================
lock, size, structure, design, rtl, equiv          pass     the lockup latch, the OKAY responses
                                                            and the unread inputs listed
bench, coverage, gatesim                           pass     the netlist with its copies as RTL
mutants                                            pass     26 of 30, control 16 of 20
crossings                                          pass     both resets' synchronizers and the
                                                            register reset's bypass listed
lvs, placement, grid, macros, power                pass
ir, func                                           fail     4.12% (25.9 mV) on VDD at u_strip1
                                                            and 3.85% on VSS, against 2.0%
parasitics, corners, routing                       pass
slack                                              fail     func meets everywhere; shift and
                                                            capture miss hold from the reset
                                                            pins to their synchronizers,
                                                            -67.9 ps at SS, -37.8 ps at FF
electrical                                         fail     32 scan-enable pins at 0.37 ns slew
                                                            against 0.32 ns; axil_rst_n has no
                                                            port buffer
power and ir, shift                                pass     78.9 mW, 1.01% on VDD, 0.95% on VSS
=================================================  =======  ====================================

An earlier run on the first pass of this layout had failed structure and
crossings on the items that are now listed; ``--only crossings`` passed 7 of
7 once they were. The first shift IR run took each copy at its functional
70.2 mW (4.06%); the configuration now gives each copy the partition's own
shift power, 17.2 mW, and the shift run of power and IR drop passes
(``runs/excerpts/r13_signoff_top_shift.txt``).

Flat timing of this top with four copies of r12 (``make flat-timing``):

=======  ======  ============  ============  ======================================
mode     corner  setup (ps)    hold (ps)     worst
=======  ======  ============  ============  ======================================
func     SS      -7.7 (36)     +23.4         prior-stream input registers
func     FF      +132.7        +3.9
shift    SS      +68.5         -65.4 (3)     reset pins to their first stages
shift    FF      +650.9        -36.9 (3)     reset pins to their first stages
capture  SS      -7.7 (36)     -65.4 (3)     as func and shift
capture  FF      +132.7        -36.9 (3)     reset pins to their first stages
=======  ======  ============  ============  ======================================

The port budgets count from the mean clock arrival, which in a flat session
includes the copies' registers, about 20 ps later than the top's own. 41
scan hops were timed at each corner and all meet hold (the least 77 ps at
FF); 16 could not be timed, since they start or end on a register behind a
clock gate whose test enable is held at 1, through which OpenSTA passes no
clock.
