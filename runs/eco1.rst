.. =============================================================================
.. eco1.rst  ECO 1, the frame-first flag on the release 1.1 layout
.. =============================================================================

==============================
Run record: ECO 1, release 1.2
==============================

1 Change
========

Release 1.2 sets header bit 1 (FF) in tile 0 of the first band that starts
after a packet with FS (specification, sections 3.6 and 4). The memory write
port can then find a frame's first tile without counting bands, which went
wrong after a packet with FS had discarded a partly received band. The
change was reviewed before its RTL was written (``doc/design_review.rst``,
section 4). It is a functional ECO on the routed database of release 1.1
(commit 2c0ff5a, run full5), whose RTL, scripts and layout stay as they are.

The RTL, model and bench changes are ``eco/eco1.patch``, which ``make
eco1-tree`` applies to a copy of the tree in ``build/eco1/src``. The new
registers are listed below.

====================================== ========= ==================================================
Register                               Clock     Function
====================================== ========= ==================================================
``u_in_port/frame_pending``            clk_half  set by a packet with FS, cleared at a band's beat 0
``u_in_port/band_frame_first``         clk_half  frame mark of each line buffer set, with its record
``u_distributor/lookup_frame_first``   clk_half  mark of a band's pair 0 at its start
``u_distributor/row_frame_first``      clk_half  the mark beside the row bus
``cfg_frame_first`` (each engine)      clk_core  on the configuration gate, taken with row 0
``frame_first_late`` (each engine)     clk_core  taken with row 3, ahead of the finished-pair store
====================================== ========= ==================================================

Bit 1 of each engine's ``tile_a_n`` takes the mark at transfer through one
AND gate, so the pack stage's shifters are untouched. The two tags move on
with row 3 because the next pair's row 0 reaches the engine before the
transfer (finding E3).

2 Trial resynthesis
===================

The patched RTL was synthesized in the copy with the release's scripts. The
netlist keeps every register name. ``make eco1-cones`` compares it with the
release netlist and takes the fan-in cones of the registers that are new or
whose cone reaches other register outputs, down to register outputs, ports
and macro pins (``build/eco1/cones/cones.txt``).

===================================== =======
Item                                  Count
===================================== =======
new registers                         19
changed registers (``tile_a_n[1]``)   7
cone cells                            66
cells of the change                   85
removed registers                     0
===================================== =======

Synthesis also restructured 13,188 cones of other registers with the same
inputs (the whole design is resynthesized). Those stay as the release has
them, and the equivalence of the ECO netlist to the patched RTL covers them.
The goals of ``signoff/fbc_eco1.toml`` were written from this count before
the stage ran: at most 141 added cells (85, plus 16 buffers for the new
nets' loads and 40 hold cells).

3 Stage
=======

``flow/eco1.tcl`` reads the release's final database, which it never
writes, and works in ``build/eco1/flow/eco1``. It copies the cones with
names starting ``eco1_``, gives each new register the scan twin of its
synthesized flop, removes what the change leaves dead, and places every new
cell in filler sites next to its connections, inside its unit's fence. A
register on a clock gate is placed beside that gate's other registers. Each
new register is hung on the nearest leaf of the clock source that the
patched netlist gives it, and the script checks that every one reaches that
source before routing. Each new flop is stitched into its own tree's chain
after the nearest flop of that tree. The stage then routes only the touched
nets, repairs load and slew of the new nets, and puts delay cells ahead of
the hold ends that the change made worse, keeping the release's cells out of
every repair. The figures of the stage are listed below
(``build/eco1/flow/final/report.txt``).

================================== ========= ==========================================
Figure                             Value     Note
================================== ========= ==========================================
cells added for the logic          101       85 of the change, 8 buffers, 10 hold cells
release cells swept                1         ``hold52720``, ahead of engine 0's bit
release cells moved or resized     0
fill removed, fill added           125, 216
router markers, antennas           0, 0
unrouted nets, wiring faults       0, 0
nets routed again (sign-off)       435
================================== ========= ==========================================

The new cells went where their logic is: 25 in the input port's strip (3
registers, 22 cone cells), 8 in the distributor's column, 7 in each engine
(2 registers and 5 cone cells) and 3 beside the reset synchronizers, whose
inverted reset output the input port's cone reads. The configuration copies
sit beside each engine's ``cfg`` registers and their gate's leaves, and the
row-3 copies beside ``band_last_late``. The hold cells are all on scan hops
into or out of the new flops in the engines.

