.. =============================================================================
.. integration.rst  Hagondange-FBC integration datasheet
.. =============================================================================

=============================
Hagondange-FBC integration
=============================

Hagondange-FBC is delivered as one hard block, ``fbc``, built in the ASAP7
kit. It holds seven DPCM engines on a 1.11 GHz ``clk_core``, divides that
clock for its ``clk_half`` and ``clk_quarter`` domains, and contains
twelve SRAM macros. The chip carries two instances, one for each render
output to memory. This is release 1.1, commit 2c0ff5a, whose layout was
built from a clean checkout and passed the sign-off command in both modes
at the SS, TT and FF corners (run full5). Port behavior is given in the
Hagondange-FBC interface, and the design in the Hagondange-FBC
specification.

1 Outline and pins
==================

The die is 264.708 x 189.540 um (50,172.8 um2), with its origin at the lower
left corner. The rows of the DEF give a core box from (1.080, 1.080) to
(263.628, 188.460) um, which is 262.548 x 187.380 um. The abstract view
obstructs M1 to M7 over the whole outline, so chip wires can cross the block
only above M7.

Signal pins stand on the west, north and east edges, and the south edge has
none. The pins of each edge are summarized below by layer, as the abstract
view gives them. Coordinates are pin centers along the edge (y on the west
and east edges, x on the north edge), and the pitch is the distance between
neighboring pins of one layer.

====== ===== ===== ============ ============= =================== ==============
Edge   Layer Pins  First        Last          Span (um)           Pitch (um)
====== ===== ===== ============ ============= =================== ==============
west   M4    258   in_data[0]   in_data[511]  1.260 to 188.268    0.720 or 0.768
west   M6    257   in_data[1]   in_data[510]  1.616 to 187.920    0.704 or 0.768
north  M5    38    scan_in[15]  scan_out[15]  110.220 to 150.204  1.056 or 1.104
east   M4    258   out_data[0]  out_data[511] 49.068 to 140.508   0.336 or 0.384
east   M6    257   out_data[1]  out_data[510] 49.232 to 140.304   0.320 or 0.384
====== ===== ===== ============ ============= =================== ==============

On the west and east edges the pins alternate between M4 and M6 and run in
bit order from south to north. Over both layers, neighboring pins are
0.364 um apart on average on the west edge and 0.178 um on the east edge.
The handshake pins sit at the middle of each edge, between bits 255 and 256
of the data bus, as listed below, and keep the alternation and pitch.

====== =========== ===== ========
Edge   Pin         Layer y (um)
====== =========== ===== ========
west   in_cfg      M4    94.428
west   in_ready    M6    94.800
west   in_valid    M4    95.148
east   out_last    M4    94.572
east   out_ready   M6    94.800
east   out_valid   M4    94.956
====== =========== ===== ========

The north pins are all on M5 at a mean pitch of 1.08 um, about the middle of
the edge. From west to east they are ``scan_in[15]`` down to ``scan_in[0]``,
then ``scan_mode``, ``scan_en``, ``clk_scan`` (x = 129.660 um), ``rst_n``,
``clk_core`` (x = 131.820 um) and ``div_sync``, then ``scan_out[0]`` up to
``scan_out[15]``.

Each pin is one rectangle that touches the die boundary, 0.084 x 0.024 um on
M4, 0.070 x 0.032 um on M6 and 0.024 x 0.084 um on M5 (width x height). The
supply pins are described in section 6.

2 Clocks
========

The chip supplies ``clk_core`` and ``clk_scan`` from its clock controller.
The block divides ``clk_core`` by two and by four for its ``clk_half`` and
``clk_quarter`` domains, while the compositor and the memory port derive
their divided clocks from the same root. The clocks are listed below
with the setup and hold uncertainty that the block was timed with.

============ ================================ ========= ======= ====== ======
Clock        Source                           Period    Setup   Hold   Mode
============ ================================ ========= ======= ====== ======
clk_core     pin ``clk_core``                 0.900 ns  27 ps   8 ps   func
clk_half     divide-by-2 of ``clk_core``      1.800 ns  54 ps   8 ps   func
clk_quarter  divide-by-4 of ``clk_core``      3.600 ns  108 ps  8 ps   func
clk_scan     pin ``clk_scan``                 10.0 ns   300 ps  8 ps   shift
============ ================================ ========= ======= ====== ======

The block assumes that each clock pin is driven by a BUFx8 of the clock
controller. Counted from the ``clk_core`` pin at SS, the block's trees reach
their registers and SRAMs at the insertion delays below, from the flow's
report of run full5. The compositor's and the memory port's clocks are
balanced against these trees (section 4).

============ ===================== ==========
Tree         Insertion at SS       Mean
============ ===================== ==========
clk_core     355.3 to 375.0 ps     365.3 ps
clk_half     381.5 to 397.3 ps     384.2 ps
clk_quarter  375.3 to 385.9 ps     377.8 ps
============ ===================== ==========

2.1 Divider sync
----------------

