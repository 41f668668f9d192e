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

**Status: release 1.1 is signed off at both levels, and its release run
passes at the top but not at the lane.** Release 1.1 is commit `3f9f394`;
later commits change only documents and records.
One `make signoff` from a clean checkout rebuilt both levels to GDS and
gave SIGNOFF PASS at both, the top with the kit's extra DRC rules, in the
func, shift and mbist modes at the slow, typical and fast corners; every
project check passed, and `make handoff` wrote the hand-off views
(`runs/signoff_release_1_1.rst`). `signoff run --release` passes at the
top and fails at the lane on one bar only: the lane's mutant draw reads
83.3% by the design's own bench against 85% (What is open). Release 1.0
is commit `d71b073`, signed off and released at both levels
(`runs/signoff_release.rst`).

Release 1.1 gates the clocks of the lane's rarely loading register groups
(`runs/power_recovery.rst`): full-load standard-cell power is 122.4 mW
against 148.3 mW in release 1.0 and the target of 133.5 mW, and every port
moves in the same cycles with the same values as in release 1.0 in all
twelve runs of the bench (`runs/port_trace.rst`).

## Targets and results

Figures are from the clean run of release 1.1 at commit `3f9f394`
(`runs/signoff_release_1_1.rst`): the sign-off command's whole runs and
release runs at both levels, and the project's checks.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | >= 0 at 8.695 ns | lane +1.31 ns, top +1.04 ns, flat +1.01 ns | signoff `slack`, `make flat-timing` |
| Hold, fast corner, every mode | >= 0 | lane +0.08 ns, top +0.12 ns, flat +0.07 ns | signoff `slack`, `make flat-timing` |
| Insertion delay, clk_core port to any flop or macro pin | 5.1 ns | 2.69 ns | `make flat-timing` |
| Skew within clk_core across both levels | 0.7 ns | 0.57 ns | `make flat-timing` |
| Full-load standard-cell power, 10% below 1.0 | 133.5 mW | 122.4 mW | `make power-ratio` |
| Throughput, point_cycles x lane_pes | 37,000 | 696.1 x 51 = 35,501 | bench `workload`, signoff `goals` |
| Full point table, 512 points | 37,000 | 698.6 x 51 = 35,629; with the fill 710.8 x 51 = 36,251 | `make throughput-run` |
| Zero-motion figure, reported beside it | 37,000 | 726.7 x 51 = 37,062 (miss, DR-1) | bench `zero` |
| Ports cycle for cycle as release 1.0 | all twelve runs | 12 of 12 match | `make port-trace`, signoff `bench` |
| Idle standard-cell power / full load | 15% | 2.46 / 122.4 mW = 2.0% | `make power-ratio` |
| One lane tracking / full load | 40% | 38.8 / 122.4 mW = 31.7% | `make power-ratio` |
| Power runs under 50,000 cycles | each | idle 20,386, partial 39,068, full 45,232 | `make power-ratio` |
| Static IR drop, top, six TopMetal2 taps | 1.0% | 0.79% | signoff `ir` |
| Static IR drop, lane, from its pins | 0.6% | 0.03% | signoff `ir` |
| IR drop at 1.25 x full load, both levels added | 2% | 1.03% (sign-off), 1.38% (own maps) | signoff `ir`, `make power-ratio` |
| Memory BIST, all 17 macros, final netlists | pass | BIST_RESULT 0 | `make bist-sim` |
| Lane outline | 1.5:1, 53% | 1440.96 x 960.12 um, 53.1% | signoff `placement`, `make check-targets` |
| Top outline | 2:1 | 4754.88 x 2377.62 um | signoff `goals`, `make check-targets` |
| Channels between lanes | <= 25 um | 24.96 um | `make check-targets` |
| Scan chains | about 600 flops at most | lane 567, top 366, hclk chain 93 | `make scan-sim` |
| Coverage (lines, branches) | 90%, 90% | top 98.9%, 97.2%; lane 99.5%, 97.7% | signoff `coverage` |
| Mutants (all, control) | 85%, 70% at a release | top 93.3%, 80%; lane 83.3%, 100% by the design's bench (miss), 90%, 100% with its own bench | signoff `mutants` |
| DRC (with the extra rules), LVS | clean | clean at both levels | signoff `drc`, `lvs` |

The IR figure at the specification's load adds the two levels' worst
drops and scales them to 1.25 times full load: sign-off's top 0.79% and
lane 0.03% give 1.03%. The project's own maps, which feed the lane where
the top's TopMetal2 straps cross its pins, give 9.93 mV and 3.36 mV on
VDD, 16.61 mV at 1.25 times, so 1.38% (`runs/power_reports.rst`).
Both lie under the 2% a rail of the requirements.

Placed cells: lane 27,261 (22,900 after synthesis), top 18,359 of its own,
127,403 in all against the plan's estimate of 82,000. The floorplan note
explains the sizing.

## Release 1.1 against 1.0

Both columns are clean runs of their release commit on this machine.

