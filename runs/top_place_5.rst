Top placement 5: the north fill floorplan
=========================================

Top RTL of e6ad177, the north fill floorplan (``ICACHE_FLOORPLAN = north``,
c8ca8be and 17ff12f), 4 threads, build folder ``build/study/north``. The bank
views are those of bank route 3 timed without wires (``build/views_nowire``,
which ``build/views`` held until 579b76c rewrote it during the fourth attempt,
with the same LEF), the views that top routes 3 to 5 were built with. Every
slack rests on the typical-only SRAM views and is an estimate. The floorplan
was judged at placement (``make top-place top-congestion``), after the clock
tree (``make top-cts``) and at the flow's global route stage (``do-5_1_grt``
with the arguments of the configuration, 30 extra rounds and, since 5fdd465,
no ``-allow_congestion``).

Floorplan
---------

The die stays 416.34 by 277.56 um. The strip and the spine are 44 rows
(11.88 um) and the north margin 42 rows (11.34 um), with the near row at
y = 12.96 um and the far row at y = 144.99 um. ``make check-channels`` on the
floorplan database:

.. code-block:: text

   PASS spine, column 0                    11.880 um
   PASS south strip, column 0              11.880 um
   note: south strip from the die edge 12.960 um; margins west 6.264, east 1.296, north 11.340 um (not channels)
   channels PASS: 14 measured, widest 11.880 um (at most 12 um)

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 22 24

   * - attempt
     - change
     - setup after placement (ps)
     - first route, 3 rounds: overflow (strip, spine, north)
     - tree and the flow's global route
   * - 1
     - the floorplan as designed
     - -2.6
     - 869 (0, 61, 0)
     - not run
   * - 2
     - scan chains: port flops counted in the strip, north segment between
       the spine and the strip
     - -4.3
     - 586 (0, 95, 0)
     - tree stopped: 375 hold buffers not placed
   * - 3
     - spine repeaters in the return and miss regions, reset register in the
       spine
     - -3.6 (TNS -10.1)
     - 586 (0, 77, 0)
     - tree balanced; route stopped after 15 extra rounds at 1,428
   * - 4
     - miss registers in the spine (5fdd465, the new default)
     - -2.3
     - 8 (0, 7, 0)
     - tree legalised with a 100 um window; route converged after 21
       rounds, setup -89.0 ps before the stage's repair, which stopped
   * - 5
     - fill port held to the strip's lowest four rows
     - -0.6
     - 22 (0, 19, 0)
     - tree balanced; route converged after 14 rounds, setup -9.4 ps at the
       end of the stage

The first attempt's bank overflow (778) came from four nets of 168 tiles
each, straight across a bank. Two were scan chain hops: the chains are
stitched after global placement, and a port flop that the global placer had
drawn up its climb was counted in the spine, so that the chain ran from the
spine down to the strip and back. Every flop outside a region now counts in
the strip, where the legaliser puts it. The other two were a miss arbiter net
and a return status net through repair buffers in the channels, as in top
route 3. The chain order also changed: the first north flop after the lock-up
latch failed setup by 0.3 ps, since the latch opens at the falling edge, so
the chain now runs through the spine first and climbs at the east end.

In the second attempt each lane's spine repeaters had a region of their own
in the spine's top two rows of sites. The tree step's hold repair then could
not place 375 buffers around column 3's return region (``DPL-0036``), since
those rows were the only free sites there. The spine repeaters now join the
return or miss region under their lane.

The third attempt's flow route, with the miss registers in the channels, did
not converge. The overflow of the congestion reports every five rounds was
1,513, 1,419 and 1,428, all over the banks (1,077 at round 15), the channels
(262) and the spine (89), and none in the strip or the north margin. The
tiles held the spine's return chain and miss payload at the columns' west
ends, the cause that top route 5 removed in the strip floorplan, so the route
was stopped at round 15 and the next attempt took the miss registers in the
spine.

The fourth attempt's route converged:

.. code-block:: text

   congestion-5.rpt   overflow 62: spine 33, banks 26, channels 3
   congestion-10.rpt  overflow 23: spine 22 (one column of tiles at x = 228 um), banks 1
   congestion-15.rpt  overflow 3: banks 3
   congestion-20.rpt  overflow 1: banks 1
   Total          5684119       1351456           23.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 813971 um
   [INFO GRT-0303] Global routing runtime = 00:19:39
   route saved ahead of repair: 5_1_grt_route.odb

Its tree left 47 to 54 hold buffers that the legaliser could not place, all at
the spine's east end (x = 408 to 413 um), where hold chains on lane 31's return
registers met the fill port's inverters and the repair's wire buffers in the
spine's free rows. ``post_cts.tcl`` now keeps that database and legalises again
with a window of 100 um in the north floorplan. The stage's own repair after
the route then stopped on one wire buffer that the legaliser could not place
(``DPL-0036``, ``wire8444``).

