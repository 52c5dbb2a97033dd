// =============================================================================
// rtu_pkg.sv : routing unit parameters and field layouts
// =============================================================================
package rtu_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  parameter int CANDIDATES    = 4;
  parameter int PORTS         = 64;
  parameter int UNIT_PORTS    = 8;
  parameter int VLS           = 8;
  parameter int QUEUE_ENTRIES = 128;
  parameter int DEC_FIFO_DEPTH = 12;
  parameter int PORT_CHAINS   = 8;
  parameter int TOP_CHAINS    = 8;
  parameter int SCAN_CHAINS   = UNIT_PORTS * PORT_CHAINS + TOP_CHAINS + 1;

  // ---------------------------------------------------------------------------
  // Header fields (hdr_data)
  // ---------------------------------------------------------------------------
  parameter int HDR_DLID_LSB  = 0;     // 16 bits
  parameter int HDR_SLID_LSB  = 16;    // 16 bits
  parameter int HDR_SL_LSB    = 32;    // 4 bits
  parameter int HDR_QP_LSB    = 36;    // 24 bits
  parameter int HDR_DESC_LSB  = 64;    // 32 bits
  parameter int HDR_FLOW_LSB  = 96;    // 20 bits

  // ---------------------------------------------------------------------------
  // Forwarding table entry (16 bits, four to a 64-bit row)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       adaptive;
    logic [5:0] port;
    logic [7:0] group;
  } lft_entry_t;

  // Group table candidate (8 bits, four to a 32-bit word)
  typedef struct packed {
    logic       valid;
    logic       reserved;
    logic [5:0] port;
  } candidate_t;

  // ---------------------------------------------------------------------------
  // Partition configuration write targets (cfg_wr_target)
  // ---------------------------------------------------------------------------
  parameter logic [2:0] WR_LFT      = 3'd0;
  parameter logic [2:0] WR_GROUP    = 3'd1;
  parameter logic [2:0] WR_SL2VL    = 3'd2;
  parameter logic [2:0] WR_HOQ      = 3'd3;
  parameter logic [2:0] WR_LIFETIME = 3'd4;

  // ---------------------------------------------------------------------------
  // Configuration packet targets (header word bits 31:28)
  // ---------------------------------------------------------------------------
  parameter logic [3:0] CFG_LFT       = 4'h1;
  parameter logic [3:0] CFG_GROUP     = 4'h2;
  parameter logic [3:0] CFG_SL2VL     = 4'h3;
  parameter logic [3:0] CFG_HOQ       = 4'h4;
  parameter logic [3:0] CFG_LIFETIME  = 4'h5;
  parameter logic [3:0] CFG_THRESHOLD = 4'h8;
  parameter logic [3:0] CFG_DECAY     = 4'h9;
  parameter logic [3:0] CFG_PENALTY   = 4'hA;
  parameter logic [3:0] CFG_PRESCALE  = 4'hB;

endpackage
