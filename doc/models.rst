Protocol models
===============

The fill, snoop and sweep rules of ``tic_bank`` and the channels between the
cache and L2 are checked in two Murphi models with rumur, at the smallest size
at which requests collide. The message model follows the messages between one
bank and L2 and treats each bank action as one step. The bank pipeline model
follows one bank cycle by cycle, with its valid bits, pointers, fill-buffer
entries and marks, and with only the stalls and bypasses of the pipeline in
the Bank partition specification.

Each model runs in two configurations, with the snoop rule of the frozen
design and with the rule of the late ECO. Both configurations pass in both
models with the rules of the specification and the decisions listed below.
Each decision answers a counterexample, and every counterexample is kept as a
switch in the model and as a bench scenario.

Message model
-------------

The model (``model/messages.m``) holds one bank with two fill-buffer entries,
L2, and two virtual lines in different ASIDs that share one physical line.

- The miss, fill, snoop and acknowledge channels are ordered queues. Fill
  beats need one of 4 fill credits and snoops one of 2 snoop credits.
- A snoop leaves its channel only after every fill beat that L2 sent before
  it. Beats sent after the snoop may overtake it.
- L2 answers each miss with two beats, sent whenever it holds a credit. It
  sends up to three snoops in a run, each an invalidate after a write of the
  line, a sweep of either ASID, or an invalidate-all.
- Every snoop advances a version, and every beat carries the version at which
  L2 sent it. A line keeps the oldest version of its two beats.
- The bank writes a fill once both beats are in, evicting the synonym first.
  An invalidate waits while any entry holds a beat, then clears the line.
  Under the ECO it drops those entries instead and clears the line at once.
  A sweep and an invalidate-all clear lines and mark entries in one step.

A message that its receiver does not expect stops the run with an error: a
beat for an id without an entry, a beat taken twice, a miss on an id whose
fill L2 has not finished, and an acknowledge with no packet outstanding, out
of packet order, or with a status that does not fit the operation.

.. list-table:: Properties of the message model
   :header-rows: 1
   :widths: 36 64

   * - property
     - checked as
   * - no stale copy after an acknowledge
     - after the acknowledge of a snoop, every valid line that the snoop
       covers holds data of that snoop's version or later
   * - physical line cached at most once
     - the two virtual lines are never valid together
   * - credits never overrun
     - L2 credits plus messages in flight equal the credit count, and no
       credit returns twice
   * - acknowledges in packet order
     - each acknowledge names the oldest outstanding packet
   * - every snoop is acknowledged
     - from every state, a state with no snoop outstanding can be reached
   * - every fill entry is released
     - from every state, a state with all entries free can be reached
   * - no deadlock
     - rumur deadlock detection (stuttering)

The model leaves out the following:

- Credits reach L2 as soon as they are freed, and acknowledges reach L2 as
  soon as the bank finishes. Both delays keep packet order, and leaving them
  out can only make the staleness check stricter.
- The snoop queue at the top and the snoop channel form one queue, since a
  snoop waiting in either looks the same to the bank.
- L2 sends beat 0 before beat 1. The bank treats the beats alike.
- Two snoop credits instead of four, so that the three snoops of a run use
  them all up.
- Fill errors, reset, injection, configuration writes, lookups, and the other
  seven banks with the completion table that orders their acknowledges.

Bank pipeline model
-------------------

The model (``model/bank_pipeline.m``) holds one bank with one virtual set of
two ways, one reverse set of two ways and two fill-buffer entries. Four
virtual lines map onto three physical lines.

.. list-table:: Page table of the bank pipeline model
   :header-rows: 1

   * - virtual line
     - ASID
     - global
     - physical line
   * - V0
     - 0
     - no
     - P0
   * - V1
     - 1
     - no
     - P0
   * - V2
     - 0
     - yes
     - P1
   * - V3
     - 1
     - no
     - P2

