Top level
=========

``ofe_top`` holds the four strip copies and the logic that feeds them, joins
their results and carries the registers. The pixel and prior streams enter
through the frame controller, which writes them into the row and prior
distributors. Each distributor keeps two memories as a ping-pong pair and
hands every copy its own part of a row. The copies return half-blocks to the
posterior merge, which finishes the 2x2 blocks and sends them out in raster
order. The ports and registers seen from outside are given in
:doc:`interface`.

Units
-----

=====================  ==================  =================================================================================================
instance               module              function
=====================  ==================  =================================================================================================
``u_frame``            ``ofe_frame_ctrl``  pin registers of both input streams, frame start and discard, frame end, shadows, status counters
``u_rowdist``          ``ofe_row_dist``    pixel row buffer 0 and 1 (``u_mem0``, ``u_mem1``), window reads of the copies
``u_priordist``        ``ofe_prior_dist``  prior row buffer 0 and 1 (``u_mem0``, ``u_mem1``), two walks per copy
``u_postmerge``        ``ofe_post_merge``  posterior buffer 0 and 1 (``u_mem0``, ``u_mem1``), block mean, ``m_post_`` port
``u_xrelay01`` to 23   ``ofe_xrelay``      relay registers between neighbouring copies ``k`` and ``k + 1``, both directions
``u_regs``             ``ofe_regs``        AXI4-Lite slave and register bank on ``axil_clk``
``u_reset``            ``ofe_reset_ctrl``  reset synchronizers, test bypass, registered reset trees
``u_clock_mux1`` to 3  ``ofe_clock_mux``   clocks of copies 1 to 3
``u_scan_hop0`` to 3   ``ofe_scan_hop``    head and tail flops of the seven chains of each copy
=====================  ==================  =================================================================================================

``ofe_stream_in`` (the input register of one stream) and ``ofe_rr_arbiter``
(a four-way round-robin arbiter) serve these units.

Input and output registers
--------------------------

The data, valid and user pins of both input streams go straight into flops,
and ``s_pix_tready`` and ``s_prior_tready`` come straight from flops. Behind
the pin register each stream has a two-entry hold queue. Because ready is
registered, it is raised only while the beat that may sit in the pin register
and one more beat still fit into the queue. A stream can therefore take one
beat a cycle while its writes go ahead. ``tlast`` of both input streams is not
used, since rows are counted.

A ready input cannot go through a flop before it is used, because the valid
register behind it has to change at the edge of the handshake. So
``m_post_tready`` drives the enable of the output register's clock gate and
the read pointer of its two-entry queue directly, and ``s_axil_bready`` and
``s_axil_rready`` drive the next state of ``bvalid`` and ``rvalid``. Every
other input goes into a flop first.

Wide data registers that load only on some cycles are clocked through
``ofe_clock_gate``, with ``scan_en`` on the test enable. These are the copies'
output registers in both distributors, the hold queues of both input streams,
the shadows, and the input registers, queue and output register of the
posterior merge. Control registers keep their enables in logic.

Frame control
-------------

A stream's head beat is the oldest beat in its hold queue, or the beat in its
pin register when the queue is empty. With no frame in flight, a head beat
without ``tuser`` is dropped and a head beat with ``tuser`` waits. The frame
starts in the cycle in which both heads carry ``tuser``, ENABLE is set and
both distributors can take a write. Both beats are then written as word 0 of
row 0, and the shadows load at the edge that ends that cycle.

The frame controller counts the words of each row and the rows of each
stream, H + 6 pixel rows and H/2 prior rows, with H from the height shadow.
Once a stream has delivered its rows, its next beats wait in the hold queue
until the frame has finished, and are then handled as above. This keeps a
second frame that arrives early from being dropped beat by beat.

The posterior merge reports the frame end one cycle after the cycle in which
the last posterior beat was sent. The frame controller then clears BUSY, adds
one to FRAME_COUNT and stores the cycle counter as FRAME_CYCLES. The counter
is 1 in the start cycle and counts up to the sending cycle. The frame-done
event is held for two core cycles, so exactly one register clock edge sees it.

After a core reset the controller keeps both ``tready`` outputs low for 256
cycles, the time in which the copies write their prediction rings empty.

Both distributors take their rows from the frame controller through the same
write port.

