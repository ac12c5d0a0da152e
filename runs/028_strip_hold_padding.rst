=============================================
028 Hold Padding out of the Strip (F-9)
=============================================

1 Cause
=======

Run 027 left the top's global route over its adjusted capacity at one gcell
edge by one track, under the copy engine (review F-9). Two more placements
of run 027's design, drawn with the placer's seeds 2 and 3, left one edge
each, so the edge is not a chance of one draw. The gcell grid of run 027's
route shows how full the strip is there: summed over its 21 rows at
x = 264.5 um, M2 carries 281 of 310 tracks, M4 237 of 250 and M6 176 of 187.

The strip under the engine holds, besides the wait order's logic, the 521
fabric response registers and their input paths. Each response bit had a
port buffer and 1.4 hold cells in front of its register, 723 hold cells and
512 port buffers under the engine. The padding came from two hold checks
that meet at one register. The unit's port budget has a minimum of 0 at the
mean clock arrival, and behind their clock gate the response registers were
clocked 30 ps after the mean at the fast corner; the copy engine asked for
60 ps at its response pins, the clock to output of a register at the mean
with no margin. With the hold uncertainty and the repair's 10 ps margin on
both sides, the two checks need about 62 ps between the port and the
engine's pin wherever the register's clock stands, and the strip gave it as
chains of small hold cells.

2 Changes
=========

=========  ==========================================================================
Commit     Change
=========  ==========================================================================
e650793    The copy engine's command and fabric inputs (``cmd_*``,
           ``fab_rd_ready``, ``fab_rsp_*``) take a minimum input delay of 20 ps
           in place of 60 ps, in the engine's constraints and its sign-off
           budgets. The engine pads these inputs inside its outline, which has
           room: 7,096 hold buffers at its clock tree stage against 6,775.
75796fe    After the top's clock tree the clock gates of the fabric response
           and command registers take their clock one buffer early, so that
           these registers stand near the mean clock arrival.
=========  ==========================================================================

The copy engine's netlist is unchanged; its layout was built again with the
new constraints. The bank group's layout is run 026's.

3 Trials
========

Every trial was judged at the top's global route (``make groute-acb``) in a
worktree of its own, and where noted on three placements drawn with the
placer's seeds 1 (the flow's), 2 and 3. None of their code is kept.

======  ================================================================================
Run     Result
======  ================================================================================
028a    Run 027's design on seeds 2 and 3: one edge over by one track on each,
        tightest 106%.
028b    The wait order's lookup of the lowest offering lane's warp alone, in
        place of a comparison for each lane (RTL, proved equal to the old
        module by induction): 668 cells fewer at synthesis, but the hold
        path to the lanes grew deeper, the placer drew the lanes' send logic
        toward the middle, and the wire grew by 41 mm, to 512 mm: 17 edges
        over, most of them in the channels' crossing bands. Not kept.
028c    028b with the winning word registered once instead of in each lane:
        20 edges over. Not kept.
028d    The smallest hold cell (``HB1xp67``) barred at the top: 2, 0 and 4
        edges; the cells under the engine fell by 3%. Not kept.
028e    The changes of section 2: no edge over on seed 1, one and three on
        seeds 2 and 3; tightest 102% to 104%. Kept as run 028.
028f    028e with the response and command port buffers as ``HB4xp67`` delay
        cells: 2, 0 and 2 edges. Not kept.
028g    028f with the pending bits held in a region within 12 um of the
        engine's event and store pins: tightest 140% to 200%, and 6,544 and
        8,184 edges over on seeds 2 and 3. Not kept.
028h    028f with 028c's single word register: 2 and 0 edges (seeds 1 and 3).
        Not kept.
028i    028h with one lookup for each half of the lanes, which keeps the hold
        path nearly as shallow as before: 1, 0 and 1 edges, tightest 100% to
        101%, the strip under the engine down to 125 to 176 nets at
        x = 260 to 295 um; the edges moved to lane 4 and to the east
        channel's crossing band. Not kept.
028j    028i with each half's word selected on its side: 0, 2 and 2 edges,
        and 16 to 22 mm more wire. Not kept.
028k    028j with the lookup written as a decode, the same logic: 5 edges on
        seed 1, and 536 mm of wire against 494 mm in 028i. Not kept.
028l    028k with the 7,356 straight crossings between partitions kept from
        repair: 51 and 23 edges, nearly all at lane 4 (x = 309 to 331 um).
        Not kept.
======  ================================================================================

The RTL trials (028b, 028c and 028h to 028l) were each proved equal to the
committed wait order by induction (Yosys ``equiv_induct``), and the proof
was seen to fail on deliberately broken copies. Their results moved by several edges from one seed to the next, and
the wire by up to 60 mm, which a change to the wait order's form alone does
not explain: the top's placement is near the edge of its strip, and the
placer's answer to the timing of the lanes' paths decides where the last
edges fall.

