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
with the four copies' layouts merged in. The partition has a complete
functional sign-off report and the shift variant's power and IR drop; the
top's sign-off run reached its timing and electrical checks. The open items are listed below
and in `signoff/pending`. The RTL is frozen at 85f991c (`doc/plan.rst`). The
specification is in `doc/` (start with `doc/plan.rst`), the runs in `runs/`,
and the tools that run each step in `tools/README.rst`. The pictures are
drawn by `make pictures` from the layouts of r12 and r13.

## Targets and results

Each figure names the run that produced it and its commit. Runs are
recorded in `runs/README.rst`; short excerpts of the sign-off reports are in
`runs/excerpts/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, partition | 943 ps, WNS >= 0 | +11.9 ps in sign-off, every mode (+7.1 ps in the flow) | r12, e27be40 |
| hold, partition | >= 0 at every corner | +9.3 ps at FF, +23.3 ps at SS, every mode | r12, e27be40 |
| ports, slew, capacitance, partition | every port buffered, Liberty and SDC limits | pass (19 of 19) | r12, e27be40 |
| routing, DRC, LVS, partition | no violation | routing, drc (the kit's deck) and lvs pass | r12, e27be40 |
| static drop, partition, func | 0.4% (2.5 mV), fed at the top's M7 vias | **0.408% (2.57 mV) on VDD at a line-buffer memory**, 0.37% on VSS | r12, e27be40 |
| static drop, partition, shift | 0.5% (3.1 mV) | 0.09% at 17.2 mW | r12, f5c15e3 |
| partition sign-off, func | SIGNOFF PASS | FAIL: 25 checks pass; ir and goals fail on the drop above, record had no row; mutants open (25 of 30) | r12, e27be40 |
| core clock at SS, top | 943 ps, WNS >= 0 | met in sign-off in every mode and corner (+6.4 ps in the flow's timing at the slow corner alone) | r13, 7fec8e9 |
| hold, top | >= 0 at every corner | func meets at every corner (+3.8 ps at FF in the flow); **shift and capture miss on the reset pins' synchronizer inputs, -67.9 ps at SS** | r13, 7fec8e9 |
| routing, LVS, top | no violation | 0 overflow and 0 router violations in the flow; lvs passes in sign-off; drc not run | r13, 7fec8e9 |
| static drop, top, shift | 2.5% (15.8 mV) at the bumps | 1.01% (6.4 mV) on VDD, 0.95% on VSS at 78.9 mW, each copy at its 17.2 mW | r13, 7fec8e9 |
| top sign-off, func, every check but drc | SIGNOFF PASS | stopped by the end of the session: lock, size, structure, design, rtl, equiv, bench, crossings, coverage, gatesim, mutants (26 of 30), lvs, placement, power, grid, macros, parasitics, corners and routing pass; **ir fails: 4.12% (25.9 mV) on VDD and 3.85% on VSS against 2.0%; slack fails on hold from the reset pins in shift and capture (-67.9 ps SS, -37.8 ps FF); electrical fails on 32 scan-enable pins' slew (0.37 ns) and an unbuffered axil_rst_n**; clocks, sdc, constrained, exceptions, levels and goals had no result | r13, 7fec8e9 |
| flat timing, every mode at SS and FF | no negative slack | func and capture at SS: setup -7.7 ps on 36 prior-stream input registers; shift and capture: hold -65.4 ps at SS and -36.9 ps at FF on the reset pins' first synchronizer stages; func at FF passes (+3.9 ps hold); 41 scan hops timed at each corner, all met (16 untimeable, see below) | r13, 7fec8e9 |
| skew and insertion delay | none stated in the plan | partition 371 to 417 ps (mean 385), 46 ps skew over its registers; top's own registers 664 to 756 ps (mean 674), 92 ps; copies' registers flat 672 to 736 ps | r13, 7fec8e9 |
| shift phases | four phases 1,250 ps apart; hops hold across them | each copy's shift clock rises on its phase at the source; hop hold windows 1,266 to 3,931 ps, but copy 3's head hop 1,068 ps (its tree is 230 ps later than the top's) | r13, 7fec8e9 |
| sustained throughput | >= 3.2 pixels/cycle | 3.631 (1080-row frames back to back, from measured row time and frame overhead) | r12 sign-off bench, e27be40 |
| bench, 12 runs bit-exact against the model | all pass | 12 of 12 on RTL, and on the routed netlists (gatesim 24 of 24 at each level; at the top with its copies as RTL) | r12 and r13 sign-off |
| coverage, lines and branches | >= 90% | partition 99.0% and 98.6%; top pass (99.3% and 98.4% at 0135640); in CI from the RTL freeze on | r12 and r13 sign-off |
| mutants, all and control | 26 of 30, 14 of 20 | top 26 of 30 (pass); partition 25 of 30 (open, `signoff/pending`) | r12 and r13 sign-off |
| four-state reset simulation | no unknown control output | 0 unknown samples | `make xreset`, 7fec8e9 |
| scan flush, every chain, routed netlists | exact length and parity | partition 7 chains of 2,583 to 2,584 flops; top 4 chains of 1,134 to 1,135 and 28 copy chains through head and tail flops on four phases | `make scan-flush`, 7fec8e9 |
| partition cells | 27,000 planned, 54,000 limit | 58,626 after synthesis, 75,056 placed with 6,700 hold buffers | r12, e27be40 |
| top cells of its own | 14,000 planned | 11,299 after synthesis, 41,094 placed | r13, 7fec8e9 |
| SLVT share | <= 35% | 4.2% partition, 4.9% top (routed) | `make check-targets CHECK_STAGE=route`, r12 and r13 |
| partition utilization and aspect | 52%, about 1.6 tall to 1 wide | 52.8% routed, 1.60 | `make check-targets CHECK_STAGE=route`, r12 |
| channels between copies | <= 12 um | 10.8 um | `make check-targets CHECK_STAGE=route`, r13 |
| die | first estimate 550 x 310 um | 670.0 x 361.3 um | r13, 7fec8e9 |
| scan chains | 7 a copy, 4 at top, within 10% | 2,583 to 2,584 and 1,134 to 1,135 | `make check-targets CHECK_STAGE=route` |
| protocol models | no error | exchange, ring and ring pipeline pass | `make model`, 0a2c87d |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its
cases, the protocol models, the whole RTL at full size (four copies, 30
memories), frozen at 85f991c, the self-checking testbench (12 runs,
bit-exact, 3.63 pixels per cycle, and a scan-shift stimulus for shift-mode
power), constraints for the three modes at both levels, and the layout flow
of both levels from synthesis to GDS, with the copies' layouts merged into
the top's. Scan is stitched at both levels and flushes through every chain
of the routed netlists on the four phases; the four-state reset simulation
shows no unknown control output. The partition has been through sign-off
with every check in the functional IR variant and for power and IR drop in
the shift variant; the top's functional run, without drc, was stopped by the
end of the session. Flat timing across the hierarchy
and the clock figures run from `make flat-timing` and `make clock-targets`.

Open (each with its figure in `signoff/pending` or below):

- Partition static drop in functional mode: 0.408% (2.57 mV) on VDD at a
  line-buffer memory against 0.4%, with the copy fed at the top's M7 vias
  (r12). Moving the clock buffers onto the straps took it from 0.54%; the
  memories' supply through the M5 straps over them is next.
- Partition mutants: 25 of 30 against 26; every survivor is analysed in
  `doc/testbench.rst`.
- The top's drc was not run: at the partition's rate (84 windows in about
  an hour on four cores) the top's merged layout needs several hours. The
  copies' layouts pass drc on their own.
- The top's static drop in functional mode: 4.12% on VDD and 3.85% on VSS
  against 2.0%, fed at the 91 bumps with each copy at 70.2 mW (r13). Not
  analysed yet; the 1.6 um M8 and M9 straps are the first suspect.
- The top's hold in shift and capture: -67.9 ps at SS and -37.8 ps at FF
  from `axil_rst_n` (and `rst_n`) to their synchronizers' first stages. In
  the test modes the tester's reset pins are timed from the mean clock
  arrival, and the flow repairs hold only under the functional constraints.
- The top's electrical check: 32 scan-enable pins over the slew limit
  (0.37 ns against 0.32 ns), which the flow cannot see under case analysis,
  and `axil_rst_n` without a port buffer.
- The top's sign-off run was stopped by the end of the session before
  clocks, sdc, constrained, exceptions, levels and goals reported.
- Flat timing (`make flat-timing`, r13): setup at SS misses by 7.7 ps on 36
  prior-stream input registers in func and capture, and hold at SS misses
  by 65.4 ps on the two reset pins' first synchronizer stages in shift and
  capture. The port budgets count from the mean clock arrival, and in a flat
  session that mean includes the copies' 72,000 registers, about 20 ps later
  than the top's own; sign-off times the top's ports against its own
  registers. 16 scan hops cannot be timed flat, because OpenSTA
  passes no clock through a clock gate whose test enable is held at 1, and a
  chain head or tail on a gated register is then unclocked.
- Shift phases (`make clock-targets`, r13): each copy's shift clock rises on
  its phase, but copy 3's tree is 230 ps later than the top's, so its head
  hop's hold window is 1,068 ps against 1,250 ps.
- The shift IR variant ran power and IR drop only, the two checks that the
  variant changes; every other check is the functional run's, on the same
  layout and configuration.
- `runs/signoff.csv` holds a row for the partition from its placement,
  slack and routing checks only; the other figures and the top's row need a
  whole run with `--record`.

Noticed and left alone:

- The flow's make rules hash `flow/flow.mk` into the synthesis stage, so an
  edit anywhere in that file makes every stage of the partition due again.
- The top's and the partition's stage scripts repeat a few steps (filler
  placement, detaching the memories' clock pins) that could be shared.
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
| `make cts-top`, `make route-top`, `make final-top`, `make timing-top` | the top through clock tree, routing, fillers and GDS with the copies merged, and its timing at SS and FF |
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
