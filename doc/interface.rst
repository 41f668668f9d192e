Interface of the speckle-tracking engine
========================================

The engine (``ste_top``) takes ECG-gated B-mode envelope frames of 128x128
8-bit pixels on one AXI4-Stream, tracks up to 512 points from each frame to
the next by SAD block matching, forward and backward, and sends
displacement and drift records on a second AXI4-Stream. Software sets it up
over a 32-bit AHB-Lite slave. This note gives what is seen at the ports and
registers. It is the reference for the bench and the model.

Ports of ste_top
----------------

======================== === ============= ======== ======================================
Port                     Dir Width         Clock    Meaning
======================== === ============= ======== ======================================
clk_core                 in  1                      core clock, 8.695 ns
hclk                     in  1                      bus clock, 20 ns, asynchronous to clk_core
rst_core_n               in  1             async    core reset, active low
hresetn                  in  1             async    bus reset, active low
s_axis_frame_tdata       in  64            clk_core eight pixels, pixel 8w+i in bits 8i+7:8i
s_axis_frame_tvalid      in  1             clk_core
s_axis_frame_tready      out 1             clk_core
s_axis_frame_tlast       in  1             clk_core last beat of a frame
s_axis_frame_tuser       in  [0:0]         clk_core R-wave, read on the first beat
m_axis_disp_tdata        out 64            clk_core one record
m_axis_disp_tvalid       out 1             clk_core
m_axis_disp_tready       in  1             clk_core
m_axis_disp_tlast        out 1             clk_core last record of a frame pair or drift pass
m_axis_disp_tuser        out [0:0]         clk_core 1 on every record of a drift pass
hsel                     in  1             hclk
haddr                    in  12            hclk
htrans                   in  2             hclk
hwrite                   in  1             hclk
hsize                    in  3             hclk
hwdata                   in  32            hclk
hready                   in  1             hclk
hrdata                   out 32            hclk
hreadyout                out 1             hclk
hresp                    out 1             hclk     1 is ERROR
test_mode                in  1             static   0 in function and memory BIST
scan_en                  in  1             shift
scan_in                  in  SCAN_CHAINS   shift
scan_out                 out SCAN_CHAINS   shift
======================== === ============= ======== ======================================

``SCAN_CHAINS`` is 44. Bits 7:0 are the top's own chains, bit 7 being the
hclk chain. Bits 9l+16:9l+8 are the chains of lane ``u_lane<l>``. With
``test_mode`` low, ``scan_out`` is 0.

Frame stream
------------

A frame is 2048 beats in raster order. Beat ``b`` holds row ``b / 16`` and
word column ``w = b mod 16``, that is pixels 8w to 8w+7 of that row, pixel
8w+i in bits 8i+7:8i. TLAST is set on beat 2047. TUSER on the first beat
marks the frame as an R-wave frame, and TUSER on any other beat is ignored.

- A frame whose TLAST comes before beat 2047 is short. It is dropped, its
  slot is freed and ``ERRORS.SHORT`` counts it.
- A frame with no TLAST on beat 2047 is long. Its beats are taken and
  dropped up to and including the next TLAST, and ``ERRORS.LONG`` counts it.
- A frame is stored only if ``CTRL.RUN`` is 1 on every one of its beats.
  Otherwise every beat is taken and dropped, and the frame is counted
  nowhere, not even as short or long.
- A complete frame goes into a free slot of the frame store. While no slot
  is free, TREADY is low, and it is never low in the middle of a frame for
  that reason. TREADY is also low in the first cycle after the frame
  writer's clock gate opens on TVALID, and for at least the two cycles after
  each TLAST beat.

Between frames TREADY waits for TVALID. Beyond that, TREADY is low only in
these cases, while BIST runs, and in reset.

Frame pairs
-----------

The frame store has two slots. After a reset, a BIST run, or RUN going from
0 to 1, the next complete frame is the first frame and is only stored. Each
later complete frame ``n+1`` forms a pair with the frame ``n`` before it,
and the pair is tracked. When the gather has read every point of pair
(n, n+1), frame n's slot is freed for frame n+2. Pairs are numbered from 0
after each seed (a commit or a BIST run) and the numbering goes on across
RUN being cleared and set. The parity of the number is the pair tag. A pair
with N = 0 is counted like any other, and one that ends on an R-wave frame
while a cycle runs is a drift pass without records: it counts in CYCLE and
sets F to 0.

