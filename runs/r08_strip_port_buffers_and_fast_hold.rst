.. _r08:

r08: port buffers and hold at the fast corner
=============================================

The partition of r06 failed two sign-off checks in r07: 133 ports met logic
with no buffer between them and the pin, and hold missed by 6.5 ps at the
fast corner. This pass reruns the partition from detailed placement to the
routed views with three changes to the flow, at commits 29f048c and
aadddc5.

* Detailed placement buffers every input and output port before design
  repair. Inputs that the port buffering passes by, such as ``scan_en``
  under case analysis, get a buffer each by a separate insertion. The clock
  port is left to the tree, and the seven unread inputs get none.
* From the clock tree on, each stage times the slow and the fast corner in
  one session, with the memory's view in both, and reads the SPEF for each
  corner. Hold is repaired at both to 10 ps after the tree and again to
  10 ps on extracted wires. The 45 ps of hold uncertainty on the memories'
  clock pins, which stood in for the fast corner in r06, is dropped.
* Setup repair after the tree no longer takes out buffers (see Slew below).

Floorplan, power grid and global placement still read the slow libraries
alone. The global stage gives -36.9 ps, -146 ps and 19,512 um2 as in r06,
and its log differs only in run times.

The partition's views are still written one corner to a session.

Port buffers
------------

The port buffering inserts 444 input and 255 output buffers, and ``scan_en``
gets a BUFx4 of its own ahead of the inverter tree that synthesis gave it.
A check then requires every port but ``clk`` to meet exactly one cell pin,
which must be a buffer's, and stops the stage otherwise. It runs after the
buffering and again at the end of the detailed placement, clock tree and
detailed route stages. An input that nothing reads may meet none.

Run on the routed database of r06, the check stops with 399 ports that meet
an inverter, a register or a gate directly, or more than one pin. On the new
layout it passes at every stage. By the detailed route, 149 inputs first
meet a hold buffer and 8 a buffer of setup repair, still one buffer each.

Figures
-------

Slacks are from the flow's own timing. The placement row has ideal clocks
and hold before repair at the slow corner only, as in r06. Later rows have
propagated clocks, and from the detailed route on the extracted SPEF. Area
is the standard-cell area with taps and without fillers. Cells count taps
and exclude fillers.

=============================  ========  ========  ==========  ==========  ========  ===  ==========  ======
stage                          WNS (ps)  TNS (ps)  hold SS     hold FF     overflow  DRC  area (um2)  cells
                                                   (ps)        (ps)
=============================  ========  ========  ==========  ==========  ========  ===  ==========  ======
detailed placement             +23.7     0         +7.8                                   11,169      67,188
clock tree, before repair      -20.1     -192      -53.7       -42.0
clock tree, after repair       +9.8      0         +18.7       +10.0                      11,779
global route                   +9.4      0         +17.2       +7.1        0
detailed route, extracted      +10.5     0         +27.1       +10.2       0         0    11,908      74,966
=============================  ========  ========  ==========  ==========  ========  ===  ==========  ======

================================  ===================================  ===================
figure                            r08                                  r06
================================  ===================================  ===================
port buffers                      700                                  0
hold buffers                      6,560 (4,867 at the tree, 1,693     1,695
                                  on extracted wires)
clock buffers                     1,162 (1,020 leaves), 6 to 7 levels  1,159, 5 to 6 levels
estimated latency at the tree     353 to 373 ps, 19.5 ps of skew       333 to 347 ps, 14.0
global route wire                 554,847 um                           549,916 um
first-route overflow              10,174 tracks on 2,086 gcell edges   9,254 on 2,119
fast corner setup, routed         +162.9 ps                            +163.0 ps
================================  ===================================  ===================

The detailed route ends with no violations after its sixth iteration, and
the routing of the hold buffers added on extracted wires ends clean too.

Hold at the fast corner
-----------------------

