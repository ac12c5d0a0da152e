======================
Lorient-ACB Interface
======================

1 Ports
=======

Lorient-ACB is seen from outside through eight load-store lanes, a copy command
port, a fabric read and response port pair, a warp wake output, a register port
on its own clock, and scan. Every functional port is sampled or driven by a
register at the pin. The budget of a port is the outside's share of the period,
counted from the mean clock arrival at the unit's registers. It applies as input
delay to inputs and as output delay to outputs.

Lane fields are packed by lane. Field F of width W for lane L is
``F[W*L+W-1:W*L]``, so for example ``ls_req_op`` of lane L is
``ls_req_op[3L+2:3L]``. Every port of the unit is listed below.

==================  ====  =======  ===========  ========  ==================================================
Port                Dir   Width    Clock        Budget    Meaning
==================  ====  =======  ===========  ========  ==================================================
``clk``             in    1                               core clock
``rst_n``           in    1        async                  core reset, active low, synchronised inside
``cfg_clk``         in    1                               register-port clock, asynchronous to ``clk``
``cfg_rst_n``       in    1        async                  register-port reset, active low, synchronised
                                                          inside
``ls_req_valid``    in    8        ``clk``      315 ps    lane L request valid (bit L)
``ls_req_op``       in    8 x 3    ``clk``      315 ps    op code (Lorient-ACB Specification, section 4.3)
``ls_req_warp``     in    8 x 6    ``clk``      315 ps    warp number
``ls_req_addr``     in    8 x 13   ``clk``      315 ps    word address (Lorient-ACB Specification,
                                                          section 4.1)
``ls_req_data``     in    8 x 64   ``clk``      315 ps    store data or barrier operand
``ls_req_mask``     in    8 x 8    ``clk``      315 ps    byte mask of a store, bit i selects
                                                          ``data[8i+7:8i]``
``ls_req_ready``    out   8        ``clk``      315 ps    lane L can take a request (registered)
``ls_ret_valid``    out   8        ``clk``      315 ps    lane L return valid
``ls_ret_data``     out   8 x 64   ``clk``      315 ps    return data, defined only with its valid
``cmd_valid``       in    1        ``clk``      355 ps    copy command valid
``cmd_data``        in    128      ``clk``      355 ps    copy command (Lorient-ACB Specification,
                                                          section 6.1)
``cmd_ready``       out   1        ``clk``      355 ps    a command can be taken (registered)
``fab_rd_valid``    out   1        ``clk``      400 ps    fabric read valid
``fab_rd_addr``     out   48       ``clk``      400 ps    byte address, bits 5:0 zero
``fab_rd_tag``      out   9        ``clk``      400 ps    read tag
``fab_rd_ready``    in    1        ``clk``      400 ps    the fabric takes the read
``fab_rsp_valid``   in    1        ``clk``      400 ps    fabric response valid
``fab_rsp_tag``     in    9        ``clk``      400 ps    tag of the read answered
``fab_rsp_data``    in    512      ``clk``      400 ps    the 64-byte sector
``fab_rsp_credit``  out   1        ``clk``      400 ps    one pulse per response buffer freed
``wake_valid``      out   1        ``clk``      445 ps    ``wake_mask`` is valid this cycle
``wake_mask``       out   48       ``clk``      445 ps    wake every warp whose bit is set
``cfg_req``         in    1        ``cfg_clk``  2,000 ps  register request
``cfg_write``       in    1        ``cfg_clk``  2,000 ps  1 for a write, 0 for a read
``cfg_addr``        in    8        ``cfg_clk``  2,000 ps  register index
``cfg_wdata``       in    32       ``cfg_clk``  2,000 ps  write data
``cfg_ack``         out   1        ``cfg_clk``  2,000 ps  register acknowledge
``cfg_rdata``       out   32       ``cfg_clk``  2,000 ps  read data, valid while ``cfg_ack`` is 1
``scan_en``         in    1        ``clk``      2,000 ps  scan shift enable, 0 in functional mode
                                                (shift)
``scan_in``         in    12       ``clk`` or   2,000 ps  scan chain inputs (Lorient-ACB Specification,
                                   ``cfg_clk``  (shift)   section 13)
``scan_out``        out   12       ``clk`` or   2,000 ps  scan chain outputs
                                   ``cfg_clk``  (shift)
==================  ====  =======  ===========  ========  ==================================================

