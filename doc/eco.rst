Snoop drop ECO
==============

After first sign-off the architects changed one rule of the bank. In the
frozen design an invalidate that matches a buffered fill of its physical line
waits until the fill has been written or released, and then invalidates the
line. In the ECO design the invalidate gives every matching fill-buffer entry
the drop mark and goes on to the reverse-tag macros at once. A dropped fill is
never written, whether its page is global or not.

The change stays inside ``tic_bank``. The top, the ports, the outline, the
pins and the macro placement are those of the frozen design. The frozen RTL,
testbench and models stay as they are, so that ``make`` still rebuilds the
signed-off database. The ECO lives as patches in ``eco/``, which
``make eco-sources`` applies to a copy of ``rtl/``, ``tb/``, ``model/`` and
``tests/`` in ``build/eco/src``. What is seen at the pins is specified in the
`interface specification <interface.html>`__, section "ECO design: snoop drops
buffered fills".

The drop mark already existed for invalidate-all, and the frozen
specification (section "ECO readiness") kept the match of a probe against the
fill buffer in ``tic_fill_match`` so that this change would stay local.

Invalidate in the bank
----------------------

An invalidate with no packet ahead reaches the probe register at edge 2. In
the next cycle, the match cycle, ``tic_fill_match`` compares its physical line
with every entry that holds at least one beat, as the frozen design did to
build its wait set.
Every entry that matches gets the drop mark at edge 3. The probe reads the
reverse macros in the same cycle unless a fill write holds them, compares at
edge 4 and sets its done register, and the acknowledge leaves at edge 6.

Fill beats take the same two edges to the bank, so a beat taken at the pins at
edge n is in its entry at edge n+2. A fill write starts at the edge at which
``tic_fill_write`` leaves its idle state, and its first cycle follows that
edge. With the bank free, a write starts on the edge after its last beat
reaches the entry, at edge n+3 for a last beat taken at the pins at edge n.
A write that starts at edge S reads the reverse set in cycle 1, which ends at
S+1, writes the virtual tag and data half 0 in cycle 2, and in cycle 3 clears
its reverse victims and commits or is stopped. The entry is released at S+3
in either case. All edges in this note, and in the interface specification,
count from the acceptance of the invalidate at the pins and follow this rule.

The drop mark does what it did for invalidate-all:

- An entry whose mark forbids the write never starts a fill write. It is
  released in the cycle after both beats are in, without taking the bank.
- A fill that is already writing checks its marks again in its third cycle,
  with the marks of that cycle included, and does not set its valid bits,
  pointers or pseudo-LRU state. The commit is therefore the point of no return.
  A mark set in any cycle up to and including the third write cycle stops the
  fill.
- A marked entry never satisfies a lookup, so a lookup of its line and ASID
  answers retry while the entry is held.

The reverse read still follows the drop, because the line can also be cached
already, for example under a synonym or from a fill that was written before
the invalidate arrived. The bank pipeline model shows that an acknowledge
taken from the fill-buffer match alone leaves such a synonym valid
(``bank_eco_acknowledge``).

Cases
~~~~~

The table covers an invalidate of physical line P with no packet ahead
against every state in which a fill-buffer entry of P can be in the match
cycle, from edge 2 to edge 3. A beat is placed by the edge at which it is
stored in its entry, with the edge at which the pins took it in parentheses.

