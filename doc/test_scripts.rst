Reset and scan simulations
==========================

Sign-off neither looks for unknown values after reset nor traces the scan
chains. Two short simulations of the project's own cover both. Each ends with a
``PASS`` line or exits non-zero.

Reset simulation
----------------

``tests/xreset/xreset_tb.sv`` runs ``ofe_top`` from RTL in the four-state
simulator, with the memory model and the kit's models of the cells that the RTL
instantiates. Every register and memory word starts unknown. Both resets are
held low for 48 ``clk`` cycles with both clocks running and are then released.
After 64 idle cycles the registers are written from the case's ``cfg.hex``,
ENABLE last, and the case's frame is presented at once. The prediction rings
are then still being written empty, so both streams wait on ``tready``.
``m_post_tready`` is low in about one cycle in five.

The signals are sampled on every falling edge of ``clk`` from cycle 16 after
the resets fall to the end of the run. Sixteen cycles leave time for the
synchronizers and both reset trees, and the window still includes the rest of
the reset, the ring initialization and the whole first frame.

=====================  =======================================================
where                  must never be unknown
=====================  =======================================================
``ofe_top``            every output except ``m_post_tdata`` and
                       ``s_axil_rdata``; ``m_post_tdata`` while
                       ``m_post_tvalid`` is high; ``s_axil_rdata`` while
                       ``s_axil_rvalid`` is high
each copy              ``pix_ready``, ``prior_ready``, ``post_valid``,
                       ``xl_tx_valid``, ``xr_tx_valid``, ``xl_rx_credit``,
                       ``xr_rx_credit`` and the three ``stat_`` outputs;
                       ``post_data``, ``post_sof`` and ``post_eol`` while
                       ``post_valid`` is high; ``xl_tx_data`` and
                       ``xr_tx_data`` while their valid is high
=====================  =======================================================

The run also fails if a posterior beat differs from ``post.hex``, if an input
beat is left untaken, if FRAME_COUNT does not read 1 after the frame, or if the
last posterior beat has not come by cycle ``2112 + 1000 * (H + 8)``.
A first frame that waits for a ring clear that never comes therefore fails as
a hang, and a fetch from a row outside the image shows up as unknown posterior
data. The default case is ``small``. The ``edges`` case has motion across the
top and bottom block rows and is run with ``XRESET_ARGS=+case=edges``.

The bench stops with a failure in a two-state simulator such as Verilator,
because it cannot see unknown values there.

Running::

    make xreset
    make xreset XRESET_SEED=2 XRESET_ARGS=+case=edges

The run takes about five seconds for ``small``. The log is
``build/xreset/xreset.log``. Each unknown signal is listed with its number of
samples and its first and last cycle.

Left out
~~~~~~~~

* Only the power-up sequence with both resets together. A reset of one
  domain in mid-frame is run by the top-level testbench in two states only.
* ``test_mode`` and ``scan_en`` are held at 0, and every input is driven to a
  known value. Unknown values on inputs are not tried.
* Signals that stay inside a unit and never reach the listed ports are not
  checked. An ``if`` on an unknown condition takes the ``else`` branch in RTL,
  which can hide an unknown that a netlist would show.

Scan flush
----------

``tests/scan/prepare.sh`` copies the routed netlist of the partition
(``build/ofe_strip/final/ofe_strip.v``) or of the top
(``build/ofe_top/final/ofe_top.v``) into the run folder, since the layout
flow may rewrite it during a run. ``STRIP_NETLIST`` and ``TOP_NETLIST`` name
other netlists, such as those of a placed database. ``tests/scan/chains.py`` then traces the
chains in that copy, and ``tests/scan/flush_tb.sv`` shifts through them in the
four-state simulator.

Tracing
~~~~~~~

Each chain is followed from its ``scan_in`` bit through buffers, inverters,
hold buffers and lockup latches to exactly one scan flop's ``SI``, then from
that flop's ``QN`` to the next, until it reaches a ``scan_out`` bit. The trace
fails if a net reaches no scan element or more than one, if a flop lies on no
chain or on two, if a flop is clocked from anything but ``clk`` or
``axil_clk`` or on a falling edge, or if the chains do not end on every
``scan_out`` bit once. A chain's length is its number of flops. Its parity is
the number of flops (each passes ``QN`` only) plus the number of inverters,
modulo two.

At the top each copy is a black box. The partition's netlist is traced first,
and each copy is replaced by a stub that holds, for each of its seven chains,
a shift register of the chain's length and parity on the copy's clock pin.
The chains of a copy are therefore checked at the top from the head flop
through the clock multiplexer and the stub to the tail flop.

Shift
~~~~~

``scan_en`` and ``test_mode`` are held at 1. ``clk`` and ``axil_clk`` run
together at 200 MHz, and ``scan_clk1`` to ``scan_clk3`` run at the same rate
1.25, 2.5 and 3.75 ns later. Every other input takes a new random value in each
cycle. A random bit enters every chain in each cycle, 0.5 ns after the ``clk``
edge, and ``scan_out`` is sampled 4.5 ns after the edge. Each output bit must
equal the bit sent the chain's latency earlier, inverted for odd parity. An
unknown bit is a mismatch. The run lasts twice the longest latency plus 64
cycles, so every flop carries at least as many random bits as its chain holds.

The latency follows from the phases. A copy of phase 1 to 3 takes the head
flop's bit in the same period, so one cycle is gained.

=========================  ==============================
chain                      latency in shift cycles
=========================  ==============================
partition chain            its length
top chains 0 to 3          their length
copy 0 chains at the top   copy chain length + 2
copy 1 to 3 chains         copy chain length + 1
=========================  ==============================

Cell models are the platform's Verilog models of the RVT cells, copied into
the run folder for the LVT and SLVT names as well. Each flop and latch output
there gets a delay of 10 ps. Without it a flop behind a clock gate, whose edge
arrives a few simulation steps after its neighbour's, takes the neighbour's new
value.

Running::

    make scan-flush
    make scan-flush-strip
    make scan-flush-top

Each level takes about 15 seconds, half of it for the trace. The logs are
``build/scan/LEVEL/chains.txt`` and ``flush.log``. A missing netlist fails the
run and names the layout target that writes it.

Verilator did not finish a build of the partition's netlist with these models
in 20 minutes, so the flush runs in the four-state simulator only.

Left out
~~~~~~~~

* Timing. Shift setup and hold belong to sign-off's shift mode.
* Capture. ``scan_en`` stays at 1 throughout.
* The partition's own netlist at the top. The top run uses the stub, and the
  partition run checks the netlist behind it.
* Chain balance. The lengths are printed, not judged.
