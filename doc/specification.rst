Speckle-tracking engine specification
=====================================

The speckle-tracking engine of the point-of-care echocardiography processor
follows up to 512 points of the myocardium from each B-mode frame to the
next, by SAD block matching forward and backward, and corrects their drift
once per cardiac cycle. It is built in IHP SG13G2 at 115 MHz as two levels:
the matching lane ``ste_lane``, hardened once and placed four times as
``u_lane0`` to ``u_lane3``, and the top ``ste_top``. What is seen at the ports
and registers is in the interface note of this folder. This note gives the
units, the data flow, the clocks, the floorplan and the budgets.

Data flow
---------

.. code-block:: text

   frame stream -> frame writer -> frame store (8 x 512x64) -> gather -> gather bus -> 4 lanes
                                                                 ^                       |
                     point table (512x64) <- accumulator <-------+------ results --------+
                            |
                      drift correction -> output formatter -> displacement stream
   AHB-Lite (hclk) <-> control, CDC <-> every unit (clk_core); memory BIST in the top and in each lane

Units
-----

========================= ====== =====================================================
Unit                      Level  Module
========================= ====== =====================================================
Frame writer              top    ``ste_frame_writer``
Frame store               top    ``ste_frame_store``, eight ``ste_sram_512x64``
Window gather             top    ``ste_gather``
Displacement accumulator  top    ``ste_accumulator``, point table ``ste_sram_512x64``
Drift correction          top    ``ste_drift``
Output formatter          top    ``ste_formatter``
Control and CDC           top    ``ste_ahb_slave`` (hclk), ``ste_control`` (clk_core)
Memory BIST               both   ``ste_bist_march``
Clock gates, resets       top    ``ste_clock_gate``, ``ste_reset_sync``, ``ste_sync``
Matching lane             lane   ``ste_lane``, ``ste_sad_engine``, ``ste_sad_pe``, ``ste_sram_256x64``
========================= ====== =====================================================

Every SRAM, clock gate and synchronizer is instantiated through its wrapper.

Frame store
~~~~~~~~~~~

Word column ``w`` of a frame row goes to bank ``w mod 8`` at address
``{slot, row[6:0], w[3]}``. The five words that cover an unaligned 32-pixel
window row then lie in five different banks and are read in one cycle. Each
bank's output is registered next to its pins with no logic in front of the
flop, because the 512-word read leaves about 1.5 ns of the period. Write
masks are tied high.

Window gather
~~~~~~~~~~~~~

For each point in order the gather reads the point table, checks that the
point's previous result is in (the word's tag), and then reads 32 rows of
each frame. Each row read takes five banks in one cycle, and the aligned
row of four words leaves on the bus over the next four cycles, so the bus
carries at most one word a cycle. A load is 256 words: reference rows 0 to
31, then search rows 0 to 31, four words a row. Among the enabled lanes that
report a free buffer, the gather serves the one with the least queued work
(``win_work``), so the lane whose engines will need a buffer first is served
first. Ties go to the lowest lane number.

Matching lane
~~~~~~~~~~~~~

A lane holds two 256x64 window buffers, filled alternately, so results leave
in the order that the points arrived. Each buffer holds one point's pair of
windows at the bus word addresses.

The SAD array has ``LANE_ENGINES`` row engines of 17 PEs. PE ``px`` of an
engine scores the candidate at column px of the engine's candidate row py.
An engine covers one candidate row in 256 cycles. Each cycle one kernel
pixel is broadcast to its 17 PEs, while the candidate row's 32 search pixels
shift by one pixel a cycle through a register. The absolute difference is
registered, and the accumulate (16 bits) closes in one cycle. A pipelined
compare tree then finds the row's best candidate by the tie rule, and a
running best per search keeps the best row.

Engines work in lockstep rounds of 256 cycles. Engines that take
consecutive candidate rows of one search form a group and hand each search
row on to their neighbour, so the buffer supplies about seven words every
16 cycles for a group: one search row and one kernel row. A round holds at
most two groups, and the read port serves them with a fixed schedule of 16
slots a kernel row, whose free slots prefetch the next round's first search
rows into a staging register in each engine.

