Release 1.5, sign-off
=====================

Release 1.5 repairs two faults in the top's own control logic: a core
register access cut by ``rst_core_n`` could end OKAY, and RUN falling left
a cycle start pending. The top's RTL changed, so the top was laid out once
more from synthesis. The lane is not touched: its final DEF, abstract and
timing views are those of the working build, byte for byte, and its RTL,
constraints and settings are release 1.4's.

Faults and repair
-----------------

**Core reset at the bus side** (``ste_ahb_slave``, ``ste_control``,
``ste_top``). The slave learned of a core reset only from ``core_ready``,
which crosses to hclk through a two-flop synchronizer, and in
``CORE_WAIT`` it read that only after the acknowledge. For two hclk edges
after ``rst_core_n`` fell, an acknowledge raised just before the fall was
still taken, and the read data, cleared under it by the core reset, went
out with OKAY. After ``hresetn`` the slave held an access in
``CORE_START`` until its settle count ran out and served it once the core
had left reset, although its address phase came with the core in reset.

The top now keeps an hclk copy of ``rst_core_n``
(``u_core_reset_bus_sync``, a ``ste_reset_sync``), asserted with the port
and released through two hclk flops. The slave refuses a core access whose
address phase sees the copy low, and ends one in ``CORE_START`` or
``CORE_WAIT`` with ERROR at the first edge that sees it low, ahead of the
acknowledge. The core's read data register has no reset.

**RUN falling and pending cycle starts** (``ste_sequencer``). A first
R-wave frame stored while pairs were in flight set ``silent_next``, which
waited for the next pair to be issued. RUN falling cleared none of
``silent_next``, ``silent_pending``, ``queue_silent``, ``queue_rwave`` and
``slot_rwave``, so a cycle could start after RUN fell and later give drift
records over frames that were dropped. RUN falling now clears all five, and
``silent_next`` turns into ``silent_pending`` once the queue is empty, so
the silent pass runs as soon as the earlier pairs are in. A BIST start is
refused while ``silent_next`` is set, and STATUS.BUSY includes it.

Bench
-----

The reset series of the ``resets`` run passed a write that ended OKAY up to
four hclk cycles after ``rst_core_n`` fell, checked only that an access
ended when ``hresetn`` fell as well, and made no read. It is replaced by a
sweep of the fall over reads of RESIDUAL_LIMIT and CTRL and writes of
RESIDUAL_LIMIT and GRID_ORIGIN, alone and with ``hresetn`` 0 to 4 hclk
cycles later, in 2.5 ns steps from before the address phase to past the
end of the access, and by reads back to back from the end of ``hresetn``
with ``rst_core_n`` released up to 102 ns later. The ``streams`` run ends
with four cases of RUN falling with cycle starts pending. On release 1.4's
RTL (``d9adc77``), seed 1::

    resets: 116 failures, e.g.
    CHECK FAIL at  499542.2 ns: read of 0x034, rst_core_n falling 40.7 ns after the address phase
      with hreadyout low: ended OKAY with data 0x00000000, ERROR expected
    ... write of 0x034, rst_core_n falling 55.7 ns after the address phase with hreadyout low:
      ended OKAY, ERROR expected
    ... read of 0x004, rst_core_n rising 42.9 ns after hresetn, address phase 7.5 ns before the
      core left reset: ended OKAY with data 0x00000f00, ERROR expected
    streams: 34 failures, e.g.
    CHECK FAIL at  744682.2 ns: R-wave frame first after RUN rose, once the pair before it has
      ended: STATUS.CYCLE_RUNNING is 0 (0x0), expected 1 (0x1)
    CHECK FAIL at  845742.2 ns: pair after RUN set again: STATUS.CYCLE_RUNNING is 1 (0x1), expected 0 (0x0)
    CHECK FAIL at  846422.2 ns: pair after RUN set again: CYCLE.F is 1 (0x1), expected 0 (0x0)
    ... record with none expected: drift point 0 w 16 e (0,0) step (0,0) F 3 last 0

Both runs pass on the repaired RTL, ``streams`` with seeds 1 to 16 and
``resets`` with seeds 1 to 13, and the other ten runs with seeds 1, 2 and
5 but ``limits`` at seed 2 (below). The expected port traces were renewed
for ``streams`` and ``resets``; the other ten runs' traces are unchanged.
The top's bench, coverage and mutants from the sign-off command
(``--only lock,design,bench,coverage,mutants``): bench 16 of 16, coverage
3 of 3, mutants 28 of 30 over all modules and 16 of 20 control mutants,
the same survivors as release 1.4.

Working build
-------------

The lane was built from synthesis at ``5670145``. Its synthesis reads
every RTL file, so it ran again for the top's repair, and gave the same
netlist. Every later stage found its inputs unchanged.

The top was built from synthesis, and stopped twice:

