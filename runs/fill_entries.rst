Cell count and the choice of FILL_ENTRIES
=========================================

Cells are counted as placed cells without tap, fill and decap cells, macros
and the eight bank instances' contents included, as sign-off's
``placed_cells`` counts them. The bank was synthesized and placed with two and
with three entries (bank placements 2 and 3); the top's count is that of top
placement 2.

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
     - 13,675
     - 159,411
     - -13,589
   * - 3
     - 19,336
     - 19,764
     - 13,675
     - 171,787
     - -1,213

One entry was not placed: it removes about 1,500 cells a bank and moves the
cache further from the target. We set ``FILL_ENTRIES`` to 3.

Hold repair at placement added no buffer, because the clocks are still ideal.
The plan expects several hundred to about 1,600 hold buffers a bank on the
macro inputs once the clock tree is built. Three entries stay nearer the
target as long as the tree's hold repair adds fewer than about 925 cells a
bank; with more, two entries come nearer. The choice is therefore made again
on the count after clock-tree hold repair.
