=====================================
024 Bank Group Port Timing (F-3)
=====================================

1 Cause
=======

At commit 800e779 the bank group's own sign-off (``--only
parasitics,slack,clocks``, run 024a, a rebuild of that commit) failed setup at
the slow corner on 223 register ends and 83 output ends. Of the register ends,
218 were reached from a port and five were SRAM inputs. The worst lines of the
slack check are quoted below.

.. code-block:: text

    fail setup/func/SS: -0.033292 ns, lane_req_mask[52] to g_lane[6].u_port.req_mask[6]$_DFFE_PP_/D; 223 of 11544 endpoints miss
    fail output_setup/func/SS: -0.022106 ns, g_lane[4].u_port.stall$_DFF_P_/QN to lane_stall[4]; 83 of 1203 endpoints miss

Three causes were read from the paths.

* Port registers took enables and decodes from the pins: the mask all-ones
  decode, ``capture`` as the enable of about 100 flops in each lane port, the
  BAR_INIT word mux, ``sector_valid && sector_mask[b]`` over 512 sector flops
  and ``push_valid`` over the update queue's entries.
* The tree was built from RVT buffers over 8 levels, with a mean arrival of
  289 ps at SS. A port path is launched at the reference register's late clock
  and captured at the port register's early one, 41 ps apart on the worst
  input path (310.7 against 270.0 ps).
* The tree builder gave the eight bank SRAMs a tree of their own, which
  reached them at 161 to 186 ps while the registers were clocked at about
  310 ps. Paths into the SRAMs lost that time (``lane_kill`` to ``we_in``
  -17.1 ps, ``req_valid`` to ``addr_in`` -14.3 ps), while the reads kept over
  500 ps of slack.

2 Changes
=========

Each change is listed below with its commit.

=========  ==========================================================================
Commit     Change
=========  ==========================================================================
7820337    Sector words load in every cycle. A bank reads its word only in the cycle
           after a write for it.
22de87d    The first free entry of the update queue takes the pins in every cycle,
           and ``push_valid`` only marks it taken.
7791d35    The lane port register holds the raw op, mask and data and loads whenever
           it is not holding. The decode and the BAR_INIT word follow the register,
           and a store with no byte selected is dropped behind it (``empty_q``).
82edf8f    The tree is built from SLVT buffers.
aca9eb6    The bank SRAMs are clocked from copies of their nearest ungated leaf
           buffers instead of a tree of their own.
e091034    The repair keeps 20 ps of setup margin.
=========  ==========================================================================

Every use of the lane port's contents is qualified by ``req_valid``, and a
held request keeps its register, so the ports behave as before in every cycle.
The bench, coverage and mutant checks were run on the new RTL (section 4).

3 Trials
========

Each trial was built from synthesis to GDS and judged by sign-off's
``--only parasitics,slack``. The worst slack at SS is listed below.

=====  ===============================================  =========  =========  =================================================
Trial  Content                                          Setup ps   Output     Worst path
                                                                   setup ps
=====  ===============================================  =========  =========  =================================================
024a   commit 800e779                                   -33.3      -22.1      ``lane_req_mask`` to ``req_mask``
t1     RTL changes, mask test in the valid flop         -54.1      -41.3      ``lane_req_mask`` to ``req_valid``
t2     RTL with ``empty_q``, SLVT tree, SRAM clocks     -9.0       -19.6      ``lane_req_mask`` to ``empty_q``;
                                                                              ``data_q`` to ``lane_ret_data``
t3     t2 with 20 ps of setup margin in the repair      +1.4       -20.7      ``data_q`` to ``lane_ret_data``
t4     t3 with the output registers moved to 2 um       n/a        n/a        routed with 30 violations left
       from their pins after global placement
t5     t4 at 8 um, registers alone                      n/a        n/a        global route over capacity at the
                                                                              east edge (177% at 185.8, 66.1 um)
=====  ===============================================  =========  =========  =================================================

Trials t4 and t5 were not kept. The layout of this run is that of t3, rebuilt
(run 024).

4 Results
=========

Run 024 is the t3 layout rebuilt from commit e091034's flow, judged by
sign-off's ``--only parasitics,slack,clocks,electrical``. The worst slack of
each check in each mode and corner is listed below against run 024a, in ps,
with the count of failing ends.

