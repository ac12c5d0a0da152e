==========================
018 Second full pass
==========================

1 Changes
=========

The sign-off reports of run 017 asked for the following, made in commit
b2173a2 and taken through the whole flow again (``make layouts``) and a whole
sign-off run at each level.

==============================================  ===============================================
Report of run 017                               Change
==============================================  ===============================================
copy engine, ``group_stall`` to ``group_kill``  the engine's share of the lane-kill path from
-38.0 ps (32 ends)                              175 to 215 ps, taken from the receiving group,
                                                whose kill path kept over 170 ps of slack
copy engine, ``fab_rsp_tag`` to the aligner     the response inputs arrive at 210 ps instead of
-14.7 ps                                        250; the strip needs 160
bank group, ``lane_req`` to the port            the group's share from 231 to 261 ps; the
registers -49.2 ps (475 ends)                   crossing requests' near group gives 30 ps
bank group, event outputs -15.8 ps              the group's share from 161 to 191 ps
copy engine, IR VSS 0.705%, VDD 0.562%          the macro grids' halo from 1.0 to 0.5 um, so the
                                                core straps reach the cells beside the macros
==============================================  ===============================================

2 Results
=========

The verdicts of the whole runs are listed below. Items not named passed or
had nothing to judge.

============== ======================================================================
Level          Items open or failed
============== ======================================================================
bank group     slack: setup -47.8 ps, ``lane_req_mask[57]`` to a port register (157
               ends, from 475); output setup -17.6 ps at ``lane_ret_data`` (32 ends);
               ir: VSS 0.510% at a clock buffer in the top row beside the SRAMs
copy engine    slack met in both modes and corners (setup +19.5 ps, hold +13.4 ps);
               ir: VDD 0.580% beside the tag files (VSS now passes)
top            routing, DRC and LVS: the route does not close (156,723 violations
               left by the router); the timing, power and IR checks cannot read the
               parasitics of the unclosed layout; levels: the partitions are not yet
               PASS; structure and crossings now pass, as do bench, coverage,
               mutants, gate-level simulation, equivalence and the RTL comparison
============== ======================================================================

Excerpts::

    bank_group  SIGNOFF FAIL (not signed off): 25 passed; failed: ir; open: slack
    bank_group  slack setup/func/SS: -0.04777 ns, lane_req_mask[57] to g_lane[7].u_port.req_valid; 157 of 11544 endpoints miss
    bank_group  ir    drop/VSS: 0.50957 % (at most 0.5), 3.57 mV at clkbuf_leaf_16_clk (66.798, 104.22)
    copy_engine SIGNOFF FAIL (not signed off): 25 passed; failed: slack; open: ir
    copy_engine ir    drop/VDD: 0.57971 % (at most 0.5), 4.06 mV at clkbuf_leaf_2_clk (30.078, 217.89)
    acb         SIGNOFF FAIL: drc, lvs, levels failed; routing, parasitics, timing, power and ir open
    acb         routing opens and rule faults on every layer; parasitics: STA-1670, SPEF not readable

The copy engine's slack item failed only on the two pending rows of run 017,
which nothing fails under any more; they were removed. Its utilisation after
routing rose from 52.76% to 53.28%, just above its window of 51 to 53%
(``make check-routed-copy_engine``). The bank group lies at 53.96%.

The shift simulation passed all 12 chains of the routed top, and the
four-state reset simulation all seven control outputs.

3 Flat timing and clocks
========================

As in run 017 the top's parasitics come from the router's own extraction
with its connection faults allowed.

====== ====== ============ ============ ===========
Mode   Corner setup WNS    setup TNS    hold WNS
====== ====== ============ ============ ===========
func   slow   -740.7       -385,603     -28.7
shift  slow   +153.6       0            -28.7
func   fast   +96.2        0            -35.7
shift  fast   +499.2       0            -35.7
====== ====== ============ ============ ===========

The partitions' registers are now clocked 61 to 102 ps (slow corner) and 30
to 65 ps (fast) after the top's registers at their ports, against 95 to 126
and 50 to 83 ps in run 017. The worst setup path still runs over the top's
unclosed routes.

4 Not done
==========

The top's route, and with it its timing, power and IR, stay open. The bank
group's two slack items and both partitions' IR items are listed in
``signoff/pending`` with their figures.
