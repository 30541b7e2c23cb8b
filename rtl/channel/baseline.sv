// Averaged baseline of the slow shaper output, held while pulses are near.
module baseline (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               control_valid,
  input  logic               control_token,
  input  logic               control_last,
  input  logic               control_cross,
  input  logic [8:0]         span,             // 2L + G
  input  logic               load_now,         // this control sample completes step 2L + G
  input  logic               veto_now,
  input  logic               window_now,
  input  logic               pending_now,
  output logic               update_now,       // the step completed here may update the baseline
  input  logic               step_valid,
  input  logic               step_load,
  input  logic               step_update,
  input  logic signed [25:0] step_acc,
  input  logic [3:0]         baseline_shift,
  output logic signed [31:0] baseline_value    // six fraction bits
);

  // QUIET STEPS
  // Steps since the group of the last crossing, saturating at 256 (longer than any 2L + G).
  logic [8:0] quiet;
  logic [8:0] quiet_before;
  logic [8:0] quiet_mid;
  logic       loaded;
  logic       loaded_before;

  assign quiet_before  = control_token ? 9'd256 : quiet;
  assign quiet_mid     = control_cross ? 9'd0 : quiet_before;
  assign loaded_before = control_token ? 1'b0 : loaded;
  assign update_now    = control_valid && control_last && loaded_before && !veto_now && !window_now
                         && !pending_now && (quiet_mid > span);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet  <= 9'd256;
      loaded <= 1'b0;
    end else if (control_valid) begin
      if (control_last) begin
        quiet  <= quiet_mid[8] ? quiet_mid : quiet_mid + 9'd1;
        loaded <= loaded_before || load_now;
      end else begin
        quiet  <= quiet_mid;
        loaded <= loaded_before;
      end
    end
  end

  // AVERAGING
  // Steps reach this unit at least three cycles apart, so the update takes three cycles
  // and writes the baseline before the next step reads it.
  logic signed [31:0] target;
  logic               update_start;
  logic               update1;
  logic signed [32:0] difference1;
  logic               update2;
  logic signed [31:0] correction2;
  logic               load_start;
  logic signed [31:0] updated;
  logic               difference_clk;
  logic               correction_clk;
  logic               value_clk;

  assign target       = {step_acc, 6'd0};
  assign update_start = step_valid && step_update && !step_load;
  assign load_start   = step_valid && step_load;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (update_start),
    .test_enable (scan_enable),
    .gated_clk   (difference_clk)
  );

  clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (update1),
    .test_enable (scan_enable),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update1 <= 1'b0;
      update2 <= 1'b0;
    end else begin
      update1 <= update_start;
      update2 <= update1;
    end
  end

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference1 <= '0;
    end else begin
      difference1 <= 33'(target) - 33'(baseline_value);
    end
  end

  // The result lies between the old baseline and the target, so 32 bits hold it.
  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction2 <= '0;
    end else begin
      correction2 <= 32'(difference1 >>> baseline_shift);
    end
  end

  assign updated = baseline_value + correction2;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (load_start || update2),
    .test_enable (scan_enable),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_value <= '0;
    end else if (load_start) begin
      baseline_value <= target;
    end else begin
      baseline_value <= updated;
    end
  end

endmodule
