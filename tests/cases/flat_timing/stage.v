module stage (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_local;
 wire held;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_local));
 DFFHQNx1_ASAP7_75t_L register (.CLK(clk_local), .D(d), .QN(held));
 INVx1_ASAP7_75t_L output_inverter (.A(held), .Y(q));
endmodule
