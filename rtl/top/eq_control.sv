// Control of the top: register file on cfg_clk, reset synchronizers and the stretched core
// reset, the commit and snapshot handshakes, the core shadow and the adaptation engine with its
// broadcast words. Both resets are registered once more after their synchronizers so every
// synchronous flop sees assertion on a clock edge. After each core reset the engine sends the
// default table and block 0's set before input_enable rises.
module eq_control
  import eq_pkg::*;
#(
  parameter int UPDATE_DELAY    = 13,
  parameter int FRACTION_BITS   = 4,
  parameter int CORE_RESET_HOLD = 32
) (
  input  logic              clk,
  input  logic              cfg_clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,
  input  logic              scan_en,

  // Register port
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // Core
  output logic              core_rst,
  output logic              input_enable,
  input  logic              block_start,
  input  logic [31:0]       block_number,
  output logic              set_ready,
  input  logic              sums_valid,
  input  logic [SUMS_W-1:0] sums_data,
  // Sums words return in block order, so the engine needs only the low bits of their number
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       sums_block,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              overflow,
  input  logic              overflow_drained,
  output logic [BC_W-1:0]   bc_word
);

  localparam int TAPS_W  = STREAMS * FFE_TAPS * TAP_W;
  localparam int TABLE_W_ALL = TABLE_ENTRIES * TABLE_W;
  localparam int HOLD_W  = $clog2(CORE_RESET_HOLD + 1);

  // Core reset, stretched so the reset bit reaches row 3 and the lanes drain
  logic              core_reset_sync_n;
  logic              core_reset_retimed;
  logic [HOLD_W-1:0] hold_count;

  eq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_retimed <= !core_reset_sync_n;
  end

  always_ff @(posedge clk) begin
    if (core_reset_retimed) begin
      hold_count <= HOLD_W'(CORE_RESET_HOLD - 1);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // An expression rather than branches, so that an unknown reset at power-up stays unknown
  // in four-state simulation instead of releasing the core for a cycle
  always_ff @(posedge clk) begin
    core_rst <= core_reset_retimed || (hold_count != '0);
  end

  // Register reset: the request flops see it one cycle before the fields
  logic cfg_reset_sync_n;
  logic cfg_reset_early;
  logic cfg_reset_late;

  eq_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (cfg_reset_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_reset_early <= !cfg_reset_sync_n;
    cfg_reset_late  <= cfg_reset_early;
  end

  // Handshake crossings
  logic commit_request;
  logic commit_request_core;
  logic commit_acknowledge;
  logic commit_acknowledge_cfg;
  logic snapshot_request;
  logic snapshot_request_core;
  logic snapshot_acknowledge;
  logic snapshot_acknowledge_cfg;

  eq_sync #(.WIDTH(2)) u_request_sync (
    .clk (clk),
    .d   ({snapshot_request, commit_request}),
    .q   ({snapshot_request_core, commit_request_core})
  );

  eq_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clk (cfg_clk),
    .d   ({snapshot_acknowledge, commit_acknowledge}),
    .q   ({snapshot_acknowledge_cfg, commit_acknowledge_cfg})
  );

  // Register file
  logic                     rot_en;
  logic                     ffe_en;
  logic [STEP_W-1:0]        step_rot;
  logic [STEP_W-1:0]        step_ffe;
  logic [3*ANGLE_W-1:0]     angles;
  logic [TAPS_W-1:0]        taps;
  logic [TABLE_W_ALL-1:0]   table_entries;

  logic                     snap_overflow;
  logic                     snap_commit_busy;
  logic                     snap_commit_dropped;
  logic [31:0]              snap_commit_block;
  logic [31:0]              snap_blocks_started;
  logic [3*ANGLE_W-1:0]     snap_angles;

  eq_reg_file u_reg_file (
    .cfg_clk              (cfg_clk),
    .reset_early          (cfg_reset_early),
    .reset_late           (cfg_reset_late),
    .scan_en              (scan_en),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .commit_request       (commit_request),
    .commit_acknowledge   (commit_acknowledge_cfg),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge_cfg),
    .snap_overflow        (snap_overflow),
    .snap_commit_busy     (snap_commit_busy),
    .snap_commit_dropped  (snap_commit_dropped),
    .snap_commit_block    (snap_commit_block),
    .snap_blocks_started  (snap_blocks_started),
    .snap_angles          (snap_angles),
    .rot_en               (rot_en),
    .ffe_en               (ffe_en),
    .step_rot             (step_rot),
    .step_ffe             (step_ffe),
    .angles               (angles),
    .taps                 (taps),
    .table_entries        (table_entries)
  );

  // Core shadow
  logic                     standby_free;
  logic                     shadow_take;
  logic                     shadow_pending;
  logic                     commit_dropped;
  logic                     shadow_rot_en;
  logic                     shadow_ffe_en;
  logic [STEP_W-1:0]        shadow_step_rot;
  logic [STEP_W-1:0]        shadow_step_ffe;
  logic [3*ANGLE_W-1:0]     shadow_angles;
  logic [TAPS_W-1:0]        shadow_taps;
  logic [TABLE_W_ALL-1:0]   shadow_table;

  eq_core_shadow u_core_shadow (
    .clk                (clk),
    .reset              (core_rst),
    .scan_en            (scan_en),
    .commit_request     (commit_request_core),
    .commit_acknowledge (commit_acknowledge),
    .standby_free       (standby_free),
    .overflow_drained   (overflow_drained),
    .shadow_take        (shadow_take),
    .shadow_pending     (shadow_pending),
    .commit_dropped     (commit_dropped),
    .cfg_rot_en         (rot_en),
    .cfg_ffe_en         (ffe_en),
    .cfg_step_rot       (step_rot),
    .cfg_step_ffe       (step_ffe),
    .cfg_angles         (angles),
    .cfg_taps           (taps),
    .cfg_table          (table_entries),
    .shadow_rot_en      (shadow_rot_en),
    .shadow_ffe_en      (shadow_ffe_en),
    .shadow_step_rot    (shadow_step_rot),
    .shadow_step_ffe    (shadow_step_ffe),
    .shadow_angles      (shadow_angles),
    .shadow_taps        (shadow_taps),
    .shadow_table       (shadow_table)
  );

  // Adaptation engine
  logic [31:0]          blocks_started;
  logic [31:0]          commit_block;
  logic [3*ANGLE_W-1:0] angles_now;

  eq_adapt_engine #(
    .UPDATE_DELAY  (UPDATE_DELAY),
    .FRACTION_BITS (FRACTION_BITS)
  ) u_engine (
    .clk             (clk),
    .reset           (core_rst),
    .scan_en         (scan_en),
    .block_start     (block_start),
    .block_number    (block_number),
    .set_ready       (set_ready),
    .input_enable    (input_enable),
    .sums_valid      (sums_valid),
    .sums_data       (sums_data),
    .sums_block      (sums_block[7:0]),
    .shadow_pending  (shadow_pending),
    .shadow_rot_en   (shadow_rot_en),
    .shadow_ffe_en   (shadow_ffe_en),
    .shadow_step_rot (shadow_step_rot),
    .shadow_step_ffe (shadow_step_ffe),
    .shadow_angles   (shadow_angles),
    .shadow_taps     (shadow_taps),
    .shadow_table    (shadow_table),
    .shadow_take     (shadow_take),
    .standby_free    (standby_free),
    .blocks_started  (blocks_started),
    .commit_block    (commit_block),
    .angles_now      (angles_now),
    .bc_word         (bc_word)
  );

  // Status snapshot, copied in one cycle per request
  logic snapshot_copy;
  logic snapshot_clk;

  assign snapshot_copy = snapshot_request_core && !snapshot_acknowledge && !core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_copy) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_core) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  eq_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_copy),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_overflow       <= overflow;
    snap_commit_busy    <= commit_request_core || shadow_pending;
    snap_commit_dropped <= commit_dropped;
    snap_commit_block   <= commit_block;
    snap_blocks_started <= blocks_started;
    snap_angles         <= angles_now;
  end

endmodule
