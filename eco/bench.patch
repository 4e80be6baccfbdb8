--- a/tb/cassiopeia_me_tb.sv
+++ b/tb/cassiopeia_me_tb.sv
@@ -12,8 +12,9 @@
     localparam int BLACKOUT = 30;               // black-out of a D change, plus the new D
 
     localparam logic [11:0] ID = 12'h000;
-    localparam logic [31:0] ID_VALUE = 32'h4D45_0040 | 32'(KEYERS);
+    localparam logic [31:0] ID_VALUE = 32'h4D45_0140 | 32'(KEYERS);  // metal revision 1
     localparam logic [11:0] STATUS = 12'h004;
+    localparam logic [31:0] REFUSED = 32'h0000_0004;                  // STATUS[2], sticky
     localparam logic [11:0] ROW0 = 12'h010;
 
     // MODES OF THE PIXEL STIMULUS
@@ -589,6 +590,20 @@
         apb_pwdata = $urandom;
     endtask
 
+    // A transfer to another slave on the shared bus: apb_penable and the address and data lines
+    // move as in an access, but apb_psel stays low.
+    task automatic other_slave(input logic write, input logic [11:0] address, input logic [31:0] data);
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite = write;
+        apb_paddr = address;
+        apb_pwdata = data;
+        apb_edge();
+        apb_penable = 1'b1;
+        apb_edge();
+        apb_penable = 1'b0;
+    endtask
+
     task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
         logic [31:0] read_data;
         logic error;
@@ -627,7 +642,8 @@
         key_mask[row] = keys;
     endtask
 
-    // Polls STATUS until the pixel side holds the last written set.
+    // Polls STATUS until the pixel side holds the last written set. The refused flag is left
+    // to the model's comparison, since it says nothing about the transfer.
     task automatic settle();
         logic [31:0] status;
         int polls;
@@ -635,11 +651,24 @@
         do begin
             apb_read(STATUS, status);
             polls++;
