Bank placement 3: three fill-buffer entries
===========================================

RTL of 4d18c5c with ``FILL_ENTRIES`` set to 3 (bd5223e), outline 98.496 x
123.93 um (doc/floorplan.rst), 6 threads, ideal clocks, placement parasitics,
SS, func mode.

.. list-table::
   :header-rows: 1

   * - after
     - cells
     - setup WNS
     - setup TNS
     - failing endpoints
   * - synthesis
     - 19,336
     -
     -
     -
   * - detailed placement
     - 19,764
     - +16.7 ps
     - 0
     - 0
   * - repair (hold in full)
     - 19,764
     - +15.9 ps
     - 0
     - 0

Start utilization 53.96% (``tests/check_floorplan.py``, 25 checks passed),
16 chains of 231 or 232 flops. Worst paths:

.. code-block:: text

   worst paths, one for each pair of start and end registers
    1. slack 16.7 ps, 6 cells, 19.4 ps of wire
       from miss_ready
       to   u_miss.miss_addr[25]$_DFFE_PP_/D
         76.1 ps place3524 (BUFx6f_ASAP7_75t_R)
         48.1 ps _25596_ (NAND2x1_ASAP7_75t_R)
         44.7 ps _25687_ (AO221x1_ASAP7_75t_L)
    2. slack 25.8 ps, 7 cells, 9.1 ps of wire
       from miss_ready
       to   u_miss.queue[2]$_DFFE_PP_/D
         57.8 ps _25931_ (AND3x1_ASAP7_75t_R)
         56.6 ps _25882_ (AND3x1_ASAP7_75t_R)
         41.3 ps _25934_ (AO21x1_ASAP7_75t_R)
    3. slack 29.5 ps, 6 cells, 14.0 ps of wire
       from miss_ready
       to   u_miss.miss_asid[2]$_DFFE_PP_/D
         76.1 ps place3524 (BUFx6f_ASAP7_75t_R)
         48.1 ps _25596_ (NAND2x1_ASAP7_75t_R)
         42.3 ps _25566_ (OR2x2_ASAP7_75t_L)
    4. slack 33.2 ps, 4 cells, 19.3 ps of wire
       from u_lookup.ret_data[95]$_DFF_P_/QN
       to   ret_data[95]
         73.4 ps place3485 (BUFx3_ASAP7_75t_R)
         70.5 ps _33617_ (INVx1_ASAP7_75t_R)
         69.2 ps output768 (BUFx2_ASAP7_75t_R)
    5. slack 47.5 ps, 5 cells, 60.4 ps of wire
       from rst_n
       to   u_probe.state[0]$_DFF_P_/D

All worst paths are port paths into or out of the bank, within their budgets
(doc/budgets.rst). The slack rests on the typical-only macro views with their
10% derate and is an estimate. Hold repair added no buffer with ideal clocks;
the hold buffers on the macro inputs come with the clock tree, which this run
did not build. The picture is ``tic_bank_place.png``.