``div_sync`` is sampled on ``clk_core``, and a sync is a sampled rise. Edge
E0 is the ``clk_core`` edge that first samples ``div_sync`` high after it was
sampled low. Both divided clocks then rise on edge ``E0 + 8``, and every two
(``clk_half``) and four (``clk_quarter``) core cycles after it. A sync that
finds the dividers off phase holds both divided clocks low from ``E0 + 2``
until ``E0 + 8``, so no divided period is shortened, and it restarts the
block as a reset does. A sync that finds them in phase changes nothing, except
that it ends the hold of an earlier off-phase sync (specification, section
5.1).

The Hagondange-FBC specification (section 5.1) places the sync in the
chip's clock controller, which must make ``E0 + 8`` one of the common rising
edges of the compositor's and the memory port's divided clocks. The
controller must therefore do the following.

* Launch ``div_sync`` from a ``clk_core`` register, within the input budget
  of the Hagondange-FBC interface, section 6, so that E0 is a known edge.
* Hold ``div_sync`` low on at least one ``clk_core`` edge before each rise.
* Raise it so that E0 falls eight core edges before an edge on which the
  chip's ``clk_half`` and ``clk_quarter`` both rise. These edges recur every
  four core cycles, so E0 is itself such an edge.
* Send a sync after each release of ``rst_n``, because the block stays in
  reset until one arrives (section 3).
* Repeat a sync while the block runs only on such an edge, because a sync off
  phase drops the bands in flight.

Before the first sync after power-up the divider phase is unknown.

3 Reset
=======

``rst_n`` is asynchronous and active low. It must stay low for at least 4
``clk_core`` cycles, and ``clk_core`` must run while it is low, because every
flop of the block resets synchronously. The dividers keep running through the
reset. The three domain resets are always asserted together, and no domain
can be reset alone.

The sequence that the chip drives is listed below with the block's response,
counted in ``clk_core`` edges.

==== ========================================= ==============================================
Step Chip                                      Block
==== ========================================= ==============================================
1    pulls ``rst_n`` low for at least 4 core   The core domain is in reset from the 3rd edge,
     cycles, with ``clk_core`` running         and the divided domains from their own 2nd
                                               edge after that. ``in_ready`` and
                                               ``out_valid`` are low within the bound of
                                               the specification, section 5.2.
2    releases ``rst_n``                        All domains stay in reset.
3    sends a sync, sampled at edge E0, on the  The divider phase is set, and the divided
     second ``clk_core`` edge after ``rst_n``  clocks rise at ``E0 + 8``.
     rises or later
4    waits                                     The core domain leaves reset at ``E0 + 24``,
                                               ``clk_half`` at ``E0 + 28`` and
                                               ``clk_quarter`` at ``E0 + 32``.
5    sends a configuration packet with FS      ``in_ready`` is high from ``E0 + 34``. Beats
                                               before the packet are dropped.
==== ========================================= ==============================================

A sync during reset moves the divider phase but releases nothing, so the
releasing sync must come after ``rst_n`` has risen. A sync off phase while
the block runs asserts the domain resets from ``E0 + 2`` and releases them
from ``E0 + 24`` as in steps 4 and 5. In shift mode the reset synchronizers
are bypassed and ``rst_n`` drives the domain resets directly (section 5).

4 Port timing
=============

Each port budget counts from the mean clock arrival at the port registers.
This is the arrival of the port's clock averaged over the registers that the
port's paths reach, taken at each corner once the clock tree is built. Before
the tree, the ideal clock edge stands in. An input budget is the time after
that edge that the outside takes to bring data to the pin, and an output
budget is the time before the next edge that the outside needs after the pin.
The minimum budgets are zero.

The chip therefore times each neighbor against the clock as it arrives at
the block's port registers, not against the ``clk_core`` pin. The
``clk_core`` port registers spread 14.6 ps about their mean at worst (SS),
against a limit of 45 ps (5% of the period), in run full5. Any skew between a
neighbor's clock and that mean, and the neighbor's hold time, must be
covered by delay on the chip's side, because the block meets hold only for
data that changes at the reference edge or later.

The part of each period that the block keeps is listed below for each edge,
with what the chip's side must meet. The budgets themselves are those of the
Hagondange-FBC interface, section 6, except where a value is given.

====== ================================ ============ ============================ ==================================
Edge   Ports                            Clock        Block's part                 Chip's side
====== ================================ ============ ============================ ==================================
west   ``in_valid``, ``in_cfg``,        clk_half     1.000 ns, pin to input       compositor launch and wire within
       ``in_data``                                   register                     the input budget
west   ``in_ready``                     clk_half     0.900 ns, register to pin    wire and compositor capture within
                                                                                  the output budget
east   ``out_valid``, ``out_last``,     clk_quarter  2.050 ns, register to pin    wire and memory port capture
       ``out_data``                                                               within the output budget
east   ``out_ready``                    clk_quarter  1.900 ns, pin to register    memory port launch and wire within
                                                                                  the input budget
north  ``div_sync``                     clk_core     0.500 ns, pin to register    controller launch and wire within
                                                                                  the input budget
north  ``scan_in``, ``scan_out``        clk_core     0.500 ns each way            0.40 ns each way in function mode
north  ``rst_n``                        none         0.900 ns to each reset       no timing relation
                                                     synchronizer
