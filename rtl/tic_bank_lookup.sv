// Lookup pipeline from the lookup register to the return register.
module tic_bank_lookup
  import tic_pkg::*;
  import tic_bank_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_tag_check,

  // LOOKUP PORT
  input  logic             req_valid,
  input  logic [24:0]      req_tag,
  input  logic [4:0]       req_set,
  input  logic             req_half,
  input  logic [15:0]      req_asid,

  // BANK CONTROL
  input  logic             hold,                 // a fill, sweep or injection holds the macros
  input  logic             allocation_hold,
  input  logic             sweep_read,
  input  logic [4:0]       sweep_set,
  input  logic [15:0]      sweep_asid,

  // TAG ARRAY
  output logic             tag_read,
  output logic [4:0]       tag_set,
  input  logic [3:0]       set_valid,
  input  logic [3:0][45:0] tag_data,

  // DATA ARRAY
  output logic             data_read,
  output logic [7:0]       data_address,
  input  logic [7:0][33:0] data_words,

  // STATE UPDATES
  output logic [31:0]      check_select,        // one-hot set
  output logic [3:0]       check_ways,
  output logic             touch,
  output logic [4:0]       touch_set,
  output logic [1:0]       touch_way,

  // FILL BUFFER
  output logic [24:0]      compare_tag,
  output logic [4:0]       compare_set,
  output logic [15:0]      compare_asid,
  input  logic             pending,
  input  logic             marked,
  input  logic             entry_free,
  output logic             allocate,
  output logic [24:0]      result_tag,
  output logic [4:0]       result_set,
  output logic [15:0]      result_asid,

  // RETURN
  output logic             ret_valid,
  output logic [2:0]       ret_status,
  output logic [1:0]       ret_way,
  output logic [255:0]     ret_data,
  output logic [7:0]       ret_parity
);

  // LOOKUP REGISTER
  logic        request_valid;
  logic [24:0] request_tag;
  logic [4:0]  request_set;
  logic        request_half;
  logic [15:0] request_asid;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  tic_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_tag <= req_tag;
    request_set <= req_set;
    request_half <= req_half;
    request_asid <= req_asid;
  end

  // TAG READ
  // The sweep reads the tags only while lookups are held, so the two never meet.
  logic lookup_read;

  assign lookup_read = request_valid && !hold;
  assign tag_read = lookup_read || sweep_read;
  assign tag_set = sweep_read ? sweep_set : request_set;

  // COMPARE REGISTER
  logic       compare_lookup;
  logic       compare_retry;
  logic       compare_sweep;
  logic       compare_half;
  logic [3:0] compare_valid;
  logic       compare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_lookup <= 1'b0;
      compare_retry <= 1'b0;
      compare_sweep <= 1'b0;
    end else begin
      compare_lookup <= lookup_read;
      compare_retry <= request_valid && hold;
      compare_sweep <= sweep_read;
    end
  end

  tic_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (tag_read),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_tag <= request_tag;
    compare_set <= tag_set;
    compare_half <= request_half;
    compare_asid <= sweep_read ? sweep_asid : request_asid;
    compare_valid <= set_valid;
  end

  // TAG COMPARE
  // This compare drives the data-macro address and sets the clock, so the parity trees and
  // everything else only feed registers. The data macros are read for every compared lookup,
  // hit or not, to keep the hit off their enables.
  logic [3:0] hit;
  logic [3:0] same_asid;
  logic [3:0] global_line;
  logic [3:0] parity_fail;
  logic [3:0][1:0] code;
  logic [1:0] hit_way;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign same_asid[w] = tag_data[w][TAG_ASID +: 16] == compare_asid;
    assign global_line[w] = tag_data[w][TAG_GLOBAL];
    assign hit[w] = compare_valid[w] && tag_data[w][24:0] == compare_tag && (same_asid[w] || global_line[w]);
    assign parity_fail[w] = ^tag_data[w][TAG_PARITY:0];
    assign code[w] = tag_data[w][TAG_CODE +: 2];
  end

  assign hit_way = first_way(hit);
  assign data_read = compare_lookup;
  assign data_address = {compare_set, hit_way, compare_half};

  // TAG CHECK AND SWEEP CLEARS
  // The clears are registered and take effect one edge after the compare, since the parity
  // trees and the pointer decode do not fit in one cycle after the macro.
  logic [3:0] tag_error;
  logic [3:0] swept;

  assign tag_error = compare_valid & parity_fail & {4{cfg_tag_check}};
  assign swept = compare_valid & ((same_asid & ~global_line) | tag_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_ways <= '0;
    end else begin
      check_ways <= ({4{compare_sweep}} & swept) | ({4{compare_lookup}} & tag_error);
    end
  end

  always_ff @(posedge clk) begin
    check_select <= 32'd1 << compare_set;
  end

  // RESULT REGISTER
  logic       result_lookup;
  logic       result_retry;
  logic       result_hit;
  logic       result_error;
  logic       result_pending;
  logic       result_marked;
  logic [1:0] result_way;
  logic [1:0] result_code;
  logic       result_clk;
  logic       bypass;

  // A lookup one stage ahead may be allocating an entry for the same line in this cycle.
  assign bypass = allocate && compare_tag == result_tag && compare_set == result_set && compare_asid == result_asid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_lookup <= 1'b0;
      result_retry <= 1'b0;
      result_hit <= 1'b0;
    end else begin
      result_lookup <= compare_lookup;
      result_retry <= compare_retry;
      result_hit <= compare_lookup && |hit;
    end
  end

  tic_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (compare_lookup),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_error <= |tag_error;
    result_pending <= pending || bypass;
    result_marked <= marked;
    result_way <= hit_way;
    result_code <= code[hit_way];
    result_tag <= compare_tag;
    result_set <= compare_set;
    result_asid <= compare_asid;
  end

  // STATUS
  logic [2:0] status;

  assign allocate = result_lookup && !result_hit && !result_error && !result_pending && !result_marked
                    && entry_free && !allocation_hold;

  always_comb begin
    if (result_error) begin
      status = STATUS_HARDWARE_ERROR;
    end else if (result_hit) begin
      if (result_code[1]) begin
        status = STATUS_HARDWARE_ERROR;
      end else if (result_code[0]) begin
        status = STATUS_ACCESS_FAULT;
      end else begin
        status = STATUS_HIT;
      end
    end else if (result_pending || allocate) begin
      status = STATUS_MISS;
    end else begin
      status = STATUS_RETRY;
    end
  end

  assign touch = result_hit;
  assign touch_set = result_set;
  assign touch_way = result_way;

  // RETURN REGISTER
  // Outputs stay 0 without a valid return, since the top ORs the returns of all banks.
  logic return_loaded;
  logic return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_status <= '0;
      ret_way <= '0;
    end else begin
      ret_valid <= result_lookup || result_retry;
      ret_status <= ({3{result_lookup}} & status) | ({3{result_retry}} & STATUS_RETRY);
      ret_way <= {2{result_hit}} & result_way;
    end
  end

  // Reset sets return_loaded, so that the gated data register is cleared once after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_loaded <= 1'b1;
    end else begin
      return_loaded <= result_hit;
    end
  end

  tic_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (result_hit || return_loaded),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  for (genvar d = 0; d < 8; d++) begin : g_word
    always_ff @(posedge return_clk) begin
      ret_data[32*d +: 32] <= {32{result_hit}} & data_words[d][31:0];
      ret_parity[d] <= result_hit && data_words[d][DATA_PARITY];
    end
  end

endmodule
