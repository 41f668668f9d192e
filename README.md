# Aurichalcite-STE

Aurichalcite-STE is the speckle-tracking engine of a point-of-care
echocardiography processor. It takes ECG-gated B-mode envelope frames of
128x128 pixels on a 64-bit AXI4-Stream, tracks up to 512 points of the
myocardium from each frame to the next by SAD block matching, forward and
backward, corrects their drift once per cardiac cycle, and streams
displacement and drift records. Software sets it up over AHB-Lite. It is
built in IHP SG13G2 at 115 MHz as two levels: the matching lane `ste_lane`,
hardened once and placed four times, and the top `ste_top` with the frame
store, gather, point table, drift correction and control. The design holds
17 SRAMs.

![Top level: bank column (west) with the multiplexer gap, strip, spine with the point table, four lanes](doc/images/ste_top.png)

**Status: release 1.3 is in progress.** Its sources take ECO 1 of
release 1.2 (RESIDUAL_LIMIT at 0x034 and RESIDUAL_COUNT at 0x038 in the
control block, `doc/interface.rst`, Residual counters): `rtl/`, `tb/` and
`model/` hold the RTL and bench patches of that ECO, applied exactly, and
the ECO stage, `ste_top_eco` and `eco/` have left the main line. The six
faults of ECO 1 are `[[fault]]` entries of `ste_top`, each failing the
system bench on its own register check. The top is laid out again on
4566.24 x 2283.12 um (10.425 mm2, at most 10.5 mm2), with the point table
at the spine's west end (`runs/top_area.rst`, `doc/floorplan.rst`). Until
the release run of 1.3 is made, the figures below are those of release
1.2.

Release 1.2 is commit `5fc737f`, signed off by one clean release run:
`ste_top_eco` SIGNOFF PASS on its whole run (33 checks, with the kit's
extra DRC rules) and on `--release`, `ste_lane` SIGNOFF PASS whole and
release, the released `ste_top` SIGNOFF PASS on its whole run, and every
project check passing on the ECO's top except the zero-motion figure,
which is reported, not held (DR-1). Its `make signoff` ran on a fresh
clone of `cc7e997`, which differs from it only in the two hand-off
scripts that `5fc737f` mends, and `make handoff` ran at `5fc737f`
(`runs/signoff_release_1_2.rst`). In release 1.2 the counters were made
as an ECO on the released top's routed database, with the patches in
`eco/` applied to a copy of the sources; that machinery is in its commit
(`runs/eco_residual_counters.rst`). Release 1.2 is rebuilt from a clean
clone of `5fc737f` with `make signoff handoff`, as releases 1.0 and 1.1
are from theirs.

Release 1.1.1 is commit `e9c5e7b`, signed off at both levels with every
project check passing (`runs/signoff_release_1_1_1.rst`). Release 1.1 is
commit `7565ad3` and release 1.0 is commit `d71b073`. Each is rebuilt with
`make signoff handoff` from a clean checkout of its commit.

Release 1.1.1 repairs antennas where the figures show a problem. The
far-sink diode pass of 1.1, which put 33,290 diodes on nets that never
needed one, is gone. A stage of its own on the routed database,
`13_antenna_eco`, reads each gate's ratio under the stricter reading of
the kit's antenna deck from the level's GDS and gives a diode only to the
gates at or over 180 (`runs/antenna_ratios.rst`). Function, ports and
outlines are those of release 1.1.

The lane is signed off by a bench of its own ports (`ste_lane_tb` in
`verif/`), since it is a hardened block with its own ports, budgets and
sign-off, and at a release only the design's bench counts. With two
directed cases added in 1.1.1 it catches 93.3% of the drawn mutants by
itself (`runs/lane_mutants.rst`). The system bench still tests the lanes
where they stand: on the RTL in the top's sign-off, and on the flat final
netlist with the cycle-exact port trace (`make flat-bench`).

Release 1.1 gates the clocks of the lane's rarely loading register groups
(`runs/power_recovery.rst`), and every port moves in the same cycles with
the same values as in release 1.0 in all twelve runs of the bench
(`runs/port_trace.rst`).

## Targets and results