Before repair the fast corner misses hold by 42.0 ps, on the input ports'
registers. Their budgets count from the tree's mean arrival, which the
registers at the pins lie behind, as at the slow corner in r06. Repair at
both corners finds 3,396 endpoints under the margin. Of the hold buffers in
the routed layout, 4,291 drive scan inputs, 1,051 data inputs of registers,
427 the memories' write data and the rest other gates. A scan hop that
runs straight from one flop's output to the next one's scan input has
little more than the clock-to-output for its delay, so 4,291 buffers go on
such hops to reach 10 ps at the fast corner.

On extracted wires the fast corner's hold reads 6.6 ps before the routed
repair, which brings it back to 10.2 ps.

A scratch run with margins of 6 ps after the tree and 8 ps on extracted
wires, made before the slew change below, took 6,088 hold buffers in
place of 6,591 and ended at +8.7 ps setup and +9.0 ps fast hold. The flow
keeps 10 ps at both, which covers the 4 to 6 ps that flat timing at the
top reads worse inside a block.

Slew
----

The first sign-off run of this pass (``build/signoff/h17-strip-timing``)
passed port buffers and hold, and failed slew at the slow corner in every
mode.

::

    fail slew/func/SS: 16 pins over; worst rebuffer191/A 0.3226 ns (at most 0.32)

The pins lie in the ``scan_en`` tree. Timing both corners, setup repair
after the tree took out 553 buffers, among them branches of that tree,
whose delay it does not see under case analysis. Inverters in it then drove
17 to 31 pins in place of 8 to 14. Timed without case analysis, the worst
slew there was 330 ps. Setup repair now keeps every buffer, which leaves the
tree as placed, and the worst slew on it reads 177 ps on the routed layout.
Setup slack is unchanged at +9.8 ps after the tree.

Worst paths
-----------

========================================  ===========================================  ======  ======
from                                      to                                           check   slack
========================================  ===========================================  ======  ======
``u_solve.u_from_sxt.value_2[7]``         ``u_solve.u_mul_xy_xt.high_1[16]``           SS      +10.5
                                                                                       setup
``u_kalman.u_div_gain.divisor_s[24]``     ``u_kalman.u_div_gain.remainder_s[45]``      SS      +11.0
                                                                                       setup
``u_kalman.read_pointer[1]``              ``u_prevwin.b_column[6]``                    FF      +10.2
                                                                                       hold
``u_solve.u_div_r.divisor_s[50]``         ``u_solve.u_div_r.exponent_s[19]``           FF      +10.5
                                                                                       hold
========================================  ===========================================  ======  ======

Setup is bound by the multipliers and dividers of the solve and Kalman
stages. The hold paths sit at the repair's margin.

Sign-off
--------

``signoff run signoff/ofe_strip.toml --only electrical,slack -j 4`` on the
final layout (``build/signoff/h17-strip-timing2``) passes every item of both
checks in the functional IR variant. Each fails only on its row in
``signoff/pending``, which no longer has anything to cover and must be
removed.

==========================  =======  ===============================================
item                        verdict  figure
==========================  =======  ===============================================
port_buffers                pass     0 ports meet logic with no buffer or pad between
slew, every mode            pass     worst 306.5 ps at SS of 320 ps, on a ``scan_en``
                                     leaf (``u_xl.u_buffer.entry[3][7]`` scan enable)
capacitance, every mode     pass     worst 7.0 fF of 23.0 fF
setup at SS                 pass     +16.3 ps, ``u_solve.u_div_du.divisor_s[48]`` to
                                     ``remainder_s[68]``
hold at SS                  pass     +27.0 ps
hold at TT                  pass     +16.2 ps
hold at FF                  pass     +9.7 ps, ``u_solve.u_mul_xx_yt.product_2[23]``
                                     to the scan input of ``low_1[16]``
==========================  =======  ===============================================

The hold figures are the same in the functional, shift and capture modes.
Sign-off reads the fast corner's hold 0.5 ps under the flow's, where r07
read it 2.2 ps under. The typical corner is not repaired by the flow and
passes with its own margin.

The scan enable tree still runs close to its slew limit at the slow corner,
where r07 read 302.9 ps. The flow times it under case analysis, which hides
its slews, so a change that loads it more would show only at sign-off.

Not run: the other sign-off checks, the shift IR variant, equivalence of
the routed netlist and the top with these views.
