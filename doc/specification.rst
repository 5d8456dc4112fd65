.. =============================================================================
.. specification.rst  Hagondange-FBC block specification
.. =============================================================================

==============================
Hagondange-FBC specification
==============================

1 Design
========

Hagondange-FBC is a fixed-rate 2:1 lossy framebuffer compressor for the GPU
output path of a laptop application processor. The chip carries two copies,
one for each render output to memory. The block takes 16 RGBA8 pixels per
``clk_half`` beat from the compositor, holds each band of four rows (up to
1,024 pixels wide) in a ping-pong line buffer, codes 8x4-pixel tiles in
``ENGINES`` DPCM engines on ``clk_core``, and writes every tile as exactly 512
bits to the memory write port on ``clk_quarter``.

The block is one flat level, ``fbc``, implemented in the ASAP7 kit with a
900 ps ``clk_core`` period at the SS corner (0.63 V, 100 C).

The engine count is the package constant ``fbc_pkg::ENGINES``. Every value
from 4 to 8 keeps one pixel per engine per core cycle at full stripe width
and a fixed band latency. The value built is the one whose placed cell count
came nearest 81,000 (section 12).

1.1 Data flow
-------------

The units below are each one module in one file. SRAMs, clock gates, clock
muxes and synchronizers sit behind wrappers.

============== ================= ============ ==========================================
Unit           Module            Clock        Contents
============== ================= ============ ==========================================
Clocks         fbc_clocks        clk_core     sync sampling, two dividers, three clock muxes
Resets         fbc_resets        all          reset sequence, domain synchronizers, scan bypass
Input port     fbc_in_port       clk_half     input register, handshake, pacing, configuration
Line buffer    fbc_line_buffer   clk_half     8 x fbc_sram_256x128, set swap
Distributor    fbc_distributor   clk_half     read schedule, row bus, tags, output credits
Engine (x N)   fbc_engine        clk_core     predictor, quantizer, Rice coder, rate control, tile stores
Packer         fbc_packer        clk_core     gather of finished tiles in tile order
Output buffer  fbc_out_buffer    clk_quarter  4 x fbc_sram_64x256, set arbitration, band release
Output port    fbc_out_port      clk_quarter  output register, skid entry, out_last
============== ================= ============ ==========================================

2 Pixels, tiles and bands
=========================

A pixel is 32 bits: red in bits 7:0, green in 15:8, blue in 23:16 and alpha
in 31:24. The four channels are coded independently with the same step.

A stripe is ``16 x P`` pixels wide, with P from 1 to 64. A band is four rows
of the stripe, sent in scanline order as ``4 x P`` beats. Beat ``k = r x P + p``
of a band carries row r, pixels ``16p`` to ``16p + 15``, with pixel ``16p + i``
in ``in_data[32i+31:32i]``.

A tile is 8 x 4 pixels. Tile t of a band covers columns ``8t`` to ``8t + 7``
of its four rows, so a band holds 2P tiles. Tiles ``2p`` and ``2p + 1`` form
tile pair p, which is coded by one engine (tile A and tile B). Tile pairs are
numbered in one sequence across bands, and pair j is coded by engine
``j mod ENGINES``.

Inside a tile, pixel ``i = 8r + c`` is row r, column c, and pixels are coded
in raster order.

3 Tile coding
=============

Each tile is coded on its own, from its own pixels and the configuration that
travels with its band. The reference model (``model/fbc_model.py``) is
bit-exact with this section.

3.1 Prediction
--------------

Let a, b and c be the reconstructed left, upper and upper-left neighbors of a
sample, inside the tile. The prediction is given below.

=============================== ==========================================
Position                        Prediction
=============================== ==========================================
row 0, column 0                 128
row 0, column c > 0             a
row r > 0, column 0             b
row r > 0, column c > 0         median edge predictor of a, b and c
=============================== ==========================================

The median edge predictor gives ``min(a, b)`` when ``c >= max(a, b)``,
``max(a, b)`` when ``c <= min(a, b)``, and ``a + b - c`` otherwise.

3.2 Activity and step
---------------------

Every pixel gets one step exponent k, shared by its four channels. For row 0
the activity is 0. For row r > 0 and column c, with u(x) the reconstructed
sample of row r - 1 at column x, and x clamped to 0 to 7, the activity of one
channel is ``|u(c) - u(c-1)| + |u(c+1) - u(c)|``. The pixel's activity is the
largest of its four channels (0 to 510).

The activity class is the number of thresholds T1, T2 and T3 that the
activity reaches (``act >= T``), 0 to 3. The normal exponent is
``KMAP[class]``, 0 to 7. In the coarse mode of section 3.5 the exponent is 8.

3.3 Quantization and reconstruction
-----------------------------------

With ``e = x - pred`` and ``h = 2^(k-1)`` (0 when k = 0), the quantized residual
is ``q = (|e| + h) >> k`` with the sign of e. The reconstructed sample is
``clamp(pred + q x 2^k, 0, 255)``. It is the neighbor that later predictions
and activities use.

3.4 Error mapping and Rice code
-------------------------------

The residual is mapped to a code value m as in the prediction error mapper of
"Real-Time Hyperspectral Data Transmission for UAV-Based Acquisition
Platforms", section 2.4.2, which takes the predictor's distance to the sample
range into account. With ``theta = (min(pred, 255 - pred) + h) >> k``:

========================= ==================
Condition                 m
========================= ==================
``|q| > theta``           ``|q| + theta``
``0 <= q <= theta``       ``2q``
``-theta <= q < 0``       ``2|q| - 1``
========================= ==================

m is at most 255. It is Golomb-Rice coded as in section 2.5 of the same
document, with a parameter kr from 0 to 7 for each channel and tile. With
``u = m >> kr``, a value with u < 4 is sent as u ones, a zero, and the kr low
bits of m, most significant first (``u + 1 + kr`` bits). A value with u >= 4 is
an escape, sent as four ones and the 8 bits of m, most significant first (12
bits).

The parameter follows an accumulator A for each channel, which starts at 8
for every tile. After each pixel, ``A = A + m - (A >> 2)`` (10 bits, it cannot
overflow). For a pixel, ``kr = max(0, floor(log2(A)) - 2)``, at most 7, from
the A left by the pixels before it. In the coarse mode kr is 0, and A is
still updated.

3.5 Rate control
----------------

Every tile is exactly 512 bits: a 4-bit header, the codes, and zero padding.
The budget B is the configured tile budget, clamped to 348 to 512. The figures
that bound the codes are listed below.

======== ======= ================================================
Symbol   Value   Meaning
======== ======= ================================================
H        4       header bits
W        48      longest code of one pixel (four 12-bit escapes)
C        8       longest code of one pixel in the coarse mode
Bmin     348     ``H + 2W + 31C``, the smallest legal budget
======== ======= ================================================

In the coarse mode the exponent is 8, so q is -1, 0 or 1 and theta is 0.
Every m is then 0 or 1, and with kr = 0 a sample costs at most 2 bits.

When the mode of pixel i is chosen, the length of pixel ``i - 1`` is not
known yet. Let U be the header plus the lengths of pixels 0 to ``i - 2``, and
``n = 32 - i``. Pixel i uses its normal exponent and parameters when
``B - U >= 2W + (n - 1) C``, and the coarse mode otherwise. Pixels i - 1 and
i then take at most 2W, and the rest at most ``(n - 1) C``, so the codes never
pass the budget. Bmin is the budget at which pixel 0 can still use its normal
exponent.

