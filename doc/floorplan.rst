Bank floorplan
==============

The bank is laid out in its own R0 coordinates with its interface edge to the
south. The top places the far row as drawn and mirrors the near row about the x
axis (MX), so that every interface edge faces the spine. Data flows from the
pins at the south edge through the input registers and the fill buffer, up to
the tag row across the middle, and on to the data row along the north edge. The
read data comes back down to the return register at the south edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size (um)
     - note
   * - die (outline)
     - 95.58 x 120.15
     - origin at its south-west corner
   * - core
     - 94.50 x 119.07
     - 0.54 um inset on every side, 1,750 sites by 441 rows
   * - data macro ``fakeram7_256x34``
     - 8.93 x 42.00
     - pins on the west edge in R0, M4
   * - tag macro ``fakeram_32x46``
     - 6.08 x 11.20
     - pins on the west edge in R0, M4

The flow is ORFS on the ASAP7 platform, driven from ``flow/Makefile``. The
floorplan scripts run between its stages on the database itself:
``scripts/bank_scan.py`` (flop swap, and chain stitching after global
placement), ``scripts/place_bank_macros.py`` and ``scripts/place_bank_pins.py``.
The power grid is ``flow/tic_bank/pdn.tcl``.

Outline
-------

The outline is set by the area at the start of placement and the start
utilization of 54% (cells and macros over the core, the tap cells counted as
cells). Synthesis is flat: on one RTL it gave 18,751 cells and a worst slack of
-54 ps after placement, against 23,355 cells and -142 ps with every module
kept. With two fill-buffer entries the RTL synthesizes to 17,609 cells with
the 16 macros and 3,042 flops. Before placement the flow removes the buffers
of synthesis and swaps the flops for scan flops.

.. list-table:: Area at the start of placement
   :header-rows: 1
   :widths: 60 40

   * - item
     - um\ :sup:`2`
   * - eight data and eight tag macros
     - 3,545
   * - 16,172 standard cells, with 3,042 scan flops
     - 2,458
   * - 2,927 tap cells
     - 85
   * - total
     - 6,088
   * - core at 54%
     - 11,274

We take 1,750 sites (94.50 um) and 441 rows (119.07 um), 11,252 um\ :sup:`2`,
which gives 54.11%. In the top floorplan the four columns stand 103.68 um
apart, with channels of 8.1 um, and span 406.62 um. The two rows with the
south strip and the spine of 11.88 um each take 2 x 120.15 + 23.76 =
264.06 um of height, and the north margin, which holds the fill's column
registers, and the other margins bring the die to 416.34 by 277.56 um. With
three entries (bank placement 3) the same rules gave 97.416 by 122.85 um.

The check in ``tests/check_floorplan.py`` holds the start utilization to 54%
within one point, so an RTL change that moves the area by more than about
110 um\ :sup:`2` shows up in CI and the outline is derived again.

Macros
------

The placement script finds the macros by master name. A data macro's word is
found from its data flow, by following its read data to the ``ret_data`` bits
that it reaches. A tag macro is a virtual or a reverse tag by its instance path
(``u_tag`` or ``u_reverse``), and its way is the index of its generate block.

Every row of macros is divided into four quarters of the core width, and each
quarter holds one pair. The west macro of a pair is mirrored (MY), so the two
macros' pins face each other across the pair's pin channel.

- Data row: data macros 0 to 7 from west to east (macro ``d`` holds byte lanes
  ``4d`` to ``4d+3``), the row's top within one row of the core's north edge.
- Tag row: reverse-tag ways 0 and 1, virtual-tag ways 0 to 3, reverse-tag ways
  2 and 3. The virtual-tag pairs take the middle quarters, under the middle of
  the data row, because the compare of all four ways drives the address of
  all eight data macros. The row is centred between the core's south edge and
  the data row.

.. list-table:: Macro rows (lower-left corners)
   :header-rows: 1
   :widths: 20 40 40

   * - row
     - x (um)
     - y (um)
   * - data
     - 1.242, 14.472, 24.840, 38.070, 48.492, 61.722, 72.090, 85.320
     - 77.49
   * - tag
     - 3.024, 15.552, 26.622, 39.150, 50.274, 62.802, 73.872, 86.400
     - 33.21

Between the rows lies a band of 33.1 um for the tag compare, the valid bits,
pointers and pseudo-LRU state and the fill write. South of the tag row a band
of 32.7 um holds the input registers, the fill buffer and the return register,
next to their pins.

Keep-outs and channels
~~~~~~~~~~~~~~~~~~~~~~

No rows are laid within 1.08 um of a macro's east or west edge or within
0.54 um of its north or south edge (``MACRO_ROWS_HALO_X`` and ``_Y``). The
1.08 um next to a pin edge leave about 22 M5 and 30 M3 tracks for the vias out
of the M4 pins, whose pitch is 0.096 um on a tag macro and 0.528 um on a data
macro.

The SRAM views ask 50 ps of hold at every corner, which takes about five
buffers on each macro input. A data pair has 88 inputs, and a tag pair 106.

.. list-table:: Pin channels
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - pair
     - channel (um)
     - rows inside (um)
     - hold buffers (um\ :sup:`2`)
     - channel rows (um\ :sup:`2`)
   * - data
     - 4.32
     - 2.16
     - 440 x 0.073 = 32
     - 2.16 x 42.0 = 91
   * - tag
     - 6.48
     - 4.32
     - 530 x 0.073 = 39
     - 4.32 x 11.2 = 48

