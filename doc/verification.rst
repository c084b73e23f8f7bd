Verification plan
=================

The cache is checked at its pins by one self-checking top-level testbench,
written from the interface specification and not from the RTL. The banks are
tested where they stand, and all eight copies run in each test. The bench holds
a fetch-unit model, which sends fetches and replays them on miss and retry, and
an L2 model, which answers misses, sends snoops and obeys the credits. L2 keeps
a page table from virtual page and ASID to physical page, global bit and error,
and a version of the data of each physical line. It changes a line's data or a
page's mapping before it snoops or sweeps them, as a write by another core or a
context switch would.

The bench checks the following in each cycle.

- Each response leaves 7 cycles after its request, in order, with a status
  that the interface allows for the state of the line and the fill buffer.
- A hit returns the data of the version that L2 sent with the line's fill.
- No fetch accepted after the acknowledge of an invalidate, sweep or
  invalidate-all hits a copy that the packet removed.
- Each snoop packet gets one acknowledge, in packet order, with its status.
- Each miss request gets one fill, ids are not reused while outstanding, and
  the credits held by L2 stay between 0 and 4.
- No port accepts a transfer during reset, and no response or acknowledge of
  a transfer accepted before reset appears after it.

A fetch accepted between a snoop's acceptance and its acknowledge may hit the
old copy or miss. Each run prints ``FIGURE fetch_latency_cycles`` and
``FIGURE snoop_latency_cycles``, the largest latency seen without contention.
The bench ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

Bench runs
----------

The sign-off allows twelve runs, and the bench uses all twelve. A new test
therefore joins one of the runs below.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - run
     - what it drives
     - review findings
   * - ``workload``
     - sustained hits, one fetch a cycle over a warm working set spread over
       all banks. Prints ``FIGURE hit_gbps`` and gives the activity for power.
     -
   * - ``basic``
     - miss, pending miss, fill and replay, beat 1 first, interleaved fills,
       fetches around a fill, no free entry, fills ending in each error code,
       error lines in physical page 0 and their eviction, a fill for an
       unallocated id, credits, miss requests behind a stalled L2, one of them
       waiting in its bank behind a full column register
     - 3, 14
   * - ``snoop``
     - invalidates that hit and miss, snoops before, with and after the
       first beat, two synonym fills then a snoop, snoops of fills released
       by a sweep, by invalidate-all or in error, acknowledge order behind a
       waiting snoop, overlapping invalidates in four banks
     - 2, 4, 5
   * - ``sweep``
     - a sweep of one ASID, a sweep with a fill outstanding, a global fill
       with a sweep mark, a sweep while a fill is written, marked fills in
       every bank and entry (never written, and evicting nothing from a full
       set), lookups during the scan. Prints ``FIGURE sweep_cycles``.
     - 1, 7, 12
   * - ``flush``
     - invalidate-all with cached lines and buffered fills, and nothing old
       after it
     - 6, 12
   * - ``synonym``
     - two virtual addresses and two ASIDs of one physical line, evictions in
       a virtual set and in a reverse set, a page private in one ASID and
       global in another, the pseudo-LRU order of fills in every virtual and
       reverse set of every bank, the pseudo-LRU victim sweeps
     - 4
   * - ``parity``
     - configuration writes, injection into each array, a virtual-tag error
       seen from another way, injections that fail, checks disabled after an
       injection, a sweep that clears a line with a bad tag, reverse-tag
       injection followed by a snoop, a second injection, a synonym fill and
       another fill, reserved operations
     - 8, 13, 15
   * - ``reset_idle``
     - reset while idle, requests held valid through reset and in the first
       cycle after it, credits and ready after reset
     -
   * - ``reset_traffic``
     - reset with misses outstanding, fills in flight and snoops queued, the L2
       model reset with the cache, traffic in the first cycle after reset
     - 9
   * - ``random``, seed 1
     - random fetches, fills and snoop packets of all kinds on a small pool of
       lines, ASIDs and physical lines, so that requests collide, then with a
       slow L2 and with a busy snoop channel
     -
   * - ``random``, seed 2
     - the same with another seed
     -
   * - ``models``
     - collisions that the protocol models are built around: a fill and a
       snoop of one line in one cycle, a snoop with the second beat, a snoop
       one cycle before the fill, a sweep racing a fill, and an
       invalidate-all across a fill write in every bank and entry
     -

Each run ends idle with one isolated invalidate and one last fetch, and each
run therefore measures the latencies without contention.

ECO bench
~~~~~~~~~