3.6 Bitstream
-------------

Tile bit 0 is sent first. Bits 3:0 of the tile hold the header, which is
listed below. The codes follow from bit 4, pixel by pixel in raster order, and
within a pixel red, green, blue and alpha. The bits after the last code are 0.
A tile is one 512-bit output beat, with tile bit n in ``out_data[n]``.

===== ====== ===========================================================
Bit   Field  Value
===== ====== ===========================================================
0     FMT    1
1     FF     frame first: 1 in the first tile of a frame, otherwise 0
2     FMT    0
3     FMT    1
===== ====== ===========================================================

The first tile of a frame is tile 0 (tile A of pair 0) of the first band that
starts after a packet with FS (section 4). Its header reads 1, 1, 0, 1 from
bit 0, and every other tile keeps 1, 0, 0, 1. FF changes neither the header
length nor the budget, so the codes of a tile do not depend on it. A decoder
checks bits 0, 2 and 3 as the format code and reads bit 1 as FF, and the
memory writer stores the tile as it comes. Release 1.1
sent 0 in bit 1 of every tile, and a writer that counted bands to find a
frame's first tile was one band off after a packet with FS had discarded a
partly received band.

4 Configuration
===============

A beat with ``in_cfg`` high is a configuration packet. Its fields are listed
below. Bits not listed are reserved and ignored.

=========== ======= ==================================================
Bits        Field   Meaning
=========== ======= ==================================================
0           FS      frame start
14:8        P       stripe width in units of 16 pixels; 0 or over 64 means 64
25:16       BUDGET  tile budget in bits, clamped to 348 to 512
40:32       T1      first activity threshold
56:48       T2      second activity threshold
72:64       T3      third activity threshold
82:80       KMAP0   exponent for activity class 0
86:84       KMAP1   exponent for activity class 1
90:88       KMAP2   exponent for activity class 2
94:92       KMAP3   exponent for activity class 3
=========== ======= ==================================================

ECO 2 of release 2.2 changes the meaning of P = 0 (section 15.2).

A packet takes effect at the first band that starts after it. A band starts
with its first pixel beat. A packet that arrives inside a band waits for the
next band, and a second packet before that band replaces the first.

A packet with FS set starts a frame. It discards a partly received band, so
the next pixel beat is beat 0 of a new band, and it takes effect at once.
Every frame starts with such a packet. After any reset the input port drops
pixel beats, and packets without FS, until a packet with FS arrives.

Each engine latches the tables and budget when it receives row 0 of a tile
pair, and the distributor tags the last tile pair of each band, so the
configuration of a band holds for every tile of it.

A packet with FS also marks the first band that starts after it as the
frame's first band, whose tile 0 carries FF (section 3.6). The mark is held
until that band's first pixel beat, and the cases are decided as listed
below.

============================================ ==============================================
Input                                        Band with FF set in tile 0
============================================ ==============================================
FS, then pixel beats                         the first band
FS inside a band                             the next band, the discarded band sends nothing
two or more FS packets before a pixel beat   the first band after the last of them, once
packets without FS between FS and the band   the first band, with the last packet's tables
reset or off-phase sync, then FS             the first band after that FS
============================================ ==============================================

A frame in which no band completes leaves no trace at the output, so a writer
that numbers frames by FF counts only frames that sent tiles. The mark
travels with the band's first tile pair through the row bus and the engine,
as the last-pair tag does, so a pair that is still coding when the next
pair's row 0 arrives keeps its own mark.

5 Clocks
========

``clk_core`` is the root. The two divided clocks are synchronous to it and
all crossings between them are timed by static timing analysis. The clocks
are listed below.

============ ================================================= ========= ======================================
Clock        Source                                            Period    Logic
============ ================================================= ========= ======================================
clk_core     port ``clk_core``, through the core clock mux     0.900 ns  engines, packer, dividers, resets
clk_half     divide-by-2 divider, at the output of its mux     1.800 ns  input port, line buffer, distributor
clk_quarter  divide-by-4 divider, at the output of its mux     3.600 ns  output buffer, output port
clk_scan     port ``clk_scan``                                 10.0 ns   every flop, shift mode only
============ ================================================= ========= ======================================

5.1 Dividers and sync
---------------------

Each divider is a small counter on ``clk_core`` whose output leaves through a
flop. The dividers run whenever ``clk_core`` runs, also while ``rst_n`` is low,
and only a sync changes their phase. Both divided clocks rise together on one
``clk_core`` edge in four.

``div_sync`` is sampled on ``clk_core``. A sync is a sampled rise: let E0 be
the ``clk_core`` edge that first samples ``div_sync`` high after it was low.
After a sync, both divided clocks rise on edge ``E0 + 8`` and then every two
(``clk_half``) and four (``clk_quarter``) core cycles. A sync that finds the
dividers already in that phase changes nothing, except that it ends the hold
of an earlier off-phase sync, after which ``clk_half`` can rise two edges after
its own E0. One that finds them off phase holds both divided clocks low from
edge ``E0 + 2`` until they rise on ``E0 + 8``, so no divided period is ever
shortened. The compositor and the
memory port derive their own divided clocks from the same root, and the
chip's clock controller places the sync so that ``E0 + 8`` is one of their
common rising edges.

Before the first sync after power-up the divider phase is unknown, and a
four-state simulation shows the divided clocks as unknown until then.

5.2 Resets
----------

``rst_n`` is asynchronous and active low. Its minimum length is 4 ``clk_core``
cycles. Every flop resets synchronously, because the kit's scan flops have no
reset pin. The block has three domain resets, one for each clock, and they
are always asserted together. No domain can be reset alone.

The reset sequence is listed below, in ``clk_core`` edges.

==================================== =====================================================
Event                                Result
==================================== =====================================================
``rst_n`` falls                      the core domain is in reset from the 3rd edge after it
                                     and the divided domains from their own 2nd edge after that;
                                     ``in_ready`` and ``out_valid`` are low within 16 edges, or
                                     within 21 when the divided clocks are held during them
                                     (24 from power-up)
``rst_n`` rises                      all domains stay in reset
first sync after ``rst_n`` rises     sets the phase (section 5.1) at edge E0
edge ``E0 + 24``                     the core domain leaves reset
edge ``E0 + 28``                     the ``clk_half`` domain leaves reset
edge ``E0 + 32``                     the ``clk_quarter`` domain leaves reset
edge ``E0 + 34``                     ``in_ready`` rises; the input port drops beats until
                                     a packet with FS
==================================== =====================================================

``in_ready`` is low from the first ``clk_half`` edge after the core domain
enters reset (after ``E0 + 8`` for an off-phase sync), and a beat taken on
that edge is dropped. The divided domains are in reset from their own 2nd
edge, and their flops, ``out_valid`` included, clear on the 3rd. With ``rst_n``
falling after edge F, ``out_valid`` is therefore low by edge ``F + 15``. Every
edge on which the divided clocks are held (section 5.1) delays it by one, up
to six after a sync, so the bound is ``F + 21``. From power-up, the divider's
random hold of up to seven edges can fall in that time as well as the first
sync's. ``out_valid`` is then low by edge 24 or ``F + 21``, whichever is
later, so the bound is ``F + 24``.

