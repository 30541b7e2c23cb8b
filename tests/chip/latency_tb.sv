`timescale 1ns / 1ps

module latency_tb;

  // PINS

  logic        core_clk = 0;
  logic        adc_a_clk = 0;
  logic [13:0] adc_a_data = 14'h1234;
  logic        adc_b_clk = 0;
  logic [13:0] adc_b_data = '0;
  logic        cmd_clk = 0;
  logic        cmd_valid = 0;
  logic [3:0]  cmd_data = '0;
  logic        rst_n = 0;
  wire         bist_pass;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire  [15:0] out_data;

  cortez_dpp dut (
    .core_clk      (core_clk),
    .adc_a_clk     (adc_a_clk),
    .adc_a_data    (adc_a_data),
    .adc_b_clk     (adc_b_clk),
    .adc_b_data    (adc_b_data),
    .cmd_clk       (cmd_clk),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .pixel_advance (1'b0),
    .beam_blank    (1'b0),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .test_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail),
    .out_clk       (out_clk),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (1'b1)
  );

  // CLOCKS
  // Core rising edges fall at 5 + 10k ns. The command clock, or ADC A's clock, starts at the
  // phase given, and the other slow clocks at 0.
  real phase;
  int  cmd_edge;                        // 1: packets start on a rising cmd_clk edge

  initial begin
    if (!$value$plusargs("phase=%f", phase)) phase = 1.0;
    if (!$value$plusargs("cmd_edge=%d", cmd_edge)) cmd_edge = 1;
  end

  always #5 core_clk = ~core_clk;
  always #10 adc_b_clk = ~adc_b_clk;

  initial begin
    #(phase);
    fork
      forever #10 cmd_clk = ~cmd_clk;
      forever #10 adc_a_clk = ~adc_a_clk;
    join
  end

  // EVENTS
  // Each line gives the time of one event; the runner counts core edges between them. A
  // register's load edge is the one before the cycle in which a process sees it high.
  always @(posedge core_clk) begin
    if (dut.u_config.exec_write) $display("EXECUTE %0.3f", $realtime - 10.0);
    if (dut.sample_a_valid) $display("DELIVER %0.3f %0d", $realtime - 10.0, dut.sample_a_last);
    if (dut.slow_tap_valid[0] && dut.slow_tap_index[1:0] == 2'd3) $display("TAP3 %0.3f", $realtime - 10.0);
  end

  always @(posedge adc_a_clk) begin
    if (rst_n && dut.u_adc_a.u_fifo.write) $display("FIFO_WRITE %0.3f", $realtime);
  end

  logic [7:0]  control_seen = '0;
  logic [15:0] threshold_seen = 16'd200;
  logic [7:0]  rise_seen = 8'd16;

  always @(posedge core_clk) begin
    if (dut.u_config.run != control_seen[0]) $display("CHIP_REGISTER %0.3f", $realtime - 10.0);
    if (dut.u_channel0.u_regs.threshold != threshold_seen) $display("CHANNEL_REGISTER %0.3f", $realtime - 10.0);
    if (dut.slow_rise[7:0] != rise_seen) $display("PARTITION_L %0.3f", $realtime - 10.0);
    control_seen[0] <= dut.u_config.run;
    threshold_seen <= dut.u_channel0.u_regs.threshold;
    rise_seen <= dut.slow_rise[7:0];
  end

  // COMMAND PACKETS
  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] bytes [5];
    bytes = '{8'h01, address, value[15:8], value[7:0], 8'h00};
    bytes[4] = ~(bytes[0] ^ bytes[1] ^ bytes[2] ^ bytes[3]);
    if (cmd_edge == 1) @(negedge cmd_clk);
    else @(posedge cmd_clk);
    #5;
    for (int i = 0; i < 10; i++) begin
      cmd_valid = 1;
      cmd_data = i % 2 == 0 ? bytes[i / 2][7:4] : bytes[i / 2][3:0];
      #10;
    end
    cmd_valid = 0;
    cmd_data = '0;
    #5 $display("END_NIBBLE %0.3f", $realtime);
    #600;
  endtask

  initial begin
    #200 rst_n = 1;
    #3000;
    write_register(8'h01, 16'h0001);
    write_register(8'h42, 16'd300);
    write_register(8'h04, 16'd20);
    $display("BENCH PASS");
    $finish;
  end

endmodule
