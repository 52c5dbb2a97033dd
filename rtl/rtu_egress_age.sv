// =============================================================================
// rtu_egress_age.sv : lifetime limit compare
// =============================================================================
module rtu_egress_age (
  input  logic [15:0] now,
  input  logic [15:0] stamp,
  input  logic [15:0] limit,
  output logic        expired
);

  // Only the two carries of the sum are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        wrapped;
  logic        over;

  // (now - stamp) mod 2**16 > limit, without two carry chains in series: the
  // three-operand sum now - stamp - limit - 1 is checked against 2**16 when the
  // age wraps, and against 2**17 otherwise.
  assign sum     = {2'b00, now} + {2'b00, ~stamp} + {2'b00, ~limit} + 18'd1;
  assign wrapped = now < stamp;
  assign over    = wrapped ? (sum[17] || sum[16]) : sum[17];

  assign expired = (limit != 16'd0) && over;

endmodule
