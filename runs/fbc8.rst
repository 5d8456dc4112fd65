.. =============================================================================
.. fbc8.rst  Derivative fbc8, eight engines, release 2.0
.. =============================================================================

===========================================
Run record: derivative fbc8, release 2.0
===========================================

1 Source and bench
==================

``make fbc8-tree`` copies the tracked sources into ``build/fbc8/src``,
applies ``eco/eco1.patch`` and then ``eco/fbc8.patch``, which sets
``ENGINES = 8`` in the package. The step runs the patch's scope check first
and stops before it copies anything when the patch names another file or
changes another line. ``make fbc8-patch-scope-bad`` builds a patch that also
widens the bench's latency limit from 76 to 80 cycles, and the tree step
failed on it as it must::

  patch-scope: build/fbc8/patch_bad/fbc8.patch touches rtl/fbc_pkg.sv, tb/fbc_tb.sv; 2 line(s) removed, 2 added
  patch-scope FAIL: line 12: touches tb/fbc_tb.sv
  patch-scope FAIL: line 18: changes a line other than the allowed one: localparam int LATENCY_LIMIT  = 76 + 1024 / ENGINES;
  fbc8-patch-scope-bad: the tree step failed on a patch that touches the bench, as it must

The sign-off command's bench check on the copy passed all 12 runs at eight
engines: 8.889 Gpixel/s, 1.111 per engine, and a band latency of 161
``clk_quarter`` cycles at P = 64 on every run (35, 43, 65, 97 and 147 at
P = 1, 5, 16, 32 and 57). Coverage is 100% of lines and 98.7% of branches.
Mutants are 30 of 30 over all modules and 17 of 20 in control logic, one
short of release 1.1's 18 of 20. The third survivor removes the reset of
engine 7's ``stage_last`` tags, which no port can see. Its probe, ``make
probe-stage-reset``, and its reasoning are in ``mutants_fbc8.rst``.

2 Synthesis and outline
=======================

The first synthesis of the derivative gave 82,269 cells (34,469
registers, 32,209.5 um2). The floorplan stage counts 15,132.3 um2 of
standard cells after the scan swap and 17,460.2 um2 of macros, which at
63% and 1.4:1 give a core of 269.136 x 192.240 um and a die of
271.296 x 194.400 um (52,739.9 um2). The goal ``die_area_um2`` of at most
52,750 was committed with the tree step, before the first layout.

3 Floorplan for the tile wires
==============================

The first gather stage ORs four engines' 512-bit tiles into one register
of each group, engines 0 to 3 and 4 to 7, whose outputs go east to the
packer, and the 572-wire row bus runs from the distributor along the same
channel. ``flow/track_count.py`` counts the wires that cross each cut of
the channel, with each group register at the median of its engines'
entry points and its output's end. The busiest cut of release 1.1's
layout carries 2,108 wires, and that layout routed with 21 gcell edges
over, so 2,108 is the reference.

========================== ============== ===============
Arrangement                Busiest cut    Needs (um of rows)
========================== ============== ===============
release 1.1, 7 engines     2,108          62.5
fbc8, engines by size      2,620          77.6
fbc8, engines by group     2,108          62.5
========================== ============== ===============

By size, the release's rule, the north-east engine belongs to the south
group and the south-east engine to the north one, so both groups span the
channel and the east engines' tiles cross the channel's east end beside
both groups' outputs. By group, engines 0 to 3 hold the two west columns
and engines 4 to 7 the east column and the east pair (``make
fbc8-track-count``; ``make fbc8-track-count-bad`` swaps engines 3 and 6 and
fails at 2,620).

The fences by size came out at 65.6%, over the 65% rule, and the floorplan
stage stopped, so each attempt also had to free room for the engines. The
three attempts were judged at a trial global route of the placed layout
(``make fbc8-route-trial``).

======= ============================================ ========== ========
Attempt Arrangement                                  Density    Overflow
======= ============================================ ========== ========
A1      by group, distributor between the macro rows 64.5%      20
A2      by group, distributor strip, 3 um SRAM
        channels, fences sized at 64%                64.9%      95
A3      as A1, eight spare rows, 3 um SRAM channels  63.9%      3
======= ============================================ ========== ========

In A1 and A2 the congestion report put every overflowing edge at the
channel's west end (x = 84 to 88 um). The gather stage's 1,024 OR gates
(106 um2) join no unit, and with four spare rows about the gather fence
they found no room in the middle region, whose area is all fenced, so the
placer put them in the gap between the line buffer's macro rows. A3 gives
the channel eight spare rows, which hold them beside their registers. The
3 um SRAM channels and the distributor between the macro rows pay for the
rows. A3 is the derivative's floorplan.

