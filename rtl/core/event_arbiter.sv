// Round-robin grant of the four channels' events into the event pipeline.
module event_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,          // test enable of the clock gates
  input  logic [3:0]  event_valid,
  input  logic [63:0] event_energy,     // {ch3, ch2, ch1, ch0}
  input  logic [31:0] event_rise,
  input  logic [3:0]  event_bank,
  input  logic [63:0] gain,
  input  logic [63:0] offset,
  input  logic [31:0] ballistic,
  output logic        grant_valid,
  output logic [1:0]  grant_channel,
  output logic [15:0] grant_energy,
  output logic [7:0]  grant_rise,
  output logic        grant_bank,
  output logic [15:0] grant_gain,
  output logic [15:0] grant_offset,
  output logic [7:0]  grant_ballistic,
  output logic        busy
);

  // EVENT BUFFERS
  // A buffer holds an event that lost arbitration in its arrival cycle.
  logic [3:0]  held_valid;
  logic [15:0] held_energy [4];
  logic [7:0]  held_rise [4];
  logic [3:0]  held_bank;
  logic [3:0]  request;
  logic [15:0] request_energy [4];
  logic [7:0]  request_rise [4];
  logic [3:0]  request_bank;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      request[c]        = held_valid[c] | event_valid[c];
      request_energy[c] = held_valid[c] ? held_energy[c] : event_energy[16*c +: 16];
      request_rise[c]   = held_valid[c] ? held_rise[c] : event_rise[8*c +: 8];
      request_bank[c]   = held_valid[c] ? held_bank[c] : event_bank[c];
    end
  end

  // ROUND ROBIN
  // The search starts at the channel after the last one granted.
  logic [1:0] last;
  logic       any_request;
  logic [1:0] winner;
  logic [3:0] granted;

  always_comb begin
    any_request = |request;
    winner      = last;
    for (int step = 3; step >= 0; step--) begin
      if (request[2'(last + 2'(step) + 2'd1)]) begin
        winner = 2'(last + 2'(step) + 2'd1);
      end
    end
    granted = any_request ? (4'b0001 << winner) : 4'b0000;
  end

  // An arriving event goes to its buffer unless it is granted at once. A buffer
  // that is granted takes the event arriving in the same cycle.
  logic [3:0] store;

  assign store = event_valid & ~(held_valid ^ granted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      last       <= 2'd3;
    end else begin
      held_valid <= store | (held_valid & ~granted);
      if (any_request) begin
        last <= winner;
      end
    end
  end

  // A buffer's data register takes every arriving event, granted at once or not, and is read
  // only while held_valid marks it full. This keeps the round robin out of the gate's enable.
  // A channel's events are a slow step apart, so a held event is granted before the next one.
  for (genvar c = 0; c < 4; c++) begin : g_held
    logic        held_clk;
    logic [15:0] energy_q;
    logic [7:0]  rise_q;
    logic        bank_q;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (event_valid[c]),
      .test_enable (scan_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        energy_q <= '0;
        rise_q   <= '0;
        bank_q   <= 1'b0;
      end else begin
        energy_q <= event_energy[16*c +: 16];
        rise_q   <= event_rise[8*c +: 8];
        bank_q   <= event_bank[c];
      end
    end

    assign held_energy[c] = energy_q;
    assign held_rise[c]   = rise_q;
    assign held_bank[c]   = bank_q;
  end

  // GRANT REGISTERS
  logic grant_clk;

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (any_request),
    .test_enable (scan_enable),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= any_request;
    end
  end

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_channel   <= '0;
      grant_energy    <= '0;
      grant_rise      <= '0;
      grant_bank      <= 1'b0;
      grant_gain      <= '0;
      grant_offset    <= '0;
      grant_ballistic <= '0;
    end else begin
      grant_channel   <= winner;
      grant_energy    <= request_energy[winner];
      grant_rise      <= request_rise[winner];
      grant_bank      <= request_bank[winner];
      grant_gain      <= gain[16*winner +: 16];
      grant_offset    <= offset[16*winner +: 16];
      grant_ballistic <= ballistic[8*winner +: 8];
    end
  end

  assign busy = (|held_valid) | grant_valid;

  // INTERFACE RULES
  // A channel's events are a slow step apart, longer than the longest wait of
  // three cycles. The check passes on unknown values before reset.
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((|(event_valid & held_valid & ~granted)) !== 1'b1);
    end
  end

endmodule
