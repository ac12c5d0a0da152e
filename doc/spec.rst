==========================
Lorient-ACB Specification
==========================

1 Design
========

Lorient-ACB is the asynchronous copy and barrier unit of one GPU compute unit.
It holds the 64 KB shared memory of the compute unit as 32 banks of 256 x 64-bit
single-port SRAM, interleaved at 8 bytes. Eight load-store lanes read and write
the banks directly. A copy engine walks 2-D and 3-D tiles in global memory,
reads them over the fabric in 64-byte sectors and writes them into the banks.
Barrier words in the same memory count the arrivals and the bytes that a phase
waits for, and when a phase completes the unit wakes the warps that wait on it.

The unit is built in ASAP7 and runs at 1.125 GHz (888 ps). Its main figures
are listed below.

=================================  ====================================
Item                               Value
=================================  ====================================
Shared memory                      64 KB, 8192 words of 8 bytes
Banks                              32 (4 groups of 8), 256 x 64 each
Load-store lanes                   8, one request per lane per cycle
Warps                              48
Fabric sector                      64 bytes
Copy reads at the fabric           ``TAGS`` = 128
Fabric tags                        ``TAGS`` + 8 = 136 (9-bit port)
Response buffers                   ``FAB_CREDITS`` = 8
Descriptor cache                   64 entries, direct-mapped
Barrier slots in the copy engine   4
Post-reset quiet window            ``QUIET_CYCLES`` = 512 cycles
=================================  ====================================

The ports, their budgets and the register map are given in the interface
specification (Lorient-ACB Interface).

2 Levels and instances
======================

The unit is hierarchical. Two hardened partitions are placed under a top whose
logic lives in the channels between them. Each level has an estimated cell
count, a ceiling of twice the estimate and a planned size. The planned size is
the cell count of the level's synthesis, buffers and ties included and macros
excluded (section 2.1). The levels are listed below.

===============  ===================  ===================================  =========  =======  =======  ===========================================
Level            Module               Instances                            Estimate   Ceiling  Planned  Macros per instance
===============  ===================  ===================================  =========  =======  =======  ===========================================
top              ``acb``              1                                    12,000     24,000   13,027   none
bank group       ``acb_bank_group``   ``u_bank_group_0`` to ``_3``         22,000     44,000   28,074   8 x ``fakeram_256x64``
copy engine      ``acb_copy_engine``  ``u_copy_engine``                    19,000     38,000   32,645   1 x ``fakeram7_64x256``, 2 x ``fakeregfile_128x64``
===============  ===================  ===================================  =========  =======  =======  ===========================================

With the bank group counted four times, the estimates add up to about 119,000
cells and the planned sizes to 157,968, which is 33% more. The ceiling is the
count given to each level's sign-off size check, and every level lies under
it, the copy engine at 86%. The unit has 35 macros. The macros sit behind the
wrappers ``acb_bank_sram``, ``acb_descriptor_sram`` and ``acb_tag_sram``.
Synchronisers and clock gates sit behind ``acb_sync`` and ``acb_clock_gate``.

The sizing parameter is ``TAGS``, the number of copy reads that can be at the
fabric. It is planned at 256 and accepted from 128 to 256. It is fixed after
the first synthesis at the value whose total comes nearest 119,000 cells.

The entries of the wait table of section 7.4, with its event stage and the
wake register, are held in the copy engine, where the events of all four
groups arrive at its own edges. The order of the lanes' first waits and
their holds stay in the top, beside the lanes. The engine returns the events
as it applies them to the top's wait order, and the top sends it the word of
each winning wait. The table was wholly in the top until run 019, where its
nets overfilled the strip under the copy engine (Lorient-ACB Change
Proposal: Wait Table in Engine, section 2). Its function and every latency
stayed the same.

One strap of each bank group is tied at the top. ``group_mirror`` is 1 for
groups 2 and 3, which are placed mirrored (section 10). A group does not know
its own number, because the top adds it to every event address.

2.1 Planned size
----------------

The planned sizes are a hierarchical count of the synthesis of run 034. Each
level was synthesised as ``make synth-LEVEL`` does, with its RTL modules kept
as units and the logic still optimised across their borders, so that each
level's count is that of its flat synthesis or within a few cells of it (the
top's 12,893 against 12,898 in run 034's flat synthesis). Each row counts a unit with
the modules below it. A module that the synthesis merged into its parent is
counted with the parent: the updater and priority mux in the bank, and the
feedthrough and lane kill in the copy engine's own logic. The tables of this
section are printed by ``make size-tables``. The synthesis target writes flat
netlists, so the netlists with the hierarchy kept are read from the folder
that ``SIZE_HIER_BUILD`` names.

Nothing was added to reach a size and nothing was cut to meet an estimate. Two
kinds of cell make up nearly three quarters of the 38,834 cells by which the
planned sizes exceed the estimates:

* inverters behind registers, 21,450 in the unit. ASAP7's flip-flops have an
  inverted output alone, so a register whose true value is read costs an
  inverter. The column "Behind a register" counts the inverters whose input is
  a register output.
* port buffers, 6,636 in the unit, nearly all on the bits of the crossing
  lanes' feedthroughs and of the copy engine's sector data to the four groups.

The bank group's units are listed below.

====================  ======================  =========  ======  =========  =========  =================  =======
Unit                  Module                  Instances  Cells   Registers  Inverters  Behind a register  Buffers
====================  ======================  =========  ======  =========  =========  =================  =======
``g_bank[*].u_bank``  ``acb_bg_bank``         8          16,547  3,320      3,659      1,896              0
``u_return_xbar``     ``acb_bg_return_xbar``  1          3,161   520        64         9                  0
``g_lane[*].u_port``  ``acb_bg_lane_port``    8          2,350   800        668        610                0
``u_update_fifo``     ``acb_bg_update_fifo``  1          868     225        207        194                0
``u_event_merge``     ``acb_bg_event_merge``  1          228     49         15         1                  0
own logic                                     1          4,920   530        1,564      1,337              634
level                                                    28,074  5,444      6,177      4,047              634
====================  ======================  =========  ======  =========  =========  =================  =======

The bank group is 6,074 cells over its estimate. The 4,047 inverters behind
its registers make up two thirds of that, and the 632 port buffers of the far
sets (``far_req_in`` to ``far_req_out`` and ``far_ret_in`` to
``far_ret_out``) another tenth. The eight banks hold 59% of the group, about
2,070 cells and 415 registers each. The group's own logic holds the 512 sector
word registers, the far sets' buffers and the decode that offers each lane's
request to the banks.

The copy engine's units are listed below.

======================  ===========================  =========  ======  =========  =========  =================  =======
Unit                    Module                       Instances  Cells   Registers  Inverters  Behind a register  Buffers
======================  ===========================  =========  ======  =========  =========  =================  =======
``u_wait_table``        ``acb_ce_wait_table``        1          7,660   1,441      1,076      846                0
``u_response_buffer``   ``acb_ce_response_buffer``   1          4,316   4,195      14         2                  0
``u_aligner``           ``acb_ce_aligner``           1          4,053   583        265        0                  0
``u_walker``            ``acb_ce_walker``            1          2,309   313        396        148                0
``u_byte_fold``         ``acb_ce_byte_fold``         1          2,154   424        295        89                 0
``u_setup``             ``acb_ce_setup``             1          1,943   471        314        210                0
``u_descriptor_cache``  ``acb_ce_descriptor_cache``  1          1,184   320        126        85                 0
``u_tag_pool``          ``acb_ce_tag_pool``          1          1,122   157        191        135                0
``u_command_queue``     ``acb_ce_command_queue``     1          482     237        3          1                  0
``u_read_port``         ``acb_ce_read_port``         1          207     90         7          3                  0
``u_tag_table``         ``acb_ce_tag_table``         1          12      1          5          4                  0
own logic                                            1          7,203   174        1,959      1,776              4,098
level                                                           32,645  8,406      4,651      3,299              4,098
======================  ===========================  =========  ======  =========  =========  =================  =======

The copy engine is 13,645 cells over its estimate, which was made with the
wait table in the top. The wait table's entries, event stage and wake
register (``u_wait_table``, 7,660 cells) came into the engine in run 020.
Without them the engine is 5,985 cells over its estimate, about what its port
buffers and the inverters behind the registers of its other units come to
(4,098 and 2,453). The port buffers stand in its own logic: 2,528 on the
crossing lanes, 1,536 on the sector data, whose 512 bits leave on the pin sets
of four groups, and 34 on the kills and the scan outputs. The response buffer
holds its 8 entries of 523 bits in registers, 4,184 of its 4,195.

