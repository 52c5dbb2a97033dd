// =============================================================================
// rtu_timebase.sv : tick toggle, prescaler and time base
// =============================================================================
module rtu_timebase (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        tick_clk,
  input  logic        tick_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  prescale,
  output logic [15:0] now
);

  // ---------------------------------------------------------------------------
  // Tick domain
  // ---------------------------------------------------------------------------
  logic toggle;

  always_ff @(posedge tick_clk) begin
    if (!tick_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing and change detect
  // ---------------------------------------------------------------------------
  // The synchronizer and the previous-value register keep following the
  // toggle through a core reset. Clearing them would turn the first sample
  // after the reset into a false tick.
  logic toggle_sync;
  logic toggle_seen;
  logic tick;

  rtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_sync;
  end

  assign tick = toggle_sync ^ toggle_seen;

  // ---------------------------------------------------------------------------
  // Prescaler
  // ---------------------------------------------------------------------------
  // Fifteen bits, because prescale can ask for the low 15 to be all ones
  logic [14:0] prescaler;
  logic [14:0] prescale_mask;
  logic        advance;

  assign prescale_mask = 15'((16'd1 << prescale) - 16'd1);
  assign advance = tick && ((prescaler | ~prescale_mask) == '1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prescaler <= '0;
    end else if (tick) begin
      prescaler <= prescaler + 15'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------
  logic now_clk;

  rtu_clock_gate u_now_gate (
    .clk         (core_clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gclk        (now_clk)
  );

  always_ff @(posedge now_clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

endmodule
