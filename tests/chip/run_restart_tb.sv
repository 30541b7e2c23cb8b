`timescale 1ns / 1ps

module run_restart_tb;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h03;
  localparam int RUN_TWO_EDGES = 6;

  // PINS

  logic        core_clk = 0;
  logic        adc_a_clk = 0;
  logic [13:0] adc_a_data = {7'h40, 7'h40};
  logic        adc_b_clk = 0;
  logic [13:0] adc_b_data = {7'h40, 7'h40};
  logic        cmd_clk = 0;
  logic        cmd_valid = 0;
  logic [3:0]  cmd_data = '0;
  logic        pixel_advance = 0;
  logic        beam_blank = 0;
  logic        rst_n = 0;
  logic        scan_enable = 0;
  logic        test_mode = 0;
  logic        bist_start = 0;
  wire         bist_pass;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire  [15:0] out_data;
  logic        out_ready = 1;

  cortez_dpp dut (
    .core_clk      (core_clk),
    .adc_a_clk     (adc_a_clk),
    .adc_a_data    (adc_a_data),
    .adc_b_clk     (adc_b_clk),
    .adc_b_data    (adc_b_data),
    .cmd_clk       (cmd_clk),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .pixel_advance (pixel_advance),
    .beam_blank    (beam_blank),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .bist_start    (bist_start),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail),
    .out_clk       (out_clk),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready)
  );

  // VERDICT

  string failures = "";
  int    failure_count = 0;

  function automatic void fail(input string reason);
    $display("ERROR %0.1f ns: %s", $realtime, reason);
    if (failure_count == 0) failures = reason;
    else failures = {failures, "; ", reason};
    failure_count++;
  endfunction

  // Sign-off takes a run as passed only when BENCH PASS is its last line, so the bench's own
  // verdict goes just ahead of it.
  task automatic conclude();
    if (failure_count == 0) begin
      $display("run_restart: PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL run_restart: %0d errors", failure_count);
      $display("run_restart: FAIL %s", failures);
      $fatal(1, "run_restart failed");
    end
  endtask

  // RANDOM TIMING
  // An xorshift generator of the bench's own, so that a seed gives the same timings whatever
  // the simulator does to $urandom.

  int unsigned seed = 1;
  int unsigned random_state = 32'h2545f491;
  bit          seeded = 0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int between(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random() % span);
  endfunction

  // CLOCKS

  real    core_period = 10.0;
  longint cycle = 0;
  real    adc_phase [2] = '{0.0, 0.0};

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial begin
    #3.3 cmd_clk = 1;
    forever #10 cmd_clk = ~cmd_clk;
  end

  // Both ADC clocks run at 50 MHz from a random phase each, with the data pins held still.
  initial begin
    wait (seeded);
    #(adc_phase[0]);
    forever #10 adc_a_clk = ~adc_a_clk;
  end

  initial begin
    wait (seeded);
    #(adc_phase[1]);
    forever #10 adc_b_clk = ~adc_b_clk;
  end

  // COMMAND LINK

  task automatic send_packet(input logic [7:0] packet [5], input int length);
    @(posedge cmd_clk);
    #5;
    for (int i = 0; i < length; i++) begin
      cmd_valid = 1;
      cmd_data = packet[i][7:4];
      #10;
      cmd_data = packet[i][3:0];
      #10;
    end
    cmd_valid = 0;
    cmd_data = '0;
    // Five idle periods cover the packet's execution, at most 7 core cycles after the edge of
    // its first invalid nibble, so a caller's later waits count from an executed packet.
    repeat (5) @(posedge cmd_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] packet [5];
    packet[0] = 8'h01;
    packet[1] = address;
    packet[2] = value[15:8];
    packet[3] = value[7:0];
    packet[4] = ~(packet[0] ^ packet[1] ^ packet[2] ^ packet[3]);
    $display("%0.1f ns: write 0x%02h = 0x%04h", $realtime, address, value);
    send_packet(packet, 5);
  endtask

  task automatic read_register(input logic [7:0] address);
    logic [7:0] packet [5];
    packet[0] = 8'h02;
    packet[1] = address;
    packet[2] = ~(packet[0] ^ packet[1]);
    packet[3] = 8'h00;
    packet[4] = 8'h00;
    send_packet(packet, 3);
  endtask

  // OUTPUT LINK RECEIVER

  int          sequence_words [$];
  int          sequence_length = 0;
  bit          in_packet = 0;
  bit          packet_header_only = 0;
  int          packet_records = 0;
  longint      words_received = 0;
  longint      last_word_cycle = 0;

  bit          responses_allowed = 1;
  int          responses = 0;
  logic [7:0]  response_address = '0;
  logic [15:0] response_value = '0;

  int          header_number [$];
  int          header_lost [$];
  bit          header_only [$];
  bit          header_times_zero [$];

  function automatic longint word48(input int first);
    return (longint'(sequence_words[first]) << 32) | (longint'(sequence_words[first + 1]) << 16)
           | longint'(sequence_words[first + 2]);
  endfunction

  function automatic void take_header();
    int     number;
    int     lost;
    bit     only;
    longint dwell;
    bit     times_zero;
    number = (sequence_words[1] << 16) | sequence_words[2];
    lost = sequence_words[3];
    only = sequence_words[0][0];
    dwell = word48(4);
    times_zero = dwell == 0;
    for (int channel = 0; channel < 4; channel++)
      if (word48(7 + 3 * channel) != 0) times_zero = 0;
    if (in_packet)
      fail($sformatf("header of pixel %0d inside the previous pixel packet", number));
    if ((sequence_words[0] & 16'h0ffe) != 0)
      fail($sformatf("pixel %0d: header word 0x%04h has saturation or reserved bits set", number,
                     sequence_words[0]));
    $display("%0.1f ns: run %0d header: pixel %0d, lost %0d, header-only %0d, dwell %0d", $realtime,
             header_number.size() < 5 ? 1 : 2, number, lost, only, dwell);
    header_number.push_back(number);
    header_lost.push_back(lost);
    header_only.push_back(only);
    header_times_zero.push_back(times_zero);
    in_packet = 1;
    packet_header_only = only;
    packet_records = 0;
  endfunction

  function automatic void take_record();
    if (!in_packet)
      fail("spectrum record outside a pixel packet");
    else if (packet_header_only)
      fail($sformatf("spectrum record in the header-only packet of pixel %0d",
                     header_number[header_number.size() - 1]));
    packet_records++;
  endfunction

  function automatic void take_end();
    if (!in_packet) begin
      fail("end of pixel outside a pixel packet");
      return;
    end
    if (sequence_words[1] != packet_records)
      fail($sformatf("pixel %0d: end of pixel counts %0d records, %0d were sent",
                     header_number[header_number.size() - 1], sequence_words[1], packet_records));
    in_packet = 0;
  endfunction

  function automatic void take_response();
    if (!responses_allowed)
      fail($sformatf("read response 0x%04h 0x%04h, but no read was sent", sequence_words[0],
                     sequence_words[1]));
    response_address = 8'(sequence_words[0]);
    response_value = 16'(sequence_words[1]);
    responses++;
  endfunction

  function automatic void take_word(input logic [15:0] word);
    words_received++;
    last_word_cycle = cycle;
    if (sequence_length == 0) begin
      case (word[15:12])
        4'h1: sequence_length = 19;
        4'h2: sequence_length = 3;
        4'h3: sequence_length = 2;
        4'h4: sequence_length = 2;
        default: begin
          fail($sformatf("word 0x%04h does not start a sequence", word));
          return;
        end
      endcase
    end
    sequence_words.push_back(word);
    if (sequence_words.size() < sequence_length)
      return;
    case (sequence_words[0] >> 12)
      1: take_header();
      2: take_record();
      3: take_end();
      4: take_response();
      default: ;
    endcase
    sequence_words.delete();
    sequence_length = 0;
  endfunction

  // Words are sampled in the middle of their slot, on the falling core edge.
  int released_cycles = 0;
  int words_after_stop = 0;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      released_cycles = 0;
    end else begin
      released_cycles++;
      if (released_cycles > 8 && (out_valid === 1'bx || (out_valid === 1'b1 && $isunknown(out_data))))
        fail("unknown value on the output link");
      else if (out_valid === 1'b1) begin
        take_word(out_data);
        if (!out_ready) begin
          words_after_stop++;
          if (words_after_stop == 9)
            fail("more than 8 words after out_ready fell");
        end
      end
    end
  end

  always @(negedge out_ready)
    words_after_stop = 0;

  // PIXEL ADVANCE
  // Each rising edge lands at a random point inside a core cycle, since the strobe is asynchronous.

  longint last_edge_cycle = 0;
  int     edges = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic advance_after(input int gap);
    while (cycle < last_edge_cycle + gap) @(posedge core_clk);
    #(real'(between(5, 95)) / 10.0);
    pixel_advance = 1;
    last_edge_cycle = cycle;
    edges++;
    #40;
    pixel_advance = 0;
  endtask

  // CHECKS

  function automatic void check_run_one();
    if (header_number.size() < 5) begin
      fail($sformatf("only %0d headers arrived, run 1 alone has 5", header_number.size()));
      return;
    end
    for (int i = 0; i < 4; i++)
      if (header_number[i] != i || header_lost[i] != 0)
        fail($sformatf("run 1 header %0d is pixel %0d with %0d lost, expected pixel %0d with none", i,
                       header_number[i], header_lost[i], i));
    if (header_number[4] != 9 || header_lost[4] != 5 || !header_only[4] || !header_times_zero[4])
      fail($sformatf("run 1 header 4 is pixel %0d, lost %0d, header-only %0d, times zero %0d; %s",
                     header_number[4], header_lost[4], header_only[4], header_times_zero[4],
                     "expected the closing header 9 with 5 lost"));
    for (int i = 5; i < header_number.size(); i++)
      if (header_number[i] == 9 && header_lost[i] == 5 && header_only[i] && header_times_zero[i])
        fail($sformatf("run 1's closing header arrived as header %0d, after run 2 packets", i));
  endfunction

  // A closing header counts no pixel of its own. Every header, closing or not, is numbered
  // with the pixels before it, packets and lost pixels alike.
  function automatic void check_run_two();
    int  packets;
    int  lost;
    int  expected;
    bit  closing;
    packets = 0;
    lost = 0;
    for (int i = 5; i < header_number.size(); i++) begin
      closing = header_only[i] && header_times_zero[i];
      expected = packets + lost + header_lost[i];
      if (closing && i != header_number.size() - 1)
        fail($sformatf("run 2 closing header (pixel %0d) is followed by more headers",
                       header_number[i]));
      if (closing && header_lost[i] == 0)
        fail($sformatf("run 2 closing header (pixel %0d) counts no lost pixel", header_number[i]));
      if (header_number[i] != expected)
        fail($sformatf("run 2 header of pixel %0d with %0d lost follows %0d packets and %0d lost, %s %0d",
                       header_number[i], header_lost[i], packets, lost, "expected pixel", expected));
      lost += header_lost[i];
      if (!closing) packets++;
    end
    $display("run 2: %0d packets, %0d lost pixels, %0d edges", packets, lost, RUN_TWO_EDGES);
    if (packets + lost != RUN_TWO_EDGES)
      fail($sformatf("run 2 accounts for %0d pixels (%0d packets + %0d lost) after %0d edges",
                     packets + lost, packets, lost, RUN_TWO_EDGES));
  endfunction

  // DESIGN ASSERTIONS
  // Held off until rst_n has been low and risen. From a random start a synchronized reset can
  // read released before the first edge, and the design's assertions would fire on junk.
  bit reset_seen = 0;

  initial $assertoff;

  always @(posedge rst_n) begin
    if (!reset_seen) begin
      reset_seen = 1;
      $asserton;
    end
  end

  // WATCHDOG

  initial begin
    #3000000;
    fail($sformatf("watchdog at %0.1f ns, %0d edges made", $realtime, edges));
    conclude();
  end

  // SEQUENCE

  initial begin
    bit     clear_done;
    longint clear_deadline;
    int     responses_before;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(next_random());
    adc_phase[0] = real'(between(0, 199)) / 10.0;
    adc_phase[1] = real'(between(0, 199)) / 10.0;
    seeded = 1;
    $display("run_restart: seed %0d", seed);

    // Reset and spectra clear
    // Every clock has started by 20 ns, so this holds rst_n low for 200 ns with all of them running.
    #220;
    rst_n = 1;
    wait_cycles(20);
    clear_done = 0;
    clear_deadline = cycle + 5000;
    for (int attempt = 0; cycle < clear_deadline && !clear_done; attempt++) begin
      responses_before = responses;
      read_register(STATUS);
      for (int i = 0; i < 200 && responses == responses_before; i++) @(posedge core_clk);
      if (responses == responses_before) begin
        fail("no response to a read of STATUS");
        conclude();
      end
      if (response_address != STATUS)
        fail($sformatf("response for 0x%02h to a read of STATUS", response_address));
      clear_done = response_value == 16'h0040;
      if (clear_done || attempt == 0)
        $display("%0.1f ns: STATUS 0x%04h", $realtime, response_value);
    end
    if (!clear_done) begin
      fail("STATUS never read 0x0040 after reset");
      conclude();
    end
    wait_cycles(20);
    responses_allowed = 0;

    // Run 1 with the link stopped
    out_ready = 0;
    wait_cycles(between(20, 40));
    write_register(CONTROL, 16'h0001);
    last_edge_cycle = cycle;
    advance_after(between(200, 300));
    for (int i = 1; i < 9; i++)
      advance_after(between(5001, 5499));

    wait_cycles(between(380, 420));
    write_register(CONTROL, 16'h0000);

    // Run 2 set while the closing header waits
    wait_cycles(between(380, 420));
    write_register(CONTROL, 16'h0001);
    last_edge_cycle = cycle;
    advance_after(between(100, 150));
    advance_after(between(5001, 5499));

    wait_cycles(between(280, 320));
    out_ready = 1;
    $display("%0.1f ns: out_ready high", $realtime);
    for (int i = 0; i < 4; i++)
      advance_after(between(5001, 5999));

    wait_cycles(between(5001, 5999) - int'(cycle - last_edge_cycle));
    write_register(CONTROL, 16'h0000);

    // Drain
    // The last pixel's bank is read out after the clear of run, so wait for a long quiet link.
    wait_cycles(5000);
    for (int i = 0; i < 40000 && cycle - last_word_cycle < 4000; i++) @(posedge core_clk);
    if (sequence_length != 0 || in_packet)
      fail("the link stopped inside a sequence or a pixel packet");
    $display("%0d words received, %0d edges of pixel_advance, %0d headers", words_received, edges,
             header_number.size());

    check_run_one();
    check_run_two();
    conclude();
  end

endmodule
