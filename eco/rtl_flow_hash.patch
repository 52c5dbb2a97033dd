--- a/rtl/rtu_lookup.sv
+++ b/rtl/rtu_lookup.sv
@@ -40,8 +40,9 @@
   // ---------------------------------------------------------------------------
   // E0: header register
   // ---------------------------------------------------------------------------
-  // Only h[1:0] of the flow hash steers the tie-break, so only the low two
-  // bits of each hashed byte are kept.
+  // Each hashed byte is folded to two bits ahead of the register, the even
+  // bits into bit 0 and the odd bits into bit 1, so that every flow-field bit
+  // reaches the tie-break index.
   logic        e0_pin_valid;
   logic        e0_ready;
   logic [15:0] e0_dlid;
@@ -49,6 +50,10 @@
   logic [31:0] e0_desc;
   logic [19:0] e0_hash_bits;
 
+  function automatic logic [1:0] fold(logic [7:0] value);
+    return value[1:0] ^ value[3:2] ^ value[5:4] ^ value[7:6];
+  endfunction
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       e0_pin_valid <= 1'b0;
@@ -63,12 +68,13 @@
     e0_dlid      <= hdr_data[HDR_DLID_LSB +: 16];
     e0_sl        <= hdr_data[HDR_SL_LSB +: 4];
     e0_desc      <= hdr_data[HDR_DESC_LSB +: 32];
-    e0_hash_bits <= {hdr_data[HDR_DLID_LSB + 8 +: 2], hdr_data[HDR_DLID_LSB +: 2],
-                     hdr_data[HDR_SLID_LSB + 8 +: 2], hdr_data[HDR_SLID_LSB +: 2],
-                     hdr_data[HDR_QP_LSB + 16 +: 2],  hdr_data[HDR_QP_LSB + 8 +: 2],
-                     hdr_data[HDR_QP_LSB +: 2],
-                     hdr_data[HDR_FLOW_LSB + 16 +: 2], hdr_data[HDR_FLOW_LSB + 8 +: 2],
-                     hdr_data[HDR_FLOW_LSB +: 2]};
+    e0_hash_bits <= {fold(hdr_data[HDR_DLID_LSB + 8 +: 8]), fold(hdr_data[HDR_DLID_LSB +: 8]),
+                     fold(hdr_data[HDR_SLID_LSB + 8 +: 8]), fold(hdr_data[HDR_SLID_LSB +: 8]),
+                     fold(hdr_data[HDR_QP_LSB + 16 +: 8]),  fold(hdr_data[HDR_QP_LSB + 8 +: 8]),
+                     fold(hdr_data[HDR_QP_LSB +: 8]),
+                     fold({4'b0, hdr_data[HDR_FLOW_LSB + 16 +: 4]}),
+                     fold(hdr_data[HDR_FLOW_LSB + 8 +: 8]),
+                     fold(hdr_data[HDR_FLOW_LSB +: 8])};
   end
 
   logic e0_valid;