.. list-table:: Invalidate against the fill buffer (ECO design)
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - entry allocated, no beat in it by edge 2 (its miss request sent or
       still queued)
     - No physical address is known, so there is no match and no mark. The
       fill is written normally when its beats arrive. L2 must already send
       data no older than every earlier snoop of the line.
   * - first beat stored by edge 2 (pins by edge 0), last beat stored at
       edge 4 or later
     - Drop mark at edge 3. The last beat is stored when it comes, and the
       entry is released on the next edge, unwritten.
   * - first beat stored by edge 2, last beat stored at edge 3 (pins at
       edge 1)
     - The entry matches on its first beat. The last beat and the drop mark
       are stored at the same edge 3, and the entry is released at edge 4,
       unwritten.
   * - first beat stored at edge 3 (pins at edge 1) or later
     - No match, since the entry held no beat in the match cycle. The fill is
       written later as usual.
   * - both beats stored by edge 2, write not started
     - Drop mark at edge 3. No write starts at edge 2, the edge that loads
       the probe register, nor at edge 3 or 4 while the probe sequencer is
       busy, so the entry is released at edge 4 without taking the bank. Its
       victims stay valid.
   * - write started at edge 1 (pins: last beat at edge -2 with the bank
       free), in cycle 2 during the match cycle
     - The write runs all three cycles and evicts its virtual and reverse
       victims, but its last mark check stops the commit. The new tag and
       data are left in an invalid way, and the entry is released at edge 4.
       The probe reads the reverse macros at edge 5, after the write.
   * - write started at edge 0 (pins: last beat at edge -3 with the bank
       free), in cycle 3 during the match cycle
     - The mark of this cycle reaches the last check, and the valid bits are
       not set. The victims are evicted all the same. The entry is released at
       edge 3, and the probe reads the reverse macros at edge 4.
   * - write committed at edge 2 or earlier (started at edge -1 or earlier)
     - The entry was released at its commit and does not match. The probe
       finds the line in the reverse set, invalidates it with its virtual line
       and answers hit.
   * - several entries of P (synonyms under other virtual addresses or
       ASIDs)
     - Every entry of P that holds a beat at edge 2 is marked at edge 3. All
       are in the same bank, since the bank is chosen by address bits 8:6.
   * - global fill
     - Dropped like any other fill. The drop mark forbids the write whatever
       ``fill_global`` is.
   * - fill ending in error
     - Dropped like any other fill, and its error code is never stored.
   * - entry that already has a sweep mark
     - It also gets the drop mark and is not written, even if its page is
       global.
   * - entry that already has a drop mark
     - No change.
   * - invalidate behind other packets in the snoop queue
     - The match is made when the invalidate reaches the bank, later than
       edge 2. An entry whose first beat reached the pins after the
       invalidate but is stored by then is dropped as well. Its data would
       have been newer, and the cost is a refill.

The acknowledge status is stated for L2 in the interface specification
(section "Invalidate (ECO)"). Either status leaves no copy of data that L2
sent by the invalidate's acceptance. Status 1 means that the invalidate's own
reverse lookup found a valid line of P, or a way whose reverse parity fails,
and cleared it. Status 0 means that the lookup found none, and with no packet
ahead that no fetch accepted from edge 1 on hits an older copy. Status 0 does
not mean that no copy of P was valid when the invalidate arrived, and L2 must
not use it as evidence of that.

A copy that was valid at arrival and is missed by the lookup has been evicted
by a fill write that held the reverse macros ahead of it. When P is cached
under a synonym and a write of another fill of P started at edge 0 or 1, that
write evicts the synonym as its reverse victim by edge 4 and is then stopped
by the drop mark. The probe reads the reverse set after the write and finds no
line of P, so the acknowledge answers 0 at edge 7 or 8. The synonym's last hit
is then a fetch accepted at edge -3 or -2, before the invalidate. A fill of P
whose write has not started evicts nothing, and the probe then finds the
synonym and answers hit, while fetches accepted up to edge 2 may still hit
it. A write of another line that started by edge 1 can evict a line of P as
its pseudo-LRU victim in the same way, and that write commits. One that
started at edge -1 has cleared its victims by edge 2, ahead of the probe's
read at edge 3, so the status is 0 at edge 6. A dropped fill is not a cached
line and never counts. A bank simulation of the patched
RTL gave exactly these answers for a synonym of P and a fill of P whose last
beat was taken at the pins at each edge from -4 to 0.

Injection, sweep and invalidate-all are unchanged. An injection still waits
for the buffered fills of its line before it reads the reverse macros, as in
the frozen design, since dropping fills is no part of an error injection. While
it waits, fills may start and lookups go on, and every later packet waits
behind it in the snoop queue. An injection and the packets behind it can
therefore wait for a beat that L2 has still to send, so L2 must send every
beat of a fill without waiting for any snoop acknowledge, in the ECO design as
in the frozen one. A beat needs only a fill credit, and the cache returns each
credit 2 cycles after its beat whatever the snoop channel is doing, so under
this rule a beat never waits for anything that waits for the beat.