The late ECO changes the bench by a patch (``eco/snoop_drop_bench.patch``),
which ``make eco-sources`` applies to the copy that it patches, and the twelve
runs stay as they are. The ``snoop`` run gains directed cases of an
invalidate with no packet ahead against the fills of its bank. Each such
invalidate is checked for the exact acknowledge edge (6, 7 or 8) that the fill
writes of its bank give, and for its status wherever the interface
specification fixes it.

- An entry without a beat, with its miss request taken by L2 and with the
  request still held at the port.
- One fill of the line with its last beat at every edge from 7 before the
  invalidate to 4 after it, and the first beat one or three edges earlier
  (24 cases).
- The fetch that allocated the entry, replayed at every edge around the drop,
  for six placements of the two beats.
- A fill of another line in the same bank with its last beat at edges -7 to 1,
  so that its write starts before, with or after the invalidate
  (``bank_eco_start_on_probe``).
- The line cached under one name while a fill of it under another name takes
  its last beat at edges -5 to 0 (6 cases). The cached copy is fetched at
  every edge from -6 to 8. A hit accepted with the acknowledge or later fails,
  and so does a hit accepted at edge 1 or later after status 0. Behind a write
  that evicts the copy (last beat at edge -3 or -2) every fetch must give the
  answer of the interface specification: hit up to 3 edges before the write
  starts, retry until it starts, and miss after that.
- The line cached in a full set while a fill of another line of that set
  takes its last beat at edges -4 to -1 (16 cases). In a virtual set the other
  three lines are hit after it in three orders, and in a reverse set it is
  filled first. The three other lines show afterwards whether the fill took
  its way. If it did and the write started by edge 1, the status must be 0,
  and otherwise 1. The line is fetched at edges 1 to 8 with the same two
  checks as above, and must miss after the acknowledge. For a last beat at
  edges -4 to -2 it must have been the victim in at least one virtual order
  and in the reverse set.
- A fifth line of a full virtual set filled with its last beat at edge -3 or
  -2 of an invalidate of that line, so that its write is stopped after it has
  evicted the virtual victim. Hits make a chosen way the pseudo-LRU way, and
  the choice turns with the set and bank. Virtual sets 16 to 23 of every bank
  take each way as the victim once, and the other sets one way each. The other
  three ways must hit, the dropped line and the victim must miss, and an
  invalidate of the victim must answer miss.
- Two synonym fills, with a beat each, with a beat in one of them only, and
  both complete while waiting for the bank.
- A global fill, a denied fill and a denied and corrupt fill.
- Entries that already carry a sweep mark, with a global and a non-global
  page, or a drop mark, and a second invalidate of a dropped fill.
- The id of a dropped entry used again by the miss of another line.
- The return of every fill credit after a dropped fill.

In every run the ECO bench also fails a fetch that finds a dropped fill and an
invalidate with no packet ahead that is acknowledged after edge 8. Fifteen
existing steps of ``snoop`` and ``models`` expect the ECO rule in place of the
frozen one in the patched copy only, and two more
(``bank_reverse_port`` and ``bank_eco_acknowledge``) check the exact
acknowledge edge.

Reference model and trace checker
---------------------------------

A Python reference model (``model/tic_model.py``) implements the interface
specification at the level of transfers. It keeps the cache contents as the set
of lines that may be valid and the fill buffer as the set of outstanding ids,
and for each transfer it gives the outcomes that the specification allows. With
``+trace`` the bench prints one ``TRACE`` line for each transfer at the pins.
The trace checker (``tests/check_trace.py``) replays such a log through the
model and fails on the first outcome that the model does not allow. Its test
cases in ``tests/cases/`` hold good traces and bad ones, and each bad one must
fail. The bench's checks and the model are written separately, and a misreading
of the specification must be made twice to pass. The checker runs outside the
sign-off, which reads only the bench's verdict.

Protocol models
---------------

The snoop, fill and sweep rules are model-checked in Murphi with rumur
(``make model``) at the smallest size at which requests collide.

- The message model has the miss, the fill beats, the snoop packets, the
  acknowledges and the credits, with two virtual lines that share one physical
  line and two fill entries. A message that a state does not expect is an
  error.
- The pipeline model follows one bank cycle by cycle, with four virtual
  lines on three physical lines, and with its valid bits,
  pointers, fill entries and marks, and only the stalls and bypasses that the
  specification states.

Both check that no stale line is valid after an acknowledge, that a physical
line is cached at most once, that acknowledges keep packet order, and that
nothing deadlocks. The generated C is compiled with ``-O2 -mcx16``, and fields
that are idle are left undefined to keep the state count down. A model that
runs longer than five minutes is cut down, and what it leaves out is listed
here. Each counterexample becomes a sequence in the ``models`` run. The models
run outside CI.

