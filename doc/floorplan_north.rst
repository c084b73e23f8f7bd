North fill floorplan
====================

The north floorplan keeps the outline, the pins, the bank columns and the bank
orientations of the `top floorplan <floorplan_top.html>`__, moves both bank
rows 5.13 um south, and moves the fill broadcast out of the south strip into
the north margin. Each fill bit climbs once, at its lane pin, over both bank
rows on M7, spreads along the north margin to the four columns' fill
registers, and each column's registers drop on M7 over the far bank to the
fill pins of its two banks at the spine. The RTL is unchanged: the fill
still takes its beat at the port flops at edge 0, in the column registers at
edge 1 and in the bank at edge 2.

The north floorplan is the release floorplan and the flow's default
(``ICACHE_FLOORPLAN = north``). The 63-row strip floorplan of top routes 3 to 6
still builds with ``ICACHE_FLOORPLAN = strip``.

Depths
------

The strip and the spine are both 44 rows, and the north margin takes what the
aspect ratio leaves. The depth is set by the width, as in the strip floorplan.
The die must be 416.044 um wide (the first column at x = 7.344 um, which
takes in the core inset and the west margin, four columns over 406.62 um, the
least east margin of 1 um and the east core inset of 1.08 um). At 1.5 to 1
that asks for 277.36 um of depth, rounded up to 277.56 um, so the die stays
416.34 by 277.56 um, with an east margin of 1.296 um. With a 44-row strip the
bands and banks alone would need only 272.70 um, so here the width alone sets
the depth. ``scripts/top_floorplan.py`` stops if the north floorplan's die,
core or column origins differ from the strip floorplan's.

.. list-table:: Bands of the north floorplan
   :header-rows: 1
   :widths: 28 12 14 22 24

   * - band
     - rows
     - um
     - rows with sites
     - y (um)
   * - south strip
     - 44
     - 11.88
     - 40
     - 1.08 to 12.96
   * - spine
     - 44
     - 11.88
     - 36
     - 133.11 to 144.99
   * - north margin
     - 42
     - 11.34
     - 38
     - 265.14 to 276.48
   * - channels between columns
     -
     - 8.10
     -
     -

The core is 275.40 um deep. Two banks (240.30 um), the strip and the spine
(23.76 um) leave 11.34 um for the north margin. The halo of 1.08 um (four
rows) beside every bank edge has no sites, so the strip keeps 40 rows of
sites, the spine 36 and the north margin 38. The near row stands at
y = 12.96 um and the far row at y = 144.99 um, and the column origins are
unchanged. Every band between or beside the banks is then at most 12 um, the
limit of the specification.

Fill path
---------

A fill data bit runs as follows:

- The port flop stands in the lowest rows of the strip under its pin, as in
  the strip floorplan.
- It drives a repeater in the spine, straight above the pin, over the near
  bank on M7 (about 130 um).
- That repeater drives a second one in the lowest three rows of sites of the
  north margin, again straight above the pin, over the far bank on M7 (about
  130 um).
- The second repeater drives the bit's register in each of the four columns,
  along the north margin (up to 310 um).
- Each column register drives the pins of its two banks, down over the far
  bank on M7 to the far bank's pin and across the spine to the near bank's
  pin. From a register straight above its pin this is about 140 um. The
  register's region spans the bank's width, so from its far side the drop is
  up to about 230 um (226 um in top route 7).

The fill header (``fill_id``, ``fill_beat``, ``fill_paddr[43:12]``,
``fill_global``, ``fill_error`` and the column decode of ``fill_valid``) has
its pins at the west end between x = 85.2 and 113.1 um. Its 42 port flops and
the eight gates of the column decode stay there, and each of its 46 nets to the
columns climbs above its pins in the same way. Of the 42 pins, 22 lie over
column 0, 15 over the channel beside it and 5 over column 1. The header's
column registers move north with the data registers, so that every register
of ``tic_fill_column`` stands in the north margin on one clock root, and the
header leaves the strip with the data.

Placement regions
-----------------

