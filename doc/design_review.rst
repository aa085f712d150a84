Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. Every
finding below was shown with a failing case and the plan was changed. The
last column names the test or run that covers the finding; its state is in
the README's table of open items.

=====  ========  =============================================  ==============================================  ===============================================
id     severity  failing case                                   fix                                             covered by
=====  ========  =============================================  ==============================================  ===============================================
R1     high      A neighbour a period ahead writes ring row     Admission by slot: every write waits until its  ``model/exchange.m``; bench run ``exchange``
                 n + 7 (or n + 8) while the receiver's Kalman   word was cleared for row r - 8; exchange
                 stage still reads rows n - 1 and n there;      entries carry their destination row
                 the entries merge into the old row and are
                 cleared, leaving false holes at the boundary
R2     high      Under 5 to 6 rows of downward motion every     Prior buffer refilled only after every copy     ``model/ring.m``; bench run ``downward``;
                 entry waits for the odd-row clear, the second  finished both walks; a write to a just-cleared  workload throughput figure
                 walk overruns the period, and the prior        word skips the read; queues issue the oldest
                 buffer was refilled under it                   open entry
R3     medium    Fetch words straddle every 16 columns, and v   Look-ahead fetch with a current and a next     workload throughput figure; bench run
                 near an integer alternates the odd-row bank;   word per fetched row                           ``vinteger``
                 one-word caches stall up to 192 cycles a row
R4     medium    It spans 9 bits but the gradient row has 24    Stored values are signed 8 bits at half scale,  :doc:`accuracy`; bench run ``strong_edge``
                 bits for Ix, Iy and It                         saturated; the model measures the loss
R5     high      A core reset between frames, after one stream  A stream takes a frame's first beat only when   bench run ``core_reset``
                 has accepted the next tuser and the other has  the previous frame has finished and both
                 not, pairs the streams wrongly for good        tuser beats are there; after a core reset each
                                                                stream discards beats until its next tuser
R6     high      m_post_tready low for over 272 cycles, or      Each copy's post_ready is held low while its    bench run ``backpressure``
                 copy skew, lets the next odd row overwrite     next write would land on an unsent word
                 unsent words of posterior buffer 1
R7     high      The second walk of source row 0 waits for a    A word whose previous row lies above the image  ``model/exchange.m``; every bench run (first
                 clear of row -5 that never comes; unwritten    is open at once; after a core reset every ring  frame after reset); four-state reset
                 ring words read X after power-up               word is written empty                           simulation
R8     medium    Row 0 with downward motion fetches at y =      Fetch rows are clamped to 0 to H - 1 in the     bench run ``edges``; four-state reset
                 -0.6, a row never streamed                     RTL and the model                               simulation
R9     high      Copy 3's scan tails reach scan_out across the  Head and tail flops at the top beside each      flat shift timing at SS and FF; scan flush
                 die with under 0.3 ns left for the tester      copy, so the long route is phase 0 to phase 0  through every chain
R10    medium    The copy's IR run feeds its M6 pins along      Top M7 straps at 10 um or less; the copy's IR   copy IR runs in both modes with those sources;
                 their length, so the drop along M6 is          run is fed at the M7 crossing points            top IR runs
                 counted nowhere
R11    medium    Drop computed at the typical corner (0.70 V)   Power for IR at SS (0.63 V)                     sign-off ir in both modes at both levels
                 disagrees with the millivolt goals
R12    low       The outline could shrink below the memory      The outline is sized from the netlist at 52%    floorplan target check in CI
                 stack after a smaller synthesis                and 1.6 tall to 1 wide, and the check holds
                                                                the memory columns on the bottom band
=====  ========  =============================================  ==============================================  ===============================================

Second review
-------------

A second reading of the plan against the requirements gave four more cases.

=====  ========  =============================================  ==============================================  ===============================================
id     severity  failing case                                   fix                                             covered by
=====  ========  =============================================  ==============================================  ===============================================
S1     high      A core reset after the prior stream's tuser    Both tuser beats wait in their input registers  bench run ``core_reset`` (reset between the
                 beat was taken but before the pixel stream's   and are taken in one cycle; a reset empties     two streams' first beats)
                 pairs pixel frame N with prior N + 1 for good  both registers
S2     medium    A prior vector beyond 6 rows or 8 columns has  Every prior vector is saturated to +-6 rows     bench run ``occlusion``
                 three possible treatments, with different      and +-8 columns at the scatter input, before
                 holes, fetches and arbitration                 landing, arbitration, exchange and storage
S3     medium    A prior block with code 0xFF wins arbitration  Such blocks are dropped at the scatter input,   bench run ``occlusion``
                 on motion and then reads as empty, so the      and every computed code saturates at 0xFE
                 result depends on arrival order
S4     medium    The throughput figure over interior rows       The figure combines the measured row time and   workload run (``FIGURE pixels_per_cycle``)
                 leaves out about 2% of frame overhead that     the measured frame overhead for 1080-row
                 recurs in every frame                          frames back to back
=====  ========  =============================================  ==============================================  ===============================================
