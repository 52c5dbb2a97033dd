// =============================================================================
// sram_gate_pin.sv : edge count at one SRAM clock pin
// =============================================================================
module sram_gate_pin #(
  parameter string NAME = "pin"
) (
  input logic clk,
  input logic pin,
  input logic allowed
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned rises     = 0;
  int unsigned unknowns  = 0;
  int unsigned edges     = 0;
  int unsigned accesses  = 0;
  int unsigned checked   = 0;
  int unsigned skipped   = 0;
  int unsigned misses    = 0;
  logic        expected  = 1'bx;
  realtime     edge_time = 0;

  // Pin edges
  always @(pin) begin
    if (pin === 1'b1)
      rises++;
    else if (pin !== 1'b0)
      unknowns++;
  end

  // Allowance at the rising edge
  always @(posedge clk) begin
    expected  <= allowed;
    edge_time <= $realtime;
  end

  // The rises are counted from one falling edge to the next, which keeps the
  // count clear of the delta race between the core clock and the gated clock
  // at the rising edge. A cycle with an unknown allowance (before reset) is
  // skipped.
  always @(negedge clk) begin
    if (expected === 1'b0 || expected === 1'b1) begin
      checked++;
      edges    += rises;
      accesses += 32'(expected);
      if (unknowns != 0) begin
        misses++;
        $error("sram gate: %m (%s): clock pin unknown after the rising edge at %0.1f ns", NAME,
               edge_time);
      end else if (rises != 32'(expected)) begin
        misses++;
        $error("sram gate: %m (%s): %0d rises at the rising edge at %0.1f ns, %0d allowed", NAME, rises,
               edge_time, expected);
      end
    end else begin
      skipped++;
    end
    rises    = 0;
    unknowns = 0;
  end

endmodule
