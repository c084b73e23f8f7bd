Integration notes
=================

``tic_icache`` is delivered as one hard block for each core. Its die is
416.34 by 277.56 um, 1.5 times as wide as it is deep, and holds eight
placements of the hardened bank ``tic_bank`` in four columns and two rows.
All 771 signal pins lie on the south edge, where the block abuts the fetch
unit. The top routes its signals on M2 to M7 and the banks on M1 to M6. M8
and M9 carry the top's power grid and are fed from bumps on M9, so the chip
must not route across the block on any layer.

The block has one clock, ``clk``, and one reset, ``rst_n``, and no crossing
inside. Every port is sampled or driven on the rising edge of ``clk``. The
behaviour at the ports is specified in the `interface specification
<interface.html>`__.

Floorplan and banks
-------------------

The outline and the bank sites are derived from the bank's LEF outline
(95.58 by 120.15 um) by ``scripts/top_floorplan.py``, as described in the
`top floorplan <floorplan_top.html>`__, section "Outline". The release
floorplan is the north fill floorplan, which the flow builds by default
(``ICACHE_FLOORPLAN = north``). Between the die edge and the near row lies
the south strip, 44 rows (11.88 um) deep, which holds the port registers, the
west-end units and each column's request registers. The spine (44 rows,
11.88 um) between the rows holds the return and the miss collection. Above
the far row the north margin (42 rows, 11.34 um) holds the fill's column
registers, so the fill broadcast runs along the north margin and leaves the
strip to the rest. The channels between the columns are 8.1 um wide.

Every band between or beside the banks is therefore within the
specification's 12 um channel limit, and ``make check-channels`` passes on
the floorplan database of top placement 5 (14 gaps, the widest 11.88 um). Each
fill bit climbs from its port flop in the strip over both bank rows on M7, and
each column's registers drop over the far bank to the fill pins of its two
banks, as the `north fill floorplan <floorplan_north.html>`__ notes describe.
The north floorplan is routed (top routes 9 and 10), and ``make check-channels``
passes on it.

The earlier strip floorplan ran the fill broadcast along the strip to the
column registers at the foot of each column. At 44 rows its global route did
not converge (run record Top placement 4), so its strip took 63 rows
(17.01 um), over the channel limit. Top routes 3 to 6 were built on it, and
``ICACHE_FLOORPLAN = strip`` still builds it.

``flow/tic_icache/floorplan.tcl`` finds the eight instances of ``tic_bank``
by master name and places bank ``b`` in column ``b`` mod 4 and row ``b``
div 4. The near row is mirrored about the x axis (MX), so that its interface
edge faces north, and the far row stands upright (R0) with its interface edge
facing south. Every bank pin, the clock pins included, therefore lies on an
edge of the spine. Bank origins are on a 0.432 um grid, so that a mirrored
bank's M5 pins stay on the top's M5 tracks.

.. list-table:: Bank placements (lower-left corner of each bank, north floorplan)
   :header-rows: 1

   * - bank
     - instance
     - column
     - row
     - orientation
     - x (um)
     - y (um)
   * - 0
     - ``g_bank[0].u_bank``
     - 0
     - near
     - MX
     - 7.344
     - 12.960
   * - 1
     - ``g_bank[1].u_bank``
     - 1
     - near
     - MX
     - 111.024
     - 12.960
   * - 2
     - ``g_bank[2].u_bank``
     - 2
     - near
     - MX
     - 214.704
     - 12.960
   * - 3
     - ``g_bank[3].u_bank``
     - 3
     - near
     - MX
     - 318.384
     - 12.960
   * - 4
     - ``g_bank[4].u_bank``
     - 0
     - far
     - R0
     - 7.344
     - 144.990
   * - 5
     - ``g_bank[5].u_bank``
     - 1
     - far
     - R0
     - 111.024
     - 144.990
   * - 6
     - ``g_bank[6].u_bank``
     - 2
     - far
     - R0
     - 214.704
     - 144.990
   * - 7
     - ``g_bank[7].u_bank``
     - 3
     - far
     - R0
     - 318.384
     - 144.990

A bank is chosen by address bits 8:6, so bank ``b`` holds the lines whose
bits 8:6 equal ``b``. Inside each bank the eight data macros stand along the
edge away from the spine and the tag macros in a row across the middle, as
the `bank floorplan <floorplan.html>`__ describes.

Pin order
---------

The pin order is the fetch unit's and is frozen. The full list, one pin a
line from west to east, is ``flow/tic_icache/pin_order.txt``. It is generated
by ``scripts/top_pin_order.py`` (``make -C flow top-pin-order``) from the
port table of the interface specification and the port list of the RTL, and
it is committed with its generator. The script stops if the two disagree on
a port or if a port falls outside the frozen order. In summary, 259 narrow
pins come first, from west to east in the groups below, followed by the 512
pins of the 32 byte lanes.

