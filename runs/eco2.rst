.. =============================================================================
.. eco2.rst  Spare cells in the speed grade and ECO 2, release 2.2
.. =============================================================================

==============================================
Run record: spare cells and ECO 2, release 2.2
==============================================

1 Change
========

Release 2.2 puts spare cells into the layout of the speed grade
``fbc8_1250``, as a new base revision that needs every mask, and then makes
ECO 2 on that base as a metal-only change (specification, section 15). With
ECO 2 a configuration packet with P = 0 leaves the stripe width as it
stands, where releases 1.1 to 2.1 set it to 64 pairs. The findings that the
work answers are rows M1 to M5 and R3 to R5 of the design review, section 7.

The base keeps the grade's name, tree, netlist, floorplan and goals. ECO 2
builds in ``build/fbc8_1250_eco2`` from a copy of the grade's tree patched
by ``eco/eco2.patch``, and is signed off by
``signoff/fbc8_1250_eco2.toml``.

2 Spare plan
============

The plan was committed as ed9e2bc, before the trial resynthesis of ECO 2.
The stage ``spares`` runs after global placement, on the placed database,
and the place stage legalizes the groups with the other cells. A group is
listed in the specification, section 15.1: 14 cells, 4.97 um of row and
1.34 um2. The groups per region and the fence densities after insertion are
listed below, against the densities of run g1250-r3 without spares.

=============================== ====== ================= =================
Region                          Groups Density, spares   Density, g1250-r3
=============================== ====== ================= =================
engines 0 to 5                  4 each 63.8 to 64.1%     63.6 to 63.9%
engines 6 and 7                 6 each 64.3%             64.0%
gather stage                    4      40.7%             40.2%
packer                          4      61.4%             60.0%
distributor                     4      63.8%             62.7%
input strip                     8      64.4%             62.6%
output port                     4      62.0%             61.7%
west zone, outside the fences   6      24.1%             23.4%
middle zone, outside the fences 8      62.4%             62.1%
east zone, outside the fences   8      53.1%             52.8%
=============================== ====== ================= =================

The 82 groups hold 1,148 cells and 110.0 um2, 0.62% of the standard-cell
area after global placement. The worst fence stands at 64.4% against the
65% rule, and the starting utilization of the netlist stays 62.99%. The
two divider fences (3 x 3 um) hold no group. Outside the fences a 25 um
tile takes a group where it holds 60 cells or more; a threshold of 25 gave
88 groups, over the plan's 60 to 80. After legalization 2 (run g1250-r4)
to 8 (run g1250-r7) of the 1,148 spare cells lie just outside their
fence's box, which the spare report counts.

3 Base runs
===========

The base was built four times, each from the grade's netlist and
floorplan at its release 2.1 settings, with the spare stage in place. The
runs are listed below.

======== ======= ========================================= =========================================
Run      Commit  Change                                    Outcome
======== ======= ========================================= =========================================
g1250-r4 ed9e2bc spares inserted, spare flops on their     flow met, clock windows met; sign-off
                 nearest flop's leaf                       run g1250-s4 failed equivalence: 42 of
                                                           the 82 spare flops had undecided next
                                                           states
g1250-r5 6c0225c spare flops on their region's ungated     sign-off run g1250-s5 failed electrical:
                 clock                                     17 pins at 366 to 445 ps of slew at SS,
                                                           limit 320 ps
g1250-r6 5764e53 the ECO stage sizes the drivers of the    run g1250-s6 failed electrical: 13 pins
                 clock muxes' select inputs to x4          of a scan enable branch at 366 ps
g1250-r7 13c6cb0 the ECO stage repairs design rules with   SIGNOFF PASS in run g1250-s7, 28
                 the mode pins' nets timed, 10% margin     checks passed
======== ======= ========================================= =========================================

In run g1250-r4 the spare flops took the clock net of the nearest flop, and
42 of those nets were the outputs of clock gates. Sign-off's equivalence
check compares the next state of every register of the final netlist; a
spare flop on a gated leaf loads its tied-low D only while the gate is
enabled, so its state is not fixed, and no register of the RTL stands
against it. The spare flops on ungated leaves were proved constant. Run
g1250-r5 follows each spare flop's clock up through any clock gate to the
region's ungated clock: 63 hang on ``clk_core``, 15 on ``clk_half`` and 4
on ``clk_quarter``, and sign-off proved all 34,544 registers.