Rows are issued from a queue that holds the forward and backward rows of
the older point and the forward rows of the younger one, so an engine that
finishes a row takes the next one at once. The backward search of a point
can start only once its forward minimum is known, 7 cycles after the last
step of its last forward round. The first backward round therefore holds
only candidate row 8, the one row that every backward search contains, and
its search row (reference row 8) is read during the last forward round. The
other engines of that round take the younger point's forward rows. The
remaining backward rows follow in order from row 9 up to the last row, then
from the lowest row up to row 7. The
first kernel word is read in the cycle that the minimum is known, so the
turnaround from the forward minimum to the first backward accumulate is 7
cycles when fdx is a multiple of 8 and 8 otherwise, against a limit of 12.
An assertion in the lane checks the limit on every point.

Lane ports
~~~~~~~~~~

Every lane port is registered inside the lane next to its pin.

=================== === ===== ========================================================
Port                Dir Width Meaning
=================== === ===== ========================================================
clk_core            in  1     the lane's gated clock
rst_core_n          in  1     reset from the top's synchronizer, timed as data
win_valid           in  1     a window word is on win_data
win_first           in  1     first word of a load, with win_point and win_pair
win_data            in  64    window word
win_point           in  9     point number
win_pair            in  1     pair tag
win_ready           out 1     a window buffer is free
win_work            out 7     candidate rows queued or running in the lane
res_valid           out 1     a result is held (four-phase handshake)
res_ack             in  1     the result is taken
res_point           out 9
res_pair            out 1
res_forward_dx      out 5     signed
res_forward_dy      out 5     signed
res_backward_dx     out 5     signed
res_backward_dy     out 5     signed
res_forward_sad     out 16
res_backward_sad    out 16
res_idle_engines    out 3     engines with no row in this cycle
bist_run            in  1     a rising edge starts March C- on both buffers
bist_done           out 1     high once the run is over, while bist_run is high
bist_fail           out 2     one bit per buffer, valid with bist_done
test_mode           in  1
scan_en             in  1
scan_in             in  9
scan_out            out 9
=================== === ===== ========================================================

A load is 256 consecutive ``win_valid`` words. The gather starts a load only
while the lane's ``win_ready`` is high and holds off the next one until
``win_ready`` has been seen low and high again, which covers the port
registers' delay. The result handshake is four-phase. The lane raises
``res_valid`` with the fields, the top raises ``res_ack`` once it has taken
them, the lane drops ``res_valid``, and the top drops ``res_ack``. The lane
raises ``res_valid`` again only after it has seen ``res_ack`` low. A lane
holds at most one finished result. While that one waits, the lane goes on
with rows, but stops before it would finish another point. The result
fields hold each result from the cycle that it is loaded, which comes
before ``res_valid`` rises, until the next one is loaded, whether
``res_valid`` is high or low.

While ``rst_core_n`` is low every lane output is 0, so the result fields
read 0 from a reset until the lane's first result.

A reset ends a BIST run at once. The lane's register of ``bist_run``
resets to 0, so a ``bist_run`` held high through the reset starts a new
run after it, and that run passes on good memories whatever the reset
interrupted, with the lane's clock stopped too.

A point is in the lane from its first window word at the port until the
lane raises its result. ``win_work`` counts the rows that the points in the
lane still need:

- A point counts 34 rows once its load is written, 17 forward and 17
  backward. ``win_work`` rises three cycles after the last word of a load
  is at the port, by 34 less any rows taken off in that cycle, and at no
  other time.
- Each row is taken off when its round ends, and the abs(fdy) backward
  rows that the point's search leaves out are taken off when its forward
  minimum is known. The two never come in the same cycle, so ``win_work``
  falls by at most 8 in a cycle.
- ``win_work`` is at most 34 for each point in the lane, and 0 while there
  is none.

Each row keeps one engine busy for 256 cycles, and ``res_idle_engines``
gives the engines without a row, one cycle late. A point takes
34 - abs(fdy) rows, so whenever no point is in the lane, its busy engine
cycles since the last reset (``LANE_ENGINES`` less ``res_idle_engines``,
summed over the cycles) are 256 x (34 - abs(fdy)) summed over the results
it has raised.