| Figure | Release 1.0 (`d71b073`) | Release 1.1 (`3f9f394`) |
|---|---|---|
| Standard cells at full load (target 133.5 mW) | 148.3 mW | 122.4 mW |
| Sequential, combinational, clock network | 88.8, 22.5, 37.0 mW | 72.9, 21.6, 27.9 mW |
| Idle, one lane against full load | 1.6%, 30.5% | 2.0%, 31.7% |
| Lane cells after synthesis, placed | 26,928, 31,317 | 22,900, 27,261 |
| Placed cells in all | 143,956 | 127,403 |
| Lane die | 1474.56 x 982.80 um, 1,449,198 um2 | 1440.96 x 960.12 um, 1,383,495 um2 |
| Top die | 4808.16 x 2404.08 um, 11,559,201 um2 | 4754.88 x 2377.62 um, 11,305,298 um2 |
| Worst setup, sign-off (lane, top) | +1.21, +0.69 ns | +1.31, +1.04 ns |
| Worst hold, sign-off (lane, top) | +0.11, +0.12 ns | +0.08, +0.12 ns |
| Flat setup, hold | +0.724, +0.104 ns | +1.014, +0.070 ns |
| Insertion delay, skew (slow corner) | 2.526, 0.522 ns | 2.687, 0.572 ns |
| Static IR, own maps at full load (top, lane) | 0.93%, 0.19% | 0.83%, 0.28% |
| Scan, four-state reset, BIST on final netlists | 53, 15, 6 passed | 53, 15, 6 passed |
| Top DRC with the kit's extra rules | not in the release run; 8,192 offgrid pin corners after it | clean in the release run |
| Sign-off | PASS at both, release PASS at both | PASS at both; release PASS at the top, FAIL at the lane (mutants) |

Release 1.0 is rebuilt with `git checkout d71b073` and `make signoff
handoff` in a clean checkout.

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
and leaves it unchanged after those; its outlines follow the new cell
area. Outlines of release 1.0:

| Level | Die (um) | Area (um2) |
|---|---|---|
| ste_lane | 1474.56 x 982.80 | 1,449,198 |
| ste_top | 4808.16 x 2404.08 | 11,559,201 |

## What is open

- **Lane release run: mutants 83.3% against 85%.** At a release only the
  design's own bench counts, which for the lane is the system bench with
  the lane at `tb.dut.u_lane0`. It catches 25 of 30 (all control mutants).
  Survivors: `win_work[6]` stuck at 1 and `res_pair` without its reset,
  which only the lane's own bench catches, in its run that resets one lane
  in the middle of a pair; the SRAM wrapper's `compare_pipe` without its
  reset; an engine stepping in rounds where it has no row; and a column
  mask bit stuck at 1. The cycle-exact port trace sees every defined
  output in every cycle and changes none of these verdicts, so each needs
  stimulus that the twelve runs lack. The locked bench already has the
  command's maximum of twelve runs and may not change them, and an extra
  bench does not count at a release (`runs/port_trace.rst`,
  `runs/lane_mutants.rst`). Two approaches were run: the lane's own bench
  (90% over all modules, not counted at a release) and the port trace
  (no change in the lane's draw).
- The top's release run passes with 28 of 30 over all modules and 16 of
  20 control mutants. Its six survivors change no port in any of the
  twelve runs (`runs/port_trace.rst`); among them are a staged-row gate
  enable stuck open and a gate's clock pin inverted. The gate assertions
  (`ste_gate_check`) would see both but do not count, since the sign-off
  command simulates mutants on the RTL without its assertions.
- The top's mutant figure depends on machine speed: one mutant is proved
  equivalent within a CPU-time limit here and may not be on a slower
  machine, which gave 86.7% for release 1.0 against 90% here
  (`runs/top_mutants.rst`). The 1.1 top has two mutants to spare over all
  modules.
- The zero-motion pair takes 726.7 cycles a point against 725.5 (design
  review DR-1). Its 34 rows of 256 / 3 cycles take 2901 cycles a lane
  against 2902, and the wait for each forward minimum adds about 6, so a
  lane takes 2907 cycles a point. The workload meets the target.
- The placed design has about 127,000 cells in release 1.1 (144,000 in
  1.0) against the plan's 82,000, at the lowest `LANE_ENGINES` setting.
- The stricter antenna deck finds no marker on either release's merged
  top GDS. Its largest cumulative metal ratio on the 1.1 top is 200.0 to
  one decimal, at the limit of 200 without passing it
  (`runs/release_1_0_findings.rst`).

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
| `make ci` | The test command: lock, model tests, bench at both levels, coverage and mutants at the top, the lane's flow through global placement, its equivalence proof, early sign-off on both levels, floorplan checks, and the IR tap and port-trace checks on their bad inputs |
| `make place-lane`, `make place-top` | Synthesis to detailed placement |
| `make gds-lane views-lane gds-top views-top` | Routing, GDS and the views the top is built on |
| `make signoff` | Both levels from a clean checkout, the sign-off command on each, the project's own checks and the pictures |
| `make signoff-lane`, `make signoff-top` | The sign-off command on one level |
| `make netlist-sims project-checks` | The project's own checks: scan shift, four-state reset, memory BIST, flat timing, power ratios and IR maps, targets, the 512-point run, IR taps, the port trace |
| `make port-trace`, `make port-trace-expected` | The bench's twelve runs against the expected port traces, or the traces written anew from the RTL |
| `make handoff` | Hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, stand-alone SDC for each mode and corner, power reports, IR maps) |
| `make pictures` | The pictures in `doc/images/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, constraints, integration notes, design review |
| `rtl/`, `tb/`, `model/` | RTL, benches, Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | Layout stages, tool layer |
| `verif/` | Bench additions beside the locked bench: the port trace, the load monitor |
| `scripts/`, `tests/` | Own checks, hand-off scripts, their bad inputs |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `runs/` | Table of runs and records |
