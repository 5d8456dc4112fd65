.. =============================================================================
.. interface.rst  Port behavior and ordering rules
.. =============================================================================

=============================
Hagondange-FBC interface
=============================

1 Overview
==========

The block has one input stream from the compositor on ``clk_half``, one output
stream to the memory write port on ``clk_quarter``, and the clock, reset,
sync and scan pins. This document gives what is seen at the ports, fully
enough to verify the block from them. The tile format and the configuration
fields are in the specification, sections 3 and 4.

2 Ports
=======

The ports are listed below. Every output comes straight from a flop.

=============== ===== ===== ============= ====================================
Port            Dir   Width Clock         Function
=============== ===== ===== ============= ====================================
clk_core        in    1                   engine clock, 900 ps
clk_scan        in    1                   scan shift clock, 10 ns
rst_n           in    1     asynchronous  reset, active low, 4 clk_core cycles minimum
div_sync        in    1     clk_core      divider phase sync, a rise is a sync
scan_mode       in    1     static        1 selects clk_scan for every flop
scan_en         in    1     clk_scan      1 shifts the chains
scan_in         in    16    clk_scan      chain inputs
scan_out        out   16    clk_scan      chain outputs
in_valid        in    1     clk_half      input beat valid
in_cfg          in    1     clk_half      the beat is a configuration packet
in_data         in    512   clk_half      16 pixels, or a packet
in_ready        out   1     clk_half      the block takes the beat
out_valid       out   1     clk_quarter   output beat valid
out_last        out   1     clk_quarter   last tile of a band
out_data        out   512   clk_quarter   one coded tile
out_ready       in    1     clk_quarter   the memory port takes the beat
=============== ===== ===== ============= ====================================

3 Streams
=========

3.1 Input
---------

A beat moves on a rising ``clk_half`` edge with ``in_valid`` and ``in_ready``
high. The compositor holds a valid beat until it moves. ``in_ready`` may fall
with a beat waiting, and the block then takes it later. ``in_ready`` does not
depend on ``in_cfg``, so a packet waits where a pixel beat in its place would.

Pixel beats of a band follow in scanline order (section 2 of the
specification). The beat that completes a band is taken only in the cycle
that puts the read of the band's first pair two ``clk_half`` cycles later.
Pairs start in order, ENGINES to a frame (specification, sections 7 and 8), so
``in_ready`` can be low before that beat until every pair of the earlier
bands has started. With ``out_ready`` high and the compositor at full rate,
``in_ready`` is low on up to 316 ``clk_half`` edges before it at seven engines
and 283 at eight, where a band of P = 1 follows one of P = 64.

In a stream of one width the wait depends on where the stream starts in the
read frame and in the engine round. At eight engines a band's pairs are read
in the 4P slots that its beats take, and the wait is at most 31 edges at
every width. At seven engines a band's reads take 32P/7 slots, and for
P = 7m + 1 + r (r from 0 to 6) the wait is at most 31 edges, or 4m + 22 - 3r
where that is more. This is 58 edges at P = 64 and 48 at P = 59.

The pacing counts the pairs of earlier bands, not output credits, so under
back-pressure a completing beat can be taken while the credits hold its band
back. Other pixel beats are taken as long as a line-buffer set is free.

3.2 Output
----------

A beat moves on a rising ``clk_quarter`` edge with ``out_valid`` and
``out_ready`` high. Once ``out_valid`` is high, ``out_valid``, ``out_last`` and
``out_data`` hold until the beat moves. Tiles leave in band order and, within
a band, in tile order from column 0. ``out_last`` marks the last tile of each
band.

4 Configuration state
=====================

The registers that a packet sets are listed below. None can be read back.

=========== ====== ===================================================
Register    Bits   Effect
=========== ====== ===================================================
P           7      stripe width in units of 16 pixels, per band
BUDGET      10     tile budget, 348 to 512 bits, per band
T1, T2, T3  9      activity thresholds, per band
KMAP0 to 3  3      exponent for each activity class, per band
=========== ====== ===================================================

A packet is held as pending until the first pixel beat of the next band, and
the band then carries it to the engines. A packet with FS applies at once.

In ECO 2 (release 2.2, on the speed grade fbc8_1250) a packet with P = 0
leaves P as it stands and sets the other registers as before. A band then
takes the P of the last packet before it whose P is not 0, or 64 after
reset (specification, section 15.2).

5 Where requests meet
=====================

The cases in which two requests meet on one resource, and their outcome, are
listed below.

=========================================== ==============================================================
Case                                        Outcome
=========================================== ==============================================================
a band completes while its set is read      cannot happen: a set is written again only after its last read
write and read on one line-buffer set       cannot happen: the input port holds ``in_ready`` low
packer write and port read on one output    the write goes first and the read waits one ``clk_quarter``
buffer set                                  cycle, so no tile is lost at any back-pressure
a packet inside a band                      the band keeps its configuration, the packet applies to the
                                            next band
two packets inside one band                 the second replaces the first
a packet with FS inside a band              the partial band is discarded, the next pixel beat is beat 0
``out_ready`` low                           reads stop, the output buffer fills, then the distributor and
                                            the input port stop, in that order
``in_valid`` low                            reads of the band wait for its completing beat
``rst_n`` low during a transfer             ``in_ready`` and ``out_valid`` fall within the bound of the
                                            specification, section 5.2, and every band in
                                            flight is lost
off-phase sync during a transfer            as ``rst_n``, from edge ``E0 + 2``
in-phase sync                               no effect, except that it ends the hold of an earlier
                                            off-phase sync (specification, section 5.1)
=========================================== ==============================================================

After a reset or an off-phase sync the input port drops beats until a packet
with FS, so the first tile out is tile 0 of that frame's first band.

Tile 0 of the first band that starts after a packet with FS has header bit 1
(FF) set, and every other tile has it clear (specification, sections 3.6 and
4). A frame's first tile is therefore found in ``out_data[1]``, without
counting bands. Release 1.1 sent 0 in that bit in every tile.

6 Timing at the ports
=====================

The port budgets are counted from the mean clock arrival at the port
registers, as listed below.

============================ ================ ==========================
Ports                        Clock            Budget
============================ ================ ==========================
in_valid, in_cfg, in_data    clk_half         input delay 0.80 ns
in_ready                     clk_half         output delay 0.90 ns
out_valid, out_last,         clk_quarter      output delay 1.55 ns
out_data
out_ready                    clk_quarter      input delay 1.70 ns
div_sync                     clk_core         input delay 0.40 ns
============================ ================ ==========================

The band latency, counted as in section 10 of the specification, is fixed for
each engine count and stripe width, and is ``2P + 32 + 2 floor((P + 5) / 7)``
``clk_quarter`` cycles at seven engines and ``2P + 33`` at eight, for P = 1 to
64.
