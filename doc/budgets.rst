=================================
Lorient-ACB Partition Budgets
=================================

1 Design
========

Every path that crosses a partition boundary runs from one register to the next
within one cycle of ``clk``. The top registers each port of the unit in the 12
um strip along the south edge. Every partition input meets a register near its
pin and every partition output leaves one. The exceptions are ``lane_kill``,
which feeds the bank group's G1 logic directly, the OR in the copy engine that
turns every group's ``lane_stall`` into ``lane_kill`` (both section 4.3), and
the copy engine's crossing-lane feedthrough, which is combinational in both
directions. The usable cycle is 888 - 27 = 861 ps.

A budget is the share of the cycle that lies outside a partition, counted from
the mean clock arrival at the registers. The top's clock tree is balanced to
the partitions' insertion delay, so every level sees the same mean arrival
(Lorient-ACB Specification, section 11). A budget is written as the input
delay of an input and the output delay of an output, in the partition's own
constraints. Each figure below is the worst of the four bank-group placements,
so one set holds for groups 0 to 3 alike.

2 Planning figures
==================

The figures used to split each path are listed below. All are at the slow
corner (SS, 0.63 V, 100 C) with the 5% late derate. The SRAM figures rest on
the typical-only views with their 10% derate and are estimates.

=========================  =================  ===============================================
Item                       Value              Basis
=========================  =================  ===============================================
Buffered wire, M4 and M5   60 ps per 100 um   58.1 ps, LVT ``BUFx6f`` every 120 um
Buffered wire, M6 and M7   45 ps per 100 um   44.9 ps, LVT ``BUFx6f`` every 160 um
Register clock to output   100 ps             ``SDFHx1`` LVT, 71 ps into 3 fF, plus the
                                              inverter behind ``QN`` and a larger load
Register setup             45 ps              ``SDFHx1`` LVT, 33 ps
SRAM setup                 50 ps              ``fakeram_256x64``
Channel crossing           25 ps              12 um channel and up to 28 um of pin offset
Clock uncertainty          27 ps              setup, specification
=========================  =================  ===============================================

The wire figures are printed by ``scripts/repeater_delay.py``, which times
chains of 12 and 22 repeaters joined by distributed RC wire in the static
timer, with the platform's layer RC. The difference between the two chains
gives the delay of one stage, so the ends of the chain do not count.

3 Distances
===========

Lane pins lie in the strip under their own side of the die, lanes 0 to 3 at
the west and lanes 4 to 7 at the east. Horizontal top wiring runs only in the
strip and the horizontal channels, because the copy engine fills the full
height of the die. Vertical top wiring uses the vertical channels and M7 over
the partitions. Pins on facing edges stand at matching heights. The longest
route of each interface is listed below, in any of the four placements.

=======================================  ======================================  ========  ========
Route                                    Path                                    Length    Wire
=======================================  ======================================  ========  ========
strip register to a near group pin       up to 50 um along the strip, 118.5 um   170 um    83 ps
                                         up on M7 to group 1 or 3
strip register to the near group's       up to 12 um up, or 118.5 um up on M7    130 um    70 ps
``far_req_in`` pin (crossing lane)       to group 1 or 3
near group, ``far_req_in`` to            up to 194 um along the group and 80 um  274 um    164 ps
``far_req_out``                          up to its inner edge, on M4 to M6
copy engine, crossing pin to             63 um straight across                   63 um     38 ps
group-facing pin
copy engine or group pin across a        12 um channel, 28 um offset             40 um     24 ps
channel
``lane_stall`` pin of group 3 to the     half of 103 um across and 117 um in     110 um    50 ps
OR of a lane in the copy engine          height, through the engine on M6
the OR to ``lane_kill`` of group 0       the same, mirrored                      110 um    50 ps
the OR to the engine's ``lane_kill``     60 um down the engine on M6 and 196 um  256 um    145 ps
pin and the lane queue in the strip      along the strip on M4 or M5
strip register to a copy-engine          across the strip to the south edge or   100 um    60 ps
command or fabric pin                    low on a side edge
register block to the copy engine's      west channel and strip                  300 um    180 ps
control pins
reset register at the west edge to the   across the die                          452 um    271 ps
farthest partition
=======================================  ======================================  ========  ========