.. list-table::
   :header-rows: 1

   * - group
     - ports, in this order
     - pins
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
   * - fetch request
     - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_addr``,
       ``fetch_req_asid``
     - 57
   * - fetch response, narrow
     - ``fetch_rsp_valid``, ``fetch_rsp_status``
     - 4
   * - miss request
     - ``miss_req_valid``, ``miss_req_ready``, ``miss_req_addr``,
       ``miss_req_asid``, ``miss_req_id``
     - 56
   * - fill, narrow
     - ``fill_valid``, ``fill_id``, ``fill_beat``, ``fill_paddr``,
       ``fill_global``, ``fill_error``, ``fill_credit``
     - 55
   * - snoop
     - ``snoop_valid``, ``snoop_op``, ``snoop_addr``, ``snoop_credit``
     - 49
   * - snoop acknowledge
     - ``snoop_ack_valid``, ``snoop_ack_status``
     - 3
   * - byte lanes 0 to 31
     - for each lane ``L``, the bit pairs ``fetch_rsp_data[b]``,
       ``fill_data[b]`` for ``b`` from ``8L`` to ``8L+7``
     - 512

Within a group the ports keep the order of the interface port table, and the
bits of a bus run in ascending order, so that each fetch return bit stands
next to the fill bit of the same position.

``scripts/top_pins.py`` spreads the pins evenly over the south edge on M5, on
every eleventh track (0.528 um). Each pin is 0.024 by 0.288 um. For the
present outline its rule puts ``clk`` at x = 4.908 um and the last lane pin
(``fill_data[255]``) at x = 411.468 um. The narrow groups end at
x = 141.132 um, and each byte lane takes 8.448 um east of that. The placed
positions are in the LEF.

Port timing
-----------

The port budgets below are the specification's, and the sign-off holds the
constraints in ``constraints/`` to them. Each delay is the outside's share of
the cycle. It counts from the mean clock arrival at the block's registers,
not from the edge at the ``clk`` pin, so the chip must balance its clock to
that mean (see `Clock`_). The ``-min`` delays are 0 at every port, and the
block covers its own hold with the 8 ps hold uncertainty.

.. list-table:: Top-level budgets, functional mode, 937 ps
   :header-rows: 1
   :widths: 40 10 14 18 18

   * - ports
     - dir
     - budget (ps)
     - driver
     - load
   * - ``fetch_req_valid``, ``fetch_req_addr``, ``fetch_req_asid``
     - in
     - 330
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``fetch_req_ready``, ``fetch_rsp_valid``, ``fetch_rsp_status``,
       ``fetch_rsp_data``
     - out
     - 375
     -
     - 3 fF
   * - ``miss_req_ready``, ``fill_valid``, ``fill_id``, ``fill_beat``,
       ``fill_paddr``, ``fill_global``, ``fill_error``, ``fill_data``,
       ``snoop_valid``, ``snoop_op``, ``snoop_addr``
     - in
     - 470
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``miss_req_valid``, ``miss_req_addr``, ``miss_req_asid``,
       ``miss_req_id``, ``fill_credit``, ``snoop_credit``,
       ``snoop_ack_valid``, ``snoop_ack_status``
     - out
     - 470
     -
     - 6 fF
   * - ``scan_en``, ``scan_in``
     - in
     - 100
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``scan_out``
     - out
     - 100
     -
     - 6 fF
   * - ``rst_n``
     - in
     - at most 937 to the synchroniser, no hold check
     - ``BUFx2_ASAP7_75t_R``
     -

In shift mode (10 ns) the scan ports have 2,000 ps each way and the functional
ports keep their functional budgets. The scan figures in both modes are the
project's own, because the specification gives none. Every output comes from
a register, and ``scan_out`` from the last scan flop of its chain.

The plain SDC of each mode in the hand-off resolves the mean for this layout.
It names the register clock pin nearest the mean at SS as the
``-reference_pin`` of every port delay, so a chip-level timer that reads the
block's netlist and SPEF counts the budgets from the same point. The sign-off
picks that register at each corner on its own, so the plain SDC reproduces
the sign-off's constraints exactly at SS. The bank's SS register stands
4.2 ps after the register mean at FF, so at FF the bank's plain SDC gives the
sign-off's hold slack (+5.6 ps) and 5.4 ps less setup slack (estimates).

Bank budgets
~~~~~~~~~~~~

The chip sees the banks only through the top, but their budgets come with
the bank's views. Every path across the bank edge starts and ends at a
register, and the period is split between the top and the bank. One
constraint set (``constraints/tic_bank.sdc``) serves all eight placements, so
each share is set by the placement in which the top's wire is longest. The
derivation is in the `bank port budgets <budgets.html>`__, section "Split".

