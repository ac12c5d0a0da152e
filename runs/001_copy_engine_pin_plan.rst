=====================================
001 Copy engine: straight crossings
=====================================

1 Change
========

The crossing lanes became straight feedthroughs, one set for each group. The
pin plan was rewritten for them (``flow/copy_engine/pins.tcl``). Each band of
each side edge now carries 1,822 pins: the 558 sector and update pins and the
632 crossing pins that face the group there, on the group's own slots, and the
632 partner pins of the group across, on the tracks in between. The netlist
was synthesised again from the new RTL (25,904 cells).

The macros were left where the former plan had them: the descriptor SRAM at
the north end (y = 173.2 to 220.0 um) and the tag files at y = 60.0 to
93.6 um.

2 Result
========

The run places and meets setup at global placement, but the trial global
route is still crowded, now horizontally. The worst entries of the congestion
report name crossing nets only.

::

    violation type: Horizontal congestion
        srcs: net:xin_req_bank[18] ... net:xret_data[888]
        comment: capacity:20 usage:32 congestion:12
        bbox = (60.9900, 172.7100) - (61.5600, 173.2800)
    [INFO GRT-9011] Tightest area (59.3, 177.8) (61.6, 180.1) um: 201% of what
    detailed routing can fill; 17.9% of the die is above 100%.

3 Diagnosis
===========

Every macro blocks M1 to M4. The SRAM covers the upper band's crossing pins
from y = 173 to 197 um and the tag files cover the lower band's from 60 to
81 um. Over them the crossing nets have M6 alone, about 15 tracks per um
clear of the straps, against some 33 nets per um of band height (facing and
partner pins). The vertical crossing of the former plan is gone.

4 Fix
=====

Keep every macro out of the crossing lanes (run 002).

5 Figures
=========

The figures are at global placement (3_3), slow corner, with ideal clocks.

============================== ========== ========== ==========
Figure                         before     after      unit
============================== ========== ========== ==========
setup WNS                      -28.9      +27.8      ps
hold WNS, fast                 -14.3      -6.0       ps
die above 100% at global route 44.2       17.9       %
peak                           203        201        %
utilisation                    50.5       49.4       %
============================== ========== ========== ==========

The "before" column is the former plan, with the crossing lanes entering once
and leaving at two pins 117 um apart.
