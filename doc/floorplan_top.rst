Top floorplan
=============

The top ``tic_icache`` is a rectangle exactly 1.5 times as wide as it is deep,
with eight copies of ``tic_bank`` in four columns and two rows, as laid out in
the `specification <specification.html>`__, section "Floorplan". Every signal
pin is on the south edge. Between the die edge and the banks lie the south
strip, the spine between the rows, the north margin above the far row and the
channels between the columns, and only these hold the top's own cells. The
request, the snoop broadcast and the west-end logic stand in the strip, the
return and the miss collection in the spine, and the fill's column registers
in the north margin, so that the fill broadcast runs along the north margin
and leaves the strip to the rest. This is the north fill floorplan, the
release floorplan, which the flow builds by default (``ICACHE_FLOORPLAN =
north``).
The `north fill floorplan
<floorplan_north.html>`__ notes derive its bands and give the fill path and
its timing. The scripts find every object by query, so that the floorplan
follows the bank outline and the RTL without edits.

Outline
-------

The outline is derived from the bank outline by ``scripts/top_floorplan.py``,
which reads it from the bank's LEF. We keep every depth a whole number of rows
(0.27 um) and every bank origin on a grid of 0.432 um, the least common
multiple of the site width (0.054 um) and the pitch of the layer of the bank's
signal pins (M5, 0.048 um). Mirrored or not, every bank pin then lies on a top
M5 track, and the floorplan script stops if one does not.

- The depth is two bank heights, the south strip (44 rows, 11.88 um), the
  spine (44 rows, 11.88 um), a north margin of at least 6 um and two core
  insets of 1.08 um, rounded up to a multiple of two rows.
- The width is 1.5 times the depth. Since the depth is a multiple of 0.54 um,
  the width is a whole number of sites.
- The column pitch is the bank width and a channel of at least 8 um, rounded up
  to the 0.432 um grid. The first column stands at least 6 um inside the core's
  west edge, where the west margin holds the clock trunk and the miss
  registers of column 0, and the east margin takes what is left, at least
  1 um. Where the columns ask for more width than the least depth gives, the
  depth grows with it.
- The strip and the spine keep their rows. The north margin takes the depth
  that the aspect ratio leaves, and holds the fill's column registers, their
  climb repeaters and the north clock roots.

.. list-table:: Outline for the bank floorplan's outline of 95.580 by 120.150 um
   :header-rows: 1
   :widths: 50 50

   * - figure
     - um
   * - die
     - 416.340 by 277.560
   * - core (inset 1.08)
     - 414.180 by 275.400
   * - south strip, spine
     - 11.880, 11.880
   * - channels between columns
     - 8.100
   * - column origins (x)
     - 7.344, 111.024, 214.704, 318.384
   * - near and far row origins (y)
     - 12.960, 144.990
   * - west, east and north margins
     - 6.264, 1.296, 11.340

The column pitch is 95.58 + 8 = 103.58 um, rounded up to 103.68 um, so the
four columns span 3 x 103.68 + 95.58 = 406.62 um. With the west margin, the
least east margin and the insets the width must reach 416.044 um, which at
1.5 to 1 asks for 277.36 um of depth, rounded up to 277.56 um. The banks, the
strip, the spine and the least north margin need only 272.70 um, so the width
sets the depth and the north margin takes the difference (11.34 um). Every
band between or beside the banks is then at most 12 um, the limit of the
specification. ``make check-channels`` passes on the floorplan database of top
placement 5 (14 gaps measured, the widest 11.88 um). The banks take
91,872 um\ :sup:`2` of the core's 114,065 um\ :sup:`2` (80.5%).

Strip floorplan
~~~~~~~~~~~~~~~

