--- a/tb/rtu_model_pkg.sv
+++ b/tb/rtu_model_pkg.sv
@@ -96,6 +96,13 @@
            header[103:96]  ^ header[111:104] ^ {4'b0, header[115:112]};
   endfunction
 
+  // Flow hash folded to the tie-break index
+  function automatic logic [1:0] tie_index(logic [127:0] header);
+    logic [7:0] hash;
+    hash = flow_hash(header);
+    return hash[1:0] ^ hash[3:2] ^ hash[5:4] ^ hash[7:6];
+  endfunction
+
   function automatic string decision_text(decision_t d);
     return $sformatf("drop %0d port %0d vl %0d desc %08h", d.drop, d.port, d.vl, d.desc);
   endfunction
@@ -152,8 +159,8 @@
       if (usable[i] && int'(status[i][7:4]) == best_credit && int'(status[i][3:0]) < best_depth)
         best_depth = int'(status[i][3:0]);
 
-    // Hash tie-break, counting up from h[1:0]
-    start = int'(flow_hash(header) & 8'h03);
+    // Hash tie-break, counting up from the tie-break index
+    start = int'(tie_index(header));
     for (int k = 0; k < 4; k++) begin
       index = (start + k) % 4;
       if (usable[index] && int'(status[index][7:4]) == best_credit && int'(status[index][3:0]) == best_depth) begin
