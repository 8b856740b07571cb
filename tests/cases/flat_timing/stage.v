module stage (clk, up_in, up_out, dn_in, dn_out);
 input clk;
 input up_in;
 output up_out;
 input dn_in;
 output dn_out;

 wire clk_local;
 wire up_held;
 wire dn_held;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_local));
 DFFHQNx1_ASAP7_75t_L up_register (.CLK(clk_local), .D(up_in), .QN(up_held));
 INVx1_ASAP7_75t_L up_inverter (.A(up_held), .Y(up_out));
 DFFHQNx1_ASAP7_75t_L dn_register (.CLK(clk_local), .D(dn_in), .QN(dn_held));
 INVx1_ASAP7_75t_L dn_inverter (.A(dn_held), .Y(dn_out));
endmodule
