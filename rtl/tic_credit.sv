// Credit return, one pulse for each freed slot.
module tic_credit #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic freed,
  output logic credit
);

  localparam int WIDTH = $clog2(CREDITS + 1);

  logic [WIDTH-1:0] owed_q;   // credits not yet returned
  logic send;
  logic credit_q;

  assign send = owed_q != '0;

  // Reset loads the full count, which returns every slot once reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= WIDTH'(CREDITS);
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + WIDTH'(freed) - WIDTH'(send);
      credit_q <= send;
    end
  end

  assign credit = credit_q;

endmodule
