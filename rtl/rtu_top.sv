// =============================================================================
// rtu_top.sv : routing unit top, eight port partitions and shared logic
// =============================================================================
module rtu_top
  import rtu_pkg::*;
(
  input  logic          core_clk,
  input  logic          tick_clk,
  input  logic          core_rst_n,
  input  logic          tick_rst_n,

  // Link layers, port p in [p*W +: W]
  input  logic [7:0]    hdr_valid,
  input  logic [1023:0] hdr_data,
  output logic [7:0]    hdr_ready,
  input  logic [31:0]   cred_level,
  input  logic [63:0]   cred_vl_ready,
  output logic [7:0]    tx_valid,
  output logic [7:0]    tx_drop,
  output logic [23:0]   tx_vl,
  output logic [255:0]  tx_desc,
  input  logic [7:0]    tx_ready,

  // Crossbar scheduler
  output logic [7:0]    dec_valid,
  output logic [7:0]    dec_drop,
  output logic [47:0]   dec_port,
  output logic [23:0]   dec_vl,
  output logic [255:0]  dec_desc,
  input  logic [7:0]    dec_ready,
  input  logic [7:0]    enq_valid,
  input  logic [23:0]   enq_vl,
  input  logic [255:0]  enq_desc,
  output logic [63:0]   enq_ready,

  // Status exchange with the neighbouring units
  input  logic [255:0]  stat_w_in,
  input  logic [191:0]  stat_e_in,
  output logic [191:0]  stat_w_out,
  output logic [255:0]  stat_e_out,

  // Configuration stream
  input  logic          cfg_valid,
  input  logic          cfg_sop,
  input  logic [31:0]   cfg_data,
  output logic          cfg_ready,

  // Unit number, static
  input  logic [2:0]    unit_id,

  // Scan
  input  logic          scan_en,
  input  logic [72:0]   scan_in,
  output logic [72:0]   scan_out
);

endmodule
