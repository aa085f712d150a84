# Rockport-OFE

Rockport-OFE is a recursive optical-flow estimator for twelve 1920x1080 cameras
at 120 frames/s, in ASAP7 at 1.06 GHz. Each pixel gets one gradient pass
against the previous frame warped by a predicted flow, a Lucas-Kanade
increment and a per-pixel Kalman update in a 19-bit short float. The posterior
leaves as 2x2 blocks of 32 bits and returns one frame later as the prior. The
block is hierarchical: the top `ofe_top` holds four copies `u_strip0` to
`u_strip3` of one hardened strip partition `ofe_strip`, 30 SRAM macros in all.

![routed top with its four copies, layout r31](doc/images/ofe_top_routed.png)

Release 1.0 is **signed off**: the release run of `make signoff`, from a
clean checkout at commit 6d23ea8 on 2026-12-22 (wall time 1 h 49 min),
rebuilt both levels to GDS and ended SIGNOFF PASS in all four sign-off
configurations (`ofe_strip-func`, `ofe_strip-shift`, `ofe_top-func`,
`ofe_top-shift`), and the project's own checks passed (section Release 1.0).

Release 1.1, hold cells and power of the partition, is **in progress and
not signed off** (section Release 1.1). This commit builds its layouts: the
partition r23, whose scan chains are stitched again in clock-tree order
after the tree and whose hold repair may use the library's delay cells, and
the top r31 on it. Its record run of `make signoff` (commit 773f873,
`SIGNOFF_RECORD=1`, from a clean clone) rebuilt both layouts to the bit and
passed `ofe_strip-func`, `ofe_strip-shift` and `ofe_top-func` (SIGNOFF PASS each) and the project's five checks; it was stopped at the start of `ofe_top-shift`, which on this machine would have run past the working session. `runs/signoff.csv` holds the figures of the three finished runs; its `ofe_top-shift` rows are older. `VERSION` still reads 1.0.

The specification is in `doc/` (start with `doc/plan.rst`), the runs in
`runs/` (1.1's in `runs/r23_hold_cells.rst`, 1.0's in
`runs/r18_release.rst`), the integration notes in `doc/integration.rst`, and
the tools that run each step in `tools/README.rst`. The layout pictures are
drawn by `make pictures` from r23 and r31.

## Targets and results

