r17: copy status at the top, shift trunks, thin hold and a quieter ECO
======================================================================

r17 lays the top out again on the partition of r12, whose layout and views
are unchanged. It carries the register change of the review of the first
full pass (F1: the copies' status outputs now feed COPY_STATUS and four
STALL_CYCLES registers) and the flow changes for F5 and F6. The whole top
flow, synthesis to the merged GDS, took 7 minutes on 4 threads.

Shift trunks
------------

In r16 the tree stage's branch builder led each scan clock from the left
edge with one buffer about every 155 um, and setup repair then shrank those
buffers to BUFx2 and BUFx3, since the scan clocks carry data in func. Copy
3's pin came 230 ps after copy 0's, and its head hop's hold window was
970 ps. r17 replaces each trunk by a row of BUFx12 on a straight line from
the port to the copy's multiplexer, one every 100 um, keeps it from repair,
and delays the early trunks to copy 0's insertion.

==================  ===========  ===========
insertion in shift  r16 (cts)    r17 (cts)
==================  ===========  ===========
copy 0 (clk)        307.7 ps     324.0 ps
copy 1              287.4 ps     325.5 ps
copy 2              402.8 ps     313.8 ps
copy 3              537.0 ps     349.6 ps
spread              249.6 ps     35.7 ps
==================  ===========  ===========

The plan derives a tolerance of 265 ps from the current stagger (Test).

ECO stage
---------

The first r17 build (the RTL of 7538815, the trunks as committed in 6cc58b4
and the ECO stage of 987db83, the table's first r17 row) ran the ECO stage
of r16 unchanged. Its repair found no
slew or capacitance check over its limit with the test pins' case analysis
lifted, yet sharpened 1,254 nets into or over the copies, buffered long
wires and changed 1,032 nets in all; a BUFx2 with a 178 ps edge landed on the
path from ``u_frame.cfg_process_noise[3]`` to copy 3, and setup at SS went
from +12.3 ps at the route stage to -7.5 ps. A repair with the copies'
critical nets set don't-touch lost the same path (-8.8 ps), because the path
was not critical before the repair. The stage now checks first, against 90%
of the 320 ps slew limit, and repairs only on a violation. On r17 it found
none (``eco: 0 slew or capacitance checks over 90% of their limit``); with
the check at 150 ps it found 2,452 and repaired, so the check is seen to act.

A net of a trunk named like its buffer (``scan_clk1_trunk0``) stopped
sign-off's gate-level simulation, whose netlist reader refuses a cell and a
net of one name; the nets now take a suffix, and the layout is otherwise
the same.

Hold margins
------------

The reset pins' first registers get 25 ps more hold margin at SS in the
test-mode hold stage (6 registers, 4 more buffers than r16), and the 944
registers behind the copies' outputs get 15 ps more on routed wires (about
1,000 more hold buffers at the route stage).

Flow figures
------------

==========================  ===========  ===========
                            r16          r17
==========================  ===========  ===========
setup at SS, routed         +18.8 ps     +12.3 ps
hold at FF, routed          +6.4 ps      +6.0 ps
hold at SS, routed          not kept     +34.3 ps
placed cells, taps in       41,195       42,615
area, taps in (um2)         3,770        3,980
hold buffers                not kept     7,652
==========================  ===========  ===========

The 795 cells of the copy status logic and the denser hold repair take the
area up by 210 um2. The worst setup path at the route stage is the shadow
register path to copy 3 as before.