The regions of the strip floorplan stay, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - region
     - logic
     - place
   * - ``fill_c``
     - all of ``g_column[c].u_fill`` (296 registers and their output
       inverters)
     - rows 4 to 17 of sites of the north margin (y = 267.03 to 270.81 um),
       over column ``c``'s bank
   * - ``climb_north_l``
     - the north repeater of every fill bit whose pin lies in lane ``l``
       (``l`` from 0 to 31, and ``header`` for the west end)
     - lowest three rows of sites of the north margin (y = 266.22 to
       267.03 um), over the lane's pins
   * - ``return_c``, ``miss_c``
     - also the spine repeaters of each lane whose pins are centred over the
       region (lanes 0 to 7, 11 to 19 and 24 to 31 and the header in
       ``return_c``, lanes 8 to 10 and 20 to 23 in ``miss_2`` and
       ``miss_3``), and in ``miss_2`` the top's reset register
       (``top_rst_n``) and its output inverter
     - as in the strip floorplan
   * - ``climb_spine_l``
     - with the miss registers in the channels (``ICACHE_MISS_REGION =
       channel``), the spine repeaters of lanes 9, 10, 21 and 22, which then
       lie outside every region
     - top two rows of sites of the spine (y = 143.37 to 143.91 um), over the
       lane's pins
   * - ``reset_top``
     - with the miss registers in the channels, the top's reset register and
       its output inverter
     - 6 um by four rows in the spine, 2 um east of column 2's origin, beside
       its narrow pins
   * - ``fill_port``
     - all of ``u_fill_port``: the port flops, their output inverters and the
       column decode
     - lowest four rows of sites of the strip, from the first fill pin
       (x = 84.2 um) to the east end
   * - ``column_c``
     - request registers and column buffers only
     - as in the strip floorplan
   * - ``lanes_c``
     - not used
     -

The fill port is held to the strip because its flops and inverters have no
other anchor than their pins, and the climbs pull them up. Without the region,
in the fourth attempt of top placement 5, 81 of the 298 port flops and 204 of
their 314 gates stood in the spine and the channels, the input paths from the
pins grew to about 380 ps, and the inverters crowded the spine's free rows at
its east end. The region fills about 37% of its four rows.

The strip keeps the row split of the strip floorplan's scripts, which take 10
rows for the port flops and 16 rows (12 with sites, under the halo) for the
``column_c`` regions. In the 40 rows of sites that leaves 18 middle rows for
``west_end`` and ``response``. With the cells of the strip floorplan's placed
top (top route 3) that is 347 um\ :sup:`2` in 925 um\ :sup:`2` for
``west_end`` (38%) and 178 um\ :sup:`2` in 1,088 um\ :sup:`2` for
``response`` (16%), against 18% and 8% at 37 rows. The strip as a whole then
holds about 1,040 um\ :sup:`2` of cells in its 4,470 um\ :sup:`2` of sites
(23%), since the column fill registers (about 560 um\ :sup:`2`) leave it.

``flow/tic_icache/global_place.tcl`` inserts the two repeaters (``BUFx4``) on
every net from ``u_fill_port`` to the column registers before global placement
and adds them to their lane's regions. Each repeater's own pins then lie
straight above one another, so the placer has no reason to move it along the
die, and the router finds no horizontal wire of the fill in the strip or the
spine. Like the column buffers, the repeaters and their nets are kept from the
buffer removal and the repair until global placement ends, and the repair may
size them and buffer their nets after it. The top 21 rows of sites of the
north margin stay free for the repair's repeaters along the north margin.

The spine repeaters stand in the region under the centre of their lane's
pins. The return regions are 4% to 11% full in the strip floorplan's placed
top, and a lane's eight repeaters add 0.8 um\ :sup:`2`. The miss registers
stand by default in the spine's middle rows from the channel west of each
column to the end of its narrow pins (``ICACHE_MISS_REGION = spine``, top
route 5), so every lane has a region under it. With the miss registers in the
channels, lanes 9, 10, 21 and 22 lie over a column's narrow pins, outside
every region, and get a box of their own in the spine's top two rows of sites,
which their repeaters fill to about 20%. In the first placement of this
floorplan every lane had such a box.
They fenced off the top rows of the spine over the lanes, where the strip
floorplan's placement had 126 cells, and the hold repair after the clock tree
could not place 375 of its buffers next to column 3's return region.

