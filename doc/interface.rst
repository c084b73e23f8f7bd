Interface
=========

``tic_icache`` has one clock, ``clk``, and one reset, ``rst_n``. Every port is
sampled or driven on the rising edge of ``clk``. Latencies below count clock
edges after the edge that accepts a request at the pins (edge 0).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - 1.067 GHz functional clock, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released synchronously inside
   * - ``fetch_req_valid``
     - in
     - 1
     - fetch request
   * - ``fetch_req_ready``
     - out
     - 1
     - high when requests are accepted (registered)
   * - ``fetch_req_addr``
     - in
     - 39
     - virtual address; bits 4:0 are not used, the 32-byte block is returned
   * - ``fetch_req_asid``
     - in
     - 16
     - address space identifier
   * - ``fetch_rsp_valid``
     - out
     - 1
     - response, exactly 7 cycles after the request was accepted
   * - ``fetch_rsp_status``
     - out
     - 3
     - see `Fetch status`_
   * - ``fetch_rsp_data``
     - out
     - 256
     - the 32-byte block, byte ``i`` on bits ``8i+7:8i``; meaningful on a hit
   * - ``miss_req_valid``
     - out
     - 1
     - miss request to L2
   * - ``miss_req_ready``
     - in
     - 1
     - L2 takes the request in a cycle where valid and ready are both high
   * - ``miss_req_addr``
     - out
     - 33
     - virtual line address, bits 38:6
   * - ``miss_req_asid``
     - out
     - 16
     - ASID of the missing fetch
   * - ``miss_req_id``
     - out
     - 5
     - fill-buffer entry, ``{bank[2:0], entry[1:0]}``
   * - ``fill_valid``
     - in
     - 1
     - one fill beat; needs a fill credit
   * - ``fill_id``
     - in
     - 5
     - id of the miss that the fill answers
   * - ``fill_beat``
     - in
     - 1
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``fill_paddr``
     - in
     - 44
     - physical address of the line; bits 43:12 are used, see `Fill`_
   * - ``fill_global``
     - in
     - 1
     - the page is global (matches every ASID)
   * - ``fill_error``
     - in
     - 2
     - bit 0 denied, bit 1 corrupt
   * - ``fill_data``
     - in
     - 256
     - 32 bytes of the beat, byte ``i`` on bits ``8i+7:8i``
   * - ``fill_credit``
     - out
     - 1
     - one pulse returns one fill credit
   * - ``snoop_valid``
     - in
     - 1
     - one snoop packet; needs a snoop credit
   * - ``snoop_op``
     - in
     - 3
     - operation, see `Snoop operations`_
   * - ``snoop_addr``
     - in
     - 44
     - physical address, ASID or configuration word, by operation
   * - ``snoop_credit``
     - out
     - 1
     - one pulse returns one snoop credit
   * - ``snoop_ack_valid``
     - out
     - 1
     - acknowledge, one for each snoop packet, in packet order
   * - ``snoop_ack_status``
     - out
     - 2
     - see `Snoop operations`_
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Every output is driven from a register. ``scan_out`` comes from the last of
the top's own scan flops in each chain, which follow the last bank's lock-up
latch.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``FILL_ENTRIES``
     - 2 (1 to 3)
     - fill-buffer entries in each bank, a parameter of ``tic_bank``
   * - fill credits
     - 4
     - fill beats that L2 may have in flight
   * - snoop credits
     - 4
     - snoop packets that L2 may have in flight (the snoop queue depth)
   * - fetch latency
     - 7
     - edges from acceptance to ``fetch_rsp_valid``
   * - uncontended snoop latency
     - 6
     - edges from acceptance to ``snoop_ack_valid`` for an invalidate that
       waits for nothing
   * - sweep latency
     - at most 40
     - edges from acceptance to ``snoop_ack_valid`` for a sweep with no earlier
       packet ahead of it

Address fields
--------------

.. list-table::
   :header-rows: 1

   * - field
     - virtual address
     - physical address
   * - byte in 32-byte block
     - 4:0
     - 4:0
   * - half line
     - 5
     - 5
   * - bank
     - 8:6
     - 8:6
   * - set in bank
     - 13:9
     - 13:9
   * - tag
     - 38:14
     - 43:14

Bits 11:0 of the virtual and physical address of one line are equal (4 KB
pages), so both arrays use the same bank and bits 11:9 of the set. Bits 13:12
may differ.

Fetch
-----

