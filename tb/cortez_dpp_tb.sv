// Self-checking top-level testbench of cortez_dpp, driven by tests/cases.
`timescale 1ns / 1ps

module cortez_dpp_tb;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int FULL = 1;
  localparam int PARTIAL = 2;
  localparam int HEADER_ONLY = 4;
  localparam int LOST = 8;
  localparam int CUT = 16;

  // PINS

  logic        core_clk = 0;
  logic        adc_a_clk = 0;
  logic [13:0] adc_a_data = '0;
  logic        adc_b_clk = 0;
  logic [13:0] adc_b_data = '0;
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

  // ERRORS

  string test_name;
  int    errors = 0;
  bit    verbose = 0;
  real   core_period = 10.0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // DESIGN ASSERTIONS
  // They judge nothing until the bench has held rst_n low and released it. A netlist starts
  // from random or all-ones state, in which a synchronized reset can read released and a
  // check enable set before the first edge, so no design register may gate them.
  bit reset_applied = 0;

  initial $assertoff;

  always @(posedge rst_n) begin
    if (!reset_applied) begin
      reset_applied = 1;
      $asserton;
    end
  end

  // CLOCKS

  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // The host may stop cmd_clk between packets. A stopped clock rests low, and the gate
  // only acts at the clock's own edges, so no pulse is cut short.
  bit   cmd_clock_on = 1;
  logic cmd_phase = 0;

  initial begin
    #3.3 cmd_phase = 1;
    cmd_clk = 1;
    forever begin
      #10 cmd_phase = ~cmd_phase;
      cmd_clk = cmd_phase & cmd_clock_on;
    end
  end

  // ADC PORTS

  logic [27:0] samples_a [0:MAX_SAMPLES-1];
  logic [27:0] samples_b [0:MAX_SAMPLES-1];
  int          sample_count [2];
  int          sample_index [2] = '{0, 0};
  longint      adc_period [2] = '{20000, 20000};
  logic        adc_run [2] = '{0, 0};

  // Upper halves on the rising edge, lower halves on the falling edge, each
  // centred between data changes a quarter period away.
  task automatic adc_driver(input int port);
    logic [27:0] word;
    real quarter;
    forever begin
      wait (adc_run[port]);
      while (adc_run[port]) begin
        quarter = real'(adc_period[port]) / 4000.0;
        if (sample_index[port] >= sample_count[port]) begin
          fail($sformatf("ADC port %0d ran past its %0d samples", port, sample_count[port]));
          word = '0;
        end else begin
          word = port == 0 ? samples_a[sample_index[port]] : samples_b[sample_index[port]];
        end
        sample_index[port]++;
        if (port == 0) adc_a_data = {word[27:21], word[13:7]};
        else adc_b_data = {word[27:21], word[13:7]};
        #(quarter);
        if (port == 0) adc_a_clk = 1;
        else adc_b_clk = 1;
        #(quarter);
        if (port == 0) adc_a_data = {word[20:14], word[6:0]};
        else adc_b_data = {word[20:14], word[6:0]};
        #(quarter);
        if (port == 0) adc_a_clk = 0;
        else adc_b_clk = 0;
        #(quarter);
      end
    end
  endtask

  initial adc_driver(0);
  initial adc_driver(1);

  // COMMAND LINK

  int cmd_queue [$];            // edge, count, nibbles, ...
  int cmd_packets = 0;

  initial begin
    int edge_kind;
    int count;
    forever begin
      wait (cmd_queue.size() > 0);
      edge_kind = cmd_queue.pop_front();
      count = cmd_queue.pop_front();
      if (edge_kind == 0) @(negedge cmd_clk);
      else @(posedge cmd_clk);
      #5;
      for (int i = 0; i < count; i++) begin
        cmd_valid = 1;
        cmd_data = 4'(cmd_queue.pop_front());
        #10;
      end
      cmd_valid = 0;
      cmd_data = '0;
      cmd_packets++;
    end
  end

  // EXPECTED DATA

  int px_epoch [$], px_run [$], px_number [$], px_mask [$];
  longint px_dwell_low [$], px_dwell_high [$];
  longint px_live_low [$][4], px_live_high [$][4];
  int px_first_event [$], px_events [$];
  bit px_received [$];
  int ev_detector [$], ev_bin [$], ev_min [$], ev_max [$], ev_order [$];
  int pair_first [$], pair_second [$], pair_detector [$], pair_bin [$], pair_low [$], pair_high [$];
  int pair_sum [$];
  int rsp_epoch [$], rsp_address [$], rsp_kind [$], rsp_mask [$], rsp_low [$], rsp_high [$];
  int rsp_optional [$];
  int fig_marks [$][2];
  int fig_slots [$][4];
  int twin_pixel [$], twin_first [$], twin_second [$];
  int expected_samples [2];

  task automatic load_expected(input string path);
    int fd;
    int r;
    string keyword;
    string rest;
    int a, b, c, d, e, f, g;
    longint lo, hi;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    forever begin
      r = $fscanf(fd, "%s", keyword);
      if (r != 1 || keyword == "done") break;
      if (keyword == "#") begin
        r = $fgets(rest, fd);
      end else if (keyword == "samples") begin
        r = $fscanf(fd, "%d %d", expected_samples[0], expected_samples[1]);
      end else if (keyword == "pixel") begin
        r = $fscanf(fd, "%d %d %d %d", a, b, c, d);
        px_epoch.push_back(a);
        px_run.push_back(b);
        px_number.push_back(c);
        px_mask.push_back(d);
        r = $fscanf(fd, "%d %d", lo, hi);
        px_dwell_low.push_back(lo);
        px_dwell_high.push_back(hi);
        px_live_low.push_back('{0, 0, 0, 0});
        px_live_high.push_back('{0, 0, 0, 0});
        for (int channel = 0; channel < 4; channel++) begin
          r = $fscanf(fd, "%d %d", lo, hi);
          px_live_low[px_live_low.size() - 1][channel] = lo;
          px_live_high[px_live_high.size() - 1][channel] = hi;
        end
        r = $fscanf(fd, "%d", e);
        px_first_event.push_back(ev_bin.size());
        px_events.push_back(e);
        px_received.push_back(0);
      end else if (keyword == "ev") begin
        r = $fscanf(fd, "%d %d %d %d %d", a, b, c, d, e);
        ev_detector.push_back(a);
        ev_bin.push_back(b);
        ev_min.push_back(c);
        ev_max.push_back(d);
        ev_order.push_back(e);
      end else if (keyword == "pair") begin
        r = $fscanf(fd, "%d %d %d %d %d %d", a, b, c, d, e, f);
        pair_first.push_back(a);
        pair_second.push_back(b);
        pair_detector.push_back(c);
        pair_bin.push_back(d);
        pair_low.push_back(e);
        pair_high.push_back(f);
        pair_sum.push_back(0);
      end else if (keyword == "resp") begin
        r = $fscanf(fd, "%d %d %d %d %d %d %d", a, b, c, d, e, f, g);
        rsp_epoch.push_back(a);
        rsp_address.push_back(b);
        rsp_kind.push_back(c);
        rsp_mask.push_back(d);
        rsp_low.push_back(e);
        rsp_high.push_back(f);
        rsp_optional.push_back(g);
      end else if (keyword == "twin") begin
        r = $fscanf(fd, "%d %d %d", a, b, c);
        twin_pixel.push_back(a);
        twin_first.push_back(b);
        twin_second.push_back(c);
      end else if (keyword == "figure") begin
        r = $fscanf(fd, "%d %d %d %d %d %d", a, b, c, d, e, f);
        fig_marks.push_back('{a, b});
        fig_slots.push_back('{c, d, e, f});
      end else begin
        $display("BENCH FAIL unknown line '%s' in %s", keyword, path);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  // OUTPUT LINK RECEIVER

  int     epoch = -1;
  int     pixel_pointer = 0;
  int     response_pointer = 0;
  int     skipped_responses = 0;
  int     figure_value [int];
  longint marks [int];

  int     sequence_words [$];
  int     sequence_length = 0;
  int     current_pixel = -1;   // expectation index of the packet being received
  bit     in_packet = 0;
  bit     header_only = 0;
  int     packet_records = 0;
  int     last_record_key = -1;
  int     received [int];       // detector * 2048 + bin -> count
  longint live [4];
  longint words_received = 0;

  function automatic int sequence_words_for(input int kind);
    case (kind)
      1: return 19;
      2: return 3;
      3: return 2;
      4: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic longint word48(input int first);
    return {longint'(sequence_words[first]) << 32} | (longint'(sequence_words[first + 1]) << 16)
           | longint'(sequence_words[first + 2]);
  endfunction

  function automatic void start_epoch();
    // what the previous epoch still owed
    while (pixel_pointer < px_number.size() && px_epoch[pixel_pointer] <= epoch) begin
      if (!px_received[pixel_pointer] && (px_mask[pixel_pointer] & (LOST | CUT)) == 0)
        fail($sformatf("pixel %0d of run %0d never arrived", px_number[pixel_pointer],
                       px_run[pixel_pointer]));
      pixel_pointer++;
    end
    while (response_pointer < rsp_address.size() && rsp_epoch[response_pointer] <= epoch) begin
      if (!rsp_optional[response_pointer])
        fail($sformatf("no response to the read of 0x%02h", rsp_address[response_pointer]));
      response_pointer++;
    end
    epoch++;
    sequence_words.delete();
    sequence_length = 0;
    in_packet = 0;
    current_pixel = -1;
    skipped_responses = 0;
  endfunction

  function automatic void take_response(input int address, input int value);
    while (response_pointer < rsp_address.size() && rsp_epoch[response_pointer] == epoch
           && rsp_address[response_pointer] != address && rsp_optional[response_pointer]) begin
      skipped_responses++;
      response_pointer++;
    end
    if (response_pointer >= rsp_address.size() || rsp_epoch[response_pointer] != epoch
        || rsp_address[response_pointer] != address) begin
      fail($sformatf("unexpected read response 0x%02h = 0x%04h", address, value));
      return;
    end
    case (rsp_kind[response_pointer])
      0: if ((value & rsp_mask[response_pointer]) < rsp_low[response_pointer]
             || (value & rsp_mask[response_pointer]) > rsp_high[response_pointer])
           fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h to 0x%04h (mask 0x%04h)",
                          address, value, rsp_low[response_pointer], rsp_high[response_pointer],
                          rsp_mask[response_pointer]));
      1: if (value != rsp_low[response_pointer] + skipped_responses)
           fail($sformatf("register 0x%02h reads %0d, expected %0d dropped reads", address, value,
                          rsp_low[response_pointer] + skipped_responses));
      2: figure_value[rsp_low[response_pointer]] = value;
      default: fail("bad response kind in the case file");
    endcase
    response_pointer++;
  endfunction

  function automatic void take_header();
    int number;
    int lost;
    int skipped;
    int index;
    longint dwell;
    number = (sequence_words[1] << 16) | sequence_words[2];
    lost = sequence_words[3];
    header_only = sequence_words[0][0];
    skipped = 0;
    index = pixel_pointer;
    while (index < px_number.size() && px_epoch[index] == epoch && px_number[index] != number
           && (px_mask[index] & (LOST | CUT)) != 0)
      index++;
    // lost pixels are counted by the next header of the same run
    for (int i = pixel_pointer; i < index; i++)
      if (index < px_number.size() && px_run[i] == px_run[index] && (px_mask[i] & LOST) != 0)
        skipped++;
    pixel_pointer = index;
    if (pixel_pointer >= px_number.size() || px_epoch[pixel_pointer] != epoch
        || px_number[pixel_pointer] != number) begin
      fail($sformatf("header of pixel %0d, which was not expected next", number));
      current_pixel = -1;
    end else begin
      index = pixel_pointer;
      current_pixel = index;
      px_received[index] = 1;
      pixel_pointer++;
      if (lost != skipped)
        fail($sformatf("pixel %0d: header counts %0d lost pixels, expected %0d", number, lost, skipped));
      if ((sequence_words[0] & 16'h0ffe) != 0)
        fail($sformatf("pixel %0d: header word 0x%04h has saturation or reserved bits set", number,
                       sequence_words[0]));
      dwell = word48(4);
      if (dwell < px_dwell_low[index] || dwell > px_dwell_high[index])
        fail($sformatf("pixel %0d: dwell %0d cycles, expected %0d to %0d", number, dwell,
                       px_dwell_low[index], px_dwell_high[index]));
      for (int channel = 0; channel < 4; channel++) begin
        live[channel] = word48(7 + 3 * channel);
        if (header_only) begin
          if (live[channel] != 0)
            fail($sformatf("pixel %0d: header-only packet with live time %0d on channel %0d", number,
                           live[channel], channel));
        end else if (live[channel] < px_live_low[index][channel]
                     || live[channel] > px_live_high[index][channel]) begin
          fail($sformatf("pixel %0d channel %0d: live %0d cycles, expected %0d to %0d", number,
                         channel, live[channel], px_live_low[index][channel],
                         px_live_high[index][channel]));
        end
        if (live[channel] > dwell)
          fail($sformatf("pixel %0d channel %0d: live time above the dwell", number, channel));
      end
      if (verbose)
        $display("pixel %0d: dwell %0d, live %0d %0d %0d %0d", number, dwell, live[0], live[1],
                 live[2], live[3]);
      for (int i = 0; i < twin_pixel.size(); i++)
        if (twin_pixel[i] == index && live[twin_first[i]] != live[twin_second[i]])
          fail($sformatf("pixel %0d: live %0d cycles on channel %0d but %0d on its twin channel %0d",
                         number, live[twin_first[i]], twin_first[i], live[twin_second[i]],
                         twin_second[i]));
      if (header_only && (px_mask[index] & HEADER_ONLY) == 0)
        fail($sformatf("pixel %0d: header-only packet, expected a spectrum", number));
      if (!header_only && (px_mask[index] & (FULL | PARTIAL)) == 0)
        fail($sformatf("pixel %0d: spectrum packet, expected a header-only packet", number));
    end
    in_packet = 1;
    packet_records = 0;
    last_record_key = -1;
    received.delete();
  endfunction

  function automatic void take_record();
    int detector;
    int address;
    int key;
    detector = (sequence_words[0] >> 10) & 3;
    address = sequence_words[0] & 10'h3ff;
    key = address * 4 + detector;
    if (!in_packet) begin
      fail("spectrum record outside a pixel packet");
      return;
    end
    if (header_only)
      fail("spectrum record in a header-only packet");
    if (key <= last_record_key)
      fail($sformatf("record of detector %0d word %0d out of order", detector, address));
    last_record_key = key;
    if (sequence_words[1] == 0 && sequence_words[2] == 0)
      fail($sformatf("record of detector %0d word %0d is zero", detector, address));
    if (sequence_words[1] != 0) received[detector * 2048 + 2 * address] = sequence_words[1];
    if (sequence_words[2] != 0) received[detector * 2048 + 2 * address + 1] = sequence_words[2];
    packet_records++;
  endfunction

  function automatic void check_spectrum(input int index);
    int low [int];
    int high [int];
    int key;
    int first;
    int number;
    bit seen;
    number = px_number[index];
    first = px_first_event[index];
    for (int i = first; i < first + px_events[index]; i++) begin
      key = ev_detector[i] * 2048 + ev_bin[i];
      low[key] = (low.exists(key) ? low[key] : 0) + ev_min[i];
      high[key] = (high.exists(key) ? high[key] : 0) + ev_max[i];
    end
    foreach (received[k]) begin
      if (!high.exists(k))
        fail($sformatf("pixel %0d: detector %0d bin %0d holds %0d counts, expected none", number,
                       k / 2048, k % 2048, received[k]));
    end
    foreach (high[k]) begin
      int count;
      count = received.exists(k) ? received[k] : 0;
      if (count < low[k] || count > high[k])
        fail($sformatf("pixel %0d: detector %0d bin %0d holds %0d counts, expected %0d to %0d",
                       number, k / 2048, k % 2048, count, low[k], high[k]));
    end
    // a bank opened late holds the events after some point of the dwell
    if ((px_mask[index] & PARTIAL) != 0) begin
      for (int detector = 0; detector < 4; detector++) begin
        seen = 0;
        for (int order = 0; order < px_events[index]; order++) begin
          for (int i = first; i < first + px_events[index]; i++) begin
            if (ev_detector[i] == detector && ev_order[i] == order) begin
              key = detector * 2048 + ev_bin[i];
              if (received.exists(key)) seen = 1;
              else if (seen)
                fail($sformatf("pixel %0d: detector %0d holds a later event but not bin %0d",
                               number, detector, ev_bin[i]));
            end
          end
        end
      end
    end
    // twin channels hold the same counts bin for bin
    for (int i = 0; i < twin_pixel.size(); i++) begin
      if (twin_pixel[i] != index) continue;
      foreach (received[k]) begin
        int other;
        if (k / 2048 == twin_first[i]) other = twin_second[i] * 2048 + k % 2048;
        else if (k / 2048 == twin_second[i]) other = twin_first[i] * 2048 + k % 2048;
        else continue;
        if (!received.exists(other) || received[other] != received[k])
          fail($sformatf("pixel %0d: bin %0d holds %0d counts on detector %0d, %0d on its twin",
                         number, k % 2048, received[k], k / 2048,
                         received.exists(other) ? received[other] : 0));
      end
    end
    for (int i = 0; i < pair_first.size(); i++) begin
      if (pair_first[i] == index || pair_second[i] == index) begin
        key = pair_detector[i] * 2048 + pair_bin[i];
        pair_sum[i] += received.exists(key) ? received[key] : 0;
      end
    end
  endfunction

  function automatic void take_end();
    if (!in_packet) begin
      fail("end of pixel outside a pixel packet");
      return;
    end
    if (sequence_words[1] != packet_records)
      fail($sformatf("end of pixel counts %0d records, %0d were sent", sequence_words[1],
                     packet_records));
    if (current_pixel >= 0)
      check_spectrum(current_pixel);
    in_packet = 0;
    current_pixel = -1;
  endfunction

  function automatic void take_word(input logic [15:0] word);
    words_received++;
    if (sequence_length == 0) begin
      sequence_length = sequence_words_for(word[15:12]);
      if (sequence_length == 0) begin
        fail($sformatf("word 0x%04h does not start a sequence", word));
        return;
      end
      if (word[15:12] == 4'h1 && in_packet)
        fail("pixel header inside a pixel packet");
    end
    sequence_words.push_back(word);
    if (sequence_words.size() < sequence_length)
      return;
    if (verbose && sequence_words[0] >> 12 != 2)
      $display("%0.1f ns: sequence %04h %04h %04h", $realtime, sequence_words[0], sequence_words[1],
               sequence_words.size() > 2 ? sequence_words[2] : 0);
    case (sequence_words[0] >> 12)
      1: take_header();
      2: take_record();
      3: take_end();
      4: begin
        if ((sequence_words[0] & 16'h0f00) != 0)
          fail($sformatf("read response word 0x%04h", sequence_words[0]));
        take_response(sequence_words[0] & 8'hff, sequence_words[1]);
      end
      default: ;
    endcase
    sequence_words.delete();
    sequence_length = 0;
  endfunction

  // Words are sampled in the middle of their slot, on the falling core edge
  logic   out_clk_previous = 0;
  int     reset_cycles = 0;
  int     released_cycles = 0;
  int     words_after_stop = 0;
  int     waiting_resume = -1;
  logic   ready_previous = 1;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      reset_cycles++;
      released_cycles = 0;
      if (reset_cycles > 1 && out_valid === 1'b1)
        fail("out_valid high during reset");
    end else begin
      reset_cycles = 0;
      released_cycles++;
      if (released_cycles > 8 && out_clk === out_clk_previous)
        fail("out_clk did not toggle in a core cycle");
      if (out_valid === 1'bx || (out_valid === 1'b1 && $isunknown(out_data)))
        fail("unknown value on the output link");
      else if (out_valid) begin
        take_word(out_data);
        if (!out_ready) begin
          words_after_stop++;
          if (words_after_stop > 8)
            fail("more than 8 words after out_ready fell");
        end
        waiting_resume = -1;
      end
      if (waiting_resume >= 0) begin
        waiting_resume++;
        if (waiting_resume > 9) begin
          fail("link did not resume within 8 cycles of out_ready");
          waiting_resume = -1;
        end
      end
    end
    out_clk_previous = out_clk;
  end

  // Only a sequence cut by the stop is sure to have words waiting
  always @(out_ready) begin
    if (!out_ready) words_after_stop = 0;
    else if (sequence_length != 0) waiting_resume = 0;
  end

  // BIST RESULT PINS
  // Once the case sets a value, the pins are compared with it in every cycle. While a run is
  // awaited they stay low until its result, which must be the one the case gives.
  localparam int PINS_OFF = 0;
  localparam int PINS_HELD = 1;
  localparam int PINS_AWAITED = 2;

  int         pins_mode = PINS_OFF;
  logic [1:0] pins_expected = 2'b00;
  logic [1:0] pins_result = 2'b00;
  bit         pins_wrong = 0;
  longint     pins_checked = 0;

  always @(negedge core_clk) begin
    logic [1:0] pins;
    pins = {bist_pass, bist_fail};
    if (pins_mode == PINS_AWAITED && pins !== 2'b00) begin
      if (pins !== pins_result)
        fail($sformatf("BIST result bist_pass %b bist_fail %b, expected %b %b", pins[1], pins[0],
                       pins_result[1], pins_result[0]));
      pins_expected = pins_result;
      pins_mode = PINS_HELD;
    end else if (pins_mode != PINS_OFF) begin
      pins_checked++;
      // one error for each stretch of wrong cycles
      if (pins !== pins_expected && !pins_wrong)
        fail($sformatf("bist_pass %b bist_fail %b, expected %b %b", pins[1], pins[0],
                       pins_expected[1], pins_expected[0]));
      pins_wrong = pins !== pins_expected;
    end
  end

  // SCRIPT

  longint segment_origin = 0;
  longint watchdog_ps = 0;

  task automatic wait_until(input longint target);
    longint delta;
    delta = segment_origin + target - now_ps();
    if (delta > 0) #(real'(delta) / 1000.0);
  endtask

  task automatic wait_bist(input int max_cycles, input int min_cycles, input logic [1:0] result);
    longint start;
    start = cycle;
    pins_result = result;
    pins_expected = 2'b00;
    pins_wrong = 0;
    pins_mode = PINS_AWAITED;
    while (pins_mode == PINS_AWAITED && cycle - start < max_cycles) @(posedge core_clk);
    if (pins_mode == PINS_AWAITED) begin
      fail($sformatf("no BIST result within %0d cycles", max_cycles));
      pins_mode = PINS_OFF;
      return;
    end
    $display("BIST result after %0d cycles: pass %b fail %b", cycle - start, bist_pass, bist_fail);
    if (cycle - start < min_cycles)
      fail($sformatf("BIST result after %0d cycles, before its run can have ended (%0d)",
                     cycle - start, min_cycles));
    segment_origin = now_ps();
  endtask

  task automatic final_checks();
    longint cycles;
    longint samples;
    real ratio;
    real worst;
    start_epoch();
    for (int i = 0; i < pair_first.size(); i++) begin
      if (pair_sum[i] < pair_low[i] || pair_sum[i] > pair_high[i])
        fail($sformatf("detector %0d bin %0d: %0d counts over pixels %0d and %0d, expected %0d to %0d",
                       pair_detector[i], pair_bin[i], pair_sum[i], px_number[pair_first[i]],
                       px_number[pair_second[i]], pair_low[i], pair_high[i]));
    end
    worst = 0.0;
    for (int i = 0; i < fig_marks.size(); i++) begin
      if (!marks.exists(fig_marks[i][0]) || !marks.exists(fig_marks[i][1])
          || !figure_value.exists(fig_slots[i][0]) || !figure_value.exists(fig_slots[i][1])
          || !figure_value.exists(fig_slots[i][2]) || !figure_value.exists(fig_slots[i][3])) begin
        fail("sample counts for the throughput figure are missing");
        continue;
      end
      cycles = (marks[fig_marks[i][1]] - marks[fig_marks[i][0]]) / longint'(core_period * 1000.0);
      samples = ((longint'(figure_value[fig_slots[i][3]]) << 16) | figure_value[fig_slots[i][2]])
              - ((longint'(figure_value[fig_slots[i][1]]) << 16) | figure_value[fig_slots[i][0]]);
      if (samples <= 0) begin
        fail("sample counter did not advance");
        continue;
      end
      ratio = real'(cycles) / real'(samples);
      $display("channel %0d: %0d samples in %0d cycles, %0.4f cycles per sample", i, samples, cycles,
               ratio);
      if (ratio > worst) worst = ratio;
      if (ratio > 2.0 * adc_period[i / 2] / 20000.0 + 0.005 || ratio < 1.99 * adc_period[i / 2] / 20000.0)
        fail($sformatf("channel %0d processes a sample every %0.4f cycles", i, ratio));
    end
    if (fig_marks.size() > 0)
      $display("FIGURE cycles_per_sample %0.3f", worst);
  endtask

  task automatic run_script(input string path);
    int fd;
    int r;
    string keyword;
    string rest;
    longint value;
    int a, b, count, nibble, earliest;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    forever begin
      r = $fscanf(fd, "%s", keyword);
      if (r != 1) begin
        fail("script ends without 'end'");
        break;
      end
      if (keyword == "#") begin
        r = $fgets(rest, fd);
      end else if (keyword == "watchdog") begin
        r = $fscanf(fd, "%d", watchdog_ps);
      end else if (keyword == "adc_period") begin
        r = $fscanf(fd, "%d %d", a, value);
        adc_period[a] = value;
      end else if (keyword == "at") begin
        r = $fscanf(fd, "%d", value);
        wait_until(value);
      end else if (keyword == "rst") begin
        r = $fscanf(fd, "%d", a);
        rst_n = a[0];
      end else if (keyword == "epoch") begin
        start_epoch();
      end else if (keyword == "adc") begin
        r = $fscanf(fd, "%d %d", a, b);
        adc_run[a] = b[0];
      end else if (keyword == "cmd") begin
        r = $fscanf(fd, "%d %d", a, count);
        cmd_queue.push_back(a);
        cmd_queue.push_back(count);
        for (int i = 0; i < count; i++) begin
          r = $fscanf(fd, "%h", nibble);
          cmd_queue.push_back(nibble);
        end
      end else if (keyword == "cmd_clock") begin
        r = $fscanf(fd, "%d", a);
        cmd_clock_on = a[0];
      end else if (keyword == "pa") begin
        r = $fscanf(fd, "%d", a);
        pixel_advance = a[0];
      end else if (keyword == "bb") begin
        r = $fscanf(fd, "%d", a);
        beam_blank = a[0];
      end else if (keyword == "ready") begin
        r = $fscanf(fd, "%d", a);
        out_ready = a[0];
      end else if (keyword == "bist") begin
        r = $fscanf(fd, "%d", a);
        bist_start = a[0];
      end else if (keyword == "mark") begin
        r = $fscanf(fd, "%d", a);
        marks[a] = now_ps();
      end else if (keyword == "pins") begin
        r = $fscanf(fd, "%d %d", a, b);
        if (bist_pass !== a[0] || bist_fail !== b[0])
          fail($sformatf("bist_pass %b bist_fail %b, expected %0d %0d", bist_pass, bist_fail, a, b));
      end else if (keyword == "watch_pins") begin
        r = $fscanf(fd, "%d %d", a, b);
        pins_expected = {a[0], b[0]};
        pins_wrong = 0;
        pins_mode = PINS_HELD;
      end else if (keyword == "watch_pins_off") begin
        pins_mode = PINS_OFF;
      end else if (keyword == "sync_bist") begin
        r = $fscanf(fd, "%d %d %d %d", count, earliest, a, b);
        wait_bist(count, earliest, {a[0], b[0]});
      end else if (keyword == "end") begin
        break;
      end else begin
        fail($sformatf("unknown script keyword '%s'", keyword));
        break;
      end
    end
    $fclose(fd);
  endtask

  function automatic void report_pending();
    for (int i = pixel_pointer; i < px_number.size(); i++)
      if (!px_received[i] && (px_mask[i] & (LOST | CUT)) == 0)
        $display("still expected: pixel %0d of run %0d (epoch %0d)", px_number[i], px_run[i],
                 px_epoch[i]);
    for (int i = response_pointer; i < rsp_address.size(); i++)
      if (!rsp_optional[i])
        $display("still expected: response to the read of 0x%02h (epoch %0d)", rsp_address[i],
                 rsp_epoch[i]);
    if (sequence_length != 0 || in_packet)
      $display("still expected: the rest of a sequence");
  endfunction

  function automatic bit all_received();
    for (int i = pixel_pointer; i < px_number.size(); i++)
      if (!px_received[i] && (px_mask[i] & (LOST | CUT)) == 0) return 0;
    for (int i = response_pointer; i < rsp_address.size(); i++)
      if (!rsp_optional[i]) return 0;
    return sequence_length == 0 && !in_packet;
  endfunction

  // WATCHDOG
  // A separate process, since Verilator splits a fork of the main process across functions.
  initial begin
    wait (watchdog_ps > 0);
    #(real'(watchdog_ps) / 1000.0);
    $display("ERROR watchdog at %0.1f ns", $realtime);
    report_pending();
    $display("BENCH FAIL %s: watchdog, %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    string directory;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME");
      $finish;
    end
    directory = "tests/cases/";
    verbose = $test$plusargs("verbose");
    load_expected({directory, test_name, ".exp"});
    sample_count = expected_samples;
    $readmemh({directory, test_name, "_adc_a.hex"}, samples_a, 0, expected_samples[0] - 1);
    $readmemh({directory, test_name, "_adc_b.hex"}, samples_b, 0, expected_samples[1] - 1);
    $display("test %s: %0d pixels, %0d events, %0d responses expected", test_name, px_number.size(),
             ev_bin.size(), rsp_address.size());
    run_script({directory, test_name, ".stim"});
    // let the link deliver what is still owed
    for (int i = 0; i < 50000 && !all_received(); i++) @(posedge core_clk);
    if (!all_received()) begin
      fail("the link did not deliver every expected sequence");
      report_pending();
    end
    repeat (100) @(posedge core_clk);
    final_checks();
    $display("%0d words received, %0d command packets sent, BIST pins checked in %0d cycles",
             words_received, cmd_packets, pins_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
