Cell count and the choice of FILL_ENTRIES
=========================================

Cells are counted as placed cells without tap, fill and decap cells, macros
and the eight bank instances' contents included, as sign-off's
``placed_cells`` counts them. The bank was synthesized and placed with two and
with three entries (bank placements 2 and 3); the top's count is that of top
placement 1.

.. list-table::
   :header-rows: 1

   * - ``FILL_ENTRIES``
     - bank at synthesis
     - bank placed, hold repaired
     - top placed
     - cache placed
     - from 173,000
   * - 2
     - 17,609
     - 18,217
     - 11,614
     - 157,350
     - -15,650
   * - 3
     - 19,336
     - 19,764
     - 11,614
     - 169,726
     - -3,274

One entry was not placed: it removes about 1,500 cells a bank and moves the
cache further from the target. We set ``FILL_ENTRIES`` to 3.

Hold repair at placement added no buffer, because the clocks are still ideal.
The plan expects several hundred hold buffers a bank on the macro inputs once
the clock tree is built, which would bring the cache to about 173,000 to
180,000 cells. The top's count changes with its return-reduction rework and is
counted again at its next placement.
