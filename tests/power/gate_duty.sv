// Load duty of every clock gate, bound into the clock_gate wrapper.
module gate_duty (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  longint unsigned cycles;
  longint unsigned enabled;
  longint unsigned pulses;

  initial begin
    cycles  = 0;
    enabled = 0;
    pulses  = 0;
  end

  always @(posedge clk) begin
    cycles = cycles + 1;
    if (enable) begin
      enabled = enabled + 1;
    end
  end

  always @(posedge gated_clk) begin
    pulses = pulses + 1;
  end

  final begin
    $display("GATE %m %0d %0d %0d", cycles, enabled, pulses);
  end

endmodule

bind clock_gate gate_duty u_gate_duty (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
