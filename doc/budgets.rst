Bank port budgets
=================

Every path across the edge of ``tic_bank`` starts and ends at a register, one
on each side of the edge. The period is therefore split between the top and the
bank, and the bank's constraints give the top's part as an input or output
delay. The same constraint set serves all eight placements of the bank, so each
budget is set by the placement in which the top's wire is longest.

The constraints are in ``constraints/tic_bank.sdc``. They count from the mean
clock arrival at the bank's registers, so the clock insertion delay of the bank
is not part of either share.

Split
-----

The top's share covers the clock to output of the top's register and its wire
to the bank pin, or for an output the wire from the pin, any gates on the way
and the setup of the top's register. We estimate it with the figures of the
`specification <specification.html>`__ (section "Latency budgets"): 110 ps
clock to output and 25 ps setup for a flip-flop at SS, about 50 ps for a gate
and 1 ps per um of repeated wire. For reference, the kit's LVT views give
63 ps for DFFHQNx1 and about 57 ps for a BUFx4 that drives 16 fF at SS, so the
estimates lean to the safe side.

The wire of each row is the longest top path that the top floorplan allows
for the group, and every figure in the table is a budget, not a measurement.
The placed paths of top route 7 are compared with it below.

.. list-table:: Worst top wire for each interface (budgets, estimates)
   :header-rows: 1
   :widths: 16 44 10 10 10 10

   * - ports
     - worst placement and path
     - wire (um)
     - top needs (ps)
     - share
     - margin (ps)
   * - ``req_*``
     - request register at the column foot, over the near bank to the far
       bank's pins at the spine
     - 140
     - 250
     - 45%
     - 172
   * - ``fill_*``
     - fill register in the north margin above the column, down over the far
       bank and across the spine to the near bank's pins
     - 140
     - 250
     - 45%
     - 172
   * - ``rst_n``
     - column reset register in the west-end region of the strip, along the
       strip to the column buffer at the foot of the east column, over the
       near bank to the far bank's pin
     - 450
     - 560
     - 45%
     - -138
   * - ``scan_in``, ``scan_out``
     - lock-up latch beside the bank's pins at the spine (bank 0 takes
       ``scan_in`` from the top's pins, and the latches behind bank 4 feed the
       top's own segment of the chains)
     - 140
     - 250
     - 45%
     - 172
   * - ``probe_*`` in, ``cfg_*``
     - snoop queue and configuration register in the west-end region, along
       the strip to the column buffer at the foot of the east column, over
       the near bank to the far bank's pins
     - 450
     - 560
     - 60%
     - 2
   * - ``perr_*``
     - parity error registers in the response region of the strip, along the
       strip to the column buffer of an outer column, over the near bank to
       the far bank
     - 340
     - 450
     - 60%
     - 112
   * - ``ret_data``, ``ret_parity``
     - bank of column 0 along the spine to the lane register of column 3
       (lanes 20 to 31), through the running OR of each column, four OR
       levels
     - 300
     - 525
     - 60%
     - 37
   * - ``ret_valid``, ``ret_status``, ``ret_way``
     - bank of column 3 west along the spine through the OR of each column
       and the reset gate to the status registers at the west end of the
       spine, five gates
     - 300
     - 575
     - 60%
     - -13
   * - ``miss_ready``
     - ready register of the miss request registers beside the bank, in the
       spine in front of the column's narrow pins
     - 30
     - 140
     - 60%
     - 422
   * - ``miss_*`` out
     - to the miss request and held registers beside the bank, through the
       load gate of the request register (and for ``miss_valid`` a second
       gate)
     - 30
     - 155
     - 60%
     - 407
   * - ``probe_done``, ``probe_status``
     - down over the near bank to the column buffer at the column's foot,
       then along the strip to the completion table in the west-end region,
       one gate
     - 450
     - 525
     - 60%
     - 37

Two shares serve every port: 45% of the period where the top's register
stands beside the column (at its foot in the strip, or for the fill in the
north margin above it), 60% for the broadcasts and collections that run along
the south strip and the spine. The bank keeps the rest less the setup
uncertainty. Two groups do not follow this rule in the constraints. The miss
ports keep the strip share, although their top registers now stand beside the
bank. ``rst_n`` keeps the column share, although its registers stand in the
west-end region.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item
     - column, func (ps)
     - strip, func (ps)
     - column, shift (ps)
     - strip, shift (ps)
   * - period
     - 937
     - 937
     - 10,000
     - 10,000
   * - top's share: input and output delay, ``-max``
     - 422
     - 562
     - 4,500
     - 6,000
   * - setup uncertainty
     - 28
     - 28
     - 28
     - 28
   * - bank's share
     - 487
     - 347
     - 5,472
     - 3,972

The ``-min`` delays are 0 at every port. They assume that the top's register
and wire add no delay, so that the bank alone covers the hold time of its input
registers with the 8 ps hold uncertainty.

The probe and configuration broadcasts from the west end to the east column
bind the split. They fit only if the top repeats them along the strip and
climbs them once, at the column buffer, over the near bank on M7. If the top's
first global route shows more than 450 um, the broadcast must be registered
once more on its way, which the specification's latency margins allow for the
probe (two cycles) but not for the fetch.

Placed paths
------------

The paths below were measured on the routed database of top route 7 (north
floorplan, ``5_route.odb``, before its timing ECO). From each bank pin the
path is followed through the top's repeaters and gates to the first register,
and its length is the sum of the Manhattan distances between the pins of
successive cells. These are distances between placed pins, not routed lengths
or delays, and the top's needs and margins use the rule above, so they are
estimates.

