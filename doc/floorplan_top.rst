Top floorplan
=============

The top ``tic_icache`` is a rectangle exactly 1.5 times as wide as it is deep,
with eight copies of ``tic_bank`` in four columns and two rows, as laid out in
the `specification <specification.html>`__, section "Floorplan". Every signal
pin is on the south edge. Between the die edge and the banks lie the south
strip, the spine between the rows and the channels between the columns, and
only these hold the top's own cells. The scripts find every object by query,
so that the floorplan follows the bank outline and the RTL without edits.

Outline
-------

The outline is derived from the bank outline by ``scripts/top_floorplan.py``,
which reads it from the bank's LEF. We keep every depth a whole number of rows
(0.27 um) and every bank origin on a grid of 0.432 um, the least common
multiple of the site width (0.054 um) and the pitch of the layer of the bank's
signal pins (M5, 0.048 um). Mirrored or not, every bank pin then lies on a top
M5 track, and the floorplan script stops if one does not.

- The depth is two bank heights, the south strip and the spine (44 rows, 11.88
  um each), a north margin of at least 6 um and two core insets of 1.08 um,
  rounded up to a multiple of two rows.
- The width is 1.5 times the depth. Since the depth is a multiple of 0.54 um,
  the width is a whole number of sites.
- The column pitch is the bank width and a channel of at least 6 um, rounded up
  to the 0.432 um grid. The four columns are centred on the die, and the west
  and east margins take what is left, at least 6 um each.

.. list-table:: Outline for the bank floorplan's outline of 95.580 by 122.850 um
   :header-rows: 1
   :widths: 50 50

   * - figure
     - um
   * - die
     - 417.150 by 278.100
   * - core (inset 1.08)
     - 414.990 by 275.940
   * - south strip, spine
     - 11.880, 11.880
   * - channels between columns
     - 6.372
   * - column origins (x)
     - 7.776, 109.728, 211.680, 313.632
   * - near and far row origins (y)
     - 12.960, 147.690
   * - west, east and north margins
     - 6.696, 6.858, 6.480

The depth comes to 2 x 122.85 + 2 x 11.88 + 6 + 2 x 1.08 = 277.62 um, which
rounds up to 278.10 um. The column pitch is 95.58 + 6 = 101.58 um, rounded up
to 101.952 um. Every gap between banks is at most 12 um. The banks take 93,936
um\ :sup:`2` of the core's 114,512 um\ :sup:`2` (82.0%), and the top's own
cells the rest of the utilization given under `Placement`_. The outline
follows the bank: for the planned bank of about 92 by 119.9 um the same rules
give a die of 408.24 by 272.16 um.

Banks
-----

The floorplan script (``flow/tic_icache/floorplan.tcl``) finds the eight
instances of ``tic_bank`` and places bank ``b`` (``g_bank[b].u_bank``) in
column ``b`` mod 4 and row ``b`` div 4 with ``place_macro``. The near row is
mirrored about the x axis (MX), so that its interface edge faces north, and the
far row stands upright (R0) with its interface edge facing south. All bank
pins, the clock pins included, therefore lie on the two edges of the spine.
The rows are cut around the banks with a halo of 1.08 um on each side.

Pins
----

The pin order is generated from the RTL port list and the port table of the
`interface specification <interface.html>`__ by ``scripts/top_pin_order.py``
into ``flow/tic_icache/pin_order.txt``, which is committed. The script stops
if the RTL and the document disagree on a port, or if a port falls outside the
frozen order. From west to east the order is that of the `integration notes
<integration.html>`__, section "Pin order": 259 narrow pins followed by byte
lanes 0 to 31, each of 16 pins in bit pairs (``fetch_rsp_data[i]``,
``fill_data[i]``).

``scripts/top_pins.py`` spreads the 771 pins evenly over the south edge on M5,
on every eleventh track (0.528 um) from x = 5.292 to 411.852 um, with 3 um
kept clear at each corner. Each pin is 0.024 by 0.288 um. The narrow pins take
the west 137 um and each byte lane 8.45 um of the rest.

Placement regions
-----------------

Two kinds of logic are held to regions, found by instance name:

- the return reduction (``u_return_reduce``), in the middle half of the spine
  over the full width, so that the eight bank returns meet in the spine and
  only the reduced return climbs down to the lane flops;
- the fill and request registers at the foot of column ``c``
  (``g_column[c]``), in the upper half of the south strip under bank ``c``.

The global placer keeps every other cell out of a region, and port buffers,
port flops and repeaters must still reach the south edge and the edges of the
spine. The regions therefore take only half the depth of their strips, and the
rest of the logic is placed freely. The snoop queue and completion table, the
miss arbiter, the configuration register and the credit counters are not held,
and the placer puts them in the first channel and the west end of the spine,
between the narrow pins and the banks, rather than at the west end of the south
strip. Routability-driven placement is off, since
its inflation of the port cells along the south edge left them no room next to
the regions and global placement did not converge.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. The bank abstract obstructs
M1 to M6, so the top crosses a bank on M7 only. Global routing gets the same
rule as a region adjustment of 1.0 on M2 to M6 over each bank, except for the
last micron before its interface edge, where the pins are reached.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - extent
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.54
     - rows of the strips, spine, channels and margins
   * - M5
     - vertical
     - 0.12
     - 5.4
     - outside the banks
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - outside the banks
   * - M7
     - vertical
     - 0.544
     - 10.8
     - the whole core, across the banks
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - the whole core
   * - M9
     - vertical
     - 1.6
     - 8.0
     - the whole core

