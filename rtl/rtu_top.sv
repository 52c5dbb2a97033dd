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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst_n;
  logic port_rst_n;
  logic tick_sync_rst_n;

  rtu_reset u_reset (
    .core_clk        (core_clk),
    .tick_clk        (tick_clk),
    .core_rst_n      (core_rst_n),
    .tick_rst_n      (tick_rst_n),
    .core_sync_rst_n (rst_n),
    .port_rst_n      (port_rst_n),
    .tick_sync_rst_n (tick_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Unit number
  // ---------------------------------------------------------------------------
  logic [2:0] unit_id_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      unit_id_q <= '0;
    end else begin
      unit_id_q <= unit_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [UNIT_PORTS-1:0] cfg_wr_valid;
  logic [2:0]            cfg_wr_target;
  logic [9:0]            cfg_wr_addr;
  logic [63:0]           cfg_wr_data;
  logic [UNIT_PORTS-1:0] cfg_wr_ready;
  logic [7:0]            threshold;
  logic [3:0]            decay_shift;
  logic [3:0]            penalty;
  logic [3:0]            prescale;

  rtu_cfg_decoder u_cfg_decoder (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_sop       (cfg_sop),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready),
    .threshold     (threshold),
    .decay_shift   (decay_shift),
    .penalty       (penalty),
    .prescale      (prescale)
  );

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------
  logic [15:0] now;

  rtu_timebase u_timebase (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .tick_clk   (tick_clk),
    .tick_rst_n (tick_sync_rst_n),
    .scan_en    (scan_en),
    .prescale   (prescale),
    .now        (now)
  );

  // ---------------------------------------------------------------------------
  // Limiter
  // ---------------------------------------------------------------------------
  logic [UNIT_PORTS-1:0]   choice_valid;
  logic [6*UNIT_PORTS-1:0] choice_port;
  logic [PORTS-1:0]        damp;

  rtu_limiter u_limiter (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .unit_id      (unit_id_q),
    .choice_valid (choice_valid),
    .choice_port  (choice_port),
    .threshold    (threshold),
    .decay_shift  (decay_shift),
    .damp         (damp)
  );

  // ---------------------------------------------------------------------------
  // Status exchange
  // ---------------------------------------------------------------------------
  // Column copy i feeds u_port_i and u_port_(i+4), which must be placed
  // facing each other across the central channel.
  logic [8*UNIT_PORTS-1:0] stat_local;
  logic [3:0][511:0]       stat_copy;

  rtu_status u_status (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .stat_w_in  (stat_w_in),
    .stat_e_in  (stat_e_in),
    .stat_w_out (stat_w_out),
    .stat_e_out (stat_e_out),
    .stat_local (stat_local),
    .damp       (damp),
    .penalty    (penalty),
    .stat_copy  (stat_copy)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The top's own chains (bits 64 to 72) are stitched after placement, so
  // their outputs are tied low here and their inputs are not yet used.
  assign scan_out[72:64] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] scan_in_top;
  assign scan_in_top = scan_in[72:64];
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Port 0
  // ---------------------------------------------------------------------------
  rtu_port u_port_0 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n),
    .hdr_valid     (hdr_valid[0]),
    .hdr_data      (hdr_data[0 +: 128]),
    .hdr_ready     (hdr_ready[0]),
    .cred_level    (cred_level[0 +: 4]),
    .cred_vl_ready (cred_vl_ready[0 +: 8]),
    .tx_valid      (tx_valid[0]),
    .tx_drop       (tx_drop[0]),
    .tx_vl         (tx_vl[0 +: 3]),
    .tx_desc       (tx_desc[0 +: 32]),
    .tx_ready      (tx_ready[0]),
    .dec_valid     (dec_valid[0]),
    .dec_drop      (dec_drop[0]),
    .dec_port      (dec_port[0 +: 6]),
    .dec_vl        (dec_vl[0 +: 3]),
    .dec_desc      (dec_desc[0 +: 32]),
    .dec_ready     (dec_ready[0]),
    .enq_valid     (enq_valid[0]),
    .enq_vl        (enq_vl[0 +: 3]),
    .enq_desc      (enq_desc[0 +: 32]),
    .enq_ready     (enq_ready[0 +: 8]),
    .stat_copy     (stat_copy[0]),
    .stat_local    (stat_local[0 +: 8]),
    .choice_valid  (choice_valid[0]),
    .choice_port   (choice_port[0 +: 6]),
    .unit_id       (unit_id_q),
    .now           (now),
    .cfg_wr_valid  (cfg_wr_valid[0]),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: 8]),
    .scan_out      (scan_out[0 +: 8])
  );

  // ---------------------------------------------------------------------------
  // Port 1
  // ---------------------------------------------------------------------------
  rtu_port u_port_1 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n),
    .hdr_valid     (hdr_valid[1]),
    .hdr_data      (hdr_data[128 +: 128]),
    .hdr_ready     (hdr_ready[1]),
    .cred_level    (cred_level[4 +: 4]),
    .cred_vl_ready (cred_vl_ready[8 +: 8]),
    .tx_valid      (tx_valid[1]),
    .tx_drop       (tx_drop[1]),
    .tx_vl         (tx_vl[3 +: 3]),
    .tx_desc       (tx_desc[32 +: 32]),
    .tx_ready      (tx_ready[1]),
    .dec_valid     (dec_valid[1]),
    .dec_drop      (dec_drop[1]),
    .dec_port      (dec_port[6 +: 6]),
    .dec_vl        (dec_vl[3 +: 3]),
    .dec_desc      (dec_desc[32 +: 32]),
    .dec_ready     (dec_ready[1]),
    .enq_valid     (enq_valid[1]),
    .enq_vl        (enq_vl[3 +: 3]),
    .enq_desc      (enq_desc[32 +: 32]),
    .enq_ready     (enq_ready[8 +: 8]),
    .stat_copy     (stat_copy[1]),
    .stat_local    (stat_local[8 +: 8]),
    .choice_valid  (choice_valid[1]),
    .choice_port   (choice_port[6 +: 6]),
    .unit_id       (unit_id_q),
    .now           (now),
    .cfg_wr_valid  (cfg_wr_valid[1]),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 +: 8]),
    .scan_out      (scan_out[8 +: 8])
  );

  // ---------------------------------------------------------------------------
  // Port 2
  // ---------------------------------------------------------------------------
  rtu_port u_port_2 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n),
    .hdr_valid     (hdr_valid[2]),
    .hdr_data      (hdr_data[256 +: 128]),
    .hdr_ready     (hdr_ready[2]),
    .cred_level    (cred_level[8 +: 4]),
    .cred_vl_ready (cred_vl_ready[16 +: 8]),
    .tx_valid      (tx_valid[2]),
    .tx_drop       (tx_drop[2]),
    .tx_vl         (tx_vl[6 +: 3]),
    .tx_desc       (tx_desc[64 +: 32]),
    .tx_ready      (tx_ready[2]),
    .dec_valid     (dec_valid[2]),
    .dec_drop      (dec_drop[2]),
    .dec_port      (dec_port[12 +: 6]),
    .dec_vl        (dec_vl[6 +: 3]),
    .dec_desc      (dec_desc[64 +: 32]),
    .dec_ready     (dec_ready[2]),
    .enq_valid     (enq_valid[2]),
    .enq_vl        (enq_vl[6 +: 3]),
    .enq_desc      (enq_desc[64 +: 32]),
    .enq_ready     (enq_ready[16 +: 8]),
    .stat_copy     (stat_copy[2]),
    .stat_local    (stat_local[16 +: 8]),
    .choice_valid  (choice_valid[2]),
    .choice_port   (choice_port[12 +: 6]),
    .unit_id       (unit_id_q),
    .now           (now),
    .cfg_wr_valid  (cfg_wr_valid[2]),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16 +: 8]),
    .scan_out      (scan_out[16 +: 8])
  );

  // ---------------------------------------------------------------------------
  // Port 3
  // ---------------------------------------------------------------------------
  rtu_port u_port_3 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n),
    .hdr_valid     (hdr_valid[3]),
    .hdr_data      (hdr_data[384 +: 128]),
    .hdr_ready     (hdr_ready[3]),
    .cred_level    (cred_level[12 +: 4]),
    .cred_vl_ready (cred_vl_ready[24 +: 8]),
    .tx_valid      (tx_valid[3]),
    .tx_drop       (tx_drop[3]),
    .tx_vl         (tx_vl[9 +: 3]),
    .tx_desc       (tx_desc[96 +: 32]),
    .tx_ready      (tx_ready[3]),
    .dec_valid     (dec_valid[3]),
    .dec_drop      (dec_drop[3]),
    .dec_port      (dec_port[18 +: 6]),
    .dec_vl        (dec_vl[9 +: 3]),
    .dec_desc      (dec_desc[96 +: 32]),
    .dec_ready     (dec_ready[3]),
    .enq_valid     (enq_valid[3]),
    .enq_vl        (enq_vl[9 +: 3]),
    .enq_desc      (enq_desc[96 +: 32]),
    .enq_ready     (enq_ready[24 +: 8]),
    .stat_copy     (stat_copy[3]),
    .stat_local    (stat_local[24 +: 8]),
    .choice_valid  (choice_valid[3]),
    .choice_port   (choice_port[18 +: 6]),
    .unit_id       (unit_id_q),
    .now           (now),
    .cfg_wr_valid  (cfg_wr_valid[3]),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24 +: 8]),
    .scan_out      (scan_out[24 +: 8])
  );

  // ---------------------------------------------------------------------------
  // Port 4
  // ---------------------------------------------------------------------------
  rtu_port u_port_4 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n),
    .hdr_valid     (hdr_valid[4]),
    .hdr_data      (hdr_data[512 +: 128]),
    .hdr_ready     (hdr_ready[4]),
    .cred_level    (cred_level[16 +: 4]),
    .cred_vl_ready (cred_vl_ready[32 +: 8]),
    .tx_valid      (tx_valid[4]),
    .tx_drop       (tx_drop[4]),
    .tx_vl         (tx_vl[12 +: 3]),
    .tx_desc       (tx_desc[128 +: 32]),
    .tx_ready      (tx_ready[4]),
    .dec_valid     (dec_valid[4]),
    .dec_drop      (dec_drop[4]),
    .dec_port      (dec_port[24 +: 6]),
    .dec_vl        (dec_vl[12 +: 3]),
    .dec_desc      (dec_desc[128 +: 32]),
    .dec_ready     (dec_ready[4]),
    .enq_valid     (enq_valid[4]),
    .enq_vl        (enq_vl[12 +: 3]),
    .enq_desc      (enq_desc[128 +: 32]),
    .enq_ready     (enq_ready[32 +: 8]),
    .stat_copy     (stat_copy[0]),
    .stat_local    (stat_local[32 +: 8]),
    .choice_valid  (choice_valid[4]),
    .choice_port   (choice_port[24 +: 6]),
    .unit_id       (unit_id_q),
    .now           (now),
    .cfg_wr_valid  (cfg_wr_valid[4]),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[32 +: 8]),
    .scan_out      (scan_out[32 +: 8])
  );

  // ---------------------------------------------------------------------------
  // Port 5
  // ---------------------------------------------------------------------------
  rtu_port u_port_5 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n),
    .hdr_valid     (hdr_valid[5]),
    .hdr_data      (hdr_data[640 +: 128]),
    .hdr_ready     (hdr_ready[5]),
    .cred_level    (cred_level[20 +: 4]),
    .cred_vl_ready (cred_vl_ready[40 +: 8]),
    .tx_valid      (tx_valid[5]),
    .tx_drop       (tx_drop[5]),
    .tx_vl         (tx_vl[15 +: 3]),
    .tx_desc       (tx_desc[160 +: 32]),
    .tx_ready      (tx_ready[5]),
    .dec_valid     (dec_valid[5]),
    .dec_drop      (dec_drop[5]),
    .dec_port      (dec_port[30 +: 6]),
    .dec_vl        (dec_vl[15 +: 3]),
    .dec_desc      (dec_desc[160 +: 32]),
    .dec_ready     (dec_ready[5]),
    .enq_valid     (enq_valid[5]),
    .enq_vl        (enq_vl[15 +: 3]),
    .enq_desc      (enq_desc[160 +: 32]),
    .enq_ready     (enq_ready[40 +: 8]),
    .stat_copy     (stat_copy[1]),
    .stat_local    (stat_local[40 +: 8]),
    .choice_valid  (choice_valid[5]),
    .choice_port   (choice_port[30 +: 6]),
    .unit_id       (unit_id_q),
    .now           (now),
    .cfg_wr_valid  (cfg_wr_valid[5]),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[40 +: 8]),
    .scan_out      (scan_out[40 +: 8])
  );

  // ---------------------------------------------------------------------------
  // Port 6
  // ---------------------------------------------------------------------------
  rtu_port u_port_6 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n),
    .hdr_valid     (hdr_valid[6]),
    .hdr_data      (hdr_data[768 +: 128]),
    .hdr_ready     (hdr_ready[6]),
    .cred_level    (cred_level[24 +: 4]),
    .cred_vl_ready (cred_vl_ready[48 +: 8]),
    .tx_valid      (tx_valid[6]),
    .tx_drop       (tx_drop[6]),
    .tx_vl         (tx_vl[18 +: 3]),
    .tx_desc       (tx_desc[192 +: 32]),
    .tx_ready      (tx_ready[6]),
    .dec_valid     (dec_valid[6]),
    .dec_drop      (dec_drop[6]),
    .dec_port      (dec_port[36 +: 6]),
    .dec_vl        (dec_vl[18 +: 3]),
    .dec_desc      (dec_desc[192 +: 32]),
    .dec_ready     (dec_ready[6]),
    .enq_valid     (enq_valid[6]),
    .enq_vl        (enq_vl[18 +: 3]),
    .enq_desc      (enq_desc[192 +: 32]),
    .enq_ready     (enq_ready[48 +: 8]),
    .stat_copy     (stat_copy[2]),
    .stat_local    (stat_local[48 +: 8]),
    .choice_valid  (choice_valid[6]),
    .choice_port   (choice_port[36 +: 6]),
    .unit_id       (unit_id_q),
    .now           (now),
    .cfg_wr_valid  (cfg_wr_valid[6]),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[48 +: 8]),
    .scan_out      (scan_out[48 +: 8])
  );

  // ---------------------------------------------------------------------------
  // Port 7
  // ---------------------------------------------------------------------------
  rtu_port u_port_7 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n),
    .hdr_valid     (hdr_valid[7]),
    .hdr_data      (hdr_data[896 +: 128]),
    .hdr_ready     (hdr_ready[7]),
    .cred_level    (cred_level[28 +: 4]),
    .cred_vl_ready (cred_vl_ready[56 +: 8]),
    .tx_valid      (tx_valid[7]),
    .tx_drop       (tx_drop[7]),
    .tx_vl         (tx_vl[21 +: 3]),
    .tx_desc       (tx_desc[224 +: 32]),
    .tx_ready      (tx_ready[7]),
    .dec_valid     (dec_valid[7]),
    .dec_drop      (dec_drop[7]),
    .dec_port      (dec_port[42 +: 6]),
    .dec_vl        (dec_vl[21 +: 3]),
    .dec_desc      (dec_desc[224 +: 32]),
    .dec_ready     (dec_ready[7]),
    .enq_valid     (enq_valid[7]),
    .enq_vl        (enq_vl[21 +: 3]),
    .enq_desc      (enq_desc[224 +: 32]),
    .enq_ready     (enq_ready[56 +: 8]),
    .stat_copy     (stat_copy[3]),
    .stat_local    (stat_local[56 +: 8]),
    .choice_valid  (choice_valid[7]),
    .choice_port   (choice_port[42 +: 6]),
    .unit_id       (unit_id_q),
    .now           (now),
    .cfg_wr_valid  (cfg_wr_valid[7]),
    .cfg_wr_target (cfg_wr_target),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_ready  (cfg_wr_ready[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[56 +: 8]),
    .scan_out      (scan_out[56 +: 8])
  );

endmodule