The top's units are listed below.

=====================  ===========================  =========  ======  =========  =========  =================  =======
Unit                   Module                       Instances  Cells   Registers  Inverters  Behind a register  Buffers
=====================  ===========================  =========  ======  =========  =========  =================  =======
``g_lane[*].u_lane``   ``acb_top_lane``             8          3,057   2,456      89         57                 0
``u_return``           ``acb_top_return``           1          1,568   520        0          0                  0
``u_wait_order``       ``acb_top_wait_order``       1          1,247   461        112        6                  0
``u_registers``        ``acb_top_registers``        1          676     166        87         64                 0
``u_fabric_response``  ``acb_top_fabric_response``  1          526     523        0          0                  0
``u_command``          ``acb_top_skid``             1          526     259        130        128                0
``u_fabric_read``      ``acb_top_fabric_read``      1          355     117        60         57                 0
``u_config_port``      ``acb_top_config_port``      1          304     113        72         40                 0
``u_cfg_reset_sync``   ``acb_sync``                 1          3       2          1          1                  0
``u_reset_sync``       ``acb_sync``                 1          3       2          1          1                  0
own logic                                           1          4,628   1          2,553      1,609              2
level                                                          12,893  4,620      3,105      1,963              2
=====================  ===========================  =========  ======  =========  =========  =================  =======

The top is 893 cells over its estimate, although the estimate counted the
wait table's entries. Its lanes' queues and pin registers hold 2,456 of its
4,620 registers. The wait order, which launches the waits of the whole unit in
ticket order (section 7.2), has 1,247 cells and 461 registers. The top's own
logic holds the AND-OR merge of the far returns and 1,609 inverters behind the
registers of its units.

2.2 Routed size
---------------

The layout adds the clock tree, hold cells, repair and port buffers, taps,
decap and fill to the synthesised cells, and removes or replaces a few of them.
The cells of the routed layouts in force are counted below: the bank group of
run 026, which runs 033 and 034 laid out again with an equal DEF, the copy
engine of run 033, which run 034 laid out again with an equal DEF, and the top
of run 034. Each layout is read against the netlist that it was
built from, which has the planned size of its level. A cell of that netlist is
found by its name, and a cell that the layout added is classed by the name the
router gave it. "Kept" counts the synthesised cells still in the layout, under
their names, and "Placed" counts the cells with logic (kept, buffers and
repair, hold and clock tree). The decap and fill cells fill the free sites of
the rows and carry no logic, and the top's counts do not include its
partitions.

===========  =========  ======  ==================  =====  ==========  ======  =====  ======  ======
Level        Synthesis  Kept    Buffers and repair  Hold   Clock tree  Placed  Taps   Decap   Fill
===========  =========  ======  ==================  =====  ==========  ======  =====  ======  ======
bank group   28,074     27,687  5,045               3,910  224         36,866  2,833  36,651  21,366
copy engine  32,645     30,674  9,138               8,755  517         49,084  3,387  38,972  31,437
top          12,893     12,810  9,091               2,343  385         24,629  4,079  36,431  13,979
===========  =========  ======  ==================  =====  ==========  ======  =====  ======  ======

The placed cells exceed the planned size by 31% in the bank group, 50% in the
copy engine and 91% in the top. The unit holds 221,177 placed cells, and
239,975 with the taps.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The unit has two clocks, which are asynchronous to each other.

===========  ===============================  ====================================================
Clock        Period                           Drives
===========  ===============================  ====================================================
``clk``      888 ps in func, 10 ns in shift   everything except the register-port front end
``cfg_clk``  10 ns in both modes              cfg input registers, ``cfg_ack`` and ``cfg_rdata``
                                              registers, the acknowledge synchroniser
===========  ===============================  ====================================================

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV for setup and hold, and at FF
(0.77 V, 0 C) for hold. The SRAM views are typical only (0.70 V, 25 C) and
carry a 10% derate, so every figure below that uses an SRAM delay is an
estimate. The macro read access is 218 ps in the typical view, taken as 240 ps
with the derate, and the macro setup is 50 ps.

3.2 Resets
----------

Each clock has its own active-low reset. ASAP7 has no scan flop with an
asynchronous reset, so each reset passes a two-flop synchroniser (``acb_sync``)
in its own domain and then acts synchronously. Both clocks must run while their
reset is low, and a reset must be held low for at least four cycles of its own
clock.

``rst_n`` is synchronised once in the top. Each partition registers its
``rst_n`` input once before use, and the top registers its own copy the same
number of times, so the top and all partitions leave reset in the same cycle.
Port outputs reach their reset values at most 5 ``clk`` edges after ``rst_n``
falls, and the internal reset ends at most 5 ``clk`` edges after ``rst_n``
rises. A testbench must not count on an exact number and waits for ready
instead.

The effect of each reset alone is given below.

=================  ==========================================================  ==========================================
Reset              Cleared                                                     Kept
=================  ==========================================================  ==========================================
``rst_n``          wait table, warp wait holds, lane queues, every group's     SRAM contents, the ``clk``-side register
                   pipeline, write-back registers, event queues and update     acknowledge flop, the register read-data
                   FIFOs, the copy engine (command queue, descriptor valid     hold register, every ``cfg_clk`` flop
                   bits, tag in-flight bits, free list, barrier slots,
                   response buffer), the register block
``cfg_rst_n``      the registered request, the flag that holds a new request   the ``cfg_clk`` input registers, the
                   until the synchronised acknowledge has been low,            acknowledge synchroniser and every ``clk``
                   ``cfg_ack`` and ``cfg_rdata``                               flop, so the registers and the whole
                                                                               datapath run on
=================  ==========================================================  ==========================================

An access in flight when ``rst_n`` falls may or may not be performed. A
write-back that is still pending when the reset clears the groups is lost,
and with it every write to its word that it has not yet written, including
full writes and sector writes taken while the word was in flight (section
5.4, rule 2). A pending write-back waits only behind sector writes to its bank. If
sector writes take the bank's port in every cycle from the one after its word
came in flight, the write-back never reaches the SRAM and the word keeps the
value it had before it came in flight. The sectors of responses sampled up to
the fall of ``rst_n`` reach their banks until the groups are cleared, so a
fabric that sends one response a cycle into the bank up to the fall keeps
the write-back pending to the end. Software re-initialises the barriers that
it needs after a reset. The fabric is reset by
the same ``rst_n`` and discards reads in flight, and section 6.8 covers a
fabric that does not. The load-store neighbour is reset by the same ``rst_n``.

The register handshake across either reset is given in the interface
specification (Lorient-ACB Interface, section 6).

3.3 Modes
---------

``func`` is the functional mode. ``shift`` is scan shift at 100 MHz, in which
``scan_en`` is held at 1 by case analysis. Every flop is a scan flop, every
``acb_clock_gate`` takes ``scan_en`` on its test enable, and a chain never
mixes clocks (section 13).

4 Memory map, barrier word and op codes
=======================================

4.1 Word address
----------------

Addresses on the load-store and copy paths are 13-bit word addresses of 8
bytes. Consecutive words fall in consecutive banks, and an aligned 64-byte
sector fills one row of all eight banks of one group. The fields are listed
below.

==========  ==============  ===================================
Bits        Field           Meaning
==========  ==============  ===================================
2:0         bank            bank within the group
4:3         group           bank group 0 to 3
12:5        row             SRAM row within the bank
==========  ==============  ===================================

4.2 Barrier word
----------------

A barrier is one bank word with the fields below.

======  ============  ===========================================================
Bits    Field         Meaning
======  ============  ===========================================================
31:0    tx_count      signed byte count still expected, saturating
46:32   pending       arrivals still expected in this phase
61:47   expected      arrivals per phase, reloaded into pending on completion
62      reserved      written 0 by every barrier op. After the error-bit ECO, the
                      error bit (section 4.5)
63      phase         phase parity
======  ============  ===========================================================

4.3 Op codes
------------

The load-store op field has the codes below. ``sat()`` saturates to the signed
32-bit range instead of wrapping.

====  =================  ========  =================================================================  ===================
Code  Op                 Class     Effect on the word                                                 Return
====  =================  ========  =================================================================  ===================
0     ``LOAD``           read      none                                                               the newest value
1     ``STORE``          write     mask 0xFF is a full write of the data, any other non-zero mask     none
                                   is a read-modify-write of the selected bytes, mask 0 does nothing
2     ``BAR_INIT``       write     phase 0, reserved 0, expected and pending = data[14:0],            none
                                   tx_count 0
