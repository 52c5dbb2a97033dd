// =============================================================================
// macro_models_unknown.v : a bad case for the four-state testbench runs
// =============================================================================
// The macro models with every read unknown, as a macro that never
// returns its word would be. The testbench must fail on the RTL with them.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);
  always @(posedge clk)
    rd_out <= {64{1'bx}};
endmodule

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);
  always @(posedge clk)
    rd_out <= {128{1'bx}};
endmodule

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);
  always @(posedge clk)
    rd_out <= {32{1'bx}};
endmodule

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
  always @(posedge rclk)
    rdata_out <= {64{1'bx}};
endmodule
