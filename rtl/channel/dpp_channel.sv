// Channel partition: one detector channel from ADC samples to events.
module dpp_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_last,
  input  logic        sample_dropped,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic [15:0] slow_write_data,
  output logic        slow_write_valid,
  input  logic [15:0] slow_tap_data,
  input  logic        slow_tap_valid,
  input  logic [1:0]  slow_tap_index,
  input  logic [7:0]  slow_rise,
  input  logic [7:0]  slow_flat,
  output logic        event_valid,
  output logic [15:0] event_energy,
  output logic [7:0]  event_rise,
  output logic        event_bank,
  input  logic        dwell_bank,
  input  logic        dwell_blank,
  input  logic        dwell_dead,
  output logic        dead,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  // PORT REGISTERS
  logic [13:0] sample_data_q;
  logic        sample_valid_q;
  logic        sample_last_q;
  logic        sample_dropped_q;
  logic [15:0] tap_data_q;
  logic        tap_valid_q;
  logic [1:0]  tap_index_q;
  logic [7:0]  slow_rise_q;
  logic [7:0]  slow_flat_q;
  logic        dwell_bank_q;
  logic        dwell_blank_q;
  logic        dwell_dead_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data_q    <= '0;
      sample_valid_q   <= 1'b0;
      sample_last_q    <= 1'b0;
      sample_dropped_q <= 1'b0;
      tap_data_q       <= '0;
      tap_valid_q      <= 1'b0;
      tap_index_q      <= '0;
      slow_rise_q      <= 8'd16;
      slow_flat_q      <= 8'd8;
      dwell_bank_q     <= 1'b0;
      dwell_blank_q    <= 1'b0;
      dwell_dead_q     <= 1'b1;
    end else begin
      sample_data_q    <= sample_data;
      sample_valid_q   <= sample_valid;
      sample_last_q    <= sample_last;
      sample_dropped_q <= sample_dropped;
      tap_data_q       <= slow_tap_data;
      tap_valid_q      <= slow_tap_valid;
      tap_index_q      <= slow_tap_index;
      slow_rise_q      <= slow_rise;
      slow_flat_q      <= slow_flat;
      dwell_bank_q     <= dwell_bank;
      dwell_blank_q    <= dwell_blank;
      dwell_dead_q     <= dwell_dead;
    end
  end

  // SLOW SETTINGS
  // The channel works on a second copy of L and G, so a change restarts the channel in the
  // cycle that the copy takes the new value. The sums follow one cycle later, so the gate
  // stays open for that cycle too.
  logic [7:0] rise_length;
  logic [7:0] flat_length;
  logic       slow_change;
  logic       slow_change_q;
  logic [8:0] span;
  logic [8:0] capture_delay;
  logic       settings_clk;

  assign slow_change = (slow_rise_q != rise_length) || (slow_flat_q != flat_length);

  // The gate is also open while rst_n is low, because the settings are read from reset on. A
  // simulation that starts in reset sees no reset edge, and a register behind a closed gate would
  // keep its start value.
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (!rst_n || slow_change || slow_change_q),
    .test_enable (scan_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slow_change_q <= 1'b0;
    end else begin
      slow_change_q <= slow_change;
    end
  end

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_length   <= 8'd16;
      flat_length   <= 8'd8;
      span          <= 9'd40;
      capture_delay <= 9'd21;
    end else begin
      rise_length   <= slow_rise_q;
      flat_length   <= slow_flat_q;
      span          <= {rise_length, 1'b0} + {1'b0, flat_length};
      capture_delay <= {1'b0, rise_length} + {2'b00, flat_length[7:1]} + 9'd1;
    end
  end

  // REGISTERS
  logic [7:0]  fast_rise;
  logic [7:0]  fast_flat;
  logic        fast_change;
  logic [15:0] threshold;
  logic [15:0] pileup_length;
  logic [15:0] ramp_threshold;
  logic [15:0] veto_length;
  logic [3:0]  baseline_shift;
  logic [3:0]  energy_shift;
  logic        status_dead;
  logic        status_refill;
  logic        veto;
  logic        pileup;
  logic        trigger;
  logic [1:0]  pileup_add;

  channel_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .fast_rise      (fast_rise),
    .fast_flat      (fast_flat),
    .fast_change    (fast_change),
    .threshold      (threshold),
    .pileup_length  (pileup_length),
    .ramp_threshold (ramp_threshold),
    .veto_length    (veto_length),
    .baseline_shift (baseline_shift),
    .energy_shift   (energy_shift),
    .status_dead    (status_dead),
    .status_veto    (veto),
    .status_refill  (status_refill),
    .status_pileup  (pileup),
    .count_trigger  (trigger),
    .count_event    (event_valid),
    .count_pileup   (pileup_add)
  );

  // RESTART CONTROL
  // A restart travels as a token with the next sample, so samples already in the pipeline
  // finish with the old state. Four empty cycles count as refill from the fourth one.
  logic [2:0] gap_count;
  logic       restart_pending;
  logic       sample_token;
  logic       gap_dead;
  logic       token_busy;
  logic       lost;

  assign sample_token = sample_valid_q && (restart_pending || sample_dropped_q || (gap_count == 3'd4));
  assign gap_dead     = !sample_valid_q && (gap_count >= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count       <= 3'd4;
      restart_pending <= 1'b1;
    end else begin
      if (sample_valid_q) begin
        gap_count <= 3'd0;
      end else if (gap_count != 3'd4) begin
        gap_count <= gap_count + 3'd1;
      end
      restart_pending <= (restart_pending && !sample_valid_q) || fast_change || slow_change || lost;
    end
  end

  // FAST SHAPER
  logic               shaped_valid;
  logic signed [19:0] shaped_value;
  logic               control_valid;
  logic               control_token;
  logic               control_last;
  logic               control_cross;
  logic               control_full;
  logic [7:0]         rise_now;

  fast_shaper u_fast (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .sample_valid  (sample_valid_q),
    .sample_token  (sample_token),
    .sample_last   (sample_last_q),
    .sample_data   (sample_data_q),
    .fast_rise     (fast_rise),
    .fast_flat     (fast_flat),
    .threshold     (threshold),
    .token_busy    (token_busy),
    .shaped_valid  (shaped_valid),
    .shaped_value  (shaped_value),
    .control_valid (control_valid),
    .control_token (control_token),
    .control_last  (control_last),
    .control_cross (control_cross),
    .control_full  (control_full),
    .trigger       (trigger),
    .rise_next     (rise_now)
  );

  // RESET STEP AND VETO
  logic refill_now;
  logic ramp_hit;
  logic veto_now;

  ramp_detect u_ramp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .shaped_valid   (shaped_valid),
    .shaped_value   (shaped_value),
    .ramp_threshold (ramp_threshold),
    .veto_length    (veto_length),
    .span           (span),
    .control_valid  (control_valid),
    .control_token  (control_token),
    .control_last   (control_last),
    .refill_now     (refill_now),
    .ramp_hit       (ramp_hit),
    .veto_now       (veto_now),
    .veto           (veto)
  );

  // SLOW SHAPER
  logic               refill;
  logic               load_now;
  logic               capture_now;
  logic               update_now;
  logic               step_valid;
  logic signed [25:0] step_acc;
  logic               step_capture;
  logic [7:0]         step_rise;
  logic               step_load;
  logic               step_update;

  slow_shaper u_slow (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .sample_valid     (sample_valid_q),
    .sample_token     (sample_token),
    .sample_last      (sample_last_q),
    .sample_data      (sample_data_q),
    .control_valid    (control_valid),
    .control_token    (control_token),
    .control_last     (control_last),
    .control_full     (control_full),
    .slow_rise        (rise_length),
    .slow_flat        (flat_length),
    .span             (span),
    .slow_change      (slow_change),
    .capture_now      (capture_now),
    .rise_now         (rise_now),
    .update_now       (update_now),
    .tap_valid        (tap_valid_q),
    .tap_index        (tap_index_q),
    .tap_data         (tap_data_q),
    .slow_write_valid (slow_write_valid),
    .slow_write_data  (slow_write_data),
    .refill_now       (refill_now),
    .refill           (refill),
    .load_now         (load_now),
    .lost             (lost),
    .step_valid       (step_valid),
    .step_acc         (step_acc),
    .step_capture     (step_capture),
    .step_rise        (step_rise),
    .step_load        (step_load),
    .step_update      (step_update)
  );

  // BASELINE
  logic               pending_now;
  logic               window_now;
  logic signed [31:0] baseline_value;

  baseline u_baseline (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .control_valid  (control_valid),
    .control_token  (control_token),
    .control_last   (control_last),
    .control_cross  (control_cross),
    .span           (span),
    .load_now       (load_now),
    .veto_now       (veto_now),
    .window_now     (window_now),
    .pending_now    (pending_now),
    .update_now     (update_now),
    .step_valid     (step_valid),
    .step_load      (step_load),
    .step_update    (step_update),
    .step_acc       (step_acc),
    .baseline_shift (baseline_shift),
    .baseline_value (baseline_value)
  );

  // CANDIDATES AND EVENTS
  peak_capture u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .control_valid (control_valid),
    .control_token (control_token),
    .control_last  (control_last),
    .control_cross (control_cross),
    .refill_now    (refill_now),
    .veto_now      (veto_now),
    .ramp_hit      (ramp_hit),
    .pileup_length (pileup_length),
    .span          (span),
    .capture_delay (capture_delay),
    .trigger       (trigger),
    .pileup_add    (pileup_add),
    .capture_now   (capture_now),
    .pending_now   (pending_now),
    .window_now    (window_now),
    .pileup        (pileup),
    .step_valid    (step_valid),
    .step_capture  (step_capture),
    .step_rise     (step_rise),
    .step_acc      (step_acc),
    .baseline      (baseline_value),
    .energy_shift  (energy_shift),
    .dwell_bank    (dwell_bank_q),
    .dwell_blank   (dwell_blank_q),
    .dwell_dead    (dwell_dead_q),
    .event_valid   (event_valid),
    .event_energy  (event_energy),
    .event_rise    (event_rise),
    .event_bank    (event_bank)
  );

  // DEAD TIME
  assign status_refill = restart_pending || gap_dead || sample_token || token_busy || refill;
  assign status_dead   = status_refill || veto || pileup || dwell_dead_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead <= 1'b1;
    end else begin
      dead <= status_dead;
    end
  end

  // SCAN
  // The chain is stitched after synthesis, so scan_in and test_mode have no load in RTL.
  assign scan_out = 1'b0;

endmodule
