Runs
====

One row a run that decided something. Slack is setup at SS in ``func`` mode
and hold at FF, and rests on the typical-only macro views (estimates). For a
placed run it is taken with placement parasitics and ideal clocks; for a
routed run it is sign-off's, on extracted parasitics. The overflow column is
that of the first global route where it was run, and the DRC column is the
sign-off's count where it ran (markers in the rule classes that stock blocks
break are left out).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2, die)
     - record
   * - bank_place_1
     - tic_bank
     - f13fbd9
     - placement
     - -362.7
     - -139,429
     - not judged
     - not run
     - not run
     - 95.58 x 122.85
     - bank_place_1.rst
   * - bank_place_2
     - tic_bank
     - 4d18c5c
     - placement, repair
     - +33.6
     - 0
     - no violation
     - not run
     - not run
     - 95.58 x 120.15
     - bank_place_2.rst
   * - bank_place_3
     - tic_bank
     - bd5223e
     - placement, repair
     - +16.7
     - 0
     - no violation
     - not run
     - not run
     - 98.496 x 123.93
     - bank_place_3.rst
   * - bank_cts_1
     - tic_bank
     - 7f6d513 (three entries)
     - clock tree, hold repair
     - +3.6 (estimate)
     - 0
     - +5.0 after 2,426 endpoints repaired
     - not run
     - not run
     - 98.496 x 123.93
     - bank_cts_1.rst
   * - bank_route_1
     - tic_bank
     - c94d914
     - GDS, whole sign-off run
     - -49.0
     - -1,398
     - -0.6
     - 0
     - 0
     - 95.58 x 120.15
     - bank_route_1.rst
   * - bank_route_2
     - tic_bank
     - caac1d3
     - GDS, ECO, sign-off PASS
     - +2.4
     - 0
     - +5.6
     - 0
     - 0
     - 95.58 x 120.15
     - bank_route_2.rst
   * - top_place_1
     - tic_icache
     - 5466f92
     - placement, first global route
     - -42.4
     - -1,030
     - not judged
     - 510,405
     - not run
     - 417.15 x 278.10
     - top_place_1.rst
   * - top_place_2
     - tic_icache
     - 2d546ba
     - placement, first global route
     - -26.1
     - -815
     - not judged
     - 258,407
     - not run
     - 426.87 x 284.58
     - top_place_2.rst
   * - top_place_3
     - tic_icache
     - d044aeb, flow of this record
     - placement, first global route
     - -3.5
     - -9.0
     - not judged
     - 4,931 (586 with the final layer adjustments)
     - not run
     - 416.34 x 277.56
     - top_place_3.rst
   * - top_route_1
     - tic_icache
     - d044aeb, flow of this record
     - global route; first round of detailed routing; final database and GDS
       without detailed routing
     - +0.6 (global route parasitics)
     - 0
     - -0.7 (global route parasitics), one lock-up latch
     - 0 (flow's global route)
     - 9,215 after the first round
     - 416.34 x 277.56
     - top_route_1.rst
   * - top_route_2
     - tic_icache
     - 063927e, two rounds of detailed routing
     - GDS, whole sign-off run, flat timing
     - -88.0 (flat -116.0)
     - -884 (flat -5,859)
     - -4.4 (flat -78.9 at FF)
     - 0 (flow's global route)
     - 1,109 (router); sign-off below
     - 416.34 x 277.56
     - top_route_2.rst
   * - bank_route_3
     - tic_bank
     - a16afac
     - GDS and views from a clean build folder, whole sign-off run
     - +2.4
     - 0
     - +5.6
     - 0 (flow's global route)
     - 0
     - 95.58 x 120.15
     - bank_route_2.rst (same database)
   * - top_place_4
     - tic_icache
     - 5d05763, stand-in bank views
     - placement, clock tree, global route (stopped)
     - -21.7 (stand-in ``scan_in`` setup only)
     - -500
     - not judged
     - 980 after three rounds; not removed in 30 extra rounds
     - not run
     - 415.53 x 277.02 (stand-in outline)
     - top_place_4.rst
   * - top_route_3
     - tic_icache
     - 3a02724, bank views of a16afac
     - global route with repair; stopped four times in that stage (fixes in the record)
     - +0.3 (global route parasitics, after repair)
     - 0
     - 328 endpoints repaired (global route parasitics)
     - 7 in two tiles, kept for the detailed router
     - not run
     - 416.34 x 277.56
     - top_route_3.rst
   * - top_route_4
     - tic_icache
     - 03dffb0, bank views of a16afac (timed without wires)
     - global route with repair (tree of top_route_3); detailed routing stopped
     - -5.6 (global route parasitics, after repair)
     - not judged
     - 373 hold buffers (global route parasitics)
     - 7 in two tiles (the spine full at column 2's west end)
     - not run
     - 416.34 x 277.56
     - top_route_4.rst
   * - bank_eco_1
     - tic_bank (ECO)
     - 7bc7353, except list 84a98f3
     - layout ECO to GDS on bank_route_3's database, whole sign-off run (``--record``)
     - +2.5
     - 0
     - +5.2
     - not reported (incremental global route)
     - 0
     - 95.58 x 120.15
     - bank_eco_1.rst
   * - bank_eco_2
     - tic_bank (ECO)
     - 433db49 flow, except list of the commit that records it
     - layout ECO to GDS (two repair passes) on the rebuilt bank, whole sign-off run (``--record``)
     - +1.8
     - 0
     - +5.1
     - not reported (incremental global route)
     - 0
     - 95.58 x 120.15
     - bank_eco_2.rst
   * - top_place_5
     - tic_icache
     - 17ff12f, north fill floorplan, bank views timed without wires
     - global route stage (fifth attempt)
     - -9.4 (global route parasitics, after repair)
     - -18.5
     - +10.0 (global route parasitics)
     - 0 after 14 extra rounds
     - not run
     - 416.34 x 277.56
     - top_place_5.rst
   * - top_place_5, present views
     - tic_icache
     - 17ff12f, north fill floorplan, bank views timed with wires
     - global route stage
     - -28.0 (global route parasitics, after repair)
     - -30.0
     - +8.8 (global route parasitics)
     - 0 after 9 extra rounds
     - not run
     - 416.34 x 277.56
     - top_place_5.rst
   * - top_route_5
     - tic_icache
     - 5fdd465 (miss registers in the spine), bank views of a16afac (timed without wires)
     - detailed routing (2 shorts on one net), final database without the ECO, sign-off checks but DRC, flat func SS
     - -104.4 (sign-off; flat -96.8)
     - -3,111
     - -4.7 at FF (sign-off)
     - 0 after 3 extra rounds
     - not run (2 routing shorts)
     - 416.34 x 277.56
     - top_route_5.rst
   * - top_route_6
     - tic_icache
     - 92910b8, bank views timed with wires
     - detailed routing, stopped at the session's end; not resumed, since top_route_7 took the north floorplan
     - -54.2 (global route parasitics, after repair; bank ``scan_in`` only)
     - not judged
     - 1,172 hold buffers (global route parasitics)
     - 0 (19 minutes)
     - not run
     - 416.34 x 277.56
     - top_route_6.rst
   * - top_route_7
     - tic_icache
     - e564103 to 8c20762, north fill floorplan (release), views with wires, M5 straps 0.216 um
     - detailed routing with no violation; timing ECO reroute (run twice, same markers) ends at 6 M3 shorts at the banks' edges; no final database
     - +0.03 (global route parasitics); -111.4 on the extraction before the ECO, +15.4 after its repair (flow's estimate)
     - 0 (global route parasitics)
     - +5.0 at FF (ECO repair, flow's estimate)
     - 0 (5.6 minutes)
     - not run
     - 416.34 x 277.56
     - top_route_7.rst
   * - top_route_8
     - tic_icache
     - 669d6b6 to ab60a26, from an empty build folder, committed bank views, the margins and keep-out of the ECO, the marker fix
     - GDS, timing ECO (366 cells, reroute with detours), marker fix, whole sign-off run (fails slack and electrical only)
     - -0.04 (placement); +21.1 (global route parasitics); -30.4 on the flow's extraction before the ECO; -607.8 (sign-off, after the ECO's detours)
     - -8,648 (sign-off, SS)
     - +4.8 (sign-off)
     - 2 (two tiles beside an M7 strap pair, kept for detailed routing)
     - 0 (sign-off's DRC passes)
     - 416.34 x 277.56
     - top_route_8.rst
   * - top_route_9
     - tic_icache
     - 1519f89 (ECO passes of 433db49, f57de4b and 1519f89 on top_route_8's routed database); fourth pass f56f03a; fifth pass 850a3c1 and c769feb
     - final stage with five timing ECO passes, whole sign-off run: SIGNOFF PASS, recorded; flat timing passes in both modes; ECO top on it
     - +6.5 (sign-off, fifth pass); -0.85 after the fourth (slack check alone); -12.1 after the third (whole run)
     - 0 (fifth pass); -15 (third)
     - +5.5 (fifth pass); +5.6 (third)
     - as top_route_8
     - 0 (sign-off)
     - 416.34 x 277.56
     - top_route_9.rst
   * - top_route_10
     - tic_icache
     - 98dc28f (the committed final stage on top_route_8's routed database, as the release run builds it)
     - final stage with four timing ECO passes that changed cells, whole sign-off run: SIGNOFF PASS, recorded; ECO top on it, SIGNOFF PASS, recorded; flat timing and own checks
     - +1.8 (sign-off)
     - 0
     - +5.6
     - as top_route_8
     - 0 (sign-off)
     - 416.34 x 277.56
     - top_route_10.rst
   * - top_route_11
     - tic_icache
     - b3f2e4c (branch ``m7-pitch``; in the flow as ``ICACHE_M7_STRAPS=gap`` at 2a16417): M7 straps at 11.52 um, no ``-allow_congestion``
     - global route stage on top route 8's tree database with the grid rebuilt; drop on the signed-off database with the grid rebuilt
     - +31.7 (global route, after repair)
     - not routed
     - not routed
     - 0 (top route 8: 2)
     - not routed
     - 416.34 x 277.56
     - top_route_11.rst
   * - release_1
     - both levels, both designs
     - f5f9e83 (fresh clone, empty build folder)
     - ``make -j 6 signoff``: all four configurations SIGNOFF PASS, flat timing and own checks, 0 misses in 4 h 7 min; top databases identical to top_route_10's
     - +1.8 (sign-off, top)
     - 0
     - +5.6
     - as top_route_8
     - 0 (sign-off)
     - 416.34 x 277.56
     - release_1.rst
   * - top_route_12
     - tic_icache (bank and ECO bank rebuilt beside it)
     - 66dd9a7 (fresh clone, empty build folder, gap straps as the default); final stage again at 5d3ac35
     - routed from synthesis on the gap straps without ``-allow_congestion``; first final stage stopped (detours after shoves, -845.5 ps); second try: five timing ECO passes, final database and GDS; whole sign-off run: SIGNOFF FAIL on 2 slew pins (0.3327 and 0.3224 ns, limit 0.32), all else passing; the ECO top on it fails on the same pins alone (frozen 7 of 7). Bank and ECO bank: SIGNOFF PASS
     - +9.05 (sign-off)
     - 0
     - +5.04 (sign-off)
     - 0 (no allowance)
     - 0 (sign-off)
     - 416.34 x 277.56
     - top_route_12.rst
   * - top_route_13
     - tic_icache (bank and ECO bank rebuilt beside it)
     - 38850b4 (working build from an empty folder, ``ICACHE_M7_STRAPS=gap``): the ECO gives a resized cell without room its LVT twin in place or the nearest gap within 3 um
     - routed from synthesis on the gap straps without ``-allow_congestion`` (top_route_12's routing figures again); final stage of four ECO passes (2 twins, 3 cells moved one row, no detour); whole sign-off run: SIGNOFF PASS; own checks and clock tree check pass; flat timing fails in func at SS (-15.1 ps, 8 endpoints behind ``fill_data[65]`` of column 3), passes in func at FF and in shift; the ECO top on it: SIGNOFF PASS (frozen 7 of 7), its flat timing fails in func at SS (-13.0 ps) on the same net. Bank and ECO bank: SIGNOFF PASS
     - +8.4 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0 (no allowance)
     - 0 (sign-off)
     - 416.34 x 277.56
     - top_route_13.rst
   * - rebuild_2
     - tic_bank, tic_icache (release 1.0 again)
     - 81f032d flow in a clone on the working build folder; checks of ba5d140 and 3fa4a1b
     - bank to GDS and views (the committed views again); top final, byte for byte top route 10's ``5_route.odb`` and ``6_final.odb``; ECO bank rebuilt (185 cells, 0.92%), ECO top identical to the frozen top; both banks' sign-off runs pass; restored bad-input cases (the ECO's frozen except list's among them) and the clock gates' Liberty check pass, and the cases fail on a missing database; crossings pass on both tops' final databases, and both tops' whole sign-off runs on the changed configurations end in SIGNOFF PASS; flat timing with all 27,869 register clock pins timed passes in both modes for both designs (shift setup +137.5 / +136.5 ps)
     - +1.8 (top, SS); flat +1.1
     - 0
     - +5.6 ps FF (top); flat +5.6 frozen, +5.1 ECO
     - as top_route_8
     - as top_route_10
     - 416.34 x 277.56
     - rebuild_2.rst

The cell count and the choice of ``FILL_ENTRIES`` are in ``fill_entries.rst``.
``signoff.csv`` holds the figures of the bank's sign-off run of bank route 2
(``signoff run signoff/tic_bank.toml --record``), of the ECO bank's run
(``signoff run signoff/tic_bank_eco.toml --record``) and of the top's and
the ECO top's runs on top_route_10 (``signoff run signoff/tic_icache.toml
--record`` and ``signoff/tic_icache_eco.toml --record``, SIGNOFF PASS), the
database that the release run rebuilds. Top route 9's passing runs were
recorded first and then replaced.
