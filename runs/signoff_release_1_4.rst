Release 1.4, sign-off
=====================

Release 1.4 is a new base for both levels: spare cells and decap in the
lane and the top, and the timing margin that release 1.3 spent taken back.
Function, RTL, ports, clocks, modes and outlines are release 1.3's, and
the lock holds (``signoff lock``: LOCK PASS). This record holds the
working build, on which the README's figures were first read, and the
clean release run at the release commit.

Working build
-------------

Both levels were built from synthesis at the commits up to ``7d7a5de``
(``build/`` a link to a cache folder). The lane was built twice: the
first build named each spare tie net after its tie cell, which the
sign-off command's netlist reader refused (``Cannot add cell
\spare_g00_tiehi because a signal with the same name was already
created``), so the nets became ``spare_gNN_high`` and ``spare_gNN_low``
and the lane was built again from detailed placement.

Sign-off command on the lane, whole with ``--record`` and release::

    SIGNOFF PASS ste_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      PASS  lvs          10 of 10 items passed, 358 s
      PASS  drc          3 of 3 items passed, 1330 s   (with the decap, extra rules included)
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

The top's record figures come from a run of the checks that give them
(``--only lock,design,bench,size,placement,routing,parasitics,power,slack,
constrained,exceptions,goals --record``), since a whole run of the top
takes over an hour with the decap::

    SIGNOFF PARTIAL ste_top (not signed off): 12 passed; not applicable: record
      PASS  slack        72 of 72 items passed, 193 s
      PASS  routing      6 of 6 items passed, 1280 s

