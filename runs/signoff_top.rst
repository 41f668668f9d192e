Top, whole sign-off run
=======================

The top's whole run with the lanes' routed views, recorded into
``runs/signoff.csv``. It is open only on the levels check, which follows the
lane's open mutant score. The first whole run had failed antenna on
``scan_in[0]``, IR at 1.06% and structure on reserved bus bits; the fixes are
in the top first route record.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 9 s
    PASS  crossings    9 of 9 items passed, 26 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 111 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  electrical   28 of 28 items passed, 112 s
    PASS  slack        72 of 72 items passed, 112 s
    PASS  corners      15 of 15 items passed, 114 s
    PASS  clocks       24 of 24 items passed, 172 s
    PASS  constrained  26 of 26 items passed, 172 s
    PASS  exceptions   3 of 3 items passed, 173 s
    PASS  sdc          33 of 33 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  macros       11 of 11 items passed, 243 s
    PASS  power        4 of 4 items passed, 251 s
    PASS  gatesim      24 of 24 items passed, 364 s
    PASS  ir           2 of 2 items passed, 402 s
    PASS  routing      6 of 6 items passed, 405 s
    PASS  rtl          7 of 7 items passed, 407 s
    PASS  lvs          11 of 11 items passed, 608 s
    PASS  drc          3 of 3 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 702 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ste_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Figures: setup slack 0.866 ns, hold slack 0.061 ns, IR drop 0.92% from the six taps, clock latency 2.27 ns and skew 0.49 ns at the top's own registers, power 189.1 mW with the macros in the workload.