3     ``BAR_ARRIVE``     RMW       pending - 1 (held at 0), tx_count = sat(tx_count + data[31:0])     none
4     ``BAR_EXPECT_TX``  RMW       tx_count = sat(tx_count + data[31:0])                              none
5     ``BAR_WAIT``       read      none, data[0] is the parity P waited on                            1 if phase != P
                                                                                                      (passed), else 0
                                                                                                      (registered)
6, 7  none               none      none                                                               none
====  =================  ========  =================================================================  ===================

The copy engine's barrier update sets tx_count = sat(tx_count - bytes). A store
with mask 0 and the codes 6 and 7 pass through the pipeline in lane order
without touching the SRAM.

4.4 Completion and waits
------------------------

After any read-modify-write barrier update (``BAR_ARRIVE``, ``BAR_EXPECT_TX`` or
a copy update) whose result has pending and tx_count both 0, the bank flips
phase, reloads pending from expected and sends a completion event for (address,
old phase) to the top. ``BAR_INIT`` never completes a phase by itself. Note that
a barrier with expected 0 completes on every update that leaves tx_count at 0,
and after the error-bit ECO a copy update that lands before the bytes it
covers are counted sets its error bit instead (section 4.5).
After the error-bit ECO, the word's error bit must also be 0 (section 4.5).

A wait is resolved at the bank on the word's newest value. A passed wait sends a
PASSED event for its warp, and a registered wait sends a REGISTERED event
(warp, address, P). Every wait produces exactly one event. Each bank's events
leave in the order of its grants, so the wait table sees a registration before
any completion of that barrier that the bank performed after it.

4.5 Error bit (ECO)
-------------------

An ECO after sign-off makes bit 62 of the barrier word an error bit. It changes
the bank group's barrier updater alone (section 5.9), and the partition's
outline, pins and event encoding stay as signed off. This section gives the
behaviour after the ECO. Sections 4.2 to 4.4 hold for both designs, except
where this section replaces them, and the signed-off design writes bit 62 as 0
on every barrier update.

A read-modify-write barrier update (``BAR_ARRIVE``, ``BAR_EXPECT_TX`` or a copy
update) whose result has pending 0 and tx_count below 0 sets the error bit. It
writes the new pending and tx_count, keeps phase and expected, does not reload
pending and sends no completion event. Either count can lead there:

* the last arrival brings pending to 0 while tx_count is already negative,
  because more bytes were counted than the phase expected, or
* with pending already 0, an arrival, a ``BAR_EXPECT_TX`` or a copy update
  takes tx_count below 0.

A negative tx_count while arrivals are still pending is not an error, because
a later arrival can still bring the bytes that it expects. The saturated
tx_count is the one tested, so a sum that saturates at the positive limit is
not negative.

Once pending is 0 (a barrier with expected 0, or after the phase's last
arrival), a ``BAR_EXPECT_TX`` no longer rescues a count that has gone below 0.
The order between a lane's update and a copy update on one word is free
(Lorient-ACB Interface, section 7.1), and so is the order between two lanes.
Software must therefore raise every byte count before any copy update that
it covers can land once pending can be 0: it carries the bytes on the
arrival itself (``BAR_ARRIVE`` with a positive count), or it issues the copy
command, or the phase's last arrival, only after a ``LOAD`` of the barrier
has returned the raised tx_count. A barrier with expected 0 that takes its
bytes by ``BAR_EXPECT_TX`` must follow the second rule.

The completion of section 4.4 also needs the error bit of the word before the
update to be 0. While the bit is set, every update changes pending and
tx_count as section 4.3 gives, but none flips the phase, reloads pending or
sends an event, even one that leaves both counts at 0. Only a write clears the
bit. The other ops behave as listed below.

=================  =============================================================================
Op                 With the error bit set
=================  =============================================================================
``LOAD``           returns the word with bit 62 set
``STORE``          writes bit 62 like any data bit, so a store can set or clear it. A set bit
                   acts as if an update had set it
``BAR_INIT``       writes phase 0, error 0, expected and pending = data[14:0] and tx_count 0
``BAR_WAIT``       passes or registers on the phase as in section 4.4. A wait on the current
                   parity registers and is not woken while the bit is set
=================  =============================================================================

Warps that wait on the barrier stay waiting, and software finds the error by a
``LOAD``. Before it repairs the word, every copy update counted on the barrier
must have reached its bank. ``COPY_COUNT`` counts a copy when its last update
leaves the copy engine, and the update can then still wait in the group's
update FIFO (section 5.8) while lanes or sector writes hold channel 8 off the
bank, without bound under the fixed priority (section 14). Software therefore
repairs only after ``COPY_COUNT`` has counted every copy on the barrier and
``CE_STATUS.busy`` reads 0, so that no fabric read and no sector write is
left, and after no lane request has reached the barrier's group for 128
cycles. With channel 8 alone at the banks, an update to a word other than
the one in flight waits at most for the write-back, about four cycles, so
the FIFO's eight entries drain well inside that time. It then stores
the word with error 0, pending 0, tx_count 0 and the same phase and expected,
and sends ``BAR_EXPECT_TX`` with 0 bytes after the store: from the same lane,
whose requests are performed in order, or from another lane only after a
``LOAD`` has returned the stored word. That update completes the phase as in
section 4.4, so the waiting warps are woken and pending is reloaded. A copy
update that lands after the repair counts into the repaired phase or a later
one, where it sets the bit again or completes a phase early, and no error
shows the second case. ``BAR_INIT`` also clears the bit, but it sets phase 0,
so it releases only the warps that wait on parity 0, at the next completion.
Warps that wait on parity 1 stay registered until a phase of parity 1
completes.

5 Bank group
============

5.1 Structure
-------------

A bank group holds eight banks behind ``acb_bank_sram``. Each bank has its own
fixed-priority arbiter, barrier updater, write-back register and event queue.
Requests from the eight lane ports enter a request crossbar, and read data
leaves through a return crossbar to the port that asked. The group takes one
sector write and one barrier update per cycle from the copy engine, and sends
up to two events per cycle to the top.

Port p of a group is lane p, or lane 7 - p when ``group_mirror`` is 1.
``lane_stall``, ``lane_kill`` and the return valids are indexed by port, and
the top maps them to lanes.

5.2 Pipeline
------------

Every latency of the unit is set by the four-stage bank pipeline below.

=====  ==========================================================================================
Stage  Work
=====  ==========================================================================================
G0     lane, sector and update requests registered at the partition pins
G1     crossbar, arbitration, forwarding check, SRAM address and write data driven. The macro
       samples at the end of the cycle
G2     read data (240 ps after the edge, estimate) captured in the read-data register
G3     forwarding mux, then the return crossbar into the output registers. The updater computes
       the new word into the write-back register and the event into the event queue or the
       group's event output register
=====  ==========================================================================================

5.3 Arbitration
---------------

Each bank grants at most one requester per cycle by fixed priority, and every
other requester for that bank waits until it is granted. This is the priority
scheme of the Storage Control Unit in the AN/UYK-17 Signal Processing Element
Architecture, section III, where each memory module has its own priority
circuit, the highest-priority requesting channel is given the go-ahead, the
others halt until they are granted, and priority is set by the channel's
position. The channels are listed below, and the highest number wins.

