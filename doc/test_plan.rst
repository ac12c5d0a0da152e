=========================
Lorient-ACB Test Plan
=========================

1 Testbench
===========

The unit is verified at the top level by one self-checking testbench,
``acb_tb`` in ``tb/acb_tb.sv``, with the reference model of
``tb/acb_model.sv``. The bench instantiates ``acb`` once, as ``dut``, with no
parameter overrides, and drives and samples its pins only. It uses no DPI,
writes no files and refers to nothing inside the design. It is written from
the Lorient-ACB Specification and the Lorient-ACB Design Review, not from the
RTL.

The bench is built once by the simulator and run once for each entry of the
run table (section 3), selected by ``+test=NAME``. A run passes when its last
line is ``BENCH PASS``. Any failed check prints ``BENCH FAIL`` with the reason,
the cycle and the time, and ends the run on a fatal error. Every run has a
watchdog on its total cycle count, and every wait inside a run has its own
limit, so a hang also fails.

1.1 Clocks and resets
---------------------

The clocks are generated as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Note
   * - ``clk``
     - ``+period_ns`` (0.888 ns by default)
     - The sign-off command adds ``+period_ns`` to every run.
   * - ``cfg_clk``
     - 10 ns
     - First edge at 3.137 ns. The phase against ``clk`` moves by 0.232 ns
       every ``cfg_clk`` cycle, so accesses meet every ``clk`` phase.

Every run starts with ``rst_n`` and ``cfg_rst_n`` low from time zero, so the
design and the bench may start from any state. Outputs are not judged until
six ``clk`` edges after ``rst_n`` fell. ``cfg_rst_n`` rises after six
``cfg_clk`` cycles and ``rst_n`` four ``clk`` cycles later, at 0.3 of a period
after a falling edge. The bench
then waits for every ``ls_req_ready`` and ``cmd_ready`` to rise.

1.2 Sampling
------------

All inputs are driven, and all outputs sampled, on the falling edge of
``clk``. A value driven or sampled at falling edge *k* is the one that the
rising edge *k* + 1 takes, so every latency in this plan is counted from the
edge at which the request is sampled at the pins to the edge at which the
result is sampled. The register port is driven and sampled on the falling
edge of ``cfg_clk``.

1.3 Stimulus agents
-------------------

The bench contains the following agents.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - Behaviour
   * - Lane driver
     - One per lane. Holds a request valid until ``ls_req_ready`` takes it,
       with optional idle cycles between requests. A queue of verification
       loads goes ahead of the lane's own traffic.
   * - Random traffic
     - Loads, full stores, partial stores, stores with mask 0 and the unused
       op codes 6 and 7, over rows that belong to the lane (row modulo 8 equals
       the lane), on a chosen set of banks.
   * - Barrier loops
     - Up to 48 warps, each issuing ``BAR_ARRIVE`` then ``BAR_WAIT`` on its
       barrier for a set number of rounds, moving to the next round when the
       wait passes or the warp is woken.
   * - Copy issuer
     - Initialises the copy's barrier on lane 0 with one arrival that adds the
       copy's bytes, registers a waiter warp, and sends the command once the
       wait has returned "registered". Every copy therefore completes its
       phase and wakes a warp.
   * - Fabric
     - Holds ``FAB_CREDITS`` (8) credits after every core reset and sends a
       response only with a credit. Latency is drawn per read from a range of
       up to 256 cycles, and responses leave in order of their due time, so
       they return out of order. ``fab_rd_ready`` is driven with a set
       probability. Responses can be held, kept across a reset, or injected
       with any tag.
   * - Register driver
     - Four-phase accesses on ``cfg_clk``, one at a time, with a limit of
       1000 ``cfg_clk`` cycles on each phase of the handshake.

1.4 Reference model
-------------------

The model holds the 8192 shared-memory words with a known flag for each, the
barrier word rules, the byte merge of partial stores, the descriptor cache
(64 entries, direct-mapped on line address bits 5:0, cleared by reset and by
``CE_CONTROL.invalidate``), the descriptors placed in global memory, and the
tile walk of a command. A request updates the model at the edge that takes it,
in lane order from lane 7 down to lane 0 within an edge, which is the banks'
fixed priority. A load or a wait then expects the model's value at that point.

Global memory returns a fixed pattern of its byte address, so every sector of
every copy can be predicted. A copy's words enter the model when its phase
wakes the waiter, and the words of the last sector to arrive are loaded first.

A core reset makes unknown every word written by a request taken in the 4000
cycles before it, and every destination word of a copy that had received at
least one response. A word that is unknown is not checked until it is written
again. The ``reset_rmw`` run narrows this, because the specification lets an
access in flight at the reset be performed or lost. There each word takes one
request before the reset, a word whose request was taken must load as its old
or its new value, and every other word is checked exactly. Where a case
holds a word's write-back with sector writes until the reset, the model gives
the word back the value it had before it came in flight (Lorient-ACB
Specification, section 3.2), and that word is checked exactly.

2 Checks
========

2.1 Checks made in every run
----------------------------