.. list-table:: Bank port budgets (top's share as input or output delay)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - ports
     - share
     - func, top (ps)
     - func, bank (ps)
     - shift, top (ps)
     - shift, bank (ps)
   * - ``rst_n``, ``req_*``, ``fill_*``, ``scan_in``, ``scan_out``
       (top register beside the column, at its foot or for the fill in the
       north margin above it)
     - 45%
     - 421.65
     - 487.35
     - 4,500
     - 5,472
   * - ``cfg_*``, ``probe_*``, ``perr_*``, ``miss_*``, ``ret_*``
       (broadcasts and collections along the strip and the spine)
     - 60%
     - 562.2
     - 346.8
     - 6,000
     - 3,972

The bank's share is the period less the top's share and the 28 ps setup
uncertainty. As at the top, ``-min`` is 0, every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 6 fF. ``scan_en`` has no
budget, since it changes only between modes.

Clock
-----

``clk`` is the first pin of the south edge. It runs at 937 ps (1.067 GHz,
locked to the cluster fabric at one eighth of the LPDDR5X-8533 data rate) in
functional mode and at 10 ns (100 MHz) in scan shift. The constraints take
28 ps of setup and 8 ps of hold uncertainty and 5% derates on cells and
wires. There is no divided clock.

Inside the top, a trunk of buffers runs from the pin up the west margin and
along the spine to a balanced tree with one tap a column, which drives the
clock pins of the column's two banks. Below each tap, one root serves the
column's registers in the spine and its channel, one those in the strip, and
one, reached up the channel west of the column, its fill registers in the
north margin (``clock_north_c``). Each root is delayed until its registers see
the clock when the banks' registers do, which is the bank's mean register
latency after its clock pin. A path between the top and a bank then shares the
clock up to its column's tap. The structure is described in the top floorplan
notes, section "Clock tree".

The chip's tree must treat the block's ``clk`` pin as a sink whose insertion
delay is the mean arrival at the top's registers. The hand-off writes that
figure for each corner (``tic_icache_SS.latency`` and the others).

The top's figures below come from top route 10, the routed north top as the
committed flow finishes it (98dc28f): its whole sign-off run (SIGNOFF PASS,
recorded in ``runs/signoff.csv``), ``make check-clock-tree-top`` and ``make
flat-timing`` on that run's outputs, and the port groups' slacks from the
flow's final report (``make -C flow top-final-report``: one corner a
session on the final database, its extraction and the ``func``
constraints). Every figure rests on the typical-only SRAM views and is an
estimate.

