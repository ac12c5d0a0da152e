===============================
Lorient-ACB Integration Notes
===============================

1 The unit
==========

Lorient-ACB is a hard block that abuts the L1/load-store neighbour along its
south edge. It holds the compute unit's shared memory, the copy engine that
fills it from the fabric, and the barrier and wake logic. It runs on ``clk`` and
has a register port on its own ``cfg_clk``. The unit is 494.856 x 233.280 um.
It holds four placements of the bank group and one copy engine as hardened
partitions, whose places are given in the floorplan (Lorient-ACB Floorplan,
section 1). Its ports, budgets and registers are given in the interface
specification (Lorient-ACB Interface), and its sizes, latencies and power in the
specification (Lorient-ACB Specification).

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
lane the bits run west to east as ``ls_req_valid``, ``ls_req_op``,
``ls_req_warp``, ``ls_req_addr``, ``ls_req_mask``, ``ls_req_data``,
``ls_req_ready``, ``ls_ret_valid`` and ``ls_ret_data``, each bus least
significant bit first. Lanes run in lane order in both halves. The fabric
response pins are split around ``clk``, which sits near the middle of the edge.
The order is fixed as the load-store neighbour's pin order at RTL freeze, and
the final pin positions come from the unit's LEF.

South-edge pins are on M3, M5 and M7, two tracks or more apart. Their use of
the edge is given in the specification (Lorient-ACB Specification, section
10.3).

2.2 West edge
-------------

The register port, the resets and the scan ports are on the west edge, between
0.5 and 11.4 um from the south-west corner. From south to north they are
``cfg_clk``, ``cfg_rst_n``, the register port (``cfg_req``, ``cfg_write``,
``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``), ``rst_n``,
``scan_en``, ``scan_in[0]`` to ``scan_in[11]`` and ``scan_out[0]`` to
``scan_out[11]``, each bus least significant bit first. The positions are
listed in the interface specification (Lorient-ACB Interface, section 8).
West-edge pins are on the horizontal layers M4 and M6, two tracks or more
apart, because a pin on a side edge must leave along a horizontal track.

The north and east edges carry no signal pins. The south edge has 2,050 signal
pins (990 on M3, 829 on M5, 231 on M7) and the west edge 103 (71 on M4, 32 on
M6).

3 Clocks and resets
===================

``clk`` is the core clock and enters on M3 at x = 257.193 um on the south
edge. The unit's own tree drives the strip and channel registers and the clock
pins of the five partitions, and it is balanced to the partitions' insertion
delay (Lorient-ACB Specification, section 11). ``cfg_clk`` enters on M6 at y =
0.528 um on the west edge. It is asynchronous to ``clk`` and drives only the
register port's front end. The clocks are listed below.

===========  =================================  ===================  ==============
Clock        Period                             Uncertainty          Duty cycle
===========  =================================  ===================  ==============
``clk``      888 ps in ``func``, 10 ns in       27 ps setup,         50%
             ``shift``                          8 ps hold
``cfg_clk``  10 ns in both modes                27 ps setup,         50%
                                                8 ps hold
===========  =================================  ===================  ==============

The unit's Liberty model gives the insertion delay at each clock pin as the
shortest and longest clock tree path, and the shortest ``clk`` period that the
unit's inner paths allow. The chip's clock tree must take each pin as a sink
with this delay, as the unit's tree took its partitions. The figures below are
at an input transition of 20 ps (``make handoff`` on the layouts of run 028,
whose bank group is that of run 026).

======  ==============  ============  ============  ============  ==============
Corner  ``clk`` delay   ``cfg_clk``   ``clk``       ``cfg_clk``   Shortest
        (ps)            delay (ps)    load (fF)     load (fF)     ``clk`` period
                                                                  (ps)
======  ==============  ============  ============  ============  ==============
SS      240.9 to 414.0  79.6 to 88.7  3.82          6.04          877.7
TT      179.8 to 307.6  56.7 to 63.1  3.94          6.21          639.8
FF      143.9 to 248.2  43.3 to 48.1  4.14          6.48          543.6
======  ==============  ============  ============  ============  ==============

Both resets are active low and synchronised inside, so they may be asserted
asynchronously. Each must be held low for at least four cycles of its own clock
while that clock runs. ``rst_n`` must also reset the fabric and the load-store
neighbour, because the fabric's credits and the lane traffic restart with the
unit. ``cfg_rst_n`` may be driven on its own. What each reset does alone is
given in the specification (Lorient-ACB Specification, section 3.2). The
resets have no budget. The unit's constraints bound each to 888 ps from its pin
to its synchroniser and check no hold on it.

4 Port budgets
==============

