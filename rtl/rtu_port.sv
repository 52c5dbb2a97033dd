// =============================================================================
// rtu_port.sv : port partition, lookup, selection and egress queues
// =============================================================================
module rtu_port
  import rtu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // Link layer
  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  output logic         hdr_ready,
  input  logic [3:0]   cred_level,
  input  logic [7:0]   cred_vl_ready,
  output logic         tx_valid,
  output logic         tx_drop,
  output logic [2:0]   tx_vl,
  output logic [31:0]  tx_desc,
  input  logic         tx_ready,

  // Crossbar scheduler
  output logic         dec_valid,
  output logic         dec_drop,
  output logic [5:0]   dec_port,
  output logic [2:0]   dec_vl,
  output logic [31:0]  dec_desc,
  input  logic         dec_ready,
  input  logic         enq_valid,
  input  logic [2:0]   enq_vl,
  input  logic [31:0]  enq_desc,
  output logic [7:0]   enq_ready,

  // Status and limiter
  input  logic [511:0] stat_copy,
  output logic [7:0]   stat_local,
  output logic         choice_valid,
  output logic [5:0]   choice_port,
  input  logic [2:0]   unit_id,
  input  logic [15:0]  now,

  // Configuration write bus
  input  logic         cfg_wr_valid,
  input  logic [2:0]   cfg_wr_target,
  input  logic [9:0]   cfg_wr_addr,
  input  logic [63:0]  cfg_wr_data,
  output logic         cfg_wr_ready,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  // The partition's own reset flop drives every register below.
  logic         reset_n;
  logic [511:0] status_copy;
  logic [2:0]   unit;
  logic         wr_valid;
  logic [2:0]   wr_target;
  logic [9:0]   wr_addr;
  logic [63:0]  wr_data;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      unit     <= '0;
      wr_valid <= 1'b0;
    end else begin
      unit     <= unit_id;
      wr_valid <= cfg_wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    status_copy <= stat_copy;
    wr_target   <= cfg_wr_target;
    wr_addr     <= cfg_wr_addr;
    wr_data     <= cfg_wr_data;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [47:0]  sl_to_vl;
  logic [127:0] hoq_limit;
  logic [127:0] life_limit;
  logic         table_pending;
  logic         table_pending_group;
  logic         table_slot;
  logic [9:0]   table_addr;
  logic [63:0]  table_data;
  logic         table_done;

  rtu_port_cfg u_cfg (
    .clk                 (core_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .wr_valid            (wr_valid),
    .wr_target           (wr_target),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .wr_ready            (cfg_wr_ready),
    .sl_to_vl            (sl_to_vl),
    .hoq_limit           (hoq_limit),
    .life_limit          (life_limit),
    .table_pending       (table_pending),
    .table_pending_group (table_pending_group),
    .table_slot          (table_slot),
    .table_addr          (table_addr),
    .table_data          (table_data),
    .table_done          (table_done)
  );

  // ---------------------------------------------------------------------------
  // Lookup, E0 to E4
  // ---------------------------------------------------------------------------
  logic                       accepted;
  logic                       candidate_stage_valid;
  logic                       candidate_stage_drop;
  logic [5:0]                 static_port;
  logic [CANDIDATES-1:0]      candidate_valid;
  logic [CANDIDATES-1:0][5:0] candidate_port;
  logic [CANDIDATES-1:0][2:0] candidate_slot;
  logic [2:0]                 candidate_stage_vl;
  logic [1:0]                 candidate_stage_hash;
  logic [31:0]                candidate_stage_desc;

  rtu_lookup u_lookup (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .hdr_valid             (hdr_valid),
    .hdr_data              (hdr_data),
    .hdr_ready             (hdr_ready),
    .accepted              (accepted),
    .unit_id               (unit),
    .sl_to_vl              (sl_to_vl),
    .table_pending         (table_pending),
    .table_pending_group   (table_pending_group),
    .table_slot            (table_slot),
    .table_addr            (table_addr),
    .table_data            (table_data),
    .table_done            (table_done),
    .candidate_stage_valid (candidate_stage_valid),
    .candidate_stage_drop  (candidate_stage_drop),
    .static_port           (static_port),
    .candidate_valid       (candidate_valid),
    .candidate_port        (candidate_port),
    .candidate_slot        (candidate_slot),
    .candidate_stage_vl    (candidate_stage_vl),
    .candidate_stage_hash  (candidate_stage_hash),
    .candidate_stage_desc  (candidate_stage_desc)
  );

  // ---------------------------------------------------------------------------
  // Selection, E5 and E6
  // ---------------------------------------------------------------------------
  logic        decision_valid;
  logic        decision_drop;
  logic [5:0]  decision_port;
  logic [2:0]  decision_vl;
  logic [31:0] decision_desc;

  rtu_select u_select (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .status_copy           (status_copy),
    .candidate_stage_valid (candidate_stage_valid),
    .candidate_stage_drop  (candidate_stage_drop),
    .static_port           (static_port),
    .candidate_valid       (candidate_valid),
    .candidate_port        (candidate_port),
    .candidate_slot        (candidate_slot),
    .candidate_stage_vl    (candidate_stage_vl),
    .candidate_stage_hash  (candidate_stage_hash),
    .candidate_stage_desc  (candidate_stage_desc),
    .decision_valid        (decision_valid),
    .decision_drop         (decision_drop),
    .decision_port         (decision_port),
    .decision_vl           (decision_vl),
    .decision_desc         (decision_desc),
    .choice_valid          (choice_valid),
    .choice_port           (choice_port)
  );

  // ---------------------------------------------------------------------------
  // Decision stage and header credit
  // ---------------------------------------------------------------------------
  rtu_decision u_decision (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .accepted       (accepted),
    .table_slot     (table_slot),
    .hdr_ready      (hdr_ready),
    .decision_valid (decision_valid),
    .decision_drop  (decision_drop),
    .decision_port  (decision_port),
    .decision_vl    (decision_vl),
    .decision_desc  (decision_desc),
    .dec_valid      (dec_valid),
    .dec_drop       (dec_drop),
    .dec_port       (dec_port),
    .dec_vl         (dec_vl),
    .dec_desc       (dec_desc),
    .dec_ready      (dec_ready)
  );

  // ---------------------------------------------------------------------------
  // Egress queues
  // ---------------------------------------------------------------------------
  rtu_egress u_egress (
    .core_clk      (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .enq_valid     (enq_valid),
    .enq_vl        (enq_vl),
    .enq_desc      (enq_desc),
    .enq_ready     (enq_ready),
    .cred_level    (cred_level),
    .cred_vl_ready (cred_vl_ready),
    .tx_valid      (tx_valid),
    .tx_drop       (tx_drop),
    .tx_vl         (tx_vl),
    .tx_desc       (tx_desc),
    .tx_ready      (tx_ready),
    .now           (now),
    .hoq_limit     (hoq_limit),
    .life_limit    (life_limit),
    .stat_local    (stat_local)
  );

endmodule