``rst_n`` passes a two-flop synchronizer, so the first ``clk_core`` edge after
it rises can go either way. The releasing sync must be sampled on the second
``clk_core`` edge after ``rst_n`` rises or later, because an earlier one can
count as a sync during reset.

A sync that finds the dividers off phase while the block runs asserts the
three domain resets from edge ``E0 + 2`` and releases them as in the table,
from ``E0 + 24``. The bands in flight are dropped, and so is a packet taken
before ``in_ready`` rises at ``E0 + 34``, FS included, so the compositor
sends the frame's FS packet after that edge. A sync during reset moves
the divider phase but does not release the resets. Apart from the first sync
after ``rst_n`` rises, which releases the resets in either phase, an in-phase
sync changes nothing.

5.3 Modes
---------

The two modes are listed below.

====== ============= =========== ================================================
Mode   ``scan_mode`` ``scan_en`` Behavior
====== ============= =========== ================================================
func   0             0           normal operation
shift  1             1           all clock muxes select clk_scan, the reset
                                 synchronizers are bypassed, and every flop
                                 shifts on one of 16 chains
====== ============= =========== ================================================

A chain never crosses from one clock tree to another, so no lock-up latch is
needed. Chains are split between the domains in proportion to their flop
counts. No chain ends on a synchronizer's first stage. The scan ports stand
in the RTL, with ``scan_out`` tied low there, and the chains are stitched in
the layout. Clock gates take ``scan_en`` as their test enable. The RTL's
assertions are masked while ``scan_mode`` is high, in shift and in capture
cycles (``scan_en`` low), because function is undefined until the block is
reset and synced again. Only these checks read the engine's ``scan_mode``
port, and synthesis reads the RTL without it, since a change of the engine's
port list would give a new netlist for every layout.

6 Ports
=======

Every port is listed below with its edge and its budget. Budgets are counted
from the mean clock arrival at the port registers.

=============== ===== ===== ============= ====== =====================
Port            Dir   Width Clock         Edge   Budget
=============== ===== ===== ============= ====== =====================
clk_core        in    1                   north
clk_scan        in    1                   north
rst_n           in    1     asynchronous  north
div_sync        in    1     clk_core      north  input 0.40 ns
scan_mode       in    1     static        north
scan_en         in    1     clk_scan      north
scan_in         in    16    clk_scan      north
scan_out        out   16    clk_scan      north
in_valid        in    1     clk_half      west   input 0.80 ns
in_cfg          in    1     clk_half      west   input 0.80 ns
in_data         in    512   clk_half      west   input 0.80 ns
in_ready        out   1     clk_half      west   output 0.90 ns
out_valid       out   1     clk_quarter   east   output 1.55 ns
out_last        out   1     clk_quarter   east   output 1.55 ns
out_data        out   512   clk_quarter   east   output 1.55 ns
out_ready       in    1     clk_quarter   east   input 1.70 ns
=============== ===== ===== ============= ====== =====================

``in_ready`` and every output come straight from a flop. Both streams follow
the usual valid/ready rule: a beat moves on a rising edge of its clock with
valid and ready both high, and a valid beat is held unchanged until it moves.
The input port accepts a beat only while ``in_ready`` is high, and never
while the logic behind it is in reset.

7 Input port and line buffer
============================

The line buffer holds two sets of four 256x128 single-port SRAMs. Pixel
(row r, column x) of a band is stored in bank ``(x/4) mod 4`` of the set, at
address ``64r + x/16``, in lane ``x mod 4`` of the 128-bit word. A beat
therefore writes one word into each bank of its set, and one read of the four
banks at address ``64r + p`` returns row r of tile pair p. Bands alternate
between the sets.

A set is read only after its band is complete, and written again only after
its last read. No bank gets a read and a write in one cycle, and the SRAM
wrappers assert it.

The input port paces ``in_ready`` so that the beat that completes a band is
taken exactly two ``clk_half`` cycles before the read of that band's first
tile pair. The read schedule of section 8 fixes when that read can happen,
counting the pairs of earlier bands that are still to start. The band's reads
then always begin at the same point after its completion, whatever the
compositor's pace, which fixes the band latency. The pacing counts the pairs
of earlier bands, not output credits, so under back-pressure a completing beat
can be taken while the credits hold its band back.

8 Distributor and engines
=========================

Reads follow a frame of 32 ``clk_half`` slots. Engine e receives row r of its
tile pair in slot ``e + 8r`` of a frame, so it gets a 512-bit row every 16
core cycles and one pair in every frame. A pair starts on engine
``j mod ENGINES`` in slot ``j mod ENGINES`` of the first frame in which its
band is complete and the output credits allow it. Pairs start in order, and
a pair whose band is not ready holds back every later one. Slots of engines
numbered ``ENGINES`` and above stay idle.

The row bus is one 512-bit bus from the distributor to every engine, with a
load strobe for each engine that is high for one ``clk_half`` cycle. Pixels 0
to 7 of the row are tile A and 8 to 15 tile B. The band's configuration and
the last-pair tag travel beside it.

Each engine codes tiles A and B interleaved, one pixel per core cycle, and
never stalls inside a pair. The reconstruct-predict loop (predict, subtract,
quantize, reconstruct, clamp) closes in exactly two core cycles, because
tile B occupies the other cycle. It is two register stages with the cut fixed
in the RTL: predict and subtract in the first, and quantize, reconstruct and
clamp in the second. Rate control is a second loop of two pixels (four core
cycles), which is why it cannot count pixel ``i - 1`` (section 3.5).

A finished pair waits in the engine's 1,024-bit finished-pair store until the
packer takes it. The engines of one frame finish within 8 ``clk_half`` cycles
of each other, and the packer drains one tile per ``clk_quarter`` cycle, so
every finished-pair store is empty before its engine finishes the next pair.

The distributor starts a pair only while the tiles started and not yet sent
at the output port, plus the two new ones, stay within the credit limit of
section 10. A backlog left by output back-pressure therefore drains, and the
latency returns to its fixed value.

9 Packer and output buffer
==========================

The packer takes finished tiles in tile order, one per ``clk_quarter`` cycle,
through a registered two-level gather, and writes each tile to the output
buffer. On its choose step it registers one select for each tile of each
engine (``send_a``, ``send_b``). The engine applies them to its finished-pair
store and sends a single 512-bit tile (``pair_tile``), which is zero unless
the packer takes it, so both gather stages are plain OR trees. A tile is one 256-bit word in each of the two banks of a set, bits
255:0 in bank 0. Even tiles of the sequence go to set 0 and odd tiles to set
1, each set holding 64 tiles.

Each set is arbitrated every cycle, and a write has priority. A read whose
set is being written waits one cycle, so a back-pressure stall of any length
never puts a read and a write on one set.

The output buffer releases the last tile of each band a fixed number of
``clk_quarter`` cycles after the band's completing beat, which depends only on
ENGINES and P (section 10). Where ENGINES does not divide P, the last pair of
a band falls in a different slot of its frame from band to band, and the
release holds every band to the latest one. ``out_ready`` low stops the reads,
and the buffer then fills. ``out_last`` is high on the last tile of each band.

10 Band latency and throughput
==============================

