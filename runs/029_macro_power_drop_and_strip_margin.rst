==============================================
029 Macro Power, the Top's Drop and the Strip
==============================================

1 Macro power
=============

The limits of every level now take each macro's power from its Liberty
alone. Each bank SRAM's Liberty already gives about 3 mW with its clock
running (1.345 pJ on each clock edge at 1.125 GHz), which is the
specification's estimate, so the former ``[power.macro_mw]`` entries counted
each bank SRAM at about 6.2 mW. The limits of every level also freeze the
outline as a goal on the die area (bank group at most 20,600 um2, copy
engine at most 17,800 um2, top at most 115,500 um2).

Both partitions were signed off whole again, on their unchanged layouts,
with ``--record``. The top's configuration takes their new powers.

==================  ============  ==========  ================================
Partition           Runs 026-028  Run 029     Verdict of run 029
==================  ============  ==========  ================================
bank group          60.0 mW       35.99 mW    SIGNOFF PASS, 28 passed
copy engine         31.5 mW       25.75 mW    SIGNOFF PASS, 28 passed
==================  ============  ==========  ================================

2 The top's drop
================

Sign-off's drop check was run alone (``--only ir``) on run 028's routed top
with the partitions' powers of run 029. It now meets the top's 2.0% on both
rails, and the row of the drop under ``tool:`` is removed from the pending
list.

==========  ==============================  ==============================
Rail        Run 028 (old macro power)       Run 029
==========  ==============================  ==============================
VDD         2.54%, at ``u_bank_group_0``    1.53% (10.7 mV), at
                                            ``u_bank_group_0`` (98.064, 65.808)
VSS         3.18%, at ``u_bank_group_3``    1.91% (13.4 mV), at
                                            ``u_bank_group_3`` (396.792, 180.192)
==========  ==============================  ==============================

The VSS rail reads about 25% worse than VDD under the same current. The
check takes each partition's current in along one column at the
partition's centre, on the nodes of its M6 straps. That current runs along
the M6 straps to the nearest M7 strap of its net and then up to the bumps.
The worst node of each rail is therefore set by how far the top's M7
straps of that net stand from the partitions' centre columns, and by how
far the nearest bump pad stands from the column in x. The drop at each
partition's column in run 028 shows it (millivolts, at the old power):

================  ===========  ======================  ======================
Partition         Column x     VDD: drop, M7 strap,    VSS: drop, M7 strap,
                  (um)         nearest pad             nearest pad
================  ===========  ======================  ======================
west groups       98.064       17.8, 4.3 um, 0.6 um    16.3, 1.1 um, 24 um
east groups       396.792      9.7, 0.6 um, 0.6 um     22.3, 4.8 um, 25 um
copy engine       247.428      3.7, 2.4 um, 0.0 um     not the worst
================  ===========  ======================  ======================

Three things make VSS the weaker rail, and only two of them are the grid's.
The VDD bump pads stand on a 50 um grid centred on the die, and the
partitions' centres lie on that grid within 0.7 um in x, so a column of VDD
pads stands over every partition's column; the VSS pads are half a pitch off both ways,
about 25 um from every column. The die is 233.28 um high, so one rail gets
five rows of pads and the other four: VSS has 40 pads against 45, with no row
along the south and north edges. The M7 straps alternate every 5.4 um, and
their phase puts a VDD strap 0.6 um from the east groups' column and the
VSS straps 4.8 and 6.0 um from it. The via arrays are the same for both
nets.

Two mends of the grid were judged at the top's global route, on the
placer's seeds 1 to 3:

======  ==========================================  =================================
Run     Change                                      Global route (edges over the
                                                    adjusted capacity, seeds 1 to 3)
======  ==========================================  =================================
029d    M7 straps of each net every 5.4 um in       3, 2 and 6, each with free tracks
        place of 10.8 um, over the whole die
029e    029d over the partitions only (a macro      none over the adjusted capacity,
        grid of the partitions; 10.8 um over the    but 39, 42 and 42 edges with more
        strip and channels)                         wires than free tracks (M7)
======  ==========================================  =================================

