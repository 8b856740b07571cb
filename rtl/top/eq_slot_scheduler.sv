// The slot scheduler begins a slot every 11 cycles and gives it to tile (slot mod 8). In the first
// cycle of a slot the oldest stored block starts if it was completely written before that cycle and
// the control has sent its coefficient set, else the slot stays idle. The start is announced one
// cycle later with the block number and the buffer position of its first word.
module eq_slot_scheduler
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,

  // Feeder
  input  logic        block_written,
  input  logic        overrun,
  output logic        overflow,
  output logic        overflow_drained,

  // Control
  input  logic        set_ready,
  output logic        block_start,
  output logic [31:0] block_number,

  // Lane interface and collector
  output logic [2:0]  start_tile,
  output logic [10:0] start_word,
  output logic [2:0]  cycle_phase
);

  // Slot counter
  logic [3:0] slot_cycle;
  logic [2:0] slot_tile;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_cycle  <= '0;
      slot_tile   <= '0;
      cycle_phase <= '0;
    end else begin
      cycle_phase <= cycle_phase + 3'd1;
      if (slot_cycle == 4'(SLOT_CYCLES - 1)) begin
        slot_cycle <= '0;
        slot_tile  <= slot_tile + 3'd1;
      end else begin
        slot_cycle <= slot_cycle + 4'd1;
      end
    end
  end

  // Stored blocks not yet started
  logic [5:0] waiting;
  logic       start;

  assign start = (slot_cycle == 4'd0) & (waiting != '0) & set_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + (block_written ? 6'd1 : 6'd0) - (start ? 6'd1 : 6'd0);
    end
  end

  // Block numbers and buffer positions
  logic [31:0] next_block;
  logic [10:0] next_word;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_block <= '0;
      next_word  <= '0;
    end else if (start) begin
      next_block <= next_block + 32'd1;
      next_word  <= next_word + 11'(WORDS_PER_BLOCK);
    end
  end

  // Start announcement
  always_ff @(posedge clk) begin
    if (core_rst) begin
      block_start <= 1'b0;
    end else begin
      block_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_number <= next_block;
      start_tile   <= slot_tile;
      start_word   <= next_word;
    end
  end

  // Overflow flag
  always_ff @(posedge clk) begin
    if (core_rst) begin
      overflow <= 1'b0;
    end else if (overrun) begin
      overflow <= 1'b1;
    end
  end

  // After an overflow no block is written again, so once the count is zero no block is left to start
  assign overflow_drained = overflow & (waiting == '0);

  // Checks
  a_waiting_bound: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    waiting <= 6'd24);
  // A drained state that ended before a core reset would let a later commit find stale shadow flags
  a_no_block_after_overflow: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    overflow |-> !block_written);
  a_drained_holds: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    overflow_drained |=> overflow_drained || core_rst);

endmodule