Before the lane's antenna stage, the detailed-route database of each level
passed the sign-off command's structure, equivalence, RTL and crossing
checks with the spares in (and the lane's gate-level simulation), from a
scratch configuration that named ``12_fill.def``.

Project checks: ``make netlist-sims`` 9 of 9 (scan 53 chains, four-state
17, BIST 6 items, the flat-netlist bench equal to release 1.3's trace in
all twelve runs); ``make project-checks`` with the flat timing check
failing its parasitics item in every session at first:
2,944 drivers without parasitics, each an open output of an unused spare
cell (546 a lane and 760 in the top). ``ee98120`` leaves out drivers that
load nothing, and the flat check then met 37 of 37 items. The other items::

    PASS setup_func_slow: wns 0.813 ns, tns 0.000 ns
    PASS hold_func_fast: wns 0.066 ns, tns 0.000 ns
    PASS skew_func_slow: 0.436 ns, from u_frame_writer.write_data[27]$_DFFE_PP_/CLK to
      u_lane2/g_engine[2].u_engine.staged_row[120]$_DFF_P_/CLK, against 0.7 ns; latest by branch:
      u_accumulator_gate 2.383, u_gather_gate 2.566, u_lane0 2.657, u_lane1 2.656, u_lane2 2.659,
      u_lane3 2.638, u_writer_gate 2.279, ungated 2.354
    PASS ratio_idle: standard cells 2.752 mW against 124.005 mW at full load, 2.2% against 15%
    PASS ratio_partial: standard cells 39.471 mW against 124.005 mW at full load, 31.8% against 40%
    PASS ir_ste_top_VDD: worst drop 10.70 mV (0.890% of 1.20 V) at full load, fed at 6 sources
    PASS scan_chains_ste_top: 2677 functional flops, each with a scan input and on one of 8 chains
      traced from input to output; 76 unused spare flops exempt and on no chain
    PASS spare_reach_ste_lane: largest 186.5 um against 200 um; mean 92.7 um over 5102 registers and 26 groups
    PASS spare_reach_ste_top: largest 188.4 um against 200 um; mean 81.7 um over 2677 registers and 38 groups
    MISS zero_motion: 726.7 cycles a point x 51 PEs = 37062 against 37000
    the spare check caught every fault of tests/cases/chain_plain_flop.txt
    the spare check caught every fault of tests/cases/spare_group_dropped.txt
    the decap table caught every fault of tests/cases/decap_none.def

The power check first read its power from the hand-off netlists, which
leave the decap out: standard-cell leakage 0.030 mW at full load, against
the 0.120 mW that the sign-off command reads on the top's layout alone.
``b16afc5`` takes the power from the stage netlists of the same layouts,
which hold the decap and the fill, with the activity of the hand-off
netlists; full load then reads 124.004 mW with 0.259 mW of leakage, idle
2.752 mW (2.2%) and one lane 39.471 mW (31.8%). The timer books the
decap's leakage in its clock-network group. The first clean run, started
at ``7d7a5de``, was stopped for it in the lane's antenna stage.

``make handoff``: 50 files, the stand-alone constraint check 37 of 37,
both bad cases caught, and the hold trace: func, worst hold from an input
+0.038 ns (``scan_in[0]`` into bank 0's ``dout[0]``), the same path +0.042
ns on the sign-off command's parasitics.

Spares
------

The flow creates the groups on the globally placed database and detailed
placement legalizes them. Every group holds its full mix, every spare
input is tied to its own group's tie cells, and no spare is used
(``spare_groups_*``). The lane's share is 1.71% of its cell area, the
top's 3.99%, where the reach rule sets 38 groups for 2,677 registers
spread over the die. Equivalence, structure, LVS and crossings pass with
the spares in, as do the scan simulation and the four-state check.

Decap
-----

Decap is placed at the start of the detailed-route stage, LOCKED, and its
count at the final stage equals the count inserted (``decap cells:
39515, as inserted`` in the lane, 144,147 in the top). The lane's DRC with
the kit's extra rules is clean with it, so rule M1.b, which fill-time
decap broke, did not fire. Its capacitance and the droop estimate are in
the floorplan note.

Margin
------

======================================== ============= ============= =============
Figure                                   Release 1.2   Release 1.3   Release 1.4
======================================== ============= ============= =============
Top setup, func and mbist (sign-off)     +0.706 ns     +0.560 ns     +0.730 ns
Flat setup                               +0.784 ns     +0.512 ns     +0.813 ns
Flat skew, slow corner                   0.573 ns      0.623 ns      0.436 ns
Gather's latest against the latest lane  --            +0.010 ns     -0.093 ns
======================================== ============= ============= =============

- The point table's 64 output registers are moved to its data pins after
  global placement, as the bank outputs are. The table's read now reaches
  them without buffers, and the top's worst setup path in func and mbist is
  no longer the table's.
- The gather's and the frame writer's root gates, whose registers lie
  over 1 mm from the clock root on average, stand halfway to them. The
  gather's branch now ends 0.09 ns before the latest lane and is no longer
  the design's latest: the latest arrival is 2.659 ns at a lane register,
  against 2.878 ns at bank 1 in release 1.3. The earliest is 2.223 ns on
  the frame writer's branch (release 1.3: 2.255 ns on the ungated one).
- The flow gives the frame inputs 5.0 ns outside against sign-off's 4.0 ns
  once the tree is built, so that repair works on the path from
  ``s_axis_frame_tvalid`` into the clock control. Its data path takes
  2.15 ns in the flow's extraction, against 2.76 ns in release 1.3's flat
  timing. In a trial build on release 1.3's lane, the tighter budget
  applied from placement on drew logic into the column gap, which then
  overflowed by 84 tracks at global route.

Layout stage times: every stage took seconds but the antenna stages. The
lane's read the deck twice (588 and 542 s), the top's three times (1,571,
1,514 and 1,708 s), since its first round's 64 diodes rerouted two nets
into new gates near 199 and a second round of four diodes mended them.

Clean release run
-----------------

The second clean run, at ``b16afc5``, stopped 19 minutes in: with the
top's runs side by side, ``make signoff`` ran the lane's sign-off in a make
of its own beside the make that built the top, and both rewrote the lane's
synthesis stamp at once (``mv: cannot stat
'build/flow/ste_lane/1_synth.stamp.new'``). ``e9700e0`` leaves one make
at a time to look at the stamps.

``make signoff`` and then ``make handoff`` on a fresh clone of the release
commit ``e9700e0``, with an empty ``build/`` (a link to a new cache
folder), in a folder beside the project so that the lock check ran. Both
ran from start to end without a stop: ``make signoff`` from 06:42:42 to
09:09:49 UTC (2 h 27 min), ``make handoff`` to 09:20:40 (10.9 min).
Later commits change only records, documents and pictures.

Verdicts::

    signoff run signoff/ste_lane.toml -j 6
      PASS  drc          3 of 3 items passed, 1416 s
      PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/ste_lane.toml --release -j 6 --out build/signoff/ste_lane_release
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/ste_top.toml -j 6            (beside the release run and the own checks)
      PASS  drc          3 of 3 items passed          (the kit's extra rules included)
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  faults       6 of 6 items passed, 138 s
      PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt
    signoff run signoff/ste_top.toml --release -j 6 --out build/signoff/ste_top_release
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt
    make netlist-sims       9 passed, 0 failed   (scan 53 chains, four-state 17, BIST 6 items)
    make project-checks    17 passed, 0 failed   (flat timing 37 of 37, power 13 of 13, targets 16 of 17 with the zero-motion MISS)
    make handoff           rc 0: 50 files, stand-alone constraint check 37 of 37, both bad cases caught

Figures of the top's whole run::

    setup_slack_ns=0.7298 hold_slack_ns=0.0952 power_mw=161.65 wire_length_um=3.0462e+06
    placed_cells=19468 clock_slew_ps=87.4 port_skew_ns=0.147 clock_latency_ns=2.301
    ir: VDD 0.79 % (9.49 mV), VSS 0.73 % (8.78 mV); lane: VDD 0.08 %, VSS 0.03 %
    mutants (release): all 93.333 %, control 80 %; coverage: lines 98.93 %

Port-register skew is 0.147 ns against release 1.3's 0.343 ns and release
1.2's 0.196 ns. The clean run's lane GDS equals the working build's record
for record but for the time stamps (``scripts/gds_same.py``: 4,086,048
records), and the top's final DEF equals the working build's. The lane's
antenna stage took 1,000 s, the top's 4,715 s (1,720, 1,520 and 1,475 s of
deck). The top's two DRC runs side by side took 1,674 and 2,785 s. The IR
pictures of the top and ``runs/power_reports.rst`` are those of the
clean run; the other pictures equal the working build's.
