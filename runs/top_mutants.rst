Top, mutant draw at release 1.0 and its survivors
=================================================

The top's release run at d71b073 on this machine caught 27 of 30 mutants
over all modules (90%) and 17 of 20 in control logic (85%). A clean rerun
of the same commit on a machine about 1.9 times slower (4,135 s of wall
time against 2,163 s) caught 26 of 30 (86.7%) and 17 of 20. Its survivors
are this machine's six and mutant 11, which fits one draw on both
machines, since the draw follows each expression's text. The runs differ
in one verdict only.

Cause of the difference
-----------------------

Mutant 11 (``u_frame_writer.rwave`` never reset) is equivalent. The
register is read only while ``framing`` is high, and it is loaded from
TUSER on the first beat of every frame, after ``framing`` is cleared by
the reset. The sign-off command tries the first proof in 20 s of CPU time.
It then asks a property checker whether the difference dies within the
nearby registers, under a CPU limit that grows with the model's size
(37 s for this top). On this machine that proof ended within the limit:

::

    mutants/proofs/spread11.log         Property proved.  Time =    20.03 sec   (26 s wall, limit 37 s CPU)
    mutants/proofs/spread11_strict.log  Property proved.  Time =    19.33 sec   (25 s wall, limit 37 s CPU)

With reading and preparing the model, each single-threaded call takes
about 26 s here. At 1.9 times that it needs about 50 s, past the 37 s
limit, so it ends undecided, and an undecided mutant counts as a
survivor. The slower machine's proof logs were not available, so this
last step is inferred from the times, not read from its logs. The
limit is CPU time, not a count of proof steps, so the same commit gives
a different figure on a slower machine. The other clean run on this
machine (the release run's own whole sign-off) proved it in 20.29 s and
19.18 s. The checker gave no verdict within the limit for survivors 2, 20
and 27, so those verdicts also rest on the limit, and a faster machine
could still prove one of them equivalent. It found a difference that may
reach an output for 91, 92 and 101, so those survive on any machine.

========= ======================================== ======================
Mutant    Proof of the release run                  Verdict here
========= ======================================== ======================
11        proved within the limit, twice            equivalent, redrawn
2         no verdict within 37 s CPU                survived
20        no verdict within 37 s CPU                survived
27        no verdict within 37 s CPU                survived
91        difference may show (frame 18)            survived
92        difference may show (frame 1305)          survived
101       difference may show (frame 0)             survived
========= ======================================== ======================

Every other mutant was caught by a run. At a release the bar is 85%, so
26 of 30 and 17 of 20 are needed. This machine leaves one mutant to spare
on the all-modules draw and none on control, and the slower machine left
none on either. A rerun on a slower machine can therefore fail the release
with no change to the design or the bench, if one more undecided proof
runs out of time.

Survivors and what shows them at the ports
------------------------------------------

We built the mutated design of the release run with the unchanged bench
and a trace of every port transfer, and ran all twelve runs with each
survivor on and off. The trace is a local analysis build, outside the
repository. Its results:

========= ================================================ =====================================
Mutant    Change                                           Seen at the ports in the twelve runs
========= ================================================ =====================================
2         ``forward_row >= 5'd8`` stuck at 0 in             order of records within a pair, and
          ``forward_dy_magnitude`` (lane 0)                 cycle timing (cycle, grids, streams,
                                                            gating, commit, limits)
11        ``rwave`` never reset                             nothing (proved equivalent)
20        kernel pixel 17, bit 6, of lane 3's second row    nothing
          group inverted (``current_row``)
27        ``accumulator_busy`` stuck at 1 in the clock      cycle timing of records and bus reads
          control                                           only
91        a constant of the BIST wait count (lane 0)        nothing
92        ``address == '0`` inverted in lane 3's BIST       nothing
          (``address_last``)
101       ``test_mode`` stuck at 0 in the bus reset         nothing (every run holds ``test_mode``
          synchronizer                                      low)
========= ================================================ =====================================

The record values of mutant 2 are the same once each pair is sorted by
point number, and the TLAST flag moves with the last record. The interface
leaves the order of results within a pair free, so a check of the order
would test something that is not specified. Mutant 2 makes lane 0
subtract a wrapped row count from a buffer's remaining rows after a
forward match with a row offset of 1 or more. In these runs that moved
only the timing of the lane and the order of records. Mutant 27 keeps the accumulator's
clock gate open, which costs power and moves no value.

So no check at the ports of the existing twelve runs can catch any of the
six, within the specified behaviour. Each needs new stimulus:

- 2: a timing bound on a pair whose forward matches are all downward
  (the lane's busy cycles against 34 - abs(fdy) rows a point).
- 20: a kernel whose pixel 17 at a first offset of 2 or more decides the
  minimum in lane 3, for example a flat frame with one bright pixel.
- 27: the gated-clock state during a pair with the accumulator idle,
  which no port shows (power only).
- 91, 92: a BIST run on lane 0 and lane 3 buffers with a fault that only
  the skipped wait or the last address reveals.
- 101: a bus access in the first ``hclk`` cycle after ``hresetn`` rises
  with ``test_mode`` high.

Why no new test was added
-------------------------

The bench may not reach inside the design, and a bind module counts as
doing so. A bind file added to the bench's files (not committed) failed
the design check:

::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tests/bench/ste_bind_probe.sv:10 bind ste_frame_writer
    PASS  bench        16 of 16 items passed, 38 s

The bench already lists twelve runs, the most that the command accepts.
Their simulation takes 6.6 s in all (``rtl_simulation_s``), so time is no
obstacle, but the count is. The testbench itself is locked,
and no listed run may take other plusargs. A new run of the bench at the
ports is therefore not possible, and an extra bench does not count at a
release. None of the six survivors is answered, and they stay survivors.
Answering them needs a decision on the bench: either a new run in the
testbench in place of a run whose checks another run repeats, or
stimulus for 2, 20, 91, 92 and 101 added to existing runs. Mutant 11
needs no test, but only a machine that proves it within the limit removes
it from the draw.

Runs
----

- ``so/top_release`` and ``signoff/ste_top`` of the clean build at
  d71b073: the two runs on this machine that are compared above.
- ``signoff run signoff/ste_top.toml --only design,bench --out
  build/so_bench`` with the bind file: design failed, bench passed.
- ``signoff run signoff/ste_top.toml --only
  lock,design,bench,coverage,mutants --out build/so_top`` at this commit,
  with the bench unchanged: lock, design, bench, coverage and mutants
  passed. Mutant 11 was proved again (17.07 s and 17.24 s, 23 s and 22 s
  of wall time), and the survivors are the six above.

=============================== ================== ==================
Draw                            Release 1.0 here   This commit here
=============================== ================== ==================
All modules, 85% at a release   27 of 30, 90%      27 of 30, 90%
Control, 85% at a release       17 of 20, 85%      17 of 20, 85%
Survivors                       2, 20, 27          2, 20, 27
                                91, 92, 101        91, 92, 101
=============================== ================== ==================

The slower machine's rerun gave 26 of 30 (86.7%) with 11 as a fourth
survivor, and 17 of 20. No new test was added, so there is no after
figure from a better bench.

The lane's run at this commit (``signoff run signoff/ste_lane.toml --only
lock,design,bench,mutants --out build/so_lane``) passed with 28 of 30 over
all modules (93.3%), 86.7% by the design's own bench alone, and 20 of 20
in control logic. Its survivors are 10 (``step_active[1]`` stuck at 1 in
``step_valid``) and 27 (bit 3 of ``ROWS - forward_next[young]`` stuck at 0
in ``run_b_count``), as in the lane's earlier record.

Release 1.1
-----------

The checks that the survivors above needed at the ports now exist for the
timing: the bench's top holds the locked bench and a cycle-exact port
trace beside it, and the top's draw of release 1.1 catches 2 and 27 with
it (``runs/port_trace.rst``). The release 1.1 run gives 28 of 30 over all
modules and 16 of 20 in control logic, and the top's release run passes.
Mutant 11 is proved equivalent again in that run.