Figures are release 1.2's, from its clean run (`make signoff` on a fresh
clone of `cc7e997`, `runs/signoff_release_1_2.rst`): the sign-off
command's whole runs of the lane, the released top and the ECO's top, the
release runs of the lane and the ECO's top, and the project's checks on
the ECO's top with the released lanes. "Top" is the ECO's top.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | >= 0 at 8.695 ns | lane +1.46 ns, top +0.71 ns, flat +0.784 ns | signoff `slack`, `make flat-timing` |
| Hold, fast corner, every mode | >= 0 | lane +0.09 ns, top +0.10 ns, flat +0.051 ns | signoff `slack`, `make flat-timing` |
| Insertion delay, clk_core port to any flop or macro pin | 5.1 ns | 2.784 ns | `make flat-timing` |
| Skew within clk_core across both levels | 0.7 ns | 0.573 ns | `make flat-timing` |
| Full-load standard-cell power, 10% below 1.0 | 133.5 mW | 122.9 mW | `make power-ratio` |
| Throughput, point_cycles x lane_pes | 37,000 | 696.1 x 51 = 35,501 | bench `workload`, signoff `goals` |
| Full point table, 512 points | 37,000 | 698.6 x 51 = 35,629; with the fill 710.8 x 51 = 36,251 | `make throughput-run` |
| Zero-motion figure, reported beside it | 37,000 | 726.7 x 51 = 37,062 (miss, DR-1) | bench `zero` |
| Ports cycle for cycle as release 1.0 | all twelve runs | 12 of 12 match, by the release bench on the released RTL and on the ECO's flat final netlist | `make port-trace`, `make flat-bench` |
| Idle standard-cell power / full load | 15% | 2.69 / 122.9 mW = 2.2% | `make power-ratio` |
| One lane tracking / full load | 40% | 39.2 / 122.9 mW = 31.9% | `make power-ratio` |
| Power runs under 50,000 cycles | each | idle 20,386, partial 39,068, full 45,232; lane full run 45,304 | `make power-ratio`, lane bench `full` |
| Static IR drop, top, six TopMetal2 taps | 1.0% | 0.80% | signoff `ir` |
| Static IR drop, lane, from its pins | 0.6% | 0.03% | signoff `ir` |
| IR drop at 1.25 x full load, both levels added | 2% | 1.04% (sign-off), 1.57% (own maps) | signoff `ir`, `make power-ratio` |
| Stricter antenna deck, worst cumulative ratio | 180 | 179.1 on the merged top (177.0 in the lane), 0 markers | `13_antenna_eco`, `make antenna-strict` |
| Memory BIST, all 17 macros, final netlists | pass | BIST_RESULT 0 | `make bist-sim` |
| Lane outline | 1.5:1, 53% | 1440.96 x 960.12 um, 52.9% with every diode counted | signoff `placement`, `make check-targets` |
| Top outline | 2:1 | 4754.88 x 2377.62 um | signoff `goals`, `make check-targets` |
| Channels between lanes | <= 25 um | 24.96 um | `make check-targets` |
| Scan chains | about 600 flops at most | lane 567, top 391, hclk chain 93 | `make scan-sim` |
| Coverage (lines, branches) | 90%, 90% | lane 99.5%, 97.7% by its own bench; top 98.9%, 97.2% | signoff `coverage` |
| Mutants (all, control) | 85%, 70% at a release | lane 93.3%, 100% by its own bench; top 93.3%, 80% | signoff `mutants` |
| DRC (with the extra rules), LVS | clean | clean at both levels | signoff `drc`, `lvs` |

The IR figure at the specification's load adds the two levels' worst
drops and scales them to 1.25 times full load: sign-off's top 0.80% and
lane 0.03% give 1.04%. The project's own maps give 12.90 mV on the top's
VDD and 2.13 mV in the lane, 18.8 mV at 1.25 times, so 1.57%
(`runs/power_reports.rst`). Both lie under the 2% a rail of the
requirements.

Placed cells: lane 27,333 (22,906 after synthesis), the ECO's top 18,979
of its own (18,681 in release 1.1.1), 128,311 in all against the plan's
estimate of 82,000. Of these, 1,014 are antenna diodes: 91 at the lane's
inputs and 15 from its antenna stage in each lane, and 521 at the top's
inputs and lane outputs, 68 from the released top's antenna stage and one
from the ECO's. The floorplan note explains the sizing.

