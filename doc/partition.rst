Bank partition
==============

``tic_bank`` is the hardened partition, placed eight times. It holds 32 sets of
four ways (8 KB), the reverse array and ``FILL_ENTRIES`` fill-buffer entries.
The top drives each bank from registers and registers everything that it
returns, so that every path across the partition edge starts or ends at a
register on one side. The same constraint set is used for all eight
placements.

Ports
-----

Inputs are captured by the bank's input registers at the edge given; outputs
come from the bank's output registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, pin on the interface edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - one input for each of the bank's 16 chains
   * - ``scan_out``
     - out
     - 16
     - chain outputs; tied low in the RTL, driven once the chains are stitched
   * - ``cfg_tag_check``
     - in
     - 1
     - configuration bit 0, static between configuration writes
   * - ``cfg_data_check``
     - in
     - 1
     - configuration bit 1 (the bank uses it for injection)
   * - ``req_valid``
     - in
     - 1
     - lookup for this bank (edge 2)
   * - ``req_tag``
     - in
     - 25
     - virtual address 38:14
   * - ``req_set``
     - in
     - 5
     - virtual address 13:9
   * - ``req_half``
     - in
     - 1
     - virtual address 5
   * - ``req_asid``
     - in
     - 16
     - ASID
   * - ``ret_valid``
     - out
     - 1
     - the bank answers a lookup (edge 5)
   * - ``ret_status``
     - out
     - 3
     - status as on ``fetch_rsp_status``; hardware error here covers the
       virtual tag only, data parity is checked at the top
   * - ``ret_way``
     - out
     - 2
     - way that hit
   * - ``ret_data``
     - out
     - 256
     - the 32-byte block; word ``d`` from data macro ``d``
   * - ``ret_parity``
     - out
     - 8
     - stored parity of word ``d`` on bit ``d``
   * - ``perr_valid``
     - in
     - 1
     - invalidate a line whose data parity failed at the top
   * - ``perr_set``
     - in
     - 5
     - its set
   * - ``perr_way``
     - in
     - 2
     - its way
   * - ``miss_valid``
     - out
     - 1
     - miss request of this bank, held until taken
   * - ``miss_ready``
     - in
     - 1
     - from the top's request register beside the bank (high while it is
       empty); taken in a cycle where both are high
   * - ``miss_addr``
     - out
     - 30
     - virtual address 38:9
   * - ``miss_asid``
     - out
     - 16
     - ASID
   * - ``miss_entry``
     - out
     - 2
     - fill-buffer entry
   * - ``fill_valid``
     - in
     - 1
     - fill beat for this bank (edge 2)
   * - ``fill_entry``
     - in
     - 2
     - fill-buffer entry, ``fill_id[1:0]``
   * - ``fill_beat``
     - in
     - 1
     - half line
   * - ``fill_paddr``
     - in
     - 32
     - physical address 43:12
   * - ``fill_global``
     - in
     - 1
     - global page
   * - ``fill_error``
     - in
     - 2
     - as on the pins
   * - ``fill_data``
     - in
     - 256
     - beat data
   * - ``probe_valid``
     - in
     - 1
     - snoop packet for this bank (edge 2)
   * - ``probe_op``
     - in
     - 3
     - 0 invalidate, 1 sweep, 2 invalidate all, 4 inject; 3 and 5 to 7 are
       never sent
   * - ``probe_tag``
     - in
     - 30
     - physical address 43:14; the ASID on bits 15:0 for a sweep
   * - ``probe_set``
     - in
     - 5
     - physical address 13:9
   * - ``probe_half``
     - in
     - 1
     - physical address 5 (inject)
   * - ``probe_array``
     - in
     - 2
     - physical address 1:0 (inject: 0 virtual tag, 1 data, 2 reverse tag;
       3 is answered failed at the top and never sent)
   * - ``probe_done``
     - out
     - 1
     - one pulse when the probe has finished
   * - ``probe_status``
     - out
     - 2
     - as on ``snoop_ack_status``, with ``probe_done``

Rules at the partition edge
---------------------------

- Return outputs (``ret_*``) are 0 in every cycle in which ``ret_valid`` is
  low, so the top can OR the eight return buses.
- The top sends at most one probe to a bank until that bank's
  ``probe_done``. A sweep or invalidate-all goes to all eight banks at once
  and completes when all eight have answered.
- An invalidate probe waits in the bank while a buffered or in-progress fill
  of its physical line exists; the bank's other work goes on meanwhile.
- A fill beat and a probe that reach the bank in the same cycle are taken in
  that order: the beat counts as earlier.
- The top never holds a fill beat: ``fill_valid`` is accepted in every cycle.
- The bank registers ``cfg_tag_check`` and ``cfg_data_check`` at its edge, so
  it applies a configuration write one cycle after its inputs change. For a
  write accepted at the pins at edge 0, the top changes the inputs at edge 1
  and acknowledges at edge 2, and the bank applies the write at edge 2. A
  probe sent after the write compares at edge 5 at the earliest, and a lookup
  accepted after the acknowledge at edge 7, so neither can see the extra
  cycle. Only a lookup accepted two cycles before the write compares with the
  old value where the top alone would give it the new one, and the order of a
  lookup and a later configuration write is free.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - lookup
     - invalidate probe
   * - 2
     - lookup register
     - probe register; the buffered fills of its line are taken as its wait
       set, a beat in the same cycle included
   * - 3
     - virtual-tag macros read, valid bits of the set registered
     - reverse-tag macros read unless a fill holds them; a probe with a wait
       set reads them again once the set is empty and no fill holds them
   * - 4
     - tag compare into the data-macro address, data macros read
     - compare, ``probe_done`` register
   * - 5
     - return register; ways with failing tag parity cleared
     - matching entry and its virtual line cleared

A fill takes three cycles once both beats are in and the probe sequencer is
idle or waiting:

.. list-table::
   :header-rows: 1

   * - cycle
     - fill write
   * - 1
     - marks checked (a drop mark, or a sweep mark without ``fill_global``,
       releases the entry unwritten); reverse set read; virtual victim chosen
   * - 2
     - virtual tag and data half 0 written; virtual victim cleared with its
       reverse entry; reverse victim chosen and registered
   * - 3
     - reverse victim cleared with its virtual line (every matching or failing
       way); reverse tag and data half 1 written; marks checked again; valid
       bits, pointers and pseudo-LRU set; entry released

The edge that starts the write copies the entry's line address, tag entry and
physical address into the fill sequencer. Each beat is stored with the parity
of its 32 bytes, which gives the parity bit of each word, so the writes come
from registers. Every matching or failing reverse way is cleared, and the new
entry takes the first of them, or else an invalid way, or else the pseudo-LRU
way. The entry that the virtual victim frees at the end of cycle 2 counts as
invalid. One that a tag-check, parity or sweep clear frees on the same edge
does not, so the pseudo-LRU way can then be taken although a way has just
become free.

Lookups whose tag read falls in any of the three cycles answer retry. A sweep
reads set ``s`` at edge ``3 + s`` and compares it one edge later, so its done
leaves at edge 35, or 36 when a fill's write cycle is in the way.

Replacement
-----------

Both arrays take a free way lowest first. Otherwise the victim follows a
3-bit tree per set: the root bit points at the older of the way pairs {0, 1}
and {2, 3}, and each pair bit at the older way of its pair. A touch points the
bits away from the touched way. Virtual sets are touched by hits and fills,
never by misses or probes; reverse sets by fills only.

