module bad_spef (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire buffered;
 wire gated;

 sg13g2_buf_1 input_buffer (.A(data_in),
    .X(buffered));
 sg13g2_nand2_1 clock_gate (.A(buffered),
    .B(clk),
    .Y(gated));
 sg13g2_inv_1 output_inverter (.A(gated),
    .Y(data_out));
endmodule
