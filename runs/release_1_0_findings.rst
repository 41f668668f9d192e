Release 1.0 hand-off, checks run after the release
==================================================

Four checks were made on the release 1.0 layout (commit d71b073) after its
sign-off. Each was rebuilt from that commit in a clean clone.

Top DRC with the kit's extra rules
----------------------------------

The top's sign-off configuration left the extra rules out at release 1.0,
so they had never run on the GDS that chip integration receives. They were
run once on the 1.0 top GDS, with the lanes and SRAMs merged, by
``signoff run`` with a run-time copy of the configuration that sets
``decks.extra_rules = true`` and ``--only drc``. The run took 5,158 s and
failed one rule::

    FAIL  drc          3 of 4 items passed, 5158 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer
              is Offgrid (All features are on a drawing grid of 5 nm)' at (3999.05, 2269.76)
              in ste_top, (3999.05, 2270.36) in ste_top, (3999.65, 2270.36) in ste_top and 8189 more
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Every marker lies in the four lanes, in groups of 144 at the window
buffers. The kit's 256x64 and 512x64 SRAM layouts both carry Metal1 pin
marks (layer 8, datatype 2) whose corners are 1 nm off the 5 nm drawing
grid, 1,024 corners a macro (one mark repeated in an array). The top takes
its own 512x64 banks as the kit's black boxes, so their marks are not
read, but it takes each lane's GDS as the lane's own layout, and with it the
two 256x64 buffers inside. The lane's own sign-off also takes those buffers
as black boxes, which is why its whole run with the extra rules passed.

Fix in release 1.1: the GDS merge shrinks every offgrid pin mark onto the
5 nm grid, inside its old outline, and stops if a pin shape is still off
the grid. Pin marks are not mask data, so no drawn shape moves. The
merge now reports one mark shrunk in each SRAM layout, and the lane's GDS
has no offgrid Metal1 pin corner left (it had 2,048). The 1.1 top
configuration runs the extra rules in every whole run.

On the 1.1 top GDS of commit 2343fb1's build (the same layout as the
release 1.1 run, whose flow inputs are unchanged since), ``signoff run
signoff/ste_top.toml --only drc`` with the extra rules passed in 2,088 s::

    PASS  drc          3 of 3 items passed, 2088 s
            note: black boxes, not checked inside: ste_lane (passed in build/signoff/ste_lane/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

This run took the lanes as black boxes, since the lane's own whole run
with the extra rules had passed in the same build folder, and was
therefore shorter than the 1.0 run, which read the lanes inside. The
lanes' extra rules come from the lane's own run, which takes its 256x64
buffers as the kit's black boxes, and the lane's merged GDS has no
offgrid pin corner left. The release 1.1 run repeats both (the release
1.1 record).

Antennas across the lane boundary
---------------------------------

The stricter antenna deck described in the sign-off command's closing
notes for IHP (a run-time copy of the kit's antenna deck that counts no
driver joined only by a higher metal as a diode) was run on the merged top
GDS of each release, with KLayout in deep mode on three or four threads:

============== ============================== ======= ========
GDS            Source                         Markers Time
============== ============================== ======= ========
Release 1.0    merged top GDS of the 1.0 run  0       8.7 min
Release 1.1    ``build/flow/ste_top/final.gds`` 0     13.2 min
============== ============================== ======= ========

Every rule of the deck (Ant.a to Ant.i, each metal and via layer) reported
no marker. The deck reports only ratios above its limits, so a second
run-time copy of the strict deck (not committed) also printed the largest
cumulative metal ratios, Metal1 to TopMetal2 over the gate area, of every
gate on the 1.1 top GDS (18.0 min, 4,513,529 gates, 0 markers again):

============ =================================== =============================
Ratio        Gate (top coordinates, um)          Limit
============ =================================== =============================
200.0        (3406.44, 1218.04), two gates       under 200, since the rule
                                                 marks 200 and more and marked
                                                 none
199.8        eight gates, at (3406.2, 1187.5),
             (862.9, 2128.7), (2941.2, 1807.4)
             and (2941.2, 569.5) among them
============ =================================== =============================

The worst ratio lies at the limit without passing it. The strict copy
counts no diode for any gate, so every gate is held to 200. The closing
notes of the sign-off command let a ratio of up to 220 stand.

DRC scope for chip integration
------------------------------

The integration notes now state which DRC ran on the delivered GDS
(Design rule checks).

Clean-checkout rerun and the mutant draw
----------------------------------------

A clean rerun of 5b1c258 on a slower machine gave the same figures as
the release except the top's mutant draw, 86.7% against 90%. The cause and
the survivors are in the top mutants record. In short, one mutant is
proved equivalent within a CPU-time limit on this machine and runs out of
that limit on a machine about 1.9 times slower, where it counts as a
survivor. The bench cannot take a new run (it has the command's maximum
of twelve) or a bind into the design, so the survivors stay unanswered at
the top. The README states the figure with both runs.
