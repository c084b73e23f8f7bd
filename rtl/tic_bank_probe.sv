// Probe sequencer for invalidate, sweep, invalidate-all and error injection.
module tic_bank_probe
  import tic_pkg::*;
  import tic_bank_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cfg_tag_check,
  input  logic            cfg_data_check,

  // PROBE PORT
  input  logic            probe_valid,
  input  logic [2:0]      probe_op,
  input  logic [29:0]     probe_tag,
  input  logic [4:0]      probe_set,
  input  logic            probe_half,
  input  logic [1:0]      probe_array,
  output logic            probe_done,
  output logic [1:0]      probe_status,

  // FILL BUFFER
  output logic            probe_fresh,
  output logic [29:0]     match_tag,
  output logic [4:0]      match_set,
  input  logic            probe_wait,
  input  logic            probe_held,
  output logic            sweep_mark,
  output logic [15:0]     sweep_asid,
  output logic            drop_all,

  // FILL SEQUENCE
  input  logic            fill_busy,
  input  logic            fill_tag_write,
  output logic            fill_allowed,

  // REVERSE ARRAY
  output logic            reverse_read,
  input  logic [3:0]      reverse_valid,
  input  logic [3:0]      reverse_equal,
  input  logic [3:0]      reverse_parity_fail,
  input  logic [3:0][3:0] reverse_lines,
  output logic [3:0]      reverse_ways,

  // SWEEP
  output logic            sweep_active,
  output logic            sweep_read,
  output logic [4:0]      sweep_set,

  // INJECTION
  output logic            inject_hold,
  output logic            inject_tag_read,
  output logic            inject_tag_write,
  output logic            inject_data_read,
  output logic            inject_data_write,
  output logic            inject_reverse_read,
  output logic            inject_reverse_write,
  output logic [1:0]      inject_reverse_way,
  output logic [4:0]      inject_set,
  output logic [1:0]      inject_way,
  output logic            inject_half,

  // INVALIDATE ALL
  output logic            invalidate_all
);

  typedef enum logic [3:0] {
    PROBE_IDLE,
    PROBE_READ,
    PROBE_CHECK,
    PROBE_INJECT_READ,
    PROBE_INJECT_WRITE,
    PROBE_SWEEP,
    PROBE_SWEEP_END,
    PROBE_SWEEP_CLEAR,
    PROBE_FLUSH
  } probe_state_t;

  probe_state_t state;
  logic         inject;
  logic [29:0]  tag;
  logic [4:0]   set;
  logic [1:0]   array;
  logic [4:0]   count;

  // PROBE REGISTER
  // The top sends a probe only to an idle bank, so a probe is taken without a check.
  always_ff @(posedge clk) begin
    if (probe_valid) begin
      inject <= probe_op == OP_INJECT;
      tag <= probe_tag;
      inject_half <= probe_half;
      array <= probe_array;
    end
  end

  // The bank state reads the set in every cycle without a fill. In the
  // netlist its decode merges into the valid bits, so an unknown set after
  // reset would reach them there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set <= '0;
    end else if (probe_valid) begin
      set <= probe_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_fresh <= 1'b0;
    end else begin
      probe_fresh <= probe_valid;
    end
  end

  assign match_tag = tag;
  assign match_set = set;

  // REVERSE LOOKUP
  logic [3:0] good;
  logic [3:0] failing;
  logic       enabled;
  logic       injectable;
  logic       inject_ready;                       // registered injectable
  logic [1:0] target;
  logic [3:0] target_line;

  // The macros are read in the first cycle of a probe before its match is known, which keeps
  // the match off their enables. A probe that has to wait reads them again when it proceeds.
  assign reverse_read = state == PROBE_READ && !fill_busy && (probe_fresh || !probe_held);
  assign good = reverse_valid & reverse_equal & ~reverse_parity_fail;
  assign failing = reverse_valid & reverse_parity_fail;
  assign target = first_way(good);
  assign target_line = reverse_lines[target];

  assign enabled = (array == 2'd0 && cfg_tag_check) || (array == 2'd1 && cfg_data_check) || array == 2'd2;

  assign injectable = |good && enabled;

  // REVERSE CLEARS
  // The clears take effect one edge after the done register, still ahead of the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reverse_ways <= '0;
    end else begin
      reverse_ways <= {4{state == PROBE_CHECK}} & (failing | (good & {4{!inject}}));
    end
  end

  // INJECTION TARGET
  // The decision is registered and acted on in the next cycle, which keeps the reverse parity
  // trees off the done register.
  always_ff @(posedge clk) begin
    if (state == PROBE_CHECK) begin
      inject_ready <= injectable;
      inject_set <= {target_line[3:2], set[2:0]};
      inject_way <= target_line[1:0];
      inject_reverse_way <= target;
    end
  end

  assign inject_hold = inject && (state == PROBE_CHECK || state == PROBE_INJECT_READ || state == PROBE_INJECT_WRITE);
  assign inject_tag_read = state == PROBE_INJECT_READ && inject_ready && array == 2'd0;
  assign inject_data_read = state == PROBE_INJECT_READ && inject_ready && array == 2'd1;
  assign inject_reverse_read = state == PROBE_INJECT_READ && inject_ready && array == 2'd2;
  assign inject_tag_write = state == PROBE_INJECT_WRITE && array == 2'd0;
  assign inject_data_write = state == PROBE_INJECT_WRITE && array == 2'd1;
  assign inject_reverse_write = state == PROBE_INJECT_WRITE && array == 2'd2;

  // SWEEP
  assign sweep_active = state == PROBE_SWEEP || state == PROBE_SWEEP_END || state == PROBE_SWEEP_CLEAR;
  assign sweep_read = state == PROBE_SWEEP && !fill_tag_write;
  assign sweep_set = count;
  assign sweep_mark = state == PROBE_SWEEP;
  assign sweep_asid = tag[15:0];

  // The count wraps to 0 after set 31, ready for the next sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sweep_read) begin
      count <= count + 5'd1;
    end
  end

  // INVALIDATE ALL
  assign invalidate_all = state == PROBE_FLUSH;
  assign drop_all = invalidate_all;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PROBE_IDLE;
    end else begin
      case (state)
        PROBE_IDLE: begin
          if (probe_valid) begin
            if (probe_op == OP_SWEEP) begin
              state <= PROBE_SWEEP;
            end else if (probe_op == OP_INVALIDATE_ALL) begin
              state <= PROBE_FLUSH;
            end else begin
              state <= PROBE_READ;
            end
          end
        end
        PROBE_READ: begin
          if (reverse_read && !probe_wait) begin
            state <= PROBE_CHECK;
          end
        end
        PROBE_CHECK: begin
          if (inject) begin
            state <= PROBE_INJECT_READ;
          end else begin
            state <= PROBE_IDLE;
          end
        end
        PROBE_INJECT_READ: begin
          if (inject_ready) begin
            state <= PROBE_INJECT_WRITE;
          end else begin
            state <= PROBE_IDLE;
          end
        end
        PROBE_SWEEP: begin
          if (sweep_read && count == 5'd31) begin
            state <= PROBE_SWEEP_END;
          end
        end
        PROBE_SWEEP_END: state <= PROBE_SWEEP_CLEAR;
        default: state <= PROBE_IDLE;
      endcase
    end
  end

  // Fills start only while the probe is idle or waits for a buffered fill.
  assign fill_allowed = state == PROBE_IDLE || (state == PROBE_READ && probe_wait);

  // DONE
  logic       done;
  logic [1:0] status;

  always_comb begin
    status = ACK_DONE;
    case (state)
      PROBE_CHECK: begin
        done = !inject;
        status = |(good | failing) ? ACK_HIT : ACK_MISS;
      end
      PROBE_INJECT_READ: begin
        done = !inject_ready;
        status = ACK_FAILED;
      end
      PROBE_INJECT_WRITE, PROBE_SWEEP_END, PROBE_FLUSH: done = 1'b1;
      default: done = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_done <= 1'b0;
      probe_status <= '0;
    end else begin
      probe_done <= done;
      probe_status <= done ? status : 2'd0;
    end
  end

endmodule
