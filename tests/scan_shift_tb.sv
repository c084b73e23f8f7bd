// Scan shift of a netlist: a pattern in at scan_in, every scan_out printed each cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:DEPTH-1];
  int cycles;
  string pattern_file;

  // Only the scan ports are driven: with scan_en high every flop takes SI.
  `SCAN_TOP u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // Inputs change and outputs are read in the low phase, when the lock-up
  // latches are open.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)) begin
      $display("SCAN ERROR +cycles and +patterns are needed");
      $finish;
    end
    if (cycles > DEPTH) begin
      $display("SCAN ERROR %0d cycles exceed the pattern memory", cycles);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