A crossing lane has its own pair of copy-engine pins for each far group, at
that group's height, so it crosses the engine straight. It reaches them
through the near group on its side: it enters the near group's south edge
above the lane's pins and leaves the group's inner edge on the track next to
the group's own ports 4 to 7, facing the copy engine's pins. The top's
vertical channels then carry no crossing lane, which they could not hold
(run 013).

4 Budgets
=========

4.1 Bank group
--------------

The bank group's budgets are listed below. The share inside is what the
group keeps of the 861 ps, and the share outside is what its neighbours use.

=================================  =========  ========  ======================================================
Pins                               Delay      Inside    Outside
=================================  =========  ========  ======================================================
``lane_req_*``                     in 600     261       top 200, near group 193, channels 24, copy
                                                        engine 198 (crossing lanes)
``lane_kill``                      in 395     466       source group 141, channels 24, copy engine 230
                                                        (section 4.3)
``sector_*``                       in 650     211       copy engine 621, channel 29
``update_*``                       in 600     261       copy engine 571, channel 29
``rst_n``                          in 700     161       top reset register and tree, 421 needed
``lane_ret_*``                     out 665    196       channels 41, copy engine 198, near group 238,
                                                        strip 250 (far lanes)
``lane_stall``                     out 690    171       channels 24, copy engine 230, receiving group 466
``update_full``                    out 700    161       channel 29, copy engine 671
``event_*``                        out 640    221       channel 24, the copy engine's event register
                                                        beside its side-edge pins
``scan_*``                         30%        70%       top 20% and its wire from the west edge
``group_mirror``                   async                tied at the top, bounded to 888 ps
``far_req_in_*``                   in 200     193       strip register 100, wire 70 (170 needed)
``far_req_out_*``                  out 465              channel 12, copy engine 198, channel 12, far group
                                                        261, margin 12
``far_ret_in_*``                   in 400     238       far group 161, channel 29, copy engine 198, channel 12
``far_ret_out_*``                  out 250              wire 70, merge 40, setup 45 (155 needed)
=================================  =========  ========  ======================================================

The far sets (``far_*``) carry the crossing lanes of the group across the
copy engine through this group's area without a register. Their share inside
is the time from input pin to output pin, for up to 274 um of wire (164 ps).
The requests keep 193 ps and the returns 238 ps of it. Both gave 30 ps to the
copy engine's crossing, whose 141 ps were short by 33 ps at sign-off, while
the groups' far sets kept over 130 ps of slack there; the requests then gave
another 30 ps to the far group's port registers, which missed by 49 ps
(runs 016 and 017).

Run 026 moved four of the group's output budgets inward, by 35 ps for
``lane_ret_*``, 30 ps for ``lane_stall``, 30 ps for ``event_*`` and 30 ps for
``far_req_out_*``. The outside column keeps the derivation that the earlier
figures came from. The group had missed these outputs by up to 20.7 ps at 43
ends, from registers and a feedthrough that meet their own setup, while
flat timing across all levels with sign-off's parasitics found at least
70.2, 67.0, 467 and 80.3 ps of slack on the outside parts of the same
paths in every placement (run 025, ``make flat-timing``). The moves take
half of that or less. On the layouts of run 026 flat timing found the
outside parts within the moved budgets by at least 48.3, 35.1, 411 and
10.3 ps, and each whole path with at least 43 ps of slack.

The near lanes need far less than the budget. A request reaches a near group's
pin 263 ps after the edge (100 + 80 + 83), and a near return needs 168 ps
from the group's pin to the strip register (83 wire, 40 merge, 45 setup).

4.2 Copy engine
---------------

The copy engine's budgets are listed below. For the crossing lanes the share
inside is the time from input pin to output pin.

===========================================  =========  ========  ==================================================
Pins                                         Delay      Inside    Outside
===========================================  =========  ========  ==================================================
``xin_req_*``                                in 405     198       strip register 100, wire 70, near group 193,
                                                                  channel 12 (375 needed)
``xreq_*``                                   out 285              channel 24, group 261
``xret_*``                                   in 190     198       group 161, channel 29
``xout_ret_*``                               out 500              channel 12, near group 238, wire 70, merge 40,
                                                                  setup 45 (405 needed)
