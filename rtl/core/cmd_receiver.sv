// Command link nibble capture, packet framing and byte crossing into the core clock.
module cmd_receiver (
  input  logic       clk,
  input  logic       rst_n,             // core-side reset, released after the command domain
  input  logic       cmd_clk,
  input  logic       cmd_rst_n,         // command domain reset, asynchronous
  input  logic       test_mode,
  input  logic       scan_enable,
  input  logic       cmd_valid,
  input  logic [3:0] cmd_data,
  output logic       byte_valid,
  output logic       byte_start,        // first byte of a packet
  output logic       byte_end,          // last entry of a packet
  output logic       byte_bad,          // packet ended on an odd nibble count
  output logic [7:0] byte_data
);

  localparam int ENTRY_WIDTH = 11;

  // LINK CLOCK AND RESET
  logic link_clk;
  logic link_rst_n;

  clock_mux u_clock_mux (
    .clk_func    (cmd_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (link_clk)
  );

  reset_sync u_reset_sync (
    .clk        (link_clk),
    .rst_n      (cmd_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (link_rst_n)
  );

  // PAD CAPTURE
  // Valid bits reset to 1, so a packet already running at release is skipped whole.
  logic       rise_valid;
  logic [3:0] rise_data;
  logic       fall_valid;
  logic [3:0] fall_data;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rise_valid <= 1'b1;
      rise_data  <= '0;
    end else begin
      rise_valid <= cmd_valid;
      rise_data  <= cmd_data;
    end
  end

  always_ff @(negedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fall_valid <= 1'b1;
      fall_data  <= '0;
    end else begin
      fall_valid <= cmd_valid;
      fall_data  <= cmd_data;
    end
  end

  // FRAMING
  // The two nibbles of a clock period are taken in order, rising edge first. A byte
  // leaves one nibble after it completes, once it is known whether the packet ends there.
  typedef struct packed {
    logic       prev_valid;
    logic       discard;
    logic       first;
    logic       have_high;
    logic [3:0] high;
    logic       byte_ready;
    logic       byte_first;
    logic [7:0] byte_value;
  } frame_t;

  typedef struct packed {
    logic                   valid;
    logic [ENTRY_WIDTH-1:0] entry;
  } emit_t;

  function automatic void take_nibble(input  frame_t     state_in,
                                      input  logic       valid,
                                      input  logic [3:0] data,
                                      output frame_t     state_out,
                                      output emit_t      emit);
    state_out  = state_in;
    emit.valid = 1'b0;
    emit.entry = '0;
    if (valid) begin
      if (!state_in.prev_valid) begin
        state_out.discard    = 1'b0;
        state_out.first      = 1'b1;
        state_out.have_high  = 1'b1;
        state_out.high       = data;
        state_out.byte_ready = 1'b0;
      end else if (!state_in.discard) begin
        if (state_in.have_high) begin
          state_out.byte_value = {state_in.high, data};
          state_out.byte_first = state_in.first;
          state_out.byte_ready = 1'b1;
          state_out.first      = 1'b0;
          state_out.have_high  = 1'b0;
        end else begin
          emit.valid           = state_in.byte_ready;
          emit.entry           = {state_in.byte_first, 2'b00, state_in.byte_value};
          state_out.byte_ready = 1'b0;
          state_out.have_high  = 1'b1;
          state_out.high       = data;
        end
      end
    end else begin
      if (state_in.prev_valid && !state_in.discard) begin
        emit.valid = 1'b1;
        if (state_in.byte_ready) begin
          emit.entry = {state_in.byte_first, 2'b10, state_in.byte_value};
        end else begin
          emit.entry = {state_in.first, 2'b11, 8'h00};
        end
      end
      state_out.discard    = 1'b0;
      state_out.have_high  = 1'b0;
      state_out.byte_ready = 1'b0;
    end
    state_out.prev_valid = valid;
  endfunction

  frame_t frame;
  frame_t frame_mid;
  frame_t frame_next;
  emit_t  emit_rise;
  emit_t  emit_fall;

  always_comb begin
    take_nibble(frame, rise_valid, rise_data, frame_mid, emit_rise);
    take_nibble(frame_mid, fall_valid, fall_data, frame_next, emit_fall);
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      frame            <= '0;
      frame.prev_valid <= 1'b1;
      frame.discard    <= 1'b1;
    end else begin
      frame <= frame_next;
    end
  end

  // SKID ENTRY
  // A period can end one packet and close a byte of the next, which is two entries.
  // The write side takes one per period, and framing rules leave at most one waiting.
  logic                   skid_valid;
  logic [ENTRY_WIDTH-1:0] skid_entry;
  logic                   push;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic                   keep_valid;
  logic [ENTRY_WIDTH-1:0] keep_entry;

  always_comb begin
    push       = 1'b1;
    push_entry = skid_entry;
    keep_valid = 1'b0;
    keep_entry = skid_entry;
    if (skid_valid) begin
      keep_valid = emit_rise.valid | emit_fall.valid;
      keep_entry = emit_rise.valid ? emit_rise.entry : emit_fall.entry;
    end else if (emit_rise.valid) begin
      push_entry = emit_rise.entry;
      keep_valid = emit_fall.valid;
      keep_entry = emit_fall.entry;
    end else if (emit_fall.valid) begin
      push_entry = emit_fall.entry;
    end else begin
      push = 1'b0;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      skid_valid <= 1'b0;
      skid_entry <= '0;
    end else begin
      skid_valid <= keep_valid;
      skid_entry <= keep_entry;
    end
  end

  // CROSSING FIFO
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] read_entry;

  async_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (8)
  ) u_fifo (
    .write_clk     (link_clk),
    .write_rst_n   (link_rst_n),
    .scan_enable   (scan_enable),
    .write_request (push),
    .write_data    (push_entry),
    .full          (),
    .read_clk      (clk),
    .read_rst_n    (rst_n),
    .read_valid    (pop),
    .read_data     (read_entry)
  );

  // BYTE OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= pop;
    end
  end

  // The byte fields change only with a pop. Their gate also opens during reset, so that a
  // simulation that starts with rst_n already low still loads the reset values.
  logic byte_clk;

  clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_start <= 1'b0;
      byte_end   <= 1'b0;
      byte_bad   <= 1'b0;
      byte_data  <= '0;
    end else begin
      byte_start <= read_entry[10];
      byte_end   <= read_entry[9];
      byte_bad   <= read_entry[8];
      byte_data  <= read_entry[7:0];
    end
  end

endmodule
