// =============================================================================
// rtu_status.sv : status ring registers and merged column copies
// =============================================================================
module rtu_status
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Ring
  input  logic [255:0]         stat_w_in,
  input  logic [191:0]         stat_e_in,
  output logic [191:0]         stat_w_out,
  output logic [255:0]         stat_e_out,

  // Own ports, port j in byte j
  input  logic [63:0]          stat_local,

  // Limiter, slot order
  input  logic [PORTS-1:0]     damp,
  input  logic [3:0]           penalty,

  // Column copies, slot order
  output logic [3:0][511:0]    stat_copy
);

  // ---------------------------------------------------------------------------
  // Ring input and own status registers
  // ---------------------------------------------------------------------------
  logic [255:0] west_q;
  logic [191:0] east_q;
  logic [63:0]  own_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_q <= '0;
      east_q <= '0;
      own_q  <= '0;
    end else begin
      west_q <= stat_w_in;
      east_q <= stat_e_in;
      own_q  <= stat_local;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_e_out <= '0;
      stat_w_out <= '0;
    end else begin
      stat_e_out <= {west_q[191:0], own_q};
      stat_w_out <= {east_q[127:0], own_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Slot order
  // ---------------------------------------------------------------------------
  // Slots 1 to 3 come from the east, slots 4 to 7 from the west (unit - k is
  // slot 8 - k), so the vector needs no rotation by unit_id.
  logic [511:0] slot_status;

  assign slot_status = {west_q[63:0], west_q[127:64], west_q[191:128], west_q[255:192], east_q, own_q};

  // ---------------------------------------------------------------------------
  // Damping
  // ---------------------------------------------------------------------------
  logic [511:0] merged;

  for (genvar b = 0; b < PORTS; b++) begin : gen_merge
    logic [3:0] credit;
    logic [4:0] reduced;
    logic [3:0] damped_credit;

    assign credit = slot_status[8*b+4 +: 4];
    assign reduced = {1'b0, credit} - {1'b0, penalty};
    assign damped_credit = reduced[4] ? 4'd0 : reduced[3:0];
    assign merged[8*b+4 +: 4] = damp[b] ? damped_credit : credit;
    assign merged[8*b +: 4] = slot_status[8*b +: 4];
  end

  // ---------------------------------------------------------------------------
  // Column copies
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_copy <= '0;
    end else begin
      stat_copy <= {4{merged}};
    end
  end

endmodule
