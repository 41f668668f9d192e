Release 1.7, sign-off
=====================

Release 1.7 moves one rail of the top's supply ring, so that the ring
keeps the kit's recommended TopMetal2 space, and adds the checks that show
it. Function, RTL, ports, clocks, modes and outlines are release 1.6's. The
lane is not touched: its whole and release runs give release 1.6's figures.

Fault and repair
----------------

**TM2.bR on the top's supply ring.** The kit's recommended rule TM2.bR
(SG13G2 layout rules, TopMetal2) asks for 5.0 um between two TopMetal2
lines where at least one is wider than 5.0 um and they run side by side for
more than 50.0 um. The top's ring had two 10 um rails, VSS inside and VDD
outside, 4 um apart on both layers. On the north and south edges the rails
are TopMetal2 and run side by side over the whole width, 4,473 um, so the
rule was broken twice, at (2283.12, 14.24) and (2283.12, 2268.88) um, the
centres of the two gaps.

The sign-off command's ``drc`` check runs the kit's deck with its
recommended rules on, and showed nothing. The kit's TM2.bR, as installed,
measures TopMetal2 against its own parts wider than 5 um. On a drawn case of five pairs of lines 4 um apart, two of which break the
rule (10 and 10 um wide, and 10 and 3 um wide, both over 200 um), the kit's
deck marks only the second::

    FAIL kit_TM2.bR: 1 markers of the kit's deck at (100.00, 112.00) in ste_bad_tm2
    FAIL TM2.bR: 2 markers at (100.00, 12.00) in ste_bad_tm2, (100.00, 112.00) in ste_bad_tm2

``4370550`` gives TopMetal2 5 um between its rails and 3 um from the core,
and keeps TopMetal1's 4 and 4 (TopMetal1 has no such rule). The VDD rails
and the TopMetal1 rails stand where they stood; the VSS TopMetal2 rail
moves 1 um towards the core, so its three north and three south taps move
with it, and the sign-off configuration's VSS IR sources follow
(``make ir-taps``). The die, the core and the 2.24 um between the ring and
the die's edge are unchanged.

Checks
------

- ``scripts/tm2_wide_space.drc`` reads TM2.bR in the project's way: the
  parts of TopMetal2 wider than 5 um are found by shrinking by 2.5 um and
  growing back, and every space under 5 um with a parallel run of more than
  50 um is kept where it touches such a part. ``23f5ef8`` makes it an own
  deck of both levels' sign-off configurations, so the sign-off command's
  ``drc`` check shows it (item ``own/tm2_wide_space``). The lane draws no
  TopMetal2, so it finds no shape there.
- ``make recommended-rules`` (``b2d28db``) runs, on the merged top, the
  kit's runner with its recommended rules on the tables that hold them
  (TopMetal2, pads, MIM, npn substrate tie), where any marker fails, and the
  project's deck. ``make recommended-rules-bad`` draws the five pairs above
  and passes only when the project's deck marks exactly the two close
  pairs. Both run in the project checks, the bad case in CI too.
- On release 1.6's grid stage (the grid script of ``a44583b`` run on the
  same scan-swapped database, written to GDS with TopMetal1 and TopMetal2
  only), the project's deck marks the two rails, with the centres that the
  rule's markers gave::

      TM2.bR MARKER 46.480 12.240 4519.760 16.240
      TM2.bR MARKER 46.480 2266.880 4519.760 2270.880

  On the new grid stage it marks nothing, and on the final merged top::

      PASS kit_recommended: 0 markers of the kit's deck in 1 report(s) (tables topmetal2, pad, mim, npnsubstratetie; TM2.bR executed) on build/flow/ste_top/final.gds, 134 s
      PASS TM2.bR: 0 markers among 5649 TopMetal2 shapes on build/flow/ste_top/final.gds

Layout
------

