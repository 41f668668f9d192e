Release 1.6, sign-off
=====================

Release 1.6 mends how the top's bus slave reacts to the core reset. The
top's RTL changed, so the top was laid out once more from synthesis. The
lane is not touched: its final DEF, netlist, abstract and timing views are
release 1.5's, byte for byte.

Fault and repair
----------------

**The copy of the core reset at the bus slave** (``ste_ahb_slave``). The
bus side's copy of ``rst_core_n`` (``u_core_reset_bus_sync``) falls
asynchronously to hclk. In release 1.5 it fed the next-state logic of the
slave's state, request, response, read data, pending and held request
registers at once, 84 registers in the synthesized netlist. The paths to
them differ in delay, so a fall just before an edge was taken by some of
them and missed by others. In ``CORE_START`` the request could go up while
the state took the ERROR branch; the core then took the stale request
after its reset, held its acknowledge, and every later core access hung
in ``CORE_START``. In ``CORE_START`` or ``CORE_WAIT`` the response could
take the ERROR branch while the state stayed, which gave two first cycles
of an ERROR response. RTL simulation shows neither.

``54006ef`` lets one register, ``core_in_reset``, sample the copy at each
hclk edge. The state machine, the request and the held request act on
that register alone. The cycle after the edge that takes the acknowledge
is a state of its own, ``ANSWER``; if that edge set ``core_in_reset``, the
response in that cycle is the first cycle of an ERROR response, formed
from ``core_in_reset`` and the state, and ``ERROR_SECOND`` follows. An
access that the reset cuts before its answering edge therefore still ends
with ERROR, and one whose fall comes in the setup and hold window of that
edge gets one legal response either way. The request drops one edge after
``core_in_reset`` rises, within two hclk cycles of the fall, and the core
cannot leave a reset of the minimum length (three hclk cycles) before
then. What changes at the ports: an access whose address phase or a wait
state comes in the hclk cycle of the fall may take one more wait state
before its ERROR response, and the refusal after the reset ends one hclk
edge later. The interface note (Resets) and the specification (Control and
clock domain crossing) say so.

Tests
-----

Two checks come with the repair. Both run in ``make project-checks``, and
their bad cases in CI as well.

- ``make slave-timing-sweep`` synthesizes the slave with its reset
  synchronizers alone, places it with an hclk tree, writes the slow
  corner's SDF and simulates the netlist with those delays, while the fall
  of ``rst_core_n`` moves in 5 ps steps over a CTRL write and a GRID_ORIGIN
  read (28,601 falls each, the reset low for 100, 70 and 60 ns). On the
  repaired slave all 171,606 trials pass; the first OKAY comes with the
  fall 135 ps before the answering edge. On release 1.5's slave
  (``tests/cases/ahb_slave_release_1_5.patch``) 294 trials of each group
  fail::

      FAIL write_reset_100ns: 28601 falls, 294 failed; responses OKAY 4359, ERROR 24242, HANG 0; first OKAY at -790 ps from edge 30 (answer)
        falls -1445 ps from edge 26 (request) to -775 ps from edge 26 (request), 135 trials, response ERROR, final read OKAY: error_first_cycle_twice
        falls -790 ps from edge 30 (answer) to -680 ps from edge 30 (answer), 23 trials, response OKAY, final read OKAY: error_second_cycle_alone

  This netlist of release 1.5 gives the broken responses but not the hang.
  The repaired slave with its request left up in ``CORE_WAIT``
  (``tests/cases/ahb_slave_request_kept.patch``) shows that the sweep sees
  a stale request and a hang (``stale_request final_read_not_served``,
  16,000 failed trials a group).
- ``make check-core-reset-copy`` traces the copy through the gates of the
  top's synthesized and routed netlists and passes only when exactly one
  register takes it at its data input. On release 1.5's netlists::

      FAIL core_reset_fanout: 84 registers take the copy at their data inputs (...), 0 at clock pins, 0 at asynchronous clear or set pins, ...

  On this release's::

      PASS core_reset_fanout: 1 register takes the copy at its data input (u_ahb_slave.core_in_reset$_DFF_PP0_), 0 at clock pins, ...

