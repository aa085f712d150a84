Prediction side of the strip
============================

The prediction side turns the two prior walks of each source row into the
prediction ring and delivers the warp and Kalman streams from it. It has four
units. ``ofe_scatter`` registers the ``prior_`` pins, counts the walks,
saturates the motion, finds each destination and keeps the copy's own queue.
Two ``ofe_xlink`` instances (``u_xl`` and ``u_xr``) carry entries to and from
the neighbours. ``ofe_ring`` holds the period gate, the two stream readers,
the clear pointer and one access pipeline (``ofe_ring_bank``) in front of
each memory, ``u_mem0`` for even block rows and ``u_mem1`` for odd ones. The
own queue and both receive buffers are instances of ``ofe_entry_pool``.

Ring word ``w`` of block row ``r`` lies in memory ``r & 1`` at address
``((r >> 1) & 3) * 64 + w``, and holds window blocks ``4w`` to ``4w + 3``, block
``4w + m`` in bits ``32m + 31`` to ``32m``. An empty block is stored as
``0xFF000000`` and delivered as it is.

Periods
-------

The ring counts periods ``p`` from -4 at the start of a frame to H/2. The warp
reader sends block row ``r`` twice once ``p`` has reached ``r`` and the Kalman
reader has issued every clear of row ``r - 8``. The Kalman reader sends row
``r`` twice once ``p`` has reached ``r + 1`` and the warp reader has finished
row ``r``, and it issues the clear of each word together with that word's
second reading. The conditions between the two readers never hold either
back while the pipeline consumes both streams in step, but they keep every
clear between the last warp reading of the old row and the first of the new
one, whatever the depth of the consumers' buffers.

The ring moves from period ``p`` to ``p + 1`` when all of the following hold,
with ``s = min(p + 4, H/2 - 1)``:

* The copy's own first walks of source rows 0 to ``s`` have been pushed into
  the own queue, and no first-walk entry is left in the queue or in either
  access pipeline.
* The first-walk markers of rows 0 to ``s`` have arrived from each neighbour
  that exists (copy 0 has no left and copy 3 no right neighbour).
* No entry for row ``p + 1`` waits in the own queue, in a receive buffer or in
  an access pipeline, up to and including the cycle of its memory write.
* Two cycles have passed since the last step.

The pending flags and the bound ``s`` are registered, so they lag the period
by a cycle, and the two cycles between steps cover that lag. The scatter
starts the first walk of a source row no earlier than the period four rows
above it, so the preload walks rows 0 to 3 in periods -4 to -1 and no queue
ever holds first-walk entries of a row beyond ``p + 4``.

A frame ends for the prediction side when the Kalman reader has issued the
clear of the last word of row H/2 - 1 and the scatter has pushed the marker
of the second walk of that row. In the next cycle the period returns to -4,
and the readers, the clear pointer, the walk counters and the marker counts
return to the start of a frame. The ring is then empty and no entry is
pending. The restart does not wait for ``prior_sof``, because a neighbour's
first messages of the next frame must find the marker counts already
cleared, and the top starts the next frame only after every copy has sent its
last posterior word.

Walks
-----

The scatter takes a prior beat at most every other cycle, so ``prior_ready``
comes from a flop and the pin register never holds a beat that it cannot
pass on. A second register holds the beat being walked. The blocks of a beat
are processed one a cycle, so a walk takes 241 cycles with its marker. Beats
are counted against ``cfg_frame_height``, and ``prior_sof`` and ``prior_eol``
are not used.

=====  ===============================================================
stage  work
=====  ===============================================================
1      block of the beat, saturation to 512 and 384, column and row steps
2      window block ``b = 4i + m + 8 + dx``, destination row, image column,
       drop and routing tests
3      push into the own queue and the send buffers, all in one cycle
=====  ===============================================================

