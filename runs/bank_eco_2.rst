Bank ECO 2: the snoop-drop ECO with resized cells kept in place and a second repair pass
========================================================================================

The layout ECO of the bank built again on the signed-off bank (b38ec1a's
rebuild, the same outline, pins and views as bank_route_3) with the timing ECO
of 433db49 and the except list and configuration of the commit that records
this run: ``make -C flow bank-eco-gds NUM_CORES=4`` (its timing stage stopped
once in the script and went on from the freed database with
``make -C flow bank-eco-repair bank-eco-final bank-eco-count NUM_CORES=4``,
which runs the same steps), then ``make -C flow bank-eco-except`` and
``signoff run signoff/tic_bank_eco.toml -j 4 --record``. Every slack rests on
the typical-only SRAM views and is an estimate.

Cause of the earlier miss
-------------------------

The build of 669d6b6 missed setup by 39.1 ps at SS after its reroute, though
its repair had estimated +14.7 ps. The path ran through ``clone6039``, a
NAND2x1 that the repair's gate cloning had added: a clone drives a new net,
which the repair times without its wire, and after routing it drove 11.6 fF at
200 ps of slew (145 ps of delay). The same pass legalised the cells that it
resized among locked neighbours, and took some of them up to 1.2 um away.

Fix (433db49)
-------------

- ``repair_timing -skip_gate_cloning`` in the timing ECO.
- A resized cell keeps its place: it stays where its new footprint overlaps no
  other cell, slides within the free sites of its row, or has its row
  neighbours shoved aside by at most 2 um; only where none of that gives room
  does it get its old master back. Shoved neighbours are named in the except
  list with the resized cell that they made room for.
- A second pass repairs on the extraction after the first pass's reroute,
  only where a limit is still broken.

Run
---

.. code-block:: text

   first pass, on the patched and freed database
   eco: extraction: setup -38.5 ps, hold 5.2 ps, 0 slew and 0 capacitance violations
   eco: resized cells: 60 kept in place, 8 slid in their gap, 8 given room by shoving 18 row neighbours, 0 given their old master back (no room), 0 freed for the legaliser
   [INFO RSZ-0051] Resized 89 instances: 24 up, 0 up match, 0 down, 65 VT
   eco: 102 cells new or changed, 213 nets rerouted
   extracted: setup -7.2 ps, hold 4.9 ps, setup tns -25.3 ps
   second pass
   eco: resized cells: 2 kept in place, ...
   eco: 6 cells new or changed, 15 nets rerouted
   extracted: setup 7.4 ps, hold 5.1 ps, setup tns 0.0 ps

Each pass's detailed routing took about 32 minutes at four threads, most of it
on the 3,300 nets that lose their wires ahead of the first pass. The flow's
count (``eco_count.py``): 55 new, 36 removed and 94 changed cells (76 with
another master, 28 moved or turned), 185 in all, 0.92% of 20,091.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.001826 hold_slack_ns=0.005059 eco_changed_pct=0.97058 power_mw=65.177
   SIGNOFF PASS tic_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +1.8 ps at SS, hold +5.1 ps at FF, and 0.97% of the bank changed by
sign-off's own count against the 3% goal. The ``[frozen] except`` list has 64
names: the patch's removed cells, 10 resized cells that moved (at most
0.216 um) and the 18 shoved neighbours (0.054 to 0.216 um each). The
``tic_bank_eco:slack`` pending row is gone.

The ECO bank keeps the frozen bank's port reference register through its
repair passes, as the frozen bank's own ECO does; the top chooses it again on
each extraction (f57de4b).
