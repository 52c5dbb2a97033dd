// =============================================================================
// reset_port_tb.sv : four-state reset testbench of the partition
// =============================================================================
`timescale 1ns / 1ps

module reset_port_tb;

  import reset_check_pkg::*;

  localparam real PERIOD         = 1.111;
  localparam int  RESET_CYCLES   = 16;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  RELEASE_CYCLES = 256;

  logic         core_clk = 1'b0;
  logic         rst_n    = 1'b0;
  logic         hdr_ready;
  logic         tx_valid;
  logic         tx_drop;
  logic         dec_valid;
  logic         dec_drop;
  logic [7:0]   enq_ready;
  logic         cfg_wr_ready;
  logic         choice_valid;
  logic [7:0]   stat_local;
  logic [7:0]   scan_out;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Inputs idle, downstream ready
  rtu_port dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .hdr_valid     (1'b0),
    .hdr_data      ('0),
    .hdr_ready     (hdr_ready),
    .cred_level    (4'd8),
    .cred_vl_ready ('1),
    .tx_valid      (tx_valid),
    .tx_drop       (tx_drop),
    .tx_vl         (),
    .tx_desc       (),
    .tx_ready      (1'b1),
    .dec_valid     (dec_valid),
    .dec_drop      (dec_drop),
    .dec_port      (),
    .dec_vl        (),
    .dec_desc      (),
    .dec_ready     (1'b1),
    .enq_valid     (1'b0),
    .enq_vl        ('0),
    .enq_desc      ('0),
    .enq_ready     (enq_ready),
    .stat_copy     ('0),
    .stat_local    (stat_local),
    .choice_valid  (choice_valid),
    .choice_port   (),
    .unit_id       (3'd2),
    .now           ('0),
    .cfg_wr_valid  (1'b0),
    .cfg_wr_target ('0),
    .cfg_wr_addr   ('0),
    .cfg_wr_data   ('0),
    .cfg_wr_ready  (cfg_wr_ready),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Outputs under check
  output_check checks[9];

  initial begin
    checks[0] = new("hdr_ready",    1);
    checks[1] = new("tx_valid",     1);
    checks[2] = new("tx_drop",      0);
    checks[3] = new("dec_valid",    1);
    checks[4] = new("dec_drop",     0);
    checks[5] = new("enq_ready",    1);
    checks[6] = new("cfg_wr_ready", 0);
    checks[7] = new("choice_valid", 1);
    checks[8] = new("stat_local",   0);
  end

  task automatic observe(int cycle, bit checked, bit in_reset);
    checks[0].observe(cycle, checked, in_reset, $isunknown(hdr_ready),    |hdr_ready);
    checks[1].observe(cycle, checked, in_reset, $isunknown(tx_valid),     |tx_valid);
    checks[2].observe(cycle, checked, in_reset, $isunknown(tx_drop),      |tx_drop);
    checks[3].observe(cycle, checked, in_reset, $isunknown(dec_valid),    |dec_valid);
    checks[4].observe(cycle, checked, in_reset, $isunknown(dec_drop),     |dec_drop);
    checks[5].observe(cycle, checked, in_reset, $isunknown(enq_ready),    |enq_ready);
    checks[6].observe(cycle, checked, in_reset, $isunknown(cfg_wr_ready), |cfg_wr_ready);
    checks[7].observe(cycle, checked, in_reset, $isunknown(choice_valid), |choice_valid);
    checks[8].observe(cycle, checked, in_reset, $isunknown(stat_local),   |stat_local);
  endtask

  // Reset from the first edge, checks from the end of the settling cycles
  initial begin
    int errors;
    for (int cycle = 1; cycle <= RESET_CYCLES + RELEASE_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      observe(cycle, cycle >= SETTLE_CYCLES, cycle < RESET_CYCLES);
    end

    errors = 0;
    foreach (checks[i])
      errors += checks[i].report();
    if (errors == 0)
      $display("reset: PASS rtu_port, %0d outputs known from cycle %0d", $size(checks), SETTLE_CYCLES);
    else
      $error("reset: FAIL rtu_port, %0d failed observations", errors);
    $finish;
  end

endmodule
