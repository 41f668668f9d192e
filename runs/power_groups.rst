Register groups at full load, release 1.0
=========================================

The lane's flop power at full load is 20.9 mW of its 34.3 mW of standard
cells (lane u_lane3), and most of it is the clock pin power of flops that
hold most cycles. This record splits that power by RTL register group and
sets it beside how often each group loads, to pick the groups that release
1.1 gates.

Runs
----

- ``make load-fractions`` ran the bench's full-load run (``+test=workload``)
  on the RTL twice with the simulator. The first run gave the load window
  from its own figures, 37,036.3 to 391,602.2 ns, equal to release 1.0's
  window in the power reports record. The second run bound the load
  monitor of verif/ into every lane and the top and counted, within that
  window, the cycles in which each group's load condition is true and the
  cycles in which any of its bits changes. Both runs end in BENCH PASS.
  The window holds 40,773 clk_core cycles.
- ``make power-groups POWER_GROUPS_BUILD=DIR``, with DIR the build folder
  of a clean clone at commit d71b073, took the release 1.0 build: the final netlists, typical
  parasitics and the full-load activity of the netlist run, with the same
  analysis as the power ratio check (typical corner). It gives each
  group's flop power for the lane that draws most (u_lane3) and for the
  top's own flops. Every flop is in exactly one group, and the lane's
  groups add up to its sequential total, 20.867 mW. The top's groups add up
  to 5.822 mW.
- ``make power-groups-bad`` adds a lane group that matches no flop, and the
  check fails there with ``FAIL groups_empty``.

Fractions are of the top's clk_core cycles. The lane runs on its gated
clock, which gave u_lane3 39,901 edges in the window, so every group of
that lane loads in at most 97.86% of clk_core cycles. A group without an
enable loads on every edge of its clock and is marked 100%. The schedule,
reader and BIST registers are pooled by module and, like the top's groups,
only their changes are counted, since their load conditions were not
decoded. Shares are of the 148.33 mW of standard cells at full load.

Lane
----

The table gives lane u_lane3. Lanes u_lane0 and u_lane1 load within 0.2
points of it, and u_lane2 loads about 2 points less in the groups without
an enable, since its clock was gated longer.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Load
     - Change
     - Power (mW)
     - Share
   * - u_engine.search_row
     - 768
     - 100%
     - 97.17%
     - 5.229
     - 3.52%
   * - u_pe.sad
     - 816
     - 100%
     - 97.13%
     - 3.831
     - 2.58%
   * - u_pe.magnitude
     - 408
     - 100%
     - 97.14%
     - 2.384
     - 1.61%
   * - u_engine.staged_row
     - 768
     - 2.84%
     - 34.06%
     - 2.315
     - 1.56%
   * - u_kernel.current_row
     - 384
     - 96.73%
     - 96.73%
     - 1.547
     - 1.04%
   * - u_kernel.next_row
     - 384
     - 2.81%
     - 16.87%
     - 1.063
     - 0.72%
   * - u_tree.stage_one
     - 330
     - 0.37%
     - 0.38%
     - 0.846
     - 0.57%
   * - u_schedule
     - 245
     - 100%
     - 97.50%
     - 0.636
     - 0.43%
   * - u_sram.dout
     - 128
     - 100%
     - 50.91%
     - 0.490
     - 0.33%
   * - u_tree.stage_two
     - 132
     - 0.37%
     - 0.38%
     - 0.330
     - 0.22%
   * - u_pe.negative
     - 51
     - 100%
     - 96.92%
     - 0.312
     - 0.21%
   * - win_data_q
     - 64
     - 100%
     - 33.29%
     - 0.245
     - 0.17%
   * - u_merge.round_key
     - 93
     - 100%
     - 1.06%
     - 0.230
     - 0.16%
   * - u_merge.best
     - 93
     - 0.15%
     - 0.12%
     - 0.228
     - 0.15%
   * - u_tree.result
     - 75
     - 0.37%
     - 0.38%
     - 0.193
     - 0.13%
   * - u_merge.context
     - 72
     - 0.38%
     - 0.38%
     - 0.187
     - 0.13%
   * - buffer_din
     - 64
     - 8.79%
     - 8.79%
     - 0.182
     - 0.12%
   * - res_fields
     - 62
     - 0.03%
     - 0.03%
     - 0.152
     - 0.10%
   * - u_reader
     - 37
     - 100%
     - 69.41%
     - 0.116
     - 0.08%
   * - buffer_control
     - 22
     - 100%
     - 62.57%
     - 0.084
     - 0.06%
   * - u_bist
     - 21
     - 100%
     - 0.00%
     - 0.052
     - 0.04%
   * - u_sram.bist_compare
     - 18
     - 100%
     - 0.00%
     - 0.044
     - 0.03%
   * - port_outputs
     - 16
     - 100%
     - 0.64%
     - 0.040
     - 0.03%
   * - port_inputs
     - 15
     - 100%
     - 0.36%
     - 0.037
     - 0.03%
   * - u_merge.control
     - 12
     - 100%
     - 2.71%
     - 0.029
     - 0.02%
   * - u_engine.control
     - 9
     - 100%
     - 1.17%
     - 0.024
     - 0.02%
   * - u_tree.control
     - 9
     - 100%
     - 1.51%
     - 0.022
     - 0.02%
   * - u_kernel.round_offset
     - 6
     - 0.38%
     - 0.09%
     - 0.018
     - 0.01%

