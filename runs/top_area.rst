Top, a smaller outline (release 1.3)
====================================

Release 1.2's top is 4754.88 x 2377.62 um (11.305 mm2). Its spine is
374.22 um high, since the point table sits at its east end with 90 um
channels on both sides, facing the lanes' ports. Release 1.3 lays the top
out again on at most 10.5 mm2 at 2:1, from the sources with the residual
counters merged. Function, ports, clocks, modes and the lane stay as they
are.

Each step below was judged at global route, from the same netlist (the
merged RTL, synthesized once, 1_synth.v equal in every run), in a work
tree of its own with the released lane's folder. The figures are the
global-route stage's own (``10_global_route.rpt``): the overflow of the
first route, after timing repair on the global routes, and after the
second whole pass that the stage runs when the first leaves any; setup
and hold after repair. The stage lets detailed routing start at 4 single
tracks over at most. Maps are from ``scripts/congestion_map.py`` on each
step's ``10_congestion.rpt``, in 100 um bins.

Wires past the table
--------------------

``scripts/table_wires.tcl`` counts, on a placed database, the signal nets
whose pins lie on both sides of a cut across the spine, at nine cuts along
the table. The lanes cover the die's height at the table, so each such net
passes the table in the spine: in its pin-side channel on Metal3 and
Metal5, over it on Metal5 between the grid's straps, or behind it in the
halo. Counted on each step's detailed placement (nets after buffering)::

    table in front of lanes 1 and 3 (step 2)   west end 481 (453 passing, 28 the table's), east end 364
    table in front of lanes 0 and 2 (step 4)   west end 367 (333 passing, 34 the table's), east end 321

The plan counted about 355 passing wires besides the table's own buses.
At the west end of a table in front of lanes 1 and 3 the passing nets are
the shared window bus, the controls, gates, BIST and scan of lanes 1 and 3,
the results of lanes 0 and 2 and the sequencer's and control's signals to
the accumulator, drift and formatter, plus the nets of the logic that the
placer puts in the channel. In front of lanes 0 and 2 the results of lanes
0 and 2 reach the accumulator without passing the table, which leaves
about a quarter fewer.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 10 10 28

   * - Step
     - Die (um, mm2)
     - Overflow, first route
     - After repair
     - Second pass
     - Setup after repair (ns)
     - Kept
   * - 0: release 1.2's outline, table at the spine's east end, 90 um
       channels both sides, margins 11 rows
     - 4754.88 x 2377.62, 11.305
     - 1
     - 1
     - 3
     - +0.662
     - reference
   * - 1: the plan, 10.46 mm2: table in front of lanes 1 and 3, 80 um
       channel to lane 1, halo to lane 3, margins 11 rows
     - 4573.44 x 2286.90, 10.459
     - 2,162
     - 2,023
     - 2,059
     - +0.341
     - no: the channel runs about a third short at the table's west end
   * - 2: margins 8 rows, the height saved in the channel (100 um)
     - 4566.24 x 2283.12, 10.425
     - 454
     - 400
     - 541
     - -0.092
     - no: still short at the west end
   * - 3: margins 8 rows, 80 um channel and 30 um behind the table
     - 4566.24 x 2283.12, 10.425
     - 342
     - 323
     - 266
     - +0.853
     - no: still short at the west end
   * - 4: table in front of lanes 0 and 2 at the spine's west end, 100 um
       channel to lane 0, margins 8 rows
     - 4566.24 x 2283.12, 10.425
     - 1
     - 1
     - 1
     - +0.150
     - yes
   * - 5: as 4 with an 80 um channel
     - 4528.32 x 2264.22, 10.253
     - 19
     - 17
     - 98
     - +0.999
     - no: repair's buffers in the channel leave it 98 tracks short
   * - 6: as 5 with margins of 11 rows (the plan's outline)
     - 4573.44 x 2286.90, 10.459
     - 93
     - 84
     - 77
     - +0.806
     - no: short at the table's west end

Steps were run in the order 1, 0, 2, 3, 4, 5, 6. Maps::

    step 1: 824 gcell edges, 2059 tracks over: horizontal 2052, vertical 7
    y\x       800   3000   3100   3200   3300   3400   3500   3600   3700
     1200       2    392    502    439    334    121     27     17      1
     1100       .     10     13      1      2      .      .      .      .
     1000       .     40     62     48     36     12      .      .      .

    step 2: 353 gcell edges, 541 tracks over: horizontal 540, vertical 1
    y\x       700    800   3000   3100   3200   3300   3400
     1200       .      1    126    103    104     70     28
     1100       .      .     18     17      9      4      2
      900       .      .      6     13     14     14     11

    step 6: 69 gcell edges, 77 tracks over: horizontal 77
    y\x      1500   1600   1700   1800   1900   2000
     1200       9     39     22      2      4      1

    step 4: 1 gcell edges, 1 tracks over: vertical 1
    y\x       800
     1000       1

Causes
------

- Step 1: nearly all of the overflow is horizontal, in the 80 um channel
  between the table and lane 1 over the table's west third (x 3049 to
  3400 um), with a smaller part behind the table. The named nets in the
  report are the table's write data (``u_point_table.macro_data``), its
  read data and the accumulator's and drift's write data, among the
  buffered nets that pass. At the table's west end every wire that runs
  east in a 283.5 um spine must fit in the channel, over the table on
  Metal5, or in the halo behind it.
- Steps 2 and 3: the supply ring lies 28 um from the core's edge (4 um
  offset, two 10 um rings 4 um apart), so eight rows of margin (30.24 um)
  hold it and leave 2.24 um outside it for the pins at the die's edge;
  eleven rows were not needed. The 22.68 um so saved went into the
  channel, which cut the overflow by three quarters but did not clear it.
  A channel behind the table as well (step 3) did no better.
- Step 4: with the table at the spine's west end, the results of lanes 0
  and 2 no longer pass it, and the count at its west end falls from 481
  to 367. A 100 um channel then routes. The accumulator, drift and
  formatter sit east of the table, in front of the ports of lanes 0 and 2
  and along the spine towards the east pins.
- Steps 5 and 6: with the table at the west end, an 80 um channel is
  still 77 to 98 tracks short at the table's west end, and the buffers
  that repair adds there make it worse. The channel is sized at 100 um.
- The plan's position is in front of lanes 1 and 3. The record's reason
  for the other is the count above and steps 1 to 4.

The column gap (A-4)
--------------------

At 583 rows (steps 1, 5 and 6) the bank column's gap is 243.02 um; at 588
rows (step 4) it is 261.90 um. In no step did the gap run more than three
single tracks over, all at its mouth on the column's east edge, so the
gather's multiplexers stay in it.

Grid and IR
-----------

The grid stage builds the same straps on each outline, with the six taps a
rail at a sixth, a half and five sixths of the die's width, and its
``check_power_grid`` passed on every step. The static drop needs a routed
layout and the power runs, so it was measured on the routed step 4, not
before the outline was chosen: the sign-off command read 0.79% on VDD and
0.73% on VSS against the top's 1.0% (release 1.2: 0.80% and 0.75%), and
the project's own map 0.90% on VDD (release 1.2: 1.07%).

The outline
-----------

Step 4 is the release 1.3 outline: die 4566.24 x 2283.12 um (10.425 mm2),
core 4445.28 x 2222.64 um (588 rows), spine 302.40 um, strip 753.92 um,
column gap 261.90 um, point table at (1598.88, 1001.28) um with a
100.14 um channel to lane 0 and 10.92 um to lane 2. The routed figures of
the release are in the README.