A request is accepted in a cycle where ``fetch_req_valid`` and
``fetch_req_ready`` are both high. ``fetch_req_ready`` is low during reset and
rises at most 8 cycles after ``rst_n`` rises; after that it stays high, so the
fetch unit can issue one request every cycle. Every accepted request gets one
response 7 cycles later (``fetch_rsp_valid`` high at edge 7), in request order.
There is no backpressure on the response.

Fetch status
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``fetch_rsp_status``
     - name
     - meaning
   * - 0
     - hit
     - ``fetch_rsp_data`` holds the block
   * - 1
     - miss
     - the line is not cached; a miss request has been queued for it, or one is
       already outstanding for the same virtual line and ASID. Replay after the
       fill.
   * - 2
     - retry
     - the bank could not complete the lookup. Replay at once.
   * - 4
     - access fault
     - the line was filled with ``fill_error`` denied
   * - 5
     - hardware error
     - the line was filled with ``fill_error`` corrupt, or a parity check failed
   * - 3, 6, 7
     - none
     - never sent

A lookup hits a line that is valid, whose virtual tag equals address bits
38:14, and whose ASID equals ``fetch_req_asid`` or whose global bit is set.
Retry is answered when:

- a fill write, a sweep scan or an injection holds the bank's macros;
- the lookup misses and no fill-buffer entry is free, or allocation is held
  off by a sweep scan;
- the lookup misses and the only entry for its virtual line and ASID carries a
  sweep or drop mark (`Marks`_).

With the tag check enabled, a lookup that finds a valid way with a failing
virtual-tag parity answers hardware error, whether another way hits or not,
and every such way is invalidated with its reverse entry. A lookup answered
hardware error for a tag parity error checks no data parity, so a data error
of the way that hit is found on that line's next hit. With the data check
enabled, a hit whose data parity fails in any of the eight 32-bit words answers
hardware error, and the line is invalidated with its reverse entry within 4
cycles of the response. The next fetch then misses and refills from L2. A line
filled with an error code is not invalidated by its hits: every hit answers
the fault again until the line is evicted, snooped or swept.

Miss
----

A miss request is a standard valid/ready transfer: ``miss_req_valid`` and its
payload stay stable until ``miss_req_ready`` is high. ``miss_req_id`` names
the fill-buffer entry that will take the fill. An id is not used again until its
fill has been taken and released. L2 answers every miss request with exactly
one fill of two beats, unless a reset intervenes.

A fetch that answers miss and queues a new request, while no other miss
request is waiting, raises ``miss_req_valid`` at edge 10, and L2 can take the
request at edge 11 at the earliest. The port sends at most one request every
two cycles, also after ``miss_req_ready`` has been low. While
``miss_req_ready`` is high, the requests of one bank come at most one every
three cycles, except for requests that already waited in the cache when
``miss_req_ready`` rose, which leave one every two cycles whatever their bank.

Fill
----

A fill is two beats, ``fill_beat`` 0 and 1, in either order and possibly
interleaved with beats of other fills. Each beat needs one fill credit; after
reset the cache returns 4 credits, one ``fill_credit`` pulse each, and returns a
credit 2 cycles after each beat is taken. Beats are never refused: the cache
takes a beat in every cycle where ``fill_valid`` is high.

``fill_paddr``, ``fill_global`` and ``fill_error`` are the same on both beats.
A beat must carry data no older than every snoop of its line that L2 sent
before the beat. L2 must send every beat without waiting for a snoop
acknowledge. An invalidate or injection of the line waits until a buffered
fill has been released, and an entry is released only after both beats, so an
L2 that held the second beat until the acknowledge would deadlock.
The cache takes physical address bits 43:12 from ``fill_paddr`` and bits 11:6
from the virtual line address of the miss, so bits 11:0 of ``fill_paddr`` are
not used. A fill that ends in error (``fill_error`` not 0) is written as an
ordinary line that carries its error code: it is placed at the physical line
``{fill_paddr[43:12], vaddr[11:6]}``, so L2 must send a physical address even
when translation failed. We recommend ``fill_paddr[43:12]`` = 0 then; the
line is then removed by a snoop of physical page 0 like any other line of it.

.. list-table::
   :header-rows: 1

   * - ``fill_error``
     - stored code
     - later hits answer
   * - 0
     - none
     - hit
   * - 1 (denied)
     - access fault
     - access fault
   * - 2 (corrupt), 3
     - hardware error
     - hardware error

