==========================
Lorient-ACB Design Review
==========================

1 Review
========

The architecture plan was reviewed before any design work by working concrete
cases through it, and the architecture that came out of that review was reviewed
a second time. Each finding below gives the failing case, its severity, the fix
now in the specification (Lorient-ACB Specification) or the reason for none,
and the test or run that covers it. Section numbers refer to the
specification. Bench runs are named by their ``+test=``
value. Model runs are made by ``make model``. Results are recorded with the runs
that make them, not here.

2 Findings of the first review
==============================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A partial store or barrier update reads word W and writes it two cycles
       later, so a load, wait or full store of W granted in between sees or is
       overwritten by the old word. A wait that misses a completion is never
       woken.
     - high
     - In-flight word rules with forwarding and the write-back register
       (section 5.4).
     - ``hazards``, bank-pipeline model
   * - DR-02
     - A lane's request stalls in one group while its next request, in another
       group, is granted, so returns meet in one cycle or leave out of order.
     - high
     - Registered stall, OR across groups, cancel and replay from the top's
       lane queue (sections 5.7 and 7.1).
     - ``conflicts``, flat timing of the ``lane_stall`` to ``lane_kill`` path
   * - DR-03
     - The second half of an unaligned sector write arrives while a write-back
       holds the bank, so words are dropped and the folded count still
       completes the phase.
     - high
     - Sector writes have the highest channel and never wait. A write-back waits
       in its register (sections 5.3 to 5.5).
     - ``copies``, message-level model
   * - DR-04
     - Back-to-back arrivals to one barrier reserve write-back slots and run at
       half rate.
     - medium
     - Forwarding from the updater and write-back register, one update per
       cycle (section 5.4, rule 5).
     - ``hazards``, bank-pipeline model
   * - DR-05
     - 256 tags counted as the round trip give 63 bytes per cycle at 256 cycles
       of fabric latency at the pins.
     - high
     - Latency counted at the pins and ``TAGS`` + 8 tags, records of the top
       eight in flops (sections 6.5 and 9.2).
     - ``workload`` (copy window)
   * - DR-06
     - Three barrier ops are granted against one free event-queue entry and two
       events are lost.
     - high
     - Grant only with room for the op and every barrier op in G2 and G3, two
       events per cycle with completions first (section 5.6).
     - ``events``
   * - DR-07
     - A duplicate, stale or out-of-range response reads a stale record and
       writes another copy's destination and count.
     - medium
     - In-flight bit per tag, dropped responses counted and credited (section
       6.6).
     - ``tags``
   * - DR-08
     - A ``clk`` reset one edge after the acknowledge gives a short ``cfg_ack``
       that the slow side may miss.
     - medium
     - The handshake completes across a reset of either side (Lorient-ACB
       Interface, section 6).
     - ``reset_sweep``, ``registers``
   * - DR-09
     - Utilisation taken from synthesised area understates the placed figure by
       7 to 10 points.
     - high
     - Utilisation from the placed and routed design, outlines set from the
       first placement (section 10.2).
     - utilisation check in CI on the placed design, and in every full run
   * - DR-10
     - 710 command and fabric pins on the copy engine's south edge need more
       tracks than M5 alone has.
     - high
     - M3 and M5 on north and south edges, only the fabric response on the
       south edge, a wider copy engine (sections 10.1 and 10.3).
     - pin placement and global route of the copy engine
   * - DR-11
     - Sector writes take about a quarter of the lanes' cycles, delay loads and
       can push a wake past its target.
     - high
     - No change of priority. Rate and latency targets are measured in separate
       windows, and the wake budget has contention rows (section 8.2).
     - ``workload`` (all three windows), ``events``
   * - DR-12
     - The macros alone give about 2% of drop on the top grid at one feed point
       per bump, over the top's share.
     - medium
     - Feed points on the M9 straps under each pad, M7 straps over the
       partitions, a top and partition split derived from a power estimate
       (section 12).
     - ``ir`` check of each level's full sign-off run

3 Items noted without a failing case
====================================