Points and the grid
-------------------

Point ``i`` (0 to N-1) has a position ``(x, y)``, the top-left pixel of its
16x16 kernel. Its window is the 32x32 block at ``(x-8, y-8)``. Positions are
always clamped to 8..104 in each coordinate, so the window lies inside the
frame.

The grid is set by ``GRID_ORIGIN`` (x0, y0), ``GRID_SPACING`` (sx, sy) and
``GRID_SIZE`` (count N, columns C). Point i is seeded, position and start
position alike, at::

    x = clamp(x0 + (i mod C) * sx, 8, 104)
    y = clamp(y0 + (i div C) * sy, 8, 104)

with C = 0 read as 1. The grid registers are staged, and read back the
staged values. Writing 1 to ``COMMAND.COMMIT`` applies all of them together
at the next pair boundary, that is when no pair is being tracked, or else
once every result of the pair in progress is in the point table and any
silent or drift pass has ended. A frame stored meanwhile is stored while the
commit is pending. The commit then seeds points 0 to N-1 (position and start
position), clears their residual sums, restarts the pair numbering at 0 and
ends the running cardiac cycle. The frame last stored stays in the store as
frame n of the next pair. A pair already issued to the gather is tracked on
the old grid. A pair formed but not yet issued is not tracked, and its
second frame becomes frame n of the first pair on the new grid. After
``rst_core_n`` the active and staged grids are all zero, so N is 0 and
nothing is tracked until a commit.

A pair with N = 0 emits no records.

Matching
--------

For pair (n, n+1), point i at (x, y) is matched on the window of frame n
(the reference) and the window of frame n+1 (the search), both at
(x-8, y-8). Within a window, pixel (u, v) is column u, row v, 0 to 31. A
candidate is a 16x16 block at position (px, py), 0 to 16 in each
coordinate.

- Forward search. The kernel is the reference window's block at (8, 8). Every
  candidate of the search window is scored, 17 x 17 of them. The result is
  ``fdx = px - 8`` and ``fdy = py - 8`` of the best one.
- Backward search. The kernel is the search window's block at
  (8+fdx, 8+fdy). Candidates are blocks of the reference window whose
  displacement from the kernel, ``bdx = px - 8 - fdx`` and
  ``bdy = py - 8 - fdy``, lies in -8..+8, so there are 17-|fdx| columns and
  17-|fdy| rows of them.
- Score. SAD is the sum over the 256 pixels of the absolute difference
  between kernel and candidate, 0 to 65280.
- Best candidate and ties. The best candidate has the smallest SAD. Among
  equal SADs the one with the smallest ``|px-8| + |py-8|`` wins, then the one
  with the smallest py, then the one with the smallest px. The rule is the
  same in both searches. Note that px and py are window coordinates, so in
  the backward search the rule favours the candidate nearest the original
  window position (``|fdx + bdx| + |fdy + bdy|``), not the smallest backward
  displacement, and a perfect match gives ``bdx = -fdx`` and ``bdy = -fdy``.
- Residual. The forward-backward residual is ``|fdx + bdx| + |fdy + bdy|``,
  0 to 16.

Point table and accumulation
----------------------------

Each result updates its point::

    x = clamp(x + fdx, 8, 104)
    y = clamp(y + fdy, 8, 104)
    residual_sum = min(residual_sum + residual, 4095)

The gather reads a point's position for pair k only once that point's
result of pair k-1 is in the table, so every pair is seeded by the
positions that the last one reached, whatever the grid size. Results of
pair k+1 are taken by the accumulator only after every result of pair k has
been taken and any drift pass that pair k starts has ended. The order of
results within a pair is free, and every record carries its point number.

Drift correction
----------------

A cardiac cycle runs from one R-wave frame to the next. Its pair count F
counts the pairs whose results are all in since the cycle started, and
saturates at 127. F reads 0 while no cycle runs. No cycle runs after a
reset, a seed, a BIST run or RUN falling, until the next R-wave frame. An
R-wave frame stored before RUN falls starts no cycle after it, neither at
the end of its pair nor by its silent pass.

