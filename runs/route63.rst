.. =============================================================================
.. route63.rst  Routing from the 63% start
.. =============================================================================

===================================
Run record: routing from 63% start
===================================

1 Starting point
================

The first routed layout (run route60, ``runs/signoff_full1.rst``) started
at 60% utilization, because at the specification's 63% the global route
overflowed. The runs below took the block from a 63% start to a clean
detailed route with the flow of commit 1b7fdad and later. Each run was made
from scratch, from the floorplan stage on, with 4 threads and 8 for the
detailed route.

2 Runs
======

The runs are listed below with the change that each one tried. Overflow is
the count of gcell edges over capacity at the first global route and after
the repairs that follow it. Timing is the flow's own report, after the ECO
stage for the runs that were kept and after the clock tree stage for the
others.

========= ======================================= =========== ===== ======== ======= ==================================
Run       Change                                  Overflow    DRC   Setup    Hold    Result
========= ======================================= =========== ===== ======== ======= ==================================
route63a  flow of 1b7fdad at 63%                  91          -     +20.5    +4.5    stopped at global route
route63b  M5 and M6 straps at 10.8 um             30, 54      0     +29.4    +5.9    routed, over the overflow goal
route63c  one tile leaves each engine (081362b)   3, 3        0     +40.0    +5.8    routed; clk_quarter late, kept
route63d  input strip sized for hold buffers      46, 52      -     +19.0    +5.2    worse, taken back
route63e  release registers in the port fence     -           -     -        -       trees later still, stopped
route63f  out_buffer registers in the port fence  15, 24      0     +40.5    +5.8    every window met, kept
route63g  VDD and VSS straps alternating          18, 20      -     -        -       no better, taken back
========= ======================================= =========== ===== ======== ======= ==================================

3 Causes and fixes
==================

In route63a the overflowing gcells held 1,080 net entries, 439 of them on
packer nets and 425 on the repeaters of those nets. They lay in single gcell
columns across the gather channel and the engines beside it, at x = 120.2,
136.4 and 152.6 um, which are M5 strap positions: the stacked vias from the
M2 rails to each strap pair take M3 and M4 tracks, and there the tile wires
of every engine run across. A second group lay in the north-west corner, where
the input strip meets the first line-buffer macro.

The static drop with straps at 5.4 um was 0.39% against the 3% limit (run
full1), so the straps moved to a 10.8 um pitch (route63b). That halved the
via columns and freed M6 tracks over the macros, and the first global
route fell from 91 to 30 edges, but repair buffers brought it back to 54.

The packer took two 512-bit tiles from each engine and selected one, so
7,168 wires ran from the engines to the first gather stage. With the selects
registered in the packer and applied inside each engine (commit 081362b),
3,584 wires remain and the gather is an OR tree. The global route of
route63c overflowed on 3 edges, one track each: two in the north-west corner
and one beside the distributor. Its detailed route was clean, setup was
+40.0 ps and hold +5.8 ps after the ECO stage, and both netlists proved
equal to the RTL.

In route63c the clock tree stage placed 3,004 hold buffers for the
compositor inputs in the 3.4 um input strip, which had been sized for the
input port alone, and 400 input port cells were pushed into the line buffer
channels. Sizing the strip for six hold buffers per input (route63d) made the
north-west corner worse (37 edges there), so that change was taken back.

route63c also left ``clk_quarter`` late: its tree had eight levels, its
sinks were at 399.0 to 415.4 ps against the 370 to 410 ps window, and the
own crossing check measured 60.4 ps at SS and 60.9 ps at FF from the
packer's ``tile_data`` registers to the output buffer SRAMs, over the 60 ps
limit. The tree spanned the die because 195 release registers of the output
buffer, 128 tag registers and the ``clk_quarter`` reset synchronizer were
placed in the west and middle regions, near the logic they read from. Fencing
the release registers alone (route63e) still left the tag registers spread
from x = 40 um to the east edge, and every tree came out later at the clock
tree stage (``clk_core`` 376.8 to 393.2 ps), so the run was stopped. In
route63f every named register of the output buffer and the ``clk_quarter``
synchronizer join the output port's fence.

The clock tree stage of route63f put ``clk_quarter`` at 374.8 to 402.2 ps,
and the ECO stage balanced the three trees into their windows. Its global
route overflowed on 15 gcell edges and on 24 after repair, one track each, in
the gcell columns of the M5 straps at x = 109.4 and 120.2 um where they cross
the gather channel, and the detailed route was clean. A taller gather channel
(at 30% in place of 40%) would have needed 65.8% in the engine fences, over
the 65% rule, so it was not built. Alternating the VDD and VSS straps at half
the pitch (route63g) spread the via stacks but gave 18 and 20 edges in other
places, so it was taken back.

4 Results
=========

The figures of route63f after the ECO stage (commit 63265de) are listed
below, from the flow's report (``runs/excerpts/route_report.txt``). A second
run of the flow from scratch in another build folder gave the same figures.

