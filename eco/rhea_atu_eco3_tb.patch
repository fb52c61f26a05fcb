diff -ru a/tb/rhea_atu_tb.sv b/tb/rhea_atu_tb.sv
--- a/tb/rhea_atu_tb.sv
+++ b/tb/rhea_atu_tb.sv
@@ -3021,6 +3021,132 @@
     write_job(6'd9, 1'b1, 12, 20);
     cycles(150);
     finish_test(1'b0);
+    test_interval_one();
+    finish_test(1'b0);
+  endtask
+
+  // ---------------------------------------------------------------- ECO 3: SCRUB_INTERVAL of 1
+  localparam int LONE_HIT_BOUND = HIT_LATENCY + 1;
+  localparam int STREAM_CYCLES  = 100;
+
+  // When the stream stops, each port holds at most 16 hits and presents
+  // one more. A forced read takes at most every other cycle of the bank,
+  // so the 34 hits are granted within 68 cycles and answered 9 after that.
+  localparam int STREAM_BOUND   = 2 * (2 * 16 + 2) + HIT_LATENCY;
+
+  // Key of job 0 in the given bank and in set index
+  function automatic key_t job0_key(bit bank, int index);
+    key_t key;
+    key.job   = 6'd0;
+    key.vnode = 20'((index << 1) | int'(bank));
+    return key;
+  endfunction
+
+  function automatic int held(int port);
+    int count;
+    count = 0;
+    foreach (model.outstanding[index]) if (index / TAG_COUNT == port) count++;
+    return count;
+  endfunction
+
+  // Edge of the first response on the port within first to last, or NEVER
+  function automatic int response_edge(int port, int first, int last);
+    for (int at = first; at <= last; at++) if (model.transfer_tag.exists(at * 2 + port)) return at;
+    return NEVER;
+  endfunction
+
+  task automatic test_interval_one();
+    key_t key;
+    key_t hits [$];
+    int   accepted;
+    int   accept_edge;
+    int   answer_edge;
+    int   stop_edge;
+    int   peak [2];
+    int   waited;
+
+    // both domains reset
+    @(posedge pclk);
+    #(pclk_period_ns * 0.3);
+    presetn = 1'b0;
+    @(posedge clk);
+    #(clk_period_ns * 0.3);
+    rst_n = 1'b0;
+    repeat (RESET_EDGES) @(posedge clk);
+    @(negedge clk);
+    discard_main();
+    repeat (4) @(posedge pclk);
+    #(pclk_period_ns * 0.3);
+    presetn = 1'b1;
+    @(posedge clk);
+    #(clk_period_ns * 0.4);
+    rst_n = 1'b1;
+    wait_main_up();
+    write_job(6'd0, 1'b1, 12, 20);
+
+    // lone hit with SCRUB_INTERVAL 1
+    key = job0_key(1'b1, 5);
+    look(0, key);
+    reg_write(REG_SCRUB_INTERVAL, 32'h1);
+    cycles(100);
+    if (!u_req1.idle() || u_walker.walks.size() > 0 || model.outstanding_count() > 0 || u_rsp0.ready_percent < 100) begin
+      model.fail("case 1: requests, walks or a low rsp0_ready before the lone hit");
+    end
+    accepted = u_req0.accepted_total;
+    @(negedge clk);
+    send(0, key);
+    waited = 0;
+    while (u_req0.accepted_total == accepted && waited < 20) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (u_req0.accepted_total == accepted) model.fail("case 1: the lone hit was not accepted within 20 cycles");
+    accept_edge = u_req0.last_accept;
+    repeat (LONE_HIT_BOUND + 1) @(negedge clk);
+    answer_edge = response_edge(0, accept_edge + 1, accept_edge + LONE_HIT_BOUND);
+    if (answer_edge == NEVER) begin
+      model.fail($sformatf("case 1: no response within %0d cycles of the hit accepted at edge %0d", LONE_HIT_BOUND, accept_edge));
+    end else begin
+      $display("case 1: hit accepted at edge %0d, rsp0_valid high at edge t + %0d", accept_edge, answer_edge - accept_edge);
+    end
+    reg_write(REG_SCRUB_INTERVAL, 32'h400);
+    drain();
+
+    // hits of one bank on both ports, one a cycle, then none
+    for (int index = 0; index < 8; index++) hits.push_back(job0_key(1'b1, 16 + index));
+    warm(hits);
+    reg_write(REG_SCRUB_INTERVAL, 32'h1);
+    cycles(100);
+    model.pool_port0 = hits;
+    model.pool_port1 = hits;
+    peak             = '{0, 0};
+    streams(1'b1);
+    repeat (STREAM_CYCLES) begin
+      @(negedge clk);
+      for (int port = 0; port < 2; port++) if (held(port) > peak[port]) peak[port] = held(port);
+    end
+    @(posedge clk);
+    streams(1'b0);
+    stop_edge = model.now;
+    waited    = 0;
+    while ((model.outstanding_count() > 0 || !u_req0.idle() || !u_req1.idle()) && waited <= STREAM_BOUND) begin
+      @(negedge clk);
+      waited++;
+    end
+    for (int port = 0; port < 2; port++) begin
+      if (peak[port] < 16) model.fail($sformatf("case 2: port %0d held at most %0d requests in the stream, expected 16", port, peak[port]));
+    end
+    if (model.outstanding_count() > 0 || !u_req0.idle() || !u_req1.idle()) begin
+      model.fail($sformatf("case 2: %0d requests held and %0d presented %0d cycles after the stream stopped at edge %0d",
+                           model.outstanding_count(), int'(!u_req0.idle()) + int'(!u_req1.idle()), STREAM_BOUND, stop_edge));
+    end else begin
+      $display("case 2: ports held %0d and %0d requests, the last answered at edge s + %0d after the stream stopped at s",
+               peak[0], peak[1], model.last_progress - stop_edge);
+    end
+    reg_write(REG_SCRUB_INTERVAL, 32'h400);
+    drain();
+    model.pool_port0.delete();
+    model.pool_port1.delete();
   endtask
 
   // ---------------------------------------------------------------- random mix
