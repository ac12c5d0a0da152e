====================================
023 Top Timing, Strip Route and Feed
====================================

1 Starting point
================

The machine was replaced before this run, so every level was built again
from the committed files (``make layouts``, commit 800e779). The layouts and
the top's partial sign-off came out as in run 022: setup -36.3 ps (76 ends,
a lane's send slot to the far groups' request pins), hold -5.3 ps at FF
(``ls_req_op`` into a lane entry), and a global route with 87 gcell edges
over their adjusted capacity, tightest at the west channel's mouth.

2 The strip's global route
==========================

The copy engine spread its south pins evenly over its width with the wake
first, while the top spread its command, wake and fabric ports evenly over
their own spans. The commands therefore crossed the strip up to 30 um east
of their ports and the fabric response up to 26 um, which made the hot spot
at the west channel's mouth. The engine's south pins now follow the top's
order, and each top pin that the engine takes stands on the free track
nearest the engine's pin of the same name (commit 52c7243). That hot spot is
gone, but the edges over capacity did not fall, because others rose in the
strip under lane 1 (x = 60 to 80 um) and lane 4 (x = 310 to 320 um).

Under lane 1 about 400 nets cross x = 72 um in the strip's horizontal
layers. The largest groups are the return registers of lane 1 (52 nets),
the far groups' returns leaving group 0's south edge at x = 80 to 100 um
(51), and the requests to group 0's pins at x = 40 to 60 um (34): the
group's pins of one lane stand up to 20 um from the top's ports of that
lane, and the return merge sits between them. Port buffers placed under
their pins (run 023d) did not change the count. Every edge over its
adjusted capacity still has free tracks, and detailed routing ends with no
violation in every run kept below.

3 Timing at the top
===================

Each row is the top's partial sign-off (``--only parasitics,slack``) on the
layout of that run, with the partitions of run 023 (copy engine with the new
south pins, bank group of run 022).

====== ================================================================================== ======== ===== ======= ========== ========
Run    Change                                                                             setup ps ends  hold ps edges over tightest
====== ================================================================================== ======== ===== ======= ========== ========
023    run 022 rebuilt                                                                    -36.3    76    -5.3    87         106%
023a   pins under the engine's, send slots one buffer early, hold repair keeps 10 ps      -67.9    164   +4.5    108        109%
023b   the router's settings as flow variables, which the stock flow does not read        as 023a
023c   the router's repair settings from the tool include                                 -33.9    16    +8.4    85         109%
023d   send slots two buffers early, in-flight bits one, port buffers under their pins    -6.8     2     +7.2    106        107%
023e   group clock pins within 10 ps of the latest                                        +8.7     0     +6.3    111        108%
====== ================================================================================== ======== ===== ======= ========== ========

Every setup miss of runs 022 and 023a started at the lanes' send slots,
in-flight bits and counts and ended at the far groups' request pins. The
send slots and in-flight bits had 94 and 164 ps to spare at their own
inputs, so after the tree they are clocked from the tree ahead of their
leaf buffers (``flow/acb/post_cts.tcl``), which only buffers are skipped for.
In run 023d the last two misses ran from the east groups' stalls, through
the copy engine's kill logic, into the west groups' kill pins. The groups'
clock pins were 30 ps apart, the west ones early::

    u_bank_group_0 clk rise arrival max 176.1 ps
    u_bank_group_1 clk rise arrival max 191.5 ps
    u_bank_group_2 clk rise arrival max 206.2 ps
    u_bank_group_3 clk rise arrival max 202.6 ps

A group pin more than 10 ps ahead of the latest now gets a clock buffer of
its own (run 023e: ``u_bank_group_0`` at 181.9 ps against 203.6 ps). The
flow's own repair after the tree ended 24 to 65 ps from sign-off's reading
in these runs, and the router's repair settings (tool include) made it
close the ends within reach.

The grid change of section 4 moved the layout again: run 023g missed by
14.7 ps (8 ends, the core reset's fanout into lane 6). The top's repair now
keeps 15 ps of setup in hand, and run 023h, the top kept, meets setup by
1.5 ps and hold by 3.5 ps at sign-off, with 144 gcell edges over their
adjusted capacity (tightest 112%) and no detailed-routing violation.

The only slack item left at the top is the bank group's own timing view,
whose setup miss shows as a minimum period of the groups' clock pins.

4 Feed at the bump pads
=======================

Sign-off now feeds the top at the bump pads (``signoff/acb_bumps.toml``)
and takes each partition's own sign-off power, which its configuration
names (commit f537c03). A partial partition run did not pass its power to
the top, which had read its own 10 mW alone. Read so, the top dropped
3.74% (VDD) and 4.93% (VSS) on the grid of run 022 (run 023d).

The current file shows how sign-off takes a partition's current in. Every
M6 strap of the partition carries current only from the column through the
partition's middle to the M7 straps beside it::

    M6,93.8000,175.8720,M6,98.0640,175.8720,2.265e-03
    M6,93.8000,180.1920,M6,98.0640,180.1920,1.990e-03
    M6,93.8000,184.5120,M6,98.0640,184.5120,1.790e-03

so a bank group's 84 mA enters the top's grid through the two M7 straps
beside that column, where its cells draw it over the whole outline.
``make ir-spread`` stands in for this part of the check: it replaces each
partition by tiles one M7 pitch wide, gives each tile the partition's own
sign-off power in its columns, and solves the top's grid from the same feed
points with the kit's resistances. Its bad input, each rail fed at one pad,
fails at 130%.

====== ========================================== ==================== ================== ==============
Run    Top grid above M7                          sign-off VDD / VSS % spread VDD / VSS % detailed route
====== ========================================== ==================== ================== ==============
023d   M8 and M9 1.6 um every 10 um               3.74 / 4.93          not run            clean
023e   as 023d                                    not run              2.003 / 1.324      clean
023f   M8 and M9 2 um every 5 um, 0.5 um apart    2.41 / 2.93          0.749 / 0.652      287 left
023g   M8 and M9 2 um every 6 um, 1 um apart      2.50 / 3.14          0.803 / 0.908      clean
====== ========================================== ==================== ================== ==============

With 1.6 um straps the top's own worst point was the west edge of the upper
west group, 47 um from the nearest VDD pad. Straps 2 um wide, the widest
that M8 and M9 allow, every 6 um halve that. At 0.5 um apart the straps
broke the wide-metal spacing of M8 (1 um beside a wire wider than 1 um over
1.8 um of run), which left 287 violations, so run 023g keeps them 1 um
apart.

5 Not done
==========

* The strip's global route is still over its adjusted capacity at 85 to 111
  edges, each by one or two tracks with free tracks left.
* Sign-off's own drop check reads the top over its 2.0%, because of how it
  takes a partition's current in; the pending row says so.
* No whole sign-off of the top was run on these layouts.