Three items were raised without a full failing case. They are listed below with
what the specification now does about them.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Item
     - Severity
     - Fix
     - Covered by
   * - N-1
     - Hold on short paths between the strip registers and the partitions if
       the top's tree ignores the partitions' insertion delay.
     - not shown
     - The top's tree is balanced to the partitions' insertion delay (section
       11).
     - hold at FF in the top's sign-off run, flat timing
   * - N-2
     - Vertical crossing demand in the channels beside the copy engine.
     - not shown
     - Facing pins at matching heights, crossing lanes through the copy engine
       (sections 6.9 and 10.3).
     - global route of the top
   * - N-3
     - The top's M8 and the partitions' M6 both run horizontally, so they never
       cross.
     - not shown
     - Vertical M7 straps over the partitions cross their M6 straps (section
       12.2).
     - ``ir`` check of the top's full sign-off run

4 Findings of the second review
===============================

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two read-modify-writes to different words of one bank, back to back,
       both reach the write-back register and the first result is overwritten.
     - high
     - All read-modify-writes in flight in a bank are to one word (section 5.4,
       rule 1).
     - ``hazards``, bank-pipeline model
   * - 2
     - Lane traffic to other words of a bank holds off a pending write-back,
       and with it a barrier update, without limit.
     - medium
     - The write-back has port priority over the lanes and channel 8 and waits
       only behind sector writes (section 5.4, rule 4).
     - ``hazards``
   * - 3
     - A warp's older registration reaches the wait table after its newer one
       and replaces it, so the warp sleeps on the wrong barrier.
     - high
     - The top holds a warp's next ``BAR_WAIT`` until the previous wait's event
       is applied, and every wait produces an event (sections 4.4 and 7.2).
     - ``hazards``, ``events``
   * - 4
     - One pin set in a vertical channel cannot carry sector data and crossing
       lanes to both groups on its side.
     - high
     - Separate copy-engine pin sets facing each group. Placement run 002 then
       showed the fan-out inside the engine too dense to route, so each group's
       crossing lanes now cross the engine straight at that group's height and
       the top drives the per-group valids and merges the far returns (section
       6.9).
     - pin placement and global route of the copy engine and the top,
       ``conflicts`` for the crossing lanes
   * - 5
     - A response from before a reset is accepted for a tag that was issued
       again after it.
     - medium
     - A post-reset quiet window with no fabric read, and the fabric is reset
       by ``rst_n`` (section 6.8).
     - ``tags``
   * - 6
     - Nothing removes a descriptor that was changed in memory.
     - medium
     - Valid bits in flops, cleared by reset and by ``CE_CONTROL.invalidate``,
       with an ordering rule (section 6.3).
     - ``copies``

5 Findings of placement and simulation
======================================

Later runs raised the cases below. They were fixed in the RTL and constraints
before the RTL is frozen, and each is covered by the run named.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The stall OR sat in the south strip, so a stall in group 3 reached group
       3's own kill input over a 945 um route, 366 ps late at the slow corner.
     - high
     - The OR sits in the copy engine between the groups' bands, with stall and
       kill pins at band height (section 7.1).
     - top placement runs after 005, ``conflicts``
   * - P-2
     - Group events reached the wait table over 676 um of congested route, 201 ps
       late.
     - medium
     - One register on each group's events before the wait table. The wake
       takes one cycle more (section 8.2).
     - top placement runs after 005, ``workload``
   * - P-3
     - Bank-group input registers sat behind clock gates enabled straight from
       input ports, so every bank-group miss after the clock tree started at a
       port, and a 0 ps minimum input delay drew 4,268 hold buffers.
     - medium
     - Flop enables on the input registers, 60 ps minimum input delay on
       partition inputs.
     - bank-group placement runs after 004
   * - P-4
     - Under other seeds of the workload, a copy's barrier update waits
       behind a lane read-modify-write to another word of the barrier's bank,
       and the wake takes 14 cycles against the target of 13.
     - high
     - The flush update leaves with its last sector, and a response that finds
       the buffer empty has its tag record read and its tag checked straight
       from the copy engine's pins. Each saved a cycle on the nominal path,
       which is now 10 cycles, and the worst over seeds 1 to 10 is 13 (run 011).
     - ``make wake-seeds`` (``workload`` at seeds 1 to 10)
   * - P-5
     - The far lanes climbed the top's 11.2 um vertical channels from the strip
       to the copy engine's bands, twice what the channels hold, and the top's
       global route failed with 15.5% of the die above capacity.
     - high
     - Each far set passes through the near group on its side, from the south
       edge above its lane's pins to the inner edge facing the copy engine's
       crossing pins (Lorient-ACB Partition Budgets, section 3). A fan-out inside
       the copy engine was tried and left the engine unroutable.
     - runs 012, 013 and 014
   * - P-6
     - The four-state reset simulation showed ``ls_ret_data`` unknown after
       reset while ``ls_ret_valid`` is 0, against the interface's statement
       that return data is 0 when not valid. The return registers load only
       with a valid and have no reset.
     - low
     - The interface now defines return data only with its valid, as for
       every other valid-qualified port. No RTL change.
     - ``make xprop-sim``

