Integration notes
=================

The engine is delivered as one hard block, ``ste_top``, built in IHP SG13G2.
It holds four placed copies of the hard block ``ste_lane``, whose layout is
already merged into the top's GDS. The chip sees only ``ste_top``. The lane's
views are delivered for hierarchical timing and LVS, since the top's netlist
instantiates ``ste_lane``. Ports and registers are specified in the interface
note, and the budgets behind the figures below in the specification
(Budgets) and the timing constraints note (Top budgets).

Outline and pins
----------------

The die is 4566.24 x 2283.12 um (10.425 mm2, release 1.3) with its origin at
the lower left. The
block uses Metal1 to TopMetal2, and its abstract blocks all seven layers over
the whole outline, so the chip routes nothing across it and meets each
signal at its pin on the edge. Every signal pin is a 0.20 x 0.72 um shape
that reaches the die edge.

======= ============================================== ==================== ===================== ===========
Edge    Ports                                          Span (um)            Layers                Pitch (um)
======= ============================================== ==================== ===================== ===========
West    ``s_axis_frame_*``, AHB-Lite, ``clk_core``,    y = 1025.64 to       Metal3, Metal5        0.84
        ``hclk``, ``rst_core_n``, ``hresetn``          1266.72
East    ``m_axis_disp_*``                              y = 1138.20 to       Metal3, Metal5        0.84
                                                       1270.08
South   ``scan_in[5:0]``                               x = 855.36 to 857.28 Metal2, Metal4        0.96
South   ``test_mode``, ``scan_en``, ``scan_in[43:6]``, x = 1520.64 to       Metal2, Metal4        0.96
        ``scan_out[43:0]``                             1588.80
======= ============================================== ==================== ===================== ===========

The pin placer interleaves the buses of one edge, and the two layers share
tracks. The order and position of every pin are in ``ste_top_pins.csv``,
read from the routed DEF. Each port has a buffer next to its pin and was
built for the ``sg13g2_buf_4`` driver and 10 fF load of the constraints.

Supply
------

VDD and VSS enter only at six TopMetal2 taps a rail, each 30 x 10 um, at
x = 761.04, 2283.12 and 3805.20 um (the centres):

==== ============================== ==============================
Rail North taps, centre y (um)      South taps, centre y (um)
==== ============================== ==============================
VDD  2275.88                        7.24
VSS  2261.88                        21.24
==== ============================== ==============================

The chip's grid must reach all twelve taps on TopMetal2. The block's own
grid carries them on 24 um TopMetal2 straps running east-west at a 60.48 um
pitch over the whole die, with TopMetal1 straps below. The lanes take their
supply from TopMetal1 pins at a 60.48 um pitch, 23 for VDD and 24 for
VSS, which the top's grid covers. The static drop is shared out as the specification gives
(Budgets): 1.0% for the top from its taps and 0.6% for the lane from its
pins. The drop that the chip's grid leaves at the taps comes on top of the
block's own, which the power record of the runs gives.

Clocks
------

clk_core (8.695 ns) and hclk (20 ns) are asynchronous. Both run at 40 ns in
scan shift. Each port budget counts from the mean clock arrival at the
block's registers, so the chip must deliver its own launching and capturing
registers balanced to that arrival. The hand-off SDC states that arrival as
a number for each corner, taken at the register nearest the mean. The
figures below are from ``make handoff`` on the release 1.7 layout, with the
lane by its timing view.

========= ======== ============================ =================================================
Clock     Corner   Reference arrival            Reference register
                   (early, late)
========= ======== ============================ =================================================
clk_core  slow     2.123, 2.424 ns              ``u_gather.win_data[16]``
clk_core  typical  1.490, 1.700 ns              ``u_accumulator.word[15]``
clk_core  fast     1.118, 1.273 ns              ``u_frame_writer.write_data[27]``
hclk      slow     0.550, 0.623 ns              ``u_bus_reset_sync.first_stage``
hclk      typical  0.358, 0.407 ns              ``u_core_reset_bus_sync.first_stage``
hclk      fast     0.244, 0.279 ns              ``u_ahb_slave.u_acknowledge_sync.first_stage``
========= ======== ============================ =================================================

