--- a/tb/rtu_model_pkg.sv
+++ b/tb/rtu_model_pkg.sv
@@ -845,6 +845,16 @@
   // ---------------------------------------------------------------------------
   // Egress queues
   // ---------------------------------------------------------------------------
+  // Edges within which the status byte counts an enqueue or a load
+  parameter int DEPTH_LATENCY = 3;
+
+  // Status byte depth, stored descriptors over 8 rounded up
+  function automatic int queue_depth(int stored);
+    int depth;
+    depth = (stored + 7) / 8;
+    return depth > 15 ? 15 : depth;
+  endfunction
+
   class rtu_packet;
     logic [31:0] desc;
     int          vl;
@@ -877,6 +887,9 @@
     int          last_vl;
     bit          permit_ring [8][16];
     int          order_checked;
+    int          sure_ring [16];
+    int          maybe_ring [16];
+    bit          load_ring [16];
 
     function new(int number, rtu_config cfg, rtu_timebase tb);
       port      = number;
@@ -903,6 +916,11 @@
       held_valid   = 0;
       changed_edge = t;
       last_vl      = 7;
+      foreach (sure_ring[i]) begin
+        sure_ring[i]  = 0;
+        maybe_ring[i] = 0;
+        load_ring[i]  = 0;
+      end
     endfunction
 
     function int stored();
@@ -926,6 +944,31 @@
       return stored() + (held_valid ? 1 : 0);
     endfunction
 
+    // Bounds of the counted descriptors just after edge t, once the loads of
+    // that edge are known. A descriptor is surely counted from DEPTH_LATENCY
+    // edges after its enqueue until its load, and may be counted from its
+    // enqueue until DEPTH_LATENCY edges after its load.
+    function void note_edge(longint t);
+      int sure;
+      int maybe;
+      sure = 0;
+      foreach (queue[v, i])
+        if (queue[v][i].enqueue_edge <= t - DEPTH_LATENCY)
+          sure++;
+      maybe = stored();
+      for (longint s = t - DEPTH_LATENCY + 1; s <= t; s++)
+        maybe += load_ring[s % 16];
+      sure_ring[t % 16]       = sure;
+      maybe_ring[t % 16]      = maybe;
+      load_ring[(t + 1) % 16] = 0;
+    endfunction
+
+    // Depths that the status byte may show just after edge t
+    function void depth_range(longint t, output int low, output int high);
+      low  = queue_depth(sure_ring[t % 16]);
+      high = queue_depth(maybe_ring[t % 16]);
+    endfunction
+
     function bit vl_holds(int v);
       if (queue[v].size() > 0)
         return 1;
@@ -1121,6 +1164,7 @@
       held_valid = 1;
       held_drop  = drop;
       changed_edge = t;
+      load_ring[t % 16] = 1;
     endfunction
 
     function void transfer(longint t);
--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -180,6 +180,13 @@
   int           figure_throughput;
   int           figure_latency;
   int           figure_loop;
+  bit           depth_watch;
+  int           watch_readings;
+  int           watch_wrong;
+  int           watch_most [8];
+  int           watch_both [8];
+  int           watch_accepted [8];
+  int           watch_loads [8];
 
   // ---------------------------------------------------------------------------
   // Clocks
@@ -365,6 +372,7 @@
         check_outputs(edge_index);
       if (checks_on && core_low < 6)
         observe_loads(edge_index);
+      watch_depth(edge_index);
       choose_inputs(edge_index);
       // Outputs are undefined until the first reset has reached them
       if (checks_on || core_low == 0)
@@ -482,12 +490,8 @@
       // Status byte once the inputs and the queue have settled
       own = stat_e_out[8*p +: 8];
       if (since_release > 12 && t - 1 - level_changed[p] >= 6 && t - 1 - egress[p].changed_edge >= 6) begin