Each engine of u_lane3 steps in a round, idles in a round, or waits
outside any round (lane clock running but no round active) as follows.
The remaining 2.14% of cycles the lane clock is gated.

.. list-table::
   :header-rows: 1

   * - Engine
     - Stepping
     - Idle in a round
     - Outside a round
   * - 0
     - 96.69%
     - 0.00%
     - 1.17%
   * - 1
     - 96.06%
     - 0.63%
     - 1.17%
   * - 2
     - 94.18%
     - 2.51%
     - 1.17%

Across the four lanes engine 2 idles in a round 1.9 to 2.5% of cycles and
engine 1 0.6 to 1.9%. The idle engines rotate search_row and accumulate in
their PEs, but this is a small part of the load.

Top
---

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Change
     - Power (mW)
     - Share
   * - u_frame_store
     - 584
     - 8.79%
     - 1.493
     - 1.01%
   * - u_gather
     - 381
     - 36.24%
     - 0.993
     - 0.67%
   * - u_drift
     - 375
     - 0.00%
     - 0.815
     - 0.55%
   * - u_accumulator
     - 281
     - 1.21%
     - 0.614
     - 0.41%
   * - u_control
     - 206
     - 11.74%
     - 0.518
     - 0.35%
   * - u_formatter
     - 203
     - 0.41%
     - 0.445
     - 0.30%
   * - u_point_table
     - 166
     - 1.51%
     - 0.362
     - 0.24%
   * - u_sequencer
     - 104
     - 0.01%
     - 0.261
     - 0.18%
   * - u_top_bist
     - 68
     - 0.00%
     - 0.170
     - 0.11%
   * - u_ahb_slave
     - 91
     - 0.09%
     - 0.099
     - 0.07%
   * - u_clock_control
     - 18
     - 0.33%
     - 0.045
     - 0.03%
   * - reset_sync
     - 4
     - 0.00%
     - 0.007
     - 0.00%
   * - u_frame_writer
     - 171
     - 0.01%
     - 0.000
     - 0.00%

The frame writer's flops draw almost nothing because its clock is gated
through most of the window (its registers change in 0.01% of cycles).

Groups that load rarely
-----------------------

Ten lane groups load in under 10% of cycles: u_engine.staged_row (2.8%),
u_kernel.next_row (2.8%), buffer_din (8.8%), u_tree.stage_one,
u_tree.stage_two, u_tree.result, u_merge.context and
u_kernel.round_offset (each 0.4%), u_merge.best (0.15%) and res_fields
(0.03%). Their flops draw 5.51 mW in u_lane3, 3.7% of the standard-cell
total, and about 22 mW over the four lanes, 14.9% of it when every lane is
taken at u_lane3's figure. Gating them removes most of their internal
power, which is clock pin power, and adds the gates and their share of the
clock tree, so the saving is smaller than the share. The groups that load
on nearly every cycle (search_row, the PE registers, current_row and the
schedule) hold 13.9 mW of the lane and are not candidates.

Not done
--------

- The top's load conditions and those of the schedule, reader and BIST were
  not decoded, so for them only changes are given.
- The AHB slave's registers are sampled on clk_core, not hclk.
- The power comes from the release 1.0 netlist run. The load fractions come
  from the RTL run, which follows the same cycles but was not compared
  against the netlist's activity group by group.
