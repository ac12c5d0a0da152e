===========================================
020 Wait Entries in the Engine, Top Routed
===========================================

1 Change
========

Run 019 left the top's strip under the copy engine over capacity, about 370
of the 580 nets across its middle being the wait table's (review F-1). The
table's entries, its event stage and the wake register now sit in the copy
engine (commit 53ee273), where the four groups' events arrive at its side
edges. Each group's events enter on the edge that faces it, level with the
group's event pins; the wake leaves at the west corner of the south edge.

With the whole table in the engine, sign-off's slack check on the engine
(engine 17.28 um wider, run 020b) found the wait hold short:

.. code-block:: text

    fail output_setup/func/SS: -0.16755 ns, wait_warp[4] to wait_hold[0]; 20 of 4920 endpoints miss
    fail setup/func/SS: -0.088238 ns, fab_rsp_tag[6] to u_aligner.known_q$_DFF_P_/D; 127 of 17313 endpoints miss

A held wait leaves the lane queue, crosses the strip to the engine's south
edge, is decided against the pending bits and returns to every lane in the
same cycle. The engine's 201 ps between its pins held a port buffer, the
warp decode of 48 pending bits and the lane order, about 370 ps as placed.
The order of the lanes' first waits (pending bits, winner, holds, store
register) therefore stays in the top as ``acb_top_wait_order`` (commit
d5d9677), beside the lanes; the engine returns the events as it applies
them and takes the winning wait's word. The bench passes all 12 runs with
the same figures after each step.

2 Engine width
==============

The proposal sized the engine at 19.44 um wider on the netlist area and the
engine's past growth. The routed utilisation (``make
check-routed-copy_engine``) then set the width.

====== =============================== ========= ============ ==========
Run    Engine                          width um  utilisation  window
====== =============================== ========= ============ ==========
020a   whole table                     84.456    50.27%       51 to 53%
020b   whole table                     82.296    51.52%       51 to 53%
020c   entries only                    82.296    50.62%       51 to 53%
020    entries only                    80.136    52.66%       51 to 53%
====== =============================== ========= ============ ==========

The engine is 15.12 um wider than in run 019, seven steps of 2.16 um, and
the die is 494.856 um wide (2.12 to 1). The engine routes clean in each run.
At 80.136 um sign-off's slack check passes on it at every corner (setup
+19.0 ps, hold +12.0 ps), and the aligner path above was gone, because the
placement no longer served the wait hold.

3 The top's route
=================

The top was placed on the partitions' views and judged at global route.
The share is the part of the die above 100% of what detailed routing can
fill.

====== ============================================ ======= ========== ============ ===========
Run    Change                                       above   wire um    WNS after    detailed
                                                    100%               tree, ps     route
====== ============================================ ======= ========== ============ ===========
019    run 019 (table in the top)                   4.9%    884,542    -82.0        66,070 left
020b   whole table in the engine                    0.1%    547,418    -21.3        not run
020d   entries in the engine, order in the top      0.3%    612,511    -43.1        230 left
020e   020d with the repair after global routing    n/a     n/a        n/a          stopped
020    020d with a 1 um halo for the channel straps 0.8%    607,887    +8.9         0
====== ============================================ ======= ========== ============ ===========

The strip is no longer the limit. Detailed routing of 020d ran to its end
(the limit of two iterations kept since run 016 was lifted) and stalled at
170 to 270 faults. Every one lay on the two edges of the west channel
(x = 196.2 um, the west groups' inner edge, and x = 207.2 um, the copy
engine's west edge): metal spacing and end-of-line faults on M6 against VSS,
and shorts on M4. The channel's M6 straps ran to 0.1 um of both edges::

    WEST VSS M6 196.232 173.664 207.256 173.952
    EAST VSS M6 290.568 173.664 295.008 173.952

so their ends stood among the edge pins' wires, while the east channel's
stopped at its M5 straps. A halo of 1 um on the partitions' grid (commit
bd951f6) keeps them off, and detailed routing of run 020 ended with no
violation. The global-route share rose from 0.3% to 0.8%, with its peak
moved into the strip under the engine, but every edge over its adjusted
capacity still has free tracks, and detailed routing cleared them.

The repair after global routing (020e) was tried once the route closed. It
ran for seven minutes and inserted 101,324 buffers in 79,724 nets, among
them on the tie cells of the groups' straps, and left the route 13 million
tracks over; it stays off.

4 Sign-off
==========

``make signoff`` ran whole from a clean clone of commit 951a618 into an
empty build folder. The pending rows were updated at commit f1240d2 before
the top's run began, after a partial run on the same database showed which
of run 019's rows no longer applied; the layouts are those of 951a618. The
three layouts came out bit for bit equal to those built step by step in
this checkout (the DEF files' SHA-256 match).

The partitions' verdicts are listed below (``build/signoff_LEVEL.log`` of
the clean run).

============== ============================ ==========================================
Level          verdict                      open or failed
============== ============================ ==========================================
bank group     OPEN, 26 passed              slack: setup -39.7 ps (421 ends), output
                                            setup -38.2 ps (95 ends)
copy engine    FAIL, 25 passed              gatesim (one random start), sdc (budgets
                                            missing from its configuration)
