Top route 13: the gap straps with a repair for resized cells without room
=========================================================================

Top route 12 closed the top on the gap straps (M7 at 11.52 um, no
``-allow_congestion`` in the global route) but for two slew pins at SS,
``climb_north_6_209/A`` at 0.3327 ns and ``g_column[1].u_fill/_528_/Y`` at
0.3224 ns against 0.32 ns. The timing ECO had sized both drivers up in three
passes, found no room for the larger cells under the shove limit of 30 um,
and given them their old masters back. This run rebuilds the top on the gap
straps from synthesis and finishes it with a repair for that case. Every
slack rests on the typical-only SRAM views and is an estimate.

The repair
----------

In ``lib/eco_timing.tcl`` (38850b4), with ``ECO_RESIZE_NO_ROOM=vt``, which
the top sets on the gap straps alone, a resized cell that finds no room:

1. takes its old master's LVT twin in place (``ECO_NO_ROOM_VT=L``). The
   kit's RVT and LVT cell abstracts differ only in the implant layers of
   their obstructions: a comparison of all 212 masters of the two abstract
   files, with the implant layer names and the suffixes taken out, found
   them otherwise the same. The script checks each twin's outline and pin
   shapes against the master before it swaps. The cell stays where it is,
   its wires still meet its pins, and no net is routed again. The swap is
   kept only where every pin of the cell keeps the hold margin (5 ps) on
   the extraction, since the hold repair has run before it;
2. else moves to the nearest free span of a row that takes the resized
   cell within ``ECO_NO_ROOM_REACH`` (3 um, the x and y moves summed), on
   the row's sites and in its orientation, outside the blocks' edge bands,
   placement blockages and other cells' regions. Its nets are routed again,
   as every resized cell's are;
3. else keeps its old master, as before.

A probe of the nearest-gap search on this run's placement database asked
for a span twice a cell's width within 3 um for the placed standard cells
among the first 3,000 instances; of the 2,891 spans it returned, none
overlapped another cell or left the row's sites. It was run from a scratch
script, which is not part of the project.

Release 1.0's straps keep ``ECO_RESIZE_NO_ROOM=revert``, and the new code
changes nothing on that path: the bank's own ECO (which shares the script)
gave the bank's committed views again in this run (``bank-views-check``).

How it ran
----------

In the working build at 38850b4, with ``build`` linked to an empty folder,
at release 1.0's thread counts and ``ICACHE_M7_STRAPS=gap`` on every top
stage:

=====================================================  ===========  ============
stage                                                  start (UTC)  duration
=====================================================  ===========  ============
``top-place top-cts`` (7 threads, synthesis on)        21:56:21     8 min 37 s
``top-route`` (11 threads)                             22:04:58     107 min 22 s
``bank-gds``, ``bank-views bank-views-check`` (8)      21:56:21     66 min 11 s
``eco-sources``, ``bank-eco-gds`` (4)                  23:02:32     136 min
``signoff run signoff/tic_bank.toml -j 3``             23:05        35 min
``top-final`` (11 threads)                             23:55:12     2 h 4 min
``signoff run signoff/tic_bank_eco.toml -j 4``         01:19:30     17 min 23 s
``signoff run signoff/tic_icache.toml -j 8 --record``  02:10:41     27 min 47 s
``top-eco-level`` (7 threads)                          02:10:41     7 min 27 s
=====================================================  ===========  ============

The stages shared the machine, so their times are longer than release 1's.

Bank and ECO bank: the bank's views came out the same as ``views/tic_bank``
(``bank-views-check``), and both passed sign-off again with release 1's
figures (``setup_slack_ns=0.002103 hold_slack_ns=0.005632`` and
``setup_slack_ns=0.001826 hold_slack_ns=0.005059 eco_changed_pct=0.97058``).

Placement, tree and routing
---------------------------

The top's stages to the routed database gave top route 12's figures again:
each bank's registers 4.4 to 7.3 ps before the top's mean after the tree;
global route without ``-allow_congestion`` with overflow 0 after 19 extra
rounds and 812,735 um; setup -55.8 ps before the stage's repair (102
endpoints, column 0's miss chain), +31.7 ps after it and +16.8 ps at the
stage's end (its report line ``global route end: setup 16.8 ps, hold 10.0
ps``); detailed routing to its own end with 10,062, 1,703, 1,258 and 78
violations after the first four rounds and 2 at the end, 769,324 um of wire,
in 88 min 27 s.

Final stage
-----------

