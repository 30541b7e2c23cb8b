// Reset-step detection on the fast shaper output and the veto that follows it.
module ramp_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               shaped_valid,
  input  logic signed [19:0] shaped_value,
  input  logic [15:0]        ramp_threshold,
  input  logic [15:0]        veto_length,
  input  logic [8:0]         span,             // 2L + G
  input  logic               control_valid,
  input  logic               control_token,
  input  logic               control_last,
  input  logic               refill_now,
  output logic               ramp_hit,         // reset step at this control sample
  output logic               veto_now,         // veto holds this control sample
  output logic               veto              // veto running
);

  // STEP COMPARE
  logic               step5;
  logic signed [20:0] step_sum;

  assign step_sum = 21'(shaped_value) + $signed({5'd0, ramp_threshold});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step5 <= 1'b0;
    end else if (shaped_valid) begin
      step5 <= step_sum <= 21'sd0;
    end
  end

  // VETO COUNT
  // Counts slow steps down from max(VETO, 2L + G), starting with the step that completes next.
  logic [15:0] veto_count;
  logic [15:0] count_before;
  logic [15:0] veto_full;
  logic [15:0] count_after;

  assign count_before = control_token ? 16'd0 : veto_count;
  assign veto_full    = (veto_length > 16'(span)) ? veto_length : 16'(span);
  assign ramp_hit     = control_valid && step5 && !refill_now;
  assign veto_now     = ramp_hit || (count_before != 16'd0);

  always_comb begin
    count_after = ramp_hit ? veto_full : count_before;
    if (control_last && (count_after != 16'd0)) begin
      count_after = count_after - 16'd1;
    end
  end

  logic veto_clk;

  // The gate is also open while rst_n is low, because the veto state is read before the first
  // sample loads it. A simulation that starts in reset sees no reset edge, and a register behind
  // a closed gate would keep its start value.
  clock_gate u_veto_gate (
    .clk         (clk),
    .enable      (!rst_n || control_valid),
    .test_enable (scan_enable),
    .gated_clk   (veto_clk)
  );

  always_ff @(posedge veto_clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_count <= '0;
    end else begin
      veto_count <= count_after;
    end
  end

  assign veto = (veto_count != 16'd0);

endmodule