A budget is the share of the cycle that lies outside the unit, counted from the
mean clock arrival at the unit's registers. It applies as input delay to
inputs and as output delay to outputs, with a minimum of 0, and the chip's
register and wire on each side must fit in it. The budgets are those of the
partition budgets document (Lorient-ACB Partition Budgets, section 5), listed
below.

=======================================  ============  ==============================
Ports                                    Clock         Budget
=======================================  ============  ==============================
``ls_*``                                 ``clk``       315 ps in and out
``cmd_*``                                ``clk``       355 ps in and out
``fab_*``                                ``clk``       400 ps in and out
``wake_*``                               ``clk``       445 ps out
``cfg_*``                                ``cfg_clk``   2,000 ps in and out
``scan_en``, ``scan_in[10:0]``,          ``clk``       20% of the period (178 ps in
``scan_out[10:0]``                                     ``func``, 2,000 ps in ``shift``)
``scan_in[11]``, ``scan_out[11]``        ``cfg_clk``   2,000 ps
=======================================  ============  ==============================

The functional budgets hold in both modes. The unit's constraints drive every
input, clocks included, with ``BUFx4_ASAP7_75t_R`` and load every output with
4 fF. A weaker driver or a larger load must be timed with the unit's Liberty
model, which gives each port's load and each arc against its slew and load.

5 Fabric obligations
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

6 Load-store neighbour
======================

The load-store neighbour drives each lane as a valid/ready channel, takes every
return in the cycle it is valid, and takes ``wake_mask`` in the cycle
``wake_valid`` is 1. Neither returns nor wakes can be held off. The neighbour is
reset by ``rst_n``. The ordering that it can rely on is given in the interface
specification (Lorient-ACB Interface, sections 2 and 7).

7 Power hook-up
===============

The unit has one supply pair, VDD and VSS, at 0.70 V. Its grid uses M1 to M6
inside the partitions and M7 to M9 at the top, with M8 and M9 for power only.
The supply pins are the unit's M9 straps, which run its full height. They are
listed below, from the unit's LEF.

=====  =====  ======  =======  ===================================
Net    Layer  Straps  Width    Centres
=====  =====  ======  =======  ===================================
VDD    M9     82      2.0 um   x = 5.5 + 6k um, k = 0 to 81
VSS    M9     82      2.0 um   x = 2.5 + 6k um, k = 0 to 81
=====  =====  ======  =======  ===================================

VDD and VSS therefore alternate every 3 um, 1 um apart. The LEF also lists as
pins of the same nets the ends of the M1 and M2 rails and of the M6 and M8
straps at the east and west edges. The chip need not connect them.

The chip feeds each rail at bump pads on the M9 straps. The unit's drop
figures assume 16 um pads on a 50 um grid for each rail, VSS half a pitch off
VDD both ways, each pad feeding the straps of its rail that lie wholly under it
(Lorient-ACB Specification, section 12.3). The pad centres are listed below.
The feed points under them are written by ``make bump-sources`` into
``signoff/acb_bumps.toml``.

=====  ====  ==============================  ==============================
Rail   Pads  x (um)                          y (um)
=====  ====  ==============================  ==============================
VDD    45    47.428 + 50i, i = 0 to 8        16.640 + 50j, j = 0 to 4
VSS    40    22.428 + 50i, i = 0 to 9        41.640 + 50j, j = 0 to 3
=====  ====  ==============================  ==============================

The unit draws 179.30 mW at TT on the workload test, about 256 mA on each rail
(the top's sign-off of run 034). Of that, 169.7 mW is the power at which the
top's sign-off takes its partitions, 36.0 mW for each bank group and 25.7 mW
for the copy engine. Their own sign-off of run 034 puts them at 35.66 mW and
25.55 mW, 1.5 mW less for the four groups and the copy engine together. The
static drop limit is 2.5% per rail, 2.0% for the top's grid and 0.5% for each
partition's (Lorient-ACB Specification, section 12.2). Fed at these pads, the
top's grid drops 1.53% (VDD) and 1.91% (VSS) at sign-off, which takes each
partition's current in along one column through its middle, and 0.687% and
0.905% with the current spread over the partitions' columns (``make
ir-spread``). The bank group's grid drops 0.349% (VDD) and 0.262%
(VSS), and the copy engine's 0.305% and 0.223% (run 034). The drop in the
chip's own grid, bumps and package is outside the unit's limit.

8 Scan hook-up
==============

Each bit of ``scan_in`` and ``scan_out`` is one chain. ``scan_en`` is 1 during
shift and 0 in functional mode, and it also enables every clock gate during
shift. Both clocks run at 10 ns in ``shift``. The chains of the routed layouts
are listed below (the top and the copy engine of run 028, the bank group of run
026). ASAP7's scan flop has an inverted output only, so a chain of an odd
number of flops gives ``scan_out`` as the complement of the bits shifted in.
Every chain shifted with no mismatch in the simulation of the routed
netlists (``make scan-sim-acb``, run 028).