The data channels hold their hold buffers at about 35% density. The tag
channels would need 80%, so some of their buffers go to the rows just north and
south of the channel mouths. The backs of two pairs stand 1.4 um apart in the
data row, closer than two keep-outs, so no rows lie there.

Pins
----

All 753 signal pins, ``clk`` among them, are on the south edge, on M5 at the
die's edge (0.024 by 0.192 um, on the M5 tracks). M5 is the vertical layer
that the placer offers for a horizontal edge. The top reaches them from its
M7 over the spine through a via stack. The order from west to east is the
top's frozen order:

- the 233 narrow pins, two tracks apart from the core's west edge: ``clk``,
  ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``cfg_*``, ``req_*``,
  ``ret_valid``, ``ret_status``, ``ret_way``, ``miss_*``, ``probe_*``,
  ``perr_*`` and the narrow ``fill_*`` header;
- then 520 lane pins spread evenly to the core's east edge (about 0.14 um
  apart): for byte lane ``L`` from 0 to 31, the bit pairs ``ret_data[b]``,
  ``fill_data[b]`` for ``b`` from ``8L`` to ``8L+7``, with ``ret_parity[d]``
  before lane ``4d``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - pitch (um)
   * - M1, M2
     - follow-pin rails, 0.018 um
     - 0.54
   * - M5
     - VDD and VSS straps, 0.12 um, 0.072 um apart
     - 5.4
   * - M6
     - VDD and VSS straps, 0.288 um, 0.096 um apart, the bank's supply pins
     - 5.4

The M5 straps run over the macros and cross their horizontal M4 supply rails,
where the SRAM grid adds the M4 to M5 vias. The M6 straps are the pins that the
top's M7 straps join. No signal or supply shape lies above M6. The widths and
pitches are those of the platform's stock grid. The static drop against the
bank's 1% share has not been analysed yet: it needs the workload's power and
the top's M7 straps as the feed.

Scan
----

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same drive and
threshold, with ``SE`` on ``scan_en``. ``SDFH`` has only ``QN``, so each chain
inverts from flop to flop. After global placement the flops are sorted from
west to east and cut into 16 strips of equal count. Chain ``i`` runs through
strip ``i`` from ``scan_in[i]`` to ``scan_out[i]``, each through a port buffer.
Inside a strip the flops of one clock net (the free-running clock or one clock
gate's output) follow each other, each net's flops north along the west half
of their spread and back south along the east half, so that a chain crosses
between leaf trees only where it changes net. Stitched by location alone, the
chains crossed between the gated and ungated trees at almost every step, and
about 600 scan inputs missed hold after the tree (runs/bank_cts_1.rst). The
top holds the lock-up latch behind every bank's ``scan_out``. The 3,042 flops
give 16 chains of 190 or 191.

Checks
------

``make -C flow ci-bank`` runs synthesis through detailed placement and then
these checks on the placed database:

- ``flow/lib/check_placed.tcl``, in functional mode and in the flow's mode:
  any STA message while the committed SDC is read (a name that matches
  nothing), ``check_setup`` (unconstrained endpoints, unclocked registers,
  loops), macros that are not fixed, lie outside the core, are off the site
  grid or overlap, ``check_placement``, and supply pins that are not on their
  net, with ``check_power_grid`` on VDD and VSS;
- ``signoff run signoff/tic_bank.toml --early`` on the placed database;
- ``tests/check_floorplan.py``, which holds the design to this floorplan: the
  start utilization, outline, keep-outs, macro rows, orientations and lane
  order, the pin side, layers and order, the supply pins and grid layers, and
  the 16 chains through every scan flop with ``SE`` on ``scan_en``.

Shift mode is left to sign-off, because with ``scan_en`` held at 1 OpenSTA
passes no clock edge through the ``ICGx1`` cells and reports their registers
as unconstrained. ``make -C flow bank-test-cases`` shows both of the project's
checks failing on the bad inputs in ``tests/cases`` with their own verdict:
exit status 1 and the check's ``FAIL:`` lines. A check that cannot run (a
missing database, an exception) exits with status 2, and the case then fails.

Placement
---------

The routed bank of bank route 2 (runs/bank_route_2.rst) meets every check of
sign-off. The figures are sign-off's, on extracted parasitics, in functional
mode. They rest on the typical-only macro views with their 10% derate and
are estimates until the views are characterised.

.. list-table::
   :header-rows: 1

   * - after
     - cells
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - synthesis
     - 17,374
     -
     -
   * - routing, extracted
     - 20,091
     - +7.2
     - +1.4
   * - timing ECO, sign-off
     - 20,091
     - +2.4
     - +5.6

Cell counts include the 16 macros and leave out tap and filler cells. After
the clock tree, 1,295 endpoints missed hold, most of them the data macros'
``wd_in`` (50 ps of hold), scan inputs where a chain changes clock net, and
port inputs, whose ``-min 0`` counts from the mean clock arrival.

An earlier RTL showed the two cases that the port budgets now allow for: the
fill data's parity tree on the way from the pins (-56 ps at 60% for the top)
and ``rst_n`` into the state updates (-23 ps). Both are column ports, now with
the 45% share.
