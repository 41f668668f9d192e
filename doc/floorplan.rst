Floorplan
=========

The floorplan scripts derive the lane's outline from the measured cell
area and the top's from the macros' sizes and the measured channels, so
both follow the netlist. The figures below are those of the
routed run of the README's commit.

Sizing
------

The first synthesis at ``LANE_ENGINES`` = 4 gave 32,900 cells for the lane
and about 150,000 for the whole design (four lanes and 11,900 cells of the
top's own). At 3 engines the lane is 26,900 cells (25,300 without buffers
and ties) and the design about 120,000 after layout. The setting is 3, the value
nearer the planned 82,000, and 51 PEs a lane lies inside the accepted 48 to
80. Both counts exceed the plan's estimates (17,000 and 14,000), mainly
because each engine's 17 PEs, compare tree and 512 search-row and staging
flops take about 5,800 cells, and the kit has no full-adder or enable-flop
cells.

Lane
----

The core holds the cells, their scan twins and the two window buffers at
53%::

    core = (cells + scan growth + macros) / 0.53, width = 1.5 x height
         = (479,500 + 74,100 + 186,400) um2 / 0.53 = 1,396,000 um2

which gives 1451.52 x 967.68 um (256 rows of 3024 sites). The side margins
are 1.5 times the top and bottom ones, so the die (1474.56 x 982.80 um) is
1.5:1 as well. The cell area includes a tie cell for each constant pin,
which repair merges later. The first routed lane showed that the clock
tree, repair and antenna cells weigh no more than those ties, so no other
allowance is made, and the routed lane reads 52.6%.

- Window buffer 0 lies along the north edge with its pins facing south,
  buffer 1 along the south edge mirrored, both flush with the west edge. The
  engines fill the band between their pin edges.
- Every port is on the south edge, east of the lower buffer, ordered window,
  clock and reset, result, test, so that they face the top's spine.
- Rows stop 10 um from the macros. Signals use Metal2 to Metal5. The grid is
  Metal1 rails, Metal5 straps over the macros' Metal4 supply pins and
  TopMetal1 straps, with the supply pins on TopMetal1.

Top
---

The height is the larger of two lanes with the spine between them and the
bank column. Since release 1.3 the point table (191.34 um high) sits at the
spine's west end, in front of the lower window buffers of lanes 0 and 2,
whose facing edges carry no port there, with a 100 um channel on its pin
side and the 10 um halo behind it, so the spine is 302.40 um high (80 rows
of 3.78 um after rounding). The bank column of four facing pairs with
80 um channels and a 150 um gap for the west pins is shorter. The width is
twice the height, with side margins twice the top and bottom ones, which
gives a 4566.24 x 2283.12 um die (10.425 mm2) and a 4445.28 x 2222.64 um
core, both 2:1. Release 1.2's die was 4754.88 x 2377.62 um (11.305 mm2).

- Margins: the supply ring lies 28 um outside the core: two 10 um rails,
  VSS inside and VDD outside, 4 um apart and 4 um from the core on
  TopMetal1 (east and west), 5 um apart and 3 um from the core on TopMetal2
  (north and south). The kit's recommended rule TM2.bR (SG13G2 layout
  rules, TopMetal2) asks for 5 um between TopMetal2 lines wider than 5 um
  that run side by side for more than 50 um, as these rails do over the
  whole width; TopMetal1 has no such rule. Eight rows (30.24 um) top and
  bottom hold the ring with 2.24 um to the die's edge, where
  the pins lie on Metal2 to Metal5 below it; the side margins are twice
  that (60.48 um). Release 1.2 had eleven rows, which the ring did not
  need.
- Point table: its west end at lane 0's west edge, so that it spans that
  lane's lower window buffer and ends where the lane's ports begin; pins
  facing north across the channel to lane 0. The channel is sized from a
  count of the wires across the spine along the table on a placed
  database (``scripts/table_wires.tcl``): 367 at its west end, 333 of them
  passing it. They route on Metal3 and Metal5 in the channel and on Metal5
  over the table between its grid straps. An 80 um channel ran 77 to 98
  tracks short at global route, 100 um routes. In front of lanes 1 and 3,
  where the plan put it, the count is 481, since the results of lanes 0
  and 2 then pass the table too, and the 80 um channel ran 2,059 tracks
  short (``runs/top_area.rst``).
- The accumulator, drift and formatter sit east of the table, in front of
  the ports of lanes 0 and 2 and along the spine towards the east pins.