The fill data pins over a channel belong to lanes 7, 8, 19 and 20. Lanes 8 and
20 are centred over a channel, so their spine repeaters stand in that
channel's miss region, straight above the pins, wherever the miss registers
stand. A bit of lane 7 or 19 whose
pin lies over the channel moves at most 2.4 um to the return region, and the
20 header bits east of column 0's return region at most 10.5 um, along the
spine.

Tracks at the cuts
------------------

The horizontal tracks are those of M2, M4 and M6 across each band, as the
congestion report counts them, and the global router keeps back about 17% of
M2 and M4 and 12% of M6 (top route 3). The nets at the busiest cut are
estimates from the placements of top placement 4 (44-row strip) and top
route 3 (63-row strip).

.. list-table:: Nets across the busiest cut of each band (estimates)
   :header-rows: 1
   :widths: 16 44 14 13 13

   * - band
     - nets
     - at the cut
     - tracks
     - share
   * - strip
     - request broadcast 53, snoop, configuration and parity nets to the
       columns about 85, response up to 49, scan 16
     - about 200
     - 740
     - 27%
   * - spine
     - return 264, miss 179, request 41, scan 37 and others, as counted in
       the placement of top route 3 (the spine is unchanged)
     - 566
     - 740
     - 77%
   * - north margin
     - fill data 256, fill header 38, column valids up to 4, scan 32
     - about 330
     - 705
     - 47%

In top placement 4 each cut of the strip from x = 129 to 193 um carried 510
to 534 nets, of which about 390 were the fill. Without the fill the strip
carries less than half of what cleared at 63 rows. The north margin holds about
2,370 fill cells and 302 climb repeaters, under a third of the strip's cells,
so M2 stays mostly free for wires. Every fill data net spans from column 0's
registers (x = 30 to 102 um) to column 3's (x = 341 to 414 um), so the north
cuts between those carry all 256.

At the end of the flow's global route stage of top placement 5 (fifth
attempt) the busiest cuts carried 374 nets in the strip, 520 in the spine and
402 in the north margin, against 740, 741 and 706 tracks, with no overflow in
any band. The north margin's busiest cut lies inside the header's climb.

M7 over the banks
-----------------

A bank is 95.58 um wide, which gives 1,493 M7 tracks. The M7 straps and the
router's reduction leave about 1,150 of them (22.7% kept back over the die in
top route 3). The wires over each bank are counted from the pins: the fill
data pins lie over column 1 (62 bits), column 2 (91) and column 3 (89), and 14
between columns. Each column register group drives 296 drop nets (two
``fill_valid``, two ``fill_entry``, ``fill_beat``, 32 ``fill_paddr``,
``fill_global``, two ``fill_error`` and 256 ``fill_data``).

.. list-table:: M7 nets over a bank (estimates)
   :header-rows: 1
   :widths: 20 50 15 15

   * - bank
     - nets
     - north
     - strip floorplan
   * - near, column 2
     - up: fill 91, request 49, column buffers 55; down: return 90,
       parity and probe answers about 10
     - about 295
     - about 500
   * - near, column 0
     - up: fill header 22, request 49, column buffers 55, ``scan_in`` 16
     - about 145
     - about 420
   * - far, column 2
     - fill climb 91, fill drop 296
     - about 390
     - about 300
   * - far, column 0
     - fill header climb 22, fill drop 296, scan 32
     - about 350
     - about 300

The busiest bank uses about a third of its M7. In top placement 5 the nets
across the middle of each bank at the end of the global route stage were 108
to 198 over the near banks and 253 to 333 over the far banks, against 1,493
tracks. The drops cross the spine
vertically between the far and the near bank pins, which stand at the same x,
as the climbs from the strip did.

Fill timing
-----------

