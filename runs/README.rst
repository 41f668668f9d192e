Runs
====

One row a run that decided something, newest last. Setup figures are at the
slow corner with 5% derates and 0.26 ns uncertainty, hold at the fast
corner. Each run that changed the design or the flow has a record of its
own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - first synthesis, E = 4
     - lane
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 38,094
     - 770,052 (with macros)
     - first_synthesis
   * - first synthesis, E = 3
     - lane
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 26,947
     - 631,301 (with macros)
     - first_synthesis
   * - lane first placement
     - lane
     - detailed placement
     - +0.482
     - 0
     - -
     - -
     - -
     - 42,107
     - 1,877,000 (die, E = 4)
     - first_synthesis
   * - top first placement
     - top
     - detailed placement
     - -2.250
     - -478.6
     - -
     - -
     - -
     - 17,754
     - 13,565,000 (die)
     - constraints note: test ports at the flow period
   * - lane first route
     - lane
     - GDS
     - +1.260
     - 0
     - +0.084
     - 0
     - 0
     - 31,092
     - 1,578,000 (die)
     - lane_first_route
   * - top first route
     - top
     - detailed route
     - -0.741
     - -
     - +0.092
     - 7,358
     - 0
     - 18,147
     - 11,450,000 (die)
     - top_first_route
   * - lane, outline at 53%
     - lane
     - GDS, sign-off
     - +1.171
     - 0
     - +0.089
     - 0
     - 0
     - 31,303
     - 1,449,200 (die)
     - lane_first_route
   * - top, spine and channels
     - top
     - GDS
     - +0.594
     - 0
     - +0.088
     - 1,859
     - 0
     - 18,211
     - 11,559,000 (die)
     - top_first_route
   * - top, port diodes, 24 um TopMetal2
     - top
     - GDS, sign-off
     - +0.909
     - 0
     - +0.074
     - 2,044
     - 0
     - 18,279
     - 11,559,000 (die)
     - top_first_route
   * - lane, whole sign-off
     - lane
     - sign-off
     - +1.095
     - 0
     - +0.122
     - 0
     - 0
     - 31,303
     - 1,449,198 (die)
     - signoff_lane
   * - top, whole sign-off
     - top
     - sign-off
     - +0.866
     - 0
     - +0.061
     - 2,044
     - 0
     - 18,279
     - 11,559,201 (die)
     - signoff_top
   * - top, channels 100 um, registers at bank pins, via R from LEF
     - top
     - GDS, layout checks
     - +0.794
     - 0
     - +0.099
     - 0
     - 0
     - 18,449
     - 11,559,201 (die)
     - top_congestion
   * - top, routed repair, 25% capacitance margin
     - top
     - GDS, layout checks
     - +0.688
     - 0
     - +0.118
     - 0
     - 0
     - 18,688
     - 11,559,201 (die)
     - top_congestion
   * - lane, whole sign-off with its own bench
     - lane
     - sign-off, release
     - +1.209
     - 0
     - +0.108
     - 0
     - 0
     - 31,317
     - 1,449,198 (die)
     - lane_mutants
   * - release 1.0, clean make signoff
     - both
     - sign-off, release
     - +0.688
     - 0
     - +0.108
     - 0
     - 0
     - 31,317 + 18,688
     - 11,559,201 (top die)
     - signoff_release
   * - release 1.0 top, kit's extra DRC rules after the release
     - top
     - drc only
     - -
     - -
     - -
     - -
     - 8,192 (metal1_pin_Offgrid)
     - -
     - 11,559,201
     - release_1_0_findings.rst
   * - release 1.1 build, lane register gates, 80 um spine channels
     - top
     - global route
     - -
     - -
     - -
     - 2 tracks on 2 edges
     - -
     - 18,370
     - -
     - power_recovery.rst
   * - release 1.1 build (2343fb1), lane sign-off
     - lane
     - signoff PASS
     - +1.312
     - 0.000
     - +0.079
     - 0
     - 0
     - 27,261
     - 1,383,495
     - power_recovery.rst
   * - release 1.1 build (2343fb1), top sign-off without drc
     - top
     - signoff, drc not run
     - +1.035
     - 0.000
     - +0.121
     - 0
     - not run
     - 18,359
     - 11,305,298
     - power_recovery.rst
   * - release 1.1 build (2343fb1), top drc with the kit's extra rules
     - top
     - drc only
     - -
     - -
     - -
     - -
     - 0
     - -
     - 11,305,298
     - release_1_0_findings.rst
   * - port trace beside the bench, mutant draw at 29e4dc4
     - both
     - bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - port_trace.rst
   * - release 1.1, clean make signoff at 3f9f394
     - both
     - sign-off, release
     - +1.035
     - 0
     - +0.079
     - 0
     - 0
     - 27,261 + 18,359
     - 11,305,298 (top die)
     - signoff_release_1_1.rst
   * - antenna attempt 1, repair with a 15% ratio margin
     - both
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - no diode added
     - -
     - antenna_ratios.rst
   * - antenna attempt 2, diodes by distance from the driver
     - both
     - GDS, stricter antenna deck
     - +0.466 (top, flow)
     - 0
     - +0.121
     - 0
     - 0
     - lane 30,214, top 23,706
     - -
     - antenna_ratios.rst
   * - antenna attempt 3, diodes by net extent, memory pins, repair buffers
     - both
     - GDS, stricter antenna deck
     - +0.215 (top, flow)
     - 0
     - +0.144
     - 1 (top, cleared by detailed route)
     - 0
     - lane 34,560, top 29,059
     - -
     - antenna_ratios.rst
   * - lane bench, eleven runs, with the lane's BIST fixes
     - lane
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - lane_mutants.rst
   * - whole runs for the record at 7565ad3 (top without drc)
     - both
     - sign-off
     - +0.389 (top), +1.231 (lane)
     - 0
     - +0.092
     - 0
     - 0
     - lane 34,425, top 28,549
     - 1,383,495 (lane die)
     - signoff.csv
   * - release 1.1, clean make signoff at 7565ad3
     - both
     - sign-off, release
     - +0.389 (top), -0.015 (flat)
     - -0.015 (flat)
     - +0.092
     - 1 (top, cleared by detailed route)
     - 0
     - 34,425 + 28,549
     - 11,305,298 (top die)
     - signoff_release_1_1.rst
   * - far-sink diode pass removed, boundary diodes only
     - both
     - GDS, stricter antenna deck
     - +1.418 (lane, flow), +0.912 (top, flow)
     - 0
     - +0.051
     - 0
     - 0
     - lane 27,318, top 19,091
     - -
     - antenna_ratios.rst
   * - antenna stage, first build (1ab6db5)
     - both
     - GDS, stricter antenna deck
     - +1.418 (lane, flow), +1.022 (top, flow)
     - 0
     - +0.051
     - 0
     - 0
     - lane 27,333, top 18,562
     - -
     - antenna_ratios.rst
   * - release 1.1.1, clean make signoff at 137e726, record renewed at e9c5e7b
     - both
     - sign-off, release
     - +0.730 (top), +1.458 (lane), +0.792 (flat)
     - 0
     - +0.090
     - 0
     - 0
     - 27,333 + 18,681
     - 11,305,298 (top die)
     - signoff_release_1_1_1.rst
   * - ECO 1 stage on the released top, working build (81e8c12 and later)
     - top
     - ECO, antenna stage, GDS, project checks
     - +0.862 (top, flow), +0.784 (flat)
     - 0
     - +0.120 (flow), +0.051 (flat)
     - 0
     - 0
     - top 18,979 (551 added, 253 removed)
     - 11,305,298 (top die)
     - eco_residual_counters.rst
   * - release 1.2, clean make signoff at cc7e997, make handoff at 5fc737f
     - both
     - sign-off, release, hand-off
     - +0.706 (ECO top), +0.730 (released top), +1.458 (lane), +0.784 (flat)
     - 0
     - +0.101 (ECO top), +0.051 (flat)
     - 0
     - 0
     - 27,333 + 18,979
     - 11,305,298 (top die)
     - signoff_release_1_2.rst
   * - release 1.3 outline steps 0 to 6, merged sources (7187ce8)
     - top
     - global route
     - +0.150 (kept step 4, flow, after repair)
     - 0
     - +0.113 (flow)
     - 1 (kept step; 2,059 on the plan's outline)
     - -
     - -
     - 10,425,274 (top die, kept step)
     - top_area.rst
   * - release 1.3 working build (7187ce8 to 4062942), whole sign-off with --record
     - both
     - sign-off, project checks, hand-off
     - +0.560 (top), +1.458 (lane), +0.512 (flat)
     - 0
     - +0.121 (top), +0.051 (flat)
     - 1
     - 0
     - 27,333 + 18,999
     - 10,425,274 (top die)
     - signoff_release_1_3.rst
   * - release 1.3, clean make signoff and make handoff at 4062942
     - both
     - sign-off, release, hand-off
     - +0.560 (top), +1.458 (lane), +0.512 (flat)
     - 0
     - +0.121 (top), +0.051 (flat)
     - 1
     - 0
     - 27,333 + 18,999
     - 10,425,274 (top die)
     - signoff_release_1_3.rst
   * - release 1.4 trials on release 1.3's lane: spares, table registers at pins, root gates halfway, frame budget
     - top
     - detailed route
     - +0.675 (flow, extracted; test ports included)
     - 0
     - +0.121 (flow)
     - 0 (84 with the frame budget applied from placement on)
     - -
     - -
     - 10,425,274 (top die)
     - signoff_release_1_4.rst
   * - release 1.4 working build (b0a4a14 to 7d7a5de), lane whole and release, top record checks
     - both
     - sign-off, project checks, hand-off
     - +0.730 (top), +1.400 (lane), +0.813 (flat)
     - 0
     - +0.095 (top), +0.066 (flat)
     - 0
     - 0 (lane; top in the clean run)
     - 26,978 + 650 spares, 18,556 + 912 spares
     - 10,425,274 (top die)
     - signoff_release_1_4.rst
   * - release 1.4, clean make signoff and make handoff at e9700e0
     - both
     - sign-off, release, hand-off
     - +0.730 (top), +1.400 (lane), +0.813 (flat)
     - 0
     - +0.095 (top), +0.066 (flat)
     - 0
     - 0
     - 26,978 + 650 spares, 18,556 + 912 spares
     - 10,425,274 (top die)
     - signoff_release_1_4.rst
   * - release 1.5 working build, top at 5670145
     - top
     - global route
     - +0.310 (flow)
     - 0
     - +0.120 (flow)
     - 13 after the whole second pass (1 before it)
     - -
     - 18,244 + 888 spares
     - 10,425,274 (top die)
     - signoff_release_1_5.rst
   * - release 1.5 working build, top at ba19f42
     - top
     - antenna stage, stopped
     - +0.931 (flow, extracted)
     - 0
     - +0.096 (flow)
     - 1
     - 0
     - 18,309 + 888 spares
     - 10,425,274 (top die)
     - signoff_release_1_5.rst
   * - release 1.5, clean make signoff at c1bd672
     - both
     - sign-off, project checks, hand-off; top FAIL
     - +0.794 (top func), -12.605 (top shift), +1.400 (lane), +0.931 (flat func)
     - 0 (func); 1,023 (shift)
     - +0.083 (top), +0.066 (flat)
     - 1
     - 0
     - 27,628 lane with spares, 18,382 + 888 spares top
     - 10,425,274 (top die)
     - signoff_release_1_5.rst
   * - release 1.5, working build and first clone at 0c9ff44
     - both
     - sign-off and project checks in the clone; top FAIL on pending rows and record only
     - +0.957 (top), +1.400 (lane), +1.117 (flat)
     - 0
     - +0.081 (top), +0.066 (flat)
     - 3 after repair, within 4
     - 0
     - 26,978 + 650 spares, 18,556 + 912 spares
     - 10,425,274 (top die)
     - signoff_release_1_5.rst
   * - release 1.5, clean make signoff at 7c18367
     - both
     - sign-off PASS both levels whole and release, project checks 17 of 17, hand-off
     - +0.957 (top), +1.400 (lane), +1.117 (flat)
     - 0
     - +0.081 (top), +0.066 (flat)
     - 3 after repair, within 4
     - 0
     - 26,978 + 650 spares, 18,556 + 912 spares
     - 10,425,274 (top die)
     - signoff_release_1_5.rst
   * - release 1.6 working build, top at 54006ef
     - top
     - final stage stopped: 4 memory pins over their slew limit after the antenna rounds
     - +0.742 (flow)
     - 0
     - +0.118 (flow)
     - 0
     - 0
     - 18,563 + 960 spares
     - 10,425,274 (top die)
     - signoff_release_1_6.rst
   * - release 1.6 working build, limit ECO at 4c74459
     - top
     - sign-off whole with --record: FAIL on the old resets trace only; bench, coverage, mutants, gatesim pass with the new one
     - +0.572 (top), +0.756 (flat)
     - 0
     - +0.073 (top), +0.066 (flat)
     - 0
     - 0
     - 18,563 + 960 spares
     - 10,425,274 (top die)
     - signoff_release_1_6.rst
   * - release 1.6, clean make signoff at fb9919b
     - both
     - sign-off PASS both levels whole and release, netlist simulations 9 of 9, project checks 21 of 21, hand-off
     - +0.572 (top), +1.400 (lane), +0.756 (flat)
     - 0
     - +0.073 (top), +0.066 (flat)
     - 0
     - 0
     - 26,978 + 650 spares, 18,563 + 960 spares
     - 10,425,274 (top die)
     - signoff_release_1_6.rst
   * - release 1.7, clean make signoff at 23f5ef8
     - both
     - lane PASS whole and release; top whole and release FAIL on the record alone (setup and wire moved over 2% from release 1.6's record); netlist simulations 9 of 9, project checks 23 of 23
     - +0.884 (top), +1.400 (lane), +0.981 (flat)
     - 0
     - +0.078 (top), +0.066 (flat)
     - 0
     - 0
     - 26,978 + 650 spares, 18,960 + 960 spares
     - 10,425,274 (top die)
     - signoff_release_1_7.rst
   * - release 1.7, top whole run with --record on that build, then the top's release run at 9ac6eee
     - top
     - sign-off PASS whole (31, record written) and release (32)
     - +0.884 (top)
     - 0
     - +0.078 (top)
     - 0
     - 0
     - 18,960 + 960 spares
     - 10,425,274 (top die)
     - signoff_release_1_7.rst