4 Kept layout
=============

The kept layout is commit 75796fe's top (``make final-acb``), on run 026's
bank group and the copy engine built again from commit e650793
(``make abstract-copy_engine``); it equals run 028e on seed 1 up to global
route.

======================================  ================  ================
Item                                    Run 027           Run 028
======================================  ================  ================
gcell edges over adjusted capacity      1, by one track   none
tightest 2.3 um window                  103%              102%
top's hold cells at the tree            2,423             2,668
hold cells in the strip under the       1,061             841
engine
hold cells in the strip east of it      550               1,041
nets across the strip at x = 264.75 um  353               331
nets across the strip at x = 285.85 um  311               327
wire at global route                    470.7 mm          470.9 mm
detailed route                          no violation      no violation
======================================  ================  ================

The top's hold cells rose by 245 in all while those under the engine fell
by 220: those in the strip east of the engine, under the east lanes, nearly
doubled. The strip there carries at most 331 nets at a cut (under lane 4),
against 389 under the engine, and the cause of the rise was not traced. The
repair stage on the routed wires put a buffer beside three of the groups'
far-request outputs whose slew came within 10% of its limit.

5 Sign-off
==========

The copy engine's whole sign-off ran first with ``--record``
(``runs/signoff.csv``), then the top's. A first whole run of the top started
while the engine's run was still going and failed ``levels`` alone (no run
of the engine's own had yet judged its new GDS); every other check read as
below. It was repeated once the engine's run had passed. The project's own
checks ran on the same layouts and on sign-off's parasitics.

======================================= ==============================================================
Check                                   Result
======================================= ==============================================================
copy engine, sign-off                   SIGNOFF PASS, 27 passed: setup +12.5 ps, hold +13.2 ps; mutants
                                        96.7% (control 100%, survivor 7 as before); drop 0.315%; power
                                        31.7 mW; utilisation 52.93%
top, sign-off                           SIGNOFF OPEN, 28 passed, open: ``ir`` on its pending row: setup
                                        +21.8 ps, hold +5.1 ps; DRC, LVS, routing, slew, gate-level
                                        simulation, mutants and levels pass; power 281.2 mW; wire
                                        419.9 mm
top, sign-off drop                      2.54% (VDD) and 3.18% (VSS), the same as in runs 026 and 027
``make ir-spread``                      0.92% (VDD) and 0.97% (VSS) against 2.0%
flat timing, slow corner                setup +21.8 ps, hold +18.9 ps (func); shift setup +164.7 ps
flat timing, fast corner                setup +241.5 ps, hold +7.0 ps (func and shift)
clock arrival at SS (mean, ps)          top 384.2, groups 359.3 to 398.0, copy engine 375.6
scan shift                              all chains of the top and of the copy engine, 0 mismatches
four-state reset of the top             7 control outputs known from reset on
SLVT share                              top 20.6%, copy engine 7.8%
routed floorplan checks                 0 misses at the top and in the copy engine; widest channel
                                        11.904 um; copy engine utilisation 52.99% (window 51 to 53%)
======================================= ==============================================================

Excerpts of the two runs' logs follow, the copy engine's first.

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 160 s
    PASS  electrical   13 of 13 items passed, 854 s
    PASS  slack        36 of 36 items passed, 854 s
    PASS  ir           2 of 2 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1482 s
    PASS  mutants      2 of 2 items passed, 1679 s
    SIGNOFF PASS copy_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 84 s
    PASS  slack        36 of 36 items passed, 84 s
    OPEN  ir           0 of 2 items passed, 798 s
            fail drop/VDD: 2.5423 % (at most 2), 17.8 mV at u_bank_group_0 (98.064, 65.808) [open: tool: ...]
            fail drop/VSS: 3.1846 % (at most 2), 22.3 mV at u_bank_group_3 (396.792, 180.192) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1227 s
    PASS  lvs          7 of 7 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 2495 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN acb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The copy engine lost 3.3 ps of setup and 1.0 ps of hold against run 025,
and sits 0.01 points under the top of its utilisation window. The top's SLVT
share rose from 16.8% to 20.6%.

6 Open
======

* The top's global route ends with no edge over its adjusted capacity, but
  with little margin: the tightest window reads 102%, the strip under the
  copy engine carries up to 389 nets at a cut, and the same design placed
  with the placer's seeds 2 and 3 leaves one and three edges (run 028e).
  The wait order's logic remains the largest user of the strip there; the
  RTL trials that shrank it (028b, 028c, 028h to 028l) freed the strip under
  the engine but moved the edges to lane 4 and the channels' crossing bands.
* The hold cells in the strip east of the engine nearly doubled, for a
  cause not traced.
* The top's drop at sign-off stays a tool case (review F-8).
