==================================================
Lorient-ACB Change Proposal: Wait Table in Engine
==================================================

1 Change
========

The warp wait table, its event stage and the wake register move from the top
(``acb``) into the copy engine partition (``acb_copy_engine``). The top's
ports, the wait table's function and every latency stay as they are. Only the
level that holds the logic changes, and with it the copy engine's ports,
outline and budgets.

2 Reason
========

The top's route does not close (Lorient-ACB Design Review, section 7, F-1).
The only way across the die for the top's wires is the strip under the copy
engine, because the engine stands between the groups for the full height of
the die. In run 019 some 580 of the top's nets cross the middle of that
strip, where it has about 430 tracks on M4 and M6 and about 350 free of
straps. About 370 of them belong to the wait
table: every entry compares the completion events of all four groups, and
the waits of all eight lanes arrive at it, so the placer sets the table where
the events of both sides meet, which is the strip under the engine. Moving
the pins of the fabric ports, holding the table in a region of the channels
or lowering the density did not relieve the strip (run 019).

The copy engine is where all of the table's inputs arrive at its own edges.
The groups' event pins lie on their south edges at the inner corner: the lower
groups' face the engine's lower corners, and the upper groups' face the
junctions of the channels, beside the engine's side edges. Both halves of the
strip meet the engine's south edge, where the lanes' waits can enter from
each side. Inside the engine the table routes on the engine's own six layers.

3 Interfaces
============

The table's ports become copy engine ports. Their widths are listed below.

========================= ========= ======= ====================================================
Port                      Direction Bits    Edge
========================= ========= ======= ====================================================
``event_*`` (groups 0,2)  in        80      side edges, below the group bands
``event_*`` (groups 1,3)  in        80      side edges, between the two group bands
``wait_*`` (lanes 0 to 3) in        84      south edge, west end
``wait_*`` (lanes 4 to 7) in        84      south edge, east end
``wait_hold``             out       8       south edge, beside each lane's waits
``wake_valid``,           out       49      south edge, west corner, nearest the top's wake pins
``wake_mask``
========================= ========= ======= ====================================================

An event is 20 bits for each of a group's two slots (kind 2, bank 3, row 8,
phase 1, warp 6). A lane's wait is 21 bits (first 1, warp 6, address 13,
parity 1). The south edge then carries about 970 pins against some 1,500
slots on M3 and M5 at two tracks.

4 Outline
=========

The table and its event stage take about 1,400 um2 of cells in the netlist
with scan flops, before placement, and about 1,820 to 2,000 um2 once taps,
repair and the clock tree are added at the engine's measured growth of 30 to
43%. The engine holds 7,400 um2 of cells and macros after routing (run 019).
To keep its routed utilisation within 51 to 53% over that whole range, the
engine becomes 19.44 um wider (nine steps of 2.16 um, which keep the mirrored
groups on the strap pattern of the Lorient-ACB Floorplan, section 6). The die
becomes 499.176 um wide (2.14 to 1) and the east groups move east by the same
amount; the channels and the strip keep their widths.

5 Timing
========

The event register becomes an input register of the engine, and the wake
register an output register, so the groups' event budget (the group's share
191 ps, the rest to the register beside its pins) and the wake output are
unchanged in cycles. Two paths need new budgets.

* The hold of a lane's first wait: a lane's wait leaves its skid register in
  the strip, the winner logic in the engine decides, and ``wait_hold``
  returns to the same lane in the same cycle. Today this path runs within the
  top across up to 220 um of strip each way; after the change it crosses the
  engine's south edge twice.
* The lane stall to lane kill path crosses the engine's full width and keeps
  about 2 ps of the engine's 215 ps share. At 45 ps per 100 um of buffered M6
  the 19.44 um widening adds about 8.7 ps, so 15 ps move from the receiving
  group to the engine: the engine's share becomes 230 ps, the group's
  ``lane_kill`` input delay 395 ps and the engine's ``group_kill`` output
  delay 478 ps. The group kept over 170 ps of slack on that path in run 017.

6 Effects
=========

* The top keeps its ports and their order, so the testbench is unchanged.
  The positions of lanes 4 to 7 move east by 19.44 um with the east groups,
  and the south edge grows to 499.176 um, so the pin table of the
  Lorient-ACB Interface, section 8, is revised with the load-store
  neighbour.
* About 1,670 flops move from the top's ``clk`` chain into the engine's two
  chains (counted in the netlist, where each warp holds both the word of its
  wait in flight and the word it is registered on). The engine's longest
  chain grows accordingly, and the top's tree is balanced again to the
  engine's new insertion delay.
* The top's tree loses those registers, and the engine's tree gains them.
* The engine's IR share holds about 20% more logic.

7 Not decided
=============

The split of the wait-hold budget, the order of the new pins, the engine's
IR drop with about 18% more power at its south end, and the route of the
upper groups' events through the engine's side corridors are left to the
layout that follows the review. The outline is a locked limit once it has
joined them at RTL freeze, so a wider die is a change to the limits and is
asked for before the RTL changes.

8 Outcome
=========

The change was made in run 020 with two departures from this proposal. The
order of the lanes' first waits (the pending bits, the choice of the one
first wait that may be sent, the wait holds and the store register) stayed
in the top as ``acb_top_wait_order``, because a held wait returns to its
lane in the same cycle: with the order in the engine that round trip crossed
the engine's south edge twice and missed by 168 ps at sign-off. The engine
returns the events as it applies them (``applied_kind``, ``applied_warp``)
and takes the winning wait's word (``store_valid``, ``store_warp``,
``store_word``). The engine became 15.12 um wider, not 19.44 um, since at
19.44 um it routed at 50.27%. The outline is not among the locked limits, so
the wider die needed no change to them.