``sector_*`` (out)                           out 240    621       channel 29, group 211
``update_*`` (out)                           out 290    571       channel 29, group 261
``update_full``                              in 190     671       group 161, channel 29
``cmd_*``, ``fab_rd_ready``                  in 250     611       strip register 100, wire 60 (160 needed)
``fab_rsp_*`` (in)                           in 210     651       strip register 100, wire 60 (160 needed)
other ``cmd_`` and ``fab_`` outputs          out 250    611       wire 60, strip select 100, setup 45 (205 needed)
``ce_enable``, ``ce_invalidate``             in 350     511       register 100, wire 180 (280 needed)
``ce_busy``, ``ce_quiet``, ``*_pulse``       out 350    511       wire 180, counter enable 100, setup 45 (325
                                                                  needed)
``group_stall``                              in 153     230       source group 141, channel 12
``group_kill``                               out 478              channel 12, receiving group 466
``lane_cancel``                              in 130     198       cancel register 100, wire 30
``lane_kill``                                out 400    308       wire 145, lane queue 150, setup 45 (340 needed)
``event_*``                                  in 400     461       group 191, channel 24 (215 needed)
``store_*``                                  in 300     561       the top's store register 100, wire 60
                                                                  (160 needed)
``applied_*``                                out 500    361       wire 60, hold decode 100, setup 45 (205
                                                                  needed)
``wake_*``                                   out 600    261       wire 60, the top's 443 to its wake pins
                                                                  (ample)
``rst_n``                                    in 650     211       top reset register and tree, 421 needed
``scan_*``                                   30%        70%       top 20% and its wire from the west edge
===========================================  =========  ========  ==================================================

For ``group_stall`` and ``lane_cancel`` the share inside runs to
``group_kill``, and for ``lane_kill`` it runs from ``group_stall``. The event
stage, the wait entries and the wake register lie between the side edges
and the south edge. The order of the lanes' first waits stays in the top,
beside the lanes, because a held wait returns to its lane in the same cycle:
in the copy engine that round trip crossed its south edge twice and missed by
168 ps (run 020). The feedthrough needs about 110 ps of its 198 in each direction, 38 ps of wire
across the engine and the port buffers at both ends. The far returns are
merged in the top, first the two far groups of a lane and then the near ones.

4.3 Lane stall to lane kill
---------------------------

A group that stalls a lane raises ``lane_stall`` from a register. The copy
engine ORs the four groups' stalls for that lane with the top's cancel of a
held wait, and returns ``lane_kill`` to every group, whose G1 arbitration must
see it before the SRAM samples its inputs at the end of the same cycle. It is
the one path that leaves a group and comes back within a cycle. Its split is
listed below.

=============================================================  ========  ========
Step                                                           Share     At
=============================================================  ========  ========
stall register clock to output and its pin (source group)      141       141
channel to the copy engine's facing pin                        12        153
port buffer, wire to the OR, OR5, wire and fan-out to four     230       383
group-facing pins (copy engine)
channel to the receiving group                                 12        395
pin to every bank's arbiter, grant, SRAM input select and      466       861
SRAM setup (receiving group)
=============================================================  ========  ========

The copy engine's share was 175 ps until sign-off found it 38 ps short, with
the port buffers that sign-off asks for on the stall inputs, while the
receiving group's share kept over 170 ps of slack in the router's timing of
the routed group (run 017). The group gave 40 ps to the engine. When the wait
table's entries moved into the engine, the engine became 15.12 um wider,
which adds about 7 ps of wire to this path, and the group gave another 15 ps
(run 020).

Each group's ``lane_stall`` and ``lane_kill`` pins stand on its inner edge at
the height of its band, facing the copy engine's pins across the vertical
channel, and the OR of a lane stands in the engine between the two bands. The
farthest pair of groups (0 and 3) lies 103 um across and 117 um apart in height,
so the round trip from pin to pin is about 205 um, of which about 165 um runs
inside the engine. The channels take 12 ps each, because the facing pins stand
at equal heights and the route crosses 12 um straight. The engine's share needs
about 170 ps. Synthesis gives 98 ps from pin to pin (a port buffer and an
``OR5x2`` driving five pins), and 165 um of wire adds about 75 ps.

