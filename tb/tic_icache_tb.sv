`timescale 1ns/1ps

module tic_icache_tb;

  import tic_icache_tb_pkg::*;

  localparam int FILL_SETTLE = 64;             // edges an entry may still be held after its last beat
  localparam int REQUEST_LIMIT = 400;          // edges from a miss answer to its miss request
  localparam int SNOOP_LIMIT = 800;            // edges from a packet to its acknowledge
  localparam int CREDIT_LIMIT = 32;            // edges from the release to the reset credits
  localparam int FETCH_PATIENCE = 4000;        // edges a fetch unit request may keep replaying
  localparam int WAIT_LIMIT = 200;             // edges a directed step waits for one answer
  localparam longint WATCHDOG_EDGES = 120000;
  localparam int ERROR_LIMIT = 10;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [38:0]  fetch_req_addr;
  logic [15:0]  fetch_req_asid;
  logic         fetch_rsp_valid;
  logic [2:0]   fetch_rsp_status;
  logic [255:0] fetch_rsp_data;
  logic         miss_req_valid;
  logic         miss_req_ready;
  logic [32:0]  miss_req_addr;
  logic [15:0]  miss_req_asid;
  logic [4:0]   miss_req_id;
  logic         fill_valid;
  logic [4:0]   fill_id;
  logic         fill_beat;
  logic [43:0]  fill_paddr;
  logic         fill_global;
  logic [1:0]   fill_error;
  logic [255:0] fill_data;
  logic         fill_credit;
  logic         snoop_valid;
  logic [2:0]   snoop_op;
  logic [43:0]  snoop_addr;
  logic         snoop_credit;
  logic         snoop_ack_valid;
  logic [1:0]   snoop_ack_status;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tic_icache dut (
    .clk,
    .rst_n,
    .fetch_req_valid,
    .fetch_req_ready,
    .fetch_req_addr,
    .fetch_req_asid,
    .fetch_rsp_valid,
    .fetch_rsp_status,
    .fetch_rsp_data,
    .miss_req_valid,
    .miss_req_ready,
    .miss_req_addr,
    .miss_req_asid,
    .miss_req_id,
    .fill_valid,
    .fill_id,
    .fill_beat,
    .fill_paddr,
    .fill_global,
    .fill_error,
    .fill_data,
    .fill_credit,
    .snoop_valid,
    .snoop_op,
    .snoop_addr,
    .snoop_credit,
    .snoop_ack_valid,
    .snoop_ack_status,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // CLOCK AND WATCHDOG
  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    real watchdog_period;
    if (!$value$plusargs("period_ns=%f", watchdog_period)) watchdog_period = 0.937;
    #(watchdog_period * WATCHDOG_EDGES);
    $display("BENCH FAIL watchdog: %0d edges without the end of the run", WATCHDOG_EDGES);
    $finish;
  end

  // RUN STATE
  string   test_name;
  string   step;
  int      seed;
  bit      trace_on;
  longint  now = 0;                            // rising edges so far
  int      errors;

  // RESET STATE
  logic    rst_next;
  int      reset_edges;                        // edges in a row that sampled rst_n low
  int      reset_grace;                        // edges of a reset pulse whose outputs are not judged
  int      release_edges;                      // edges that sampled rst_n high since the release
  bit      ready_seen;
  longint  ready_edge;                         // first edge after the release with fetch_req_ready high
  longint  first_fill_credit_edge;
  longint  first_snoop_credit_edge;
  int      snoop_credits_since_release;
  bit      credit_deadline_reported;

  // FIGURES
  int      fetch_latency_max;
  int      snoop_latency_max;
  int      sweep_latency_max;
  bit      snoop_latency_seen;
  bit      sweep_latency_seen;
  real     miss_request_cycles;
  bit      miss_rate_seen;
  int      status_count[8];
  int      ack_count[8][4];                    // by operation and status
  int      late_fill_count;                    // hits and dones legal only through a later fill

  // FETCHES
  typedef struct {
    logic [15:0]  asid;
    logic [38:0]  addr;
    int           stream;                      // 0 directed, 1 fetch unit
    longint       first;                       // first issue of a fetch unit request
    longint       accept;
    bit           done;
    bit           lost;                        // discarded by a reset
    logic [2:0]   status;
    logic [255:0] data;
    int           requests;                    // miss requests seen before the response
  } fetch_t;

  fetch_t  fetches[int];
  int      fetch_handle;
  int      fetch_queue[$];
  int      inflight[$];

  // MISS REQUESTS SEEN BY THE SCOREBOARD
  int      outstanding_key[fetch_key_t];       // fill not fully sent
  longint  expected_request[fetch_key_t];      // miss answered, request not seen yet
  longint  recent_fill[fetch_key_t];           // second beat, or the last edge a packet held its bank
  longint  optional_request[fetch_key_t];      // miss answered while a fill was being written
  int      request_count[fetch_key_t];
  int      request_id[fetch_key_t];
  bit      miss_last_valid;
  bit      miss_last_taken;
  logic [53:0] miss_last_payload;
  longint  miss_shown_edge;                    // first edge of the request now on the port
  longint  miss_taken_edge;
  longint  miss_bank_taken_edge[8];
  longint  miss_ready_low_edge;                // last edge that sampled miss_req_ready low

  // L2 STATE
  typedef struct {
    logic [32:0] line;                         // virtual address 38:6
    logic [15:0] asid;
    bit          translated;
    line_t       pline;
    int unsigned version;
    logic [1:0]  error;
    bit          global;
    logic [11:0] low;                          // fill_paddr 11:0, unused by the cache
    bit          first;                        // beat sent first
    longint      first_edge;                   // edge that took the first beat
    longint      due_first;
    longint      due_second;
    logic [1:0]  queued;
    logic [1:0]  sent;
  } miss_t;

  typedef struct {
    bit           bogus;
    int           id;
    bit           beat;
    logic [43:0]  paddr;
    bit           global;
    logic [1:0]   error;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    longint due;
    bit     strict;
  } credit_return_t;

  typedef struct {
    int          seq;
    logic [2:0]  op;
    logic [43:0] addr;
    logic [1:0]  config_word;                  // configuration in packet order
    longint      accept;
    bit          alone;                        // no earlier packet outstanding
    bit          quiet;                        // alone, and no fill in flight
    logic [3:0]  allowed;                      // legal acknowledge statuses
    longint      prior_fill;                   // last first beat and invalidate of the line before it
    longint      prior_invalidate;
    longint      late_fill;                    // second beat of a fill begun after it, or -1
  } packet_t;

  miss_t          misses[int];
  beat_t          fill_queue[$];
  int             fill_credits;
  int             fill_initial;                // reset credits still owed
  credit_return_t fill_returns[$];
  longint         last_beat_edge;
  packet_t        snoop_queue[$];
  packet_t        acks[$];
  int             snoop_seq;
  int             acked_seq;
  int             snoop_credits;
  int             snoop_owed;
  logic [1:0]     config_queued;
  logic [1:0]     ack_status[int];
  int             ack_latency[int];
  longint         ack_edge[int];
  longint         packet_accept[int];

  bit             l2_auto;
  int             fill_delay_min;
  int             fill_delay_max;
  int             beat_gap_max;
  bit             beat_order_random;
  bit             fill_low_random;
  int             miss_ready_percent;
  bit             traffic_on;
  int             traffic_permille;
  bit             beat_reads_memory;           // each beat reads the line as it leaves

  // MEMORY AND PAGE TABLE
  typedef struct {
    page_key_t key;
    mapping_t  map;
    int        kill_seq;
    longint    kill_edge;
  } stale_map_t;

  typedef struct {
    line_t       line;
    int unsigned version;
    bit          poison;
    int          kill_seq;
    longint      kill_edge;
  } stale_line_t;

  // state 0 pending, 1 done, 2 failed
  typedef struct {
    int         seq;
    logic [1:0] array;
    line_t      line;
    bit         half;
    int         state;
    longint     stop;
  } injection_t;

  mapping_t    page_table[page_key_t];
  bit          global_page[vpage_t];
  int unsigned line_version[line_t];
  bit          line_poison[line_t];
  longint      last_fill[line_t];
  longint      last_invalidate[line_t];
  int          invalidate_seq[line_t];
  line_t       touched[$];
  bit          touched_set[line_t];
  stale_map_t  stale_maps[$];
  stale_line_t stale_lines[$];
  injection_t  injections[$];
  int          vpage_count;
  int          ppage_count;

  // FETCH UNIT STATE
  typedef struct {
    logic [15:0] asid;
    logic [38:0] addr;
    longint      due;
    longint      first;
  } replay_t;

  bit          unit_on;
  int          unit_rate;
  bit          unit_replay;
  bit          unit_program;
  logic [15:0] program_asid[$];
  logic [38:0] program_addr[$];
  int          program_index;
  logic [15:0] unit_asid;
  logic [15:0] unit_context;                   // ASID of the running process
  logic [38:0] unit_addr;
  bit          unit_started;
  replay_t     replays[$];
  int          unit_hits_in_row;

  // RANDOM UNIVERSE
  logic [15:0] universe_asid[$];
  vpage_t      universe_page[$];
  logic [5:0]  universe_line[$];
  logic [31:0] universe_ppage[$];

  // SET AND WAY GRID
  logic [38:0] grid_addr[8][32][4];
  line_t       grid_line[8][32][4];
  int          grid_pages;

  // WORKLOAD WINDOW
  bit          window_on;
  longint      window_first;
  longint      window_last;
  longint      window_hits;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d, %s, %s: %s", now, test_name, step, message);
  endfunction

  // The old name is read first, because Verilator drops an assignment that
  // only class methods read before the next one.
  function automatic void begin_step(string name);
    if (step != name) step = name;
  endfunction

  // TRACE FORMAT
  // With +trace, every transfer at the ports prints one line:
  //   TRACE <edge> <kind> <fields>
  // <edge> counts rising clock edges from time zero. A request carries the
  // edge that takes it, an output the edge after which it is first seen, and
  // RESET the first edge that samples the new level of rst_n. Lines come in
  // edge order, and at one edge the inputs taken are listed before the
  // outputs. Fields are hexadecimal:
  //   FREQ  addr asid
  //   FRSP  status data
  //   MISS  addr asid id                        (taken with miss_req_ready)
  //   FILL  id beat paddr global error data
  //   SNOOP op addr
  //   ACK   status
  //   CREDIT channel                            (F fill, S snoop)
  //   RESET level
  // Outputs in the first edge of a reset pulse, and in the first four after
  // power-up, are neither judged nor traced.
  function automatic void trace(longint edge_number, string kind, string fields);
    if (trace_on) $display("TRACE %0d %s %s", edge_number, kind, fields);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ADDRESSES AND PAGE TABLE
  function automatic logic [38:0] va(vpage_t vpage, logic [5:0] line, bit half = 1'b0);
    return {vpage, line, half, 5'd0};
  endfunction

  function automatic page_key_t page_key(logic [15:0] asid, vpage_t vpage);
    if (global_page.exists(vpage)) return {1'b1, 16'h0, vpage};
    return {1'b0, asid, vpage};
  endfunction

  function automatic mapping_t mapping_of(page_key_t key);
    mapping_t denied;
    if (page_table.exists(key)) return page_table[key];
    denied.ppage = 32'h0;
    denied.global = 1'b0;
    denied.fault = FILL_DENIED;
    return denied;
  endfunction

  function automatic line_t line_of(mapping_t map, logic [38:0] addr);
    if (map.fault != 2'd0) return {32'h0, addr[11:6]};
    return {map.ppage, addr[11:6]};
  endfunction

  function automatic line_t current_line(logic [15:0] asid, logic [38:0] addr);
    return line_of(mapping_of(page_key(asid, addr[38:12])), addr);
  endfunction

  function automatic int unsigned version_of(line_t line);
    if (line_version.exists(line)) return line_version[line];
    return 0;
  endfunction

  function automatic bit poison_of(line_t line);
    if (line_poison.exists(line)) return line_poison[line];
    return 1'b0;
  endfunction

  function automatic void set_mapping(logic [15:0] asid, vpage_t vpage, logic [31:0] ppage,
                                      bit global = 1'b0, logic [1:0] fault = 2'd0);
    mapping_t map;
    if (global) global_page[vpage] = 1'b1;
    map.ppage = ppage;
    map.global = global;
    map.fault = fault;
    page_table[page_key(asid, vpage)] = map;
  endfunction

  // Fresh pages keep directed steps apart. Bits 13:12 pick the virtual and
  // the physical set group.
  function automatic vpage_t fresh_vpage(logic [1:0] vset);
    vpage_count++;
    return {25'(25'h0040000 + 25'(vpage_count) * 25'd5), vset};
  endfunction

  function automatic logic [31:0] fresh_ppage(logic [1:0] pset);
    ppage_count++;
    return {30'(30'h0004000 + 30'(ppage_count)), pset};
  endfunction

  function automatic vpage_t map_fresh(logic [15:0] asid, logic [1:0] vset, logic [1:0] pset,
                                       bit global = 1'b0, logic [1:0] fault = 2'd0);
    vpage_t vpage;
    vpage = fresh_vpage(vset);
    set_mapping(asid, vpage, fault != 2'd0 ? 32'h0 : fresh_ppage(pset), global, fault);
    return vpage;
  endfunction

  function automatic bit possibly_cached(line_t line);
    if (!last_fill.exists(line)) return 1'b0;
    if (!last_invalidate.exists(line)) return 1'b1;
    return last_fill[line] > last_invalidate[line];
  endfunction

  function automatic bit alive(longint kill_edge, longint accept);
    return kill_edge < 0 || accept < kill_edge;
  endfunction

  // SNOOP PACKETS
  function automatic int send_snoop(logic [2:0] op, logic [43:0] addr);
    packet_t packet;
    injection_t injection;
    packet.seq = snoop_seq;
    packet.op = op;
    packet.addr = addr;
    packet.accept = -1;
    if (op == OP_CONFIGURE) config_queued = addr[1:0];
    packet.config_word = config_queued;
    if (op == OP_INJECT) begin
      injection.seq = snoop_seq;
      injection.array = addr[1:0];
      injection.line = addr[43:6];
      injection.half = addr[5];
      injection.state = 0;
      injection.stop = -1;
      injections.push_back(injection);
    end
    snoop_queue.push_back(packet);
    snoop_seq++;
    return packet.seq;
  endfunction

  // The invalidate that makes a line dead, or -1 when it cannot be cached
  function automatic int kill_for_line(line_t line);
    if (possibly_cached(line)) return send_snoop(OP_INVALIDATE, {line, 6'd0});
    if (last_fill.exists(line) && invalidate_seq.exists(line) && invalidate_seq[line] > acked_seq)
      return invalidate_seq[line];
    return -1;
  endfunction

  // New translation for a page. The old one stays acceptable until the
  // invalidates of its lines, or the packet that the caller sends next, are
  // acknowledged.
  function automatic void remap(page_key_t key, mapping_t next, bit by_next_packet);
    mapping_t old;
    logic [31:0] old_page;
    stale_map_t stale;
    int kill;
    int seq;
    old = mapping_of(key);
    old_page = old.fault != 2'd0 ? 32'h0 : old.ppage;
    page_table[key] = next;
    kill = -1;
    if (by_next_packet) begin
      kill = snoop_seq;
    end else begin
      for (int i = 0; i < 64; i++) begin
        seq = kill_for_line({old_page, 6'(i)});
        if (seq > kill) kill = seq;
      end
    end
    if (kill >= 0) begin
      stale.key = key;
      stale.map = old;
      stale.kill_seq = kill;
      stale.kill_edge = -1;
      stale_maps.push_back(stale);
    end
  endfunction

  // New memory contents for a line, then its invalidate
  function automatic void update_line(line_t line, bit poison);
    stale_line_t stale;
    stale.line = line;
    stale.version = version_of(line);
    stale.poison = poison_of(line);
    stale.kill_edge = -1;
    line_version[line] = version_of(line) + 1;
    line_poison[line] = poison;
    stale.kill_seq = send_snoop(OP_INVALIDATE, {line, 6'd0});
    stale_lines.push_back(stale);
  endfunction

  function automatic bit reverse_suspect(line_t line, int seq);
    foreach (injections[i]) begin
      if (injections[i].array == ARRAY_REVERSE && injections[i].state != 2 && injections[i].stop < 0 &&
          injections[i].seq < seq && injections[i].line[7:0] == line[7:0]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit inject_effective(packet_t packet);
    if (packet.addr[1:0] == ARRAY_RESERVED) return 1'b0;
    if (packet.addr[1:0] == ARRAY_TAG && !packet.config_word[0]) return 1'b0;
    if (packet.addr[1:0] == ARRAY_DATA && !packet.config_word[1]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [3:0] allowed_acks(packet_t packet);
    line_t line;
    line = packet.addr[43:6];
    case (packet.op)
      OP_INVALIDATE: begin
        if (possibly_cached(line) || reverse_suspect(line, packet.seq)) return 4'b0011;
        return 4'b0001;
      end
      OP_SWEEP, OP_INVALIDATE_ALL, OP_CONFIGURE: return 4'b0100;
      OP_INJECT: begin
        if (!inject_effective(packet)) return 4'b1000;
        if (!possibly_cached(line)) return 4'b1000;
        return 4'b1100;
      end
      default: return 4'b1000;
    endcase
  endfunction

  // SCOREBOARD
  function automatic bit line_answer_allowed(line_t line, int unsigned version, bit poison,
                                             fetch_t request, logic [2:0] status, logic [255:0] data);
    if (poison) return status == STATUS_HARDWARE_ERROR;
    return status == STATUS_HIT && data === block_data(line, version, request.addr[5]);
  endfunction

  function automatic bit injected(fetch_t request, line_t line, bit by_tag);
    foreach (injections[i]) begin
      if (injections[i].state == 2 || !alive(injections[i].stop, request.accept)) continue;
      if (by_tag && injections[i].array == ARRAY_TAG && injections[i].line[5:0] == request.addr[11:6]) return 1'b1;
      if (!by_tag && injections[i].array == ARRAY_DATA && injections[i].line == line &&
          injections[i].half == request.addr[5]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit response_allowed(fetch_t request, logic [2:0] status, logic [255:0] data);
    page_key_t key;
    mapping_t maps[$];
    line_t line;
    if (status == STATUS_MISS || status == STATUS_RETRY) return 1'b1;
    key = page_key(request.asid, request.addr[38:12]);
    maps.push_back(mapping_of(key));
    foreach (stale_maps[i]) begin
      if (stale_maps[i].key == key && alive(stale_maps[i].kill_edge, request.accept)) maps.push_back(stale_maps[i].map);
    end
    foreach (maps[m]) begin
      line = line_of(maps[m], request.addr);

      // data parity counts only on a hit, never on a line that carries a fault
      if (maps[m].fault != 2'd0) begin
        if (status == STATUS_ACCESS_FAULT && maps[m].fault == FILL_DENIED) return 1'b1;
        if (status == STATUS_HARDWARE_ERROR && maps[m].fault == 2'd3) return 1'b1;
      end else begin
        if (status == STATUS_HARDWARE_ERROR && injected(request, line, 1'b0)) return 1'b1;
        if (line_answer_allowed(line, version_of(line), poison_of(line), request, status, data)) return 1'b1;
        foreach (stale_lines[i]) begin
          if (stale_lines[i].line == line && alive(stale_lines[i].kill_edge, request.accept) &&
              line_answer_allowed(line, stale_lines[i].version, stale_lines[i].poison, request, status, data))
            return 1'b1;
        end
      end
    end
    if (status == STATUS_HARDWARE_ERROR && injected(request, '0, 1'b1)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string describe_block(logic [255:0] data);
    return $sformatf("line %h half %0d version %0d", {data[63:58], data[31:0]}, data[57], data[47:32]);
  endfunction

  function automatic void cover_miss(int handle);
    fetch_key_t key;
    key = {fetches[handle].asid, fetches[handle].addr[38:6]};
    if (fetches[handle].requests > 0) return;
    if (outstanding_key.exists(key)) return;
    if (recent_fill.exists(key) && fetches[handle].accept <= recent_fill[key] + FILL_SETTLE) begin
      optional_request[key] = now;
      return;
    end
    if (!expected_request.exists(key)) expected_request[key] = now;
  endfunction

  // A request seen before the response that caused it belongs to a later
  // fetch of the same line when the earlier one did not miss.
  function automatic void pass_request_on(int handle);
    fetch_key_t key;
    key = {fetches[handle].asid, fetches[handle].addr[38:6]};
    foreach (inflight[i]) begin
      if ({fetches[inflight[i]].asid, fetches[inflight[i]].addr[38:6]} == key) begin
        fetches[inflight[i]].requests += fetches[handle].requests;
        return;
      end
    end
    fail($sformatf("miss request for %h asid %h, whose fetch answered %s",
                   fetches[handle].addr, fetches[handle].asid, status_name(fetches[handle].status)));
  endfunction

  // FETCH UNIT
  function automatic void unit_next(output logic [15:0] asid, output logic [38:0] addr);
    logic [15:0] next_asid;
    logic [38:0] next_addr;
    if (unit_started && chance(60)) begin
      next_asid = unit_asid;
      next_addr = unit_addr;
      if (!next_addr[5]) begin
        next_addr[5] = 1'b1;
      end else begin
        next_addr[5] = 1'b0;
        next_addr[11:6] = universe_line[(next_addr[9:6] + 1) % universe_line.size()];
      end
    end else begin
      next_asid = chance(75) ? unit_context : universe_asid[$urandom_range(universe_asid.size() - 1)];
      next_addr = va(universe_page[$urandom_range(universe_page.size() - 1)],
                     universe_line[$urandom_range(universe_line.size() - 1)], 1'($urandom_range(1)));
    end
    unit_asid = next_asid;
    unit_addr = next_addr;
    unit_started = 1'b1;
    asid = next_asid;
    addr = next_addr;
  endfunction

  function automatic int fetch_push(logic [15:0] asid, logic [38:0] addr, int stream = 0, longint first = -1);
    fetch_t request;
    request.asid = asid;
    request.addr = addr;
    request.stream = stream;
    request.first = first < 0 ? now : first;
    request.accept = -1;
    request.done = 1'b0;
    request.lost = 1'b0;
    request.status = 3'd7;
    request.data = '0;
    request.requests = 0;
    fetch_handle++;
    fetches[fetch_handle] = request;
    fetch_queue.push_back(fetch_handle);
    return fetch_handle;
  endfunction

  function automatic void unit_step();
    logic [15:0] asid;
    logic [38:0] addr;
    if (!unit_on || fetch_queue.size() > 0) return;
    if ($urandom_range(99) >= unit_rate) return;
    foreach (replays[i]) begin
      if (replays[i].due <= now) begin
        void'(fetch_push(replays[i].asid, replays[i].addr, 1, replays[i].first));
        replays.delete(i);
        return;
      end
    end
    if (unit_program) begin
      asid = program_asid[program_index];
      addr = program_addr[program_index];
      program_index = (program_index + 1) % program_addr.size();
    end else begin
      unit_next(asid, addr);
    end
    void'(fetch_push(asid, addr, 1));
  endfunction

  function automatic void unit_response(int handle);
    replay_t replay;
    fetch_t request;
    request = fetches[handle];
    if (request.status == STATUS_HIT) unit_hits_in_row++;
    else unit_hits_in_row = 0;
    if (unit_replay && (request.status == STATUS_MISS || request.status == STATUS_RETRY)) begin
      if (now - request.first > FETCH_PATIENCE) begin
        fail($sformatf("fetch of %h asid %h not answered hit or fault in %0d edges", request.addr, request.asid, FETCH_PATIENCE));
      end else begin
        replay.asid = request.asid;
        replay.addr = request.addr;
        replay.first = request.first;
        if (request.status == STATUS_RETRY) begin
          replay.due = now + 1;
          replays.push_front(replay);
        end else begin
          replay.due = now + $urandom_range(48, 16);
          replays.push_back(replay);
        end
      end
    end
    fetches.delete(handle);
  endfunction

  // OBSERVE
  function automatic void judge_response(int handle);
    fetch_t request;
    logic [2:0] status;
    line_t line;
    request = fetches[handle];
    status = fetch_rsp_status;
    trace(now, "FRSP", $sformatf("%h %h", status, fetch_rsp_data));
    if (now - request.accept > fetch_latency_max) fetch_latency_max = int'(now - request.accept);
    if (now - request.accept != FETCH_LATENCY) begin
      fail($sformatf("response to %h asid %h came %0d edges after acceptance", request.addr, request.asid, now - request.accept));
    end
    if (!response_allowed(request, status, fetch_rsp_data)) begin
      line = current_line(request.asid, request.addr);
      if (status == STATUS_HIT) begin
        fail($sformatf("hit on %h asid %h returned %s, expected line %h version %0d", request.addr, request.asid,
                       describe_block(fetch_rsp_data), line, version_of(line)));
      end else begin
        fail($sformatf("fetch of %h asid %h answered %s, not legal for line %h", request.addr, request.asid,
                       status_name(status), line));
      end
    end
    fetches[handle].done = 1'b1;
    fetches[handle].status = status;
    fetches[handle].data = fetch_rsp_data;
    status_count[status]++;
    if (status == STATUS_MISS) cover_miss(handle);
    else if (request.requests > 0) pass_request_on(handle);
    if (window_on && request.stream == 1) begin
      if (status != STATUS_HIT) fail($sformatf("fetch of %h answered %s in the measured window", request.addr, status_name(status)));
      else begin
        if (window_hits == 0) window_first = now;
        window_last = now;
        window_hits++;
      end
    end
    if (request.stream == 1) unit_response(handle);
  endfunction

  function automatic void complete_packet(packet_t packet, logic [1:0] status);
    int latency;
    latency = int'(now - packet.accept);
    if (packet.late_fill >= 0 && packet.late_fill < now && !packet.allowed[status]) begin
      if ((packet.op == OP_INVALIDATE && status == ACK_HIT) || (packet.op == OP_INJECT && status == ACK_DONE &&
                                                                 inject_effective(packet))) begin
        packet.allowed[status] = 1'b1;
        late_fill_count++;
      end
    end
    trace(now, "ACK", $sformatf("%h", status));
    ack_status[packet.seq] = status;
    ack_latency[packet.seq] = latency;
    ack_edge[packet.seq] = now;
    acked_seq = packet.seq;
    ack_count[packet.op][status]++;
    if (!packet.allowed[status]) begin
      fail($sformatf("packet %0d (op %0d, addr %h, accepted at edge %0d) acknowledged %s; last fill of the line at edge %0d, last invalidate at edge %0d, later fill complete at edge %0d",
                     packet.seq, packet.op, packet.addr, packet.accept, ack_name(status), packet.prior_fill,
                     packet.prior_invalidate, packet.late_fill));
    end
    if (packet.quiet) begin
      if (latency > snoop_latency_max) snoop_latency_max = latency;
      snoop_latency_seen = 1'b1;
      if (latency > LATENCY_LIMIT) fail($sformatf("uncontended invalidate acknowledged after %0d edges", latency));
    end
    if (packet.alone && packet.op == OP_SWEEP) begin
      if (latency > sweep_latency_max) sweep_latency_max = latency;
      sweep_latency_seen = 1'b1;
      if (latency > SWEEP_LIMIT) fail($sformatf("sweep acknowledged after %0d edges", latency));
    end

    // stale translations and contents
    foreach (stale_maps[i]) if (stale_maps[i].kill_seq == packet.seq) stale_maps[i].kill_edge = now;
    foreach (stale_lines[i]) if (stale_lines[i].kill_seq == packet.seq) stale_lines[i].kill_edge = now;
    for (int i = stale_maps.size() - 1; i >= 0; i--) begin
      if (stale_maps[i].kill_edge >= 0 && now - stale_maps[i].kill_edge > 2 * FETCH_LATENCY) stale_maps.delete(i);
    end
    for (int i = stale_lines.size() - 1; i >= 0; i--) begin
      if (stale_lines[i].kill_edge >= 0 && now - stale_lines[i].kill_edge > 2 * FETCH_LATENCY) stale_lines.delete(i);
    end

    // injected errors
    foreach (injections[i]) begin
      if (injections[i].seq == packet.seq) begin
        injections[i].state = status == ACK_DONE ? 1 : 2;
      end else if (injections[i].seq < packet.seq && injections[i].stop < 0) begin
        case (packet.op)
          OP_INVALIDATE_ALL: injections[i].stop = now;
          OP_INVALIDATE: begin
            if (injections[i].array == ARRAY_REVERSE ? injections[i].line[7:0] == packet.addr[13:6]
                                                     : injections[i].line == packet.addr[43:6])
              injections[i].stop = now;
          end
          OP_SWEEP: if (injections[i].array == ARRAY_TAG && packet.config_word[0]) injections[i].stop = now;
          default: ;
        endcase
      end
    end
    for (int i = injections.size() - 1; i >= 0; i--) begin
      if (injections[i].state == 2 || (injections[i].stop >= 0 && now - injections[i].stop > 2 * FETCH_LATENCY))
        injections.delete(i);
    end
  endfunction

  function automatic void watch_credits();
    if (fill_credit) begin
      trace(now, "CREDIT", "F");
      if (first_fill_credit_edge < 0) begin
        first_fill_credit_edge = now;
        if (release_edges > READY_LIMIT) fail($sformatf("first fill credit %0d edges after the release", release_edges));
      end
      if (fill_returns.size() > 0 && fill_returns[0].due <= now) begin
        void'(fill_returns.pop_front());
      end else if (fill_initial > 0) begin
        fill_initial--;
      end else if (fill_returns.size() > 0) begin
        fail("fill credit returned less than 2 edges after its beat");
        void'(fill_returns.pop_front());
      end else begin
        fail("fill credit pulse beyond the 4 credits");
      end
      fill_credits++;
    end
    if (fill_returns.size() > 0 && now > fill_returns[0].due + (fill_returns[0].strict ? 0 : 4)) begin
      fail($sformatf("fill credit not returned 2 edges after the beat taken at edge %0d", fill_returns[0].due - CREDIT_RETURN));
      void'(fill_returns.pop_front());
    end
    if (snoop_credit) begin
      trace(now, "CREDIT", "S");
      if (first_snoop_credit_edge < 0) begin
        first_snoop_credit_edge = now;
        if (release_edges > READY_LIMIT) fail($sformatf("first snoop credit %0d edges after the release", release_edges));
      end
      snoop_credits_since_release++;
      if (snoop_owed == 0) fail("snoop credit pulse beyond the 4 credits");
      else snoop_owed--;
      snoop_credits++;
    end
    if (!credit_deadline_reported && release_edges > CREDIT_LIMIT &&
        (fill_initial > 0 || snoop_credits_since_release < CREDITS)) begin
      fail($sformatf("reset credits not returned within %0d edges of the release", CREDIT_LIMIT));
      credit_deadline_reported = 1'b1;
    end
  endfunction

  // A fill with both beats in waits while a sweep scan or an injection holds
  // its bank, and its entry keeps answering miss without a new request. Its
  // settle time therefore starts again at every edge such a packet is in flight.
  function automatic void hold_waiting_fills();
    logic [7:0] held;
    held = 8'h00;
    foreach (acks[k]) begin
      if (acks[k].op == OP_SWEEP) held = 8'hff;
      if (acks[k].op == OP_INJECT && acks[k].addr[1:0] != 2'd3) held[acks[k].addr[8:6]] = 1'b1;
    end

    // the table keeps every line ever filled, so it is walked only when a bank is held
    if (held == 8'h00) return;
    foreach (recent_fill[key]) begin
      if (held[key[2:0]] && recent_fill[key] < now && now <= recent_fill[key] + FILL_SETTLE) recent_fill[key] = now;
    end
  endfunction

  function automatic void watch_deadlines();
    fetch_key_t keys[$];
    foreach (expected_request[key]) if (now - expected_request[key] > REQUEST_LIMIT) keys.push_back(key);
    foreach (keys[i]) begin
      fail($sformatf("fetch of line %h asid %h answered miss without a miss request", {keys[i][32:0], 6'd0}, keys[i][48:33]));
      expected_request.delete(keys[i]);
    end
    if (acks.size() > 0 && now - acks[0].accept > SNOOP_LIMIT) begin
      fail($sformatf("packet %0d (op %0d) not acknowledged in %0d edges", acks[0].seq, acks[0].op, SNOOP_LIMIT));
      void'(acks.pop_front());
    end
  endfunction

  function automatic void observe();
    int handle;
    packet_t packet;
    if (!rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
      release_edges++;
    end
    if (!rst_n && reset_edges < reset_grace) return;

    if ($isunknown({fetch_req_ready, fetch_rsp_valid, miss_req_valid, fill_credit, snoop_credit, snoop_ack_valid}))
      fail("control output unknown");
    if (!rst_n) begin
      if (fetch_req_ready || fill_credit || snoop_credit || miss_req_valid || fetch_rsp_valid || snoop_ack_valid)
        fail("output high during reset");
      return;
    end
    if ((fetch_rsp_valid && $isunknown(fetch_rsp_status)) ||
        (fetch_rsp_valid && fetch_rsp_status == STATUS_HIT && $isunknown(fetch_rsp_data)) ||
        (miss_req_valid && $isunknown({miss_req_addr, miss_req_asid, miss_req_id})) ||
        (snoop_ack_valid && $isunknown(snoop_ack_status)))
      fail("payload unknown while valid");

    // ready
    if (!ready_seen) begin
      if (fetch_req_ready) begin
        ready_seen = 1'b1;
        ready_edge = now;
        if (release_edges > READY_LIMIT) fail($sformatf("fetch_req_ready rose %0d edges after the release", release_edges));
      end else if (release_edges == READY_LIMIT + 1) begin
        fail("fetch_req_ready not high within 8 edges of the release");
      end
    end else if (!fetch_req_ready) begin
      fail("fetch_req_ready fell after reset");
    end

    // fetch responses
    if (inflight.size() > 0 && fetches[inflight[0]].accept + FETCH_LATENCY < now) begin
      handle = inflight.pop_front();
      fail($sformatf("no response to %h asid %h accepted at edge %0d", fetches[handle].addr, fetches[handle].asid,
                     fetches[handle].accept));
      fetches[handle].done = 1'b1;
      fetches[handle].lost = 1'b1;
    end
    if (fetch_rsp_valid) begin
      if (inflight.size() == 0) begin
        fail("fetch response without a request");
      end else begin
        handle = inflight.pop_front();
        judge_response(handle);
      end
    end

    // miss request held until taken
    if (miss_last_valid && !miss_last_taken &&
        (!miss_req_valid || {miss_req_addr, miss_req_asid, miss_req_id} != miss_last_payload))
      fail("miss request dropped or changed before it was taken");
    if (miss_req_valid && (!miss_last_valid || miss_last_taken)) miss_shown_edge = now;
    miss_last_valid = miss_req_valid;
    miss_last_payload = {miss_req_addr, miss_req_asid, miss_req_id};

    watch_credits();

    // acknowledges
    if (snoop_ack_valid) begin
      if (acks.size() == 0) begin
        fail("acknowledge without a packet");
      end else begin
        packet = acks.pop_front();
        complete_packet(packet, snoop_ack_status);
      end
    end

    hold_waiting_fills();
    watch_deadlines();
  endfunction

  // L2 MODEL
  function automatic void schedule_fill(int id);
    misses[id].first = beat_order_random ? 1'($urandom_range(1)) : 1'b0;
    misses[id].due_first = now + $urandom_range(fill_delay_max, fill_delay_min);
    misses[id].due_second = misses[id].due_first + $urandom_range(beat_gap_max);
  endfunction

  function automatic void take_miss();
    fetch_key_t key;
    miss_t miss;
    int id;
    bit found;
    key = {miss_req_asid, miss_req_addr};
    id = int'(miss_req_id);
    trace(now + 1, "MISS", $sformatf("%h %h %h", miss_req_addr, miss_req_asid, miss_req_id));
    if (miss_req_id[4:2] != miss_req_addr[2:0])
      fail($sformatf("miss request for a line of bank %0d carries id %h", miss_req_addr[2:0], miss_req_id));
    if (miss_req_id[1:0] >= 2'(MAX_ENTRIES)) fail($sformatf("miss request carries entry %0d", miss_req_id[1:0]));
    if (now + 1 - miss_taken_edge < MISS_PORT_GAP)
      fail($sformatf("miss requests taken at edges %0d and %0d", miss_taken_edge, now + 1));

    // The stage and port registers can hold two requests of one bank through
    // a stall, so the spacing of a bank is judged only when ready has been
    // high from 10 edges before its earlier request on.
    if (miss_bank_taken_edge[miss_req_addr[2:0]] - MISS_REQUEST_LATENCY > miss_ready_low_edge &&
        now + 1 - miss_bank_taken_edge[miss_req_addr[2:0]] < MISS_BANK_GAP)
      fail($sformatf("miss requests of bank %0d taken at edges %0d and %0d", miss_req_addr[2:0],
                     miss_bank_taken_edge[miss_req_addr[2:0]], now + 1));
    miss_taken_edge = now + 1;
    miss_bank_taken_edge[miss_req_addr[2:0]] = now + 1;

    if (misses.exists(id)) fail($sformatf("id %h used again before its fill was sent", miss_req_id));
    if (outstanding_key.exists(key))
      fail($sformatf("second miss request for line %h asid %h while id %h is outstanding", {miss_req_addr, 6'd0},
                     miss_req_asid, 5'(outstanding_key[key])));
    if (expected_request.exists(key)) begin
      expected_request.delete(key);
    end else if (optional_request.exists(key) && now - optional_request[key] <= REQUEST_LIMIT) begin
      optional_request.delete(key);
    end else begin
      found = 1'b0;
      foreach (inflight[i]) begin
        if (!found && {fetches[inflight[i]].asid, fetches[inflight[i]].addr[38:6]} == key) begin
          fetches[inflight[i]].requests++;
          found = 1'b1;
        end
      end
      if (!found) fail($sformatf("miss request for line %h asid %h, which did not miss", {miss_req_addr, 6'd0}, miss_req_asid));
    end
    miss.line = miss_req_addr;
    miss.asid = miss_req_asid;
    miss.translated = 1'b0;
    miss.pline = '0;
    miss.version = 0;
    miss.error = 2'd0;
    miss.global = 1'b0;
    miss.low = 12'd0;
    miss.first = 1'b0;
    miss.first_edge = -1;
    miss.due_first = -1;
    miss.due_second = -1;
    miss.queued = 2'b00;
    miss.sent = 2'b00;
    misses[id] = miss;
    if (l2_auto) schedule_fill(id);
    outstanding_key[key] = id;
    request_id[key] = id;
    if (request_count.exists(key)) request_count[key]++;
    else request_count[key] = 1;
  endfunction

  // The L2 translates and reads memory when the first beat leaves, so that a
  // fill sent after a snoop never carries what the snoop made stale.
  function automatic void translate(int id);
    mapping_t map;
    line_t line;
    map = mapping_of(page_key(misses[id].asid, misses[id].line[32:6]));
    line = line_of(map, {misses[id].line, 6'd0});
    misses[id].pline = line;
    misses[id].global = map.global;
    misses[id].version = version_of(line);
    if (map.fault == 2'd3) misses[id].error = FILL_DENIED | FILL_CORRUPT;
    else if (map.fault != 2'd0) misses[id].error = FILL_DENIED;
    else if (poison_of(line)) misses[id].error = FILL_CORRUPT;
    else misses[id].error = 2'd0;
    misses[id].low = fill_low_random ? 12'($urandom) : {line[5:0], 6'd0};
    misses[id].translated = 1'b1;
    misses[id].first_edge = now + 1;
    last_fill[line] = now + 1;
    if (!touched_set.exists(line)) begin
      touched_set[line] = 1'b1;
      touched.push_back(line);
    end
  endfunction

  function automatic void finish_miss(int id);
    fetch_key_t key;
    key = {misses[id].asid, misses[id].line};
    outstanding_key.delete(key);
    recent_fill[key] = now + 1;
    foreach (replays[i]) begin
      if ({replays[i].asid, replays[i].addr[38:6]} == key && replays[i].due > now + 8) replays[i].due = now + 8;
    end
    misses.delete(id);
  endfunction

  function automatic void queue_beat(int id, bit beat);
    beat_t item;
    item.bogus = 1'b0;
    item.id = id;
    item.beat = beat;
    item.paddr = '0;
    item.global = 1'b0;
    item.error = 2'd0;
    item.data = '0;
    misses[id].queued[beat] = 1'b1;
    fill_queue.push_back(item);
  endfunction

  function automatic void queue_bogus_beat(logic [4:0] id, bit beat, line_t line);
    beat_t item;
    item.bogus = 1'b1;
    item.id = int'(id);
    item.beat = beat;
    item.paddr = {line, 6'd0};
    item.global = 1'b0;
    item.error = 2'd0;
    item.data = block_data(line, 16'hdead, beat);
    fill_queue.push_back(item);
  endfunction

  function automatic mapping_t random_mapping(bit global);
    mapping_t map;
    int pick;
    pick = $urandom_range(99);
    map.global = global;
    map.ppage = universe_ppage[$urandom_range(universe_ppage.size() - 1)];
    map.fault = 2'd0;
    if (pick < 6) map.fault = FILL_DENIED;
    else if (pick < 8) map.fault = 2'd3;
    if (map.fault != 2'd0) map.ppage = 32'h0;
    return map;
  endfunction

  function automatic line_t pick_line();
    if (touched.size() > 0 && chance(80)) return touched[$urandom_range(touched.size() - 1)];
    return {universe_ppage[$urandom_range(universe_ppage.size() - 1)], universe_line[$urandom_range(universe_line.size() - 1)]};
  endfunction

  function automatic void l2_event();
    int pick;
    logic [15:0] asid;
    vpage_t vpage;
    line_t line;
    pick = $urandom_range(99);
    asid = universe_asid[$urandom_range(universe_asid.size() - 1)];
    vpage = universe_page[$urandom_range(universe_page.size() - 1)];
    if (pick < 26) begin
      update_line(pick_line(), chance(10));
    end else if (pick < 40) begin
      void'(send_snoop(OP_INVALIDATE, {pick_line(), 6'd0}));
    end else if (pick < 50) begin
      remap(page_key(asid, vpage), random_mapping(global_page.exists(vpage)), 1'b0);
    end else if (pick < 53) begin
      // context switch: the ASID gets new translations, then its sweep
      foreach (universe_page[i]) begin
        if (!global_page.exists(universe_page[i])) remap(page_key(asid, universe_page[i]), random_mapping(1'b0), 1'b1);
      end
      void'(send_snoop(OP_SWEEP, 44'(asid)));
      unit_context = asid;
    end else if (pick < 55) begin
      void'(send_snoop(OP_SWEEP, 44'(chance(70) ? asid : 16'h5a5a)));
    end else if (pick < 57) begin
      if (chance(50) && global_page.exists(vpage)) remap(page_key(asid, vpage), random_mapping(1'b1), 1'b1);
      void'(send_snoop(OP_INVALIDATE_ALL, 44'($urandom)));
    end else if (pick < 70) begin
      line = pick_line();
      void'(send_snoop(OP_INJECT, {line, 1'($urandom_range(1)), 3'd0, chance(8) ? ARRAY_RESERVED : 2'($urandom_range(2))}));
    end else if (pick < 78) begin
      void'(send_snoop(OP_CONFIGURE, chance(70) ? 44'(CHECKS_ON) : 44'($urandom_range(3))));
    end else if (pick < 81) begin
      void'(send_snoop(3'($urandom_range(7, 5)), 44'($urandom)));
    end else begin
      repeat (3) void'(send_snoop(OP_INVALIDATE, {pick_line(), 6'd0}));
    end
  endfunction

  function automatic void l2_step();
    int ids[$];
    if (!rst_n) return;
    if (traffic_on && snoop_queue.size() < 3 && $urandom_range(999) < traffic_permille) l2_event();
    if (!l2_auto) return;
    foreach (misses[id]) ids.push_back(id);
    foreach (ids[i]) begin
      if (misses[ids[i]].due_first < 0) schedule_fill(ids[i]);
      if (!misses[ids[i]].queued[misses[ids[i]].first] && misses[ids[i]].due_first <= now)
        queue_beat(ids[i], misses[ids[i]].first);
      if (misses[ids[i]].queued[misses[ids[i]].first] && !misses[ids[i]].queued[!misses[ids[i]].first] &&
          misses[ids[i]].due_second <= now)
        queue_beat(ids[i], !misses[ids[i]].first);
    end
  endfunction

  // DRIVE
  function automatic void drive_fetch();
    int handle;
    fetch_req_valid = 1'b0;
    if (fetch_queue.size() == 0) return;
    handle = fetch_queue[0];
    fetch_req_valid = 1'b1;
    fetch_req_addr = fetches[handle].addr;
    fetch_req_asid = fetches[handle].asid;
    if (rst_n && fetch_req_ready) begin
      void'(fetch_queue.pop_front());
      fetches[handle].accept = now + 1;
      inflight.push_back(handle);
      trace(now + 1, "FREQ", $sformatf("%h %h", fetch_req_addr, fetch_req_asid));
    end
  endfunction

  function automatic void drive_fill();
    beat_t item;
    credit_return_t credit;
    int id;
    fill_valid = 1'b0;
    if (fill_queue.size() == 0 || fill_credits == 0) return;
    item = fill_queue.pop_front();
    if (!item.bogus) begin
      id = item.id;

      // races with the first beat: new contents and their invalidate
      if (!misses[id].translated) begin
        translate(id);
        if (traffic_on && chance(3)) update_line(misses[id].pline, 1'b0);
      end

      item.paddr = {misses[id].pline[37:6], misses[id].low};
      item.global = misses[id].global;
      item.error = misses[id].error;
      if (beat_reads_memory) misses[id].version = version_of(misses[id].pline);
      item.data = block_data(misses[id].pline, misses[id].version, item.beat);
      misses[id].sent[item.beat] = 1'b1;

      // races with the second beat: a sweep of the fill's ASID
      if (misses[id].sent == 2'b11) begin
        note_late_fill(id);
        if (traffic_on && chance(2)) void'(send_snoop(OP_SWEEP, 44'(misses[id].asid)));
        finish_miss(id);
      end
    end
    fill_valid = 1'b1;
    fill_id = 5'(item.id);
    fill_beat = item.beat;
    fill_paddr = item.paddr;
    fill_global = item.global;
    fill_error = item.error;
    fill_data = item.data;
    fill_credits--;
    credit.due = now + 1 + CREDIT_RETURN;
    credit.strict = fill_initial == 0;
    fill_returns.push_back(credit);
    last_beat_edge = now + 1;
    trace(now + 1, "FILL", $sformatf("%h %h %h %h %h %h", fill_id, fill_beat, fill_paddr, fill_global, fill_error, fill_data));
  endfunction

  // A snoop does not wait for a fill whose first beat comes after it. Such a
  // fill may still be written before the probe, so a hit or done becomes
  // legal once its second beat is in before the acknowledge.
  function automatic void note_late_fill(int id);
    foreach (acks[k]) begin
      if ((acks[k].op == OP_INVALIDATE || acks[k].op == OP_INJECT) && acks[k].addr[43:6] == misses[id].pline &&
          acks[k].accept < misses[id].first_edge && acks[k].late_fill < 0)
        acks[k].late_fill = now + 1;
    end
  endfunction

  function automatic bit fill_in_flight();
    foreach (misses[id]) if (misses[id].sent != 2'b00) return 1'b1;
    return now + 1 - last_beat_edge <= 16;
  endfunction

  function automatic void drive_snoop();
    packet_t packet;
    line_t line;
    snoop_valid = 1'b0;
    if (snoop_queue.size() == 0 || snoop_credits == 0) return;
    packet = snoop_queue.pop_front();
    packet.accept = now + 1;
    packet.alone = acks.size() == 0;
    packet.quiet = packet.alone && packet.op == OP_INVALIDATE && !fill_in_flight();
    packet.allowed = allowed_acks(packet);
    packet_accept[packet.seq] = now + 1;
    line = packet.addr[43:6];
    packet.prior_fill = last_fill.exists(line) ? last_fill[line] : -1;
    packet.prior_invalidate = last_invalidate.exists(line) ? last_invalidate[line] : -1;
    packet.late_fill = -1;
    if (packet.op == OP_INVALIDATE) begin
      last_invalidate[line] = now + 1;
      invalidate_seq[line] = packet.seq;
    end
    acks.push_back(packet);
    snoop_credits--;
    snoop_owed++;
    snoop_valid = 1'b1;
    snoop_op = packet.op;
    snoop_addr = packet.addr;
    trace(now + 1, "SNOOP", $sformatf("%h %h", snoop_op, snoop_addr));
  endfunction

  function automatic void drive_miss_ready();
    miss_req_ready = 1'($urandom_range(99) < miss_ready_percent);
    if (!miss_req_ready) miss_ready_low_edge = now + 1;
    miss_last_taken = 1'b0;
    if (miss_req_valid && miss_req_ready) begin
      miss_last_taken = 1'b1;
      take_miss();
    end
  endfunction

  // A reset covers the L2 end of every channel: everything in flight on
  // either side is forgotten, and the credits start again from zero.
  function automatic void reset_models();
    foreach (inflight[i]) begin
      fetches[inflight[i]].done = 1'b1;
      fetches[inflight[i]].lost = 1'b1;
      if (fetches[inflight[i]].stream == 1) fetches.delete(inflight[i]);
    end
    inflight.delete();
    outstanding_key.delete();
    expected_request.delete();
    optional_request.delete();
    recent_fill.delete();
    misses.delete();
    fill_queue.delete();
    fill_returns.delete();
    fill_credits = 0;
    fill_initial = 0;
    snoop_queue.delete();
    acks.delete();
    acked_seq = snoop_seq - 1;
    snoop_credits = 0;
    snoop_owed = 0;
    config_queued = CHECKS_ON;
    stale_maps.delete();
    stale_lines.delete();
    injections.delete();
    last_fill.delete();
    last_invalidate.delete();
    invalidate_seq.delete();
    miss_last_valid = 1'b0;
    miss_taken_edge = -MISS_BANK_GAP;
    foreach (miss_bank_taken_edge[b]) miss_bank_taken_edge[b] = -MISS_BANK_GAP;
    ready_seen = 1'b0;
  endfunction

  function automatic void drive();
    bit entering;
    entering = 1'b0;
    if (rst_n !== rst_next) begin

      // The edge that first samples rst_n low can still take a transfer, which
      // the reset then discards, so whatever is queued goes out with the fall.
      if (rst_n && !rst_next) begin
        entering = 1'b1;
        drive_fetch();
        drive_fill();
        drive_snoop();
      end
      rst_n = rst_next;
      trace(now + 1, "RESET", $sformatf("%h", rst_n));
      if (!rst_n) begin
        reset_grace = RESET_DELAY;
        reset_models();
      end else begin
        release_edges = 0;
        ready_seen = 1'b0;
        ready_edge = -1;
        fill_initial = CREDITS;
        snoop_owed = CREDITS;
        first_fill_credit_edge = -1;
        first_snoop_credit_edge = -1;
        snoop_credits_since_release = 0;
        credit_deadline_reported = 1'b0;
      end
    end
    if (!rst_n) begin
      miss_req_ready = 1'b0;
      miss_ready_low_edge = now + 1;
      if (entering) return;
      fetch_req_valid = 1'b0;
      if (reset_edges >= RESET_EDGES - 1) drive_fetch();
      fill_valid = 1'b0;
      snoop_valid = 1'b0;
      return;
    end
    drive_fetch();
    drive_miss_ready();
    drive_fill();
    drive_snoop();
  endfunction

  // CYCLE
  // All port work happens here once per falling edge, and the test process
  // resumes after it, so that what a test queues goes out at the next one.
  event step_done;

  always @(negedge clk) begin
    now++;
    observe();
    unit_step();
    l2_step();
    drive();
    -> step_done;
  end

  task automatic cycle();
    @(step_done);
    if (errors >= ERROR_LIMIT) end_run();
  endtask

  task automatic cycles(int count);
    repeat (count) cycle();
  endtask

  task automatic end_run();
    $display("%0d edges; fetches: %0d hit, %0d miss, %0d retry, %0d access fault, %0d hardware error", now,
             status_count[STATUS_HIT], status_count[STATUS_MISS], status_count[STATUS_RETRY],
             status_count[STATUS_ACCESS_FAULT], status_count[STATUS_HARDWARE_ERROR]);
    $display("packets: invalidate %0d hit, %0d miss; sweep %0d; invalidate all %0d; configuration %0d; inject %0d done, %0d failed; reserved %0d",
             ack_count[OP_INVALIDATE][ACK_HIT], ack_count[OP_INVALIDATE][ACK_MISS], ack_count[OP_SWEEP][ACK_DONE],
             ack_count[OP_INVALIDATE_ALL][ACK_DONE], ack_count[OP_CONFIGURE][ACK_DONE], ack_count[OP_INJECT][ACK_DONE],
             ack_count[OP_INJECT][ACK_FAILED], ack_count[5][ACK_FAILED] + ack_count[6][ACK_FAILED] + ack_count[7][ACK_FAILED]);
    $display("%0d hits and dones on a fill that began after the packet", late_fill_count);
    if (fetch_latency_max == 0) fail("no fetch answered");
    if (!snoop_latency_seen) fail("no uncontended invalidate measured");
    if (errors == 0) begin
      $display("FIGURE fetch_latency_cycles %0d", fetch_latency_max);
      $display("FIGURE snoop_latency_cycles %0d", snoop_latency_max);
      if (sweep_latency_seen) $display("FIGURE sweep_cycles %0d", sweep_latency_max);
      if (miss_rate_seen) $display("FIGURE miss_request_cycles %0.2f", miss_request_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // Helpers and tests are static methods, so that the simulator builds one
  // copy of each instead of inlining it into every caller.
  class bench_steps;

    // DIRECTED HELPERS
    static task wait_fetch(int handle);
      longint start;
      start = now;
      while (!fetches[handle].done) begin
        if (now - start > WAIT_LIMIT) begin
          fail($sformatf("no answer to the fetch of %h", fetches[handle].addr));
          end_run();
        end
        cycle();
      end
    endtask

    static task fetch(logic [15:0] asid, logic [38:0] addr, output logic [2:0] status);
      int handle;
      handle = fetch_push(asid, addr);
      cycle();
      wait_fetch(handle);
      status = fetches[handle].lost ? 3'd7 : fetches[handle].status;
      fetches.delete(handle);
    endtask

    static task expect_fetch(logic [15:0] asid, logic [38:0] addr, logic [2:0] want);
      int handle;
      line_t line;
      handle = fetch_push(asid, addr);
      cycle();
      wait_fetch(handle);
      line = current_line(asid, addr);
      if (fetches[handle].status != want) begin
        fail($sformatf("fetch of %h asid %h answered %s, expected %s", addr, asid,
                       status_name(fetches[handle].status), status_name(want)));
      end else if (want == STATUS_HIT && fetches[handle].data !== block_data(line, version_of(line), addr[5])) begin
        fail($sformatf("hit on %h asid %h returned %s, expected line %h version %0d", addr, asid,
                       describe_block(fetches[handle].data), line, version_of(line)));
      end
      fetches.delete(handle);
    endtask

    static function int requests_for(logic [15:0] asid, logic [38:0] addr);
      fetch_key_t key;
      key = {asid, addr[38:6]};
      return request_count.exists(key) ? request_count[key] : 0;
    endfunction

    // miss answered and exactly one new miss request for the line
    static task expect_miss(logic [15:0] asid, logic [38:0] addr, output int id);
      int count_before;
      longint start;
      count_before = requests_for(asid, addr);
      expect_fetch(asid, addr, STATUS_MISS);
      start = now;
      while (requests_for(asid, addr) == count_before && now - start < 16) cycle();
      if (requests_for(asid, addr) != count_before + 1) begin
        fail($sformatf("miss on %h asid %h gave %0d miss requests", addr, asid, requests_for(asid, addr) - count_before));
        id = -1;
      end else begin
        id = request_id[{asid, addr[38:6]}];
      end
    endtask

    // miss answered while the line is already outstanding
    static task expect_pending(logic [15:0] asid, logic [38:0] addr);
      int count_before;
      count_before = requests_for(asid, addr);
      expect_fetch(asid, addr, STATUS_MISS);
      cycles(12);
      if (requests_for(asid, addr) != count_before) fail($sformatf("pending miss on %h asid %h sent another miss request", addr, asid));
    endtask

    // The first request of an idle port rises at edge 10 of the fetch that
    // missed, and L2 takes it at the next edge.
    static task expect_first_request(logic [15:0] asid, logic [38:0] addr, output int id);
      int handle;
      int count_before;
      longint start;
      if (miss_req_valid || expected_request.size() > 0) fail("miss request port busy before the first request");
      count_before = requests_for(asid, addr);
      handle = fetch_push(asid, addr);
      cycle();
      wait_fetch(handle);
      if (fetches[handle].status != STATUS_MISS)
        fail($sformatf("fetch of %h asid %h answered %s, expected miss", addr, asid, status_name(fetches[handle].status)));
      start = now;
      while (requests_for(asid, addr) == count_before && now - start < 16) cycle();
      id = -1;
      if (requests_for(asid, addr) != count_before + 1) begin
        fail($sformatf("miss on %h asid %h gave %0d miss requests", addr, asid, requests_for(asid, addr) - count_before));
      end else begin
        id = request_id[{asid, addr[38:6]}];
        if (miss_shown_edge - fetches[handle].accept != MISS_REQUEST_LATENCY)
          fail($sformatf("miss request for %h raised at edge %0d of its fetch, expected edge %0d", addr,
                         miss_shown_edge - fetches[handle].accept, MISS_REQUEST_LATENCY));
        if (miss_taken_edge != miss_shown_edge + 1)
          fail($sformatf("miss request raised at edge %0d taken at edge %0d with ready high", miss_shown_edge, miss_taken_edge));
      end
      fetches.delete(handle);
    endtask

    // edges of the next transfers at the miss request port
    static task collect_requests(int count, output longint taken[$]);
      longint last;
      longint start;
      taken.delete();
      last = miss_taken_edge;
      start = now;
      while (taken.size() < count && now - start < WAIT_LIMIT) begin
        cycle();
        if (miss_taken_edge != last) begin
          last = miss_taken_edge;
          taken.push_back(last);
        end
      end
    endtask

    static task settle();
      cycles(16);
    endtask

    static task send_beat(int id, bit beat);
      if (id < 0 || !misses.exists(id)) begin
        fail($sformatf("no outstanding miss with id %0d to fill", id));
        return;
      end
      queue_beat(id, beat);
    endtask

    static task wait_fills();
      longint start;
      start = now;
      while (fill_queue.size() > 0) begin
        if (now - start > WAIT_LIMIT) begin
          fail("fill beats not sent");
          end_run();
        end
        cycle();
      end
    endtask

    static task fill(int id);
      send_beat(id, 1'b0);
      send_beat(id, 1'b1);
      wait_fills();
      settle();
    endtask

    static task fill_all();
      longint start;
      bit was_auto;
      was_auto = l2_auto;
      l2_auto = 1'b1;
      start = now;
      while (misses.size() > 0 || fill_queue.size() > 0 || inflight.size() > 0 || miss_req_valid) begin
        if (now - start > 4 * WAIT_LIMIT) begin
          fail("outstanding misses not filled");
          end_run();
        end
        cycle();
      end
      settle();
      l2_auto = was_auto;
    endtask

    static task cache_line(logic [15:0] asid, logic [38:0] addr);
      int id;
      expect_miss(asid, addr, id);
      fill(id);
      expect_fetch(asid, addr, STATUS_HIT);
      expect_fetch(asid, addr ^ 39'h20, STATUS_HIT);
    endtask

    static task wait_ack(int seq, output logic [1:0] status);
      longint start;
      start = now;
      while (!ack_status.exists(seq)) begin
        if (now - start > SNOOP_LIMIT) begin
          fail($sformatf("packet %0d not acknowledged", seq));
          end_run();
        end
        cycle();
      end
      status = ack_status[seq];
    endtask

    static task expect_ack(int seq, logic [1:0] want);
      logic [1:0] status;
      wait_ack(seq, status);
      if (status != want) fail($sformatf("packet %0d acknowledged %s, expected %s", seq, ack_name(status), ack_name(want)));
    endtask

    static task expect_snoop(logic [2:0] op, logic [43:0] addr, logic [1:0] want);
      expect_ack(send_snoop(op, addr), want);
    endtask

    // An invalidate that a fill of its line follows may see it or not, and the
    // line must agree with the answer.
    static task expect_late_fill(int seq, logic [15:0] asid, logic [38:0] addr);
      logic [1:0] status;
      wait_ack(seq, status);
      wait_fills();
      settle();
      expect_fetch(asid, addr, status == ACK_HIT ? STATUS_MISS : STATUS_HIT);
      $display("fill after the invalidate at edge %0d written %0s the probe", packet_accept[seq],
               status == ACK_HIT ? "before" : "after");
      fill_all();
    endtask

    // an invalidate that waits for nothing is acknowledged at edge 6
    static task expect_isolated_invalidate(line_t line, logic [1:0] want);
      int seq;
      seq = send_snoop(OP_INVALIDATE, {line, 6'd0});
      expect_ack(seq, want);
      if (ack_latency[seq] != INVALIDATE_LATENCY) fail($sformatf("isolated invalidate acknowledged after %0d edges", ack_latency[seq]));
    endtask

    static function logic [43:0] inject_addr(line_t line, bit half, logic [1:0] array);
      return {line, half, 3'd0, array};
    endfunction

    static task wait_idle();
      longint start;
      start = now;
      while (fetch_queue.size() > 0 || inflight.size() > 0 || misses.size() > 0 || fill_queue.size() > 0 ||
             snoop_queue.size() > 0 || acks.size() > 0) begin
        if (now - start > 20 * WAIT_LIMIT) begin
          fail($sformatf("bench not idle: %0d fetches, %0d misses, %0d beats, %0d packets", fetch_queue.size() + inflight.size(),
                         misses.size(), fill_queue.size(), snoop_queue.size() + acks.size()));
          end_run();
        end
        cycle();
      end
    endtask

    static task directed_mode();
      unit_on = 1'b0;
      traffic_on = 1'b0;
      l2_auto = 1'b0;
      fill_delay_min = 2;
      fill_delay_max = 2;
      beat_gap_max = 0;
      beat_order_random = 1'b0;
      fill_low_random = 1'b0;
      beat_reads_memory = 1'b0;
      miss_ready_percent = 100;
    endtask

    static task wait_quiet();
      longint start;
      start = now;
      while (fetch_queue.size() > 0 || inflight.size() > 0 || fill_queue.size() > 0 || snoop_queue.size() > 0 || acks.size() > 0) begin
        if (now - start > 4 * WAIT_LIMIT) begin
          fail("fetches, beats or packets still in flight");
          end_run();
        end
        cycle();
      end
    endtask

    // all traffic stopped, every miss filled, every credit back
    static task drain();
      unit_on = 1'b0;
      traffic_on = 1'b0;
      miss_ready_percent = 100;
      l2_auto = 1'b1;
      wait_idle();
      cycles(40);
      if (fill_credits != CREDITS || snoop_credits != CREDITS)
        fail($sformatf("%0d fill and %0d snoop credits held after the traffic", fill_credits, snoop_credits));
      if (expected_request.size() > 0) fail("miss answered without a miss request");
      if (miss_req_valid) fail("miss request left after every fill");
      directed_mode();
    endtask

    // how many fill-buffer entries a bank has, by filling them until retry
    static task find_entries(logic [15:0] asid, logic [2:0] bank, output int entries);
      vpage_t vpage;
      logic [2:0] status;
      int count;
      bit full;
      count = 0;
      full = 1'b0;
      vpage = map_fresh(asid, 2'd0, 2'd0);

      // a loop with break loses its counts in Verilator when it waits inside
      while (!full && count <= MAX_ENTRIES) begin
        fetch(asid, va(vpage, {3'(count), bank}), status);
        if (status == STATUS_RETRY) full = 1'b1;
        else if (status != STATUS_MISS) fail($sformatf("fresh line answered %s", status_name(status)));
        else count++;
      end
      if (count < 1 || count > MAX_ENTRIES) fail($sformatf("bank %0d took %0d misses before retry", bank, count));
      fill_all();
      entries = count;
    endtask

    // ready, credits, and the first access after a release
    static task release_checks(int handle, int snoop_handle, bit bogus_beat);
      longint start;
      start = now;
      while (!(ready_seen && first_fill_credit_edge >= 0 && first_snoop_credit_edge >= 0)) begin
        if (now - start > CREDIT_LIMIT + 4) begin
          fail("no ready or no credits after the release");
          end_run();
        end
        cycle();
      end
      cycles(4);
      if (handle >= 0 && fetches[handle].accept != ready_edge + 1)
        fail($sformatf("fetch accepted at edge %0d, ready first seen at edge %0d", fetches[handle].accept, ready_edge));
      if (snoop_handle >= 0 && packet_accept[snoop_handle] != first_snoop_credit_edge + 1)
        fail($sformatf("snoop taken at edge %0d, first credit at edge %0d", packet_accept[snoop_handle], first_snoop_credit_edge));
      if (bogus_beat && last_beat_edge != first_fill_credit_edge + 1)
        fail($sformatf("fill beat taken at edge %0d, first credit at edge %0d", last_beat_edge, first_fill_credit_edge));
    endtask

    // the answer to the only fetch left in flight
    static task expect_handle(int handle, logic [2:0] want);
      wait_fetch(handle);
      if (fetches[handle].status != want)
        fail($sformatf("fetch of %h answered %s, expected %s", fetches[handle].addr, status_name(fetches[handle].status),
                       status_name(want)));
      fetches.delete(handle);
    endtask

    // A marked entry still draining answers retry, so the fetch is replayed
    // until it misses. It must never hit.
    static task expect_absent(logic [15:0] asid, logic [38:0] addr);
      logic [2:0] status;
      int tries;
      status = STATUS_RETRY;
      tries = 0;
      while (status == STATUS_RETRY && tries < 16) begin
        fetch(asid, addr, status);
        tries++;
      end
      if (status != STATUS_MISS)
        fail($sformatf("fetch of %h asid %h answered %s, expected a miss", addr, asid, status_name(status)));
    endtask

    // nothing acknowledged while the bench holds back what the packet waits for
    static task expect_held(int seq, int count, string reason);
      cycles(count);
      if (ack_status.exists(seq)) fail($sformatf("packet %0d acknowledged %s", seq, reason));
    endtask

    // one copy of a physical line between two synonyms
    static task expect_one_copy(logic [15:0] asid_one, logic [38:0] one, logic [15:0] asid_two, logic [38:0] two);
      logic [2:0] status;
      int count;
      fetch(asid_one, one, status);
      count = int'(status == STATUS_HIT);
      fetch(asid_two, two, status);
      count += int'(status == STATUS_HIT);
      if (count != 1) fail($sformatf("%0d copies of one physical line after both synonyms were filled", count));
    endtask

    // SET AND WAY SWEEPS
    // Line k of virtual set v goes to reverse set {v[4:3] + k, v[2:0]}, so four lines fill every
    // virtual and every reverse set of the bank, each reverse set in the order of its virtual sets.
    // The physical tags are scattered so that every reverse-tag bit is written as 0 and as 1.
    static function logic [31:0] grid_ppage(logic [1:0] pset);
      grid_pages++;
      return {1'b1, 29'(mix(32'h6000 + 32'(grid_pages))), pset};
    endfunction

    static task grid_map(logic [15:0] asid, logic [2:0] bank, logic [4:0] vset, logic [1:0] pset,
                         output logic [38:0] addr);
      vpage_t vpage;
      vpage = fresh_vpage(vset[4:3]);
      set_mapping(asid, vpage, grid_ppage(pset));
      addr = va(vpage, {vset[2:0], bank});
    endtask

    static function logic [1:0] grid_pset(int vset, int k);
      return 2'((vset >> 3) + k);
    endfunction

    static task fill_grid(logic [15:0] asid);
      int id;
      for (int v = 0; v < 32; v++) begin
        for (int k = 0; k < 4; k++) begin
          for (int bank = 0; bank < 8; bank++) begin
            grid_map(asid, 3'(bank), 5'(v), grid_pset(v, k), grid_addr[bank][v][k]);
            grid_line[bank][v][k] = current_line(asid, grid_addr[bank][v][k]);
            expect_miss(asid, grid_addr[bank][v][k], id);
            fill(id);
          end
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        for (int v = 0; v < 32; v++) expect_hits(asid, grid_addr[bank][v]);
      end
    endtask

    // fetches back to back, every one a hit with the right block
    static task expect_hits(logic [15:0] asid, logic [38:0] addrs[]);
      int handles[$];
      line_t line;
      foreach (addrs[i]) handles.push_back(fetch_push(asid, addrs[i]));
      foreach (handles[i]) begin
        wait_fetch(handles[i]);
        line = current_line(asid, addrs[i]);
        if (fetches[handles[i]].status != STATUS_HIT)
          fail($sformatf("fetch of %h asid %h answered %s, expected hit", addrs[i], asid,
                         status_name(fetches[handles[i]].status)));
        else if (fetches[handles[i]].data !== block_data(line, version_of(line), addrs[i][5]))
          fail($sformatf("hit on %h asid %h returned %s", addrs[i], asid, describe_block(fetches[handles[i]].data)));
        fetches.delete(handles[i]);
      end
    endtask

    static task expect_hit(logic [15:0] asid, logic [38:0] addr);
      logic [38:0] one[];
      one = new[1];
      one[0] = addr;
      expect_hits(asid, one);
    endtask

    // the other lines of the virtual set and of the reverse set of grid line (v, k)
    static task expect_neighbours(logic [15:0] asid, int bank, int v, int k);
      logic [38:0] addrs[];
      int n;
      int pset;
      int other;
      addrs = new[6];
      n = 0;
      for (int j = 0; j < 4; j++) if (j != k) addrs[n++] = grid_addr[bank][v][j];
      pset = (v >> 3) + k;
      for (int high = 0; high < 4; high++) begin
        other = high * 8 + v % 8;
        if (other != v) addrs[n++] = grid_addr[bank][other][(pset - high) & 3];
      end
      expect_hits(asid, addrs);
    endtask

    // Every grid position in turn is removed by one mechanism, found absent by an
    // invalidate, fetched again, and its neighbours checked. The bank turns with
    // the set, way and pass, so every pass meets every bank.
    static task evict_grid(logic [15:0] asid, int how);
      line_t line;
      line_t absent;
      logic [38:0] addr;
      int bank;
      int id;
      for (int v = 0; v < 32; v++) begin
        for (int k = 0; k < 4; k++) begin
          bank = (v + k + 2 * how) % 8;
          line = grid_line[bank][v][k];
          addr = grid_addr[bank][v][k];
          case (how)
            0: begin
              expect_snoop(OP_INJECT, inject_addr(line, 1'(k), ARRAY_TAG), ACK_DONE);
              expect_fetch(asid, addr, STATUS_HARDWARE_ERROR);
            end
            1: begin
              expect_snoop(OP_INJECT, inject_addr(line, 1'(v), ARRAY_DATA), ACK_DONE);
              expect_fetch(asid, addr ^ (39'(v % 2) << 5), STATUS_HARDWARE_ERROR);
              cycles(4);
            end
            2: expect_snoop(OP_INVALIDATE, {line, 6'd0}, ACK_HIT);
            default: begin

              // an uncached line of the same reverse set meets the failing entry
              absent = {grid_ppage(line[7:6]), line[5:0]};
              expect_snoop(OP_INJECT, inject_addr(line, 1'b0, ARRAY_REVERSE), ACK_DONE);
              expect_snoop(OP_INVALIDATE, {absent, 6'd0}, ACK_HIT);
            end
          endcase
          expect_snoop(OP_INVALIDATE, {line, 6'd0}, ACK_MISS);
          expect_miss(asid, addr, id);
          fill(id);
          expect_hit(asid, addr);
          expect_neighbours(asid, bank, v, k);
        end
      end
    endtask

    // Pseudo-LRU as assumed here: a free way is taken lowest first, and each set is a tree
    // of three bits over the way pairs {0, 1} and {2, 3}, whose touched way the bits point away from.
    // After the grid fill, the first line of each reverse set is its pseudo-LRU way. A new line
    // there replaces it, with its virtual line, while the virtual set of the new line has room.
    // Each reverse set is visited in its own bank, which moves by two per pass. The refill
    // of the room line disturbs a reverse set of the odd neighbour bank, never one a pass visits.
    static task reverse_victims(logic [15:0] asid, int pass);
      logic [38:0] extra;
      logic [38:0] addrs[];
      int bank;
      int first;
      int room;
      int room_way;
      int victim_id;
      int id;

      // a refill touches reverse set p + 8, so the later groups come first
      for (int high = 2; high >= 0; high--) begin
        for (int low = 0; low < 8; low++) begin
          bank = (low + high + 2 * pass) % 8;
          first = low;
          room = 8 + low;
          room_way = high;
          expect_snoop(OP_INVALIDATE, {grid_line[bank][room][room_way], 6'd0}, ACK_HIT);
          grid_map(asid, 3'(bank), 5'(room), 2'(high), extra);
          expect_miss(asid, extra, id);
          fill(id);
          expect_hit(asid, extra);
          expect_miss(asid, grid_addr[bank][first][high], victim_id);
          addrs = new[3];
          for (int j = 1; j < 4; j++) addrs[j - 1] = grid_addr[bank][8 * j + low][(high - j) & 3];
          expect_hits(asid, addrs);
          expect_snoop(OP_INVALIDATE, {grid_line[bank][first][high], 6'd0}, ACK_MISS);
          expect_snoop(OP_INVALIDATE, {current_line(asid, extra), 6'd0}, ACK_HIT);
          fill(victim_id);
          expect_miss(asid, grid_addr[bank][room][room_way], id);
          fill(id);
          expect_hit(asid, grid_addr[bank][first][high]);
          expect_hit(asid, grid_addr[bank][room][room_way]);
        end
      end
    endtask

    // Hits on the sibling of way t and then on the other pair leave t as the
    // pseudo-LRU way. A new line in the set replaces it, and a free reverse way
    // waits for the new line in the reverse set of the sibling. The bank follows the
    // set and way as in the removal sweeps.
    static task virtual_victims(logic [15:0] asid, int t);
      logic [38:0] extra;
      logic [38:0] order[];
      logic [38:0] others[];
      int bank;
      int pset;
      int room;
      int room_way;
      int victim_id;
      int id;
      order = new[3];
      others = new[3];
      for (int v = 0; v < 32; v++) begin
        bank = (v + 3 * t) % 8;
        pset = ((v >> 3) + (t ^ 1)) & 3;
        room = v ^ 8;
        room_way = (pset - (room >> 3)) & 3;
        expect_snoop(OP_INVALIDATE, {grid_line[bank][room][room_way], 6'd0}, ACK_HIT);
        order[0] = grid_addr[bank][v][t ^ 1];
        order[1] = grid_addr[bank][v][t ^ 2];
        order[2] = grid_addr[bank][v][t ^ 3];
        expect_hits(asid, order);
        grid_map(asid, 3'(bank), 5'(v), 2'(pset), extra);
        expect_miss(asid, extra, id);
        fill(id);
        expect_hit(asid, extra);
        expect_miss(asid, grid_addr[bank][v][t], victim_id);
        expect_hits(asid, order);
        expect_snoop(OP_INVALIDATE, {grid_line[bank][v][t], 6'd0}, ACK_MISS);
        expect_snoop(OP_INVALIDATE, {current_line(asid, extra), 6'd0}, ACK_HIT);
        fill(victim_id);
        expect_miss(asid, grid_addr[bank][room][room_way], id);
        fill(id);
        expect_hit(asid, grid_addr[bank][v][t]);
        expect_neighbours(asid, bank, room, room_way);
      end
    endtask

    // every grid line still has its reverse entry
    static task expect_grid_cached();
      for (int bank = 0; bank < 8; bank++) begin
        for (int v = 0; v < 32; v++) begin
          for (int k = 0; k < 4; k++) expect_snoop(OP_INVALIDATE, {grid_line[bank][v][k], 6'd0}, ACK_HIT);
        end
      end
    endtask

    // Fresh lines fetched back to back, each answered miss, then filled. A line
    // answered retry (no free entry) is fetched again once the others are in.
    static task miss_round(logic [15:0] asid, logic [38:0] addrs[$]);
      logic [38:0] pending[$];
      logic [38:0] again[$];
      int handles[$];
      longint start;
      pending = addrs;
      start = now;
      while (pending.size() > 0) begin
        if (now - start > 8 * WAIT_LIMIT) begin
          fail($sformatf("%0d fresh lines still not filled", pending.size()));
          end_run();
        end
        foreach (pending[i]) handles.push_back(fetch_push(asid, pending[i]));
        again.delete();
        foreach (handles[i]) begin
          wait_fetch(handles[i]);
          if (fetches[handles[i]].status == STATUS_RETRY) again.push_back(fetches[handles[i]].addr);
          else if (fetches[handles[i]].status != STATUS_MISS)
            fail($sformatf("fresh line %h asid %h answered %s", fetches[handles[i]].addr, asid,
                           status_name(fetches[handles[i]].status)));
          fetches.delete(handles[i]);
        end
        handles.delete();
        while (expected_request.size() > 0 && now - start < 8 * WAIT_LIMIT) cycle();
        fill_all();
        pending = again;
      end
    endtask

    // Pseudo-LRU under fills alone, in virtual set v and reverse set v ^ 4 of
    // every bank at once. In the virtual set, lines 0 to 3 take ways 0 to 3, and
    // hits set the tree before lines 4 to 6 arrive. Each fill then touches the
    // way that it takes, so after hits on ways 1, 0, 2 and 3 (even sets) the fills
    // evict ways 1, 2 and 0, and after hits on ways 0, 1, 3 and 2 (odd sets) ways
    // 0, 3 and 1. In the reverse set, lines 0 to 3 take reverse ways 0 to 3, and
    // lines 4 to 6 evict reverse ways 0, 2 and 1 with their virtual lines. Their
    // virtual sets never fill up, nor do the reverse sets of the virtual set's
    // lines. Every survivor must keep its reverse entry, and no evicted line may.
    static task fill_order(logic [15:0] asid, int v);
      logic [38:0] set_lines[8][7];
      logic [38:0] reverse_lines[8][7];
      logic [38:0] round[$];
      logic [38:0] order[];
      logic [38:0] kept[$];
      logic [1:0] set_pset[7];
      int hit_way[4];
      bit set_kept[7];
      bit reverse_kept[7];
      int seqs[$];
      int r;
      set_pset = '{2'd1, 2'd2, 2'd0, 2'd3, 2'd0, 2'd1, 2'd2};
      if (v % 2 == 0) begin
        hit_way = '{1, 0, 2, 3};
        set_kept = '{0, 0, 0, 1, 1, 1, 1};
      end else begin
        hit_way = '{0, 1, 3, 2};
        set_kept = '{0, 0, 1, 0, 1, 1, 1};
      end
      reverse_kept = '{0, 0, 0, 1, 1, 1, 1};
      r = v ^ 4;
      for (int bank = 0; bank < 8; bank++) begin
        for (int k = 0; k < 7; k++) begin
          grid_map(asid, 3'(bank), 5'(v), set_pset[k], set_lines[bank][k]);
          grid_map(asid, 3'(bank), {2'(k % 4), 3'(r % 8)}, 2'(r >> 3), reverse_lines[bank][k]);
        end
      end

      // fills, with the hits that set the virtual trees before line 4
      order = new[32];
      for (int k = 0; k < 7; k++) begin
        if (k == 4) begin
          foreach (order[i]) order[i] = set_lines[i % 8][hit_way[i / 8]];
          expect_hits(asid, order);
        end
        round.delete();
        for (int bank = 0; bank < 8; bank++) begin
          round.push_back(set_lines[bank][k]);
          round.push_back(reverse_lines[bank][k]);
        end
        miss_round(asid, round);
      end

      // survivors hit, then every line is invalidated with the status that its presence gives
      for (int k = 0; k < 7; k++) begin
        for (int bank = 0; bank < 8; bank++) begin
          if (set_kept[k]) kept.push_back(set_lines[bank][k]);
          if (reverse_kept[k]) kept.push_back(reverse_lines[bank][k]);
        end
      end
      expect_hits(asid, kept);
      for (int k = 0; k < 7; k++) begin
        for (int bank = 0; bank < 8; bank++) begin
          seqs.push_back(send_snoop(OP_INVALIDATE, {current_line(asid, set_lines[bank][k]), 6'd0}));
          seqs.push_back(send_snoop(OP_INVALIDATE, {current_line(asid, reverse_lines[bank][k]), 6'd0}));
        end
      end
      foreach (seqs[i]) expect_ack(seqs[i], (i % 2 == 0 ? set_kept[i / 16] : reverse_kept[i / 16]) ? ACK_HIT : ACK_MISS);
    endtask

    // RANDOM TRAFFIC
    static task setup_universe();
      vpage_t vpage;
      universe_asid = '{16'h0001, 16'h0002, 16'h8a5c, 16'hffff};
    unit_context = universe_asid[0];
      for (int j = 0; j < 12; j++) begin
        vpage = {25'(25'h0020000 + 25'(j) * 25'h1001), 2'(j % 4)};
        if (j >= 9) vpage[26] = 1'b1;
        universe_page.push_back(vpage);
        if (j >= 9) global_page[vpage] = 1'b1;
      end
      for (int i = 0; i < 16; i++) universe_line.push_back(6'(i));
      for (int k = 0; k < 24; k++) universe_ppage.push_back(32'h0000_1000 + 32'(k) * 32'd5);
      foreach (universe_page[p]) begin
        if (global_page.exists(universe_page[p])) begin
          page_table[page_key(16'h0, universe_page[p])] = random_mapping(1'b1);
        end else begin
          foreach (universe_asid[a]) page_table[page_key(universe_asid[a], universe_page[p])] = random_mapping(1'b0);
        end
      end
    endtask

    static task random_traffic(int permille);
      unit_on = 1'b1;
      unit_rate = 85;
      unit_replay = 1'b1;
      unit_program = 1'b0;
      l2_auto = 1'b1;
      fill_delay_min = 2;
      fill_delay_max = 24;
      beat_gap_max = 6;
      beat_order_random = 1'b1;
      fill_low_random = 1'b1;
      miss_ready_percent = 85;
      traffic_on = 1'b1;
      traffic_permille = permille;
    endtask

    // TESTS
    static task test_workload();
      logic [15:0] asid;
      vpage_t pages[5];
      vpage_t global_vpage;
      logic [38:0] extra[$];
      longint start;
      int next_snoop;

      begin_step("warm");
      asid = 16'h0005;
      for (int p = 0; p < 4; p++) pages[p] = map_fresh(asid, 2'(p), 2'(p + 1));
      pages[4] = map_fresh(asid, 2'd1, 2'd2);
      global_vpage = map_fresh(asid, 2'd2, 2'd3, 1'b1);
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 16; i++) begin
          for (int h = 0; h < 2; h++) begin
            program_asid.push_back(asid);
            program_addr.push_back(va(p == 3 && i >= 12 ? global_vpage : pages[p], {2'(p), 4'(i)}, 1'(h)));
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        extra.push_back(va(pages[4], {2'd3, 4'(i)}));
        program_asid.push_back(asid);
        program_addr.push_back(va(pages[4], {2'd3, 4'(i)}));
      end
      unit_on = 1'b1;
      unit_rate = 100;
      unit_replay = 1'b1;
      unit_program = 1'b1;
      l2_auto = 1'b1;
      fill_delay_min = 2;
      fill_delay_max = 20;
      beat_gap_max = 4;
      beat_order_random = 1'b1;
      miss_ready_percent = 90;
      cycles(600);
      for (int i = 0; i < 16; i += 5) void'(send_snoop(OP_INVALIDATE, {current_line(asid, extra[i]), 6'd0}));
      void'(send_snoop(OP_CONFIGURE, 44'(CHECKS_ON)));
      cycles(400);

      // working set only, until two whole passes hit
      begin_step("warm working set");
      repeat (16) begin
        void'(program_asid.pop_back());
        void'(program_addr.pop_back());
      end
      program_index = 0;
      unit_hits_in_row = 0;
      start = now;
      while (unit_hits_in_row < 2 * program_addr.size()) begin
        if (now - start > 3000) begin
          fail("working set does not stay cached");
          end_run();
        end
        cycle();
      end

      begin_step("measured window");
      unit_replay = 1'b0;
      replays.delete();
      window_on = 1'b1;
      window_hits = 0;
      next_snoop = 150;
      while (window_hits < 3000) begin
        if (window_hits >= next_snoop) begin
          if (next_snoop % 300 == 150) void'(send_snoop(OP_INVALIDATE, {current_line(asid, extra[next_snoop / 300 % 16]), 6'd0}));
          else void'(send_snoop(OP_INVALIDATE, {fresh_ppage(2'd0), 6'd9, 6'd0}));
          next_snoop += 150;
        end
        cycle();
      end
      window_on = 1'b0;
      $display("FIGURE hit_gbps %0.2f", real'(window_hits) * 32.0 / (real'(window_last - window_first + 1) * period_ns));
      unit_on = 1'b0;
    endtask

    static task test_basic();
      logic [15:0] asid_a;
      logic [15:0] asid_b;
      vpage_t page[12];
      int id[12];
      int entries;
      logic [2:0] status;
      logic [38:0] addr;
      logic [38:0] denied_one;
      logic [38:0] denied_two;
      logic [38:0] near_reverse;
      logic [38:0] near_virtual;
      logic [38:0] same_set[3];
      int handles[$];
      bit hit_seen;
      int missing;
      bit fault_present;
      int count_before;
      line_t line;
      longint start;
      longint taken[$];

      asid_a = 16'h0011;
      asid_b = 16'h0022;

      begin_step("first miss request in each bank");
      page[0] = map_fresh(asid_a, 2'd2, 2'd3);
      for (int bank = 0; bank < 8; bank++) begin
        expect_first_request(asid_a, va(page[0], {3'd6, 3'(bank)}), id[0]);
        fill(id[0]);
      end

      begin_step("miss and pending miss");
      page[0] = map_fresh(asid_a, 2'd0, 2'd1);
      expect_miss(asid_a, va(page[0], 6'd3), id[0]);
      expect_pending(asid_a, va(page[0], 6'd3, 1'b1));
      expect_pending(asid_a, va(page[0], 6'd3));

      begin_step("fill with beat 1 first");
      send_beat(id[0], 1'b1);
      cycles(3);
      send_beat(id[0], 1'b0);
      wait_fills();
      settle();
      expect_fetch(asid_a, va(page[0], 6'd3), STATUS_HIT);
      expect_fetch(asid_a, va(page[0], 6'd3, 1'b1), STATUS_HIT);
      if (requests_for(asid_a, va(page[0], 6'd3)) != 1) fail("pending line requested more than once");

      begin_step("fill-buffer entries");
      find_entries(asid_a, 3'd2, entries);
      $display("bank 2 has %0d fill-buffer entries", entries);

      begin_step("interleaved fills");
      page[1] = map_fresh(asid_a, 2'd1, 2'd2);
      page[2] = map_fresh(asid_b, 2'd2, 2'd3);
      page[3] = map_fresh(asid_a, 2'd3, 2'd0);
      expect_miss(asid_a, va(page[1], 6'd5), id[1]);
      expect_miss(asid_b, va(page[2], 6'd6), id[2]);
      if (entries >= 2) expect_miss(asid_a, va(page[3], 6'd13), id[3]);
      else expect_miss(asid_a, va(page[3], 6'd12), id[3]);
      send_beat(id[1], 1'b0);
      send_beat(id[2], 1'b1);
      send_beat(id[3], 1'b1);
      send_beat(id[1], 1'b1);
      send_beat(id[3], 1'b0);
      send_beat(id[2], 1'b0);
      wait_fills();
      settle();
      for (int h = 0; h < 2; h++) begin
        expect_fetch(asid_a, va(page[1], 6'd5, 1'(h)), STATUS_HIT);
        expect_fetch(asid_b, va(page[2], 6'd6, 1'(h)), STATUS_HIT);
        expect_fetch(asid_a, va(page[3], entries >= 2 ? 6'd13 : 6'd12, 1'(h)), STATUS_HIT);
      end
      expect_fetch(asid_a, va(page[2], 6'd6), STATUS_MISS);
      fill_all();

      begin_step("fetches around a fill");
      page[4] = map_fresh(asid_a, 2'd1, 2'd1);
      addr = va(page[4], 6'd7);
      expect_miss(asid_a, addr, id[4]);
      for (int n = 0; n < 28; n++) begin
        handles.push_back(fetch_push(asid_a, addr ^ 39'(n % 2) << 5));
        if (n == 4) send_beat(id[4], 1'b0);
        if (n == 6) send_beat(id[4], 1'b1);
        cycle();
      end
      hit_seen = 1'b0;
      foreach (handles[i]) begin
        wait_fetch(handles[i]);
        status = fetches[handles[i]].status;
        if (status == STATUS_HIT) hit_seen = 1'b1;
        else if (hit_seen || (status != STATUS_MISS && status != STATUS_RETRY))
          fail($sformatf("fetch %0d around the fill answered %s", i, status_name(status)));
        fetches.delete(handles[i]);
      end
      handles.delete();
      if (!hit_seen) fail("no hit after the fill");
      if (requests_for(asid_a, addr) != 1) fail("line requested again while its fill was written");

      begin_step("no free entry");
      page[5] = map_fresh(asid_b, 2'd0, 2'd2);
      for (int n = 0; n < entries; n++) expect_miss(asid_b, va(page[5], {3'(n), 3'd4}), id[n]);
      addr = va(page[5], {3'(entries), 3'd4});
      count_before = requests_for(asid_b, addr);
      expect_fetch(asid_b, addr, STATUS_RETRY);
      expect_fetch(asid_b, addr, STATUS_RETRY);
      if (requests_for(asid_b, addr) != count_before) fail("retried line sent a miss request");
      fill(id[0]);
      expect_miss(asid_b, addr, id[entries]);
      fill_all();
      expect_fetch(asid_b, addr, STATUS_HIT);

      begin_step("denied fill");
      page[6] = fresh_vpage(2'd1);
      set_mapping(asid_a, page[6], 32'h0, 1'b0, FILL_DENIED);
      expect_miss(asid_a, va(page[6], 6'd10), id[6]);
      fill(id[6]);
      expect_fetch(asid_a, va(page[6], 6'd10), STATUS_ACCESS_FAULT);
      expect_fetch(asid_a, va(page[6], 6'd10), STATUS_ACCESS_FAULT);
      expect_fetch(asid_a, va(page[6], 6'd10, 1'b1), STATUS_ACCESS_FAULT);

      begin_step("corrupt fill");
      page[7] = map_fresh(asid_a, 2'd2, 2'd1);
      line_poison[current_line(asid_a, va(page[7], 6'd11))] = 1'b1;
      expect_miss(asid_a, va(page[7], 6'd11), id[7]);
      fill(id[7]);
      expect_fetch(asid_a, va(page[7], 6'd11), STATUS_HARDWARE_ERROR);
      expect_fetch(asid_a, va(page[7], 6'd11, 1'b1), STATUS_HARDWARE_ERROR);
      expect_fetch(asid_a, va(page[7], 6'd11), STATUS_HARDWARE_ERROR);

      begin_step("denied and corrupt fill");
      page[8] = fresh_vpage(2'd3);
      set_mapping(asid_b, page[8], 32'h0, 1'b0, 2'd3);
      expect_miss(asid_b, va(page[8], 6'd14), id[8]);
      fill(id[8]);
      expect_fetch(asid_b, va(page[8], 6'd14), STATUS_HARDWARE_ERROR);
      expect_fetch(asid_b, va(page[8], 6'd14, 1'b1), STATUS_HARDWARE_ERROR);

      // Line 20 of physical page 0 holds failed translations. Its neighbours
      // share its reverse set or its virtual set and must survive.
      begin_step("error lines in physical page 0");
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      page[9] = fresh_vpage(2'd0);
      set_mapping(asid_a, page[9], 32'h0, 1'b0, FILL_DENIED);
      page[10] = fresh_vpage(2'd2);
      set_mapping(asid_b, page[10], 32'h0, 1'b0, FILL_DENIED);
      denied_one = va(page[9], 6'd20);
      denied_two = va(page[10], 6'd20);
      near_reverse = va(map_fresh(asid_a, 2'd1, 2'd0), 6'd20);
      near_virtual = va(map_fresh(asid_b, 2'd0, 2'd1), 6'd20);
      cache_line(asid_a, near_reverse);
      cache_line(asid_b, near_virtual);
      expect_miss(asid_a, denied_one, id[9]);
      fill(id[9]);
      expect_fetch(asid_a, denied_one, STATUS_ACCESS_FAULT);
      expect_miss(asid_b, denied_two, id[10]);
      fill(id[10]);
      expect_fetch(asid_b, denied_two, STATUS_ACCESS_FAULT);
      expect_miss(asid_a, denied_one, id[9]);
      expect_fetch(asid_a, near_reverse, STATUS_HIT);
      expect_fetch(asid_b, near_virtual, STATUS_HIT);
      expect_snoop(OP_INVALIDATE, {38'(20), 6'd0}, ACK_HIT);
      expect_miss(asid_b, denied_two, id[10]);
      expect_fetch(asid_a, near_reverse, STATUS_HIT);
      expect_fetch(asid_b, near_virtual, STATUS_HIT);
      fill(id[10]);
      expect_fetch(asid_b, denied_two, STATUS_ACCESS_FAULT);
      fill(id[9]);
      expect_fetch(asid_a, denied_one, STATUS_ACCESS_FAULT);
      expect_miss(asid_b, denied_two, id[10]);
      fill_all();

      begin_step("eviction of an error line");
      expect_fetch(asid_a, denied_one, STATUS_MISS);
      fill_all();
      expect_fetch(asid_a, denied_one, STATUS_ACCESS_FAULT);
      for (int n = 0; n < 3; n++) begin
        same_set[n] = va(map_fresh(asid_a, 2'd0, 2'(n + 1)), 6'd20);
        expect_miss(asid_a, same_set[n], id[n]);
        fill(id[n]);
      end
      missing = 0;
      fault_present = 1'b0;
      fetch(asid_a, denied_one, status);
      if (status == STATUS_ACCESS_FAULT) fault_present = 1'b1;
      else missing++;
      fetch(asid_b, near_virtual, status);
      if (status != STATUS_HIT) missing++;
      for (int n = 0; n < 3; n++) begin
        fetch(asid_a, same_set[n], status);
        if (status != STATUS_HIT) missing++;
      end
      if (missing != 1) fail($sformatf("%0d of five lines in one 4-way set are missing", missing));
      expect_fetch(asid_a, near_reverse, STATUS_HIT);
      expect_snoop(OP_INVALIDATE, {38'(20), 6'd0}, fault_present ? ACK_HIT : ACK_MISS);
      expect_fetch(asid_a, near_reverse, STATUS_HIT);
      fill_all();

      begin_step("fill for an unallocated id");
      page[11] = map_fresh(asid_a, 2'd2, 2'd2);
      addr = va(page[11], 6'd1);
      line = current_line(asid_a, addr);
      queue_bogus_beat({3'd1, 2'd3}, 1'b0, line);
      queue_bogus_beat({3'd1, 2'd3}, 1'b1, line);
      queue_bogus_beat({3'd1, 2'd0}, 1'b1, line);
      queue_bogus_beat({3'd1, 2'd0}, 1'b0, line);
      wait_fills();
      settle();
      if (fill_credits != CREDITS) fail($sformatf("%0d fill credits after dropped beats", fill_credits));
      expect_miss(asid_a, addr, id[0]);
      fill(id[0]);
      expect_fetch(asid_a, addr, STATUS_HIT);

      // a third beat one to three edges behind a complete fill is dropped
      begin_step("beat for a complete fill");
      for (int gap = 0; gap < 3; gap++) begin
        for (int half = 0; half < 2; half++) begin
          addr = va(page[11], {2'(gap), 1'(half), 3'd2}, 1'(half));
          expect_miss(asid_a, addr, id[0]);
          send_beat(id[0], 1'b0);
          send_beat(id[0], 1'b1);
          wait_fills();
          cycles(gap);
          queue_bogus_beat(5'(id[0]), 1'(half), current_line(asid_a, addr));
          wait_fills();
          settle();
          if (fill_credits != CREDITS) fail($sformatf("%0d fill credits after a dropped beat", fill_credits));
          expect_fetch(asid_a, addr, STATUS_HIT);
        end
      end

      begin_step("credits");
      page[0] = map_fresh(asid_b, 2'd3, 2'd3);
      for (int n = 0; n < 3; n++) expect_miss(asid_b, va(page[0], {3'd5, 3'(n)}), id[n]);
      for (int n = 0; n < 3; n++) begin
        send_beat(id[n], 1'b0);
        send_beat(id[n], 1'b1);
      end
      wait_fills();
      settle();
      for (int n = 0; n < 3; n++) expect_fetch(asid_b, va(page[0], {3'd5, 3'(n)}, 1'b1), STATUS_HIT);
      if (fill_credits != CREDITS || snoop_credits != CREDITS)
        fail($sformatf("%0d fill and %0d snoop credits when idle", fill_credits, snoop_credits));

      // Entry 1 is queued first and entry 0 behind it, then the reverse, in
      // two banks. Each id must reach L2 with its own line.
      begin_step("miss requests queued behind a stalled L2");
      for (int bank = 1; bank < 8; bank += 5) begin
        page[4] = map_fresh(asid_a, 2'd1, 2'd2);
        expect_miss(asid_a, va(page[4], {3'd0, 3'(bank)}), id[4]);
        expect_miss(asid_a, va(page[4], {3'd1, 3'(bank)}), id[5]);
        fill(id[5]);
        miss_ready_percent = 0;
        expect_fetch(asid_a, va(page[4], {3'd2, 3'(bank)}), STATUS_MISS);
        fill(id[4]);
        expect_fetch(asid_a, va(page[4], {3'd3, 3'(bank)}), STATUS_MISS);
        cycles(4);
        if (miss_req_id[1:0] != 2'd1) fail($sformatf("stalled miss request carries entry %0d, expected 1", miss_req_id[1:0]));
        miss_ready_percent = 100;
        fill_all();
        miss_ready_percent = 0;
        expect_fetch(asid_a, va(page[4], {3'd4, 3'(bank)}), STATUS_MISS);
        expect_fetch(asid_a, va(page[4], {3'd5, 3'(bank)}), STATUS_MISS);
        cycles(4);
        if (miss_req_id[1:0] != 2'd0) fail($sformatf("stalled miss request carries entry %0d, expected 0", miss_req_id[1:0]));
        miss_ready_percent = 100;
        fill_all();
        for (int n = 0; n < 6; n++) begin
          expect_fetch(asid_a, va(page[4], {3'(n), 3'(bank)}), STATUS_HIT);
          expect_fetch(asid_a, va(page[4], {3'(n), 3'(bank)}, 1'b1), STATUS_HIT);
        end
      end

      // L2 stalls with requests of two other banks in the port and stage
      // registers, so a bank's first request waits beside it and its second one
      // in the bank. Entry 1 waits there first, then entry 0, whose earlier fill
      // arrives during the stall. Each id must reach L2 once, with its own line.
      if (entries >= 2) begin
        for (int bank = 0; bank < 8; bank++) begin
          begin_step($sformatf("miss request waiting in bank %0d", bank));
          for (int order = 0; order < 2; order++) begin
            page[4] = map_fresh(asid_a, 2'(order), 2'(bank));
            if (order == 1) expect_miss(asid_a, va(page[4], {3'd0, 3'(bank)}), id[0]);
            miss_ready_percent = 0;
            for (int n = 1; n <= 2; n++) expect_fetch(asid_a, va(page[4], {3'd1, 3'((bank + n) % 8)}), STATUS_MISS);
            expect_fetch(asid_a, va(page[4], {3'd2, 3'(bank)}), STATUS_MISS);
            if (order == 1) begin
              send_beat(id[0], 1'b0);
              send_beat(id[0], 1'b1);
              wait_fills();
              settle();
            end
            expect_fetch(asid_a, va(page[4], {3'd3, 3'(bank)}), STATUS_MISS);
            cycles(12);
            miss_ready_percent = 100;
            fill_all();
            for (int n = 1; n <= 2; n++) expect_fetch(asid_a, va(page[4], {3'd1, 3'((bank + n) % 8)}), STATUS_HIT);
            if (order == 1) expect_fetch(asid_a, va(page[4], {3'd0, 3'(bank)}), STATUS_HIT);
            for (int n = 2; n < 4; n++) expect_fetch(asid_a, va(page[4], {3'(n), 3'(bank)}), STATUS_HIT);
          end
        end
      end

      // With L2 always ready and every bank holding misses, the port sends one
      // request every two edges.
      begin_step("miss request rate of eight banks");
      page[1] = map_fresh(asid_a, 2'd3, 2'd2);
      for (int n = 0; n < entries; n++) begin
        for (int bank = 0; bank < 8; bank++) handles.push_back(fetch_push(asid_a, va(page[1], {3'(n), 3'(bank)})));
      end
      collect_requests(8 * entries, taken);
      foreach (handles[i]) expect_handle(handles[i], STATUS_MISS);
      handles.delete();
      if (taken.size() != 8 * entries) begin
        fail($sformatf("%0d of %0d miss requests of eight banks taken", taken.size(), 8 * entries));
      end else begin
        for (int i = 1; i < taken.size(); i++) begin
          if (taken[i] - taken[i - 1] != MISS_PORT_GAP)
            fail($sformatf("miss requests %0d and %0d of eight banks taken %0d edges apart", i - 1, i, taken[i] - taken[i - 1]));
        end
        miss_request_cycles = real'(taken[$] - taken[0]) / real'(taken.size() - 1);
        miss_rate_seen = 1'b1;
        $display("%0d miss requests of eight banks taken in %0d edges", taken.size(), taken[$] - taken[0] + 1);
      end
      fill_all();
      for (int bank = 0; bank < 8; bank++) expect_fetch(asid_a, va(page[1], {3'd0, 3'(bank)}, 1'b1), STATUS_HIT);

      begin_step("miss requests of one bank");
      for (int n = 0; n < entries; n++) handles.push_back(fetch_push(asid_a, va(page[1], {3'(n + 4), 3'd5})));
      collect_requests(entries, taken);
      foreach (handles[i]) expect_handle(handles[i], STATUS_MISS);
      handles.delete();
      if (taken.size() != entries) fail($sformatf("%0d of %0d miss requests of bank 5 taken", taken.size(), entries));
      else $display("%0d miss requests of bank 5 taken at edges %0d to %0d", entries, taken[0], taken[$]);
      fill_all();

      // Every entry of every bank misses while L2 holds ready low. Each pulse
      // of ready takes one request, and the port registers load the next one
      // from the stage at the following edge.
      begin_step("miss requests of eight banks behind a long stall");
      miss_ready_percent = 0;
      page[0] = map_fresh(asid_b, 2'd2, 2'd1);
      for (int n = 0; n < entries; n++) begin
        for (int bank = 0; bank < 8; bank++) handles.push_back(fetch_push(asid_b, va(page[0], {3'(n), 3'(bank)})));
      end
      foreach (handles[i]) expect_handle(handles[i], STATUS_MISS);
      handles.delete();
      cycles(160);
      if (!miss_req_valid) fail("no miss request on the port during the stall");
      for (int pulse = 0; pulse < 4; pulse++) begin
        miss_ready_percent = 100;
        cycle();
        miss_ready_percent = 0;
        cycles(2);
        if (!miss_req_valid || miss_shown_edge != miss_taken_edge + 1)
          fail($sformatf("miss request taken at edge %0d after a stall, the next one not on the port at edge %0d",
                         miss_taken_edge, miss_taken_edge + 1));
        cycles(24);
      end
      miss_ready_percent = 100;
      start = now;
      while (expected_request.size() > 0 && now - start < WAIT_LIMIT) cycle();
      settle();
      for (int n = 0; n < entries; n++) begin
        for (int bank = 0; bank < 8; bank++) begin
          addr = va(page[0], {3'(n), 3'(bank)});
          if (requests_for(asid_b, addr) != 1)
            fail($sformatf("line %h sent %0d miss requests behind the stall", addr, requests_for(asid_b, addr)));
        end
      end
      fill_all();
      for (int bank = 0; bank < 8; bank++) expect_fetch(asid_b, va(page[0], {3'(entries - 1), 3'(bank)}), STATUS_HIT);
    endtask

    static task test_snoop();
      logic [15:0] asid_a;
      logic [15:0] asid_b;
      vpage_t vpage;
      vpage_t synonym;
      logic [38:0] addr[8];
      int id[8];
      int seq[4];
      int entries;
      logic [1:0] status;

      asid_a = 16'h0101;
      asid_b = 16'h0202;

      begin_step("invalidate hit and miss");
      addr[0] = va(map_fresh(asid_a, 2'd0, 2'd0), 6'd1);
      cache_line(asid_a, addr[0]);
      expect_isolated_invalidate(current_line(asid_a, addr[0]), ACK_HIT);
      expect_miss(asid_a, addr[0], id[0]);
      fill(id[0]);
      expect_fetch(asid_a, addr[0], STATUS_HIT);
      expect_isolated_invalidate({fresh_ppage(2'd0), 6'd1}, ACK_MISS);
      expect_fetch(asid_a, addr[0], STATUS_HIT);

      begin_step("snoop after a buffered fill");
      addr[1] = va(map_fresh(asid_a, 2'd1, 2'd1), 6'd2);
      expect_miss(asid_a, addr[1], id[1]);
      send_beat(id[1], 1'b0);
      cycle();
      send_beat(id[1], 1'b1);
      cycle();
      seq[0] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[1]), 6'd0});
      expect_ack(seq[0], ACK_HIT);
      expect_fetch(asid_a, addr[1], STATUS_MISS);
      fill_all();

      begin_step("snoop with the first beat");
      addr[2] = va(map_fresh(asid_a, 2'd2, 2'd2), 6'd3);
      expect_miss(asid_a, addr[2], id[2]);
      send_beat(id[2], 1'b1);
      seq[0] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[2]), 6'd0});
      cycles(12);
      if (ack_status.exists(seq[0])) fail("snoop acknowledged before the second beat of a fill that it must wait for");
      send_beat(id[2], 1'b0);
      expect_ack(seq[0], ACK_HIT);
      expect_fetch(asid_a, addr[2], STATUS_MISS);
      fill_all();

      begin_step("snoop before the first beat");
      addr[3] = va(map_fresh(asid_a, 2'd3, 2'd3), 6'd4);
      expect_miss(asid_a, addr[3], id[3]);
      seq[0] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[3]), 6'd0});
      cycle();
      send_beat(id[3], 1'b0);
      send_beat(id[3], 1'b1);
      expect_late_fill(seq[0], asid_a, addr[3]);

      // The invalidate waits in the queue behind a sweep while its line's
      // fill, sent after it, is written.
      begin_step("fill after a queued snoop");
      addr[4] = va(map_fresh(asid_a, 2'd2, 2'd1), 6'd8);
      expect_miss(asid_a, addr[4], id[4]);
      seq[0] = send_snoop(OP_SWEEP, 44'(asid_b));
      seq[1] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[4]), 6'd0});
      cycles(3);
      send_beat(id[4], 1'b0);
      send_beat(id[4], 1'b1);
      expect_ack(seq[0], ACK_DONE);
      expect_late_fill(seq[1], asid_a, addr[4]);

      // the same behind a sweep, for an injection
      begin_step("fill after a queued injection");
      addr[4] = va(map_fresh(asid_a, 2'd3, 2'd1), 6'd10);
      expect_miss(asid_a, addr[4], id[4]);
      seq[0] = send_snoop(OP_SWEEP, 44'(asid_b));
      seq[1] = send_snoop(OP_INJECT, inject_addr(current_line(asid_a, addr[4]), 1'b0, ARRAY_TAG));
      cycles(3);
      send_beat(id[4], 1'b0);
      send_beat(id[4], 1'b1);
      expect_ack(seq[0], ACK_DONE);
      wait_ack(seq[1], status);
      wait_fills();
      settle();
      expect_fetch(asid_a, addr[4], status == ACK_DONE ? STATUS_HARDWARE_ERROR : STATUS_HIT);
      $display("fill after the injection at edge %0d written %0s the probe", packet_accept[seq[1]],
               status == ACK_DONE ? "before" : "after");
      fill_all();

      begin_step("two synonym fills then a snoop");
      find_entries(asid_a, 3'd5, entries);
      if (entries >= 2) begin
        vpage = map_fresh(asid_a, 2'd0, 2'd1);
        synonym = fresh_vpage(2'd2);
        set_mapping(asid_b, synonym, page_table[page_key(asid_a, vpage)].ppage);
        addr[4] = va(vpage, 6'd5);
        addr[5] = va(synonym, 6'd5);
        expect_miss(asid_a, addr[4], id[4]);
        expect_miss(asid_b, addr[5], id[5]);
        send_beat(id[4], 1'b0);
        send_beat(id[4], 1'b1);
        send_beat(id[5], 1'b1);
        send_beat(id[5], 1'b0);
        wait_fills();
        seq[0] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[4]), 6'd0});
        expect_ack(seq[0], ACK_HIT);
        expect_fetch(asid_a, addr[4], STATUS_MISS);
        expect_fetch(asid_b, addr[5], STATUS_MISS);
        fill_all();

        // second fill buffered while the first is written
        expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
        expect_miss(asid_a, addr[4], id[4]);
        expect_miss(asid_b, addr[5], id[5]);
        send_beat(id[4], 1'b0);
        send_beat(id[4], 1'b1);
        send_beat(id[5], 1'b0);
        cycles(3);
        send_beat(id[5], 1'b1);
        seq[0] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[4]), 6'd0});
        expect_ack(seq[0], ACK_HIT);
        expect_fetch(asid_a, addr[4], STATUS_MISS);
        expect_fetch(asid_b, addr[5], STATUS_MISS);
        fill_all();
      end else begin
        $display("one fill-buffer entry a bank: no two fills of one line can be buffered together");
      end

      begin_step("snoop of a fill released by a sweep");
      addr[6] = va(map_fresh(asid_a, 2'd1, 2'd3), 6'd6);
      expect_miss(asid_a, addr[6], id[6]);
      expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
      send_beat(id[6], 1'b0);
      seq[0] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[6]), 6'd0});
      cycle();
      send_beat(id[6], 1'b1);
      expect_ack(seq[0], ACK_MISS);
      expect_miss(asid_a, addr[6], id[6]);
      fill_all();

      begin_step("snoop of a fill released by invalidate all");
      addr[7] = va(map_fresh(asid_b, 2'd2, 2'd0), 6'd7);
      expect_miss(asid_b, addr[7], id[7]);
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      send_beat(id[7], 1'b0);
      send_beat(id[7], 1'b1);
      cycle();
      seq[0] = send_snoop(OP_INVALIDATE, {current_line(asid_b, addr[7]), 6'd0});
      expect_ack(seq[0], ACK_MISS);
      expect_miss(asid_b, addr[7], id[7]);
      fill_all();

      begin_step("snoop of an error fill");
      vpage = fresh_vpage(2'd3);
      set_mapping(asid_a, vpage, 32'h0, 1'b0, FILL_DENIED);
      addr[0] = va(vpage, 6'd9);
      expect_miss(asid_a, addr[0], id[0]);
      send_beat(id[0], 1'b0);
      seq[0] = send_snoop(OP_INVALIDATE, {38'(9), 6'd0});
      cycles(2);
      send_beat(id[0], 1'b1);
      expect_ack(seq[0], ACK_HIT);
      expect_miss(asid_a, addr[0], id[0]);
      fill_all();
      expect_fetch(asid_a, addr[0], STATUS_ACCESS_FAULT);

      // the first invalidate waits in bank 1 while later ones in banks 2 to 4 could finish
      begin_step("acknowledge order behind a waiting snoop");
      addr[1] = va(map_fresh(asid_a, 2'd0, 2'd2), 6'd1);
      addr[2] = va(map_fresh(asid_a, 2'd1, 2'd2), 6'd2);
      addr[3] = va(map_fresh(asid_b, 2'd2, 2'd2), 6'd3);
      addr[4] = va(map_fresh(asid_b, 2'd3, 2'd2), 6'd4);
      cache_line(asid_a, addr[2]);
      cache_line(asid_b, addr[4]);
      expect_miss(asid_a, addr[1], id[1]);
      send_beat(id[1], 1'b0);
      seq[0] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[1]), 6'd0});
      seq[1] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr[2]), 6'd0});
      seq[2] = send_snoop(OP_INVALIDATE, {current_line(asid_b, addr[3]), 6'd0});
      seq[3] = send_snoop(OP_INVALIDATE, {current_line(asid_b, addr[4]), 6'd0});
      cycles(16);
      if (ack_status.exists(seq[0])) fail("snoop acknowledged before the fill that it waits for");
      send_beat(id[1], 1'b1);
      expect_ack(seq[0], ACK_HIT);
      expect_ack(seq[1], ACK_HIT);
      expect_ack(seq[2], ACK_MISS);
      expect_ack(seq[3], ACK_HIT);
      expect_fetch(asid_a, addr[1], STATUS_MISS);
      expect_fetch(asid_a, addr[2], STATUS_MISS);
      expect_fetch(asid_b, addr[4], STATUS_MISS);
      fill_all();

      begin_step("overlapping invalidates in four banks");
      for (int n = 0; n < 4; n++) begin
        addr[n] = va(map_fresh(n % 2 == 1 ? asid_b : asid_a, 2'(n), 2'(n)), {3'd1, 3'(n)});
        if (n != 1) cache_line(n % 2 == 1 ? asid_b : asid_a, addr[n]);
      end
      wait_idle();
      for (int n = 0; n < 4; n++) seq[n] = send_snoop(OP_INVALIDATE, {current_line(n % 2 == 1 ? asid_b : asid_a, addr[n]), 6'd0});
      expect_ack(seq[0], ACK_HIT);
      expect_ack(seq[1], ACK_MISS);
      expect_ack(seq[2], ACK_HIT);
      expect_ack(seq[3], ACK_HIT);
      for (int n = 0; n < 4; n++) expect_fetch(n % 2 == 1 ? asid_b : asid_a, addr[n], STATUS_MISS);
      fill_all();
    endtask

    static task test_sweep();
      logic [15:0] asid_a;
      logic [15:0] asid_b;
      logic [38:0] own[8];
      logic [38:0] shared[2];
      logic [38:0] other[4];
      logic [38:0] addr;
      logic [38:0] marked_private;
      logic [38:0] marked_global;
      int private_id;
      int global_id;
      int held_id[MAX_ENTRIES];
      logic [38:0] resident[];
      int entries;
      int count;
      int id;
      int seq;
      int handles[$];
      longint accept;

      asid_a = 16'h0a0a;
      asid_b = 16'h0b0b;
      resident = new[4];

      begin_step("sweep of one ASID");
      for (int n = 0; n < 8; n++) begin
        own[n] = va(map_fresh(asid_a, 2'(n), 2'(n + 1)), {3'(n), 3'(n)});
        cache_line(asid_a, own[n]);
      end
      for (int n = 0; n < 2; n++) begin
        shared[n] = va(map_fresh(asid_a, 2'(n), 2'(n), 1'b1), {3'd2, 3'(n + 3)});
        cache_line(asid_a, shared[n]);
      end
      for (int n = 0; n < 4; n++) begin
        other[n] = va(map_fresh(asid_b, 2'(n), 2'(n + 2)), {3'd3, 3'(2 * n)});
        cache_line(asid_b, other[n]);
      end
      expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
      for (int n = 0; n < 8; n++) expect_fetch(asid_a, own[n], STATUS_MISS);
      for (int n = 0; n < 2; n++) begin
        expect_fetch(asid_a, shared[n], STATUS_HIT);
        expect_fetch(asid_b, shared[n], STATUS_HIT);
      end
      for (int n = 0; n < 4; n++) expect_fetch(asid_b, other[n], STATUS_HIT);
      fill_all();

      begin_step("sweep with a fill outstanding");
      addr = va(map_fresh(asid_a, 2'd1, 2'd1), 6'd9);
      expect_miss(asid_a, addr, id);
      expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
      expect_fetch(asid_a, addr, STATUS_RETRY);
      fill(id);
      expect_miss(asid_a, addr, id);
      fill(id);
      expect_fetch(asid_a, addr, STATUS_HIT);

      begin_step("global fill with a sweep mark");
      addr = va(map_fresh(asid_a, 2'd2, 2'd3, 1'b1), 6'd10);
      expect_miss(asid_a, addr, id);
      expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
      expect_fetch(asid_a, addr, STATUS_RETRY);
      fill(id);
      expect_fetch(asid_a, addr, STATUS_HIT);
      expect_fetch(asid_b, addr, STATUS_HIT);

      begin_step("sweep while a fill is written");
      for (int offset = 0; offset < 6; offset++) begin
        addr = va(map_fresh(asid_a, 2'(offset), 2'(offset + 2)), {3'(offset), 3'd6});
        expect_miss(asid_a, addr, id);
        send_beat(id, 1'b0);
        cycle();
        send_beat(id, 1'b1);
        cycles(offset);
        expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
        expect_fetch(asid_a, addr, STATUS_MISS);
        fill_all();
        addr = va(map_fresh(asid_a, 2'(offset), 2'(offset + 1), 1'b1), {3'(offset), 3'd7});
        expect_miss(asid_a, addr, id);
        send_beat(id, 1'b1);
        cycle();
        send_beat(id, 1'b0);
        cycles(offset);
        expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
        settle();
        expect_fetch(asid_b, addr, STATUS_HIT);
      end

      // Lookups in the middle of the scan must retry, hits included, and an
      // uncached line gets no miss request.
      // the sweep mark in either entry: the global fill is written, the private one is not
      for (int order = 0; order < 16; order++) begin
        if (order % 2 == 0) begin_step($sformatf("marked fills in each entry of bank %0d", order / 2));
        marked_private = va(map_fresh(asid_a, 2'(order), 2'(order + 1)), {3'd4, 3'(order / 2)});
        marked_global = va(map_fresh(asid_a, 2'(order + 1), 2'(order + 2), 1'b1), {3'd5, 3'(order / 2)});
        if (order % 2 == 0) begin
          expect_miss(asid_a, marked_private, private_id);
          expect_miss(asid_a, marked_global, global_id);
        end else begin
          expect_miss(asid_a, marked_global, global_id);
          expect_miss(asid_a, marked_private, private_id);
        end
        expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
        send_beat(private_id, 1'b0);
        send_beat(global_id, 1'b1);
        send_beat(private_id, 1'b1);
        send_beat(global_id, 1'b0);
        wait_fills();
        settle();
        expect_fetch(asid_b, marked_global, STATUS_HIT);
        expect_fetch(asid_a, marked_global ^ 39'h20, STATUS_HIT);
        expect_absent(asid_a, marked_private);
        fill_all();
        expect_fetch(asid_a, marked_private, STATUS_HIT);
      end

      // A marked entry is released unwritten once its beats are in, also when
      // it was the last entry written. Its line stays absent, and the bank takes as
      // many misses as before.
      for (int bank = 0; bank < 8; bank++) begin
        begin_step($sformatf("entries of bank %0d released after marked fills", bank));
        find_entries(asid_b, 3'(bank), entries);
        for (int mark = 0; mark < 2; mark++) begin
          for (int held = 0; held < entries; held++) begin
            for (int n = 0; n < held; n++)
              expect_miss(asid_b, va(map_fresh(asid_b, 2'd2, 2'd1), {3'(n), 3'(bank)}), held_id[n]);
            addr = va(map_fresh(asid_a, 2'd1, 2'd2), {3'd6, 3'(bank)});
            cache_line(asid_a, addr);
            addr = va(map_fresh(asid_a, 2'd1, 2'd3), {3'd7, 3'(bank)});
            expect_miss(asid_a, addr, id);
            expect_snoop(mark == 0 ? OP_SWEEP : OP_INVALIDATE_ALL, 44'(asid_a), ACK_DONE);
            send_beat(id, 1'b1);
            send_beat(id, 1'b0);
            wait_fills();
            settle();
            for (int n = 0; n < held; n++) fill(held_id[n]);
            expect_absent(asid_a, addr);
            fill_all();
            find_entries(asid_b, 3'(bank), count);
            if (count != entries)
              fail($sformatf("bank %0d took %0d misses after a marked fill, %0d before", bank, count, entries));
          end
        end
      end

      // A private fill with the sweep mark is released without taking the bank,
      // so a full set of another ASID loses no line to it, in either entry.
      for (int bank = 0; bank < 8; bank++) begin
        for (int held = 0; held < entries; held++) begin
          begin_step($sformatf("marked fill into a full set of bank %0d, entry %0d", bank, held));
          for (int way = 0; way < 4; way++) begin
            resident[way] = va(map_fresh(asid_b, 2'd2, 2'(way)), {3'(4 + held), 3'(bank)});
            cache_line(asid_b, resident[way]);
          end
          for (int n = 0; n < held; n++)
            expect_miss(asid_b, va(map_fresh(asid_b, 2'd3, 2'(n)), {3'(n), 3'(bank)}), held_id[n]);
          addr = va(map_fresh(asid_a, 2'd2, 2'd0), {3'(4 + held), 3'(bank)});
          expect_miss(asid_a, addr, id);
          expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
          send_beat(id, 1'b0);
          send_beat(id, 1'b1);
          wait_fills();
          settle();
          expect_hits(asid_b, resident);
          for (int n = 0; n < held; n++) fill(held_id[n]);
          expect_absent(asid_a, addr);
          fill_all();
        end
      end

      begin_step("lookups during the scan");
      wait_idle();
      addr = va(map_fresh(asid_b, 2'd3, 2'd3), 6'd13);
      seq = send_snoop(OP_SWEEP, 44'(asid_a));
      for (int n = 0; n < 48; n++) begin
        handles.push_back(fetch_push(asid_b, n % 4 == 3 ? addr : other[n % 4] ^ (39'(n % 2) << 5)));
        cycle();
      end
      expect_ack(seq, ACK_DONE);
      foreach (handles[i]) begin
        wait_fetch(handles[i]);
        accept = fetches[handles[i]].accept;
        if (accept >= packet_accept[seq] + 6 && accept <= ack_edge[seq] - 6 && fetches[handles[i]].status != STATUS_RETRY)
          fail($sformatf("lookup accepted %0d edges into a sweep answered %s", accept - packet_accept[seq],
                         status_name(fetches[handles[i]].status)));
        fetches.delete(handles[i]);
      end
      fill_all();
    endtask

    static task test_flush();
      logic [15:0] asid_a;
      logic [15:0] asid_b;
      logic [38:0] old[6];
      logic [38:0] buffered[4];
      vpage_t shared;
      int id[4];
      int seq;
      mapping_t map;

      asid_a = 16'h0c01;
      asid_b = 16'h0c02;

      begin_step("cached and buffered lines");
      for (int n = 0; n < 6; n++) begin
        old[n] = va(map_fresh(n >= 4 ? asid_b : asid_a, 2'(n), 2'(n + 3), n == 3), {3'(n), 3'(n)});
        cache_line(n >= 4 ? asid_b : asid_a, old[n]);
      end
      shared = map_fresh(asid_a, 2'd1, 2'd2, 1'b1);
      buffered[0] = va(map_fresh(asid_a, 2'd2, 2'd0), 6'd9);
      buffered[1] = va(shared, 6'd10);
      buffered[2] = va(map_fresh(asid_b, 2'd0, 2'd1), 6'd11);
      buffered[3] = va(map_fresh(asid_a, 2'd3, 2'd2), 6'd12);
      for (int n = 0; n < 4; n++) expect_miss(n == 2 ? asid_b : asid_a, buffered[n], id[n]);

      // the global page gets a new translation that only the flush makes safe
      begin_step("invalidate all with buffered fills");
      send_beat(id[0], 1'b0);
      send_beat(id[0], 1'b1);
      send_beat(id[1], 1'b1);
      send_beat(id[1], 1'b0);
      wait_fills();
      map.ppage = fresh_ppage(2'd3);
      map.global = 1'b1;
      map.fault = 2'd0;
      remap(page_key(asid_a, shared), map, 1'b1);
      send_beat(id[2], 1'b0);
      seq = send_snoop(OP_INVALIDATE_ALL, 44'd0);
      expect_ack(seq, ACK_DONE);
      send_beat(id[2], 1'b1);
      send_beat(id[3], 1'b0);
      send_beat(id[3], 1'b1);
      wait_fills();
      settle();

      begin_step("nothing old after invalidate all");
      for (int n = 0; n < 6; n++) expect_fetch(n >= 4 ? asid_b : asid_a, old[n], STATUS_MISS);
      fill_all();
      for (int n = 0; n < 4; n++) expect_fetch(n == 2 ? asid_b : asid_a, buffered[n], STATUS_MISS);
      fill_all();
      for (int n = 0; n < 6; n++) expect_fetch(n >= 4 ? asid_b : asid_a, old[n], STATUS_HIT);
      for (int n = 0; n < 4; n++) expect_fetch(n == 2 ? asid_b : asid_a, buffered[n], STATUS_HIT);
      expect_fetch(asid_b, buffered[1], STATUS_HIT);
    endtask

    // Six lines that share one 4-way set: after the fifth and the sixth fill
    // exactly four hit, and invalidates agree with the fetches. A line that
    // misses here keeps its entry without a fill, which no snoop waits for.
    static task overfill(logic [15:0] owners[6], logic [38:0] lines[6]);
      bit present[6];
      int id;
      int count;
      logic [2:0] status;
      for (int n = 0; n < 4; n++) cache_line(owners[n], lines[n]);
      for (int n = 4; n < 6; n++) begin
        fill_all();
        expect_miss(owners[n], lines[n], id);
        fill(id);
        expect_fetch(owners[n], lines[n], STATUS_HIT);
        count = 0;
        for (int m = 0; m <= n; m++) begin
          fetch(owners[m], lines[m], status);
          present[m] = status == STATUS_HIT;
          count += int'(present[m]);
        end
        if (count != 4) fail($sformatf("%0d of %0d lines in one 4-way set hit", count, n + 1));
      end
      wait_quiet();
      for (int n = 0; n < 6; n++)
        expect_snoop(OP_INVALIDATE, {current_line(owners[n], lines[n]), 6'd0}, present[n] ? ACK_HIT : ACK_MISS);
      fill_all();
    endtask

    static task test_synonym();
      logic [15:0] asid_a;
      logic [15:0] asid_b;
      vpage_t first;
      vpage_t second;
      logic [38:0] one;
      logic [38:0] two;
      logic [38:0] lines[6];
      logic [15:0] owners[6];
      int id;
      int count;
      logic [2:0] status;
      logic [31:0] ppage;
      logic [38:0] addr;
      line_t private_line;
      line_t global_line;
      mapping_t private_map;
      stale_map_t conflict;
      int pair_low[8];
      int pair_high[8];
      int handle;

      asid_a = 16'h0d01;
      asid_b = 16'h0d02;
      pair_low = '{1, 0, 2, 0, 1, 0, 1, 0};
      pair_high = '{2, 1, 3, 3, 3, 2, 2, 1};

      for (int pass = 0; pass < 2; pass++) begin
        begin_step(pass == 0 ? "synonyms in one ASID" : "synonyms in two ASIDs");
        first = map_fresh(asid_a, 2'd0, 2'd1);
        ppage = page_table[page_key(asid_a, first)].ppage;
        second = pass == 0 ? fresh_vpage(2'd2) : first;
        set_mapping(pass == 0 ? asid_a : asid_b, second, ppage);
        one = va(first, 6'd21);
        two = va(second, 6'd21);
        cache_line(asid_a, one);
        expect_miss(pass == 0 ? asid_a : asid_b, two, id);
        fill(id);
        expect_fetch(pass == 0 ? asid_a : asid_b, two, STATUS_HIT);
        expect_fetch(pass == 0 ? asid_a : asid_b, two ^ 39'h20, STATUS_HIT);
        expect_miss(asid_a, one, id);
        expect_fetch(pass == 0 ? asid_a : asid_b, two, STATUS_HIT);
        expect_snoop(OP_INVALIDATE, {ppage, 6'd21, 6'd0}, ACK_HIT);
        expect_fetch(pass == 0 ? asid_a : asid_b, two, STATUS_MISS);
        expect_fetch(asid_a, one, STATUS_MISS);
        fill_all();
        fetch(asid_a, one, status);
        count = status == STATUS_HIT;
        fetch(pass == 0 ? asid_a : asid_b, two, status);
        count += status == STATUS_HIT;
        if (count != 1) fail($sformatf("%0d copies of one physical line after both fills", count));
        fill_all();
      end

      // six lines of one virtual set, in different reverse sets
      begin_step("eviction in a virtual set");
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      for (int n = 0; n < 6; n++) begin
        owners[n] = asid_a;
        lines[n] = va(map_fresh(asid_a, 2'd1, 2'(n)), 6'd22);
      end
      overfill(owners, lines);

      // six lines of one reverse set, in different virtual sets
      begin_step("eviction in a reverse set");
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      for (int n = 0; n < 6; n++) begin
        owners[n] = n < 4 ? asid_a : asid_b;
        lines[n] = va(map_fresh(owners[n], 2'(n), 2'd2), 6'd23);
      end
      overfill(owners, lines);

      // One page private in ASID A and global through ASID B, which software must
      // not do: A's fetch then matches two ways, and either line may come back, but
      // no other line of the set. The scoreboard keeps A's own translation as a
      // second legal answer. The pair of ways and the filler lines turn with the bank.
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      for (int bank = 0; bank < 8; bank++) begin
        begin_step($sformatf("page private in one ASID and global in another, ways %0d and %0d of bank %0d",
                             pair_low[bank], pair_high[bank], bank));
        first = map_fresh(asid_a, 2'd1, 2'd0);
        addr = va(first, {3'd5, 3'(bank)});
        for (int way = 0; way < 4; way++) begin
          if (way == pair_low[bank]) begin
            cache_line(asid_a, addr);
          end else if (way == pair_high[bank]) begin
            private_map = page_table[page_key(asid_a, first)];
            set_mapping(asid_b, first, fresh_ppage(2'd1), 1'b1);
            conflict.key = page_key(asid_a, first);
            conflict.map = private_map;
            conflict.kill_seq = -1;
            conflict.kill_edge = -1;
            stale_maps.push_back(conflict);
            cache_line(asid_b, addr);
          end else begin
            cache_line(asid_a, va(map_fresh(asid_a, 2'd1, 2'(way)), {3'd5, 3'(bank)}));
          end
        end
        private_line = line_of(private_map, addr);
        global_line = current_line(asid_b, addr);
        for (int half = 0; half < 2; half++) begin
          handle = fetch_push(asid_a, addr ^ (39'(half) << 5));
          cycle();
          wait_fetch(handle);
          if (fetches[handle].status != STATUS_HIT)
            fail($sformatf("fetch of %h asid %h matching two ways answered %s", addr, asid_a,
                           status_name(fetches[handle].status)));
          else if (fetches[handle].data !== block_data(private_line, version_of(private_line), 1'(half)) &&
                   fetches[handle].data !== block_data(global_line, version_of(global_line), 1'(half)))
            fail($sformatf("fetch of %h asid %h matching two ways returned %s", addr, asid_a,
                           describe_block(fetches[handle].data)));
          fetches.delete(handle);
          expect_fetch(asid_b, addr ^ (39'(half) << 5), STATUS_HIT);
        end
      end
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      foreach (stale_maps[i]) if (stale_maps[i].kill_seq < 0) stale_maps[i].kill_edge = now;

      // pseudo-LRU under fills alone, in every set of every bank
      for (int v = 0; v < 32; v++) begin
        begin_step($sformatf("pseudo-LRU order of fills, virtual set %0d and reverse set %0d", v, v ^ 4));
        fill_order(16'h0d03, v);
      end
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);

      // victim sweeps
      begin_step("empty cache for the victim sweeps");
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      begin_step("full grid in all eight banks");
      fill_grid(asid_b);
      for (int pass = 0; pass < 2; pass++) begin
        begin_step($sformatf("reverse pseudo-LRU victims, pass %0d", pass));
        reverse_victims(asid_b, pass);
      end
      for (int way = 0; way < 4; way++) begin
        begin_step($sformatf("virtual pseudo-LRU victims in way %0d", way));
        virtual_victims(asid_b, way);
      end

      // the check invalidates the grid, so it runs once after the last pass
      begin_step("reverse entries after the victim sweeps");
      expect_grid_cached();
    endtask

    static task test_parity();
      logic [15:0] asid_a;
      logic [15:0] asid_b;
      logic [38:0] one;
      logic [38:0] two;
      logic [38:0] three;
      logic [38:0] synonym;
      logic [38:0] neighbour;
      logic [38:0] foreign;
      logic [38:0] denied;
      logic [38:0] target;
      logic [38:0] stream;
      line_t line;
      vpage_t vpage;
      int id;
      int seq;
      int handles[$];
      string sweep_name[4];

      asid_a = 16'h0e01;
      asid_b = 16'h0e02;
      sweep_name = '{"tag check", "data check", "invalidate", "reverse tag injection"};

      begin_step("configuration write");
      expect_snoop(OP_CONFIGURE, 44'(CHECKS_ON), ACK_DONE);
      one = va(map_fresh(asid_a, 2'd0, 2'd1), 6'd25);
      two = va(map_fresh(asid_a, 2'd0, 2'd2), 6'd25);
      three = va(map_fresh(asid_a, 2'd1, 2'd3), 6'd26);
      cache_line(asid_a, one);
      cache_line(asid_a, two);
      cache_line(asid_a, three);

      begin_step("virtual tag injection");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_TAG), ACK_DONE);
      expect_fetch(asid_a, one, STATUS_HARDWARE_ERROR);
      expect_miss(asid_a, one, id);
      fill(id);
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_fetch(asid_a, two, STATUS_HIT);

      begin_step("virtual tag injection seen from another way");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b1, ARRAY_TAG), ACK_DONE);
      expect_fetch(asid_a, two, STATUS_HARDWARE_ERROR);
      expect_miss(asid_a, one, id);
      expect_fetch(asid_a, two, STATUS_HIT);
      fill(id);
      expect_fetch(asid_a, one, STATUS_HIT);

      begin_step("data injection");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, three), 1'b1, ARRAY_DATA), ACK_DONE);
      expect_fetch(asid_a, three, STATUS_HIT);
      expect_fetch(asid_a, three ^ 39'h20, STATUS_HARDWARE_ERROR);
      cycles(4);
      expect_miss(asid_a, three, id);
      fill(id);
      expect_fetch(asid_a, three ^ 39'h20, STATUS_HIT);

      // the second inverts the parity bit back
      begin_step("two injections into one word");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, three), 1'b1, ARRAY_DATA), ACK_DONE);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, three), 1'b1, ARRAY_DATA), ACK_DONE);
      expect_fetch(asid_a, three ^ 39'h20, STATUS_HIT);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_TAG), ACK_DONE);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_TAG), ACK_DONE);
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_fetch(asid_a, two, STATUS_HIT);

      // data parity is not checked on a line that carries a fault
      begin_step("data injection into a denied line");
      vpage = fresh_vpage(2'd1);
      set_mapping(asid_a, vpage, 32'h0, 1'b0, FILL_DENIED);
      denied = va(vpage, 6'd40);
      expect_miss(asid_a, denied, id);
      fill(id);
      expect_fetch(asid_a, denied, STATUS_ACCESS_FAULT);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, denied), 1'b0, ARRAY_DATA), ACK_DONE);
      expect_fetch(asid_a, denied, STATUS_ACCESS_FAULT);
      cycles(4);
      expect_fetch(asid_a, denied, STATUS_ACCESS_FAULT);
      expect_snoop(OP_INVALIDATE, {current_line(asid_a, denied), 6'd0}, ACK_HIT);

      begin_step("injections that fail");
      line = {fresh_ppage(2'd1), 6'd25};
      expect_snoop(OP_INJECT, inject_addr(line, 1'b0, ARRAY_TAG), ACK_FAILED);
      expect_snoop(OP_INJECT, inject_addr(line, 1'b0, ARRAY_DATA), ACK_FAILED);
      expect_snoop(OP_INJECT, inject_addr(line, 1'b0, ARRAY_REVERSE), ACK_FAILED);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_RESERVED), ACK_FAILED);
      expect_snoop(OP_CONFIGURE, 44'(DATA_CHECK), ACK_DONE);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_TAG), ACK_FAILED);
      expect_snoop(OP_CONFIGURE, 44'(TAG_CHECK), ACK_DONE);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_DATA), ACK_FAILED);
      expect_snoop(OP_CONFIGURE, 44'(CHECKS_ON), ACK_DONE);
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_fetch(asid_a, one ^ 39'h20, STATUS_HIT);

      begin_step("checks disabled after injection");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_TAG), ACK_DONE);
      expect_snoop(OP_CONFIGURE, 44'(DATA_CHECK), ACK_DONE);
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_snoop(OP_CONFIGURE, 44'(CHECKS_ON), ACK_DONE);
      expect_fetch(asid_a, one, STATUS_HARDWARE_ERROR);
      expect_miss(asid_a, one, id);
      fill(id);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_DATA), ACK_DONE);
      expect_snoop(OP_CONFIGURE, 44'(TAG_CHECK), ACK_DONE);
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_snoop(OP_CONFIGURE, 44'(CHECKS_ON), ACK_DONE);
      expect_fetch(asid_a, one, STATUS_HARDWARE_ERROR);
      cycles(4);
      expect_miss(asid_a, one, id);
      fill(id);
      expect_fetch(asid_a, one, STATUS_HIT);

      begin_step("sweep clears a line with a bad tag");
      foreign = va(map_fresh(asid_b, 2'd2, 2'd0), 6'd27);
      cache_line(asid_b, foreign);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_b, foreign), 1'b0, ARRAY_TAG), ACK_DONE);
      expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
      expect_miss(asid_b, foreign, id);
      fill(id);
      expect_fetch(asid_b, foreign, STATUS_HIT);
      cache_line(asid_a, one);

      begin_step("reverse tag injection then a snoop");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_REVERSE), ACK_DONE);
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_snoop(OP_INVALIDATE, {current_line(asid_a, one), 6'd0}, ACK_HIT);
      expect_miss(asid_a, one, id);
      fill(id);
      expect_fetch(asid_a, one, STATUS_HIT);

      begin_step("second reverse tag injection");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_REVERSE), ACK_DONE);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_REVERSE), ACK_FAILED);
      expect_miss(asid_a, one, id);
      fill(id);

      begin_step("synonym fill after reverse tag injection");
      vpage = fresh_vpage(2'd3);
      set_mapping(asid_b, vpage, page_table[page_key(asid_a, one[38:12])].ppage);
      synonym = va(vpage, 6'd25);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_REVERSE), ACK_DONE);
      expect_miss(asid_b, synonym, id);
      fill(id);
      expect_fetch(asid_b, synonym, STATUS_HIT);
      expect_miss(asid_a, one, id);
      expect_snoop(OP_INVALIDATE, {current_line(asid_a, one), 6'd0}, ACK_HIT);
      fill(id);
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_miss(asid_b, synonym, id);
      fill(id);
      expect_fetch(asid_b, synonym, STATUS_HIT);
      expect_miss(asid_a, one, id);
      fill(id);

      // another line of the same reverse set treats the bad entry as its own
      begin_step("other fill after reverse tag injection");
      neighbour = va(map_fresh(asid_a, 2'd2, 2'd1), 6'd25);
      if (current_line(asid_a, neighbour) == current_line(asid_a, one) ||
          current_line(asid_a, neighbour) % 256 != current_line(asid_a, one) % 256)
        fail("bench error: neighbour not in the reverse set");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_REVERSE), ACK_DONE);
      expect_miss(asid_a, neighbour, id);
      fill(id);
      expect_fetch(asid_a, neighbour, STATUS_HIT);
      expect_fetch(asid_a, one, STATUS_MISS);
      fill_all();
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_fetch(asid_a, neighbour, STATUS_HIT);

      // an invalidate of one line also takes the failing entry beside it
      begin_step("snoop of a reverse set with a failing entry");
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, one), 1'b0, ARRAY_REVERSE), ACK_DONE);
      expect_snoop(OP_INVALIDATE, {current_line(asid_a, neighbour), 6'd0}, ACK_HIT);
      expect_fetch(asid_a, neighbour, STATUS_MISS);
      expect_fetch(asid_a, one, STATUS_MISS);
      fill_all();
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_fetch(asid_a, neighbour, STATUS_HIT);

      begin_step("reserved operations");
      for (int op = 5; op < 8; op++) expect_snoop(3'(op), {current_line(asid_a, one), 6'd0}, ACK_FAILED);
      expect_fetch(asid_a, one, STATUS_HIT);
      expect_fetch(asid_a, neighbour, STATUS_HIT);

      // Lookups of another set stream through the bank while it injects. They
      // hit or retry, and the injection lands in its own line.
      begin_step("injections under a stream of lookups");
      for (int array = 0; array < 2; array++) begin
        target = va(map_fresh(asid_a, 2'd2, 2'd0), 6'd45);
        stream = va(map_fresh(asid_a, 2'd3, 2'd2), 6'd37);
        cache_line(asid_a, target);
        cache_line(asid_a, stream);
        seq = send_snoop(OP_INJECT, inject_addr(current_line(asid_a, target), 1'b1, 2'(array)));
        for (int n = 0; n < 24; n++) begin
          handles.push_back(fetch_push(asid_a, stream ^ (39'(n % 2) << 5)));
          cycle();
        end
        expect_ack(seq, ACK_DONE);
        foreach (handles[i]) begin
          wait_fetch(handles[i]);
          if (fetches[handles[i]].status != STATUS_HIT && fetches[handles[i]].status != STATUS_RETRY)
            fail($sformatf("lookup during an injection answered %s", status_name(fetches[handles[i]].status)));
          fetches.delete(handles[i]);
        end
        handles.delete();
        expect_fetch(asid_a, stream, STATUS_HIT);
        expect_fetch(asid_a, stream ^ 39'h20, STATUS_HIT);
        expect_fetch(asid_a, target ^ 39'h20, STATUS_HARDWARE_ERROR);
        cycles(4);
        expect_absent(asid_a, target);
        fill_all();
        expect_fetch(asid_a, target, STATUS_HIT);
      end

      // set and way sweeps
      begin_step("empty cache for the set and way sweeps");
      expect_snoop(OP_CONFIGURE, 44'(CHECKS_ON), ACK_DONE);
      expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      begin_step("full grid in all eight banks");
      fill_grid(asid_b);
      for (int how = 0; how < 4; how++) begin
        begin_step($sformatf("%s in every set and way", sweep_name[how]));
        evict_grid(asid_b, how);
      end

      // the check invalidates the grid, so it runs once after the last pass
      begin_step("reverse entries after the sweeps");
      expect_grid_cached();
    endtask

    static task test_reset_idle();
      logic [15:0] asid;
      logic [38:0] addr[3];
      int handle;
      int entry_handle;
      int seq;
      int id;
      int pulses[2];

      asid = 16'h0f01;
      pulses[0] = RESET_EDGES;
      pulses[1] = 60;
      for (int round = 0; round < 2; round++) begin
        begin_step(round == 0 ? "lines and configuration before reset" : "lines before a long reset");
        addr[0] = va(map_fresh(asid, 2'(round), 2'(round)), 6'd30);
        addr[1] = va(map_fresh(asid, 2'(round + 1), 2'(round + 2), 1'b1), 6'd31);
        cache_line(asid, addr[0]);
        cache_line(asid, addr[1]);
        expect_snoop(OP_CONFIGURE, 44'd0, ACK_DONE);
        expect_snoop(OP_INJECT, inject_addr(current_line(asid, addr[0]), 1'b0, ARRAY_TAG), ACK_FAILED);
        wait_idle();
        cycles(8);

        // a fetch, a beat and a packet at the edge that first samples rst_n low
        begin_step(round == 0 ? "short reset" : "long reset");
        addr[2] = va(map_fresh(asid, 2'd3, 2'd1), 6'd29);
        expect_miss(asid, va(map_fresh(asid, 2'd2, 2'd3), 6'd28), id);
        entry_handle = fetch_push(asid, addr[1]);
        void'(send_snoop(OP_INVALIDATE, {current_line(asid, addr[0]), 6'd0}));
        queue_beat(id, 1'b1);
        rst_next = 1'b0;
        cycle();
        if (!fetches[entry_handle].lost) fail("fetch not accepted at the edge that first samples rst_n low");
        fetches.delete(entry_handle);
        handle = fetch_push(asid, addr[2]);
        seq = send_snoop(OP_INVALIDATE, {current_line(asid, addr[0]), 6'd0});
        queue_bogus_beat({3'd0, 2'd3}, 1'b0, current_line(asid, addr[2]));
        cycles(pulses[round] - 1);
        rst_next = 1'b1;
        release_checks(handle, seq, 1'b1);

        begin_step(round == 0 ? "after a short reset" : "after a long reset");
        expect_handle(handle, STATUS_MISS);
        expect_ack(seq, ACK_MISS);
        fill_all();
        expect_fetch(asid, addr[2], STATUS_HIT);
        expect_fetch(asid, addr[0], STATUS_MISS);
        expect_fetch(asid, addr[1], STATUS_MISS);
        fill_all();
        expect_snoop(OP_INJECT, inject_addr(current_line(asid, addr[0]), 1'b0, ARRAY_TAG), ACK_DONE);
        expect_fetch(asid, addr[0], STATUS_HARDWARE_ERROR);
        expect_miss(asid, addr[0], id);
        fill(id);
        expect_fetch(asid, addr[0], STATUS_HIT);
      end
    endtask

    static task test_reset_traffic();
      logic [15:0] asid;
      logic [38:0] addr;
      int handle;
      int seq;
      int ids[$];

      setup_universe();
      asid = 16'h0f0f;
      for (int round = 0; round < 3; round++) begin
        begin_step($sformatf("traffic before reset %0d", round));
        random_traffic(40);
        cycles(300 + $urandom_range(200));

        // misses outstanding, beats buffered, packets queued
        l2_auto = 1'b0;
        cycles(30);
        foreach (misses[id]) ids.push_back(id);
        foreach (ids[i]) if (i % 2 == 0 && misses[ids[i]].queued == 2'b00) queue_beat(ids[i], 1'($urandom_range(1)));
        ids.delete();
        if (round == 1) void'(send_snoop(OP_SWEEP, 44'(universe_asid[0])));
        repeat (3) void'(send_snoop(OP_INVALIDATE, {pick_line(), 6'd0}));
        if (round == 2) void'(send_snoop(OP_INJECT, inject_addr(pick_line(), 1'b0, ARRAY_DATA)));
        cycles(2 + 3 * round);

        begin_step($sformatf("reset %0d in traffic", round));
        addr = va(map_fresh(asid, 2'(round), 2'(round)), 6'(round + 8));
        rst_next = 1'b0;
        cycle();
        directed_mode();
        fetch_queue.delete();
        handle = fetch_push(asid, addr);
        seq = send_snoop(OP_INVALIDATE, {current_line(asid, addr), 6'd0});
        cycles(RESET_EDGES + $urandom_range(30));
        rst_next = 1'b1;
        release_checks(handle, seq, 1'b0);
        expect_handle(handle, STATUS_MISS);
        expect_ack(seq, ACK_MISS);
        fill_all();
        expect_fetch(asid, addr, STATUS_HIT);
        random_traffic(40);
        cycles(200);
      end
      begin_step("traffic after the resets");
      cycles(400);
    endtask

    static task test_random();
      begin_step("random traffic");
      setup_universe();
      random_traffic(30);
      cycles(4000);
      begin_step("random traffic, slow L2");
      fill_delay_max = 60;
      beat_gap_max = 20;
      miss_ready_percent = 50;
      cycles(3000);
      begin_step("random traffic, busy snoop channel");
      fill_delay_max = 16;
      beat_gap_max = 3;
      miss_ready_percent = 95;
      traffic_permille = 120;
      cycles(3000);
    endtask

    static task test_models();
      logic [15:0] asid_a;
      logic [15:0] asid_b;
      logic [38:0] addr;
      logic [38:0] synonym;
      logic [38:0] other;
      logic [38:0] lines[3];
      vpage_t vpage;
      vpage_t synonym_page;
      line_t line;
      logic [2:0] status;
      logic [1:0] ack;
      int id;
      int seq;
      int ids[2];
      int seqs[2];
      int entries;
      int missing;
      int reached;
      longint start;

      asid_a = 16'h1001;
      asid_b = 16'h1002;

      begin_step("fill and snoop of one line in one cycle");
      addr = va(map_fresh(asid_a, 2'd0, 2'd3), 6'd33);
      expect_miss(asid_a, addr, id);
      send_beat(id, 1'b0);
      seq = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr), 6'd0});
      cycle();
      send_beat(id, 1'b1);
      expect_ack(seq, ACK_HIT);
      expect_miss(asid_a, addr, id);
      fill(id);

      begin_step("snoop with the second beat");
      addr = va(map_fresh(asid_a, 2'd1, 2'd2), 6'd34);
      expect_miss(asid_a, addr, id);
      send_beat(id, 1'b1);
      cycle();
      send_beat(id, 1'b0);
      seq = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr), 6'd0});
      expect_ack(seq, ACK_HIT);
      expect_miss(asid_a, addr, id);
      fill(id);

      begin_step("snoop one cycle before the fill");
      addr = va(map_fresh(asid_a, 2'd2, 2'd1), 6'd35);
      expect_miss(asid_a, addr, id);
      seq = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr), 6'd0});
      cycle();
      send_beat(id, 1'b0);
      send_beat(id, 1'b1);
      expect_late_fill(seq, asid_a, addr);

      begin_step("sweep racing a fill");
      for (int global = 0; global < 2; global++) begin
        addr = va(map_fresh(asid_a, 2'(global + 1), 2'd0, 1'(global)), 6'(36 + global));
        expect_miss(asid_a, addr, id);
        send_beat(id, 1'b0);
        cycle();
        send_beat(id, 1'b1);
        seq = send_snoop(OP_SWEEP, 44'(asid_a));
        expect_ack(seq, ACK_DONE);
        settle();
        if (global == 1) expect_fetch(asid_b, addr, STATUS_HIT);
        else expect_fetch(asid_a, addr, STATUS_MISS);
        fill_all();
      end

      // PROTOCOL MODEL COUNTEREXAMPLES

      // The ports do not show the cycle in which a write starts, so the
      // invalidate is swept across the write of a fill in the same reverse set.
      for (int offset = 0; offset <= 8; offset++) begin
        begin_step($sformatf("bank_reverse_port, offset %0d", offset));
        other = va(map_fresh(asid_a, 2'd0, 2'd1), 6'd40);
        addr = va(map_fresh(asid_a, 2'd1, 2'd1), 6'd40);
        cache_line(asid_a, other);
        expect_miss(asid_a, addr, id);
        send_beat(id, 1'b0);
        cycle();
        send_beat(id, 1'b1);
        cycles(offset);
        seq = send_snoop(OP_INVALIDATE, {current_line(asid_a, other), 6'd0});
        expect_ack(seq, ACK_HIT);
        if (ack_latency[seq] > INVALIDATE_LATENCY + FILL_WRITE)
          fail($sformatf("invalidate beside a fill write acknowledged after %0d edges", ack_latency[seq]));
        $display("bank_reverse_port offset %0d: acknowledge after %0d edges", offset, ack_latency[seq]);
        settle();
        expect_fetch(asid_a, addr, STATUS_HIT);
        expect_absent(asid_a, other);
        expect_snoop(OP_INVALIDATE, {current_line(asid_a, addr), 6'd0}, ACK_HIT);
        fill_all();
        expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
      end

      // the fill finds its synonym and a failing entry of another line
      begin_step("bank_one_reverse_victim");
      vpage = map_fresh(asid_a, 2'd0, 2'd2);
      set_mapping(asid_b, vpage, page_table[page_key(asid_a, vpage)].ppage);
      addr = va(vpage, 6'd41);
      other = va(map_fresh(asid_a, 2'd1, 2'd2), 6'd41);
      cache_line(asid_a, addr);
      cache_line(asid_a, other);
      expect_snoop(OP_INJECT, inject_addr(current_line(asid_a, other), 1'b0, ARRAY_REVERSE), ACK_DONE);
      expect_miss(asid_b, addr, id);
      fill(id);
      expect_fetch(asid_b, addr, STATUS_HIT);
      expect_absent(asid_a, addr);
      expect_absent(asid_a, other);
      expect_snoop(OP_INVALIDATE, {current_line(asid_b, addr), 6'd0}, ACK_HIT);
      fill_all();
      expect_fetch(asid_a, addr, STATUS_HIT);
      expect_fetch(asid_a, other, STATUS_HIT);
      expect_absent(asid_b, addr);
      fill_all();

      // Two dropped synonym fills are the wait set. A refill of one of them,
      // begun while the invalidate waits, keeps its second beat until the
      // acknowledge.
      begin_step("bank_later_fills");
      find_entries(asid_a, 3'd2, entries);
      if (entries >= 2) begin
        vpage = map_fresh(asid_a, 2'd2, 2'd3);
        synonym_page = fresh_vpage(2'd0);
        set_mapping(asid_b, synonym_page, page_table[page_key(asid_a, vpage)].ppage);
        addr = va(vpage, 6'd42);
        synonym = va(synonym_page, 6'd42);
        line = current_line(asid_a, addr);
        expect_miss(asid_a, addr, ids[0]);
        expect_miss(asid_b, synonym, ids[1]);
        send_beat(ids[0], 1'b0);
        send_beat(ids[1], 1'b0);
        wait_fills();
        expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
        seq = send_snoop(OP_INVALIDATE, {line, 6'd0});
        cycles(4);
        send_beat(ids[0], 1'b1);
        wait_fills();
        settle();
        expect_miss(asid_a, addr, ids[0]);
        send_beat(ids[0], 1'b0);
        expect_held(seq, 12, "while a fill buffered at its arrival was still held");
        send_beat(ids[1], 1'b1);
        wait_fills();
        start = now;
        while (!ack_status.exists(seq) && now - start < 4 * LATENCY_LIMIT) cycle();
        if (!ack_status.exists(seq))
          fail($sformatf("invalidate waits for a fill that reached the bank after it, %0d edges after its own fills", now - start));
        else
          $display("bank_later_fills: acknowledge %0d edges after the last beat of its wait set", ack_edge[seq] - last_beat_edge);
        send_beat(ids[0], 1'b1);
        expect_ack(seq, ACK_MISS);
        wait_fills();
        settle();
        expect_miss(asid_b, synonym, ids[1]);
        fill_all();
        expect_one_copy(asid_a, addr, asid_b, synonym);
        fill_all();
      end else begin
        $display("one fill-buffer entry a bank: two synonym fills cannot be buffered together");
      end

      // Only the offset that meets the last write cycle matters, and the
      // ports do not show which one that is. Every bank and entry is visited,
      // the lower entries held by misses that the invalidate-all drops too.
      for (int bank = 0; bank < 8; bank++) begin
        for (int entry = 0; entry < entries; entry++) begin
          for (int offset = 0; offset <= 8; offset++) begin
            begin_step($sformatf("bank_drop_same_cycle, bank %0d, entry %0d, offset %0d", bank, entry, offset));
            for (int n = 0; n < entry; n++)
              expect_miss(asid_b, va(map_fresh(asid_b, 2'(n), 2'(offset)), {3'(n + 4), 3'(bank)}), ids[n]);
            addr = va(map_fresh(asid_a, 2'(offset), 2'(offset + 1)), {3'(offset % 4), 3'(bank)});
            expect_miss(asid_a, addr, id);
            send_beat(id, 1'b0);
            cycle();
            send_beat(id, 1'b1);
            cycles(offset);
            expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
            expect_absent(asid_a, addr);
            fill_all();
            expect_fetch(asid_a, addr, STATUS_HIT);
          end
        end
      end

      // The synonym's way has to be the pseudo-LRU way, which the ports cannot
      // force. The other three ways are used after it in three orders, and
      // when all three survive the fill, the synonym's way was the victim.
      reached = 0;
      for (int order = 0; order < 3; order++) begin
        begin_step($sformatf("bank_freed_victim, order %0d", order));
        expect_snoop(OP_INVALIDATE_ALL, 44'd0, ACK_DONE);
        vpage = map_fresh(asid_a, 2'd1, 2'd0);
        set_mapping(asid_b, vpage, page_table[page_key(asid_a, vpage)].ppage);
        addr = va(vpage, 6'd43);
        for (int n = 0; n < 3; n++) lines[n] = va(map_fresh(asid_a, 2'd1, 2'(n + 1)), 6'd43);
        cache_line(asid_a, addr);
        for (int n = 0; n < 3; n++) cache_line(asid_a, lines[(n + order) % 3]);
        for (int n = 0; n < 3; n++) expect_fetch(asid_a, lines[(n + order) % 3], STATUS_HIT);
        expect_miss(asid_b, addr, id);
        fill(id);
        expect_fetch(asid_b, addr, STATUS_HIT);
        missing = 0;
        for (int n = 0; n < 3; n++) begin
          fetch(asid_a, lines[n], status);
          if (status != STATUS_HIT) missing++;
        end
        if (missing > 1) fail($sformatf("one fill took %0d lines of its virtual set", missing + 1));
        if (missing == 0) reached++;
        expect_absent(asid_a, addr);
        expect_snoop(OP_INVALIDATE, {current_line(asid_b, addr), 6'd0}, ACK_HIT);
        expect_snoop(OP_INVALIDATE, {current_line(asid_b, addr), 6'd0}, ACK_MISS);
        fill_all();
        for (int n = 0; n < 3; n++) expect_fetch(asid_a, lines[n], STATUS_HIT);
        expect_fetch(asid_a, addr, STATUS_HIT);
        expect_absent(asid_b, addr);
        fill_all();
        expect_one_copy(asid_a, addr, asid_b, addr);
        fill_all();
      end
      $display("bank_freed_victim: the synonym's way was the virtual victim in %0d of 3 orders", reached);
      if (reached == 0) fail("the synonym's way was never the virtual victim, so bank_freed_victim was not reached");

      // Under the frozen rule the invalidate waits for B's fill, which evicts
      // A's copy, and then clears B's line. Either rule leaves neither copy.
      for (int variant = 0; variant < 2; variant++) begin
        begin_step(variant == 0 ? "bank_eco_acknowledge, one beat buffered" : "bank_eco_acknowledge, both beats buffered");
        vpage = map_fresh(asid_a, 2'd2, 2'(variant + 1));
        synonym_page = fresh_vpage(2'd3);
        set_mapping(asid_b, synonym_page, page_table[page_key(asid_a, vpage)].ppage);
        addr = va(vpage, 6'd44);
        synonym = va(synonym_page, 6'd44);
        cache_line(asid_a, addr);
        expect_miss(asid_b, synonym, id);
        send_beat(id, 1'b0);
        if (variant == 1) begin
          cycle();
          send_beat(id, 1'b1);
        end
        seq = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr), 6'd0});
        if (variant == 0) begin
          cycles(6);
          send_beat(id, 1'b1);
        end
        expect_ack(seq, ACK_HIT);
        expect_absent(asid_a, addr);
        expect_absent(asid_b, synonym);
        fill_all();
        expect_one_copy(asid_a, addr, asid_b, synonym);
        fill_all();
      end

      // The L2 writes the line after taking the miss and sends the beats
      // with, after, and well after the invalidate. Its beats read memory as
      // they leave, so the fill carries the new data.
      for (int offset = 0; offset < 3; offset++) begin
        begin_step($sformatf("message_early_data, offset %0d", offset));
        addr = va(map_fresh(asid_a, 2'(offset), 2'(offset + 2)), {3'(offset), 3'd6});
        line = current_line(asid_a, addr);
        expect_miss(asid_a, addr, id);
        seq = snoop_seq;
        update_line(line, 1'b0);
        if (offset == 2) wait_ack(seq, ack);
        else cycles(offset * 3);
        send_beat(id, 1'b0);
        send_beat(id, 1'b1);
        expect_late_fill(seq, asid_a, addr);
        expect_fetch(asid_a, addr, STATUS_HIT);
      end

      begin_step("message_early_data, write between the beats");
      beat_reads_memory = 1'b1;
      addr = va(map_fresh(asid_a, 2'd3, 2'd1), 6'd54);
      line = current_line(asid_a, addr);
      expect_miss(asid_a, addr, id);
      send_beat(id, 1'b0);
      wait_fills();
      seq = snoop_seq;
      update_line(line, 1'b0);
      send_beat(id, 1'b1);
      expect_ack(seq, ACK_HIT);
      expect_absent(asid_a, addr);
      fill_all();
      expect_fetch(asid_a, addr, STATUS_HIT);
      beat_reads_memory = 1'b0;

      // the first beat and the invalidate reach the bank in one cycle
      for (int first = 0; first < 2; first++) begin
        begin_step($sformatf("bank_no_bypass, beat %0d first", first));
        addr = va(map_fresh(asid_a, 2'(first + 2), 2'(first)), 6'd47);
        expect_miss(asid_a, addr, id);
        send_beat(id, 1'(first));
        seq = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr), 6'd0});
        expect_held(seq, 16, "before the second beat of a fill that reached the bank with it");
        send_beat(id, 1'(!first));
        expect_ack(seq, ACK_HIT);
        expect_absent(asid_a, addr);
        fill_all();
        expect_fetch(asid_a, addr, STATUS_HIT);
      end

      // A sweep of the ASID after the last beat of a fill, with a global fill
      // one cycle earlier in another bank that the sweep mark must not drop.
      // The offset that meets the last write cycle is not visible at the
      // ports, so it is swept.
      for (int offset = 0; offset <= 8; offset++) begin
        begin_step($sformatf("bank_no_mark_check, offset %0d", offset));
        addr = va(map_fresh(asid_a, 2'(offset), 2'(offset + 2)), {3'(offset), 3'd4});
        other = va(map_fresh(asid_a, 2'(offset + 1), 2'(offset + 3), 1'b1), {3'(offset), 3'd5});
        expect_miss(asid_a, addr, ids[0]);
        expect_miss(asid_a, other, ids[1]);
        send_beat(ids[1], 1'b1);
        send_beat(ids[0], 1'b0);
        send_beat(ids[1], 1'b0);
        send_beat(ids[0], 1'b1);
        cycles(3 + offset);
        expect_snoop(OP_SWEEP, 44'(asid_a), ACK_DONE);
        expect_absent(asid_a, addr);
        settle();
        expect_fetch(asid_b, other, STATUS_HIT);
        fill_all();
        expect_fetch(asid_a, addr, STATUS_HIT);
      end

      // the mark releases a half-buffered fill, which ends the wait
      for (int mark = 0; mark < 2; mark++) begin
        begin_step(mark == 0 ? "bank_wake_on_write, drop mark" : "bank_wake_on_write, sweep mark");
        addr = va(map_fresh(asid_a, 2'(mark), 2'(mark + 2)), {3'(mark + 6), 3'd1});
        line = current_line(asid_a, addr);
        expect_miss(asid_a, addr, id);
        send_beat(id, 1'b0);
        wait_fills();
        expect_snoop(mark == 0 ? OP_INVALIDATE_ALL : OP_SWEEP, mark == 0 ? 44'd0 : 44'(asid_a), ACK_DONE);
        seq = send_snoop(OP_INVALIDATE, {line, 6'd0});
        expect_held(seq, 16, "before the second beat of a marked fill of its line");
        send_beat(id, 1'b1);
        expect_ack(seq, ACK_MISS);
        $display("bank_wake_on_write: acknowledge %0d edges after the second beat", ack_edge[seq] - last_beat_edge);
        expect_absent(asid_a, addr);
        fill_all();
        expect_fetch(asid_a, addr, STATUS_HIT);
      end

      // Both first beats, then the invalidate and one behind it in another
      // bank. The second beats follow apart, and neither acknowledge may
      // come before both.
      begin_step("message_beat_held");
      if (entries >= 2) begin
        vpage = map_fresh(asid_a, 2'd3, 2'd2);
        synonym_page = fresh_vpage(2'd1);
        set_mapping(asid_b, synonym_page, page_table[page_key(asid_a, vpage)].ppage);
        addr = va(vpage, 6'd49);
        synonym = va(synonym_page, 6'd49);
        other = va(map_fresh(asid_b, 2'd0, 2'd0), 6'd50);
        cache_line(asid_b, other);
        expect_miss(asid_a, addr, ids[0]);
        expect_miss(asid_b, synonym, ids[1]);
        send_beat(ids[0], 1'b0);
        send_beat(ids[1], 1'b0);
        wait_fills();
        seqs[0] = send_snoop(OP_INVALIDATE, {current_line(asid_a, addr), 6'd0});
        seqs[1] = send_snoop(OP_INVALIDATE, {current_line(asid_b, other), 6'd0});
        expect_held(seqs[0], 12, "before the second beats of the fills that it waits for");
        send_beat(ids[1], 1'b1);
        expect_held(seqs[0], 8, "before the second beat of a fill that it waits for");
        send_beat(ids[0], 1'b1);
        wait_fills();
        start = last_beat_edge;
        expect_ack(seqs[0], ACK_HIT);
        expect_ack(seqs[1], ACK_HIT);
        if (ack_edge[seqs[0]] <= start) fail("invalidate acknowledged before the second beats");
        expect_absent(asid_a, addr);
        expect_absent(asid_b, synonym);
        expect_absent(asid_b, other);
        fill_all();
        expect_one_copy(asid_a, addr, asid_b, synonym);
        fill_all();
      end else begin
        $display("one fill-buffer entry a bank: two synonym fills cannot be buffered together");
      end

      // The L2's own order is not visible at the ports. What the cache owes
      // it is that an invalidate taken with or after the last beat of a fill
      // of its line leaves none of that fill behind.
      for (int offset = 0; offset <= 6; offset++) begin
        begin_step($sformatf("message_snoop_passes_fill, offset %0d", offset));
        addr = va(map_fresh(asid_b, 2'(offset), 2'(offset + 1)), {3'(offset), 3'd7});
        expect_miss(asid_b, addr, id);
        send_beat(id, 1'(offset % 2));
        cycle();
        send_beat(id, 1'(offset % 2 == 0));
        cycles(offset);
        expect_snoop(OP_INVALIDATE, {current_line(asid_b, addr), 6'd0}, ACK_HIT);
        expect_absent(asid_b, addr);
        fill_all();
        expect_fetch(asid_b, addr, STATUS_HIT);
      end
    endtask

  endclass

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_on = $test$plusargs("trace");
    trace(1, "RESET", "0");
    void'($urandom(seed));
    begin_step("reset");
    errors = 0;
    rst_n = 1'b0;
    rst_next = 1'b0;
    reset_edges = 0;
    reset_grace = RESET_EDGES;
    release_edges = 0;
    ready_seen = 1'b0;
    ready_edge = -1;
    first_fill_credit_edge = -1;
    first_snoop_credit_edge = -1;
    snoop_credits_since_release = 0;
    credit_deadline_reported = 1'b0;
    fetch_latency_max = 0;
    snoop_latency_max = 0;
    sweep_latency_max = 0;
    snoop_latency_seen = 1'b0;
    sweep_latency_seen = 1'b0;
    fetch_handle = 0;
    foreach (status_count[i]) status_count[i] = 0;
    foreach (ack_count[i, j]) ack_count[i][j] = 0;
    late_fill_count = 0;
    miss_last_valid = 1'b0;
    miss_last_taken = 1'b0;
    miss_last_payload = '0;
    miss_shown_edge = -1;
    miss_taken_edge = -MISS_BANK_GAP;
    foreach (miss_bank_taken_edge[b]) miss_bank_taken_edge[b] = -MISS_BANK_GAP;
    miss_ready_low_edge = 0;
    miss_request_cycles = 0.0;
    miss_rate_seen = 1'b0;
    fill_credits = 0;
    fill_initial = 0;
    last_beat_edge = -100;
    snoop_seq = 0;
    acked_seq = -1;
    snoop_credits = 0;
    snoop_owed = 0;
    config_queued = CHECKS_ON;
    l2_auto = 1'b0;
    fill_delay_min = 2;
    fill_delay_max = 2;
    beat_gap_max = 0;
    beat_order_random = 1'b0;
    fill_low_random = 1'b0;
    beat_reads_memory = 1'b0;
    miss_ready_percent = 100;
    traffic_on = 1'b0;
    traffic_permille = 0;
    vpage_count = 0;
    ppage_count = 0;
    grid_pages = 0;
    unit_on = 1'b0;
    unit_rate = 0;
    unit_replay = 1'b0;
    unit_program = 1'b0;
    program_index = 0;
    unit_asid = '0;
    unit_context = '0;
    unit_addr = '0;
    unit_started = 1'b0;
    unit_hits_in_row = 0;
    window_on = 1'b0;
    window_first = 0;
    window_last = 0;
    window_hits = 0;
    fetch_req_valid = 1'b0;
    fetch_req_addr = '0;
    fetch_req_asid = '0;
    miss_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_beat = 1'b0;
    fill_paddr = '0;
    fill_global = 1'b0;
    fill_error = '0;
    fill_data = '0;
    snoop_valid = 1'b0;
    snoop_op = '0;
    snoop_addr = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // power-up reset
    cycles(2 * RESET_EDGES);
    rst_next = 1'b1;
    bench_steps::release_checks(-1, -1, 1'b0);

    case (test_name)
      "workload": bench_steps::test_workload();
      "basic": bench_steps::test_basic();
      "snoop": bench_steps::test_snoop();
      "sweep": bench_steps::test_sweep();
      "flush": bench_steps::test_flush();
      "synonym": bench_steps::test_synonym();
      "parity": bench_steps::test_parity();
      "reset_idle": bench_steps::test_reset_idle();
      "reset_traffic": bench_steps::test_reset_traffic();
      "random": bench_steps::test_random();
      "models": bench_steps::test_models();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every run ends idle, with one isolated invalidate and one fetch
    begin_step("drain");
    bench_steps::drain();
    begin_step("isolated invalidate");
    bench_steps::expect_isolated_invalidate({32'h00ff_fff0, 6'd17}, ACK_MISS);
    begin_step("last fetch");
    set_mapping(16'h7777, 27'h7fff_ff0, 32'h00ff_fff1);
    bench_steps::cache_line(16'h7777, va(27'h7fff_ff0, 6'd17));
    bench_steps::drain();
    end_run();
  end

endmodule