The band latency is counted in ``clk_quarter`` cycles, from the ``clk_half``
edge that takes a band's completing beat to the ``clk_quarter`` edge that moves
the band's last output beat: it is the number of ``clk_quarter`` edges after
the first one, up to and including the second. It is the same count for
every band and every run with the same ENGINES and P, as long as the output
is not back-pressured, and again for every band that completes
``2 x (76 + 1024 / ENGINES)`` ``clk_quarter`` cycles or more after ``out_ready``
was last low. The credit count that decides when a backlog has drained is not
seen at the ports, and a band that completes just after the port first idles
can still be a cycle late.

The output credit limit is ``RELEASE_BASE + 6 x ENGINES - 28`` tiles, with
``RELEASE_BASE = (70 + 8) / 4 + 6 = 25`` (39 tiles at seven engines). At eight
engines and full rate the count of tiles started and not yet sent peaks at
``RELEASE_BASE + 18`` at the last start of each frame, so the limit never
stalls a full-rate stream, and any backlog stalls a start until it drains.

The limit is ``76 + 1024 / ENGINES``. The count for every N at full width is
listed below. At width P the count is ``2P + 32 + 2 floor((P + 5) / 7)``
``clk_quarter`` cycles at seven engines and ``2P + 33`` at eight, for P = 1 to
64 (34 and 35 for P = 1, 106 and 97 for P = 32).

==== ============ ======= ========
N    Read part    Limit   Measured
==== ============ ======= ========
4    256          332     283
5    208          281     235
6    176          247     202
7    160          222     178
8    128          204     161
==== ============ ======= ========

The measured counts are from the bench's workload run at each engine count,
on the RTL of the commit that set ``ENGINES = 7``. The read part is
``16 x ceil(64 / N)`` cycles, and the rest is the swap, the engine's 70-cycle
pair latency, the drain of the last frame in tile order and the output
buffer and port.

Throughput is one pixel per engine per core cycle at full width, 8.9
Gpixel/s at eight engines. The bench measures it over whole bands in the
middle of its workload run. Where a band is not a whole number of frames, the
band boundaries fall at different slots and that window reads off the true
rate (7.879 Gpixel/s at seven engines, 1.3% high, and 6.600 at six, 1% low). A stripe narrower than ``16 x ENGINES`` pixels, or
one whose P is not a multiple of ENGINES, is limited by the two line-buffer
sets, because a set is written only after its last read. Widths whose P is a
multiple of ENGINES run at one pixel per engine per core cycle as well.

11 Floorplan
============

The die is a rectangle 1.4 times as wide as it is tall, sized so that the
standard cells and macros of the synthesis fill 63% of the core. At seven
engines the cells take 13,534 um2 and the macros 17,460 um2, which gives a
core of 262.55 x 187.38 um (49,196 um2) inside a die of 264.71 x 189.54 um.

The data flow runs west to east, and the core is split into three regions
whose widths follow from their contents at a density of at most 65%, as
listed below.

========= ================== ======================================================
Region    x (um)             Contents
========= ================== ======================================================
West      1.1 to 88.0        input registers along the west edge, the line buffer as
                             two rows of four macros, the clk_half divider
Middle    88.0 to 174.2      distributor, first gather stage, five engines, three
                             north and two south of the row bus
East      174.2 to 263.6     output buffer pairs in the north-east and south-east
                             corners, packer, two engines, output port with the
                             output buffer's registers, clk_quarter divider
========= ================== ======================================================

Bank m of line-buffer set 0 faces bank m of set 1 across a channel that holds
their shared write data and read mux. Both macro kinds have their pins on one
long edge on M4 and block M1 to M4, so each is placed R0 or MY with that edge
toward the logic. Signals cross the macros on M5 to M7. Each engine has a
fence of its own, sized to about 65%, which is removed after global placement
so that repair buffers can be placed. Every clk_quarter register stands in
the east region, so that the clk_quarter tree spans that region alone.

The ``in_*`` pins are spread over the west edge and the ``out_*`` pins over the
middle of the east edge, on horizontal layers. Clock, reset, sync and scan
pins are at the middle of the north edge. Signals route on M2 to M7 and
clocks on M4 to M7.

The power grid has M1 and M2 rails, M5 and M6 straps at a 10.8 um pitch, and
M7 straps at a 21.6 um pitch that carry the block's supply pins. M5 straps
cross every macro to reach its M4 supply pins. The static drop was 0.39%
with straps at 5.4 um and 1.43% at 10.8 um, against the 3% limit, and the
wider pitch frees the M3, M4 and M6 tracks that the strap vias took where the
tile wires cross. Inside the gather channel only every third strap column
carries the stacked vias from the rails, which feeds the channel's rails at
32.4 um at most and leaves the tile wires more M3 and M4 tracks. The static
drop of the release layout is 1.26% (run full4).

12 Timing budget
================

The paths that set the architecture are listed below with their budgets at
the slow corner. Each register stage is timed against one period.

============================================ =============================== ==============
Path                                         Clocks                          Budget
============================================ =============================== ==============
loop stage 1: predict, subtract              clk_core                        about 690 ps
loop stage 2: quantize, reconstruct, clamp   clk_core                        about 690 ps
line buffer read data to read register       clk_half                        1.800 ns
read register to engine row registers        clk_half to clk_core            0.900 ns
finished-pair store to packer                clk_core                        0.900 ns
packer to output buffer write data           clk_core to clk_quarter         0.900 ns
in_* to input register                       clk_half                        1.000 ns
output register to out_*                     clk_quarter                     2.050 ns
out_ready to its first register              clk_quarter                     1.900 ns
div_sync to its first register               clk_core                        0.500 ns
============================================ =============================== ==============

Every crossing between ``clk_core``, ``clk_half`` and ``clk_quarter`` is timed
at one core period, the default relation of these synchronous clocks. There
is no multicycle or false path between them.

The clock trees are built to the windows below at SS, counted from the
``clk_core`` port. Their combined span is 60 ps, the crossing-skew limit, so
trees that meet them meet that limit without rebalancing. The specification's
ceilings are 380 ps for ``clk_core`` and 450 ps for the divided clocks.

================================================ =================
Tree                                             Insertion at SS
================================================ =================
clk_core, every register and clock gate          350 to 380 ps
clk_half and clk_quarter, registers and SRAMs    370 to 410 ps
================================================ =================

Each divider is tapped from the ``clk_core`` trunk ahead of the ``clk_core``
tree, outside its balancing, and its output mux drives its own tree. SRAM
clock pins hang on their domain's register tree. The divider registers are ``clk_core``
registers 200 to 245 ps ahead of the tree at SS, and some of them feed
``clk_core`` logic, so the skew within ``clk_core`` misses the 60 ps limit
(216.5 to 246.0 ps at SS, design review, row S2).

13 Derivative fbc8
==================

The derivative ``fbc8`` is the block of release 1.2 at ``ENGINES = 8``, for a
product whose second output needs one pixel per engine per core cycle: 8.89
Gpixel/s at 1.11 GHz, a 1,024 x 4 band in 512 core cycles. Its RTL and bench
are those of release 1.1 with the ECO 1 patch and then the derivative's own
patch, which sets ``ENGINES = 8`` in the package and nothing else, built in
``build/fbc8``. Level, clocks, modes, ports, pins and scan chains are those of
the release, and every target of the earlier sections holds for it unless
this section gives another value.

