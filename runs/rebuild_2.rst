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
top-final                11       18:43:20     stopped in the second pass; resumed from that pass at 22:19:36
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

Sign-off of the rebuilt banks
-----------------------------

Both banks' whole sign-off runs ran on this rebuild at 4 threads: the frozen
bank's in the clone at 81f032d (21:16 to 21:54, where the lock item is not
applicable, since the clone has no locked limits beside it), the ECO bank's
in the working checkout at df10f41 (22:20 to 22:50). Neither configuration
changed after release 1.0.

.. code-block:: text

   figures: ... setup_slack_ns=0.002103 hold_slack_ns=0.005632 timed_endpoints=14318 ...
   SIGNOFF PASS tic_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.001826 hold_slack_ns=0.005059 timed_endpoints=14318 ... eco_changed_pct=0.97058
   SIGNOFF PASS tic_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are release 1.0's figures (bank +2.1 / +5.6 ps, ECO bank +1.8 / +5.1
ps, 0.97% changed), and the record item passed in both (19 of 19 and 20 of
20). Their outputs, in ``build/signoff/tic_bank`` and
``build/signoff/tic_bank_eco``, are the banks' side of the flat runs below.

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

Release 1.0's flat figures (``release_1.rst``: shift setup +134.2 ps and
hold +27.4 ps at SS, hold +5.6 ps at FF) timed the ungated registers alone in
shift mode.

Probe before the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage of this rebuild stopped in its second ECO pass when the
machine's previous session ended, and was resumed from that pass. Its named
``6_1_fill.odb`` after the first pass (md5
``2f6ea292ead5e33739b6486fa358c360``) was copied aside and exported with
``signoff run --only parasitics`` through a scratch copy of
``signoff/tic_icache.toml`` whose database is that copy. Flat timing in shift
mode on it, with the rebuilt bank's sign-off outputs
(``make flat-timing FLAT_MODES=shift``), is a probe of the restored check
before the final database exists; it is not a figure of the signed-off
design.

.. code-block:: text

   liberty: SEQ with the clock gates' correction (scripts/gate_liberty.sh)
   clock arrival, top registers: 3405, min 659.6, mean 709.4, max 755.3 ps
   clock arrival, bank registers: 24464, min 693.7, mean 743.3, max 796.3 ps
   register clock pins: 27869 timed of 27869
   PASS: shift SS, 27869 register clock pins timed, setup 136.6 ps, hold 7.3 ps

   clock arrival, top registers: 3405, min 409.4, mean 449.1, max 490.3 ps
   clock arrival, bank registers: 24464, min 436.4, mean 468.4, max 501.4 ps
   register clock pins: 27869 timed of 27869
          -6.6  u_miss_arbiter/g_column[0].u_column/request_q[53]$_DFFE_PN_/QN    u_miss_arbiter/g_column[0].u_column/to_west[15]$_DFFE_PP_/SI
   FAIL: shift FF hold: 1 endpoints violate, worst -6.6 ps

The one FF miss is a scan hop inside the top's miss arbiter, with no clock
gate on either side. It is the hold miss of -6.6 ps that top route 10's
second ECO pass starts from (``top_route_10.rst``, Passes), which the later
passes repair; it is not a path that the correction brought in. The
worst hold across a bank edge was +16.7 ps at FF (bank 0's fill entry into
its lock-up latch) and +83.9 ps at SS.

``make flat-timing-bad-gate`` on the same outputs (shift mode at SS, the SEQ
files as installed):

.. code-block:: text

   liberty: SEQ as installed
   clock arrival, bank registers: 9712, min 728.1, mean 757.8, max 796.3 ps
   register clock pins: 13117 timed of 27869
   14752 register clock pins see no clock edge and are not timed, among them:
     g_bank[0].u_bank/u_fill_buffer.g_entry[0].u_entry.asid[0]$_DFF_P_/CLK
   FAIL: shift SS: 14752 of 27869 register clock pins are not timed
   bad_flat_gate: fails on its bad input, as it must

So release 1.0's shift runs, which read the files as installed, left 14,752
of the 27,869 register clock pins (1,844 in each bank) untimed, and took the
banks' mean arrival over the other 9,712: 757.8 ps against 743.3 ps over all
24,464. The port budgets count from the register nearest the mean, so the
mean's move changes the port figures: the worst shift setup path
(``rst_n`` into the reset synchroniser) reads +134.0 ps as installed and
+136.6 ps corrected.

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
