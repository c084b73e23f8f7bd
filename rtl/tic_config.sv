// Configuration register written by snoop packets.
module tic_config (
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  input  logic [1:0] word,
  output logic tag_check,
  output logic data_check
);

  logic tag_check_q;
  logic data_check_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_check_q <= 1'b1;
      data_check_q <= 1'b1;
    end else if (write) begin
      tag_check_q <= word[0];
      data_check_q <= word[1];
    end
  end

  assign tag_check = tag_check_q;
  assign data_check = data_check_q;

endmodule
