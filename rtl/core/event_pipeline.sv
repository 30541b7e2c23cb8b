// Ballistic-deficit correction, gain and offset of one event per cycle into a bin number.
module event_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,          // test enable of the clock gates
  input  logic        grant_valid,
  input  logic [1:0]  grant_channel,
  input  logic [15:0] grant_energy,
  input  logic [7:0]  grant_rise,
  input  logic        grant_bank,
  input  logic [15:0] grant_gain,
  input  logic [15:0] grant_offset,
  input  logic [7:0]  grant_ballistic,
  output logic        bin_valid,
  output logic [1:0]  bin_channel,
  output logic [10:0] bin,
  output logic        bin_bank,
  output logic        busy
);

  // Each 16 x 16 multiply is cut at a carry-save boundary: one cycle forms the partial products
  // and compresses them with the added term into a sum word and a carry word, and the next cycle
  // adds the two words. Words are 34 bits, which holds every result below, so a carry out of
  // bit 33 is dropped.
  localparam int WIDTH = 34;

  // CARRY-SAVE TREE
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                     input logic [WIDTH-1:0] b,
                                                     input logic [WIDTH-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Seventeen rows reach two in six levels of 3:2 compressors.
  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [16:0][WIDTH-1:0] rows);
    logic [11:0][WIDTH-1:0] level1;
    logic [7:0][WIDTH-1:0]  level2;
    logic [5:0][WIDTH-1:0]  level3;
    logic [3:0][WIDTH-1:0]  level4;
    logic [2:0][WIDTH-1:0]  level5;

    for (int g = 0; g < 5; g++) begin
      level1[2*g +: 2] = compress(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
    end
    level1[11:10] = rows[16:15];

    for (int g = 0; g < 4; g++) begin
      level2[2*g +: 2] = compress(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g +: 2] = compress(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    end
    level3[5:4] = level2[7:6];

    for (int g = 0; g < 2; g++) begin
      level4[2*g +: 2] = compress(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
    end

    level5[1:0] = compress(level4[0], level4[1], level4[2]);
    level5[2]   = level4[3];

    return compress(level5[0], level5[1], level5[2]);
  endfunction

  // CYCLE 3: RISE TIMES BALLISTIC
  logic        valid3;
  logic [1:0]  channel3;
  logic        bank3;
  logic [15:0] energy3;
  logic [15:0] product3;
  logic [15:0] gain3;
  logic [15:0] offset3;
  logic        stage3_clk;

  // Each stage's data registers load only with an event, so the multiplier inputs also hold
  // still between events.
  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= grant_valid;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel3 <= '0;
      bank3    <= 1'b0;
      energy3  <= '0;
      product3 <= '0;
      gain3    <= '0;
      offset3  <= '0;
    end else begin
      channel3 <= grant_channel;
      bank3    <= grant_bank;
      energy3  <= grant_energy;
      product3 <= grant_rise * grant_ballistic;
      gain3    <= grant_gain;
      offset3  <= grant_offset;
    end
  end

  // CYCLE 4: CORRECTION PARTIAL PRODUCTS
  // E * product and E << 16 go into one tree, so the next cycle has a single add.
  logic [16:0][WIDTH-1:0] correction_rows;
  logic [1:0][WIDTH-1:0]  correction_words;
  logic                   valid4;
  logic [1:0]             channel4;
  logic                   bank4;
  logic [WIDTH-1:0]       correction_sum4;
  logic [WIDTH-1:0]       correction_carry4;
  logic [15:0]            gain4;
  logic [15:0]            offset4;
  logic                   stage4_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      correction_rows[i] = WIDTH'(energy3 & {16{product3[i]}}) << i;
    end
    correction_rows[16] = WIDTH'(energy3) << 16;
    correction_words    = reduce(correction_rows);
  end

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel4          <= '0;
      bank4             <= 1'b0;
      correction_sum4   <= '0;
      correction_carry4 <= '0;
      gain4             <= '0;
      offset4           <= '0;
    end else begin
      channel4          <= channel3;
      bank4             <= bank3;
      correction_sum4   <= correction_words[0];
      correction_carry4 <= correction_words[1];
      gain4             <= gain3;
      offset4           <= offset3;
    end
  end

  // CYCLE 5: CORRECTION SUM AND LIMIT
  logic [32:0] corrected_total;
  logic        valid5;
  logic [1:0]  channel5;
  logic        bank5;
  logic [15:0] corrected5;
  logic [15:0] gain5;
  logic [15:0] offset5;
  logic        stage5_clk;

  assign corrected_total = 33'(correction_sum4 + correction_carry4);

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_enable),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel5   <= '0;
      bank5      <= 1'b0;
      corrected5 <= '0;
      gain5      <= '0;
      offset5    <= '0;
    end else begin
      channel5   <= channel4;
      bank5      <= bank4;
      corrected5 <= corrected_total[32] ? 16'hffff : corrected_total[31:16];
      gain5      <= gain4;
      offset5    <= offset4;
    end
  end

  // CYCLE 6: GAIN PARTIAL PRODUCTS
  // The offset enters the tree at the weight of bit 16. Its low half is zero, so the floor of
  // the scaled value is unchanged, and the signed total stays within 34 bits.
  logic [16:0][WIDTH-1:0] gain_rows;
  logic [1:0][WIDTH-1:0]  gain_words;
  logic                   valid6;
  logic [1:0]             channel6;
  logic                   bank6;
  logic [WIDTH-1:0]       gain_sum6;
  logic [WIDTH-1:0]       gain_carry6;
  logic                   stage6_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      gain_rows[i] = WIDTH'(corrected5 & {16{gain5[i]}}) << i;
    end
    gain_rows[16] = WIDTH'($signed(offset5)) << 16;
    gain_words    = reduce(gain_rows);
  end

  clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (scan_enable),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel6    <= '0;
      bank6       <= 1'b0;
      gain_sum6   <= '0;
      gain_carry6 <= '0;
    end else begin
      channel6    <= channel5;
      bank6       <= bank5;
      gain_sum6   <= gain_words[0];
      gain_carry6 <= gain_words[1];
    end
  end

  // CYCLE 7: GAIN SUM AND CLAMP
  // Bits 33 to 16 of the total are the signed bin before the clamp.
  logic [WIDTH-1:0] scaled_total;
  logic [10:0]      bin_clamped;
  logic             bin_clk;

  assign scaled_total = gain_sum6 + gain_carry6;

  always_comb begin
    if (scaled_total[33]) begin
      bin_clamped = 11'd0;
    end else if (|scaled_total[32:27]) begin
      bin_clamped = 11'd2047;
    end else begin
      bin_clamped = scaled_total[26:16];
    end
  end

  clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (scan_enable),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= valid6;
    end
  end

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_channel <= '0;
      bin_bank    <= 1'b0;
      bin         <= '0;
    end else begin
      bin_channel <= channel6;
      bin_bank    <= bank6;
      bin         <= bin_clamped;
    end
  end

  assign busy = valid3 | valid4 | valid5 | valid6 | bin_valid;

endmodule
