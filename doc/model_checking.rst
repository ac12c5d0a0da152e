=============================
Lorient-ACB Model Checking
=============================

1 Models
========

The barrier protocol and the bank read-modify-write pipeline are checked by two
Murphi models in ``model/``. ``make model`` generates each verifier with rumur
(Debian package, version 2025.02.02), compiles it with ``-O2 -mcx16``, runs it
with 4 threads and fails when a verifier reports an error, crashes or runs past
300 s. The target is not part of CI.

1.1 Bank pipeline
-----------------

``bank_pipeline.m`` is one bank, cycle by cycle, as the Lorient-ACB
Specification, sections 5.2 to 5.6, states it. Each rule firing is one clock
edge. The model contains the requesters below.

=========  ========================  ==================================================
Channel    Requester                 Ops
=========  ========================  ==================================================
0          lane 0                    ``LOAD``, full ``STORE``
1          lane 1                    partial ``STORE``, ``BAR_ARRIVE``, ``BAR_WAIT``
8          copy barrier update       update
9          sector write              full write, granted in every cycle it is present
=========  ========================  ==================================================

The bank has two words, a G1 request slot per channel that holds a stalled
request, the G2 and G3 stage registers with the read-data register, the
write-back register with its data, and the event queue as a count of 4 entries
with a drain that the outside may take or not in each cycle. The arbiter, the
in-flight word, forwarding from the write-back data, the write-back port rule
and the event reservation at grant are written as the specification's rules 1
to 4 of section 5.4 and section 5.6, with no other stall or bypass.

A word is a phase bit and one outstanding count (0 to 2) that stands for
``pending`` and ``tx_count`` together. An arrival or a copy update takes one
off, and an update that leaves 0 flips the phase and reloads 1. A partial store
inverts the phase bit and a full store or sector write writes a constant, so
that every write changes the word and a lost one shows.

1.2 Barrier messages
--------------------

``barrier_messages.m`` is the message level: warps, two barriers in different
banks, each bank's ordered event queue, the top's wait hold and wait table, and
the copy engine with its fabric. Each bank performs an op atomically on the
latest word, which is what the bank pipeline model shows. Since the error-bit
ECO (Lorient-ACB Specification, section 4.5) the model also holds the error
bit of each barrier, a short byte count from warp 1 and the software that
repairs X, and ``ERROR_RULE`` set to false gives the signed-off updater. The
sizes are given in the following table.

======================  ======================================================
Item                    Size
======================  ======================================================
Barriers                X and Y, in different banks, ``expected`` = 1
Warp 0                  up to two ``BAR_WAIT``\ s on X or Y
Warp 1                  ``BAR_ARRIVE`` on X with the copy's byte count or a short count of 2 sectors (``SHORT_COUNT``), ``BAR_ARRIVE`` on Y, then up to one ``BAR_WAIT``
Software                once X's error bit is set, adds the missing bytes once at any time, and repairs X once every copy is counted (a store of pending 0, count 0 and no error, then an update of 0 bytes)
Copy commands           two to X, of 3 and 2 sectors, the second accepted at any time
Tags                    2, so tags are reused
Fold                    every 4 sectors, flush on the last read of the last command
Fabric                  responses in any order, one repeated response
Event queue             4 entries per bank, banks merged in any order
Lane path               one in-order lane per warp, 2 entries
======================  ======================================================

Every wait names parity 0, the only phase of X and Y that completes in a run,
so a warp that sleeps has a completion to wake it. Banks are merged in any
order, which contains both the same-group merge (completions first) and two
different groups.

2 Properties
============

The properties are assertions in the rules and one invariant. Each was seen to
fail on a deliberately broken rule (section 5).

=================  ==========================================================  ===============================================
Model              Property                                                    Check
=================  ==========================================================  ===============================================
bank pipeline      every load, wait and RMW at G3 sees the latest value        G3 input equals a shadow memory written in grant order
bank pipeline      no update lost (all words)                                  a word with nothing in flight holds its shadow value in the SRAM
bank pipeline      all in-flight RMWs are to one word                          assertion at every edge
bank pipeline      the write-back waits only behind sector writes              a valid write-back not written has a sector write in that cycle
bank pipeline      a waiting copy update is granted in time                    at most 3 held cycles, plus 3 for each sector write to the in-flight word (section 4)
bank pipeline      one update per cycle to one word                            an RMW to the in-flight word is never refused when at most one event is queued
bank pipeline      no event-queue overflow                                     queue count plus the G3 event never exceeds 4
barrier messages   no phase completes before the data it counts                every sector of the copy is written when X completes
barrier messages   no wake lost                                                at a completion, every warp asleep on it is in the wait table
barrier messages   a newer wait is never replaced by an older one              wait events of a warp are applied in issue order
barrier messages   no unexpected event                                         a REGISTERED or PASSED event finds its warp's wait hold set
barrier messages   no deadlock                                                 every state without a move is the quiescent end state
barrier messages   the error bit is set only by a short count                  invariant: X's bit implies a short arrival, Y's bit is never set
barrier messages   no phase completes on a short count but through the repair  assertion at every completion of X
barrier messages   a warp asleep through the error is woken by the repair      no deadlock, with no warp asleep and no error bit at the end
=================  ==========================================================  ===============================================

