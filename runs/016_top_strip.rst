=====================================
016 Top: the strip under the copy engine
=====================================

1 Problem
=========

With the far lanes through the bank groups (run 014) the top's global route
still failed. Its overflow now lay in the south strip between x = 200 and 280
um, under the copy engine, nearly all of it horizontal, and in gcells inside
the copy engine's outline, where the top has no track at all. The nets that
the router pushed through the engine's outline were traced back through
their buffers to their sources::

    124  logic without a name (the wait table's matching)
     74  event_row registers         34  u_wait_table.entry_valid
     36  remapped logic              27  event_bank registers
     21  event_warp registers        20  event_kind registers

so the wait table and the group event stages, whose cells the placer spread
over both halves of the die, cross the copy engine's column. In the strip's
middle stretch the cells take 615 um2 of its 952 um2 of rows: the fabric
response registers (176 um2), the command registers, the fabric read
registers, and the input and hold buffers of those ports.

2 Runs
======

Each run places the top on the abstracts of the routed partitions and stops
at global routing. Hold buffers are those of the repair after the clock tree.

====== ========================================================= ======= ======== =========
Run    Change                                                    above   tracks   hold
                                                                 100%    over     buffers
====== ========================================================= ======= ======== =========
014c   far lanes through the groups                              8.6     52,298   6,383
014d   HB delay cells free, hold margin 10 ps                    10.1    78,672   5,125
016a   copy engine commands and fabric read on its south edge    8.9     51,275   3,465
       (run 015b), hold margin 0
016b   016a with the wait table held in the west vertical        35.8    387,717  3,019
       channel
====== ========================================================= ======= ======== =========

Holding the wait table in one channel (016b) made the overflow seven times
worse, as in run 009, because all eight lanes and both east groups' events
then run to that channel along the strip. The region was dropped.

3 Decision
==========

The top does not route clean in this pass. Its flow goes on past global
routing with the congestion, skips the repair at global route and stops
detailed routing after two iterations, so that the first full pass reaches a
GDS and the sign-off runs. The open item is the strip's middle stretch: the
fabric response stage and the hold buffers on the input ports there, and the
wait table's crossing of the die.
