// Four-state check that no control output of cortez_dpp is unknown once rst_n has acted.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real PORT_PERIOD = 20.0;
  localparam real RESET_NS = 200.0;
  localparam int  CYCLES_AFTER = 2000;
  localparam logic [23:0] READ_ID = 24'h0200fd;  // read of 0x00 with its check byte

  // PINS
  logic        core_clk = 0;
  logic        adc_a_clk = 0;
  logic        adc_b_clk = 0;
  logic        cmd_clk = 0;
  logic        rst_n = 1'bx;
  logic        cmd_valid = 0;
  logic [3:0]  cmd_data = '0;
  wire         bist_pass;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire  [15:0] out_data;

  cortez_dpp dut (
    .core_clk      (core_clk),
    .adc_a_clk     (adc_a_clk),
    .adc_a_data    (14'd0),
    .adc_b_clk     (adc_b_clk),
    .adc_b_data    (14'd0),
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
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(PORT_PERIOD / 2.0) adc_a_clk = ~adc_a_clk;
  end

  initial begin
    #7.7;
    forever #(PORT_PERIOD / 2.0) adc_b_clk = ~adc_b_clk;
  end

  initial begin
    #5.3;
    forever #(PORT_PERIOD / 2.0) cmd_clk = ~cmd_clk;
  end

  // CHECKS
  bit   checking = 0;
  int   errors = 0;
  int   checked = 0;
  int   words = 0;
  logic [15:0] response [2];
  int   out_clk_edges = 0;
  logic out_clk_previous = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= 8) $display("%0.1f ns: %s", $realtime, message);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(out_valid)) report($sformatf("out_valid is %b", out_valid));
      if ($isunknown(out_clk)) report($sformatf("out_clk is %b", out_clk));
      if ($isunknown(bist_pass)) report($sformatf("bist_pass is %b", bist_pass));
      if ($isunknown(bist_fail)) report($sformatf("bist_fail is %b", bist_fail));
      if (out_valid === 1'b1) begin
        if ($isunknown(out_data)) report($sformatf("out_data is %b with out_valid high", out_data));
        if (words < 2) response[words] = out_data;
        words++;
      end
      if (rst_n === 1'b1 && out_clk !== out_clk_previous) out_clk_edges++;
      out_clk_previous = out_clk;
    end
  end

  // SEQUENCE
  // The check starts once rst_n has been low for its minimum length with every clock running.
  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    #1.2;
    rst_n = skip_reset ? 1'b1 : 1'b0;
    #(RESET_NS);
    checking = 1;
    #(RESET_NS / 2.0);
    rst_n = 1;

    // A read of ID puts a response on the link, so that its data is checked too
    repeat (100) @(posedge core_clk);
    @(posedge cmd_clk);
    #5;
    for (int nibble = 5; nibble >= 0; nibble--) begin
      cmd_valid = 1;
      cmd_data = READ_ID[nibble * 4 +: 4];
      #(PORT_PERIOD / 2.0);
    end
    cmd_valid = 0;
    cmd_data = '0;

    repeat (CYCLES_AFTER - 100) @(posedge core_clk);
    #1;

    if (errors)
      $display("RESET FAIL %0d unknown control outputs in %0d checked cycles%s", errors, checked,
               skip_reset ? " (rst_n never asserted)" : "");
    else if (words != 2 || response[0] !== 16'h4000 || response[1] !== 16'hcd02)
      $display("RESET FAIL %0d words on the link, expected the read response 4000 cd02", words);
    else if (out_clk_edges < CYCLES_AFTER / 2)
      $display("RESET FAIL out_clk made %0d edges in %0d cycles after reset", out_clk_edges,
               CYCLES_AFTER);
    else
      $display("RESET PASS out_valid, out_clk, bist_pass and bist_fail known in all %0d cycles from 200 ns into reset, and out_data in the %0d words of a read response",
               checked, words);
    $finish;
  end

endmodule
