// =============================================================================
// rtu_reset.sv : reset synchronizers for both clocks
// =============================================================================
module rtu_reset (
  input  logic core_clk,
  input  logic tick_clk,
  input  logic core_rst_n,
  input  logic tick_rst_n,
  output logic core_sync_rst_n,
  output logic port_rst_n,
  output logic tick_sync_rst_n
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  // Each raw reset clears its synchronizer through the flops' synchronous
  // reset and is released by the constant data input. This is safe because a
  // reset is held for at least 8 cycles of its clock.
  rtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_sync_rst_n)
  );

  rtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_tick_sync (
    .clk   (tick_clk),
    .rst_n (tick_rst_n),
    .d     (1'b1),
    .q     (tick_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Partition reset
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      port_rst_n <= 1'b0;
    end else begin
      port_rst_n <= 1'b1;
    end
  end

endmodule
