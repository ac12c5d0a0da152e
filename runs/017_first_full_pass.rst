====================
017 First full pass
====================

1 What was run
==============

Every level was built from synthesis to GDS with the flow of commit 3df21a8
(``make layouts``): scan flops swapped after the floorplan and stitched by
location after the first placement, the clock tree with the constraints read
again behind it, hold repaired at the fast corner, global and detailed
routing, the input port buffers put back after the last repair, fill and the
GDS merge; the partitions' views come from their routed databases, one corner
a session. Then ``signoff run`` ran whole at each level, both modes, and the
project's own checks ran on the routed netlists.

2 Layout
========

The figures below are those of the flow and of the project's own scripts on
the routed designs (``make check-routed-LEVEL``, ``make measure-vt-LEVEL``).

============== ========== ============ ========== =========== ===============
Level          cells      utilisation  SLVT       violations  routed
               (synth.)   (target)     (logic)    after route
============== ========== ============ ========== =========== ===============
bank group     28,681     54.04% (54)  15.4%      0           yes
copy engine    23,912     52.76% (52)  8.8%       0           yes
top            19,353     n/a          11.6%      140,378     no: 49 open
                                                              nets and shorts
============== ========== ============ ========== =========== ===============

Both partitions' scan chains are whole on the routed designs (bank group two
of 2,730 flops, copy engine two of 3,403), the top's two own chains hold 5,685
and 80 flops, and the shift simulation passed all 12 chains of the routed top
with the partitions' netlists (11,434 shift cycles, no mismatch). The
four-state reset simulation of the routed netlists passed: all seven control
outputs known from clock edge 3 and 0 in reset. The top's channels are at
most 11.904 um wide.

3 Sign-off
==========

The verdicts of the whole runs are listed below. Items not named passed or
had nothing to judge.

============== ========= ===========================================================
Level          verdict   items that failed or could not run
============== ========= ===========================================================
bank group     FAIL      slack: setup -49.2 ps, ``lane_req_warp[38]`` to a port
                         register (475 ends); output setup -15.8 ps, ``event_bank[4]``
                         (23 ends)
copy engine    FAIL      slack: output setup -38.0 ps, ``group_stall[4]`` to
                         ``group_kill[4]`` (32 ends); setup -14.7 ps,
                         ``fab_rsp_tag[3]`` to ``u_aligner.known_q`` (2 ends);
                         ir: VDD 0.562%, VSS 0.705% (at most 0.5%) beside the tag
                         files at the north end
top            FAIL      routing: 49 open nets and rule faults on every layer;
                         the timing, power and IR checks could not run, because
                         the parasitics of the unclosed layout are not readable
                         (STA-1670); structure: the reserved command bits listed as
                         unread are read at this level; crossings: the resets and
                         the register port had no entries
============== ========= ===========================================================

Excerpts::

    bank_group  FAIL  slack  setup/func/SS: -0.049157 ns (at least 0), lane_req_warp[38] to g_lane[6].u_port.req_warp[2]$_DFFE_PP_/D; 475 of 11544 endpoints miss
    copy_engine FAIL  ir     drop/VSS: 0.70543 % (at most 0.5), 4.94 mV at clkbuf_leaf_3_clk (46.386, 218.16)
    acb         FAIL  routing opens: 49 of 42765 signal nets open
    acb         ERROR slack  [ERROR STA-1670] .../parasitics/SS.spef line 2182358, syntax error

The top's crossing entries and the structure listing were mended in the
configuration after this run.

4 Flat timing and clocks
========================

Flat timing (``make flat-timing``) linked the three routed netlists, read each
partition's sign-off parasitics by instance, and the top's from the router's
own extraction with its connection faults allowed, because sign-off's was not
readable. The top's unclosed routes make its figures pessimistic.

====== ====== ============ ============ ===========
Mode   Corner setup WNS    setup TNS    hold WNS
====== ====== ============ ============ ===========
func   slow   -549.3       -395,821     -43.4
shift  slow   +145.2       0            -43.4
func   fast   +112.9       0            -47.6
shift  fast   +510.9       0            -47.6
====== ====== ============ ============ ===========

Of the 324 port-group rows of the partition budgets in func mode, 201 met,
75 were over outside the partition, 17 inside and 31 both. The worst setup
rows lie on the far lanes' path through group 1, and the worst hold rows on
the copy engine's command and fabric inputs.

``make measure-clocks`` shows that the top's tree does not yet balance the
partitions' insertion: the partitions' registers are clocked 95 to 126 ps
(slow corner) and 50 to 83 ps (fast) after the top's registers at their
ports.

======================  ========== ========== ========== ==========
Instance                pin (slow)  insertion  skew slow  skew fast
======================  ========== ========== ========== ==========
``u_bank_group_0``      236.4      286.2      120.7      58.2
``u_bank_group_1``      223.4      273.0      94.9       56.7
``u_bank_group_2``      217.3      286.1      101.6      49.6
``u_bank_group_3``      225.2      279.7      103.4      59.7
``u_copy_engine``       212.1      317.7      125.7      82.7
======================  ========== ========== ========== ==========

The tree builder balances a partition by the clock tree path of its timing
view, about 210 ps at the slow corner, while its registers sit 273 to 318 ps
behind its clock pin.

5 Not done
==========

The top's timing, power and IR were not judged. Nothing of this run was
tried against the fast-corner hold of the routed top.
