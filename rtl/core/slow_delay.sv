// Scheduler of the shared slow-shaper delay SRAM and the slow L and G of both ADC ports.
module slow_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [7:0]  slow_a_rise,
  input  logic [7:0]  slow_a_flat,
  input  logic [7:0]  slow_b_rise,
  input  logic [7:0]  slow_b_flat,
  output logic [31:0] slow_rise,          // {ch3, ch2, ch1, ch0}
  output logic [31:0] slow_flat,
  input  logic [3:0]  slow_write_valid,
  input  logic [63:0] slow_write_data,
  output logic [3:0]  slow_tap_valid,
  output logic [63:0] slow_tap_data,
  output logic [7:0]  slow_tap_index,
  input  logic        bist_busy,
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [9:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_checker,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_error
);

  // CHECKS ENABLE
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // SLOW SETTINGS
  // Outputs to the partitions, then an internal copy one cycle later, so that the taps switch
  // to a new L or G only after the partitions have seen it. The outputs load when a setting
  // differs from them, and the copy in the cycle after.
  logic [7:0] rise_in  [2];
  logic [7:0] flat_in  [2];
  logic [7:0] rise_out [2];
  logic [7:0] flat_out [2];
  logic [7:0] delay1   [2];        // L
  logic [7:0] delay2   [2];        // L + G
  logic [7:0] delay3   [2];        // 2L + G
  logic [7:0] next1    [2];
  logic [7:0] next2    [2];
  logic [7:0] next3    [2];
  logic [1:0] setting_change;
  logic [1:0] setting_loaded;
  logic [1:0] delay_change;
  logic [1:0] generation;

  assign rise_in[0] = slow_a_rise;
  assign flat_in[0] = slow_a_flat;
  assign rise_in[1] = slow_b_rise;
  assign flat_in[1] = slow_b_flat;

  assign slow_rise = {rise_out[1], rise_out[1], rise_out[0], rise_out[0]};
  assign slow_flat = {flat_out[1], flat_out[1], flat_out[0], flat_out[0]};

  for (genvar p = 0; p < 2; p++) begin : g_delays
    logic       setting_clk;
    logic       delay_clk;
    logic [7:0] rise_q;
    logic [7:0] flat_q;
    logic [7:0] delay1_q;
    logic [7:0] delay2_q;
    logic [7:0] delay3_q;

    assign setting_change[p] = (rise_in[p] != rise_q) || (flat_in[p] != flat_q);

    clock_gate u_setting_gate (
      .clk         (clk),
      .enable      (setting_change[p]),
      .test_enable (scan_enable),
      .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk or negedge rst_n) begin
      if (!rst_n) begin
        rise_q <= 8'd16;
        flat_q <= 8'd8;
      end else begin
        rise_q <= rise_in[p];
        flat_q <= flat_in[p];
      end
    end

    assign rise_out[p]     = rise_q;
    assign flat_out[p]     = flat_q;
    assign next1[p]        = rise_out[p];
    assign next2[p]        = rise_out[p] + flat_out[p];
    assign next3[p]        = next2[p] + rise_out[p];
    assign delay_change[p] = (next1[p] != delay1[p]) || (next2[p] != delay2[p]);

    // The copy can differ from the outputs only in the cycle after they loaded. This gate, and
    // every other one here whose registers need their reset value, also opens while rst_n is
    // low, so that a simulation that starts in reset, with no falling edge on rst_n, still
    // clocks them into that value.
    clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (setting_loaded[p] || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay1_q <= 8'd16;
        delay2_q <= 8'd24;
        delay3_q <= 8'd40;
      end else begin
        delay1_q <= next1[p];
        delay2_q <= next2[p];
        delay3_q <= next3[p];
      end
    end

    assign delay1[p] = delay1_q;
    assign delay2[p] = delay2_q;
    assign delay3[p] = delay3_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        setting_loaded[p] <= 1'b0;
        generation[p]     <= 1'b0;
      end else begin
        setting_loaded[p] <= setting_change[p];
        if (delay_change[p]) begin
          generation[p] <= !generation[p];
        end
      end
    end
  end

  // WRITE PORT REGISTERS
  // Both channels of a port write in the same cycle, so the even channel's valid loads the
  // port's data.
  logic [3:0]  write_valid_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= slow_write_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_write
    logic        write_clk;
    logic [31:0] data_q;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (slow_write_valid[2*p]),
      .test_enable (scan_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= slow_write_data[32*p +: 32];
      end
    end

    assign write_data_q[32*p +: 32] = data_q;
  end

  // SLOT
  // Port A owns the SRAM in even cycles and port B in odd ones.
  logic slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  // LANDING PIPELINE
  // A fetch decided in cycle c reaches the SRAM pins at c + 1, is read at c + 2, its data is
  // registered at c + 3 and written into the tap store at c + 4.
  typedef struct packed {
    logic       valid;
    logic       port;
    logic [1:0] tap;
    logic       copy;       // the word is the one being written, taken from the write buffer
    logic       generation;
  } landing_t;

  landing_t   landing1;
  landing_t   landing2;
  landing_t   landing3;
  landing_t   decided;
  logic       mem_enable_q;
  logic       mem_write_q;
  logic [7:0] mem_addr_q;
  logic       mem_port_q;
  logic       decided_enable;
  logic       decided_write;
  logic [7:0] decided_addr;
  logic [63:0] mem_rdata;
  logic [63:0] rdata_q;
  logic [63:0] landing_data;

  // PORT ENGINES
  logic [7:0]  step_in    [2];     // step index of the next write of the port
  logic [2:0]  queued     [2];     // written steps whose job has not started
  logic        job_active [2];
  logic [7:0]  job_step   [2];
  logic [7:0]  next_job   [2];
  logic [1:0]  delivered  [2];     // taps delivered in this job
  logic [2:0]  need       [2];
  logic [2:0]  copy       [2];
  logic [2:0]  issued     [2];
  logic [2:0]  busy       [2];
  logic [2:0]  word_valid [2];
  logic        write_pending [2];
  logic [6:0]  write_word [2];
  logic [63:0] write_buffer [2];
  logic [63:0] store      [2][3];

  logic [1:0]  arrive;
  logic [1:0]  job_start;
  logic [1:0]  job_end;
  logic [1:0]  deliver_now;
  logic [1:0]  deliver_tap  [2];
  logic [1:0]  delivered_next [2];
  logic [1:0]  fetch_ready;
  logic [1:0]  fetch_tap    [2];
  logic [1:0]  fetch_copy;
  logic [1:0]  fetch_real;
  logic [1:0]  fetch_virtual;
  logic [1:0]  write_issue;
  logic [6:0]  fetch_word   [2];
  logic [2:0]  issued_next  [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [7:0] delay_of [3];
    logic [2:0] start_need;
    logic [2:0] start_copy;
    logic [2:0] issue_mask;
    logic [2:0] land_mask;
    logic       land_here;
    logic       own_slot;
    logic       write_after;
    logic       write_first;
    logic       hold_clk;
    logic       buffer_clk;
    logic       step_clk;
    logic       job_clk;
    logic [31:0] hold_q;
    logic [63:0] buffer_q;
    logic [6:0]  word_q;

    assign delay_of[0] = delay1[p];
    assign delay_of[1] = delay2[p];
    assign delay_of[2] = delay3[p];

    // ARRIVAL
    // Both channels of a port write in the same cycle; the even channel's valid is used.
    assign arrive[p] = write_valid_q[2*p];

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (arrive[p] && !step_in[p][0]),
      .test_enable (scan_enable),
      .gated_clk   (hold_clk)
    );

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (arrive[p] && step_in[p][0]),
      .test_enable (scan_enable),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_q <= '0;
      end else begin
        hold_q <= write_data_q[32*p +: 32];
      end
    end

    // The word address loads with the buffer, also in BIST, where no write is pending to use it.
    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_q <= '0;
        word_q   <= '0;
      end else begin
        buffer_q <= {write_data_q[32*p +: 32], hold_q};
        word_q   <= step_in[p][7:1];
      end
    end

    assign write_buffer[p] = buffer_q;
    assign write_word[p]   = word_q;

    // JOB START
    // A job delivers the three taps of its step and fetches the words that the next step needs.
    // Word (j >> 1) holds indices j and j + 1, so a tap fetches only for an even next index.
    assign job_start[p] = !job_active[p] && (queued[p] != 3'd0);

    for (genvar t = 0; t < 3; t++) begin : g_start
      assign start_need[t] = (next_job[p][0] ^ delay_of[t][0]) || !word_valid[p][t];
      assign start_copy[t] = (delay_of[t] == 8'd2) && next_job[p][0];
    end

    // DELIVERY
    // Taps go out in order 1, 2, 3, each once its store holds no fetch in flight.
    assign deliver_tap[p]    = delivered[p];
    assign deliver_now[p]    = job_active[p] && (delivered[p] != 2'd3) && !busy[p][delivered[p]];
    assign delivered_next[p] = delivered[p] + 2'(deliver_now[p]);

    // FETCH AND WRITE
    // The lowest delivered tap that needs a word fetches next. An odd step's write goes first,
    // except ahead of a read of its own job while no later step waits: those reads set how soon
    // the next taps are ready, and none of them reads the word being written.
    // In BIST the fetches are skipped and the words marked invalid.
    always_comb begin
      fetch_ready[p] = 1'b0;
      fetch_tap[p]   = 2'd0;
      for (int t = 2; t >= 0; t--) begin
        if (job_active[p] && need[p][t] && !issued[p][t] && (2'(t) < delivered_next[p])) begin
          fetch_ready[p] = 1'b1;
          fetch_tap[p]   = 2'(t);
        end
      end
    end

    assign own_slot         = (slot == 1'(p));
    assign write_after      = job_active[p] && job_step[p][0] && (job_step[p][7:1] == write_word[p])
                              && fetch_ready[p] && !fetch_copy[p] && (queued[p] == 3'd0);
    assign write_first      = write_pending[p] && !write_after;
    assign write_issue[p]   = write_first && own_slot && !bist_busy;
    assign fetch_real[p]    = fetch_ready[p] && own_slot && !write_first && !bist_busy;
    assign fetch_virtual[p] = fetch_ready[p] && bist_busy;
    assign fetch_copy[p]    = copy[p][fetch_tap[p]];
    assign fetch_word[p]    = 7'((job_step[p] + 8'd1 - delay_of[fetch_tap[p]]) >> 1);
    assign issue_mask       = (fetch_real[p] || fetch_virtual[p]) ? (3'b001 << fetch_tap[p]) : 3'b000;
    assign issued_next[p]   = issued[p] | issue_mask;

    assign job_end[p] = job_active[p] && (delivered_next[p] == 2'd3) && (issued_next[p] == need[p]);

    // LANDING INTO THE TAP STORE
    assign land_here = landing3.valid && (landing3.port == 1'(p));
    assign land_mask = land_here ? (3'b001 << landing3.tap) : 3'b000;

    for (genvar t = 0; t < 3; t++) begin : g_store
      logic        store_clk;
      logic [63:0] store_q;

      clock_gate u_store_gate (
        .clk         (clk),
        .enable      (land_mask[t]),
        .test_enable (scan_enable),
        .gated_clk   (store_clk)
      );

      always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
          store_q <= '0;
        end else begin
          store_q <= landing_data;
        end
      end

      assign store[p][t] = store_q;
    end

    // STEP COUNT AND JOB
    clock_gate u_step_gate (
      .clk         (clk),
      .enable      (arrive[p] || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_in[p] <= '0;
      end else begin
        step_in[p] <= step_in[p] + 8'd1;
      end
    end

    clock_gate u_job_gate (
      .clk         (clk),
      .enable      (job_start[p] || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk or negedge rst_n) begin
      if (!rst_n) begin
        job_step[p] <= '0;
        next_job[p] <= '0;
        need[p]     <= '0;
        copy[p]     <= '0;
      end else begin
        job_step[p] <= next_job[p];
        next_job[p] <= next_job[p] + 8'd1;
        need[p]     <= start_need;
        copy[p]     <= start_copy;
      end
    end

    // ENGINE STATE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queued[p]        <= '0;
        job_active[p]    <= 1'b0;
        delivered[p]     <= '0;
        issued[p]        <= '0;
        busy[p]          <= '0;
        word_valid[p]    <= '0;
        write_pending[p] <= 1'b0;
      end else begin
        if (arrive[p] && !job_start[p] && (queued[p] != 3'd7)) begin
          queued[p] <= queued[p] + 3'd1;
        end else if (job_start[p] && !arrive[p]) begin
          queued[p] <= queued[p] - 3'd1;
        end

        if (job_start[p]) begin
          job_active[p] <= 1'b1;
          delivered[p]  <= 2'd0;
          issued[p]     <= 3'b000;
        end else if (job_active[p]) begin
          delivered[p] <= delivered_next[p];
          issued[p]    <= issued_next[p];
          if (job_end[p]) begin
            job_active[p] <= 1'b0;
          end
        end

        busy[p] <= (busy[p] | (fetch_real[p] ? issue_mask : 3'b000)) & ~land_mask;

        if (bist_busy || delay_change[p]) begin
          word_valid[p] <= 3'b000;
        end else begin
          word_valid[p] <= (word_valid[p] & ~(fetch_virtual[p] ? issue_mask : 3'b000))
                           | ((landing3.generation == generation[p]) ? land_mask : 3'b000);
        end

        if (arrive[p] && step_in[p][0] && !bist_busy) begin
          write_pending[p] <= 1'b1;
        end else if (write_issue[p] || bist_busy) begin
          write_pending[p] <= 1'b0;
        end
      end
    end

    // CHECKS
    // A write must leave before the next odd step refills its buffer.
    assert property (@(posedge clk) disable iff (!rst_n) !checking || !(arrive[p] && step_in[p][0] && write_pending[p]));
    assert property (@(posedge clk) disable iff (!rst_n) !checking || !(arrive[p] && (queued[p] == 3'd7)));
    assert property (@(posedge clk) disable iff (!rst_n) !checking || (write_valid_q[2*p] == write_valid_q[2*p+1]));
  end

  // PIN DECISION
  // Only the slot owner drives the pins; a copy takes its slot but leaves the SRAM idle.
  always_comb begin
    decided_enable     = 1'b0;
    decided_write      = 1'b0;
    decided_addr       = '0;
    decided            = '0;
    for (int p = 0; p < 2; p++) begin
      if (write_issue[p]) begin
        decided_enable = 1'b1;
        decided_write  = 1'b1;
        decided_addr   = {1'(p), write_word[p]};
      end else if (fetch_real[p]) begin
        decided_enable     = !fetch_copy[p];
        decided_addr       = {1'(p), fetch_word[p]};
        decided.valid      = 1'b1;
        decided.port       = 1'(p);
        decided.tap        = fetch_tap[p];
        decided.copy       = fetch_copy[p];
        decided.generation = generation[p];
      end
    end
  end

  // Two requests for one slot would mean that both engines decided in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n) !checking
                   || !((write_issue[0] || fetch_real[0]) && (write_issue[1] || fetch_real[1])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q <= 1'b0;
      mem_write_q  <= 1'b0;
      mem_addr_q   <= '0;
      mem_port_q   <= 1'b0;
      landing1     <= '0;
      landing2     <= '0;
      landing3     <= '0;
    end else begin
      mem_enable_q <= decided_enable;
      mem_write_q  <= decided_write;
      mem_addr_q   <= decided_addr;
      mem_port_q   <= slot;
      landing1     <= decided;
      landing2     <= landing1;
      landing3     <= landing2;
    end
  end

  // READ DATA
  // Registered straight from DOUT, because clock-to-DOUT takes most of the cycle. It loads
  // for a fetch that lands in the tap store in the next cycle, and through a BIST run, when
  // the collar compares it.
  logic rdata_clk;
  logic sram_bist_en;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      ((landing2.valid && !landing2.copy) || bist_active || sram_bist_en),
    .test_enable (scan_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= mem_rdata;
    end
  end

  assign landing_data = landing3.copy ? write_buffer[landing3.port] : rdata_q;

  // TAP OUTPUT REGISTERS
  // Each 64-bit word holds two steps of both channels: bits [31:0] the even step, [63:32] the
  // odd one, the even channel in the low half of each. A partition reads the tap and its index
  // only with slow_tap_valid, so both load only with a delivery.
  logic [1:0] tap_clk;

  for (genvar p = 0; p < 2; p++) begin : g_tap_gate
    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (deliver_now[p]),
      .test_enable (scan_enable),
      .gated_clk   (tap_clk[p])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_tap_out
    localparam int PORT    = c / 2;
    localparam int CHANNEL = c % 2;
    logic       odd_delay;
    logic       odd_index;
    logic [1:0] store_tap;

    assign store_tap = (deliver_tap[PORT] == 2'd3) ? 2'd2 : deliver_tap[PORT];

    assign odd_delay = (deliver_tap[PORT] == 2'd0) ? delay1[PORT][0]
                     : (deliver_tap[PORT] == 2'd1) ? delay2[PORT][0] : delay3[PORT][0];
    assign odd_index = job_step[PORT][0] ^ odd_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slow_tap_valid[c] <= 1'b0;
      end else begin
        slow_tap_valid[c] <= deliver_now[PORT];
      end
    end

    always_ff @(posedge tap_clk[PORT] or negedge rst_n) begin
      if (!rst_n) begin
        slow_tap_index[2*c +: 2]  <= '0;
        slow_tap_data[16*c +: 16] <= '0;
      end else begin
        slow_tap_index[2*c +: 2]  <= deliver_tap[PORT] + 2'd1;
        slow_tap_data[16*c +: 16] <= store[PORT][store_tap][32*odd_index + 16*CHANNEL +: 16];
      end
    end
  end

  // DELAY SRAM AND COLLAR
  logic        sram_bist_enable;
  logic        sram_bist_write;
  logic [7:0]  sram_bist_addr;
  logic [63:0] sram_bist_wdata;

  sram_256x64 u_delay (
    .clk         (clk),
    .enable      (mem_enable_q),
    .write       (mem_write_q),
    .addr        (mem_addr_q),
    .wdata       (write_buffer[mem_port_q]),
    .rdata       (mem_rdata),
    .bist_en     (sram_bist_en),
    .bist_enable (sram_bist_enable),
    .bist_write  (sram_bist_write),
    .bist_addr   (sram_bist_addr),
    .bist_wdata  (sram_bist_wdata)
  );

  // COLLAR CLOCK
  // The collars' registers change only while bist_active or bist_clear is set and in the
  // cycle after, when their copies fall. Outside that window they would only reload their own
  // values, or read data that nothing compares, so their clock is stopped there.
  logic collar_window;
  logic collar_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_window <= 1'b0;
    end else begin
      collar_window <= bist_active | bist_clear;
    end
  end

  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_active | bist_clear | collar_window | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (collar_clk)
  );

  bist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64),
    .DEPTH      (256),
    .SHARED_READ_DATA (1'b1)
  ) u_collar (
    .clk              (clk),
    .collar_clk       (collar_clk),
    .rst_n            (rst_n),
    .bist_active      (bist_active),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_checker     (bist_checker),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .sram_bist_en     (sram_bist_en),
    .sram_bist_enable (sram_bist_enable),
    .sram_bist_write  (sram_bist_write),
    .sram_bist_addr   (sram_bist_addr),
    .sram_bist_wdata  (sram_bist_wdata),
    .sram_rdata       (rdata_q),
    .error            (bist_error)
  );

endmodule