.. list-table:: Longest top path of each group in top route 7 (estimates)
   :header-rows: 1
   :widths: 22 26 12 8 16 16

   * - ports
     - worst bank and pin
     - distance (um)
     - gates
     - top needs (ps)
     - margin (ps)
   * - ``req_*``
     - bank 4, ``req_tag[8]``
     - 150
     - 0
     - 260
     - 162
   * - ``fill_*``
     - bank 0, ``fill_data[60]``
     - 226
     - 0
     - 336
     - 86
   * - ``rst_n``
     - bank 7
     - 265
     - 0
     - 375
     - 47
   * - ``scan_in``, ``scan_out``
     - bank 4, ``scan_out[8]``
     - 146
     - 0
     - 171
     - 251
   * - ``probe_*`` in, ``cfg_*``
     - bank 7, ``probe_set[2]``
     - 463
     - 0
     - 573
     - -11
   * - ``perr_*``
     - bank 4, ``perr_set[4]``
     - 429
     - 0
     - 539
     - 23
   * - ``ret_data``, ``ret_parity``
     - bank 4, ``ret_data[207]``
     - 370
     - 4
     - 595
     - -33
   * - ``ret_valid``, ``ret_status``, ``ret_way``
     - bank 7, ``ret_status[1]``
     - 506
     - 5
     - 781
     - -219
   * - ``miss_ready``
     - bank 7
     - 11
     - 0
     - 121
     - 441
   * - ``miss_*`` out
     - bank 4, ``miss_valid``
     - 14
     - 2
     - 139
     - 423
   * - ``probe_done``, ``probe_status``
     - bank 7, ``probe_done``
     - 327
     - 1
     - 402
     - 160

The miss ports use little of their share. Each bank hands its request to the
registers of ``tic_miss_column`` beside it, whose region in the spine spans
from the channel west of the column to the end of its narrow pins, and the
chain to the port registers runs between top registers only. In top route 7
the longest miss output path (``miss_addr[10]`` of bank 0) is 21 um with one
gate and ``miss_valid`` 14 um with two, and ``miss_ready`` comes from its
register through an inverter at most 11 um from the pin. At the column share
the bank would have 140 ps more on these ports, where ``miss_ready`` into the
bank's miss registers was the bank's worst path in bank placements 2 and 3
(+33.6 and +16.7 ps).

The column reset registers (``u_reset_distribution``) have no region of their
own and are held to the west-end region with the reset synchroniser, which
spans x = 1.08 to 191.6 um. Every column's reset reaches its two banks through
a column buffer at the column's foot. In top route 7 column 3's register stood
at the region's east edge (x = 189.6 um), 265 um from bank 7's pin, which
leaves 47 ps at the column share. From the region's west edge the path is
about 450 um, and the column share does not hold. At the strip share the
bank's reset paths failed in an earlier RTL (`bank floorplan
<floorplan.html>`__, section "Placement"), so the budget holds only while each
column's register stands within about 310 um of its far bank's pin.

The status, valid and way of the return are ORed west along the spine and
registered in ``u_return_reduce``, whose own registers have no region. In top
route 7 ``status[1]`` stood in the strip under column 0, about 124 um below
the spine. By these estimates the status path does not fit its share even at the
west end of the spine, and the lane path of four OR levels over 370 um does
not either. The top's own timing, which takes the bank's views instead of this
split, agrees on the status path. At the start of top route 7's timing ECO the
worst setup endpoint was ``u_return_reduce/valid`` (-111.4 ps on extracted
wires), and the repair ended at +15.4 ps before its reroute. At the end of the
global route stage the same run had no violating endpoint.

The longest probe path (``probe_set[2]`` to bank 7) is 463 um, 13 um over the
budget, and ``perr_set[4]`` to bank 4 is 429 um, since the ``perr_set``
registers stood at x = 300 to 316 um, east of the middle of the strip. The fill
registers stand anywhere over their column's bank in the north margin, not
above their pins, so ``fill_data[60]`` of bank 0 ran 226 um through a repair
buffer in the channel against the budget's 140 um. A routed path is at least
as long as these distances, so the probe broadcast is past the 450 um at which
the rule above asks for another register, and none has been added.

Bank's side
-----------

Most inputs go straight into the bank's input registers (the lookup, probe
and parity-error registers), which sit along the south edge next to their
pins. Two column groups do more in the bank: the fill data pass the parity
tree of each 32-bit word on their way to the fill buffer's parity registers,
and ``rst_n`` reaches about a thousand registers through the reset terms of
their updates. The 487 ps of the column share cover both. Outputs leave from
the return, miss, probe and last scan registers. The placed figures are in the
bank floorplan notes.

Drivers and loads
-----------------

Every input is driven by ``BUFx2_ASAP7_75t_R``, as at the top's ports, and
every output drives 6 fF. Most bank outputs see the top's gate or repeater
within about 25 um of the pin (0.15 fF per um of M7), which 6 fF covers. The
probe answers are the exception. Each ``probe_done`` and ``probe_status`` pin
drives the wire over the near bank to its column buffer in the strip, 124 to 137 um in
top route 7 (about 20 fF). The ``scan_out`` pins of bank 4 drove up to
146 um to their lock-up latches, which stood along the west margin and at the
south edge. The top's timing takes the bank's views with the loads that are
there.

Scan enable
-----------

``scan_en`` is held at 0 in functional mode and at 1 in shift mode, so it has
no budget in either. The flow times the functional clock with ``scan_en`` left
free, so that the shift paths get hold repair in the same runs. There it has an
input delay of 0, since it changes only between modes, and its fan-out to every
scan flop is not sized for a functional cycle.
