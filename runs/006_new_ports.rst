==================================
006 Partitions: new ports and pins
==================================

1 Change
========

The RTL moved the lane-kill OR into the copy engine. Each bank group's
``lane_stall`` and ``lane_kill`` now meet the copy engine's ``group_stall``
and ``group_kill`` (bit 8g+p for port p of group g), and the engine sends
``lane_kill`` to the top's lane queues and takes ``lane_cancel`` from them.
The bank group's input registers lost their clock gates, and every partition
input has a minimum delay of 60 ps (10 ps on the crossing inputs). All three
levels were synthesised again.

========== ======== ======== ===========
Level      cells    before   worst slack
                             in synthesis
========== ======== ======== ===========
bank group 28,133   26,058   -46.9 ps
copy       25,896   24,092   -39.1 ps
engine
top        19,315   19,021   -22.0 ps
========== ======== ======== ===========

The pin plans changed as follows.

* Bank group: the 16 stall and kill pins left the south edge for the inner
  edge, where they come first in the band (y = 10.0 to 11.5 um), nearest the
  lane ports and the OR between the engine's bands. The events (36 pins)
  stand in the last 72 M5 slots of the south edge, the 7 um next to the inner
  corner, where the top's event stage can stand in the channel below.
* Copy engine: ``group_stall`` and ``group_kill`` of each group take the
  same slots on the side edge that faces it, at the group's heights.
  ``lane_cancel`` and ``lane_kill`` of lanes 0 to 3 stand at the west end of
  the south edge and those of lanes 4 to 7 at the east end, over the lane
  queues of each side of the strip.

The floorplan check follows the new edges.

2 Bank group
============

The bank group was placed and taken through its clock tree with the repair
after it, as in run 004. Its figures below are at the slow corner with 5% OCV,
27 ps setup and 8 ps hold uncertainty, with placement parasitics; overflow and
peak come from a trial global route of each stage.

==================== ======= ========= ========= ========= ====== ======= =======
Run, stage           WNS ps  TNS ps    hold fast above     peak   util    cells
                                       ps        100% (%)  %      %
==================== ======= ========= ========= ========= ====== ======= =======
004b, 3_3            -20.1   -109.9    -9.1      1.7       105    51.04   34,063
006, 3_3             +8.2    0         -11.6     1.6       107    51.92   36,002
004b, 4              -41.8   -5,590    +1.1      2.3       107    53.28   38,618
006, 4               -9.5    -512.3    +19.2     2.4       109    52.92   37,707
==================== ======= ========= ========= ========= ====== ======= =======

Hold repair added 1,264 buffers instead of 4,268. The failing paths after the
tree, from ``report_failing_paths``, are listed below.

============================================== ====== ======= ===== ====== ======
Path                                           ends   slack   skew  logic  wire +
                                                      ps      ps    ps     buffer ps
============================================== ====== ======= ===== ====== ======
``update_valid`` to the update FIFO            133    -9.5    -51   73     66
``u_return_xbar`` to ``lane_ret_data[100]``    1      -8.9    -36   7      62
``lane_req_mask`` to lane 7's request register 12     -8.1    -44   141    24
``lane_stall[0]`` register to its pin          2      -2.3    -26   12     37
============================================== ====== ======= ===== ====== ======

Every miss is a port path whose register is clocked 26 to 51 ps before the
mean arrival that the port budgets count from. ``lane_stall[0]`` now runs 56
um from its register at the lane ports to the inner edge. The floorplan
cannot take more off these paths; the tree's skew to the port registers can.

The floorplan check passes: 51.92% placed against 50.3 to 52.3%, and 52.92%
after the tree against 52.5 to 54.5%.

3 Copy engine
=============

With the new pins alone, the copy engine placed at -190.1 ps, with 16.3% of
the die above 100% at the trial route and a peak of 148%. The worst paths
ran from ``group_stall`` to ``group_kill`` through an OR that the placer had
pulled towards the south edge. The congestion and that path are the subject
of run 007.

4 Not done
==========

Global routing with repair and detailed routing were not run. The bank
group's scan chains are not stitched.
