=====================================
012 Copy engine: first detailed route
=====================================

1 Problem
=========

The copy engine of run 007e (65.016 um, crossing lanes straight across the
engine) was taken through global and detailed routing for the first time,
with the latest RTL. The trial global route had shown 16.7% of the engine
above 100%, so it was not known whether it routed at all.

Global routing finished with 18.4% of the die above 100% and a peak of 122%,
and detailed routing then converged to 305 violations. All of them lay in one
place, the pin edge of the east tag file, which faced its partner across the
4 um column between them::

    Violations left: 136 Metal Spacing on M4, 58 Short on M4, 53 Lef58EolKeepOut on M4, ...
      23 at ( 19.00 157.06 ) - ( 19.20 158.30 ): pins or wires hemmed in by obstructions or supply wires
      21 at ( 19.10 139.82 ) - ( 19.20 141.02 ): pins or wires hemmed in by obstructions or supply wires

The west file, mirrored, had its pins on the same column and routed clean.

2 Runs
======

Each run starts from synthesis and goes through detailed routing. "Above
100%" is the share of the engine that global routing leaves over what
detailed routing can fill. Slack is the router's report after the repair at
global route, slow corner.

====== ======================================== ======= ======== ========== =========
Run    Tag files                                above   WNS ps   violations wire um
                                                100%             after route
====== ======================================== ======= ======== ========== =========
012a   facing pair, 4 um column                 18.4    -72.6    305        594,890
012b   facing pair, 8 um column                 18.4    -61.5    382        586,637
012c   both mirrored, pins east, 8 um column    19.4    -65.1    1          597,643
====== ======================================== ======= ======== ========== =========

A wider column (012b) moved the violations with the east file (to x = 23 um)
and did not remove them, so the cause is the file's pin edge in its
unmirrored orientation, not the column. With both files mirrored (012c) each
file's pins face a column of their own, and detailed routing leaves one cut
spacing fault on V5 at the engine's west edge (x = 0.12 um, y = 58.2 um),
where a crossing pin meets the die's edge. The same setup routed again after
the RTL was restored (section 3) gave the same single fault.

3 Crossing fan-out inside the engine (dropped)
==============================================

The top's global route still fails with the crossing sets of run 009 (run
013), because the far lanes climb its 11.2 um vertical channels. A variant
was tried in which each lane entered the engine once, at the height of the
channel between the groups, the engine fanned it out to both far groups, and
it merged the two far groups' returns and sent them down to the strip. This
removes the climb from the top's channels, but the engine then carries it.

====== ============================================== ======= ============ ========
Run    Arrangement                                    above   peak         M3 / M5
                                                      100%                 usage
====== ============================================== ======= ============ ========
013a   fan-out in the engine, SRAM in the gap         53.1    334% at the  97 / 103
                                                              SRAM's top
013b   as 013a, SRAM at the north end, tag files in   44.2    297% in the  n/a
       the gap                                                gap
====== ============================================== ======= ============ ========

The overflow of both lay between y = 60 and 140 um, nearly all vertical: the
fanned-out requests, the returns of the upper band and the upper groups'
sector data all pass the gap between the bands, which 65 um of width cannot
carry. Both runs failed global routing, and the variant was dropped in
favour of feedthroughs in the bank groups (run 014).

4 Not done
==========

The single fault of 012c was not repaired. Timing after detailed routing was
not read at this stage; the worst path at global route is the lane stall to
lane kill path of run 007, now -65 ps.