Runs g1250-s5 and g1250-s6 failed on slew, not on timing. The place
stage's repair had left an INVx1 (``rebuffer34883``) driving the select of
the ``clk_quarter`` and ``clk_core`` muxes over a long wire (445 ps), and a
scan enable branch (``rebuffer41574``) stood at 366 ps, against the
Liberty's 320 ps. Both nets carry ``scan_mode`` or ``scan_en``, which the
SDC holds constant, so the timer gives them no slew and no repair of the
flow looked at them, while sign-off holds every pin to the limit. The same
inverter drove the ``clk_quarter`` mux alone in run g1250-r3, where it
passed. Sizing the mux select drivers (run g1250-r6) mended the first net
only. The grade's ECO stage now runs a design-rule repair with the case
analysis of the two mode pins lifted and the slew limit 10% tighter
(``ECO_SLEW_MARGIN``), since sign-off reads long wires a few percent
slower than the flow (section 6); in run g1250-r7 it found 7 pins, resized
6 cells and added 2 buffers, and sign-off's electrical check passed.
Releases 1.1 and 2.0 do not set it.

The figures of the base are listed below against release 2.1's.

=================================== ================ ================ ================
Figure                              g1250-r3, s3     g1250-r5, s5     g1250-r7, s7
=================================== ================ ================ ================
setup at SS, function (sign-off)    +23.4 ps         +24.6 ps         +24.6 ps
hold at FF (sign-off)               +5.3 ps          +4.7 ps          +4.7 ps
power, bench workload, TT           89.95 mW         90.30 mW         90.30 mW
static IR drop                      1.62%            2.25%            2.23%
cells, final                        96,235           98,087           98,089
SRAM delay cells                    658              962              962
SLVT share (project's check)        11.9%            12.3%            12.3%
worst fence density                 64.0%            64.4%            64.4%
overflow, first and after repair    6, 4             3, 6             3, 6
clk_core window in the flow         355.5 to 383.0   355.0 to 374.2   355.0 to 374.3
=================================== ================ ================ ================

The base has 1,854 cells more than release 2.1: the 1,148 spares, 304
more SRAM delay cells and 402 more cells of repair. The spares moved the
placement enough that the packer's paths into the output buffer SRAMs kept
more setup at the route stage (+19.9 ps worst against +6.0 ps), so the
delay-cell rule of the grade placed 962 cells against 658, and no SRAM
input was left under the 30 ps hold aim in the flow (16 in run g1250-r3).
The clock trees, rebuilt with the spare flops, meet the flow's
``clk_core`` window (355.0 to 374.3 ps against 350 to 380 ps), so the
pending row for the window passed in release 2.1 was removed. The global
route kept 6 gcell edges after repair, five of them at the gather
channel's east end, and the detailed route closed them with no violation
(pending row fbc8_1250-flow-route_overflow).

4 Trial
=======

The patched RTL was synthesized in ECO 2's copy with the grade's settings
(``make fbc8_1250_eco2-synth``, after commit ed9e2bc). Synthesis restructures
the input port's decode, so its netlist gives the reference for the
equivalence proof and not the gates of the change. The difference was
found on the base's final netlist instead, from the fan-out of the packet
select nets to the registers behind them. The changed registers are
``pending_band_pairs`` and ``pending_release``, and through
``pending_after`` the beat count ``beats_left`` and ``completing_ahead``;
``pending_cfg`` must still load on every packet, and shares the packet's
hold term through a slew buffer.

Each trial ran the ECO stage (edits, held route, splice, extraction and
report) from the base's final database in about a minute. The trials are
listed below with what each showed.

======= ======== =========================================== ============= ==========================================
Run     Base     Difference                                  clk_half      Result
                                                             setup, SS
======= ======== =========================================== ============= ==========================================
eco2-t1 g1250-r4 6 gates from the register outputs of P      none          stopped: the spares' dont_touch bars a
                                                                           reconnection (ODB-0370); lifted around
                                                                           the edit
eco2-t2 g1250-r4 the same, the slew buffer moved too         -66.2 ps      the buffer also feeds ``pending_cfg``,
                                                                           which must load on P = 0; the gates
                                                                           hang 110 um from the register
eco2-t3 g1250-r4 11 gates, decode from all seven outputs     -191.2 ps     spares spread over three groups, 25 um
                                                                           apart, and 110 um wires on weak drivers
eco2-t4 g1250-r4 decode beside the register, one buffer      -14.0 ps      two NAND2 taken from a west-zone group
                 north                                                     45 um away
eco2-t5 g1250-r4 decode in the strip's two south groups      +139.7 ps     five register output nets had M6 and M7
                                                                           wiring in the base: rerouting them
                                                                           would break the held layers (row M1)
eco2-t6 g1250-r4 4 gates on the existing decode              +139.3 ps     12 changed nets, all on M1 to M5; proved
                                                                           equal to the patched RTL
eco2-t7 g1250-r5 the same on the base with ungated spares    +124.8 ps     the not-reset net had taken M6 and M7
                                                                           wiring in the new base
eco2-t8 g1250-r5 reset from its buffer beside the strip,     +124.8 ps     12 changed nets, M1 to M5 in the base
                 keep term on a NOR2                                       and after; proved equal
======= ======== =========================================== ============= ==========================================

The difference of run eco2-t8 uses the strip's own decode: the release
lookup's load term ``u_in_port/_0995_`` is packet & !b14 & (P[13:8] != 0),
and ``_5069_`` is bit 14 from the inverter behind its register, so
packet & (P != 0) is that term or packet & b14. One AOI22 with its first
pair joined gives the new hold select, an INV the load select, a BUFx4f
the hold select for the seven mux pins, and a NOR2 of the load select and
reset the hold term of ``pending_band_pairs`` and ``pending_release``. All
four are in the spare group ``spare_in_port_04``, beside the packet decode.
The goals of ``signoff/fbc8_1250_eco2.toml`` were committed from this trial
(commit 5824a41) before run eco2-r1: no cell added, removed, moved or
resized, at most 12 nets rerouted, the held layers M6, M7, V5 and V6, and
the grade's timing and power goals.

5 ECO 2 runs
============

ECO 2's stage was run from the committed scripts on each base, and its
own scripts and sign-off followed. The runs are listed below.

======= ======== ======= =================================================
Run     Base     Commit  Outcome
======= ======== ======= =================================================
eco2-r1 g1250-r5 5824a41 stage as in trial eco2-t8; own scripts stopped
                         when the base changed
eco2-r2 g1250-r6 5764e53 stopped when the base changed again
eco2-r3 g1250-r7 13c6cb0 every own script passed; sign-off run eco2-s1
                         failed design (13 bench runs, at most 12) and
                         electrical (the keep term's NOR2 at 622 ps of
                         slew at SS on ten pins)
eco2-r4 g1250-r7 53d03b8 every own script passed; SIGNOFF PASS in run
                         eco2-s2, 29 checks with frozen
======= ======== ======= =================================================

Run eco2-s1 showed two misses. The sign-off command takes at most twelve
runs in a bench, and ECO 2's directed run made thirteen, so the run left
``design.json`` for an extra bench of the same top in
``signoff/fbc8_1250_eco2.toml``, which counts for coverage and mutants but
not for a release check; ``make fbc8_1250_eco2-sim-stripe`` runs it in both
simulators among the own scripts. The keep term's NOR2xp33 drove its ten
pins over 20 um of wire, and a spare BUFx4f of the next group south
(``spare_in_port_03``) now drives them, behind a NOR2 of the same group.
That adds the NOR2's output net and the group's tie net to the changed
nets, 14 in all, and the goal on rerouted nets was raised to 14 with its
reason before run eco2-s2 (commit 53d03b8). Every changed net stays on M1
to M5, in the base and after.

The figures of ECO 2 are listed below against its base.

=================================== ================ ================
Figure                              base, g1250-s7   ECO 2, eco2-s2
=================================== ================ ================
setup at SS, function (sign-off)    +24.6 ps         +24.6 ps
hold at FF (sign-off)               +4.7 ps          +4.7 ps
``clk_half`` setup at SS (flow)     +127.1 ps        +127.2 ps
power, bench workload, TT           90.30 mW         90.30 mW
static IR drop                      2.23%            2.23%
cells added, removed, moved,        none             0, 0, 0, 0
resized
nets rerouted                       none             14
spares used                         0 of 1,148       5
=================================== ================ ================

The frozen check of run eco2-s2 compared the final DEF with the base's:
base layers, ports, pins, pin order, outline, clock tree and the
layers M6, M7, V5 and V6 with 0 changes each, and 0 cells added, removed,
resized or moved, with 14 nets rerouted against the goal of 14
(``runs/excerpts/signoff_eco2_s2.txt``).

The spare report of the base and of ECO 2 (``make
fbc8_1250_eco2-spare-report-final``, which also fails on any spare
removed, added or moved since the base) lists the five used spares:

.. code-block:: text

    spare_in_port_03_buf               BUFx4f_ASAP7_75t_R     A=eco2_keep_low Y=eco2_keep
    spare_in_port_03_nor2_0            NOR2xp33_ASAP7_75t_R   A=eco2_load B=net34099 Y=eco2_keep_low
    spare_in_port_04_aoi22             AOI22xp5_ASAP7_75t_R   A1=u_in_port/_0995_ A2=u_in_port/_0995_ B1=u_in_port/_0948_ B2=_5069_ Y=eco2_hold
    spare_in_port_04_buf               BUFx4f_ASAP7_75t_R     A=eco2_hold Y=eco2_hold_buf
    spare_in_port_04_inv_1             INVx1_ASAP7_75t_R      A=eco2_hold Y=eco2_load

6 Flow against sign-off
=======================

Row R5 asked why sign-off read an SRAM clock pin of fbc8 8.4 ps later than
the flow. The same pin of the grade was traced on run g1250-r6: the hold
path into ``wd_in[78]`` of output buffer set 0 bank 1 at FF, timed in one
session from the flow's final database three ways. Each stage of the
clock path was compared.

=============================================== ================ ============
Parasitics                                      clock at the pin hold slack
=============================================== ================ ============
the flow's extraction                           245.8 ps         +46.6 ps
sign-off's SPEF of run g1250-s6                 251.5 ps         +40.1 ps
the flow's extraction, cut layers given
sign-off's via resistances                      245.8 ps         +46.6 ps
=============================================== ================ ============

The 5.7 ps is spread over the 16 stages of the ``clk_quarter`` path, and
is largest on the wire-heavy ones: the tap buffer that drives the M6 and M7
trunk (+2.2 ps), the divider flop's clock pin (+1.1 ps), the ``clk_core``
mux and the SRAM's leaf buffer (+0.9 ps each). The data path differs by
under 1 ps. Sign-off extracts the database that it builds from the DEF with
its own extractor, after it gives the cut layers resistances (17.2 ohm on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), which the kit's technology
LEF leaves out. On the trunk net behind the tap buffer its SPEF holds 2.2%
more resistance (1,429 against 1,399 ohm) and 5.5% more capacitance, 28%
more of it coupling, than the flow's. Setting the same cut resistances in
the flow's session left the flow's extraction unchanged, so the flow's
extractor takes no via resistance from the technology and reads the long
clock and select wires a few percent faster than sign-off. The cause is
the extraction, not the pin load (the leaf net to the SRAM's pin differs
by 2.2 ohm and its stage by 0.1 ps) or the clock path, whose cells and
stages are the same in both.

The flow keeps this in its margins: the grade's SRAM inputs are repaired
to 30 ps of hold in the flow, against the 6.5 ps that sign-off took off
this pin, and design-rule repair now runs 10% inside the slew limit. The
flow read hold at FF +7.1 ps on run g1250-r7 and sign-off +4.7 ps.

7 Release run full10
====================

The layouts of commit 60bd0ef were first rebuilt in an empty build folder,
to measure the skew within ``clk_core`` over every register for the pending
rows (design review, row S2). That build stopped at ECO 2's stage, which
copies the base's hold account before any own script has made it. Make
signoff builds ECO 2 before the grade's own scripts, so the release run
would have stopped there too. ECO 2's build now runs the base's hold
account first, and the rebuilt ECO 2 gave the same DEF.

Run full10, ``make signoff SIGNOFF_ARGS=--record`` on commit 842541e in a
fresh clone beside the lock folder with an empty build folder, ended with
exit 0 after 270 minutes (16,223 s), with a CI run beside it for its
first 27 minutes. Every own script of the five
configurations passed, the new shift-mode bench and the skew, floorplan and
overflow bad runs included. The verdicts are listed below
(``excerpts/signoff_full10.txt``).

============== ================ =======
Configuration  Verdict          Checks
============== ================ =======
fbc            SIGNOFF PASS          28
fbc_eco1       SIGNOFF PASS          29
fbc8           SIGNOFF PASS          28
fbc8_1250      SIGNOFF PASS          28
fbc8_1250_eco2 SIGNOFF PASS          29
============== ================ =======

The final DEFs and synthesized netlists of all five configurations are
byte for byte those of the rebuild at 60bd0ef, before the RTL's
assertions were masked in shift mode, as listed below.

============== ================== ==================
Configuration  Final DEF          Netlist
============== ================== ==================
fbc            ``fa9a3f64...``    ``063354f5...``
fbc_eco1       ``01939859...``    ``c6a4a6be...``
fbc8           ``a380ddb1...``    ``200619ad...``
fbc8_1250      ``186b026c...``    ``200619ad...``
ECO 2          ``f050eb67...``    ``7a6ac921...``
============== ================== ==================

The skew within ``clk_core`` over every register, and its figures without
the divider registers, are listed below at SS and FF
(``excerpts/crossing_skew_full10.txt``).

============== ================ ================ =================
Configuration  SS, all (tree)   FF, all (tree)   Divider taps, SS
============== ================ ================ =================
fbc            245.2 (22.0) ps  142.7 (20.4) ps  104.8 to 105.8 ps
fbc_eco1       246.0 (22.8) ps  142.7 (20.4) ps  104.8 to 105.9 ps
fbc8           216.5 (15.9) ps  130.8 (15.5) ps  131.5 to 132.9 ps
fbc8_1250      221.0 (19.8) ps  128.7 (13.3) ps  126.1 to 126.7 ps
ECO 2          221.0 (19.8) ps  128.7 (13.3) ps  126.1 to 126.7 ps
============== ================ ================ =================

8 What was not done
===================

The stripe run is an extra bench, which a release check with ``--release``
does not count. The hold account is not run on ECO 2, which adds no cell,
so it stays the base's. The skew within ``clk_core`` is not met, because the
divider registers' taps were not moved in any layout.