The dropped entry
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - rule
   * - later beats
     - Taken into the entry like any beat and then discarded with the entry.
   * - fill credit
     - Returned 2 cycles after each beat is taken at the port, as for every
       beat. The drop does not change the credit count.
   * - miss id
     - Freed when the entry is released, on the edge after its last beat is
       stored and not before edge 4, or at the end of the write that the mark
       stopped. A later
       miss may then reuse the id. L2 has sent both beats by then, so an id is
       still never reused while L2 may send a beat for it, and L2 sees no
       change.
   * - the fetch that allocated it
     - It was answered miss at allocation. Its replays answer retry while the
       marked entry is held. Once the entry is released, a replay misses in
       the tags and the buffer, allocates an entry and answers miss, and a new
       miss request is sent. It answers retry instead for the usual reasons
       (no free entry, a fill write, a sweep scan or an injection).

Acknowledge latency
~~~~~~~~~~~~~~~~~~~

"At once" means that nothing in the fill buffer delays the acknowledge. The
invalidate still shares the one-port reverse macros with fill writes, and a
write holds them for its three cycles.

In the frozen design a fill write could start at edge 2, the edge that loads
the probe register, which put all three write cycles ahead of the reverse read
and the acknowledge at edge 9. The ECO design starts no write on the edge that
loads a probe, since ``fill_allowed`` is low while ``probe_valid`` is high. A
write that started at edge 0 or 1 then holds the reverse macros for one or two
cycles after edge 2, the reverse read moves from edge 3 to edge 4 or 5, and
the acknowledge leaves at edge 7 or 8. Without a write in the way it leaves at
edge 6. Every case is within the specification's 8 cycles.

.. list-table:: Invalidate with no packet ahead
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - without a fill write
     - behind a fill write that started at edge 1
   * - 1
     -
     - write starts
   * - 2
     - probe register; no write may start
     - probe register; end of cycle 1, reverse set read by the write
   * - 3
     - drop marks; reverse macros read by the probe
     - drop marks; end of cycle 2, virtual tag and data half 0 written
   * - 4
     - compare, done register
     - end of cycle 3, victims cleared, commit stopped for a dropped fill,
       entry released
   * - 5
     - done at the west end of the spine
     - reverse macros read by the probe
   * - 6
     - ``snoop_ack`` port flops
     - compare, done register
   * - 7
     -
     - done at the west end of the spine
   * - 8
     -
     - ``snoop_ack`` port flops

Cost to fills
~~~~~~~~~~~~~

The rule applies to every probe, so sweeps, invalidate-all and injections
meet it too, and none of them is slowed by it. It delays only a write that
would have started on the edge that loads a probe, that is, a fill whose last
beat was stored on the edge before (taken at the pins one edge before the
packet, with the bank free). That write starts once the probe sequencer is
idle again, so it waits for the whole probe. A fill whose last beat
comes one edge later waits just as long in both designs, so the longest wait of
a fill behind one probe grows by one cycle. We simulated the bank alone, frozen
and patched, with such a fill of another line (edges of the packet).

.. list-table:: Start of a write whose last beat was taken at edge -1 (bank simulation)
   :header-rows: 1

   * - packet
     - write starts, frozen
     - write starts, ECO
     - delay
   * - invalidate
     - 2
     - 5
     - 3
   * - injection that waits for a fill of its own line
     - 2
     - 3
     - 1
   * - injection answered failed
     - 2
     - 6
     - 4
   * - injection that writes its error
     - 2
     - 7
     - 5
   * - sweep
     - 2
     - 37
     - 35
   * - invalidate-all
     - 2
     - never
     - none, since the drop mark stops the fill in both designs

A held write waits for one probe only. The top loads the next probe of a bank
three edges after that bank's done register at the earliest (done collected at
the west end, issue, probe register), and the sequencer is idle by the edge
after the done register. A write that is ready therefore starts between two
probes, at edge 5 after an invalidate (done register at edge 4) and at edge 37
after a sweep (done register at edge 35), even when another packet of the same
bank follows at once.

