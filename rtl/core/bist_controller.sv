// March C- memory BIST engine broadcasting to every SRAM collar.
module bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,     // test enable of the clock gate
  input  logic       start,           // bist_start after its synchronizer
  input  logic       run,
  input  logic       events_idle,     // arbiter, event pipeline and banks hold no event
  input  logic       readout_idle,
  input  logic       clearing,
  input  logic [9:0] bist_error,      // sticky collar flags
  output logic       bist_busy,
  output logic       bist_active,
  output logic       bist_enable,
  output logic       bist_write,
  output logic [9:0] bist_addr,
  output logic       bist_value,
  output logic       bist_checker,
  output logic       bist_compare,
  output logic       bist_clear,
  output logic       bist_done,
  output logic       bist_pass,
  output logic       bist_fail,
  output logic       bist_waiting
);

  // Guard lengths in cycles. Requesters see bist_busy a few cycles late and may
  // still have an access in flight, so the engine waits before it raises A_BIST_EN.
  localparam int ENTER_CYCLES = 8;
  localparam int ARM_CYCLES   = 2;
  localparam int LEAVE_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ENTER,
    ARM,
    MARCH,
    DISARM,
    LEAVE
  } state_t;

  state_t     state;
  logic [3:0] guard;
  logic       start_prev;
  logic       start_edge;

  // MARCH POSITION
  logic       background;       // 0 solid, 1 checkerboard
  logic [2:0] element;
  logic       second;           // second operation of a read-write element
  logic [9:0] address;

  // START EDGE
  // The history flop resets to 1, so a pin held high through reset is no request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_prev <= 1'b1;
    end else begin
      start_prev <= start;
    end
  end

  assign start_edge = start & ~start_prev;

  // ELEMENT DECODE
  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0.
  logic single_op;
  logic descending;
  logic last_address;
  logic last_op;
  logic last_element;

  assign single_op    = (element == 3'd0) || (element == 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 10'd0) : (address == 10'd1023);
  assign last_op      = single_op || second;
  assign last_element = (element == 3'd5);

  // NEXT POSITION
  logic       next_background;
  logic [2:0] next_element;
  logic       next_second;
  logic [9:0] next_address;
  logic       march_end;

  always_comb begin
    next_background = background;
    next_element    = element;
    next_second     = 1'b0;
    next_address    = address;
    march_end       = 1'b0;
    if (!last_op) begin
      next_second = 1'b1;
    end else if (!last_address) begin
      next_address = descending ? address - 10'd1 : address + 10'd1;
    end else if (!last_element) begin
      next_element = element + 3'd1;
      next_address = (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
    end else if (!background) begin
      next_background = 1'b1;
      next_element    = 3'd0;
      next_address    = 10'd0;
    end else begin
      march_end = 1'b1;
    end
  end

  // OPERATION OF A POSITION
  function automatic logic op_write(input logic [2:0] op_element, input logic op_second);
    return (op_element == 3'd0) || ((op_element != 3'd5) && op_second);
  endfunction

  function automatic logic op_value(input logic [2:0] op_element, input logic op_second);
    logic odd_element;
    odd_element = (op_element == 3'd1) || (op_element == 3'd3);
    if (op_element == 3'd0 || op_element == 3'd5) begin
      return 1'b0;
    end
    return odd_element ? op_second : ~op_second;
  endfunction

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      guard       <= '0;
      bist_busy   <= 1'b0;
      bist_active <= 1'b0;
      bist_clear  <= 1'b0;
      bist_done   <= 1'b0;
      bist_pass   <= 1'b0;
      bist_fail   <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_done  <= 1'b0;
      unique case (state)
        // Every request clears the old result, also one that run drops or ignores
        IDLE: begin
          if (start_edge) begin
            bist_pass <= 1'b0;
            bist_fail <= 1'b0;
            if (!run) begin
              state <= WAIT;
            end
          end
        end

        // Held until acquisition has fully drained, dropped if run is set first
        WAIT: begin
          if (run) begin
            state <= IDLE;
          end else if (events_idle && readout_idle && !clearing) begin
            state      <= ENTER;
            guard      <= 4'(ENTER_CYCLES - 1);
            bist_busy  <= 1'b1;
            bist_clear <= 1'b1;
            bist_pass  <= 1'b0;
            bist_fail  <= 1'b0;
          end
        end

        ENTER: begin
          guard <= guard - 4'd1;
          if (guard == '0) begin
            state       <= ARM;
            guard       <= 4'(ARM_CYCLES - 1);
            bist_active <= 1'b1;
          end
        end

        // Idle cycles around the A_BIST_EN change, as the macro requires
        ARM: begin
          guard <= guard - 4'd1;
          if (guard == '0) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (march_end) begin
            state <= DISARM;
            guard <= 4'(ARM_CYCLES - 1);
          end
        end

        DISARM: begin
          guard <= guard - 4'd1;
          if (guard == '0) begin
            state       <= LEAVE;
            guard       <= 4'(LEAVE_CYCLES - 1);
            bist_active <= 1'b0;
          end
        end

        // The collars' flags settle within four cycles of the last read
        LEAVE: begin
          guard <= guard - 4'd1;
          if (guard == '0) begin
            state     <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= ~|bist_error;
            bist_fail <= |bist_error;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_waiting = (state == WAIT);

  // MARCH REGISTERS
  // The position and the broadcast operation change only at the end of ARM and during
  // MARCH, so they run on a gated clock that is stopped in every other state. At the
  // last operation the next position equals the current one, so taking it there keeps
  // the position and the address as they are.
  logic arm_end;
  logic in_march;
  logic march_clk;

  assign arm_end  = (state == ARM) && (guard == '0);
  assign in_march = (state == MARCH);

  clock_gate u_march_gate (
    .clk         (clk),
    .enable      (arm_end | in_march | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      background   <= 1'b0;
      element      <= '0;
      second       <= 1'b0;
      address      <= '0;
      bist_enable  <= 1'b0;
      bist_write   <= 1'b0;
      bist_addr    <= '0;
      bist_value   <= 1'b0;
      bist_checker <= 1'b0;
      bist_compare <= 1'b0;
    end else if (in_march) begin
      background   <= next_background;
      element      <= next_element;
      second       <= next_second;
      address      <= next_address;
      bist_enable  <= ~march_end;
      bist_write   <= ~march_end & op_write(next_element, next_second);
      bist_addr    <= next_address;
      bist_value   <= op_value(next_element, next_second);
      bist_checker <= next_background;
      bist_compare <= ~march_end & ~op_write(next_element, next_second);
    end else begin
      background   <= 1'b0;
      element      <= 3'd0;
      second       <= 1'b0;
      address      <= 10'd0;
      bist_enable  <= 1'b1;
      bist_write   <= op_write(3'd0, 1'b0);
      bist_addr    <= 10'd0;
      bist_value   <= op_value(3'd0, 1'b0);
      bist_checker <= 1'b0;
      bist_compare <= ~op_write(3'd0, 1'b0);
    end
  end

endmodule
