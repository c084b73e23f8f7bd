Top placement 2: column-wise return, three-entry bank outline
=============================================================

Top RTL of 2d546ba (return reduced by column, miss requests registered beside
the banks), flow of that commit, 4 threads. The bank views are the stand-in
abstract of the three-entry bank outline (98.496 x 123.93 um, bank
placement 3), with timing arcs set to the bank's share of each port budget,
so every slack here is an estimate. Die 426.87 x 284.58 um.

.. code-block:: text

   stage 3_place, func mode, SS, placement parasitics
   worst slack max -26.06
   tns max -814.68
   instances, the 8 banks included and taps and endcaps left out: 13683
    count   worst  start unit -> end unit
       51   -26.1  g_bank[*].g_chain[*].u_lockup -> g_bank[*].u_bank
        1    -2.9  u_snoop_table -> u_snoop_table

.. list-table::
   :header-rows: 1

   * - figure
     - top placement 1
     - top placement 2
   * - WNS / TNS
     - -42.4 / -1,030 ps
     - -26.1 / -815 ps
   * - miss arbiter paths
     - -42.4 ps
     - met
   * - top cells (banks, taps left out)
     - 11,614
     - 13,675
   * - busiest spine cut
     - 674 nets
     - 611 nets (188 ``ret_data``, 126 return chain)
   * - busiest south-strip cut
     - 487 nets
     - 485 nets
   * - first global route overflow
     - 510,405
     - 258,407 (M3 141,161, M5 55,287)

Fifty-one of the 52 failing endpoints are scan paths from a lock-up latch,
which opens on the falling edge, into the next bank's ``scan_in``. The flow
times them at the functional period because it leaves ``scan_en`` free for
hold repair; in sign-off's func mode ``scan_en`` is held at 0 and they are not
timed, and in shift mode they have 10 ns. The other is a 2.9 ps miss inside
the snoop completion table.

The overflow is still far from routable. The picture shows why: the west-end
units (snoop queue and table, miss arbiter, configuration) are not held at
the west end of the south strip and spread along the spine and the first
channel, where they add about 100 nets to the busiest spine cut, and the
return chain of column 0 is placed east of the first channel. The next run
gives each column its own return region and fences the west-end units. Not
checked: routing, clock tree, IR drop. The picture is
``tic_icache_place.png``.
