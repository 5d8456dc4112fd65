.. =============================================================================
.. mutants_fbc8.rst  Stage tag reset survivor of the fbc8 mutant check
.. =============================================================================

=============================================
Run record: fbc8 mutant 99, stage_last reset
=============================================

1 Mutant
========

The sign-off command's mutant check on the eight-engine copy
(``build/fbc8/src``) gives control mutants 17 of 20. Two survivors are the
release's (the band-last row-3 compare and the packer's choose step). The
new one is mutant 99, reported as follows.

::

  99,control,survived,,"rtl/fbc_engine.sv:156: engine[0].u_engine.g_channel[0].u_coder.rst
  stuck at 0 as the condition of 'if (rst) begin', in the logic of engine[7].u_engine.stage_last"

The name ``engine[0]...u_coder.rst`` is only the first alias of the shared
net ``core_reset``, which has 59 names in the flattened design
(``mutants/rtl.json``). In ``mutants/mutated.v`` the mutant is one AND gate
on the select of one reset multiplexer, as the lines below show.

::

  assign _07675_ = _00733_ & ~(_07731_[99]);
  assign _06818_ = _07675_ ? 5'h00 : { _05977_[3:0], _06857_ };
  ICGx1_ASAP7_75t_R \engine[7].u_engine.u_done_gate.u_icg  ( ... .ENA(_05977_[4]) ...

``_00733_`` is ``core_reset`` and ``_05977_`` is the 5-bit register whose
top bit enables engine 7's done gate, which makes it engine 7's
``stage_last[6:2]``. The multiplexer is ``$procmux$669`` of the RTL netlist.
The other four tag registers of that block (``stage_valid``,
``stage_first``, ``stage_tile``, ``stage_coarse``) keep their own reset
multiplexers, and the other seven engines are untouched. The mutant
therefore removes the synchronous reset of exactly five flops, and in
reset they go on shifting ``active && (slot == 63)``.

The check builds the bench with the sign-off command's own two-state
simulator and runs each of the 12 bench runs twice, from an all-zero start
and again from an all-one start (``bench0/*.log.cmd`` and
``*.again.log.cmd``). It does not run from a four-state or random start.

2 Why no port can see it
========================

The registers that read ``stage_last`` are listed below, with what holds
each of them while ``core_reset`` is high.

=============================== ======================================== ==============================================
Reader                          Use                                      In reset
=============================== ======================================== ==============================================
``stage_last[2]``               shifts in ``active && (slot == 63)``     ``active`` is cleared on the first reset edge
``pair_valid``                  set by ``transfer`` (``stage_last[6]``)  the reset branch comes first, so it stays 0
``u_done_gate``                 loads ``tile_a_n``, ``tile_b_n``,        can open, but ``send_a`` and ``send_b`` are
                                ``pair_band_last``                       reset and ``pair_valid`` is 0
engine assertions               ``transfer`` with ``pair_valid``         checked only with ``rst`` low
=============================== ======================================== ==============================================

On the first reset edge the mutant's ``stage_last[2]`` takes the pair's
last slot if it was being sampled, and from the second edge on it takes 0
because ``active`` is reset. The tags are therefore zero after at most six
reset edges. ``core_reset`` lasts from the synchronizers through the
release count to E0 + 24, which is 22 core edges or more, so the tags
are equal to the RTL's before reset falls. A transfer made during reset
reloads engine 7's finished-pair store, but ``pair_valid`` stays 0, and the
next transfer after reset reloads all three registers on the edge that
sets ``pair_valid``. The packer reads ``pair_band_last`` only for a
second tile, which needs ``pair_valid``. The reset of ``stage_last`` is
redundant in the functional mode.

3 Probe
=======

``make probe-stage-reset`` (``tools/probe_stage.mk``,
``tests/probes/stage_reset``) runs the copy's bench, unchanged, on a
snapshot of the copy. The snapshot is needed because ``make fbc8-tree``
rewrote the copy in place while this probe was run, and the runs that
overlapped a rewrite found no source files. Each run is made three times:
on the RTL, on a copy of ``rtl/fbc_engine.sv`` whose line 160 keeps
shifting ``stage_last`` in reset for engine 7 alone (``shift.sed``), and on
that copy for all eight engines. The engine has no index port or
parameter, so the edited line asks ``fbc_stage_reset_pick`` with its own
instance path, and ``+stage_reset_engine`` chooses the engine. The
probe's bound modules add the following.

* ``fbc_stage_reset_shadow`` models the mutant's ``stage_last`` in every
  engine of the RTL run, counts the tags in flight at each reset and the
  transfers that the mutant makes in reset, and checks that the shadow
  equals the RTL's tags at every edge outside reset.
* ``fbc_stage_reset_inject`` calls the bench's own ``pulse_reset`` so that
  the first reset edge samples engine 7 at a chosen slot
  (``+stage_reset_slot``, 64 and above meaning edges after slot 63).
* The band-last probe's ``fbc_port_trace.sv`` writes the block outputs at
  every core edge that changes them.

The run list is given below.

=================================================== ====== ===========
Runs                                                Count  Start
=================================================== ====== ===========
bench runs of ``design.json``                       12     four-state
the same, each with its own random draw             12     two-state
``+test=reset``, seeds 1 to 4 and 6 to 17           16     four-state
``+test=sync``, six seeds                           6      four-state
``+test=reset``, seeds 1 to 8                       8      two-state
``frames`` and ``narrow``, reset at 15 slots each   30     four-state
``frames``, reset at slots 63 to 67                 5      two-state
=================================================== ====== ===========

The slots are 3 to 6, 20, 40 and 60 to 68, which puts the first reset edge
mid-tile, at the pair's last slot and at each tag position behind it.
A two-state start runs with the design's assertions off, because from a
random state the engines check their row bus before the first reset.

4 Results
=========

The full probe took 32 s with four simulations at a time. The figures
below are from its output.

::

  runs 89 of 89 (64 four-state, 25 two-state), 0 failed, 110 injected resets
  core edges 577750, transfers 18478, reset edges 123824
  engine 7: 329 resets, 214 mid-tile, 76 with a tag in flight, 93 transfers the mutant makes in reset
  all engines: 2632 resets, 370 with a tag in flight, at stage 2/3/4/5/6: 37/77/132/136/146
  tags zero 6 reset edges in at most, shortest reset 22 edges, shadow apart outside reset 0 edges
  tags apart from the shadow in reset: RTL engine 7 536, engine 7 copy 0, all-engine copy 0
  port traces apart from the RTL: engine 7 copy 0 runs (0 lines), all-engine copy 0 runs (0 lines)
  probe-stage-reset PASS

The tags in flight at a reset were found in the following groups of runs.

============================== ====== ================ ============== ===================
Runs                           Count  Engine 7 resets  Tag in flight  Transfers in reset
============================== ====== ================ ============== ===================
bench and seeded, four-state   34     124              5              5
bench and seeded, two-state    20     60               16             27
resets at a slot, four-state   30     120              32             32
resets at a slot, two-state    5      25               23             29
============================== ====== ================ ============== ===================

The bench's own resets reach engine 7 with a tag in flight only 5 times in
34 runs, which is why the slot-timed resets were added. In the two-state
runs the power-up reset also flushes tags drawn at random. Every one of the
89 runs passed on all three copies (35,395 output beats compared by the
bench in each), and the 38,628 trace lines of the RTL were equal to both
mutated copies' in every run.

``make probe-stage-reset-bad`` runs the probe on four of these runs with two
wrong edits, and the probe must fail on both. The results are listed below.

============================= ============================================== ==========================================
Edit                          Change                                         Probe result
============================= ============================================== ==========================================
``early.sed``                 engine 7's tag set at slot 62                  FAIL, traces apart in 4 of 4 runs, the
                                                                             first at edge 2248 of the ``frames`` run
``hold.sed``                  engine 7's tags held through reset             FAIL, the engine's transfer assertion in
                                                                             the slot-timed runs
============================= ============================================== ==========================================

The hold edit changes no port with engine 7 alone, because a stale
``pair_valid`` of the last engine is overwritten by the real transfer
before the packer reaches it. With all engines holding, one trace differed.

5 Verdict
=========

Mutant 99 cannot change an output port in the functional mode from a legal
start. It survives because the reset of ``stage_last`` is redundant, and no
test at the ports can kill it. The design, the bench and the mutant draw
are not changed. The survivor is to be listed beside the two of the
release, as control mutants 17 of 20 with three documented survivors.

6 Not checked
=============

* The mutated gate netlist itself was not simulated. The RTL copy makes the
  same change, which ``mutated.v`` shows to be the only one.
* No formal proof was made that the reset is redundant. An equivalence
  check of the RTL against the copy with the reset of ``stage_last``
  removed would close it for every input.
* Scan mode, where ``core_reset`` follows ``rst_n`` directly and can be
  shorter than six edges, was not run. It is not a signed-off functional
  mode.
* The sign-off command's two-state simulator was not used by the probe.