The checks below are made on every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Return data
     - Each return matches the model, or the allowed set of section 2.2.
   * - No return without a request
     - A return on a lane with no load or wait outstanding fails.
   * - Return order and count
     - Returns are matched in request order per lane, and every run ends with
       no return outstanding. One valid bit per lane allows at most one return
       per lane per cycle at the pins, and a second return merged into the
       same cycle inside the design shows as corrupt data or a lost return.
   * - Wait results
     - A wait returns 0 or 1. A wait that passed has no wake.
   * - Wakes
     - A warp is woken only while a wait of its own is registered or in
       flight. A barrier-loop warp is woken, or its wait passes, only after
       every arrival of its round was taken. Every registered wait is woken
       by the end of the run.
   * - Copy completion
     - A copy's phase wakes its waiter only after every sector response of
       the copy has been sent at the pins. Loads issued from the next cycle on
       return the copy's data.
   * - Fabric reads
     - Each read is one the model expects (a sector of a command in flight or
       a descriptor line on a predicted miss), 64-byte aligned, with a tag
       below ``TAGS`` + 8 that is not outstanding. Every expected read arrives.
   * - Fabric read handshake
     - While ``fab_rd_valid`` is 1 and ``fab_rd_ready`` is 0, valid, address
       and tag hold until the read is taken. Where a case has freed a tag 6
       or more cycles before a read that waited is taken, the next read is
       valid at the next edge.
   * - Credits
     - A ``fab_rsp_credit`` pulse with all 8 credits at the fabric fails.
       All 8 are back when the run drains.
   * - Register handshake
     - ``cfg_ack`` rises only while ``cfg_req`` is 1, falls only after
       ``cfg_req`` fell, keeps ``cfg_rdata`` while high, and is 0 from five
       ``cfg_clk`` cycles into a register-port reset.
   * - Core reset
     - From six edges after ``rst_n`` falls until it rises, ``ls_req_ready``,
       ``cmd_ready``, ``fab_rd_valid``, ``fab_rsp_credit``, ``ls_ret_valid``
       and ``wake_valid`` are 0. No fabric read is taken in the 512 cycles
       after ``rst_n`` rises.
   * - Unknown outputs
     - Valid, ready, credit and acknowledge outputs are never X after reset.

2.2 Exact values and invariants
-------------------------------

Where requests of different lanes meet on one word in different cycles, their
order is free, and the bench checks only outcomes that do not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Traffic
     - What is checked
   * - Random lane traffic
     - Exact. Each lane writes only its own rows, so every load has one
       correct value.
   * - Requests of one lane to one word
     - Exact, in request order.
   * - Requests of several lanes to one word in one cycle
     - Exact, in fixed priority order (lane 7 first).
   * - Eight stores to one word in one cycle, each followed by a load from
       the same lane
     - The load of lane *L* returns the store of lane *L* or of a lower lane.
       A load after all of them returns the store of lane 0.
   * - Barrier loops
     - Invariants of section 2.1 during the loops, then the exact barrier
       word (phase equal to the number of rounds modulo 2, pending equal to
       expected, count 0).
   * - Arrival and wait from two lanes in one cycle
     - Exact: the higher lane goes first.
   * - Two waits of one warp from two lanes in different cycles
     - The warp is woken exactly once after both barriers complete.
   * - Two waits of one warp from one lane
     - Exact: the newer wait stands. Completing the older barrier does not
       wake the warp, completing the newer one does.
   * - Two waits of one warp from two lanes one cycle apart, the first lane
       otherwise idle
     - Exact: the second wait is held until the event of the first is applied
       (wait hold), so the second stands. Where the first wait passes, the
       second stays registered.
   * - Waits of one warp in the order they were taken, the older in a lane
       that replays after losing a bank, or several from one lane
     - Exact: every wait returns, in take order (the earlier edge first, the
       lower lane first within an edge) and at least 7 cycles after the
       warp's wait before it. The newest wait decides whether the completion
       of the registered barrier wakes the warp.
   * - A warp's waits from one lane at consecutive edges, or from two lanes
       an edge apart, each held by the one before, from idle
     - Exact: each returns 7 cycles after the one before, and a wait of
       another warp behind them on the lane 2 cycles after the last.
   * - A completion of a warp's registered barrier while a newer wait of the
       warp is in flight, its registration delayed in a crowded group
     - Exact: the completion wakes the warp, and the completion of the newer
       wait's barrier wakes it again.
   * - Partial stores of a copy's own bytes to its destination words while
       the sector is written
     - Exact: the copy data, whichever lands last.
   * - Words taking a request when a core reset falls
     - The old or the new value, then exact after a full store. All other
       words exact.
   * - A word whose write-back sector writes hold until a core reset
     - Exact: the value before the word came in flight, also where a sector
       write to it was taken.
   * - Copies
     - Exact data after the wake. Copies in flight at one time never share a
       destination word or a barrier.
   * - Registers
     - Exact, except ``SCRATCH`` after a write cut by a reset, which may hold
       the old or the new value (section 3, ``registers`` and
       ``reset_sweep``).

3 Runs
======

