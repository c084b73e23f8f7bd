Ticking-IC
==========

Ticking-IC is the 64 KB L1 instruction cache of the application core, one copy
for each core, in ASAP7 at 1.067 GHz. Fetches hit on ASID-tagged virtual tags
without translation and return one 32-byte block in each cycle. Physical snoops
search a reverse tag array, whose entries point back at their virtual lines.
The top level ``tic_icache`` steers fetches, fills and snoops to eight copies
of the hardened bank ``tic_bank``, each holding 8 KB with its tags, reverse
tags and fill buffer, and merges their returns on the way to the south edge.

Documents
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - content
   * - `Interface <interface.html>`__
     - ports, encodings, ordering and reset, as seen at the pins
   * - `Bank partition <partition.html>`__
     - ports and pipeline of ``tic_bank``
   * - `Specification <specification.html>`__
     - organisation, pipelines, floorplan, clocking, power, scan, and the
       derived sizes and margins
   * - `Bank floorplan <floorplan.html>`__
     - macro, pin and grid placement of the bank
   * - `Top floorplan <floorplan_top.html>`__
     - bank, pin and grid placement of the top
   * - `Port budgets <budgets.html>`__
     - budgets of the partition ports
   * - `Design review <design_review.html>`__
     - failing cases found in the architecture, and their fixes
   * - `Verification plan <verification.html>`__
     - testbench runs, reference model, protocol models and sign-off checks
   * - `Integration notes <integration.html>`__
     - what the chip must provide, the views handed over and the pin order
   * - `Snoop drop ECO <eco.html>`__
     - the late ECO of the bank: the rule, its cases, the RTL change, the
       models and what was checked
