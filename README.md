# Rockport-OFE

Rockport-OFE is a recursive optical-flow estimator for twelve 1920x1080 cameras
at 120 frames/s, in ASAP7 at 1.06 GHz. Each pixel gets one gradient pass
against the previous frame warped by a predicted flow, a Lucas-Kanade
increment and a per-pixel Kalman update in a 19-bit short float. The posterior
leaves as 2x2 blocks of 32 bits and returns one frame later as the prior. The
block is hierarchical: the top `ofe_top` holds four copies `u_strip0` to
`u_strip3` of one hardened strip partition `ofe_strip`, 30 SRAM macros in all.

![routed top with its four copies, layout r18](doc/images/ofe_top_routed.png)

The design is **signed off**: the release run of `make signoff`, from a
clean checkout at commit 6d23ea8 on 2026-12-22 (wall time 1 h 49 min), rebuilt
both levels to GDS and ended SIGNOFF PASS in all four sign-off
configurations (`ofe_strip-func`, `ofe_strip-shift`, `ofe_top-func`,
`ofe_top-shift`), and the project's own checks (four-state reset
simulation, scan flush, flat timing, clock targets, target check) passed.
`signoff/pending` is empty. The run wrote its figures into
`runs/signoff.csv` (`SIGNOFF_RECORD=1`), so sign-off's record check was
N/A in it; a later run without that setting compares against them. The
release is 1.0 (`VERSION`, section Release 1.0 below). The specification is
in `doc/` (start with `doc/plan.rst`), the runs in `runs/` (this one in
`runs/r18_release.rst`), the integration notes in `doc/integration.rst`, and
the tools that run each step in `tools/README.rst`. The layout picture is
drawn by `make pictures` from r18.

## Targets and results

