// Command packet decoder, chip registers, channel register bus and read responses.
module config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,       // test enable of the clock gates

  // Command bytes from the receiver
  input  logic        byte_valid,
  input  logic        byte_start,
  input  logic        byte_end,
  input  logic        byte_bad,
  input  logic [7:0]  byte_data,

  // Chip settings
  output logic        run,
  input  logic        run_refused,       // three closing headers wait
  output logic [7:0]  slow_a_rise,
  output logic [7:0]  slow_a_flat,
  output logic [7:0]  slow_b_rise,
  output logic [7:0]  slow_b_flat,
  output logic [63:0] gain,              // {ch3, ch2, ch1, ch0}
  output logic [63:0] offset,
  output logic [31:0] ballistic,

  // Channel register bus
  output logic [3:0]  reg_write,
  output logic [3:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [63:0] reg_rdata,

  // Domain resets: bit 0 ADC A, bit 1 ADC B, bit 2 command
  output logic [2:0]  domain_reset,
  output logic [2:0]  fifo_reset,        // core-side FIFO half, held longer

  // Read response to the link
  output logic        resp_valid,
  output logic [7:0]  resp_addr,
  output logic [15:0] resp_data,
  input  logic        resp_taken,

  // Status and counted events
  input  logic        bist_busy,
  input  logic        bist_pass,
  input  logic        bist_fail,
  input  logic        bist_waiting,
  input  logic        bist_active,
  input  logic [9:0]  bist_error,        // sticky collar flags
  input  logic        clearing,
  input  logic        readout_idle,
  input  logic        sample_a_valid,
  input  logic        sample_b_valid,
  input  logic        drop_a,
  input  logic        drop_b
);

  localparam logic [15:0] CHIP_ID = 16'hcd02;

  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ  = 8'h02;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_RESET        = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_SLOW_A_RISE  = 8'h04;
  localparam logic [7:0] ADDR_SLOW_A_FLAT  = 8'h05;
  localparam logic [7:0] ADDR_SLOW_B_RISE  = 8'h06;
  localparam logic [7:0] ADDR_SLOW_B_FLAT  = 8'h07;
  localparam logic [7:0] ADDR_CMD_ERRORS   = 8'h08;
  localparam logic [7:0] ADDR_READ_DROPS   = 8'h09;
  localparam logic [7:0] ADDR_ADC_A_DROPS  = 8'h0a;
  localparam logic [7:0] ADDR_ADC_B_DROPS  = 8'h0b;
  localparam logic [7:0] ADDR_BIST_FLAGS   = 8'h0c;

  // Domain held 16 cycles, its core-side FIFO half 8 more
  localparam logic [4:0] RESET_CYCLES = 5'd24;
  localparam logic [4:0] FIFO_EXTRA   = 5'd8;

  // PACKET ASSEMBLY
  logic       in_packet;
  logic [2:0] count;                    // bytes so far, saturating at 6
  logic [7:0] command;
  logic [7:0] address;
  logic [7:0] data_high;
  logic [7:0] data_low;
  logic [7:0] parity;

  logic [2:0] total;
  logic [7:0] parity_all;
  logic [7:0] command_all;
  logic       packet_end;
  logic       write_ok;
  logic       read_ok;

  assign total       = byte_start ? 3'd1 : ((count == 3'd6) ? 3'd6 : count + 3'd1);
  assign parity_all  = byte_start ? byte_data : (parity ^ byte_data);
  assign command_all = byte_start ? byte_data : command;
  assign packet_end  = byte_valid & byte_end & (byte_start | in_packet);

  // The check byte inverts the XOR of the others, so a good packet XORs to all ones
  assign write_ok = ~byte_bad && (command_all == CMD_WRITE) && (total == 3'd5) && (parity_all == 8'hff);
  assign read_ok  = ~byte_bad && (command_all == CMD_READ) && (total == 3'd3) && (parity_all == 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (byte_valid) begin
      if (byte_start) begin
        in_packet <= 1'b1;
      end
      if (byte_end) begin
        in_packet <= 1'b0;
      end
    end
  end

  // Each packet field has its own gated clock, opened by the byte that it takes
  logic       count_load;
  logic [3:0] field_load;               // command, address, data high, data low
  logic       count_clk;
  logic [7:0] field [4];

  assign count_load    = byte_valid & (byte_start | in_packet);
  assign field_load[0] = byte_valid & byte_start;
  assign field_load[1] = byte_valid & ~byte_start & in_packet & (count == 3'd1);
  assign field_load[2] = byte_valid & ~byte_start & in_packet & (count == 3'd2);
  assign field_load[3] = byte_valid & ~byte_start & in_packet & (count == 3'd3);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= '0;
      parity <= '0;
    end else begin
      count  <= total;
      parity <= parity_all;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_field
    logic       field_clk;
    logic [7:0] field_q;

    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_load[f] | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        field_q <= '0;
      end else begin
        field_q <= byte_data;
      end
    end

    assign field[f] = field_q;
  end

  assign command   = field[0];
  assign address   = field[1];
  assign data_high = field[2];
  assign data_low  = field[3];

  // EXECUTE STAGE
  logic        exec_write;
  logic        exec_read;
  logic        exec_error;
  logic [7:0]  exec_addr;
  logic [15:0] exec_data;
  logic [7:0]  end_address;
  logic [15:0] end_data;
  logic        end_channel;

  assign end_address = byte_start ? 8'h00 : address;
  assign end_data    = {data_high, data_low};
  assign end_channel = (end_address[7:6] == 2'b01);

  // The channel bus registers drive partition ports and stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_write <= 1'b0;
      exec_read  <= 1'b0;
      exec_error <= 1'b0;
      reg_write  <= '0;
      reg_addr   <= '0;
      reg_wdata  <= '0;
    end else begin
      exec_write <= packet_end & write_ok;
      exec_read  <= packet_end & read_ok;
      exec_error <= packet_end & ~write_ok & ~read_ok;
      for (int c = 0; c < 4; c++) begin
        reg_write[c] <= packet_end && write_ok && end_channel && (end_address[5:4] == 2'(c));
      end
      if (packet_end && (write_ok || read_ok)) begin
        reg_addr  <= end_address[3:0];
        reg_wdata <= end_data;
      end
    end
  end

  // Address and data load at every packet end, since they are used only in the cycle of
  // exec_write or exec_read. The packet checks would make too deep an enable.
  logic exec_clk;

  clock_gate u_exec_gate (
    .clk         (clk),
    .enable      (packet_end | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (exec_clk)
  );

  always_ff @(posedge exec_clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_addr <= '0;
      exec_data <= '0;
    end else begin
      exec_addr <= end_address;
      exec_data <= end_data;
    end
  end

  logic chip_write;

  assign chip_write = exec_write && (exec_addr[7:6] == 2'b00);

  // SETTINGS
  logic [16:0] new_a_span_rise;
  logic [16:0] new_a_span_flat;
  logic [16:0] new_b_span_rise;
  logic [16:0] new_b_span_flat;

  assign new_a_span_rise = {exec_data, 1'b0} + {9'd0, slow_a_flat};
  assign new_a_span_flat = {8'd0, slow_a_rise, 1'b0} + {1'b0, exec_data};
  assign new_b_span_rise = {exec_data, 1'b0} + {9'd0, slow_b_flat};
  assign new_b_span_flat = {8'd0, slow_b_rise, 1'b0} + {1'b0, exec_data};

  // A write that sets run is refused while the run counters hold a waiting closing header. The
  // clear also covers a write in the cycle that header began to wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (run_refused) begin
      run <= 1'b0;
    end else if (chip_write && exec_addr == ADDR_CONTROL) begin
      run <= exec_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slow_a_rise <= 8'd16;
      slow_a_flat <= 8'd8;
      slow_b_rise <= 8'd16;
      slow_b_flat <= 8'd8;
    end else if (chip_write) begin
      unique case (exec_addr)
        ADDR_SLOW_A_RISE: begin
          if (exec_data >= 16'd2 && new_a_span_rise <= 17'd255) begin
            slow_a_rise <= exec_data[7:0];
          end
        end
        ADDR_SLOW_A_FLAT: begin
          if (new_a_span_flat <= 17'd255) begin
            slow_a_flat <= exec_data[7:0];
          end
        end
        ADDR_SLOW_B_RISE: begin
          if (exec_data >= 16'd2 && new_b_span_rise <= 17'd255) begin
            slow_b_rise <= exec_data[7:0];
          end
        end
        ADDR_SLOW_B_FLAT: begin
          if (new_b_span_flat <= 17'd255) begin
            slow_b_flat <= exec_data[7:0];
          end
        end
        default: ;
      endcase
    end
  end

  // CHANNEL COEFFICIENTS
  for (genvar c = 0; c < 4; c++) begin : g_coefficients
    logic select;
    logic gain_clk;
    logic offset_clk;
    logic ballistic_clk;
    logic [15:0] gain_q;
    logic [15:0] offset_q;
    logic [7:0]  ballistic_q;

    assign select = chip_write && (exec_addr[7:4] == 4'h1) && (exec_addr[3:2] == 2'(c));

    // The gates also open during reset. A simulator that starts with rst_n already
    // low sees no reset edge, and the gated flops would miss their reset values.

    clock_gate u_gain_gate (
      .clk         (clk),
      .enable      ((select && (exec_addr[1:0] == 2'd0)) || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (gain_clk)
    );

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      ((select && (exec_addr[1:0] == 2'd1)) || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (offset_clk)
    );

    clock_gate u_ballistic_gate (
      .clk         (clk),
      .enable      ((select && (exec_addr[1:0] == 2'd2)) || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (ballistic_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_q <= 16'h0800;
      end else begin
        gain_q <= exec_data;
      end
    end

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= 16'h0000;
      end else begin
        offset_q <= exec_data;
      end
    end

    always_ff @(posedge ballistic_clk or negedge rst_n) begin
      if (!rst_n) begin
        ballistic_q <= 8'h00;
      end else begin
        ballistic_q <= exec_data[7:0];
      end
    end

    assign gain[16*c +: 16]    = gain_q;
    assign offset[16*c +: 16]  = offset_q;
    assign ballistic[8*c +: 8] = ballistic_q;
  end

  // DOMAIN RESETS
  // The request flops drive the reset gating directly, so they carry no logic behind them.
  for (genvar d = 0; d < 3; d++) begin : g_domain_reset
    logic [4:0] remaining;
    logic [4:0] remaining_next;

    always_comb begin
      remaining_next = remaining;
      if (chip_write && (exec_addr == ADDR_RESET) && exec_data[d]) begin
        remaining_next = RESET_CYCLES;
      end else if (remaining != '0) begin
        remaining_next = remaining - 5'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remaining       <= '0;
        domain_reset[d] <= 1'b0;
        fifo_reset[d]   <= 1'b0;
      end else begin
        remaining       <= remaining_next;
        domain_reset[d] <= (remaining_next > FIFO_EXTRA);
        fifo_reset[d]   <= (remaining_next != '0);
      end
    end
  end

  // EVENT COUNTERS
  logic [15:0] cmd_errors;
  logic [15:0] read_drops;
  logic [15:0] adc_a_drops;
  logic [15:0] adc_b_drops;
  logic        read_busy;
  logic        read_drop;

  assign read_drop = exec_read & read_busy;

  // Each counter runs on its own gated clock, which opens for a counted event below saturation.
  // They are written out one by one, so that coverage shows each counter that a run never steps.
  logic cmd_errors_clk;
  logic read_drops_clk;
  logic adc_a_drops_clk;
  logic adc_b_drops_clk;

  clock_gate u_cmd_errors_gate (
    .clk         (clk),
    .enable      ((exec_error & ~&cmd_errors) | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (cmd_errors_clk)
  );

  clock_gate u_read_drops_gate (
    .clk         (clk),
    .enable      ((read_drop & ~&read_drops) | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (read_drops_clk)
  );

  clock_gate u_adc_a_drops_gate (
    .clk         (clk),
    .enable      ((drop_a & ~&adc_a_drops) | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (adc_a_drops_clk)
  );

  clock_gate u_adc_b_drops_gate (
    .clk         (clk),
    .enable      ((drop_b & ~&adc_b_drops) | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (adc_b_drops_clk)
  );

  always_ff @(posedge cmd_errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_errors <= '0;
    end else begin
      cmd_errors <= cmd_errors + 16'd1;
    end
  end

  always_ff @(posedge read_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_drops <= '0;
    end else begin
      read_drops <= read_drops + 16'd1;
    end
  end

  always_ff @(posedge adc_a_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_a_drops <= '0;
    end else begin
      adc_a_drops <= adc_a_drops + 16'd1;
    end
  end

  always_ff @(posedge adc_b_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_b_drops <= '0;
    end else begin
      adc_b_drops <= adc_b_drops + 16'd1;
    end
  end

  // SAMPLE COUNTERS
  // Both channels of a port receive the same samples, so one counter serves the pair.
  // Each channel keeps its own copy of the upper half for SAMPLES_HIGH.
  logic [31:0] samples_a;
  logic [31:0] samples_b;
  logic [63:0] samples_high;

  // The low byte counts on the free clock. The upper bits load only when the port's FIFO
  // half is reset or the low byte carries.
  logic [1:0]  port_sample;
  logic [31:0] port_samples [2];

  assign port_sample = {sample_b_valid, sample_a_valid};

  for (genvar p = 0; p < 2; p++) begin : g_samples
    logic [7:0]  low_q;
    logic [31:8] high_q;
    logic        carry;
    logic        high_clk;

    assign carry = port_sample[p] & (&low_q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= '0;
      end else if (fifo_reset[p]) begin
        low_q <= '0;
      end else if (port_sample[p]) begin
        low_q <= low_q + 8'd1;
      end
    end

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (fifo_reset[p] | carry | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= '0;
      end else if (fifo_reset[p]) begin
        high_q <= '0;
      end else begin
        high_q <= high_q + 24'd1;
      end
    end

    assign port_samples[p] = {high_q, low_q};
  end

  assign samples_a = port_samples[0];
  assign samples_b = port_samples[1];

  for (genvar c = 0; c < 4; c++) begin : g_samples_high
    logic copy;
    logic clear;
    logic        high_clk;
    logic [15:0] high_q;

    assign copy  = exec_read && !read_busy && (exec_addr == 8'h20 + 8'(2 * c));
    assign clear = (c < 2) ? fifo_reset[0] : fifo_reset[1];

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (copy | clear),
      .test_enable (scan_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= '0;
      end else if (clear) begin
        high_q <= '0;
      end else begin
        high_q <= (c < 2) ? samples_a[31:16] : samples_b[31:16];
      end
    end

    assign samples_high[16*c +: 16] = high_q;
  end

  // CHIP REGISTER READ
  logic [15:0] chip_value;
  logic [15:0] status;
  logic [1:0]  channel;
  logic [9:0]  bist_flags;

  assign channel = exec_addr[2:1];
  assign status  = {9'd0, readout_idle, bist_waiting, run, clearing, bist_fail, bist_pass, bist_busy};

  // The collars keep their flags until the next run clears them, which is two cycles after
  // acceptance, so the flags are shown only during the March and after a failing run.
  assign bist_flags = bist_error & {10{bist_active | bist_fail}};

  always_comb begin
    chip_value = 16'h0000;
    if (exec_addr[7:4] == 4'h0) begin
      unique case (exec_addr)
        ADDR_ID:          chip_value = CHIP_ID;
        ADDR_CONTROL:     chip_value = {15'd0, run};
        ADDR_STATUS:      chip_value = status;
        ADDR_SLOW_A_RISE: chip_value = {8'd0, slow_a_rise};
        ADDR_SLOW_A_FLAT: chip_value = {8'd0, slow_a_flat};
        ADDR_SLOW_B_RISE: chip_value = {8'd0, slow_b_rise};
        ADDR_SLOW_B_FLAT: chip_value = {8'd0, slow_b_flat};
        ADDR_CMD_ERRORS:  chip_value = cmd_errors;
        ADDR_READ_DROPS:  chip_value = read_drops;
        ADDR_ADC_A_DROPS: chip_value = adc_a_drops;
        ADDR_ADC_B_DROPS: chip_value = adc_b_drops;
        ADDR_BIST_FLAGS:  chip_value = {6'd0, bist_flags};
        default:          chip_value = 16'h0000;
      endcase
    end else if (exec_addr[7:4] == 4'h1) begin
      unique case (exec_addr[1:0])
        2'd0:    chip_value = gain[16*exec_addr[3:2] +: 16];
        2'd1:    chip_value = offset[16*exec_addr[3:2] +: 16];
        2'd2:    chip_value = {8'd0, ballistic[8*exec_addr[3:2] +: 8]};
        default: chip_value = 16'h0000;
      endcase
    end else if (exec_addr[7:3] == 5'b00100) begin
      if (exec_addr[0]) begin
        chip_value = samples_high[16*channel +: 16];
      end else begin
        chip_value = channel[1] ? samples_b[15:0] : samples_a[15:0];
      end
    end
  end

  // READ PIPELINE
  // Channel registers answer two cycles after reg_addr, so chip values wait as long.
  logic        read_stage1;
  logic        read_stage2;
  logic [7:0]  read_addr1;
  logic [7:0]  read_addr2;
  logic [15:0] read_value1;
  logic [15:0] read_value2;
  logic [15:0] channel_value;

  assign read_busy     = resp_valid | read_stage1 | read_stage2;
  assign channel_value = reg_rdata[16*read_addr2[5:4] +: 16];

  logic read_start;
  logic read1_clk;
  logic read2_clk;
  logic resp_clk;

  assign read_start = exec_read & ~read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      resp_valid  <= 1'b0;
    end else begin
      read_stage1 <= read_start;
      read_stage2 <= read_stage1;
      if (read_stage2) begin
        resp_valid <= 1'b1;
      end else if (resp_taken) begin
        resp_valid <= 1'b0;
      end
    end
  end

  // Each stage takes its address and value on its own gated clock
  clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read_start | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (read1_clk)
  );

  clock_gate u_read2_gate (
    .clk         (clk),
    .enable      (read_stage1 | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (read2_clk)
  );

  clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (read_stage2 | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge read1_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr1  <= '0;
      read_value1 <= '0;
    end else begin
      read_addr1  <= exec_addr;
      read_value1 <= chip_value;
    end
  end

  always_ff @(posedge read2_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr2  <= '0;
      read_value2 <= '0;
    end else begin
      read_addr2  <= read_addr1;
      read_value2 <= read_value1;
    end
  end

  always_ff @(posedge resp_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_addr <= '0;
      resp_data <= '0;
    end else begin
      resp_addr <= read_addr2;
      resp_data <= (read_addr2[7:6] == 2'b01) ? channel_value : read_value2;
    end
  end

endmodule
