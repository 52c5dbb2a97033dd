// =============================================================================
// rtu_egress_arbiter.sv : discard-first round-robin VL arbiter
// =============================================================================
module rtu_egress_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] discard,
  input  logic [7:0] transmit,
  input  logic       advance,
  output logic       grant_valid,
  output logic       grant_discard,
  output logic [7:0] grant,
  output logic [2:0] grant_index
);

  logic [7:0] request;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [7:0] above_q;
  logic [7:0] above_next;

  // Discards ahead of transmissions
  assign grant_discard = |discard;
  assign request       = grant_discard ? discard : transmit;
  assign grant_valid   = |request;

  // Lowest request above the last grant, else the lowest
  assign masked     = request & above_q;
  assign candidates = (|masked) ? masked : request;

  always_comb begin
    grant = '0;
    for (int v = 0; v < 8; v++) begin
      grant[v] = candidates[v] && !(|(candidates & ((8'd1 << v) - 8'd1)));
    end
  end

  always_comb begin
    grant_index = '0;
    for (int v = 0; v < 8; v++) begin
      grant_index = grant_index | (grant[v] ? 3'(v) : 3'd0);
    end
  end

  always_comb begin
    above_next = '0;
    for (int v = 1; v < 8; v++) begin
      above_next[v] = above_next[v-1] | grant[v-1];
    end
  end

  // Round-robin pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance) begin
      above_q <= above_next;
    end
  end

endmodule
