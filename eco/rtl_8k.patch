--- a/rtl/rtu_cfg_decoder.sv
+++ b/rtl/rtu_cfg_decoder.sv
@@ -92,12 +92,13 @@
   logic [3:0]            target;
   logic [7:0]            mask;
   logic [9:0]            address;
-  logic                  half;
+  logic [1:0]            quarter;
   logic [UNIT_PORTS-1:0] wr_ready_q;
   logic                  header;
   logic                  entry_word;
   logic                  partition_target;
-  logic                  lft_low;
+  logic                  lft_hold;
+  logic                  row_end;
   logic                  want_write;
   logic                  blocked;
   logic                  issue;
@@ -109,8 +110,9 @@
   assign header = head_valid && head_sop;
   assign entry_word = head_valid && !head_sop;
   assign partition_target = target inside {CFG_LFT, CFG_GROUP, CFG_SL2VL, CFG_HOQ, CFG_LIFETIME};
-  assign lft_low = entry_word && (target == CFG_LFT) && !half;
-  assign want_write = entry_word && partition_target && !lft_low;
+  assign lft_hold = entry_word && (target == CFG_LFT) && !quarter[0];
+  assign row_end = (target != CFG_LFT) || quarter[1];
+  assign want_write = entry_word && partition_target && !lft_hold;
   assign blocked = want_write && ((mask & ~wr_ready_q) != '0);
   assign issue = want_write && !blocked;
   assign pop = head_valid && !blocked;
@@ -132,31 +134,36 @@
     endcase
   endfunction
 
+  // An LFT row takes four words: the first and third are held, the second
+  // and fourth go out as the row's two bus writes.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      target      <= '0;
-      mask        <= '0;
-      address     <= '0;
-      half        <= 1'b0;
+      target  <= '0;
+      mask    <= '0;
+      address <= '0;
+      quarter <= '0;
     end else if (header) begin
-      target      <= head_data[31:28];
-      mask        <= head_data[27:20];
-      address     <= head_data[9:0] & index_mask(head_data[31:28]);
-      half        <= 1'b0;
-    end else if (issue) begin
-      address     <= (address + 10'd1) & index_mask(target);
-      half        <= 1'b0;
-    end else if (lft_low) begin
-      half        <= 1'b1;
+      target  <= head_data[31:28];
+      mask    <= head_data[27:20];
+      address <= head_data[9:0] & index_mask(head_data[31:28]);
+      quarter <= '0;
+    end else begin
+      if (issue && row_end) begin
+        address <= (address + 10'd1) & index_mask(target);
+      end
+      if (lft_hold || (issue && (target == CFG_LFT))) begin
+        quarter <= quarter + 2'd1;
+      end
     end
   end
 
   // ---------------------------------------------------------------------------
   // Partition write bus
   // ---------------------------------------------------------------------------
-  // The low word of an LFT row goes straight into the low half of the data
-  // register. The bus is idle until the high word arrives, so no other write
-  // can disturb it.
+  // The first and third words of an LFT row go straight into the low half of
+  // the data register. The bus is idle until the next word arrives, so no
+  // other write can disturb it. The first half of the row goes out as target
+  // code 5, and the partition holds it for the second.
   logic        upper_clk;
   logic        lower_clk;
   logic [31:0] wr_data_upper;
@@ -171,13 +178,13 @@
 
   rtu_clock_gate u_lower_gate (
     .clk         (clk),
-    .enable      (lft_low || (issue && (target != CFG_LFT))),
+    .enable      (lft_hold || (issue && (target != CFG_LFT))),
     .test_enable (scan_en),
     .gclk        (lower_clk)
   );
 
   always_ff @(posedge upper_clk) begin
-    cfg_wr_target <= 3'(target - 4'd1);
+    cfg_wr_target <= row_end ? 3'(target - 4'd1) : WR_LFT_LOW;
     cfg_wr_addr   <= address;
     wr_data_upper <= head_data;
   end
--- a/rtl/rtu_lookup.sv
+++ b/rtl/rtu_lookup.sv
@@ -23,7 +23,7 @@
   input  logic                             table_pending_group,
   output logic                             table_slot,
   input  logic [9:0]                       table_addr,
-  input  logic [63:0]                      table_data,
+  input  logic [127:0]                     table_data,
   output logic                             table_done,
 
   // Candidates, registered at E4
@@ -82,7 +82,7 @@
   logic e0_range_drop;
 
   assign e0_valid      = e0_pin_valid && e0_ready;
-  assign e0_range_drop = (e0_dlid[15:12] != '0);
+  assign e0_range_drop = (e0_dlid[15:13] != '0);
   assign accepted      = e0_valid;
 
   // SL-to-VL map and flow hash
@@ -130,17 +130,17 @@
   // ---------------------------------------------------------------------------
   logic [3:0]       lft_enable;
   logic [7:0]       lft_addr;
-  logic [3:0][63:0] lft_rdata;
+  logic [3:0][127:0] lft_rdata;
   logic             lft_read;
 
   assign lft_read = e0_valid && !e0_range_drop;
-  assign lft_addr = lft_write ? table_addr[7:0] : e0_dlid[9:2];
+  assign lft_addr = lft_write ? table_addr[7:0] : e0_dlid[10:3];
 
   for (genvar bank = 0; bank < 4; bank++) begin : g_lft
-    assign lft_enable[bank] = (lft_read && (e0_dlid[11:10] == 2'(bank)))
+    assign lft_enable[bank] = (lft_read && (e0_dlid[12:11] == 2'(bank)))
                            || (lft_write && (table_addr[9:8] == 2'(bank)));
 
-    rtu_sram_256x64 u_lft (
+    rtu_sram_256x128 u_lft (
       .clk         (clk),
       .test_enable (scan_en),
       .ce          (lft_enable[bank]),
@@ -154,7 +154,7 @@
   logic        e1_valid;
   logic        e1_drop;
   logic [1:0]  e1_bank;
-  logic [1:0]  e1_entry;
+  logic [2:0]  e1_entry;
   logic [2:0]  e1_vl;
   logic [1:0]  e1_hash;
   logic [31:0] e1_desc;
@@ -169,8 +169,8 @@
 
   always_ff @(posedge clk) begin
     e1_drop  <= e0_range_drop;
-    e1_bank  <= e0_dlid[11:10];
-    e1_entry <= e0_dlid[1:0];
+    e1_bank  <= e0_dlid[12:11];
+    e1_entry <= e0_dlid[2:0];
     e1_vl    <= e0_vl;
     e1_hash  <= e0_hash;
     e1_desc  <= e0_desc;
@@ -222,7 +222,7 @@
     .ce          (e2_adaptive || group_write),
     .we          (group_write),
     .addr        (group_write ? table_addr[7:0] : e2_group),
-    .wdata       (table_data[31:0]),
+    .wdata       (table_data[95:64]),
     .rdata       (group_rdata)
   );
 
--- a/rtl/rtu_pkg.sv
+++ b/rtl/rtu_pkg.sv
@@ -27,7 +27,7 @@
   parameter int HDR_FLOW_LSB  = 96;    // 20 bits
 
   // ---------------------------------------------------------------------------
-  // Forwarding table entry (16 bits, four to a 64-bit row)
+  // Forwarding table entry (16 bits, eight to a 128-bit row)
   // ---------------------------------------------------------------------------
   typedef struct packed {
     logic       valid;
@@ -51,6 +51,7 @@
   parameter logic [2:0] WR_SL2VL    = 3'd2;
   parameter logic [2:0] WR_HOQ      = 3'd3;
   parameter logic [2:0] WR_LIFETIME = 3'd4;
+  parameter logic [2:0] WR_LFT_LOW  = 3'd5;
 
   // ---------------------------------------------------------------------------
   // Configuration packet targets (header word bits 31:28)
--- a/rtl/rtu_port.sv
+++ b/rtl/rtu_port.sv
@@ -98,7 +98,7 @@
   logic         table_pending_group;
   logic         table_slot;
   logic [9:0]   table_addr;
-  logic [63:0]  table_data;
+  logic [127:0] table_data;
   logic         table_done;
 
   rtu_port_cfg u_cfg (
--- a/rtl/rtu_port_cfg.sv
+++ b/rtl/rtu_port_cfg.sv
@@ -25,7 +25,7 @@
   output logic         table_pending_group,
   input  logic         table_slot,
   output logic [9:0]   table_addr,
-  output logic [63:0]  table_data,
+  output logic [127:0] table_data,
   input  logic         table_done
 );
 
@@ -38,6 +38,7 @@
   // Write decode
   // ---------------------------------------------------------------------------
   logic write_lft;
+  logic write_lft_low;
   logic write_group;
   logic write_sl_to_vl;
   logic write_hoq;
@@ -45,6 +46,7 @@
   logic push;
 
   assign write_lft      = wr_valid && (wr_target == WR_LFT);
+  assign write_lft_low  = wr_valid && (wr_target == WR_LFT_LOW);
   assign write_group    = wr_valid && (wr_target == WR_GROUP);
   assign write_sl_to_vl = wr_valid && (wr_target == WR_SL2VL);
   assign write_hoq      = wr_valid && (wr_target == WR_HOQ);
@@ -118,11 +120,30 @@
   end
 
   // ---------------------------------------------------------------------------
+  // First half of an LFT row
+  // ---------------------------------------------------------------------------
+  logic        first_half_clk;
+  logic [63:0] first_half;
+
+  rtu_clock_gate u_gate_first_half (
+    .clk         (clk),
+    .enable      (write_lft_low),
+    .test_enable (scan_en),
+    .gclk        (first_half_clk)
+  );
+
+  always_ff @(posedge first_half_clk) begin
+    first_half <= wr_data;
+  end
+
+  // ---------------------------------------------------------------------------
   // Table write queue
   // ---------------------------------------------------------------------------
-  logic        entry_group [QUEUE_DEPTH];
-  logic [9:0]  entry_addr  [QUEUE_DEPTH];
-  logic [63:0] entry_data  [QUEUE_DEPTH];
+  // An entry holds the bus data over the first half of the row. A group word
+  // is therefore in bits 95:64.
+  logic         entry_group [QUEUE_DEPTH];
+  logic [9:0]   entry_addr  [QUEUE_DEPTH];
+  logic [127:0] entry_data  [QUEUE_DEPTH];
   logic [2:0]  write_pointer;
   logic [2:0]  read_pointer;
   logic [2:0]  slot_pointer;
@@ -131,10 +152,10 @@
   logic [3:0]  held_next;
 
   for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
-    logic        entry_clk;
-    logic        group;
-    logic [9:0]  addr;
-    logic [63:0] data;
+    logic         entry_clk;
+    logic         group;
+    logic [9:0]   addr;
+    logic [127:0] data;
 
     rtu_clock_gate u_gate_entry (
       .clk         (clk),
@@ -146,7 +167,7 @@
     always_ff @(posedge entry_clk) begin
       group <= write_group;
       addr  <= wr_addr;
-      data  <= wr_data;
+      data  <= {wr_data, first_half};
     end
 
     assign entry_group[entry] = group;
--- /dev/null
+++ b/rtl/rtu_sram_256x128.sv
@@ -0,0 +1,33 @@
+// =============================================================================
+// rtu_sram_256x128.sv : forwarding table bank, 256 x 128 single port
+// =============================================================================
+module rtu_sram_256x128 (
+  input  logic         clk,
+  input  logic         test_enable,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [127:0] wdata,
+  output logic [127:0] rdata
+);
+
+  // The array is clocked only on an access
+  logic gated_clk;
+
+  rtu_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (gated_clk)
+  );
+
+  fakeram_256x128 u_mem (
+    .clk     (gated_clk),
+    .ce_in   (ce),
+    .we_in   (we),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+endmodule
