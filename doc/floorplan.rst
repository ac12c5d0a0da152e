=========================
Lorient-ACB Floorplan
=========================

1 Design
========

The unit is built in two levels. The top ``acb`` holds the strip of port
registers along the south edge, the channels between the partitions, and five
hardened partitions: four copies of the bank group (``acb_bank_group``) and
one copy engine (``acb_copy_engine``). The copy engine stands in the middle
for the full height of the die. The bank groups fill the four corners, and
the two east groups are mirrored (MY) so that their inner edge faces the copy
engine as the west groups' does.

The placements below are those of the flow's plan (``flow/common/plan.tcl``).
Coordinates are the lower-left corners in micrometres.

============== ========= ========= ========= ========= ===========
Instance       x         y         width     height    orientation
============== ========= ========= ========= ========= ===========
die            0         0         494.856   233.280
u_bank_group_0 0         11.904    196.128   104.736   R0
u_bank_group_1 0         128.544   196.128   104.736   R0
u_copy_engine  207.360   11.904    80.136    221.376   R0
u_bank_group_2 298.728   11.904    196.128   104.736   MY
u_bank_group_3 298.728   128.544   196.128   104.736   MY
============== ========= ========= ========= ========= ===========

The die is 2.12 to 1 with the long side south. The copy engine became
15.12 um wider when the wait table's entries moved into it (run 020), seven
steps of 2.16 um, so the east groups keep the strap pattern of section 6. The grid pitches fix the
placements to the nanometre, as section 6 explains.

2 Outlines and utilisation
==========================

Utilisation is the area of the cells (taps, buffers and the clock tree
included, fill excluded) and macros over the core. The targets hold on the
routed design: 54% for the bank group and 52% for the copy engine, each within
one point. Earlier stages are held to the target less the growth still to
come, measured with ``scripts/check_floorplan.py`` on the DEF of each stage.
The table below gives the measured utilisation of the outlines in force on
the current netlists (bank group run 006, copy engine run 007e).

============ ================= ========= ========= ========= ==========
Partition    outline um        core um2  placed    clock     growth
                                         (3_3)     tree (4)
============ ================= ========= ========= ========= ==========
bank group   196.128 x 104.736 20,006    51.92%    52.92%    1.00
copy engine  65.016 x 221.376  13,747    48.88%    49.71%    0.83
============ ================= ========= ========= ========= ==========

The growth from global placement to the repaired clock tree comes from the
clock tree, the hold buffers of the repair after it (1,264 and 183, with a
hold margin of 20 ps) and the setup repair. The repair after global routing
has not been run and is allowed 0.5 points. The expected growth from global
placement is the largest growth measured (2.24 points for the bank group in
run 004b, 2.35 for the copy engine in run 002g) plus that allowance. The
windows that the check applies are therefore the following.

============ ======== ============== =============== =============
Partition    target   routed         clock tree (4)  placed (3_3)
============ ======== ============== =============== =============
bank group   54.0%    53.0 to 55.0   52.5 to 54.5    50.3 to 52.3
copy engine  52.0%    51.0 to 53.0   50.5 to 52.5    48.1 to 50.1
============ ======== ============== =============== =============

Both partitions lie inside their placed windows. The copy engine lies under
its window after the tree. Its growth of 2.35 points in run 002g was mostly
hold buffers on the unbuffered crossings, which the crossing buffers and the
minimum input delays have removed, so its placed window now asks too little.
With the growth of run 007e the engine would route at about 50.2%, under its
target. One width step less (62.856 um) reached 51.21% after the tree, with
23% of the engine above 100% at the trial route against 17% (run 007f), so the
width stays at 65.016 um until routing decides (section 8).

The bank group grew by 8.64 um in width, the smallest step that keeps the
grid conditions of section 6, because at its former width of 187.488 um it
reached 55.4% at the clock tree. The copy engine stays at 65.016 um. At
67.176 um it was better routed (run 002) but reached only 49.1% at the
clock tree.

3 Macro placement
=================

3.1 Bank group
--------------