The budgets of the ``cfg`` and ``scan`` ports are set here. The ``cfg`` budget
leaves 8 ns of the ``cfg_clk`` period inside the unit. The ``scan`` budget
applies in ``shift`` only. Chain 11 is clocked by ``cfg_clk`` and the others by
``clk``. Both resets pass a synchroniser and have no budget. Clock periods are
given in the specification (Lorient-ACB Specification, section 3.1).

2 Transfer rules
================

2.1 Load-store lanes
--------------------

Each lane is a valid/ready channel. A request is transferred at a rising
``clk`` edge at which ``ls_req_valid`` and ``ls_req_ready`` of that lane are
both 1. Valid must not depend on ready. The unit does not require a request to
be held until it is taken. ``ls_req_ready`` comes from a register, is 0 while
the ``clk`` domain is in reset, and stays 1 in conflict-free traffic.

A lane's requests are performed in the order they were transferred. ``LOAD`` and
``BAR_WAIT`` return exactly one ``ls_ret`` each, in request order per lane, and
at most one return per lane per cycle. Other ops return nothing. Returns have no
backpressure. A conflict-free load is returned within the latency given in the
specification (Lorient-ACB Specification, section 8.1).

2.2 Copy commands
-----------------

The command port is valid/ready with the same transfer rule. ``cmd_ready`` is a
register. It is 0 while the ``clk`` domain is in reset, while
``CE_CONTROL.enable`` is 0, and while the two command registers at the pins are
full. Commands are performed in order, and a command is finished when
``COPY_COUNT`` counts it. A copy's effect on memory and on its barrier is given
in the specification (Lorient-ACB Specification, sections 6.4 to 6.7).

2.3 Fabric reads
----------------

The read port is valid/ready. Once ``fab_rd_valid`` is 1, the unit holds it and
the address and tag unchanged until the read is taken, unless ``rst_n`` falls.
A read that the unit issues while one waits is held behind it and is valid at
the edge after the waiting read is taken, so a stall costs no further cycle
(Lorient-ACB Specification, section 6.4). ``fab_rd_addr`` is a
64-byte aligned byte address. Every read is either a 64-byte sector of a tile or
a descriptor line. Tags are described in the specification (Lorient-ACB
Specification, section 6.5). No read is issued while the ``clk`` domain is in
reset or during the quiet window that follows it (Lorient-ACB Specification,
section 6.8).

2.4 Fabric responses
--------------------

Responses are credited and have no ready. The fabric holds ``FAB_CREDITS``
credits after reset, spends one per response, and gets one back for each cycle
in which ``fab_rsp_credit`` is 1. Credits are returned for dropped responses
too. The fabric sends at most one response per cycle, exactly one response per
read, in any order, and no later than the largest fabric latency after the read
was taken, counted at the pins (Lorient-ACB Specification, sections 1, 6.8 and
9.2).

Byte i of the sector is ``fab_rsp_data[8i+7:8i]``, and 8-byte word w is
``fab_rsp_data[64w+63:64w]``. A descriptor is ``fab_rsp_data[255:0]`` of its
line (Lorient-ACB Specification, section 6.2).

2.5 Warp wake
-------------

``wake_valid`` is 1 for one cycle with ``wake_mask`` holding every warp woken in
that cycle. The mask is 0 when ``wake_valid`` is 0. There is no backpressure.
The wake for a registered wait is never sampled before that wait's return.

2.6 Register port
-----------------

The register port is a four-phase handshake on ``cfg_clk``, after the Z-bus
exchange of the AN/UYK-17 Signal Processing Element Architecture, section IV.
The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, then raises
``cfg_req``, and holds all four until ``cfg_ack`` is 1. The unit performs the
access in the ``clk`` domain and raises ``cfg_ack``. For a read, ``cfg_rdata``
is valid when ``cfg_ack`` is 1 and stays valid while it is 1. The requester
then drops ``cfg_req``, and the unit drops ``cfg_ack``. A new request starts
only after ``cfg_ack`` is 0. There is no reject and no time-out. ``cfg_clk``
may stop while ``cfg_req`` and ``cfg_ack`` are both 0. The latency is given in
the specification (Lorient-ACB Specification, section 8.3).

2.7 Scan
--------

In ``shift`` mode ``scan_en`` is 1, both clocks run at their shift period, and
each ``scan_in`` bit shifts through its chain to the same bit of ``scan_out``.
In functional mode ``scan_en`` must be 0.

3 Data at the lanes
===================

