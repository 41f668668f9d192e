Release 1.0, clean make signoff
===============================

The release run was made from a fresh clone of commit ``d71b073`` with an
empty ``build/``: ``make signoff`` (both levels from synthesis to GDS and
views, the sign-off command's whole run on each, the netlist simulations,
the project checks and the pictures), then ``make handoff`` and
``signoff run --release`` on each level. The sign-off command's record
check compares each level's figures with ``runs/signoff.csv`` and passed
at both (lane 24 of 24 items, top 26 of 26).

Wall time: 2,163 s (36 min) for ``make signoff`` (lane flow and sign-off, top flow and
sign-off, checks), 490 s for ``make handoff``, and 643 s (lane) and 839 s (top) for the two
release runs beside it.

Verdicts
--------

::

  SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, rebuilt, faults

Checks of each level
--------------------

The sign-off command's check lines from the ``make signoff`` run above, in
the order it printed them (checks run side by side):

::

  ste_lane
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    6 of 6 items passed, 18 s
  PASS  placement    3 of 3 items passed, 22 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  crossings    4 of 4 items passed, 47 s
  PASS  antenna      1 of 1 items passed, 93 s
  PASS  equiv        6 of 6 items passed, 166 s
  PASS  parasitics   3 of 3 items passed, 175 s
  PASS  electrical   28 of 28 items passed, 176 s
  PASS  corners      15 of 15 items passed, 176 s
  PASS  slack        63 of 63 items passed, 176 s
  PASS  routing      6 of 6 items passed, 198 s
  PASS  bench        15 of 15 items passed, 226 s
  PASS  macros       7 of 7 items passed, 270 s
  PASS  constrained  26 of 26 items passed, 310 s
  PASS  exceptions   3 of 3 items passed, 310 s
  PASS  clocks       15 of 15 items passed, 310 s
  PASS  sdc          29 of 29 items passed, 311 s
  PASS  lvs          10 of 10 items passed, 312 s
  PASS  rtl          6 of 6 items passed, 313 s
  PASS  coverage     3 of 3 items passed, 314 s
  PASS  power        3 of 3 items passed, 586 s
  PASS  gatesim      24 of 24 items passed, 612 s
  PASS  ir           2 of 2 items passed, 629 s
  PASS  mutants      2 of 2 items passed, 792 s
  PASS  drc          3 of 3 items passed, 995 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       24 of 24 items passed, 0 s

  ste_top
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  structure    7 of 7 items passed, 9 s
  PASS  crossings    9 of 9 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 32 s
  PASS  antenna      1 of 1 items passed, 63 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  parasitics   3 of 3 items passed, 88 s
  PASS  electrical   28 of 28 items passed, 89 s
  PASS  slack        72 of 72 items passed, 90 s
  PASS  placement    3 of 3 items passed, 90 s
  PASS  corners      15 of 15 items passed, 91 s
  PASS  clocks       24 of 24 items passed, 148 s
  PASS  constrained  26 of 26 items passed, 148 s
  PASS  exceptions   3 of 3 items passed, 148 s
  PASS  sdc          33 of 33 items passed, 149 s
  PASS  bench        16 of 16 items passed, 185 s
  PASS  macros       11 of 11 items passed, 213 s
  PASS  coverage     3 of 3 items passed, 228 s
  PASS  gatesim      24 of 24 items passed, 307 s
  PASS  power        4 of 4 items passed, 312 s
  PASS  rtl          7 of 7 items passed, 365 s
  PASS  routing      6 of 6 items passed, 367 s
  PASS  ir           2 of 2 items passed, 386 s
  PASS  drc          3 of 3 items passed, 574 s
  PASS  lvs          11 of 11 items passed, 590 s
  PASS  mutants      2 of 2 items passed, 698 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       26 of 26 items passed, 0 s

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, with 5% OCV, from the
sign-off command's timing reports of each mode:

