# Rockport-OFE

Rockport-OFE is a recursive optical-flow estimator for twelve 1920x1080 cameras
at 120 frames/s, in ASAP7 at 1.06 GHz. Each pixel gets one gradient pass
against the previous frame warped by a predicted flow, a Lucas-Kanade
increment and a per-pixel Kalman update in a 19-bit short float. The posterior
leaves as 2x2 blocks of 32 bits and returns one frame later as the prior. The
block is hierarchical: the top `ofe_top` holds four copies `u_strip0` to
`u_strip3` of one hardened strip partition `ofe_strip`, 30 SRAM macros in all.

![routed top](doc/images/ofe_top_routed.png)

![routed strip partition](doc/images/ofe_strip_routed.png)

The design is **not signed off**. Both levels are routed to GDS, the top
with the four copies' layouts merged in. The partition's sign-off ends
OPEN: every check passes but the mutant bar (25 of 30 caught, 26 needed).
The top passes every sign-off check; its levels check is open only on the partition's. The open items are listed below
and in `signoff/pending`. The RTL is frozen at 85f991c (`doc/plan.rst`). The
specification is in `doc/` (start with `doc/plan.rst`), the runs in `runs/`,
and the tools that run each step in `tools/README.rst`. The pictures are
drawn by `make pictures` from the layouts of r12 and r16.

## Targets and results

