=============================================
030 Clean Sign-off of Every Level
=============================================

1 What was run
==============

One ``make signoff`` from a fresh clone of commit 21232ba into an empty build
folder, on this machine, from 03:59 to 06:10 (130 minutes). It synthesised
and laid out every level to GDS, signed off the partitions whole
(``-j 4`` and ``-j 3``, with ``--record``) beside the top's layout, then the
top (``-j 8``, ``--record``), and ran the project's own checks on the routed
netlists and sign-off's parasitics. ``make signoff`` exited 0.

Each level's final DEF equals, byte for byte, the one that the step-by-step
builds of runs 026 (bank group) and 028 (copy engine and top) left, so the
layouts of record are unchanged. The limits are those of commit 515ada0
(macro power from Liberty alone, outline goals), and the top's
configuration takes the partitions' power of run 029.

2 Verdicts
==========

The verdict line of each level's run is listed below
(``build/signoff_LEVEL.log``).

.. code-block:: text

    SIGNOFF PASS bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copy_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The kit has no antenna rules, no level freezes anything, and ``record``
wrote the figures to ``runs/signoff.csv`` without comparing them, as
``--record`` does.

3 Figures
=========

The main figures of each level's sign-off are listed below.

======================  ==================  ==================  ==================
Figure                  Bank group          Copy engine         Top
======================  ==================  ==================  ==================
setup (SS)              +4.2 ps             +12.5 ps            +21.8 ps
hold                    +16.8 ps            +13.2 ps            +5.1 ps
drop VDD / VSS          0.349% / 0.262%     0.238% / 0.242%     1.53% / 1.91%
power (TT, workload)    35.99 mW            25.75 mW            179.41 mW (unit)
mutants (all/control)   93.3% / 100%        96.7% / 100%        96.7% / 95.0%
wire                    513.8 mm            748.4 mm            419.9 mm
die area                20,542 um2          17,740 um2          115,440 um2
cells at synthesis      28,074              32,700              11,598
DRC, LVS, routing       pass                pass                pass
======================  ==================  ==================  ==================

The top's worst setup path runs from lane 4's queue entry to the wait
order's pending bits, and its worst drop nodes are the partitions' centre
columns that sign-off feeds (run 029):

.. code-block:: text

    slack setup/func/SS 0.021807 ns (at least 0), g_lane[4].u_lane.g_entry[0].word[86]$_DFF_P_/QN to u_wait_order.pending[21]$_DFF_P_/D
    ir drop/VDD 1.5263 % (at most 2), 10.7 mV at u_bank_group_0 (98.064, 65.808)
    ir drop/VSS 1.9114 % (at most 2), 13.4 mV at u_bank_group_3 (396.792, 180.192)
    levels acb_bank_group build/signoff/bank_group/report.json says PASS
    levels acb_copy_engine build/signoff/copy_engine/report.json says PASS

4 The project's own checks
==========================

The checks of ``make signoff`` after the sign-off runs all passed. Their
results are listed below.

=========================  ======================================================================
Check                      Result
=========================  ======================================================================
scan shift                 every chain of every level, 0 mismatches (bank group 2, copy engine 2,
                           top 12 chains after 8,568 shift cycles)
four-state reset           the 7 control outputs of the top known from reset on
flat timing, SS            setup +21.8 ps (func), +164.7 ps (shift); hold +18.9 ps
flat timing, FF            setup +241.5 ps (func), +515.6 ps (shift); hold +7.0 ps
spread drop                0.725% (VDD), 0.869% (VSS), against 2.0%
clock at partition ports   mean arrival at SS: top 384.2 ps, groups 359.3 to 398.0 ps, copy
                           engine 375.6 ps; insertion from the port 150.6 to 152.5 ps in the
                           groups and 329.1 ps in the copy engine
SLVT share                 bank group 15.2%, copy engine 7.8%, top 20.6%
utilisation after routing  bank group 53.53% (window 53 to 55), copy engine 52.99% (51 to 53)
top channels               widest 11.904 um
=========================  ======================================================================

Flat timing reads every instance with its level's sign-off parasitics, all
four bank group placements and both modes at both corners.

5 Later commits
===============

The commits after 21232ba do not change the RTL, the constraints or any
layout script. They add the cases that answer the surviving mutants, the
error-bit ECO's patches and configurations, the hand-off views, the size
tables, a synthesis switch that is off by default, and documents. The bench
grew by two cases (``tags`` and ``reset_rmw``), so the bench, coverage and
mutant figures at the head of the project are those of CI, not of this run.