One rule firing is one clock edge. At each edge a fill beat may reach the beat
register, and a probe may reach the probe register when that register is
free. Probes are invalidates of P0 or P1, a sweep of ASID 0 and an
invalidate-all, at most two in a run. Each probe advances a stamp, and a beat
carries the stamp at which it reached the bank, the older one when it arrives
together with a probe. A lookup that misses allocates an entry between edges,
unless the line hits or already has an entry, a sweep is in the bank, a fill
is writing, or no entry is free. The pseudo-LRU choice is left free, and a
victim is any invalid way, or any way when both are valid.

The stages follow the Bank partition specification, section Bank pipeline:

- An invalidate takes its wait set in the probe-register cycle. The set holds
  the buffered and in-progress fills of its line, including a beat in the beat
  register of the same cycle. The invalidate reads the reverse macros once the
  set is empty and no fill holds them, compares in the next cycle, and clears
  the matching entries with their lines in the cycle after, when it finishes.
  A reverse entry whose parity fails matches, and its line is found through
  the forward pointers.
- A full entry starts its write only while the probe sequencer is idle or
  waits for its wait set. In cycle 1 it checks its marks (a marked entry is
  released), reads the reverse set and picks the virtual victim. In cycle 2 it
  writes the virtual tag, clears the virtual victim with its reverse entry and
  picks the reverse victim. Every matching or failing way is a victim,
  otherwise an invalid way (the one that the virtual victim frees counts) or
  any way. In cycle 3 it clears the reverse victims with their lines, writes
  the reverse tag, checks the marks again, sets the valid bits and pointers and
  releases the entry. The next fill may start at the edge that ends cycle 3.
- A sweep marks every allocated entry of its ASID, then scans the set. The
  scan reads the tags and valid bits in one cycle and clears matching
  non-global lines in the next. It stalls for a cycle while a fill writes its
  tag, and no fill starts until the scan has finished.
- An invalidate-all gives every allocated entry the drop mark and clears every
  valid bit in one cycle.

At most once in a run, a valid reverse entry fails parity, with its pointer
bit or its tag flipped. To check for deadlock, the fetch unit and L2 may stop
sending new work at any point after the last probe. The bank must then finish
everything it holds, with L2 still sending the beats that it owes.

.. list-table:: Properties of the bank pipeline model
   :header-rows: 1
   :widths: 36 64

   * - property
     - checked as
   * - pointers one to one
     - a valid virtual line and a valid reverse entry point at each other,
       and no two valid lines share a reverse entry
   * - physical line cached at most once
     - no two valid lines map to one physical line
   * - no stale line after an acknowledge
     - after an invalidate of a line, a sweep of an ASID or an invalidate-all
       has finished, no line that it covers holds data older than its stamp
   * - sweep leaves no line of its ASID
     - no valid non-global line of the ASID when the sweep finishes
   * - invalidate-all leaves no line
     - no valid line when it finishes
   * - reverse macros used once a cycle
     - a fill's reverse read or write never meets an invalidate's reverse
       read
   * - valid bit never set and cleared in one cycle
     - a fill never sets a valid bit that a probe clears at the same edge
   * - no deadlock
     - rumur deadlock detection once new work stops

The model leaves out the following:

- Data macros, the fetch return path and the hit, miss and retry answers of
  lookups. Only the allocation by a lookup is modelled.
- Virtual-tag parity, injection, configuration writes, fill errors and reset.
- The 32 sets of a bank and the four ways. The scan covers one set.
- The other seven banks and the completion table. Probes reach the bank one
  at a time.
- Invalidates of P2, sweeps of ASID 1, and hits on a global line from another
  ASID.
- The order of the two beats. The bank counts them.

Decisions for the specification
-------------------------------

The models were first written against the plan before its pipeline tables
were detailed. Three of their counterexamples are now answered in the
specification, and the models check the rules as they stand:

- A fill and an invalidate of another line met in the reverse macros, which
  have one port. The Bank partition specification now starts a fill only
  while the probe sequencer is idle or waiting, and lets a probe read only
  when no fill holds the macros.
