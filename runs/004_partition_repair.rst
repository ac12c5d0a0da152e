=================================
004 Partitions: repair and tree
=================================

1 Run
=====

Both partitions were taken past global placement: ORFS 3_4 (resize) and 3_5
(legalisation), then the clock tree (4) with ``SKIP_CTS_REPAIR_TIMING = 1``
and the hook that reads the constraints again on the built tree and repairs
setup and hold (hold margin 20 ps). Timing is at the slow corner with 5% OCV
and 27 ps setup and 8 ps hold uncertainty, from the partition's own
constraints, with placement parasitics. Overflow is from a trial global route
of each stage.

The RTL and the constraints changed during the work, so the runs below name
the netlist they used.

2 Figures
=========

================== ======= ========= ========= ========= ======= ====== ========
Run, stage         WNS ps  TNS ps    hold fast above     peak %  util % cells
                                     ps        100% (%)
================== ======= ========= ========= ========= ======= ====== ========
bank group 004a,   -16.3   -405.6    -4.3      1.8       106     51.08  34,245
3_3
bank group 004a,   -14.0   -67.4     -8.8      2.0       107     51.0   34,079
3_5
bank group 004a, 4 -53.2   -24,266   +0.9      2.3       108     53.10  38,347
bank group 004b,   -20.1   -109.9    -9.1      1.7       105     51.04  34,063
3_3
bank group 004b, 4 -41.8   -5,590    +1.1      2.3       107     53.28  38,618
copy engine 002f,  +16.1   0         -8.2      17.5      148     49.07  30,134
3_3
copy engine 002f,  +7.4    0         -12.4 (a) 18.9      151     50.85  32,404
4
================== ======= ========= ========= ========= ======= ====== ========

Run 004a used the bank group netlist of the first RTL, 004b the netlist after
the bank changes (both at 196.128 um). 004b was run again on the latest RTL
(after the package change) and gave the same figures to the digit. (a) On the crossing feedthroughs, from
input pin to output pin; the worst register end is -6.8 ps (``rst_n`` to
the reset register).

3 Bank group after the tree
===========================

Every failing path of 004b starts at an input port. Grouped by start bus:

===================== ====== ========= ======== ======== ======== ========
Start                 ends   TNS ps    WNS ps   budget   buffers  skew ps
                                                in ps    ps
===================== ====== ========= ======== ======== ======== ========
``update_valid``      284    -2,544    -18.6    650      54.6     -45.7
``lane_req_op``       344    -2,313    -36.8    630      77.9     -44.9
``sector_valid``      8      -279      -38.6    650      19.7     -132.0
``lane_req_valid``    8      -273      -41.8    630      17.7     -149.2
``lane_req_mask``     8      -120      -25.1    630      40.3     -42.6
===================== ====== ========= ======== ======== ======== ========

The register paths inside fail by 9 ps at most (``g_lane``, 7 ends). Two
causes add up on the port paths:

* The capturing registers are clocked about 45 ps before the tree's mean
  arrival, to which the port budgets refer. The clock gates that
  ``lane_req_valid`` and ``sector_valid`` enable sit higher in the tree, 130
  to 150 ps before it.
* The minimum input delay is 0, so hold repair pads the same paths (4,268
  hold buffers with a margin of 20 ps), and setup then pays 55 to 78 ps of
  buffers.

4 Copy engine after the tree
============================

Setup is met (+7.4 ps). Hold fails only on the feedthroughs: with a minimum
of 0 at both ends, a pin-to-pin wire of a few ps cannot meet 8 ps of hold
uncertainty, and repair cannot buffer it (``RSZ-0064``). Congestion is
run 002's.

5 Recommendations
=================

* Bank group: a minimum input delay on ``lane_req_*``, ``update_*`` and
  ``sector_*`` equal to the fastest launch outside (at least the launching
  register's clock to output, about 60 ps), which removes most of the hold
  padding, and 150 ps less budget outside for the two clock-gate enables, or
  a register in front of each gate.
* Copy engine: a hold budget for the feedthroughs (a minimum delay outside of
  about 10 ps on ``xin_req_*`` and ``xret_*``), so that hold is judged on the
  whole path across the top.

6 Not done
==========

Global routing with repair, detailed routing and the repair after it were
not run on either partition. The copy engine's repaired stage (3_5) was not
reported separately.