The same OR also drives the lane-indexed ``lane_kill`` to the top's lane
queues in the strip, which need about 340 ps of the 400 ps outside the engine,
and takes the top's ``lane_cancel``, whose registers must stand at the
engine's south pins. From ``lane_cancel`` to the farthest group pin the engine
needs about 160 ps of its 198.

In the receiving group the logic from ``lane_kill`` to the SRAM inputs and the
bank credits takes about 330 ps in synthesis, and up to 250 um of wire from the
lane ports to the farthest arbiter adds about 150 ps, so the group keeps some
40 ps to spare of its 521. The budget of the top's OR in the strip was 229 ps for 150 ps
of planned wire, and the placed top spent 604 ps in buffers and wire on it
(placement run 005), because the strip and channels were full. The figure rests
on the SRAM setup and is an estimate.

4.4 Minimum input delays
------------------------

Every partition input that a register outside drives has a minimum input delay
of 60 ps, the least time in which a change can reach the pin after the mean
clock arrival. It is built up at the fast corner as listed below.

===========================================================  ========
Item                                                         Delay ps
===========================================================  ========
``SDFHx1`` LVT clock to output, 20 ps clock slew, 4 fF, 5%   40
early derate
inverter behind ``QN``                                       7
port buffer on the driving side                              10
shortest route, one 12 um channel and the pin                3
Minimum input delay                                          60
===========================================================  ========

This applies to ``lane_req_*``, ``lane_kill``, ``sector_*``, ``update_*`` and
``rst_n`` of the bank group and to ``ce_*``, ``update_full``, ``group_stall``,
``lane_cancel`` and ``rst_n`` of the copy engine. With a minimum of 0 the hold
repair of the bank group added 4,268 buffers on its input paths (partition run
004), which then cost setup.

The copy engine's command and fabric inputs (``cmd_*``, ``fab_rd_ready`` and
``fab_rsp_*``) take 20 ps instead. Their registers in the top's strip also
take the unit's ports, whose minimum is 0, so each of them must meet both hold
checks. With 60 ps here the top padded every response bit with a port buffer
and 1.4 hold cells, 1,061 hold cells in the strip under the engine (run 027),
where the strip is fullest. At 20 ps the engine pads these inputs inside its
own outline, which has room (321 more hold cells there, run 028), and the top
clocks the gates of these registers one buffer early, close to the mean clock
arrival.

The copy engine's crossing inputs (``xin_req_*`` and ``xret_*``) take 10 ps
instead. Their paths cross the engine by wire alone, so their hold is decided
by the paths in the top on either side, and 10 ps leaves the engine's own
section to meet the 8 ps hold uncertainty without repair.

A register that launches earlier than the mean clock arrival, which the clock
rule allows by up to 30 ps, takes that time off the minimum. The flat timing of
the top, with the partitions' timing views, is the check of hold across every
boundary, and it fails on any budget exceeded (Lorient-ACB Test Plan, section
6). The scan ports keep a minimum of 0.

5 Top-level ports
=================

The budgets of the unit's ports are listed below. Every minimum delay is 0, and
the functional budgets hold in both modes.

===================================  =============  ======================  =============================
Ports                                Clock          Delay                   Set by
===================================  =============  ======================  =============================
``ls_*``                             ``clk``        315 ps in and out       specification
``cmd_*``                            ``clk``        355 ps in and out       specification
``fab_*``                            ``clk``        400 ps in and out       specification
``wake_*``                           ``clk``        445 ps out              specification
``cfg_*``                            ``cfg_clk``    2,000 ps in and out     this document
``scan_en``, ``scan_*[10:0]``        ``clk``        20% of the period,      this document
                                                    2,000 ps in ``shift``
``scan_in[11]``, ``scan_out[11]``    ``cfg_clk``    2,000 ps                this document
===================================  =============  ======================  =============================

The register port runs on its own 100 MHz clock, and its requester is taken to
drive and sample it from registers. A fifth of the period outside leaves 8 ns
inside, where the ``cfg`` registers stand at the west-edge pins. The handshake
holds address and data stable until ``cfg_ack``, so the budget bounds only the
first sample. Scan shift runs at the same 10 ns, and the tester or the
neighbouring chain gets the same fifth. Inside the unit a chain's wire from the
west edge to the farthest partition takes about 270 ps, so each partition's
scan ports take 30% of the period, the top's 20% and a further 10% for that
wire.

