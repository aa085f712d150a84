r18: the release run of make signoff
====================================

Three runs of ``make signoff`` were made from clean clones of the
repository, each with ``build/`` linked to an empty folder, on the
machine's 15 cores. Each rebuilt the partition's layout r12 to the bit (its
netlist has r12's SHA-256 prefix e127b0aa141c), and the second and third
built the same top layout r18 (the top's final DEF and netlist are equal in
both, netlist prefix a58c0609d77a). While they ran, the machine carried
only the project's CI run in a clone of its own, the hand-off and short
checks; a 32 GB swap file stood by against running out of memory, and was
hardly touched.

First run: commit 111da70
-------------------------

The first run (started 2026-12-22 14:54 UTC) rebuilt both levels in 242 s
and ran the partition's two sign-off variants side by side with the
project's own checks:

====================  ========  =======  ========  ===========================================
step                  seconds   verdict  exit      cause
====================  ========  =======  ========  ===========================================
layouts               242       pass     0
ofe_strip-func        1,963     PASS     0
ofe_strip-shift       2,083     FAIL     1         record: runs/signoff.csv held only this
                                                   variant's power, so 15 figures had nothing
                                                   to be compared with
xreset                2         pass     0
scan-flush            44        pass     0
flat-timing           937       miss     2         capture at SS: setup -3.1 ps from ``rst_n``
                                                   to ``u_reset.core_root``
clock-targets         349       pass     0
check-targets         13        pass     0
====================  ========  =======  ========  ===========================================

The top's two runs had just started when the run was stopped by hand: flat
timing had missed on that layout, and their record check would have
compared r17's figures with r16's in ``runs/signoff.csv``.

The capture-mode miss
~~~~~~~~~~~~~~~~~~~~~

The path runs from ``rst_n`` (472 ps outside, as the tester drives the core
reset past its synchronizer in capture) through ``rst_n_buffer5007``, an
inverter, the hold buffer ``hold9132`` (BUFx4), an AO32, an AO21, an
inverter and an AND3x1 with a 102 ps edge into the core reset's root
register. The test-mode hold stage put ``hold9132`` there for the reset
pins' 25 ps of extra hold margin (F6), under the shift constraints, where
the path has 2.4 ns of setup slack; no stage timed it for setup in capture.
Sign-off's own extraction, in a ``--only slack`` run of the top on the same
layout, read +7.6 ps; flat timing on the flow's extraction read -3.1 ps,
and the top's flow alone +4.9 ps.

The top's flow gained a stage ``testsetup`` after the ECO (4f3f15f): it
reads the capture constraints, times setup at SS on routed wires and, where
a path lies under 10 ps, repairs by cell sizing alone, with no buffer added
or removed, and routes the changed nets again. On this layout it sized
``hold9132`` down to BUFx2 and nothing else; the path then read +12.4 ps in
the flow and +10.9 ps in flat timing, and hold at FF in capture and shift
stayed at +5.9 ps flat. That layout is r18. The stage stops with an error
if the repair adds or removes a cell, or if setup still misses after it;
neither branch has been seen to fire.

Second run: commit 5f870d2
--------------------------

The second run started 2026-12-22 15:50:00 UTC with ``SIGNOFF_RECORD=1
make signoff``, so that each sign-off run wrote its figures into
``runs/signoff.csv`` (committed after the run as 9884e65) instead of
comparing them with the older figures there; its record check is therefore
N/A, "figures were written, not compared". The top's two variants ran side
by side on 7 cores each, after the partition's. It took 2 h 06 min, and
every step passed:

====================  ========  =======  ========
step                  seconds   verdict  exit
====================  ========  =======  ========
layouts               254       pass     0
ofe_strip-func        2,100     PASS     0
ofe_strip-shift       2,102     PASS     0
ofe_top-func          5,188     PASS     0
ofe_top-shift         4,513     PASS     0
xreset                2         pass     0
scan-flush            39        pass     0
flat-timing           931       pass     0
clock-targets         361       pass     0
check-targets         17        pass     0
====================  ========  =======  ========

Its top functional run, however, counted each copy at 17.2 mW, the
partition's shift power: the top's functional configuration left the
copies' power to sign-off, which takes it from a partition run that it finds
under ``build/signoff``, and with both variants there it took the shift
run's. The top then drew 123.8 mW in all instead of about 335 mW, and its
functional drop read 4.87 mV (0.77%). The functional configuration now
sets 70.2 mW a copy, as the shift configuration sets its 17.2 mW (6d23ea8).
The levels check also read the shift run's report in both
top variants; both partition variants passed.

Release run: commit 6d23ea8
---------------------------

The release run started 2026-12-22 17:56:16 UTC from a clean clone at
6d23ea8, again with ``SIGNOFF_RECORD=1``, the top's functional
configuration now setting the copies' power. It took 1 h 49 min, and every
step passed:

====================  ========  =======  ========
step                  seconds   verdict  exit
====================  ========  =======  ========
layouts               272       pass     0
ofe_strip-func        1,963     PASS     0
ofe_strip-shift       2,075     PASS     0
ofe_top-func          4,217     PASS     0
ofe_top-shift         4,212     PASS     0
xreset                1         pass     0
scan-flush            34        pass     0
flat-timing           962       pass     0
clock-targets         391       pass     0
check-targets         17        pass     0
====================  ========  =======  ========

``signoff_all: every step passed or is pending (0 let through)``. Its
layouts, reports and the partition's figures equal those of the second run;
the top's functional power and drop are the copies' functional ones:

==========================  ==================  ==================
figure                      partition (func)    top (func)
==========================  ==================  ==================
setup at SS                 +11.9 ps            +12.9 ps
hold at FF                  +9.3 ps             +5.7 ps
power at SS                 70.2 mW             335.9 mW
static drop, VDD            2.29 mV (0.363%)    9.75 mV, 1.55%
static drop, VSS            1.93 mV (0.307%)    9.36 mV, 1.49%
mutants, all and control    26 and 17 of 30/20  26 and 16 of 30/20
lines and branches covered  99.0%, 98.6%        99.3%, 98.8%
die area                    39,376 um2          242,056 um2
==========================  ==================  ==================

In shift the top draws 78.6 mW and drops 2.39 mV (0.379%) on VDD, and the
partition 17.2 mW and 0.52 mV. Excerpts of the four reports are in
``runs/excerpts/r18_release_*.txt``, and the figures in
``runs/signoff.csv``. The hand-off views were then written in the same
clone by ``make handoff HANDOFF_TOP_RUN=r18 HANDOFF_STRIP_RUN=r12``
(23 views in 40 s, every one in its manifest), and ``make ir-maps`` drew the four maps in
``doc/images`` from the run's IR results.