====== ================================ ============ ============================ ==================================

The budgets hold for the drivers and loads below. Each input other than a
clock comes from the edge repeater of a neighbor block (BUFx4). Each output
sees one such repeater input (0.5 fF) at the end of at most 50 um of M4 or M5
(0.17 fF/um), which is 9 fF and is taken as 10 fF.

The Liberty views relate each port to the ``clk_core`` pin, the ports on
``clk_half`` and ``clk_quarter`` included. The chip's constraints must
therefore give the west ports the ``clk_half`` period and the east ports the
``clk_quarter`` period, on the common edges that the sync sets (section 2.1).

5 Shift mode
============

The block has two signed-off modes. In function mode ``scan_mode`` and
``scan_en`` are both low. In shift mode both are high, the three clock muxes
select ``clk_scan``, the reset synchronizers are bypassed, and every flop
shifts on one of 16 chains. The dividers and the reset sequence are on the
chains too. Capture (``scan_mode`` high, ``scan_en`` low) is not a
signed-off mode.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses
from one clock tree to another, so no lock-up latch is needed. Within its
tree a chain passes through the flops of one clock leaf before it moves to
the next leaf, so that few hops see the skew between leaves. Each flop
feeds the next from its inverted output, through the repeaters, inverters
and hold cells that the router added, so test patterns must be generated
from the delivered netlist. The chains of that netlist, traced from each ``scan_in`` pin to its
``scan_out`` pin, are listed below.

========= ============ ================ ========
Chains    Tree         Flops a chain    Flops
========= ============ ================ ========
0         clk_half     1,443            1,443
1 to 14   clk_core     1,925 or 1,926   26,954
15        clk_quarter  2,418            2,418
all                                     30,815
========= ============ ================ ========

Chains 4, 5, 9 and 10 hold 1,926 flops and the other ``clk_core`` chains
1,925. The longest chain sets a load of 2,418 shift cycles, 24.2 us at the
10 ns period. The ports are given to the chains in the order of the chain
heads from west to east, so a rebuilt layout can number the chains
differently.

The tester budgets of shift mode are listed below. They count from the mean
arrival of ``clk_scan`` at the port registers, as in section 4.

=========================================== ================================
Ports                                       Budget on clk_scan
=========================================== ================================
``scan_in``                                 input 3.0 ns
``scan_out``                                output 3.0 ns
``div_sync``, ``in_*``, ``out_ready``       input 1.70 ns
``in_ready``, ``out_*``                     output 1.55 ns
``rst_n``                                   5.0 ns to the domain resets
=========================================== ================================

The tester's pads and the chip's route to the block take at most 3 ns each
way, which leaves the block 7 ns of the shift cycle for the first and last
segment of each chain. The functional ports are held or ignored during shift
and take the widest functional budgets, so that no path is left untimed. The
tester holds ``rst_n`` high while the chains shift. ``scan_mode`` is set once
for each mode and never changed while a clock runs, and ``scan_en`` is held
high through shift, so neither is timed against ``clk_scan``. In run
full5, shift setup closed at +6,344.2 ps and hold at +6.1 ps in the flow's
report, and ``clk_scan`` reached the port registers within 14.4 ps of their
mean at SS.

Because the chains load the dividers and the reset sequence, the block must
be taken through the reset of section 3, with its sync, before it returns to
function mode.

6 Power
=======

The supplies are ``VDD`` and ``VSS``, one domain, with pins on M7 only. The
pins are the block's M7 straps, which run from south to north over the whole
core. They are listed below.

====== ======= ============================= ======= ======== ===================
Net    Straps  Center x (um)                 Pitch   Width    y (um)
====== ======= ============================= ======= ======== ===================
VDD    12      12.880 to 250.480             21.6 um 0.544 um 1.071 to 188.469
VSS    13      2.080 to 261.280              21.6 um 0.544 um 1.071 to 188.469
====== ======= ============================= ======= ======== ===================

``VDD`` and ``VSS`` straps alternate 10.8 um apart. The analysis below feeds
each rail at all of its M7 pins, so the chip's grid must reach each of them.
The grid inside the block is listed below.

====== =========== ================== =========== ====================================
Layer  Direction   Width (um)         Pitch (um)  Use
====== =========== ================== =========== ====================================
M1     horizontal  0.018              0.54        rails on the cell row boundaries
M2     horizontal  0.018              0.54        rails over the M1 rails
M5     vertical    0.120, pair 0.072  10.8        straps, also across each macro to
                   apart                          its M4 supply pins
M6     horizontal  0.288, pair 0.096  10.8        straps
                   apart
M7     vertical    0.544              21.6 a net  straps that carry the block pins
====== =========== ================== =========== ====================================

The rails reach the M5 straps through stacked vias at every strap crossing,
except inside the gather channel in the middle of the block (x = 91.0 to
174.2 um, y = 71.0 to 83.7 um). There only every third strap column (x =
98.6, 131.0 and 163.4 um) carries stacks, so that the tile wires have the M3
and M4 tracks, and the channel's rails are fed at 32.4 um at most.

The static drop is analysed at the power of the bench's workload on the
final netlist, at the typical corner in function mode, and a fixed power is
added for each macro. The assumptions are listed below.

