// =============================================================================
// mutant_lookup_reset.sv : lookup behind the top's reset synchronizer
// =============================================================================
// For the mutant proofs only. The lookup's reset comes through the same
// synchronizer as in the top, so that a reset reaches it for two cycles or
// more, as every reset of the partition does.
module rtu_lookup_reset
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        hdr_valid,
  input  logic [127:0]                hdr_data,
  input  logic                        hdr_ready,
  output logic                        accepted,
  input  logic [2:0]                  unit_id,
  input  logic [47:0]                 sl_to_vl,
  input  logic                        table_pending,
  input  logic                        table_pending_group,
  output logic                        table_slot,
  input  logic [9:0]                  table_addr,
  input  logic [63:0]                 table_data,
  output logic                        table_done,
  output logic                        candidate_stage_valid,
  output logic                        candidate_stage_drop,
  output logic [5:0]                  static_port,
  output logic [CANDIDATES-1:0]       candidate_valid,
  output logic [CANDIDATES-1:0][5:0]  candidate_port,
  output logic [CANDIDATES-1:0][2:0]  candidate_slot,
  output logic [2:0]                  candidate_stage_vl,
  output logic [1:0]                  candidate_stage_hash,
  output logic [31:0]                 candidate_stage_desc
);

  logic port_rst_n;

  rtu_reset u_reset (
    .core_clk        (clk),
    .tick_clk        (clk),
    .core_rst_n      (core_rst_n),
    .tick_rst_n      (1'b1),
    .core_sync_rst_n (),
    .port_rst_n      (port_rst_n),
    .tick_sync_rst_n ()
  );

  rtu_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (port_rst_n),
    .hdr_valid             (hdr_valid),
    .hdr_data              (hdr_data),
    .hdr_ready             (hdr_ready),
    .accepted              (accepted),
    .unit_id               (unit_id),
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

endmodule