The SDC adds the early arrival to every -min and the late one to every
-max port delay. Inside each lane the mean clock arrival at its registers
is 1.23 ns at the slow corner and 0.51 ns at the fast one (the lane's
sign-off). Across both levels, the flat timing of the same layout (``make
flat-timing``) gives at most 2.677 ns at the slow corner and 1.399 ns at
the fast one, against the limit of 5.1 ns, with a skew of 0.424 ns at the
slow corner and 0.197 ns at the fast one (release 1.6: 2.717 and 1.412 ns,
0.431 and 0.186 ns). The latest register is inside lane 2 at the slow
corner and bank 1's output register ``dout[0]``, on the gather's gated
branch, at the fast one; the earliest is ``u_control.idle_sum[3]`` at the
slow corner and ``u_clock_control.writer_clock_enable`` at the fast one. Release 1.1 adds one gating level inside the lanes for the rarely
loading register groups; each gate opens in ``test_mode``.

Hold at the inputs
~~~~~~~~~~~~~~~~~~

The hand-off SDC and the sign-off command time an input budget the same
way: the project's constraints name the register nearest the mean arrival
as the reference (``-reference_pin``), the budget counts from that
register's early clock arrival for -min, and in both the path reports show
no reconvergence credit for the clock path that the reference and the
capturing register share (0.000 ns of clock reconvergence pessimism). They
differ in the parasitics: the sign-off command extracts its own, with the
wire capacitance scaled by 0.88 at the fast corner, where the hand-off's
fast SPEF is the flow's one extraction, and the reference register is
chosen again from the arrivals that each session computes.

``make handoff-hold-trace`` times each mode's worst input hold path in the
hand-off's session and again in a session on the sign-off command's own
fast-corner parasitics, where the constraints choose the reference register
again from that session's arrivals. On the release 1.7 layout:

===== ============================================================== ============= ==============
Mode  Path                                                           Hand-off      Sign-off's
                                                                     parasitics    parasitics
===== ============================================================== ============= ==============
func  ``scan_in[6]`` to ``u_accumulator.table_write_data[18]``       +0.148 ns     +0.130 ns
shift ``rst_core_n`` to ``u_core_reset_sync.first_stage`` (removal)  +0.065 ns     +0.059 ns
===== ============================================================== ============= ==============

At the fast corner the hand-off's session takes
``u_frame_writer.write_data[27]`` as the reference (1.118 ns), the second
session ``u_frame_writer.write_enable[1]``. The sign-off command reads
+0.078 ns on the shift path, with a reference of its own choice, and its
worst func hold is +0.124 ns, at ``u_point_table.u_table``'s ``A_DIN[30]``.
Why the sessions choose different registers was not traced. Releases 1.5
and 1.6 gave the same picture (+0.054 and +0.030 ns in the hand-off's
session against +0.081 and +0.073 ns in the sign-off command).

Resets
------

``rst_core_n`` and ``hresetn`` are asserted asynchronously and released
through two-flop synchronizers, so each is released synchronously inside
the block. A power-up sequence is:

#. Start both clocks and hold both resets low, ``test_mode`` and ``scan_en``
   low.
#. Keep ``rst_core_n`` low for at least 8 clk_core and 3 hclk cycles, and
   ``hresetn`` for at least 3 hclk cycles, then release both.
#. Address a core register no earlier than the sixth hclk cycle after
   ``rst_core_n`` has ended, that is after the second clock edge that
   follows its release. ID can be read at any time.
#. Program the grid, write ``COMMAND.COMMIT`` and set ``CTRL.RUN``.

Either reset may be applied alone at any time. What each one clears and
how a port behaves around it are in the interface note (Resets).

Scan
----

The tester holds ``test_mode`` high for the whole test. This opens every
root clock gate and bypasses the reset synchronizers, so both resets then
reach the flops directly. The one exception is the bus side's hclk copy of
the core reset, which test mode holds released, so that ``rst_core_n``
reaches no hclk flop; its two flops shift on the hclk chain. ``scan_en`` high selects shift, and both clocks
run at 40 ns. The constraints give ``scan_in`` and ``scan_out`` 16 ns of the
period, and the resets 16 ns as inputs of their own domains.

