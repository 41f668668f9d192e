Release 1.1, clean make signoff
===============================

The release run was made from a fresh clone of commit ``3f9f394`` with an
empty ``build/``, in a folder with no lock beside it (so the lock check
reads N/A): ``make signoff`` (both levels from synthesis to GDS and views,
the sign-off command's whole run on each, the netlist simulations, the
project checks and the pictures), then ``make handoff``. The two
``signoff run --release`` runs started beside it once the top's GDS and
views were built, each with its own ``--out``. The sign-off command's
record check compares each level's figures with ``runs/signoff.csv`` and
passed at both (lane 24 of 24 items, top 26 of 26).

A first clean run of the same flow at ``29e4dc4`` gave the same verdicts
and, in both levels' reports, the same figures except the simulation
time, but its ``make port-trace-bad`` passed on its bad input: the
project's port-trace runs did not start at the bench's top and compared
nothing. ``3f9f394`` fixes that script, which no flow stage reads, and
this record is of its run.

Wall time on this machine: 4,229 s (70 min) for ``make signoff``, with the
two release runs beside it for part of that time (1,269 s for the lane
and 1,483 s for the top), and 448 s for ``make handoff``. The
top's DRC with the kit's extra rules took 2,533 s of its run.

Verdicts
--------

::

  SIGNOFF PASS ste_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS ste_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

  release runs:
  SIGNOFF FAIL ste_lane (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS ste_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lane's release run fails only its mutant bar, which at a release
counts the design's own bench alone::

  FAIL  mutants      1 of 2 items passed, 1266 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (8 others proved equivalent)
          note: survivor 1 (all): rtl/ste_lane.sv:518: win_work[6] stuck at 1 (Yosys's $aldff, pin Q, bit 6 of 7)
          note: survivor 4 (all): rtl/ste_sram_256x64.sv:69: g_buffer[0].u_sram.compare_pipe is never reset
          note: survivor 11 (all): rtl/ste_lane.sv:424: u_schedule.step_active[1] stuck at 1 in 'round_active && step_active[engine]', in the logic of g_engine[1].u_engine.step_valid
          note: survivor 31 (all): rtl/ste_lane.sv:475: res_pair is never reset
          note: survivor 37 (all): rtl/ste_lane_merge.sv:152: u_merge.column_high[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 5)

Why these survive is in the port trace record. The top's release run
caught 28 of 30 mutants over all modules and 16 of 20 in control logic,
against 85% and 70%.

Checks of each level
--------------------

The sign-off command's check lines from the ``make signoff`` run, in the
order it printed them (checks run side by side):

::

  ste_lane
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    6 of 6 items passed, 14 s
  PASS  placement    3 of 3 items passed, 24 s
  PASS  crossings    4 of 4 items passed, 46 s
  PASS  equiv        6 of 6 items passed, 88 s
  PASS  rtl          6 of 6 items passed, 98 s
  PASS  grid         7 of 7 items passed, 140 s
  PASS  bench        15 of 15 items passed, 144 s
  PASS  antenna      1 of 1 items passed, 173 s
  PASS  parasitics   3 of 3 items passed, 181 s
  PASS  electrical   28 of 28 items passed, 182 s
  PASS  corners      15 of 15 items passed, 182 s
  PASS  slack        63 of 63 items passed, 182 s
  PASS  coverage     3 of 3 items passed, 217 s
  PASS  macros       7 of 7 items passed, 244 s
  PASS  constrained  26 of 26 items passed, 292 s
  PASS  clocks       15 of 15 items passed, 292 s
  PASS  exceptions   3 of 3 items passed, 292 s
  PASS  sdc          29 of 29 items passed, 292 s
  PASS  lvs          10 of 10 items passed, 298 s
  PASS  routing      6 of 6 items passed, 332 s
  PASS  power        3 of 3 items passed, 459 s
  PASS  ir           2 of 2 items passed, 512 s
  PASS  gatesim      24 of 24 items passed, 589 s
  PASS  drc          3 of 3 items passed, 1002 s
  PASS  mutants      2 of 2 items passed, 1020 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       24 of 24 items passed, 0 s

  ste_top
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  structure    7 of 7 items passed, 13 s
  PASS  crossings    9 of 9 items passed, 41 s
  PASS  equiv        6 of 6 items passed, 53 s
  PASS  grid         7 of 7 items passed, 141 s
  PASS  antenna      1 of 1 items passed, 188 s
  PASS  placement    3 of 3 items passed, 188 s
  PASS  parasitics   3 of 3 items passed, 193 s
  PASS  electrical   28 of 28 items passed, 194 s
  PASS  slack        72 of 72 items passed, 196 s
  PASS  corners      15 of 15 items passed, 199 s
  PASS  bench        16 of 16 items passed, 282 s
  PASS  clocks       24 of 24 items passed, 300 s
  PASS  constrained  26 of 26 items passed, 300 s
  PASS  exceptions   3 of 3 items passed, 300 s
  PASS  sdc          33 of 33 items passed, 304 s
  PASS  coverage     3 of 3 items passed, 306 s
  PASS  macros       11 of 11 items passed, 320 s
  PASS  power        4 of 4 items passed, 447 s
  PASS  gatesim      24 of 24 items passed, 472 s
  PASS  routing      6 of 6 items passed, 490 s
  PASS  rtl          7 of 7 items passed, 544 s
  PASS  ir           2 of 2 items passed, 567 s
  PASS  lvs          11 of 11 items passed, 805 s
  PASS  mutants      2 of 2 items passed, 1060 s
  PASS  drc          3 of 3 items passed, 2533 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       26 of 26 items passed, 0 s

The top's ``drc`` ran the kit's main and extra rules, with the lanes and
the kit's SRAMs as black boxes; the lane's ran both with its window
buffers as black boxes. Density was not checked at either level.

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, with 5% OCV, from the
sign-off command's timing reports of each mode (``scripts/worst_paths.py``
on each level's ``timing`` folder):

::

  ste_lane func  setup slow +1.312  win_data[13] -> win_data_q[13]$_DFF_P_  [clk_core]
  ste_lane func  hold  fast +0.086  g_kernel[0].u_kernel.current_row[191]$_DFFE_PP_ -> g_kernel[0].u_kernel.next_row[191]$_DFF_P_  [clk_core]
  ste_lane shift setup slow +21.225  g_engine[1].u_engine.search_row[93]$_DFF_P_ -> scan_out[5]  [clk_core]
  ste_lane shift hold  fast +0.079  scan_in[2] -> g_engine[2].u_engine.u_tree.result_sad[3]$_DFF_P_  [clk_core]
  ste_lane mbist setup slow +1.312  win_data[13] -> win_data_q[13]$_DFF_P_  [clk_core]
  ste_lane mbist hold  fast +0.086  g_kernel[0].u_kernel.current_row[191]$_DFFE_PP_ -> g_kernel[0].u_kernel.next_row[191]$_DFF_P_  [clk_core]
  ste_top  func  setup slow +1.035  u_point_table.u_table.u_macro -> u_point_table.u_table.dout[19]$_DFF_PP0_  [clk_core]
  ste_top  func  hold  fast +0.121  u_point_table.macro_address[4]$_DFFE_PP0P_ -> u_point_table.u_table.u_macro  [clk_core]
  ste_top  shift setup slow +2.872  u_ahb_slave.request_address[9]$_DFFE_PP_ -> u_control.staged_count[8]$_DFFE_PP0P_  [path]
  ste_top  shift hold  fast +0.121  u_point_table.macro_address[4]$_DFFE_PP0P_ -> u_point_table.u_table.u_macro  [clk_core]
  ste_top  mbist setup slow +1.035  u_point_table.u_table.u_macro -> u_point_table.u_table.dout[19]$_DFF_PP0_  [clk_core]
  ste_top  mbist hold  fast +0.121  u_point_table.macro_address[4]$_DFFE_PP0P_ -> u_point_table.u_table.u_macro  [clk_core]

- The lane's worst setup path is a window data input into its register,
  against the lane's input budget. Its worst functional hold path runs
  between two kernel row registers, the second now behind a register
  gate; in shift, from a scan input port into the first flop of a chain.
- The top's worst setup path is the point table's read into its output
  register, and its worst hold path the table's address register into
  the macro, as at release 1.0. Shift mode times scan paths at 40 ns.

Project checks
--------------

Each check also ran once on its bad inputs and failed on each, as it must
(``*-bad`` targets in the same run).

=================== ===================================================================
Check               Result
=================== ===================================================================
scan-sim            53 passed: every chain of both netlists, 727 shift cycles
xprop-sim           15 passed: no unknown output after either reset
bist-sim            6 passed: BIST_RESULT 0 on all 17 macros
flat-timing         37 of 37: setup +1.014, hold +0.070 ns, insertion 2.687 ns, skew
                    0.572 ns (slow corner), 1.460 and 0.354 ns (fast)
power-ratio         13 of 13: full load 122.409 mW, idle 2.456 mW (2.0%), one lane
                    38.799 mW (31.7%); own IR maps top 0.83%, lane 0.28%
check-targets       15 of 16 met, 1 missed: the zero-motion figure (726.7 x 51 =
                    37,062, design review DR-1), which the target check reports
                    beside the workload figure
throughput-run      512 records equal; 698.6 x 51 = 35,629 and 710.8 x 51 = 36,251
check-ir-taps       the top's IR sources equal the grid stage's taps (before
                    ``signoff-top``)
port-trace          12 of 12 runs match the expected port traces
handoff-sdc-check   37 of 37: each stand-alone SDC alone gives the project's slacks
=================== ===================================================================

Hand-off
--------

``make handoff`` wrote 50 files under ``build/handoff`` and rewrote the
generated ``runs/power_reports.rst`` from that build, now committed with
release 1.1's figures. The pictures in ``doc/images`` are this run's.

CI
--

``.ci/run`` on a fresh clone of ``a1fe479`` (this record's first commit,
with the release commit's design and flow), with an empty HOME, on this
machine: 13 steps passed, 0 failed, in 7 min 44 s. It now includes the IR
tap and port-trace checks on their bad inputs.
