=============================================
033 Wait Order Mend, Laid Out and Signed Off
=============================================

1 What was run
==============

Three faults of the RTL were mended together: a lane hung behind its own
warp's waits, a warp's wait taken behind a lane's replays was overtaken by a
later wait of the same warp on another lane, and copy commands taken before
a write of 0 to ``CE_CONTROL.enable`` were never performed. The bench cases
that show each fault fail on the RTL of commit 922f821 and pass on the
mended RTL (section 2.1 below). The mended top was judged at
global route and at the router's own timing in six trials on this machine,
then the whole design was laid out and signed off by one
``make signoff SIGNOFF_RUN_FLAGS=--record`` from a fresh clone of commit
7b1de76 into an empty build folder, started at 02:54.

A first start of the same target from commit 4158cde (01:33) ended with
SIGNOFF FAIL at the copy engine, on one unread input not listed under
``[[allow]]`` (``ce_enable``, which the mended command queue no longer reads),
and so at the top's levels check. Commit 7b1de76 adds the allowance with its
reason. Its layouts are equal, DEF for DEF, to those of the run below.

2 Cause and mend
================

The top sent a held ``BAR_WAIT`` and cancelled it through the lane's kill.
The wait order picked its winner, set the warp's pending bit and marked the
entry sent in the cycle the wait was presented, even when the lane's kill
dropped it in that cycle, and it ordered a warp's waits on different lanes by
the cycle in which each was presented. Every wait now takes a ticket in the
order in which it is taken, and the wait order keeps each lane's tickets in a
queue of three and gives a lane its turn when its head ticket is the next to
launch. A lane keeps a wait that is not in its turn unsent at its head. The
launch count and a lane's sent mark come from the registered winner with the
lane's kill applied, and a killed winner's pending bit is cleared again in
the next cycle. The copy engine's command queue takes its ready from its
count alone, because the top already holds ``cmd_ready`` low at its pins.

2.1 Bench cases on the RTL before the mend
------------------------------------------

The bench cases of the mend fail on the RTL of commit 922f821 with the lines
below, and pass on the mended RTL. The lines of the copies case and of the
first barriers case were read from the sign-off command's bench check of
that RTL. The ``barriers`` run ends at its first failure, so the lines of the
later barriers cases come from a copy of the bench, outside the repository,
that ran each case alone on the same RTL.

==========  ===============================  ==================================================================
Run         Case                             Failing line
==========  ===============================  ==================================================================
barriers    ``waits_in_one_lane``            three waits of warp 38 and a load from lane 2: 3 returns due and 0
                                             requests not taken after 300 cycles
barriers    ``waits_across_lanes``           waits of warps 0 to 7 from every lane and a second wait of warp 7:
                                             2 returns due and 0 requests not taken after 300 cycles
barriers    ``wait_order_cases``,            lane 1 an edge after replaying lane 3, newer registers: the newer
            ``wait_order_random``            wait of warp 26, from lane 1, returned 7 cycles before the older
                                             one from lane 3
copies      ``disable_with_queue``           copies taken before CE_CONTROL.enable fell not done 3001 cycles
                                             later: 3 of 5 counted, CE_STATUS 0x00000001
==========  ===============================  ==================================================================

3 Layout trials of the top
==========================

Each trial rebuilt the top from synthesis on the partitions of this commit.
The figures are the synthesis count, the global route's gcell edges over
their adjusted capacity, its wire length, and the router's own setup (SS)
and hold (FF) after its routed repair.

==========  ======  ============  =========  ==============  ===============================================
Trial       Cells   Edges over    Wire (um)  Setup / hold    Outcome
==========  ======  ============  =========  ==============  ===============================================
922f821     11,603  0             470,872    +10.3 / +2.4    the RTL before the mend, rebuilt as the reference
1           -       3,187         603,029    -68.6 at CTS    tickets from the pins into every lane entry
2           12,650  3,198         554,553    -11.9 / -4.0    tickets a cycle late, five pins over the slew limit
3           13,130  -             654,822    not routed      a decoder per lane for the killed winner
4           13,042  976           543,571    -65.6 at CTS    turn registered in the wait order, far from lanes
5           13,032  342           536,960    +18.9 / +2.1    turn registered in the lane; kept
6           13,229  617           564,497    not timed       a block flop per entry; four shorts left
==========  ======  ============  =========  ==============  ===============================================

Trial 1 placed the lanes' ticket logic in the channel at x = 280 to 295 um,
up to 60 um from the strip, and pulled entry cells after it; its worst path
ran from ``ls_req_valid[0]`` to a lane's turn flop. Keeping the tickets in the
wait order (trial 4) left the lanes where they were, and moving each lane's
turn flop into the lane (trial 5) took the wait order off the lanes' send
path to the groups. The edges over capacity of trial 5 lie nearly all in the
south strip between x = 150 and 250 um, with free tracks on every one, and
detailed routing is clean. The placer's seeds 2 and 3 were not tried.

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

The main figures of each level's sign-off are listed below against run 030.
The bank group's layout is unchanged; its power and mutant figures move with
the bench, which grew by the cases of the mend. The top over the ECO'd bank
group gives the top's figures.