=======  ===========  ==========================  =====  ========
Chain    Clock        Contents                    Flops  Inverts
=======  ===========  ==========================  =====  ========
0 to 7   ``clk``      bank group g on 2g and      2,722  no
                      2g + 1, by wire through
                      the top
8        ``clk``      copy engine, its chain 0    4,203  yes
9        ``clk``      copy engine, its chain 1    4,204  no
10       ``clk``      the top's ``clk`` flops     4,252  no
11       ``cfg_clk``  the top's ``cfg_clk``       80     no
                      flops
=======  ===========  ==========================  =====  ========

The longest chain loads in 4,252 cycles, 42.5 us at 10 ns. The chain contents
are given in the specification (Lorient-ACB Specification, section 13).

9 Hand-off views
================

9.1 Views
---------

``make handoff`` builds the views of every level into ``build/handoff/LEVEL/``
from the databases that ``make layouts`` leaves: each level's final routed
database (``6_final.odb``), its GDS and netlist in ``build/LEVEL/final/``, and
the partitions' abstracts in ``build/LEVEL/abstract/``. Each file is named after
the level's design (``acb``, ``acb_bank_group``, ``acb_copy_engine``). Views
that the flow has already made from the database are copied. The rest are
written by the router from the database, in a session for each corner and one
for each mode and corner, because a session with several corners loaded mixes
their delays. The views are listed below.

==========  ===============================  =============================================
View        Files                            Made by
==========  ===============================  =============================================
GDS         ``DESIGN.gds``                   Copy of the flow's GDS from its final stage,
                                             with the cells' layouts merged in and, at the
                                             top, the partitions' own GDS.
LEF         ``DESIGN.lef``                   ``write_abstract_lef -bloat_occupied_layers``
                                             on the final database, in the SS session.
                                             The partitions' are copies of the abstracts
                                             that the flow writes for the top's layout
                                             (``make abstract-LEVEL``). The top's is new.
Liberty     ``DESIGN_SS.lib``,               ``write_timing_model``, one corner a session,
            ``DESIGN_TT.lib``,               on the final database with its extracted
            ``DESIGN_FF.lib``                wires read back from the SPEF, and the level's
                                             flow constraints without their driving cells.
                                             The partitions' are copies of their
                                             abstracts. The top's are new and read the
                                             partitions' hand-off views of the same corner.
Netlist     ``DESIGN.v``                     Copy of the netlist that the flow's export
                                             step writes from the final database
                                             (``write_verilog``).
SPEF        ``DESIGN_SS.spef``,              ``extract_parasitics`` with the platform's
            ``DESIGN_TT.spef``,              extraction rules on the final database, then
            ``DESIGN_FF.spef``               ``write_spef``, in the session of each corner.
SDC         ``DESIGN_MODE_CORNER.sdc``,      ``write_sdc`` after the corner's SPEF and the
            for ``func`` and ``shift`` at    mode's sign-off constraints
            SS, TT and FF                    (``constraints/LEVEL_MODE.sdc``) are read.
Checksums   ``SHA256SUMS``                   The SHA-256 sum of every view, written last.
==========  ===============================  =============================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Timing is signed off at SS for setup and hold and at FF for hold. The chip
needs the top's views. The partitions' views serve flat timing of the unit, in
which each partition's instances take its netlist and SPEF.

