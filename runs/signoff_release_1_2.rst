Release 1.2, clean make signoff and make handoff
================================================

The release run was made from a fresh clone of commit ``cc7e997`` with an
empty ``build/``, in a folder beside the project, so that the sign-off
command's lock check ran (and passed). It was one ``make signoff``: the
lane, the released top and ECO 1 from synthesis to GDS and views, the
whole runs of ``ste_lane``, ``ste_top`` and ``ste_top_eco``, the release
runs of ``ste_lane`` and ``ste_top_eco``, the netlist simulations, the
project's checks on the ECO's top and the pictures. It ran from start to
end without a stop, from 18:31 to 21:46 UTC on 2026-12-24 (about 11,700 s),
with the ``ste_top_eco`` rows of ``runs/signoff.csv`` in place, which its
record check compared and passed.

``make handoff`` then ran in the same clone at ``cc7e997`` and passed, but
its log showed a fault of the hand-off itself: the top's stand-alone
constraint sessions read the ECO's netlist with the released top's
parasitics (1,992 warnings of instances and nets not found), so the clock
arrivals written into the top's hand-off SDC files came from the wrong
parasitics, and its figures read a fast-corner hold of -0.023 ns at the
clk_core port. The fault was mended in ``5fc737f``, which changes only
``scripts/handoff.mk`` and ``scripts/handoff_sdc_check.tcl`` (both sessions
now fail on a warning of an object not in the design, and ``make handoff``
runs that mismatch as a bad case). The clone was brought to ``5fc737f``;
``make gds-lane views-lane gds-top views-top eco-top`` there ran no stage,
since every stage's inputs were the same by content, and ``make handoff``
was run again at ``5fc737f``. The release commit is ``5fc737f``: its
``make signoff`` results are those of ``cc7e997``, whose files differ from
it only in the two hand-off scripts, which no sign-off run and no project
check reads.

Verdicts
--------

::

    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ste_top_eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
    SIGNOFF PASS ste_top_eco: 33 passed; not applicable: rebuilt                           (--release)

The whole runs include the kit's extra DRC rules (``drc 3 of 3`` in
962 s for the lane, 2,289 s for the released top, 2,438 s for the ECO's
top). Excerpt of the ECO's whole run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  slack        72 of 72 items passed, 112 s
    PASS  frozen       7 of 7 items passed, 149 s
            note: placement: frozen.except allows 252 changes
            note: clock_tree: frozen.except allows 29 changes
    PASS  ir           2 of 2 items passed, 628 s
    PASS  lvs          11 of 11 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 2438 s
    PASS  goals        4 of 4 items passed, 0 s
            note: nets_rerouted = 1353, with no bound
    PASS  faults       6 of 6 items passed, 138 s
    PASS  record       26 of 26 items passed, 0 s
    figures: ... cell_area_um2=3.2271e+05 wire_length_um=3.3358e+06 power_mw=161.47
      period_ns=8.695 setup_slack_ns=0.70626 hold_slack_ns=0.1007 timed_endpoints=28425 ...
    SIGNOFF PASS ste_top_eco: 33 passed; not applicable: rebuilt

Its IR check read 0.804% on VDD (9.65 mV) and 0.748% on VSS against 1%;
coverage 98.9% of lines and 97.2% of branches by the patched bench;
mutants 28 of 30 (93.3%) and 16 of 20 in control logic (80%).

Layout stage times
------------------

From each folder's ``run_times.txt``: the lane's stages took seconds each
except its antenna stage (740 s), the released top's likewise except its
antenna stage (2,818 s), and the ECO's folder took 1 s for synthesis, 7 s
for the ECO stage and 1,894 s for its antenna stage (two runs of the
stricter deck on the merged GDS).

Same results as the working build
---------------------------------

The clean run's ECO stage report, its placed and routed DEFs, its
netlists, the sign-off figures of both ``ste_top_eco`` runs, the project
checks' figures and the pictures are those of the working build from which
the records of ``eco_residual_counters.rst`` were first written: the
pictures that ``make pictures`` wrote equal the committed ones byte for
byte, and ``12_eco.rpt``, ``final.def`` and ``final.v`` of the ECO's folder
compare equal. The GDS files differ only in their time stamps.

Project checks
--------------

::

    make netlist-sims       9 passed, 0 failed
    make project-checks    13 passed, 0 failed
    flat_timing: 37 of 37 items met, 0 missed, 0 failed
    power_ratio: 13 of 13 items met, 0 missed, 0 failed
    check_targets: 15 of 16 items met, 1 missed, 0 failed     (MISS zero_motion, DR-1)
    PASS antenna_ratio: worst cumulative metal ratio 179.1 within 180
    PASS antenna_markers: 0 markers

Hand-off
--------

``make handoff`` at ``5fc737f``: 50 files under ``build/handoff``, the top
being the ECO's (its GDS, netlist, parasitics, abstract, Liberty views at
three corners, constraints for each mode and corner, pin map, power
reports and IR maps), the lane being the released block. The hand-off
constraint check read each of the 18 SDC files alone and met 37 of 37
items. Both bad cases failed as they must: a lane file with a ``source``
line and budgets without the clock's arrival, and the top's reference read
with the released top's parasitics (``FAIL slack_ste_top_func_slow: 1992
warnings of objects not in the design``). ``runs/power_reports.rst`` was
written again by this run.

The top's hand-off constraints, as the check read them (worst slack over
the design, in ns; the fast-corner hold is +0.041 where the run at
``cc7e997`` had written -0.023 from the wrong parasitics)::

    PASS slack_ste_top_func_slow: setup 0.8624 ns, hold 0.2769 ns, ... at each of 316 ports
    PASS slack_ste_top_func_typ: setup 2.2474 ns, hold 0.1784 ns, ... at each of 316 ports
    PASS slack_ste_top_func_fast: setup 2.9247 ns, hold 0.0414 ns, ... at each of 316 ports
    PASS slack_ste_top_shift_slow: setup 1.6293 ns, hold 0.2770 ns, ... at each of 316 ports
    PASS slack_ste_top_mbist_fast: setup 2.9247 ns, hold 0.0414 ns, ... at each of 316 ports
    handoff_sdc_check: 37 of 37 items met, 0 missed, 0 failed
    50 hand-off files in build/handoff, 171M lane, 216M top

These slacks come from the hand-off's own sessions, one corner loaded with
the Liberty views of the lanes, and are not the sign-off figures; the
sign-off's worst hold of the ECO's top at the fast corner is +0.101 ns.
The hand-off's worst fast-corner hold is an input budget,
``s_axis_frame_tdata[52]`` to ``u_frame_writer.beat_data[52]`` (a probe
session on the same netlist, parasitics and constraints): its -min delay
counts from the early arrival at ``u_gather.read_valid_q`` (1.07 ns), and
the capturing flop's clock arrives at 1.35 ns on the frame writer's gated
branch. How the sign-off command times that budget was not traced. ``make handoff`` took about
11 minutes at ``cc7e997`` and about 27 minutes at ``5fc737f``, where it
wrote all 18 constraint files again.