==========  ==================  ==================  ===========  ===========
Mode and    Setup               Output setup        Hold         Output hold
corner      024a / 024          024a / 024          024a / 024   024a / 023
==========  ==================  ==================  ===========  ===========
func SS     -33.3 (223) / +1.4  -22.1 (83) / -20.7  26.9 / 38.3  82.0 / 65.2
                                (43)
func TT     45.8 / 77.5         20.7 / 26.9         26.0 / 27.8  55.4 / 43.2
func FF     83.1 / 106.1        37.9 / 41.8         18.0 / 16.1  38.7 / 29.6
shift SS    125.4 / 96.5        6751 / 6724         26.9 / 38.3  82.0 / 65.2
shift TT    313.8 / 301.0       6825 / 6807         26.0 / 27.8  55.4 / 43.2
shift FF    415.8 / 409.1       6868 / 6854         18.0 / 16.1  38.7 / 29.6
==========  ==================  ==================  ===========  ===========

The failing output ends of run 024 at SS are listed below by group.

==========================================  =====  ==========
Start to end                                Ends   Worst ps
==========================================  =====  ==========
``data_q`` to ``lane_ret_data``             24     -20.7
``stall`` to ``lane_stall``                 6      -12.6
``event_merge`` registers to ``event_*``    3      -11.8
``far_req_in`` to ``far_req_out``           10     -9.2
==========================================  =====  ==========

The worst output path has no logic. The return register's output drives a
large inverter at the pin directly, and its clock to output takes 137 ps of
the 162 ps that the budget leaves::

    181.5  u_return_xbar.g_port[7].data_q[46]$_DFF_P_/CLK
    318.3  u_return_xbar.g_port[7].data_q[46]$_DFF_P_/QN  (12.7 fF)
    338.7  rebuffer3300/Y (CKINVDCx20_ASAP7_75t_L)
    363.9  lane_ret_data[494], required 343.2, slack -20.7

The tree of run 024 has 6 levels and 166.6 to 179.3 ps of latency at SS in
the flow's estimate. The launch at the reference register's late clock and
the capture at a port register's early one now lie 26 ps apart, against
41 ps in run 024a. The SRAMs are clocked at 135 to 202 ps (SS, late), and
``lane_kill`` to ``we_in`` passes with +11.1 ps.

The clocks check passes in both modes: the mean arrival at the registers is
168.8 ps at SS (288.7 in run 024a), the port registers lie within 11.6 ps of
it (at most 44.4), and the worst clock slew at TT is 37.1 ps (at most 60).
The electrical check passes at every corner, the worst slew being 139 ps at
``far_req_out_data[208]`` (at most 200). The slack check fails as a whole,
on the open output setup and on the pending row of section 5.

The other figures of run 024 are listed below.

==========================================  ============  =================================
Figure                                      Run 024       Source
==========================================  ============  =================================
Utilisation after routing                   53.45%        ``make check-routed-bank_group``
SLVT share of the routed cells              13.6%         ``make measure-vt-bank_group``
Cells after synthesis                       28,050        the synthesis log
Bench, 15 runs                              pass          sign-off ``bench``
Coverage                                    pass          sign-off ``coverage``
Mutants, all and control                    86.7%, 100%   sign-off ``mutants``
Bench of the top, 16 runs                   pass          sign-off ``bench`` of ``acb``
Equivalence of the synthesised netlist      equivalent    ``make eq-bank_group``
==========================================  ============  =================================

Four mutants survive (26 of 30 caught, the bar being 26), all in code that
run 024 did not change: ``completion_second`` in the event merge,
``update_ok``, ``sector_to_word`` and ``port_write`` in the bank. At commit
800e779 the score was 90.0%. No test was added for them in this run.

5 Open
======

* Output setup at SS misses by up to 20.7 ps on 43 ends. Moving the output
  registers next to their pins after global placement (t4, t5) did not
  route. The pending row for output setup stays.
* Register setup passes, so sign-off fails the pending row
  ``bank_group:slack:setup/func/SS`` as one to remove. Run 024 did not
  change ``signoff/`` and left the row in place.
* The mean clock arrival fell from 289 to about 175 ps at SS. The top is
  balanced to the partitions' insertion, so it must be rebuilt on the bank
  group's new views. The views were written (``make abstract-bank_group``),
  but the top was not rebuilt on them, and the top's figures in the README
  are from the layouts before run 024.
* Gate-level simulation, the whole sign-off and ``--record`` were not run.
