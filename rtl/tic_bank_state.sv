// Valid bits, forward pointers and pseudo-LRU trees of the bank.
module tic_bank_state
  import tic_bank_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // CLEARS
  input  logic            invalidate_all,
  input  logic [31:0]     check_select,         // one-hot set of a lookup tag check or sweep
  input  logic [3:0]      check_ways,
  input  logic [31:0]     error_select,         // one-hot set of a data parity failure
  input  logic [3:0]      error_ways,
  input  logic [31:0]     virtual_select,       // one-hot virtual set of a fill, victim and commit
  input  logic [3:0]      victim_ways,
  input  logic [3:0]      reverse_ways,         // reverse entries of reverse_set

  // FILL COMMIT
  input  logic            commit,
  input  logic [1:0]      commit_way,
  input  logic [4:0]      commit_reverse_set,   // physical address 13:9
  input  logic [1:0]      commit_reverse_way,

  // HIT
  input  logic            touch,
  input  logic [4:0]      touch_set,
  input  logic [1:0]      touch_way,

  // READ PORTS
  input  logic [4:0]      lookup_set,
  output logic [3:0]      lookup_valid,
  output logic [3:0]      virtual_valid,
  output logic [2:0]      virtual_plru,
  output logic [3:0][3:0] virtual_pointer,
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
  assign reverse_valid = entry_valid[reverse_set];
  assign reverse_plru = entry_plru[reverse_set];

  // ONE-HOT SET READOUTS
  logic [3:0]      check_valid;
  logic [3:0][3:0] check_pointer;
  logic [3:0]      error_valid;
  logic [3:0][3:0] error_pointer;

  always_comb begin
    check_valid = '0;
    check_pointer = '0;
    error_valid = '0;
    error_pointer = '0;
    virtual_valid = '0;
    virtual_plru = '0;
    virtual_pointer = '0;
    for (int s = 0; s < 32; s++) begin
      check_valid |= {4{check_select[s]}} & line_valid[s];
      check_pointer |= {16{check_select[s]}} & line_pointer[s];
      error_valid |= {4{error_select[s]}} & line_valid[s];
      error_pointer |= {16{error_select[s]}} & line_pointer[s];
      virtual_valid |= {4{virtual_select[s]}} & line_valid[s];
      virtual_plru |= {3{virtual_select[s]}} & line_plru[s];
      virtual_pointer |= {16{virtual_select[s]}} & line_pointer[s];
    end
  end

  // VIRTUAL-SIDE CLEARS
  logic [31:0][3:0] check_line_clear;
  logic [31:0][3:0] check_entry_clear;
  logic [31:0][3:0] error_line_clear;
  logic [31:0][3:0] error_entry_clear;
  logic [31:0][3:0] victim_line_clear;
  logic [31:0][3:0] victim_entry_clear;

  tic_bank_evict u_check_evict (
    .select       (check_select),
    .ways         (check_ways),
    .set_valid    (check_valid),
    .set_pointer  (check_pointer),
    .line_clear   (check_line_clear),
    .entry_clear  (check_entry_clear)
  );

  tic_bank_evict u_error_evict (
    .select       (error_select),
    .ways         (error_ways),
    .set_valid    (error_valid),
    .set_pointer  (error_pointer),
    .line_clear   (error_line_clear),
    .entry_clear  (error_entry_clear)
  );

  tic_bank_evict u_victim_evict (
    .select       (virtual_select),
    .ways         (victim_ways),
    .set_valid    (virtual_valid),
    .set_pointer  (virtual_pointer),
    .line_clear   (victim_line_clear),
    .entry_clear  (victim_entry_clear)
  );

  // OWNERS OF THE REVERSE SET
  // The owner is searched among the 16 lines of the same low set bits, never taken from the
  // reverse entry, whose stored pointer may be corrupt.
  logic [3:0][15:0]      owner;
  logic [3:0][3:0]       slice_valid;
  logic [3:0][3:0][3:0]  slice_pointer;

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
  // A valid line always points at a valid entry, so the cleared ways are not masked with the
  // valid bits of the set. That keeps the 128-bit valid readout off the clears.
  logic [31:0][3:0] reverse_line_clear;
  logic [31:0][3:0] reverse_entry_clear;

  for (genvar s = 0; s < 32; s++) begin : g_reverse_set
    localparam logic [4:0] SET = 5'(s);

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic [3:0] owned;

      for (genvar v = 0; v < 4; v++) begin : g_reverse_way
        assign owned[v] = reverse_ways[v] && owner[v][{SET[4:3], 2'(w)}];
      end

      assign reverse_line_clear[s][w] = |owned && reverse_set[2:0] == SET[2:0];
      assign reverse_entry_clear[s][w] = reverse_ways[w] && reverse_set == SET;
    end
  end

  // SETS
  logic [31:0][3:0] line_set;
  logic [31:0][3:0] entry_set;

  for (genvar s = 0; s < 32; s++) begin : g_commit_set
    localparam logic [4:0] SET = 5'(s);

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign line_set[s][w] = commit && virtual_select[s] && commit_way == 2'(w);
      assign entry_set[s][w] = commit && commit_reverse_set == SET && commit_reverse_way == 2'(w);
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
          line_pointer[s][w] <= {commit_reverse_set[4:3], commit_reverse_way};
        end
      end
    end
  end

  // PSEUDO-LRU
  logic [31:0][2:0] line_plru_next;
  logic [31:0][2:0] entry_plru_next;

  for (genvar s = 0; s < 32; s++) begin : g_plru
    localparam logic [4:0] SET = 5'(s);

    logic line_touch;
    logic line_commit;
    logic entry_commit;

    assign line_touch = touch && touch_set == SET;
    assign line_commit = commit && virtual_select[s];
    assign entry_commit = commit && commit_reverse_set == SET;

    always_comb begin
      line_plru_next[s] = line_plru[s];
      if (line_commit) begin
        line_plru_next[s] = plru_touch(line_plru[s], commit_way);
      end else if (line_touch) begin
        line_plru_next[s] = plru_touch(line_plru[s], touch_way);
      end
    end

    assign entry_plru_next[s] = entry_commit ? plru_touch(entry_plru[s], commit_reverse_way) : entry_plru[s];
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
