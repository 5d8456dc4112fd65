.. =============================================================================
.. releases.rst  Hagondange-FBC releases, targets and goals
.. =============================================================================

==========================
Hagondange-FBC releases
==========================

Hagondange-FBC has six releases, each a commit of the project signed off by
``make signoff``. Release 1.1 is the block ``fbc``, release 1.2 its ECO 1
(``fbc_eco1``), release 2.0 the eight-engine derivative ``fbc8`` and release
2.1 its speed grade ``fbc8_1250``. Release 1.1 keeps the RTL of release 1.0.
Release 2.2 adds spare cells to the speed grade's base and makes ECO 2 on it
as a metal-only change, and release 2.1's layout rebuilds at its own commit.

In the tables below, figures marked "sign-off" are the sign-off command's,
"flow" marks the flow's report of the same layout, and the others come from
the project's own checks (``make checks``, ``checks/README.rst``). The own
checks measure insertion over registers, SRAMs and clock gates. The skew
within a domain of releases 1.0 to 2.1 left out the 15 divider registers,
which are ``clk_core`` registers on their own taps ahead of the tree. With
them, ``clk_core``'s skew misses the 60 ps limit in every release, at 216.5
to 246.0 ps at SS in run full10, and the tables give the tree's figure
(design review, row S2).

1 Release 2.2
=============

Release 2.2 puts 82 groups of spare cells into the speed grade's layout, a
new base revision that needs every mask, and makes ECO 2 on that base as a
metal-only change: a configuration packet with P = 0 keeps the stripe
width (specification, section 15). The base keeps the grade's name,
netlist, floorplan and goals, and release 2.1's layout rebuilds at its own
commit (a2ed897). The base was signed off by run g1250-s7 on its layout
g1250-r7 (commit 13c6cb0) and ECO 2 by run eco2-s2 on its layout eco2-r4
(commit 53d03b8). Their figures are listed below, from sign-off unless
marked.

=================================== ======================== ================ ================
Target                              Limit                    base, g1250-s7   ECO 2, eco2-s2
=================================== ======================== ================ ================
Setup at SS, function mode          +15 ps (goal)            +24.6 ps         +24.6 ps
Hold at FF, both modes              +1 ps (goal)             +4.7 ps          +4.7 ps
Power, bench workload, TT           92 mW (goal)             90.30 mW         90.30 mW
Static IR drop                      3%                       2.23%            2.23%
Cells                               176,000                  98,089           98,089
SLVT share (own check)              35%                      12.3%            12.3%
Crossing skew, SS and FF (own)      60 ps                    41.9, 29.0 ps    41.9, 29.0 ps
clk_core insertion at SS (own)      380 ps                   347.1 ps         347.1 ps
Cells added, removed, moved,        none (goal)                               0, 0, 0, 0
resized
Nets rerouted                       14 (goal)                                 14
=================================== ======================== ================ ================

The run record is ``runs/eco2.rst``, and the review rows are those of the
design review, section 7.

Release 2.2 is commit 842541e, signed off by run full10. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone beside the lock folder, with an
empty build folder, and ended with exit 0 after 270 minutes (16,223 s). It
built release 1.1, ECO 1, fbc8, the grade's base and ECO 2 from the sources
and passed every own script on each. The verdicts were ``SIGNOFF PASS fbc: 28 passed``, ``SIGNOFF PASS fbc_eco1: 29 passed``, ``SIGNOFF PASS fbc8: 28 passed``, ``SIGNOFF PASS fbc8_1250: 28 passed`` and ``SIGNOFF PASS fbc8_1250_eco2: 29 passed``
(``runs/excerpts/signoff_full10.txt``). The final DEFs and the synthesized
netlists are byte for byte those of a build of commit 60bd0ef, before the
RTL's assertions were masked in shift mode (final DEFs ``fa9a3f64...``,
``01939859...``, ``a380ddb1...``, ``186b026c...`` and ``f050eb67...``).
The commit also holds the shift-mode bench, the skew within ``clk_core``
over every register, a listed miss of 216.5 to 246.0 ps at SS
(``runs/excerpts/crossing_skew_full10.txt``), and the floorplan check and
route gate held to fixed figures and to their pending rows (design review,
section 8).

Run full11 repeated the release run on commit 64e7fe2, after the RTL's checks
were masked by ``scan_mode`` and the shift-mode bench gained scan tests with
capture cycles (design review, row S5). It ended with exit 0 after 257
minutes (15,449 s), with a CI run beside it for its first 30 minutes, and
gave the same five verdicts with every own script passing
(``runs/excerpts/signoff_full11.txt``). Synthesis read the RTL without the
engine's ``scan_mode`` port (``tools/README.rst``, section 2), and the four
netlists, the five final DEFs and the skew figures are those of run full10.
The equivalence checks of the final netlists of ECO 1, fbc8, the grade and
ECO 2 against the RTL passed, and that of release 1.1 passed in the landing
test of the same commit. ``runs/signoff.csv`` came out unchanged.