The machine had been replaced, so every stage of both levels ran again
from synthesis. From synthesis to detailed placement the top is release
1.6's: run with release 1.6's grid script, the global and detailed
placements are the same, line for line, as with the new one. From the
clock tree stage on they differ: the clock tree stage, run twice on the new
grid's placement, gives the same tree both times, and a different tree on
release 1.6's grid. What in the grid moves the tree was not traced; the
two grids differ only in TopMetal1 and TopMetal2 at the core's edge.

The new layout's antenna stage took one round (67 diodes on 59 nets,
3,900 s; worst ratio 199.3 before, 179.5 after). No memory pin was over its
slew limit, so the limit ECO kept the antenna stage's database (2 s). The
top has 18,960 cells of its own and 960 spares in 40 groups, 520 boundary
diodes and 67 from the antenna stage, and 143,824 decap cells.

Release run
-----------

The first ``make signoff``, on a fresh clone of ``23f5ef8`` with an empty
``build/`` beside the project, ran from 21:52:59 to 00:21:15 UTC (2 h 28 min)
and exited with status 2. Both lane runs passed (30 and 30 checks). Both
top runs failed the ``record`` check alone, on figures that moved more
than 2% from release 1.6's record::

    FAIL  record       24 of 26 items passed, 0 s
            fail setup_slack_ns: 0.88415, recorded as 0.57176 (within 0.174)
            fail wire_length_um: 3.2013e+06, recorded as 3.0956e+06 (within 6.19e+04)
    SIGNOFF FAIL ste_top (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

Every other check of both top runs passed, the whole run's ``drc`` with
862 rules (the kit's extra rules and the own deck included). The netlist
simulations passed 9 of 9 and the project checks 23 of 23.

The top's whole run with ``--record`` on that clone's build, from 00:18
to 01:12 UTC, passed every check and wrote the record (``9ac6eee``, the
release commit)::

    signoff run signoff/ste_top.toml --record -j 6 --out ...
      PASS  drc          4 of 4 items passed, 2999 s   (862 rules with the extra ones, own/tm2_wide_space)
      N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, rebuilt, record

The record's setup, wire, cell area, hold and power figures changed; the
others are release 1.6's within their rounding. At ``9ac6eee``, on the same
build, the top's release run (``make top-release-run``) ended at 01:44:03
with exit status 0::

    signoff run signoff/ste_top.toml --release -j 8 --out build/signoff/ste_top_release
      PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt

So the release's layouts, netlist simulations, project checks, lane runs
and the top's runs come from one clone whose ``build/`` started empty, at
``23f5ef8``; the top's record and its release run are at ``9ac6eee``,
which changes only the record. ``make signoff`` as a whole was not run
again at ``9ac6eee``. ``make handoff`` on that build ended at 00:40:23
with exit status 0: 50 files, the stand-alone constraint check 37 of 37,
both bad cases caught. CI (``.ci/run`` with an empty HOME) passed 18 of 18
at ``23f5ef8`` in 17 min 18 s.

Figures of the top's whole run::

    setup_slack_ns=0.8842 hold_slack_ns=0.0777 power_mw=161.70 wire_length_um=3.2013e+06
    placed_cells=19920 clock_slew_ps=110.8 port_skew_ns=0.183 clock_latency_ns=2.333
    setup func/shift/mbist +0.884/+3.383/+0.884 ns; hold +0.124/+0.078/+0.124 ns
    ir: VDD 0.79 % (9.49 mV), VSS 0.73 % (8.77 mV)
    worst memory-pin slew: u_frame_store.gen_bank[2].u_bank.u_macro/A_BIST_ADDR[5] 0.3623 ns (at most 0.5952)
    worst setup path: u_gather.out_word[1] to u_gather.win_data[19]

Figures against release 1.6
---------------------------

The README's table "Release 1.7 against 1.6" holds both releases' main
figures, with the cause of each figure that got worse.

Not done
--------

- The project's TM2.bR deck was seen failing on the drawn case and on
  release 1.6's grid only. It was not compared with the kit's deck on
  other shapes, such as lines that are wide over part of their length.
- The kit's own TM2.bR still misses two wide lines side by side; the
  project's deck stands in for it.
- Why the ring moved the clock tree was not traced.
