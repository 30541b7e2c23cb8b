// Cortez-DPP chip top: pads, four channel partitions, shared event path, spectra and link.
module cortez_dpp (
  // WEST
  input  logic        core_clk,
  input  logic        adc_a_clk,
  input  logic [13:0] adc_a_data,
  // SOUTH
  input  logic        adc_b_clk,
  input  logic [13:0] adc_b_data,
  // NORTH
  input  logic        cmd_clk,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_data,
  input  logic        pixel_advance,
  input  logic        beam_blank,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic        bist_start,
  output wire         bist_pass,
  output wire         bist_fail,
  // EAST
  output wire         out_clk,
  output wire         out_valid,
  output wire  [15:0] out_data,
  input  logic        out_ready
);

  // PADS
  logic        clk;
  logic        adc_a_clk_core;
  logic [13:0] adc_a_data_core;
  logic        adc_b_clk_core;
  logic [13:0] adc_b_data_core;
  logic        cmd_clk_core;
  logic        cmd_valid_core;
  logic [3:0]  cmd_data_core;
  logic        pixel_advance_core;
  logic        beam_blank_core;
  logic        rst_n_core;
  logic        scan_enable_core;
  logic        test_mode_core;
  logic        bist_start_core;
  logic        bist_pass_core;
  logic        bist_fail_core;
  logic        out_clk_core;
  logic        out_valid_core;
  logic [15:0] out_data_core;
  logic        out_ready_core;

  pad_ring u_pads (
    .core_clk           (core_clk),
    .adc_a_clk          (adc_a_clk),
    .adc_a_data         (adc_a_data),
    .adc_b_clk          (adc_b_clk),
    .adc_b_data         (adc_b_data),
    .cmd_clk            (cmd_clk),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .pixel_advance      (pixel_advance),
    .beam_blank         (beam_blank),
    .rst_n              (rst_n),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .bist_start         (bist_start),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .out_clk            (out_clk),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_ready          (out_ready),
    .core_clk_core      (clk),
    .adc_a_clk_core     (adc_a_clk_core),
    .adc_a_data_core    (adc_a_data_core),
    .adc_b_clk_core     (adc_b_clk_core),
    .adc_b_data_core    (adc_b_data_core),
    .cmd_clk_core       (cmd_clk_core),
    .cmd_valid_core     (cmd_valid_core),
    .cmd_data_core      (cmd_data_core),
    .pixel_advance_core (pixel_advance_core),
    .beam_blank_core    (beam_blank_core),
    .rst_n_core         (rst_n_core),
    .scan_enable_core   (scan_enable_core),
    .test_mode_core     (test_mode_core),
    .bist_start_core    (bist_start_core),
    .bist_pass_core     (bist_pass_core),
    .bist_fail_core     (bist_fail_core),
    .out_clk_core       (out_clk_core),
    .out_valid_core     (out_valid_core),
    .out_data_core      (out_data_core),
    .out_ready_core     (out_ready_core)
  );

  // RESETS
  logic       core_rst_n;
  logic [2:0] domain_reset;
  logic [2:0] fifo_reset;
  logic [2:0] domain_rst_n;
  logic [2:0] read_rst_n;

  reset_control u_reset (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .test_mode    (test_mode_core),
    .domain_reset (domain_reset),
    .fifo_reset   (fifo_reset),
    .core_rst_n   (core_rst_n),
    .domain_rst_n (domain_rst_n),
    .read_rst_n   (read_rst_n)
  );

  // STROBE SYNCHRONIZERS
  // pixel_advance and bist_start reset to 1, so a strobe held high through reset is no edge.
  logic pixel_advance_sync;
  logic beam_blank_sync;
  logic bist_start_sync;

  sync_2ff #(.RESET_VALUE(1'b1)) u_pixel_advance_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (pixel_advance_core),
    .q     (pixel_advance_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_beam_blank_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (beam_blank_core),
    .q     (beam_blank_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_bist_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_start_core),
    .q     (bist_start_sync)
  );

  // BIST BROADCAST
  logic       bist_busy;
  logic       bist_active;
  logic       bist_enable;
  logic       bist_write;
  logic [9:0] bist_addr;
  logic       bist_value;
  logic       bist_checker;
  logic       bist_compare;
  logic       bist_clear;
  logic       bist_done;
  logic       bist_waiting;
  logic [9:0] bist_error;

  // ADC PORTS
  logic        sample_a_valid;
  logic [13:0] sample_a_even;
  logic [13:0] sample_a_odd;
  logic        sample_a_last;
  logic        sample_a_dropped;
  logic        drop_a;
  logic        sample_b_valid;
  logic [13:0] sample_b_even;
  logic [13:0] sample_b_odd;
  logic        sample_b_last;
  logic        sample_b_dropped;
  logic        drop_b;

  adc_capture u_adc_a (
    .clk            (clk),
    .rst_n          (read_rst_n[0]),
    .adc_clk        (adc_a_clk_core),
    .adc_rst_n      (domain_rst_n[0]),
    .test_mode      (test_mode_core),
    .scan_enable    (scan_enable_core),
    .adc_data       (adc_a_data_core),
    .bist_busy      (bist_busy),
    .sample_valid   (sample_a_valid),
    .sample_even    (sample_a_even),
    .sample_odd     (sample_a_odd),
    .sample_last    (sample_a_last),
    .sample_dropped (sample_a_dropped),
    .drop_pulse     (drop_a)
  );

  adc_capture u_adc_b (
    .clk            (clk),
    .rst_n          (read_rst_n[1]),
    .adc_clk        (adc_b_clk_core),
    .adc_rst_n      (domain_rst_n[1]),
    .test_mode      (test_mode_core),
    .scan_enable    (scan_enable_core),
    .adc_data       (adc_b_data_core),
    .bist_busy      (bist_busy),
    .sample_valid   (sample_b_valid),
    .sample_even    (sample_b_even),
    .sample_odd     (sample_b_odd),
    .sample_last    (sample_b_last),
    .sample_dropped (sample_b_dropped),
    .drop_pulse     (drop_b)
  );

  // COMMAND LINK AND REGISTERS
  logic        byte_valid;
  logic        byte_start;
  logic        byte_end;
  logic        byte_bad;
  logic [7:0]  byte_data;
  logic        run;
  logic        run_refused;
  logic [7:0]  slow_a_rise;
  logic [7:0]  slow_a_flat;
  logic [7:0]  slow_b_rise;
  logic [7:0]  slow_b_flat;
  logic [63:0] gain;
  logic [63:0] offset;
  logic [31:0] ballistic;
  logic [3:0]  reg_write;
  logic [3:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic        resp_valid;
  logic [7:0]  resp_addr;
  logic [15:0] resp_data;
  logic        resp_taken;
  logic        clearing;
  logic        readout_idle;

  cmd_receiver u_cmd (
    .clk         (clk),
    .rst_n       (read_rst_n[2]),
    .cmd_clk     (cmd_clk_core),
    .cmd_rst_n   (domain_rst_n[2]),
    .test_mode   (test_mode_core),
    .scan_enable (scan_enable_core),
    .cmd_valid   (cmd_valid_core),
    .cmd_data    (cmd_data_core),
    .byte_valid  (byte_valid),
    .byte_start  (byte_start),
    .byte_end    (byte_end),
    .byte_bad    (byte_bad),
    .byte_data   (byte_data)
  );

  config_decoder u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable_core),
    .byte_valid     (byte_valid),
    .byte_start     (byte_start),
    .byte_end       (byte_end),
    .byte_bad       (byte_bad),
    .byte_data      (byte_data),
    .run            (run),
    .run_refused    (run_refused),
    .slow_a_rise    (slow_a_rise),
    .slow_a_flat    (slow_a_flat),
    .slow_b_rise    (slow_b_rise),
    .slow_b_flat    (slow_b_flat),
    .gain           (gain),
    .offset         (offset),
    .ballistic      (ballistic),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .domain_reset   (domain_reset),
    .fifo_reset     (fifo_reset),
    .resp_valid     (resp_valid),
    .resp_addr      (resp_addr),
    .resp_data      (resp_data),
    .resp_taken     (resp_taken),
    .bist_busy      (bist_busy),
    .bist_pass      (bist_pass_core),
    .bist_fail      (bist_fail_core),
    .bist_waiting   (bist_waiting),
    .bist_active    (bist_active),
    .bist_error     (bist_error),
    .clearing       (clearing),
    .readout_idle   (readout_idle),
    .sample_a_valid (sample_a_valid),
    .sample_b_valid (sample_b_valid),
    .drop_a         (drop_a),
    .drop_b         (drop_b)
  );

  // SLOW DELAY LINES
  logic [31:0] slow_rise;
  logic [31:0] slow_flat;
  logic [3:0]  slow_write_valid;
  logic [63:0] slow_write_data;
  logic [3:0]  slow_tap_valid;
  logic [63:0] slow_tap_data;
  logic [7:0]  slow_tap_index;

  slow_delay u_slow (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable_core),
    .slow_a_rise      (slow_a_rise),
    .slow_a_flat      (slow_a_flat),
    .slow_b_rise      (slow_b_rise),
    .slow_b_flat      (slow_b_flat),
    .slow_rise        (slow_rise),
    .slow_flat        (slow_flat),
    .slow_write_valid (slow_write_valid),
    .slow_write_data  (slow_write_data),
    .slow_tap_valid   (slow_tap_valid),
    .slow_tap_data    (slow_tap_data),
    .slow_tap_index   (slow_tap_index),
    .bist_busy        (bist_busy),
    .bist_active      (bist_active),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_checker     (bist_checker),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_error       (bist_error[8])
  );

  // CHANNEL PARTITIONS
  // Channels 0 and 2 take the lower seven pins of their port, channels 1 and 3 the upper.
  // Those pins also carry the scan inputs of chains 0 to 3.
  logic [3:0]  event_valid;
  logic [63:0] event_energy;
  logic [31:0] event_rise;
  logic [3:0]  event_bank;
  logic        dwell_bank;
  logic        dwell_blank;
  logic [3:0]  dwell_dead;
  logic [3:0]  dead;
  logic [3:0]  scan_out;

  dpp_channel u_channel0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_data      (sample_a_even),
    .sample_valid     (sample_a_valid),
    .sample_last      (sample_a_last),
    .sample_dropped   (sample_a_dropped),
    .reg_write        (reg_write[0]),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata[15:0]),
    .slow_write_data  (slow_write_data[15:0]),
    .slow_write_valid (slow_write_valid[0]),
    .slow_tap_data    (slow_tap_data[15:0]),
    .slow_tap_valid   (slow_tap_valid[0]),
    .slow_tap_index   (slow_tap_index[1:0]),
    .slow_rise        (slow_rise[7:0]),
    .slow_flat        (slow_flat[7:0]),
    .event_valid      (event_valid[0]),
    .event_energy     (event_energy[15:0]),
    .event_rise       (event_rise[7:0]),
    .event_bank       (event_bank[0]),
    .dwell_bank       (dwell_bank),
    .dwell_blank      (dwell_blank),
    .dwell_dead       (dwell_dead[0]),
    .dead             (dead[0]),
    .scan_enable      (scan_enable_core),
    .scan_in          (adc_a_data_core[0]),
    .scan_out         (scan_out[0]),
    .test_mode        (test_mode_core)
  );

  dpp_channel u_channel1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_data      (sample_a_odd),
    .sample_valid     (sample_a_valid),
    .sample_last      (sample_a_last),
    .sample_dropped   (sample_a_dropped),
    .reg_write        (reg_write[1]),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata[31:16]),
    .slow_write_data  (slow_write_data[31:16]),
    .slow_write_valid (slow_write_valid[1]),
    .slow_tap_data    (slow_tap_data[31:16]),
    .slow_tap_valid   (slow_tap_valid[1]),
    .slow_tap_index   (slow_tap_index[3:2]),
    .slow_rise        (slow_rise[15:8]),
    .slow_flat        (slow_flat[15:8]),
    .event_valid      (event_valid[1]),
    .event_energy     (event_energy[31:16]),
    .event_rise       (event_rise[15:8]),
    .event_bank       (event_bank[1]),
    .dwell_bank       (dwell_bank),
    .dwell_blank      (dwell_blank),
    .dwell_dead       (dwell_dead[1]),
    .dead             (dead[1]),
    .scan_enable      (scan_enable_core),
    .scan_in          (adc_a_data_core[7]),
    .scan_out         (scan_out[1]),
    .test_mode        (test_mode_core)
  );

  dpp_channel u_channel2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_data      (sample_b_even),
    .sample_valid     (sample_b_valid),
    .sample_last      (sample_b_last),
    .sample_dropped   (sample_b_dropped),
    .reg_write        (reg_write[2]),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata[47:32]),
    .slow_write_data  (slow_write_data[47:32]),
    .slow_write_valid (slow_write_valid[2]),
    .slow_tap_data    (slow_tap_data[47:32]),
    .slow_tap_valid   (slow_tap_valid[2]),
    .slow_tap_index   (slow_tap_index[5:4]),
    .slow_rise        (slow_rise[23:16]),
    .slow_flat        (slow_flat[23:16]),
    .event_valid      (event_valid[2]),
    .event_energy     (event_energy[47:32]),
    .event_rise       (event_rise[23:16]),
    .event_bank       (event_bank[2]),
    .dwell_bank       (dwell_bank),
    .dwell_blank      (dwell_blank),
    .dwell_dead       (dwell_dead[2]),
    .dead             (dead[2]),
    .scan_enable      (scan_enable_core),
    .scan_in          (adc_b_data_core[0]),
    .scan_out         (scan_out[2]),
    .test_mode        (test_mode_core)
  );

  dpp_channel u_channel3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_data      (sample_b_odd),
    .sample_valid     (sample_b_valid),
    .sample_last      (sample_b_last),
    .sample_dropped   (sample_b_dropped),
    .reg_write        (reg_write[3]),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata[63:48]),
    .slow_write_data  (slow_write_data[63:48]),
    .slow_write_valid (slow_write_valid[3]),
    .slow_tap_data    (slow_tap_data[63:48]),
    .slow_tap_valid   (slow_tap_valid[3]),
    .slow_tap_index   (slow_tap_index[7:6]),
    .slow_rise        (slow_rise[31:24]),
    .slow_flat        (slow_flat[31:24]),
    .event_valid      (event_valid[3]),
    .event_energy     (event_energy[63:48]),
    .event_rise       (event_rise[31:24]),
    .event_bank       (event_bank[3]),
    .dwell_bank       (dwell_bank),
    .dwell_blank      (dwell_blank),
    .dwell_dead       (dwell_dead[3]),
    .dead             (dead[3]),
    .scan_enable      (scan_enable_core),
    .scan_in          (adc_b_data_core[7]),
    .scan_out         (scan_out[3]),
    .test_mode        (test_mode_core)
  );

  // EVENT PATH
  logic        grant_valid;
  logic [1:0]  grant_channel;
  logic [15:0] grant_energy;
  logic [7:0]  grant_rise;
  logic        grant_bank;
  logic [15:0] grant_gain;
  logic [15:0] grant_offset;
  logic [7:0]  grant_ballistic;
  logic        arbiter_busy;
  logic        bin_valid;
  logic [1:0]  bin_channel;
  logic [10:0] bin;
  logic        bin_bank;
  logic        pipeline_busy;

  event_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable_core),
    .event_valid     (event_valid),
    .event_energy    (event_energy),
    .event_rise      (event_rise),
    .event_bank      (event_bank),
    .gain            (gain),
    .offset          (offset),
    .ballistic       (ballistic),
    .grant_valid     (grant_valid),
    .grant_channel   (grant_channel),
    .grant_energy    (grant_energy),
    .grant_rise      (grant_rise),
    .grant_bank      (grant_bank),
    .grant_gain      (grant_gain),
    .grant_offset    (grant_offset),
    .grant_ballistic (grant_ballistic),
    .busy            (arbiter_busy)
  );

  event_pipeline u_pipeline (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable_core),
    .grant_valid     (grant_valid),
    .grant_channel   (grant_channel),
    .grant_energy    (grant_energy),
    .grant_rise      (grant_rise),
    .grant_bank      (grant_bank),
    .grant_gain      (grant_gain),
    .grant_offset    (grant_offset),
    .grant_ballistic (grant_ballistic),
    .bin_valid       (bin_valid),
    .bin_channel     (bin_channel),
    .bin             (bin),
    .bin_bank        (bin_bank),
    .busy            (pipeline_busy)
  );

  // SPECTRA BANKS
  logic         scan_valid;
  logic         scan_bank;
  logic [9:0]   scan_addr;
  logic [3:0]   scan_data_valid;
  logic [127:0] scan_data;
  logic         clear_start;
  logic [3:0]   clear_busy;
  logic [7:0]   bank_saturated;
  logic [3:0]   bank_busy;
  logic [3:0]   detector_event;

  for (genvar d = 0; d < 4; d++) begin : g_detector_event
    assign detector_event[d] = bin_valid && (bin_channel == 2'(d));
  end

  histogram_bank u_hist0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable_core),
    .event_valid     (detector_event[0]),
    .event_bin       (bin),
    .event_bank      (bin_bank),
    .scan_valid      (scan_valid),
    .scan_bank       (scan_bank),
    .scan_addr       (scan_addr),
    .scan_data_valid (scan_data_valid[0]),
    .scan_data       (scan_data[31:0]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[0]),
    .saturated       (bank_saturated[1:0]),
    .busy            (bank_busy[0]),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_checker    (bist_checker),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[1:0])
  );

  histogram_bank u_hist1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable_core),
    .event_valid     (detector_event[1]),
    .event_bin       (bin),
    .event_bank      (bin_bank),
    .scan_valid      (scan_valid),
    .scan_bank       (scan_bank),
    .scan_addr       (scan_addr),
    .scan_data_valid (scan_data_valid[1]),
    .scan_data       (scan_data[63:32]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[1]),
    .saturated       (bank_saturated[3:2]),
    .busy            (bank_busy[1]),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_checker    (bist_checker),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[3:2])
  );

  histogram_bank u_hist2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable_core),
    .event_valid     (detector_event[2]),
    .event_bin       (bin),
    .event_bank      (bin_bank),
    .scan_valid      (scan_valid),
    .scan_bank       (scan_bank),
    .scan_addr       (scan_addr),
    .scan_data_valid (scan_data_valid[2]),
    .scan_data       (scan_data[95:64]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[2]),
    .saturated       (bank_saturated[5:4]),
    .busy            (bank_busy[2]),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_checker    (bist_checker),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[5:4])
  );

  histogram_bank u_hist3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable_core),
    .event_valid     (detector_event[3]),
    .event_bin       (bin),
    .event_bank      (bin_bank),
    .scan_valid      (scan_valid),
    .scan_bank       (scan_bank),
    .scan_addr       (scan_addr),
    .scan_data_valid (scan_data_valid[3]),
    .scan_data       (scan_data[127:96]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[3]),
    .saturated       (bank_saturated[7:6]),
    .busy            (bank_busy[3]),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_checker    (bist_checker),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[7:6])
  );

  // DWELLS, READOUT AND LINK
  logic        readout_request;
  logic        readout_bank;
  logic        readout_start;
  logic [1:0]  bank_free;
  logic        readout_empty;
  logic        header_ready;
  logic        header_only;
  logic [4:0]  header_select;
  logic [15:0] header_word;
  logic        header_pop;
  logic        transmitter_empty;
  logic        record_valid;
  logic [47:0] record_data;
  logic        record_taken;
  logic [15:0] link_data;

  dwell_control u_dwell (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable_core),
    .run                (run),
    .pixel_advance_sync (pixel_advance_sync),
    .beam_blank_sync    (beam_blank_sync),
    .dwell_bank         (dwell_bank),
    .dwell_blank        (dwell_blank),
    .dwell_dead         (dwell_dead),
    .dead               (dead),
    .clear_start        (clear_start),
    .clear_busy         (|clear_busy),
    .bank_saturated     (bank_saturated),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .readout_request    (readout_request),
    .readout_bank       (readout_bank),
    .readout_start      (readout_start),
    .bank_free          (bank_free),
    .readout_empty      (readout_empty),
    .header_ready       (header_ready),
    .header_only        (header_only),
    .header_select      (header_select),
    .header_word        (header_word),
    .header_pop         (header_pop),
    .transmitter_empty  (transmitter_empty),
    .clearing           (clearing),
    .readout_idle       (readout_idle),
    .run_refused        (run_refused)
  );

  readout u_readout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable_core),
    .readout_request (readout_request),
    .readout_bank    (readout_bank),
    .readout_start   (readout_start),
    .bank_free       (bank_free),
    .scan_valid      (scan_valid),
    .scan_bank       (scan_bank),
    .scan_addr       (scan_addr),
    .scan_data_valid (scan_data_valid),
    .scan_data       (scan_data),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_taken    (record_taken),
    .empty           (readout_empty),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_checker    (bist_checker),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[9])
  );

  link_transmitter u_link (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode_core),
    .scan_enable    (scan_enable_core),
    .out_ready      (out_ready_core),
    .header_ready   (header_ready),
    .header_only    (header_only),
    .header_select  (header_select),
    .header_word    (header_word),
    .header_pop     (header_pop),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_taken   (record_taken),
    .resp_valid     (resp_valid),
    .resp_addr      (resp_addr),
    .resp_data      (resp_data),
    .resp_taken     (resp_taken),
    .out_data_core  (link_data),
    .out_valid_core (out_valid_core),
    .out_clk_core   (out_clk_core),
    .empty          (transmitter_empty)
  );

  // Chains 0 to 3 leave on out_data[3:0] in test mode
  assign out_data_core = {link_data[15:4], test_mode_core ? scan_out : link_data[3:0]};

  // MEMORY BIST
  logic events_idle;

  assign events_idle = ~arbiter_busy & ~pipeline_busy & ~|bank_busy;

  bist_controller u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_enable_core),
    .start        (bist_start_sync),
    .run          (run),
    .events_idle  (events_idle),
    .readout_idle (readout_idle),
    .clearing     (clearing),
    .bist_error   (bist_error),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass_core),
    .bist_fail    (bist_fail_core),
    .bist_waiting (bist_waiting)
  );

endmodule
