Lane, whole sign-off run
========================

The lane's whole run on the routed database, with the bench of twelve runs,
recorded into runs/signoff.csv. Every layout, timing, power, IR, DRC and
LVS check passes. The mutant score is one catch short.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 29 s
    PASS  crossings    4 of 4 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  macros       7 of 7 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  corners      15 of 15 items passed, 200 s
    PASS  electrical   28 of 28 items passed, 200 s
    PASS  slack        63 of 63 items passed, 200 s
    PASS  routing      6 of 6 items passed, 275 s
    PASS  rtl          6 of 6 items passed, 276 s
    PASS  lvs          10 of 10 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  exceptions   3 of 3 items passed, 402 s
    PASS  constrained  26 of 26 items passed, 402 s
    PASS  clocks       15 of 15 items passed, 402 s
    PASS  sdc          29 of 29 items passed, 402 s
    PASS  power        3 of 3 items passed, 415 s
    PASS  ir           2 of 2 items passed, 474 s
    PASS  bench        15 of 15 items passed, 479 s
    PASS  gatesim      24 of 24 items passed, 766 s
    PASS  drc          3 of 3 items passed, 975 s
    FAIL  mutants      1 of 2 items passed, 997 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (9 others proved equivalent); see build/signoff/ste_lane/mutants/mutants.csv
            note: survivor 1 (all): rtl/ste_lane.sv:500: win_work[6] stuck at 1 (Yosys's $aldff, pin Q, bit 6 of 7)
            note: survivor 10 (all): rtl/ste_lane.sv:407: u_schedule.step_active[1] stuck at 1 in 'round_active && step_active[engine]', in the logic of g_engine[1]
            note: survivor 27 (all): rtl/ste_lane_schedule.sv:210: bit 3 of 'ROWS - forward_next[young]' stuck at 0 in 'if (forward_next[head] < ROWS) begin', in th
            note: survivor 28 (all): rtl/ste_lane.sv:457: res_pair is never reset
            note: survivor 37 (all): rtl/ste_lane_schedule.sv:495: u_schedule.load_last stuck at 0 in 'load_last && (write_buffer == 1'(buffer))', in the logic of u
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ste_lane (not signed off): 27 passed; failed: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup slack 1.0946 ns, hold slack 0.12172 ns, power 43.102 mW (lane 0 in the workload).
