.. =============================================================================
.. design_review.rst  Review findings and their coverage
.. =============================================================================

==========================
Design review of the plan
==========================

1 Findings
==========

The plan was reviewed before the RTL was written. Each finding below gives
the failing case, its severity, the fix that the design carries, and the test
or run that covers it. Testbench runs are named by their plusargs in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At eight engines and full rate, ``out_ready`` low for one cycle shifts
       the output buffer reads by one, so every later read meets a write on
       the same single-port set and tiles are lost.
     - high
     - Each set is arbitrated every cycle with the write first, and a read
       waits one cycle when its set is written. The SRAM wrappers assert
       that no macro gets a read and a write in one cycle.
     - bench ``+test=backpressure +seed=3`` (stalls of 1, 2, 3 and 200
       cycles, every beat compared, wrapper assertions on)
   * - R2
     - With four engines the reads of a band take twice its writes, so the
       latency follows the compositor's pace (about 398 against 332 at full
       rate). A 912-pixel stripe at eight engines gives 152 or 166.
     - high
     - ``in_ready`` is paced so that the beat that completes a band is
       taken two ``clk_half`` cycles before the read of its first pair.
     - bench ``+test=workload``, ``+test=pace +seed=1``,
       ``+test=traffic +seed=2`` (same ``band_latency_q``), and
       ``+test=narrow +seed=4`` (912 pixels, paced)
   * - R3
     - With frames restarted at each band, seven engines code 64 pairs in
       ten frames, 0.91 pixel per engine per cycle.
     - high
     - Pairs are numbered across band boundaries and each slot reads the set
       of its own pair's band. The band release holds every band to the
       latest slot.
     - bench ``+test=workload`` (``gpixel_per_s`` per engine), and the
       seven-engine build of the system smoke test
   * - R4
     - A packet between two bands changes the tables while engines still
       code the last frame of the earlier band.
     - high
     - Each engine latches tables and budget with row 0 of a pair, and the
       distributor tags the last pair of a band.
     - bench ``+test=config``
   * - R5
     - With the dividers held by reset, the divided domains get no edges and
       are never cleared, and an off-phase sync that also resets the dividers
       leaves them off phase again.
     - medium
     - The dividers are never reset and only a sync moves them. The domain
       resets stay asserted until the first sync after ``rst_n`` and a fixed
       count after it. An off-phase sync asserts the domain resets only.
     - four-state reset simulation (``make sim-reset4``), divider
       simulation (``make sim-divider``), bench ``+test=reset +seed=5`` and
       ``+test=sync +seed=6``
   * - R6
     - The ports go ready before the phase is set, and after a sync in
       mid-band the compositor's next beat is taken as beat 0 of a band.
     - medium
     - The ports stay not ready until the first sync after ``rst_n``. After
       any reset the input port drops beats until a packet with FS.
     - bench ``+test=reset +seed=5``, ``+test=sync +seed=6``,
       ``+test=nostart`` and ``+test=resume +seed=7``
   * - R7
     - A tree built to 380 ps for ``clk_core`` and 450 ps for the divided
       clocks gives 70 ps at crossing registers, over the 60 ps limit.
     - medium
     - Two dividers, each at the centre of its domain, tapped ahead of the
       ``clk_core`` tree; windows of 350 to 380 ps and 370 to 410 ps.
     - trial clock tree on the placed database (``make cts-trial``,
       ``runs/cts_trial.rst``), the sign-off trees with the own skew,
       insertion and crossing-skew checks at SS and FF (``make checks``,
       run route63f in ``runs/route63.rst``)
   * - R8
     - Rate control that reserves one worst-case code lets pixel 30 overrun
       the tile by W - C bits.
     - medium
     - A finer step only while the remaining budget is at least
       ``2W + (n - 1) C``. The coarse mode forces exponent 8 and Rice
       parameter 0, so C = 8 and the smallest budget is 348 bits.
     - model assertion on every tile, bench ``+test=worst``
   * - R9
     - The middle region cannot hold eight engines at a usable density.
     - high
     - Region widths derived from contents at 65% or less, six engines in
       the middle and two in the east band.
     - CI floorplan check (cell density per region after global
       placement), and ``make checks-density`` after global placement and
       on the routed layout (run route63f)
   * - R10
     - The cell budget left out the gather, kept registers, row bus
       repeaters and hold buffers.
     - medium
     - The size table is rebudgeted and the first synthesis sets ENGINES.
     - first synthesis and placement counts in the run table
   * - R11
     - Sign-off times each of the two loop stages against one period, so a
       loop that fits 1.8 ns can still miss if the cut is uneven.
     - low
     - The cut is fixed in the RTL, each stage budgeted at about 690 ps.
     - per-stage slack at synthesis and placement in the run records, and
       in the flow's report of every stage from the clock tree on (loop
       stage rows of ``runs/excerpts/route_report.txt``)

