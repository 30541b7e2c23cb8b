module cortez_dpp (core_clk,
    rst_n,
    out_data);
 input core_clk;
 input rst_n;
 output out_data;

 wire core_clk_core;
 wire rst_n_core;
 wire out_core;
 wire clock_root_net;
 wire clknet_0;
 wire _01_;

 sg13g2_IOPadIn \u_pads.u_pad_core_clk  (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn \u_pads.u_pad_rst_n  (.p2c(rst_n_core),
    .pad(rst_n));
 sg13g2_IOPadOut30mA \u_pads.u_pad_out_data  (.c2p(out_core),
    .pad(out_data));
 bondpad_70x70 \IO_BOND_u_pads.u_pad_core_clk  (.pad(core_clk));
 sg13g2_buf_16 clock_root (.A(core_clk_core),
    .X(clock_root_net));
 sg13g2_buf_8 clkbuf_0_clock_root_net (.A(clock_root_net),
    .X(clknet_0));
 sg13g2_antennanp ANTENNA_1 (.A(clknet_0));
 sg13g2_slgcp_1 \u_ctrl.u_gate.u_cell  (.GATE(\u_ctrl.enable ),
    .SCE(rst_n_core),
    .CLK(clknet_0),
    .GCLK(\u_ctrl.gated_clk ));
 sg13g2_sdfrbpq_1 \u_ctrl.count[0]$_DFFE_PN0P_  (.Q(\u_ctrl.count[0] ),
    .CLK(\u_ctrl.gated_clk ),
    .RESET_B(rst_n_core),
    .D(_01_),
    .SCD(rst_n_core),
    .SCE(rst_n_core));
 sg13g2_sdfrbpq_1 \u_ctrl.count[1]$_DFFE_PN0P_  (.Q(\u_ctrl.count[1] ),
    .CLK(\u_ctrl.gated_clk ),
    .RESET_B(rst_n_core),
    .D(\u_ctrl.count[0] ),
    .SCD(rst_n_core),
    .SCE(rst_n_core));
 sg13g2_sdfrbpq_1 \u_ctrl.state$_DFF_PN0_  (.Q(\u_ctrl.state ),
    .CLK(clknet_0),
    .RESET_B(rst_n_core),
    .D(\u_ctrl.count[1] ),
    .SCD(rst_n_core),
    .SCE(rst_n_core));
 sg13g2_sdfrbpq_1 _05_ (.Q(\u_ctrl.enable ),
    .CLK(clknet_0),
    .RESET_B(rst_n_core),
    .D(\u_ctrl.state ),
    .SCD(rst_n_core),
    .SCE(rst_n_core));
 sg13g2_nand2_1 _10_ (.A(\u_ctrl.count[0] ),
    .B(\u_ctrl.count[1] ),
    .Y(_01_));
 sg13g2_buf_1 fanout3 (.A(\u_ctrl.state ),
    .X(out_core));
 dpp_channel u_channel0 (.clk(clknet_0),
    .rst_n(rst_n_core),
    .event_energy({\u_ctrl.energy[0] }));
 RM_IHPSG13_1P_256x48_c2_bm_bist \u_mem.u_macro  (.A_CLK(clknet_0),
    .A_DOUT({\u_mem.dout[1] ,
    \u_mem.dout[0] }));
endmodule