2 Release 2.1
=============

Release 2.1 is the speed grade ``fbc8_1250``, the derivative ``fbc8`` of
release 2.0 closed at a ``clk_core`` period of 800 ps (1.25 GHz, ``clk_half``
1,600 ps, ``clk_quarter`` 3,200 ps), which gives 10.0 Gpixel/s
(specification, section 14). It keeps fbc8's RTL, bench, synthesized
netlist, outline, macros, pins, fences and power grid. The functional SDC
takes its clock figures from ``FBC_CORE_PERIOD`` and
``FBC_CORE_SETUP_UNCERTAINTY``, which the grade's modes
(``signoff/fbc8_1250.modes.toml``) and layout settings
(``flow/fbc8_1250.mk`` on top of ``flow/fbc8.mk``) set to 800 and 24 ps.
The other configurations take the defaults. At commit 770fbca the final
DEFs of release 1.1 and fbc8 rebuilt byte for byte in an empty build folder
(sha256 ``fa9a3f64...`` and ``a380ddb1...``), and ECO 1 signed off again
with its recorded figures in run eco1-s7
(``runs/excerpts/signoff_eco1_grade.txt``). The grade is built by ``make
fbc8_1250-build`` in ``build/fbc8_1250`` and signed off by
``signoff/fbc8_1250.toml``. Its review cases are listed in
``doc/design_review.rst``, section 6.

The picture below shows the cells of the grade's routed layout of run
g1250-r3 by threshold flavour (SLVT orange, LVT yellow, RVT green), without
fill, decaps and taps. The SLVT cells stand in dense clusters in the engine
regions and beside the packer in the east, with LVT cells around them. The
input strip, the cells between the line buffer's SRAMs and the output port
are RVT.

.. image:: images/fbc8_1250_vt.png
   :width: 700

Release 2.1 is commit a2ed897, signed off by run full8. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone beside the lock folder, with an
empty build folder, and ended with exit 0 after 204 minutes (12,268 s). It
built release 1.1, ECO 1, fbc8 and fbc8_1250 from the sources and passed
every own script on each, the hand-off SDC comparison on all four sets of
views included. The verdicts were ``SIGNOFF PASS fbc: 28 passed``,
``SIGNOFF PASS fbc_eco1: 29 passed``, ``SIGNOFF PASS fbc8: 28 passed`` and
``SIGNOFF PASS fbc8_1250: 28 passed``, each with ``lock``
(``runs/excerpts/signoff_full8.txt``, ``runs/fbc8_1250.rst``, section 7).
Its final DEFs are byte for byte those of release 1.1, fbc8 and run
g1250-r3.

Run full9 repeated it on commit 0fdd899, after the ECO stage's script, the
Makefile and the landing script were tidied. It ended with exit 0 after
172 minutes (10,335 s), with the same four verdicts, every own script
passing, the same final DEFs and ``runs/signoff.csv`` unchanged
(``runs/excerpts/signoff_full9.txt``, ``runs/fbc8_1250.rst``, section 8).

The grade's layout of run g1250-r3 was first built from commit 770fbca and
signed off by run g1250-s3, ``signoff run signoff/fbc8_1250.toml --record``
at commit b81f611, with ``SIGNOFF PASS fbc8_1250: 28 passed``
(``runs/excerpts/signoff_fbc8_1250_s3.txt``). Run full8 gave the same
figures. The table below gives each target of the specification against
the grade's figure. "Sign-off" marks the figures of run g1250-s3, "flow" the
flow's report of run g1250-r3, and the rest are the project's own checks of
the same layout (``make fbc8_1250-own-checks``).

