// =============================================================================
// fakeram_256x128.v : behavioural model of the 256x128 SRAM macro
// =============================================================================
// The model is pessimistic where the macro's output is not defined:
//   - an edge with ce_in low leaves rd_out unknown (the kit's model does too);
//   - a write cycle reads the address being written, so rd_out is unknown
//     after it;
//   - an unknown ce_in, we_in or address on an enabled edge leaves rd_out
//     unknown and corrupts the words it may have written.
// A write stores wd_in in full (the kit's model ORs it into the old word).
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (i = 0; i < 256; i = i + 1)
            mem[i] <= {128{1'bx}};
        end else begin
          mem[addr_in] <= {128{1'bx}};
        end
      end
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {128{1'bx}};
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
