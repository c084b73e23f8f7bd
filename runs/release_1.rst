Release 1: make signoff from an empty build folder
==================================================

The release run ``make -j 6 signoff`` ran in a fresh clone of commit f5f9e83,
whose ``build`` linked to an empty folder. It built both designs at both
levels to GDS and views, ran ``signoff run`` on all four configurations, and
then the project's own checks and flat timing of both designs. It ended with
no miss, after 4 h 7 min:

.. code-block:: text

   release: 0 misses
   release run: started 2026-12-23 09:44:46 UTC, ended 2026-12-23 13:52:17 UTC, 4 h 7 min

Every slack, power and drop figure rests on the typical-only SRAM views and
is an estimate.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tic_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tic_icache: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS tic_icache_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed in each run (19 or 20 items) against
``runs/signoff.csv``. The lock check has nothing to compare in a clone outside
the working checkout, so it is not applicable there. It passes in the
working checkout. The runs were made without ``--release``, and no item is
open (``signoff/pending`` is empty).

======================  =========  ========  ========  =========  ========
configuration           setup SS   hold FF   IR drop   power      wire
======================  =========  ========  ========  =========  ========
tic_bank                +2.1 ps    +5.6 ps   0.79%     65.2 mW    197,010 um
tic_bank_eco            +1.8 ps    +5.1 ps   0.79%     65.2 mW    197,405 um
tic_icache              +1.8 ps    +5.6 ps   1.13%     149.4 mW   777,253 um
tic_icache_eco          +1.8 ps    +5.6 ps   1.13%     149.4 mW   777,253 um
======================  =========  ========  ========  =========  ========

The ECO bank changed 0.97% of the bank by sign-off's count (``eco_changed_pct``).
The ECO top's frozen check passed 7 of 7 items.

The same databases
------------------

The top's tree, routed and final databases are byte for byte those of top
route 10, the recorded sign-off run:

.. code-block:: text

   ea020b8122ea113fc690d50cf3b80110  4_cts.odb
   3de9611ddd4ea98359246085af2859ff  5_route.odb
   4b69fcad984872a8e4e542cda4bc5cb5  6_final.odb
   d3ed1733e14dcaa89db30941e9cdcbe1  1_2_yosys.v

The final stage's timing ECO changed 191, 45, 34 and 4 cells in its first four
passes, as in top route 10. The bank's views matched the committed ones
(``bank views: the same as views/tic_bank``).

Flat timing and own checks
--------------------------

.. code-block:: text

   frozen  func SS:  setup 1.1 ps, hold 27.4 ps     func FF:  hold 5.6 ps
           shift SS: setup 134.2 ps, hold 27.4 ps   shift FF: hold 5.6 ps
   ECO     func SS:  setup 1.1 ps, hold 27.4 ps     func FF:  hold 5.1 ps
           shift SS: setup 133.9 ps, hold 27.4 ps   shift FF: hold 5.6 ps

``make checks`` passed: reset X (RTL, bank and top netlists), SLVT share
0.0%, start utilization 54.00%, channels (8.1 um between columns, 11.88 um
spine and strip), and the scan flush (bank: 16 chains of 190 to 191 flops, 0
failures over 255 cycles; top: 16 chains of 1,724 to 1,733 flops, 0 failures
over 1,797 cycles). ``make check-clock-tree`` passed: the bank's 2,177 port
registers within 35.9 ps of their mean at SS, and the top's 741 within the
46.9 ps limit around a mean of 706.1 ps, with skew 57.2 ps and column taps at
434.6 to 451.9 ps (common-path credit 51.1 to 53.0 ps).

Stage times
-----------

=======================  =======  ===========  ============
stage                    threads  start (UTC)  duration
=======================  =======  ===========  ============
bank                     8        09:44:46     41 min 50 s
bank-views               8        10:26:36     1 min 20 s
bank-eco                 4        10:27:56     77 min 32 s
top-place (to tree)      7        09:44:46     6 min 25 s
top-route                11       09:51:11     70 min 4 s
top-final                11       11:01:15     112 min 17 s
top-eco                  7        12:53:32     5 min 43 s
signoff tic_bank         4        11:45:28     12 min 30 s
signoff tic_bank_eco     4        11:57:58     12 min 48 s
signoff tic_icache       4        12:53:32     43 min 18 s
signoff tic_icache_eco   4        12:59:15     44 min 18 s
checks                   1        13:36:50     10 min 17 s
flat timing (8 runs)     1        13:38:04     about 2.5 min each
=======================  =======  ===========  ============

DRC and mutants each took about 43 minutes of each top's sign-off run, side by
side with the other checks.

Not covered
-----------

- The bench at f5f9e83 left the same survivors as top route 10's run (26 of
  30 and 14 of 20 controls at the top, within the bars), still without
  better tests at this release.
- The top's global route still runs with ``-allow_congestion``
  (``top_route_11.rst`` judges the cause and a fix at global route).
