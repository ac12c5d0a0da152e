========================================================
027 Fabric Read Pins and the Strip's Cross-Section (F-9)
========================================================

1 Cause
=======

Run 026 left the top's global route over its adjusted capacity at 2 gcell
edges by one track each, at (285.6, 9.7) and (326.6, 9.1) um, in the strip's
upper rows (review F-9). The edge at x = 285.6 um lies under the copy
engine's south-east corner. There the fabric read's output stage, whose
cells the full strip under the engine had pushed into the east channel
(x = 288 to 293 um, y = 15 to 20 um), met ports that stood under the
engine's read pins (x = 280.5 to 285.7 um): each read bit's net ran east
from the engine's pin to the stage and back west from the stage to its
port, so it crossed the channel's mouth twice.

``make strip-cut`` (new in this run, ``flow/common/strip_cut.tcl``) counts
the signal nets whose global route guides cross a cut of the strip on a
horizontal layer, and the spread of their pins along x. On run 026's route,
390 nets crossed the strip at x = 285.85 um and 338 at x = 264.75 um.

2 Changes
=========

=========  ==========================================================================
Commit     Change
=========  ==========================================================================
cf4a166    The 59 fabric read ports (``fab_rd_valid``, ``fab_rd_addr``,
           ``fab_rd_tag``, ``fab_rd_ready``) are spread evenly over the east
           channel's mouth, x = 288.1 to 298.1 um, in their frozen order, where the
           read stage's cells stand. The other ports that the copy engine takes
           stay under its pins of the same name, now within the engine's own span.
3f103ea    ``make strip-cut``: nets crossing the strip at given x, from the global
           route's guides.
=========  ==========================================================================

3 Trials
========

The trials ran in worktrees of their own from commit cf4a166 and were
judged at global route (``make groute-acb``); none of their code is kept.
The partitions' layouts are those of run 026 in every trial.

======  ================================================================================
Run     Result
======  ================================================================================
027a    The fabric read ports under the east channel's mouth (commit cf4a166):
        one gcell edge over the adjusted capacity by one track, at (264.5, 8.0) um
        on M2 (capacity 16, usage 17), tightest 2.3 um window 103% (105% in run
        026). Nets across the strip: 311 at x = 285.85 um (390 in run 026), 353
        at x = 264.75 um (338). Kept as run 027.
027b    027a with a partial placement blockage over the strip's upper rows
        between the west and east groups (x = 196.1 to 298.7 um, y = 6.0 to
        11.9 um). At a maximum density of 40% the placer left those rows 18.6%
        full (44.8% in 027a), and detailed placement refused the fixed tap and
        end cells under the blockage. At 60%, with the blockage taken out after
        global placement, the route was over capacity at 92 edges by 94 tracks,
        tightest 110% in the strip's lower rows, which took the cells. Not
        kept.
027c    027a with the clock gates of the fabric response and command registers
        clocked one buffer early, to spare hold buffers on their inputs: 2,335
        hold buffers against 2,309, one edge over by one track, tightest 101%.
        Not kept.
027d    027a without the M2 rails (the M1 rails joined to the M5 straps): M2's
        routing resources rose by 15%, and the route was 2 edges over by one
        track each, on M4, tightest 100%. Global routing with 100 rounds in
        place of 30 ended at the same round (10) with the same 2 edges: the
        router stops once no edge is short of real tracks. Not kept.
027e    027d with every second M5 strap of each net also out of the strip (110
        strap pieces and 8,986 vias): one edge over by one track, tightest 104%.
        Not kept.
027f    027a with the placer's routability target at 90% of capacity (its
        default is 100%): one edge over by one track, tightest 101%; the
        placer's own estimate still put the top 1% of gcells at 126% of the
        target, and the top took 2,949 hold buffers. Not kept.
027g    027a with the fabric response and command registers moved over their
        ports after global placement: 7 edges over by one track each, tightest
        103%. Not kept.
027h    027a with the wait order's eligibility written as a select of the
        pending bit by the lane's warp: 251 edges over, tightest 110%, and 12%
        more routing demand. Not kept; the RTL is unchanged.
027i    027a with the strip's top 2 um given a capacity adjustment of 0.4 in
        place of 0.25, for the partitions' pin escapes: 78 edges over (the
        stricter capacity), tightest 104%. Not kept.
======  ================================================================================

4 Kept layout
=============

The kept layout is commit cf4a166's top, built with the partitions of run
026 (``make final-acb``); it equals run 027a up to global route.

====================================  ==============================================================
Item                                  Result
====================================  ==============================================================
top, global route                     one gcell edge over the adjusted capacity by one track, at
                                      (264.5, 8.0) um on M2, with free tracks; tightest 2.3 um
                                      window 103%
