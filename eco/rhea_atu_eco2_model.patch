diff -ru a/model/rhea_atu_model_pkg.sv b/model/rhea_atu_model_pkg.sv
--- a/model/rhea_atu_model_pkg.sv
+++ b/model/rhea_atu_model_pkg.sv
@@ -223,6 +223,31 @@
     return next;
   endfunction
 
+  // ECO 2: the register after one clk edge, write-one-to-clear. written
+  // holds bits 1:0 of a write taken at that edge (0 for none). Its clears
+  // act first on the register as it was: bit 0 clears valid and the
+  // fields, and bit 1 clears lost only where valid was 0. The words found
+  // at that edge then act on the result, and a find never clears lost.
+  function automatic location_t location_write_step(location_t location, place_t found [$], logic [1:0] written);
+    location_t next;
+    next = location;
+    if (written[0]) begin
+      next.valid = 1'b0;
+      next.place = '0;
+    end
+    if (written[1] && !location.valid) next.lost = 1'b0;
+    if (found.size() > 0) begin
+      if (next.valid) begin
+        foreach (found[index]) if (!same_word(found[index], next.place)) next.lost = 1'b1;
+      end else begin
+        next.valid = 1'b1;
+        next.lost  = next.lost || found.size() > 1;
+        next.place = found[location_pick(found)];
+      end
+    end
+    return next;
+  endfunction
+
   // ---------------------------------------------------------------- walker's table entry
   // One mapping of a key over time. A request accepted at or after
   // retire_time never carries it, no response before start_time carries it, and
@@ -335,6 +360,10 @@
     // sets it, so that 0x164 stays an unlisted address
     bit             location_on;
     location_t      location;
+    // ECO 2: the register is write-one-to-clear, off unless the bench of
+    // ECO 2 or later sets it, so that the earlier benches keep ECO 1's
+    // read-clear
+    bit             location_w1c;
 
     function new();
       now                         = 0;
@@ -364,6 +393,7 @@
       install_watch               = 1'b0;
       location_on                 = 1'b0;
       location                    = '0;
+      location_w1c                = 1'b0;
       foreach (job_committed[job]) job_committed[job] = '0;
       for (int epoch = 0; epoch < 4; epoch++) begin
         elements[epoch]     = 0;
@@ -844,12 +874,15 @@
     // The model has no cycle timing, so the bench reports the words that a
     // read found, one clk edge a call. presetn leaves the register alone.
     function void location_found(place_t found [$]);
-      if (location_on) location = location_step(location, found, 1'b0);
+      if (!location_on) return;
+      if (location_w1c) location = location_write_step(location, found, 2'b00);
+      else location = location_step(location, found, 1'b0);
     endfunction
 
     // A read or a write of the register: gives what a read returns, and clears it
     function logic [31:0] location_access();
       logic [31:0] word;
+      if (location_w1c) fail("read-clear access of UNCORRECTABLE_LOCATION asked of the write-one-to-clear model");
       word     = location_word(location);
       location = '0;
       return word;
@@ -886,6 +919,64 @@
       location = '0;
     endfunction
 
+    // ---------------------------------------------------------------- ECO 2: write-one-to-clear location
+    // A read gives the register and changes nothing.
+    function logic [31:0] location_read();
+      if (!location_w1c) fail("write-one-to-clear read of UNCORRECTABLE_LOCATION asked of the read-clear model");
+      return location_word(location);
+    endfunction
+
+    // A write taken at an edge without a find
+    function void location_write(logic [31:0] data);
+      place_t none [$];
+      if (!location_w1c) fail("write-one-to-clear write of UNCORRECTABLE_LOCATION asked of the read-clear model");
+      location = location_write_step(location, none, data[1:0]);
+    endfunction
+
+    // The way of the held word, where the bench learned it from a read
+    function void location_take_way(logic [1:0] way);
+      if (location.valid) location.place.way = way;
+    endfunction
+
+    // Single words found at consecutive clk edges 0 to n-1, and an access
+    // taken at edge at of them (below 0: before the first; n or more:
+    // after the last). A read returns the register as it was before its
+    // edge, so the word found at that edge is not in it; a write's clears
+    // act at its edge, before the word found there. Gives the register
+    // after the last edge and what a read returns, and changes nothing.
+    function location_t location_race_state(place_t found [$], bit write, logic [31:0] data, int at,
+                                            output logic [31:0] read_word);
+      location_t state;
+      place_t    one [$];
+      place_t    none [$];
+      state     = location;
+      read_word = location_word(state);
+      if (at < 0 && write) state = location_write_step(state, none, data[1:0]);
+      for (int edge_index = 0; edge_index < found.size(); edge_index++) begin
+        if (edge_index == at) read_word = location_word(state);
+        one.delete();
+        one.push_back(found[edge_index]);
+        state = location_write_step(state, one, (write && edge_index == at) ? data[1:0] : 2'b00);
+      end
+      if (at >= found.size()) begin
+        read_word = location_word(state);
+        if (write) state = location_write_step(state, none, data[1:0]);
+      end
+      return state;
+    endfunction
+
+    function void location_race_outcome(place_t found [$], bit write, logic [31:0] data, int at,
+                                        output logic [31:0] read_word, output logic [31:0] after_word);
+      after_word = location_word(location_race_state(found, write, data, at, read_word));
+    endfunction
+
+    // The same, taken into the model
+    function void location_race(place_t found [$], bit write, logic [31:0] data, int at);
+      logic [31:0] read_word;
+      if (!location_w1c) fail("write-one-to-clear race of UNCORRECTABLE_LOCATION asked of the read-clear model");
+      location = location_race_state(found, write, data, at, read_word);
+    endfunction
+
     // ---------------------------------------------------------------- walks and completions
     function mapping_version walk_issued(key_t key);
       int index;
