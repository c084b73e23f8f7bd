Specification
=============

Organisation
------------

The cache holds 256 sets of four ways with 64-byte lines. Line-address bits 8:6
select one of eight banks, and each bank holds 32 sets of four ways (128 lines,
8 KB). The address fields are listed in the `interface specification
<interface.html>`__. Because bits 11:0 of a line's virtual and physical address
are equal, its virtual set and its physical set in the bank share bits 11:9 and
may differ only in bits 13:12.

A bank contains three arrays of single-port macros. Everything that reset,
snoops, sweeps and flushes must clear in one cycle is kept in flip-flops.

.. list-table:: Bank arrays
   :header-rows: 1
   :widths: 16 18 16 22 28

   * - array
     - macro
     - count
     - row address
     - row
   * - virtual tag
     - ``fakeram_32x46``
     - 4, one per way
     - virtual set (VA 13:9)
     - one tag entry
   * - reverse tag
     - ``fakeram_32x46``
     - 4, one per reverse way
     - physical set (PA 13:9)
     - one reverse entry
   * - data
     - ``fakeram7_256x34``
     - 8
     - {set, way, half}
     - macro ``d`` holds bits 32d+31:32d of the half line (byte lanes 4d to
       4d+3)

Parity bits are the XOR of the bits they cover, as in the "XiangShan ICache
Design Document", section "Error Detection". A check fails when the XOR of the
covered bits and the parity bit is 1. Spare bits are written 0 and are not
read.

.. list-table:: Virtual-tag entry
   :header-rows: 1
   :widths: 14 30 56

   * - bits
     - field
     - content
   * - 24:0
     - tag
     - VA 38:14
   * - 40:25
     - ASID
     - ASID of the fetch that missed
   * - 41
     - global
     - ``fill_global``
   * - 43:42
     - error code
     - 0 none, 1 access fault, 2 hardware error (3 is not written)
   * - 44
     - parity
     - over bits 43:0
   * - 45
     - spare
     - 0

.. list-table:: Reverse entry
   :header-rows: 1
   :widths: 14 30 56

   * - bits
     - field
     - content
   * - 29:0
     - physical tag
     - PA 43:14
   * - 31:30
     - virtual set bits
     - VA 13:12 of its virtual line
   * - 33:32
     - virtual way
     - way of its virtual line
   * - 34
     - parity
     - over bits 33:0
   * - 45:35
     - spare
     - 0

.. list-table:: Data row
   :header-rows: 1
   :widths: 14 30 56

   * - bits
     - field
     - content
   * - 31:0
     - data
     - one 32-bit word of the half line
   * - 32
     - parity
     - over bits 31:0
   * - 33
     - spare
     - 0

.. list-table:: Bank state in flip-flops
   :header-rows: 1
   :widths: 30 20 50

   * - state
     - bits
     - use
   * - virtual valid
     - 128
     - one per virtual line (32 sets, 4 ways)
   * - reverse valid
     - 128
     - one per reverse entry
   * - forward pointer
     - 128 x 4
     - PA 13:12 and reverse way of each virtual line
   * - virtual pseudo-LRU
     - 32 x 3
     - tree pseudo-LRU of each virtual set, updated by hits and fills
   * - reverse pseudo-LRU
     - 32 x 3
     - tree pseudo-LRU of each physical set, updated by fills
   * - fill buffer
     - about 600 an entry
     - see `Fill buffer`_

Sizes
~~~~~

Eight data macros of 256 rows give 8 x 256 x 32 = 65,536 data bits, which is
the bank's 8 KB. The 256 rows are the 32 sets times four ways times two half
lines. A tag macro has 32 rows of 46 bits, one per set. A bank therefore has 16
macros, and the cache has 128 (64 data and 64 tag macros).

