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
       unallocated id, credits
     - 3, 14
   * - ``snoop``
     - invalidates that hit and miss, snoops before, with and after the
       first beat, two synonym fills then a snoop, snoops of fills released
       by a sweep, by invalidate-all or in error, acknowledge order behind a
       waiting snoop, overlapping invalidates in four banks
     - 2, 4, 5
   * - ``sweep``
     - a sweep of one ASID, a sweep with a fill outstanding, a global fill
       with a sweep mark, a sweep while a fill is written, lookups during the
       scan. Prints ``FIGURE sweep_cycles``.
     - 1, 7, 12
   * - ``flush``
     - invalidate-all with cached lines and buffered fills, and nothing old
       after it
     - 6, 12
   * - ``synonym``
     - two virtual addresses and two ASIDs of one physical line, evictions in
       a virtual set and in a reverse set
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
       one cycle before the fill, a sweep racing a fill
     -

Each run ends idle with one isolated invalidate and one last fetch, and each
run therefore measures the latencies without contention.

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

The sign-off also runs each bench run on the synthesized and on the final
netlist of each level, from three random starts and from all ones, with the
scan inputs held at 0. At the bank's sign-off the bank netlist stands in all
eight places, and the first instance gives the bank's power. These runs have no
delays, and timing rests on static timing analysis alone.

The project adds two simulations.

- A scan shift simulation of the final netlists shifts a pattern through each
  of the 16 chains and checks it at ``scan_out`` after the chain length.
- A short four-state simulation in Icarus checks that no control output
  (``fetch_req_ready``, ``fetch_rsp_valid``, ``miss_req_valid``,
  ``fill_credit``, ``snoop_credit`` and ``snoop_ack_valid``) is unknown after
  reset.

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
- The late ECO brings its test changes and sign-off, outside this plan.

This document is the plan and records no results.
