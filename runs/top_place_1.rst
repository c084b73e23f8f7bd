Top placement 1: stand-in bank views, return tree across the spine
==================================================================

The first placement of ``tic_icache`` (top RTL of 7ed547e, flow of 5466f92,
4 threads) used a stand-in bank abstract: outline and pins from the bank's
floorplan database, and timing arcs set to the bank's share of each port
budget (doc/budgets.rst). Every slack below therefore rests on estimated bank
timing.

.. code-block:: text

   stage 3_place, func mode, SS, placement parasitics
   worst slack max -42.4 ps, TNS -1,030 ps, 58 failing endpoints
   cells (tap, endcap and filler cells left out): 11,614

- Miss arbiter, 12 endpoints, -36 to -42 ps: ``g_bank[3].u_bank/miss_valid``
  to ``u_miss_arbiter/miss_ready``, 367 ps of bank clock-to-output followed by
  nine gates of round-robin choice and 183 ps of repeaters and wire.
- Lock-up latch into the next bank's ``scan_in``, 46 endpoints, -29 ps at
  worst. The flow leaves ``scan_en`` free so that shift paths get hold repair,
  and the latch opens on the falling edge, so these are shift paths timed at
  the functional period. They are not timed in the sign-off's func mode,
  where ``scan_en`` is held at 0.

The first global route overflowed badly (total 510,405; M2 61%, M3 56%, M4
53% used). 674 nets crossed the busiest spine cut against about 555 usable
tracks, where the plan expects about 350. The RTL ORed the eight return
buses in one expression, and synthesis built a balanced tree that ignores the
columns, so each lane crossed a cut several times.

Fix: the return is reduced by column, and each lane's partial ORs are chained
toward the lane's home column, so that each lane crosses every cut once; the
banks' miss requests are registered before the round-robin choice. The
placement picture of this run is ``tic_icache_place_1.png``.

Not checked: routing, clock tree, IR drop of the top grid.
