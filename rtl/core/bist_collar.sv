// BIST collar at one SRAM macro: registered broadcast in, sticky compare of the read data.
module bist_collar #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 32,
  parameter int DEPTH      = 1024,
  parameter bit SHARED_READ_DATA = 1'b0   // sram_rdata is the parent's pin-edge read data register
) (
  input  logic                  clk,
  input  logic                  collar_clk,       // gated clock, open only around a BIST run
  input  logic                  rst_n,
  input  logic                  bist_active,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [9:0]            bist_addr,
  input  logic                  bist_value,
  input  logic                  bist_checker,
  input  logic                  bist_compare,
  input  logic                  bist_clear,
  output logic                  sram_bist_en,
  output logic                  sram_bist_enable,
  output logic                  sram_bist_write,
  output logic [ADDR_WIDTH-1:0] sram_bist_addr,
  output logic [DATA_WIDTH-1:0] sram_bist_wdata,
  input  logic [DATA_WIDTH-1:0] sram_rdata,
  output logic                  error             // sticky mismatch flag
);

  // BROADCAST REGISTERS AT THE MACRO
  logic                  active_q;
  logic                  enable_q;
  logic                  write_q;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic                  value_q;
  logic                  checker_q;
  logic                  compare_q;
  logic                  clear_q;
  logic                  in_range;

  assign in_range = ({1'b0, bist_addr} < 11'(DEPTH));

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      enable_q  <= 1'b0;
      write_q   <= 1'b0;
      addr_q    <= '0;
      value_q   <= 1'b0;
      checker_q <= 1'b0;
      compare_q <= 1'b0;
      clear_q   <= 1'b0;
    end else begin
      active_q  <= bist_active;
      enable_q  <= bist_enable & in_range;
      write_q   <= bist_write;
      addr_q    <= bist_addr[ADDR_WIDTH-1:0];
      value_q   <= bist_value;
      checker_q <= bist_checker;
      compare_q <= bist_compare & bist_enable & ~bist_write & in_range;
      clear_q   <= bist_clear;
    end
  end

  // TEST PATTERN
  // Checkerboard flips odd data bits against even ones and alternates by word.
  logic even_bit;
  logic odd_bit;

  assign even_bit = value_q ^ (checker_q & addr_q[0]);
  assign odd_bit  = value_q ^ (checker_q & ~addr_q[0]);

  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++) begin
      sram_bist_wdata[i] = i[0] ? odd_bit : even_bit;
    end
  end

  assign sram_bist_en     = active_q;
  assign sram_bist_enable = enable_q;
  assign sram_bist_write  = write_q;
  assign sram_bist_addr   = addr_q;

  // READ DATA AND EXPECTED VALUE
  // The data register takes DOUT with no logic in front, because clock-to-DOUT uses
  // most of the cycle. The expected value follows the read through the macro and
  // that register, two cycles in all.
  logic [DATA_WIDTH-1:0] rdata_q;
  logic [1:0]            check_q;
  logic [1:0]            expect_even_q;
  logic [1:0]            expect_odd_q;
  logic [DATA_WIDTH-1:0] expected;

  // A parent whose own read data register takes DOUT with no logic in front shares it, and
  // keeps that register's clock running while bist_active or active_q is set.
  if (SHARED_READ_DATA) begin : g_shared_data
    assign rdata_q = sram_rdata;
  end else begin : g_own_data
    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        rdata_q <= '0;
      end else begin
        rdata_q <= sram_rdata;
      end
    end
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q       <= '0;
      expect_even_q <= '0;
      expect_odd_q  <= '0;
    end else begin
      check_q       <= {check_q[0], compare_q};
      expect_even_q <= {expect_even_q[0], even_bit};
      expect_odd_q  <= {expect_odd_q[0], odd_bit};
    end
  end

  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++) begin
      expected[i] = i[0] ? expect_odd_q[1] : expect_even_q[1];
    end
  end

  // STICKY ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (clear_q) begin
      error <= 1'b0;
    end else if (check_q[1] && (rdata_q != expected)) begin
      error <= 1'b1;
    end
  end

endmodule
