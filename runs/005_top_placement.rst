================================
005 Top: placement and repair
================================

1 Run
=====

The top was synthesised from the RTL with the straight crossings (19,021
cells, partitions as black boxes) and placed on the abstracts of the
partitions' repaired clock-tree stage (runs 004, bank group run 004b and copy
engine run 002f). Each corner's timing view came from its own session, from
constraints without ``set_driving_cell``. The top was then repaired (3_4 and
3_5) and taken through its clock tree with the repair after it (4). Timing is
at the slow corner with 5% OCV and 27 ps setup uncertainty, with placement
parasitics. Overflow is from a trial global route.

2 Figures
=========

================ ========= ========== ========== ========== ======== =======
Stage            WNS ps    TNS ps     hold fast  above      peak %   cells
                                      ps         100% (%)
================ ========= ========== ========== ========== ======== =======
3_3 placed       -670.7    -103,205   +1.3       22.1       781      35,370
3_5 repaired     -920.3    -158,540   +1.4       20.3       1,415    40,212
4 clock tree     -365.6    -25,959    +19.9      26.2       1,404    41,207
================ ========= ========== ========== ========== ======== =======

At 3_5 only ``repair_design`` has run (4,842 buffers for 2,915 long wires and
990 slew misses), with ideal clocks, so each path that a partition launches
carries the partition's insertion delay (about 280 ps) unmatched. The figures
after the clock tree are the ones to judge.

3 Worst paths after the clock tree
==================================

The report of ``report_failing_paths`` splits each worst path into launch,
logic, buffers and wire, and gives what the best wire would take. Every
failing path is wire-bound.

========================================== ======= ====== ======= ======= ======= =========
Path                                       slack   logic  buffer  wire    best    distance /
                                           ps      ps     ps      ps      wire ps length um
========================================== ======= ====== ======= ======= ======= =========
group 3 ``lane_stall`` to its own          -365.6  46.7   411.2   193.1   0.1     0.2 / 945
``lane_kill[7]`` (through the OR)
group 3 ``lane_stall`` to group 2          -330.1  46.7   404.8   165.2   37.0    117 / 828
``scan_en`` to group 3                     -278.3  0.0    265.5   112.2   168.4   508 / 509
group 3 ``lane_stall`` to group 0          -224.0  46.7   303.5   121.1   121.2   368 / 589
group 3 events to ``wake_valid``           -201.3  254.8  328.4   262.9   49.9    156 / 676
group 1 ``lane_stall`` to its own          -185.9  49.4   251.6   166.8   0.1     0.2 / 631
``lane_kill[7]``
group 1 events to the wait table           -141.6  273.2  328.5   200.9   62.2    192 / 692
lane queue to the wait table               -115.0  330.4  178.9   300.1   82.1    245 / 494
========================================== ======= ====== ======= ======= ======= =========

Grouped by start, the failing ends are the events of group 1 (161 ends, TNS
-13.2 ns), the top's lane registers (214 ends, -6.8 ns), ``lane_stall`` of
groups 3 and 1 (28 ends, -3.8 ns) and ``scan_en`` (8 ends, -1.0 ns).

4 Diagnosis
===========

Stall to kill. The four groups' stalls meet at one OR gate a lane, and the
kill goes back to all four groups. The OR and its buffers sit in the strip
(the plan puts the OR under the copy engine), so group 3's own round trip runs
945 um for pins 0.2 um apart: down the east channel, along the strip and
back. The planned split (the budgets document, section 4.3) gives the top 229
ps and expects 150 ps of wire. Here buffers and wire take 604 ps. The route is
three times the direct distance because the strip and the channels are full.

Events to the wait table. The wait table lies in the strip and, at global
placement, partly at the top of the east channel. The upper groups' events
run 676 to 692 um for 156 to 192 um of distance, four times over.

``scan_en``. The flow's constraints leave ``scan_en`` free, so it is timed
at 888 ps with 20% outside, across 508 um from the west edge. In shift the
period is 10 ns and in the functional mode ``scan_en`` is constant, so this
is a flow-mode artefact, not a functional miss.

Congestion. M6 is 106.5% used, M4 92% and M2 80% on average, all in the
strip and the two vertical channels. The peak (1,404% at x = 193 um, y = 14
um) is the mouth of the west channel into the strip. The east channel is the
next worst at the heights of the lower and upper bands: every far crossing
net comes up it on M7 and must turn onto its own M4 or M6 track in the 11.2
um channel to reach the engine's east edge, beside the facing nets of groups
2 and 3 on the tracks in between.

5 The overflow peak at the north edge
=====================================

The earlier run showed 412% over group 1 near the north edge. Its cause is
global placement: at 3_3 about 1,800 top cells still lie inside the
partitions' outlines (682 over group 0, 208 over group 1, 612 over group 2,
174 over group 3, 124 over the copy engine), and 110 cells of the wait table
lie in the east channel above y = 200 um. Over a partition the abstract blocks
M1 to M6 and M7 runs vertically, so a gcell there has no horizontal capacity,
and every net of those cells overflows it (in this run: capacity 0, usage 6,
over group 3 at y = 230.9 um). After legalisation (3_5 and 4) no cell remains
inside a partition and no gcell above y = 200 um overflows. The peak is
therefore not a routing problem of the final placement, but it shows that
the strip and channels hold too little room for the top's logic: global
placement could not spread it at a density of 0.60.

6 What would close the paths
============================

The figures below take the buffered-wire delay of the budgets document
(45 ps per 100 um on M6 and M7).

* ``lane_stall`` and ``lane_kill`` as copy-engine feedthroughs at band
  height. A group's stall and kill pins would then face the copy engine, and
  the OR of a lane would stand in the engine between the two bands. The
  farthest pair of groups (0 and 3) lies 88 um across and 117 um apart in
  height, so the round trip would shrink from 945 um to about 200 um (about
  90 ps of wire). That recovers some 510 ps on the worst path and leaves it
  near +150 ps. It needs 16 more pins a band on each side edge of the copy
  engine and new pins on the group's inner edge.
* A register stage on the events at the top, at each group's pins. The events
  path would lose its 328 + 263 ps of buffers and wire within one cycle, and a
  wake would come one cycle later, within the specification's limit of 13
  cycles (nominal 8 to 10).
* ``scan_en`` in the flow's constraints as in shift (10 ns), or a register
  stage for it a quadrant. The constraints are not part of the layout.
* Room for the top's logic. The strip holds 5,700 um2 and the channels about
  9,600, for 4,900 um2 of movable cells after repair (33%), but almost all of
  them want the strip. A strip of 16 um instead of 11.9 would add 1,970 um2
  where the logic is.

7 Not done
==========

The top was not globally routed with repair and was not detail routed. Hold
was not checked at the fast corner after a propagated top tree against the
partitions' fast views beyond the figure above. The abstracts the top read
were made from partitions whose RTL has since changed (run 004).
