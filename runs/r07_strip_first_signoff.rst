r07: first sign-off run of the routed partition
===============================================

``signoff run signoff/ofe_strip.toml -j 4`` ran on the routed partition of
r06 (``build/ofe_strip/final``, commit 85c4dde for the RTL, constraints and
configuration) in the functional IR variant. The run was stopped by the end
of the working session after about 60 minutes, so the checks that had not
finished by then (drc, ir, gatesim, mutants, clocks, sdc, constrained,
exceptions, goals, levels, record) have no figure from this run. The shift
IR variant was not run.

========================  =======  =============================================
check                     verdict  figure or first failure
========================  =======  =============================================
lock, design, size        pass
structure                 fail     7 unread inputs not listed (``pix_eol``,
                                   ``prior_sof``, ``prior_eol`` and the top two
                                   bits of each neighbour's destination column)
lvs, equiv, rtl           pass     equivalence with ``scan_en`` held at 0
placement, grid, macros   pass
crossings                 pass
bench, coverage           pass     the top's 12 runs with this partition
parasitics, corners       pass
electrical                fail     133 ports meet logic with no buffer between
                                   them and the pin
slack                     fail     hold at FF -6.5 ps in every mode, 62 of
                                   36,996 endpoints, 105 ps in all; setup at SS
                                   +13.7 ps, hold at SS +23.2 ps
power                     pass
routing                   pass     no router violations, opens or shorts
========================  =======  =============================================

The worst hold path at FF runs from ``u_prevwin.buffer_address0[2]`` to the
scan input of ``u_prevwin.buffer_address1[2]``: in scan order the previous
flop's output is wired straight to the next flop's scan input, and the hold
repair of r06 works at the slow corner only. The other misses are write data
of ``u_linebuf.u_mem1``, whose typical-only view keeps its hold time at FF
while the flops that feed it get faster. A hold repair judged at the fast
corner, or a delay cell on the short scan hops, is the next step.

The unread inputs are now listed under ``[[allow]]`` in
``signoff/ofe_strip.toml`` with their reasons, and ``--only structure`` passes
(7 of 7). The port buffers and the hold misses stand in ``signoff/pending``.