- A fill that found its synonym and a reverse entry with failing parity
  evicted only one of them, and the line was cached twice. Every matching or
  failing way is now a victim.
- Read literally, the Interface specification (section Invalidate) keeps a
  snoop waiting while any fill of its line is buffered. After an
  invalidate-all drops the fills of V0 and V1, an invalidate of P0 then waits
  behind three refills through the two entries, and can go on waiting while
  the synonyms keep missing. The wait set of the Bank partition specification
  and the Ordering table answer this, but the Invalidate section should also
  say "every such entry found when the snoop reaches the bank".

The rules below are still open. Each gives the failing case and the decision
that the models take.

#. **A mark set in the last write cycle.** An invalidate-all marks and clears
   in one cycle. If that cycle is cycle 3 of a fill, the fill checks its marks
   again and sets its valid bit at the edge that clears it. The models let the
   last mark check see a mark set in the same cycle, as the bank RTL does. The
   Bank partition specification should say so, or move the clear one cycle
   after the marks.
#. **A reverse victim that cycle 2 has already freed.** If the pseudo-LRU
   picks the way of the synonym as the virtual victim, cycle 2 clears the
   synonym with its reverse entry and writes the new tag into that way. The
   stored pointer of the reverse victim, read in cycle 1, names the same way,
   and a clear of it in cycle 3 that wins over the new valid bit leaves a
   valid reverse entry without its line. The models clear in cycle 3 only the
   victims that are still valid. The specification should state that, or that
   the fill's own valid bits win.
#. **The late ECO.** The ECO drops the matching entries and then probes the
   reverse macros in its usual cycles, with no wait. If the snoop instead
   acknowledged straight from the fill-buffer match, a synonym written before
   the snoop arrived would stay valid after the acknowledge. With the probe
   kept, the ECO passes every property. The ECO wording should say "drops
   every matching entry and then invalidates the line without waiting".
#. **Data of a fill sent after a snoop.** If L2 reads the fill data when it
   takes the miss, writes the line, sends the invalidate and only then sends
   the beats, the snoop finds nothing buffered and the old data are written
   after its acknowledge. The Interface specification (section Fill) should
   require that a beat carries data no older than every snoop of its line
   that L2 sent before the beat.

Two more rules are read in one way by the models and should be stated. No
entry is allocated from the cycle in which a sweep is in the probe register
until its scan ends. The scan reads the valid bits together with the tags, as
a lookup does, so a fill that sets its valid bit after the scan has read its
set is kept out only by its second mark check.

Some choices are shown to be free and need no rule. Any invalid way, and any
way under the pseudo-LRU, may be the victim. Either full entry may start
first, and a fill may start at the edge that ends the previous one.

Late ECO
--------

The ECO patch (``eco/snoop_drop_model.patch``) changes the bank pipeline model
and adds one run of the message model. ``make eco-sources`` applies it to a
copy, where ``make -C model all`` and ``counterexamples`` run as here. Under
the ECO switch both models already dropped the matching entries and probed
without a wait. The patch adds:

- ``ECO_NO_START_ON_PROBE``. Under the ECO, no fill starts on the edge at which
  a probe enters the probe register, as in the ECO's bank RTL.
- The check "invalidate held by a fill that started with it", below, with the
  target ``bank_eco_start_on_probe``, which switches the rule off and must
  find that error.
- ``messages_eco_beat_held``, a run of the message model under the ECO with L2
  holding the second beat of a fill until no acknowledge is outstanding.

The model counts no edges to the acknowledge, and its invalidate is one stage
longer than the RTL's. It spends a cycle in a match stage and reads the
reverse macros in a read stage after it, where the RTL reads them in the
match cycle when no write holds them. A fill write holds the invalidate in
the match stage while the write is in its cycle 1 or 2. The check stops the
run when that happens for a second cycle. Mapped onto the RTL pipeline, with
the invalidate accepted at edge 0 and in its match stage from edge 2, the held
cycles give the acknowledge as follows.

