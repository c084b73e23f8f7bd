// Instruction cache top level around eight bank partitions.
module tic_icache
  import tic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FETCH REQUEST
  input  logic fetch_req_valid,
  output logic fetch_req_ready,
  // Address bits 4:0 pick a byte inside the returned block and are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0] fetch_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] fetch_req_asid,

  // FETCH RESPONSE
  output logic fetch_rsp_valid,
  output logic [2:0] fetch_rsp_status,
  output logic [255:0] fetch_rsp_data,

  // MISS REQUEST
  output logic miss_req_valid,
  input  logic miss_req_ready,
  output logic [32:0] miss_req_addr,
  output logic [15:0] miss_req_asid,
  output logic [4:0] miss_req_id,

  // FILL
  input  logic fill_valid,
  input  logic [4:0] fill_id,
  input  logic fill_beat,
  // Bits 11:0 of the fill address come from the miss, not from these pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] fill_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic fill_global,
  input  logic [1:0] fill_error,
  input  logic [255:0] fill_data,
  output logic fill_credit,

  // SNOOP
  input  logic snoop_valid,
  input  logic [2:0] snoop_op,
  input  logic [43:0] snoop_addr,
  output logic snoop_credit,

  // SNOOP ACKNOWLEDGE
  output logic snoop_ack_valid,
  output logic [1:0] snoop_ack_status,

  // SCAN
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESET
  logic sync_rst_n;
  logic [3:0] column_rst_n;
  logic top_rst_n;

  tic_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(sync_rst_n)
  );

  tic_reset_distribution u_reset_distribution (
    .clk(clk),
    .sync_rst_n(sync_rst_n),
    .column_rst_n(column_rst_n),
    .top_rst_n(top_rst_n)
  );

  // CONFIGURATION
  logic config_write;
  logic [1:0] config_word;
  logic tag_check;
  logic data_check;

  tic_config u_config (
    .clk(clk),
    .rst_n(top_rst_n),
    .write(config_write),
    .word(config_word),
    .tag_check(tag_check),
    .data_check(data_check)
  );

  // FETCH REQUEST STEERING
  logic [3:0][1:0] request_valid;
  logic [24:0] request_tag;
  logic [4:0] request_set;
  logic request_half;
  logic [15:0] request_asid;
  logic [2:0] request_bank;

  tic_request_steer u_request_steer (
    .clk(clk),
    .rst_n(top_rst_n),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_block(fetch_req_addr[38:5]),
    .fetch_req_asid(fetch_req_asid),
    .column_valid(request_valid),
    .tag(request_tag),
    .set(request_set),
    .half(request_half),
    .asid(request_asid),
    .bank(request_bank)
  );

  // FILL STEERING
  logic fill_taken;
  logic [3:0][1:0] beat_valid;
  logic [1:0] beat_entry;
  logic beat_half;
  logic [31:0] beat_page;
  logic beat_global;
  logic [1:0] beat_error;
  logic [255:0] beat_data;

  tic_fill_port u_fill_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_page(fill_paddr[43:12]),
    .fill_global(fill_global),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .taken(fill_taken),
    .column_valid(beat_valid),
    .entry(beat_entry),
    .beat(beat_half),
    .page(beat_page),
    .global_page(beat_global),
    .error(beat_error),
    .data(beat_data)
  );

  tic_credit #(
    .CREDITS(FILL_CREDITS)
  ) u_fill_credit (
    .clk(clk),
    .rst_n(top_rst_n),
    .freed(fill_taken),
    .credit(fill_credit)
  );

  // COLUMN REGISTERS
  logic [3:0][1:0] column_req_valid;
  logic [3:0][24:0] column_req_tag;
  logic [3:0][4:0] column_req_set;
  logic [3:0] column_req_half;
  logic [3:0][15:0] column_req_asid;
  logic [3:0][1:0] column_fill_valid;
  logic [3:0][1:0] column_fill_entry;
  logic [3:0] column_fill_beat;
  logic [3:0][31:0] column_fill_paddr;
  logic [3:0] column_fill_global;
  logic [3:0][1:0] column_fill_error;
  logic [3:0][255:0] column_fill_data;

  for (genvar column = 0; column < 4; column++) begin : g_column
    tic_request_column u_request (
      .clk(clk),
      .rst_n(top_rst_n),
      .valid(request_valid[column]),
      .tag(request_tag),
      .set(request_set),
      .half(request_half),
      .asid(request_asid),
      .req_valid(column_req_valid[column]),
      .req_tag(column_req_tag[column]),
      .req_set(column_req_set[column]),
      .req_half(column_req_half[column]),
      .req_asid(column_req_asid[column])
    );

    tic_fill_column u_fill (
      .clk(clk),
      .rst_n(top_rst_n),
      .valid(beat_valid[column]),
      .entry(beat_entry),
      .beat(beat_half),
      .page(beat_page),
      .global_page(beat_global),
      .error(beat_error),
      .data(beat_data),
      .fill_valid(column_fill_valid[column]),
      .fill_entry(column_fill_entry[column]),
      .fill_beat(column_fill_beat[column]),
      .fill_paddr(column_fill_paddr[column]),
      .fill_global(column_fill_global[column]),
      .fill_error(column_fill_error[column]),
      .fill_data(column_fill_data[column])
    );
  end

  // SNOOP ISSUE
  logic [BANKS-1:0] bank_idle;
  logic barrier_active;
  logic table_room;
  logic issue;
  logic [BANKS-1:0] issue_banks;
  logic issue_barrier;
  logic issue_broadcast;
  logic [2:0] issue_bank;
  logic issue_answered;
  logic [1:0] issue_answer;
  logic [BANKS-1:0] probe_valid;
  logic [2:0] probe_op;
  logic [29:0] probe_tag;
  logic [4:0] probe_set;
  logic probe_half;
  logic [1:0] probe_array;

  tic_snoop_queue u_snoop_queue (
    .clk(clk),
    .rst_n(top_rst_n),
    .snoop_valid(snoop_valid),
    .snoop_op(snoop_op),
    .snoop_addr(snoop_addr),
    .bank_idle(bank_idle),
    .barrier_active(barrier_active),
    .table_room(table_room),
    .issue(issue),
    .issue_banks(issue_banks),
    .issue_barrier(issue_barrier),
    .issue_broadcast(issue_broadcast),
    .issue_bank(issue_bank),
    .issue_answered(issue_answered),
    .issue_answer(issue_answer),
    .config_write(config_write),
    .config_word(config_word),
    .probe_valid(probe_valid),
    .probe_op(probe_op),
    .probe_tag(probe_tag),
    .probe_set(probe_set),
    .probe_half(probe_half),
    .probe_array(probe_array)
  );

  tic_credit #(
    .CREDITS(SNOOP_CREDITS)
  ) u_snoop_credit (
    .clk(clk),
    .rst_n(top_rst_n),
    .freed(issue),
    .credit(snoop_credit)
  );

  // SNOOP COMPLETION
  logic [BANKS-1:0] probe_done;
  logic [BANKS-1:0][1:0] probe_status;

  tic_snoop_table u_snoop_table (
    .clk(clk),
    .rst_n(top_rst_n),
    .probe_done(probe_done),
    .probe_status(probe_status),
    .issue(issue),
    .issue_banks(issue_banks),
    .issue_barrier(issue_barrier),
    .issue_broadcast(issue_broadcast),
    .issue_bank(issue_bank),
    .issue_answered(issue_answered),
    .issue_answer(issue_answer),
    .bank_idle(bank_idle),
    .barrier_active(barrier_active),
    .table_room(table_room),
    .snoop_ack_valid(snoop_ack_valid),
    .snoop_ack_status(snoop_ack_status)
  );

  // MISS ARBITER
  logic [BANKS-1:0] miss_valid;
  logic [BANKS-1:0] miss_ready;
  logic [BANKS-1:0][29:0] miss_addr;
  logic [BANKS-1:0][15:0] miss_asid;
  logic [BANKS-1:0][1:0] miss_entry;

  tic_miss_arbiter u_miss_arbiter (
    .clk(clk),
    .rst_n(top_rst_n),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_asid(miss_asid),
    .miss_entry(miss_entry),
    .miss_req_valid(miss_req_valid),
    .miss_req_ready(miss_req_ready),
    .miss_req_addr(miss_req_addr),
    .miss_req_asid(miss_req_asid),
    .miss_req_id(miss_req_id)
  );

  // FETCH RETURN
  logic [BANKS-1:0] ret_valid;
  logic [BANKS-1:0][2:0] ret_status;
  logic [BANKS-1:0][1:0] ret_way;
  logic [BANKS-1:0][255:0] ret_data;
  logic [BANKS-1:0][7:0] ret_parity;
  logic return_valid;
  logic [2:0] return_status;
  logic [1:0] return_way;
  logic [255:0] return_data;
  logic [7:0] return_parity;

  tic_return_reduce u_return_reduce (
    .clk(clk),
    .rst_n(top_rst_n),
    .ret_valid(ret_valid),
    .ret_status(ret_status),
    .ret_way(ret_way),
    .ret_data(ret_data),
    .ret_parity(ret_parity),
    .valid(return_valid),
    .status(return_status),
    .way(return_way),
    .data(return_data),
    .parity(return_parity)
  );

  logic [BANKS-1:0] perr_valid;
  logic [4:0] perr_set;
  logic [1:0] perr_way;

  tic_response u_response (
    .clk(clk),
    .rst_n(top_rst_n),
    .data_check(data_check),
    .request_bank(request_bank),
    .request_set(request_set),
    .return_valid(return_valid),
    .return_status(return_status),
    .return_way(return_way),
    .return_data(return_data),
    .return_parity(return_parity),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_status(fetch_rsp_status),
    .fetch_rsp_data(fetch_rsp_data),
    .perr_valid(perr_valid),
    .perr_set(perr_set),
    .perr_way(perr_way)
  );

  // BANKS
  // Column c holds bank c in the near row and bank c + 4 in the far row.
  // Each chain runs east along the near row and back west along the far row
  // (banks 0, 1, 2, 3, 7, 6, 5, 4), with a lock-up latch after each bank.
  logic [BANKS:0][SCAN_CHAINS-1:0] chain;

  assign chain[0] = scan_in;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int COLUMN = bank % 4;
    localparam int ROW = bank / 4;
    localparam int POSITION = (ROW == 0) ? bank : 11 - bank;

    logic [SCAN_CHAINS-1:0] bank_scan_out;

    tic_bank u_bank (
      .clk(clk),
      .rst_n(column_rst_n[COLUMN]),
      .scan_en(scan_en),
      .scan_in(chain[POSITION]),
      .scan_out(bank_scan_out),
      .cfg_tag_check(tag_check),
      .cfg_data_check(data_check),
      .req_valid(column_req_valid[COLUMN][ROW]),
      .req_tag(column_req_tag[COLUMN]),
      .req_set(column_req_set[COLUMN]),
      .req_half(column_req_half[COLUMN]),
      .req_asid(column_req_asid[COLUMN]),
      .ret_valid(ret_valid[bank]),
      .ret_status(ret_status[bank]),
      .ret_way(ret_way[bank]),
      .ret_data(ret_data[bank]),
      .ret_parity(ret_parity[bank]),
      .perr_valid(perr_valid[bank]),
      .perr_set(perr_set),
      .perr_way(perr_way),
      .miss_valid(miss_valid[bank]),
      .miss_ready(miss_ready[bank]),
      .miss_addr(miss_addr[bank]),
      .miss_asid(miss_asid[bank]),
      .miss_entry(miss_entry[bank]),
      .fill_valid(column_fill_valid[COLUMN][ROW]),
      .fill_entry(column_fill_entry[COLUMN]),
      .fill_beat(column_fill_beat[COLUMN]),
      .fill_paddr(column_fill_paddr[COLUMN]),
      .fill_global(column_fill_global[COLUMN]),
      .fill_error(column_fill_error[COLUMN]),
      .fill_data(column_fill_data[COLUMN]),
      .probe_valid(probe_valid[bank]),
      .probe_op(probe_op),
      .probe_tag(probe_tag),
      .probe_set(probe_set),
      .probe_half(probe_half),
      .probe_array(probe_array),
      .probe_done(probe_done[bank]),
      .probe_status(probe_status[bank])
    );

    for (genvar index = 0; index < SCAN_CHAINS; index++) begin : g_chain
      tic_scan_lockup u_lockup (
        .clk(clk),
        .d(bank_scan_out[index]),
        .q(chain[POSITION+1][index])
      );
    end
  end

  assign scan_out = chain[BANKS];

endmodule
