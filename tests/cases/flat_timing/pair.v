module pair (clk, din, dout);
 input clk;
 input din;
 output dout;

 wire clk_top;
 wire launch;
 wire middle;
 wire last;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_top));
 DFFHQNx1_ASAP7_75t_L first (.CLK(clk_top), .D(din), .QN(launch));
 stage u_stage_0 (.clk(clk_top), .d(launch), .q(middle));
 stage u_stage_1 (.clk(clk_top), .d(middle), .q(last));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clk_top), .D(last), .QN(dout));
endmodule