Setup on the saved route's parasitics, before the stage's repair:

.. code-block:: text

   worst slack max -88.95
   tns max -2197.27
   g_column[0].u_fill/fill_data[95]$_DFF_P_/D   -88.95
   u_miss_arbiter/g_column[0].u_column/to_west[45]$_DFFE_PP_/D   -74.23
   u_response/fetch_rsp_status[0]$_SDFF_PN0_/D   -71.94
   u_fill_port/data[85]$_DFF_P_/D   -66.37

The worst fill path is not a long one. Its port flop (``SDFHx1``) drives
39.3 fF with a slew of 509 ps, because the global placer had drawn its
inverter up the climb, and the input path of ``fill_data[85]`` reaches its flop
378 ps after the input delay through two hold buffers and the input buffer.
Of the fill port's 298 flops 81 stood in the spine and the channels, and 204
of its 314 gates. The longest fill path, ``fill_data[255]`` to column 0's
register (575 um), met setup by 167.4 ps with the repair's buffers. The fifth
attempt holds the fill port in a region of the strip's lowest four rows.

Fifth attempt
-------------

Placement met setup but for one endpoint (-0.6 ps, ``u_return_reduce`` to
``u_response``), and the first route of ``make top-congestion`` left 22
(spine 19, channels 2, banks 1). The tree balanced every root without the
second legalisation:

.. code-block:: text

   clock north 0: 0 delay buffers, 2.7 ps short of the banks' registers
   clock north 3: 0 delay buffers, -11.1 ps short of the banks' registers
   [INFO RSZ-0046] Found 592 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2251 hold buffers.
   top registers: 3405 clock pins, arrival 605.1 to 658.1 ps, mean 623.8 ps
   g_bank[3].u_bank     clock pin 401.6 ps, registers 628.9 ps, +5.0 ps against the top's mean
   g_bank[7].u_bank     clock pin 402.4 ps, registers 629.6 ps, +5.8 ps against the top's mean

The north roots needed no delay buffers. Column 3's north registers see the
clock 11.1 ps after the banks' registers, which the delay chains cannot take
back. The flow's global route converged after 14 extra rounds, with overflow
24 at round 5 and 11 at round 10, all in the spine but for one or two tiles,
and none in the strip or the north margin at any report. The stage then ran
to its end, and its incremental routes after the repair left no overflow:

.. code-block:: text

   Total          5684299       1314561           23.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 791056 um
   [INFO GRT-0303] Global routing runtime = 00:08:33
   [INFO RSZ-0038] Inserted 64 buffers in 40 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -71.801 |   -19383.7 |    -1790.5 |     91 | u_miss_arbiter/g_column\[0\].u_column/to_west\[5\]$_DFFE_PP_/D
       final |       5 |     149 |        9 |      0 |    12 |    +0.0% |   -9.381 |   -18613.5 |      -18.5 |      2 | g_bank\[5\].u_bank/scan_in[0]
   [INFO RSZ-0032] Inserted 319 hold buffers.
   [INFO FLW-0009] Clock clk slack -9.381

On the saved route's parasitics, before any of the stage's repair, the worst
setup is -108.0 ps (TNS -2,097 ps), on the miss chain from column 3 to column
0's stage register (``to_west``), which top route 5 also carried into the
stage's repair. The paths that the north floorplan adds all pass there:

.. code-block:: text

   into the north margin   g_column[3].u_fill/fill_paddr[30]$_DFF_P_/D     +57.17
   from the reset register u_request_steer/valid_q$_SDFF_PN0_/D            +34.68
   to the banks' fill pins g_bank[0].u_bank/fill_data[235]                +313.94

.. list-table:: The global route stage, strip floorplan against north floorplan
   :header-rows: 1

   * - figure
     - top route 5 (63-row strip)
     - top placement 5, attempt 5 (north)
   * - extra rounds to no overflow
     - 3
     - 14
   * - route time
     - 2.0 min
     - 8.6 min
   * - wire length
     - 701,641 um
     - 791,056 um
   * - setup at the start of the timing repair
     - -76.7 ps
     - -71.8 ps
   * - setup at the end of the stage
     - -10.1 ps (one bank ``scan_in``)
     - -9.4 ps (the same endpoint, TNS -18.5 ps)
   * - hold buffers of the tree, of the stage
     - 2,243, 419
     - 2,251, 319