--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -960,6 +960,187 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // hash_bits and hash_spread: tie-break index of the flow hash
+  // ---------------------------------------------------------------------------
+  // The tie group holds one port in each of units 0, 2, 5 and 7, all valid,
+  // and the unit under test is unit 2, so the status bytes come from its own
+  // partitions and from both rings.
+  localparam int TIE_GROUP = 200;
+
+  function automatic int tie_port(int index);
+    return 6 + 17 * index;
+  endfunction
+
+  // Candidate of a logged {drop, port}, -1 for any other decision
+  function automatic int tie_candidate(logic [6:0] choice);
+    for (int i = 0; i < 4; i++)
+      if (choice == {1'b0, 6'(tie_port(i))})
+        return i;
+    return -1;
+  endfunction
+
+  // The scoreboard may have used up the print limits of fail(), so a test's
+  // verdict is printed here whatever the count.
+  function automatic void fail_verdict(string message);
+    error_count++;
+    $display("ERROR edge %0d: %s", current_edge, message);
+  endfunction
+
+  task automatic tie_setup();
+    core_reset(12, 2);
+    even_status(9);
+    cfg_header(4'h2, 8'hFF, TIE_GROUP);
+    cfg_push(0, {candidate(tie_port(3), 1), candidate(tie_port(2), 1), candidate(tie_port(1), 1),
+                 candidate(tie_port(0), 1)});
+  endtask
+
+  // Every entry of the row of a DLID adaptive to the tie group
+  function automatic void tie_row(logic [15:0] dlid);
+    cfg_row(8'hFF, int'(dlid[11:2]), {4{lft_adaptive(tie_port(0), TIE_GROUP)}});
+  endfunction
+
+  function automatic void start_logging();
+    logging = 1;
+    for (int p = 0; p < 8; p++) begin
+      log_accept[p].delete();
+      log_port[p].delete();
+    end
+  endfunction
+
+  // A base header on every partition, then each flow-field bit flipped alone
+  // on partition i % 8. A single bit changes one bit of the index, so each
+  // flip must move the decision.
+  task automatic test_hash_bits();
+    logic [127:0] base;
+    logic [127:0] header;
+    int           positions [$];
+    int           expected_count [8];
+    int           cursor [8];
+    int           base_choice [8];
+    int           choice;
+    int           index;
+    int           moved;
+    int           p;
+
+    // Header bits of dlid 11:0, slid, dest_qp and flow_label
+    for (int b = 0; b < 12; b++)
+      positions.push_back(b);
+    for (int b = 16; b < 32; b++)
+      positions.push_back(b);
+    for (int b = 36; b < 60; b++)
+      positions.push_back(b);
+    for (int b = 96; b < 116; b++)
+      positions.push_back(b);
+
+    tie_setup();
+    base = header_to(0, 16'(random.range(0, 4095)));
+    tie_row(base[15:0]);
+    for (int b = 0; b < 12; b++)
+      tie_row(base[15:0] ^ 16'(1 << b));
+    settle();
+
+    start_logging();
+    for (p = 0; p < 8; p++) begin
+      header        = base;
+      header[95:64] = next_desc(p);
+      header_queue[p].push_back(header);
+      expected_count[p] = 1;
+    end
+    foreach (positions[i]) begin
+      header               = base;
+      header[positions[i]] = ~header[positions[i]];
+      header[95:64]        = next_desc(i % 8);
+      header_queue[i % 8].push_back(header);
+      expected_count[i % 8]++;
+    end
+    wait_decisions(2000);
+    logging = 0;
+    for (p = 0; p < 8; p++)
+      if (log_port[p].size() != expected_count[p]) begin
+        fail_verdict($sformatf("hash_bits: port %0d took %0d decisions, %0d expected", p, log_port[p].size(),
+                               expected_count[p]));
+        return;
+      end
+
+    // Base decisions
+    for (p = 0; p < 8; p++) begin
+      base_choice[p] = tie_candidate(log_port[p][0]);
+      cursor[p]      = 1;
+      if (base_choice[p] != int'(tie_index(base)))
+        fail($sformatf("hash_bits: port %0d base header chose candidate %0d, index %0d", p, base_choice[p],
+                       tie_index(base)));
+    end
+
+    // Each flip against its partition's base decision
+    moved = 0;
+    foreach (positions[i]) begin
+      p      = i % 8;
+      header = base;
+      header[positions[i]] = ~header[positions[i]];
+      index  = int'(tie_index(header));
+      choice = tie_candidate(log_port[p][cursor[p]]);
+      cursor[p]++;
+      if (choice != base_choice[p])
+        moved++;
+      else
+        fail($sformatf("hash_bits: header bit %0d flipped on port %0d left the decision on candidate %0d",
+                       positions[i], p, choice));
+      if (choice != index)
+        fail($sformatf("hash_bits: header bit %0d flipped on port %0d chose candidate %0d, index %0d",
+                       positions[i], p, choice, index));
+    end
+    $display("hash_bits: %0d bits flipped, %0d moved the decision", positions.size(), moved);
+    if (moved != positions.size())
+      fail_verdict($sformatf("hash_bits: %0d flipped bits did not move the decision", positions.size() - moved));
+    drain(1000);
+  endtask
+
+  // 256 flows with dest_qp[11:0] = {k[7:6], 2'b00, k[5:0], 2'b00} and every
+  // other field equal, which take each value of the index 64 times
+  task automatic test_hash_spread();
+    logic [127:0] base;
+    logic [127:0] header;
+    logic [7:0]   k;
+    int           wins [4];
+    int           others;
+    int           choice;
+
+    tie_setup();
+    base = header_to(0, 16'(random.range(0, 4095)));
+    tie_row(base[15:0]);
+    settle();
+
+    start_logging();
+    for (int flow = 0; flow < 256; flow++) begin
+      k             = 8'(flow);
+      header        = base;
+      header[47:36] = {k[7:6], 2'b00, k[5:0], 2'b00};
+      header[95:64] = next_desc(flow % 8);
+      header_queue[flow % 8].push_back(header);
+    end
+    wait_decisions(2000);
+    logging = 0;
+
+    foreach (wins[i])
+      wins[i] = 0;
+    others = 0;
+    for (int p = 0; p < 8; p++)
+      for (int i = 0; i < log_port[p].size(); i++) begin
+        choice = tie_candidate(log_port[p][i]);
+        if (choice < 0)
+          others++;
+        else
+          wins[choice]++;
+      end
+    $display("hash_spread: candidates 0 to 3 won %0d %0d %0d %0d of 256 decisions, %0d went elsewhere", wins[0],
+             wins[1], wins[2], wins[3], others);
+    if (wins[0] != 64 || wins[1] != 64 || wins[2] != 64 || wins[3] != 64)
+      fail_verdict($sformatf("hash_spread: candidates won %0d %0d %0d %0d decisions, 64 each expected", wins[0],
+                             wins[1], wins[2], wins[3]));
+    drain(1000);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // tables: configuration stream, write slots and lookups
   // ---------------------------------------------------------------------------
   task automatic lookups_everywhere(int count, int low, int high);
@@ -1157,7 +1338,12 @@
   // ---------------------------------------------------------------------------
   // select: status copy slots and age for every unit number
   // ---------------------------------------------------------------------------
+  // The tie-break runs come first, from the testbench's idle state, because
+  // the bench allows no more runs of its own
   task automatic test_select();
+    test_hash_bits();
+    test_hash_spread();
+
     core_reset(12, 0);
     cfg_random_rows(8'hFF, 0, 64, 64);
     for (int g = 0; g < 64; g++) begin
@@ -1316,13 +1502,11 @@
       cfg_push(0, {candidate(0, 0), candidate(0, 0), candidate((x + 32) % 64, 1), candidate(x, 1)});
   endfunction
 
-  // A probe of port X whose flow hash starts the tie-break at candidate 0 (X)
+  // A probe of port X whose tie-break index starts at candidate 0 (X)
   function automatic void push_probe(int p, int port);
     logic [127:0] header;
-    logic [7:0]   hash;
     header = header_to(p, 16'(768 + port));
-    hash   = flow_hash(header);
-    header[97:96] = header[97:96] ^ hash[1:0];
+    header[97:96] = header[97:96] ^ tie_index(header);
     header_queue[p].push_back(header);
   endfunction
 
@@ -2087,6 +2271,8 @@
 
     case (test_name)
       "workload":     test_workload();
+      "hash_bits":    test_hash_bits();
+      "hash_spread":  test_hash_spread();
       "tables":       test_tables();
       "select":       test_select();
       "limiter":      test_limiter();