- When the first frame after a reset, a BIST run or RUN rising is an R-wave
  frame, a cycle starts with a silent pass, as soon as every earlier pair
  has its results in. That earlier pair does not count in the new cycle's
  F. The pass sets every
  point's start position to its position and its residual sum to 0, emits
  nothing, and F is 0.
- When the last result of a pair whose second frame is an R-wave frame is
  in and no cycle runs, a cycle starts with a silent pass.
- When the last result of such a pair is in and a cycle runs, a drift pass
  runs over points 0 to N-1 in order and emits one drift record each. It
  then sets each start position to the position, each residual sum to 0,
  and F to 0, and the next cycle starts.

For each point of a drift pass, with integer arithmetic::

    ex = x - start_x                       -96..96
    ey = y - start_y
    w  = 16 - min(residual_sum, 16)        0..16
    r  = floor(4096 / F)                   F is 1..127 here
    step_x = floor(ex * w * r / 4096)      1/16 pixel a frame, -1536..1536
    step_y = floor(ey * w * r / 4096)

F includes the pair that ends on the R-wave frame. Drift records
therefore cover whole cardiac cycles only.

Records
-------

Each record is one 64-bit word. Bit 63 gives the type.

Displacement record (bit 63 = 0), one per result:

======= =========== =============================================
Bits    Field       Meaning
======= =========== =============================================
63      type        0
62:54   point       point number
53:49   fdx         forward displacement, signed
48:44   fdy         forward displacement, signed
43:39   bdx         backward displacement, signed
38:34   bdy         backward displacement, signed
33:18   fsad        forward minimum SAD
17:2    bsad        backward minimum SAD
1       tag         pair tag
0       clamped     x + fdx or y + fdy lay outside 8..104
======= =========== =============================================

Drift record (bit 63 = 1), one per point of a drift pass:

======= =========== =============================================
Bits    Field       Meaning
======= =========== =============================================
63      type        1
62:54   point       point number
53:49   w           residual weight, 0 to 16
48:40   ex          closure error x, signed
39:31   ey          closure error y, signed
30:19   step_x      drift step x, signed, 1/16 pixel a frame
18:7    step_y      drift step y, signed
6:0     F           pairs in the cycle
======= =========== =============================================

TLAST is set on the N-th displacement record of a pair and on the last
record of a drift pass. TUSER is 1 on drift records. Records of one pair
come before those of the next, and a drift pass comes after the last
displacement record of its pair and before the first of the next pair. The
stream obeys AXI4-Stream: TDATA, TLAST and TUSER hold while TVALID is high
and TREADY low.

Control registers
-----------------

The slave decodes ``haddr[11:2]``. ID and unused addresses are served in
the hclk domain with no wait state, also while the core is in reset. Only 32-bit aligned accesses are served.
An access with ``hsize`` other than 2 or an unaligned address gets an ERROR
response. Unused addresses read 0 and ignore writes. ``ID`` lives in the
hclk domain. All other registers live in the clk_core domain and are reached
through a request and acknowledge handshake, so such an access takes four
or five hclk cycles of wait states at the rated clocks, and up to seven when
it follows another core-register access, or the end of hresetn, within two
hclk cycles.

======= ============== ==== ================================================== =========
Address Name           Type Fields                                             Reset
======= ============== ==== ================================================== =========
0x000   ID             RO   31:0 0x53544501                                    constant
0x004   CTRL           RW   0 RUN, 11:8 LANE_EN                                0x00000F00
0x008   COMMAND        WO   0 COMMIT, 1 BIST_START, 2 CLEAR_COUNTERS; reads 0  0
0x00C   STATUS         RO   see below                                          0
0x010   GRID_ORIGIN    RW   6:0 x0, 14:8 y0                                    0
0x014   GRID_SPACING   RW   6:0 sx, 14:8 sy                                    0
0x018   GRID_SIZE      RW   9:0 N (values over 512 are held at 512), 25:16 C   0
0x01C   FRAMES         RO   15:0 frames stored, 31:16 pairs completed          0
0x020   ERRORS         RO   15:0 SHORT, 31:16 LONG                             0
0x024   BIST_RESULT    RO   16:0 fail bit per macro                            0
0x028   IDLE_CYCLES    RO   31:0 engine-idle cycles, summed over lanes         0
0x02C   CYCLE          RO   6:0 F, 15:8 drift passes (wraps)                   0
0x034   RESIDUAL_LIMIT RW   4:0 L                                              0x00000010
0x038   RESIDUAL_COUNT RO   9:0 LAST, 25:16 LIVE                               0
======= ============== ==== ================================================== =========

