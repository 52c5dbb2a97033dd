--- a/rtl/rtu_egress.sv
+++ b/rtl/rtu_egress.sv
@@ -164,13 +164,14 @@
   // Link array
   // ---------------------------------------------------------------------------
   rtu_rf_128x64 u_links (
-    .clk   (core_clk),
-    .re    (grant_valid && grant_more),
-    .raddr (read_addr),
-    .rdata (read_data),
-    .we    (accept),
-    .waddr (write_addr),
-    .wdata (write_data)
+    .clk         (core_clk),
+    .test_enable (scan_en),
+    .re          (grant_valid && grant_more),
+    .raddr       (read_addr),
+    .rdata       (read_data),
+    .we          (accept),
+    .waddr       (write_addr),
+    .wdata       (write_data)
   );
 
   // ---------------------------------------------------------------------------
--- a/rtl/rtu_lookup.sv
+++ b/rtl/rtu_lookup.sv
@@ -6,6 +6,7 @@
 (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             scan_en,
 
   // Header port
   input  logic                             hdr_valid,
@@ -140,12 +141,13 @@
                            || (lft_write && (table_addr[9:8] == 2'(bank)));
 
     rtu_sram_256x64 u_lft (
-      .clk   (clk),
-      .ce    (lft_enable[bank]),
-      .we    (lft_write),
-      .addr  (lft_addr),
-      .wdata (table_data),
-      .rdata (lft_rdata[bank])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .ce          (lft_enable[bank]),
+      .we          (lft_write),
+      .addr        (lft_addr),
+      .wdata       (table_data),
+      .rdata       (lft_rdata[bank])
     );
   end
 
@@ -215,12 +217,13 @@
   logic [31:0] group_rdata;
 
   rtu_sram_256x32 u_group (
-    .clk   (clk),
-    .ce    (e2_adaptive || group_write),
-    .we    (group_write),
-    .addr  (group_write ? table_addr[7:0] : e2_group),
-    .wdata (table_data[31:0]),
-    .rdata (group_rdata)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (e2_adaptive || group_write),
+    .we          (group_write),
+    .addr        (group_write ? table_addr[7:0] : e2_group),
+    .wdata       (table_data[31:0]),
+    .rdata       (group_rdata)
   );
 
   logic        e3_valid;
--- a/rtl/rtu_port.sv
+++ b/rtl/rtu_port.sv
@@ -138,6 +138,7 @@
   rtu_lookup u_lookup (
     .clk                   (core_clk),
     .rst_n                 (reset_n),
+    .scan_en               (scan_en),
     .hdr_valid             (hdr_valid),
     .hdr_data              (hdr_data),
     .hdr_ready             (hdr_ready),
--- a/rtl/rtu_rf_128x64.sv
+++ b/rtl/rtu_rf_128x64.sv
@@ -3,6 +3,7 @@
 // =============================================================================
 module rtu_rf_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        re,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -11,12 +12,30 @@
   input  logic [63:0] wdata
 );
 
+  // Each port is clocked only on its own access
+  logic read_clk;
+  logic write_clk;
+
+  rtu_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (re),
+    .test_enable (test_enable),
+    .gclk        (read_clk)
+  );
+
+  rtu_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (we),
+    .test_enable (test_enable),
+    .gclk        (write_clk)
+  );
+
   fakeregfile_128x64 u_mem (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (re),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (we),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
--- a/rtl/rtu_sram_256x32.sv
+++ b/rtl/rtu_sram_256x32.sv
@@ -3,6 +3,7 @@
 // =============================================================================
 module rtu_sram_256x32 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -10,8 +11,18 @@
   output logic [31:0] rdata
 );
 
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
   fakeram7_256x32 u_mem (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/rtu_sram_256x64.sv
+++ b/rtl/rtu_sram_256x64.sv
@@ -3,6 +3,7 @@
 // =============================================================================
 module rtu_sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -10,8 +11,18 @@
   output logic [63:0] rdata
 );
 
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
   fakeram_256x64 u_mem (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
