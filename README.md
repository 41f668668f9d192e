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

**Status: release 1.7 is signed off** at its release commit `9ac6eee`
(`runs/signoff_release_1_7.rst`): `ste_lane` SIGNOFF PASS on its whole and
`--release` runs (30 and 30 checks), `ste_top` SIGNOFF PASS on its whole
run with `--record` (31 checks, the kit's extra DRC rules and the project's
TM2.bR deck included) and on `--release` (32), every netlist simulation
(9 of 9) and every project check (23 of 23) passing, and `make handoff`
completing. The layouts, the lane's runs and the checks come from one
`make signoff` on a fresh clone of `23f5ef8` with an empty `build/` (2 h
28 min), which failed only the top's record check against release 1.6's
figures. On that clone's build the top's whole run with `--record` wrote
the record that `9ac6eee` commits, and the top's release run at `9ac6eee`
passed. The zero-motion figure is reported, not held,
and still misses (DR-1).

Release 1.7 keeps the kit's recommended TopMetal2 space on the top's
supply ring. Its two 10 um rails ran 4 um apart on TopMetal2 along the
north and south edges, where the kit's rule TM2.bR (SG13G2 layout rules,
TopMetal2) asks for 5 um between lines wider than 5 um that run side by
side for more than 50 um. TopMetal2 now takes 5 um between its rails and
3 um from the core; the VSS rail and its taps moved 1 um towards the core,
and the die, the core and every other rail stand where they stood. The
sign-off command's DRC had not shown it: the kit's TM2.bR, as installed,
marks a wide line beside a narrow one but not two wide lines. The
project's reading of the rule (`scripts/tm2_wide_space.drc`) now runs as an
own deck in both levels' sign-off, and `make recommended-rules` runs the
kit's recommended rules and that deck on the merged top; both mark the two
rails of release 1.6 and nothing on release 1.7. The top was laid out
again; its placement is release 1.6's, and from the clock tree on its
layout differs (`runs/signoff_release_1_7.rst`). The lane, the
RTL, ports, clocks, modes and outlines are release 1.6's.

Release 1.6 is commit `fb9919b`, signed off by one clean release run at
that commit (`runs/signoff_release_1_6.rst`). Release 1.6 mends the top's bus slave. The bus side's copy of
`rst_core_n` falls at any time in an hclk cycle, and in release 1.5 it fed
84 of the slave's registers at once, so a fall just before an edge could
leave the request up while the state took the ERROR branch (a later core
access then hung) or give two first cycles of an ERROR response. One
register, `core_in_reset`, now samples the copy, and the state machine,
the request and the response follow it. An access that the reset cuts
before its answering edge ends with ERROR, every ERROR response has
AHB-Lite's two cycles, and no request outlives a core reset. An access
whose address phase or a wait state comes in the hclk cycle of the fall
may take one more wait state before its ERROR response (interface note,
Resets). Two checks come with it: a timing sweep of the fall over a core
access on the slave's netlist with the slow corner's delays (`make
slave-timing-sweep`), and a trace of the copy's fanout in the top's
netlists (`make check-core-reset-copy`); both fail on release 1.5's
slave. The top was laid out again from synthesis, with a new stage,
`14_limit_eco`, that routes again each net that the antenna rounds left
over a pin limit. The lane is release 1.5's, its layout and views
unchanged byte for byte. Function, ports, clocks, modes and outlines are
otherwise release 1.5's.

Release 1.5 is commit `7c18367`, signed off by one clean release run at
that commit (`runs/signoff_release_1_5.rst`). It made an AHB access to a
core register that `rst_core_n` cuts, or whose address phase comes while
the core is in reset, end with ERROR, and it made RUN falling drop every
cycle start still pending. The top was laid out again from synthesis; the
lane was release 1.4's.

Release 1.4 is commit `e9700e0`, signed off by one clean release run at
that commit: `ste_lane` and `ste_top` SIGNOFF PASS on their
whole runs (30 and 32 checks, with the kit's extra DRC rules) and on
`--release` (30 and 32), every project check passing except the
zero-motion figure, which is reported, not held (DR-1), and `make
handoff` completing (`runs/signoff_release_1_4.rst`). Its `make signoff`
took 2 h 27 min on a fresh clone with an empty `build/`, and gave the same
layouts and figures as the working build. Release 1.4 is a new base for
both levels, built for a metal-only change; function, RTL, ports, clocks, modes and outlines are
release 1.3's:

- Spare cells in both levels (`doc/floorplan.rst`, Spare cells): groups of
  NAND, NOR, inverters, AOI and OAI gates, a multiplexer, XOR and XNOR,
  buffers, delay cells, antenna diodes and two scan flops, with every
  input tied through the group's own tie cells. The groups follow the
  registers: 26 in the lane (650 cells, 1.7% of its cell area) and 38 in
  the top (912 cells, 4.0%), with every register within 188.4 um of a
  group (`make check-spares`).
- Decap in both levels, LOCKED ahead of detailed routing so that it
  survives to the GDS: 39,515 cells (1.31 nF) in each lane and 144,147
  (5.05 nF) in the top, 13.7 times the 0.75 nF that the design's cells
  switch in a cycle at full load (`make decap-table`). DRC with the kit's
  extra rules stays clean.
- Release 1.2's margin is back: top setup +0.730 ns (1.3: +0.560, 1.2:
  +0.706), flat setup +0.813 ns (+0.512, +0.784) and flat skew 0.436 ns
  (0.623, 0.573). The point table's output registers sit at its pins, the
  gather's and the frame writer's root gates stand halfway to their
  registers, and the flow gives the frame inputs 1 ns less than sign-off
  once the tree is built (`runs/signoff_release_1_4.rst`).

Release 1.3 is commit `4062942`, signed off by one clean release run at
its release commit (`runs/signoff_release_1_3.rst`): ECO 1 of release 1.2
in the sources and the top on 10.425 mm2. It is rebuilt from a clean
clone of its commit with `make signoff handoff`.