.. list-table:: Match-stage hold in the model against the acknowledge in the RTL
   :header-rows: 1

   * - fill write in the way
     - held cycles in the model
     - reverse read in the RTL
     - acknowledge in the RTL
   * - none
     - 0
     - edge 3
     - edge 6
   * - started at edge 0
     - 0
     - edge 4
     - edge 7
   * - started at edge 1
     - 1
     - edge 5
     - edge 8
   * - started at edge 2 (rule switched off)
     - 2, error
     - edge 6
     - edge 9

The check therefore holds the acknowledge to edge 8, the specification's
bound, through the rule that no write starts with the probe. The edge count
itself comes from the RTL pipeline, and the reference model checks the bound
of edge 8 on bench traces.

``messages_eco_beat_held`` passes because no invalidate waits for a beat under
the ECO. The message model leaves out injections, which still wait for the
buffered fills of their line and hold every later packet. The pass therefore
does not release L2 from sending beats without waiting for acknowledges (the
interface specification, section "Ordering (ECO)").

The rule also holds back a fill that would have started on the probe's edge
until the probe sequencer is idle. The model's invalidate keeps the sequencer
for 4 cycles and its next probe may enter on the first idle edge, so in the
model such a fill waits 5 edges behind one invalidate and 10 behind two. The
bank's own figures are in the snoop drop ECO, section "Cost to fills".

Results
-------

The figures below come from one run of ``make model THREADS=3`` on the
models as they stand here, and one run of ``make -C model all THREADS=3`` on
the copy that ``make eco-sources`` patched.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - model
     - snoop rule
     - states
     - run time
   * - message
     - frozen
     - 1,615,585
     - 31 s
   * - message
     - ECO
     - 1,622,389
     - 28 s
   * - bank pipeline
     - frozen
     - 14,898,795
     - 233 s
   * - bank pipeline
     - ECO
     - 16,600,350
     - 243 s
   * - message, patched (``messages_eco_beat_held``)
     - ECO, second beat held
     - 265,621
     - 4 s
   * - bank pipeline, patched (``bank_pipeline_eco``)
     - ECO
     - 16,808,324
     - 235 s

The patched copy gives the same counts as here for the other three runs. The
patch raises the count of the bank pipeline model under the ECO by 207,974
states.

Run times depend on the load of the machine. The whole ``make model`` above
took 10 minutes, since each verifier is also generated and compiled, and the
13 counterexamples of the patched copy took 4.7 minutes more.

Two forms ran past the five-minute limit and were cut down. The message model
with four snoop credits, a separate snoop queue and an acknowledge channel
reached 30.6 million states, and its liveness check did not finish. The bank
pipeline model with three probes a run had explored 36.8 million states when
it was stopped at 300 s, so a run has two.

Counterexamples and bench scenarios
-----------------------------------

