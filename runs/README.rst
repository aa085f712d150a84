Runs
====

Each row is one run of the layout flow that decided something. Slacks are
at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with scan
flops, 5% derates and the clock uncertainty in, on ideal clocks and wires
estimated from the placement. Hold is shown before any hold repair. Area is
the placed standard-cell area, taps included, without memories or copies.
Overflow and DRC counts need a routed layout and are empty until then.
Rows after placement have propagated clocks and hold after repair, and the
routed rows time the extracted wires.

===============================================  =========  =========  ==================  ========  ========  =========  ========  =====  ==========
run                                              commit     level      stage reached       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)
===============================================  =========  =========  ==================  ========  ========  =========  ========  =====  ==========
:doc:`r01 <r01_strip_first_placement>`           fcb0dce    partition  detailed placement  -157.6    -16,308   -8.1                        12,067
:doc:`r02 <r02_top_first_placement>`             fcb0dce    top        detailed placement  -11.8     -22       -6.5                        3,610
:doc:`r03 <r03_placement_setup_repair>`          f10b851    partition  detailed placement  -47.6     -903      -8.9                        11,214
:doc:`r03 <r03_placement_setup_repair>`          f10b851    top        detailed placement  75.6      0         -477.6                      3,649
:doc:`r04 <r04_committed_rtl>`                   6af6a64    partition  detailed placement  -71.5     -3,344    -8.6                        11,213
:doc:`r04 <r04_committed_rtl>`                   6af6a64    top        detailed placement  119.9     0         -477.5                      3,170
:doc:`r05 <r05_aspect_and_pipelined_rtl>`        8b2e3eb    partition  detailed placement  -61.1     -932      -7.0                        11,227
:doc:`r05 <r05_aspect_and_pipelined_rtl>`        c475f07    partition  detailed placement  22.0      0         -5.6                        11,110
:doc:`r05 <r05_aspect_and_pipelined_rtl>`        c475f07    top        detailed placement  52.6      0         -6.8                        3,165
:doc:`r06 <r06_strip_clock_tree_and_routing>`    2a94ee6    partition  clock tree          9.9       0         30.0                        11,476
:doc:`r06 <r06_strip_clock_tree_and_routing>`    2a94ee6    partition  detailed route      8.7       0         19.3       0         0      11,476
:doc:`r07 <r07_strip_first_signoff>`             85c4dde    partition  sign-off (part)     13.7      0         -6.5 FF    0         0      11,476
:ref:`r08 <r08>`                                 aadddc5    partition  clock tree          9.8       0         10.0 FF                     11,779
:ref:`r08 <r08>`                                 aadddc5    partition  detailed route      10.5      0         10.2 FF    0         0      11,908
:ref:`r08 <r08>`                                 aadddc5    partition  sign-off (part)     16.3      0         9.7 FF     0         0      11,908
:doc:`r09 <r09_top_clock_tree_and_routing>`      aec72f2    top        detailed route      -25.6     -62       13.1       0         0      3,677
:doc:`r09 <r09_top_clock_tree_and_routing>`      af8418b    top        clock tree          -5.5      -14       30.0                        3,361
:doc:`r09 <r09_top_clock_tree_and_routing>`      af8418b    top        detailed route      3.8       0         24.8       0         0      3,478
:doc:`r10 <r10_strip_signoff_of_r08>`            32e9f1d    partition  sign-off (part)     16.3      0         9.7 FF     0         0      11,908
:doc:`r11 <r11_top_on_r08>`                      9469379    top        detailed route      21.6      0         10.1 FF    0         0
:doc:`r12 <r12_strip_clock_buffers_on_straps>`   e27be40    partition  clock tree          9.3       0         10.0 FF                     11,783
:doc:`r12 <r12_strip_clock_buffers_on_straps>`   e27be40    partition  detailed route      7.1       0         10.0 FF    0         0      11,913
:doc:`r13 <r13_top_on_r12>`                      55e0c16    top        clock tree          -32.3     -156      30.2                        3,495
:doc:`r13 <r13_top_on_r12>`                      55e0c16    top        detailed route      -3.5      -14       3.8 FF     0         0
:doc:`r13 <r13_top_on_r12>`                      7fec8e9    top        detailed route      6.4       0         3.8 FF     0         0      3,934
:doc:`r14 <r14_top_grid_and_test_hold>`          eaf2581    top        detailed route      16.9      0         10.0 FF    0         0      3,812
:doc:`r15 <r14_top_grid_and_test_hold>`          d543cb2    top        detailed route      24.1      0         5.2 FF     0         0      3,730
:doc:`r16 <r14_top_grid_and_test_hold>`          6169fe0    top        routed ECO          18.8      0         6.4 FF     0         0      3,770
:doc:`r17 <r17_top_status_trunks>`               7538815    top        routed ECO          -7.5      -7.5      -4.6 FF    0         0      3,980
:doc:`r17 <r17_top_status_trunks>`               5b38a0e    top        routed ECO          12.3      0         6.0 FF     0         0      3,980
:doc:`r18 <r18_release>`                         4f3f15f    top        capture setup       12.4      0         6.0 FF     0         0      3,980
:doc:`r18 <r18_release>`                         5f870d2    partition  sign-off (whole)    11.9      0         9.3 FF     0         0      11,913
:doc:`r18 <r18_release>`                         5f870d2    top        sign-off (whole)    12.9      0         5.7 FF     0         0      3,980
:doc:`r18 <r18_release>`                         6d23ea8    partition  sign-off (whole)    11.9      0         9.3 FF     0         0      11,913
:doc:`r18 <r18_release>`                         6d23ea8    top        sign-off (whole)    12.9      0         5.7 FF     0         0      3,980
:doc:`r19 <r23_hold_cells>`                      0793396    partition  detailed route      7.7       0         12.4 FF
:doc:`r22 <r23_hold_cells>`                      4f8acd6    partition  detailed route      10.4      0         12.5 FF
:doc:`r23 <r23_hold_cells>`                      4f8acd6    partition  detailed route      10.9      0         12.4 FF    0         0      11,542
:doc:`r25 <r23_hold_cells>`                      (1)        top        routed ECO          6.7       0         0.8 FF
:doc:`r26 <r23_hold_cells>`                      (1)        top        routed ECO          10.6      0         3.9 FF
:doc:`r27 <r23_hold_cells>`                      8cac749    top        routed ECO          11.0      0         10.2 FF    0         0      3,994
:doc:`r23 <r23_hold_cells>`                      8cac749    partition  sign-off (whole)    13.6      0         12.3 FF    0         0      11,542
:doc:`r29 <r23_hold_cells>`                      5052926    top        routed ECO          15.2      0         9.9 FF     0                3,837
:doc:`r29 <r23_hold_cells>`                      5052926    top        sign-off (whole)    11.2      0         1.3 FF     0         0      3,837
:doc:`r30 <r23_hold_cells>`                      (3)        top        routed ECO          21.0      0         11.6 FF    0         0
:doc:`r30 <r23_hold_cells>`                      (3)        top        sign-off (slack)    23.5      0         4.9 FF
:doc:`r31 <r23_hold_cells>`                      2ef6c15    top        routed ECO          15.9      0         11.6 FF    0         0      3,871
:doc:`r31 <r23_hold_cells>`                      2ef6c15    top        sign-off (slack)    18.4      0         6.2 FF                      3,871
===============================================  =========  =========  ==================  ========  ========  =========  ========  =====  ==========

