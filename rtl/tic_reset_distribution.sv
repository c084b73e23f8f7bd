// Registered copies of the synchronised reset.
module tic_reset_distribution (
  input  logic clk,
  input  logic sync_rst_n,
  output logic [3:0] column_rst_n,
  output logic top_rst_n
);

  // COLUMN COPIES
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic rst_n_q;

    // Keep every copy, because each one is placed at the foot of its own column.
    (* keep *)
    always_ff @(posedge clk) begin
      rst_n_q <= sync_rst_n;
    end

    assign column_rst_n[column] = rst_n_q;
  end

  // TOP LOGIC
  logic top_rst_n_q;

  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n_q <= sync_rst_n;
  end

  assign top_rst_n = top_rst_n_q;

endmodule
