`timescale 1ns/1ps

package tic_icache_tb_pkg;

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
  localparam logic [2:0] OP_CONFIGURE = 3'd3;
  localparam logic [2:0] OP_INJECT = 3'd4;

  // ACKNOWLEDGE STATUS
  localparam logic [1:0] ACK_MISS = 2'd0;
  localparam logic [1:0] ACK_HIT = 2'd1;
  localparam logic [1:0] ACK_DONE = 2'd2;
  localparam logic [1:0] ACK_FAILED = 2'd3;

  // INJECTION ARRAYS
  localparam logic [1:0] ARRAY_TAG = 2'd0;
  localparam logic [1:0] ARRAY_DATA = 2'd1;
  localparam logic [1:0] ARRAY_REVERSE = 2'd2;
  localparam logic [1:0] ARRAY_RESERVED = 2'd3;

  // CONFIGURATION WORD
  localparam logic [1:0] CHECKS_ON = 2'b11;
  localparam logic [1:0] TAG_CHECK = 2'b01;
  localparam logic [1:0] DATA_CHECK = 2'b10;

  // FILL ERROR CODES
  localparam logic [1:0] FILL_DENIED = 2'b01;
  localparam logic [1:0] FILL_CORRUPT = 2'b10;

  // LIMITS
  localparam int FETCH_LATENCY = 7;
  localparam int INVALIDATE_LATENCY = 6;
  localparam int FILL_WRITE = 3;               // cycles a fill write can hold the reverse macros
  localparam int LATENCY_LIMIT = 8;
  localparam int SWEEP_LIMIT = 40;
  localparam int CREDITS = 4;
  localparam int CREDIT_RETURN = 2;
  localparam int READY_LIMIT = 8;
  localparam int RESET_EDGES = 4;
  localparam int RESET_DELAY = 2;              // edges from the fall of rst_n to the reset of the logic
  localparam int MAX_ENTRIES = 3;
  localparam int MISS_REQUEST_LATENCY = 10;    // edges from a fetch that misses to miss_req_valid
  localparam int MISS_PORT_GAP = 2;            // edges between two miss requests at the port
  localparam int MISS_BANK_GAP = 3;            // edges between two miss requests of one bank

  typedef logic [37:0] line_t;                 // physical address 43:6
  typedef logic [26:0] vpage_t;                // virtual address 38:12
  typedef logic [48:0] fetch_key_t;            // ASID, virtual address 38:6
  typedef logic [43:0] page_key_t;             // global flag, ASID, virtual page

  // fault 1 is a denied translation, 3 denied and corrupt
  typedef struct {
    logic [31:0] ppage;
    bit          global;
    logic [1:0]  fault;
  } mapping_t;

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Words 0 and 1 name the line, half and version, so that a wrong hit can be
  // read back from the log.
  function automatic logic [255:0] block_data(line_t line, int unsigned version, bit half);
    logic [255:0] block;
    block[31:0] = line[31:0];
    block[63:32] = {line[37:32], half, 9'd0, version[15:0]};
    for (int w = 2; w < 8; w++) begin
      block[32*w +: 32] = mix(line[31:0] ^ mix({line[37:32], half, w[2:0], version[21:0]}));
    end
    return block;
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      STATUS_HIT: return "hit";
      STATUS_MISS: return "miss";
      STATUS_RETRY: return "retry";
      STATUS_ACCESS_FAULT: return "access fault";
      STATUS_HARDWARE_ERROR: return "hardware error";
      default: return $sformatf("illegal status %0d", status);
    endcase
  endfunction

  function automatic string ack_name(logic [1:0] status);
    case (status)
      ACK_MISS: return "miss";
      ACK_HIT: return "hit";
      ACK_DONE: return "done";
      default: return "failed";
    endcase
  endfunction

endpackage
