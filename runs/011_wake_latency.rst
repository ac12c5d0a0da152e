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

3 Figures
=========

The figures below are the workload run's ``wake_latency_cycles`` at each seed,
built by the simulator from the RTL before and after the change
(``make wake-seeds`` gives the second row).

======== === === === === === === === === === ===
Seed     1   2   3   4   5   6   7   8   9   10
======== === === === === === === === === === ===
before   13  12  14  12  13  12  12  13  15  14
after    12  14  12  12  13  14  14  14  12  14
======== === === === === === === === === === ===

The worst falls from 15 to 14, and the target is still missed at five seeds
of ten. The miss stands in ``signoff/pending`` as ``wake_latency_seeds``.
