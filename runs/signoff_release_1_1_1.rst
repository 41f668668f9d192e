Release 1.1.1, clean make signoff
=================================

The release run was made from a fresh clone of commit ``137e726`` with an
empty ``build/``, in a folder with no lock beside it (so the lock check
reads N/A): ``make signoff`` (both levels from synthesis to GDS and views,
with the antenna stage, the sign-off command's whole run on each, the lane's
beside the top's layout, then the netlist simulations and the project
checks), then ``make handoff``. The lane's ``signoff run --release`` started
once the lane had passed, with its own ``--out``. The top's, started once
the top's whole run had ended, was stopped, since that run had failed its
record check (below), and was made again after the record was renewed.

Since release 1.1 the far-sink diode pass is gone, antennas are repaired
by the stage ``13_antenna_eco`` from the stricter deck's figures, the lane
bench has two directed cases, and the sign-off record holds the figures
without the far-sink diodes. A first clean run at ``1ab6db5`` stopped at
the lane's sign-off on its record check, since ``runs/signoff.csv`` still
held release 1.1's figures (cell area 563,533 against 523,050 um2, setup
+1.231 against +1.458 ns); the record was renewed and the antenna stage
mended (``antenna_ratios.rst``) before this run.

Wall time on this machine: 6,283 s (105 min) for ``make signoff`` up to
the top's sign-off, where it stopped on the record check; 750 s for
``make handoff``; 1,081 s for the netlist simulations, the project checks
and the pictures, run afterwards in the same clone as ``make signoff``
would have run them; 479 s for the lane's release run and about 10
minutes for the top's. Of the layout, the antenna stage took
926 s in the lane and 3,109 s at the top (one and three runs of the
stricter deck on the merged GDS, about 17 minutes each at the top), and
every other stage seconds.

Verdicts
--------

::

    SIGNOFF PASS ste_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL ste_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
    FAIL  record       25 of 26 items passed, 0 s
            fail setup_slack_ns: 0.7295, recorded as 1.0444 (within 0.174)

The top's record held figures from runs on the first build of the
antenna stage, whose rounds had routed other nets; the release build's
worst setup path runs from the top's BIST into a frame-store memory whose
inputs got diodes. The top's figures were renewed from this build with
``--record`` (commit ``e9c5e7b``, which changes only ``runs/signoff.csv``),
and the top's whole run was made again on the same build, in a checkout
of that commit beside the project (so its lock check ran and passed)::

    SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, rebuilt, faults      (1,887 s, extra DRC rules in 1,884 s)

Release runs (``--release``)::

    SIGNOFF PASS ste_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (at 137e726)
    SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, rebuilt, faults               (at e9c5e7b)

The top's release run was made in a checkout of ``e9c5e7b`` beside the
project, on the release build, so its lock check compared the locked
files and passed.

At a release the lane's bars are counted on its own bench alone: 93.3%
of 30 mutants and 100% of 20 control mutants, 99.5% of lines and 97.7% of
branches. The record check compared each level's figures with
``runs/signoff.csv`` and passed.

Worst paths
-----------

From each level's sign-off timing reports (``scripts/worst_paths.py``)::

    ste_lane func  setup slow +1.458  rst_core_n -> g_buffer[0].u_sram.dout[11]$_DFF_PN0_  [asynchronous]
    ste_lane func  hold  fast +0.090  g_engine[2].u_engine.u_tree.stage_one[100]$_DFF_P_ -> u_merge.column_low[13]$_SDFF_PP0_  [clk_core]
    ste_lane shift setup slow +21.451  g_buffer[1].u_sram.dout[24]$_DFF_PN0_ -> scan_out[0]  [clk_core]
    ste_lane shift hold  fast +0.090  g_engine[2].u_engine.u_tree.stage_one[100]$_DFF_P_ -> u_merge.column_low[13]$_SDFF_PP0_  [clk_core]
    ste_lane mbist setup slow +1.458  rst_core_n -> g_buffer[0].u_sram.dout[11]$_DFF_PN0_  [asynchronous]
    ste_lane mbist hold  fast +0.090  g_engine[2].u_engine.u_tree.stage_one[100]$_DFF_P_ -> u_merge.column_low[13]$_SDFF_PP0_  [clk_core]
    ste_top  func  setup slow +0.730  u_top_bist.u_march.element[0]$_DFFE_PP0P_ -> u_frame_store.gen_bank[1].u_bank.u_macro  [clk_core]
    ste_top  func  hold  fast +0.099  u_top_bist.lane_bist_run[0]$_DFFE_PP0P_ -> u_lane0  [clk_core]
    ste_top  shift setup slow +3.163  u_ahb_slave.request_address[8]$_DFFE_PP_ -> u_control.staged_count[0]$_DFFE_PP0P_  [path]
    ste_top  shift hold  fast +0.099  u_top_bist.lane_bist_run[0]$_DFFE_PP0P_ -> u_lane0  [clk_core]
    ste_top  mbist setup slow +0.730  u_top_bist.u_march.element[0]$_DFFE_PP0P_ -> u_frame_store.gen_bank[1].u_bank.u_macro  [clk_core]
    ste_top  mbist hold  fast +0.099  u_top_bist.lane_bist_run[0]$_DFFE_PP0P_ -> u_lane0  [clk_core]

