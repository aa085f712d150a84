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

Review of the first full pass
-----------------------------

The routed layouts of both levels, their sign-off reports and the project's
own scripts were read after the first full pass (partition layout r12, top
layout r16).

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - The copies' ``post_sof``, ``post_eol`` and ``stat_`` outputs drive nothing at the top, so the register port cannot show which copy is busy or stalling, and the logic behind them serves no function
     - COPY_STATUS and four STALL_CYCLES registers at the top take the ``stat_`` outputs; ``post_sof`` and ``post_eol`` stay open for the reason given in :doc:`top` (Copy status and open copy ports). The register change was reviewed before its RTL (C1 to C11)
     - ``tb_regs``, ``tb_top``, ``tb_copy_status``; top-level bench checks of the new fields
   * - F2
     - medium
     - The partition's mutant bar was missed (25 of 30, 26 needed); ``ofe_reduce.v:163`` showed only at the open ``stat_`` outputs
     - Directed checks at the register port; each survivor's reach is stated in :doc:`testbench` (Mutants)
     - sign-off ``mutants`` of the partition
   * - F3
     - high
     - The top was never signed off in one run: drc ran apart, so every top run ended PARTIAL
     - ``make signoff`` runs each of the four configurations whole, drc included, with ``patience`` raised
     - the release run of ``make signoff``
   * - F4
     - medium
     - Flat timing took the port reference from the mean arrival of every register, the copies' 72,000 among them, while the top's constraints take the top's own registers; setup at SS read 4.2 ps short on 23 prior-stream input registers
     - The flat session takes the reference that the top's constraints define, and fails when the reference pin lies inside a copy
     - ``make flat-timing``
   * - F5
     - medium
     - ``scan_clk3`` crosses the die, so copy 3's registers were clocked 953 ps after its phase and the head hop's hold window was 970 ps instead of 1,250 ps
     - The shift clock trunks are built to one insertion delay at the copies' clock pins, within the tolerance derived in :doc:`plan` (Test)
     - ``make clock-targets``; flat shift timing at the heads and tails
   * - F6
     - medium
     - The top held by 1.15 ps at FF in shift and capture on ``axil_rst_n``'s first synchronizer stage, and flat timing by 0.3 ps from ``rst_n``, while the partition keeps 10 ps for flat timing's 4 to 6 ps
     - The reset pins' first registers get 25 ps more hold margin at SS in the test-mode hold stage, and registers behind the copies' outputs 15 ps more on routed wires
     - sign-off ``slack`` of the top at FF in every mode; ``make flat-timing``
   * - F7
     - medium
     - ``make signoff`` stopped at the top's placement
     - It rebuilds both levels to GDS, the ECO stage included, runs the four configurations and the project's scripts, and fails on any miss that the pending list does not name
     - the release run of ``make signoff``
   * - F8
     - low
     - The hop table of :doc:`flat_timing` showed an older run's figures
     - Every figure there names its run
     - :doc:`flat_timing`
   * - F9
     - high
     - Sixteen scan hops across the boundary, on registers behind clock gates, were timed nowhere in shift
     - The flat session keeps the gates' test enable free in shift, times all 56 head and tail hops at SS and FF, and fails on a hop without a timed path
     - ``make flat-timing``
   * - F10
     - medium
     - Found by the first run of ``make signoff`` (commit 111da70): flat timing of r17 missed setup by 3.1 ps at SS in capture from ``rst_n`` to ``u_reset.core_root``, through a hold buffer that the test-mode hold stage had put on the reset path for F6. That stage times the shift constraints, where the path has 2.4 ns of setup slack, and nothing in the flow timed setup in capture. Sign-off's own extraction read the path at +7.6 ps
     - A stage after the ECO (``flow/ofe_top/testsetup.tcl``) times setup in capture on routed wires at SS and sizes cells, without adding or removing any, where a path lies under 10 ps; on r18 it sized that buffer down and the path gained 14 ps
     - ``make flat-timing`` in capture at SS and FF; sign-off ``slack`` of the top in capture

