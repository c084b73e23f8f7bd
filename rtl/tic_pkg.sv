// Shared encodings of the instruction cache.
package tic_pkg;

  // FETCH STATUS
  localparam logic [2:0] STATUS_HIT = 3'd0;
  localparam logic [2:0] STATUS_MISS = 3'd1;
  localparam logic [2:0] STATUS_RETRY = 3'd2;
  localparam logic [2:0] STATUS_ACCESS_FAULT = 3'd4;
  localparam logic [2:0] STATUS_HARDWARE_ERROR = 3'd5;

  // SNOOP OPERATIONS
  localparam logic [2:0] OP_INVALIDATE = 3'd0;
  localparam logic [2:0] OP_SWEEP = 3'd1;
  localparam logic [2:0] OP_INVALIDATE_ALL = 3'd2;
  localparam logic [2:0] OP_CONFIG_WRITE = 3'd3;
  localparam logic [2:0] OP_INJECT = 3'd4;

  // SNOOP ACKNOWLEDGE STATUS
  localparam logic [1:0] ACK_MISS = 2'd0;
  localparam logic [1:0] ACK_HIT = 2'd1;
  localparam logic [1:0] ACK_DONE = 2'd2;
  localparam logic [1:0] ACK_FAILED = 2'd3;

  // STORED ERROR CODE
  localparam logic [1:0] CODE_NONE = 2'd0;
  localparam logic [1:0] CODE_ACCESS_FAULT = 2'd1;
  localparam logic [1:0] CODE_HARDWARE_ERROR = 2'd2;

  // CREDITS
  localparam int FILL_CREDITS = 4;
  localparam int SNOOP_CREDITS = 4;

  localparam int BANKS = 8;
  localparam int SCAN_CHAINS = 16;

endpackage
