// =============================================================================
// reset_top_tb.sv : four-state reset testbench of the top
// =============================================================================
`timescale 1ns / 1ps

module reset_top_tb;

  import reset_check_pkg::*;

  localparam real CORE_PERIOD    = 1.111;
  localparam real TICK_PERIOD    = 10.0;
  localparam int  RESET_TICKS    = 12;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  RELEASE_CYCLES = 512;

  logic          core_clk   = 1'b0;
  logic          tick_clk   = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          tick_rst_n = 1'b0;
  logic [7:0]    hdr_ready;
  logic [7:0]    tx_valid;
  logic [7:0]    tx_drop;
  logic [7:0]    dec_valid;
  logic [7:0]    dec_drop;
  logic [63:0]   enq_ready;
  logic          cfg_ready;
  logic [191:0]  stat_w_out;
  logic [255:0]  stat_e_out;
  logic [72:0]   scan_out;
  int            cycle;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // tick_clk starts 0.3 ns behind, as an unrelated clock
  initial begin
    #0.3;
    forever #(TICK_PERIOD / 2) tick_clk = ~tick_clk;
  end

  // Inputs idle, downstream ready
  rtu_top dut (
    .core_clk      (core_clk),
    .tick_clk      (tick_clk),
    .core_rst_n    (core_rst_n),
    .tick_rst_n    (tick_rst_n),
    .hdr_valid     ('0),
    .hdr_data      ('0),
    .hdr_ready     (hdr_ready),
    .cred_level    ({8{4'd8}}),
    .cred_vl_ready ('1),
    .tx_valid      (tx_valid),
    .tx_drop       (tx_drop),
    .tx_vl         (),
    .tx_desc       (),
    .tx_ready      ('1),
    .dec_valid     (dec_valid),
    .dec_drop      (dec_drop),
    .dec_port      (),
    .dec_vl        (),
    .dec_desc      (),
    .dec_ready     ('1),
    .enq_valid     ('0),
    .enq_vl        ('0),
    .enq_desc      ('0),
    .enq_ready     (enq_ready),
    .stat_w_in     ('0),
    .stat_e_in     ('0),
    .stat_w_out    (stat_w_out),
    .stat_e_out    (stat_e_out),
    .cfg_valid     (1'b0),
    .cfg_sop       (1'b0),
    .cfg_data      ('0),
    .cfg_ready     (cfg_ready),
    .unit_id       (3'd2),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Outputs under check
  output_check checks[9];

  initial begin
    checks[0] = new("hdr_ready",  1);
    checks[1] = new("tx_valid",   1);
    checks[2] = new("tx_drop",    0);
    checks[3] = new("dec_valid",  1);
    checks[4] = new("dec_drop",   0);
    checks[5] = new("enq_ready",  1);
    checks[6] = new("cfg_ready",  1);
    checks[7] = new("stat_w_out", 1);
    checks[8] = new("stat_e_out", 1);
  end

  task automatic observe(int cycle, bit checked, bit in_reset);
    checks[0].observe(cycle, checked, in_reset, $isunknown(hdr_ready),  |hdr_ready);
    checks[1].observe(cycle, checked, in_reset, $isunknown(tx_valid),   |tx_valid);
    checks[2].observe(cycle, checked, in_reset, $isunknown(tx_drop),    |tx_drop);
    checks[3].observe(cycle, checked, in_reset, $isunknown(dec_valid),  |dec_valid);
    checks[4].observe(cycle, checked, in_reset, $isunknown(dec_drop),   |dec_drop);
    checks[5].observe(cycle, checked, in_reset, $isunknown(enq_ready),  |enq_ready);
    checks[6].observe(cycle, checked, in_reset, $isunknown(cfg_ready),  |cfg_ready);
    checks[7].observe(cycle, checked, in_reset, $isunknown(stat_w_out), |stat_w_out);
    checks[8].observe(cycle, checked, in_reset, $isunknown(stat_e_out), |stat_e_out);
  endtask

  // Both resets asserted from time 0 and released on their own clocks
  initial begin
    repeat (RESET_TICKS) @(negedge tick_clk);
    tick_rst_n = 1'b1;
  end

  initial begin
    int errors;
    int released;

    cycle = 0;
    while (!tick_rst_n) begin
      @(negedge core_clk);
      cycle++;
      observe(cycle, cycle >= SETTLE_CYCLES, 1'b1);
    end
    core_rst_n = 1'b1;
    released   = cycle;

    repeat (RELEASE_CYCLES) begin
      @(negedge core_clk);
      cycle++;
      observe(cycle, 1'b1, 1'b0);
    end

    errors = 0;
    foreach (checks[i])
      errors += checks[i].report();
    $display("reset: reset held for %0d core_clk and %0d tick_clk cycles", released, RESET_TICKS);
    if (errors == 0)
      $display("reset: PASS rtu_top, %0d outputs known from cycle %0d", $size(checks), SETTLE_CYCLES);
    else
      $error("reset: FAIL rtu_top, %0d failed observations", errors);
    $finish;
  end

endmodule