The system bench's twelve runs pass on the RTL at seed 1. Only the
``resets`` run's port trace changed (``200a16d``): its first access after
``rst_core_n`` in the counted pairs now ends with ERROR after one wait
state, where it ended OKAY, and the access six hclk cycles later is
served. The top's bench, coverage and mutants from the sign-off command
pass (16 of 16, 3 of 3, 2 of 2): lines 98.84%, branches 97.25%, mutants
93.3% over all modules and 80% of control, the same survivors as release
1.5. The ``CORE_WAIT`` branch on ``core_ready`` falling stays uncovered,
as in release 1.5, since ``core_in_reset`` rises first.

Working build
-------------

The lane's synthesis ran again for the changed RTL file and gave the same
netlist; its later stages found their inputs unchanged. The top was built
from synthesis with the RTL of ``54006ef``: 12,066 cells besides the nine memories and
four lanes, 2,680 of them registers. Global route left no overflow, and
detailed route no violation. The antenna stage took 3,757 s: before its
rounds 2,559 gates at or over 100, worst 199.8; round 1 gave 63 diodes on
60 nets, round 2 ten diodes on seven nets, and it ended at 179.7.

The final stage then stopped on four memory pins over their slew limit::

    u_frame_store.gen_bank[4].u_bank.u_macro/A_DIN[31]         0.595    0.756   -0.161 (VIOLATED)
    u_frame_store.gen_bank[2].u_bank.u_macro/A_BIST_ADDR[4]    0.380    0.439   -0.059 (VIOLATED)
    u_frame_store.gen_bank[3].u_bank.u_macro/A_BIST_ADDR[4]    0.380    0.431   -0.051 (VIOLATED)
    u_frame_store.gen_bank[2].u_bank.u_macro/A_BIST_ADDR[2]    0.380    0.388   -0.008 (VIOLATED)

