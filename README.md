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

**Status: release 1.0 is signed off; release 1.1 is built and measured,
not signed off.** Release 1.0 is commit `d71b073` (tag `v1.0` on the
commit that records it). One `make signoff` from a clean checkout rebuilt
both levels to GDS and gave SIGNOFF PASS at both, in the func, shift and
mbist modes at the slow, typical and fast corners, every project check
passed, and `signoff run --release` passes at both levels
(`runs/signoff_release.rst`). Its hand-off views and the integration notes'
tables are that release's.

Release 1.1 gates the clocks of the lane's rarely loading register groups
(`runs/power_recovery.rst`). On the build of commit `2343fb1` (not a clean
checkout) full-load standard-cell power is 122.4 mW against the target of
133.5 mW, the lane's whole sign-off run gives SIGNOFF PASS, and the flat
timing, power, scan, reset and BIST checks pass. Still open for 1.1: the
top's sign-off with the kit's extra DRC rules, a clean `make signoff` and
`make handoff`, and `signoff run --release` at both levels, at which the
lane's mutant draw now reads 83.3% against the bar of 85% (What is open).

## Targets and results

Figures are from the clean run of release 1.0 at commit `d71b073`
(`runs/signoff_release.rst`): the sign-off command's whole runs at both
levels and the project's checks. Release 1.1's figures follow the table.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | >= 0 at 8.695 ns | lane +1.21 ns, top +0.69 ns, flat +0.72 ns | signoff `slack`, `make flat-timing` |
| Hold, fast corner, every mode | >= 0 | lane +0.11 ns, top +0.12 ns, flat +0.10 ns | signoff `slack`, `make flat-timing` |
| Insertion delay, clk_core port to any flop or macro pin | 5.1 ns | 2.53 ns | `make flat-timing` |
| Skew within clk_core across both levels | 0.7 ns | 0.52 ns | `make flat-timing` |
| Throughput, point_cycles x lane_pes | 37,000 | 696.1 x 51 = 35,501 | bench `workload`, signoff `goals` |
| Full point table, 512 points | 37,000 | 698.6 x 51 = 35,629; with the fill 710.8 x 51 = 36,251 | `make throughput-run` |
| Zero-motion figure, reported beside it | 37,000 | 726.7 x 51 = 37,062 (miss, DR-1) | bench `zero` |
| Idle standard-cell power / full load | 15% | 2.37 / 148.3 mW = 1.6% | `make power-ratio` |
| One lane tracking / full load | 40% | 45.2 / 148.3 mW = 30.5% | `make power-ratio` |
| Power runs under 50,000 cycles | each | idle 20,386, partial 39,068, full 45,232 | `make power-ratio` |
| Static IR drop, top, six TopMetal2 taps | 1.0% | 0.96% | signoff `ir` |
| Static IR drop, lane, from its pins | 0.6% | 0.03% | signoff `ir` |
| IR drop at 1.25 x full load, both levels added | 2% | 1.24% (sign-off), 1.41% (own maps) | signoff `ir`, `make handoff` |
| Memory BIST, all 17 macros, final netlists | pass | BIST_RESULT 0 | `make bist-sim` |
| Lane outline | 1.5:1, 53% | 1474.56 x 982.80 um, 52.7% | signoff `placement`, `make check-targets` |
| Top outline | 2:1 | 4808.16 x 2404.08 um | signoff `goals`, `make check-targets` |
| Channels between lanes | <= 25 um | 24.96 um | `make check-targets` |
| Scan chains | about 600 flops at most | lane 567, top 366, hclk chain 93 | `make scan-sim` |
| Coverage (lines, branches) | 90%, 90% | top 98.9%, 97.2%; lane 99.5%, 97.8% | signoff `coverage` |
| Mutants (all, control) | 85%, 70% | top 90%, 85%; lane 93%, 100% with its own bench (86.7%, 100% by the design's bench alone, which a release counts) | signoff `mutants` |
| DRC, LVS | clean | clean at both levels | signoff `drc`, `lvs` |

The IR figure at the specification's load adds the two levels' worst
drops and scales them to 1.25 times full load: sign-off's top 0.96% and
lane 0.03% give 1.24%. The project's own maps, which feed the lane where
the top's TopMetal2 straps cross its pins, give 11.20 mV and 2.33 mV on
VDD, 16.91 mV at 1.25 times, so 1.41% (`runs/power_reports.rst`).
Both lie under the 2% a rail of the requirements.

Placed cells: lane 31,317 (26,928 after synthesis), top 18,688 of its own,
144,000 in all against the plan's estimate of 82,000. The floorplan note
explains the sizing.

## Release 1.1 against 1.0

Release 1.1 figures are from the build of commit `2343fb1` on this
machine, not from a clean checkout (`runs/power_recovery.rst`): the lane's
whole sign-off run, the top's sign-off run without its DRC, `make
flat-timing`, `make power-ratio`, `make power-groups` and `make
netlist-sims`.

| Figure | Release 1.0 (`d71b073`) | Release 1.1 build (`2343fb1`) |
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
| Sign-off | PASS at both, release PASS at both | lane PASS; top 29 passed, drc not run |

The top's sign-off run of 1.1 left out drc, since with the kit's extra
rules it takes about 86 minutes at this size. Release 1.0 is rebuilt with
`git checkout v1.0` and `make signoff handoff` in a clean checkout.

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
lane's RTL for its register clock gates (commits `73c987a` and `fdf84a8`),
and its outlines follow the new cell area. Outlines of release 1.0:

| Level | Die (um) | Area (um2) |
|---|---|---|
| ste_lane | 1474.56 x 982.80 | 1,449,198 |
| ste_top | 4808.16 x 2404.08 | 11,559,201 |

## What is open

- The zero-motion pair takes 726.7 cycles a point against 725.5 (design
  review DR-1). Its 34 rows of 256 / 3 cycles take 2901 cycles a lane
  against 2902, and the wait for each forward minimum adds about 6, so a
  lane takes 2907 cycles a point. The workload meets the target.
- Two of the lane's 30 mutants survive every bench: an engine stepping in
  rounds where it has no row, and a row count that only matters once a young
  point has eight forward rows, which three engines never reach. Neither
  changes a port (`runs/lane_mutants.rst`). A release counts only the top's
  bench, under which four survive (86.7%, against the bar of 85%).
- The placed design has about 127,000 cells in release 1.1 (144,000 in
  1.0) against the plan's 82,000, at the lowest `LANE_ENGINES` setting.
- Release 1.1 is not signed off. Not yet run: the top's DRC with the
  kit's extra rules on a 1.1 GDS, one clean `make signoff` and `make
  handoff`, and `signoff run --release` at both levels.
- At a release only the design's own bench counts for mutants. The 1.1
  lane reads 83.3% by that bench (bar 85%), with survivors such as the
  SRAM wrapper's `compare_pipe` without reset and a column mask bit. The
  1.1 top reads 26 of 30 and 16 of 20 control mutants (bar 85% at a
  release), with survivors that include enables of the new gates
  (`stage_word == 2'(word)` stuck at 1) and a gate's clock pin inverted.
  The gate assertions (`ste_gate_check`) do not count there, because the
  sign-off command simulates mutants on the RTL without its assertions.
  The bench cannot take a new run (it has the command's maximum of twelve)
  or a bind into the design (`runs/top_mutants.rst`), so these survivors
  are unanswered.
- The top's mutant figure depends on machine speed: one mutant is proved
  equivalent within a CPU-time limit here and not on a machine 1.9 times
  slower, which gave 86.7% for release 1.0 against 90% here
  (`runs/top_mutants.rst`).
- The stricter antenna deck reports no marker on either release's merged
  top GDS, but not the worst ratio (`runs/release_1_0_findings.rst`).

## Building

The project needs these installed tools: `signoff` (the sign-off command),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, and the IHP
SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a cache folder. The
test command, which CI runs through `.ci/run`, is `make ci`. Release 1.0
is rebuilt with `make signoff handoff` from a clean checkout; chip
integration is described in `doc/integration.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, model tests, bench at both levels, coverage and mutants at the top, the lane's flow through global placement, its equivalence proof, early sign-off on both levels, floorplan and scan checks |
| `make place-lane`, `make place-top` | Synthesis to detailed placement |
| `make gds-lane views-lane gds-top views-top` | Routing, GDS and the views the top is built on |
| `make signoff` | Both levels from a clean checkout, the sign-off command on each, the project's own checks and the pictures |
| `make signoff-lane`, `make signoff-top` | The sign-off command on one level |
| `make netlist-sims project-checks` | The project's own checks: scan shift, four-state reset, memory BIST, flat timing, power ratios and IR maps, targets, the 512-point run |
| `make handoff` | Hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, stand-alone SDC for each mode and corner, power reports, IR maps) |
| `make pictures` | The pictures in `doc/images/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, constraints, integration notes, design review |
| `rtl/`, `tb/`, `model/` | RTL, benches, Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | Layout stages, tool layer |
| `scripts/`, `tests/` | Own checks, hand-off scripts, their bad inputs |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `runs/` | Table of runs and records |
