diff -ru a/rtl/rhea_atu.sv b/rtl/rhea_atu.sv
--- a/rtl/rhea_atu.sv
+++ b/rtl/rhea_atu.sv
@@ -151,6 +151,7 @@
   logic [1:0][2:0]   tag_corrected;
   logic [1:0][2:0]   data_corrected;
   logic [1:0][3:0]   uncorrectable;
+  logic [1:0][11:0]  uncorrectable_place;
   logic              fill_dropped;
   logic              completion_dropped;
   logic [1:0]        clear_busy;
@@ -214,6 +215,7 @@
     .tag_corrected      (tag_corrected),
     .data_corrected     (data_corrected),
     .uncorrectable      (uncorrectable),
+    .uncorrectable_place (uncorrectable_place),
     .fill_dropped       (fill_dropped),
     .completion_dropped (completion_dropped)
   );
@@ -529,7 +531,8 @@
     .inject_used     (inject_used[0]),
     .tag_corrected   (tag_corrected[0]),
     .data_corrected  (data_corrected[0]),
-    .uncorrectable   (uncorrectable[0])
+    .uncorrectable   (uncorrectable[0]),
+    .uncorrectable_place (uncorrectable_place[0])
   );
 
   rhea_atu_bank #(
@@ -574,7 +577,8 @@
     .inject_used     (inject_used[1]),
     .tag_corrected   (tag_corrected[1]),
     .data_corrected  (data_corrected[1]),
-    .uncorrectable   (uncorrectable[1])
+    .uncorrectable   (uncorrectable[1]),
+    .uncorrectable_place (uncorrectable_place[1])
   );
 
   // ---------------------------------------------------------------- miss queue
diff -ru a/rtl/rhea_atu_bank.sv b/rtl/rhea_atu_bank.sv
--- a/rtl/rhea_atu_bank.sv
+++ b/rtl/rhea_atu_bank.sv
@@ -62,7 +62,8 @@
   // ---------------------------------------------------------------- error counts
   output logic [2:0]       tag_corrected,
   output logic [2:0]       data_corrected,
-  output logic [3:0]       uncorrectable
+  output logic [3:0]       uncorrectable,
+  output logic [11:0]      uncorrectable_place
 );
 
   // ---------------------------------------------------------------- internal nets
@@ -203,6 +204,7 @@
     .tag_corrected  (tag_corrected),
     .data_corrected (data_corrected),
     .uncorrectable  (uncorrectable),
+    .uncorrectable_place (uncorrectable_place),
     .check_engine   (check_engine),
     .check_set      (check_set),
     .check_tag      (check_tag),
diff -ru a/rtl/rhea_atu_bank_read.sv b/rtl/rhea_atu_bank_read.sv
--- a/rtl/rhea_atu_bank_read.sv
+++ b/rtl/rhea_atu_bank_read.sv
@@ -31,6 +31,7 @@
   output logic [2:0]         tag_corrected,
   output logic [2:0]         data_corrected,
   output logic [3:0]         uncorrectable,
+  output logic [11:0]        uncorrectable_place,
 
   // ---------------------------------------------------------------- stage 7 view of the set
   output logic               check_engine,
@@ -265,6 +266,27 @@
     end
   end
 
+  // ECO 1: place of the first uncorrectable word of this read, taken
+  // with its count: bits 11:4 set, 3:2 way, 1 data word, 0 scrub read.
+  // A way field of the tag word comes before a data word, and the lower
+  // way first. It is read only while the count is not zero.
+  logic [1:0] failed_way;
+  logic       failed_data;
+
+  always_comb begin
+    failed_data = ~|tag_failed;
+    failed_way  = 2'd0;
+    for (int way = WAYS - 1; way >= 0; way--) begin
+      if (failed_data ? data_failed[way] : tag_failed[way]) begin
+        failed_way = 2'(way);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    uncorrectable_place <= {stage6_access.set, failed_way, failed_data, stage6_scrub};
+  end
+
   // Codeword bit to flip for a single error, in the bit order of data_encode()
   function automatic logic [63:0] data_flip(input logic [6:0] syndrome);
     logic [63:0] flip;
diff -ru a/rtl/rhea_atu_config.sv b/rtl/rhea_atu_config.sv
--- a/rtl/rhea_atu_config.sv
+++ b/rtl/rhea_atu_config.sv
@@ -50,6 +50,7 @@
   input  logic [1:0][2:0]       tag_corrected,
   input  logic [1:0][2:0]       data_corrected,
   input  logic [1:0][3:0]       uncorrectable,
+  input  logic [1:0][11:0]      uncorrectable_place,
   input  logic                  fill_dropped,
   input  logic                  completion_dropped
 );
@@ -73,6 +74,7 @@
   localparam logic [11:0] INJECT_MASK_HI_ADDRESS  = 12'h148;
   localparam logic [11:0] COUNT_FIRST_ADDRESS     = 12'h150;
   localparam logic [11:0] COUNT_LAST_ADDRESS      = 12'h160;
+  localparam logic [11:0] LOCATION_ADDRESS        = 12'h164;
   localparam logic [3:0]  JOB_PAGE                = 4'h4;
 
   // ---------------------------------------------------------------- commands
@@ -142,6 +144,7 @@
   logic [25:0]               migrate_key;
   mapping_t                  migrate_mapping;
   logic [COUNTERS-1:0][15:0] counts;
+  logic [14:0]               location;
 
   // ---------------------------------------------------------------- decode
   logic [11:0] access_address;
@@ -223,6 +226,10 @@
       INJECT_MASK_HI_ADDRESS: begin
         read_value = inject_mask[63:32];
       end
+      LOCATION_ADDRESS: begin
+        read_value = {8'b0, location[14:7], 3'b0, location[6], 2'b0, location[5:4], 2'b0, location[2],
+                      location[3], 2'b0, location[1:0]};
+      end
       default: begin
         if (job_access) begin
           read_value = {11'b0, job_read_entry.node_bits, 2'b0, job_read_entry.granularity, 7'b0, job_read_entry.enable};
@@ -435,4 +442,42 @@
     end
   end
 
+  // ---------------------------------------------------------------- ECO 1: location of uncorrectable words
+  // location: 14:7 set, 6 bank, 5:4 way, 3 data word, 2 scrub read, 1 lost,
+  // 0 valid. Bank 0's word is kept over bank 1's. A find in the cycle of
+  // a clearing access is held after the clear. The held word found again
+  // alone in its bank, by either source, is no further word.
+  logic       location_clear;
+  logic [1:0] found;
+  logic [1:0] several;
+  logic [1:0] again;
+  logic       kept;
+  logic       pick;
+
+  assign location_clear = execute && access_address == LOCATION_ADDRESS;
+  assign kept           = location[0] && !location_clear;
+  assign pick           = !found[0];
+
+  for (genvar bank = 0; bank < 2; bank++) begin : g_find
+    assign found[bank]   = |uncorrectable[bank];
+    assign several[bank] = |uncorrectable[bank][3:1];
+    assign again[bank]   = !several[bank] && location[6] == 1'(bank)
+                           && {location[14:7], location[5:3]} == uncorrectable_place[bank][11:1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      location <= '0;
+    end else if (|found && kept) begin
+      if (|(found & ~again)) begin
+        location[1] <= 1'b1;
+      end
+    end else if (|found) begin
+      location <= {uncorrectable_place[pick][11:4], pick, uncorrectable_place[pick][3:0],
+                   &found || several[pick], 1'b1};
+    end else if (location_clear) begin
+      location <= '0;
+    end
+  end
+
 endmodule
