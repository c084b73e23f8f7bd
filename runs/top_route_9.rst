Top route 9: top route 8's routed database with a timing ECO that keeps resized cells in place
=============================================================================================

The final stage of the top run again on top route 8's routed database
(``5_route.odb``, flow a2397bd, north fill floorplan, committed bank views),
at 11 threads, in three attempts as the timing ECO was mended. Every slack
rests on the typical-only SRAM views and is an estimate. The flows differ by
pass, so this database is not what the committed flow builds from scratch:

- pass 1: ``flow/lib/eco_timing.tcl`` of 433db49 (resized cells kept in place,
  no gate cloning, ``repair_design`` for slews), on the stage SDC's own port
  reference register;
- pass 2: the same script, on the reference register chosen again on its
  extraction (``lib/reference_pin.tcl``, f57de4b);
- pass 3: slews repaired by driver size on the extraction
  (``ECO_SLEW_REPAIR=size``, 1519f89);
- pass 4 (1519f89): stopped in its incremental global route with congestion
  (GRT-0116), so the database is pass 3's;
- then ``make -C flow top-final-finish`` (marker fix, final report, GDS);
- pass 4 again (f56f03a, ``-allow_congestion`` in the incremental route) on
  pass 3's database;
- pass 5 (850a3c1 with the fix of c769feb): hold buffers taken back from
  input ports and one register clocked later (``lib/eco_trim_skew.tcl``),
  then ``top-final-finish``. This is the signed-off database (sections
  "Fifth pass" and after).

Cause of top route 8's miss
---------------------------

Its ECO read -30.4 ps on the extraction and estimated +3.4 ps after repair,
but the final database read -151.0 ps and 19 slew pins. The repair had resized
and Vt-swapped 25 repeaters of the miss chain that stand in the two rows along
the banks' north and south edges, which are blocked for the legaliser since
0e1458e. Freed for legalisation, they could not stay in the band, could not
enter the regions above it, and went into the channels, up to 48 um away
(``place4287``, a BUFx3 taken to BUFx6f, moved 43 um, so that ``_564_``
drove 32 fF at 285 ps of slew).

Two more causes showed in the passes below:

- The stage SDCs keep the port budgets' reference register that the tree's
  stage chose with placement wires (``g_column[0].u_fill/fill_data[173]``,
  732.7 ps at SS on the extraction). The constraints, read on the extraction
  as the sign-off reads them, choose a register at 759.8 ps. The ECO saw every
  port path 27 ps better than sign-off does, and its hold repair delayed the
  fill port's inputs (``hold11043``, an HB4xp67 of 126 ps on
  ``fill_paddr[24]``) into -65.6 ps of setup.
- ``repair_design`` times nets by its own estimate (EST-0027), not by the
  extraction: it found 58 slew violations where the extraction had 13, left
  ``wire6054/A`` at 404 ps through two passes, and its repeaters on the fill's
  climbs over the banks were legalised to the banks' edges, 40 to 62 um from
  the middle of the wire that they were to split (``wire11090``, a BUFx2
  driving a whole 33 fF climb, -36.1 ps).

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - extraction before (flow's view)
     - repair
     - extraction after
     - detailed route
   * - 1
     - -30.4 ps, hold -6.0 ps, 29 slew pins
     - 38 resized cells kept, 7 slid, 12 given room by shoving 54 neighbours; 309 new cells, 73 legalised over 5 um away (at most 60.8 um)
     - -30.1 ps (old reference register), hold +2.9, 13 slew pins
     - 33 min
   * - 2
     - -57.2 ps (reference register chosen again), 13 slew pins
     - 242 resized (235 Vt), 15 new repeaters from ``repair_design``; estimate +15.0 ps
     - -36.1 ps, 15 slew pins
     - 25 min
   * - 3
     - -36.1 ps, 15 slew pins
     - 15 drivers sized up for slew (1 pin left), 16 resized for setup; estimate +15.1 ps; no new cell
     - -12.1 ps, no slew pin
     - 28 min, no marker
   * - 4
     - -12.1 ps
     - 31 resized, 1 hold buffer (legalised 19.6 um away); estimate +7.1 ps
     - not reached: GRT-0116 in the incremental route
     - not run

The marker fix found no marker after passes 2 and 3.

Final report
------------

``make -C flow top-final-report`` on pass 3's final database (one corner a
session, func SDC, extracted parasitics):

.. code-block:: text

   6_final, func mode, corner SLOW, extracted parasitics
   worst slack max -12.12
   tns max -15.36
   u_miss_arbiter/g_column[0].u_column/to_west[15]$_DFFE_PP_/D  1553.79 1565.91  -12.12 (VIOLATED)
   u_miss_arbiter/g_column[0].u_column/to_west[12]$_DFFE_PP_/D  1553.38 1556.61   -3.23 (VIOLATED)
   6_final, func mode, corner FAST: worst hold +5.59 ps (request_q[31]/SI)
   no slew, capacitance or fanout violator at either corner

