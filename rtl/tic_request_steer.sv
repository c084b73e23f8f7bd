// Fetch request port register and its steering to the columns.
module tic_request_steer (
  input  logic clk,
  input  logic rst_n,

  // FETCH REQUEST PORT
  input  logic fetch_req_valid,
  output logic fetch_req_ready,
  input  logic [33:0] fetch_req_block,   // address bits 38:5
  input  logic [15:0] fetch_req_asid,

  // TO THE COLUMNS
  output logic [3:0][1:0] column_valid,  // [column][row]
  output logic [24:0] tag,
  output logic [4:0] set,
  output logic half,
  output logic [15:0] asid,
  output logic [2:0] bank
);

  logic ready_q;
  logic valid_q;
  logic [33:0] block_q;
  logic [15:0] asid_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      valid_q <= fetch_req_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    block_q <= fetch_req_block;
    asid_q <= fetch_req_asid;
  end

  assign fetch_req_ready = ready_q;

  // ADDRESS FIELDS
  assign tag = block_q[33:9];
  assign set = block_q[8:4];
  assign bank = block_q[3:1];
  assign half = block_q[0];
  assign asid = asid_q;

  // COLUMN DECODE
  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 2; row++) begin : g_row
      assign column_valid[column][row] = valid_q && (bank == 3'(row * 4 + column));
    end
  end

endmodule
