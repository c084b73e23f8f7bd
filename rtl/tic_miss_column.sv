// Miss request registers and round-robin choice beside the two banks of one column.
(* keep_hierarchy *)
module tic_miss_column
  import tic_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic rst_n,

  // BANK MISS REQUESTS
  input  logic [1:0] miss_valid,            // [row]
  output logic [1:0] miss_ready,
  input  logic [1:0][29:0] miss_addr,
  input  logic [1:0][15:0] miss_asid,
  input  logic [1:0][1:0] miss_entry,

  // ROUND ROBIN
  output logic [1:0] held,                  // request waiting in the register
  input  logic [BANKS-1:0] requests,        // held, of every bank
  input  logic transfer,                    // the chosen request leaves at the next edge

  // The east column has no neighbour to its east.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [50:0] from_east,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [50:0] to_west               // chosen request {bank, addr, asid, entry}, registered in column 0
);

  logic [1:0] held_q;
  logic [1:0] ready_q;
  logic [1:0][47:0] request_q;              // {addr, asid, entry}
  logic [2:0] last_q;                       // bank that sent last
  logic [2:0] choice_q;
  logic [1:0] chosen_q;                     // [row] holds the choice
  logic [1:0] leaving;
  logic [1:0] taking;
  logic [1:0] held_next;

  // TRANSFER FROM THE BANK
  // Ready is registered and means that the register is empty, so a bank hands over at most one request
  // every two cycles.
  assign leaving = chosen_q & {2{transfer}};
  assign taking = ready_q & miss_valid;
  assign held_next = taking | (held_q & ~leaving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      ready_q <= '0;
    end else begin
      held_q <= held_next;
      ready_q <= ~held_next;
    end
  end

  // An empty register follows the bank's request lines, so its load needs no enable from miss_valid.
  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (!held_q[row]) begin
        request_q[row] <= {miss_addr[row], miss_asid[row], miss_entry[row]};
      end
    end
  end

  assign miss_ready = ready_q;
  assign held = held_q;

  // ROUND ROBIN
  // Every column makes the same choice from the same registers, so the choice gates the request
  // registers from a register beside them. The pointer moves one edge after the grant, when no new
  // grant can be made.
  logic found;
  logic [2:0] pick;
  logic [2:0] candidate;

  always_comb begin
    found = 1'b0;
    pick = last_q;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = last_q + 3'(step);
      if (!found && requests[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 3'd7;
      choice_q <= '0;
      chosen_q <= '0;
    end else begin
      if (transfer) begin
        last_q <= choice_q;
      end
      choice_q <= pick;
      for (int row = 0; row < 2; row++) begin
        chosen_q[row] <= found && (pick == 3'(4 * row + COLUMN));
      end
    end
  end

  // CHOSEN REQUEST
  logic [50:0] east;
  logic [50:0] chain;

  assign east = (COLUMN < 3) ? from_east : '0;
  assign chain = ({51{chosen_q[0]}} & {3'(COLUMN), request_q[0]})
               | ({51{chosen_q[1]}} & {3'(COLUMN + 4), request_q[1]})
               | east;

  // STAGE REGISTER
  // The chain from the east column fills the period by the time it reaches column 0, so column 0 registers
  // it here before it goes down to the port registers. The arbiter grants only while the stage is free,
  // so the register loads on every transfer and needs no reset.
  if (COLUMN == 0) begin : g_stage
    logic [50:0] stage_q;

    always_ff @(posedge clk) begin
      if (transfer) begin
        stage_q <= chain;
      end
    end

    assign to_west = stage_q;
  end else begin : g_chain
    assign to_west = chain;
  end

endmodule
