diff -ru a/rtl/rhea_atu_config.sv b/rtl/rhea_atu_config.sv
--- a/rtl/rhea_atu_config.sv
+++ b/rtl/rhea_atu_config.sv
@@ -444,18 +444,27 @@
 
   // ---------------------------------------------------------------- ECO 1: location of uncorrectable words
   // location: 14:7 set, 6 bank, 5:4 way, 3 data word, 2 scrub read, 1 lost,
-  // 0 valid. Bank 0's word is kept over bank 1's. A find in the cycle of
-  // a clearing access is held after the clear. The held word found again
-  // alone in its bank, by either source, is no further word.
-  logic       location_clear;
+  // 0 valid. Bank 0's word is kept over bank 1's. The held word found
+  // again alone in its bank, by either source, is no further word.
+  // ECO 2: the register is write-one-to-clear, and a read changes nothing.
+  // A write with bit 0 set clears valid and the location fields; a write
+  // with bit 1 set clears lost, but only at an edge at which valid is 0.
+  // A find at the edge of a write acts on the register as the write's
+  // clears leave it, so it is held or sets lost, and a find never clears
+  // lost.
+  logic       location_write;
+  logic       valid_clear;
+  logic       lost_clear;
   logic [1:0] found;
   logic [1:0] several;
   logic [1:0] again;
   logic       kept;
   logic       pick;
 
-  assign location_clear = execute && access_address == LOCATION_ADDRESS;
-  assign kept           = location[0] && !location_clear;
+  assign location_write = write_strobe && access_address == LOCATION_ADDRESS;
+  assign valid_clear    = location_write && access_data[0];
+  assign lost_clear     = location_write && access_data[1] && !location[0];
+  assign kept           = location[0] && !valid_clear;
   assign pick           = !found[0];
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_find
@@ -474,9 +483,15 @@
       end
     end else if (|found) begin
       location <= {uncorrectable_place[pick][11:4], pick, uncorrectable_place[pick][3:0],
-                   &found || several[pick], 1'b1};
-    end else if (location_clear) begin
-      location <= '0;
+                   (location[1] && !lost_clear) || &found || several[pick], 1'b1};
+    end else begin
+      if (valid_clear) begin
+        location[14:2] <= '0;
+        location[0]    <= 1'b0;
+      end
+      if (lost_clear) begin
+        location[1] <= 1'b0;
+      end
     end
   end
 
