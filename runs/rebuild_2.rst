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
top-final                11       18:43:20     3 h 18 min to the stop in the second pass; resumed from that pass 22:19:36 to 02:23:18 (4 h 4 min)
top-eco                  7        02:23:33     10 min 9 s
=======================  =======  ===========  ================================

The stages ran 2 to 3 times as long as in ``release_1`` (bank 41 min 50 s,
top-route 70 min 4 s, top-final 112 min 17 s). The final stage's ECO passes
each write the named ``6_1_fill.odb`` and then its extraction, so the stage
was resumed with ``top-eco-second`` to ``top-eco-fifth`` and
``top-final-finish`` at the same 11 threads, from the first pass's database
and extraction. The bank's views matched the committed ones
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

On the final databases
~~~~~~~~~~~~~~~~~~~~~~

The top's final stage ended at 02:23:18, and its final database is release
1.0's (top route 10's) byte for byte:

.. code-block:: text

   4b69fcad984872a8e4e542cda4bc5cb5  6_final.odb
   worst slack max 1.80    worst slack min 27.82    (SS)
   worst slack max 216.44  worst slack min 5.64     (FF)
   instances, the 8 banks included and taps, endcaps and fillers left out: 20633

The ECO top (``make -C flow top-eco-level ICACHE_THREADS=7 NUM_CORES=7`` in
the clone, 02:23 to 02:33) found no limit broken (``eco: extraction: setup
1.8 ps, hold 5.6 ps``; ``eco: no limit broken, nothing repaired``), excepts 0
names, and its final database is the frozen top's byte for byte (``cmp``).

Each top's outputs were written with ``signoff run --only parasitics`` into
a folder of its own (``layout/final.v`` and ``parasitics/CORNER.spef``), and
``make flat-timing`` ran each mode and corner on them with the banks' sign-off
outputs (``build/signoff/tic_bank`` and ``build/signoff/tic_bank_eco``), at
df10f41's ``tests/flat_timing.tcl``, two threads a run:

.. list-table:: Flat timing, every register clock pin timed (ps)
   :header-rows: 1

   * - design
     - mode
     - register clock pins timed
     - setup at SS
     - hold at SS
     - hold at FF
     - release_1 (ungated only in shift)
   * - frozen
     - func
     - 27,869 of 27,869
     - +1.1
     - +27.4
     - +5.6
     - +1.1 / +27.4 / +5.6
   * - frozen
     - shift
     - 27,869 of 27,869
     - +137.5
     - +27.4
     - +5.6
     - +134.2 / +27.4 / +5.6
   * - ECO
     - func
     - 27,869 of 27,869
     - +1.1
     - +27.4
     - +5.1
     - +1.1 / +27.4 / +5.1
   * - ECO
     - shift
     - 27,869 of 27,869
     - +136.5
     - +27.4
     - +5.1
     - +133.9 / +27.4 / +5.6

All eight runs passed (exit status 0), with no violating path across a bank
edge. The frozen design's shift runs:

.. code-block:: text

   clock arrival, top registers: 3405, min 659.8, mean 709.7, max 756.0 ps
   clock arrival, bank registers: 24464, min 693.7, mean 743.6, max 797.0 ps
   port budgets count from g_bank[6].u_bank/u_lookup.result_asid[7]$_DFF_P_/CLK
   register clock pins: 27869 timed of 27869
         137.5  rst_n                                                             u_reset_sync/sync_rst_n$_DFF_PN0_/RESETN
          27.4  g_column[0].u_fill/fill_data[116]$_DFF_P_/QN                      g_column[1].u_fill/fill_paddr[21]$_DFF_P_/SI
   PASS: shift SS, 27869 register clock pins timed, setup 137.5 ps, hold 27.4 ps

   clock arrival, bank registers: 24464, min 436.4, mean 468.5, max 501.9 ps
   register clock pins: 27869 timed of 27869
           5.6  g_bank[7].u_bank/u_fill_buffer.g_entry[1].u_entry.data[459]$_DFF_P_/QN  g_bank[7].u_bank/g_data[6].u_data.u_macro/wd_in[11]
          16.6  g_bank[0].u_bank/u_fill_buffer.g_entry[0].u_entry.data[4]$_DFF_P_/QN  g_bank[0].g_chain[1].u_lockup/u_latch/D
   PASS: shift FF, 27869 register clock pins timed, hold 5.6 ps