The earlier floorplan kept the fill's column registers in the strip, under
their columns, and the fill broadcast ran along the strip to all four columns.
The first outline gave the strip 63 rows (17.01 um) and the channels
6.372 um. Its detailed routing left 451 markers where the channels meet the
spine, so the channels took the east margin's width (8.1 um). The strip then
gave 19 rows to the north margin to meet the channel limit, but at 44 rows
(11.88 um) the top's global route did not converge in 30 extra rounds, twice,
the second time in top placement 4. Every cut of the strip between x = 129 and
193 um carried 510 to 534 nets, about 390 of them the fill broadcast and 80 to
86 the probes, against 740 horizontal tracks, and the strip's 9,000 cells took
much of M2 for their own pins. The strip went back to 63 rows, with
6.21 um of north margin, and top routes 3 to 6 were built on it, over the
channel limit. The north floorplan moves the fill broadcast, the largest
group, out of the strip. ``ICACHE_FLOORPLAN = strip`` still builds the 63-row
floorplan, and ``scripts/top_floorplan.py`` stops if the two floorplans'
die, core or column origins differ.

Banks
-----

The floorplan script (``flow/tic_icache/floorplan.tcl``) finds the eight
instances of ``tic_bank`` and places bank ``b`` (``g_bank[b].u_bank``) in
column ``b`` mod 4 and row ``b`` div 4 with ``place_macro``. The near row is
mirrored about the x axis (MX), so that its interface edge faces north, and the
far row stands upright (R0) with its interface edge facing south. All bank
pins, the clock pins included, therefore lie on the two edges of the spine.
The rows are cut around the banks with a halo of 1.08 um on each side.

The bank's abstract blocks M1 to M6 slightly inside its outline on the three
sides without pins (0.229 um on the west, 0.540 um on the east and 0.256 um on
the outer edge). The router used these slivers, where no via fits, and left 38
markers there. The floorplan script blocks M2 to M6 over them (0.3, 0.6 and
0.3 um wide), stopping 1 um short of the interface edge and its pins.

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
on every eleventh track (0.528 um) from x = 4.908 to 411.468 um, with 3 um
kept clear at each corner. Each pin is 0.024 by 0.288 um. The narrow pins take
the west 137 um and each byte lane 8.45 um of the rest.

Placement regions
-----------------

The top's logic is held to regions found by instance name, so that every unit
stands where the plan's data flow puts it. Of the strip's 44 rows the top four
lie under the near banks' halo, so 40 have sites.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - region
     - logic
     - place
   * - ``fill_port``
     - the fill port (``u_fill_port``): port flops, their output inverters
       and the column decode of ``fill_valid``
     - lowest four rows of the strip, from the first fill pin to the east end
   * - ``west_end``
     - snoop queue and completion table, miss port registers, configuration,
       credits, reset synchroniser and distribution
     - middle 18 rows of the strip, from the west end to 50 um east of the
       first lane pin
   * - ``response``
     - fetch response registers and the data parity check (``u_response``)
     - middle 18 rows of the strip, east of ``west_end``
   * - ``column_c``
     - request registers of column ``c`` (``g_column[c].u_request``) and the
       column buffers
     - top 16 rows of the strip (12 with sites), under the banks' narrow pins
       (the west 22 um of the bank)
   * - ``miss_c``
     - miss registers and round-robin choice of column ``c``, for column 0
       the stage register of the miss request, and the spine repeaters of the
       fill lanes centred over the region (in ``miss_2`` also the top's reset
       register, ``top_rst_n``)
     - middle 32 rows of the spine, from the channel west of the column (the
       west margin for column 0) to the end of the bank's narrow pins
   * - ``return_c``
     - return reduction of column ``c``, and the spine repeaters of the fill
       lanes centred over the region
     - middle 32 rows of the spine, in front of the banks' lanes
   * - ``climb_north_l``
     - the north repeater of every fill bit whose pin lies in lane ``l``
       (``header`` for the fill header at the west end)
     - lowest three rows of sites of the north margin, over the lane's pins
   * - ``fill_c``
     - the fill's column registers of column ``c`` (``g_column[c].u_fill``,
       296 registers and their output inverters)
     - rows 4 to 17 of sites of the north margin, over column ``c``'s bank

