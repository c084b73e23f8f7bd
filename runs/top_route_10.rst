Top route 10: the committed flow's final stage on top route 8's routed database
===============================================================================

Top route 9 reached its signed-off database through five ECO passes made at
five flow commits. The release run builds the top from an empty build
folder: the stages up to routing as top route 8 did (placement and tree at
7 threads, routing at 11, with no change to their inputs since 669d6b6), and
then the committed final stage. This run is that final stage alone:
``make -C flow top-final ICACHE_BUILD=build/rehearsal/tic_icache
ICACHE_THREADS=11`` at 98dc28f, on a copy of top route 8's folder with its
``6_*`` files removed. Every slack rests on the typical-only SRAM views and
is an estimate.

The routed database that it starts from is top route 8's ``5_route.odb``
(md5 ``3de9611ddd4ea98359246085af2859ff``, with ``5_route.sdc``
``1658ac674d86db82e24be86f9f5bcfab`` and ``1_2_yosys.v``
``d3ed1733e14dcaa89db30941e9cdcbe1``). The release run's top route is judged
against these sums: if they match, its final stage is this run.

Passes
------

The whole stage took 2 h 11 min (06:09 to 08:20), the GDS included.

.. list-table::
   :header-rows: 1

   * - pass
     - extraction before (flow's view)
     - repair
     - repair and detailed route
   * - 1
     - -30.4 ps, hold -2.4 ps, 29 slew pins, 1 marker
     - 28 drivers sized up for slew (2 pins left), 75 resized (46 up, 29 Vt), 12 hold buffers, ``to_west[15]`` clocked later; no input port under 50 ps with hold buffers to give back; 59 resized cells kept in place, 15 slid, 17 given room by shoving 90 neighbours; 191 cells changed, 396 nets rerouted
     - 37 min, 1 marker left
   * - 2
     - -1.7 ps, hold -6.6 ps, 4 slew pins
     - 10 resized, 1 hold buffer; 45 cells changed, 98 nets
     - 29 min, 1 marker left
   * - 3
     - -2.2 ps, hold +5.6 ps, 1 slew pin
     - 31 resized (29 Vt), ``to_west[4]`` and ``to_west[2]`` clocked later; 34 cells changed, 88 nets
     - 30 min, no marker
   * - 4
     - -1.8 ps, hold -6.3 ps (``to_west[2]/SI``, behind its new clock buffer, legalised about 20 um away)
     - 2 hold buffers; 4 cells changed, 12 nets
     - 26 min, no marker
   * - 5
     - +1.8 ps, hold +5.6 ps, no slew pin
     - none: no limit broken
     - not run

The port hold trim found nothing to take back here: the ports' hold repair
of top route 9's first pass, which had timed them from the tree stage's
reference register, does not happen once the reference register is chosen
again on each extraction. The L2 inputs keep 59.2 ps of setup in the top's
view.

Final report
------------

``make -C flow top-final-report`` (one corner a session):

.. code-block:: text

   6_final, func mode, corner SLOW: worst slack max 1.80, tns 0.00; worst slack min 27.82
   u_miss_arbiter/g_column[0].u_column/to_west[15]$_DFFE_PP_/D    +1.80
   u_miss_arbiter/g_column[0].u_column/to_west[46]$_DFFE_PP_/D   +11.66
   ports, fetch inputs: setup 217.1, hold 94.2
   ports, fetch outputs: setup 219.6, hold 75.6
   ports, L2 inputs: setup 59.2, hold 79.7
   ports, L2 outputs: setup 153.6, hold 113.2
   6_final, func mode, corner FAST: worst slack max 216.44; worst slack min 5.64
   instances, the 8 banks included and taps, endcaps and fillers left out: 20633

Sign-off run
------------

The folder was then put in place of top route 9's
(``build/flow/tic_icache``), and ``signoff run signoff/tic_icache.toml -j 6
--record`` ran on it (30 min):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1884 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
           note: 184624 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs, ir, routing, clocks, rtl, equiv, levels, macros, gatesim, bench, mutants and the rest
   figures: setup_slack_ns=0.001804 hold_slack_ns=0.005636 power_mw=149.35 ir_drop_pct=1.134 (7.94 mV)
            placed_cells=20625 cell_area_um2=2960.4 wire_length_um=777253 clock_latency_ns=0.716
            clock_skew_ns=0.155 port_skew_ns=0.026
   SIGNOFF PASS tic_icache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at TT +167.0 ps, at FF +216.4 ps; hold at SS +27.8 ps; shift mode
setup +165.6 ps at SS, hold +5.6 ps at FF. Its figures replace top route
9's in ``runs/signoff.csv``, since the release run rebuilds this database
and sign-off's record check compares with them.

Surviving mutants
-----------------

The sign-off run's mutants group passed its bars (26 of 30 and 14 of 20
controls killed), and named these survivors. At this run none had a better
test yet. The bench has since caught eight of them (3, 16, 92, 95, 97, 100,
104 and 108), and the verification plan gives the reason why 2 and 28 change
nothing at the pins:

