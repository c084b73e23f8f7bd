// Scan lock-up latch at the output of a bank chain.
module tic_scan_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R u_latch (
    .Q(q),
    .D(d),
    .CLK(clk)
  );

endmodule