The M7 straps cross the banks' M6 supply pins and are joined to them by a
macro grid. The via arrays between M6 and M7 use a cut pitch of 0.078 um and
those between M8 and M9 one of 0.114 um, since the default arrays stand closer
than the rule deck allows.

The grid is fed from bumps on M9. ``scripts/top_bumps.py`` reads the M9 straps
from the floorplan database and writes ``flow/tic_icache/bumps.toml``, the
sign-off's ``[power]`` sources: 17 by 11 bumps for the outline above, at 25 um
in a checkerboard of VDD and VSS, so that each rail's bumps stand 50 um apart
along a row. Each bump has a 16 um pad, and the sources are points on the M9 straps
of its net under the pad, at the pad centre and 6 um above and below it. The
static drop of this grid has not been analysed yet, since there is no power
figure for the top.

Scan
----

After floorplanning, every flip-flop without a reset (``DFFHQN``) becomes the
scan flop ``SDFH`` of the same drive, with its scan enable on ``scan_en``. The
two stages of the reset synchroniser have an asynchronous reset and stay
outside the chains. After global placement, ``flow/tic_icache/scan_chains.tcl``
splits the scan flops into 16 slices from west to east and stitches slice
``c`` into chain ``c``: from ``scan_in[c]`` through the slice, in a
nearest-neighbour walk from the pin, into ``scan_in[c]`` of bank 0. From there
the chain runs through the eight banks and their lock-up latches, as the RTL
connects them, to ``scan_out[c]``. Since the scan flops have only an inverted
output, each chain inverts at every top flop.

Bank views
----------

The top is synthesized with ``tic_bank`` as a black box and placed against the
bank's abstract. Until the bank flow writes its own views, ``make`` builds a
stand-in with ``scripts/top_bank_abstract.py`` under the build folder, and the
run says which was used. The stand-in takes its ports from the bank's RTL,
checked against the `bank partition <partition.html>`__ port table, and its
outline and pins from the bank's floorplan database when that exists, else the
planned outline with its pins on M5 along the south edge. It obstructs M1 to M6
and has VDD and VSS straps on M6. Its timing is the bank's share of the period
in the `port budgets <budgets.html>`__: every output 347 ps after the clock at
SS for a load of 6 fF (2 ps more for each further fF), every input a setup of
347 ps, no hold, and 0.7 and 0.5 times that at TT and FF. Figures from the
stand-in are estimates.

Placement
---------

The flow places at SS with the functional constraints, 28 ps of setup
uncertainty and 5% derates. In the flow ``scan_en`` is left free, so that it is
buffered and the shift paths get hold repair later, and its paths get ten
cycles, since it changes only between modes under the 10 ns shift clock.
Timing-driven global placement stops with RSZ-2008 when it buffers the 2,800
sinks of ``scan_en`` while they are still piled in their regions, so that net
is left alone until global placement ends and then buffered with the rest.
Placement ends with a setup repair. The report (``make top-place``) times the
placed top in functional mode with ``scan_en`` held at 0, and groups the
failing endpoints by the units at their two ends.

First placement
~~~~~~~~~~~~~~~

The first placement used the stand-in bank views, with the outline and pins of
the bank floorplan, so its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells at synthesis, banks left out
     - 8,785
   * - cells after placement and setup repair, banks, taps and endcaps left
       out
     - 11,614
   * - utilization of the core, banks included
     - 84%
   * - setup WNS and TNS at SS, functional mode
     - -42.4 ps, -1,030 ps (58 endpoints)

Two groups of paths fail. The miss requests of the east banks reach the miss
arbiter 367 ps after the clock and then pass nine gates of its round-robin
choice into ``miss_ready`` (-42 ps). The lock-up latches open at the falling
edge, so in functional mode their output reaches the next bank about 550 ps
after the rising edge, which leaves almost nothing of the top's 562 ps share
for a bank input (-29 ps). Both are causes in the RTL or the budgets rather
than in the placement.

The first global route (three rip-up rounds) overflows. Almost all of the
overflow lies over the banks, where no horizontal layer is free, and comes from
horizontal wires that find no room in the spine. At the spine's busiest cut,
between columns 2 and 3, 674 nets cross against 740 horizontal tracks on M2, M4
and M6 (about 555 after the usual reduction), where the `specification
<specification.html>`__ (section "Routing across the strips") expects 348. Of
them, 420 are bank returns (``ret_data``) on their way to an OR gate in another
column. The synthesized OR of the eight returns is a balanced tree that does
not follow the columns, so a lane crosses a cut more than once. The south strip's
busiest cut carries 487 nets, mainly the fill data between the lane flops and
the column registers, where the specification expects 408.