13.1 Rate and latency
---------------------

At eight engines the line buffer delivers exactly as many pixels as the
engines take, so neither the distributor nor an engine may leave a slot idle
at a band or pair boundary. The bench measures the figures below on every
run of the derivative, and each must be the same on every run.

============================== ========= ===============
Figure                         Limit     Bench
============================== ========= ===============
Engines                        8         8
Rate per engine                1.11      1.111 Gpixel/s
Rate of the block              8.88      8.889 Gpixel/s
Band latency at P = 64         204       161 cycles
============================== ========= ===============

The latency is counted in ``clk_quarter`` cycles as in section 10, and its
limit is ``76 + 1024 / 8``. The output credit limit is ``25 + 6 x 8 - 28 = 45``
tiles, exactly the full-rate peak plus 2.

13.2 Outline
------------

Synthesis of the derivative gives 82,269 cells, 34,469 of them registers.
After the scan swap the standard cells take 15,132.3 um2 and the twelve
macros 17,460.2 um2. At 63% the core is 51,739 um2, which at 1.4:1 gives a
core of 269.136 x 192.240 um inside a die of 271.296 x 194.400 um
(52,739.9 um2). The outline goal of its sign-off configuration is a die of
at most 52,750 um2.

13.3 Floorplan
--------------

The packer's first gather stage ORs the tiles of four engines into one
register for each group, engines 0 to 3 and engines 4 to 7. The engines are
therefore placed by group, so that each group's tile wires meet within one
stretch of the channel. Engines 0 to 3 take the two west columns of the
middle region, north and south of the channel, and engines 4 to 7 its east
column and the east pair. The busiest cut of the channel then carries 2,108
wires, as in release 1.1, against 2,620 with the release's arrangement of
the engines by size (``make fbc8-track-count``).

The regions are listed below in die coordinates.

========= ================== ======================================================
Region    x (um)             Contents
========= ================== ======================================================
West      1.1 to 85.9        input registers along the west edge, the line buffer as
                             two rows of four macros with 3 um channels, the clk_half
                             divider, and the distributor between the macro rows
Middle    85.9 to 183.8      first gather stage in the channel with eight spare rows,
                             engines 0, 2 and 4 north of it, engines 1, 3 and 5 south
East      183.8 to 270.2     output buffer pairs in the north-east and south-east
                             corners, engines 7 (north) and 6 (south), packer, output
                             port with the output buffer's registers, clk_quarter
                             divider
========= ================== ======================================================

The distributor leaves the 2.9 um strip that it takes in the release to the
middle engines, and the line buffer's channels give up 1 um each. The eight
spare rows about the gather stage hold its 1,024 OR gates, which join no
unit. Each engine's fence is sized to 64.0%, and the worst region after
global placement is at 63.9%, against the 65% rule. Pins, macro
orientations, the power grid and the routing layers are those of section 11.

13.4 Clocks and timing
----------------------

The ``clk_core`` tree has 30,578 sinks against 26,939 in the release, and
its buffers are SLVT, as those of the divided trees are, with a delay buffer
at its root to hold it in its window. The buffer that the tree builder adds
on the ``clk_core`` port's wire stands beside the port. Each divider's tap
is about 100 um long, and it has a second repeater half way along, so that
the slew at the divider's clock pins stays under 60 ps at TT. No scan chain
starts on a divider flop, because a chain's head is a port register of
``scan_in`` and the dividers are clocked from their taps, ahead of the
``clk_core`` tree. The windows, ceilings and timing budgets are those of
section 12, and the reconstruct-predict loop keeps its two core cycles.

SRAM inputs under 30 ps of hold at FF get a delay cell ahead of hold repair
in the ECO stage, against 20 ps in the release. Sign-off times the SRAM
clock pins up to 8.4 ps later than the flow's extraction, and with the
release's margin one output buffer input read -2.6 ps of hold at FF.

13.5 Power and grid
-------------------

The power grid is that of section 11, with M5 and M6 straps at 10.8 um and
M7 straps at 21.6 um over the wider die. The power of the bench workload at
TT is 78.98 mW, 48.52 mW of it in the SRAMs, against 75.82 mW in release
1.1, and the static drop is 1.87% (13.1 mV) against the 3% limit, so the
grid keeps the release's pitch (sign-off of run fbc8-r8).

14 Speed grade fbc8_1250
========================

The chip's faster bin runs its clock controller at 1.25 GHz. The speed
grade ``fbc8_1250`` is the derivative ``fbc8`` of release 2.0 (section 13)
closed at a ``clk_core`` period of 800 ps, and is release 2.1. The chip's
floorplan keeps the block's slot in every bin, so the grade keeps fbc8's
RTL, bench, synthesized netlist, outline of 271.296 x 194.400 um, macro
placement, pins, fences and power grid, and the time is won in the layout.
Its tree is fbc8's, with the ``clk_core`` period of its design description
set to 0.8 ns, so that every bench run of the grade is at 800 ps. Its layout
settings sit on top of fbc8's (``flow/fbc8_1250.mk`` after
``flow/fbc8.mk``), it builds in ``build/fbc8_1250``, and its sign-off
configuration is ``signoff/fbc8_1250.toml``. Level, clocks, modes, ports,
pins and scan chains are those of the release, and every target of the
earlier sections and of section 13 holds for the grade unless this section
gives another value. Releases 1.1, 1.2 and 2.0 are not changed by it.

14.1 Clocks
-----------

The clocks of the grade are listed below. The setup uncertainty stays at 3%
of each period and the hold uncertainty at 8 ps. The grade is timed at the
release's SS, TT and FF corners with the release's 5% on-chip variation on
cells and nets, and 10% on the SRAM macros.

============ ============= ================= ================ ======
Clock        Period        Setup uncertainty Hold uncertainty Mode
============ ============= ================= ================ ======
clk_core     800 ps        24 ps             8 ps             func
clk_half     1,600 ps      48 ps             8 ps             func
clk_quarter  3,200 ps      96 ps             8 ps             func
clk_scan     10 ns         300 ps            8 ps             shift
============ ============= ================= ================ ======

The divided clocks stay at two and four times the core period, so their
setup uncertainties are two and four times 24 ps. ``clk_scan`` and the shift
mode are those of the release. The insertion ceilings (380 ps for
``clk_core`` and 450 ps for the divided clocks, from the ``clk_core`` port),
the 60 ps skew limit within a domain and at the crossing registers, and the
60 ps clock slew limit at TT are absolute and are kept. ``rst_n`` must reach
the first stage of each reset synchronizer within one core period, now
800 ps.

14.2 Rate and latency
---------------------

Each engine takes one pixel per core cycle, so eight engines at 1.25 GHz
take 8 x 1.25 = 10.0 Gpixel/s, and a band of 1,024 x 4 = 4,096 pixels takes
4,096 / 8 = 512 core cycles of 0.8 ns, 409.6 ns. The ports carry the same
rate: 16 pixels per ``clk_half`` beat at 625 MHz in, and one 512-bit tile of
32 pixels per ``clk_quarter`` cycle at 312.5 MHz out. The limits of the
grade's bench figures are listed below.

