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

The design is **not signed off**. The partition passes sign-off in one
whole run (SIGNOFF PASS, 29 checks, functional IR variant, 2026-12-22); its
shift variant was not run whole again after the bench changed. The top of
layout r17 has been through sign-off check by check, but not yet in one whole
run of each variant, and `make signoff` has not yet run from a clean
checkout. What is closed and open is listed below; `signoff/pending` is
empty. The RTL changed once since its freeze, for the copy status registers
of the review finding F1 (7538815). The specification is in `doc/` (start
with `doc/plan.rst`), the runs in `runs/`, and the tools that run each step
in `tools/README.rst`. The pictures are drawn by `make pictures` from the
layouts of r12 and r16.

## Targets and results

Each figure names the run that produced it and its commit. Runs are
recorded in `runs/README.rst`; short excerpts of the sign-off reports are in
`runs/excerpts/`. The partition's layout is r12's (e27be40) throughout; its
whole sign-off run of 2026-12-22 (configuration and bench at cd818c2) is
called "partition sign-off" below. The top's layout is r17 (5b38a0e); its
sign-off of 2026-12-22 (configuration and bench at 8fee246) is called "top
sign-off".

| target | limit | measured | run, commit |
|---|---|---|---|
| partition sign-off, func | SIGNOFF PASS | PASS, 29 checks | partition sign-off, cd818c2 |
| partition sign-off, shift | SIGNOFF PASS | not run whole since the bench changed; the r12 run of 74f8dbb passed every check but mutants (then 25 of 30) | 74f8dbb |
| core clock at SS, partition | 943 ps, WNS >= 0 | +11.9 ps in every mode (+7.1 ps in the flow) | partition sign-off |
| hold, partition | >= 0 at every corner | +9.3 ps at FF, +23.3 ps at SS, every mode | partition sign-off |
| ports, slew, capacitance, partition | every port buffered, Liberty and SDC limits | pass (19 of 19) | partition sign-off |
| routing, DRC, LVS, partition | no violation | routing, drc (the kit's deck) and lvs pass | partition sign-off |
| static drop, partition, func | 0.4% (2.5 mV), fed at the top's M7 vias | 0.363% (2.29 mV) on VDD | partition sign-off |
| static drop, partition, shift | 0.5% (3.1 mV) | 0.082% at 17.15 mW | 74f8dbb |
| die area | 39,400 um2 partition, 242,100 um2 top | 39,376 um2 (156.8 x 251.1 um); top 670.0 x 361.3 um | partition sign-off; r17 |
| core clock at SS, top | 943 ps, WNS >= 0 | TOPSLACK | TOPRUN |
| hold, top | >= 0 at every corner | TOPHOLD | TOPRUN |
| ports, slew, capacitance, top | every port buffered, Liberty and SDC limits | TOPELEC | TOPRUN |
| routing, DRC, LVS, top | no violation | TOPROUTE | TOPRUN |
| static drop, top, func | 2.0% (12.6 mV) at the bumps | TOPIR | TOPRUN |
| static drop, top, shift | 2.5% (15.8 mV) | r16: 0.38% (2.39 mV); not run on r17 | r16, 6169fe0 |
| top sign-off, func | SIGNOFF PASS | TOPVERDICT | TOPRUN |
| top sign-off, shift | SIGNOFF PASS | not run whole on r17 (a run beside the functional one was killed for memory) | r17 |
| flat timing, every mode at SS and FF | no negative slack | FLATRESULT | `make flat-timing`, r17 and r12 |
| scan hops across the boundary | every head and tail hop timed in shift at SS and FF | FLATHOPS | `make flat-timing`, r17 |
| shift phases at the copies' pins | spread within 265 ps (derived in the plan) | 33.3 ps (334.8, 333.2, 325.6 and 358.9 ps at SS; r16: 322.6 ps) | `make clock-targets`, r17 |
| shift hop hold windows | at least 985 ps (1,250 ps less the spread) | 1,220.9 to 3,778.7 ps (r16: 970 ps at copy 3's head) | `make clock-targets`, r17 |
| sustained throughput | >= 3.2 pixels/cycle | 3.631 (1080-row frames back to back) | partition and top sign-off bench |
| bench, 12 runs bit-exact against the model | all pass | 12 of 12 on RTL and on the routed netlists (gatesim 24 of 24 at each level) | partition and top sign-off |
| coverage, lines and branches | >= 90% | partition 99.0% and 98.6%; top pass | partition and top sign-off |
| mutants, all and control | 26 of 30, 14 of 20 | partition 26 and 17; top 26 and 16 | partition and top sign-off |
| four-state reset simulation | no unknown control output | 0 unknown samples | `make xreset`, 8818ff9 |
| scan flush, every chain, routed netlists | exact length and parity | partition 7 chains of 2,583 to 2,584 flops; top 4 chains of 1,172 to 1,173 and 28 copy chains through head and tail flops on four phases | `make scan-flush`, r12 and r17 |
| partition cells | 54,000 limit | 58,626 after synthesis, 70,433 placed | partition sign-off |
| top cells of its own | 14,000 planned | 12,084 after synthesis, 42,615 placed with taps (3,980 um2) | r17, 5b38a0e |
| SLVT share | <= 35% | 4.2% partition (r12) | `make check-targets` |
| partition utilization and aspect | 52%, about 1.6 tall to 1 wide | 52.8% routed, 1.60 | partition sign-off |
| scan chains | 7 a copy, 4 at top, within 10% | 2,583 to 2,584 and 1,172 to 1,173 | `make scan-flush` |
| protocol models | no error | exchange, ring and ring pipeline pass | `make model`, 0a2c87d |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its
cases, the protocol models, the whole RTL at full size (four copies, 30
memories), the self-checking testbench (12 runs, bit-exact, 3.63 pixels per
cycle), constraints for the three modes at both levels, and the layout flow
of both levels from synthesis to GDS, with the copies' layouts merged into
the top's and a scripted ECO stage on the top's routed database. The
findings of the review of the first full pass are entered as F1 to F9 in
`doc/design_review.rst`, and the register change's own review as C1 to C11.

Closed in this round:

- F1: the copies' status outputs feed COPY_STATUS and four STALL_CYCLES
  registers at the top (`doc/interface.rst`); `post_sof` and `post_eol`
  stay open for the reason in `doc/top.rst`. Tested at the register port
  like the other fields, and in the unit benches.
- F2: the partition's mutant bar is met (26 of 30, control 17 of 20), since
  the register checks catch `ofe_reduce.v:163`; each survivor's reach is
  stated in `doc/testbench.rst`. The partition's functional sign-off ends
  SIGNOFF PASS in one whole run.
- F4: the flat session takes the port reference that the top's constraints
  define, over the top's own registers, and fails when the reference lies
  in a copy (`doc/flat_timing.rst`). FLATF4
- F5: the shift clock trunks are built to one insertion delay at the copies'
  pins (spread 33.3 ps against the derived 265 ps; copy 3's head hop window
  970 ps in r16, 1,220.9 ps in r17).
- F6: the reset pins' first registers and the registers behind the copies'
  outputs get more hold margin in the flow. TOPF6
- F7: `make signoff` rebuilds both levels to GDS with the ECO, runs the four
  sign-off configurations whole and the project's scripts, records each
  step's time and verdict, and fails on a miss that `signoff/pending` does
  not list. It has not yet run from a clean checkout.
- F8: `doc/flat_timing.rst` names the run behind each figure.
- F9: FLATF9
- Hand-off: `make handoff`, the chain and phase description with its chain
  file (`doc/scan.rst`, checked against the scan flush by `make
  scan-chains`), static-drop maps of both levels in both modes
  (`doc/images/*_ir_*.png`, from the r12 and r16 runs), the integration
  notes (`doc/integration.rst`) and the measured size by unit in
  `doc/plan.rst`.

Open:

- The design is not signed off in one `make signoff` run from a clean
  checkout. A whole run of the top holds about 20 GB, so the top's two
  variants run one after the other, and the whole sequence (both layouts,
  four sign-off runs, the scripts) takes longer than one working session
  here; three whole runs of this round were killed for memory while other
  work shared the machine.
- TOPOPEN
- The partition's shift variant was not run whole after the bench changed,
  and the top's shift variant not on r17.
- The IR maps come from the sign-off runs of r12 and r16; the top's r17 run
  is not drawn.
- The top's drc runs on a sample of the die's windows, as sign-off samples a
  die of this size; the other windows are unchecked.
- The top's static drop counts each copy's current at the centre of each of
  its M6 supply pins; the drop along those pins is counted again in the
  copy's own run.
- Measured and not adopted (`runs/m01_scan_hold_cells.rst`): scan chains
  re-stitched in clock-tree leaf order would halve the partition's hold
  buffers at the tree stage (4,951 to 2,413), delay cells would save 1,110
  more; adopting either needs a new partition layout and sign-off.

Noticed and left alone:

- The flow's make rules hash `flow/flow.mk` into the synthesis stage, so an
  edit anywhere in that file makes every stage of the partition due again.
- The partition's views are written with the constraints read before the
  SPEF, so their port reference pins are chosen without wire parasitics.
- The top's and the partition's stage scripts repeat a few steps (filler
  placement, detaching the memories' clock pins, buffering the data inputs)
  that could be shared.
- ofe_word_store reads out of range for FIFO depths that are not a power of
  two (never reached).
- Each row pass starts about 13 cycles late from the row distributor (524.9
  cycles instead of 512); throughput is 3.63 all the same.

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
| `make cts-top`, `make testhold-top`, `make route-top`, `make eco-top`, `make testsetup-top`, `make final-top`, `make timing-top` | the top through clock tree, hold repair in the test modes, routing, the ECO on the routed database, setup in the capture mode repaired by sizing on the routed database, fillers and GDS with the copies merged, and its timing at SS and FF |
| `make flat-timing`, `make clock-targets` | timing across the hierarchy in every mode at SS and FF, and the insertion delay, skew and shift phases (`doc/flat_timing.rst`) |
| `make check-targets CHECK_STAGE=route` | the floorplan and scan targets on the routed layouts |
| `make strip-sources`, `make top-sources` | the IR feed points of both levels from the top's power grid |
| `make pictures` | the layout pictures in `doc/images` |
| `make xreset`, `make scan-flush` | the four-state reset simulation and the scan flush of both routed netlists |
| `make model` | the protocol models (outside CI, installs the model checker) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make units` | the unit benches of the partition's and the top's units |
| `make signoff` | both levels to GDS, the four sign-off runs and the project's scripts, with times and verdicts in `build/signoff/summary.txt` |
| `make handoff` | the hand-off views into `build/handoff` with a manifest (after `make signoff`) |
| `make scan-chains`, `make ir-maps`, `make unit-sizes` | the chain file and tables, the static-drop maps, the size by unit |

`build/` holds every generated file and is never committed.
