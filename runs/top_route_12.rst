Top route 12: a closure of the top on the gap straps
====================================================

Top route 11 judged the M7 straps at 11.52 um (a gap over every bank's
cluster of climbing edge pins) at global route on an older tree database.
This run builds the top on them from synthesis on, as the release does, to
see whether they can replace release 1.0's straps and take
``-allow_congestion`` out of the global route. Every slack rests on the
typical-only SRAM views and is an estimate.

How it ran
----------

``make -j 6 signoff`` in a fresh clone of 66dd9a7, whose only change to the
flow against release 1.0 made the gap straps the default, with ``build``
linked to an empty folder. It started at 15:25:19 UTC. The top's stages ran
at release 1.0's thread counts (placement and tree at 7, routing and the
final stage at 11). The bank and the ECO bank were rebuilt beside it.

=================================  ===========  =====================
stage                              start (UTC)  duration
=================================  ===========  =====================
top-place (to the tree)            15:25:19     7 min 32 s
top-route                          15:32:51     82 min 41 s
top-final (first try)              16:55:32     38 min 41 s, stopped
bank                               15:25:19     55 min 6 s
bank-eco                           16:22:00     90 min 57 s
signoff tic_bank                   17:52:57     16 min 47 s
signoff tic_bank_eco               18:09:44     16 min 6 s
=================================  ===========  =====================

The bank and the ECO bank ran slower than in release 1 (42 and 78 min),
since a local CI run shared the machine for its first 9 minutes and the
stages here met other loads.