4 Layout runs
=============

Each run is the full flow from synthesis, or from the stage that its
change touched, at four threads and eight for the detailed route.

======= ============================================= ======== ======= ======== ================ ========
Run     Change                                        Setup ps Hold ps Overflow clk_core ps      Cells
======= ============================================= ======== ======= ======== ================ ========
fbc8-r1 A3, release clock settings                    +40.1    +5.1    1 (4)    364.7 to 387.0   96,915
fbc8-r2 SLVT clk_core tree, port buffer at the port   +41.7    +3.9    1 (2)    360.3 to 375.8   95,275
fbc8-r3 SRAM cell setup rule at 40 ps                 +41.7    +3.9    1 (2)    360.3 to 375.8   95,275
fbc8-r4 second SRAM cell pass at 12 ps                +41.7    +3.9    1 (2)    360.3 to 375.8   95,275
fbc8-r5 SRAM input cells at 30 ps                     +41.7    +3.9    1 (2)    360.3 to 375.8   95,913
fbc8-r6 tap repeater half way                                                   stopped at CTS
fbc8-r7 two tap repeaters, no chain head on a
        divider flop                                  +39.4    +6.7    5 (5)    361.9 to 375.3   95,833
fbc8-r8 the new head's scan input connected           +39.3    +7.0    1 (3)    358.3 to 373.6   96,103
======= ============================================= ======== ======= ======== ================ ========

Setup and hold are the flow's figures after the ECO stage. Overflow is the
route stage's first global route, with the count after its repair in
parentheses. clk_core is the flow's latency at SS.

In run fbc8-r1 the LVT ``clk_core`` tree of 30,578 sinks came 45 ps longer
than the release's, and the builder left the port's buffer 30 um along the
north edge, so the core mux's input came at 59.4 ps against 42.4 in the
release. Run fbc8-r2 made the tree SLVT and put the buffer beside the port.

