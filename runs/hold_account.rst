.. =============================================================================
.. hold_account.rst  Run record: hold cells, their causes and removal
.. =============================================================================

=============================================
Run record: hold cells of release 1.0 and 1.1
=============================================

1 Starting point
================

Release 1.0 (commit bcffbc5, run full4) ends with 97,555 cells, of which
82,181 were placed. Of the rest, 13,280 are hold cells: cells that hold
repair inserted, named ``holdN``. Their count moved by up to 30% with the
placement alone. This record accounts for every one of them, removes the
causes of the large classes and gives the layouts that were routed on the
way to release 1.1.

2 The account
=============

``make hold-account`` reads a stage as it stands. It routes the stage
globally, times every pin behind a hold cell in both modes at SS and FF,
takes every hold cell out, routes and times again. A pin whose worst slack
without its cells is negative needs them for a check, one that meets hold
but not the repair's margin needs them for the margin, and one that meets
the margin needs them for no check. Each cell goes to the class of the
worst pin behind it. The parts of each requirement come from the full
report of every pin in its binding scene, with nominal clock delays taken
as the derated delays over the 5% derate. The account fails on a cell or
pin it can't place in a class and on more cells than ``HOLD_ACCOUNT_MAX``.
``make hold-account-bad`` shows it failing on a copy in which one hold
cell feeds no pin. Up to commit f3b8e47 that copy lacked two of the
account's five inputs (``sample.rpt`` and ``wires.txt``), so the account
stopped on the missing file before it read the planted cell, and the target
took any failure for the expected one: the runs of this record, full5,
full6 and release 2.0's full7 never saw the account fail on the planted
cell. From commit 199d361 the copy holds every input and the target passes
only when the account's last line names the planted cell. Made again on
run full7's three layouts, it failed on the planted cell each time
(``runs/fbc8.rst``, section 6).

The account of release 1.0 (the ECO stage of run full4, margin 5 ps, the
margin of its clock tree and route stages) is summarized below, by need.

============================ ======= =================================
Need                         Cells   Largest classes
============================ ======= =================================
a check                      3,077   input port to ``clk_half`` (shift),
                                     ``clk_core`` to SRAM input (shift)
the 5 ps margin              1,765   scan hops within ``clk_core``
no check                     8,438   scan hops and D paths within
                                     ``clk_core``
all                          13,280
============================ ======= =================================

The classes of 100 cells or more are listed below, with the mean parts of
the requirement in ps. Slack is that of the binding scene without the
cells.

================================== ===== ===== ====== ====== ===== ===== ==== ==== ===== =====
Class                              Mode  Need  Cells  Worst  Skew  OCV   Unc  Lib  Req   Delay
================================== ===== ===== ====== ====== ===== ===== ==== ==== ===== =====
scan hop within ``clk_core``       func  none  4,691  +5.0   10.9  4.8   8.0  7.0  30.7  40.2
D path within ``clk_core``         func  none  2,984  +5.0   10.0  6.6   8.0  2.9  27.4  39.1
scan hop within ``clk_core``       func  mrgn  1,629  -0.0   14.1  7.1   8.0  7.2  36.4  39.6
input port to ``clk_half``         shift check 1,520  -107.5 96.1  21.4  8.0  5.2  130.8 33.7
``clk_core`` to SRAM input         shift check 1,028  -61.2  50.0  18.4  8.0  50.0 126.4 87.9
scan hop within ``clk_quarter``    func  none  456    +6.8   10.4  3.3   8.0  6.3  28.0  38.0
scan hop within ``clk_core``       func  check 403    -9.3   18.3  7.9   8.0  7.4  41.6  39.4
``clk_half`` to SRAM input         func  none  288    +5.0   16.6  -2.2  8.0  50.0 72.4  91.5
================================== ===== ===== ====== ====== ===== ===== ==== ==== ===== =====

Of the cells for no check, 2,481 came from the ECO stage, whose log names
them: "2832 endpoints meet hold too narrowly for coupling and variation",
padded although no end missed. The clock tree and route stages padded in
the same way. The block has no crosstalk check to pad for. The rest of
that class met the margin when it was inserted and no longer needs it on
the final trees.

3 Causes
========

The account answers the four questions of the release as follows.

Shift mode at FF and SS. In release 1.0 ``clk_scan`` did not reach the three
trees together at either corner. The table below gives the mean register
clock arrival of each tree (capture side, late derate, extracted wires),
less that of ``clk_core``.

=========== ============== ================= ================ ===================
Scene       clk_half, 1.0  clk_quarter, 1.0  clk_half, 1.1    clk_quarter, 1.1
=========== ============== ================= ================ ===================
func, SS    +19.7          +14.3             +18.9            +12.6
shift, SS   +54.5          +39.9             -9.9             +3.5
func, FF    +27.2          +20.6             +26.5            +19.6
shift, FF   +41.5          +28.9             +6.1             +2.2
=========== ============== ================= ================ ===================

The clock tree stage matched the ``clk_scan`` arrival at each divided mux
input to a figure derived from the functional mode, with BUFx4 delay
buffers beside the core clock mux. In all eight runs whose logs are kept
the match came to four buffers and 116.2 ps, while the figure it aimed at
ranged from 106.7 to 125.8 ps with the placement. The last buffer drove the
whole 94 um branch, so the mux's B1 input had a slow edge and the mux added
15 ps more than from A1, which the match did not see. The divided trees
were the SLVT cells of the divider path, so the mismatch also changed with
the corner. The port registers (``clk_half``) and the output buffer's SRAMs
(``clk_quarter``) therefore saw ``clk_scan`` 40 to 55 ps after the mean that
the port budgets and the packer use, and 2,548 cells made up for it.

