// Broadcast word generator: set words first, table words in the gaps
module eq_broadcast
  import eq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Coefficient set, three words from the cycle of set_go on
  input  logic                             set_go,
  input  logic [SET_W-1:0]                 set_data,
  output logic                             set_done,

  // DFE table, six words into one bank
  input  logic                             table_request,
  input  logic                             table_zero,
  input  logic                             table_bank,
  input  logic [TABLE_ENTRIES*TABLE_W-1:0] table_data,
  output logic                             table_done,

  output logic [BC_W-1:0]                  bc_word
);

  localparam int SET_WORDS = SET_W / BC_DATA_W;

  logic       set_active;
  logic [1:0] set_index;
  logic       table_active;
  logic [2:0] table_index;
  logic       table_bank_q;
  logic       table_zero_q;

  logic       set_emit;
  logic [1:0] set_word;
  logic       table_emit;

  assign set_emit   = set_go || set_active;
  assign set_word   = set_go ? 2'd0 : set_index;
  assign table_emit = table_active && !set_emit;
  assign set_done   = set_emit && set_word == 2'(SET_WORDS - 1);
  assign table_done = table_emit && table_index == 3'(TABLE_WORDS - 1);

  // Word sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      set_active   <= 1'b0;
      set_index    <= '0;
      table_active <= 1'b0;
      table_index  <= '0;
      table_bank_q <= 1'b0;
      table_zero_q <= 1'b0;
    end else begin
      if (set_emit) begin
        set_active <= !set_done;
        set_index  <= set_word + 2'd1;
      end

      if (table_emit) begin
        table_active <= !table_done;
        table_index  <= table_index + 3'd1;
      end else if (!table_active && table_request) begin
        table_active <= 1'b1;
        table_index  <= '0;
        table_bank_q <= table_bank;
        table_zero_q <= table_zero;
      end
    end
  end

  // Output word, from arrays padded to a power of two
  logic [BC_DATA_W-1:0] table_words [8];
  logic [BC_DATA_W-1:0] set_words [4];
  logic [BC_DATA_W-1:0] table_word;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      table_words[w] = (w < TABLE_WORDS) ? table_data[BC_DATA_W*(w % TABLE_WORDS) +: BC_DATA_W] : '0;
    end
    for (int w = 0; w < 4; w++) begin
      set_words[w] = (w < SET_WORDS) ? set_data[BC_DATA_W*(w % SET_WORDS) +: BC_DATA_W] : '0;
    end
  end

  assign table_word = table_zero_q ? '0 : table_words[table_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_word           <= '0;
      bc_word[BC_RESET] <= 1'b1;
    end else if (set_emit) begin
      bc_word                    <= '0;
      bc_word[BC_DATA_W-1:0]     <= set_words[set_word];
      bc_word[BC_INDEX +: 4]     <= {2'b00, set_word};
      bc_word[BC_KIND]           <= KIND_SET;
      bc_word[BC_VALID]          <= 1'b1;
    end else if (table_emit) begin
      bc_word                    <= '0;
      bc_word[BC_DATA_W-1:0]     <= table_word;
      bc_word[BC_INDEX +: 4]     <= {table_bank_q, table_index};
      bc_word[BC_KIND]           <= KIND_TABLE;
      bc_word[BC_VALID]          <= 1'b1;
    end else begin
      bc_word <= '0;
    end
  end

endmodule