The stages advance together when the last one can push, that is when each
target it needs has room. A block is dropped when its code is 0xFF, when its
destination row lies outside the frame, when its window block lies outside
the image (below 8 in copy 0, above 247 in copy 3), or when its row step does
not belong to the walk. The first walk takes row steps of -3 to +2 and the
second walk only +3. A kept block goes to the own queue, and also to the left
neighbour when ``b`` is at most 15 or to the right neighbour when ``b`` is at
least 240. After the last block of each walk a marker goes to each existing
neighbour.

Admission
---------

The clear pointer is the position of the next clear, the Kalman reader's row
and word during its second reading of a row and word 0 of its row otherwise.
The ring exports ``open_limit``, the pointer's row plus eight and its word as
one 16-bit value. An entry for row ``r`` at word ``w`` is open when
``{r, w}`` is below ``open_limit``, which also opens rows 0 to 7 at the start
of a frame. Each pool keeps a registered open flag per entry, so an entry can
issue three cycles after the clear of its word, and never before it.

Queue and buffers
-----------------

An entry pool has fixed slots and an age matrix. For each memory it keeps an
offer register with the oldest open entry of that memory, and holds it until
the access pipeline takes it. An entry that waits for its word therefore never
blocks a younger open one, and the two memories are served independently.

==========================  ========  ============================================
buffer                      entries   note
==========================  ========  ============================================
own queue                   8         ``SCATTER_QUEUE_DEPTH``, 8 to 32
receive buffer, each link   8         ``DEPTH`` of ``ofe_xlink``, equal to the
                                      sender's credits
send buffer, each link      2         in front of the ``tx`` output register
warp and Kalman streams     2 words   each, counted with the reads in flight
==========================  ========  ============================================

A neighbour sends at most 12 entries and two markers per source row. In the
random cases below a sender waited for a credit in at most 24 cycles of a
run. Entries of the second walk under the largest downward motion wait in the
buffer for the clear of their word, and the sender then waits for credits,
which slows its walk.

Between the pools and the access pipelines an entry has 51 bits.

=======  ===========================================================
bits     field
=======  ===========================================================
50       first walk (own entries only)
49:40    destination block row
39:32    destination window block
31:0     block with saturated motion and code
=======  ===========================================================

Access pipeline
---------------

Each memory has its own pipeline. A write operation is a scatter entry or a
clear, and every write operation passes through the same stages, so writes
reach the memory in the order in which they issued.

=====  =====================================================================
cycle  work
=====  =====================================================================
0      issue, and the port register loaded for a read
1      memory read, order key of the new block
2      read data on the memory output
3      read data registered, order keys of its four blocks
4      compare and merge, port register loaded with the write
5      memory write
=====  =====================================================================

The port of the next cycle goes first to the write of the operation in cycle
4, then to a Kalman read, a warp read and the read of a scatter entry. A
clear issues with the second Kalman reading of its word and needs no read.
At most one write operation issues a cycle, the clear before any scatter
entry and, among scatter offers, the left buffer before the right buffer
before the own queue. When a reader is kept off the port, no scatter entry
issues in that cycle, so that a port cycle is free four cycles later.

A scatter entry to the word of the last write operation follows it. It needs
no read and merges into the held word, the result of the last merge, which
is exactly that word's content. This covers back-to-back entries to one word
and every entry that follows a clear. Any other entry reads its word, and
waits while a write to that word is still in cycles 1 to 3.

The compare uses an order key per block: ``|u| + |v|`` in 10 bits, the
inverted code, the column step plus 4 and the row step plus 3. A larger key
wins, and an empty block loses to any entry. A larger column step means a
lower source column, and a larger row step a lower source row, so the key
gives the order of :doc:`arithmetic` without the source position. The held
word and the word read in cycle 3 keep the keys of all four blocks beside
their data, so the compare in cycle 4 needs no arithmetic on the old block.

After a core reset both memories are written empty at addresses 0 to 255 in
256 cycles with ``ring_busy`` high, and ``prior_ready`` stays low meanwhile.

