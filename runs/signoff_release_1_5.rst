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

First clean run, at c1bd672
---------------------------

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
(``hresetn`` into ``u_bus_reset_sync.first_stage``). That run therefore signed off nothing. The causes:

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

Figures of that run's top whole run against release 1.4's clean run:

======================================== ================= =================
Figure                                   Release 1.4       Run at c1bd672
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

Second layout, at 0c9ff44
-------------------------

The top was laid out from synthesis with the RTL of ``420e168`` and the
flow of ``e914d74``, ``19fbfb7`` and ``dbcef0d``, at ``0c9ff44``, twice
side by side: in the working build and in a fresh clone with an empty
``build/``. Both gave the same final DEF and netlist. The lane's synthesis
ran again and gave the same netlist; its antenna and final stages ran again
for their changed scripts and gave the same final DEF, netlist, abstract and
timing views as the first run and release 1.4, byte for byte.

- Synthesis: 12,058 cells besides the nine memories and four lanes, 2,679
  of them registers (release 1.4: 12,069 and 2,677).
- Global route: 3 tracks over on 3 gcell edges after repair, within the
  top's allowance of 4, so no second pass ran; setup +1.154 ns, hold
  +0.121 ns in the flow's estimate. Detailed route: 0 violations.
- Antenna stage, 3,737 s: before its rounds 2,558 gates at or over 100,
  worst 199.9; round 1 gave 66 diodes on 58 nets (worst then 193.7), round
  2 three diodes on three nets, and the stage ended at 179.9 with no gate
  at or over 180. Each round's repair of the top's new routes kept the
  pins at or over the repair's own aim (its limits less a margin) at 4,
  and the final stage found no pin over a library limit.
- Final stage: setup +1.117 ns, hold +0.121 ns in the flow's extraction;
  18,556 cells of the function and 912 spares (38 groups), 144,248 decap
  cells.

