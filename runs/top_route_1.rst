Top route 1: clock tree by band, routing and the final database
================================================================

Top RTL of d044aeb, the placement of ``top_place_3.rst`` (bank flow's views of
``build/views``), flow of this record, 4 threads, ``make top-cts``,
``make top-route`` and ``make top-final`` in turn.

Clock tree
----------

The first tree was the stock one: one H-tree for the register sinks and a
macro tree for the eight bank clock pins. The tree builder takes the banks'
insertion delay from the clock tree path arcs of their views (176 and 284 ps
at SS) and delayed the register tree by two buffers to match. The register
mean then came 333 ps after the bank pins. The register tree itself did not
fit the floorplan. The sinks lie in the strip and the spine only, its branch
points fell over the banks, and its leaves were repeated across them. The
arrivals below were measured on the same tree built again in a separate
session from the same placement:

.. code-block:: text

   register clock arrival at SS, ps:  strip 1069.7 to 1265.9, spine 1038.1 to 1212.4
   [INFO RSZ-0046] Found 2265 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4993 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The hold misses were at the port registers (input delay counted from the
mean arrival, up to -129 ps at FF) and between the bands and the banks (-75 ps
from the banks into the return). ``cts.tcl`` now gives the strip, the spine
and the bank clock pins a tree each, from root buffers at the middle of the
die, and ``post_cts.tcl`` delays the strip and spine roots (11 and 5 buffers)
until their register means equal the bank pins' mean plus 230 ps, the
midpoint of the banks' arcs.

.. code-block:: text

   clock strip: 11 delay buffers, -4.6 ps short of the banks' registers
   clock spine: 5 delay buffers, 7.3 ps short of the banks' registers
   top registers: 3353 clock pins, arrival 1128.5 to 1178.7 ps, mean 1150.5 ps
   g_bank[1].u_bank  clock pin 893.3 ps, with the insertion delay 1177.5 ps
   g_bank[0].u_bank  clock pin 937.6 ps, with the insertion delay 1221.8 ps
   [INFO RSZ-0046] Found 1267 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2649 hold buffers.

(The ``with the insertion delay`` figures add the largest arc, 284 ps.) The
eight bank pins are 46 ps apart: the outer columns are later than the inner
ones. Setup after the tree's repair was -2.9 ps, on one miss request path.

Global routing
--------------

The flow's global route (30 rip-up rounds) ended with no overflow on any
layer, 726,283 um of wire. Repair on the global route's parasitics left setup
at +0.6 ps and hold at -0.7 ps on one lock-up latch, where the repair stopped
short of its 10 ps margin.

.. code-block:: text

   Total          5829929       1203377           20.64%             0 /  0 /  0
   final |   14 |   50 |   26 |  3 |  18 |  +0.0% |   0.597 | ... | u_response/fetch_rsp_status[2]

Detailed routing
----------------

The first round of detailed routing alone took about 45 minutes on 4 threads
(10% of the work every 4 to 5 minutes), so the run was limited to two rounds
(``DETAILED_ROUTE_END_ITERATION=2`` on the command line) for the final
database to exist in time. While it ran, it was held for two minutes and a
database without detailed routing (``SKIP_DETAILED_ROUTE=1``: cells, power
grid and bank GDS, no signal wires) was taken through the final stage, so that
a ``6_final.odb`` and ``6_final.gds`` stood in ``build/flow/tic_icache`` before
the routed ones replaced them. The first GDS merge stopped on the SRAM
macros, which the bank's GDS holds as empty cells:

.. code-block:: text

   [ERROR] LEF Cell 'fakeram7_256x34' has no matching GDS/OAS cell. Cell will be empty.
   [ERROR] LEF Cell 'fakeram_32x46' has no matching GDS/OAS cell. Cell will be empty.

and ``GDS_ALLOW_EMPTY`` now names them.

The first round left 9,215 violations, most of them on M2 around the cells'
pins, and the second had brought them to 7,530 a fifth of the way through,
at the same pace:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9215.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    144      0    146      0     53      0     41      0
   EOL                  0    316      0    115      0    111      0      9      0      3      0      1
   Metal Spacing        9    193      0    445      0    322      0     21      0     27      0      3
   Recheck              8   1080      0    787      0    300      0    106      0     50      0     13
   Short                0   1029     62    333     10    419     15    175      8    175      7     35
   eolKeepOut           0   1579      0    416      0    520      0     64      0     47      0     18
   [INFO DRT-0267] cpu time = 03:21:26, elapsed time = 00:53:17, memory = 9952.11 (MB)
   Total wire length = 691088 um.
       Completing 20% with 7530 violations.

The second round was stopped there, since it would not have ended
for about another hour, so this run has no routed database.

Where it stands
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock: top registers, SS
     - 1128.5 to 1178.7 ps, mean 1150.5 ps
   * - clock: bank pins plus 230 ps, against the top's mean
     - -28 to +17 ps
   * - setup WNS, TNS at SS (global route parasitics, after repair)
     - +0.6 ps, 0
   * - hold WNS (global route parasitics, after repair to a 10 ps margin)
     - -0.7 ps, one lock-up latch
   * - hold buffers (clock tree stage)
     - 2,649
   * - global route overflow
     - 0
   * - detailed routing violations after the first round
     - 9,215
   * - ``6_final.odb``, ``6_final.gds``
     - written without detailed routing (no signal wires)

Not run: sign-off, extraction of a routed database, the flow's drop analysis
(``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` were left empty for the
final stage to save time), DRC of the GDS. The next run needs the detailed
routing time first: at 4 threads the first round alone takes 50 minutes,
and the M2 violations around the pins of the strip's dense rows are the
likely cost.

