// The output sequencer sends FEC word c, units 3c to 3c+2, once every block holding one of them is
// complete in the decision buffer. The three units lie in three different banks, which are read in
// one cycle and put in order two cycles later. After an overflow the block behind the last stored
// block never completes, so the last word is sent with its units from that block as zero.
module eq_output_sequencer
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,

  // Block bookkeeping
  input  logic                   block_done,
  input  logic                   block_written,
  input  logic                   overflow,

  // Decision banks
  output logic [7:0]             bank_read_enable,
  output logic [7:0][5:0]        bank_read_address,
  input  logic [7:0][UNIT_W-1:0] bank_read_data,

  // FEC port
  output logic [3*UNIT_W-1:0]    fec_data,
  output logic                   fec_valid
);

  // Next unit to send and block counts
  // done_ahead counts complete blocks from the one holding next_unit on, stored_ahead likewise
  // for blocks whose words are all in the feeder buffer.
  logic [8:0] next_unit;
  logic [5:0] done_ahead;
  logic [5:0] stored_ahead;

  logic       straddle;
  logic       send;
  logic       drop_tail;
  logic       leave_block;

  assign straddle    = next_unit[4:0] > 5'(UNITS_PER_BLOCK - 3);
  assign drop_tail   = straddle & overflow & (stored_ahead == 6'd1) & (done_ahead == 6'd1);
  assign send        = straddle ? (done_ahead >= 6'd2) | drop_tail : (done_ahead != '0);
  assign leave_block = send & (next_unit[4:0] >= 5'(UNITS_PER_BLOCK - 3));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_unit    <= '0;
      done_ahead   <= '0;
      stored_ahead <= '0;
    end else begin
      if (send) begin
        next_unit <= next_unit + 9'd3;
      end
      done_ahead   <= done_ahead + (block_done ? 6'd1 : 6'd0) - (leave_block ? 6'd1 : 6'd0);
      stored_ahead <= stored_ahead + (block_written ? 6'd1 : 6'd0) - (leave_block ? 6'd1 : 6'd0);
    end
  end

  // Bank read ports
  logic [7:0] read_enable;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0] index;

    // A borrow means the unit lies in the next row of 8
    assign index          = 4'(b) - {1'b0, next_unit[2:0]};
    assign read_enable[b] = send & (index[2:0] < 3'd3);

    always_ff @(posedge clk) begin
      bank_read_address[b] <= next_unit[8:3] + 6'(index[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_read_enable <= '0;
    end else begin
      bank_read_enable <= read_enable;
    end
  end

  // Read delay
  // Units past the end of the last stored block are marked for zero.
  logic [1:0]       valid_delay;
  logic [1:0][2:0]  bank_delay;
  logic [1:0][2:0]  zero_delay;
  logic [2:0]       zero_unit;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      zero_unit[i] = drop_tail & (5'(next_unit[4:0] + 5'(i)) < next_unit[4:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[0], send};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay[0] <= next_unit[2:0];
    bank_delay[1] <= bank_delay[0];
    zero_delay[0] <= zero_unit;
    zero_delay[1] <= zero_delay[0];
  end

  // FEC word register
  logic [2:0][UNIT_W-1:0] word;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      word[i] = zero_delay[1][i] ? '0 : bank_read_data[3'(bank_delay[1] + 3'(i))];
    end
  end

  always_ff @(posedge clk) begin
    fec_data <= word;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= valid_delay[1];
    end
  end

  // Checks
  a_done_before_stored: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    done_ahead <= stored_ahead);
  a_buffer_room: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    done_ahead < 6'd16);

endmodule
