module chains (clk, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_buffered;
 wire [5:0] q;
 wire scan_buffered;
 wire scan_inverted;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));

 SDFHx1_ASAP7_75t_L chain0_0 (.CLK(clk_buffered), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
 BUFx2_ASAP7_75t_L chain0_buffer (.A(q[0]), .Y(scan_buffered));
 SDFHx1_ASAP7_75t_L chain0_1 (.CLK(clk_buffered), .D(q[0]), .SE(scan_en), .SI(1'b0), .QN(q[1]));
 SDFHx1_ASAP7_75t_R chain0_2 (.CLK(clk), .D(q[1]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
 BUFx2_ASAP7_75t_R chain0_out (.A(q[2]), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L chain1_0 (.CLK(clk_buffered), .D(q[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
 INVx1_ASAP7_75t_SL chain1_inverter (.A(q[3]), .Y(scan_inverted));
 SDFHx1_ASAP7_75t_L chain1_1 (.CLK(clk), .D(q[3]), .SE(scan_en), .SI(scan_inverted), .QN(q[4]));
 SDFHx1_ASAP7_75t_L chain1_2 (.CLK(clk_buffered), .D(q[4]), .SE(scan_en), .SI(q[4]), .QN(q[5]));
 BUFx2_ASAP7_75t_R chain1_out (.A(q[5]), .Y(scan_out[1]));

 AND2x2_ASAP7_75t_R data_gate (.A(q[2]), .B(q[5]), .Y(data_out));
endmodule
