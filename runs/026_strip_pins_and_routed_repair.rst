===========================================================
026 Strip Pins, Output Budgets and Routed Repair (F-9, F-3)
===========================================================

1 Cause
=======

Run 025 left three items open at the top and the bank group.

* The top's global route stayed over its adjusted capacity at 71 gcell edges
  by 72 tracks (the run's own ``5_1_grt`` log), tightest at 108% in the
  strip, with every edge over capacity holding free tracks. About 430 nets
  crossed each lane's span of the strip on M2, M4 and M6. The trace of the
  route guides by the nets' pins showed two sources. The bank group's south
  edge placed each port's pins and its far set's pins as two blocks, so the
  two pins of each request bit (``lane_req`` and ``far_req_in``) and of each
  return bit (``lane_ret`` and ``far_ret_out``) stood 23 um apart, and the
  top's one lane register or return merge gate that serves both ran a wire
  that far. The top's lane ports were spread evenly over each side of the
  die and stood up to 20 um from the group pins that they feed.
* The bank group missed output setup by up to 20.7 ps at 43 ends, while
  flat timing over all levels with sign-off's parasitics found at least
  70.2 ps (``lane_ret_*``), 67.0 ps (``lane_stall``), 467 ps (``event_*``)
  and 80.3 ps (``far_req_out_*``) of slack on the outside parts of the same
  paths in every placement (``make flat-timing``, ``budget`` rows).
* Sign-off found two of the top's nets over their slew limit at SS by 1.5%
  and 1.6%, for which the flow had no stage on the routed wires.

2 Changes
=========

Each change is listed below with its commit.

=========  ==========================================================================
Commit     Change
=========  ==========================================================================
a827161    The bank group's south edge alternates each port's pins with those of its
           far set, bit by bit.
a60988e    Four bank group output budgets move inward: ``lane_ret_*`` 700 to 665 ps,
           ``lane_stall`` 720 to 690, ``event_*`` 670 to 640 and ``far_req_out_*``
           495 to 465 (Lorient-ACB Partition Budgets, section 4.1).
64ad1af    Each of the top's lane pins takes the least-squares place nearest its
           near group's pin in the frozen order, at least 0.25 um apart.
c702c29    A repair stage on the routed wires (``flow/eco/routed_eco.tcl``): it
           extracts the routed wires, mends each net within 10% of its slew limit at
           its driver, and in the bank group resizes and swaps thresholds where setup
           has under 10 ps in hand. Only changed cells move and only their nets are
           routed again.
af72fef    The router's settings for the bank group's stage (``tools/``).
865dceb    The strip keeps the lowest M6 strap of each net; the other four go with
           their vias and their supply pin boxes.
=========  ==========================================================================

3 Trials
========

The trials ran in a worktree of their own from the commits above as they
were written. Each was judged at global route, and the kept ones by the
sign-off command's ``--only slack,electrical`` runs with an output folder of
their own.

======  ================================================================================
Run     Result
======  ================================================================================
026a    The repair stage on a copy of run 025's routed top. ``repair_design`` with a
        10% slew margin over the whole routed top buffered 230 nets and resized 14
        cells, most on nets into the partitions that met their limits, and cost
        64 ps of setup in the stage's own timing; not kept. The stage as committed
        found the two nets (279 ps against 274 at the copy engine's pin, and 380 ps
        against 320 on the wait order's register, which sign-off read at 278 and
        325 ps), resized one buffer and put three beside partition pins, routed 8
        nets again with no violation in 5 s, and left no pin over its limit and
        the stage's setup and hold as they were. One extraction read into a
        session of both corners timed one corner without wires; each corner now
        reads the extraction on its own.
026b    Paired group pins, the first budget step (675, 700, 640 and 480 ps) and the
        top's lane pins under the group pins: the top's global route is over
        capacity at 2 gcell edges by 2 tracks (tightest 101%), against 71 edges by
        72 tracks. The strip's horizontal wires fell from about 430 to 250 to 305
        at the west lanes' peaks and from 450 to 358 at lane 4. Top: setup
        +33.8 ps, hold +8.4 ps, no pin over its slew limit. Bank group: outputs
        -9.0 ps at 7 ends (the ``far_req`` feedthrough, one ``lane_stall`` and two
        returns), one lane input -1.3 ps.
026c    The strip without its M6 straps at 5.328 um (VSS) and 11.808 um (VDD),
        the gcell rows of the last edges over capacity: no edge over capacity
        (tightest 102%). Its detailed route was not read; run 026d shows what it
        held.
026d    The second budget step (665, 690 and 465 ps) and the bank group rebuilt:
        the group's outputs meet; six lane inputs miss by up to 6.4 ps, each
        through the port buffer and the decode of ``req_bank`` or ``empty_q``. The
        top's route is 4 edges over capacity; detailed routing left 2 markers on
        the supply pins of the removed straps, which had no metal left. Top:
        setup +26.6 ps, hold +7.3 ps.
026e    The repair stage's setup step in the bank group: the stage read -19.3 ps
        on the extracted wires, resized 58 cells (46 up, 4 down, 8 to another
        threshold) and added one hold buffer, and read -6.0 ps after, with hold
        unchanged. Sign-off then passes every slack item: setup +4.2 ps, hold
        +16.8 ps. The first form of the setup step, without the router's area
        setting, stopped at -12.0 ps. At the top the strip kept one M6 strap of
        each net, but the supply pins were taken out whole, and detailed routing
        left 166 markers; not kept.
026f    A placement density of 0.50 at the top, against 0.60: its cells spread into
        the channels and the route went 778 tracks over capacity at 689 edges; not
        kept.
026g    Density 0.60, the supply pins written again without the removed straps'
        boxes: 2 edges over capacity by one track each (tightest 105%), detailed
        routing with no violation. The repair stage buffered one far request.
026h    Every second M5 strap of each net also taken out of the strip, whose via
        stacks close an M4 track at each rail: M4's capacity rose by 1.3%, and the
        route was still 2 edges over capacity by one track each; not kept.
======  ================================================================================

4 Kept layouts
==============

The kept layouts are a rebuild of commit e4a40cc into the main build folder
(``make layouts``; the copy engine's layout of run 023 is kept, since none of
its inputs changed). They equal those of run 026g. The whole sign-off runs of
the bank group and the top follow in section 5.

====================================  ==============================================================
Item                                  Result
====================================  ==============================================================
top, global route                     2 gcell edges over the adjusted capacity by one track each, at
                                      (326.6, 9.1) and (285.6, 9.7) um, both with free tracks;
                                      tightest 2.3 um window 105%
top, detailed route                   no violation
top, repair stage                     one buffer beside ``u_bank_group_2/far_req_out_valid[1]``
bank group, repair stage              58 cells resized or swapped, one hold buffer
top, sign-off slack and routing       setup +39.9 ps, hold +7.5 ps; routing passes (``--only
                                      slack,electrical,routing``)
====================================  ==============================================================

The two edges left over capacity lie in the strip's upper rows under the
copy engine's south-east corner and under lane 4. Under the copy engine the
strip holds the fabric, command and wake registers, the wait order's logic
across the lanes and 895 hold buffers on the fabric response and command
inputs (8% of that area), and the fabric read's registers stand past the
engine's east edge, at the mouth of the east channel.

5 Whole sign-off
================

The bank group's and the top's whole sign-off runs ran with ``--record``
(``runs/signoff.csv``), the bank group's first, since the top's levels check
reads its report. The copy engine's run 025 stands, on its unchanged layout.
The project's own checks ran on the same layouts and on sign-off's
parasitics.

======================================= ==============================================================
Check                                   Result
======================================= ==============================================================
bank group, sign-off                    SIGNOFF PASS, 27 passed: setup +4.2 ps, hold +16.8 ps, drop
                                        0.349% (VDD) and 0.262% (VSS), utilisation 53.39%, power
                                        59.99 mW, mutants 93.3% (survivors 6 and 27, argued in the
                                        test plan)
top, sign-off                           SIGNOFF OPEN, 28 passed, open: ``ir`` on its pending row: setup
                                        +39.9 ps, hold +7.5 ps, DRC, LVS, routing, slew, gate-level
                                        simulation and levels pass; mutants 96.7% (control 95.0%,
                                        survivors 10 and 100, argued in the test plan); power 281.1 mW
top, sign-off drop                      2.54% (VDD) and 3.18% (VSS) at the groups' middles, read with
                                        each partition's current along one column (review F-8)
``make ir-spread``                      0.87% (VDD) and 0.93% (VSS) against 2.0%
flat timing, slow corner                setup +10.7 ps, hold +24.9 ps (func); shift setup +184.5 ps
flat timing, fast corner                setup +223.3 ps, hold +7.4 ps (func and shift)
clock arrival at SS (mean, ps)          top 330.7, groups 361.2 to 389.5, copy engine 358.7
scan shift                              all 12 chains of the top and both of the group, 0 mismatches
four-state reset of the top             7 control outputs known from reset on
SLVT share                              bank group 15.2%, top 13.9%
routed floorplan checks                 0 misses at the bank group and the top; utilisation 53.53%
======================================= ==============================================================

Excerpts of the two runs' logs follow.

.. code-block:: text

    bank group:
    PASS  slack        36 of 36 items passed, 183 s
    PASS  electrical   13 of 13 items passed, 183 s
    PASS  routing      6 of 6 items passed, 911 s
    PASS  drc          3 of 3 items passed, 1321 s
    SIGNOFF PASS bank_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    top:
    PASS  slack        36 of 36 items passed, 98 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  lvs          7 of 7 items passed, 2224 s
    PASS  drc          3 of 3 items passed, 2973 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  ir           0 of 2 items passed, 948 s
            fail drop/VDD: 2.5421 % (at most 2), 17.8 mV at u_bank_group_0 (98.064, 65.808) [open: tool: ...]
            fail drop/VSS: 3.1846 % (at most 2), 22.3 mV at u_bank_group_3 (396.792, 180.192) [open: tool: ...]
    SIGNOFF OPEN acb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's wire length fell from 484 to 419 mm (sign-off's figure). The
top's drop check read the same case as in run 025 with the bank group's new
power, so its pending row stays, with the new figures.

6 Open
======

* The top's global route is over its adjusted capacity at 2 gcell edges by
  one track each (review F-9). Run 026c read none; the kept layouts and the
  trials after them read 2 to 5 (a placement of the lane pins at the group
  pins' pitch, 0.286 um, against 0.25 um, read 5 in run 026i; a global route
  that weighs no net by its slack read 2 in run 026j; neither kept). One of
  the two edges, at (285.6, 9.7) um under the copy engine's south-east
  corner, where the lanes' kill and return-merge gates meet the fabric
  read's registers, is over on one layer in every layout of the run. The
  layer adjustment of the capacity was left at the platform's value.
* The top's drop at sign-off stays a tool case (review F-8).