The lane is signed off by a bench of its own ports (``ste_lane_tb``),
which drives them as the gather and the accumulator do and checks these
rules in every cycle, with every result against the reference matcher.
The system bench, which cannot reach inside the design, tests the lanes
where they stand: on the RTL in the top's sign-off and on the flat final
netlist among the project's netlist simulations.

Accumulator, drift and formatter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The point table word holds the position, the start position, the residual
sum and the tag.

======= ==================================
Bits    Field
======= ==================================
6:0     x
13:7    y
20:14   start x
27:21   start y
39:28   residual sum
40      tag of the last result written
======= ==================================

A seed writes the tag of pair -1 (1), so pair 0 finds every point ready. The
accumulator reads, updates and writes the word of each result, and passes
the record to the formatter. The drift pass reads each point, computes its
record with one multiplier and a reciprocal table of ``floor(4096 / F)``,
and writes the start position back. The formatter holds a two-record queue
in front of the stream register.

Control and clock domain crossing
---------------------------------

The AHB-Lite slave runs on hclk. Every register other than ID lives in the
clk_core domain. An access sends a request with held address and data
through a two-flop synchronizer, the core acts on it and raises an
acknowledge, which comes back the same way. The held data has no reset and
loads only on a write. After ``hresetn`` the bus side waits for the
acknowledge to fall before its next request. The bus side holds its own
copy of ``rst_core_n``, asserted with it and released through an hclk
synchronizer. The copy falls at any time in an hclk cycle, so one register
samples it at each hclk edge, and the state machine, the request and the
response act on that sample alone. A fall is then taken by all of them at
one edge or by none. A core access whose address phase or wait states see
the sample set ends with ERROR, and its request drops at the same edge. In
the cycle after the edge that takes the acknowledge, the response is the
first cycle of an ERROR response if that edge set the sample, so an access
that the reset cuts before its answering edge never ends OKAY. The request
drops within two hclk cycles of the fall, before the core can leave a reset
of the minimum length of three hclk cycles, so no request outlives a core
reset. An access whose address phase comes before the core's ready flag
has crossed also ends with ERROR. The core's read data register has no
reset, so a core reset in the middle of a read never hands the bus side
bits on their way to 0.

Residual counters
~~~~~~~~~~~~~~~~~

RESIDUAL_LIMIT (0x034) and RESIDUAL_COUNT (0x038) are core registers of the
control block, behind the same handshake. They came in release 1.2 as ECO 1,
on the released top's routed database, and are part of the sources from
release 1.3 on. The
accumulator sends the residual of each result, 5 bits, with a strobe that is
high in its one-cycle point table write state. The accumulator's clock runs
through that state, so the ungated control block sees one strobe a result.
There the strobe's residual is compared with L, and LIVE counts. The
sequencer's ``pair_completed`` pulse, which also counts FRAMES' pairs
completed, moves LIVE with that cycle's count into LAST and clears LIVE.
CLEAR_COUNTERS is decoded one cycle after the access, as for the other
counters, and takes priority over the pulse. A pair holds at most 512
results, so the 10-bit counts never saturate. The slave decodes 0x034 and
0x038 as core addresses and leaves 0x030 unused. The counters take 25 flops
(L, LAST, LIVE), all on chains, and no port, memory, clock or reset.

Clocks
------

- clk_core is 8.695 ns in function and memory BIST, hclk 20 ns. In scan
  shift both are 40 ns. Uncertainty is 0.26 ns for setup and 0.05 ns for hold
  in every mode.
- The clocks are asynchronous. Every crossing is a two-flop synchronizer, a
  handshake with held data, or a reset synchronizer, and each is bounded by
  ``set_max_delay`` of one clk_core period.
- Clock gates sit at the tree's first branch: one for each lane, one each for
  the gather, the accumulator with drift and formatter, and the frame writer.
  Each enable comes from ungated flops. A lane's gate opens one cycle before
  its first window word and closes when its last result has been taken. It
  is also open for BIST and in test mode. The frame writer's gate opens on
  TVALID, and TREADY comes from an ungated flop that is low while the writer
  is gated.
- Inside the lane, register groups that load in only a few cycles of a row
  or a round have gates of their own, below the lane's root gate (next
  section). No other gate is inferred by synthesis.