The two misses are on the miss chain from column 3 to column 0: its launch
register (``g_column[3].u_column/chosen_q[0]``) has its late clock at
806.0 ps and its capture register its early clock at 632.0 ps, 31.8 ps of
common-path credit back. Most of the 174 ps is the 5% OCV derate on about
710 ps of insertion; the rest is the tree: column 3's tap comes 17.6 ps after
column 0's, and its spine registers 299.5 ps after their tap against column
0's 275.3 ps (``make check-clock-tree-top``).

Sign-off run
------------

``signoff run signoff/tic_icache.toml -j 6`` on this database (pending rows
of 74663f1 in place):

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.012124 ns (at least 0), u_miss_arbiter/g_column[3].u_column/chosen_q[0]$_SDFF_PN0_/QN to
           u_miss_arbiter/g_column[0].u_column/to_west[15]$_DFFE_PP_/D; 2 of 9855 endpoints miss, by 0.01536 ns in all
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row tic_icache:electrical: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs, ir, routing, clocks, rtl, levels, macros, gatesim, bench and the rest
   figures: setup_slack_ns=-0.012124 hold_slack_ns=0.005586 power_mw=149.33 ir_drop_pct=1.136 (7.95 mV)
   SIGNOFF FAIL tic_icache (not signed off): 27 passed; failed: electrical; open: slack, record

The electrical group failed only on its stale pending row: no slew,
capacitance or fanout pin breaks a limit, and the row is gone. Slack is the
one real miss.

ECO top
-------

``make -C flow top-eco-level ICACHE_THREADS=7 NUM_CORES=7``: the ECO bank's
views (bank_eco_2), the frozen top's final database copied, and the timing
ECO at zero margins. Its extraction read the same -12.1 ps; its repair changed
no cell, so its final database is the frozen top's byte for byte
(``make -C flow top-eco-identical``). ``signoff run
signoff/tic_icache_eco.toml -j 6``: slack fails as in the frozen top
(-12.1 ps, the same two endpoints), and the frozen check stops with
"frozen.start is the final layout itself" (``tool:`` row in
``signoff/pending``; the byte comparison stands in). Every other group passed,
DRC and LVS included.

Flat timing
-----------

``make flat-timing`` on the two sign-off runs' outputs (the top's netlist and
SPEF, each bank copy with the bank's sign-off netlist and SPEF):

.. code-block:: text

   func SS:  setup -17.9 ps, TNS -833.5 ps, 58 endpoints (every one a port input: fill_data, snoop_addr); hold +26.8 ps
             paths across a bank edge: setup +13.8 ps, hold +82.8 ps
   func FF:  hold +5.5 ps
   shift SS: setup +133.0 ps, hold +26.8 ps
   shift FF: hold +5.5 ps
   scan enable: 27715 of 27715 SE pins held at 0 by case analysis (func)
   clock arrival, top registers: 3405, min 659.3, mean 710.5, max 757.6 ps (SS)
   clock arrival, bank registers: 24464, min 694.1, mean 744.4, max 797.7 ps (SS)

In the flat ``func`` run the case analysis of ``scan_en`` reaches every scan
enable pin and the lock-up paths: the hold paths into the lock-up latches
(``g_bank[3].g_chain[2].u_lockup/u_latch/D``, +82.8 ps) are timed as data
paths, and their setup is false by the constraints' stated reason.

``make flat-timing-eco`` on the ECO levels' sign-off outputs gives the same
picture: func SS setup -17.9 ps on the same 58 port inputs, func FF hold
+5.1 ps, shift SS setup +132.7 ps and hold +26.8 ps, shift FF hold +5.5 ps.

Flat setup misses only on port inputs. Flat, the port budgets count from the
register nearest the mean of all 27,869 registers, and the banks' registers
take the clock 33.9 ps after the top's on average (the top was balanced to
the bank views' mean latency, 286.8 ps at SS), so every input budget starts
about 30 ps later than in the top's own run.

Fourth pass again (f56f03a)
---------------------------

With ``-allow_congestion`` in the incremental global route (f56f03a), as the
main route has, ``make -C flow top-eco-fourth`` ran on pass 3's database
(11 threads): 31 cells resized, one hold buffer, 44 cells changed and 103
nets rerouted, detailed routing with no violation left; the extraction after
it read -0.9 ps and hold +4.8 ps on the flow's two-corner view. Then
``make -C flow top-final-finish`` (no marker) and
``signoff run signoff/tic_icache.toml --only slack,electrical --out
build/signoff/tic_icache_pass4``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.00085 ns (at least 0), u_miss_arbiter/g_column[3].u_column/chosen_q[0]$_SDFF_PN0_/QN to
           u_miss_arbiter/g_column[0].u_column/to_west[4]$_DFFE_PP_/D; 1 of 9855 endpoints miss, by 0.00085 ns in all
   SIGNOFF PARTIAL tic_icache (not signed off): 1 passed; open: slack

Its final report: setup -0.85 ps at SS, hold +4.80 ps at FF, no slew or
capacitance pin, 20,940 instances with the eight banks. The whole sign-off
run of this database (DRC, LVS, IR and the rest), the ECO top on it and flat
timing on it have not been run. The figures in the sections above are pass
3's.