Exchange link
-------------

The send side holds a credit count that starts at the receiver's depth. It
sends the head of its send buffer from the ``tx`` output register when it has
a credit, one entry or marker a cycle, and counts each ``tx_credit`` pulse
back. The receive side registers ``rx_data`` and ``rx_valid`` at the pins. A
first-walk marker sets the marker count to its row plus one, a second-walk
marker is only acknowledged, and both return their credit at once. An entry
goes into the receive buffer with its window block ``dbx - 240k + 8``, and its
credit returns the cycle after the ring takes it. ``rx_credit`` comes from a
flop and returns at most one credit a cycle.

Ports
-----

``ofe_scatter``

=========================  =====  =====  ============================================
port                       dir    width  description
=========================  =====  =====  ============================================
``strip_index``            in     2      this copy, from a flop at the partition pin
``cfg_frame_height``       in     11
``ring_busy``              in     1      ring initialization, holds ``prior_ready`` low
``period``                 in     11     signed period of the ring
``frame_restart``          in     1      start of the next frame
``first_walks``            out    11     source rows whose first walk is pushed
``walks_done``             out    1      last row's second marker pushed
``prior_data``             in     128    pin, into a flop
``prior_valid``            in     1      pin, into a flop
``prior_ready``            out    1      pin, from a flop
``left_send_valid``        out    1      entry or marker for the left link
``left_send_data``         out    54     exchange entry format
``left_send_full``         in     1
``right_send_*``                         as ``left_send_*``
``open_limit``             in     16
``gate_row``               in     10     row ``p + 1`` of the period gate
``first_pending``          out    1      a first-walk entry is in the queue
``row_pending``            out    1      an entry for ``gate_row`` is in the queue
``offer0_valid``           out    1      oldest open entry for memory 0
``offer0_entry``           out    51
``accept0``                in     1      taken by the ring
``offer1_*``, ``accept1``                as for memory 0
=========================  =====  =====  ============================================

``ofe_xlink``

=========================  =====  =====  ============================================
port                       dir    width  description
=========================  =====  =====  ============================================
``strip_index``            in     2      this copy, from a flop at the partition pin
``frame_restart``          in     1      clears the marker count
``send_valid``             in     1
``send_data``              in     54
``send_full``              out    1
``tx_data``                out    54     pin, from a flop
``tx_valid``               out    1      pin, from a flop
``tx_credit``              in     1      pin, into a flop
``rx_data``                in     54     pin, into a flop
``rx_valid``               in     1      pin, into a flop
``rx_credit``              out    1      pin, from a flop
``first_markers``          out    11     rows whose first-walk marker arrived
``open_limit``             in     16
``gate_row``               in     10
``row_pending``            out    1      an entry for ``gate_row`` is in the buffer
``offer0_*``, ``accept0``                as at the scatter
``offer1_*``, ``accept1``                as at the scatter
=========================  =====  =====  ============================================

``ofe_ring``

==============================  =====  =====  ============================================
port                            dir    width  description
==============================  =====  =====  ============================================
``strip_index``                 in     2      this copy, from a flop at the partition pin
``cfg_frame_height``            in     11
``ring_busy``                   out    1      initialization after a core reset
``period``                      out    11     signed
``gate_row``                    out    10
``open_limit``                  out    16
``frame_restart``               out    1
``walks_done``                  in     1
``first_walks``                 in     11
``left_markers``                in     11
``right_markers``               in     11
``own_first_pending``           in     1
``own_row_pending``             in     1
``left_row_pending``            in     1
``right_row_pending``           in     1
``own0_*``, ``own1_*``                        offers and accepts of the own queue
``left0_*``, ``left1_*``                      offers and accepts of the left buffer
``right0_*``, ``right1_*``                    offers and accepts of the right buffer
``warp_data``                   out    128    from a flop
``warp_valid``                  out    1
``warp_ready``                  in     1
``kal_data``                    out    128    from a flop
``kal_valid``                   out    1
``kal_ready``                   in     1
==============================  =====  =====  ============================================

