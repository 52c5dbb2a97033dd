// =============================================================================
// rtu_lookup.sv : header register, table reads and candidates
// =============================================================================
module rtu_lookup
  import rtu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Header port
  input  logic                             hdr_valid,
  input  logic [127:0]                     hdr_data,
  input  logic                             hdr_ready,
  output logic                             accepted,

  // Settings
  input  logic [2:0]                       unit_id,
  input  logic [47:0]                      sl_to_vl,

  // Table writes
  input  logic                             table_pending,
  input  logic                             table_pending_group,
  output logic                             table_slot,
  input  logic [9:0]                       table_addr,
  input  logic [63:0]                      table_data,
  output logic                             table_done,

  // Candidates, registered at E4
  output logic                             candidate_stage_valid,
  output logic                             candidate_stage_drop,
  output logic [5:0]                       static_port,
  output logic [CANDIDATES-1:0]            candidate_valid,
  output logic [CANDIDATES-1:0][5:0]       candidate_port,
  output logic [CANDIDATES-1:0][2:0]       candidate_slot,
  output logic [2:0]                       candidate_stage_vl,
  output logic [1:0]                       candidate_stage_hash,
  output logic [31:0]                      candidate_stage_desc
);

  // ---------------------------------------------------------------------------
  // E0: header register
  // ---------------------------------------------------------------------------
  // Only h[1:0] of the flow hash steers the tie-break, so only the low two
  // bits of each hashed byte are kept.
  logic        e0_pin_valid;
  logic        e0_ready;
  logic [15:0] e0_dlid;
  logic [3:0]  e0_sl;
  logic [31:0] e0_desc;
  logic [19:0] e0_hash_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_pin_valid <= 1'b0;
      e0_ready     <= 1'b0;
    end else begin
      e0_pin_valid <= hdr_valid;
      e0_ready     <= hdr_ready;
    end
  end

  always_ff @(posedge clk) begin
    e0_dlid      <= hdr_data[HDR_DLID_LSB +: 16];
    e0_sl        <= hdr_data[HDR_SL_LSB +: 4];
    e0_desc      <= hdr_data[HDR_DESC_LSB +: 32];
    e0_hash_bits <= {hdr_data[HDR_DLID_LSB + 8 +: 2], hdr_data[HDR_DLID_LSB +: 2],
                     hdr_data[HDR_SLID_LSB + 8 +: 2], hdr_data[HDR_SLID_LSB +: 2],
                     hdr_data[HDR_QP_LSB + 16 +: 2],  hdr_data[HDR_QP_LSB + 8 +: 2],
                     hdr_data[HDR_QP_LSB +: 2],
                     hdr_data[HDR_FLOW_LSB + 16 +: 2], hdr_data[HDR_FLOW_LSB + 8 +: 2],
                     hdr_data[HDR_FLOW_LSB +: 2]};
  end

  logic e0_valid;
  logic e0_range_drop;

  assign e0_valid      = e0_pin_valid && e0_ready;
  assign e0_range_drop = (e0_dlid[15:12] != '0);
  assign accepted      = e0_valid;

  // SL-to-VL map and flow hash
  logic [2:0] e0_vl;
  logic [1:0] e0_hash;

  assign e0_vl = sl_to_vl[3*e0_sl +: 3];

  always_comb begin
    e0_hash = '0;
    for (int lane = 0; lane < 10; lane++) begin
      e0_hash ^= e0_hash_bits[2*lane +: 2];
    end
  end

  // ---------------------------------------------------------------------------
  // Table write slots
  // ---------------------------------------------------------------------------
  // A slot keeps one header out at E0. The LFT banks are idle two edges after
  // the slot is taken and the group table four edges after it. An LFT word
  // waits until two edges have passed since the last group slot, so that the
  // words leave the queue in order and never two at one edge.
  logic [1:0] lft_slot_age;
  logic [3:0] group_slot_age;
  logic       lft_write;
  logic       group_write;

  assign table_slot  = table_pending && (table_pending_group || (group_slot_age[1:0] == '0));
  assign lft_write   = lft_slot_age[1];
  assign group_write = group_slot_age[3];
  assign table_done  = lft_write || group_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lft_slot_age   <= '0;
      group_slot_age <= '0;
    end else begin
      lft_slot_age   <= {lft_slot_age[0], table_slot && !table_pending_group};
      group_slot_age <= {group_slot_age[2:0], table_slot && table_pending_group};
    end
  end

  // ---------------------------------------------------------------------------
  // E1: LFT read
  // ---------------------------------------------------------------------------
  logic [3:0]       lft_enable;
  logic [7:0]       lft_addr;
  logic [3:0][63:0] lft_rdata;
  logic             lft_read;

  assign lft_read = e0_valid && !e0_range_drop;
  assign lft_addr = lft_write ? table_addr[7:0] : e0_dlid[9:2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_lft
    assign lft_enable[bank] = (lft_read && (e0_dlid[11:10] == 2'(bank)))
                           || (lft_write && (table_addr[9:8] == 2'(bank)));

    rtu_sram_256x64 u_lft (
      .clk   (clk),
      .ce    (lft_enable[bank]),
      .we    (lft_write),
      .addr  (lft_addr),
      .wdata (table_data),
      .rdata (lft_rdata[bank])
    );
  end

  logic        e1_valid;
  logic        e1_drop;
  logic [1:0]  e1_bank;
  logic [1:0]  e1_entry;
  logic [2:0]  e1_vl;
  logic [1:0]  e1_hash;
  logic [31:0] e1_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_drop  <= e0_range_drop;
    e1_bank  <= e0_dlid[11:10];
    e1_entry <= e0_dlid[1:0];
    e1_vl    <= e0_vl;
    e1_hash  <= e0_hash;
    e1_desc  <= e0_desc;
  end

  // ---------------------------------------------------------------------------
  // E2: LFT entry
  // ---------------------------------------------------------------------------
  lft_entry_t e1_lft_entry;

  assign e1_lft_entry = lft_entry_t'(lft_rdata[e1_bank][16*e1_entry +: 16]);

  logic        e2_valid;
  logic        e2_adaptive;
  logic        e2_drop;
  logic [5:0]  e2_port;
  logic [7:0]  e2_group;
  logic [2:0]  e2_vl;
  logic [1:0]  e2_hash;
  logic [31:0] e2_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid    <= 1'b0;
      e2_adaptive <= 1'b0;
    end else begin
      e2_valid    <= e1_valid;
      e2_adaptive <= e1_valid && !e1_drop && e1_lft_entry.valid && e1_lft_entry.adaptive;
    end
  end

  always_ff @(posedge clk) begin
    e2_drop  <= e1_drop || !e1_lft_entry.valid;
    e2_port  <= e1_lft_entry.port;
    e2_group <= e1_lft_entry.group;
    e2_vl    <= e1_vl;
    e2_hash  <= e1_hash;
    e2_desc  <= e1_desc;
  end

  // ---------------------------------------------------------------------------
  // E3: group read
  // ---------------------------------------------------------------------------
  logic [31:0] group_rdata;

  rtu_sram_256x32 u_group (
    .clk   (clk),
    .ce    (e2_adaptive || group_write),
    .we    (group_write),
    .addr  (group_write ? table_addr[7:0] : e2_group),
    .wdata (table_data[31:0]),
    .rdata (group_rdata)
  );

  logic        e3_valid;
  logic        e3_adaptive;
  logic        e3_drop;
  logic [5:0]  e3_port;
  logic [2:0]  e3_vl;
  logic [1:0]  e3_hash;
  logic [31:0] e3_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid    <= 1'b0;
      e3_adaptive <= 1'b0;
    end else begin
      e3_valid    <= e2_valid;
      e3_adaptive <= e2_adaptive;
    end
  end

  always_ff @(posedge clk) begin
    e3_drop <= e2_drop;
    e3_port <= e2_port;
    e3_vl   <= e2_vl;
    e3_hash <= e2_hash;
    e3_desc <= e2_desc;
  end

  // ---------------------------------------------------------------------------
  // E4: candidates
  // ---------------------------------------------------------------------------
  // The status slot of each candidate is found here, a stage ahead of the
  // status multiplexers.
  candidate_t group_candidate [CANDIDATES];

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
    assign group_candidate[i] = candidate_t'(group_rdata[8*i +: 8]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_stage_valid <= 1'b0;
      candidate_valid       <= '0;
    end else begin
      candidate_stage_valid <= e3_valid;
      for (int i = 0; i < CANDIDATES; i++) begin
        candidate_valid[i] <= e3_adaptive && group_candidate[i].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_stage_drop <= e3_drop;
    static_port          <= e3_port;
    candidate_stage_vl   <= e3_vl;
    candidate_stage_hash <= e3_hash;
    candidate_stage_desc <= e3_desc;
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate_port[i] <= group_candidate[i].port;
      candidate_slot[i] <= group_candidate[i].port[5:3] - unit_id;
    end
  end

endmodule
