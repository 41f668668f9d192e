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

**Status: release 1.1 passes the sign-off command and its release run at
both levels; three of the project's own checks miss.** Release 1.1 is commit
`7565ad3`; later commits change only documents, records and the antenna
check's script. One `make signoff` from a clean checkout rebuilt both
levels to GDS and gave SIGNOFF PASS at both, the top with the kit's extra
DRC rules, in the func, shift and mbist modes at the slow, typical and fast
corners, and `signoff run --release` gave SIGNOFF PASS at both
(`runs/signoff_release_1_1.rst`). The netlist simulations passed, the
system bench's twelve runs on the flat final netlist among them. Of the
project checks, flat timing misses by 15 ps on one path, the lane's
utilization reads 56.0% against 53% with its antenna diodes, and the
stricter antenna deck's worst ratio is 194.7 against 180 (What is open),
so the design is not signed off in full; they stand in `signoff/pending`. Release 1.0 is commit `d71b073`,
signed off and released at both levels (`runs/signoff_release.rst`).

The lane is signed off by a bench of its own ports (`ste_lane_tb` in
`verif/`), since it is a hardened block with its own ports, budgets and
sign-off, and at a release only the design's bench counts. It catches
90% of the drawn mutants by itself, where the system bench, which reaches
the lane only through the top, caught 83.3% (`runs/lane_mutants.rst`).
The system bench still tests the lanes where they stand: on the RTL in
the top's sign-off, and on the flat final netlist with the cycle-exact
port trace (`make flat-bench`).

Release 1.1 gates the clocks of the lane's rarely loading register groups
(`runs/power_recovery.rst`): full-load standard-cell power is 124.3 mW
against 148.3 mW in release 1.0 and the target of 133.5 mW, and every port
moves in the same cycles with the same values as in release 1.0 in all
twelve runs of the bench (`runs/port_trace.rst`).

## Targets and results

Figures are from the clean run of release 1.1 at commit `7565ad3`
(`runs/signoff_release_1_1.rst`): the sign-off command's whole runs and
release runs at both levels, and the project's checks.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | >= 0 at 8.695 ns | lane +1.23 ns, top +0.39 ns, flat -0.015 ns (miss) | signoff `slack`, `make flat-timing` |
| Hold, fast corner, every mode | >= 0 | lane +0.09 ns, top +0.13 ns, flat +0.04 ns | signoff `slack`, `make flat-timing` |
| Insertion delay, clk_core port to any flop or macro pin | 5.1 ns | 2.78 ns | `make flat-timing` |
| Skew within clk_core across both levels | 0.7 ns | 0.69 ns | `make flat-timing` |
| Full-load standard-cell power, 10% below 1.0 | 133.5 mW | 124.3 mW | `make power-ratio` |
| Throughput, point_cycles x lane_pes | 37,000 | 696.1 x 51 = 35,501 | bench `workload`, signoff `goals` |
| Full point table, 512 points | 37,000 | 698.6 x 51 = 35,629; with the fill 710.8 x 51 = 36,251 | `make throughput-run` |
| Zero-motion figure, reported beside it | 37,000 | 726.7 x 51 = 37,062 (miss, DR-1) | bench `zero` |
| Ports cycle for cycle as release 1.0 | all twelve runs | 12 of 12 match, on the RTL and on the flat final netlist | `make port-trace`, `make flat-bench` |
| Idle standard-cell power / full load | 15% | 2.41 / 124.3 mW = 1.9% | `make power-ratio` |
| One lane tracking / full load | 40% | 39.2 / 124.3 mW = 31.5% | `make power-ratio` |
| Power runs under 50,000 cycles | each | idle 20,386, partial 39,068, full 45,232; lane full run 45,304 | `make power-ratio`, lane bench `full` |
| Static IR drop, top, six TopMetal2 taps | 1.0% | 0.81% | signoff `ir` |
| Static IR drop, lane, from its pins | 0.6% | 0.03% | signoff `ir` |
| IR drop at 1.25 x full load, both levels added | 2% | 1.05% (sign-off), 1.30% (own maps) | signoff `ir`, `make power-ratio` |
| Stricter antenna deck, worst cumulative ratio | 180 | 194.7 (miss; 200.0 in the earlier 1.1 run) | `make antenna-strict` |
| Memory BIST, all 17 macros, final netlists | pass | BIST_RESULT 0 | `make bist-sim` |
| Lane outline | 1.5:1, 53% | 1440.96 x 960.12 um; 56.0% with antenna diodes (miss), 53.1% without | signoff `placement`, `make check-targets` |
| Top outline | 2:1 | 4754.88 x 2377.62 um | signoff `goals`, `make check-targets` |
| Channels between lanes | <= 25 um | 24.96 um | `make check-targets` |
| Scan chains | about 600 flops at most | lane 567, top 366, hclk chain 93 | `make scan-sim` |
| Coverage (lines, branches) | 90%, 90% | lane 99.5%, 97.7% by its own bench; top 98.9%, 97.2% | signoff `coverage` |
| Mutants (all, control) | 85%, 70% at a release | lane 90.0%, 100% by its own bench; top 93.3%, 80% | signoff `mutants` |
| DRC (with the extra rules), LVS | clean | clean at both levels | signoff `drc`, `lvs` |