=================================== ===============================
Assumption                          Value
=================================== ===============================
static drop limit                   3% on each rail
fakeram_256x128                     3.0 mW per macro, 8 macros
fakeram7_64x256                     2.0 mW per macro, 4 macros
workload power, typical corner      75.8 mW (run full5)
=================================== ===============================

The drop measured on each rail is listed below. Any drop in the chip's grid
comes on top of it.

====== ============= ======= =========
Rail   Static drop   Limit   Run
====== ============= ======= =========
VDD    1.30%         3%      full5
VSS    1.45%         3%      full5
====== ============= ======= =========

7 SRAM macros
=============

The block contains twelve SRAM macros of two kinds, as listed below with
their place in the DEF.

======================================== ================ ======================== ===========
Instance                                 Macro            Origin (um)              Orientation
======================================== ================ ======================== ===========
``u_line_buffer/u_set0_bank0/u_macro``   fakeram_256x128  (5.508, 1.104)           FN
``u_line_buffer/u_set0_bank1/u_macro``   fakeram_256x128  (47.318, 1.104)          FN
``u_line_buffer/u_set0_bank2/u_macro``   fakeram_256x128  (5.508, 104.448)         FN
``u_line_buffer/u_set0_bank3/u_macro``   fakeram_256x128  (47.318, 104.448)        FN
``u_line_buffer/u_set1_bank0/u_macro``   fakeram_256x128  (28.438, 1.104)          N
``u_line_buffer/u_set1_bank1/u_macro``   fakeram_256x128  (70.248, 1.104)          N
``u_line_buffer/u_set1_bank2/u_macro``   fakeram_256x128  (28.438, 104.448)        N
``u_line_buffer/u_set1_bank3/u_macro``   fakeram_256x128  (70.248, 104.448)        N
``u_out_buffer/u_set0_bank0/u_macro``    fakeram7_64x256  (186.976, 1.104)         FN
``u_out_buffer/u_set0_bank1/u_macro``    fakeram7_64x256  (186.976, 141.648)       FN
``u_out_buffer/u_set1_bank0/u_macro``    fakeram7_64x256  (230.378, 1.104)         N
``u_out_buffer/u_set1_bank1/u_macro``    fakeram7_64x256  (230.378, 141.648)       N
======================================== ================ ======================== ===========

The block was built on the kit's abstract views of these macros,
16.720 x 84.000 um for fakeram_256x128 and 33.250 x 46.800 um for
fakeram7_64x256, each with its pins on one long edge on M4. The memory views
that the chip uses must match these abstracts.

The kit gives one typical Liberty view (0.70 V, 25 C) for each macro, and it
stands in at the SS, TT and FF corners alike. The macro delays therefore
carry a 10% derate in place of the 5% of the cells, and the SRAM paths, the
block's power and its IR drop are estimates.

The GDS holds no memory layout. The cells ``fakeram_256x128`` and
``fakeram7_64x256`` are empty, and the chip merges its memory views into
them. The kit's simulation model of the 256x128 macro ORs a write into the
old word and that of the 64x256 macro is empty, so the block was verified
with the project's models (``tb/models``), in which a write replaces the word
and a read returns it on the next clock edge.

8 Views
=======

The views of the routed block are written by ``make views`` into
``build/views``, and are listed below with the commit of the release run, full5.

========================= ================================================== ========
File                      Contents                                           Commit
========================= ================================================== ========
``fbc.gds``               layout, standard cells merged, SRAM cells empty    2c0ff5a 
``fbc.def``               routed layout with the supply grid                 2c0ff5a 
``fbc.lef``               abstract view with outline, pins and M1 to M7      2c0ff5a 
                          blocked
``fbc_slow.lib``          timing model, SS, 0.63 V, 100 C                    2c0ff5a 
``fbc_typical.lib``       timing model, TT, 0.70 V, 25 C                     2c0ff5a 
``fbc_fast.lib``          timing model, FF, 0.77 V, 0 C                      2c0ff5a 
``fbc.v``                 final netlist with the scan chains stitched        2c0ff5a 
``fbc.spef``              parasitics of the routed block                     2c0ff5a 
``fbc_func_slow.sdc``     function mode constraints, SS                      2c0ff5a 
``fbc_func_typical.sdc``  function mode constraints, TT                      2c0ff5a 
``fbc_func_fast.sdc``     function mode constraints, FF                      2c0ff5a 
``fbc_shift_slow.sdc``    shift mode constraints, SS                         2c0ff5a 
``fbc_shift_typical.sdc`` shift mode constraints, TT                         2c0ff5a 
``fbc_shift_fast.sdc``    shift mode constraints, FF                         2c0ff5a 
========================= ================================================== ========

Each Liberty view is written in a session with its corner alone, from the
routed block and its parasitics, with propagated clocks. It models function
mode only, with the function constraints less their driving cells
(``model.sdc`` beside the views), because the model would otherwise count the
clock driver into every arc.

