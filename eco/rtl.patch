--- a/rtl/top/me_apb_regs.sv
+++ b/rtl/top/me_apb_regs.sv
@@ -21,7 +21,8 @@
     output logic                        control_write      // accepted ROWn write completes at this edge
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4D45_0000 | (32'd4 << 4) | 32'(KEYERS);
+    localparam int          METAL_REVISION = 1;
+    localparam logic [31:0] ID_VALUE = 32'h4D45_0000 | (32'(METAL_REVISION) << 8) | (32'd4 << 4) | 32'(KEYERS);
     localparam int          MAX_DELAY = 500;
 
     // DECODE
@@ -52,15 +53,19 @@
     // into registers that are still being cleared.
     logic [8:0] write_delay;
     logic       write_allowed;
+    logic       status_clear;
     logic       access;
     logic       complete;
     logic       error;
 
     assign write_delay = apb_pwdata[24:16];
     assign write_allowed = is_row && write_delay <= 9'(MAX_DELAY);
+    assign status_clear = is_status && apb_pwdata[2];
     assign access = apb_psel && apb_penable;
     assign complete = access && apb_pready;
-    assign error = apb_pwrite ? !write_allowed : !mapped;
+    // A write of STATUS with bit 2 set is accepted here and not in write_allowed, because STATUS has the
+    // row index of ROW1 and must not reach the row write enable.
+    assign error = apb_pwrite ? !(write_allowed || status_clear) : !mapped;
 
     assign apb_pready = !apb_reset;
     assign apb_pslverr = complete && error;
@@ -98,6 +103,23 @@
         assign delay[row] = stored_delay;
     end
 
+    // REFUSED FLAG
+    // Stored as its complement, the form that a spare flip-flop gives on its inverted output.
+    logic refused_n;
+    logic refused;
+
+    always_ff @(posedge apb_clk) begin
+        if (apb_reset) begin
+            refused_n <= 1'b1;
+        end else if (apb_pslverr) begin
+            refused_n <= 1'b0;
+        end else if (complete && apb_pwrite && status_clear) begin
+            refused_n <= 1'b1;
+        end
+    end
+
+    assign refused = !refused_n;
+
     // READ DATA
     logic [31:0] row_value;
     logic [31:0] read_value;
@@ -113,7 +135,7 @@
         if (is_id) begin
             read_value = ID_VALUE;
         end else if (is_status) begin
-            read_value = {30'd0, status_not_loaded, status_pending};
+            read_value = {29'd0, refused, status_not_loaded, status_pending};
         end else if (is_row) begin
             read_value = row_value;
         end else begin
