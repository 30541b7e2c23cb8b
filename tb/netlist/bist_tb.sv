// Memory BIST runs on the cortez_dpp netlist, started from its pin and read over the command link.
`timescale 1ns / 1ps

module bist_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real PORT_PERIOD = 20.0;
  localparam int  MACROS = 10;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] BIST_FLAGS = 8'h0c;

  // PINS
  logic        core_clk = 0;
  logic        adc_a_clk = 0;
  logic        adc_b_clk = 0;
  logic        cmd_clk = 0;
  logic        cmd_valid = 0;
  logic [3:0]  cmd_data = '0;
  logic        rst_n = 0;
  logic        bist_start = 0;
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
    .bist_start    (bist_start),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail),
    .out_clk       (out_clk),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (1'b1)
  );

  // Faults force one read data bit of a macro model: plant(m) and release_fault(m) for the
  // macro of BIST_FLAGS bit m, and +stuck for the bad case
  `include "bist_fault.svh"

  // CLOCKS
  // The port clocks run unrelated to core_clk, as on the board.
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

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BIST FAIL %s (cycle %0d)", message, cycle);
  endfunction

  // RESULT PINS
  // Compared in every cycle with what the sequence expects. While a run is awaited they stay
  // low until its result.
  int         pins_mode = 0;         // 0 off, 1 held, 2 awaiting a result
  logic [1:0] pins_expected = 2'b00;
  bit         pins_wrong = 0;
  longint     result_cycle = 0;

  always @(negedge core_clk) begin
    logic [1:0] pins;
    pins = {bist_pass, bist_fail};
    if ($isunknown(pins) && pins_mode != 0) begin
      fail($sformatf("bist_pass %b bist_fail %b", pins[1], pins[0]));
    end else if (pins_mode == 2 && pins != 2'b00) begin
      pins_expected = pins;
      pins_mode = 1;
      result_cycle = cycle;
      if (pins == 2'b11) fail("bist_pass and bist_fail both high");
    end else if (pins_mode != 0) begin
      if (pins != pins_expected && !pins_wrong)
        fail($sformatf("bist_pass %b bist_fail %b, expected %b %b", pins[1], pins[0],
                       pins_expected[1], pins_expected[0]));
      pins_wrong = pins != pins_expected;
    end
  end

  // COMMAND LINK
  // A packet's nibbles go out on both cmd_clk edges, each centred on its edge, from the first
  // edge of either kind.
  task automatic send(input logic [7:0] bytes [], input int count);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < count; i++) check ^= bytes[i];
    @(cmd_clk);
    #5;
    for (int i = 0; i <= count; i++) begin
      for (int half = 1; half >= 0; half--) begin
        cmd_valid = 1;
        cmd_data = i < count ? bytes[i][half * 4 +: 4] : ~check[half * 4 +: 4];
        #(PORT_PERIOD / 2.0);
      end
    end
    cmd_valid = 0;
    cmd_data = '0;
    #(2 * PORT_PERIOD);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] bytes [];
    bytes = new[4];
    bytes[0] = 8'h01;
    bytes[1] = address;
    bytes[2] = value[15:8];
    bytes[3] = value[7:0];
    send(bytes, 4);
  endtask

  // OUTPUT LINK
  // Nothing but read responses travel, since no dwell ever starts.
  logic [15:0] words [$];

  always @(negedge core_clk)
    if (rst_n === 1'b1 && out_valid === 1'b1) words.push_back(out_data);

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic [7:0] bytes [];
    bytes = new[2];
    bytes[0] = 8'h02;
    bytes[1] = address;
    words.delete();
    send(bytes, 2);
    for (int i = 0; i < 400 && words.size() < 2; i++) @(posedge core_clk);
    if (words.size() != 2 || words[0] !== {8'h40, address}) begin
      fail($sformatf("no read response for 0x%02h (%0d words)", address, words.size()));
      value = 'x;
    end else begin
      value = words[1];
    end
  endtask

  // Reads of one register, one every 100 ns, whose responses are all collected afterwards
  task automatic read_burst(input logic [7:0] address, input int count, output logic [15:0] values [$]);
    logic [7:0] bytes [];
    bytes = new[2];
    bytes[0] = 8'h02;
    bytes[1] = address;
    words.delete();
    for (int i = 0; i < count; i++) begin
      fork
        send(bytes, 2);
      join_none
      #100;
    end
    repeat (100) @(posedge core_clk);
    values.delete();
    for (int i = 0; i + 1 < words.size(); i += 2) begin
      if (words[i] !== {8'h40, address}) begin
        fail($sformatf("word 0x%04h where a read response for 0x%02h was due", words[i], address));
        break;
      end
      values.push_back(words[i + 1]);
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] mask,
                                 input logic [15:0] expected, input string when);
    logic [15:0] value;
    read_register(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("register 0x%02h reads 0x%04h %s, expected 0x%04h under mask 0x%04h", address,
                     value, when, expected, mask));
  endtask

  // BIST REQUESTS
  // The pulse lasts 100 ns and comes between core edges. An edge seen while idle clears the
  // result, so the pins are low by the end of the pulse.
  task automatic request();
    @(posedge core_clk);
    #2.5;
    bist_start = 1;
    pins_mode = 0;
    #100;
    bist_start = 0;
    pins_expected = 2'b00;
    pins_wrong = 0;
    pins_mode = 1;
  endtask

  task automatic await_result(input int limit, input longint start, output longint cycles);
    pins_mode = 2;
    while (pins_mode == 2 && cycle - start <= limit) @(negedge core_clk);
    cycles = result_cycle - start;
    if (pins_mode == 2) begin
      fail($sformatf("no result within %0d core cycles", limit));
      pins_mode = 0;
      cycles = -1;
    end
  endtask

  // SEQUENCE
  initial begin
    int limit;
    bit stuck;
    longint start;
    longint cycles;
    logic [15:0] value;
    if (!$value$plusargs("limit=%d", limit)) limit = 50000;
    stuck = $test$plusargs("stuck");

    // rst_n low for 300 ns with every clock running
    #300.4;
    rst_n = 1;
    repeat (40) @(posedge core_clk);
    pins_mode = 1;
    expect_register(BIST_FLAGS, 16'hffff, 16'h0000, "after reset");
    repeat (40) @(posedge core_clk);

    // a passing run, 100 cycles after the release, so that it waits for the clear
    if (stuck) plant_stuck();
    start = cycle + 1;
    request();
    await_result(limit, start, cycles);
    if (cycles < 0) begin
      $display("BIST FAIL no result");
      $finish;
    end
    repeat (200) @(negedge core_clk);
    $display("FIGURE bist_cycles %0d", cycles);
    if (bist_fail === 1'b1) begin
      $display("BIST FAIL bist_fail after %0d core cycles", cycles);
      $finish;
    end
    expect_register(BIST_FLAGS, 16'hffff, 16'h0000, "after a pass");
    $display("run without a fault: bist_pass after %0d core cycles, BIST_FLAGS 0", cycles);

    // a second request with run set clears the pass and never runs
    write_register(CONTROL, 16'h0001);
    request();
    repeat (2000) @(negedge core_clk);
    expect_register(STATUS, 16'h0037, 16'h0010, "after a request with run set");
    expect_register(BIST_FLAGS, 16'hffff, 16'h0000, "after a request with run set");
    write_register(CONTROL, 16'h0000);
    repeat (200) @(negedge core_clk);
    $display("request with run set: the pins cleared and stayed low");

    // One fault in each macro in turn, in the order of the flag bits. From the second on, the
    // request waits for the clear after the last run (1,028 cycles from its result), and a burst of
    // reads brackets the start of the run. The burst moves by 10 ns from one run to the next, so
    // that some read of the nine lands in every cycle of its 100 ns period.
    for (int macro = 0; macro < MACROS; macro++) begin
      logic [15:0] live;
      logic [15:0] burst [$];
      plant(macro);
      start = cycle + 1;
      request();
      if (macro == 0) begin
        expect_register(BIST_FLAGS, 16'hffff, 16'h0000, "as the run starts");
      end else begin
        while (cycle < result_cycle + 1028 - 80) @(negedge core_clk);
        #(10.0 * macro);
        read_burst(BIST_FLAGS, 16, burst);
        if (burst.size() != 16)
          fail($sformatf("%0d of 16 reads of BIST_FLAGS answered around the start of the run",
                         burst.size()));
        foreach (burst[i])
          if (burst[i] !== 16'h0000)
            fail($sformatf("BIST_FLAGS reads 0x%04h in read %0d of the burst at the start of the run",
                           burst[i], i));
      end
      repeat (12000) @(negedge core_clk);
      read_register(BIST_FLAGS, live);
      if (live !== 16'(1 << macro))
        fail($sformatf("BIST_FLAGS reads 0x%04h during the March with macro %0d faulty", live, macro));
      await_result(limit, start, cycles);
      if (bist_fail !== 1'b1)
        fail($sformatf("no bist_fail with macro %0d faulty", macro));
      repeat (20) @(negedge core_clk);
      read_register(BIST_FLAGS, value);
      if (value !== 16'(1 << macro))
        fail($sformatf("BIST_FLAGS reads 0x%04h after the run with macro %0d faulty", value, macro));
      expect_register(STATUS, 16'h0027, 16'h0004, "after a failing run");
      release_fault(macro);
      $display("macro %0d faulty: bist_fail after %0d core cycles, BIST_FLAGS 0x%04h live and 0x%04h held",
               macro, cycles, live, value);
    end

    // a request with run set after a fail clears the result and the flags
    write_register(CONTROL, 16'h0001);
    request();
    repeat (200) @(negedge core_clk);
    expect_register(STATUS, 16'h0037, 16'h0010, "after a request with run set that follows a fail");
    expect_register(BIST_FLAGS, 16'hffff, 16'h0000, "after a request with run set that follows a fail");
    write_register(CONTROL, 16'h0000);
    repeat (200) @(negedge core_clk);
    $display("request with run set after a fail: the pins and BIST_FLAGS cleared");

    // a pass after the failures leaves no flag of theirs
    start = cycle + 1;
    request();
    await_result(limit, start, cycles);
    if (bist_pass !== 1'b1) fail("no bist_pass once the faults are released");
    repeat (20) @(negedge core_clk);
    expect_register(BIST_FLAGS, 16'hffff, 16'h0000, "after a pass that follows a fail");
    $display("run after the faults: bist_pass after %0d core cycles, BIST_FLAGS 0", cycles);

    if (errors == 0)
      $display("BIST PASS every fault of the ten macros gave bist_fail and its own flag alone, the clean runs bist_pass with BIST_FLAGS 0, limit %0d",
               limit);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * 1.0e6);
    $display("BIST ERROR watchdog");
    $finish;
  end

endmodule
