.. =============================================================================
.. fbc8_1250.rst  Speed grade fbc8_1250, fbc8 at 1.25 GHz, release 2.1
.. =============================================================================

=================================================
Run record: speed grade fbc8_1250, release 2.1
=================================================

1 Tree, bench and constraints
=============================

``make fbc8_1250-tree`` builds the grade's copy in ``build/fbc8_1250/src``
from the same sources and patches as fbc8's, names the variant
``fbc8_1250`` and sets the ``clk_core`` period of both design descriptions
to 0.8 ns. The layout reads fbc8's synthesized netlist as it stands
(``build/fbc8/synth/fbc.v``, 82,257 cells at sign-off). The sign-off
command's bench check on the grade passed all 16 items at 0.8 ns: 10.0
Gpixel/s, 1.25 per engine, and a band latency of 161 ``clk_quarter`` cycles
at P = 64 on every run (35, 43, 65, 97 and 147 at P = 1, 5, 16, 32 and 57),
the cycle counts of fbc8.

The functional SDC takes its periods and setup uncertainties from
``FBC_CORE_PERIOD`` and ``FBC_CORE_SETUP_UNCERTAINTY`` (defaults 900 and 27
ps). After the change, release 1.1 and fbc8 were built again from the
synthesis on in an empty build folder, and their final DEFs came out byte
for byte as released: sha256 ``fa9a3f64...`` for release 1.1 and
``a380ddb1...`` for fbc8.

2 Timing plan
=============

