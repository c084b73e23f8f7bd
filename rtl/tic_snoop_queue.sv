// Snoop port register, packet queue and in-order issue to the banks.
module tic_snoop_queue
  import tic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SNOOP PORT
  input  logic snoop_valid,
  input  logic [2:0] snoop_op,
  input  logic [43:0] snoop_addr,

  // OUTSTANDING WORK
  input  logic [BANKS-1:0] bank_idle,
  input  logic barrier_active,
  input  logic table_room,

  // ISSUE
  output logic issue,
  output logic [BANKS-1:0] issue_banks,
  output logic issue_barrier,
  output logic issue_broadcast,
  output logic [2:0] issue_bank,
  output logic issue_answered,
  output logic [1:0] issue_answer,

  // CONFIGURATION WRITE
  output logic config_write,
  output logic [1:0] config_word,

  // PROBE BUS
  output logic [BANKS-1:0] probe_valid,
  output logic [2:0] probe_op,
  output logic [29:0] probe_tag,
  output logic [4:0] probe_set,
  output logic probe_half,
  output logic [1:0] probe_array
);

  // The pointers wrap, so the depth must be a power of two.
  localparam int DEPTH = SNOOP_CREDITS;
  localparam int INDEX = $clog2(DEPTH);

  typedef struct packed {
    logic barrier;          // waits for every earlier packet, holds later ones
    logic broadcast;        // goes to all eight banks
    logic probe;            // answered by a bank, else by the top
    logic configure;
    logic [2:0] op;
    logic [2:0] bank;
    logic [29:0] tag;
    logic [4:0] set;
    logic half;
    logic [1:0] array;
  } packet_t;

  // PORT REGISTERS
  logic port_valid_q;
  logic [2:0] port_op_q;
  logic [43:0] port_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_op_q <= snoop_op;
    port_addr_q <= snoop_addr;
  end

  // DECODE
  packet_t arriving;

  always_comb begin
    arriving.op = port_op_q;
    arriving.bank = port_addr_q[8:6];
    arriving.tag = port_addr_q[43:14];
    arriving.set = port_addr_q[13:9];
    arriving.half = port_addr_q[5];
    arriving.array = port_addr_q[1:0];
    if (port_op_q == OP_SWEEP) begin
      arriving.tag = {14'd0, port_addr_q[15:0]};
    end
    arriving.barrier = port_op_q != OP_INVALIDATE;
    arriving.broadcast = (port_op_q == OP_SWEEP) || (port_op_q == OP_INVALIDATE_ALL);
    arriving.configure = port_op_q == OP_CONFIG_WRITE;
    arriving.probe = (port_op_q == OP_INVALIDATE)
                  || arriving.broadcast
                  || ((port_op_q == OP_INJECT) && (port_addr_q[1:0] != 2'd3));
  end

  // QUEUE
  packet_t entry_q [DEPTH];
  logic [INDEX-1:0] head_q;
  logic [INDEX:0] count_q;
  logic queue_empty;
  logic push;
  logic pop;
  logic [INDEX-1:0] tail;

  assign queue_empty = count_q == '0;
  assign tail = head_q + count_q[INDEX-1:0];

  // ISSUE CONTROL
  // The oldest packet is the queue head, or the port register when the queue is empty.
  packet_t oldest;
  logic oldest_valid;
  logic [BANKS-1:0] targets;
  logic startable;

  assign oldest = queue_empty ? arriving : entry_q[head_q];
  assign oldest_valid = !queue_empty || port_valid_q;
  assign targets = oldest.broadcast ? '1 : BANKS'(1) << oldest.bank;

  always_comb begin
    if (oldest.barrier) begin
      startable = bank_idle == '1;
    end else begin
      startable = bank_idle[oldest.bank] && !barrier_active;
    end
  end

  assign issue = oldest_valid && table_room && startable;
  assign pop = issue && !queue_empty;
  assign push = port_valid_q && !(issue && queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + INDEX'(pop);
      count_q <= count_q + (INDEX+1)'(push) - (INDEX+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[tail] <= arriving;
    end
  end

  assign issue_banks = (issue && oldest.probe) ? targets : '0;
  assign issue_barrier = oldest.barrier && oldest.probe;
  assign issue_broadcast = oldest.broadcast;
  assign issue_bank = oldest.bank;
  assign issue_answered = !oldest.probe;
  assign issue_answer = oldest.configure ? ACK_DONE : ACK_FAILED;

  assign config_write = issue && oldest.configure;
  assign config_word = oldest.array;

  // PROBE REGISTERS
  logic [BANKS-1:0] probe_valid_q;
  logic [2:0] probe_op_q;
  logic [29:0] probe_tag_q;
  logic [4:0] probe_set_q;
  logic probe_half_q;
  logic [1:0] probe_array_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_q <= '0;
    end else begin
      probe_valid_q <= issue_banks;
    end
  end

  always_ff @(posedge clk) begin
    probe_op_q <= oldest.op;
    probe_tag_q <= oldest.tag;
    probe_set_q <= oldest.set;
    probe_half_q <= oldest.half;
    probe_array_q <= oldest.array;
  end

  assign probe_valid = probe_valid_q;
  assign probe_op = probe_op_q;
  assign probe_tag = probe_tag_q;
  assign probe_set = probe_set_q;
  assign probe_half = probe_half_q;
  assign probe_array = probe_array_q;

endmodule