The project's SDCs set each port budget from the mean clock arrival at the
registers through a procedure of the sign-off command, which names the
register clock pin nearest that mean as the budget's reference. The hand-off
SDCs are these constraints as read on the routed block, written out with
the reference pin of each port delay. The pin and its arrival change with
the corner, so each mode has one SDC for each corner, to be read with the
netlist, the SPEF and the libraries of that corner. They need no procedure of
the sign-off command. Timed on the routed block, each gave the same worst
setup and hold slack for every clock and through every port as the project's
SDC, within 0.1 ps (``make views-sdc-compare`` on the views of run full4,
written by the same script, and not run again on those of full5).

Release 1.2 (ECO 1) writes the same views of its own layout into
``build/eco1/views`` with ``make eco1-views``. Its ports, pins, outline and
placement of every release cell are those of release 1.1, and the views
compare with release 1.1's as listed below.

========================= ============================================================
File                      Release 1.2 against release 1.1
========================= ============================================================
``fbc.lef``               unchanged, byte for byte
``fbc.gds``, ``fbc.def``  new cells and fill in the input port, distributor and engines,
                          and the nets routed again
``fbc.v``                 19 new registers, 66 cone cells, 8 buffers and 10 hold cells
                          added, one hold cell removed, 19 scan hops split by the new flops
``fbc.spef``              new and rerouted nets
``fbc_*.lib``             the same arcs and pins, with delays moved by the new loads
``fbc_*.sdc``             the same constraints, with other reference register pins for
                          the port budgets, because the mean arrivals moved with the new
                          sinks
========================= ============================================================

From a clean checkout, ``make views`` runs synthesis and all layout stages
first, and ``make signoff`` builds everything and judges it.
``tools/README.rst`` names the tool and version that run synthesis, the
router and the GDS merge.

9 Known limits
==============

The limits that remain on the delivered block are listed below, each with
the figure that bounds it and the run it comes from.

================================ ============================================================ ============
Limit                            Figure                                                       Run
================================ ============================================================ ============
global route overflow            21 gcell edges one track over after repair (21 at the first  full5
                                 global route), in the M5 strap column at x = 120.2 um beside
                                 the gather channel and at its east end. The detailed route
                                 closes them with no violation.
typical-only SRAM views          SRAM delays derated by 10%. The power of 75.8 mW and the     full5
                                 drop of 1.45% rest on these views.
RTL comparison of                1 of 95,132 compare points is checked by random simulation   full5
``u_in_port.spacing_ok``         of 20,000 cycles, not proved.
DRC sampling                     The deck ran on 103 of the die's 513 windows, and left       full5
                                 62,378 markers in 12 rules that stock blocks also break.
clock slew at TT                 54.8 ps against the 60 ps limit, at the ``clk_quarter``      full5
                                 divider flop.
bench throughput window          7.879 Gpixel/s at seven engines, 1.3% above the true rate    full5
                                 of one pixel per engine per core cycle.
surviving mutants                30 of 30 overall and 18 of 20 in control logic. Neither      full5
                                 survivor can be caught at the ports, and the band-last
                                 row-3 compare is logic without function.
netlist equivalence              ``scan_en`` held at 0 and the 16 scan outputs left out. The  full5
                                 chains are checked by shifting through all 16.
skew within ``clk_core``         245.2 ps at SS and 142.7 ps at FF over every register, the   full10
                                 15 divider registers included, which hang on their own taps
                                 ahead of the tree. Without them it is 22.0 ps at SS.
RTL assertions on leaving        Masked while ``scan_mode`` is high. As ``scan_mode`` falls,  full11
scan mode                        a clock mux can give a divided clock an edge, and
                                 ``clk_core`` edges before the domain reset takes run on the
                                 state that the scan test left. A check can fire on either
                                 (``make sim-shift-exit``), with function undefined there.
================================ ============================================================ ============

The two surviving mutants are the inverted row-3 compare of an engine's
band-last tag and the packer's choose step inverted as the load condition of
``send_a`` and ``send_b``. The global route overflow is the one open item of
the project's routed-stage gate (``signoff/pending``).

10 Derivative fbc8
==================

The derivative ``fbc8`` is the block of release 1.2 at eight engines, 8.89
Gpixel/s at 1.11 GHz, built from the commit named in the README's section
on release 2.0 and signed off by its own configuration,
``signoff/fbc8.toml``. Clocks, reset, sync, port timing, shift mode and the
port list are those of sections 2 to 5, with the latency of 161
``clk_quarter`` cycles at P = 64. Its figures are listed below.

============================== ==========================================================
Item                           fbc8
============================== ==========================================================
Die                            271.296 x 194.400 um (52,739.9 um2), origin at the lower left
Core                           (1.080, 1.080) to (270.216, 193.320) um
Cells                          96,103 without fill, 1,063 of them delay cells at SRAM inputs
Power, bench workload, TT      78.98 mW (sign-off), 48.52 mW of it in the SRAMs
Static IR drop                 1.87%, 13.1 mV (sign-off)
Supply pins                    M7 straps, ``VSS`` 13 from x = 2.080 to 261.280 um, ``VDD``
                               12 from 12.880 to 250.480 um, 21.6 um pitch, 0.544 um wide
============================== ==========================================================