========  ==========================================
Channel   Requester
========  ==========================================
0 to 7    lane 0 to 7 (the lane's true number)
8         copy-engine barrier update
9         copy-engine sector write
========  ==========================================

A sector write never waits. A lane can be starved by higher channels, as in the
reference.

Arbitration is strict. If the highest pending requester of a bank cannot be
granted in a cycle (a read-modify-write blocked by section 5.4, no room in the
event queue, or the lane killed), no lower requester is granted in that cycle.
The write-back may still use the port in such a cycle.

5.4 Read-modify-write and forwarding
------------------------------------

A partial store, ``BAR_ARRIVE``, ``BAR_EXPECT_TX`` and a copy update are
read-modify-writes. They read in G1 and their new word enters the bank's
write-back register at the end of G3.

The in-flight word W of a bank is the word of any read-modify-write-class
access in G2 or G3, or in the valid write-back register. A full write (full
store, ``BAR_INIT`` or sector write) to W while W is in flight also counts as
read-modify-write class. The rules below hold in every bank.

1. A read-modify-write to a word other than W is not granted while W is in
   flight, so all read-modify-writes in flight in a bank are to one word.
2. Every access to W while W is in flight (load, wait, read-modify-write or
   full write) takes the newest value by forwarding and does not use the SRAM
   port. A full write to W goes down the pipeline into the write-back register
   instead of the SRAM.
3. The write-back register writes the SRAM in a cycle whose granted access does
   not use the port and that has no sector write to this bank.
4. The write-back has priority over channel 8 and the lanes for the port. A
   granted access that needs the port waits a cycle while the write-back is
   valid, unless the access is to W. A pending write-back therefore waits only
   behind sector writes.
5. Updates to one barrier run at one per cycle, because each takes the previous
   one's result by forwarding.

Accesses to one bank are performed in grant order, and every access sees the
result of every access granted before it.

5.5 Sector writes
-----------------

A sector write carries a row, a bank mask and 512 bits of data already rotated
so that bank b's word is ``sector_data[64b+63:64b]``. It is granted at every
masked bank in the cycle it reaches G1. At a bank whose in-flight word is the
written word, it takes the path of rule 2 in section 5.4 and reaches the SRAM
only through the write-back. At any other bank it writes the SRAM, and a
pending write-back of that bank waits a cycle.

5.6 Events
----------

Each bank has an event queue of 4 entries. A barrier op (``BAR_ARRIVE``,
``BAR_EXPECT_TX``, copy update or ``BAR_WAIT``) is granted only if the queue has
room for it and for every barrier op of that bank already in G2 and G3, so the
queue never overflows.

The group sends up to two events per cycle on slots 0 and 1, slot 0 being the
older. Completions go ahead of other banks' registrations and passes, each
bank's events leave in order, and a bank sends at most one event per cycle. An
event carries kind (1 COMPLETE, 2 REGISTERED, 3 PASSED, 0 none), bank, row,
phase and warp. A completion carries the old phase and a registration the
parity P.

5.7 Lane order
--------------

A lane request that is not granted in its cycle in G1 raises ``lane_stall`` for
its port at the end of that cycle (registered). A request that is not granted
because it is killed does not raise a stall. While ``lane_kill`` is 1 for a
port, the group drops every request of that port that it holds or receives,
except the request that is stalled at this group under its own ``lane_stall``.
A dropped request is not performed. The top side of this rule is given in
section 7.1.

5.8 Update FIFO
---------------

Barrier updates from the copy engine enter an 8-entry FIFO at the group's input.
``update_full`` is registered and is 1 while 4 or more entries are occupied,
which leaves room for the four updates the copy engine can still send after it
rises.

5.9 Updater after the error-bit ECO
-----------------------------------

The error bit of section 4.5 is formed in each bank's updater (``acb_bg_updater``)
from signals that it already has, and the updater's signals that the ECO adds
or changes are listed below. The update stays in G3, from the read-data
register to the write-back register in one cycle, and the bank's event queue
and credits follow the updater's ``complete`` output as before.

===============  ==========================================================================
Signal           After the ECO
===============  ==========================================================================
``error``        bit 62 of the old word
``tx_negative``  the sign bit of the 33-bit sum ahead of saturation, which is also the sign
                 of the saturated tx_count
``error_next``   ``error`` or (``pending_zero`` and ``tx_negative``), written to bit 62 of
                 every barrier update
``complete``     ``update`` and ``pending_zero`` and ``tx_zero`` and not ``error``
===============  ==========================================================================

``error`` is taken from the read-data register, which holds the old word after
forwarding (section 5.4), where pending and tx_count are taken too. An update
in the cycle after one that set the bit therefore sees it set, and so does an
update after a store that set it. ``tx_negative`` is taken
from the sum that already feeds tx_count, and the bit gains one gate after it,
beside the saturation mux that tx_count already has. The timing of the
changed loop is judged by the ECO's own sign-off. Each of a group's eight
updaters gains a few gates.
The ECO may touch (add, remove, resize or move) at most 3% of the bank group's
placed instances.

6 Copy engine
=============

6.1 Command
-----------

A copy command is 128 bits with the fields below.

=========  ==================  ===========================================================================
Bits       Field               Meaning
=========  ==================  ===========================================================================
41:0       descriptor line     global byte address bits 47:6 of the descriptor's 64-byte line
57:42      x                   start word within a row
73:58      y                   start row
89:74      z                   start plane
102:90     dst                 shared-memory word address of the tile's first word
115:103    barrier             word address of the barrier that counts the copy's bytes
127:116    reserved            0, ignored by the unit
=========  ==================  ===========================================================================

6.2 Descriptor
--------------

A descriptor is the first 32 bytes of its line and arrives in
``fab_rsp_data[255:0]``. Its fields are listed below.

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
47:0       base            global byte address, bits 2:0 zero
79:48      row pitch       bytes, a multiple of 8
111:80     plane pitch     bytes, a multiple of 8
119:112    width - 1       tile width in words, 1 to 256
127:120    rows - 1        1 to 256
135:128    planes - 1      1 to 256, planes - 1 = 0 is a 2-D tile
255:136    reserved        ignored
=========  ==============  ===================================================

6.3 Descriptor cache
--------------------

The cache has 64 entries in ``fakeram7_64x256``, direct-mapped by line address
bits 5:0. Each SRAM word holds the descriptor in bits 135:0 and the tag (line
address bits 41:6) in bits 171:136, and bits 255:172 are written 0. The valid
bit of each entry is a flop, cleared by ``rst_n`` and by a write of 1 to
``CE_CONTROL.invalidate``.

A miss fetches the line over the fabric with a tag from the common free list and
blocks the command until the line is written. One miss is handled at a time.

An invalidation takes effect in the cycle the register write is performed,
before ``cfg_ack`` rises. A command whose lookup happened earlier keeps the
descriptor it read, and commands accepted after ``cfg_ack`` use the new one. A
fetch in flight when the invalidation arrives is written but not marked valid,
and the command that asked for it still uses it. A fetch is in flight from
its command's lookup miss until its line is written. Software that changes a
descriptor in memory writes ``invalidate`` before it issues commands that name
it.

6.4 Tile walk
-------------

The unit takes up to ten commands before ``cmd_ready`` falls: two in the
registers at the pins, two in the copy engine's command queue, one each in
descriptor lookup, set-up and the walk, and up to three whose reads have all
been issued and wait in the read registers ahead of the pins. While the first command waits for its
descriptor, five are taken. For plane p, row r and word w of the tile, the
source and destination are

* source byte address = base + (z + p) x plane pitch + (y + r) x row pitch +
  (x + w) x 8, modulo 2^48,
* destination word = dst + (p x rows + r) x width + w, modulo 8192.

The walker goes plane by plane and row by row, and within a row through the
aligned 64-byte sectors that the row covers in the order of its words, so a row
that wraps past byte address 2^48 continues at address 0. It issues at most one
read per cycle. A
row of width words starting at byte s covers floor((s + 8 x width - 1) / 64) -
floor(s / 64) + 1 sectors, at most 33. A read waits at the pins while
``fab_rd_ready`` is 0, and none is issued during the quiet window or while no
tag is free.

The unit holds one more read behind the one that waits at the pins, so a
stall costs no cycle beyond its own length. Once the fabric takes the waiting
read, a read that the unit issued during the wait is valid at the next edge.
While a command still has sectors to read, a read whose tag was freed by a
response sampled 6 or more cycles before the waiting read is taken has been
issued by then, because that is the round trip of a tag (section 9.2).

6.5 Tags
--------

Reads take their tags from ``TAGS`` + 8 tags. The free list holds its next tag
ready, so a read takes the lowest tag that was free when the previous read took
its tag, and after the unit has been idle a read can take tag 1 while tag 0 is
free. ``TAGS`` was set to 128 after the first synthesis (148,800 cells at 256,
148,300 at 128, against the estimate of 119,000), so 136 tags are used and the
``fab_rd_tag`` port keeps its 9 bits. The record of a tag holds the destination
word of the first valid word, the first and last valid word in the sector, the
barrier slot and the kind (tile data or descriptor line). Records of tags 0 to 255 are kept in
``acb_tag_sram``. With ``TAGS`` at 256, tags 256 to 263 would keep theirs in
flops. The in-flight bit of each tag is a flop, cleared by ``rst_n``, set at
allocation and checked and cleared at the response. The eight extra tags cover
the unit's own part of a tag's round trip (section 9.2), so ``TAGS`` reads stay
at the fabric.

6.6 Responses
-------------

Responses enter an 8-entry buffer, and ``fab_rsp_credit`` pulses once for each
entry freed. A response whose tag is not in flight (duplicate, unknown, tag 136
or above, or from before a reset) is dropped. No bank word changes, its credit
is returned, ``ERROR_STATUS.unknown_tag`` is set and ``UNKNOWN_TAGS`` counts it.

Otherwise the in-flight bit is cleared, the record is read, and the data is
rotated. When no earlier response waits in the buffer, the record read and the
in-flight check take the tag straight from the ``fab_rsp`` pins in the cycle the
response arrives, while its data is written to the buffer. With a backlog they
take it from the oldest entry, so responses are served in order of arrival.
Valid words f to l of the sector go to destination words d to d + l - f. They
fall in at most two groups, first banks d[2:0] to 7 of group d[4:3], row
d[12:5], then banks 0 to d[2:0] + l - f - 8 of the next block of eight words
(block d[12:3] + 1, modulo 1024). Each group write carries its row and bank
mask, and both leave in the same cycle on the pin sets facing their groups. A
descriptor line goes to the descriptor SRAM instead.

6.7 Byte counts
---------------

The copy engine keeps 4 barrier slots. Each slot holds a barrier address, the
reads outstanding, the sectors since its last update and the bytes accumulated.
A command takes the slot that already holds its barrier, or a free slot, and
waits in the command queue when there is neither. Each written sector adds 8
bytes per valid word to its slot. On every fourth sector of a slot, and when the
slot's last outstanding read of its last command has been written, the
accumulated bytes leave as one update (tx_count - bytes) to the barrier's group,
bank and row. While that group's ``update_full`` is 1, the slot keeps
accumulating.

An update leaves in the same cycle as the last sector write it counts, or later,
and its path to the banks has the same depth. A sector write never waits at its
bank, so a phase never completes before the data that it counts is in the banks.
A command is finished, and counted in ``COPY_COUNT``, when all its sectors are
written and its slot's count is flushed.

6.8 Quiet window
----------------

After the internal reset ends, the copy engine issues no fabric read for
``QUIET_CYCLES`` = 512 cycles, twice the largest fabric latency of 256 cycles.
Commands are accepted and descriptors looked up meanwhile. A response during the
window finds no tag in flight and is dropped as unknown. ``CE_STATUS.quiet`` is 1
during the window.

6.9 Crossing lanes
------------------

Lanes whose pins are on the other side of the die reach ports 4 to 7 of a group
through the bank group on their own side and then the copy engine. Group g
carries four lanes for the group across the engine (group g + 2 mod 4) as a
far set: the top drives ``far_req_in`` set k of group g with the request and
the per-group valid of the lane that port 4 + k of the far group serves, and
group g passes it to ``far_req_out``. The copy engine takes it at
``xin_req`` slot 4f + k, where f is the far group, and passes it straight to
``xreq`` slot 4f + k. The return runs the other way, from ``xret`` to
``xout_ret`` and from ``far_ret_in`` to ``far_ret_out`` of group g. Port
4 + k carries lane 4 + k for groups 0 and 1 and lane 3 - k for the mirrored
groups 2 and 3. The top merges the two far groups' returns of a lane by an
AND-OR with one-hot valids.

The paths through both partitions are combinational, one buffer a bit in
each. A far set enters its group's south edge among the lane's pins, each of
its bits beside the port pin of the same bit, and leaves its inner edge on
the track next to the group's own ports 4 to 7. The copy engine's pins for that set stand across the channel at the same
height, with the pins facing the far group on the opposite edge, so no
crossing net climbs or runs along the top's channels. Runs 002 and 012 showed
that the copy engine cannot carry a fan-out of one input to both far groups,
and run 013 that the top's vertical channels cannot carry the climb to the
engine's bands.

6.10 Lane kill
--------------

The copy engine forms ``lane_kill`` for the whole unit, because it lies between
the groups' bands and every group faces it across a channel. Its ports are
listed below. Index 8g + p of a group-side port is port p of group g, which is
lane p for groups 0 and 1 and lane 7 - p for the mirrored groups 2 and 3.

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
``group_stall``    in   4 x 8  ``lane_stall`` of every group, by group port
``lane_cancel``    in   8      the top's cancel of a held ``BAR_WAIT``, by lane
``group_kill``     out  4 x 8  ``lane_kill`` to every group, by group port
``lane_kill``      out  8      the kill of each lane, to the top's lane queues
=================  ===  =====  ==========================================================

The kill of a lane is the OR of the four groups' stalls for that lane and the
lane's cancel, formed combinationally. The path from a group's stall register
to every group's G1 is given in the partition budgets (Lorient-ACB Partition
Budgets, section 4.3).

