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
cache further from the target. On these placed counts we set
``FILL_ENTRIES`` to 3.

Hold repair at placement added no buffer, because the clocks are still ideal.
The plan expects several hundred to about 1,600 hold buffers a bank on the
macro inputs once the clock tree is built. Three entries stay nearer the
target as long as the tree's hold repair adds fewer than about 925 cells a
bank; with more, two entries come nearer. The choice is therefore made again
on the count after clock-tree hold repair.

After the clock tree
--------------------

The first clock tree of the three-entry bank (``bank_cts_1.rst``) needed
about 2,260 cells of hold repair a bank, with the scan chains stitched by
location, against the 925 that three entries could take. Two entries then
bring the cache nearer 173,000 cells, and ``FILL_ENTRIES`` is 2 again, the
plan's value. The bank's outline shrinks with it to 95.58 by 120.15 um
(54.11% at the start of placement). With the chains stitched by clock net the
two-entry bank's tree repair found 1,073 hold endpoints (against 2,426 for three
entries by location) and grew the placed bank from 18,944 to 19,841 cells,
taps included. The counts after routing are in the run table.
