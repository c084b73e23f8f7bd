// Miss requests of the bank, sent one at a time in allocation order.
module tic_bank_miss #(
  parameter int ENTRIES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // ALLOCATION
  input  logic                      push,
  input  logic [1:0]                push_entry,
  input  logic [ENTRIES-1:0][24:0]  entry_tag,
  input  logic [ENTRIES-1:0][4:0]   entry_set,
  input  logic [ENTRIES-1:0][15:0]  entry_asid,

  // MISS PORT
  output logic                      miss_valid,
  input  logic                      miss_ready,
  output logic [29:0]               miss_addr,
  output logic [15:0]               miss_asid,
  output logic [1:0]                miss_entry
);

  logic [ENTRIES-1:0][1:0] queue;
  logic [ENTRIES-1:0][1:0] queue_next;
  logic [1:0]              count;
  logic [1:0]              tail;
  logic [1:0]              head;
  logic                    pop;

  // QUEUE
  // An entry is queued once, so ENTRIES places never overflow.
  assign head = queue[0];
  assign pop = count != 2'd0 && (!miss_valid || miss_ready);
  assign tail = count - {1'b0, pop};

  always_comb begin
    queue_next = queue;
    if (pop) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        queue_next[i] = queue[i + 1];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && tail == 2'(i)) begin
        queue_next[i] = push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= tail + {1'b0, push};
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (pop) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      miss_addr <= {entry_tag[head], entry_set[head]};
      miss_asid <= entry_asid[head];
      miss_entry <= head;
    end
  end

endmodule