6 Asynchronous inputs and crossings
===================================

Asynchronous inputs and crossings keep a bound of one functional period
(888 ps) by a maximum delay that ignores clock latency, and their hold check
is removed. No clock group or full false path is used. The inputs and
crossings that the crossing check must list are given below.

=====================================  ====================================  ==============
From                                   To                                    Scheme
=====================================  ====================================  ==============
``rst_n``                              ``u_reset_sync`` (``clk``)            reset
``cfg_rst_n``                          ``u_cfg_reset_sync`` (``cfg_clk``)    reset
registered ``cfg_req`` (``cfg_clk``)   ``u_config_port.u_request_sync``      synchroniser
                                       (``clk``)
``ack_core`` (``clk``)                 ``u_config_port.u_ack_sync``          synchroniser
                                       (``cfg_clk``)
registered ``cfg_addr``,               ``clk`` register block                qualified by the
``cfg_write``, ``cfg_wdata``                                                 request
                                                                             synchroniser
read data (``clk``)                    ``cfg_rdata`` registers               qualified by the
                                       (``cfg_clk``)                         acknowledge
                                                                             synchroniser
``group_mirror`` (bank group)          lane port mapping                     static, tied
                                                                             at the top
=====================================  ====================================  ==============

7 Modes and constraint files
============================

Each level has one constraint file that holds all its modes and a small file
for each sign-off mode. The layout flow reads the level's own file alone, and
sign-off reads the mode files. They differ as listed below.

=================================  ===========  ===========  ==================================
File                               ``clk``      ``scan_en``  Scan port delays
=================================  ===========  ===========  ==================================
``constraints/LEVEL.sdc``          888 ps       free,        share of 888 ps
                                                bounded to
                                                10,000 ps
``constraints/LEVEL_func.sdc``     888 ps       0            share of 888 ps
``constraints/LEVEL_shift.sdc``    10,000 ps    1            2,000 ps (top), 3,000 ps
                                                             (partitions)
=================================  ===========  ===========  ==================================

The flow leaves ``scan_en`` free so that both the capture paths and the shift
paths are timed, and the hold repair covers the shift paths. Its setup paths
are bounded there by a maximum delay of one shift period from the ``scan_en``
port, because ``scan_en`` switches only between shift cycles and is constant in
the functional mode. Timed at 888 ps, it failed by 278 ps across the die
(placement run 005). Sign-off holds it by case analysis in each mode. The functional port budgets stay in ``shift``,
where at 10 ns they only add margin. ``cfg_clk`` is 10 ns in every mode.

Every file sets 27 ps of setup and 8 ps of hold uncertainty, derates of 5%
early and late on cells and nets, and 10% on the SRAMs, whose views are
typical only. Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks
included, and every output drives 4 fF.

8 Check by synthesis
====================

Each partition was synthesised against these budgets at the slow corner
(``make synth-bank_group`` and ``make synth-copy_engine``), on the RTL with the
lane kill in the copy engine and flop enables on the bank group's input
registers, and every port path met its budget. Synthesis spends spare time on
area, so a small slack does not mean a small margin. The port paths nearest
their budgets are listed below. The figures are the synthesis estimate of the
layout, with ideal clocks and no clock-tree credit at the ports, and so are
estimates.

==============================================================  =============
Path                                                            Slack
==============================================================  =============
bank group, ``lane_req_valid`` to the enable of the G0 request  0.5 ps
register
bank group, ``lane_stall`` register to pin                      5 ps
copy engine, ``group_stall`` to ``group_kill``                  15 ps
copy engine, ``fab_rd_ready`` to the tile walker                25 ps
==============================================================  =============

The estimate of ``group_stall`` to ``group_kill`` holds no wire across the
engine, which section 4.3 adds. The ``lane_req_valid`` path drives the hold
mux of about 110 request bits from the pin. The fabric path shows why the copy
engine's inputs from the strip take 250 ps and not more. Its logic from
``fab_rd_ready`` to the walker's registers takes about 570 ps.