The pins stand on the release's edges and layers, as listed below. The
west and north pins keep their positions, and the east pins their first
position and pitch, over the taller die.

====== ===== ===== ============ ============= =================== ==============
Edge   Layer Pins  First        Last          Span (um)           Pitch (um)
====== ===== ===== ============ ============= =================== ==============
west   M4    258   in_data[0]   in_data[511]  1.260 to 193.116    0.720 or 0.768
west   M6    257   in_data[1]   in_data[510]  1.616 to 192.784    0.704 or 0.768
north  M5    38    scan_in[15]  scan_out[15]  110.220 to 150.204  1.056 or 1.104
east   M4    258   out_data[0]  out_data[511] 49.068 to 145.356   0.336 or 0.384
east   M6    257   out_data[1]  out_data[510] 49.232 to 145.168   0.320 or 0.384
====== ===== ===== ============ ============= =================== ==============

The twelve SRAM macros are those of section 7, placed as listed below.

======================================== ================ ======================== ===========
Instance                                 Macro            Origin (um)              Orientation
======================================== ================ ======================== ===========
``u_line_buffer/u_set0_bank0/u_macro``   fakeram_256x128  (5.400, 1.104)           FN
``u_line_buffer/u_set0_bank1/u_macro``   fakeram_256x128  (46.184, 1.104)          FN
``u_line_buffer/u_set0_bank2/u_macro``   fakeram_256x128  (5.400, 109.296)         FN
``u_line_buffer/u_set0_bank3/u_macro``   fakeram_256x128  (46.184, 109.296)        FN
``u_line_buffer/u_set1_bank0/u_macro``   fakeram_256x128  (27.304, 1.104)          N
``u_line_buffer/u_set1_bank1/u_macro``   fakeram_256x128  (68.088, 1.104)          N
``u_line_buffer/u_set1_bank2/u_macro``   fakeram_256x128  (27.304, 109.296)        N
``u_line_buffer/u_set1_bank3/u_macro``   fakeram_256x128  (68.088, 109.296)        N
``u_out_buffer/u_set0_bank0/u_macro``    fakeram7_64x256  (193.564, 1.104)         FN
``u_out_buffer/u_set0_bank1/u_macro``    fakeram7_64x256  (193.564, 146.496)       FN
``u_out_buffer/u_set1_bank0/u_macro``    fakeram7_64x256  (236.966, 1.104)         N
``u_out_buffer/u_set1_bank1/u_macro``    fakeram7_64x256  (236.966, 146.496)       N
======================================== ================ ======================== ===========

``make fbc8-views`` writes the views of section 8 for the derivative into
``build/fbc8/views``: GDS, DEF, LEF, Liberty at SS, TT and FF, the final
netlist, its SPEF and an SDC of each mode at each corner, each Liberty view
and each SDC in a session of its own. Each hand-off SDC gave the same worst
slack as the committed SDC for every path group and through all 2,136
ports, in both modes at SS, TT and FF (``make fbc8-views-sdc-compare``). The limits of section 9 hold for the derivative as well, with its
own global route overflow of 3 gcell edges after repair (``signoff/pending``).

11 Speed grade fbc8_1250
========================

The speed grade ``fbc8_1250`` is the derivative ``fbc8`` of section 10
closed at a 1.25 GHz ``clk_core``, for the chip's faster bin, and is
release 2.1. It is signed off by its own configuration,
``signoff/fbc8_1250.toml``. It keeps fbc8's function, netlist as
synthesized, die of 271.296 x 194.400 um, core, pins, SRAM placement,
supply pins and power grid, so the tables of section 10 on these hold for
it, and the block keeps its slot in the chip's floorplan in every bin. Reset,
sync, shift mode and the port list are those of sections 2.1, 3 and 5,
counted in the same ``clk_core`` edges, which are 0.8 ns apart: the
minimum reset of 4 cycles is 3.2 ns, and ``in_ready`` rises 34 edges after
E0, 27.2 ns. The rate is 10.0 Gpixel/s, eight engines at one pixel each per
core cycle, and the band latency limit stays at 204 ``clk_quarter`` cycles,
652.8 ns at P = 64. The measured figures of this section are those of the
grade's layout of run g1250-r3 and its sign-off run g1250-s3.

11.1 Clocks
-----------

The clocks of the grade are listed below with the setup and hold
uncertainty that the block is timed with, at the SS, TT and FF corners.

============ ================================ ========= ======= ====== ======
Clock        Source                           Period    Setup   Hold   Mode
============ ================================ ========= ======= ====== ======
clk_core     pin ``clk_core``                 0.800 ns  24 ps   8 ps   func
clk_half     divide-by-2 of ``clk_core``      1.600 ns  48 ps   8 ps   func
clk_quarter  divide-by-4 of ``clk_core``      3.200 ns  96 ps   8 ps   func
clk_scan     pin ``clk_scan``                 10.0 ns   300 ps  8 ps   shift
============ ================================ ========= ======= ====== ======

