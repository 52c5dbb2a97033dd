// =============================================================================
// rtu_egress_age.sv : lifetime limit compare
// =============================================================================
module rtu_egress_age (
  input  logic [15:0] now,
  input  logic [15:0] stamp,
  input  logic [15:0] limit,
  output logic        expired
);

  logic [15:0] age;

  // Age wraps with the time base
  assign age = now - stamp;

  assign expired = (limit != 16'd0) && (age > limit);

endmodule
