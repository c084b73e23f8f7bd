Top route 6: the strip floorplan on bank views timed with wires
===============================================================

The flow of top route 5 (miss registers in the spine) from the same
synthesis, with the bank views that 579b76c and 92910b8 wrote from the
signed-off bank database: each corner's view is now timed on the extracted
wires, read back from SPEF. Before that fix the views were timed without any
wire, and the bank's mean register latency after its clock pin read 227.3 ps
at SS and 133.9 ps at FF instead of 286.7 and 175.8 ps, so top routes 3 to 5
put their registers about 59 ps ahead of the banks' at SS. Floorplan to global
route on 4 threads, detailed routing on 6, beside other runs, in
``build/exp/top_route_6``. Every slack rests on the typical-only SRAM views
and is an estimate.

Tree
----

Each root needed 3 to 9 delay buffers to reach the banks' later registers,
and the top's registers now see the clock at about 700 ps at SS (625.6 ps in
top route 5). The roots' register means ended between 12.1 ps early and
6.9 ps late against each column's banks.

.. code-block:: text

   clock spine 0: 9 delay buffers, -12.1 ps short of the banks' registers
   clock strip 3: 3 delay buffers, 6.9 ps short of the banks' registers
   mean clock arrival ... 0,bank 415.0 ... bank register latency 286.68 ps

Global route
------------

The route ended without overflow after 19 minutes (top route 5: 2 minutes),
with 748,898 um of wire (701,641). The overflow left at rounds 5 and 10 lay
at column 2's channel where it meets the strip, and at column 2's west end
in the spine. The stage's repair started from -127.9 ps on
``g_bank[1].u_bank/fill_data[48]`` and the miss chain, and ended at -54.2 ps
on 12 endpoints, all of them banks' ``scan_in`` pins behind the lock-up
latches; hold repair inserted 1,172 buffers (419 in top route 5), since the
banks now ask for more hold at their inputs.

.. code-block:: text

   0* |  ... | -127.915 | ... | g_bank\[1\].u_bank/fill_data[48]
   final | ... |  -54.171 | ... |  12 | g_bank\[5\].u_bank/scan_in[13]
   [INFO RSZ-0032] Inserted 1172 hold buffers.

A lock-up latch opens at the falling edge and feeds the next bank's
``scan_in``, so in functional mode that path has half a period, and the
bank's own path from ``scan_in`` to its first scan flop, timed on wires,
no longer fits. The bank reads ``scan_in`` only while ``scan_en`` is 1, so
the functional constraints now take setup from the latches out (af3ecce),
with the proof in the constraint's comment; shift mode still times these
paths. This run's constraints were written at its tree, before that change,
so its flow still counts them.

Detailed routing
----------------

Detailed routing started on 6 threads and was stopped in its first round by
the end of the session. It was not resumed: the north fill floorplan became
the release floorplan (top route 7), so this build has no final stage,
sign-off, flat timing or drop figure.
