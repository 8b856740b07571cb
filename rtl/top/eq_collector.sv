// The collector registers the eight dec lanes of row 0 and writes every unit into the decision
// buffer, unit U = 32n + u into bank u mod 8 at address (U div 8) mod 64. Each tile returns its
// units in order, so a counter per tile gives u, and the block number comes from the start
// announcement when unit 0 arrives. Sums words and completed blocks arrive in block order.
module eq_collector
  import eq_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst,

  // Row 0 lanes
  input  logic [TILES-1:0][DEC_W-1:0] dec_lane,

  // Scheduler
  input  logic                        block_start,
  input  logic [2:0]                  start_tile,
  input  logic [3:0]                  start_block,

  // Decision banks
  output logic [7:0]                  bank_write_enable,
  output logic [7:0][5:0]             bank_write_address,
  output logic [7:0][UNIT_W-1:0]      bank_write_data,

  // Output sequencer
  output logic                        block_done,

  // Control
  output logic                        sums_valid,
  output logic [SUMS_W-1:0]           sums_data,
  output logic [31:0]                 sums_block
);

  // Lane registers
  logic [TILES-1:0][UNIT_W-1:0] lane_data;
  logic [TILES-1:0]             lane_unit;
  logic [TILES-1:0]             lane_sums;

  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      lane_data[k] <= dec_lane[k][UNIT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_unit <= '0;
      lane_sums <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        lane_unit[k] <= dec_lane[k][DEC_VALID] & (dec_lane[k][DEC_KIND] == KIND_UNIT);
        lane_sums[k] <= dec_lane[k][DEC_VALID] & (dec_lane[k][DEC_KIND] == KIND_SUMS);
      end
    end
  end

  // Unit position per tile
  logic [TILES-1:0][4:0] unit;
  logic [TILES-1:0][3:0] unit_block;
  logic [TILES-1:0][3:0] next_block;
  logic [TILES-1:0][5:0] unit_address;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    logic [3:0] block;

    always_ff @(posedge clk) begin
      if (block_start && start_tile == 3'(k)) begin
        next_block[k] <= start_block;
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        unit[k] <= '0;
      end else if (lane_unit[k]) begin
        unit[k] <= unit[k] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_unit[k] && unit[k] == '0) begin
        unit_block[k] <= next_block[k];
      end
    end

    assign block           = (unit[k] == '0) ? next_block[k] : unit_block[k];
    assign unit_address[k] = {block, unit[k][4:3]};

    a_sums_after_last: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      lane_sums[k] |-> unit[k] == '0);
  end

  // Bank select
  logic [7:0][TILES-1:0] hit;
  logic [7:0]            write_enable;
  logic [7:0][5:0]       write_address;
  logic [7:0][UNIT_W-1:0] write_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_address[b] = '0;
      write_data[b]    = '0;
      for (int k = 0; k < TILES; k++) begin
        hit[b][k]        = lane_unit[k] & (unit[k][2:0] == 3'(b));
        write_address[b] = write_address[b] | (hit[b][k] ? unit_address[k] : '0);
        write_data[b]    = write_data[b] | (hit[b][k] ? lane_data[k] : '0);
      end
      write_enable[b] = |hit[b];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    a_one_writer: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      $onehot0(hit[b]));
  end

  // Bank write ports
  assign bank_write_enable  = write_enable;
  assign bank_write_address = write_address;
  assign bank_write_data    = write_data;

  // Block completion
  logic [TILES-1:0] last_unit;

  for (genvar k = 0; k < TILES; k++) begin : g_last
    assign last_unit[k] = lane_unit[k] & (unit[k] == 5'(UNITS_PER_BLOCK - 1));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      block_done <= 1'b0;
    end else begin
      block_done <= |last_unit;
    end
  end

  a_one_done: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    $onehot0(last_unit));

  // Sums words
  logic [SUMS_W-1:0] sums_select;
  logic [3:0]        sums_tile_block;

  always_comb begin
    sums_select     = '0;
    sums_tile_block = '0;
    for (int k = 0; k < TILES; k++) begin
      sums_select     = sums_select | (lane_sums[k] ? lane_data[k][SUMS_W-1:0] : '0);
      sums_tile_block = sums_tile_block | (lane_sums[k] ? unit_block[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    sums_data <= sums_select;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sums_valid <= 1'b0;
      sums_block <= '0;
    end else begin
      sums_valid <= |lane_sums;
      if (sums_valid) begin
        sums_block <= sums_block + 32'd1;
      end
    end
  end

  a_one_sums: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    $onehot0(lane_sums));
  a_sums_order: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    |lane_sums |-> sums_tile_block == (sums_block[3:0] + (sums_valid ? 4'd1 : 4'd0)));

endmodule