The bank pipeline model gives no such bound. Its invalidate passes a match, a
read, a compare and a clear stage before the sequencer is idle, and its next
probe may enter on the first idle edge. We ran a copy of the patched model
under the ECO with a counter of the edges by which the rule holds a full,
unmarked entry back, and an error when the counter passes a limit. Rumur found
the error with limits of 1 and 4, where the shortest trace holds the fill back
for 5 edges behind one invalidate, and with limits of 5 and 9, where a second
invalidate enters on the first idle edge and the fill loses 10 edges. With a
limit of 10 the run passed (18,196,393 states in 260 s with three threads). In
the model the delay is therefore bounded only by the two probes of a run. The
counter is not part of the model in ``eco/``.

RTL change
----------

No register is added. The drop marks that exist in every entry are now also
set by an invalidate, and the wait register of ``tic_fill_match`` is loaded
for injections only.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - change
   * - ``tic_fill_match``
     - New input ``probe_drop`` and output ``drop`` (one bit for each entry).
       ``drop`` is the match of each entry gated by ``probe_drop``. The wait
       register and ``probe_wait`` are masked by ``probe_drop``, so an
       invalidate never waits.
   * - ``tic_bank_probe``
     - New output ``probe_drop``, asserted in the first cycle of a probe that
       goes to the reverse read and is not an injection. ``fill_allowed`` is
       low while ``probe_valid`` is high.
   * - ``tic_fill_buffer``
     - ``drop`` becomes one bit for each entry. ``tic_fill_entry`` is
       unchanged.
   * - ``tic_bank``
     - The entries' drop input is ``entry_drop`` from ``tic_fill_match`` ORed
       with the invalidate-all drop of every entry. Wiring of
       ``probe_drop``.
   * - ``tic_fill_write``, ``tic_bank_lookup`` and the rest
     - Unchanged. The fill sequencer already checks ``drop_mark_next`` at its
       commit and releases marked entries without the bank.

The new combinational path runs from the buffered physical address through
the match, the drop and ``drop_mark_next`` into the commit and the valid,
pointer and pseudo-LRU registers of the bank state. The other new load is
``probe_valid`` into the start of the fill sequencer, behind the probe input's
562 ps input delay.

Size and timing
~~~~~~~~~~~~~~~

We synthesized both RTLs with the bank flow's synthesis (flat, slang front
end, ABC at 937 ps) and, to see where the change lands, once more with the
hierarchy kept (yosys ``synth``, ``dfflibmap`` and ``abc -D 937`` on the RVT SS
libraries).

.. list-table:: Cells after synthesis (estimates, no placement)
   :header-rows: 1

   * - run
     - frozen
     - ECO
     - change
   * - bank flow synthesis, flat (cells with the 16 macros)
     - 17,390
     - 17,743
     - +353
   * - flip-flops in it
     - 3,042
     - 3,042
     - 0
   * - hierarchy kept, whole bank
     - 14,472
     - 14,505
     - +33
   * - of which ``tic_fill_match``
     - 141
     - 163
     - +22
   * - of which ``tic_bank_probe``
     - 300
     - 301
     - +1
   * - of which the glue in ``tic_bank``
     - 1,253
     - 1,263
     - +10

The logic of the change is about 35 cells, under 0.2% of the bank's 20,091
placed cells. The flat run grows by 353 cells (2.0%) because ABC maps the
whole flattened bank afresh, which moves cells that the change does not touch.
A re-synthesized bank would therefore change far more instances than the
change needs, and would come near the 3% limit (about 600 instances) before
placement and hold repair. The ECO is to be put into the frozen netlist as a
netlist change of a few dozen cells.

OpenSTA on the two synthesized netlists at SS, without wires, with the bank's
constraints, met setup in both. The new path from the buffered physical
address to the bank state arrives at 515 ps against 900 ps required (385 ps
slack), and the path from ``probe_valid`` into the fill sequencer at 713 ps,
which includes the 562 ps input delay, against 900 ps (187 ps slack). These
figures have no wire delay and are estimates until the ECO database is timed
with extracted parasitics.

Models
------

Reference model
~~~~~~~~~~~~~~~

``eco/snoop_drop_model.patch`` changes ``model/tic_model.py`` to the ECO rule
and keeps everything else:

- An invalidate drops the entries of its line that hold a beat when it is
  accepted. With a packet ahead of it, entries whose first beat comes before
  its acknowledge may be dropped too. It now takes part in the marks, like a
  sweep or an invalidate-all, for lookups and for the fills that it stops.