=================================== ======================== ================================ =======
Target                              Limit                    fbc8_1250, run g1250-r3          Status
=================================== ======================== ================================ =======
Cells                               at most 176,000          96,235 final (sign-off)          met
Setup at SS, both modes             0 ps                     +23.4 ps (sign-off)              met
Hold at SS, TT and FF, both modes   0 ps                     +5.3 ps at FF (sign-off)         met
Loop stage 1 and 2 setup            one core period each     +20.0 and +29.8 ps (flow)        met
Crossing skew at SS and FF          60 ps                    43.6 ps at SS, 32.4 at FF        met
Skew within a domain                60 ps                    24.6 ps (clk_core at SS)         see note
clk_core insertion                  380 ps                   354.4 ps at SS                   met
Divided clock insertion             450 ps                   383.1 ps at SS                   met
SLVT share                          35%                      11.9%                            met
Engines                             exactly 8                8 (sign-off)                     met
Throughput                          1.249 Gpixel/s an engine 1.25 (10.0 in all, sign-off)     met
Band latency at 8 engines           204 clk_quarter cycles   161 on every run (sign-off)      met
Outline                             fbc8's die and fences    271.296 x 194.400 um, 62.99%     met
Die area (outline goal)             52,750 um2               52,739.9 um2 (sign-off)          met
Region density at global placement  65%                      64.0% (engine 7)                 met
Global route overflow               none                     6 edges, 4 after repair          open
Static IR drop                      3% per rail              1.62% (11.3 mV) (sign-off)       met
DRC, LVS, routing                   clean                    passed (sign-off)                met
Coverage                            90% lines and branches   100% and 98.7% (sign-off)        met
Mutants                             85% all, 70% control     30 of 30, 17 of 20 (sign-off)    met
=================================== ======================== ================================ =======

The floorplan check holds the grade's die, macros, pins and fences to fbc8's
placed layout (``make fbc8_1250-check-floorplan-fbc8``), and fails on a copy
whose die is 1.08 um wider. The final netlist is proved equal to fbc8's RTL,
all 16 chains of the final netlist shift, the hold account counts 3,135 hold
cells, and every hand-off SDC of ``build/fbc8_1250/views`` times as its
committed SDC at SS, TT and FF in both modes.

The goals of ``signoff/fbc8_1250.toml`` beyond the locked limits, and the
hold account's bound, were committed with their reasons before the first
sign-off run. They are listed below against run g1250-s3.

=================================== ======================== ================ =======
Goal                                Bound                    g1250-s3         Status
=================================== ======================== ================ =======
Setup at SS, function mode          at least +15 ps          +23.4 ps         met
Setup at SS, shift mode             at least +15 ps          +3,914.4 ps      met
Hold at FF, both modes              at least +1 ps           +5.3 ps          met
Power, TT, bench workload           at most 92.0 mW          89.95 mW         met
Hold cells (hold account)           at most 5,300            3,135            met
Die area                            at most 52,750 um2       52,739.9 um2     met
=================================== ======================== ================ =======

The items that stay open for release 2.1 are listed below.

* The grade's global route leaves 6 gcell edges one track over at its first
  global route and 4 after the route stage's repair, at the gather channel's
  east end where the packer meets engines 6 and 7 (``signoff/pending``,
  ``fbc8_1250-flow-route_overflow``). The detailed route closes them. The
  grade keeps fbc8's floorplan by requirement, so fbc8's floorplan remedies
  are not open to it.
* The flow's design window for ``clk_core`` (350 to 380 ps with the 5%
  derate) is passed by 3.0 ps at its top by engine 7's gated registers
  (``fbc8_1250-flow-latency``), whose leaf buffers are already SLVT. The
  specification's ceiling of 380 ps holds at 354.4 ps, and sign-off's clock
  checks pass.
* At FF, 16 SRAM write-data inputs of the output buffer keep 13.1 to 16 ps
  of hold in the flow's extraction, under the 30 ps that the SRAM delay-cell
  rule aims at, where the routing after the ECO's repair moved them
  (``runs/excerpts/sram_inputs_fbc8_1250.txt``). Sign-off reads +5.3 ps of
  hold over the whole block.
* Control mutants are 17 of 20, as for fbc8 (``runs/mutants_fbc8.rst``).
* CI now rebuilds the grade's layout, in 25.2 minutes on an idle machine
  (section 6). The landing CI of commit e4f98c7, without the grade's layout,
  reported 1,860 s where a clean run here took 1,356 s, so on that machine
  the grade's layout may take CI past its 30-minute aim.

For release 2.1, CI adds the speed grade's tree (``make fbc8_1250-tree``)
and the sign-off command's lock, design and bench checks on it, at 0.8 ns.
From commit f301f9f, the grade's layout to the final stage, its routed-stage
gate and the early sign-off on its final DEF run beside fbc8's, on their own
four threads (eight for the detailed route), on fbc8's netlist as it
stands. The grade's floorplan check against fbc8, SRAM input report, own
scripts, views and sign-off run stay in ``make signoff``.

3 Release 2.0
=============