Every run except ``registers`` and ``reset_sweep`` starts by storing a
pattern over all 8192 words in 1024 cycles. The findings named below are
those of the Lorient-ACB Design Review, section 2 (DR-01 to DR-12) and
section 4 (cases 1 to 6 of the second review). The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 22 18

   * - Run
     - What it checks
     - Findings and cases
     - Figures
   * - ``workload``
     - Window 1: 1024 cycles of full stores over every word, then 1024 cycles
       of loads of them, eight lanes, every bank hit by one lane per cycle.
       Window 2: seven aligned copies of 128 sectors on four barriers, at
       ``TAGS`` cycles of fabric latency with pairs of responses swapped
       (latencies ``TAGS`` and ``TAGS`` - 2). Window 3: twelve unaligned 2-D and 3-D copies with waiters,
       random traffic on lanes 1 to 7, 24 warps in barrier loops, fabric
       latency 16 to 256 and ``fab_rd_ready`` at 90%.
     - DR-05, DR-11
     - ``ls_bytes_per_cycle``, ``load_latency_cycles``,
       ``copy_bytes_per_cycle``, ``wake_latency_cycles``,
       ``mixed_window_start_ns``, ``mixed_window_end_ns``
   * - ``conflicts``
     - Eight loads to one word and to one bank in one cycle return one per
       cycle, lane 7 first at the conflict-free latency. Eight stores to one
       word in one cycle. Lane 0 stalled in group 0 behind lanes 1 to 7 with
       its next requests in groups 1 to 3. A store stalled in one group and
       an arrival of the same lane completing a phase in another, with a load
       of the stored word after the wake. A one-word sector write to bank 0 of
       group 0 on the row of lane 0's last three requests, followed by eight
       loads of other rows of that bank, each of which must return at the
       conflict-free latency. A store with mask 0, op code 6 and op code 7
       from every lane 1 to 7 into each group, each beside a load of lane 0 to
       the same bank in the same cycle, which must return at the
       conflict-free latency. Random traffic on two banks per group, then on
       all banks.
     - DR-02, second review case 4
     -
   * - ``hazards``
     - Partial and full stores and loads to one word on consecutive cycles.
       Partial stores to two words of one bank back to back, from one lane
       and from two lanes. A write-back with 24 cycles of loads to its bank.
       Barrier operations on one word on consecutive cycles, saturation both
       ways, arrival at zero pending, the reserved bit, op codes 6 and 7.
       Arrival and wait in one cycle both ways round. 48 arrivals from eight
       lanes and from one lane (wake within 47 to 61 cycles of the first).
       Two waits of one warp. Barrier loops of 48 warps with random traffic on
       the same group.
     - DR-01, DR-04, second review cases 1, 2 and 3
     -
   * - ``events``
     - 48 warps in barrier loops on the eight banks of group 0, then of group
       3, for 24 rounds, and on three banks of group 2 for 16 rounds. Every
       lane issues an arrival or a wait into one group every cycle.
       ``WAKE_COUNT`` against the cycles with ``wake_valid``.
     - DR-06, second review case 3
     -
   * - ``copies``
     - An aligned copy with ``CE_STATUS.busy``, ``COPY_COUNT`` and
       ``SECTOR_COUNT``. Fourteen unaligned 2-D and 3-D copies with random
       traffic (half of it partial stores) and barrier loops on the
       destination banks, fabric latency 1 to 256 and ``fab_rd_ready`` at
       70%. ``CE_CONTROL.enable`` at 0 holds a command. A descriptor changed
       in memory and invalidated. Two descriptors in one cache entry. An
       invalidate while a descriptor fetch is at the fabric. Four copies on
       four barriers hold every barrier slot with their data held at the
       fabric, and a fifth on the first barrier must have all its reads
       issued within 1000 cycles, while ``COPY_COUNT`` stays unchanged until
       the data is released. Four held copies of nine aligned sectors on four
       barriers of group 1, whose last sectors, all into group 1, are sent
       on eight consecutive cycles, so that each slot sends two updates
       while sector writes hold the group's banks and the group's update
       queue takes more than four entries. Five copies of two 8-word rows,
       each on its own barrier and with a descriptor that is not cached, are
       taken back to back with the fabric at 150 cycles, and
       ``CE_CONTROL.enable`` is written 0 while they are queued. All five
       must land within 3000 cycles, with ``COPY_COUNT`` counting five and
       ``CE_STATUS.busy`` back at 0.
     - DR-03, second review case 6
     -
   * - ``tags``
     - Responses with tags 7, 264, 300 and 511 while idle. The first copy
       after reset, a descriptor fetch and 103 sectors held at the fabric,
       leaves tag 103 as the next free tag, and ``CE_STATUS`` must read 0 once
       every response is back. Every tag of a
       finished copy sent again with other data. Twenty copies through the
       free list with tags 264 and above mixed in. A copy of 140 one-word
       sectors with every response held, so the engine has no tag left: one
       response frees a tag whose read then waits at the pins with the fabric
       stalled, a second frees another during the stall, and 20 cycles later
       the fabric takes the first read, which the second must follow at the
       next edge. Responses held across a
       core reset and sent in the quiet window, with a command accepted in
       the window. Checks ``UNKNOWN_TAGS``, ``ERROR_STATUS``, credits and the
       destination words.
     - DR-07, second review case 5
     -
   * - ``registers``
     - Reset value of every register, read-only and unmapped addresses
       (0x09, 0x48, 0x88, 0xFF), ``CE_CONTROL`` bits, write-one-to-clear of
       ``ERROR_STATUS``, clearing of the four counters, ``COPY_COUNT``,
       ``SECTOR_COUNT`` and ``WAKE_COUNT`` values. Register-port reset alone
       three times in mid-access with traffic running, each followed by an
       access in the first ``cfg_clk`` cycle.
     -
     -
   * - ``resets``
     - Core reset alone twice in mid-traffic (barrier loops, copies, random
       traffic, a register read across it), with loads on every lane presented
       through the reset and taken at the first ready edge, a command taken
       in the quiet window, and the register reset values. Register-port
       reset alone with traffic and a copy running, which must go on
       unchanged.
     - DR-08
     -
   * - ``barriers``
     - From every lane into every bank: ``BAR_INIT``, ``BAR_EXPECT_TX``
       and ``BAR_ARRIVE`` with a completion, op codes 6 and 7 and stores with
       mask 0, and ``tx_count`` saturated at +2^31 - 1 and -2^31, each checked
       by a load. One barrier in each of the 32 banks with a registered waiter,
       over rows whose bits take both values, completed by eight lanes into
       one group in one cycle. For every bank of every group, eight
       completions, eight registrations and eight passes in that bank at
       once while the other banks of the group send completions, so that the
       bank's event queue fills. Four barriers of alternating parity in bank
       0 of group 0, each with its own registered warp, complete behind
       filler completions of that bank while the other banks of the group
       send completions, so the bank's event queue holds all four at once,
       and each completion must carry its own old phase and wake its warp
       exactly once. Two waits of one warp from two lanes one
       cycle apart, from every lane, the first in a group crowded with
       completions. The same for warp 21 from lane 7 and warp 10, whose first
       waits pass, and for warps 18 and 44 in group 2 behind completions that
       carry their own warp number. Warp 3 registered on one barrier, which
       completes in the cycle that the warp sends a wait into a crowded group,
       so that the completion comes before the new registration. In every
       group, twelve cycles in which a subset of the banks completes barriers
       with waiters and the other banks register waits. In all four groups at once, every pair of banks
       completes a barrier with a waiter in one cycle, at eight offsets, and
       both warps must wake in one cycle. Arrivals whose warp field names
       each warp in turn, from two banks of every group in one cycle, first
       with every warp registered, which must then be woken once, and again
       with every warp idle, which two later completions of its old barrier
       must not wake. Three passing waits of warp 38 from lane 2, two edges
       and then one edge apart, with a load behind them, and a wait of the
       warp from lane 6 after them. Waits of warps 0 to 7 from every lane
       into the banks of group 0 in one edge, and a second wait of warp 7
       from lane 7 into group 1 an edge later, which must stand. Passing
       waits of one warp from idle, three from lane 2 at consecutive edges and
       two from lanes 1 and 4 an edge apart, each exactly 7 cycles after the
       one before, and a wait of another warp behind two of them on lane 2
       exactly 2 cycles after the second. Two waits of
       one warp from two lanes, one of which loses a bank to a higher lane
       and replays, with either wait registering: seven directed rounds with
       the other wait in the same edge or up to two edges later, and 40
       rounds whose lanes, gaps, roles, warps and banks come from a fixed
       sequence. Every return must arrive within 300 cycles.
     - DR-04, DR-06
     -
   * - ``pressure``
     - One-sector copies into every group, with partial stores to all eight
       destination words in every cycle until the wake. For every bank of
       groups 1 and 0, four copies counting into barriers in that bank while
       the lanes fill its event queue with registrations and keep the group's
       merge busy, with ``BAR_EXPECT_TX`` on the copy barriers in between. The
       flood outlasts the copies, so the completing update meets a full event
       queue. For every bank of groups 0 and 1, a copy barrier rewritten by a
       full store after its last read-modify-write, and eight one-sector copies
       whose single updates complete their barriers while waits and completing
       arrivals with waiters keep the bank's event queue full. For every
       bank of groups 0 and 1, a one-sector copy whose only update completes
       its barrier in that bank while lanes 6 and 7 register waits in that
       bank and a second one and lanes 0 to 5 complete barriers in the other
       six, with the response released at eight offsets into the flood.
       For every group, a one-sector copy whose only update completes its
       barrier in bank 5 while lane 5 completes a barrier in that bank, lane
       6 registers waits there and lanes 0 to 4 and 7 complete barriers in
       six other banks, with the response released at four offsets.
       Six copies on six barriers at once, two of them waiting for a barrier
       slot. Nine copies on one barrier back to back (72 KB through one slot).
       Descriptor lines whose cache index differs in bit 5 alone, in turn.
       Two copies of 144 sectors with every response held, each of which must
       have exactly ``TAGS`` + 8 reads at the fabric.
     - DR-01, DR-03, DR-06
     -
   * - ``reset_rmw``
     - Three core resets, each while every lane sends one partial store, full
       store, ``BAR_EXPECT_TX`` or ``BAR_ARRIVE`` a cycle to a new word in its
       own bank. The words are loaded first after the reset, then stored and
       loaded again, and all 8192 words are loaded. Four core resets with
       registrations and completions queued in every bank of a group. The
       barriers then complete again, and any wake fails. Twice, a partial
       store from lane 0 puts a word of bank 6 of group 0 in flight, and
       aligned sectors into group 0 arrive in every cycle from the next one
       until a core reset, the sixth of them to that word. The word must then
       load its value from before the store.
     - DR-01, DR-08
     -
   * - ``reset_sweep``
     - The acknowledge latency *A* of an undisturbed write is measured first.
       A ``SCRATCH`` write is then repeated with ``rst_n`` asserted at every
       ``clk`` offset from 0 to *A* + 11 cycles after ``cfg_req`` rises, and
       four more times with ``cfg_req`` raised during the core reset. The
       handshake must complete every time. A write acknowledged before the
       reset leaves 0, one raised during the reset leaves the new value, and
       at least three resets must fall after the acknowledge.
     - DR-08
     -

