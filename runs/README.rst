.. =============================================================================
.. README.rst  Table of layout and synthesis runs
.. =============================================================================

======
Runs
======

Every run that decided something is listed below, with the commit it was
built from. Timing is at SS for setup and FF for hold, with the
specification's uncertainty and 5% derates. Before a clock tree exists the
clocks are ideal and wires are estimated from placement.

======== ========== ================== ======== ======== ======== ========== ===== ========================
Run      Commit     Stage reached      WNS ps   TNS ps   Hold ps  Overflow   DRC   Area, cells
======== ========== ================== ======== ======== ======== ========== ===== ========================
syn-e8   836c562    synthesis          met      0                                  32,146 um2, 80,904 cells
place-e8 836c562    detailed placement +35.8    0        +8.6     0.0958 gp         70%, 87,988 cells
syn-e7   55139e0    synthesis          met      0                                  30,630 um2, 73,426 cells
place-e7 42fab5d    detailed placement +38.5    0        +14.6    0.0961 gp         70%, 79,818 cells
route60  fc886c6    ECO, GDS           +29.9    0        +5.0     47 (27)    0     70.2%, 101,329 cells
route63a 1b7fdad    clock tree         +20.5    0        +4.5     91                stopped at global route
route63b 1b7fdad    route, GDS         +29.4    0        +5.9     30 (54)    0     73.2%, 100,440 cells
syn-sel  081362b    synthesis          met      0                                  30,611 um2, 73,704 cells
route63c 2626a78    ECO, GDS           +40.0    0        +5.8     3 (3)      0     73.5%, 102,262 cells
route63d 2626a78    route              +19.0    0        +5.2     46 (52)          taken back
route63e 2626a78    clock tree                                                     stopped, trees late
route63f 63265de    ECO, GDS           +40.5    0        +5.8     15 (24)    0     73.3%, 102,183 cells
route63g 63265de    route                                         18 (20)          taken back
route63h eb7674f    route              +35.0    0        -113.7   13 (13)    0     taken back
route63i eb7674f    route              +12.8    0        +3.8     21 (23)    0     taken back
route63j eb7674f    ECO, GDS           +40.0    0        +5.9     14 (14)    0     72.0%, 97,555 cells
route63k eb7674f    global route                                  35 (40)          stopped
route63l 23487ed    ECO, GDS           +50.8    0        +4.7     12 (13)    0     71.2%, 90,282 cells
route63m 3218ef0    ECO, GDS           +52.0    0        +4.8     17 (14)    0     taken back, scan tails
route63n 3218ef0    ECO, GDS           +52.0    0        +4.8     17 (14)    0     taken back, scan tails
route63o 3218ef0    ECO, GDS           +40.4    0        +6.1     21 (21)    0     70.8%, 87,416 cells
route63p 82c91a1    ECO, GDS           +40.4    0        +6.1     21 (21)    0     70.8%, 87,515 cells
route63q 82c91a1    ECO, GDS           +40.4    0        +6.1     21 (21)    0     70.8%, 87,684 cells
fbc8-r1  caf9ac8    ECO, GDS           +40.1    0        +5.1     1 (4)      0     71.2%, 96,915 cells
fbc8-r2  98b0bc9    ECO, GDS           +41.7    0        +3.9     1 (2)      0     71.0%, 95,275 cells
fbc8-r5  c3c8787    ECO, GDS           +41.7    0        +3.9     1 (2)      0     95,913 cells
fbc8-r7  c3c8787    ECO, GDS           +39.4    0        +6.7     5 (5)      0     95,833 cells
fbc8-r8  0052588    ECO, GDS           +39.3    0        +7.0     1 (3)      0     70.7%, 96,103 cells
g1250-r1 1a30bcb    ECO, GDS           +19.6    0        +7.1     3 (6)      0     71.3%, 96,450 cells
g1250-r2 130d0cb    ECO, GDS           +20.0    0        +6.7     5 (5)      0     71.3%, scan chain 3 inverted
g1250-r3 770fbca    ECO, GDS           +20.0    0        +6.9     6 (4)      0     71.2%, 96,235 cells
g1250-r4 ed9e2bc    ECO, GDS           +20.6    0        +6.8     2 (5)      0     71.4%, 98,120 cells
g1250-r5 6c0225c    ECO, GDS           +19.9    0        +7.1     3 (6)      0     98,087 cells
g1250-r6 5764e53    ECO, GDS           +19.9    0        +7.1     3 (6)      0     98,087 cells
g1250-r7 13c6cb0    ECO, GDS           +19.9    0        +7.1     3 (6)      0     98,089 cells
eco2-r3  13c6cb0    ECO 2, GDS         +19.9    0        +7.1     base's     0     98,089 cells, 4 spares used
eco2-r4  53d03b8    ECO 2, GDS         +19.9    0        +7.1     base's     0     98,089 cells, 5 spares used
======== ========== ================== ======== ======== ======== ========== ===== ========================

