Front half of the strip
=======================

The front half turns the window stream and the warp stream into the tensor
stream. ``ofe_strip_ctrl`` issues at most one window column a cycle, and from
issue on every column moves through a fixed pipeline without stalls. The
cycle numbers below count from the issue decision (cycle 0). A column ``c``
issued at cycle 0 reads its line-buffer word, gives the gradients of column
``c - 2`` at cycle 5 and the tensor sums of column ``c - 4`` at cycle 10.

=====  ====================  =================================================
cycle  unit                  work
=====  ====================  =================================================
0      ``ofe_strip_ctrl``    issue gate, counters, claims
1      ``ofe_linebuf``       read of the column's word
1      ``ofe_prevwin``       the four bilinear pixels picked from the slots
2      ``ofe_bilinear``      horizontal interpolation
3      ``ofe_frontend``      edge rows, vertical 5-tap kernels
3      ``ofe_bilinear``      vertical interpolation
4      ``ofe_frontend``      horizontal kernels, stored Ix and Iy of ``c - 2``
4      ``ofe_bilinear``      It of ``c``, rounded and saturated
5      ``ofe_frontend``      edge gradient rows, line-buffer write data
6      ``ofe_tensor``        25 products
7      ``ofe_tensor``        sums of rows 0 and 1 and of rows 2 and 3
8      ``ofe_tensor``        column sums over five rows
9      ``ofe_tensor``        sums over five columns
10     ``ofe_tensor``        tensor stream to the solve
=====  ====================  =================================================

The horizontal windows advance only with a column, so the last columns of a
frame need columns behind them. After the last pass the control issues four
dummy columns, which read and write nothing and push out the tensor sums of
columns 508 to 511. Between passes the columns of the next pass do the same,
and the values of the two columns at each edge of a pass are then mixed with
the other pass, which no output uses.

Frame sequence
--------------

A frame starts when the head of the window stream carries ``pix_sof`` and the
ring is not initializing. Beats without ``pix_sof`` that arrive between
frames are dropped. The frame height is taken from ``cfg_frame_height`` at
the start. The control then counts stream rows ``r`` from 0 to H + 5, the
four flush passes and the dummy columns.

=================  ==========================================================
stream row         work
=================  ==========================================================
0 to 5             previous-frame lane into the previous window, one beat a
                   cycle when the write buffer has room
6 to H + 5         pass ``r - 6``, 512 columns, one pixel of the beat each
H + 6 to H + 9     flush passes without input
H + 10             four dummy columns
=================  ==========================================================

The pass number ``p = r - 6`` selects the edge rules. Pass 0 fills all four
image rows of the line buffer with the current pixel, and passes H and above
repeat row H - 1. Pass 2 (gradient row 0) fills all four gradient rows with
the new gradient, and passes H + 2 and above repeat gradient row H - 1.
Passes 2 to H + 1 take a fetch for each pixel, and passes 4 to H + 3 give
tensor output.

Line buffer
-----------

A word holds one window column: image rows ``yin - 4`` to ``yin - 1`` in bits
31:0 (oldest in bits 7:0) and four gradient rows of 24 bits above them (Ix in
bits 7:0, Iy in 15:8 and It in 23:16 of each). The gradient rows in the word
of column ``c`` belong to column ``c - 2``, because the horizontal kernels
finish that column when column ``c`` arrives. One read of column ``c`` then
serves both the vertical kernels of ``c`` and the tensor of ``c - 2``, and the
write of the new word follows at cycle 6 at the same address.

Even columns are in ``u_mem0`` and odd columns in ``u_mem1`` (address
``c >> 1``). Reads and writes each go to alternate memories, and reads of one
memory are at least two cycles apart. A write that meets a read of its memory
is held one cycle in a single register and goes in the next cycle, in which
that memory is free.

Previous window
---------------

``u_mem0`` holds even and ``u_mem1`` odd previous-frame rows, 16 pixels a
word, at address ``((row >> 1) & 7) * 32 + (column >> 4)``. Stream row ``r``
writes row ``r`` while ``r`` is below H. Two beats fill a word of the two-word
write buffer, and a full word is written at the next cycle in which its
memory is not taken by another write. The write takes the port before a
fetch read, so a word is in memory a few cycles after its second beat.

The fetch runs ahead of issue in four stages:

=====  ======================================================================
stage  work
=====  ======================================================================
a      pixel counters; a warp word is taken at every eighth column
b      sample position ``xs``, ``ys`` from the block's motion (a hole is zero)
c      column and row clamps, the word address of each bilinear row
d      reads and slot allocation, then the pixel enters an 8-entry queue
=====  ======================================================================

Each memory has four word slots. Stage d compares a pixel's left word with the
word read last from that memory and reads only on a miss, and reads the right
word in a second cycle when the pixel straddles two words. So a smooth field
reads one word per memory every 16 pixels. The tags are dropped at the start
of each row. A slot is free again once a pixel that uses only later words has
issued. Read data goes from the memory straight into its slot, which is
loaded through its own clock gate, so a read is usable three cycles after
stage d.

Stage a starts gradient row ``yg`` only after the issue has reached column
480 of pass ``yg + 1``, one pass before the row's own. By then every word of
previous row ``yg + 7`` that the first columns can reach is written.

Issue rules
-----------

A column issues when all of the following hold:

* a frame is running, the stream row is a pass and ``ring_busy`` is low;
* in passes 0 to H - 1, the window beat of the column is at the head of the
  input buffer;
* in passes 2 to H + 1, the head of the fetch queue has all its words in the
  slots;
* in passes 4 to H + 3, ``kal_avail`` for columns 0, 8, 16 and so on, and
  ``out_avail`` for columns 23, 31 and so on to 495;
