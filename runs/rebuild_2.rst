Rebuild 2: release 1.0 rebuilt, and the restored checks
=======================================================

The machine's build folder was empty, so release 1.0's databases were built
again from the committed flow at 81f032d (``ICACHE_M7_STRAPS=release``, the
default), in a clone whose ``build`` links to the working checkout's build
folder. The release Makefile's stage targets ran at their pinned thread
counts (``make -j 6`` on ``top-eco``, ``bank-views`` and the two banks'
sign-off runs). The checks restored at ba5d140 and 3fa4a1b are judged on
these databases.

Every slack figure rests on the typical-only SRAM views and is an estimate.

Stages
------

=======================  =======  ===========  ================================
stage                    threads  start (UTC)  duration
=======================  =======  ===========  ================================
bank (to GDS)            8        15:39:05     1 h 47 min 34 s
bank-views               8        17:26:39     2 min 44 s
bank-eco                 4        17:29:23     3 h 46 min 55 s
top-place (to tree)      7        15:39:05     13 min 12 s
top-route                11       15:52:17     2 h 51 min 3 s
top-final                11       18:43:20     not ended at 21:25 (second pass)
=======================  =======  ===========  ================================

The stages ran 2 to 3 times as long as in ``release_1`` (bank 41 min 50 s,
top-route 70 min 4 s). The bank's views matched the committed ones
(``bank views: the same as views/tic_bank``), and the top's routed database
is byte for byte top route 10's:

.. code-block:: text

   3de9611ddd4ea98359246085af2859ff  5_route.odb

so its final stage is top route 10's final stage again. The ECO bank's own
count is that of bank_eco_2 again (``new, removed and changed: 185, 0.92%
against a limit of 3.0% (603)``, ``eco_count: pass``).

Flat timing with every register timed
-------------------------------------

``tests/flat_timing.tcl`` read the kit's SEQ Liberty as installed until
ba5d140, so in shift mode (``scan_en`` held at 1) every register behind an
``ICGx1_ASAP7_75t_R`` lost its clock and the run printed only a note of the
count. It now reads copies from ``scripts/gate_liberty.sh``, the one
definition of the correction that the hand-off uses too, and fails in either
mode on any untimed register clock pin.

``make check-gate-liberty`` (one DFF behind an ICGx1 and one on the plain
clock, ``scan_en`` at 1, SS RVT SEQ file):

.. code-block:: text

   u_gated/CLK: latest rising arrival 15.351847        (corrected copy)
   u_gated/D: 1 hold paths timed
   PASS: both registers clocked and timed with scan_en at 1
   u_gated/CLK: latest rising arrival -INF             (as installed)
   u_gated/D: 0 hold paths timed
   FAIL: u_gated/CLK sees no clock edge with scan_en at 1
   FAIL: no hold path to u_gated/D
   bad_gate_liberty: fails on its bad input, as it must

Not run yet: flat timing of the frozen and the ECO design in both modes on
this rebuild, and ``make flat-timing-bad-gate``. They wait for the top's
final stage. Release 1.0's flat figures (``release_1.rst``: shift setup
+134.2 ps and hold +27.4 ps at SS, hold +5.6 ps at FF) timed the ungated
registers alone in shift mode.

Crossing entry
--------------

The static ``[[crossing]]`` entry of both tops names
``g_bank[*].u_bank.miss_entry[1]`` and bits 1 and 49 of the column request
registers (3fa4a1b). The crossings check alone, with a scratch copy of
``signoff/tic_icache.toml`` whose database is the top's named
``6_1_fill.odb`` of this rebuild (the final database did not exist yet):

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 56 s
         note: listed with a reason, and not verified: static/g_bank[*].u_bank.miss_entry[1]

The entry took exactly eight crossings, ``g_bank[b].u_bank.miss_entry[1]``
to ``u_miss_arbiter.g_column[b mod 4].u_column.request_q[1]`` for banks 0 to
3 and ``request_q[49]`` for banks 4 to 7, and ``miss_entry[0]`` is not a
crossing. Not run yet: the crossings check on the final databases of both
tops.

Bad-input cases of the floorplan, placement and ECO-count checks
----------------------------------------------------------------

The cases now require exit status 1 and the check's own ``FAIL:`` lines; a
check that cannot run exits with status 2. ``make -C flow bank-test-cases``
on this rebuild's placed bank:

.. code-block:: text

   FAIL: routing layers end at M6: MAX_ROUTING_LAYER = M7
   ...
   bad_floorplan_settings: fails on its bad input, as it must
   FAIL: data macros in facing pairs (MY, R0): R0 R0 MY R0 MY R0 MY R0
   ...
   bad_floorplan_placement: fails on its bad input, as it must
   FAIL: SDC: [WARNING STA-0366] port 'req_tags*' not found.
   bad_placed_sdc: fails on its bad input, as it must

and with ``BANK_PLACED`` naming a database that does not exist, the target
fails:

.. code-block:: text

   ERROR: check_floorplan cannot run: CannotRun: no database /work/main/build/missing/3_place.odb
   bad_floorplan_settings: the check did not fail on its bad input (exit status 2, ...)
   make: *** [Makefile:282: bank-test-cases] Error 1

``make -C flow bank-eco-count-case`` on the rebuilt ECO bank:

.. code-block:: text

   FAIL: pin rst_n: frozen ('INPUT', (('M5', 624, 0, 648, 192, 'FIRM'),)), ECO (...)
   FAIL: macro g_data\[0\].u_data.u_macro: frozen ('fakeram7_256x34', 1242, 75600, 'MY', 'FIRM'), ECO (...)
   FAIL: macro g_reverse\[0\].u_reverse.u_macro: frozen (...), ECO (...)
   bad_eco_count: fails on its bad input, as it must

and with ``BANK_RESULTS`` naming a folder without the frozen database:

.. code-block:: text

   ERROR: eco_count cannot run: no database /work/main/build/missing/6_final.odb
   bad_eco_count: the check did not fail on its bad input (exit status 2, ...)
   make: *** [tic_bank/eco.mk:102: bank-eco-count-case] Error 1