- Global route failed. The incremental pass after repair left one track
  over, within the top's allowance of four, and the whole second pass,
  which then ran for any overflow, turned it into 13 on the bank column's
  data nets (``overflow after a second whole pass: 13 tracks on 13 gcell
  edges``). ``ba19f42`` runs the second pass only above the allowance. The
  lane's allowance is 0, and its stage gave the same database.
- The antenna stage read 182.8 on two gates of
  ``u_gather.bank_read_address[33]``, an ``sg13g2_sdfrbpq_1``, and found no
  cell pin under them (``round 1: no cell pin under the gate at 531.430
  1021.170 531.560 1021.590 um, ratio 182.8``). They are RESET_B's, reached
  through a Metal1 strip between two polysilicon fingers that the cell
  table did not follow. ``c1bd672`` grows each pin's net over such
  jumpers. The table gains 16 channels, two on RESET_B in each of the
  kit's eight reset flops, and loses none.

A first clean run at ``5b0cbe3`` was stopped in the top's antenna stage for
the second fault.

Clean release run
-----------------

``make signoff`` on a fresh clone of ``c1bd672`` with an empty ``build/``,
beside the project, from 19:57:18 to 22:33:08 UTC (2 h 36 min). It ended
with exit status 2, because the top's sign-off failed. ``make handoff``
followed. Verdicts::

    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF FAIL ste_top (not signed off): 29 passed; failed: slack, electrical, record   (whole and --release)
      recovery/shift/slow | -10.76 ns, rst_core_n to u_core_reset_bus_sync.second_stage$_DFF_PN0_/RESET_B
      setup/shift/slow    | -12.605 ns, rst_core_n to u_ahb_slave.request_data[23]$_DFFE_PP_/D; 84 of 7081 endpoints miss
      slew/func/slow      | u_frame_store.gen_bank[0].u_bank.u_macro/A_BIST_WEN 0.6576 ns (at most 0.5952),
                            u_frame_store.gen_bank[1].u_bank.u_macro/A_BIST_WEN 0.6569 ns
      record              | excepted_endpoints 920, recorded as 800; setup_slack_ns -12.605, recorded as 0.7298;
                            wire_length_um 3.1104e+06, recorded as 3.0462e+06
    make netlist-sims       9 passed, 0 failed   (scan 53 chains, four-state 17, BIST 6 items, flat bench 12 runs)
    make project-checks    15 passed, 2 failed   (flat-timing, antenna-strict)
      FAIL setup_shift_slow: wns -12.820 ns, tns -1061.414 ns
      FAIL antenna_ratio: worst cumulative metal ratio 186.2 over 180, gate at (333.24, 328.68) um

The top's other 29 checks passed, DRC with the kit's extra rules and LVS
among them. ``make handoff`` then ended at 22:42:25 with exit status 0: its
worst hold from an input is +0.117 ns in func (``scan_in[1]`` into
``u_control.read_data[15]``; release 1.4: +0.038 ns) and +0.076 ns in shift
(``hresetn`` into ``u_bus_reset_sync.first_stage``). Release 1.5 is therefore not signed off. The causes:

- **Shift timing.** ``rst_core_n`` now also feeds the bus side's copy of
  the core reset, whose two hclk flops take it at RESET_B, and in test mode
  the bypass hands it to the slave's logic. The shift constraints time it
  against clk_core with the tester's 16 ns, so the common constraints'
  one-period bound between the two clocks (8.695 ns, the limit for every
  crossing) applies. ``7f6b673`` timed it against hclk too, with a false
  path from each clock through the port to the other. On this run's layout
  the sign-off command's slack check then passed 72 of 72 (setup
  +0.794 ns, hold +0.083 ns) and the flat timing check 37 of 37, but the
  constrained check refused the crossings left unbounded (``crossings/shift:
  clk_core to hclk: no bound on the paths to u_ahb_slave.hreadyout ... and
  52 more; hclk to clk_core: ... 2162 more``), and ``d0484fa`` took it back.
  ``420e168`` mends the RTL: the copy's input is ``rst_core_n |
  test_mode`` and its bypass is tied off, so in test mode its flops are
  never reset and shift like the other scan flops. All twelve bench runs
  pass with it, the sign-off command's early run passes, and the timer
  finds no path from ``rst_core_n`` to hclk in shift on the synthesized
  netlist. The top has not been laid out with it.
- **Slew at two memory pins.** ``rebuffer4066``, an ``sg13g2_buf_4`` at
  (452.6, 733.3) um, drives A_BIST_WEN of banks 0, 1 and 2. After the
  detailed route its net was 668 um long with 0.301 ns at bank 0; the
  antenna stage's rounds rerouted it to 1,548 um and 0.643 ns, and the
  stage runs no repair. The flow's final stage listed both pins (``0.595
  0.643 -0.047 (VIOLATED)``) and went on. On the antenna stage's database
  the detailed-route stage's routed repair took both pins to 0.257 ns and
  left no pin over a limit, with setup +0.931 ns and hold +0.121 ns in the
  flow's extraction. ``19fbfb7`` runs that repair in each round of the
  top, ahead of the round's reading of the ratios, and ``dbcef0d`` stops
  the final stage on a pin over a limit (the lane's final stage passes it
  with its DEF unchanged).