The eight bank SRAMs (fakeram_256x64, 16.72 x 42.0 um) stand in one row along
the north edge, flush with the last cell row. Their signal pins are all on the
left edge on M4, so they are placed in facing pairs: the even bank mirrored
(MY) with its pins to the east, the odd bank unmirrored with its pins to the
west. Each bank's arbiter, write-back register and updater sit in the 12.65 um
logic column between the pair, next to both macros' pins. The backs of
neighbouring pairs are 1.2 um apart. A gap of 6 um between the last bank and
the inner edge lets the inner-edge pins above the crossbar band climb over the
macro on M5 and M6. The crossbar band fills the 60 um below the row, next to
the lane pins of the south edge.

3.2 Copy engine
---------------

Every macro blocks M1 to M4, so no macro may stand where the crossing lanes
run across the engine on M4 and M6 (section 4.2). The lanes of the lower band
end at y = 80.75 um and the upper band starts at y = 126.67 um, a gap of
45.9 um.

The descriptor SRAM (fakeram7_64x256, 33.25 x 46.8 um) stands in the middle
of that gap (x = 15.84 to 49.09 um), with its pins facing west. It is 0.9 um
taller than the gap, so its ends (and their keep-outs) overlap the last return
pins of the lower band and the first pins of the upper band. The two tag
register files (fakeregfile_128x64, 8.36 x 33.6 um) stand side by side at the
north end, flush with the last row, in the middle of the width with an 8 um
column between them. Both are mirrored, so each file's pins face a column
of its own. In the upper band's write pins they crowded group 1's writes and
left 161 routing faults once the scan chains were stitched, and facing each
other across one column their pins could not all be reached (runs 012 and
015). The placement script finds the band edges from the placed pins, so it
follows the pin plan.

Vertical wiring between the south half and the upper band passes the SRAM in
two corridors, one at each side edge (x = 1.1 to 14.8 um and 50.1 to 63.9
um). With the SRAM at the east edge (run 002f) all vertical wiring shared the
west corridor, and that was the engine's worst congestion (run 007).

The eight ORs of the lane kill are held in a region of 12 x 8 um in the
middle of the core, at the middle height between the lower and upper stall
pins (32.5, 68.8 um), during global placement. Without it they stand by the
``lane_kill`` pins at the south edge, and the upper groups' round trip doubles
(run 007).

3.3 Keep-outs
-------------

Every macro carries a keep-out of 1.0 um on each side: the rows are cut there
and a hard placement blockage covers it, so global placement stays out too.
Macros sit on the M4 track pitch (0.048 um) so their pins are on track.

Where the macro placement step expects crowded wiring, it puts a soft
blockage as wide as the macro halo around each macro, and global placement
keeps it empty. It did so in the copy engine and not in the bank group. With
the platform's halo of 10 um a ring about 9 um wide stayed empty around every
copy-engine macro, some 3,000 um2 of its core. The copy engine sets a halo of
2 um, which keeps a routing channel of 1 um outside the keep-out at each macro
edge (``MACRO_PLACE_HALO``).

The top sets the halo to 1 um, the width of its keep-out. With the
platform's halo the blockage around every partition was 5.1 um wide, which
left 0.98 um of each vertical channel, 1.65 um of each channel between
groups and the lower 6.8 um of the strip to global placement (run 009).

4 Pin plan
==========

Partition pins use M3 and M5 on the north and south edges, and M4 and M6 on
the east and west edges. Pins stand two tracks apart or more, and never on a
track that a supply strap covers. Every pin is placed by script from the port
list, in a fixed order, and the check holds each port to its planned edge,
layer and track.

4.1 Bank group
--------------

The south edge carries lanes 0 to 3 (ports 0 to 3), the far sets that pass
through the group, the control pins and the events. Port p's pins alternate
bit by bit with those of the far set that carries the same lane to the group
across (set 3 - p), so that each request bit's two pins, and each return
bit's two pins, stand side by side above the one register or merge gate of
the strip that serves both. Until run 026 the far set followed the port's
pins as a block, every bit's two pins stood 23 um apart, and about 160 nets
of each lane ran that far along the strip (review F-9).
The edge uses M5 alone, because a mirrored copy keeps its pins on the top's
tracks on one vertical layer only (section 6). The 40 event pins take the
last 80 slots of the edge (x = 185.9 to 194.1 um), next to the inner corner,
facing the copy engine's event pins across the vertical channel.

