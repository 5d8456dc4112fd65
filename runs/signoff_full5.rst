.. =============================================================================
.. signoff_full5.rst  Release 1.1 sign-off from a clean checkout
.. =============================================================================

=====================================
Run record: release sign-off, full5
=====================================

1 Run
=====

Run full5 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 2c0ff5a, beside the lock folder, with ``build`` linked to an empty
folder. The target ran synthesis, every layout stage through the ECO stage
and GDS, and the hand-off views, then the own scripts, then the sign-off
command on the final layout. It ended with exit 0 after 3,849 s. The
layout is that of run route63q (``hold_account.rst``), and the clone's final
netlist was the same as route63q's. This run is release 1.1 of the block.

The command's verdict was the line below (``excerpts/signoff_full5.txt``).

::

  SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check passed against the lock folder beside the clone, so the
run counts 28 checks where full4 counted 27. ``record`` wrote the run's 24
figures to ``signoff.csv``. The goals of the release (power, setup at SS
and hold at FF in both modes) were among the 9 items of ``goals``.

2 Own scripts
=============

The own scripts ran before the sign-off command, each after the one before
whatever its result, and all passed (``excerpts/own_checks_full5.txt``).

======================== ========================================================== ======
Script                   Result                                                     Time
======================== ========================================================== ======
``sim-scan``             16 chains of the final netlist shifted, 30,815 flops       7 s
``sim-reset4``           no control output unknown after reset, four-state          1 s
``sim-divider``          phase after every sync, latency 178 at P = 64, 3 seeds     3 s
``checks``               skew, insertion, slew, SLVT, outline, density, crossings   453 s
``hold-account``         3,740 hold cells, at most 6,640                            109 s
``flat-check``           one module in the final netlist, no cross-level timing     1 s
======================== ========================================================== ======

The crossing-skew report's worst pairs are 24.8 ps at SS and 33.1 ps at
FF, against 27.8 and 33.2 ps in full4 (``excerpts/crossing_skew.txt``).

3 Results against full4
=======================

The figures below are from the sign-off command's report and the hold
account, with release 1.0 (run full4, commit bcffbc5) beside them.

=============================== ================ ================
Figure                          full4            full5
=============================== ================ ================
Verdict                         PASS, 27         PASS, 28
Hold cells (hold account)       13,280           3,740
Setup at SS, func               +46.4 ps         +45.9 ps
Setup at SS, shift              +3,799.7 ps      +3,776.3 ps
Hold, worst of both modes       +5.3 ps (FF)     +5.2 ps (FF)
Placed cells                    97,555           87,684
Cell area                       17,760.1 um2     17,154.2 um2
Utilization                     72.0%            70.8%
Wire length                     1,133,664 um     1,136,198 um
Global route overflow           14 (14)          21 (21)
Power (TT, bench workload)      75.92 mW         75.82 mW
Combinational power             7.32 mW          7.25 mW
Leakage power                   1.66 mW          1.65 mW
Static IR drop, worst rail      1.26% (VSS)      1.45% (VSS)
Clock slew at TT                52.0 ps          54.8 ps
Skew, clk_core at SS (own)      20.7 ps          22.0 ps
clk_core insertion at SS (own)  347.9 ps         350.0 ps
Crossing skew, worst (own)      33.2 ps (FF)     33.1 ps (FF)
Port register skew, shift SS    57.8 ps          14.4 ps
Router and deck violations      0                0
Coverage, lines and branches    100%, 98.7%      100%, 98.7%
Mutants, all and control        30/30, 18/20     30/30, 18/20
=============================== ================ ================

The hold cells of each class, by the account of each layout, are listed
below. Classes are those of ``hold_account.rst``; the margin is 5 ps for
full4, whose ECO stage padded instead, and 7.5 ps for full5.

================================== ================ ================
Class                              full4            full5
================================== ================ ================
scan hops within ``clk_core``      6,726            613
scan hops within ``clk_quarter``   457              1
D paths within ``clk_core``        3,075            752
input port to ``clk_half``         1,532            1,006
``clk_core`` to SRAM input         1,038            807
``clk_half`` to SRAM input         418              533
divider paths and other ports      34               28
all                                13,280           3,740
================================== ================ ================

The ``clk_half`` to SRAM class grew by the ECO stage's delay cells at SRAM
inputs, which the sign-off timing of the SRAM clock pins needs and the
flow's extraction does not show. By the instance power of the sign-off
command, the hold cells of full4 took 0.262 mW, and the workload power fell
by 0.10 mW. The static drop rose from 1.26% to 1.45% on VSS, with its worst
point moved to the distributor, against the 3% limit.

4 Notes
=======

The notes of the sign-off command bound this result as before.

* The RTL comparison of ``u_in_port.spacing_ok`` rests on 20,000 random
  cycles, not a proof (1 of 95,132 compare points).
* The DRC deck ran on 103 of the die's 513 windows, and left 62,378 markers
  in 12 rules that stock blocks break too.
* SRAM timing, power and IR drop rest on the typical-only SRAM views.
* The netlist comparison holds ``scan_en`` at 0 and leaves out the scan
  outputs. The chains are checked by ``sim-scan``.

The project's routed-stage gate keeps one open item in ``signoff/pending``:
the global route overflows on 21 gcell edges, one track each (14 in full4),
which the detailed route closes with no violation. The count moved with the
new clock tree stage's placement of the scan wires, as it moved between 13
and 35 in the runs of release 1.0.