3.1 Cases of the wait order and the disable
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Run
     - Case
     - What it checks
   * - ``barriers``
     - Three waits of warp 38 from lane 2 (``waits_in_one_lane``)
     - Waits two edges and then one edge apart, with a load behind them, all
       return, in take order and at least 7 cycles apart, and a later wait of
       the warp from lane 6 returns too.
   * - ``barriers``
     - Waits from every lane, a second from lane 7 (``waits_across_lanes``)
     - Waits of warps 0 to 7 taken at one edge and a second wait of warp 7 at
       the next all return, and the newer wait of warp 7 stands: the
       completion of the older barrier does not wake the warp, that of the
       newer one does.
   * - ``barriers``
     - Held waits launched on their release (``wait_spacing_exact``)
     - Three passing waits of warp 5 from lane 2 at consecutive edges (input
       A), and waits of warp 6 from lanes 1 and 4 an edge apart (input B),
       return exactly 7 cycles apart. Two waits of warp 5 and then one of
       warp 9 from lane 2 at consecutive edges (input C): the second wait of
       warp 5 returns 7 cycles after the first, and the wait of warp 9
       exactly 2 cycles after it.
   * - ``barriers``
     - Two waits of one warp around a replay (``wait_order_cases``,
       ``wait_order_random``)
     - Seven directed rounds and 40 fixed-sequence rounds: the two waits
       return in take order, at least 7 cycles apart, and the newer one
       decides whether the completion of the registered barrier wakes the
       warp.
   * - ``copies``
     - Five queued commands and a disable (``disable_with_queue``)
     - Five commands whose descriptors are not cached, taken back to back
       with the fabric answering after 150 cycles, with CE_CONTROL.enable
       written 0 while they are queued: every copy lands, COPY_COUNT counts
       all five and CE_STATUS reads 0 afterwards.

