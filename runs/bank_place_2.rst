Bank placement 2: pipelined fill write
======================================

RTL of 4d18c5c, flow of 73335fd, 6 threads, ideal clocks, placement
parasitics, SS, func mode:

.. list-table::
   :header-rows: 1

   * - run
     - WNS placed
     - TNS placed
     - violating endpoints
     - WNS after repair
     - cells
   * - RTL of f13fbd9, flat synthesis, final outline
     - -127.7 ps
     - -52,179 ps
     - 750
     - -7.5 ps
     - 20,139
   * - RTL of 4d18c5c
     - +33.6 ps
     - 0
     - 0
     - +33.1 ps
     - 18,217

Cells count logic, flops and the 16 macros, without the 2,927 tap cells. The
worst path is now a port path, ``miss_ready`` into the miss request register
(+33.6 ps), and the tag compare into the data-macro address has +66.2 ps.

.. code-block:: text

    1. slack 33.6 ps, 6 cells, 11.8 ps of wire
       from miss_ready
       to   u_miss.miss_addr[15]$_DFFE_PP_/D
    4. slack 58.7 ps, 11 cells, 34.2 ps of wire
       from u_fill_write.state[1]$_SDFFE_PN0P_/QN
       to   u_lookup.compare_valid[1]$_DFF_P_/D

Hold repair at placement added no buffer, because with ideal clocks the logic
in front of every macro input covers the macros' 50 ps hold. The hold buffers
that the review expects on the macro inputs come with the clock tree, which
was not built in this run. The picture is ``tic_bank_place.png``.