Release 2.0 is the derivative ``fbc8``, the block of release 1.2 at
``ENGINES = 8``, one pixel per engine per core cycle, 8.89 Gpixel/s at
1.11 GHz (specification, section 13). Its tree is release 1.1's sources with
``eco/eco1.patch`` and ``eco/fbc8.patch``, which sets ``ENGINES = 8`` in the
package and nothing else, built by ``make fbc8-tree`` in ``build/fbc8``. It
has an outline of its own, 271.296 x 194.400 um, its own floorplan (engines
placed by gather group) and its own sign-off configuration,
``signoff/fbc8.toml``. Releases 1.1 and 1.2 rebuild from the same checkout
as before. Release 1.1's final DEF, rebuilt after each change of a shared
script, is byte for byte that of commit c22a531. The derivative's review
cases are listed in ``doc/design_review.rst``, section 5.

The picture below shows the routed derivative of run fbc8-r8, cells by
unit, fences, SRAMs and the M5 to M7 straps. Engines 0 to 3 are in the two
west columns of the middle region and engines 4 to 7 in its east column and
the east pair. The distributor sits between the line buffer's macro rows,
and the gather channel has its spare rows.

.. image:: images/fbc8_routed.png
   :width: 700

Release 2.0 is commit f3b8e47, signed off by run full7. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone beside the lock folder, with an
empty build folder, and ended with exit 0 after 144 minutes (8,636 s). It
built release 1.1, ECO 1 and fbc8 from the sources, passed every own script
on each, and gave ``SIGNOFF PASS fbc: 28 passed``, ``SIGNOFF PASS fbc_eco1:
29 passed`` and ``SIGNOFF PASS fbc8: 28 passed``, each with ``lock``
(``runs/excerpts/signoff_full7.txt``, ``runs/fbc8.rst``, section 6). The
sign-off runs took 88.5 of the 144 minutes. Its final DEFs are byte for byte
those of commit c22a531 (release 1.1) and of run fbc8-r8, the hold accounts
gave 3,740, 3,749 and 4,219 cells, and the recorded figures in
``runs/signoff.csv`` came out unchanged.

The layout of run fbc8-r8 was first built from commit 0052588 (the layout
scripts of that commit, ``runs/fbc8.rst``) and signed off by run fbc8-s3,
``signoff run signoff/fbc8.toml --record``, with ``SIGNOFF PASS fbc8: 28
passed`` (``runs/excerpts/signoff_fbc8.txt``). The table below gives each
target of the specification against the derivative's figure, the same in
runs fbc8-s3 and full7.

=================================== ======================== ================================ =======
Target                              Limit                    fbc8, run fbc8-r8                Status
=================================== ======================== ================================ =======
Placed cells                        about 88,000             88,620 at placement              met
Cells                               at most 176,000          96,103 final                     met
Setup at SS, both modes             0 ps                     +42.7 ps (sign-off)              met
Hold at SS, TT and FF, both modes   0 ps                     +5.1 ps (sign-off)               met
Loop stage 1 and 2 setup            one core period each     +39.8 and +55.8 ps (flow)        met
Crossing skew at SS and FF          60 ps                    38.7 ps at SS, 33.4 at FF        met
Skew within a domain                60 ps                    20.3 ps (clk_half at SS)         see note
clk_core insertion                  380 ps                   347.9 ps at SS                   met
Divided clock insertion             450 ps                   373.8 ps at SS                   met
SLVT share                          35%                      8.2%                             met
Engines                             exactly 8                8 (sign-off)                     met
Throughput                          1.11 Gpixel/s per engine 1.111 (8.889 in all, sign-off)   met
Band latency at 8 engines           204 clk_quarter cycles   161 on every run (sign-off)      met
Outline                             1.4:1, 63% at start      1.396, 62.99%                    met
Die area (outline goal)             52,750 um2               52,739.9 um2 (sign-off)          met
Region density at global placement  65%                      63.9% (engine 7)                 met
Global route overflow               none                     1 edge, 3 after repair           open
Static IR drop                      3% per rail              1.87% (13.1 mV) (sign-off)       met
DRC, LVS, routing                   clean                    passed (sign-off)                met
Coverage                            90% lines and branches   100% and 98.7% (sign-off)        met
Mutants                             85% all, 70% control     30 of 30, 17 of 20 (sign-off)    met
=================================== ======================== ================================ =======

The goals of ``signoff/fbc8.toml`` beyond the locked limits were committed,
each with its reason, before the runs that judged them, and are listed
below.

=================================== ======================== ================ =======
Goal                                Bound                    fbc8-r8          Status
=================================== ======================== ================ =======
Setup at SS, function mode          at least +35 ps          +42.7 ps         met
Setup at SS, shift mode             at least +35 ps          +4,066.7 ps      met
Hold at FF, both modes              at least +1 ps           +5.1 ps          met
Power, TT, bench workload           at most 80.0 mW          78.98 mW         met
Hold cells (hold account)           at most 4,730            4,219            met
Die area                            at most 52,750 um2       52,739.9 um2     met
=================================== ======================== ================ =======

