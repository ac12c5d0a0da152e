==========================================
014 Far lanes through the near bank groups
==========================================

1 Change
========

Run 013 showed that the far lanes cannot climb the top's 11.2 um vertical
channels to the copy engine's bands, and run 012 that the engine cannot carry
them either. Each bank group now carries four far lanes as a feedthrough
(``far_req_in`` to ``far_req_out``, ``far_ret_in`` to ``far_ret_out``): a far
set enters the group's south edge next to the pins of the port that serves
the same lane, directly above that lane's registers in the strip, and leaves
the inner edge on the track next to the group's ports 4 to 7, facing the
copy engine's crossing pins for the group across. The upper groups' sets are
reached on M7 over the lower groups, straight up from the strip. The top's
channels then carry no climbing lane. The copy engine is unchanged.

The RTL change is wiring only (the bank group's ports and assigns, and the
top's connections). The bench passed all 12 runs on it at every level. The
flow holds the 632 buffers of each group's feedthrough through global
placement as it holds the copy engine's.

2 Bank group
============

============================ ========= ======== ========== ==========
Run                          above     WNS ps   violations worst path
                             100% (GR)          after route
============================ ========= ======== ========== ==========
012 (no far sets, no chains) 2.4 (CTS) -17.7    0          ``update_valid``
014a, far sets               5.8       -61.6    0          ``lane_stall``
014b, far sets, scan chains  9.2       -45.6    0          ``lane_req``
============================ ========= ======== ========== ==========

Slack is the router's figure after the repair at global route, slow corner.
The group routes clean with the far sets and with its stitched chains.

3 Top
=====

The top was placed on the abstracts of the routed partitions and taken to
global routing. "Tracks over" is the router's count after its extra
iterations.

====================================== ========= ============ ============
Run                                    above     tracks over  hold
                                       100%                   buffers
====================================== ========= ============ ============
013, far lanes in the channels         15.5      134,550      6,742 (009a)
014c, far lanes through the groups     8.6       52,298       6,383
014d, 014c with HB delay cells, hold   10.1      n/a          5,125
margin 10 ps
====================================== ========= ============ ============

The vertical channels now hold 9% of the overflow (40% before), and the
strip 44%, nearly all of it horizontal between x = 200 and 280 um, under
the copy engine. There the strip holds the fabric response registers (513),
the command and fabric read registers, the hold buffers on their input ports
and the wait table. The nets in the overflowing gcells of that stretch are
mostly the fabric response's, from the pins through their input and hold
buffers to the registers and on to the copy engine's south edge.

4 Not done
==========

The strip's middle stretch is not yet relieved, and the top still fails
global routing without ``-allow_congestion``.
