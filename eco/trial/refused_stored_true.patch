--- a/rtl/top/me_apb_regs.sv
+++ b/rtl/top/me_apb_regs.sv
@@ -104,22 +104,18 @@
     end
 
     // REFUSED FLAG
-    // Stored as its complement, the form that a spare flip-flop gives on its inverted output.
-    logic refused_n;
     logic refused;
 
     always_ff @(posedge apb_clk) begin
         if (apb_reset) begin
-            refused_n <= 1'b1;
+            refused <= 1'b0;
         end else if (apb_pslverr) begin
-            refused_n <= 1'b0;
+            refused <= 1'b1;
         end else if (complete && apb_pwrite && status_clear) begin
-            refused_n <= 1'b1;
+            refused <= 1'b0;
         end
     end
 
-    assign refused = !refused_n;
-
     // READ DATA
     logic [31:0] row_value;
     logic [31:0] read_value;