top, detailed route                   no violation
top, repair stage                     one buffer beside ``u_bank_group_1/lane_ret_data[416]``
====================================  ==============================================================

5 Whole sign-off
================

The top's whole sign-off ran with ``--record`` (``runs/signoff.csv``) on the
kept layout, in the worktree's build folder, beside the bank group's and
the copy engine's layouts and sign-off reports of runs 026 and 025, which
are unchanged. A first whole run failed ``levels`` alone: while the worktree
was set up, the flow had rebuilt the bank group there, and its GDS, equal in
geometry to run 026's (klayout's layout compare) but written anew, was not
the file that the group's own run had judged. Run 026's file was put back,
the top's GDS merged again from it, and the whole run repeated. The
project's own checks ran on the same layout and on sign-off's parasitics.

======================================= ==============================================================
Check                                   Result
======================================= ==============================================================
top, sign-off                           SIGNOFF OPEN, 28 passed, open: ``ir`` on its pending row: setup
                                        +22.4 ps, hold +6.1 ps, DRC, LVS, routing, slew, gate-level
                                        simulation and levels pass; mutants 96.7% (control 95.0%,
                                        survivors 10 and 100, as in run 026); power 281.2 mW; wire
                                        419.1 mm; utilisation 89.49%
top, sign-off drop                      2.54% (VDD) and 3.18% (VSS), read with each partition's current
                                        along one column (review F-8), as in run 026
``make ir-spread``                      0.95% (VDD) and 0.99% (VSS) against 2.0%
flat timing, slow corner                setup +10.7 ps, hold +19.6 ps (func); shift setup +188.3 ps
flat timing, fast corner                setup +235.3 ps, hold +6.0 ps (func and shift)
clock arrival at SS (mean, ps)          top 379.0, groups 359.5 to 406.8, copy engine 383.1
scan shift                              all 12 chains of the top, 0 mismatches
four-state reset of the top             7 control outputs known from reset on
SLVT share                              top 16.8%
routed floorplan checks                 0 misses at the top; widest channel 11.904 um
======================================= ==============================================================

Excerpts of the run's log follow.

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 81 s
    PASS  slack        36 of 36 items passed, 82 s
    OPEN  ir           0 of 2 items passed, 709 s
            fail drop/VDD: 2.5423 % (at most 2), 17.8 mV at u_bank_group_0 (98.064, 65.808) [open: tool: ...]
            fail drop/VSS: 3.1846 % (at most 2), 22.3 mV at u_bank_group_3 (396.792, 180.192) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1200 s
    PASS  lvs          7 of 7 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 2215 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN acb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Against run 026, the top's tree came out 48 ps longer at SS (mean arrival
379.0 ps against 330.7), nearer the partitions' (the groups' skew at their
ports, by ``make measure-clocks``, went from 31.0 to 59.3 ps to -17.9 to
29.4 ps), and setup at the top fell from +39.9 to +22.4 ps and hold from
+7.5 to +6.1 ps.

6 The strip's cross-section
===========================

Every east-west wire of the top runs in the strip under the partitions: the
partitions block M1 to M6 and M7 runs north-south. Under the copy engine
the strip also holds the wait order's logic, which joins all eight lanes'
entries and send slots to the pending bits of the 48 warps, and the fabric
response and command registers with their hold buffers. ``make strip-cut``
on run 027's route:

=====================  ==========  ===========
Pins' spread (um)      x = 264.75  x = 285.85
=====================  ==========  ===========
under 5                88          63
5 to 15                37          107
15 to 40               143         75
40 to 100              76          57
100 and over           9           9
all                    353         311
=====================  ==========  ===========

At x = 264.75 um, 353 nets share the strip's 21 gcell rows, about 17 a row,
where the congestion reports of this run's trials read 15 to 23 tracks of
adjusted capacity on each edge. The last edges over capacity moved with
every trial and stayed in the upper rows of the strip between x = 250 and
290 um; each trial that added capacity (027d, 027e) or asked the placer for
room (027b, 027f) moved or multiplied them. The router ends its rounds once
no edge is short of real tracks, so a layout whose tightest window reads
100% or more keeps an edge or two over the adjusted capacity.

7 Open
======

* The top's global route is over its adjusted capacity at one gcell edge by
  one track (review F-9). What would free the strip under the copy engine is
  fewer east-west nets there: the wait order's logic spread over 60 um of the
  strip and the fabric response's registers beside it. The layer adjustment
  of the capacity was left at the platform's value.
* The top's drop at sign-off stays a tool case (review F-8); tried again in
  this run's session with the same command version, it read the same.