::

  ste_lane func  setup slow +1.209  bist_done$_DFF_PN0_ -> bist_done  [clk_core]
  ste_lane func  hold  fast +0.108  u_bist.phase[0]$_DFFE_PN0P_ -> g_buffer[1].u_sram.u_macro  [clk_core]
  ste_lane shift setup slow +21.945  win_data_q[32]$_DFF_P_ -> scan_out[1]  [clk_core]
  ste_lane shift hold  fast +0.108  u_bist.phase[0]$_DFFE_PN0P_ -> g_buffer[1].u_sram.u_macro  [clk_core]
  ste_lane mbist setup slow +1.209  bist_done$_DFF_PN0_ -> bist_done  [clk_core]
  ste_lane mbist hold  fast +0.108  u_bist.phase[0]$_DFFE_PN0P_ -> g_buffer[1].u_sram.u_macro  [clk_core]
  ste_top  func  setup slow +0.688  u_point_table.u_table.u_macro -> u_point_table.u_table.dout[16]$_DFF_PP0_  [clk_core]
  ste_top  func  hold  fast +0.118  u_point_table.macro_address[8]$_DFFE_PP0P_ -> u_point_table.u_table.u_macro  [clk_core]
  ste_top  shift setup slow +2.950  u_ahb_slave.request_address[8]$_DFFE_PP_ -> u_control.staged_count[2]$_DFFE_PP0P_  [path]
  ste_top  shift hold  fast +0.118  u_point_table.macro_address[8]$_DFFE_PP0P_ -> u_point_table.u_table.u_macro  [clk_core]
  ste_top  mbist setup slow +0.688  u_point_table.u_table.u_macro -> u_point_table.u_table.dout[16]$_DFF_PP0_  [clk_core]
  ste_top  mbist hold  fast +0.118  u_point_table.macro_address[8]$_DFFE_PP0P_ -> u_point_table.u_table.u_macro  [clk_core]

- The lane's worst setup path is its BIST done flag to its port, against
  the lane's output budget. Its worst hold path runs from the BIST
  sequencer into a window buffer's BIST pins.
- The top's worst setup path is the point table's read into its output
  register, whose register the placer leaves beside the table, and its
  worst hold path the table's address register into the macro. Shift mode
  times scan paths at 40 ns.

Project checks
--------------

Each check also ran once on its bad inputs and failed on each, as it must
(``*-bad`` targets in the same run).

=================== ===================================================================
Check               Result
=================== ===================================================================
Scan shift          53 passed, 0 failed: every chain of both final netlists flushed at
                    40 ns, 727 shift cycles
Four-state reset    15 passed, 0 failed: every output known after each reset, lane and
                    top with lanes
Memory BIST         6 passed, 0 failed: BIST_RESULT 0x00000, all 17 macros, 85 AHB
                    transfers on the top with lanes
Flat timing         37 of 37 met: setup +0.724 ns (slow), hold +0.104 ns (fast),
                    insertion 2.526 ns slow and 1.379 ns fast against 5.1 ns, skew
                    0.522 ns against 0.7 ns
Power ratios, IR    13 of 13 met: idle 2.366 / 148.330 mW = 1.6% against 15%, one lane
                    45.217 / 148.330 mW = 30.5% against 40%; runs of 20,386, 39,068 and
                    45,232 cycles; own maps top 0.93% / 0.90%, lane 0.19% / 0.16%
Targets             15 of 16 met, 1 missed: zero_motion 726.7 x 51 = 37,062 against
                    37,000 (design review DR-1)
Throughput, 512     698.6 x 51 = 35,629 at steady state, 710.8 x 51 = 36,251 with the
points              fill, against 37,000; 512 records, 0 differ
Project checks      8 passed, 0 failed
=================== ===================================================================

The sign-off command's own IR check read 0.96% (VDD) and 0.91% (VSS) at
the top from its six taps a rail and 0.03% at the lane from its pins.

Release runs
------------

``make handoff`` built every view of both levels (GDS, LEF, Liberty and
SPEF at the slow, typical and fast corners, final and pre-scan netlists,
an SDC for each mode and corner, pin maps, the three power reports and the
IR maps) and its constraint check met 37 of 37 items: each stand-alone SDC
reads no other file and gives the slack of the project's constraints at
every port. The power record (``runs/power_reports.rst``) is the one that
run wrote.

``signoff run --release`` on each level, with its own ``--out``:

::

  SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, rebuilt, faults

A release counts only the design's own bench, not the lane's extra bench.
The lane's mutant draw then reads 86.7% (26 of 30, bar 85%) and 100% of
control mutants (bar 70%); its survivors are ``win_work[6]`` stuck at 1,
``step_active[1]`` stuck at 1, bit 3 of ``ROWS - forward_next[young]``
stuck at 0, and ``res_pair`` never reset. With the lane's own bench the
draw reads 93.3% and only the second and third survive (``runs/lane_mutants.rst``).
The top's draw reads 90% and 85% in both runs. Coverage is the same in the
release runs as in the whole runs above. At a release of over 10,000 cells
the sign-off command leaves out the kit's extra DRC rules at the lane too.

Notes
-----

- At the top the kit's extra DRC rules were not run
  (``decks.extra_rules = false``, which the sign-off command allows over
  10,000 cells); the lane's DRC ran them. Density was not checked at
  either level, and the SRAMs and, at the top, the lane are checked as
  black boxes (the lane passed on its own), as the sign-off notes say.
- Glitch power is left out: activity comes from runs without cell delays.
- The SPEF of each corner in the hand-off is one extraction; sign-off
  scales wire capacitance by 1.12 and 0.88 at the slow and fast corners.