Release 1.2 is commit `5fc737f`, signed off by one clean release run
(`runs/signoff_release_1_2.rst`): the counters were made there as an ECO
on the released top's routed database, with patches applied to a copy of
the sources (`runs/eco_residual_counters.rst`). Release 1.2 is rebuilt
from a clean clone of `5fc737f` with `make signoff handoff`, as releases
1.0 and 1.1 are from theirs. The ECO's scripts, patches and sign-off
configuration stay in `eco/release_1_2/`, outside the build and CI; they
run at `5fc737f` (`eco/README.rst`).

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

Figures are from the release runs of release 1.7
(`runs/signoff_release_1_7.rst`): the sign-off command's whole and release
runs of both levels, the project's own checks and `make handoff`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | >= 0 at 8.695 ns | lane +1.40 ns, top +0.884 ns, flat +0.981 ns | signoff `slack`, `make flat-timing` |
| Hold, fast corner, every mode | >= 0 | lane +0.09 ns, top +0.078 ns, flat +0.066 ns | signoff `slack`, `make flat-timing` |
| Insertion delay, clk_core port to any flop or macro pin | 5.1 ns | 2.677 ns | `make flat-timing` |
| Skew within clk_core across both levels | 0.7 ns | 0.424 ns | `make flat-timing` |
| Clock-pin slew at the typical corner | 150 ps | lane 67.4 ps, top 110.8 ps | signoff `clocks` |
| Full-load standard-cell power, 10% below 1.0 | 133.5 mW | 124.1 mW, the decap's 0.23 mW of leakage included | `make power-ratio` |
| Throughput, point_cycles x lane_pes | 37,000 | 696.1 x 51 = 35,501 | bench `workload`, signoff `goals` |
| Full point table, 512 points | 37,000 | 698.6 x 51 = 35,629; with the fill 710.8 x 51 = 36,251 | `make throughput-run` |
| Zero-motion figure, reported beside it | 37,000 | 726.7 x 51 = 37,062 (miss, DR-1) | bench `zero` |
| Ports cycle for cycle as expected | all twelve runs | 12 of 12 match on the RTL and on the flat final netlist; the expected traces are release 1.6's | `make port-trace`, `make flat-bench` |
| Idle standard-cell power / full load | 15% | 2.88 / 124.1 mW = 2.3% | `make power-ratio` |
| One lane tracking / full load | 40% | 39.5 / 124.1 mW = 31.8% | `make power-ratio` |
| Power runs under 50,000 cycles | each | idle 20,416, partial 39,098, full 45,494; lane full run 45,304 | `make power-ratio`, lane bench `full` |
| Static IR drop, top, six TopMetal2 taps | 1.0% | 0.79% | signoff `ir` |
| Static IR drop, lane, from its pins | 0.6% | 0.08% | signoff `ir` |
| IR drop at 1.25 x full load, both levels added | 2% | 1.09% (sign-off), 1.44% (own maps, VSS) | signoff `ir`, `make power-ratio` |
| Stricter antenna deck, worst cumulative ratio | 180 | 179.5 on the merged top, after the top's antenna stage (177.1 in the lane) | `13_antenna_eco`, `make antenna-strict` |
| Memory BIST, all 17 macros, final netlists | pass | BIST_RESULT 0 | `make bist-sim` |
| Lane outline | 1.5:1, 53% | 1440.96 x 960.12 um, 53.6% with spares and diodes | signoff `placement`, `make check-targets` |
| Top outline | 2:1, at most 10.5 mm2 | 4566.24 x 2283.12 um, 10.425 mm2 | signoff `goals`, `make check-targets` |
| Channels between lanes | <= 25 um | 24.96 um | `make check-targets` |
| Spare groups within reach of every register | about 200 um | lane 186.5 um, top 180.4 um | `make check-spares` |
| Scan chains, spare flops exempt while unused | about 600 flops at most | lane 567, top 370, hclk chain 96 | `make scan-sim`, `make check-spares` |
| Coverage (lines, branches) | 90%, 90% | lane 99.5%, 97.7% by its own bench; top 98.8%, 97.3% | signoff `coverage` |
| Mutants (all, control) | 85%, 70% at a release | lane 93.3%, 100% by its own bench; top 93.3%, 80% | signoff `mutants` |
| DRC (with the extra rules), LVS | clean | clean at both levels | signoff `drc`, `lvs` |
| Kit's recommended rules, TM2.bR in the project's reading | no marker | none on the merged top (release 1.6: 2, the ring's rails) | signoff `drc` (own deck), `make recommended-rules` |

The IR figure at the specification's load adds the two levels' worst
drops and scales them to 1.25 times full load: sign-off's top 0.79% and
lane 0.08% give 1.09%. The project's own maps give 11.70 mV on the top's
VSS and 2.16 mV in the lane, 17.3 mV (1.44%) at 1.25 times full load, and
10.50 mV and 2.39 mV on VDD, 16.1 mV (1.34%). Both lie under the 2% a
rail of the requirements.

Placed cells: lane 26,978 of the function and 650 spares (22,906 after
synthesis), top 18,960 of its own and 960 spares (12,066 after
synthesis), 126,872 of the function and 3,560 spares in all, against the
plan's estimate of 82,000. Of the function's cells, 987 are antenna
diodes: 91 at the lane's inputs and 9 from its antenna stage in each lane,
and 520 at the top's inputs and lane outputs and 67 from the top's
antenna stage. Decap and fill are not counted. The floorplan note
explains the sizing.

## Release 1.7 against 1.6

The 1.6 column is the clean run of release 1.6, the 1.7 column the release
runs of release 1.7 (`runs/signoff_release_1_7.rst`). The lane is the same
block in both.

| Figure | Release 1.6 (`fb9919b`) | Release 1.7 |
|---|---|---|
| TM2.bR markers, project's deck (top) | 2, the ring's north and south rails | 0 |
| TopMetal2 ring: space between the rails, offset from the core | 4, 4 um | 5, 3 um |
| Top netlist (cells without memories and lanes, registers) | 12,066, 2,680 | 12,066, 2,680 |
| Cells of the top, spares (groups) | 18,563, 960 (40) | 18,960, 960 (40) |
| Top antenna diodes (boundary, antenna stage) | 520, 73 | 520, 67 |
| Top decap cells | 144,098 | 143,824 |
| Worst setup, top sign-off (func, shift, mbist) | +0.572, +3.401, +0.572 ns | +0.884, +3.383, +0.884 ns |
| Worst hold, top sign-off (func, shift, mbist) | +0.108, +0.073, +0.108 ns | +0.124, +0.078, +0.124 ns |
| Flat setup, hold (every mode) | +0.756, +0.066 ns | +0.981, +0.066 ns |
| Insertion delay, skew (slow corner, flat) | 2.717, 0.431 ns | 2.677, 0.424 ns |
| Insertion delay, skew (fast corner, flat) | 1.412, 0.186 ns | 1.399, 0.197 ns |
| Latest arrival by branch, flat slow (gather, lanes, others) | 2.655, 2.684 to 2.717, 2.399 to 2.426 ns | 2.643, 2.653 to 2.677, 2.372 to 2.428 ns |
| Port-register skew to the mean, clk_core slow (worst mode) | 0.185 ns (shift; func 0.184 ns) | 0.183 ns (shift; func 0.183 ns) |
| Clock-pin slew at typical, top | 84.7 ps | 110.8 ps |
| Worst memory-pin slew, slow (limit 0.595 ns) | 0.594 ns | 0.362 ns |
| Static IR, top sign-off (VDD, VSS) | 0.79%, 0.73% | 0.79%, 0.73% |
| Standard cells at full load, idle, one lane | 124.1 mW, 2.3%, 31.8% | 124.1 mW, 2.3%, 31.8% |
| Clock network at full load, idle (flat) | 28.42, 1.68 mW | 28.40, 1.68 mW |
| Sign-off power (top with its lanes) | 161.70 mW | 161.70 mW |
| Own IR map, top VDD, VSS at full load | 0.86%, 1.00% | 0.87%, 0.97% |
| Stricter antenna deck, worst ratio (top, lane stage) | 179.7, 177.1 | 179.5, 177.1 |
| Antenna stage rounds and time (top) | 2, 3,757 s, then the limit ECO (35 s) | 1, 3,900 s; the limit ECO found no pin over a limit |
| Top wire length (sign-off) | 3.096 m | 3.201 m |
| Spare reach, top; spares' share of its cell area | 180.4 um, 4.2% | 180.4 um, 4.1% |
| Hand-off worst input hold (hand-off session; func, shift) | +0.153, +0.030 ns | +0.148, +0.065 ns |
| Sign-off | `ste_top` whole and release PASS (32), lane whole and release PASS (30) | `ste_top` whole with `--record` PASS (31, record written) and release PASS (32), lane whole and release PASS (30) |

The placement is release 1.6's; the clock tree and everything after it are
new. Figures that are worse than in release 1.6, and their causes:

- **Clock-pin slew, 110.8 ps against 84.7 ps**, at bank 4's output
  register `dout[40]`, as in release 1.6. Its leaf, `clkbuf_leaf_76__00909_`
  (an `sg13g2_inv_8` at (651, 1264) um), drives eight flops over a box of
  126 x 250 um: bank 4's `dout[40]` to `dout[43]` at y = 1,483 to
  1,488 um, and bank 5's compare and parity pipes and one gather register
  at y = 1,238 to 1,253 um. The limit is 150 ps.
- **Fast flat skew, 0.197 ns against 0.186 ns.** The latest register at the
  fast corner is still bank 1's `dout[0]` on the gather's branch
  (1.399 ns), and the earliest is now
  `u_clock_control.writer_clock_enable`.
- **Own IR map, top VDD 0.87% against 0.86%.** 10.50 against 10.40 mV;
  not traced to a cell. VSS fell from 12.00 to 11.70 mV.
- **Wire, 3.201 m against 3.096 m** (+3.4%). The growth was not traced
  to nets.
- **Setup in shift, +3.383 ns against +3.401 ns**, from the bus slave's
  `request_address[4]` to the control block's `staged_count[8]`. Not
  traced further; the func and mbist setup rose by 0.31 ns.
- **Hand-off input hold in func, +0.148 ns against +0.153 ns**, now
  `scan_in[6]` into `u_accumulator.table_write_data[18]`'s scan input
  (`doc/integration.rst`, Hold at the inputs). In shift it rose from
  +0.030 to +0.065 ns.
- **Cells of the top, 18,960 against 18,563.** The placements are the
  same, so the 397 cells come from the stages after it (clock tree,
  repair, antenna diodes); how they split was not traced.

## Release 1.6 against 1.5

The 1.5 column is the clean run of release 1.5, the 1.6 column the clean
run of release 1.6. The lane is the same block in both.

| Figure | Release 1.5 (`7c18367`) | Release 1.6 |
|---|---|---|
| Top netlist (cells without memories and lanes, registers) | 12,058, 2,679 | 12,066, 2,680 |
| Cells of the top, spares (groups) | 18,556, 912 (38) | 18,563, 960 (40) |
| Top antenna diodes (boundary, antenna stage) | 520, 69 | 520, 73 |
| Top decap cells | 144,248 | 144,098 |
| Worst setup, top sign-off (func, shift, mbist) | +0.957, +3.744, +0.957 ns | +0.572, +3.401, +0.572 ns |
| Worst hold, top sign-off (func, shift, mbist) | +0.105, +0.081, +0.105 ns | +0.108, +0.073, +0.108 ns |
| Flat setup, hold (every mode) | +1.117, +0.066 ns | +0.756, +0.066 ns |
| Insertion delay, skew (slow corner, flat) | 2.715, 0.384 ns | 2.717, 0.431 ns |
| Insertion delay, skew (fast corner, flat) | 1.474, 0.306 ns | 1.412, 0.186 ns |
| Latest arrival by branch, flat slow (gather, lanes, others) | 2.715, 2.647 to 2.685, 2.351 to 2.453 ns | 2.655, 2.684 to 2.717, 2.399 to 2.426 ns |
| Port-register skew to the mean, clk_core slow (worst mode) | 0.216 ns (shift; func 0.132 ns) | 0.185 ns (shift; func 0.184 ns) |
| Clock-pin slew at typical, top | 81.0 ps | 84.7 ps |
| Worst memory-pin slew, slow (limit 0.595 ns) | 0.369 ns | 0.594 ns |
| Static IR, top sign-off (VDD, VSS) | 0.79%, 0.73% | 0.79%, 0.73% |
| Standard cells at full load, idle, one lane | 124.1 mW, 2.2%, 31.9% | 124.1 mW, 2.3%, 31.8% |
| Clock network at full load, idle (flat) | 28.56, 1.60 mW | 28.42, 1.68 mW |
| Sign-off power (top with its lanes) | 161.79 mW | 161.70 mW |
| Own IR map, top VDD, VSS at full load | 0.84%, 0.85% | 0.86%, 1.00% |
| Stricter antenna deck, worst ratio (top, lane stage) | 179.9, 177.1 | 179.7, 177.1 |
| Antenna stage rounds and time (top) | 2, 3,737 s | 2, 3,757 s, then the limit ECO (35 s) |
| Top wire length (sign-off) | 3.022 m | 3.096 m |
| Spare reach, top; spares' share of its cell area | 173.7 um, 4.0% | 180.4 um, 4.2% |
| Hand-off worst input hold (hand-off session; func, shift) | +0.162, +0.054 ns | +0.153, +0.030 ns |
| Sign-off | `ste_top` whole and release PASS (32), lane whole and release PASS (30) | `ste_top` whole and release PASS (32), lane whole and release PASS (30) |
| `make signoff` on a clean clone | 2 h 5 min | 2 h 13 min |

The top was synthesized from the new slave and laid out again, so its
placement, clock tree and routes are new. Figures that are worse than in
release 1.5, and their causes:

- **Setup, +0.572 ns against +0.957 ns at the top and +0.756 ns against
  +1.117 ns flat.** Both are bank 2's BIST comparison, from
  `checker_pipe[1]` to `bist_mismatch`. The placement put the bank's
  mismatch register at x = 1,098 um, 735 um east of its comparator at
  the bank's data pins, and the comparator's last NOR4 (`remap9377`, an
  `sg13g2_nor4_1`) drives 296 um of wire: 1.33 ns at a slew of 1.46 ns.
- **Hold in shift, +0.073 ns against +0.081 ns.** The same path as in
  release 1.5, the removal of `rst_core_n` into the core reset
  synchronizer's first flop at the fast corner. The port's budget now
  counts from bank 2's `checker_pipe[0]`, whose clock arrives at
  1.053 ns; the synchronizer's leaf is at 1.132 ns, and the input buffer
  takes 0.103 ns.
- **Slow flat skew, 0.431 ns against 0.384 ns.** The lanes' clock pins
  are reached 0.03 ns later by the new tree (2.684 to 2.717 ns), and the
  earliest register is `u_clock_control.lane_outstanding[7]`. The fast
  skew fell to 0.186 ns.
- **Clock-pin slew, 84.7 ps against 81.0 ps**, at bank 4's output
  register `dout[40]`, a leaf of the gather's branch.
- **Worst memory-pin slew, 0.594 ns against 0.369 ns** (limit 0.595 ns),
  at bank 7's `A_DIN[33]`. The limit ECO removes what is over a limit,
  not what is near it.
- **Idle power, 2.3% against 2.2% (2.881 against 2.793 mW).** The clock
  network's part, which in idle is the ungated branch, rose from 1.595 to
  1.681 mW. At full load the clock network fell from 28.56 to 28.42 mW.
- **Own IR map, top VSS 1.00% against 0.85%, VDD 0.86% against 0.84%.**
  The worst VSS node is at (2406, 1013) um in the spine, under
  `clkbuf_3_0_0__00911_`, an `sg13g2_buf_16` of the accumulator's branch
  that drives 324 fF. The sign-off command's figures are unchanged.
- **Wire, 3.096 m against 3.022 m.** The growth lies on Metal1 to Metal3
  (+10.6, +23.1 and +33.2 mm) and was not traced to nets.
- **Spares, 40 groups against 38, reach 180.4 um against 173.7 um.** The
  groups cover the registers of the new placement within 200 um.
- **Hand-off input hold in shift, +0.030 ns against +0.054 ns**, on the
  path of the second item. The hand-off's session takes
  `u_gather.load_column_high[3]` as the reference register at the fast
  corner (1.118 ns), and the sign-off command, which reads +0.073 ns,
  bank 2's `checker_pipe[0]` (1.053 ns). In func it is +0.153 ns against
  +0.162 ns, on a frame data input into the frame writer
  (`doc/integration.rst`, Hold at the inputs).

## Release 1.5 against 1.4

The 1.4 column is the clean run of release 1.4, the 1.5 column the clean
run of release 1.5. The lane is the same block in both.

| Figure | Release 1.4 (`e9700e0`) | Release 1.5 |
|---|---|---|
| Top netlist (cells without memories and lanes, registers) | 12,069, 2,677 | 12,058, 2,679 |
| Cells of the top, spares (groups) | 18,556, 912 (38) | 18,556, 912 (38) |
| Top antenna diodes (boundary, antenna stage) | 522, 68 | 520, 69 |
| Top decap cells | 144,147 | 144,248 |
| Worst setup, top sign-off (func, shift, mbist) | +0.730, +3.143, +0.730 ns | +0.957, +3.744, +0.957 ns |
| Worst hold, top sign-off (func, shift, mbist) | +0.095, +0.095, +0.095 ns | +0.105, +0.081, +0.105 ns |
| Flat setup, hold (every mode) | +0.813, +0.066 ns | +1.117, +0.066 ns |
| Insertion delay, skew (slow corner, flat) | 2.659, 0.436 ns | 2.715, 0.384 ns |
| Insertion delay, skew (fast corner, flat) | 1.387, 0.194 ns | 1.474, 0.306 ns |
| Latest arrival by branch, flat slow (gather, lanes, others) | 2.566, 2.638 to 2.659, 2.279 to 2.383 ns | 2.715, 2.647 to 2.685, 2.351 to 2.453 ns |
| Port-register skew to the mean, clk_core slow (worst mode) | 0.147 ns | 0.216 ns (shift; func 0.132 ns) |
| Clock-pin slew at typical, top | 87.4 ps | 81.0 ps |
| Static IR, top sign-off (VDD, VSS) | 0.79%, 0.73% | 0.79%, 0.73% |
| Standard cells at full load, idle, one lane | 124.0 mW, 2.2%, 31.8% | 124.1 mW, 2.2%, 31.9% |
| Clock network at full load (flat) | 28.43 mW | 28.56 mW |
| Sign-off power (top with its lanes) | 161.65 mW | 161.79 mW |
| Own IR map, top VDD at full load | 0.89% | 0.84% |
| Stricter antenna deck, worst ratio (top stage, lane stage) | 179.9, 177.1 | 179.9, 177.1 |
| Antenna stage rounds and time (top) | 2, 4,793 s | 2, 3,737 s |
| Top wire length (sign-off) | 3.046 m | 3.022 m |
| Hand-off worst input hold (hand-off session; func, shift) | +0.038 ns (func) | +0.162, +0.054 ns |
| Sign-off | `ste_top` whole and release PASS (32), lane whole and release PASS (30) | `ste_top` whole and release PASS (32), lane whole and release PASS (30) |
| `make signoff` on a clean clone | 2 h 27 min | 2 h 5 min |

Figures that are worse than in release 1.4, and their causes:

- **Top hold in shift, +0.081 ns against +0.095 ns.** The worst hold is
  now the removal check of `rst_core_n` into the core reset
  synchronizer's first flop, in shift at the fast corner. The port's
  budget counts from the reference register
  `u_clock_control.lane_clock_enable[3]`, whose clock arrives at
  1.051 ns; the synchronizer's flop hangs from another leaf of the
  ungated branch at 1.123 ns, and the path through two buffers takes
  0.134 ns. The hand-off's own session reads +0.054 ns on the same path
  (below). In func and mbist the worst hold rose to +0.105 ns.
- **Insertion delay, 2.715 ns against 2.659 ns slow and 1.474 ns against
  1.387 ns fast; fast skew 0.306 ns against 0.194 ns; port-register skew
  0.216 ns against 0.147 ns.** The tree was built anew on the new netlist,
  and the gather's gated branch now ends latest, at bank 6's output
  register `dout[0]` (2.715 ns flat slow, against the lanes' 2.685 ns).
  In shift every scan flop counts as a port register, so the same
  register at 2.599 ns against the mean of 2.383 ns sets the
  port-register figure; in func it reads 0.132 ns. Each stays inside its
  limit (5.1, 0.7 and 0.5 or 1.2 ns). The slow skew fell to 0.384 ns.
- **Full-load power, 124.1 mW against 124.0 mW (124.142 against
  124.004); one lane 31.9% against 31.8%; sign-off power 161.79 mW
  against 161.65 mW.** In the project's flat analysis all of it is the
  top's new clock tree: its buffers' internal power rose 0.30 mW and its
  wires' switching power fell 0.17 mW (clock network 28.56 against
  28.43 mW; in the one-lane run 11.25 against 11.12 mW), and the
  registers and logic moved by under 0.01 mW. The sign-off command's
  figure grew in the top's own part (16.82 against 16.68 mW, the lanes
  unchanged); its split by group in release 1.4's run was not kept.