Unit tests
----------

``tests/units/ring/run.sh`` writes the cases with the reference model's
``copy_ring`` and ``copy_entries`` into ``build/units_ring`` and runs them in
a bench of four copies joined by one relay register per direction. Each
copy's prior driver offers row ``r`` only when every copy has taken both walks
of row ``r - 2``, as the top's two row buffers allow. Each consumer takes one
warp word and one Kalman word per eight cycles, pass ``yin`` taking warp row
``(yin - 2) / 2`` and Kalman row ``(yin - 4) / 2``, with random stalls and
start skew. In some runs the two streams are taken apart instead, each at
its own pace with long holds, as a consumer with a deep buffer on one stream
could take them. Every delivered word, both readings of both streams, is
compared with the model's prediction field. At the start of every period the
bench also checks that exactly as many writes have landed in the row as the
model sends to the copy. The script exits non-zero on any mismatch or
timeout.

==================  ====  ================================================
case                H     content
==================  ====  ================================================
``random8``         8     random motion beyond saturation and 10% holes,
                          two frames
``random16``        16    the same, one frame
``random24``        24    the same, two frames, also without stalls and
                          with the streams taken apart
``sparse``          24    97% holes, streams taken apart, each in turn held
``drain``           24    sources in the first four rows only, Kalman
                          stream held, so later periods start at once
``collide``         24    whole-block steps to one block in each 8 by 7
                          tile, two codes, back-to-back entries to a word
``ties``            16    every step three blocks long, two codes, so the
                          source column and row decide most slots
``boundary6``       24    six rows down, eight columns across each
                          boundary, also with one copy's prior slowed down
``boundary_up6``    24    six rows up, with one copy's prior slowed down
``uniform55``       24    5.5 rows down, no horizontal motion
==================  ====  ================================================

The counterexamples of :doc:`protocol` are exercised by these runs. The bench
counts follows and reads held back by a write in flight, so a run shows that
it reached the path.

===================  ==============================================================
counterexample       run
===================  ==============================================================
``frame_start``      ``uniform55`` and ``boundary6``, the first frame after a core
                     reset, with 5.5 and 6 rows of downward motion from source row 0
``neighbour_ahead``  ``boundary6`` with the prior of copy 1 slowed down
``frame_end``        ``random8``, two frames of height 8 with motion in every row
``stale_read``       ``collide``, where entries to one word meet in flight between
                     warp and Kalman reads
``known_empty``      ``uniform55``, four entries into each just-cleared word
===================  ==============================================================

Every case runs at a queue depth of 8, and ``random24``, ``collide``,
``boundary6`` and ``uniform55`` also at 16 and 32, and all of them pass. The
runs at depth 16 were also made by hand in the project's simulator, with
four-state values, and passed with the same cycle counts. ``random16`` passed
there from two random start states of the units as well.

=====  =====================  ==========================================
depth  cycles per period      cycles per period with the consumer at
       under 5.5 rows down    twice the pipeline's rate
=====  =====================  ==========================================
8      1024                   648
16     1024                   640
32     1024                   629
=====  =====================  ==========================================

At the pipeline's rate a period takes the consumer's own 1024 cycles at every
depth, and the consumer never waits for the ring after the first two
periods. The second column is what the ring sustains on its own. A planted
error in the follow path, in each of the four keys of the order, in
admission, in the left boundary test, in the marker condition or in the
receive-buffer condition of the gate each made the script fail, and so did
removing either condition between the two readers.

The depth is set to 8. The sizing rule takes the depth whose partition comes
nearest the planned 27,000 cells. The partition is above that figure at every
depth, and 8 gives the fewest cells with the same period time under 5.5 rows
of downward motion. ``ofe_strip`` passes its parameter
``SCATTER_QUEUE_DEPTH``, 8 by default, down to ``ofe_scatter``.