This table is release 1.0's, the last signed-off state. The layouts that
this commit builds (r23 and r29) have their figures in section Release 1.1.
Every figure is from the release run of 1.0 (commit 6d23ea8) unless its row
says otherwise; its layouts are r12 of the partition (commit e27be40, rebuilt to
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

## Release 1.1 (in progress)

Release 1.1 recovers hold cells, area and power in the partition; the
specification's targets and the locked limits are unchanged, and
`tb/` and `tests/cases/workload/` equal their locked copies.

What changed from 1.0 (run record `runs/r23_hold_cells.rst`):

- The partition's scan chains are stitched again after the clock tree, in
  the order of a depth-first walk of the tree (`flow/lib/restitch.tcl`),
  so that consecutive flops share most of their clock path; seven chains
  of 2,583 or 2,584 flops, the scan ports where the floorplan puts them,
  the lockup rule kept. Each stage that touches the chains walks them
  (`check_scan_chains`).
- Hold repair in the partition may use the delay cells `HB1xp67` to
  `HB4xp67` (RVT), for that repair alone; the port buffers stay `BUF`
  cells (`with_hold_cells` in `flow/lib/common.tcl`).
- The top keeps 1.0's hold repair with buffers: with the delay cells (r25)
  it had 2,127 fewer hold cells but lost setup at SS on the prior stream's
  inputs. Its memories' clock pins get 8 ps more hold margin in the routed
  repair, and a buffer that stands for a port buffer is kept from repair
  (r29).
- The top's routed repair corrects for the port reference register that
  its constraints picked before any wire was routed (G6): after detailed
  routing it extracts, reads the reference of each clock's inputs, and
  gives the registers behind those inputs the gap to the registers near the
  routed mean arrival as more hold and setup uncertainty (10.9 ps of hold
  for `core_clk`), with a 5 ps setup guard; paths between `core_clk` and
  `axil_clk` get 10 ps more setup margin; `make timing-top` reads the SPEF
  before the constraints (r31, `flow/ofe_top/route.tcl`,
  `flow/ofe_top/steps.tcl`, now hashed into the top's stages: G7).
- The top's own four chains stay stitched by location: re-stitched in
  clock-tree order through the whole top flow (m02,
  `runs/m02_top_scan_order.rst`) they had 709 fewer hold cells (208 instead
  of 984 on hops), but setup and design repair added 1,041 buffers, and the
  cell area fell by 6 um2 only.
- Each top variant reads the partition's run of its own variant as the
  copies' report, so the copies' power and the levels check follow the
  layout; the typed copy power is gone, and `scripts/check_levels.py`
  checks which report each top variant read (step `check-levels`).
- `make signoff` gives each sign-off run the machine to itself and samples
  the machine's memory through the run (`build/signoff/memory.txt`).
- The review of 1.0's release check and of this work is entered as G1 to G7
  in `doc/design_review.rst`.

Before and after. 1.0's figures are from its release run (6d23ea8) and the
flow's logs of r12 and r18; 1.1's from the record run of 773f873 (r23 and
r31) where a row or cell says sign-off, else from the flow of r31 at
2ef6c15. Hold cells, hops, wire length and overflow are counted by `make
layout-figures` on the record run's layouts. The top's shift power and drop were not run on r31.

| figure | partition 1.0 (r12) | partition 1.1 (r23) | top 1.0 (r18) | top 1.1 (r31) |
|---|---|---|---|---|
| hold cells, all | 6,661 (520 um2) | 2,430 (160 um2) | 7,652 (624 um2) | 6,582 (526 um2) |
| hold cells on scan hops | 4,312 | 103 | 915 | 984 |
| placed cells (sign-off) | 70,433 | 66,247 | 24,535 | 23,079 (sign-off) |
| cell area (sign-off) | 11,778 um2 | 11,407 um2 | 3,452 um2 | 3,344 um2 (sign-off) |
| routed wire length | 419,150 um | 432,203 um | 503,402 um | 494,471 um |
| global route overflow | 0 | 0 | 0 | 0 |
| setup WNS at SS (sign-off) | +11.9 ps | +13.6 ps | +12.9 ps | +18.4 ps (sign-off) |
| hold WNS at FF (sign-off) | +9.3 ps | +12.3 ps | +5.7 ps | +6.2 ps (sign-off), prior-stream inputs |
| power, func, at SS (sign-off) | 70.20 mW | 69.97 mW | 335.9 mW | 334.88 mW (sign-off) |
| power, shift (sign-off) | 17.15 mW | 16.77 mW | 78.6 mW | not run on r31 |
| static drop, func, VDD (sign-off) | 2.29 mV (0.363%) | 2.29 mV (0.363%) | 9.75 mV (1.548%) | 9.71 mV (1.542%) (sign-off) |
| static drop, shift, VDD (sign-off) | 0.52 mV (0.083%) | 0.51 mV (0.080%) | 2.39 mV (0.379%) | not run on r31 |

The job's targets: routed hold cells in the partition at most 3,330 (2,430)
and fewer than 500 on scan hops (103): met. The partition's functional
power below 70.2 mW: met by 0.24 mW (69.97 mW). The scan-input nets are
longer (half-perimeter 99.5 mm against 76.2 mm in r12), and the flops' QN
outputs that drive them toggle with the data; that is a likely reason the
saving is small, not measured apart. The top's below 335.9 mW:
met by 1.0 mW (334.88 mW, each copy at the partition's own 69.97 mW). The partition's static drop in func is unchanged to
the digit: its worst point is a memory's pin, whose power is the limits'
figure. The top's hold cells on its own hops rose from 915 to 984: its
chains are stitched as in 1.0, and m02 found that stitching them in
clock-tree order does not pay as the flow stands (above).

Margins against 1.0: the top's setup at SS and hold at FF, which had moved
to +11.2 and +1.3 ps in r29, are back above 1.0's in r31 (+18.4 ps and +6.2 ps, against 1.0's +12.9 and +5.7 ps);
the partition's all improved or held.

Runs of `make signoff` for 1.1 (steps, times and verdicts in
`runs/r23_hold_cells.rst` and the table in `runs/README.rst`):

- Record run, commit 8cac749, 2026-12-22 23:42 UTC: the partition r23
  passed both configurations; the top r27 failed `ofe_top-func` (a port
  without buffer, setup 0.3 ps short at SS), and the run was stopped. Its
  figures were not committed. r29 fixed both; r29's own top runs passed but
  held hold at FF by +1.3 ps only, and r30 and r31 found the cause (G6).
- Record run, commit 773f873, 2026-12-23 05:39 UTC: layouts rebuilt to the bit (685 s), the five checks pass, `ofe_strip-func` PASS (73 min), `ofe_strip-shift` PASS (74 min), `ofe_top-func` PASS (2 h 18 min); stopped at the start of `ofe_top-shift`. Excerpts: `runs/excerpts/r31_record_*.txt`.

`signoff/pending` holds one row of the project's own (`release-1.1:record`): the top's shift rows of `runs/signoff.csv` are not yet from r31. It lets no sign-off check through.

Still to do for 1.1: a record run of `ofe_top-shift` on r31; the release run without `SIGNOFF_RECORD` (record compared); `make handoff`, the IR maps and the integration notes from the release run; `VERSION` 1.1.

What `make signoff` needs: 15 cores and the machine's 47 GB, no swap; each
sign-off run has the machine to itself, the project's checks beside the
partition's functional run. In the record run of 773f873 memory peaked at
32.4 GB in use (06:01 UTC, with the m02 measurement beside it; no swap). Its wall time on this machine (Xeon at 2.0 GHz): the four sign-off runs took 73 min, 74 min, 2 h 18 min and (estimated from the last) about 2 h 18 min, so a whole `make signoff` takes about 6 h 45 min here, longer than a working session.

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
- In 1.0 the top's levels check read the partition's report that it found
  under `build/signoff`; in its release run both top variants read the
  shift run's, and both partition runs passed. From 1.1 each top variant
  reads its own variant's run (G1).
- The memories are black boxes with a typical timing view and the limits'
  power; scan capture has no simulated pattern (`doc/scan.rst`).
- `doc/plan.rst`'s size by unit is from the layouts of 1.1 (r23, r29), not
  from a signed-off run.
- The chains in clock-tree order and the delay cells, measured in m01
  (`runs/m01_scan_hold_cells.rst`), are adopted in the partition for 1.1;
  the top's own four chains stay stitched by location, since in m02
  (`runs/m02_top_scan_order.rst`) the re-stitch saved 709 hold cells and
  setup and design repair spent 1,041 buffers against them, and the top's
  hold repair keeps to buffers. An ECO stage that repairs only the nets
  over its threshold would change that balance; it was not tried.
- drc at both levels notes markers in 11 to 13 rules that sign-off does not
  judge; their counts by rule and the structures that draw them are in
  `runs/r23_hold_cells.rst`. The top's `V7.M8.AUX.2` (605,696 markers)
  comes from every V7 cut of its M7 to M8 via arrays: no V7 of this kit can
  meet the rule, the kit's own `VIA78` included. The drawing was not
  changed.

Noticed and left alone:

- The flow's timing and sign-off's can choose different registers as the
  port reference (`at_mean_arrival` picks the register nearest the mean
  arrival on each tool's own extraction). r31's routed repair measures the
  spread of the registers near the mean on its own extraction and adds it
  as uncertainty (G6); it does not read sign-off's choice, and the flow's
  extraction read a crossing path 6.9 ps better than sign-off's (r29).
- The top's ECO stage calls the whole design repair when one check on the
  test pins' trees is over 90% of its limit, and that repair also sharpens
  every net into or over the copies (about 770 buffers in m02, none in
  r31, where no check was over).
- The capture-mode setup stage (`flow/ofe_top/testsetup.tcl`) times SS
  alone, so its sizing cannot see hold at FF (r28 broke a scan hop's hold
  by 2.4 ps with a margin of 25 ps); at its margin of 10 ps it sized nothing
  in r29.
- Several flow procedures walk a net to its driver in the same few lines
  (`flow/lib/scan.tcl`, `flow/lib/restitch.tcl`); a shared helper would
  change the layout scripts' hashes and was left for a later layout change.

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
