Rockport-OFE specification
==========================

Rockport-OFE computes dense optical flow for twelve 1920x1080 cameras at 120
frames/s (3.0 Gpixel/s) in ASAP7 at 1.06 GHz. Each pixel gets one gradient pass
against the previous frame, warped by a predicted flow, followed by a
Lucas-Kanade increment and a per-pixel Kalman update in a 19-bit short float.
The posterior is reduced to 2x2 blocks of 32 bits and streamed out, and the
fabric returns it one frame later as the prior field. The gradient method is
that of the paper "Superpipelined high-performance optical-flow computation
architecture" (sections 2 and 3.1), and the short float is the 19-bit format
of its stage S4 (section 3.3).

The block is hierarchical. The top level ``ofe_top`` holds four copies of one
hardened strip partition ``ofe_strip``, placed as ``u_strip0`` to ``u_strip3``
from left to right. These two names are the sign-off levels. Every value that
reaches an output is defined in :doc:`arithmetic`, every port and register in
:doc:`interface`, and the partition's pipeline in :doc:`microarchitecture`.

Rates
-----

A copy processes the 512 columns of its window (480 own columns and a halo of
16 on each side) at one pixel per cycle, so four copies give
4 x 480 / 512 = 3.75 output pixels per cycle before stalls. The cameras need
3.0e9 / 1.06e9 = 2.83 pixels per cycle, and the specification asks for at
least 3.2 sustained.

The sustained figure counts every cycle of a stream of full-height frames,
because a frame cannot start before the previous one has finished. A frame
of 1080 rows takes 1084 row passes of at least 512 cycles (555,008 cycles),
six lead rows in which only the previous-frame window fills (about 1,440
cycles at one beat per cycle), the pipeline drain and the last block row's
240 output beats. That is about 557,000 cycles, or 3.72 pixels per cycle
before stalls, which leaves 14% of the cycles for stalls from fetch misses,
ring conflicts and scatter backpressure. The testbench measures the row time
and the frame overhead separately on short frames and combines them for 1080
rows (:doc:`testbench`).

The scatter queue depth (8 to 32 entries) is the sizing parameter. The
first synthesis gave the partition 65,191 cells at a depth of 16 and 56,902
at 8, so the depth is 8, the smallest in the range (the measured size of
every unit is under Size). Under uniform 5.5-row downward motion a period still
takes its 1024 cycles at that depth (:doc:`prediction`), and the workload
run measures 3.63 pixels per cycle with it.

Strip partition
---------------

Data enters at the bottom edge and moves up through the pipeline. Every
partition port is registered inside the partition next to its pin.

=============  ===============================================================
unit           function
=============  ===============================================================
front end      5-tap smoothing and derivative kernels give Ix and Iy; It is the
               current pixel minus the previous frame sampled bilinearly at
               the predicted flow
tensor         sums of Ix2, IxIy, Iy2, IxIt and IyIt over a 5x5 window
solve          one incremental Lucas-Kanade solve in the short float, with the
               determinant as the reliability test
Kalman         per-pixel update of the block's prediction by the increment
reduction      mean of two horizontally adjacent posteriors into a half-block
scatter        forward warp of the prior field into the prediction ring, with
               occlusion arbitration and the neighbour exchange
=============  ===============================================================

Row timing fixes the memory sizes. Current row ``yin`` gives gradient row
``yg = yin - 2`` and tensor and output row ``yt = yg - 2``. Vertical prediction
is bounded to 6 rows and horizontal prediction to 8 columns, so the bilinear
fetch for row ``yg`` reads previous-frame rows ``yg - 6`` to ``yg + 7``. The
previous-frame lane of the pixel stream leads the current lane by six rows,
so when row ``yin`` arrives the window holds rows ``yin - 9`` to ``yin + 6``,
exactly the 16 rows that the fetch needs plus the row being written.

The fetch is decoupled from the interpolation. The ring word that the warp
reads gives the prediction for the next eight pixels, so fetch addresses run
eight pixels ahead, and each row of the bilinear pair keeps a current and a
next word. A window memory then needs at most four reads per eight pixels and
one write per sixteen, which fits its single port.

