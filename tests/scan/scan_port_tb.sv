// =============================================================================
// scan_port_tb.sv : scan shift testbench of the partition netlist
// =============================================================================
`timescale 1ns / 1ps

module scan_port_tb;

  localparam real PERIOD = 10.0;

  logic       core_clk = 1'b0;
  logic       start    = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       done;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Partition in shift, functional inputs idle
  rtu_port dut (
    .core_clk      (core_clk),
    .rst_n         (1'b0),
    .hdr_valid     (1'b0),
    .hdr_data      ('0),
    .hdr_ready     (),
    .cred_level    ('0),
    .cred_vl_ready ('0),
    .tx_valid      (),
    .tx_drop       (),
    .tx_vl         (),
    .tx_desc       (),
    .tx_ready      (1'b0),
    .dec_valid     (),
    .dec_drop      (),
    .dec_port      (),
    .dec_vl        (),
    .dec_desc      (),
    .dec_ready     (1'b0),
    .enq_valid     (1'b0),
    .enq_vl        ('0),
    .enq_desc      ('0),
    .enq_ready     (),
    .stat_copy     ('0),
    .stat_local    (),
    .choice_valid  (),
    .choice_port   (),
    .unit_id       ('0),
    .now           ('0),
    .cfg_wr_valid  (1'b0),
    .cfg_wr_target ('0),
    .cfg_wr_addr   ('0),
    .cfg_wr_data   ('0),
    .cfg_wr_ready  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_chain_check #(
    .FIRST  (0),
    .CHAINS (8)
  ) u_check (
    .clk      (core_clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    repeat (2) @(negedge core_clk);
    start = 1'b1;
    wait (done);
    if (u_check.errors == 0)
      $display("scan: PASS rtu_port, 8 chains");
    else
      $error("scan: FAIL rtu_port, %0d errors", u_check.errors);
    $finish;
  end

endmodule
