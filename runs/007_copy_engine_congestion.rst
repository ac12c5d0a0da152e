======================================
007 Copy engine: congestion and stalls
======================================

1 Problem
=========

With the new pins (run 006) the copy engine still had 16.3% of its die above
what detailed routing can fill at a trial global route, as in run 002. The
congestion report names the nets of every overflowing gcell. Counted by kind
over all of them, run 006 gives:

==================================================== =======
Nets in overflowing gcells                           share
==================================================== =======
crossing feedthroughs (``xin_req``, ``xret``)        44%
nets of port and repair buffers                      29%
group ports                                          12%
logic                                                11%
strip ports                                          4%
==================================================== =======

The logic, which holds the aligner's 512-bit muxes, is a small share. The
overflow lies in two places. In each group band the 1,264 crossing nets
run straight across the 37.4 um of lane pins, about 34 nets per um, on M4 and
M6, whose tracks clear of straps give about as many. At the top of the gap,
where the tag files' lower edge meets the SRAM's upper edge, the vertical
wiring has only the 5.7 um strip at the west edge (peak 148%).

The placed layout of run 006 showed two further causes. The crossing
feedthroughs had no cell at all: global placement removes synthesis's buffers
and then buffers no pin-to-pin net, so 2,528 nets ran from pin to pin.
Sign-off asks for a buffer at each port that switches. And every macro carried an
empty ring about 9 um wide. The macro placer puts soft blockages around the
macros from the platform's halo of 10 um, and global placement kept out of
them, which left some 3,000 um2 of the core unused and pushed the cells into
the bands.

2 Runs
======

Each run changes one thing against the one before, unless the table says
otherwise. Figures are at global placement (3_3), slow corner, ideal clocks.
"Overflow" is the total count of tracks over capacity at the trial route.

====== ============================================= ======= ======= ====== ======== ======
Run    Change                                        WNS ps  above   peak   overflow util
                                                             100%    %      tracks   %
====== ============================================= ======= ======= ====== ======== ======
006    new pins only                                 -190.1  16.3    148    6,830    49.23
007a   one buffer on each crossing bit, macro halo   -199.1  15.5    149    5,524    50.71
       of 2 um
007b   007a with the lanes spread among the writes   -214.0  18.4    150    15,788   50.63
       and the tag files in the gap
007c   007b at a placement density of 0.55           -204.0  21.0    139    11,356   50.48
007d   007a with the SRAM in the middle of the gap   -205.4  17.2    121    4,263    50.76
       and the tag files above it
007e   007d with the lane-kill ORs held between the  -107.0  18.1    122    4,223    48.88
       bands
====== ============================================= ======= ======= ====== ======== ======

007b removed the crossings from the overflow (1.4% of the nets in
overflowing gcells), but the tag files then stand in the gap beside the SRAM,
and the wall of macros left M5 alone for the vertical wiring across it. The
logic above the gap talks to the strip ports below it, so the overflow moved
there and doubled. A higher density (007c) did not pull that logic below the
gap, as in run 002b. Both were dropped.

007d keeps the bands of 007a and moves the SRAM to the middle of the gap, so
that each side edge has a corridor of its own past it (west 1.1 to 14.8 um,
east 50.1 to 63.9 um). The east corridor leads past the tag files into the
open part of the upper band. The tag files keep their place above the SRAM's
west half, 2 um clear of its keep-out, which puts them 2.6 um higher than
before. The peak fell from 149% to 121%, and the router no longer reports
tracks over 115%.

The same setup placed twice gives figures up to 2 points apart in the share
above 100% (007d: 17.2% and 18.9%), so differences smaller than that are not
read as effects.

3 Stall to kill
===============

After the tree, 007d missed by 119 ps on ``group_stall`` to ``group_kill``
(32 ends, -2.7 ns), for pins 0.1 um apart:

::

    end             start            slack   logic  buffer  wire  length
    group_kill[13]  group_stall[13]  -119.2  43.8   108.8   83.3  350.9 um