A gradient row stores Ix, Iy and It as signed 8-bit values at half scale,
saturated, because the line-buffer word has 24 bits for the three and It alone
spans 9 bits. The paper's derivative stages use 9 bits (section 3.3); the cost
of the narrower store is measured by the model in :doc:`accuracy`.

Memories
--------

All 30 memories are ``fakeram_256x128`` (256 words of 128 bits, one port, 218
ps access in its typical-only view), each behind the wrapper
``ofe_sram_256x128``. The single port decides every access pattern.

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 36

   * - level
     - instances
     - contents
     - accesses
   * - strip
     - ``u_linebuf/u_mem0, 1``
     - four image rows and four gradient rows, one column a word, even columns in 0
     - one read and one write a cycle, alternating between the two
   * - strip
     - ``u_prevwin/u_mem0, 1``
     - 16 previous-frame rows of 512 columns, 16 pixels a word, even rows in 0
     - look-ahead reads, the incoming row written in idle cycles
   * - strip
     - ``u_ring/u_mem0, 1``
     - eight block rows of 256 blocks, four blocks a word, even block rows in 0
     - warp reads, Kalman reads and clears, scatter read-modify-write
   * - top
     - ``u_rowdist/u_mem0, 1``
     - one 1920-pixel row each, current and previous lanes
     - written at the stream rate, read by the four copies
   * - top
     - ``u_priordist/u_mem0, 1``
     - one 960-block row of the prior field each
     - written at the stream rate, read twice by each copy
   * - top
     - ``u_postmerge/u_mem0, 1``
     - upper half-blocks of one block row, finished blocks of one row
     - see the posterior merge

Every strip memory is full, so a copy reduces along the row only, and the
posterior merge at the top completes each 2x2 block against the stored
upper half-block.

Prediction ring schedule
------------------------

Time is divided into periods of two pixel rows (one block row). In period
``n`` the warp reads block row ``n``, the Kalman stage reads block row ``n - 1``
on its even pixel row and reads and clears it on its odd pixel row, and the
scatter walks source row ``n + 4`` of the prior field. A source block lands up
to three block rows up or down, so source row ``n + 4`` writes rows ``n + 1`` to
``n + 7``. With rows ``n`` and ``n - 1`` that is nine rows, one more than the
ring holds, and row ``n + 7`` shares its slot with row ``n - 1``.

Admission is decided by the slot. A ring word is open for block row ``r`` once
the copy's own Kalman stage has cleared row ``r - 8`` at that word, or when row
``r - 8`` lies above the image. Every write, from the copy or from a neighbour
and in either walk, waits until its word is open. A word that was just
cleared is known to be empty, so a write to it needs no read.

The scatter walks each source row twice. The first walk, early in the
period, writes rows ``n + 1`` to ``n + 6``; the second writes row ``n + 7`` as the
Kalman stage clears it, and may run into the next period. The scatter queue
holds the copy's own entries, each exchange link has its own receive buffer
with credits, and both issue the oldest entry whose word is open and whose
memory is free.

Destinations within 16 columns of a strip boundary belong to both windows
and are sent to the neighbour as well. Each exchange entry carries its
destination block row, and each link carries entries in order with an
end-of-walk marker after each walk of each source row. A copy starts period
``n + 1`` only after its own first walk of row ``n + 4`` is written, both
neighbours' first-walk markers for that row have arrived, and every entry for
row ``n + 1`` is written. This keeps neighbours within one period of each
other and bounds the receive buffers. At frame start, periods -4 to -1 walk
source rows 0 to 3 (the preload).

After a core reset every ring word is written empty, and the Kalman stage
clears every row it retires, so the ring is empty at every frame boundary.
The protocol is model-checked in :doc:`protocol`.

Top
---

=================  ==========================================================
unit               function
=================  ==========================================================
row distributor    ping-pong row buffer; each copy reads its 512-column window,
                   and columns outside the image repeat the edge column
prior distributor  ping-pong block-row buffer; each copy reads its 240 blocks
                   twice, and a buffer is refilled only after every copy has
                   finished both walks
scatter exchange   one relay register per direction between neighbouring
                   copies, in the channel between them, with credit return
posterior merge    upper half-blocks into buffer 0; lower half-blocks joined
                   with them into finished blocks in buffer 1, which streams
                   out in raster order during the next even row; a copy's
                   ``post_ready`` is held low while its next write would land
                   on a word not yet sent