======================  =================  =================  =================  =================
Figure                  Bank group         Copy engine        Top, run 030       Top, run 033
======================  =================  =================  =================  =================
setup (SS)              +4.2 ps            +21.8 ps           +21.8 ps           +25.2 ps
hold                    +16.8 ps           +12.0 ps           +5.1 ps            +3.5 ps
drop VDD / VSS          0.349% / 0.262%    0.305% / 0.223%    1.53% / 1.91%      1.53% / 1.91%
power (TT, workload)    35.66 mW           25.55 mW           179.41 mW (unit)   179.25 mW (unit)
mutants (all/control)   93.3% / 100%       96.7% / 100%       96.7% / 95.0%      100% / 90.0%
wire                    513.8 mm           739.0 mm           419.9 mm           479.3 mm
cells at synthesis      28,074             32,645             11,598             13,027
placed cells            36,866             49,084             23,572             25,140
DRC, LVS, routing       pass               pass               pass               pass
======================  =================  =================  =================  =================

The copy engine of run 030 gave +12.5 ps setup, +13.2 ps hold and 0.242%
drop. The ECO'd bank group gives +4.5 ps setup, +17.4 ps hold and 0.346% of
its cells touched. The top's worst paths are listed below.

.. code-block:: text

    setup/func/SS 0.025193 ns (at least 0), u_copy_engine/cmd_ready to u_command.u_skid_gate.u_cell/ENA
    hold/func/FF 0.003521 ns (at least 0), fab_rsp_data[26] to u_fabric_response.response_data[26]$_DFF_P_/D
    ir drop/VSS 1.9113 % (at most 2), 13.4 mV at u_bank_group_3 (396.792, 180.192)
    survivor 94 (control): rtl/acb_bg_event_queue.sv:75: u_bank_group_0.g_bank[0].u_bank.u_event_queue.pop inverted
    survivor 102 (control): rtl/acb_bg_update_fifo.sv:56: '!kept[i]' inverted in '!kept[i] && kept[i-1]'

6 The project's own checks
==========================

The checks of ``make signoff`` after the sign-off runs are listed below.
Every one passed except flat timing, before and after the ECO.

=========================  ======================================================================
Check                      Result
=========================  ======================================================================
scan shift                 every chain of every level, 0 mismatches (bank group 2, copy engine 2,
                           top 12 chains after 9,100 shift cycles; the ECO'd bank group 2)
four-state reset           the 7 control outputs of the top known from reset on
flat timing, WNS           setup +26.5 ps (func, SS), +173.1 ps (shift, SS); hold +17.8 ps (SS),
                           +6.2 ps (FF); the same after the ECO (setup +245.3 ps func FF)
flat timing, budgets       FAIL: 184 of 696 partition port budget rows over, 109 in func and 75
                           in shift, worst -330.0 ps outside (``u_bank_group_2`` scan outputs,
                           func, SS); the same 184 after the ECO
drop, current spread       VDD 0.798%, VSS 1.013% against 2.0% (``make ir-spread``)
clocks                     partition skew -5.3 to +23.5 ps (SS), +1.3 to +30.4 ps (FF)
SLVT share                 bank group 15.2%, copy engine 8.3%, top 12.2%
routed layout              0 misses at every level; utilisation 53.53% and 52.91%; widest top
                           channel 11.904 um
hand-off views             GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of every level,
                           before and after the ECO, each folder with its SHA256SUMS
=========================  ======================================================================

The flat budget rows were read from this run's flat results
(``build/flat`` and ``build/flat_eco``) by the budget script of commit
33cd504, because the run's own flat-timing targets stopped on the copy
engine's output ``applied_kind[0]``, which a path reaches but nothing at the
top captures. Their lines begin as follows.

.. code-block:: text

    FAIL func slow u_bank_group_0 far_req_in_* input setup: outside over (outside -225.0, inside 93.3 ps)
    FAIL func slow u_bank_group_0 lane_req_* input setup: both over (outside -57.7, inside -3.0 ps)
    FAIL func slow u_bank_group_2 scan_* output setup: outside over (outside -330.0, inside 366.5 ps)
    flat_budgets: FAIL, 184 misses

7 Not met or not checked
========================

* Flat timing fails on its partition port budgets, as listed in section 6,
  before and after the ECO, and ``make signoff`` therefore ended with an
  error (exit 2) after building every hand-off view. The budget script could not fail
  before commit 8fd2918, and run 033's flat-timing target stopped on a row it
  took as malformed (an arrival with no required time at the copy engine's
  output ``applied_kind[0]``, which the top leaves unread). The figures of
  section 6 were read from this run's flat results by the script of commit
  33cd504, which counts such a bit as untimed.
* Run 033 recorded its figures and did not apply the release bars.
* The top's control survivor 94 (the phase field of group 0 bank 0's event
  queue) survived this run's bench and is killed by a case added after it.
  The sign-off command's mutant check of the top on a clean clone of commit
  d835295 (the CI checks, run on this machine) leaves survivor 102 alone,
  control 95.0%.
* A warp's next wait launches 7 or 8 cycles after the previous one (8 in
  the bench's case of three waits from one lane), since a held wait is
  retried every two cycles.
