==================================
003 Partition outlines and windows
==================================

1 Problem
=========

Both partitions failed the floorplan check's utilisation window, which asked
a placed design for 3 to 12 points under the routed target. That window was
not measured. Repair and the clock tree were then run on both partitions to
measure the growth.

2 Measurement
=============

The bank group at its former width (187.488 um) grew from 53.45% at global
placement to 55.4% after the clock tree and its repair (the figure of
``report_design_area``), which is already above its 54% target before any
repair after global routing. The copy engine at 67.176 um reached only 49.14%
after the clock tree, under its 52% target.

3 Fix
=====

The bank group is 8.64 um wider (196.128 um). That is the smallest step that
keeps the copy engine on the 0.576 um pitch and the mirrored groups' right
edge at 0.216 um modulo 2.16 um. The copy engine went back to 65.016 um. The
die is now 479.736 um wide, and every placement in the plan moved with it.

The check's window is now the routed window (target within one point)
shifted by the expected growth: the largest growth measured from global
placement to the repaired tree, plus 0.5 points for the repair after global
routing, which is an allowance, not a measurement. That gives 2.7 points for
the bank group and 2.9 for the copy engine from global placement, and 0.5
after the clock tree.

4 Figures
=========

Utilisation as ``scripts/check_floorplan.py`` measures it, unless marked.

============ ========== ========== ========== ================ ==========
Partition    width um   placed     clock      window, placed   verdict
                        (3_3)      tree (4)
============ ========== ========== ========== ================ ==========
bank group   187.488    53.45      55.4 (a)   50.3 to 52.3     too small
bank group   196.128    51.04      53.28      50.3 to 52.3     kept
copy engine  67.176                49.14      48.1 to 50.1     too large
copy engine  65.016     49.07      50.85      48.1 to 50.1     kept
copy engine  65.016     47.32      49.67      48.1 to 50.1     too large
(002g)
============ ========== ========== ========== ================ ==========

(a) from ``report_design_area``. The copy engine's placed figure at 67.176 um
was not measured with the check.

5 Open
======

The later copy-engine RTL (run 002g) has 1,400 fewer cells, so at 65.016 um
the engine now lies 0.8 points under its placed window and 0.8 under its
window after the tree, and the check fails on it. One width step less
(62.856 um) would give about 48.9% placed and 51.4% after the tree, inside
both windows. It was not taken, because the engine's congestion (run 002)
asks for more room, not less. The utilisation target and routing pull the
width in opposite directions.
