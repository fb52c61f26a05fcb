diff -ru a/tb/rhea_atu_tb.sv b/tb/rhea_atu_tb.sv
--- a/tb/rhea_atu_tb.sv
+++ b/tb/rhea_atu_tb.sv
@@ -493,12 +493,11 @@
     if (!value[0]) model.fail("DOMAIN bit 0 stayed low after rst_n rose");
   endtask
 
-  // ---------------------------------------------------------------- uncorrectable location (ECO 1)
+  // ---------------------------------------------------------------- uncorrectable location (ECO 1, ECO 2)
   localparam logic [63:0] TAG_DOUBLE   = 64'h0000_0000_0000_0808;
   localparam logic [63:0] DATA_DOUBLE  = 64'h0000_0100_0000_0004;
   localparam logic [31:0] LOCATION_WAY = 32'h0000_0300;
   localparam int          SCRUB_CYCLES = 700;
-  localparam int          RACE_STEPS   = 40;
 
   function automatic place_t place_of(key_t key, logic [1:0] way, bit data, bit scrub = 1'b0);
     place_t place;
@@ -524,24 +523,58 @@
     model.location_found(both);
   endfunction
 
-  // Reads the register against the model. A way that the bench cannot
-  // know yet (the first word placed in a set with several invalid ways)
-  // is left out of the compare and taken from the value read.
+  // Reads the register against the model; from ECO 2 on a read changes
+  // nothing. A way that the bench cannot know yet (the first word placed
+  // in a set with several invalid ways) is left out of the compare, and
+  // the model takes it from the value read.
   task automatic read_location(input string when, input bit way_open, output logic [31:0] value);
     logic [31:0] expected;
     logic [31:0] mask;
-    expected = model.location_access();
+    expected = model.location_read();
     mask     = way_open ? ~LOCATION_WAY : '1;
     reg_read(REG_LOCATION, value);
     if ((value & mask) !== (expected & mask)) begin
       model.fail($sformatf("%s: UNCORRECTABLE_LOCATION reads %08h, expected %08h%s", when, value, expected,
                            way_open ? " in any way" : ""));
     end
+    if (way_open) model.location_take_way(value[9:8]);
+  endtask
+
+  // A write of the register, taken by the model as at an edge without a find
+  task automatic write_location(input string when, input logic [31:0] data);
+    bit error;
+    u_apb.write(REG_LOCATION, data, error);
+    if (error) model.fail($sformatf("%s: write of %08h to UNCORRECTABLE_LOCATION ended with PSLVERR", when, data));
+    model.location_write(data);
+  endtask
+
+  // Reads the register and clears it as software does ("Rhea-ATU
+  // interface specification", section 8.1): the value read is written
+  // back, and where it showed lost, a read finds valid 0 and bit 1 is
+  // written. The phases of ECO 1, whose reads cleared the register, take
+  // it this way.
+  task automatic take_location(input string when, input bit way_open, output logic [31:0] value);
+    logic [31:0] again;
+    read_location(when, way_open, value);
+    if (value[0]) write_location({when, ", write-back"}, value);
+    if (value[1]) begin
+      if (value[0]) read_location({when, ", read after the write-back"}, 1'b0, again);
+      write_location({when, ", write of bit 1"}, 32'h2);
+    end
   endtask
 
   task automatic check_location(input string when);
     logic [31:0] value;
-    read_location(when, 1'b0, value);
+    take_location(when, 1'b0, value);
+  endtask
+
+  // Two reads in a row, with no find between them, give the same value
+  task automatic location_reads_twice(input string when);
+    logic [31:0] first;
+    logic [31:0] second;
+    read_location({when, ", first read"}, 1'b0, first);
+    read_location({when, ", second read"}, 1'b0, second);
+    if (second !== first) model.fail($sformatf("%s: two reads in a row gave %08h and %08h", when, first, second));
   endtask
 
   // A flipped word written by a migration install, which no lookup reads
@@ -1728,8 +1761,9 @@
     logic [7:0]  sets [2];
     logic [31:0] value;
 
-    // first find of the run held, the double data flip lost
-    read_location("first find of the ecc run", 1'b1, value);
+    // first find of the run held, the double data flip lost; software's
+    // clearing with lost read as 1
+    take_location("first find of the ecc run", 1'b1, value);
 
     // clean cache, scrubber off, walks outlast a repair
     reg_write(REG_CONTROL, 32'h0);
@@ -1762,14 +1796,15 @@
     found(places[1]);
     check_location("word of bank 1 found while bank 0's is held");
 
-    // a clearing write
+    // a write of ones
     look(1, readers[1][0]);
     found(places[1]);
-    reg_write(REG_LOCATION, 32'hffff_ffff);
-    void'(model.location_access());
-    check_location("write to UNCORRECTABLE_LOCATION");
+    write_location("write of ones", 32'hffff_ffff);
+    check_location("write of ones to UNCORRECTABLE_LOCATION");
 
-    location_clear_race(readers[0][0], places[0]);
+    location_w1c_cases(readers[0][0], readers[1][0], places);
+    location_software(readers[0][0], readers[1][0], places);
+    location_races(readers[0][0], places[0]);
 
     invalidate_all();
     check_location("last invalidate-all");
@@ -1805,7 +1840,7 @@
     check_location({where, ": invalidation and migration install"});
     look(int'(bank), readers[0]);
     found(place_of(planted, 2'd0, 1'b1));
-    read_location({where, ": data word found by a lookup of another key"}, 1'b1, value);
+    take_location({where, ": data word found by a lookup of another key"}, 1'b1, value);
     way = value[9:8];
     look(int'(bank), readers[1]);
     look(int'(bank), readers[2]);
@@ -1893,24 +1928,237 @@
     if (together == 0) model.fail("no readers of the two banks were accepted at one edge");
   endtask
 
-  // A clearing read, then a clearing write, against words of two sets of
-  // bank 0 found at four consecutive edges, with the lookups swept across
-  // the access. Every outcome must be that of some edge of the access, and
-  // some step must show the access taken at the edge of a later find.
-  task automatic location_clear_race(input key_t reader, input place_t place);
+  // ECO 2: the cases of the write-one-to-clear register, each read back
+  // against the model. Words of the two banks are held and found: p of
+  // bank 0 by its reader, q of bank 1 by its reader. No find lies near an
+  // access, so the edge at which it is taken does not matter here.
+  task automatic location_w1c_cases(input key_t reader0, input key_t reader1, input place_t places [2]);
+    logic [31:0] value;
+    check_location("before the write-one-to-clear cases");
+
+    // valid 1, lost 0: reads, a write of 0, bit 1
+    look(0, reader0);
+    found(places[0]);
+    location_reads_twice("valid 1 and lost 0");
+    write_location("write of 0 with valid 1 and lost 0", 32'h0);
+    read_location("write of 0 with valid 1 and lost 0", 1'b0, value);
+    write_location("write of 2 with valid 1 and lost 0", 32'h2);
+    read_location("write of 2 with valid 1 and lost 0", 1'b0, value);
+
+    // valid 1, lost 1: reads, a write of 0, bit 1 leaves lost, bit 0 alone
+    look(1, reader1);
+    found(places[1]);
+    location_reads_twice("valid 1 and lost 1");
+    write_location("write of 0 with valid 1 and lost 1", 32'h0);
+    read_location("write of 0 with valid 1 and lost 1", 1'b0, value);
+    write_location("write of 2 with valid 1 and lost 1", 32'h2);
+    read_location("write of 2 with valid 1 and lost 1", 1'b0, value);
+    write_location("write of 1 with valid 1 and lost 1", 32'h1);
+    read_location("write of 1 with valid 1 and lost 1", 1'b0, value);
+
+    // valid 0, lost 1: reads, writes of 0 and of 1 change nothing, a find
+    // keeps lost
+    location_reads_twice("valid 0 and lost 1");
+    write_location("write of 0 with valid 0 and lost 1", 32'h0);
+    read_location("write of 0 with valid 0 and lost 1", 1'b0, value);
+    write_location("write of 1 with valid 0 and lost 1", 32'h1);
+    read_location("write of 1 with valid 0 and lost 1", 1'b0, value);
+    look(0, reader0);
+    found(places[0]);
+    read_location("find while valid 0 and lost 1", 1'b0, value);
+
+    // both bits: lost stays while valid was 1, and clears once valid is 0
+    write_location("write of 3 with valid 1 and lost 1", 32'h3);
+    read_location("write of 3 with valid 1 and lost 1", 1'b0, value);
+    write_location("write of 2 with valid 0 and lost 1", 32'h2);
+    read_location("write of 2 with valid 0 and lost 1", 1'b0, value);
+
+    // valid 1, lost 0: bit 0 alone; then valid 0, lost 0: writes change nothing
+    look(1, reader1);
+    found(places[1]);
+    write_location("write of 1 with valid 1 and lost 0", 32'h1);
+    read_location("write of 1 with valid 1 and lost 0", 1'b0, value);
+    write_location("write of 3 with valid 0 and lost 0", 32'h3);
+    read_location("write of 3 with valid 0 and lost 0", 1'b0, value);
+  endtask
+
+  // ECO 2: the software sequence of "Rhea-ATU interface specification",
+  // section 8.1, with a find between the read and the write-back of the
+  // value read, with lost read as 0 and as 1. A word found after the read
+  // is held or flagged.
+  task automatic location_software(input key_t reader0, input key_t reader1, input place_t places [2]);
+    logic [31:0] value;
+    logic [31:0] again;
+    int          reads;
+
+    // lost read as 0, another word found before the write-back
+    look(0, reader0);
+    found(places[0]);
+    read_location("software, lost read as 0: step 1", 1'b0, value);
+    look(1, reader1);
+    found(places[1]);
+    write_location("software, lost read as 0: write-back", value);
+    read_location("software, lost read as 0, another word found before the write-back: after it", 1'b0, again);
+    if (!again[0] && !again[1]) model.fail("software, lost read as 0: a word found after the read is neither held nor flagged");
+    write_location("software, lost read as 0: write of bit 1", 32'h2);
+    read_location("software, lost read as 0: after the write of bit 1", 1'b0, again);
+
+    // lost read as 0, the held word found again before the write-back
+    look(0, reader0);
+    found(places[0]);
+    read_location("software, lost read as 0, held word found again: step 1", 1'b0, value);
+    look(0, reader0);
+    found(places[0]);
+    write_location("software, lost read as 0, held word found again: write-back", value);
+    read_location("software, lost read as 0, held word found again before the write-back: after it", 1'b0, again);
+
+    // lost read as 1, another word found before the write-back and one
+    // after it, which step 3 logs and clears before bit 1
+    look(0, reader0);
+    found(places[0]);
+    look(1, reader1);
+    found(places[1]);
+    read_location("software, lost read as 1: step 1", 1'b0, value);
+    look(1, reader1);
+    found(places[1]);
+    write_location("software, lost read as 1: write-back", value);
+    look(1, reader1);
+    found(places[1]);
+    reads = 0;
+    do begin
+      read_location($sformatf("software, lost read as 1: step 3 read %0d", reads), 1'b0, again);
+      reads++;
+      if (again[0]) write_location("software, lost read as 1: step 3 write of bit 0", 32'h1);
+    end while (again[0] && reads < 4);
+    if (again[0]) model.fail("software, lost read as 1: valid did not read 0 in step 3");
+    if (reads != 2) model.fail($sformatf("software, lost read as 1: step 3 read the register %0d times, expected 2", reads));
+    if (!again[1]) model.fail("software, lost read as 1: lost not set when step 3 read valid 0");
+    write_location("software, lost read as 1: write of bit 1", 32'h2);
+    read_location("software, lost read as 1: after the write of bit 1", 1'b0, again);
+  endtask
+
+  // ---------------------------------------------------------------- ECO 2: finds at the edge of an access
+  // Four lookups of bank 0, accepted at consecutive clk edges, find words
+  // of two sets against one access of the register. The unit takes the
+  // access's request at the rising edge of pclk that ends its setup
+  // phase, and its synchronizer samples it at the first rising edge of
+  // clk after that edge (as in the start-edge phase). Each step foresees
+  // that edge and sends the lookups so that the first is accepted at a
+  // chosen offset from it. A read sweep first finds the offset C at which
+  // the lookup's word is found at the edge at which the main domain takes
+  // the access: a read returns the register as it was before that edge
+  // ("Rhea-ATU interface specification", section 11, as from ECO 1 on;
+  // reads and writes take the same handshake), and the sweep fails if no
+  // read shows that edge. Every later access is then checked against the
+  // model at that edge: six write sweeps (writes of 1, 2 and 3, each with
+  // valid 0 and with valid 1) put the four finds from after the write to
+  // before it, and each fails if no step put a find at the write's edge.
+  // The read sweep covers offsets RACE_FIRST to RACE_LAST, so an edge C
+  // from RACE_FIRST + 1 to RACE_LAST + 1 is found.
+  localparam int RACE_FIRST  = -12;
+  localparam int RACE_LAST   = 0;
+  localparam int RACE_BEFORE = 5;
+  localparam int RACE_AFTER  = 2;
+
+  localparam int NO_EDGE     = -1000;
+
+  int race_edge;
+  int race_shift;
+
+  task automatic location_race_access(input bit write, input logic [31:0] data, input key_t keys [4], input int aim,
+                                      output int offset, output logic [31:0] value, output bit error);
+    realtime period;
+    realtime sample_at;
+    realtime rise;
+    bit      high;
+    int      falls;
+    int      sample_now;
+    int      send_now;
+    u_req0.first_accept = -1;
+    value = '0;
+    @(posedge pclk);
+    #0.001;
+    period     = clk_rose_at[1] - clk_rose_at[0];
+    sample_at  = pclk_rose_at + 2.0 * pclk_period_ns;
+    high       = $realtime < clk_rose_at[1] + period / 2.0;
+    rise       = clk_rose_at[1] + period;
+    falls      = high ? 1 : 0;
+    while (rise < sample_at + 0.0001) begin
+      rise += period;
+      falls++;
+    end
+    sample_now = model.now + falls;
+    fork
+      if (write) u_apb.write(REG_LOCATION, data, error);
+      else u_apb.read(REG_LOCATION, value, error);
+      begin
+        while (model.now < sample_now + aim - race_shift) @(negedge clk);
+        send_now = model.now;
+        foreach (keys[index]) send(0, keys[index]);
+      end
+    join
+    drain();
+    if (u_req0.last_accept - u_req0.first_accept != 3) model.fail("the four lookups were not accepted at consecutive edges");
+    offset     = u_req0.first_accept - sample_now;
+    race_shift = u_req0.first_accept - send_now;
+  endtask
+
+  // Brings the register to valid, lost and the word of the reader held
+  task automatic location_prepare(input string when, input bit valid, input bit lost, input key_t reader, input key_t other,
+                                  input place_t held, input place_t another);
+    logic [31:0] value;
+    if (model.location.valid) write_location(when, 32'h1);
+    if (model.location.lost) write_location(when, 32'h2);
+    if (valid || lost) begin
+      look(0, reader);
+      found(held);
+    end
+    if (lost) begin
+      look(0, other);
+      found(another);
+    end
+    if (lost && !valid) write_location(when, 32'h1);
+    read_location({when, ", before the access"}, 1'b0, value);
+  endtask
+
+  function automatic string race_edges(place_t finds [$], bit write, logic [31:0] data, logic [31:0] value, logic [31:0] after);
+    string       text;
+    logic [31:0] read_word;
+    logic [31:0] after_word;
+    text = "";
+    for (int at = -1; at <= 4; at++) begin
+      model.location_race_outcome(finds, write, data, at, read_word, after_word);
+      if (after_word === after && (write || read_word === value)) text = {text, $sformatf(" %0d", at)};
+    end
+    return text == "" ? " none" : text;
+  endfunction
+
+  task automatic location_races(input key_t reader, input place_t place);
     key_t        other;
     key_t        planted;
-    place_t      edges [$];
-    logic [31:0] reads [$];
-    logic [31:0] afters [$];
+    key_t        keys [4];
+    place_t      another;
+    place_t      finds [$];
     logic [31:0] value;
     logic [31:0] after;
+    logic [31:0] read_word;
+    logic [31:0] after_word;
+    logic [31:0] reads [$];
+    logic [31:0] read_at [6];
+    int          offsets [$];
+    int          candidate;
+    int          offset;
+    int          at;
+    int          hits;
+    int          met [4];
     bit          error;
-    bit          write;
     string       name;
-    int          consistent;
-    int          later;
-    int          hits;
+    string       pattern;
+    string       seen;
+    logic [31:0] writes [6];
+    bit          valids [6];
+    bit          losts [6];
+    string       patterns [6];
 
     // second set of bank 0, its word's way learned
     other   = key_in_set(1'b0, 8'h3c, 12'ha50);
@@ -1919,53 +2167,94 @@
     plant(planted, 1'b1, DATA_DOUBLE);
     look(0, other);
     found(place_of(planted, 2'd0, 1'b1));
-    read_location("bank 0 set 3c: data word found by a lookup of another key", 1'b1, value);
-    edges.push_back(place);
-    edges.push_back(place_of(planted, value[9:8], 1'b1));
-    edges.push_back(place);
-    edges.push_back(place_of(planted, value[9:8], 1'b1));
-
-    for (int pass = 0; pass < 2; pass++) begin
-      write = pass == 1;
-      name  = "read";
-      if (write) name = "write";
-      hits  = 0;
-      for (int step = 0; step < RACE_STEPS; step++) begin
-        model.location_clear_outcomes(edges, reads, afters);
-        u_req0.first_accept = -1;
-        @(posedge pclk);
-        fork
-          if (write) u_apb.write(REG_LOCATION, 32'h0, error);
-          else u_apb.read(REG_LOCATION, value, error);
-          begin
-            repeat (step) @(negedge clk);
-            for (int index = 0; index < 4; index++) send(0, index % 2 == 0 ? reader : other);
-          end
-        join
-        drain();
-        if (error) model.fail($sformatf("clearing %s of UNCORRECTABLE_LOCATION ended with PSLVERR", name));
-        if (u_req0.last_accept - u_req0.first_accept != 3) model.fail("the four lookups were not accepted at consecutive edges");
-        reg_read(REG_LOCATION, after);
+    take_location("bank 0 set 3c: data word found by a lookup of another key", 1'b1, value);
+    another    = place_of(planted, value[9:8], 1'b1);
+    race_shift = 1;
+
+    // reads against p, q, p, q from a cleared register, and what a read
+    // returns when taken before the first find (read_at[0]), at the edge
+    // of finds 0 to 3 (read_at[1] to read_at[4]) or after the last
+    keys  = '{reader, other, reader, other};
+    finds = {place, another, place, another};
+    for (int aim = RACE_FIRST; aim <= RACE_LAST; aim++) begin
+      location_prepare($sformatf("read at offset %0d", aim), 1'b0, 1'b0, reader, other, place, another);
+      for (int at = -1; at <= 4; at++) model.location_race_outcome(finds, 1'b0, 32'h0, at, read_at[at + 1], after_word);
+      location_race_access(1'b0, 32'h0, keys, aim, offset, value, error);
+      if (error) model.fail("read of UNCORRECTABLE_LOCATION at finds ended with PSLVERR");
+      reads.push_back(value);
+      offsets.push_back(offset);
+      model.location_race(finds, 1'b0, 32'h0, 0);
+      read_location($sformatf("after a read with the first lookup accepted %0d edges after the sampling edge", offset), 1'b0, after);
+    end
+
+    // the edge: a read that shows find 0 and not find 1 was taken at the
+    // edge of find 1
+    race_edge = NO_EDGE;
+    foreach (reads[step]) begin
+      if (reads[step] !== read_at[2] || read_at[2] === read_at[1] || read_at[2] === read_at[3]) continue;
+      candidate = offsets[step] + 1;
+      if (race_edge != NO_EDGE && race_edge != candidate) begin
+        model.fail($sformatf("reads at finds give two edges of the access, %0d and %0d", race_edge, candidate));
+      end
+      race_edge = candidate;
+    end
+    if (race_edge == NO_EDGE) begin
+      model.fail("no read of UNCORRECTABLE_LOCATION showed a find at its edge");
+      return;
+    end
+    hits = 0;
+    foreach (reads[step]) begin
+      at = race_edge - offsets[step];
+      if (at < -1) at = -1;
+      if (at > 4) at = 4;
+      if (at >= 0 && at < 4) hits++;
+      if (reads[step] !== read_at[at + 1]) begin
+        model.fail($sformatf("read with the first lookup accepted %0d edges after the sampling edge: reads %08h, expected %08h",
+                             offsets[step], reads[step], read_at[at + 1]));
+      end
+    end
+    $display("location: the access is taken at the edge at which a lookup accepted %0d edges after the sampling edge finds its word; %0d of %0d reads had a find at their edge",
+             race_edge, hits, reads.size());
 
-        // edges of the access that give what was seen, and those at a later find
-        consistent = 0;
-        later      = 0;
-        foreach (afters[index]) begin
-          if (afters[index] === after && (write || reads[index] === value)) begin
-            consistent++;
-            if (index >= 2 && index <= edges.size()) later++;
-          end
+    // writes of 1, 2 and 3 with valid 0 and with valid 1
+    writes   = '{32'h1, 32'h1, 32'h2, 32'h2, 32'h3, 32'h3};
+    valids   = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
+    losts    = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
+    patterns = '{"pppp", "ppqq", "pppp", "qqpp", "pppp", "ppqq"};
+    foreach (writes[sweep]) begin
+      name    = $sformatf("write of %0d with valid %0d and lost %0d, finds %s", writes[sweep], valids[sweep], losts[sweep],
+                          patterns[sweep]);
+      pattern = patterns[sweep];
+      finds.delete();
+      for (int index = 0; index < 4; index++) begin
+        keys[index]  = pattern[index] == "p" ? reader : other;
+        finds.push_back(pattern[index] == "p" ? place : another);
+      end
+      hits = 0;
+      met  = '{0, 0, 0, 0};
+      for (int aim = race_edge - RACE_BEFORE; aim <= race_edge + RACE_AFTER; aim++) begin
+        location_prepare(name, valids[sweep], losts[sweep], reader, other, place, another);
+        location_race_access(1'b1, writes[sweep], keys, aim, offset, value, error);
+        if (error) model.fail($sformatf("%s: the write ended with PSLVERR", name));
+        at = race_edge - offset;
+        model.location_race_outcome(finds, 1'b1, writes[sweep], at, read_word, after_word);
+        reg_read(REG_LOCATION, after);
+        if (after !== after_word) begin
+          seen = race_edges(finds, 1'b1, writes[sweep], 32'h0, after);
+          model.fail($sformatf("%s, write at find %0d: UNCORRECTABLE_LOCATION reads %08h, expected %08h (finds at which the write gives it:%s)",
+                               name, at, after, after_word, seen));
         end
-        if (consistent == 0) begin
-          model.fail($sformatf("clearing %s at step %0d: %s%08h after it, as no edge of the access gives",
-                               name, step, write ? "" : $sformatf("read %08h, ", value), after));
-        end else if (later == consistent) begin
+        model.location_race(finds, 1'b1, writes[sweep], at);
+        if (at >= 0 && at < 4) begin
           hits++;
+          met[at]++;
         end
       end
-      $display("location: clearing %s taken at the edge of a later find in %0d of %0d steps", name, hits, RACE_STEPS);
-      if (hits == 0) model.fail($sformatf("no clearing %s was taken at the edge of a later find", name));
+      $display("location: %s: a find at the write's edge in %0d of %0d steps (finds 0 to 3: %0d %0d %0d %0d)", name, hits,
+               RACE_BEFORE + RACE_AFTER + 1, met[0], met[1], met[2], met[3]);
+      if (hits == 0) model.fail($sformatf("%s: no step put a find at the write's edge", name));
     end
+    check_location("after the races");
   endtask
 
   // A single flip at each position of the data word (64) and of the coded
@@ -2270,10 +2559,13 @@
     finish_test(1'b0);
   endtask
 
-  // A find, then rst_n alone in traffic. The first access that the main
-  // domain answers after it must read the register cleared.
+  // A find and a second word that sets lost, then rst_n alone in
+  // traffic. The first access that the main domain answers after it must
+  // read the register cleared, and a find after it is held with lost 0.
   task automatic location_main_reset();
     key_t        key;
+    key_t        second;
+    key_t        later;
     logic [31:0] value;
     logic [31:0] expected;
     bit          error;
@@ -2286,7 +2578,13 @@
     look(0, key);
     check_injection_used();
     found(place_of(key, 2'd0, 1'b1));
-    reg_check(REG_COUNT_UNCORRECTABLE, 32'd1, "COUNT_UNCORRECTABLE before rst_n");
+    second = key_in_set(1'b0, 8'hc6, 12'ha62);
+    arm_injection(1'b0, TAG_DOUBLE);
+    look(0, second);
+    check_injection_used();
+    found(place_of(second, 2'd0, 1'b0));
+    reg_check(REG_COUNT_UNCORRECTABLE, 32'd2, "COUNT_UNCORRECTABLE before rst_n");
+    read_location("before rst_n", 1'b1, value);
     streams(1'b1, 30);
     cycles(100);
 
@@ -2304,7 +2602,7 @@
       u_apb.read(REG_LOCATION, value, error);
       tries++;
     end while (error && tries < 100);
-    expected = model.location_access();
+    expected = model.location_read();
     if (error) model.fail("UNCORRECTABLE_LOCATION refused 100 accesses after rst_n rose");
     else if (value !== expected) model.fail($sformatf("first access after rst_n: UNCORRECTABLE_LOCATION reads %08h, expected %08h", value, expected));
     $display("location: first access after rst_n answered after %0d refused", tries - 1);
@@ -2312,6 +2610,19 @@
     write_job(JOB_MAIN, 1'b1, 12, 20);
     wait_main_up();
     cycles(300);
+
+    // a find after rst_n: held, with lost cleared by the reset
+    streams(1'b0);
+    drain();
+    later = key_in_set(1'b0, 8'hc7, 12'ha64);
+    arm_injection(1'b1, DATA_DOUBLE);
+    look(0, later);
+    check_injection_used();
+    found(place_of(later, 2'd0, 1'b1));
+    take_location("first find after rst_n", 1'b1, value);
+    clear_error_counts();
+    streams(1'b1, 30);
+    cycles(100);
   endtask
 
   function automatic void other_key_fill();
@@ -2380,35 +2691,87 @@
     finish_test(1'b0);
   endtask
 
-  // The register holds a find through presetn in traffic, read as the
-  // first access after it. Only an abandoned access to the register
-  // itself may have cleared it. presetn falls from a pclk cycle before the
-  // access starts to two cycles into it, and the unit asserts it through
-  // a synchronizer, so some accesses are taken and some are not.
-  localparam int APB_RESETS = 10;
+  // The register holds a find and lost through presetn in traffic, read
+  // as the first access after it. From ECO 2 on a read changes nothing,
+  // so a read abandoned by presetn at any step of its handshake leaves the
+  // location for the next read; an abandoned write of 1 may or may not
+  // have taken effect. presetn falls at offsets from before the access
+  // starts to its last cycle, 3 ns apart, so that every pclk cycle of the
+  // handshake is met. The unit asserts presetn through a synchronizer, so
+  // some accesses reach the main domain first: the writes at the same
+  // offsets show which, and so which abandoned reads were taken there.
+  localparam int APB_RESETS = 18;
+
+  logic [31:0] abandon_data;
+  bit          abandon_error;
+
+  // One access started at the next rising edge of pclk, with presetn
+  // falling offset ns after this edge: 0 read and 1 write of
+  // UNCORRECTABLE_LOCATION, 2 read of SCRUB_INTERVAL, 3 write of
+  // SCRUB_INTERVAL, 4 read of ID
+  task automatic location_apb_abandon(input int kind, input logic [31:0] data, input real offset, output bit aborted,
+                                      output int cycles_done);
+    streams(1'b1, 20);
+    cycles(50);
+    @(posedge pclk);
+    #0.5;
+    fork
+      case (kind)
+        0: u_apb.read(REG_LOCATION, abandon_data, abandon_error);
+        1: u_apb.write(REG_LOCATION, data, abandon_error);
+        2: u_apb.read(REG_SCRUB_INTERVAL, abandon_data, abandon_error);
+        3: u_apb.write(REG_SCRUB_INTERVAL, data, abandon_error);
+        default: u_apb.read(REG_ID, abandon_data, abandon_error);
+      endcase
+    join_none
+    #(offset);
+    presetn = 1'b0;
+    wait (!u_apb.busy);
+    aborted     = u_apb.last_aborted;
+    cycles_done = u_apb.last_cycles;
+    repeat (5) @(posedge pclk);
+    #(pclk_period_ns * 0.5);
+    presetn = 1'b1;
+  endtask
 
   task automatic location_apb_reset();
     key_t        reader;
     key_t        planted;
+    key_t        flipped;
     place_t      place;
+    location_t   saved;
     logic [31:0] value;
-    logic [31:0] expected;
+    logic [31:0] untouched;
+    logic [31:0] cleared;
     logic [7:0]  set;
-    real         offsets [APB_RESETS];
-    bit          error;
+    logic [7:0]  flip_set;
+    real         offset;
+    real         others [3];
     bit          busy_set;
-    bit          clearing;
-    int          kind;
-    int          cleared;
-    int          abandoned;
+    bit          aborted;
+    bit          read_aborted [APB_RESETS];
+    bit          write_taken [APB_RESETS];
+    int          cycles_done;
+    int          finds;
+    int          before_main;
+    int          after_main;
+    int          taken;
+    string       reads_text;
+    string       writes_text;
 
-    // a set of bank 1 that no key of the traffic uses
+    // two sets of bank 1 that no key of the traffic uses
     set = 8'hd3;
     do begin
       busy_set = 1'b0;
       foreach (model.pool[index]) if (key_bank(model.pool[index]) && key_set(model.pool[index]) == set) busy_set = 1'b1;
       if (busy_set) set++;
     end while (busy_set);
+    flip_set = set + 8'd1;
+    do begin
+      busy_set = 1'b0;
+      foreach (model.pool[index]) if (key_bank(model.pool[index]) && key_set(model.pool[index]) == flip_set) busy_set = 1'b1;
+      if (busy_set) flip_set++;
+    end while (busy_set);
 
     // reader and planted data word, scrubber off
     streams(1'b0);
@@ -2420,59 +2783,105 @@
     plant(planted, 1'b1, DATA_DOUBLE);
     look(1, reader);
     found(place_of(planted, 2'd0, 1'b1));
-    read_location("reset_apb: data word found by a lookup of another key", 1'b1, value);
+    take_location("reset_apb: data word found by a lookup of another key", 1'b1, value);
     place = place_of(planted, value[9:8], 1'b1);
+    finds = 1;
 
-    offsets   = '{0.8, 4.0, 2.5, 12.0, 14.5, 15.4, 18.0, 22.6, 27.3, 33.1};
-    cleared   = 0;
-    abandoned = 0;
-    foreach (offsets[index]) begin
-      look(1, reader);
-      found(place);
-      streams(1'b1, 20);
-      cycles(50);
-
-      kind     = index % 5;
-      clearing = kind == 0 || kind == 2;
-      @(posedge pclk);
-      #0.5;
-      fork
-        begin
-          logic [31:0] data;
-          bit          failed;
-          case (kind)
-            0: u_apb.read(REG_LOCATION, data, failed);
-            1: u_apb.read(REG_SCRUB_INTERVAL, data, failed);
-            2: u_apb.write(REG_LOCATION, 32'h0, failed);
-            3: u_apb.read(REG_ID, data, failed);
-            default: u_apb.write(REG_SCRUB_INTERVAL, 32'h0123, failed);
-          endcase
-        end
-      join_none
-      #(offsets[index]);
-      presetn = 1'b0;
-      wait (!u_apb.busy);
-      repeat (5) @(posedge pclk);
-      #(pclk_period_ns * 0.5);
-      presetn = 1'b1;
-
-      // first access after presetn
-      expected = model.location_access();
-      u_apb.read(REG_LOCATION, value, error);
-      if (clearing) abandoned++;
-      if (error) begin
-        model.fail("first access after presetn: UNCORRECTABLE_LOCATION ended with PSLVERR");
-      end else if (clearing && value == 32'h0) begin
-        cleared++;
-      end else if (value !== expected) begin
-        model.fail($sformatf("first access after presetn abandoned access kind %0d: UNCORRECTABLE_LOCATION reads %08h, expected %08h",
-                             kind, value, expected));
+    // the word held and lost set by a tag field of another set
+    look(1, reader);
+    found(place);
+    flipped = key_in_set(1'b1, flip_set, 12'ha74);
+    arm_injection(1'b0, TAG_DOUBLE);
+    look(1, flipped);
+    check_injection_used();
+    found(place_of(flipped, 2'd0, 1'b0));
+    finds += 2;
+    read_location("reset_apb: held word and lost before presetn", 1'b0, value);
+
+    // reads of the register abandoned at each step of the handshake
+    reads_text = "";
+    foreach (read_aborted[index]) begin
+      offset = 2.0 + 3.0 * index;
+      location_apb_abandon(0, 32'h0, offset, aborted, cycles_done);
+      read_aborted[index] = aborted;
+      reads_text = {reads_text, aborted ? $sformatf(" %0d", cycles_done) : " -"};
+      if (!aborted && (abandon_error || abandon_data !== model.location_read())) begin
+        model.fail($sformatf("read of UNCORRECTABLE_LOCATION ended before presetn at %0.1f ns: %08h, expected %08h",
+                             offset, abandon_data, model.location_read()));
       end
+      read_location($sformatf("first access after presetn %0.1f ns into a read of UNCORRECTABLE_LOCATION", offset), 1'b0, value);
       streams(1'b0);
       drain();
     end
-    $display("location: %0d of %0d clearing accesses abandoned by presetn had cleared the register", cleared, abandoned);
-    check_error_counts(0, 0, APB_RESETS + 1, "lookups beside the planted word");
+
+    // writes of 1 abandoned at the same offsets: taken or not
+    writes_text = "";
+    taken       = 0;
+    foreach (write_taken[index]) begin
+      offset = 2.0 + 3.0 * index;
+      location_apb_abandon(1, 32'h1, offset, aborted, cycles_done);
+      streams(1'b0);
+      drain();
+      untouched = model.location_read();
+      saved     = model.location;
+      model.location_write(32'h1);
+      cleared        = model.location_read();
+      model.location = saved;
+      reg_read(REG_LOCATION, value);
+      write_taken[index] = value === cleared;
+      if (value === cleared) begin
+        model.location_write(32'h1);
+        taken++;
+        look(1, reader);
+        found(place);
+        finds++;
+      end else if (value !== untouched || !aborted) begin
+        model.fail($sformatf("first access after presetn %0.1f ns into a write of 1 to UNCORRECTABLE_LOCATION: reads %08h, expected %08h%s",
+                             offset, value, cleared, aborted ? $sformatf(" or %08h", untouched) : ""));
+      end
+      writes_text = {writes_text, !aborted ? " =" : value === cleared ? " 1" : " 0"};
+      read_location($sformatf("after a write of 1 abandoned %0.1f ns into it", offset), 1'b0, value);
+    end
+
+    // accesses to other registers abandoned
+    others = '{12.0, 22.6, 33.1};
+    for (int kind = 2; kind <= 4; kind++) begin
+      foreach (others[index]) begin
+        location_apb_abandon(kind, 32'h0123, others[index], aborted, cycles_done);
+        read_location($sformatf("first access after presetn %0.1f ns into an access of kind %0d to another register", others[index], kind),
+                      1'b0, value);
+        streams(1'b0);
+        drain();
+      end
+    end
+    reg_write(REG_SCRUB_INTERVAL, 32'h0123);
+
+    // reads abandoned before and after the main domain took them
+    before_main = 0;
+    after_main  = 0;
+    foreach (read_aborted[index]) begin
+      if (read_aborted[index] && write_taken[index]) after_main++;
+      if (read_aborted[index] && !write_taken[index]) before_main++;
+    end
+    $display("location: reads abandoned by presetn (PREADY-low cycles, - ended):%s", reads_text);
+    $display("location: writes of 1 at the same offsets (1 taken, 0 not, = ended):%s", writes_text);
+    $display("location: %0d abandoned reads were taken by the main domain and %0d were not; both left the register", after_main,
+             before_main);
+    if (after_main == 0) model.fail("no read abandoned by presetn had been taken by the main domain");
+    if (before_main == 0) model.fail("no read was abandoned by presetn before the main domain took it");
+
+    // the first access after presetn a write: bits 0 and 1 with valid 1
+    @(posedge pclk);
+    #(pclk_period_ns * 0.5);
+    presetn = 1'b0;
+    repeat (5) @(posedge pclk);
+    #(pclk_period_ns * 0.5);
+    presetn = 1'b1;
+    write_location("first access after presetn, a write of 3", 32'h3);
+    read_location("after a write of 3 as the first access after presetn", 1'b0, value);
+    check_location("end of the presetn phases");
+
+    check_error_counts(0, 0, finds, "lookups beside the planted word");
     invalidate_key(planted);
     clear_error_counts();
     reg_write(REG_CONTROL, 32'h1);
@@ -2550,8 +2959,7 @@
     reg_write(REG_COUNT_TAG_CORRECTED, 32'hffff_ffff);
     reg_write(REG_COUNT_FILL_DROPPED, 32'h1);
     reg_write(REG_COUNT_COMPL_DROPPED, 32'h0);
-    reg_write(REG_LOCATION, 32'hffff_ffff);
-    void'(model.location_access());
+    write_location("write of ones", 32'hffff_ffff);
     check_location("UNCORRECTABLE_LOCATION after a write of ones");
 
     // write-only registers take writes
@@ -2698,8 +3106,9 @@
     test_mode = 1'b0;
     scan_in   = '0;
 
-    // UNCORRECTABLE_LOCATION of ECO 1 listed and modelled
-    model.location_on = 1'b1;
+    // UNCORRECTABLE_LOCATION of ECO 1 listed and modelled, write-one-to-clear from ECO 2 on
+    model.location_on  = 1'b1;
+    model.location_w1c = 1'b1;
 
     // The components set their defaults at time 0, so they are set up after it
     #0.001;
@@ -2717,7 +3126,7 @@
 
     case (test_name)
       "epoch_limit": u_watch.limit_cycles = 160000;
-      "ecc":         u_watch.limit_cycles = 200000;
+      "ecc":         u_watch.limit_cycles = 300000;
       default:       u_watch.limit_cycles = 60000;
     endcase
 