The ECO design's shift FF run:

.. code-block:: text

           5.1  g_bank[1].u_bank/u_fill_buffer.g_entry[1].u_entry.data[459]$_DFF_P_/QN  g_bank[1].u_bank/g_data[6].u_data.u_macro/wd_in[11]
          16.6  g_bank[0].u_bank/u_fill_buffer.g_entry[0].u_entry.data[4]$_DFF_P_/QN  g_bank[0].g_chain[1].u_lockup/u_latch/D
   PASS: shift FF, 27869 register clock pins timed, hold 5.1 ps

Before and after:

- Shift setup at SS: +137.5 ps frozen and +136.5 ps ECO, against +134.2 and
  +133.9 ps with the gated registers untimed. The worst path is ``rst_n``
  into the reset synchroniser in both; it is a port path, and it gains
  3.3 ps because the banks' mean arrival over all their registers
  (743.6 ps) is 14.5 ps earlier than over the ungated ones alone
  (758.1 ps), which moves the register the port budgets count from.
- Shift hold at FF: the worst path in both designs is now a fill-buffer data
  register behind its clock gate into an SRAM write-data pin, the bank's
  own worst hold path in functional mode too. In the ECO design it is
  +5.1 ps, against +5.6 ps when that register went untimed in shift mode.
- Scan hops into and out of the gated registers, across the bank edge
  through the top's lock-up latches included, are timed: the worst hold
  across a bank edge is +16.6 ps at FF and +83.8 ps (frozen) or +83.1 ps
  (ECO) at SS, bank 0's and bank 3's fill-buffer data into their chain's
  lock-up latch.

``make flat-timing-bad-gate`` on the frozen design's final outputs (shift mode
at SS, SEQ files as installed) gives release 1.0's figure back and fails, as
it must:

.. code-block:: text

   liberty: SEQ as installed
   clock arrival, bank registers: 9712, min 728.1, mean 758.1, max 797.0 ps
   register clock pins: 13117 timed of 27869
   setup: worst slack 134.2 ps, TNS 0.0 ps, 0 violating endpoints, 0 violating paths across a bank edge (38 s)
   FAIL: shift SS: 14752 of 27869 register clock pins are not timed
   bad_flat_gate: fails on its bad input, as it must

On the ECO design's outputs it fails in the same way, with 13,117 of 27,869
pins timed and release 1.0's ECO figure back (``setup: worst slack 133.9
ps``).

No layout change was needed, so neither design was repaired or built again
for this check.

Probe before the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage of this rebuild stopped in its second ECO pass when all runs on
the machine were stopped at 22:00, and was resumed from that pass. Its named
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
crossing.

On the final databases, ``signoff run --only crossings`` with
``signoff/tic_icache.toml`` and ``signoff/tic_icache_eco.toml`` as committed
(finished at 02:26 and 02:38, each with a folder of its own):

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 48 s          (tic_icache)
   PASS  crossings    4 of 4 items passed, 51 s          (tic_icache_eco)
         note: listed with a reason, and not verified: static/g_bank[*].u_bank.miss_entry[1]

In both, ``crossings/crossings.tsv`` lists the same eight crossings under
the entry and the two of ``reset/rst_n`` into the reset synchroniser, and no
crossing from ``miss_entry[0]``.

Whole sign-off of both tops on the changed configurations
---------------------------------------------------------