Review of release 1.0, and the hold-cell work of 1.1
----------------------------------------------------

A run of ``make signoff`` from a clean checkout of release 1.0 (d15ba3c), on
a machine of the same kind, rebuilt both layouts to the bit and agreed with
every figure of the README. Its findings, G1 to G4, and G5 to G7, found
while the partition's chains were stitched in clock-tree leaf order for 1.1
and the top's port margins were restored.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The copies' power was typed into the top's configuration (70.2 mW in func and 17.2 mW in shift, from r12), so any new partition layout left the top's power, drop and levels check judged on the old partition's figures
     - Each top variant names the partition run of its own variant as the copy's ``report`` (``build/signoff/ofe_strip-$ir/report.json``), so sign-off takes the copies' power and the levels verdict from that run of the same ``make signoff``; the typed figures are gone. ``scripts/check_levels.py`` reads each top report's inputs and fails unless it read exactly its own variant's partition report, unchanged since, with a PASS verdict
     - ``make signoff`` (step ``check-levels``); seen to fail on a top func run pointed at the shift report (runs/r23_hold_cells.rst)
   * - G2
     - high
     - The top's two variants side by side peaked at 44.1 GB of 47 GB and needed a swap file that the machine does not come with; sign-off's own process held about 19 GB of that in each top run
     - See the run record of 1.1 for the schedule that ``make signoff`` now follows; the machine's memory is sampled every 10 s through the run and the peak is written to ``build/signoff/memory.txt`` and into the run record
     - the runs of ``make signoff`` for 1.1
   * - G3
     - low
     - The top's drc notes 771,535 markers in 14 rules that sign-off does not judge, four times the partition's per window; ``V7.M8.AUX.2``, ``V6.M7.AUX.2`` and ``GATE.S.1`` appear at the top alone
     - Counted by rule at both levels on the layouts of 1.1 and traced to the structures that draw them (run record of 1.1)
     - sign-off ``drc`` notes; run record of 1.1
   * - G4
     - medium
     - Sign-off's record check was N/A in the release run of 1.0, which wrote ``runs/signoff.csv`` itself
     - A run with ``SIGNOFF_RECORD=1`` writes the new layouts' figures; the release run then runs without it, so that the record check compares
     - the release run of 1.1
   * - G5
     - high
     - Found by sign-off's equivalence check on the first partition with re-stitched chains (r19): 8 registers' next states differed from synthesis. The re-stitch walked back from each scan output through buffers and inverters to the last flop and moved the input of the cell nearest it; repair had hung ``scan_out`` on an inverter that also fed the flop's own hold path (``u_scatter.pin_beat[104]``), so that inverter's input went to another flop
     - The walk passes a buffer or inverter only while its output drives nothing but the way to the port, and moves the pin on the first net that other logic shares (``flow/lib/restitch.tcl``); r23 passes equivalence
     - sign-off ``equiv`` of the partition (compares the routed netlist with synthesis, scan enable at 0)
   * - G6
     - high
     - The SDC picks each port's reference register (``at_mean_arrival``) when it is read. Every top stage read it before any wire was routed or read, so the routed repair (r29) counted ``core_clk``'s inputs from ``u_postmerge.out_data[100]``, a register behind the output stage's clock gate whose clock arrives 9.5 to 10.9 ps later at FF, on routed wires, than the registers next to the routed mean. Sign-off, which picks on its own extraction, read the prior stream's inputs at +1.3 ps at FF where the flow read +9.9 ps. The per-corner timing (``make timing-top``) read the SPEF after the SDC as well, so its figures did not predict these ports either
     - The routed repair extracts after detailed routing, finds the stage's reference (``port_reference``) and gives the registers behind each clock's data inputs the gap to the earliest (hold, FF) and latest (setup, SS) register within 2 ps of the routed mean as more uncertainty (``reference_spread``, ``flow/ofe_top/steps.tcl``); ``flow/ofe_top/corner.tcl`` reads the SPEF before the SDC and again after it. On r29's final layout it then read the prior inputs' hold at FF as +1.37 ps, sign-off +1.28 ps
     - sign-off ``slack`` of the top (r30, r31; run record of 1.1)
   * - G7
     - medium
     - ``flow/ofe_top/steps.tcl``, which the top's clock-tree, route, ECO and capture-setup stages source, was in no stage's input hash, so an edit to it left every top stage standing
     - ``flow/top.mk`` hashes it with the other inputs of the stages after placement
     - the top's rebuild of r30 from the clock-tree stage on

