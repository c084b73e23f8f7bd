// Outstanding probes and the in-order completion table of snoop packets.
module tic_snoop_table
  import tic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // BANK ANSWERS
  input  logic [BANKS-1:0] probe_done,
  input  logic [BANKS-1:0][1:0] probe_status,

  // ISSUE
  input  logic issue,
  input  logic [BANKS-1:0] issue_banks,
  input  logic issue_barrier,
  input  logic issue_broadcast,
  input  logic [2:0] issue_bank,
  input  logic issue_answered,
  input  logic [1:0] issue_answer,

  // TO THE ISSUE CONTROL
  output logic [BANKS-1:0] bank_idle,
  output logic barrier_active,
  output logic table_room,

  // ACKNOWLEDGE PORT
  output logic snoop_ack_valid,
  output logic [1:0] snoop_ack_status
);

  // Eight entries cover one probe in every bank.
  localparam int ENTRIES = 8;
  localparam int INDEX = $clog2(ENTRIES);

  // DONE COLLECTION
  logic [BANKS-1:0] done_q;
  logic [BANKS-1:0][1:0] status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      status_q <= '0;
    end else begin
      done_q <= probe_done;
      status_q <= probe_status;
    end
  end

  // OUTSTANDING PROBES
  logic [BANKS-1:0] busy_q;
  logic barrier_q;
  logic [BANKS-1:0] still_busy;

  assign still_busy = busy_q & ~done_q;
  assign bank_idle = ~still_busy;
  assign barrier_active = barrier_q && (still_busy != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      barrier_q <= 1'b0;
    end else begin
      busy_q <= still_busy | issue_banks;
      barrier_q <= barrier_active || (issue && issue_barrier);
    end
  end

  // COMPLETION TABLE
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_done_q;
  logic [ENTRIES-1:0] entry_broadcast_q;
  logic [ENTRIES-1:0][2:0] entry_bank_q;
  logic [ENTRIES-1:0][1:0] entry_status_q;
  logic [INDEX-1:0] head_q;
  logic [INDEX-1:0] tail_q;

  assign table_room = !entry_valid_q[tail_q];

  // A broadcast finishes when no bank is busy, because nothing else runs beside it.
  logic [ENTRIES-1:0] finishing;
  logic [ENTRIES-1:0][1:0] finish_status;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_broadcast_q[entry]) begin
        finishing[entry] = entry_valid_q[entry] && !entry_done_q[entry] && (still_busy == '0);
        finish_status[entry] = ACK_DONE;
      end else begin
        finishing[entry] = entry_valid_q[entry] && !entry_done_q[entry] && done_q[entry_bank_q[entry]];
        finish_status[entry] = status_q[entry_bank_q[entry]];
      end
    end
  end

  // ACKNOWLEDGE IN PACKET ORDER
  logic acknowledge;
  logic [1:0] acknowledge_status;

  assign acknowledge = entry_valid_q[head_q] && (entry_done_q[head_q] || finishing[head_q]);
  assign acknowledge_status = entry_done_q[head_q] ? entry_status_q[head_q] : finish_status[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (issue && (tail_q == INDEX'(entry))) begin
          entry_valid_q[entry] <= 1'b1;
        end else if (acknowledge && (head_q == INDEX'(entry))) begin
          entry_valid_q[entry] <= 1'b0;
        end
      end
      head_q <= head_q + INDEX'(acknowledge);
      tail_q <= tail_q + INDEX'(issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (issue && (tail_q == INDEX'(entry))) begin
        entry_done_q[entry] <= issue_answered;
        entry_broadcast_q[entry] <= issue_broadcast;
        entry_bank_q[entry] <= issue_bank;
        entry_status_q[entry] <= issue_answer;
      end else if (finishing[entry]) begin
        entry_done_q[entry] <= 1'b1;
        entry_status_q[entry] <= finish_status[entry];
      end
    end
  end

  // ACKNOWLEDGE PORT REGISTERS
  logic ack_valid_q;
  logic [1:0] ack_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      ack_status_q <= '0;
    end else begin
      ack_valid_q <= acknowledge;
      ack_status_q <= acknowledge ? acknowledge_status : '0;
    end
  end

  assign snoop_ack_valid = ack_valid_q;
  assign snoop_ack_status = ack_status_q;

endmodule