.. code-block:: text

   survivor 2 (all): rtl/tic_bank_evict.sv:34: g_bank[2].u_bank.u_state.u_victim_evict.cleared[1] stuck at 0 in 'cleared[w] && select[s]', in the logic of g_bank[2].u_bank.u_state.u_victim_evict.line_clear
   survivor 3 (all): rtl/tic_bank_state.sv:161: g_bank[0].u_bank.u_state.reverse_set[2] stuck at 0 in 'reverse_set[2:0] == SET[2:0]', in the logic of g_bank[0].u_bank.u_state.reverse_line_clear (Yosys's $eq, pin A, bit 2 of 3)
   survivor 16 (all): rtl/tic_bank_pkg.sv:22: g_bank[0].u_bank.u_lookup.hit[1] stuck at 0 in 'ways[1] || !ways[2]', in the logic of g_bank[0].u_bank.u_lookup.data_address
   survivor 28 (all): rtl/tic_scan_lockup.sv:8: g_bank[0].u_bank.u_fill_buffer.g_entry[0].u_entry.g_half[0].u_data_gate.clk inverted at pin CLK of g_bank[4].g_chain[2].u_lockup.u_latch
   survivor 92 (control): rtl/tic_bank_miss.sv:74: g_bank[6].u_bank.u_miss.pop stuck at 1 as the condition of 'if (pop) begin', in the logic of g_bank[6].u_bank.u_miss.miss_addr
   survivor 95 (control): rtl/tic_bank_pkg.sv:37: g_bank[2].u_bank.u_fill_write.commit_reverse_way[1] stuck at 1 as the condition of 'way[1] ? tree[1] : !way[0]', in the logic of g_bank[2].u_bank.u_state.entry_plru_next
   survivor 97 (control): rtl/tic_fill_write.sv:85: 'state != FILL_IDLE' stuck at 0, in the logic of g_bank[5].u_bank.u_fill_write.writing
   survivor 100 (control): rtl/tic_fill_write.sv:84: '!global_page[e]' stuck at 0, in the logic of g_bank[6].u_bank.u_fill_write.killed
   survivor 104 (control): rtl/tic_bank_pkg.sv:37: g_bank[2].u_bank.u_fill_write.line_way[1] inverted as the condition of 'way[1] ? tree[1] : !way[0]', in the logic of g_bank[2].u_bank.u_state.line_plru_next
   survivor 108 (control): rtl/tic_fill_entry.sv:60: g_bank[6].u_bank.u_fill_buffer.g_entry[0].u_entry.drop stuck at 0 in 'drop && allocated', in the logic of g_bank[6].u_bank.u_fill_buffer.g_entry[0].u_entry.drop_mark_next

Flat timing and the project's checks
------------------------------------

``make flat-timing`` on this run's outputs and the bank's sign-off outputs
(each bank copy with its own SPEF):

.. code-block:: text

   func SS:  setup +1.1 ps (the miss chain, to_west[15]), TNS 0, hold +27.4 ps
             paths across a bank edge: setup +16.2 ps, hold +83.8 ps
   func FF:  hold +5.6 ps
   shift SS: setup +134.2 ps, hold +27.4 ps
   shift FF: hold +5.6 ps
   scan enable: 27715 of 27715 SE pins held at 0 by case analysis (func)
   clock arrival, top registers: 3405, mean 709.7 ps (SS), 449.3 ps (FF)
   clock arrival, bank registers: 24464, mean 743.6 ps (SS), 468.5 ps (FF)

``make checks``: reset X, SLVT share (0%), start utilization (54.00%),
channels (widest 11.88 um) and the scan flush (16 chains, 0 failures over
1,797 cycles) pass. ``make check-clock-tree-top``: 741 port registers within
40.9 ps of their mean (limit 46.9 ps); insertion 706.1 ps and skew 57.2 ps
at SS, 450.3 ps and 36.7 ps at FF; column taps 434.6 to 451.9 ps with 51.1
to 53.0 ps of common-path credit at SS.

ECO top
-------

``make -C flow top-eco-level ICACHE_THREADS=7 NUM_CORES=7`` (665d1c6): the
ECO bank's views (bank_eco_2) in all eight places, this run's final
database copied, and the timing ECO at zero margins, which found no limit
broken (setup +1.8 ps, hold +5.6 ps on its extraction) and changed nothing.
``signoff run signoff/tic_icache_eco.toml -j 4 --record`` (48 min):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2753 s
   figures: setup_slack_ns=0.001808 hold_slack_ns=0.005636
   SIGNOFF PASS tic_icache_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check starts from the frozen top's final database written as DEF
by ``top-eco-start``.

``make flat-timing-eco`` on the ECO levels' sign-off outputs:

.. code-block:: text

   func SS:  setup +1.1 ps, hold +27.4 ps
   func FF:  hold +5.1 ps
   shift SS: setup +133.9 ps, hold +27.4 ps
   shift FF: hold +5.6 ps

Hand-off
--------

``make -C flow handoff-top handoff-top-eco`` wrote the hand-off views of
both tops from these databases (``build/handoff``, each with its MANIFEST).
