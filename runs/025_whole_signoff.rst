=============================================
025 Whole Sign-off of Every Level (Run 024)
=============================================

1 What was run
==============

The layouts are those of runs 023 and 024: the copy engine with its south
pins in the top's order, the bank group of run 024, and the top rebuilt on
the views of both, with the grid of run 023g and 15 ps of setup margin in
its repair (the flow of commit e091034). Each level's sign-off ran whole with
``--record`` (``signoff run signoff/LEVEL.toml -j N --record``), the
partitions first, and then the project's own checks of ``make signoff`` on
the routed netlists and sign-off's parasitics. The layouts were not built
again by ``make signoff`` from a clean clone for this run.

2 Verdicts
==========

The verdict of each level is listed below (``build/signoff_LEVEL.log``).

============== ============================ ==============================================
Level          Verdict                      Open or failed
============== ============================ ==============================================
copy engine    PASS, 27 passed              none
bank group     OPEN, 26 passed              slack: output setup -20.7 ps (43 ends)
top            FAIL, 25 passed              electrical: slew at 2 pins; slack: a pending
                                            row with nothing under it; open: ir (a tool
                                            case), levels
============== ============================ ==============================================

.. code-block:: text

    SIGNOFF PASS copy_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN bank_group (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL acb (not signed off): 25 passed; failed: slack, electrical; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the partitions are listed below.

============== ========== ======== ========= ========= ============ ==========
Level          setup ps   hold ps  IR VDD %  util %    wire um      mutants
============== ========== ======== ========= ========= ============ ==========
copy engine    +15.8      +14.2    0.315     52.42     759,341      96.7%
bank group     -20.7      +16.1    0.298     53.31     512,131      90.0%
============== ========== ======== ========= ========= ============ ==========

The bank group's registers meet setup at every corner, and its miss is at
outputs alone. Its power at the typical corner is 59.9 mW, against the
59.1 mW of the earlier layout that the top's configuration names.

3 Own checks
============

Each check of ``make signoff`` ran on the routed netlists of this run.

======================================= ==============================================================
Check                                   Result
======================================= ==============================================================
flat timing, slow corner                setup +10.7 ps, hold +5.0 ps (func); setup +158.3 ps (shift)
flat timing, fast corner                setup +242.6 ps, hold +0.1 ps (func and shift)
clock arrival at SS (mean, ps)          top 390.1, groups 372.1 to 386.3, copy engine 368.4
``make ir-spread``                      0.79% (VDD), 0.73% (VSS) against 2.0%
scan shift                              every chain of all three levels, 0 mismatches
four-state reset of the top             7 control outputs known from reset on
SLVT share                              bank group 13.6%, copy engine 7.4%, top 16.1%
routed floorplan checks                 0 misses at every level; utilisation 53.45% and 52.48%
======================================= ==============================================================

Flat timing meets at every corner and mode, so the bank group's output
misses come from how the period is split between the bank group and the top
at its outputs, not from a path of the whole unit that misses.

4 The top
=========

The top meets setup (+14.8 ps) and hold (+0.02 ps) at sign-off, and its
clocks, routing, DRC, LVS and gate-level simulation pass, the DRC with the
new M8 and M9 straps. Its
slew check fails at two pins by 5 and 4 ps, the input of a winning-word
register in the wait order and a far request into the copy engine, which the flow's
repair left and no ECO stage on the routed top yet mends. Its slack check
fails only on the pending row for the bank group's period, which the new
bank group no longer needs; the row is removed. Sign-off reads its drop at
2.50% (VDD) and 3.14% (VSS), for the reason that review F-8 gives, and
``make ir-spread`` stands in. Its levels check found no partition run that
had judged the partitions' GDS inside the top's: the top's GDS was merged in
another build folder from copies of those files, whose headers carry their
own write times. With the pending rows as committed after the run (the
period row removed, the slew pins listed), its verdict would be OPEN.

The top's mutant check passes, with three survivors: 10 (argued in the
test plan), and 3 and 100 in the bank group's new lane port and update
queue, which no case answers yet.
