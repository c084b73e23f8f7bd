// Valid bits, forward pointers and pseudo-LRU trees of the bank.
module tic_bank_state
  import tic_bank_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // CLEARS
  input  logic            invalidate_all,
  input  logic [4:0]      check_set,            // lookup tag check or sweep
  input  logic [3:0]      check_ways,
  input  logic [4:0]      error_set,            // data parity failure seen by the top
  input  logic [3:0]      error_ways,
  input  logic [4:0]      victim_set,           // virtual victim of a fill
  input  logic [3:0]      victim_ways,
  input  logic [3:0]      reverse_ways,         // reverse entries of reverse_set

  // FILL COMMIT
  input  logic            commit,
  input  logic [4:0]      commit_set,
  input  logic [1:0]      commit_way,
  input  logic [1:0]      commit_page,          // physical address 13:12
  input  logic [1:0]      commit_reverse_way,

  // HIT
  input  logic            touch,
  input  logic [4:0]      touch_set,
  input  logic [1:0]      touch_way,

  // READ PORTS
  input  logic [4:0]      lookup_set,
  output logic [3:0]      lookup_valid,
  input  logic [4:0]      virtual_set,
  output logic [3:0]      virtual_valid,
  output logic [2:0]      virtual_plru,
  input  logic [4:0]      reverse_set,
  output logic [3:0]      reverse_valid,
  output logic [2:0]      reverse_plru,
  output logic [3:0][3:0] reverse_lines         // {set 4:3, way} of the line owning each reverse way
);

  logic [31:0][3:0]      line_valid;
  logic [31:0][3:0]      entry_valid;           // reverse entries
  logic [31:0][3:0][3:0] line_pointer;          // {physical address 13:12, reverse way}
  logic [31:0][2:0]      line_plru;
  logic [31:0][2:0]      entry_plru;

  // READ PORTS
  assign lookup_valid = line_valid[lookup_set];
  assign virtual_valid = line_valid[virtual_set];
  assign virtual_plru = line_plru[virtual_set];
  assign reverse_valid = entry_valid[reverse_set];
  assign reverse_plru = entry_plru[reverse_set];

  // VIRTUAL-SIDE CLEARS
  logic [31:0][3:0] check_line_clear;
  logic [31:0][3:0] check_entry_clear;
  logic [31:0][3:0] error_line_clear;
  logic [31:0][3:0] error_entry_clear;
  logic [31:0][3:0] victim_line_clear;
  logic [31:0][3:0] victim_entry_clear;

  tic_bank_evict u_check_evict (
    .set          (check_set),
    .ways         (check_ways),
    .line_valid   (line_valid),
    .line_pointer (line_pointer),
    .line_clear   (check_line_clear),
    .entry_clear  (check_entry_clear)
  );

  tic_bank_evict u_error_evict (
    .set          (error_set),
    .ways         (error_ways),
    .line_valid   (line_valid),
    .line_pointer (line_pointer),
    .line_clear   (error_line_clear),
    .entry_clear  (error_entry_clear)
  );

  tic_bank_evict u_victim_evict (
    .set          (victim_set),
    .ways         (victim_ways),
    .line_valid   (line_valid),
    .line_pointer (line_pointer),
    .line_clear   (victim_line_clear),
    .entry_clear  (victim_entry_clear)
  );

  // OWNERS OF THE REVERSE SET
  // The owner is searched among the 16 lines of the same low set bits, never taken from the
  // reverse entry, whose stored pointer may be corrupt.
  logic [3:0][15:0]      owner;
  logic [3:0]            reverse_cleared;
  logic [3:0][3:0]       slice_valid;
  logic [3:0][3:0][3:0]  slice_pointer;

  assign reverse_cleared = reverse_ways & entry_valid[reverse_set];

  for (genvar h = 0; h < 4; h++) begin : g_slice
    assign slice_valid[h] = line_valid[{2'(h), reverse_set[2:0]}];
    assign slice_pointer[h] = line_pointer[{2'(h), reverse_set[2:0]}];
  end

  for (genvar w = 0; w < 4; w++) begin : g_owner
    localparam logic [1:0] WAY = 2'(w);

    for (genvar c = 0; c < 16; c++) begin : g_candidate
      localparam logic [1:0] HIGH = 2'(c / 4);
      localparam logic [1:0] LINE_WAY = 2'(c % 4);

      assign owner[w][c] = slice_valid[HIGH][LINE_WAY] && slice_pointer[HIGH][LINE_WAY] == {reverse_set[4:3], WAY};
    end

    for (genvar b = 0; b < 4; b++) begin : g_encode
      logic [15:0] half;

      for (genvar c = 0; c < 16; c++) begin : g_bit
        assign half[c] = owner[w][c] && ((c >> b) & 1) == 1;
      end

      assign reverse_lines[w][b] = |half;
    end
  end

  // REVERSE-SIDE CLEARS
  logic [31:0][3:0] reverse_line_clear;
  logic [31:0][3:0] reverse_entry_clear;

  for (genvar s = 0; s < 32; s++) begin : g_reverse_set
    localparam logic [4:0] SET = 5'(s);

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic [3:0] owned;

      for (genvar v = 0; v < 4; v++) begin : g_reverse_way
        assign owned[v] = reverse_cleared[v] && owner[v][{SET[4:3], 2'(w)}];
      end

      assign reverse_line_clear[s][w] = |owned && reverse_set[2:0] == SET[2:0];
      assign reverse_entry_clear[s][w] = reverse_cleared[w] && reverse_set == SET;
    end
  end

  // SETS
  logic [31:0][3:0] line_set;
  logic [31:0][3:0] entry_set;

  for (genvar s = 0; s < 32; s++) begin : g_commit_set
    localparam logic [4:0] SET = 5'(s);

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign line_set[s][w] = commit && commit_set == SET && commit_way == 2'(w);
      assign entry_set[s][w] = commit && {commit_page, commit_set[2:0]} == SET && commit_reverse_way == 2'(w);
    end
  end

  // VALID BITS
  // A commit and a clear never meet on one bit, so the commit is simply ORed last.
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate_all) begin
      line_valid <= '0;
      entry_valid <= '0;
    end else begin
      line_valid <= line_valid & ~(check_line_clear | error_line_clear | victim_line_clear | reverse_line_clear)
                    | line_set;
      entry_valid <= entry_valid & ~(check_entry_clear | error_entry_clear | victim_entry_clear | reverse_entry_clear)
                     | entry_set;
    end
  end

  // FORWARD POINTERS
  for (genvar s = 0; s < 32; s++) begin : g_pointer_set
    for (genvar w = 0; w < 4; w++) begin : g_way
      always_ff @(posedge clk) begin
        if (line_set[s][w]) begin
          line_pointer[s][w] <= {commit_page, commit_reverse_way};
        end
      end
    end
  end

  // PSEUDO-LRU
  logic [31:0][2:0] line_plru_next;
  logic [31:0][2:0] entry_plru_next;

  always_comb begin
    line_plru_next = line_plru;
    entry_plru_next = entry_plru;
    if (touch) begin
      line_plru_next[touch_set] = plru_touch(line_plru[touch_set], touch_way);
    end
    if (commit) begin
      line_plru_next[commit_set] = plru_touch(line_plru[commit_set], commit_way);
      entry_plru_next[{commit_page, commit_set[2:0]}] =
        plru_touch(entry_plru[{commit_page, commit_set[2:0]}], commit_reverse_way);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_plru <= '0;
      entry_plru <= '0;
    end else begin
      line_plru <= line_plru_next;
      entry_plru <= entry_plru_next;
    end
  end

endmodule
