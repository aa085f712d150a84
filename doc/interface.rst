Interface
=========

This chapter gives what is seen at the ports and registers of ``ofe_top`` and
of the strip partition ``ofe_strip``. The values in the streams are defined in
:doc:`arithmetic`.

Top-level ports
---------------

===================  =====  =========  ===========  ==========================================
port                 dir    width      clock        description
===================  =====  =========  ===========  ==========================================
``clk``              in     1                       core clock, 1.06 GHz
``rst_n``            in     1          clk          core reset, active low
``axil_clk``         in     1                       register clock, ``clk`` divided by two
``axil_rst_n``       in     1          axil_clk     register reset, active low
``s_pix_tdata``      in     128        clk          pixel beat
``s_pix_tvalid``     in     1          clk
``s_pix_tready``     out    1          clk
``s_pix_tlast``      in     1          clk          last beat of a row
``s_pix_tuser``      in     1          clk          first beat of a frame
``s_prior_tdata``    in     128        clk          four prior blocks
``s_prior_tvalid``   in     1          clk
``s_prior_tready``   out    1          clk
``s_prior_tlast``    in     1          clk          last beat of a block row
``s_prior_tuser``    in     1          clk          first beat of a frame
``m_post_tdata``     out    128        clk          four posterior blocks
``m_post_tvalid``    out    1          clk
``m_post_tready``    in     1          clk
``m_post_tlast``     out    1          clk          last beat of a block row
``m_post_tuser``     out    1          clk          first beat of a frame
``s_axil_awaddr``    in     8          axil_clk     AXI4-Lite write address (byte)
``s_axil_awvalid``   in     1          axil_clk
``s_axil_awready``   out    1          axil_clk
``s_axil_wdata``     in     32         axil_clk
``s_axil_wstrb``     in     4          axil_clk
``s_axil_wvalid``    in     1          axil_clk
``s_axil_wready``    out    1          axil_clk
``s_axil_bresp``     out    2          axil_clk     always OKAY
``s_axil_bvalid``    out    1          axil_clk
``s_axil_bready``    in     1          axil_clk
``s_axil_araddr``    in     8          axil_clk
``s_axil_arvalid``   in     1          axil_clk
``s_axil_arready``   out    1          axil_clk
``s_axil_rdata``     out    32         axil_clk
``s_axil_rresp``     out    2          axil_clk     always OKAY
``s_axil_rvalid``    out    1          axil_clk
``s_axil_rready``    in     1          axil_clk
``irq``              out    1          axil_clk     frame done, level
``test_mode``        in     1                       0 in normal operation
``scan_en``          in     1                       0 in normal operation
``scan_clk1`` to 3   in     1                       shift clocks of copies 1 to 3
``scan_in``          in     32         shift        chains 0 to 3 top, ``4 + 7k`` to ``10 + 7k`` copy ``k``
``scan_out``         out    32         shift
===================  =====  =========  ===========  ==========================================

Every output is driven from a flop, and every input goes into a flop next to
its pin, except the clocks, resets and test controls.

Pixel stream
~~~~~~~~~~~~

A frame of height H has H + 6 rows of 240 beats. Byte ``j`` (bits ``8j + 7`` to
``8j``) of beat ``i`` of stream row ``r`` is:

* for ``j`` of 0 to 7, current pixel ``p(8i + j, r - 6)``; ignored for ``r`` below 6;
* for ``j`` of 8 to 15, previous-frame pixel ``prev(8i + j - 8, r)``; ignored for
  ``r`` of H and above.

So the previous-frame lane leads the current lane by six rows. ``tuser`` is set
on the first beat of the frame only, and ``tlast`` on the last beat of each
row. The block counts beats by the frame height register; it does not check
``tlast``, and a ``tuser`` inside a frame is taken as data.

Prior and posterior streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both carry H/2 block rows of 240 beats. Beat ``i`` of block row ``by`` holds
blocks ``4i`` to ``4i + 3``, block ``4i + m`` in bits ``32m + 31`` to ``32m``.
``tuser`` marks the first beat of a frame and ``tlast`` the last beat of each
block row. The posterior stream sets both; the prior stream is read like the
pixel stream, by count.

