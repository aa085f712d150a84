r11: the top on the partition of r08
====================================

``make final-top timing-top`` ran with the views and layout of r08 frozen in
a folder of their own (``STRIP_VIEWS``, ``STRIP_GDS``), at commit 9469379,
which adds the fast corner to the top's routing and routed hold repair. The
top routed in about ten minutes with no overflow and no router violations.

=============================  ========  ========  ========  ========
stage                          WNS (ps)  TNS (ps)  hold SS   hold FF
=============================  ========  ========  ========  ========
detailed placement             +30.5     0         -6.6
clock tree                     +2.4      0         +30.1
global route                   -7.7      -8        +22.2     -21.6
detailed route, extracted      +21.6     0         +30.9     +10.1
=============================  ========  ========  ========  ========

The fast corner's hold, -6.0 ps in r09, was met at +10.1 ps.

The first sign-off run stopped in the netlist reader: the lockup latch of
top chain 0 and the net it drives had the same name, which Verilog does not
allow, and every check that reads the routed netlist failed with an error.
Commit 55e0c16 names the net apart. Structure also listed one latch, four
constant outputs and 16 unread inputs, which are now under ``[[allow]]``
in ``signoff/ofe_top.toml`` with their reasons. The top was laid out again
on the partition of r12 in r13.