7 Top
=====

7.1 Lane ingress
----------------

Every south-edge port is registered at the pin in the strip along that edge.
Each lane's pin register is also its launch register. The top decodes the group from
address bits 4:3 and sends each launched request to the four groups with one
valid for the addressed group (ports 0 to 3 directly, ports 4 to 7 through the
copy engine).

Each lane has a queue of 3 entries, which holds every request received and not
yet safe. A request launched at edge s is dropped when the lane's ``lane_kill``
is 1 in the cycle after edge s or in the cycle after edge s + 1. Otherwise it is
safe at edge s + 2 and leaves the queue. ``lane_kill`` of a lane is the OR of
the four groups' ``lane_stall`` for that lane, formed combinationally in the
copy engine (section 6.10) and sent to every group and to the lane's queue in
the same cycle. What a lane launches in a cycle whose ``lane_kill`` is 1 is
dropped, and the top re-sends the dropped requests in order once it falls.
``ls_req_ready`` is a register, loaded with 1 when the queue holds 2 entries or
fewer after the edge, so conflict-free traffic runs at one request per cycle.

The timing of one stall is shown below for lane L, with request A to group 0
stalled once and requests B and C following it.

====  ========================================================================================
Edge  Event
====  ========================================================================================
0     A is sampled at the pins and launched
1     A reaches group 0 (G0). B is sampled and launched
1-2   A is not granted in group 0
2     group 0 ``lane_stall`` = 1 for L. B reaches its group. C is sampled and launched
2-3   ``lane_kill`` = 1 for L. Group 0 keeps A, which is granted. B and C are dropped
3     group 0 ``lane_stall`` = 0. The top re-launches B
4     the top re-launches C
====  ========================================================================================

A lane's requests are therefore performed in order, and its returns never meet
in one cycle. Each replay costs two cycles on that lane.

7.2 Wait order
--------------

Every ``BAR_WAIT`` gets a ticket in the order in which the waits are taken:
the earlier edge first, and within one edge the lower lane first. The top
launches the waits of the whole unit in ticket order, at most one per cycle. A
lane keeps a wait that is not next in this order at the head of its queue,
unsent, with its later requests behind it.

The wait that is next is held while an earlier ``BAR_WAIT`` of its warp has
been launched and that wait's PASSED or REGISTERED event has not yet been
applied to the wait table. A held wait is launched and cancelled through its
lane's ``lane_kill`` in the next cycle. Its lane then keeps it unsent until
that event is applied, and launches it again in the next cycle, or in the
cycle after the cancel when the event was applied in the cycle of the held
launch. A wait takes its place in the order only when it is launched in a
cycle whose ``lane_kill`` is 0. A replay of a wait that has taken its place
passes the hold. A warp's wait events therefore reach the wait table in the
order in which its waits were taken.

The order is one for the whole unit, so a held wait also holds the later waits
of other warps. The next wait is known one cycle after a launch, so waits of
different lanes launch every two cycles.

7.3 Return merge
----------------

The four groups' returns for a lane are merged by an AND-OR with one-hot valids
into the lane's ``ls_ret`` output register. For lanes whose far groups are on the
other side, the copy engine's merge (section 6.9) supplies one of the inputs.
Every path from a lane pin to a bank and back has the same number of stages.

7.4 Wait table
--------------

The wait table has one entry per warp, with barrier address (13 bits), parity
and valid. Events reach it through one register stage a group, placed beside
the group's event pins (section 8.2). The top applies all events of a cycle (up to two per group), each
group's slot 0 before its slot 1. A REGISTERED event writes the warp's entry and
a PASSED event clears it, so the entry always reflects the warp's newest wait. A
COMPLETE event for (address, P) sets the bit of every warp whose valid entry
matches it and clears those entries. ``wake_valid`` is 1 in a cycle whose
``wake_mask`` has a bit set, and the mask is 0 otherwise. Completions from
several groups in one cycle are ORed into one mask.

7.5 Register block
------------------

The register block is in the ``clk`` domain. It drives ``ce_enable`` and a
one-cycle ``ce_invalidate`` to the copy engine, reads ``ce_busy`` and
``ce_quiet``, and counts the one-cycle pulses ``unknown_tag_pulse``,
``copy_done_pulse`` and ``sector_pulse`` and the cycles with ``wake_valid``. The
map is given in the interface specification (Lorient-ACB Interface, section 5).

7.6 Register-port crossing
--------------------------