* for the last column of a beat in passes 0 to H - 7, room in the row write
  buffer.

``kal_claim`` and ``out_claim`` leave a flop in the cycle after issue.

Stall sources
-------------

Every cycle of a pass in which no column issues is a stall and shows on
``stat_stall``. The sources are the window stream, fetch misses, the warp
stream (a late warp word holds stage a) and the two claims. The pass time
below is measured by the unit bench from column 0 of one pass to column 0 of
the next, over the passes that fetch, with every other stream always ready.

=============================================  ==========  ==========  =======
prediction field                               mean        worst       stalls
=============================================  ==========  ==========  =======
uniform motion (1.3, -0.7 pixel)               512.0       512         0.0%
``v`` either side of one row, random by block  526.3       531         2.7%
random motion and holes by block               532.8       540         3.9%
largest motion, alternating sign               512.0       512         0.0%
=============================================  ==========  ==========  =======

The stall figure is the share of the pass's cycles in which no column issues.
Random motion by block is the worst case for the fetch, since almost every
block needs new words in both memories. A copy needs 0.86 pixels a cycle,
and every field stays well above that.

Ports
-----

``ofe_strip_ctrl``

=============================  =====  =====  ================================
port                           dir    width  description
=============================  =====  =====  ================================
``cfg_frame_height``           in     11     height taken at frame start
``ring_busy``                  in     1      ring initialization
``beat_data``, ``beat_sof``    in     129    head of the input buffer
``beat_valid``                 in     1
``beat_pop``                   out    1      head consumed or dropped
``row_write_valid``            out    1      previous-frame lane of a beat
``row_write_row``              out    4      stream row, low bits
``row_write_beat``             out    6      beat in the row
``row_write_data``             out    64     bytes 8 to 15 of the beat
``row_write_ready``            in     1
``fetch_ready``                in     1      head pixel of the fetch queue ready
``fetch_take``                 out    1      that pixel issues
``plan_open``                  out    1      one more gradient row may be fetched
``frame_start``                out    1      pulse after the start
``frame_height``               out    11     height of the running frame
``kal_avail``, ``out_avail``   in     1
``kal_claim``, ``out_claim``   out    1
``token_*``                    out           issued column at cycle 1: valid,
                                             column, pixel, access, edge rules,
                                             and the labels of column ``c - 4``
``busy``                       out    1      frame running in the control
``stall``                      out    1      no issue in a pass cycle
=============================  =====  =====  ================================

``ofe_prevwin``

=============================  =====  =====  ================================
port                           dir    width  description
=============================  =====  =====  ================================
``frame_start``                in     1
``frame_height``               in     11
``row_write_*``                both          as at the control
``warp_data``                  in     128    four blocks of the prediction
``warp_valid``, ``ready``                    handshake; ready is a flop
``plan_open``                  in     1
``fetch_ready``                out    1
``fetch_take``                 in     1
``sample_00`` to ``11``        out    8      bilinear pixels at cycle 2
``sample_fx``, ``fy``          out    6      fractions at cycle 2
=============================  =====  =====  ================================

``ofe_linebuf``

=============================  =====  =====  ================================
port                           dir    width  description
=============================  =====  =====  ================================
``read_valid``                 in     1      at cycle 1
``read_column``                in     9
``read_word``                  out    128    at cycle 3
``write_valid``                in     1      at cycle 6
``write_column``               in     9
``write_word``                 in     128
=============================  =====  =====  ================================

``ofe_frontend``

=============================  =====  =====  ================================
port                           dir    width  description
=============================  =====  =====  ================================
``token_*``                    in            from the control, cycle 1
``line_word``                  in     128    cycle 3
``gradient_pixel``             out    8      ``p(c, yg)`` at cycle 3
``temporal``                   in     8      It of column ``c`` at cycle 5
``line_write_*``               out           to the line buffer, cycle 6
``rows_valid``                 out    1      cycle 6
``rows``                       out    120    five gradient rows of column
                                             ``c - 2``, oldest in bits 23:0
=============================  =====  =====  ================================

``ofe_bilinear``

=============================  =====  =====  ================================
port                           dir    width  description
=============================  =====  =====  ================================
``sample_*``                   in            from the previous window, cycle 2
``pixel``                      in     8      cycle 3
``temporal``                   out    8      It at cycle 5
=============================  =====  =====  ================================

``ofe_tensor``

=============================  =====  =====  ================================
port                           dir    width  description
=============================  =====  =====  ================================
``rows_valid``, ``rows``       in            from the front end, cycle 6
``token_out_*``                in            labels at cycle 1
``tensor_valid``               out    1      cycle 10
``tensor_sxx`` to ``_syt``     out    20     two's complement
``tensor_x``                   out    9      window column
``tensor_first``               out    1      column 0 of output row 0
``tensor_last``                out    1      column 511 of output row H - 1
=============================  =====  =====  ================================

``ofe_input_buffer`` is the input stage of the window stream. Its two entries
are loaded straight from the pins, and ``in_ready`` comes from a flop and is
low while ``hold`` is high.

Registers that load only on an event (the slots, the write buffer halves, the
fetch queue, the warp word, the horizontal windows, the held line-buffer
write and the input entries) are loaded through ``ofe_clock_gate``, so they
need no feedback multiplexer. Every unit with clock gates has a ``scan_en``
input for their test enable.

Unit benches
------------

``tests/units/frontend/run.sh`` writes the vectors with the reference model
into ``build/units_frontend``, runs each case in Verilator and in the
simulator, and exits non-zero on any mismatch. It compares It, Ix and Iy of
window columns 2 to 509 of every gradient row, the five tensor sums of own
columns and the labels of every tensor output. The cases are the four
prediction fields of the table above, one run with random gaps on every
stream and claim, and two frames back to back.