None of the three nets had a diode. The rounds' detailed routes had pushed
them far round the new diodes' nets: ``net3146``, from a ``sg13g2_buf_2``
to bank 4's A_DIN[31], grew from 300 to 928 um, and the net to A_BIST_ADDR[4]
of banks 2 and 3 from 1,520 to 2,240 um. After detailed routing no pin was
over a limit. The rounds' repair tried to size the drivers and undid the
round ("The rounds end short of the target (limits), since round 5 was
undone"), since it weighed the limits against slack and hold.

``4c74459`` adds the stage ``14_limit_eco`` between the antenna stage and
the final stage. It routes each net with a pin over its library limit again
on the routed database, with every cell held, and stops if a pin is still
over; a level with no such pin keeps the antenna stage's database, so the
lane's DEF is unchanged. In the top the three nets now run 244, 907 and
1,027 um, in 35 s, and no pin is over a limit (worst slew 0.5944 ns at bank
7's A_DIN[33], limit 0.5952 ns). The stricter antenna deck reads the final
GDS at 179.7 with 0 markers, so the new routes raise no gate over 180.

The top's whole sign-off run with ``--record`` on the working build failed
only bench, coverage, mutants and gatesim, on the ``resets`` run's old
expected trace. With the renewed trace, ``--only bench,coverage,mutants``
and ``--only gatesim`` passed, and ``fb9919b`` commits the record that
the whole run wrote.

Clean release run
-----------------

``make signoff`` on a fresh clone of the release commit ``fb9919b`` with an
empty ``build/``, beside the project (its lock check ran), from 07:57:13 to
10:10:25 UTC (2 h 13 min), with exit status 0. ``make handoff`` followed
and ended at 10:21:03 with exit status 0. Verdicts::

    signoff run signoff/ste_lane.toml -j 6
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/ste_lane.toml --release -j 6 --out build/signoff/ste_lane_release
    SIGNOFF PASS ste_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/ste_top.toml -j 6             (beside the release run and the own checks)
      PASS  drc          3 of 3 items passed          (862 rules, the kit's extra rules included)
      PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt
    signoff run signoff/ste_top.toml --release -j 6 --out build/signoff/ste_top_release
    SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, rebuilt
    make netlist-sims       9 passed, 0 failed
    make project-checks    21 passed, 0 failed   (flat timing 37 of 37, targets with the zero-motion MISS,
                                                  stricter antenna deck 179.7, 0 markers,
                                                  slave timing sweep 171,606 trials, copy fanout 1 register)
    make handoff           rc 0 at 10:21:03: 50 files, stand-alone constraint check 37 of 37, both bad cases caught

The release runs leave the kit's extra DRC rules out, since each level is
over 10,000 cells (590 rules); the whole runs ran them. The lane's final
DEF, netlist, abstract and timing views equal release 1.5's, and the top's
final DEF and netlist equal the working build's.

After the release commit
------------------------

``fd955e8`` dates the limit ECO's copies. A level without a pin over a
limit keeps the antenna stage's database as a copy, and the copy kept its
source's date, so make ran the stage again (2 s) at every call; in the
clean run the lane's stage ran several times and gave the same copy. On
the working build the changed stage ran once at both levels, and the
top's ``14_limit_eco.odb`` and both final DEFs and netlists stayed the
same, byte for byte. The other commits after ``fb9919b`` change only
documents, pictures, CI's package list and the power record that ``make
handoff`` writes.

Figures against release 1.5
---------------------------

The README's table "Release 1.6 against 1.5" holds both clean runs' main
figures, with the cause of each figure that got worse. In short: setup
fell to +0.572 ns at the top and +0.756 ns flat on bank 2's BIST
comparison, whose mismatch register the placement put 735 um east of its
comparator, with an ``sg13g2_nor4_1`` driving 296 um of wire (1.33 ns);
hold in shift fell to +0.073 ns on the same ``rst_core_n`` removal path as
in release 1.5, the synchronizer's leaf now 0.079 ns behind the reference
register; the slow flat skew rose to 0.431 ns, the lanes' clock pins being
reached 0.03 ns later; idle power rose to 2.3% with the ungated branch of
the new tree (clock network 1.681 against 1.595 mW); the own IR map's worst
VSS node, 12.0 mV, lies under a ``sg13g2_buf_16`` of the accumulator's
branch in the spine; the wire grew 2.4% on Metal1 to Metal3, not traced to
nets; two more spare groups cover the new placement, with a reach of
180.4 um; and the hand-off's worst input hold in shift fell to +0.030 ns
(func +0.153 ns), since its session takes a reference register 0.065 ns
later than the sign-off command's. Full-load power, the fast skew, port-register skew and the
sign-off power are lower than in release 1.5.

Figures of the top's whole run, the same in the working build and in the
clean run::

    setup_slack_ns=0.5718 hold_slack_ns=0.0734 power_mw=161.70 wire_length_um=3.0956e+06
    placed_cells=19523 clock_slew_ps=84.7 port_skew_ns=0.185 clock_latency_ns=2.333
    setup func/shift/mbist +0.572/+3.401/+0.572 ns; hold +0.108/+0.073/+0.108 ns
    ir: VDD 0.79 % (9.49 mV), VSS 0.73 % (8.79 mV)
    worst slew: u_frame_store.gen_bank[7].u_bank.u_macro/A_DIN[33] 0.5944 ns (at most 0.5952)

Not done
--------

- The bus slave's timing sweep runs the slave alone, at the slow corner,
  on placement-estimated wires with its own small hclk tree and one phase
  between the clocks, with timing checks off. Several of its checks were
  never seen failing on a bad input (an OKAY in reset, an ERROR after the
  answering edge, a partial write, wait states outside a transfer, a slow
  final read). The netlist of release 1.5's slave gives the broken
  responses but not the hang, so the stale request and the hang were seen
  only on the patched slave with its request left up.
- No metastability figure was computed for ``core_in_reset``, whose output
  reaches ``hreadyout`` and ``hresp`` through a gate in the answer cycle.
- The bank 7 ``A_DIN[33]`` slew is 1 ps inside its limit.
- The ``limits`` run still fails at seed 2, as on releases 1.4 and 1.5.
- The top's release run was made in the clean clone only.
