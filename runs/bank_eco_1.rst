Bank ECO 1: the snoop-drop ECO with its untouched cells locked
==============================================================

The layout ECO of the bank was built again on the signed-off bank (bank
route 3, a16afac) with the flow of 7bc7353 and the except list of 84a98f3:
``make eco-sources`` (ECO bench of af77574),
``make -C flow bank-eco-gds NUM_CORES=3``, then
``make -C flow bank-eco-except`` and
``signoff run signoff/tic_bank_eco.toml -j 3 --record``. Every slack rests on the typical-only SRAM views and is an
estimate.

Cause
-----

The first ECO run (21ce99e) reached GDS with 228 new, changed and removed
cells, but sign-off's frozen check found 109 placement changes: the 36 cells
that the patch removed, 7 resized cells and 66 neighbours that had not been
touched at all. The patch stage already locked the frozen cells around its
own legalisation. The timing ECO (``flow/lib/eco_timing.tcl``) did not, so the
``detailed_placement`` after its repair moved the neighbours of the cells that
it had resized or added.

Fix
---

- The patch stage writes its change list (``6_0_patch_cells.txt``, one line
  ``added NAME`` or ``removed NAME`` a cell).
- With ``ECO_PATCH_CELLS`` set to that list, ``eco_timing.tcl`` locks every
  placed cell that the patch did not add before the repair, frees the cells
  that the repair resized, legalises, and sets the locked cells ``PLACED``
  again. The resizer still resizes locked cells. Only ``bank-eco-timing``
  sets the variable, so ``bank-eco`` and ``top-eco`` run the same commands as
  before.
- ``scripts/eco_frozen_except.py`` writes the ``[frozen] except`` list from
  the two final databases and the change list. It fails on a moved macro or
  pin and on a change list that does not match the databases
  (``make -C flow bank-eco-except-case``).

Run
---

The synthesis and the patch were the same as in the first run (47 cells
added, 36 removed, 146 nets routed again). The repair found the same 357
setup endpoints and resized the same 88 cells. Detailed routing ended with no
violation in both stages. It took 99 and 96 minutes at three threads, against
56 and 70 in the first run, whose logs do not give its thread count. In the
timing stage most of it goes to the 3,051 nets that lose their wires ahead of
the repair.

.. code-block:: text

   eco: 20055 cells locked, 47 cells of the patch free
   [INFO RSZ-0051] Resized 88 instances: 24 up, 0 up match, 0 down, 64 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 74 locked cells resized or removed
   total displacement          8.9 u
   max displacement            2.0 u
   eco: 82 cells new or changed, 153 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

   new, removed and changed: 162, 0.81% against a limit of 3.0% (603)
   names excepted: 53

The whole sign-off run took 47 minutes at three cores:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 126 s
           note: placement: frozen.except allows 53 changes
   PASS  slack        36 of 36 items passed, 402 s
   PASS  drc          3 of 3 items passed, 2431 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tic_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +2.5 ps at SS (``probe_valid`` to the fill write's start gate) and
hold +5.2 ps at FF. The static drop is 0.79% (5.6 mV) and the workload's power
65.2 mW. All of these are estimates. The ECO's size by the goal's formula is 0.89%:
(52 + 36 + 74 + 17) / 20,091.

.. list-table::
   :header-rows: 1

   * - figure
     - first ECO run (21ce99e)
     - bank ECO 1
   * - cells new, changed, removed (``eco_count.py``)
     - 52, 140, 36: 228, 1.13% of 20,091
     - 52, 74, 36: 162, 0.81% of 20,091
   * - frozen cells moved, resized (sign-off)
     - 73, 74
     - 17, 74
   * - ECO size by the goal's formula (sign-off)
     - 1.17%
     - 0.89%
   * - placement changes to except
     - 109 (66 untouched neighbours)
     - 53 (no neighbour)
   * - cells changed by the timing ECO, nets rerouted there
     - 148, 290
     - 82, 153
   * - nets rerouted against the frozen bank (sign-off)
     - 2,748
     - 2,546
   * - setup, func, SS
     - +2.3 ps
     - +2.5 ps
   * - hold, func, FF
     - +5.1 ps
     - +5.2 ps
   * - DRC
     - not run
     - 0 (15,353 stock-class markers)

Notes
-----

- The last command of the timing ECO step, which writes its done marker,
  failed (``invalid command name "_DIR)/6_eco.done"``): ``eco_timing.tcl``
  was rewritten in place (ad2b6fc) while the step was routing, and OpenROAD
  reads a script as it runs it. The database had been written just before.
  The rest of ``bank-eco-timing`` (the routed check and the extraction),
  ``bank-eco-final`` and ``bank-eco-count`` were then run by their own
  commands.
- Two cells whose only change was the threshold voltage (``_22867_`` and
  ``_28565_``, NAND2x1 R to L) were freed with the resized cells and moved by
  0.2 and 0.3 um. Freeing only cells whose width changed would keep them.
- This configuration had no row in ``signoff.csv``, and ``record`` cannot run
  without one, so the first whole run was made with ``--record``. Its
  ``record`` check was therefore not applicable. A partial run after it
  (``--only bench,frozen,placement,goals,record``) passed ``record`` on 10 of
  the 18 recorded figures. No whole run has compared all of them.
- The DRC deck ran on 36 of the die's 130 windows, as sign-off draws them.
  The ECO top has not been built on this bank.
- The timing ECO still frees 3,051 nets ahead of its repair to avoid
  RSZ-0074, which makes up most of its routing time.