- A dropped fill is never written. A fill that completed earlier may have been
  written before the invalidate reached the bank, and it is then removed by the
  acknowledge.
- The acknowledge no longer waits for any fill. An invalidate with no packet
  ahead must be acknowledged at edge 6 when no fill write can be in the way
  (as before) and by edge 8 in every case.
- A dropped entry that was complete at the acknowledge counts as released
  from 3 cycles after its last beat, or from the acknowledge if that is later.
- With no packet ahead, status 0 and the older copies of the line must agree.
  A fetch accepted after the invalidate that hits a copy written from data
  sent by its acceptance makes status 0 wrong, and after status 0 such a copy
  counts as gone for every fetch accepted from edge 1 on.

The patch also updates the model's tests: the simple cycle model in
``tests/test_tic_model.py`` drops instead of waiting and releases marked entries
without the bank, the waiting cases are replaced by ECO cases (drop with the
first beat, the status of a dropped fill, retry until the last beat, no drop
of a later first beat, the bound of edge 8, two synonyms), and the good trace
case ``good_snoop_waits_for_fill`` becomes ``good_snoop_drops_fill``, with a
new bad case ``bad_hit_on_dropped_fill``. The model also rejects status 1
behind a stopped write, status 0 when the fill of the line had not started,
and a miss for a fetch at edge 0 of a dropped fill's line, each with a test
of its own. All 181 tests pass on the patched model.

Protocol models
~~~~~~~~~~~~~~~

Both Murphi models already ran with the ECO switch (``ECO=true``): the
message model drops the buffered entries and clears the line in one step, and
the bank pipeline model marks the matching entries in the match cycle and
probes without a wait. The patch adds what the RTL decided:

- In the bank pipeline model, under the ECO, no fill starts on the edge that
  takes a probe (``ECO_NO_START_ON_PROBE``). The model counts no edges to the
  acknowledge. It stops the run with "invalidate held by a fill that started
  with it" when a fill write holds an invalidate in the model's match stage
  for a second cycle. One held cycle is a write that started on the edge
  before the probe, which in the RTL puts the reverse read at edge 5 and the
  acknowledge at edge 8. A second one would need a write that started on the
  probe's own edge, with the acknowledge at edge 9. The model thus checks
  that no write starts with the probe, and the edge count is that of the RTL
  pipeline above. The `protocol models <models.html>`__, section "Late
  ECO", give the mapping case by case. With the switch off, rumur must find the
  error (target ``bank_eco_start_on_probe``). The bound of edge 8 itself is
  checked on traces by the reference model.
- The message model runs once more under the ECO with L2 holding a second
  beat until no acknowledge is outstanding (``messages_eco_beat_held``). In the
  frozen design this deadlocks (``message_beat_held``). Under the ECO the run
  passes, because no invalidate waits for a beat. The model leaves out
  injections, which still wait for the buffered fills of their line and hold
  every later packet, so the pass does not release L2 from the rule (see
  Cases above).

The runs below come from ``make -C model all THREADS=3`` and then
``make -C model counterexamples THREADS=3`` on the copy that
``make eco-sources`` patched.

.. list-table:: Protocol model runs on the patched models
   :header-rows: 1

   * - run
     - states
     - run time
   * - ``messages``
     - 1,615,585
     - 28 s
   * - ``messages_eco``
     - 1,622,389
     - 27 s
   * - ``messages_eco_beat_held``
     - 265,621
     - 4 s
   * - ``bank_pipeline``
     - 14,898,795
     - 225 s
   * - ``bank_pipeline_eco``
     - 16,808,324
     - 235 s

Every run stays under the five-minute limit. ``make -C model all`` took 9.8
minutes with generation and compilation, and the 13 counterexample targets
4.7 minutes more. All 13 found their expected counterexample, the new
``bank_eco_start_on_probe`` in 7 steps: the last beat of a fill completes its
entry, the fill starts on the edge that brings an invalidate of P0, and the
invalidate is held in its match stage through two write cycles.

Results
-------