``make -C model counterexamples`` sets each switch below in a copy of the
model and passes only when rumur finds the expected counterexample. The
traces are in ``build/model``, one log for each target.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - target
     - property that fails
     - bench scenario
   * - ``bank_reverse_port``
     - reverse macros used once a cycle
     - Send the last beat of a fill and, 0 to 6 cycles later, an invalidate
       of another line of the same bank. Expect both lines correct and the
       acknowledge late by at most the three cycles of the write.
   * - ``bank_one_reverse_victim``
     - physical line cached at most once
     - Cache P0 under one ASID and another line in the same reverse set,
       inject a reverse-tag error into the other line, then fetch P0 under a
       second ASID. Expect the first ASID to miss afterwards.
   * - ``bank_later_fills``
     - snoop waits for later fills
     - Keep two synonyms of one line missing after an invalidate-all and send
       an invalidate of the line. Expect the acknowledge once the fills that
       were buffered at its arrival are released.
   * - ``bank_drop_same_cycle``
     - valid bit never set and cleared in one cycle
     - Send an invalidate-all 0 to 6 cycles after the last beat of a fill,
       so that one offset meets the last write cycle. Expect a miss on the
       line after the acknowledge.
   * - ``bank_freed_victim``
     - pointers one to one
     - Fill a set with two lines, one of them P0 under ASID A, then fetch the
       same address under ASID B, mapped to P0, with the synonym as the
       pseudo-LRU way. Expect B to hit and A to miss afterwards, and an
       invalidate of P0 to answer hit.
   * - ``bank_eco_acknowledge``
     - no stale line after an acknowledge
     - ECO bench. Cache P0 under ASID A, fetch P0 under ASID B, and send an
       invalidate of P0 while the fill for B is buffered. Expect both ASIDs
       to miss after the acknowledge.
   * - ``message_early_data``
     - no stale copy after an acknowledge
     - The bench's L2 model writes the line between taking a miss and sending
       its beats, and reads the data of each beat when it sends the beat.
       Expect the new data after the acknowledge.
   * - ``bank_no_bypass``
     - no stale line after an acknowledge
     - Send the first beat of a fill and an invalidate of its line in the
       same cycle. Expect the snoop to wait and the line to miss afterwards.
   * - ``bank_no_mark_check``
     - valid bit never set and cleared in one cycle
     - Send an invalidate-all, or a sweep of the line's ASID, 0 to 6 cycles
       after the last beat of a fill of a non-global line. Expect a miss
       afterwards.
   * - ``bank_wake_on_write``
     - deadlock
     - Drop a half-buffered fill with an invalidate-all, then invalidate its
       line before the second beat. Expect the acknowledge after that beat.
   * - ``message_beat_held``
     - deadlock
     - The bench's L2 model sends the first beats of two fills, then an
       invalidate of their line, and the second beats some cycles later.
       Expect the acknowledge after the second beats.
   * - ``message_snoop_passes_fill``
     - no stale copy after an acknowledge
     - The bench's L2 model never lets a snoop pass a fill that it sent
       earlier. Send both beats of a fill and an invalidate of its line in
       the same cycle, and expect the snoop to wait and the line to miss
       afterwards.

The first three rows are the counterexamples that the specification now
answers, and the next four are the open rules above. The other rows switch off
a rule that the specification already states, to show that the check fails
without it. These rules are the bypass of the beat register, the second mark
check of a fill, the end of a wait when an entry is released whether written
or not, and two of the rules that L2 keeps.

Reference model
---------------

The reference model at the ports (``model/tic_model.py``) and its trace checker
are described in the verification plan. For each transfer they allow every
outcome that the specification allows, so where the specification leaves an
order open the model accepts both. One such case is a fill whose last beat is
taken in the cycle in which a sweep of its ASID, or an invalidate-all, is
accepted.

- The beat counts as earlier, so the entry is complete and still allocated when
  the packet reaches the bank, and it receives the mark. The mark is set before
  the fill's second mark check, so a fill that the mark forbids never sets its
  valid bit. With no packet ahead of the sweep, the model rejects any hit on
  the line.
- The specification does not say whether such a fill starts its write before
  the sweep takes the bank. If it starts, it evicts its victims and is then
  stopped by the mark. If it waits, it is released unwritten and its victims
  stay. The model allows both, so a synonym that the fill would have evicted
  may still hit after the acknowledge.
- With a packet ahead of the sweep, the sweep reaches the bank later and the
  fill may be written first. The model then allows a hit on the line until the
  acknowledge.

A fill whose last beat came earlier, but which the trace has not yet shown to
be written, may still wait for the bank and be stopped by the same mark. The
model therefore no longer takes its victims as evicted when its id is used
again. A non-global fill whose last beat arrives while a sweep of its ASID with
no packet ahead is running is never written.

The Bank partition specification should state which of the two orders holds
when the last beat and the sweep reach the bank on the same edge.
