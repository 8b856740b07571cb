// belitung-eq top level: feeder, scheduler, lane interface, collector, output sequencer, the 24
// buffer banks, the control and the two columns of four tiles. Tile k sits in column k div 4 and
// row k mod 4. Lanes of upper rows pass through the tiles below, so row 0 of each column carries
// four feed lanes and four dec lanes, and the broadcast chain runs up each column.
module belitung_eq
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 cfg_clk,
  input  logic                 rst_n,
  input  logic                 cfg_rst_n,

  // ADC side
  input  logic [24*18-1:0]     adc_data,
  input  logic                 adc_valid,

  // FEC side
  output logic [24*6-1:0]      fec_data,
  output logic                 fec_valid,

  // Register port
  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [15:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  // Scan
  input  logic                 scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Control
  logic              core_rst;
  logic              input_enable;
  logic              block_start;
  logic [31:0]       block_number;
  logic              set_ready;
  logic              sums_valid;
  logic [SUMS_W-1:0] sums_data;
  logic [31:0]       sums_block;
  logic              overflow;
  logic              overflow_drained;
  logic [BC_W-1:0]   bc_word;

  eq_control u_control (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .core_rst         (core_rst),
    .input_enable     (input_enable),
    .block_start      (block_start),
    .block_number     (block_number),
    .set_ready        (set_ready),
    .sums_valid       (sums_valid),
    .sums_data        (sums_data),
    .sums_block       (sums_block),
    .overflow         (overflow),
    .overflow_drained (overflow_drained),
    .bc_word          (bc_word)
  );

  // Feeder
  logic                         block_written;
  logic                         overrun;
  logic                         release_block;
  logic [15:0]                  feed_write_enable;
  logic [15:0][6:0]             feed_write_address;
  logic [15:0][FEED_DATA_W-1:0] feed_write_data;

  eq_feeder u_feeder (
    .clk                (clk),
    .core_rst           (core_rst),
    .adc_data           (adc_data),
    .adc_valid          (adc_valid),
    .input_enable       (input_enable),
    .overflow           (overflow),
    .release_block      (release_block),
    .block_written      (block_written),
    .overrun            (overrun),
    .bank_write_enable  (feed_write_enable),
    .bank_write_address (feed_write_address),
    .bank_write_data    (feed_write_data)
  );

  // Slot scheduler
  logic [2:0]  start_tile;
  logic [10:0] start_word;
  logic [2:0]  cycle_phase;

  eq_slot_scheduler u_scheduler (
    .clk              (clk),
    .core_rst         (core_rst),
    .block_written    (block_written),
    .overrun          (overrun),
    .overflow         (overflow),
    .overflow_drained (overflow_drained),
    .set_ready        (set_ready),
    .block_start      (block_start),
    .block_number     (block_number),
    .start_tile       (start_tile),
    .start_word       (start_word),
    .cycle_phase      (cycle_phase)
  );

  // Feeder buffer
  logic [15:0]                  feed_read_enable;
  logic [15:0][6:0]             feed_read_address;
  logic [15:0][FEED_DATA_W-1:0] feed_read_data;

  for (genvar b = 0; b < 16; b++) begin : g_feed_bank
    eq_feed_ram u_ram (
      .clk           (clk),
      .write_enable  (feed_write_enable[b]),
      .write_address (feed_write_address[b]),
      .write_data    (feed_write_data[b]),
      .read_enable   (feed_read_enable[b]),
      .read_address  (feed_read_address[b]),
      .read_data     (feed_read_data[b])
    );
  end

  // Lane interface
  logic [TILES-1:0][FEED_W-1:0] feed_lane;
  logic [1:0][BC_W-1:0]         bc_lane;

  eq_lane_interface u_lanes (
    .clk               (clk),
    .core_rst          (core_rst),
    .block_start       (block_start),
    .start_tile        (start_tile),
    .start_word        (start_word),
    .cycle_phase       (cycle_phase),
    .release_block     (release_block),
    .bank_read_enable  (feed_read_enable),
    .bank_read_address (feed_read_address),
    .bank_read_data    (feed_read_data),
    .feed_lane         (feed_lane),
    .bc_word           (bc_word),
    .bc_lane           (bc_lane)
  );

  // Tile lanes
  logic [TILES-1:0][4*FEED_W-1:0]      feed_s_in;
  logic [TILES-1:0][3*FEED_W-1:0]      feed_n_out;
  logic [TILES-1:0][4*DEC_W-1:0]       dec_s_out;
  logic [TILES-1:0][3*DEC_W-1:0]       dec_n_in;
  logic [TILES-1:0][BC_W-1:0]          bc_s_in;
  logic [TILES-1:0][BC_W-1:0]          bc_n_out;
  logic [TILES-1:0][TILE_CHAINS-1:0]   scan_up_in;
  logic [TILES-1:0][TILE_CHAINS-1:0]   scan_up_out;
  logic [TILES-1:0][TILE_CHAINS-1:0]   scan_dn_in;
  logic [TILES-1:0][TILE_CHAINS-1:0]   scan_dn_out;
  logic [TILES-1:0][DEC_W-1:0]         dec_lane;

  for (genvar column = 0; column < 2; column++) begin : g_column
    localparam int BOTTOM = 4 * column;

    assign feed_s_in[BOTTOM] = {feed_lane[BOTTOM+3], feed_lane[BOTTOM+2], feed_lane[BOTTOM+1], feed_lane[BOTTOM]};
    assign bc_s_in[BOTTOM]   = bc_lane[column];
    assign dec_n_in[BOTTOM+3] = '0;

    for (genvar row = 0; row < 3; row++) begin : g_row
      assign feed_s_in[BOTTOM+row+1] = {{FEED_W{1'b0}}, feed_n_out[BOTTOM+row]};
      assign bc_s_in[BOTTOM+row+1]   = bc_n_out[BOTTOM+row];
      assign dec_n_in[BOTTOM+row]    = dec_s_out[BOTTOM+row+1][3*DEC_W-1:0];
    end

    for (genvar row = 0; row < 4; row++) begin : g_dec_lane
      assign dec_lane[BOTTOM+row] = dec_s_out[BOTTOM][DEC_W*row +: DEC_W];
    end

    // Column scan chains
    // Chain i enters at scan_in[4c+i], runs up through the four tiles, turns in the north
    // channel and leaves at scan_out[4c+i]. The floorplan fixes this order, so the RTL carries it.
    assign scan_up_in[BOTTOM] = scan_in[TILE_CHAINS*column +: TILE_CHAINS];
    assign scan_dn_in[BOTTOM+3] = scan_up_out[BOTTOM+3];
    assign scan_out[TILE_CHAINS*column +: TILE_CHAINS] = scan_dn_out[BOTTOM];

    for (genvar row = 0; row < 3; row++) begin : g_scan_row
      assign scan_up_in[BOTTOM+row+1] = scan_up_out[BOTTOM+row];
      assign scan_dn_in[BOTTOM+row]   = scan_dn_out[BOTTOM+row+1];
    end
  end

  // Tiles
  eq_tile u_tile_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .feed_s_in   (feed_s_in[0]),
    .feed_n_out  (feed_n_out[0]),
    .dec_s_out   (dec_s_out[0]),
    .dec_n_in    (dec_n_in[0]),
    .bc_s_in     (bc_s_in[0]),
    .bc_n_out    (bc_n_out[0]),
    .scan_up_in  (scan_up_in[0]),
    .scan_up_out (scan_up_out[0]),
    .scan_dn_in  (scan_dn_in[0]),
    .scan_dn_out (scan_dn_out[0])
  );

  eq_tile u_tile_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .feed_s_in   (feed_s_in[1]),
    .feed_n_out  (feed_n_out[1]),
    .dec_s_out   (dec_s_out[1]),
    .dec_n_in    (dec_n_in[1]),
    .bc_s_in     (bc_s_in[1]),
    .bc_n_out    (bc_n_out[1]),
    .scan_up_in  (scan_up_in[1]),
    .scan_up_out (scan_up_out[1]),
    .scan_dn_in  (scan_dn_in[1]),
    .scan_dn_out (scan_dn_out[1])
  );

  eq_tile u_tile_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .feed_s_in   (feed_s_in[2]),
    .feed_n_out  (feed_n_out[2]),
    .dec_s_out   (dec_s_out[2]),
    .dec_n_in    (dec_n_in[2]),
    .bc_s_in     (bc_s_in[2]),
    .bc_n_out    (bc_n_out[2]),
    .scan_up_in  (scan_up_in[2]),
    .scan_up_out (scan_up_out[2]),
    .scan_dn_in  (scan_dn_in[2]),
    .scan_dn_out (scan_dn_out[2])
  );

  eq_tile u_tile_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .feed_s_in   (feed_s_in[3]),
    .feed_n_out  (feed_n_out[3]),
    .dec_s_out   (dec_s_out[3]),
    .dec_n_in    (dec_n_in[3]),
    .bc_s_in     (bc_s_in[3]),
    .bc_n_out    (bc_n_out[3]),
    .scan_up_in  (scan_up_in[3]),
    .scan_up_out (scan_up_out[3]),
    .scan_dn_in  (scan_dn_in[3]),
    .scan_dn_out (scan_dn_out[3])
  );

  eq_tile u_tile_4 (
    .clk         (clk),
    .scan_en     (scan_en),
    .feed_s_in   (feed_s_in[4]),
    .feed_n_out  (feed_n_out[4]),
    .dec_s_out   (dec_s_out[4]),
    .dec_n_in    (dec_n_in[4]),
    .bc_s_in     (bc_s_in[4]),
    .bc_n_out    (bc_n_out[4]),
    .scan_up_in  (scan_up_in[4]),
    .scan_up_out (scan_up_out[4]),
    .scan_dn_in  (scan_dn_in[4]),
    .scan_dn_out (scan_dn_out[4])
  );

  eq_tile u_tile_5 (
    .clk         (clk),
    .scan_en     (scan_en),
    .feed_s_in   (feed_s_in[5]),
    .feed_n_out  (feed_n_out[5]),
    .dec_s_out   (dec_s_out[5]),
    .dec_n_in    (dec_n_in[5]),
    .bc_s_in     (bc_s_in[5]),
    .bc_n_out    (bc_n_out[5]),
    .scan_up_in  (scan_up_in[5]),
    .scan_up_out (scan_up_out[5]),
    .scan_dn_in  (scan_dn_in[5]),
    .scan_dn_out (scan_dn_out[5])
  );

  eq_tile u_tile_6 (
    .clk         (clk),
    .scan_en     (scan_en),
    .feed_s_in   (feed_s_in[6]),
    .feed_n_out  (feed_n_out[6]),
    .dec_s_out   (dec_s_out[6]),
    .dec_n_in    (dec_n_in[6]),
    .bc_s_in     (bc_s_in[6]),
    .bc_n_out    (bc_n_out[6]),
    .scan_up_in  (scan_up_in[6]),
    .scan_up_out (scan_up_out[6]),
    .scan_dn_in  (scan_dn_in[6]),
    .scan_dn_out (scan_dn_out[6])
  );

  eq_tile u_tile_7 (
    .clk         (clk),
    .scan_en     (scan_en),
    .feed_s_in   (feed_s_in[7]),
    .feed_n_out  (feed_n_out[7]),
    .dec_s_out   (dec_s_out[7]),
    .dec_n_in    (dec_n_in[7]),
    .bc_s_in     (bc_s_in[7]),
    .bc_n_out    (bc_n_out[7]),
    .scan_up_in  (scan_up_in[7]),
    .scan_up_out (scan_up_out[7]),
    .scan_dn_in  (scan_dn_in[7]),
    .scan_dn_out (scan_dn_out[7])
  );

  // Decision collector
  logic [7:0]             dec_write_enable;
  logic [7:0][5:0]        dec_write_address;
  logic [7:0][UNIT_W-1:0] dec_write_data;
  logic                   block_done;

  eq_collector u_collector (
    .clk                (clk),
    .core_rst           (core_rst),
    .dec_lane           (dec_lane),
    .block_start        (block_start),
    .start_tile         (start_tile),
    .start_block        (block_number[3:0]),
    .bank_write_enable  (dec_write_enable),
    .bank_write_address (dec_write_address),
    .bank_write_data    (dec_write_data),
    .block_done         (block_done),
    .sums_valid         (sums_valid),
    .sums_data          (sums_data),
    .sums_block         (sums_block)
  );

  // Decision buffer
  logic [7:0]             dec_read_enable;
  logic [7:0][5:0]        dec_read_address;
  logic [7:0][UNIT_W-1:0] dec_read_data;

  for (genvar b = 0; b < 8; b++) begin : g_dec_bank
    eq_dec_ram u_ram (
      .clk           (clk),
      .write_enable  (dec_write_enable[b]),
      .write_address (dec_write_address[b]),
      .write_data    (dec_write_data[b]),
      .read_enable   (dec_read_enable[b]),
      .read_address  (dec_read_address[b]),
      .read_data     (dec_read_data[b])
    );
  end

  // Output sequencer
  eq_output_sequencer u_sequencer (
    .clk               (clk),
    .core_rst          (core_rst),
    .block_done        (block_done),
    .block_written     (block_written),
    .overflow          (overflow),
    .bank_read_enable  (dec_read_enable),
    .bank_read_address (dec_read_address),
    .bank_read_data    (dec_read_data),
    .fec_data          (fec_data),
    .fec_valid         (fec_valid)
  );

  // Chains of the top's own flops
  // Layout swaps in the scan flops and stitches these two chains, which connects the ports.
  assign scan_out[TOP_CHAINS-1:2*TILE_CHAINS] = '0;

  // Outputs of the top row are not used
  logic unused_ends;

  always_comb begin
    unused_ends = ^scan_in[TOP_CHAINS-1:2*TILE_CHAINS];
    for (int k = 0; k < TILES; k++) begin
      if (k % 4 == 3) begin
        unused_ends = unused_ends ^ (^feed_n_out[k]) ^ (^bc_n_out[k]);
      end
      if (k % 4 != 0) begin
        unused_ends = unused_ends ^ (^dec_s_out[k][4*DEC_W-1:3*DEC_W]);
      end
    end
  end

endmodule