The north floorplan meets the channel limit and routes: no overflow in the
strip, the spine or the north margin, and setup at the end of the global route
stage 9.4 ps short, within the 47 ps asked of it, on the lock-up latch path
into a bank's ``scan_in`` that the strip floorplan also leaves. It is not yet
the default. Its tree and route rest on the bank views timed without wires;
the views that 579b76c wrote put the bank's registers 286.7 ps after its clock
pin instead of 227.3, so the north floorplan's tree must be balanced again on
them, as the strip floorplan's.

Figures
-------

.. list-table:: Nets across the busiest cut of each band at the first route (3 rounds)
   :header-rows: 1

   * - run
     - strip
     - spine
     - north margin
   * - top placement 4 (strip floorplan, 44-row strip)
     - 580 of 740 tracks
     - 564 of 739
     - no fill
   * - top route 3 (strip floorplan, 63 rows)
     - 633 of 1,060
     - 566 of 741
     - no fill
   * - north, attempt 4
     - 324 of 740 (x = 113.1 um)
     - 534 of 741 (x = 229.1 um)
     - 404 of 706 (x = 103.1 um)
   * - north, attempt 5
     - 350 of 740 (x = 113.1 um)
     - 544 of 741 (x = 229.1 um)
     - 402 of 706 (x = 103.1 um)
   * - north, attempt 5, end of the flow's global route stage
     - 374 of 740 (x = 113.1 um)
     - 520 of 741 (x = 229.1 um)
     - 402 of 706 (x = 103.1 um)

The north margin's busiest cut lies inside the header's climb, whose
repeaters spread over 28 um of pins, and counts 50 of its nets there. The
strip's busiest cut holds the snoop table (85 nets), the request broadcast (63)
and the snoop queue and probes (25).

.. list-table:: M7 nets across the middle of each bank, attempt 5, against 1,493 tracks
   :header-rows: 1

   * - column
     - 0
     - 1
     - 2
     - 3
   * - near bank, first route
     - 107
     - 103
     - 160
     - 178
   * - far bank, first route
     - 255
     - 305
     - 327
     - 322
   * - near bank, end of the flow's global route stage
     - 108
     - 110
     - 193
     - 198
   * - far bank, end of the flow's global route stage
     - 253
     - 307
     - 333
     - 330

The far banks carry the fill's climb and drop and stay under a quarter of
their tracks.

.. figure:: top_place_5.png

   The placed top of the fifth attempt: the fill registers (blue) and their
   repeaters in the north margin, the miss registers (purple) and the return
   (red) in the spine, the west end and the response in the strip.

On the present bank views
-------------------------

A sixth run took the fifth attempt's scripts to the end of the global route
stage on the views that 579b76c wrote (``build/views``, register latency
286.7 ps after the bank's clock pin), in ``build/study/north/current``.
Placement ended at -4.5 ps (TNS -5.0 ps), and the first route left 29
(spine 11, channels 7, banks 11, none in the strip or the north margin). The
tree needed four delay buffers on each north root and put every bank's
registers 4.9 to 13.0 ps before the top registers' mean (709.6 ps), since each
root's last delay buffer overshot. The flow's route converged after 9 extra
rounds (5.5 minutes, 795,486 um), and the stage's timing repair went from
-112.7 ps to +0.6 ps, but the stage ended at:

.. code-block:: text

   [INFO FLW-0009] Clock clk slack -27.994
   worst slack max -27.99
   tns max -29.95
   worst slack min 8.80
   u_miss_arbiter/g_column[0].u_column/to_west[25]$_DFFE_PP_/D   -27.99
   g_column[0].u_fill/fill_data[188]$_DFF_P_/D                     89.35
   u_snoop_queue/probe_valid[0]$_SDFF_PN0_/D                        0.60

The miss chain into column 0's stage register again sets the worst slack,
within the 47 ps. The reset register's path to the snoop queue at the west end
is left 0.6 ps, the least of the paths that the north floorplan adds.

Default floorplan
-----------------

The strip floorplan, built again from the same synthesis with the scripts of
d93bd72 in ``build/study/north/strip``, gives a floorplan database whose DEF
equals that of ``build/flow/tic_icache`` (top route 5) line for line. Its
global placement follows the same iterations until the first timing-driven
repair inside global placement, which kept 1,891 buffers against 1,908, and
placement ended at +6.8 ps against +3.7 ps. That run read the bank views from
``build/views_nowire`` and top route 5 from ``build/views`` as it stood at
15:40, so either those views differ or the timing-driven repair does not
repeat exactly; this was not resolved. Nothing in the placement scripts runs
differently for the strip floorplan.

Not run here: detailed routing, extraction, sign-off, flat timing, IR drop,
``make check-clock-tree`` (whose roots are the spine and strip roots only).
