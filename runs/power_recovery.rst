Release 1.1, full-load power recovery in the lane
=================================================

Release 1.0 drew 148.3 mW of standard-cell power at full load, 77% of it
in flops and the clock network. The measurement of the register groups
(``runs/power_groups.rst``) showed ten lane groups that load in under 10%
of cycles and yet take every clock edge, since the kit has no enable flop
and each held its value through a multiplexer. They held 5.5 mW a lane,
3.7% of the whole design's standard-cell power each.

Change
------

Each of those groups now loads on a clock gate of its own
(``ste_clock_gate``) whose enable is its specified load condition, and its
hold multiplexer is gone (specification, Register clock gates in the lane).
A lane has 33 gates. They open in ``test_mode``. Port registers and the
groups that load in most cycles stay ungated. Idle engines rotate their
search rows in 0 to 2.5% of cycles, which is too little to stop. The plan
was broken by a fresh reading before the RTL (design review CG-1 to CG-5).

``ste_gate_check`` beside each gate asserts that the gated clock runs in
exactly the cycles in which its group loads, which a mutant of an enable
that only adds loads cannot pass. With the round keys' gate forced open
(enable tied to 1 in a scratch copy), the lane's bench failed in all 12
runs, for example::

    fail run/test=workload: %Error: ste_gate_check.sv:29: Assertion failed in
      ste_tb.dut.u_lane0.u_merge.u_key_check: a gated clock ran in a cycle in
      which its group does not load

Both benches pass on the 1.1 RTL with the same cycle figures as 1.0
(point_cycles 696.1, zero_point_cycles 726.7, 45,232 cycles).

Layout
------

The lane's outline follows its cell area at 53%, and the top's follows the
lanes. The narrower lanes left the top's global route two tracks short
beside the point table with 80 um spine channels (2 gcell edges), so the
spine channels are now 90 um and the top routes with no overflow. The IR
taps move with the top's outline (``make ir-taps``, checked by
``make signoff-top``).

=============================== ======================== ========================
Figure                          Release 1.0 (d71b073)    Release 1.1 build
=============================== ======================== ========================
Lane cells after synthesis      26,928 (444,913 um2)     22,900 (410,643 um2)
Lane placed cells               31,317                   27,261
Top's own placed cells          18,688                   18,359
Placed cells in all             143,956                  127,403
Lane die                        1474.56 x 982.80 um      1440.96 x 960.12 um
                                (1,449,198 um2)          (1,383,495 um2)
Lane utilization                52.7%                    53.1%
Top die                         4808.16 x 2404.08 um     4754.88 x 2377.62 um
                                (11,559,201 um2)         (11,305,298 um2)
Top global route overflow       0                        0
Flat setup, slow                +0.724 ns                +1.014 ns
Flat hold, fast                 +0.104 ns                +0.070 ns
Insertion delay, slow           2.526 ns                 2.687 ns
Skew within clk_core, slow      0.522 ns                 0.572 ns
=============================== ======================== ========================

The latest sink is now behind a gate (compare tree stage two of a lane),
0.16 ns later than in 1.0, and both clock figures keep their margin.

Power
-----

Full-load run, same workload, window (37,036.3 to 391,602.2 ns) and
typical corner, by ``make power-ratio``:

================ ============ ============ ==========
Group (mW)       Release 1.0  Release 1.1  Change
================ ============ ============ ==========
Sequential       88.848       72.923       -15.925
Combinational    22.451       21.615       -0.836
Clock network    37.034       27.871       -9.163
Standard cells   148.333      122.409      -25.924
Macros           4.700        4.691        -0.009
================ ============ ============ ==========

Standard-cell power at full load is 122.4 mW against the target of
133.5 mW, 17.5% below release 1.0. Idle reads 2.456 mW (2.0%, limit 15%)
and one lane 38.799 mW (31.7%, limit 40%). The runs take 20,386, 39,068 and
45,232 cycles. The static drop at full load is 0.83% at the top and 0.28%
in the lane (own maps).

The gated groups of the busiest lane (u_lane3), from ``make power-groups``
on each build:

======================== ===== ============ ============
Group                    Flops 1.0 (mW)     1.1 (mW)
======================== ===== ============ ============
u_engine.staged_row      768   2.315        0.947
u_kernel.next_row        384   1.063        0.371
u_tree.stage_one         330   0.846        0.185
u_tree.stage_two         132   0.330        0.008
u_merge.best             93    0.228        0.001
u_tree.result            75    0.193        0.010
u_merge.context          72    0.187        0.010
buffer_din               64    0.182        0.059
u_merge.round_key        93    0.230        0.002
Lane sequential          5,102 20.867       16.867
Lane clock network             8.056        5.652
======================== ===== ============ ============

What was run and what was not
-----------------------------

Run on the build of commit 2343fb1 on this machine, not from a clean
checkout: the flow of both levels to GDS and views, ``make flat-timing``
(37 of 37), ``make power-ratio`` (13 of 13), ``make power-groups`` (6 of
6), ``make netlist-sims`` (scan shift 53 of 53 chains and checks, four-state
reset 15 of 15, BIST 6 of 6 with BIST_RESULT 0, each bad input caught), and
with ``--record``:

::

    SIGNOFF PASS ste_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 986 s
    SIGNOFF PARTIAL ste_top (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc

The lane's mutant draw passed its whole run (27 of 30 with its own bench)
but reads 83.3% by the design's own bench, under the 85% that a release
needs. The top's draw has survivors 2, 24, 27 and 30 (26 of 30) and 91, 92,
96 and 102 in control logic (16 of 20). Survivor 96 is a gate enable
(``stage_word == 2'(word)`` stuck at 1 in one engine), and survivor 24 a
gate's clock pin inverted. The gate assertions do not see them, because the
sign-off command simulates each mutant on the RTL read without its
assertions, and the bench can take neither a new run nor a bind (top
mutants record). The lane's draw therefore misses its release bar. The
top's does not, since a release holds control mutants to 70%; this record
first said that both missed.

Later runs: the top's DRC with the kit's extra rules passed on this
build (release 1.0 findings record), and the clean release run of commit
``3f9f394`` repeated the power, timing, outline and check figures above, with SIGNOFF PASS at both levels,
every project check passing and the release run passing at the top and
failing at the lane on its mutant bar (release 1.1 record).
