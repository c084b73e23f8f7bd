Top route 11: the M7 strap pitch, judged at global route
========================================================

The signed-off top keeps ``-allow_congestion`` in its global route, because
top route 8's first route left overflow 2 in two M6 tiles over banks 2 and 6
at x = 228.0 um (``runs/top_route_8.rst``). This run finds the cause and
judges a fix at global route. It builds nothing for sign-off, and the release
floorplan is unchanged. The change was made on branch ``m7-pitch``
(b3f2e4c), and the flow now builds it with ``ICACHE_M7_STRAPS=gap``
(2a16417), while the default keeps the release's straps.

Cause
-----

We listed every bank pin whose net has an M7 guide in top route 8's route,
that is, every net that climbs over a bank. 1,951 such pins exist over the
eight banks. Most of them stand in one cluster from 14.1 to 23.0 um east of
each bank's west edge, packed at 0.096 um, about ten pins a micron in every
bank. Over a bank M7 is the only free layer, so each of these nets needs an M7
track close to its pin.

The top's M7 strap pairs are 1.568 um wide at a pitch of 10.8 um. The column
pitch is 103.68 um, 9.6 strap pitches, so the pairs stand at a different
place over each column, and in every column one pair falls inside the
cluster (x = 229.61 to 231.18 um over bank 2, for example). The climbs under
that pair crowd into the tracks beside it, and the two nets that found none
took an M6 tile inside the bank, where the abstract leaves no capacity.

Fix
---

The cluster and the gaps it needs are the same in every column, so the strap
pitch must divide the column pitch. At 11.52 um (103.68 / 9) the gap between
pairs is 9.95 um, and an offset of 7.2 um puts one gap over the cluster of
every bank, from 13.75 to 23.70 um east of its west edge. The number of
climbing pins under a pair (within 0.3 um of it) falls from 394 to 227. The
straps keep their width, spacing and vias. M5, M6, M8, M9 and the bumps are
unchanged.

Global route
------------

Top route 8's tree database (``4_cts.odb``, md5 ea020b81, which the release
run rebuilt byte for byte) had its grid ripped up and built again with the
new M7 line, and the flow's global route stage then ran on it on 4 threads,
without ``-allow_congestion``:

.. code-block:: text

   top route 8 (M7 at 10.8 um, 11 threads)
   M6              509073        107037           21.03%             1 /  0 /  2
   Total          5647045       1363769           24.15%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

   top route 11 (M7 at 11.52 um, 4 threads)
   M6              511253        107246           20.98%             0 /  0 /  0
   M7             2162506        389738           18.02%             0 /  0 /  0
   Total          5650249       1343624           23.78%             0 /  0 /  0

======================================  ===============  ===============
Global route stage                      top route 8      top route 11
======================================  ===============  ===============
overflow after the route                2 (30 rounds)    0 (19 rounds)
route time                              16 min           8 min
wire length                             823,848 um       812,735 um
slew violations found at the margin     287              254
setup before repair (SS)                -64.2 ps         -55.8 ps
setup after repair (SS)                 +31.8 ps         +31.7 ps
hold buffers                            235 + 5          308 + 3
======================================  ===============  ===============

Both worst paths are column 0's miss chain (``to_west``), as before. A first
route of the same kind without timing (2 threads, 30 rounds) ended with
overflow 5 at 10.8 um and 0 at 11.52 um.

Drop
----

``signoff run ... --only power,ir`` on the signed-off final database with only
its grid rebuilt, once with the committed M7 line and once with the new one
(the M7 straps then cross some of its signal wires, which the static drop
does not read):

======  ============================  ============================
rail    M7 at 10.8 um (rebuilt grid)  M7 at 11.52 um
======  ============================  ============================
VDD     1.098% (7.69 mV)              1.085% (7.59 mV)
VSS     1.134% (7.94 mV)              1.139% (7.97 mV)
======  ============================  ============================

The rebuilt committed grid gives the recorded 1.13%, so the comparison holds.
Both are estimates on the SRAMs' typical-only views.

Not done
--------

- A detailed route of this global route was started on 4 threads (outside
  the repository). After 22 rounds it stood at 14 violations, against 7 for
  top route 8 at the same round (10,062, 1,703 and 1,258 in the first three,
  against 9,881, 1,770 and 1,049), with 769,312 um of wire. It had not ended
  when this record was written, and its result is not judged here.
- No timing ECO or sign-off run on the new straps. The fix
  becomes the release floorplan only after a closure of its own: top place
  to sign-off, flat timing and the checks, with ``ICACHE_M7_STRAPS=gap``.
- The run started from the old tree database. A build from the floorplan on
  the branch may place differently, since placement reads the grid.
- The timing ECO's incremental route keeps ``-allow_congestion`` on the
  branch, until its passes have run on the new straps.
