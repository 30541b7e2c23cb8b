// Candidates, pile-up rejection, peak capture and the event output registers.
module peak_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               control_valid,
  input  logic               control_token,
  input  logic               control_last,
  input  logic               control_cross,
  input  logic               refill_now,
  input  logic               veto_now,
  input  logic               ramp_hit,
  input  logic [15:0]        pileup_length,
  input  logic [8:0]         span,              // 2L + G
  input  logic [8:0]         capture_delay,     // L + (G >> 1) + 1
  output logic               trigger,
  output logic [1:0]         pileup_add,        // rejections at this control sample
  output logic               capture_now,       // this control sample completes step mc
  output logic               pending_now,       // a candidate is pending at this step
  output logic               window_now,        // the pile-up window is open at this step
  output logic               pileup,            // pile-up window open
  input  logic               step_valid,
  input  logic               step_capture,
  input  logic [7:0]         step_rise,
  input  logic signed [25:0] step_acc,
  input  logic signed [31:0] baseline,
  input  logic [3:0]         energy_shift,
  input  logic               dwell_bank,
  input  logic               dwell_blank,
  input  logic               dwell_dead,
  output logic               event_valid,
  output logic [15:0]        event_energy,
  output logic [7:0]         event_rise,
  output logic               event_bank
);

  // CONTROL STATE BEFORE THIS SAMPLE
  logic        candidate;
  logic [8:0]  candidate_count;
  logic [8:0]  window_count;
  logic        previous;
  logic [15:0] since_trigger;

  logic        candidate_before;
  logic [8:0]  window_before;
  logic        previous_before;
  logic [15:0] since_before;

  assign candidate_before = control_token ? 1'b0 : candidate;
  assign window_before    = control_token ? 9'd0 : window_count;
  assign previous_before  = control_token ? 1'b0 : previous;
  assign since_before     = control_token ? 16'd0 : since_trigger;

  // TRIGGER AND PILE-UP
  logic        close_trigger;
  logic        reject_both;
  logic        reject_new;
  logic        candidate_mid;
  logic [8:0]  count_mid;
  logic [8:0]  window_mid;

  assign trigger       = control_valid && control_cross && !refill_now && !veto_now;
  assign close_trigger = previous_before && ({1'b0, since_before} + 17'd1 < {1'b0, pileup_length});
  assign reject_both   = trigger && candidate_before;
  assign reject_new    = trigger && !candidate_before && (close_trigger || (window_before != 9'd0));

  always_comb begin
    candidate_mid = candidate_before;
    count_mid     = candidate_count;
    window_mid    = window_before;
    pileup_add    = 2'd0;
    if (ramp_hit) begin
      candidate_mid = 1'b0;
    end
    if (reject_both) begin
      candidate_mid = 1'b0;
      window_mid    = span + 9'd1;
      pileup_add    = 2'd2;
    end else if (reject_new) begin
      window_mid    = span + 9'd1;
      pileup_add    = 2'd1;
    end else if (trigger) begin
      candidate_mid = 1'b1;
      count_mid     = capture_delay;
    end
  end

  assign pending_now = candidate_mid;
  assign window_now  = (window_mid != 9'd0);
  assign capture_now = control_valid && control_last && candidate_mid && (count_mid == 9'd1);

  // STEP COUNTDOWNS
  logic control_clk;

  // The gate is also open while rst_n is low, because the pile-up window is read before the
  // first sample loads it. A simulation that starts in reset sees no reset edge, and a
  // register behind a closed gate would keep its start value.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || control_valid),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate       <= 1'b0;
      candidate_count <= '0;
      window_count    <= '0;
      previous        <= 1'b0;
      since_trigger   <= '0;
    end else begin
      previous      <= previous_before || trigger;
      since_trigger <= trigger ? 16'd0 : (since_before == 16'hffff) ? since_before : since_before + 16'd1;
      if (control_last) begin
        candidate       <= candidate_mid && !capture_now;
        candidate_count <= (count_mid == 9'd0) ? count_mid : count_mid - 9'd1;
        window_count    <= (window_mid == 9'd0) ? window_mid : window_mid - 9'd1;
      end else begin
        candidate       <= candidate_mid;
        candidate_count <= count_mid;
        window_count    <= window_mid;
      end
    end
  end

  assign pileup = (window_count != 9'd0);

  // CAPTURE STAGE: ENERGY BEFORE SCALING
  logic               energy_start;
  logic               energy_valid;
  logic [7:0]         energy_rise;
  logic signed [26:0] energy_raw;
  logic               energy_clk;

  assign energy_start = step_valid && step_capture;

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_start),
    .test_enable (scan_enable),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= energy_start;
    end
  end

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_rise <= '0;
      energy_raw  <= '0;
    end else begin
      energy_rise <= step_rise;
      energy_raw  <= 27'(step_acc) - 27'(baseline >>> 6);
    end
  end

  // PEAK REGISTER
  // The dwell state of this cycle decides the event: dwell_dead drops it, dwell_blank discards it.
  logic signed [26:0] energy_shifted;
  logic [15:0]        energy_clamped;
  logic               peak_valid;
  logic [15:0]        peak_energy;
  logic [7:0]         peak_rise;
  logic               peak_bank;
  logic               peak_clk;

  assign energy_shifted = energy_raw >>> energy_shift;

  always_comb begin
    if (energy_shifted < 27'sd0) begin
      energy_clamped = 16'd0;
    end else if (energy_shifted > 27'sd65535) begin
      energy_clamped = 16'hffff;
    end else begin
      energy_clamped = energy_shifted[15:0];
    end
  end

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (energy_valid),
    .test_enable (scan_enable),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= energy_valid && !dwell_dead && !dwell_blank;
    end
  end

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_energy <= '0;
      peak_rise   <= '0;
      peak_bank   <= 1'b0;
    end else begin
      peak_energy <= energy_clamped;
      peak_rise   <= energy_rise;
      peak_bank   <= dwell_bank;
    end
  end

  // EVENT OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid  <= 1'b0;
      event_energy <= '0;
      event_rise   <= '0;
      event_bank   <= 1'b0;
    end else begin
      event_valid  <= peak_valid;
      event_energy <= peak_energy;
      event_rise   <= peak_rise;
      event_bank   <= peak_bank;
    end
  end

endmodule
