Top placement 4: the 11.88 um strip does not route
==================================================

Top RTL of e6ad177 (the miss request stage), flow of 5d05763 (44-row strip,
column taps, bank halo), 4 threads, with stand-in bank views written from the
bank's port list (92.016 x 119.88 um, so the channels and the east margin were
wider than with the bank flow's views). The run went through placement, the
clock tree and the flow's global route, and was stopped there. Top run 3,
with the bank flow's views and the same floorplan, had been stopped in the
same global route by the end of its session.

Placement and clock tree
------------------------

Placement took 17 minutes. Setup after placement failed only on the stand-in's
flat 347 ps setup at the banks' ``scan_in`` pins (43 endpoints, -21.7 ps),
and one snoop queue path at -1.8 ps. The miss request chain, which missed by
88 ps in top route 2, no longer appears. The clock tree put the top's registers
at 611 to 647 ps (mean 627.5 ps) and every bank's registers within 2.8 to
5.0 ps below that mean, with the stand-in's latency of 227.3 ps after the pin.

Global routing
--------------

The first global route (``make top-congestion``, three rounds) left an
overflow of 980:

.. code-block:: text

   M2  714738  199873  27.96%  3 / 0 / 406
   M4  681944  216108  31.69%  3 / 0 / 279
   M6  504532  138317  27.41%  2 / 0 / 269
   strip: busiest cut at x = 129.1 um with 580 nets across, against 740 horizontal tracks (M2, M4, M6)
   spine: busiest cut at x = 217.1 um with 564 nets across, against 739 horizontal tracks (M2, M4, M6)
   overflow of the listed tiles, banks horizontal           531
   overflow of the listed tiles, strip horizontal           390

Of the 531 over the banks, 324 come from two nets of the miss arbiter, each
running straight across a near bank between the miss regions of two channels
at y = 112.3 um; the router has to take them up into the spine and back,
which the later rounds can do. The strip's overflow lies between x = 100 and
200 um, where the west-end units end and column 1's registers begin. Counting
the nets by their pins in the strip (placement only) gives 510 to 534 across
each cut from x = 129 to 193 um: about 390 of the fill broadcast (the fill
port's beat registers and their repeaters, which must reach all four
columns), 80 to 86 of the snoop queue and table (the probes to each column),
and up to 49 of the response. These run the whole width whatever the
placement, and the strip's 9,000 cells take much of M2 for their own pins.

The flow's global route then ran all 30 extra rounds without removing the
overflow (55 minutes), dropped the clock's non-default rule on one strip root
and started another 30 rounds. We stopped it there.

Decision
--------

The strip goes back to 63 rows (17.01 um), the depth with which the top's
global route converged in top route 1 and top route 2; the north margin keeps
6.21 um. ``make check-channels`` fails on the strip until a floorplan is found
that moves the fill broadcast or the strip's logic elsewhere, and the miss
stands in ``signoff/pending`` under ``channels``.

Not run here: detailed routing, timing on extracted parasitics, IR drop.
