// Data parity check and the fetch response port registers.
module tic_response
  import tic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic data_check,

  // REQUEST AT THE PORT REGISTER
  input  logic [2:0] request_bank,
  input  logic [4:0] request_set,

  // REDUCED RETURN
  input  logic return_valid,
  input  logic [2:0] return_status,
  input  logic [1:0] return_way,
  input  logic [255:0] return_data,
  input  logic [7:0] return_parity,

  // FETCH RESPONSE PORT
  output logic fetch_rsp_valid,
  output logic [2:0] fetch_rsp_status,
  output logic [255:0] fetch_rsp_data,

  // PARITY ERROR REPORT
  output logic [BANKS-1:0] perr_valid,
  output logic [4:0] perr_set,
  output logic [1:0] perr_way
);

  // REQUEST BANK AND SET
  // Six stages line the port register up with the reduced return at edge 6.
  logic [5:0][2:0] bank_q;
  logic [5:0][4:0] set_q;

  always_ff @(posedge clk) begin
    bank_q[0] <= request_bank;
    set_q[0] <= request_set;
    for (int stage = 1; stage < 6; stage++) begin
      bank_q[stage] <= bank_q[stage-1];
      set_q[stage] <= set_q[stage-1];
    end
  end

  // PARITY CHECK
  logic [7:0] word_error;
  logic data_error;

  for (genvar word = 0; word < 8; word++) begin : g_word
    assign word_error[word] = ^{return_data[32*word +: 32], return_parity[word]};
  end

  assign data_error = data_check && return_valid && (return_status == STATUS_HIT) && (word_error != '0);

  // PORT REGISTERS
  logic valid_q;
  logic [2:0] status_q;
  logic [255:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      status_q <= STATUS_HIT;
    end else begin
      valid_q <= return_valid;
      status_q <= data_error ? STATUS_HARDWARE_ERROR : return_status;
    end
  end

  // The data register needs no reset or enable, because idle banks drive zero.
  always_ff @(posedge clk) begin
    data_q <= return_data;
  end

  assign fetch_rsp_valid = valid_q;
  assign fetch_rsp_status = status_q;
  assign fetch_rsp_data = data_q;

  // ERROR REPORT TO THE BANK
  logic [BANKS-1:0] perr_valid_q;
  logic [4:0] perr_set_q;
  logic [1:0] perr_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_valid_q <= '0;
    end else begin
      perr_valid_q <= data_error ? BANKS'(1) << bank_q[5] : '0;
    end
  end

  always_ff @(posedge clk) begin
    perr_set_q <= set_q[5];
    perr_way_q <= return_way;
  end

  assign perr_valid = perr_valid_q;
  assign perr_set = perr_set_q;
  assign perr_way = perr_way_q;

endmodule