The inner (east) edge carries, packed from y = 10 um upwards, the stall and
kill pins of the eight ports, the sector writes, the barrier updates and
ports 4 to 7. The stalls and kills come lowest (y = 10.0 to 10.9 um), where
the copy engine's pins for the lane-kill OR face them. Sector writes follow,
because their data enter the copy engine at its south edge. The far sets
leave on the track next to ports 4 to 7, where the copy engine's crossing
pins for the group across stand, so each far net crosses the channel
straight.

The pin counts below are set against the tracks of each edge.

===== ====== ============================== ======== ===============
Edge  Layers Ports                          Pins     Tracks
===== ====== ============================== ======== ===============
S     M5     ports 0 to 3, far sets,        1,312    3,906 (M5)
             events, clock, reset, scan
E     M4 M6  stall, kill, sector, update,   1,838    2,182 + 1,636
             ports 4 to 7, far sets
N, W         none                           0
===== ====== ============================== ======== ===============

The inner edge's pins span y = 10.0 to 81.5 um.

4.2 Copy engine
---------------

The crossing lanes go straight through the engine. Set g (``xreq_*`` and
``xret_*`` at ``[g*4+i]``) faces group g, and its partner set (``xin_req_*``
and ``xout_ret_*`` at the same index) stands on the opposite edge at the same
height. Each side edge therefore carries, for each group band, the writes and
lanes of the group it faces and the partner pins of the group across. The
partner pins face the near group's far set across the channel (section 4.1).

========================== ====== ================================ ========
Part of one band            Pins   Slots                            Span um
========================== ====== ================================ ========
stall and kill             16     the group's own, every second    10.0 to
                                  track of M4 and M6               10.9
sector and update          558    the group's own                  11.0 to
                                                                   44.0
own crossing set           632    the group's own                  44.1 to
                                                                   81.5
far crossing set           632    the track next to each partner
========================== ====== ================================ ========

The 1,838 pins of a band do not fit at two-track spacing (about 1,600 slots
on M4 and M6 clear of straps in 95 um), so the far set takes the tracks left
between the group's own pins. Each partner pin stands one track (48 nm on M4,
64 nm on M6) from its facing pin, except 32 beside M6 straps, which stand
448 nm away on the nearest free track (run 002g). The sector and update pins keep
their two-track spacing and face their group.

The upper band is the lower band shifted by 116.64 um. The events of each
group enter on the side edge that faces it, in a 9 um band level with the
group's event pins: the lower groups' at y = 0.5 to 9.5 um, below the lower
band, and the upper groups' at y = 107.1 to 116.1 um, level with the
channel between the groups. The south edge holds every other pin: the cancel
and kill pins of lanes 0 to 3 at its west end and those of lanes 4 to 7 at
its east end, each over the lane queues of its side of the strip; then the
engine's control and status, reset and scan, the commands, the warp wake, the
events as applied and the store word that the top's wait order uses, all west
of the fabric response; the clock in the middle of the response; and the
fabric read east of it. The commands and the wake follow the order of the
top's own south pins, so that the top can place those pins under these
(section 4.3). On the side edges the command and fabric-read pins
stood in a 10 um band below the lower groups' pins, which their nets reached
only by climbing the top's vertical channels (run 015).

The pin counts below are set against the slots of each edge (run 020). The
south edge's tracks are those of run 019 scaled to the wider engine.

===== ====== ============================================ ====== ===============
Edge  Layers Ports                                        Pins   Tracks
===== ====== ============================================ ====== ===============
S     M3 M5  lane cancel and kill, wake, wait order,      867    2,239 + 1,679
             commands, control, fabric response, clock,
             fabric read
W     M4 M6  groups 0 and 1, far sets of groups 2 and 3,  3,756  4,612 + 3,459
             events of groups 0 and 1
E     M4 M6  groups 2 and 3, far sets of groups 0 and 1,  3,756  4,612 + 3,459
             events of groups 2 and 3
===== ====== ============================================ ====== ===============

Each crossing bit passes one buffer between its two pins, which serves as
the port buffer of both. The flow keeps the buffer that synthesis leaves
there, because global placement would otherwise strip it and buffer neither
pin of a pin-to-pin net.

4.3 Top
-------