The bench ran through the sign-off command with the ECO's configuration
(``signoff/tic_icache_eco.toml``, ``--only bench``), its source paths pointed
at a copy that ``make eco-sources`` had patched. The ECO cases of the bench
are listed in the verification plan, section "ECO bench". The bench patch as
it stands is that of commit ce244b8, which added the case of a line evicted
by a fill of another line of its set. Its run, the ECO bench sign-off run, was
``signoff run`` with ``--only bench`` on a copy of that configuration whose
design file points at the patched sources. The figures below the table come
from it.

.. list-table:: Bench of the ECO
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - patched bench on the patched RTL, 12 runs
     - PASS, 15 of 15 items in 110 s, 26.7 s of which is RTL simulation.
       ``bench_hit_gbps`` 34.15, fetch latency 7, snoop latency 6, one miss
       request every 2 cycles, sweep 37 (38 at most)
   * - the same, again after the reference model patch below
     - PASS, 15 of 15 items, with the same figures
   * - the same, with the cached synonym fetched at every edge from -6 to 8
       in all six synonym cases (``--only lock,design,bench``, two threads)
     - PASS, 15 of 15 items in 133 s, with the same figures
   * - the ECO bench sign-off run, bench patch of commit ce244b8 with the
       line in a full set beside a fill of another line
     - PASS, 15 of 15 items in 136 s, 28.3 s of which is RTL simulation,
       with the same figures. The ``snoop`` run took 12,718 edges
   * - the same bench on a copy of the patched RTL whose probe answers hit
       whenever a fill write commits during its read state (not kept)
     - FAIL, 11 of 15 items. ``snoop`` fails with 6 errors, all in the new
       case with the other fill's last beat at edge -3 or -2 and the line as
       its victim ("answered hit, expected miss, since the write evicted the
       line before the probe"). ``reset_traffic`` and ``random`` with both
       seeds fail on an acknowledge of hit
   * - patched bench on the frozen RTL
     - FAIL, 10 of 15 items. ``snoop``, ``models``, ``reset_traffic`` and
       ``random`` with both seeds fail, for example on "acknowledged hit"
       where the ECO drops the fill and on "invalidate with no packet ahead
       acknowledged after 9 edges"
   * - frozen bench on the patched RTL
     - FAIL, 13 of 15 items. ``snoop`` and ``models`` fail on the 19 checks
       of the table below, and ``models`` stops at its tenth error, after
       ``bank_wake_on_write``

The ``snoop`` run prints the acknowledge of each directed case. Against the
edge of the last beat of a fill, with the invalidate accepted at edge 0, the
ECO bench sign-off run gave the following.

.. list-table:: Acknowledge status and edge in the ``snoop`` run
   :header-rows: 1

   * - last beat of the fill
     - fill of the line
     - line cached under a synonym, fill of it under another name (last hit
       of the synonym)
     - fill of another line of the bank
   * - edge -7 or -6
     - 1 at edge 6 (written first)
     - not run
     - edge 6
   * - edge -5 or -4
     - 1 at edge 6 (written first)
     - 1 at edge 6 (fetch at the edge of the last beat)
     - edge 6
   * - edge -3
     - 0 at edge 7
     - 0 at edge 7 (fetch at edge -3)
     - edge 7
   * - edge -2
     - 0 at edge 8
     - 0 at edge 8 (fetch at edge -2)
     - edge 8
   * - edge -1 or 0
     - 0 at edge 6
     - 1 at edge 6 (fetch at edge 2)
     - edge 6
   * - edge 1
     - 0 at edge 6
     - not run
     - edge 6
   * - edge 2 to 4
     - 0 at edge 6
     - not run
     - not run

These are the edges and statuses of the interface specification. A write
starts 3 edges after its last beat at the pins with the bank free, and one
that starts at edge 0 or 1 moves the acknowledge to edge 7 or 8. In the
synonym cases the cached copy is fetched at every edge from -6 to 8, and the
bench fails a hit accepted with the acknowledge or later, and after status 0
a hit accepted at edge 1 or later. With status 0 the last hit comes before
the invalidate, and with status 1 at edge 2 at the latest, 4 edges before
the acknowledge.

In the full-set case a line P and three other lines of the same bank fill one
set, and a fill of another line of that set meets the invalidate of P. The
ports cannot choose the pseudo-LRU victim. In a virtual set the three other
lines are therefore hit after P in three orders (0 to 2), and a reverse set,
which only fills move, is filled with P first. The three other lines show
afterwards which way the fill took. With the last beat at edge -4 to -2, P was
the victim in virtual orders 0 and 2 and in the reverse set, and in order 1
the fill evicted another line.

.. list-table:: Acknowledge status and edge for P in a full set, beside a fill of another line (``snoop`` run)
   :header-rows: 1

   * - last beat of the other fill
     - virtual set, orders 0 and 2
     - virtual set, order 1
     - reverse set
   * - edge -4
     - 0 at edge 6
     - 1 at edge 6
     - 0 at edge 6
   * - edge -3
     - 0 at edge 7
     - 1 at edge 7
     - 0 at edge 7
   * - edge -2
     - 0 at edge 8
     - 1 at edge 8
     - 0 at edge 8
   * - edge -1
     - 1 at edge 6
     - 1 at edge 6
     - 1 at edge 6

A write that started by edge 1 (last beat at edge -4 to -2) and took P's way
evicted P before the probe read the reverse set, so the status was 0. A write
that took another way left P to the probe, and the status was 1. With the last
beat at edge -1 the write starts after the probe, and the status was 1 at edge
6 in all four cases. P is fetched at edges 1 to 8 only, because an earlier hit
would make it the most recent way, with the same two checks as in the synonym
cases, and it must miss after the acknowledge. The bench also fails when P was
never the victim in a virtual order, or not in the reverse set, for a last
beat at edge -4 to -2.

Reference model checks
~~~~~~~~~~~~~~~~~~~~~~

The reference model of the patch now checks the answers that it used to
leave open, each for an invalidate with no packet ahead:

- A fill of the line whose last beat came at edge -1 or later has evicted
  nothing when the probe reads the reverse set, so a cached synonym makes the
  status 1.
- An acknowledge at edge 7 or 8 comes from a write that started at edge 0 or
  1. When the only entry of the bank that could have started then is a fill
  of the line, that write cleared the line before the probe, and the status
  must be 0.
- A fetch accepted with the invalidate, of the line and ASID of a dropped
  fill whose last beat came at edge -3 or later or not at all, must not
  answer miss.
- Such a fill is never written, so no fetch may hit it.

The simple cycle model in ``tests/test_tic_model.py`` now starts a write no
earlier than 3 edges after its last beat, never starts a marked entry and
holds a dropped entry until the probe, so that its traces keep to these
rules. The tests add 12 cases, among them the bad trace
``bad_hit_behind_stopped_write``, and all 173 pass (15 s). The model before
this change accepts 9 of the new cases that must fail.

.. list-table:: Traces through the reference model
   :header-rows: 1
   :widths: 50 50

   * - trace
     - result
   * - the 12 runs with ``+trace``, patched RTL and bench
     - all 12 pass
   * - the ``snoop`` run's trace with status 1 for the invalidate whose
       synonym a write started at edge 0 evicted (cycle 5133)
     - fails, "acknowledge 1 (hit) at cycle 5133 ... allowed: miss"
   * - the same trace with status 0 where the fill's last beat came at edge -1
     - fails, "allowed: hit"
   * - the same trace with miss for a fetch at edge 0 of a fill dropped with
       its last beat at edge -3
     - fails, "answered miss; allowed: retry"

The model before this change passes all three edited traces.

These checks follow the mechanism. The model also holds status 0 to what the
interface specification promises L2, for an invalidate with no packet ahead:

- A fetch accepted after the invalidate and answered by the edge of its
  acknowledge that hits a copy of the line written from data sent by the invalidate's
  acceptance makes status 0 fail at the acknowledge ("... which the
  invalidate must then have found").
- After status 0 such a copy counts as gone for every fetch accepted from
  edge 1 on, so a later hit on it fails as a hit that is not allowed.

Status 1 with no line of P that can be valid at the lookup was already
rejected ("allowed: miss"), and so was a hit from the acknowledge on after
either status. The tests add 8 cases: a hit of the synonym at edge 3 behind a write
that started at edge 0, and at edge 1 behind one that started at edge 1,
whose response comes with the acknowledge at edge 8, both with status 0; a
hit at edge 3 before an acknowledge of status 1, which passes; a hit at the
acknowledge's edge after either status; and the trace cases
``good_synonym_gone_behind_stopped_write`` (the stopped write of the interface
table: the synonym hits at edge -3, answers retry at edges -2 and 0 and misses
at edge 1, status 0 at edge 7) and ``bad_synonym_hit_after_miss_status`` (the
same with a hit at edge 3). All 181 pass (16 s). The model before this change
accepts the three traces that must fail, so those three tests fail on it.
The 12 runs with ``+trace`` pass the new model, both with the bench before
this change and with the new one.

.. list-table:: Frozen bench checks that fail on the ECO RTL
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - step
     - expectation of the frozen rule
   * - ``snoop``
     - snoop after a buffered fill; snoop with the first beat; two synonym
       fills then a snoop (twice); snoop of an error fill
     - acknowledge hit after the fill is written, and no acknowledge before
       the second beat
   * - ``snoop``
     - fill after a queued snoop
     - the fill whose first beat follows a queued invalidate is written and
       hits; under the ECO it may be dropped and misses
   * - ``snoop``
     - acknowledge order behind a waiting snoop
     - the invalidate waits for its fill, and it answers hit
   * - ``models``
     - fill and snoop of one line in one cycle; snoop with the second beat;
       ``bank_no_bypass`` (both beat orders); ``message_early_data`` (two
       steps)
     - acknowledge hit, or a hit on the written line afterwards
   * - ``models``
     - ``bank_later_fills``; ``bank_wake_on_write``
     - the acknowledge waits for the entries found on arrival

The bench patch changes these steps, together with ``message_beat_held`` and
``message_snoop_passes_fill``, which the frozen bench does not reach on the
ECO RTL.

Earlier checks outside the sign-off command, on scratch copies of the patched
sources, are listed below. Their simulations were built with Verilator
(``--binary --timing``), with a behavioural clock gate and lock-up latch and
the kit's fakeram models with their write made a plain write.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - patches applied with ``patch -p1 --forward --batch --fuzz=0`` to the
       frozen sources, by ``make eco-sources``
     - applied; a patch with a changed context line fails the target
   * - Verilator lint (``--lint-only -Wall``) of the bank file list, with
       ``FILL_ENTRIES`` 1, 2 and 3
     - clean, apart from the unused package parameters that the frozen RTL
       also shows
   * - frozen RTL traces through the patched model, and ECO traces through the
       frozen model
     - both fail on their first invalidate of a buffered fill, so the checker
       tells the two rules apart
   * - ``make -C model all`` and ``counterexamples`` on the patched models
     - all five runs pass within the limit, and all 13 counterexamples are
       found (see Protocol models)
   * - ``tic_bank`` alone in Verilator, frozen and patched RTL, with plain
       behavioural SRAMs and clock gate, driven at the bank's ports (not
       kept)
     - the edges of the case table, the statuses with a synonym (0 behind a
       write started at edge 0 or 1, else 1), the fetch answers of the
       interface specification, and the write starts of Cost to fills
   * - a copy of the patched bank pipeline model with a counter of the edges
       that the rule costs a fill (not kept)
     - see Cost to fills
   * - the bench with the synonym fetches on a copy of the patched RTL whose
       probe never matches a reverse entry (``good`` tied to 0 in
       ``tic_bank_probe``), ``snoop`` run with the bench's error limit raised
       (not kept)
     - The new synonym check fails in the two cases whose fill had not
       started: the cached copy hits for fetches accepted at edges 1 to 8
       after an acknowledge of 0 at edge 6. With the last beat at edge -5 or
       -4 the status check that was there before fails, and at edge -3 or -2,
       where the stopped write evicts the copy anyway, nothing fails.

The whole sign-off of both ECO levels (``signoff/tic_bank_eco.toml`` and
``signoff/tic_icache_eco.toml``) has since passed, coverage, mutants, the
netlist simulations and the layout and timing checks included (runs
bank_eco_2, top_route_10 and release_1). After the stopped-write case the
mutants check on the patched RTL catches 29 of 30 and 18 of 20 controls at
the top, and 29 of 30 and 20 of 20 at the bank (``signoff run --only
design,bench,coverage,mutants``). Not run: the four-state reset simulation
of the patched RTL, and the protocol models after the reference model patch,
which does not touch them. The bench has no directed case of an
injection that waits for the second beat of a fill of its line.
