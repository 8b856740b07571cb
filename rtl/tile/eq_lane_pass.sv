// Lane and broadcast registers at the tile's south and north edges
module eq_lane_pass
  import eq_pkg::*;
(
  input  logic                  clk,

  input  logic [4*FEED_W-1:0]   feed_s_in,
  output logic [3*FEED_W-1:0]   feed_n_out,
  output logic [FEED_W-1:0]     feed_own,

  input  logic [3*DEC_W-1:0]    dec_n_in,
  output logic [3*DEC_W-1:0]    dec_through,

  input  logic [BC_W-1:0]       bc_s_in,
  output logic [BC_W-1:0]       bc_n_out,
  output logic                  control_reset
);

  logic [4*FEED_W-1:0] feed_q;

  // Broadcast chain, which also carries the tile reset
  always_ff @(posedge clk) begin
    bc_n_out <= bc_s_in;
  end

  assign control_reset = bc_n_out[BC_RESET];

  // Feed lanes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      feed_q[FEED_W*lane +: FEED_DATA_W] <= feed_s_in[FEED_W*lane +: FEED_DATA_W];
      if (control_reset) begin
        feed_q[FEED_W*lane + FEED_VALID] <= 1'b0;
        feed_q[FEED_W*lane + FEED_FIRST] <= 1'b0;
      end else begin
        feed_q[FEED_W*lane + FEED_VALID] <= feed_s_in[FEED_W*lane + FEED_VALID];
        feed_q[FEED_W*lane + FEED_FIRST] <= feed_s_in[FEED_W*lane + FEED_FIRST];
      end
    end
  end

  assign feed_own   = feed_q[FEED_W-1:0];
  assign feed_n_out = feed_q[4*FEED_W-1:FEED_W];

  // Decision lanes from the tiles above
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      dec_through[DEC_W*lane +: UNIT_W] <= dec_n_in[DEC_W*lane +: UNIT_W];
      if (control_reset) begin
        dec_through[DEC_W*lane + DEC_VALID] <= 1'b0;
        dec_through[DEC_W*lane + DEC_KIND]  <= 1'b0;
      end else begin
        dec_through[DEC_W*lane + DEC_VALID] <= dec_n_in[DEC_W*lane + DEC_VALID];
        dec_through[DEC_W*lane + DEC_KIND]  <= dec_n_in[DEC_W*lane + DEC_KIND];
      end
    end
  end

endmodule