============================== ================ ============================================
Figure                         Limit            Derivation
============================== ================ ============================================
Engines                        8                fbc8's tree
Rate per engine                1.249 Gpixel/s   one pixel per 0.8 ns core cycle, 1.25
Rate of the block              9.99 Gpixel/s    8 x 1.25 = 10.0
Band latency at P = 64         204 cycles       ``76 + 1024 / 8`` ``clk_quarter`` cycles
Latency spread between runs    0 cycles         the same count on every run
============================== ================ ============================================

The band latency is counted in ``clk_quarter`` cycles as in section 10, and
its limit stays at 204 cycles, as for fbc8. The read schedule, the release
count and the output credit limit of 45 tiles are counted in cycles and
tiles of the unchanged RTL, so they do not depend on the period. At 3.2 ns a
cycle, the limit is 652.8 ns, against 734.4 ns at 1.11 GHz.

14.3 Port budgets
-----------------

The port budgets stay the absolute figures of section 6, because the
neighbors' clock-to-output and wire delays do not shrink with the bin.
Budgets count from the mean clock arrival at the port registers, so the
block keeps the period less the budget and the setup uncertainty: for
``in_ready``, 1.600 - 0.900 - 0.048 = 0.652 ns for the register's
clock-to-output and the wire to the pin, against 1.800 - 0.900 - 0.054 =
0.846 ns at 1.11 GHz. The budgets and what they leave the block are listed
below.

============================== ============ =============== ============ ============
Ports                          Clock        Budget          At 1.25 GHz  At 1.11 GHz
============================== ============ =============== ============ ============
``in_valid``, ``in_cfg``,      clk_half     input 0.80 ns   0.752 ns     0.946 ns
``in_data``
``in_ready``                   clk_half     output 0.90 ns  0.652 ns     0.846 ns
``out_valid``, ``out_last``,   clk_quarter  output 1.55 ns  1.554 ns     1.942 ns
``out_data``
``out_ready``                  clk_quarter  input 1.70 ns   1.404 ns     1.792 ns
``div_sync``                   clk_core     input 0.40 ns   0.376 ns     0.473 ns
============================== ============ =============== ============ ============

The scan ports keep the release's budgets: 0.40 ns each way on ``clk_core``
in function mode, which leaves 0.376 ns as for ``div_sync``, and the shift
mode's budgets on the 10 ns ``clk_scan``.

14.4 Timing budget
------------------

The reconstruct-predict loop keeps its two register stages, with the cut of
section 8, and the grade's final netlist is proved equal to fbc8's RTL. Each
stage is timed against one period of 800 ps less 24 ps of uncertainty, 776
ps against 873 ps at 900 ps, so the about 690 ps of logic that section 12
gives each stage becomes about 593 ps. The paths of section 12 at 800 ps are
listed below.

============================================ =============================== ============ ============
Path                                         Clocks                          At 900 ps    At 800 ps
============================================ =============================== ============ ============
loop stage 1: predict, subtract              clk_core                        about 690 ps about 593 ps
loop stage 2: quantize, reconstruct, clamp   clk_core                        about 690 ps about 593 ps
line buffer read data to read register       clk_half                        1.800 ns     1.600 ns
read register to engine row registers        clk_half to clk_core            0.900 ns     0.800 ns
finished-pair store to packer                clk_core                        0.900 ns     0.800 ns
packer to output buffer write data           clk_core to clk_quarter         0.900 ns     0.800 ns
in_* to input register                       clk_half                        1.000 ns     0.800 ns
output register to out_*                     clk_quarter                     2.050 ns     1.650 ns
out_ready to its first register              clk_quarter                     1.900 ns     1.500 ns
div_sync to its first register               clk_core                        0.500 ns     0.400 ns
============================================ =============================== ============ ============

The line buffer read has 1.600 ns, of which the SRAM's clock-to-output
with its 10% derate still takes 0.240 ns. Every path within ``clk_core`` loses 97 ps: 100
ps of period less 3 ps of uncertainty. A crossing timed at one core period
loses the 100 ps less the drop in its capture clock's uncertainty, 97 ps
into ``clk_core``, 94 ps into ``clk_half`` and 88 ps into ``clk_quarter``.
Paths within ``clk_half`` and from the ``in_*`` inputs lose 200 - 6 = 194
ps, and paths within ``clk_quarter`` and to the ``out_*`` outputs lose 400 -
12 = 388 ps. Applied to fbc8's layout, which closed at 900 ps with +42.7 ps
of setup at SS in sign-off, these losses give the figures below.

============================================ ======== ================ ================
Path group                                   Loss     fbc8 at 900 ps   At 800 ps
============================================ ======== ================ ================
loop stage 1, flow                           97 ps    +39.8 ps         about -57 ps
loop stage 2, flow                           97 ps    +55.8 ps         about -41 ps
packer to output buffer SRAMs                88 ps    about +162 ps    about +74 ps
``clk_half`` and ``in_*`` paths              194 ps   about +213 ps    about +19 ps
============================================ ======== ================ ================

The loop figures are from fbc8's flow report, and the other two rows are
estimates from its timing. The first loop stage therefore needs about 57
ps, about 7% of its arrival, and the second about 41 ps. fbc8's repair
stopped at its 40 ps aim, so many ``clk_core`` paths sit just above it and
come to about 40 - 97 = -57 ps as well. The ``clk_half`` group keeps about +19 ps and is a closure group of
its own.

14.5 Constraints
----------------

The function mode's SDC, ``constraints/fbc_func.sdc``, takes the core
period and its setup uncertainty in ps from ``FBC_CORE_PERIOD`` and
``FBC_CORE_SETUP_UNCERTAINTY``, each from a Tcl variable or, without one,
an environment variable of that name. Their defaults are 900 and 27, the
release's figures, and a value that is not a positive number stops the SDC.
The grade's sign-off modes (``signoff/fbc8_1250.modes.toml``) give 800 and
24 to the function mode, and its layout settings export the same figures
to every stage that reads the SDC and to the constraints of its Liberty
views. The SDC derives the rest from them: ``clk_half`` and ``clk_quarter``
divide ``clk_core`` by two and four, their setup uncertainties are two and
four times the core's, the hold uncertainty stays at 8 ps, and the bound on
``rst_n`` is one core period. The shift mode's SDC is that of the release.
Releases 1.1, 1.2 and 2.0 set neither variable, so their constraints, and
the layouts built with them, are those released.

14.6 Closure
------------

The RTL and the synthesized netlist are not changed. The grade starts from
fbc8's synthesized netlist and floorplan, with the die pinned at 271.296 x
194.400 um (52,739.9 um2) and fbc8's fences. That netlist fills fbc8's core
of 51,738.7 um2 to 63.0% with the macros (15,132.3 um2 of standard cells
beside 17,460.2 um2), and the engine fences stand at 64.0% against the 65%
rule. A resynthesis at 800 ps only 2% larger, 303 um2, would need a die of
about 53,220 um2 by the outline rule of section 11, over the outline goal
of 52,750 um2, or with the die pinned start at 63.6% with the engine 7
fence at 65.2%, over the rule.

The time is therefore won after placement, by threshold swaps, sizing and
placement. The RVT, LVT and SLVT cells of one function share a footprint,
so a swap changes no cell's place, and a swap from RVT to LVT or SLVT saves
about 20 to 32% of the delay of the cells that it changes, against the 7%
that the first loop stage needs. The timing repair of each layout stage
swaps thresholds and sizes the cells of the critical cones, on fbc8's
placement settings and fences.