6 Open items from the specification
===================================

The specification lists limits found by reasoning that no fix removes
(Lorient-ACB Specification, section 14). The wake target can be exceeded by a
burst of sector writes to the barrier's bank or many completions in one group
in one cycle, which the ``workload`` figure measures. The copy engine's side
edges are the densest pin edges, which its pin placement shows.

7 Open items from the full passes
=================================

The full passes (runs 017 to 020) left the cases below open or closed them.
Each open case has its figure in the sign-off open items.

.. list-table::
   :header-rows: 1
   :widths: 7 45 8 40

   * - ID
     - Case
     - Severity
     - Found by, and state
   * - F-1
     - The top's strip under the copy engine holds more horizontal wiring than
       it has tracks, so the top's route does not close, and sign-off cannot
       time, power or drop-check it. Of the 579 nets that cross the strip's
       middle, about 370 belong to the wait table, which the placer spreads
       over both halves of the die, and about 200 to the fabric response and
       command ports, whose pins span 62 um against the copy engine's 43 um.
     - high
     - runs 016 to 019, the router's congestion report. Closed in run 020:
       the wait table's entries, event stage and wake moved into the copy
       engine (Lorient-ACB Change Proposal: Wait Table in Engine, reviewed in
       section 8), the order of the lanes' first waits stayed in the top, and
       the channels' M6 straps keep 1 um from the partitions' side edges. The
       top's global route has 0.8% of the die above capacity (4.9% in run
       019) and detailed routing ends with no violation (66,070 in run 019).
   * - F-2
     - The top's tree clocked the partitions' registers 61 to 102 ps (slow
       corner) after the top's registers at their ports. The partitions'
       timing views had no wires, so their clock tree paths were 60 to 120 ps
       short of the routed insertion.
     - high
     - run 018, ``make measure-clocks``. Closed in run 019: with wires in the
       views the partitions' registers lie 23 to 41 ps before the top's at the
       slow corner and within 13 ps at the fast corner.
   * - F-3
     - The bank group's port registers behind ``lane_req`` miss setup at
       sign-off. Their clocks lie within 13 ps of the mean arrival that the
       port budgets count from, but an input is launched at the reference
       register's late clock and captured at the port register's early one,
       about 52 ps apart at the slow corner, which the budgets leave no room
       for.
     - medium
     - runs 018 to 021, sign-off ``slack``. Open: -33.3 ps (223 ends) and
       -22.1 ps at ``lane_stall`` and ``lane_ret_data`` (run 021). A skew bound
       on the group's tree (run 019m) and a useful-skew step that delayed the
       port registers' clocks after the tree (runs 020s1 and 020s2: -26.5 and
       -46.5 ps) did not close it, because hold repair took back the skew on
       short paths; the useful-skew step was not kept. Partly closed in run
       024: the port registers take no enable or decode from the pins, the
       tree is built from SLVT buffers (mean arrival 289 ps down to about
       175 ps at SS), and the SRAMs are clocked from the register tree.
       Register setup then passes at every corner (+1.4 ps at SS). Output
       setup still misses by 20.7 ps on 43 ends (``lane_ret_data``,
       ``lane_stall``, ``event_*`` and the ``far_req`` feedthrough), while
       flat timing of the whole unit meets (run 025), so the miss lies in how
       the period is split at those outputs. Run 026 moved four output
       budgets inward by 30 to 35 ps, half or less of the outside slack that
       flat timing found, and the repair stage on the routed wires resized 58
       cells where six lane inputs still missed by up to 6.4 ps. Closed in
       run 026: the group's whole sign-off passes (SIGNOFF PASS, setup
       +4.2 ps, hold +16.8 ps), and flat timing meets setup by 10.7 ps and
       hold by 7.4 ps.
   * - F-6
     - A partition output drives a channel and its neighbour's pin, which
       the partition's own check of 4 fF does not see. The copy engine's view
       gave 350 ps of slew at ``update_bytes[8]`` at the least load, and the
       top failed slew at nine pins (worst 449 ps against 320).
     - medium
     - run 020, sign-off ``electrical`` at the top. Closed in run 022: every
       partition output is bounded to 200 ps, and the top's slew check
       passes. Run 025 found two nets over again by 1.5% and 1.6%, one of
       them a group pin into the copy engine across the channel. Since run
       026 a repair stage on the routed wires buffers such a net beside the
       partition's pin, and the top's slew check passes.
   * - F-7
     - Gate-level simulation of the copy engine failed from one random start:
       the wait order's assertion fired in the first cycles, before the real
       reset, because the reset synchroniser read low and then high.
     - low
     - run 020, sign-off ``gatesim``. Closed in run 022: the wait table's
       assertions start after four cycles of held reset, and gate-level
       simulation passes at every start in both partitions and at the top
       (run 022, partial).
   * - F-8
     - The top's static drop is over its share of 2.0%. Fed over all of its
       M9 straps it read 2.52% (VDD) and 2.44% (VSS). Fed at the bump pads
       of the Lorient-ACB Specification, section 12.3, with each
       partition's own power, it read 3.74% and 4.93% on the grid of run
       022. Sign-off takes each partition's current in along one column
       through the partition's middle, so a bank group's current enters the
       top's grid through the two M7 straps beside that column.
     - high
     - runs 020 and 023, sign-off ``ir`` at the top and its current file.
       Open at sign-off. The M8 and M9 straps are now 2 um wide every 6 um
       (run 023g), and the top's own check with each partition's current
       spread over its columns (``make ir-spread``) reads 0.80% (VDD) and
       0.70% (VSS) on the kept top (run 023h), where sign-off reads 2.50%
       and 3.14% (run 023g). The pending row names the sign-off reading a
       tool case. Tried again in run 026 with the bank group's new power:
       sign-off reads 2.54% and 3.18%, the same case, and ``make ir-spread``
       reads 0.87% and 0.93%. Tried again in run 028 on the new copy engine:
       sign-off reads the same 2.54% and 3.18%, and ``make ir-spread``
       reads 0.92% and 0.97%. Run 029: the limits take each SRAM's power
       from its Liberty alone, which the specification's estimate already
       is; at the partitions' new power sign-off reads 1.53% (VDD) and
       1.91% (VSS), within the limit, and the pending row is removed. VSS
       stays the weaker rail: the VDD pads stand over every partition's
       centre column and the VSS pads 25 um off it, VSS has 40 pads
       against 45, and at the east groups the nearest VSS M7 strap is
       4.8 um from the column against 0.6 um for VDD. Denser M7 straps
       mend that but cost the strip's route (runs 029d and 029e) and were
       not kept, so VSS meets the limit by 0.09 points only.
   * - F-9
     - The strip's global route stays over its adjusted capacity at 85 to
       144 gcell edges, each by one or two tracks. Under lane 1 about 400
       nets cross the strip's horizontal layers: the lane's return
       registers, the far groups' returns leaving group 0 at x = 80 to
       100 um, and the requests to group 0's pins at x = 40 to 60 um, up to
       20 um from the lane's ports.
     - medium
     - run 023, the router's congestion report. Placing the top's command and
       fabric pins under the copy engine's (run 023a) removed the hot spot
       at the west channel's mouth. Run 026: the bank group's south edge
       pairs each lane bit's pin with its far set's, the top's lane pins
       stand under the group pins in the frozen order, and the strip keeps
       one M6 strap of each net. The top's global route went from 71 edges
       over capacity by 72 tracks (run 025) to 2 edges by one track each,
       both with free tracks, in the strip's upper rows under the copy
       engine's south-east corner and under lane 4; one trial in between
       read none (run 026c). Detailed routing ends with no violation. Run
       027: the fabric read ports stand under the east channel's mouth, where
       the read stage's cells stand, and the nets across the strip at
       x = 285.85 um fell from 390 to 311 (``make strip-cut``); one edge
       stays over by one track, at (264.5, 8.0) um under the copy engine,
       where 353 nets cross the strip, most of them the wait order's logic.
       Eight trials that added capacity or asked the placer for room moved
       or multiplied the edge (runs 027b to 027i). Run 028: the copy engine
       pads its command and fabric inputs inside its own outline (minimum
       input delay 20 ps in place of 60 ps), and the top clocks those
       registers' gates one buffer early; the hold cells in the strip under
       the engine fell from 1,061 to 841, and the top's global route ends
       with no gcell edge over its adjusted capacity (tightest window 102%).
       Closed by run 028 for the design of record, with a thin margin: the
       same design placed with the placer's seeds 2 and 3 leaves one and
       three edges (run 028e), and the strip under the engine still carries
       about 330 nets. Run 029 traced the rise of the hold cells east of the
       engine to the lanes' queue entries, which stand behind their entry
       gates up to 35 ps after the mean arrival at the fast corner and take
       the load-store ports at a minimum of 0; the flow pads them about
       16 ps beyond sign-off's need (median hold slack +26.5 ps against a
       margin of 10 ps), and the count of hold cells swings by up to 1,000
       with each placement's clock tree. Three changes (entry gates early,
       denser M7, response and command gates two buffers early; runs 029a
       to 029c) left one to four edges on seeds 1 to 3, none better than
       the design of record, which stays. Open as a margin: a firm one
       needs more height in the strip or port registers outside a gate's
       subtree.
   * - F-10
     - Every setup miss of the top started at the lanes' send slots,
       in-flight bits and counts and ended at the far groups' request pins,
       after a trip through a near group and the copy engine (-36.3 ps, 76
       ends); hold missed by 5.3 ps at the lane inputs.
     - high
     - runs 022 and 023, sign-off ``slack`` at the top. Closed in run 023:
       the send slots are clocked two buffers early and the in-flight bits
       one, the groups' clock pins are evened to within 10 ps, and repair
       keeps 15 ps of setup and 10 ps of hold in hand. The top met setup by
       1.5 ps and hold by 3.5 ps (run 023h, partial sign-off on the bank
       group of run 022), and meets both again when rebuilt on the bank
       group of run 024 (run 025); flat timing across all levels meets setup
       by 10.7 ps and hold by 0.1 ps.
   * - F-4
     - A clock buffer at a row end beside the macros dropped 0.51% (bank
       group, VSS) and 0.58% (copy engine, VDD) against the 0.5% share, because
       the rail ends there hung up to 4.1 um from a strap of their net.
     - medium
     - run 018, sign-off ``ir``. Closed in run 019 by M5 straps at those row
       ends: 0.251% and 0.315%, both rails of both partitions pass.
   * - F-5
     - The copy engine's utilisation after routing is over its window of 51
       to 53%.
     - low
     - runs 018 and 019, ``make check-routed-copy_engine``. Closed in run
       020: 52.66% with the wait entries in an engine 15.12 um wider.

