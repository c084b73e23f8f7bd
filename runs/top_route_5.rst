Top route 5: the miss registers in the spine
============================================

Top RTL of e6ad177, the signed-off bank's views (bank route 3, a16afac), the
63-row strip, and the miss registers of each column in the spine's middle
rows from the channel west of the column to the end of the bank's narrow pins
(``ICACHE_MISS_REGION = spine``, 5fdd465). Floorplan, placement, tree and
global route on 4 threads from the synthesis of top route 3, detailed routing
and the final stages on 8. Every slack rests on the typical-only SRAM views
and is an estimate.

Placement and tree
------------------

Placement took 5 minutes and met setup with placement parasitics and ideal
clocks (+3.7 ps, TNS 0). The worst paths are still the miss chain from column
3's choice to column 0's stage register, now with 100.7 ps of wire against
77.5 in top route 3, since the chain leaves each column from the spine
instead of the channel. The tree put every bank's registers within -0.6 and
+1.9 ps of the top registers' mean arrival at SS (top route 3: -3.6 to
-0.7 ps), and its repair inserted 2,243 hold buffers.

.. code-block:: text

   top registers: 3405 clock pins, arrival 612.4 to 641.0 ps, mean 625.6 ps
   g_bank[3].u_bank     clock pin 397.7 ps, registers 625.0 ps, -0.6 ps against the top's mean
   g_bank[6].u_bank     clock pin 400.2 ps, registers 627.5 ps, +1.9 ps against the top's mean

.. figure:: tic_icache_place_5.png

   The placed top: miss registers (purple) in the spine at the west end of
   each column, the return (red) along it, the strip's units below.

Global route
------------

The first global route ended without overflow after 3 extra rounds, in 2
minutes, against overflow 7 after 30 rounds and 37.5 minutes in top route 4,
and with no ``-allow_congestion``. The incremental routes after the repair
left no overflow either.

.. code-block:: text

   Total          5684952       1162712           20.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 701641 um
   [INFO GRT-0303] Global routing runtime = 00:02:01

.. list-table:: Nets across the spine at each column's west end, top route 4 against top route 5
   :header-rows: 1

   * - x (um)
     - 114 (column 1)
     - 217.7 (column 2)
     - 225
     - 318 (column 3)
   * - top route 4, nets (usage of 743)
     - 520 (699)
     - 502 (693)
     - 502 (675)
     - 477 (694)
   * - top route 5, nets (usage of 743)
     - 446 (661)
     - 458 (669)
     - 472 (690)
     - 455 (662)

At x = 217.74 um the miss payload of column 2's banks no longer crosses (92
nets); the chain to column 1 (38 nets of ``westward``) and 33 of the miss
logic remain. The stage's repair started from -76.7 ps (top route 4: -161.4
ps), again on the chain into column 0's stage register, and ended at
-10.1 ps on one bank ``scan_in`` (``g_bank[5].u_bank/scan_in[0]``, from the
lock-up latch behind bank 6) after 419 hold buffers.

.. list-table:: The global route stage, top route 4 against top route 5
   :header-rows: 1

   * - figure
     - top route 4
     - top route 5
   * - overflow after the route
     - 7 (2 tiles)
     - 0
   * - route time
     - 37.5 min
     - 2.0 min
   * - wire length
     - 737,235 um
     - 701,641 um
   * - setup before the timing repair
     - -161.4 ps
     - -76.7 ps
   * - setup at the end of the stage
     - -5.6 ps
     - -10.1 ps
   * - hold buffers of the stage
     - 373
     - 419

Detailed routing
----------------

Detailed routing ran from the stage's database with the flow's 64-round
limit on 8 threads, beside other runs, and took 2 hours 30 minutes (peak
14.3 GB). The first round left 7,925 violations, the fifth 19, and from the
seventh round on only one net was left, ``column_fill_paddr[72]``, a fill
header bit of column 2 that climbs from the strip over bank 2. It ended with
two shorts on M3, where that net crosses the 0.3 um blockage that the
floorplan lays over the bank's outer edge (y = 18.09 to 18.39 um):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7925.
   [INFO DRT-0199]   Number of violations = 1429.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 2.
   violation type: Short
     srcs: obstruction: ... net:column_fill_paddr\[72\]
     bbox = (221.1480, 18.0900) - (221.1660, 18.3900) on Layer M3

The net climbs to M7 in the strip's top row under the bank, where the column
registers fill the rows and the blockage leaves M3 to M6 no room above them.
Its cause has not been worked further here.

Final stage
-----------

The final stage ran with the bank views rewritten on their extracted
parasitics (92910b8). ``names.tcl`` renamed the 23 nets of the clock
structure that share a name with their buffer (51466c3), and the timing ECO
extracted the routed top:

.. code-block:: text

   extracted: setup -104.4 ps, hold -11.0 ps, setup tns -3140.2 ps
   g_column[2].u_fill/_461_/Y            320.00  501.72 -181.72 (VIOLATED)
   [INFO RSZ-0034] Found 652 slew violations.

