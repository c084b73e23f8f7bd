Bank route 1: first routed bank and its first whole sign-off run
================================================================

RTL, flow and constraints of c94d914 (two fill-buffer entries, probe set
reset, scan chains stitched by clock net, SRAM rows on the M4 track grid),
8 threads, then ``signoff run signoff/tic_bank.toml -j 4`` on the result.
Every slack rests on the typical-only SRAM views and is an estimate.

The flow ran from synthesis to GDS in 62 minutes, 26 of them in detailed
routing. Global routing had no overflow (M3 at 46% usage), and detailed
routing ended with no violation after six iterations (8,790 after the
first). The clock tree's hold repair found 1,153 endpoints and added about
810 cells; the repair after global routing left setup at +0.4 ps and hold at
+5.0 ps, both estimated.

The first routing attempt stopped in its first iteration on SRAM pins
(DRT-0255): with the SRAM rows on 0.27 um rows, the 24 nm pins of every
macro lay off the M4 tracks. The rows now sit on a 2.16 um grid.

.. code-block:: text

   FAIL  structure    fail constant_output: miss_entry[1]
   FAIL  electrical   fail slew/func/SS: 9 pins over; worst place4234/A 0.3552 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.049026 ns ... 95 of 6822 endpoints miss, by 1.398 ns in all
                      fail hold/func/FF: -0.000624 ns ... g_data[6].u_data.u_macro/wd_in[2]
   FAIL  ir           fail drop/VDD: 1.4904 % (at most 1), 10.4 mV at g_tag[1].u_tag.u_macro
   SIGNOFF FAIL tic_bank (not signed off): 23 passed; failed: structure, ir, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 95.58 x 120.15 um, 94.50 x 119.07 um
   * - start utilization
     - 54.00% (``tests/check_utilization.py``)
   * - placed cells (macros in, taps and fill out)
     - 19,552
   * - setup, hold (func)
     - -49.0 ps at SS, -0.6 ps at FF
   * - clock latency, skew, port skew at SS
     - 361 ps, 74 ps, 47 ps
   * - power (workload, TT)
     - 65.2 mW, 60.9 mW of it in the SRAMs (estimate)
   * - static drop
     - 1.49% against 1%
   * - DRC
     - no violation; 13,059 markers in the rule classes that stock blocks break
   * - mutants, coverage
     - 90% and 100%; 100% lines and branches

Causes and fixes, for the next run:

- Setup: the worst paths start at ``SDFHx1`` scan flops that drive 26 fF
  with a 335 ps slew, a load that the flow's estimate at global route put
  lower. The flow's estimate read 49 ps better in setup and 8 ps better in
  hold than the extraction. The margins go to 40 ps (setup) and 10 ps (hold),
  with a 15% slew margin, and a timing ECO on the routed database follows
  routing (``bank-eco``).
- Slew: the same drivers; the slew margin and the ECO's repair.
- Drop: the eight tag and reverse macros drop 9.4 to 10.4 mV, the cells
  around 5 mV. The core grid's M5 straps, 5.4 um apart, cross a 6.08 um wide
  tag macro's M4 rails about once a net. Each macro now gets its own M5
  straps at 1.08 um.
- ``miss_entry[1]`` is constant with two entries and is listed under
  ``[[allow]]``.
- The clock-tree script (``make check-clock-tree-bank``) fails at SS by
  0.05 ps (three ``ret_data`` registers 46.9 ps early against 46.85 ps).

Not run: the record check, which needs a whole run recorded with
``--record``.