.. list-table:: Macro area (sizes from the kit's LEF)
   :header-rows: 1

   * - macro
     - size (um)
     - area (um\ :sup:`2`)
     - in a bank
     - in the cache
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 375.1
     - 8, 3,000.5 um\ :sup:`2`
     - 64, 24,004 um\ :sup:`2`
   * - ``fakeram_32x46``
     - 6.08 x 11.2
     - 68.1
     - 8, 544.8 um\ :sup:`2`
     - 64, 4,358 um\ :sup:`2`
   * - total
     -
     -
     - 3,545 um\ :sup:`2`
     - 28,362 um\ :sup:`2`

The invariant and the pointers
------------------------------

A valid virtual line and a valid reverse entry point at each other, one to one.
The forward pointer of a virtual line names its reverse entry (PA 13:12 and
reverse way, with PA 11:9 taken from the virtual set). The reverse entry names
its virtual line (VA 13:12 and virtual way, with VA 11:9 taken from the
physical set). The pointers are used as follows:

- A lookup reads only the virtual tags.
- An invalidate or an injection compares the four reverse entries of the
  physical set and follows the pointer of the matching entry to its virtual
  line.
- A fill compares the reverse set of its physical line. A matching entry is a
  synonym of the new line and becomes the reverse victim. The virtual victim's
  forward pointer finds the reverse entry that must go with it.
- The sweep, a virtual-tag parity error and a data parity error clear a virtual
  line and follow its forward pointer to clear the reverse entry.

Because a fill first removes any reverse entry of its physical line, a physical
line is cached at most once, and a snoop that clears the reverse entry removes
the only copy.

A reverse entry whose parity fails counts as a match in a snoop, fill or
injection, because its tag cannot be trusted. Its stored pointer cannot be
trusted either. The bank then ignores the pointer and searches the forward
pointers instead. Only 16 virtual lines (four virtual sets with the same bits
11:9, four ways each) can point at a given reverse entry, and by the invariant
at most one valid line among them names it. If none does, only the reverse
entry is cleared.

Fill buffer
-----------

Each bank has ``FILL_ENTRIES`` entries (a parameter of ``tic_bank``, 1 to 3,
set to 2, see the run record of the cell count). The miss request carries the entry as the low bits of
``miss_req_id``.

.. list-table:: Fill-buffer entry
   :header-rows: 1
   :widths: 26 12 62

   * - field
     - bits
     - set by
   * - state
     - 3
     - free, waiting, one beat, both beats, writing
   * - line address
     - 30
     - the miss (VA 38:9)
   * - ASID
     - 16
     - the miss
   * - physical address
     - 32
     - the first beat (PA 43:12)
   * - global, error code
     - 3
     - the first beat
   * - data
     - 512
     - each beat, by ``fill_beat``
   * - sweep mark, drop mark
     - 2
     - a sweep or an invalidate-all

A lookup that misses compares its line address and ASID with all allocated
entries. A match with an unmarked entry answers miss without a new request, and
a match with a marked entry answers retry. Without a match the lookup allocates
a free entry and answers miss, or answers retry when no entry is free or a
sweep scan is running. A snoop compares the physical line of each entry that
holds at least one beat. Entries without a beat have no physical address yet,
and a fill that L2 sends after the snoop does not have to be waited for.

The marks and what they do to a completing fill are given in the interface
specification (section "Marks"). A mark is set in any state, from waiting to
writing. An entry allocated on the edge of an invalidate-all is not marked,
since its miss request leaves after the invalidate-all and its data is newer. A
marked entry is still released only after both beats have been taken, and an id
is therefore not reused while L2 may still send a beat for it. An entry whose
marks forbid the write is released as soon as both beats are in, without taking
the bank. A fill that is writing checks its marks again before it sets its
valid bit and pointers. An invalidate-all that clears the valid bits on the
same edge as a fill sets them wins.

Each entry holds about 600 flip-flops, and with its match and write-path
multiplexing it costs about 1,250 cells (estimate). One entry more or less
moves the cache by about 10,000 cells, 6% of its size. This is why
``FILL_ENTRIES`` is the sizing parameter. Cells are counted at the first
synthesis and again after placement with hold repair, and the parameter is set
to the value that brings the placed cache nearest 173,000 cells (20,000 a bank
and 13,000 at the top).

Pipelines
---------

Latency is counted in clock edges after the edge that accepts the request at
the pins (edge 0). The bank's view of its lookup, probe and fill cycles is in
the `partition specification <partition.html>`__. The table below follows a
fetch and an invalidate across the die.

.. list-table:: Fetch and invalidate
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - fetch
     - invalidate
   * - 0
     - port flops, south strip (request at the west end)
     - port flops, west end
   * - 1
     - request register at the foot of each column
     - decoder, snoop queue and completion table, west end
   * - 2
     - lookup register in the bank
     - probe register in the bank
   * - 3
     - four virtual-tag macros read
     - four reverse-tag macros read
   * - 4
     - tag compare drives the data-macro address, eight data macros read
     - compare, valid bits cleared, done register
   * - 5
     - return register (264 bits) at the bank's interface edge
     - done registered in the completion table, west end of the strip
   * - 6
     - return reduced by byte lane, registered in the spine
     - ``snoop_ack`` port flops
   * - 7
     - parity check, ``fetch_rsp`` port flops
     -

Only one bank answers a lookup in a cycle, and a bank drives its return outputs
to 0 when it does not answer. The top therefore ORs the eight return buses,
lane by lane along the spine, and each lane crosses each cut between columns
once. Each column first ORs its two banks. Every lane has an owning column,
the one under its pins (lanes 0 to 7 column 1, lanes 8 to 19 column 2, lanes 20
to 31 column 3, since the narrow pins take the west end), and the columns on
either side pass it their running OR toward that column, where the edge-6
register stands. Status, way and valid run west through the OR of every column
to registers of their own at edge 6. The data parity check takes the eight
stored parity bits with the reduced data, and a failing word makes the
response hardware error. The top then sends bank, set and way back on
``perr_*``, and the bank clears the line with its reverse entry by edge 10.

Miss
~~~~

A lookup that misses allocates a fill-buffer entry and queues it in its bank,
and the bank sends its queued misses one at a time in allocation order. The top
takes each bank's request into a register beside the bank, in the spine in
front of its column's narrow pins. Every column makes the same round-robin
choice over the eight held requests. The chosen request is gated by its
column's choice register, ORed west along the spine like the return and
registered beside column 0. The port registers at the west end of the south
strip take it from there one edge later.

.. list-table:: First miss request of an idle cache
   :header-rows: 1
   :widths: 12 88

   * - edge
     - action
   * - 5
     - entry allocated and queued in the bank
   * - 6
     - the bank's miss request register (``miss_valid``)
   * - 7
     - request register beside the bank
   * - 8
     - round-robin choice registered in every column, grant at the west end
   * - 9
     - stage register beside column 0
   * - 10
     - port registers, ``miss_req_valid`` high

The stage register beside column 0 was added after the first sign-off of the
routed top (top route 2). The miss registers of that floorplan stood in the
channel west of each column, and without the stage the chain ran from the
choice registers of column 3 along the spine and down to the port registers,
about 430 um of wire. It missed setup at SS on 44 endpoints, by up to 88 ps.
The stage moves the first miss request from edge 9 to edge 10.

The arbiter makes a grant only when the stage register will be empty at the
edge of the transfer. No transfer may be under way, and the stage must be
empty or move to the port registers on the next edge. The port registers take
the stage only when they are empty, so the stage holds one more request while
``miss_req_ready`` is low, and ``miss_req_ready`` reaches no payload enable.
No grant is made in the cycle of a transfer, which gives the round-robin
pointer its edge to move. The port therefore sends at most one request every
two cycles, also after a stall, as it did before the stage was added. While
``miss_req_ready`` is high, the requests of one bank come at most one every
three cycles, except for requests that already waited in the cache when
``miss_req_ready`` rose, which leave one every two cycles whatever their bank.
The three-cycle spacing comes from the ready of each bank's request register,
which is itself a register.

Fill
~~~~

A beat is taken into port flops at the lanes at edge 0, registered in the north
margin above each column at edge 1, and stored in its fill-buffer entry at edge
2, the depth at which snoops reach the bank. Snoops may wait in the queue but
fills do not, and a fill therefore cannot reach a bank later than a snoop that
followed it at the pins. A beat and a probe that reach the bank on the same
edge are taken beat first.

Once both beats are in its entry, the fill takes the bank and runs the three
write cycles of the bank pipeline in the partition specification. We call the
edge at which it takes the bank F. This is the edge at which
``tic_fill_write`` leaves its idle state, and the earliest is the edge after
the last beat is stored. A last beat taken at the pins at edge n therefore
gives F = n+3 when no other fill is writing and the probe sequencer allows a
start, and a later F otherwise; behind another fill's write, F comes at the
earliest 4 edges after the F of the write ahead. The virtual victim is chosen from the set read
at F+1 and is invalidated with its reverse entry at F+2, on the edge of the
first writes. The reverse victim is chosen and registered in the second cycle
of the write and is invalidated with its virtual line at F+3, when the new line
becomes valid.

The lookups in the lookup register at F and F+1 would meet the fill's writes in
the tag or data macros, and the one at F+2 would compare against a new tag
whose valid bit is not yet set. All three are answered retry. A lookup
registered before F has passed its compare and reads its data normally. A probe
that meets a fill in the reverse macros waits for it.

Sweep
~~~~~

A sweep goes to all eight banks at once and holds the virtual-tag macros of all
banks until its scan ends.

.. list-table:: Sweep in each bank
   :header-rows: 1
   :widths: 12 88

   * - edge
     - action
   * - 2
     - probe register. While the scan runs, allocated entries of the ASID get
       the sweep mark, no entry is allocated, and lookups in the lookup
       register are answered retry.
   * - 3 to 34
     - virtual sets 0 to 31 read, four ways at once
   * - 4 to 35
     - a valid line of the ASID that is not global, or one whose tag parity
       fails with ``tag_check`` set, is cleared with its reverse entry
   * - 35
     - done register with the last clear
   * - 36
     - done collected in the completion table at the west end of the strip
   * - 37
     - ``snoop_ack`` port flops

A fill that is already writing its tag delays the scan by that one cycle. Fills
that have not started wait until the scan ends. The acknowledge therefore
leaves at edge 37, or 38 behind a writing fill, against the specification's 40.

Invalidate-all and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Invalidate-all goes to all banks. At edge 3 all valid bits are cleared, all
allocated entries get the drop mark and the done register is set, and the
acknowledge leaves at edge 5. No macro is read or written. A configuration
write is executed by the decoder, which writes the configuration register at
edge 1 and acknowledges at edge 2. The reserved operations and injections into
array 3 are answered failed by the decoder in the same way.

Each of these, like a sweep or an injection, is sent to the banks only when all
earlier packets have finished in the banks, and holds later packets until it
has finished itself. Invalidates are sent in order, at most one outstanding in
each bank, and may overlap in different banks. The completion table has eight
entries, since a bank holds at most one invalidate, and acknowledges leave from
its head in packet order.

Injection
~~~~~~~~~

An injection is a probe to the bank of its physical line.

.. list-table:: Injection in the bank
   :header-rows: 1
   :widths: 12 88

   * - edge
     - action
   * - 2
     - probe register
   * - 3
     - reverse set read
   * - 4
     - compare; the target is registered
   * - 5
     - the entry of the virtual line, the reverse entry, or row {set, way,
       half} of data macro 0 is read
   * - 6
     - it is written back with its parity bit inverted (for the reverse tag,
       bit 32), done register
   * - 7
     - done collected in the completion table at the west end of the strip;
       ``snoop_ack`` port flops when nothing is written (status failed)
   * - 8
     - ``snoop_ack`` port flops

The lookups in the lookup register at edges 3, 4 and 5 are answered retry. The
cases in which nothing is written are given in the interface specification
(section "Inject").

Latency budgets
---------------

The fixed latencies against the specification's 8 cycles are:

.. list-table::
   :header-rows: 1

   * - transfer
     - acknowledge or response at edge
     - margin (cycles)
   * - fetch
     - 7
     - 1
   * - invalidate, waiting for nothing
     - 6
     - 2
   * - invalidate-all
     - 5
     - 3
   * - configuration write
     - 2
     - 6
   * - injection that writes its error
     - 8
     - 0
   * - injection answered failed in the bank
     - 7
     - 1
   * - sweep, against 40
     - 37, or 38 behind a writing fill
     - 2

Each stage must fit in one period. At SS a flip-flop's clock-to-output is about
110 ps and its setup about 25 ps, which with the 28 ps setup uncertainty leaves
774 ps of a 937 ps period for logic and wire. We take repeated wire on M4 to M7
at about 1 ps per um at SS (estimate from the kit's layer resistance and
capacitance and its buffer delays), and 45 to 80 ps for a gate. The stages that
cross the die are:

.. list-table:: Stage budgets at SS (estimates) and the top's placed wire in top route 7
   :header-rows: 1
   :widths: 10 46 12 14 18

   * - stage
     - path
     - wire (um)
     - estimate (ps)
     - placed in top route 7 (um)
   * - pin to 0
     - fetch request pins to port flops at the west end (330 ps input delay
       leaves 554 ps)
     - 50
     - 60
     - 56
   * - 0 to 1
     - west end to the request register of the east column
     - 310
     - 310
     - 307
   * - 1 to 2
     - column foot over the near bank to the far bank's lookup register (M7)
     - 140
     - 140
     - 150 to the bank pin
   * - 4 to 5
     - data macros to the return register (240 ps macro output)
     - 100
     - 340
     - in the bank
   * - 5 to 6
     - return register along the spine to the lane register of the owning
       column, four OR levels (the column's two banks, then one in each
       later column)
     - 300
     - 480
     - 370
   * - 5 to 6
     - status, way and valid of column 3's banks west along the spine
       through the OR of every column to their edge-6 registers, four OR
       levels and the reset gate (no placement region holds these
       registers, and the estimate takes them beside column 0 in the spine)
     - 300
     - 525
     - 506
   * - 6 to 7
     - down to the lane flops, parity of each word (five XOR levels), error OR
       to the status flop
     - 325
     - 655
     - 387
   * - 7 to pin
     - status flop to its pin (375 ps output delay leaves 424 ps)
     - 200
     - 200
     - 162
   * - 1 to 2
     - snoop decoder at the west end to the far bank of the east column
     - 450
     - 450
     - 463 to the bank pin
   * - 4 to 5
     - bank done and status down over the near bank to the column buffer at
       the column's foot, then along the strip to the completion table at
       the west end, and the reset gate
     - 450
     - 495
     - 327 from the bank pin
   * - 7 to 8
     - held flags of column 3's request registers in the spine to the grant
       register beside the miss port registers in the strip, three gates (the
       OR of the eight flags, the stage's free term and the reset)
     - 430
     - 565
     - 481
   * - 8 to 9
     - grant register back to the round-robin pointer and request registers
       of column 3, three gates
     - 430
     - 565
     - 442
   * - 8 to 9
     - choice and request registers of column 3, in its miss region of the
       spine, along the spine to the stage register in column 0's miss region,
       an AND, four OR levels and the stage's load mux (taken from top route
       2, in which the path without the stage, about 430 um, missed setup by
       88 ps, about 860 ps of logic and wire)
     - 300
     - 730
     - 379
   * - 9 to 10
     - stage register in column 0's miss region of the spine down to the miss
       port registers near their pins at the west end of the strip, through
       the port registers' load mux (60 ps)
     - 180
     - 240
     - 251

Gates are taken at 45 ps where no other figure is given. The last column is
the longest top path of each stage in top route 7, measured as in the `port
budgets <budgets.html>`__ (section "Placed paths") on its routed database
before the timing ECO. It is the sum of the Manhattan distances between the
pins of successive cells, repeaters included, and counts only the top's part
of a stage that starts or ends in a bank.

The miss chain into the stage register has the least margin of these estimates.
In top route 7 it set the worst setup after placement (-2.7 ps) and at the
start of the global route stage's repair (-122.7 ps, repaired to +0.03 ps), and
the global route of that stage's final netlist read -31.1 ps on it. The
return's status chain ran longer than its budget, since its registers stood
away from the spine (``status[1]`` in the strip under column 0). On top route
7's extracted wires ``u_return_reduce/valid`` was the worst setup endpoint
(-111.4 ps), which the timing ECO brought to +15.4 ps before its reroute. These
slacks are at SS and rest on the typical-only SRAM views, so they are
estimates.

The fill's two stages run through the north margin and are costed in the
`north fill floorplan <floorplan_north.html>`__ notes, section "Fill timing".
Its first stage, from the east lane's port flop up over both bank rows and
along the north margin to column 0's fill register, is the longest wire of any
stage, and needs repeaters but no register.

The parity check into ``fetch_rsp_status`` has the most logic of any stage,
because its error OR gathers all eight words into the status flop. That flop
is placed near the middle of the south strip, about 200 um from its pin at the
west end, which its output budget of 424 ps allows. The port budgets of the
partition are in the `port budgets <budgets.html>`__.

Bank critical path
~~~~~~~~~~~~~~~~~~

The tag compare into the data-macro address sets the clock of the bank. The
macros have a typical view only, so their clock-to-output of 218 ps is taken
with a 10% derate at SS.

.. list-table:: Tag compare to data-macro address at SS (estimates)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 937
   * - setup uncertainty
     - -28
   * - data-macro setup
     - -50
   * - tag-macro clock to output, 218 ps plus 10%
     - -240
   * - left for logic and wire
     - 619
   * - tag outputs to the comparators (about 20 um)
     - 20
   * - 42-bit compare in four ways (XNOR, three AND levels with valid and
       ASID or global)
     - 230
   * - way encode and address select
     - 105
   * - fan-out to eight data macros over about 90 um (two buffer stages)
     - 100
   * - 5% on-chip variation on the logic
     - 23
   * - margin
     - 141

The margin must also cover the clock skew between tag and data macros once the
tree is built. If it falls short, the compare is the first candidate for SLVT
cells. The data macros' enables do not depend on the hit and stay off this
path.

Throughput
~~~~~~~~~~

A bank can start a lookup in each cycle, and a response leaves in each cycle.
Sustained hits deliver 32 B x 1.067 GHz = 34.1 GB/s, against the
specification's 34 GB/s. A fill, sweep or injection in a bank costs retries
only to lookups of that bank.

Floorplan
---------

The die is a rectangle of 416.34 by 277.56 um (1.5 to 1, set from the bank
outline in the top floorplan notes) with all signal pins on its south edge.
The banks stand in four columns and two rows. This is the north fill
floorplan, named for the fill registers in the north margin.

- The south strip (44 rows, 11.88 um) holds the port flops of all lanes and,
  at the west end, the narrow ports, the miss grant and port registers, the
  snoop queue and completion table, the decoder, the sweep control and the
  columns' reset registers. Each column's request registers and column
  buffers stand at its foot, under the banks' narrow pins. The request and
  snoop broadcasts run across its width and climb once per column on M7 over
  the near bank to the spine, and the banks' probe answers come down the same
  way.
- The near row holds four banks mirrored about the x axis (MX), with their
  interface edge facing north.
- The spine (44 rows, 11.88 um) lies between the rows. It holds the drop of
  each column's request and snoop into its two banks, the lane reduction of
  the return, the miss registers and round-robin choice of each column in
  front of its banks' narrow pins, and the banks' narrow outputs. The reduced
  return comes down to the lane flops on M7 over the near bank.
- The far row holds four banks (R0), with their interface edge facing south.
- The north margin (42 rows, 11.34 um) takes the depth that the aspect ratio
  leaves, and holds each column's fill registers above its far bank. Each fill
  bit climbs once, above its pin, on M7 over both rows, through a repeater in
  the spine and one in the north margin, and runs along the north margin to
  the four columns' registers. Each column's registers drop on M7 over the
  far bank to the fill pins of its two banks at the spine.
- Vertical channels of 8.1 um between the columns carry clock and power. The
  stage register of the miss request stands with column 0's miss registers at
  the west end of the spine, and the east margin is 1.3 um.

The top routes on M2 to M7 in the strip, the spine, the north margin and the
channels and on M7 alone over the banks. The bank clock pins are on the
interface edges, and all eight therefore lie on the spine. Inside a bank the
eight data macros stand in a row along the far edge, in lane order from west to
east, in pairs that face each other across their pin channels (the macro pins
are on one side, on M4). The tag macros stand in a row across the middle, with
the compare logic between them and the data macros. The fill buffer and the
return register lie along the interface edge, with the return and fill pins in
byte-lane order and the narrow ports at the west end. The placement scripts and
their figures are in the `bank floorplan <floorplan.html>`__ and the `top
floorplan <floorplan_top.html>`__.

Area
~~~~

The bank area follows from its macros and an estimated cell area at the start
utilization of 54% (cells and macros over the core).

.. list-table:: Bank area
   :header-rows: 1
   :widths: 64 36

   * - item
     - um\ :sup:`2`
   * - macros (above)
     - 3,545
   * - about 2,900 scan flip-flops at 0.36 um\ :sup:`2` (fill buffer 1,200,
       valid bits and pointers 768, pseudo-LRU 192, registers about 750)
     - 1,060 (estimate)
   * - about 17,100 other cells at 0.09 um\ :sup:`2`
     - 1,540 (estimate)
   * - cells and macros
     - 6,145
   * - area at 54%
     - 11,380

The die holds four columns of banks with three 6 um channels between them, and
two rows with the 12 um south strip and spine. For a bank of width w and height
h, the 1.5 to 1 outline asks for 4w + 18 = 1.5 (2h + 24), and the area asks for
wh = 11,380 um\ :sup:`2`. This gives a bank of about 95 by 120 um and a die of
about 397 by 264 um, which the core insets and edge margins bring to about 400
by 267 um. The row of eight data macros (71.4 um) then leaves about 23 um of
the bank width for their four pin channels and halos. The bank floorplan fixes
the outline from the synthesized area, and the top floorplan adds the insets
and margins. The top's 13,000 cells (about 1,700 um\ :sup:`2`, estimate) fill
about 18% of the two strips, which leaves room for repeaters.

The bank's interface edge carries 753 pins (415 in, 338 out). Along a 95 um
edge there are about 1,980 positions at the M5 pitch of 0.048 um, of which the
pins use 38%.

Routing across the strips
~~~~~~~~~~~~~~~~~~~~~~~~~

Wires that cross a cut between columns run on the horizontal layers M2, M4 and
M6. Pitches are those of the kit's technology LEF, and the M2 track that lies
on each row's follow-pin rail is not counted. The strips' rails are tied to the
M7 straps by via stacks, and M4 and M6 carry no power there. As built, the
top's grid also has M5 and M6 straps outside the banks (`top floorplan
<floorplan_top.html>`__, section "Power grid"), which take about 15% of M6 in
the spine.

.. list-table:: Horizontal tracks in 12 um
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks
   * - M2
     - 0.036, seven tracks in each 0.27 um row, six free
     - 266
   * - M4
     - 0.048
     - 250
   * - M6
     - 0.064
     - 187
   * - total
     -
     - 703
   * - usable, after the usual 25% reduction for global routing
     -
     - 527

.. list-table:: Wires at the busiest cut
   :header-rows: 1
   :widths: 16 62 10 12

   * - band
     - groups
     - wires
     - use
   * - south strip
     - request 51, probe 45, parity repair 11, configuration and reset 3,
       done and status of the six banks beyond the cut 18
     - 128
     - 24%
   * - spine
     - return 270, miss chain 51 (payload 48 and bank 3, selected by the
       choice registers, ORed like the return and registered beside
       column 0), held flags of all eight banks 8 (every column makes the
       round-robin choice), grant 1
     - 330
     - 63%
   * - north margin
     - fill 298
     - 298
     - 60%

The north margin is 11.34 um deep, which gives 665 tracks (252 on M2, 236 on
M4 and 177 on M6) and 499 usable, against which its use is counted. The spine
is the tightest band. Congestion is judged at the first global route of the
top.

The fill once ran along the south strip to the column registers at the foot
of each column. The strip's busiest cut then carried 408 wires (77%), and its
port flops also use M2 for pin access. At 44 rows its global route did not
converge in 30 extra rounds (top placement 4), where 510 to 534 nets crossed
each cut from x = 129 to 193 um, about 390 of them the fill. That floorplan
took 63 rows (17.01 um) for the strip, over the channel limit, and the north
floorplan moved the fill to the north margin instead.

On the placed strip floorplan (top placement 3) 505 to 522 nets crossed the
spine where the return passes each column's narrow bank pins, more than the
330 estimated here, and the first global route cleared only with the layer
reductions lowered to 0.10 on M4 and M6 and 0.15 on the other layers. At the
end of the flow's global route stage of the north floorplan (top placement 5,
fifth attempt) the busiest cuts carried 374 nets in the strip, 520 in the
spine and 402 in the north margin, against 740, 741 and 706 tracks as the
congestion report counts them, with no overflow. Those counts take in the
bands' own local nets as well as the groups above.

Over a near bank M7 carries the request and snoop climbs of its column, the
reduced return on its way down and the fill's climb at the lanes above it.
Over a far bank it carries the fill's climb and the drop of its column's 296
fill nets. In the same route 108 to 198 nets crossed the middle of a near bank
and 253 to 333 that of a far bank, against 1,493 M7 tracks over a bank width.

Clocking and reset
------------------

There is one clock, ``clk``. It runs at 1.067 GHz (937 ps) in functional mode,
locked to the cluster fabric at one eighth of the LPDDR5X-8533 data rate, and
at 100 MHz in scan shift. The clock enters at the west end of the south edge,
runs up the west margin and along the spine, and is balanced from there to one
tap per column beside the column's two bank clock pins. Each tap drives those
pins and three roots, one for the column's registers in the spine and its
channel, one for its registers in the strip and one, reached up the channel
west of the column, for its fill registers in the north margin. The roots are
delayed so that the top's registers see the clock when the banks' registers
do, the bank's mean register latency after its clock pin (287 ps at SS from
bank route 3) later than the bank pins. A path between the top and a bank then
shares the clock up to its column's tap, and OCV acts only on the latency
after it. The top floorplan notes give the structure and its figures. Clock
gates are instantiated through a wrapper around ``ICGx1_ASAP7_75t_R``, with
the test enable on ``scan_en``. The fill-buffer data and the beat registers
are gated by their load enables.

Reset is asserted asynchronously at ``rst_n``, synchronised at the west end by
a two-stage synchroniser behind a wrapper, and distributed as a registered
synchronous reset through one register for each column's two banks and one
register for the top's logic. Each bank takes it at its ``rst_n`` port as a
synchronous reset. The top's register stands in the spine at the middle of
the die, which keeps its reach to the fill registers of every column in the
north margin within about 350 um (324 um in top route 7, whose longest reach
from that register was 438 um, to column 3's request registers in the strip).
The ready and the credits are released from a register behind the last bank's
release, within the interface's 8 cycles. The only path without a register at
both ends is ``rst_n`` into the synchroniser, which is bounded by a maximum
delay of one period.

The clock domain has one reset, and it covers L2's ends of the miss, fill and
snoop channels. What the reset clears and what L2 must do with it are given in
the interface specification (section "Reset").

Power grid
----------

Inside a bank the grid is M1 and M2 follow-pin rails, M5 straps that also cross
the macros' M4 supply pins, and M6 straps, which are the bank's supply pins.
The top adds M7 straps where they cross those pins, and M8 and M9 straps fed
from bump points on M9. The specification's static IR drop of 3% on each rail
is split as 1% inside the bank and 2% at the top, because the two drops add.

Macros are taken at 1.2 mW for each data macro and 0.4 mW for each tag macro,
12.8 mW a bank and 102.4 mW for the cache. Until the workload gives the
activity, we take the logic of a bank at the same power as its macros
(estimate). At the typical corner (0.7 V) this gives:

.. list-table:: Static drop budget (estimates)
   :header-rows: 1

   * - level
     - budget
     - current on each rail
     - grid resistance allowed
   * - bank, M6 pins to any load
     - 1%, 7 mV
     - 37 mA
     - 0.19 ohm
   * - top, M9 bumps to the bank pins
     - 2%, 14 mV
     - 300 mA (eight banks and the top's logic)
     - 0.046 ohm

Scan
----

Scan uses 16 top-level chains (``scan_in[15:0]``, ``scan_out[15:0]``), shifted
at 100 MHz with ``scan_en`` high. Each chain passes through one chain of each
bank, visiting the near row from west to east and the far row from east to
west, then through the top's flops in the spine, the north margin and the
strip, and ends at the west end where its pins are.

A bank has 16 chains, one for each of its ``scan_in`` and ``scan_out`` ports. A
lock-up latch, transparent while the clock is low (``DLLx1_ASAP7_75t_R``), sits
at each bank's scan output, because the bank and top flops on either side of a
boundary see different clock insertion delays. As built, the top's flops are
stitched after the last bank's lock-up latch, so that the banks' scan inputs
keep the connections of the RTL.

A bank chain holds about 180 flops and a top segment about 120. A chain is then
about 1,600 flops long, and one load takes about 16 us (estimate).

Modes and corners
-----------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clock period
     - ``scan_en``
     - checked for
   * - ``func``
     - 937 ps
     - 0
     - setup and hold, port budgets
   * - ``shift``
     - 10 ns
     - 1
     - setup and hold of the chains

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - conditions
     - use
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - FF
     - 0.77 V, 0 C
     - hold
   * - TT
     - 0.7 V, 25 C
     - power and static IR drop

The clock uncertainty is 28 ps for setup and 8 ps for hold. The port delays are
the specification's. They are 330 ps on the fetch request inputs and 375 ps on
the fetch response and ``fetch_req_ready``, where the fetch unit abuts, and 470
ps on the fill, snoop, miss and acknowledge ports, since L2 lies across the
core. The macros have typical views only, and figures that rest on their timing
or power are estimates. Hold at their inputs is 50 ps at all corners. With the
scan hold repair this adds about 1,600 cells a bank after synthesis (estimate).

Cells are LVT and RVT, with SLVT only where timing needs it, at most 32% of
cells.

Sign-off
--------

Sign-off is ``signoff run`` on ``signoff/tic_bank.toml`` and
``signoff/tic_icache.toml``. The bank is signed off first, tested where it
stands in the top's bench, and its first instance gives its power. The
project's scripts cover flat timing across both levels with extracted
parasitics, the scan shift simulation, the four-state reset simulation, the
SLVT share, utilization, channel widths, clock skew and insertion delay. The
testbench and the models are described in the `verification plan
<verification.html>`__.

ECO readiness
-------------

After first sign-off one rule changes. A snoop that matches a buffered fill
will give all matching entries the drop mark and acknowledge at once, instead
of waiting. The fill-buffer match and the snoop wait are kept in one small
module of the bank so that the change stays local, well under 3% of the bank's
instances, with outline, pins and macro placement fixed.
