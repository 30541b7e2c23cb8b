// Decimation sum, slow trapezoid recursion on the delay taps, step count and refill.
module slow_shaper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               sample_valid,
  input  logic               sample_token,
  input  logic               sample_last,
  input  logic [13:0]        sample_data,
  input  logic               control_valid,
  input  logic               control_token,
  input  logic               control_last,
  input  logic               control_full,
  input  logic [7:0]         slow_rise,        // L
  input  logic [7:0]         slow_flat,        // G
  input  logic [8:0]         span,             // 2L + G
  input  logic               slow_change,      // L or G changes in this cycle
  input  logic               capture_now,
  input  logic [7:0]         rise_now,
  input  logic               update_now,
  input  logic               tap_valid,
  input  logic [1:0]         tap_index,
  input  logic [15:0]        tap_data,
  output logic               slow_write_valid,
  output logic [15:0]        slow_write_data,
  output logic               refill_now,       // refill holds this control sample
  output logic               refill,
  output logic               load_now,
  output logic               lost,             // steps were written that the queue could not hold
  output logic               step_valid,
  output logic signed [25:0] step_acc,
  output logic               step_capture,
  output logic [7:0]         step_rise,
  output logic               step_load,
  output logic               step_update
);

  // DECIMATION SUM
  // Summed at the input stage; a group total holds until the control stage, four cycles later,
  // has written it, because the next last sample is at least four samples away.
  logic [15:0] group_sum;
  logic [15:0] group_next;
  logic [15:0] group_total;
  logic        group_start;
  logic        sum_clk;
  logic        total_clk;

  assign group_next = ((sample_token || group_start) ? 16'd0 : group_sum) + 16'(sample_data);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_enable),
    .gated_clk   (sum_clk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (sample_valid && sample_last),
    .test_enable (scan_enable),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum   <= '0;
      group_start <= 1'b1;
    end else begin
      group_sum   <= group_next;
      group_start <= sample_last;
    end
  end

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_total <= '0;
    end else begin
      group_total <= group_next;
    end
  end

  // STEP COUNT
  // Steps completed since the restart, saturating at 256 so that the load step is seen once.
  logic [8:0] steps;
  logic [8:0] steps_before;
  logic       step_done;
  logic [8:0] delay_flat;

  assign steps_before = control_token ? 9'd0 : steps;
  assign step_done    = control_valid && control_last;
  assign delay_flat   = {1'b0, slow_rise} + {1'b0, slow_flat};
  assign load_now     = step_done && (steps_before == span);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
    end else if (control_valid) begin
      if (control_last && !steps_before[8]) begin
        steps <= steps_before + 9'd1;
      end else begin
        steps <= steps_before;
      end
    end
  end

  // REFILL
  // Ends once FAST_LENGTH samples and step 2L + G are both done.
  logic span_done;
  logic span_done_after;

  assign refill_now      = control_token || refill;
  assign span_done_after = (!control_token && span_done) || load_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill    <= 1'b1;
      span_done <= 1'b0;
    end else if (control_valid) begin
      refill    <= refill_now && !(control_full && span_done_after);
      span_done <= span_done_after;
    end
  end

  // WRITE TO THE DELAY SRAM
  // Every group is written, also in refill, so both channels of a port write together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slow_write_valid <= 1'b0;
      slow_write_data  <= '0;
    end else begin
      slow_write_valid <= step_done;
      slow_write_data  <= group_total;
    end
  end

  // STEP QUEUE
  // Holds written steps until their three taps arrive, in write order.
  typedef struct packed {
    logic [15:0] sum;
    logic [2:0]  mask;       // tap index below zero, taps 3 to 1
    logic        capture;
    logic [7:0]  rise;
    logic        load;
    logic        update;
    logic        first;      // first step after a restart
  } entry_t;

  localparam int QUEUE_DEPTH = 3;       // a burst of eight samples from a full crossing FIFO

  entry_t     queue [QUEUE_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] queue_count;
  logic [2:0] lost_count;
  logic       first_pending;
  entry_t     new_entry;
  entry_t     head;
  logic       push;
  logic       drop;
  logic       pop;
  logic       skip;

  assign new_entry.sum     = group_total;
  assign new_entry.mask[0] = steps_before < {1'b0, slow_rise};
  assign new_entry.mask[1] = steps_before < delay_flat;
  assign new_entry.mask[2] = steps_before < span;
  assign new_entry.capture = capture_now;
  assign new_entry.rise    = rise_now;
  assign new_entry.load    = load_now;
  assign new_entry.update  = update_now;
  assign new_entry.first   = first_pending || control_token;

  // A step that finds the queue full, and every step after it until the queue drains, is not
  // kept; its taps are skipped when they come and the channel restarts.
  assign drop = step_done && ((queue_count == 2'(QUEUE_DEPTH)) || (lost_count != 3'd0));
  assign push = step_done && !drop;
  assign head = queue[read_pointer];
  assign pop  = tap_valid && (tap_index == 2'd3) && (queue_count != 2'd0);
  assign skip = tap_valid && (tap_index == 2'd3) && (queue_count == 2'd0) && (lost_count != 3'd0);
  assign lost = (lost_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      lost_count    <= '0;
      first_pending <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (drop && !skip && (lost_count != 3'd7)) begin
        lost_count <= lost_count + 3'd1;
      end else if (skip && !drop) begin
        lost_count <= lost_count - 3'd1;
      end
      if (push) begin
        first_pending <= 1'b0;
      end else if ((control_valid && control_token) || lost) begin
        first_pending <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= new_entry;
      end
    end

    assign queue[i] = entry_q;
  end

  // CHECKS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !checking || !(drop && (lost_count == 3'd7)));
  assert property (@(posedge clk) disable iff (!rst_n) !checking || !(tap_valid && (tap_index == 2'd0)));
  assert property (@(posedge clk) disable iff (!rst_n) !checking || !(tap_valid && (queue_count == 2'd0) && (lost_count == 3'd0)));

  // ACCUMULATOR
  // Taps 1 to 3 of the head step arrive in order, one a cycle. Each tap, and with tap 1 also
  // s(m), is turned into one signed addend a cycle ahead, so the loop is a single adder.
  logic               guard;           // captures held from an L or G change until the restart
  logic [15:0]        tap_value;
  logic               tap_masked;
  logic               tap_for_head;
  logic               tap_first;
  logic signed [17:0] tap_signed;
  logic signed [17:0] addend;
  logic               addend_valid;
  logic               addend_first;

  always_comb begin
    unique case (tap_index)
      2'd1:    tap_masked = head.mask[0];
      2'd2:    tap_masked = head.mask[1];
      default: tap_masked = head.mask[2];
    endcase
  end

  assign tap_for_head = tap_valid && (queue_count != 2'd0);
  assign tap_value    = tap_masked ? 16'd0 : tap_data;
  assign tap_first    = (tap_index == 2'd1);
  assign tap_signed   = (tap_index == 2'd3) ? $signed({2'b00, tap_value}) : -$signed({2'b00, tap_value});

  logic addend_clk;
  logic acc_clk;

  clock_gate u_addend_gate (
    .clk         (clk),
    .enable      (tap_for_head),
    .test_enable (scan_enable),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_valid <= 1'b0;
    end else begin
      addend_valid <= tap_for_head;
    end
  end

  always_ff @(posedge addend_clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_first <= 1'b0;
      addend       <= '0;
    end else begin
      addend_first <= tap_first && head.first;
      addend       <= (tap_first ? $signed({2'b00, head.sum}) : 18'sd0) + tap_signed;
    end
  end

  // The gate replaces the load enable, so the loop stays one adder and one register.
  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (addend_valid),
    .test_enable (scan_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_acc <= '0;
    end else begin
      step_acc <= (addend_first ? 26'sd0 : step_acc) + 26'(addend);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= 1'b0;
    end else if (slow_change) begin
      guard <= 1'b1;
    end else if (pop && head.first) begin
      guard <= 1'b0;
    end
  end

  // STEP FLAGS
  // They follow the last addend, so they line up with the finished acc(m). Every reader
  // qualifies them with step_valid, so they load only with their valid.
  logic       last_valid;
  logic       last_capture;
  logic [7:0] last_rise;
  logic       last_load;
  logic       last_update;
  logic       last_clk;
  logic       flags_clk;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_enable),
    .gated_clk   (last_clk)
  );

  clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (last_valid),
    .test_enable (scan_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      last_valid <= pop;
      step_valid <= last_valid;
    end
  end

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_capture <= 1'b0;
      last_rise    <= '0;
      last_load    <= 1'b0;
      last_update  <= 1'b0;
    end else begin
      last_capture <= head.capture && !guard && !slow_change;
      last_rise    <= head.rise;
      last_load    <= head.load;
      last_update  <= head.update;
    end
  end

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_capture <= 1'b0;
      step_rise    <= '0;
      step_load    <= 1'b0;
      step_update  <= 1'b0;
    end else begin
      step_capture <= last_capture;
      step_rise    <= last_rise;
      step_load    <= last_load;
      step_update  <= last_update;
    end
  end

endmodule