Frame start and end
~~~~~~~~~~~~~~~~~~~

A frame starts when both input streams present a ``tuser`` beat, the previous
frame has finished and the enable bit is set. Both beats are then taken in one
cycle, and the register shadows are loaded in that cycle. Until then a
``tuser`` beat waits at the head of its stream and holds back the beats behind
it. A beat without ``tuser`` that arrives while no frame is in flight is
accepted and dropped. A frame has finished when its last posterior beat has
been sent.

So the pixel and prior streams always start a frame together, whatever the
order and distance of their first beats, and a core reset between them
leaves both streams waiting for their next ``tuser``.

Flow control
~~~~~~~~~~~~

Any input beat may wait for ``tready`` for any time, and ``m_post_tready`` may
be held low for any time, without loss or change of data. The posterior of a
frame is the same whatever the stalls on any stream.

Registers
---------

The registers are on ``axil_clk``. Addresses are byte addresses, and accesses
are 32 bits wide. An unmapped address reads zero and ignores writes, and an
address that is not a multiple of four is unmapped. Bits outside the listed
fields read zero and ignore writes. Every response is OKAY.

=======  ===============  ======  ===========  ===========================================
offset   name             access  reset        fields
=======  ===============  ======  ===========  ===========================================
0x00     CONTROL          RW      0x0          bit 0 ENABLE, bit 1 IRQ_ENABLE
0x04     STATUS           RO/W1C  0x0          bit 0 BUSY (RO), bit 1 FRAME_DONE (W1C)
0x08     FRAME_HEIGHT     RW      1080         bits 10:0, bit 0 reads zero
0x0C     DET_THRESHOLD    RW      0x24800      bits 18:0, short float (1024)
0x10     MEAS_NOISE       RW      0x1F000      bits 18:0, short float (0.5)
0x14     PROCESS_NOISE    RW      0x1C800      bits 18:0, short float (1/64)
0x18     HOLE_VAR         RW      0xA0         bits 7:0, variance code (16 square pixels)
0x1C     FRAME_COUNT      RO      0            frames finished since the core reset
0x20     FRAME_CYCLES     RO      0            core cycles of the last finished frame
0x24     ID               RO      0x4F464531
0x28     COPY_STATUS      RO/W1C  0x0          bits 3:0 COPY_BUSY (RO), bits 11:8 COPY_DONE (W1C)
0x2C     STALL_CYCLES0    RO      0            stall cycles of copy 0
0x30     STALL_CYCLES1    RO      0            stall cycles of copy 1
0x34     STALL_CYCLES2    RO      0            stall cycles of copy 2
0x38     STALL_CYCLES3    RO      0            stall cycles of copy 3
=======  ===============  ======  ===========  ===========================================

FRAME_HEIGHT takes effect as ``min(max(value, 8), 1080)`` with bit 0 cleared.
MEAS_NOISE and PROCESS_NOISE must not be negative, because a negative value
can make the divisor of the Kalman gain zero.
FRAME_CYCLES counts from the cycle in which the frame started to the cycle in
which its last posterior beat was sent, both included. BUSY is set while a frame
is in flight. FRAME_DONE is set when a frame finishes, and ``irq`` is
``FRAME_DONE and IRQ_ENABLE``. Writing a one to FRAME_DONE clears it; when a
frame finishes in the same cycle, FRAME_DONE stays set.

Copy status
~~~~~~~~~~~

COPY_STATUS and the STALL_CYCLES registers show each of the four copies
(copy ``k`` works on columns ``480k`` to ``480k + 479``) for bring-up and for
balancing the streams.

Bit ``k`` of COPY_BUSY is set when copy ``k`` takes the first window beat of a
frame, which is more than 240 core cycles after BUSY is set, and reads one
until the read at which bit ``k`` of COPY_DONE first reads one, which shows it
zero. The four bits rise and fall at different times. Between frames COPY_BUSY
reads zero once COPY_DONE reads 0xF, unless the next frame has already reached
a copy.

