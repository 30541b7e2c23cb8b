// Lockstep scan of the four retired banks into zero-suppressed records through the FIFO SRAM.
module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,          // test enable of the clock gates
  input  logic         readout_request,
  input  logic         readout_bank,
  output logic         readout_start,
  output logic [1:0]   bank_free,
  output logic         scan_valid,
  output logic         scan_bank,
  output logic [9:0]   scan_addr,
  input  logic [3:0]   scan_data_valid,
  input  logic [127:0] scan_data,            // detector d in bits 32d+31 to 32d
  output logic         record_valid,
  output logic [47:0]  record_data,
  input  logic         record_taken,
  output logic         empty,
  input  logic         bist_busy,
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [9:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic         bist_error
);

  import dpp_pkg::CHANNELS;

  // scan_valid to scan_data_valid in histogram_bank. Every read in flight holds a
  // staging slot, so the slot count keeps one read every two cycles over zero words.
  localparam int SCAN_LATENCY = 4;
  localparam int SLOTS        = (SCAN_LATENCY + 2) / 2;
  localparam int SLOT_BITS    = $clog2(SLOTS + 1);

  // SCAN ISSUE
  logic                 scanning;
  logic [10:0]          issue_addr;
  logic [SLOT_BITS-1:0] in_flight;
  logic [SLOT_BITS-1:0] slots_used;
  logic                 issue;
  logic                 arrive;
  logic                 accept;
  logic                 issue_clk;
  logic                 address_clk;

  // The request is taken here and its start reaches dwell_control one cycle later,
  // while the request still points at the same entry.
  assign accept        = ~scanning & readout_request;
  assign issue         = scanning & ~issue_addr[10] & ~scan_valid
                         & ((in_flight + slots_used) < SLOT_BITS'(SLOTS));
  assign arrive        = scan_data_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_start <= 1'b0;
      scan_valid    <= 1'b0;
      scan_bank     <= 1'b0;
      in_flight     <= '0;
    end else begin
      readout_start <= accept;
      scan_valid    <= issue;
      in_flight     <= in_flight + SLOT_BITS'(issue) - SLOT_BITS'(arrive);
      if (accept) begin
        scan_bank <= readout_bank;
      end
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (accept || issue),
    .test_enable (scan_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_addr <= '0;
    end else begin
      issue_addr <= accept ? 11'd0 : issue_addr + 11'd1;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_addr <= '0;
    end else begin
      scan_addr <= issue_addr[9:0];
    end
  end

  // STAGING SLOTS
  // A returned address with any nonzero word takes a slot; an all-zero one is dropped here.
  logic [CHANNELS-1:0]  arrive_mask;
  logic                 load;
  logic [9:0]           return_addr;
  logic [SLOT_BITS-1:0] slot_write;
  logic [SLOT_BITS-1:0] slot_read;
  logic [9:0]           slot_addr [SLOTS];
  logic [CHANNELS-1:0]  slot_mask [SLOTS];
  logic [127:0]         slot_data [SLOTS];
  logic                 return_clk;

  always_comb begin
    for (int d = 0; d < CHANNELS; d++) begin
      arrive_mask[d] = |scan_data[32*d +: 32];
    end
  end

  assign load = arrive & (|arrive_mask);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load && slot_write == s),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    logic [127:0] data_q;
    logic [9:0]   addr_q;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        addr_q <= '0;
      end else begin
        data_q <= scan_data;
        addr_q <= return_addr;
      end
    end

    assign slot_data[s] = data_q;
    assign slot_addr[s] = addr_q;
  end

  // RECORD MERGE
  // The oldest slot gives its lowest nonzero detector first, which keeps the
  // records in ascending (address, detector) order.
  logic [CHANNELS-1:0] head_mask;
  logic [1:0]          head_detector;
  logic [CHANNELS-1:0] head_rest;
  logic                have_record;
  logic                scan_done;
  logic                want_write;
  logic [47:0]         write_data;
  logic                fifo_read;
  logic                fifo_write;
  logic                pop;

  assign head_mask = slot_mask[slot_read];

  always_comb begin
    head_detector = 2'd3;
    for (int d = CHANNELS - 1; d >= 0; d--) begin
      if (head_mask[d]) begin
        head_detector = 2'(d);
      end
    end
  end

  assign head_rest   = head_mask & ~(4'b0001 << head_detector);
  assign have_record = (slots_used != '0);
  assign scan_done   = scanning & issue_addr[10] & (in_flight == '0) & ~have_record;
  assign want_write  = have_record | scan_done;
  assign pop         = fifo_write & have_record & (head_rest == '0);

  // An entry carries its first link word in bits 47 to 32: type 2 with detector and
  // word address for a record, type 3 for the end of a pixel.
  always_comb begin
    if (have_record) begin
      write_data = {4'h2, head_detector, slot_addr[slot_read],
                    slot_data[slot_read][32*head_detector +: 32]};
    end else begin
      write_data = {4'h3, 44'd0};
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (accept || arrive),
    .test_enable (scan_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_addr <= '0;
    end else begin
      return_addr <= accept ? 10'd0 : return_addr + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning    <= 1'b0;
      slot_write  <= '0;
      slot_read   <= '0;
      slots_used  <= '0;
      bank_free   <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_mask[s] <= '0;
      end
    end else begin
      bank_free <= '0;
      if (accept) begin
        scanning <= 1'b1;
      end
      if (fifo_write && scan_done) begin
        scanning             <= 1'b0;
        bank_free[scan_bank] <= 1'b1;
      end

      slots_used <= slots_used + SLOT_BITS'(load) - SLOT_BITS'(pop);
      if (fifo_write && have_record) begin
        slot_mask[slot_read] <= head_rest;
      end
      if (load) begin
        slot_mask[slot_write] <= arrive_mask;
        slot_write <= (slot_write == SLOT_BITS'(SLOTS - 1)) ? '0 : slot_write + 1'b1;
      end
      if (pop) begin
        slot_read <= (slot_read == SLOT_BITS'(SLOTS - 1)) ? '0 : slot_read + 1'b1;
      end
    end
  end

  // FIFO CONTROL
  // Reads go first, as long as the output queue has room for the read in flight.
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        fifo_empty;
  logic        fifo_full;
  logic        read_pending;
  logic [1:0]  out_count;
  logic        out_write;
  logic        out_read;
  logic [47:0] fifo_rdata;

  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_full  = (write_pointer[7:0] == read_pointer[7:0]) & (write_pointer[8] != read_pointer[8]);
  assign fifo_read  = ~fifo_empty & ~out_count[1] & ~(out_count[0] & read_pending) & ~bist_busy;
  assign fifo_write = want_write & ~fifo_read & ~fifo_full & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= fifo_read;
      if (fifo_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // FIFO MACRO
  logic        collar_bist_en;
  logic        collar_enable;
  logic        collar_write;
  logic [7:0]  collar_addr;
  logic [47:0] collar_wdata;

  sram_256x48 u_fifo (
    .clk         (clk),
    .enable      (fifo_read | fifo_write),
    .write       (fifo_write),
    .addr        (fifo_write ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata       (write_data),
    .rdata       (fifo_rdata),
    .bist_en     (collar_bist_en),
    .bist_enable (collar_enable),
    .bist_write  (collar_write),
    .bist_addr   (collar_addr),
    .bist_wdata  (collar_wdata)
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
    .DATA_WIDTH (48),
    .DEPTH      (256)
  ) u_fifo_collar (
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
    .sram_bist_en     (collar_bist_en),
    .sram_bist_enable (collar_enable),
    .sram_bist_write  (collar_write),
    .sram_bist_addr   (collar_addr),
    .sram_bist_wdata  (collar_wdata),
    .sram_rdata       (fifo_rdata),
    .error            (bist_error)
  );

  // OUTPUT QUEUE
  // Two entries take DOUT on gated clocks, with no logic in front of them.
  logic [47:0] out_entry [2];

  for (genvar i = 0; i < 2; i++) begin : g_out
    logic entry_clk;

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (read_pending && out_write == i),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [47:0] entry_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= fifo_rdata;
      end
    end

    assign out_entry[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_read  <= 1'b0;
      out_count <= '0;
    end else begin
      out_write <= out_write ^ read_pending;
      out_read  <= out_read ^ record_taken;
      out_count <= out_count + 2'(read_pending) - 2'(record_taken);
    end
  end

  assign record_valid = (out_count != '0);
  assign record_data  = out_entry[out_read];

  // STATUS
  assign empty = ~scanning & fifo_empty & (out_count == '0) & ~read_pending;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (scan_data_valid == {CHANNELS{arrive}});
      assert (!arrive || in_flight != '0);
      assert (!record_taken || record_valid);
    end
  end

endmodule
