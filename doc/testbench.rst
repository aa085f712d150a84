Testbench
=========

The top-level testbench ``ofe_tb`` (``tb/ofe_tb.sv``) is written from
:doc:`interface`, :doc:`arithmetic` and the case files of :doc:`verification`.
It drives ``ofe_top`` as the instance ``dut`` through its ports only. It loads
each case with ``$readmemh``, programs the registers over AXI4-Lite, sends the
pixel and prior streams, and compares every posterior beat (``tdata``,
``tuser`` and ``tlast``) with the case's ``post.hex``. A run ends with the line
``BENCH PASS``, or with ``BENCH FAIL`` after the messages that explain it.

Running
-------

The bench is built once by Verilator and run from the project root, once for
each run below::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
        --output-split-cfuncs 1000 -j 4 --top ofe_tb -Mdir build/bench \
        rtl/*.v tb/models/fakeram_256x128.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
        tb/ofe_tb.sv
    build/bench/Vofe_tb +test=workload +period_ns=0.943

The kit files supply the models of the clock-gate cell and of the inverter
and AO22 cells in the clock multiplexers. The RTL files carry no timescale
of their own, so ``--timescale`` gives them the bench's and ``-Wno-fatal``
lets the warning about the mix pass. The split keeps the compiler's largest
file small enough to build in about five minutes. The bench also runs
unchanged in the four-state simulator (see ``tools/README.rst``).

================  ==========================================================
plusarg           meaning
================  ==========================================================
``+test=NAME``    the run, from the table below
``+period_ns=P``  period of ``clk`` in ns; ``axil_clk`` is ``clk`` divided by
                  two with its rising edges on rising edges of ``clk``
``+seed=N``       changes the gaps and stalls of the random streams
================  ==========================================================

Runs
----

Frames are sent back to back with ENABLE set, and every frame that is sent in
full must come out bit-exact, unless the table says otherwise.

==================  ===============  ===========================================
run                 cases            checks
==================  ===============  ===========================================
``workload``        workload         both frames without stalls; FRAME_COUNT;
                                     the throughput figures below
``regs``            smallest, and    reset value of every register; all RW
                    the one whose    fields with four patterns; byte strobes;
                    registers        writes to read-only registers; unmapped
                    differ most      addresses; a read and a write to one
                                     register at one edge; a waiting response
                                     holds off the next request; an odd
                                     height and a height below 8; a shadow
                                     write during the first frame applies to the
                                     second only; BUSY, FRAME_DONE as W1C,
                                     IRQ_ENABLE, ``irq``, FRAME_COUNT and
                                     FRAME_CYCLES; COPY_DONE kept by the
                                     FRAME_DONE clear and without ``irq``,
                                     cleared only under ``wstrb[1]``, bit 9
                                     alone; writes to COPY_BUSY and the
                                     STALL_CYCLES registers ignored
``core_reset``      smallest         a core reset in mid-frame, with the tests
                                     listed under resets; then a core reset
                                     while only the prior stream's ``tuser`` beat
                                     has been presented
``axil_reset``      smallest         a register reset in mid-frame, with the
                                     tests listed under resets
``exchange``        exchange,        a core reset one cycle long in the first
                    strong_edge,     exchange frame, once 1,600 prior beats
                    crossing         have been taken; then a strong_edge frame,
                                     the whole exchange frame and a crossing
                                     frame
``occlusion``,      the case of the  every frame of the case
``scatter_word``,   same name
``downward``,
``edges``,
``strong_edge``,
``vinteger``
``backpressure``    smallest         two frames with 30% random gaps on both
                                     inputs, the prior stream 700 cycles late in
                                     the first frame and the pixel stream in the
                                     second, ``m_post_tready`` low in 25% of the
                                     cycles and for six spells of 301 to 600
                                     cycles; the pixel stream held back for
                                     3,000 cycles in mid-row of stream row
                                     6 + H/2 of the first frame
==================  ===============  ===========================================

The smallest case is the one with the fewest rows. The shadow test takes as
its second case the one whose FRAME_HEIGHT, DET_THRESHOLD, MEAS_NOISE,
PROCESS_NOISE and HOLE_VAR differ from the first in the most fields. The
stripes case differs in all five, so every shadow is checked through the
posterior as well as through its read-back.

Scan shift
~~~~~~~~~~

The run ``shift`` is a power stimulus for shift mode, not a test, and is not
one of the runs above. Sign-off's shift power and IR drop take their activity
from it on the routed netlist, run with ``+test=shift +period_ns=5``. The
block is reset as in the other runs with ``test_mode`` and ``scan_en`` low.
Eight cycles later ``test_mode`` rises, and ``scan_en`` one cycle after it.
Both resets stay inactive while every bit of ``scan_in`` takes a new
pseudo-random value in each of 4,600 ``clk`` cycles. The first 2,600 of them
fill the chains, the longest of which runs through a copy and holds 2,586
flops, and the last 2,000 shift random bits through every flop. Then
``scan_en`` and ``test_mode`` fall together, and the run ends with
``BENCH PASS`` four cycles later.

In this run only, the three shift clocks have the period of ``clk`` and
follow its rising edge by a quarter, a half and three quarters of it. Copy 0
shifts on ``clk``, so the four copies shift on four phases. In every other
run the shift clocks run at 100 MHz with ``test_mode`` and ``scan_en`` low.

The scan chains exist only in the routed netlists, and the RTL ties the
partition's scan outputs low, so at RTL the run checks nothing of the design.
Shifting leaves every register of a netlist at a random value, so the port
checks below stop when ``test_mode`` rises and stay off to the end of the
run. The run prints three times as figures for a power window.

==================  ==========================================================
figure              time
==================  ==========================================================
``shift_start_ns``  ``scan_en`` rises
``shift_full_ns``   the chains are full of random bits
``shift_end_ns``    ``scan_en`` falls
==================  ==========================================================

Checks in every run
-------------------

* A posterior beat that arrives with no frame expected, or that differs from
  the case, is an error. The message gives the case, frame, beat, block row,
  and the expected and received beat.
* FRAME_COUNT and FRAME_CYCLES are read after the last frame (see below).
* ``tuser`` is set on beat 0 of a frame only, and ``tlast`` on beat 239 of
  every block row.
* Once ``m_post_tvalid`` is high it stays high, with the beat unchanged, until
  ``m_post_tready``. The same holds for ``bvalid`` and ``rvalid`` with their
  responses. ``bresp`` and ``rresp`` are OKAY.
* ``bvalid`` and ``rvalid`` rise at the edge that accepts the request, as the
  interface specifies.
* After the first reset no control output (the ready and valid outputs and
  ``irq``) is unknown, nor is a posterior beat, a read response or a write
  response while its valid is high.
* Every beat that the bench presents is taken, and no beat follows the last
  frame within 1,000 cycles.
* A watchdog ends the run after a budget of cycles set from the frames it
  sends, or after 40,000 cycles with frames outstanding and no stream beat
  taken, or after 4,000 register cycles for one AXI request.

The case files are checked as they load. The number of beats must match
``cfg.hex``, and the ``tuser`` and ``tlast`` bits must follow the stream format,
or the run fails.

Copy status
~~~~~~~~~~~

While a run waits for frames or posterior beats, the bench reads COPY_STATUS
back to back, about every eight ``clk`` cycles. Every read of COPY_STATUS, in
these waits or elsewhere, is judged against the reads before it. A read
accepted during a core reset, or within 8 cycles after it, is judged by the
run instead, and the rules start again after it.

* Bits 7:4 and 31:12 read zero.
* A COPY_BUSY bit that rises between two reads must read one more than 240
  cycles after the frame could first have started: the later of the edges
  that took the frame's two ``tuser`` beats, the previous frame's last
  posterior beat and the end of the core reset.
* A COPY_BUSY bit that has fallen does not rise again within the same frame.
* After a read that shows a copy busy and not done, no read shows it neither
  busy nor done.
* At the first read that shows a copy's COPY_DONE bit, its COPY_BUSY bit reads
  zero, unless the copy's next frame may have reached it by then.
* The STALL_CYCLES counts never go down between core resets.

After each frame's last posterior beat the bench reads COPY_STATUS until
COPY_DONE reads 0xF, for at most 400 reads, and COPY_BUSY must then read zero.
It reads the four STALL_CYCLES counts before the next frame can reach a copy,
and each must have grown by no more than the FRAME_CYCLES of the frame. A
write of 0xF00 with ``wstrb`` 0001 must leave COPY_DONE at 0xF, and a write of
the run's clear mask with ``wstrb`` 0010 must clear exactly those bits. The
log gives, for every frame, the cycle of each copy's first COPY_DONE read
from the frame's last posterior beat. COPY_DONE and FRAME_DONE are not
ordered, so neither is checked against the other.

At the end of every run each STALL_CYCLES count must still read its value from
after the last frame, and COPY_BUSY must read zero. After the first reset of
every run, and after each core reset, COPY_BUSY and the four counts read zero.

In the ``backpressure`` run the pixel stream is held back for 3,000 cycles in
the middle of stream row 6 + H/2 of the first frame, and each count must grow
by at least the held cycles between its two reads less 1,040: a copy can
issue the 512 columns of the window row it is reading, 512 of the row it
holds, and 16 more for the counter's latency.

Resets
------

A reset's output checks start a few cycles after the reset input falls, to
allow for its synchronizer and the registered distribution behind it: 8
``clk`` cycles for ``rst_n`` and 6 ``axil_clk`` cycles for ``axil_rst_n``.

========================  ================================================
reset                     checks
========================  ================================================
core reset                ``s_pix_tready``, ``s_prior_tready`` and
                          ``m_post_tvalid`` low until 256 cycles after
                          ``rst_n`` rises; COPY_STATUS read in the first
                          cycle after the first reset and FRAME_COUNT in the
                          first cycle after the second; FRAME_COUNT,
                          FRAME_CYCLES, BUSY, COPY_BUSY and every
                          STALL_CYCLES count cleared; CONTROL, the five
                          shadowed registers, FRAME_DONE and COPY_DONE kept
                          (0x5 at the second reset); the rest of the cut
                          frame dropped and the next frame bit-exact
register reset            ``awready``, ``wready``, ``arready``, ``bvalid``
                          and ``rvalid`` low until two cycles after
                          ``axil_rst_n`` rises; COPY_STATUS read in the
                          first cycle after the reset as 0x00F, with
                          COPY_DONE cleared from 0xF and COPY_BUSY as before
                          the reset; no STALL_CYCLES count lower than before
                          it; every register at its reset value and ``irq``
                          low; the frame in flight bit-exact, and every copy
                          then sets its COPY_DONE bit; FRAME_COUNT not
                          cleared; no frame started in the next 2,000
                          cycles; the waiting frame bit-exact once the
                          registers are written again
========================  ================================================

The core reset of the ``exchange`` run is one cycle long. It cuts the frame
while entries and credits cross the links, and the strong_edge frame after it
has zero motion everywhere, so an exchange entry kept across the reset would
win its slot and change the posterior. COPY_BUSY and the counts must read
zero after it as after a long reset. Before the block stretched every core
reset to four cycles, this run failed from about 1,480 prior beats on.

The first core reset comes once the first posterior beats of a frame have
been sent, while the pixel stream is still flowing. During the reset the
stream inputs keep presenting the rest of the cut frame, so the first cycle
after the reset already offers beats. In the second
core reset the prior stream withdraws its waiting ``tuser`` beat, as its
source would in the same reset, and then sends the rest of that frame and a
whole new frame. A ``tuser`` beat that survived the reset would pair with the
new pixel frame and shift the prior stream by one beat.

FRAME_CYCLES is compared with the cycles that the bench counts from the later
of the two ``tuser`` beats (or the previous frame's last beat) to the frame's
last posterior beat. The register may read up to 16 cycles fewer, because the
frame starts after the beats leave the input registers.

Throughput
----------

The ``workload`` run prints these figures:

============================  ================================================
figure                        measurement
============================  ================================================
``cycles``                    from the first ``tuser`` beat taken to the last
                              posterior beat, both frames
``row_cycles``                cycles per image row: the cycles between the
                              first beats of block rows 2 and H/2 - 3 of each
                              frame, summed over the frames and divided by the
                              number of image rows between them
``frame_overhead_cycles``     the cycles between the first posterior beats of
                              consecutive frames, less H times ``row_cycles``
``pixels_per_cycle``          1920 * 1080 / (1080 * ``row_cycles`` +
                              ``frame_overhead_cycles``)
============================  ================================================

So the sustained rate is that of back-to-back 1080-row frames, with the row
time measured away from the first and last block rows of the short frames
and the frame overhead added once per frame.

Readings of the specification
-----------------------------

The bench takes these readings where the specification leaves a choice.

* FRAME_HEIGHT reads back the written bits 10:1. The clamp to 8 to 1080 acts
  on the frame only.
* A core reset does not clear FRAME_DONE, which is a register, and a register
  reset does not clear FRAME_COUNT, which counts frames since the core reset.
* A core reset acts for at least four cycles inside the block, so a
  one-cycle pulse at ``rst_n`` is a full reset.
* The timing of FRAME_DONE against a W1C write in the same cycle, and the
  exact edge of the frame start against a shadow write, are not checked,
  because the bench cannot see the frame start cycle. The same holds for a
  copy's done event against a COPY_DONE clear, which ``tb_regs`` checks.
* COPY_BUSY reads one "until the read at which" COPY_DONE first reads one, so
  it reads zero at that read.
* At the register reset of ``axil_reset`` every copy is in flight and none
  is done: block row 1 of the frame is being sent, so every copy has sent
  words of block row 0, and a copy's last word may enter the merge only once
  block row H/2 - 2 has been sent. So COPY_STATUS must read 0xF0F before the
  reset and 0x00F after it.
* A copy holds at most one window row of its own besides the row it reads,
  which bounds the columns it can issue while the pixel stream is held back.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic for
each level and runs every bench run on each. A partition mutant is made in
the module, so it acts in all four copies, which sign-off tests as
``dut.u_strip0`` to ``dut.u_strip3``. The figures below are from the runs of
2026-12-22 in ``build/h32/strip-mut`` and ``build/h32/top-mut``, on the RTL of
commit 8818ff9 with the copy status registers.

=========  ==================  ==================
level      general draw        control draw
=========  ==================  ==================
partition  26 of 30 caught     17 of 20 caught
top        26 of 30 caught     16 of 20 caught
=========  ==================  ==================

The bars are 26 of 30 and 14 of 20. Every survivor left in the partition's
general draw is shown below to be out of reach of a test that checks only
what the specification states.

``ofe_reduce.v:163``, ``in_last`` held at 0 in the frame-done pulse, survived
until the copy status registers, because it reaches only the partition's busy
and frame-done flags. It is now caught in every run: no copy ever sets its
COPY_DONE bit, so the wait for COPY_DONE to read 0xF after the first frame
fails, and COPY_BUSY still reads 0xF at the end of the run.

Two cases serve the mutants in particular. The stripes case has vertical
stripes three pixels wide, moved one pixel right under strong noise, and
every shadowed register off its reset value: a determinant threshold of 1,
measurement noise of 8, process noise of 256 and a hole code of 0xC0. Its v
increment is badly conditioned, so the sum of prediction and increment passes
both ends of the 12-bit range in every copy, and its measurement variance
reaches 2 square pixels and more. It is the second frame of ``regs``. The
crossing case sends the last 12 sources left of each boundary across it in
one burst, onto rows two apart and so onto one memory, and leaves the first
12 sources right of each boundary empty. An entry for another word than the
last one takes both a read and a write of the memory port, so the receiving
copy takes the burst more slowly than it arrives and its left receive buffer
fills. The burst pattern was chosen by trial among random ones. It is the
last frame of ``exchange``.

The bench runs the shift clocks at 100 MHz in all 12 test runs, so that a copy's
clock multiplexer that lets a shift clock through in functional mode shows at
the ports; the top's mutant of that kind is caught so.

.. list-table:: Survivors caught by the two cases
   :header-rows: 1
   :widths: 8 30 50 12

   * - level
     - mutant
     - what it changes
     - run
   * - partition
     - ``ofe_kalman.v:183``, bit 0 of the negative saturation of the v sum
     - a sum below -2048 gives -1 in place of -2048. The prediction's v is at
       most 384 in magnitude, so only a reliable pixel whose increment is
       below about -26 pixels reaches it, and no case at the reset register
       values has one
     - ``regs``
   * - partition
     - ``ofe_delay.v:18``, bit 16 of the Kalman stage's delayed ``r`` held at 1
     - bit 16 is bit 5 of the exponent, so ``r`` changes only from 2 square
       pixels up, and then ``k * r`` grows by 2^32 and its code saturates.
       With the reset measurement noise of 0.5 no reliable pixel of the other
       cases has ``r`` of 2 or more
     - ``regs``
   * - top
     - ``ofe_entry_pool.v:147``, age bit of copy 2's left receive buffer
     - slot 6 is never marked older than a new entry in slot 0, so once both
       are taken in that order they can be offered together, and the ring
       writes the two entries ORed into one. The crossing frame shows it at
       blocks 480 to 483 of block rows 3 to 5
     - ``exchange``

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 30 50

   * - level
     - survivor
     - why no run catches it
   * - top
     - ``ofe_post_merge.v:107``, offset bit 9 of ``lower_data``
     - the offset becomes 128 times the copy less 512, outside the 512-bit
       word, and the two-state simulator keeps the low nine bits of the
       index, so it reads the same 128 bits
   * - top
     - ``ofe_sf_from_int.v:30``, negation of the Syy conversion
     - Syy is a sum of squares of at most 409,600, so its sign bit is never
       set and the negated branch is never taken
   * - top
     - ``ofe_ring_bank.v:203``, ``s2_first`` stuck at 0
     - the period gate also waits for every pending write to the row it
       opens, so only output timing moves. The workload's figures do not
       change under it
   * - top
     - ``ofe_xlink.v:60``, credit bit 2 of copy 1's right sender
     - the count never reaches zero, so the sender ignores its credits. This
       shows only if an entry reaches copy 2's left buffer while all 8 slots
       are taken. In the crossing frame and about 40 other bursts tried, the
       sender ran out of credits for at most 7 cycles, the buffer held at
       most 7 entries, and no entry was lost under the mutant. Longer waits
       need entries for rows that copy 2 has not opened while copy 1 has,
       that is copy 1's clear pointer about 60 words ahead, and the row
       distributor's ping-pong let it lead by about 51 in every case tried
   * - partition
     - ``ofe_sf_pack.v:18``, underflow test of Sxy * Sxy
     - no run reaches it. Nonzero integer sums are at least 1 in magnitude,
       so the product's exponent is at least 63, and a zero Sxy gives zero
       through the zero flag either way
   * - partition
     - ``ofe_sf_add.v:63``, hidden bit of the smaller operand in p + r
     - no run reaches it. The bit differs only when the smaller operand is
       zero. That is never ``p``, which is at least var(0) = 2^-16. It is
       ``r`` when the measurement noise register is zero, which no case sets
       for a frame, and even then the exponent distance is at least 47, the
       forced bit is shifted out of the 15-bit aligned value, and the sticky
       bit comes from the unchanged operand
   * - partition
     - ``ofe_xlink.v:61``, send-count reset of the right links
     - every core reset reaches it: the first reset of each run, the two of
       ``core_reset`` and the one-cycle reset of ``exchange``, which comes
       while entries cross the links. None shows at the ports, because the
       credits are reset at once and the count drains one entry a cycle, so
       a reset of three cycles or more empties the send buffer without the
       count's own reset, and every core reset inside the block lasts four
       cycles
   * - partition
     - ``ofe_ring_bank.v:203``, ``s3_row`` bit 4 of the odd-row bank
     - every frame reaches it, since every frame writes odd rows whose bit 4
       is clear. The row of stages 3 and 4 and of the written stage serves
       only the pending flag of the period gate, so such a write goes unseen
       there from stage 3 on. The gate can then open the row at the earliest
       in the cycle after the write's stage 4, its first warp read reaches the
       memory one cycle after the write, and the data read are the same,
       while a false match only holds the gate until the write has landed. So
       only timing can move, and under it the workload run gave the same
       figures (75,679 cycles, 3.631 pixels per cycle)

The two mutants of ``ofe_ring_bank.v:203`` could only be caught by timing. The
specification fixes no latency and no stall pattern at the ports; the one
timing figure it states is the sustained rate of at least 3.2 pixels per
cycle on the workload, and neither mutant moves the workload by a cycle.
