r10: sign-off of the partition of r08
=====================================

``signoff run signoff/ofe_strip.toml -j 4`` ran on the routed partition of
r08 in both IR variants (``--out build/signoff/r10-strip-func`` and, with
``-D ir=shift``, ``r10-strip-shift``), at commit 32e9f1d. Both were stopped
after about 55 minutes, once the functional IR result had called for a new
layout (r12), so drc, gatesim, mutants, clocks, sdc, constrained,
exceptions, goals, levels and record have no figure from this run. The IR
runs were fed at the vias of the top's M7 straps on the copy's M6 pins
(``signoff/ofe_strip.sources.toml``).

==========================  =======  ==========================================
check                       verdict  figure or first failure
==========================  =======  ==========================================
lock, design, size          pass
structure, crossings        pass     7 unread inputs listed
lvs, equiv, rtl             pass     equivalence with ``scan_en`` held at 0
grid, placement, macros     pass
coverage, bench             pass     the top's 12 runs with this partition
power                       pass     func
parasitics, corners         pass
electrical                  pass     no port without a buffer (r07: 133)
slack                       pass     54 of 54 items, every mode and corner
routing                     pass
ir, func                    fail     0.538% on VDD (3.39 mV) and 0.432% on VSS
                                     (2.72 mV) at ``clkbuf_3_4__f_clk``,
                                     against 0.4%
power and ir, shift         error    the workload run clocks at 0.943 ns and
                                     the shift mode is signed off at 5 ns
==========================  =======  ==========================================

Static drop
-----------

The worst nodes lie at x = 89.4 um, at the left end of the rows beside the
right edge of the ``u_prevwin`` memories' halo. The core's M5 straps keep
their 5.4 um pitch across the memories, so the first VDD strap that has a
row under it is at x = 93.4 um, 4.5 um into the row, and a clock buffer at
the row's end draws its current through that much of the M1 and M2 rails.
The run of r06 (``r07b``, with the copy fed over its whole M6 pins) had the
same spot at the tree's root buffer, 3.16 mV. Elsewhere the drop stays under
1.9 mV. Clock buffers switch every cycle and draw the most current of any
cell, so r12 moves every clock buffer that lies more than 2.7 um from an M5
strap within its row onto one.

Shift power
-----------

Sign-off takes the shift mode's power from a bench run clocked at the shift
period. The bench gained a scan-shift stimulus (``+test=shift``, every chain
shifting at 5 ns with the copies on their four phases), which
``signoff/workload.shift.toml`` names with its window.