Reading run full7's log showed that the hold account's bad run, in the
release, ECO 1 and fbc8 alike, had stopped on a file that it did not copy,
and took that stop for the failure that it expects. It had done so since
release 1.1, in CI too, so until then the account was never seen to fail on
its planted cell. Commit 199d361 copies every input and passes only on the
planted cell's failure. Made again on run full7's build, all three bad runs
failed on their planted cell (``runs/fbc8.rst``, section 6). The accounts
and their figures are unchanged.

The items that stay open for release 2.0 are listed below.

* The derivative's global route leaves 1 gcell edge over at its first
  global route and 3 after the route stage's repair (``signoff/pending``,
  ``fbc8-flow-route_overflow``), two at the north-west corner where the
  input strip's top cells drive the line buffer over the macros on M6, and
  one at the gather channel's west end. The detailed route closes them.
  Three floorplan attempts gave 20, 95 and 3 edges at the trial global route
  (``runs/fbc8.rst``, section 3).
* Control mutants are 17 of 20, one short of release 1.1's 18 of 20. The
  third survivor removes the reset of engine 7's ``stage_last`` tags, which
  no port can see (``runs/mutants_fbc8.rst``). The locked bench can't take a
  new test, and the probe ``make probe-stage-reset`` shows the ports equal
  over 89 runs.
* The SRAM views are typical-only, as in the release. The derivative's
  hand-off SDCs time as its committed SDCs in both modes at SS, TT and FF,
  every path group and all 2,136 port slacks within 0.1 ps (``make
  fbc8-views-sdc-compare``, ``runs/excerpts/views_sdc_compare_fbc8.txt``).

For release 2.0, CI adds the derivative's tree, the tree step's failure on a
patch that touches the bench, the sign-off command's lock, design and bench
checks on the copy, and its synthesis. The derivative's layout to its final
stage, its routed-stage gate and the early sign-off on its final DEF then
run beside the release's steps, each layout on its own four threads (eight
for the detailed route), and so do the release's mutants. The ECO 1 cones
and its clock fault run moved to ``make signoff``, where the ECO stage needs
them anyway. The derivative's coverage and mutants, its own scripts, views
and sign-off run stay in ``make signoff``.

4 Release 1.2
=============

Release 1.2 is ECO 1 on the routed database of release 1.1. Header bit 1
(FF) is set in tile 0 of the first band that starts after a packet with FS,
so the memory write port finds a frame's first tile without counting bands
(specification, sections 3.6 and 4). Release 1.1 sent 0 in that bit. The
RTL, model and bench changes are ``eco/eco1.patch``, applied to a copy of
the tree in ``build/eco1``, and the layout change is the scripted stage
``flow/eco1.tcl`` on the release's final database (``runs/eco1.rst``). The
release 1.1 base has no spare cells, so this is a base-layer ECO. Its
review cases are listed in ``doc/design_review.rst``, section 4.

Release 1.2 is commit a653bab, signed off by run full6, ``make signoff
SIGNOFF_ARGS=--record`` in a clone of that commit beside the lock folder
(``runs/eco1.rst``, section 4). It gave ``SIGNOFF PASS`` for release 1.1
with ``signoff/fbc.toml`` and for ECO 1 with ``signoff/fbc_eco1.toml``, and
every own script passed on both layouts. The verdicts were ``SIGNOFF PASS
fbc: 28 passed`` with the figures of run full5, and ``SIGNOFF PASS
fbc_eco1: 29 passed``, with ``frozen`` among them
(``runs/excerpts/signoff_full6.txt``). ``runs/signoff.csv`` holds the
figures of both configurations. The build folder of that run already held
the release stages of the same clone's run at commit ff304ec, which had
started empty, so the release stages were found current by their hashes.

ECO 1 meets every target of release 1.1 on its own layout, with the same
setup and hold slack, 87,784 cells, 75.85 mW and a ``clk_core`` skew of
22.8 ps. The goals of ``signoff/fbc_eco1.toml`` were written from the trial
resynthesis before the stage ran, and are listed below against the run.

