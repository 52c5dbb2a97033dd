// =============================================================================
// fakeregfile_128x64.v : behavioural model of the 128 x 64 two-port array
// =============================================================================
// The model is pessimistic where the array's output is not defined:
//   - a read edge with ren_in low leaves rdata_out unknown;
//   - a read of the address that the write port writes at the same edge
//     leaves rdata_out unknown (the write port's inputs are sampled at the
//     read edge, which is exact while rclk and wclk are one clock, as in
//     the design);
//   - an unknown enable or address leaves rdata_out unknown, and an unknown
//     write enable or write address corrupts the words it may have written.
// A write stores the bits that wmask_in selects.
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
  integer i;

  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
      rdata_out <= {64{1'bx}};
    else if (wen_in !== 1'b0 && (^waddr_in === 1'bx || raddr_in == waddr_in))
      rdata_out <= {64{1'bx}};
    else
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (i = 0; i < 128; i = i + 1)
          mem[i] <= {64{1'bx}};
      end else begin
        mem[waddr_in] <= {64{1'bx}};
      end
    end
  end

endmodule