Sign-off checks
---------------

The sign-off runs the bench on the RTL and measures line and branch coverage
and the share of mutants caught, against its bars. Mutants count from the first
landing whose bench passes and coverage from RTL freeze. A surviving mutant is
answered with a better test, not with an exclusion.

Three survivors of the sign-off's draws change nothing at the pins under any
legal stimulus, and we leave them as survivors:

- The victim clear of way 1 in virtual set 17 of bank 2 held at 0
  (``tic_bank_evict``, top), in the frozen design. The missing clear matters
  only when a fill write evicts its virtual victim and then does not commit,
  since the way then stays valid under the tag of the stopped write. In the
  frozen design only a sweep or drop mark stops a commit. Invalidate-all clears
  every valid bit anyway. A sweep reads set 17 well after the write's tag
  cycle, because a fill that has not started waits for the scan, and the line
  left valid carries the swept ASID without the global bit, so the scan clears
  it. In the ECO design an invalidate stops such a write, and the ECO bench
  catches this mutant (see below).
- The clock of the lock-up latch behind chain 2 of bank 4 inverted
  (``tic_scan_lockup``, top). The bank ties ``scan_out`` to 0 in the RTL, so
  the latch passes 0 whichever phase opens it. The scan shift simulation of
  the final netlist tests the latches.
- Entry bit 0 held at 1 where the miss queue writes its second place
  (``tic_bank_miss``, bank). A request enters the second place only while
  another waits in the queue and a third holds the request register, which
  takes three allocated entries. With ``FILL_ENTRIES`` = 2 that never happens.

