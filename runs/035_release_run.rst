===================================================
035 Release Bars at Every Level of Both Databases
===================================================

1 What was run
==============

One ``make signoff`` (release bars, ``--release``) from a fresh clone of
commit feca2d6 into an empty build folder, on a replaced machine (15 cores,
48 GiB), started at 15:37. Local CI ran beside it on another clone of the
same commit and passed (``ci: 36 passed, 0 failed``). The commits after
feca2d6 that this record relies on change no design input: a document
(60c5f25), the order of the two top runs in the Makefile (030b90e) and the
budget script's per-port reading (4c194d0).

The two top runs started together, as the Makefile of feca2d6 had them, and
the closed top's run was killed by the kernel for memory at about 18:20,
holding 23 GB, while the top over the ECO'd bank group held 15 GB; it had
passed every item it had run, the last its mutants. The run over the ECO'd bank group went on and
passed. The make was stopped after it, once it had begun the own checks on
the router's extraction of the top, since the closed top's sign-off
parasitics were missing. The closed top's run was then started again alone,
at its pinned 8 cores, at 18:55, from the same build folder and the clone
pulled to commit 030b90e, whose ``make signoff`` runs the two top runs one
after the other for this reason; ``make signoff-checks`` followed it at
20:18 on the clone pulled to commit 4c194d0 and ended at 20:35.

2 Verdicts
==========

The verdict line of each level's run is listed below
(``build/signoff_LEVEL.log``). Each run applied the release bars, and its
``record`` item held the level's main figures within the specification's
share of ``runs/signoff.csv``, as run 034 recorded them.

.. code-block:: text

    SIGNOFF PASS bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copy_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bank_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acb_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS acb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Figures
=========

The main figures, from each level's ``report.json``, are those of run 034:

======================  ===============  ===============  ===============  ===============
Figure                  Bank group       Copy engine      Bank group, ECO  Top (both)
======================  ===============  ===============  ===============  ===============
setup (SS)              +4.177 ps        +21.8 ps         +4.451 ps        +30.98 ps
hold                    +16.803 ps       +12.013 ps       +17.449 ps       +5.861 ps (ECO +5.857)
drop, worst rail        0.349%           0.305%           0.349%           1.911% (VSS)
power (TT, workload)    35.661 mW        25.548 mW        35.668 mW        179.3 mW (unit)
mutants (all/control)   96.7% / 100%     96.7% / 100%     93.3% / 100%     100% / 95.0%
wire                    513.8 mm         739.0 mm         515.5 mm         472.3 mm
cells at synthesis      28,074           32,645           28,055           12,893
ECO cells touched       -                -                0.346%           -
======================  ===============  ===============  ===============  ===============

The bank group's mutant score is 96.7%, where run 034 gave 93.3%, since the
bench at feca2d6 holds the pressure run's case that kills survivor 12; its
one survivor is 6, which its proof answers. The ECO'd bank group's run
draws from the ECO's RTL and lists two survivors: 6, the same term of the
event merge, and 3, the test pin of bank 1's G3 clock gate inverted
(``rtl/acb_clock_gate.sv`` line 12, at pin SE of
``g_bank[1].u_bank.u_g3_gate.u_cell``). Survivor 3 of the ECO level has no
answer yet, and the test plan answers the closed design's survivors only.

4 The project's own checks
==========================

``make signoff-checks`` gave the results below. Every check passed except
flat timing, before and after the ECO.

=========================  ======================================================================
Check                      Result
=========================  ======================================================================
scan shift                 every chain of every level, 0 mismatches (bank group 2 chains of
                           2722, copy engine 2 of 4203, top 12; the ECO'd bank group 2)
four-state reset           the 7 control outputs of the top known from reset on
flat timing, WNS           setup +26.5 ps (func, SS), +225.8 ps (shift, SS); hold +22.3 ps (SS),
                           +5.6 ps (FF); after the ECO the same but setup +237.9 ps (func, FF)
flat timing, budgets       FAIL: 173 of 696 partition port budget rows over, worst -352.7 ps
                           outside (``u_bank_group_2`` scan outputs, func, SS); 173 after the ECO
drop, current spread       VDD 0.687%, VSS 0.905% against 2.0%
clocks                     partition skew -5.0 to +21.4 ps (SS), +12.8 to +27.1 ps (FF)
SLVT share                 bank group 15.2%, copy engine 8.3%, top 15.1%
routed layout              0 misses at every level; utilisation 53.53% and 52.91%
hand-off views             GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of every level,
                           before and after the ECO, each folder with its SHA256SUMS
=========================  ======================================================================

5 Port budgets read port by port
================================

Of the 39 port groups over somewhere, moving the group's budget alone would
serve 27, as in run 034. The budget script of commit 4c194d0 also reads each
port of a group alone (all its bits, all four placements, both modes and
corners), as if it had a budget of its own. Of the 100 ports over somewhere,
59 would fit with their own budget moved, and 41 would not:

=====================================================  =====  ===================================
Ports                                                  Count  Check, shortfall
=====================================================  =====  ===================================
bank group ``far_req_in_*``                            7      setup, 26.9 to 142.4 ps
bank group ``far_req_out_*``                           7      setup, 21.7 to 94.3 ps
bank group ``far_ret_in_*``                            2      setup, 37.0 and 48.9 ps
bank group ``far_ret_out_*``                           2      setup, 48.3 and 89.0 ps
bank group ``lane_req_*``                              4      setup, 11.5 to 45.5 ps
bank group ``lane_req_*``                              2      hold, 18.5 and 23.4 ps
copy engine ``xin_req_*``                              7      setup, 9.1 to 74.8 ps
copy engine ``xreq_*``                                 7      setup, 6.2 to 34.3 ps
copy engine ``xout_ret_valid``                         1      setup, 20.6 ps
copy engine ``applied_warp``                           1      setup, 97.9 ps
copy engine ``sector_row``                             1      hold, 3.7 ps
=====================================================  =====  ===================================

So a split of the budgets by port does not close the crossing lanes. In the
functional mode at SS, their requests reach the near group's
``far_req_in_*`` pins up to 404, 459, 447 and 509 ps after the mean clock
arrival in groups 0 to 3, where the budget document (section 4.1) plans a
strip register (100 ps) and 70 ps of wire. The worst paths start at the
top's lane queue entries (``g_lane[0].u_lane.g_entry[2].word[11]``) and pass
the send-slot select before the pin. The whole paths meet with +55.5 ps or
more, because the far group's share inside is wide, but the tightest
required time at the same pins is 320, 352, 326 and 362 ps in groups 0 to
3. Closing them needs the top's request paths brought within the budget (a
register after the send-slot select, or the select moved before the entry
registers) or budgets of their own for the crossing lanes, and a new layout
of both partitions.

6 Not met or not checked
========================

* Flat timing fails on its partition port budgets (section 4), before and
  after the ECO, so ``make signoff-checks`` ended with an error
  (``make: *** [Makefile:120: signoff-checks] Error 1``) after building
  every hand-off view.
* The closed top's sign-off ran alone after its first run was killed for
  memory (section 1); the one ``make signoff`` of this record is therefore
  two make calls and one sign-off run started by hand, with the same
  arguments that ``run_level`` gives.
* Survivor 3 of the ECO'd bank group (section 3) has no bench case or
  proof yet.
* Release 1.0 is not made while flat timing fails.
* The top's global route has 341 gcell edges over their adjusted capacity;
  the placer's seeds 2 and 3 were not tried.
* The layout pictures in ``doc/images`` were not redrawn; the layouts'
  figures are those of run 034, whose pictures they are.