-        depth_low  = egress[p].stored() / 8;
-        depth_high = egress[p].holding() / 8;
-        if (depth_low > 15)
-          depth_low = 15;
-        if (depth_high > 15)
-          depth_high = 15;
+        depth_low  = queue_depth(egress[p].stored());
+        depth_high = queue_depth(egress[p].holding());
         if (own[7:4] !== credit_level[p] || int'(own[3:0]) < depth_low || int'(own[3:0]) > depth_high)
           fail($sformatf("port %0d: status byte %h, credit %0d and depth %0d to %0d expected", p, own,
                          credit_level[p], depth_low, depth_high));
@@ -543,6 +547,40 @@
     end
   endfunction
 
+  // One status depth against the model's range
+  function automatic void watch_reading(int p, string where, logic [3:0] depth, int low, int high);
+    watch_readings++;
+    if (!$isunknown(depth) && int'(depth) >= low && int'(depth) <= high)
+      return;
+    watch_wrong++;
+    fail($sformatf("depth_fill: port %0d %s depth %0d, model %0d to %0d", p, where, depth, low, high));
+  endfunction
+
+  // Status depth against the stored count, every cycle while depth_watch is
+  // set. Loads reach the model one step late, so edge t - 1 is noted only
+  // here, after observe_loads and ahead of the coming transfers.
+  function automatic void watch_depth(longint t);
+    int low;
+    int high;
+    for (int p = 0; p < 8; p++) begin
+      egress[p].note_edge(t - 1);
+      if (depth_watch && core_low == 0) begin
+        // order_checked counts the loads
+        if (egress[p].accepted != watch_accepted[p] && egress[p].order_checked != watch_loads[p])
+          watch_both[p]++;
+        if (egress[p].stored() > watch_most[p])
+          watch_most[p] = egress[p].stored();
+
+        // stat_local passes two registers of the top on its way out
+        egress[p].depth_range(t - 3, low, high);
+        watch_reading(p, "stat_e_out", stat_e_out[8*p +: 4], low, high);
+        watch_reading(p, "stat_w_out", stat_w_out[8*p +: 4], low, high);
+      end
+      watch_accepted[p] = egress[p].accepted;
+      watch_loads[p]    = egress[p].order_checked;
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Inputs for the coming edge
   // ---------------------------------------------------------------------------