The specification's limit on the SLVT share, at most 35% of the cells, holds
for the grade and is measured by the project's own check. The clock trees
keep fbc8's structure and windows. The ECO stage repairs setup to 20 ps,
against fbc8's 40 ps, because every path has lost 88 ps or more. LVT and
SLVT cells shorten short paths as well, so the hold account's bound is set
from fbc8's 4,219 hold cells before the first layout run: a fifth more on
the ``clk_core`` data paths and scan hops (about 280), a third more on the
SRAM inputs (about 620), 5,120 in all, and 180 of room, 5,300. Hold repair
still pads nothing beyond its margin.

14.7 SRAM inputs
----------------

fbc8's ECO stage puts a delay cell ahead of an SRAM input under its 30 ps
hold margin at FF only where the pin's setup slack at SS is at least four
times that margin, 120 ps. The packer's paths into the output buffer SRAMs
are crossings into ``clk_quarter`` timed at one core period, which leaves
900 - 108 = 792 ps at 900 ps and 800 - 96 = 704 ps at 800 ps, so their
setup falls from about +162 ps to about +74 ps, under the 120 ps, and most
of those inputs would get no cell. Hold there would be left to a repair
that aims at 7.5 ps on the flow's extraction, while sign-off read an SRAM
clock pin 8.4 ps later than the flow (fbc8's first sign-off read -2.6 ps of
hold at ``wd_in[78]`` of output buffer set 0 bank 1).

The grade's rule follows from the cell's own delay at SS and the setup aim
instead. A delay cell goes in where the pin keeps the ECO stage's 20 ps
setup aim at SS with the cell in place, and the pin is timed again with the
cell before it is kept. The delay cell, HB1xp67, takes about 35 to 50 ps at
SS at the SRAM inputs' slews and loads, so a pin at +74 ps keeps 24 to 39
ps with one cell. A pin still under the margin takes a second cell on the
same rule, which needs about 90 to 120 ps of setup before the first, and no
input takes more than two. The rules are listed below.

============================== ============================= ==============================
Item                           fbc8                          fbc8_1250
============================== ============================= ==============================
Hold margin at SRAM inputs     30 ps at FF                   30 ps at FF
A delay cell goes in where     setup at SS is 120 ps or more setup at SS stays 20 ps or more
                                                             with the cell in place
Cells an input                 1                             up to 2
ECO stage setup aim            40 ps                         20 ps
============================== ============================= ==============================

The 30 ps margin covers the repair's 7.5 ps plus the 8.4 ps by which
sign-off read an SRAM clock pin later than the flow on fbc8, 15.9 ps, with
14.1 ps of room.

14.8 Power and IR drop
----------------------

Dynamic power scales with the clock. fbc8's 78.98 mW of the bench workload
at TT becomes 78.98 x 1.25 / 1.11, about 89 mW at 1.25 GHz, of which about
54.6 mW in the SRAMs (48.52 mW on fbc8), plus the leakage of the LVT and
SLVT cells that closure adds. The fixed macro power that the static IR
analysis assumes scales from the figures at 1.11 GHz by the same factor, as
listed below.

================ ================ ================ ========
Macro            At 1.11 GHz      At 1.25 GHz      Macros
================ ================ ================ ========
fakeram_256x128  3.0 mW           3.4 mW           8
fakeram7_64x256  2.0 mW           2.3 mW           4
all macros       32.0 mW          36.4 mW          12
================ ================ ================ ========

fbc8's static drop was 1.87% (13.1 mV) on the same grid. Scaled with the
current, it becomes 2.11%, and with the leakage of the added cells about
2.2% is expected, about 15.4 mV of the 0.70 V supply, under the
specification's 3% limit (21 mV). The grid therefore keeps the pitch of
section 13.5.

15 Release 2.2: spare cells and ECO 2
=====================================

Release 2.2 is the speed grade fbc8_1250 with spare cells in its layout, and
ECO 2 made on it. The spare cells go into the grade's layout as a new base
revision, which needs every mask and is signed off at the specification's
limits for the grade. ECO 2, a small change of function, is then made on
that base as a metal-only change, with no cell added, moved, resized or
removed. The base with spares is ECO 2's frozen design. Its tree and layout scripts stay as
they are once ECO 2 starts, so that a build from the checkout gives the
database that ECO 2 starts from. The base takes the place of release 2.1's
layout in the checkout, and release 2.1 is rebuilt at its own commit.
Level, clocks, modes, ports, pins and the 16 scan chains are those of
section 14, and every target of the earlier sections holds for the base and
for ECO 2 unless this section gives another value. Releases 1.1, 1.2 and
2.0 are not changed.

15.1 Spare cells
----------------

Spare cells stand in groups. A group holds the cells listed below, chosen
for the changes that a configuration decode, a control path or a datapath
bit usually needs.

========= ===== ============== ==============================================
Cell      Count Size           Function
========= ===== ============== ==============================================
NAND2     2     xp5            two-input NAND
NOR2      2     xp33           two-input NOR
INV       2     x1             inverter
AOI22     1     xp5            AND-OR-invert of two pairs
OAI22     1     xp5            OR-AND-invert of two pairs
XOR2      1     xp5            two-input XOR
AO22      1     x1             AND-OR of two pairs, the mux form of the netlist
BUFx4f    1     x4             buffer, for load and setup repair
HB1xp67   1     xp67           delay cell, for hold repair
SDFHx1    1     x1             scan flop
TIELO     1     x1             low tie for the group's inputs
Total     14
========= ===== ============== ==============================================

Each function takes its smallest size, so a group takes 4.97 um of a
0.27 um row, 1.34 um2. The logic spares (NAND2 to BUFx4f) are LVT in the
fences timed on ``clk_core`` at 800 ps (the engines, the packer and the
gather stage), and RVT elsewhere. The delay cell, the flop and the tie are
RVT everywhere, as the hold cells and the flops of the netlist are.

Groups stand on a grid of about 25 x 25 um over the standard-cell area. A
fence is cut into tiles of about 25 um on a side, with more tiles along its
longer side until it holds four, and a group goes to the centre of each
tile. Outside the fences each 25 um tile of a zone that holds 60 cells or
more takes a group, at the cell nearest to their centroid, so that the
group lands among the logic that it serves and never under a macro. The
input strip (about 3.2 x 192 um) takes eight groups, each wrapped over two
rows. The two divider fences (3 x 3 um, sized to their own few cells) hold
no group, and the groups around them serve them. The spares are inserted
after global placement and legalized with the other cells, so the fence
density is measured with them in place and must stay within the 65% of
section 11. The starting utilization stays that of fbc8's netlist, 62.99%,
and the spares' area is reported beside it.

Spare gates are dont_touch, so that repair neither sizes nor removes them.
Their inputs are tied to the group's TIELO, and their outputs are left
open. The spare flops are inserted before scan stitching and the clock
trees, and are not dont_touch, because the tree builder stops on a
dont_touch flop. Each spare flop is stitched into one of the 16 scan chains
with D tied low, and is clocked from the ungated clock of its region: the
clock net of the nearest flop, followed up through any clock gate. Every
flop thus stays on one of the 16 chains, and a later change that uses a
spare flop needs no new clock connection. A spare flop on a gated leaf
would hold a state that depends on the gate's enable, which an equivalence
proof cannot settle for a register that the RTL does not have, so none is
placed there. The clock net of each spare flop is listed in the spare
stage's report (``spares.txt``).

