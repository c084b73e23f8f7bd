// Entry layouts and replacement functions of the cache bank.
package tic_bank_pkg;

  // VIRTUAL-TAG ENTRY
  localparam int TAG_ASID = 25;
  localparam int TAG_GLOBAL = 41;
  localparam int TAG_CODE = 42;
  localparam int TAG_PARITY = 44;

  // REVERSE-TAG ENTRY
  localparam int REVERSE_WAY = 32;
  localparam int REVERSE_PARITY = 34;

  // DATA WORD
  localparam int DATA_PARITY = 32;

  // LOWEST WAY OF A MASK
  // Way 3 is the answer when ways 0 to 2 are clear, so bit 3 is never looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] first_way(input logic [3:0] ways);
    first_way[1] = !ways[0] && !ways[1];
    first_way[0] = !ways[0] && (ways[1] || !ways[2]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // TREE PSEUDO-LRU
  // Bit 0 points at the older pair of ways, bits 1 and 2 at the older way of each pair.
  function automatic logic [1:0] plru_victim(input logic [2:0] tree);
    plru_victim[1] = tree[0];
    plru_victim[0] = tree[0] ? tree[2] : tree[1];
  endfunction

  // A touch rewrites the root bit, so its old value is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] plru_touch(input logic [2:0] tree, input logic [1:0] way);
    plru_touch[0] = !way[1];
    plru_touch[1] = way[1] ? tree[1] : !way[0];
    plru_touch[2] = way[1] ? !way[0] : tree[2];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