- Each reset is asserted asynchronously and released through a synchronizer
  of its own domain, and ``rst_core_n`` through a second one on hclk for the
  bus side's view of the core, which test mode holds released. The other
  synchronizers are bypassed in test mode.

Register clock gates in the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit has no enable flop, so a register that holds its value does so
through a multiplexer from its own output and takes every clock edge. The
groups below load in a few cycles of each row or round at full load, so
each has a clock gate (``ste_clock_gate``) in place of that multiplexer.
Its register then loads on every edge of the gated clock. The enable is the
group's own load condition, taken from the lane's flops through at most a
word decode, so it is known early in the cycle.

=================================  =====  =====  ===================================
Group                              Flops  Gates  Enable
=================================  =====  =====  ===================================
Staged row, one word an engine       64     12   ``stage_write`` and ``stage_word`` = k
Next kernel row, one word a group    64      6   ``write`` and ``word`` = k
Compare tree stage one              110      3   ``capture``
Compare tree stage two               44      3   ``stage_one_valid``
Row result (SAD, column, distance)   25      3   ``stage_two_valid``
Column masks and round context       70      1   ``round_end``
Round key (three searches)           93      1   ``end_pipe[4]``
Running best, one search             31      3   ``round_valid`` of the search
Buffer write data                    64      1   ``write_enable``
=================================  =====  =====  ===================================

The rules for every gate:

- The gate's test enable is ``test_mode``, so every gate is open in scan
  shift and capture. The chains keep their flops, lengths and order rules.
- A gate drives at most 8 pins, as every other clock net does, so the tree
  builder puts a subtree below each gate, and the gate's own clock pin is a
  sink of the lane's tree.
- Port registers stay ungated. Their clock arrival sets the lane's port
  budgets, and a gate would move it by its own delay.
- Groups that load in most cycles stay ungated: the search rows, the PEs,
  the current kernel rows, the end-of-round pipeline and the schedule's
  state. An idle engine's search row rotates and its PEs accumulate. Its
  row minimum is not used, and stopping that activity is justified only by
  the share that the measurement gives it.
- A gated register holds its value while its gate is closed, so its
  contents in the cycles between loads are those of its last load, as
  before. No output of the lane changes in any cycle.

Test
----

Every flop is on a scan chain. Muxed-D scan flops are swapped in after the
floorplan and stitched by location after global placement, chains per
clock domain, about 600 flops at most a chain. Each lane has nine chains
through its own ports, and the top has seven clk_core chains and one hclk
chain. Clock gates are the kit's test-enabled latch gates, opened by
``test_mode``. No chain ends on a synchronizer's first stage.

Throughput
----------

With E = ``LANE_ENGINES``, a lane spends on each point at steady state,
with both buffers kept full:

========================================== =========================
Item                                       Cycles
========================================== =========================
Forward rows                               17 x 256 / E, in whole rounds shared with the next point
Backward rows                              (17 - abs(fdy)) x 256 / E
Forward minimum                            7
Turnaround                                 7 or 8, against a limit of 12
Buffer refill wait                         0 when the refill beats its deadline
Target, 37,000 / PEs across four lanes     4 x 37,000 / (17 E) = 8706 / E
========================================== =========================

``LANE_ENGINES`` is 3 (51 PEs a lane), set from the first synthesis as the
floorplan note explains, and the target and the figures of this section
are given for that setting. The target is then 2902 cycles a point for
each lane, or 725.5 across four lanes. With no vertical motion a lane
takes about 2907 cycles a point, 0.2% over the target, and each pixel of
vertical motion saves 256 / E cycles. The target is measured on the
workload below, a frame pair of moving tissue, and the zero-motion figure
is reported beside it.

Measuring the time per point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figure is the time per point at steady state, taken from the
displacement records of one frame pair. Each lane's rate is its records
less one over the span from its first record to its last, because a lane's
first record ends no interval of its own, and the rates of the lanes add
up. With n records from L lanes whose intervals are alike this is

.. code-block:: text

   point_cycles = (sum of the last L record cycles - sum of the first L) / (L x (n - L))

The bench sees only the stream, so it takes the first L records of the
packet as the lanes' first and the last L as their last. From idle the
gather loads points 0 to L-1 into lanes 0 to L-1, since ties go to the
lowest lane. The last L points are loaded within less than one point
time, and a lane frees a buffer only once a point, so each lane takes one
of them. The bench checks both ends by point number in every run that
prints a figure.