The ECO design's draw left the same survivors as the frozen design's, and one
more of the early release of an entry whose write has started
(``tic_fill_write``, banks 3 and 5). The ECO bench now catches the victim
clear with the stopped writes of its ``snoop`` run (see ECO bench). With the
mutant, way 1 of set 17 in bank 2 keeps its valid bit under the tag of the
dropped line, which then hits ("fetch of 01045b2280 asid 2101 answered hit,
expected a miss, since its fill was dropped"). The victim itself misses,
because the stopped write has already replaced its tag.

The frozen bench catches the early release through an invalidate-all that
meets the write's first cycle. In the ECO design no fill starts on the edge
that takes a probe, nor while a sweep or an invalidate-all runs. Every mark
therefore reaches a write in its last cycle or later, where the normal release
and the final mark check already stand, and the mutant changes nothing. We
leave it as a survivor in both banks.

With these tests in, we ran both ECO sign-off configurations with ``--only
design,bench,coverage,mutants`` on the sources that ``make eco-sources``
wrote. Every group passed, with 100% of lines and branches covered and the
same figures as the earlier runs of the ECO bench.

.. list-table:: ECO sign-off, bench, coverage and mutants
   :header-rows: 1
   :widths: 18 14 14 38 16

   * - configuration
     - mutants caught
     - controls caught
     - survivors
     - RTL simulation
   * - ``tic_icache_eco``
     - 29 of 30
     - 18 of 20
     - the lock-up latch clock, the early release in banks 3 and 5
     - 6.8 s
   * - ``tic_bank_eco``
     - 29 of 30
     - 20 of 20
     - the miss queue's second place
     - 6.5 s

The sign-off also runs each bench run on the synthesized and on the final
netlist of each level, from three random starts and from all ones, with the
scan inputs held at 0. At the bank's sign-off the bank netlist stands in all
eight places, and the first instance gives the bank's power. These runs have no
delays, and timing rests on static timing analysis alone.

The project adds two simulations.

- A scan shift simulation of the final netlists shifts a pattern through each
  of the 16 chains and checks it at ``scan_out`` after the chain length.
- A short four-state simulation in Icarus checks that no control output is
  unknown after reset, at the pins and at the ports of every bank.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/check_reset_x.py`` runs ``tests/reset_x_tb.sv`` in Icarus with every
register and macro word unknown at the start. ``rst_n`` is held low for 6
cycles and the cache idles until cycle 100. The bench then sends misses,
fills, replays that hit, an invalidate, a configuration write, a sweep and an
invalidate-all, and stops at cycle 500. We run it at three levels
(``make check-reset-x``):

- the RTL;
- the bank's synthesized netlist in all eight places, inside the top's RTL;
- the top's synthesized netlist with the bank's netlist linked in.

Cells and macros run on the kit's Verilog models, with the macro write made a
plain write. A macro that is not enabled reads unknown data, and an access at
an unknown address or write enable makes its whole contents unknown. The
signals below are checked from cycle 3 at the pins and from cycle 4 at the
bank ports, because the gated return data register is cleared one edge after
the reset reaches it. Data buses are checked only where the table names a
qualifier.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - where
     - every cycle
     - while qualified
   * - pins
     - ``fetch_req_ready``, ``fetch_rsp_valid``, ``fetch_rsp_status``,
       ``miss_req_valid``, ``fill_credit``, ``snoop_credit``,
       ``snoop_ack_valid``, ``snoop_ack_status``
     - ``miss_req_id``, ``miss_req_addr`` and ``miss_req_asid`` while
       ``miss_req_valid`` is high
   * - bank outputs
     - ``ret_valid``, ``ret_status``, ``ret_way``, ``ret_parity``,
       ``miss_valid``, ``probe_done``, ``probe_status``
     - ``miss_entry`` while ``miss_valid`` is high, and ``ret_data`` while
       ``ret_valid`` is low, since the top ORs it into the other banks' returns
   * - bank inputs, driven by the top
     - ``rst_n``, ``req_valid``, ``fill_valid``, ``probe_valid``,
       ``perr_valid``, ``miss_ready``, ``cfg_tag_check``, ``cfg_data_check``
     - ``fill_entry`` and ``fill_beat``, ``probe_op``, ``perr_set`` and
       ``perr_way`` while their valid is high

A run fails (exit status 1, ``FAIL:``) on any unknown bit and names each
signal with the first cycle in which it was unknown. It stops with exit status
2 when it cannot compile or run, or when a run without unknown values does not
complete its traffic. ``make check-bad-reset-x`` removes the reset of the fill
credit counter in the RTL and in the top's netlist, and that of the bank's
miss request register in the RTL, and requires each run to fail on that
register's output.

Without a reset, the bank's probe set register (``tic_bank_probe``) stays
unknown until the first probe reaches the bank, and the bank state takes it as
its reverse set in every cycle without a fill. The RTL masks it with the
reverse ways, which are 0 then, but in the synthesized bank the gate models
carry it through the set decode merged into the valid bits' next-state logic,
so a line's valid bit turned unknown on the edge after its fill set it, and a
replay that hit the line returned unknown ``ret_status``, ``ret_way`` and
``ret_parity``. This was X-pessimism of the gate models and not a fault of the
logic (started at each of its 32 values, the register gave a netlist run
without an unknown value and with the RTL's hits and misses). The check does
not mask it, so the register is now reset.

Not covered
-----------

- The fetch unit and L2 are models written from the interface specification.
  A misreading common to the models and the RTL passes.
- The protocol models stop at one bank, two fill entries, one virtual and
  one reverse set of two ways, and four virtual lines on three physical lines
  (doc/models.rst lists what each leaves out). Larger cases are reached only
  by the random runs.
- The macros have typical views only, and their timing at SS and FF is
  estimated with a derate and not verified.
- Scan is checked for shift only. No capture patterns are generated and fault
  coverage is not measured.
- A two-bit error in one parity group is not detected, by design.
- A reset of L2 alone is not supported and not tested, because the clock domain
  has one reset that covers both ends of the channels.
- Static IR drop is checked, but dynamic drop and current density are not.
- The ECO copy is judged by its own sign-off configurations. Its bench is the
  one above with the ECO cases, and the frozen bench is no part of its
  sign-off.

This document is the plan and records no results.

Clock skew at port registers
----------------------------

The port budgets of both levels count from the mean clock arrival at the
registers, so a register on a port path that is clocked away from that mean
takes the difference out of its budget. ``tests/check_clock_tree.tcl`` measures
this in OpenROAD on a database after the clock tree, with the functional
constraints of its level and one corner a session (``make check-clock-tree``,
SS and FF at each level).

- Port registers capture an input or launch an output, through any logic.
  They are traced with the functional constraints read, so that ``scan_en``,
  held at 0, opens no shift path.
- At the top, the clock pin of each bank counts as a sink as well, with the
  insertion delay that the bank's timing view gives for it
  (``min_clock_tree_path`` and ``max_clock_tree_path``). The top's sign-off
  counts neither the banks' clock pins nor their registers.
- The arrival of a sink is that of the clock's rising edge at its pin, midway
  between the early and the late arrival, as the port budgets take it.
- The check prints the least, mean and largest arrival at the port
  registers, their skew, and the mean over all registers that the budgets
  count from.

It fails (exit status 1, ``FAIL:``) when a port register lies further from
the port registers' mean than 5% of the period or 30 ps, whichever is larger
(47 ps in functional mode). The requirements give no figure of their own, so
the check takes the sign-off command's bound for port registers on ASAP7
(``signoff help timing``, clocks). It
stops with exit status 2 when it cannot run: a missing file, a cell without a
timing view, a database without clock buffers, or no port register found.

The final database is read with the sign-off's extracted parasitics once
both exist. Before that, the wires are estimated from placement with the
platform's layer resistance and capacitance and the clock wires on M5, where
the tree is routed, so those figures are estimates.

``make check-bad-clock-tree`` puts eight ``BUFx2_ASAP7_75t_R`` in front of the
clock pin of the register behind the bank's ``ret_valid``, in a copy of the
bank's clock-tree database (``tests/cases/delay_port_register_clock.tcl``),
and requires the check to fail on it with exit status 1.

Flat timing
-----------

Each level is signed off alone, and the top's sign-off times the banks by
their timing view. ``tests/flat_timing.tcl`` times the whole cache flat in
OpenSTA, so that paths across the bank edge are timed with both sides' real
cells, wires and clock trees.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - read as
   * - netlists
     - ``layout/final.v`` of the top's and the bank's sign-off outputs
       (``build/signoff/tic_icache`` and ``build/signoff/tic_bank``), linked
       as ``tic_icache`` with the bank's netlist in all eight places
   * - Liberty
     - the ASAP7 cells of one corner (SS or FF, every threshold flavour) and
       the two fakeram views; the SEQ files as copies from
       ``scripts/gate_liberty.sh`` (below)
   * - parasitics
     - the top's ``parasitics/CORNER.spef``, and the bank's once for each
       instance with ``read_spef -path g_bank[b].u_bank``
   * - constraints
     - ``constraints/tic_icache_func.sdc`` or ``tic_icache_shift.sdc``, with
       ``SIGNOFF_MODE`` set as the sign-off sets it, then propagated clocks

The top's files pick the mode by file name, and ``SIGNOFF_MODE`` only reaches
the bank's constraints, which the flat run does not read. The top's files
derate the bank only as a view, so the flat run adds the bank's 10% derate on
the fakeram macros. Every path through a macro therefore rests on its typical
view, and its slack is an estimate.

``make flat-timing`` runs functional and shift mode, each at SS and FF. Setup
is judged at SS, hold at both corners. Each run prints the worst slack, TNS
and count of violating endpoints and the worst paths. The paths that cross a
bank edge are listed apart, with their count of violations. They are taken as
the worst path into each endpoint behind a bank pin (a bank's input register
or a top register that takes a bank output) that starts on the other side of
the edge, so a crossing path that is not the worst into its endpoint is not
listed. Each run also prints the clock arrival at the top's and at the banks'
registers. The top's constraints count the port budgets from the mean over
every register of the flat design, banks included, while the top's sign-off
counts its own registers alone, so port paths differ from the top's sign-off
by the difference of the two means.

A run fails (exit status 1, ``FAIL:``) on any setup or hold violation. It
stops with exit status 2 when it cannot run: a missing file, a cell without a
timing view, a bank linked to a view rather than to its netlist, a net with
loads but no parasitics, or no path timed. A driver without a load (a spare
macro output, an unread input port) has no parasitics in the extraction and
times nothing, so it is listed by count only. The allowance for loaded nets
without parasitics is 0 (``FLAT_UNANNOTATED``).

Every register clock pin must be timed. A run fails (exit status 1,
``FAIL:``) in either mode when a clock pin of a register or latch sees no
clock edge, and each run prints the count of timed register clock pins, so
the mean arrival from which the port budgets count is taken over every
register. As installed, the kit's SEQ Liberty gives each ``ICG`` cell's
falling arc the condition ``(ENA) + (!ENA * SE)``, and OpenSTA then passes no
rising edge through a gate whose ``SE`` is held at 1: in shift mode every
register behind a clock gate would lose its clock. The run therefore reads
copies of the SEQ files without that condition, written by
``scripts/gate_liberty.sh``, the project's one definition of the correction,
which the hand-off's SDC sessions use as well; the sign-off times the gates in
the same way.

``make flat-timing-bad`` reads ``tests/cases/flat_tight_clock.sdc``, which
takes half the period away from every setup check, and requires a failure
with exit status 1. ``make flat-timing-bad-gate`` runs shift mode at SS with
the SEQ Liberty as installed (``FLAT_GATE_FIX=0``) and requires the same
failure, on the registers behind the clock gates.

Until the sign-off outputs exist, ``make flat-timing-estimate`` writes
stand-ins under ``build/timing/estimate`` from the latest placed or
clock-tree databases, with parasitics estimated from placement, and
``make flat-timing FLAT_TOP=build/timing/estimate/tic_icache
FLAT_BANK=build/timing/estimate/tic_bank`` times them. Those figures are
estimates and judge nothing.
