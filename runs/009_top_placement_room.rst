==================================
009 Top: room for the top's logic
==================================

1 Cause
=======

Where the macro placement step expects crowded wiring it puts a soft
blockage around every macro (section 3.3 of the floorplan document). The top
took the platform's halo of 10 um, and the database of run 008 holds a
blockage 5.126 um wide around every partition, against the 1 um keep-out that
the rows already have. Global placement keeps these areas empty, which leaves
the top's logic the following room.

================================== ========= ====================
Area                               width um  free to global
                                             placement, run 008
================================== ========= ====================
strip                              11.904    0 to 6.778 um
west and east channel              11.232    0.98 um each
channel between groups, each side  11.904    1.65 um
================================== ========= ====================

The top's 5,200 um2 of cells (after the tree) were thus placed on a small
part of the strip and channels. This explains the 1,800 cells inside the
partitions' outlines at global placement in run 005 and the strip's two
thirds of the overflow in run 008. It is also why a region of 10 x 4.5 um
under a group's event pins had only 4.58 um2 of rows when it was first tried
here::

    [INFO LPN-0111] In region event_0: the cells, with padding, take 14.62 um^2,
    and the rows have 4.58 um^2 beside taps, fixed cells and blockages
    [ERROR GPL-0301] Utilization 318.956 % exceeds 100% in region event_0.

The top now sets ``MACRO_PLACE_HALO`` to 1 um, the width of the keep-out, so
every channel is open to global placement outside its hard blockage.

2 Runs
======

All runs start from the netlist and partition abstracts of run 008 (bank
group run 006, copy engine run 007e) and go through the clock tree with the
repair after it. Figures are at the slow corner with 5% OCV, 27 ps setup and
8 ps hold uncertainty, with placement parasitics. Overflow comes from a trial
global route of each stage. "Tracks over" is the router's total count of
tracks over capacity.

====== =====================================================================
Run    Change
====== =====================================================================
009a   halo of 1 um around the partitions
009b   009a, with the wait table held in the strip between the lower groups'
       inner corners (x = 195.5 to 284.2 um, y = 0.3 to 10.8 um) and each
       group's 40 event registers held in a box of 10.2 x 4.5 um below its
       event pins
009c   009a, with the event registers held as in 009b and the wait table free
009d   009b, with the wait table's box widened to 240 um around the middle of
       the die, less the event boxes
====== =====================================================================

The regions were created before global placement (``PRE_GLOBAL_PLACE_TCL``)
as inclusive regions, as the copy engine holds its lane-kill ORs.

3 Figures
=========

The table below sets the runs against run 008.

============ ========= ========== ======== ========= ====== ========= =======
Run, stage   WNS ps    TNS ps     hold     above     peak   tracks    cells
                                  fast ps  100% (%)  %      over
============ ========= ========== ======== ========= ====== ========= =======
008, 3_3     -1,097.9  -226,035   +1.3     17.5      427    181,128   34,972
009a, 3_3    -850.5    -71,465    +1.8     16.0      417    147,394   33,794
009b, 3_3    -729.7    -163,411   +1.7     26.9      1,233  271,382   35,085
009c, 3_3    -1,524.8  -244,625   +1.4     22.5      464    240,262   33,794
009d, 3_3    -1,177.3  -355,624   +1.6     39.8      1,453  320,336   35,377
008, 4       -83.5     -4,765     +18.8    25.6      685    237,518   42,820
009a, 4      -107.2    -5,833     +20.0    15.5      658    134,550   40,804
009b, 4      -162.4    -32,981    +20.0    25.0      3,994  358,515   41,095
009c, 4      -232.8    -7,983     +20.0    26.1      888    227,609   41,461
009d, 4      -196.9    -43,654    +18.1    35.4      2,957  436,040   40,874
============ ========= ========== ======== ========= ====== ========= =======

At 3_3 no wire is buffered yet, so its slack is not read.

With the halo alone (009a) the tracks over capacity after the tree fell by
43%, and the share of the die above 100% from 25.6% to 15.5%. M6 is now 85%
used (101.5% in run 008), M4 78% and M2 64%. Hold repair added 6,742 buffers
(7,130 in run 008). The worst slack is 24 ps worse, on the event path (section
4).

Every region made the overflow worse. With the wait table held in the strip
(009b), the paths from the eight lane queues into the table run along the
strip, and the peak moved to the copy engine's south-east corner, where the
``lane_kill`` and ``lane_cancel`` pins of lanes 4 to 7 meet the strip
(3,994% at x = 269.0, y = 12.5 um). The worst path became lane queue 3 to the
wait table (-162.4 ps, 748 um of route for 214 um of distance). A box of
almost three times the width (009d) made it worse (2,957% at the same
corner). With the event registers at the
group pins and the table free (009c), the event path grew to 1,006 um of route for 113 um of distance (-232.8 ps). The
regions were dropped, and the flow keeps 009a.

4 Worst paths after the tree
============================

The failing ends of run 009a are listed by start below, from
``report_failing_paths``.

========================================== ====== ======== ====== ====== ====== ======== =======
Start and end                              ends   WNS ps   logic  buffer wire   distance route
                                                           ps     ps     ps     um       um
========================================== ====== ======== ====== ====== ====== ======== =======
event stage of group 1 to ``wake_valid``   2      -107.2   285    300    208    93       882
lane 7 queue to the crossing pins of       10     -59.3    148    293    137    396      472
group 1
lane 0 queue to the crossing pins of       20     -51.0    150    362    129    273      498
group 2
lane 0 queue to the crossing pins of       59     -46.9    151    363    136    389      540
group 3
event stage to ``wake_mask``               29     -41.4    268    264    174    66       582
========================================== ====== ======== ====== ====== ====== ======== =======

The crossing paths carry 320 to 336 ps of clock skew against the partitions'
pins, as in run 008. Their routes are now 1.2 to 1.8 times the distance (1.5
in run 008). The event registers of group 3 and the ``wake_valid`` register
again stand in the east channel (y = 85 to 123 um), so the event path still
runs several times its distance.

5 Congestion
============

The congestion report lists 20,000 gcells and stops. Over those, the overflow
after the tree lies as follows.

============================== ============ ============
Place and direction            run 008      run 009a
============================== ============ ============
strip, horizontal              63%          12%
east channel, vertical         17%          26%
west channel, vertical         15%          19%
channels between groups,       0%           18%
horizontal
gcells at partition edges,     3%           20%
horizontal
============================== ============ ============

The strip is no longer the main overflow. What remains is vertical in the two
channels at the heights of both group bands, and in the gcells that straddle
a partition's edge where its pins stand. The peak (658% at x = 283.9,
y = 55.9 um) is such a gcell at group 2's inner edge.

In the east channel of run 008 the overflow at band height was 19,830 tracks
vertical against 281 horizontal. The far crossing nets are therefore short of
vertical tracks while they climb the 11.2 um channel, not of horizontal
tracks where they turn into the copy engine's pins. Each band brings 632 far
nets up each channel, and the upper band's nets pass the lower band on their
way. Changing the order of the pins within a band does not change that count.
Moving the far sets into the copy engine's gap between the bands is not
possible either, because the descriptor SRAM fills that gap and blocks M1 to
M4 (section 3.2 of the floorplan document). The crossing pins were therefore
left as they are.

6 Not done
==========

The top was not globally routed with repair nor detail routed. The partitions
were not run again. Hold was not checked against a routed partition. None of
the regions tried fixed the event path. The event registers pull towards the
group pins and the wait table towards the lane queues at both ends of the
strip, so the path needs a second event stage or a table nearer the events,
which is a change of the RTL or of the plan.
