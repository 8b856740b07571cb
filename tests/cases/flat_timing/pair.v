module pair (clk, din, dout);
 input clk;
 input din;
 output dout;

 wire clk_top;
 wire clk_strip;
 wire clk_0;
 wire clk_1;
 wire launch;
 wire launch_buffered;
 wire rise_1;
 wire turn;
 wire fall_1;
 wire fall_0;

 // A tap buffer for the strip's registers and one for the stage of each row
 BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_top));
 BUFx2_ASAP7_75t_L tap_strip (.A(clk_top), .Y(clk_strip));
 BUFx2_ASAP7_75t_L tap_0 (.A(clk_top), .Y(clk_0));
 BUFx2_ASAP7_75t_L tap_1 (.A(clk_top), .Y(clk_1));
 // Up the column through both stages, turned around in the upper one, and back down
 DFFHQNx1_ASAP7_75t_L first (.CLK(clk_strip), .D(din), .QN(launch));
 BUFx2_ASAP7_75t_L launch_buffer (.A(launch), .Y(launch_buffered));
 stage u_stage_0 (.clk(clk_0), .up_in(launch_buffered), .up_out(rise_1), .dn_in(fall_1), .dn_out(fall_0));
 stage u_stage_1 (.clk(clk_1), .up_in(rise_1), .up_out(turn), .dn_in(turn), .dn_out(fall_1));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clk_strip), .D(fall_0), .QN(dout));
endmodule
