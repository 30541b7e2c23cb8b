// Output link framing with read responses, out_ready flow control and the forwarded clock.
module link_transmitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,          // test enable of the clock gates
  input  logic        out_ready,            // pin level, asynchronous
  input  logic        header_ready,
  input  logic        header_only,
  output logic [4:0]  header_select,
  input  logic [15:0] header_word,          // word at header_select, one cycle later
  output logic        header_pop,
  input  logic        record_valid,
  input  logic [47:0] record_data,
  output logic        record_taken,
  input  logic        resp_valid,
  input  logic [7:0]  resp_addr,
  input  logic [15:0] resp_data,
  output logic        resp_taken,
  output logic [15:0] out_data_core,
  output logic        out_valid_core,
  output logic        out_clk_core,
  output logic        empty
);

  localparam int HEADER_WORDS = 19;

  typedef enum logic [2:0] {
    SEQ_NONE,
    SEQ_HEADER,
    SEQ_RECORD,
    SEQ_END,
    SEQ_RESPONSE
  } sequence_t;

  // READY SYNCHRONIZER
  logic ready;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (out_ready),
    .q     (ready)
  );

  // SEQUENCE CHOICE
  // A response goes first at every boundary, inside or between pixel packets.
  sequence_t   kind;
  logic [4:0]  index;
  logic        in_packet;
  logic        packet_header_only;
  logic [15:0] record_count;
  sequence_t   start;
  sequence_t   current;

  always_comb begin
    start = SEQ_NONE;
    if (resp_valid) begin
      start = SEQ_RESPONSE;
    end else if (in_packet) begin
      if (packet_header_only || (record_valid && record_data[44])) begin
        start = SEQ_END;
      end else if (record_valid) begin
        start = SEQ_RECORD;
      end
    end else if (header_ready) begin
      start = SEQ_HEADER;
    end
  end

  assign current = (kind == SEQ_NONE) ? start : kind;

  // WORD SELECT
  logic        emit;
  logic        last;
  logic [15:0] word;

  assign emit = ready & (current != SEQ_NONE);

  always_comb begin
    word = '0;
    last = 1'b0;
    case (current)
      SEQ_HEADER: begin
        last = (index == 5'(HEADER_WORDS - 1));
      end
      SEQ_RECORD: begin
        last = (index == 5'd2);
        case (index)
          5'd0:    word = record_data[47:32];
          5'd1:    word = record_data[15:0];
          default: word = record_data[31:16];
        endcase
      end
      SEQ_END: begin
        last = (index == 5'd1);
        word = (index == 5'd0) ? {4'h3, 12'h000} : record_count;
      end
      SEQ_RESPONSE: begin
        last = (index == 5'd1);
        word = (index == 5'd0) ? {4'h4, 4'h0, resp_addr} : resp_data;
      end
      default: begin
        word = '0;
      end
    endcase
  end

  assign header_select = index;
  assign record_taken  = emit & last & ((current == SEQ_RECORD) | ((current == SEQ_END) & ~packet_header_only));
  assign header_pop    = emit & last & (current == SEQ_END);
  assign resp_taken    = emit & last & (current == SEQ_RESPONSE);

  // SEQUENCER
  // Every emitted word also waits one cycle in word_data, which loads with the sequence state.
  // The sequence state and the record count need their reset value, so their gates also open
  // while rst_n is low: a simulation that starts in reset sees no falling edge on rst_n.
  logic [15:0] word_data;
  logic        record_end;            // last word of a record sent
  logic        pixel_end;             // last word of an end of pixel sent
  logic        sequence_clk;
  logic        count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet          <= 1'b0;
      packet_header_only <= 1'b0;
    end else if (emit) begin
      if (current == SEQ_HEADER) begin
        in_packet          <= 1'b1;
        packet_header_only <= header_only;
      end
      if (last && current == SEQ_END) begin
        in_packet <= 1'b0;
      end
    end
  end

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (emit || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      kind      <= SEQ_NONE;
      index     <= '0;
      word_data <= '0;
    end else begin
      kind      <= last ? SEQ_NONE : current;
      index     <= last ? 5'd0 : index + 5'd1;
      word_data <= word;
    end
  end

  // RECORD COUNT
  // The count runs one cycle behind the sequencer, so the sequence decode stays out of the
  // gate's enable. The end of pixel sends the count in its second word, at least two cycles
  // after the last word of the last record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_end <= 1'b0;
      pixel_end  <= 1'b0;
    end else begin
      record_end <= emit & last & (current == SEQ_RECORD);
      pixel_end  <= emit & last & (current == SEQ_END);
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (record_end || pixel_end || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
    end else begin
      record_count <= pixel_end ? 16'd0 : record_count + 16'd1;
    end
  end

  // WORD STAGE
  // Header words come from the queue one cycle after their select, so every word
  // waits one cycle here and the header word joins it at the output register.
  logic        word_valid;
  logic        word_from_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid       <= 1'b0;
      word_from_header <= 1'b0;
    end else begin
      word_valid       <= emit;
      word_from_header <= emit & (current == SEQ_HEADER);
    end
  end

  // OUTPUT REGISTERS
  // All link outputs and the divided clock leave from flops on one clock edge.
  logic        valid_q;
  logic        link_clk_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_core <= '0;
      valid_q       <= 1'b0;
      link_clk_q    <= 1'b0;
    end else begin
      valid_q    <= word_valid;
      link_clk_q <= ~link_clk_q;
      if (word_valid) begin
        out_data_core <= word_from_header ? header_word : word_data;
      end
    end
  end

  // The valid flop is on a scan chain, so test mode holds the pin low behind it.
  assign out_valid_core = valid_q & ~test_mode;
  assign out_clk_core   = link_clk_q;

  // STATUS
  assign empty = (kind == SEQ_NONE) & ~in_packet;

endmodule
