// =============================================================================
// rtu_cfg_decoder.sv : configuration packets, write bus, top registers
// =============================================================================
module rtu_cfg_decoder
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Configuration stream
  input  logic                  cfg_valid,
  input  logic                  cfg_sop,
  input  logic [31:0]           cfg_data,
  output logic                  cfg_ready,

  // Partition write bus
  output logic [UNIT_PORTS-1:0] cfg_wr_valid,
  output logic [2:0]            cfg_wr_target,
  output logic [9:0]            cfg_wr_addr,
  output logic [63:0]           cfg_wr_data,
  input  logic [UNIT_PORTS-1:0] cfg_wr_ready,

  // Top registers
  output logic [7:0]            threshold,
  output logic [3:0]            decay_shift,
  output logic [3:0]            penalty,
  output logic [3:0]            prescale
);

  // ---------------------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------------------
  // Two words deep, so that the registered cfg_ready can fall one cycle after
  // a blocked write without losing the word taken in that cycle.
  logic        take;
  logic        pop;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        write_slot;
  logic        read_slot;
  logic [32:0] word_0;
  logic [32:0] word_1;
  logic        word_0_clk;
  logic        word_1_clk;

  assign take = cfg_valid && cfg_ready;
  assign fill_next = fill + 2'(take) - 2'(pop);

  rtu_clock_gate u_word_0_gate (
    .clk         (clk),
    .enable      (take && !write_slot),
    .test_enable (scan_en),
    .gclk        (word_0_clk)
  );

  rtu_clock_gate u_word_1_gate (
    .clk         (clk),
    .enable      (take && write_slot),
    .test_enable (scan_en),
    .gclk        (word_1_clk)
  );

  always_ff @(posedge word_0_clk) begin
    word_0 <= {cfg_sop, cfg_data};
  end

  always_ff @(posedge word_1_clk) begin
    word_1 <= {cfg_sop, cfg_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill       <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      cfg_ready  <= 1'b0;
    end else begin
      fill       <= fill_next;
      write_slot <= write_slot ^ take;
      read_slot  <= read_slot ^ pop;
      cfg_ready  <= fill_next != 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Head word decode
  // ---------------------------------------------------------------------------
  logic                  head_valid;
  logic                  head_sop;
  logic [31:0]           head_data;
  logic [3:0]            target;
  logic [7:0]            mask;
  logic [9:0]            address;
  logic                  half;
  logic [UNIT_PORTS-1:0] wr_ready_q;
  logic                  header;
  logic                  entry_word;
  logic                  partition_target;
  logic                  lft_low;
  logic                  want_write;
  logic                  blocked;
  logic                  issue;

  assign head_valid = fill != 2'd0;
  assign head_sop = read_slot ? word_1[32] : word_0[32];
  assign head_data = read_slot ? word_1[31:0] : word_0[31:0];

  assign header = head_valid && head_sop;
  assign entry_word = head_valid && !head_sop;
  assign partition_target = target inside {CFG_LFT, CFG_GROUP, CFG_SL2VL, CFG_HOQ, CFG_LIFETIME};
  assign lft_low = entry_word && (target == CFG_LFT) && !half;
  assign want_write = entry_word && partition_target && !lft_low;
  assign blocked = want_write && ((mask & ~wr_ready_q) != '0);
  assign issue = want_write && !blocked;
  assign pop = head_valid && !blocked;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------
  // Index bits above the target's size are cleared, so that the address
  // wraps at the size of the target. Target code 0 is not assigned, so the
  // reset value drops every data word that comes before the first header.
  function automatic logic [9:0] index_mask(input logic [3:0] code);
    case (code)
      CFG_LFT:      return 10'h3FF;
      CFG_GROUP:    return 10'h0FF;
      CFG_SL2VL:    return 10'h00F;
      CFG_HOQ:      return 10'h007;
      CFG_LIFETIME: return 10'h007;
      default:      return 10'h000;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target      <= '0;
      mask        <= '0;
      address     <= '0;
      half        <= 1'b0;
    end else if (header) begin
      target      <= head_data[31:28];
      mask        <= head_data[27:20];
      address     <= head_data[9:0] & index_mask(head_data[31:28]);
      half        <= 1'b0;
    end else if (issue) begin
      address     <= (address + 10'd1) & index_mask(target);
      half        <= 1'b0;
    end else if (lft_low) begin
      half        <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition write bus
  // ---------------------------------------------------------------------------
  // The low word of an LFT row goes straight into the low half of the data
  // register. The bus is idle until the high word arrives, so no other write
  // can disturb it.
  logic        upper_clk;
  logic        lower_clk;
  logic [31:0] wr_data_upper;
  logic [31:0] wr_data_lower;

  rtu_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (upper_clk)
  );

  rtu_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lft_low || (issue && (target != CFG_LFT))),
    .test_enable (scan_en),
    .gclk        (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    cfg_wr_target <= 3'(target - 4'd1);
    cfg_wr_addr   <= address;
    wr_data_upper <= head_data;
  end

  always_ff @(posedge lower_clk) begin
    wr_data_lower <= head_data;
  end

  assign cfg_wr_data = {wr_data_upper, wr_data_lower};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_valid <= '0;
      wr_ready_q   <= '0;
    end else begin
      cfg_wr_valid <= issue ? mask : '0;
      wr_ready_q   <= cfg_wr_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold   <= 8'd255;
      decay_shift <= 4'd0;
      penalty     <= 4'd0;
      prescale    <= 4'd7;
    end else if (entry_word) begin
      case (target)
        CFG_THRESHOLD: threshold   <= head_data[7:0];
        CFG_DECAY:     decay_shift <= head_data[3:0];
        CFG_PENALTY:   penalty     <= head_data[3:0];
        CFG_PRESCALE:  prescale    <= head_data[3:0];
        default:       ;
      endcase
    end
  end

endmodule
