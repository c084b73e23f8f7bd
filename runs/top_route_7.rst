Top route 7: the north fill floorplan as the release top
=========================================================

The release top: the north fill floorplan of top placement 5 (44-row strip and
spine, the fill's column registers in the 11.34 um north margin), now the
flow's default, on the bank views timed with wires, with the ``scan_out``
port buffers kept by the chain stitching (8d8cd93) and the top's M5 power
straps widened from 0.12 to 0.216 um (e564103). Floorplan to global route on
8 threads in ``build/flow/tic_icache``, detailed routing on 14 threads with
nothing else running. Every slack rests on the typical-only SRAM views and is
an estimate.

Power straps
------------

Top route 5's sign-off dropped 15.2 mV (2.16%) on VDD at the spine's east
end. Its current file put most of that along the M5 straps: up to 0.3 mA in a
0.12 um strap from the spine's lower VDD M6 strap (y = 142.23 um) down to the
rows along the near bank's edge (y = 139.59 um), 2.7 um away. The next width
in the layer's width table is 0.216 um, which cuts that resistance by 44%; the
straps keep their pitch of 10.8 um and their via stacks to M2.

.. code-block:: text

   (0.0003156, 'M5', 401.172, 141.75, 401.172, 142.29)
   (0.0003043, 'M5-M6', 401.172, 142.29, 401.172, 142.377)

Layer RC and the slew misses of top route 5
-------------------------------------------

Top route 5's global route stage found 11 slew violations, and its
extraction 652 (478 at sign-off). A fit of the extracted capacitance of
11,312 routed nets against their length on each layer gives 2% to 15% more
than the flow's layer values on M2 to M5, 32% more on M6 and 3% more on M7;
10% more in all. That is not the cause. The column fill nets carry 10.5 fF
at each bank's ``fill_data`` pin in the views timed with wires, against
0.53 fF in the views without wires that top route 5 was repaired on, so the
two bank pins added about 20 fF to a 120 um climb. On the present views the
global route stage of this run found 48 slew violations and repaired them.

Placement and tree
------------------

.. image:: top_route_7_place.png

The placed top (``make -C flow top-place-image``): the fill's column
registers (blue) along the north margin, the spine's miss (violet) and
return (red) regions, and the strip along the south edge with the ports'
registers (green).

Placement ended at -2.7 ps (TNS -6.6 ps, 5 endpoints, the miss chain's
``to_west`` registers of column 0), with 15,748 instances, the banks in and
taps and endcaps out. The busiest cuts against their horizontal tracks (M2,
M4 and M6):

.. list-table::
   :header-rows: 1

   * - band
     - busiest cut
     - nets across
     - tracks
   * - strip
     - x = 113.1 um
     - 359
     - 740
   * - spine
     - x = 319.1 um
     - 560
     - 741
   * - north margin
     - x = 103.1 um
     - 420
     - 706

M7 carries 96 to 187 nets across the middle of a near bank and 239 to 322
across a far bank, against 1,493 tracks. Each of the twelve roots took 3 to 9
delay buffers, and the banks' registers ended between 12.0 and 3.3 ps ahead
of the top registers' mean of 708.6 ps at SS (placement parasitics).

Global route
------------

The route ended without overflow after 5.6 minutes, with 794,181 um of wire.
The stage's repair started from -122.7 ps on the miss chain
(``to_west[9]`` of column 0) and ended at +0.03 ps with no violating
endpoint; repair_design inserted 61 buffers for 48 slew violations, and hold
repair inserted 416 buffers (1,172 in top route 6).

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 794181 um
   0* | ... | -122.745 | ... | 69 | u_miss_arbiter/g_column\[0\].u_column/to_west\[9\]$_DFFE_PP_/D
   final | ... | 0.031 | ... | 0 | ...
   [INFO RSZ-0032] Inserted 416 hold buffers.

Detailed routing
----------------

Detailed routing on 14 threads took 1 h 36 min (peak 17.8 GB) and ended with
no violation after 9 rounds, with 754,245 um of wire (225,178 um of it on
M7) and 251,828 vias. The first round left 10,138 markers and the second
1,776; the rest went in short rounds.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10138.
   [INFO DRT-0199]   Number of violations = 1776.
   [INFO DRT-0199]   Number of violations = 1286.
   [INFO DRT-0199]   Number of violations = 86.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:13:18, elapsed time = 01:36:06, ... peak = 17778.88 (MB)

First timing ECO
----------------

The final stage's timing ECO (extraction, repair, reroute of the changed
nets) locked every placed cell (48e812c), so 495 cells were new or changed
and 996 nets were rerouted (1,846 cells in top route 5). On the extracted
wires repair_design found 334 slew violations and inserted 281 buffers;
setup repair started from -111.4 ps on ``u_return_reduce/valid`` and ended at
+15.5 ps; hold repair inserted 93 buffers. The reroute took 95 minutes on 14
threads (24,293 markers after its first round, then 815, 468, 66, 45 for
three rounds, and 0).

The database was wrong all the same: the final report read -2,418 ps of
setup and slews up to 3.99 ns in the return reduction along the spine. The
ECO script frees the delay cells (HB*xp67) for hold repair, but freed them
before repair_design, which then took HB1xp67 as the repeater of 259 long
wires. Their new nets had no parasitics until the reroute, so the repair saw
no slew on them.

.. code-block:: text

   u_return_reduce/g_column[2].u_column/place3714/A  320.00 3990.71 -3670.71 (VIOLATED)
   ('HB1xp67_ASAP7_75t_R', 'wireN') 161
   ('HB1xp67_ASAP7_75t_L', 'wireN') 98

