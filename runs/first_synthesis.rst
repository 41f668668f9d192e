First synthesis and the engine count
====================================

The first synthesis of the full RTL set ``LANE_ENGINES`` and both outlines.

========================== ================ ================
Figure                     E = 4 (68 PEs)   E = 3 (51 PEs)
========================== ================ ================
Lane cells                 38,094           26,947
Lane cells, no buffers     35,381           25,327
Lane flops                 5,945            5,102
Top cells (its own)        11,817           11,874
Design, estimated          about 150,000    about 120,000
========================== ================ ================

Both settings are far above the planned 82,000 cells. Each engine takes
about 5,800 cells: 17 PEs of about 140, a compare tree of about 1,450 and
2,000 for the 512 search-row and staging flops. E is set to 3, the nearer of
the two, and the function is left as it is. With eight chains a lane the E = 4
lane would have had 743 flops a chain, so the lane now has nine chains of
567.

The first outline at E = 4 assumed 15% growth for the tree and repair and
gave a lane of 1694 x 1134 um and a top of 5208 x 2604 um.