4 Figures
=========

The figures are printed by the ``workload`` run as ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Measurement
   * - ``ls_bytes_per_cycle``
     - 8 bytes times the requests taken in window 1, over the cycles from the
       first to the last of them.
   * - ``load_latency_cycles``
     - The largest load latency in window 1.
   * - ``copy_bytes_per_cycle``
     - 64 bytes times the data responses of window 2, over the cycles from the
       first to the last of them. The fabric sends a response only with a
       credit, so a slow credit or a missing read lowers the figure. The run
       fails below 63.5, which allows one lost cycle in 128.
   * - ``wake_latency_cycles``
     - The largest number of cycles, over the twelve copies of window 3, from
       the copy's last sector response at the pins to ``wake_valid`` for its
       waiter.
   * - ``mixed_window_start_ns``, ``mixed_window_end_ns``
     - The simulation times that bound window 3, for the power activity.

5 Mutants answered by the bench
===============================

The sign-off mutant check listed the survivors below at its fixed seed. Each
is answered by a case of section 3, by a proof of the mutated module against
the original, or is listed as not answered with its reason. The bank group's
RTL of run 024 gave a new draw, in which 5, 17 and 24 below became 6, 19 and
27. The draws of run 034 leave bank group 6 and 12, copy engine 7 and top
102. The bench at the head kills bank group 12, a proof in its context
answers top 102, and a proof by induction answers copy engine 7. Every new case passes on the RTL and was seen to fail once
with the mutation written by hand into a copy of the RTL, except where the
table says otherwise. A proof is run by
``make mutant-proof-NAME``, which writes the mutant from the sed script in
``tests/cases/mutant_NAME`` into a copy of the module's file and fails unless
the checker proves the mutant equal to the original from a reset of four
cycles, the shortest that the specification allows. Where the module alone is
not equal, the proof's top is a wrapper in the case's folder that holds the
module with the unchanged RTL that drives or reads it, and leaves every other
input free. ``make mutant-proof-bad-input`` gives it the same term written
into bit 7 of the event merge's order, which the start mask keeps in use, and the
checker finds the difference.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Mutant
     - Change
     - Run
     - Answer
   * - bank group 6 (5 before run 024)
     - ``one[i]`` taken as 1 in ``one[i] & one[i-distance]``, the
       distance-4 step into bit 14 of the completion order of the event merge
     - proof
     - Equivalent after reset, proved by ``make mutant-proof-event_merge``
       (about a second). The term's only use is the second-event choice for
       bit 15, which is bank 7 outside ``start_mask``. Reset loads
       ``start_mask`` with all ones, and it then shifts left until only bit 7
       is left before it reloads, so bit 7 is always set and bit 15 never. The
       sign-off proof starts from zeros without a reset, where ``start_mask``
       stays 0, which is why it did not finish. With a reset of one cycle the
       checker finds a difference, because the event registers, which have no
       reset, load in that cycle from the start mask that the reset has not
       yet set.
   * - bank group 12 (11 before run 033)
     - ``!credits_empty`` forced to 1 in ``update_ok`` of bank 5
     - ``pressure``
     - Case ``update_without_credit`` fills bank 5 of every group: lane 5
       completes a barrier in that bank 24 times and lane 6 registers 16
       waits there, while lanes 0 to 4 and 7 complete barriers in six other
       banks and a one-sector copy's only update is released at offsets 0 to
       3. Bank 5 then pops in pairs a few cycles apart and its
       read-modify-writes leave the pipeline in between, so the update meets
       it with no credit, no pop and nothing in flight. The RTL holds the
       update there; the mutant lets it in, its completion is pushed into the
       full queue and lost, and the run fails (copies not finished after 2000
       cycles). Seen so with the mutation written by hand into bank 5 of each
       group and the RTL's assertions compiled out. The sign-off mutant check
       of the bank group, run with this bench, lists 12 as caught in
       ``pressure`` (29 of 30, with 6 left to its proof).
   * - bank group 17 (19 in the draw of run 024)
     - ``in_flight`` forced to 1 in ``sector_to_word`` of bank 0
     - ``conflicts``
     - The sector write goes down the pipeline and its write-back holds off
       a later load, which then returns late. The sector takes that path only
       when its row equals the in-flight row, which an idle bank of group 0
       takes from port 0. Since the lane port's request register follows the
       pins in every cycle, an idle port shows the row of lane 0's send slot,
       the oldest of its three queue entries, and not the row of its last
       request. The case missed 19 for that reason, and lane 0 now loads the
       row three times before the copy, so every entry names it.
   * - bank group 27 (24 before run 024)
     - ``!sector_to_word`` forced to 1 in ``port_write`` of bank 6
     - ``reset_rmw``
     - The sector is also written to the SRAM word in flight. Every access to
       that word is forwarded until the write-back writes the newest value,
       so only a core reset before that write-back shows the early value.
       The specification left that open and now settles it (Lorient-ACB
       Specification, section 3.2): a write-back held by sector writes until
       the reset is lost with the sector write that it holds. Lane 0's partial
       store puts a word of bank 6 of group 0 in flight, sectors into group 0
       follow in every cycle until the reset, the sixth of them to that word,
       and the word must load its value from before the store. With the
       mutation, lane 5's load of 0x18a6 returned the sector's
       0x72113806bab1f7f8 instead of 0x2b70c412a16cae90.
   * - copy engine 3
     - ``slot_drained`` forced to 1 in ``slot_retire_ready`` of slot 2
     - ``copies``
     - ``COPY_COUNT`` must not rise while the data is held.
   * - copy engine 7
     - ``state == SETUP_SUM_PLANE_ROW`` forced to 1 for
       ``setup_start_plane_row``
     - none; proof by induction
     - Proved equal to the RTL at every output of the tile setup and the
       walker after a reset. The extra loads happen in the idle and ready
       states. The walker, the register's only reader in the copy engine,
       loads it only while ``setup_valid`` is 1, in the ready state, which is
       entered only from the last sum state, where both load the same sum. In
       the ready state the adder's inputs still hold the values of the last
       sum state, so the register keeps its value. The module alone is not
       equal: after a reset taken in the row product, or from power-up, the
       idle state loads another value into ``setup_start_plane_row[0]``.

       ``make mutant-induction-setup_plane_row`` builds a miter of two copies
       of the setup and the walker, joined as in the copy engine, one with
       the mutated setup, that share every input. Both take a reset in the
       first cycle and power up alike, registers that no reset sets included;
       after it every input is free, ``reset_n`` and ``read_issued`` too. The
       model checker proves four assertions by k-induction at depth 4: every
       output equal except ``setup_start_plane_row``; every register of the
       two copies equal except that one; and, in each copy, the register
       equal to the adder's sum (``sum_q + carry_q``) in the ready state. It
       took 11 s on one thread for the base case and one for the induction,
       and the bounded check below 65 s, both measured at commit 93bfba2.
       The modules' own simulation assertions are left out (``SYNTHESIS``),
       since they assume the copy engine around them. ``make
       mutant-induction-setup_plane_row-bad-input`` loads the register in the
       ready state instead of the last sum state; a bounded check of 12
       cycles from the reset finds that the register differs from the sum in
       the first ready cycle (assertion ``ready_sum_mutant``, step 8),
       before any output differs.

       The equivalence checker's comparisons were tried first and did not
       decide. ``make mutant-proof-setup_plane_row`` compares the two in a
       wrapper that holds the setup and the walker, with every other input
       free and every output shown except ``setup_start_plane_row``, and
       ended inconclusive (exit 2) after 1446 s with no relation found
       between the registers, since the one needed is between a register and
       the adder's sum. ``make mutant-proof-setup_plane_row_cut``, in which
       ``setup_valid`` and the register alone join the two, ended the same
       way after 1201 s, both with three threads; so did the first
       comparison with the registers that no reset sets powered up alike, or
       free after the reset (1116 s and 902 s), and a proof of the whole
       copy engine (826 s). Both wrappers stay as open cases outside CI.
       ``make mutant-proof-setup_plane_row-bad-input`` loads the register in
       the ready state, and that checker finds the difference at
       ``read_first[0]`` in 11 s.
   * - copy engine 8
     - the test pin of warp 3's registered-word clock gate forced to 1
     - ``barriers``
     - Warp 3 is registered on one barrier, which completes in the cycle the
       warp sends a wait into a crowded group. The registered word must still
       be the old one when the completion arrives, so the warp is woken.
   * - copy engine 21
     - the registration-or-pass test of the wait entries forced to 1 for one
       warp and event slot
     - ``barriers``
     - Warps 18 and 44 wait in group 2 behind completions that carry their
       own warp numbers. A completion then counts as the warp's pass, its
       registration is ended, and the completion of its barrier does not
       wake the warp.
   * - copy engine 26
     - ``kind == PASSED`` forced to 1 in the pass test of the wait entries
       for warp 44 and slot 1 of group 2
     - ``barriers``
     - Arrivals whose warp field names each warp in turn complete barriers
       in two banks of every group in one cycle, so every warp's number
       stands in both slots of every group while every warp is registered.
       A completion naming warp 44 then ends its registration, and the
       completion of its barrier does not wake it. The cases of copy engine
       21 did not reach this warp and slot.
   * - copy engine 28
     - ``kind == REGISTERED`` forced to 1 in the registration test of the
       wait entries for warp 27 and slot 0 of group 1
     - ``barriers``
     - The same arrivals with every warp idle. A completion naming warp 27
       registers the warp on the word of its last wait, and the second of
       two later completions of that barrier, on its old parity, wakes the
       warp although it does not wait.
   * - earlier draw, wait order in the copy engine
     - bit 4 of lane 7's warp forced to 0 where the order decodes warp 21;
       the registration-or-pass test of the order forced to 1 (two draws);
       the hold of warp 10 cleared in every cycle
     - ``barriers``
     - Warp 21 waits from lane 7 in a crowded group on a parity that passes,
       then one cycle later from lane 4 in group 3. Without the hold the
       second wait registers first, the late pass ends that registration, and
       the completion of its barrier does not wake the warp. Warp 10 does the
       same from lanes 2 and 6, and warps 18 and 44 as for copy engine 21.
       The order moved back to the top (``acb_top_wait_order``), and the
       current draws do not contain these mutants.
   * - copy engine 17
     - ``pick_tag == 103`` forced to 0 in ``pick_select``
     - ``tags``
     - ``CE_STATUS.busy`` must be 0 with only the held next tag marked.
   * - copy engine, earlier draw
     - ``slot_match`` forced to 0 for slot 0 in the slot assignment
     - ``copies``
     - The fifth command must join the first barrier's slot and be walked.
       The current draw does not contain this mutant.
   * - top 9
     - bit 9 of entry 4 of bank group 1's update FIFO (``entry_bytes[73]``)
       stuck at 1
     - ``copies``
     - Entry 4 holds an update only when five or more are queued. Four held
       copies into group 1 send eight updates on consecutive cycles behind
       sector writes to every bank of the group, and the queue reaches six
       entries. A 64-byte update passes entry 4 and takes 512 bytes more
       from its barrier, which then never completes, so its copy never
       finishes.
   * - top 10
     - ``~(skid_valid | accept)`` stuck at 0 for ``read_ready`` of the
       fabric read output
     - ``tags``
     - The engine's read ready falls in every cycle in which a read waits at
       the pins, also with the skid entry empty, so a read issued during the
       stall is kept in the engine and ``fab_rd_valid`` is 0 for one cycle
       after the waiting read is taken. The specification set no issue rate
       during a stall and now settles it (Lorient-ACB Specification, section
       6.4, and Lorient-ACB Interface, section 2.3): a read issued during the
       wait follows the waiting read at the next edge. The case stalls the
       fabric with the engine idle and frees a tag during the stall. With the
       mutation: no fabric read in the cycle after a stalled read was taken,
       with a tag freed 20 cycles before.
   * - top 3, draw of run 025
     - ``!empty_q`` forced to 1 in the valid of port 1 of bank group 3
     - ``conflicts``
     - A store with mask 0 from lane 6, which is port 1 of the mirrored
       group 3, is taken as a request and wins the bank over lane 0's load,
       which then returns a cycle late. The case gave each lane one kind of
       no-op by its number, and lane 6 sent only op code 6. Every lane 1 to 7
       now sends all three kinds into every group. With the mutation, lane
       0's load of 0x06de returned after 7 cycles instead of 6.
   * - top 102 (100 in the draw of run 025)
     - ``!kept[i]`` inverted for entry 7 in the tail of bank group 1's update
       queue
     - proof
     - Equivalent after reset in its context, proved by ``make
       mutant-proof-update_fifo_tail`` (26 s on three threads at commit
       1e906ff). The mutated tail differs only when seven entries are kept
       after a pop, where a push is lost instead of written into entry 7, or
       when all eight are taken, where entry 7 loads the pins. The queue alone is not equal to the mutant, because its own pins
       can fill it, so the proof's top is the wrapper ``update_path`` in the
       case's folder. It holds the copy engine's byte fold
       (``acb_ce_byte_fold``), which registers ``update_full`` and then its
       update, and group 1's queue (``acb_bg_update_fifo``), both unchanged
       and joined as the engine and the top join them, with nothing between.
       Every other input is free: the byte fold's slot, issue, walk and write
       inputs from the rest of the engine, the full flags of groups 0, 2 and
       3, and the queue's ``pop`` from the banks. The engine and the group
       each register the top's synchronized reset once, and the wrapper cuts
       both stages at one reset input, held for four cycles. A push at edge
       *k* was then decided on a flag that showed at most three entries after
       edge *k* - 3, so the queue never holds more than six and entries 6 and
       7 are never filled. The specification lets an engine send four updates
       after the flag rises (Lorient-ACB Specification, section 5.8), so
       those entries are part of the queue's contract but unused here. ``make
       mutant-proof-update_fifo_tail-bad-input`` inverts the same term for
       entry 5, and the checker finds the difference on ``update_full_1``
       (53 s). With the two reset stages as separate inputs, both held for
       the four cycles, the checker gave no answer in 30 minutes and was
       stopped.
   * - top 102, earlier draw
     - ``pin_active`` forced to 1 for port 4 of bank group 2
     - ``conflicts``
     - A no-op beside a lower lane's load must not delay the load.

