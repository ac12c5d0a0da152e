=======================================
019 Partition views, the strip and IR
=======================================

1 Partition timing views without wires
======================================

The top's tree of run 018 clocked the partitions' registers 61 to 102 ps after
its own. The cause was in the partitions' timing views, not in the tree: they
were written after an extraction that never reached the timer, so the timer
saw no wires. Their clock tree paths were therefore short of the routed
partitions' insertion, and every arc at their ports was too fast. The log of
each view said so::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef
    bring them this extraction

The views now take the extraction through a SPEF (commit ff79f36). The
clock tree paths of the slow views, at the smallest input slew, are listed
below with the insertion that flat timing measured in run 018.

============== ================ ================ =====================
Partition      run 018 view     run 019 view     flat timing, run 018
               (max path, ps)   (max path, ps)   (mean insertion, ps)
============== ================ ================ =====================
bank group     199.8            273.3            258.0 to 263.3
copy engine    199.4            344.9            323.0
============== ================ ================ =====================

2 The top at global route
=========================

Each run below places the top on the partitions' views and stops at global
routing (``make groute-acb``), with the run 018 partitions unless noted. The
share is the part of the die above 100% of what detailed routing can fill.
WNS and hold buffers are those of the repair after the clock tree.

====== ================================================= ======= ========== ======== ======
Run    Change against run 018                            above   wire       WNS ps   hold
                                                         100%    um                  buffers
====== ================================================= ======= ========== ======== ======
018    none (wire-free views)                            8.4%    876,435    +21.5    4,460
019a   views with wires                                  4.3%    846,068    -61.2    3,426
019b   019a, top tree bounded to 30 ps of skew           3.7%    858,759    -85.4    4,473
019c   019a, command, response and read pins under the   23.8%   1,232,946  -579.0   1,855
       copy engine's own pins
019d   019b and 019c                                     25.7%   1,271,764  -576.6   2,543
019e   019d, wait table held at the west junction and    15.9%   1,015,719  -201.3   4,000
       160 um of the west horizontal channel
019f   019e over the whole west horizontal channel,      15.4%   1,049,675  -340.2   5,219
       without the pending bits
019g   019e over the whole west side                     24.6%   1,211,646  -2,120.8 7,006
019h   entries split by number between both junctions    16.0%   1,159,533  -307.3   3,926
019i   019e without timing-driven placement              13.6%   987,855    -377.3   3,351
019j   019f without timing-driven placement              12.1%   1,002,489  -374.2   3,758
019k   019f with the pending bits and the stored wait    35.7%   1,512,439  -502.6   4,194
019l   the response pins alone under the engine's pins,  8.3%    913,600    -93.9    3,151
       on the partitions of section 3
019    none, on the partitions of section 3 (the pass    4.9%    884,542    -82.0    3,841
       of section 5)
019n   019 without timing-driven placement               4.6%    844,174    -45.2    2,531
019o   019 at a placement density of 0.50 for 0.60       5.6%    907,535    -186.8   3,690
019p   019 with the copy engine's commands and reads on  5.3%    882,680    -79.0    3,633
       its side edges below the group bands, and its
       response over its whole south edge
====== ================================================= ======= ========== ======== ======

With wires in the views the area over capacity halves (019a). What remains
is mostly the strip under the copy engine, the only way across the die. In
019a, 579 nets that touch the strip cross its middle (x = 240 um), where it
has about 460 tracks. Traced through buffers and logic to named registers and
pins, about 370 of them belong to the wait table (the events of both sides'
groups, the lanes' waits and the table's own logic, which the placer spreads
over both halves) and about 200 to the fabric response and command ports,
whose pins span 62 um against the copy engine's 43 um.

The fixes tried for these made it worse:

* Pins under the copy engine's own pins (019c): the placer then moved the
  command registers up to 90 um west and the response registers up the east
  channel, and the strip overflowed on both sides. Moving the response pins
  alone (019l) still took the share from 4.9% to 8.3%.
* A placement region for the wait table (019e to 019k): every variant ended
  between 12% and 36%. The table's 1,400 um2 of cells fill a 12 um channel,
  and its nets to the lanes, the strip and the other side then load the
  vertical channel and the strip.
* The copy engine's commands and reads on its side edges below the group
  bands, and its response spread over its whole south edge as the top's is
  (019p): the fabric and command nets across the strip's middle fell from
  about 200 to 104, but the wait table's rose from 370 to 489, and the
  share stayed at 5.3%. The placer puts the table where its events from
  both sides meet, so it takes any track that the strip frees.
* A skew bound of 30 ps on the top's tree (019b) kept the registers within
  21 ps but delayed the whole tree from about 490 to 664 ps at the slow
  corner, against the partitions' ports at 348 to 373 ps, and added 1,000 hold
  buffers. It was dropped.

Detailed routing of 019a went from 79,104 violations after its first pass to
394,370 after the second and was stopped. The top's route stays open (review
F-1).

The wait table needs the completion events of all four groups in every
entry, and the waits of all eight lanes, so wherever it stands in the top,
about half of its 330 inputs cross the die, and only the strip can carry
them. The copy engine, which stands between the groups for the full height
of the die, is where the events of all four groups arrive at its side edges
(the groups' event pins face the engine's lower corners and the junctions of
the channels) and where both halves of the strip meet its south edge. Holding
the wait table in the copy engine would take its nets out of the top's
strip. That moves a unit between levels, so it needs the plan's review
before any RTL change; it is proposed, not done.

3 Partition IR drop
===================

