==================================
013 Top: global route of run 009a
==================================

1 Problem
=========

The top of run 009a was taken past its clock tree into global routing with
the latest RTL of every level and the partitions' clock-tree abstracts. The
router stopped with congestion::

    [INFO GRT-9011] Tightest area (283.9, 58.1) (286.1, 60.4) um: 724% of what detailed routing can fill; 15.5% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

The first routes left 345,831 tracks over capacity and the extra iterations
134,550. A second run that let the router go on with the congestion spent
over ten minutes repairing 45,354 nets on these routes and was stopped.

2 Where the overflow lies
=========================

The congestion report lists 20,000 gcells. Their overflow, summed by region
and direction, is shown below.

========================================== ========== ========
Region                                     direction  share
========================================== ========== ========
east vertical channel                      vertical   23.2%
west vertical channel                      vertical   17.0%
south strip                                horizontal 11.1%
over group 2, next to its inner edge       horizontal 9.5%
channel between groups 0 and 1             horizontal 8.8%
over the copy engine                       horizontal 7.2%
channel between groups 2 and 3             horizontal 4.6%
over group 0                               horizontal 4.4%
other                                                 14.2%
========================================== ========== ========

The vertical channels hold 40% of it. Each channel is 11.2 um wide and has
about 520 vertical tracks on M3, M5 and M7 after the router's derating. The
far lanes of one side (four lanes of requests for each of two far groups and
their returns, 1,280 nets) enter the channel from the strip and climb to the
copy engine's crossing pins at the height of each band, so its lower part
must carry more than twice its capacity. The horizontal overflow over the
partitions comes from abstracts of the clock-tree stage, whose obstructions
leave M6 open; routed abstracts close it, which moves that demand into the
channels as well.

3 Decision
==========

The climb must leave the top's channels. Inside the copy engine it overflows
the engine instead (run 012, section 3). The bank groups have room: each far
set now enters its near group at the south edge, directly above its lane's
pins, and leaves at the inner edge on the track next to ports 4 to 7, where
the copy engine's crossing set for the group across stands (run 014). The
top's vertical channels then carry no climbing lane, and the strip and the
channels between the groups carry only what crosses them straight.

4 Not done
==========

Detailed routing of this top was not run.