@@ -1141,6 +1179,206 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // depth_points, depth_fill and depth_tie: queue depth of the status byte
+  // ---------------------------------------------------------------------------
+  function automatic bit enqueues_waiting();
+    for (int p = 0; p < 8; p++)
+      if (pending_enqueues(p) > 0)
+        return 1;
+    return 0;
+  endfunction
+
+  // Each port filled to the listed counts, its descriptors spread over the
+  // VLs in turn and held back by credit. stat_local is read where the top
+  // sends it out, on both rings, because the bench stays outside the design.
+  task automatic test_depth_points();
+    int         points [10] = '{0, 1, 7, 8, 9, 16, 17, 112, 113, 120};
+    int         waited;
+    int         wrong;
+    logic [7:0] expected;
+
+    core_reset(12, 1);
+    for (int p = 0; p < 8; p++) begin
+      tx_percent[p] = 0;
+      for (int v = 0; v < 8; v++)
+        link[p].stop(v);
+    end
+    run(4);
+
+    wrong = 0;
+    foreach (points[i]) begin
+      for (int p = 0; p < 8; p++)
+        for (int k = egress[p].stored(); k < points[i]; k++)
+          push_enqueue(p, (p + k) % 8, 1);
+      for (waited = 0; waited < 400 && enqueues_waiting(); waited++)
+        run(1);
+      run(DEPTH_LATENCY + 5);
+
+      for (int p = 0; p < 8; p++) begin
+        expected = {credit_level[p], 4'(queue_depth(points[i]))};
+        if (egress[p].stored() != points[i])
+          fail($sformatf("depth_points: port %0d took %0d of %0d descriptors", p, egress[p].stored(), points[i]));
+        if (stat_e_out[8*p +: 8] !== expected) begin
+          wrong++;
+          fail($sformatf("depth_points: port %0d with %0d stored: stat_e_out byte %h, %h expected", p,
+                         points[i], stat_e_out[8*p +: 8], expected));
+        end
+        if (stat_w_out[8*p +: 8] !== expected) begin
+          wrong++;
+          fail($sformatf("depth_points: port %0d with %0d stored: stat_w_out byte %h, %h expected", p,
+                         points[i], stat_w_out[8*p +: 8], expected));
+        end
+      end
+    end
+    $display("depth_points: %0d stored counts on 8 ports, %0d of %0d readings wrong", $size(points), wrong,
+             2 * 8 * $size(points));
+    if (wrong > 0)
+      fail_verdict($sformatf("depth_points: %0d of %0d readings wrong", wrong, 2 * 8 * $size(points)));
+    drain(1000);
+  endtask
+
+  // Four VLs of each port held back by credit while all eight enqueue, until
+  // the store is full, then every VL sends while fewer enqueues go on
+  task automatic test_depth_fill();
+    int waited;
+    bit busy;
+    int both;
+
+    core_reset(12, 1);
+    for (int p = 0; p < 8; p++) begin
+      watch_most[p] = 0;
+      watch_both[p] = 0;
+      enq_auto[p]   = 90;
+      tx_percent[p] = random.range(20, 40);
+      for (int v = 0; v < 4; v++)
+        link[p].stop((p + v) % 8);
+    end
+    watch_readings = 0;
+    watch_wrong    = 0;
+    depth_watch    = 1;
+
+    // Fill
+    for (waited = 0; waited < 1500; waited++) begin
+      busy = 0;
+      for (int p = 0; p < 8; p++)
+        if (watch_most[p] < 120)
+          busy = 1;
+      if (!busy)
+        break;
+      run(1);
+    end
+    run(50);
+
+    // Empty
+    for (int p = 0; p < 8; p++) begin
+      enq_auto[p]   = random.range(20, 40);
+      tx_percent[p] = 100;
+      link[p].open_all();
+      for (int v = 0; v < 8; v++)
+        enq_pending[p*8 + v].delete();
+    end
+    for (waited = 0; waited < 1500; waited++) begin
+      busy = 0;
+      for (int p = 0; p < 8; p++)
+        if (egress[p].stored() > 4)
+          busy = 1;
+      if (!busy)
+        break;
+      run(1);
+    end
+    drain(1000);
+    run(8);
+    depth_watch = 0;
+
+    both = 0;
+    for (int p = 0; p < 8; p++) begin
+      both += watch_both[p];
+      if (watch_most[p] < 120)
+        fail_verdict($sformatf("depth_fill: port %0d stored at most %0d descriptors, 120 expected", p,
+                               watch_most[p]));
+      if (watch_both[p] == 0)
+        fail_verdict($sformatf("depth_fill: port %0d never enqueued and loaded at one edge", p));
+    end
+    $display("depth_fill: %0d readings, %0d outside the model, %0d edges with an enqueue and a load together",
+             watch_readings, watch_wrong, both);
+    if (watch_wrong > 0)
+      fail_verdict($sformatf("depth_fill: %0d of %0d readings outside the model", watch_wrong, watch_readings));
+  endtask
+
+  // Ports 17 (idle) and 22 (holding 0 to 7 descriptors, one a VL) of unit 2
+  // with equal credit, as candidates 0 and 2 of one group. The flows of
+  // hash_spread take each tie-break index 64 times, so port 22 wins half of
+  // them while both are idle and none once it holds a descriptor.
+  localparam int DEPTH_GROUP = 201;
+  localparam int IDLE_LOCAL  = 1;
+  localparam int BUSY_LOCAL  = 6;
+
+  task automatic test_depth_tie();
+    logic [127:0] base;
+    logic [127:0] header;
+    logic [7:0]   k;
+    int           idle_port;
+    int           busy_port;
+    int           idle_wins;
+    int           busy_wins;
+    int           others;
+    int           expected;
+
+    core_reset(12, 2);
+    idle_port = 16 + IDLE_LOCAL;
+    busy_port = 16 + BUSY_LOCAL;
+    even_status(9);
+    cfg_header(4'h2, 8'hFF, DEPTH_GROUP);
+    cfg_push(0, {candidate(0, 0), candidate(busy_port, 1), candidate(0, 0), candidate(idle_port, 1)});
+    base = header_to(0, 16'(random.range(0, 4095)));
+    cfg_row(8'hFF, int'(base[11:2]), {4{lft_adaptive(idle_port, DEPTH_GROUP)}});
+    tx_percent[BUSY_LOCAL] = 0;
+    for (int v = 0; v < 8; v++)
+      link[BUSY_LOCAL].stop(v);
+    settle();
+
+    for (int n = 0; n <= 7; n++) begin
+      if (n > 0)
+        push_enqueue(BUSY_LOCAL, n - 1, 1);
+      run(16);
+      if (egress[IDLE_LOCAL].holding() != 0 || egress[BUSY_LOCAL].stored() != n)
+        fail($sformatf("depth_tie: port %0d holds %0d descriptors and port %0d stores %0d, 0 and %0d expected",
+                       idle_port, egress[IDLE_LOCAL].holding(), busy_port, egress[BUSY_LOCAL].stored(), n));
+
+      start_logging();
+      for (int flow = 0; flow < 256; flow++) begin
+        k             = 8'(flow);
+        header        = base;
+        header[47:36] = {k[7:6], 2'b00, k[5:0], 2'b00};
+        header[95:64] = next_desc(flow % 8);
+        header_queue[flow % 8].push_back(header);
+      end
+      wait_decisions(2000);
+      logging = 0;
+
+      idle_wins = 0;
+      busy_wins = 0;
+      others    = 0;
+      for (int p = 0; p < 8; p++)
+        for (int i = 0; i < log_port[p].size(); i++)
+          if (log_port[p][i] == {1'b0, 6'(idle_port)})
+            idle_wins++;
+          else if (log_port[p][i] == {1'b0, 6'(busy_port)})
+            busy_wins++;
+          else
+            others++;
+      expected = n == 0 ? 128 : 0;
+      $display("depth_tie: port %0d with %0d stored won %0d of 256 decisions against idle port %0d, %0d went elsewhere",
+               busy_port, n, busy_wins, idle_port, others);
+      if (busy_wins != expected || idle_wins != 256 - expected)
+        fail_verdict($sformatf({"depth_tie: port %0d with %0d stored won %0d and idle port %0d won %0d of 256 ",
+                                "decisions, %0d and %0d expected"}, busy_port, n, busy_wins, idle_port, idle_wins,
+                               expected, 256 - expected));
+    end
+    drain(1000);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // tables: configuration stream, write slots and lookups
   // ---------------------------------------------------------------------------
   task automatic lookups_everywhere(int count, int low, int high);
@@ -1343,6 +1581,7 @@
   task automatic test_select();
     test_hash_bits();
     test_hash_spread();
+    test_depth_tie();
 
     core_reset(12, 0);
     cfg_random_rows(8'hFF, 0, 64, 64);
@@ -1575,6 +1814,10 @@
     int stuck;
     int sent_before [8];
 
+    // The status depth runs come first, from the testbench's idle state
+    test_depth_points();
+    test_depth_fill();
+
     core_reset(12, 1);
     random_ring();
 
@@ -2194,6 +2437,10 @@
       enq_offer_vl[p]     = -1;
       window_count[p]     = 0;
       slot_low[p]         = 0;
+      watch_most[p]       = 0;
+      watch_both[p]       = 0;
+      watch_accepted[p]   = 0;
+      watch_loads[p]      = 0;
       dec_last[p]         = '0;
       tx_last[p]          = '0;
     end
@@ -2220,6 +2467,7 @@
     seen_cfg_ready = 0;
     measuring      = 0;
     logging        = 0;
+    depth_watch    = 0;
     slot_counting  = 0;
     cfg_low_seen   = 0;
     latency_max    = 0;
@@ -2273,6 +2521,9 @@
       "workload":     test_workload();
       "hash_bits":    test_hash_bits();
       "hash_spread":  test_hash_spread();
+      "depth_points": test_depth_points();
+      "depth_fill":   test_depth_fill();
+      "depth_tie":    test_depth_tie();
       "tables":       test_tables();
       "select":       test_select();
       "limiter":      test_limiter();