The rows stop 1 um short of each macro, but the core grid keeps only 0.5 um
away, so the core M5 strap nearest a macro can fall in the gap with no rail
under it; beside the macros the strap is then trimmed back to its last M6
via. The rail ends in the logic columns hung up to 4.1 um from a strap of
their own net, against at most 2.16 um elsewhere, and the clock leaf buffers
sit at these row ends. In run 018's voltage map the bank group's VSS rail at
y = 104.22 um read 0.90 mV at the strap's via and 3.54 mV at its end. Each
such row end now gets an M5 strap of the missing net just inside it (commit
7dd8fa6): seven in the bank group and six in the copy engine. The partitions
were rebuilt from the same netlists.

============== ====== =================================== ===================================
Partition      rail   run 018                             run 019
============== ====== =================================== ===================================
bank group     VDD    0.386%, 2.70 mV                     0.276%, 1.93 mV
bank group     VSS    0.510%, 3.57 mV (clock leaf buffer) 0.251%, 1.75 mV
copy engine    VDD    0.580%, 4.06 mV (clock leaf buffer) 0.315%, 2.21 mV (tag file's pin)
copy engine    VSS    0.400%, 2.80 mV                     0.296%, 2.07 mV
============== ====== =================================== ===================================

Both rebuilt partitions route clean. Their utilisation after routing is
54.15% (bank group, window 53 to 55%) and 53.79% (copy engine, window 51 to
53%, which it already missed in run 018).

4 Bank group setup
==================

The bank group's worst setup path runs from ``lane_req_mask`` to a port
register. Its logic takes about 250 ps of the 261 ps that the budget leaves,
but the port registers are clocked 37 to 41 ps before the mean arrival that
the port budgets count from, because the mean is pulled late by the many
registers behind clock gates. A skew bound of 30 ps on the group's tree was
tried (019m): the tree's own skew fell to 15 ps, but the port registers
stayed 37 ps early and the miss grew from -47.8 to -51.7 ps (102 ends). It was
dropped.
The miss stays open.

5 Third full pass
=================

Both partitions were rebuilt with the straps of section 3, their views
written again with wires, and the top taken from them through the whole flow
(``make final-acb``), with the flow of commit 7dd8fa6. Then ``signoff run``
ran whole at each level, and the project's own checks on the routed
netlists.

The verdicts and figures of the whole runs are listed below.

============== ============ ======= =========== ==================================
Level          utilisation  SLVT    violations  sign-off
               (target)     (logic) after route
============== ============ ======= =========== ==================================
bank group     54.15% (54)  14.0%   0           OPEN: setup
copy engine    53.79% (52)  13.2%   0           PASS
top            n/a          17.8%   66,070      OPEN: routing, DRC, LVS and the
                                                    checks that need its parasitics
============== ============ ======= =========== ==================================

Excerpts::

    copy_engine SIGNOFF PASS copy_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    copy_engine slack setup/func/SS: 0.031834 ns, output_setup/func/SS: 0.018684 ns, hold/func/FF: 0.013733 ns
    copy_engine ir    drop/VDD 0.31529 % (at most 0.5), 2.21 mV at u_tag_table.u_tag_sram.u_macro_high (24.292, 203.376)
    bank_group  SIGNOFF OPEN bank_group (not signed off): 26 passed; open: slack
    bank_group  slack setup/func/SS: -0.042096 ns, lane_req_mask[49] to g_lane[6].u_port.req_mask[5]; 308 of 11544 endpoints miss
    bank_group  slack output_setup/func/SS: -0.006264 ns to lane_ret_data[468]; 16 of 1203 endpoints miss
    bank_group  ir    drop/VSS 0.25057 % (at most 0.5), 1.75 mV at clkbuf_leaf_3_clk (76.086, 104.22)
    acb         SIGNOFF OPEN acb (not signed off): 15 passed; open: routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels
    acb         routing opens: 14 of 46788 signal nets open; lvs shorts: 474 shorts; lvs opens: 7 of 46790 nets open
    acb         parasitics: [ERROR STA-1670] SS.spef line 2822534, syntax error (an open net written without its connections)
    acb         levels: acb_bank_group fail (report.json says OPEN); acb_copy_engine pass (report.json says PASS)

The mutants check passed at every level (86.7%) with four survivors each,
the same as in run 017. New testbench cases, added after these runs, kill
five of the thirteen survivors (Lorient-ACB Test Plan, section 5). With them the
check reads 90.0% at the bank group, 96.7% at the copy engine and 86.7% at
the top (``signoff run --only lock,design,bench,coverage,mutants``); two
survivors are argued not observable at the ports, one is beyond what the
specification fixes, and five are not yet answered.

The top's route left 66,070 violations after the router's passes, against
156,723 in run 018, with 4.9% of the die over capacity at global route. The
shift simulation passed all 12 chains of the routed top (11,434 shift
cycles, no mismatch), and the four-state reset simulation all seven control
outputs.

Flat timing ran on sign-off's parasitics of the partitions and the router's
own extraction of the top, with its connection faults allowed, because the
top's route does not close.

====== ====== ============ ============ ===========
Mode   Corner setup WNS    setup TNS    hold WNS
====== ====== ============ ============ ===========
func   slow   -267.3       -70,421      -16.4
shift  slow   +124.0       0            -16.4
func   fast   +105.4       0            -11.3
shift  fast   +490.2       0            -11.3
====== ====== ============ ============ ===========

The partitions' registers now lie 23 to 41 ps before the top's registers at
their ports at the slow corner, and within 13 ps at the fast corner (``make
measure-clocks``), against 61 to 102 ps after them in run 018.

6 Not done
==========

``make signoff`` was not run whole from a clean checkout: its steps ran from
this checkout one by one. The top was not taken further than the runs above.
