// Cache bank of 32 sets of four ways, with its reverse tags and fill buffer.
module tic_bank
  import tic_pkg::*;
  import tic_bank_pkg::*;
#(
  parameter int FILL_ENTRIES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,            // read by the chains stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         cfg_tag_check,
  input  logic         cfg_data_check,

  // LOOKUP
  input  logic         req_valid,
  input  logic [24:0]  req_tag,
  input  logic [4:0]   req_set,
  input  logic         req_half,
  input  logic [15:0]  req_asid,
  output logic         ret_valid,
  output logic [2:0]   ret_status,
  output logic [1:0]   ret_way,
  output logic [255:0] ret_data,
  output logic [7:0]   ret_parity,

  // DATA PARITY FAILURE
  input  logic         perr_valid,
  input  logic [4:0]   perr_set,
  input  logic [1:0]   perr_way,

  // MISS
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [29:0]  miss_addr,
  output logic [15:0]  miss_asid,
  output logic [1:0]   miss_entry,

  // FILL
  input  logic         fill_valid,
  input  logic [1:0]   fill_entry,
  input  logic         fill_beat,
  input  logic [31:0]  fill_paddr,
  input  logic         fill_global,
  input  logic [1:0]   fill_error,
  input  logic [255:0] fill_data,

  // PROBE
  input  logic         probe_valid,
  input  logic [2:0]   probe_op,
  input  logic [29:0]  probe_tag,
  input  logic [4:0]   probe_set,
  input  logic         probe_half,
  input  logic [1:0]   probe_array,
  output logic         probe_done,
  output logic [1:0]   probe_status
);

  // SCAN
  // Chains are stitched in the layout, which then drives scan_out.
  assign scan_out = '0;

  // MACRO PORTS
  logic             tag_read;
  logic [4:0]       tag_set;
  logic [4:0]       tag_address;
  logic [3:0]       tag_enable;
  logic [3:0]       tag_write;
  logic [3:0][45:0] tag_write_data;
  logic [3:0][45:0] tag_read_data;

  logic             data_read;
  logic [7:0]       lookup_data_address;
  logic [7:0]       data_address;
  logic [7:0]       data_enable;
  logic [7:0]       data_write;
  logic [7:0][33:0] data_write_data;
  logic [7:0][33:0] data_read_data;

  logic [4:0]       reverse_address;
  logic [4:0]       reverse_state_set;
  logic [3:0]       reverse_enable;
  logic [3:0]       reverse_write;
  logic [3:0][45:0] reverse_write_data;
  logic [3:0][45:0] reverse_read_data;

  // BANK STATE SIGNALS
  logic [3:0]       lookup_valid;
  logic [31:0]      check_select;
  logic [3:0]       check_ways;
  logic             touch;
  logic [4:0]       touch_set;
  logic [1:0]       touch_way;
  logic [3:0]       reverse_valid;
  logic [2:0]       reverse_plru;
  logic [3:0][3:0]  reverse_lines;
  logic [3:0]       reverse_equal;
  logic [3:0]       reverse_parity_fail;
  logic [29:0]      reverse_key;

  // FILL BUFFER SIGNALS
  logic                                allocate;
  logic [24:0]                         allocate_tag;
  logic [4:0]                          allocate_set;
  logic [15:0]                         allocate_asid;
  logic                                entry_free;
  logic [1:0]                          allocate_entry;
  logic [24:0]                         compare_tag;
  logic [4:0]                          compare_set;
  logic [15:0]                         compare_asid;
  logic                                lookup_pending;
  logic                                lookup_marked;
  logic [FILL_ENTRIES-1:0]             entry_header;
  logic [FILL_ENTRIES-1:0]             entry_complete;
  logic [FILL_ENTRIES-1:0]             entry_sweep_mark;
  logic [FILL_ENTRIES-1:0]             entry_drop_mark;
  logic [FILL_ENTRIES-1:0]             entry_sweep_mark_next;
  logic [FILL_ENTRIES-1:0]             entry_drop_mark_next;
  logic [FILL_ENTRIES-1:0][24:0]       entry_tag;
  logic [FILL_ENTRIES-1:0][4:0]        entry_set;
  logic [FILL_ENTRIES-1:0][15:0]       entry_asid;
  logic [FILL_ENTRIES-1:0][31:0]       entry_paddr;
  logic [FILL_ENTRIES-1:0]             entry_global;
  logic [FILL_ENTRIES-1:0][1:0]        entry_code;
  logic [FILL_ENTRIES-1:0][1:0][255:0] entry_data;
  logic [FILL_ENTRIES-1:0][1:0][7:0]   entry_parity;
  logic [FILL_ENTRIES-1:0]             entry_retire;

  // FILL SEQUENCE SIGNALS
  logic             fill_busy;
  logic             fill_reverse_read;
  logic             fill_first_write;
  logic             fill_second_write;
  logic [4:0]       fill_line_set;
  logic [31:0]      fill_line_select;
  logic [1:0]       fill_line_way;
  logic [3:0]       fill_line_valid;
  logic [2:0]       fill_line_plru;
  logic [3:0][3:0]  fill_line_pointer;
  logic [3:0]       fill_victim_ways;
  logic [4:0]       fill_reverse_set;
  logic [29:0]      fill_physical_tag;
  logic [3:0]       fill_reverse_ways;
  logic             commit;
  logic [1:0]       commit_reverse_way;
  logic [45:0]      fill_tag_entry;
  logic [45:0]      fill_reverse_entry;
  logic [7:0]       fill_data_address;
  logic [7:0][33:0] fill_data_words;

  // PROBE SIGNALS
  logic             probe_fresh;
  logic [29:0]      match_tag;
  logic [4:0]       match_set;
  logic             probe_wait;
  logic             probe_held;
  logic             sweep_mark;
  logic [15:0]      sweep_asid;
  logic             drop_all;
  logic             fill_allowed;
  logic             probe_reverse_read;
  logic [3:0]       probe_reverse_ways;
  logic             sweep_active;
  logic             sweep_read;
  logic [4:0]       sweep_set;
  logic             inject_hold;
  logic             inject_tag_read;
  logic             inject_tag_write;
  logic             inject_data_read;
  logic             inject_data_write;
  logic             inject_reverse_read;
  logic             inject_reverse_write;
  logic [1:0]       inject_reverse_way;
  logic [4:0]       inject_set;
  logic [1:0]       inject_way;
  logic             inject_half;
  logic             invalidate_all;

  // CONFIGURATION REGISTER
  // A configuration write takes effect one cycle after the inputs change, which is still before
  // any lookup or probe that follows the write compares.
  logic tag_check;
  logic data_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_check <= 1'b1;
      data_check <= 1'b1;
    end else begin
      tag_check <= cfg_tag_check;
      data_check <= cfg_data_check;
    end
  end

  // LOOKUP
  tic_bank_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_tag_check   (tag_check),
    .req_valid       (req_valid),
    .req_tag         (req_tag),
    .req_set         (req_set),
    .req_half        (req_half),
    .req_asid        (req_asid),
    .hold            (fill_busy || sweep_active || inject_hold),
    .allocation_hold (sweep_active),
    .sweep_read      (sweep_read),
    .sweep_set       (sweep_set),
    .sweep_asid      (sweep_asid),
    .tag_read        (tag_read),
    .tag_set         (tag_set),
    .set_valid       (lookup_valid),
    .tag_data        (tag_read_data),
    .data_read       (data_read),
    .data_address    (lookup_data_address),
    .data_words      (data_read_data),
    .check_select    (check_select),
    .check_ways      (check_ways),
    .touch           (touch),
    .touch_set       (touch_set),
    .touch_way       (touch_way),
    .compare_tag     (compare_tag),
    .compare_set     (compare_set),
    .compare_asid    (compare_asid),
    .pending         (lookup_pending),
    .marked          (lookup_marked),
    .entry_free      (entry_free),
    .allocate        (allocate),
    .result_tag      (allocate_tag),
    .result_set      (allocate_set),
    .result_asid     (allocate_asid),
    .ret_valid       (ret_valid),
    .ret_status      (ret_status),
    .ret_way         (ret_way),
    .ret_data        (ret_data),
    .ret_parity      (ret_parity)
  );

  // DATA PARITY FAILURE REGISTER
  logic [31:0] error_select;
  logic [3:0]  error_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_ways <= '0;
    end else begin
      error_ways <= {4{perr_valid}} & (4'b0001 << perr_way);
    end
  end

  always_ff @(posedge clk) begin
    error_select <= 32'd1 << perr_set;
  end

  // REVERSE SET OF THE BANK STATE
  // The fill and the probe never use this set in the same cycle, so it is registered a cycle
  // ahead and the macro address multiplexer stays off the readouts and the clears.
  always_ff @(posedge clk) begin
    if (fill_reverse_read || fill_first_write) begin
      reverse_state_set <= fill_reverse_set;
    end else begin
      reverse_state_set <= match_set;
    end
  end

  // BANK STATE
  tic_bank_state u_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .invalidate_all     (invalidate_all),
    .check_select       (check_select),
    .check_ways         (check_ways),
    .error_select       (error_select),
    .error_ways         (error_ways),
    .virtual_select     (fill_line_select),
    .victim_ways        (fill_victim_ways),
    .reverse_ways       (fill_reverse_ways | probe_reverse_ways),
    .commit             (commit),
    .commit_way         (fill_line_way),
    .commit_reverse_set (fill_reverse_set),
    .commit_reverse_way (commit_reverse_way),
    .touch              (touch),
    .touch_set          (touch_set),
    .touch_way          (touch_way),
    .lookup_set         (tag_set),
    .lookup_valid       (lookup_valid),
    .virtual_valid      (fill_line_valid),
    .virtual_plru       (fill_line_plru),
    .virtual_pointer    (fill_line_pointer),
    .reverse_set        (reverse_state_set),
    .reverse_valid      (reverse_valid),
    .reverse_plru       (reverse_plru),
    .reverse_lines      (reverse_lines)
  );

  // FILL BUFFER
  tic_fill_buffer #(
    .ENTRIES (FILL_ENTRIES)
  ) u_fill_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .allocate        (allocate),
    .allocate_tag    (allocate_tag),
    .allocate_set    (allocate_set),
    .allocate_asid   (allocate_asid),
    .entry_free      (entry_free),
    .allocate_entry  (allocate_entry),
    .lookup_tag      (compare_tag),
    .lookup_set      (compare_set),
    .lookup_asid     (compare_asid),
    .lookup_pending  (lookup_pending),
    .lookup_marked   (lookup_marked),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_beat       (fill_beat),
    .fill_paddr      (fill_paddr),
    .fill_global     (fill_global),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .sweep           (sweep_mark),
    .sweep_asid      (sweep_asid),
    .drop            (drop_all),
    .retire          (entry_retire),
    .header          (entry_header),
    .complete        (entry_complete),
    .sweep_mark      (entry_sweep_mark),
    .drop_mark       (entry_drop_mark),
    .sweep_mark_next (entry_sweep_mark_next),
    .drop_mark_next  (entry_drop_mark_next),
    .tag             (entry_tag),
    .set             (entry_set),
    .asid            (entry_asid),
    .paddr           (entry_paddr),
    .global_page     (entry_global),
    .code            (entry_code),
    .data            (entry_data),
    .parity          (entry_parity)
  );

  tic_fill_match #(
    .ENTRIES (FILL_ENTRIES)
  ) u_fill_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .probe_fresh (probe_fresh),
    .probe_tag   (match_tag),
    .probe_set   (match_set),
    .probe_wait  (probe_wait),
    .probe_held  (probe_held),
    .header      (entry_header),
    .paddr       (entry_paddr),
    .set         (entry_set),
    .retire      (entry_retire)
  );

  tic_bank_miss #(
    .ENTRIES (FILL_ENTRIES)
  ) u_miss (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (allocate),
    .push_entry (allocate_entry),
    .entry_tag  (entry_tag),
    .entry_set  (entry_set),
    .entry_asid (entry_asid),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .miss_asid  (miss_asid),
    .miss_entry (miss_entry)
  );

  // FILL SEQUENCE
  tic_fill_write #(
    .ENTRIES (FILL_ENTRIES)
  ) u_fill_write (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start_allowed       (fill_allowed),
    .complete            (entry_complete),
    .sweep_mark          (entry_sweep_mark),
    .drop_mark           (entry_drop_mark),
    .sweep_mark_next     (entry_sweep_mark_next),
    .drop_mark_next      (entry_drop_mark_next),
    .tag                 (entry_tag),
    .set                 (entry_set),
    .asid                (entry_asid),
    .paddr               (entry_paddr),
    .global_page         (entry_global),
    .code                (entry_code),
    .data                (entry_data),
    .parity              (entry_parity),
    .retire              (entry_retire),
    .busy                (fill_busy),
    .reverse_read        (fill_reverse_read),
    .first_write         (fill_first_write),
    .second_write        (fill_second_write),
    .line_set            (fill_line_set),
    .line_select         (fill_line_select),
    .line_way            (fill_line_way),
    .line_valid          (fill_line_valid),
    .line_plru           (fill_line_plru),
    .line_pointer        (fill_line_pointer),
    .victim_ways         (fill_victim_ways),
    .reverse_set         (fill_reverse_set),
    .physical_tag        (fill_physical_tag),
    .reverse_valid       (reverse_valid),
    .reverse_plru        (reverse_plru),
    .reverse_equal       (reverse_equal),
    .reverse_parity_fail (reverse_parity_fail),
    .reverse_ways        (fill_reverse_ways),
    .commit              (commit),
    .commit_reverse_way  (commit_reverse_way),
    .tag_entry           (fill_tag_entry),
    .reverse_entry       (fill_reverse_entry),
    .data_address        (fill_data_address),
    .data_words          (fill_data_words)
  );

  // PROBE SEQUENCE
  tic_bank_probe u_probe (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_tag_check        (tag_check),
    .cfg_data_check       (data_check),
    .probe_valid          (probe_valid),
    .probe_op             (probe_op),
    .probe_tag            (probe_tag),
    .probe_set            (probe_set),
    .probe_half           (probe_half),
    .probe_array          (probe_array),
    .probe_done           (probe_done),
    .probe_status         (probe_status),
    .probe_fresh          (probe_fresh),
    .match_tag            (match_tag),
    .match_set            (match_set),
    .probe_wait           (probe_wait),
    .probe_held           (probe_held),
    .sweep_mark           (sweep_mark),
    .sweep_asid           (sweep_asid),
    .drop_all             (drop_all),
    .fill_busy            (fill_busy),
    .fill_tag_write       (fill_first_write),
    .fill_allowed         (fill_allowed),
    .reverse_read         (probe_reverse_read),
    .reverse_valid        (reverse_valid),
    .reverse_equal        (reverse_equal),
    .reverse_parity_fail  (reverse_parity_fail),
    .reverse_lines        (reverse_lines),
    .reverse_ways         (probe_reverse_ways),
    .sweep_active         (sweep_active),
    .sweep_read           (sweep_read),
    .sweep_set            (sweep_set),
    .inject_hold          (inject_hold),
    .inject_tag_read      (inject_tag_read),
    .inject_tag_write     (inject_tag_write),
    .inject_data_read     (inject_data_read),
    .inject_data_write    (inject_data_write),
    .inject_reverse_read  (inject_reverse_read),
    .inject_reverse_write (inject_reverse_write),
    .inject_reverse_way   (inject_reverse_way),
    .inject_set           (inject_set),
    .inject_way           (inject_way),
    .inject_half          (inject_half),
    .invalidate_all       (invalidate_all)
  );

  // VIRTUAL-TAG MACROS
  // Lookups, the sweep, fill writes and injections never use these macros in the same cycle.
  assign tag_address = tag_read ? tag_set : (fill_first_write ? fill_line_set : inject_set);

  for (genvar w = 0; w < 4; w++) begin : g_tag
    localparam logic [1:0] WAY = 2'(w);

    assign tag_write[w] = (fill_first_write && fill_line_way == WAY) || (inject_tag_write && inject_way == WAY);
    assign tag_enable[w] = tag_read || tag_write[w] || (inject_tag_read && inject_way == WAY);
    assign tag_write_data[w] = inject_tag_write ? tag_read_data[w] ^ (46'd1 << TAG_PARITY) : fill_tag_entry;

    tic_sram_tag u_tag (
      .clk        (clk),
      .enable     (tag_enable[w]),
      .write      (tag_write[w]),
      .address    (tag_address),
      .write_data (tag_write_data[w]),
      .read_data  (tag_read_data[w])
    );
  end

  // DATA MACROS
  assign data_address = data_read ? lookup_data_address
                      : (fill_busy ? fill_data_address : {inject_set, inject_way, inject_half});

  for (genvar d = 0; d < 8; d++) begin : g_data
    if (d == 0) begin : g_inject
      assign data_write[d] = fill_first_write || fill_second_write || inject_data_write;
      assign data_enable[d] = data_read || data_write[d] || inject_data_read;
      assign data_write_data[d] = inject_data_write ? data_read_data[d] ^ (34'd1 << DATA_PARITY)
                                                    : fill_data_words[d];
    end else begin : g_plain
      assign data_write[d] = fill_first_write || fill_second_write;
      assign data_enable[d] = data_read || data_write[d];
      assign data_write_data[d] = fill_data_words[d];
    end

    tic_sram_data u_data (
      .clk        (clk),
      .enable     (data_enable[d]),
      .write      (data_write[d]),
      .address    (data_address),
      .write_data (data_write_data[d]),
      .read_data  (data_read_data[d])
    );
  end

  // REVERSE-TAG MACROS
  assign reverse_address = fill_busy ? fill_reverse_set : match_set;
  assign reverse_key = fill_first_write ? fill_physical_tag : match_tag;

  for (genvar w = 0; w < 4; w++) begin : g_reverse
    localparam logic [1:0] WAY = 2'(w);

    assign reverse_equal[w] = reverse_read_data[w][29:0] == reverse_key;
    assign reverse_parity_fail[w] = ^reverse_read_data[w][REVERSE_PARITY:0];
    assign reverse_write[w] = (fill_second_write && commit_reverse_way == WAY)
                              || (inject_reverse_write && inject_reverse_way == WAY);
    assign reverse_enable[w] = fill_reverse_read || probe_reverse_read || reverse_write[w]
                               || (inject_reverse_read && inject_reverse_way == WAY);
    assign reverse_write_data[w] = fill_second_write ? fill_reverse_entry
                                 : {11'd0, reverse_read_data[w][REVERSE_PARITY:0] ^ (35'd1 << REVERSE_WAY)};

    tic_sram_tag u_reverse (
      .clk        (clk),
      .enable     (reverse_enable[w]),
      .write      (reverse_write[w]),
      .address    (reverse_address),
      .write_data (reverse_write_data[w]),
      .read_data  (reverse_read_data[w])
    );
  end

endmodule