(1) r25 and r26 ran from working trees between 4f8acd6 and 8cac749; 8cac749
holds both of their flow changes and r27's. Empty cells were not read.
r29's sign-off row is its two top runs without the record comparison,
which failed against figures of r27 (see the record).

(3) r30 ran from a working tree between 4eed04f and 2ef6c15 (the routed
repair's setup margin raised to 20 ps for every path); 2ef6c15 holds r31.
The sign-off (slack) rows are runs of sign-off's slack check alone (with
clocks and electrical for r30, power apart), on the per-corner extraction
of their own layouts; their hold is at FF.

Measurements that changed no layout are recorded apart:
:doc:`m01 <m01_scan_hold_cells>` measured at the partition's clock-tree
stage what chains stitched in clock-tree leaf order, or delay cells in place
of hold buffers, would save (half the hold buffers for the first); neither
was adopted then (both were in 1.1's partition, r23).
:doc:`m02 <m02_top_scan_order>` carried the same re-stitch through the
top's whole flow on r31 (773f873): 709 fewer hold cells, 208 instead of 984
on hops, but 344 more cells and 6 um2 less cell area in all, as setup and
design repair added buffers; not adopted.

Runs of ``make signoff``
------------------------

Each run started from a clean clone with an empty ``build/``. Times are
wall times; the verdicts are those of ``build/signoff/summary.txt``.

=============================  =========  ====================  ========  =========  =========  =========  =========  ==================================
run                            commit     started (UTC)         wall      strip      strip      top        top        own checks
                                                                          func       shift      func       shift
=============================  =========  ====================  ========  =========  =========  =========  =========  ==================================
:doc:`first <r18_release>`     111da70    2026-12-22 14:54      stopped   PASS       FAIL       stopped    stopped    flat-timing miss (capture SS -3.1
                                                                                     (record)                          ps), the other four pass
:doc:`second <r18_release>`    5f870d2    2026-12-22 15:50      2 h 06    PASS       PASS       PASS (1)   PASS       all five pass
:doc:`release <r18_release>`   6d23ea8    2026-12-22 17:56      1 h 49    PASS       PASS       PASS       PASS       all five pass
:doc:`rec. <r23_hold_cells>`   8cac749    2026-12-22 23:42      stopped   PASS       PASS       FAIL (2)   stopped    five pass; check-levels found no
                                                                                                                       shift report
:doc:`rec. <r23_hold_cells>`   773f873    2026-12-23 05:39      stopped   PASS       PASS       PASS           stopped    five pass (3); check-levels not
                                                                                     (4)                               reached
=============================  =========  ====================  ========  =========  =========  =========  =========  ==================================

(1) The copies counted at the partition's shift power in the top's
functional drop; see the record.

(2) r27: a port without buffer and setup 0.3 ps short at SS; the record
run was stopped after it and r29 replaces r27.

(3) The m02 measurement and a dry run of the CI check ran beside parts of
it; the machine (Xeon at 2.0 GHz) ran the partition's runs at 73 and 74
minutes against 31 in the record run of 8cac749.

(4) Stopped at the end of the working session: ``ofe_top-shift`` was stopped at its start, since it would have run past the session (``ofe_top-func`` took 2 h 18 min).
