=============================================
031 Error-Bit ECO on the Signed-off Design
=============================================

1 The change
============

An update that leaves no pending arrivals but a negative byte count now
sets bit 62 of the barrier word, the error bit, instead of flipping the
phase (Lorient-ACB Specification, sections 4.5 and 5.9). The change was
reviewed against the requirements and the changed specification alone,
and its four findings are fixed in the specification (review E-1 to E-4).
It changes only each bank's updater (``acb_bg_updater``): the error bit is
bit 62 of the old word, it is set when the result has pending 0 and a
negative count, and it holds off the completion. No register is added and
the bank group's pins and the event encoding are unchanged.

The frozen RTL and bench stay as signed off. The updater's patch, the
reference model's patch and the new bench cases are in ``eco/``, and
``make eco-tree`` applies them to a copy under ``build/eco``. The message
model with the error bit passes ``make model`` (418,920 states), and was
seen to fail on each broken rule. The bench cases fail on the signed-off
updater (``make eco-cases-fail-unpatched``) and pass on the patched one.

2 The layout stage
==================

``make eco-layout`` synthesises the patched RTL with the project's
synthesis, finds the registers whose next-state logic changed (328
endpoints: each bank's write-back word, read data, credits and event
queue), brings their cones into the signed-off routed bank group (run 030),
sweeps the gates left dead, places the new cells with every other cell
locked, routes the changed nets incrementally, repairs and fills. The
database that it wrote in a fresh clone of commit e190aa6 on run 030's
closed build has the same DEF and netlist, byte for byte, as the one
signed off below.

==============================  ==================
Cells of the start              36,866
added                           105
removed                         23
resized                         0
moved                           0
touched                         128, 0.347% (at most 3%)
nets rerouted                   497
==============================  ==================

The share counts the placed standard cells, without fill, decap, taps and
macros, as sign-off's ``eco_touched_pct`` does. ``make
eco-touched-bad-input`` holds the same layout to 0.01% and fails.

3 Sign-off
==========

The ECO's two configurations include the same locked limits as the closed
design. The bank group's (``signoff/bank_group_eco.toml``) reads the patched
RTL and netlist for equivalence, freezes pins, pin order and outline against
the signed-off DEF, and holds the touched share to 3%. The top's
(``signoff/acb_eco.toml``) keeps the closed top's DEF, merges its GDS again
with the ECO'd bank group (``make eco-top-gds``), and times the four
placements with the ECO'd bank group's views (``make eco-abstract``). The
runs were made in a worktree on run 030's closed build and the ECO database
of section 2, with ``--record``.

.. code-block:: text

    SIGNOFF PASS bank_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acb_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run of the bank group's configuration without ``--record`` failed
``record`` alone, because the file had no row for the new configuration; it
was repeated with ``--record``. A first whole run of the top's configuration passed every check but
``levels``, which found no run of the bank group's own for the ECO'd GDS
under the configuration's default name; the configuration now names that
run's report (commit 6c2fc87), and the repeated run passed.

The top's DEF is the closed top's, byte for byte, so its configuration has
no ``[frozen]`` table: sign-off refuses one whose start is the final layout
itself. Flat timing over all levels with the ECO'd bank group's parasitics in
all four placements (``make flat-timing`` with the ECO's sign-off folders)
meets setup by 21.8 ps (SS) and hold by 16.4 ps (SS) and 7.0 ps (FF), in both
modes. The scan shift through the ECO'd bank group's netlist passes both
chains with 0 mismatches, and ``make eco-handoff`` built every level's views
after the ECO.

4 Before and after
==================

The figures before and after the ECO are listed below.

============================  ===================  ===================
Item                          Closed (run 030)     ECO (run 031)
============================  ===================  ===================
bank group cells touched      none                 128 (0.347%)
bank group setup (SS)         +4.2 ps              +4.5 ps
bank group hold               +16.8 ps             +17.4 ps
bank group drop VDD / VSS     0.349% / 0.262%      0.349% / 0.262%
bank group power              35.99 mW             36.00 mW
bank group mutants            93.3% / 100%         96.7% / 100%
top setup (SS)                +21.8 ps             +21.8 ps
top hold                      +5.1 ps              +5.1 ps
top drop VDD / VSS            1.53% / 1.91%        1.53% / 1.91%
flat setup / hold (FF)        +21.8 / +7.0 ps      +21.8 / +7.0 ps
DRC, LVS, routing             pass                 pass
bank group verdict            PASS                 PASS
top verdict                   PASS                 PASS
============================  ===================  ===================

The bank group's mutant draw on the patched RTL differs from the closed
one's, so its figure is not a comparison of the same mutants.

5 Not done
==========

* ``make eco-signoff`` is part of ``make signoff`` from commit e190aa6 on,
  but has not run whole from a clean clone; the figures above come from its
  steps run one by one on run 030's build.
* ``signoff run --release`` was not run on either database, so release
  1.0 is not made.
* The bank group's configuration freezes pins, pin order and outline. A
  stricter table (ports, clock tree and placement too, with the 23 swept
  gates excepted) passed in a trial and is not committed.