For the wait-table cases, the hand-written mutations were built on the
table as it first stood in the copy engine, order included, and without the
table's own assertions. Those assertions fire first in the RTL, but the
netlist that the mutant check simulates does not contain them. The cases
for bank group 11, copy engine 26 and 28 and top 9 were tried the same way
on a copy of the RTL at commit 800e779, with the assertions compiled out:
each mutation passed its run with the bench of that commit and failed it
with the new case (bank group 11: warp 0 not woken; copy engine 26: warp 44
not woken; copy engine 28: warp 27 woken with no wait registered; top 9:
copies not finished).

The sign-off mutant check was rerun at each level with the bench of these
cases (``--only mutants``). The top caught 30 of 30 and 19 of 20, top 10 in
the ``tags`` run, with top 100 left. The bank group caught 29 of 30 and 20 of
20, 27 in the ``reset_rmw`` run, with 6 left to its proof. The copy engine
caught 29 of 30 and 20 of 20, with 7 left.

For bank group 27, top 10 and top 100, the mutations were written into one
copy of the RTL at the instances of their draws, each switched on by a
plusarg, and built without the RTL's assertions, as in the netlist that the
mutant check simulates. Without a plusarg, every run of that build passed.

6 Not checked
=============

The following are not checked, or are checked only through their effects.

