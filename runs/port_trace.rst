Port trace of the system bench, and the 1.1 mutant draw
=======================================================

Release 1.1 gates register clocks and must move no cycle and no value at
the ports (specification, clocking). Two of release 1.0's top survivors
(2 and 27) changed only the cycles of records and bus reads, which no check
of the bench compared. This record covers the checker added for both, at
commit ``29e4dc4``.

Checker
-------

A ``bind`` of the checker into the bench's module ``ste_tb`` failed the
sign-off command's design check, which counts any bind as reaching inside
the design:

::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: verif/ste_port_trace.sv:182 bind ste_tb

The bench's top is therefore ``ste_tb_traced`` in ``verif/ste_port_trace.sv``:
the locked bench, unchanged, as ``tb``, and the checker beside it on the
nets of the design's ports. The design check then passed (14 of 14). The
twelve runs and their plusargs are those of the locked bench, and the lane's
description names the lane ``tb.dut.u_lane0``.

The checker hashes, from the first reset pulse to the end of the run and
in each clock domain, every output that the interfaces define: in every
``clk_core`` cycle TREADY of the frame stream, TVALID of the record stream
and, with TVALID high, TDATA, TLAST and TUSER; in every ``hclk`` cycle
HREADYOUT and HRESP, and HRDATA in each cycle that completes a read. It
compares both hashes and both cycle counts with the run's line in
``tests/cases/port_trace.txt`` and raises an error on any difference, or
when the file or the run's line is missing.

Runs on this machine
--------------------

=========================================================== =========================================
Run                                                          Result
=========================================================== =========================================
``make port-trace-expected`` on the 1.1 RTL (simulator)      12 traces written, 17 s
the same twelve runs on the 1.0 release RTL (``d71b073``),   12 of 12 match
compared with that file
``make port-trace`` on the 1.1 RTL                           12 of 12 match
``make port-trace-bad`` (two hashes changed)                 fails runs cycle and bist, as it must
sign-off ``bench`` with the bad file in place of the         14 of 16; runs cycle and bist fail
expected one (not committed)
sign-off ``design,bench``                                    14 of 14, 16 of 16
sign-off ``gatesim,power,coverage``, top and lane            pass; 24 of 24 gate-level runs each
=========================================================== =========================================

The simulator's runs in the table were made with the checker bound into
``ste_tb``, before the move to the wrapper, and again after ``3f9f394``.
Between the two, the project's script still started the simulator at
``ste_tb``, which no longer held the checker, so ``make port-trace-bad``
passed on its bad file in the first clean run (``29e4dc4``). Since
``3f9f394`` the script takes the bench's top from ``design.json``, the
checker names its mode and file in the log before the bench prints, and a
compare run without that line fails; a run with the bench's top set back
to ``ste_tb`` failed so. The sign-off runs always used the wrapper.

The match on the 1.0 RTL shows that the clock gates of 1.1 moved no cycle
and no value at the ports in the twelve runs.

Mutant draw of 1.1
------------------

``signoff run signoff/ste_{top,lane}.toml --only mutants`` at
``29e4dc4``, against the same draw without the checker (commit
``2343fb1``):

================================= ================== ==================
Draw                              Without checker    With checker
================================= ================== ==================
Top, all modules (85% at release) 26 of 30, 86.7%    28 of 30, 93.3%
Top, control (85% at release)     16 of 20, 80%      16 of 20, 80%
Lane, all, design's bench alone   25 of 30, 83.3%    25 of 30, 83.3%
Lane, control, design's bench     20 of 20           20 of 20
================================= ================== ==================

The checker caught mutant 2 (``forward_row >= 5'd8`` stuck at 0, run
streams: 50,354 cycles against 45,108) and mutant 27 (``accumulator_busy``
stuck at 1, run partial: the run ends after 39,050 cycles against 39,059).

Survivors that remain
---------------------

None of these changes a port in any of the twelve runs, since the checker
sees every defined output in every cycle:

- Top 24 (``all``): the clock pin of one kernel row-register gate inverted
  in lane 3. In a simulation without delays the group loads on the falling
  edge the values that it would load on the next rising one.
- Top 30 (``all``): ``column_high[0]`` of lane 0's merge stuck at 0.
- Top 91 and 92 (control): a BIST wait constant in lane 0 and the last
  address of lane 3's BIST. The first shortens lane 0's guard wait, the
  second ends each downward element of lane 3 at its first address, so
  that lane's march ends early. The engine's BIST ends when every lane's
  has (``&lane_bist_done``), and no buffer has a fault in the bench.
- Top 96 (control): one staged-row gate enable of lane 2's engine 2 stuck
  open. The group then also loads in the other words' cycles.
- Top 102 (control): ``test_mode`` stuck at 0 in the bus reset
  synchronizer. Every run holds ``test_mode`` low.
- Lane 1 and 31: caught only by the lane's own bench, whose run resets one
  lane in the middle of a pair. A release counts only the design's bench.
- Lane 4, 11 and 37: survive both benches (``runs/lane_mutants.rst``).

Each needs stimulus that the twelve runs do not have (a buffer fault under
BIST, ``test_mode`` high with bus traffic, a lane reset alone, or a frame
in which the staged row's word order shows). The bench has the command's
maximum of twelve runs and may not change them, and an extra bench does
not count at a release. The release bars therefore stay missed: top
control 80% against 85%, and lane 83.3% against 85%. The sign-off
command's mutant check passes its normal bars at both levels.