=================================== ======================== ========================================== =======
Goal                                Bound                    ECO 1, run full6                           Status
=================================== ======================== ========================================== =======
Cells added for the logic           at most 141 (85 + 56)    101 (85, 8 buffers, 10 hold cells)         met
Release cells moved                 0                        0                                          met
Release cells removed               at most 7                1 (a hold cell left dead)                  met
Release cells resized               at most 20               0                                          met
Setup at SS, function mode          at least +40 ps          +45.9 ps                                   met
Setup at SS, shift mode             at least +40 ps          +3,768.2 ps                                met
Hold at FF, both modes              at least +4 ps           +5.2 ps                                    met
Power, TT, bench workload           at most 75.92 mW         75.85 mW                                   met
=================================== ======================== ========================================== =======

Every own script of release 1.1 also runs on the ECO's netlist and layout
(``make eco1-own-checks``). These are scan shift through all 16 chains,
four-state reset, divider phase and band latency, clock and layout checks
with the crossing-skew report, the hold account and its bad run, the
flat-netlist check, the routed-stage gate, equivalence of the ECO netlist
to the patched RTL, and the clock fault run, in which one new flop moved to
another clock gate stops the stage. The views that changed are listed in
``doc/integration.rst``, section 8.

For ECO 1, CI adds the patched copy (``make eco1-tree``), the sign-off
command's lock, design and bench checks on it, the cones of the trial
resynthesis and the clock fault run of the ECO stage. The ECO stage itself,
its views, its own scripts and its sign-off run stay in ``make signoff``,
because the stage and its views take about 15 minutes, its own scripts 13
and its sign-off run about 40 (run full6), against a CI run that already
takes 25 of its 30-minute aim.

5 Release 1.1
=============

Release 1.1 of the block is commit 2c0ff5a, signed off by run full5,
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the lock
folder. It gave ``SIGNOFF PASS fbc: 28 passed``, with ``lock``, in both
modes at the SS, TT and FF corners (``runs/excerpts/signoff_full5.txt``),
after ``make signoff`` had built everything from a clean checkout and passed
every own script, the hold account among them. The ``record`` check wrote
the run's 24 figures to ``runs/signoff.csv``. The RTL, outline, macros,
pins, power grid, 16 chains, locked limits and testbench are those of
release 1.0.

The picture below shows the routed block of run full5 (commit 2c0ff5a), with
the cells coloured by unit, the fences, the twelve SRAMs and the M5 to M7
straps, and no signal wires. The input port and the line buffer's eight
SRAMs are in the west, then the distributor's column and the seven engines
around the gather channel in the middle, and the packer, output buffer and
output port in the east.

.. image:: images/fbc_routed.png
   :width: 700

The table below gives each target of the specification against the result
of run full5.

=================================== ======================== ================================ =======
Target                              Limit                    Measured in run full5            Status
=================================== ======================== ================================ =======
Placed cells                        about 81,000             82,181 at placement              met
Setup at SS, both modes             0 ps                     +45.9 ps (sign-off)              met
Hold at SS, TT and FF, both modes   0 ps                     +5.2 ps (sign-off)               met
Loop stage 1 and 2 setup            one core period each     +41.7 and +89.2 ps (flow)        met
Crossing skew at SS and FF          60 ps                    33.1 ps at FF                    met
Skew within a domain                60 ps                    22.0 ps (clk_core at SS)         see note
clk_core insertion                  380 ps                   350.0 ps at SS                   met
Divided clock insertion             450 ps                   370.5 ps at SS                   met
SLVT share                          35%                      8.3%                             met
Throughput                          1.11 Gpixel/s per engine 1.126 (7.879 at 7 engines)       met
Band latency at 7 engines           222 clk_quarter cycles   178                              met
Latency spread across runs          0                        0                                met
Outline                             1.4:1, 63% at start      1.397, 63.00%                    met
Die area (outline goal)             50,200 um2               50,172.8 um2 (sign-off)          met
Region density at global placement  65%                      64.7%                            met
Global route overflow               none                     21 edges, one track each         open
Static IR drop                      3% per rail              1.45% (VSS, sign-off)            met
DRC, LVS, routing                   clean                    passed (sign-off)                met
Coverage                            90% lines and branches   100% and 98.7% (sign-off)        met
Mutants                             85% all, 70% control     30 of 30, 18 of 20 (sign-off)    met
=================================== ======================== ================================ =======

The placed-cell figure counts the cells of the placement stage without taps
and macros. Clock trees, hold repair and the ECO stage bring the final
layout to 87,684 cells (sign-off), of which 3,740 are hold cells. The
flow's report, which counts registers and SRAMs only, gives 355.3 to
375.0 ps for ``clk_core`` and 375.3 to 397.3 ps for the divided clocks,
inside the design windows of 350 to 380 ps and 370 to 410 ps. The two
surviving control mutants are explained in ``runs/README.rst``. Neither can
be caught at the ports, and the inverted row-3 compare of an engine's
band-last tag is logic without function in the functional mode.