=================================================== ========== ===== ======
Figure                                              Run        Lanes Points
=================================================== ========== ===== ======
``point_cycles``                                    workload   4     56
``zero_point_cycles``                               zero       4     56
``partial_point_cycles``                            partial    1     12
``table_point_cycles``, ``table_pair_point_cycles`` throughput 4     512
=================================================== ========== ===== ======

``partial_point_cycles`` is reported and held to no figure.

The throughput run tracks the workload pair on the full point table (512
points at origin (8, 8), spacing (3, 6), 32 columns). It takes about
364,000 cycles, too long for the sign-off runs, and ``make throughput-run``
runs it. Its second figure runs from the first beat of frame 0 to the last
record, over 512, and so includes both frames and the fill of the lanes.
Both figures must meet the target.

Workload
--------

The workload models a short-axis view of the left ventricle in systole. It
was fixed from the physiology before any RTL was measured and is not tuned.
The ventricle's centre is at pixel (64, 64). The myocardium is the ring
between radii 20 and 50 pixels. Blood pool and surrounding tissue are still.
At the decimated frame rate the wall moves 3 pixels inward and 1 pixel
counter-clockwise per frame in systole, which is the scale of endocardial
motion in a 128-pixel view.

- Texture. The speckle pattern is ``T(u, v) = (h >> 24) & 0xFF`` with
  ``h = ((u * 73856093) xor (v * 19349663)) * 2654435761 mod 2^32``, for
  integer u and v taken as 32-bit two's complement words.
- Motion. Each 16x16 tile of the frame (tile t covers pixels 16t to 16t+15
  and has its centre at 16t+8), with centre (cx, cy), relative
  position ``a = cx - 64``, ``b = cy - 64`` and ``r = sqrt(a^2 + b^2)``, moves by
  ``dx = round((-3a - b) / r)`` and ``dy = round((-3b + a) / r)`` per frame when
  ``20 <= r <= 50``, and by 0 otherwise. Rounding is half away from zero.
- Frame k. Pixel (x, y) of frame k is ``T(x - k*dx, y - k*dy)`` with the
  displacement of the tile that holds (x, y).
- Grid. 56 points, origin (12, 12), spacing (12, 12), 8 columns. Seven
  rows keep the full-load run, from reset to its end, under the 50,000
  cycles of a power run.
- The workload pair is frames 0 and 1, with an R-wave on frame 0.

Diastole walks the wall back, so frame 4+j of a cycle shows 4-j systolic
steps and frame 8 equals frame 0. The bench's cardiac cycle has these nine
frames, R-waves on frames 0 and 8, and a grid of 16 points at origin
(16, 16), spacing (24, 24), 4 columns. The zero-motion pair repeats frame 0.

Floorplan
---------

The floorplan numbers are set from the first synthesis, and the derivation
is in the floorplan note of this folder.

Budgets
-------

- Insertion delay at most 5.1 ns from the clk_core port to any flop or macro
  pin, and skew at most 0.7 ns across both levels. About 2.5 ns go from the
  port to a lane pin, including the gate and one extra buffer level, and
  about 2 ns inside the lane. A register gate in the lane adds its own
  delay and one buffer level, about 0.4 ns at the slow corner, to the
  registers below it. The lane's tree balances the gated subtrees against
  the ungated sinks, so the extra level costs insertion delay and not skew.
- A register gate's enable must settle before the rising edge at the gate's
  clock pin, which comes one subtree delay (about 0.3 ns) before the edge at
  its registers. Every enable starts at a lane flop, so the gating check
  has most of a period in hand at the slow corner, and hold at the fast
  corner is that of a register-to-register path.
- Static IR drop of 2% a rail at 1.25 times full-load power is 1.6% at full
  load. The top takes 1.0%, from the six taps to the lane pins and its own
  cells, and the lane 0.6%, from its pins down.
- Lane ports. Inputs have 5.5 ns from the mean clock arrival and outputs
  6.0 ns, because the top spends most of the period in the wire along the
  spine, while the lane's side is a register next to its pin.