The register port follows the Z-bus exchange of the AN/UYK-17 Signal Processing
Element Architecture, section IV. There the controlling unit sets address,
direction and data, raises the command line and waits for the addressed device
to acknowledge the completed operation. This port keeps that four-phase
exchange but has no reject line and no time-out, since the unit always completes
an access.

The ``cfg`` inputs are registered on ``cfg_clk``. The registered request passes
``acb_sync`` into ``clk``, where the access is performed and the acknowledge flop
is set. The read data is captured in a ``clk`` hold register in the same cycle.
The acknowledge passes ``acb_sync`` into ``cfg_clk``, and ``cfg_rdata`` is loaded
from the hold register on the ``cfg_clk`` edge at which the synchronised
acknowledge rises, so it is valid with ``cfg_ack``. Address, data and read data
are held stable while they are sampled, so they cross as qualified data.

8 Latency
=========

Cycles count from the rising edge at which a request is sampled at the unit's
pins (edge 0) to the edge at which the outside samples the result.

8.1 Load
--------

The target is 7 cycles for a conflict-free load, one that no lane, copy update,
sector write or pending write-back meets at its bank. The path is given cycle by
cycle below.

====  ==========================================================================  ======
Edge  Register reached                                                            Cycles
====  ==========================================================================  ======
0     lane pin register in the strip                                              0
1     G0 of the addressed group (through a channel, or the copy engine)           1
2     SRAM samples the address after crossbar and arbitration (G1)                2
3     read-data register (G2), 240 ps access (estimate)                           3
4     group output register after forwarding and return crossbar (G3)             4
5     ``ls_ret`` output register after the merge                                  5
6     outside samples ``ls_ret``                                                  6
====  ==========================================================================  ======

The nominal load latency is 6 cycles, one below the target. The spare cycle is
kept for a transport register where a placed path needs one. If it is used, it
is added on every lane-to-group path and its return, so that every group keeps
the same depth.

8.2 Wake
--------

The target is 13 cycles from the last sector of a phase (its response sampled
at the ``fab_rsp`` pins) to ``wake_valid`` sampled outside, for every phase that
a copy completes with the other traffic running. The nominal path is given
below, edge by edge as the RTL builds it.

====  =========================================================================================  ======
Edge  Register reached                                                                           Cycles
====  =========================================================================================  ======
0     ``fab_rsp`` pin register in the strip                                                      0
1     the copy engine's response input register, the tag record SRAM and the in-flight check     1
2     copy engine output registers: the sector write, and the flush update with its last sector  2
3     G0 of the destination group (sector write) and of the barrier's group (update)             3
4     SRAM writes the sector and samples the barrier read (G1)                                   4
5     read-data register (G2)                                                                    5
6     updater result into the write-back register, completion into the bank's event queue (G3)   6
7     the group's event output register, after the merge                                         7
8     the copy engine's event register at its side edge, facing the group                        8
9     ``wake`` output register after the wait-table lookup                                       9
10    outside samples ``wake_valid``                                                             10
====  =========================================================================================  ======

The event register at edge 8 gives the route from a group to the wait table a
cycle of its own. Placed at the top without that register, the events took 676 to 692 um of route for
156 to 192 um of distance and missed the cycle by up to 201 ps (placement run
005). The bank's event queue costs a cycle even when it is empty, because a
bypass would lengthen the merge path, which is already short of time. The
contention rows below add to the nominal 10 cycles.

===================================================================================  ==========
Contention                                                                           Added
===================================================================================  ==========
A write-back of another word of the barrier's bank is pending when the update        +1
arrives (it writes first)
A lane read-modify-write to another word of that bank was granted in the cycle       +3 instead
before the update arrived (its G2, G3 and write-back cycles)                         of +1
A sector write to the barrier's bank in the cycle the update or the pending          +1 each
write-back wants the port (the last sector itself, when it shares the bank)
Event merge, with other completions of the group or an older event of the bank       +1 per two
ahead of this completion                                                             ahead
===================================================================================  ==========

A lane read-modify-write ahead of the update gives 10 + 3 = 13 cycles, the
largest single contention within the target. With a sector write to the
barrier's bank in the same wait it takes 14 cycles, past the target. Two or
more sector writes to the barrier's bank during that wait, many completions
ahead in one group's merge, or an event queue without room can also take a wake
past 13 cycles. These cases need a burst of responses aimed at one
bank or many barriers completing in one group in one cycle. The workload's
``wake_latency_cycles`` figure measures what the traffic gives.

A completion that waits in its bank's event queue and the group's merge, and a
lane's barrier op that waits for room in its bank's event queue, have no bound
while other banks of the group keep sending events. All of them are served once
that traffic stops.

8.3 Other latencies
-------------------

A replay after a stall costs 2 cycles on the lane (section 7.1). A ``BAR_WAIT``
that is next in the wait order when it is sampled, and whose warp has no wait in
flight, produces its event at the wait table 6 cycles after it is sampled. The
next wait of the same warp, from its lane or another, launches 7 cycles after
it, or 8 when it is first launched 6 cycles after it, in the cycle in which that
wait's event is applied. Waits of different lanes launch two cycles apart
(section 7.2).

A register access is acknowledged at a fixed ``cfg_clk`` edge while ``clk`` runs
at its functional period (888 ps) and is out of reset. Counted from the edge at
which ``cfg_req`` is first sampled at 1 (edge 0), the requester samples
``cfg_ack`` at edge 4, or at edge 7 counted from the edge at which ``cfg_rst_n``
is first sampled at 1 if that is later.

9 Throughput
============

9.1 Load-store
--------------

Eight lanes of 8 bytes give 64 bytes per cycle (72 GB/s) for conflict-free loads
and full stores, in which each lane sends one request per cycle and every bank
is hit by one lane per cycle. ``ls_req_ready`` stays 1 in such traffic because
only the two requests launched last are unsafe (section 7.1).

9.2 Copy
--------

Copies move 64 bytes per cycle with up to ``TAGS`` = 128 cycles of fabric latency at the
pins, with responses in any order. The rate holds for tiles whose rows start
64-byte aligned and whose width is a multiple of 8 words. Otherwise a sector
carries fewer valid bytes and the rate falls in proportion.

The tag budget that holds this rate is derived below. A tag is taken from the
free list 3 cycles before its read is sampled at the ``fab_rd`` pins (free list,
copy engine output register, strip register). It returns to the free list 3
cycles after its response is sampled at the ``fab_rsp`` pins (section 8.2, edges
1 and 2, then the free-list write). At one read per cycle, a fabric latency of L
cycles at the pins needs L + 6 tags. With 136 tags, L can be 130 cycles, which
is 2 cycles above the 128 required.

The credit loop is derived the same way. A response sampled at edge 0 frees its
buffer at edge 2. The credit pulse is registered in the copy engine at edge 2
and in the strip at edge 3, and the fabric samples it at edge 4. If the fabric
sends on that credit at the next edge, each credit carries one response per 5
cycles, so 8 credits carry 1.6 responses per cycle. One response per cycle holds
while the fabric adds no more than 3 cycles of its own between a credit and the
response that uses it.

10 Floorplan
============

The floorplan document (Lorient-ACB Floorplan) gives the placement of macros,
pins and grids in detail. The outlines, sizes and margins are derived here.

10.1 Outlines
-------------

The die is 494.856 x 233.280 um, long side south (aspect 2.12). The
partitions tile it with channels of at most 12 um, which hold the top's logic.
The regions are listed below as built (``flow/common/plan.tcl``). The outline
is frozen with the RTL, and the limits hold each level's die area to it
(bank group at most 20,600 um2, copy engine at most 17,800 um2, top at most
115,500 um2).

======================  ==================  ==================  ===========
Region                  x (um)              y (um)              Orientation
======================  ==================  ==================  ===========
south strip (top)       0 to 494.856        0 to 11.904
``u_bank_group_0``      0 to 196.128        11.904 to 116.640   R0
``u_bank_group_1``      0 to 196.128        128.544 to 233.280  R0
``u_copy_engine``       207.360 to 287.496  11.904 to 233.280   R0
``u_bank_group_2``      298.728 to 494.856  11.904 to 116.640   MY
``u_bank_group_3``      298.728 to 494.856  128.544 to 233.280  MY
======================  ==================  ==================  ===========

The vertical channels run at x 196.128 to 207.360 and 287.496 to 298.728
(11.232 um), and the horizontal channels at y 116.640 to 128.544 (11.904 um)
on each side. The first plan (452 x 225 um, bank groups of 190 x 100.5 um and
a copy engine of 48 x 213 um) grew at the first placements to meet the
utilisation targets (run 003), and the copy engine by 15.12 um more when the
wait table moved into it (run 020, Lorient-ACB Change Proposal: Wait Table in
Engine). The derivation in section 10.2 is that of the first plan.

