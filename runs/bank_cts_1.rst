Bank clock tree 1: hold repair and the choice of FILL_ENTRIES
=============================================================

Bank of bank placement 3 (three fill-buffer entries, 98.496 x 123.93 um),
placed database of that run, flow of this commit's parent, 8 threads. The
tree is built from LVT BUFx12 with the clock wires estimated on M5, and the
constraints are read again after the tree, so that the port budgets count
from the registers' mean arrival. Hold is counted at FF with placement
parasitics, before repair.

The first tree, repaired with a hold margin of 15 ps, inserted 4,555 hold
buffers. We counted the endpoints below each margin on trees built without
repair:

.. list-table::
   :header-rows: 1

   * - tree
     - scan inputs < 0 / < 5 ps
     - flop D < 0 / < 5 ps
     - SRAM wd_in < 0 / < 5 ps
     - SRAM addr_in < 0
   * - stock (SRAMs on the tree with the clock gates)
     - 595 / 1,622
     - 200 / 301
     - 432 / 483
     - 8
   * - SRAM clock pins joined to a leaf buffer's input net after the tree
     - 629 / 1,423
     - 231 / 247
     - 393 / 496
     - 33
   * - as above, with -balance_levels and a buffer at each SRAM
     - 614 / 2,137 (< 15)
     - 196 / 817 (< 15)
     - 408 / 482 (< 15)
     - 0

Hanging the SRAMs on the register tree, as advised for a top with a few
SRAMs, did not pay here: the SRAM clock pins lie on the macros' west edges
along the far edge of the bank, and a pin joined to a leaf's input net came
out 210 ps late at FF on its long wire (a wrong leaf behind a clock gate would
also have gated the SRAM's clock, so only leaves reached from the clock port
through buffers qualify). The ungated and the gated registers' mean latencies
agree within 4 ps at FF on the stock tree (194 and 197 ps), so no balancing
buffers were added. We keep the stock tree.

The hold endpoints are scan inputs (flop to flop, across leaf buffers and
clock gates), functional inputs behind the port budgets (``-min 0`` from the
mean arrival), and the data macros' ``wd_in`` from the fill buffer's gated
registers, which need the macros' 50 ps of hold. With the margin at 5 ps and
the HB delay cells free for this repair only, the stock tree's repair left
hold at +5.0 ps and setup at +3.6 ps, and the placed bank grew from 20,625 to
22,884 cells (taps included): about 2,260 cells a bank.

.. code-block:: text

   [INFO RSZ-0046] Found 2426 endpoints with hold violations.
       final |  0 | 44 | 0 | +3.4% |   5.003 |   0.000 | u_fill_buffer.g_entry[2].u_entry.data[238]$_DFF_P_/SI

The record of the cell count (``fill_entries.rst``) set three entries while
the tree's hold repair added fewer than about 925 cells a bank. It adds
about 2,260, so two entries come nearer the 173,000 cells of the target, and
``FILL_ENTRIES`` goes back to 2, the plan's value. Not tried: stitching the
scan chains by clock gate, which would remove most of the scan-input hold
endpoints; it is listed as open.
