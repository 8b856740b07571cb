// Faulty copy of held.v: the synchronizer ignores rst_n, so reset never reaches the valid flag
// asynchronous assertion, and a valid flag that the synchronized reset clears
module held (clk, rst_n, in_valid, out_valid);
  input clk;
  input rst_n;
  input in_valid;
  output out_valid;
  wire tie_hi, stage_qn, stage, reset_active, reset_active_n, valid_d, valid_qn;
  TIEHIx1_ASAP7_75t_R tie (.H(tie_hi));
  DFFASRHQNx1_ASAP7_75t_L sync_stage (.CLK(clk), .D(tie_hi), .QN(stage_qn), .RESETN(tie_hi), .SETN(tie_hi));
  INVx1_ASAP7_75t_R stage_inverter (.A(stage_qn), .Y(stage));
  DFFASRHQNx1_ASAP7_75t_L sync_out (.CLK(clk), .D(stage), .QN(reset_active), .RESETN(tie_hi), .SETN(tie_hi));
  INVx1_ASAP7_75t_SL reset_inverter (.A(reset_active), .Y(reset_active_n));
  AND2x2_ASAP7_75t_R gate (.A(in_valid), .B(reset_active_n), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_L valid_flop (.CLK(clk), .D(valid_d), .QN(valid_qn));
  INVx1_ASAP7_75t_R out_inverter (.A(valid_qn), .Y(out_valid));
endmodule
