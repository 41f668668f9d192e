Timing constraints
==================

Both levels are constrained in the three sign-off modes, and once more for
the place-and-route flow. The constraints live in ``constraints/``, one file
per level and mode, with the parts that the modes share in a common file of
each level.

================ ======================== ========================== ==================
Level            Function, memory BIST    Scan shift                 Flow
================ ======================== ========================== ==================
ste_top          ``ste_top_func.sdc``,    ``ste_top_shift.sdc``      ``ste_top_flow.sdc``
                 ``ste_top_mbist.sdc``
ste_lane         ``ste_lane_func.sdc``,   ``ste_lane_shift.sdc``     ``ste_lane_flow.sdc``
                 ``ste_lane_mbist.sdc``
================ ======================== ========================== ==================

Clocks and environment
----------------------

========= ================== ========= ============================
Clock     Function, BIST     Shift     Uncertainty (setup, hold)
========= ================== ========= ============================
clk_core  8.695 ns           40 ns     0.26 ns, 0.05 ns
hclk      20 ns              40 ns     0.26 ns, 0.05 ns
========= ================== ========= ============================

- Every input, the clocks included, is driven by ``sg13g2_buf_4``, and every
  output has 10 fF of load.
- Cells and nets get 5% derates, early and late.
- Port delays count from the mean clock arrival at the registers
  (``at_mean_arrival``), so the budgets follow the clock tree. The flow
  sources its file again once the tree is built, with ``::clock_tree_built``
  set to 1, and the clocks are then propagated.
- The fanout limit is 8, the kit's own, on every net.

Top budgets
-----------

Every minimum delay is 0.0 ns.

====================== ============================================ ========= ============= ==============
Interface              Ports                                        Clock     Input (ns)    Output (ns)
====================== ============================================ ========= ============= ==============
Frame stream           ``s_axis_frame_*``                           clk_core  4.0           4.0
Displacement stream    ``m_axis_disp_*``                            clk_core  3.5           3.5
AHB-Lite               ``hsel haddr htrans hwrite hsize hwdata``,   hclk      9.0           8.0
                       ``hready``; ``hrdata hreadyout hresp``
Resets                 ``rst_core_n hresetn``                       none      8.695 bound   none
Scan                   ``scan_in scan_out``, bit 7 on hclk          both      1.0           1.0
Scan, in shift         ``scan_in scan_out``, bit 7 on hclk          both      16.0          16.0
Resets, in shift       ``rst_core_n hresetn``                       own       16.0          none
====================== ============================================ ========= ============= ==============

In shift the stream and bus ports keep their functional figures, against
the 40 ns clocks. The lanes' chains pass the top without a register, so the
scan ports are timed in every mode. Outside shift they only hold still, and
get the 1.0 ns that the flow builds them to.

Lane budgets
------------

Every lane port is registered next to its pin, so the top gets most of
the period and the rest stays inside the lane.

============================== ============ ============
Ports                          Maximum (ns) Minimum (ns)
============================== ============ ============
Inputs, ``rst_core_n`` too     5.5          0.2
Outputs                        6.0          0.0
Scan ports in shift            16.0         0.0
Scan ports outside shift       1.0          0.2 in, 0.0 out
============================== ============ ============

The figures come from the top's first floorplan. The gather's cells sit
around x = 1300 um, and the ports of the lanes furthest east (``u_lane1``,
``u_lane3``) span x = 4010 to 4740 um, so a window word travels up to
3.4 mm. A result returns to the accumulator, around x = 3460 um, over at
most 1.3 mm. At the slow corner the kit's tables give:

- 0.47 ns clock to output for ``sg13g2_dfrbpq_1``,
- 0.25 ns for each ``sg13g2_buf_4`` stage driving 300 um of signal wire
  (0.17 fF/um), that is 0.84 ns/mm,
- 0.20 ns setup for the flop.

============================================ ======== ========
Item (ns)                                    Input    Output
============================================ ======== ========
Top: clock to output of the launching flop   0.47
Top: wire along the spine                    2.86     1.09
Top: allowance for the result selection               1.00
Top: skew between levels                     0.70     0.70
Top: setup of the capturing flop                      0.20
Top: 5% derate                               0.17     0.10
Top total                                    4.20     3.09
**Budget at the lane pin**                   **5.5**  **6.0**
Lane: period less uncertainty less budget    2.94     2.44
Lane: port register, buffer, 200 um of wire  0.64     0.93
Lane: port register off the mean arrival     0.30     0.30
============================================ ======== ========

The top keeps about 1.3 ns on inputs and 2.9 ns on outputs for detours
around the macros and for the broadcast of the gather bus to four lanes.
The lane keeps about 2.0 ns on inputs and 1.2 ns on outputs. The 0.30 ns
is the distance from the mean arrival that sign-off allows a port
register.

For hold, a top register's clock to output at the fast corner is 0.20 ns,
so a window word changes at a lane pin no earlier than 0.2 ns after the
edge when the top's register is clocked no earlier than the lane's mean.
Where it is clocked earlier, the top repairs hold against the lane's timing
view. Outputs get 0.0 ns. The lane's own clock to output is then margin,
and the top checks its capturing registers against the lane's view.

Test ports
----------

- In function and BIST, ``test_mode`` and ``scan_en`` are held at 0 by case
  analysis. This fixes the scan muxes, the reset synchronizers' bypass and
  the clock gates' test enables.
- In shift, ``test_mode`` and ``scan_en`` are held at 1, the scan ports get
  16 ns of the 40 ns period, and the resets become timed inputs of their own
  domains at 16 ns, because the tester drives them straight to the flops
  through the bypass.
- In the flow files ``test_mode`` and ``scan_en`` are left free, so that
  placement and the clock tree also repair the shift paths for hold. The
  flow times the test ports at the functional periods. The scan ports get
  1.0 ns at both levels, and the lane's two controls too. The top's two
  controls get 0.5 ns against both clocks, because they cross the whole die
  to the lanes. A path that meets these meets the 40 ns shift clock with its
  16 ns budgets.
- Function and BIST give the scan ports the flow's 1.0 ns, so that sign-off
  checks what the flow built.
- Memory BIST has the functional clocks and budgets. The macros select their
  BIST port inside, and their Liberty has no arc on ``A_BIST_EN``, so a case
  analysis there would change no path (design review, DR-12). The BIST
  paths are therefore timed in function as well, and memory BIST holds only
  the scan controls.

Exceptions
----------

Each exception has its reason written beside it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Exception
     - Where
     - Reason
   * - ``set_max_delay 8.695 -ignore_clock_latency`` from clk_core to hclk
       and from hclk to clk_core
     - top, every file
     - The clocks are asynchronous. Every path between them ends in a
       two-flop synchronizer, or carries data that the request and
       acknowledge handshake holds and that is loaded only after a
       synchronizer.
   * - ``set_false_path -hold`` between the two clocks
     - top, every file
     - Hold has no meaning between asynchronous clocks.
   * - ``set_max_delay 8.695 -ignore_clock_latency`` from ``rst_core_n``
       and from ``hresetn``
     - top, function, BIST and flow
     - Both resets are asserted asynchronously and reach only their reset
       synchronizers, and in test mode the flops through the bypass.
   * - ``set_false_path -hold`` from both resets
     - top, function, BIST and flow
     - Their release is random against the clock, and the synchronizer
       absorbs it.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both levels, every file but the flow's
     - As under test ports above.

No exception removes a setup check between the clocks, and the lane has no
exception beyond its case analysis. The lane's ``rst_core_n`` comes from
the top's synchronizer and is timed as data, with the lane's input budget.
