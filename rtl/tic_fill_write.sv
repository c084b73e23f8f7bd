// Fill write sequence that evicts both victims, writes the line and commits it.
module tic_fill_write
  import tic_bank_pkg::*;
#(
  parameter int ENTRIES = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            start_allowed,

  // ENTRIES
  input  logic [ENTRIES-1:0]              complete,
  input  logic [ENTRIES-1:0]              sweep_mark,
  input  logic [ENTRIES-1:0]              drop_mark,
  input  logic [ENTRIES-1:0]              sweep_mark_next,
  input  logic [ENTRIES-1:0]              drop_mark_next,
  input  logic [ENTRIES-1:0][24:0]        tag,
  input  logic [ENTRIES-1:0][4:0]         set,
  input  logic [ENTRIES-1:0][15:0]        asid,
  input  logic [ENTRIES-1:0][31:0]        paddr,
  input  logic [ENTRIES-1:0]              global_page,
  input  logic [ENTRIES-1:0][1:0]         code,
  input  logic [ENTRIES-1:0][1:0][255:0]  data,
  input  logic [ENTRIES-1:0][1:0][7:0]    parity,
  output logic [ENTRIES-1:0]              retire,

  // SEQUENCE
  output logic                            busy,
  output logic                            reverse_read,
  output logic                            first_write,     // tag and half 0
  output logic                            second_write,    // reverse tag and half 1

  // VIRTUAL SET
  output logic [4:0]                      line_set,
  output logic [31:0]                     line_select,     // one-hot line_set
  output logic [1:0]                      line_way,
  input  logic [3:0]                      line_valid,
  input  logic [2:0]                      line_plru,
  input  logic [3:0][3:0]                 line_pointer,
  output logic [3:0]                      victim_ways,

  // REVERSE SET
  output logic [4:0]                      reverse_set,
  output logic [29:0]                     physical_tag,
  input  logic [3:0]                      reverse_valid,
  input  logic [2:0]                      reverse_plru,
  input  logic [3:0]                      reverse_equal,
  input  logic [3:0]                      reverse_parity_fail,
  output logic [3:0]                      reverse_ways,

  // COMMIT
  output logic                            commit,
  output logic [1:0]                      commit_reverse_way,

  // WRITE DATA
  output logic [45:0]                     tag_entry,
  output logic [45:0]                     reverse_entry,
  output logic [7:0]                      data_address,
  output logic [7:0][33:0]                data_words
);

  localparam int SELECT_BITS = ENTRIES > 1 ? $clog2(ENTRIES) : 1;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_READ,
    FILL_FIRST,
    FILL_SECOND
  } fill_state_t;

  fill_state_t             state;
  logic [SELECT_BITS-1:0]  select;
  logic [ENTRIES-1:0]      killed;
  logic [ENTRIES-1:0]      ready;
  logic [ENTRIES-1:0]      writing;
  logic                    start;
  logic [SELECT_BITS-1:0]  first_ready;

  // ENTRY CHOICE
  // A marked entry that may not be written is retired as soon as both beats are in,
  // without taking the bank.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign killed[e] = drop_mark[e] || (sweep_mark[e] && !global_page[e]);
    assign writing[e] = state != FILL_IDLE && select == SELECT_BITS'(e);
  end

  assign ready = complete & ~killed;
  assign start = state == FILL_IDLE && start_allowed && |ready;

  always_comb begin
    first_ready = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ready[e]) begin
        first_ready = SELECT_BITS'(e);
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL_IDLE;
    end else begin
      case (state)
        FILL_IDLE: begin
          if (start) begin
            state <= FILL_READ;
          end
        end
        FILL_READ:   state <= FILL_FIRST;
        FILL_FIRST:  state <= FILL_SECOND;
        FILL_SECOND: state <= FILL_IDLE;
      endcase
    end
  end

  assign busy = state != FILL_IDLE;
  assign reverse_read = state == FILL_READ;
  assign first_write = state == FILL_FIRST;
  assign second_write = state == FILL_SECOND;

  // SELECTED ENTRY
  // The line's fields are copied once at the start, so that the entry multiplexers stay off
  // the victim choices, the clears and the macro inputs.
  logic [43:0] tag_fields;
  logic [31:0] line_paddr;
  logic [1:0]  page;
  logic        line_global;
  logic        start_clk;

  assign tag_fields = {code[first_ready], global_page[first_ready], asid[first_ready], tag[first_ready]};

  tic_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    select <= first_ready;
    line_set <= set[first_ready];
    line_select <= 32'd1 << set[first_ready];
    line_paddr <= paddr[first_ready];
    tag_entry <= {1'b0, ^tag_fields, tag_fields};
  end

  assign page = line_paddr[1:0];
  assign physical_tag = line_paddr[31:2];
  assign reverse_set = {page, line_set[2:0]};
  assign line_global = tag_entry[TAG_GLOBAL];

  // VIRTUAL VICTIM
  logic [1:0] line_choice;

  assign line_choice = &line_valid ? plru_victim(line_plru) : first_way(~line_valid);

  always_ff @(posedge clk) begin
    if (reverse_read) begin
      line_way <= line_choice;
    end
  end

  assign victim_ways = {4{first_write}} & (4'b0001 << line_way);

  // REVERSE VICTIM
  // A valid entry of the same physical tag, or one whose parity fails, is a synonym and is
  // replaced, so that a physical line is cached at most once. The victim is chosen in the
  // first write cycle and registered, which keeps the parity trees and the valid readout off
  // the clears and the write enables. The entry that the virtual victim frees at the end of
  // that cycle already counts as free.
  logic [3:0] matched;
  logic [3:0] victim_pointer;
  logic [3:0] freed;
  logic [3:0] occupied;
  logic [1:0] reverse_choice;

  assign matched = reverse_valid & (reverse_equal | reverse_parity_fail);
  assign victim_pointer = line_pointer[line_way];
  assign freed = {4{line_valid[line_way] && victim_pointer[3:2] == page}} & (4'b0001 << victim_pointer[1:0]);
  assign occupied = reverse_valid & ~freed;

  always_comb begin
    if (|matched) begin
      reverse_choice = first_way(matched);
    end else if (&occupied) begin
      reverse_choice = plru_victim(reverse_plru);
    end else begin
      reverse_choice = first_way(~occupied);
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      commit_reverse_way <= reverse_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reverse_ways <= '0;
    end else begin
      reverse_ways <= {4{first_write}} & (matched | (4'b0001 << reverse_choice));
    end
  end

  // COMMIT
  // Marks are checked again with this cycle's sweep or invalidate-all included.
  assign commit = second_write && !drop_mark_next[select] && !(sweep_mark_next[select] && !line_global);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_retire
    assign retire[e] = (complete[e] && killed[e] && !writing[e]) || (second_write && select == SELECT_BITS'(e));
  end

  // REVERSE-TAG ENTRY
  logic [33:0] reverse_fields;

  assign reverse_fields = {line_way, line_set[4:3], physical_tag};
  assign reverse_entry = {11'd0, ^reverse_fields, reverse_fields};

  // DATA ROWS
  logic [1:0][255:0] selected_data;
  logic [1:0][7:0]   selected_parity;
  logic [255:0]      half_data;
  logic [7:0]        half_parity;

  assign selected_data = data[select];
  assign selected_parity = parity[select];
  assign half_data = selected_data[second_write];
  assign half_parity = selected_parity[second_write];
  assign data_address = {line_set, line_way, second_write};

  for (genvar d = 0; d < 8; d++) begin : g_word
    assign data_words[d] = {1'b0, half_parity[d], half_data[32*d +: 32]};
  end

endmodule