A fill is written once both beats have been taken. Before writing, the bank
looks up the reverse set of the physical line. If the line is already cached
(a synonym under another virtual address or ASID), that entry is the reverse
victim, together with every other matching or failing way of the set;
otherwise an invalid reverse way or the pseudo-LRU way is. The virtual
victim is an invalid way of the virtual set or its pseudo-LRU way. Both victims,
and the lines that they point to, are invalidated before the new line is
written, so a physical line is cached at most once. A reverse entry whose
parity fails counts as a match.

A beat whose id names no allocated entry is dropped, and its credit is still
returned.

Snoop operations
----------------

A packet is taken in a cycle where ``snoop_valid`` is high. Each packet needs
one snoop credit; after reset the cache returns 4 credits, one
``snoop_credit`` pulse each, and returns one when a packet leaves the snoop
queue. Every packet gets exactly one acknowledge, and acknowledges leave in
packet order.

.. list-table::
   :header-rows: 1
   :widths: 8 18 32 42

   * - ``snoop_op``
     - name
     - ``snoop_addr``
     - ``snoop_ack_status``
   * - 0
     - invalidate
     - physical line, bits 43:6
     - 1 hit (a line was invalidated) or 0 miss
   * - 1
     - sweep
     - ASID, bits 15:0
     - 2 done
   * - 2
     - invalidate all
     - not used
     - 2 done
   * - 3
     - configuration write
     - configuration word (below)
     - 2 done
   * - 4
     - inject
     - physical line, bits 43:6; bit 5 half line; bits 1:0 array (0 virtual
       tag, 1 data, 2 reverse tag, 3 reserved)
     - 2 done, or 3 failed
   * - 5, 6, 7
     - reserved
     - not used
     - 3 failed, with no other effect

Configuration word, written by operation 3 and cleared to its reset value by
reset:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - reset
     - meaning
   * - 0
     - ``tag_check``
     - 1
     - check virtual-tag parity on lookups and sweeps
   * - 1
     - ``data_check``
     - 1
     - check data parity on hits
   * - 43:2
     - reserved
     - 0
     - written as 0

Reverse-tag parity is checked at all times, since a missed match there would
leave a stale line.

Invalidate
~~~~~~~~~~

The snoop looks up the reverse set of its physical line and invalidates the
matching entry and its virtual line. A reverse entry whose parity fails counts
as a match: the cache ignores the pointer stored in it, and invalidates the
virtual line whose forward pointer names that reverse entry. If a buffered or
in-progress fill of the same physical line exists in the bank when the snoop
reaches it, the snoop waits until every such entry has been released, written
or not, and then probes. Fills that arrive while it waits are not added to
its wait, and an entry that has no beat yet does not count, since its physical
address is not known. A fill write in the bank holds the reverse array for its
three cycles, so an invalidate that meets one is acknowledged at edge 9 at the
latest. The
acknowledge then reports whether a line was invalidated. An invalidate that
waits for nothing is acknowledged at edge 6.

Sweep
~~~~~

The sweep clears every valid line of the ASID that is not global, and every
line whose virtual-tag parity fails (with the tag check enabled), with their
reverse entries. Every allocated fill-buffer entry of that ASID receives the
sweep mark. Lookups are answered retry and no entry is allocated from the
cycle in which the sweep reaches the bank until the scan ends. With no packet
ahead, fetches accepted at edges 0 to 33 answer retry, and to edge 34 in a bank
whose scan a writing fill delays. The scan reads
the valid bits together with the tags. The acknowledge leaves at most 40 cycles after the sweep is
accepted, if no earlier packet is ahead of it.

Invalidate all
~~~~~~~~~~~~~~

Clears every valid bit in every bank, and gives every allocated fill-buffer
entry the drop mark.

Inject
~~~~~~

Looks up the physical line like an invalidate. If it is cached with good
reverse parity, the cache writes one single-bit error into the selected array
and answers done:

- virtual tag: the entry of the line is read and written back with its parity
  bit inverted. The next lookup of the line answers hardware error;
- data: the word of byte lanes 0 to 3 in the selected half is read and written
  back with its parity bit inverted. The next hit on that half answers
  hardware error;
- reverse tag: the entry is read and written back with bit 0 of its stored
  way pointer inverted, so that its parity fails and its pointer is wrong. The
  next snoop, fill or injection of the line counts it as a match and
  invalidates the line through its forward pointer.

Nothing is written and the status is failed when the line is not cached, when
the array code is 3, or when the check of the selected array (``tag_check``
for the virtual tag, ``data_check`` for data) is disabled. A reverse entry
whose parity already fails is invalidated with its virtual line, as in an
invalidate, and the injection answers failed.

