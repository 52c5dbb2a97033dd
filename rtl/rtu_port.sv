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

endmodule
