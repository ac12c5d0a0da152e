===========================
Lorient-ACB Error-Bit ECO
===========================

1 Design
========

The error-bit ECO makes bit 62 of a barrier word an error bit, which an update
sets when it leaves pending 0 and a negative byte count, and which holds the
phase until software clears it (Lorient-ACB Specification, sections 4.5 and
5.9). It changes the bank group's barrier updater alone, with the partition's
outline and pins unchanged. The signed-off RTL, testbench and scripts stay as
they are, so the ECO is kept as patches that are applied to a copy of the
sources.

2 Files
=======

The ECO consists of the files below.

=====================================  =========================================================
File                                   Contents
=====================================  =========================================================
``eco/updater.patch``                  the error bit in ``rtl/acb_bg_updater.sv``
``eco/model.patch``                    the error bit in the reference model, ``tb/acb_model.sv``
``eco/bench.patch``                    the error-bit cases, added to the ``barriers`` run of
                                       ``tb/acb_tb.sv``
``eco/eco_designs.py``                 the design descriptions of the copy
``eco/eco.mk``                         the make targets below
``signoff/bank_group_eco.toml``        sign-off of the bank group after the ECO
``signoff/acb_eco.toml``               sign-off of the top after the ECO
=====================================  =========================================================

3 Targets
=========

``make eco-tree`` copies ``rtl/`` and ``tb/`` to ``build/eco``, applies the
three patches there and writes ``build/eco/design.json`` and
``build/eco/designs/bank_group.json``, whose RTL and bench paths point into the
copy. A patch that does not apply, or applies only at an offset, fails the
target. The copy's sources are then judged by the sign-off command:

.. code-block:: sh

   make eco-tree
   signoff run signoff/bank_group_eco.toml --only lock,design,bench
   signoff run signoff/acb_eco.toml --only lock,design,bench

``make eco-cases-fail-unpatched`` builds the same copy with the bench and model
patches alone in ``build/eco_unpatched_rtl``, runs the bank group's bench on
it, and passes only when the ``barriers`` run fails there. CI runs all of
these after the function checks of the signed-off design.

4 Bench cases
=============

The cases run in every group, from several lanes, at the end of the
``barriers`` run. Each is listed below with the rule that it covers.

===========================  ====================================================================
Case                         Rule
===========================  ====================================================================
``error_free``               a negative count with arrivals pending is no error, and the
                             completion after it flips the phase and wakes the warp as before
``error_by_last_arrival``    the last arrival meets a negative count. A later update to count 0
                             neither completes nor wakes, and a store of byte 7 that clears the
                             bit, then an update of 0 bytes, completes the phase and wakes
``error_by_late_arrival``    with pending 0, an arrival takes the count below 0. ``BAR_INIT``
                             clears the bit, and the next completion wakes the warp
``error_at_limit``           a barrier of expected 0 saturates at the negative limit, keeps the
                             bit back at count 0, and completes again after ``BAR_INIT``
``error_by_store``           a store that sets bit 62 holds the phase like an update would
``error_then_next``          a ``LOAD``, an arrival, a ``BAR_WAIT`` on each parity or a
                             ``BAR_EXPECT_TX`` in the cycle after the bit is set
``error_by_fold``            a copy update takes the count below 0 with pending 0, or brings an
                             errored word to count 0, without completing it
``fold_completes``           a copy update completes the phase and wakes the warp as before
===========================  ====================================================================

5 Physical ECO
==============

The layout part of both configurations names what the physical ECO step
writes. Its inputs and bounds are listed below.

=========================================  ==================================================================
Item                                       Value
=========================================  ==================================================================
Patched RTL                                ``build/eco/rtl``, file list in ``build/eco/designs/bank_group.json``
Changed module                             ``acb_bg_updater``, at ``g_bank[0..7].u_bank.u_updater`` in each group
Registers whose next state changes         ``g_bank[b].u_bank.wb_data`` and ``read_data`` (through forwarding),
                                           ``credits`` and the entries of ``u_event_queue``. No register is
                                           added or removed
Synthesised netlist                        ``build/eco/bank_group/synth/bank_group.v``
Layout of the bank group                   ``build/eco/bank_group/final/bank_group.def`` and ``.gds``, and its
                                           views under ``build/eco/bank_group/abstract``
Top's GDS, merged with the new group       ``build/eco/acb/final/acb.gds``
Frozen against                             the signed-off DEF of each level: pins, pin order and outline
Touched instances                          at most 3% of the bank group's placed cells (goal
                                           ``eco_touched_pct``)
=========================================  ==================================================================

The synthesised netlist is written by ``make synth-bank_group`` with
``TOOLS_BUILD=build/eco`` and the copy's sources as ``RTL_bank_group``. A new
synthesis is not matched cell by cell to the signed-off netlist, so the
changed updaters' cones should be taken into the signed-off database
incrementally to stay within the bound.