- **Record.** The top's record holds release 1.4's layout, and was not
  renewed for the new one before the run.
- **Stricter antenna deck.** The stage read 196.2 and 193.3 on gates inside
  banks 2 and 3 at (395.75, 43.1) um of the memory. With no gate table for
  memories it tried A_BIST_ADDR[3], the nearest pin (round 1), then
  A_BIST_ADDR[1], the pin with the most Metal5 (round 2), and reached the
  gates' own pin A_BIST_ADDR[5] in round 3, whose reroute took four other
  gates to 180.0 to 186.2. ``e914d74`` builds a table of each memory's
  input gates by netlist extraction of its layout (1,132 gates on 284 pins
  for the 512x64 bank).

Figures of the top's whole run against release 1.4's clean run:

======================================== ================= =================
Figure                                   Release 1.4       Release 1.5 run
======================================== ================= =================
Cells of the top, spares (groups)        18,556, 912 (38)  18,382, 888 (37)
Antenna stage diodes, rounds, time       68, 2, 4,793 s    73, 3, 5,923 s
Setup, func and mbist, slow              +0.730 ns         +0.794 ns
Setup, shift                             +3.143 ns         -12.605 ns
Hold, worst mode                         +0.095 ns         +0.083 ns (shift, fast)
Flat setup, hold, skew (func)            +0.813, +0.066,   +0.931, +0.066,
                                         0.436 ns          0.484 ns
Port-register skew                       0.147 ns          0.178 ns
Clock-pin slew at typical                87.4 ps           76.9 ps
Static IR, top VDD                       0.79%             0.79%
Sign-off power                           161.65 mW         161.80 mW
Standard cells at full load, idle, lane  124.0 mW, 2.2%,   124.2 mW, 2.2%,
                                         31.8%             31.9%
Wire length                              3.046 m           3.110 m
Stricter antenna deck, merged top        179.9             186.2
Top clk_core chains, hclk chain          369 or 370, 93    369 or 370, 95
Spare reach, top                         188.4 um          179.3 um
======================================== ================= =================

The lane's figures are release 1.4's: setup +1.400 ns, hold +0.091 ns,
IR 0.08%, sign-off power 36.24 mW. Its final DEF, abstract and slow
timing view are the working build's byte for byte.

The worst hold is now ``hresetn`` into ``u_bus_reset_sync.first_stage`` at
removal in shift at the fast corner: the tester's 0 ns against the hclk
reference register, whose clock arrives at 0.249 ns, and the
synchronizer's own at 0.276 ns. In func the worst hold reads +0.113 ns.
The flat skew grew by 0.048 ns to 0.484 ns (from
``u_top_bist.lane_bist_run[0]`` to lane 2), inside 0.7 ns. The wire grew
2.1%, and its cause was not traced.

Working build after the run
---------------------------

The top's antenna stage and final stage were run again in the working build
on the netlist of ``c1bd672`` (``420e168`` was not in it) with the memory
table of ``e914d74``, the rounds' repair of ``19fbfb7`` and the final
stage's limit check of ``dbcef0d``, outside make, from the same detailed
route. Round 1 gave 68 diodes on 59 nets and read 182.5 on one net at
(447.4, 1490) um, round 2 one diode (182.5 to under 180), and the stage
ended with no gate at or over 180, worst 179.9, 69 diodes in all. The
repair after round 1 kept its first pass (``pins at or over limits 22``,
hold +0.121 ns). The final stage found no pin over a limit, A_BIST_WEN
included, and passed; setup +0.909 ns and hold +0.121 ns in the flow's
extraction. No sign-off ran on this layout.

Not done
--------

- The record was not renewed, and the top was not laid out with the
  present RTL and flow (``420e168``, ``e914d74``, ``19fbfb7``,
  ``dbcef0d``), so no clean run of them exists.
- The slave samples its copy of the core reset, which falls asynchronously
  to hclk, in the flops of its state and response. A fall inside the
  setup window of the edge at which an access would end OKAY can leave
  those flops on different sides. No reset-domain crossing analysis was
  run, and the bench's runs have no such timing.
- The ``limits`` run fails at seed 2 on release 1.4 and on 1.5 alike ("a
  noise pair at L = 2 counts results before the pair with N = 0"). Sign-off
  runs seed 1. Not traced.
- The new sweep's own coverage checks (falls before, in and after each
  access, every hclk cycle hit) were never seen failing on a bad input.
- The reference model cannot take back the drift pass of a pair with N = 0,
  which has no records, so the bench never clears RUN with one in flight.

The run's top floorplan, drawn by ``scripts/layout_picture.py`` from its
final DEF, is ``doc/images/ste_top_release_1_5.png``. The README's other
pictures are release 1.4's.