Deadlock is checked by rumur's ``stuck`` detection. The end state of the
message model (all copies counted, both phases complete, no warp asleep, all
queues empty) has a rule of its own, so any other state without a move is
reported.

3 Results
=========

The figures below come from one ``make model MODEL_THREADS=2`` run, after the
error bit was added to the message model. Before it, the message model had
194,474 states and 868,473 rules fired, and the bank pipeline took 55 s with
``MODEL_THREADS`` = 4.

=================  ==========  ============  ========  =============
Model              States      Rules fired   Time      Result
=================  ==========  ============  ========  =============
barrier messages   418,920     1,877,190     1 s       no error
bank pipeline      2,153,028   40,903,904    100 s     no error
=================  ==========  ============  ========  =============

4 Findings
==========

Each finding below is a trace from the model and a testbench stimulus that
repeats it.

4.1 Sector write to the in-flight word
--------------------------------------

A sector write to W while W is in flight takes the path of rule 2 and stays in
flight for three more cycles, so it holds a copy update to another word of the
bank as long as the original read-modify-write did. Runs with a flat bound of
3, 4, 5 and 6 held cycles all failed. The trace begins as the following table
shows (cycle numbers from the first grant).

=====  ==================================================  ========================
Cycle  Granted                                             Copy update to word 1
=====  ==================================================  ========================
0      lane 1 partial store, word 0                        not yet present
1      none (W = word 0 in G2)                             held
2      none (W in G3)                                      held
3      sector write to word 0, forwarded                   sector cycle
4      none (sector write in G2, write-back written)       held
5      none (sector write in G3)                           held
6      sector write to word 0, forwarded                   sector cycle
7      none (sector write in G2, write-back written)       held
=====  ==================================================  ========================

The rules are kept. The bound is stated as 3 cycles plus 3 for each sector
write to the in-flight word, and the model checks it with up to two sector
writes per wait and two in a row. Sector writes to other words cost their own
cycle only. A copy that writes a barrier word or a word that lanes are merging
is a software race, so the added wait is not expected in service.

Testbench stimulus: a partial store to word W of bank b, one cycle later a copy
update to barrier V of bank b, then sector writes that cover W two and five
cycles after the update arrives. The update must be granted within 11 cycles of
its arrival, and W and V must end with the sector data and the counted update.

4.2 Waits of one warp out of order (without the wait hold)
----------------------------------------------------------

With ``PENDING_RULE`` set to false (the contract before the wait hold of the
Lorient-ACB Specification, section 7.2), the model fails in five steps: warp 0
issues ``BAR_WAIT`` on X and then on Y, both are performed and registered, and
the top applies Y's registration before X's, which then replaces it. With the
order check removed, a second trace wakes warp 0 on Y's completion while its
newest wait is on X. With the wait hold, neither occurs.

Testbench stimulus: one warp issues ``BAR_WAIT`` on a barrier in group 0 whose
bank has three events queued, then ``BAR_WAIT`` on a barrier in group 1 with an
empty queue, and another warp then completes the second barrier. The second
wait must not launch before the first wait's event reaches the wait table, and
the warp must be in ``wake_mask`` when the second barrier completes.

4.3 Duplicate response after tag reuse
--------------------------------------

With ``LATE_DUPLICATE`` set to true, the fabric repeats a response after its
tag has been issued again. The repeat is taken as the new read's response, its
data lands in the wrong destination, the real response is then dropped as not
in flight, and X completes with one sector never written (15 steps, 2 tags).
This is the known limit of the Lorient-ACB Specification, section 14, and no
rule of the unit can remove it. The committed model allows a repeat only while
its tag is free, which is the case that the in-flight bit detects. The
testbench case for unknown and duplicate tags must repeat a response before
the tag is reissued, and must not count a later repeat as a unit failure.

4.4 Short count equal to a folded part
--------------------------------------

