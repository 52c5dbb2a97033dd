// =============================================================================
// rtu_port_cfg.sv : partition settings and table write queue
// =============================================================================
module rtu_port_cfg
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write bus, as registered at the partition pins
  input  logic         wr_valid,
  input  logic [2:0]   wr_target,
  input  logic [9:0]   wr_addr,
  input  logic [63:0]  wr_data,
  output logic         wr_ready,

  // Settings, SL s in [3*s +: 3], VL v in [16*v +: 16]
  output logic [47:0]  sl_to_vl,
  output logic [127:0] hoq_limit,
  output logic [127:0] life_limit,

  // Table words towards the lookup's write slots
  output logic         table_pending,
  output logic         table_pending_group,
  input  logic         table_slot,
  output logic [9:0]   table_addr,
  output logic [63:0]  table_data,
  input  logic         table_done
);

  // cfg_wr_ready keeps room for the write captured at the edge that loads it
  // and five more: the one on the bus as it falls and four cycles after that.
  localparam int QUEUE_DEPTH       = 8;
  localparam int QUEUE_READY_LIMIT = QUEUE_DEPTH - 6;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic write_lft;
  logic write_group;
  logic write_sl_to_vl;
  logic write_hoq;
  logic write_life;
  logic push;

  assign write_lft      = wr_valid && (wr_target == WR_LFT);
  assign write_group    = wr_valid && (wr_target == WR_GROUP);
  assign write_sl_to_vl = wr_valid && (wr_target == WR_SL2VL);
  assign write_hoq      = wr_valid && (wr_target == WR_HOQ);
  assign write_life     = wr_valid && (wr_target == WR_LIFETIME);
  assign push           = write_lft || write_group;

  // ---------------------------------------------------------------------------
  // SL-to-VL map
  // ---------------------------------------------------------------------------
  // The gate opens in reset too, because the reset is synchronous.
  logic map_clk;

  rtu_clock_gate u_gate_map (
    .clk         (clk),
    .enable      (write_sl_to_vl || !rst_n),
    .test_enable (scan_en),
    .gclk        (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int sl = 0; sl < 16; sl++) begin
      if (!rst_n) begin
        sl_to_vl[3*sl +: 3] <= 3'(sl % VLS);
      end else if (wr_addr[3:0] == 4'(sl)) begin
        sl_to_vl[3*sl +: 3] <= wr_data[2:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lifetime limits
  // ---------------------------------------------------------------------------
  for (genvar vl = 0; vl < VLS; vl++) begin : g_limit
    logic        hoq_clk;
    logic        life_clk;
    logic [15:0] hoq;
    logic [15:0] life;

    rtu_clock_gate u_gate_hoq (
      .clk         (clk),
      .enable      ((write_hoq && (wr_addr[2:0] == 3'(vl))) || !rst_n),
      .test_enable (scan_en),
      .gclk        (hoq_clk)
    );

    rtu_clock_gate u_gate_life (
      .clk         (clk),
      .enable      ((write_life && (wr_addr[2:0] == 3'(vl))) || !rst_n),
      .test_enable (scan_en),
      .gclk        (life_clk)
    );

    always_ff @(posedge hoq_clk) begin
      if (!rst_n) begin
        hoq <= '0;
      end else begin
        hoq <= wr_data[15:0];
      end
    end

    always_ff @(posedge life_clk) begin
      if (!rst_n) begin
        life <= '0;
      end else begin
        life <= wr_data[15:0];
      end
    end

    assign hoq_limit[16*vl +: 16]  = hoq;
    assign life_limit[16*vl +: 16] = life;
  end

  // ---------------------------------------------------------------------------
  // Table write queue
  // ---------------------------------------------------------------------------
  logic        entry_group [QUEUE_DEPTH];
  logic [9:0]  entry_addr  [QUEUE_DEPTH];
  logic [63:0] entry_data  [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  slot_pointer;
  logic [3:0]  held;
  logic [3:0]  waiting;
  logic [3:0]  held_next;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        group;
    logic [9:0]  addr;
    logic [63:0] data;

    rtu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      group <= write_group;
      addr  <= wr_addr;
      data  <= wr_data;
    end

    assign entry_group[entry] = group;
    assign entry_addr[entry]  = addr;
    assign entry_data[entry]  = data;
  end

  // Head word, written at the lookup's slot
  assign table_addr = entry_addr[read_pointer];
  assign table_data = entry_data[read_pointer];

  // Oldest word without a slot
  assign table_pending       = (waiting != '0);
  assign table_pending_group = entry_group[slot_pointer];

  assign held_next = held + 4'(push) - 4'(table_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      slot_pointer  <= '0;
      held          <= '0;
      waiting       <= '0;
      wr_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer  <= read_pointer + 3'(table_done);
      slot_pointer  <= slot_pointer + 3'(table_slot);
      held          <= held_next;
      waiting       <= waiting + 4'(push) - 4'(table_slot);
      wr_ready      <= (held_next <= 4'(QUEUE_READY_LIMIT));
    end
  end

endmodule
