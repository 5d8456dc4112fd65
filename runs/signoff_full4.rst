.. =============================================================================
.. signoff_full4.rst  Release sign-off from a clean checkout
.. =============================================================================

=====================================
Run record: release sign-off, full4
=====================================

1 Run
=====

Run full4 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit bcffbc5, with ``build`` linked to an empty folder. The target ran
synthesis, every layout stage through the ECO stage and GDS, and the
hand-off views, then the own scripts of the specification, then the sign-off
command on the final layout. It ended with exit 0 after 3,445 s. The layout
is that of run route63j (``route63.rst``, sections 5 and 6), and the flow's
report of the clone gave the same figures as route63j. This run is release
1.0 of the block.

The command's verdict was the line below (``excerpts/signoff_full4.txt``).

::

  SIGNOFF PASS fbc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check had no lock folder beside the clone, so it compared
nothing. ``signoff lock`` in the project's own checkout at the same commit
passed (2 of 2 items). ``record`` wrote its 24 figures to ``signoff.csv``,
which is this run's. Full3 passed both, and so counted 29.

2 Own scripts
=============

The own scripts ran before the sign-off command, each after the one before
whatever its result, and all passed (``excerpts/own_checks_full4.txt``).

======================== ========================================================== ======
Script                   Result                                                     Time
======================== ========================================================== ======
``sim-scan``             16 chains of the final netlist shifted, 30,815 flops       6 s
``sim-reset4``           no control output unknown after reset, four-state          1 s
``sim-divider``          phase after every sync, latency 178 at P = 64, 3 seeds     2 s
``checks``               skew, insertion, slew, SLVT, outline, density, crossings   425 s
``flat-check``           one module in the final netlist, no cross-level timing     1 s
======================== ========================================================== ======

The crossing-skew report covers ``clk_core`` against each divided clock, as
the specification's limit does (``excerpts/crossing_skew.txt``). Its worst
pairs are 27.8 ps at SS and 33.2 ps at FF, from the distributor's
``row_data`` registers (``clk_half``) to the engines' ``row_pixels``
registers (``clk_core``).

The hand-off views of the run were then timed against the project's SDCs.
``make views-sdc-compare`` gave the same worst slack for every clock and
path group, and through each of the 1,068 ports, within 0.1 ps for both
modes at SS, TT and FF, and ``make views-sdc-compare-bad`` failed on an
``in_cfg`` input delay moved by 50 ps, as it must
(``excerpts/views_sdc_compare.txt``). ``make checks-bad`` on the same
layout saw every own clock and layout check miss on its bad input, the
measurement with the SPEF moved away and with none given among them
(``excerpts/checks_bad_full4.txt``).

3 Results against full3
=======================

The figures below are from the sign-off command's report, with full3 (run
route63f, commit bbb3324) beside them.

=============================== ============== ==============
Figure                          full3          full4
=============================== ============== ==============
Verdict                         PASS, 29       PASS, 27
Setup at SS, func               +46.6 ps       +46.4 ps
Setup at SS, shift              +3,891.5 ps    +3,799.7 ps
Hold, worst of both modes       +4.9 ps (FF)   +5.3 ps (FF)
Placed cells                    102,183        97,555
Cell area                       18,360.8 um2   17,760.1 um2
Utilization                     73.3%          72.0%
Wire length                     1,135,890 um   1,133,664 um
Power (TT, bench workload)      75.6 mW        75.9 mW
Static IR drop, worst rail      1.43% (VSS)    1.26% (VSS)
Clock slew at TT                55.6 ps        52.0 ps
Port register skew, shift SS    45.8 ps        57.8 ps
Router and deck violations      0              0
Coverage, lines and branches    100%, 98.7%    100%, 98.7%
Mutants, all and control        30/30, 18/20   30/30, 18/20
=============================== ============== ==============

The port register skew in shift mode is the spread of ``clk_scan`` at the
registers of the functional ports about their mean, against a limit of
500 ps. Its worst register is an input port register in both runs
(``u_in_port/beat_data[461]`` in full3, ``beat_data[204]`` in full4), and
the cause of the 12 ps increase was not analysed.

4 Notes
=======

The notes of the sign-off command bound this PASS as before.

* The RTL comparison of ``u_in_port.spacing_ok`` rests on 20,000 random
  cycles, not a proof (1 of 95,132 compare points).
* The DRC deck ran on 103 of the die's 513 windows, and left 61,084 markers
  in 12 rules that stock blocks break too.
* SRAM timing, power and IR drop rest on the typical-only SRAM views.
* The netlist comparison holds ``scan_en`` at 0 and leaves out the scan
  outputs. The chains are checked by ``sim-scan``.

The project's routed-stage gate keeps one open item in ``signoff/pending``:
the global route overflows on 14 gcell edges, one track each, which the
detailed route closes with no violation.