registers          AXI4-Lite register bank on ``axil_clk``, with core-domain
                   shadows loaded at each frame start
clocking and test  clock muxes to copies 1 to 3, reset synchronizers,
                   test-mode bypasses, scan head and tail flops
=================  ==========================================================

The exchange path is the copy's output register, the relay register, the
neighbour's input register and its queue write: four cycles without
contention.

Clocks and modes
----------------

=========  ======================  ===============================================
mode       case analysis           clocks
=========  ======================  ===============================================
func       test_mode 0, scan_en 0  ``core_clk`` on ``clk``, 943 ps; ``axil_clk`` on
                                   ``axil_clk``, 1886 ps, generated from
                                   ``core_clk`` by division by two, edge-aligned
shift      test_mode 1, scan_en 1  ``shift_clk0`` on ``clk`` and ``shift_axil_clk`` on
                                   ``axil_clk``, 5 ns rising at 0; ``shift_clk1``
                                   to ``shift_clk3`` on ``scan_clk1`` to 3, 5 ns
                                   rising at 1.25, 2.5 and 3.75 ns
capture    test_mode 1, scan_en 0  as func (launch-off-capture at speed)
=========  ======================  ===============================================

Uncertainty is 28 ps for setup (100 ps in shift) and 8 ps for hold. Every mode
is signed off at SS (0.63 V, 100 C) and FF. Inside the partition the clock is
``core_clk`` in func and capture and ``shift_clk`` in shift, on its ``clk``
port. Each of copies 1 to 3 is clocked through a clock mux (``ofe_clock_mux``)
that selects ``scan_clk1`` to 3 while ``test_mode`` and ``scan_en`` are both high;
copy 0 and the top shift on ``clk``. Paths between ``axil_clk`` and
``core_clk`` are timed as synchronous.

All flops use synchronous resets, because ASAP7's scan flops have no
asynchronous reset. Each reset port passes through a two-flop synchronizer
(``ofe_sync``) and a registered distribution tree, and test mode bypasses the
synchronizer. What a reset of each domain does alone is in :doc:`interface`.

Test
----

Every flop is a scan flop, and clock gates (``ofe_clock_gate`` on
``ICGx1_ASAP7_75t_R``) take ``scan_en`` on their test enable. Each copy has 7
chains and the top 4, and the chains of one level differ in length by at most
10%. Chains are stitched by placement after the first global placement. The
partition's are stitched again once its clock tree is built, in the order of
a depth-first walk of the tree, so that consecutive flops share most of
their clock path and the scan hops need few hold cells (release 1.1,
:doc:`../runs/r23_hold_cells`). A top chain that crosses between
``axil_clk`` and ``clk`` flops gets a lockup latch.

Each copy chain has a head flop and a tail flop at the top, on ``clk``, placed
beside the copy's scan pins. The long route between the left edge and a copy
then runs between phase-0 flops with the whole 5 ns, and only the short hop
into and out of the copy spans phases: for copy ``k`` the head hop has
``1.25k`` ns for setup and the tail hop ``5 - 1.25k`` ns, with at least 1.25 ns
for hold on ideal clocks. The partition netlist is the same for all four
phases, so its shift hold is closed inside the partition, and flat shift
timing covers the heads and tails.

The four phases must reach the copies' clock pins with one insertion delay,
because every copy adds the same tree of its own behind its pin. Copy 0
shifts on the path that clocks it in func, so its func insertion is the
target for the scan clocks (307 ps at SS on placement estimates in r16). If
copy ``k``'s registers are clocked ``d`` later than its head and tail flops,
the hop windows become:

======  ===========  ===========  ===========  ===========
copy    head setup   head hold    tail setup   tail hold
======  ===========  ===========  ===========  ===========
1       1.25 + d     3.75 - d     3.75 - d     1.25 + d
2       2.5 + d      2.5 - d      2.5 - d      2.5 + d
3       3.75 + d     1.25 - d     1.25 - d     3.75 + d
======  ===========  ===========  ===========  ===========

Hold needs only the flops' hold time and 8 ps of uncertainty, so no hold
window runs short for any ``d`` under a nanosecond. Setup needs the hop's
own path and 100 ps of uncertainty, at most 580 ps at SS (copy 3's tail hops
in the flat timing of r16), which leaves room for ``d`` up to about 670 ps
either way.

