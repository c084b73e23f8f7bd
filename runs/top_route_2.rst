Top route 2: the routed top, its first sign-off run and flat timing
==================================================================

Top RTL of c94d914 (unchanged since 2d546ba), flow and placement of
``top_route_1.rst`` (063927e, views of bank route 1 in ``build/views``),
detailed routing from that run's global route on 14 threads with
``DETAILED_ROUTE_END_ITERATION=2`` on the command line, so that a routed
database existed in time, then the fill, final report and GDS stages. Then
``signoff run signoff/tic_icache.toml -j 10`` and ``make flat-timing`` (four
runs side by side) on the sign-off outputs of this top and of bank route 2.
Every slack rests on the typical-only SRAM views and is an estimate.

Routing
-------

Detailed routing took 47 minutes with the final stages. The first round left
9,215 violations, as in ``top_route_1``, and the second 1,109; the limit
stopped it there. The final database therefore has shorts and spacing
violations, which sign-off's routing and LVS checks show below.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9215.
   [INFO DRT-0199]   Number of violations = 1109.

The top has 17,355 placed cells (taps and fill left out), so the cache has
17,355 + 8 x 20,091 = 178,083 with the banks of bank route 2 (an estimate:
the top's banks are those of bank route 1 in its layout).

Sign-off of the top
-------------------

.. code-block:: text

   FAIL  structure    fail latch: 128 latches not listed under [[allow]] what = "latch"
   FAIL  electrical   fail slew/func/SS: 76 pins over; worst g_column[2].u_request/_084_/Y 0.4904 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.087991 ns ... u_miss_arbiter/g_column[3].u_column/chosen_q[0] to
                      u_miss_arbiter/miss_req_addr[24]; 44 of 9879 endpoints miss, by 0.8842 ns in all
                      fail hold/func/FF: -0.004398 ns, g_bank[5].u_bank/scan_out[15] to g_bank[5].g_chain[15].u_lockup
   FAIL  crossings    fail unlisted/func: 10 crossings with no [[crossing]] entry (rst_n, the banks' miss_entry[1])
   FAIL  equiv        fail macros: 16 of 3336 macro inputs differ from the synthesised netlist: g_bank[0].u_bank/scan_in[0] ...
   FAIL  clocks       fail slew/func/TT: 78.241 ps (at most 60), u_fill_port/data[76]$_DFF_P_/CLK; 3 of 3353 pins over
   FAIL  rtl          error registers: 10 of 3340 registers' next states are undecided (u_response.fetch_rsp_status ...)
                      fail macros: 16 of 3336 macro inputs differ from the RTL: g_bank[0].u_bank/scan_in[0] ...
   FAIL  routing      4 of 29 items passed (cut spacing and shorts of the unfinished detailed routing)
   FAIL  ir           fail drop/VSS: 21.922 % (at most 2), 153 mV at clkbuf_leaf_34_clock_spine (263.304, 139.32)
   FAIL  lvs          fail shorts: 84 shorts
   FAIL  drc          fail rule/M4.AUX.3, M4.S.1, M4.S.2, M5.S.2 ... 172 markers beyond the stock-block rule classes
   FAIL  levels       fail tic_bank: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for tic_icache
   PASS  placement, size, design, grid, parasitics, corners, bench, macros, exceptions, constrained, sdc,
         coverage, gatesim, power, mutants, goals
   SIGNOFF FAIL tic_icache (not signed off): 17 passed; failed: equiv, rtl, structure, crossings, routing,
         ir, drc, lvs, slack, clocks, electrical, levels, record

Structure and crossings were configuration: the lock-up latches, the reset
synchroniser and the constant ``miss_entry[1]`` are now listed, and
``signoff run --only structure,crossings`` passes (921b359). The rest stands
in ``signoff/pending`` with its cause:

- Setup: the miss request chain from the column choice along the spine to the
  port registers, the only setup-critical path since top placement 3.
- Hold: two lock-up latch inputs by up to 4.4 ps at FF.
- Slew and clock slew: the top had no repair on extracted parasitics and no
  timing ECO; the worst pins are request and fill drivers in the strip.
- Routing, LVS and DRC: the unfinished detailed routing (1,109 violations,
  84 shorts, 172 DRC markers in M4 and M5 spacing and bend rules).
- Levels: the top's layout holds the GDS of bank route 1, which failed its
  own sign-off; the signed-off bank goes into the next build.
- Record: the figures of a failing run are not recorded.
- Drop on VSS: 21.9% at a leaf buffer of the spine tree, while VDD passes.
  The cause has not been found; a VSS strap of the spine without its via
  stack, or bump points of VSS off their straps, are the first suspects.
- Equivalence and RTL: the banks' ``scan_in`` pins are rewired by the top's
  scan stitching after synthesis. ``[[inserted]]`` names ports only, so the
  bank pins cannot be declared; with ``scan_en`` held at 0 the bank does not
  read them. The ten undecided registers of ``u_response`` are not explained.

The run took 50 minutes on 10 jobs, 45 of them in DRC on 236 windows. The
top's own power is 11.8 mW on the workload at TT (the banks' power is not
added at this level), its mutants 26 of 30 and 15 of 20, and its
utilization 83% of the core with the banks.

Flat timing
-----------

``tests/flat_timing.tcl`` linked 178,211 leaf cells with the bank's netlist in
eight places and every loaded net annotated.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / endpoints
     - hold WNS / endpoints
     - top, bank register clock mean
   * - func, SS
     - -116.0 ps / 148
     - -39.2 ps / 129
     - 587.9, 734.3 ps
   * - func, FF
     - met
     - -78.9 ps / 2,577
     - 355.9, 469.7 ps
   * - shift, SS
     - +171.3 ps
     - -20.2 ps / 14
     - 587.9, 749.6 ps
   * - shift, FF
     - met
     - -71.2 ps / 644
     -

The banks' registers are clocked 146 ps (SS) and 114 ps (FF) after the top's.
The top's tree put its registers at the bank pins' mean plus 230 ps, the
midpoint of the clock-tree-path arcs (176 and 284 ps at SS) of the bank view,
while the bank's registers sit 348 ps (SS) and 197 ps (FF) after its clock
pin on average (bank route 2). Top-to-bank paths then miss hold and
bank-to-top paths miss setup (``ret_data`` of bank 0 into the return column 3,
-112.5 ps). The balance target should be the bank's mean register latency at
each corner, which the sign-off reports as ``clock_arrival_clk_func_*``.
Block-level sign-off cannot see this: it times the banks by their views.
Some of the worst setup paths end on scan inputs behind a lock-up latch,
which the flat run times in func mode; whether case analysis reaches those
paths in the flat run was not checked.

Not done: the top's timing ECO, the finished detailed routing, the top built
against the signed-off bank's views.