Runs g1250-r1 to g1250-r3 are the speed grade fbc8_1250 at 800 ps, on
fbc8's netlist and floorplan, and their record is ``fbc8_1250.rst``. Runs
g1250-r4 to g1250-r7 are the grade's base with spare cells of release 2.2,
and eco2-r3 and eco2-r4 ECO 2 on it; their record, with the trial runs
eco2-t1 to eco2-t8 and the sign-off runs, is ``eco2.rst``.

The sign-off command's function checks were run on commit 55139e0 as run
mut-e7: lines 100% (606 of 606), branches 98.7% (310 of 314), mutants 27 of
30 over all modules and 19 of 20 in control logic. The survivors are a stuck
``prev_valid`` and an inverted ``set_free`` in the input port's pacing, bit 0
of T3 stuck at 0 in one engine, and an inverted row-3 compare in an engine's
band-last tag. Each is to get a better test.

WNS and hold are the clk_core figures, which bind. Overflow is the global
placement's final overflow (gp) for the placement runs, and for the routed
runs the gcell edges over capacity at the first global route, with the count
after repair in parentheses. Cell counts leave out taps, fill and macros.
route63b to route63k carry uncommitted trials of the changes that the
following commit made, and their record is ``route63.rst``. route63l to
route63q are the runs of release 1.1, each an uncommitted trial of the
commit named (route63m and route63n of an earlier form of it that rewired
the chain tails wrongly), and their record, with the hold cells of each, is
``hold_account.rst``. route63d and
route63e give the clock tree stage's timing, and route63h and route63i the
route stage's, before the ECO stage's hold repair.

The sign-off command's function checks were run again on commit 081362b as
run mut-sel: lines 100% (605 of 605), branches 98.7% (310 of 314), mutants
30 of 30 over all modules and 18 of 20 in control logic. The two survivors
are the inverted row-3 compare of an engine's band-last tag, as before, and
the packer's choose step inverted as the load condition of ``send_a`` and
``send_b``. The second changes nothing at the ports: every pair transfer
falls on ``quarter_phase`` 0 or 2 (the fixed phase of the ``clk_half`` start,
the 70-cycle pair latency and the locked dividers), so ``pair_valid`` never
changes on the edge before the choose step, and the selects that the mutant
loads on the other steps are never sampled, because the group register
loads only on the group step. A probe over 210 seeded bench runs counted
343,092 group steps with no difference in the selects.

The other survivor inverts the compare ``bus_index == 2'd3`` of the band-last
tag, so that ``band_last_late`` loads on the row captures of rows 0 to 2
instead of row 3. With ``scan_en`` low, ``cfg_band_last`` loads only on a
pair start. The distributor gives an engine its rows 1 to 3 at 16, 32 and 48
core edges after row 0, the next row 0 comes 64 or more edges later, and the
pair transfer falls 69 edges after row 0. At a transfer the mutant's last
load is therefore row 2 of the same pair, or the next pair's row 0, which
samples ``cfg_band_last`` before the same edge replaces it. Both registers
are equal on every transfer edge, and ``pair_band_last`` loads only there.
They differ only between rows 1 and 3 of a pair whose tag changes, where
nothing reads ``band_last_late``.

