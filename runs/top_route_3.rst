Top route 3: the top against the signed-off bank
================================================

Top RTL of e6ad177 (the miss request stage), the bank views of bank route 3
(a16afac, the signed-off database, one corner a session), 63-row strip
(8580ee5), 8 threads to the tree and 10 to 11 from the global route on.
Every slack rests on the typical-only SRAM views and is an estimate.

Placement and clock tree
------------------------

Placement took 10 minutes and left one failing endpoint at -1.5 ps
(placement parasitics, ideal clocks). The first global route of that
placement (``make top-congestion``, three rounds) left an overflow of 596,
468 of it in two miss-arbiter nets that run straight across a near bank
between the miss regions of two channels, and none in the strip; the 44-row
strip of top placement 4 had 390 there.

The tree put every bank's registers within -3.6 and -0.7 ps of the top
registers' mean arrival (626.7 ps at SS), with the bank view's mean register
latency of 227.28 ps after the bank clock pin. Top route 2 had them 146 ps
apart. The tree step inserted 2,350 hold buffers.

.. code-block:: text

   top registers: 3405 clock pins, arrival 576.1 to 640.5 ps, mean 626.7 ps
   g_bank[0].u_bank     clock pin 397.6 ps, registers 624.9 ps, -1.8 ps against the top's mean
   g_bank[3].u_bank     clock pin 395.8 ps, registers 623.1 ps, -3.6 ps against the top's mean
   g_bank[5].u_bank     clock pin 398.7 ps, registers 626.0 ps, -0.7 ps against the top's mean

Global routing
--------------

The flow's global route brought the overflow down to 377 tiles after five
extra rounds, 162 after 15, 13 after 20 and four after 25, and stayed at
four to round 30 (overflow 10). Each of the four tiles holds one net and lies
at the edge of, or just inside, a bank of column 2, where no horizontal
layer is free:

.. code-block:: text

   M4   704897  229853  32.61%  1 / 0 / 4
   M6   508370  128485  25.27%  1 / 0 / 6
   Horizontal 0 1 1 (214.3200, 18.8100) - (214.8900, 19.3800) ['return_data\[69\]']
   Horizontal 0 1 1 (217.1700, 168.7200) - (217.7400, 169.2900) ['u_miss_arbiter/g_column\[2\].u_column/net6115']

The flow stops on any overflow (GRT-0116), so the route is now kept with
``-allow_congestion`` and handed to the detailed router, which is not bound
by the global router's tiles. The flow's incremental routes after repair take
no arguments from the configuration and stopped the second attempt with the
same error, so the ``global_route`` wrapper of ``setup.tcl`` adds the flag to
them too.

The third attempt stopped in the antenna step at the end of the stage, where
``check_placement`` found the top's own clock buffers (FIRM) off the rows
and overlapping:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (13).
   [WARNING DPL-0005] Overlap check failed (4).
    clock_tap_2 (BUFx12_ASAP7_75t_L) overlaps clock_east_arm (BUFx12_ASAP7_75t_L)
    clock_west_arm (BUFx12_ASAP7_75t_L) overlaps clock_tap_1 (BUFx12_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

``cts.tcl`` had put them on one line 1.5 rows above the spine's edge, which
lies in the bank halo below the spine's first row, and where the taps and
arms meet in x they overlapped. They now take three rows of the spine
(trunk, arms, taps), step past tap and end cells, and ``cts.tcl`` runs
``check_placement`` at once. In that attempt the stage's repair on global
route parasitics took setup from -141.3 ps (the miss chain from column 0's
choice to its stage register, ``to_west``, lengthened by the detours round
the banks) to -14.0 ps on one bank ``scan_in``, and repaired hold at 282
endpoints.

The fourth attempt, from the tree with the legal clock structure, ran the
global route in 32 minutes: 551 tiles over after five extra rounds, 198 after
10, 149 after 15, 16 after 20, four after 25 and two after 30 (overflow 7),
both one net each inside bank 6, 2.5 um east of its west edge. The stage's
repair then took setup to +0.3 ps (global route parasitics; the worst
endpoint again on ``to_west``) and found 328 endpoints with hold misses to
repair (373 hold buffers). The attempt then stopped in the stage's antenna
step:

.. code-block:: text

   Repair antennas...
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0002] Found 0 net violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The same sequence on the first attempt's routed database, outside the flow,
gave the parasitics estimate after the incremental route and EST-0005 after
``repair_antennas``, so the antenna repair on a route kept with overflow
leaves no global route behind it. The kit has no antenna rules and no diode
cell (sign-off's ``antenna`` check is not applicable), and the top now sets
``SKIP_ANTENNA_REPAIR``. None of the four attempts wrote a database past the
tree, so the next run starts from the tree again (about 65 minutes to the
end of the global route stage). Not run here: detailed routing, the timing
ECO on extracted parasitics, sign-off, flat timing, IR drop, the clock tree
check.