top            FAIL, 24 passed              gatesim (startup assertion), ir (2.52% and
                                            2.44% against 2.0%); open: slack (setup
                                            -12.9 ps, the group view's period -21.2 ps),
                                            electrical (slew at 9 pins), levels
============== ============================ ==========================================

.. code-block:: text

    bank_group  drop/VDD 0.30614 % (at most 0.5), 2.14 mV at clkbuf_leaf_8_clk (114.102, 103.95)
    bank_group  drop/VSS 0.26629 % (at most 0.5), 1.86 mV at clkbuf_2_0__f_clk (75.87, 64.8)
    copy_engine drop/VDD 0.31529 % (at most 0.5), 2.21 mV at u_tag_table.u_tag_sram.u_macro_high
    copy_engine drop/VSS 0.29571 % (at most 0.5), 2.07 mV at u_tag_table.u_tag_sram.u_macro_low
    copy_engine fail final/test=workload: fails from seed2: %Error: acb_top_wait_order.sv:140:
                Assertion failed in acb_tb.dut.u_wait_order.a_event_pending
    copy_engine fail input_delay/func: event_bank[0], ... and 157 more: no [[timing.port]] gives input_ns

The top routes clean, and its routing, DRC and LVS checks pass for the
first time. Its static drop, read for the first time too, is over the top's
share (review F-8). The whole target ran in 163 minutes; every own check in
it passed (scan shift through all 12 chains with 0 mismatches, the
four-state reset simulation, flat timing, clock measurement, SLVT share and
the routed checks), and it failed at the end because no level's verdict is
PASS. Flat timing with every level's sign-off parasitics gave:

.. code-block:: text

    FLAT func_slow setup_wns_ps -12.8 setup_tns_ps -84.5 hold_wns_ps 25.9 hold_tns_ps 0.0
    FLAT func_fast setup_wns_ps 227.4 setup_tns_ps 0.0 hold_wns_ps -1.5 hold_tns_ps -8.3

The copy engine's two failures were in the project's files, not in its
layout. Its configuration had no budgets for the ports that the change
added, and the wait order's assertion fired in the first cycles of one
random start, before the real reset (section 5). Every other check of the
engine passed, slack included (setup +19.0 ps, hold +12.0 ps).

5 After the run
===============

Partial sign-off runs on the same checkout then judged three changes; no
whole run was made of them.

* Every partition output is bounded to 200 ps of slew (commit 88d1b9a). A
  partial run of the top on run 020's layout had failed slew at nine pins
  (worst 449 ps against 320 at ``update_bytes[8]``): the copy engine's
  driver for that pin stood far from it, and the engine's own check of 4 fF
  did not see the channel and the neighbour's pin. With the bound the
  engine's worst output in its view is 124 ps at the least load, and the
  top's slew check passes (runs 021 and 022).
* The wait order stores the winning word through a register in each lane
  (commit d1e2c09). Run 021's top missed setup by 54.4 ps from a lane's send
  slot to the store register, because lane 7's winner depends on lane 0's
  first wait across the die and the word was then muxed in the same cycle.
  The path is gone in run 022.
* The wait table's assertions start after four cycles of held reset (commit
  d1e2c09). Gate-level simulation then passes from every start in both
  partitions (run 022).

================================ =============== =============== ===============
Figure                           run 020         run 021         run 022
================================ =============== =============== ===============
bank group setup, SS             -39.7 ps        -33.3 ps        (as 021)
bank group output setup, SS      -38.2 ps        -22.1 ps        (as 021)
copy engine setup / hold         +19.0 / +12.0   +19.6 / +16.3   (as 021)
top setup, SS                    -12.9 ps        -54.4 ps        -36.3 ps
top hold, FF                     met             -7.6 ps         -5.3 ps
top slew                         9 pins over     1 pin over      pass
top's global route above 100%    0.8%            0.5%            0.2%
================================ =============== =============== ===============

The top's figures of run 020 come from a partial run on the layout that the
clean run rebuilt bit for bit. Flat timing across all levels on run 022,
with each level's sign-off parasitics (``make flat-timing measure-clocks``
with the partial runs' folders):

.. code-block:: text

    FLAT func_slow setup_wns_ps -24.1 setup_tns_ps -395.9 hold_wns_ps -2.0 hold_tns_ps -3.6
    FLAT func_fast setup_wns_ps 243.1 setup_tns_ps 0.0 hold_wns_ps -5.5 hold_tns_ps -41.9
    FLAT func_slow mean_clock_arrival_ps top=489.4 u_bank_group_0=467.9 u_bank_group_1=480.0
         u_bank_group_2=466.9 u_bank_group_3=467.3 u_copy_engine=454.3

against -267.3 ps of setup and -16.4 ps of hold in run 019, over the
router's extraction of the unclosed top. The worst flat path runs from a
lane's send slot in the top to the far group's port register (-13.5 ps at
``u_bank_group_0``'s crossing set), the path that the bank group's setup
also misses on its own.

On the layouts of runs 021 and 022 the partitions' whole sign-off was then
run again (run 022, without ``--record``). The bank group is OPEN on slack
alone (27 passed; setup -33.3 ps, output setup -22.1 ps). The copy engine
passed 27 checks and failed only ``record``, which compares its figures with
those recorded in ``runs/signoff.csv`` from run 020:

.. code-block:: text

    FAIL  record       19 of 20 items passed
            fail wire_length_um: 7.5424e+05, recorded as 7.3085e+05 (within 1.46e+04)
    SIGNOFF FAIL copy_engine (not signed off): 27 passed; failed: record

The slew bound's drivers added 3.2% of wire. A run with ``--record`` at this
commit, which would record the new figures, was not made.

6 Not checked
=============

The top's DRC, LVS, IR drop and power were judged in run 020 only, not on
the layout of run 022, and ``runs/signoff.csv`` holds run 020's figures. The bank group's useful-skew trials (runs 020s1 and
020s2) were not kept and are not in any layout here.