.. list-table::
   :header-rows: 1

   * - pass
     - extraction before (flow's view)
     - repair
   * - 1
     - setup -40.0 ps, hold -2.8 ps, 27 slew pins, 2 markers
     - 26 drivers sized for slew, 3 registers clocked later, 8 hold buffers
       taken back on 4 input ports; of the resized cells 38 kept their
       place, 17 slid in their gap, 1 shoved 1 neighbour; of those without
       room, 2 took their LVT twin in place (``climb_spine_6_209`` and
       ``place3963``, BUFx4 and BUFx3 from R to L), 3 moved one row
       (0.270 um: ``g_column[1].u_fill/_528_``,
       ``u_miss_arbiter/g_column[2].u_column/place4313`` and
       ``rebuffer7357``), 9 kept their old master; 91 cells changed (2 of
       them twins), 203 nets routed again; no rerouted net more than half as
       long again and 20 um longer
   * - 2
     - setup -13.4 ps, hold -5.2 ps, 4 slew pins, 1 marker
     - 4 drivers sized; 4 kept their old master; 18 cells, 46 nets; no detour
   * - 3
     - setup -1.4 ps, hold +4.4 ps, 1 slew pin
     - 1 driver sized, 4 hold buffers taken back on 2 ports; 2 kept their
       old master; 9 cells, 26 nets; no detour
   * - 4
     - setup +8.4 ps, hold +4.8 ps, no slew pin
     - no limit broken, nothing repaired
   * - 5
     - (pass 4's)
     - nothing to do

The marker fix found no marker in pass 3's router report. The cells that
kept their old master in every pass (``place4287``, ``place3518``,
``place3528``, ``place3828`` and ``wire6876`` among them) are LVT already and
found no gap within 3 um; their paths met the limits after pass 3 all the
same. The flow's final report (``top-final-report``, one corner a session):

.. code-block:: text

   6_final, func mode, corner SLOW: worst slack max 8.41, tns max 0.00; worst slack min 28.39
   ports, fetch inputs: setup 233.6, hold 87.3
   ports, fetch outputs: setup 205.5, hold 81.8
   ports, L2 inputs: setup 55.0, hold 75.5
   ports, L2 outputs: setup 163.5, hold 128.0
   6_final, func mode, corner FAST: worst slack max 211.37; worst slack min 4.83
   instances, the 8 banks included and taps, endcaps and fillers left out: 20676

The routed picture is ``top_route_13.png`` (``make -C flow top-picture``).

Sign-off
--------

``signoff run signoff/tic_icache.toml -j 8 --record`` on this database:
**SIGNOFF PASS**.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 1196 s
   figures: setup_slack_ns=0.008414 hold_slack_ns=0.004828 power_mw=149.34
            wire_length_um=7.7008e+05 cell_area_um2=2954.7
   SIGNOFF PASS tic_icache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its DRC deck ran on 236 of the die's 1,176 windows with 0 violations. Its
report also gives 20,668 placed cells, drop 1.146% (8.02 mV) on the
worse rail, clock latency 0.711 ns, skew 0.155 ns and port skew 0.027 ns.
The two slew pins of top route 12 are gone: the climb's driver is the LVT
twin of its BUFx4, and ``_528_`` took its larger size one row away.

Against release 1.0's signed-off top (top_route_10): setup +8.4 against
+1.8 ps, hold at FF +4.8 against +5.6 ps, wire 770,077 against 777,253 um,
power the same to 0.02 mW. The run wrote these figures to
``runs/signoff.csv``; that file was restored to release 1.0's figures, since
the flow's default still builds release 1.0's top (below).

The project's own checks and flat timing
----------------------------------------

On this top's sign-off outputs (``build/signoff/tic_icache``) and the bank's
(``build/signoff/tic_bank``), each run alone:

- ``make checks``: exit 0. Reset X passes on the RTL and both netlists, SLVT
  share 0.0% at both levels, start utilization 54.00%, every channel, spine
  and strip within 12 um (8.1 and 11.88 um), scan shift with 0 failures over
  255 cycles (bank) and 1,797 cycles (the top's chains through all eight
  banks).
- ``make check-clock-tree``: exit 0. Bank: 2,177 port registers within
  46.9 ps of their mean (345.1 ps at SS, skew 61.6 ps; 196.0 ps at FF,
  skew 42.0 ps). Top: 741 port registers within 46.9 ps of their mean
  (706.1 ps at SS, skew 49.6 ps; 450.2 ps at FF, skew 38.3 ps).
- ``make flat-timing`` (every bank copy with its SPEF; ``scan_en`` held at
  0 by case analysis on all 27,715 SE pins in ``func``):

  ======  ======  ======================================  =========
  mode    corner  result                                  exit
  ======  ======  ======================================  =========
  func    SS      **FAIL**: setup -15.1 ps, TNS -76.6 ps,  1
                  8 endpoints; hold +28.4 ps
  func    FF      PASS: hold +5.0 ps                      0
  shift   SS      PASS: setup +141.2 ps, hold +28.4 ps    0
  shift   FF      PASS: hold +5.0 ps                      0
  ======  ======  ======================================  =========

The eight failing endpoints are the fill buffer's ``byte_parity[8]`` and
``byte_parity[40]`` registers of both entries in banks 3 and 7, all from
``g_column[3].u_fill/fill_data[65]``. The path (flat, SS):

.. code-block:: text

   g_column[3].u_fill/fill_data[65]$_DFF_P_/QN   clock 751.9 ps, arrival 840.1 ps
   place4456/Y (BUFx6f_ASAP7_75t_R)              96.7 fF, slew 85.7 ps, 920.5 ps
   g_bank[3].u_bank/input289/A (BUFx2)           slew 1064.9 ps, wire 355.9 ps, 1276.4 ps
   g_bank[3].u_bank/input289/Y                   150.5 ps, then three XOR stages
   ...byte_parity[8]$_DFF_P_/D                   1612.9 ps against 1597.9 ps: -15.1 ps

One BUFx6f in the channel at (316.7, 226.8) drives ``net4452``, routed
303.8 um, to ``fill_data[65]`` of both banks of column 3. The top's
extraction gives the net 57.6 fF, and each bank's view gives the pin
19.6 fF (the bank's own 19.1 fF wire from the pin to its input buffer
``input289``). The top's view times the load as lumped pin capacitance at the
banks' edges and finds no slew over 0.32 ns there; flat timing sees the
bank's wire behind the pin as well, and the slew at ``input289/A`` reaches
1065 ps (1055 ps in bank 7). The path is therefore short by what the view's
lumped pin capacitance hides, which no check of the top alone sees. This
net came out of the global route stage's repair on the gap straps; the
timing ECO did not touch it (no pass names ``place4456``). Release 1.0's top
(top_route_10) passes this run's flat timing at +1.1 ps.

A later look at the top alone (a scratch OpenROAD session on this run's
final database and SPEF with the SS libraries and the ``func`` constraints,
not part of the project) shows that the slew is already there at the banks'
pins: 988.8 ps (fall) and 1024.4 ps (rise) at ``g_bank[3].u_bank/fill_data[65]``,
978.4 and 1014.3 ps at bank 7's, and 1,281 bank input pins over 250 ps in all,
the worst of them ``fill_data`` pins of banks 3, 7, 0 and 4 (869 ps for
``fill_data[87]``, 823 ps for ``fill_data[96]``, about 640 ps for a dozen
more). The 0.32 ns slew limit that the flow and sign-off apply comes from the
cell libraries' pins; the bank's timing view gives its input pins no
``max_transition`` and the top's constraints set none, so no repair and no
check of the top limits the slew at the banks' pins. With
``set_max_transition 320 [current_design]`` added in the same scratch
session, 709 pins break the 0.32 ns limit, all of them bank input pins; no
other pin does. The BUFx6f's own output
slew is 97.6 ps; the 304 um of wire after it gives the rest.

Release 1.0's top has such pins too. A clone of this commit's flow with
``ICACHE_M7_STRAPS=release`` (release 1.0's straps and settings) was run
through ``top-place top-cts`` (7 threads) and the global route stage (11
threads; global route 823,848 um, its end line ``setup 21.1 ps, hold 10.0
ps``), and then stopped in detailed routing. The same scratch measure, slews
estimated from the global routes (``estimate_parasitics -global_routing``),
on both global route stage databases:

.. code-block:: text

   gap straps (this run):   234 bank input pins over 320 ps, 1105 over 250 ps (worst 965 ps, g_bank[3] fill_data[65])
   release straps:          233 bank input pins over 320 ps, 1142 over 250 ps (worst 1075 ps, g_bank[3] fill_data[65],
                            then g_bank[7] fill_data[65], g_bank[1] and g_bank[5] fill_data[8])

(The extraction of the gap top's final database finds 709 pins over 320 ps,
as above; both lines here are estimates on the stage's global routes.)
So release 1.0's flow, too, leaves slews of about 1 ns on the top's nets
into the banks after its global route stage, and neither that flow nor its
sign-off limits them. Its signed-off final database was not measured; its
timing ECO repairs no slew at the banks' pins, since they carry no limit,
and its flat timing passed at +1.1 ps.

Left for the next run: a slew limit at the banks' input pins (the bank's
view written with the cell libraries' 0.32 ns ``max_transition`` on its
inputs, or the top's constraints setting it), so that the global route
stage's repair buffers these nets and sign-off sees them; then the top
again from the global route stage, sign-off and flat timing, on both strap
variants.

ECO top
-------

``make -C flow top-eco-level ICACHE_THREADS=7 NUM_CORES=7
ICACHE_M7_STRAPS=gap`` took this top's final database with the ECO bank's
views (7 min 27 s): extraction setup +8.4 ps, hold +4.8 ps, no limit broken,
no cell changed, 0 names excepted (``signoff/tic_icache_eco.toml`` written
unchanged). ``signoff run signoff/tic_icache_eco.toml -j 5 --record``
(ended 03:07:57 UTC): **SIGNOFF PASS**, 30 passed, frozen 7 of 7, electrical
13 of 13, DRC 3 of 3, ``setup_slack_ns=0.008419 hold_slack_ns=0.004836``.
Its figures in ``runs/signoff.csv`` were taken out again, as the frozen
top's were.

Flat timing of the ECO design (``make flat-timing-eco``, one mode and
corner a run): func SS **FAIL**, setup -13.0 ps on 8 endpoints behind the
same ``fill_data[65]``; func FF hold +5.0 ps, shift SS setup +141.4 ps and
hold +28.4 ps, shift FF hold +5.0 ps, all PASS.

Outcome
-------

The gap straps give a top that passes sign-off without
``-allow_congestion``, but not flat timing, so the flow's default stays on
release 1.0's straps and ``-allow_congestion``, and the record in
``runs/signoff.csv`` stays release 1.0's.