The delay cells are now freed just ahead of hold repair (22a7c2b); the bank's
ECO databases hold no HB1xp67 repeater, so the bank's ECO is not affected.
The final stage runs again from the routed database (``5_route.odb``).

Second timing ECO
-----------------

The final stage ran again from ``5_route.odb`` with the fix. On the same
extraction repair_design inserted 289 buffers for the 334 slew violations,
setup repair went from -111.4 ps to +15.4 ps (78 cells resized), and hold
repair inserted 93 buffers: 494 cells new or changed and 979 nets rerouted.
The reroute's first round took about 45 minutes on 14 threads and left
17,089 markers; the second left 944, and the rounds after it 613, 116, 64,
48 and 21. From then on 20 markers stayed for 25 rounds, then 17 and 8; the
router was in its 54th round of 64, with 6 markers, at the end of the
session's working time.

.. code-block:: text

   [INFO RSZ-0034] Found 334 slew violations.
   [INFO RSZ-0038] Inserted 289 buffers in 299 nets.
   0* | ... | -111.408 | ... | 91 | u_return_reduce/valid$_SDFF_PN0_/D
   final | ... | 15.386 | ... | 0 | ...
   eco: 494 cells new or changed, 979 nets rerouted

The stop ended that reroute, and the final stage ran again from the named
``6_1_fill.odb`` with ``make -C flow top-final-resume ICACHE_THREADS=14``
(8c20762; the ECO script now also destroys and reroutes the nets that
markers left after the router's last round name, up to twice). At the same
thread count the run repeated the first one exactly: the same 494 cells and
979 nets, and the same markers round by round (17,089, 944, 613, 116, 64,
48, then 20 for 25 rounds, 17, 8, 13 and 12, and 6 from round 53 on). Round
0 took about 65 minutes this time. Rounds 54 to 57 stayed at 6 markers (the
54th, a guides-tiles round, took 17 minutes on one thread), and the 58th sat
at half way with 6 markers from 08:27 for more than 75 minutes, at about 4.7
cores, and ended at 6 markers after round 63 (10:12). The first reroute pass
of the ECO script then destroyed the wires of the 3 nets that the markers
name and routed again: the router walked the whole die for another 76
minutes and ended with the same 6 markers on the same nets (11:28). The
second pass was stopped at 11:44 so that this record could land; there is
still no final database of top route 7.

.. code-block:: text

   eco: reroute pass 1, 6 markers, 3 nets named, 3 nets' wires destroyed
   violation type: Short
     srcs: obstruction: ... net:u_return_reduce/g_column\[1\].u_column/net3611
     bbox = (294.6600, 12.9600) - (294.6780, 13.2600) on Layer M3
   (6 markers: M3 at y = 12.96 to 13.26 um, the near banks' south edge, on
   net3611 and net3716; M3 at y = 264.84 to 265.14 um, the far banks' north
   edge, on net4316)

All six are M3 shorts against the banks' obstructions, 0.3 um deep at a
bank's edge over the row next to it, on nets of cells that the repair added
(the ECO's legaliser may move a repeater up to 100 by 70 um). Top route 5's
two leftover shorts were of the same kind (M3, ``column_fill_paddr[72]``
against bank 2's outer edge). Rerouting the nets does not help: the cells'
pins in the row under the bank's edge are the cause. The next attempt should
keep the rows along the banks' edges free of repair cells (a placement
blockage or padding there for the ECO's legalisation), or move those cells
one row away and route only their nets.

Each reroute of the top costs about as much as the main detailed routing's
first two rounds, whatever the size of the change, since every round walks
the whole die.

Global route against extraction
-------------------------------

The global route of the stage's final netlist, run again on one thread from
``5_1_grt.odb`` with the stage's layer settings and read on its estimate,
against the extraction that the second ECO started from (both at SS, func):

.. list-table::
   :header-rows: 1

   * - 
     - global route estimate
     - extraction
   * - worst setup
     - -31.1 ps (``to_west[27]`` of column 0)
     - -111.4 ps (``u_return_reduce/valid``)
   * - ``u_return_reduce/valid``
     - +40.8 ps
     - -111.4 ps
   * - westward_valid[3] (column 3 to 2, 71 um of it on M2)
     - 19.0 fF, 125 ps slew
     - 26.9 fF, 180 ps slew
   * - climb_spine_10_241 (122 um on M7)
     - 18.6 fF
     - 34.3 fF
   * - slew violations (320 ps, no margin)
     - 30
     - 286

Over the 6,061 signal nets of 5 fF or more on the estimate, the extraction
carries 8% more capacitance in all (median 10%). A fit of the extracted
capacitance of the 6,361 nets of 20 um or more against their routed length
a layer gives the platform's values within 2% on M2 and M7, and 9 to 26% more
on M3 to M6, so the layer values are not the cause. The misses sit on the
long buses: the fill climbs and the column request and fill buses, which run
over the banks in bundles on adjacent tracks, carry up to 1.9 times their
estimate (coupling to their neighbours), and the return reduction's westward
chain runs 100 um on M2 at 40% over its estimate. The stage's final netlist
also reads 30 slew violations on the new route's estimate, which the stage
had not repaired: it repairs slew before setup and hold, routes the changed
nets again after each, and checks slew no more after the last route. The climb buffers in the north
margin (``climb_north_*``, BUFx4 driving the four columns' registers) drive
60 to 72 fF on the extraction, and their registers' inputs see 437 to 470 ps.

The top flow now repairs with the bank's margins (40 ps setup, 25% slew and
capacitance) and repairs slew and hold once more on the stage's final route
(eca371e), so that the timing ECO on the extraction is small. Top route 7
predates that change; the next top build is its first run.

Not run when this record was written: the final database, sign-off, flat timing, the clock tree check and the scan
flush on the routed top.
