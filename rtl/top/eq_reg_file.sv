// Register file and port on cfg_clk. Plain registers answer in the cycle after the request is
// seen. A COMMIT write raises the commit request and is acknowledged once the core has copied the
// fields; a read of a snapshot register runs the snapshot handshake first. The request flops take
// the early reset, one cycle ahead of the fields, so a register reset never changes a field while
// the core can still copy it.
module eq_reg_file
  import eq_pkg::*;
(
  input  logic                              cfg_clk,
  input  logic                              reset_early,
  input  logic                              reset_late,
  input  logic                              scan_en,

  // Register port
  input  logic                              cfg_req,
  input  logic                              cfg_we,
  input  logic [15:0]                       cfg_addr,
  // No register is wider than 24 bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                       cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                              cfg_ack,
  output logic [31:0]                       cfg_rdata,

  // Handshakes, acknowledges already synchronized
  output logic                              commit_request,
  input  logic                              commit_acknowledge,
  output logic                              snapshot_request,
  input  logic                              snapshot_acknowledge,

  // Snapshot, stable while its acknowledge is high
  input  logic                              snap_overflow,
  input  logic                              snap_commit_busy,
  input  logic                              snap_commit_dropped,
  input  logic [31:0]                       snap_commit_block,
  input  logic [31:0]                       snap_blocks_started,
  input  logic [3*ANGLE_W-1:0]              snap_angles,

  // Committed fields
  output logic                              rot_en,
  output logic                              ffe_en,
  output logic [STEP_W-1:0]                 step_rot,
  output logic [STEP_W-1:0]                 step_ffe,
  output logic [3*ANGLE_W-1:0]              angles,
  output logic [STREAMS*FFE_TAPS*TAP_W-1:0] taps,
  output logic [TABLE_ENTRIES*TABLE_W-1:0]  table_entries
);

  localparam logic [31:0] ID_VALUE   = 32'h4245_5130;
  localparam logic [15:0] ADDR_ID     = 16'h000;
  localparam logic [15:0] ADDR_CTRL   = 16'h001;
  localparam logic [15:0] ADDR_ANGLES = 16'h002;
  localparam logic [15:0] ADDR_COMMIT = 16'h003;
  localparam logic [2:0]  TAP_LIMIT   = 3'(FFE_TAPS);

  // Address decode
  logic       is_id;
  logic       is_ctrl;
  logic       is_angles;
  logic       is_commit;
  logic       is_snapshot;
  logic       is_tap;
  logic       is_table;
  logic [1:0] tap_stream;
  logic [1:0] tap_index;
  logic [5:0] table_index;

  assign is_id       = cfg_addr == ADDR_ID;
  assign is_ctrl     = cfg_addr == ADDR_CTRL;
  assign is_angles   = cfg_addr == ADDR_ANGLES;
  assign is_commit   = cfg_addr == ADDR_COMMIT;
  assign is_snapshot = cfg_addr[15:2] == 14'h002;
  assign tap_stream  = cfg_addr[3:2];
  assign tap_index   = cfg_addr[1:0];
  assign is_tap      = cfg_addr[15:4] == 12'h001 && tap_stream != 2'd3 && {1'b0, tap_index} < TAP_LIMIT;
  assign table_index = cfg_addr[5:0];
  assign is_table    = cfg_addr[15:6] == 10'h001 && cfg_addr[5:4] != 2'd3;

  // Port sequencing
  logic in_reset;
  logic access;
  logic field_write;

  assign in_reset    = reset_early || reset_late;
  assign access      = cfg_req && !cfg_ack && !in_reset;
  assign field_write = access && cfg_we && !is_commit && !commit_request;

  logic [31:0] read_value;
  logic [31:0] snapshot_value;

  always_ff @(posedge cfg_clk) begin
    if (reset_early) begin
      commit_request   <= 1'b0;
      snapshot_request <= 1'b0;
      cfg_ack          <= 1'b0;
      cfg_rdata        <= '0;
    end else begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      if (access) begin
        if (cfg_we && is_commit) begin
          if (!commit_request && !commit_acknowledge) begin
            commit_request <= 1'b1;
          end else if (commit_request && commit_acknowledge) begin
            commit_request <= 1'b0;
            cfg_ack        <= 1'b1;
          end
        end else if (!cfg_we && is_snapshot) begin
          if (!snapshot_request && !snapshot_acknowledge) begin
            snapshot_request <= 1'b1;
          end else if (snapshot_request && snapshot_acknowledge) begin
            snapshot_request <= 1'b0;
            cfg_ack          <= 1'b1;
            cfg_rdata        <= snapshot_value;
          end
        end else if (cfg_we) begin
          cfg_ack <= !commit_request;
        end else begin
          cfg_ack   <= 1'b1;
          cfg_rdata <= read_value;
        end
      end
    end
  end

  // Control and angle fields
  logic control_clk;
  logic angles_clk;

  eq_clock_gate u_control_gate (
    .clk         (cfg_clk),
    .enable      (reset_late || (field_write && is_ctrl)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  eq_clock_gate u_angles_gate (
    .clk         (cfg_clk),
    .enable      (reset_late || (field_write && is_angles)),
    .test_enable (scan_en),
    .gated_clk   (angles_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_late) begin
      rot_en   <= 1'b0;
      ffe_en   <= 1'b0;
      step_rot <= '0;
      step_ffe <= '0;
    end else begin
      rot_en   <= cfg_wdata[0];
      ffe_en   <= cfg_wdata[1];
      step_rot <= cfg_wdata[6:4];
      step_ffe <= cfg_wdata[10:8];
    end
  end

  always_ff @(posedge angles_clk) begin
    if (reset_late) begin
      angles <= '0;
    end else begin
      angles <= cfg_wdata[3*ANGLE_W-1:0];
    end
  end

  // Taps
  for (genvar s = 0; s < STREAMS; s++) begin : g_tap_stream
    for (genvar t = 0; t < FFE_TAPS; t++) begin : g_tap
      logic tap_clk;

      eq_clock_gate u_gate (
        .clk         (cfg_clk),
        .enable      (reset_late || (field_write && is_tap && tap_stream == 2'(s) && tap_index == 2'(t))),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      logic [TAP_W-1:0] tap;

      always_ff @(posedge tap_clk) begin
        if (reset_late) begin
          tap <= (t == 0) ? TAP_W'(32) : '0;
        end else begin
          tap <= cfg_wdata[TAP_W-1:0];
        end
      end

      assign taps[TAP_W*(FFE_TAPS*s+t) +: TAP_W] = tap;
    end
  end

  // DFE table, entry 16*s + h
  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_table
    logic entry_clk;

    eq_clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      (reset_late || (field_write && is_table && table_index == 6'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [TABLE_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      if (reset_late) begin
        entry <= '0;
      end else begin
        entry <= cfg_wdata[TABLE_W-1:0];
      end
    end

    assign table_entries[TABLE_W*e +: TABLE_W] = entry;
  end

  // Read data, from arrays padded to a power of two
  logic [TAP_W-1:0]   tap_read [4][4];
  logic [TABLE_W-1:0] table_read [64];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        tap_read[s][t] = (s < STREAMS && t < FFE_TAPS) ? taps[TAP_W*((FFE_TAPS*s+t) % (STREAMS*FFE_TAPS)) +: TAP_W] : '0;
      end
    end
    for (int e = 0; e < 64; e++) begin
      table_read[e] = (e < TABLE_ENTRIES) ? table_entries[TABLE_W*(e % TABLE_ENTRIES) +: TABLE_W] : '0;
    end
  end

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_ctrl) begin
      read_value[0]    = rot_en;
      read_value[1]    = ffe_en;
      read_value[6:4]  = step_rot;
      read_value[10:8] = step_ffe;
    end else if (is_angles) begin
      read_value[3*ANGLE_W-1:0] = angles;
    end else if (is_tap) begin
      read_value[TAP_W-1:0] = tap_read[tap_stream][tap_index];
    end else if (is_table) begin
      read_value[TABLE_W-1:0] = table_read[table_index];
    end
  end

  always_comb begin
    case (cfg_addr[1:0])
      2'd0:    snapshot_value = {29'd0, snap_commit_dropped, snap_commit_busy, snap_overflow};
      2'd1:    snapshot_value = snap_commit_block;
      2'd2:    snapshot_value = snap_blocks_started;
      default: snapshot_value = {{(32-3*ANGLE_W){1'b0}}, snap_angles};
    endcase
  end

endmodule
