// =============================================================================
// proof_fakeregfile_128x64.v : two-state link array model for mutant proofs
// =============================================================================
// For the mutant proofs only. It is macros/fakeregfile_128x64.v without its
// unknowns: a read edge loads the addressed word, also at an edge that
// writes the same address (the old word), so that both designs of a proof
// read the same value where the behavioural model gives x.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