* A sector write that waits at its bank is seen only through wrong data or a
  lost count, not directly.
* The bench cannot see a bank's event credits or a group's update queue.
  That a copy update meets an event queue with no room (``pressure``) and
  that group 1's update queue passes four entries (``copies``) was seen
  only in a copy of the RTL with added prints, at commit 800e779: the update
  met no room and no pop at one to four of the eight offsets of each bank,
  and the queue reached six entries. A change of pipeline timing can move
  these cases off their conditions without any check failing.
* Entries 6 and 7 of each group's update queue are never filled by the
  copy engine, so no run reaches them. The proof of section 5 (top 102)
  shows this for group 1's queue. Groups 0, 2 and 3 have the same queue and
  the same byte fold logic, but their tails were not proved.
* The tile setup's ``setup_start_plane_row`` is seen only through the
  walker, which reads it while ``setup_valid`` is 1. Its value at other
  times is not checked; that the walker never sees survivor 7 is proved in
  the miter of the setup and the walker alone, not in the whole copy engine
  (section 5, copy engine 7).
* The priority of the copy engine's barrier updates (channel 8) over the lanes
  has no directed test.
* The saturation of ``UNKNOWN_TAGS`` at 0xFFFFFFFF and the wrapping of the
  other counters take too many cycles to reach.
