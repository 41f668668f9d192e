Top, global-route overflow
==========================

The top's whole sign-off run passed routing, but its global route had
ended 2,044 tracks over capacity, which the detailed router then cleared in
its first passes (6,078 violations after the first pass). The
congestion report, mapped in 200 um bins::

    y\x     0   200   400   600   800  ...  3800  4000
   1200   151   181    43   418   193  ...   151    16
   1000   162   190    29   498   205  ...    42    23

Nearly all of it was horizontal, in the bank column's gap between pairs 1
and 2 (y 1132 to 1282 um), with a smaller patch in the spine at the west end
of the point table. The gap held 3,258 cells, 748 of them ``a22oi`` gates and
346 flops: the gather's eight-to-one bank multiplexers, which the placer had
put at the centroid of the eight banks, and the output registers of the
banks next to the gap, which had followed them behind their bank. Every bank
output entered the 150 um gap from the east, beside the west pins.

Causes and fixes
----------------

Each step was judged at global route, from the same netlist.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow, first route
     - Overflow after repair
     - Setup after repair (ns)
     - Kept
   * - before (channels 152.55 um, gap 150 um)
     - 2,044
     - 2,390
     - +0.775
     - 
   * - placement blockage over the gap
     - 282
     - 
     - +0.129
     - no: the multiplexers moved into pair 1's channel
   * - channels 100 um, gap 360 um
     - 59
     - 222
     - +0.320
     - yes
   * - fences for the bank registers
     - 123
     - 162
     - -0.121
     - no: the fenced channels kept out the BIST compare logic
   * - TopMetal1 without reserve, Metal3 0.40
     - 61
     - 55
     - +0.201
     - yes
   * - top density 0.45, Metal2 0.50, Metal3 0.35
     - 9
     - 8
     - +0.154
     - yes
   * - bank output registers at their pins
     - 23
     - 23
     - +0.550
     - yes (setup after the route +0.778)
   * - via stacks of four cut columns under TopMetal1
     - 4
     - 1
     - +0.677
     - yes
   * - point table 10 um south of centre
     - 0
     - 0
     - +0.456
     - no: lanes 2 and 3 then faced 71.8 um, under the 80 um channel target

- The gap now takes the column height beyond four 100 um channels, 360 um,
  and holds the multiplexers and the west pins with room for their wires.
- The multiplexers had pulled the bank output registers behind their bank,
  where a read came in over 0.13 pF through a repair buffer and missed by
  0.16 ns. The registers are moved to their data pins after global
  placement. The point table's registers are left to the placer, since at
  its pins they crowded the spine channel.
- The remaining single-track overflows lay in the gcell columns of the
  TopMetal1 straps, whose 10 um via stacks to the rails closed nearly every
  Metal2 and Metal4 track, and at the west end of the point table.

The table stays centred. With the changes below, and the scan stitch
removing two buffers that drove nothing, the centred table routes with no
overflow before or after repair.

A first route of the new layout read 2 capacitance misses (316 and 304 fF
against 300) and then one slew miss at a bank data pin (0.62 ns against
0.60) at sign-off. Sign-off extracts vias at the technology LEF's
resistance, while the platform's wire values give them a tenth of it, and
it adds 12% wire capacitance at the slow corner. The flow now restores the
LEF's via resistance and repairs to 15% capacitance and 20% slew margins. The
top's hold fell to +0.034 ns on a scan path between a gated and the ungated
branch, so it repairs hold to 0.12 ns.

Result
------

Detailed routing now starts from no overflow at either level; the global
route stage stops the flow otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Overflow, first route (tracks)
     - 2,044
     - 0
   * - Overflow after repair (tracks)
     - 2,390
     - 0
   * - Violations after the first detailed pass
     - 6,078
     - 5,641
   * - Setup, sign-off (ns)
     - +0.866
     - +0.794
   * - Hold, sign-off (ns)
     - +0.061
     - +0.099
   * - Cells
     - 18,279
     - 18,449

The sign-off figures after the change come from ``signoff run
signoff/ste_top.toml --only`` on the layout checks (placement, antenna,
grid, parasitics, electrical, slack, corners, clocks, constrained, ir and
routing), all of which passed. That run's IR figure (0.16%) is not the
full-load figure, since the power check was not part of it. The whole runs
are recorded in the table of runs.