The lowest 10 rows of the strip are kept for the port flops and port
buffers, of which the fill port takes the lowest four, and the outer 6 rows on
each side of the spine for the drop buffers in front of the bank pins. The top
21 rows of sites of the north margin stay free for the repair's repeaters
along it. The global placer keeps every other cell out of a region.

Every fill bit climbs from its port flop straight above its pin. Before global
placement ``flow/tic_icache/global_place.tcl`` puts two repeaters
(``BUFx4``) on every net from the fill port to the column registers, one in
the spine and one in the north margin, and adds them to their lane's regions.
The north repeater drives the bit along the north margin to the four columns'
registers, and each column's registers drop over the far bank to the fill
pins of their two banks at the spine. The top's reset register stands in the
spine at the middle of the die, since from the west end its reach to
column 3's fill registers would be about 600 um. The fill port is held to the
strip because the climbs otherwise drew its flops and inverters up into the
spine and the channels. The north fill floorplan notes give the reasons and
the run behind each of these choices.

The miss registers stand in front of the banks' miss pins, which lie 9.3 to
14 um east of the column's edge, so that the two banks' payload (92 nets)
stays there and only the chain to the next column west crosses the column's
west end. That end is the spine's busiest cut, where the return chain meets
the narrow pins of both banks. With the registers in the channel, as in top
routes 1 to 4, the payload crossed it too: 502 nets used 693 of the 743
horizontal tile tracks at column 2, and the global route left two nets that
stepped over bank 6 on M7 (top route 4). With them in the spine the cut
carries 458 nets and the route ends without overflow (top route 5, strip
floorplan). The north floorplan's route did not converge with the registers
in the channels and converged with them in the spine (top placement 5, third
and fourth attempts). ``ICACHE_MISS_REGION = channel`` restores the channel
regions, and then gives the spine repeaters of lanes 9, 10, 21 and 22 a box
of their own in the spine's top two rows and the reset register one beside
column 2's narrow pins.

Routability-driven placement is off, since its inflation of the port cells
along the south edge left them no room next to the regions and global
placement did not converge.

Column buffers
~~~~~~~~~~~~~~

The snoop broadcast (``probe_*``), the configuration bits, the parity error
report and the column resets run from the west end of the strip to the banks,
and the probe answers come back. Left to the router, these 150 or so nets run
up at the west end and along the spine, where the return already takes most of
the tracks. Before global placement, ``flow/tic_icache/global_place.tcl`` splits
every such net by column: a buffer in region ``column_c`` drives the pins of
the two banks of column ``c`` (or, for an answer, is driven by the bank pin), so
that the net runs along the strip and climbs over the near bank of its column,
as the request does. The 244 buffers and their nets are kept from
the buffer removal and the repair during global placement, and freed after it.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. The bank abstract obstructs
M1 to M6, so the top crosses a bank on M7 only, and all its horizontal wiring
runs in the strip, the spine and the north margin.

The global router takes away the area of a block on the layer above its
highest obstruction as well. For ``tic_bank`` that is M7, and with M7 the top
layer the router then finds no track at all over the banks: the climbs to the
spine were routed on the blocked M3 and M5 and counted as overflow.
``flow/tic_icache/setup.tcl`` therefore wraps the ``global_route`` command so
that ``tic_bank`` is typed as a core cell for the time of each global route,
whose obstructions count layer by layer, and is a block again before any other
command runs. Detailed routing reads the abstract's obstructions as they are.
The hook is sourced at the floorplan, before global routing
(``PRE_GLOBAL_ROUTE_TCL``) and by the congestion report.

