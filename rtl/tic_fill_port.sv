// Fill port register and its steering to the columns.
module tic_fill_port (
  input  logic clk,
  input  logic rst_n,

  // FILL PORT
  input  logic fill_valid,
  input  logic [4:0] fill_id,
  input  logic fill_beat,
  input  logic [31:0] fill_page,          // physical address bits 43:12
  input  logic fill_global,
  input  logic [1:0] fill_error,
  input  logic [255:0] fill_data,

  // TO THE CREDIT RETURN
  output logic taken,

  // TO THE COLUMNS
  output logic [3:0][1:0] column_valid,   // [column][row]
  output logic [1:0] entry,
  output logic beat,
  output logic [31:0] page,
  output logic global_page,
  output logic [1:0] error,
  output logic [255:0] data
);

  logic valid_q;
  logic [4:0] id_q;
  logic beat_q;
  logic [31:0] page_q;
  logic global_page_q;
  logic [1:0] error_q;
  logic [255:0] data_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    id_q <= fill_id;
    beat_q <= fill_beat;
    page_q <= fill_page;
    global_page_q <= fill_global;
    error_q <= fill_error;
    data_q <= fill_data;
  end

  assign taken = valid_q;

  // COLUMN DECODE
  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 2; row++) begin : g_row
      assign column_valid[column][row] = valid_q && (id_q[4:2] == 3'(row * 4 + column));
    end
  end

  assign entry = id_q[1:0];
  assign beat = beat_q;
  assign page = page_q;
  assign global_page = global_page_q;
  assign error = error_q;
  assign data = data_q;

endmodule
