// Match of a probe against buffered fills of its physical line, and the wait it causes.
module tic_fill_match #(
  parameter int ENTRIES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // PROBE
  input  logic                      probe_fresh,     // first cycle of a probe
  input  logic [29:0]               probe_tag,
  input  logic [4:0]                probe_set,
  output logic                      probe_wait,
  output logic                      probe_held,      // the registered wait set is not empty

  // ENTRIES
  input  logic [ENTRIES-1:0]        header,
  input  logic [ENTRIES-1:0][31:0]  paddr,
  input  logic [ENTRIES-1:0][4:0]   set,
  input  logic [ENTRIES-1:0]        retire
);

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] waiting;

  // MATCH
  // Bits 11:9 of the buffered line come from its virtual set, as the fill will place it.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign match[e] = header[e] && paddr[e] == {probe_tag, probe_set[4:3]} && set[e][2:0] == probe_set[2:0];
  end

  // WAIT
  // The entries found in the first cycle are waited for, and a fill whose first beat comes
  // later is not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (probe_fresh) begin
      waiting <= match & ~retire;
    end else begin
      waiting <= waiting & ~retire;
    end
  end

  assign probe_wait = probe_fresh ? |match : |waiting;
  assign probe_held = |waiting;

endmodule
