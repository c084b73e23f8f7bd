// Miss request port, fed one request at a time from the registers beside the banks.
module tic_miss_arbiter
  import tic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // BANK MISS REQUESTS
  input  logic [BANKS-1:0] miss_valid,
  output logic [BANKS-1:0] miss_ready,
  input  logic [BANKS-1:0][29:0] miss_addr,
  input  logic [BANKS-1:0][15:0] miss_asid,
  input  logic [BANKS-1:0][1:0] miss_entry,

  // MISS REQUEST PORT
  output logic miss_req_valid,
  input  logic miss_req_ready,
  output logic [32:0] miss_req_addr,
  output logic [15:0] miss_req_asid,
  output logic [4:0] miss_req_id
);

  logic transfer_q;               // the chosen request moves to the stage register at the next edge
  logic staged_q;                 // the stage register beside column 0 holds a request
  logic valid_q;
  logic [32:0] addr_q;
  logic [15:0] asid_q;
  logic [4:0] id_q;

  // REQUEST REGISTERS BESIDE THE BANKS
  // Entry c + 1 of the chain enters column c from the east, and the east end is zero. Column 0 registers
  // entry 0.
  logic [BANKS-1:0] held;
  logic [4:0][50:0] westward;

  assign westward[4] = '0;

  for (genvar column = 0; column < 4; column++) begin : g_column
    tic_miss_column #(
      .COLUMN(column)
    ) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .miss_valid({miss_valid[column+4], miss_valid[column]}),
      .miss_ready({miss_ready[column+4], miss_ready[column]}),
      .miss_addr({miss_addr[column+4], miss_addr[column]}),
      .miss_asid({miss_asid[column+4], miss_asid[column]}),
      .miss_entry({miss_entry[column+4], miss_entry[column]}),
      .held({held[column+4], held[column]}),
      .requests(held),
      .transfer(transfer_q),
      .from_east(westward[column+1]),
      .to_west(westward[column])
    );
  end

  // GRANT
  // The transfer follows the choice by one edge, and the stage register loads on the transfer, so grant
  // only when the stage will be empty by then. A grant is never made in the cycle of a transfer, which
  // gives the round-robin pointer its edge to move. The port registers load only when empty, which keeps
  // requests two cycles apart after a stall and miss_req_ready off the payload enables.
  logic port_load;
  logic stage_free;

  assign port_load = staged_q && !valid_q;
  assign stage_free = !transfer_q && (!staged_q || port_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      staged_q <= 1'b0;
    end else begin
      transfer_q <= stage_free && (held != '0);
      staged_q <= transfer_q || (staged_q && !port_load);
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (port_load) begin
      valid_q <= 1'b1;
    end else if (miss_req_ready) begin
      valid_q <= 1'b0;
    end
  end

  // The payload is read only while valid_q is set, so it has no reset, which keeps a gate off the path
  // from the stage register.
  always_ff @(posedge clk) begin
    if (port_load) begin
      addr_q <= {westward[0][47:18], westward[0][50:48]};
      asid_q <= westward[0][17:2];
      id_q <= {westward[0][50:48], westward[0][1:0]};
    end
  end

  assign miss_req_valid = valid_q;
  assign miss_req_addr = addr_q;
  assign miss_req_asid = asid_q;
  assign miss_req_id = id_q;

endmodule