Marks
-----

Each fill-buffer entry has two marks.

.. list-table::
   :header-rows: 1

   * - mark
     - set by
     - when the fill completes
   * - sweep
     - a sweep of the entry's ASID
     - written only if ``fill_global`` is 1
   * - drop
     - invalidate all
     - never written

A marked entry never satisfies a lookup. A fill that is already writing checks
its marks again before it sets its valid bit.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously by a two-stage
synchroniser; the logic behind it is reset synchronously. The clock must run
for at least 4 cycles while ``rst_n`` is low. Reset:

- clears every valid bit, the pseudo-LRU state, the fill buffer, the snoop
  queue, the completion table and the pipelines, and returns the configuration
  word to its reset value;
- holds ``fetch_req_ready``, ``fill_credit``, ``snoop_credit``,
  ``miss_req_valid``, ``fetch_rsp_valid`` and ``snoop_ack_valid`` low until
  every bank is out of reset. No port accepts a transfer during reset;
- discards requests, fills and snoops in flight. The responses and
  acknowledges of requests accepted before reset are never sent.

Reset takes effect at the second rising edge of ``clk`` after ``rst_n``
falls, since the synchroniser and the distribution register stand in front of
the logic. A transfer at the pins in the cycles before that edge may still be
taken, and is discarded with everything else.

There is one reset for the whole clock domain, and it covers L2's ends of the
miss, fill and snoop channels. L2 must discard its outstanding misses, fills
and snoops and reset its credit counts to 0 with the cache. After reset the
cache returns 4 fill credits and 4 snoop credits, and ids start afresh.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests that meet
     - outcome
   * - fetch and fill of one line
     - A fetch that reaches the bank before the fill sets its valid bit answers
       miss (entry outstanding) or retry (fill holds the bank); one after it
       hits.
   * - fetch and snoop of one line
     - A fetch accepted before the snoop's acknowledge may still hit the old
       copy. A fetch accepted with the acknowledge or later never does.
   * - fill and snoop of one physical line
     - A fill whose first beat reaches the pins before the snoop, or in the
       same cycle, is waited for: the snoop invalidates the line after the fill
       has been written or released. A fill whose first beat comes later is
       not waited for. It may be written before the probe, which then
       invalidates it and answers hit, or after it.
   * - two fills of one physical line
     - The second finds the first in the reverse set and evicts it with its
       virtual line: the physical line is cached at most once.
   * - snoop and snoop
     - Acknowledges leave in packet order. Invalidates issue in order, one at a
       time to each bank, and may overlap in different banks. A sweep,
       invalidate-all, configuration write or injection waits for every
       earlier packet and holds later ones until it completes.
   * - sweep and fill
     - Entries of the ASID get the sweep mark. A fill that is writing costs the
       sweep at most one cycle and checks the mark before it sets its valid
       bit; fills that have not started wait until the scan ends.
   * - sweep and lookup
     - Lookups are answered retry during the scan, and no entry is allocated.
   * - invalidate all and buffered fills
     - Every allocated entry gets the drop mark and is released unwritten.
   * - injection and traffic
     - Lookups are answered retry while the injection holds the bank; the
       injection is ordered with other packets like a sweep.
   * - fill for an unallocated id
     - Dropped, credit returned.
   * - parity invalidation and fill
     - The line is invalidated by set and way. If a fill has already replaced
       it, the new line is invalidated and fetched again; nothing stale
       remains.

Corner cases
------------

- Credit pulses of one channel are returned at most one a cycle. A pulse that
  would coincide with another is delayed by a cycle, never lost. The four
  initial pulses of each channel start within 8 cycles of ``rst_n`` rising
  and come on four consecutive cycles.
- Data parity is checked only on a hit. A line that carries an error code
  answers its fault and is not invalidated by a data parity failure.
- A second injection into the same word inverts the parity bit back, so the
  word reads as good again.
- Software must not map one virtual page as global in one address space and
  as not global in another. If it does, a lookup may match two ways, and
  either line can be returned.
- A beat for an entry whose fill is complete but not yet released is dropped
  like a beat for an unallocated id.
- When a reverse set holds a matching entry and an entry with failing
  parity, a snoop or fill invalidates both, each with its virtual line. An
  injection invalidates the failing entry with its virtual line and writes its
  error into the matching line.