8 Findings of the review of the wait table change
=================================================

The change proposed for F-1 (Lorient-ACB Change Proposal: Wait Table in
Engine) was reviewed against the requirements, the plan and the
specification before any RTL change. The findings are listed below, each with
the fix now in the proposal.

.. list-table::
   :header-rows: 1
   :widths: 7 45 8 40

   * - ID
     - Failing case
     - Severity
     - Fix
   * - W-1
     - The lane stall to lane kill path crosses the engine's full width and
       keeps about 2 ps of the engine's 215 ps share. A widening of 13 to 19
       um adds 5.8 to 8.7 ps at 45 ps per 100 um of buffered M6, so the path
       misses by 4 to 7 ps.
     - high
     - 15 ps move from the receiving group to the engine: engine share
       230 ps, ``lane_kill`` input delay 395 ps, ``group_kill`` output delay
       478 ps (proposal, section 5).
   * - W-2
     - The width was sized on the table's netlist area. With the engine's
       growth of 30 to 43% from netlist to routed design, a widening of
       15.12 um routes at 53.9 to 55.0%, above the window of 51 to 53%.
     - medium
     - The engine becomes 19.44 um wider, which routes at 51.1 to 52.1%
       over the whole range (proposal, section 4).
   * - W-3
     - The east groups move east, so the pins of lanes 4 to 7 either stand
       under the engine and the channel or move by the widening, which
       changes the frozen pin table that the load-store neighbour faces.
     - medium
     - The pins of lanes 4 to 7 move with their groups and the pin table is
       revised with the neighbour (proposal, section 6).
   * - W-4
     - The wake pins of the top stand under the west channel, west of the
       engine's edge, so no engine pin can stand above them.
     - low
     - The engine's wake pins go to the west corner of its south edge
       (proposal, section 3).
   * - W-5
     - The strip's capacity was given as about 460 tracks. On M4 and M6 it
       has about 430, of which about 350 are free of straps. The conclusion
       holds with about 210 nets left there.
     - low
     - The proposal gives both figures (section 2).

