// Fill buffer of the bank with allocation, beat steering and the lookup match.
module tic_fill_buffer #(
  parameter int ENTRIES = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // ALLOCATION
  input  logic                            allocate,
  input  logic [24:0]                     allocate_tag,
  input  logic [4:0]                      allocate_set,
  input  logic [15:0]                     allocate_asid,
  output logic                            entry_free,
  output logic [1:0]                      allocate_entry,

  // LOOKUP MATCH
  input  logic [24:0]                     lookup_tag,
  input  logic [4:0]                      lookup_set,
  input  logic [15:0]                     lookup_asid,
  output logic                            lookup_pending,  // an unmarked entry holds the line
  output logic                            lookup_marked,   // only a marked entry holds it

  // FILL PORT
  input  logic                            fill_valid,
  input  logic [1:0]                      fill_entry,
  input  logic                            fill_beat,
  input  logic [31:0]                     fill_paddr,
  input  logic                            fill_global,
  input  logic [1:0]                      fill_error,
  input  logic [255:0]                    fill_data,

  // MARKS AND RETIREMENT
  input  logic                            sweep,
  input  logic [15:0]                     sweep_asid,
  input  logic                            drop,
  input  logic [ENTRIES-1:0]              retire,

  // ENTRIES
  output logic [ENTRIES-1:0]              header,
  output logic [ENTRIES-1:0]              complete,
  output logic [ENTRIES-1:0]              sweep_mark,
  output logic [ENTRIES-1:0]              drop_mark,
  output logic [ENTRIES-1:0]              sweep_mark_next,
  output logic [ENTRIES-1:0]              drop_mark_next,
  output logic [ENTRIES-1:0][24:0]        tag,
  output logic [ENTRIES-1:0][4:0]         set,
  output logic [ENTRIES-1:0][15:0]        asid,
  output logic [ENTRIES-1:0][31:0]        paddr,
  output logic [ENTRIES-1:0]              global_page,
  output logic [ENTRIES-1:0][1:0]         code,
  output logic [ENTRIES-1:0][1:0][255:0]  data,
  output logic [ENTRIES-1:0][1:0][7:0]    parity
);

  logic [ENTRIES-1:0] allocated;

  // FREE ENTRY
  assign entry_free = !(&allocated);

  always_comb begin
    allocate_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!allocated[e]) begin
        allocate_entry = 2'(e);
      end
    end
  end

  // BEAT PARITY
  // Parity is taken by byte at the port and finished by word in the entry, so that neither
  // the port budget nor the macro write data carries the whole tree.
  logic [31:0] beat_parity;

  for (genvar b = 0; b < 32; b++) begin : g_parity
    assign beat_parity[b] = ^fill_data[8*b +: 8];
  end

  // ENTRIES
  logic [ENTRIES-1:0] match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    tic_fill_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .allocate        (allocate && allocate_entry == 2'(e)),
      .allocate_tag    (allocate_tag),
      .allocate_set    (allocate_set),
      .allocate_asid   (allocate_asid),
      .retire          (retire[e]),
      .beat_valid      (fill_valid && fill_entry == 2'(e)),
      .beat_half       (fill_beat),
      .beat_paddr      (fill_paddr),
      .beat_global     (fill_global),
      .beat_error      (fill_error),
      .beat_data       (fill_data),
      .beat_parity     (beat_parity),
      .sweep           (sweep),
      .sweep_asid      (sweep_asid),
      .drop            (drop),
      .allocated       (allocated[e]),
      .header          (header[e]),
      .complete        (complete[e]),
      .sweep_mark      (sweep_mark[e]),
      .drop_mark       (drop_mark[e]),
      .sweep_mark_next (sweep_mark_next[e]),
      .drop_mark_next  (drop_mark_next[e]),
      .tag             (tag[e]),
      .set             (set[e]),
      .asid            (asid[e]),
      .paddr           (paddr[e]),
      .global_page     (global_page[e]),
      .code            (code[e]),
      .data            (data[e]),
      .parity          (parity[e])
    );

    assign match[e] = allocated[e] && tag[e] == lookup_tag && set[e] == lookup_set && asid[e] == lookup_asid;
  end

  // LOOKUP MATCH
  assign lookup_pending = |(match & ~(sweep_mark | drop_mark));
  assign lookup_marked = |(match & (sweep_mark | drop_mark));

endmodule