2 Cases from the second review
==============================

A second reading of the plan gave the cases below. Each held for the plan and
is answered in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Reset stopped the divided clocks, so ``in_ready`` and ``out_valid``
       stayed high through a reset and the ports kept taking beats.
     - The dividers run while ``rst_n`` is low, so the domain resets clear
       both flags within 16 core cycles and hold them low.
     - bench ``+test=reset +seed=5``
   * - S2
     - After a reset in mid-frame, a packet inside a band was taken as a
       frame start and shifted every later band.
     - The packet carries a frame-start flag. After a reset only a packet
       with it restarts the input, and it always begins a new band.
     - bench ``+test=narrow +seed=4`` (FS inside a band) and
       ``+test=reset +seed=5``
   * - S3
     - One release count for every stripe width held narrow stripes to the
       full-width latency and cut their throughput by a third.
     - The release count is a function of ENGINES and P, taken from the
       slowest position of a band's last pair at that width.
     - bench ``+test=narrow +seed=4`` (latency per width)
   * - S4
     - Insertion windows of 330 to 380 ps and 370 to 430 ps allow 100 ps of
       crossing skew.
     - The windows are 350 to 380 ps and 370 to 410 ps, 60 ps in all.
     - trial clock tree (``runs/cts_trial.rst``), the flow's window report
       and the crossing-skew report at SS and FF of run route63f (worst
       35.2 ps, ``runs/excerpts/crossing_skew.txt``)

3 Cases from closure and hand-off
=================================

The closure of the routed block and the preparation of its hand-off gave the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - C1
     - On a clean checkout ``make signoff`` started by reading the final
       DEF, which nothing had built, so the own checks and the sign-off
       command had no layout to judge.
     - ``make signoff`` runs synthesis, every layout stage through the ECO
       stage and GDS, and the hand-off views, then the own scripts (scan
       shift, four-state reset, divider and latency, clock and layout
       checks with the crossing-skew report, flat netlist) and the sign-off
       command. Each runs after a miss, and the target fails if any missed.
     - run full4, ``make signoff`` from a fresh clone of commit bcffbc5
       (``runs/signoff_full4.rst``)
   * - C2
     - Without a SPEF beside the DEF the clock measurement estimated the
       wires from placement, also for a routed stage, and said so only in
       its report.
     - A routed stage must have its SPEF, and a measurement of a routed DEF
       without one fails. Every report names the parasitics that it read.
     - ``make checks-bad`` (the SPEF moved away, and none given)
   * - C3
     - The global route overflowed in the M5 strap columns where the tile
       wires cross the gather channel, because the M2-to-M5 via stacks take
       M3 and M4 tracks there.
     - Inside the channel only every third strap column keeps its stacks.
       The overflow moved into the engines beside the channel and stays
       listed in ``signoff/pending`` at 14 edges (24 before). The static
       drop is 1.26% against 3%. Release 1.1's final layout (runs route63q
       and full5) leaves 21 edges, the figure that the pending row now
       gives.
     - runs route63h to route63k (``runs/route63.rst``, section 5), and the
       static drop of run full4
   * - C4
     - Hold repair strung four to nine buffers behind each compositor input,
       filled the input strip to 99.5% and pushed 487 input port cells into
       the line buffer channels.
     - Hold repair may use the kit's delay cells. Each input takes two to
       four, 1,524 in all in place of 3,291, and the strip ends at 96.0%.
     - ``make input-hold`` on runs route63f and route63j
       (``runs/route63.rst``, section 6), and the hold slack of run full4
   * - C5
     - The two results that the statement of work asks for beside closure,
       the crossing-skew report and the divider and latency simulation,
       had no record from the layout and commit that are handed over.
     - Both are own scripts of ``make signoff`` and ran in the release run.
       The crossing-skew report also lists the data between ``clk_half``
       and ``clk_quarter``, which the limit does not cover.
     - run full4 (``runs/excerpts/crossing_skew.txt``,
       ``runs/divider.rst``) and ``make sim-divider-bad``
   * - C6
     - The hand-off SDCs sourced the sign-off command's helper for their
       port budgets, which a chip team does not have.
     - ``make views`` writes an SDC of each mode at each corner from the
       routed block, with each port budget's reference register pin
       written out.
     - ``make views-sdc-compare`` on the views of run full4 (every path
       group and port slack within 0.1 ps) and ``make views-sdc-compare-bad``
   * - C7
     - About one cell in seven of release 1.0 was a hold cell (13,280), and
       their count moved by up to 30% with the placement. The repair padded
       ends that met hold (8,438 cells for no check), ``clk_scan`` reached
       the divided trees 40 to 55 ps after ``clk_core`` in shift mode, and
       the scan chains joined two clock leaves at 17,536 hops.
     - Hold repair pads nothing beyond its margin, the ``clk_scan``
       branches are balanced on the shift mode at SS and FF, each chain
       runs through one leaf before the next, and the ECO stage repairs to
       a margin set for the sign-off extraction, with a delay cell at each
       SRAM input that is short of it.
     - ``make hold-account`` on runs full4 and full5, ``make
       hold-account-bad``, and the hold and power goals of run full5
       (``runs/hold_account.rst``)
   * - C8
     - The routed picture showed signal wires over everything, so the
       macros, the unit regions and the data flow could not be seen.
     - The picture colours the cells by unit and draws the fences, the
       SRAMs with their names and the straps of M5 to M7, without signal
       wires.
     - ``make layout-picture-routed`` on the layout of run full5
       (``doc/images/fbc_routed.png``)
   * - C9
     - The record gave no argument for the surviving mutant that inverts
       the row-3 compare of an engine's band-last tag.
     - A probe shadows the mutant's tag over 125 runs and compares port
       traces of mutated copies. The tag differs in 402,455 cycles but
       never where it is read, so the compare is logic without function in
       the functional mode. The RTL is unchanged.
     - ``make probe-band-last``, ``make probe-band-last-ports`` and the
       shadow made to follow the whole condition inverted
       (``runs/README.rst``)

