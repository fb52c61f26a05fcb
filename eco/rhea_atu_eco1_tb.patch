diff -ru a/tb/rhea_atu_tb.sv b/tb/rhea_atu_tb.sv
--- a/tb/rhea_atu_tb.sv
+++ b/tb/rhea_atu_tb.sv
@@ -481,6 +481,78 @@
     if (!value[0]) model.fail("DOMAIN bit 0 stayed low after rst_n rose");
   endtask
 
+  // ---------------------------------------------------------------- uncorrectable location (ECO 1)
+  localparam logic [63:0] TAG_DOUBLE   = 64'h0000_0000_0000_0808;
+  localparam logic [63:0] DATA_DOUBLE  = 64'h0000_0100_0000_0004;
+  localparam logic [31:0] LOCATION_WAY = 32'h0000_0300;
+  localparam int          SCRUB_CYCLES = 700;
+  localparam int          RACE_STEPS   = 40;
+
+  function automatic place_t place_of(key_t key, logic [1:0] way, bit data, bit scrub = 1'b0);
+    place_t place;
+    place.bank  = key_bank(key);
+    place.set   = key_set(key);
+    place.way   = way;
+    place.data  = data;
+    place.scrub = scrub;
+    return place;
+  endfunction
+
+  // One word found alone by each of the given number of reads
+  function automatic void found(place_t place, int reads = 1);
+    place_t one [$];
+    one.push_back(place);
+    repeat (reads) model.location_found(one);
+  endfunction
+
+  function automatic void found_together(place_t first, place_t second);
+    place_t both [$];
+    both.push_back(first);
+    both.push_back(second);
+    model.location_found(both);
+  endfunction
+
+  // Reads the register against the model. A way that the bench cannot
+  // know yet (the first word placed in a set with several invalid ways)
+  // is left out of the compare and taken from the value read.
+  task automatic read_location(input string when, input bit way_open, output logic [31:0] value);
+    logic [31:0] expected;
+    logic [31:0] mask;
+    expected = model.location_access();
+    mask     = way_open ? ~LOCATION_WAY : '1;
+    reg_read(REG_LOCATION, value);
+    if ((value & mask) !== (expected & mask)) begin
+      model.fail($sformatf("%s: UNCORRECTABLE_LOCATION reads %08h, expected %08h%s", when, value, expected,
+                           way_open ? " in any way" : ""));
+    end
+  endtask
+
+  task automatic check_location(input string when);
+    logic [31:0] value;
+    read_location(when, 1'b0, value);
+  endtask
+
+  // A flipped word written by a migration install, which no lookup reads
+  task automatic plant(input key_t key, input bit data_target, input logic [63:0] mask);
+    mapping_version version;
+    arm_injection(data_target, mask);
+    migrate(key, fresh_mapping(), version);
+    wait_phase(PHASE_IDLE);
+    check_injection_used();
+  endtask
+
+  task automatic look(input int port, input key_t key);
+    send(port, key);
+    drain();
+  endtask
+
+  task automatic scrub_sweeps();
+    reg_write(REG_CONTROL, 32'h1);
+    cycles(SCRUB_CYCLES);
+    reg_write(REG_CONTROL, 32'h0);
+    cycles(20);
+  endtask
+
   // ---------------------------------------------------------------- end of a run
   task automatic finish_test(input bit errors_expected);
     logic [31:0] value;
@@ -504,6 +576,7 @@
     reg_check(REG_COUNT_FILL_DROPPED, 32'(model.fill_dropped_expected), "COUNT_FILL_DROPPED");
     reg_check(REG_COUNT_COMPL_DROPPED, 32'(model.completion_dropped_expected), "COUNT_COMPLETION_DROPPED");
     if (!errors_expected) check_error_counts(0, 0, 0, "run without injected errors");
+    if (!errors_expected) check_location("end of a run without injected errors");
     read_status(value);
     if (value[4:0] != 5'd0) model.fail($sformatf("STATUS %08h at the end of the run", value));
   endtask
@@ -1465,6 +1538,7 @@
     drain();
     check_injection_used();
     if (model.walks_for(set_b[3]) != walks_before + 2) model.fail("double tag flip was not fetched again");
+    found(place_of(set_b[3], 2'd0, 1'b0));
     check_error_counts(0, 0, 1, "double tag flip");
 
     // single flip in a data word, found by lookups
@@ -1487,6 +1561,7 @@
     drain();
     check_injection_used();
     if (model.walks_for(set_d[3]) != walks_before + 2) model.fail("double data flip was not fetched again");
+    found(place_of(set_d[3], 2'd0, 1'b1));
     check_error_counts(0, 0, 1, "double data flip");
 
     // words planted by migration installs, which no lookup reads
@@ -1558,9 +1633,264 @@
     check_error_counts(0, 0, 0, "lookups after the scrubber wrote the flips back");
     test_busy_banks();
     test_code_positions();
+    test_location();
     finish_test(1'b1);
   endtask
 
+  // Phases of UNCORRECTABLE_LOCATION. Each install flips one word, and a
+  // later write to its set may clear it, so no set holds two bad words at
+  // once and the order of words within one read is not reached. The way
+  // of an install is the unit's choice, so the first word placed in a set
+  // is found with its way unchecked. That way is then left as the only
+  // invalid way of the set, and every later install there must take it.
+  task automatic test_location();
+    key_t        readers [2][3];
+    key_t        planted [2];
+    logic [1:0]  way [2];
+    place_t      places [2];
+    logic [7:0]  sets [2];
+    logic [31:0] value;
+
+    // first find of the run held, the double data flip lost
+    read_location("first find of the ecc run", 1'b1, value);
+
+    // clean cache, scrubber off, walks outlast a repair
+    reg_write(REG_CONTROL, 32'h0);
+    u_walker.delay_min = 40;
+    u_walker.delay_max = 60;
+    invalidate_all();
+    clear_error_counts();
+    check_location("invalidate-all");
+
+    sets = '{8'ha5, 8'h5a};
+    for (int bank = 0; bank < 2; bank++) location_set(1'(bank), sets[bank], readers[bank], way[bank]);
+
+    // a data word beside the readers of each bank
+    for (int bank = 0; bank < 2; bank++) begin
+      planted[bank] = key_in_set(1'(bank), sets[bank], 12'ha4a);
+      plant(planted[bank], 1'b1, DATA_DOUBLE);
+      places[bank] = place_of(planted[bank], way[bank], 1'b1);
+    end
+    check_location("migration installs beside the readers");
+    location_both_banks(readers[0][0], readers[1][0], places);
+
+    // held word found again, then another word
+    look(0, readers[0][0]);
+    look(0, readers[0][1]);
+    found(places[0], 2);
+    check_location("held word found again by a second reader");
+    look(0, readers[0][2]);
+    look(1, readers[1][0]);
+    found(places[0]);
+    found(places[1]);
+    check_location("word of bank 1 found while bank 0's is held");
+
+    // a clearing write
+    look(1, readers[1][0]);
+    found(places[1]);
+    reg_write(REG_LOCATION, 32'hffff_ffff);
+    void'(model.location_access());
+    check_location("write to UNCORRECTABLE_LOCATION");
+
+    location_clear_race(readers[0][0], places[0]);
+
+    invalidate_all();
+    check_location("last invalidate-all");
+    clear_error_counts();
+    u_walker.delay_min = 4;
+    u_walker.delay_max = 24;
+  endtask
+
+  // Four keys fill a set and one is invalidated, which leaves a single
+  // invalid way. A planted data word takes it, and its way is learned and
+  // freed by the scrubber. Lookups and the scrubber then find tag fields
+  // and data words written there.
+  task automatic location_set(input bit bank, input logic [7:0] set, output key_t readers [3], output logic [1:0] way);
+    key_t        planted;
+    key_t        key;
+    key_t        spare;
+    logic [31:0] value;
+    string       where;
+    int          count;
+    where = $sformatf("bank %0d set %02h", bank, set);
+    count = 0;
+    for (int index = 0; index < 4; index++) begin
+      key = key_in_set(bank, set, 12'(12'ha10 + 2 * index));
+      look(int'(bank), key);
+      if (index == (bank ? 2 : 0)) spare = key;
+      else readers[count++] = key;
+    end
+    invalidate_key(spare);
+
+    // planted data word, found by every reader and then by the scrubber
+    planted = key_in_set(bank, set, 12'ha40);
+    plant(planted, 1'b1, DATA_DOUBLE);
+    check_location({where, ": invalidation and migration install"});
+    look(int'(bank), readers[0]);
+    found(place_of(planted, 2'd0, 1'b1));
+    read_location({where, ": data word found by a lookup of another key"}, 1'b1, value);
+    way = value[9:8];
+    look(int'(bank), readers[1]);
+    look(int'(bank), readers[2]);
+    found(place_of(planted, way, 1'b1), 2);
+    scrub_sweeps();
+    found(place_of(planted, way, 1'b1, 1'b1));
+    check_location({where, ": held word found again by lookups and the scrubber"});
+    look(int'(bank), readers[0]);
+    check_location({where, ": lookup after the scrubber invalidated the word"});
+
+    // tag field of a fill, found by its own lookup
+    key = key_in_set(bank, set, 12'ha42);
+    arm_injection(1'b0, TAG_DOUBLE);
+    look(int'(bank), key);
+    check_injection_used();
+    found(place_of(key, way, 1'b0));
+    check_location({where, ": tag field found by a lookup"});
+
+    // data word of a fill, found by its own lookup
+    invalidate_key(key);
+    key = key_in_set(bank, set, 12'ha44);
+    arm_injection(1'b1, DATA_DOUBLE);
+    look(int'(bank), key);
+    check_injection_used();
+    found(place_of(key, way, 1'b1));
+    check_location({where, ": data word found by a lookup"});
+
+    // planted tag field and data word, found by the scrubber
+    invalidate_key(key);
+    key = key_in_set(bank, set, 12'ha46);
+    plant(key, 1'b0, TAG_DOUBLE);
+    scrub_sweeps();
+    found(place_of(key, way, 1'b0, 1'b1));
+    check_location({where, ": tag field found by the scrubber"});
+    key = key_in_set(bank, set, 12'ha48);
+    plant(key, 1'b1, DATA_DOUBLE);
+    scrub_sweeps();
+    found(place_of(key, way, 1'b1, 1'b1));
+
+    // a tag field in the same way, another word
+    key = key_in_set(bank, set, 12'ha4c);
+    arm_injection(1'b0, TAG_DOUBLE);
+    look(int'(bank), key);
+    check_injection_used();
+    found(place_of(key, way, 1'b0));
+    check_location({where, ": data word found by the scrubber, then a tag field in its way"});
+    invalidate_key(key);
+  endtask
+
+  // Readers of the two banks accepted up to two edges apart. Both banks
+  // answer a conflict-free hit after 9 cycles, so readers accepted at one
+  // edge find their words at one edge.
+  task automatic location_both_banks(input key_t reader0, input key_t reader1, input place_t places [2]);
+    int apart;
+    int together;
+    together = 0;
+    for (int offset = -2; offset <= 2; offset++) begin
+      u_req0.first_accept = -1;
+      u_req1.first_accept = -1;
+      @(negedge clk);
+      if (offset < 0) begin
+        send(1, reader1);
+        repeat (-offset) @(negedge clk);
+        send(0, reader0);
+      end else begin
+        send(0, reader0);
+        repeat (offset) @(negedge clk);
+        send(1, reader1);
+      end
+      drain();
+      apart = u_req1.first_accept - u_req0.first_accept;
+      if (apart == 0) begin
+        found_together(places[0], places[1]);
+        together++;
+      end else if (apart < 0) begin
+        found(places[1]);
+        found(places[0]);
+      end else begin
+        found(places[0]);
+        found(places[1]);
+      end
+      check_location($sformatf("reader of bank 1 accepted %0d edges after that of bank 0", apart));
+    end
+    $display("location: readers of both banks accepted at one edge in %0d of 5 steps", together);
+    if (together == 0) model.fail("no readers of the two banks were accepted at one edge");
+  endtask
+
+  // A clearing read, then a clearing write, against words of two sets of
+  // bank 0 found at four consecutive edges, with the lookups swept across
+  // the access. Every outcome must be that of some edge of the access, and
+  // some step must show the access taken at the edge of a later find.
+  task automatic location_clear_race(input key_t reader, input place_t place);
+    key_t        other;
+    key_t        planted;
+    place_t      edges [$];
+    logic [31:0] reads [$];
+    logic [31:0] afters [$];
+    logic [31:0] value;
+    logic [31:0] after;
+    bit          error;
+    bit          write;
+    string       name;
+    int          consistent;
+    int          later;
+    int          hits;
+
+    // second set of bank 0, its word's way learned
+    other   = key_in_set(1'b0, 8'h3c, 12'ha50);
+    planted = key_in_set(1'b0, 8'h3c, 12'ha52);
+    look(0, other);
+    plant(planted, 1'b1, DATA_DOUBLE);
+    look(0, other);
+    found(place_of(planted, 2'd0, 1'b1));
+    read_location("bank 0 set 3c: data word found by a lookup of another key", 1'b1, value);
+    edges.push_back(place);
+    edges.push_back(place_of(planted, value[9:8], 1'b1));
+    edges.push_back(place);
+    edges.push_back(place_of(planted, value[9:8], 1'b1));
+
+    for (int pass = 0; pass < 2; pass++) begin
+      write = pass == 1;
+      name  = "read";
+      if (write) name = "write";
+      hits  = 0;
+      for (int step = 0; step < RACE_STEPS; step++) begin
+        model.location_clear_outcomes(edges, reads, afters);
+        u_req0.first_accept = -1;
+        @(posedge pclk);
+        fork
+          if (write) u_apb.write(REG_LOCATION, 32'h0, error);
+          else u_apb.read(REG_LOCATION, value, error);
+          begin
+            repeat (step) @(negedge clk);
+            for (int index = 0; index < 4; index++) send(0, index % 2 == 0 ? reader : other);
+          end
+        join
+        drain();
+        if (error) model.fail($sformatf("clearing %s of UNCORRECTABLE_LOCATION ended with PSLVERR", name));
+        if (u_req0.last_accept - u_req0.first_accept != 3) model.fail("the four lookups were not accepted at consecutive edges");
+        reg_read(REG_LOCATION, after);
+
+        // edges of the access that give what was seen, and those at a later find
+        consistent = 0;
+        later      = 0;
+        foreach (afters[index]) begin
+          if (afters[index] === after && (write || reads[index] === value)) begin
+            consistent++;
+            if (index >= 2 && index <= edges.size()) later++;
+          end
+        end
+        if (consistent == 0) begin
+          model.fail($sformatf("clearing %s at step %0d: %s%08h after it, as no edge of the access gives",
+                               name, step, write ? "" : $sformatf("read %08h, ", value), after));
+        end else if (later == consistent) begin
+          hits++;
+        end
+      end
+      $display("location: clearing %s taken at the edge of a later find in %0d of %0d steps", name, hits, RACE_STEPS);
+      if (hits == 0) model.fail($sformatf("no clearing %s was taken at the edge of a later find", name));
+    end
+  endtask
+
   // A single flip at each position of the data word (64) and of the coded
   // tag field (25), in each way of both banks. One set takes one position
   // in all four ways, and each install is answered by a lookup of its own
@@ -1829,6 +2159,7 @@
     u_cpl.keep_across_reset    = 1'b0;
     streams(1'b1, 30);
     cycles(300);
+    location_main_reset();
 
     // test mode: the reset ports drive the resets directly, without waiting for an edge
     test_mode = 1'b1;
@@ -1862,6 +2193,50 @@
     finish_test(1'b0);
   endtask
 
+  // A find, then rst_n alone in traffic. The first access that the main
+  // domain answers after it must read the register cleared.
+  task automatic location_main_reset();
+    key_t        key;
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit          error;
+    int          tries;
+    // the flip goes to the next install, so traffic stops for it
+    streams(1'b0);
+    drain();
+    key = key_in_set(1'b0, 8'hc5, 12'ha60);
+    arm_injection(1'b1, DATA_DOUBLE);
+    look(0, key);
+    check_injection_used();
+    found(place_of(key, 2'd0, 1'b1));
+    reg_check(REG_COUNT_UNCORRECTABLE, 32'd1, "COUNT_UNCORRECTABLE before rst_n");
+    streams(1'b1, 30);
+    cycles(100);
+
+    @(posedge clk);
+    #(clk_period_ns * 0.45);
+    rst_n = 1'b0;
+    repeat (RESET_EDGES) @(posedge clk);
+    @(negedge clk);
+    discard_main();
+    repeat (20) @(posedge clk);
+    #(clk_period_ns * 0.55);
+    rst_n = 1'b1;
+    tries = 0;
+    do begin
+      u_apb.read(REG_LOCATION, value, error);
+      tries++;
+    end while (error && tries < 100);
+    expected = model.location_access();
+    if (error) model.fail("UNCORRECTABLE_LOCATION refused 100 accesses after rst_n rose");
+    else if (value !== expected) model.fail($sformatf("first access after rst_n: UNCORRECTABLE_LOCATION reads %08h, expected %08h", value, expected));
+    $display("location: first access after rst_n answered after %0d refused", tries - 1);
+    wait_domain_up();
+    write_job(JOB_MAIN, 1'b1, 12, 20);
+    wait_main_up();
+    cycles(300);
+  endtask
+
   function automatic void other_key_fill();
     key_t key;
     key.job   = 6'h3e;
@@ -1924,9 +2299,108 @@
     reg_check(REG_JOB0 + 12'd28, job_word(1'b1, 9, 13), "JOB7 after APB resets");
     reg_check(REG_CONTROL, 32'h1, "CONTROL after APB resets");
     reg_check(REG_ID, ID_VALUE, "ID after APB resets");
+    location_apb_reset();
     finish_test(1'b0);
   endtask
 
+  // The register holds a find through presetn in traffic, read as the
+  // first access after it. Only an abandoned access to the register
+  // itself may have cleared it. presetn falls from a pclk cycle before the
+  // access starts to two cycles into it, and the unit asserts it through
+  // a synchronizer, so some accesses are taken and some are not.
+  localparam int APB_RESETS = 10;
+
+  task automatic location_apb_reset();
+    key_t        reader;
+    key_t        planted;
+    place_t      place;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [7:0]  set;
+    real         offsets [APB_RESETS];
+    bit          error;
+    bit          busy_set;
+    bit          clearing;
+    int          kind;
+    int          cleared;
+    int          abandoned;
+
+    // a set of bank 1 that no key of the traffic uses
+    set = 8'hd3;
+    do begin
+      busy_set = 1'b0;
+      foreach (model.pool[index]) if (key_bank(model.pool[index]) && key_set(model.pool[index]) == set) busy_set = 1'b1;
+      if (busy_set) set++;
+    end while (busy_set);
+
+    // reader and planted data word, scrubber off
+    streams(1'b0);
+    drain();
+    reg_write(REG_CONTROL, 32'h0);
+    reader  = key_in_set(1'b1, set, 12'ha70);
+    planted = key_in_set(1'b1, set, 12'ha72);
+    look(1, reader);
+    plant(planted, 1'b1, DATA_DOUBLE);
+    look(1, reader);
+    found(place_of(planted, 2'd0, 1'b1));
+    read_location("reset_apb: data word found by a lookup of another key", 1'b1, value);
+    place = place_of(planted, value[9:8], 1'b1);
+
+    offsets   = '{0.8, 4.0, 2.5, 12.0, 14.5, 15.4, 18.0, 22.6, 27.3, 33.1};
+    cleared   = 0;
+    abandoned = 0;
+    foreach (offsets[index]) begin
+      look(1, reader);
+      found(place);
+      streams(1'b1, 20);
+      cycles(50);
+
+      kind     = index % 5;
+      clearing = kind == 0 || kind == 2;
+      @(posedge pclk);
+      #0.5;
+      fork
+        begin
+          logic [31:0] data;
+          bit          failed;
+          case (kind)
+            0: u_apb.read(REG_LOCATION, data, failed);
+            1: u_apb.read(REG_SCRUB_INTERVAL, data, failed);
+            2: u_apb.write(REG_LOCATION, 32'h0, failed);
+            3: u_apb.read(REG_ID, data, failed);
+            default: u_apb.write(REG_SCRUB_INTERVAL, 32'h0123, failed);
+          endcase
+        end
+      join_none
+      #(offsets[index]);
+      presetn = 1'b0;
+      wait (!u_apb.busy);
+      repeat (5) @(posedge pclk);
+      #(pclk_period_ns * 0.5);
+      presetn = 1'b1;
+
+      // first access after presetn
+      expected = model.location_access();
+      u_apb.read(REG_LOCATION, value, error);
+      if (clearing) abandoned++;
+      if (error) begin
+        model.fail("first access after presetn: UNCORRECTABLE_LOCATION ended with PSLVERR");
+      end else if (clearing && value == 32'h0) begin
+        cleared++;
+      end else if (value !== expected) begin
+        model.fail($sformatf("first access after presetn abandoned access kind %0d: UNCORRECTABLE_LOCATION reads %08h, expected %08h",
+                             kind, value, expected));
+      end
+      streams(1'b0);
+      drain();
+    end
+    $display("location: %0d of %0d clearing accesses abandoned by presetn had cleared the register", cleared, abandoned);
+    check_error_counts(0, 0, APB_RESETS + 1, "lookups beside the planted word");
+    invalidate_key(planted);
+    clear_error_counts();
+    reg_write(REG_CONTROL, 32'h1);
+  endtask
+
   // ---------------------------------------------------------------- registers
   task automatic test_registers();
     logic [31:0] value;
@@ -1952,6 +2426,7 @@
     reg_check(REG_INJECT_MASK_LO, 32'h0, "INJECT_MASK_LO reset value");
     reg_check(REG_INJECT_MASK_HI, 32'h0, "INJECT_MASK_HI reset value");
     check_error_counts(0, 0, 0, "reset");
+    check_location("UNCORRECTABLE_LOCATION reset value");
     reg_check(REG_COUNT_FILL_DROPPED, 32'h0, "COUNT_FILL_DROPPED reset value");
     reg_check(REG_COUNT_COMPL_DROPPED, 32'h0, "COUNT_COMPLETION_DROPPED reset value");
 
@@ -1998,6 +2473,9 @@
     reg_write(REG_COUNT_TAG_CORRECTED, 32'hffff_ffff);
     reg_write(REG_COUNT_FILL_DROPPED, 32'h1);
     reg_write(REG_COUNT_COMPL_DROPPED, 32'h0);
+    reg_write(REG_LOCATION, 32'hffff_ffff);
+    void'(model.location_access());
+    check_location("UNCORRECTABLE_LOCATION after a write of ones");
 
     // write-only registers take writes
     reg_write(REG_COMMAND, 32'h0);
@@ -2007,7 +2485,7 @@
     reg_write_refused(REG_MIGRATE_CONTROL, 32'h2);
 
     // addresses not listed
-    unlisted = '{12'h008, 12'h00c, 12'h0fc, 12'h114, 12'h118, 12'h11c, 12'h14c, 12'h164, 12'h200, 12'h3fc, 12'h500, 12'hffc};
+    unlisted = '{12'h008, 12'h00c, 12'h0fc, 12'h114, 12'h118, 12'h11c, 12'h14c, 12'h168, 12'h200, 12'h3fc, 12'h500, 12'hffc};
     foreach (unlisted[index]) begin
       u_apb.read(unlisted[index], value, error);
       if (!error) model.fail($sformatf("read of unlisted address %03h did not end with PSLVERR", unlisted[index]));
@@ -2143,6 +2621,9 @@
     test_mode = 1'b0;
     scan_in   = '0;
 
+    // UNCORRECTABLE_LOCATION of ECO 1 listed and modelled
+    model.location_on = 1'b1;
+
     // The components set their defaults at time 0, so they are set up after it
     #0.001;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2159,7 +2640,7 @@
 
     case (test_name)
       "epoch_limit": u_watch.limit_cycles = 160000;
-      "ecc":         u_watch.limit_cycles = 120000;
+      "ecc":         u_watch.limit_cycles = 200000;
       default:       u_watch.limit_cycles = 60000;
     endcase
 
diff -ru a/tb/rhea_atu_tb_pkg.sv b/tb/rhea_atu_tb_pkg.sv
--- a/tb/rhea_atu_tb_pkg.sv
+++ b/tb/rhea_atu_tb_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] REG_COUNT_UNCORRECTABLE  = 12'h158;
   localparam logic [11:0] REG_COUNT_FILL_DROPPED   = 12'h15c;
   localparam logic [11:0] REG_COUNT_COMPL_DROPPED  = 12'h160;
+  localparam logic [11:0] REG_LOCATION             = 12'h164;
   localparam logic [11:0] REG_JOB0                 = 12'h400;
 
   localparam logic [31:0] ID_VALUE = 32'h4154_5501;