The south edge carries, from west to east, lanes 0 to 3 under the west groups,
the copy command, the warp wake and the fabric response with ``clk`` near the
middle of the die under the copy engine, the fabric read under the east
channel's mouth, and lanes 4 to 7 under the east groups. Each interface sits
under the part of the unit that takes it, so its nets cross the strip
straight. A pin that the copy engine takes stands on the free track nearest
the engine's pin of the same name, in order. Spread evenly over their spans,
the commands had crossed the strip up to 30 um east of their ports, and the
fabric response up to 26 um, and the strip's global route was over capacity
at the west channel's mouth (run 023).

The fabric read leaves the engine at its south-east corner through the top's
output stage, whose cells the full strip under the engine pushes into the
east channel. Under the engine's pins, each read port's net ran back west
across the channel's mouth from that stage, and the strip's upper rows there
were over capacity (run 026). The 59 read pins are spread evenly over the
channel's mouth, from 288.1 to 298.1 um, in their frozen order; the nets that
cross x = 285.85 um in the strip fell from 390 to 311 (run 027).

A lane's pins stand under the near group's pins of the same bits: group 0's
for lanes 0 to 3 and the mirrored group 2's for lanes 4 to 7. Each pin's
place is the least-squares fit to its group pin that keeps the frozen order
and at least 0.25 um between pins (an isotonic fit), taken to the nearest
free slot. In the west groups the fit puts each pin within a few um of its
group pin. The mirrored groups present each lane's bits in the reverse
order, returns west of requests, so there the fit gathers the lane's pins
round the middle of its group pins. The ready and the group bits of the
address, which no group pin takes, keep their neighbour's place. Spread
evenly over each side, the lanes' pins had stood up to 20 um from the group
pins that they feed (review F-9, runs 025 and 026).

The register port, the resets and the scan ports are on the west edge beside
the strip.

===== ========== ======================================== ====== ==========================
Edge  Layers     Ports                                    Pins   Tracks
===== ========== ======================================== ====== ==========================
S     M3 M5 M7   lanes, command, wake, fabric, clock      2,050  12,846 + 9,634 + 7,226
W     M4 M6      register port, resets, scan              103    248 + 186 (beside strip)
===== ========== ======================================== ====== ==========================

5 Channels
==========

The top's logic lives in the strip and the channels. Every channel is at most
12 um wide.

================================== ========= ===========
Channel                            width um  direction
================================== ========= ===========
strip (south edge to lower groups) 11.904    horizontal
west groups to copy engine         11.232    vertical
copy engine to east groups         11.232    vertical
lower to upper groups, each side   11.904    horizontal
================================== ========= ===========

The top routes on M1 to M7. M7 is free over the partitions, so the far groups
reach the strip over the near ones on M7.

6 Grid alignment
================

The partitions are placed so that their pins land on the top's tracks, and so
that their supply straps and the top's channel straps share one pattern.
These conditions fix the placements.

* A partition in R0 sits on a multiple of 0.576 um in x (the common pitch of
  M3, M5 and M7) and of 0.192 um in y (M4 and M6).
* A mirrored group's right edge must lie at an odd multiple of half the M5
  pitch (0.024 um modulo 0.048 um). The M3 and M7 offsets then fall off their
  tracks, so the group's south pins use M5 alone.
* The M5 and M6 straps of every level alternate VDD and VSS every 2.16 um,
  with phases of 1.188 um and 1.008 um in the top's frame. A mirrored group
  keeps the pattern when its right edge lies at 0.216 um modulo 2.16 um.
* The upper groups stand a multiple of 4.32 um above the lower ones (116.64
  um), so the copy engine's two group bands fall on the same tracks and
  clear of the same straps.

7 Power grid and IR drop
========================

7.1 Partitions
--------------

Each partition has M1 and M2 rails, M5 straps 0.12 um wide and M6 straps
0.288 um wide, VDD and VSS alternating every 2.16 um. The M6 straps are the
partition's supply pins. Over each SRAM a macro grid adds M5 straps at 2.16 um
that cross the SRAM's M4 supply pins.

The cell rows stop 1 um short of each macro, while the core straps keep only
0.5 um away, so the core strap nearest a macro can fall where no rail runs.
Every row end beside a macro that lies more than 2.16 um from a strap of
either net therefore gets an M5 strap of that net just inside it, at least
0.36 um from the pattern's straps. The bank group has seven of these and the
copy engine six. Without them the rail ends in the logic columns hung up to
4.1 um from their net's strap, and the clock buffers there dropped 0.51% and
0.58% (run 018).