- A fill whose first beat reaches the pins after a snoop of its line, while
  that snoop still waits in the queue, may be written before the snoop probes
  and is then invalidated by it. Either outcome leaves no data older than the
  snoop.

ECO design: snoop drops buffered fills
--------------------------------------

This section holds for the ECO design only, the bank after the late ECO. The
sections above describe the frozen design and stay as they are. Where the two
differ, the rules below replace those of the sections Invalidate, Marks,
Ordering and Corner cases for the ECO design. Ports, encodings, credits, reset
and every other operation are unchanged. The bank's side of the change is
described in the `snoop drop ECO <eco.html>`__.

Invalidate (ECO)
~~~~~~~~~~~~~~~~

When an invalidate reaches its bank, every buffered fill of its physical line
gets the drop mark. A buffered fill is a fill-buffer entry that has taken at
least one beat. The invalidate then looks up the reverse set and invalidates
the matching entry and its virtual line as in the frozen design, without
waiting for any fill. An entry that has no beat yet has no physical address.
It is not marked, and its fill is written normally.

With no packet ahead, an invalidate accepted at edge 0 reaches its bank at
edge 2, and a fill beat taken at the pins at edge n reaches it at edge n+2. A
fill write starts at edge n+3 at the earliest for a last beat taken at edge n,
and holds the bank's reverse-tag macros for the three cycles that follow the
edge at which it starts. No fill write starts at edge 2. The invalidate is
acknowledged at edge 6 when no write holds the macros after edge 2, at edge 7
behind a write that started at edge 0, and at edge 8 behind one that started
at edge 1.

The acknowledge completes the invalidate whatever its status. From the
acknowledge on, no line written from data that L2 sent by the invalidate's
acceptance is valid, no fill of the line that held a beat when the invalidate
reached its bank is ever written, and a fetch accepted with the acknowledge or
later never hits such a copy. A fill whose first beat comes later carries data
no older than the invalidate and may be cached.

The status reports the invalidate's own lookup of the reverse set, and L2 can
rely on the following.

.. list-table:: Acknowledge status of an invalidate (ECO)
   :header-rows: 1
   :widths: 12 88

   * - status
     - guarantee
   * - 1 (hit)
     - The lookup found a valid line of the physical line, or an entry whose
       reverse parity fails, and the invalidate removed it. With no packet
       ahead, a line of the physical line found this way was written from data
       that L2 sent by the invalidate's acceptance. Behind other packets it can
       come from a fill whose first beat followed the invalidate.
   * - 0 (miss)
     - The lookup found no valid line of the physical line, so this
       invalidate removed none. With no packet ahead, no fetch accepted at
       edge 1 or later hits a line written from data that L2 sent by the
       invalidate's acceptance.

Status 0 does not mean that no copy was valid when the invalidate was accepted
or when it reached its bank. A fill write that holds the reverse macros ahead
of the lookup (with no packet ahead, one that started at edge 1 or earlier) evicts
its victims first, and one of them can be a line of the physical line: a
synonym that a stopped fill of the same line evicts as its reverse victim, or
a line that a fill of another line evicts as its pseudo-LRU victim. L2 must
therefore not take status 0 as evidence that the cache held no copy, for
example to mark its own record of this cache's copies as wrong. Both statuses
leave no copy, so L2 clears that record after either.

A dropped fill is not a cached line and does not count. The table below gives
the status when the line is cached under a synonym and a fill of the same
physical line under another virtual address or ASID meets the invalidate. A
write that the drop stops still evicts its victims, the synonym among them.

.. list-table:: Invalidate accepted at edge 0 with no packet ahead, line cached under a synonym, against a fill of the line under another name
   :header-rows: 1
   :widths: 28 22 50

   * - write of the fill
     - acknowledge
     - the synonym
   * - started at edge 0 (last beat at edge -3 with the bank free)
     - 0 at edge 7
     - Evicted by the stopped write at edge 3. A fetch of it hits when
       accepted by edge -3, answers retry from edge -2 to 0, and misses from
       edge 1.
   * - started at edge 1 (last beat at edge -2 with the bank free)
     - 0 at edge 8
     - Evicted by the stopped write at edge 4. A fetch of it hits when
       accepted by edge -2, answers retry from edge -1 to 1, and misses from
       edge 2.
   * - committed at edge 2 or earlier
     - 1 at edge 6
     - Evicted by the fill, whose new line the invalidate removes.
   * - not started by edge 2 (last beat at edge -1 or later)
     - 1 at edge 6, or later behind another write
     - Invalidated by the invalidate. The fill is dropped without evicting
       anything. A fetch of the synonym accepted before the acknowledge may
       still hit.