fbc8's placed database was timed at 800 ps before the grade's first layout
(``make fbc8_1250-timing-plan`` on fbc8's place stage), with wires estimated
from the placement and ideal clocks. Every failing endpoint lies within
``clk_core``, and the table below gives the groups with their worst path.

================================ ========= =========== ======= ============================= =========
Group (fbc8's placement, 800 ps) WNS, ps   TNS, ps     Fails   Worst path cells R / L / SL   Cells, ps
================================ ========= =========== ======= ============================= =========
Loop stage 1                     -55.7     -6,771      214     2 / 13 / 5                    708.1
Loop stage 2                     -50.0     -593        53      7 / 4 / 3                     674.0
Within clk_core, all             -59.7     -12,764     611     4 / 7 / 9                     733.3
clk_core to clk_quarter          +168.5    0           0       3 / 2 / 2                     364.4
clk_core to clk_half             +281.5    0           0       5 / 0 / 0                     323.1
Within clk_half                  +380.9    0           0       25 / 0 / 0                    1,040.9
in_* inputs                      +512.4    0           0       4 / 0 / 0                     188.1
Output buffer SRAM inputs        +255.3    0           0       2 / 0 / 4                     253.6
================================ ========= =========== ======= ============================= =========

The wires take under 8 ps of each failing path, so the time had to come
from the cells. The loop's worst first-stage path was already 13 LVT and 5
SLVT cells of 20, and a swap from LVT to SLVT saves about 20% of a cell's
delay against the 8% that the path needs, so threshold swaps and sizing at
the same footprint were expected to close it without new placement. The
crossings and the ``clk_half`` and port groups lose their time to the
clock trees (88 to 97 ps at one core period, 194 ps on ``clk_half``), which
ideal clocks do not show, so they were judged after the tree. The placed
database held 79,865 RVT, 11,827 LVT and 4,955 SLVT cells.

3 Layout runs
=============

Each run starts from fbc8's netlist with fbc8's floorplan settings, the
grade's clocks and the settings of ``flow/fbc8_1250.mk``, and is listed
below with the commit it was built from. The figures are the flow's, at SS
for setup and FF for hold, after the ECO stage.

========== ======== ======================================== ========= ======== ============ =========
Run        Commit   Change                                   Setup ps  Hold ps  clk_core ps  Overflow
========== ======== ======================================== ========= ======== ============ =========
g1250-r1   1a30bcb  grade clocks, SRAM cell rule, ECO aim 20 +19.6     +7.1     355.5-378.9  3 (6)
g1250-r2   130d0cb  no chain ends on a divider flop          +20.0     +6.7     356.5-381.9  5 (5)
g1250-r3   770fbca  chain polarity kept at a moved tail      +20.0     +6.9     355.5-383.0  6 (4)
========== ======== ======================================== ========= ======== ============ =========

The overflow column gives the gcell edges over at the first global route
and, in brackets, after the route stage's repair. No run left a routing
violation.

Run g1250-r1 met the timing plan at placement. Repair at 800 ps swapped
27,409 cells to another threshold and sized 11,656 up, and the placed
block read +26.7 ps on the loop's first stage and +63.6 ps on its second,
with clocks still ideal. Its placed area came out 12 um2 below fbc8's,
since the swaps cost no area and the repair also sized 2,743 cells down and
took out 1,619 buffers against the 4,263 that it added. The worst first-stage path
went from 2 RVT, 13 LVT and 5 SLVT cells to 0, 6 and 14. After the clock
trees and routing the block read -18.5 ps, and the ECO stage's repair to
its 20 ps aim gave +19.6 ps with 742 delay cells ahead of SRAM inputs,
against fbc8's 1,063.

Sign-off of run g1250-r1 (run g1250-s2, ``signoff run signoff/fbc8_1250.toml
--record``, the grade's first full sign-off) passed every check but the
clocks check (``excerpts/signoff_fbc8_1250_s2.txt``). Setup was +24.0 ps at
SS and hold +5.8 ps at FF, and the bench workload took 89.94 mW. The miss
was the port skew of ``clk_core``::

  fail port_skew/func/SS/clk_core: 0.19859 ns (at most 0.04), u_clocks/u_divider_half/sync_apply$_SDFF_PP0_/CLK at 0.144, mean 0.3426; 1 of 29 port registers over

The chain order after the tree keeps the divider flops together, and at
the grade's placement they came last in chain 1, so ``scan_out[1]`` was
timed from a flop that the divider clocks about 200 ps ahead of the port
registers. fbc8's chain 1 ended on an engine flop, so it never met this. Run
g1250-r2 lets no chain end on a divider flop (``SCAN_NO_TAIL``). An earlier
sign-off run on the same layout (g1250-s1) was stopped by hand after its
coverage check had found the grade's copy of the tree half rewritten by a
tree step started beside it; its figures were not kept.

The project's scan shift of run g1250-r2 then failed on chain 3, whose
every bit came out inverted. The reorder after the tree had moved the
chain's tail, and the old way out began at an inverter that also drives
logic and so stayed, which left one inverter between the new tail and
``scan_out[3]``. Run g1250-r3 puts an inverter at the new tail wherever the
old tail's hop to the way out held an odd count of inverters, so every
chain keeps the polarity that it had when stitched. Releases 1.1 and fbc8
had no such hop, and their final DEFs were built again at commit 770fbca
in an empty build folder with the same hashes as before.

Runs g1250-r2 and g1250-r3 built the ``clk_core`` tree with a spread of
24.3 ps at the tree stage, 354.7 to 379.0 ps, and routing took its top
over the flow's design window. The late sinks are engine 7's gated tile
and pack registers, under an RVT clock gate and three levels of SLVT
BUFx12f, so the ECO stage, which steps a late leaf buffer one threshold
faster, has nothing left to swap. The clock gates can't change threshold,
because the bench and the scan shift carry a model of the RVT gate alone.
The window is the flow's aim with the 5% derate; the specification's
ceiling of 380 ps at SS, which the project's clock check measures without
it, holds at 354.4 ps (run g1250-r3). The miss is listed as
``fbc8_1250-flow-latency`` in ``signoff/pending``.

4 Before and after
==================

The table below gives the flow's figures by path group after the ECO stage,
fbc8's final layout at 900 ps against the grade's run g1250-r3 at 800 ps.

============================ ================ ================ ========
Group (flow, after the ECO)  fbc8 at 900 ps   g1250-r3, 800 ps Change
============================ ================ ================ ========
clk_core setup at SS         +39.3 ps         +20.0 ps         -19.3
Loop stage 1 setup at SS     +39.8 ps         +20.0 ps         -19.8
Loop stage 2 setup at SS     +55.8 ps         +29.8 ps         -26.0
clk_half setup at SS         +214.6 ps        +122.3 ps        -92.3
clk_quarter setup at SS      +162.8 ps        +79.0 ps         -83.8
Hold at FF, both modes       +7.0 ps          +6.9 ps          -0.1
clk_core tree at SS          358.3-373.6 ps   355.5-383.0 ps
SRAM delay cells             1,063            658
Hold cells (hold account)    4,219            3,135            -1,084
============================ ================ ================ ========

Each group lost the period less its uncertainty (97 ps within ``clk_core``,
194 ps within ``clk_half``), and repair won back 77 ps on the loop's first
stage, 71 ps on its second and about 100 ps on the ``clk_half`` group, all
at the same footprint or by sizing on fbc8's placement. The ``clk_quarter``
group is the packer's crossing into the output buffer, which lost its 88
ps to the one core period it is timed at. The grade kept 1,084 fewer hold
cells than fbc8 (``excerpts/hold_account_fbc8_1250.txt``): 1,057 against
1,323 on ``clk_core`` SRAM inputs that miss hold without them, and 201
against 923 on data paths within ``clk_core`` that meet hold but not the
repair margin without them. The causes were not traced further.

The cells of the final layouts by threshold flavour are listed below, fill,
decaps and taps left out. The grade has 3,561 more SLVT cells and 3,263
fewer RVT cells than fbc8, and its SLVT share stays at a third of the 35%
limit.

=========== ================ ================
Flavour     fbc8 (fbc8-r8)   g1250-r3
=========== ================ ================
RVT         77,079 (80.2%)   73,816 (76.7%)
LVT         11,120 (11.6%)   10,954 (11.4%)
SLVT        7,904 (8.2%)     11,465 (11.9%)
=========== ================ ================

The picture below shows the cells of run g1250-r3 by flavour (SLVT orange,
LVT yellow, RVT green, SRAMs purple), from ``make
fbc8_1250-layout-picture-vt``.

.. image:: ../doc/images/fbc8_1250_vt.png
   :width: 700

5 SRAM inputs
=============

The ECO stage of run g1250-r3 put 658 delay cells ahead of SRAM inputs by the
grade's rule, which times each pin again with the cell in place and keeps
the cell only where the pin holds the 20 ps setup aim at SS, and left no
pin under its 30 ps hold margin on its own timing. The SRAM input report of
the final stage (``excerpts/sram_inputs_fbc8_1250.txt``) gives the worst
setup at SS and hold at FF of every input bus, as listed below by macro.

================================== =========== =========== ============= ===========
Macro                              Setup, SS   Hold, FF    Pins < 16 ps  Delay cells
================================== =========== =========== ============= ===========
Line buffer, eight macros          318.7-329.9 19.5-30.4   0             24-100
Output buffer set 0 bank 0         169.8       14.3        1             56
Output buffer set 0 bank 1         175.9       13.1        14            35
Output buffer set 1 bank 0         136.3       14.0        1             34
Output buffer set 1 bank 1         113.1       21.6        0             55
================================== =========== =========== ============= ===========

The packer's crossing into the output buffer keeps 113 ps of setup at SS
with its delay cells, against the 74 ps that the timing plan expected
without them. At FF, 16 write-data pins of the output buffer ended between
13.1 and 16 ps of hold after the repair's rerouting moved their wires, so
the margin for the 8.4 ps by which sign-off read an SRAM clock pin later
than the flow on fbc8 is kept with about 5 ps to spare. Sign-off read
+5.3 ps of hold at FF over the whole block and +14.6 ps at SS.

The ECO stage reads the route stage's SPEF once for both corners, and a
flow that does so may leave the fast corner without parasitics. The probe
``make fbc8_1250-spef-corners`` times the ECO stage of run g1250-r3 five
ways (``excerpts/spef_corners_fbc8_1250.txt``). Without parasitics, or with
the slow corner's alone, the fast corner reads -33.8 ps of hold at
``u_out_port`` ``out_data[0]``. After the stage's one read it reads +6.94
ps at an engine 5 tile register, the same to the hundredth as after one
read for each corner and after an extraction in the session. The slow
corner reads +19.98 ps of setup and +14.45 ps of hold in all three. So the
one read annotates both corners, and the 8.4 ps by which sign-off read an
SRAM clock pin later than the flow on fbc8 does not come from it. The
cause of that difference was not traced.

6 Sign-off
==========

Two full sign-off runs were made with ``--record``, the grade's first one
(g1250-s2) and the one of its final layout (g1250-s3), which gave
``SIGNOFF PASS fbc8_1250: 28 passed`` (``excerpts/signoff_fbc8_1250_s3.txt``).
Its figures, which are those of fbc8_1250 in ``runs/signoff.csv``, are
listed below against those of the first.

============================== ============= =============
Figure                         g1250-s2 (r1) g1250-s3 (r3)
============================== ============= =============
Verdict                        FAIL, 27      PASS, 28
Setup at SS                    +24.0 ps      +23.4 ps
Hold at FF                     +5.8 ps       +5.3 ps
Clock port skew, clk_core, SS  198.6 ps      passed
Power, bench workload          89.94 mW      89.95 mW
Static IR drop                 passed        1.62% (11.3 mV)
Cells                          not kept      96,235
============================== ============= =============

The own scripts of run g1250-r3 (``excerpts/own_checks_fbc8_1250.txt``)
passed: the scan shift through all 16 chains of the final netlist,
four-state reset and divider phase at 0.8 ns, the clock and layout checks
with a crossing skew of 43.6 ps at SS and 32.4 ps at FF
(``excerpts/crossing_skew_fbc8_1250.txt``) and 11.9% SLVT, the floorplan
check against fbc8's die, macros, pins and fences with its bad run, the
SRAM input report, the hold account (3,135 cells against 5,300) and its bad
run, the flat-netlist check, the routed-stage gate and its bad run, and the
hand-off SDC comparison in both modes at SS, TT and FF
(``excerpts/views_sdc_compare_fbc8_1250.txt``). The equivalence of the final
netlist to fbc8's RTL failed in the loop at first because the grade's folder
held no synthesis stages to take hints from. With fbc8's stages copied in by
the target (commit 89160a7), the proof passed on the same netlist.

7 Release run full8
===================

Run full8 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit a2ed897 beside the lock folder, with ``build`` linked to an empty
folder. It started at 14:17:39 UTC and ended with exit 0 after 12,268 s
(3 h 24 min), and built, checked and signed off release 1.1, ECO 1, fbc8 and
fbc8_1250 in one go (``excerpts/signoff_full8.txt``). Each configuration's
own scripts ran beside the sign-off runs of the ones before it.

=============================================== =========== =========
Step                                            Start (UTC) Minutes
=============================================== =========== =========
Release 1.1 synthesis and layout to final       14:17       15.4
fbc8 synthesis and layout to final, beside it   14:17       14.7
fbc8_1250 layout to final, on fbc8's netlist    14:18       15.6
Views of the three, beside each other           14:33       9.8
ECO 1 stage and views, beside the release       14:41       13.4
Release 1.1 own scripts                         14:41       24.6
fbc8 and fbc8_1250 own scripts, in turn         14:43       47.0
ECO 1 own scripts                               14:54       32.3
Release 1.1 sign-off                            15:05       35.9
ECO 1 sign-off                                  15:41       34.8
fbc8 sign-off                                   16:16       40.8
fbc8_1250 sign-off                              16:57       44.9
=============================================== =========== =========

The four sign-off runs take most of the time, one at a time. Their verdicts:

* ``SIGNOFF PASS fbc: 28 passed``, release 1.1, with lock
* ``SIGNOFF PASS fbc_eco1: 29 passed``, ECO 1, with lock
* ``SIGNOFF PASS fbc8: 28 passed``, fbc8, with lock
* ``SIGNOFF PASS fbc8_1250: 28 passed``, fbc8_1250, with lock

Each run wrote its figures with ``--record``, and ``runs/signoff.csv`` came out byte for byte as committed: every figure of the four configurations equals that of runs full7 and g1250-s3.
The final DEFs were those of commit c22a531 for release 1.1 (sha256
``fa9a3f64...``), of run fbc8-r8 for fbc8 (``a380ddb1...``) and of run
g1250-r3 for the grade (``e6e7d782...``). Every own script passed on each
layout, with 3,740, 3,749, 4,219 and 3,135 hold cells, and the hand-off SDC
comparison passed on the views of all four configurations in both modes at
SS, TT and FF, ECO 1's for the first time.

8 Run full9 at the last commit
==============================

Commits after release 2.1 changed the ECO stage's script (its two SRAM
delay-cell procedures now share their pin search and cell insertion), the
Makefile's routed-stage gates and the landing script, and added the SPEF
probe. Run full9 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of commit 0fdd899 beside the lock folder, with ``build`` linked to an empty
folder, with nothing else of the project running. It started at 19:26:26
UTC and ended with exit 0 after 10,335 s (2 h 52 min)
(``excerpts/signoff_full9.txt``). The three layouts reached their final
stages by 19:40, and the four sign-off runs ended at 20:42, 21:14, 21:47
and 22:18 UTC:

* ``SIGNOFF PASS fbc: 28 passed``, release 1.1, with lock
* ``SIGNOFF PASS fbc_eco1: 29 passed``, ECO 1, with lock
* ``SIGNOFF PASS fbc8: 28 passed``, fbc8, with lock
* ``SIGNOFF PASS fbc8_1250: 28 passed``, fbc8_1250, with lock

Every own script passed on each configuration, with 3,740, 3,749, 4,219
and 3,135 hold cells and the hand-off SDC comparison on all four sets of
views. The final DEFs were byte for byte those of run full8
(``fa9a3f64...``, ``a380ddb1...``, ``e6e7d782...``, and ECO 1's
``01939859...``), and ``runs/signoff.csv`` came out unchanged after
``--record``: the grade read +23.4 ps of setup at SS, +5.3 ps of hold at
FF, 89.95 mW and 1.62% of drop, as in runs g1250-s3 and full8.
