// The lane interface reads one feed word a cycle for every running tile and drives the feed lanes and
// broadcast chains of row 0. Because slots are 11 cycles apart and a block is 88 words, tile k always
// reads the bank whose low three bits are position(k) + cycle_phase (mod 8), and at most one bank of
// each pair {b, b+8} is read in a cycle. We therefore rotate the tiles' addresses onto the pairs, and
// the read data of each pair, after a 2:1 select of the bank that was read, back to the tiles.
module eq_lane_interface
  import eq_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_rst,

  // Scheduler
  input  logic                         block_start,
  input  logic [2:0]                   start_tile,
  input  logic [10:0]                  start_word,
  input  logic [2:0]                   cycle_phase,
  output logic                         release_block,

  // Feeder banks
  output logic [15:0]                  bank_read_enable,
  output logic [15:0][6:0]             bank_read_address,
  input  logic [15:0][FEED_DATA_W-1:0] bank_read_data,

  // Row 0 lanes
  output logic [TILES-1:0][FEED_W-1:0] feed_lane,
  input  logic [BC_W-1:0]              bc_word,
  output logic [1:0][BC_W-1:0]         bc_lane
);

  // Cycles from the scheduler's slot start to the first word's read state
  localparam int START_LEAD = 2;

  // Pair position of tile k relative to cycle_phase
  function automatic logic [2:0] position(input int tile);
    return 3'((8 * 16 - (SLOT_CYCLES * tile + START_LEAD)) % 8);
  endfunction

  // Read state per tile
  logic [TILES-1:0]       active;
  logic [TILES-1:0][6:0]  word;
  logic [TILES-1:0][10:0] buffer_word;

  for (genvar k = 0; k < TILES; k++) begin : g_tile_state
    logic load;

    assign load = block_start & (start_tile == 3'(k));

    always_ff @(posedge clk) begin
      if (core_rst) begin
        active[k] <= 1'b0;
      end else if (load) begin
        active[k] <= 1'b1;
      end else if (word[k] == 7'(WORDS_PER_BLOCK - 1)) begin
        active[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        word[k]        <= '0;
        buffer_word[k] <= start_word;
      end else begin
        word[k]        <= word[k] + 7'd1;
        buffer_word[k] <= buffer_word[k] + 11'd1;
      end
    end

    a_position: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      active[k] |-> buffer_word[k][2:0] == position(k) + cycle_phase);
    a_no_restart: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      load |-> !active[k] || word[k] == 7'(WORDS_PER_BLOCK - 1));
  end

  // Block read out
  logic [TILES-1:0] last_word;

  for (genvar k = 0; k < TILES; k++) begin : g_last
    assign last_word[k] = active[k] & (word[k] == 7'(WORDS_PER_BLOCK - 1));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      release_block <= 1'b0;
    end else begin
      release_block <= |last_word;
    end
  end

  a_one_release: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    $onehot0(last_word));

  // Address rotation
  // Entry at position p: running flag, upper bank bit and address of the tile at that position.
  // Rotating left by cycle_phase puts it on the pair that the tile reads.
  logic [7:0][8:0] address_entry;
  logic [7:0][8:0] address_pair;

  for (genvar k = 0; k < TILES; k++) begin : g_address_entry
    assign address_entry[position(k)] = {active[k], buffer_word[k][3], buffer_word[k][10:4]};
  end

  always_comb begin
    address_pair = address_entry;
    for (int level = 0; level < 3; level++) begin
      if (cycle_phase[level]) begin
        address_pair = (address_pair << (9 * (1 << level))) | (address_pair >> (9 * (8 - (1 << level))));
      end
    end
  end

  // Read address registers
  logic [7:0][6:0] pair_address;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      pair_address[p] <= address_pair[p][6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_read_enable <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        bank_read_enable[p]   <= address_pair[p][8] & ~address_pair[p][7];
        bank_read_enable[p+8] <= address_pair[p][8] &  address_pair[p][7];
      end
    end
  end

  assign bank_read_address = {pair_address, pair_address};

  // Read delay of tile flags, pair halves and phase
  logic [1:0][TILES-1:0] valid_delay;
  logic [1:0][TILES-1:0] first_delay;
  logic [7:0]            upper_read;
  logic [2:0]            phase_read;
  logic [2:0]            phase_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        valid_delay[0][k] <= active[k];
        first_delay[0][k] <= active[k] & (word[k] == '0);
      end
      valid_delay[1] <= valid_delay[0];
      first_delay[1] <= first_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    upper_read <= bank_read_enable[15:8];
    phase_read <= cycle_phase;
    phase_data <= phase_read;
  end

  // Data rotation
  logic [7:0][FEED_DATA_W-1:0] data_pair;
  logic [7:0][FEED_DATA_W-1:0] data_position;

  for (genvar p = 0; p < 8; p++) begin : g_pair_select
    assign data_pair[p] = upper_read[p] ? bank_read_data[p+8] : bank_read_data[p];
  end

  always_comb begin
    data_position = data_pair;
    for (int level = 0; level < 3; level++) begin
      if (phase_data[level]) begin
        data_position = (data_position >> (FEED_DATA_W * (1 << level)))
                      | (data_position << (FEED_DATA_W * (8 - (1 << level))));
      end
    end
  end

  // Feed lane registers
  for (genvar k = 0; k < TILES; k++) begin : g_feed_lane
    always_ff @(posedge clk) begin
      feed_lane[k][FEED_DATA_W-1:0] <= data_position[position(k)];
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        feed_lane[k][FEED_VALID] <= 1'b0;
        feed_lane[k][FEED_FIRST] <= 1'b0;
      end else begin
        feed_lane[k][FEED_VALID] <= valid_delay[1][k];
        feed_lane[k][FEED_FIRST] <= first_delay[1][k];
      end
    end
  end

  // Broadcast lane registers
  // The tile reset bit is forced while the core is in reset, so the tiles never leave reset first.
  // Both control bits are expressions, so that an unknown reset at power-up reaches the tiles as
  // unknown in four-state simulation rather than as a release.
  for (genvar column = 0; column < 2; column++) begin : g_bc_lane
    always_ff @(posedge clk) begin
      bc_lane[column][BC_VALID-1:0] <= bc_word[BC_VALID-1:0];
    end

    always_ff @(posedge clk) begin
      bc_lane[column][BC_VALID] <= !core_rst && bc_word[BC_VALID];
      bc_lane[column][BC_RESET] <= core_rst || bc_word[BC_RESET];
    end
  end

endmodule