A dropped fill is never written, whatever its ``fill_global`` and
``fill_error``. The cache takes its remaining beat, returns a fill credit 2
cycles after each beat as for any beat, and releases the entry once both
beats are in. The id is then free for a new miss request. L2 sends both beats
of every miss, as before, and sees no other change.

.. list-table:: Invalidate accepted at edge 0 with no packet ahead, against a fill of its line
   :header-rows: 1
   :widths: 36 64

   * - beats of the fill at the pins
     - outcome
   * - first beat at edge 0 or earlier, last beat at edge -3 or later
     - Dropped. No valid line of the fill exists at any time. A write of it
       that started at edge 0 or 1 has still evicted its victims.
   * - last beat at edge -4 or earlier
     - Written by edge 2, or dropped if its write had not ended by edge 2
       because it waited for the bank. When written, the invalidate removes
       it and answers hit. No line of the fill remains after the
       acknowledge.
   * - first beat at edge 1 or later
     - Not dropped and not waited for. The fill may be written before the
       probe, which then invalidates it and answers hit, or after it.

An invalidate with packets ahead of it reaches its bank later, and it drops
every fill of its line that has a beat in the bank by then, also one whose
first beat reached the pins after the invalidate.

A fetch of the line and ASID of a dropped fill answers retry while the marked
entry is held. The entry is held until the edge after its last beat reaches
the bank and at least until edge 4, or, when the drop stopped its write, until
that write ends at edge 3 or 4. Once the entry is released, a fetch misses,
allocates an entry and sends a new miss request, or answers retry for the
usual reasons. With no packet ahead and the last beat taken at edge L:

.. list-table:: Fetch of the line and ASID of a dropped fill
   :header-rows: 1
   :widths: 36 64

   * - fetch accepted
     - answer
   * - at edge -1 or earlier
     - Miss without a new miss request (the entry is outstanding), or retry
       for the usual reasons.
   * - at edge 0
     - Retry, whatever the edge of the last beat.
   * - at edge 1 or later, before edge L
     - Retry.
   * - at edge 1 or later, and at edge L or later
     - Miss with a new miss request, or retry for the usual reasons (a fill
       write holds the bank, no entry is free).

Marks (ECO)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mark
     - set by
     - when the fill completes
   * - sweep
     - a sweep of the entry's ASID
     - written only if ``fill_global`` is 1
   * - drop
     - invalidate all, or an invalidate of the entry's physical line once the
       entry holds a beat
     - never written

An entry that carries both marks is never written. A mark set in the last
cycle of a fill write still stops it.

Ordering (ECO)
~~~~~~~~~~~~~~

These rows replace the frozen design's rows of the same requests. The other
rows of the Ordering table hold unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests that meet
     - outcome
   * - fill and snoop of one physical line
     - A fill that holds a beat when the snoop reaches its bank is dropped and
       never written, unless it has already been written, in which case the
       snoop invalidates it. With no packet ahead, the snoop reaches the bank
       with the beats of its own cycle. A fill whose first beat comes later is
       not dropped, and may be written before the probe or after it. The snoop
       waits for no fill.
   * - fetch and a dropped fill
     - Retry while the marked entry is held, then miss with a new miss
       request.
   * - injection and fill of one physical line
     - As in the frozen design: the injection waits until every fill of the
       line that held a beat on its arrival has been released, and every
       later packet waits behind the injection.

L2 must send every fill beat without waiting for a snoop acknowledge, in the
ECO design as in the frozen one. An invalidate no longer waits for a beat, but
an injection does, with every packet behind it. An L2 that held the second
beat of a fill until no acknowledge was outstanding would deadlock as soon as
an injection of the line arrived between the two beats. A beat needs only a
fill credit, and the cache returns each credit 2 cycles after its beat whatever
the snoop channel does. Under this rule the beat always arrives, the entry is
released, and the injection and the packets behind it complete.

Corner cases (ECO)
~~~~~~~~~~~~~~~~~~

- A fill whose first beat reaches the pins after a snoop of its line, while
  that snoop still waits in the queue, is dropped if the beat is in the bank
  when the snoop reaches it. Otherwise it may be written before the snoop
  probes and is then invalidated by it, or after.
- A snoop of a line whose entry already carries the sweep mark drops it too,
  so a global fill that the sweep would have let through is not written.
- Two synonym fills of one physical line are in the same bank, and a snoop
  drops both when both hold a beat.