The compositor's and the memory port's divided clocks run at 625 MHz and
312.5 MHz from the same root, and the sync rules of section 2.1 are
unchanged. The insertion ceilings, 380 ps for ``clk_core`` and 450 ps for
the divided clocks from the ``clk_core`` pin, and the 60 ps skew limit at
the crossing registers are absolute and kept. The spread of the port
registers about their mean (section 4) is held to 5% of the period, which
is 40 ps on ``clk_core`` at 0.800 ns against 45 ps at 0.900 ns.

11.2 Port timing
----------------

The port budgets are the absolute figures of the Hagondange-FBC interface,
section 6, as for release 1.1, because the neighbors' launch and wire delays
do not shrink with the bin. They count from the mean clock arrival at the
port registers, as in section 4, so a shorter period leaves the block less
of it. The part of each period that the block keeps is listed below, before
and after the setup uncertainty, with the same part at 1.11 GHz.

====== ================================ ============ =============== ============ ============== ==============
Edge   Ports                            Clock        Budget          Block's part After setup    After setup at
                                                                                  uncertainty    1.11 GHz
====== ================================ ============ =============== ============ ============== ==============
west   ``in_valid``, ``in_cfg``,        clk_half     input 0.80 ns   0.800 ns     0.752 ns       0.946 ns
       ``in_data``
west   ``in_ready``                     clk_half     output 0.90 ns  0.700 ns     0.652 ns       0.846 ns
east   ``out_valid``, ``out_last``,     clk_quarter  output 1.55 ns  1.650 ns     1.554 ns       1.942 ns
       ``out_data``
east   ``out_ready``                    clk_quarter  input 1.70 ns   1.500 ns     1.404 ns       1.792 ns
north  ``div_sync``                     clk_core     input 0.40 ns   0.400 ns     0.376 ns       0.473 ns
north  ``scan_in``, ``scan_out``        clk_core     0.40 ns each    0.400 ns     0.376 ns       0.473 ns
                                                     way
====== ================================ ============ =============== ============ ============== ==============

For ``in_ready``, the block's register must bring its output to the pin in
1.600 - 0.900 - 0.048 = 0.652 ns, against 0.846 ns at 1.11 GHz. ``rst_n``
must reach each reset synchronizer within one core period, 0.800 ns. The
tester budgets of shift mode are those of section 5, on the unchanged 10 ns
``clk_scan``. The drivers and loads of section 4 hold as they are. The
chip's constraints must give the west ports the 1.600 ns ``clk_half``
period and the east ports the 3.200 ns ``clk_quarter`` period, on the
common edges that the sync sets.

The clock trees of the grade's layout are listed below at SS, from the
project's clock check (run g1250-r3), which counts insertion from the
``clk_core`` pin over registers, SRAMs and clock gates without the 5%
derate.

============ ================= ============= ================
Clock        Insertion at SS   Skew at SS    Crossing skew
============ ================= ============= ================
clk_core     222.8 to 354.4 ps 24.6 ps       43.6 ps SS, 32.4 ps FF (to ``clk_quarter``)
clk_half     349.5 to 369.6 ps 20.1 ps       26.9 ps SS (to ``clk_core``)
clk_quarter  259.2 to 383.1 ps 18.3 ps
============ ================= ============= ================

11.3 Timing closure
-------------------

The grade's sign-off figures are listed below with fbc8's.

