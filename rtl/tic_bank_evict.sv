// Clear masks for virtual lines of one set and the reverse entries they point to.
module tic_bank_evict (
  input  logic [31:0]           select,          // one-hot set
  input  logic [3:0]            ways,
  input  logic [3:0]            set_valid,
  input  logic [3:0][3:0]       set_pointer,
  output logic [31:0][3:0]      line_clear,
  output logic [31:0][3:0]      entry_clear
);

  logic [3:0] cleared;
  logic [7:0] slice;

  // Only valid lines are cleared, so a stale pointer never reaches a reused entry.
  assign cleared = ways & set_valid;

  // SETS OF THE SAME LOW BITS
  for (genvar l = 0; l < 8; l++) begin : g_slice
    assign slice[l] = select[l] || select[l + 8] || select[l + 16] || select[l + 24];
  end

  // MASKS
  for (genvar s = 0; s < 32; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_way
      localparam logic [4:0] SET = 5'(s);
      localparam logic [3:0] TARGET = {SET[4:3], 2'(w)};

      logic [3:0] owner;

      for (genvar v = 0; v < 4; v++) begin : g_line
        assign owner[v] = cleared[v] && set_pointer[v] == TARGET;
      end

      assign line_clear[s][w] = cleared[w] && select[s];
      assign entry_clear[s][w] = |owner && slice[SET[2:0]];
    end
  end

endmodule