The crossing-skew report covers ``clk_core`` against each divided clock, as
the specification's limit does (``runs/excerpts/crossing_skew.txt``), and
also lists the data that the ``clk_half`` and ``clk_quarter`` registers
exchange directly.

Release 1.1 removes the causes of most hold cells
(``runs/hold_account.rst``). ``make hold-account`` classifies every hold
cell by the check that needs it. On release 1.0 it found 8,438 of the
13,280 cells on pins that meet the repair margin without them, ``clk_scan``
reaching the divided trees 40 to 55 ps after ``clk_core`` in shift mode,
and 17,536 scan hops that joined two clock leaves. Hold repair now pads
nothing beyond its margin, the ``clk_scan`` branches are balanced on the
shift mode at SS and FF, and each scan chain runs through one clock leaf
before the next. The ECO stage repairs hold to a margin set for the
sign-off timing, with a delay cell at each SRAM input that is short of it.
The goals of the release are met as listed below.

=================================== ======================== ================ ================ =======
Goal                                Bound                    Release 1.0      Release 1.1      Status
=================================== ======================== ================ ================ =======
Hold cells (hold account)           at most 6,640            13,280           3,740            met
Power, TT, bench workload           below 75.9 mW            75.92 mW         75.82 mW         met
Setup at SS, function mode          at least +40 ps          +46.4 ps         +45.9 ps         met
Setup at SS, shift mode             at least +40 ps          +3,799.7 ps      +3,776.3 ps      met
Hold at FF, both modes              at least +4 ps           +5.3 ps          +5.2 ps          met
=================================== ======================== ================ ================ =======