=================================== ====================== ======================
Figure                              fbc8_1250 (g1250-s3)   fbc8 (fbc8-s3)
=================================== ====================== ======================
setup slack at SS, function mode    +23.4 ps               +42.7 ps
setup slack at SS, shift mode       +3,914.4 ps            +4,066.7 ps
hold slack at FF, both modes        +5.3 ps                +5.1 ps
hold slack at SS, both modes        +14.6 ps
SLVT cells (project's check)        11.9% (limit 35%)      8.2%
cells, final                        96,235                 96,103
=================================== ====================== ======================

11.4 Power
----------

The power of the grade's layout at TT with the bench workload is listed
below with fbc8's, from sign-off.

=================================== ================================== ===================
Item                                fbc8_1250 at 1.25 GHz              fbc8 at 1.11 GHz
=================================== ================================== ===================
power, bench workload, TT           89.95 mW                           78.98 mW
of it in the SRAMs                  54.80 mW                           48.52 mW
leakage                             1.78 mW
fakeram_256x128, IR analysis        3.4 mW per macro, 8 macros         3.0 mW
fakeram7_64x256, IR analysis        2.3 mW per macro, 4 macros         2.0 mW
static IR drop                      1.62% (11.3 mV), limit 3%          1.87% (sign-off)
=================================== ================================== ===================

The estimate before the layout was 89 mW, fbc8's figure scaled by the
clock, with 2.2% of static drop. The supply pins and the grid are those of
section 10, and the chip's grid must reach each M7 pin as in section 6.

11.5 Views
----------

``make fbc8_1250-views`` writes the views of section 8 for the grade into
its own folder, ``build/fbc8_1250/views``, from the grade's final layout.
They are listed below.

========================= ==================================================
File                      Contents
========================= ==================================================
``fbc.gds``               layout, standard cells merged, SRAM cells empty
``fbc.def``               routed layout with the supply grid
``fbc.lef``               abstract view with outline, pins and M1 to M7
                          blocked
``fbc_slow.lib``          timing model, SS, 0.63 V, 100 C
``fbc_typical.lib``       timing model, TT, 0.70 V, 25 C
``fbc_fast.lib``          timing model, FF, 0.77 V, 0 C
``fbc.v``                 final netlist with the scan chains stitched
``fbc.spef``              parasitics of the routed block
``fbc_func_slow.sdc``     function mode constraints, SS
``fbc_func_typical.sdc``  function mode constraints, TT
``fbc_func_fast.sdc``     function mode constraints, FF
``fbc_shift_slow.sdc``    shift mode constraints, SS
``fbc_shift_typical.sdc`` shift mode constraints, TT
``fbc_shift_fast.sdc``    shift mode constraints, FF
========================= ==================================================

Each Liberty view and each SDC is written in a session of its own, as in
section 8. The function mode's views carry the grade's clocks: the
constraints behind each Liberty view and each hand-off SDC are read with the
0.800 ns period and 24 ps of setup uncertainty on ``clk_core``, and the
divided clocks at two and four times both. The views of the grade are not
interchangeable with those of fbc8 in ``build/fbc8/views``, even where the
outline and pins are the same, because every delay and constraint in them
is of the grade's own layout and clocks.

``make fbc8_1250-views-sdc-compare`` times each hand-off SDC of the grade
against the committed SDC with the grade's figures, on the grade's routed
block, for every path group and through every port, in both modes at SS,
TT and FF, as ``make fbc8-views-sdc-compare`` does for fbc8. On run
g1250-r3, every path group and every one of the 2,136 port slacks of each
mode and corner agreed within 0.1 ps. ``make signoff`` makes this
comparison on the views of every configuration (design review, section 6,
row R1).

12 Release 2.2: base with spares and ECO 2
==========================================

Release 2.2 replaces the layout of the speed grade with a base revision
that holds 82 groups of spare cells (specification, section 15.1), and
makes ECO 2 on that base as a metal-only change (section 15.2). Function,
outline, pins, clocks, port timing and views of the grade are those of
section 11, and the base changes every mask. ECO 2 is delivered with its
own views, which differ from the base's in the wiring of 14 nets and in the
function of P = 0. The measured figures are those of runs g1250-r7 and
g1250-s7 for the base and eco2-r4 and eco2-s2 for ECO 2.

12.1 Base with spares
---------------------

The base is built by ``make fbc8_1250-build`` in ``build/fbc8_1250`` and
signed off by ``signoff/fbc8_1250.toml``, with the goals of section 11. Its
figures are listed below with release 2.1's.

=================================== ====================== ======================
Figure                              base (g1250-s7)        release 2.1 (g1250-s3)
=================================== ====================== ======================
setup slack at SS, function mode    +24.6 ps               +23.4 ps
setup slack at SS, shift mode       +4,055.2 ps            +3,914.4 ps
hold slack at FF, both modes        +4.7 ps                +5.3 ps
power, bench workload, TT           90.30 mW               89.95 mW
leakage                             1.78 mW                1.78 mW
static IR drop                      2.23% (15.6 mV)        1.62% (11.3 mV)
cells, final                        98,089                 96,235
spare cells, of them                1,148 in 82 groups     none
SLVT cells (project's check)        12.3%                  11.9%
=================================== ====================== ======================

The spare groups, their cells and their places are listed by
``make fbc8_1250-spare-report`` (``build/fbc8_1250/spare_report``), by
region and function. Every spare flop is on one of the 16 scan chains and
on an ungated leaf of its region's clock, with D tied low, so the scan
patterns of the chip's tester shift through it; its content carries no
meaning.

12.2 ECO 2
----------

ECO 2 is built by ``make fbc8_1250_eco2-build`` in
``build/fbc8_1250_eco2`` and signed off by
``signoff/fbc8_1250_eco2.toml``. Its views are written by ``make
fbc8_1250_eco2-views`` into ``build/fbc8_1250_eco2/views``, with the file
list of section 11.5, and they replace the base's views in a chip that
takes ECO 2. The masks that it changes are listed below.

=================================== ================================================
Layers                              ECO 2
=================================== ================================================
base layers, cells, fill            unchanged (frozen check of eco2-s2)
M1 to M5, V1 to V4                  wiring of 14 nets changed, every other net held
M6, M7, V5, V6                      unchanged (frozen check of eco2-s2)
=================================== ================================================

The timing and power of ECO 2 are listed below with the base's.

=================================== ====================== ======================
Figure                              ECO 2 (eco2-s2)        base (g1250-s7)
=================================== ====================== ======================
setup slack at SS, function mode    +24.6 ps               +24.6 ps
hold slack at FF, both modes        +4.7 ps                +4.7 ps
``clk_half`` setup at SS (flow)     +127.2 ps              +127.1 ps
power, bench workload, TT           90.30 mW               90.30 mW
static IR drop                      2.23%                  2.23%
spare cells used                    5 (AOI22, INV, NOR2,   none
                                    two BUFx4f)
=================================== ====================== ======================

The port timing, clocks and trees are those of the base, since ECO 2 moves
no cell and no clock wire. A driver that relied on P = 0 to set a
1,024-pixel stripe must send P = 64 to a block with ECO 2.