-        end while (status !== 32'b0 && polls < 64);
-        if (status !== 32'b0)
+        end while (status[1:0] !== 2'b00 && polls < 64);
+        if (status[1:0] !== 2'b00)
             fail($sformatf("STATUS still %h after %0d reads", status, polls));
     endtask
 
+    // STATUS with nothing pending and the refused flag as given
+    task automatic expect_status(input bit refused);
+        expect_read(STATUS, refused ? REFUSED : 32'd0, 1'b0);
+    endtask
+
+    // First access after an APB reset: the flag must be clear, whatever the transfer shows
+    task automatic expect_flag_reset();
+        logic [31:0] status;
+        apb_read(STATUS, status);
+        if (status[2] !== 1'b0)
+            fail($sformatf("STATUS %h after an APB reset keeps the refused flag", status));
+    endtask
+
     task automatic apb_cycles(input int count);
         repeat (count) apb_edge();
     endtask
@@ -725,7 +754,7 @@
         // D above 500 is refused and changes nothing
         expect_write(ROW0 + 12'd12, row_word(1, 4'h3, 501), 1'b1);
         expect_read(ROW0 + 12'd12, row_word(1, 4'hF, 500), 1'b0);
-        expect_read(STATUS, 32'd0, 1'b0);
+        expect_status(1);
         expect_write(ROW0, row_word(0, 4'h0, 511), 1'b1);
         expect_read(ROW0, row_word(1, 4'hF, 0), 1'b0);
 
@@ -766,7 +795,10 @@
         pix_cycles(8 + REFILL);
         expect_picture(4'hF, 100);
 
-        // APB reset alone, mid-traffic, with an access set up as the reset input rises
+        // APB reset alone, mid-traffic, with an access set up as the reset input rises. The
+        // refused flag is set before it.
+        expect_read(12'h008, 32'd0, 1'b1);
+        expect_status(1);
         apb_reset(4);
         expect_write(ROW0 + 12'd4, row_word(1, 4'h5, 9), 1'b0);
         expect_read(ROW0 + 12'd4, row_word(1, 4'h5, 9), 1'b0);
@@ -774,6 +806,8 @@
         apb_read(STATUS, status);
         if (status[1] !== 1'b0)
             fail($sformatf("STATUS %h after an APB reset alone shows the pixel side not loaded", status));
+        if (status[2] !== 1'b0)
+            fail($sformatf("STATUS %h after an APB reset alone keeps the refused flag", status));
         settle();
         pix_cycles(9 + REFILL);
         expect_picture(4'b0010, 200);
@@ -792,6 +826,32 @@
         settle();
         pix_cycles(8 + REFILL);
         expect_picture(4'b0000, 100);
+
+        // Refused flag set, then an APB reset in each APB cycle of a transfer
+        for (int offset = 0; offset < 6; offset++) begin
+            expect_write(ID, ID_VALUE, 1'b1);
+            expect_status(1);
+            write_row(3, 1, 4'(offset + 1), offset % 3);
+            apb_cycles(offset);
+            apb_reset(4);
+            expect_flag_reset();
+            settle();
+            expect_status(0);
+        end
+
+        // A refused read waits across an APB reset and sets the flag as it completes
+        apb_rst_n = 1'b0;
+        apb_cycles(1);
+        fork
+            expect_read(12'h00C, 32'd0, 1'b1);
+            begin
+                apb_cycles(3);
+                apb_rst_n = 1'b1;
+            end
+        join
+        settle();
+        expect_status(1);
+
         write_row(3, 1, 4'hF, 0);
         settle();
         pix_cycles(REFILL);
@@ -807,7 +867,10 @@
         pix_cycles(7 + REFILL);
         expect_picture(4'hF, 60);
 
-        // Minimum-length pixel reset at each pixel phase within an APB cycle
+        // Minimum-length pixel reset at each pixel phase within an APB cycle. The refused flag
+        // is set first and must survive every pixel reset.
+        expect_write(12'h020, row_word(1, 4'hF, 3), 1'b1);
+        expect_status(1);
         for (int phase = 0; phase < 12; phase++) begin
             repeat (phase) @(posedge pix_clk);
             pixel_reset(4);
@@ -816,6 +879,7 @@
             if (phase % 3 == 0)
                 write_row(phase % 4, 1, 4'(15 - phase % 4), 2 * (phase % 4) + 1);
             settle();
+            expect_status(1);
             pix_cycles(7 + REFILL);
             expect_picture(4'hF, 40);
         end
@@ -868,6 +932,24 @@
             pix_cycles(8 + REFILL);
             expect_picture(enables, 40);
         end
+
+        // A refused write and a STATUS clear land in each APB cycle of a transfer. Neither may
+        // set dirty or change a row, so the set that arrives is the one written.
+        for (int offset = 0; offset < 8; offset++) begin
+            logic [31:0] status;
+            write_row(offset % 4, 1, 4'(offset + 2), offset % 6);
+            apb_cycles(offset);
+            expect_write(ROW0 + 12'(4 * ((offset + 1) % 4)), row_word(0, 4'h0, 505), 1'b1);
+            expect_write(STATUS + 12'(offset % 4), REFUSED | 32'($urandom), 1'b0);
+            apb_read(STATUS, status);
+            if (status[2] !== 1'b0)
+                fail($sformatf("STATUS %h after a clear during a transfer keeps the refused flag", status));
+            settle();
+            expect_read(ROW0 + 12'(4 * (offset % 4)), row_word(1, 4'(offset + 2), offset % 6), 1'b0);
+            expect_status(0);
+            pix_cycles(6 + REFILL);
+            expect_picture(4'hF, 20);
+        end
     endtask
 
     task automatic test_both_resets();
@@ -880,6 +962,8 @@
         settle();
         pix_cycles(8 + REFILL);
         expect_picture(4'hF, 30);
+        expect_write(ID, 32'h0, 1'b1);
+        expect_status(1);
         fork
             pixel_reset(4);
             apb_reset(4);
@@ -890,13 +974,16 @@
         pix_cycles(8 + REFILL);
         expect_picture(4'b0010, 40);
 
-        // APB reset in each APB cycle of a transfer
+        // APB reset in each APB cycle of a transfer, with the refused flag set before it
         for (int offset = 0; offset < 8; offset++) begin
+            expect_read(12'h008 + 12'(offset << 6), 32'd0, 1'b1);
+            expect_status(1);
             write_row(offset % 4, 1, 4'(offset), offset);
             apb_cycles(offset);
             apb_reset(4);
             write_row((offset + 1) % 4, 1, 4'(offset + 3), offset + 1);
             settle();
+            expect_status(0);
             pix_cycles(offset + 1 + REFILL);
             expect_picture(4'(1 << ((offset + 1) % 4)), 30);
         end
@@ -914,8 +1001,10 @@
             pix_cycles(6 + REFILL);
         end
 
-        // Both resets in each APB cycle of a transfer
+        // Both resets in each APB cycle of a transfer, with the refused flag set before them
         for (int offset = 0; offset < 8; offset++) begin
+            expect_write(STATUS, ~REFUSED, 1'b1);
+            expect_status(1);
             write_row(offset % 4, 1, 4'hF, 3);
             apb_cycles(offset);
             fork
@@ -924,6 +1013,7 @@
             join
             write_row(3, 1, 4'(offset), 2);
             settle();
+            expect_status(0);
             pix_cycles(8 + REFILL);
             expect_picture(4'b1000, 20);
         end
@@ -1041,7 +1131,7 @@
         expect_write(ID, 32'h0, 1'b1);
         expect_write(STATUS, 32'h0, 1'b1);
         expect_read(ID, ID_VALUE, 1'b0);
-        expect_read(STATUS, 32'd0, 1'b0);
+        expect_status(1);
 
         // Field masks, address low bits and the D limit
         expect_write(ROW0 + 12'd1, 32'hFE00_FFFF | row_word(0, 4'h0, 500), 1'b0);
@@ -1064,6 +1154,108 @@
         settle();
         pix_cycles(7 + REFILL);
         expect_picture(4'b0011, 100);
+        refused_flag();
+    endtask
+
+    // Rows 0 and 1 run throughout, and no access here may black them out.
+    task automatic refused_flag();
+        int black_before [ROWS];
+        logic [31:0] row1;
+        for (int row = 0; row < ROWS; row++)
+            black_before[row] = black_cycles[row];
+        row1 = row_word(1, 4'h0, 7);
+
+        // Each kind of refused access sets the flag, and reads leave it
+        expect_status(1);
+        for (int kind = 0; kind < 10; kind++) begin
+            expect_write(STATUS, REFUSED, 1'b0);
+            expect_status(0);
+            case (kind)
+                0: expect_write(ROW0, row_word(0, 4'h3, 501), 1'b1);
+                1: expect_write(ROW0 + 12'd15, row_word(1, 4'h0, 511) | REFUSED, 1'b1);
+                2: expect_write(ID, ID_VALUE, 1'b1);
+                3: expect_write(ID + 12'd1, REFUSED, 1'b1);
+                4: expect_read(12'h008, 32'd0, 1'b1);
+                5: expect_read(12'h104, 32'd0, 1'b1);
+                6: expect_write(12'h00C, REFUSED, 1'b1);
+                7: expect_write(12'h804, 32'hFFFF_FFFF, 1'b1);
+                8: expect_write(STATUS, 32'h0, 1'b1);
+                default: expect_write(STATUS + 12'd2, ~REFUSED, 1'b1);
+            endcase
+            expect_status(1);
+            expect_read(ID, ID_VALUE, 1'b0);
+            expect_read(ROW0 + 12'd4, row1, 1'b0);
+            expect_status(1);
+        end
+
+        // Writes of 0 and of every bit but 2 are refused and keep it
+        expect_write(STATUS, 32'h0, 1'b1);
+        expect_status(1);
+        expect_write(STATUS + 12'd3, ~REFUSED, 1'b1);
+        expect_status(1);
+
+        // Bit 2 written one address bit away from STATUS is refused and keeps the flag. At ROW1
+        // it is a key enable and is accepted.
+        for (int bit_index = 0; bit_index < 10; bit_index++) begin
+            logic [11:0] address;
+            address = STATUS ^ 12'(4 << bit_index);
+            if (address == ROW0 + 12'd4) begin
+                row1 = row_word(1, 4'h2, 7);
+                expect_write(address, row1, 1'b0);
+                key_mask[1] = 4'h2;
+                settle();
+            end else begin
+                expect_write(address, 32'hFFFF_FFFF, 1'b1);
+            end
+            expect_status(1);
+        end
+
+        // A clear takes bit 2 alone, whatever the other bits and paddr[1:0], and leaves ROW1,
+        // the other rows and the pixel side as they were
+        for (int form = 0; form < 4; form++) begin
+            logic [31:0] data;
+            case (form)
+                0: data = REFUSED;
+                1: data = 32'hFFFF_FFFF;
+                2: data = row_word(0, 4'hA, 3) | REFUSED;
+                default: data = row_word(1, 4'h5, 9) | REFUSED;
+            endcase
+            expect_write(STATUS + 12'(form), data, 1'b0);
+            expect_status(0);
+            expect_read(ROW0, row_word(1, 4'hF, 2), 1'b0);
+            expect_read(ROW0 + 12'd4, row1, 1'b0);
+            expect_read(ROW0 + 12'd8, 32'd0, 1'b0);
+            expect_read(ROW0 + 12'd12, row_word(0, 4'h9, 128), 1'b0);
+            expect_write(12'h030, 32'h0, 1'b1);
+        end
+
+        // A clear with the flag already clear is accepted and changes nothing
+        expect_write(STATUS, REFUSED, 1'b0);
+        expect_write(STATUS, REFUSED, 1'b0);
+        expect_status(0);
+        expect_read(ROW0 + 12'd4, row1, 1'b0);
+
+        // Another slave's transfers neither set nor clear the flag nor write a row
+        other_slave(1'b0, 12'h008, 32'h0);
+        other_slave(1'b1, ID, 32'h0);
+        other_slave(1'b1, ROW0 + 12'd4, row_word(1, 4'hF, 501));
+        other_slave(1'b1, STATUS, 32'h0);
+        expect_status(0);
+        other_slave(1'b1, ROW0 + 12'd4, row_word(0, 4'h5, 40));
+        expect_status(0);
+        expect_read(ROW0 + 12'd4, row1, 1'b0);
+        expect_write(12'h030, 32'h0, 1'b1);
+        other_slave(1'b1, STATUS, 32'hFFFF_FFFF);
+        other_slave(1'b1, STATUS + 12'd1, REFUSED);
+        expect_status(1);
+        expect_write(STATUS, REFUSED, 1'b0);
+        expect_status(0);
+
+        pix_cycles(40);
+        for (int row = 0; row < 2; row++)
+            if (black_cycles[row] != black_before[row])
+                fail($sformatf("row %0d showed %0d black cycles during the STATUS accesses",
+                               row, black_cycles[row] - black_before[row]));
     endtask
 
     task automatic test_stress();
