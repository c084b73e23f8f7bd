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
clock to output and 25 ps setup for a flip-flop at SS, and 1 ps per um of
repeated wire. For reference, the kit's LVT views give 63 ps for DFFHQNx1 and
about 57 ps for a BUFx4 that drives 16 fF at SS, so the estimates lean to the
safe side.

.. list-table:: Worst top wire for each interface (estimates)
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
     - reset register at the column foot to the far bank
     - 140
     - 250
     - 45%
     - 172
   * - ``scan_in``, ``scan_out``
     - lock-up latch beside the bank's pins at the spine
     - 140
     - 250
     - 45%
     - 172
   * - ``probe_*`` in, ``cfg_*``, ``miss_ready``
     - snoop decoder and configuration register at the west end of the south
       strip, to the far bank of the east column (``miss_ready`` now comes from
       the request register beside the bank, so its budget is generous)
     - 450
     - 560
     - 60%
     - 2
   * - ``perr_*``
     - parity check near the middle of the south strip to the far bank of an
       outer column
     - 340
     - 450
     - 60%
     - 112
   * - ``ret_*``
     - return register to the lane reduction register in the spine, three OR
       levels over 300 um
     - 300
     - 445
     - 60%
     - 117
   * - ``miss_*`` out
     - far bank of the east column, along the spine and its OR, down to the
       miss arbiter at the west end (the miss requests now go to the request
       register beside the bank, in the spine, so their budget is generous)
     - 450
     - 525
     - 60%
     - 37
   * - ``probe_done``, ``probe_status``
     - to the done register at the west end of the spine
     - 350
     - 375
     - 60%
     - 187

Two shares serve every port: 45% of the period where the top's register
stands beside the column (at its foot in the strip, or for the fill in the
north margin above it), 60% for the broadcasts and collections that run along
the south strip and the spine. The bank keeps the rest less the setup
uncertainty.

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

The probe, configuration and miss-ready broadcasts from the west end to the
east column bind the split. They fit only if the top keeps them on repeated
M7 all the way, as the specification assumes. If the top's first global route
shows more than 450 um, the broadcast must be registered once more in the
spine, which the specification's latency margins allow for the probe (two
cycles) but not for the fetch.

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
every output drives 6 fF. A bank output sees the top's OR gate or repeater next
to its pin and at most about 30 um of M7 before it (0.15 fF per um), which 6 fF
covers.

Scan enable
-----------

``scan_en`` is held at 0 in functional mode and at 1 in shift mode, so it has
no budget in either. The flow times the functional clock with ``scan_en`` left
free, so that the shift paths get hold repair in the same runs. There it has an
input delay of 0, since it changes only between modes, and its fan-out to every
scan flop is not sized for a functional cycle.
