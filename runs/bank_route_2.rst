Bank route 2: the bank signed off
=================================

RTL of c94d914, flow and constraints of caac1d3 (SRAM straps, repair
margins, the routed database's timing ECO), 8 threads, then ``signoff run
signoff/tic_bank.toml -j 6 --record``. Every slack rests on the typical-only
SRAM views and is an estimate.

The flow ran in 71 minutes to routing and 28 more for the ECO, the final
report and the GDS. The tree's hold repair found 1,295 endpoints; global
routing had no overflow; detailed routing ended with no violation after six
iterations. Extracted, the routed database read +7.2 ps setup and +1.4 ps
hold, with eight pins over the 320 ps slew limit. The ECO changed 43 cells
and rerouted 109 nets (the router's first iteration over the whole block still
took eight minutes), and the extraction after it read +6.8 ps setup and
+5.6 ps hold, with no slew miss.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 770 s
   PASS  ir           2 of 2 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 1402 s
   SIGNOFF PASS tic_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank route 1
     - bank route 2
   * - placed cells (macros in, taps and fill out)
     - 19,552
     - 20,091
   * - setup, func, SS
     - -49.0 ps
     - +2.4 ps
   * - hold, func, FF
     - -0.6 ps
     - +5.6 ps
   * - slew misses
     - 9
     - 0
   * - static drop
     - 1.49%
     - 0.79% (5.5 mV)
   * - clock latency, skew, port skew (SS)
     - 361, 74, 47 ps
     - 348, 61, 39 ps
   * - power (workload, TT)
     - 65.2 mW
     - 65.2 mW, 60.9 mW in the SRAMs (estimate)
   * - DRC
     - 0 (13,059 stock-class markers)
     - 0 (15,304 stock-class markers)
   * - mutants
     - 90% and 100%
     - 90% and 100%

The sign-off figures are recorded in ``signoff.csv``. The setup slack at SS
is 2.4 ps against the ECO's own extraction of 6.8 ps: the ECO's estimate of
the rerouted nets before routing was optimistic (no parasitics on new nets,
EST-0027), and its margin of 15 ps was not reached on four endpoints.

The top of this session was built against the views of bank route 1, whose
LEF has the same outline and signal pins and two fewer M6 supply shapes
(``build/views``); the views of this run are in ``build/views_bank_route2``
until the top is built again.

Rebuilt from a clean build folder
---------------------------------

The bank was built again from an empty build folder at commit a16afac (8
threads, 127 minutes to GDS with other runs beside it) and its views written
one corner a session. The database came out the same: setup +2.4 ps at SS,
hold +5.6 ps at FF, DRC 0, and the views' mean register latency 227.28 ps at
SS, 167.71 ps at TT and 133.92 ps at FF. ``signoff run signoff/tic_bank.toml``
first failed only ``record``, on the bench's new figure of one miss request
every two edges; after ``--only bench --record`` the whole run (36 minutes at
-j 3) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 2153 s
   SIGNOFF PASS tic_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
