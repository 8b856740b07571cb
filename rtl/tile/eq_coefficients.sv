// Coefficient sets and DFE tables from the broadcast chain. Set words 0 and 1 wait in
// a holding register and word 2 moves the whole set into the next set at once. The
// block's first word takes a snapshot of the next set, which the stages load from as
// the first word reaches them. Table words go straight into the bank they name.
module eq_coefficients
  import eq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  reset,

  input  logic [BC_W-1:0]                       broadcast,
  input  logic                                  block_first,

  output logic [STREAMS*STREAMS*ROT_COEF_W-1:0] rotation,
  output logic [STREAMS*FFE_TAPS*TAP_W-1:0]     taps,
  output logic                                  bank_select,
  output logic [TABLE_ENTRIES*TABLE_W-1:0]      table_bank0,
  output logic [TABLE_ENTRIES*TABLE_W-1:0]      table_bank1
);

  localparam int ROTATION_W = STREAMS*STREAMS*ROT_COEF_W;
  localparam int TAPS_W     = STREAMS*FFE_TAPS*TAP_W;
  localparam int FIELDS_W   = ROTATION_W + TAPS_W + 1;

  logic                     word_valid;
  logic                     set_word;
  logic                     table_word;
  logic [BC_DATA_W-1:0]     data;
  logic [3:0]               index;

  logic [2*BC_DATA_W-1:0]   holding;
  logic [SET_W-1:0]         set;
  logic [FIELDS_W-1:0]      set_fields;

  logic                     next_clk;
  logic [FIELDS_W-1:0]      next_set;
  logic                     snapshot_clk;
  logic [FIELDS_W-1:0]      snapshot;

  logic [TABLE_ENTRIES*TABLE_W-1:0] bank [2];

  // Broadcast word, ignored while the tile is in reset
  assign word_valid = broadcast[BC_VALID] & ~reset;
  assign set_word   = word_valid & (broadcast[BC_KIND] == KIND_SET);
  assign table_word = word_valid & (broadcast[BC_KIND] == KIND_TABLE);
  assign data       = broadcast[BC_DATA_W-1:0];
  assign index      = broadcast[BC_INDEX +: 4];

  // Holding register for set words 0 and 1
  for (genvar w = 0; w < 2; w++) begin : g_holding
    logic                 word_clk;
    logic [BC_DATA_W-1:0] word_q;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_word && index == 4'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= data;
    end

    assign holding[BC_DATA_W*w +: BC_DATA_W] = word_q;
  end

  // Fields of the complete set; reserved bits are dropped here
  assign set = {data, holding};

  always_comb begin
    set_fields[ROTATION_W-1:0] = set[ROTATION_W-1:0];
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < FFE_TAPS; t++) begin
        set_fields[ROTATION_W + TAP_W*(FFE_TAPS*s + t) +: TAP_W] = set[SET_TAPS_LSB + TAP_W*(SET_MAX_TAPS*s + t) +: TAP_W];
      end
    end
    set_fields[FIELDS_W-1] = set[SET_BANK];
  end

  // Next set, written whole by set word 2
  eq_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (set_word && index == 4'd2),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_set <= set_fields;
  end

  // Snapshot at the block's first word
  eq_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (block_first),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= next_set;
  end

  assign rotation    = snapshot[ROTATION_W-1:0];
  assign taps        = snapshot[ROTATION_W +: TAPS_W];
  assign bank_select = snapshot[FIELDS_W-1];

  // DFE table banks, one gated word at a time
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < TABLE_WORDS; w++) begin : g_word
      logic                 word_clk;
      logic [BC_DATA_W-1:0] word_q;

      eq_clock_gate u_gate (
        .clk         (clk),
        .enable      (table_word && index == {1'(b), 3'(w)}),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= data;
      end

      assign bank[b][BC_DATA_W*w +: BC_DATA_W] = word_q;
    end
  end

  assign table_bank0 = bank[0];
  assign table_bank1 = bank[1];

endmodule
