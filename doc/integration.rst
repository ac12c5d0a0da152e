===============================
Lorient-ACB Integration Notes
===============================

1 The unit
==========

Lorient-ACB is a hard block that abuts the L1/load-store neighbour along its
south edge. It holds the compute unit's shared memory, the copy engine that
fills it from the fabric, and the barrier and wake logic. It runs on ``clk`` and
has a register port on its own ``cfg_clk``. Its outline is given in the
specification (Lorient-ACB Specification, section 10.1). Its
ports, budgets and registers are given in the interface specification
(Lorient-ACB Interface), and its sizes, latencies and power in the specification
(Lorient-ACB Specification).

2 Pins
======

2.1 South edge
--------------

Every wide interface leaves by the south edge. The groups are placed from west
to east as listed below, with x measured from the west edge. The ranges line up
with the regions above them, so that each interface enters the part of the unit
that uses it.

==========================================  ==============  =====  =====================
Group, west to east                         x (um)          Pins   Lies under
==========================================  ==============  =====  =====================
lanes 0 to 3                                2.0 to 185.5    644    ``u_bank_group_0``
copy command and warp wake                  210.2 to 226.2  179    ``u_copy_engine``
fabric response, with ``clk`` at x = 257.2  233.8 to 280.4  524    ``u_copy_engine``
fabric read                                 288.1 to 298.1  59     east vertical channel
lanes 4 to 7                                312.2 to 490.3  644    ``u_bank_group_2``
==========================================  ==============  =====  =====================

Each lane keeps its request and return bits together, in about 47 um. Within a
lane the bits run west to east as ``ls_req_valid``, ``ls_req_ready``,
``ls_req_op``, ``ls_req_warp``, ``ls_req_addr``, ``ls_req_mask``,
``ls_req_data``, ``ls_ret_valid`` and ``ls_ret_data``, each bus least
significant bit first. Lanes run in lane order in both halves. The fabric
response pins are split around ``clk``, which sits near the middle of the edge.
The order is fixed as the load-store neighbour's pin order at RTL freeze, and
the final pin positions come from the unit's LEF.

South-edge pins are on M3, M5 and M7, two tracks or more apart. Their use of
the edge is given in the specification (Lorient-ACB Specification, section
10.3).

2.2 West edge
-------------

The resets, the register port and the scan ports are on the west edge. From
south to north they are ``rst_n``, ``scan_en``, the ``scan_in`` and
``scan_out`` pairs in chain order, ``cfg_rst_n``, ``cfg_clk`` and the register
port (``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
``cfg_rdata``). West-edge pins are on the horizontal layers M4 and M6, two
tracks or more apart, because a pin on a side edge must leave along a
horizontal track.

The north and east edges carry no signal pins.

3 Clocks and resets
===================

``clk`` is the core clock and enters at the middle of the south edge. The unit's
own tree is balanced to its partitions, and the insertion delay seen at the
``clk`` pin is given by the unit's Liberty model. ``cfg_clk`` is asynchronous to
``clk`` and enters on the west edge. Both clocks run in ``shift`` mode at the
shift period (Lorient-ACB Specification, section 3.1).

Both resets are active low and synchronised inside, so they may be asserted
asynchronously. Each must be held low for the time given in the specification
while its own clock runs. ``rst_n`` must also reset the fabric and the load-store
neighbour, because the fabric's credits and the lane traffic restart with the
unit. ``cfg_rst_n`` may be driven on its own. What each reset does alone is
given in the specification (Lorient-ACB Specification, section 3.2).

4 Fabric obligations
====================

The unit relies on the fabric for the items below.

====================  ==========================================================================
Item                  Obligation
====================  ==========================================================================
Reset                 The fabric is reset by the same ``rst_n`` and discards the reads in flight.
Credits               After reset the fabric holds ``FAB_CREDITS`` credits, sends a response only
                      while it holds one, and adds one for every cycle with ``fab_rsp_credit``.
Latency               Every response reaches the pins within the largest fabric latency after
                      its read was taken (Lorient-ACB Specification, section 6.8).
Responses             Exactly one response per read, at most one per cycle, in any order.
                      A response is never repeated.
Reads                 The fabric takes reads with ``fab_rd_ready`` and keeps no order among them.
Full copy rate        The fabric takes one read per cycle and turns a returned credit into a
                      response within the delay derived in the specification (Lorient-ACB
                      Specification, section 9.2).
Data layout           As given in the interface specification (Lorient-ACB Interface, section
                      2.4).
====================  ==========================================================================

5 Load-store neighbour
======================

The load-store neighbour drives each lane as a valid/ready channel, takes every
return in the cycle it is valid, and takes ``wake_mask`` in the cycle
``wake_valid`` is 1. Neither returns nor wakes can be held off. The neighbour is
reset by ``rst_n``. The ordering that it can rely on is given in the interface
specification (Lorient-ACB Interface, sections 2 and 7).

6 Hand-off views
================

The Makefile builds the views below from the signed-off databases. The SRAM
models are typical only, so every arc through an SRAM in the Liberty views is an
estimate at every corner.

===========  ==================================================================================
View         Contents
===========  ==================================================================================
GDS          the unit with its partitions and the ASAP7 macro layouts merged in
LEF          abstract of the unit with signal pins, obstructions on M1 to M7, and the VDD and
             VSS straps on M9 as power pins
Liberty      timing model of the unit at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
             (0.70 V, 25 C), in ``func`` mode
Netlist      Verilog of the top with the partitions as instances, and of each partition
SPEF         parasitics of each level at each corner
SDC          constraints of the unit in ``func`` and ``shift``, arranged by clock and
             interface
===========  ==================================================================================

7 Power hook-up
===============

The unit has one supply pair, VDD and VSS. Its grid uses M1 to M6 inside the
partitions and M7 to M9 at the top, with M8 and M9 for power only. The chip
connects each rail to the unit's M9 straps at bump pads, at the pad size and
pitch given in the specification (Lorient-ACB Specification, section 12.3). The
unit's IR-drop figures assume a feed point on the M9 straps under each pad. The
estimated current and the IR-drop split are given in the same section 12. The
drop in the chip's own grid and bumps is outside the unit's limit.

8 Scan hook-up
==============

Each bit of ``scan_in`` and ``scan_out`` is one chain. Chain 11 is clocked by
``cfg_clk`` and the others by ``clk``. ``scan_en`` is 1 during shift and 0 in
functional mode, and it also enables every clock gate during shift. The chain
contents and lengths are given in the specification (Lorient-ACB Specification,
section 13).
