r02: first placement of the top on the placed partition
=======================================================

The top RTL of the same working tree was synthesized with the copies as
black boxes and placed with the abstract and the slow timing view that the
flow wrote from r01's placed partition.

=========================  ===================
figure                     value
=========================  ===================
cells (synthesis)          13,837
registers                  4,592
die                        851.9 x 314.0 um
channels                   10.8 um
scan                       4 chains of 1,134, one lockup latch
=========================  ===================

The die is 852 um wide instead of the 550 of the first estimate, because
each copy is 202 um wide (r01). Every target of the top passed in the
target check.

The worst setup slack after detailed placement is -11.8 ps, on the
configuration shadows: ``u_frame.cfg_det_threshold`` and ``cfg_meas_noise``
drive all four copies from the register bank at the left end, and the
buffered wire to ``u_strip3`` takes 780 ps. The next path, from ``u_strip0``
into the posterior merge, has 3.4 ps to spare.

No clock tree was built, and the copies' views hold ideal clocks, so the
latency between top and copies is not yet counted.
