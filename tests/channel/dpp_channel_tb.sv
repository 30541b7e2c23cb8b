// Self-checking testbench of the dpp_channel partition alone, with a model of the delay taps.
`timescale 1ns / 1ps

module dpp_channel_tb;

  localparam int RISE = 4;                 // slow L of the port
  localparam int FLAT = 2;                 // slow G of the port
  localparam int BASE_LEVEL = 2000;
  localparam int MAX_PULSES = 16;
  localparam int MAX_WRITES = 4096;

  // PORTS
  logic        clk = 0;
  logic        rst_n = 0;
  logic [13:0] sample_data = '0;
  logic        sample_valid = 0;
  logic        sample_last = 0;
  logic        sample_dropped = 0;
  logic        reg_write = 0;
  logic [3:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic [15:0] slow_write_data;
  logic        slow_write_valid;
  logic [15:0] slow_tap_data = '0;
  logic        slow_tap_valid = 0;
  logic [1:0]  slow_tap_index = '0;
  logic [7:0]  slow_rise = 8'(RISE);
  logic [7:0]  slow_flat = 8'(FLAT);
  logic        event_valid;
  logic [15:0] event_energy;
  logic [7:0]  event_rise;
  logic        event_bank;
  logic        dwell_bank = 0;
  logic        dwell_blank = 0;
  logic        dwell_dead = 1;
  logic        dead;
  logic        scan_out;

  dpp_channel dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .sample_last      (sample_last),
    .sample_dropped   (sample_dropped),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .slow_write_data  (slow_write_data),
    .slow_write_valid (slow_write_valid),
    .slow_tap_data    (slow_tap_data),
    .slow_tap_valid   (slow_tap_valid),
    .slow_tap_index   (slow_tap_index),
    .slow_rise        (slow_rise),
    .slow_flat        (slow_flat),
    .event_valid      (event_valid),
    .event_energy     (event_energy),
    .event_rise       (event_rise),
    .event_bank       (event_bank),
    .dwell_bank       (dwell_bank),
    .dwell_blank      (dwell_blank),
    .dwell_dead       (dwell_dead),
    .dead             (dead),
    .scan_enable      (1'b0),
    .scan_in          (1'b0),
    .scan_out         (scan_out),
    .test_mode        (1'b0)
  );

  // CLOCK
  real    period;
  longint cycle = 0;
  int     errors = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    forever begin
      #(period / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // DELAY TAPS
  // Each decimation sum is kept, and taps 1 to 3 (L, L + G and 2L + G steps back) return on the
  // fourth to sixth cycle after its write, as the top's scheduler does, for the L and G on the
  // pins when the step is written.
  logic [15:0] written [MAX_WRITES];
  int          writes = 0;
  longint      tap3_cycle [int];

  always @(posedge clk) begin
    if (rst_n && slow_write_valid) begin
      automatic int step = writes;
      automatic int rise = slow_rise;
      automatic int flat = slow_flat;
      written[step % MAX_WRITES] = slow_write_data;
      writes++;
      fork
        begin
          repeat (2) @(posedge clk);
          for (int index = 1; index <= 3; index++) begin
            automatic int back = (index == 1) ? rise : (index == 2) ? rise + flat : 2 * rise + flat;
            @(negedge clk);
            slow_tap_valid = 1;
            slow_tap_index = 2'(index);
            slow_tap_data  = (step >= back) ? written[(step - back) % MAX_WRITES] : 16'hdead;
            if (index == 3)
              tap3_cycle[step] = cycle;
          end
          @(negedge clk);
          slow_tap_valid = 0;
          slow_tap_index = '0;
        end
      join_none
    end
  end

  // DECIMATION SUMS
  // Every group is four samples from the first sample after reset, so each write is known. The
  // group in which a restart falls sums only the samples from the restart on.
  int     group_sum = 0;
  int     group_count = 0;
  int     groups = 0;
  int     sums [$];
  longint restart_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && slow_write_valid) begin
      if (sums.size() == 0) begin
        fail("decimation sum written with no group complete");
      end else begin
        automatic int expected = sums.pop_front();
        if (slow_write_data != 16'(expected))
          fail($sformatf("decimation sum %0d, expected %0d", slow_write_data, expected));
      end
    end
  end

  // SAMPLES
  // One sample every two cycles at the current level, without a gap, so that register accesses
  // do not restart the channel.
  int level = BASE_LEVEL;
  bit streaming = 0;
  int samples_sent = 0;

  initial begin
    wait (streaming);
    forever begin
      @(negedge clk);
      sample_valid = 1;
      sample_data  = 14'(level);
      if (restart_cycle >= 0 && cycle > restart_cycle) begin
        group_sum = 0;
        restart_cycle = -1;
      end
      group_sum += level;
      group_count++;
      sample_last = (group_count == 4);
      if (group_count == 4) begin
        sums.push_back(group_sum);
        group_sum = 0;
        group_count = 0;
        groups++;
      end
      samples_sent++;
      @(negedge clk);
      sample_valid = 0;
      sample_last  = 0;
    end
  end

  task automatic run_samples(input int count);
    automatic int target = samples_sent + count;
    wait (samples_sent >= target);
  endtask

  // REGISTER BUS
  task automatic write_register(input int address, input int value);
    @(negedge clk);
    reg_write = 1;
    reg_addr  = 4'(address);
    reg_wdata = 16'(value);
    @(negedge clk);
    reg_write = 0;
  endtask

  task automatic check_register(input int address, input int expected, input string name);
    @(negedge clk);
    reg_addr = 4'(address);
    repeat (2) @(posedge clk);
    @(negedge clk);
    if (reg_rdata != 16'(expected))
      fail($sformatf("%s reads 0x%04x, expected 0x%04x", name, reg_rdata, expected));
  endtask

  // EVENTS
  // Each pulse is a step of the input, so the slow trapezoid's flat top is 4 * A * L above a
  // zero baseline, and the fast rise of K = 3 samples gives a rise time of 2.
  typedef struct {
    int amplitude;
    int rise;                              // L at the capture
    bit expected;
    bit bank;
  } pulse_t;

  pulse_t pulses [$];
  int     events_seen = 0;
  int     triggers_expected = 0;
  int     energy_shift = 5;

  logic [15:0] energy_before = '0;
  logic [7:0]  rise_before = '0;
  logic        bank_before = 0;
  logic        dwell_dead_1 = 1;
  logic        dwell_dead_2 = 1;
  int          since_drop = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      // A capture that dwell_dead or dwell_blank drops still loads the peak register, so the
      // outputs may change a few cycles after either was high.
      if (!event_valid && since_drop > 4
          && ({event_energy, event_rise, event_bank} != {energy_before, rise_before, bank_before}))
        fail("event outputs changed without event_valid");
      if (dwell_dead_2 && !dead)
        fail("dead is low two cycles after dwell_dead");
      if (event_valid) begin
        events_seen++;
        while (pulses.size() > 0 && !pulses[0].expected)
          void'(pulses.pop_front());
        if (pulses.size() == 0) begin
          fail($sformatf("unexpected event, energy %0d", event_energy));
        end else begin
          automatic pulse_t pulse = pulses.pop_front();
          automatic int energy = (4 * pulse.rise * pulse.amplitude) >>> energy_shift;
          if (event_energy != 16'(energy) || event_rise != 8'd2 || event_bank != pulse.bank)
            fail($sformatf("event energy %0d rise %0d bank %0d, expected %0d 2 %0d",
                           event_energy, event_rise, event_bank, energy, pulse.bank));
        end
      end
    end
    energy_before = event_energy;
    rise_before   = event_rise;
    bank_before   = event_bank;
    dwell_dead_2  = dwell_dead_1;
    dwell_dead_1  = dwell_dead;
    since_drop    = (dwell_dead || dwell_blank) ? 0 : since_drop + 1;
  end

  task automatic pulse(input int amplitude, input bit expected, input bit counted);
    pulses.push_back('{amplitude: amplitude, rise: slow_rise, expected: expected, bank: dwell_bank});
    if (counted)
      triggers_expected++;
    level += amplitude;
    run_samples(100);
  endtask

  // SLOW SETTINGS CHANGE AROUND A CAPTURE
  // A pulse starts on a group boundary, and L or G changes at the pins a given number of cycles
  // after the last sample of the capture step. The capture is kept only if that step's tap 3
  // was registered at an earlier edge than the new value. A change before that last sample
  // restarts the channel first, so the candidate is lost.
  int changes_kept = 0;
  int changes_guarded = 0;

  task automatic change_around_capture(input int amplitude, input int offset, input bit change_rise);
    automatic int     boundary = groups;
    automatic int     capture_step;
    automatic longint target;

    wait (groups != boundary);
    if (dead)
      fail("channel dead before a pulse of the settings sweep");
    level += amplitude;
    capture_step = groups + slow_rise + (slow_flat >> 1);
    target = cycle + 2 + 2 * (4 * (capture_step - groups) + 3) + offset;
    pulses.push_back('{amplitude: amplitude, rise: slow_rise, expected: 1, bank: dwell_bank});
    triggers_expected++;

    while (cycle < target)
      @(negedge clk);
    if (tap3_cycle.exists(capture_step) && tap3_cycle[capture_step] < cycle) begin
      changes_kept++;
    end else begin
      pulses[pulses.size() - 1].expected = 0;
      if (offset >= 0)
        changes_guarded++;
    end
    if (change_rise)
      slow_rise = (slow_rise == 8'd4) ? 8'd5 : 8'd4;
    else
      slow_flat = (slow_flat == 8'd2) ? 8'd3 : 8'd2;
    restart_cycle = cycle;

    run_samples(72);
  endtask

  // SEQUENCE
  initial begin
    // Reset starts low with no edge, as at power-up in a two-state simulator.
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    // RESET VALUES
    if (dead !== 1'b1 || event_valid !== 1'b0 || slow_write_valid !== 1'b0)
      fail("outputs after reset");
    if ({event_energy, event_rise, event_bank} != '0)
      fail("event outputs after reset");
    check_register(0, 3, "FAST_RISE");
    check_register(1, 2, "FAST_FLAT");
    check_register(2, 200, "THRESHOLD");
    check_register(3, 8, "PILEUP");
    check_register(4, 4000, "RAMP_THRESHOLD");
    check_register(5, 0, "VETO");
    check_register(6, 4, "BASELINE_SHIFT");
    check_register(7, 5, "ENERGY_SHIFT");
    check_register(8, 5, "STATUS");
    check_register(9, 0, "TRIGGERS");
    check_register(10, 0, "EVENTS");
    check_register(11, 0, "PILEUPS");
    for (int address = 12; address < 16; address++)
      check_register(address, 0, "unused address");

    // WRITES
    write_register(2, 16'h1234);
    check_register(2, 16'h1234, "THRESHOLD");
    write_register(3, 16'h00f0);
    check_register(3, 16'h00f0, "PILEUP");
    write_register(4, 16'h7777);
    check_register(4, 16'h7777, "RAMP_THRESHOLD");
    write_register(5, 16'h0101);
    check_register(5, 16'h0101, "VETO");
    write_register(6, 16'hfff9);
    check_register(6, 9, "BASELINE_SHIFT");
    write_register(7, 16'h0013);
    check_register(7, 3, "ENERGY_SHIFT");
    write_register(0, 4);
    check_register(0, 3, "FAST_RISE after 2K + M = 10");
    write_register(0, 0);
    check_register(0, 3, "FAST_RISE after K = 0");
    write_register(1, 0);
    check_register(1, 0, "FAST_FLAT");
    write_register(1, 2);
    write_register(9, 16'h5555);
    check_register(9, 0, "TRIGGERS after a write");

    // SETTINGS OF THE RUN
    // The veto covers 16 steps, more than the 11 that a reset step's slow response can touch,
    // so the baseline stays at zero.
    write_register(2, 200);
    write_register(3, 8);
    write_register(4, 4000);
    write_register(5, 16);
    write_register(6, 4);
    write_register(7, 5);
    energy_shift = 5;
    @(negedge clk);
    dwell_dead = 0;
    streaming = 1;

    // REFILL
    run_samples(200);
    check_register(8, 0, "STATUS after refill");

    // PULSES
    pulse(1000, 1, 1);
    pulse(1500, 1, 1);
    dwell_bank = 1;
    run_samples(20);
    pulse(640, 1, 1);

    // An event captured while dwell_dead is set is dropped, and one in blanked time discarded.
    level += 800;
    pulses.push_back('{amplitude: 800, rise: slow_rise, expected: 0, bank: dwell_bank});
    triggers_expected++;
    run_samples(10);
    dwell_dead = 1;
    run_samples(60);
    dwell_dead = 0;
    run_samples(30);

    level += 900;
    pulses.push_back('{amplitude: 900, rise: slow_rise, expected: 0, bank: dwell_bank});
    triggers_expected++;
    run_samples(10);
    dwell_blank = 1;
    run_samples(60);
    dwell_blank = 0;
    run_samples(30);

    // A reset step vetoes the pulse that follows it within 16 steps.
    level -= 6000;
    run_samples(20);
    pulse(700, 0, 0);
    run_samples(100);
    dwell_bank = 0;
    run_samples(20);
    pulse(1200, 1, 1);

    // Two triggers ten samples apart reject each other.
    level += 500;
    pulses.push_back('{amplitude: 500, rise: slow_rise, expected: 0, bank: dwell_bank});
    run_samples(10);
    level += 500;
    pulses.push_back('{amplitude: 500, rise: slow_rise, expected: 0, bank: dwell_bank});
    triggers_expected += 2;
    run_samples(150);
    pulse(2000, 1, 1);

    // COUNTERS
    run_samples(50);
    check_register(9, triggers_expected, "TRIGGERS");
    check_register(10, events_seen, "EVENTS");
    check_register(11, 2, "PILEUPS");
    if (events_seen != 5)
      fail($sformatf("%0d events, expected 5", events_seen));
    if (writes < 100)
      fail($sformatf("only %0d decimation sums written", writes));

    // SLOW SETTINGS SWEEP
    begin
      automatic int events_before = events_seen;

      for (int offset = -2; offset <= 16; offset++)
        change_around_capture(400, offset, offset % 2 != 0);
      run_samples(20);
      if (events_seen - events_before != changes_kept)
        fail($sformatf("%0d events in the settings sweep, expected %0d", events_seen - events_before, changes_kept));
      if (changes_kept == 0 || changes_guarded == 0)
        fail($sformatf("settings sweep kept %0d and dropped %0d completed captures, expected some of each",
                       changes_kept, changes_guarded));
      check_register(9, triggers_expected, "TRIGGERS after the settings sweep");
      check_register(10, events_seen, "EVENTS after the settings sweep");
    end

    $display("channel: %0d events, %0d triggers, %0d decimation sums", events_seen, triggers_expected, writes);
    $display("settings sweep: %0d captures kept, %0d dropped after their last sample", changes_kept, changes_guarded);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
