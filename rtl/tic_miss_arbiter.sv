// Round-robin arbiter from the banks' miss requests to the miss request port.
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

  logic [BANKS-1:0] grant_q;      // registered miss_ready of each bank
  logic [2:0] last_q;             // bank granted last
  logic valid_q;
  logic [32:0] addr_q;
  logic [15:0] asid_q;
  logic [4:0] id_q;

  // TRANSFER FROM A BANK
  logic [BANKS-1:0] taking;
  logic transfer;
  logic [2:0] taken_bank;
  logic [29:0] taken_addr;
  logic [15:0] taken_asid;
  logic [1:0] taken_entry;

  assign taking = grant_q & miss_valid;
  assign transfer = taking != '0;

  always_comb begin
    taken_bank = '0;
    taken_addr = '0;
    taken_asid = '0;
    taken_entry = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (grant_q[bank]) begin
        taken_bank = taken_bank | 3'(bank);
        taken_addr = taken_addr | miss_addr[bank];
        taken_asid = taken_asid | miss_asid[bank];
        taken_entry = taken_entry | miss_entry[bank];
      end
    end
  end

  // ROUND ROBIN
  logic found;
  logic [2:0] pick;
  logic [2:0] candidate;

  always_comb begin
    found = 1'b0;
    pick = last_q;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = last_q + 3'(step);
      if (!found && miss_valid[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  // The grant is registered and the transfer follows one edge later.
  // Grant only when the port register will be empty by then.
  logic port_free;
  logic grant;

  assign port_free = (!valid_q || miss_req_ready) && !transfer;
  assign grant = port_free && found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      last_q <= 3'd7;
    end else begin
      grant_q <= grant ? BANKS'(1) << pick : '0;
      if (grant) begin
        last_q <= pick;
      end
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      addr_q <= '0;
      asid_q <= '0;
      id_q <= '0;
    end else if (transfer) begin
      valid_q <= 1'b1;
      addr_q <= {taken_addr, taken_bank};
      asid_q <= taken_asid;
      id_q <= {taken_bank, taken_entry};
    end else if (miss_req_ready) begin
      valid_q <= 1'b0;
    end
  end

  assign miss_ready = grant_q;
  assign miss_req_valid = valid_q;
  assign miss_req_addr = addr_q;
  assign miss_req_asid = asid_q;
  assign miss_req_id = id_q;

endmodule