The run ended at 18:25:51 UTC with 14 misses: the top's final stage stopped
(below), and the stages after it did not run. The bank and the ECO bank,
rebuilt from the empty folder, passed sign-off with release 1's figures
(the bank's views again the same as ``views/tic_bank``):

.. code-block:: text

   figures: ... setup_slack_ns=0.002103 hold_slack_ns=0.005632 ...
   SIGNOFF PASS tic_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.001826 hold_slack_ns=0.005059 ... eco_changed_pct=0.97058
   SIGNOFF PASS tic_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Placement and tree
------------------

The floorplan database differs from release 1.0's only in the M7 line. The
placement's estimate (``3_place_timing.txt``): worst setup -0.04 ps at SS, one
failing endpoint (``u_return_reduce`` to ``u_response``), 16,729 instances with
the banks. After the tree the top's registers have 586.7 to 724.1 ps of
latency at SS (placement parasitics), and each bank's registers lie 4.4 to
7.3 ps before the top's mean.

Global route
------------

Without ``-allow_congestion``:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   ... extra iterations 1 to 19
   Total          5650249       1343624           23.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 812735 um
   Took 589 seconds: global_route ... -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
   global route end: setup 16.8 ps, hold 10.0 ps, setup tns 0.0 ps

Overflow 0 after 19 rounds, with the wire length of top route 11 to the
micron. Setup before repair -55.8 ps (102 endpoints, column 0's miss chain
``to_west``), +31.7 ps after it; 308 and 3 hold buffers. The stage took 17
min 55 s.

Detailed route
--------------

The router ran to its own end (no iteration cap) in 64 min 32 s on 11
threads: 10,062, 1,703 and 1,258 violations after the first three rounds, 78
after the fourth, and 2 at the end (after about 60 rounds), against 7 for
top route 8 on release 1.0's straps. Wire 769,324 um. Both markers are metal
spacing against cell obstructions: one on M2 at (7.33, 68.18) on a net of
``u_miss_arbiter``, one on M6 at (214.64, 55.30). The final stage's marker
reroute takes such nets.

Final stage, first try
----------------------

The first timing ECO pass repaired on the extraction of the routed database
(setup -40.0 ps, hold -2.8 ps, 27 slew pins, 2 markers): 26 drivers sized
for slew, three miss-chain registers clocked later, hold buffers, 8 hold
buffers taken back on 4 input ports, and 70 resized cells, 15 of them given
room by shoving 42 row neighbours aside. 141 cells changed and 309 nets were
routed again. The extraction after it read **-845.5 ps**:

.. code-block:: text

   u_miss_arbiter/wire5800/Y (BUFx16f_ASAP7_75t_R)    cap 83.4 fF
   u_miss_arbiter/wire5799/A (BUFx16f_ASAP7_75t_R)    slew 2006.0 ps, wire delay 666.4 ps
   ...
   u_miss_arbiter/g_column[0].u_column/chosen_q[0]$_SDFF_PN0_/D    -845.5 ps (VIOLATED)
   u_return_reduce/g_column[3].u_column/g_lane[29].g_own.data_q[4]$_DFF_P_/D   -390.6 ps

Comparing every net's routed length before and after the pass
(``5_route.odb`` against the pass's database) found seven nets grown by more
than half and 20 um. The two worst were both nets of a shoved neighbour,
whose master had not changed:

.. code-block:: text

   u_miss_arbiter/net5796           103.4 um -> 540.7 um  (wire5800 shoved by 0.162 um)
   u_return_reduce/chain_data[492]  109.3 um -> 428.1 um  (g_column[1] _169_ shoved by 0.162 um)

The first one's route went from 57 um of M2, 8 um of M3 and 38 um of M4 to
185 um of M2, 335 um of M3 and 21 um of M4, although its pins span only 93
by 4 um in the spine. Where the M3 detour runs was not plotted, and why the
incremental route found no shorter path was not established. The second
pass then repaired on -845 ps, and repair_timing stopped with
RSZ-0074 (no tree from the global routes of ``_0687_`` in column 0).

Cause and fix
-------------

A shoved cell loses all its nets' wires, so a move of 0.16 um can cost a
long net its route in the crowded spine. On the gap straps the ECO now
shoves no cell on a net routed longer than 30 um (``ECO_SHOVE_NET_LIMIT=30``
in the top's ECO settings), so a resized cell without room keeps its old
master, and every pass names each rerouted net that came out more than half
as long again and 20 um longer (``lib/eco_timing.tcl``, 5d3ac35). Release
1.0's straps keep their settings, so that the default still builds release
1.0's databases. The default went back to release 1.0's straps until a top
on the gap straps passes sign-off.

Final stage, second try
-----------------------

``make -C flow top-final ICACHE_M7_STRAPS=gap ICACHE_THREADS=11`` at 5d3ac35
in the working build, on a copy of this run's routed database (17:51 UTC).
Its first pass resized the same cells but gave 14 of them their old master
back, shoved 1 neighbour, and changed 86 cells and 198 nets.

.. list-table::
   :header-rows: 1

   * - pass
     - extraction before (flow's view)
     - repair
   * - 1
     - -40.0 ps, hold -2.8 ps, 27 slew pins, 2 markers
     - 86 cells changed, 198 nets rerouted; 14 resized cells without room kept their old master; no rerouted net grew by half and 20 um
   * - 2
     - -12.8 ps, hold -5.3 ps, 5 slew pins, 1 marker
     - 16 cells changed, 38 nets; 7 kept their old master; no detour
   * - 3
     - -1.9 ps, hold +3.7 ps
     - 9 cells changed, 29 nets; no detour
   * - 4
     - -4.1 ps (``to_west[21]``), hold +4.9 ps, 2 slew pins, no marker
     - 3 cells changed, 9 nets; 4 kept their old master (the same repeaters as in pass 2, ``place4287`` and ``place3828`` among them)
   * - 5
     - +13.4 ps, hold +5.0 ps, 2 slew pins
     - 1 cell changed, 2 nets

The passes' own slack estimates (``final`` lines of repair_timing) were
+15.5, +15.3 and +15.2 ps in passes 2 to 4, while each extraction after them
read less. Resized cells that find no room now
keep their old master more often (14, 7 and 4 of them), since fewer
neighbours may be shoved; the repair still reached setup +13.4 ps.

The fifth pass left setup +9.0 ps and hold +5.0 ps on its extraction. The
stage ended at 20:38 UTC (2 h 47 min, exit 0) with the marker fix, the final
database, its report and GDS. Its final report (``make -C flow
top-final-report``, one corner a session):

.. code-block:: text

   6_final, func mode, corner SLOW, extracted parasitics
   worst slack max 9.05, tns max 0.00; worst slack min 28.60
   ports, fetch inputs: setup 233.6, hold 87.2
   ports, fetch outputs: setup 205.4, hold 81.8
   ports, L2 inputs: setup 55.2, hold 75.4
   ports, L2 outputs: setup 163.4, hold 128.1
   6_final, func mode, corner FAST: worst slack max 211.44; worst slack min 5.04
   instances, the 8 banks included and taps, endcaps and fillers left out: 20676

Release 1.0's final report read +1.80 ps and +5.64 ps with 20,633
instances. The routed picture is ``top_route_12.png`` (``make -C flow
top-picture``).

Sign-off
--------

``signoff run signoff/tic_icache.toml -j 8 --record`` on this database (20:39
to 21:14 UTC): **SIGNOFF FAIL**, on two slew pins alone.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 80 s
           fail slew/func/SS: 2 pins over; worst climb_north_6_209/A 0.3327 ns (at most 0.32), g_column[1].u_fill/_528_/Y 0.3224 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst climb_north_6_209/A 0.3327 ns (at most 0.32), g_column[1].u_fill/_528_/Y 0.3224 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing, clocks, rtl, equiv, levels, macros, gatesim, bench, mutants and the rest
   figures: setup_slack_ns=0.009047 hold_slack_ns=0.005037 power_mw=149.34 ir_drop_pct=1.146 (8.02 mV)
            placed_cells=20668 cell_area_um2=2954.6 wire_length_um=770060 clock_latency_ns=0.711
            clock_skew_ns=0.155 port_skew_ns=0.027
   SIGNOFF FAIL tic_icache (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv`` although it failed; that
file was restored to release 1.0's figures, which stay the record.

The two pins are the ones that the ECO passes could not repair: in passes 2,
4 and 5 the slew repair resized their drivers (``climb_spine_6_209``, which
drives ``climb_north_6_209/A``, and ``g_column[1].u_fill/_528_``), found no
room for the larger cell, and kept the old master, since their row
neighbours lie on nets longer than 30 um and may no longer be shoved. The
shove limit that removed the detours thus left these two slews. On release
1.0's straps the same kind of resize was given room by shoving.

Against release 1.0's signed-off top: setup +9.05 against +1.80 ps, hold at
FF +5.04 against +5.64 ps, drop 1.146% against 1.134%, wire 770,060 against
777,253 um, 20,668 against 20,625 placed cells, power the same.

ECO top
-------

``make -C flow top-eco-level ICACHE_M7_STRAPS=gap`` took this top's final
database with the ECO bank's views: setup +9.1 ps and hold +5.0 ps on its
extraction, no cell changed, no name excepted from the frozen check.
``signoff run signoff/tic_icache_eco.toml -j 5 --record`` (20:47 to 21:31
UTC) failed on the same two pins alone:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst climb_north_6_209/A 0.3327 ns (at most 0.32), g_column[1].u_fill/_528_/Y 0.3229 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 2243 s
   figures: setup_slack_ns=0.009052 hold_slack_ns=0.005037 power_mw=149.34
   SIGNOFF FAIL tic_icache_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

Its figures, written to ``runs/signoff.csv`` by the failing run, were taken
out again as well.

Not run on this top: flat timing, ``make checks`` and
``make check-clock-tree``.

Next
----

- A repair for a resize without room that moves neither a long net's cell
  nor the long nets themselves: a buffer behind the driver for a slew pin,
  or the resized cell freed for the legaliser within a few sites, judged by
  the detour report; then the final stage again from this routed database
  and a whole sign-off run.
- After SIGNOFF PASS: the ECO top's run, flat timing and the own checks on
  it, ``--record``, the gap straps as the default, and a release run.