10.2 Sizes and utilisation
--------------------------

Utilisation is cells (taps, buffers and the clock tree included, fill excluded)
plus macros over the core of the placed and routed design. Taps, repair and the
clock tree add 7 to 10 points to the synthesised area. The derivation is given
below. The cell areas are estimates (0.15 um2 per cell in a bank group and 0.126
um2 in the copy engine).

=========================================  ===================  ===================
Item                                       Bank group           Copy engine
=========================================  ===================  ===================
Outline                                    190 x 100.5 um       48 x 213 um
Area                                       19,095 um2           10,224 um2
Macros                                     8 x 16.72 x 42.0     33.25 x 46.8 +
                                           = 5,618 um2          2 x 8.36 x 33.6
                                                                = 2,118 um2
Synthesised cells (estimate)               3,300 um2            2,400 um2
Synthesised utilisation                    46.7%                44.2%
Placed utilisation (plus 7 to 10 points)   53.7 to 56.7%        51.2 to 54.2%
Target                                     54%                  52%
=========================================  ===================  ===================

At the low end of the range both partitions meet their targets. At the high end
the bank group needs about 960 um2 more area (5 um of height) and the copy
engine about 430 um2 more (2 um of width). The first placement shows where in
the range they fall, and the outlines are set from it.

In a bank group the eight SRAMs stand in one row along the north edge, 42 um
tall, in facing pairs with each pair's arbiters and updaters in the column
between them. 8 x 16.72 = 134 um of macros leave 56 um for four columns of
about 14 um. The crossbar band fills the 58.5 um below them. Ports 0 to 3 enter
on the south edge. Ports 4 to 7, sector writes and updates enter on the inner
edge, which faces the copy engine in every placement because groups 2 and 3 are
mirrored. In the copy engine the response path sits at the south end under the
fabric pins, the tag tables in the middle and the descriptor SRAM at the north
end.

10.3 Pins
---------

Partitions put their signal pins on M3 and M5 on north and south edges and on
M4 and M6 on east and west edges. The pin counts of the densest edges against
their slots at two tracks apart (M3 36 nm, M4 and M5 48 nm, M6 64 nm pitch) are
listed below.

=======================================  ======  ============  ======  ========
Edge                                     Length  Pins          Slots   Use
=======================================  ======  ============  ======  ========
bank group inner edge (M4, M6)           100.5   1,198         1,831   65%
copy engine side edge (M4, M6)           213     3,071 to      3,882   79 to 81%
                                                 3,142
copy engine south edge (M3, M5)          48      537           1,166   46%
bank group south edge (M3, M5)           190     about 690     4,617   15%
top south edge (M3, M5, M7)              452     2,050         14,516  14%
=======================================  ======  ============  ======  ========

Each copy-engine side edge carries two group-facing pin sets of 1,190 pins
(crossing-lane ports 632, sector write 529 and update 29), the 632 pins of the
crossing lanes it takes from the strip, and either the command (130) or the
fabric-read (59) pins low on the edge. It is the densest edge of the design.
The group-facing pins stand at the heights of the facing inner-edge pins, so
nets cross a vertical channel straight. The crossing-lane pins from the strip
are interleaved in the remaining slots, and their nets reach them up the
vertical channel on M5 and M7. The copy engine's south edge carries the 523
fabric-response pins and 14 pins of clock, reset, scan and control.

The lane-kill ports (section 6.10) add 32 pins to each side edge, the 8
``group_stall`` and 8 ``group_kill`` pins of each facing group at its band's
height, and 16 pins to the south edge. The counts above do not include them.

The top pin order is given in the integration notes (Lorient-ACB Integration
Notes, section 2).

10.4 Channels and crossing lanes
--------------------------------

About 632 nets each way (four lanes of 93 request and 65 return bits) must
cross the die. They travel from the lane pins along the strip and the
horizontal channel to the copy engine, and from it into the far groups across
the vertical channel. A 12 um channel has 437
horizontal tracks on M4 and M6, of which about 350 are free of power straps, so
the strip and the horizontal channel carry about 320 of a side's nets each, 91%
of the free tracks. The far groups reach the south edge over the near groups on
M7, which is vertical and free over the partitions.

10.5 Partition port budgets
---------------------------

Every partition path across a boundary takes one cycle. The first budgets are
listed below as the latest arrival at an input pin and the latest time an output
must leave its pin, both after the mean clock arrival. The crossing rows are
those in force; the other rows were revised by synthesis and placement, and the
partition budgets document gives the set in force. The same set holds
in all four bank-group placements, and flat timing across both levels with each
partition's parasitics confirms it.

======================================================  ============  ==========  ====================================
Pins                                                    Arrival (ps)  Leave (ps)  Inside the partition
======================================================  ============  ==========  ====================================
group ``lane_req_*``, ``sector_*``, ``update_*``        560                       301 ps to the G0 register
group ``lane_kill``                                     380                       481 ps to arbitration and SRAM setup
group ``lane_stall``                                                  100         register at the pin
group ``lane_ret_*``, ``event_*``, ``update_full``                    220         register at the pin
group ``far_req_in_*``                                  200                       193 ps feedthrough to ``far_req_out``
group ``far_req_out_*``                                               393
group ``far_ret_in_*``                                  400                       238 ps feedthrough to ``far_ret_out``
group ``far_ret_out_*``                                               638
copy engine ``xin_req_*``                               405                       198 ps feedthrough to ``xreq``
copy engine ``xreq_*``                                                603
copy engine ``xret_*``                                  190                       198 ps feedthrough to ``xout_ret``
copy engine ``xout_ret_*``                                            388
copy engine ``cmd_*``, ``fab_rsp_*``, ``fab_rd_ready``  400                       461 ps to registers or the tag SRAM
copy engine other outputs                                             220         register at the pin
======================================================  ============  ==========  ====================================

The usable cycle is 888 - 27 = 861 ps. The ``lane_stall`` to ``lane_kill`` path
is the tightest, 141 ps in the group, 199 ps across the channels and through the
OR in the copy engine, and 521 ps in the receiving group. The partition budgets
document gives the budgets now in force (Lorient-ACB Partition Budgets, section
4).

11 Clocking
===========

``clk`` enters at the middle of the south edge. The top's tree drives the strip
and channel flops and the clock pins of the five partitions, each of which has
its own tree. The top's tree is balanced to the partitions' insertion delay, which
is taken from each partition's timing model and treated as the latency of its
clock pin. The top's own registers therefore see the same mean arrival as the
partitions' registers, and port budgets are counted from it. This also protects
the short paths between the strip registers and partition pins from hold
failures. The four bank groups are one abstract and share one insertion delay.

``cfg_clk`` enters on the west edge and drives only the ``cfg_clk`` flops near it.
It is not balanced to ``clk``, because every path between the two clocks passes a
synchroniser or is qualified data.

12 Power and IR drop
====================

12.1 Power estimate
-------------------

The power estimate behind the IR-drop split is built from the planned size of
each level (section 2) and the macro estimates, at 1.125 GHz and 0.70 V. Every
figure in this section is an estimate unless a run is named. The assumptions
are:

* logic, 2 fF switched per cell at an activity of 0.10, so 0.10 x 2 fF x
  (0.70 V)^2 x 1.125 GHz = 0.11 uW per cell,
* clock tree, each register's clock pin with its share of the tree switches
  2 fF every cycle, so 2 fF x (0.70 V)^2 x 1.125 GHz = 1.10 uW per register,
  with no credit for clock gating. The registers are those of the synthesis
  (section 2.1),
* leakage, 0.05 uW per cell,
* macros, 3 mW for each bank SRAM and 2 mW for each other macro, with its clock
  running. The SRAMs' Liberty views carry their power, so sign-off adds no
  estimate on top of them.

The resulting estimate per level is listed below in mW. The total column counts
the four bank groups.

=============  =======  =========  ===========  =====  =====  =======  ========  =====
Level          Cells    Registers  Macros       Logic  Clock  Leakage  Instance  Total
=============  =======  =========  ===========  =====  =====  =======  ========  =====
top            13,027   4,598      0            1.4    5.1    0.7      7.2       7.2
bank group     28,074   5,444      8 x 3 = 24   3.1    6.0    1.4      34.5      138.0
copy engine    32,645   8,406      3 x 2 = 6    3.6    9.3    1.6      20.5      20.5
unit           157,968  34,780     102          17.4   38.3   7.9                165.7
=============  =======  =========  ===========  =====  =====  =======  ========  =====