- **Hand-off input hold in shift, +0.054 ns**, the path of the first
  item; 1.4's record gave the func figure only. The sign-off command reads
  +0.081 ns on it; the hand-off's session picks
  `u_top_bist.lane_bist_run[2]` as the reference register, and a session
  on the sign-off command's parasitics and reference register reads
  +0.050 ns. The 0.031 ns between that session and the sign-off command
  was not traced (`doc/integration.rst`, Hold at the inputs).

## Release 1.4 against 1.3

The 1.3 column is the clean run of release 1.3, the 1.4 column the clean
run of release 1.4.

| Figure | Release 1.3 (`4062942`) | Release 1.4 |
|---|---|---|
| Cells of the function (lane, top, in all) | 27,333, 18,999, 128,331 | 26,978, 18,556, 126,468 |
| Spare cells (lane, top, in all) | none | 650 in 26 groups, 912 in 38 groups, 3,512 |
| Decap cells (lane, top) | none | 39,515, 144,147 |
| Decap capacitance (lane, top, top with its lanes) | none | 1.31, 5.05, 10.27 nF |
| Lane utilization | 52.9% | 53.6% with spares |
| Worst setup, lane sign-off | +1.458 ns | +1.400 ns |
| Worst setup, top sign-off (func, shift, mbist) | +0.560, +4.030, +0.560 ns | +0.730, +3.143, +0.730 ns |
| Worst hold, lane sign-off | +0.090 ns | +0.091 ns |
| Worst hold, top sign-off (func, shift, mbist) | +0.122, +0.121, +0.122 ns | +0.095, +0.095, +0.095 ns |
| Flat setup, hold (every mode) | +0.512, +0.051 ns | +0.813, +0.066 ns |
| Insertion delay, skew (slow corner, flat) | 2.878, 0.623 ns | 2.659, 0.436 ns |
| Insertion delay, skew (fast corner, flat) | 1.527, 0.286 ns | 1.387, 0.194 ns |
| Latest arrival by branch, flat slow (gather, lanes, others) | 2.878, 2.839 to 2.868, 2.570 to 2.601 ns | 2.566, 2.638 to 2.659, 2.279 to 2.383 ns |
| Port-register skew to the mean, clk_core slow (1.2: 0.196 ns) | 0.343 ns | 0.147 ns |
| Clock-pin slew at typical, top | 103.5 ps | 87.4 ps |
| Static IR, top sign-off (VDD, VSS) | 0.79%, 0.73% | 0.79%, 0.73% |
| Standard cells at full load, idle, one lane | 123.3 mW, 2.1%, 31.8% | 124.0 mW, 2.2%, 31.8% |
| Sign-off power (top, lane) | 161.25, 36.14 mW | 161.65, 36.24 mW |
| Leakage (top, lane, sign-off) | 0.008, 0.007 mW | 0.120, 0.036 mW |
| Standard-cell leakage, flat at full load | 0.030 mW | 0.259 mW |
| Static IR, lane sign-off | 0.03% | 0.08% |
| Own IR map, top VDD at full load | 0.90% | 0.89% |
| Stricter antenna deck, worst ratio (top stage, lane stage) | 179.2, 177.0 | 179.9, 177.1 |
| Antenna stage rounds and time (top) | 1, 1,854 s | 2, 4,793 s |
| Top wire length (sign-off) | 3.096 m | 3.046 m |
| Hand-off worst input hold, func (hand-off session) | +0.136 ns | +0.038 ns |
| DRC with the extra rules | clean at both levels | clean at both levels, rule M1.b included |
| Sign-off | `ste_top` whole and release PASS (32), lane whole and release PASS (30) | `ste_top` whole and release PASS (32), lane whole and release PASS (30) |
| `make signoff` on a clean clone | 1 h 40 min | 2 h 27 min (the top's runs side by side) |

Figures that are worse than in release 1.3, and their causes:

- **Top hold, +0.095 ns against +0.121 ns; hand-off input hold +0.038 ns
  against +0.136 ns.** The worst hold path is `scan_in[0]` into the first
  flop of chain 0, bank 0's output register `dout[0]`, whose budget counts
  from the register nearest the mean arrival. Bank 0's registers are on
  the gather's branch, which reaches them 0.20 ns after that register at
  the fast corner. The flow repaired the path to its 0.12 ns margin
  against its own reference register. The hand-off session picks another
  reference register, and on the sign-off command's parasitics the same
  path reads +0.042 ns there; the remaining 0.054 ns to the sign-off
  command's figure was not traced.
- **Lane setup, +1.400 ns against +1.458 ns.** The worst path is now the
  input `win_data[2]` into `win_data_q[2]`: the port's buffer, a
  `buf_1`, drives 162 fF of wire to the register with a 1.0 ns slew.
- **Static IR in the lane, 0.08% against 0.03%**, at a clock leaf buffer
  on the lane's west edge between the window buffers, at the far end of
  its rail; the limit is 0.6%.
- **Full-load power, 124.0 mW against 123.3 mW; idle ratio 2.2% against
  2.1%.** The decap leaks 0.23 mW over the whole design, which the idle
  run feels most. The other 0.47 mW is switching power: 0.23 mW on the
  combinational nets, 0.14 mW on the registers' and 0.23 mW on the clock
  network's, against 0.15 mW less internal power in the tree.
- **Stricter antenna deck, 179.9 against 179.2**, under the project's 180.
  The first round's 64 diodes rerouted two nets into new gates near 199,
  and a second round mended them. Each round costs a full reading of the
  deck, which the decap made longer (1,571 s against about 900 s), so the
  top's antenna stage took 80 min.

## Release 1.3 against 1.2

The 1.2 column is the clean run of release 1.2 (the ECO's top with the
released lane). The 1.3 column is the clean run of release 1.3. Both
tops are from one netlist each; the lane is the same block, its GDS equal
to release 1.2's but for time stamps.

| Figure | Release 1.2 (`5fc737f`) | Release 1.3 |
|---|---|---|
| Top die | 4754.88 x 2377.62 um, 11.305 mm2 | 4566.24 x 2283.12 um, 10.425 mm2 (-7.8%) |
| Top core | 4587.84 x 2294.46 um | 4445.28 x 2222.64 um |
| Margins (top and bottom, sides) | 41.58, 83.52 um | 30.24, 60.48 um |
| Spine between the lane rows | 374.22 um, table at its east end, 90 um channels both sides | 302.40 um, table at its west end, 100 um channel to lane 0 |
| Strip between the bank column and the lanes | 896.48 um | 753.92 um |
| Bank column gap | 333.74 um | 261.90 um |
| Global-route overflow of the top (first route, after repair) | 0, 1 | 1, 1 |
| Placed cells (top, in all) | 18,979, 128,311 | 18,999, 128,331 |
| Top antenna diodes (boundary, antenna stage) | 521, 69 | 520, 52 |
| Top wire length (sign-off) | 3.336 m | 3.096 m (-7.2%) |
| Worst setup, top sign-off (func, shift, mbist) | +0.706, +1.326, +0.706 ns | +0.560, +4.030, +0.560 ns |
| Worst hold, top sign-off (func, shift, mbist) | +0.101, +0.101, +0.101 ns | +0.122, +0.121, +0.122 ns |
| Flat setup, hold (every mode) | +0.784, +0.051 ns | +0.512, +0.051 ns |
| Insertion delay, skew (slow corner, flat) | 2.784, 0.573 ns | 2.878, 0.623 ns |
| Insertion delay, skew (fast corner, flat) | 1.421, 0.292 ns | 1.527, 0.286 ns |
| Clock-pin slew at typical, top | 92.1 ps | 103.5 ps |
| Port-register skew to the mean, clk_core slow | 0.196 ns | 0.343 ns (limit 0.5) |
| Standard cells at full load, idle, one lane | 122.9 mW, 2.2%, 31.9% | 123.3 mW, 2.1%, 31.8% |
| Static IR, top sign-off (VDD, VSS) | 0.80%, 0.75% | 0.79%, 0.73% |
| Own IR map, top VDD at full load | 1.07% | 0.90% |
| Stricter antenna deck, worst ratio (merged top) | 179.1, 0 markers | 179.2, 0 markers |
| Hand-off worst input hold, fast (hand-off session) | +0.041 ns | +0.136 ns (func), +0.091 ns (shift) |
| Sign-off | `ste_top_eco` whole and release PASS (33), lane whole and release PASS (30), released `ste_top` whole PASS (31) | `ste_top` whole and release PASS (32), lane whole and release PASS (30) |
| `make signoff` on a clean clone | 3 h 15 min (with the ECO's top) | 1 h 40 min |

Figures that are worse than in release 1.2, and their causes:

- **Top setup, func and mbist, +0.560 ns against +0.706 ns.** The worst
  path is now the point table's read into its output register
  (`u_point_table.u_table.dout[25]`): the table's access takes 6.79 ns at
  the slow corner, the register sits 280 um west of its data pin, where
  the placer put it between the gather and the accumulator, behind two
  buffers (0.70 ns), and its clock, on the accumulator's gated branch,
  arrives 0.25 ns before the table's own. In release 1.2 the worst path
  was the top BIST's march into bank 1.
- **Flat setup, +0.512 ns against +0.784 ns.** The path is release 1.2's:
  `s_axis_frame_tvalid` into `u_clock_control.accumulator_clock_enable`,
  whose budget counts from the reference register nearest the mean
  arrival. That register's clock is 0.09 ns later on the new tree (below),
  and the data path from the west pins to the clock control beside the
  clock root takes 0.19 ns more; it crosses the spine's west end, where
  the point table now stands.
- **Skew, 0.623 ns against 0.573 ns; insertion 2.878 ns against 2.784 ns;
  port-register skew 0.343 ns against 0.196 ns.** The worst pair is
  `u_clock_control.lane_outstanding[0]` (earliest, on the ungated branch
  beside the clock root) and `u_frame_store.gen_bank[1].u_bank.dout[21]`
  (latest, at bank 1 in the column's south-west corner, on the gather's
  gated branch). That branch reaches the register 0.35 ns later than in
  release 1.2: 0.09 ns more on the trunk from the west pin to the root,
  whose buffers drive 0.24 pF against 0.19 pF, and 0.26 ns more in the
  gate and its subtree, which the tree builder made deeper. The bank
  output registers are now the design's latest, 0.09 ns after the lanes'
  latest, where in release 1.2 the lanes were latest. Each figure stays
  inside its limit.
- **Clock-pin slew at typical, 103.5 ps against 92.1 ps**, at a bank
  output register on the same branch; the limit is 150 ps.
- **Full-load power, 123.3 mW against 122.9 mW.** The activity now covers
  exactly the load window; release 1.2's run had up to 200 idle cycles
  after it, about 0.5% of the window, and the top's wires are 7% shorter.
  The sign-off command's own figure, over its window, is 161.25 mW against
  161.47 mW.
- **Stricter antenna deck, 179.2 against 179.1**, under the project's 180.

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
stated the order of the backward rows wrongly (`c744704`). Release 1.3
takes the RTL and bench patches of release 1.2's ECO 1 into `rtl/`, `tb/`
and `model/` (`0c9a128`), which the lock now holds. Release 1.5 changes
the top's bus slave, control block, sequencer and top module (`5670145`
and `420e168`) and the bench and its reference model (`5b0cbe3`); the
lane's RTL is release 1.4's. Release 1.6 changes the top's bus slave
alone (`54006ef`). Outlines of release 1.0:

| Level | Die (um) | Area (um2) |
|---|---|---|
| ste_lane | 1474.56 x 982.80 | 1,449,198 |
| ste_top | 4808.16 x 2404.08 | 11,559,201 |

## What is open

- The bench's `limits` run fails at seed 2, on the RTL of releases 1.4
  to 1.7 ("a noise pair at L = 2 counts results before the pair with
  N = 0"); sign-off runs seed 1. Not traced.
- The `resets` run's sweep of `rst_core_n` over core-register accesses
  checks its own reach (falls before, in and after each access, each hclk
  cycle hit), and those checks were never seen failing on a bad input. The
  reference model cannot take back the drift pass of a pair with N = 0,
  so the bench never clears RUN with one in flight.
- Release 1.7's `make signoff` ran from an empty `build/` at `23f5ef8`,
  one commit before the release commit `9ac6eee`, and failed there only
  the top's record check, whose figures were release 1.6's. The top's
  whole run with `--record`, which wrote the new record, and its release
  run at `9ac6eee` used that build; `make signoff` as a whole was not run again at `9ac6eee`, which
  changes only `runs/signoff.csv`.
- The project's TM2.bR deck was seen failing on a drawn case of five pairs
  of lines and on release 1.6's grid only, and was not compared with the
  kit's deck on other shapes, such as lines wide over part of their
  length. The kit's own TM2.bR, as installed, still marks a wide line
  beside a narrow one but not two wide lines; the project's deck stands in
  for it in the sign-off command and in `make recommended-rules`.
- The ring's change moved the clock tree: on release 1.6's grid the clock
  tree stage builds a different tree from the same placement. What in the
  grid the tree builder reads was not traced.
- The bus slave's timing sweep (`make slave-timing-sweep`) runs the slave
  alone, with the slow corner's delays on placement-estimated wires, its
  own small hclk tree and one phase between the clocks. Timing checks are
  off, so a flop that settles late is not modelled. Its checks for an OKAY
  in reset, an ERROR after the answering edge, a partial write, wait
  states outside a transfer and a slow final read were never seen failing
  on a bad input; the stale request and the hang were seen only on the
  patched slave of `tests/cases/ahb_slave_request_kept.patch`, since the
  netlist of release 1.5's slave gives the broken responses but not the
  hang. It allows either response within 1 ns of the answering edge.
- The copy's fanout check (`make check-core-reset-copy`) is structural: it
  passes any one register at a data input, counts paths that constants
  block, and sees no delays.
- `hreadyout` and `hresp` leave the slave through a gate after their
  registers, since in the answer cycle they follow `core_in_reset`, which
  samples the asynchronously falling copy. The sample has the rest of the
  hclk cycle to settle before the master takes the response; no
  metastability figure was computed.
- The `CORE_WAIT` branch on the core's ready flag falling is not covered
  by the bench, since `core_in_reset` always rises first.
- The top's spares take 4.1% of its cell area, over the 1% to 2% that
  the plan starts from, since its 2,680 registers are spread from the
  bank channels to the clock root.
- The flat timing check's parasitics item now leaves out drivers that
  load nothing (2,944 open outputs of spare cells); a bad input that
  fails the new split has not been written.
- The plan put the point table in front of lanes 1 and 3. It sits in
  front of lanes 0 and 2, since there 367 wires pass it against 481 and a
  100 um channel routes (`runs/top_area.rst`).
- In shift mode the hand-off's worst input hold (`rst_core_n` into its
  synchronizer) reads +0.065 ns in the hand-off's session, +0.059 ns in a
  session on the sign-off command's parasitics, and +0.078 ns in the
  sign-off command. The sessions choose different reference registers,
  and why was not traced (release 1.6: +0.030, +0.030 and +0.073 ns;
  `doc/integration.rst`, Hold at the inputs).
- The residual counters' register logic: the mutant draw of the merged
  RTL put no mutant in it, so the six `[[fault]]` entries of `ste_top`
  stand for it. The bench assumes that a result's record leaves within 32
  cycles of its take, which the specification does not bound, and with
  the seeds in use the records next to the L write and the CLEAR_COUNTERS
  at a pair's last result had residual 0, so the either-way rule of
  review case E-5 was not exercised there.
- Release 1.2's `make signoff` ran one commit before its release commit
  (`runs/signoff_release_1_2.rst`).
- The lane draw's two survivors, an engine stepping in rounds where it
  has no row and a column mask bit stuck at 1, change no lane output
  (`runs/lane_mutants.rst`). The lane monitor, part of the locked bench,
  sees a reset only at an edge of the lane's clock, and `ste_gate_check`
  reports a gated clock that did not run after a reset applied and
  released with the clock stopped; the lane bench orders its runs around
  both, and neither is mended.
- The top's mutant draw, the same on the merged RTL, catches 28 of 30
  over all modules and 16 of 20 control mutants, against 85% and 70% at a
  release. Its six survivors, the same numbers as before the merge,
  changed no port in any of the twelve runs of the release 1.1 bench
  (`runs/port_trace.rst`; not run again with the merged bench); among them are a staged-row gate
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
- The placed design has 126,872 cells of the function and 3,560 spares
  in release 1.7 (126,475 in 1.6, 126,468 and 3,512 spares in 1.5 and 1.4,
  128,331 cells in 1.3, 128,311 in 1.2, 128,013 in 1.1.1,
  166,249 in 1.1 and 143,956 in 1.0), against the plan's 82,000, at the
  lowest `LANE_ENGINES` setting.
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
| `make ci` | The test command: lock, model tests, bench, coverage and mutants at both levels, the lane's flow through global placement, its equivalence proof, early sign-off on both levels, floorplan checks, the IR tap, port-trace, antenna, core reset fanout and recommended rule checks on their bad inputs, and the bus slave's timing sweep with its bad cases |
| `make place-lane`, `make place-top` | Synthesis to detailed placement |
| `make gds-lane views-lane gds-top views-top` | Routing, GDS and the views the top is built on |
| `make signoff` | Both levels from a clean checkout, the sign-off command on each (whole and release runs; the top's two side by side with the project's own checks) and the pictures |
| `make signoff-lane`, `make signoff-top` | The sign-off command on one level |
| `make netlist-sims project-checks` | The project's own checks: scan shift, four-state reset, memory BIST, the system bench on the flat final netlist, flat timing, power ratios and IR maps, the decap table, targets, spare groups and scan chains, the 512-point run, IR taps, the port trace, the stricter antenna deck, the bus slave's timing sweep, the core reset copy's fanout, the kit's recommended rules |
| `make slave-timing-sweep`, `make check-core-reset-copy` | The fall of `rst_core_n` swept in 5 ps steps over a core-register write and read of the bus slave's netlist with the slow corner's delays; the copy of the core reset traced through the top's netlists to the registers that take it |
| `make recommended-rules` | The kit's DRC runner with its recommended rules on the tables that hold them (TopMetal2, pads, MIM, npn substrate tie), and the project's reading of TM2.bR (`scripts/tm2_wide_space.drc`, also an own deck of the sign-off command), on the merged top |
| `make port-trace`, `make port-trace-expected` | The bench's twelve runs against the expected port traces, or the traces written anew from the RTL |
| `make handoff` | Hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, stand-alone SDC for each mode and corner, power reports, IR maps), the stand-alone SDC check and its two bad cases, and the top's worst input hold in each mode beside the same path on the sign-off command's parasitics (`make handoff-hold-trace`) |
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
| `5_global_place`, `6_scan_stitch`, `7_detail_place` | `spares.tcl` | Placement, scan chains stitched by location, spare groups created and legalized |
| `9_clock_tree` | `clock_tree.tcl` | Clock tree, timing repair against the views' latencies |
| `10_global_route` | `global_route.tcl` | Boundary diodes, global route, repair, the flow's antenna repair |
| `11_detail_route` | `detail_route.tcl`, `decap.tcl` | Decap, LOCKED; detailed route, routed repair of limits and hold |
| `12_fill` | `fill.tcl` | Plain fill in the sites that decap left |
| `13_antenna_eco` | `antenna_eco.tcl` | The stricter antenna deck on the level's GDS, a diode beside each gate at or over 180 (memory gates mapped to their pins by a table extracted from each memory's layout), an incremental route of the touched nets, at the top a routed repair of limits and hold, and the deck again, up to three rounds |
| `14_limit_eco` | `limit_eco.tcl` | Each net with a pin over its library limit after the antenna rounds routed again on its own, every cell held; stops if a pin is still over; a level without one keeps the antenna stage's database |
| `final` | `final.tcl` | Decap count against the count inserted, extraction and final reports; stops on any pin over a slew, capacitance or fanout limit |
| `final.gds` | `gds_merge.py` | GDS merged with the cells, SRAMs and, at the top, the lanes |

At the top each round's new routes are repaired for limits and hold
before the deck reads them again; the lane's rounds have needed no repair,
and none runs there. After the deck's last reading only the limit ECO
changes routes, and `make antenna-strict` reads the final GDS with the
same deck. The antenna stage's report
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
