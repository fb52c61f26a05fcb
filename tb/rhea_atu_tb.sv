// ------------------------------------------------------------------
// rhea_atu_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------

module rhea_atu_tb;

  import rhea_atu_pkg::*;
  import rhea_atu_model_pkg::*;
  import rhea_atu_tb_pkg::*;

  // ---------------------------------------------------------------- ports of the unit
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        req0_valid;
  logic        req0_ready;
  logic [63:0] req0_addr;
  logic [5:0]  req0_job;
  logic [9:0]  req0_tag;
  logic        req1_valid;
  logic        req1_ready;
  logic [63:0] req1_addr;
  logic [5:0]  req1_job;
  logic [9:0]  req1_tag;

  logic        rsp0_valid;
  logic        rsp0_ready;
  logic [9:0]  rsp0_tag;
  logic [1:0]  rsp0_status;
  logic [11:0] rsp0_node;
  logic [7:0]  rsp0_route;
  logic [47:0] rsp0_paddr;
  logic [1:0]  rsp0_epoch;
  logic        rsp1_valid;
  logic        rsp1_ready;
  logic [9:0]  rsp1_tag;
  logic [1:0]  rsp1_status;
  logic [11:0] rsp1_node;
  logic [7:0]  rsp1_route;
  logic [47:0] rsp1_paddr;
  logic [1:0]  rsp1_epoch;

  logic        fill_req_valid;
  logic        fill_req_ready;
  logic [4:0]  fill_req_id;
  logic [5:0]  fill_req_job;
  logic [19:0] fill_req_vnode;
  logic        fill_rsp_valid;
  logic        fill_rsp_ready;
  logic [4:0]  fill_rsp_id;
  logic [5:0]  fill_rsp_job;
  logic [19:0] fill_rsp_vnode;
  logic        fill_rsp_fault;
  logic [11:0] fill_rsp_node;
  logic [7:0]  fill_rsp_route;
  logic [31:0] fill_rsp_base;
  logic [4:0]  fill_rsp_size;

  logic        cpl0_valid;
  logic        cpl0_ready;
  logic [1:0]  cpl0_epoch;
  logic        cpl1_valid;
  logic        cpl1_ready;
  logic [1:0]  cpl1_epoch;

  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // ---------------------------------------------------------------- unit and bench components
  rhea_atu dut (.*);

  rhea_atu_tb_requester #(.PORT(0)) u_req0 (
    .clk   (clk),
    .valid (req0_valid),
    .ready (req0_ready),
    .addr  (req0_addr),
    .job   (req0_job),
    .tag   (req0_tag)
  );

  rhea_atu_tb_requester #(.PORT(1)) u_req1 (
    .clk   (clk),
    .valid (req1_valid),
    .ready (req1_ready),
    .addr  (req1_addr),
    .job   (req1_job),
    .tag   (req1_tag)
  );

  rhea_atu_tb_responder #(.PORT(0)) u_rsp0 (
    .clk    (clk),
    .valid  (rsp0_valid),
    .ready  (rsp0_ready),
    .tag    (rsp0_tag),
    .status (rsp0_status),
    .node   (rsp0_node),
    .route  (rsp0_route),
    .paddr  (rsp0_paddr),
    .epoch  (rsp0_epoch)
  );

  rhea_atu_tb_responder #(.PORT(1)) u_rsp1 (
    .clk    (clk),
    .valid  (rsp1_valid),
    .ready  (rsp1_ready),
    .tag    (rsp1_tag),
    .status (rsp1_status),
    .node   (rsp1_node),
    .route  (rsp1_route),
    .paddr  (rsp1_paddr),
    .epoch  (rsp1_epoch)
  );

  rhea_atu_tb_walker u_walker (.*);

  rhea_atu_tb_completer u_cpl (.*);

  rhea_atu_tb_apb u_apb (.*);

  rhea_atu_tb_checks u_checks (.*);

  rhea_atu_tb_watchdog u_watch (.clk(clk));

  // ---------------------------------------------------------------- clocks
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    clk_period_ns = period;
    clk           = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // pclk starts off phase to clk, as the two clocks are asynchronous;
  // +pclk_phase_ns moves its first edge
  initial begin
    real phase;
    if (!$value$plusargs("pclk_phase_ns=%f", phase)) phase = 3.3;
    pclk = 1'b0;
    #(phase);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  always @(negedge clk) begin
    if (model != null) model.now = model.now + 1;
  end

  // times of the latest rising edges, from which the start-edge test
  // foresees the clk edge that samples an APB access
  realtime clk_rose_at [2];
  realtime pclk_rose_at;

  always @(posedge clk) clk_rose_at = '{clk_rose_at[1], $realtime};

  always @(posedge pclk) pclk_rose_at = $realtime;

  // ---------------------------------------------------------------- jobs of the directed runs
  localparam logic [5:0] JOB_MAIN   = 6'd1;
  localparam logic [5:0] JOB_FINE   = 6'd2;
  localparam logic [5:0] JOB_COARSE = 6'd3;
  localparam logic [5:0] JOB_FLAT   = 6'd4;
  localparam logic [5:0] JOB_OFF    = 6'd5;

  random_source random;
  string        test_name;
  int           seed;

  // ---------------------------------------------------------------- register access
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (error) model.fail($sformatf("write of %08h to %03h ended with PSLVERR", data, address));
  endtask

  task automatic reg_write_refused(input logic [11:0] address, input logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (!error) model.fail($sformatf("write of %08h to %03h was not refused with PSLVERR", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.read(address, data, error);
    if (error) model.fail($sformatf("read of %03h ended with PSLVERR", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) model.fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_status_low(input int position, output int clear_time);
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
    end while (status[position] && tries < 300);
    if (status[position]) model.fail($sformatf("STATUS bit %0d stayed high", position));
    clear_time = u_apb.last_end;
  endtask

  task automatic wait_phase(input logic [1:0] phase, input int tries_limit = 400);
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
    end while (status[3:2] != phase && tries < tries_limit);
    if (status[3:2] != phase) model.fail($sformatf("migration phase stayed %0d, expected %0d", status[3:2], phase));
  endtask

  task automatic clear_error_counts();
    reg_write(REG_COUNT_TAG_CORRECTED, 32'h0);
    reg_write(REG_COUNT_DATA_CORRECTED, 32'h0);
    reg_write(REG_COUNT_UNCORRECTABLE, 32'h0);
  endtask

  task automatic check_error_counts(input int tag_corrected, input int data_corrected, input int uncorrectable, input string when);
    logic [31:0] value;
    reg_read(REG_COUNT_TAG_CORRECTED, value);
    if (value != tag_corrected) model.fail($sformatf("%s: COUNT_TAG_CORRECTED %0d, expected %0d", when, value, tag_corrected));
    reg_read(REG_COUNT_DATA_CORRECTED, value);
    if (value != data_corrected) model.fail($sformatf("%s: COUNT_DATA_CORRECTED %0d, expected %0d", when, value, data_corrected));
    reg_read(REG_COUNT_UNCORRECTABLE, value);
    if (value != uncorrectable) model.fail($sformatf("%s: COUNT_UNCORRECTABLE %0d, expected %0d", when, value, uncorrectable));
  endtask

  // ---------------------------------------------------------------- job table
  function automatic logic [31:0] job_word(bit enable, int granularity, int node_bits);
    return {11'd0, 5'(node_bits), 2'd0, 6'(granularity), 7'd0, enable};
  endfunction

  task automatic write_job(input logic [5:0] job, input bit enable, input int granularity, input int node_bits);
    job_entry_t entry;
    bit         error;
    entry.enable      = enable;
    entry.granularity = 6'(granularity);
    entry.node_bits   = stored_node_bits(5'(node_bits));
    model.job_write_begin(int'(job), entry);
    u_apb.write(REG_JOB0 + 12'(4 * int'(job)), job_word(enable, granularity, node_bits), error);
    model.job_write_end(int'(job), entry, !error && !u_apb.last_aborted);
    if (error) model.fail($sformatf("write of JOB%0d ended with PSLVERR", job));
  endtask

  task automatic setup_jobs();
    write_job(JOB_MAIN, 1'b1, 12, 20);
    write_job(JOB_FINE, 1'b1, 6, 16);
    write_job(JOB_COARSE, 1'b1, 30, 8);
    write_job(JOB_FLAT, 1'b1, 0, 20);
  endtask

  // ---------------------------------------------------------------- keys and requests
  function automatic key_t main_key(logic [19:0] vnode);
    key_t key;
    key.job   = JOB_MAIN;
    key.vnode = vnode;
    return key;
  endfunction

  // A key of JOB_MAIN in the given bank and set. Set bit 7 is fixed by the
  // stored tag, so the lowest tag bit is chosen to match it.
  function automatic key_t key_in_set(bit bank, logic [7:0] set, logic [11:0] upper);
    logic [17:0] stored;
    key_t        key;
    stored    = {JOB_MAIN, upper};
    stored[0] = set[7] ^ stored[8] ^ stored[16];
    key       = key_from_index(bank, set, stored);
    if (key_bank(key) != bank || key_set(key) != set || key.job != JOB_MAIN) begin
      model.fail($sformatf("bench could not place a key in bank %0d set %02h", bank, set));
    end
    return key;
  endfunction

  function automatic key_t fresh_key();
    key_t key;
    do begin
      key = main_key(20'(random.next()));
    end while (model.versions.exists(int'(key)));
    return key;
  endfunction

  function automatic mapping_t fresh_mapping();
    mapping_t mapping;
    mapping      = mapping_t'(random.next());
    mapping.size = 5'(random.range(18, 31));
    return mapping;
  endfunction

  function automatic logic [63:0] address_for(key_t key);
    job_entry_t     entry;
    mapping_version version;
    int             window_bits;
    logic [63:0]    offset;
    entry       = model.job_committed[key.job];
    version     = model.current_version(key);
    window_bits = 16 + int'(version.mapping.size);
    offset      = random.next() >> (64 - window_bits + 1);
    return make_address(entry, key.vnode, offset, random.next());
  endfunction

  function automatic void send(int port, key_t key, bit measure = 1'b0);
    if (port == 0) u_req0.push(address_for(key), key.job, measure);
    else u_req1.push(address_for(key), key.job, measure);
  endfunction

  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while ((model.outstanding_count() > 0 || !u_req0.idle() || !u_req1.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) model.fail($sformatf("%0d requests still outstanding after %0d cycles", model.outstanding_count(), limit));
  endtask

  task automatic warm(input key_t keys [$]);
    foreach (keys[index]) send(index % 2, keys[index]);
    drain();
  endtask

  task automatic wait_walks(input key_t key, input int count, input int limit = 500);
    int waited;
    waited = 0;
    while (model.walks_for(key) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.walks_for(key) < count) model.fail($sformatf("no walk for job %0d vnode %05h", key.job, key.vnode));
  endtask

  // Miss-queue entry of the key's walk still out, or -1
  function automatic int walk_id(key_t key);
    foreach (u_walker.walks[index]) begin
      if (!u_walker.walks[index].unmatched && u_walker.walks[index].key == key) return int'(u_walker.walks[index].id);
    end
    return -1;
  endfunction

  task automatic wait_fill_taken(input key_t key, input int limit = 200);
    int waited;
    waited = 0;
    while (walk_id(key) >= 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (walk_id(key) >= 0) model.fail($sformatf("fill for job %0d vnode %05h not taken", key.job, key.vnode));
  endtask

  function automatic void streams(bit on, int idle_percent = 0);
    u_req0.stream       = on;
    u_req1.stream       = on;
    u_req0.idle_percent = idle_percent;
    u_req1.idle_percent = idle_percent;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- migration and invalidation
  task automatic migrate_registers(input key_t key, input mapping_t mapping);
    reg_write(REG_MIGRATE_KEY, {6'd0, key});
    reg_write(REG_MIGRATE_MAP, {7'd0, mapping.size, mapping.route, mapping.node});
    reg_write(REG_MIGRATE_BASE, mapping.base);
  endtask

  task automatic migrate_start(input key_t key, input mapping_t mapping, output mapping_version version,
                               input bit registers_written = 1'b0);
    bit error;
    if (!registers_written) migrate_registers(key, mapping);
    model.migration_start_begin();
    u_apb.write(REG_MIGRATE_CONTROL, 32'h1, error);
    if (error) begin
      model.fail("migration start refused in phase idle");
      model.migration_start_refused();
    end
    model.migration_started(key);
    version = model.migration_mapping(key, mapping);
  endtask

  // The install may follow the commit before its APB access ends
  task automatic migrate_commit(input mapping_version version);
    bit error;
    model.migration_committed(version, model.now);
    u_apb.write(REG_MIGRATE_CONTROL, 32'h2, error);
    if (error) begin
      model.fail("migration commit refused in phase held");
      version.start_time = NEVER;
    end
  endtask

  task automatic migrate(input key_t key, input mapping_t mapping, output mapping_version version);
    migrate_start(key, mapping, version);
    migrate_commit(version);
  endtask

  task automatic invalidate_key(input key_t key);
    int clear_time;
    reg_write(REG_INVALIDATE_KEY, {6'd0, key});
    wait_status_low(STATUS_PENDING_BIT, clear_time);
    model.retire_key(key, clear_time);
  endtask

  task automatic invalidate_all();
    int clear_time;
    reg_write(REG_COMMAND, 32'h1);
    wait_status_low(STATUS_CLEAR_BIT, clear_time);
    model.retire_all(clear_time);
  endtask

  // Arms the injection of the next install write
  task automatic arm_injection(input bit data_target, input logic [63:0] mask);
    reg_write(REG_INJECT_MASK_LO, mask[31:0]);
    reg_write(REG_INJECT_MASK_HI, mask[63:32]);
    reg_write(REG_INJECT_CONTROL, {30'd0, data_target, 1'b1});
  endtask

  task automatic check_injection_used();
    logic [31:0] value;
    reg_read(REG_INJECT_CONTROL, value);
    if (value[0]) model.fail("INJECT_CONTROL bit 0 still set after the install");
  endtask

  // ---------------------------------------------------------------- resets
  function automatic void discard_main();
    model.reset_main();
    u_walker.drop_all();
    u_cpl.drop_all();
  endfunction

  // rst_n falls and rises at the given fractions of a clk cycle
  task automatic pulse_main_reset(input real fall_at, input real rise_at, input int low_cycles);
    @(posedge clk);
    #(clk_period_ns * fall_at);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    discard_main();
    repeat (low_cycles - RESET_EDGES) @(posedge clk);
    #(clk_period_ns * rise_at);
    rst_n = 1'b1;
  endtask

  task automatic wait_main_up();
    int waited;
    waited = 0;
    while (!u_checks.up && waited < CLEAR_CYCLES + 200) begin
      @(posedge clk);
      waited++;
    end
    if (!u_checks.up) model.fail("main domain did not come out of reset");
  endtask

  // DOMAIN follows the main reset through a synchronizer, so it is read
  // only once that synchronizer has seen rst_n rise.
  task automatic wait_domain_up();
    logic [31:0] value;
    bit          error;
    int          tries;
    repeat (4) @(posedge pclk);
    tries = 0;
    do begin
      u_apb.read(REG_DOMAIN, value, error);
      tries++;
    end while (!value[0] && tries < 100);
    if (!value[0]) model.fail("DOMAIN bit 0 stayed low after rst_n rose");
  endtask

  // ---------------------------------------------------------------- end of a run
  task automatic finish_test(input bit errors_expected);
    logic [31:0] value;
    int          waited;
    streams(1'b0);
    u_walker.release_all();
    u_cpl.withhold      = 1'b0;
    u_cpl.valid_percent = 100;
    drain();
    waited              = 0;
    while ((!u_cpl.idle() || u_walker.walks.size() > 0) && waited < 80000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_cpl.idle()) model.fail("completions still owed at the end of the run");
    if (u_walker.walks.size() > 0) model.fail($sformatf("%0d walks never answered", u_walker.walks.size()));
    cycles(20);
    for (int epoch = 0; epoch < 4; epoch++) begin
      reg_check(REG_EPOCH_COUNT0 + 12'(4 * epoch), 32'h0, $sformatf("EPOCH_COUNT%0d after every completion", epoch));
    end
    reg_check(REG_COUNT_FILL_DROPPED, 32'(model.fill_dropped_expected), "COUNT_FILL_DROPPED");
    reg_check(REG_COUNT_COMPL_DROPPED, 32'(model.completion_dropped_expected), "COUNT_COMPLETION_DROPPED");
    if (!errors_expected) check_error_counts(0, 0, 0, "run without injected errors");
    read_status(value);
    if (value[4:0] != 5'd0) model.fail($sformatf("STATUS %08h at the end of the run", value));
  endtask

  task automatic conclude();
    $display("requests %0d + %0d, responses %0d + %0d, status 0/1/2/3 %0d/%0d/%0d/%0d, walks %0d",
             model.accepted_count[0], model.accepted_count[1], model.response_count[0], model.response_count[1],
             model.status_count[0], model.status_count[1], model.status_count[2], model.status_count[3], model.walk_count);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", model.errors, test_name);
    end
    $finish;
  endtask

  // ================================================================ runs

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    key_t        key;
    logic [5:0]  jobs [4];
    int          walks_before;
    int          responses_before;
    int          accepted_before;
    int          waited;
    int          window;
    real         rate;
    real         miss_rate;
    setup_jobs();
    jobs = '{JOB_MAIN, JOB_FINE, JOB_COARSE, JOB_FLAT};
    for (int index = 0; index < 1024; index++) begin
      job_entry_t entry;
      entry = model.job_committed[jobs[index % 4]];
      do begin
        key.job   = jobs[index % 4];
        key.vnode = 20'(random.next()) & 20'((64'd1 << entry.node_bits) - 64'd1);
      end while (model.versions.exists(int'(key)));
      void'(model.current_version(key));
      model.pool.push_back(key);
    end
    u_walker.delay_min  = 16;
    u_walker.delay_max  = 48;
    u_cpl.valid_percent = 60;
    streams(1'b1);

    waited = 0;
    while (model.walk_count_key.num() < 1024 && waited < 12000) begin
      cycles(100);
      waited += 100;
    end
    cycles(500);

    window           = 3000;
    walks_before     = model.walk_count;
    responses_before = model.response_count[0] + model.response_count[1];
    accepted_before  = model.accepted_count[0] + model.accepted_count[1];
    cycles(window);
    rate      = real'(model.response_count[0] + model.response_count[1] - responses_before) / real'(window);
    miss_rate = real'(model.walk_count - walks_before)
              / real'(model.accepted_count[0] + model.accepted_count[1] - accepted_before);
    $display("FIGURE translations_per_cycle %0.3f", rate);
    $display("FIGURE miss_rate %0.4f", miss_rate);
    if (rate < 1.4) model.fail($sformatf("%0.3f translations a cycle, below 1.4", rate));
    finish_test(1'b0);
  endtask

  // ---------------------------------------------------------------- latency
  task automatic test_latency();
    key_t bank0 [$];
    key_t bank1 [$];
    key_t waiting;
    key_t both;
    setup_jobs();
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_SCRUB_INTERVAL, 32'h0);
    for (int way = 0; way < 4; way++) begin
      bank0.push_back(key_in_set(1'b0, 8'h11, 12'(16 * way + 3)));
      bank1.push_back(key_in_set(1'b1, 8'h22, 12'(16 * way + 5)));
      bank1.push_back(key_in_set(1'b1, 8'h23, 12'(16 * way + 7)));
    end
    warm(bank0);
    warm(bank1);

    // isolated hits, one port at a time and then both ports on both banks
    for (int step = 0; step < 16; step++) begin
      @(negedge clk);
      if (step % 2 == 0) send(0, bank0[step % 4], 1'b1);
      else send(1, bank1[step % 8], 1'b1);
      cycles(14);
    end
    for (int step = 0; step < 8; step++) begin
      @(negedge clk);
      send(0, bank0[step % 4], 1'b1);
      send(1, bank1[step % 8], 1'b1);
      cycles(14);
    end
    drain();

    // merged waiters replay while the same port streams hits to the other bank
    for (int round = 0; round < 2; round++) begin
      waiting = key_in_set(1'b0, 8'h40 + 8'(round), 12'h7e1);
      u_walker.hold(waiting, 1'b1);
      @(negedge clk);
      for (int copy = 0; copy < 4; copy++) send(0, waiting);
      wait_walks(waiting, 1);
      for (int step = 0; step < 80; step++) begin
        @(negedge clk);
        if (step == 8) u_walker.hold(waiting, 1'b0);
        if (round == 0 || step % 2 == 0) send(0, bank1[step % 8], 1'b1);
      end
      drain();
      if (model.walks_for(waiting) != 1) model.fail($sformatf("merged key walked %0d times", model.walks_for(waiting)));
    end

    // both ports on one key in one cycle, missing and then hitting
    both = key_in_set(1'b1, 8'h66, 12'h3c5);
    @(negedge clk);
    send(0, both);
    send(1, both);
    drain();
    if (model.walks_for(both) != 1) model.fail($sformatf("a key asked on both ports at once walked %0d times", model.walks_for(both)));
    @(negedge clk);
    send(0, both);
    send(1, both);
    drain();

    // replay turns in each bank, with each port keeping replays waiting
    for (int bank = 0; bank < 2; bank++) begin
      replay_turns(1'(bank), 1);
      replay_turns(1'(bank), 0);
    end

    if (model.latency_measured == 0) model.fail("no conflict-free hit was measured");
    $display("conflict-free hits measured: %0d", model.latency_measured);
    $display("FIGURE hit_latency_cycles %0d", model.latency_max);
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_SCRUB_INTERVAL, 32'h400);
    finish_test(1'b0);
  endtask

  // The busy port's requests wait on two held fills, first and shared,
  // and the other port has one request waiting on shared. Shared is
  // released while the busy port still replays the waiters of first, so
  // the lone waiter meets a port that keeps replays waiting.
  localparam int FIRST_WAITERS  = 10;
  localparam int SHARED_WAITERS = 5;

  task automatic replay_turns(input bit bank, input int busy);
    key_t first;
    key_t shared;
    int   lone;
    int   waiters [2];
    int   passed;
    lone   = 1 - busy;
    first  = key_in_set(bank, 8'h50 + 8'(4 * busy), 12'h5c1);
    shared = key_in_set(bank, 8'h52 + 8'(4 * busy), 12'h5c3);
    u_walker.hold(first, 1'b1);
    u_walker.hold(shared, 1'b1);
    @(negedge clk);
    send(lone, shared);
    for (int copy = 0; copy < FIRST_WAITERS; copy++) send(busy, first);
    for (int copy = 0; copy < SHARED_WAITERS; copy++) send(busy, shared);
    wait_walks(first, 1);
    wait_walks(shared, 1);
    cycles(40);

    waiters[busy] = SHARED_WAITERS;
    waiters[lone] = 1;
    model.watch_replay_turns(shared, lone);
    @(negedge clk);
    u_walker.hold(first, 1'b0);
    cycles(2);
    u_walker.hold(shared, 1'b0);
    drain();
    passed = model.replay_turns_end(waiters);
    if (model.walks_for(first) != 1 || model.walks_for(shared) != 1) begin
      model.fail($sformatf("replay turns in bank %0d: %0d and %0d walks for two merged keys",
                           bank, model.walks_for(first), model.walks_for(shared)));
    end
    $display("replay turns in bank %0d: port %0d answered after %0d of port %0d's %0d waiters",
             bank, lone, passed, busy, SHARED_WAITERS);
  endtask

  // ---------------------------------------------------------------- misses, merges, faults, dropped fills
  task automatic test_miss();
    key_t key;
    key_t other;
    int   walk_index;
    setup_jobs();
    for (int index = 0; index < 40; index++) model.pool.push_back(fresh_key());
    for (int index = 0; index < 4; index++) begin
      key.job   = JOB_FINE;
      key.vnode = 20'(random.next()) & 20'hffff;
      model.pool.push_back(key);
    end
    for (int index = 0; index < 4; index++) begin
      key = fresh_key();
      void'(model.define(key, default_mapping(key), 1'b1));
      model.pool.push_back(key);
    end
    key.job   = JOB_OFF;
    key.vnode = 20'h00123;
    model.pool.push_back(key);
    model.bounds_percent   = 8;
    u_walker.delay_min     = 60;
    u_walker.delay_max     = 260;
    u_walker.ready_percent = 70;
    u_rsp0.ready_percent   = 80;
    u_rsp1.ready_percent   = 80;
    streams(1'b1, 40);
    cycles(600);

    // fills that answer no walk: wrong job, wrong vnode, and an id with no entry
    walk_index = -1;
    for (int tries = 0; tries < 200 && walk_index < 0; tries++) begin
      foreach (u_walker.walks[index]) if (!u_walker.walks[index].unmatched) walk_index = index;
      if (walk_index < 0) @(posedge clk);
    end
    if (walk_index < 0) begin
      model.fail("no walk out to aim unmatched fills at");
    end else begin
      other     = u_walker.walks[walk_index].key;
      other.job = other.job ^ 6'h20;
      u_walker.inject_fill(u_walker.walks[walk_index].id, other, 1'b0);
      other       = u_walker.walks[walk_index].key;
      other.vnode = other.vnode ^ 20'h80000;
      u_walker.inject_fill(u_walker.walks[walk_index].id, other, 1'b1);
    end
    other.job   = 6'h3f;
    other.vnode = 20'h5a5a5;
    u_walker.inject_fill(5'd31, other, 1'b0);

    // the run stays in epoch 0, so epoch 3 counts zero
    u_cpl.inject(2'd3);
    cycles(1400);
    streams(1'b0);
    drain();
    test_release_edge();
    test_install_turns();
    test_install_mark(1'b0);
    test_install_mark(1'b1);
    finish_test(1'b0);
    if (model.status_count[1] == 0 || model.status_count[2] == 0 || model.status_count[3] == 0) begin
      model.fail("the run gave no status 1, 2 or 3 response");
    end
  endtask

  // The lone fill takes the last miss-queue entry and is held while port 1
  // streams cold keys of bank 0 through the other 15 with a fast walker,
  // so that the bank's installs queue up. Released there, it must not be
  // passed over by more installs than the round-robin order allows.
  localparam int STREAM_KEYS = 120;

  task automatic test_install_turns();
    key_t key;
    key_t lone;
    int   passed;
    int   waited;
    u_walker.delay_min     = 1;
    u_walker.delay_max     = 3;
    u_walker.ready_percent = 100;
    u_rsp0.ready_percent   = 100;
    u_rsp1.ready_percent   = 100;

    u_walker.hold_all = 1'b1;
    waited            = 0;
    for (int index = 0; index < MISS_QUEUE_DEPTH - 1; index++) begin
      do key = fresh_key(); while (key_bank(key) != 1'b0);
      send(1, key);
    end
    while (u_walker.walks_out() < MISS_QUEUE_DEPTH - 1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    do lone = fresh_key(); while (key_bank(lone) != 1'b0);
    u_walker.hold(lone, 1'b1);
    send(0, lone);
    wait_walks(lone, 1);
    if (u_walker.walks[u_walker.walks.size() - 1].id != 5'(MISS_QUEUE_DEPTH - 1)) begin
      model.fail($sformatf("lone key took miss-queue entry %0d, expected the last", u_walker.walks[u_walker.walks.size() - 1].id));
    end

    for (int index = 0; index < STREAM_KEYS; index++) begin
      do key = fresh_key(); while (key_bank(key) != 1'b0);
      send(1, key);
    end
    u_walker.hold_all = 1'b0;
    cycles(300);

    model.watch_install_turns(lone);
    u_walker.hold(lone, 1'b0);
    waited = 0;
    while (!model.install_answered && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    passed = model.install_turns_end();
    if (u_req1.idle()) model.fail("the stream of port 1 ended before the lone key was answered");
    drain();
    $display("install turns: %0d fills of bank 0 taken after the lone fill were answered first", passed);
    u_walker.delay_min = 4;
    u_walker.delay_max = 24;
  endtask

  // ---------------------------------------------------------------- stale mark beside a waiting install
  // The bank's last install is that of miss-queue entry 15, so its round
  // starts again at entry 0. An invalidate-all sweep then holds the
  // install of a first key, whose fill is taken alone into entry 0. Ten
  // later fills of the bank take entries 1 to 11 around a key in entry 4,
  // whose fill is held, and that key is invalidated before the sweep
  // ends. The first key is still next in the round, so at most one later
  // fill may be answered before it, through a replay turn.
  localparam int MARKED_ENTRY  = 4;
  localparam int LATER_ENTRIES = 11;

  task automatic test_install_mark(input bit bank);
    key_t        key;
    key_t        first;
    key_t        marked;
    key_t        other_bank [$];
    key_t        later [$];
    logic [31:0] status;
    int          clear_time;
    int          passed;
    int          waited;
    u_walker.delay_min     = 1;
    u_walker.delay_max     = 1;
    u_walker.ready_percent = 100;
    u_rsp0.ready_percent   = 100;
    u_rsp1.ready_percent   = 100;

    // round restarted at entry 0
    for (int index = 0; index < MISS_QUEUE_DEPTH - 1; index++) begin
      do key = fresh_key(); while (key_bank(key) == bank);
      other_bank.push_back(key);
      u_walker.hold(key, 1'b1);
      send(1, key);
    end
    foreach (other_bank[index]) wait_walks(other_bank[index], 1);
    do key = fresh_key(); while (key_bank(key) != bank);
    u_walker.hold(key, 1'b1);
    send(0, key);
    wait_walks(key, 1);
    if (walk_id(key) != MISS_QUEUE_DEPTH - 1) model.fail($sformatf("round key took miss-queue entry %0d, expected the last", walk_id(key)));
    u_walker.hold(key, 1'b0);
    waited = 0;
    while (model.outstanding_for_key(key) > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (model.outstanding_for_key(key) > 0) model.fail("round key not answered");
    foreach (other_bank[index]) u_walker.hold(other_bank[index], 1'b0);
    drain();

    // first key alone in entry 0
    reg_write(REG_COMMAND, 32'h1);
    do first = fresh_key(); while (key_bank(first) != bank);
    model.watch_install_turns(first, REPLAY_TURNS);
    u_walker.hold(first, 1'b1);
    send(0, first);
    wait_walks(first, 1);
    if (walk_id(first) != 0) model.fail($sformatf("first key took miss-queue entry %0d, expected 0", walk_id(first)));
    u_walker.hold(first, 1'b0);
    wait_fill_taken(first);

    // later fills, marked key held
    for (int index = 1; index <= LATER_ENTRIES; index++) begin
      do key = fresh_key(); while (key_bank(key) != bank);
      if (index == MARKED_ENTRY) marked = key;
      else later.push_back(key);
      u_walker.hold(key, 1'b1);
      send(1, key);
    end
    wait_walks(marked, 1);
    foreach (later[index]) wait_walks(later[index], 1);
    if (walk_id(marked) != MARKED_ENTRY) model.fail($sformatf("marked key took miss-queue entry %0d, expected %0d", walk_id(marked), MARKED_ENTRY));
    foreach (later[index]) u_walker.hold(later[index], 1'b0);
    foreach (later[index]) wait_fill_taken(later[index]);

    // mark during the sweep
    reg_write(REG_INVALIDATE_KEY, {6'd0, marked});
    read_status(status);
    if (model.install_answered || !status[STATUS_CLEAR_BIT]) model.fail("the mark did not meet the waiting install of the first key");
    wait_status_low(STATUS_CLEAR_BIT, clear_time);
    model.retire_all(clear_time);
    wait_status_low(STATUS_PENDING_BIT, clear_time);
    model.retire_key(marked, clear_time);

    // first key answered, then the stale fill
    waited = 0;
    while (!model.install_answered && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    u_walker.hold(marked, 1'b0);
    drain();
    passed = model.install_turns_end();
    $display("install mark in bank %0d: %0d later fills answered before the first key", bank, passed);
    u_walker.delay_min = 4;
    u_walker.delay_max = 24;
  endtask

  // A second request of a missing key is accepted at each offset from -6
  // to +10 cycles of the fill transfer of the first, so that in one of
  // them its miss meets the edge at which the install releases the
  // miss-queue entry. Linked there, it would wait on a free entry.
  task automatic test_release_edge();
    key_t key;
    u_walker.delay_min = 1;
    u_walker.delay_max = 1;
    for (int offset = -6; offset <= 10; offset++) begin
      key = fresh_key();
      u_walker.hold(key, 1'b1);
      send(offset & 1, key);
      wait_walks(key, 1);
      cycles(4);

      // fill and second request, both two edges after their negedge
      @(negedge clk);
      if (offset < 0) begin
        send(1 - (offset & 1), key);
        repeat (-offset) @(negedge clk);
        u_walker.hold(key, 1'b0);
      end else begin
        u_walker.hold(key, 1'b0);
        repeat (offset) @(negedge clk);
        send(1 - (offset & 1), key);
      end
      drain(400);
    end
    u_walker.delay_min = 4;
    u_walker.delay_max = 24;
  endtask

  // ---------------------------------------------------------------- cold start with held fills
  task automatic test_cold();
    key_t keys [$];
    int   walks_before;
    int   accepted_before [2];
    setup_jobs();
    for (int index = 0; index < 12; index++) model.pool.push_back(fresh_key());
    streams(1'b1, 30);
    cycles(300);
    streams(1'b0);
    cycles(40);
    pulse_main_reset(0.37, 0.62, 40);
    wait_domain_up();
    write_job(JOB_MAIN, 1'b1, 12, 20);
    wait_main_up();
    drain();

    u_walker.delay_min        = 1000;
    u_walker.delay_max        = 1000;
    u_walker.outstanding_peak = 0;
    walks_before              = model.walk_count;
    accepted_before[0]        = u_req0.accepted_total;
    accepted_before[1]        = u_req1.accepted_total;
    for (int index = 0; index < 32; index++) keys.push_back(fresh_key());
    @(negedge clk);
    foreach (keys[index]) send(index / 16, keys[index]);

    // all 16 request-table entries of each port hold a request
    cycles(60);
    if (u_req0.accepted_total - accepted_before[0] != 16 || u_req1.accepted_total - accepted_before[1] != 16) begin
      model.fail($sformatf("ports held %0d and %0d requests with every fill held back, expected 16 each",
                           u_req0.accepted_total - accepted_before[0], u_req1.accepted_total - accepted_before[1]));
    end
    if (req0_ready || req1_ready) model.fail("a request ready stayed high with 16 requests held on its port");
    cycles(840);
    if (u_walker.outstanding_peak != MISS_QUEUE_DEPTH) begin
      model.fail($sformatf("%0d walks out at the peak, expected a full miss queue of %0d", u_walker.outstanding_peak, MISS_QUEUE_DEPTH));
    end
    drain(6000);
    if (model.walk_count - walks_before != 32) model.fail($sformatf("%0d walks for 32 keys", model.walk_count - walks_before));
    u_walker.delay_min = 4;
    u_walker.delay_max = 24;
    finish_test(1'b0);
  endtask

  // ---------------------------------------------------------------- migration
  task automatic test_migration();
    key_t           hot;
    key_t           delayed;
    key_t           neighbours [$];
    mapping_version version;
    mapping_version old_version;
    logic [31:0]    status;
    setup_jobs();
    for (int index = 0; index < 16; index++) model.pool.push_back(fresh_key());
    hot = model.pool[0];
    warm(model.pool);

    // migration in traffic with completions withheld
    u_cpl.withhold = 1'b1;
    streams(1'b1, 30);
    cycles(300);
    reg_write_refused(REG_MIGRATE_CONTROL, 32'h2);
    read_status(status);
    if (status[3:2] != PHASE_IDLE || status[4] || status[9:8] != 2'd0) model.fail($sformatf("refused commit changed STATUS to %08h", status));
    migrate_start(hot, fresh_mapping(), version);
    read_status(status);
    if (status[3:2] != PHASE_HELD || !status[4] || status[9:8] != 2'd1) model.fail($sformatf("STATUS %08h after the start", status));
    reg_write_refused(REG_MIGRATE_CONTROL, 32'h1);
    cycles(200);
    migrate_commit(version);
    cycles(100);
    read_status(status);
    if (status[3:2] != PHASE_DRAINING || !status[4]) model.fail($sformatf("STATUS %08h while completions are withheld", status));
    reg_write_refused(REG_MIGRATE_CONTROL, 32'h2);
    reg_write_refused(REG_MIGRATE_CONTROL, 32'h1);
    cycles(300);
    read_status(status);
    if (status[3:2] != PHASE_DRAINING || status[9:8] != 2'd1) model.fail($sformatf("STATUS %08h before the completions", status));
    if (model.outstanding_for_key(hot) == 0) model.fail("no request of the migrated key is waiting on the hold");
    u_cpl.withhold = 1'b0;
    wait_phase(PHASE_IDLE);
    read_status(status);
    if (status[4]) model.fail("hold still active after the migration");
    cycles(300);
    streams(1'b0);
    drain();

    // a walk delayed across a migration, then four fills to the same set
    delayed = key_in_set(1'b1, 8'h5a, 12'h9d2);
    for (int way = 0; way < 4; way++) neighbours.push_back(key_in_set(1'b1, 8'h5a, 12'(way * 64 + 17)));
    u_walker.hold(delayed, 1'b1);
    send(0, delayed);
    wait_walks(delayed, 1);
    old_version = model.current_version(delayed);
    migrate(delayed, fresh_mapping(), version);
    model.forbid(old_version);
    wait_phase(PHASE_IDLE);
    cycles(50);
    u_walker.hold(delayed, 1'b0);
    drain();
    foreach (neighbours[index]) send(index % 2, neighbours[index]);
    drain();
    send(0, delayed);
    send(1, delayed);
    drain();

    // four more migrations in traffic take the epoch round to where it was
    streams(1'b1, 30);
    for (int round = 0; round < 4; round++) begin
      migrate(model.pool[round + 1], fresh_mapping(), version);
      wait_phase(PHASE_IDLE);
    end
    read_status(status);
    if (status[9:8] != 2'd2) model.fail($sformatf("epoch %0d after six migrations", status[9:8]));
    streams(1'b0);
    drain();
    test_start_edge();
    test_migration_in_sweep();
    test_stale_install(1'b0);
    test_stale_install(1'b1);
    finish_test(1'b0);
  endtask

  // Warm keys of one bank for a stream that keeps that bank busy
  task automatic warm_bank(input bit bank, input logic [7:0] first_set, output key_t keys [$]);
    keys.delete();
    for (int index = 0; index < 8; index++) keys.push_back(key_in_set(bank, first_set + 8'(index), 12'(12'h6c1 + 2 * index)));
    warm(keys);
  endtask

  // ---------------------------------------------------------------- miss at the start edge
  // A cold key K of bank 0 is asked once on port 0 so that its miss is at
  // stage 7 or at stage 8 when the start of its migration takes effect.
  // Port 1 streams hits on bank 1, and the earliest of them answered in
  // the new epoch was accepted 3 edges before the start edge.
  //
  // The unit takes the start at the rising edge of pclk that ends the
  // APB setup phase, and its synchronizer samples the request at the
  // first rising edge of clk after that edge (a clk edge at the same
  // instant samples it before it rises). Counted from the setup phase,
  // the lead to the start edge therefore moves by a clk edge with the
  // phase of pclk against clk. Each trial foresees that sampling edge
  // from the times of the latest clk and pclk edges, as the setup phase
  // begins, and counts the clk edges to it; the lead is taken from that
  // edge. Each trial aims its request from the lead and the acceptance
  // offset of the trial before; trial 0 sends no request and gives the
  // first lead. The trials aim at 7 until it is reached, then at 8. If a
  // trial misses its aim while the lead moved, each further such miss
  // moves the aim by +1, -1, +2, -2 and 0 edges in turn, so that a lead
  // that alternates cannot dodge it. Once both are reached, the trials
  // aim at 9, 10 and 6 in turn until eight requests were placed. At most
  // 16 trials run.
  task automatic test_start_edge();
    localparam int TRIALS_MAX   = 16;
    localparam int REQUESTS_MIN = 8;
    localparam int WANTED [2]   = '{7, 8};
    localparam int AFTER [3]    = '{9, 10, 6};
    localparam int NUDGE [5]    = '{0, 1, -1, 2, -2};
    key_t           stream_keys [$];
    key_t           key;
    mapping_t       mapping;
    mapping_version version;
    logic [31:0]    status;
    int             lead;
    int             shift;
    int             aim;
    int             target;
    int             wait_edges;
    int             missed;
    int             requests;
    int             extra;
    int             setup_at;
    int             falls;
    int             start_edge;
    int             before_start;
    bit             reached [2];
    string          distances;

    // scrubber off, so that bank 0 grants the request at once
    reg_write(REG_CONTROL, 32'h0);
    warm_bank(1'b1, 8'hc0, stream_keys);
    model.pool_port1    = stream_keys;
    u_req1.stream       = 1'b1;
    u_req1.idle_percent = 0;
    u_cpl.valid_percent = 100;
    lead                = 0;
    shift               = 1;
    missed              = 0;
    requests            = 0;
    extra               = 0;
    reached             = '{1'b0, 1'b0};
    distances           = "";
    cycles(40);
    for (int trial = 0; trial < TRIALS_MAX; trial++) begin
      if (reached[0] && reached[1] && requests >= REQUESTS_MIN) break;
      key     = key_in_set(1'b0, 8'(8'hd0 + trial), 12'h4a5);
      mapping = fresh_mapping();
      migrate_registers(key, mapping);
      read_status(status);
      model.epoch_watch  = status[9:8] + 2'd1;
      model.epoch_from   = model.now;
      model.epoch_accept = '{NEVER, NEVER};

      // the distance this trial aims at
      target = reached[0] ? WANTED[1] : WANTED[0];
      if (!reached[0] || !reached[1]) aim = target + NUDGE[missed % 5];
      else                            aim = AFTER[extra++ % 3];

      // start, with the request timed from the clk edge that samples it
      fork
        migrate_start(key, mapping, version, 1'b1);
        begin
          realtime period;
          realtime sample_at;
          realtime rise;
          bit      high;
          wait (psel && pwrite && paddr == REG_MIGRATE_CONTROL);
          #0.001;
          setup_at  = model.now;
          period    = clk_rose_at[1] - clk_rose_at[0];
          sample_at = pclk_rose_at + pclk_period_ns;
          high      = $realtime < clk_rose_at[1] + period / 2.0;
          rise      = clk_rose_at[1] + period;
          falls     = high ? 1 : 0;
          while (rise < sample_at + 0.0001) begin
            rise += period;
            falls++;
          end
          wait_edges = falls + lead - aim - shift;
          if (wait_edges < 0) wait_edges = 0;
          if (trial > 0) begin
            repeat (wait_edges) @(negedge clk);
            send(0, key);
          end
        end
      join

      // start edge from the stream
      cycles(20);
      start_edge = model.epoch_accept[1] + 3;
      if (model.epoch_accept[1] == NEVER) model.fail("no hit of the stream was answered in the new epoch");
      if (trial > 0) begin
        before_start = start_edge - u_req0.last_accept;
        requests++;
        if (!reached[0] || !reached[1]) begin
          if (before_start == target) missed = 0;
          else if (start_edge - setup_at - falls != lead) missed++;
        end
        if (before_start == WANTED[0]) reached[0] = 1'b1;
        if (before_start == WANTED[1]) reached[1] = 1'b1;
        shift     = u_req0.last_accept - setup_at - wait_edges;
        distances = {distances, $sformatf(" %0d", before_start)};
        if (model.trace) model.note($sformatf("start edge %0d, request of the held key accepted %0d edges before, aimed at %0d",
                                              start_edge, before_start, aim));
      end
      lead = start_edge - setup_at - falls;

      // no walk request sent after the start
      if (u_walker.request_seen.exists(int'(key)) && u_walker.request_seen[int'(key)] > start_edge) begin
        model.fail($sformatf("walk request for the held key presented at %0d, after the start edge %0d",
                             u_walker.request_seen[int'(key)], start_edge));
      end
      migrate_commit(version);
      wait_phase(PHASE_IDLE);
    end

    model.epoch_from = NEVER;
    model.note($sformatf("start edge: the held key's requests were accepted these edges before it:%s", distances));
    if (!reached[0] || !reached[1]) model.fail("no miss met the start edge at stage 7 and at stage 8");
    u_req1.stream = 1'b0;
    drain();
    model.pool_port1.delete();
    u_cpl.valid_percent = 50;
    reg_write(REG_CONTROL, 32'h1);
  endtask

  // ---------------------------------------------------------------- migration behind a sweep
  // Each port keeps its own bank busy, so an invalidate-all sweep runs for
  // thousands of cycles. A start and a commit of a cached key land early in
  // the sweep, the drain ends at once, and the migration install must wait
  // for the start's invalidation, which waits for the sweep. STATUS then
  // shows the installing phase while the sweep still runs.
  task automatic test_migration_in_sweep();
    key_t           bank_keys [2][$];
    key_t           hot;
    key_t           single [$];
    mapping_t       mapping;
    mapping_version version;
    logic [31:0]    status;
    int             clear_time;
    bit             seen;

    // both banks busy, completions returned at once
    warm_bank(1'b0, 8'hc8, bank_keys[0]);
    warm_bank(1'b1, 8'hc8, bank_keys[1]);
    hot = key_in_set(1'b0, 8'hd9, 12'h3b7);
    single.push_back(hot);
    warm(single);
    model.pool_port0    = bank_keys[0];
    model.pool_port1    = bank_keys[1];
    u_cpl.valid_percent = 100;
    streams(1'b1);
    cycles(40);

    // sweep, start and commit
    mapping = fresh_mapping();
    migrate_registers(hot, mapping);
    reg_write(REG_COMMAND, 32'h1);
    migrate_start(hot, mapping, version, 1'b1);
    send(0, hot);
    send(1, hot);
    migrate_commit(version);

    // installing phase during the sweep
    seen = 1'b0;
    for (int poll = 0; poll < 20 && !seen; poll++) begin
      read_status(status);
      seen = status[STATUS_CLEAR_BIT] && status[3:2] == PHASE_INSTALLING;
    end
    if (!seen) model.fail("the migration never waited in the installing phase behind the sweep");

    wait_status_low(STATUS_CLEAR_BIT, clear_time);
    model.retire_all(clear_time);
    wait_phase(PHASE_IDLE);
    streams(1'b0);
    drain();
    send(0, hot);
    drain();
    model.pool_port0.delete();
    model.pool_port1.delete();
    u_cpl.valid_percent = 50;
  endtask

  // ---------------------------------------------------------------- stale mark on a waiting install
  // A sweep keeps the maintenance engine of the bank busy while the fill
  // of a cold key K arrives, so K's install waits for the engine. The
  // start of K's migration then marks the entry stale, and the install
  // must not be written. Four keys of the same bank miss while the sweep
  // still runs and take the freed miss-queue entry, with their fills held
  // until it ends.
  task automatic test_stale_install(input bit bank);
    key_t           bank_keys [2][$];
    key_t           key;
    key_t           others [$];
    mapping_t       mapping;
    mapping_version version;
    int             clear_time;
    int             waited;
    bit             fill_taken;

    // both banks busy, short walks
    warm_bank(1'b0, 8'he0, bank_keys[0]);
    warm_bank(1'b1, 8'he0, bank_keys[1]);
    key = key_in_set(bank, 8'hf1, 12'h2d3);
    for (int index = 0; index < 4; index++) others.push_back(key_in_set(bank, 8'hf2 + 8'(index), 12'(12'h2e5 + 2 * index)));
    model.pool_port0    = bank_keys[0];
    model.pool_port1    = bank_keys[1];
    u_walker.delay_min  = 1;
    u_walker.delay_max  = 2;
    streams(1'b1);
    cycles(40);

    // K misses after the sweep's stale mark, and its fill is taken
    mapping = fresh_mapping();
    migrate_registers(key, mapping);
    reg_write(REG_COMMAND, 32'h1);
    send(1, key);
    fill_taken = 1'b0;
    for (waited = 0; waited < 200 && !fill_taken; waited++) begin
      @(posedge clk);
      fill_taken = model.walks_for(key) == 1;
      foreach (u_walker.walks[index]) if (u_walker.walks[index].key == key) fill_taken = 1'b0;
    end
    if (!fill_taken) model.fail("the fill of the key to migrate was not taken during the sweep");

    // start, then misses that reuse the entry
    migrate_start(key, mapping, version, 1'b1);
    foreach (others[index]) begin
      u_walker.hold(others[index], 1'b1);
      send(1, others[index]);
    end
    foreach (others[index]) wait_walks(others[index], 1);

    // fills after the sweep, then the commit
    wait_status_low(STATUS_CLEAR_BIT, clear_time);
    model.retire_all(clear_time);
    cycles(20);
    foreach (others[index]) u_walker.hold(others[index], 1'b0);
    migrate_commit(version);
    wait_phase(PHASE_IDLE);
    streams(1'b0);
    drain();

    // every key asked again
    foreach (others[index]) send(0, others[index]);
    send(0, key);
    drain();
    model.pool_port0.delete();
    model.pool_port1.delete();
    u_walker.delay_min = 4;
    u_walker.delay_max = 24;
  endtask

  // ---------------------------------------------------------------- acceptance stop at the epoch limit
  task automatic test_epoch_limit();
    int          accepted;
    int          quiet;
    logic [31:0] value;
    setup_jobs();
    for (int index = 0; index < 4; index++) begin
      model.pool_port0.push_back(key_in_set(1'b0, 8'(16 + 40 * index), 12'(index * 8 + 1)));
      model.pool_port1.push_back(key_in_set(1'b1, 8'(24 + 40 * index), 12'(index * 8 + 2)));
    end
    warm(model.pool_port0);
    warm(model.pool_port1);
    u_cpl.withhold = 1'b1;
    streams(1'b1);

    quiet    = 0;
    accepted = 0;
    while (quiet < 200) begin
      cycles(50);
      if (u_req0.accepted_total + u_req1.accepted_total == accepted) quiet += 50;
      else quiet = 0;
      accepted = u_req0.accepted_total + u_req1.accepted_total;
    end
    if (model.outstanding_count() > 0) model.fail("requests left unanswered at the epoch limit");
    reg_read(REG_EPOCH_COUNT0, value);
    model.note($sformatf("acceptance stopped with EPOCH_COUNT0 %0d", value));
    if (value != model.elements[0]) model.fail($sformatf("EPOCH_COUNT0 %0d, expected %0d", value, model.elements[0]));
    if (value < EPOCH_STOP) model.fail($sformatf("acceptance stopped at a count of %0d", value));

    // release a few completions and acceptance must resume
    streams(1'b0);
    accepted       = u_req0.accepted_total + u_req1.accepted_total;
    u_cpl.withhold = 1'b0;
    while (model.elements[0] > int'(EPOCH_STOP) - 100) @(posedge clk);
    u_cpl.withhold = 1'b1;
    cycles(50);
    if (u_req0.accepted_total + u_req1.accepted_total != accepted + 2) model.fail("acceptance did not resume after completions");
    model.note("acceptance resumed");
    finish_test(1'b0);
  endtask

  // ---------------------------------------------------------------- invalidation
  task automatic test_invalidate();
    key_t           key;
    key_t           cached;
    key_t           second;
    key_t           keys [$];
    int             walks [$];
    mapping_version old_version;
    setup_jobs();

    // invalidate-key with a fill delayed across it
    key = fresh_key();
    u_walker.hold(key, 1'b1);
    send(0, key);
    wait_walks(key, 1);
    old_version = model.current_version(key);
    void'(model.set_mapping(key, fresh_mapping(), 1'b0, model.now));
    invalidate_key(key);
    model.forbid(old_version);
    u_walker.hold(key, 1'b0);
    drain();
    if (model.walks_for(key) != 2) model.fail($sformatf("stale fill: key walked %0d times, expected 2", model.walks_for(key)));
    send(1, key);
    drain();

    // invalidate-key of a cached key in traffic, two writes back to back
    for (int index = 0; index < 8; index++) model.pool.push_back(fresh_key());
    cached = model.pool[0];
    second = model.pool[1];
    warm(model.pool);
    streams(1'b1, 20);
    cycles(200);
    void'(model.set_mapping(cached, fresh_mapping(), 1'b0, model.now));
    void'(model.set_mapping(second, fresh_mapping(), 1'b0, model.now));
    reg_write(REG_INVALIDATE_KEY, {6'd0, cached});
    invalidate_key(second);
    model.retire_key(cached, u_apb.last_end);
    cycles(300);
    streams(1'b0);
    drain();

    // invalidate-all with a fill delayed across it
    key = fresh_key();
    u_walker.hold(key, 1'b1);
    send(1, key);
    wait_walks(key, 1);
    old_version = model.current_version(key);
    void'(model.set_mapping(key, fresh_mapping(), 1'b0, model.now));
    foreach (model.pool[index]) walks.push_back(model.walks_for(model.pool[index]));
    invalidate_all();
    model.forbid(old_version);
    u_walker.hold(key, 1'b0);
    drain();
    if (model.walks_for(key) != 2) model.fail($sformatf("stale fill after invalidate-all: %0d walks", model.walks_for(key)));
    foreach (model.pool[index]) send(index % 2, model.pool[index]);
    drain();
    foreach (model.pool[index]) begin
      if (model.walks_for(model.pool[index]) == walks[index]) model.fail("a key was still cached after invalidate-all");
    end

    // a key invalidation issued while invalidate-all sweeps the tag words,
    // then keys of the last sets asked as soon as STATUS shows the sweep over
    keys.delete();
    for (int index = 0; index < 4; index++) keys.push_back(key_in_set(1'(index % 2), 8'(8'hfc + index), 12'(index * 9 + 4)));
    warm(keys);
    foreach (keys[index]) void'(model.set_mapping(keys[index], fresh_mapping(), 1'b0, model.now));
    reg_write(REG_COMMAND, 32'h1);
    reg_write(REG_INVALIDATE_KEY, {6'd0, keys[0]});
    begin
      int clear_time;
      wait_status_low(STATUS_CLEAR_BIT, clear_time);
      wait_status_low(STATUS_PENDING_BIT, clear_time);
      model.retire_all(clear_time);
    end
    foreach (keys[index]) send(index % 2, keys[index]);
    drain();

    // stale fill with fault set: stale wins, also for a request that joined
    // the stale entry after the invalidation ended
    key         = fresh_key();
    old_version = model.define(key, default_mapping(key), 1'b1);
    u_walker.hold(key, 1'b1);
    send(0, key);
    wait_walks(key, 1);
    void'(model.set_mapping(key, fresh_mapping(), 1'b0, model.now));
    invalidate_key(key);
    model.forbid(old_version);
    send(1, key);
    cycles(30);
    if (model.outstanding_for_key(key) != 2) model.fail("the second request of the stale entry was not waiting");
    u_walker.hold(key, 1'b0);
    drain();
    if (model.walks_for(key) != 2) model.fail($sformatf("stale faulty fill: %0d walks", model.walks_for(key)));
    finish_test(1'b0);
  endtask

  // ---------------------------------------------------------------- ECC
  task automatic test_ecc();
    key_t           set_a [$];
    key_t           set_b [$];
    key_t           set_c [$];
    key_t           set_d [$];
    key_t           warm_keys [$];
    key_t           planted_tag;
    key_t           planted_data;
    key_t           probes [$];
    mapping_version version;
    int             walks_before;
    setup_jobs();
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_SCRUB_INTERVAL, 32'h0);
    for (int way = 0; way < 4; way++) begin
      set_a.push_back(key_in_set(1'b0, 8'h31, 12'(way * 32 + 9)));
      set_b.push_back(key_in_set(1'b1, 8'h42, 12'(way * 32 + 11)));
      set_c.push_back(key_in_set(1'b0, 8'h53, 12'(way * 32 + 13)));
      set_d.push_back(key_in_set(1'b1, 8'h64, 12'(way * 32 + 15)));
    end
    for (int way = 0; way < 3; way++) begin
      warm_keys.push_back(set_a[way]);
      warm_keys.push_back(set_b[way]);
      warm_keys.push_back(set_c[way]);
      warm_keys.push_back(set_d[way]);
    end
    warm(warm_keys);
    check_error_counts(0, 0, 0, "before injection");

    // single flip in a tag field, found by lookups
    arm_injection(1'b0, 64'h20);
    send(0, set_a[3]);
    drain();
    check_injection_used();
    clear_error_counts();
    for (int way = 0; way < 4; way++) begin
      send(way % 2, set_a[way]);
      drain();
    end
    check_error_counts(4, 0, 0, "single tag flip, four lookups");

    // double flip in a tag field: invalidated and fetched again
    clear_error_counts();
    arm_injection(1'b0, 64'h808);
    walks_before = model.walks_for(set_b[3]);
    send(1, set_b[3]);
    drain();
    check_injection_used();
    if (model.walks_for(set_b[3]) != walks_before + 2) model.fail("double tag flip was not fetched again");
    check_error_counts(0, 0, 1, "double tag flip");

    // single flip in a data word, found by lookups
    arm_injection(1'b1, 64'h80);
    send(0, set_c[3]);
    drain();
    check_injection_used();
    clear_error_counts();
    for (int step = 0; step < 3; step++) begin
      send(step % 2, set_c[3]);
      drain();
    end
    check_error_counts(0, 3, 0, "single data flip, three lookups");

    // double flip in a data word
    clear_error_counts();
    arm_injection(1'b1, 64'h0000_0100_0000_0004);
    walks_before = model.walks_for(set_d[3]);
    send(1, set_d[3]);
    drain();
    check_injection_used();
    if (model.walks_for(set_d[3]) != walks_before + 2) model.fail("double data flip was not fetched again");
    check_error_counts(0, 0, 1, "double data flip");

    // words planted by migration installs, which no lookup reads
    planted_tag  = key_in_set(1'b0, 8'h75, 12'h1a3);
    planted_data = key_in_set(1'b1, 8'h86, 12'h2b4);
    arm_injection(1'b0, 64'h202);
    migrate(planted_tag, fresh_mapping(), version);
    wait_phase(PHASE_IDLE);
    check_injection_used();
    arm_injection(1'b1, 64'h2000);
    migrate(planted_data, fresh_mapping(), version);
    wait_phase(PHASE_IDLE);
    check_injection_used();

    // the scrubber finds the four words left: tag single, two data singles, tag double
    clear_error_counts();
    reg_write(REG_CONTROL, 32'h1);
    cycles(1500);
    reg_write(REG_CONTROL, 32'h0);
    cycles(20);
    check_error_counts(1, 2, 1, "first scrub sweeps");
    clear_error_counts();
    reg_write(REG_CONTROL, 32'h1);
    cycles(1500);
    reg_write(REG_CONTROL, 32'h0);
    check_error_counts(0, 0, 0, "scrub sweeps after the write-back");
    walks_before = model.walks_for(planted_tag);
    send(0, set_a[3]);
    send(1, planted_data);
    drain();
    send(0, set_c[3]);
    send(1, planted_tag);
    drain();
    check_error_counts(0, 0, 0, "lookups after the write-back");
    if (model.walks_for(planted_tag) != walks_before + 1) model.fail("the scrubbed uncorrectable way was not fetched again");

    // single flips over the code positions of both words, found by
    // lookups and then written back by the scrubber
    for (int step = 0; step < 12; step++) begin
      probes.push_back(key_in_set(1'(step % 2), 8'(8'ha0 + step), 12'(step * 3 + 100)));
      if (step % 3 == 2) arm_injection(1'b0, 64'd1 << ((step * 7) % 25));
      else arm_injection(1'b1, 64'd1 << ((step * 11 + 3) % 64));
      send(step % 2, probes[step]);
      drain();
      check_injection_used();
      send(step % 2, probes[step]);
      drain();
    end
    // a flipped data word in every way of one set of each bank
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < 2; bank++) begin
        probes.push_back(key_in_set(1'(bank), 8'(8'hb0 + bank), 12'(way * 17 + 40)));
        arm_injection(1'b1, 64'd1 << (way + 35));
        send(bank, probes[probes.size() - 1]);
        drain();
        check_injection_used();
      end
    end
    foreach (probes[index]) send(index % 2, probes[index]);
    drain();
    clear_error_counts();
    reg_write(REG_CONTROL, 32'h1);
    cycles(1500);
    reg_write(REG_CONTROL, 32'h0);
    check_error_counts(4, 16, 0, "scrub sweeps after the flips over all positions");
    clear_error_counts();
    foreach (probes[index]) send(index % 2, probes[index]);
    drain();
    check_error_counts(0, 0, 0, "lookups after the scrubber wrote the flips back");
    test_busy_banks();
    test_code_positions();
    finish_test(1'b1);
  endtask

  // A single flip at each position of the data word (64) and of the coded
  // tag field (25), in each way of both banks. One set takes one position
  // in all four ways, and each install is answered by a lookup of its own
  // way. The miss and the hit of the key installed into way k read k and
  // k + 1 flipped data words, so a set counts 16 data corrections. An
  // install rewrites the tag fields of the other ways corrected, so a
  // flipped tag field is read only by its own hit and by the next miss,
  // and a set counts 7 tag corrections.
  task automatic test_code_positions();
    key_t        key;
    logic [63:0] mask;
    logic [63:0] mask_written;
    int          positions;
    int          sets [2];

    // scrubber off, short walks
    reg_write(REG_CONTROL, 32'h0);
    u_walker.delay_min = 1;
    u_walker.delay_max = 2;
    clear_error_counts();
    mask_written = '1;
    sets         = '{0, 0};
    for (int target = 0; target < 2; target++) begin
      positions = target ? 64 : 25;
      for (int position = 0; position < positions; position++) begin
        mask = 64'd1 << position;
        if (mask[31:0] != mask_written[31:0]) reg_write(REG_INJECT_MASK_LO, mask[31:0]);
        if (mask[63:32] != mask_written[63:32]) reg_write(REG_INJECT_MASK_HI, mask[63:32]);
        mask_written = mask;
        for (int bank = 0; bank < 2; bank++) begin
          for (int way = 0; way < 4; way++) begin
            key = key_in_set(1'(bank), 8'((target ? 8'h40 : 8'h80) + position), 12'(12'h800 + 2 * way));
            reg_write(REG_INJECT_CONTROL, {30'd0, 1'(target), 1'b1});
            send(bank, key);
            drain();
            if (model.walks_for(key) != 1) model.fail($sformatf("key with a flip at position %0d walked %0d times", position, model.walks_for(key)));
          end
          sets[target]++;
        end
      end
    end

    check_injection_used();
    check_error_counts(7 * sets[0], 16 * sets[1], 0, "single flips at every position of every way");
    u_walker.delay_min = 4;
    u_walker.delay_max = 24;
  endtask

  // A forced scrub read takes the bank from a stream of hits that asks it
  // in every cycle, and every later hit of that port is answered one cycle
  // later. The first hits answered after 10, 11 and 12 cycles therefore
  // mark the first three forced reads of the bank. The first is due
  // SCRUB_INTERVAL cycles after the scrubber is enabled, and the others
  // follow at most SCRUB_INTERVAL cycles apart. Any other access that
  // takes the bank only brings a mark earlier.
  task automatic check_forced_reads(input int enabled_at, input int interval);
    int forced_at [1:3];
    for (int bank = 0; bank < 2; bank++) begin
      for (int extra = 1; extra <= 3; extra++) begin
        forced_at[extra] = (model.slow_accept[bank][extra] < 0) ? NEVER : model.slow_accept[bank][extra] + 4;
      end
      if (model.trace) model.note($sformatf("bank %0d forced scrub reads at %0d %0d %0d, scrubber enabled by %0d",
                                            bank, forced_at[1], forced_at[2], forced_at[3], enabled_at));
      if (forced_at[1] > enabled_at + interval + 8) begin
        model.fail($sformatf("bank %0d gave no forced scrub read within %0d cycles of enabling the scrubber", bank, interval + 8));
      end else if (forced_at[2] - forced_at[1] > interval || forced_at[3] - forced_at[2] > interval) begin
        model.fail($sformatf("bank %0d forced scrub reads %0d and %0d cycles apart, SCRUB_INTERVAL is %0d",
                             bank, forced_at[2] - forced_at[1], forced_at[3] - forced_at[2], interval));
      end
    end
  endtask

  // Each port asks its own bank for a new lookup in every cycle, so scrub
  // reads, installs, invalidations and replays get a bank only by waiting
  // 16 cycles or by the forced scrub read.
  task automatic test_busy_banks();
    key_t           busy [2][$];
    key_t           cold [2][$];
    key_t           planted;
    mapping_version version;
    int             clear_time;
    int             enabled_at;
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 8; index++) begin
        busy[bank].push_back(key_in_set(1'(bank), 8'(8'he8 + index), 12'(index * 5 + bank + 1)));
        cold[bank].push_back(key_in_set(1'(bank), 8'(8'h30 + index), 12'(index * 5 + bank + 3)));
      end
      warm(busy[bank]);

      // Three planted sets spread over the bank, so that whatever set the
      // scrubber starts from, one lies at least 160 forced reads ahead.
      for (int place = 0; place < 3; place++) begin
        planted = key_in_set(1'(bank), 8'(8'h09 + 80 * place + bank), 12'(12'h5e7 + place));
        arm_injection(1'b1, 64'd1 << (20 + 16 * bank + place));
        migrate(planted, fresh_mapping(), version);
        wait_phase(PHASE_IDLE);
        check_injection_used();
      end
    end
    model.pool_port0 = busy[0];
    model.pool_port1 = busy[1];

    // forced scrub reads alone find the planted words; the scrubber is
    // turned on and off only while both banks are busy
    clear_error_counts();
    reg_write(REG_SCRUB_INTERVAL, 32'd16);
    streams(1'b1);
    cycles(50);

    // first three forced reads of each bank
    model.slow_accept = '{'{-1, -1, -1}, '{-1, -1, -1}};
    model.slow_from   = model.now;
    reg_write(REG_CONTROL, 32'h1);
    enabled_at = u_apb.last_end;
    cycles(3 * 16 + 30);
    model.slow_from = NEVER;
    check_forced_reads(enabled_at, 16);

    // Cold misses every 37 cycles, whose installs and replays take the bank
    // after waiting, so that some meet a forced read that is due. A forced
    // read put off in this way must still be given, or the planted words
    // are not all found.
    for (int index = 0; index < 40; index++) begin
      send(index % 2, key_in_set(1'(index % 2), 8'(8'h60 + index / 2), 12'h1d5));
      cycles(37);
    end
    cycles(4400 - 78 - 40 * 37);
    reg_write(REG_CONTROL, 32'h0);
    streams(1'b0);
    drain();
    check_error_counts(0, 6, 0, "forced scrub reads of busy banks");

    // misses whose installs and replays must age to get the bank, and a
    // stale mark that meets an install still waiting for the bank
    streams(1'b1);
    for (int index = 0; index < 4; index++) begin
      for (int bank = 0; bank < 2; bank++) begin
        u_walker.hold(cold[bank][index], 1'b1);
        send(bank, cold[bank][index]);
      end
    end
    cycles(200);
    for (int index = 0; index < 3; index++) begin
      for (int bank = 0; bank < 2; bank++) u_walker.hold(cold[bank][index], 1'b0);
    end
    cycles(10);
    for (int bank = 0; bank < 2; bank++) begin
      u_walker.hold(cold[bank][3], 1'b0);
      void'(model.set_mapping(cold[bank][3], fresh_mapping(), 1'b0, model.now));
    end
    cycles(8);
    for (int bank = 0; bank < 2; bank++) invalidate_key(cold[bank][3]);
    cycles(400);

    // invalidate-all while bank 0 stays busy and bank 1 goes idle, so that
    // the two sweeps end far apart
    u_req1.stream = 1'b0;
    for (int index = 0; index < 8; index++) void'(model.set_mapping(busy[0][index], fresh_mapping(), 1'b0, model.now));
    invalidate_all();
    cycles(300);

    // two key invalidations behind a slow sweep: the second waits
    for (int index = 0; index < 2; index++) void'(model.set_mapping(busy[0][index], fresh_mapping(), 1'b0, model.now));
    reg_write(REG_COMMAND, 32'h1);
    reg_write(REG_INVALIDATE_KEY, {6'd0, busy[0][0]});
    reg_write(REG_INVALIDATE_KEY, {6'd0, busy[0][1]});
    wait_status_low(STATUS_CLEAR_BIT, clear_time);
    wait_status_low(STATUS_PENDING_BIT, clear_time);
    model.retire_all(clear_time);
    cycles(300);
    streams(1'b0);
    drain();
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 8; index++) send(1 - bank, cold[bank][index]);
    end
    drain();
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_SCRUB_INTERVAL, 32'h400);
    model.pool_port0.delete();
    model.pool_port1.delete();
  endtask

  // ---------------------------------------------------------------- main reset alone
  task automatic test_reset_main();
    real         offsets [5];
    logic [31:0] value;
    bit          error;
    key_t        late_key;
    logic [4:0]  late_id;
    bit          have_late;
    setup_jobs();
    for (int set = 0; set < 8; set++) begin
      for (int way = 0; way < 8; way++) model.pool.push_back(key_in_set(1'(set), 8'(set * 29 + 3), 12'(way * 16 + set)));
    end
    u_walker.delay_min  = 40;
    u_walker.delay_max  = 120;
    u_cpl.valid_percent = 10;
    streams(1'b1, 30);
    cycles(600);

    // rst_n alone with walks and completions outstanding
    have_late = 1'b0;
    foreach (u_walker.walks[index]) begin
      if (!have_late && !u_walker.walks[index].unmatched) begin
        late_key  = u_walker.walks[index].key;
        late_id   = u_walker.walks[index].id;
        have_late = 1'b1;
      end
    end
    if (!have_late || u_cpl.idle()) model.fail("no walk or completion outstanding before the reset");
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    discard_main();
    u_req0.first_accept = -1;
    u_req1.first_accept = -1;
    u_walker.inject_fill(late_id, late_key, 1'b0);
    u_cpl.inject(2'd0);
    repeat (10) @(posedge pclk);
    u_apb.read(REG_DOMAIN, value, error);
    if (error || value[0]) model.fail($sformatf("DOMAIN %08h (error %0d) while the main domain is in reset", value, error));
    u_apb.read(REG_CONTROL, value, error);
    if (!error) model.fail("main-domain register read in reset did not end with PSLVERR");
    if (u_apb.last_cycles > 2) model.fail($sformatf("main-domain access in reset took %0d cycles", u_apb.last_cycles));
    @(posedge clk);
    #(clk_period_ns * 0.6);
    rst_n = 1'b1;
    wait_domain_up();
    write_job(JOB_MAIN, 1'b1, 12, 20);
    if (u_checks.up) model.fail("bench: the JOB write ended after the readies rose");
    read_status(value);
    if (!u_checks.up && !value[STATUS_CLEAR_BIT]) model.fail($sformatf("STATUS %08h during the tag clear after reset", value));
    wait_main_up();
    @(negedge clk);
    if (u_req0.first_accept != u_checks.ready_rise_edge || u_req1.first_accept != u_checks.ready_rise_edge) begin
      model.fail($sformatf("a request waiting across the reset was taken at %0d and %0d, ready rose at %0d",
                           u_req0.first_accept, u_req1.first_accept, u_checks.ready_rise_edge));
    end
    if (model.fill_dropped_expected != 1 || model.completion_dropped_expected != 1) begin
      model.fail("the late fill or completion was not taken in the first cycle of ready");
    end
    cycles(400);
    reg_check(REG_COUNT_FILL_DROPPED, 32'd1, "COUNT_FILL_DROPPED after a late fill");
    reg_check(REG_COUNT_COMPL_DROPPED, 32'd1, "COUNT_COMPLETION_DROPPED after a late completion");

    // rst_n at several points of a cycle with every valid high
    offsets                    = '{0.1, 0.3, 0.5, 0.7, 0.9};
    u_walker.keep_across_reset = 1'b1;
    u_cpl.keep_across_reset    = 1'b1;
    streams(1'b1, 0);
    foreach (offsets[index]) begin
      @(negedge clk);
      other_key_fill();
      u_cpl.inject(2'(index));
      pulse_main_reset(offsets[index], 1.0 - offsets[index], 4 + index);
      wait_domain_up();
      write_job(JOB_MAIN, 1'b1, 12, 20);
      wait_main_up();
      cycles(60);
      reg_check(REG_COUNT_FILL_DROPPED, 32'(model.fill_dropped_expected), "COUNT_FILL_DROPPED after a reset with a fill waiting");
      reg_check(REG_COUNT_COMPL_DROPPED, 32'(model.completion_dropped_expected), "COUNT_COMPLETION_DROPPED after a reset with a completion waiting");
    end
    u_walker.keep_across_reset = 1'b0;
    u_cpl.keep_across_reset    = 1'b0;
    streams(1'b1, 30);
    cycles(300);

    // test mode: the reset ports drive the resets directly, without waiting for an edge
    test_mode = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID in test mode");
    reg_check(REG_SCRUB_INTERVAL, 32'h400, "SCRUB_INTERVAL in test mode");
    @(posedge pclk);
    #(pclk_period_ns * 0.5);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(pclk_period_ns * 0.5);
    presetn = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID after presetn in test mode");
    @(posedge clk);
    #(clk_period_ns * 0.5);
    rst_n = 1'b0;
    #(clk_period_ns * 0.1);
    if (req0_ready || req1_ready || fill_rsp_ready || cpl0_ready || cpl1_ready) model.fail("a ready stayed high in test mode with rst_n low");
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    discard_main();
    cycles(4);
    #(clk_period_ns * 0.5);
    rst_n = 1'b1;
    cycles(8);
    #(clk_period_ns * 0.5);
    test_mode = 1'b0;
    wait_domain_up();
    write_job(JOB_MAIN, 1'b1, 12, 20);
    wait_main_up();
    cycles(300);
    finish_test(1'b0);
  endtask

  function automatic void other_key_fill();
    key_t key;
    key.job   = 6'h3e;
    key.vnode = 20'(random.next());
    u_walker.inject_fill(5'(random.below(16)), key, 1'b0);
  endfunction

  // ---------------------------------------------------------------- APB reset alone
  task automatic test_reset_apb();
    real         offsets [5];
    logic [31:0] value;
    logic [31:0] base_values [$];
    logic [31:0] read_data;
    bit          error;
    int          kind;
    setup_jobs();
    write_job(6'd7, 1'b1, 9, 13);
    reg_write(REG_SCRUB_INTERVAL, 32'h0123);
    reg_write(REG_MIGRATE_BASE, 32'h5a5a_0001);
    base_values.push_back(32'h5a5a_0001);
    for (int index = 0; index < 16; index++) model.pool.push_back(fresh_key());
    streams(1'b1, 20);
    cycles(200);

    offsets = '{1.3, 3.7, 5.1, 7.9, 9.4};
    foreach (offsets[index]) begin
      kind                     = index;
      u_apb.hold_through_reset = 1'b1;
      fork
        begin
          logic [31:0] data;
          bit          failed;
          case (kind)
            0: u_apb.read(REG_STATUS, data, failed);
            1: u_apb.write(REG_MIGRATE_BASE, 32'hc0de_0000 + 32'(index), failed);
            2: u_apb.read(REG_ID, data, failed);
            3: u_apb.read(REG_JOB0 + 12'd28, data, failed);
            default: u_apb.write(REG_SCRUB_INTERVAL, 32'h0123, failed);
          endcase
        end
      join_none
      if (kind == 1) base_values.push_back(32'hc0de_0000 + 32'(index));
      @(posedge pclk);
      @(posedge pclk);
      #(offsets[index]);
      presetn = 1'b0;
      wait (!u_apb.busy);
      repeat (5) @(posedge pclk);
      #(10.0 - offsets[index]);
      presetn                  = 1'b1;
      u_apb.hold_through_reset = 1'b0;
      u_apb.read(REG_SCRUB_INTERVAL, value, error);
      if (error || value != 32'h0123) model.fail($sformatf("first access after presetn: SCRUB_INTERVAL %08h, error %0d", value, error));
      reg_read(REG_MIGRATE_BASE, read_data);
      if (!(read_data inside {base_values})) model.fail($sformatf("MIGRATE_BASE reads %08h after an abandoned write", read_data));
      base_values.delete();
      base_values.push_back(read_data);
      cycles(100);
    end
    reg_check(REG_JOB0 + 12'd28, job_word(1'b1, 9, 13), "JOB7 after APB resets");
    reg_check(REG_CONTROL, 32'h1, "CONTROL after APB resets");
    reg_check(REG_ID, ID_VALUE, "ID after APB resets");
    finish_test(1'b0);
  endtask

  // ---------------------------------------------------------------- registers
  task automatic test_registers();
    logic [31:0] value;
    bit          error;
    logic [11:0] unlisted [12];
    logic [11:0] read_only [7];
    int          node_bits;

    // reset values and first-cycle answers of the local registers
    reg_check(REG_ID, ID_VALUE, "ID");
    if (u_apb.last_cycles != 1) model.fail($sformatf("ID answered after %0d access cycles", u_apb.last_cycles));
    reg_check(REG_DOMAIN, 32'h1, "DOMAIN");
    if (u_apb.last_cycles != 1) model.fail($sformatf("DOMAIN answered after %0d access cycles", u_apb.last_cycles));
    reg_check(REG_CONTROL, 32'h1, "CONTROL reset value");
    reg_check(REG_SCRUB_INTERVAL, 32'h400, "SCRUB_INTERVAL reset value");
    reg_check(REG_STATUS, 32'h0, "STATUS reset value");
    reg_check(REG_MIGRATE_KEY, 32'h0, "MIGRATE_KEY reset value");
    reg_check(REG_MIGRATE_MAP, 32'h0, "MIGRATE_MAP reset value");
    reg_check(REG_MIGRATE_BASE, 32'h0, "MIGRATE_BASE reset value");
    reg_check(REG_MIGRATE_CONTROL, 32'h0, "MIGRATE_CONTROL reset value");
    for (int epoch = 0; epoch < 4; epoch++) reg_check(REG_EPOCH_COUNT0 + 12'(4 * epoch), 32'h0, "EPOCH_COUNT reset value");
    reg_check(REG_INJECT_CONTROL, 32'h0, "INJECT_CONTROL reset value");
    reg_check(REG_INJECT_MASK_LO, 32'h0, "INJECT_MASK_LO reset value");
    reg_check(REG_INJECT_MASK_HI, 32'h0, "INJECT_MASK_HI reset value");
    check_error_counts(0, 0, 0, "reset");
    reg_check(REG_COUNT_FILL_DROPPED, 32'h0, "COUNT_FILL_DROPPED reset value");
    reg_check(REG_COUNT_COMPL_DROPPED, 32'h0, "COUNT_COMPLETION_DROPPED reset value");

    // writable fields
    reg_write(REG_CONTROL, 32'hffff_fffe);
    reg_check(REG_CONTROL, 32'h0, "CONTROL after writing 0xfffffffe");
    reg_write(REG_CONTROL, 32'hffff_ffff);
    reg_check(REG_CONTROL, 32'h1, "CONTROL after writing ones");
    reg_write(REG_SCRUB_INTERVAL, 32'hffff_abcd);
    reg_check(REG_SCRUB_INTERVAL, 32'h0000_abcd, "SCRUB_INTERVAL");
    reg_write(REG_SCRUB_INTERVAL, 32'h400);
    reg_write(REG_MIGRATE_KEY, 32'hffff_ffff);
    reg_check(REG_MIGRATE_KEY, 32'h03ff_ffff, "MIGRATE_KEY");
    reg_write(REG_MIGRATE_MAP, 32'hffff_ffff);
    reg_check(REG_MIGRATE_MAP, 32'h01ff_ffff, "MIGRATE_MAP");
    reg_write(REG_MIGRATE_BASE, 32'hdead_beef);
    reg_check(REG_MIGRATE_BASE, 32'hdead_beef, "MIGRATE_BASE");
    reg_write(REG_INJECT_MASK_LO, 32'h1234_5678);
    reg_check(REG_INJECT_MASK_LO, 32'h1234_5678, "INJECT_MASK_LO");
    reg_write(REG_INJECT_MASK_HI, 32'h9abc_def0);
    reg_check(REG_INJECT_MASK_HI, 32'h9abc_def0, "INJECT_MASK_HI");
    reg_write(REG_INJECT_CONTROL, 32'hffff_fffe);
    reg_check(REG_INJECT_CONTROL, 32'h2, "INJECT_CONTROL");
    reg_write(REG_INJECT_CONTROL, 32'h0);
    reg_write(REG_INJECT_MASK_LO, 32'h0);
    reg_write(REG_INJECT_MASK_HI, 32'h0);

    // byte address bits 1 and 0 are ignored
    reg_check(REG_SCRUB_INTERVAL | 12'h3, 32'h400, "SCRUB_INTERVAL at byte address 0x107");
    reg_write(REG_MIGRATE_BASE | 12'h2, 32'h0);
    reg_check(REG_MIGRATE_BASE, 32'h0, "MIGRATE_BASE written at byte address 0x12a");
    reg_write(REG_MIGRATE_KEY, 32'h0);
    reg_write(REG_MIGRATE_MAP, 32'h0);

    // read-only registers refuse writes and keep their value
    read_only = '{REG_ID, REG_DOMAIN, REG_STATUS, REG_EPOCH_COUNT0, REG_EPOCH_COUNT0 + 12'd4,
                  REG_EPOCH_COUNT0 + 12'd8, REG_EPOCH_COUNT0 + 12'd12};
    foreach (read_only[index]) reg_write_refused(read_only[index], 32'hffff_ffff);
    reg_check(REG_ID, ID_VALUE, "ID after a refused write");
    reg_check(REG_STATUS, 32'h0, "STATUS after a refused write");
    reg_check(REG_EPOCH_COUNT0, 32'h0, "EPOCH_COUNT0 after a refused write");

    // counters are cleared by any write and refuse none
    reg_write(REG_COUNT_TAG_CORRECTED, 32'hffff_ffff);
    reg_write(REG_COUNT_FILL_DROPPED, 32'h1);
    reg_write(REG_COUNT_COMPL_DROPPED, 32'h0);

    // write-only registers take writes
    reg_write(REG_COMMAND, 32'h0);
    reg_write(REG_INVALIDATE_KEY, 32'h0000_0000);
    reg_write(REG_MIGRATE_CONTROL, 32'h0);
    reg_check(REG_MIGRATE_CONTROL, 32'h0, "MIGRATE_CONTROL after writing 0");
    reg_write_refused(REG_MIGRATE_CONTROL, 32'h2);

    // addresses not listed
    unlisted = '{12'h008, 12'h00c, 12'h0fc, 12'h114, 12'h118, 12'h11c, 12'h14c, 12'h164, 12'h200, 12'h3fc, 12'h500, 12'hffc};
    foreach (unlisted[index]) begin
      u_apb.read(unlisted[index], value, error);
      if (!error) model.fail($sformatf("read of unlisted address %03h did not end with PSLVERR", unlisted[index]));
      u_apb.write(unlisted[index], 32'hffff_ffff, error);
      if (!error) model.fail($sformatf("write of unlisted address %03h did not end with PSLVERR", unlisted[index]));
    end
    reg_check(REG_CONTROL, 32'h1, "CONTROL after unlisted writes");

    // every job entry, with node counts above 20 stored as 20
    for (int job = 0; job < JOBS; job++) begin
      node_bits = (job * 7) % 32;
      write_job(6'(job), 1'(job % 3 != 0), (job * 5) % 64, node_bits);
    end
    for (int job = 0; job < JOBS; job++) begin
      node_bits = (job * 7) % 32;
      reg_check(REG_JOB0 + 12'(4 * job), job_word(1'(job % 3 != 0), (job * 5) % 64, (node_bits > 20) ? 20 : node_bits),
                $sformatf("JOB%0d", job));
    end
    for (int job = 0; job < JOBS; job++) u_req0.push(random.next(), 6'(job));
    drain();
    reg_write(REG_JOB0 + 12'd8, 32'hffff_ffff);
    reg_check(REG_JOB0 + 12'd8, 32'h0014_3f01, "JOB2 after writing ones");
    model.job_committed[2] = '{enable: 1'b1, granularity: 6'd63, node_bits: 5'd20};
    for (int job = 0; job < JOBS; job++) write_job(6'(job), 1'b0, 0, 0);

    // job-table writes against requests of that job
    write_job(6'd9, 1'b1, 12, 20);
    for (int index = 0; index < 12; index++) begin
      key_t key;
      key.job   = 6'd9;
      key.vnode = 20'(random.next());
      model.pool.push_back(key);
    end
    streams(1'b1, 10);
    cycles(150);
    write_job(6'd9, 1'b1, 16, 12);
    cycles(150);
    write_job(6'd9, 1'b0, 16, 12);
    cycles(150);
    write_job(6'd9, 1'b1, 8, 25);
    cycles(150);
    write_job(6'd9, 1'b1, 40, 3);
    cycles(150);
    write_job(6'd9, 1'b1, 50, 20);
    cycles(150);
    write_job(6'd9, 1'b1, 63, 0);
    cycles(150);
    write_job(6'd9, 1'b1, 12, 20);
    cycles(150);
    finish_test(1'b0);
  endtask

  // ---------------------------------------------------------------- random mix
  task automatic background_operations(input int until_cycle);
    key_t           key;
    mapping_version version;
    int             operation;
    logic [63:0]    mask;
    int             width;
    int             first;
    while (model.now < until_cycle) begin
      cycles(random.range(120, 400));
      operation = random.below(8);
      model.note($sformatf("operation %0d", operation));
      case (operation)
        0: begin
          key = model.pool[random.below(model.pool.size())];
          void'(model.set_mapping(key, fresh_mapping(), random.percent(10), model.now));
          invalidate_key(key);
        end
        1: invalidate_all();
        2: write_job(6'(random.range(1, 6)), 1'b1, random.range(0, 40), random.range(0, 24));
        3: begin
          key = model.pool[random.below(model.pool.size())];
          if (model.current_version(key).fault) begin
            void'(model.set_mapping(key, fresh_mapping(), 1'b0, model.now));
            invalidate_key(key);
          end
          migrate(key, fresh_mapping(), version);
          wait_phase(PHASE_IDLE, 600);
        end
        4: begin
          width = random.percent(50) ? 32 : 64;
          first = random.below(width);
          mask  = 64'd1 << first;
          if (random.percent(50)) mask = mask | (64'd1 << ((first + random.range(1, width - 1)) % width));
          arm_injection(width == 64, mask);
        end
        5: other_key_fill();
        6: begin
          reg_write(REG_CONTROL, 32'(random.below(2)));
          reg_write(REG_SCRUB_INTERVAL, 32'(random.range(0, 2048)));
        end
        default: begin
          u_rsp0.ready_percent = random.range(50, 100);
          u_rsp1.ready_percent = random.range(50, 100);
        end
      endcase
    end
  endtask

  task automatic test_random();
    key_t key;
    for (int job = 1; job <= 6; job++) write_job(6'(job), 1'b1, random.range(0, 40), random.range(0, 24));
    for (int index = 0; index < 150; index++) begin
      key.job   = 6'(random.range(1, 6));
      key.vnode = 20'(random.next()) & 20'((64'd1 << model.job_committed[key.job].node_bits) - 64'd1);
      if (random.percent(5)) void'(model.define(key, default_mapping(key), 1'b1));
      model.pool.push_back(key);
    end
    key.job   = 6'd7;
    key.vnode = 20'h00042;
    model.pool.push_back(key);
    model.bounds_percent   = 5;
    u_walker.delay_min     = 2;
    u_walker.delay_max     = 120;
    u_walker.ready_percent = 80;
    u_rsp0.ready_percent   = 85;
    u_rsp1.ready_percent   = 85;
    u_cpl.valid_percent    = 40;
    streams(1'b1, 25);
    background_operations(model.now + 7000);
    reg_write(REG_INJECT_CONTROL, 32'h0);
    finish_test(1'b1);
  endtask

  // ================================================================ run selection
  initial begin
    model     = new();
    rst_n     = 1'b0;
    presetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;

    // The components set their defaults at time 0, so they are set up after it
    #0.001;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model.trace = $test$plusargs("trace");
    random      = new(64'(seed));
    u_req0.seed(64'(seed));
    u_req1.seed(64'(seed));
    u_rsp0.seed(64'(seed));
    u_rsp1.seed(64'(seed));
    u_walker.seed(64'(seed));
    u_cpl.seed(64'(seed));
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "epoch_limit": u_watch.limit_cycles = 160000;
      "ecc":         u_watch.limit_cycles = 120000;
      default:       u_watch.limit_cycles = 60000;
    endcase

    repeat (4) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    wait_main_up();

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "miss":        test_miss();
      "cold":        test_cold();
      "migration":   test_migration();
      "epoch_limit": test_epoch_limit();
      "invalidate":  test_invalidate();
      "ecc":         test_ecc();
      "reset_main":  test_reset_main();
      "reset_apb":   test_reset_apb();
      "registers":   test_registers();
      "random":      test_random();
      default:       model.fail($sformatf("unknown run %s", test_name));
    endcase
    conclude();
  end

endmodule
