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

- Margins: the supply ring lies 28 um outside the core (a 4 um offset and
  two 10 um rings 4 um apart on TopMetal1 and TopMetal2), so eight rows
  (30.24 um) top and bottom hold it with 2.24 um to the die's edge, where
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
