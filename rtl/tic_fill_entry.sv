// One fill-buffer entry with its missing line, fill beats and marks.
module tic_fill_entry
  import tic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ALLOCATION
  input  logic                 allocate,
  input  logic [24:0]          allocate_tag,
  input  logic [4:0]           allocate_set,
  input  logic [15:0]          allocate_asid,
  input  logic                 retire,

  // BEATS
  input  logic                 beat_valid,      // a beat for this entry
  input  logic                 beat_half,
  input  logic [31:0]          beat_paddr,
  input  logic                 beat_global,
  input  logic [1:0]           beat_error,
  input  logic [255:0]         beat_data,
  input  logic [31:0]          beat_parity,     // one bit for each byte

  // MARKS
  input  logic                 sweep,
  input  logic [15:0]          sweep_asid,
  input  logic                 drop,

  // STATE
  output logic                 allocated,
  output logic                 header,          // a beat has arrived
  output logic                 complete,
  output logic                 sweep_mark,
  output logic                 drop_mark,
  output logic                 sweep_mark_next,
  output logic                 drop_mark_next,
  output logic [24:0]          tag,
  output logic [4:0]           set,
  output logic [15:0]          asid,
  output logic [31:0]          paddr,
  output logic                 global_page,
  output logic [1:0]           code,
  output logic [1:0][255:0]    data,
  output logic [1:0][7:0]      parity           // one bit for each 32-bit word
);

  logic [1:0] beats;
  logic       accepted;
  logic [1:0] taken;

  // A beat for a complete entry is dropped, so that it cannot overwrite a line being written.
  assign accepted = beat_valid && allocated && !complete;
  assign taken[0] = accepted && !beat_half;
  assign taken[1] = accepted && beat_half;

  assign header = |beats;
  assign complete = &beats;
  assign sweep_mark_next = sweep_mark || (sweep && allocated && asid == sweep_asid);
  assign drop_mark_next = drop_mark || (drop && allocated);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || retire) begin
      allocated <= 1'b0;
      beats <= 2'b00;
      sweep_mark <= 1'b0;
      drop_mark <= 1'b0;
    end else begin
      allocated <= allocated || allocate;
      beats <= beats | taken;
      sweep_mark <= sweep_mark_next;
      drop_mark <= drop_mark_next;
    end
  end

  // LINE ADDRESS
  logic line_clk;

  tic_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    tag <= allocate_tag;
    set <= allocate_set;
    asid <= allocate_asid;
  end

  // FILL HEADER
  // A corrupt fill outranks a denied one, so error 3 is stored as a hardware error.
  logic header_clk;

  tic_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (|taken),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    paddr <= beat_paddr;
    global_page <= beat_global;
    if (beat_error[1]) begin
      code <= CODE_HARDWARE_ERROR;
    end else if (beat_error[0]) begin
      code <= CODE_ACCESS_FAULT;
    end else begin
      code <= CODE_NONE;
    end
  end

  // BEAT DATA
  logic [1:0][31:0] byte_parity;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;

    tic_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (taken[h]),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      data[h] <= beat_data;
      byte_parity[h] <= beat_parity;
    end

    for (genvar d = 0; d < 8; d++) begin : g_word
      assign parity[h][d] = ^byte_parity[h][4*d +: 4];
    end
  end

endmodule
