// Fetch return reduction over the eight banks, one register group per byte lane.
module tic_return_reduce
  import tic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // BANK RETURNS
  input  logic [BANKS-1:0] ret_valid,
  input  logic [BANKS-1:0][2:0] ret_status,
  input  logic [BANKS-1:0][1:0] ret_way,
  input  logic [BANKS-1:0][255:0] ret_data,
  input  logic [BANKS-1:0][7:0] ret_parity,

  // REDUCED RETURN
  output logic valid,
  output logic [2:0] status,
  output logic [1:0] way,
  output logic [255:0] data,
  output logic [7:0] parity
);

  // OR OF THE BANK RETURNS
  // An OR selects the answering bank, because idle banks drive zero.
  logic merged_valid;
  logic [2:0] merged_status;
  logic [1:0] merged_way;
  logic [255:0] merged_data;
  logic [7:0] merged_parity;

  always_comb begin
    merged_valid = 1'b0;
    merged_status = '0;
    merged_way = '0;
    merged_data = '0;
    merged_parity = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_valid = merged_valid | ret_valid[bank];
      merged_status = merged_status | ret_status[bank];
      merged_way = merged_way | ret_way[bank];
      merged_data = merged_data | ret_data[bank];
      merged_parity = merged_parity | ret_parity[bank];
    end
  end

  // BYTE LANES
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [7:0] data_q;

    always_ff @(posedge clk) begin
      data_q <= merged_data[8*lane +: 8];
    end

    assign data[8*lane +: 8] = data_q;
  end

  // WORD PARITY
  for (genvar word = 0; word < 8; word++) begin : g_word
    logic parity_q;

    always_ff @(posedge clk) begin
      parity_q <= merged_parity[word];
    end

    assign parity[word] = parity_q;
  end

  // STATUS AND WAY
  logic valid_q;
  logic [2:0] status_q;
  logic [1:0] way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      status_q <= '0;
      way_q <= '0;
    end else begin
      valid_q <= merged_valid;
      status_q <= merged_status;
      way_q <= merged_way;
    end
  end

  assign valid = valid_q;
  assign status = status_q;
  assign way = way_q;

endmodule