The OR of lane 5 stood at (59.2, 11.1) um, beside the ``lane_kill`` pin at the
south edge, so group 1's stall ran 116 um down and back. The budget assumes
the OR between the bands. A region now holds the eight ORs in a 12 x 8 um box
at the middle height between the stall pins (32.5, 68.8 um) during global
placement (007e). The worst path is then the planned one, from group 2 to
group 3 across the engine:

::

    end             start            slack   logic  buffer  wire  length
    group_kill[27]  group_stall[19]  -61.6   63.8   68.4    54.4  195.3 um

The route now matches the 205 um of the budget, and the remaining 62 ps are the
budget's. The repaired path spends 187 ps in logic, buffers and wire, and the
path report charges it 47 ps of clock skew besides, against the 175 ps that
the budget gives the engine from pin to pin.

4 After the tree
================

The figures below are after the clock tree and the repair after it.

====== ======= ========= ========= ======= ====== ======== ======= =======
Run    WNS ps  TNS ps    hold fast above   peak   overflow util    cells
                         ps        100%    %      tracks   %
====== ======= ========= ========= ======= ====== ======== ======= =======
002g   +12.4   0         -13.4     30.0    154                     31,749
007a   -112.0  -2,760.6  +6.9      16.3    146    5,550    51.53   34,062
007d   -119.2  -2,701.8  +8.9      17.5    122    10,171   49.53   32,169
007e   -61.6   -1,686.8  +10.2     16.7    121    9,572    49.71   32,444
====== ======= ========= ========= ======= ====== ======== ======= =======

Hold now meets on the crossings (+8.9 ps) without repair, because each
carries a buffer and a minimum input delay of 10 ps. Hold repair added 183
buffers in 007e, against 1,723 in 002g.

007d and 007e spread the overflow thinner than 007a: the peak is lower and
no tracks exceed 115%, but more tracks are over capacity in total. Which of
the two detailed routing closes was not tried. 007e is kept.

5 Utilisation
=============

The crossing buffers add about 1.3 points, and the growth from global
placement to the repaired tree fell from 2.35 points (002g, mostly hold
buffers on the feedthroughs) to 0.8. 007e lies at 48.88% placed, inside the
placed window of 48.1 to 50.1%, which still rests on the growth of 002g. After
the tree it lies at 49.71%, under its window of 50.5 to 52.5%. With the
growth measured here the engine would route at about 50.2%, under the target
of 52 +- 1%.

Run 007f placed 007e one width step narrower (62.856 um, core 60.696 um wide)
to measure what the target costs. The table below sets it against 007e.

================= ======== ======== ======= ======= ====== ======== =======
Run, stage        width    WNS ps   hold    above   peak   overflow util
                  um                fast ps 100%    %      tracks   %
================= ======== ======== ======= ======= ====== ======== =======
007e, 3_3         65.016   -107.0   -11.2   18.1    122    4,223    48.88
007f, 3_3         62.856   -74.0    -12.1   22.4    124    5,580    50.60
007e, 4           65.016   -61.6    +10.2   16.7    121    9,572    49.71
007f, 4           62.856   -71.4    +7.4    23.1    124    11,902   51.21
================= ======== ======== ======= ======= ====== ======== =======

At 62.856 um the engine meets its window after the tree, but a quarter more
tracks overflow and 23% of it lies above 100%. Its placed utilisation (50.60%)
lies above the placed window, which would move to 49.7 to 51.7% with the
growth measured now. The narrower outline would also move the east groups
2.16 um west and the die to 477.576 um. The width was left at 65.016 um, and
the choice is open.

6 Not done
==========

Global routing with repair and detailed routing were not run, so it is not
known whether either arrangement routes. The reading that one buffer serves
both ports of a crossing bit rests on the sign-off rule as written ("a buffer
or pad at each port that switches"); no sign-off run has judged it yet.