.. list-table:: Top clock, static drop and budgets
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - FF
     - source
   * - ``clk`` pin to the mean arrival at the top's registers (insertion
       delay)
     - 706.1 ps (port registers; 715.9 ps over all the top's registers)
     - 450.3 ps (453.0 ps)
     - top sign-off run, ``make check-clock-tree``
   * - skew at the top's port registers, and the largest distance of one
       from their mean (limit 47 ps)
     - 57.2 ps; 40.9 ps
     - 36.7 ps; 24.5 ps
     - ``make check-clock-tree``
   * - common-path credit at each column's tap, and the latency after it at
       the banks' and the top's registers
     - taps 434.6 to 451.9 ps, credit 51.1 to 53.0 ps; then 290.7 to 293.8 ps to the banks' registers and 242.8 to 278.8 ps to the top's port registers
     - taps 278.3 to 290.9 ps, credit 32.7 to 33.9 ps; then 179.9 to 182.7 ps and 150.5 to 178.7 ps
     - ``make check-clock-tree``
   * - banks' register mean against the top's register mean
     - banks 743.6 ps, top 709.7 ps: the banks 33.9 ps later
     - banks 468.5 ps, top 449.3 ps: 19.2 ps later
     - ``make flat-timing``
   * - static drop from the bumps to the bank pins, ``VDD`` and ``VSS``
       (limit 2%, at TT)
     - 1.13% (7.94 mV) on the worse rail, at 149.4 mW
     -
     - top sign-off run, ``ir``
   * - setup slack of the fetch request inputs (330 ps) and fetch response
       outputs (375 ps)
     - fetch inputs +217.1 ps, fetch outputs +219.6 ps
     -
     - final report, SS
   * - setup slack of the L2 inputs and outputs (470 ps)
     - L2 inputs +59.2 ps, L2 outputs +153.6 ps; flat, where the budgets count from a bank register 33.9 ps later, every path meets setup (worst +1.1 ps, inside the top)
     -
     - final report, SS; ``make flat-timing``
   * - hold slack at the ports
     - fetch inputs +94.2 ps, fetch outputs +75.6 ps, L2 inputs +79.7 ps, L2 outputs +113.2 ps
     - fetch inputs +23.4 ps, fetch outputs +28.7 ps, L2 inputs +18.6 ps, L2 outputs +53.0 ps; +5.6 ps over all paths
     - final report at SS and FF; top sign-off run, ``slack``
   * - setup and hold slack across the bank edge, flat
     - setup +16.2 ps, hold +83.8 ps (func)
     - hold +5.6 ps over all paths
     - ``make flat-timing``

The bank's figures come from its sign-off run at a16afac (bank_route_3),
which rebuilt the database of bank route 2 from a clean build folder. Setup,
hold and drop rest on the typical-only SRAM views and are estimates.

.. list-table:: Bank clock, timing and drop
   :header-rows: 1
   :widths: 46 14 14 26

   * - figure
     - SS
     - FF
     - source
   * - mean register arrival after the ``clk`` pin, as the hand-off's views
       are written (ideal edge at the pin, extracted wires)
     - 286.7 ps
     - 175.8 ps
     - ``tic_bank_SS.latency`` and ``tic_bank_FF.latency`` of the hand-off
       at 579b76c (bank_route_3 database)
   * - the same, in the views that top routes 3 to 5 were built with (no wires)
     - 227.3 ps
     - 133.9 ps
     - run record Bank route 2, "Rebuilt from a clean build folder"
       (bank_route_3)
   * - clock latency at sign-off (``clk`` driven by ``BUFx2_ASAP7_75t_R``)
     - 348 ps
     - 197 ps
     - run record Bank route 2 (SS), run record Top route 2, "Flat timing"
       (FF)
   * - clock skew, and skew at the port registers, at sign-off
     - 61 ps, 39 ps
     -
     - run record Bank route 2, README (bank_route_3)
   * - worst setup slack, ``func``
     - +2.4 ps
     -
     - ``runs/signoff.csv`` (bank_route_3)
   * - worst hold slack, ``func``
     - +28.8 ps
     - +5.6 ps
     - ``runs/signoff.csv`` (FF), hand-off check (SS)
   * - static drop inside a bank (limit 1%, TT)
     - 0.79%, 5.5 mV
     -
     - run record Bank route 2, README (bank_route_3)

The hand-off's latency and the sign-off's differ in the edge at the pin. The
bank's sign-off drives ``clk`` through ``BUFx2_ASAP7_75t_R``, as its
constraints do for every input, and the views are written without a driving
cell. In the top each bank pin is driven directly by its column's tap.

The views that top routes 3 to 5 (strip floorplan) were built with were timed
without the bank's wires, since ``extract_parasitics`` leaves the timer
without parasitics and the view script did not read them back. Their clock
arrives 59.4 ps early at SS and 41.9 ps early at FF, and their port arcs are
optimistic by tens of picoseconds (see `Checks of the hand-off`_). The top's
roots are balanced to the early figure (run record Top route 5: every bank's
registers within -0.6 and +1.9 ps of the top's mean at SS on that figure).
With the wires counted, the banks' registers stand about 59 ps after the top's
at SS in those builds, an estimate from the two views. The views were written
again with the wires (92910b8), and top route 6 balances its roots to them
(within -12.1 and +6.9 ps after the tree, placement parasitics). ``make
flat-timing`` on the routed top reads both levels' netlists and parasitics and
gives the true offset.

Reset
-----

``rst_n`` is active low and asserted asynchronously. It reaches only the
two-stage reset synchroniser at the west end of the strip, whose two flops
have an asynchronous reset and stay outside the scan chains. The synchronised
reset is distributed as a registered synchronous reset, through one register
at the foot of each column for its two banks and one for the top's logic,
which stands in the spine at the middle of the die.
There is one reset for the whole clock domain, and it covers L2's ends of the
miss, fill and snoop channels. The sequence is:

#. The chip drives ``rst_n`` low with ``clk`` running, and keeps it low for at
   least 4 cycles.
#. Reset takes effect at the second rising edge of ``clk`` after ``rst_n``
   falls. A transfer at the pins before that edge may still be taken and is
   discarded with everything else. From that edge ``fetch_req_ready``,
   ``fill_credit``, ``snoop_credit``, ``miss_req_valid``, ``fetch_rsp_valid``
   and ``snoop_ack_valid`` are low, and no port accepts a transfer.
#. L2 discards its outstanding misses, fills and snoops and sets both credit
   counts to 0, together with the cache. Responses and acknowledges of
   transfers accepted before reset are never sent.
#. The chip releases ``rst_n``. Its path to the synchroniser is held to one
   period and has no hold requirement.
#. Within 8 cycles of ``rst_n`` rising, ``fetch_req_ready`` rises and stays
   high, and the 4 fill credits and 4 snoop credits start to return, at most
   one pulse a cycle on each channel. Miss ids start afresh.

The fetch unit may send a request in the first cycle in which
``fetch_req_ready`` is high. What reset clears is listed in the interface
specification, section "Reset". A reset of L2 alone is not supported.

Fetch unit
----------

The fetch unit may send a request in each cycle while ``fetch_req_ready`` is
high. Each accepted request gets one response exactly 7 cycles later, in
request order, and the response has no backpressure. The fetch unit replays a
request answered miss after the fill and one answered retry at once. Access
fault and hardware error go to the core as exceptions. Address bits 4:0 are
not used, since the whole 32-byte block is returned.

L2
--

The ports, encodings and ordering rules are in the interface specification.
L2 must keep these rules:

- Answer each miss request with one fill of two beats that carries the
  miss's id, unless a reset intervenes. The beats may come in either order
  and interleaved with other fills, with the same header on both.
- Send a physical address with each fill, also when translation failed. We
  recommend ``fill_paddr[43:12]`` = 0 then.
- Send a fill beat or a snoop packet only while it holds a credit for it.
- Send beats whose data are no older than every snoop of the line that L2 sent
  before the beat, and never let a snoop pass a fill that it sent earlier.
- Send the second beat of a fill without waiting for a snoop acknowledge.
  In the frozen design an invalidate of that line waits in the cache for the
  fill, and the two would wait for each other (the `protocol models
  <models.html>`__, section "Counterexamples and bench scenarios",
  ``message_beat_held``). In the ECO design an injection of the line still
  waits for the fill, so the rule stays.

The first miss request of an idle cache raises ``miss_req_valid`` at edge 10
after the fetch is accepted, and the port sends at most one request every two
cycles.

.. list-table:: Credits
   :header-rows: 1

   * - channel
     - credits after reset
     - a credit returns
   * - fill
     - 4
     - 2 cycles after the beat is taken
   * - snoop
     - 4
     - when the packet leaves the snoop queue

The miss channel uses valid and ready and needs no credits.

Scan
----

The block has 16 scan chains, from ``scan_in[c]`` to ``scan_out[c]``.
``scan_en`` must be held at 0 in functional mode. In shift mode it is held at
1 and the clock runs at up to 100 MHz. The clock gates then pass the clock,
since their test enable is ``scan_en``. ``scan_in`` is sampled and
``scan_out`` changes on the rising edge.

Chain ``c`` runs through chain ``c`` of every bank, as the RTL connects them,
east along the near row and back west along the far row (banks 0, 1, 2, 3, 7,
6, 5, 4). A lock-up latch (``DLLx1_ASAP7_75t_R``) stands behind each bank's
``scan_out``. After the latch of bank 4, the far bank of column 0, the chain
takes every sixteenth scan flop of the spine and the channels from west to
east. It then climbs to the north margin over column 3, runs west through
every other one of its flops there and back east through the rest, drops to
the strip over column 3, takes every sixteenth flop of the strip from east to
west, and ends on ``scan_out[c]`` at the west end. Every scan flop (``SDFH``)
has only an inverted output, so a bit is inverted once for each flop that it
passes, and the patterns must allow for each chain's inversion count.

``make check-scan-top`` on the signed-off top (top route 10) traced every
chain on the final databases of both levels and shifted each through
Verilator with 0 failures over 1,797 cycles: 27,611 scan flops, each chain
with 8 lock-up latches. A bank has 3,042 scan flops, and
``scripts/bank_scan.py`` cuts them west to east into 16 strips, so bank
chains 7 and 15 hold 191 flops and the others 190.

.. list-table:: Chain lengths (make check-scan-top)
   :header-rows: 1

   * - chains
     - flops
     - lock-up latches
     - value at ``scan_out``
   * - 0, 1
     - 1,726
     - 8
     - true
   * - 2 to 6, 8
     - 1,725
     - 8
     - inverted
   * - 7
     - 1,733
     - 8
     - inverted
   * - 9 to 14
     - 1,724
     - 8
     - true
   * - 15
     - 1,732
     - 8
     - true

"True" means that a bit arrives at ``scan_out`` as it entered ``scan_in``.
One load of the longest chain takes 17.4 us at 100 MHz, the latches counted
as stages. Scan is checked for shift only, and no capture
patterns or fault coverage exist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.7 V at
TT and 0.77 V at FF. Inside a bank the grid is M1 and M2 follow-pin rails and
M5 and M6 straps at 5.4 um, and the M6 straps are the bank's supply pins. The
top's grid is ``flow/tic_icache/pdn.tcl``.

.. list-table:: Top power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - extent
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.54
     - strip, spine, channels and margins
   * - M5
     - vertical
     - 0.216
     - 10.8
     - outside the banks
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - outside the banks
   * - M7
     - vertical
     - 0.544
     - 10.8
     - whole core, joined to the banks' M6 pins
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - whole core
   * - M9
     - vertical
     - 1.6
     - 8.0
     - whole core

The chip feeds the block from bumps on M9. ``scripts/top_bumps.py`` reads the
M9 straps from the floorplan database and writes ``flow/tic_icache/bumps.toml``
(``make -C flow top-bumps``), which is committed and is the sign-off's list of
supply points. The plan is 17 by 11 bumps at a pitch of 25 um, centred on the
die from (8.17, 13.78) to (408.17, 263.78) um. VDD and VSS alternate in a
checkerboard, so each rail's bumps stand 50 um apart along a row, 94 for VDD
and 93 for VSS. Each bump has a 16 um pad, and its supply points are on the
M9 straps of its net under the pad, at the pad's centre and 6 um above and
below it (534 VDD and 522 VSS points in all).

The specification's static drop of 3% on each rail is split as 1% inside a
bank and 2% from the bumps to the bank pins, because the two drops add. The
chip's grid up to the bumps is outside that budget.

.. list-table:: Power and drop at TT (estimates)
   :header-rows: 1
   :widths: 56 22 22

   * - figure
     - value
     - source
   * - macros of a bank, at the specification's 1.2 and 0.4 mW
     - 12.8 mW
     - specification, "Power grid"
   * - logic of a bank on the workload
     - 4.3 mW
     - run record Bank route 2
   * - a bank as the top's drop analysis takes it
     - 17.1 mW
     - sign-off configuration of the top
   * - the top's own cells on the workload
     - 11.8 mW
     - run record Top route 2, on the earlier floorplan
   * - block, eight banks and the top
     - about 149 mW, 212 mA at 0.7 V
     -
   * - a bank's SRAMs on their typical views, for comparison
     - 60.9 mW
     - run record Bank route 2
   * - static drop inside a bank (limit 1%)
     - 0.79%, 5.5 mV
     - run record Bank route 2
   * - static drop from the bumps to the banks (limit 2%)
     - 1.13%, 7.94 mV, the worse rail (top route 10)
     - `Clock`_, top table

The first sign-off of the top dropped 21.9% on VSS in the spine. The top
floorplan notes (section "Power grid") trace that to M5 straps that stopped
short of the spine's VSS rails, and the grid has been changed since. On the
routed strip floorplan of top route 5, sign-off measured 2.16% on VDD, mostly
along the M5 straps, which were then 0.12 um wide and are now 0.216 um. The
north floorplan with the wider straps drops 1.13% on the worse rail (top
route 10). The SRAM views
give a bank's macros 60.9 mW on the workload against the specification's 12.8
mW, and the top's analysis uses the specification's figure. We recommend that
the chip's power budget take the larger one until the macros are
characterised.

ECO at the ports
----------------

After first sign-off one rule of the bank changes, and the change is taken as
an ECO of ``tic_bank`` alone. An invalidate that matches a buffered fill of
its physical line drops the fill and is acknowledged without waiting for it.
The rule is specified in the interface specification, section "ECO design:
snoop drops buffered fills", and the bank's side in the `snoop drop ECO
<eco.html>`__. The chip sees the change only on the snoop acknowledge and in
the answers to fetches of a dropped line.

.. list-table:: What changes at the ports
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - frozen design
     - ECO design
   * - ports, pin order, outline, LEF, port budgets, credits, reset
     - as above
     - unchanged
   * - invalidate of a line with a buffered fill
     - waits until the fill is written or released, then invalidates it
     - drops every fill of the line that holds a beat when the invalidate
       reaches its bank, and looks up the reverse set at once
   * - acknowledge of an invalidate with no packet ahead
     - edge 6, up to edge 9 behind a fill write, and later while it waits
       for a buffered fill
     - edge 6, edge 7 behind a fill write that started at edge 0, edge 8
       behind one that started at edge 1
   * - acknowledge status
     - 1 (hit) when the fill that it waited for was written
     - the invalidate's own reverse lookup, since a dropped fill does not
       count (table below)
   * - beats and credits of a dropped fill
     - as for any fill
     - L2 still sends both beats, each credit returns 2 cycles after its
       beat, and the id is freed after the last beat
   * - fetch of a dropped line
     - miss while the entry is outstanding, hit once the fill is written
     - retry while the marked entry is held, then miss with a new miss
       request for the same line
   * - L2 sends every beat without waiting for a snoop acknowledge
     - needed, since an invalidate waits for a buffered fill of its line
     - needed, since an injection still waits for the buffered fills of its
       line and every later packet waits behind it

In the ECO design the acknowledge completes the invalidate whatever its
status. From the acknowledge on, no line written from data that L2 sent by
the invalidate's acceptance is valid, and no fill of the line that held a
beat when the invalidate reached its bank is ever written. L2 can rely on
the status as follows.

.. list-table:: Acknowledge status of an invalidate, ECO design
   :header-rows: 1
   :widths: 12 88

   * - status
     - guarantee for L2
   * - 1 (hit)
     - The reverse lookup found a valid line of the physical line, or an
       entry whose reverse parity fails, and the invalidate removed it. With
       no packet ahead, that line was written from data that L2 sent by the
       invalidate's acceptance.
   * - 0 (miss)
     - The lookup found no valid line of the physical line. With no packet
       ahead, no fetch accepted at edge 1 or later hits a line written from
       data that L2 sent by the invalidate's acceptance.

Status 0 does not mean that the cache held no copy when the invalidate was
accepted. A fill write that holds the reverse macros ahead of the lookup
evicts its victims first, and one of them can be a copy of the line, for
example a synonym that a stopped fill of the same line evicts. The
acknowledge then answers 0 at edge 7 or 8. L2 must therefore not take status
0 as evidence that its record of this cache's copies was wrong, and clears
that record after either status.

New and changed instances must stay under 3% of the bank's, and the outline,
pins and SRAM placement stay fixed. The bank's layout ECO on the signed-off
database counted 52 new, 140 changed and 36 removed cells, 228 in all or
1.13% of the bank's 20,091 (commit 21ce99e, ``scripts/eco_count.py``), and
the sign-off's slack check of that database gave setup +2.3 ps at SS and hold
+5.1 ps at FF (commit 192cab5, estimates). The whole sign-off of the ECO at
both levels, with the changed bank in all eight places, and its hand-off are
open.

Hand-off
--------

``make -C flow handoff`` writes the hand-off of both levels of both designs
from their final databases: ``handoff-bank`` and ``handoff-top`` for the
frozen design, then ``handoff-bank-eco`` and ``handoff-top-eco`` for the ECO
design. The bank's files are written first, since the top's Liberty is timed
with the bank's Liberty of the same corner. The target builds no layout, so
each level must have been built first (``make signoff`` builds them). A level
whose final database, GDS or bank Liberty is missing stops the target with
the name of the missing file. Each level goes to
``build/handoff/DESIGN/LEVEL`` (``DESIGN`` is ``frozen`` or ``eco``), which
the target empties first, and its logs and check files to
``build/handoff_work``. The ``MANIFEST`` is written last, once every file is
present and none is empty, so a folder without one is incomplete.

.. list-table:: Hand-off files (``LEVEL`` is ``tic_bank`` or ``tic_icache``)
   :header-rows: 1
   :widths: 26 12 16 46

   * - file
     - level
     - corner or mode
     - what it is
   * - ``LEVEL.gds``
     - both
     - none
     - the final layout. The top's holds the bank layouts in place. The kit
       has no layout of the SRAM macros, so they are empty cells in both.
   * - ``LEVEL.lef``
     - both
     - none
     - abstract with outline, pins, obstructions and supply pins
   * - ``LEVEL.v``
     - both
     - none
     - gate-level netlist written from the final database, without fill,
       decap and tap cells. The top's instantiates ``tic_bank``.
   * - ``LEVEL.spef``
     - both
     - all corners
     - parasitics of the level's own nets, from the kit's one set of
       extraction rules
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - both
     - SS, TT, FF
     - timing model of the extracted layout, each corner written in a
       session of its own from the constraints without a driving cell.
       The top's is timed with the bank's of the same corner.
   * - ``LEVEL_SS.latency``, ``LEVEL_TT.latency``, ``LEVEL_FF.latency``
     - both
     - SS, TT, FF
     - mean, least and largest clock arrival at the level's registers after
       its ``clk`` pin
   * - ``LEVEL_func.sdc``
     - both
     - ``func``
     - plain constraints of the functional mode
   * - ``LEVEL_shift.sdc``
     - both
     - ``shift``
     - plain constraints of the scan shift mode
   * - ``MANIFEST``
     - both
     - none
     - each file above with its size in bytes and its sha256

The kit has one set of extraction rules, so the parasitics are the same at
every corner and each level has one SPEF, written once. It serves SS, TT and
FF alike. The sessions of TT and FF extract again, and the target stops
unless their parasitics equal the written file.

The plain SDC of a mode is the project's constraints as the sign-off reads
them at SS, written with ``write_sdc`` once the port budgets have been
resolved against this layout's clock arrival. It sources nothing, so it
needs neither the sign-off's procedures nor the project's files, and it
names its units (ps and fF). It keeps the sign-off's driving cells and
loads. Note that in shift mode OpenSTA, reading the kit's SEQ Liberty as it
is, passes no rising edge through an ``ICGx1_ASAP7_75t_R`` whose ``SE`` is
held at 1, because a condition on the cell's falling arc disables its
default arc. The registers behind the clock gates then lose their clock. The
sign-off times the gates without that condition, and the hand-off's SDC
sessions and the project's flat timing read copies of the SEQ Liberty without
it, written by ``scripts/gate_liberty.sh``, which takes out that one line of
each ``ICG`` cell's falling arc. The chip's timer must do the same to time
shift mode.

For flat timing across both levels, a timer reads ``tic_icache.v`` and
``tic_bank.v``, links ``tic_icache``, and reads ``tic_icache.spef`` and
``tic_bank.spef`` once for each bank with ``-path g_bank[b].u_bank``. The
budgets, the pin order and the ECO are in the documents named above.

Checks of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

The target checks each plain SDC in a fresh OpenSTA session
(``tests/check_handoff_sdc.tcl``). The session links the netlist with the SS
Liberty, reads the SDC and fails on any warning, writes it again and compares
it line for line, reads the SPEF, and compares the worst setup and hold
slack and the setup and hold slack at every port with those of the session
that wrote the file from the project's constraints. ``make -C flow
handoff-bad-sdc`` runs the same check on two broken copies of the bank's
``func`` SDC, one with a reference pin that does not exist and one with one
budget changed, and passes only if both fail.

We ran ``make -C flow handoff-bank NUM_CORES=2`` at commit 579b76c on the
signed-off bank's database (bank_route_3, commit a16afac), in about 6 minutes
beside other runs, and then ``make -C flow handoff-bad-sdc``. The results
were:

- Both plain SDCs read back cleanly and wrote again line for line. On the
  hand-off's own netlist and SPEF at SS they give the sign-off's slack:
  setup +2.389 ps and hold +28.847 ps in ``func``, setup +3,639.228 ps and
  hold +28.847 ps in ``shift``. Normalised to ps, each holds exactly the
  constraints of the sign-off's effective SDC of its mode at SS.
- Both broken copies failed the check.
- The TT and FF extractions equalled the SS one, and the SPEF equals the
  parasitics of the bank's sign-off run apart from its date line.
- The LEF has the bank's outline (95.58 by 120.15 um), 753 signal pins on M5
  and ``VDD`` and ``VSS`` on M6, and it is the same file as the bank's LEF
  that the top is built with. The signal pins of the LEF, the netlist and the
  Liberty agree. The Liberty views differ from those that top routes 3 to 5
  were built with, which were timed without wires (see `Clock`_). They are
  the views of ``build/views`` since 92910b8.
- The three Liberty views scale from SS to FF, and the FF view has its own
  clock-to-output, not the slow corner's (``miss_valid`` into 6 fF: 294 ps
  at FF and 526 ps at SS, against 285 and 504 ps flat).
- We timed four inputs (``fill_valid``, ``fill_beat``, ``miss_ready``,
  ``req_valid``) and three outputs (``miss_valid``, ``ret_valid``,
  ``probe_done``) at each corner twice, flat on the netlist and SPEF and
  through the Liberty view in a wrapper, under the same clock, derates and
  loads. The table below gives the view's figure less the flat one.

The views are nominal. ``write_timing_model`` leaves the 5% derates out of
the setup and hold arcs, and one clock-to-output arc serves both the early and
the late path. A timer that reads the views is therefore optimistic at the
bank's edge, by up to 26 ps for setup into a bank at SS and up to 18 ps for
hold at FF, and the block is closed across the edge only by flat timing.

.. list-table:: Liberty view against flat timing (view less flat, ps)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup requirement of the four inputs
     - -13.4 to -26.0
     - -10.3 to -18.5
     - -8.4 to -14.6
   * - hold requirement of the four inputs
     - -19.9 to -22.4
     - -15.3 to -16.4
     - -12.2 to -13.2
   * - late clock-to-output of the three outputs
     - +21.6 to +22.1
     - +13.6 to +13.9
     - +9.1 to +9.4
   * - early clock-to-output of the three outputs
     - +28.9 to +37.5
     - +19.3 to +24.4
     - +14.4 to +18.0

Before the view script read the extraction back, the views had been timed
without wires, and the same comparison gave a setup requirement 51 ps smaller
for ``fill_valid`` and a clock-to-output 82 ps smaller for ``miss_valid`` at
SS.

The top's and the ECO's hand-off have not been written, because their final
databases do not exist yet.

Estimates
---------

The SRAM macros have typical views only, and their timing at SS and FF is
taken from the typical view with a 10% derate. These figures therefore rest
on them and are estimates:

- Every setup and hold slack of both levels and of flat timing, and so the
  margin left in each port budget.
- The arcs through macros in both levels' Liberty views.
- The macros' 50 ps hold at every corner and the hold repair built on it.
- The bank's power on the workload and every static drop figure that uses it.
- The ECO's timing figures.

The block's power total above is an estimate for the reasons given with it.

Open items
----------

- The release run, which builds every figure above again from an empty
  build folder.
- Flat, the banks' registers take the clock 33.9 ps after the top's at SS.
  The fill paths into the banks rest on it (+16.2 ps flat), and the L2
  inputs carry the difference in their budgets (above).