The IR figure at the specification's load adds the two levels' worst
drops and scales them to 1.25 times full load: sign-off's top 0.81% and
lane 0.03% give 1.05%. The project's own maps give 10.00 mV on the top's
VDD and 2.47 mV in the lane, 15.6 mV at 1.25 times, so 1.30%
(`runs/power_reports.rst`). Both lie under the 2% a rail of the
requirements.

Placed cells: lane 34,425 (22,906 after synthesis), top 28,549 of its
own, 166,249 in all against the plan's estimate of 82,000. Of these,
33,290 are antenna diodes (6,023 in each lane and 9,198 in the top),
which serve no logic. The floorplan note explains the sizing.

## Release 1.1 against 1.0

Both columns are clean runs of their release commit on this machine.

| Figure | Release 1.0 (`d71b073`) | Release 1.1 (`7565ad3`) |
|---|---|---|
| Standard cells at full load (target 133.5 mW) | 148.3 mW | 124.3 mW |
| Sequential, combinational, clock network | 88.8, 22.5, 37.0 mW | 69.8, 26.8, 27.7 mW |
| Idle, one lane against full load | 1.6%, 30.5% | 1.9%, 31.5% |
| Lane cells after synthesis, placed | 26,928, 31,317 | 22,906, 34,425 (6,023 antenna diodes) |
| Placed cells in all | 143,956 | 166,249 (33,290 antenna diodes) |
| Lane die | 1474.56 x 982.80 um, 1,449,198 um2 | 1440.96 x 960.12 um, 1,383,495 um2 |
| Top die | 4808.16 x 2404.08 um, 11,559,201 um2 | 4754.88 x 2377.62 um, 11,305,298 um2 |
| Worst setup, sign-off (lane, top) | +1.21, +0.69 ns | +1.23, +0.39 ns |
| Worst hold, sign-off (lane, top) | +0.11, +0.12 ns | +0.09, +0.13 ns |
| Flat setup, hold | +0.724, +0.104 ns | -0.015, +0.038 ns |
| Insertion delay, skew (slow corner) | 2.526, 0.522 ns | 2.781, 0.686 ns |
| Static IR, own maps at full load (top, lane) | 0.93%, 0.19% | 0.83%, 0.21% |
| Stricter antenna deck, worst ratio | no margin recorded | 194.7 (200.0 at `3f9f394`) |
| Lane's design bench | system bench (lane 0) | lane bench `ste_lane_tb` |
| Scan, four-state reset, BIST on final netlists | 53, 15, 6 passed | 53, 15, 6 passed; flat system bench 12 of 12 |
| Top DRC with the kit's extra rules | not in the release run; 8,192 offgrid pin corners after it | clean in the release run |
| Sign-off | PASS at both, release PASS at both | PASS at both, release PASS at both; 3 project checks miss |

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
and for two BIST faults that the lane bench found (`281c6a1`: a stale
`bist_done` cycle at a second BIST start, and an assertion that fired
after a reset with the clock stopped); its outlines follow the new cell
area. Outlines of release 1.0:

| Level | Die (um) | Area (um2) |
|---|---|---|
| ste_lane | 1474.56 x 982.80 | 1,449,198 |
| ste_top | 4808.16 x 2404.08 | 11,559,201 |

## What is open

- **Flat setup, -0.015 ns.** With both levels timed together, the path
  from `s_axis_frame_tvalid` to `u_clock_control.accumulator_clock_enable`
  misses by 15 ps in func and mbist at the slow corner. The top's own
  sign-off gives it +0.389 ns; the flat run takes the port budget from the
  mean clock arrival of both levels. The path's nets carry far-sink
  antenna diodes, and the top's worst setup fell from +1.035 ns with them.
  Not yet mended (`runs/signoff_release_1_1.rst`).
- **Lane utilization 56.0% against 53%.** The lane's 6,023 antenna diodes
  count as cell area; without them it is 53.1%, and the outline is
  unchanged.
- **Stricter antenna deck: 194.7 against 180.** Three attempts were made:
  repair with a ratio margin (no effect, since the flow's own antenna
  check credits the driver's diffusion), diodes at sinks far from their
  drivers, and diodes by net extent including memory pins and repair
  buffers. The lane alone reads 122.8 with the last. In the top, a
  Metal1 island of the detailed route in the bank column's gap and hold
  buffers from the routed repair, which comes after the last diode pass,
  remain. The deck writes no marker at 200 (`runs/antenna_ratios.rst`).
  The check's report path was fixed after the release commit.
- The lane draw's survivors (3 of 30): an engine stepping in rounds where
  it has no row and a column mask bit stuck at 1, which no output can
  show, and the running best of the backward search clocked a cycle late,
  which we read as unobservable without a proof (`runs/lane_mutants.rst`).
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
- The placed design has about 166,000 cells in release 1.1, 33,290 of
  them antenna diodes (144,000 in 1.0), against the plan's 82,000, at the
  lowest `LANE_ENGINES` setting.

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
| `make signoff` | Both levels from a clean checkout, the sign-off command on each, the project's own checks and the pictures |
| `make signoff-lane`, `make signoff-top` | The sign-off command on one level |
| `make netlist-sims project-checks` | The project's own checks: scan shift, four-state reset, memory BIST, the system bench on the flat final netlist, flat timing, power ratios and IR maps, targets, the 512-point run, IR taps, the port trace, the stricter antenna deck |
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
| `verif/` | The lane's bench, and additions beside the locked system bench: the port trace, the load monitor |
| `scripts/`, `tests/` | Own checks, hand-off scripts, their bad inputs |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `runs/` | Table of runs and records |