===============  =====  =====  ===================================================
port             dir    width  description
===============  =====  =====  ===================================================
``write_valid``  in     1      a beat is written this cycle when ready is high
``write_ready``  out    1      the buffer next in turn is free
``write_data``   in     128    the stream beat
``write_word``   in     8      word of the row, 0 to 239, used as the address
``write_first``  in     1      the row is the first of its frame
``write_last``   in     1      word 239, the buffer is full after this write
===============  =====  =====  ===================================================

Row distributor
---------------

Each memory holds one stream row: 240 words, written at the stream rate at
the word's own address. Rows go to the memories in turn. A memory that holds
a whole row is read by the copies and is written again only after all four
copies have issued the last read of their window in it.

Copy ``k`` reads 64 beats for every row. Beat ``i`` is image word
``60k - 2 + i``. Copy 0 reads word 0 for its beats 0 and 1, and copy 3 reads
word 239 for its beats 62 and 63. On the way back such a beat is filled with
the edge pixel, byte 0 or 7 in the current lane and byte 8 or 15 in the
previous lane. ``pix_sof`` is set on beat 0 of the first row of a frame and
``pix_eol`` on beat 63.

A memory has one port, and the buffer being written is never read. The
copies that have a read pending are served round robin, one read a cycle.
Every copy has a single output register and issues a read only while that
register and its read pipeline are empty. A copy therefore receives at most
one beat every four cycles, which covers its rate of one beat per 8 cycles in
normal rows and its share of the port in the six lead rows.

=========  ===============================================================
cycle      read pipeline
=========  ===============================================================
``t``      arbitration, address and chip enable to the memory
``t + 1``  memory read, output registered at the end of the cycle
``t + 2``  edge fill, copy output register loaded at the end of the cycle
``t + 3``  beat offered on ``pix_valid``
=========  ===============================================================

Prior distributor
-----------------

The prior row buffer works like the pixel row buffer. Each memory holds one
block row of 240 words. Copy ``k`` reads its words ``60k`` to ``60k + 59``
twice, the first walk and then the second. ``prior_eol`` is set on word 59 of
each walk, and ``prior_sof`` on word 0 of the first walk of a frame's first
block row. A memory is written again only after every copy has issued the
last read of its second walk.

Posterior merge
---------------

Each copy sends 60 words for every output row. Copy ``k``'s word ``i`` of
block row ``by`` belongs to posterior word ``60k + i``. The merge takes one
word a cycle from the copies' input registers, round robin.

* A word of an even row is written into posterior buffer 0 at ``60k + i``.
* A word of an odd row reads that word back from buffer 0. Two cycles later
  the mean of the two half-blocks is written into buffer 1 at the same
  address. The mean is the Reduction mean of :doc:`arithmetic`.

Buffer 1 is read out in raster order, one block row of 240 words after the
other. A word is read as soon as its copy has written it for the block row
being sent, so the first words of a block row leave while the other copies
are still writing theirs. Writes into buffer 1 have priority over these
reads. The words pass through a two-entry queue into the output register,
which sets ``tuser`` on the first beat of a frame and ``tlast`` on beat 239 of
each block row.

The post_ready rule
~~~~~~~~~~~~~~~~~~~

``post_ready`` of a copy is a flop. It is high when the copy's input register
will be empty and the copy's next word may be written. A word of an even row
may always be written. A word of an odd row of block row ``b`` lands on the
buffer-1 word ``60k + i`` that still holds block row ``b - 1``, so it may only
be accepted once that word has been read out. The rule is checked against the
read pointer before the edge, which can only lag behind, so it errs on the
safe side. Buffer 0 needs no such rule because each copy owns its 60 words
and reads and writes them in order.

Registers
---------

``ofe_regs`` registers every AXI4-Lite input pin before use. A request is
seen one register clock cycle after it appears on the pins, and its ready is
raised in the cycle after that. A write is accepted only when both valids
were seen and no write response is waiting, and a read only when no read
response is waiting. The pin registers still show an accepted request in the
next cycle, while its response is pending, so it is never taken twice.

The core reads ENABLE and the configuration registers directly, and the
register clock reads BUSY, COPY_BUSY, FRAME_COUNT, FRAME_CYCLES, the
STALL_CYCLES counters and the stretched copy done events directly. Both
clocks are timed as synchronous.

Resets and clocks
-----------------

