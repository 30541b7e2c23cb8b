// Double-buffered spectrum of one detector: event read-modify-write, read-and-clear scan and full clear.
module histogram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,          // test enable of the clock gates
  input  logic        event_valid,
  input  logic [10:0] event_bin,
  input  logic        event_bank,
  input  logic        scan_valid,
  input  logic        scan_bank,
  input  logic [9:0]  scan_addr,
  output logic        scan_data_valid,
  output logic [31:0] scan_data,
  input  logic        clear_start,
  output logic        clear_busy,
  output logic [1:0]  saturated,
  output logic        busy,
  input  logic        bist_busy,
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [9:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_checker,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [1:0]  bist_error
);

  localparam int SCAN_LATENCY = 4;       // scan_valid to scan_data_valid, cycles

  // READ SLOT
  // Reads start only in cycles with read_slot set. A write follows its read by
  // three cycles, so it always falls in a cycle with read_slot clear.
  logic read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b1;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // SRAM READ DATA
  logic [31:0] bank0_rdata;
  logic [31:0] bank1_rdata;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  // CLEAR
  // The macros hold random data after power-up, so the clear also runs from reset.
  logic [9:0] clear_addr;
  logic       clear_step;
  logic       clear_clk;

  assign clear_step = clear_busy & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (clear_busy) begin
      if (!bist_busy) begin
        if (clear_addr == 10'd1023) begin
          clear_busy <= 1'b0;
        end
      end
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end
  end

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_step),
    .test_enable (scan_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 10'd1;
    end
  end

  // EVENT REQUEST
  logic       event_accept;
  logic       request_valid;
  logic [9:0] request_word;
  logic       request_half;
  logic       request_bank;
  logic       event_read;
  logic       request_clk;

  assign event_accept = event_valid & ~clear_busy;
  assign event_read   = request_valid & read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= event_accept | (request_valid & ~read_slot);
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (event_accept),
    .test_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_word <= '0;
      request_half <= 1'b0;
      request_bank <= 1'b0;
    end else begin
      request_word <= event_bin[10:1];
      request_half <= event_bin[0];
      request_bank <= event_bank;
    end
  end

  // EVENT FETCH AND UPDATE STAGES
  logic       fetch_valid;
  logic [9:0] fetch_word;
  logic       fetch_half;
  logic       fetch_bank;
  logic       fetch_forward;
  logic       update_valid;
  logic [9:0] update_word;
  logic       update_half;
  logic       update_bank;
  logic       update_forward;
  logic       forward;
  logic       fetch_clk;
  logic       update_clk;

  // The event in the update stage writes its word one cycle after this read,
  // so a read of the same word gets the old value and must take the write
  // data register instead.
  assign forward = update_valid & (update_bank == request_bank) & (update_word == request_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      fetch_valid  <= event_read;
      update_valid <= fetch_valid;
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (event_read),
    .test_enable (scan_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word    <= '0;
      fetch_half    <= 1'b0;
      fetch_bank    <= 1'b0;
      fetch_forward <= 1'b0;
    end else begin
      fetch_word    <= request_word;
      fetch_half    <= request_half;
      fetch_bank    <= request_bank;
      fetch_forward <= forward;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_word    <= '0;
      update_half    <= 1'b0;
      update_bank    <= 1'b0;
      update_forward <= 1'b0;
    end else begin
      update_word    <= fetch_word;
      update_half    <= fetch_half;
      update_bank    <= fetch_bank;
      update_forward <= fetch_forward;
    end
  end

  // SATURATING INCREMENT
  // Write data register, forwarding mux and increment form a one-cycle loop.
  logic [31:0] write_data;
  logic [31:0] source_word;
  logic [15:0] count;
  logic        count_full;
  logic [15:0] count_next;
  logic [31:0] update_word_data;

  assign source_word = update_forward ? write_data : (update_bank ? read_data1 : read_data0);
  assign count       = update_half ? source_word[31:16] : source_word[15:0];
  assign count_full  = &count;
  assign count_next  = count_full ? count : count + 16'd1;

  assign update_word_data = update_half ? {count_next, source_word[15:0]}
                                        : {source_word[31:16], count_next};

  // WRITE STAGE
  logic       write_valid;
  logic [9:0] write_word;
  logic       write_bank;
  logic       write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  // The gate is the write data register's load enable, which keeps the enable mux out of the
  // increment loop.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_bank <= 1'b0;
      write_data <= '0;
    end else begin
      write_word <= update_word;
      write_bank <= update_bank;
      write_data <= update_word_data;
    end
  end

  assign busy = request_valid | fetch_valid | update_valid | write_valid;

  // SATURATION FLAGS
  logic [1:0] saturate_event;
  logic [1:0] scan_last;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      saturate_event[b] = update_valid & count_full & (update_bank == b[0]);
      scan_last[b]      = scan_valid & (scan_bank == b[0]) & (&scan_addr);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= '0;
    end else if (clear_busy) begin
      saturated <= '0;
    end else begin
      saturated <= (saturated & ~scan_last) | saturate_event;
    end
  end

  // SCAN REQUEST
  logic       scan_accept;
  logic       scan_request_valid;
  logic       scan_request_bank;
  logic [9:0] scan_request_addr;
  logic       scan_read;
  logic       scan_request_clk;

  assign scan_accept = scan_valid & ~clear_busy;
  assign scan_read   = scan_request_valid & read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_request_valid <= 1'b0;
    end else begin
      scan_request_valid <= scan_accept | (scan_request_valid & ~read_slot);
    end
  end

  clock_gate u_scan_request_gate (
    .clk         (clk),
    .enable      (scan_accept),
    .test_enable (scan_enable),
    .gated_clk   (scan_request_clk)
  );

  always_ff @(posedge scan_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_request_bank <= 1'b0;
      scan_request_addr <= '0;
    end else begin
      scan_request_bank <= scan_bank;
      scan_request_addr <= scan_addr;
    end
  end

  // SCAN FETCH, CHECK AND CLEAR STAGES
  logic       scan_fetch_valid;
  logic       scan_fetch_bank;
  logic [9:0] scan_fetch_addr;
  logic       scan_check_valid;
  logic       scan_check_bank;
  logic [9:0] scan_check_addr;
  logic       scan_clear_valid;
  logic       scan_clear_bank;
  logic [9:0] scan_clear_addr;
  logic       scan_nonzero;
  logic       scan_fetch_clk;
  logic       scan_check_clk;
  logic       scan_clear_clk;

  assign scan_nonzero = |(scan_check_bank ? read_data1 : read_data0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_fetch_valid <= 1'b0;
      scan_check_valid <= 1'b0;
      scan_clear_valid <= 1'b0;
    end else begin
      scan_fetch_valid <= scan_read;
      scan_check_valid <= scan_fetch_valid;
      scan_clear_valid <= scan_check_valid & scan_nonzero;
    end
  end

  clock_gate u_scan_fetch_gate (
    .clk         (clk),
    .enable      (scan_read),
    .test_enable (scan_enable),
    .gated_clk   (scan_fetch_clk)
  );

  always_ff @(posedge scan_fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_fetch_bank <= 1'b0;
      scan_fetch_addr <= '0;
    end else begin
      scan_fetch_bank <= scan_request_bank;
      scan_fetch_addr <= scan_request_addr;
    end
  end

  clock_gate u_scan_check_gate (
    .clk         (clk),
    .enable      (scan_fetch_valid),
    .test_enable (scan_enable),
    .gated_clk   (scan_check_clk)
  );

  always_ff @(posedge scan_check_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_check_bank <= 1'b0;
      scan_check_addr <= '0;
    end else begin
      scan_check_bank <= scan_fetch_bank;
      scan_check_addr <= scan_fetch_addr;
    end
  end

  // The clearing write needs the address only for a nonzero word, but every checked word
  // loads it, to keep the wide OR of the read data out of the gate's enable.
  clock_gate u_scan_clear_gate (
    .clk         (clk),
    .enable      (scan_check_valid),
    .test_enable (scan_enable),
    .gated_clk   (scan_clear_clk)
  );

  always_ff @(posedge scan_clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_clear_bank <= 1'b0;
      scan_clear_addr <= '0;
    end else begin
      scan_clear_bank <= scan_check_bank;
      scan_clear_addr <= scan_check_addr;
    end
  end

  // READ DATA REGISTERS
  // Both registers take DOUT with no logic in front. DOUT holds until the next read of its
  // macro, so each register loads in the cycle after a functional read of its macro, and
  // through a BIST run, when its collar compares it.
  logic [1:0]  read_done;
  logic        read0_clk;
  logic        read1_clk;
  logic        bank0_bist_en;
  logic        bank1_bist_en;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_done[b] = (fetch_valid & (fetch_bank == b[0])) | (scan_fetch_valid & (scan_fetch_bank == b[0]));
    end
  end

  clock_gate u_read0_gate (
    .clk         (clk),
    .enable      (read_done[0] | bist_active | bank0_bist_en),
    .test_enable (scan_enable),
    .gated_clk   (read0_clk)
  );

  clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read_done[1] | bist_active | bank1_bist_en),
    .test_enable (scan_enable),
    .gated_clk   (read1_clk)
  );

  always_ff @(posedge read0_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data0 <= '0;
    end else begin
      read_data0 <= bank0_rdata;
    end
  end

  always_ff @(posedge read1_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data1 <= '0;
    end else begin
      read_data1 <= bank1_rdata;
    end
  end

  // SCAN OUTPUT
  // A read held for its slot still leaves the word in its data register in the
  // fourth cycle after the request, so the output delay does not depend on the slot.
  logic [SCAN_LATENCY-1:0] scan_delay_valid;
  logic [SCAN_LATENCY-1:0] scan_delay_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_delay_valid <= '0;
      scan_delay_bank  <= '0;
    end else begin
      scan_delay_valid <= {scan_delay_valid[SCAN_LATENCY-2:0], scan_accept};
      scan_delay_bank  <= {scan_delay_bank[SCAN_LATENCY-2:0], scan_bank};
    end
  end

  assign scan_data_valid = scan_delay_valid[SCAN_LATENCY-1];
  assign scan_data       = scan_delay_bank[SCAN_LATENCY-1] ? read_data1 : read_data0;

  // MACRO PORTS
  logic [1:0]  event_read_bank;
  logic [1:0]  event_write_bank;
  logic [1:0]  scan_read_bank;
  logic [1:0]  scan_write_bank;
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [9:0]  macro_addr [2];
  logic [31:0] macro_wdata [2];

  // The clear owns both macros, and BIST owns them while bist_busy is set.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      event_read_bank[b]  = event_read & (request_bank == b[0]);
      event_write_bank[b] = write_valid & (write_bank == b[0]);
      scan_read_bank[b]   = scan_read & (scan_request_bank == b[0]);
      scan_write_bank[b]  = scan_clear_valid & (scan_clear_bank == b[0]);

      macro_enable[b] = ~bist_busy & (clear_busy | event_read_bank[b] | event_write_bank[b]
                                      | scan_read_bank[b] | scan_write_bank[b]);
      macro_write[b]  = clear_busy | event_write_bank[b] | scan_write_bank[b];

      if (clear_busy) begin
        macro_addr[b] = clear_addr;
      end else if (event_read_bank[b]) begin
        macro_addr[b] = request_word;
      end else if (scan_read_bank[b]) begin
        macro_addr[b] = scan_request_addr;
      end else if (event_write_bank[b]) begin
        macro_addr[b] = write_word;
      end else begin
        macro_addr[b] = scan_clear_addr;
      end

      macro_wdata[b] = (event_write_bank[b] & ~clear_busy) ? write_data : 32'd0;
    end
  end

  // MACROS AND BIST COLLARS
  logic        bank0_bist_enable;
  logic        bank0_bist_write;
  logic [9:0]  bank0_bist_addr;
  logic [31:0] bank0_bist_wdata;
  logic        bank1_bist_enable;
  logic        bank1_bist_write;
  logic [9:0]  bank1_bist_addr;
  logic [31:0] bank1_bist_wdata;

  sram_1024x32 u_bank0 (
    .clk         (clk),
    .enable      (macro_enable[0]),
    .write       (macro_write[0]),
    .addr        (macro_addr[0]),
    .wdata       (macro_wdata[0]),
    .rdata       (bank0_rdata),
    .bist_en     (bank0_bist_en),
    .bist_enable (bank0_bist_enable),
    .bist_write  (bank0_bist_write),
    .bist_addr   (bank0_bist_addr),
    .bist_wdata  (bank0_bist_wdata)
  );

  sram_1024x32 u_bank1 (
    .clk         (clk),
    .enable      (macro_enable[1]),
    .write       (macro_write[1]),
    .addr        (macro_addr[1]),
    .wdata       (macro_wdata[1]),
    .rdata       (bank1_rdata),
    .bist_en     (bank1_bist_en),
    .bist_enable (bank1_bist_enable),
    .bist_write  (bank1_bist_write),
    .bist_addr   (bank1_bist_addr),
    .bist_wdata  (bank1_bist_wdata)
  );

  // COLLAR CLOCK
  // The collars' registers change only while bist_active or bist_clear is set and in the
  // cycle after, when their copies fall. Outside that window they would only reload their own
  // values, or read data that nothing compares, so their clock is stopped there. One gate serves
  // both collars, so that synthesis keeps a single copy of their equal broadcast registers.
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
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32),
    .DEPTH      (1024),
    .SHARED_READ_DATA (1'b1)
  ) u_collar0 (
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
    .sram_bist_en     (bank0_bist_en),
    .sram_bist_enable (bank0_bist_enable),
    .sram_bist_write  (bank0_bist_write),
    .sram_bist_addr   (bank0_bist_addr),
    .sram_bist_wdata  (bank0_bist_wdata),
    .sram_rdata       (read_data0),
    .error            (bist_error[0])
  );

  bist_collar #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32),
    .DEPTH      (1024),
    .SHARED_READ_DATA (1'b1)
  ) u_collar1 (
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
    .sram_bist_en     (bank1_bist_en),
    .sram_bist_enable (bank1_bist_enable),
    .sram_bist_write  (bank1_bist_write),
    .sram_bist_addr   (bank1_bist_addr),
    .sram_bist_wdata  (bank1_bist_wdata),
    .sram_rdata       (read_data1),
    .error            (bist_error[1])
  );

  // INTERFACE RULES
  // Requests of one kind come at least two cycles apart, a scan never meets
  // events in its macro, and a clear starts only with the pipelines empty.
  // The checks pass on unknown values, so that a four-state run before reset is quiet.
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((event_accept && request_valid && !read_slot) !== 1'b1);
      assert ((scan_accept && scan_request_valid && !read_slot) !== 1'b1);
      assert ((event_read && scan_read && (request_bank == scan_request_bank)) !== 1'b1);
      assert ((clear_start && !clear_busy && (busy || scan_request_valid || scan_fetch_valid
                                              || scan_check_valid || scan_clear_valid)) !== 1'b1);
    end
  end

endmodule