The request fields of a lane are ``op`` (3 bits), ``warp`` (6), ``addr`` (13),
``data`` (64) and ``mask`` (8). ``mask`` is used only by ``STORE``. ``data``
carries the store data, the arrival count of ``BAR_INIT`` in bits 14:0, the
byte count of ``BAR_ARRIVE`` and ``BAR_EXPECT_TX`` in bits 31:0 (signed), and
the parity of ``BAR_WAIT`` in bit 0. ``warp`` is used only by ``BAR_WAIT``. A
``LOAD`` returns the word. A ``BAR_WAIT`` returns 1 (passed) or 0 (registered).
The barrier word and the effect of each op are given in the specification
(Lorient-ACB Specification, sections 4.2 to 4.5). After the error-bit ECO,
bit 62 of a barrier word that ``LOAD`` returns is its error bit, and no port
or event encoding changes.

4 Resets at the ports
=====================

The state of the ports of each domain while its reset is in effect is listed
below. Outputs take these values within the reset delay given in the
specification (Lorient-ACB Specification, section 3.2) and keep them until the
internal reset ends. A transfer taken in the edges between the fall of
``rst_n`` and those values is lost by the reset.

=================  =======================================================================
Reset              Port state
=================  =======================================================================
``rst_n``          ``ls_req_ready``, ``ls_ret_valid``, ``cmd_ready``, ``fab_rd_valid``,
                   ``fab_rsp_credit`` and ``wake_valid`` are 0. No register access starts.
                   The register port keeps its handshake (section 6)
``cfg_rst_n``      ``cfg_ack`` is 0 and the registered request is 0. Every ``clk`` port
                   runs on
=================  =======================================================================

After ``rst_n`` the shared memory keeps its contents, and every register has its
reset value. A request in the first cycle in which ready is 1 again is served
normally, as is a register access in the first cycle after either reset.

5 Register map
==============

``cfg_addr`` is the index of a 32-bit register. The registers are listed below.
All are in the ``clk`` domain and are reset by ``rst_n`` only.

=====  ==================  ================== ==========  =================================================================
Index  Name                Access             Reset       Fields
=====  ==================  ================== ==========  =================================================================
0x00   ``ID``              RO                 0x41434201  identification
0x01   ``CE_CONTROL``      RW                 0x00000001  [0] enable, when 0 ``cmd_ready`` stays 0 and every command
                                                          already taken is performed. [1] invalidate, a write of 1
                                                          clears the valid bit of every descriptor cache entry, reads 0.
                                                          Other bits read 0
0x02   ``CE_STATUS``       RO                 0x00000000  [0] busy, a command, descriptor fetch or fabric read is in
                                                          flight or a barrier count is not flushed. [1] quiet, the
                                                          post-reset quiet window is running. If no command is taken
                                                          and no response arrives during the window, the register
                                                          reads 0x00000002 from the end of reset until the window ends
0x03   ``ERROR_STATUS``    RW1C               0x00000000  [0] unknown_tag, a response arrived for a tag not in flight
0x04   ``UNKNOWN_TAGS``    RO, write clears   0x00000000  dropped responses, saturates at 0xFFFFFFFF
0x05   ``COPY_COUNT``      RO, write clears   0x00000000  copy commands finished, wraps
0x06   ``SECTOR_COUNT``    RO, write clears   0x00000000  responses written into the groups, wraps
0x07   ``WAKE_COUNT``      RO, write clears   0x00000000  cycles with ``wake_valid``, wraps
0x08   ``SCRATCH``         RW                 0x00000000  32-bit scratch
other                      none               0x00000000  reads 0, writes ignored
=====  ==================  ================== ==========  =================================================================

The access rules are as follows.

* A write to an RO register is ignored. A write of any value to a register
  marked "write clears" clears it.
* When a hardware set or count and a clearing write fall in one cycle, the
  event of that cycle is kept, so the bit reads 1 or the counter reads 1.
* A response split over two groups counts once in ``SECTOR_COUNT``. A dropped
  response counts in ``UNKNOWN_TAGS`` only.
* A write of 0 to ``CE_CONTROL.enable`` lowers ``cmd_ready`` from the next
  edge. Every command taken up to and including the edge of the write is
  performed, and ``CE_STATUS.busy`` falls once the last of them is finished.

6 Register handshake and resets
===============================

The handshake completes across a reset of either side, so ``cfg_ack`` is never a
short pulse. The cases are listed below.

