==================================================
034 Held Wait Released by Its Warp's Event
==================================================

1 What was run
==============

The wait-order mend of run 033 made a warp's next ``BAR_WAIT`` launch 8
cycles after the one before, where the RTL before that mend took 7. The top's
RTL was changed so that a held wait launches in the cycle after its warp's
earlier event is applied (commits 2d772ec and 0d83580), and a bench case
checks the spacing exactly. Three trial layouts of the changed top were made
on the partitions of run 033, then the whole design was laid out and signed
off by one ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a fresh clone of
commit 0ae2306 into an empty build folder, started at 06:55.

2 Cause and mend
================

A lane ignored its turn in the cycle after it had offered a wait (its
``offered`` flop), and a lane's turn is registered from the wait order one
cycle after the launch count moves. A warp's second wait was therefore first
offered two cycles after the first wait launched, at an even offset. A held
wait was launched and cancelled through its lane's kill in the next cycle,
so it was retried every two cycles, at even offsets, while the hold is
released at an odd one: the first wait's event is applied 6 cycles after its
launch, and its pending bit is clear from the 7th. The second wait launched
at the 8th.

A lane now keeps a held wait unsent after its cancel until the wait order
says that the held warp is free, that is, that its pending bit as it stands
after the cycle's events is clear. The lane registers that as its block, so
the wait is offered again in the first cycle in which it can win. Only the
lane whose wait is next in the order offers a wait, and it offers no other
until the held one, so the wait order keeps one held warp for every lane. It
takes that warp from the lanes' cancels, which are registered from the
holds, and from the warps it already registers beside them, so that the new
logic stays off the winner's path. The take order, the hang mends and the
two-cycle launch spacing of waits from different lanes are unchanged.

2.1 Bench case before and after
-------------------------------

The case ``wait_spacing_exact`` of the ``barriers`` run (Lorient-ACB Test
Plan, section 3.1) was run in the simulator on a copy of the bench that ran
it alone after the memory fill. The ``barriers`` run ends at its first
failure, so input B was also run alone on the RTL of b8b295b.