The fill keeps its edges, so its latency and the rule that a fill never
reaches a bank after a snoop that followed it stay as the specification gives
them. Each stage is costed with the figures of the specification (section
"Latency budgets"): 110 ps clock to output, 25 ps setup, 28 ps uncertainty,
which leave 774 ps of the 937 ps period for logic and wire, and 1 ps per um of
repeated wire at SS. The sign-off's 5% OCV then takes 5% of the data path and
5% of the uncommon clock. Launch and capture of these paths hang on different
column taps, which share only the spine's centre buffer, and each side has
about 510 ps of clock after it (about 220 ps to the tap and the bank
register latency of 287 ps at SS after it), so the clock costs about 51 ps.

.. list-table:: Fill and reset stages at SS (estimates)
   :header-rows: 1
   :widths: 10 42 10 10 8 8 12

   * - stage
     - worst path
     - wire (um)
     - path (ps)
     - OCV, data (ps)
     - OCV, clock (ps)
     - margin (ps)
   * - 0 to 1
     - ``fill_data[255]`` (pin at x = 411.5 um) up 266 um to the north
       margin, then 309 um west to column 0's register at x = 102.3 um
     - 575
     - 575
     - 34
     - 51
     - 114
   * - 0 to 1
     - ``fill_valid`` and ``fill_id`` port flops at x = 85 um, the decode gate
       (60 ps), up 266 um and 256 um east to column 3's header registers
     - 522
     - 582
     - 35
     - 51
     - 106
   * - reset
     - top reset register in column 2's miss region of the spine
       (x = 207.7 to 236.7 um) to the farthest register of the top (column
       3's request registers, the west end of the strip, or column 0's fill
       valid registers), through a reset gate (60 ps)
     - about 350
     - about 410
     - 26
     - 51
     - about 285
   * - 1 to 2
     - column register at the far side of its region in the north margin,
       down over the far bank and across the spine to the near bank's fill
       pin
     - up to about 230
     - 340
     -
     -
     - 82 of the port budget's 422

The first stage spends 575 of its 774 ps on wire and needs a repeater about
every 100 to 150 um. The two climb repeaters stand 130 um apart, and the
repair places two or three more along the north margin for the farthest
columns. No register is needed between the pins and the column registers.
The climb repeater stands in the rows just below the column registers, so
the bit does not pass its registers and come back.

The estimates take each column register straight above the bank pin that it
drives. The ``fill_c`` regions span the bank's width, and the placer may
stand a register anywhere in its region, so either stage can come out
longer. The longest paths of top route 7 are below, measured as in the `port
budgets <budgets.html>`__ (section "Placed paths") on its routed database
before the timing ECO, with the margins estimated from those distances as
above.

.. list-table:: Fill and reset stages placed in top route 7 (margins are estimates)
   :header-rows: 1
   :widths: 10 50 14 10 16

   * - stage
     - worst path
     - distance (um)
     - gates
     - margin (ps)
   * - 0 to 1
     - port flop of ``fill_data[204]`` to column 0's register
     - 629
     - 0
     - 63
   * - 0 to 1
     - ``fill_valid`` and ``fill_id`` port flops through the decode and
       reset gates to column 3's ``fill_valid[1]`` register
     - 517
     - 2
     - 54
   * - reset
     - top reset register to column 3's request registers in the strip
       (324 um to the fill registers of column 0)
     - 438
     - 1
     - 200
   * - 1 to 2
     - column 0's register to bank 0's ``fill_data[60]`` pin, through a
       repair buffer in the channel
     - 226
     - 0
     - 86 of the port budget's 422

The top's reset register would otherwise stand at the west end, and its reach
to column 3's fill valid registers (about 600 um and a gate, 30 ps of margin
after OCV) would be the longest path of the stage. It is therefore placed in
the spine at the middle of the die, which brings its reach to every column's
fill registers under about 350 um. In top route 7 its longest reach was to
column 3's request registers in the strip (438 um, above). The register is fed
from the synchroniser at the west end, about 330 um away (333 um in top
route 7), on a path with one load. The RTL is unchanged.