=====================================================  ============================================================
Case                                                   Outcome
=====================================================  ============================================================
``rst_n`` falls after the access was performed         ``cfg_ack`` stays 1 until ``cfg_req`` falls, then falls
                                                       normally. ``cfg_rdata`` keeps the value read. The access's
                                                       effect on registers is then cleared by the reset
``rst_n`` falls before the access was performed        the access is performed after the reset ends, and
                                                       acknowledged normally
``cfg_req`` raised while ``rst_n`` is low              the access waits and is served after the reset
``cfg_rst_n`` falls while ``cfg_ack`` is 1             ``cfg_ack`` falls. The ``clk`` side drops its acknowledge
                                                       once it sees the request low
``cfg_rst_n`` falls before ``cfg_ack`` rises           the access is performed once or not at all, and the
                                                       requester must treat its effect as unknown
first request after either reset                       served normally
=====================================================  ============================================================

7 Requests that meet
====================

The outcome wherever requests can meet on one address or resource is given
below. Where the order is free, a testbench must accept every order that keeps
each lane's own order and each rule stated here.

7.1 Banks and words
-------------------

=======================================================  ==================================================================
Meeting                                                  Outcome
=======================================================  ==================================================================
Two lanes on one bank in one cycle (G1)                  The higher lane is granted. The lower lane waits at least one
                                                         cycle and its following requests are replayed (Lorient-ACB
                                                         Specification, section 7.1). On one word, the lower lane
                                                         sees the higher lane's result
Two lanes on one bank in different cycles                In each cycle the highest lane waiting at the bank is
                                                         granted, so a later request of a higher lane can go ahead
                                                         of a waiting lower lane. No other order between lanes is
                                                         promised
A sector write and a lane on one bank                    The sector write is granted, and the lane waits as above. On
                                                         one word, the lane sees the sector's data, or a lane store
                                                         replaces it. Between a lane and a copy response the order is
                                                         free
A copy update and a lane load or wait of one word        Performed in grant order, the update first in one cycle. A load
                                                         or wait granted after it sees its result. Nothing is lost
A wait and the completion of its barrier                 A wait granted before the completing update registers and is
                                                         woken by that completion. A wait granted after it passes and
                                                         is not woken. A wait on the parity of the current phase
                                                         registers and is woken by the next completion
Two read-modify-writes to one word                       Back to back, one per cycle, applied in grant order
Two read-modify-writes to different words of one bank    The second waits until the first's write-back is written
                                                         (Lorient-ACB Specification, section 5.4). Both are applied in
                                                         grant order
A full write and a read-modify-write of one word         Applied in grant order. A full write after the read-modify-write
                                                         replaces its result
A sector write to a barrier word                         The word is replaced like any full write. Its counts are lost
An update that leaves pending 0 and tx_count below 0     After the error-bit ECO, the error bit is set and the phase is
                                                         held. Waits on that phase register and are not woken until
                                                         software clears the bit (Lorient-ACB Specification, section
                                                         4.5). The signed-off design leaves the phase waiting for
                                                         tx_count to return to 0
A lane's ``BAR_ARRIVE`` or ``BAR_EXPECT_TX`` and a copy    Applied in grant order, which is free between the lane and the
update on one barrier                                    copy port. After the error-bit ECO, with pending 0, a copy
                                                         update that takes tx_count below 0 before the lane's count
                                                         lands sets the error bit, and the phase is held; in the other
                                                         order the phase completes (Lorient-ACB Specification, section
                                                         4.5)
Two copies or copy and lane store to one destination     The order is free
Two ``BAR_WAIT`` of one warp                             They are applied in the order in which they were taken: the
                                                         earlier edge first, and within one edge the lower lane first.
                                                         The second is launched only after the first's event is
                                                         applied. The newest wait replaces the warp's registration, and
                                                         a passed wait clears it
Completions of several barriers in one cycle             The warps of the completions that reach the wait table in one
                                                         cycle, at most two from each group, are woken in one
                                                         ``wake_mask``. Further completions of a group follow at up to
                                                         two a cycle
=======================================================  ==================================================================

7.2 Fabric and descriptors
--------------------------

=======================================================  ==================================================================
Meeting                                                  Outcome
=======================================================  ==================================================================
A response with a tag not in flight (unknown, out of     Dropped. No bank word or count changes, the credit is returned,
range, or a duplicate of an answered read)               ``ERROR_STATUS.unknown_tag`` is set and ``UNKNOWN_TAGS`` counts
                                                         it
