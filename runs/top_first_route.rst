Top, first routed run
=====================

The first top floorplan placed the point table on the south side of a
253 um spine and stacked the bank pairs with no gap.

- Global route overflowed by 7,358 tracks on 2,745 gcell edges. Demand
  reached 190% at the spine's east end, where the table stood 9.7 um from
  lane 3's ports and 52 um from lane 1's, and 2,100 tracks sat in the bank
  column's middle.
- Banks 1/2 and 5/6 abutted 0.18 um apart, which gave 2,982 router spacing
  violations.
- Extracted setup was -0.741 ns, on the table's read path (``A_DOUT[19]`` to
  the output register through a 0.54 pF wire), and slew reached 3.56 ns on
  lane result nets crossing the table's channel.

Fixes, all in the floorplan script:

- The spine is the table's height plus an 80 um channel on each side
  (355 um), and the table sits in its middle.
- The column gap for the west pins is 150 um and the channels take the
  rest (152.55 um).
- Bank pairs stand 10 um apart.
- Side margins are twice the top and bottom ones, so die and core are 2:1.

=================== ========================= =========================
Figure              Before                    After
=================== ========================= =========================
Die                 4785.12 x 2392.74 um      4808.16 x 2404.08 um
Overflow, global    7,358 tracks              1,859 tracks
Router violations   0 (after 269 s)           0
Setup, slow         -0.741 ns                 +0.594 ns
Hold, fast          +0.092 ns                 +0.088 ns
=================== ========================= =========================

The detailed router clears the remaining global overflow. The first grid of
6 um TopMetal1 and 10 um TopMetal2 straps dropped 1.25% (VDD) from the six
taps against the top's 1.0% share; 10 um and 16 um straps drop 0.88%.