The top's horizontal wiring is long straight runs through the three bands, so
global routing keeps back 0.10 of M4 and M6 and 0.15 of the other layers,
where the platform keeps back 0.25 of every layer. The spine's busiest cuts,
where the return chain passes the narrow pins at the west end of each column,
carry 505 to 522 nets against about 500 tracks at the platform's figure. With
these figures the first global route of the strip floorplan's placement left
an overflow of 586 (top placement 3), and the flow's own global route none.

.. list-table:: Nets across the busiest cut of each band, north floorplan, end of the flow's global route stage (top placement 5, fifth attempt)
   :header-rows: 1

   * - band
     - nets
     - horizontal tracks (M2, M4, M6)
   * - south strip
     - 374
     - 740
   * - spine
     - 520
     - 741
   * - north margin
     - 402
     - 706

That route converged after 14 extra rounds with no overflow in any band. Over
the banks the same route carried 108 to 198 nets across the middle of a near
bank and 253 to 333 across a far bank, which holds the fill's climb and drop,
against 1,493 M7 tracks over each bank. ``make top-congestion`` reports these
counts for every placement. That run used the bank views timed without
wires, and the run of top placement 5 on the present views also converged,
after 9 extra rounds. The routed north top's figures are pending, since it has
not been detail-routed.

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
     - 0.216
     - 10.8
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
macro grid. Each M5 strap has a via stack down to the M2 rail of every row,
which blocks M3 and M4 there. At a pitch of 5.4 um, 495 of the 1,109 markers
left by two rounds of detailed routing lay within 0.5 um of such a stack, so
the pitch is 10.8 um. The macro grid's halo is 1.08 um at the banks' sides and
0.54 um above and below them. With 1.08 um the M5 straps stopped 0.072 um
short of the VSS rails on both edges of the spine, which then had five via
stacks along the die, and VSS dropped 21.9% there in the first sign-off run. The via arrays between M6 and M7 use a cut pitch of 0.078 um and
those between M8 and M9 one of 0.114 um, since the default arrays stand closer
than the rule deck allows.

The grid is fed from bumps on M9. ``scripts/top_bumps.py`` reads the M9 straps
from the floorplan database and writes ``flow/tic_icache/bumps.toml``, the
sign-off's ``[power]`` sources: 17 by 11 bumps for the outline above, at 25 um
in a checkerboard of VDD and VSS, so that each rail's bumps stand 50 um apart
along a row. Each bump has a 16 um pad, and the sources are points on the M9
straps of its net under the pad, at the pad centre and 6 um above and below it.
Sign-off measured a static drop of 2.16% on VDD (15.2 mV at the spine's east
end) on the routed strip floorplan of top route 5, over the top's 2% share.
Most of it lay along the M5 straps, then 0.12 um wide, which carry the current
from the spine's lower VDD M6 strap down to the rows at the bank edge, so the
straps are now 0.216 um wide, the next width in the layer's table. The drop
with the wider straps, and that of the north floorplan, are pending until a
top is routed with them.

Scan
----

After floorplanning, every flip-flop without a reset (``DFFHQN``) becomes the
scan flop ``SDFH`` of the same drive, with its scan enable on ``scan_en``. The
two stages of the reset synchroniser have an asynchronous reset and stay
outside the chains. After global placement, ``flow/tic_icache/scan_chains.tcl``
stitches the top's flops into the tail of the 16 chains. Each chain runs from
``scan_in[c]`` through the eight banks and their lock-up latches, as the RTL
connects them. After the lock-up latch behind the last bank, the far bank of
column 0, chain ``c`` takes every sixteenth scan flop of the spine and the
channels, from west to east. Over column 3 it climbs to the north margin,
runs west through every other one of the north flops and back east through
the rest, drops to the east end of the strip, and takes every sixteenth flop
of the strip from east to west to end on ``scan_out[c]`` at the west end. The
first hop from the latch, which opens at the falling edge, stays short. A
flop in no region is a port flop and is counted in the strip, where the
legaliser puts it. Every bank pin keeps the connection of the RTL, and only
the ``scan_out`` ports, which the sign-off configuration lists as inserted,
are driven from another register. Since the scan flops have only an inverted
output, each chain inverts at every top flop.

