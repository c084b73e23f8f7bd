Integration notes
=================

``tic_icache`` is delivered as one hard block for each core, a rectangle of
about 400 by 267 um (the LEF gives the exact outline) with all 771 signal pins
on its south edge, where it abuts the fetch unit. It contains eight copies of
the hardened bank ``tic_bank``. Signals are routed on M1 to M7 and power on M8
and M9. The chip must not route across the block.

Clock and reset
---------------

The block has one clock, ``clk``, with its pin at the west end of the south
edge. It runs at 937 ps (1.067 GHz, one eighth of the LPDDR5X-8533 data rate,
locked to the cluster fabric) and at 10 ns in scan shift. There is no divided
clock and no crossing inside. Its constraints take 28 ps of setup and 8 ps of
hold uncertainty. Its clock insertion delay is given by its Liberty view, and
the chip's tree balances it against the fetch unit and the L2 interface.

``rst_n`` is asserted asynchronously, must stay low for at least 4 clock cycles
with the clock running, and is released through a two-stage synchroniser
inside. The path from the pin to the synchroniser is held to one period.
``fetch_req_ready`` rises within 8 cycles of the release, and the block then
returns 4 fill credits and 4 snoop credits. The reset covers L2's ends of the
miss, fill and snoop channels, and L2 must be reset with the cache, as
described below.

Port timing
-----------

The port delays below are the specification's budgets, measured from the clock
edge at the pin. The chip's wiring to the fetch unit and to L2 must meet them.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - driver and load taken
   * - ``fetch_req_*`` inputs
     - input 330 ps
     - ``BUFx2_ASAP7_75t_R``, 3 fF
   * - ``fetch_req_ready``, ``fetch_rsp_*``
     - output 375 ps
     - ``BUFx2_ASAP7_75t_R``, 3 fF
   * - ``miss_req_*``, ``fill_*``, ``snoop_*``, ``snoop_ack_*``
     - input and output 470 ps
     - ``BUFx2_ASAP7_75t_R``, 6 fF

The outputs come from registers, and ``scan_out`` from a lock-up latch.

Fetch unit
----------

The fetch unit may send a request in each cycle and must take each response, 7
cycles after its request, because the response has no backpressure. It replays
a request answered miss after the fill and a request answered retry at once.
Access fault and hardware error are passed on to the core as exceptions.
Address bits 4:0 are not used.

L2
--

The ports, encodings and ordering rules are specified in the `interface
specification <interface.html>`__. L2 has these obligations:

- Answer each miss request with one fill of two beats that carries the miss's
  id, unless a reset intervenes. The two beats may come in either order and
  interleaved with other fills, and carry the same header.
- Send a physical address with each fill, also when translation failed
  (``fill_paddr[43:12]`` = 0 is recommended then).
- Send a fill beat or a snoop packet only while it holds a credit for it.
- Deliver a fill that it sent before a snoop to the pins no later than the
  snoop.
- Send the second beat of a fill without waiting for a snoop acknowledge. A
  snoop of that line waits in the cache for the fill, and the two would
  otherwise wait for each other.
- Discard its outstanding misses, fills and snoops and set both credit counts
  to 0 whenever the cache is reset.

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

The block has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``), each
through the top's flops and one chain of each bank, about 1,600 flops long
(estimate until the chains are stitched). ``scan_en`` must be held at 0 in
functional mode. In shift mode the clock runs at up to 100 MHz with ``scan_en``
at 1, and the clock gates pass the clock because their test enable is
``scan_en``. ``scan_in`` is sampled on the rising edge. ``scan_out`` comes from
a latch that is open while the clock is low, so it changes after the falling
edge and is sampled by the next stage on the following rising edge.

Views
-----

The views below are built by ``make`` from a clean checkout, for the top and
for the bank, whose views are needed for flat timing because the top netlist
instantiates ``tic_bank`` eight times.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout, with the bank layouts in place
   * - LEF
     - outline, pins, obstructions and supply pins
   * - Liberty
     - timing at SS, TT and FF
   * - netlist
     - final gate-level Verilog
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for ``func`` and ``shift``

The SRAM macros have typical timing views only. The Liberty views and the
block's timing figures therefore rest on those views with a 10% derate at SS,
and are estimates for the macro paths.

Power
-----

The supplies ``VDD`` and ``VSS`` are fed at bump points on M9. The block's grid
is designed for 2% static drop from the bumps to the banks and 1% inside a
bank, which together use the specification's 3% on each rail. The chip's grid
up to the bumps is outside that budget. The macros are taken at 102.4 mW in
all, and the logic's power comes from the sign-off run of the workload at TT.

Pin order
---------

The pin order is the fetch unit's and is frozen. From west to east along the
south edge the pins are:

#. ``clk`` and ``rst_n``
#. ``scan_en``, ``scan_in`` and ``scan_out``
#. ``fetch_req_*``, then ``fetch_rsp_valid`` and ``fetch_rsp_status``
#. ``miss_req_*``
#. the narrow ``fill_*`` signals, including ``fill_credit``
#. ``snoop_*``, then ``snoop_ack_*``
#. byte lanes 0 to 31, each as eight bit pairs (``fetch_rsp_data[i]``,
   ``fill_data[i]``) in ascending bit order

Within a group the ports keep the order of the interface port table, and the
bits of a bus run in ascending order. The narrow groups take 259 pins and the
lanes 512. The full list is generated from the port table and the RTL into
``flow/tic_icache/pin_order.txt``, and the positions are in the LEF.
