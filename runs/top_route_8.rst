Top route 8: the release top from an empty build folder
=======================================================

The release top on the north fill floorplan, built from an empty build folder
with the fixes that top route 7 called for: the bank's repair margins for the
top (setup 40 ps, slew and capacitance 25%) and a slew and hold repair on the
global route stage's last route (eca371e), the return reduction's own
registers in column 0's return region (27937c3), and the timing ECO's keep-out
of two rows past the rows' halo along the banks' north and south edges
(0e1458e). Every slack rests on the typical-only SRAM views and is an estimate.

Bank and committed views
------------------------

The build folder was empty, so the bank was built again first (8 threads, 52
minutes from synthesis to the final database, 22.6 of them in detailed
routing). Its sign-off run (``signoff run signoff/tic_bank.toml -j 4``) passed
again, with the same wire length (196,997 um) and hold slack (+5.6 ps at FF)
as the recorded run and +2.1 ps of setup against the recorded +2.4 ps; the
record check passed.

.. code-block:: text

   SIGNOFF PASS tic_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its abstract and Liberty views are now committed in ``views/tic_bank``
(5898cd0), so that the top no longer waits for the bank. Writing them a second
time at 2 threads instead of 8 gave the same bytes, and
``make -C flow bank-views-check`` compares a bank build's views with the
committed files. The mean register latencies behind the views are 286.8 ps at
SS, 216.3 ps at TT and 175.9 ps at FF.

Placement and tree
------------------

Synthesis to placement took 10 minutes on 7 threads (the count that the
release run now gives the top's placement). Placement ended at -0.04 ps (one
endpoint, ``u_return_reduce`` to ``u_response``) with 16,729 instances, the
banks in and taps and endcaps out. The clock tree put every bank's registers
between 10.8 and 4.4 ps ahead of the top registers' mean of 707.9 ps at SS
(placement parasitics).

Global route
------------

The first route ran its 30 rounds in 16 minutes and stopped with overflow 1
in two tiles, both at x = 228.0 to 228.57 um: one over bank 2 (y = 126.5 um)
on ``column_buffer_2_129_net``, the column's ``probe_tag[11]`` climb, and one
over bank 6 (y = 157.9 um) on ``g_bank[2].bank_scan_out[10]``.

.. code-block:: text

   M6              509073        107037           21.03%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

Over a bank only M7 is free, and the banks' edge pins stand six to a tile on
M5. One of the top's M7 strap pairs covers x = 228.8 to 230.37 um, over the
pins of ``probe_op``, ``probe_valid`` and ``probe_tag[0]`` to ``[11]``, so those
climbs crowd into the tracks beside it, and two of them took a tile of
horizontal wiring over the bank. Top route 7, from a placement at 8 threads,
routed without overflow, so the floorplan sits at the limit there. The route
is now kept with its overflow for detailed routing (5181f6b), which has the
spine's horizontal layers for the jog. The straps were not moved in this run.

