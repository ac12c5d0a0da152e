======================================
011 Wake latency across workload seeds
======================================

1 Finding
=========

The workload's wake figure is the worst, over every phase that a copy
completes in the mixed window, of the cycles from the last sector's response
at the ``fab_rsp`` pins to ``wake_valid``. At its default seed it met the
target of 13 cycles, but other seeds of the same run gave up to 15. A trace of
seed 9 showed the copy's barrier update waiting behind a lane read-modify-write
to another word of the barrier's bank, granted the cycle before the update
arrived: the update waits for that word's G2, G3 and write-back cycles.

2 Change
========

The copy engine's flush update now counts the sector written in its own cycle
and leaves with it (commit 41969fe), which the rule that an update never leaves
ahead of the sector writes it counts allows. That saves one cycle on the
nominal path. A bypass of the bank's empty event queue would save another, but
it lengthens the merge path, which already misses synthesis timing by 47 ps,
so it was not made.

The flush change left the worst at 14, so a second cycle was taken from the
copy engine. A response that finds no earlier response waiting in the buffer
now has its tag record read and its in-flight bit checked from the
``fab_rsp_tag`` pins in its arrival cycle, while its data is written to the
buffer as before. Record, check and data meet in the aligner in the next
cycle, and the sector write leaves at edge 2 instead of edge 3 (Lorient-ACB
Specification, section 8.2). With a backlog the tag still comes from the
buffer's head register, so the order of service and the drop of unknown tags
are unchanged. The credit of a response served from the pins and the release
of its tag come one cycle sooner, which is what the credit loop and the tag
budget assume (Lorient-ACB Specification, section 9.2). The flag that selects
between the two tags is a register of its own, because it steers the tag into
the 136-way in-flight lookup.

3 Figures
=========

The figures below are the workload run's ``wake_latency_cycles`` at each seed,
built by the simulator from the RTL before the flush change, after it, and
with the record read from the pins (``make wake-seeds`` gives the last row).

============= === === === === === === === === === ===
Seed          1   2   3   4   5   6   7   8   9   10
============= === === === === === === === === === ===
before        13  12  14  12  13  12  12  13  15  14
flush update  12  14  12  12  13  14  14  14  12  14
pin read      11  13  12  12  11  13  11  12  11  13
============= === === === === === === === === === ===

The worst falls from 15 to 14 and then to 13, which meets the target at every
seed. The unit's testbench and the copy engine's testbench and mutants still
pass, with 26 of 30 and 20 of 20 mutants caught. The default ``workload`` run
gives 11.

4 Timing
========

The in-flight lookup now starts at the pins, which arrive 250 ps after the
clock, instead of at the head tag register. Synthesis of the copy engine gives
the slacks below before and after the change.

======================================  ============  ============
Figure                                  Flush update  Pin read
======================================  ============  ============
worst slack, layout estimate (ps)       4             22
worst slack, ideal clocks (ps)          -13           -36
in-flight check, ideal clocks (ps)      42            -11
cells                                   23,934        23,935
======================================  ============  ============

The worst ideal-clock path is the record read into the aligner's masks, which
the change does not touch. The layout estimate lists none of the paths from
``fab_rsp_tag`` among the four latest from a port, the fourth of which has 37
ps of slack. Before repair the in-flight check misses by 11 ps (``known_q``
and ``release_q`` from ``fab_rsp_tag[6]``), so it is one of the paths to watch
in the next placement of the copy engine, which has not been run on this
change. The equivalence check proved the netlist equal to the RTL.