The current stagger binds harder. The shift IR budget is taken at the average
power of the four phases, which holds only while no two copies switch
together. After its phase's edge a copy's registers are clocked over 41 ps
(the partition's shift skew in r16) and its logic settles within one
functional period of 943 ps, so a copy draws its shift current for at most
984 ps. Neighbouring phases, phase 3 and the next phase 0 among them, are
1,250 ps apart at their sources, so the insertion delays at the copies' pins
may differ by at most 266 ps. The tolerance is 265 ps between the earliest
and the latest of the four pins, and ``make clock-targets`` fails a wider
spread. The clock tree stage delays each scan clock to copy 0's insertion
within about one delay buffer (35 ps). Note that ``d`` also holds the top's
own skew at the head and tail flops. The same argument bounds it: each hop's
hold window, from the mean clock of the copy's registers to that of its head
or tail flops, must keep at least 1,250 - 265 = 985 ps, so that no copy
switches together with the top's phase-0 flops, and ``make clock-targets``
fails a shorter window.

Floorplan
---------

The partition is a rectangle 1.6 tall to 1 wide at 52% utilization, and
the floorplan sizes it from the netlist on every run. The plan first set the
height by two stacked memories (84 um each), their halos and a 30 um bottom
band, about 202 um, and the width by the area, from an estimate of 4,400 um2
of placed cells. The first synthesis gave about 11,100 um2 of placed cells
with 8,427 um2 of memories, which at 202 um of height made the outline
square. The outline is therefore 156.8 by 251.1 um (r05): the memory
columns stand on the bottom band, and the height above them is one region of
logic across the whole width. Memories are never rotated, because their pins
sit on one vertical edge on M4.

==============  ==============================================================
region          contents
==============  ==============================================================
bottom band     stream ports and their registers, scatter queue and exchange
                links (exchange pins low on the left and right edges),
                reduction
left column     line buffer 0 and 1 stacked, flipped so that their pins face
                right
left channel    front end and tensor
centre column   previous window 0 and 1 stacked, pins facing left
right channel   solve, Kalman and ring access
right column    prediction ring 0 and 1 stacked at the right edge, pins
                facing left
==============  ==============================================================

The copies sit in a row above a strip of top logic and memories, with
channels of 12 um at most. The strip is about 108 um tall, because a memory
is 84 um tall. The pixel row buffers face each other across their logic at the
centre, the prior buffers sit to the left of them and the posterior buffers
to the right, each pair over its stream pins on the bottom edge. The register
bank and the test logic sit at the left end, beside their pins on the left
edge. The plan's first estimate of the die was 550 by 310 um; with the partition
at 156.8 by 251.1 um the die is 670.5 by 361.3 um (r05).

Copies route signals on M2 to M6 and the top on M2 to M7. The partition's grid
has M1 and M2 rails and straps on M5 and M6, which also reach the memories'
M4 supply pins, and its supply pins are its M6 straps. The top adds M7 straps
over everything at a pitch of 10 um or less, and M8 and M9 meshes that carry
power only. Bumps sit on a 50 um grid over the whole block with VDD and VSS
alternating, so each rail's nearest bumps are 71 um apart.

The top's M7 straps are 0.544 um wide, a VDD and a VSS strap in each pitch of
4.656 um, which is a 36th of the copy pitch (167.616 um). Every copy thus
meets its straps in the same places, and a VDD and a VSS strap stand either
side of each copy's centre line. The M8 and M9 straps are 1.92 um wide, the
widest under the 2 um rule, with 1.08 um between them, a pair in each 6 um,
so each rail covers a third of both layers. The spreading of each bump's
current through these meshes set most of the top's drop: at r13, with 1.6 um
straps at a 12.8 um pitch (an eighth of the area for each rail) and M7 at
9.6 um, the drop reached 4.1%.

Budgets
-------

=================  ============================================================
item               budget
=================  ============================================================
static drop, func  3% at 1.25 times the workload's power, checked as 2.4%
                   (15.2 mV) at the workload's power: 2.0% (12.6 mV) at the
                   top and 0.4% (2.5 mV) in a copy, with power at SS (0.63 V)
static drop,       3% (19 mV) at the average power of all four phases
shift              shifting: 2.5% (15.8 mV) at the top and 0.5% (3.1 mV) in a
                   copy
memory power       5 mW each in func, 0.3 mW in shift
cells              measured, see Size: 58,626 a copy after synthesis and
                   75,056 placed (r12), 11,289 and 41,195 at the top (r16),
                   341,419 placed in all; 30 memories
Vt mix             SLVT at most 35% of cells
ports              prior stream 613 ps outside, so 330 ps inside; pixels 425
                   (518 inside); posterior 470 (473 inside); AXI4-Lite 940 of
                   1886
=================  ============================================================

The drop limits add across the hierarchy, so each level holds a share. A
copy's own IR analysis is fed where the top's M7 straps cross its M6 pins, so
that the drop along the M6 straps is counted in the copy's share. Power for IR
is computed at SS (0.63 V), so that the percentages and the millivolt goals
agree.

The limits files in ``signoff/`` carry the figures that sign-off measures.
Utilization, channel widths, aspect ratio, pin sides, memory orientation,
chain balance, Vt mix, skew, insertion delay and the shift phases are held by
the project's own scripts.

Size
----

The sizes are measured on the layouts of release 1.1, the partition of r23
(commit 8cac749) and the top of r31 (commit 2ef6c15,
:doc:`../runs/r23_hold_cells`), each
from its synthesized netlist and its routed DEF (``make unit-sizes``). Synthesis keeps
a unit's name only on registers and clock gates, so every other cell is
counted with the unit of the nearest register or memory that it feeds, and a
cell that feeds none with the unit that drives it. Areas are LEF areas in
um2. The placed columns include what repair added to a unit but leave out its
hold cells (hold buffers and, in the partition, delay cells), which are
counted on their own. Cells that serve no one unit
have rows of their own. The figures inside a unit below come from
``scripts/unit_sizes.py --depth 2``.

=================  =========  ==========  =========  ==========  =========  =======
partition, unit    registers  synthesis   um2        placed      um2        hold
                              cells                  cells                  cells
=================  =========  ==========  =========  ==========  =========  =======
u_solve            2,547      12,062      1,718      12,399      1,930      136
u_kalman           3,986      11,097      1,789      11,240      2,098      312
u_ring             2,283      7,479       1,196      8,095       1,405      274
u_prevwin          2,126      5,236       982        5,528       1,167      283
u_tensor           1,157      4,846       757        4,936       850        89
u_xl and u_xr      1,688      6,484       979        6,690       1,118      259
u_scatter          1,026      4,222       617        4,363       699        369
u_reduce           1,584      2,723       590        2,744       717        37
u_frontend         738        1,721       311        1,734       367        45
u_linebuf          392        960         161        998         194        149
u_bilinear         90         952         128        975         137
u_pix              263        283         79         287         100        334
u_ctrl             100        450         64         495         74         2
own registers      102        111         30         154         41         133
clock tree                                           1,162       201
scan enable tree                                     995         83
port buffers                                         971         64
ties, scan chains                                    51          2          8
taps                                                 4,623       135
total              18,082     58,626      9,401      68,440      11,382     2,430
=================  =========  ==========  =========  ==========  =========  =======

With its hold cells the partition has 70,870 placed cells in 11,542 um2,
and six memories. Registers set its size. The kit's flops have only an
inverted output and synthesis keeps every register's polarity, so most flops
carry an inverter. The 18,082 flops and 13,830 inverters make 31,912 of the
58,626 cells, and the flops alone take 5,273 of the 9,401 um2. The layout swaps each flop for a scan flop a
quarter larger, which with repair takes the area to 11,393 um2 before hold
buffers. The size check of the partition's sign-off counts 58,571 cells,
buffers and ties aside, against at most 81,000 (the top's of r16 counts
11,278 against 42,000).

``u_solve`` solves every pixel in 17 stages of short float (:doc:`solve`).
Its three eight-stage dividers, for du, dv and r, take 3,878 cells, because
each stage makes two restoring steps of a 13-bit subtraction and carries its
operands on (315 to 323 registers a divider). Seven multipliers (the six
products and the noise term, 4,187 cells), four adders (2,297) and five
conversions from integer (1,288) make the rest.

``u_kalman`` has less arithmetic, one divider, three multipliers, two adders
and two conversions to integer (4,701 cells), but the most registers. The
prediction word FIFO holds eight words of 128 bits (1,024 registers, 1,431
cells). The gain's division sets a latency of 23 cycles, over which delay
lines carry du and dv (38 bits for 17 cycles), r (19 bits for 17), the
predicted motion (24 bits for 21), the column with its first and last flags
(11 bits for 23) and the variance codes, 1,952 registers and 3,904 cells.

``u_ring`` has a bank for each memory, a four-stage read-modify-write
pipeline that merges scatter entries into ring words. A bank holds a word of
128 bits with its 68 bits of order keys (17 a block) in its last stage and
again for a following write to the same word, 836 registers and about 2,670
cells. The ring's control keeps two words of each prediction stream (512
registers) with the row and word counters.

