--- a/tb/rtu_model_pkg.sv
+++ b/tb/rtu_model_pkg.sv
@@ -70,7 +70,7 @@
     logic [31:0] desc;
   } decision_t;
 
-  typedef logic [63:0] value_list_t[$];
+  typedef logic [127:0] value_list_t[$];
   typedef decision_t   decision_list_t[$];
 
   function automatic logic [127:0] make_header(logic [15:0] dlid, logic [15:0] slid, logic [3:0] sl,
@@ -89,6 +89,11 @@
     return header;
   endfunction
 
+  // Forwarding table: 1,024 rows of eight entries, four words a row
+  parameter int LFT_LIDS    = 8192;
+  parameter int ROW_ENTRIES = 8;
+  parameter int ROW_WORDS   = 4;
+
   function automatic logic [7:0] flow_hash(logic [127:0] header);
     return header[7:0]     ^ header[15:8]    ^
            header[23:16]   ^ header[31:24]   ^
@@ -130,7 +135,7 @@
     d.drop = 1'b0;
     d.port = '0;
 
-    if (header[15:0] >= 16'd4096 || !entry[15]) begin
+    if (header[15:0] >= 16'(LFT_LIDS) || !entry[15]) begin
       d.drop = 1'b1;
       return d;
     end
@@ -178,9 +183,9 @@
   parameter int     WRITE_WINDOW = 32;
 
   class write_record;
-    logic [63:0] value;
-    longint      first_edge;
-    longint      last_edge;
+    logic [127:0] value;
+    longint       first_edge;
+    longint       last_edge;
   endclass
 
   class table_entry;
@@ -197,7 +202,7 @@
       history.push_back(record);
     endfunction
 
-    function void add(logic [63:0] value, longint first_edge, longint last_edge);
+    function void add(logic [127:0] value, longint first_edge, longint last_edge);
       write_record record;
       record            = new();
       record.value      = value;
@@ -326,8 +331,8 @@
     logic [3:0]  target;
     logic [7:0]  mask;
     int          address;
-    bit          half;
-    logic [31:0] low_word;
+    int          row_word;
+    logic [95:0] row_start;
     longint      packet_edge;
 
     function new(rtu_timebase tb);
@@ -361,7 +366,7 @@
       penalty     = 0;
       prescale    = 7;
       open        = 0;
-      half        = 0;
+      row_word    = 0;
     endfunction
 
     function table_entry fetch(int kind, int key);
@@ -376,7 +381,7 @@
       return entry;
     endfunction
 
-    function void write_entry(int kind, int key, logic [63:0] value, longint t);
+    function void write_entry(int kind, int key, logic [127:0] value, longint t);
       table_entry entry;
       entry = fetch(kind, key);
       entry.add(value, packet_edge, t);
@@ -388,25 +393,26 @@
         target      = data[31:28];
         mask        = data[27:20];
         address     = int'(data[11:0]);
-        half        = 0;
+        row_word    = 0;
         packet_edge = t;
         return;
       end
       if (!open)
         return;
       case (target)
+        // A header before the last word drops the part row
         4'h1: begin
-          if (!half) begin
-            low_word = data;
-            half     = 1;
+          if (row_word < ROW_WORDS - 1) begin
+            row_start[32*row_word +: 32] = data;
+            row_word++;
           end else begin
             for (int p = 0; p < 8; p++)
               if (mask[p]) begin
-                write_entry(1, p*1024 + address % 1024, {data, low_word}, t);
+                write_entry(1, p*1024 + address % 1024, {data, row_start}, t);
                 table_words[p]++;
               end
-            address = (address + 1) % 1024;
-            half    = 0;
+            address  = (address + 1) % 1024;
+            row_word = 0;
           end
         end
         4'h2: begin
@@ -730,10 +736,11 @@
         fail($sformatf("bench fault: port %0d header accepted at %0d looks up inside a limiter register write", p, t0));
 
       maps = settings.sl2vl_values(p, int'(item.header[35:32]), t0);
-      if (dlid < 16'd4096) begin
-        rows = settings.lft_values(p, int'(dlid[11:2]), t0, row_unwritten);
+      if (dlid < 16'(LFT_LIDS)) begin
+        rows = settings.lft_values(p, int'(dlid) / ROW_ENTRIES, t0, row_unwritten);
         if (row_unwritten)
-          fail($sformatf("bench fault: port %0d looks up row %0d, which may be unwritten", p, dlid[11:2]));
+          fail($sformatf("bench fault: port %0d looks up row %0d, which may be unwritten", p,
+                         int'(dlid) / ROW_ENTRIES));
       end else begin
         rows.push_back('0);
       end
@@ -742,9 +749,9 @@
         copy   = hypotheses[h].copy_ring[(t0 + 4) % 16];
         differ = 0;
         foreach (rows[r]) begin
-          lft_entry = rows[r][16*dlid[1:0] +: 16];
+          lft_entry = rows[r][16*(int'(dlid) % ROW_ENTRIES) +: 16];
           groups.delete();
-          if (dlid < 16'd4096 && lft_entry[15] && lft_entry[14]) begin
+          if (dlid < 16'(LFT_LIDS) && lft_entry[15] && lft_entry[14]) begin
             groups = settings.group_values(p, int'(lft_entry[7:0]), t0, group_unwritten);
             if (group_unwritten)
               fail($sformatf("bench fault: port %0d looks up group %0d, which may be unwritten", p, lft_entry[7:0]));
--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -187,6 +187,8 @@
   int           watch_both [8];
   int           watch_accepted [8];
   int           watch_loads [8];
+  longint       cfg_sop_edge;
+  longint       cfg_word_edge;
 
   // ---------------------------------------------------------------------------
   // Clocks
@@ -301,23 +303,29 @@
     return word;
   endfunction
 
+  function automatic void cfg_row_words(logic [127:0] value);
+    for (int k = 0; k < ROW_WORDS; k++)
+      cfg_push(0, value[32*k +: 32]);
+  endfunction
+
   // One LFT row in one packet
-  function automatic void cfg_row(logic [7:0] mask, int row, logic [63:0] value);
+  function automatic void cfg_row(logic [7:0] mask, int row, logic [127:0] value);
     cfg_header(4'h1, mask, row);
-    cfg_push(0, value[31:0]);
-    cfg_push(0, value[63:32]);
+    cfg_row_words(value);
+  endfunction
+
+  function automatic logic [127:0] random_row(int groups);
+    logic [127:0] value;
+    for (int e = 0; e < ROW_ENTRIES; e++)
+      value[16*e +: 16] = random_entry(groups);
+    return value;
   endfunction
 
   // Rows start to start + count - 1 with random entries, one packet
   function automatic void cfg_random_rows(logic [7:0] mask, int start, int count, int groups);
-    logic [63:0] value;
     cfg_header(4'h1, mask, start);
-    for (int r = 0; r < count; r++) begin
-      for (int e = 0; e < 4; e++)
-        value[16*e +: 16] = random_entry(groups);
-      cfg_push(0, value[31:0]);
-      cfg_push(0, value[63:32]);
-    end
+    for (int r = 0; r < count; r++)
+      cfg_row_words(random_row(groups));
   endfunction
 
   function automatic void cfg_random_groups(logic [7:0] mask, int start, int count, int valid_percent);
@@ -339,8 +347,8 @@
   endfunction
 
   // A word written to one entry of an LFT row
-  function automatic logic [63:0] row_with(logic [63:0] row, int dlid, logic [15:0] entry);
-    row[16*(dlid % 4) +: 16] = entry;
+  function automatic logic [127:0] row_with(logic [127:0] row, int dlid, logic [15:0] entry);
+    row[16*(dlid % ROW_ENTRIES) +: 16] = entry;
     return row;
   endfunction
 
@@ -741,6 +749,9 @@
 
     if (cfg_valid && cfg_ready === 1'b1) begin
       settings.word(t, cfg_sop, cfg_data);
+      if (cfg_sop)
+        cfg_sop_edge = t;
+      cfg_word_edge = t;
       if (slot_counting && !cfg_sop && settings.target == 4'h2)
         slot_group_words++;
       void'(cfg_queue.pop_front());
@@ -849,14 +860,14 @@
   // ---------------------------------------------------------------------------
   // Common set-up
   // ---------------------------------------------------------------------------
-  // Rows 0 to 63 (LIDs 0 to 255) and groups 0 to 31 in every partition
+  // Rows 0 to 31 (LIDs 0 to 255) and groups 0 to 31 in every partition
   task automatic standard_tables(logic [7:0] mask);
-    cfg_random_rows(mask, 0, 64, 32);
+    cfg_random_rows(mask, 0, 32, 32);
     cfg_random_groups(mask, 0, 32, 80);
     auto_dlids.delete();
     for (int d = 0; d < 256; d++)
       auto_dlids.push_back(16'(d));
-    auto_dlids.push_back(16'd4096);
+    auto_dlids.push_back(16'(LFT_LIDS));
     auto_dlids.push_back(16'hFFFF);
   endtask
 
@@ -932,7 +943,7 @@
     port_c   = 12;
     port_e   = 13;
     group_ce = 40;
-    cfg_row(8'hFF, 100, {lft_static(3), lft_adaptive(port_c, group_ce), lft_static(port_c), lft_static(3)});
+    cfg_row(8'hFF, 50, {{5{lft_static(3)}}, lft_adaptive(port_c, group_ce), lft_static(port_c), lft_static(3)});
     cfg_header(4'h2, 8'hFF, group_ce);
     cfg_push(0, {candidate(0, 0), candidate(0, 0), candidate(port_e, 1), candidate(port_c, 1)});
     settle();
@@ -1034,7 +1045,7 @@
 
   // Every entry of the row of a DLID adaptive to the tie group
   function automatic void tie_row(logic [15:0] dlid);
-    cfg_row(8'hFF, int'(dlid[11:2]), {4{lft_adaptive(tie_port(0), TIE_GROUP)}});
+    cfg_row(8'hFF, int'(dlid) / ROW_ENTRIES, {ROW_ENTRIES{lft_adaptive(tie_port(0), TIE_GROUP)}});
   endfunction
 
   function automatic void start_logging();
@@ -1060,8 +1071,8 @@
     int           moved;
     int           p;
 
-    // Header bits of dlid 11:0, slid, dest_qp and flow_label
-    for (int b = 0; b < 12; b++)
+    // Header bits of dlid 12:0, slid, dest_qp and flow_label
+    for (int b = 0; b < 13; b++)
       positions.push_back(b);
     for (int b = 16; b < 32; b++)
       positions.push_back(b);
@@ -1071,9 +1082,9 @@
       positions.push_back(b);
 
     tie_setup();
-    base = header_to(0, 16'(random.range(0, 4095)));
+    base = header_to(0, 16'(random.range(0, LFT_LIDS - 1)));
     tie_row(base[15:0]);
-    for (int b = 0; b < 12; b++)
+    for (int b = 0; b < 13; b++)
       tie_row(base[15:0] ^ 16'(1 << b));
     settle();
 
@@ -1144,7 +1155,7 @@
     int           choice;
 
     tie_setup();
-    base = header_to(0, 16'(random.range(0, 4095)));
+    base = header_to(0, 16'(random.range(0, LFT_LIDS - 1)));
     tie_row(base[15:0]);
     settle();
 
@@ -1330,8 +1341,8 @@
     even_status(9);
     cfg_header(4'h2, 8'hFF, DEPTH_GROUP);
     cfg_push(0, {candidate(0, 0), candidate(busy_port, 1), candidate(0, 0), candidate(idle_port, 1)});
-    base = header_to(0, 16'(random.range(0, 4095)));
-    cfg_row(8'hFF, int'(base[11:2]), {4{lft_adaptive(idle_port, DEPTH_GROUP)}});
+    base = header_to(0, 16'(random.range(0, LFT_LIDS - 1)));
+    cfg_row(8'hFF, int'(base[15:0]) / ROW_ENTRIES, {ROW_ENTRIES{lft_adaptive(idle_port, DEPTH_GROUP)}});
     tx_percent[BUSY_LOCAL] = 0;
     for (int v = 0; v < 8; v++)
       link[BUSY_LOCAL].stop(v);
@@ -1379,6 +1390,387 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // lid_range, lid_corners, row_cuts, row_rewrite and cfg_rate: 8,192-LID table
+  // ---------------------------------------------------------------------------
+  // These tests hold their own image of the rows they write and expect each
+  // lookup's {drop, port} from it, apart from the model. They use static and
+  // invalid entries only.
+  logic [127:0] row_image [8][int];
+  logic [15:0]  check_dlid [8][$];
+  logic [6:0]   check_want [8][$];
+  int           check_kind [8][$];
+  int           check_total [4];
+  int           check_wrong [4];
+
+  function automatic void image_row(logic [7:0] mask, int row, logic [127:0] value);
+    cfg_row(mask, row, value);
+    for (int p = 0; p < 8; p++)
+      if (mask[p])
+        row_image[p][row] = value;
+  endfunction
+
+  // Static entries to ports first to first + 7
+  function automatic logic [127:0] static_row(int first);
+    logic [127:0] value;
+    for (int e = 0; e < ROW_ENTRIES; e++)
+      value[16*e +: 16] = lft_static((first + e) % 64);
+    return value;
+  endfunction
+
+  function automatic logic [6:0] entry_outcome(logic [15:0] entry);
+    return entry[15] ? {1'b0, entry[13:8]} : 7'b100_0000;
+  endfunction
+
+  function automatic logic [6:0] image_outcome(int p, logic [15:0] dlid);
+    if (dlid >= 16'(LFT_LIDS))
+      return 7'b100_0000;
+    return entry_outcome(row_image[p][int'(dlid) / ROW_ENTRIES][16*(int'(dlid) % ROW_ENTRIES) +: 16]);
+  endfunction
+
+  function automatic string outcome_text(logic [6:0] outcome);
+    return $sformatf("drop %b port %0d", outcome[6], outcome[5:0]);
+  endfunction
+
+  function automatic void begin_checks();
+    start_logging();
+    for (int p = 0; p < 8; p++) begin
+      check_dlid[p].delete();
+      check_want[p].delete();
+      check_kind[p].delete();
+    end
+    foreach (check_total[k]) begin
+      check_total[k] = 0;
+      check_wrong[k] = 0;
+    end
+  endfunction
+
+  function automatic void push_check(int p, logic [15:0] dlid, int kind);
+    push_header(p, dlid);
+    check_dlid[p].push_back(dlid);
+    check_want[p].push_back(image_outcome(p, dlid));
+    check_kind[p].push_back(kind);
+  endfunction
+
+  // Decisions leave in header order, so the log lines up with the checks
+  task automatic end_checks(string name);
+    wait_decisions(4000);
+    logging = 0;
+    for (int p = 0; p < 8; p++)
+      for (int i = 0; i < check_dlid[p].size(); i++) begin
+        check_total[check_kind[p][i]]++;
+        if (i >= log_port[p].size()) begin
+          check_wrong[check_kind[p][i]]++;
+          fail($sformatf("%s: port %0d dlid %0d gave no decision", name, p, check_dlid[p][i]));
+        end else if (log_port[p][i] !== check_want[p][i]) begin
+          check_wrong[check_kind[p][i]]++;
+          fail($sformatf("%s: port %0d dlid %0d gave %s, %s expected", name, p, check_dlid[p][i],
+                         outcome_text(log_port[p][i]), outcome_text(check_want[p][i])));
+        end
+      end
+  endtask
+
+  // LIDs on both sides of the old and the new table size. A LID out of range
+  // that reached the table would read row 0, whose entries are valid.
+  task automatic test_lid_range();
+    logic [15:0] dlids [10] = '{0, 4095, 4096, 8191, 8192, 8193, 12288, 16384, 32768, 65535};
+
+    core_reset(12, 0);
+    image_row(8'hFF, 0, static_row(0));
+    image_row(8'hFF, 511, static_row(8));
+    image_row(8'hFF, 512, static_row(16));
+    image_row(8'hFF, 1023, static_row(24));
+    settle();
+
+    begin_checks();
+    for (int p = 0; p < 8; p++)
+      for (int i = 0; i < $size(dlids); i++)
+        push_check(p, dlids[(i + p) % $size(dlids)], 0);
+    end_checks("lid_range");
+    $display("lid_range: %0d decisions, %0d wrong", check_total[0], check_wrong[0]);
+    if (check_wrong[0] > 0)
+      fail_verdict($sformatf("lid_range: %0d of %0d decisions wrong", check_wrong[0], check_total[0]));
+    drain(1000);
+  endtask
+
+  // First and last row of each bank, 64 entries to 64 different ports
+  task automatic test_lid_corners();
+    int bank;
+    int dlid;
+
+    core_reset(12, 0);
+    for (bank = 0; bank < 4; bank++) begin
+      image_row(8'hFF, 256 * bank, static_row(16 * bank));
+      image_row(8'hFF, 256 * bank + 255, static_row(16 * bank + 8));
+    end
+    settle();
+
+    begin_checks();
+    for (int p = 0; p < 8; p++)
+      for (int i = 0; i < 64; i++) begin
+        bank = (i / 16 + p) % 4;
+        dlid = 256 * ROW_ENTRIES * bank + (i % 16 < 8 ? 0 : 255 * ROW_ENTRIES) + (i + p) % ROW_ENTRIES;
+        push_check(p, 16'(dlid), 0);
+      end
+    end_checks("lid_corners");
+    $display("lid_corners: %0d decisions, %0d wrong", check_total[0], check_wrong[0]);
+    if (check_wrong[0] > 0)
+      fail_verdict($sformatf("lid_corners: %0d of %0d decisions wrong", check_wrong[0], check_total[0]));
+    drain(1000);
+  endtask
+
+  // Row R of cut c is cut after c words (c = 1 to 3) by the header of a
+  // complete row S. Cut 4 is cut after two words by a group-word packet, and
+  // row S follows that. Every R keeps its old entries and every S takes its
+  // new ones.
+  function automatic int cut_row(int cut);
+    return 256 * (cut % 4) + 20 + 7 * cut;
+  endfunction
+
+  function automatic int next_row(int cut);
+    return 256 * ((cut + 2) % 4) + 90 + 5 * cut;
+  endfunction
+
+  task automatic test_row_cuts();
+    logic [127:0] part;
+
+    core_reset(12, 0);
+    for (int cut = 1; cut <= 4; cut++) begin
+      image_row(8'hFF, cut_row(cut), static_row(8 * cut));
+      image_row(8'hFF, next_row(cut), static_row(8 * cut + 32));
+    end
+    settle();
+
+    for (int cut = 1; cut <= 4; cut++) begin
+      part = static_row(8 * cut + 4);
+      cfg_header(4'h1, 8'hFF, cut_row(cut));
+      for (int k = 0; k < (cut < 4 ? cut : 2); k++)
+        cfg_push(0, part[32*k +: 32]);
+      if (cut == 4) begin
+        cfg_header(4'h2, 8'hFF, 255);
+        cfg_push(0, random_group(80));
+      end
+      image_row(8'hFF, next_row(cut), static_row(8 * cut + 36));
+    end
+    settle();
+
+    begin_checks();
+    for (int p = 0; p < 8; p++)
+      for (int cut = 1; cut <= 4; cut++)
+        for (int e = 0; e < ROW_ENTRIES; e++) begin
+          push_check(p, 16'(ROW_ENTRIES * cut_row(cut) + e), 0);
+          push_check(p, 16'(ROW_ENTRIES * next_row(cut) + e), 1);
+        end
+    end_checks("row_cuts");
+    $display("row_cuts: %0d of %0d entries of the cut rows and %0d of %0d of the next rows wrong", check_wrong[0],
+             check_total[0], check_wrong[1], check_total[1]);
+    if (check_wrong[0] + check_wrong[1] > 0)
+      fail_verdict($sformatf("row_cuts: %0d of %0d entries of the cut rows and %0d of %0d of the next rows wrong",
+                             check_wrong[0], check_total[0], check_wrong[1], check_total[1]));
+    drain(1000);
+  endtask
+
+  // Row 300 (bank 1) rewritten while every partition looks up its entries
+  // and those of row 600 (bank 2) in turn. Each round writes a new image.
+  localparam int REWRITE_ROW = 300;
+  localparam int OTHER_ROW   = 600;
+
+  task automatic test_row_rewrite();
+    logic [127:0] older;
+    logic [127:0] newer;
+    logic [15:0]  dlid;
+    logic [6:0]   seen;
+    logic [6:0]   old_outcome;
+    logic [6:0]   new_outcome;
+    longint       accepted;
+    longint       first_edge;
+    longint       last_edge;
+    int           other_total;
+    int           other_wrong;
+    int           row_total;
+    int           row_wrong;
+    int           in_window;
+    int           after_window;
+
+    core_reset(12, 0);
+    image_row(8'hFF, REWRITE_ROW, static_row(40));
+    image_row(8'hFF, OTHER_ROW, static_row(50));
+    settle();
+
+    other_total  = 0;
+    other_wrong  = 0;
+    row_total    = 0;
+    row_wrong    = 0;
+    in_window    = 0;
+    after_window = 0;
+    for (int round = 0; round < 6; round++) begin
+      older = row_image[0][REWRITE_ROW];
+      newer = static_row(8 * round + 1);
+      newer[16 * (round % ROW_ENTRIES) +: 16] = lft_invalid(round);
+
+      start_logging();
+      for (int p = 0; p < 8; p++)
+        for (int i = 0; i < 96; i++)
+          push_header(p, 16'(ROW_ENTRIES * (i % 2 == 0 ? REWRITE_ROW : OTHER_ROW) + (i / 2 + p) % ROW_ENTRIES));
+      run(4 + 5 * round);
+      cfg_row(8'hFF, REWRITE_ROW, newer);
+      while (cfg_queue.size() > 0)
+        run(1);
+      first_edge = cfg_sop_edge;
+      last_edge  = cfg_word_edge;
+      wait_decisions(2000);
+      logging = 0;
+      for (int p = 0; p < 8; p++)
+        row_image[p][REWRITE_ROW] = newer;
+
+      for (int p = 0; p < 8; p++)
+        for (int i = 0; i < log_port[p].size(); i++) begin
+          accepted = log_accept[p][i];
+          seen     = log_port[p][i];
+          dlid     = 16'(ROW_ENTRIES * (i % 2 == 0 ? REWRITE_ROW : OTHER_ROW) + (i / 2 + p) % ROW_ENTRIES);
+          if (i % 2 == 1) begin
+            other_total++;
+            if (seen !== image_outcome(p, dlid)) begin
+              other_wrong++;
+              fail($sformatf("row_rewrite: port %0d dlid %0d in the other bank gave %s, %s expected", p, dlid,
+                             outcome_text(seen), outcome_text(image_outcome(p, dlid))));
+            end
+            continue;
+          end
+          row_total++;
+          old_outcome = entry_outcome(older[16*(int'(dlid) % ROW_ENTRIES) +: 16]);
+          new_outcome = entry_outcome(newer[16*(int'(dlid) % ROW_ENTRIES) +: 16]);
+          if (accepted < first_edge) begin
+            if (seen !== old_outcome) begin
+              row_wrong++;
+              fail($sformatf("row_rewrite: port %0d dlid %0d accepted at %0d before the write gave %s, %s expected",
+                             p, dlid, accepted, outcome_text(seen), outcome_text(old_outcome)));
+            end
+          end else if (accepted >= last_edge + WRITE_WINDOW) begin
+            after_window++;
+            if (seen !== new_outcome) begin
+              row_wrong++;
+              fail($sformatf("row_rewrite: port %0d dlid %0d accepted at %0d after the window gave %s, %s expected",
+                             p, dlid, accepted, outcome_text(seen), outcome_text(new_outcome)));
+            end
+          end else begin
+            in_window++;
+            if (seen !== old_outcome && seen !== new_outcome) begin
+              row_wrong++;
+              fail($sformatf(
+                  "row_rewrite: port %0d dlid %0d accepted at %0d in the window gave %s, %s or %s expected", p,
+                  dlid, accepted, outcome_text(seen), outcome_text(old_outcome), outcome_text(new_outcome)));
+            end
+          end
+        end
+      run(10);
+    end
+    if (in_window == 0 || after_window == 0)
+      fail($sformatf("bench fault: row_rewrite had %0d lookups inside the window and %0d after it", in_window,
+                     after_window));
+    $display("row_rewrite: %0d lookups of the rewritten row, %0d in the window, %0d wrong", row_total, in_window,
+             row_wrong);
+    $display("row_rewrite: %0d lookups of the other bank, %0d wrong", other_total, other_wrong);
+    if (row_wrong + other_wrong > 0 || row_total + other_total != 6 * 8 * 96)
+      fail_verdict($sformatf(
+          "row_rewrite: %0d of %0d lookups of the rewritten row and %0d of %0d of the other bank wrong", row_wrong,
+          row_total, other_wrong, other_total));
+    drain(1000);
+  endtask
+
+  // Rows alone, then rows and group words, each at one word a cycle while
+  // every partition looks up at full rate with its decision FIFO open. Rows
+  // must leave cfg_ready high, group words may hold it low for two cycles
+  // each plus eight, and each row and group word takes one lookup slot.
+  task automatic test_cfg_rate();
+    logic [127:0] value;
+    logic [7:0]   mask;
+    int           rows [8];
+    int           groups [8];
+    int           row_count;
+    int           group_words;
+    int           start;
+    int           allowed;
+
+    core_reset(12, 7);
+    open_outputs();
+    standard_tables(8'hFF);
+    settle();
+    for (int p = 0; p < 8; p++)
+      header_auto[p] = 1;
+    run(40);
+
+    for (int part = 0; part < 2; part++) begin
+      foreach (rows[p]) begin
+        rows[p]   = 0;
+        groups[p] = 0;
+      end
+      row_count    = 0;
+      group_words  = 0;
+      slot_cfg_low = 0;
+      foreach (slot_low[p])
+        slot_low[p] = 0;
+      slot_counting = 1;
+
+      // Rows alone in banks 1 and 2, then rows and group words in bank 3
+      for (int packet = 0; packet < 8; packet++) begin
+        mask  = packet % 4 == 3 ? 8'hFF : 8'(random.range(1, 254));
+        start = part == 0 ? 256 + 40 * packet : 768 + 24 * packet;
+        cfg_header(4'h1, mask, start);
+        for (int r = 0; r < (part == 0 ? 40 : 12); r++) begin
+          value = static_row(random.range(0, 63));
+          cfg_row_words(value);
+          row_count++;
+          for (int p = 0; p < 8; p++)
+            if (mask[p]) begin
+              row_image[p][start + r] = value;
+              rows[p]++;
+            end
+        end
+        if (part == 1) begin
+          cfg_random_groups(mask, 128 + 12 * packet, 12, 80);
+          group_words += 12;
+          for (int p = 0; p < 8; p++)
+            if (mask[p])
+              groups[p] += 12;
+        end
+      end
+      while (cfg_queue.size() > 0)
+        run(1);
+      run(WRITE_WINDOW + 8);
+      slot_counting    = 0;
+      slot_group_words = 0;
+
+      allowed = part == 0 ? 0 : 2 * group_words + 8;
+      $display("cfg_rate: cfg_ready low for %0d cycles over %0d rows and %0d group words", slot_cfg_low, row_count,
+               group_words);
+      if (slot_cfg_low > allowed)
+        fail_verdict($sformatf(
+            "cfg_rate: cfg_ready low for %0d cycles over %0d rows and %0d group words, at most %0d allowed",
+            slot_cfg_low, row_count, group_words, allowed));
+      for (int p = 0; p < 8; p++)
+        if (slot_low[p] != rows[p] + groups[p])
+          fail_verdict($sformatf("cfg_rate: port %0d hdr_ready low for %0d cycles for %0d rows and %0d group words",
+                                 p, slot_low[p], rows[p], groups[p]));
+      slot_cfg_low = 0;
+    end
+
+    // Every entry written, read back
+    quiet();
+    wait_decisions(1000);
+    begin_checks();
+    for (int p = 0; p < 8; p++)
+      for (int row = 256; row < 1024; row++)
+        if (row_image[p].exists(row))
+          for (int e = 0; e < ROW_ENTRIES; e++)
+            push_check(p, 16'(ROW_ENTRIES * row + e), 0);
+    end_checks("cfg_rate");
+    $display("cfg_rate: %0d entries read back, %0d wrong", check_total[0], check_wrong[0]);
+    if (check_wrong[0] > 0)
+      fail_verdict($sformatf("cfg_rate: %0d of %0d entries read back wrong", check_wrong[0], check_total[0]));
+    drain(2000);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // tables: configuration stream, write slots and lookups
   // ---------------------------------------------------------------------------
   task automatic lookups_everywhere(int count, int low, int high);
@@ -1405,7 +1797,8 @@
     for (int i = 0; i < 60; i++)
       for (int p = 0; p < 8; p++)
         if (p != probe)
-          push_header(p, (i % 3 == 0) ? 16'(4096 + random.range(0, 61439)) : 16'(invalid_dlid));
+          push_header(p, (i % 3 == 0) ? 16'(LFT_LIDS + random.range(0, 65535 - LFT_LIDS)) :
+                                                   16'(invalid_dlid));
     wait_decisions(400);
     // Positive control: one real choice of A does damp it
     for (int i = 0; i < 40; i++)
@@ -1428,7 +1821,13 @@
   endfunction
 
   task automatic test_tables();
-    logic [63:0] value;
+    logic [127:0] value;
+
+    // The table size tests come first, from the testbench's idle state
+    test_lid_range();
+    test_lid_corners();
+    test_row_cuts();
+    test_row_rewrite();
 
     core_reset(12, 0);
     random_ring();
@@ -1464,11 +1863,11 @@
       cfg_push(0, 32'(random.range(0, 7)));
     settle();
 
-    // Every table word took one lookup slot, with lookups running or not
+    // Every row and group word took one lookup slot, with lookups running or not
     auto_dlids.delete();
-    for (int d = 0; d < 128; d++)
+    for (int d = 0; d < 256; d++)
       auto_dlids.push_back(16'(d));
-    for (int d = 4088; d < 4096; d++)
+    for (int d = LFT_LIDS - 16; d < LFT_LIDS; d++)
       auto_dlids.push_back(16'(d));
     for (int p = 0; p < 4; p++)
       header_auto[p] = 1;
@@ -1499,8 +1898,8 @@
     settle();
     for (int p = 0; p < 8; p++)
       for (int bank = 0; bank < 4; bank++)
-        for (int i = 0; i < 8; i++)
-          push_header(p, 16'(1024 * bank + 120 + i));
+        for (int i = 0; i < 2 * ROW_ENTRIES; i++)
+          push_header(p, 16'(256 * ROW_ENTRIES * bank + 30 * ROW_ENTRIES + i));
     wait_decisions(400);
 
     // Unknown targets and a header inside a row drop their words
@@ -1521,25 +1920,26 @@
     cfg_header(4'h1, 8'hFF, 8);
     cfg_push(0, 32'h0000_0000);
     cfg_header(4'h2, 8'hFF, 9);
-    value = {lft_static(33), lft_static(34), lft_static(35), lft_static(36)};
+    value = {lft_static(29), lft_static(30), lft_static(31), lft_static(32), lft_static(33), lft_static(34),
+             lft_static(35), lft_static(36)};
     cfg_header(4'h1, 8'hFF, 9);
-    cfg_push(0, value[31:0]);
-    cfg_push(0, value[63:32]);
+    cfg_row_words(value);
     cfg_random_groups(8'hFF, 50, 2, 70);
     settle();
-    lookups_everywhere(60, 0, 127);
-    lookups_everywhere(10, 4088, 4095);
+    lookups_everywhere(60, 0, 255);
+    lookups_everywhere(10, LFT_LIDS - 16, LFT_LIDS - 1);
     wait_decisions(600);
 
     // Lookups against rows and words that are being rewritten
     for (int round = 0; round < 6; round++) begin
       for (int i = 0; i < 60; i++) begin
-        push_header(2, 16'(48 + i % 4));
-        push_header(3, 16'(52 + i % 4));
+        push_header(2, 16'(12 * ROW_ENTRIES + i % ROW_ENTRIES));
+        push_header(3, 16'(13 * ROW_ENTRIES + i % ROW_ENTRIES));
       end
       run(round * 3 + 4);
-      cfg_row(8'hFF, 12, {random_entry(16), random_entry(16), random_entry(16), random_entry(16)});
-      cfg_row(8'hFF, 13, {lft_adaptive(7, 50), lft_adaptive(8, 50), lft_adaptive(9, 51), lft_adaptive(10, 51)});
+      cfg_row(8'hFF, 12, random_row(16));
+      cfg_row(8'hFF, 13, {lft_adaptive(3, 50), lft_adaptive(4, 50), lft_adaptive(5, 51), lft_adaptive(6, 51),
+                          lft_adaptive(7, 50), lft_adaptive(8, 50), lft_adaptive(9, 51), lft_adaptive(10, 51)});
       cfg_header(4'h2, 8'hFF, 50);
       cfg_push(0, random_group(70));
       cfg_push(0, random_group(70));
@@ -1551,7 +1951,7 @@
     // Writes back up behind a full decision FIFO
     dec_percent[5] = 0;
     for (int i = 0; i < 20; i++)
-      push_header(5, 16'(random.range(0, 127)));
+      push_header(5, 16'(random.range(0, 255)));
     run(30);
     cfg_low_seen = 0;
     cfg_random_groups(8'h20, 0, 12, 75);
@@ -1561,11 +1961,11 @@
       fail("cfg_ready stayed high while table writes were waiting for a full decision FIFO");
     dec_percent[5] = 100;
     settle();
-    lookups_everywhere(40, 0, 127);
+    lookups_everywhere(40, 0, 255);
     wait_decisions(600);
 
     // Dropped decisions, with an invalid entry whose port field is port 0
-    cfg_row(8'hFF, 60, {lft_invalid(0), lft_invalid(0), lft_adaptive(0, 60), lft_static(0)});
+    cfg_row(8'hFF, 30, {{6{lft_invalid(0)}}, lft_adaptive(0, 60), lft_static(0)});
     cfg_header(4'h2, 8'hFF, 60);
     cfg_push(0, {candidate(1, 0), candidate(2, 0), candidate(9, 1), candidate(0, 1)});
     settle();
@@ -1584,7 +1984,7 @@
     test_depth_tie();
 
     core_reset(12, 0);
-    cfg_random_rows(8'hFF, 0, 64, 64);
+    cfg_random_rows(8'hFF, 0, 32, 64);
     for (int g = 0; g < 64; g++) begin
       cfg_header(4'h2, 8'hFF, g);
       cfg_push(0, {candidate((g * 7 + 3) % 64, random.chance(90)), candidate((g * 13 + 5) % 64, random.chance(90)),
@@ -1630,9 +2030,9 @@
 
   task automatic test_limiter();
     core_reset(12, 2);
-    // Row 60: static A, group {A, B}, invalid with port A; group 60
-    cfg_row(8'hFF, 60, {lft_invalid(0), lft_invalid(0), lft_adaptive(0, 60), lft_static(0)});
-    cfg_row(8'hFF, 61, {lft_static(9), lft_static(20), lft_static(30), lft_static(40)});
+    // LIDs 240 to 243: static A, group {A, B}, invalid with port A; group 60
+    cfg_row(8'hFF, 30, {lft_static(9), lft_static(20), lft_static(30), lft_static(40), lft_invalid(0),
+                        lft_invalid(0), lft_adaptive(0, 60), lft_static(0)});
     cfg_header(4'h2, 8'hFF, 60);
     cfg_push(0, {candidate(1, 0), candidate(2, 0), candidate(9, 1), candidate(0, 1)});
     every_port_tables();
@@ -1727,14 +2127,14 @@
 
   // LIDs 512 + X choose port X, LIDs 768 + X choose between X and X + 32 (group 64 + X)
   function automatic void every_port_tables();
-    logic [63:0] value;
-    for (int row = 0; row < 16; row++) begin
-      for (int e = 0; e < 4; e++)
-        value[16*e +: 16] = lft_static(4 * row + e);
-      cfg_row(8'hFF, 128 + row, value);
-      for (int e = 0; e < 4; e++)
-        value[16*e +: 16] = lft_adaptive(4 * row + e, 64 + 4 * row + e);
-      cfg_row(8'hFF, 192 + row, value);
+    logic [127:0] value;
+    for (int row = 0; row < 64 / ROW_ENTRIES; row++) begin
+      for (int e = 0; e < ROW_ENTRIES; e++)
+        value[16*e +: 16] = lft_static(ROW_ENTRIES * row + e);
+      cfg_row(8'hFF, 512 / ROW_ENTRIES + row, value);
+      for (int e = 0; e < ROW_ENTRIES; e++)
+        value[16*e +: 16] = lft_adaptive(ROW_ENTRIES * row + e, 64 + ROW_ENTRIES * row + e);
+      cfg_row(8'hFF, 768 / ROW_ENTRIES + row, value);
     end
     cfg_header(4'h2, 8'hFF, 64);
     for (int x = 0; x < 64; x++)
@@ -2223,7 +2623,7 @@
   // ---------------------------------------------------------------------------
   // resets: each reset alone in mid-traffic, and an access right after
   // ---------------------------------------------------------------------------
-  task automatic first_accesses(int row, logic [63:0] value);
+  task automatic first_accesses(int row, logic [127:0] value);
     for (int p = 0; p < 8; p++) begin
       push_header(p, 16'(random.range(0, 255)));
       push_enqueue(p, random.range(0, 7), 1);
@@ -2234,7 +2634,7 @@
   endtask
 
   task automatic test_resets();
-    logic [63:0] value;
+    logic [127:0] value;
 
     core_reset(12, 3);
     random_ring();
@@ -2264,13 +2664,14 @@
     run(6);
     quiet();
     // Offers in reset are not taken
-    value = {lft_static(21), lft_static(22), lft_static(23), lft_static(24)};
-    first_accesses(70, value);
+    value = {lft_static(21), lft_static(22), lft_static(23), lft_static(24), lft_static(25), lft_static(26),
+             lft_static(27), lft_static(28)};
+    first_accesses(35, value);
     run(8);
     core_rst_n = 1;
     run(60);
     auto_dlids.push_back(16'd280);
-    auto_dlids.push_back(16'd283);
+    auto_dlids.push_back(16'd287);
     for (int p = 0; p < 8; p++)
       header_auto[p] = 1;
     run(200);
@@ -2291,8 +2692,9 @@
       fail($sformatf("port 0: %0d discards while the time base was stopped", egress[0].discarded));
     tick_rst_n = 1;
     quiet();
-    value = {lft_static(31), lft_static(32), lft_static(33), lft_static(34)};
-    first_accesses(71, value);
+    value = {lft_static(31), lft_static(32), lft_static(33), lft_static(34), lft_static(35), lft_static(36),
+             lft_static(37), lft_static(38)};
+    first_accesses(36, value);
     run(400);
     if (egress[0].discarded < 3)
       fail("port 0: heads did not age after the tick reset");
@@ -2306,8 +2708,9 @@
     run(7);
     quiet();
     run(5);
-    value = {lft_static(41), lft_static(42), lft_static(43), lft_static(44)};
-    first_accesses(72, value);
+    value = {lft_static(41), lft_static(42), lft_static(43), lft_static(44), lft_static(45), lft_static(46),
+             lft_static(47), lft_static(48)};
+    first_accesses(37, value);
     core_rst_n = 1;
     run(100);
     drain(3000);
@@ -2318,16 +2721,19 @@
   // Core reset at each cycle around a row write. The row written twice
   // right after the previous reset must keep its second value.
   task automatic table_write_resets();
-    logic [63:0] older;
-    logic [63:0] newer;
+    logic [127:0] older;
+    logic [127:0] newer;
     for (int offset = 0; offset < 10; offset++) begin
       core_reset(12, 3);
-      older = {lft_static(1), lft_static(2), lft_static(3), lft_static(4)};
-      newer = {lft_static(5), lft_static(6), lft_static(7), lft_static(8)};
-      cfg_row(8'hFF, 80, older);
-      cfg_row(8'hFF, 80, newer);
+      older = {lft_static(1), lft_static(2), lft_static(3), lft_static(4), lft_static(5), lft_static(6),
+               lft_static(7), lft_static(8)};
+      newer = {lft_static(9), lft_static(10), lft_static(11), lft_static(12), lft_static(13), lft_static(14),
+               lft_static(15), lft_static(16)};
+      cfg_row(8'hFF, 40, older);
+      cfg_row(8'hFF, 40, newer);
       settle();
-      cfg_row(8'hFF, 81, {lft_static(9), lft_static(10), lft_static(11), lft_static(12)});
+      cfg_row(8'hFF, 41, {lft_static(17), lft_static(18), lft_static(19), lft_static(20), lft_static(21),
+                          lft_static(22), lft_static(23), lft_static(24)});
       while (cfg_queue.size() > 0)
         run(1);
       run(offset);
@@ -2337,7 +2743,7 @@
       run(16);
       for (int p = 0; p < 8; p++)
         for (int i = 0; i < 8; i++)
-          push_header(p, 16'(320 + i % 4));
+          push_header(p, 16'(320 + i % ROW_ENTRIES));
       wait_decisions(200);
     end
     drain(1000);
@@ -2347,6 +2753,8 @@
   // backpressure: every interface stalls at random
   // ---------------------------------------------------------------------------
   task automatic test_backpressure();
+    test_cfg_rate();
+
     core_reset(12, 7);
     random_ring();
     ring_mode    = 1;
@@ -2377,7 +2785,7 @@
 
     // Table rewrites under traffic, limiter off
     for (int i = 0; i < 20; i++) begin
-      cfg_random_rows(8'(random.next()), random.range(0, 60), 3, 32);
+      cfg_random_rows(8'(random.next()), random.range(0, 29), 3, 32);
       cfg_random_groups(8'(random.next()), random.range(0, 28), 3, 80);
       run(100);
     end
@@ -2470,6 +2878,8 @@
     depth_watch    = 0;
     slot_counting  = 0;
     cfg_low_seen   = 0;
+    cfg_sop_edge   = 0;
+    cfg_word_edge  = 0;
     latency_max    = 0;
     ring_mode      = 0;
     ring_percent   = 0;
@@ -2524,6 +2934,11 @@
       "depth_points": test_depth_points();
       "depth_fill":   test_depth_fill();
       "depth_tie":    test_depth_tie();
+      "lid_range":    test_lid_range();
+      "lid_corners":  test_lid_corners();
+      "row_cuts":     test_row_cuts();
+      "row_rewrite":  test_row_rewrite();
+      "cfg_rate":     test_cfg_rate();
       "tables":       test_tables();
       "select":       test_select();
       "limiter":      test_limiter();