Each figure names the run that produced it and its commit. Runs are
recorded in `runs/README.rst`; short excerpts of the sign-off reports are in
`runs/excerpts/`. The partition's layout is r12's (e27be40) throughout; its
sign-off was run again with the feed points of the top's r14 grid
(configuration at 74f8dbb).

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, partition | 943 ps, WNS >= 0 | +11.9 ps in sign-off, every mode (+7.1 ps in the flow) | r12, sign-off at 74f8dbb |
| hold, partition | >= 0 at every corner | +9.3 ps at FF, +23.3 ps at SS, every mode | r12, sign-off at 74f8dbb |
| ports, slew, capacitance, partition | every port buffered, Liberty and SDC limits | pass (19 of 19) | r12, sign-off at 74f8dbb |
| routing, DRC, LVS, partition | no violation | routing, drc (the kit's deck) and lvs pass | r12, sign-off at 74f8dbb |
| static drop, partition, func | 0.4% (2.5 mV), fed at the top's M7 vias | 0.363% (2.29 mV) on VDD at a line-buffer memory, 0.307% on VSS, fed at the 1,518 and 1,551 vias of the top's r14 straps | r12, sign-off at 74f8dbb |
| static drop, partition, shift | 0.5% (3.1 mV) | 0.082% at 17.15 mW | r12, sign-off at 74f8dbb |
| partition sign-off, func | SIGNOFF PASS | OPEN: 27 checks pass; mutants open (25 of 30) | r12, sign-off at 74f8dbb |
| core clock at SS, top | 943 ps, WNS >= 0 | met in sign-off in every mode and corner (slack 54 of 54): +15.4 ps at SS in func and capture, +1.6 ps in shift; +18.8 ps in the flow | r16, 6169fe0 |
| hold, top | >= 0 at every corner | met in sign-off in every mode and corner, the reset pins in shift and capture too (r13: -67.9 ps); +6.4 ps at FF in the flow | r16, 6169fe0 |
| ports, slew, capacitance, top | every port buffered, Liberty and SDC limits | pass (19 of 19); r15 had 32 scan-enable pins at 0.455 ns, which the ECO stage cleared | r16, 6169fe0 |
| routing, DRC, LVS, top | no violation | 0 overflow and 0 router violations in the flow; lvs and drc pass in sign-off (drc on 504 of 2,516 windows, as sign-off samples the die) | r16, 6169fe0 |
| static drop, top, func | 2.0% (12.6 mV) at the bumps | 1.55% (9.75 mV) on VDD, 1.49% on VSS at 335 mW, each copy at 70.2 mW (r13: 4.12%) | r16, 6169fe0 |
| static drop, top, shift | 2.5% (15.8 mV) | 0.38% (2.39 mV) on VDD, 0.36% on VSS at 78.5 mW, each copy at 17.2 mW | r16, 6169fe0 |
| top sign-off, func | SIGNOFF PASS | every check passes (27 in the run of every check but drc, drc in its own run, power and IR drop in the shift variant); levels is open only because the partition is (its mutant bar); setup +15.4 ps at SS in func, hold +1.15 ps at FF in shift and capture (axil_rst_n's first synchronizer stage) | r16, 6169fe0 |
| flat timing, every mode at SS and FF | no negative slack | func and capture at SS: setup -4.2 ps on 23 prior-stream input registers (a flat artefact, see below); hold met in every mode at SS and FF; 40 scan hops timed at each corner, all met (16 untimeable, see below) | `make flat-timing`, r16 |
| skew and insertion delay | none stated in the plan | partition 371 to 417 ps (mean 385), 46 ps skew over its registers; top's own registers 619 to 673 ps (mean 633), 54.7 ps; copies' registers flat 638 to 700 ps | `make clock-targets`, r16 |
| port register skew, top | 5% of the period (47 ps) from the port registers' mean | pass in sign-off (clocks); the latest port register 22 ps after the mean by the project's reading (r13: 82 ps) | r16 sign-off; r15 |
| shift phases | four phases 1,250 ps apart; hops hold across them | each copy's shift clock rises on its phase at the source; every timed hop holds in flat timing (worst 78 ps at FF); hop hold windows 970 to 4,030 ps, two under the project's 1,250 ps: copy 3's head hop (970 ps; its registers are clocked 953 ps after its phase, the top's head flops 673 ps) and copy 1's tail hop (1,229 ps) | `make clock-targets`, r16 |
| sustained throughput | >= 3.2 pixels/cycle | 3.631 (1080-row frames back to back, from measured row time and frame overhead) | sign-off bench, 74f8dbb |
| bench, 12 runs bit-exact against the model | all pass | 12 of 12 on RTL, and on the routed netlists (gatesim 24 of 24 at each level; at the top with its copies as RTL) | sign-off of the partition (74f8dbb) and of r16 |
| coverage, lines and branches | >= 90% | partition 99.0% and 98.6%; top pass; in CI from the RTL freeze on | sign-off of the partition and of r16 |
| mutants, all and control | 26 of 30, 14 of 20 | top pass; partition 25 of 30 (open, `signoff/pending`) | sign-off of the partition and of r16 |
| four-state reset simulation | no unknown control output | 0 unknown samples | `make xreset`, 7fec8e9 (RTL unchanged since) |
| scan flush, every chain, routed netlists | exact length and parity | partition 7 chains of 2,583 to 2,584 flops; top 4 chains of 1,134 to 1,135 and 28 copy chains through head and tail flops on four phases | `make scan-flush`, partition r12, top r16 |
| partition cells | 27,000 planned, 54,000 limit | 58,626 after synthesis, 75,056 placed with 6,700 hold buffers | r12, e27be40 |
| top cells of its own | 14,000 planned | 11,299 after synthesis, 41,195 placed (with taps) | r16, 6169fe0 |
| SLVT share | <= 35% | 4.2% partition (routed), 6.2% top (after the ECO) | `make check-targets`, r12 and r16 |
| partition utilization and aspect | 52%, about 1.6 tall to 1 wide | 52.8% routed, 1.60 | `make check-targets CHECK_STAGE=route`, r12 |
| channels between copies | <= 12 um | 10.8 um | `make check-targets`, r16 |
| die | first estimate 550 x 310 um | 670.0 x 361.3 um | r16, 6169fe0 |
| scan chains | 7 a copy, 4 at top, within 10% | 2,583 to 2,584 and 1,134 to 1,135 | `make check-targets` |
| protocol models | no error | exchange, ring and ring pipeline pass | `make model`, 0a2c87d |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its
cases, the protocol models, the whole RTL at full size (four copies, 30
memories), frozen at 85f991c, the self-checking testbench (12 runs,
bit-exact, 3.63 pixels per cycle, and a scan-shift stimulus for shift-mode
power), constraints for the three modes at both levels, and the layout flow
of both levels from synthesis to GDS, with the copies' layouts merged into
the top's and a scripted ECO stage on the top's routed database. Scan is
stitched at both levels and flushes through every chain of the routed
netlists on the four phases; the four-state reset simulation shows no
unknown control output. Both levels have been through sign-off in both IR
variants (the shift variant runs power and IR drop, the two checks that it
changes). Flat timing across the hierarchy and the clock figures run from
`make flat-timing` and `make clock-targets`.

Fixed since r13: the top's functional IR drop (4.1% to 1.55%, wider and
denser M8 and M9 straps and M7 straps at a 36th of the copy pitch), the
partition's IR drop (0.408% to 0.363%, fed at twice as many M7 vias), hold
from the reset pins in shift and capture (a hold repair under the shift
constraints after the tree), the port buffer on axil_rst_n, port-register
skew (the buffers that drive the memories' clock pins upsized), and the
scan-enable slew (an ECO stage with the case analysis lifted).

Open (each with its figure in `signoff/pending` or below):

- Partition mutants: 25 of 30 against 26; every survivor is analysed in
  `doc/testbench.rst`. One of them, `ofe_reduce.v:163`, shows only at the
  partition's `stat_busy` and `stat_frame_done` ports, which the top leaves
  open; a monitor in the bench catches it (26 of 30), but sign-off forbids
  a bench that reaches inside the design, so it is not committed.
- The top's sign-off on r16 ends PARTIAL by construction: drc ran on its
  own beside the run of every other check (both pass), and levels is open
  because the partition is.
- Flat timing (`make flat-timing`, r16): setup at SS misses by 4.2 ps on 23
  prior-stream input registers in func and capture (r13: 7.7 ps on 36).
  The port budgets count from the mean clock arrival, and in a flat session
  that mean includes the copies' 72,000 registers, about 20 ps later than
  the top's own; sign-off times the top's ports against its own registers.
  Hold is met in every mode at SS and FF (+0.3 ps at FF in shift from
  `rst_n`), and the 40 scan hops timed hold at each corner. 16 scan hops
  cannot be timed flat, because OpenSTA passes no clock through a clock gate
  whose test enable is held at 1, and a chain head or tail on a gated
  register is then unclocked.
- Shift phases (`make clock-targets`, r16): copy 3's registers are clocked
  953 ps after its phase rises at the source, its head flops at the top
  673 ps after phase 0, so its head hop's hold window is 970 ps, and copy
  1's tail hop's is 1,229 ps, against the project's own 1,250 ps. Both hops
  hold with margin in flat timing. scan_clk3 reaches copy 3 across the die
  from the left edge; balancing the shift trees against the top's is not
  done.
- The top's drc runs on 504 of the die's 2,516 windows of 10 um, as sign-off
  samples a die of this size; the other windows are unchecked.
- The top's static drop counts each copy's current at the centre of each of
  its M6 supply pins, as the solver draws a macro's current; the drop along
  those pins is counted again in the copy's own run.

Noticed and left alone:

- The flow's make rules hash `flow/flow.mk` into the synthesis stage, so an
  edit anywhere in that file makes every stage of the partition due again.
- The top's and the partition's stage scripts repeat a few steps (filler
  placement, detaching the memories' clock pins, buffering the data inputs)
  that could be shared.
- ofe_word_store reads out of range for FIFO depths that are not a power of
  two (never reached).
- Each row pass starts about 13 cycles late from the row distributor (524.9
  cycles instead of 512); throughput is 3.63 all the same.
- The partition's stat_ outputs are not connected at the top.

## Using the repository

The flow needs the installed sign-off command `signoff`, the open tools
(Verilator, Yosys, OpenROAD, KLayout) and the synthesis, place-and-route,
simulation and equivalence tools listed in `tools/README.rst`, which also
says which tool runs each step.

| command | what it does |
|---|---|
| `make test` | the CI run: model self-test, bench on both levels, the partition through global placement, equivalence, early sign-off of both levels, target check |
| `make place-strip`, `make place-top` | the layout flow of each level through detailed placement |
| `make cts-strip`, `make route-strip`, `make final-strip`, `make views-final-strip` | the partition through clock tree, routing, fillers and GDS, and its views one corner a session |
| `make cts-top`, `make testhold-top`, `make route-top`, `make eco-top`, `make final-top`, `make timing-top` | the top through clock tree, hold repair in the test modes, routing, the ECO on the routed database, fillers and GDS with the copies merged, and its timing at SS and FF |
| `make flat-timing`, `make clock-targets` | timing across the hierarchy in every mode at SS and FF, and the insertion delay, skew and shift phases (`doc/flat_timing.rst`) |
| `make check-targets CHECK_STAGE=route` | the floorplan and scan targets on the routed layouts |
| `make strip-sources`, `make top-sources` | the IR feed points of both levels from the top's power grid |
| `make pictures` | the layout pictures in `doc/images` |
| `make xreset`, `make scan-flush` | the four-state reset simulation and the scan flush of both routed netlists |
| `make model` | the protocol models (outside CI, installs the model checker) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make units` | the unit benches of the partition's and the top's units |
| `make signoff` | every level to sign-off |

`build/` holds every generated file and is never committed.
