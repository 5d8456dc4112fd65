.. =============================================================================
.. divider.rst  Divider phase and band latency simulation
.. =============================================================================

=====================================
Run record: divider phase and latency
=====================================

1 Run
=====

The divider bench (``tb/fbc_divider_tb.sv``) runs the RTL from a random
two-state start. Each seed syncs the dividers ten times: five times during
reset (the first sync after power-up and one at each phase offset 0 to 3),
once at the release of the reset, and four times under traffic at each
offset. After each sync it checks the edges on which ``clk_half`` and
``clk_quarter`` rise against the specification (section 5.1), and it
records the band latency in ``clk_quarter`` cycles at the stripe widths it
sends. The record below is run full4, which ``make signoff`` ran as one of
its own scripts in a fresh clone of commit bcffbc5 (``make sim-divider``).

2 Divider phase
===============

The table below is seed 1 of run full4. Offset is the divider phase at the
sync, counted in ``clk_core`` cycles from the common rising edge, and E0 is
the sampling edge, counted from the start of the run. Edges are counted from
E0.

==== ======== ====== ====== ================================ ======================
Sync When     Offset E0     ``clk_half`` rises (E0 +)        ``clk_quarter`` rises
==== ======== ====== ====== ================================ ======================
1    reset    first  24     -2 0 2 4 6 8 10 12 14 16         0 4 8 12 16
2    reset    0      80     -2 0 2 4 6 8 10 12 14 16         0 4 8 12 16
3    reset    1      125    -3 -1 1 8 10 12 14 16            -1 8 12 16
4    reset    2      170    -3 -1 1 8 10 12 14 16            -1 8 12 16
5    reset    3      216    -2 0 8 10 12 14 16               -2 8 12 16
6    release  3      271    -3 -1 1 8 10 12 14 16            -3 1 8 12 16
7    traffic  0      4215   -2 0 2 4 6 8 10 12 14 16         0 4 8 12 16
8    traffic  2      5945   -2 0 8 10 12 14 16               -2 8 12 16
9    traffic  3      6444   -3 -1 1 8 10 12 14 16            -3 1 8 12 16
10   traffic  1      7849   -3 -1 1 8 10 12 14 16            -1 8 12 16
==== ======== ====== ====== ================================ ======================

Every sync puts both clocks on a rising edge at ``E0 + 8`` and on every
second and fourth core edge after it. An in-phase sync (offset 0) changes
no edge. An off-phase sync holds both clocks low from ``E0 + 2`` to
``E0 + 8``, so no divided period is shortened. Seeds 2 and 3 gave the same
result at every sync, with their own E0 and offsets.

3 Band latency
==============

The band latency, from the beat that completes a band to the last output
beat of that band, is listed below for each stripe width of the run, in
``clk_quarter`` cycles. The bench runs seven engines, the engine count of the
block.

======= ======== ======== ======== ========
Seed    P = 1    P = 5    P = 23   P = 64
======= ======== ======== ======== ========
1       34       44       86       178
2       34       44       86       178
3       34       44       86       178
======= ======== ======== ======== ========

Each width has one latency over every seed and every band, and the full
width (P = 64) gives 178 cycles against the limit of 222 at seven engines.
The compositor's gaps differed between seeds (38%, 38% and 18% of beats).

4 Faults
========

``make sim-divider-bad`` runs the same bench on two copies of the RTL with
one fault each. It was run at commit bcffbc5, and both were caught.

========================================= ==========================================================
Fault                                     Result
========================================= ==========================================================
divider hold one edge longer              caught at edge 133: divided clocks 0 0, 1 1 expected
band release one ``clk_quarter`` late     caught at edge 1907: latency 179 at P 64, release count 178
========================================= ==========================================================

The bench runs seven engines only. The latency at the other engine counts
is given by the sign-off command's bench runs and the specification
(section 10), not by this run.
