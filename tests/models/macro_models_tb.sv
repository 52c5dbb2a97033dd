// =============================================================================
// macro_models_tb.sv : the macro models' behaviour where the macros' output
// is not defined
// =============================================================================
// Run in the four-state simulator. Each SRAM model must leave its read data
// unknown after an edge with the read disabled and after a read of the
// address being written, store a write in full (or by its mask), and corrupt
// the word written under an unknown write enable. Any miss is an $error.
`timescale 1ns/1ps
module macro_models_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  integer errors = 0;

  task automatic expect_unknown(input string what, input logic [63:0] value);
    if (^value !== 1'bx) begin
      $error("models: %s is %h, expected unknown", what, value);
      errors++;
    end
  endtask

  task automatic expect_word(input string what, input logic [63:0] value,
                             input logic [63:0] word);
    if (value !== word) begin
      $error("models: %s is %h, expected %h", what, value, word);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Single-port SRAMs
  // ---------------------------------------------------------------------------
  logic        ce, we;
  logic [7:0]  addr;
  logic [63:0] wd;
  logic [63:0] rd64;
  logic [31:0] rd32;
  logic [127:0] rd128;

  fakeram_256x64  u_ram64 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr),
                           .wd_in(wd),        .rd_out(rd64));
  fakeram7_256x32 u_ram32 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr),
                           .wd_in(wd[31:0]),  .rd_out(rd32));
  fakeram_256x128 u_ram128 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr),
                            .wd_in({~wd, wd}), .rd_out(rd128));

  task automatic sp_edge(input logic c, input logic w, input logic [7:0] a,
                         input logic [63:0] d);
    @(negedge clk);
    ce = c; we = w; addr = a; wd = d;
    @(posedge clk);
    #0.1;
  endtask

  // ---------------------------------------------------------------------------
  // Two-port array, one clock on both ports
  // ---------------------------------------------------------------------------
  logic        ren, wen;
  logic [6:0]  raddr, waddr;
  logic [63:0] wdata, wmask, rdata;

  fakeregfile_128x64 u_rf (.rclk(clk), .ren_in(ren), .raddr_in(raddr),
                           .rdata_out(rdata), .wclk(clk), .wen_in(wen),
                           .waddr_in(waddr), .wdata_in(wdata), .wmask_in(wmask));

  task automatic tp_edge(input logic r, input logic [6:0] ra, input logic w,
                         input logic [6:0] wa, input logic [63:0] d,
                         input logic [63:0] m);
    @(negedge clk);
    ren = r; raddr = ra; wen = w; waddr = wa; wdata = d; wmask = m;
    @(posedge clk);
    #0.1;
  endtask

  localparam logic [63:0] A = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] B = 64'hfedc_ba98_7654_3210;

  initial begin
    ce = 0; we = 0; addr = 0; wd = 0;
    ren = 0; wen = 0; raddr = 0; waddr = 0; wdata = 0; wmask = 0;

    // Single port: write, read back, idle edge, write cycle, unknown enable
    sp_edge(1, 1, 8'd5, A);
    expect_unknown("rd_out after a write cycle (256x64)", rd64);
    expect_unknown("rd_out after a write cycle (256x32)", {32'h0, rd32});
    expect_unknown("rd_out after a write cycle (256x128, low half)", rd128[63:0]);
    sp_edge(1, 0, 8'd5, '0);
    expect_word("read of a written word (256x64)", rd64, A);
    expect_word("read of a written word (256x128, low half)", rd128[63:0], A);
    expect_word("read of a written word (256x128, high half)", rd128[127:64], ~A);
    expect_word("read of a written word (256x32)", {32'h0, rd32}, {32'h0, A[31:0]});
    sp_edge(0, 0, 8'd5, '0);
    expect_unknown("rd_out after an edge with ce_in low (256x64)", rd64);
    expect_unknown("rd_out after an edge with ce_in low (256x32)", {32'h0, rd32});
    expect_unknown("rd_out after an edge with ce_in low (256x128, high half)", rd128[127:64]);
    sp_edge(1, 1, 8'd5, B);
    sp_edge(1, 0, 8'd5, '0);
    expect_word("a write stores the word in full (256x64)", rd64, B);
    expect_word("a write stores the word in full (256x128)", rd128[127:64], ~B);
    sp_edge(1, 1'bx, 8'd5, A);
    expect_unknown("rd_out with an unknown we_in (256x64)", rd64);
    sp_edge(1, 0, 8'd5, '0);
    expect_unknown("word written under an unknown we_in (256x64)", rd64);
    expect_unknown("word written under an unknown we_in (256x32)", {32'h0, rd32});
    expect_unknown("word written under an unknown we_in (256x128)", rd128[63:0]);

    // Two ports: masked write, idle read edge, colliding read and write
    tp_edge(0, 7'd0, 1, 7'd9, A, '1);
    expect_unknown("rdata_out after a read edge with ren_in low", rdata);
    tp_edge(1, 7'd9, 1, 7'd9, B, 64'h0000_0000_ffff_ffff);
    expect_unknown("read of the address written at the same edge", rdata);
    tp_edge(1, 7'd9, 0, 7'd0, '0, '0);
    expect_word("read after a masked write", rdata, {A[63:32], B[31:0]});
    tp_edge(1, 7'd9, 1, 7'd10, B, '1);
    expect_word("read beside a write to another address", rdata, {A[63:32], B[31:0]});
    tp_edge(0, 7'd9, 0, 7'd0, '0, '0);
    expect_unknown("rdata_out after a read edge with ren_in low", rdata);

    if (errors == 0)
      $display("models: PASS, every macro model is pessimistic where its macro is undefined");
    else
      $display("models: FAIL, %0d misses", errors);
    $finish;
  end

endmodule
