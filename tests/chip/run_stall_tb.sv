`timescale 1ns / 1ps

module run_stall_tb;

  localparam logic [7:0]  CONTROL = 8'h01;
  localparam logic [7:0]  STATUS = 8'h03;
  localparam logic [15:0] RUN_BIT = 16'h0001;
  localparam logic [15:0] STATUS_RUN = 16'h0010;
  localparam int          RUN_LIMIT = 4;
  localparam int          WRITE_ATTEMPTS = 20;

  // Sequence lengths by type
  localparam int SEQUENCE_WORDS [16] = '{0, 19, 3, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

  // PINS

  logic        core_clk = 0, adc_a_clk = 0, adc_b_clk = 0, cmd_clk = 0;
  logic [13:0] adc_a_data = 14'h2040, adc_b_data = 14'h2040;
  logic        cmd_valid = 0;
  logic [3:0]  cmd_data = 4'h0;
  logic        pixel_advance = 0, beam_blank = 0, bist_start = 0;
  logic        rst_n = 0, scan_enable = 0, test_mode = 0;
  logic        out_ready = 1;
  wire         out_clk, out_valid, bist_pass, bist_fail;
  wire  [15:0] out_data;

  cortez_dpp dut (.*);

  // VERDICT

  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == 0) first_error = message;
    errors++;
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("run_stall: PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("run_stall: FAIL with %0d errors, first: %s", errors, first_error);
      $display("BENCH FAIL");
      $fatal(1, "run_stall failed");
    end
  endtask

  // TIMING FROM THE SEED
  // The bench draws its own xorshift numbers, so a seed gives the same timings on every simulator.

  int unsigned seed = 1;
  int unsigned state = 32'h2545f491;

  function automatic int unsigned xorshift();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(xorshift() % span);
  endfunction

  // CLOCKS

  real    core_period = 10.0;
  real    cmd_phase = 0.0;
  real    adc_a_phase = 0.0;
  real    adc_b_phase = 0.0;
  bit     phases_drawn = 0;
  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    wait (phases_drawn);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      #(cmd_phase) forever #10 cmd_clk = ~cmd_clk;
      #(adc_a_phase) forever #10 adc_a_clk = ~adc_a_clk;
      #(adc_b_phase) forever #10 adc_b_clk = ~adc_b_clk;
    join
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hold_until(input longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  // COMMAND LINK

  longint command_end = 0;  // cycle of the last packet's first invalid nibble

  task automatic send(input logic [31:0] body, input int count);
    logic [39:0] packet;
    logic [7:0]  check;
    check = 8'hff;
    for (int i = 0; i < count; i++)
      check ^= body[8 * i +: 8];
    packet = {body, check};

    @(posedge cmd_clk);
    #5;
    cmd_valid = 1;
    for (int nibble = 2 * count + 1; nibble >= 0; nibble--) begin
      cmd_data = packet[4 * nibble +: 4];
      #10;
    end
    cmd_valid = 0;
    cmd_data = 4'h0;
    command_end = cycle;

    // Five idle periods let the packet execute (at most 7 core cycles after the edge of its
    // first invalid nibble), so every wait after a command counts from its execution.
    repeat (5) @(posedge cmd_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    $display("%0.1f ns: write 0x%02h = 0x%04h", $realtime, address, value);
    send({8'h01, address, value}, 4);
  endtask

  // Register reads
  // A read with a zero mask accepts any value.
  typedef struct {
    logic [7:0]  address;
    logic [15:0] mask;
    logic [15:0] value;
    string       purpose;
  } read_t;

  read_t       reads_waiting [$];
  logic [15:0] last_value = 16'h0;

  task automatic read_register(input logic [7:0] address, input logic [15:0] mask,
                               input logic [15:0] value, input string purpose);
    reads_waiting.push_back('{address, mask, value, purpose});
    send({16'h0, 8'h02, address}, 2);
  endtask

  // Wait for every response
  task automatic await_responses(input int limit);
    for (int i = 0; i < limit && reads_waiting.size() != 0; i++)
      @(posedge core_clk);
    if (reads_waiting.size() != 0) begin
      fail($sformatf("no response within %0d cycles to the read of %s", limit,
                     reads_waiting[0].purpose));
      finish_bench();
    end
  endtask

  // OUTPUT LINK RECEIVER

  typedef struct {
    int     number;
    int     lost;
    bit     only;
    longint dwell;
    bit     times_zero;
  } header_t;

  header_t     headers [$];
  logic [15:0] words [$];
  int          words_expected = 0;
  bit          inside_pixel = 0;
  bit          pixel_header_only = 0;
  int          pixel_records = 0;
  longint      words_seen = 0;
  longint      last_word_at = 0;
  longint      first_end_at = 0;  // cycle of the first end of pixel

  function automatic longint triple(input int first);
    return longint'({words[first], words[first + 1], words[first + 2]});
  endfunction

  function automatic void take_header();
    header_t header;
    header.number = {words[1], words[2]};
    header.lost = int'(words[3]);
    header.only = words[0][0];
    header.dwell = triple(4);
    header.times_zero = header.dwell == 0;
    for (int first = 7; first < 19; first += 3)
      if (triple(first) != 0) header.times_zero = 0;
    $display("%0.1f ns: header %0d: pixel %0d, lost %0d, header-only %0d, dwell %0d", $realtime,
             headers.size(), header.number, header.lost, header.only, header.dwell);

    if (inside_pixel)
      fail($sformatf("header of pixel %0d before the end of the previous packet", header.number));
    if (words[0][11:1] != 0)
      fail($sformatf("header of pixel %0d has saturation or reserved bits in 0x%04h",
                     header.number, words[0]));
    headers.push_back(header);
    inside_pixel = 1;
    pixel_header_only = header.only;
    pixel_records = 0;
  endfunction

  function automatic void take_response();
    read_t read;
    if (reads_waiting.size() == 0) begin
      fail($sformatf("response 0x%04h 0x%04h with no read waiting", words[0], words[1]));
      return;
    end
    read = reads_waiting.pop_front();
    if (words[0][7:0] != read.address || words[0][11:8] != 0)
      fail($sformatf("response word 0x%04h to the read of %s at 0x%02h", words[0], read.purpose,
                     read.address));
    if ((words[1] & read.mask) != read.value)
      fail($sformatf("%s reads 0x%04h, expected 0x%04h under mask 0x%04h", read.purpose, words[1],
                     read.value, read.mask));
    last_value = words[1];
  endfunction

  function automatic void take_sequence();
    case (words[0][15:12])
      4'h1: take_header();
      4'h2: begin
        if (!inside_pixel)
          fail($sformatf("record 0x%04h outside a pixel packet", words[0]));
        else if (pixel_header_only)
          fail($sformatf("record 0x%04h in the header-only packet of pixel %0d", words[0],
                         headers[$].number));
        pixel_records++;
      end
      4'h3: begin
        if (!inside_pixel)
          fail("end of pixel outside a pixel packet");
        else if (int'(words[1]) != pixel_records)
          fail($sformatf("end of pixel %0d says %0d records, %0d came", headers[$].number,
                         words[1], pixel_records));
        if (first_end_at == 0) first_end_at = cycle;
        inside_pixel = 0;
      end
      default: take_response();
    endcase
  endfunction

  function automatic void receive(input logic [15:0] word);
    words_seen++;
    last_word_at = cycle;
    if (words.size() == 0) begin
      words_expected = SEQUENCE_WORDS[word[15:12]];
      if (words_expected == 0) begin
        fail($sformatf("word 0x%04h starts no sequence", word));
        return;
      end
    end
    words.push_back(word);
    if (words.size() < words_expected) return;
    take_sequence();
    words.delete();
    words_expected = 0;
  endfunction

  // Words are sampled mid-slot, on the falling core edge. Sending resumes within 8 cycles of
  // out_ready rising, so a gap inside a sequence counts only after 12 cycles of out_ready high.
  int released = 0;
  int ready_cycles = 0;
  int words_while_stopped = 0;

  always @(negedge core_clk) begin
    ready_cycles = out_ready ? ready_cycles + 1 : 0;
    if (out_ready) words_while_stopped = 0;
    released = rst_n ? released + 1 : 0;
    if (released > 8) begin
      if ($isunknown(out_valid) || (out_valid && $isunknown(out_data))) begin
        fail("unknown value on the output link");
      end else if (out_valid) begin
        if (!out_ready) words_while_stopped++;
        if (words_while_stopped == 9) fail("a ninth word after out_ready fell");
        receive(out_data);
      end else if (words_expected != 0 && ready_cycles > 12) begin
        fail($sformatf("empty slot after word %0d of a %0d-word sequence", words.size(),
                       words_expected));
      end
    end
  end

  // PIXEL ADVANCE AND RUNS

  longint run_edges [RUN_LIMIT][$];
  longint run_end [RUN_LIMIT];
  int     runs = 0;
  bit     running = 0;
  int     ignored_edges = 0;
  longint edge_at = 0;

  // Edge at a random point of a cycle
  task automatic strobe(input int gap);
    hold_until(edge_at + gap);
    #(real'(pick(5, 95)) * core_period / 100.0);
    pixel_advance = 1;
    edge_at = cycle;
    if (running) run_edges[runs - 1].push_back(cycle);
    else ignored_edges++;
    #(pick(30, 80));
    pixel_advance = 0;
  endtask

  task automatic open_run();
    running = 1;
    runs++;
    edge_at = cycle;
  endtask

  task automatic start_run();
    write_register(CONTROL, RUN_BIT);
    open_run();
  endtask

  task automatic stop_run();
    write_register(CONTROL, 16'h0000);
    run_end[runs - 1] = command_end;
    running = 0;
    edge_at = cycle;
  endtask

  // CHECKS

  // A pixel ended by an edge spans the gap to that edge within synchronizer jitter. One ended by
  // clearing run also carries the write's execution, 5 to 8 cycles after its last nibble.
  function automatic void check_dwell(input int run, input header_t header);
    longint start;
    longint span;
    bit     by_write;
    if (header.number >= run_edges[run].size()) begin
      fail($sformatf("run %0d header of pixel %0d, but the run had %0d edges", run + 1,
                     header.number, run_edges[run].size()));
      return;
    end
    start = run_edges[run][header.number];
    by_write = header.number == run_edges[run].size() - 1;
    span = (by_write ? run_end[run] : run_edges[run][header.number + 1]) - start;
    if (by_write ? (header.dwell < span - 2 || header.dwell > span + 12)
                 : (header.dwell < span - 2 || header.dwell > span + 2))
      fail($sformatf("run %0d pixel %0d has dwell %0d, its edge was followed by %0d cycles",
                     run + 1, header.number, header.dwell, span));
  endfunction

  // Every header is numbered with the pixels before it in its run, packets and lost alike, plus
  // its own lost count. A closing header counts no pixel of its own.
  function automatic void check_run(input int run, input int first, input int last);
    int packets;
    int lost;
    bit closing;
    packets = 0;
    lost = 0;
    for (int i = first; i <= last; i++) begin
      closing = headers[i].only && headers[i].times_zero;
      if (headers[i].number != packets + lost + headers[i].lost)
        fail($sformatf("run %0d header %0d is pixel %0d, lost %0d, after %0d packets and %0d lost",
                       run + 1, i, headers[i].number, headers[i].lost, packets, lost));
      if (closing && i != last)
        fail($sformatf("run %0d closing header %0d is followed by more of its run", run + 1, i));
      if (closing && headers[i].lost == 0)
        fail($sformatf("run %0d closing header %0d counts no lost pixel", run + 1, i));
      if (!closing) begin
        check_dwell(run, headers[i]);
        packets++;
      end
      lost += headers[i].lost;
    end
    $display("run %0d: %0d packets, %0d lost, %0d edges", run + 1, packets, lost,
             run_edges[run].size());
    if (packets + lost != run_edges[run].size())
      fail($sformatf("run %0d accounts for %0d pixels after %0d edges", run + 1, packets + lost,
                     run_edges[run].size()));
  endfunction

  // Run 1 sends pixels 0 to 3, then the closing headers of every stopped run follow in run
  // order, and the last run's headers come after all of them.
  function automatic void check_headers();
    int closing_runs;
    int closing_number [3] = '{10, 3, 2};
    int closing_lost [3] = '{6, 3, 2};
    int at;
    closing_runs = runs - 1;
    if (headers.size() < 4 + closing_runs) begin
      fail($sformatf("%0d headers arrived, runs 1 to %0d alone send %0d", headers.size(),
                     closing_runs, 4 + closing_runs));
      return;
    end

    for (int i = 0; i < 4; i++)
      if (headers[i].number != i || headers[i].lost != 0)
        fail($sformatf("header %0d is pixel %0d with %0d lost, expected pixel %0d with none", i,
                       headers[i].number, headers[i].lost, i));
    for (int run = 0; run < closing_runs; run++) begin
      at = 4 + run;
      if (headers[at].number != closing_number[run] || headers[at].lost != closing_lost[run])
        fail($sformatf("header %0d is pixel %0d with %0d lost, not run %0d's closing %0d/%0d", at,
                       headers[at].number, headers[at].lost, run + 1, closing_number[run],
                       closing_lost[run]));
      else if (!headers[at].only || !headers[at].times_zero)
        fail($sformatf("run %0d's closing header is not header-only with zero times", run + 1));
    end

    check_run(0, 0, 4);
    for (int run = 1; run < closing_runs; run++)
      check_run(run, 4 + run, 4 + run);
    check_run(closing_runs, 4 + closing_runs, headers.size() - 1);
  endfunction

  // DESIGN ASSERTIONS
  // From a random start the design's own assertions would fire before reset has acted.

  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // WATCHDOG

  initial begin
    #3ms;
    fail($sformatf("watchdog, %0d runs and %0d headers so far", runs, headers.size()));
    finish_bench();
  end

  // SEQUENCE

  initial begin
    string  variant;
    bit     control_first;
    bit     cleared;
    bit     accepted;
    longint written_at;

    if (!$value$plusargs("sequence=%s", variant)) variant = "a";
    if (variant != "a" && variant != "b") $fatal(1, "run_stall: +sequence takes a or b");
    void'($value$plusargs("seed=%d", seed));
    state = (seed + 32'h1) * 32'h9e3779b9 ^ 32'h2545f491;
    if (state == 0) state = 32'h1;
    repeat (4) void'(xorshift());
    cmd_phase = real'(pick(5, 95)) / 10.0;
    adc_a_phase = real'(pick(0, 199)) / 10.0;
    adc_b_phase = real'(pick(0, 199)) / 10.0;
    phases_drawn = 1;

    // Odd seeds read CONTROL while the link is stopped, even seeds STATUS
    control_first = seed[0];
    $display("run_stall: sequence %s, seed %0d", variant, seed);

    // Reset and spectra clear
    // Every clock toggles from 30 ns on, so rst_n is low for over 200 ns with all of them running.
    #240;
    rst_n = 1;
    wait_cycles(20);
    cleared = 0;
    for (int attempt = 0; attempt < 25 && !cleared; attempt++) begin
      read_register(STATUS, 16'h0, 16'h0, "STATUS after reset");
      await_responses(200);
      cleared = last_value == 16'h0040;
      wait_cycles(100);
    end
    if (!cleared) begin
      fail($sformatf("STATUS reads 0x%04h, never 0x0040, after reset", last_value));
      finish_bench();
    end

    // RUN 1 WITH THE LINK STOPPED
    out_ready = 0;
    wait_cycles(pick(20, 40));
    start_run();
    strobe(pick(100, 300));
    repeat (9) strobe(pick(5000, 5500));
    hold_until(edge_at + pick(5000, 5500) + pick(200, 600));
    stop_run();

    // RUN 2 BEHIND RUN 1'S CLOSING HEADER
    wait_cycles(pick(100, 600));
    start_run();
    strobe(pick(100, 300));
    repeat (2) strobe(pick(5000, 5500));
    hold_until(edge_at + pick(5000, 5500));
    stop_run();

    // RUN 3 BEHIND TWO CLOSING HEADERS
    wait_cycles(pick(100, 600));
    start_run();

    // Only one response can wait for the link, so sequence b keeps its read for the refused write
    if (variant == "a" && control_first)
      read_register(CONTROL, 16'hffff, RUN_BIT, "CONTROL after setting run 3");
    else if (variant == "a")
      read_register(STATUS, STATUS_RUN, STATUS_RUN, "STATUS after setting run 3");
    strobe(pick(100, 300));
    strobe(pick(5000, 5500));
    hold_until(edge_at + pick(5000, 5500) + pick(100, 500));

    if (variant == "a") begin
      out_ready = 1;
      $display("%0.1f ns: out_ready high", $realtime);
      wait_cycles(pick(0, 5));
      strobe(0);
      strobe(pick(5000, 6000));
      hold_until(edge_at + pick(5000, 6000));
      stop_run();
    end else begin
      // THREE CLOSING HEADERS WAITING
      stop_run();
      wait_cycles(pick(100, 600));
      write_register(CONTROL, RUN_BIT);
      edge_at = cycle;
      if (control_first)
        read_register(CONTROL, 16'hffff, 16'h0000, "CONTROL after the refused write");
      else
        read_register(STATUS, STATUS_RUN, 16'h0000, "STATUS after the refused write");
      strobe(pick(100, 300));
      strobe(pick(1000, 5500));
      wait_cycles(pick(100, 500));

      out_ready = 1;
      $display("%0.1f ns: out_ready high", $realtime);
      if (control_first) begin
        await_responses(300);
        read_register(STATUS, STATUS_RUN, 16'h0000, "STATUS before run 4 is set");
        await_responses(300);
      end else begin
        wait_cycles(pick(0, 40));
      end

      // Run 4 once the oldest closing header is queued
      // Its entry frees only when the link has sent the first end of pixel. A write executed
      // well before that must be refused and one well after it accepted.
      accepted = 0;
      for (int attempt = 0; attempt < WRITE_ATTEMPTS && !accepted; attempt++) begin
        write_register(CONTROL, RUN_BIT);
        written_at = command_end;
        read_register(CONTROL, 16'h0, 16'h0, "CONTROL after setting run 4");
        await_responses(300);
        accepted = last_value == RUN_BIT;
        $display("%0.1f ns: CONTROL reads 0x%04h, first end of pixel at cycle %0d, write at %0d",
                 $realtime, last_value, first_end_at, written_at);
        if (accepted && (first_end_at == 0 || first_end_at > written_at + 18))
          fail("run was set while three closing headers waited");
        if (!accepted && first_end_at != 0 && written_at > first_end_at + 10)
          fail($sformatf("run refused %0d cycles after the first end of pixel",
                         written_at - first_end_at));
      end
      if (!accepted) begin
        fail($sformatf("CONTROL still reads 0x%04h after %0d writes", last_value, WRITE_ATTEMPTS));
        finish_bench();
      end
      open_run();
      strobe(pick(100, 300));
      repeat (2) strobe(pick(5000, 6000));
      hold_until(edge_at + pick(5000, 6000));
      stop_run();
    end

    // DRAIN
    // The last pixel's bank is read out after run clears, so wait for a long quiet link.
    wait_cycles(2000);
    for (int i = 0; i < 40000 && cycle - last_word_at < 3000; i++)
      @(posedge core_clk);
    if (words_expected != 0 || inside_pixel)
      fail("the link went quiet inside a sequence or a pixel packet");
    read_register(STATUS, 16'hffff, 16'h0040, "STATUS after the drain");
    await_responses(300);
    $display("%0d words, %0d headers, %0d edges while run was clear", words_seen, headers.size(),
             ignored_edges);

    check_headers();
    finish_bench();
  end

endmodule
