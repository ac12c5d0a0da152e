=====================================
008 Top: placement on the new blocks
=====================================

1 Run
=====

The top was synthesised again (19,315 cells, partitions as black boxes) and
placed on the abstracts of the partitions' repaired clock-tree stage, bank
group run 006 and copy engine run 007e. Each corner's view was written in a
session of its own from constraints without ``set_driving_cell``. The top was
then taken through its clock tree with the repair after it. Figures are at
the slow corner with 5% OCV and 27 ps setup and 8 ps hold uncertainty, with
placement parasitics. Overflow comes from a trial global route of each stage.

2 Figures
=========

Run 005 is the top before the RTL change, on the partitions of runs 004b and
002f.

============ ========= ========== ========= ========= ======== =======
Run, stage   WNS ps    TNS ps     hold fast above     peak %   cells
                                  ps        100% (%)
============ ========= ========== ========= ========= ======== =======
005, 3_3     -670.7    -103,205   +1.3      22.1      781      35,370
008, 3_3     -1,097.9  -226,035   +1.3      17.5      427      34,972
005, 4       -365.6    -25,959    +19.9     26.2      1,404    41,207
008, 4       -83.5     -4,765     +18.8     25.6      685      42,820
============ ========= ========== ========= ========= ======== =======

At 3_3 no wire is buffered yet, so its slack is not read. After the tree the
repair added 7,130 hold buffers, and some 200 hold fixes found no room in the
rows where they were wanted. A first placement of the top on the copy engine
of run 007d, with the same settings, ended at -40.2 ps and -1,443 ps of setup
but -50.8 ps of hold at the fast corner (``fab_rsp_data`` into the strip
registers), so the hold result depends on where the repair finds room.

3 Worst paths after the tree
============================

The failing ends of run 008 are grouped by start in the table below.

================================================ ====== ========= ========
Start and end                                    ends   TNS ps    WNS ps
================================================ ====== ========= ========
lane queue to the crossing pins of group 1       87     -1,425    -54.4
lane queue to the crossing pins of group 3       84     -1,272    -44.8
event stage to the wait table                    52     -1,050    -83.5
lane queue to the crossing pins of group 2       26     -376      -31.7
lane queue to the wait table                     16     -324      -61.3
lane cancel to ``group_kill``                    11     -165      -30.7
lane queue to the crossing pins of group 0       6      -69       -18.9
inside the lane queues                           8      -85       -15.7
================================================ ====== ========= ========

The stall-to-kill round trip of run 005 (-365.6 ps) and ``scan_en`` (-278 ps)
no longer fail. The causes of what remains are these.

* Crossing lanes. A request from a strip register reaches a far group's pin
  through some 470 um of route for 310 um of distance, with 330 ps of buffers
  and 120 ps of wire, where the budget plans 249 ps for both. The nets climb
  the vertical channels and turn at band height into the copy engine's far
  pins, which stand one track from the facing pins of the near group.
* Event stage. The register of group 3's events stands in the east channel at
  y = 78 um, half way to the wait table, not at the group's pins. From there
  the path to ``wake_valid`` runs 692 um for 74 um of distance: 280 ps of logic
  (the wait table's compare over 48 entries), 347 ps of buffers and 156 ps of
  wire. The wait table is spread along the full strip.
* Lane queue to the wait table: 362 um of distance, 388 ps of logic.

4 Congestion
============

A quarter of the die is above what detailed routing can fill. The
congestion report stops at 20,000 gcells. Over those, two thirds of the
overflow lies in the strip (horizontal) and one third in the two vertical
channels (vertical), and almost none over the partitions. M6 is 101.5% used, M4 90% and M2 80%. The peak (685%
at x = 283.9, y = 76.4 um) lies in the east channel at group 2's inner edge,
at the height of the lower band's crossing lanes. There every track of M4 and
M6 carries a net straight across the channel between the engine and group 2,
and every far crossing net coming up the channel must still turn onto a
track between them to reach its pin. The router judges the die unlikely to
close at this stage.

5 Not done
==========

The top was not globally routed with repair nor detail routed. Hold was not
checked against a routed partition. The copy engine still overflows 16.7% on
its own (run 007), and the far crossing pins that crowd the channels were not
moved.
