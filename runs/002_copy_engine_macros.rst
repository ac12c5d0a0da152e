=================================
002 Copy engine: macros and gap
=================================

1 Problem
=========

With straight crossings (run 001), the lanes of the two bands cover y = 43.1
to 80.7 um and 159.8 to 197.4 um, and the write pins 10.0 to 43.0 and 126.7
to 159.7 um. The only height free of pins is the gap of 45.9 um between the
bands and 22.7 um above the upper band. The descriptor SRAM (46.8 um tall)
fits nowhere without touching a band, and the tag files (33.6 um) only in the
gap or in a write band.

2 Arrangements tried
====================

Each arrangement was judged at a trial global route of the placed cells.

===== ========================================== ======= ======= ====== ======
Run   Arrangement                                width   above   peak   setup
                                                 um      100%    %      WNS ps
===== ========================================== ======= ======= ====== ======
002a  SRAM and tag pair side by side in the gap  67.176  21.0    154    +26.5
002b  as 002a, placement density 0.55            67.176  29.4    165    -182.2
002c  SRAM in the gap, tag pair beside it in the 67.176  14.4    149    -8.9
      upper write band
002d  as 002c                                    65.016  17.2    152    +42.7
002e  tag pair in the middle of the lower write  65.016  33.7    140    +11.6
      band
002f  as 002c, west strip of 5.7 um, SRAM 1.08   65.016  17.5    148    +16.1
      um from the east edge
002g  as 002f, partner pins one track from their 65.016  23.3    162    -7.7
      pair, later RTL
===== ========================================== ======= ======= ====== ======

In 002a the macros make a wall across the full width at the gap, and the
report names the fabric response, command and fabric-read nets: the placer
puts half the logic above the gap, so these cross it on M5 alone. The higher
density of 002b only packed the same cells closer. In 002e the tag files push
the response path into the lower lanes.

002c keeps a path for vertical wiring at every height: the open part of the
gap beside the SRAM, then the SRAM's column beside the tag files. The
remaining hot spot lies at y = 126.4 to 127.1 um, where the tag files' lower
edge and the SRAM's upper edge meet, so the path closes to the west strip.

3 Decision
==========

Arrangement 002f is kept. It routes about as 002d does, and it leaves group
1's write pins a strip to escape. The width of 65.016 um is set by the
utilisation target (run 003), not by routing. 002c at 67.176 um routes
better but misses the utilisation target by 3 points.

4 Partner tracks
================

In 002a to 002f the partner pins stood up to 336 nm from their pair: 1,066
of the 2,528 pairs were 240 nm apart. The search took each slot's next track
in order, and where a pin beside an M6 strap fell back to an M4 track, it
took the track that the next M4 pin needed, which pushed every later M4
partner one pair further. The search now gives every slot its next track up
or down first and the rest afterwards. In 002g 1,566 pairs on M4 stand 48 nm
apart, 930 on M6 stand 64 nm apart, and 32 beside M6 straps stand 448 nm
apart.

002g also took a later RTL (the tag table changed) with 1,400 fewer cells,
so its congestion cannot be set against 002f's alone. Its hot spots are the
tag files' upper edge, which touches the upper lanes at y = 159.8 to 161 um,
and the SRAM's lower edge.

5 Not solved
============

About 18 to 30% of the engine stays above what detailed routing can fill at the
trial route. It is not known whether detailed routing closes it. The cause
is geometric: the SRAM is 0.9 um taller than the gap, so no macro can stand
beside it without closing the vertical path at the gap's top. Either a
descriptor store of two shorter macros or a band of fewer pins (one crossing
set a lane instead of two, with the split in the top) would open it.