- Bank column at the west edge: four pairs, the lower bank of each mirrored
  so that both face the channel, 10 um between pairs. The channels are
  100 um, and the gap between pairs 1 and 2 takes the rest of the column's
  height (261.90 um). The gather's bank multiplexers sit in the gap, since
  it is the centroid of the eight banks, and the gap must carry every bank
  output to them besides the west pins. With 152.55 um channels and a
  150 um gap it ran 2,000 tracks short at global route in release 1.0; at
  243.02 um and at 261.90 um it ran at most three single tracks over, at
  its mouth, in the steps of release 1.3.
- Each bank output register is placed at its data pin after global
  placement, next to the bank, since the read leaves about 1.5 ns.
- Strip east of the column, 753.92 um wide, for the frame writer, the
  gather, the AHB slave, the top BIST and the clock root.
- Lanes 0 and 1 north of the spine with ports facing south, lanes 2 and 3
  south of it mirrored, flush with the east edge of the core, 24.96 um apart.
- The top's cells are placed at a target density of 0.45, against the
  lane's 0.6, to leave room for the wires that cross the spine and the gap.
- Pins: frame stream, AHB-Lite, clocks and resets on the west edge at the
  column gap, the displacement stream on the east edge at the spine, test
  ports on the south edge below the strip.
- Signals route up to TopMetal1. TopMetal2 carries only power: 24 um
  east-west straps at a 60.48 um pitch over the whole die, and 10 um
  TopMetal1 north-south straps in the top's own regions, fed from three
  taps a rail on the north edge and three on the south (DR-10). The grid
  drops to the lanes' TopMetal1 pins and to Metal5 straps over the top's
  own macros. The via stacks from TopMetal1 to the rails have four columns
  of cuts, so that signals keep most of the Metal2 and Metal4 tracks under
  the 10 um straps.

Spare cells
-----------

Both levels carry groups of unused cells for a metal-only change. The
flow creates them on the globally placed database (``flow/spares.tcl``),
before detailed placement, which legalizes them with the other cells. A
group stands at a register of the placed logic: of every tenth register as
a candidate, the one that reaches the most registers not yet served within
180 um takes a group, until every register is served, and each group then
moves to the register nearest the mean of those it serves. The groups
therefore follow the logic rather than a grid. In the lane they fill the
engines' band between the window buffers and the east part with the
control and port registers; in the top they lie along the spine and the
column gap, beside the point table and in each of the four bank channels,
whose output registers sit at the banks' pins. 180 um at creation leaves
room for legalization under the 200 um that a metal-only connection spans
on Metal2 to Metal5 without a repeater at this period.