The worst setup path ended at ``u_return_reduce/status[0]``, and the worst
slews are the column fill drivers whose nets climb 120 um over a near bank
on M7, where no repeater can stand. The global route stage's repair had seen
11 slew violations on its parasitics estimate, so the flow's layer figures
(the platform's ``setRC.tcl``) and the extraction disagree on these long M7
nets; this was not measured further. The ECO's repair resized 354 cells and
inserted 318 buffers for slew, took setup to +15.5 ps (149 endpoints) and
hold to +5.1 ps (155 buffers), all on the parasitics before its reroute.

The first attempt stopped in legalisation: six of the new repeaters stood
over banks, beyond the legaliser's default reach of 100 rows
(``DPL-0036``). ``ECO_MAX_DISPLACEMENT`` now lets the top's ECO move them up
to 100 by 70 um (ad2b6fc). The second attempt changed 1,846 cells and
destroyed the wires of 3,175 nets, and its detailed route was no faster than
the first full route (6,350 violations at 30% of its first round after 25
minutes). It was stopped there: this build's tree is balanced against the
views timed without wires, and top route 6 and the north fill floorplan
replace it. Not run on this build: the final report, GDS, sign-off, flat
timing, IR drop.

.. list-table:: Top route 5 at each stage (SS setup, FF hold; estimates)
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - parasitics
   * - placement
     - +3.7
     - not judged
     - placement, ideal clocks
   * - end of the global route stage
     - -10.1
     - +10.0 (repair margin)
     - global route
   * - after detailed routing
     - -104.4
     - -11.0
     - extracted, views with wires
   * - after the ECO's repair, before its reroute
     - +15.5
     - +5.1
     - extracted, views with wires

Sign-off checks on the routed top, before its ECO
-------------------------------------------------

``signoff run signoff/tic_icache.toml -j 4`` ran every check but ``lock``,
``drc``, ``coverage``, ``mutants``, ``frozen``, ``rebuilt``, ``faults`` and
``record`` on the final database written straight from the routed one
(``do-6_final.sdc do-6_report do-gds`` after ``names.tcl``, without the
timing ECO), with the bank views timed on wires. It took 21 minutes.

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, macros, crossings, parasitics, corners,
         exceptions, constrained, sdc, bench, rtl, power, gatesim, goals
   OPEN  electrical   fail slew/func/SS: 478 pins over; worst g_column[2].u_fill/_461_/Y 0.5017 ns (at most 0.32)
                      fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0] ...
   OPEN  slack        fail setup/func/SS: -0.1044 ns, g_bank[7].u_bank/ret_status[0] to u_return_reduce/status[0];
                      115 of 9855 endpoints miss, by 3.111 ns in all
                      fail hold/func/FF: -0.004709 ns, fill_data[226] to u_fill_port/data[226]; 13 of 9983 endpoints miss
   OPEN  routing      fail rules/Short/M3: 2 ... column_fill_paddr[72] ... at 221.157 18.240 um
   OPEN  ir           fail drop/VDD: 2.1646 % (at most 2), 15.2 mV at place5027 (406.242, 139.59)
   FAIL  lvs, clocks, levels: only their pending rows, under which nothing fails
   N/A   antenna      the kit has no antenna rules

.. list-table:: Figures of that run (estimates on the typical-only SRAM views)
   :header-rows: 1

   * - figure
     - value
   * - setup, SS func / shift
     - -104.4 / +243.7 ps
   * - hold, FF func and shift; SS
     - -4.7 ps; +27.6 ps
   * - clock latency at SS, skew, port skew
     - 639.1 ps, 121.7 ps, 33.1 ps
   * - clock slew at TT
     - 52.0 ps
   * - static drop, VDD (VSS within 2%)
     - 2.16%, 15.2 mV at the spine's east end
   * - power on the workload at TT
     - 148.9 mW, 136.8 of it in the banks' stated figures
   * - placed cells of the top, wire length
     - 17,488, 666,686 um

What the ECO was to repair (slew, the setup misses and the 13 hold misses)
stands here unrepaired, as the record above explains. Two failures are new
causes: the scan chains' stitching had moved every ``scan_out`` port onto
the last flop's output net, which also drives logic, so the ports lost their
buffers (fixed in ``scan_chains.tcl`` for the next placement), and VDD drops
2.16% at the east end of the spine, where the grid's last M5 straps stand and
the return's registers and hold buffers are densest; this was not analysed
further. LVS, the clock checks and the levels check pass on a routed top for
the first time, and their pending rows are removed. DRC was not run.

Flat timing
-----------

``make flat-timing`` read sign-off's outputs of this top and of bank route 3
(both netlists, every bank copy with the bank's own SPEF) and timed the whole
cache flat. In ``func`` mode, case analysis of ``scan_en`` reached every
scan flop's SE pin (27,715 of 27,715), and the checks from the lock-up
latches into the next bank's scan flops are excepted by the functional
constraints (af3ecce).

.. code-block:: text

   flat timing: mode func, corner SS
   linked: 178344 leaf cells, 8 bank instances
   scan enable: 27715 of 27715 SE pins held at 0 by case analysis
   clock arrival, top registers: 3405, min 602.1, mean 633.0, max 666.0 ps
   clock arrival, bank registers: 24464, min 669.2, mean 718.9, max 774.7 ps
   setup: worst slack -96.8 ps, TNS -3115.4 ps, 115 violating endpoints, 4 violating paths across a bank edge
   hold: worst slack 1.0 ps, TNS 0.0 ps, 0 violating endpoints

Flat, the banks' registers see the clock 86 ps after the top's mean, the
offset that the views timed without wires hid (the top's tree was balanced
to them). The worst paths are those of the top's own check: bank 7's return
status into the return reduction (-96.8 ps), the miss chain into column 0's
stage register (-74.3 ps) and the snoop table's tail pointer into the snoop
queue (-58.5 ps), all left for the timing ECO that did not finish.

.. code-block:: text

   flat timing: mode func, corner FF
   hold: worst slack -6.6 ps, TNS -27.1 ps, 13 violating endpoints, 0 violating paths across a bank edge

At FF the 13 hold misses are the fill port's inputs that the top's own check
also shows (-4.7 ps there); none crosses a bank edge. The ``shift`` runs had
not finished when this record was written.