The flow's timing of the ECO's layout is that of the release, listed below.

====================== ============ ============
Figure (flow, ps)      Release 1.1  ECO 1
====================== ============ ============
setup at SS            +40.4        +40.4
hold at FF             +6.1         +6.1
clk_core latest sink   375.0        379.1
clk_core skew          19.8         23.8
====================== ============ ============

4 Sign-off
==========

Run full6 is ``make signoff SIGNOFF_ARGS=--record`` in a clone of commit
a653bab beside the lock folder. The clone's build folder held the stages of
an earlier ``make signoff`` of the same clone at commit ff304ec, which had
started from an empty folder and rebuilt the layout of run full5 exactly.
The commits between them change only the ECO's files (the stage script, the
patch and the Makefile), so every release stage was found current by its
hash and the release was signed off again on the same layout. The target
then ran ECO 1 in ``build/eco1``, its views and own scripts, and the
sign-off command with ``signoff/fbc_eco1.toml``. The verdicts were the lines
below (``excerpts/signoff_full6.txt``).

::

  SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fbc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check found ports, pins, pin order, outline, placement and
clock tree unchanged but for the listed exceptions: the one swept hold cell
and the 19 new sinks. The ECO's own scripts all passed
(``excerpts/own_checks_eco1_full6.txt``, ``excerpts/hold_account_eco1_full6.txt``
and ``excerpts/crossing_skew_eco1.txt``). The worst crossing skew is 33.1 ps
at FF, as in release 1.1, and the ``clk_core`` skew at SS is 22.8 ps
against 22.0. The target took 104.8 minutes in all.
The figures of the two configurations are listed below, both from run
full6.

=============================== ================ ================
Figure                          Release 1.1      ECO 1
=============================== ================ ================
Verdict                         PASS, 28         PASS, 29
Cells (sign-off)                87,684           87,784
Cells added, removed            (start)          101, 1
Cells moved, resized            (start)          0, 0
Nets routed again               (start)          435
Setup at SS, function mode      +45.9 ps         +45.9 ps
Setup at SS, shift mode         +3,776.3 ps      +3,768.2 ps
Hold at FF, both modes          +5.2 ps          +5.2 ps
Power, TT, bench workload       75.82 mW         75.85 mW
Static drop, worst rail         1.45%            1.45%
Signal wire length              1,136,198 um     1,137,969 um
Hold cells (hold account)       3,740            3,749
Coverage, lines and branches    100%, 98.7%      100%, 98.7%
Mutants, all and control        30/30, 18/20     30/30, 18/20
=============================== ================ ================

The first ECO sign-off of the clone, at commit ff304ec, failed three checks,
and was stopped: ``electrical`` found ``rst_n`` meeting the copied reset
cone with no buffer, because the cone stopped at the port and the copy read
the port's net ahead of its buffer, and ``bench`` and ``gatesim`` read
release 1.1's case files, because the bench runs from the project's root.
The stage now reads a port through its buffer, and the ECO's design.json
points the bench's default case folder at the copy through a define. That
define is the one line of the bench patch not written by the bench's author.


5 What failed on the way
========================

Each trial of the stage ran in about two minutes, and these were fixed in
turn:

* The first trial timed the release layout from the route stage's SPEF
  read in one piece and found a hold slack of -56.0 ps that the release
  does not have, so its list of the release's own hold misses was wrong.
  The stage now extracts the release layout as the flow's report does
  (+6.1 ps).
* Each new register was looked for among eight registers of its clock net
  in sorted order, which for the ``clk_half`` tree were the distributor's.
  The stage now walks the source's tree for its leaves.
* The design repair resized and moved new cells in place, over their
  neighbours, and the router left 26 markers at the two spots. Release cells
  are now kept from the repair, and new cells that a repair moved or resized
  are placed again in filler sites (finding E12).
* Placed by their data alone, the configuration copies went up to 124 um
  from their gate's leaves, and one reached 413.7 ps against the 380 ps
  ceiling. They are now placed beside the gate's registers (finding E13).
* The hold account could not find the new registers, whose names were not
  escaped as the database escapes flat names, and did not count the ECO's
  delay cells. Both are fixed, and the account gives 3,749 hold cells, 10 of
  them ECO 1's.

The bench could take only one new run, because the sign-off command's
design check allows 12 bench runs and release 1.1 has 11. The directed
cases therefore share the run ``+test=frames +seed=8``, and a failure there
is placed by the beat and frame that its message names.
