Lane, mutant draw with the lane's own bench
===========================================

The lane's whole run caught 25 of 30 mutants against 26. Three of the five
survivors change only lane outputs that the top never shows at its own
ports:

- ``win_work[6]`` stuck at 1 adds 64 to every lane's work. The gather only
  offers a load to a lane with a free buffer, whose work is at most 34, so
  its choice of lane does not change.
- ``load_last`` stuck at 0 in the row count leaves ``win_work`` wrong, which
  moves points between lanes. The order of records within a pair is free,
  so no record changes.
- ``res_pair`` without its reset keeps the tag of the last result through
  ``rst_core_n``, while ``res_valid`` is low.

The bench of the top may not reach inside the design, so the
lane's own bench (``ste_lane_bench``) is an extra bench of the lane's
configuration. It drives the lane's ports as the gather and the accumulator
do, checks each result against the known displacement of its windows, and
checks the port rules of the specification's lane section in every cycle:
outputs at 0 in reset, result fields held, ``win_work`` at each load and
row, and the busy engine cycles against 34 - abs(fdy) rows a point. Its run
``resets`` clears a lane that holds a result of pair tag 1. The specification
now states these rules, as the frozen RTL behaves.

Run: ``signoff run signoff/ste_lane.toml --only lock,design,bench,mutants``.

::

    PASS  mutants      2 of 2 items passed, 386 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/ste_lane.sv:407: u_schedule.step_active[1] stuck at 1 in 'round_active && step_active[engine]', in the logic of g_engine[1].u_engine.step_valid
            note: survivor 27 (all): rtl/ste_lane_schedule.sv:210: bit 3 of 'ROWS - forward_next[young]' stuck at 0 in 'if (forward_next[head] < ROWS) begin', in the logic of u_schedule.run_b_count (Yosys's $mux, pin A, bit 3 of 5)
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

======================== ============== ==============
Draw                     Before         After
======================== ============== ==============
All modules (26 needed)  25 of 30       28 of 30
Control (14 needed)      20 of 20       20 of 20
======================== ============== ==============

The two survivors change no lane output:

- With ``step_active[1]`` stuck at 1 in its step enable, engine 1 also steps
  in rounds where it has no row. Its row minimum is then valid, but the merge
  takes a minimum only from an engine that is active in the round, so it is
  dropped.
- Bit 3 of the young point's forward row count stuck at 0 changes the plan
  only when the young point has 8 or 9 forward rows done while the head
  point still has rows. With three engines the young point gets rows only in
  the head point's last forward round, its first backward round and its last
  backward round, two at most in each, so it never has more than 6.

Not run: the lane's whole sign-off, so the top's ``levels`` check stays
open. A release run counts only the top's bench, which catches 25 of 30.

Later runs: the lane's whole sign-off and its release run were made in the
release 1.0 run (``runs/signoff_release.rst``). The whole run caught 28 of
30 with the lane's own bench, with the two survivors above, and the release
run, which counts only the top's bench, caught 26 of 30 (86.7% against the
bar of 85%). The top's ``levels`` check passed in that run.
