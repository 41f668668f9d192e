Integration notes
=================

The engine is delivered as one hard block, ``ste_top``, with four placed
copies of the hard block ``ste_lane`` inside. Both come with GDS, LEF,
Liberty at the slow, typical and fast corners, a netlist, SPEF and SDC, all
rebuilt by ``make gds-top views-top``.

Clocks and resets
-----------------

- clk_core (8.695 ns) and hclk (20 ns) are asynchronous, and both run at
  40 ns in scan shift. The block's port budgets count from the mean clock
  arrival at its registers, so the logic outside must be balanced to the
  block's insertion delay, 2.4 ns at the slow corner and 1.2 ns at the fast
  one (flat timing of the README's commit).
- ``rst_core_n`` and ``hresetn`` are asserted asynchronously and released
  inside the block through two-flop synchronizers. Minimum lengths are in
  the interface note.

Ports
-----

The frame stream, AHB-Lite, clocks and resets enter on the west edge at mid
height, the displacement stream leaves on the east edge, and the test
ports are on the south edge. Each port has a buffer next to its pin and is
driven and loaded as the specification's budgets assume (``sg13g2_buf_4``
and 10 fF).

Power
-----

VDD and VSS are pins on the TopMetal2 ring, three a rail on the north edge
and three on the south, at a sixth, a half and five sixths of the width.
The chip's grid must feed each of them. The block's own drop at full load
is under the 1.0% share of the top and 0.6% of the lane.

Test
----

``test_mode`` high opens the root clock gates and bypasses the reset
synchronizers. With ``scan_en`` high, 44 chains shift at 40 ns: bits 7:0 are
the top's (bit 7 on hclk), bits 9l+16:9l+8 those of lane l. The chain order
is written to ``6_scan_chains.tsv`` in each level's build folder. Memory
BIST is started over the bus (interface note, Memory BIST).
