module dpp_channel (clk,
    rst_n,
    event_energy);
 input clk;
 input rst_n;
 output [0:0] event_energy;

 wire clknet_0_clk;
 wire _02_;

 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_sdfrbpq_1 \u_fast.line[0]$_DFF_PN0_  (.Q(\u_fast.line[0] ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(\sample_data_q[0] ),
    .SCD(rst_n),
    .SCE(rst_n));
 sg13g2_sdfrbpq_1 \u_fast.line[1]$_DFF_PN0_  (.Q(\u_fast.line[1] ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(\u_fast.line[0] ),
    .SCD(rst_n),
    .SCE(rst_n));
 sg13g2_sdfrbpq_1 \sample_data_q[0]$_DFF_PN0_  (.Q(\sample_data_q[0] ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(_02_),
    .SCD(rst_n),
    .SCE(rst_n));
 sg13g2_xor2_1 _03_ (.A(\u_fast.line[0] ),
    .B(\u_fast.line[1] ),
    .X(event_energy[0]));
 sg13g2_inv_1 _04_ (.A(\sample_data_q[0] ),
    .Y(_02_));
endmodule