Each reset pin passes through ``ofe_sync`` on its own clock. In test mode the
pin drives the tree directly. The core tree has a root register and one leaf
register for each copy and for each group of top units. The root is held
low for three cycles after the synchronizer releases, so that every core
reset acts for at least four core cycles. The register tree has a root and
one leaf. A register reset therefore acts in the logic from four register
clock cycles after the pin falls until four cycles after it rises, and a core
reset in the top's units from four core cycles after the pin falls until
seven cycles after it rises. Each copy registers its reset twice more
(``ofe_strip``), so the core reset reaches the copies' units two cycles later
at both ends.

Copy 0 and the top's core-domain flops run on ``clk``. Copies 1 to 3 are clocked through
``ofe_clock_mux``, which selects ``scan_clk1`` to ``scan_clk3`` while
``test_mode`` and ``scan_en`` are both high. The multiplexer is built from two
library cells, an inverter on the select and an AO22 gate, instantiated in
the RTL. With the select held constant by case analysis, only one clock
reaches the copy and no clock-gating check is inferred on the gate.

Scan
----

Chain ``4 + 7k + i`` enters through a head flop at the top into ``scan_in[i]``
of copy ``k``, and leaves through a tail flop from its ``scan_out[i]``. Both
flops are on ``clk`` and are placed beside the copy's scan pins. The long
route from the left edge therefore runs between flops of one shift phase.
Chains 0 to 3 are the top's own and are stitched by placement, so
``scan_out[3:0]`` is tied low in the RTL.

Copy status and open copy ports
-------------------------------

The three ``stat_`` outputs of each copy are taken into pin registers on
``clk`` (``ofe_copy_status``). ``stat_frame_done`` is a one-cycle pulse, so it
is held for two core cycles, like the frame-done event, and sets COPY_DONE at
the one register clock edge that sees it. COPY_BUSY is the pin register of
``stat_busy`` or the stretched done event, so that a copy's busy bit falls no
earlier than its done bit can be read. ``stat_stall`` advances the copy's
32-bit STALL_CYCLES counter, which holds at its maximum and is cleared by the
core reset.

``post_sof`` and ``post_eol`` stay open. ``post_sof`` marks the first word of
a copy's frame, and ``post_eol`` marks word 59 of each row. The merge counts
60 words a row for each copy from the core reset on, and every frame has H
rows, so ``tuser``, ``tlast`` and the frame end follow that count. In
functional mode (``test_mode`` and ``scan_en`` low) no sequence at the ports
can make the marks disagree with the count, so no check flag is built. A scan
shift with ``rst_n`` high can put the two out of step until the next core
reset.

Unit tests
----------

``tests/units/top/run.sh`` builds and runs each bench and exits non-zero if
any bench fails.

====================  ===================================================================
bench                 checks
====================  ===================================================================
``tb_regs``           reset values, field widths, byte strobes, unmapped and read-only
                      addresses, W1C and a frame finishing at the clearing edge, ``irq``,
                      read and write to one register at one edge, waiting responses,
                      register reset in mid-traffic and an access in the first cycle after it,
                      COPY_STATUS fields, its W1C under ``wstrb``, a copy done at the
                      clearing edge, a register reset with copy events
``tb_frame_ctrl``     dropped beats before ``tuser``, start only with both ``tuser`` beats
                      and ENABLE, shadows taken at the start edge, beat order under random
                      stalls, a queued frame waiting for the frame end, ``tready`` low for
                      256 cycles after reset, a core reset between the two streams'
                      ``tuser`` beats, BUSY, FRAME_COUNT, FRAME_CYCLES
``tb_row_dist``       every window beat, edge fill, ``pix_sof`` and ``pix_eol``, with slow
                      and stopped copies and a writer that has to wait for a buffer
``tb_prior_dist``     both walks of every copy, ``prior_sof`` and ``prior_eol``, an odd
                      number of block rows in a frame
``tb_post_merge``     every posterior beat against the mean, ``tuser``, ``tlast`` and frame
                      end, skewed copies, long stops of ``m_post_tready``, and a monitor on
                      both memories that fails on a word overwritten before it was used
``tb_top``            two frames through ``ofe_top`` with a behavioural copy whose
                      posterior words are its pixel word XOR its prior word, registers and
                      ``irq``, relay latency and order, outer links, scan hops, clock muxes,
                      stat outputs of the behavioural copy timed as in ``ofe_reduce``,
                      copy 3 held back at the frame end, COPY_STATUS and STALL_CYCLES
                      against STATUS
``tb_copy_status``    ``ofe_copy_status`` at a counter width of 4 against a model: pin
                      registers, the held done event, the busy bit, saturation and reset
====================  ===================================================================
