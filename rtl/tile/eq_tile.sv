// One equalizer tile: lane registers, rotation, FFE, DFE, error and packing
module eq_tile
  import eq_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic [4*FEED_W-1:0]      feed_s_in,
  output logic [3*FEED_W-1:0]      feed_n_out,
  output logic [4*DEC_W-1:0]       dec_s_out,
  input  logic [3*DEC_W-1:0]       dec_n_in,

  input  logic [BC_W-1:0]          bc_s_in,
  output logic [BC_W-1:0]          bc_n_out,

  // Scan inputs are left open until the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]   scan_up_in,
  output logic [TILE_CHAINS-1:0]   scan_up_out,
  input  logic [TILE_CHAINS-1:0]   scan_dn_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]   scan_dn_out
);

  localparam int SYMBOLS = TRIPLES_PER_WORD*STREAMS;

  logic                                  control_reset;
  logic [FEED_W-1:0]                     feed_own;
  logic [3*DEC_W-1:0]                    dec_through;
  logic [DEC_W-1:0]                      dec_own;

  logic [STREAMS*STREAMS*ROT_COEF_W-1:0] rotation;
  logic [STREAMS*FFE_TAPS*TAP_W-1:0]     taps;
  logic                                  bank_select;
  logic [TABLE_ENTRIES*TABLE_W-1:0]      table_bank0;
  logic [TABLE_ENTRIES*TABLE_W-1:0]      table_bank1;

  logic                                  rotation_product_first;
  logic [SYMBOLS*ROT_OUT_W-1:0]          rotated;
  logic                                  rotated_valid;
  logic                                  rotated_first;
  logic [SYMBOLS-1:0]                    rotated_signs;

  logic                                  ffe_product_first;
  logic [SYMBOLS*FFE_OUT_W-1:0]          equalized;
  logic                                  equalized_valid;
  logic                                  equalized_first;

  logic [SYMBOLS*2-1:0]                  decisions;
  logic [STREAMS*4-1:0]                  start_history;
  logic [SYMBOLS*HISTORIES-1:0]          error_signs;
  logic                                  decisions_valid;
  logic                                  decisions_first;

  // Scan outputs
  assign scan_up_out = '0;
  assign scan_dn_out = '0;

  eq_lane_pass u_lane_pass (
    .clk           (clk),
    .feed_s_in     (feed_s_in),
    .feed_n_out    (feed_n_out),
    .feed_own      (feed_own),
    .dec_n_in      (dec_n_in),
    .dec_through   (dec_through),
    .bc_s_in       (bc_s_in),
    .bc_n_out      (bc_n_out),
    .control_reset (control_reset)
  );

  assign dec_s_out = {dec_through, dec_own};

  eq_coefficients u_coefficients (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (control_reset),
    .broadcast   (bc_n_out),
    .block_first (feed_own[FEED_VALID] & feed_own[FEED_FIRST]),
    .rotation    (rotation),
    .taps        (taps),
    .bank_select (bank_select),
    .table_bank0 (table_bank0),
    .table_bank1 (table_bank1)
  );

  eq_rotation u_rotation (
    .clk           (clk),
    .reset         (control_reset),
    .word          (feed_own[FEED_DATA_W-1:0]),
    .word_valid    (feed_own[FEED_VALID]),
    .word_first    (feed_own[FEED_FIRST]),
    .coefficients  (rotation),
    .product_first (rotation_product_first),
    .rotated       (rotated),
    .rotated_valid (rotated_valid),
    .rotated_first (rotated_first)
  );

  eq_ffe u_ffe (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (control_reset),
    .rotated         (rotated),
    .rotated_valid   (rotated_valid),
    .rotated_first   (rotated_first),
    .load_first      (rotation_product_first),
    .taps            (taps),
    .product_first   (ffe_product_first),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .equalized_first (equalized_first)
  );

  eq_dfe u_dfe (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (control_reset),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .equalized_first (equalized_first),
    .load_first      (ffe_product_first),
    .bank_select     (bank_select),
    .table_bank0     (table_bank0),
    .table_bank1     (table_bank1),
    .decisions       (decisions),
    .start_history   (start_history),
    .error_signs     (error_signs),
    .decisions_valid (decisions_valid),
    .decisions_first (decisions_first)
  );

  // Sign bit of every rotated symbol
  always_comb begin
    for (int i = 0; i < SYMBOLS; i++) begin
      rotated_signs[i] = rotated[ROT_OUT_W*i + ROT_OUT_W - 1];
    end
  end

  eq_error_pack u_error_pack (
    .clk             (clk),
    .reset           (control_reset),
    .rotated_signs   (rotated_signs),
    .decisions       (decisions),
    .start_history   (start_history),
    .error_signs     (error_signs),
    .decisions_valid (decisions_valid),
    .decisions_first (decisions_first),
    .dec_lane        (dec_own)
  );

endmodule
