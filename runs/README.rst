Runs
====

One row a run that decided something. Slack is setup at SS in ``func`` mode
with placement parasitics and ideal clocks, and rests on the typical-only
macro views (estimates). Hold is at SS after the flow's repair. No run has
reached routing, so the overflow column is that of the first global route
where it was run, and no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2, die)
     - record
   * - bank_place_1
     - tic_bank
     - f13fbd9
     - placement
     - -362.7
     - -139,429
     - not judged
     - not run
     - not run
     - 95.58 x 122.85
     - bank_place_1.rst
   * - bank_place_2
     - tic_bank
     - 4d18c5c
     - placement, repair
     - +33.6
     - 0
     - no violation
     - not run
     - not run
     - 95.58 x 120.15
     - bank_place_2.rst
   * - bank_place_3
     - tic_bank
     - bd5223e
     - placement, repair
     - +16.7
     - 0
     - no violation
     - not run
     - not run
     - 98.496 x 123.93
     - bank_place_3.rst
   * - top_place_1
     - tic_icache
     - 5466f92
     - placement, first global route
     - -42.4
     - -1,030
     - not judged
     - 510,405
     - not run
     - 417.15 x 278.10
     - top_place_1.rst
   * - top_place_2
     - tic_icache
     - 2d546ba
     - placement, first global route
     - -26.1
     - -815
     - not judged
     - 258,407
     - not run
     - 426.87 x 284.58
     - top_place_2.rst

The cell count and the choice of ``FILL_ENTRIES`` are in ``fill_entries.rst``.
``signoff.csv`` is not recorded yet: ``signoff run --record`` needs a whole
run, and no level has a routed database.
