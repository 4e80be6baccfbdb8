--- a/model/me_top_model.sv
+++ b/model/me_top_model.sv
@@ -46,7 +46,8 @@
     localparam int HISTORY = 1024;              // covers D = 500 plus the filter taps
     localparam int MAX_DELAY = 500;
     localparam int REFILL_COUNT = 29;           // blank count after a restart, plus D
-    localparam logic [31:0] ID_VALUE = {16'h4D45, 8'h00, 4'(ROWS), 4'(KEYERS)};
+    localparam logic [7:0] METAL_REVISION = 8'h01;
+    localparam logic [31:0] ID_VALUE = {16'h4D45, METAL_REVISION, 4'(ROWS), 4'(KEYERS)};
     localparam logic [31:0] ROW_MASK = {7'b0, 9'h1FF, 15'(0), 1'b0} | 32'((1 << (KEYERS + 1)) - 1);
 
     // NUMBER HELPERS
@@ -139,6 +140,7 @@
     logic [31:0]               holding [ROWS];
     logic                      dirty;
     logic                      request;
+    logic                      refused;          // STATUS[2], sticky
 
     // TILE OUTPUTS
     // Indexed by the tile feeder cycle. The s10 output of feeder cycle f is seen in cycle f + 10,
@@ -337,30 +339,38 @@
     logic [9:0]  word;
     logic        row_selected;
     logic        access;
+    logic        row_write_legal;
+    logic        refused_clear_legal;
     logic        write_legal;
     logic        read_legal;
     logic        write_accepted;
+    logic        refused_cleared;
+    logic        error;
     logic [31:0] read_value;
 
     assign word = apb_paddr[11:2];
     assign row_selected = word >= 10'd4 && word <= 10'd7;
-    assign write_legal = row_selected && apb_pwdata[24:16] <= 9'(MAX_DELAY);
+    assign row_write_legal = row_selected && apb_pwdata[24:16] <= 9'(MAX_DELAY);
+    assign refused_clear_legal = word == 10'd1 && apb_pwdata[2];
+    assign write_legal = row_write_legal || refused_clear_legal;
     assign read_legal = row_selected || word == 10'd0 || word == 10'd1;
     assign access = apb_psel && apb_penable && apb_reset_sync;
-    assign write_accepted = access && apb_pwrite && write_legal;
+    assign write_accepted = access && apb_pwrite && row_write_legal;
+    assign refused_cleared = access && apb_pwrite && refused_clear_legal;
+    assign error = access && (apb_pwrite ? !write_legal : !read_legal);
 
     always_comb begin
         read_value = '0;
         if (word == 10'd0)
             read_value = ID_VALUE;
         else if (word == 10'd1)
-            read_value = {30'b0, not_loaded_sync, dirty || request || acknowledge_sync || not_loaded_sync};
+            read_value = {29'b0, refused, not_loaded_sync, dirty || request || acknowledge_sync || not_loaded_sync};
         else if (row_selected)
             read_value = row_register[word[1:0]];
     end
 
     assign apb_pready = apb_reset_sync;
-    assign apb_pslverr = access && (apb_pwrite ? !write_legal : !read_legal);
+    assign apb_pslverr = error;
     assign apb_prdata = (apb_psel && !apb_pwrite) ? read_value : 32'b0;
 
     // APB DOMAIN
@@ -377,10 +387,17 @@
                 row_register[row] <= '0;
             dirty <= 1'b1;
             request <= 1'b0;
+            refused <= 1'b0;
         end else begin
             if (write_accepted)
                 row_register[word[1:0]] <= apb_pwdata & ROW_MASK;
 
+            // A STATUS write shares ROW1's low address bits and touches neither ROW1 nor dirty
+            if (error)
+                refused <= 1'b1;
+            else if (refused_cleared)
+                refused <= 1'b0;
+
             // Handshake, APB side
             if (!request && !acknowledge_sync && (dirty || not_loaded_sync)) begin
                 for (int row = 0; row < ROWS; row++)
