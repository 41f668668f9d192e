Release 1.1, clean make signoff
===============================

The release run was made from a fresh clone of commit ``7565ad3`` with an
empty ``build/``, in a folder with no lock beside it (so the lock check
reads N/A): ``make signoff`` (both levels from synthesis to GDS and views,
the sign-off command's whole run on each, the netlist simulations and the
project checks), then ``make handoff``. The two ``signoff run --release``
runs started beside it once the lane had passed and the top's GDS and
views were built, each with its own ``--out``. ``make pictures``, which
``make signoff`` did not reach because three project checks failed, was
run afterwards in the same clone. The record check compared each level's
figures with ``runs/signoff.csv`` and passed at both (lane 18 of 18 items,
top 26 of 26).

Since the earlier clean run of release 1.1 at ``3f9f394`` the lane is
signed off by its own bench (``ste_lane_tb``), the lane's RTL has two BIST
fixes that the bench found, both levels carry antenna diodes at far sinks,
and the system bench also runs on the flat final netlist.

Wall time on this machine: 4,738 s (79 min) for ``make signoff``, with the
two release runs beside it for part of that time (658 s for the lane and
1,364 s for the top), and 528 s for ``make handoff``. The top's DRC with
the kit's extra rules took 2,174 s of its run, and the stricter antenna
deck 1,073 s.

Verdicts
--------

::

    SIGNOFF PASS ste_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ste_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Release runs (``--release``)::

    SIGNOFF PASS ste_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ste_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

At a release the lane's bars are counted on its own bench alone: 90.0%
of 30 mutants and 100% of 20 control mutants, 99.5% of lines and 97.7% of
branches, every run on the synthesized and final netlists. The survivors
and their causes are in ``lane_mutants.rst``. The top's release run caught
93.3% and 80.0%.

Worst paths
-----------

From each level's sign-off timing reports (``scripts/worst_paths.py``)::

    ste_lane func  setup slow +1.231  rst_core_n -> u_schedule.load_pointer[3]  [asynchronous]
    ste_lane func  hold  fast +0.092  g_engine[0].u_engine.staged_row[245] -> g_engine[0].u_engine.staged_row[130]
    ste_lane shift setup slow +21.520 g_buffer[1].u_sram.dout[24] -> scan_out[0]
    ste_lane shift hold  fast +0.092  (as func)
    ste_lane mbist setup slow +1.231  (as func)
    ste_lane mbist hold  fast +0.092  (as func)
    ste_top  func  setup slow +0.389  s_axis_frame_tvalid -> u_clock_control.accumulator_clock_enable
    ste_top  func  hold  fast +0.129  u_point_table.macro_address[1] -> u_point_table.u_table.u_macro
    ste_top  shift setup slow +2.674  u_ahb_slave.request_address[1] -> u_control.staged_count[8]
    ste_top  shift hold  fast +0.129  (as func)
    ste_top  mbist setup slow +0.389  (as func)
    ste_top  mbist hold  fast +0.129  (as func)

The top's setup slack fell from +1.035 ns in the run at ``3f9f394``: its
worst path now runs from the frame stream's valid input through the
clock-enable logic, whose nets carry far-sink diodes.

Project checks
--------------

Netlist simulations: 8 passed, 0 failed. Scan shift 53 of 53, four-state
reset 15 of 15, BIST 6 of 6 (BIST_RESULT 0, all 17 macros), and the
system bench's twelve runs on the flat final netlist with the port trace,
12 of 12 (``flat-bench``); every bad input was caught.

Own checks: 10 passed, 3 failed::

    FAIL setup_func_slow: wns -0.015 ns, tns -0.015 ns        (flat-timing, also mbist)
    FAIL lane_utilization: 56.0% (cells 563533 um2, macros 186361 um2) against 53% within 1 points
    FAIL antenna_ratio: no report build/checks/antenna/antenna.lyrdb

- Flat timing: the same path as the top's worst, from
  ``s_axis_frame_tvalid`` to ``u_clock_control.accumulator_clock_enable``,
  misses by 15 ps when both levels are timed together. The top's own
  sign-off, which times the lanes by their views, gives it +0.389 ns. The
  difference is the flat run's port budget, taken from the mean clock
  arrival of both levels' registers. Hold, insertion (2.781 ns) and skew
  (0.686 ns against 0.7 ns) pass.
- Lane utilization: the far-sink diodes (6,023 in each lane, 5.4 um2 each)
  count as cell area and raise the lane's 53.1% to 56.0%. The outline
  itself is unchanged.
- Antenna ratio: the deck ran (1,073 s), but wrote its report relative to
  the GDS's folder, so the check stopped before judging. Its log gives a
  worst cumulative ratio of 194.7 at (263.9, 1233.9) um, over the limit
  of 180, and the deck writes no marker at 200. The check's script is
  fixed after the release commit (``antenna_ratios.rst``).

Passed: flat-timing-bad, power-ratio and its bad input, check-targets-bad,
the 512-point run and its bad input (698.6 x 51 = 35,629, with the fill
710.8 x 51 = 36,251), check-ir-taps-bad, port-trace (12 of 12), port-trace-bad
and antenna-strict-bad. check-targets reported the zero-motion figure as a
miss, as before (726.7 x 51 = 37,062).

Power
-----

From ``make power-ratio`` (typical corner, flat analysis, the system
workload): standard cells 124.3 mW at full load (target 133.5 mW),
sequential 69.8, combinational 26.8, clock network 27.7 mW; idle 2.41 mW
(1.9%), one lane 39.15 mW (31.5%). IR drop by the project's maps at full
load: top 0.83%, lane 0.21%; sign-off's ``ir``: top 0.81%, lane 0.03%.

The lane's power workload is now its own bench's full run. The lane's
sign-off power with it, beside the busiest lane's share of the system
workload:

============================================== =========
Figure                                         Power
============================================== =========
Lane sign-off, own bench's full run            36.62 mW
Lane sign-off at ``3f9f394``, system workload   35.34 mW
u_lane3 in the flat analysis, this run          29.35 mW
u_lane3 in the flat analysis, ``3f9f394``        28.81 mW
============================================== =========

The flat figures are at the typical corner with standard cells and
memories (28.20 + 1.15 mW in this run). The sign-off command's power
analysis is its own, so its figures are compared with each other: the
lane's own full run draws 3.6% more than the system workload gave the
lane, and more than u_lane3's share in either analysis.

Earlier runs
------------

The release 1.1 build at ``3f9f394`` was run clean before: SIGNOFF PASS
at both levels, every project check passing, and release runs that passed
at the top and failed at the lane on its mutant bar (83.3% by the system
bench). Its record is this file at commit ``a1fe479``. A first clean run
at ``29e4dc4`` had given the same verdicts, but its ``make port-trace-bad``
passed on its bad input, since the project's port-trace runs did not start
at the bench's top; ``3f9f394`` fixed that script.