* ``SECTOR_COUNT`` is compared with the number of data responses, which
  reads "responses written into groups" as one count for each response, even
  when its words fall in two groups.
* The order in which a warp's two waits from different lanes are applied is
  checked only in the ``barriers`` run, one cycle apart with the first lane
  idle, and within five edges of a replay in either lane. Elsewhere only the
  single wake is checked. The order is read from the returns, which relies on
  a wait's event being applied no earlier than its return is sampled
  (Lorient-ACB Specification, section 8.3).
* A warp's entry takes the word of its newest wait sent, not the address of
  the event, so two registrations of one warp applied out of order leave the
  same entry and cannot be told apart at the pins. The wait hold is checked
  through cases whose first wait passes, where a late pass ends the newer
  registration.
* The bench tracks each warp's wait state from the returns, so a passed wait
  whose return comes after a newer wait's return ends the tracking of the
  newer registration. The directed cases of the ``barriers`` run therefore
  count the wakes themselves.
* The order of the tag free list is not checked. The specification first
  asked for a FIFO free list, and a check of that order failed on the design in
  every run with copies (in the ``pressure`` run, tag 0 was freed at cycle 2201
  and taken again at cycle 2614 while tag 1, freed at cycle 2199, was still
  free). The specification now states the design's order, the lowest free tag
  first, and the bench checks only that no tag in flight is handed out again.
* Scan chains, ``scan_en`` and ``scan_out`` are not exercised by this
  bench. The layout's chains are shifted through by the scan shift
  simulation of each level's netlist (``make scan-sim-LEVEL``), which checks
  each chain's length and inversions but not its order; and a short
  four-state simulation of the routed netlists holds every control output of
  the top known from reset on (``make xprop-sim``), from idle inputs alone.
* Timing is not checked by this bench. Flat timing of the routed unit with
  sign-off's parasitics (``make flat-timing``) times both modes at SS and FF
  and fails on any negative setup or hold WNS, and on any partition port
  budget that is exceeded inside or outside the partition or has no timed path
  to judge it. It is seen to fail on one mode and corner with both WNS negative
  and two budgets exceeded (``make flat-budgets-bad-input``). For each port
  group over its budget it also reports whether one budget could serve every
  placement, bit, mode and corner if the budget were moved alone, and it is
  seen to report a group that no one budget fits
  (``make flat-budgets-no-fit-input``).
* Copies whose tile wraps the 48-bit global address or the 13-bit
  destination address are not run.
* ``wake_latency_cycles`` is the worst case over the twelve phases of window 3
  for the default seed. The traffic, and with it the worst case, changes with
  ``+seed``.
* Data outputs are not checked while their valid is low (``ls_ret_data``,
  ``wake_mask``, ``fab_rd_addr``, ``cfg_rdata``), because the specification
  leaves them free.