Bank views
----------

The top is synthesized with ``tic_bank`` as a black box and placed against the
bank's abstract. The signed-off bank's abstract and timing views are committed
in ``views/tic_bank`` (``tic_bank.lef`` and ``tic_bank_{SS,TT,FF}.lib``, written
by ``make -C flow bank-views`` and copied there by ``bank-views-update``), so
the top can be placed and routed while the bank is built again beside it. The
flow takes them as a whole set: the LEF for the floorplan, the SS view for setup
and the FF view for hold. The bank's GDS is not committed. The final stage
merges the one that the bank build writes to ``build/views``, and
``make -C flow bank-views-check`` stops the release run if that build's views
are not the committed files. Without committed views ``make`` builds a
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
failing endpoints by the units at their two ends. ``make top-congestion``
runs the first global route, and reports the overflow by layer, the nets at
the busiest cut of the strip, the spine and the north margin, the M7 nets
over each bank, and the overflow of the listed tiles by area (strip, spine,
banks, channels, north margin). The runs that set the regions are top
placement 3 (strip floorplan) and top placement 5 (north floorplan).

First placement
~~~~~~~~~~~~~~~

The first placement (top placement 1) used the stand-in bank views, with the
outline and pins of the bank floorplan, so its figures are estimates.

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
busiest cut carried 487 nets, mainly the fill data between the lane flops and
the column registers, which then stood in the strip.

Clock tree
----------

A path between the top and a bank shares the clock only up to the point
where the bank's clock leaves the top's, and the 5% OCV of the sign-off acts on
everything after it. ``flow/tic_icache/cts.tcl`` therefore builds the top of
the tree by hand, from buffers (``BUFx12``) that it places on sites and fixes:

- a trunk of six buffers from the ``clk`` pin up the west margin to the spine
  and along it, about 50 um apart;
- a balanced tree along the spine, from its centre between the first and the
  last column to a side buffer between each pair of columns, with a repeater
  in each 100 um arm;
- one tap per column in the spine, 1 um west of the column, beside the clock
  pins of its two banks, which it drives directly;
- below each tap, three roots: ``clock_spine_c`` for the column's registers
  in the spine and its channel, ``clock_strip_c`` for its registers in the
  strip, and ``clock_north_c`` for its fill registers in the north margin;