At 0.70 V the unit draws about 237 mA on each rail, 1.44 W/mm2 over the
0.1154 mm2 die. The first estimate, from the estimated cell counts with 30% of
them taken as registers, was 160.3 mW. The planned size has 33% more cells,
but its registers are 22% of them, so the estimate rises by 3%.

The sign-off power of each level, at the typical corner with the activity of
the workload test, is listed below in mW against the estimate (run 034). The
top's own figure is its sign-off power less the power that its sign-off gives
its partitions, and the unit's adds the four bank groups.

=============  ========  ========  ==========  ======  ===============================================
Level          Estimate  Sign-off  Cells and   Macros  Run
                                   clock tree
=============  ========  ========  ==========  ======  ===============================================
top            7.2       9.6       9.6         0       run 034
bank group     34.5      35.7      10.3        25.4    run 026's layout, run 034's sign-off
copy engine    20.5      25.5      10.0        15.5    run 033's layout, run 034's sign-off
unit           165.7     177.8     60.7        117.1
=============  ========  ========  ==========  ======  ===============================================

The cells and the clock tree come within 5% of the estimate in the unit (60.7
against 63.7 mW), but the macros draw 15% more (117.1 against 102 mW). Each
macro's Liberty view charges 1.345 pJ on each clock edge, 3.0 mW for a clock
at 1.125 GHz. A bank SRAM reads 3.2 mW, close to its 3 mW. The copy engine's
macros draw 15.5 mW against the 6 mW of the estimate, because the descriptor
SRAM reads 3.2 mW and each tag register file 6.2 mW on its separate read and
write clocks. The unit therefore draws 7.3% more than the estimate, about
254 mA on each rail. The top's sign-off reads 179.30 mW for the unit, 1.5 mW
more, because it holds each partition at its configured power (36.0 mW for a
bank group and 25.7 mW for the copy engine, 169.7 mW in all) and not at the
partitions' own figures of run 034.

12.2 IR-drop split
------------------

The static IR-drop limit is 2.5% per rail, 17.5 mV at 0.70 V. A cell in a
partition sees the drop of the top's grid at its partition's feed plus the drop
of the partition's own grid, so the two shares must add to 2.5%. The limit is
shared as 2.0% (14.0 mV) for the top and 0.5% (3.5 mV) for each partition.

The top takes the larger share because it carries all 237 mA from the feed
points through M9, M8 and its M7 straps, over up to half a feed pitch (25 um)
in each direction. A partition's grid carries only its own current (49 mA for
a bank group, 29 mA for the copy engine), and it is fed at every crossing of
the top's vertical M7 straps with its own M6 straps, so its current travels
only a fraction of the M7 strap pitch on M6 and below. Each of the 40 VSS pads
(section 12.3) carries about 5.9 mA, so the top's grid may have no more than
about 2.4 ohm of effective resistance between a pad and the partition feeds
that it serves. At the sign-off power of section 12.1 (run 034) the currents
are 254 mA for the unit, 51 mA for a bank group and 36 mA for the copy engine,
and the top's grid may have 2.2 ohm.

The drops read at sign-off are listed below against each share. The
partitions' rows are their sign-off of run 034. The top's rows take each
partition at the power that the top's sign-off configuration gives it. Since
run 029 that is 36.0 mW for a bank group and 25.7 mW for the copy engine,
their sign-off power in that run, 0.3 and 0.2 mW above their figures of run
034. Run 028's top readings had 60.0 and 31.5 mW from runs that added the
macro estimates on top of the SRAMs' Liberty views, 101.8 mW more than these
configured powers.

======================================  ======  ===================  ========  ========
Reading                                 Share   Power                VDD       VSS
======================================  ======  ===================  ========  ========
bank group, sign-off                    0.5%    35.7 mW              0.35%     0.26%
copy engine, sign-off                   0.5%    25.5 mW              0.31%     0.22%
top, sign-off (run 028)                 2.0%    281.2 mW (unit)      2.54%     3.18%
top, sign-off (run 034)                 2.0%    179.3 mW (unit)      1.53%     1.91%
top, ``make ir-spread`` (run 028)       2.0%    281.2 mW (unit)      0.92%     0.97%
top, ``make ir-spread`` (run 034)       2.0%    179.3 mW (unit)      0.69%     0.91%
======================================  ======  ===================  ========  ========

The split holds on every reading. Each partition uses at most 70% of its
0.5%. Sign-off's own check of the top takes each partition's current in along
one column through its middle and reads 1.91% on VSS, 96% of the top's share;
the readings with the current spread over the partitions' columns use at
most 46% of it. With the partitions at their sign-off power, the worst
partition and the top add up to 2.26% by sign-off's reading (0.35% and
1.91%) and 1.3% by the spread one (0.35% and 0.91%), against the 2.5% limit.
VSS is the weaker rail at sign-off because the VDD pads stand over every
partition's centre column and the VSS pads 25 um off it, and because the top's
M7 straps stand 4.8 um from the east groups' column on VSS against 0.6 um on
VDD (run 029).

12.3 Feed points
----------------

Sign-off feeds the grid at the bump pitch of 50 um per rail, with 16 um pads.
The feed points are on the M9 straps under each pad, never at every strap. The pads of
each rail stand on a square 50 um grid centred on the die, the VSS grid half a
pitch off the VDD grid both ways, and every pad lies wholly on the die. On the
494.856 x 233.28 um die this gives 45 VDD pads and 40 VSS pads. Each pad feeds
the M9 straps of its rail that lie wholly under it, at points 2 um apart along
each strap.

13 Scan
=======

Every flop is a scan flop and chains never mix clocks. The chains of each level
are listed below. The flop counts are estimates (30% of cells).

=============  =====================  ====================================  ===================
Level          Chains                 Contents                              Flops per chain
=============  =====================  ====================================  ===================
bank group     ``scan_in[1:0]``       the group's flops                     about 3,300
copy engine    ``scan_in[1:0]``       the copy engine's flops               about 2,850
top            ``scan_in[11:0]``      0 to 7 are the groups' chains         top clk chain
                                      (group g on 2g and 2g + 1), 8 and 9   about 3,500,
                                      the copy engine's, 10 the top's       cfg chain about 80
                                      ``clk`` flops, 11 its ``cfg_clk``
                                      flops
=============  =====================  ====================================  ===================

A partition's chains pass through the top by wire only. In the RTL every
``scan_out`` is 0 and ``scan_in`` is unread except where the top passes it to a
partition. The layout flow stitches the chains. At 10 ns per shift cycle the
longest chain loads in about 35 us.

14 Known limits
===============

The following limits were found by reasoning while this specification was
written. Figures are derived here or marked as estimates, except where a run is named.

* The wake target holds with one contention case at a time. With the nominal
  path at 10 cycles, a lane read-modify-write to another word of the barrier's
  bank granted the cycle before the update (+3) gives 13, and any further
  contention in the same phase (section 8.2) exceeds the target. The workload
  measures 11 at its default seed and at most 13 over seeds 1 to 10 (run 011,
  ``make wake-seeds``).
* A duplicate response that arrives after its tag has been allocated again
  cannot be told from the new read's response and is written as its data.
  Because a freed tag returns to the free list 3 cycles after its response
  (section 9.2) and the free list picks its next tag by lowest number, a freed
  tag can be reused within a few cycles, so the fabric must never repeat a
  response (Lorient-ACB Integration Notes).
* A lane can be starved by higher lanes and by copy traffic on its bank, as in
  the reference arbitration.
* The copy engine's side edges use 79 to 81% of their pin slots at two tracks
  apart (section 10.3), and the strip and horizontal channels 91% of their free
  horizontal tracks (section 10.4).
* Every SRAM delay, the utilisation range and the power estimate rest on
  estimates and on a typical-only SRAM model.
* After the error-bit ECO, a byte count that falls short by exactly the bytes
  of copy updates still to come reaches 0 at an earlier update instead of
  going below 0. The phase then completes before the rest of the copy is
  written, as in the signed-off design, because the error bit catches only a
  count that goes below 0 (Lorient-ACB Model Checking, section 4.4).
* After the error-bit ECO, a copy update that lands before the byte count it
  covers has been raised, once pending is 0, sets the error bit and holds the
  phase, where the signed-off design completed it later. Software orders the
  two as section 4.5 gives.
* The repair of an errored barrier rests on software's quiet period after
  ``CE_STATUS.busy`` reads 0 (section 4.5). The unit has no status that shows
  a counted copy update still waiting in a group's update FIFO.