Bits not in the table read 0. A write to a read-only register is ignored,
and takes a core register's wait states, or none for ID.

STATUS bits: 0 BUSY (a frame is being written or a point is in flight or a
pass is running), 1 COMMIT_PENDING, 2 BIST_BUSY, 3 BIST_DONE, 4 BIST_FAIL
(any bit of BIST_RESULT), 5 BIST_REFUSED, 7:6 slot valid flags, 8 CYCLE_RUNNING.

BIST_RESULT bits 7:0 are the frame store banks 0 to 7, bit 8 the point
table, and bit 9+2l+b buffer b of lane l. Counters saturate, except the
drift pass count. ``CLEAR_COUNTERS`` clears FRAMES, ERRORS, IDLE_CYCLES and
RESIDUAL_COUNT.
A GRID_SIZE value of N over 512 is stored as 512. Address 0x030 is unused.

Residual counters
~~~~~~~~~~~~~~~~~

RESIDUAL_LIMIT and RESIDUAL_COUNT came in release 1.2, as ECO 1 on the
routed top, and are part of the sources from release 1.3 on. They let
software judge a pair's tracking quality without reading its records.

- A result counts when its residual (0 to 16, as in its record) is greater
  than L. L of 16 or more counts nothing. Bits 31:5 of a write to
  RESIDUAL_LIMIT are ignored and read 0.
- LIVE counts the results of the pair in progress. When a pair ends, LAST
  takes LIVE, the pair's last result included, and LIVE restarts at 0. A pair
  with N = 0 sets LAST to 0.
- A pair ends in the clk_core cycle in which FRAMES' pairs completed counts
  it (the count itself saturates, the end of a pair always moves LAST). This
  is before the pair's TLAST record leaves on ``m_axis_disp``, and at most
  three of its records have then yet to leave. A read issued after that
  record therefore reads the pair's LAST.
- ``rst_core_n`` sets L to 16 and both counts to 0. ``CLEAR_COUNTERS``
  clears LAST and LIVE and leaves L. Nothing else changes the counts:
  ``hresetn``, RUN cleared, a commit, and a BIST start accepted or refused
  leave them. A pair in flight when RUN is cleared still completes and
  counts, and a commit or an accepted BIST start waits for an idle core,
  where LIVE is 0 already.

Where requests meet
-------------------

- A register write and the core's own use of that register. The write lands
  in one clk_core cycle. LANE_EN is read when the gather picks a lane, so a
  load that has started finishes in a lane whose enable has just cleared,
  and a disabled lane finishes every point that it holds. RUN cleared in the
  middle of a frame drops that frame. The grid registers are staged, as
  above.
- A register read returns the value of one clk_core cycle, taken when the
  request is seen in the core.
- COMMIT written twice before it takes effect commits once, with the staged
  values at the time it takes effect. A pending commit holds back the next
  pair until it has taken effect.
- COMMIT and BIST_START in one write: the commit is taken and the BIST start
  is refused.
- RUN cleared ends the running cardiac cycle and sets F to 0. RUN set makes
  the next frame the first, and neither reseeds nor restarts the pair
  numbering.
- CYCLE.F reads 0 from the start of a drift pass, and the drift pass count
  counts a drift pass when it starts. Silent passes are not counted.
- A frame stored while a commit is pending becomes frame n of the first pair
  on the new grid, and the pair that it would have closed on the old grid is
  not tracked. STATUS.BUSY is 1 while the commit seeds the points. A seed
  takes about one clk_core cycle a point, and a silent pass about six.
- IDLE_CYCLES counts, in each cycle, the idle engines of every lane that
  holds a point (a window load sent and its result not yet taken), so it
  does not move while the engine has no point in flight.
- BIST_START is accepted only when the core is idle: no frame being written,
  no point in flight, no pair waiting to start, no pass running, no commit
  pending, no seed running and no BIST running. Otherwise the request sets
  STATUS.BIST_REFUSED and nothing else. A frame is being written from its
  first beat taken. A BIST start accepted while a first beat waits at
  TVALID holds that beat until BIST ends.