The second stage is longer than the 140 um of top wire in the fill row of the
`port budgets <budgets.html>`__, which takes the register straight above its
pin, as at the foot of a column in the strip floorplan. From the far side of
its region the drop reaches about 230 um. That still fits the fill's share of
45% of the period (422 ps) with about 80 ps to spare, and the 226 um of top
route 7 leaves 86 ps, both estimates. The share counts from the mean register
arrival, within one column's tap.

Clock
-----

Each column's tap in the spine gets a third root, for the registers in the
north margin above its column:

- ``clock_climb_c``, a ``BUFx12`` beside the tap, driven by it;
- about 130 um of clock wire up the channel west of the column (the west
  margin, on the trunk's line at x = 3.5 um, for column 0), on M5 to M7;
- the root ``clock_north_c``, a ``BUFx12`` in the first row of the north
  margin at the channel's top, from which the tree builder builds to the
  column's north registers.

A register stands in the north band when it lies above the far row. The north
roots join the eight others in ``CTS_ARGS``, and ``post_cts.tcl`` delays each
of the twelve roots until the mean arrival at its registers equals the mean
arrival at its column's bank clock pins plus the bank's register latency at SS,
which it reads beside the bank's views (286.7 ps in the views timed with wires
that top route 7 was built with, 227.3 ps in the earlier views without wires).
In top route 3 the strip roots, whose trees also cross a bank row, reached that
target within 7 ps without delay buffers and the spine roots took one to five.
The north root has one buffer more before its tree and a local tree after it,
so it may come out a few picoseconds late, which the record of the run
reports. In top route 7 each of the twelve roots took 3 to 9 delay buffers,
and the banks' registers ended 3.3 to 12.0 ps ahead of the top registers'
mean at SS (placement parasitics). A late north register leaves less of the
fill's second stage (about 80 ps of margin by the estimate above) and adds to
the first.

In the fourth attempt of top placement 5, before the fill port was held to the
strip, the hold repair that follows the tree inserted 2,946 buffers, and the
legaliser could not place 47 to 54 of them within its default window, all at
the east end of the spine, where the spine's only free rows lie between the
miss and return regions and the banks. With the fill port in the strip the
repair inserts 2,251 (2,243 in top route 5, with the strip floorplan) and the
default window suffices. In the north floorplan ``post_cts.tcl`` still keeps
the database (``4_1_hold_unplaced.odb``) and legalises again with a window of
100 um if the default one fails.

Scan
----

The top's segment of each chain now runs through three bands. From the
lock-up latch behind the far bank of column 0 it runs east through the spine
and the channels, as in the strip floorplan, climbs to the north margin over
column 3, runs west through every other one of its north flops and back east
through the rest, drops to the strip over column 3, and runs west through the
strip to ``scan_out`` at the west end. The first hop from the latch, which
opens at the falling edge, stays as short as before. Each chain crosses a bank
row three times (twice over the far bank of column 3, once over the near bank
of column 3), and adds 32 nets to each north cut. A port flop has no region
and may stand anywhere on its climb after global placement, when the chains
are stitched, so every flop outside a region is counted in the strip, where
the legaliser puts it.

Power grid
----------

The north margin's rows carry the M1 and M2 rails, and the core grid's M5 and
M6 straps stop only at the banks and their halo, so the north margin gets the
same rails and straps as the strip from ``flow/tic_icache/pdn.tcl`` without a
change. M7 to M9 cover the whole core, and the bump plan is that of the
unchanged die.

Judging the floorplan
---------------------

The floorplan is judged at placement and the flow's first global route, whose
timing has the 5% derates of the functional constraints:

- no overflow in the strip, the spine or the north margin at the end of the
  global route;
- setup within 47 ps (5% of the period) on global route parasitics;
- no failing path into or out of the north margin, and none from the top's
  reset register, on global route parasitics;
- ``make check-channels`` passes on the floorplan.

``make top-congestion`` reports the busiest cut of the strip, the spine and
the north margin against their tracks, and the M7 nets over each bank
against its tracks. The runs are recorded in ``runs/top_place_5.rst``.

Other documents
---------------

The specification, the port budgets and the top floorplan notes describe the
north floorplan since it became the default. The strip floorplan stays there
as the earlier attempt, with its depth and cause.