The clone's ``make signoff`` (00:23 to 02:24 UTC) gave ``ste_lane``
SIGNOFF PASS on its whole run and on ``--release`` (30 and 30), and every
project check and netlist simulation passed (17 and 9). ``ste_top`` passed
every item of its slack and electrical checks and failed them only because
their pending rows were no longer needed ("nothing fails under the pending
row ste_top:slack: remove the row"); its record missed the new layout's
excepted endpoints (808 against 800) and setup slack (+0.957 against
+0.730 ns). ``7c18367`` renews the top's rows of ``runs/signoff.csv`` and
empties ``signoff/pending``: ``signoff run --record --only`` with the
checks that carry recorded figures, on the working build, and once more
with ``--only power,levels`` for ``power_mw``, which adds the lanes' power
only when the levels check runs (161.789 mW, the top alone 16.817 mW).

Clean release run
-----------------

``make signoff`` on a fresh clone of the release commit ``7c18367`` with an
empty ``build/``, beside the project (its lock check ran), from 02:30:51 to
04:35:37 UTC (2 h 5 min), with exit status 0. ``make handoff`` followed.
Verdicts::

    signoff run signoff/ste_lane.toml -j 6
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/ste_lane.toml --release -j 6 --out build/signoff/ste_lane_release
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/ste_top.toml -j 6             (beside the release run and the own checks)
      PASS  drc          3 of 3 items passed          (862 rules, the kit's extra rules included)
      PASS  faults       6 of 6 items passed, 140 s
      PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt
    signoff run signoff/ste_top.toml --release -j 6 --out build/signoff/ste_top_release
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt
    make netlist-sims       9 passed, 0 failed   (scan 53 chains, four-state 17, BIST 6 items)
    make project-checks    17 passed, 0 failed   (flat timing 37 of 37, power 13 of 13,
                                                  targets 16 of 17 with the zero-motion MISS,
                                                  stricter antenna deck 179.9, 0 markers)
    make handoff           rc 0 at 04:44:20: 50 files, stand-alone constraint check 37 of 37, both bad cases caught

The release runs leave the kit's extra DRC rules out, since each level is
over 10,000 cells (590 rules); the whole runs ran them. The top's and the
lane's final DEF and netlist equal those of the working build and of the
first clone at ``0c9ff44``, and the lane's equal release 1.4's.

Figures of the top's whole run::

    setup_slack_ns=0.9573 hold_slack_ns=0.0809 power_mw=161.79 wire_length_um=3.0221e+06
    placed_cells=19468 clock_slew_ps=81.0 port_skew_ns=0.216 clock_latency_ns=2.383
    setup func/shift/mbist +0.957/+3.744/+0.957 ns; hold +0.105/+0.081/+0.105 ns
    ir: VDD 0.79 % (9.50 mV), VSS 0.73 % (8.79 mV); lane: VDD 0.08 %
    mutants (release): all 93.333 %, control 80 %; coverage: lines 98.83 %, branches 97.24 %
    worst slew: u_frame_store.gen_bank[3].u_bank.u_macro/A_DIN[36] 0.369 ns (at most 0.595)

The lane's figures are release 1.4's: setup +1.400 ns, hold +0.091 ns,
sign-off power 36.24 mW, wire 1.618 m.

Figures against release 1.4
---------------------------

The README's table "Release 1.5 against 1.4" holds both clean runs' main
figures. The figures that got worse, and their causes:

- **Top hold in shift, +0.081 ns against +0.095 ns.** The worst hold is
  the removal check of ``rst_core_n`` into
  ``u_core_reset_sync.first_stage`` in shift at the fast corner. The
  port's budget counts from ``u_clock_control.lane_clock_enable[3]``,
  whose clock arrives at 1.051 ns, while the synchronizer's flop hangs
  from another leaf of the ungated branch at 1.123 ns; the path through
  ``rebuffer1632`` and ``rebuffer6890`` takes 0.134 ns, against 0.050 ns
  of uncertainty and a removal time of 0.069 ns. In func and mbist the
  worst hold is +0.105 ns, at the point table's ``A_DIN[43]``.
- **Clock insertion and skew.** Slow insertion 2.715 ns against 2.659 ns,
  fast 1.474 ns against 1.387 ns, fast skew 0.306 ns against 0.194 ns,
  port-register skew 0.216 ns against 0.147 ns. The tree was built anew
  on the new netlist, and the gather's gated branch now ends latest, at
  ``u_frame_store.gen_bank[6].u_bank.dout[0]`` (2.715 ns, against 2.685 ns
  for the latest lane). In shift every scan flop counts as a port
  register, and the same register, at 2.599 ns against the mean of
  2.383 ns, sets the port-register figure (limit 1.2 ns in shift); in
  func it is 0.132 ns (limit 0.5 ns). The slow skew fell to 0.384 ns.
- **Full-load power, 124.142 mW against 124.004 mW** (one lane 31.9%
  against 31.8%, sign-off 161.79 mW against 161.65 mW). The clock network
  reads 28.558 mW against 28.427 mW: its buffers' internal power rose
  0.298 mW and its switching power fell 0.168 mW. Registers and logic
  changed by under 0.01 mW (``runs/power_reports.rst``).
- **Hand-off input hold in shift, +0.054 ns**, on the path of the first
  item, with ``u_top_bist.lane_bist_run[2]`` as the hand-off session's
  reference; a session on the sign-off command's parasitics and reference
  register reads +0.050 ns. Release 1.4's record gave the func figure
  only (+0.038 ns, now +0.162 ns).

The top keeps release 1.4's counts of cells and spares, its wire is 0.8%
shorter, and setup gained 0.227 ns at the top and 0.304 ns flat.

Not done
--------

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
- The 0.031 ns between the sign-off command and a session on its own
  parasitics, on the shift input hold, was not traced.

Pictures: ``doc/images/ste_top.png`` and the top's grid and IR pictures are
this run's (``make pictures``); the lane's equal release 1.4's.
``doc/images/ste_top_1_5_first_run.png`` is the top of the first clean run
at ``c1bd672``.
