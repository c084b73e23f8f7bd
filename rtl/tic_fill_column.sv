// Fill beat register at the foot of one column.
module tic_fill_column (
  input  logic clk,
  input  logic rst_n,

  // FROM THE PORT REGISTER
  input  logic [1:0] valid,               // [row]
  input  logic [1:0] entry,
  input  logic beat,
  input  logic [31:0] page,
  input  logic global_page,
  input  logic [1:0] error,
  input  logic [255:0] data,

  // TO THE TWO BANKS
  output logic [1:0] fill_valid,
  output logic [1:0] fill_entry,
  output logic fill_beat,
  output logic [31:0] fill_paddr,
  output logic fill_global,
  output logic [1:0] fill_error,
  output logic [255:0] fill_data
);

  logic [1:0] valid_q;
  logic [1:0] entry_q;
  logic beat_q;
  logic [31:0] page_q;
  logic global_page_q;
  logic [1:0] error_q;
  logic [255:0] data_q;

  // Synthesis must not merge the four column copies, which are placed in different columns.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    entry_q <= entry;
    beat_q <= beat;
    page_q <= page;
    global_page_q <= global_page;
    error_q <= error;
    data_q <= data;
  end

  assign fill_valid = valid_q;
  assign fill_entry = entry_q;
  assign fill_beat = beat_q;
  assign fill_paddr = page_q;
  assign fill_global = global_page_q;
  assign fill_error = error_q;
  assign fill_data = data_q;

endmodule
