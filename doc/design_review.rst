Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. Every
finding below was shown with a failing case and the plan was changed. The
last column names the test or run that covers the finding; its state is in
the README's table of open items.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A neighbour a period ahead writes ring row n + 7 (or n + 8) while the receiver's Kalman stage still reads rows n - 1 and n there; the entries merge into the old row and are cleared, leaving false holes at the boundary
     - Admission by slot: every write waits until its word was cleared for row r - 8; exchange entries carry their destination row
     - ``model/exchange.m``; bench run ``exchange``
   * - R2
     - high
     - Under 5 to 6 rows of downward motion every entry waits for the odd-row clear, the second walk overruns the period, and the prior buffer was refilled under it
     - Prior buffer refilled only after every copy finished both walks; a write to a just-cleared word skips the read; queues issue the oldest open entry
     - ``model/ring.m``; bench run ``downward``; workload throughput figure
   * - R3
     - medium
     - Fetch words straddle every 16 columns, and v near an integer alternates the odd-row bank; one-word caches stall up to 192 cycles a row
     - Look-ahead fetch with a current and a next word per fetched row
     - workload throughput figure; bench run ``vinteger``
   * - R4
     - medium
     - It spans 9 bits but the gradient row has 24 bits for Ix, Iy and It
     - Stored values are signed 8 bits at half scale, saturated; the model measures the loss
     - :doc:`accuracy`; bench run ``strong_edge``
   * - R5
     - high
     - A core reset between frames, after one stream has accepted the next tuser and the other has not, pairs the streams wrongly for good
     - A stream takes a frame's first beat only when the previous frame has finished and both tuser beats are there; after a core reset each stream discards beats until its next tuser
     - bench run ``core_reset``
   * - R6
     - high
     - m_post_tready low for over 272 cycles, or copy skew, lets the next odd row overwrite unsent words of posterior buffer 1
     - Each copy's post_ready is held low while its next write would land on an unsent word
     - bench run ``backpressure``
   * - R7
     - high
     - The second walk of source row 0 waits for a clear of row -5 that never comes; unwritten ring words read X after power-up
     - A word whose previous row lies above the image is open at once; after a core reset every ring word is written empty
     - ``model/exchange.m``; every bench run (first frame after reset); four-state reset simulation
   * - R8
     - medium
     - Row 0 with downward motion fetches at y = -0.6, a row never streamed
     - Fetch rows are clamped to 0 to H - 1 in the RTL and the model
     - bench run ``edges``; four-state reset simulation
   * - R9
     - high
     - Copy 3's scan tails reach scan_out across the die with under 0.3 ns left for the tester
     - Head and tail flops at the top beside each copy, so the long route is phase 0 to phase 0
     - flat shift timing at SS and FF; scan flush through every chain (``make scan-flush``)
   * - R10
     - medium
     - The copy's IR run feeds its M6 pins along their length, so the drop along M6 is counted nowhere
     - Top M7 straps at 10 um or less; the copy's IR run is fed at the M7 crossing points
     - copy IR runs in both modes with those sources; top IR runs
   * - R11
     - medium
     - Drop computed at the typical corner (0.70 V) disagrees with the millivolt goals
     - Power for IR at SS (0.63 V)
     - sign-off ir in both modes at both levels
   * - R12
     - low
     - The outline could shrink below the memory stack after a smaller synthesis
     - The outline is sized from the netlist at 52% and 1.6 tall to 1 wide, and the check holds the memory columns on the bottom band
     - floorplan target check in CI

Second review
-------------

A second reading of the plan against the requirements gave four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A core reset after the prior stream's tuser beat was taken but before the pixel stream's pairs pixel frame N with prior N + 1 for good
     - Both tuser beats wait in their input registers and are taken in one cycle; a reset empties both registers
     - bench run ``core_reset`` (reset between the two streams' first beats)
   * - S2
     - medium
     - A prior vector beyond 6 rows or 8 columns has three possible treatments, with different holes, fetches and arbitration
     - Every prior vector is saturated to +-6 rows and +-8 columns at the scatter input, before landing, arbitration, exchange and storage
     - bench run ``occlusion``
   * - S3
     - medium
     - A prior block with code 0xFF wins arbitration on motion and then reads as empty, so the result depends on arrival order
     - Such blocks are dropped at the scatter input, and every computed code saturates at 0xFE
     - bench run ``occlusion``
   * - S4
     - medium
     - The throughput figure over interior rows leaves out about 2% of frame overhead that recurs in every frame
     - The figure combines the measured row time and the measured frame overhead for 1080-row frames back to back
     - workload run (``FIGURE pixels_per_cycle``)