4 Cases of ECO 1
================

The frame-first flag of release 1.2 was reviewed before its RTL was written,
from the requirements, the specification and the change with its proposed
registers. The review traced the listed input cases through the proposal,
built it and ran it with the release bench on regenerated cases, and found
no fault in the proposed registers. Its findings on the format and the model
are rows E7 to E11. Rows E1 to E6 are the findings on how the ECO is built,
and rows E12 and E13 came from the ECO stage's own trial runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - E1
     - The final database is filled, so new cells can only go where fill is
       removed, and the closing fill would count as added cells.
     - The stage removes only the fill under each new cell and fills again
       under its own prefix. The sign-off command counts no fill as a
       change of the frozen placement, and its added-cell figure leaves fill
       out.
     - ``make eco1`` (fill removed and added in the stage's figures) and
       ``frozen`` of ``signoff/fbc_eco1.toml``
   * - E2
     - A change in the pack stage copies the shifter cones of chunk 0 into
       seven engines, and a goal taken after the run bounds nothing.
     - The flag is applied at the finished-pair store, one AND gate ahead
       of bit 1 of tile A. The trial resynthesis gave 85 cells (19
       registers and 66 cone cells), and the goal of at most 141 added
       cells was written from it before the stage ran.
     - ``make eco1-cones`` (``build/eco1/cones/cones.txt``) and the
       ``cells_added`` goal
   * - E3
     - A flag read from the engine's configuration register at transfer
       belongs to the next pair, whose row 0 arrives before the transfer.
     - The flag moves on with row 3 into ``frame_first_late``, as the
       band-last tag does.
     - bench ``+test=frames +seed=8`` (one-band frames at P = 7, 57 and
       64, where the next row 0 comes before the transfer)
   * - E4
     - A configuration with the limits alone fails equivalence on the scan
       outputs and the crossing check on the reset and sync inputs.
     - Both configurations include ``signoff/fbc.design.toml``, which
       holds the modes, ports, macros, inserted scan and crossings.
     - ``equiv`` and ``crossings`` of ``signoff/fbc_eco1.toml``
   * - E5
     - An ECO that writes into release 1.1's build paths makes the frozen
       start its own result and overwrites the release's views and record
       row.
     - The ECO builds in ``build/eco1`` only. It reads the release's final
       stage and copies the few release files that later checks read.
     - ``make signoff``, which signs off both configurations in one build
   * - E6
     - A new flop on a neighbouring clock gate of the same tree loads on
       the wrong enable, and only equivalence finds it.
     - The stage puts each new flop on a leaf of the clock source that the
       patched netlist gives it, and stops when a flop reaches another.
     - ``make eco1-clock-bad`` (engine 0's configuration copy moved onto a
       pack stage chunk's gate)
   * - E7
     - A flagged tile reads 1011 in bits 3:0, which a decoder that checks
       the format code 1001 rejects.
     - Bits 0, 2 and 3 are the format code and bit 1 is FF. The model's
       decoder ignores FF, and the writer stores the tile as it comes.
     - ``model/check_model.py`` (``decoder_rejects``) in the patched copy
   * - E8
     - The model's own checks and the stored cases fail with the FF rule.
     - The patch updates the checks, and the copy's cases are generated
       from the patched model.
     - ``make eco1-tree`` (model check of the copy)
   * - E9
     - A frame that completes no band leaves no flagged tile, so a writer
       numbering frames by FF can fall behind the compositor's count.
     - The specification states that such a frame leaves no trace.
     - bench ``+test=frames +seed=8`` (three FS packets in a row, one
       flagged band)
   * - E10
     - Nothing said whether a decoder accepts bit 1 at either value.
     - The specification states the decoder rule (row E7).
     - ``model/check_model.py`` (a flagged tile decodes as the plain one)
   * - E11
     - An FS packet taken around an off-phase sync is lost with the bands
       in flight, and nothing said so.
     - The specification states that a packet taken before ``in_ready``
       rises at ``E0 + 34`` is lost, so the compositor sends FS after it.
     - bench ``+test=sync +seed=6`` (each restart's first tile is flagged)
   * - E12
     - The design repair of the first trial resized new cells in place, so
       they overlapped their neighbours and the router left 26 markers.
     - Release cells are kept from the repair, and new cells that a repair
       moved or resized are placed again in filler sites.
     - ``make eco1`` (no router marker, no release cell moved or resized)
   * - E13
     - Placed by their data alone, the configuration copies went up to
       124 um from their clock gate's leaves, and one reached 413.7 ps
       against the 380 ps ceiling.
     - A new register on a clock gate is placed beside the gate's other
       registers. The latest ``clk_core`` sink is then at 379.1 ps.
     - ``make eco1`` (the stage's clock latency report) and ``make
       eco1-checks``

5 Cases of the derivative fbc8
==============================

The eight-engine derivative of release 2.0 was reviewed from its plan, the
requirements, the locked limits and the released RTL, bench, ECO 1 patch,
flow scripts and CI script, before its tree was built. The rows below are
its findings, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 32 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - Every routed release layout left 3 to 24 gcell edges one track over
       beside the gather channel. At eight engines the tile wires into the
       first gather stage rise from 3,584 to 4,096 and the core grows by
       only about 7 x 5 um, and one pending key would cover the release
       and the derivative alike.
     - The wires across each cut of the channel were counted per layer
       before the first placement (``flow/track_count.py``). In the
       release's arrangement both gather groups span the whole channel and
       the busiest cut needs 2,620 wires, against 2,108 in the release.
       Placed by gather group, each group's four engines hold two
       neighbouring columns or the last column and the east pair, and the
       count falls to the release's 2,108. The gather OR gates get spare
       rows in the channel, and the distributor moves between the line
       buffer's macro rows to keep the fences under 65%. The derivative's
       gate names its items ``fbc8-flow-*``.
     - The derivative's routed-stage gate: 1 gcell edge over at the first
       global route and 3 after repair in run fbc8-r8, against 21 in
       release 1.1, open under its own row ``fbc8-flow-route_overflow``
       after three floorplan attempts (20, 95 and 3 edges at a trial global
       route, ``runs/fbc8.rst``)
   * - D2
     - medium
     - CI takes 25 minutes for the release and 31 with ECO 1, and a second
       bench, an 82,000-cell synthesis and an early sign-off would push it
       past its 30-minute aim.
     - The derivative's layout runs beside the release's at a pinned
       thread count each, and the ECO 1 cones and clock fault run move to
       ``make signoff``.
     - The timed clean CI run in the README: a clean clone of commit
       44ffdd5 passed all 31 steps in 18.9 minutes on an idle machine
   * - D3
     - medium
     - The ECO 1 bench change lived only in an unlocked patch, and the lock
       compares root copies, so an edit of the patch or of the copy step
       would change the bench that measures the rate and latency goals
       unseen.
     - ``eco/eco1.patch`` is locked. The tree step fails before it copies
       anything when the derivative's patch touches any file but the
       package, or any line but the one that sets ``ENGINES``.
     - The lock check of ``signoff/fbc8.toml`` and ``make
       fbc8-patch-scope-bad`` (a patch that widens the bench's latency
       limit fails the tree step)
   * - D4
     - low
     - The lock's ``signoff/fbc8.limits.toml`` was missing from the
       project, ``runs/signoff.csv`` had no fbc8 rows, so record would
       fail, and the picture script named engine0 to engine6 only.
     - The lock was copied in the job's first commit, fbc8 is signed off
       once with ``--record``, and the picture script takes its engines from
       the database.
     - CI's lock step, the record check of ``signoff/fbc8.toml`` and the
       derivative's routed picture

The release 1.2 review also noted that run full6 began with a build folder
that held an earlier run's stages. Release 2.0's run full7 began with an
empty build folder in a fresh clone, and built and signed off release 1.1,
ECO 1 and fbc8 from the sources (``runs/fbc8.rst``, section 6).

The log of run full7 showed one fault outside the rows above: the hold
account's bad run copied only part of the account's inputs and passed on
the account's stop at a missing file, not on the planted cell. It is fixed
in commit 199d361, and all three bad runs, made again on run full7's build,
failed on their planted cell.

6 Speed grade fbc8_1250
=======================

The speed grade fbc8_1250 of release 2.1, fbc8 at a 1.25 GHz ``clk_core``,
was reviewed against its budgets from its plan, the requirements, the
specification's limits, fbc8's constraints, flow settings, ECO stage script,
run records and sign-off excerpts, and the kit's Liberty of the cells and
SRAMs, before its first layout run. Rows G1 and G2 are its findings. Rows
R1 and R2 are on the runs that sign off every configuration, which the
grade joins as the fourth. The last column gives what covered each row once
the grade's runs landed (run record of the grade).

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 32 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - fbc8's ECO stage puts a delay cell ahead of an SRAM input only where
       its setup slack at SS is at least four times the 30 ps hold margin,
       120 ps. The packer's paths into the output buffer SRAMs, captured on
       ``clk_quarter`` at one core period, have 704 ps at 800 ps against
       792 ps, and fall from about +162 ps to about +74 ps of setup, so
       most of fbc8's SRAM delay cells are not placed. Hold there is left
       to a repair that aims at 7.5 ps on the flow's extraction, while
       sign-off read an SRAM clock pin 8.4 ps later, and fbc8's first
       sign-off failed there at -2.6 ps (``wd_in[78]`` of output buffer set
       0 bank 1), so hold at FF fails at the output buffer inputs.
     - The grade's rule follows from the delay cell's own delay at SS and
       the setup aim: a cell goes in where the pin keeps the ECO stage's
       20 ps setup aim at SS with the cell in place, timed again with it.
       HB1xp67 takes about 35 to 50 ps there, so a pin at +74 ps keeps 24
       to 39 ps. A pin still under the margin may take a second cell on the
       same rule, up to two an input. The 30 ps hold margin covers the
       repair's 7.5 ps plus the 8.4 ps of fbc8's extraction difference,
       15.9 ps (``ECO_SRAM_SETUP_AIM`` and ``ECO_SRAM_HOLD_CELLS`` in
       ``flow/fbc8_1250.mk``).
     - The SRAM input report of the grade's layout (``make
       fbc8_1250-sram-inputs``: setup at SS and hold at FF for each SRAM
       input group), and hold at FF in the grade's sign-off. Run g1250-r3
       put 658 delay cells ahead of SRAM inputs, kept at least 113 ps of
       setup at SS on every SRAM input and at least 13.1 ps of hold at FF
       in the flow's extraction, and its sign-off run g1250-s3 read
       +5.3 ps of hold at FF over the block. Closed, with 16 output buffer
       inputs left between 13.1 and 16 ps in the flow, under the rule's
       30 ps aim.
   * - G2
     - medium
     - fbc8's core of 51,738.7 um2 at 63% holds 15,135.2 um2 of standard
       cells beside 17,460.2 um2 of macros, and fbc8's netlist after the
       scan swap takes 15,132.3 um2. A resynthesis at 800 ps only 2%
       larger (303 um2) needs a die of about 53,220 um2 by the outline
       rule, over the outline goal of 52,750 um2. With the die pinned it
       starts at 63.6%, with the engine 7 fence at 65.2%, over the 65%
       rule.
     - The grade starts from fbc8's synthesized netlist and floorplan, with
       the die pinned at 271.296 x 194.400 um and fbc8's fences. The time
       is won after placement by threshold swaps at the same footprint,
       sizing and the placement of the loop's cones, and the final netlist
       is proved equal to fbc8's RTL.
     - The grade's floorplan against fbc8's (``make
       fbc8_1250-check-floorplan-fbc8``: die, starting utilization and
       fence density) and its bad run (``make
       fbc8_1250-check-floorplan-fbc8-bad``, a changed die must fail), and
       the ``die_area_um2`` goal of the grade's sign-off. On run g1250-r3
       the check held the die, 12 macros, 1,068 pins and 15 fences to
       fbc8's, with 62.99% at the start and 64.0% in the engine 7 fence,
       the bad run failed on the wider die, and sign-off read 52,739.9 um2.
       Closed.
   * - R1
     - low
     - The hand-off SDC comparison ran on fbc8's views outside a release
       run, and never on ECO 1's views. Release 1.1's ran on the views of
       run full4 and not again on those of full5 (integration datasheet,
       section 8). A release run can therefore hand over SDCs that no
       comparison has timed, and the grade's carry a period of their own.
     - ``make signoff`` runs the hand-off SDC comparison on every
       configuration's views, release 1.1, ECO 1, fbc8 and the grade, and
       fails if any differs.
     - Release 2.1's run. In run full8, ``make signoff`` ran the
       comparison on the views of release 1.1, ECO 1, fbc8 and the grade,
       ECO 1's for the first time, and every hand-off SDC timed as its
       committed SDC in both modes at SS, TT and FF. Closed.
   * - R2
     - low
     - The loop that runs a configuration's own checks is written out once
       for each configuration, three times in the Makefile (release 1.1,
       ECO 1 and fbc8), and the landing script has a sign-off step of its
       own for each of the three. The grade would make a fourth copy of
       each, and a change made to one copy can miss the others.
     - One list of configurations, from which ``make signoff`` and the
       landing script take each configuration's own checks and sign-off
       run.
     - CI (the landing checks) and release 2.1's run. The landing checks
       take every configuration's sign-off step from one function, and
       passed in CI with the grade's bench added. The Makefile's loops come
       from one list of configurations, which run full8 ran for all four
       configurations. Closed.

7 Spare cells and ECO 2
=======================

The spare cells and ECO 2 of release 2.2 were reviewed at limits, errors
and mode changes and against the budgets, from their plan, now section 15
of the specification, the requirements, the input port's RTL, the
floorplan and ECO stage scripts, the grade's settings, sign-off
configurations and run record, and the sign-off command's notes on frozen
checks, ECOs and spares. Rows M1 to M5 are its findings. Rows R3 to R5 came
from the review of release 2.1 and are answered in release 2.2. The last
column gives the test or run that covers each row, and where that has not
run yet it gives the test that will cover it, after "Open:".

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 32 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - An incremental reroute on the routed base also moves neighbouring
       nets and the clock trunks, and the clocks run on M4 to M7. The input
       register bits that would feed a term for P not 0
       (``beat_data[14:8]``) also carry line buffer write data east over
       the SRAMs on M6, so destroying their wires removes M6 and V5 shapes.
       Either way ECO 2 would change masks that it must hold.
     - The changed nets are routed alone. In a session from the base's DEF
       every untouched net is held as special wiring, only the changed
       nets are routed, up to M5, and their wiring is spliced back into the
       DEF. The difference takes P from the existing decode inside the
       input strip. The held layers, M6, M7, V5 and V6 at least, and the
       bound on rerouted nets come from the trial route and are committed
       before the run that they judge.
     - The frozen check of ECO 2's sign-off run eco2-s2, with base_layers,
       ports, pins, pin order, outline, clock tree and the held layers M6,
       M7, V5 and V6, against the base's final DEF. The 14 changed nets are
       routed alone in a session that holds every other net as special
       wiring, and none had or has wiring above M5 (run record of ECO 2,
       sections 4 and 5). Closed.
   * - M2
     - high, partly accepted
     - The base with spares needs every mask, because the spares are placed
       and legalized among the grade's cells, so release 2.2 cannot be a
       metal-only change of release 2.1. The base also takes release 2.1's
       place in the checkout.
     - Release 2.2 is an all-layer base revision of the grade with spares,
       and ECO 2 is a metal-only change of that base. The base is ECO 2's
       frozen design, and its tree and scripts stay as they are once ECO 2
       starts. Release 2.1 is rebuilt at its own commit. A sixth
       configuration to keep its layout in the checkout was not taken,
       because it would add about 40 minutes to every release run for a
       layout that no later work starts from.
     - ECO 2's frozen check against the base's final DEF in run eco2-s2,
       and the release run full10 of the five configurations from an empty
       build folder, which rebuilt release 1.1, ECO 1, fbc8, the base and
       ECO 2 and signed off each. Closed.
   * - M3
     - medium
     - A copy of the fan-in cones of the 27 changed registers
       (``pending_band_pairs``, 7 bits, ``pending_release``, 9,
       ``beats_left``, 8, and ``completing_ahead``, 3) rebuilds the
       release-table lookup, the decrements and the compares. Its hold
       muxes alone need 16 to 24 AO22 cells from as many groups, and the
       input strip holds few groups. Left ungated, ``pending_after`` loads
       a beat count of 255, that of a 256-beat band, for a band of 128
       beats after a P = 0 packet at a band start with P = 32 pending.
     - The change is a difference on the base netlist of about seven gates,
       a term for P not 0 gated by the existing packet decode on the
       existing selects, and ``pending_after`` is part of it. Every fence
       or strip holds at least four groups, and a group takes about
       1.3 um2 (specification, section 15.1).
     - The difference took five spares (an AOI22, an INV, a NOR2 and two
       BUFx4f) of two input-strip groups and 23 moved pins, on the strip's
       own decode. The run ``+test=stripe +seed=9`` counts its case at a
       band start with P = 32 pending (128 beats), passes in both
       simulators on the patched RTL and fails on the grade's. The spare
       report of the base and of ECO 2 lists the five used spares and finds
       every other in place. ECO 2's final netlist is proved equal to the
       resynthesized patched RTL by the project's equivalence check and by
       sign-off's equivalence and RTL checks (run eco2-s2). Closed.
   * - M4
     - medium
     - Spare flops left off the chains break the rule that every flop is
       on one of the 16 chains, and a later change that uses one needs a
       new clock sink, which the frozen clock tree rejects.
     - The spare flops are scan flops, inserted before scan stitching and
       the clock trees and without dont_touch. Each is stitched into a
       chain and clocked from its region's tree, with D tied low.
     - Scan shift through the 16 chains passed on the base (run g1250-r7)
       and on ECO 2 (run eco2-r4), with the 82 spare flops on them: chain 0
       holds 1,473 flops on ``clk_half``, chains 1 to 14 hold 2,189 or
       2,190 on ``clk_core`` and chain 15 holds 2,422 on ``clk_quarter``
       (34,551 flops). Each spare flop is on an ungated leaf, which
       sign-off's equivalence needed (run record of ECO 2, section 3).
       Closed.
   * - M5
     - medium
     - CI's 36 steps take 1,545 s here. The landing machine ran CI at 1.37
       times a clean run here (1,860 s against 1,356 s), so they take about
       35 minutes there, over the 30-minute aim, before ECO 2's checks are
       added.
     - The grade's layout, its routed-stage gate and its early sign-off
       move from CI to ``make signoff``. A clean CI run here stays under
       about 1,300 s with ECO 2's lock, design and bench checks added.
     - The grade's layout, routed-stage gate and early sign-off left CI for
       ``make signoff``, and ECO 2's tree and its lock, design and bench
       checks joined it: 35 steps. A clean clone of commit b224e2e passed
       them in 1,672 s with nothing else running, over the aim: the
       grade's layout had run beside the release's, whose serial chain
       (route 560 s, clock trees 249 s, the early sign-off 218 s and the
       tree and bench steps of the derivatives, about 170 s) sets the time.
       A clean clone of commit 64f1241, with the shift-mode bench and the
       new bad runs, passed 39 steps in 1,645 s at low priority beside
       release run full10. Open: the derivatives' tree steps and the final
       stage's checks can run beside that chain.
   * - R3
     - medium
     - The README was about 37,000 characters, with three pictures and five
       release sections, where the requirements ask for a short one.
     - The README keeps to about 10,000 characters. It gives what the
       design is, one picture, one table of targets with a column for each
       signed-off configuration and the run of each figure, a table of
       releases, what is open, how to build and test, and where the tools
       are described. The release sections move to a release document in
       ``doc/``.
     - The README was read as a new user would read it: 9,600 characters,
       one picture, one table of targets with a column for each signed-off
       configuration and its runs, the releases, the open items, building
       and testing and the tools pointer; the release sections are in
       ``doc/releases.rst``. Closed.
   * - R4
     - low
     - The power goal's comment in ``signoff/fbc8.toml`` named run fbc8-r7
       and 803 delay cells, where fbc8's final layout is run fbc8-r8 with
       1,063. ``flow/fbc8_1250.mk`` cited an architecture plan, where the
       project's document is the specification, section 14.
     - Both comments are corrected, and no build input changes.
     - Only comments changed. Release 1.1's and fbc8's final DEFs rebuilt
       byte for byte in the CI run of commit 53d03b8 (``fa9a3f64...`` and
       ``a380ddb1...``), with the grade's new ECO stage settings unset for
       them. Release run full10 rebuilt ECO 1's final DEF byte for byte
       (``01939859...``). Closed.
   * - R5
     - low
     - Sign-off read an SRAM clock pin of fbc8 8.4 ps later than the flow,
       and the cause was not traced. The SPEF probe of release 2.1 showed
       that it does not come from the ECO stage's one read of parasitics
       (run record of the grade, section 5). ECO 2 can repair hold only
       with spare delay cells, so the flow must predict sign-off's hold.
     - The difference is traced on one pin through the flow's and
       sign-off's reports (extraction, pin load, derate and clock path),
       and its cause is written in the record.
     - Traced on output buffer set 0 bank 1's ``wd_in[78]`` at FF (run
       record of ECO 2, section 6): sign-off's extraction reads the clock
       path 5.7 ps later than the flow's, spread over the wire-heavy stages
       of the tree, with 2% more resistance and 5% more capacitance on the
       long trunk nets; the cells, stages and pin loads are the same. Hold
       at FF on the base: flow +7.1 ps, sign-off +4.7 ps (runs g1250-r7,
       g1250-s7); on ECO 2: flow +7.1 ps, sign-off +4.7 ps (runs eco2-r4,
       eco2-s2). Closed.

8 Shift mode and check strength
===============================

Release 2.2's RTL checks and the project's own scripts were reviewed
against the two signed-off modes and the requirements' limits. Rows S1 to S4
are the findings, and rows S5 and S6 those of a scan test with capture
cycles. The last column gives the test or run that covers each
row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 32 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - low
     - The RTL's assertions were enabled by the domain reset alone. In
       shift mode every clock is ``clk_scan`` and the tester holds
       ``rst_n`` high, so with a band in the engines the engine's row bus
       check fired on the third ``clk_scan`` edge, and the output buffer's
       credit check within 200 shift cycles.
     - Every functional assertion (engine, engine pack, input port, output
       buffer, SRAM wrappers) is masked while ``scan_en`` is high, and
       since row S5 while ``scan_mode`` is high. The netlist does not
       change, since assertions are not synthesized.
     - ``make sim-shift`` (``tb/fbc_shift_tb.sv``): shift entered with a
       P = 8 band in flight, 256 ``clk_scan`` cycles with ``clk_core``
       stopped or running, then reset, sync and the band again, which must
       match its function-mode output. It failed on the engine's check on
       the RTL before the mask, and passes in all five configurations' own
       scripts and in CI. Synthesized netlist and final DEFs unchanged
       (run full10). Closed.
   * - S2
     - medium
     - The skew within ``clk_core`` left out the 15 divider registers,
       which hang on their own taps ahead of the tree, although some carry
       data into ``clk_core`` logic. The README's 19.8 to 22.8 ps were the
       tree's alone.
     - The skew check measures every register of the domain, divider
       registers included, and the crossing-skew report gives both
       figures. The miss stands in the pending list with its figures at SS
       and FF for each configuration, and the check fails above them.
       Meeting 60 ps needs the dividers' data flops on the balanced tree,
       a new layout of each configuration, which is not made.
     - ``make checks`` and ``checks-skew-bad`` (no rows, and the
       ``clk_core`` row lowered to 1.0 ps) in every configuration's own
       scripts (run full10). Open: the skew within ``clk_core`` is 216.5 to
       246.0 ps at SS.
   * - S3
     - low
     - The floorplan check took its utilization, aspect and density targets
       from the settings that it checks, so ``CORE_UTILIZATION = 58`` passed
       as "target 58 +/- 1".
     - 63% utilization, 1.4:1 and 65% region density are fixed figures of
       the script, and each setting is judged against them too.
     - ``make check-floorplan-setting-bad`` in CI and fbc8's own scripts:
       ``CORE_UTILIZATION=58`` fails. Closed.
   * - S4
     - low
     - The route gate passed any nonzero overflow as open under a route
       overflow row, up to the route stage's stop at 60 edges, and the
       route stage's comment said that any overflow stops it.
     - Each row gives its counts after repair and at the first global
       route, and the gate fails a figure above its row's count. The
       comment is corrected.
     - ``make check-route-overflow-bad`` in CI and
       ``NAME-route-gate-overflow-bad`` in fbc8's, the grade's and ECO 2's
       own scripts: both figures one over the row fail. Closed.
   * - S5
     - low
     - In a scan test's capture cycles (``scan_mode`` high, ``scan_en``
       low) the clock muxes still select ``clk_scan`` and the domain
       resets are still bypassed, but the checks masked by ``scan_en``
       were on. With a P = 8 band in the engines, the engine's row bus
       checks or the output buffer's credit check fired on a capture edge
       in 14 of 24 scan tests (seeds 1 to 24) at seven engines.
     - Every check is masked while ``scan_mode`` is high, and the ports
       added for the mask carry ``scan_mode``. The engine and its pack
       stage take ``scan_mode`` as a new port, which the locked ECO 1 patch
       names. Synthesis reads the RTL without that port
       (``flow/synthesis_text.py``), because it draws every cell anew when
       the engine's port list changes, so the netlists and layouts of the
       five configurations stay as signed off.
     - ``make sim-shift``: four scan tests of shift, capture (1 to 4
       pulses) and shift with the counts drawn from the seed, then reset,
       sync and the band again. All four failed on a capture edge on the
       RTL masked by ``scan_en``, and pass in every configuration's own
       scripts and in CI. Netlists and final DEFs unchanged (run full11).
       Closed.
   * - S6
     - low
     - A check can still fire as the block leaves scan mode, before the
       reset of integration section 3 takes. A clock mux gives a divided
       clock an edge when ``scan_mode`` falls with its divider high, and
       ``clk_core`` edges before the domain reset takes run on the state
       that the scan test left.
     - None. Function is undefined there, and the block is reset and
       synced before it is used. Masking the checks until the next domain
       reset would need state in each checked unit.
     - ``make sim-shift-exit``: 2 of 4 scan tests fail at seven engines
       and 3 of 4 at eight. Open, listed in integration section 9.
