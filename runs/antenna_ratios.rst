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