- An accepted BIST start clears BIST_DONE, BIST_REFUSED and BIST_RESULT,
  holds TREADY low and tests all 17 macros. BIST_DONE is set once the
  macros are tested, and BIST_RESULT then holds their outcome. The seed
  follows, with STATUS.BUSY at 1 from the next clk_core cycle. BIST
  overwrites the frame store and the point table, so afterwards both frame
  slots are empty, the next frame is the first, the points are seeded again
  from the active grid and a new cardiac cycle starts at the next R-wave.
- Frame writes and gather reads never meet in a bank, because the gather
  reads only full slots and the writer writes only a free one.
- Point table accesses. The accumulator, the drift pass and the seed have
  priority over the gather's position reads. A gather read that finds a
  point whose previous result is not yet written is retried.
- A result and the residual counters. The control block makes a
  result's count two to four clk_core cycles after the accumulator takes the
  result from its lane, in the cycle in which the accumulator writes it to
  the point table, with L as it stands in that cycle. A write of L or a
  CLEAR_COUNTERS that lands in the core before the take applies to that
  result, and one that lands after the result's record has left on
  ``m_axis_disp`` does not. One that lands in between may or may not apply.
- CLEAR_COUNTERS and the end of a pair in one clk_core cycle: the clear wins,
  and LAST and LIVE both read 0. A CLEAR_COUNTERS at a pair's last result
  therefore leaves LAST at 0 or at 1 (the last result alone, if it is over
  L), and LIVE at 0.
- Two lanes finishing together. The accumulator takes results from the
  lanes in a fixed order starting after the lane last served, so no lane
  waits for more than three others. The record order follows.

Resets
------

- ``rst_core_n`` resets the clk_core domain: frame store state, grid (to 0),
  CTRL (to its reset value), counters, BIST state, lanes and both stream
  ports. While it is low and until its synchronizer releases,
  ``s_axis_frame_tready`` and ``m_axis_disp_tvalid`` are 0 and AHB accesses to
  any register but ID get an ERROR response. An access in flight when it
  falls ends with ERROR and its write may or may not land whole. The slave
  samples the reset at each hclk edge and answers from the sample, so an
  access whose address phase or a wait state comes in the hclk cycle of the
  fall may take one more wait state before its ERROR response. A fall within
  the setup and hold window of the edge at which an access would end OKAY
  may give either response. ``rst_core_n`` must stay low for at least 8
  clk_core cycles and at least 3 hclk cycles.
- ``hresetn`` resets the hclk domain only. While it is low the core keeps
  tracking with its configuration, and the slave takes no transfer and
  drives ``hreadyout`` high and ``hresp`` low. A write that it cuts off lands
  whole or not at all. It must stay low for at least 3 hclk cycles.
- Both may be asserted together, and in any order. Points held in the lanes
  are lost on ``rst_core_n`` only.

Each reset is released through a synchronizer, and the logic behind a port
stays in reset until the second clock edge after the reset input rises. A
reset ends at that edge. Until then ``s_axis_frame_tready`` and
``m_axis_disp_tvalid`` stay 0 for ``rst_core_n``, and for ``hresetn`` the slave
ignores a transfer whose address phase comes earlier (``hreadyout`` high,
``hresp`` low, a read returns 0, a write is dropped). The first access after
``hresetn`` ends may come in the first hclk cycle after that edge, and is
served. One to a core register then waits until the core has dropped its
side of the last handshake.

The bus side keeps its own copy of ``rst_core_n``, which falls with it and
is released through an hclk synchronizer, and then waits for the core's
ready flag to cross. An access to a core register whose address phase comes
in the first five hclk cycles after ``rst_core_n`` ends may therefore still
get an ERROR response, and every later one is served. ID is served
throughout. A read that ends OKAY returns a value that the register held.

Memory BIST
-----------

The core runs March C- (w0; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0)
on every macro through its BIST port at clk_core speed, once with a solid
background and once with a checkerboard (0x5555... on even addresses,
0xAAAA... on odd). The nine top macros run together and the lanes' buffers
at the same time. A run takes about 10,300 clk_core cycles.