``u_prevwin`` keeps four 128-bit look-ahead words for each of its memories
(1,024 registers), the row write buffer (256), the warp word and the motion
(224) and an eight-entry fetch queue of 36 bits (288). ``u_tensor`` forms 25
signed products a column, five for each of the five gradient rows (7 by 7 and
7 by 8 bits), sums them by column and keeps four past columns of 80 bits for
the five-column window.

Each exchange link and the scatter's own queue is an entry pool of eight
51-bit entries that offers each memory the oldest entry whose word is open,
every cycle. The age and admission compares across the entries make a pool
2,460 to 2,690 cells. ``u_reduce`` is mostly its posterior word FIFO, ten
words of 130 bits (1,300 registers).

In r12, the partition of 1.0, 4,294 of its 6,661 hold buffers delayed scan
connections, because its chains were stitched by location before the clock
tree. In r23 the chains follow the tree and hold repair may use the
library's delay cells: of the 2,430 hold cells, 1,838 delay data inputs, 481
data inputs behind a clock gate, and 111 scan inputs (39 of them behind a
clock gate). The hold column counts a cell on a scan connection with the
unit that drives it.

=================  =========  ==========  =========  ==========  =========  =======
top, unit          registers  synthesis   um2        placed      um2        hold
                              cells                  cells                  cells