The divided muxes now take ``clk_scan`` from a strong repeater that drives
the whole branch, as the divider tap does, with delay cells ahead of it.
The cells are chosen on the shift mode itself, so that the worse of the SS
and FF offsets is smallest: an HB1xp67 and an LVT BUFx4 on the ``clk_half``
branch, two HB1xp67 on the ``clk_quarter`` branch.

Chain order. The chains were stitched by location after global placement,
before the clock trees existed. 17,536 of the 30,799 hops joined two
leaf clusters, and within ``clk_core`` the skew between leaves took 6,723
cells on scan inputs. After the trees are built, each chain now keeps its
ports and flops but runs through the flops of one leaf before the next:
2,461 hops cross leaves, and the hop wire falls from 69.9 to 63.2 mm. The
chains stay within one tree each, as before.

Cell size. Every hold cell is now the delay cell or buffer that repair
chooses for the ends it misses. Each compositor input takes two or three
delay cells (HB2xp67 and HB3xp67 for most), and no end that meets the
margin takes a cell. The cells for no check left in release 1.1 were
inserted by the clock tree and route stages and met the margin after the
ECO stage evened the trees.

Shift-mode port register skew. The sign-off command measures it from the
mean ``clk_scan`` arrival to the latest port register. It rose from 45.8 ps
(full3) to 57.8 ps (full4) because the ``clk_half`` tree came out later in
shift mode: the placement of route63j moved the functional figure of the
``clk_scan`` match to 106.7 ps, 9.5 ps under the four-buffer branch, on top
of the slow mux input above. In release 1.1 it is 14.4 ps at SS (run full5).

4 Fixes and runs
================

The runs of this release are listed below, each with the change it tried.
Hold cells are counted by the account on the ECO stage, overflow is the
global route's first figure with the figure after repair in parentheses,
and slack is the sign-off command's (``--only slack,power``) where it ran.

========= ============================================ ====== =========== ======== ======== ========
Run       Change                                       Hold   Overflow    Setup    Hold     Power
                                                       cells              ps       ps       mW
========= ============================================ ====== =========== ======== ======== ========
full4     release 1.0                                  13,280 14 (14)     +46.4    +5.3     75.92
route63l  no padding, ``clk_scan`` balanced on shift   5,709  12 (13)     +58.6    +2.6     75.81
route63m  chains by clock leaf                         3,034  17 (14)
route63n  ECO hold margin 7.5 ps                       3,599  17 (14)              +4.6     failed
route63o  way out of each chain kept, dividers kept    3,472  21 (21)     +45.9    +1.9     75.82
route63p  delay cells at SRAM inputs under 14 ps       3,571  21 (21)     +45.9    +4.6     75.82
route63q  delay cells at SRAM inputs under 20 ps       3,740  21 (21)     +45.9    +5.2
full5     release 1.1, route63q from a clean checkout  3,740  21 (21)     +45.9    +5.2     75.82
========= ============================================ ====== =========== ======== ======== ========

route63l gave 2.6 ps of hold at sign-off where the flow's extraction gave
4.7 ps, because the repair pads nothing beyond its margin any more. The
ECO stage now repairs to 7.5 ps (``ECO_HOLD_MARGIN``).

route63m and route63n rewired the input of the first cell behind each old
chain tail to the new tail. Where that cell, an inverter the router had put
on the tail's output, also drove logic, the logic saw another flop: the
sign-off command's workload on the final netlist of route63n missed its
band latency (169 to 178 where 178 is expected), and the equivalence check
of that netlist ended undecided (exit 2) with suspects in the input port.
route63o moves the way out from the first cell that serves it alone, and
its final netlist was proved equal to the RTL (exit 0). route63o also keeps
the divider flops in their order, because a divider's output flop drives
its clock mux from the net of its next scan input, where repair can't add
a cell.

route63o then gave 1.9 ps of hold at sign-off, from ``u_packer`` into an
output buffer SRAM, where the flow's extraction gave 9.8 ps: the sign-off
timing put the SRAM clock pin 5.7 ps later. The registers differ by about
2 ps. The ECO stage of route63p therefore put one HB1xp67 ahead of each
SRAM input whose hold slack at FF was under 14 ps and whose setup slack at
SS was over 56 ps, 99 cells in all. Its worst hold at sign-off, 4.6 ps,
was a line buffer input that the rerouting after the repair had moved from
over 14 ps to 8.1 ps in the flow. route63q sets the cells before the hold
repair and at 20 ps (``ECO_SRAM_HOLD_MARGIN``), 294 cells, and its worst
hold at sign-off is 5.2 ps, the divider hop that release 1.0 also had.

5 Open
======

The largest classes left are the compositor inputs and the SRAM inputs.
The input budgets count from the mean arrival of all registers, which the
``clk_core`` registers dominate, and the functional clock windows put the
divided trees 20 ps later, so each compositor input still needs about 38 ps
at FF in shift mode. The packer's writes into the output buffer cross from
``clk_core`` to the later ``clk_quarter`` tree against the SRAMs' 50 ps of
hold. Clocking the SRAMs further ahead of their trees would remove most of
the second class, within the 60 ps skew of a domain, but the functional
windows and the ECO's leaf pass count the SRAM clock pins, so it was not
tried. The SRAM hold and the SRAM clock pins' timing rest on typical-only
views.
