// Fast trapezoidal shaper with trigger crossing, rise time and refill sample count.
module fast_shaper
  import dpp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               sample_valid,
  input  logic               sample_token,     // restart before this sample
  input  logic               sample_last,
  input  logic [13:0]        sample_data,
  input  logic [7:0]         fast_rise,
  input  logic [7:0]         fast_flat,
  input  logic [15:0]        threshold,
  output logic               token_busy,       // a restart token is inside the shaper
  output logic               shaped_valid,
  output logic signed [19:0] shaped_value,
  output logic               control_valid,
  output logic               control_token,
  output logic               control_last,
  output logic               control_cross,
  output logic               control_full,     // FAST_LENGTH samples processed, this one included
  input  logic               trigger,
  output logic [7:0]         rise_next
);

  localparam int INDEX_WIDTH = $clog2(FAST_LENGTH);
  localparam int FILL_WIDTH  = $clog2(FAST_LENGTH + 1);

  // ACTIVE TAP POSITIONS
  // They load with the restart token, so that samples already in the line keep their own K and M.
  logic [INDEX_WIDTH-1:0] index_rise;    // K - 1
  logic [INDEX_WIDTH-1:0] index_flat;    // K + M - 1
  logic [INDEX_WIDTH-1:0] index_end;     // 2K + M - 1
  logic [7:0]             next_flat;
  logic [7:0]             next_end;

  assign next_flat = fast_rise + fast_flat;
  assign next_end  = next_flat + fast_rise;

  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (sample_valid && sample_token),
    .test_enable (scan_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_rise <= '0;
      index_flat <= '0;
      index_end  <= '0;
    end else begin
      index_rise <= INDEX_WIDTH'(fast_rise - 8'd1);
      index_flat <= INDEX_WIDTH'(next_flat - 8'd1);
      index_end  <= INDEX_WIDTH'(next_end - 8'd1);
    end
  end

  // SAMPLE CLOCK
  // The fill count, the delay line and the stage 1 sample registers load with each sample.
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_enable),
    .gated_clk   (line_clk)
  );

  // FILL COUNT
  // Samples since the restart, saturating at FAST_LENGTH; older positions of the line read as zero.
  logic [FILL_WIDTH-1:0] fill;
  logic [FILL_WIDTH-1:0] fill_before;
  logic [FILL_WIDTH-1:0] fill_after;

  assign fill_before = sample_token ? '0 : fill;
  assign fill_after  = (fill_before == FILL_WIDTH'(FAST_LENGTH)) ? fill_before : fill_before + 1'b1;

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill_after;
    end
  end

  // DELAY LINE
  logic [13:0] line [FAST_LENGTH];

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FAST_LENGTH; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= sample_data;
      for (int i = 1; i < FAST_LENGTH; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // STAGE 1: TAP SELECT
  // Valid and token run on the free clock. The rest is read only behind a valid and takes the
  // sample clock.
  logic        valid1;
  logic        token1;
  logic        last1;
  logic        full1;
  logic [13:0] sample1;
  logic [13:0] tap_rise1;
  logic [13:0] tap_flat1;
  logic [13:0] tap_end1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      token1 <= 1'b0;
    end else begin
      valid1 <= sample_valid;
      token1 <= sample_valid && sample_token;
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      last1     <= 1'b0;
      full1     <= 1'b0;
      sample1   <= '0;
      tap_rise1 <= '0;
      tap_flat1 <= '0;
      tap_end1  <= '0;
    end else begin
      last1     <= sample_last;
      full1     <= (fill_after == FILL_WIDTH'(FAST_LENGTH));
      sample1   <= sample_data;
      tap_rise1 <= (FILL_WIDTH'(index_rise) < fill_before) ? line[index_rise] : '0;
      tap_flat1 <= (FILL_WIDTH'(index_flat) < fill_before) ? line[index_flat] : '0;
      tap_end1  <= (FILL_WIDTH'(index_end) < fill_before) ? line[index_end] : '0;
    end
  end

  // STAGE 2: SUM OF TAP DIFFERENCES
  logic               valid2;
  logic               token2;
  logic               last2;
  logic               full2;
  logic signed [15:0] step2;
  logic               step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      token2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      token2 <= token1;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      last2 <= 1'b0;
      full2 <= 1'b0;
      step2 <= '0;
    end else begin
      last2 <= last1;
      full2 <= full1;
      step2 <= $signed({2'b00, sample1}) - $signed({2'b00, tap_rise1})
               - $signed({2'b00, tap_flat1}) + $signed({2'b00, tap_end1});
    end
  end

  // STAGE 3: ACCUMULATOR
  // The gate replaces the load enable, so the loop stays one adder and one register.
  logic               valid3;
  logic               token3;
  logic               last3;
  logic               full3;
  logic signed [19:0] value3;
  logic signed [19:0] previous3;
  logic signed [19:0] value_base;
  logic               value_clk;

  assign value_base = token2 ? '0 : value3;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_enable),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      token3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      token3 <= token2;
    end
  end

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      last3     <= 1'b0;
      full3     <= 1'b0;
      value3    <= '0;
      previous3 <= '0;
    end else begin
      last3     <= last2;
      full3     <= full2;
      value3    <= value_base + 20'(step2);
      previous3 <= value_base;
    end
  end

  assign shaped_valid  = valid3;
  assign shaped_value  = value3;

  // STAGE 4: COMPARES
  logic               valid4;
  logic               token4;
  logic               last4;
  logic               full4;
  logic               cross4;
  logic               rising4;
  logic signed [20:0] threshold_signed;

  assign threshold_signed = $signed({5'd0, threshold});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4  <= 1'b0;
      token4  <= 1'b0;
      last4   <= 1'b0;
      full4   <= 1'b0;
      cross4  <= 1'b0;
      rising4 <= 1'b0;
    end else begin
      valid4  <= valid3;
      token4  <= token3;
      last4   <= last3;
      full4   <= full3;
      cross4  <= (21'(previous3) < threshold_signed) && (21'(value3) >= threshold_signed);
      rising4 <= value3 > previous3;
    end
  end

  assign control_valid = valid4;
  assign control_token = token4;
  assign control_last  = last4;
  assign control_cross = cross4;
  assign control_full  = full4;

  assign token_busy = token1 || token2 || token3 || token4;

  // RISE TIME
  logic       rise_active;
  logic [7:0] rise_count;
  logic       active_before;
  logic [7:0] count_before;
  logic       active_after;

  assign active_before = control_token ? 1'b0 : rise_active;
  assign count_before  = control_token ? 8'd0 : rise_count;

  always_comb begin
    active_after = active_before;
    rise_next    = count_before;
    if (trigger) begin
      active_after = 1'b1;
      rise_next    = 8'd0;
    end else if (control_valid && active_before) begin
      if (rising4) begin
        rise_next = (count_before == 8'd255) ? count_before : count_before + 8'd1;
      end else begin
        active_after = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_active <= 1'b0;
      rise_count  <= '0;
    end else if (control_valid) begin
      rise_active <= active_after;
      rise_count  <= rise_next;
    end
  end

endmodule
