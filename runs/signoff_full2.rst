.. =============================================================================
.. signoff_full2.rst  Whole sign-off runs on the 63% layout
.. =============================================================================

======================================
Run record: sign-off of the 63% layout
======================================

1 Runs
======

The sign-off command ran whole on the layout of run route63f, with
``signoff/fbc.toml`` as committed: the synthesized netlist of commit 081362b
and the final DEF and GDS of ``make final`` at commit 63265de. Run full2 was
made with ``--record``, and run full3 without it after the record row had
left the pending list.

2 Results of full2
==================

Every check passed but ``record``, which failed because ``signoff/pending``
still named it although nothing failed under it. The run wrote its 24
figures to ``runs/signoff.csv``. The main figures are listed below
(``runs/excerpts/signoff_full2.txt``).

============================ ==============================================
Figure                       Value
============================ ==============================================
Setup slack                  +46.6 ps (func, SS), +208.6 ps at TT
Hold slack                   +4.9 ps (func, FF), +8.4 ps at TT, +16.0 ps at SS
Power                        75.6 mW (1.6 mW leakage, 6.6 mW clock)
Static IR drop               1.20% on VDD, 1.43% on VSS, limit 3%
Port skew                    7.4 ps on clk_core, limit 45 ps
Clock slew at TT             55.6 ps, limit 60 ps
DRC, LVS                     no violation, no short, no open
Lines, branches              100%, 98.7%
Mutants                      30 of 30, control 18 of 20
Throughput, latency          1.126 Gpixel/s per engine, 178 cycles
============================ ==============================================

The DRC deck ran on 103 of the die's 513 windows, as the command samples
them, and left 58,948 markers in 11 rules that stock blocks also break
unjudged. Power and IR drop rest on the SRAMs' typical-only views and are
estimates.

3 Results of full3
==================

With the record row gone from the pending list, full3 passed 29 checks,
``record`` among them (26 figures within 2% of ``runs/signoff.csv``), and
gave ``SIGNOFF PASS`` (``runs/excerpts/signoff_full3.txt``). Its figures equal
those of full2. It took 38 minutes beside a CI run on the same machine.

4 Notes and what was not checked
================================

The command's notes are kept in its log and not in the excerpts. Among them:
the RTL comparison rests on random simulation for one of its 95,132 compare
points (``u_in_port.spacing_ok``, 20,000 cycles) and is not a full proof
there; the netlist equivalence holds ``scan_en`` at 0 and leaves out the 16
scan outputs; the gate-level power leaves out glitch power; the DRC deck ran
on 103 of the die's 513 windows; the exceptions listed with a reason
(``rst_n``, ``scan_mode``, ``scan_en``) are not verified by the command.
Clock slew at TT is 55.6 ps against the 60 ps limit (at the clk_quarter
divider flop), the smallest margin of the clock checks.
