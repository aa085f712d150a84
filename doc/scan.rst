Scan test
=========

Every flop of ``ofe_top`` is a scan flop, and the memories are on no chain.
The block has 32 scan chains. Chains 0 to 3 hold the top's own flops. Chain
``4 + 7k + i`` runs through chain ``i`` of copy ``k``: it enters through a
head flop at the top, passes the copy's chain and leaves through a tail flop
at the top. The four copies shift on four phases of a 5 ns shift period, so
they never switch together. Test is launch-off-capture: patterns are shifted
in and out at 200 MHz and captured at speed on ``clk``.

ASAP7's scan flop (``SDFH``) has only an inverted output, so every flop
inverts the data that passes it. Each chain's inversion parity is
given below, and the chain file gives the inversion at every element.

Test pins
---------

=============================  =====  =====================  =====================  ====================
pin                            width  shift                  capture                normal operation
=============================  =====  =====================  =====================  ====================
``test_mode``                  1      1                      1                      0
``scan_en``                    1      1                      0                      0
``clk``                        1      phase 0, 5 ns          943 ps                 943 ps
``axil_clk``                   1      phase 0, 5 ns          ``clk`` divided by 2   ``clk`` divided by 2
``scan_clk1`` to 3             1      phases 1 to 3, 5 ns    low                    may be tied low
``scan_in``                    32     shift data             static                 may be tied low
``scan_out``                   32     shift data             not observed           not used
``rst_n`` and ``axil_rst_n``   1      test inputs            test inputs            resets
=============================  =====  =====================  =====================  ====================

While ``test_mode`` is high both reset pins bypass their synchronizers and
are driven by the tester like the other test inputs. They have no effect
during shift, because every reset is synchronous and every scan flop takes
its scan input. Clock gates take ``scan_en`` on their test enable, so every
gated clock runs during shift.

Copy 0 is clocked by ``clk`` in every mode. Copies 1 to 3 are clocked
through a multiplexer (``ofe_clock_mux``, an inverter and an AO22 gate) that
selects ``scan_clk1`` to ``scan_clk3`` while ``test_mode`` and ``scan_en`` are
both high and ``clk`` otherwise.

Shift
-----

All clocks run at 5 ns. ``clk`` and ``axil_clk`` rise together, and each
scan clock rises 1.25 ns after the one before it.

=============  ==================  ==========  ============  =============
port           clock               phase       rising (ns)   falling (ns)
=============  ==================  ==========  ============  =============
``clk``        ``shift_clk0``      0           0             2.5
``axil_clk``   ``shift_axil_clk``  0           0             2.5
``scan_clk1``  ``shift_clk1``      1           1.25          3.75
``scan_clk2``  ``shift_clk2``      2           2.5           5.0
``scan_clk3``  ``shift_clk3``      3           3.75          6.25
=============  ==================  ==========  ============  =============

Two shift periods (``x`` is a window in which the pin may change)::

                 0    1.25 2.5  3.75 5    6.25 7.5  8.75 10 ns
                  _________           _________
   clk, axil_clk |         |_________|         |_________|
                       _________           _________
   scan_clk1     _____|         |_________|         |_____
                            _________           _________
   scan_clk2     |_________|         |_________|         |
                 _____           _________           _____
   scan_clk3          |_________|         |_________|

   scan_in       xxxxxxxx============xxxxxxxx============x
   scan_out      xxxxxxxxxxxx========xxxxxxxxxxxx========x

The tester drives ``scan_in``, ``test_mode``, ``scan_en`` and both resets
within 2 ns after the rising edge of ``clk``, and strobes ``scan_out`` from
3 ns after that edge up to the next one. Like every port constraint of the
block, these windows are counted from the mean arrival of the clock at the
top's own flops (:doc:`flat_timing`). The shift constraints carry 100 ps of
setup and 8 ps of hold uncertainty.

The head and tail flops of every copy chain are on ``clk`` and stand beside
the copy's scan pins, so the long route between the left edge and a copy
runs between flops of phase 0 with the whole period. Only the short hop into
and out of the copy spans phases. For copy ``k`` of phase 1 to 3 the head hop
has ``1.25k`` ns for setup and the tail hop ``5 - 1.25k`` ns, with at least
1.25 ns for hold on ideal clocks. The copy's first flop takes the head flop's bit in the same
period, so a chain through copy 1, 2 or 3 needs one shift cycle fewer than
its number of flops. After every shift period its head flop and the copy's
first flop hold the same bit, inverted or not, and the chain holds as many
independent bits as its latency. A chain through copy 0 or of the top needs
exactly as many cycles as it has flops. The longest chain needs 2,586 shift cycles
(12.93 us at 200 MHz), so a load and unload of every chain takes that many
cycles.

Capture
-------

