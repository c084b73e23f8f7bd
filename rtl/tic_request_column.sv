// Fetch request register at the foot of one column.
module tic_request_column (
  input  logic clk,
  input  logic rst_n,

  // FROM THE PORT REGISTER
  input  logic [1:0] valid,             // [row]
  input  logic [24:0] tag,
  input  logic [4:0] set,
  input  logic half,
  input  logic [15:0] asid,

  // TO THE TWO BANKS
  output logic [1:0] req_valid,
  output logic [24:0] req_tag,
  output logic [4:0] req_set,
  output logic req_half,
  output logic [15:0] req_asid
);

  logic [1:0] valid_q;
  logic [24:0] tag_q;
  logic [4:0] set_q;
  logic half_q;
  logic [15:0] asid_q;

  // Synthesis must not merge the four column copies, which are placed in different columns.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tag_q <= tag;
    set_q <= set;
    half_q <= half;
    asid_q <= asid;
  end

  assign req_valid = valid_q;
  assign req_tag = tag_q;
  assign req_set = set_q;
  assign req_half = half_q;
  assign req_asid = asid_q;

endmodule