With ``SHORT_COUNT`` set to 3 or 4, the short count equals the bytes of the
first copy update (3 sectors when the first command is flushed alone, 4 at the
fold). That update leaves X at pending 0 and count 0, so X completes with
sectors still unwritten (9 and 12 steps), and the error bit is never set. The
error bit catches only a count that goes below 0, and this case behaves as in
the signed-off design. It is listed as a limit in the Lorient-ACB
Specification, section 14. No testbench case repeats it, because the unit
sees a correct completion there.

5 Broken-rule runs
==================

Each key property was seen to fail once on a rule broken on purpose, in a copy
of the model outside the repository. The runs used one thread each.

=================  ============================================================  =======================================================  ======
Model              Rule broken                                                   Failure reported                                         Steps
=================  ============================================================  =======================================================  ======
bank pipeline      RMW to another word allowed while W is in flight (case 1)     SRAM holds the latest value (invariant)                  4
bank pipeline      write-back port priority removed                              write-back held by a lane or copy update                 4
bank pipeline      reservation checks only the queue count                       event queue overflow                                     7
bank pipeline      event queue of 3 entries                                      update to the in-flight word refused                     4
bank pipeline      update bound of 2 held cycles                                 copy update not granted in time                          4
barrier messages   bytes counted at read issue, flush on the last read issued     phase completes before its data is written               13
barrier messages   one bank's events applied newest first                        registered warp not in the wait table at completion      5
barrier messages   no flush on the last read                                     deadlock (X never completes)                             24
barrier messages   wait hold removed                                             older wait replaces a newer one                          5
barrier messages   ``ERROR_RULE`` false (the signed-off updater), short count    deadlock (X never completes, warps stay asleep)          25
barrier messages   completion does not test the error bit                        phase completes on a short count                         16
barrier messages   error bit set on a negative count alone, pending not tested   error bit only after a short count (invariant)           7
barrier messages   repair before every copy is counted                           phase completes before its data is written               11
=================  ============================================================  =======================================================  ======

With the first row's rule removed the bank's own one-word assertion fails
first, so that run also had the assertion taken out to show the data check
failing. The event-queue run of 3 entries shows that 4 is the least depth at
which updates to one barrier run at one per cycle with the reservation of
section 5.6.

6 Decisions
===========

The specification does not fix the points below, so each model takes the
choice given.

* The write-back data register keeps its value after it writes the SRAM. An
  access granted to W in the cycle that the write-back is written forwards from
  it two cycles later.
* The event-queue reservation counts the queue as registered at the start of
  the cycle and takes no credit for an event leaving in that cycle.
* Same-word updates at one per cycle are checked only with at most one event
  queued, which is the case when the group's merge takes the bank's event in
  every cycle.
* The bank model admits one new request per cycle beside the stalled ones. Two
  requests that arrive together give the same grants as the lower one arriving
  a cycle later.
* The copy engine never sends an update of 0 bytes. With ``expected`` = 0 such
  an update would complete another phase.
* The update path from the copy engine is taken as the specification states it
  (same depth as the sector writes, update no earlier than the sectors it
  counts), so a sector write is performed at its response.
* A warp's requests pass through one lane in order, and its ``BAR_WAIT``
  outcome is known to the warp when the bank performs it.
* Software repairs X's error bit only once every copy on X is counted, as the
  specification asks, and adds the missing bytes at most once.

7 Not covered
=============

The models leave out the items below. Each is covered by the testbench or is
listed as a limit.

* Lane kill and replay across groups (Lorient-ACB Specification, section 5.7).
  The bank model has no killed request, which only removes a grant for one
  cycle.
* Field arithmetic of the barrier word (saturation, signed ``tx_count``, 15-bit
  ``pending``), ``BAR_INIT``, ``BAR_EXPECT_TX`` and byte masks. The pipeline
  model folds them into one count, and the message model has arrivals only.
* More than one bank, the group merge's two events per cycle, and the
  completion-first order between banks.
* Split sector writes across two groups, 4 barrier slots and the command queue.
  The message model has one slot and one barrier with copies.
* The race between a registered return and a wake of the same warp. The model
  wakes a warp only after its return, so a wake that reaches the warp first is
  not checked.
* Resets, the quiet window and the register port.
* The copy engine while ``update_full`` is 1, when a slot keeps accumulating.
  The bank model bounds sector writes to 2 in a row and 2 per waiting update
  instead.
* The error bit's field arithmetic (saturation at the negative limit, a store
  of bit 62, ``BAR_INIT`` as the repair) and an error on Y. The testbench's
  barriers run covers them. The bank pipeline model has no error bit, because
  the ECO leaves the updater's pipeline as it was.
