// =============================================================================
// scan_top_tb.sv : scan shift testbench of the top netlist
// =============================================================================
`timescale 1ns / 1ps

module scan_top_tb;

  localparam real PERIOD = 10.0;

  logic        core_clk = 1'b0;
  logic        tick_clk = 1'b0;
  logic        start    = 1'b0;
  logic [72:0] scan_in;
  logic [72:0] scan_out;
  logic        core_done;
  logic        tick_done;

  // Both clocks at 100 MHz, tick_clk a third of a period behind
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD / 3);
    forever #(PERIOD / 2) tick_clk = ~tick_clk;
  end

  // Top in shift, functional inputs idle
  rtu_top dut (
    .core_clk      (core_clk),
    .tick_clk      (tick_clk),
    .core_rst_n    (1'b0),
    .tick_rst_n    (1'b0),
    .hdr_valid     ('0),
    .hdr_data      ('0),
    .hdr_ready     (),
    .cred_level    ('0),
    .cred_vl_ready ('0),
    .tx_valid      (),
    .tx_drop       (),
    .tx_vl         (),
    .tx_desc       (),
    .tx_ready      ('0),
    .dec_valid     (),
    .dec_drop      (),
    .dec_port      (),
    .dec_vl        (),
    .dec_desc      (),
    .dec_ready     ('0),
    .enq_valid     ('0),
    .enq_vl        ('0),
    .enq_desc      ('0),
    .enq_ready     (),
    .stat_w_in     ('0),
    .stat_e_in     ('0),
    .stat_w_out    (),
    .stat_e_out    (),
    .cfg_valid     (1'b0),
    .cfg_sop       (1'b0),
    .cfg_data      ('0),
    .cfg_ready     (),
    .unit_id       ('0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Partition chains and the top's own core_clk chains
  scan_chain_check #(
    .FIRST  (0),
    .CHAINS (72)
  ) u_core (
    .clk      (core_clk),
    .start    (start),
    .scan_in  (scan_in[71:0]),
    .scan_out (scan_out[71:0]),
    .done     (core_done)
  );

  scan_chain_check #(
    .FIRST  (72),
    .CHAINS (1)
  ) u_tick (
    .clk      (tick_clk),
    .start    (start),
    .scan_in  (scan_in[72]),
    .scan_out (scan_out[72]),
    .done     (tick_done)
  );

  initial begin
    int errors;
    repeat (2) @(negedge core_clk);
    start = 1'b1;
    wait (core_done && tick_done);
    errors = u_core.errors + u_tick.errors;
    if (errors == 0)
      $display("scan: PASS rtu_top, 73 chains");
    else
      $error("scan: FAIL rtu_top, %0d errors", errors);
    $finish;
  end

endmodule