The base holds 82 groups, 1,148 cells and 110.0 um2, 0.62% of the
standard-cell area after global placement (0.21% of the core). The groups
per region are listed below. The worst fence density after insertion is
64.4% (the input strip), and the engine fences stand at 63.8 to 64.3%.

=============================== ======
Region                          Groups
=============================== ======
Engines 0 to 5, each            4
Engines 6 and 7, each           6
Gather stage                    4
Packer                          4
Distributor                     4
Input strip                     8
Output port                     4
West zone, outside the fences   6
Middle zone, outside the fences 8
East zone, outside the fences   8
Total                           82
=============================== ======

The spare report lists the spares by function and region, used and free,
for the base and for ECO 2, and fails on a group that is not complete, on
a spare that is partly connected, and on a fence with fewer than four
groups.

The base is closed again at the grade's settings of release 2.1. It keeps
the grade's goals, the timing goals in both modes, and the hold account's
bound, and every own script of the grade runs on it. The goals are listed
below with the figures of release 2.1's layout (run g1250-r3 and its
sign-off run g1250-s3).

============================== ================= ==================
Figure                         Goal              Release 2.1
============================== ================= ==================
Setup at SS                    +15 ps or more    +23.4 ps
Hold at FF                     +1 ps or more     +5.3 ps
Power, bench workload          92 mW at most     89.95 mW
Hold cells, hold account       5,300 at most     3,135
============================== ================= ==================

15.2 ECO 2
----------

In releases 1.1 to 2.1 a configuration packet with P = 0 sets the stripe to
64 pairs (1,024 pixels). A driver that rewrites only the budget and the
quantizer tables between frames leaves P at 0, and then gets a 1,024-pixel
stripe. After ECO 2 a packet with P = 0 leaves the stripe width as it
stands. The band after it takes the width that it would have taken without
that packet. That is the width of an earlier packet still pending, or else
the width in force, which is 64 pairs after reset. P over 64 still means
64, and the packet's other fields, FS included, act as before. A band
therefore takes the width of the last packet before it whose P is not 0, or
64 pairs when no such packet has come since reset.

The cases are listed below, with the width of the band that starts after
the packets in releases 1.1 to 2.1 and after ECO 2. A packet inside a band
never changes that band (section 4).

============================================================ =================== ====================================
Input                                                        Releases 1.1 to 2.1 ECO 2
============================================================ =================== ====================================
FS with P = 32, then P = 0 before each later band            32, then 64 pairs   32 pairs in every band
FS with P = 0 as the first packet after reset                64 pairs            64 pairs
P = 32, then P = 0, both between the same two bands          64 pairs            32 pairs, with the budget and tables
                                                                                 of the P = 0 packet
P = 32 inside a band, then P = 0 after its completing beat   64 pairs            32 pairs, completing on its 128th
                                                                                 beat
FS with P = 0 inside a band of 32 pairs, no packet pending   64 pairs            32 pairs, the partial band discarded
                                                                                 and FF set in tile 0 as before
P = 0 inside a band of 32 pairs, no packet pending           64 pairs            32 pairs
P = 16, then P = 0 in the next beat                          64 pairs            16 pairs
P = 0, then P = 16 in the next beat                          16 pairs            16 pairs
P from 65 to 127                                             64 pairs            64 pairs
============================================================ =================== ====================================

The change lies in the input port's configuration decode, on ``clk_half``
(1,600 ps at the grade). The three signals that take the packet's width
only when P is not 0 are listed below. No register is added.

==================== ===== ==========================================================
Signal               Bits  After ECO 2
==================== ===== ==========================================================
pending_band_pairs   7     loads the packet's width only when P is not 0
pending_release      9     loads the release count of that width only when P is not 0
pending_after        7     the packet's width when P is not 0, else pending_band_pairs
==================== ===== ==========================================================

``pending_after`` sets the beat count (``beats_left``) of a band that
starts in the packet's cycle, which is the case for a packet taken while
the port stands at the start of a band. Left ungated, a packet with P = 0
taken there with P = 32 pending would load a count of 255, that of a
256-beat band, for a band of 128 beats.

The RTL, the model and the bench change through ``eco/eco2.patch``, which
is applied to a copy of the grade's tree. ECO 2 builds in
``build/fbc8_1250_eco2``, and its sign-off configuration is
``signoff/fbc8_1250_eco2.toml``. The patched bench adds directed cases for
P = 0, and the locked bench runs must pass unchanged on the copy, at 10.0
Gpixel/s and the grade's band latency.

In the layout the change is a difference on the base netlist, not a copy
of the changed registers' cones. The input strip's decode already holds
the release lookup's load term, packet & !b14 & (P[13:8] != 0), and bit 14
from the inverter behind its register, and reset reaches the strip through
its own buffer, so the new select is made without any net of the input
register's outputs or the block's not-reset net, whose wires run on M6 and
M7. The difference is listed below. It takes five spare
cells of two neighbouring groups in the input strip, beside the packet
decode, and moves 23 pins of the three select groups onto their outputs.

=============== ======== ====================================================
Net             Spare    Function
=============== ======== ====================================================
hold            AOI22    !(load term | packet & b14), first pair joined
load            INV      !hold, to the six width muxes of pending_after
hold, buffered  BUFx4f   hold, to the seven hold terms of the width muxes
keep            NOR2     !(load | reset)
keep, buffered  BUFx4f   keep, to the ten hold terms of pending_band_pairs
                         and pending_release
=============== ======== ====================================================

The spares that are used leave the tie net, and the loads that move are cut
from their old drivers, which stay in place. Setup and hold are repaired
only with spare buffers and delay cells and by routing, because any sizing
would change the base layers. The final netlist is proved equal to the
resynthesized patched RTL. The changed paths are within ``clk_half``.

15.3 Masks
----------

When the router reroutes nets on a routed database, it also moves
neighbouring nets and the clock trunks, and the clocks run on M4 to M7. The
changed nets of ECO 2 are therefore routed alone. In a session from the
base's DEF every untouched net is held as special wiring, the changed nets
are routed up to M5, and their wiring is spliced back into the DEF. The
layers of the block and what ECO 2 does on each are listed below.

================================== ==================================================
Layers                             ECO 2
================================== ==================================================
Base layers, cells and fill        held, with no cell added, moved, resized or removed
M1 to M5, V1 to V4                 wiring of the changed nets, every other net held
M6, M7, V5, V6                     held
================================== ==================================================

ECO 2 changes the masks of at most M1 to M5 and V1 to V4, and the
block draws nothing above M7. The trial route of ECO 2 shows which of these
layers the changed nets need, and every layer that they leave alone is held
as well. The trial route of the changed nets used every layer from M1 to
M5 and every via layer from V1 to V4, so the held layers are M6, M7, V5 and
V6. ECO 2 reroutes 14 nets.

The frozen table of ECO 2's sign-off configuration starts from the base's
final DEF and keeps the base layers, ports, pins, pin order, outline and
clock tree, with the held layers. Its goals allow no cell added, removed,
moved or resized and at most the trial route's count of rerouted nets, and
keep the timing and power goals of section 15.1.