Review of the copy status registers
-----------------------------------

The register change of F1 was read before its RTL by a reader who had not
written it, against the partition's status flops, the merge and the frame
controller. Each case changed the text of :doc:`interface` or :doc:`top`.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The draft said that FRAME_DONE comes after every COPY_DONE bit. A copy's done pulse waits for the frame's last column, 16 columns after its last word, so when copy 3 finishes last its bit is set four register edges after FRAME_DONE
     - COPY_DONE and FRAME_DONE are not ordered; software waits for COPY_DONE = 0xF; COPY_DONE does not drive ``irq``; the ``stat_frame_done`` port row says when the pulse comes
     - ``tb_top`` (copy 3 held back at the frame end); top-level bench
   * - C2
     - medium
     - COPY_BUSY read from its pin register falls one read before COPY_DONE can be read, so one read shows a copy neither busy nor done
     - COPY_BUSY is the pin register or the stretched done event
     - ``tb_top``; top-level bench
   * - C3
     - medium
     - "Mid-frame COPY_BUSY reads 0xF" names nothing a bench can see: each bit rises more than 240 cycles after BUSY, and the bits rise and fall apart
     - The text gives when each bit rises and what it reads between frames
     - top-level bench
   * - C4
     - medium
     - A register reset alone mid-frame leaves COPY_BUSY and the counts non-zero against the reset column; events during a reset are lost; a core reset reaches the copies two cycles after the top
     - The reset column gives the values after both resets, and each reset's text says what it clears and what it loses
     - ``tb_regs``; top-level bench
   * - C5
     - medium
     - The W1C collision named no clock, and the byte strobe for clearing COPY_DONE was not given
     - Clearing needs ``wstrb[1]``; an event seen at the accepting edge keeps the bit
     - ``tb_regs``
   * - C6
     - medium
     - The port table and the register text defined a stall differently, and counting "while no frame is in flight" disagreed with BUSY
     - A stall is a cycle of stream row 6 or later in which the copy could not issue a column; the count changes only while the copy's busy bit is set
     - ``tb_top``; top-level bench
   * - C7
     - low
     - Saturation at 0xFFFFFFFF takes 4 s and cannot be reached in simulation; FRAME_COUNT's wrap was not stated
     - The count holds until the next core reset; FRAME_COUNT and FRAME_CYCLES wrap; the counter width is a parameter
     - ``tb_copy_status`` at a width of 4
   * - C8
     - low
     - The list of what the register clock reads directly did not name the new fields, and the four counts are no snapshot
     - Both stated in :doc:`top` and :doc:`interface`
     - sign-off ``slack`` (no exception on the new paths)
   * - C9
     - low
     - The reason for leaving ``post_sof`` and ``post_eol`` open misdescribed ``post_eol`` and ignored scan shifting
     - Reworded in :doc:`top`
     - none needed (text)
   * - C10
     - medium
     - No test was named for the new fields, and a behavioural copy that pulses done on the hand-over would hide C1
     - The unit test table names the new checks; the behavioural copy times its status as the partition does
     - ``tests/units/top``
   * - C11
     - low
     - An inline literal after a word rendered with its backquotes; ID did not say whether the map changed
     - Markup fixed; ID unchanged, since the copy status registers are part of the first released map
     - document build