## Release 1.2 against 1.1.1

The 1.1.1 column is the clean run of release 1.1.1. The 1.2 column is the
clean run of release 1.2: the ECO's top with the released lane.

| Figure | Release 1.1.1 (`e9c5e7b`) | Release 1.2 (ECO 1) |
|---|---|---|
| Top cells added, removed, resized, moved (sign-off's frozen figures) | | 550, 252, 0, 0 (goals: at most 1,038 added, 0 moved) |
| Nets routed again (sign-off's figure) | | 1,353 (915 by the ECO stage itself) |
| Placed cells (top, in all) | 18,681, 128,013 | 18,979, 128,311 |
| Top scan chains (longest clk_core, hclk) | 366, 93 | 391 (chain 3 with the 25 new flops), 93 |
| Worst setup, top sign-off (func, shift, mbist) | +0.730, +3.163, +0.730 ns | +0.706, +1.326, +0.706 ns |
| Worst hold, top sign-off (func, shift, mbist) | +0.099, +0.099, +0.099 ns | +0.101, +0.101, +0.101 ns |
| Flat setup, hold (every mode) | +0.792, +0.051 ns | +0.784, +0.051 ns |
| Insertion delay, skew (slow corner) | 2.784, 0.590 ns | 2.784, 0.573 ns |
| Stricter antenna deck, worst ratio (merged top) | 179.1 | 179.1, 0 markers (one diode added by the ECO's antenna stage) |
| Standard cells at full load, idle, one lane | 122.8 mW, 2.1%, 31.8% | 122.9 mW, 2.2%, 31.9% |
| Own IR map, top VDD at full load | 1.07% | 1.07% |
| Netlist simulations, project checks | 8 of 8, 13 of 13 | 9 of 9 (one new bad case), 13 of 13 |
| Sign-off | PASS at both levels, release PASS at both | `ste_top_eco` whole and release PASS (33, extra DRC rules in the whole run), lane whole and release PASS (30), released `ste_top` whole PASS (31) |

## Release 1.1.1 against 1.1

Both columns are clean runs on this machine. That of 1.1.1 was made at
`137e726`, which differs from its release commit only in the sign-off
record.

| Figure | Release 1.1 (`7565ad3`) | Release 1.1.1 (`e9c5e7b`) |
|---|---|---|
| Antenna diodes (each lane, top) | 6,023, 9,198 | 106 (91 + 15), 589 (521 + 68) |
| Placed cells (each lane, top, in all) | 34,425, 28,549, 166,249 | 27,333, 18,681, 128,013 |
| Lane utilization (target 53% within 1) | 56.0% | 52.9% |
| Worst setup, sign-off (lane, top) | +1.23, +0.39 ns | +1.46, +0.73 ns |
| Worst hold, sign-off (lane, top) | +0.09, +0.13 ns | +0.09, +0.10 ns |
| Flat setup, hold | -0.015, +0.038 ns | +0.792, +0.051 ns |
| Insertion delay, skew (slow corner) | 2.781, 0.686 ns | 2.784, 0.590 ns |
| Stricter antenna deck, worst ratio (merged top) | 194.7 | 179.1 |
| Standard cells at full load | 124.3 mW | 122.8 mW |
| Lane mutants by its own bench | 90.0% | 93.3% |
| Sign-off | PASS at both, release PASS at both; 3 project checks miss | PASS at both, release PASS at both; every project check passes |

Releases 1.0 (`d71b073`) and 1.1 (`7565ad3`) are rebuilt with `git
checkout` of their commit and `make signoff handoff` in a clean checkout.

## Pictures

Floorplan pictures are drawn by `make pictures` from the routed layouts
of the run above: SRAMs and lanes outlined and named, cell density shaded.
The grid and the static drop at full load have pictures of their own.

| Picture | Shows |
|---|---|
| `doc/images/ste_top.png` | Top floorplan |
| `doc/images/ste_lane.png` | Lane floorplan |
| `doc/images/ste_top_grid.png` | Top TopMetal1 and TopMetal2 straps and the six taps a rail |
| `doc/images/ir_ste_{top,lane}_{VDD,VSS}.png` | Static drop at full load, worst node marked |

## RTL freeze

Release 1.0's RTL was frozen at commit `4155629`. Release 1.1 changes the
lane's RTL for its register clock gates (commits `73c987a` and `fdf84a8`)
and for two BIST faults that the lane bench found (`281c6a1`: a stale
`bist_done` cycle at a second BIST start, and an assertion that fired
after a reset with the clock stopped); its outlines follow the new cell
area. Release 1.1.1 changes only a comment of the lane's scheduler, which
stated the order of the backward rows wrongly (`c744704`). Outlines of
release 1.0:

| Level | Die (um) | Area (um2) |
|---|---|---|
| ste_lane | 1474.56 x 982.80 | 1,449,198 |
| ste_top | 4808.16 x 2404.08 | 11,559,201 |

## What is open

- **Release 1.2's `make signoff` ran one commit before the release
  commit.** `make handoff` at `cc7e997` timed the top's hand-off
  constraints on the released top's parasitics under the ECO's netlist;
  `5fc737f` mends the two hand-off scripts and `make handoff` was made
  again there, but `make signoff` was not run again at `5fc737f`. No
  sign-off run or project check reads the two scripts, and the stage
  targets rebuilt nothing there.
- The top's hand-off constraints read a worst hold of +0.041 ns at the fast
  corner in the hand-off's own session, where the sign-off command reads
  +0.101 ns. The hand-off's worst path is an input budget,
  `s_axis_frame_tdata[52]` to `u_frame_writer.beat_data[52]`, whose -min
  delay counts from the reference register's early arrival (1.07 ns) while
  the capturing flop's clock arrives 0.28 ns later on the frame writer's
  gated branch. How the sign-off command times that budget was not traced.
- ECO 1's patched bench: the mutant draw put no mutant in the new register
  logic, so the six faults of `ste_top_eco` stand for it. The bench assumes
  that a result's record leaves within 32 cycles of its take, which the
  specification does not bound, and with the seeds in use the records next
  to the L write and the CLEAR_COUNTERS at a pair's last result had residual
  0, so the either-way rule of review case E-5 was not exercised there.
- ECO 1's new clock leaves hang from branches up to 409 um away, the
  nearest with a free load. Flat skew stays 0.573 ns against 0.7 ns.

- **Skew margin.** Flat skew at the slow corner is 0.590 ns against
  0.7 ns (0.522 ns in 1.0). It is set by the top's own tree: its earliest
  register (`u_sequencer.queue_rwave[1]`, 2.194 ns) is 0.59 ns ahead of
  the lanes' latest, while the lanes and their memories span 0.14 ns.
  Recovering it needs a change to the top's tree and is not in this
  release (`runs/signoff_release_1_1_1.rst`).
- The lane draw's two survivors, an engine stepping in rounds where it
  has no row and a column mask bit stuck at 1, change no lane output
  (`runs/lane_mutants.rst`). The lane monitor, part of the locked bench,
  sees a reset only at an edge of the lane's clock, and `ste_gate_check`
  reports a gated clock that did not run after a reset applied and
  released with the clock stopped; the lane bench orders its runs around
  both, and neither is mended.
- The top's release run passes with 28 of 30 over all modules and 16 of
  20 control mutants. Its six survivors change no port in any of the
  twelve runs (`runs/port_trace.rst`); among them are a staged-row gate
  enable stuck open and a gate's clock pin inverted. The gate assertions
  (`ste_gate_check`) would see both but do not count, since the sign-off
  command simulates mutants on the RTL without its assertions.
- The top's mutant figure depends on machine speed: one mutant is proved
  equivalent within a CPU-time limit here and may not be on a slower
  machine (`runs/top_mutants.rst`).
- The zero-motion pair takes 726.7 cycles a point against 725.5 (design
  review DR-1). Its 34 rows of 256 / 3 cycles take 2901 cycles a lane
  against 2902, and the wait for each forward minimum adds about 6, so a
  lane takes 2907 cycles a point. The workload meets the target.
- The placed design has 128,013 cells in release 1.1.1 (166,249 in
  1.1 and 143,956 in 1.0), against the plan's 82,000, at the lowest
  `LANE_ENGINES` setting.
- In the first build of the antenna stage a select gate inside a
  frame-store memory read 180.8 on the merged top, where the memory's own
  layout reads at most 122.0 and the gate lies on a net of the memory's
  control block with no pin. The release run shows no such gate over 180,
  but how the merged top joins it to the top's wiring is not understood
  (`runs/antenna_ratios.rst`).

## Building

The project needs these installed tools: `signoff` (the sign-off command),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, and the IHP
SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a cache folder. The
test command, which CI runs through `.ci/run`, is `make ci`. A release
is rebuilt with `make signoff handoff` from a clean checkout of its
commit; chip integration is described in `doc/integration.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, model tests, bench, coverage and mutants at both levels, the lane's flow through global placement, its equivalence proof, early sign-off on both levels, floorplan checks, and the IR tap, port-trace and antenna checks on their bad inputs |
| `make place-lane`, `make place-top` | Synthesis to detailed placement |
| `make gds-lane views-lane gds-top views-top` | Routing, GDS and the views the top is built on |
| `make signoff` | Both levels from a clean checkout, the sign-off command on each (whole runs, then the release runs), the project's own checks and the pictures |
| `make signoff-lane`, `make signoff-top` | The sign-off command on one level |
| `make netlist-sims project-checks` | The project's own checks: scan shift, four-state reset, memory BIST, the system bench on the flat final netlist, flat timing, power ratios and IR maps, targets, the 512-point run, IR taps, the port trace, the stricter antenna deck |
| `make port-trace`, `make port-trace-expected` | The bench's twelve runs against the expected port traces, or the traces written anew from the RTL |
| `make handoff` | Hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, stand-alone SDC for each mode and corner, power reports, IR maps), the stand-alone SDC check and its two bad cases |
| `make pictures` | The pictures in `doc/images/` |

## Flow stages

Each level runs the same stages, one script of `flow/` each, and saves a
database, DEF and netlist after each under `build/flow/LEVEL/`. A stage is
redone when the content of its inputs changes.

| Stage | Script | What it does |
|---|---|---|
| `1_synth` | `tools/synth.tcl` | Synthesis at the slow corner, registers kept by name |
| `2_floorplan` | `floorplan_lane.tcl`, `floorplan_top.tcl` | Outline, macros, pins, tracks, keep-outs |
| `3_scan_swap` | `scan_swap.tcl` | Flops swapped for their scan twins |
| `4_grid` | `grid_lane.tcl`, `grid_top.tcl` | Power grid and taps |
| `5_global_place`, `6_scan_stitch`, `7_detail_place` | | Placement, scan chains stitched by location |
| `9_clock_tree` | `clock_tree.tcl` | Clock tree, timing repair against the views' latencies |
| `10_global_route` | `global_route.tcl` | Boundary diodes, global route, repair, the flow's antenna repair |
| `11_detail_route` | `detail_route.tcl` | Detailed route, routed repair of limits and hold |
| `12_fill` | `fill.tcl` | Fill cells |
| `13_antenna_eco` | `antenna_eco.tcl` | The stricter antenna deck on the level's GDS, a diode beside each gate at or over 180, an incremental route of the touched nets, and the deck again, up to three rounds |
| `final` | `final.tcl` | Extraction and final reports |
| `final.gds` | `gds_merge.py` | GDS merged with the cells, SRAMs and, at the top, the lanes |

No repair or hold fix follows the antenna stage. Its report
(`13_antenna_eco.rpt`) lists each diode with its gate, pin, net, the
layers on which the net reaches the diode and the gate, and the gate's
ratio before and after.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, constraints, integration notes, design review |
| `rtl/`, `tb/`, `model/` | RTL, benches, Python reference model (release 1.1.1 with ECO 1 of release 1.2, frozen) |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | Layout stages, tool layer |
| `verif/` | The lane's bench, and additions beside the locked system bench: the port trace, the load monitor |
| `scripts/`, `tests/` | Own checks, hand-off scripts, their bad inputs |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `runs/` | Table of runs and records |