============================ ===================================
Figure                       Value
============================ ===================================
Start utilization            63.00% (core 262.55 x 187.38 um)
Cells, fill excluded         102,183 (1,708 clock tree)
Final utilization            73.3%
Global route overflow        15 edges, 24 after repair
Detailed route violations    0, also after fill
clk_core setup at SS         +40.5 ps
Hold at FF                   +5.8 ps
Shift mode setup, hold       +6,349 ps, +5.8 ps
Loop stage 1 and 2 setup     +42.1 and +81.6 ps
clk_core insertion at SS     355.0 to 371.9 ps
clk_half insertion at SS     375.2 to 385.1 ps
clk_quarter insertion at SS  373.7 to 385.6 ps
Worst crossing skew at SS    25.8 ps (registers)
============================ ===================================

5 Via stacks in the gather channel
==================================

The overflow of route63f sat in the gcell columns of the M5 straps at
x = 109.4 and 120.2 um, where the tile wires cross the gather channel. The
M2-to-M5 via stacks under each strap pair take M3 and M4 tracks there. The
power grid stage can therefore leave the stacks out inside the gather fence
(``PDN_CHANNEL_STACKS``), and the runs below judged that at the route stage's
global route. Each started from the floorplan with the flow of commit
eb7674f or its uncommitted trial.

========= ================================================= =========== ===================================
Run       Change against route63f                           Overflow    Result
========= ================================================= =========== ===================================
route63h  no stacks in the channel                          13 (13)     moved into engine 0 and x = 86.6 um
route63i  stacks on every third strap column                21 (23)     moved to x = 120.2 um in the engines
route63j  every third column, and hold delay cells          14 (14)     kept, ECO and GDS
route63k  all stacks, and hold delay cells                  35 (40)     stopped at global route
========= ================================================= =========== ===================================

With no stacks the channel's 47 rows are fed only from the stacks beyond its
ends, 83 um apart. route63h overflowed on 13 edges, now in engine 0 next to
the channel (x = 102 to 103 um) and in the column at x = 86.6 um beside the
line buffer macros. With stacks on every third column (98.6, 131.0 and
163.4 um) the rails are fed at 32.4 um at most, and route63i overflowed on
23 edges, along the strap column at x = 120.2 um through engines 0, 1 and 3
above and below the channel. The congestion follows the tile wires from the
channel into the engines, so no choice of stacks inside the channel removes
it. The overflow is one track on each edge in every run, and the detailed
route was clean in each run that reached it.

route63j keeps every third column and adds the hold delay cells of section
6. Its global route overflowed on 14 edges and on 14 after repair (24 in
route63f), in the strap column at x = 120.2 um and along the east end of
the channel at x = 174 um. route63k, with every stack and the delay cells,
gave 35 and 40. The spread between route63i, route63j and route63k is as
large as the effect of the stacks, so the overflow is recorded with its
best figure in the layout that was kept, and ``signoff/pending`` keeps its
row.

6 Hold repair on the compositor inputs
======================================

In route63f each of the 514 compositor inputs (``in_valid``, ``in_cfg`` and
``in_data``) ran through 4 to 9 hold buffers behind its input buffer, 3,291
in all (``make input-hold``). The
worst input paths at FF, read from the ECO stage with extracted wires, show
what makes up the requirement. The shift mode binds, because its port
budget counts from the mean ``clk_scan`` arrival over every register, which
the ``clk_core`` registers dominate, while the port registers belong to the
``clk_half`` tree.

============================================ ============ ============
Part of the requirement (``in_data[0]``)     Shift, ps    Func, ps
============================================ ============ ============
Reference, mean arrival (early)              195.1        205.9
Port register clock arrival (late)           257.1        239.6
Skew and OCV between the two                 62.0         33.7
Clock uncertainty                            8.0          8.0
Library hold time                            6.7          6.7
Required data delay from the reference       76.7         48.4
Port wire and input buffer                   20.3         20.3
Left to hold buffers                         56.4         28.1
============================================ ============ ============

Of the 62.0 ps, the 5% derates on a clock path of about 226 ps account for
about 22 ps and true skew for about 40 ps. The minimum input delay of 0 is
the specification's, so the fix is in the cells that hold repair inserts.
The platform's list of cells not to use bars the delay cells (HB1xp67 to
HB4xp67), so the repair strung BUFx2 and BUFx4 of 11 to 23 ps each. With the
delay cells allowed in hold repair alone (``HOLD_DELAY_CELLS``), an HB4xp67
gives about 36 ps, and each input takes two to four cells, three for most.

========================================= ============ ============
Figure                                    route63f     route63j
========================================= ============ ============
Hold cells behind the compositor inputs   3,291        1,524
Cells in series behind an input           5 to 10      3 to 5
Hold buffers of the tree stage's repair   13,699       7,723
Input port fence density, final layout    99.5%        96.0%
Input port cells outside the fence        487          150
Cells after the ECO stage                 102,183      97,555
Final utilization                         73.3%        72.0%
Global route overflow                     15 (24)      14 (14)
Setup at SS, hold at FF (flow report)     +40.5, +5.8  +40.0, +5.9
========================================= ============ ============

The count of the tree stage's hold buffers also moves with the placement:
route63h and route63i, without the delay cells, took 9,605 and 11,946. The
count on the compositor inputs is set by the requirement above and does not
vary in that way.

7 Open
======

The global route is not free of overflow (``signoff/pending``). The SRAM
timing rests on typical-only views.
