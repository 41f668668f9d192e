Antenna ratios under the stricter deck
======================================

The kit's antenna deck, in the stricter reading that the sign-off
command's closing notes give for IHP, credits a gate with a diode only
from the metal on which the diode or a driver joins its net. It found no
marker on the merged top of release 1.1, but its worst cumulative metal
ratio (Metal1 to TopMetal2 over the gate area) was 200.0 against the
limit of 200, with no margin. We hold it to 180. ``make antenna-strict``
writes the run-time copy of the deck, runs it on the merged top GDS, which
holds the lanes and the memories, and fails on a marker, a ratio over 180
or a log without ratios; ``make antenna-strict-bad`` reads the release 1.1
log and must fail.

The worst gates of release 1.1
------------------------------

============ ========================================= =====================================
Ratio        Gate                                      Net
============ ========================================= =====================================
200.0        top, ``_15605_`` (nand2b) and             ``net1625`` from ``rebuffer1625``
             ``remap9505`` (nor2b) at (3404.6, 1217.2)  (buf_8) at (4065.6, 1296.5), 660 um
             and (3404.6, 1186.9)                      away
199.8        each lane, ``_35250_`` (nor2) at lane     ``_16782_`` from an inverter at
             (1176.0, 430.9)                           (945.6, 215.5), 182.2 of it on Metal4
============ ========================================= =====================================

Both are long runs on one layer that join the driver only from a higher
metal. The flow's own antenna check passed them, because it credits the
driver's diffusion from the LEF. On the lane's routed 1.1 database it
gave ``_35250_``'s input 108.4 on Metal4, and ``rebuffer5065`` (196.3 in
the deck, 635 um from its driver) only 4.4.

Attempts
--------

================================================= ======== ========= ===========================
Change                                            Lane     Top       Diodes (lane, top)
================================================= ======== ========= ===========================
Release 1.1                                       199.8    200.0     91, 521 at the ports
1. Repair with a 15% ratio margin                 no change          0 added: the flow's check
                                                                     sees no net within 15%
2. A diode beside each sink whose distance from   186.6    194.4     2,429, 4,390, with sinks
   its driver could carry its gate past 150                          within 20 um sharing one
3. The same by the net's extent, memory input     122.8    195.7     5,696 + 236, 8,277 + 400
   pins too, and again for the repair buffers
   after the first detailed route
================================================= ======== ========= ===========================

The third is in the flow (``flow/common.tcl``, ``add_far_sink_diodes``).
A sink gets a diode when 0.25 um2 of metal for each um of its net's extent
(a 0.2 um wire and a quarter more for detours) would take its gate past a
ratio of 150. The bound was set from the 1.1 lane, where the worst gates
carried 0.07 to 0.18 um2 of metal a um of distance from their drivers.
The lane alone reads 122.8 with it. The top's remaining worst gates in
that run:

- 195.7, ``rebuffer7277`` in the bank column's gap at (391.7, 1338.1), on
  a bank output register's net. Its diode stands 2 um away, but joins the
  net only from Metal3, and 193.2 of the ratio is a Metal1 island of the
  detailed route.
- 183.1, ``hold11937`` at (648.5, 1289.0), a hold buffer that the routed
  repair adds after the last diode pass.

The clean release run at ``7565ad3`` read 194.7, at (263.9, 1233.9) um in
the column gap, over the limit of 180. The target stays open with that
figure after these three attempts.

Release 1.1.1: repair by the figures
------------------------------------

The far-sink pass predicted risk from a net's extent and never read a
ratio, so it put diodes on thousands of nets and missed the few gates
that needed one. Release 1.1.1 removes it and keeps only the boundary
diodes (beside each lane input, each gate that a lane drives and each of
the top's input ports). The repair is now a stage of its own,
``13_antenna_eco`` (``flow/antenna_eco.tcl``), after the fill and before
the final extraction, and no repair or hold fix follows it.

- It writes the level's DEF, merges the GDS as the GDS step does (the top
  with the lanes' GDS), and runs the stricter deck, which lists every gate
  at or over a ratio of 100 with its per-layer worst.
- A gate is mapped to its cell by the instance whose outline holds the
  gate's centre, and to its pin by the channels of each input pin in the
  kit's cell layouts (``scripts/cell_gates.py``, 597 channels in 75
  cells). A memory's gate takes its nearest input pin first.
- Each gate at or over 180 gets a diode beside that pin, the touched nets
  are routed again by an incremental round (fillers out, incremental
  global route, the nets' wires destroyed, detailed route from Metal2 up,
  fill back in), and the deck runs again, up to three rounds.
- The report (``13_antenna_eco.rpt``) lists each diode with its gate,
  pin, net, the layers on which the net reaches the diode and the gate,
  and the ratio before and after.

A first build of the stage (commit ``1ab6db5``) showed three faults that
the released stage mends:

- A pin chosen as the one nearest to the gate was wrong in complex cells,
  where an input's fingers lie beside another pin's Metal1; two cells got
  a diode on each of two pins. The cell-layout channels replaced it.
- ``load_slew8268`` kept 184.4 through three rounds. Its whole ratio was
  Metal1: the router had reached the gate by a run of Metal1, and the
  diode joined the net from Metal2. Touched nets are now routed from
  Metal2 up; a trial of that round took the gate under 100.
- The same pin got a diode again in each round when the first did not
  lower its gate. A pin now gets one diode at most, and a memory gate
  whose nearest pin did not help takes, of the pins not tried, the one
  whose net carries the most wire on the gate's worst layer.

The figures, with the diodes of each level (boundary diodes included) and
the deck's worst gate on each level's own GDS, the top's with the lanes
merged in:

=================================== ============== ============== ============= ==============
Build                               Lane diodes    Top diodes     Lane worst    Merged top
                                                                                worst
=================================== ============== ============== ============= ==============
Release 1.1 (``7565ad3``)           6,023          9,198          122.8         194.7
Baseline: far-sink pass removed,    91             521            197.8         199.8
no antenna stage
First build of the stage, three     91 + 15        521 + 70       177.0         184.4
rounds (``1ab6db5``)
Release 1.1.1 (``137e726``),        91 + 15        521 + 68       177.0         179.1
lane round 1; top rounds 1 and 2
=================================== ============== ============== ============= ==============

In the release run the lane's stage gave 15 diodes in one round (197.8 to
177.0). The top's read 199.3 before its first round, with the lanes'
diodes already in, gave 66 diodes on 59 nets (199.3 to 183.0), and two
more on one net in its second round (183.0 to 179.1): the first round's
routes had taken two memory data inputs of that net over the limit. Every
one of the 68 gates read under 100 after its diode. 20 of the 68 diodes
serve gates inside the frame-store memories, at the nearest data input.
The lanes' placed cells fall from 34,425 to 27,333 and the top's own from
28,549 to 18,681.

Still open: a trial of the first build's three stubborn top gates with
the released stage's choice for memories was not run to its end; in the
release run no memory select gate read 180. The merged-top figure of the
first build, 180.8 on a select gate inside a frame-store memory, came
with a gate that KLayout's extraction of the memory's own layout places
on a net of its control block with no pin, where the memory alone reads
at most 122.0. We did not find how the merged top joins that gate to the
top's Metal5, and leave it listed.
