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

Release 1.1: the lane's own bench as its design bench
------------------------------------------------------

At a release only the design's bench counts. Until now that was the
system bench with the lane at ``tb.dut.u_lane0``, which caught 25 of 30
(83.3% against 85%). The lane is a hardened block with its own ports and
sign-off, so it is now signed off by a bench of those ports,
``ste_lane_tb`` in ``verif/ste_lane_tb.sv``. It reuses the reference
package and the lane monitor, checks every result against the reference
matcher or the known motion, and has eleven runs:

============== ==============================================================
Run            What it drives
============== ==============================================================
tracking       Texture moved by every dx and dy from -8 to +8, and the four
               corners, acknowledged at once and after random delays
matching (x2)  Windows whose results come from the reference matcher: noise,
               stripes for the tie rule, disturbed texture, and windows whose
               best backward candidate would lie outside the allowed columns
               or rows if the range were wrong
full           Full load, the lane's power workload: loads as soon as
               win_ready allows, results taken within a cycle, 16 points
stalls         Acknowledges held for over 4,000 cycles
resets         Resets with a pair-1 result shown, with a result held, inside
               a load and at random times
bist           BIST on an idle lane, loads, BIST again, loads
bist_resets    Resets at several points of a BIST run with bist_run held
bist_gated     A reset while the lane's gated clock is stopped in a BIST run
gating         Forty clock stops at random points outside loads
test_mode      test_mode raised on an idle lane, then tracking
============== ==============================================================

The bench found two faults of the RTL, both mended before this draw:
``bist_done`` rose for one cycle at a second BIST start from the done of
the run before, and the assertion on the macros' enables fired at the
first edge after a reset applied with the clock stopped.

Run: ``signoff run signoff/ste_lane.toml --only lock,design,bench,coverage,mutants``
at commit ``88ab5de``, the figures by the design's bench alone::

    PASS  coverage     3 of 3 items passed
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 97.7% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/ste_clock_gate.sv:9: u_merge.round_valid[2] inverted at pin GATE of u_merge.g_best[2].u_gate.u_gate
            note: survivor 11 (all): rtl/ste_lane.sv:426: u_schedule.step_active[1] stuck at 1 in 'round_active && step_active[engine]', in the logic of g_engine[1].u_engine.step_valid
            note: survivor 37 (all): rtl/ste_lane_merge.sv:152: u_merge.column_high[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 5)
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

======================== ============================ ==========================
Draw                     System bench (design bench)  Lane bench (design bench)
======================== ============================ ==========================
All modules (26 needed)  25 of 30                     27 of 30
Control (14 needed)      20 of 20                     20 of 20
======================== ============================ ==========================

The five survivors of the system bench's draw:

- ``win_work[6]`` stuck at 1 is caught by run ``resets``, which checks
  ``win_work`` against the points in the lane after each reset.
- ``res_pair`` without its reset is caught by run ``resets``, which resets
  the lane while it shows a result of pair tag 1.
- ``compare_pipe`` without its reset is caught by run ``bist_gated``. A
  reset applied between two edges leaves the compare pipeline of the
  window buffer's BIST as it was, and the next BIST start then records a
  mismatch. With the clock running through a reset of two cycles or more
  the pipeline empties, so only a stopped clock shows it. Whether the stop
  lands inside a compare depends on the seed: seeds 1 and 8 catch it,
  2 and 4 do not.
- ``step_active[1]`` stuck at 1 in engine 1's step enable still survives,
  and no output can show it: the engine then also captures a row minimum
  in rounds where it has no row, but the merge takes a minimum only from
  an engine that the round's context marks active (``context_active``),
  and ``res_idle_engines`` is counted from ``step_active`` itself.
- ``column_high[3]`` stuck at 1 still survives, and no output can show it:
  the high column bound of a backward search is 16 + fdx for negative fdx,
  8 to 15, whose bit 3 is already 1, and 16 otherwise, which the mutant
  makes 24, above the last column of 16.

New in this draw is survivor 10, the running best of search 2 (the
backward search) clocked when ``round_valid[2]`` is low instead of high.
We read it, without a proof, as a load one cycle late: the round's key
stays registered until the next round, so the minimum is taken a cycle
later, and no output reads the running best that early. Neither the
stalls run nor the poor matches of the matching runs show it.

The figure that binds at a release is 90.0% over all modules and 100% of
control mutants, against 85% and 70%.

Release 1.1.1: two directed cases
---------------------------------

Two survivors of the 1.1 draw are now caught at every seed by directed
cases written from the specification.

- ``round_valid[2]`` inverted at the backward search's running-best gate
  is not unobservable, as we had read it. With the gate open in every
  cycle but the one that brings the round's key, the key of a point's last
  backward round is loaded one cycle late, in the same edge that the
  result register samples the running best. The result then carries the
  best of the earlier rounds. A simulation of twelve noise points showed
  it on one point (``res_backward_dy`` and ``res_backward_sad`` wrong).
  The tracking points never show it, since their backward minimum is
  always row 8, in the first backward round. The new run ``backward_last``
  builds windows whose backward minimum lies in rows 9 to 16 and in the
  last round's rows at fdy of -1, 0 and -8, with the specification's tie
  rules. It fails on the mutant at seeds 1, 2, 4, 8 and 12 and passes on
  the RTL, in both simulators. The specification now gives the order of
  the backward rows, which the scheduler's comment had stated wrongly.
- ``compare_pipe`` without its reset is now caught by a directed part of
  run ``bist_gated``: the lane's clock is stopped after BIST edges 1024
  (a read of r1 w0 up) and 5003 (the last r0), with ``bist_run`` held, a
  reset of eight cycles is applied, and the restarted run must pass. It
  fails on the mutant at seeds 1 to 40. It stands first in the run, ahead
  of the old part, because the lane monitor sees a reset only at an edge
  of the lane's clock: once a result has been shown, a reset that falls
  and rises while the clock is stopped leaves the monitor's result-holding
  check with the old fields, and it reports a false replacement.

The sign-off command takes at most twelve runs, so the lane bench has
twelve: ``backward_last`` is new, and the stopped-clock BIST resets open
``bist_gated``.

Run: ``signoff run signoff/ste_lane.toml --only lock,design,bench,coverage,mutants``
at commit ``c4a0eb4``::

    PASS  bench        15 of 15 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 84 s
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 97.7% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 254 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 11 (all): rtl/ste_lane.sv:426: u_schedule.step_active[1] stuck at 1 in 'round_active && step_active[engine]', in the logic of g_engine[1].u_engine.step_valid
            note: survivor 37 (all): rtl/ste_lane_merge.sv:152: u_merge.column_high[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 5)
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

The two survivors are the ones shown above to change no lane output.

Weaknesses seen and left:

- The lane monitor (part of the locked bench) clears its state only at
  an edge of the lane's clock, so its "outputs at 0 in reset" check never
  runs for a reset inside a clock stop.
- ``ste_gate_check`` compares the toggle of a gated clock with its value
  at the last edge by ``$past``. A reset that falls and rises while the
  clock is stopped clears the toggle but not the sample, so the check
  reports a gated clock that did not run. The directed part is placed so
  that no gate has toggled an odd number of times before its resets. The
  check writes no logic, and the fix (samples that the reset clears) is
  not in this release.
- The content of the random runs depends on the simulator's event order,
  since the acknowledge thread and the point makers share one generator.
  Run ``stalls`` at seed 4 catches the ``round_valid[2]`` mutant in one
  simulator by chance and not in the other. ``backward_last`` uses no
  random content.
