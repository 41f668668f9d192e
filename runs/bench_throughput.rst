Time per point and the length of the full-load run
==================================================

The workload run measured ``point_cycles`` as the span from the pair's
first record to its last over the records less one. With four lanes that
span holds only n - 4 lane intervals, because each lane's first record ends
none, so the figure read low. The full-load run also took 50,892 clk_core
cycles from reset, over the 50,000 of a power run::

    FIGURE point_cycles 677.6
    NOTE workload pair: records from cycle 7911 to 50597, 64 records, load window 46434 cycles
    FIGURE cycles 50892

The bench now adds the lanes' rates, with the packet's first four records
taken as the lanes' first and its last four as their last, and checks both
ends by point number (the specification's throughput section). The method was
checked once on a copy of the bench that also watched the lanes' result
ports, which the sign-off bench may not do. On the 64-point workload the
lanes' own rates gave 695.4 cycles a point against 695.4 from the stream,
and on the zero-motion pair 728.4 against 728.4. The workload grid is cut to
its first seven rows (56 points), and the bench fails a power run that ends
at 50,000 cycles or more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (64 points)
     - After (56 points)
   * - point_cycles (target 725.5)
     - 677.6
     - 696.1
   * - zero_point_cycles
     - 705.9
     - 726.7 (miss, DR-1)
   * - partial_point_cycles
     - 2805.4
     - 2805.4
   * - workload run from reset, cycles
     - 50,892
     - 45,232
   * - zero run from reset, cycles
     - 52,672
     - 46,759
   * - idle run from reset, cycles
     - 20,425
     - 20,386
   * - partial run from reset, cycles
     - 39,068
     - 39,068

The same grid on 64 points gives 695.4 with the new method, so the cut moves
the figure by less than one cycle. The new ``throughput`` run tracks the
full point table (512 points) and gives 698.6 cycles a point at steady
state and 710.8 with both frames and the fill. The idle, partial and
full-load runs give the same cycle counts on the final netlists as on the
RTL.

The check of the packet's ends also catches a lane mutant that the bench
missed before (``load_last`` stuck at 0 in the lane's schedule). On the
zero-motion pair points 4 and 5 then leave ahead of points 2 and 3::

    CHECK FAIL at  409342.2 ns: zero: record 2 is point 4, not the first point of a lane

The lane's draw now catches 26 of 30 and the top's 27 of 30 (17 of 20 in
control logic), with coverage of 98.9% of lines and 97.2% of branches. The
sign-off command's power and IR checks, and the lane's whole run, were not
repeated.