The probe ``make probe-band-last`` (``tests/probes/band_last``) shadows the
mutant's registers in all seven engines. Over 125 runs (the 11 bench runs,
97 seeded bench runs of eight tests and 17 runs of the system testbench with
random pace and ready) it counted 152,312 transfers and 402,455 engine
cycles in which ``band_last_late`` differed, with no difference at a
transfer, in ``pair_band_last`` or at the packer's select. With the shadow
switched to the whole load condition inverted, the probe failed on 5,733
differing loads. ``make probe-band-last-ports`` found the port traces of a
mutated copy equal to the RTL's in all 125 runs, while the whole condition
inverted changed them. The row-3 compare is logic without function in the
functional mode, since any row capture would do. Only a ``scan_en`` pulse
during functional operation makes it visible at the ports
(``make probe-band-last-scan-en``), and the specification does not allow
that, because capture is not a signed-off mode. The RTL is not changed in
release 1.1. Neither survivor can be caught by a test at the ports.

The RTL was frozen at commit 081362b, the last change that a run called for
(``route63.rst``). No later commit touches ``rtl/``. The RTL change of release
1.2 is the patch ``eco/eco1.patch``, applied to a copy of the tree.

The whole sign-off runs are listed below.

======== ========== ============ ===========================================
Run      Commit     Layout       Verdict
======== ========== ============ ===========================================
full1    fc886c6    route60      28 passed, ``record`` failed (no row yet)
full2    63265de    route63f     28 passed, ``record`` failed (stale pending row); figures recorded
full3    bbb3324    route63f     SIGNOFF PASS, 29 passed
full4    bcffbc5    route63j     SIGNOFF PASS, 27 passed, from a clean checkout; release 1.0
full5    2c0ff5a    route63q     SIGNOFF PASS, 28 passed, from a clean checkout; release 1.1
full6    a653bab    route63q,    SIGNOFF PASS for both configurations; release 1.2
                    eco1
full7    f3b8e47    route63q,    SIGNOFF PASS for all three configurations, from an
                    eco1,        empty build folder in 144 minutes; release 2.0
                    fbc8-r8
full8    a2ed897    route63q,    SIGNOFF PASS for all four configurations, from an
                    eco1,        empty build folder in 204 minutes; release 2.1
                    fbc8-r8,
                    g1250-r3
full9    0fdd899    the same     SIGNOFF PASS for all four configurations, from an
                                 empty build folder in 172 minutes, after the
                                 ECO stage's procedures were shared
full10   842541e    the same,    SIGNOFF PASS for all five configurations, from an
                                 empty build folder in 270 minutes; release 2.2
                    g1250-r7,
                    eco2-r4
full11   64e7fe2    the same     SIGNOFF PASS for all five configurations, from an
                                 empty build folder in 257 minutes, after the
                                 checks were masked by ``scan_mode``
======== ========== ============ ===========================================

The records are:

* ``sizing.rst``, the first synthesis and placement and the choice of
  ENGINES
* ``cts_trial.rst``, the trial clock tree against the clock budget
* ``signoff_full1.rst``, the first routed layout and whole sign-off run
* ``route63.rst``, routing from the 63% start and the last RTL change
* ``signoff_full2.rst``, the whole sign-off runs on the 63% layout
* ``signoff_full4.rst``, ``make signoff`` from a clean checkout, release 1.0
* ``divider.rst``, the divider phase and band latency simulation of run full4
* ``hold_account.rst``, the hold cells of release 1.0 by cause, and their
  removal in release 1.1
* ``signoff_full5.rst``, ``make signoff`` from a clean checkout, release 1.1
* ``eco1.rst``, ECO 1 and its sign-off in run full6, release 1.2
* ``fbc8.rst``, the derivative fbc8, its layout runs and run full7, release 2.0
* ``fbc8_1250.rst``, the speed grade fbc8_1250, its timing plan, layout
  runs and runs full8 and full9, release 2.1
* ``eco2.rst``, the spare cells of the grade's base and ECO 2 on it, their
  runs and sign-off runs, release 2.2

The fbc8 runs are the eight-engine derivative of release 2.0, each in its
own build folder, and their record is ``fbc8.rst``. The commit named holds
the scripts and settings that the run used, which were committed after the
run, and fbc8-r8 is the signed-off layout. fbc8-r5 and fbc8-r7 each carry
one part of commit c3c8787. Runs fbc8-r3, fbc8-r4
and fbc8-r6 were taken back and are described in ``fbc8.rst``.
