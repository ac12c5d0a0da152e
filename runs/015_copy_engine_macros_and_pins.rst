=============================================
015 Copy engine: tag files north, commands south
=============================================

1 Problem
=========

With its scan chains stitched (run 014), the copy engine of run 012c no longer
routed clean: detailed routing left 161 violations, most of them at the pin
edge of the tag files in the upper write band, and extraction refused the
layout (``RCX-0577``, 42 faults). The top's global route also showed the
copy engine's low side bands, where the command and fabric-read pins stood,
among its tightest places (run 014, 322% at x = 207.5 um).

2 Changes and figures
=====================

Each run goes from synthesis through detailed routing with the scan chains
stitched. Slack is the router's at global route, slow corner; its worst path
is the lane stall to lane kill path in every run.

====== ================================================= ======= ======== ==========
Run    Arrangement                                       above   WNS ps   violations
                                                         100%             after route
====== ================================================= ======= ======== ==========
014    tag files in the upper write band                 23.9    -72.4    161
015a   tag files at the north end, both mirrored         14.4    -57.5    0
015b   015a, commands, control and fabric read moved     16.3    -67.0    0
       from the side edges to the south edge
====== ================================================= ======= ======== ==========

At the north end the tag files stand clear of every band. The tag record read
that the response starts from its pins (run 011) keeps 51 ps of slack, and
the reads out of the files 63 ps (015a, router's timer on the routed
database).

In 015b the south edge holds 733 pins, 46% of its 1,580 slots at two-track
spacing on M3 and M5. The review moved the command pins off that edge when
the engine was 44 um wide and its south edge M5 alone (Lorient-ACB Design
Review, DR-10); at 65 um with two layers the density is half that finding's.
The change takes the command and fabric-read nets out of the top's vertical
channels, which they had to climb into a 10 um band.

3 Not done
==========

The lane stall to lane kill path still misses by about 60 ps (runs 007e and
012). The copy engine's utilisation after routing is 52.1% (015a), inside its
window.
