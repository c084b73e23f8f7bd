Design review
=============

The architecture was reviewed before design work by working concrete cases
through it, and only faults that could be shown with a failing case were kept.
Rows 1 to 11 come from that review. Rows 12 to 15 were found later against the
same architecture, and rows 16 to 18 by the protocol models, which
were checked while the fill-buffer and snoop RTL was being written. Row 19
came from the first sign-off of the routed top, and rows 20 and 21 from the
review of its fix, which worked the cases through the specification and the
change alone. Rows 22 to 28 come from the review of the late ECO, which worked
the cases through its specification and patches alone, and row 29 from working
its acknowledge status through what L2 can conclude. Rows 30 to 36 come from
the review of the north fill floorplan, which worked the cases through the
specification and that floorplan's note alone. The design takes all
the fixes below. Each row names the bench run or the flow run that covers it,
and a later change to the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 36 15

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A fetch of ASID A misses and allocates an entry. The sweep of A arrives
       before the fill, whose global bit is not yet known, and the entry is
       left alone. The fill then writes the line under A, and the next process
       with ASID A hits the old process's code. A lookup in the pipeline can
       also allocate during the sweep, and a fill that is writing can set its
       valid bit in a set that the scan has passed.
     - serious
     - The sweep marks all allocated entries of the ASID, in any state. A
       marked entry does not satisfy lookups and is written only if its fill
       is global. Nothing is allocated during the scan, and a fill that is
       writing checks the mark before it sets its valid bit.
     - ``sweep``
   * - 2
     - An entry for physical line P is marked or ends in error. A snoop of P
       waits for it to be written, but it is released unwritten. The snoop
       waits for ever, and the snoop queue, the acknowledges and L2 stop.
     - serious
     - The wait ends when all matching entries have been released, written or
       not. The snoop then probes the reverse array.
     - ``snoop``
   * - 3
     - A wrong-path miss gets a denied fill and is not replayed. If the error
       is kept only in the entry, two such misses fill a bank's entries and
       all later misses in that bank retry for ever. If the entry is freed at
       once instead, a fetch that really faults misses again on each replay
       and does not see its fault.
     - serious
     - The error code (2 bits) is stored in the virtual-tag entry under its
       parity, and the errored fill is written as an ordinary line. A replay
       hits it and is answered fault. Snoops, sweeps and evictions remove it
       like any other line.
     - ``basic``
   * - 4
     - Synonyms VA1 (ASID A) and VA2 (ASID B) of physical line P miss in one
       bank and hold two entries. L2 sends both fills and then a snoop of P.
       The snoop waits for the first fill only, invalidates it and is
       acknowledged. The second fill then writes data that L2 sent before the
       snoop.
     - serious
     - The snoop waits until no buffered or writing fill of P remains in the
       bank.
     - ``snoop``, ``synonym``
   * - 5
     - A sweep accepted at edge 0 is answered near edge 37, while an
       invalidate accepted at edge 1 is answered by another bank at edge 7.
       L2 pairs each status with the wrong packet. A snoop waiting in one bank
       is also overtaken by a later snoop to another bank, and L2 takes the
       first as done while its old fill can still be written.
     - serious
     - Acknowledges leave in packet order from an in-order completion table at
       the top. A sweep, invalidate-all, configuration write or injection
       holds later packets until it is acknowledged.
     - ``snoop``
   * - 6
     - A fill sent before an invalidate-all has its beats buffered. The
       invalidate-all clears the valid bits and is acknowledged, and the fill
       then writes its line, which outlives the flush.
     - serious
     - Invalidate-all marks all allocated entries not to be written (the drop
       mark, see 12).
     - ``flush``
   * - 7
     - The sweep without contention is answered near edge 37. A fill that took
       the bank just before holds it for three to five cycles, a second
       completed fill can follow, and the acknowledge leaves at edge 41 or
       later.
     - serious
     - The sweep takes the virtual-tag macros at once. A fill that is writing
       costs it one tag-write cycle, and fills that have not started wait
       until the scan ends. The 40 cycles count from acceptance of a sweep
       with no earlier packet ahead of it.
     - ``sweep`` (``FIGURE sweep_cycles``)
   * - 8
     - One bit of P's reverse tag flips. An invalidate of P misses in the
       reverse compare and is acknowledged as a miss while the virtual line
       keeps hitting. A later fill of P under another address misses the
       synonym, and P is cached twice. A flipped ASID or global bit in a
       virtual tag likewise survives a sweep.
     - serious
     - A reverse entry whose parity fails counts as a match in a snoop, fill
       or injection and is invalidated with its virtual line. The sweep also
       clears lines whose virtual-tag parity fails.
     - ``parity``
   * - 9
     - Miss id {3, 0} is outstanding and two snoops are queued when ``rst_n``
       is asserted while L2 keeps running. After reset the cache returns all
       credits again, L2 overruns the snoop queue and waits for acknowledges
       of the lost snoops, and a new miss reuses id {3, 0}. The old fill then
       writes line A's data under line B's tag.
     - serious
     - The one reset of the clock domain covers L2's ends of the miss, fill
       and snoop channels. Both sides discard outstanding transfers and
       restart the credits from their reset values. A fill for an unallocated
       id is dropped and its credit returned. The bench resets its L2 model
       with the cache.
     - ``reset_traffic``
   * - 10
     - With the fill, the reduced return and the narrow buses all in the
       spine, about 690 wires cross each cut between columns, some 130% of the
       usable horizontal tracks in 12 um, and the top cannot route.
     - serious
     - The fill and the request and snoop broadcasts run across the south
       strip and climb once per column on M7. The spine carries only the
       return reduction and the banks' narrow outputs (about 350 wires), the
       south strip about 410.
     - first global route of the top (runs/top_place_1.rst and top_place_2.rst: still overflowing, open)
   * - 11
     - Hold on the 776 macro input pins of a bank (50 ps at all corners in the
       typical-only views) and scan hold repair add about 1,600 cells a bank
       after synthesis. A bank synthesized at 20,000 cells places near 21,600,
       and the cache near 186,000.
     - minor
     - Cells are counted at the first synthesis and again after placement with
       hold repair, and ``FILL_ENTRIES`` is set on the placed count.
     - placed cell count (runs/fill_entries.rst)
   * - 12
     - One mark served both the sweep and invalidate-all. An entry marked by
       invalidate-all whose fill was global was therefore written, and its
       line outlived the flush.
     - serious
     - Each entry has two marks. The sweep mark lets a global fill be written,
       and the drop mark lets no fill be written.
     - ``flush``, ``sweep``
   * - 13
     - A reverse entry with a parity error may hold a wrong pointer. The
       invalidate then clears another virtual line and leaves the real copy
       valid after its acknowledge.
     - serious
     - When reverse parity fails, the stored pointer is ignored, and the
       virtual line is found through the forward pointers in flip-flops. Only
       16 virtual lines share address bits 11:9 with the entry. Reverse-tag
       injection inverts a pointer bit so that the case can be provoked.
     - ``parity``
   * - 14
     - A fill that ends in error for a failed translation has no physical
       address. Its reverse entry lands in an undefined physical set, and its
       pointers name lines that it does not belong to, which later evictions
       and snoops invalidate by mistake.
     - serious
     - Physical address bits 11:6 are always taken from the entry's virtual
       line address, and the interface defines ``fill_paddr`` for a failed
       translation.
     - ``basic``
   * - 15
     - A line with a parity error stayed valid. One soft error made each
       later fetch of that line fault until it was evicted.
     - serious
     - On a virtual-tag parity error the bank invalidates the way. On a data
       parity error the top returns bank, set and way, and the bank
       invalidates the line with its reverse entry. The next fetch refills it.
     - ``parity``
   * - 16
     - A fill and an invalidate of another line read the one-port reverse
       macros in the same cycle, so one of them reads the wrong set (found by
       the bank pipeline model).
     - serious
     - A probe reads the reverse array only while no fill holds it, and a fill
       starts only while the probe sequencer is idle or waiting.
     - ``models`` (``bank_reverse_port``)
   * - 17
     - A synonym and an entry with failing parity share the fill's reverse set.
       The fill evicts only one of them, and the physical line is then cached
       twice (found by the bank pipeline model).
     - serious
     - The fill and the snoop clear every matching or failing way of the
       reverse set, each with its virtual line. An injection clears every
       failing way with its virtual line and writes its error into the
       matching line.
     - ``models`` (``bank_one_reverse_victim``)
   * - 18
     - Read literally, an invalidate waits for every fill of its line, so a
       stream of later refills through two entries keeps it waiting for ever
       (found by the bank pipeline model).
     - serious
     - The snoop's wait set is the entries of its line that hold a beat when
       it reaches the bank, and later fills are not added to it.
     - ``models`` (``bank_later_fills``)
   * - 19
     - In the first sign-off of the routed top, 44 endpoints miss setup at SS
       by up to 88 ps. The miss request runs unregistered from the choice
       registers in the channel of column 3, through the AND with the request
       registers and the OR of each column along the spine, down to the port
       registers at the west end, about 430 um of wire in one period.
     - serious
     - A stage register beside column 0 takes the chain, and the port
       registers load from it one edge later. A grant is made only when the
       stage will be empty at the transfer. The request leaves at edge 10
       instead of 9, and the port still sends one request every two cycles.
     - ``basic`` (first miss request in each bank, miss request rate of
       eight banks, miss requests of eight banks behind a long stall),
       ``workload``, ``random``. Setup at SS stays open until the next routed
       top is signed off.
   * - 20
     - With the port registers loading from the stage on the edge that L2
       takes their request, two requests left on consecutive edges after
       ``miss_req_ready`` had been low (banks 0 and 3 held at edge 7, ready
       low until edge 15: requests taken at edges 15 and 16), against the
       stated rate of one every two cycles.
     - minor
     - The port registers load from the stage only when empty. This also
       takes ``miss_req_ready`` off the 54 payload enables.
     - ``basic`` (miss requests behind a stalled L2)
   * - 21
     - The latency budget gave the chain from column 3 to the stage 600 ps,
       while the path that missed by 88 ps was this chain and 130 um more,
       so the chain alone takes about 730 ps.
     - minor
     - The budget row gives 730 ps, derived from the routed figure.
     - setup at SS in the next sign-off of the routed top
   * - 22
     - The ECO documents placed the start of a fill write two ways. The cases
       table started a write "on the edge before the invalidate arrived",
       which is edge -1 if arrival is at the pins and edge 1 if it is at the
       bank, and the latency table showed the write's cycle 1 at edge 2, the
       edge on which the interface specification says no write starts. In
       the RTL a write starts when ``tic_fill_write`` leaves idle, 3 edges
       after its last beat at the pins with the bank free, and one started
       at edge 1 moves the acknowledge to edge 8.
     - minor
     - One rule in the snoop drop ECO (section "Invalidate in the bank") and
       in the interface specification (section "Invalidate (ECO)"): a write
       starts at edge n+3 at the earliest for a last beat at edge n, holds the
       reverse macros for the three cycles after its start, and never starts
       at edge 2. Both tables count from it.
     - bank simulation of the patched RTL outside the bench (not kept);
       ``bank_eco_start_on_probe``; ECO bench, ``snoop`` (beats swept
       around the invalidate, acknowledge at edges 6, 7 and 8)
   * - 23
     - The ECO notes said that the message model passes with L2 holding a
       second beat until no acknowledge is outstanding "since no snoop waits
       for a beat", and that L2 keeps the rule anyway. An injection of line P
       accepted after the first beat of a fill of P still waits for that
       fill, and every later packet waits behind it. An L2 built to that
       wording holds the second beat until the injection is acknowledged, and
       the cache and L2 wait for each other. The message model leaves
       injections out.
     - minor
     - The interface specification (section "Ordering (ECO)") requires L2 to
       send every beat without waiting for an acknowledge in the ECO design
       too, and says why it cannot deadlock: a beat needs only a fill credit,
       which returns 2 cycles after each beat whatever the snoop channel does.
       The snoop drop ECO says what the bank does while the injection waits.
     - bank simulation of the patched RTL outside the bench (not kept): an
       injection waits as long as the second beat is missing (45 cycles in
       the run), and its done register follows 8 edges after the beat is
       stored; ``message_beat_held``
   * - 24
     - Line P is cached under ASID A, and a fill of P for ASID B starts its
       write at edge 0 or 1. The invalidate of P drops it, but the stopped
       write has already evicted A's line as its reverse victim, so the probe
       finds nothing and the acknowledge at edge 7 or 8 answers 0. The
       status was defined as 1 "when a cached line was invalidated", and A's
       line was valid when the invalidate reached the bank.
     - minor
     - The status reports the invalidate's own reverse lookup. The interface
       specification gives the status, the acknowledge edge and the fetch
       answers of the synonym for each state of the fill, and the snoop drop
       ECO the mechanism.
     - bank simulation of the patched RTL outside the bench (not kept); ECO
       bench, ``snoop`` (line cached under a synonym); the patched reference
       model rejects the wrong status
   * - 25
     - A fill's last beat is taken at edge 0 or earlier and the invalidate at
       edge 0. A fetch of the fill's line and ASID accepted at edge 0 fell
       under neither rule of the list (retry "before the last beat", miss
       "at edge 1 or later"), and the text gave retry only "while the marked
       entry waits for its last beat", which it no longer does. The Ordering
       table and the RTL give retry, since the mark is seen by the fetch's
       compare and the entry is held until edge 4.
     - minor
     - The interface specification gives the fetch answers in a table by
       acceptance edge, with edge 0 a row of its own, and states how long the
       marked entry is held.
     - bank simulation of the patched RTL outside the bench (not kept); ECO
       bench, ``snoop`` (fetch replayed every edge around a drop); the
       patched reference model rejects a miss at edge 0
   * - 26
     - The cases row "last beat taken at the edge that ends the match cycle"
       reads as the pins taking the beat at edge 3, which stores it at edge 5
       and releases the entry at edge 6, or as the entry storing it at edge 3
       and releasing it at edge 4. The RTL does the second.
     - minor
     - Every row of the cases table names the edge at which a beat is stored
       in its entry, with the pin edge in parentheses, and gives the release
       edge.
     - bank simulation of the patched RTL outside the bench (not kept)
   * - 27
     - The ECO notes said that the rule of no write start on a probe's edge
       costs a fill at most one cycle. A fill of another line whose last beat
       is taken one edge before an invalidate of its bank would start at
       edge 2 and starts at edge 5, 3 cycles late. Behind a sweep it starts
       at edge 37 instead of 2, and behind an injection 1 to 5 cycles late.
       In the bank pipeline model the delay is 5 edges behind one invalidate
       and 10 behind two.
     - minor
     - The claim is replaced by the delays (snoop drop ECO, section "Cost to
       fills"). Only the longest wait of a fill behind one probe grows by one
       cycle, and a held fill never waits for a second probe, because the
       next probe reaches the bank three edges after the done register. No
       target covers the fill delay, and the fetch is answered miss
       meanwhile, so the RTL stays as it is.
     - bank simulation of the frozen and the patched RTL outside the bench
       (not kept); a copy of the patched bank pipeline model with a delay
       counter (not kept), which passed with a limit of 10 edges
   * - 28
     - The model check was described as stopping an invalidate "held in its
       match cycle for more than one cycle", while an invalidate behind a
       write that started at edge 1 waits two cycles in the RTL and is
       acknowledged at edge 8. Read on RTL cycles, the check allows only
       edge 7.
     - minor
     - The protocol models (section "Late ECO") and the snoop drop ECO say
       that the model counts no edges, that its invalidate has a match stage
       before its read stage, and map the held cycles onto the RTL: one held
       cycle is the acknowledge at edge 8, a second one edge 9.
     - ``bank_eco_start_on_probe`` (7 steps); the reference model's bound of
       edge 8 on the bench traces
   * - 29
     - Line P is cached under ASID A, and the write of a fill of P for ASID B
       starts at edge 0 or 1. The write evicts A's line as its reverse victim
       and is stopped by the drop, so the acknowledge at edge 7 or 8 answers
       0 for a line that was valid when the invalidate was accepted and when
       it reached the bank. Row 24 gave the status as the result of the
       invalidate's own lookup, which says how it is made but not what L2
       may conclude. An L2 that reads 0 as "no copy was held" counts its own
       record of the cache's copies as wrong.
     - minor
     - The interface specification (section "Invalidate (ECO)") states the
       status as a guarantee. Either status leaves no copy of data sent by
       the invalidate's acceptance. Status 1 means that the invalidate
       removed a valid line of P or a way whose reverse parity failed.
       Status 0 means that the lookup found none and, with no packet ahead,
       that no fetch accepted from edge 1 on hits an older copy. L2 must not
       take status 0 as evidence that no copy was valid at the invalidate's
       arrival. The RTL stays as it is.
     - ECO bench, ``snoop`` (line cached under a synonym, last beat at edges
       -5 to 0: status, acknowledge edge, and the cached copy fetched at
       every edge from -6 to 8); the patched reference model fails status 0
       after a hit on an older copy (``bad_synonym_hit_after_miss_status``)
       and passes the stopped write (``good_synonym_gone_behind_stopped_write``)
   * - 30
     - The north fill floorplan set the depth from a width of 415.044 um,
       which leaves out the least east margin of 1 um. At 415.044 um the
       depth would round to 277.02 um and the die to 415.53 um, with an east
       margin of 0.486 um.
     - minor
     - The note derives the width as 416.044 um, which gives 277.56 um.
       ``scripts/top_floorplan.py`` already derives the depth with the east
       margin, and now stops when the north floorplan's die, core or columns
       differ from the strip floorplan's.
     - top placement 5 (416.34 by 277.56 um); the script stops on an 80-row
       strip (423.63 by 282.42 um)
   * - 31
     - The north floorplan kept "the regions of the strip floorplan", which
       the strip notes count in rows of the 63-row strip (10, 37 and 16). A
       44-row strip has 40 rows with sites, so 37-row regions cannot be
       built.
     - minor
     - The scripts derive the middle rows by subtraction. The note gives the
       44-row split (10 port rows, 18 middle rows, 12 rows with sites for
       ``column_c``) and the density of ``west_end`` (38%) and ``response``
       (16%) in 18 rows.
     - top placement 5 (regions built, placement legal)
   * - 32
     - From the top's reset register at the west end to column 3's fill
       valid registers in the north margin the reset runs about 600 um and a
       gate. With 5% OCV on the data and on the clock beyond the spine's
       centre, about 30 ps of margin is left, before the levels of the reset
       tree.
     - serious
     - The top's reset register and its inverter are placed in the spine at
       the middle of the die (region ``reset_top``), which brings every reach
       of the top's reset under about 350 um (about 290 ps of margin by the
       same figures). The RTL is unchanged. The judging of the floorplan
       asks for no failing path from that register.
     - top placement 5, setup on global route parasitics
   * - 33
     - The north climb repeaters stood in the north margin's top rows and
       the column registers in its lowest rows, so the worst fill bit passed
       its registers and came back (about 590 um). The stage table had no OCV
       and no clock term, which leave about 105 ps instead of 199, and the
       judging ("setup within 47 ps") would accept a failing fill path.
     - serious
     - The climb repeaters stand in the three rows of sites below the column
       registers. The stage table carries 5% OCV on the data and on the
       uncommon clock (about 45 ps), and gives 120 ps for the worst data bit
       and 112 ps for the header. The floorplan is judged with no failing
       path into or out of the north margin on global route parasitics.
     - top placement 5, setup on global route parasitics
   * - 34
     - The spine repeaters were placed in "the top two rows of the spine",
       which lie in the far bank's halo without sites. The two rows of sites
       below are those kept for the drop buffers, and the miss regions over
       the channels shut out the repeaters of the bits whose pins lie there.
     - minor
     - The note names the rows of sites. In the first placement the lanes'
       own boxes there took the room of the hold repair at column 3 (375
       cells not placed). A lane centred over a channel or a return region
       now puts its spine repeaters in that region. Lanes 9, 10, 21 and 22,
       over a column's narrow pins, keep a box of their own in those rows
       while the miss registers stand in the channels; with the miss
       registers in the spine their region holds these lanes too. The jogs
       are given (at most 2.4 um, 10.5 um for the header).
     - top placement 5 (second and third attempts)
   * - 35
     - Counts: 62 fill data pins over column 1 and 14 over the channels, not
       61 and 15; five header pins over column 1; 302 climb repeaters in the
       north margin, not 600; the bank rows move, which "bank placements
       kept" denied. The review also counted 298 drop nets a column.
     - minor
     - The figures and the opening are corrected. A column has 296 fill
       registers and drives 296 drop nets (two of them the row valids), as
       the synthesized netlist has, so that count stays.
     - synthesized netlist of top placement 5 (296 flip-flops in each
       ``g_column[c].u_fill``)
   * - 36
     - Under the north floorplan the specification's "Fill", "Floorplan",
       "Routing across the strips" and "Clocking and reset", the port
       budgets' ``fill_*`` row and the top floorplan's "Clock tree" and
       "Scan" no longer hold, and the change did not name them.
     - minor
     - The north note lists each statement and what replaces it while the
       north floorplan is selected. The top floorplan's "Clock tree" and
       "Scan" point to it. Since e564103 the north floorplan is the default,
       and the other documents describe it.
     - reading only
