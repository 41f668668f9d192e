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

``make signoff`` and then ``make handoff`` on a fresh clone of ``4062942``
with an empty ``build/``, beside the project so that the lock check runs,
started at 00:48 UTC. Its results are added here when it ends.