=========================== ================ ========= ============
Chains                      ``scan_in``      Clock     Flops
=========================== ================ ========= ============
Top, 0 to 6                 bits 6:0         clk_core  369 or 370
Top, hclk chain             bit 7            hclk      95
Lane l (0 to 3), 0 to 8     bits 9l+16:9l+8  clk_core  566 or 567
=========================== ================ ========= ============

A chain leaves on the ``scan_out`` bit of its own number. A full load takes
567 shift cycles. The lanes' chains pass the top without a register. With
``test_mode`` low, ``scan_out`` is 0. The order of each chain is in
``6_scan_chains.tsv`` in the level's build folder.

Memory BIST
-----------

Memory BIST runs at speed in function mode (``test_mode`` low) and is
driven over the bus:

#. Make sure the core is idle (STATUS.BUSY and COMMIT_PENDING at 0, no frame
   arriving).
#. Write 0x2 to COMMAND (0x008), which sets BIST_START.
#. Poll STATUS (0x00C) until BIST_DONE (bit 3) is 1. A run takes about
   10,300 clk_core cycles. BIST_REFUSED (bit 5) set instead means that the
   core was not idle, and nothing else happened. BIST_DONE is set once the
   macros are tested. The seed follows, with STATUS.BUSY at 1.
#. Read BIST_RESULT (0x024).

============= ================================================
BIST_RESULT   Macro that failed
============= ================================================
bits 7:0      frame store banks 0 to 7
bit 8         point table
bit 9+2l+b    window buffer b of lane l
============= ================================================

STATUS.BIST_FAIL (bit 4) is the OR of the result. BIST overwrites the frame
store and the point table, so the engine restarts from its first frame with
the points seeded from the active grid (interface note, Where requests
meet).

Design rule checks
------------------

The delivered GDS of release 1.7 was checked with the kit's KLayout decks,
without metal fill, and density was not checked, since the chip fills the
die and checks density. Each level's check takes the blocks below it as
black boxes (their pins, and spacing and shorts to their metal), so every
shape is checked once, at the level that draws it.

=========================== ======================= ========================================= =========
Check                       GDS                     Scope                                     Result
=========================== ======================= ========================================= =========
Main and extra rules        lane                    window buffers as the kit's black boxes   clean
Main and extra rules        top, lanes merged       lanes and the top's SRAMs as black boxes  clean
Recommended rules           top, lanes merged       the kit's, and TM2.bR in the project's    no marker
                                                    reading
Stricter antenna deck       top, lanes merged       every antenna rule, lanes included        no marker
=========================== ======================= ========================================= =========

Both runs with the extra rules are sign-off's ``drc`` in the whole runs of
release 1.7 (the runs record of release 1.7), which also run the project's
reading of the kit's recommended rule TM2.bR (5 um beside a TopMetal2 line
wider than 5 um over a run of more than 50 um) as an own deck. The kit's
TM2.bR, as installed, marks a wide line beside a narrow one but not two
wide lines side by side, and release 1.6's supply ring broke it on the
north and south edges, where its TopMetal2 rails ran 4 um apart; from
release 1.7 they run 5 um apart. ``make recommended-rules`` runs the kit's
recommended rules and the project's deck on the merged top. At release 1.0 the top's extra rules
were run only after the release, on the GDS with the lanes read inside,
and found 8,192 corners of Metal1 pin marks 1 nm off the 5 nm grid, all in
the kit's 256x64 SRAM layouts inside the lanes. Pin marks are not mask
data; from 1.1 the GDS merge puts them on the grid and stops if a pin shape
is still off it. The antenna deck is a stricter copy of the kit's, which
credits a diode only from the metal on which it joins the net. It writes no
marker on the merged top of release 1.7, and its
largest cumulative metal ratio there is 179.5 against the kit's
200 and the project's 180 (the antenna ratios record). Each level places
antenna diodes beside its input ports and, at the top, beside each gate
that a lane drives; the antenna stage adds one beside each gate that the
deck reads at or over 180 (9 in each lane and 67 in the top).

Spare cells and decap
---------------------