The partitions' abstracts are copied because they are the views that the
hand-off would write itself. Written afresh from the same databases by the
hand-off's own sessions, their LEF and their three Liberty files were identical
to the abstracts byte for byte (run 028's layouts). Before copying them, the
target reads each abstract's log and refuses one that was not written from the
final database's extracted wires.

Each SDC holds the budgets of section 4 against the clock pin of one register
inside the unit (``-reference_pin``), the register whose clock arrival at that
corner is nearest the mean of all the unit's registers. Sign-off picks it at
each corner on its own, so each corner has its own file. Read in the router's
timer with the database, the SPEF and the libraries of its corner, every SDC
gave the same worst setup and hold slack and the same total negative slack as
the level's constraint file of the same mode read the same way, at SS and FF,
for every level and mode. That comparison was run once for these notes on run
028's layouts and is not part of the target.

The target fails when a view is missing or empty, when the GDS, the netlist or
a reused abstract is older than the database, or when the top's GDS is older
than a partition's GDS, which it holds. ``make handoff-bad-input`` gives the
bank group an abstract with an empty typical view, and fails when the target
rejects it for that view. On two cores the target took 30 s for the bank
group, 38 s for the copy engine and 32 s for the top (run 028's layouts).

9.2 Views of another database
-----------------------------

Each level's inputs and output folder are make variables, so that the views of
a later database, such as the bank group after an ECO, can be built beside
these. They are listed below.

================================  ===========================================  ==========================
Variable                          Default                                      Meaning
================================  ===========================================  ==========================
``HANDOFF_BUILD``                 ``build/handoff``                            folder of every level's
                                                                               views
``HANDOFF_OUT_LEVEL``             ``$(HANDOFF_BUILD)/LEVEL``                   the level's views
``HANDOFF_DB_LEVEL``              ``build/LEVEL/orfs/results/asap7/LEVEL/``    the routed database
                                  ``base/6_final.odb``
``HANDOFF_GDS_LEVEL``             ``build/LEVEL/final/LEVEL.gds``              its GDS
``HANDOFF_NETLIST_LEVEL``         ``build/LEVEL/final/LEVEL.v``                its netlist
``HANDOFF_ABSTRACT_LEVEL``        ``build/LEVEL/abstract`` for the             abstract to copy, or empty
                                  partitions, empty for the top                to write LEF and Liberty
``HANDOFF_ABSTRACT_LOGS_LEVEL``   the flow's ``abstract_CORNER.log`` files     logs of that abstract
``HANDOFF_CORES``                 2                                            threads of each session
================================  ===========================================  ==========================

For an ECO'd bank group, ``HANDOFF_DB_bank_group``, ``HANDOFF_GDS_bank_group``
and ``HANDOFF_NETLIST_bank_group`` name its new files, an empty
``HANDOFF_ABSTRACT_bank_group`` has its LEF and Liberty written from its
database, and a new ``HANDOFF_BUILD`` keeps the views apart. The top's Liberty
is then written over the new bank group's views. The top's GDS holds the bank
group's, so ``HANDOFF_GDS_acb`` must name a GDS merged with the new one.

10 Caveats
==========

The views carry the limits below.

* The SRAMs are ASAP7's ``fakeram`` models, whose Liberty views are typical
  only. Every arc through an SRAM in the SS and FF views of the partitions and
  the top comes from the typical view with the 10% derate of the unit's
  constraints, and is an estimate.
* The SRAMs have no layout. The GDS holds ``fakeram_256x64``,
  ``fakeram7_64x256`` and ``fakeregfile_128x64`` as empty cells, placed and
  wired to the pins of their LEF. The chip's memories must take their place,
  with the same outline and pins, before the chip's DRC and LVS.
* ASAP7 has one set of extraction rules, so the SPEF of every corner comes from
  the same rules, and wire resistance and capacitance do not change between
  corners. The three files of a level give every net the same total
  capacitance. The extraction runs with each corner's libraries loaded and then
  splits a few nets into other pieces, with the same totals (132 of the bank
  group's 39,536 nets at FF, 12 or fewer at every other level and corner).
* The top's Liberty is an abstract of a block with hardened partitions. Its
  arcs through a partition come from that partition's own Liberty, not from
  its netlist and wires. Like any such model it keeps no exception that names
  an inner point or a clock as its end, such as the bounds on the crossings
  between ``clk`` and ``cfg_clk``, so it can be tighter than the unit's own
  timing. It cannot tell that bits which switch together do so.
* Every Liberty view was written from the level's flow constraints, in which
  ``scan_en`` is free, so it holds both the capture and the shift arcs at the
  functional periods. It has no driving cells on the inputs and no source
  latency on the clocks. Its area is the sum of the cells' areas, the
  partitions' included, not the area of the outline.
* The SDC files are in ps and fF, the units of the kit's Liberty, and name the
  netlist's pins as written, brackets and ``$`` included. Each names a
  register's clock pin inside the unit, so it must be read with the unit's
  netlist and propagated clocks.
* Shapes of the top's GDS stand up to 23 nm beyond its south and north edges:
  the M1 rails at the edges, half their width, the gate and gate-cut layers of
  the edge rows, and the via enclosures of the M3 and M5 straps. The LEF's M9
  pins reach 9 nm and its obstructions 23 nm beyond the outline. The load-store
  neighbour abuts the south edge and must allow for them. The partitions have
  nothing outside their outlines.
* The LEF blocks every layer from M1 to M9 over the whole outline, so no chip
  wire crosses the unit and the chip reaches it only at its pins.
* The netlists hold the physical cells (taps, fill and decap) and no supply
  connections.
* Read in the router's timer with these views and the partitions' own
  constraints, the partitions miss output budgets at SS in ``func``: the copy
  engine's feedthrough outputs (``xout_ret_data``, ``xreq_data``) by up to
  26.4 ps, and the bank group's ``far_req_out`` and ``lane_ret`` outputs by up
  to 5.5 ps. With sign-off's own parasitics in place of the SPEF the copy
  engine reads 27.8 ps short. Sign-off passed both partitions (setup +12.5 ps,
  run 028, and +4.2 ps, run 026), and flat timing across the unit met setup by
  21.8 ps (run 028). The difference lies between the two timers and was not
  traced.