Both cost the strip's routing margin (run 028 on the same seeds: 0, 1 and
3), and sign-off meets the limit without them, so the grid stays as it is.
The drop of 029d and 029e was not read, because sign-off's drop check needs
a routed top. The bump pattern is the specification's (Lorient-ACB
Specification, section 12.3) and was not changed. VSS's lead over the limit
is 0.09 points, and it is listed as a weakness in the review (F-8).

3 The strip's hold cells
========================

Run 028 left the top's global route with no edge over its adjusted
capacity on the flow's seed, and one and three edges on seeds 2 and 3. The
hold cells in the strip east of the engine had risen from 550 to 1,041.
Traced through the final database of run 028, 1,001 of the 1,052 hold
cells east of x = 287.5 um stand on the load-store inputs of lanes 4 to 7,
between the port, its input buffer and the lanes' queue entries (446 of
them in front of lane 7's entries). The entries sit behind their entry gates, and at the fast
corner lane 7's third entry was clocked 34.6 ps after the register whose
clock the port budgets count from (233.5 ps against 198.9 ps), while its
first two entries were clocked on another leaf 10 ps earlier. The ports
have a minimum input delay of 0, so every such register needs its lateness
plus the hold uncertainty in hold cells.

The flow pads more than sign-off needs. Sign-off's hold slack at the fast
corner on the 2,256 entry inputs of run 028 has a median of +26.5 ps (10th
percentile +21.0 ps, 90th +33.5 ps), against the repair's margin of 10 ps.
The repair works on the clock tree estimated from placement, which put lane
7's third entry at 249.4 ps where the routed tree has 233.5 ps. The count of
hold cells at the tree follows the tree that each placement gets: 1,830 to
2,832 on the same netlist.

Three changes were judged on seeds 1 to 3:

======  ==========================================  =========================  ============
Run     Change                                      Edges over the adjusted    Hold cells
                                                    capacity, seeds 1 to 3     at the tree
======  ==========================================  =========================  ============
028     the design of record                        0, 1, 3                    2,668 (seed 1)
029a    the lanes' 24 entry gates clocked one       2, 1, 4                    2,216, 1,951,
        buffer early                                                           2,832
029b    029a with 029d's M7 straps                  3, 2, 1                    2,799, 2,218,
                                                                               2,141
029c    029b with the fabric response and command   2, 0, 4                    2,827, 1,830,
        gates two buffers early                                                2,149
======  ==========================================  =========================  ============

Run 029a took 450 hold cells off seed 1's tree and 265 off the strip east
of the engine, but the edges moved to the strip under the engine and to the
engine's east edge, where they fall on the wait order's logic and the
fabric response registers (389 nets at a cut, run 028). In 029c the response
registers still came out 9 ps after the mean behind their gate, two levels
of buffers below it, and kept one hold cell each. None of the three is
better than the design of record, whose seed is kept. The margin stays
thin: every edge over is over by one track, has free tracks, and detailed
routing has closed on the design of record (runs 026 to 028 and 030).

4 What limits the margin
========================

The strip is 11.9 um high. Under the copy engine and at its east edge it
carries, besides the wait order's logic, about 2,000 hold cells on port
inputs, and their number follows the clock tree that each placement gets,
by up to 1,000 cells from one seed to the next. Moving the gated registers'
clock earlier moves the gates' subtrees, not their depth (two levels below
each gate), so it does not bring those registers to the mean. A firm margin
needs either more height in the strip, which the frozen outline does not
give, or port registers whose clock does not stand behind a gate's
subtree, which is an RTL change.

5 Sign-off of run 029
=====================

The partitions' whole runs were made on their layouts of runs 026 (bank
group) and 028 (copy engine) at commit 515ada0.

==========================  ==================  ==================
Item                        bank group          copy engine
==========================  ==================  ==================
verdict                     PASS                PASS
setup (SS)                  +4.2 ps             +12.5 ps
hold                        +16.8 ps            +13.2 ps
drop VDD / VSS              0.349% / 0.262%     0.238% / 0.242%
power (TT)                  35.99 mW            25.75 mW
mutants (all / control)     93.3% / 100%        96.7% / 100%
die area                    20,542 um2          17,740 um2
==========================  ==================  ==================