Noted without a failing case: the wait-hold round trip has no split of its
budget yet; the upper groups' events must reach the table through the
engine's side corridors, whose demand is not yet counted; the engine's tree
gains about 1,670 flops and the top's tree must be balanced to it again; the
table adds about 2.7 mW to the engine, mostly at its south end, with no drop
figure yet; and the wider die changes the outline, which is a locked limit
once it joins them. The proposal lists these as left to the layout or asked
for before the RTL changes.

The change was built in run 020, and two of its planning figures did not
hold. At 19.44 um wider the engine routed at 50.27%, under its window, so
the width was set from the routed area to 15.12 um (52.66%). With the whole
table in the engine, a held wait's round trip from the lane queues through
the engine's south edge missed by 168 ps at sign-off, so the order of the
lanes' first waits stayed in the top, beside the lanes, and the engine
returns the applied events to it.

9 Findings of the review of the error-bit ECO
=============================================

The error-bit ECO (Lorient-ACB Specification, sections 4.5 and 5.9) was
reviewed against the requirements and the changed specification alone, with
concrete sequences on one barrier word. The findings are listed below with
the fix now in the specification and the case that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A copy update leaves pending 1 and tx_count -64; the next cycle's
       ``BAR_ARRIVE`` of 0 bytes takes pending to 0 and sets the error bit;
       the cycle after, ``BAR_EXPECT_TX`` of +64 brings tx_count to 0. Read
       as section 5.9 first stood, the error bit came from the read-data
       register before forwarding, so the third update saw it clear,
       completed the phase and woke the waiters.
     - high
     - Section 5.9 states that the read-data register holds the old word
       after forwarding, where pending and tx_count are taken, so the next
       update sees the bit. The patched updater already takes it there.
     - ECO bench, run ``barriers``: an arrival that sets the bit followed
       in the next cycle by a count that brings tx_count to 0, and a store
       of bit 62 followed by updates; both pass on the patched RTL
   * - E-2
     - On a barrier with expected 0, ``BAR_EXPECT_TX`` of +256 and a copy
       whose one update takes 256 bytes are issued in that order, but lanes
       1 to 7 hold lane 0 off its bank and the copy update lands first:
       tx_count -256 with pending 0 sets the error bit, and the count then
       returns to 0 without a completion. The signed-off design completed
       the phase.
     - medium
     - Section 4.5 gives software the rule to raise a count before a copy
       update that it covers can land once pending can be 0; section 4.4's
       note on expected 0 and section 14 name it; the interface's section
       7.1 lists the lane-and-copy order as free with both outcomes.
     - the specification's rule; not tested by the bench, whose copies
       raise their counts first
   * - E-3
     - After an error, software sees ``COPY_COUNT`` count the last copy and
       repairs the word, while that copy's update still waits in the group's
       update FIFO behind sector writes. It lands in the repaired phase with
       pending 1, shows no error, and a later phase completes before its
       data is written.
     - medium
     - The repair in section 4.5 waits for ``CE_STATUS.busy`` at 0 and 128
       cycles with no lane request to the group, and section 14 lists the
       missing status.
     - the specification's rule; not tested by the bench
   * - E-4
     - The repair's store and its ``BAR_EXPECT_TX`` of 0 bytes go out on
       two lanes, and the count is performed first: the word is repaired
       but nothing completes the phase.
     - low
     - Section 4.5 sends the two from one lane, or the count only after a
       ``LOAD`` has returned the stored word.
     - ECO bench, run ``barriers``: a store that clears the bit, a
       ``LOAD`` and a 0-byte ``BAR_EXPECT_TX`` from one lane complete the
       phase and wake the warp once