A duplicate that arrives after its tag is used again     Written as the new read's data. The fabric must never send it
A response to a read from before a reset of ``clk``      Dropped as unknown, because no tag is in flight during the
                                                         quiet window (Lorient-ACB Specification, section 6.8) and
                                                         the fabric keeps its latency limit. The fabric is reset by
                                                         ``rst_n`` as well
A descriptor changed in memory                           Commands keep using the cached copy until ``CE_CONTROL``
                                                         invalidate is written. Commands taken after its ``cfg_ack``
                                                         read the new descriptor. A command looked up before it keeps the
                                                         old one
An invalidate during a descriptor fetch                  The fetched line is used by the command that asked for it but
                                                         is not marked valid. A fetch is in flight from its command's
                                                         lookup miss until its line is written
=======================================================  ==================================================================

7.3 Resets
----------

=======================================================  ==================================================================
Meeting                                                  Outcome
=======================================================  ==================================================================
``rst_n`` alone in mid-traffic                           Accesses in flight may or may not be performed, and a pending
                                                         write-back is lost. Every queue, wait, copy and register is
                                                         cleared (Lorient-ACB Specification, section 3.2). Warps that
                                                         were registered are not woken. The register port completes its
                                                         handshake (section 6)
``rst_n`` while responses write a bank in every cycle    The bank's pending write-back is lost with every write that it
                                                         holds, a sector write to its word included, and the word keeps
                                                         its value from before it came in flight (Lorient-ACB
                                                         Specification, section 3.2)
``cfg_rst_n`` alone in mid-traffic                       Only the register port's ``cfg_clk`` side is reset. Every
                                                         ``clk`` port and register runs on
A register access around either reset                    As listed in section 6
=======================================================  ==================================================================

8 Pin order
===========

The pin order below is frozen with the RTL. The south edge is the load-store
neighbour's, which places its own pins in the same order facing these. Pins
use M3, M5 and M7, two tracks apart or more, and each lane keeps its request
and return bits together. Positions are the pin centres from the die's
south-west corner in micrometres, as the floorplan places them. The tables are
written by ``scripts/pin_order.py`` from the top's placed DEF.

The order has not changed since the freeze. When the copy engine became
15.12 um wider (run 020), the fabric pins under it spread over its new width
and the pins of lanes 4 to 7 moved east with their groups. Since run 023 the
command, wake and fabric pins stand under the copy engine's pins of the same
names, from 210.2 to 285.7 um, so the load-store neighbour takes these
positions. Since run 026 each lane's pins stand under the pins of the near
bank group that they feed, in the same order (Lorient-ACB Floorplan, section
4.3), so the lanes' spans moved by up to 20 um. Since run 027 the fabric read
pins stand under the east channel's mouth, from 288.1 to 298.1 um, in the same
order.

The south edge, from west to east, is listed below.