7.2 Top
-------

In the strip and channels the top has the same rails and M5 and M6 straps,
except that the strip keeps only the lowest M6 strap of each net (VSS at
1.008 um and VDD at 3.168 um). The four above them are taken out with their
vias and the supply pins at their ends (``flow/acb/post_pdn.tcl``), so that
the lanes' wires along the strip, and the partitions' pin nets where they
turn in its upper half, have every M6 track there. Every M5 strap of the
strip runs its full height and crosses both kept straps, which cross every
M7 strap (run 026).
Over the whole die it runs M7 straps 0.544 um wide, VDD and VSS
alternating every 5.4 um (each net every 10.8 um), which cross every
partition's M6 straps wherever it is placed, and M8 and M9 straps 2 um wide
with each net every 6 um, VDD and VSS alternating every 3 um, which is the
widest that the layers allow with 1 um between them. M7 straps of each net
every 5.4 um would halve the distance from any column to its net's strap,
but cost the strip's global route (runs 029d and 029e), so they are not
used. With 1.6 um straps every 5 um the top dropped 2.0% (VDD)
from the bump pads even with the partitions' current spread over their
columns (run 023e). M6 to M7 vias use a cut pitch of 0.34 x 0.08 um and
M8 to M9 vias 0.114 um, because the default arrays break the cut spacing
rules. The flow's own drop analysis reads M8 and M9 with 8.4 and 8.9 mohm/um.

7.3 IR split
------------

The static drop limit of 2.5% per rail is shared as 2.0% for the top and
0.5% for each partition, with 3 mW for each bank SRAM and 2 mW for each other
macro. Sign-off feeds the top's grid at the bump pads (Lorient-ACB
Specification, section 12.3) through the feed points that
``scripts/bump_sources.py`` writes from the top's routed DEF (``make
bump-sources``), and each partition over its M6 straps. Until run 022 the
top was fed over all of its M9 straps. Both partitions meet their share
(bank group 0.349% and 0.262%, run 026; copy engine 0.315% and 0.296%, run
025).

The top's drop is read with each partition's own sign-off power at the
typical corner (60.0 mW for a bank group, run 026, and 31.5 mW for the copy
engine, run 025), which the configuration names. Fed at the bump pads, it
reads 2.54% (VDD) and 3.18% (VSS) against its 2.0%, at the middle of a group
(run 026). Sign-off takes a partition's current in along one column through
the partition's middle, so a bank group's current enters the top's grid
through the two M7 straps beside that column rather than at all of its M7
crossings (review F-8). With each partition's current spread over its
columns, ``make ir-spread`` reads 0.87% (VDD) and 0.93% (VSS) (run 026).
Before the M8 and M9 straps were widened (run 023), the top read 3.74% and
4.93% at the bump pads, and fed over all of its M9 straps 2.52% and 2.44%
(run 020).

8 Results
=========

The routed figures below come from the project's own scripts and the whole
sign-off runs of run 026 (bank group and top) and run 025 (copy engine, whose
layout of run 023 is kept). Earlier figures are kept in the run records.

============== ============ ============ =============== ==================
Level          utilisation  violations   gcell edges     sign-off items
               after route  after route  over capacity   open
============== ============ ============ =============== ==================
bank group     53.53%       0            n/a             none (PASS)
copy engine    52.48%       0            n/a             none (PASS)
top            n/a          0            2, one track    the drop reading
                                         each            (a tool case)
============== ============ ============ =============== ==================

Every level routes clean since run 020. The top's strip no longer limits its
route, because the wait table's entries, with their 370 nets across the
strip, sit in the copy engine. Since run 026 the bank group's lane and far
pins stand in pairs, the top's lane pins under them, and the strip keeps one
M6 strap of each net; the top's global route is over its adjusted capacity
at two gcell edges, by one track each and both with free tracks, in the
strip's upper rows under the copy engine's south-east corner and under lane
4 (review F-9). The channels' M6 straps keep 1 um from the partitions' side
edges, where their ends had broken spacing with the edge pins' wires (run
020).

The mean clock arrival at the registers at the slow corner is 330.7 ps in
the top, 361.2 to 389.5 ps in the groups and 358.7 ps in the copy engine
(run 026, ``make flat-timing``).
