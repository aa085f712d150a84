# Rockport-OFE

Rockport-OFE is a recursive optical-flow estimator for twelve 1920x1080 cameras
at 120 frames/s, in ASAP7 at 1.06 GHz. Each pixel gets one gradient pass
against the previous frame warped by a predicted flow, a Lucas-Kanade
increment and a per-pixel Kalman update in a 19-bit short float. The posterior
leaves as 2x2 blocks of 32 bits and returns one frame later as the prior. The
block is hierarchical: the top `ofe_top` holds four copies `u_strip0` to
`u_strip3` of one hardened strip partition `ofe_strip`, 30 SRAM macros in all.

![placed strip partition](doc/images/ofe_strip_placed.png)

The design is **not signed off**. The partition is routed to GDS and meets
setup and hold at the slow corner; the top is placed and meets setup at
placement, but has no clock tree or routing yet. The specification is in `doc/`
(start with `doc/plan.rst`), the runs in `runs/`, and the open items in
`signoff/pending`.

## Targets and results

Each figure names the run that produced it and its commit. Runs are
recorded in `runs/README.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, partition | 943 ps, WNS >= 0 | +8.7 ps routed, on extracted wires (+22.0 ps at placement) | r06, 2a94ee6 |
| hold, partition | >= 0 at SS and FF | +19.3 ps at SS; -4.3 ps at FF on 17 endpoints (scan inputs, one memory's write data) | r06, 2a94ee6 |
| routing, partition | no overflow, no violations | 0 overflow, 0 router violations, to M6 | r06, 2a94ee6 |
| first sign-off run, partition (cut short) | SIGNOFF PASS | lvs, equiv, rtl, placement, grid, macros, crossings, bench, coverage, parasitics, corners, power and routing pass; hold at FF -6.5 ps (62 endpoints) and 133 unbuffered ports fail; drc, ir, gatesim and the rest unfinished | r07, 85c4dde |
| core clock at SS, top | 943 ps, WNS >= 0 | +52.6 ps after placement and setup repair (not routed, ideal clocks) | r05, c475f07 |
| sustained throughput | >= 3.2 pixels/cycle | 3.631 (1080-row frames back to back, from measured row time and frame overhead) | bench workload, 3843beb |
| bench, 12 runs bit-exact against the model | all pass | 12 of 12 | signoff bench, 3843beb |
| coverage, lines and branches | >= 90% | 99.3% and 98.4% (top) | signoff coverage, 0135640 |
| mutants, all and control | 26 of 30, 14 of 20 | top 25 of 30, partition 23 of 30; control passes at both | CI run of 85c4dde |
| four-state reset simulation | no unknown control output | 0 unknown samples | `make xreset`, 3843beb |
| scan flush, every chain | exact length and parity | 7 chains of 2,541 to 2,542 flops; 4 top chains of 1,134 and 28 copy chains through head and tail flops | `make scan-flush`, 417df77 |
| partition cells | 27,000 planned, 54,000 limit | 58,632 (queue depth 8) | r05, c475f07 |
| top cells of its own | 14,000 planned | 11,197 | r05, c475f07 |
| SLVT share | <= 35% | 3.9% partition, 8.8% top | r05, c475f07 |
| partition utilization and aspect | 52%, about 1.6 tall to 1 wide | 50.7%, 1.60 (156.8 x 251.1 um) | r05, c475f07 |
| channels between copies | <= 12 um | 10.8 um | r05, c475f07 |
| die | first estimate 550 x 310 um | 670.5 x 361.3 um | r05, c475f07 |
| scan chains | 7 a copy, 4 at top, within 10% | balanced (see scan flush) | r05, c475f07 |
| protocol models | no error | exchange, ring and ring pipeline pass | `make model`, 0a2c87d |
| top clock tree and routing, shift hold, IR drop, DRC, LVS, full sign-off | sign-off | not run yet | |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its
cases, the protocol models, the whole RTL at full size (four copies, 30
memories), the self-checking testbench (12 runs, bit-exact, 3.63 pixels per
cycle), constraints for the three modes at both levels, and the flow through
detailed placement at both levels on the designed floorplans, with setup met
at placement, scan stitched and every floorplan and scan target held by
`scripts/check_targets.tcl`; the partition continues through clock tree,
routing and GDS. The partition's netlist after global placement
is proved equal to its RTL. Both early sign-off runs pass.

Open:

- Mutants: 25 of 30 at the top and 23 of 30 in the partition, against 26;
  the survivors and their reasons are in `signoff/pending` and
  `doc/testbench.rst`.
- The top's clock tree, routing and GDS. In the partition, hold at the fast
  corner (-6.5 ps on 62 endpoints in sign-off) and buffers at 133 ports
  (r07). DRC, IR drop, gate-level simulation and complete sign-off runs of
  both levels in both IR variants; flat timing across the hierarchy.
- The partition is 58,632 cells after synthesis against the plan's estimate
  of 27,000 (and the limits' planned 54,000); the arithmetic of the solve and
  the Kalman update alone is about 16,000 cells (`doc/solve.rst`).
- RTL freeze has not been declared.

## Using the repository

The flow needs the installed sign-off command `signoff`, the open tools
(Verilator, Yosys, OpenROAD, KLayout) and the synthesis, place-and-route,
simulation and equivalence tools listed in `tools/README.rst`, which also
says which tool runs each step.

| command | what it does |
|---|---|
| `make test` | the CI run: model self-test, bench on both levels, the partition through global placement, equivalence, early sign-off of both levels, target check |
| `make place-strip`, `make place-top` | the layout flow of each level through detailed placement |
| `make cts-strip`, `make route-strip`, `make final-strip` | the partition through clock tree, routing, fillers and GDS |
| `make xreset`, `make scan-flush` | the four-state reset simulation and the scan flush of both routed netlists |
| `make model` | the protocol models (outside CI, installs the model checker) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make units` | the unit benches of the partition's and the top's units |
| `make signoff` | every level to sign-off |

`build/` holds every generated file and is never committed.
