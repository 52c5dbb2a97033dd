// =============================================================================
// rtu_tb.sv : self-checking testbench of the routing unit
// =============================================================================
module rtu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtu_pkg::*;
  import rtu_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic          core_clk;
  logic          tick_clk;
  logic          core_rst_n;
  logic          tick_rst_n;
  logic [7:0]    hdr_valid;
  logic [1023:0] hdr_data;
  logic [7:0]    hdr_ready;
  logic [31:0]   cred_level;
  logic [63:0]   cred_vl_ready;
  logic [7:0]    tx_valid;
  logic [7:0]    tx_drop;
  logic [23:0]   tx_vl;
  logic [255:0]  tx_desc;
  logic [7:0]    tx_ready;
  logic [7:0]    dec_valid;
  logic [7:0]    dec_drop;
  logic [47:0]   dec_port;
  logic [23:0]   dec_vl;
  logic [255:0]  dec_desc;
  logic [7:0]    dec_ready;
  logic [7:0]    enq_valid;
  logic [23:0]   enq_vl;
  logic [255:0]  enq_desc;
  logic [63:0]   enq_ready;
  logic [255:0]  stat_w_in;
  logic [191:0]  stat_e_in;
  logic [191:0]  stat_w_out;
  logic [255:0]  stat_e_out;
  logic          cfg_valid;
  logic          cfg_sop;
  logic [31:0]   cfg_data;
  logic          cfg_ready;
  logic [2:0]    unit_id;
  logic          scan_en;
  logic [72:0]   scan_in;
  logic [72:0]   scan_out;

  rtu_top dut (
    .core_clk      (core_clk),
    .tick_clk      (tick_clk),
    .core_rst_n    (core_rst_n),
    .tick_rst_n    (tick_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_ready     (hdr_ready),
    .cred_level    (cred_level),
    .cred_vl_ready (cred_vl_ready),
    .tx_valid      (tx_valid),
    .tx_drop       (tx_drop),
    .tx_vl         (tx_vl),
    .tx_desc       (tx_desc),
    .tx_ready      (tx_ready),
    .dec_valid     (dec_valid),
    .dec_drop      (dec_drop),
    .dec_port      (dec_port),
    .dec_vl        (dec_vl),
    .dec_desc      (dec_desc),
    .dec_ready     (dec_ready),
    .enq_valid     (enq_valid),
    .enq_vl        (enq_vl),
    .enq_desc      (enq_desc),
    .enq_ready     (enq_ready),
    .stat_w_in     (stat_w_in),
    .stat_e_in     (stat_e_in),
    .stat_w_out    (stat_w_out),
    .stat_e_out    (stat_e_out),
    .cfg_valid     (cfg_valid),
    .cfg_sop       (cfg_sop),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
    .unit_id       (unit_id),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string  test_name;
  int     seed;
  real    period_ns;
  real    tick_period_ns;
  real    watchdog_ns;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------
  rtu_random    random;
  rtu_timebase  time_base;
  rtu_config    settings;
  rtu_decisions decisions;
  rtu_egress    egress [8];
  rtu_link      link [8];

  // ---------------------------------------------------------------------------
  // Stimulus state
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          sop;
    logic [31:0] data;
  } cfg_word_t;

  logic [127:0] header_queue [8][$];
  int           header_gap [8];
  int           header_swap [8];
  bit           header_auto [8];
  logic [15:0]  auto_dlids [$];
  int           dec_percent [8];
  int           tx_percent [8];
  logic [31:0]  enq_pending [64][$];
  bit           enq_hold [8];
  int           enq_gap [8];
  int           enq_select [8];
  int           enq_auto [8];
  int           cred_change [8];
  int           credit_mode [8];
  cfg_word_t    cfg_queue [$];
  int           cfg_gap;
  int           ring_mode;
  int           ring_percent;
  logic [63:0]  unit_status [8];
  logic [63:0]  unit_history [16][8];
  logic [255:0] west_sent [16];
  logic [191:0] east_sent [16];
  int           descriptor_count [8];

  // Values driven for the coming edge
  logic [127:0] header_offer [8];
  logic [3:0]   credit_level [8];
  int           enq_offer_vl [8];

  // ---------------------------------------------------------------------------
  // Monitor state
  // ---------------------------------------------------------------------------
  longint       edge_index;
  int           core_low;
  int           since_release;
  bit           checks_on;
  bit           seen_hdr_ready [8];
  bit           seen_cfg_ready;
  bit           dec_waiting [8];
  decision_t    dec_last [8];
  bit           tx_waiting [8];
  logic [35:0]  tx_last [8];
  bit           tx_prev_valid [8];
  bit           tx_prev_transfer [8];
  longint       tx_idle_since [8];
  longint       level_changed [8];
  longint       vl_free_since [64];
  longint       permit_since [64];
  longint       ready_seen [64];
  longint       last_accept [8];
  int           latency_max;
  bit           measuring;
  int           window_count [8];
  bit           window_hdr_low;
  bit           logging;
  longint       log_accept [8][$];
  logic [6:0]   log_port [8][$];
  bit           slot_counting;
  int           slot_cfg_low;
  int           slot_group_words;
  int           slot_low [8];
  bit           cfg_low_seen;
  int           figure_throughput;
  int           figure_latency;
  int           figure_loop;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  task automatic core_clock();
    real high_ns;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_clk = 0;
    forever begin
      #(period_ns - high_ns) core_clk = 1;
      #(high_ns) core_clk = 0;
    end
  endtask

  task automatic tick_clock();
    tick_clk = 0;
    #(0.37);
    forever begin
      #(tick_period_ns / 2.0) tick_clk = 1;
      #(tick_period_ns / 2.0) tick_clk = 0;
    end
  endtask

  always @(posedge tick_clk)
    if (time_base != null && tick_rst_n === 1'b1)
      time_base.tick();

  // Each tick reset edge may cost or add ticks through both synchronizers
  always @(tick_rst_n)
    if (time_base != null)
      repeat (3)
        time_base.lose_tick();

  // ---------------------------------------------------------------------------
  // Small helpers
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] next_desc(int p);
    descriptor_count[p]++;
    return {3'(p), 29'(descriptor_count[p])};
  endfunction

  function automatic logic [127:0] header_to(int p, logic [15:0] dlid);
    return make_header(dlid, 16'(random.next()), 4'(random.next()), 24'(random.next()), next_desc(p),
                       20'(random.next()), 16'(random.next()));
  endfunction

  function automatic void push_header(int p, logic [15:0] dlid);
    header_queue[p].push_back(header_to(p, dlid));
  endfunction

  function automatic void push_enqueue(int p, int v, int count);
    for (int i = 0; i < count; i++) begin
      descriptor_count[p]++;
      enq_pending[p*8 + v].push_back({1'b1, 3'(p), 3'(v), 25'(descriptor_count[p])});
    end
  endfunction

  function automatic int pending_enqueues(int p);
    int count;
    count = 0;
    for (int v = 0; v < 8; v++)
      count += enq_pending[p*8 + v].size();
    return count;
  endfunction

  function automatic void cfg_push(bit sop, logic [31:0] data);
    cfg_word_t word;
    word.sop  = sop;
    word.data = data;
    cfg_queue.push_back(word);
  endfunction

  function automatic void cfg_header(logic [3:0] target, logic [7:0] mask, int address);
    cfg_push(1, {target, mask, 8'h00, 12'(address)});
  endfunction

  function automatic void cfg_top(logic [3:0] target, int value);
    cfg_header(target, 8'h00, 0);
    cfg_push(0, 32'(value));
  endfunction

  function automatic logic [15:0] lft_static(int port);
    return {1'b1, 1'b0, 6'(port), 8'(random.next())};
  endfunction

  function automatic logic [15:0] lft_adaptive(int port, int group_index);
    return {1'b1, 1'b1, 6'(port), 8'(group_index)};
  endfunction

  function automatic logic [15:0] lft_invalid(int port);
    return {1'b0, 1'(random.next()), 6'(port), 8'(random.next())};
  endfunction

  function automatic logic [7:0] candidate(int port, bit valid);
    return {valid, 1'(random.next()), 6'(port)};
  endfunction

  function automatic logic [15:0] random_entry(int groups);
    int pick;
    pick = random.range(0, 99);
    if (pick < 12)
      return lft_invalid(random.range(0, 63));
    if (pick < 45)
      return lft_static(random.range(0, 63));
    return lft_adaptive(random.range(0, 63), random.range(0, groups - 1));
  endfunction

  function automatic logic [31:0] random_group(int valid_percent);
    logic [31:0] word;
    for (int i = 0; i < 4; i++)
      word[8*i +: 8] = candidate(random.range(0, 63), random.chance(valid_percent));
    return word;
  endfunction

  // One LFT row in one packet
  function automatic void cfg_row(logic [7:0] mask, int row, logic [63:0] value);
    cfg_header(4'h1, mask, row);
    cfg_push(0, value[31:0]);
    cfg_push(0, value[63:32]);
  endfunction

  // Rows start to start + count - 1 with random entries, one packet
  function automatic void cfg_random_rows(logic [7:0] mask, int start, int count, int groups);
    logic [63:0] value;
    cfg_header(4'h1, mask, start);
    for (int r = 0; r < count; r++) begin
      for (int e = 0; e < 4; e++)
        value[16*e +: 16] = random_entry(groups);
      cfg_push(0, value[31:0]);
      cfg_push(0, value[63:32]);
    end
  endfunction

  function automatic void cfg_random_groups(logic [7:0] mask, int start, int count, int valid_percent);
    cfg_header(4'h2, mask, start);
    for (int g = 0; g < count; g++)
      cfg_push(0, random_group(valid_percent));
  endfunction

  function automatic void cfg_sl2vl_random(logic [7:0] mask);
    cfg_header(4'h3, mask, 0);
    for (int i = 0; i < 16; i++)
      cfg_push(0, {random.next() & 32'hFFFF_FFF8, 3'(random.next())} );
  endfunction

  function automatic void cfg_limits(logic [3:0] target, logic [7:0] mask, int start, int count, int value);
    cfg_header(target, mask, start);
    for (int i = 0; i < count; i++)
      cfg_push(0, 32'(value));
  endfunction

  // A word written to one entry of an LFT row
  function automatic logic [63:0] row_with(logic [63:0] row, int dlid, logic [15:0] entry);
    row[16*(dlid % 4) +: 16] = entry;
    return row;
  endfunction

  // A port of this unit takes its credit from cred_level instead
  function automatic void set_unit_byte(int port, int credit, int depth);
    unit_status[port / 8][8*(port % 8) +: 8] = {4'(credit), 4'(depth)};
    if (port / 8 == int'(unit_id)) begin
      credit_level[port % 8]  = 4'(credit);
      level_changed[port % 8] = edge_index;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle step
  // ---------------------------------------------------------------------------
  // Everything happens at the falling edge: the outputs of the last rising
  // edge are read, the model takes the transfers of the coming edge, and the
  // inputs for it are driven.
  event   stepped;
  bit     stepping;

  always @(negedge core_clk)
    if (stepping) begin
      edge_index++;
      current_edge = edge_index;
      time_base.record_edge(edge_index);
      track_reset(edge_index);
      if (checks_on)
        check_outputs(edge_index);
      if (checks_on && core_low < 6)
        observe_loads(edge_index);
      choose_inputs(edge_index);
      // Outputs are undefined until the first reset has reached them
      if (checks_on || core_low == 0)
        take_transfers(edge_index);
      decisions.edge_step(edge_index, stat_w_in, stat_e_in, stat_e_out[63:0]);
      drive_credit();
      ->stepped;
    end

  task automatic run(int cycles);
    repeat (cycles)
      @(stepped);
  endtask

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------
  function automatic void track_reset(longint t);
    if (core_rst_n !== 1'b1) begin
      core_low++;
      since_release = 0;
      if (core_low == 6)
        checks_on = 1;
      if (core_low == 8) begin
        decisions.clear(t);
        settings.reset_registers();
        for (int p = 0; p < 8; p++) begin
          egress[p].clear(t);
          dec_waiting[p] = 0;
          tx_waiting[p]  = 0;
        end
      end
    end else begin
      if (core_low > 0) begin
        decisions.clear(t);
        time_base.clear();
        seen_cfg_ready = 0;
        for (int p = 0; p < 8; p++) begin
          seen_hdr_ready[p] = 0;
          tx_prev_valid[p]  = 0;
          tx_idle_since[p]  = t;
          for (int v = 0; v < 8; v++)
            vl_free_since[p*8 + v] = t;
        end
      end
      core_low = 0;
      since_release++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks, on the values left by the last rising edge
  // ---------------------------------------------------------------------------
  function automatic void check_outputs(longint t);
    decision_t   seen;
    logic [35:0] tx_now;
    bit          due;
    int          latency;
    int          depth_low;
    int          depth_high;
    logic [7:0]  own;

    // In reset
    if (core_low >= 6) begin
      if (hdr_ready !== '0 || enq_ready !== '0 || cfg_ready !== 1'b0 || dec_valid !== '0 || tx_valid !== '0)
        fail($sformatf("in reset: hdr_ready %h enq_ready %h cfg_ready %b dec_valid %h tx_valid %h",
                       hdr_ready, enq_ready, cfg_ready, dec_valid, tx_valid));
      if (stat_w_out !== '0 || stat_e_out !== '0)
        fail("in reset: status outputs not zero");
      return;
    end
    if (core_low > 0)
      return;

    // Ready outputs after reset
    if (since_release <= 16) begin
      if (cfg_ready === 1'b1)
        seen_cfg_ready = 1;
      for (int p = 0; p < 8; p++)
        if (hdr_ready[p] === 1'b1)
          seen_hdr_ready[p] = 1;
      if (since_release == 16) begin
        if (!seen_cfg_ready)
          fail("cfg_ready did not rise after reset");
        for (int p = 0; p < 8; p++)
          if (!seen_hdr_ready[p])
            fail($sformatf("port %0d: hdr_ready did not rise after reset", p));
      end
    end

    for (int p = 0; p < 8; p++) begin
      // Decision output: offered exactly when the model has one due
      seen.drop = dec_drop[p];
      seen.port = dec_port[6*p +: 6];
      seen.vl   = dec_vl[3*p +: 3];
      seen.desc = dec_desc[32*p +: 32];
      due = decisions.offer_due(p, t - 1);
      if (dec_valid[p] !== due)
        fail($sformatf("port %0d: dec_valid %b, model %b", p, dec_valid[p], due));
      if (dec_valid[p] === 1'b1 && due) begin
        latency = decisions.first_offer(p, t - 1);
        if (latency > latency_max)
          latency_max = latency;
      end
      if (dec_valid[p] === 1'b1 && seen.drop && seen.port != 0)
        fail($sformatf("port %0d: dec_drop with dec_port %0d", p, seen.port));
      if (dec_waiting[p] && (dec_valid[p] !== 1'b1 || seen != dec_last[p]))
        fail($sformatf("port %0d: decision changed before it was taken", p));

      // Transmit output holds until taken
      tx_now = {tx_drop[p], tx_vl[3*p +: 3], tx_desc[32*p +: 32]};
      if (tx_waiting[p] && (tx_valid[p] !== 1'b1 || tx_now !== tx_last[p]))
        fail($sformatf("port %0d: tx offer changed before it was taken", p));

      // Status byte once the inputs and the queue have settled
      own = stat_e_out[8*p +: 8];
      if (since_release > 12 && t - 1 - level_changed[p] >= 6 && t - 1 - egress[p].changed_edge >= 6) begin
        depth_low  = egress[p].stored() / 8;
        depth_high = egress[p].holding() / 8;
        if (depth_low > 15)
          depth_low = 15;
        if (depth_high > 15)
          depth_high = 15;
        if (own[7:4] !== credit_level[p] || int'(own[3:0]) < depth_low || int'(own[3:0]) > depth_high)
          fail($sformatf("port %0d: status byte %h, credit %0d and depth %0d to %0d expected", p, own,
                         credit_level[p], depth_low, depth_high));
      end
    end

    // Ring outputs: two register stages for forwarded units
    if (since_release >= 6) begin
      if (stat_w_out[63:0] !== stat_e_out[63:0])
        fail("this unit's bytes differ between stat_w_out and stat_e_out");
      for (int k = 1; k <= 3; k++)
        if (stat_e_out[64*k +: 64] !== west_sent[(t - 2) % 16][64*(k-1) +: 64])
          fail($sformatf("stat_e_out unit -%0d: %h, expected %h", k, stat_e_out[64*k +: 64],
                         west_sent[(t - 2) % 16][64*(k-1) +: 64]));
      for (int k = 1; k <= 2; k++)
        if (stat_w_out[64*k +: 64] !== east_sent[(t - 2) % 16][64*(k-1) +: 64])
          fail($sformatf("stat_w_out unit +%0d: %h, expected %h", k, stat_w_out[64*k +: 64],
                         east_sent[(t - 2) % 16][64*(k-1) +: 64]));
    end

    if (slot_counting) begin
      for (int p = 0; p < 8; p++)
        if (hdr_ready[p] !== 1'b1)
          slot_low[p]++;
      if (cfg_ready !== 1'b1)
        slot_cfg_low++;
    end
    if (measuring && hdr_ready !== 8'hFF)
      window_hdr_low = 1;
    if (cfg_ready !== 1'b1)
      cfg_low_seen = 1;
  endfunction

  // Packets loaded into the transmit register at the last edge
  function automatic void observe_loads(longint t);
    int expired;
    for (int p = 0; p < 8; p++) begin
      if (tx_valid[p] === 1'b1 && (!tx_prev_valid[p] || tx_prev_transfer[p]))
        egress[p].load(t - 1, int'(tx_vl[3*p +: 3]), tx_desc[32*p +: 32], tx_drop[p]);
      if (tx_valid[p] === 1'b1)
        tx_idle_since[p] = t;
      if (core_low != 0 || since_release < 12)
        continue;

      // Idle while a head has surely expired, or while a VL may send
      expired = egress[p].expired_vl(t - 1, 4);
      if (expired >= 0 && t - tx_idle_since[p] >= 6)
        fail($sformatf("port %0d: VL %0d head expired but was not discarded", p, expired));
      for (int v = 0; v < 8; v++)
        if (egress[p].queue[v].size() > 0 && t - permit_since[p*8 + v] >= 8 && t - tx_idle_since[p] >= 8)
          if (egress[p].queue[v][0].enqueue_edge + 8 < t)
            fail($sformatf("port %0d: VL %0d may send but tx stays idle", p, v));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Inputs for the coming edge
  // ---------------------------------------------------------------------------
  function automatic void choose_inputs(longint t);
    logic [127:0] moved;
    int           v;
    int           start;
    int           k;

    for (int p = 0; p < 8; p++) begin
      // Headers
      if (header_queue[p].size() == 0 && header_auto[p] && auto_dlids.size() > 0)
        push_header(p, auto_dlids[random.range(0, auto_dlids.size() - 1)]);
      hdr_valid[p] = 0;
      if (header_queue[p].size() > 0) begin
        if (header_swap[p] > 0 && header_queue[p].size() > 1 && random.chance(header_swap[p])) begin
          moved = header_queue[p].pop_front();
          header_queue[p].push_back(moved);
        end
        hdr_valid[p]    = !random.chance(header_gap[p]);
        header_offer[p] = header_queue[p][0];
      end
      hdr_data[128*p +: 128] = header_offer[p];

      dec_ready[p] = random.chance(dec_percent[p]);
      tx_ready[p]  = random.chance(tx_percent[p]);

      // Enqueues, from the crossbar
      if (enq_auto[p] > 0 && random.chance(enq_auto[p]))
        push_enqueue(p, random.range(0, 7), 1);
      v = -1;
      if (enq_hold[p]) begin
        if (enq_select[p] >= 0 && enq_pending[p*8 + enq_select[p]].size() > 0)
          v = enq_select[p];
        else
          for (k = 1; k <= 8; k++)
            if (enq_pending[p*8 + (enq_select[p] + 8 + k) % 8].size() > 0) begin
              v = (enq_select[p] + 8 + k) % 8;
              break;
            end
        enq_select[p] = v;
      end else begin
        start = random.range(0, 7);
        for (k = 0; k < 8; k++)
          if (enq_pending[p*8 + (start + k) % 8].size() > 0 && enq_ready[p*8 + (start + k) % 8] === 1'b1) begin
            v = (start + k) % 8;
            break;
          end
      end
      enq_offer_vl[p] = v;
      enq_valid[p]    = v >= 0 && !random.chance(enq_gap[p]);
      if (v >= 0) begin
        enq_vl[3*p +: 3]    = 3'(v);
        enq_desc[32*p +: 32] = enq_pending[p*8 + v][0];
      end

      // Credit level reported in the status byte
      if (cred_change[p] > 0 && random.chance(cred_change[p])) begin
        credit_level[p]  = 4'(random.next());
        level_changed[p] = t;
      end
      cred_level[4*p +: 4] = credit_level[p];

      link[p].returns(random);
    end

    // Configuration stream
    cfg_valid = 0;
    if (cfg_queue.size() > 0 && !random.chance(cfg_gap)) begin
      cfg_valid = 1;
      cfg_sop   = cfg_queue[0].sop;
      cfg_data  = cfg_queue[0].data;
    end

    // Neighbouring units: unit u + k arrives 2 (k - 1) edges late
    for (int u = 0; u < 8; u++) begin
      if (ring_mode == 1 && random.chance(ring_percent)) begin
        for (int j = 0; j < 8; j++)
          if (random.chance(50))
            unit_status[u][8*j +: 8] = 8'(random.next());
      end else if (ring_mode == 2) begin
        for (int j = 0; j < 8; j++)
          unit_status[u][8*j +: 8] = {4'(random.range(11, 15)), 4'(random.range(0, 2))};
      end
    end
    for (int u = 0; u < 8; u++)
      unit_history[t % 16][u] = unit_status[u];
    for (int k = 1; k <= 4; k++)
      stat_w_in[64*(k-1) +: 64] = unit_history[(t - 2*(k-1)) % 16][(int'(unit_id) + 8 - k) % 8];
    for (int k = 1; k <= 3; k++)
      stat_e_in[64*(k-1) +: 64] = unit_history[(t - 2*(k-1)) % 16][(int'(unit_id) + k) % 8];
    west_sent[t % 16] = stat_w_in;
    east_sent[t % 16] = stat_e_in;
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers at the coming edge
  // ---------------------------------------------------------------------------
  function automatic void take_transfers(longint t);
    decision_t seen;
    int        v;
    for (int p = 0; p < 8; p++) begin
      // Header accepted: the credit allows twelve outstanding plus this one
      if (hdr_valid[p] && hdr_ready[p] === 1'b1) begin
        if (decisions.outstanding(p) > 12)
          fail($sformatf("port %0d: header accepted with %0d decisions outstanding", p, decisions.outstanding(p)));
        decisions.accept(p, t, header_offer[p]);
        void'(header_queue[p].pop_front());
        last_accept[p] = t;
      end

      seen.drop = dec_drop[p];
      seen.port = dec_port[6*p +: 6];
      seen.vl   = dec_vl[3*p +: 3];
      seen.desc = dec_desc[32*p +: 32];
      if (dec_valid[p] === 1'b1 && dec_ready[p]) begin
        if (logging) begin
          log_accept[p].push_back(decisions.front_accept(p));
          log_port[p].push_back({seen.drop, seen.port});
        end
        decisions.transfer(p, seen);
        if (measuring)
          window_count[p]++;
      end
      dec_waiting[p] = dec_valid[p] === 1'b1 && !dec_ready[p];
      dec_last[p]    = seen;

      // Enqueue
      v = enq_offer_vl[p];
      if (enq_valid[p] && v >= 0 && enq_ready[p*8 + v] === 1'b1) begin
        egress[p].enqueue(t, v, enq_pending[p*8 + v][0]);
        void'(enq_pending[p*8 + v].pop_front());
        vl_free_since[p*8 + v] = t;
      end

      // Transmit
      if (tx_valid[p] === 1'b1 && tx_ready[p]) begin
        if (!tx_drop[p])
          link[p].transmitted(int'(tx_vl[3*p +: 3]));
        egress[p].transfer(t);
      end
      tx_waiting[p]       = tx_valid[p] === 1'b1 && !tx_ready[p];
      tx_last[p]          = {tx_drop[p], tx_vl[3*p +: 3], tx_desc[32*p +: 32]};
      tx_prev_valid[p]    = tx_valid[p] === 1'b1;
      tx_prev_transfer[p] = tx_valid[p] === 1'b1 && tx_ready[p];

      // An empty VL offers its reserved entry within three cycles
      for (int w = 0; w < 8; w++) begin
        if (egress[p].vl_holds(w))
          vl_free_since[p*8 + w] = t;
        if (enq_ready[p*8 + w] === 1'b1)
          ready_seen[p*8 + w] = t;
        if (checks_on && core_low == 0 && since_release > 16 && t - vl_free_since[p*8 + w] > 3 &&
            t - ready_seen[p*8 + w] > 3)
          fail($sformatf("port %0d: enq_ready of empty VL %0d low for over three cycles", p, w));
      end
    end

    if (cfg_valid && cfg_ready === 1'b1) begin
      settings.word(t, cfg_sop, cfg_data);
      if (slot_counting && !cfg_sop && settings.target == 4'h2)
        slot_group_words++;
      void'(cfg_queue.pop_front());
    end
  endfunction

  // Link-layer permission for the edge after the transfers just taken
  function automatic void drive_credit();
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < 8; v++) begin
        cred_vl_ready[p*8 + v] = link[p].permit(v);
        egress[p].note_permit(edge_index, v, link[p].permit(v));
        if (!link[p].permit(v))
          permit_since[p*8 + v] = edge_index + 1;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------
  function automatic void quiet();
    for (int p = 0; p < 8; p++) begin
      header_auto[p]  = 0;
      header_gap[p]   = 0;
      header_swap[p]  = 0;
      enq_auto[p]     = 0;
      enq_gap[p]      = 0;
      enq_hold[p]     = 0;
      cred_change[p]  = 0;
    end
    cfg_gap = 0;
  endfunction

  function automatic void open_outputs();
    for (int p = 0; p < 8; p++) begin
      dec_percent[p] = 100;
      tx_percent[p]  = 100;
      link[p].open_all();
    end
  endfunction

  function automatic bit idle();
    if (cfg_queue.size() > 0)
      return 0;
    for (int p = 0; p < 8; p++) begin
      if (header_queue[p].size() > 0 || decisions.outstanding(p) > 0)
        return 0;
      if (pending_enqueues(p) > 0 || egress[p].holding() > 0)
        return 0;
    end
    return 1;
  endfunction

  // Wait for every stimulus to be taken and every output to leave
  task automatic drain(int limit);
    int waited;
    quiet();
    open_outputs();
    waited = 0;
    while (!idle() && waited < limit) begin
      run(1);
      waited++;
    end
    if (!idle())
      fail($sformatf("not drained after %0d cycles", limit));
    run(4);
  endtask

  // Configuration taken, then the write window of every entry passed
  task automatic settle();
    int waited;
    waited = 0;
    while (cfg_queue.size() > 0 && waited < 20000) begin
      run(1);
      waited++;
    end
    if (cfg_queue.size() > 0)
      fail("configuration stream stalled");
    run(WRITE_WINDOW + 8);
  endtask

  task automatic wait_decisions(int limit);
    int waited;
    bit busy;
    waited = 0;
    busy   = 1;
    while (busy && waited < limit) begin
      busy = 0;
      for (int p = 0; p < 8; p++)
        if (header_queue[p].size() > 0 || decisions.outstanding(p) > 0)
          busy = 1;
      run(1);
      waited++;
    end
  endtask

  task automatic core_reset(int cycles, int unit);
    core_rst_n = 0;
    run(cycles);
    unit_id        = 3'(unit);
    decisions.unit = 3'(unit);
    core_rst_n     = 1;
    run(16);
  endtask

  // ---------------------------------------------------------------------------
  // Common set-up
  // ---------------------------------------------------------------------------
  // Rows 0 to 63 (LIDs 0 to 255) and groups 0 to 31 in every partition
  task automatic standard_tables(logic [7:0] mask);
    cfg_random_rows(mask, 0, 64, 32);
    cfg_random_groups(mask, 0, 32, 80);
    auto_dlids.delete();
    for (int d = 0; d < 256; d++)
      auto_dlids.push_back(16'(d));
    auto_dlids.push_back(16'd4096);
    auto_dlids.push_back(16'hFFFF);
  endtask

  function automatic void random_ring();
    for (int u = 0; u < 8; u++)
      unit_status[u] = {random.next(), random.next()};
  endfunction

  // ---------------------------------------------------------------------------
  // workload: sustained lookups, figures and the choice loop
  // ---------------------------------------------------------------------------
  // One round: the source partition sends one header that chooses port C in
  // the cycle in which the probe partition also chooses C.  Two choices in a
  // cycle lift C's counter to one above the threshold of zero, so C is damped
  // and the probe turns to E.  The probe alone never damps C, because with a
  // decay shift of zero one choice a cycle keeps the counter at zero.
  task automatic loop_round(int source, int probe, int dlid_c, int dlid_ce, ref int worst);
    longint x0;
    int     found;
    int     loop;
    logging = 1;
    log_accept[probe].delete();
    log_port[probe].delete();
    for (int i = 0; i < 40; i++)
      push_header(probe, 16'(dlid_ce));
    run(10);
    push_header(source, 16'(dlid_c));
    x0 = -1;
    for (int i = 0; i < 60 && x0 < 0; i++) begin
      run(1);
      if (last_accept[source] == edge_index)
        x0 = edge_index;
    end
    while (header_queue[probe].size() > 0 || decisions.outstanding(probe) > 0)
      run(1);
    logging = 0;
    found = 0;
    for (int i = 0; i < log_accept[probe].size(); i++)
      if (!found && log_accept[probe][i] > x0 && log_port[probe][i] != log_port[probe][0]) begin
        found = 1;
        loop  = int'(log_accept[probe][i] + 4 - (x0 + 6));
        if (i > 0 && log_accept[probe][i-1] != log_accept[probe][i] - 1)
          fail($sformatf("choice loop: probe %0d headers not back to back", probe));
      end
    if (x0 < 0 || !found) begin
      fail($sformatf("choice loop: source %0d never damped the probe %0d's choice", source, probe));
      loop = 99;
    end
    if (loop > worst)
      worst = loop;
    run(20);
  endtask

  task automatic test_workload();
    int worst;
    int least;
    int port_c;
    int port_e;
    int group_ce;

    core_reset(12, 5);
    random_ring();
    ring_mode    = 1;
    ring_percent = 20;
    standard_tables(8'hFF);
    cfg_sl2vl_random(8'hFF);
    cfg_top(4'hB, 0);
    cfg_limits(4'h5, 8'hFF, 0, 8, 3000);
    cfg_top(4'h8, 40);
    cfg_top(4'hA, 4);

    // Entries of the choice loop: C and E in unit 1, static C, group {C, E}
    port_c   = 12;
    port_e   = 13;
    group_ce = 40;
    cfg_row(8'hFF, 100, {lft_static(3), lft_adaptive(port_c, group_ce), lft_static(port_c), lft_static(3)});
    cfg_header(4'h2, 8'hFF, group_ce);
    cfg_push(0, {candidate(0, 0), candidate(0, 0), candidate(port_e, 1), candidate(port_c, 1)});
    settle();

    // Steady state with every input busy and no configuration writes
    for (int p = 0; p < 8; p++) begin
      header_auto[p] = 1;
      enq_auto[p]    = 45;
      cred_change[p] = 3;
      link[p].return_percent = 60;
      for (int v = 0; v < 8; v++)
        link[p].meter(v, 6);
    end
    run(200);
    measuring      = 1;
    window_hdr_low = 0;
    latency_max    = 0;
    foreach (window_count[p])
      window_count[p] = 0;
    run(2000);
    measuring = 0;
    least = 1000000;
    foreach (window_count[p])
      if (window_count[p] * 1000 / 2000 < least)
        least = window_count[p] * 1000 / 2000;
    figure_throughput = least;
    if (window_hdr_low)
      fail("hdr_ready fell with dec_ready high and no configuration writes");
    drain(3000);
    figure_latency = latency_max;

    // Choice loop, from a quiet unit with fixed status
    ring_mode = 0;
    for (int p = 0; p < 64; p++)
      set_unit_byte(p, 3, 0);
    set_unit_byte(port_c, 10, 0);
    set_unit_byte(port_e, 6, 0);
    cfg_top(4'h8, 0);
    cfg_top(4'h9, 0);
    cfg_top(4'hA, 15);
    settle();
    worst = 0;
    for (int q = 1; q < 8; q++)
      loop_round(0, q, 401, 402, worst);
    loop_round(1, 0, 401, 402, worst);

    // Again with the source's decisions held back for the whole stretch
    dec_percent[0] = 0;
    for (int i = 0; i < 5; i++)
      push_header(0, 16'd401);
    run(20);
    for (int q = 1; q < 8; q++)
      loop_round(0, q, 401, 402, worst);
    dec_percent[0] = 100;
    drain(500);
    dec_percent[1] = 0;
    for (int i = 0; i < 5; i++)
      push_header(1, 16'd401);
    run(20);
    loop_round(1, 0, 401, 402, worst);
    drain(500);
    figure_loop = worst;
  endtask

  // ---------------------------------------------------------------------------
  // tables: configuration stream, write slots and lookups
  // ---------------------------------------------------------------------------
  task automatic lookups_everywhere(int count, int low, int high);
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < count; i++)
        push_header(p, 16'(random.range(low, high)));
  endtask

  // Decisions with dec_drop must not count.  Port A is port 0, which a
  // dropped decision also carries on dec_port.
  task automatic dropped_choices(int probe, int invalid_dlid, int dlid_ab, int static_a);
    ring_mode = 0;
    for (int p = 0; p < 64; p++)
      set_unit_byte(p, 2, 0);
    set_unit_byte(0, 12, 0);
    set_unit_byte(9, 8, 0);
    cfg_top(4'h8, 0);
    cfg_top(4'h9, 0);
    cfg_top(4'hA, 15);
    settle();
    for (int i = 0; i < 120; i++)
      push_header(probe, 16'(dlid_ab));
    run(8);
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 8; p++)
        if (p != probe)
          push_header(p, (i % 3 == 0) ? 16'(4096 + random.range(0, 61439)) : 16'(invalid_dlid));
    wait_decisions(400);
    // Positive control: one real choice of A does damp it
    for (int i = 0; i < 40; i++)
      push_header(probe, 16'(dlid_ab));
    run(10);
    push_header((probe + 1) % 8, 16'(static_a));
    wait_decisions(200);
    cfg_top(4'h8, 255);
    cfg_top(4'hA, 0);
    settle();
  endtask

  // Group words may hold cfg_ready low for two cycles each, with FIFOs open
  function automatic void check_cfg_rate();
    if (slot_counting && slot_cfg_low > 2 * slot_group_words + 8)
      fail($sformatf("cfg_ready low for %0d cycles over %0d group words with every decision FIFO open",
                     slot_cfg_low, slot_group_words));
    slot_cfg_low     = 0;
    slot_group_words = 0;
  endfunction

  task automatic test_tables();
    logic [63:0] value;

    core_reset(12, 0);
    random_ring();
    ring_mode    = 1;
    ring_percent = 10;

    // A data word with no open packet is dropped
    cfg_push(0, 32'h1234_5678);
    cfg_push(0, 32'h0000_0000);

    // Two images: partitions 0 to 3 and 4 to 7 differ
    check_cfg_rate();
    slot_counting = 1;
    foreach (slot_low[p])
      slot_low[p] = 0;
    foreach (settings.table_words[p])
      settings.table_words[p] = 0;
    for (int p = 0; p < 4; p++)
      header_auto[p] = 0;
    cfg_random_rows(8'h0F, 0, 32, 16);
    cfg_random_rows(8'hF0, 0, 32, 16);
    cfg_random_groups(8'hFF, 0, 16, 75);
    cfg_random_groups(8'h55, 16, 16, 75);
    cfg_random_groups(8'hAA, 16, 16, 75);
    // Mask zero writes nothing
    cfg_random_rows(8'h00, 0, 8, 16);
    cfg_random_groups(8'h00, 0, 4, 75);
    // Wrap of the row, group and map addresses
    cfg_random_rows(8'hFF, 1022, 4, 16);
    cfg_random_groups(8'hFF, 254, 4, 75);
    cfg_header(4'h3, 8'hFF, 14);
    for (int i = 0; i < 4; i++)
      cfg_push(0, 32'(random.range(0, 7)));
    settle();

    // Every table word took one lookup slot, with lookups running or not
    auto_dlids.delete();
    for (int d = 0; d < 128; d++)
      auto_dlids.push_back(16'(d));
    for (int d = 4088; d < 4096; d++)
      auto_dlids.push_back(16'(d));
    for (int p = 0; p < 4; p++)
      header_auto[p] = 1;
    run(40);
    check_cfg_rate();
    slot_counting = 1;
    foreach (slot_low[p])
      slot_low[p] = 0;
    foreach (settings.table_words[p])
      settings.table_words[p] = 0;
    cfg_random_rows(8'h3C, 32, 8, 16);
    cfg_random_groups(8'h81, 32, 6, 75);
    cfg_random_rows(8'hFF, 40, 3, 16);
    settle();
    check_cfg_rate();
    slot_counting = 0;
    for (int p = 0; p < 8; p++)
      if (slot_low[p] != settings.table_words[p])
        fail($sformatf("port %0d: hdr_ready low for %0d cycles for %0d table words", p, slot_low[p],
                       settings.table_words[p]));
    for (int p = 0; p < 8; p++)
      header_auto[p] = 0;
    wait_decisions(200);

    // Rows at one address in each of the four banks, written in turn
    for (int bank = 0; bank < 4; bank++)
      cfg_random_rows(8'hFF, 256 * bank + 30, 2, 16);
    settle();
    for (int p = 0; p < 8; p++)
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < 8; i++)
          push_header(p, 16'(1024 * bank + 120 + i));
    wait_decisions(400);

    // Unknown targets and a header inside a row drop their words
    cfg_header(4'h0, 8'hFF, 2);
    cfg_push(0, 32'hFFFF_FFFF);
    cfg_push(0, 32'hFFFF_FFFF);
    cfg_header(4'h6, 8'hFF, 3);
    cfg_push(0, 32'h0000_0000);
    cfg_header(4'h7, 8'hFF, 4);
    cfg_push(0, 32'h8080_8080);
    cfg_header(4'hC, 8'hFF, 5);
    cfg_push(0, 32'h0000_0000);
    cfg_header(4'hF, 8'hFF, 6);
    cfg_push(0, 32'hC0C0_C0C0);
    cfg_push(0, 32'hC0C0_C0C0);
    cfg_header(4'h1, 8'hFF, 7);
    cfg_push(0, 32'h0000_0000);
    cfg_header(4'h1, 8'hFF, 8);
    cfg_push(0, 32'h0000_0000);
    cfg_header(4'h2, 8'hFF, 9);
    value = {lft_static(33), lft_static(34), lft_static(35), lft_static(36)};
    cfg_header(4'h1, 8'hFF, 9);
    cfg_push(0, value[31:0]);
    cfg_push(0, value[63:32]);
    cfg_random_groups(8'hFF, 50, 2, 70);
    settle();
    lookups_everywhere(60, 0, 127);
    lookups_everywhere(10, 4088, 4095);
    wait_decisions(600);

    // Lookups against rows and words that are being rewritten
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 60; i++) begin
        push_header(2, 16'(48 + i % 4));
        push_header(3, 16'(52 + i % 4));
      end
      run(round * 3 + 4);
      cfg_row(8'hFF, 12, {random_entry(16), random_entry(16), random_entry(16), random_entry(16)});
      cfg_row(8'hFF, 13, {lft_adaptive(7, 50), lft_adaptive(8, 50), lft_adaptive(9, 51), lft_adaptive(10, 51)});
      cfg_header(4'h2, 8'hFF, 50);
      cfg_push(0, random_group(70));
      cfg_push(0, random_group(70));
      cfg_sl2vl_random(8'h0C);
      wait_decisions(400);
    end
    settle();

    // Writes back up behind a full decision FIFO
    dec_percent[5] = 0;
    for (int i = 0; i < 20; i++)
      push_header(5, 16'(random.range(0, 127)));
    run(30);
    cfg_low_seen = 0;
    cfg_random_groups(8'h20, 0, 12, 75);
    cfg_random_rows(8'h20, 0, 6, 16);
    run(60);
    if (!cfg_low_seen)
      fail("cfg_ready stayed high while table writes were waiting for a full decision FIFO");
    dec_percent[5] = 100;
    settle();
    lookups_everywhere(40, 0, 127);
    wait_decisions(600);

    // Dropped decisions, with an invalid entry whose port field is port 0
    cfg_row(8'hFF, 60, {lft_invalid(0), lft_invalid(0), lft_adaptive(0, 60), lft_static(0)});
    cfg_header(4'h2, 8'hFF, 60);
    cfg_push(0, {candidate(1, 0), candidate(2, 0), candidate(9, 1), candidate(0, 1)});
    settle();
    dropped_choices(1, 243, 241, 240);
    drain(2000);
  endtask

  // ---------------------------------------------------------------------------
  // select: status copy slots and age for every unit number
  // ---------------------------------------------------------------------------
  task automatic test_select();
    core_reset(12, 0);
    cfg_random_rows(8'hFF, 0, 64, 64);
    for (int g = 0; g < 64; g++) begin
      cfg_header(4'h2, 8'hFF, g);
      cfg_push(0, {candidate((g * 7 + 3) % 64, random.chance(90)), candidate((g * 13 + 5) % 64, random.chance(90)),
                   candidate((g * 5 + 1) % 64, random.chance(90)), candidate(g % 64, 1)});
    end
    settle();
    auto_dlids.delete();
    for (int d = 0; d < 256; d++)
      auto_dlids.push_back(16'(d));

    for (int u = 0; u < 8; u++) begin
      core_reset(10, (u * 5 + 3) % 8);
      ring_mode = u % 2 == 0 ? 2 : 1;
      ring_percent = 60;
      for (int p = 0; p < 8; p++) begin
        header_auto[p] = 1;
        cred_change[p] = 20;
        enq_auto[p]    = p < 4 ? 60 : 0;
        if (p < 4)
          for (int v = 0; v < 4; v++)
            link[p].stop(v);
      end
      run(300);
      drain(3000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // limiter: counting, decay, threshold, penalty and saturation
  // ---------------------------------------------------------------------------
  task automatic limiter_setup(int threshold, int decay, int penalty, int credit_a, int credit_b);
    core_reset(10, 2);
    ring_mode = 0;
    for (int p = 0; p < 64; p++)
      set_unit_byte(p, 3, 1);
    set_unit_byte(0, credit_a, 0);
    set_unit_byte(9, credit_b, 0);
    cfg_top(4'h8, threshold);
    cfg_top(4'h9, decay);
    cfg_top(4'hA, penalty);
    settle();
  endtask

  task automatic test_limiter();
    core_reset(12, 2);
    // Row 60: static A, group {A, B}, invalid with port A; group 60
    cfg_row(8'hFF, 60, {lft_invalid(0), lft_invalid(0), lft_adaptive(0, 60), lft_static(0)});
    cfg_row(8'hFF, 61, {lft_static(9), lft_static(20), lft_static(30), lft_static(40)});
    cfg_header(4'h2, 8'hFF, 60);
    cfg_push(0, {candidate(1, 0), candidate(2, 0), candidate(9, 1), candidate(0, 1)});
    every_port_tables();
    settle();

    // Counting to the threshold and saturation at 255
    limiter_setup(20, 15, 6, 12, 8);
    for (int i = 0; i < 300; i++)
      push_header(1, 16'd241);
    run(20);
    for (int burst = 1; burst <= 7; burst++) begin
      for (int i = 0; i < 3; i++)
        for (int p = 2; p < 2 + burst && p < 8; p++)
          push_header(p, 16'd240);
      run(12);
    end
    for (int i = 0; i < 60; i++)
      for (int p = 2; p < 8; p++)
        push_header(p, 16'd240);
    wait_decisions(2000);
    run(10);
    cfg_top(4'h8, 254);
    settle();
    for (int i = 0; i < 60; i++)
      push_header(1, 16'd241);
    wait_decisions(400);

    // Penalty saturating at zero credit, with a decay phase to find
    limiter_setup(4, 3, 15, 2, 1);
    header_gap[3] = 50;
    for (int i = 0; i < 200; i++) begin
      push_header(1, 16'd241);
      push_header(3, 16'd240);
    end
    wait_decisions(1500);
    header_gap[3] = 0;

    // A counter held near the threshold, so that each decay pulse shows
    limiter_setup(1, 2, 15, 12, 8);
    header_gap[1] = 60;
    header_gap[3] = 70;
    for (int i = 0; i < 300; i++) begin
      push_header(1, 16'd241);
      push_header(3, 16'd240);
    end
    wait_decisions(3000);
    header_gap[1] = 0;
    header_gap[3] = 0;
    if (decisions.live_count() > 4)
      fail($sformatf("bench: %0d decay phases still fit after the decay run", decisions.live_count()));

    // Several partitions choosing A in one cycle: each counts
    limiter_setup(6, 0, 15, 12, 8);
    for (int burst = 1; burst <= 7; burst++) begin
      for (int i = 0; i < 40; i++)
        push_header(0, 16'd241);
      run(10);
      for (int p = 1; p <= burst; p++)
        push_header(p, 16'd240);
      wait_decisions(200);
      run(15);
    end

    // Slow decay with a high threshold
    limiter_setup(9, 1, 5, 12, 8);
    for (int i = 0; i < 150; i++) begin
      push_header(1, 16'd241);
      if (i % 2 == 0)
        push_header(4, 16'd240);
    end
    wait_decisions(800);

    // Decisions with dec_drop do not count
    limiter_setup(255, 0, 0, 12, 8);
    dropped_choices(1, 243, 241, 240);

    // Mixed traffic with a random status and penalty
    limiter_setup(3, 2, 7, 12, 8);
    ring_mode    = 1;
    ring_percent = 5;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 150; i++)
        push_header(p, 16'(random.chance(50) ? 241 : 240 + random.range(4, 7)));
    wait_decisions(1500);
    drain(1000);

    decay_runs();
    for (int penalty = 1; penalty <= 8; penalty *= 2)
      if (penalty != 2)
        penalty_runs(penalty);
  endtask

  // LIDs 512 + X choose port X, LIDs 768 + X choose between X and X + 32 (group 64 + X)
  function automatic void every_port_tables();
    logic [63:0] value;
    for (int row = 0; row < 16; row++) begin
      for (int e = 0; e < 4; e++)
        value[16*e +: 16] = lft_static(4 * row + e);
      cfg_row(8'hFF, 128 + row, value);
      for (int e = 0; e < 4; e++)
        value[16*e +: 16] = lft_adaptive(4 * row + e, 64 + 4 * row + e);
      cfg_row(8'hFF, 192 + row, value);
    end
    cfg_header(4'h2, 8'hFF, 64);
    for (int x = 0; x < 64; x++)
      cfg_push(0, {candidate(0, 0), candidate(0, 0), candidate((x + 32) % 64, 1), candidate(x, 1)});
  endfunction

  // A probe of port X whose flow hash starts the tie-break at candidate 0 (X)
  function automatic void push_probe(int p, int port);
    logic [127:0] header;
    logic [7:0]   hash;
    header = header_to(p, 16'(768 + port));
    hash   = flow_hash(header);
    header[97:96] = header[97:96] ^ hash[1:0];
    header_queue[p].push_back(header);
  endfunction

  function automatic void even_status(int credit);
    ring_mode = 0;
    for (int port = 0; port < 64; port++)
      set_unit_byte(port, credit, 0);
  endfunction

  // Each port's counter driven to 255 by seven partitions at once, then left
  // to decay to zero while the eighth partition probes the ports in turn. All
  // credits are equal, so a probe goes to X + 32 only while X alone is damped.
  task automatic decay_runs();
    int step;
    core_reset(10, 2);
    even_status(9);
    cfg_top(4'h8, 100);
    cfg_top(4'h9, 1);
    cfg_top(4'hA, 4);
    settle();
    for (int x = 0; x < 64; x++)
      for (int p = 0; p < 7; p++)
        for (int i = 0; i < 40; i++)
          push_header(p, 16'(512 + x));
    step = 0;
    while (header_queue[0].size() > 0) begin
      push_probe(7, (step * 13) % 64);
      step++;
      run(8);
    end
    run(600);
    for (int x = 0; x < 64; x++)
      push_probe(x % 8, x);
    wait_decisions(400);
    drain(1000);
  endtask

  // Random credits near the penalty over windows of sixteen ports
  task automatic penalty_runs(int penalty);
    core_reset(10, 2);
    ring_mode = 0;
    for (int port = 0; port < 64; port++)
      set_unit_byte(port, random.range(0, 15), random.range(0, 3));
    cfg_top(4'h8, 2);
    cfg_top(4'h9, 2);
    cfg_top(4'hA, penalty);
    settle();
    ring_mode    = 1;
    ring_percent = 4;
    for (int window = 0; window < 4; window++) begin
      for (int p = 0; p < 8; p++) begin
        cred_change[p] = 5;
        for (int i = 0; i < 120; i++)
          push_header(p, 16'(768 + 16 * window + random.range(0, 15)));
      end
      wait_decisions(600);
    end
    drain(1000);
  endtask

  // ---------------------------------------------------------------------------
  // queues: conservation, order, fill, stopped VL and same-cycle access
  // ---------------------------------------------------------------------------
  task automatic test_queues();
    int filled;
    int stuck;
    int sent_before [8];

    core_reset(12, 1);
    random_ring();

    // Conservation and order with every VL busy
    for (int p = 0; p < 8; p++) begin
      enq_auto[p]   = 55;
      enq_gap[p]    = 10;
      tx_percent[p] = 70;
      link[p].return_percent = 35;
      for (int v = 0; v < 8; v++)
        link[p].meter(v, 4);
    end
    run(700);
    drain(3000);

    // Fill one VL a partition to the last entry with enq_valid held high
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < 8; v++)
        link[p].stop(v);
      tx_percent[p] = 0;
      enq_hold[p]   = 1;
      push_enqueue(p, p, 140);
    end
    stuck = 0;
    for (int i = 0; i < 600 && stuck < 30; i++) begin
      run(1);
      stuck++;
      for (int p = 0; p < 8; p++)
        if (enq_ready[p*8 + p] === 1'b1)
          stuck = 0;
    end
    run(30);
    for (int p = 0; p < 8; p++) begin
      filled = egress[p].queue[p].size();
      if (egress[p].held_valid)
        if (egress[p].held.vl == p)
          filled++;
      if (filled < 112)
        fail($sformatf("port %0d: VL %0d holds only %0d descriptors", p, p, filled));
      enq_pending[p*8 + p].delete();
    end

    // Every other VL still has its reserved entry
    for (int p = 0; p < 8; p++) begin
      enq_hold[p] = 0;
      push_enqueue(p, (p + 1) % 8, 1);
    end
    run(20);
    for (int p = 0; p < 8; p++)
      if (enq_pending[p*8 + (p + 1) % 8].size() != 0)
        fail($sformatf("port %0d: reserved entry of VL %0d not offered", p, (p + 1) % 8));

    // One VL stopped, the others flowing
    for (int p = 0; p < 8; p++) begin
      tx_percent[p] = 100;
      for (int v = 0; v < 8; v++)
        if (v != p)
          link[p].open(v);
      foreach (sent_before[v])
        sent_before[v] = egress[p].sent_vl[v];
      enq_auto[p] = 70;
    end
    run(400);
    for (int p = 0; p < 8; p++) begin
      enq_auto[p] = 0;
      for (int v = 0; v < 8; v++)
        if (v != p && egress[p].sent_vl[v] < 4)
          fail($sformatf("port %0d: VL %0d sent only %0d packets beside a stopped VL", p, v, egress[p].sent_vl[v]));
    end

    // A stopped VL holds most entries, another VL enqueues with tx_ready low
    for (int p = 0; p < 8; p++) begin
      tx_percent[p] = 0;
      enq_hold[p]   = 1;
      enq_select[p] = -1;
      for (int v = 0; v < 8; v++)
        enq_pending[p*8 + v].delete();
      push_enqueue(p, (p + 3) % 8, 20);
    end
    run(150);
    for (int p = 0; p < 8; p++) begin
      tx_percent[p] = 100;
      enq_hold[p]   = 0;
    end
    drain(4000);

    // Enqueue and dequeue of a one-packet VL in the same cycle.  The register
    // holds a packet of another VL, so the single packet waits as head until
    // tx_ready rises at edge T; the next enqueue is accepted at T + offset.
    for (int offset = -1; offset <= 2; offset++)
      for (int round = 0; round < 8; round++) begin
        for (int p = 0; p < 8; p++) begin
          tx_percent[p] = 0;
          push_enqueue(p, (p + round + 1) % 8, 1);
        end
        run(6);
        for (int p = 0; p < 8; p++)
          push_enqueue(p, (p + round) % 8, 1);
        run(8);
        if (offset < 0) begin
          for (int p = 0; p < 8; p++)
            push_enqueue(p, (p + round) % 8, 1);
          run(1);
        end
        for (int p = 0; p < 8; p++)
          tx_percent[p] = 100;
        if (offset > 0)
          run(offset);
        if (offset >= 0)
          for (int p = 0; p < 8; p++)
            push_enqueue(p, (p + round) % 8, 1);
        run(12);
      end
    drain(1000);

    round_robin_runs();
    back_to_back_runs();
  endtask

  // Round-robin order, checked at every load by the model
  task automatic round_robin_runs();
    int subset [8];

    // Start at VL 0 after reset, every VL held back by credit
    core_reset(12, 1);
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < 8; v++)
        link[p].stop(v);
    for (int v = 7; v >= 0; v--)
      for (int p = 0; p < 8; p++)
        push_enqueue(p, v, 3);
    run(40);
    for (int p = 0; p < 8; p++) begin
      link[p].open_all();
      tx_percent[p] = p < 4 ? 100 : 35;
    end
    run(80);
    drain(1000);

    // Every VL backlogged with transmit stalls
    for (int p = 0; p < 8; p++) begin
      tx_percent[p] = 0;
      for (int v = 0; v < 8; v++)
        push_enqueue(p, (v + p) % 8, 6);
    end
    run(60);
    for (int p = 0; p < 8; p++)
      tx_percent[p] = 20 + 10 * p;
    run(200);
    drain(1000);

    // Subsets of VLs, some with metered credit
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 8; p++) begin
        subset[p] = random.range(1, 254);
        tx_percent[p] = 0;
        for (int v = 0; v < 8; v++)
          if (subset[p] & (1 << v)) begin
            push_enqueue(p, v, 5);
            if (round % 2 == 1 && v % 3 == 0)
              link[p].meter(v, 4);
          end
        link[p].return_percent = 30;
      end
      run(45);
      for (int p = 0; p < 8; p++)
        tx_percent[p] = random.range(40, 100);
      run(120);
      drain(1000);
    end
  endtask

  // Queues of one to four behind the register, drained on consecutive edges,
  // with enqueues that meet the dequeue of each entry in turn
  task automatic back_to_back_runs();
    for (int depth = 1; depth <= 4; depth++)
      for (int offset = -1; offset <= depth + 1; offset++)
        for (int round = 0; round < 8; round += (depth + offset) % 2 + 1) begin
          for (int p = 0; p < 8; p++) begin
            tx_percent[p] = 0;
            push_enqueue(p, (p + round) % 8, depth + 1);
          end
          run(depth + 10);
          if (offset < 0) begin
            for (int p = 0; p < 8; p++)
              push_enqueue(p, (p + round) % 8, 2);
            run(1);
          end
          for (int p = 0; p < 8; p++)
            tx_percent[p] = 100;
          if (offset > 0)
            run(offset);
          if (offset >= 0)
            for (int p = 0; p < 8; p++)
              push_enqueue(p, (p + round) % 8, 2);
          run(depth + 12);
        end
    drain(1000);
  endtask

  // ---------------------------------------------------------------------------
  // aging: head-of-queue and lifetime limits
  // ---------------------------------------------------------------------------
  task automatic test_aging();
    core_reset(12, 6);
    random_ring();
    cfg_top(4'hB, 0);
    // Head-of-queue limit alone
    cfg_limits(4'h4, 8'h01, 0, 1, 3);
    // Lifetime limit alone
    cfg_limits(4'h5, 8'h02, 1, 1, 20);
    // Both, on every VL
    cfg_limits(4'h4, 8'h04, 5, 8, 4);
    cfg_limits(4'h5, 8'h04, 3, 8, 12);
    // Maximum values
    cfg_limits(4'h4, 8'h10, 0, 8, 65535);
    cfg_limits(4'h5, 8'h10, 0, 8, 65535);
    // Head limit while the register holds a transmission
    cfg_limits(4'h4, 8'h40, 0, 8, 3);
    settle();

    link[0].stop(0);
    push_enqueue(0, 0, 12);
    link[1].stop(1);
    for (int i = 0; i < 10; i++)
      push_enqueue(1, 1, 1);
    link[2].return_percent = 8;
    for (int v = 0; v < 8; v++)
      link[2].meter(v, 3);
    enq_auto[2]   = 40;
    tx_percent[2] = 60;
    link[3].stop(3);
    push_enqueue(3, 3, 10);
    link[4].stop(4);
    push_enqueue(4, 4, 10);
    link[5].stop(5);
    push_enqueue(5, 5, 10);
    tx_percent[6] = 0;
    push_enqueue(6, 6, 6);
    run(130);
    // Limit written while heads are waiting
    cfg_limits(4'h4, 8'h20, 5, 1, 5);
    run(300);
    tx_percent[6] = 100;
    enq_auto[2] = 0;
    run(200);
    for (int p = 3; p <= 4; p++)
      if (egress[p].discarded != 0)
        fail($sformatf("port %0d: discards with limits %s", p, p == 3 ? "off" : "at maximum"));
    if (egress[5].discarded < 6)
      fail($sformatf("port 5: only %0d discards after the limit was written", egress[5].discarded));
    drain(3000);

    // Slower time base
    cfg_top(4'hB, 2);
    cfg_limits(4'h4, 8'h80, 7, 1, 2);
    settle();
    link[7].stop(7);
    push_enqueue(7, 7, 8);
    run(500);
    drain(3000);

    limit_runs();
  endtask

  function automatic int life_value(int p, int v);
    return 6 + 5 * ((v + 3 * p) % 8);
  endfunction

  function automatic int hoq_value(int p, int v);
    return 5 + 3 * ((v + 5 * p) % 8);
  endfunction

  // Identity SL-to-VL map. Its last word, 7, is no limit value of these
  // runs, so a limit register that takes other writes' data shows.
  function automatic void cfg_identity_map();
    cfg_header(4'h3, 8'hFF, 0);
    for (int i = 0; i < 16; i++)
      cfg_push(0, 32'(i % 8));
  endfunction

  // Every VL of every port stopped with its own packets
  task automatic stopped_queues(int count, int cycles, bit expect_discards);
    int earlier [64];
    int expected;
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < 8; v++) begin
        link[p].stop(v);
        earlier[p*8 + v] = egress[p].discarded_vl[v];
        push_enqueue(p, v, count);
      end
    run(cycles);
    expected = expect_discards ? count : 0;
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < 8; v++)
        if (egress[p].discarded_vl[v] - earlier[p*8 + v] != expected)
          fail($sformatf("port %0d: VL %0d discarded %0d of %0d packets, %0d expected", p, v,
                         egress[p].discarded_vl[v] - earlier[p*8 + v], count, expected));
    drain(3000);
  endtask

  // Each VL of each port judged against limits of its own
  task automatic limit_runs();
    cfg_top(4'hB, 0);

    // Lifetime limits alone
    for (int p = 0; p < 8; p++) begin
      cfg_header(4'h5, 8'(1 << p), 0);
      for (int v = 0; v < 8; v++)
        cfg_push(0, 32'(life_value(p, v)));
    end
    cfg_limits(4'h4, 8'hFF, 0, 8, 0);
    cfg_identity_map();
    settle();
    stopped_queues(3, 520, 1);

    // Head-of-queue limits alone
    for (int p = 0; p < 8; p++) begin
      cfg_header(4'h4, 8'(1 << p), 0);
      for (int v = 0; v < 8; v++)
        cfg_push(0, 32'(hoq_value(p, v)));
    end
    cfg_limits(4'h5, 8'hFF, 0, 8, 0);
    cfg_identity_map();
    settle();
    stopped_queues(2, 560, 1);

    // Both limits again, then a core reset turns every limit off
    for (int p = 0; p < 8; p++) begin
      cfg_header(4'h5, 8'(1 << p), 0);
      for (int v = 0; v < 8; v++)
        cfg_push(0, 32'(life_value(p, v)));
    end
    settle();
    core_reset(12, 6);
    cfg_top(4'hB, 0);
    cfg_identity_map();
    settle();
    stopped_queues(2, 500, 0);
  endtask

  // Time base wrap: heads stamped just before now wraps are judged after it.
  // This run clocks tick_clk at 1.2 ns, just slower than core_clk, so that
  // every toggle is still seen once and now reaches the wrap in about 71,000
  // cycles.  A tick then lands every cycle, so the limits are wide against
  // the synchronizer's uncertainty of a few ticks.
  task automatic test_wrap();
    int last_vl;
    core_reset(12, 4);
    cfg_top(4'hB, 0);
    // Port 0 VL 7 and port 1 VL 7 stopped, one limit each
    cfg_limits(4'h4, 8'h01, 7, 1, 40);
    cfg_limits(4'h5, 8'h02, 7, 1, 60);
    // Elsewhere packets arrive before the wrap and become heads after it,
    // aged about 60 when judged
    cfg_limits(4'h5, 8'h1D, 0, 7, 72);
    cfg_limits(4'h5, 8'h1C, 7, 1, 72);
    cfg_limits(4'h5, 8'hE2, 0, 7, 58);
    cfg_limits(4'h5, 8'hE0, 7, 1, 58);
    settle();

    // Heads expire at time-base values all over the range
    for (int mark = 1; mark < 16; mark++) begin
      while (time_base.high(edge_index) < 4096 * mark + 1000 * (mark % 4))
        run(100);
      for (int p = 0; p < 8; p++)
        for (int v = 0; v < 8; v++) begin
          link[p].stop(v);
          push_enqueue(p, v, 1);
        end
      run(200);
      for (int p = 0; p < 8; p++)
        link[p].open_all();
    end
    while (time_base.high(edge_index) < 65536 - 150)
      run(100);
    while (time_base.high(edge_index) < 65536 - 50)
      run(1);
    for (int p = 0; p < 8; p++) begin
      last_vl = p < 2 ? 6 : 7;
      tx_percent[p] = 0;
      for (int v = 0; v <= last_vl; v++)
        push_enqueue(p, v, 4);
    end
    while (time_base.high(edge_index) < 65536 - 30)
      run(1);
    link[0].stop(7);
    link[1].stop(7);
    push_enqueue(0, 7, 5);
    push_enqueue(1, 7, 5);
    while (time_base.low(edge_index) < 65536 + 4)
      run(1);
    for (int p = 0; p < 8; p++)
      tx_percent[p] = 100;
    run(260);
    if (time_base.low(edge_index) < 65536 + 40)
      fail("time base did not pass the wrap");
    if (egress[0].discarded_vl[7] < 3 || egress[1].discarded_vl[7] < 3)
      fail("no discards across the time base wrap");
    drain(2000);
  endtask

  // ---------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic, and an access right after
  // ---------------------------------------------------------------------------
  task automatic first_accesses(int row, logic [63:0] value);
    for (int p = 0; p < 8; p++) begin
      push_header(p, 16'(random.range(0, 255)));
      push_enqueue(p, random.range(0, 7), 1);
    end
    cfg_row(8'hFF, row, value);
    cfg_header(4'h3, 8'hFF, 0);
    cfg_push(0, 32'd7);
  endtask

  task automatic test_resets();
    logic [63:0] value;

    core_reset(12, 3);
    random_ring();
    ring_mode    = 1;
    ring_percent = 30;
    standard_tables(8'hFF);
    cfg_sl2vl_random(8'hFF);
    cfg_top(4'hB, 0);
    cfg_top(4'h8, 12);
    cfg_top(4'hA, 9);
    cfg_limits(4'h4, 8'hFF, 0, 8, 40);
    settle();

    // Core reset alone in mid-traffic
    for (int p = 0; p < 8; p++) begin
      header_auto[p] = 1;
      enq_auto[p]    = 40;
      dec_percent[p] = 60;
      tx_percent[p]  = 60;
      cred_change[p] = 5;
      link[p].return_percent = 40;
      for (int v = 0; v < 8; v++)
        link[p].meter(v, 4);
    end
    run(300);
    core_rst_n = 0;
    run(6);
    quiet();
    // Offers in reset are not taken
    value = {lft_static(21), lft_static(22), lft_static(23), lft_static(24)};
    first_accesses(70, value);
    run(8);
    core_rst_n = 1;
    run(60);
    auto_dlids.push_back(16'd280);
    auto_dlids.push_back(16'd283);
    for (int p = 0; p < 8; p++)
      header_auto[p] = 1;
    run(200);
    drain(3000);

    // Tick reset alone: time stops, heads do not age, nothing runs backward
    cfg_top(4'hB, 0);
    cfg_limits(4'h4, 8'h01, 0, 1, 6);
    settle();
    link[0].stop(0);
    push_enqueue(0, 0, 10);
    run(40);
    tick_rst_n = 0;
    for (int p = 1; p < 8; p++)
      header_auto[p] = 1;
    run(500);
    if (egress[0].discarded > 1)
      fail($sformatf("port 0: %0d discards while the time base was stopped", egress[0].discarded));
    tick_rst_n = 1;
    quiet();
    value = {lft_static(31), lft_static(32), lft_static(33), lft_static(34)};
    first_accesses(71, value);
    run(400);
    if (egress[0].discarded < 3)
      fail("port 0: heads did not age after the tick reset");
    drain(3000);

    // Core reset again, right after which every input is offered
    for (int p = 0; p < 8; p++)
      header_auto[p] = 1;
    run(50);
    core_rst_n = 0;
    run(7);
    quiet();
    run(5);
    value = {lft_static(41), lft_static(42), lft_static(43), lft_static(44)};
    first_accesses(72, value);
    core_rst_n = 1;
    run(100);
    drain(3000);

    table_write_resets();
  endtask

  // Core reset at each cycle around a row write. The row written twice
  // right after the previous reset must keep its second value.
  task automatic table_write_resets();
    logic [63:0] older;
    logic [63:0] newer;
    for (int offset = 0; offset < 10; offset++) begin
      core_reset(12, 3);
      older = {lft_static(1), lft_static(2), lft_static(3), lft_static(4)};
      newer = {lft_static(5), lft_static(6), lft_static(7), lft_static(8)};
      cfg_row(8'hFF, 80, older);
      cfg_row(8'hFF, 80, newer);
      settle();
      cfg_row(8'hFF, 81, {lft_static(9), lft_static(10), lft_static(11), lft_static(12)});
      while (cfg_queue.size() > 0)
        run(1);
      run(offset);
      core_rst_n = 0;
      run(12);
      core_rst_n = 1;
      run(16);
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < 8; i++)
          push_header(p, 16'(320 + i % 4));
      wait_decisions(200);
    end
    drain(1000);
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: every interface stalls at random
  // ---------------------------------------------------------------------------
  task automatic test_backpressure();
    core_reset(12, 7);
    random_ring();
    ring_mode    = 1;
    ring_percent = 15;
    standard_tables(8'hFF);
    cfg_sl2vl_random(8'hFF);
    cfg_top(4'hB, 0);
    for (int p = 0; p < 8; p++) begin
      cfg_limits(4'h4, 8'(1 << p), 0, 8, random.chance(50) ? 0 : random.range(20, 60));
      cfg_limits(4'h5, 8'(1 << p), 0, 8, random.chance(50) ? 0 : random.range(40, 120));
    end
    settle();

    for (int p = 0; p < 8; p++) begin
      header_auto[p]  = 1;
      header_gap[p]   = random.range(5, 40);
      header_swap[p]  = 10;
      dec_percent[p]  = random.range(30, 90);
      tx_percent[p]   = random.range(30, 90);
      enq_auto[p]     = random.range(20, 60);
      enq_gap[p]      = 20;
      cred_change[p]  = 4;
      link[p].return_percent = random.range(20, 60);
      for (int v = 0; v < 8; v++)
        link[p].meter(v, 5);
    end
    cfg_gap = 30;

    // Table rewrites under traffic, limiter off
    for (int i = 0; i < 20; i++) begin
      cfg_random_rows(8'(random.next()), random.range(0, 60), 3, 32);
      cfg_random_groups(8'(random.next()), random.range(0, 28), 3, 80);
      run(100);
    end
    drain(4000);

    // Limiter on, no table writes
    cfg_top(4'h8, 5);
    cfg_top(4'hA, 6);
    settle();
    for (int p = 0; p < 8; p++) begin
      header_auto[p]  = 1;
      header_gap[p]   = random.range(5, 40);
      header_swap[p]  = 10;
      dec_percent[p]  = random.range(30, 90);
      tx_percent[p]   = random.range(30, 90);
      enq_auto[p]     = random.range(20, 60);
      enq_gap[p]      = 20;
      cred_change[p]  = 4;
    end
    run(2000);
    drain(4000);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("errors=%d", repeat_limit))
      error_print_limit = repeat_limit * 20;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    tick_period_ns = test_name == "wrap" ? 1.2 : 10.0;
    watchdog_ns    = test_name == "wrap" ? 2000000.0 : 400000.0;

    random    = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    time_base = new();
    settings    = new(time_base);
    decisions = new(settings, test_name == "limiter" ? 16 : 1);
    for (int p = 0; p < 8; p++) begin
      egress[p] = new(p, settings, time_base);
      link[p]   = new(p);
      descriptor_count[p] = 0;
      header_offer[p]     = '0;
      credit_level[p]     = 4'(p + 8);
      level_changed[p]    = 0;
      last_accept[p]      = -1;
      dec_waiting[p]      = 0;
      tx_waiting[p]       = 0;
      tx_prev_valid[p]    = 0;
      tx_prev_transfer[p] = 0;
      tx_idle_since[p]    = 0;
      enq_select[p]       = -1;
      enq_offer_vl[p]     = -1;
      window_count[p]     = 0;
      slot_low[p]         = 0;
      dec_last[p]         = '0;
      tx_last[p]          = '0;
    end
    foreach (vl_free_since[i]) begin
      vl_free_since[i] = 0;
      permit_since[i]  = 0;
      ready_seen[i]    = 0;
    end
    foreach (unit_status[u])
      unit_status[u] = '0;
    foreach (unit_history[i, u])
      unit_history[i][u] = '0;
    foreach (west_sent[i]) begin
      west_sent[i] = '0;
      east_sent[i] = '0;
    end
    quiet();
    open_outputs();
    edge_index     = 100;
    stepping       = 0;
    core_low       = 0;
    since_release  = 0;
    checks_on      = 0;
    seen_cfg_ready = 0;
    measuring      = 0;
    logging        = 0;
    slot_counting  = 0;
    cfg_low_seen   = 0;
    latency_max    = 0;
    ring_mode      = 0;
    ring_percent   = 0;
    figure_throughput = -1;
    figure_latency    = -1;
    figure_loop       = -1;

    core_rst_n    = 0;
    tick_rst_n    = 0;
    unit_id       = 0;
    scan_en       = 0;
    scan_in       = '0;
    hdr_valid     = '0;
    hdr_data      = '0;
    cred_level    = '0;
    cred_vl_ready = '1;
    tx_ready      = '0;
    dec_ready     = '0;
    enq_valid     = '0;
    enq_vl        = '0;
    enq_desc      = '0;
    stat_w_in     = '0;
    stat_e_in     = '0;
    cfg_valid     = 0;
    cfg_sop       = 0;
    cfg_data      = '0;

    stepping = 1;
    fork
      core_clock();
      tick_clock();
      begin
        #(watchdog_ns);
        $display("ERROR: watchdog expired at %0t", $time);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("rtu_tb: test %s seed %0d core period %0.3f ns tick period %0.3f ns", test_name, seed, period_ns,
             tick_period_ns);

    // Both resets together, longer than eight cycles of the tick clock
    run(100);
    tick_rst_n = 1;
    run(4);

    case (test_name)
      "workload":     test_workload();
      "tables":       test_tables();
      "select":       test_select();
      "limiter":      test_limiter();
      "queues":       test_queues();
      "aging":        test_aging();
      "wrap":         test_wrap();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "workload") begin
      $display("FIGURE lookups_per_kcycle %0d", figure_throughput);
      $display("FIGURE route_latency_cycles %0d", figure_latency);
      $display("FIGURE choice_loop_cycles %0d", figure_loop);
    end
    for (int p = 0; p < 8; p++)
      $display("rtu_tb: port %0d: %0d decisions, %0d enqueued, %0d sent, %0d discarded, %0d loads in order", p,
               decisions.taken[p], egress[p].accepted, egress[p].sent, egress[p].discarded, egress[p].order_checked);
    $display("rtu_tb: %0d edges, %0d errors, %0d decay phases left", edge_index, error_count,
             decisions.live_count());
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
