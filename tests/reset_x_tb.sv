// Four-state run of tic_icache through reset, idle time and a little traffic.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 6;
  localparam int SETTLED = 3;         // reset acts at the second edge, the output registers at the third
  localparam int BANK_SETTLED = 4;    // the gated return data register is cleared one edge later
  localparam int TRAFFIC = 100;
  localparam int CYCLES = 500;
  localparam int BANKS = 8;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fetch_req_valid = 1'b0;
  wire fetch_req_ready;
  logic [38:0] fetch_req_addr = '0;
  logic [15:0] fetch_req_asid = '0;
  wire fetch_rsp_valid;
  wire [2:0] fetch_rsp_status;
  wire [255:0] fetch_rsp_data;
  wire miss_req_valid;
  logic miss_req_ready = 1'b0;
  wire [32:0] miss_req_addr;
  wire [15:0] miss_req_asid;
  wire [4:0] miss_req_id;
  logic fill_valid = 1'b0;
  logic [4:0] fill_id = '0;
  logic fill_beat = 1'b0;
  logic [43:0] fill_paddr = '0;
  logic fill_global = 1'b0;
  logic [1:0] fill_error = '0;
  logic [255:0] fill_data = 'x;
  wire fill_credit;
  logic snoop_valid = 1'b0;
  logic [2:0] snoop_op = '0;
  logic [43:0] snoop_addr = '0;
  wire snoop_credit;
  wire snoop_ack_valid;
  wire [1:0] snoop_ack_status;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  tic_icache u_dut (.*);

  always #0.5 clk = ~clk;

  // BANK PORTS
  // The check writes the hierarchical references, which differ between the RTL and the top's netlist.
  `include "reset_x_banks.svh"

  // CHECK
  int cycle = 0;
  int checked = 0;
  int unknowns = 0;
  string unknown_names[$];              // each signal seen unknown, in order of first sight
  int unknown_cycles[$];
  int first_cycle[$];
  int unknown_bits[$];

  function automatic void known(string name, logic [255:0] value, int width);
    int bits = 0;
    int found = -1;
    if ($isunknown(value)) begin
      for (int index = 0; index < width; index++) begin
        bits += $isunknown(value[index]);
      end
      unknowns++;
      foreach (unknown_names[index]) begin
        if (unknown_names[index] == name) found = index;
      end
      if (found < 0) begin
        unknown_names.push_back(name);
        unknown_cycles.push_back(0);
        first_cycle.push_back(cycle);
        unknown_bits.push_back(bits);
        found = unknown_names.size() - 1;
      end
      unknown_cycles[found]++;
    end
  endfunction

  task automatic check_pins();
    known("fetch_req_ready", fetch_req_ready, 1);
    known("fetch_rsp_valid", fetch_rsp_valid, 1);
    known("fetch_rsp_status", fetch_rsp_status, 3);
    known("miss_req_valid", miss_req_valid, 1);
    known("fill_credit", fill_credit, 1);
    known("snoop_credit", snoop_credit, 1);
    known("snoop_ack_valid", snoop_ack_valid, 1);
    known("snoop_ack_status", snoop_ack_status, 2);
    if (miss_req_valid === 1'b1) begin
      known("miss_req_id", miss_req_id, 5);
      known("miss_req_addr", miss_req_addr, 33);
      known("miss_req_asid", miss_req_asid, 16);
    end
  endtask

  // The top ORs the return buses of all banks, so ret_data must be known while ret_valid is low.
  task automatic check_banks();
    string bank;
    for (int index = 0; index < BANKS; index++) begin
      bank = $sformatf("bank %0d ", index);
      known({bank, "ret_valid"}, bank_ret_valid[index], 1);
      known({bank, "ret_status"}, bank_ret_status[index], 3);
      known({bank, "ret_way"}, bank_ret_way[index], 2);
      known({bank, "ret_parity"}, bank_ret_parity[index], 8);
      if (bank_ret_valid[index] !== 1'b1) begin
        known({bank, "ret_data"}, bank_ret_data[index], 256);
      end
      known({bank, "miss_valid"}, bank_miss_valid[index], 1);
      if (bank_miss_valid[index] === 1'b1) begin
        known({bank, "miss_entry"}, bank_miss_entry[index], 2);
      end
      known({bank, "probe_done"}, bank_probe_done[index], 1);
      known({bank, "probe_status"}, bank_probe_status[index], 2);

      // Inputs from the top
      known({bank, "rst_n"}, bank_rst_n[index], 1);
      known({bank, "req_valid"}, bank_req_valid[index], 1);
      known({bank, "fill_valid"}, bank_fill_valid[index], 1);
      if (bank_fill_valid[index] === 1'b1) begin
        known({bank, "fill_entry"}, bank_fill_entry[index], 2);
        known({bank, "fill_beat"}, bank_fill_beat[index], 1);
      end
      known({bank, "probe_valid"}, bank_probe_valid[index], 1);
      if (bank_probe_valid[index] === 1'b1) begin
        known({bank, "probe_op"}, bank_probe_op[index], 3);
      end
      known({bank, "perr_valid"}, bank_perr_valid[index], 1);
      if (bank_perr_valid[index] === 1'b1) begin
        known({bank, "perr_set"}, bank_perr_set[index], 5);
        known({bank, "perr_way"}, bank_perr_way[index], 2);
      end
      known({bank, "miss_ready"}, bank_miss_ready[index], 1);
      known({bank, "cfg_tag_check"}, bank_cfg_tag_check[index], 1);
      known({bank, "cfg_data_check"}, bank_cfg_data_check[index], 1);
    end
  endtask

  // L2 AND FETCH UNIT STATE
  logic [38:0] beats[$];                // {id, line, beat}
  logic [38:0] next;
  logic [38:0] fetches[$];
  int fill_credits = 0;
  int snoop_credits = 0;
  int accepted = 0;
  int responses = 0;
  int hits = 0;
  int misses = 0;
  int beats_sent = 0;
  int snoops_sent = 0;
  int acknowledges = 0;

  // The physical page is the virtual page moved up, so synonyms do not arise.
  function automatic logic [31:0] page_of(logic [32:0] line);
    return {5'd0, line[32:6]} + 32'h100;
  endfunction

  function automatic logic [38:0] address(int bank, int set, int tag);
    return {25'(tag), 5'(set), 3'(bank), 6'd0};
  endfunction

  task automatic snoop(logic [2:0] op, logic [43:0] word);
    if (snoop_credits > 0) begin
      snoop_valid = 1'b1;
      snoop_op = op;
      snoop_addr = word;
      snoop_credits--;
      snoops_sent++;
    end else begin
      $display("RESET_X no snoop credit for operation %0d in cycle %0d", op, cycle);
    end
  endtask

  // STIMULUS
  // Outputs are read and inputs changed at the falling edge, so every
  // transfer is decided half a cycle before the edge that takes it.
  always @(negedge clk) begin
    cycle++;

    if (cycle >= SETTLED) begin
      checked++;
      check_pins();
    end
    if (cycle >= BANK_SETTLED) begin
      check_banks();
    end

    // Outputs of the last edge
    if (fill_credit === 1'b1) fill_credits++;
    if (snoop_credit === 1'b1) snoop_credits++;
    if (snoop_ack_valid === 1'b1) acknowledges++;
    if (fetch_rsp_valid === 1'b1) begin
      responses++;
      hits += fetch_rsp_status === 3'd0;
      misses += fetch_rsp_status === 3'd1;
    end

    if (cycle == RESET_CYCLES) rst_n = 1'b1;

    fill_valid = 1'b0;
    fill_data = 'x;
    snoop_valid = 1'b0;

    // L2 takes misses in two cycles of three and sends a beat when it holds a credit
    miss_req_ready = cycle > RESET_CYCLES && cycle % 3 != 0;
    if (miss_req_valid === 1'b1 && miss_req_ready) begin
      beats.push_back({miss_req_id, miss_req_addr, 1'b1});
      beats.push_back({miss_req_id, miss_req_addr, 1'b0});
    end
    if (beats.size() > 0 && fill_credits > 0 && cycle % 2 == 0) begin
      next = beats.pop_front();
      fill_valid = 1'b1;
      fill_id = next[38:34];
      fill_beat = next[0];
      fill_paddr = {page_of(next[33:1]), next[6:1], 6'd0};
      fill_global = 1'b0;
      fill_error = 2'd0;
      for (int word = 0; word < 8; word++) begin
        fill_data[32 * word +: 32] = $urandom;
      end
      fill_credits--;
      beats_sent++;
    end

    // Fetches: four lines in four banks, the same lines again after their fills, then all eight banks
    case (cycle)
      TRAFFIC: begin
        for (int bank = 0; bank < 4; bank++) fetches.push_back(address(bank, 3, 'h155));
      end
      TRAFFIC + 80: begin
        for (int bank = 0; bank < 4; bank++) fetches.push_back(address(bank, 3, 'h155));
        for (int bank = 0; bank < 8; bank++) fetches.push_back(address(bank, bank, 'h2aa));
      end
      TRAFFIC + 180: begin
        for (int bank = 0; bank < 8; bank++) fetches.push_back(address(bank, bank, 'h2aa));
      end
      default: ;
    endcase
    fetch_req_valid = fetches.size() > 0;
    fetch_req_addr = fetches.size() > 0 ? fetches[0] : '0;
    fetch_req_asid = 16'h0011;
    if (fetch_req_valid && fetch_req_ready === 1'b1) begin
      accepted++;
      void'(fetches.pop_front());
    end

    // Snoops: invalidate a cached line, a configuration write, a sweep and invalidate-all
    case (cycle)
      TRAFFIC + 230: snoop(3'd0, {page_of(address(1, 3, 'h155) >> 6), 6'(3 * 8 + 1), 6'd0});
      TRAFFIC + 240: snoop(3'd3, 44'd3);
      TRAFFIC + 250: snoop(3'd1, 44'h0011);
      TRAFFIC + 290: snoop(3'd2, 44'd0);
      default: ;
    endcase

    if (cycle == CYCLES) begin
      $display("RESET_X traffic: %0d fetches accepted, %0d responses (%0d hits, %0d misses), %0d fill beats, %0d snoops, %0d acknowledges",
               accepted, responses, hits, misses, beats_sent, snoops_sent, acknowledges);
      if (accepted == 0 || responses != accepted || beats_sent == 0 || beats.size() != 0 ||
          acknowledges != snoops_sent || snoops_sent != 4) begin
        $display("RESET_X ERROR the traffic did not complete");
      end
      foreach (unknown_names[index]) begin
        $display("RESET_X unknown %s: from cycle %0d, %0d bits, in %0d cycles",
                 unknown_names[index], first_cycle[index], unknown_bits[index], unknown_cycles[index]);
      end
      $display("RESET_X checked %0d cycles, %0d signals unknown", checked, unknown_names.size());
      $display("RESET_X %s", unknowns == 0 ? "PASS" : "FAIL");
      $finish;
    end
  end

endmodule