Bit ``k`` of COPY_DONE is set once copy ``k`` has handed the last posterior
word of the frame to the merge and has processed the last column of the
frame. COPY_DONE and FRAME_DONE are not ordered: when copy 3 finishes last,
its bit can be set several register cycles after FRAME_DONE is set and BUSY
reads zero. Software that needs all four copies waits until COPY_DONE reads
0xF. COPY_DONE does not drive ``irq``. Writing a one to a COPY_DONE bit with
``wstrb[1]`` set clears it; if the copy's done event is seen at the edge that
accepts the write, the bit stays set. Clearing FRAME_DONE does not clear
COPY_DONE, and writes to COPY_BUSY and to STALL_CYCLES are ignored.

The STALL_CYCLES register of copy ``k`` (offset ``0x2C + 4k``) counts every
core cycle from stream row 6 of a frame on in which copy ``k`` issued no
column, whatever held it, a window beat that has not arrived included (the
partition's ``stat_stall``). It changes only while bit ``k`` of COPY_BUSY reads
one, and it holds at 0xFFFFFFFF (about 4 s of stalls) until the next core
reset. The four counts are read at different edges and do not form a snapshot.
FRAME_COUNT and FRAME_CYCLES wrap.

The reset column gives the values after both resets. BUSY, COPY_BUSY,
FRAME_COUNT, FRAME_CYCLES and STALL_CYCLES follow the core reset only. ID is
unchanged by the copy status registers, which are part of the first released
register map.

Write and read handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~

A write is accepted, with ``awready`` and ``wready`` high together, in a cycle in
which ``awvalid`` and ``wvalid`` are both high and no write response is
waiting. The register takes the new value, byte by byte under ``wstrb``, at the
clock edge of that cycle, and ``bvalid`` rises with it. A read is accepted in a
cycle in which ``arvalid`` is high and no read response is waiting; ``rdata``
is the register's value before that edge, and ``rvalid`` rises with it.

A read and a write accepted at the same edge to one register return the old
value and then store the new one.

Shadows
~~~~~~~

The core works from shadow copies of FRAME_HEIGHT, DET_THRESHOLD, MEAS_NOISE,
PROCESS_NOISE and HOLE_VAR, loaded in the cycle in which a frame starts. A write
accepted at an edge before that cycle applies to the frame; a write accepted
at that edge or later applies to the next one. ENABLE is read at the frame
start only.

Resets
------

``rst_n`` and ``axil_rst_n`` are each synchronized to their clock by two flops,
and each must be held low for at least six cycles of that clock. A reset
reaches the logic four cycles after the first rising edge that sees the pin
low. A register reset leaves the logic four register cycles after the first
rising edge that sees the pin high. A core reset is stretched so that it acts
for at least four core cycles, and leaves the logic seven core cycles after
that edge. Until the reset arrives, the ports work as before it. After a
shorter pulse, a ready or valid output can still be high in the first cycles
after the pin rises, and a pulse that covers no rising edge is missed.

Core reset alone
  Every core-domain pipeline, buffer and counter is emptied, and the frame in
  flight is dropped; its posterior is not completed. ``s_pix_tready``,
  ``s_prior_tready`` and ``m_post_tvalid`` are low during the reset and for
  the 256 cycles after it in which the prediction rings are written empty.
  Each input stream then discards beats up to its next ``tuser``, and the
  next frame starts as above. FRAME_COUNT, FRAME_CYCLES, BUSY, COPY_BUSY and
  every STALL_CYCLES count are cleared. The registers keep their values, and
  so do FRAME_DONE and COPY_DONE. A core reset sets no COPY_DONE bit; a copy
  that finishes within four core cycles before the reset reaches the block
  may leave its bit set or clear.

Register reset alone
  The registers return to their reset values, and FRAME_DONE and COPY_DONE
  are cleared. COPY_BUSY and STALL_CYCLES follow the core and are not
  changed. A copy or a frame that finishes while the register reset acts
  leaves its bit clear.
  ``awready``, ``wready`` and ``arready`` are low and ``bvalid`` and ``rvalid``
  are low during the reset. The core finishes the frame in flight with its
  shadows, and then starts no further frame, because ENABLE is clear.

Requests that meet
------------------

* Two scatters to one ring word in consecutive cycles: the second sees the
  first's merged word. The result of several sources on one slot is the
  arbitration winner of :doc:`arithmetic`, whatever their order.
* A copy's own entry and a neighbour's entry for one slot: the same rule, so
  the order is free.
* The Kalman clear of a word against writes waiting for it: every waiting
  write for the next row on that slot is applied after the clear, never
  before it.
* AXI write and read to one register at one edge: read first (above).
* A register write against the frame-start shadow: above.

Strip partition ports
---------------------

The partition ``ofe_strip`` is clocked by ``clk`` and reset synchronously by
``rst_n``, which comes from the top's distribution tree. Every port is
registered next to its pin inside the partition.

======================  =====  =====  ==================================================
port                    dir    width  description
======================  =====  =====  ==================================================
``clk``                 in     1      core clock (shift clock of its phase in shift)
``rst_n``               in     1      synchronous core reset, active low
``strip_index``         in     2      copy number; copy 0 has no left and copy 3 no right neighbour
``scan_en``             in     1
``scan_in``             in     7
``scan_out``            out    7
``pix_data``            in     128    window beat, layout as the pixel stream
``pix_valid``           in     1
``pix_ready``           out    1
``pix_sof``             in     1      first beat of a frame
``pix_eol``             in     1      last beat of a window row (beat 63)
``prior_data``          in     128    four own prior blocks
``prior_valid``         in     1
``prior_ready``         out    1
``prior_sof``           in     1      first beat of a frame
``prior_eol``           in     1      last beat of a walk (beat 59)
``post_data``           out    128    four own half-blocks
``post_valid``          out    1
``post_ready``          in     1
``post_sof``            out    1      first half-block word of a frame
``post_eol``            out    1      last word of a row (word 59)
``xl_tx_data``          out    54     entry to the left neighbour
``xl_tx_valid``         out    1
``xl_tx_credit``        in     1      one buffer entry freed at the left neighbour
``xl_rx_data``          in     54     entry from the left neighbour
``xl_rx_valid``         in     1
``xl_rx_credit``        out    1      one receive buffer entry freed
``xr_*``                both          as ``xl_*``, to and from the right neighbour
``cfg_frame_height``    in     11     shadow of FRAME_HEIGHT as it takes effect, constant from the frame's first window or prior beat to its last post word (the top changes the shadows only at a frame start)
``cfg_det_threshold``   in     19     shadow of DET_THRESHOLD, constant as ``cfg_frame_height``
``cfg_meas_noise``      in     19     shadow of MEAS_NOISE, constant as ``cfg_frame_height``
``cfg_process_noise``   in     19     shadow of PROCESS_NOISE, constant as ``cfg_frame_height``
``cfg_hole_var``        in     8      shadow of HOLE_VAR, constant as ``cfg_frame_height``
``stat_busy``           out    1      a frame is in flight in the copy
``stat_frame_done``     out    1      one-cycle pulse one cycle after the later of the last post word's hand-over and the frame's last column
``stat_stall``          out    1      high in each cycle from stream row 6 on in which the copy issued no column, whatever held it, a window beat that has not arrived included
======================  =====  =====  ==================================================

Window stream
  For each stream row the top sends 64 beats, beat ``i`` holding window columns
  ``8i`` to ``8i + 7`` in both lanes. Columns outside the image repeat the edge
  column.

Prior walks
  For each source block row the top sends the copy's 60 words (its 240 own
  blocks) twice, the first walk and then the second, ``prior_eol`` on the last
  beat of each.

Posterior words
  For each output row the copy sends 60 words, each holding four half-blocks
  of its own blocks in order, rows in order. Word ``i`` holds block ``4i + m``
  of the copy in bits ``32m + 31`` to ``32m``, as in the posterior stream.

Exchange entries
  ==========  =====================================================================
  bits        field
  ==========  =====================================================================
  53:52       kind: 1 entry, 2 end of first walk, 3 end of second walk
  51:42       destination block row; for a marker, the source block row
  41:32       destination image block column (0 to 959); zero for a marker
  31:0        block (saturated motion and code); zero for a marker
  ==========  =====================================================================

  No entry is sent whose destination row lies outside the field.

  The link is credit-based: a sender holds one credit for each free entry of
  the receiver's buffer (the depth is given in the specification) and spends
  one for each entry or marker it sends. Entries and markers keep their order
  on a link.