With the narrowed crossing entry, both tops' whole sign-off runs ran on the
rebuilt final databases in the working checkout (configurations as at
3fa4a1b, without ``--record``, 6 threads each): the frozen top 02:35 to
03:39, the ECO top 02:48 to 03:59.

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 88 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  drc          3 of 3 items passed, 3810 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=149.35 period_ns=0.937 setup_slack_ns=0.001804 hold_slack_ns=0.005636 timed_endpoints=20516 ...
   SIGNOFF PASS tic_icache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  frozen       7 of 7 items passed, 129 s
   PASS  crossings    4 of 4 items passed, 201 s
   PASS  drc          3 of 3 items passed, 3933 s
   figures: ... power_mw=149.35 period_ns=0.937 setup_slack_ns=0.001808 hold_slack_ns=0.005636 timed_endpoints=20516 ...
   SIGNOFF PASS tic_icache_eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures are release 1.0's, and each run's record item compared them with
``runs/signoff.csv`` and passed, so the file keeps its rows.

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

Bad-input cases of the ECO's frozen except list
-----------------------------------------------

``scripts/eco_frozen_except.py`` prints each problem as a ``FAIL:`` line and
exits 1 on its own verdict, and exits 2 when it cannot run (a missing or
unreadable database, change list or configuration, a malformed change list,
or an exception). ``bank-eco-except-case`` runs both of its bad inputs under
the same rule as ``bank-test-cases`` and ``bank-eco-count-case``: exit status
1 and the list's own ``FAIL:`` lines, else the case fails.

Before the change, the target wrapped each run in ``!``, and with
``BANK_RESULTS`` naming a folder without the frozen database it passed
(exit 0) on the loader's own error:

.. code-block:: text

   ! openroad -python -no_splash -exit .../scripts/eco_frozen_except.py .../build/missing/6_final.odb ...
   ERROR: eco_count cannot run: no database /work/main/build/missing/6_final.odb

``make -C flow bank-eco-except-case`` on the rebuilt bank and ECO bank, after
the change:

.. code-block:: text

   FAIL: pin rst_n: frozen ('INPUT', (('M5', 624, 0, 648, 192, 'FIRM'),)), ECO ('INPUT', (('M5', 50000, 119958, 50024, 120150, 'FIRM'),))
   FAIL: macro g_data\[0\].u_data.u_macro: frozen ('fakeram7_256x34', 1242, 75600, 'MY', 'FIRM'), ECO ('fakeram7_256x34', 10172, 75600, 'R0', 'PLACED')
   FAIL: macro g_reverse\[0\].u_reverse.u_macro: frozen ('fakeram_32x46', 3024, 32400, 'MY', 'FIRM'), ECO ('fakeram_32x46', 3024, 32670, 'MY', 'PLACED')
   bad_eco_except_placement: fails on its bad input, as it must
   FAIL: the patch removed error_select[0]$_SDFF_PP0_, which the ECO database still holds
   bad_eco_except_changes: fails on its bad input, as it must

(exit 0), and with ``BANK_RESULTS`` naming a folder without the frozen
database, the target fails:

.. code-block:: text

   ERROR: eco_frozen_except cannot run: no database /work/main/build/missing/6_final.odb
   bad_eco_except_placement: the check did not fail on its bad input (exit status 2, .../cases/bad_eco_except_placement.log)
   make: *** [tic_bank/eco.mk:120: bank-eco-except-case] Error 1

The script alone, on the rebuilt databases: a change list that does not exist
and one whose line reads ``added`` without a name each exit 2 (``ERROR:
eco_frozen_except cannot run: no readable change list ...`` and ``... line 1
is not 'added NAME' or 'removed NAME'``); a database file that is not a
database aborts OpenROAD (exit 134), which the rule does not take as the
list's verdict. On the real change list the script's output is the same,
byte for byte, as before the change, and ``make -C flow bank-eco-except`` and
``make -C flow top-eco-except`` leave both committed except lists as they are
(64 names for the ECO bank, none for the ECO top).
