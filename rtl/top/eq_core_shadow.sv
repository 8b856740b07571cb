// Core side of the commit handshake and the shadow of every committed field
module eq_core_shadow
  import eq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // Handshake, request already synchronized
  input  logic                              commit_request,
  output logic                              commit_acknowledge,

  // Engine
  input  logic                              standby_free,
  input  logic                              overflow_drained,
  input  logic                              shadow_take,
  output logic                              shadow_pending,
  output logic                              commit_dropped,

  // Register fields, stable while the request is raised
  input  logic                              cfg_rot_en,
  input  logic                              cfg_ffe_en,
  input  logic [STEP_W-1:0]                 cfg_step_rot,
  input  logic [STEP_W-1:0]                 cfg_step_ffe,
  input  logic [3*ANGLE_W-1:0]              cfg_angles,
  input  logic [STREAMS*FFE_TAPS*TAP_W-1:0] cfg_taps,
  input  logic [TABLE_ENTRIES*TABLE_W-1:0]  cfg_table,

  output logic                              shadow_rot_en,
  output logic                              shadow_ffe_en,
  output logic [STEP_W-1:0]                 shadow_step_rot,
  output logic [STEP_W-1:0]                 shadow_step_ffe,
  output logic [3*ANGLE_W-1:0]              shadow_angles,
  output logic [STREAMS*FFE_TAPS*TAP_W-1:0] shadow_taps,
  output logic [TABLE_ENTRIES*TABLE_W-1:0]  shadow_table
);

  // The copy is the commit point.
  // Once an overflow has left no stored block to start, no block start can take a shadow again, so
  // a waiting shadow is dropped and later copies are acknowledged and dropped at once.
  logic copy;
  logic drop;

  assign copy = commit_request && !commit_acknowledge && !shadow_pending && (standby_free || overflow_drained);
  assign drop = overflow_drained && (copy || (shadow_pending && !shadow_take));

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_acknowledge <= 1'b0;
      shadow_pending     <= 1'b0;
      commit_dropped     <= 1'b0;
    end else begin
      if (copy) begin
        commit_acknowledge <= 1'b1;
      end else if (!commit_request) begin
        commit_acknowledge <= 1'b0;
      end

      if (copy && !overflow_drained) begin
        shadow_pending <= 1'b1;
      end else if (shadow_take || overflow_drained) begin
        shadow_pending <= 1'b0;
      end

      if (drop) begin
        commit_dropped <= 1'b1;
      end
    end
  end

  // Shadow fields
  logic shadow_clk;

  eq_clock_gate u_gate (
    .clk         (clk),
    .enable      (copy && !overflow_drained && !reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_rot_en   <= cfg_rot_en;
    shadow_ffe_en   <= cfg_ffe_en;
    shadow_step_rot <= cfg_step_rot;
    shadow_step_ffe <= cfg_step_ffe;
    shadow_angles   <= cfg_angles;
    shadow_taps     <= cfg_taps;
    shadow_table    <= cfg_table;
  end

endmodule
