Top placement 3: M7 over the banks, the top's logic where its pins are
=====================================================================

Top RTL of d044aeb, flow of this record, 4 threads. Every step below was
judged at the first global route (``make top-congestion``, three rip-up
rounds). The first row re-routes the placement of top placement 2 (stand-in
views of the 98.496 x 123.93 um bank). The next rows use stand-in views of the
bank floorplan's outline of 95.58 x 120.15 um, and the last row the bank
flow's own views (``build/views``), with the same outline. Die 416.34 x
277.56 um.

The global router had no M7 over the banks
-------------------------------------------

The bank abstract obstructs M1 to M6, yet the router's resource table gave M7
the same share of the die as the layers below it, and routing only the fill
data of one column left M7 empty:

.. code-block:: text

   tic_bank as a block:      M7  Original Resources   537218
   tic_bank as a core cell:  M7  Original Resources  2930279

   100 nets of column_fill_data alone, tic_bank as a block
   M3   806047   12745   1.58%   0 /  2 / 12459
   M5   594025   11502   1.94%   0 /  2 / 9241
   M7   363718       0   0.00%   0 /  0 / 0

The global router takes away a block's area on the layer above its highest
obstruction as well (a small block with obstructions up to M4, M5 and M6 lost
nothing, part and all of the layer above respectively), and with M7 the top
routing layer it found no track over the banks. Every climb of the fill, the
request and the reduced return over a near bank was then routed on the
blocked M3 and M5: of the 258,407 of top placement 2, the 196,448 on M3 and
M5 were those climbs. ``setup.tcl`` now wraps ``global_route`` so that
``tic_bank`` is typed as a core cell while the router runs, and its
obstructions count layer by layer. The same placement then gave 44,451, most of
it (M6 34,830) horizontal in the spine.

The spine and the strip
-----------------------

With the climbs on M7, the congestion map showed what crossed the spine. At
its busiest cuts ran 330 ``ret_data`` nets of columns 0 and 3 to OR gates in
other columns, since the single return region spanned the whole spine; the
miss registers of column 0 and a third of the snoop queue and completion
table sat in the spine and the first channel (821, 1,050 and 619 cells), and
the response registers with their parity check in the spine (930 cells). We
gave each column its own return and miss regions, held the west-end units and
the response in the strip, and let the strip take the 4.8 um of north margin
that the aspect ratio left over (17.01 um). After that the snoop broadcast,
configuration, parity error report and probe answers still crossed the spine
as 60 to 75 buffered nets at every cut, so each is now split by column with a
buffer in the column's strip region (244 buffers). The scan chains took one
x slice each, and the input buffers stood where bank 0's ``scan_in`` had
pulled them before stitching, so the chains to the east slices were
repeated across the channels and ran over the banks (seven lines of 167 tiles
over bank 0 alone). Each chain now runs east through the strip and back west
through the spine.

.. list-table:: First global route, overflow by layer
   :header-rows: 1
   :widths: 40 10 8 8 8 8 8 8

   * - step
     - total
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - top placement 2
     - 258,407
     - 29,015
     - 141,161
     - 26,523
     - 55,287
     - 5,899
     - 522
   * - same, banks seen as core cells by the router
     - 44,451
     - 5,355
     - 21
     - 4,088
     - 30
     - 34,830
     - 127
   * - regions by column, west end and response in the strip, strip 17.01 um
     - 9,000
     - 2,021
     - 0
     - 1,343
     - 0
     - 5,614
     - 22
   * - column buffers
     - 4,634
     - 1,674
     - 1
     - 536
     - 1
     - 2,412
     - 10
   * - scan chains east along the strip, west along the spine
     - 3,651
     - 684
     - 3
     - 637
     - 2
     - 2,306
     - 19
   * - column registers under their pins, miss regions widened
     - 3,737
     - 758
     - 4
     - 662
     - 4
     - 2,284
     - 25
   * - miss registers in the channels, bank flow's views
     - 4,931
     - 666
     - 9
     - 602
     - 7
     - 3,605
     - 42

.. list-table:: Setup at SS after placement (placement parasitics, ideal clocks)
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - top placement 2
     - -26.1
     - -815
     - 52
   * - regions by column
     - -27.8
     - -434
     - 32
   * - column buffers
     - -18.0
     - -253
     - 25
   * - scan chains
     - -18.8
     - -260
     - 26
   * - column registers under their pins
     - -21.0
     - -404
     - 34
   * - bank flow's views
     - -3.5
     - -9.0
     - 5

With the stand-in, every failing endpoint but two is a lock-up latch into the
next bank's ``scan_in``, against the stand-in's flat setup of 347 ps. The bank
flow's view has the real arcs, and only the miss request path from column 3's
choice along the spine to the port registers misses (-3.5 ps, five endpoints).

Layer adjustments and what is left
----------------------------------

The overflow left sits where the spine crosses the channels and the west end
of each column, where the 230 narrow pins of each bank face the return chain
that passes by (505 to 522 nets at those cuts against about 500 usable
tracks). Moving the miss registers into the channels did not lower it: the
miss payload then ran from the bank pins to the channel instead. The top's
horizontal wiring is long straight runs, so ``setup.tcl`` now keeps back 0.10
of M4 and M6 and 0.15 of the other layers, instead of the platform's 0.25 on
every layer. On the last placement that gave:

.. code-block:: text

   M4, M6 at 0.15, the rest at 0.25:  total 2,632 (M6 1,932, M2 328, M4 316)
   M4, M6 at 0.10, the rest at 0.15:  total   586 (M6 333, M2 202, M4 47)

The flow's own global route of this placement, after the clock tree and with
30 rip-up rounds, ends with no overflow (``runs/top_route_1.rst``). The
last placement is pictured in ``tic_icache_place_3.png``: the miss registers in
the channels beside the spine, the return along it, the west-end units and
the column registers in the strip. Not checked here: detailed routing, IR
drop.