- for the north root, a buffer beside the tap (``clock_climb_c``) that drives
  about 130 um of clock wire up the channel west of the column (the west
  margin, on the trunk's line, for column 0) to ``clock_north_c`` in the
  north margin's first row.

A register belongs to the column whose bank and western channel span its x,
and to the north margin when it lies above the far row. The tree builder
builds only below the twelve roots (``CTS_ARGS`` with ``-clk_nets``), and the
strip floorplan has no north roots. A bank's registers see the clock
a mean 286.7 ps after its clock pin at SS (175.8 ps at FF), as the bank's
views flow writes next to its Liberty views (``tic_bank_SS.latency``) from
the signed-off database of bank route 3. Views written before 579b76c were
timed without the extracted wires and gave 227.3 and 133.9 ps. Top routes 3
to 5 were balanced to those figures, so their banks' registers see the clock
about 59 ps after the top's at SS. Once the trees
stand, ``flow/tic_icache/post_cts.tcl`` delays each root by a chain of buffers
until the mean rising arrival at its registers equals the mean arrival at its
column's bank clock pins plus that latency at SS. A path between the top and
a bank of one column then shares the clock up to the tap, and only the
latency after it, about 290 ps at SS on each side, is uncommon.

The balance holds at SS alone, since the flow times SS and FF together. The
top's branches scale less between the corners than the bank's tree (1.5 times
against 1.7 times), so at FF the strip registers come about 10 ps late. On the
trial placement of the frozen RTL the bank registers stood 0.9 to 3.8 ps from
the top registers' mean at SS.

The north root has one buffer and a channel's length of wire more before its
tree than the other two. On the bank views timed without wires (top placement
5, fifth attempt) the north roots needed no delay buffers, and column 3's north
registers saw the clock 11.1 ps after its banks' registers, which a delay
chain cannot take back. On the present views (top placement 5, run on the
present views) each north root took four delay buffers, and every bank's
registers stood 4.9 to 13.0 ps before the top registers' mean of 709.6 ps,
since each root's last delay buffer overshot.

The post-CTS hook then reads the constraints again against the built tree,
since the port budgets count from the registers' mean arrival, and repairs
setup at SS and hold at FF (``CORNERS = slow fast``, with the bank's SS and FF
views), with a hold margin of 10 ps. ``make top-cts`` ends with
``flow/tic_icache/report_clock.tcl``, which gives the latency and skew and
each bank's register arrival against the top's mean. ``make
check-clock-tree`` measures insertion and skew at the port registers and, for
each column's tap, the common-path credit and the latency after the tap at the
bank's registers, the top's port registers and the registers of each of the
column's roots, at SS and FF. It stops if a register of the top hangs on no
root, or if the database has north roots but a tap lacks one.

The north floorplan's clock tree has been checked on the clock-tree database
of top placement 5 on the present views, a pre-route study database whose
wires are estimated from placement. The check passed on it at both corners:

.. list-table:: Clock at the top's registers, pre-route study database of top placement 5 (present views, estimates)
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - insertion at the 741 port registers (eight of them bank clock pins),
       min, mean, max
     - 659.4, 665.1, 681.1
     - 409.1, 414.1, 421.7
   * - skew at the port registers (limit 46.9)
     - 21.7
     - 12.5
   * - common-path credit at each tap
     - 46.2 to 46.3
     - 28.1 to 28.2
   * - bank registers after the tap
     - 291.1 to 295.7
     - 180.1 to 184.4
   * - north registers after the tap (296 a column)
     - 280.3 to 291.8
     - 173.5 to 182.2

The north registers are not port registers of the top, so they do not enter
the skew figure. At SS each column's north registers see the clock before
its banks' registers, by 3.9 ps in column 3 and 10.3 to 10.8 ps in the
others. The routed
north top's figures, on extracted parasitics, are pending.

Routing and the final database
------------------------------

``make top-cts``, ``make top-route`` and ``make top-final`` each start from the
database that the stage before saved (``4_cts.odb``, ``5_route.odb``).
Global routing uses the layer adjustments and the bank typing of
``setup.tcl`` (``PRE_GLOBAL_ROUTE_TCL``), must end without overflow, and
repairs timing on the global route's parasitics. The route is written to
``5_1_grt_route.odb`` before that repair, and ``make top-route-resume``
restarts the stage's repair from it after a stop. The kit has no antenna
rules and no diode cell, and the flow's antenna repair is skipped. Filler
cells follow detailed routing. The final stage first renames the nets that
share a name with an instance (the clock structure's, ``names.tcl``), since a
Verilog netlist cannot hold both, then runs the timing ECO on extracted
parasitics (``make top-eco``), writes ``6_final.odb`` and merges
``6_final.gds`` with the bank's GDS. A stand-in bank has no layout, so with a stand-in the merge may leave
``tic_bank`` empty (``GDS_ALLOW_EMPTY``). The final report gives M8 and M9
the resistance of the extraction rules (``PRE_FINAL_REPORT_TCL``), since the
platform gives them none and the drop analysis stops without it.

The north floorplan has been taken to the end of the global route stage only
(top placement 5). Its detailed routing, final database, sign-off figures and
flat timing are pending. The routed figures in the runs table and the README
(top routes 5 and 6) are those of the strip floorplan.