A group's mix follows the cells that the level's own synthesized netlist
uses most, with one of each kind that a small logic change needs (counts
of the netlists of release 1.5, ``1_synth_cells.txt``; the top's mix was
set on release 1.4's, which differs by at most 17 cells of a kind):

============================ ============== ============== =========================================
Kind                         Lane netlist   Top netlist    In a group (lane, top)
============================ ============== ============== =========================================
flop with reset              5,102          2,679          2, 2 ``sg13g2_sdfrbpq_1``
inverter                     3,708          1,653          3, 2 ``sg13g2_inv_1``
``a22oi``                    3,025          2,148          2, 2
``o21ai``                    2,436            921          2, 1
``nand2`` and ``nand2b``     2,337            886          2, 2 ``sg13g2_nand2_1``
``a21oi``                    1,070            355          1, 1
``nor2`` and ``nor2b``       1,501            543          2, 2 ``sg13g2_nor2_1``
``xnor2`` and ``xor2``       1,382            757          1 and 1 of each
buffer                         891            864          1 ``buf_2`` and 1 ``buf_4``
``nand4``                       34            229          0, 1
``mux2``                         1              4          1, 1
delay cell                      --             --          2, 2 ``sg13g2_dlygate4sd3_1``
antenna diode                   --             --          2, 2 ``sg13g2_antennanp``
tie cells                        2              2          1 ``sg13g2_tiehi`` and 1 ``sg13g2_tielo``
============================ ============== ============== =========================================

The delay cells, buffers and diodes are sized from ECO 1, which took 27
repair cells and one new diode on a rerouted net: every group holds four
cells that can repair hold or slew and two diodes, so that the groups near
any change hold more than that ECO needed. The flops are the kit's scan
flops, so that a change can splice one into a nearby chain in metal and
keep full scan.

Every input is tied through the group's own tie cells and every output is
left open. The combinational spares and the tie nets are dont_touch, so
that repair neither removes them nor buffers the ties. The flops are not,
since the tree builder stops at a dont_touch flop. Their clock pins are
tied low, like their data, scan and scan-enable pins, and their resets
high. We tie them rather than hang them on the tree for two reasons. A
flop used by a change takes its clock from the branch that its function
needs, gated or not, so a clock that is already connected would be a
guess. Clocked spares in the bank channels and the column gap would also
stretch the ungated branch across the die and cost skew. The spare flops
are in no chain, and the project's chain check exempts them by name while
unused (``make check-spares``).

In the release run of release 1.7 (``make check-spares``, and
``7_detail_place.rpt`` for the share of the cell area without spares):

======= ====== ===== ========== ======================= ===================
Level   Groups Cells Area (um2) Share of the cell area  Largest distance
======= ====== ===== ========== ======================= ===================
lane    26     650   9,105      1.71% (1.81% of the     186.5 um (mean 92.7)
                                function's cells)
top     40     960   13,862     4.13% (4.40%)           180.4 um (mean 72.2)
======= ====== ===== ========== ======================= ===================

The lane's share lies inside the 1% to 2% that the plan starts from, and
its utilization is 53.6% with the spares, against 52.9% without them. The
top's is over 2%, since its registers are few and spread over the whole
die, from the bank channels to the clock root: the reach, not the budget,
sets its 40 groups.

Decoupling capacitance
----------------------

The kit's decap cells are CORE SPACER, like fill, so the legalizer moves
them and ``remove_fillers`` deletes them. The flow therefore places them
at the start of the detailed-route stage (``flow/decap.tcl``), after the
global-route stage's boundary diodes and repair, and sets them LOCKED, so
that the router routes around them and nothing moves them later. Every
free run of sites that takes ``sg13g2_decap_8`` or ``sg13g2_decap_4`` gets
one. Away from the clock tree every fourth decap cell in row order is
taken out again, so that the routed repair and the antenna stage find free
sites near any pin; within 15 um of a clock gate or tree buffer, where
current switches every cycle, the decap stays whole. Plain fill then takes
the sites that are left, after routing. The antenna stage removes and
places again only the plain fill, found by master name, and the final
stage fails if the decap count differs from the count inserted.

The capacitance of each decap cell comes from the kit's cell netlists and
device models (``scripts/decap_cells.spice``): a thin-oxide NMOS with its
gate on VDD and a PMOS with its gate on VSS, both in inversion at 1.2 V.
A small AC source at 100 MHz and a slow ramp through 1.2 V both give
17.92 fF for ``sg13g2_decap_4`` and 35.47 fF for ``sg13g2_decap_8``, 75%
of the drawn gate area times the model cards' oxide capacitance, since
poly depletion and the inversion layer add to the oxide in series.

A level whose standard cells draw P at full load switches C = P / (V^2 f)
in every cycle and draws Q = P / (V f). The droop that one cycle's charge
would cause if the decap alone supplied it, V x C / C_decap, is an
estimate only: it leaves out the cells that do not switch, the wells, the
grid and the current that the grid delivers within the cycle, and
sign-off analyses static drop only. The top is set against the design's
standard-cell power, which includes the lanes, so its row counts the
lanes' decap too.

The table is ``make decap-table`` on the final DEFs of release 1.7, from
its release run's project checks, with the standard-cell power of the
full-load run (``make power-ratio``): the design's 124.053 mW and the
busiest lane's 28.034 mW, the decap's own leakage included.

======== ======= ======= ========= ============= ============ ========= ================
Level    decap_4 decap_8 Own decap Decap with    Leakage of   Switched  Droop estimate
                         (nF)      blocks (nF)   decap (mW)   (nF)      (mV)
======== ======= ======= ========= ============= ============ ========= ================
lane     5,480   34,035  1.306     1.306         0.029        0.169     156
top      3,917   139,907 5.033     10.26         0.112        0.749     88
======== ======= ======= ========= ============= ============ ========= ================

The decap holds 7.7 times the lane's switched capacitance and 13.7 times
the design's. Its leakage, 0.23 mW over the whole design, counts in every
power figure.

Clock tree
----------

The clk_core port feeds two repeaters, a root buffer and two branch
buffers, and these drive the seven root gates and one ungated buffer, the
extra level of DR-11. The trunk is held while the tree below the gates is
balanced to the latency that the lanes' views give.

Inside the lane, the register gates of the specification's clocking
section are placed by the placer beside their registers, with the enable
logic. The lane's tree takes the gates' clock pins as sinks, builds a
subtree of at most 8 pins a buffer below each gate, and balances the
levels, so that a gated register sees about the same latency as an
ungated one. The lane's view then gives the top one latency for the lane,
as before, and the top's tree is unchanged. Insertion delay, skew and the
gating checks are measured on every run (``make flat-timing``, sign-off's
``slack`` and ``clock_tree``).
