// =============================================================================
// rtu_egress_vl.sv : head, next entry and tail slot of one VL
// =============================================================================
module rtu_egress_vl #(
  parameter logic [6:0] FIRST_TAIL = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] now,
  input  logic [15:0] hoq_limit,
  input  logic [15:0] life_limit,

  // Enqueue into the tail slot
  input  logic        store,
  input  logic [31:0] store_desc,
  input  logic [6:0]  store_link,
  output logic [6:0]  tail,

  // Head, dequeued when granted and taken
  input  logic        granted,
  input  logic        take,
  output logic        head_valid,
  output logic        head_expired,
  output logic [31:0] head_desc,
  output logic [6:0]  head_addr,

  // Next entry staged outside for one cycle
  output logic        more,
  output logic [6:0]  next_link,
  input  logic        staged,
  input  logic        stage_expired,
  input  logic [31:0] stage_desc,
  input  logic [15:0] stage_arrival,
  input  logic [6:0]  stage_link,
  input  logic [6:0]  stage_addr
);

  logic        next_valid;
  logic [31:0] next_desc_q;
  logic [15:0] next_arrival_q;
  logic [6:0]  next_addr_q;
  logic [6:0]  next_link_q;
  logic [31:0] next_desc;
  logic [15:0] next_arrival;
  logic [6:0]  next_addr;
  logic        next_expired;
  logic        next_aged;

  logic [31:0] head_desc_q;
  logic [15:0] head_arrival_q;
  logic [15:0] head_stamp_q;
  logic [6:0]  head_addr_q;
  logic        hoq_expired;
  logic        life_expired;
  logic        head_hoq_aged;
  logic        head_life_aged;
  logic        hoq_stay;
  logic        life_stay;
  logic        hoq_taken;
  logic        life_taken;

  logic        dequeue;
  logic        head_load;
  logic        next_load;
  logic        head_clk;
  logic        next_clk;

  // ---------------------------------------------------------------------------
  // Next entry, from the stage while it holds this VL's
  // ---------------------------------------------------------------------------
  assign next_desc    = staged ? stage_desc    : next_desc_q;
  assign next_arrival = staged ? stage_arrival : next_arrival_q;
  assign next_addr    = staged ? stage_addr    : next_addr_q;
  assign next_link    = staged ? stage_link    : next_link_q;
  assign next_expired = staged ? stage_expired : next_aged;

  // The entry after the next one is in the array
  assign more = next_valid && (next_link != tail);

  rtu_egress_age u_next_life (
    .now     (now),
    .stamp   (next_arrival_q),
    .limit   (life_limit),
    .expired (next_aged)
  );

  // ---------------------------------------------------------------------------
  // Valid bits and tail slot
  // ---------------------------------------------------------------------------
  assign dequeue = take && granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      tail       <= FIRST_TAIL;
    end else begin
      if (!head_valid) begin
        head_valid <= store;
      end else begin
        head_valid <= !dequeue || next_valid || store;
      end

      if (!next_valid) begin
        next_valid <= head_valid && store && !dequeue;
      end else begin
        next_valid <= !dequeue || more || store;
      end

      if (store) begin
        tail <= store_link;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  assign head_load = dequeue || (store && !head_valid);

  rtu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // A new head takes the next entry, or the store when there is none
  always_ff @(posedge head_clk) begin
    if (next_valid) begin
      head_desc_q    <= next_desc;
      head_arrival_q <= next_arrival;
      head_addr_q    <= next_addr;
    end else begin
      head_desc_q    <= store_desc;
      head_arrival_q <= now;
      head_addr_q    <= tail;
    end
    head_stamp_q <= now;
  end

  assign head_desc = head_desc_q;
  assign head_addr = head_addr_q;

  // ---------------------------------------------------------------------------
  // Next register
  // ---------------------------------------------------------------------------
  // With the next entry staged, a store behind a dequeue stays in the stage
  // for another cycle, so that dequeue only enables these registers.
  assign next_load = (staged && !dequeue)
                  || (store && head_valid && !next_valid && !dequeue)
                  || (store && next_valid && dequeue && !more && !staged);

  rtu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (staged) begin
      next_desc_q    <= stage_desc;
      next_arrival_q <= stage_arrival;
      next_addr_q    <= stage_addr;
      next_link_q    <= stage_link;
    end else begin
      next_desc_q    <= store_desc;
      next_arrival_q <= now;
      next_addr_q    <= tail;
      next_link_q    <= store_link;
    end
  end

  // ---------------------------------------------------------------------------
  // Lifetime flags of the head
  // ---------------------------------------------------------------------------
  rtu_egress_age u_head_hoq (
    .now     (now),
    .stamp   (head_stamp_q),
    .limit   (hoq_limit),
    .expired (head_hoq_aged)
  );

  rtu_egress_age u_head_life (
    .now     (now),
    .stamp   (head_arrival_q),
    .limit   (life_limit),
    .expired (head_life_aged)
  );

  // Flags without and with a dequeue. A fresh head has waited no time at the
  // head, and a store into an empty VL has just arrived.
  assign hoq_stay   = head_hoq_aged && head_valid;
  assign life_stay  = head_life_aged && head_valid;
  assign hoq_taken  = hoq_stay && !granted;
  assign life_taken = granted ? next_valid && next_expired : life_stay;

  // take comes from tx_ready late in the cycle, so both outcomes are formed
  // from the grant ahead of it and take only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hoq_expired  <= 1'b0;
      life_expired <= 1'b0;
    end else begin
      hoq_expired  <= take ? hoq_taken  : hoq_stay;
      life_expired <= take ? life_taken : life_stay;
    end
  end

  assign head_expired = hoq_expired || life_expired;

endmodule