Both levels hold groups of spare cells for a metal-only change, each
within about 200 um of every register of its level: in the lane across the
engines' band and the east part with the control and port registers, in
the top along the spine and the column gap, beside the point table and in
each bank channel. The picture of each level in the README marks them. A
group holds, all named ``spare_gNN_*``:

- 2-input NAND and NOR gates, inverters, ``a21oi``, ``a22oi``, ``o21ai``,
  a ``mux2``, an XOR and an XNOR, and two buffers (the top adds a
  ``nand4``);
- two delay cells (``sg13g2_dlygate4sd3_1``) and two antenna diodes;
- two scan flops with asynchronous reset (``sg13g2_sdfrbpq_1``);
- the group's ``sg13g2_tiehi`` and ``sg13g2_tielo``, which tie every input
  of the group (the flops' CLK, D, SCD and SCE low, RESET_B high).

A metal-only change uses them as follows. It runs no fill removal and no
fill placement and adds no cell, since every cell, fill and decap of the
base stays where it is. A spare is connected by moving its inputs from the
group's tie nets to the new logic and routing its output. A used spare
flop takes its clock from a leaf of the branch that its function needs,
and its SCD and SCE are spliced into a nearby chain of the same clock, so
that full scan holds; the project's chain check then counts it as a
functional flop. Hold is repaired with the delay cells and buffers of the
nearest group, and an antenna over the limit with a spare diode or by
moving the net's upper run to another layer.

Decap fills the free sites of both levels, LOCKED: 39,515 decap cells
(1.31 nF) in each lane and 143,824 (5.03 nF) in the top. Plain fill takes
the sites where no decap cell fits and those kept free for repair. The
hand-off netlists leave out fill and decap, which carry no logic; the GDS
and the DEF hold both.

Hand-off files
--------------

``make handoff`` builds both levels to GDS if needed and collects the views
in ``build/handoff/ste_top`` and ``build/handoff/ste_lane``. Names below are
the top's, and the lane's folder holds the same for ``ste_lane``. The lane's
views are the ones the top was built and timed with.

=========================================== ========================================================== ===============================
File                                        Use                                                        Made by
=========================================== ========================================================== ===============================
``ste_top.gds``                             layout, lanes and SRAMs merged                             ``make gds-top``
``ste_top.lef``                             abstract for placement and routing                         ``make handoff`` (top),
                                                                                                       ``make views-lane`` (lane)
``ste_top_{slow,typ,fast}.lib``             timing view, one corner a file                             as the abstract
``ste_top.v``                               final netlist with scan and spares, no fill or decap       ``make views-top``
``ste_top_prescan.v``                       synthesized netlist, before scan                           ``make synth-top``
``ste_top_{slow,typ,fast}.spef``            routed parasitics of each corner                           ``make views-top``
``ste_top_{func,shift,mbist}_CORNER.sdc``   stand-alone constraints of each mode and corner            ``make handoff``
``ste_top_pins.csv``                        pin map from the routed DEF                                ``make handoff``
``ste_top_power_{idle,partial,full}.rpt``   power of the three bench runs, by group                    ``make handoff``
``ste_top_ir_{VDD,VSS}.csv``                static IR map at full load, voltage at each supply pin     ``make handoff``
``manifest.txt`` (in ``build/handoff``)     size and checksum of each file                             ``make handoff``
=========================================== ========================================================== ===============================

Each SDC reads no other file, and ``make handoff-sdc-check`` times it alone
on the netlist and parasitics and holds it to the worst slack of the
project's own constraints. The timing views are written from the flow's
constraints without their driving cells. The power and IR figures are
summed up in the power record of the runs.

Open items
----------

- The zero-motion pair takes 726.7 cycles a point against the 725.5 of the
  target (design review DR-1). The workload, on which the target is
  measured, takes 696.1.
- The timing view of the top leaves out the path exceptions given with
  ``-to``, which are the two clock-crossing bounds. Its arcs between the
  clocks are therefore tighter than the SDC.
- The SPEF of each corner is one extraction with the kit's single rule set,
  so the corners differ only in their libraries. Sign-off scales the wire
  capacitance by 1.12 at the slow corner and 0.88 at the fast one.