The whole global route stage took 29 minutes. Its repair found 287 slew
violations at the 25% margin and inserted 283 buffers, and setup repair went
from -64.2 ps (``to_west[4]`` of column 0's miss chain, 106 endpoints) to
+31.8 ps, short of its 40 ps margin. Hold repair inserted 235 buffers. The
repair on the stage's last route (``global_route_post.tcl``) found 97 more
slew violations at the margin and 5 hold endpoints, and the stage ended with
no slew or capacitance violation at the limits:

.. code-block:: text

   [INFO RSZ-0034] Found 287 slew violations.
   [INFO RSZ-0038] Inserted 283 buffers in 259 nets.
   0* | ... | -64.153 | -20962.9 | -1664.8 | 106 | u_miss_arbiter/g_column\[0\].u_column/to_west\[4\]$_DFFE_PP_/D
   final | ... | 31.836 | -20279.9 | 0.0 | 1 | u_miss_arbiter/g_column\[0\].u_column/to_west\[15\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 235 hold buffers.
   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   global route end: setup 21.1 ps, hold 10.0 ps, setup tns 0.0 ps

Detailed routing
----------------

Detailed routing on 11 threads took 46 minutes (peak 18.5 GB), with 777,036
um of wire (223,623 um of it on M7) and 263,832 vias. The first round left
9,881 markers and the second 1,770; from the eighth round on 7 stayed, then
one from round 38 to the end:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: (5 times) net:net6467
     bbox = (214.6350, 58.6880) - (214.7040, 58.7200) on Layer M6

``net6467`` is a repeater net of the repair, from ``wire6471`` in the channel
west of bank 2 to ``wire10257`` in the strip. It rises from M6 to M7 at x =
214.608 um, on the last M7 track before the 0.3 um edge block that the
floorplan puts on M2 to M6 along bank 2's west side. The via's M6 landing
stands 0.069 um from that block. The block is 0.3 um wide, so the M6 spacing
table asks 0.072 um, while the router keeps the 0.032 um of a narrow shape
and puts the landing back on every round.

Timing ECO
----------

The final stage's ECO now reports the extraction before it repairs:

.. code-block:: text

   eco: extraction: setup -30.4 ps, hold -6.0 ps, 29 slew and 0 capacitance violations
   eco: the routed database has 1 markers on 1 nets
   eco: 20576 cells locked, 0 cells of the patch free
   eco: 16 edge blockages of 2 rows for legalisation
   0* | ... | -30.440 | ... | 41 | u_miss_arbiter/g_column\[0\].u_column/to_west\[15\]$_DFFE_PP_/D
   final | ... | 3.395 | ... | 1 | u_miss_arbiter/g_column\[0\].u_column/to_west\[15\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 44 hold buffers.
   eco: 366 cells new or changed, 755 nets rerouted

The global route stage's last estimate of +21.1 ps became -30.4 ps on the
extraction, again on the miss chain's ``to_west`` registers of column 0. The
repair inserted 62 buffers for 115 slew violations at its 10% margin, resized
65 cells for setup (to +3.4 ps on its estimate, short of the 15 ps margin) and
inserted 44 hold buffers. No new or moved cell landed in the banks' edge
bands. The reroute's first round took about 8 minutes on 11 threads (top route
7's took 45 to 65 minutes on 14), and the markers went 6,826, 329, 265, 18, 13,
13 and then 1 for the remaining rounds: the same M6 spacing marker on
``net6467``. The ECO's first marker pass rerouted that net and was at 10
markers when it was stopped, since the same router would put the landing back.
The final stage was started again from the named ``6_1_fill.odb`` without the
marker passes and with the new marker fix (ab60a26), which blocks the marker's
box on its layer, grown 0.1 um across and 2 um along, while the net is routed
again.

Marker fix and final database
-----------------------------

The marker fix blocked M6 at x = 214.535 to 214.804 um and y = 56.688 to
60.720 um while ``net6467`` was routed again. The keep-out covered the wires
of other nets, so the first round read 64 markers, then 56, 56, 2, 2 and 0:
the final database has no routing marker. Fill, the final report and GDS
followed, and the whole final stage took about 70 minutes on 11 threads.

The final report then read setup -607.8 ps at SS and slews up to 1.81 ns,
on the spine's return and miss chains:

.. code-block:: text

   u_return_reduce/g_column[1].u_column/g_lane[7].g_own.data_q[3]$_DFF_P_/D  -607.76 (VIOLATED)
   u_miss_arbiter/g_column[0].u_column/to_west[15]$_DFFE_PP_/D               -588.36 (VIOLATED)
   u_return_reduce/g_column[1].u_column/wire10822/A   320.00 1805.36 -1485.36 (VIOLATED)

The ECO's reroute had made long detours. ``u_return_reduce/chain_data[827]``,
from an OR3x1 in column 2 to the ECO's buffer ``wire10822`` 47 um west, was
routed 433 um long, mostly on M2 and M3. Over the nets of more than 20 um:

.. list-table::
   :header-rows: 1

   * - database
     - nets
     - over twice their half perimeter
     - over four times
   * - main route (``5_route.odb``)
     - 7,008
     - 28
     - 0
   * - nets that the ECO routed again (``6_final.odb``)
     - 194
     - 19
     - 8

The ECO's session loads the database without the top's ``setup.tcl``, so its
incremental global route sees the banks as blocks, with no M7 over them, and
without the top's layer settings. That is the likely cause; the ECO and the
marker fix now source the design's ``FASTROUTE_TCL`` first (a2397bd). The
final stage was run again with that fix in a copy of the build folder on 4
threads, beside the sign-off run below.

Sign-off run
------------

``signoff run signoff/tic_icache.toml -j 10 --record`` on the final database
with the ECO's detours took 25 minutes and failed only slack and electrical.
Every other group passed, among them DRC, LVS, routing, IR drop, clocks,
levels, rtl and macros (whose ``tool:`` rows had gone earlier):

.. code-block:: text

   FAIL  electrical   1 of 13 items passed
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.60776 ns ... 138 of 9855 endpoints miss
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL tic_icache (not signed off): 27 passed; failed: slack, electrical

The static drop is 7.67 mV (1.10%) on VDD and 7.98 mV (1.14%) on VSS at 149.4
mW, within the 2% limit (top route 5: 2.16% on VDD with 0.12 um M5 straps).
Hold passes at every corner (+4.8 ps). The ``rtl`` group's note names the 10
``u_response`` compare points that rest on 20,000 random cycles rather than a
proof. The run wrote its figures to ``runs/signoff.csv`` although it failed;
they were not kept, since that file holds passing runs. Its misses stand in
``signoff/pending``.

Final stage again with the global route settings
------------------------------------------------

The final stage ran again at 11 threads from the routed database with
a2397bd, in 63 minutes. The extraction and the repair were the same (366
cells, 755 nets), the reroute's first round read 5,433 markers instead of
6,826, and the same M6 marker on ``net6467`` was left, which the marker fix
cleared again (65, 57, 57, 2, 2, 0). The detours are gone:

.. list-table::
   :header-rows: 1

   * - nets over 20 um that the ECO routed again
     - count
     - over twice their half perimeter
     - over four times
   * - without the top's global route settings
     - 194
     - 19
     - 8
   * - with them (a2397bd)
     - 204
     - 2
     - 0

Its final report still reads -151.0 ps of setup at SS (TNS -4,111 ps), on the
miss chain's ``to_west`` registers of column 0, and slews up to 564 ps
(``place4264/A``, on a 176 um net of the miss chain), against +3.4 ps on the
ECO's own estimate. The ECO's repair times its new and rerouted nets without
their wires, so a second repair on the extraction after the reroute is the
next step, as for the ECO bank.

Open
----

- A second timing repair on the extraction after the ECO's reroute, at the
  top as at the ECO bank.
- The top's sign-off, flat timing, the clock tree check, the scan flush and
  the recount on that database.
- The ECO bank's setup miss on the present flow (``signoff/pending``).

The second whole sign-off run (``signoff run signoff/tic_icache.toml -j 12``,
pending rows in place) on that database gives:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 19 pins over; worst u_miss_arbiter/g_column[1].u_column/place4264/A 0.5644 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.15098 ns (at least 0), u_miss_arbiter/g_column[3].u_column/chosen_q[0]$_SDFF_PN0_/QN to
           u_miss_arbiter/g_column[0].u_column/to_west[21]$_DFFE_PP_/D; 127 of 9855 endpoints miss, by 2.958 ns in all
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed

Every other group passed, DRC included, and the run ended with the three
listed misses:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN tic_icache (not signed off): 27 passed; open: slack, electrical, record
