Release 1.3, sign-off
=====================

Release 1.3 takes ECO 1 of release 1.2 into the sources and lays the top
out again on 4566.24 x 2283.12 um (10.425 mm2); the outline steps are in
``top_area.rst``. This record holds the working build's runs, which the
README's figures come from, and the clean release run at the release
commit.

Working build
-------------

The working build of the merged sources, with the lane's folder of the
release 1.2 clean run (its stages rebuilt nothing: the lane's synthesized
netlist is the same), and the top built from synthesis at ``7187ce8`` and
later commits that did not change the top's stage inputs.

Sign-off command, whole runs with ``--record`` (``runs/signoff.csv``
renewed from them)::

    SIGNOFF PASS ste_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, rebuilt, record
      PASS  drc          3 of 3 items passed, 1654 s   (the kit's extra rules included)
      PASS  goals        3 of 3 items passed           (throughput, the locked outline, at most 10.5 mm2)
      PASS  faults       6 of 6 items passed           (the residual counters' faults)
      figures: ... die_area_um2=1.0425e+07 core_area_um2=9.8803e+06 cell_area_um2=3.2228e+05
        wire_length_um=3.0961e+06 power_mw=161.25 period_ns=8.695 setup_slack_ns=0.56036
        hold_slack_ns=0.12084 timed_endpoints=28423 ...

The lane's release run on the working build::

    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The six faults, each failing the system bench on its own register check
(``signoff run signoff/ste_top.toml --only lock,design,bench,faults``,
first failing line of each)::

    fault_residual_clear_ignored       cycle: CLEAR_COUNTERS at the last result: LAST is 3, 0 to 0 expected
    fault_residual_compare_at_limit    grids: grid of 3 with lanes 1111: RESIDUAL_COUNT is 1 (0x1), expected 0 (0x0)
    fault_residual_count_unmapped      workload: wait states of a RESIDUAL_COUNT write
    fault_residual_fields_swapped      cycle: L written at the last result: LAST is 0, 3 to 3 expected
    fault_residual_last_result_missed  cycle: L written at the last result: LAST is 2, 3 to 3 expected
    fault_residual_live_kept           cycle: after the drift pass: RESIDUAL_COUNT is 196611 (0x30003), expected 0 (0x0)

Project checks: ``make netlist-sims`` 9 of 9 (scan, four-state reset with
both bad cases, BIST of 17 macros, the bench on the flat final netlist
equal to the merged trace in all twelve runs); ``make project-checks`` 12
of 13 at first. The power check failed ``activity_full``: the merged bench
reads the residual counters after the workload's last record, so the
workload's activity ran 4,014 ns past its 354,566 ns load window, more
than the check allows. ``886e0f8`` ends each activity run at its window's
end, and ``make power-ratio power-ratio-bad`` then passed (13 of 13 items,
the bad case caught)::

    PASS activity_full: netlist simulation from 37036 ns over 354566 ns, load window 354566 ns; ...
    PASS ratio_idle: standard cells 2.613 mW against 123.305 mW at full load, 2.1% against 15%
    PASS ratio_partial: standard cells 39.205 mW against 123.305 mW at full load, 31.8% against 40%
    PASS ir_ste_top_VDD: ... worst drop 10.80 mV (0.900% of 1.20 V) at full load, fed at 6 sources
    flat_timing: 37 of 37 items met (setup +0.512 ns, hold +0.051 ns, insertion 2.878 ns, skew 0.623 ns)
    PASS antenna_ratio: worst cumulative metal ratio 179.2 within 180 ...
    PASS antenna_markers: 0 markers
    PASS ste_top_die_area: die 4566.2 x 2283.1 um, 10.425 mm2 against at most 10.5 mm2
    MISS zero_motion: 726.7 cycles a point x 51 PEs = 37062 against 37000

``make handoff``: 50 files, the stand-alone constraint check 37 of 37,
both bad cases caught (the second now reads the lane's parasitics under
the top's netlist), and the hold trace of ``doc/integration.rst``.

Clean release run
-----------------

``make signoff`` and then ``make handoff`` on a fresh clone of the release
commit ``4062942``, with an empty ``build/`` (a link to a new cache folder),
in a folder beside the project so that the lock check ran. Both ran from
start to end without a stop: ``make signoff`` from 00:48:43 to 02:28:37 UTC
(1 h 40 min), ``make handoff`` to 02:38:16 (9.7 min). Later commits change
only records, documents, tool notes and ``scripts/gds_same.py``, which no
run reads.

Verdicts::

    signoff run signoff/ste_lane.toml -j 8
      PASS  drc          3 of 3 items passed, 982 s
      PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/ste_top.toml -j 8
      PASS  drc          3 of 3 items passed, 1540 s   (the kit's extra rules included)
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  faults       6 of 6 items passed, 128 s
      PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt
    signoff run signoff/ste_lane.toml --release -j 8 --out build/signoff/ste_lane_release
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/ste_top.toml --release -j 8 --out build/signoff/ste_top_release
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt
    make netlist-sims       9 passed, 0 failed   (scan 53 chains, four-state 17, BIST 6 items)
    make project-checks    13 passed, 0 failed
    make handoff           rc 0: 50 files, stand-alone constraint check 37 of 37, both bad cases caught

Figures (the top's whole run)::

    setup_slack_ns=0.56036 hold_slack_ns=0.12084 die_area_um2=1.0425e+07 core_area_um2=9.8803e+06
    cell_area_um2=3.2228e+05 wire_length_um=3.0961e+06 power_mw=161.25 timed_endpoints=28423
    ir: VDD 0.79367 % (9.52 mV), VSS 0.73333 % (8.8 mV); lane: VDD 0.026583 %, VSS 0.028583 %
    mutants (release): all 93.333 % (28 of 30), control 80 % (16 of 20); lane 93.333 %, 100 %
    coverage: top lines 98.93 %, lane lines 99.504 %

Project checks, as on the working build: flat timing 37 of 37 (setup
+0.512 ns, hold +0.051 ns, insertion 2.878 ns, skew 0.623 ns at the slow
corner; 1.527 and 0.286 ns at the fast one), power 123.305 mW at full load,
idle 2.1%, one lane 31.8%, own IR map 0.900% on the top's VDD, stricter
antenna deck 179.2 with 0 markers, ``ste_top_die_area`` 10.425 mm2, memory
BIST of 17 macros, the 512-point run 698.6 x 51 and 710.8 x 51 with the
fill, and the zero-motion figure 726.7 x 51 = 37,062 (MISS, DR-1).

Layout stage times (``run_times.txt``): every stage of both levels took
seconds except the antenna stages, 777 s in the lane and 1,854 s in the
top (two runs each of the stricter deck on the merged GDS).

Same results as the working build
---------------------------------

- The lane's GDS equals release 1.2's record for record but for the time
  stamps (``scripts/gds_same.py`` against the lane of the release 1.2 clean
  run: 3,879,814 records), as does the top's GDS against the working
  build's (7,830,241 records). The top's routed DEF compares equal.
- The hand-off manifests of the two builds differ only in the checksums
  of the two GDS files.
- ``make pictures`` and ``make handoff`` in the clone rewrote
  ``doc/images/`` and ``runs/power_reports.rst`` equal to the committed
  files byte for byte.
- CI's test command, ``make ci``, started on the working tree at
  ``4062942``, passed (14 passed, 0 failed), and again on a fresh clone of
  ``5edc4c6`` with an empty ``build/`` (14 passed, 0 failed, 14 min).