=========  ==========================================  =========================================================
RTL        Input                                       Returns (cycle of the bench's count)
=========  ==========================================  =========================================================
b8b295b    A: three waits of warp 5, lane 2            1131, 1139: 8 apart, "expected exactly 7" (fail)
b8b295b    B: warp 6 from lanes 1 and 4                1151, 1159: 8 apart (fail)
922f821    A, B                                        1131, 1138, 1145; 1172, 1179 (pass)
0d83580    A, B, C                                     1131, 1138, 1145; 1172, 1179; 1206, 1213 and warp 9
                                                       at 1215 (pass)
=========  ==========================================  =========================================================

3 Layout trials of the top
==========================

Each trial rebuilt the top from synthesis on the partitions of run 033. The
figures are the synthesis count, the global route's gcell edges over their
adjusted capacity, its wire length, and the router's own setup (SS) and hold
(FF) after its routed repair.

==========  ======  ============  =========  ==============  ===============================================
Trial       Cells   Edges over    Wire (um)  Setup / hold    Outcome
==========  ======  ============  =========  ==============  ===============================================
033         13,027  342           536,960    +18.9 / +2.1    run 033's top, for reference
a           13,473  1,959         564,456    not timed       a held warp per lane; stopped in detailed route
b           13,276  1,679         554,653    -16.9 / +4.3    one held warp taken from the holds
c           12,898  341           530,829    +12.9 / +5.3    held warp from the registered cancels; kept
==========  ======  ============  =========  ==============  ===============================================

Trial a kept a held warp and a registered release for each lane in the wait
order, and its global route ended with 249 edges short of tracks in the
south strip. Trial b kept one held warp, but captured it from the holds,
which come out of the winner's pending lookup: the winner's path to the
pending bits fell from +31.4 ps in run 033 to -16.9 ps, and the capture
itself to -2.7 ps. Trial c takes the held warp from registers, and its worst
paths are those of run 033 (the copy engine's outputs to the command skid's
clock gates). Its layout is equal, DEF for DEF, to that of the run below.
The placer's seeds 2 and 3 were not tried.

4 Verdicts
==========

The verdict line of each level's run is listed below
(``build/signoff_LEVEL.log``).

.. code-block:: text

    SIGNOFF PASS bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copy_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bank_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS acb_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The kit has no antenna rules, and ``record`` wrote each level's main figures
to ``runs/signoff.csv`` without comparing them, as ``--record`` does. The
tops' levels checks read the partitions' reports of this run:

.. code-block:: text

    levels build/signoff/bank_group/report.json says PASS
    levels build/signoff/copy_engine/report.json says PASS
    levels build/signoff/bank_group_eco/report.json says PASS

5 Figures
=========

The main figures of each level's sign-off are listed below against run 033.
The partitions' layouts are equal, DEF for DEF, to those of run 033, and
their figures are too. The top over the ECO'd bank group gives the top's
figures, with hold at FF 0.004 ps lower (+5.857 ps).

======================  =================  =================  =================  =================
Figure                  Bank group         Copy engine        Top, run 033       Top, run 034
======================  =================  =================  =================  =================
setup (SS)              +4.2 ps            +21.8 ps           +25.2 ps           +31.0 ps
hold                    +16.8 ps           +12.0 ps           +3.5 ps            +5.9 ps
drop VDD / VSS          0.349% / 0.262%    0.305% / 0.223%    1.53% / 1.91%      1.53% / 1.91%
power (TT, workload)    35.66 mW           25.55 mW           179.25 mW (unit)   179.30 mW (unit)
mutants (all/control)   93.3% / 100%       96.7% / 100%       100% / 90.0%       100% / 95.0%
wire                    513.8 mm           739.0 mm           479.3 mm           472.3 mm
cells at synthesis      28,074             32,645             13,027             12,893
placed cells            36,866             49,084             25,140             24,629
DRC, LVS, routing       pass               pass               pass               pass
======================  =================  =================  =================  =================

The ECO'd bank group gives +4.5 ps setup, +17.4 ps hold and 0.346% of its
cells touched. The top's worst paths are listed below. The worst setup path
now ends at a lane's block register, through the release of held waits.

.. code-block:: text

    setup/func/SS 0.03098 ns (at least 0), u_copy_engine/applied_warp[30] to g_lane[6].u_lane.blocked$_SDFF_PP0_/D
    hold/func/FF 0.005861 ns (at least 0), fab_rsp_tag[0] to u_fabric_response.response_tag[0]$_DFF_P_/D
    ir drop/VDD 1.5261 % (at most 2), 10.7 mV at u_bank_group_0 (98.064, 65.808)
    ir drop/VSS 1.9111 % (at most 2), 13.4 mV at u_bank_group_3 (396.792, 180.192)
    survivor 102 (control): rtl/acb_bg_update_fifo.sv:56: '!kept[i]' inverted in '!kept[i] && kept[i-1]'

The partitions' survivors are bank group 6 (answered by its proof) and 12,
and copy engine 7, as in run 033.

6 The project's own checks
==========================

The checks of ``make signoff`` after the sign-off runs are listed below.
Every one passed except flat timing, before and after the ECO.

=========================  ======================================================================
Check                      Result
=========================  ======================================================================
scan shift                 every chain of every level, 0 mismatches (bank group 2, copy engine 2,
                           top 12 chains; the ECO'd bank group 2)
four-state reset           the 7 control outputs of the top known from reset on
flat timing, WNS           setup +26.5 ps (func, SS), +225.8 ps (shift, SS); hold +22.3 ps (SS),
                           +5.6 ps (FF); the same after the ECO but setup +237.9 ps (func, FF)
flat timing, budgets       FAIL: 173 of 696 partition port budget rows over, 102 in func and 71
                           in shift, worst -352.7 ps outside (``u_bank_group_2`` scan outputs,
                           func, SS); 173 after the ECO too, worst -329.9 ps
drop, current spread       VDD 0.687%, VSS 0.905% against 2.0% (``make ir-spread``)
clocks                     partition skew -5.0 to +21.4 ps (SS), +12.8 to +27.1 ps (FF)
SLVT share                 bank group 15.2%, copy engine 8.3%, top 15.1%
routed layout              0 misses at every level; utilisation 53.53% and 52.91%; widest top
                           channel 11.904 um
hand-off views             GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of every level,
                           before and after the ECO, each folder with its SHA256SUMS
=========================  ======================================================================

The flat-timing lines begin as follows.

.. code-block:: text

    FLAT func_slow setup_wns_ps 26.5 setup_tns_ps 0.0 hold_wns_ps 22.3 hold_tns_ps 0.0
    FLAT func_fast setup_wns_ps 238.4 setup_tns_ps 0.0 hold_wns_ps 5.6 hold_tns_ps 0.0
    FAIL func slow u_bank_group_0 far_req_in_* input setup: outside over (outside -204.2, inside 119.6 ps)
    FAIL func slow u_bank_group_0 lane_req_* input setup: both over (outside -36.3, inside -1.9 ps)
    flat_budgets: FAIL, 173 misses

7 Not met or not checked
========================

* Flat timing fails on its partition port budgets, as listed in section 6,
  before and after the ECO, and ``make signoff`` therefore ended with an
  error (``make: *** [Makefile:95: signoff] Error 1``) after building every
  hand-off view.
* The budget script of commit 6c18610, run again on this run's flat results,
  finds 39 port groups over somewhere. Moving the budget alone would serve 27
  of them, and 12 fit no one budget over the four bank-group placements and
  all their bits. The worst is the near group's ``far_req_in_*`` setup,
  189.7 ps short, where the outside needs 309.3 ps more and the inside has
  119.6 ps to spare.
* Run 034 recorded its figures and did not apply the release bars.
* The top's global route has 341 gcell edges over their adjusted capacity
  (342 in run 033), all with free tracks; the placer's seeds 2 and 3 were not
  tried.
* Bank group survivor 12 (the credit check of bank 5's update) survived the
  bench of runs 033 and 034. The pressure run's older case, whose update
  meets banks that lanes 6 and 7 fill with registrations, no longer reached
  it: with added prints in a copy of the RTL, bank 5 of group 1 still held
  three credits when the update arrived at each of its eight offsets, so
  registrations from one lane did not fill the queue. A case added after this
  run (``update_without_credit``) fills bank 5 with completions instead. With
  the mutation written by hand into bank 5 of each group and the RTL's
  assertions compiled out, offsets 0 to 2 each failed alone in groups 0 and
  2, and the sign-off mutant check of the bank group, rerun with that bench,
  lists 12 as caught (Lorient-ACB Test Plan, section 5).
