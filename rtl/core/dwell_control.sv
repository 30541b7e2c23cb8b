// Dwell sequencing, bank ownership, live and dwell times, and the queue of finished pixel headers.
module dwell_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,          // test enable of the clock gates
  input  logic        run,
  input  logic        pixel_advance_sync,
  input  logic        beam_blank_sync,
  output logic        dwell_bank,
  output logic        dwell_blank,
  output logic [3:0]  dwell_dead,
  input  logic [3:0]  dead,
  output logic        clear_start,
  input  logic        clear_busy,
  input  logic [7:0]  bank_saturated,       // bit 2d+b: detector d, bank b
  input  logic        bist_busy,
  input  logic        bist_done,
  output logic        readout_request,
  output logic        readout_bank,
  input  logic        readout_start,
  input  logic [1:0]  bank_free,
  input  logic        readout_empty,
  output logic        header_ready,
  output logic        header_only,
  input  logic [4:0]  header_select,
  output logic [15:0] header_word,
  input  logic        header_pop,
  input  logic        transmitter_empty,
  output logic        clearing,
  output logic        readout_idle,
  output logic        run_refused
);

  import dpp_pkg::TIME_WIDTH;
  import dpp_pkg::CHANNELS;

  // Every event tagged with a retired bank is written within 17 cycles after dwell_bank
  // changes here. Its saturation flag settles one cycle later, so the bank is marked full then.
  localparam int DRAIN_CYCLES = 17;
  localparam int FULL_CYCLES  = DRAIN_CYCLES + 1;

  // The partition registers the dwell outputs (1), registers dead (2), and dead is
  // registered again on arrival here (3).
  localparam int ALIGN_CYCLES = 3;

  localparam int ENTRIES = 4;

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_ACTIVE,
    BANK_DRAINING,
    BANK_FULL,
    BANK_READING
  } bank_state_t;

  typedef enum logic [2:0] {
    CLEAR_WAIT,
    CLEAR_START,
    CLEAR_RUN,
    CLEAR_DONE,
    CLEAR_BIST
  } clear_state_t;

  // CLEAR SEQUENCE
  // The spectra are cleared after reset and after every BIST run, before any bank opens.
  clear_state_t clear_state;
  logic         clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= CLEAR_WAIT;
      clear_start <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      case (clear_state)
        CLEAR_WAIT: begin
          if (!bist_busy) begin
            clear_state <= CLEAR_START;
            clear_start <= 1'b1;
          end
        end
        CLEAR_START: begin
          if (clear_busy) begin
            clear_state <= CLEAR_RUN;
          end
        end
        CLEAR_RUN: begin
          if (!clear_busy) begin
            clear_state <= CLEAR_DONE;
          end
        end
        CLEAR_DONE: begin
          if (bist_busy) begin
            clear_state <= CLEAR_BIST;
          end
        end
        default: begin
          if (bist_done) begin
            clear_state <= CLEAR_WAIT;
          end
        end
      endcase
    end
  end

  assign clear_done = (clear_state == CLEAR_DONE);
  assign clearing   = ~clear_done & (clear_state != CLEAR_BIST);

  // STATE
  logic                    advance_prev;
  logic                    running;
  logic                    in_dwell;
  logic                    reserved;
  logic                    opened;
  logic [1:0]              current_entry;
  logic                    want;
  logic [31:0]             pixel_number;
  logic [15:0]             lost;
  logic                    closing;              // a closing header waits in close_*
  logic                    closing_second;       // a second one waits in second_*
  logic                    closing_counters;     // a third one waits in pixel_number and lost
  logic [31:0]             close_pixel;
  logic [15:0]             close_lost;
  logic [31:0]             second_pixel;
  logic [15:0]             second_lost;
  bank_state_t             bank_state [2];
  logic [4:0]              bank_timer [2];
  logic [1:0]              bank_entry [2];
  logic [2:0]              tail;
  logic [2:0]              head;
  logic [2:0]              scan_pointer;
  logic [ENTRIES-1:0]      entry_sealed;
  logic [ENTRIES-1:0]      entry_owned;
  logic [ENTRIES-1:0]      entry_bank;
  logic [ENTRIES-1:0]      entry_closing;
  logic [3:0]              entry_saturated [ENTRIES];
  logic [31:0]             entry_pixel [ENTRIES];
  logic [15:0]             entry_lost [ENTRIES];
  logic [TIME_WIDTH-1:0]   entry_dwell [ENTRIES];
  logic [TIME_WIDTH-1:0]   entry_live [ENTRIES][CHANNELS];

  // DWELL EVENTS
  logic        advance_edge;
  logic        start_run;
  logic        stop_run;
  logic        start_dwell;
  logic        end_dwell;
  logic        dwell_after;
  logic        queue_full;
  logic        end_reserve;
  logic        lost_pixel;
  logic        keep_reserved;
  logic        reserve;
  logic        close_now;
  logic        close_needed;
  logic        close_room;
  logic        close_push;
  logic        close_shift;
  logic        close_first;
  logic        close_load;
  logic        second_load;
  logic [31:0] push_pixel;
  logic [15:0] push_lost;
  logic        pixel_allocate;
  logic        allocate;
  logic [31:0] pixel_after;
  logic [31:0] allocate_pixel;
  logic [15:0] lost_next;
  logic        reserved_next;
  logic [1:0]  current_next;
  logic        want_next;
  logic        keep_opened;
  logic        open_now;
  logic        opened_next;

  assign advance_edge = pixel_advance_sync & ~advance_prev;
  assign start_run    = run & ~running & ~closing_counters;
  assign stop_run     = ~run & running;
  assign start_dwell  = run & running & advance_edge;
  assign end_dwell    = in_dwell & (start_dwell | stop_run);
  assign dwell_after  = start_dwell | (in_dwell & ~end_dwell);

  // QUEUE ALLOCATION
  // One entry is allocated per cycle: first to the waiting closing header of a stopped run,
  // then to a dwell that ends unreserved, then to the running dwell. A closing header waits
  // only while the queue is full and the next run starts at once, so the closing header
  // still comes before every header of the new run, and a dwell that ends in the cycle the
  // closing header takes a free entry is lost and counted.
  assign queue_full     = (tail[1:0] == head[1:0]) & (tail[2] != head[2]);
  assign close_now      = closing & ~queue_full;
  assign end_reserve    = end_dwell & ~reserved & ~queue_full & ~close_now;
  assign lost_pixel     = end_dwell & ~reserved & (queue_full | close_now);
  assign keep_reserved  = reserved & ~end_dwell;
  assign reserve        = dwell_after & ~keep_reserved & ~queue_full & ~end_reserve & ~close_now;
  assign pixel_allocate = end_reserve | reserve;
  assign allocate       = pixel_allocate | close_now;

  assign pixel_after    = end_dwell ? pixel_number + 32'd1 : pixel_number;
  assign allocate_pixel = close_now ? close_pixel : end_reserve ? pixel_number : pixel_after;

  always_comb begin
    if (start_run || pixel_allocate) begin
      lost_next = '0;
    end else if (lost_pixel && lost != 16'hffff) begin
      lost_next = lost + 16'd1;
    end else begin
      lost_next = lost;
    end
  end

  // BANK OPENING
  // A bank opens only to a dwell that holds a queue entry, so its spectrum always gets a header.
  assign reserved_next = dwell_after & (keep_reserved | reserve);
  assign current_next  = reserve ? tail[1:0] : current_entry;
  assign want_next     = (end_dwell & opened) ? ~want : want;
  assign keep_opened   = opened & ~end_dwell;
  assign open_now      = reserved_next & ~keep_opened & (bank_state[want_next] == BANK_FREE)
                         & clear_done & ~bist_busy;
  assign opened_next   = keep_opened | open_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_prev  <= 1'b1;
      running       <= 1'b0;
      in_dwell      <= 1'b0;
      reserved      <= 1'b0;
      opened        <= 1'b0;
      current_entry <= '0;
      want          <= 1'b0;
      closing          <= 1'b0;
      closing_second   <= 1'b0;
      closing_counters <= 1'b0;
    end else begin
      advance_prev  <= pixel_advance_sync;
      running       <= start_run | (running & run);
      in_dwell      <= dwell_after;
      reserved      <= reserved_next;
      opened        <= opened_next;
      current_entry <= current_next;
      want          <= want_next;
      closing          <= closing_second | (closing & ~close_now) | close_push;
      closing_second   <= (closing_second & ~close_now)
                          | (close_push & (closing_second | (closing & ~close_now)));
      closing_counters <= (closing_counters | close_needed) & ~close_room;
    end
  end

  // CLOSING HEADERS
  // A run that stops with pixels lost since its last header needs a closing header. Up to two
  // wait in close_* and second_*, oldest first, so that the next run can start while they wait
  // for free entries. A run that stops while both are full leaves its header in pixel_number
  // and lost, and a write that sets run is refused until the oldest header is queued, because
  // starting a run would overwrite that header.
  assign close_needed = stop_run & (lost_next != '0);
  assign close_room   = ~closing_second | close_now;
  assign close_push   = (close_needed | closing_counters) & close_room;
  assign close_shift  = close_now & closing_second;
  assign close_first  = ~closing | (close_now & ~closing_second);
  assign close_load   = close_shift | (close_push & close_first);
  assign second_load  = close_push & ~close_first;
  assign push_pixel   = closing_counters ? pixel_number : pixel_after;
  assign push_lost    = closing_counters ? lost : lost_next;
  assign run_refused  = closing_counters;

  logic close_clk;
  logic second_clk;

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_load | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (close_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pixel <= '0;
      close_lost  <= '0;
    end else if (close_shift) begin
      close_pixel <= second_pixel;
      close_lost  <= second_lost;
    end else begin
      close_pixel <= push_pixel;
      close_lost  <= push_lost;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pixel <= '0;
      second_lost  <= '0;
    end else begin
      second_pixel <= push_pixel;
      second_lost  <= push_lost;
    end
  end

  // PIXEL NUMBER AND LOST COUNT
  // Both change only when a run starts, a dwell ends, an entry is allocated or a pixel is
  // lost. This gate and the ones below also open during reset, so that a simulation that
  // starts with rst_n already low still loads the reset values.
  logic pixel_load;
  logic pixel_clk;

  assign pixel_load = start_run | end_dwell | allocate | lost_pixel;

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_load | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_number <= '0;
      lost         <= '0;
    end else begin
      lost <= lost_next;
      if (start_run) begin
        pixel_number <= '0;
      end else begin
        pixel_number <= pixel_after;
      end
    end
  end

  // DWELL OUTPUTS
  logic dwell_blank_next;

  assign dwell_blank_next = beam_blank_sync | ~dwell_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_bank  <= 1'b0;
      dwell_blank <= 1'b1;
      dwell_dead  <= '1;
    end else begin
      dwell_bank  <= want_next;
      dwell_blank <= dwell_blank_next;
      dwell_dead  <= {CHANNELS{~opened_next}};
    end
  end

  // BANK STATES
  logic [1:0] drain_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_state[b] <= BANK_FREE;
        bank_timer[b] <= '0;
        bank_entry[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (bank_state[b])
          BANK_FREE: begin
            if (open_now && want_next == b[0]) begin
              bank_state[b] <= BANK_ACTIVE;
              bank_entry[b] <= current_next;
            end
          end
          BANK_ACTIVE: begin
            if (end_dwell && want == b[0]) begin
              bank_state[b] <= BANK_DRAINING;
              bank_timer[b] <= 5'(FULL_CYCLES - 1);
            end
          end
          BANK_DRAINING: begin
            bank_timer[b] <= bank_timer[b] - 5'd1;
            if (drain_end[b]) begin
              bank_state[b] <= BANK_FULL;
            end
          end
          BANK_FULL: begin
            if (readout_start && readout_bank == b[0]) begin
              bank_state[b] <= BANK_READING;
            end
          end
          default: begin
            if (bank_free[b]) begin
              bank_state[b] <= BANK_FREE;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_end[b] = (bank_state[b] == BANK_DRAINING) & (bank_timer[b] == '0);
    end
  end

  // BOUNDARY ALIGNMENT
  // The counters see the dwell outputs three cycles late, in step with dead.
  logic [ALIGN_CYCLES:0] boundary_pipe;
  logic [ALIGN_CYCLES:0] snapshot_pipe;
  logic [1:0]            snapshot_entry_pipe [ALIGN_CYCLES+1];
  logic [ALIGN_CYCLES:1] blank_pipe;
  logic [CHANNELS-1:0]   dead_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_pipe <= '0;
      snapshot_pipe <= '0;
      blank_pipe    <= '1;
      dead_q        <= '1;
      for (int i = 0; i <= ALIGN_CYCLES; i++) begin
        snapshot_entry_pipe[i] <= '0;
      end
    end else begin
      boundary_pipe <= {boundary_pipe[ALIGN_CYCLES-1:0], end_dwell | start_dwell};
      snapshot_pipe <= {snapshot_pipe[ALIGN_CYCLES-1:0], end_dwell & ~lost_pixel};
      blank_pipe    <= {blank_pipe[ALIGN_CYCLES-1:1], dwell_blank};
      dead_q        <= dead;
      snapshot_entry_pipe[0] <= reserved ? current_entry : tail[1:0];
      for (int i = 1; i <= ALIGN_CYCLES; i++) begin
        snapshot_entry_pipe[i] <= snapshot_entry_pipe[i-1];
      end
    end
  end

  // TIME COUNTERS
  // Counter 0 is the dwell time and counters 1 to 4 the live times. The low byte counts on
  // the free clock, and the upper bits load only at a boundary or a carry out of the low byte.
  localparam int LOW_BITS = 8;

  logic                  boundary;
  logic                  count_dwell;
  logic [CHANNELS:0]     count;
  logic [TIME_WIDTH-1:0] time_count [CHANNELS+1];

  assign boundary    = boundary_pipe[ALIGN_CYCLES];
  assign count_dwell = ~blank_pipe[ALIGN_CYCLES];
  assign count       = {{CHANNELS{count_dwell}} & ~dead_q, count_dwell};

  for (genvar k = 0; k <= CHANNELS; k++) begin : g_time
    logic [LOW_BITS-1:0]          low_q;
    logic [TIME_WIDTH-1:LOW_BITS] high_q;
    logic                         carry;
    logic                         high_clk;

    assign carry = count[k] & (&low_q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= '0;
      end else if (boundary) begin
        low_q <= LOW_BITS'(count[k]);
      end else begin
        low_q <= low_q + LOW_BITS'(count[k]);
      end
    end

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (boundary | carry | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= '0;
      end else if (boundary) begin
        high_q <= '0;
      end else begin
        high_q <= high_q + 1'b1;
      end
    end

    assign time_count[k] = {high_q, low_q};
  end

  // QUEUE ENTRY STORAGE
  // Times load once per dwell and the pixel number once per allocation, so each
  // group runs on its own gated clock.
  logic [ENTRIES-1:0] snapshot_enable;
  logic [ENTRIES-1:0] allocate_enable;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic times_clk;
    logic label_clk;

    assign snapshot_enable[e] = snapshot_pipe[ALIGN_CYCLES] & (snapshot_entry_pipe[ALIGN_CYCLES] == e);
    assign allocate_enable[e] = allocate & (tail[1:0] == e);

    clock_gate u_times_gate (
      .clk         (clk),
      .enable      (snapshot_enable[e]),
      .test_enable (scan_enable),
      .gated_clk   (times_clk)
    );

    clock_gate u_label_gate (
      .clk         (clk),
      .enable      (allocate_enable[e]),
      .test_enable (scan_enable),
      .gated_clk   (label_clk)
    );

    logic [TIME_WIDTH-1:0] dwell_q;
    logic [TIME_WIDTH-1:0] live_q [CHANNELS];
    logic [31:0]           pixel_q;
    logic [15:0]           lost_q;

    always_ff @(posedge times_clk or negedge rst_n) begin
      if (!rst_n) begin
        dwell_q <= '0;
        for (int c = 0; c < CHANNELS; c++) begin
          live_q[c] <= '0;
        end
      end else begin
        dwell_q <= time_count[0];
        for (int c = 0; c < CHANNELS; c++) begin
          live_q[c] <= time_count[c+1];
        end
      end
    end

    always_ff @(posedge label_clk or negedge rst_n) begin
      if (!rst_n) begin
        pixel_q <= '0;
        lost_q  <= '0;
      end else begin
        pixel_q <= allocate_pixel;
        lost_q  <= close_now ? close_lost : lost;
      end
    end

    assign entry_dwell[e] = dwell_q;
    assign entry_live[e]  = live_q;
    assign entry_pixel[e] = pixel_q;
    assign entry_lost[e]  = lost_q;
  end

  // QUEUE FLAGS
  // An owned entry is sealed when its bank has drained, any other when its times are in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_sealed  <= '0;
      entry_owned   <= '0;
      entry_bank    <= '0;
      entry_closing <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_saturated[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate_enable[e]) begin
          entry_sealed[e]    <= close_now;
          entry_owned[e]     <= 1'b0;
          entry_closing[e]   <= close_now;
          entry_saturated[e] <= '0;
        end
        if (open_now && current_next == 2'(e)) begin
          entry_owned[e] <= 1'b1;
          entry_bank[e]  <= want_next;
        end
        if (snapshot_enable[e] && !entry_owned[e]) begin
          entry_sealed[e] <= 1'b1;
        end
        for (int b = 0; b < 2; b++) begin
          if (drain_end[b] && bank_entry[b] == 2'(e)) begin
            entry_sealed[e] <= 1'b1;
            for (int d = 0; d < CHANNELS; d++) begin
              entry_saturated[e][d] <= bank_saturated[2*d + b];
            end
          end
        end
      end
    end
  end

  // QUEUE POINTERS
  // The readout pointer passes header-only entries at once, and the transmitter
  // takes an entry only after the readout pointer has passed it.
  logic [1:0] scan_entry;
  logic       scan_sealed;
  logic       scan_skip;

  assign scan_entry      = scan_pointer[1:0];
  assign scan_sealed     = (scan_pointer != tail) & entry_sealed[scan_entry];
  assign scan_skip       = scan_sealed & ~entry_owned[scan_entry];
  assign readout_request = scan_sealed & entry_owned[scan_entry];
  assign readout_bank    = entry_bank[scan_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail         <= '0;
      head         <= '0;
      scan_pointer <= '0;
    end else begin
      if (allocate) begin
        tail <= tail + 3'd1;
      end
      if (header_pop) begin
        head <= head + 3'd1;
      end
      if (scan_skip || readout_start) begin
        scan_pointer <= scan_pointer + 3'd1;
      end
    end
  end

  assign header_ready = (head != scan_pointer);
  assign header_only  = ~entry_owned[head[1:0]];

  // HEADER WORDS
  // Words 1 to 18 of the head entry are copied into flops, so the link's select reads them
  // through one mux. The copy trails the queue by a cycle. That is safe because an
  // entry is final before the readout pointer passes it, and word 0 comes from the flags
  // directly, since a header can start in the cycle after the head moves.
  logic [1:0]          head_entry;
  logic [18:1][15:0]   head_words_next;
  logic [18:1][15:0]   head_words;
  logic [15:0]         flag_word;
  logic [15:0]         word;

  assign head_entry = head[1:0];
  assign flag_word  = {4'h1, 4'h0, entry_saturated[head_entry], 3'b000, ~entry_owned[head_entry]};

  always_comb begin
    head_words_next[1] = entry_pixel[head_entry][31:16];
    head_words_next[2] = entry_pixel[head_entry][15:0];
    head_words_next[3] = entry_lost[head_entry];
    for (int p = 0; p < 3; p++) begin
      head_words_next[4 + p] = entry_dwell[head_entry][47 - 16*p -: 16];
      for (int c = 0; c < CHANNELS; c++) begin
        head_words_next[7 + 3*c + p] = entry_live[head_entry][c][47 - 16*p -: 16];
      end
    end
    // A closing header carries no dwell, so its times read as zero
    if (entry_closing[head_entry]) begin
      head_words_next[18:4] = '0;
    end
  end

  // The copy can differ from the queue only in the cycle after the head moves or an entry is
  // written, so a registered flag of those events opens its clock.
  logic head_refresh;
  logic head_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_refresh <= 1'b0;
    end else begin
      head_refresh <= header_pop | allocate | snapshot_pipe[ALIGN_CYCLES];
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_refresh | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_words <= '0;
    end else begin
      head_words <= head_words_next;
    end
  end

  always_comb begin
    if (header_select == 5'd0) begin
      word = flag_word;
    end else if (header_select <= 5'd18) begin
      word = head_words[header_select];
    end else begin
      word = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= '0;
    end else begin
      header_word <= word;
    end
  end

  // STATUS
  assign readout_idle = clear_done & ~closing & (tail == head) & readout_empty & transmitter_empty;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!header_pop || header_ready);
      assert (!readout_start || readout_request);
      assert (!readout_start || bank_state[readout_bank] == BANK_FULL);
      assert (!bank_free[0] || bank_state[0] == BANK_READING);
      assert (!bank_free[1] || bank_state[1] == BANK_READING);
      assert (!closing_second || closing);
      assert (!closing_counters || (closing_second && !running && !in_dwell));
    end
  end

endmodule