==============  ==========  ====  =======  =======
Port            Bits        Pins  From um  To um
==============  ==========  ====  =======  =======
ls_req_valid    0 to 0      1     2.028    2.028
ls_req_op       0 to 2      3     2.316    2.817
ls_req_warp     0 to 5      6     3.084    4.620
ls_req_addr     0 to 12     13    5.049    8.016
ls_req_mask     0 to 7      8     8.289    10.188
ls_req_data     0 to 63     64    10.448   28.449
ls_req_ready    0 to 0      1     28.716   28.716
ls_ret_valid    0 to 0      1     28.953   28.953
ls_ret_data     0 to 63     64    29.169   47.385
ls_req_valid    1 to 1      1     47.673   47.673
ls_req_op       3 to 5      3     47.916   48.492
ls_req_warp     6 to 11     6     48.876   50.220
ls_req_addr     13 to 25    13    50.697   53.712
ls_req_mask     8 to 15     8     53.937   55.788
ls_req_data     64 to 127   64    56.076   74.097
ls_req_ready    1 to 1      1     74.385   74.385
ls_ret_valid    1 to 1      1     74.601   74.601
ls_ret_data     64 to 127   64    74.892   93.036
ls_req_valid    2 to 2      1     94.544   94.544
ls_req_op       6 to 8      3     94.800   95.340
ls_req_warp     12 to 17    6     95.625   97.104
ls_req_addr     26 to 38    13    97.488   100.449
ls_req_mask     16 to 23    8     100.737  102.480
ls_req_data     128 to 191  64    102.924  120.897
ls_req_ready    2 to 2      1     121.185  121.185
ls_ret_valid    2 to 2      1     121.424  121.424
ls_ret_data     128 to 191  64    121.680  139.884
ls_req_valid    3 to 3      1     140.172  140.172
ls_req_op       9 to 11     3     140.409  140.940
ls_req_warp     18 to 23    6     141.228  142.764
ls_req_addr     39 to 51    13    143.148  146.169
ls_req_mask     24 to 31    8     146.412  148.304
ls_req_data     192 to 255  64    148.560  166.572
ls_req_ready    3 to 3      1     166.833  166.833
ls_ret_valid    3 to 3      1     167.052  167.052
ls_ret_data     192 to 255  64    167.337  185.484
cmd_valid                   1     210.249  210.249
cmd_data        0 to 127    128   210.321  221.724
cmd_ready                   1     221.820  221.820
wake_valid                  1     221.913  221.913
wake_mask       0 to 47     48    221.985  226.161
fab_rsp_valid               1     233.793  233.793
fab_rsp_tag     0 to 8      9     233.865  234.657
fab_rsp_data    0 to 251    252   234.729  257.148
clk                         1     257.193  257.193
fab_rsp_data    252 to 511  260   257.244  280.377
fab_rsp_credit              1     280.449  280.449
fab_rd_valid                1     288.081  288.081
fab_rd_addr     0 to 47     48    288.297  296.433
fab_rd_tag      0 to 8      9     296.592  297.996
fab_rd_ready                1     298.128  298.128
ls_req_valid    4 to 4      1     312.201  312.201
ls_req_op       12 to 14    3     312.489  312.993
ls_req_warp     24 to 29    6     313.212  314.448
ls_req_addr     52 to 64    13    314.721  317.724
ls_req_mask     32 to 39    8     317.961  319.740
ls_req_data     256 to 319  64    319.977  335.745
ls_req_ready    4 to 4      1     335.961  335.961
ls_ret_valid    4 to 4      1     336.208  336.208
ls_ret_data     256 to 319  64    336.465  352.233
ls_req_valid    5 to 5      1     357.852  357.852
ls_req_op       15 to 17    3     358.137  358.620
ls_req_warp     30 to 35    6     358.864  360.144
ls_req_addr     65 to 77    13    360.369  363.393
ls_req_mask     40 to 47    8     363.612  365.392
ls_req_data     320 to 383  64    365.628  381.392
ls_req_ready    5 to 5      1     381.648  381.648
ls_ret_valid    5 to 5      1     381.897  381.897
ls_ret_data     320 to 383  64    382.140  397.881
ls_req_valid    6 to 6      1     404.688  404.688
ls_req_op       18 to 20    3     404.937  405.441
ls_req_warp     36 to 41    6     405.660  406.953
ls_req_addr     78 to 90    13    407.169  410.192
ls_req_mask     48 to 55    8     410.448  412.188
ls_req_data     384 to 447  64    412.425  428.193
ls_req_ready    6 to 6      1     428.412  428.412
ls_ret_valid    6 to 6      1     428.697  428.697
ls_ret_data     384 to 447  64    428.913  444.681
ls_req_valid    7 to 7      1     450.369  450.369
ls_req_op       21 to 23    3     450.588  451.089
ls_req_warp     42 to 47    6     451.356  452.601
ls_req_addr     91 to 103   13    452.817  455.841
ls_req_mask     56 to 63    8     456.060  457.857
ls_req_data     448 to 511  64    458.076  473.841
ls_req_ready    7 to 7      1     474.108  474.108
ls_ret_valid    7 to 7      1     474.345  474.345
ls_ret_data     448 to 511  64    474.588  490.332
==============  ==========  ====  =======  =======

The west edge, from south to north, holds the register port, the resets and
the scan ports, on M4 and M6, as listed below.

=========  =======  ====  =======  ======
Port       Bits     Pins  From um  To um
=========  =======  ====  =======  ======
cfg_clk             1     0.528    0.528
cfg_rst_n           1     0.636    0.636
cfg_req             1     0.732    0.732
cfg_write           1     0.828    0.828
cfg_addr   0 to 7   8     1.020    1.788
cfg_wdata  0 to 31  32    1.884    5.052
cfg_ack             1     5.148    5.148
cfg_rdata  0 to 31  32    5.340    8.604
rst_n               1     8.720    8.720
scan_en             1     8.848    8.848
scan_in    0 to 11  12    8.976    10.140
scan_out   0 to 11  12    10.256   11.388
=========  =======  ====  =======  ======