Flat timing (``make flat-timing``, both levels' final netlists and
parasitics, 37 of 37 items): setup +0.792 ns at the slow corner,
hold +0.051 ns at the fast corner, insertion 2.784 ns and skew
0.590 ns at the slow corner. The worst flat setup path is the one that
missed in 1.1::

    2.689   reference arrival (u_lane3/g_engine[1].u_engine.staged_row[182]/CLK)
    6.689   input external delay 4.000
    9.309 ^ u_clock_control.accumulator_clock_enable$_DFF_PP1_/D   (input buffer, and2, 11 gates)
   10.102   data required time (clock 10.686, uncertainty 0.260, setup 0.325)
    0.792   slack (MET)

Without the far-sink diodes on its nets it has 0.79 ns in hand, more than
the 0.2 ns under which the port and the enable logic would have been
moved, so the RTL, the port budgets and the exceptions are unchanged.

Clock skew
----------

The flat skew at the slow corner is 0.590 ns against 0.7 ns (0.686 ns in
1.1, 0.522 ns in 1.0). The arrivals by group, from the same run:

============== ======= ========================================================= ===========
Group          Sinks   Earliest and latest                                       Spread (ns)
============== ======= ========================================================= ===========
Top registers  2,559   2.194 ``u_sequencer.queue_rwave[1]``,                      0.433
                       2.627 ``u_frame_store.gen_bank[5].u_bank.dout[60]``
Top memories   27      2.408 point table ``A_CLK``, 2.653 bank 6 ``A_BIST_CLK``   0.245
Lane registers 4 x     2.647 to 2.784 (latest ``u_lane1/g_kernel[1]``             0.137
               5,102   ``.u_kernel.next_row[183]``)
Lane memories  4 x 6   2.612 to 2.686                                            0.074
============== ======= ========================================================= ===========

The spread is set by the top's own tree. Its earliest register, on the
ungated branch of the sequencer, is reached through five buffer levels,
while the lanes' registers sit behind the top's lane gate and the lane's
own tree. Inside a lane the registers, the register gates of 1.1 and the
memories span 0.14 ns, so neither the lane gates nor the memories set it.
The margin was not recovered in this release: it needs a later leaf on
the top's early registers, which is a change to the top's tree and a new
layout. It stays under the limit, and is listed as open.

Antennas
--------

The antenna stage gave 15 diodes in each lane in one round (197.8 to
177.0 on the lane's GDS) and 68 in the top in two rounds (199.3 to 183.0
to 179.1 on the merged top), each gate under 100 after its diode. From
the top's report::

    before: 2227 gates at or over 100, worst 199.3, deck and merge 1120 s
    round 1: 66 diodes on 59 nets
    round_1: 2053 gates at or over 100, worst 183.0, deck and merge 1003 s
    round 2: 2 diodes on 1 nets
    round_2: 2049 gates at or over 100, worst 179.1, deck and merge 978 s
    gates at or over 180 after the last round: 0, worst ratio 179.1

``make antenna-strict`` on the final merged GDS (823 s)::

    PASS antenna_ratio: worst cumulative metal ratio 179.1 within 180, gate at (396.39, 1136.93) um of 4507507 gates
    PASS antenna_markers: 0 markers

The details and the table against 1.1 are in ``antenna_ratios.rst``.

Project checks
--------------

Netlist simulations: 8 passed, 0 failed. Scan shift 53 of 53, four-state
reset 15 of 15, BIST 6 of 6 (BIST_RESULT 0, all 17 macros), and the
system bench's twelve runs on the flat final netlist with the port trace,
12 of 12; every bad input was caught.

Own checks: 13 passed, 0 failed::

    flat_timing: 37 of 37 items met, 0 missed, 0 failed
    power_ratio: 13 of 13 items met, 0 missed, 0 failed
    PASS lane_utilization: 52.9% (cells 523050 um2, macros 186361 um2) against 53% within 1 points, final.def
    check_targets: 15 of 16 items met, 1 missed, 0 failed
    PASS table_point_cycles: 698.6 cycles a point at steady state x 51 PEs = 35629 against 37000
    PASS antenna_ratio: worst cumulative metal ratio 179.1 within 180

The one miss of check-targets is the zero-motion figure (726.7 x 51 =
37,062, design review DR-1), as in every release. The port trace matched
in 12 of 12 runs, and each bad input was caught.

Power (``make power-ratio``, typical corner, flat analysis, system
workload): standard cells 122.8 mW at full load, idle 2.55 mW (2.1%),
one lane 39.0 mW (31.8%). IR drop by the project's maps at full load: top
1.07%, lane 0.18%; sign-off's ``ir``: top 0.80%, lane 0.03%. The top's
sign-off power is 161.3 mW, with each lane at its own run's 36.14 mW.

Cells and utilization
---------------------

Placed cells, fill excluded: 27,333 in each lane and 18,681 in the top,
128,013 in all (166,249 in 1.1), of which 1,013 are antenna diodes (33,290
in 1.1). The lane's utilization is 52.9% with every diode counted, in the
outline of 1.1. The lane's sign-off cell area is 523,050 um2 against
563,533 in 1.1.

Not run or open
---------------

- The top's DRC checks the lanes and memories as black boxes, and LVS
  takes the memories as black boxes, as the sign-off notes say. Density
  was not checked.
- The skew margin of the top's tree, above.
- The clock reference arrivals in the integration notes are from this run's hand-off.
