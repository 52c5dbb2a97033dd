// =============================================================================
// rtu_egress.sv : egress queues, aging and transmit of one port
// =============================================================================
module rtu_egress (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Crossbar enqueue
  input  logic         enq_valid,
  input  logic [2:0]   enq_vl,
  input  logic [31:0]  enq_desc,
  output logic [7:0]   enq_ready,

  // Link layer
  input  logic [3:0]   cred_level,
  input  logic [7:0]   cred_vl_ready,
  output logic         tx_valid,
  output logic         tx_drop,
  output logic [2:0]   tx_vl,
  output logic [31:0]  tx_desc,
  input  logic         tx_ready,

  // Time base and limits
  input  logic [15:0]  now,
  input  logic [127:0] hoq_limit,
  input  logic [127:0] life_limit,

  output logic [7:0]   stat_local
);

  localparam int          VLS       = 8;
  localparam int          USABLE    = 128 - VLS;
  localparam logic [63:0] WORD_ZERO = '0;

  // Pin registers
  logic        enq_valid_q;
  logic [2:0]  enq_vl_q;
  logic [31:0] enq_desc_q;
  logic [3:0]  cred_level_q;
  logic [7:0]  cred_vl_ready_q;
  logic [15:0] now_q;

  // Enqueue
  logic [7:0]  offered_q;
  logic        accept;
  logic [7:0]  store;
  logic [6:0]  link;
  logic [6:0]  tail [VLS];
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  // Heads and arbitration
  logic [7:0]  head_valid;
  logic [7:0]  head_expired;
  logic [31:0] head_desc [VLS];
  logic [6:0]  head_addr [VLS];
  logic [7:0]  more;
  logic [6:0]  next_link [VLS];
  logic        grant_valid;
  logic        grant_discard;
  logic [7:0]  grant;
  logic [2:0]  grant_index;
  logic [31:0] grant_desc;
  logic [6:0]  grant_addr;
  logic        grant_more;
  logic        take;
  logic        load;

  // Array read of the entry after the next one
  logic [6:0]  read_addr;
  // Spare bits of an entry are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pending_q;
  logic [2:0]  pending_vl_q;
  logic [6:0]  read_addr_q;
  logic [15:0] read_life_limit;
  logic        read_expired;

  // Stage of the next entry, from the array or the store echo
  logic        echo_q;
  logic        echo_clk;
  logic [31:0] echo_desc_q;
  logic [15:0] echo_arrival_q;
  logic [6:0]  echo_addr_q;
  logic [6:0]  echo_link_q;
  logic [7:0]  staged;
  logic        stage_expired;
  logic [31:0] stage_desc;
  logic [15:0] stage_arrival;
  logic [6:0]  stage_link;
  logic [6:0]  stage_addr;
  logic        grant_echo;

  // Occupancy and enqueue permission
  logic [6:0]  held_q;
  logic [6:0]  held_up;
  logic [6:0]  held_down;
  logic [6:0]  held_taken;
  logic [9:0]  fits;
  logic [7:0]  busy;
  logic [3:0]  idle_count;
  logic [7:0]  ready_next;

  logic        tx_clk;
  logic        tx_load;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enq_valid_q     <= 1'b0;
      enq_vl_q        <= '0;
      cred_level_q    <= '0;
      cred_vl_ready_q <= '0;
      now_q           <= '0;
    end else begin
      enq_valid_q     <= enq_valid;
      enq_vl_q        <= enq_vl;
      cred_level_q    <= cred_level;
      cred_vl_ready_q <= cred_vl_ready;
      now_q           <= now;
    end
  end

  always_ff @(posedge core_clk) begin
    enq_desc_q <= enq_desc;
  end

  // ---------------------------------------------------------------------------
  // Enqueue into the VL's tail slot, linked to a fresh entry
  // ---------------------------------------------------------------------------
  // The accepting edge saw the ready bits as they were before it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offered_q <= '0;
    end else begin
      offered_q <= enq_ready;
    end
  end

  assign accept = enq_valid_q && offered_q[enq_vl_q];
  assign store  = accept ? (8'd1 << enq_vl_q) : 8'd0;

  rtu_egress_free #(
    .RESERVED (VLS)
  ) u_free (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .take          (accept),
    .entry         (link),
    .release_valid (load),
    .release_entry (grant_addr)
  );

  assign write_addr = tail[enq_vl_q];
  assign write_data = {WORD_ZERO[63:55], enq_desc_q, now_q, link};

  // ---------------------------------------------------------------------------
  // Link array
  // ---------------------------------------------------------------------------
  rtu_rf_128x64 u_links (
    .clk   (core_clk),
    .re    (grant_valid && grant_more),
    .raddr (read_addr),
    .rdata (read_data),
    .we    (accept),
    .waddr (write_addr),
    .wdata (write_data)
  );

  // ---------------------------------------------------------------------------
  // Stage of the next entry
  // ---------------------------------------------------------------------------
  // The stage holds, for one cycle, the next entry of the VL dequeued last:
  // the array word read at that edge, or the store echo when that dequeue met
  // a store behind the VL's last staged entry.
  rtu_clock_gate u_echo_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (echo_clk)
  );

  always_ff @(posedge echo_clk) begin
    echo_desc_q    <= enq_desc_q;
    echo_arrival_q <= now_q;
    echo_addr_q    <= write_addr;
    echo_link_q    <= link;
  end

  always_comb begin
    for (int v = 0; v < VLS; v++) begin
      staged[v] = (pending_q || echo_q) && (pending_vl_q == 3'(v));
    end
  end

  assign read_life_limit = life_limit[16*pending_vl_q +: 16];

  rtu_egress_age u_read_life (
    .now     (now_q),
    .stamp   (read_data[22:7]),
    .limit   (read_life_limit),
    .expired (read_expired)
  );

  // An echoed store arrived a cycle ago and has not aged
  assign stage_expired = pending_q && read_expired;
  assign stage_desc    = pending_q ? read_data[54:23] : echo_desc_q;
  assign stage_arrival = pending_q ? read_data[22:7]  : echo_arrival_q;
  assign stage_link    = pending_q ? read_data[6:0]   : echo_link_q;
  assign stage_addr    = pending_q ? read_addr_q      : echo_addr_q;

  // ---------------------------------------------------------------------------
  // VL heads
  // ---------------------------------------------------------------------------

  for (genvar v = 0; v < VLS; v++) begin : g_vl
    rtu_egress_vl #(
      .FIRST_TAIL (7'(v))
    ) u_vl (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .now           (now_q),
      .hoq_limit     (hoq_limit[16*v +: 16]),
      .life_limit    (life_limit[16*v +: 16]),
      .store         (store[v]),
      .store_desc    (enq_desc_q),
      .store_link    (link),
      .tail          (tail[v]),
      .granted       (grant[v]),
      .take          (take),
      .head_valid    (head_valid[v]),
      .head_expired  (head_expired[v]),
      .head_desc     (head_desc[v]),
      .head_addr     (head_addr[v]),
      .more          (more[v]),
      .next_link     (next_link[v]),
      .staged        (staged[v]),
      .stage_expired (stage_expired),
      .stage_desc    (stage_desc),
      .stage_arrival (stage_arrival),
      .stage_link    (stage_link),
      .stage_addr    (stage_addr)
    );
  end

  // ---------------------------------------------------------------------------
  // Transmit arbiter
  // ---------------------------------------------------------------------------
  rtu_egress_arbiter u_arbiter (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .discard       (head_valid & head_expired),
    .transmit      (head_valid & ~head_expired & cred_vl_ready_q),
    .advance       (load),
    .grant_valid   (grant_valid),
    .grant_discard (grant_discard),
    .grant         (grant),
    .grant_index   (grant_index)
  );

  always_comb begin
    grant_desc = '0;
    grant_addr = '0;
    grant_more = 1'b0;
    read_addr  = '0;
    for (int v = 0; v < VLS; v++) begin
      grant_desc = grant_desc | (grant[v] ? head_desc[v] : 32'd0);
      grant_addr = grant_addr | (grant[v] ? head_addr[v] : 7'd0);
      grant_more = grant_more | (grant[v] && more[v]);
      read_addr  = read_addr  | (grant[v] ? next_link[v] : 7'd0);
    end
  end

  assign grant_echo = |(grant & staged & ~more & store);

  // tx_ready only enables the load and the dequeue, so that nothing of the
  // arbitration or the array address waits for the pin.
  assign take    = !tx_valid || tx_ready;
  assign load    = grant_valid && take;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_q    <= 1'b0;
      echo_q       <= 1'b0;
      pending_vl_q <= '0;
      read_addr_q  <= '0;
    end else begin
      pending_q    <= load && grant_more;
      echo_q       <= load && grant_echo;
      pending_vl_q <= grant_index;
      read_addr_q  <= read_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= grant_valid || (tx_valid && !tx_ready);
    end
  end

  assign tx_load = load || !rst_n;

  rtu_clock_gate u_tx_gate (
    .clk         (core_clk),
    .enable      (tx_load),
    .test_enable (scan_en),
    .gclk        (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      tx_drop <= 1'b0;
      tx_vl   <= '0;
      tx_desc <= '0;
    end else begin
      tx_drop <= grant_discard;
      tx_vl   <= grant_index;
      tx_desc <= grant_desc;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptors held
  // ---------------------------------------------------------------------------
  assign held_up    = held_q + 7'(accept);
  assign held_down  = held_q - 7'(!accept);
  assign held_taken = grant_valid ? held_down : held_up;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= take ? held_taken : held_up;
    end
  end

  // ---------------------------------------------------------------------------
  // Enqueue permission
  // ---------------------------------------------------------------------------
  // A bit rises only if an entry is left after the store of this cycle, a
  // possible enqueue at this edge, and one entry for each other empty VL. The
  // enqueue at this edge costs nothing when it lands on another empty VL,
  // because it uses that VL's own reserved entry.
  assign busy = head_valid | store;

  always_comb begin
    idle_count = '0;
    for (int v = 0; v < VLS; v++) begin
      idle_count = idle_count + 4'(!busy[v]);
    end
  end

  // Room for one more entry after k others
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      fits[k] = 32'(held_q) < USABLE - k;
    end
  end

  always_comb begin
    for (int v = 0; v < VLS; v++) begin
      logic       same_edge;
      logic [3:0] need;
      same_edge = enq_ready[v] || (|(enq_ready & busy & ~(8'd1 << v)));
      need      = idle_count - 4'(!busy[v]) + 4'(accept) + 4'(same_edge);
      ready_next[v] = fits[need];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enq_ready <= '0;
    end else begin
      enq_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Status byte
  // ---------------------------------------------------------------------------
  // At most 120 descriptors are held, so depth / 8 never passes 15.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_local <= '0;
    end else begin
      stat_local <= {cred_level_q, held_q[6:3]};
    end
  end

endmodule
