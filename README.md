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

![Top level: bank column (west), strip, spine with the point table, four lanes](doc/images/ste_top.png)

**Status: not signed off.** Both levels are routed to GDS and the sign-off
command has been run whole on each, in the func, shift and mbist modes at
the slow and fast corners. Every layout, timing, power, IR, DRC and LVS
check passes at both levels. Two items stay open (below and in
`signoff/pending`).

## Targets and results

Figures are from the whole sign-off runs and the project's checks at commit
`ab00e23` (the runs are recorded in `runs/`). The bench figures, mutant
scores, power ratios and run lengths are from the bench, the sign-off
command's function checks and `make power-ratio` after the change recorded
in `runs/bench_throughput.rst`. The sign-off command's own power and IR
checks have not been run on the shorter full-load run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | >= 0 at 8.695 ns | lane +1.09 ns, top +0.87 ns, flat +0.63 ns | signoff `slack`, `make flat-timing` |
| Hold, fast corner, every mode | >= 0 | lane +0.12 ns, top +0.06 ns, flat +0.07 ns | signoff `slack`, `make flat-timing` |
| Insertion delay, clk_core port to any flop or macro pin | 5.1 ns | 2.42 ns | `make flat-timing` |
| Skew within clk_core across both levels | 0.7 ns | 0.40 ns | `make flat-timing` |
| Throughput, point_cycles x lane_pes | 37,000 | 696.1 x 51 = 35,501 | bench `workload`, signoff `goals` |
| Zero-motion figure, reported beside it | 37,000 | 726.7 x 51 = 37,062 (open) | bench `zero` |
| Full point table, 512 points, x lane_pes | 37,000 | 698.6 x 51 = 35,629, with the fill 710.8 x 51 = 36,251 | `make throughput-run` |
| Idle standard-cell power / full load | 15% | 2.44 / 145.6 mW = 1.7% | `make power-ratio` |
| One lane tracking / full load | 40% | 44.7 / 145.6 mW = 30.7% | `make power-ratio` |
| Power runs under 50,000 cycles | each | idle 20,386, partial 39,068, full 45,232 | `make power-ratio` |
| Static IR drop, top (six TopMetal2 taps) | 1.0% | 0.92% | signoff `ir` |
| Static IR drop, lane | 0.6% | 0.03% from its pins | signoff `ir` |
| Memory BIST, all 17 macros, final netlist | pass | BIST_RESULT 0 | `make bist-sim` |
| Lane outline | 1.5:1, 53% | 1474.56 x 982.80 um, 52.6% | signoff `placement`, `make check-targets` |
| Top outline | 2:1 | 4808.16 x 2404.08 um | `make check-targets` |
| Channels between lanes | <= 25 um | 24.96 um | `make check-targets` |
| Scan chains | about 600 flops at most | lane 567, top 366, hclk chain 93 | `make scan-sim` |
| Coverage (lines, branches) | 90%, 90% | 98.9%, 97.2% | signoff `coverage` (top) |
| Mutants (all, control) | 26 of 30, 14 of 20 | top 27, 17; lane 28, 20 with its own bench | signoff `mutants`, lane from `runs/lane_mutants.rst` |
| DRC, LVS | clean | clean at both levels | signoff `drc`, `lvs` |

Placed cells: lane 31,303 (26,928 after synthesis), top 18,279 of its own,
143,500 in all against the plan's estimate of 82,000. The floorplan note
explains the sizing.

## RTL freeze

The RTL is frozen at commit `4155629`. Later RTL changes need a reason from a
report, a review or a failing test. Outlines for the die-area goals:

| Level | Die (um) | Area (um2) |
|---|---|---|
| ste_lane | 1474.56 x 982.80 | 1,449,198 |
| ste_top | 4808.16 x 2404.08 | 11,559,201 |

## What is open

- The lane's mutant draw reaches 28 of 30 only with the lane's own bench,
  which a release run does not count. The top's bench alone catches 26.
- The top's `levels` check needs a whole lane run that passes, which has
  not been repeated since the lane's own bench was added.
- The zero-motion pair takes 726.7 cycles a point against 725.5 (design
  review DR-1). Its 34 rows of 256 / 3 cycles take 2901 cycles a lane
  against 2902, and the wait for each forward minimum adds about 6, so a
  lane takes 2907 cycles a point. The workload meets the target.

## Building

The project needs these installed tools: `signoff` (the sign-off command),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` may be a link to a cache folder. The test command,
which CI runs through `.ci/run`, is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, model tests, bench at both levels, coverage and mutants at the top, the lane's flow through global placement, its equivalence proof, early sign-off on both levels, floorplan and scan checks |
| `make place-lane`, `make place-top` | Synthesis to detailed placement |
| `make gds-lane views-lane gds-top views-top` | Routing, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | Both levels from a clean checkout, the sign-off command on each, and the project's own checks |
| `make signoff-lane`, `make signoff-top` | The sign-off command on one level |
| `make netlist-sims flat-timing power-ratio check-targets throughput-run` | The project's own checks |
| `make pictures` | The layout pictures in `doc/images/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, constraints, design review |
| `rtl/`, `tb/`, `model/` | RTL, bench, Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | Layout stages, tool layer |
| `scripts/`, `tests/` | Own checks, their benches and bad inputs |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `runs/` | Table of runs and records |
