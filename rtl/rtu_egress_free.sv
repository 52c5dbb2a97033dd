// =============================================================================
// rtu_egress_free.sv : free map and entry allocation of the link array
// =============================================================================
module rtu_egress_free #(
  parameter int RESERVED = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  output logic [6:0] entry,
  input  logic       release_valid,
  input  logic [6:0] release_entry
);

  localparam int GROUPS = 8;

  logic [127:0]             free_q;
  logic [127:0]             found;
  logic [127:0]             returned;
  logic [GROUPS-1:0]        group_any;
  logic [3:0]               group_index [GROUPS];
  logic [GROUPS-1:0]        candidate_valid_q;
  logic [3:0]               candidate_q [GROUPS];
  logic [GROUPS-1:0]        pick;
  logic [GROUPS-1:0]        reload;
  logic                     release_valid_q;
  logic [6:0]               release_entry_q;

  // Freed entries rejoin the map one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
      release_entry_q <= '0;
    end else begin
      release_valid_q <= release_valid;
      release_entry_q <= release_entry;
    end
  end

  assign returned = release_valid_q ? (128'd1 << release_entry_q) : '0;

  // Lowest free entry of each group of 16
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_index[g] = '0;
      for (int i = 0; i < 16; i++) begin
        found[16*g+i] = free_q[16*g+i] && !(|(free_q[16*g +: 16] & ((16'd1 << i) - 16'd1)));
        group_index[g] = group_index[g] | (found[16*g+i] ? 4'(i) : 4'd0);
      end
      group_any[g] = |free_q[16*g +: 16];
    end
  end

  // Allocation from the first group with a candidate
  always_comb begin
    pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick[g] = candidate_valid_q[g] && !(|(candidate_valid_q & ((8'd1 << g) - 8'd1)));
    end
  end

  always_comb begin
    entry      = '0;
    for (int g = 0; g < GROUPS; g++) begin
      entry      = entry | (pick[g] ? {3'(g), candidate_q[g]} : 7'd0);
    end
  end

  // Candidate refill from the map
  assign reload = ~candidate_valid_q | (take ? pick : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (reload[g]) begin
          candidate_valid_q[g] <= group_any[g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reload[g]) begin
        candidate_q[g] <= group_index[g];
      end
    end
  end

  // Free map, tail slots of the VLs taken at reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= ~((128'd1 << RESERVED) - 128'd1);
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        free_q[16*g +: 16] <= (free_q[16*g +: 16] & ~(reload[g] ? found[16*g +: 16] : 16'd0))
                              | returned[16*g +: 16];
      end
    end
  end

endmodule