The power falls by only 0.10 mW, because the hold cells of release 1.0
took 0.26 mW in all (the sign-off command's instance power). The SRAMs
take 48.6 mW of the total.

One item of the project's own routed-stage gate stays open in
``signoff/pending``. The global route leaves 21 gcell edges one track over
(runs route63o to route63q, reproduced by full5), which the detailed route
closes with no violation. SRAM paths, power and IR drop rest on
typical-only SRAM views and are estimates. The notes that bound the
sign-off are listed in ``runs/signoff_full5.rst`` and
``doc/integration.rst``.

For release 1.1, CI adds the hold account and its bad run to the landing
test (section 6).

6 Release 1.0
=============

Release 1.0 of the block is commit bcffbc5, signed off by run full4 with
``SIGNOFF PASS fbc: 27 passed`` in both modes at the SS, TT and FF corners
(``runs/excerpts/signoff_full4.txt``). ``make signoff`` had built everything
from a clean checkout and passed every own script (scan shift through the
16 chains of the final netlist, four-state reset, divider phase and band
latency, clock and layout checks with the crossing-skew report, and the
flat-netlist check). Its figures were in ``runs/signoff.csv`` until release
1.1 recorded its own. The ``lock`` check had no lock folder beside the fresh
clone, and ``signoff lock`` passed in the project's own checkout at the same
commit.

One item of the project's own routed-stage gate stays open in
``signoff/pending``. The global route leaves 14 gcell edges one track over
(run route63j, reproduced by full4), which the detailed route closes with
no violation (``runs/route63.rst``, section 5). SRAM paths, power and IR
drop rest on typical-only SRAM views and are estimates. The notes that bound
the sign-off (a random comparison of one RTL point, a sampled DRC deck) are
listed in ``runs/signoff_full4.rst`` and ``doc/integration.rst``.

7 Landing test
==============

The landing checks are run by ``make test``, and CI runs the same through
``.ci/run``. They check the model, run the sign-off command's lock, design,
bench, coverage and mutant checks, synthesize the block, place it at full
size and hold the placement to the floorplan and scan targets. They then
build the clock trees, route and run the ECO stage at full size, and gate
the final stage (router markers, wiring, unrouted nets, unpowered pins,
slack, clock windows and global route overflow, unless ``signoff/pending``
lists them). The final netlist is proved equal to the RTL, patterns are
shifted through every scan chain of the final netlist, the routed wiring
layers are checked, and the sign-off command's early mode runs on the final
DEF. Every check that the project writes is also run once on a bad input.
The steps that each release adds are given in its section.

The clean runs of the landing test are listed below, each from a clean clone
of the commit named.

======== ===== ======================= ==============================================================
Commit   Steps Time                    Conditions and result
======== ===== ======================= ==============================================================
de0bd80  39    37.6 minutes (2,257 s)  empty ``HOME``, nothing else of the project running, the same
                                       two DEFs, fbc8's early sign-off 328 s against 210 s at
                                       64e7fe2; the cause of the spread was not analysed
64e7fe2  39    29.5 minutes (1,770 s)  empty ``HOME``, at low priority beside the release run full11,
                                       final DEFs of release 1.1 and fbc8 rebuilt byte for byte
                                       (``fa9a3f64...``, ``a380ddb1...``)
8fb781c  36    25.8 minutes (1,545 s)  nothing else of the project running, the same three DEFs as
                                       f301f9f
f301f9f  36    25.2 minutes (1,511 s)  empty ``HOME``, nothing else of the project running, final
                                       DEFs of release 1.1, fbc8 and run g1250-r3 rebuilt byte for
                                       byte (``fa9a3f64...``, ``a380ddb1...``, ``e6e7d782...``), the
                                       release's route step 519 s against 426 s without the grade's
                                       layout beside it
e4f98c7  33    22.6 minutes (1,356 s)  empty ``HOME``, nothing else of the project running
770fbca  33    27.3 minutes (1,638 s)  the grade's sign-off run g1250-s3 sharing the machine
5a87368  31    25.8 minutes (1,546 s)  empty ``HOME``, nothing else of the project running, the same
                                       two DEFs, route step 529 s, the hold account's bad run failed
                                       on its planted cell
44ffdd5  31    18.9 minutes (1,132 s)  idle machine, the same two DEFs
f6629c9  31    22.3 minutes (1,339 s)  the derivative's sign-off run fbc8-s3 sharing the machine for
                                       its first 20 minutes, final DEFs of release 1.1 and run
                                       fbc8-r8 rebuilt byte for byte
c4d4bc2  26    31 minutes              run full6 sharing the machine
673c8db  22    25 minutes              the layout of run full5 rebuilt with its 3,740 hold cells
======== ===== ======================= ==============================================================

The landing CI of commit e4f98c7 reported 1,860 s on its own machine for
the 33 steps that took 1,356 s here, so there the 36 steps may pass
30 minutes.

8 Make targets
==============

The make targets are listed below.

========================= ===================================================
Target                    Result
========================= ===================================================
``make synth``            ``build/synth/fbc.v``
``make floorplan``        outline, macros, pins, power grid, scan flops
``make place``            placed and stitched ``build/flow/place/fbc.def``
``make check-floorplan``  utilization, outline, halos, pins, chains, density
``make cts-trial``        a trial clock tree against the clock budget
``make final``            clock trees, routing, ECO, GDS in ``build/flow/final``
``make check-route``      the gate on the final stage's report
``make views``            GDS, DEF, LEF, Liberty and SDC (SS, TT, FF), netlist, SPEF
``make equiv``            synthesized netlist proved equal to the RTL
``make equiv-place``      placed netlist (``EQUIV_STAGE=eco``: final) proved equal
``make checks``           own clock and layout checks, crossing-skew report
``make signoff``          the releases, fbc8 and fbc8_1250 from the sources, own scripts, sign-off
``make input-hold``       hold paths and hold cells of the compositor inputs
``make hold-account``     every hold cell by the check that needs it, target
``make probe-band-last``  shadow of the band-last survivor over 125 runs
``make sim-scan``         scan shift through all 16 chains of the final netlist
``make sim-divider``      divider phase after sync and band latency
``make sim-verilator``    every bench run
``make sim-reset4``       four-state reset simulation
``make model-check``      the reference model's own checks
``make eco1-tree``        release 1.1 with ``eco/eco1.patch`` in ``build/eco1/src``
``make eco1-cones``       trial resynthesis and the cones of the change
``make eco1``             ECO 1 on the release's final database, ``build/eco1``
``make eco1-own-checks``  the release's own scripts on the ECO's layout
``make eco1-clock-bad``   the stage's clock check on a flop moved to another gate
``make fbc8-tree``        release 1.1 with both patches in ``build/fbc8/src``
``make fbc8-NAME``        the release's target NAME on the derivative's copy
``make fbc8-track-count`` tile bus wires across the gather channel's cuts
``make fbc8-own-checks``  the release's own scripts on the derivative's layout
``make fbc8-build``       the derivative's layout, views and routed picture
``make route-trial``      trial global route of a placed stage
``make fbc8_1250-tree``   fbc8's tree at 0.8 ns in ``build/fbc8_1250/src``
``make fbc8_1250-NAME``   the release's target NAME on the grade's copy
``make fbc8_1250-build``  the grade's layout, views and routed picture
``make own-checks-NAME``  own scripts of configuration NAME (release, eco1,
                          fbc8, fbc8_1250)
``make timing-plan``      setup by path group of a placed stage
``make sram-inputs``      setup and hold of every SRAM input bus
========================= ===================================================