Sign-off of run fbc8-r2 (run fbc8-s1, ``signoff run signoff/fbc8.toml
--record``, 37 minutes, the derivative's first full sign-off) failed three
checks and passed 25:

* hold at FF, -2.6 ps at ``u_out_buffer/u_set0_bank1`` ``wd_in[78]``, where
  the flow read +6.1 ps and the SRAM's clock pin 8.4 ps earlier. That pin
  got no delay cell in the ECO stage, whose margin for SRAM inputs is 20
  ps. Run fbc8-r4 tried a second pass after the hold repair at 12 ps,
  which found no pin under it on the repair's own estimate and was taken
  back. Run fbc8-r5 raises the first pass's margin to 30 ps: 891 SRAM
  inputs get a cell against 254, and the hold account stays at 4,004
  cells against its bound of 4,730.
* clock port skew, 226.9 ps at SS against 45: the ``clk_half`` divider's
  output flop headed scan chain 1, so ``scan_in[1]`` was timed against a
  clock pin on the divider's tap, 227 ps ahead of the other port
  registers. No chain now starts on a divider flop (``SCAN_NO_HEAD``).
* clock slew at TT, 79.0 ps against 60 at the ``clk_quarter`` divider's
  eight clock pins, at the end of a 100.5 um tap from one repeater. Run
  fbc8-r6 put that repeater half way along, which left the core mux
  driving half the wire and put every tree 25 to 30 ps later, and was
  stopped at the clock tree. Run fbc8-r7 gives each tap a second repeater
  half way, and every clock then meets its design window in the flow.

Runs fbc8-r3 and fbc8-r4 changed no cell: no SRAM input had been kept from
a delay cell by its setup slack, and the second pass found none under its
margin on the repair's estimate. Both changes were taken back.

Sign-off of run fbc8-r7 (run fbc8-s2) passed slack, clocks and goals (setup +44.0 ps,
hold +4.1 ps, 79.02 mW) but failed structure and constrained on one open
scan input: the reorder had moved the first flop that is not a divider
flop to the head of chain 1 and left its scan input unconnected, and the
project's own scan shift and equivalence proof failed on it too. Run
fbc8-r8 connects the new head to the chain's scan input. It shifts all 16
chains, proves equal to its RTL, and is the derivative's layout.

Sign-off of run fbc8-r8 (run fbc8-s3, ``signoff run signoff/fbc8.toml
--record``, 31.6 minutes) gave ``SIGNOFF PASS fbc8: 28 passed``
(``excerpts/signoff_fbc8.txt``). Its figures are listed below against
those of the first sign-off, and its rows are those of fbc8 in
``runs/signoff.csv``.

============================== ============= =============
Figure                         fbc8-s1 (r2)  fbc8-s3 (r8)
============================== ============= =============
Verdict                        FAIL, 25      PASS, 28
Setup at SS                    +47.0 ps      +42.7 ps
Hold at FF                     -2.6 ps       +5.1 ps
Clock port skew, clk_core, SS  226.9 ps      passed
Clock slew at TT               79.0 ps       passed
Power, bench workload          78.97 mW      78.98 mW
Static IR drop                 not kept      1.87%
Cells                          95,275        96,103
============================== ============= =============

Every own script of the release passed on the layout of run fbc8-r8 (``make
fbc8-own-checks``, ``excerpts/own_checks_fbc8.txt``): the scan shift through
all 16 chains of the final netlist, four-state reset, divider phase and band
latency at eight engines (161 cycles at P = 64 on every seed), the clock and
layout checks, the floorplan check with the routed layers, the hold account
(4,219 cells against its bound of 4,730) and its bad run, the flat-netlist
check, the routed-stage gate and its bad run, and equivalence of the final
netlist to the derivative's RTL. The crossing skew is 38.7 ps at SS and
33.4 ps at FF (``excerpts/crossing_skew_fbc8.txt``). ``make fbc8-views``
wrote every view into ``build/fbc8/views``.

5 Release 1.1 unchanged
=======================

The derivative's settings live in ``flow/fbc8.mk``, which only the
derivative's copy reads, and each new setting of a release script is off
when unset. After every change of a script that the release reads, the
release's final DEF was rebuilt in the project's build folder and compared
with that of commit c22a531: sha256 ``fa9a3f64...4a46`` each time. The
release's floorplan and clock tree databases came out byte for byte the
same, so no later stage ran again.

6 Release run full7
===================

Run full7 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit f3b8e47 beside the lock folder, with ``build`` linked to an empty
folder. It started at 07:34:20 UTC and ended with exit 0 after 8,636 s (2 h
24 min), and built, checked and signed off release 1.1, ECO 1 and fbc8 in
one go (``excerpts/signoff_full7.txt``).

=============================================== =========== =========
Step                                            Start (UTC) Minutes
=============================================== =========== =========
Release 1.1 synthesis and layout to final       07:34       10.3
fbc8 tree to views, beside the release          07:34       16.9
Release 1.1 views and own scripts               07:44       13.1
Release 1.1 sign-off                            07:57       24.8
ECO 1 stage, views and own scripts              08:22       20.5
ECO 1 sign-off                                  08:42       27.7
fbc8 own scripts                                09:10       11.5
fbc8 sign-off                                   09:22       36.0
=============================================== =========== =========

The three sign-off runs take 88.5 of the 144 minutes. Their verdicts:

* ``SIGNOFF PASS fbc: 28 passed``, release 1.1, with lock
* ``SIGNOFF PASS fbc_eco1: 29 passed``, ECO 1, with lock and frozen
* ``SIGNOFF PASS fbc8: 28 passed``, fbc8, with lock

Each run wrote its figures with ``--record``, and ``runs/signoff.csv`` came
out byte for byte as committed: every figure of the three configurations
equals that of runs full5, full6 and fbc8-s3 (setup +45.9, +45.9 and +42.7
ps; hold +5.2, +5.2 and +5.1 ps; 75.82, 75.85 and 78.98 mW). The final DEFs
were those of commit c22a531 for release 1.1 (sha256 ``fa9a3f64...4a46``)
and of run fbc8-r8 for fbc8 (``a380ddb1...9592``). Every own script passed on
each layout, with 3,740, 3,749 and 4,219 hold cells, and the crossing skew of
fbc8 was again 38.7 ps at SS and 33.4 ps at FF.

Reading the log showed one fault in an own script. The hold account's bad
run (``hold-account-bad``, and the ECO 1 and fbc8 copies of it) copied only
two of the good account's five inputs, so the account stopped on the
missing ``sample.rpt`` before it read the planted cell, and the target took
that stop for the failure it expects. So in runs full5, full6, fbc8-r8 and
full7, and in CI since release 1.1, the bad run never showed the account
failing on a cell that feeds no pin. Commit 199d361 copies every input and
passes only when the account's last line names the planted cell. Made again
on the build of run full7, each of the three bad runs failed on its planted
cell (``hold49434``, ``hold49434`` and ``hold41747``), and with
``sample.rpt`` left out of the copy the target failed, as it must. The
hold account itself and its figures are not changed.

7 Not run
=========

``make fbc8-views-sdc-compare`` was run on the views of the project's
build folder, not in run full7, whose views come from the same final
database. It passed, every path group and all 2,136 port slacks within 0.1
ps, and its bad run failed on the later ``in_cfg`` delay. The views
comparison was not run on the ECO 1 views.
