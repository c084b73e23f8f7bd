Bank placement 1: the fill write in one cycle
=============================================

The first placement of ``tic_bank`` (RTL of f13fbd9, flow as first written,
8 threads) missed 937 ps at SS by a third of the period:

.. code-block:: text

   mode func, slow corner, placement parasitics
   setup WNS -362.7 ps
   setup TNS -139429.2 ps
   setup violating endpoints 991
    1. slack -362.7 ps, 28 cells, 25.4 ps of wire
       from u_fill_write/state[1]$_SDFF_PN0_/QN
       to   u_state/line_valid[3]$_SDFF_PP0_/D

Every one of the ten worst paths started at the fill sequencer. In one cycle
it muxed the reverse-set address, read the set's four valid bits out of 128,
chose the reverse victim and cleared the victims' valid bits. The parity bit
of each data word was built from the selected entry on the way to ``wd_in``,
and the configuration inputs ran straight into the valid-bit clears.

Fix (4d18c5c): the fill's set, physical address and tag entry are copied at
the start edge, the reverse set is registered a cycle ahead of the state
array, the reverse victim is chosen and registered in the second write cycle,
parity is built per byte at the port and finished from the entry, and the
configuration bits are registered at the bank edge. See bank placement 2.

Before the fix the flow was also changed to flat synthesis: on one RTL
snapshot, flat synthesis gave 18,751 cells and -54 ps after placement against
23,355 cells and -142 ps with every module kept.

Not checked in this run: clock tree, routing, hold with a built tree.