Fifth pass
----------

Two causes, read on pass 4's sign-off outputs:

- Flat, every one of the 58 misses was an input port (``fill_data``,
  ``snoop_addr``), 33.7 ps worse than in the top's own view
  (``fill_data[159]``: +15.8 ps in the top's view, -17.9 ps flat), since the
  flat budgets count from a bank register. Its path carried 8 of the hold
  repair's buffers (an HB4xp67 of 101 ps and seven BUFx2 of 28 ps at SS) with
  57.4 ps of hold slack at FF in the top's view, left from the repairs that
  timed the ports from the tree stage's reference register. All 57 ports
  under 50 ps had 53 to 63 ps of hold slack.
- The miss chain's capture register ``to_west[4]`` had -0.9 ps of setup,
  40.9 ps of hold slack on D at FF and over 400 ps of slack on its paths
  out.

``lib/eco_trim_skew.tcl`` (850a3c1): an input port under 50 ps of setup
(34 ps and the setup margin) gives back the hold repair's buffers on its
chain, cheapest in hold first, while 15 ps of hold slack remain; a register
left short after setup repair gets one BUFx4f before its clock pin where its
paths out have 100 ps and its functional inputs 30 ps of hold slack. ``make
-C flow top-eco-dry`` (the repair alone, stopped before legalisation) on
pass 4's extraction estimated +15.1 ps against +9.8 ps without them.

``make -C flow top-eco-fifth top-final-finish ICACHE_THREADS=11``: 113 hold
buffers taken out on 57 ports (each 65 ps or more at SS in the flow's view,
hold 29.8 ps or more), ``to_west[4]`` clocked later by ``eco_skew_0``
(legalised 22.6 um from where it was inserted), one cell Vt-swapped, six pin
swaps and two hold buffers on scan inputs; 4 cells new or changed and 88
nets rerouted, detailed routing to no violation (24 min with the repair).
The first try stopped before legalisation on a net that a second removal up
the same chain had taken (fixed in c769feb) and wrote nothing.

Final report (``make -C flow top-final-report``, one corner a session):

.. code-block:: text

   6_final, func mode, corner SLOW: worst slack max 6.51, tns 0.00; worst slack min 27.88
   u_response/perr_valid[3]$_SDFF_PP0_/D                          +6.51
   u_miss_arbiter/g_column[0].u_column/to_west[15]$_DFFE_PP_/D    +8.51
   6_final, func mode, corner FAST: worst slack max 228.64; worst slack min 5.48 (request_q[31]/SI)
   instances, the 8 banks included and taps, endcaps and fillers left out: 20830

Sign-off run of the fifth pass
------------------------------

``signoff run signoff/tic_icache.toml -j 6 --record`` (pending rows
``tic_icache:slack`` and ``tic_icache:record`` removed first):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1899 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
           note: 184550 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs, ir, routing, clocks, rtl, equiv, levels, macros, gatesim, bench, mutants and the rest
   figures: setup_slack_ns=0.006511 hold_slack_ns=0.005481 power_mw=149.34 ir_drop_pct=1.135 (7.95 mV)
            die_area_um2=1.1556e+05 core_area_um2=1.1407e+05 placed_cells=20822 clock_latency_ns=0.718
            clock_skew_ns=0.156 port_skew_ns=0.025
   SIGNOFF PASS tic_icache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``. Setup at TT +180.6 ps, at FF
+228.6 ps; shift mode setup +163.6 ps at SS, hold +5.5 ps at FF. Every
slack, the power and the drop rest on the typical-only SRAM views
(estimates).

Flat timing of the fifth pass
-----------------------------

``make flat-timing`` on that run's outputs and the bank's sign-off outputs
(each bank copy with its own SPEF):

.. code-block:: text

   func SS:  setup +5.9 ps (u_response/perr_valid[3]), TNS 0, hold +27.5 ps
             paths across a bank edge: setup +13.8 ps
   func FF:  hold +5.5 ps
   shift SS: setup +131.9 ps, hold +27.5 ps
   shift FF: hold +5.5 ps
   scan enable: 27715 of 27715 SE pins held at 0 by case analysis (func)
   clock arrival, top registers: 3405, mean 711.6 ps (SS), 450.7 ps (FF)
   clock arrival, bank registers: 24464, mean 745.5 ps (SS), 469.9 ps (FF)

Every mode and corner passes. The banks' registers still take the clock
33.9 ps after the top's at SS: the tree's balance (``post_cts.tcl``) sets
the top's late arrivals against the bank view's mean of early and late
latency, and the fill paths into the banks, the worst across a bank edge
(+13.8 ps), rest on that difference. It is left as it is.

Open
----

- The top's clock balance against the banks (33.9 ps, above) is measured
  and used, not designed: a tree that balanced them exactly would take that
  much from the fill paths into the banks.
- This database mixes five flow commits. The committed flow's final stage on
  top route 8's routed database is top route 10, which was signed off and
  recorded in its place, since the release run rebuilds that one.
