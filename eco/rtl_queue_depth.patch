--- a/rtl/rtu_egress.sv
+++ b/rtl/rtu_egress.sv
@@ -99,6 +99,7 @@
   logic [6:0]  held_up;
   logic [6:0]  held_down;
   logic [6:0]  held_taken;
+  logic [3:0]  held_depth;
   logic [9:0]  fits;
   logic [7:0]  busy;
   logic [3:0]  idle_count;
@@ -389,12 +390,16 @@
   // ---------------------------------------------------------------------------
   // Status byte
   // ---------------------------------------------------------------------------
-  // At most 120 descriptors are held, so depth / 8 never passes 15.
+  // The depth is the count divided by 8 and rounded up, so that a port with
+  // 1 to 7 descriptors reads 1. At most 120 descriptors are held, so the
+  // depth never passes 15 and the sum cannot wrap.
+  assign held_depth = held_q[6:3] + 4'(|held_q[2:0]);
+
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       stat_local <= '0;
     end else begin
-      stat_local <= {cred_level_q, held_q[6:3]};
+      stat_local <= {cred_level_q, held_depth};
     end
   end
 
