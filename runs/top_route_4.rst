Top route 4: why two nets overflow inside bank 6
================================================

The tree database of top route 3 (``4_cts.odb`` of 3a02724, the signed-off
bank's views, the 63-row strip, the miss registers in the channels), global
route stage of 03dffb0 on 8 threads, which writes the route to
``5_1_grt_route.odb`` before the stage's repair. Every slack rests on the
typical-only SRAM views and is an estimate.

The route
---------

The global route repeated top route 3's fourth attempt tile for tile: 37.5
minutes, overflow 7 in two tiles after 30 extra rounds.

.. code-block:: text

   M4   704897  231648  32.86%  1 / 0 / 4
   M6   508370  128418  25.26%  1 / 0 / 3
   [INFO GRT-0303] Global routing runtime = 00:37:30
   srcs: net:g_bank\[6\].bank_scan_out\[10\]      bbox = (217.1700, 182.9700) - (217.7400, 183.5400)
   srcs: net:u_return_reduce/chain_data\[776\]    bbox = (217.1700, 169.2900) - (217.7400, 169.8600)

The saved database gives each net's guides and each tile's capacity and
usage. Both nets start and end in the spine, on either side of the tile
boundary at x = 217.74 um, and cross it by climbing on M7 into bank 6, stepping
one tile east on M6 and coming down again:

.. code-block:: text

   g_bank[6].bank_scan_out[10]: lock-up latch D at (216.02, 148.26), bank pin at (218.02, 150.12)
     M6 216.03 142.50 217.74 143.07    M7 217.17 142.50 217.74 183.54
     M6 217.17 182.97 218.31 183.54    M7 217.74 149.91 218.31 183.54

A bank's abstract blocks M2 to M6 over its whole area, so every horizontal
tile edge inside a bank has no capacity, and the step is the overflow. The
capacity of the spine's tiles at x = 217 um is the same as elsewhere along it
(14 or 15 tracks of M2, 11 or 12 of M4 and 8 or 9 of M6 a tile), so neither
the abstract's edge, the halo's blockages nor the M5 straps there are the
cause. The spine is full at that x: across the tile column at x = 217.74 um
the usage on M2, M4 and M6 is 693 of 743, with 502 nets across. Every
column's west end is the same:

.. list-table:: Nets across the spine (horizontal guides), and the usage of the tile column, after the route
   :header-rows: 1

   * - x (um)
     - 20
     - 100
     - 114
     - 150
     - 210
     - 217.7
     - 225
     - 250
     - 318
     - 360
   * - nets
     - 213
     - 430
     - 520
     - 475
     - 396
     - 502
     - 502
     - 452
     - 477
     - 227
   * - usage of 743
     - 393
     - 615
     - 699
     - 661
     - 610
     - 693
     - 675
     - 637
     - 694
     - 412

At x = 217.74 um the nets are 269 of the return chain, 92 of the two banks'
miss payload (``miss_addr``, ``miss_asid``), 66 of column 2's miss logic and
the chain from column 3, 33 of the scan chains and the lock-up latches, and
the rest the requests and the clock. The banks' miss pins lie 9.3 to 14 um
east of the column's edge, and the miss registers stood in the channel west
of the column, so both banks' payloads ran west along the spine through the
column's west end, where the return chain and the narrow pins already fill
it.

Timing-driven global routing
----------------------------

A copy of the stage with ``-critical_nets_percentage 2`` ran beside it (2
threads). Its route took 53 minutes and had more overflow at every report
(round 15: 95.6 kB of congestion report against 59.1 kB), and setup before
the stage's timing repair was -63.3 ps against -161.4 ps. It was not taken
further, since it treats the symptom and costs the route's time.

Decision
--------

The miss registers of each column move into the spine's middle rows, from
the channel west of the column to the end of the bank's narrow pins
(``ICACHE_MISS_REGION = spine``), so that the payload stays in front of the
pins and only the chain to the next column crosses the column's west end.
``-allow_congestion`` goes from ``GLOBAL_ROUTE_ARGS`` and from the
incremental routes. The result is ``top_route_5.rst``. This run's detailed
routing was stopped in its pin access when top route 5's global route came
out clean; its databases are kept outside the flow's folder.

Netlist checks on this database
-------------------------------

Sign-off's ``equiv`` and ``rtl`` checks were run on this run's global route
database through a configuration outside the repository that differs from
``signoff/tic_icache.toml`` only in the database it names. The first attempt
could not read the netlist:

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: .../layout/final.v:20155: ERROR: Cannot add cell
   `\clock_centre' because a signal with the same name was already created

``cts.tcl`` names each buffer of the clock structure and its output net
alike (23 of them), which a Verilog module cannot hold. The final stage now
renames those nets (``names.tcl``, 51466c3). On a copy renamed that way both
checks passed, the banks' ``scan_in`` pins included, so the pending rows for
``equiv:macros`` and ``rtl:macros`` are gone. The ten ``u_response``
registers that top route 2 left undecided are now a note: their compare
points rest on 20,000 random cycles, since the proof did not finish on them.
They are the fetch status and parity error registers behind the response's
parity check, an XOR of each 32-bit word and its parity bit, which synthesis
restructures and which the proof does not settle in its time.

.. code-block:: text

   PASS  equiv  6 of 6 items passed, 39 s
   PASS  rtl    7 of 7 items passed, 98 s
         note: not a full proof: 10 of 13625 compare points rest on 20000 random cycles
               (u_response.fetch_rsp_status[0], u_response.fetch_rsp_status[2], u_response.perr_valid[0] and 7 more)
