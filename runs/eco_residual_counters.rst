ECO 1: residual counters (release 1.2)
======================================

ECO 1 adds RESIDUAL_LIMIT (0x034) and RESIDUAL_COUNT (0x038) to the control
block. The released sources stay as they are. The RTL patch and the bench
and model patch in ``eco/`` are applied to a copy under ``build/eco/src``,
the copy is synthesized with the release's script and settings, and the
change is carried into the released top's routed database (after its
antenna stage) by ``flow/eco_residual_counters.tcl``. The release's antenna,
final, GDS and view stages then run on the ECO's folder. The lane is the
released block. The figures below were first written from the working
build of commit ``81e8c12`` and later. The clean release run (one ``make
signoff`` on a fresh clone of ``cc7e997``, then ``make handoff``, recorded
in ``signoff_release_1_2.rst``) gave the same stage report, layouts,
netlists and figures, and its verdicts stand at the end.

Sources against release 1.1.1
-----------------------------

``git diff --stat e9c5e7b -- rtl tb design.json designs flow/*.tcl constraints``
lists one new file, the ECO's own stage script::

    flow/eco_residual_counters.tcl | 816 +++++++++++++++++++++++++++++++++++

Nothing in ``rtl/``, ``tb/``, ``design.json``, ``designs/``, the release's
stage scripts or its constraints changed.

Cones
-----

``scripts/eco_cones.py`` compares the two synthesized netlists endpoint by
endpoint (register inputs, output ports, memory and lane pins) by register
name. Synthesis of the patched RTL restructured logic well outside the
control block: 2,255 endpoints in seven blocks had cones of another
structure. Structure alone would have copied 8,819 cells, so each such pair
of cones is compared by function over its shared leaves, by truth table up
to 16 leaves and by a SAT miter above that. 2,190 were proved equal, and 65
proved different.

========================================== =====================================================
Item                                       Count
========================================== =====================================================
changed endpoints (register inputs)        65 (45 in ``u_ahb_slave``, 20 ``u_control.read_data``)
new flops, all in ``u_control``            25
cells of the new cones (logic)             494
changed cones' own cells with the flops    519
========================================== =====================================================

The ``cells_added`` goal is twice the 519, that is 1,038, and holds every
added cell (review case E-7).

ECO stage
---------

The stage reads the tables, creates the cone nets and cells (flops as their
scan twins), joins each changed endpoint to its new cone, places each new
cell at the mean of its connections, joins each leaf to the nearest net of
its buffer tree, and removes the start cells whose outputs then drive
nothing. Every start cell is locked while the new cells are legalized.
Repair sees only the new cells and touched nets, with the release's margins
(capacitance 25%, slew 20%, hold 0.12 ns). The touched nets lose their wires
and are routed again from Metal2 up, and the fill goes back in.

From ``12_eco.rpt``::

    start: 18694 cells other than fill
    new cells: 519, of which flops: 25
    changed endpoints joined to new cones: 65
    cells removed by the sweep: 253
    cells added by repair: 27
    cells added: 550
    cells removed: 253
    cells resized: 0
    cells moved: 0
    nets rerouted: 915

Detailed routing ended with 0 violations. After extraction in the flow the
top read setup +0.862 ns and hold +0.120 ns (release 1.1.1 start: +0.877 and
+0.121).

Clock leaves (review case E-2). The 25 flops got four leaf buffers of the
leaves' own master, each on a branch of the ungated clk_core tree with a
free load::

    eco1_clkbuf_leaf_0 on clknet_4_1__f_clock_ungated8947: 7 flops, 77.6 um from the branch's driver
    eco1_clkbuf_leaf_1 on clknet_4_2__f_clock_ungated8947: 7 flops, 212.2 um
    eco1_clkbuf_leaf_2 on clknet_4_3__f_clock_ungated8947: 7 flops, 371.1 um
    eco1_clkbuf_leaf_3 on clknet_4_4__f_clock_ungated8947: 4 flops, 409.0 um

The branches with a free load lie up to 409 um from the new flops, so these
leaves are later than their neighbours. Skew and insertion are read again
by flat timing below.

Scan (review case E-3). The 25 flops went, as one run, into chain 3 at
positions 165 to 189, between the two successive flops nearest to them.
Chain 3 now holds 391 flops (the others 365 or 366, the hclk chain 93),
under the limit of 600. The ECO's chain table is ``6_scan_chains.tsv`` in
the ECO's folder, which the netlist checks read.

Antenna stage on the ECO's layout
---------------------------------

From the ECO's ``13_antenna_eco.rpt``::

    before: 2063 gates at or over 100, worst 181.6, deck and merge 1040 s
    round 1: 1 diodes on 1 nets
    round_1: 2061 gates at or over 100, worst 179.1, deck and merge 968 s
    gates at or over 180 after the last round: 0, worst ratio 179.1

The one gate over 180 was ``rebuffer2974/A``, a released buffer whose net
the ECO routed again, and its diode took it under 100. The ECO's layout
then reads 179.1 at worst, as release 1.1.1 did. In all the ECO adds 551
cells (550 from its stage, one diode).

A first build of the stage named the new flops with their brackets bare,
where the release's cells keep them escaped. Sign-off's extraction then
took ``u_control.residual_live[4]$_DFF_PP0_`` as a bus bit: 71 nets read
with no or partial parasitics, and power and IR stopped on an unknown
net. The stage now escapes the brackets of every new name.

Faults
------

Each ``[[fault]]`` of ``ste_top_eco`` changes one line of the RTL patch, and
the copy is made again. Each must fail the patched bench.

================================== ==============================================
Fault                              Change
================================== ==============================================
``eco_fault_compare_at_limit``     a residual equal to L counts
``eco_fault_last_result_missed``   the strobe leaves out a pair's last result
``eco_fault_live_kept``            LIVE does not restart at a pair's end (E-6)
``eco_fault_clear_ignored``        CLEAR_COUNTERS leaves LAST and LIVE
``eco_fault_fields_swapped``       LAST and LIVE swap places in the read data
``eco_fault_count_unmapped``       the slave leaves RESIDUAL_COUNT unmapped
================================== ==============================================

Bench
-----

The patched bench passed 16 of 16 sign-off bench items on the patched RTL.
Its expected trace ``eco/port_trace.txt`` was written from the patched RTL
(``make eco-port-trace-expected``) and ``make eco-port-trace`` passed 12 of
12. The release's bench, unchanged, on the patched RTL matched the release's
trace in all twelve runs (``make eco-regression-trace``). A scratch copy of
the reference with ``>=`` for ``>`` failed six runs, and the patched bench on
the released RTL failed all twelve.

Coverage passed, and mutants passed (28 of 30 in the whole-design draw, 16
of 20 in control logic), but none of the drawn mutants fell in the new
register logic, so those figures say nothing about it. The six faults above
stand for that.

Weaknesses found and left:

- The bench takes a result's record to leave at most 32 clk_core cycles
  after the result's take, which the specification does not bound.
- In the cycle run the records next to the L write and the CLEAR_COUNTERS
  at a pair's last result had residual 0, so both allowed outcomes gave
  the same value there and the either-way rule was not really exercised.
- FRAMES' pairs completed after a CLEAR_COUNTERS in the cycle of a pair's
  end is not checked.

Project checks on the ECO's top
-------------------------------

``make netlist-sims`` (9 of 9, with the new tied-reset case) and
``make project-checks`` (13 of 13) passed on the ECO's top with the
released lanes:

- Scan shift: 53 of 53 chains, chain 3 with 391 flops.
- Four-state reset: every control output known after each reset, and
  RESIDUAL_LIMIT and RESIDUAL_COUNT read known after the last one. With the
  reset of ``u_control.residual_live[0]`` tied off, RESIDUAL_COUNT reads
  unknown and the check fails, as it must.
- Memory BIST: BIST_RESULT 0, all 17 macros pass.
- The release's bench, unchanged, on the ECO's flat final netlist: the port
  trace of all twelve runs equals release 1.1.1's (``make flat-bench``).
- Power: 122.927 mW at full load, idle 2.685 mW (2.2%), one lane 39.177 mW
  (31.9%). Own IR maps: top VDD 12.90 mV (1.07%), VSS 0.78%.
- Check-targets: 15 of 16 met, the zero-motion figure being the known
  DR-1 miss that is reported, not held.
- Stricter antenna deck on the merged final top: 179.1, 0 markers.

Flat timing, before and after (slow corner for setup, insertion and skew,
fast corner for hold):

======== ======================= ================== =================
Mode     Setup 1.1.1 / 1.2       Hold 1.1.1 / 1.2   Skew 1.1.1 / 1.2
======== ======================= ================== =================
func     +0.792 / +0.784         +0.051 / +0.051    0.590 / 0.573
shift    not recorded / +1.629   +0.051 / +0.051    0.590 / 0.573
mbist    +0.792 / +0.784         +0.051 / +0.051    0.590 / 0.573
======== ======================= ================== =================

Insertion delay stays 2.784 ns (``u_lane1`` kernel ``next_row[183]``).
The earliest sink is now ``u_sequencer.point_count[5]``; the skew reads
0.573 ns against 0.7 ns, so the new leaves, up to 409 um from their
branches, are not at either end of the spread.

Sign-off
--------

``signoff run signoff/ste_top_eco.toml -j 8 --record`` on the working build
(ECO stage of commit ``e8e9872``), which wrote the record rows that the
clean run's record check compared::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       6 of 6 items passed
    SIGNOFF PASS ste_top_eco: 32 passed; not applicable: rebuilt, record

Its frozen figures are cells added 550, removed 252, resized 0, moved 0 and
nets rerouted 1,353. It counts one diode fewer on each side than the
stage's report, because the antenna stage gave a removed diode's name and
place back, and counts as rerouted every net whose wires differ, the
antenna stage's and the fill's included. Against the goals: 550 of at
most 1,038 added, 0 moved.

``signoff run signoff/ste_top_eco.toml --release`` on the same build, after
the record was written, gave ``SIGNOFF PASS ste_top_eco`` with the record
check comparing against the new rows.

Top sign-off, worst slack by mode (setup at the slow corner, hold at the
fast corner):

======== ========================= =========================
Mode     Setup 1.1.1 / 1.2 (ns)    Hold 1.1.1 / 1.2 (ns)
======== ========================= =========================
func     +0.730 / +0.706           +0.099 / +0.101
shift    +3.163 / +1.326           +0.099 / +0.101
mbist    +0.730 / +0.706           +0.099 / +0.101
======== ========================= =========================

Clock figures of the run: latency 2.347 ns, skew at the port registers
0.199 ns, clock-pin slew 92 ps against 150 ps.

The whole run before this one failed only ``lvs``, on ``inside/ste_lane``:
the lane's own sign-off report was older than the lane's GDS, which the
morning's rebuild had written again. The lane was signed off again
(SIGNOFF PASS, 30 passed, and 30 with ``--release``), and the ECO's whole
run then passed. An earlier one had also listed a removed diode whose name
the antenna stage gave back (``antenna_diode_553``) as a frozen exception
that matched no change; the exception writer now leaves such names out.

Sign-off's frozen check could not read the released ``.odb`` (its schema
is newer than the checker's reader), so ``[frozen]`` starts from the
released top's DEF of the same stage.

Clean release run
-----------------

``make signoff`` on a fresh clone of ``cc7e997`` with an empty ``build/``
ran without a stop (``signoff_release_1_2.rst``)::

    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ste_top_eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ste_lane: 30 passed; ...                  (--release)
    SIGNOFF PASS ste_top_eco: 33 passed; not applicable: rebuilt    (--release)
    make netlist-sims       9 passed, 0 failed
    make project-checks    13 passed, 0 failed

Both ``ste_top_eco`` runs passed their record check (26 of 26) against the
rows written from the working build, and the ECO stage's report, the
ECO's DEFs and netlists compare equal with the working build's.
``make handoff`` in the same clone showed that the top's hand-off
constraints had been timed on the released top's parasitics; the
hand-off scripts were mended (``5fc737f``) and ``make handoff`` was made
again there, with 37 of 37 items of its constraint check met.
