// =============================================================================
// rtu_model_pkg.sv : reference model of the routing unit
// =============================================================================
package rtu_model_pkg;

  import rtu_pkg::*;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  int unsigned error_count       = 0;
  int unsigned error_print_limit = 60;
  int unsigned repeat_limit      = 3;
  longint      current_edge      = 0;

  int unsigned kind_count [string];

  // Errors of one kind, told apart by their text without numbers, are
  // printed a few times each so that one fault does not hide another.
  function automatic void fail(string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len(); i++)
      if (message[i] < "0" || message[i] > "9")
        kind = {kind, string'(message[i])};
    error_count++;
    if (!kind_count.exists(kind))
      kind_count[kind] = 0;
    kind_count[kind]++;
    if (error_count <= error_print_limit && kind_count[kind] <= repeat_limit)
      $display("ERROR edge %0d: %s", current_edge, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // A generator of its own keeps every simulator on the same sequence.
  class rtu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Headers and decisions
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        drop;
    logic [5:0]  port;
    logic [2:0]  vl;
    logic [31:0] desc;
  } decision_t;

  typedef logic [63:0] value_list_t[$];
  typedef decision_t   decision_list_t[$];

  function automatic logic [127:0] make_header(logic [15:0] dlid, logic [15:0] slid, logic [3:0] sl,
                                               logic [23:0] qp, logic [31:0] desc, logic [19:0] flow,
                                               logic [15:0] spare);
    logic [127:0] header;
    header          = '0;
    header[15:0]    = dlid;
    header[31:16]   = slid;
    header[35:32]   = sl;
    header[59:36]   = qp;
    header[63:60]   = spare[3:0];
    header[95:64]   = desc;
    header[115:96]  = flow;
    header[127:116] = spare[15:4];
    return header;
  endfunction

  function automatic logic [7:0] flow_hash(logic [127:0] header);
    return header[7:0]     ^ header[15:8]    ^
           header[23:16]   ^ header[31:24]   ^
           header[43:36]   ^ header[51:44]   ^ header[59:52] ^
           header[103:96]  ^ header[111:104] ^ {4'b0, header[115:112]};
  endfunction

  function automatic string decision_text(decision_t d);
    return $sformatf("drop %0d port %0d vl %0d desc %08h", d.drop, d.port, d.vl, d.desc);
  endfunction

  // Status byte of port P in a copy held in slot order
  function automatic logic [7:0] copy_byte(logic [511:0] copy, logic [5:0] port, logic [2:0] unit);
    logic [2:0] slot;
    slot = port[5:3] - unit;
    return copy[64*slot + 8*port[2:0] +: 8];
  endfunction

  function automatic decision_t decide(logic [127:0] header, logic [15:0] entry, logic [31:0] group_word,
                                       logic [2:0] vl, logic [511:0] copy, logic [2:0] unit);
    decision_t  d;
    logic [7:0] status [4];
    bit         usable [4];
    bit         any;
    int         best_credit;
    int         best_depth;
    int         start;
    int         index;

    d.vl   = vl;
    d.desc = header[95:64];
    d.drop = 1'b0;
    d.port = '0;

    if (header[15:0] >= 16'd4096 || !entry[15]) begin
      d.drop = 1'b1;
      return d;
    end

    d.port = entry[13:8];
    if (!entry[14])
      return d;

    // Used candidates with their valid bit
    any = 0;
    for (int i = 0; i < 4; i++) begin
      usable[i] = (i < CANDIDATES) && group_word[8*i+7];
      any       = any || usable[i];
      status[i] = copy_byte(copy, group_word[8*i +: 6], unit);
    end
    if (!any)
      return d;

    // Most credit, then least depth
    best_credit = -1;
    for (int i = 0; i < 4; i++)
      if (usable[i] && int'(status[i][7:4]) > best_credit)
        best_credit = int'(status[i][7:4]);
    best_depth = 16;
    for (int i = 0; i < 4; i++)
      if (usable[i] && int'(status[i][7:4]) == best_credit && int'(status[i][3:0]) < best_depth)
        best_depth = int'(status[i][3:0]);

    // Hash tie-break, counting up from h[1:0]
    start = int'(flow_hash(header) & 8'h03);
    for (int k = 0; k < 4; k++) begin
      index = (start + k) % 4;
      if (usable[index] && int'(status[index][7:4]) == best_credit && int'(status[index][3:0]) == best_depth) begin
        d.port = group_word[8*index +: 6];
        return d;
      end
    end
    return d;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration entries with their write windows
  // ---------------------------------------------------------------------------
  parameter longint LONG_AGO     = -(64'sd1 <<< 40);
  parameter int     WRITE_WINDOW = 32;

  class write_record;
    logic [63:0] value;
    longint      first_edge;
    longint      last_edge;
  endclass

  class table_entry;
    write_record history[$];
    bit          unwritten_seen;

    function void reset_to(logic [63:0] value);
      write_record record;
      record            = new();
      record.value      = value;
      record.first_edge = LONG_AGO;
      record.last_edge  = LONG_AGO;
      history.delete();
      history.push_back(record);
    endfunction

    function void add(logic [63:0] value, longint first_edge, longint last_edge);
      write_record record;
      record            = new();
      record.value      = value;
      record.first_edge = first_edge;
      record.last_edge  = last_edge;
      while (history.size() >= 2) begin
        if (history[1].last_edge + WRITE_WINDOW > last_edge)
          break;
        void'(history.pop_front());
      end
      history.push_back(record);
    endfunction

    // Values that a header accepted at edge t may see
    function value_list_t visible(longint t);
      value_list_t values;
      unwritten_seen = 1;
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].first_edge > t)
          continue;
        values.push_back(history[i].value);
        if (t >= history[i].last_edge + WRITE_WINDOW) begin
          unwritten_seen = 0;
          break;
        end
      end
      return values;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Time base, as counted by the testbench
  // ---------------------------------------------------------------------------
  // The partition sees a tick some edges after the tick edge, through the
  // synchronizer, the prescaler and its pin register.  Every stamp and every
  // judgement is therefore bounded over that range of delays.
  parameter int TICK_DELAY_MIN = 1;
  parameter int TICK_DELAY_MAX = 8;

  class rtu_timebase;
    longint ticks;
    int     widen;
    longint tick_ring [32];
    longint segment_start [$];
    int     segment_shift [$];

    function new();
      clear();
      widen = 0;
    endfunction

    function void clear();
      ticks = 0;
      widen += 2;
      foreach (tick_ring[i])
        tick_ring[i] = 0;
      segment_start.delete();
      segment_shift.delete();
      segment_start.push_back(0);
      segment_shift.push_back(7);
    endfunction

    function void tick();
      ticks++;
    endfunction

    function void lose_tick();
      widen += 1;
    endfunction

    function void record_edge(longint t);
      tick_ring[t % 32] = ticks;
    endfunction

    function void set_prescale(int shift);
      segment_start.push_back(ticks);
      segment_shift.push_back(shift);
      widen += 1;
    endfunction

    function int shift_now();
      return segment_shift[segment_shift.size() - 1];
    endfunction

    function longint now_of(longint count);
      longint value;
      longint stop;
      value = 0;
      for (int i = 0; i < segment_start.size(); i++) begin
        if (count <= segment_start[i])
          break;
        stop = (i + 1 < segment_start.size() && segment_start[i+1] < count) ? segment_start[i+1] : count;
        value += (stop >> segment_shift[i]) - (segment_start[i] >> segment_shift[i]);
      end
      return value;
    endfunction

    function longint low(longint t);
      return now_of(tick_ring[(t - TICK_DELAY_MAX) % 32]);
    endfunction

    function longint high(longint t);
      return now_of(tick_ring[(t - TICK_DELAY_MIN) % 32]);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Configuration stream and registers
  // ---------------------------------------------------------------------------
  class rtu_config;
    table_entry  lft   [int];
    table_entry  group [int];
    table_entry  sl2vl [int];
    table_entry  hoq   [int];
    table_entry  life  [int];
    int          threshold;
    int          decay_shift;
    int          penalty;
    int          prescale;
    longint      limiter_write_edge;
    int          decay_write_pending;
    int          table_words [8];
    rtu_timebase time_base;

    bit          open;
    logic [3:0]  target;
    logic [7:0]  mask;
    int          address;
    bit          half;
    logic [31:0] low_word;
    longint      packet_edge;

    function new(rtu_timebase tb);
      time_base = tb;
      foreach (table_words[p])
        table_words[p] = 0;
      limiter_write_edge = LONG_AGO;
      decay_write_pending = 0;
      reset_registers();
    endfunction

    // Core reset: SRAM tables are kept
    function void reset_registers();
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 16; i++) begin
          if (!sl2vl.exists(p*16 + i))
            sl2vl[p*16 + i] = new();
          sl2vl[p*16 + i].reset_to(64'(i % 8));
        end
        for (int v = 0; v < 8; v++) begin
          if (!hoq.exists(p*8 + v))
            hoq[p*8 + v] = new();
          if (!life.exists(p*8 + v))
            life[p*8 + v] = new();
          hoq[p*8 + v].reset_to(0);
          life[p*8 + v].reset_to(0);
        end
      end
      threshold   = 255;
      decay_shift = 0;
      penalty     = 0;
      prescale    = 7;
      open        = 0;
      half        = 0;
    endfunction

    function table_entry fetch(int kind, int key);
      table_entry entry;
      case (kind)
        1: begin if (!lft.exists(key))   lft[key]   = new(); entry = lft[key];   end
        2: begin if (!group.exists(key)) group[key] = new(); entry = group[key]; end
        3: entry = sl2vl[key];
        4: entry = hoq[key];
        default: entry = life[key];
      endcase
      return entry;
    endfunction

    function void write_entry(int kind, int key, logic [63:0] value, longint t);
      table_entry entry;
      entry = fetch(kind, key);
      entry.add(value, packet_edge, t);
    endfunction

    function void word(longint t, bit sop, logic [31:0] data);
      if (sop) begin
        open        = 1;
        target      = data[31:28];
        mask        = data[27:20];
        address     = int'(data[11:0]);
        half        = 0;
        packet_edge = t;
        return;
      end
      if (!open)
        return;
      case (target)
        4'h1: begin
          if (!half) begin
            low_word = data;
            half     = 1;
          end else begin
            for (int p = 0; p < 8; p++)
              if (mask[p]) begin
                write_entry(1, p*1024 + address % 1024, {data, low_word}, t);
                table_words[p]++;
              end
            address = (address + 1) % 1024;
            half    = 0;
          end
        end
        4'h2: begin
          for (int p = 0; p < 8; p++)
            if (mask[p]) begin
              write_entry(2, p*256 + address % 256, 64'(data), t);
              table_words[p]++;
            end
          address = (address + 1) % 256;
        end
        4'h3: begin
          for (int p = 0; p < 8; p++)
            if (mask[p])
              write_entry(3, p*16 + address % 16, 64'(data[2:0]), t);
          address = (address + 1) % 16;
        end
        4'h4, 4'h5: begin
          for (int p = 0; p < 8; p++)
            if (mask[p]) begin
              if (target == 4'h4)
                write_entry(4, p*8 + address % 8, 64'(data[15:0]), t);
              else
                write_entry(5, p*8 + address % 8, 64'(data[15:0]), t);
            end
          address = (address + 1) % 8;
        end
        4'h8: begin
          threshold          = int'(data[7:0]);
          limiter_write_edge = t;
        end
        4'h9: begin
          decay_shift         = int'(data[3:0]);
          limiter_write_edge  = t;
          decay_write_pending = 1;
        end
        4'hA: begin
          penalty            = int'(data[3:0]);
          limiter_write_edge = t;
        end
        4'hB: begin
          prescale = int'(data[3:0]);
          time_base.set_prescale(prescale);
        end
        default: ;
      endcase
    endfunction

    function value_list_t lft_values(int p, int row, longint t, output bit unwritten);
      value_list_t values;
      unwritten = 1;
      if (lft.exists(p*1024 + row)) begin
        values    = lft[p*1024 + row].visible(t);
        unwritten = lft[p*1024 + row].unwritten_seen;
      end
      return values;
    endfunction

    function value_list_t group_values(int p, int index, longint t, output bit unwritten);
      value_list_t values;
      unwritten = 1;
      if (group.exists(p*256 + index)) begin
        values    = group[p*256 + index].visible(t);
        unwritten = group[p*256 + index].unwritten_seen;
      end
      return values;
    endfunction

    function value_list_t sl2vl_values(int p, int sl, longint t);
      return sl2vl[p*16 + sl].visible(t);
    endfunction

    function value_list_t hoq_values(int p, int vl, longint t);
      return hoq[p*8 + vl].visible(t);
    endfunction

    function value_list_t life_values(int p, int vl, longint t);
      return life[p*8 + vl].visible(t);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Limiter and status copy, one object for each decay phase
  // ---------------------------------------------------------------------------
  // The decay pulse comes from a cycle counter whose phase is not visible at
  // the ports, so every phase in a window after reset is followed at once and
  // a phase is dropped when a decision contradicts it.
  class rtu_hypothesis;
    int          index;
    longint      phase;
    bit          live;
    int          counter [64];
    logic [63:0] damp_ring [16];
    logic [511:0] copy_ring [16];
    int          choice_ring [16][64];
    bit          busy;

    function new(int number);
      index = number;
      clear(0);
    endfunction

    function void clear(longint base);
      phase = base + index;
      live  = 1;
      busy  = 0;
      foreach (counter[i])
        counter[i] = 0;
      foreach (damp_ring[i])
        damp_ring[i] = '0;
      foreach (copy_ring[i])
        copy_ring[i] = '0;
      foreach (choice_ring[i, j])
        choice_ring[i][j] = 0;
    endfunction

    // Counters updated at edge t from the choices registered at t - 3
    function void limiter_edge(longint t, int threshold, int decay_shift);
      longint      mask;
      bit          pulse;
      int          n;
      int          sum;
      logic [63:0] damp;
      mask  = (64'sd1 <<< decay_shift) - 1;
      pulse = ((t - phase) & mask) == 0;
      damp  = '0;
      busy  = 0;
      for (int port = 0; port < 64; port++) begin
        n   = choice_ring[(t - 3) % 16][port];
        sum = counter[port] + n;
        if (pulse && sum > 0)
          sum--;
        if (sum > 255)
          sum = 255;
        counter[port] = sum;
        damp[port]    = sum > threshold;
        if (sum != 0)
          busy = 1;
      end
      damp_ring[t % 16] = damp;
      for (int port = 0; port < 64; port++)
        choice_ring[t % 16][port] = 0;
    endfunction

    function void copy_edge(longint t, logic [511:0] raw, int penalty, logic [2:0] unit);
      logic [511:0] merged;
      logic [63:0]  damp;
      logic [5:0]   port;
      int           credit;
      merged = raw;
      damp   = damp_ring[(t - 2) % 16];
      if (damp != 0)
        for (int slot = 0; slot < 8; slot++)
          for (int j = 0; j < 8; j++) begin
            port = 6'(8 * ((int'(unit) + slot) % 8) + j);
            if (damp[port]) begin
              credit = int'(raw[64*slot + 8*j + 4 +: 4]) - penalty;
              if (credit < 0)
                credit = 0;
              merged[64*slot + 8*j + 4 +: 4] = 4'(credit);
            end
          end
      copy_ring[t % 16] = merged;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected decisions
  // ---------------------------------------------------------------------------
  class expected_decision;
    longint         accept_edge;
    longint         ready_edge;
    bit             offered;
    logic [127:0]   header;
    decision_t      options [$];
    int             owner [$];
  endclass

  class pending_header;
    longint       accept_edge;
    logic [127:0] header;
  endclass

  // ---------------------------------------------------------------------------
  // Lookups, status copy and limiter
  // ---------------------------------------------------------------------------
  class rtu_decisions;
    rtu_config        settings;
    logic [2:0]       unit;
    rtu_hypothesis    hypotheses [$];
    logic [255:0]     west_ring [16];
    logic [191:0]     east_ring [16];
    pending_header    pending  [8][$];
    expected_decision expected [8][$];
    int               decided  [8];
    int               taken    [8];
    longint           reset_edge;

    function new(rtu_config cfg, int count);
      rtu_hypothesis hypothesis;
      settings = cfg;
      unit     = 0;
      foreach (decided[p]) begin
        decided[p] = 0;
        taken[p]   = 0;
      end
      for (int h = 0; h < count; h++) begin
        hypothesis = new(h);
        hypotheses.push_back(hypothesis);
      end
      clear(0);
    endfunction

    function void clear(longint t);
      reset_edge = t;
      foreach (hypotheses[h])
        hypotheses[h].clear(t - 4);
      foreach (west_ring[i])
        west_ring[i] = '0;
      foreach (east_ring[i])
        east_ring[i] = '0;
      for (int p = 0; p < 8; p++) begin
        pending[p].delete();
        expected[p].delete();
      end
    endfunction

    function bit busy();
      foreach (hypotheses[h])
        if (hypotheses[h].busy)
          return 1;
      return 0;
    endfunction

    function int live_count();
      int count;
      count = 0;
      foreach (hypotheses[h])
        if (hypotheses[h].live)
          count++;
      return count;
    endfunction

    function void accept(int p, longint t, logic [127:0] header);
      pending_header item;
      item             = new();
      item.accept_edge = t;
      item.header      = header;
      pending[p].push_back(item);
    endfunction

    // Ring inputs sampled at edge t and this unit's bytes as the top holds them
    function void edge_step(longint t, logic [255:0] west, logic [191:0] east, logic [63:0] own);
      logic [255:0] west_old;
      logic [191:0] east_old;
      logic [511:0] raw;
      int           k;

      west_ring[t % 16] = west;
      east_ring[t % 16] = east;

      // Slot order: own unit, +1 to +3 from the east, +4 to +7 from the west
      west_old = west_ring[(t - 2) % 16];
      east_old = east_ring[(t - 2) % 16];
      raw[63:0] = own;
      for (int slot = 1; slot < 8; slot++) begin
        if (slot <= 3) begin
          raw[64*slot +: 64] = east_old[64*(slot-1) +: 64];
        end else begin
          k = 8 - slot;
          raw[64*slot +: 64] = west_old[64*(k-1) +: 64];
        end
      end

      if (settings.decay_write_pending) begin
        foreach (hypotheses[h])
          if (hypotheses[h].busy)
            fail("bench fault: decay_shift written while a choice counter is not zero");
        settings.decay_write_pending = 0;
      end

      foreach (hypotheses[h]) begin
        hypotheses[h].limiter_edge(t, settings.threshold, settings.decay_shift);
        hypotheses[h].copy_edge(t, raw, settings.penalty, unit);
      end

      for (int p = 0; p < 8; p++)
        while (pending[p].size() > 0) begin
          if (pending[p][0].accept_edge + 6 > t)
            break;
          decide_header(p, t, pending[p].pop_front());
        end
    endfunction

    function void decide_header(int p, longint t, pending_header item);
      expected_decision entry;
      value_list_t      rows;
      value_list_t      groups;
      value_list_t      maps;
      bit               row_unwritten;
      bit               group_unwritten;
      logic [15:0]      dlid;
      logic [15:0]      lft_entry;
      logic [31:0]      group_word;
      logic [511:0]     copy;
      decision_t        d;
      decision_t        first;
      bit               differ;
      bit               found;
      longint           t0;

      t0    = item.accept_edge;
      dlid  = item.header[15:0];
      entry = new();
      entry.accept_edge = t0;
      entry.ready_edge  = t0 + 6;
      entry.offered     = 0;
      entry.header      = item.header;

      if (t0 + 4 >= settings.limiter_write_edge && t0 + 4 <= settings.limiter_write_edge + 8 &&
          (settings.threshold != 255 || busy()))
        fail($sformatf("bench fault: port %0d header accepted at %0d looks up inside a limiter register write", p, t0));

      maps = settings.sl2vl_values(p, int'(item.header[35:32]), t0);
      if (dlid < 16'd4096) begin
        rows = settings.lft_values(p, int'(dlid[11:2]), t0, row_unwritten);
        if (row_unwritten)
          fail($sformatf("bench fault: port %0d looks up row %0d, which may be unwritten", p, dlid[11:2]));
      end else begin
        rows.push_back('0);
      end

      foreach (hypotheses[h]) begin
        copy   = hypotheses[h].copy_ring[(t0 + 4) % 16];
        differ = 0;
        foreach (rows[r]) begin
          lft_entry = rows[r][16*dlid[1:0] +: 16];
          groups.delete();
          if (dlid < 16'd4096 && lft_entry[15] && lft_entry[14]) begin
            groups = settings.group_values(p, int'(lft_entry[7:0]), t0, group_unwritten);
            if (group_unwritten)
              fail($sformatf("bench fault: port %0d looks up group %0d, which may be unwritten", p, lft_entry[7:0]));
          end else begin
            groups.push_back('0);
          end
          foreach (groups[g])
            foreach (maps[m]) begin
              d = decide(item.header, lft_entry, groups[g][31:0], maps[m][2:0], copy, unit);
              found = 0;
              foreach (entry.options[o])
                if (entry.owner[o] == h && entry.options[o] == d)
                  found = 1;
              if (!found) begin
                if (entry.owner.size() == 0)
                  first = d;
                else if (entry.owner[entry.owner.size()-1] == h)
                  differ = 1;
                else
                  first = d;
                entry.options.push_back(d);
                entry.owner.push_back(h);
              end
            end
        end
        // The limiter counts the first outcome; a choice left open matters only while ports can be damped
        if (differ && settings.threshold != 255)
          fail($sformatf("bench fault: port %0d decision at %0d is open while the limiter can damp", p, t));
        if (!first.drop)
          hypotheses[h].choice_ring[t % 16][first.port]++;
      end
      expected[p].push_back(entry);
      decided[p]++;
    endfunction

    // dec_valid as it must be just after edge t
    function bit offer_due(int p, longint t);
      if (expected[p].size() == 0)
        return 0;
      return expected[p][0].ready_edge <= t;
    endfunction

    function longint front_accept(int p);
      if (expected[p].size() == 0)
        return -1;
      return expected[p][0].accept_edge;
    endfunction

    // Latency of the front decision the first time it is offered, else -1
    function int first_offer(int p, longint t);
      if (expected[p].size() == 0)
        return -1;
      if (expected[p][0].offered)
        return -1;
      expected[p][0].offered = 1;
      return int'(t - expected[p][0].accept_edge);
    endfunction

    // Decision taken on dec_* at an edge
    function void transfer(int p, decision_t seen);
      expected_decision entry;
      bit               match [$];
      bit               any;
      if (expected[p].size() == 0) begin
        fail($sformatf("port %0d: decision %s with none outstanding", p, decision_text(seen)));
        return;
      end
      entry = expected[p].pop_front();
      taken[p]++;
      any = 0;
      foreach (hypotheses[h]) begin
        match.push_back(0);
        foreach (entry.options[o])
          if (entry.owner[o] == h && entry.options[o] == seen)
            match[h] = 1;
        if (hypotheses[h].live && match[h])
          any = 1;
      end
      if (!any) begin
        foreach (entry.options[o])
          if (hypotheses[entry.owner[o]].live) begin
            fail($sformatf("port %0d: header %h accepted at %0d gave %s, expected %s", p, entry.header,
                           entry.accept_edge, decision_text(seen), decision_text(entry.options[o])));
            break;
          end
        return;
      end
      foreach (hypotheses[h])
        if (!match[h])
          hypotheses[h].live = 0;
    endfunction

    function int outstanding(int p);
      return pending[p].size() + expected[p].size();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Egress queues
  // ---------------------------------------------------------------------------
  class rtu_packet;
    logic [31:0] desc;
    int          vl;
    longint      enqueue_edge;
    longint      arrival_low;
    longint      arrival_high;
    int          arrival_widen;
    bit          at_head;
    longint      head_edge;
    longint      head_low;
    longint      head_high;
    int          head_widen;
  endclass

  class rtu_egress;
    int          port;
    rtu_config   settings;
    rtu_timebase time_base;
    rtu_packet   queue [8][$];
    rtu_packet   held;
    bit          held_valid;
    bit          held_drop;
    int          accepted;
    int          sent;
    int          discarded;
    int          sent_vl [8];
    int          discarded_vl [8];
    longint      changed_edge;
    longint      empty_since [8];
    int          last_vl;
    bit          permit_ring [8][16];
    int          order_checked;

    function new(int number, rtu_config cfg, rtu_timebase tb);
      port      = number;
      settings    = cfg;
      time_base = tb;
      accepted  = 0;
      sent      = 0;
      discarded = 0;
      order_checked = 0;
      foreach (permit_ring[v, i])
        permit_ring[v][i] = 1;
      foreach (sent_vl[v]) begin
        sent_vl[v]      = 0;
        discarded_vl[v] = 0;
      end
      clear(0);
    endfunction

    function void clear(longint t);
      foreach (queue[v]) begin
        queue[v].delete();
        empty_since[v] = t;
      end
      held_valid   = 0;
      changed_edge = t;
      last_vl      = 7;
    endfunction

    function int stored();
      int count;
      count = 0;
      foreach (queue[v])
        count += queue[v].size();
      return count;
    endfunction

    function int empty_vls();
      int count;
      count = 0;
      foreach (queue[v])
        if (queue[v].size() == 0)
          count++;
      return count;
    endfunction

    function int holding();
      return stored() + (held_valid ? 1 : 0);
    endfunction

    function bit vl_holds(int v);
      if (queue[v].size() > 0)
        return 1;
      if (!held_valid)
        return 0;
      return held.vl == v;
    endfunction

    function void stamp_head(rtu_packet packet, longint t);
      packet.at_head    = 1;
      packet.head_edge  = t;
      packet.head_low   = time_base.low(t);
      packet.head_high  = time_base.high(t);
      packet.head_widen = time_base.widen;
    endfunction

    function void enqueue(longint t, int v, logic [31:0] desc);
      rtu_packet packet;
      packet               = new();
      packet.desc          = desc;
      packet.vl            = v;
      packet.enqueue_edge  = t;
      packet.arrival_low   = time_base.low(t);
      packet.arrival_high  = time_base.high(t);
      packet.arrival_widen = time_base.widen;
      packet.at_head       = 0;
      if (queue[v].size() == 0)
        stamp_head(packet, t);
      queue[v].push_back(packet);
      accepted++;
      changed_edge = t;
      if (stored() + empty_vls() > 128)
        fail($sformatf("port %0d: enqueue on VL %0d takes a reserved entry (%0d stored, %0d VLs empty)",
                       port, v, stored(), empty_vls()));
    endfunction

    // Age bounds at edge t of a stamp
    function void age(longint t, longint stamp_low, longint stamp_high, int stamp_widen,
                      output longint low, output longint high);
      int slack;
      slack = time_base.widen - stamp_widen + (time_base.shift_now() != 0 ? 1 : 0);
      low   = time_base.low(t) - stamp_high - slack;
      high  = time_base.high(t) - stamp_low + slack;
    endfunction

    // 1: limit surely passed, 0: surely not, 2: either
    function int verdict(longint t, rtu_packet packet);
      value_list_t hoq_set;
      value_list_t life_set;
      longint      head_low;
      longint      head_high;
      longint      life_low;
      longint      life_high;
      bit          may_pass;
      bit          may_hold;
      bit          hoq_may_hold;
      bit          life_may_hold;
      hoq_set  = settings.hoq_values(port, packet.vl, t);
      life_set = settings.life_values(port, packet.vl, t);
      age(t, packet.head_low, packet.head_high, packet.head_widen, head_low, head_high);
      age(t, packet.arrival_low, packet.arrival_high, packet.arrival_widen, life_low, life_high);
      may_pass      = 0;
      hoq_may_hold  = 0;
      life_may_hold = 0;
      foreach (hoq_set[i]) begin
        if (hoq_set[i] != 0 && head_high > longint'(hoq_set[i]))
          may_pass = 1;
        if (hoq_set[i] == 0 || head_low <= longint'(hoq_set[i]))
          hoq_may_hold = 1;
      end
      foreach (life_set[i]) begin
        if (life_set[i] != 0 && life_high > longint'(life_set[i]))
          may_pass = 1;
        if (life_set[i] == 0 || life_low <= longint'(life_set[i]))
          life_may_hold = 1;
      end
      may_hold = hoq_may_hold && life_may_hold;
      if (may_pass && may_hold)
        return 2;
      return may_pass ? 1 : 0;
    endfunction

    // A head that had surely passed its limit some edges before t
    function int expired_vl(longint t, int lag);
      for (int v = 0; v < 8; v++) begin
        if (queue[v].size() == 0)
          continue;
        if (queue[v][0].at_head && queue[v][0].head_edge + lag + 2 <= t)
          if (verdict(t - lag, queue[v][0]) == 1)
            return v;
      end
      return -1;
    endfunction

    // cred_vl_ready as driven for edge t
    function void note_permit(longint t, int v, bit value);
      permit_ring[v][t % 16] = value;
    endfunction

    // Whether VL w competes for the load at edge t: 0 never, 1 perhaps, 2 surely.
    // The permission is the one registered at edge t - 1. A head enqueued in
    // the last two edges and an expiry verdict still in doubt leave the VL open.
    function int contender(longint t, int w, bit drop);
      rtu_packet head;
      int        judged;
      bit        expired;
      bit        recent;
      if (queue[w].size() == 0)
        return 0;
      head    = queue[w][0];
      recent  = head.enqueue_edge > t - 3;
      judged  = verdict(t, head);
      expired = judged == 1 && head.head_edge + 5 <= t && verdict(t - 3, head) == 1;
      if (drop) begin
        if (judged == 0)
          return 0;
        return (expired && !recent) ? 2 : 1;
      end
      if (expired)
        return 0;
      if (!permit_ring[w][(t - 1) % 16])
        return 0;
      return (judged == 0 && !recent) ? 2 : 1;
    endfunction

    // Round robin: the first contender above the last VL loaded
    function void check_order(longint t, int v, bit drop);
      bit allowed [8];
      int state;
      int w;
      foreach (allowed[i])
        allowed[i] = 0;
      for (int k = 1; k <= 8; k++) begin
        w     = (last_vl + k) % 8;
        state = contender(t, w, drop);
        if (state != 0)
          allowed[w] = 1;
        if (state == 2)
          break;
      end
      order_checked++;
      if (!allowed[v] && drop)
        fail($sformatf("port %0d: discard of VL %0d loaded out of round-robin order after VL %0d", port, v, last_vl));
      if (!allowed[v] && !drop)
        fail($sformatf("port %0d: transmission of VL %0d loaded out of round-robin order after VL %0d", port, v,
                       last_vl));
      last_vl = v;
    endfunction

    // Packet seen in the output register just after edge t
    function void load(longint t, int v, logic [31:0] desc, bit drop);
      rtu_packet packet;
      int        judged;
      int        late;
      bit        found;
      check_order(t, v, drop);
      if (queue[v].size() == 0) begin
        fail($sformatf("port %0d: tx offers VL %0d desc %08h, which was never enqueued", port, v, desc));
        return;
      end
      packet = queue[v][0];
      if (packet.desc != desc) begin
        found = 0;
        for (int i = 0; i < queue[v].size(); i++)
          if (queue[v][i].desc == desc)
            found = 1;
        fail($sformatf("port %0d: tx offers VL %0d desc %08h, expected head %08h (%s)", port, v, desc,
                       packet.desc, found ? "out of order" : "unknown descriptor"));
        if (!found)
          return;
        while (queue[v][0].desc != desc)
          void'(queue[v].pop_front());
        packet = queue[v][0];
      end
      if (!packet.at_head)
        stamp_head(packet, t);
      judged = verdict(t, packet);
      if (drop && judged == 0)
        fail($sformatf("port %0d: VL %0d desc %08h discarded before its limit", port, v, desc));
      if (!drop && judged == 1)
        fail($sformatf("port %0d: VL %0d desc %08h transmitted after its limit", port, v, desc));
      if (!drop) begin
        late = expired_vl(t, 3);
        if (late >= 0 && late != v)
          fail($sformatf("port %0d: transmission of VL %0d offered ahead of an expired head on VL %0d", port, v, late));
      end
      void'(queue[v].pop_front());
      if (queue[v].size() > 0)
        stamp_head(queue[v][0], t);
      else
        empty_since[v] = t;
      held       = packet;
      held_valid = 1;
      held_drop  = drop;
      changed_edge = t;
    endfunction

    function void transfer(longint t);
      if (!held_valid) begin
        fail($sformatf("port %0d: tx transfer with nothing loaded", port));
        return;
      end
      if (held_drop) begin
        discarded++;
        discarded_vl[held.vl]++;
      end else begin
        sent++;
        sent_vl[held.vl]++;
      end
      if (queue[held.vl].size() == 0)
        empty_since[held.vl] = t;
      held_valid   = 0;
      changed_edge = t;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Link layer credits
  // ---------------------------------------------------------------------------
  // The bit falls while the link still has room for two packets, the skid of
  // the permission, so a packet beyond the credit is an error.
  class rtu_link;
    int port;
    int credit [8];
    bit stopped [8];
    bit unlimited [8];
    int return_percent;

    function new(int number);
      port = number;
      return_percent = 0;
      foreach (credit[v]) begin
        credit[v]    = 2;
        stopped[v]   = 0;
        unlimited[v] = 1;
      end
    endfunction

    function void open_all();
      foreach (credit[v]) begin
        stopped[v]   = 0;
        unlimited[v] = 1;
      end
    endfunction

    function void stop(int v);
      if (unlimited[v] || credit[v] > 2)
        credit[v] = 2;
      unlimited[v] = 0;
      stopped[v]   = 1;
    endfunction

    function void meter(int v, int amount);
      stopped[v]   = 0;
      unlimited[v] = 0;
      credit[v]    = amount;
    endfunction

    function void open(int v);
      stopped[v]   = 0;
      unlimited[v] = 1;
    endfunction

    function bit permit(int v);
      return !stopped[v] && (unlimited[v] || credit[v] > 2);
    endfunction

    function void transmitted(int v);
      if (unlimited[v])
        return;
      credit[v]--;
      if (credit[v] < 0)
        fail($sformatf("port %0d: VL %0d transmitted beyond its credit", port, v));
    endfunction

    function void returns(rtu_random random);
      foreach (credit[v])
        if (!unlimited[v] && !stopped[v] && random.chance(return_percent))
          credit[v]++;
    endfunction
  endclass

endpackage