=================  =========  ==========  =========  ==========  =========  =======
u_postmerge        1,336      3,319       597        4,388       793        1,414
u_frame            1,007      2,262       404        2,334       489        2,190
u_priordist        843        1,541       316        2,174       438        293
u_rowdist          843        1,636       324        2,100       436        174
u_regs             160        611         92         721         111        214
u_copy_status      148        738         95         813         112        24
u_xrelay01 to 23   336        348         99         349         124        796
u_scan_hop0 to 3   56         112         19         325         61         122
u_reset            17         32          6          42          8          7
u_clock_mux1 to 3             7           1          30          5
copy ports                    1,478       65         2,595       165        1,333
clock tree                                           264         45
scan enable tree                                     231         25
ties, scan chains                                    131         6          15
taps                                                 18,080      527
total              4,746      12,084      2,018      34,577      3,346      6,582
=================  =========  ==========  =========  ==========  =========  =======

With its hold buffers the top has 41,159 placed cells of its own in
3,871 um2, with six memories and the four copies. Copy ports are the
inverters and buffers between the top's registers and the copies' pins. The
top's units are mostly 128-bit registers. Each distributor keeps an output
word for each copy and two words read from its memories (768 of its 843
registers), the merge an input word for each copy, the upper half-block, the
fetched word, a two-entry queue and the output register (1,152 of 1,336), and
the frame controller a pin register and a two-entry hold queue for each input
stream (768 of 1,007). Taps are 18,080 of the placed cells. Of these, 14,132
end the row segments at both sides, 9,340 of them in the narrow rows of the
margins and channels beside the copies.

RTL freeze
----------

The RTL is frozen at commit 85f991c, the last change to ``rtl/``. The
layout and sign-off runs after it (r06 to r09) called for no RTL change: the
port buffers, the fast-corner hold and the clock trees are layout work, and
the gate-level simulation of the routed partition of r06 passes. From here on an RTL
change names in its commit the report, review finding or failing test that
calls for it. CI checks line and branch coverage of both levels' benches
from the freeze on, against the 90% bar.