Capture is launch-off-capture at speed. With ``scan_en`` low, ``clk`` runs at
943 ps and ``axil_clk`` at 1,886 ps with rising edges aligned, as in normal
operation, and every copy runs on ``clk``. The capture constraints carry
28 ps of setup and 8 ps of hold uncertainty. The test pins, ``scan_clk1`` to
3 among them, are held static, and the constraints give the tester half the
core period (472 ps) on them.

Changing between shift and capture
----------------------------------

``scan_en`` and ``test_mode`` may change only while ``clk``, ``axil_clk``
and all three scan clocks are low. The clock multiplexer has no glitch
protection, so a change of its select while a clock is high shortens or adds
a clock pulse at copies 1 to 3. In steady shift two clocks are high at any
time. After the last shift period the tester therefore stops ``clk`` and
waits for the last fall of ``scan_clk3``, 1.25 ns into the next period,
before it drops ``scan_en``. Before shifting resumes, ``scan_en`` is raised
with every clock low and the first edge is a rising edge of ``clk``.

Neither mode times the ``scan_en`` tree as a path, because both hold
``scan_en`` constant. No settling time has been derived for it, and the
tester must leave it enough time between its change and the next clock edge.

Chains
------

``make scan-chains`` traces the chains of the routed netlists and writes the
tables below and the chain file. The lengths are numbers of flops. The
latency is the number of shift cycles from a bit on ``scan_in`` to the same
bit on ``scan_out``. The phase is that of the copy, and the head and tail
flops are always on phase 0. A parity of 1 means that ``scan_out`` shows the
complement of the bit loaded at ``scan_in``. Inside copy ``k`` the instances
are those of the partition under ``u_strip<k>/``.

.. include:: scan_chains.rst.inc

A top chain that crosses between ``axil_clk`` and ``clk`` flops has a
lockup latch at the crossing. In layout r18 chains 0 and 1 cross, each from
its last ``axil_clk`` flop to its first ``clk`` flop.

Chain file
~~~~~~~~~~

``doc/scan_chains.csv`` lists every scan element of every chain in shift
order from ``scan_in``. Its first line names the script and the netlists, and
its second line their SHA-256. The partition's chains are given once, under
level ``ofe_strip``, since all copies share one netlist. At level ``ofe_top``
a copy's chain is one row (``u_strip1/scan_in[0]`` and so on) that stands for
all of the copy's flops on it. Each chain ends with a row for its
``scan_out`` bit. The script writes the file gzipped
(``doc/scan_chains.csv.gz``) when it exceeds 2 MB.

=============  ==================================================================
column         contents
=============  ==================================================================
``level``      ``ofe_strip`` or ``ofe_top``
``chain``      the ``scan_in`` bit of that level
``position``   the element's first flop, counted from 1 at ``scan_in``
``instance``   flop instance, copy and its scan input, or the ``scan_out`` bit
``cell``       library cell, ``ofe_strip`` for a copy, ``port`` for the output
``flops``      1 for a flop, the copy chain's length for a copy, 0 for the output
``clock``      clock port behind the element at its level in shift
``phase``      0 to 3, or ``k`` for the partition (the phase of its copy)
``inverters``  inverters on the path from the previous element into this one
``inverts``    1 where the element's output is the complement of its scan input
``lockup``     lockup latch on the path from the previous element into this one
=============  ==================================================================

A chain's parity is the sum of ``inverters`` and ``inverts`` over its rows,
modulo two. The value captured by the flop at position ``p`` equals the bit
that entered ``scan_in`` inverted by the ``inverters`` and ``inverts`` of every
earlier row and by the ``inverters`` of its own row.

Checks
------

``make scan-flush`` shifts random data through every chain of both routed
netlists in the four-state simulator (:doc:`test_scripts`). ``make
scan-chains`` writes the chain file and the tables again and compares the
length, latency and parity of each chain, read back from the chain file,
with the ``FLUSH chain`` lines of the flush logs in ``SCAN_DIR``. It fails on
a difference, on a mismatch or a missing ``FLUSH PASS`` in a log, on a log
line it cannot read, on a missing log, and on a flush whose copy of a netlist
differs from the netlist that was traced. The layout run of each netlist is
set in ``scripts/scan.mk`` together with the start of its SHA-256, and the
write step fails on any other netlist.

Both checks pass on the partition of layout r12 (commit e27be40) and the top
of layout r18 (commit 5f870d2), with no mismatch in at least 2,648 checked
bits on each chain (scan flush of the release run of ``make signoff``).

Not covered:

* Capture. No pattern has been simulated with ``scan_en`` low.
* The change between shift and capture, and the settling of ``scan_en``.
* Timing. The flush runs without cell delays, and shift and capture timing
  belong to sign-off's test modes and to flat timing of the hops
  (:doc:`flat_timing`).
* Chain balance. Top chains of about 1,135 flops beside copy chains of about
  2,585 set the load length, and the tables report this without judging it.
