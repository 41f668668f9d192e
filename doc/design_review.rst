Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and worked concrete cases through it. A
second reading of the plan added the cases R-1 to R-4, and the plan of the
lane's register clock gates for release 1.1 the cases CG-1 to CG-5. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A point with no vertical motion takes 2 x 17 x 256 / E cycles of
       matching plus about 7 cycles of compare tree and 12 of turnaround,
       2195 cycles at E = 4 against 2176.5.
     - serious
     - Both terms are in the throughput budget. The target is measured on
       the workload, whose motion field was fixed from the physiology
       before any RTL was measured. The zero-motion figure is reported and
       listed as a miss while it exceeds the target.
     - ``workload`` prints point_cycles and lane_pes, ``zero`` prints
       zero_point_cycles, ``throughput`` (``make throughput-run``) checks
       the full point table
   * - DR-2
     - A lockstep backward start needs 19 reads from the single-port buffer
       at E = 4, so the first backward accumulate comes at about cycle 21.
     - serious
     - The first backward group starts skewed and the rows that every
       backward start needs are read during the last forward round.
     - turnaround assertion in the lane on every point of every run,
       ``grids`` with dx, dy of +/-8 and 0
   * - DR-3
     - With a grid of 1 to 3 points, or one lane, the gather reads a point's
       position for the next pair before its last result is written, and
       the motion is counted twice.
     - serious
     - The gather holds back a point whose previous result is not in the
       point table (tag bit), and the drift pass waits for every result.
     - ``grids``: counts 1 to 4 with four lanes and with one lane
   * - DR-4
     - Two other lanes' loads queued ahead make the refill of a freed
       buffer 768 cycles late, and an engine idles a row time.
     - serious
     - The gather serves the lane with the least queued work first. Engine
       idle cycles are counted in IDLE_CYCLES.
     - ``workload`` reports idle engine cycles, ``gating`` starts all four
       lanes in phase
   * - DR-5
     - A gate enabled by a lane-side busy flag never reopens. Clearing a
       lane enable mid-point hangs the pair. A gated writer with TREADY high
       loses the TUSER beat.
     - serious
     - Gate enables come from ungated top flags, a lane enable only stops
       new points, TREADY comes from an ungated flop and is low while the
       writer is gated.
     - ``gating``: first frame after a long idle, lane disabled mid-point,
       frame while the writer is gated
   * - DR-6
     - ``hresetn`` between the core's synchronizer stages and its load makes
       the core load zero or a mix of bits.
     - serious
     - The held data has no reset and loads only on a write, the bus side
       waits for the acknowledge to fall after ``hresetn``, and a cut-off
       write lands whole or not at all.
     - ``resets``: ``hresetn`` in each cycle of a configuration write
   * - DR-7
     - A BIST start during tracking breaks the macros' enable rule and
       overwrites data in flight, and a gated lane never runs its BIST.
     - serious
     - A start is accepted only with the core idle, each macro is disabled
       for a cycle around a change of A_BIST_EN, A_BIST_CLK shares the
       A_CLK net, BIST opens the gates and the table is reseeded after it.
     - ``bist``: start in the middle of a pair is refused, tracking after
       BIST
   * - DR-8
     - At 1150 x 765 um and 53% the lane leaves 16.5 um2 a cell, less than a
       scan flop.
     - serious
     - Outlines are set from the first synthesis's cell area.
     - first synthesis and the routed lane (runs: first synthesis, lane
       first route), 52.6% at 1474.56 x 982.80 um
   * - DR-9
     - 60 um channels between facing banks fill the column and carry two
       rows of about 347 pins, and 40 um channels have failed global
       routing in this kit.
     - serious
     - Channels of at least 80 um in a 1851 um column. The routed top
       showed the column gap, not the channels, to be the bottleneck, so
       the channels are 100 um and the gap takes the rest.
     - the top's global route (runs: top congestion), channels of 100 um,
       no overflow before or after repair, no router violation
   * - DR-10
     - TopMetal2 is horizontal in the kit's LEF, so north-south straps from
       the north and south taps cannot be generated as planned.
     - serious
     - TopMetal2 east-west with TopMetal1 north-south in the top's own
       regions, decided on the measured drop.
     - the top's static IR drop from the six taps (runs: top first route,
       sign-off ``ir``)
   * - DR-11
     - Eight root gates and the ungated branch exceed the fanout limit of
       8 on the first branch, one more buffer level of about 0.15 ns.
     - minor
     - In the insertion delay budget.
     - ``make flat-timing`` (insertion and skew in the README's targets)
   * - DR-12
     - The macro's Liberty has no arc on A_BIST_EN, so case analysis on it
       matches no path and fails the exceptions check.
     - minor
     - BIST paths are timed in func, and mbist's SDC has case analysis only
       where it removes logic.
     - sign-off's sdc and exceptions checks in the mbist mode, passed on
       both levels
   * - R-1
     - Port budgets counted from the clk_core port edge ignore the outside
       logic's own insertion delay, so a frame input passes sign-off and
       fails in silicon.
     - serious
     - Every port budget counts from the mean clock arrival at the
       registers (``at_mean_arrival``), which models an outside clock
       balanced to the achieved insertion delay at each corner. Lane ports
       are budgeted the same way.
     - sign-off's sdc and slack checks at both levels
   * - R-2
     - BIST overwrites both frame slots, yet the next frame would be matched
       against the stored frame.
     - serious
     - BIST empties both slots, holds TREADY low and makes the next frame
       the first.
     - ``bist``: BIST between two frames of a running sequence
   * - R-3
     - With the sink stalled at the end of a pair, a result of the next pair
       can be taken before the current pair's last one, so a packet holds a
       point twice and TLAST moves.
     - serious
     - Results carry their pair tag, and the accumulator takes no result of
       the next pair until the current pair is complete and its drift pass
       has ended.
     - ``commit``: sink stalled across a pair boundary
   * - R-4
     - The plan does not say when a new grid takes effect, so a count
       changed mid-pair can leave a pair that never ends.
     - serious
     - Grid registers are staged and applied together by COMMIT at the next
       pair boundary, which reseeds the points and starts a new cycle.
     - ``commit``: grid committed mid-stream and count lowered mid-pair
   * - CG-1
     - Each gate's clock pin is a plain sink of the lane's tree, so a gated
       register is clocked a gate and a buffer level (about 0.4 ns) after
       an ungated one. Skew then reaches 0.52 + 0.4 = 0.92 ns against 0.7,
       and hold from an ungated flop into a gated one shrinks by the same.
     - serious
     - The tree builder takes each gate's clock pin as a sink with the
       latency of the subtree below it and balances the levels. The
       routed 1.1 lane puts the latest sink behind a gate (compare tree
       stage two), and the skew across both levels is 0.572 ns at the slow
       corner.
     - ``make flat-timing``: skew and insertion in every mode at both
       corners, hold at the fast corner
   * - CG-2
     - The lane's latency from its pin rises with the gated subtrees while
       the plan leaves the top's tree unchanged, so the top's registers
       would be clocked early against the lanes.
     - serious
     - The top's tree is balanced to the latency that the lane's timing
       views give, as in release 1.0, so it follows the lane. The lane's
       port budgets count from the mean arrival at its port registers,
       which stay ungated.
     - ``make flat-timing``; sign-off's ``clocks`` and ``slack`` at both
       levels
   * - CG-3
     - A gate may drive 8 pins, so groups of 64 to 110 flops need two buffer
       levels below the gate, and the planned insertion of 2.5 + 2.0 +
       0.7 ns exceeds 5.1 ns.
     - minor
     - The budget is taken from the measured tree (2.53 ns at release 1.0),
       not from the plan's first split. With the subtrees the routed 1.1
       design reads 2.687 ns, against 5.1 ns. The table gives flops a gate.
     - ``make flat-timing``: insertion in every mode at both corners
   * - CG-4
     - The gates do nothing in idle, so the idle and one-lane ratios rise
       when full load falls. A 10% lower full load needs idle at most 13.5%
       and one lane at most 38.5% of the release 1.0 full load.
     - minor
     - Release 1.0 reads 1.6% idle and 30.5% for one lane, so both keep
       their margin. The three power runs are measured again on 1.1.
     - ``make power-ratio``
   * - CG-5
     - With the test enable on ``test_mode`` every gate is open in capture
       too, so stuck-at faults on the enables and their decoders are not
       observed by scan.
     - minor
     - No change: the gates open in test mode, as the specification's test
       section requires for every gate, so the chains and capture behave as
       in release 1.0. The enables are checked in simulation instead, by the
       assertions beside each gate (``ste_gate_check``). The loss of
       stuck-at coverage on about 33 enable nets a lane is not measured.
     - every bench run, through ``ste_gate_check``; a gate forced open
       fails the bench (run record of release 1.1)

ECO 1: residual counters (release 1.2)
--------------------------------------

The plan's section on ECO 1 was reviewed against the requirements, the
released RTL, bench and flow. Three serious and four minor findings. A claim
that a second configuration of the top fails the lock check unless a
limits file of its own name is locked was not upheld: ``ste_top_eco``
includes the locked top limits, and its lock check passes.

The rows name the runs of release 1.2. Since release 1.3 the counters are
part of the sources and ``ste_top_eco`` and the ECO's targets are gone: the
system bench carries the register cases (E-1, E-5), ``make scan-sim`` reads
the top's own chain table (E-3), ``tests/cases/port_trace.txt`` holds the
bench's trace with the register cases (E-4, ``make port-trace``), the top's
tree is built again with the counters' flops in it (E-2), and the fault of
E-6 is ``fault_residual_live_kept``, a ``[[fault]]`` of ``ste_top``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E-1
     - RUN cleared, a refused BIST start or a commit write in mid-pair would
       clear LIVE, so with N = 64, L = 4, 5 results over L before RUN falls
       and 3 after, LAST reads 3 instead of 8.
     - serious
     - Only ``rst_core_n`` and CLEAR_COUNTERS clear the counts. A commit and
       an accepted BIST start wait for an idle core, where LIVE is 0.
     - patched bench: RUN cleared, a refused BIST start and a commit write,
       each in mid-pair, with LAST against the reference model
   * - E-2
     - The tree's leaves hold 8 sinks, the fanout limit, so the 25 new flops
       cannot join their neighbours' leaves, and a new leaf breaks the
       frozen clock tree unless listed.
     - serious
     - New leaf buffers (four), driven from branches of the control block's
       clock with a free load, listed as exceptions to the frozen check.
     - ``ste_top_eco`` fanout, frozen and clock checks; ``make flat-timing``
       for skew and insertion
   * - E-3
     - The scan shift simulation reads the release's chain table, so a chain
       with new flops in it fails.
     - serious
     - The ECO stage writes its own chain table, which the checks read from
       the ECO's folder.
     - ``make scan-sim`` on the ECO's netlist
   * - E-4
     - Register cases added to a run change its hclk trace, which the traced
       bench compares with the released file.
     - minor
     - The bench patch carries its own expected trace, made from the patched
       RTL. The released bench keeps the released trace.
     - ``make eco-port-trace``, ``make eco-regression-trace`` and
       ``make flat-bench``
   * - E-5
     - A write of L or a CLEAR_COUNTERS between a result's take and its count
       has no defined outcome, and a clear in the cycle of a pair's end has
       no winner.
     - minor
     - L is read in the cycle of the count, the outcome in the gap is free,
       and the clear wins. The interface note states both.
     - patched bench: L written and CLEAR_COUNTERS at a pair's last result
   * - E-6
     - FRAMES' pairs completed saturates at 0xFFFF, so LAST would freeze if
       moved by that count.
     - minor
     - The sequencer's ``pair_completed`` pulse moves LAST.
     - fault ``eco_fault_live_kept`` (LIVE not restarting) must fail the
       patched bench
   * - E-7
     - "Twice the cones' count" is no figure of a run.
     - minor
     - The cone comparison counts 519 cells (494 logic cells and 25 flops),
       so ``cells_added`` is held to 1,038, every added cell included.
     - ``ste_top_eco`` goals

Release 1.3: the top on a smaller outline
-----------------------------------------

The plan's section on release 1.3 was reviewed against the requirements,
the released floorplan note and script, the top's congestion record, the
top RTL and the lane's ports. Four serious findings were upheld; one claim,
that release 1.2 could no longer be rebuilt once the lock holds the merged
sources, was not, since a release is rebuilt from a clean clone of its own
commit with no lock beside it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A-1
     - At 10.2 mm2 the spine is 253 um, and the point table would face a
       lane edge across 21 um of rows; neither the strip nor the column gap
       takes it, and rotation is barred.
     - serious
     - The table sits where a lane edge carries no port: in front of a
       lane's lower window buffer, with a channel on its pin side and the
       halo behind. In front of lanes 1 and 3, as planned, an 80 um channel
       ran 2,059 tracks short at global route; in front of lanes 0 and 2,
       at the spine's west end, with a 100 um channel and margins of eight
       rows, it routes at 10.425 mm2 (``runs/top_area.rst``).
     - ``make check-floorplan-top`` and sign-off's ``placement`` on the
       new outline; the top's global route and ``make check-targets``
       (``ste_top_die_area``)
   * - A-2
     - The wires that pass the table were counted as 270; the RTL gives
       about 355 besides the table's own buses.
     - serious
     - Counted from the placed netlist at cuts along the table
       (``scripts/table_wires.tcl``): 481 at the west end of a table in
       front of lanes 1 and 3 (453 passing), 367 in front of lanes 0 and 2
       (333 passing). The channel is sized from the second count.
     - the top's global route, overflow and congestion map at the table
       (``runs/top_area.rst``)
   * - A-3
     - Applied byte for byte, the bench patch points the port-trace
       checker at ``eco/port_trace.txt``, which leaves the main line.
     - serious
     - ``rtl/`` and ``tb/`` take the patches exactly; ``verif/`` keeps its
       release path and ``tests/cases/port_trace.txt`` takes ECO 1's
       trace.
     - ``make port-trace`` (twelve runs against the file), ``make
       flat-bench``, and the six ``[[fault]]`` entries of ``ste_top``, each
       failing the bench on its own register check
   * - A-4
     - The column gap (243 um at 10.46 mm2) rested on a misread record.
     - serious
     - Judged at global route before the outline was fixed: with a
       243.02 um gap the gap ran at most three single tracks over, at its
       mouth on the column's east edge, and at the chosen 261.9 um one, so
       the gather's multiplexers stay in it.
     - the top's global route, overflow in the gap (``runs/top_area.rst``)


The plan's section on release 1.4, spare cells and decap in both levels
with release 1.2's timing margin back, was reviewed against the
requirements, the plan, the release 1.3 floorplan note, the flow scripts,
the sign-off configurations and records, the kit's LEF and the sign-off
command's notes on layout and ECOs. Three serious and two minor findings
were upheld.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - SP-1
     - The decap cells are CORE SPACER, like fill: inserted after the
       clock tree, every later legalization moves them, and the antenna
       stage's ``remove_fillers`` deletes them, so the GDS would hold none.
     - serious
     - Decap goes in at the start of the detailed-route stage, after the
       global-route stage's diodes and repair, LOCKED, with a fourth of the
       decap taken out again away from the clock tree so that repair and
       diodes find sites. The antenna stage removes and places only plain
       fill, by master name. The final stage fails when the decap count
       differs from the count inserted.
     - ``final.rpt`` of each level (``decap cells: N, as inserted``),
       ``make decap-table`` on the final DEFs, sign-off's ``drc`` with
       the extra rules at both levels
   * - SP-2
     - A metal-only ECO under ``[frozen] base_layers`` cannot add a diode
       or a buffer; ECO 1 needed one diode and 27 repair cells.
     - serious
     - Each spare group holds two antenna diodes, two delay cells and two
       buffers; the groups near any register hold more than ECO 1 needed.
       The next job's ECO uses only spares or a change of layer.
     - the spare count by kind in the floorplan note and in ``make
       check-spares``; the next job's ``[frozen]`` check
   * - SP-3
     - Plain spare flops would add functional flops outside every chain,
       which neither the chain check nor the shift simulation would see.
     - serious
     - The spare flops are the kit's scan flops with SCD and SCE tied. The
       chain check exempts unused ``spare_*`` flops by name and fails on
       any functional flop without a scan input or off the chain table.
     - ``make check-spares`` (``scan_chains_*``) and ``make
       check-spares-bad`` with a plain flop in the lane's function
       (``chain_plain_flop.txt``); ``make scan-sim``
   * - SP-4
     - The top's groups left the bank channels' 512 output registers up to
       800 um from a group.
     - minor
     - Groups follow the registers: a greedy cover at 180 um puts groups
       in each bank channel as well, and the resulting share of the
       level's cell area is stated.
     - ``make check-spares`` (``spare_reach_*``, largest
       register-to-group distance on the final DEF) and ``make
       check-spares-bad`` with the lane's eastern groups dropped
       (``spare_group_dropped.txt``)
   * - SP-5
     - The decap was to be sized from sign-off's top power, which includes
       the SRAMs and the lanes' own runs, and P / (V^2 f) was called a
       charge.
     - minor
     - Each level's decap is set against the capacitance that its
       standard cells switch in a cycle at full load, from the power
       check's standard-cell rows; the droop is labelled an estimate.
     - ``make decap-table`` (``scripts/decap_table.py``), the table in the
       floorplan note
