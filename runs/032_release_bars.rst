=============================================
032 Release Bars on Every Level (Partial)
=============================================

1 What was run
==============

One ``make signoff`` from a fresh clone of commit 4843283 into an empty
build folder, on this machine, started at 15:51. From that commit the
target runs every level of both databases (the closed design and its
error-bit ECO) under the sign-off command's release bars (``--release``):
an open item fails the level, and the ``record`` check holds each level's
main figures within the specification's 2% of ``runs/signoff.csv`` (the
figures that runs 030 and 031 recorded). The command refuses ``--record``
and ``--release`` in one run, which ended this run's first start at commit
6e27bae with SIGNOFF ERROR at every level; the target now passes the
release bars alone.

The run was stopped at the session's landing time, while the two top runs
(the closed top and the top over the ECO'd bank group, started together
at 16:39) were still going. So the tops' release verdicts, the own checks
after them and the hand-off views of this run are not known; the run is
not the whole ``make signoff`` that issues 14 and 15 ask for, and release
1.0 is not made.

2 Verdicts
==========

The verdict line of each level's run that ended is listed below
(``build/signoff_LEVEL.log``).

.. code-block:: text

    SIGNOFF PASS bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copy_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bank_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run to the end: ``acb`` and ``acb_eco`` (stopped), then the own
checks of the closed design and of the ECO, and ``make handoff`` and
``make eco-handoff``.

3 Figures
=========

Each ended level passed ``record`` (bank group 21 of 21 items, copy
engine 20 of 20, ECO'd bank group 22 of 22), so the layouts rebuilt from
this commit give run 030's and run 031's figures within 2%. The main
figures, from each level's ``report.json``, are listed below.

======================  ==================  ==================  ==================
Figure                  Bank group          Copy engine         Bank group (ECO)
======================  ==================  ==================  ==================
setup (SS)              +4.2 ps             +12.5 ps            +4.5 ps
hold                    +16.8 ps            +13.2 ps            +17.4 ps
drop (worst rail)       0.349%              0.242%              0.349%
power (TT, workload)    35.99 mW            25.75 mW            36.00 mW
mutants (all/control)   96.7% / 100%        96.7% / 100%        96.7% / 100%
wire                    513.8 mm            748.4 mm            515.5 mm
cells at synthesis      28,074              32,700              28,055
ECO cells touched       -                   -                   0.346%
======================  ==================  ==================  ==================

The bank group's mutant score rose from run 030's 93.3% to 96.7% with
the two bench cases added after that run. The copy engine's survivor 7
(``rtl/acb_ce_setup.sv`` line 241) is still reported, as
``signoff/pending`` lists.

4 Timing of the run
===================

The partitions' layouts took 3 minutes from the clone; the bank group's
run (``-j 4``) took 30 minutes, the copy engine's (``-j 5``) 45, and the
ECO's layout stage and the ECO'd bank group's run (``-j 4``) had ended by
16:39, beside the partitions' runs, so the overlap of commit
4843283 saved the ECO's whole bank group stage from the critical path.