Every figure is from the release run (commit 6d23ea8) unless its row says
otherwise; its layouts are r12 of the partition (commit e27be40, rebuilt to
the bit) and r18 of the top (rebuilt at the run's commit). Short excerpts of
its sign-off reports are in `runs/excerpts/r18_release_*.txt`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, partition, func and shift | SIGNOFF PASS | PASS and PASS, 28 checks each (record N/A) | release, 6d23ea8 |
| sign-off, top, func and shift | SIGNOFF PASS | PASS and PASS, 29 checks each (record N/A) | release, 6d23ea8 |
| core clock at SS, partition | 943 ps, WNS >= 0 | +11.9 ps in func and capture | release |
| core clock at SS, top | 943 ps, WNS >= 0 | +12.9 ps in func and capture, +232 ps in shift | release |
| hold, partition | >= 0 at every corner | +9.3 ps at FF, +23.3 ps at SS, every mode | release |
| hold, top | >= 0 at every corner | +5.7 ps at FF, +33.9 ps at SS, every mode | release |
| ports, slew, capacitance | every port buffered, Liberty and SDC limits | electrical 19 of 19 at each level | release |
| routing, DRC, LVS | no violation | 0 router violations, drc and lvs pass at each level | release |
| static drop, partition, func | 0.4% (2.5 mV), fed at the top's M7 vias | 0.363% (2.29 mV) on VDD | release |
| static drop, partition, shift | 0.5% (3.1 mV) | 0.083% (0.52 mV) | release |
| static drop, top, func | 2.0% (12.6 mV) at the bumps | 1.548% (9.75 mV) on VDD, 1.486% (9.36 mV) on VSS, at 335.9 mW | release |
| static drop, top, shift | 2.5% (15.8 mV) | 0.379% (2.39 mV) on VDD, at copy 1 | release |
| die area | 39,400 um2 partition, 242,100 um2 top | 39,376 um2 (156.8 x 251.1 um); 242,056 um2 (670.0 x 361.3 um) | release |
| flat timing, every mode at SS and FF | no negative slack | pass; setup +7.9 ps at SS (inside a copy), hold +5.9 ps at FF | `make flat-timing`, release |
| scan hops across the boundary | every head and tail hop timed in shift at SS and FF | 56 of 56 at both corners; worst hold +134.3 ps at SS, +49.1 ps at FF | `make flat-timing`, release |
| shift phases at the copies' pins | spread within 265 ps (derived in the plan) | 33.3 ps (334.8, 333.2, 325.6 and 358.9 ps at SS) | `make clock-targets`, release |
| shift hop hold windows | at least 985 ps (1,250 ps less the spread) | 1,220.9 to 3,778.7 ps | `make clock-targets`, release |
| sustained throughput | >= 3.2 pixels/cycle | 3.631 (1080-row frames back to back) | sign-off bench, release |
| bench, 12 runs bit-exact against the model | all pass | 12 of 12 on RTL; gate-level 24 of 24 at each level | release |
| coverage, lines and branches | >= 90% | partition 99.0% and 98.6%; top 99.3% and 98.8% | release |
| mutants, all and control | 26 of 30, 14 of 20 | partition 26 and 17; top 26 and 16 | release |
| four-state reset simulation | no unknown control output | 0 unknown samples | `make xreset`, release |
| scan flush, every chain, routed netlists | exact length and parity | partition 7 chains of 2,583 to 2,584 flops; top 4 chains of 1,172 to 1,173 and 28 copy chains of 2,585 to 2,586 through their head and tail flops, on four phases | `make scan-flush`, release |
| partition cells | 54,000 limit | 58,626 after synthesis (sign-off's size check passes), 70,433 placed | release |
| top cells of its own | 14,000 planned | 12,084 after synthesis | release |
| partition utilization and aspect | 52%, about 1.6 tall to 1 wide | 52.8%, 1.60 | release |
| scan chains | 7 a copy, 4 at top, within 10% | 2,583 to 2,584 and 1,172 to 1,173 | `make scan-chains` on the release run's flush |
| protocol models | no error | exchange, ring and ring pipeline pass | `make model`, 0a2c87d |

## Release 1.0

`VERSION` reads 1.0. The release run is the `make signoff` of commit
6d23ea8, started 2026-12-22 17:56 UTC from a clean clone with an empty
`build/`, wall time 1 h 49 min; its steps, times and verdicts are in
`runs/r18_release.rst`, and the figures above are from it. `signoff/pending`
is empty: no check is let through. The hand-off views were written from its
databases by `make handoff HANDOFF_TOP_RUN=r18 HANDOFF_STRIP_RUN=r12` in the
same clone after the run (23 views, each listed in `build/handoff/manifest.txt`).
The commits after 6d23ea8 change documents, run records and their excerpt
script, the IR maps and the tools notes only.

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its
cases, the protocol models, the whole RTL at full size (four copies, 30
memories), the self-checking testbench (12 runs, bit-exact, 3.63 pixels per
cycle), constraints for the three modes at both levels, the layout flow of
both levels from synthesis to GDS with the copies merged into the top's,
and sign-off of both levels in both IR variants from one run of `make
signoff`. The findings of the review of the first full pass are entered as
F1 to F10 in `doc/design_review.rst`, and the register change's own review as
C1 to C11.

Closed in this round:

- F1: the copies' status outputs feed COPY_STATUS and four STALL_CYCLES
  registers at the top (`doc/interface.rst`); `post_sof` and `post_eol`
  stay open for the reason in `doc/top.rst`.
- F2: the partition's mutant bar is met (26 of 30, control 17 of 20); each
  survivor's reach is stated in `doc/testbench.rst`.
- F3 and F7: `make signoff` rebuilds both levels to GDS with the top's ECO
  and capture-mode setup stages, runs the four sign-off configurations
  whole (drc included) and the project's checks, records each step, and
  failed on the first run's misses (`runs/r18_release.rst`).
- F4: the flat session takes the port reference that the top's constraints
  define and fails when it lies in a copy; the prior-stream inputs now meet
  setup by 16.7 ps at SS.
- F5: the shift clock trunks reach the copies' pins within 33.3 ps.
- F6: the reset pins' first registers and the registers behind the copies'
  outputs get more hold margin in the flow; the top holds by +5.7 ps at FF
  at sign-off and +5.9 ps flat, where the worst path is the write data of a
  memory of the top, not a reset or copy-output path.
- F8: `doc/flat_timing.rst` names the run behind each figure.
- F9: all 56 head and tail hops are timed in shift at SS and FF.
- F10: the first `make signoff` found setup in capture 3.1 ps short in flat
  timing from `rst_n`, through a hold buffer of the test-mode hold stage; a
  new stage after the ECO repairs capture setup by sizing (+10.9 ps).
- The top's functional drop now counts each copy at the partition's
  functional power: in the run before the release (5f870d2) sign-off took
  the shift run's power for the copies, as both partition reports stood
  under `build/signoff`, and read 4.87 mV (`runs/r18_release.rst`).
- Hand-off: `make handoff`, the chain and phase description with its chain
  file (`doc/scan.rst`, checked against the release run's scan flush by
  `make scan-chains`), static-drop maps of both levels in both modes from
  the release run (`doc/images/*_ir_*.png`), the integration notes
  (`doc/integration.rst`) and the measured size by unit in `doc/plan.rst`.

Open, and not checked:

- The top's and the partition's drc run on samples of the die's 10 um
  windows (504 of 2,516 and 84 of 416), as sign-off samples a die of this
  size; the other windows are unchecked.
- The top's static drop counts each copy's current at the centre of each of
  its M6 supply pins; the drop along those pins is counted in the copy's own
  run.
- The top's levels check reads the partition's report that it finds under
  `build/signoff`; in the release run both top variants read the shift
  run's, and both partition runs passed.
- The memories are black boxes with a typical timing view and the limits'
  power; scan capture has no simulated pattern (`doc/scan.rst`).
- `doc/plan.rst`'s size by unit is from r16 and r17; r18 differs from r17 in
  one buffer's size.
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

- The duplicates tool lists the top's four copy instances and its two
  distributors in `rtl/ofe_top.v` and `rtl/ofe_*_dist.v`, and repeated
  checks in the unit benches; the RTL is frozen and was left as it stands.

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
