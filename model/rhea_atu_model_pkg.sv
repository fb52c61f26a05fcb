// ------------------------------------------------------------------
// rhea_atu_model_pkg.sv  Reference model and response scoreboard
// ------------------------------------------------------------------

package rhea_atu_model_pkg;

  import rhea_atu_pkg::*;

  // ---------------------------------------------------------------- constants
  localparam int NEVER            = 32'h3fff_ffff;
  localparam int HIT_LATENCY      = 9;
  localparam int MISS_QUEUE_DEPTH = 16;
  localparam int TAG_COUNT        = 1024;
  localparam int ERROR_PRINT      = 20;

  // Replays of the other port that a bank may grant ahead of a waiting replay
  localparam int REPLAY_TURNS     = 1;
  // Installs that a bank may take ahead of a taken fill
  localparam int INSTALL_TURNS    = MISS_QUEUE_DEPTH - 1;

  // ---------------------------------------------------------------- random source
  // A private xorshift64* generator keeps every simulator on the same
  // sequence for a given seed.
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'hbf58_476d_1ce4_e5b9);
      if (state == 64'd0) state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // ---------------------------------------------------------------- address arithmetic
  function automatic logic [4:0] stored_node_bits(logic [4:0] written);
    return (written > 5'd20) ? 5'd20 : written;
  endfunction

  function automatic logic [19:0] fold20(logic [63:0] shifted);
    return shifted[19:0] ^ shifted[39:20] ^ shifted[59:40] ^ {16'd0, shifted[63:60]};
  endfunction

  function automatic logic [19:0] virtual_node(logic [63:0] address, job_entry_t entry);
    logic [63:0] shifted;
    logic [19:0] mask;
    shifted = address >> entry.granularity;
    mask    = 20'((64'd1 << entry.node_bits) - 64'd1);
    return fold20(shifted) & mask;
  endfunction

  function automatic logic [63:0] address_offset(logic [63:0] address, job_entry_t entry);
    logic [63:0] low;
    logic [63:0] high;
    int          shift;
    low   = address & ((64'd1 << entry.granularity) - 64'd1);
    shift = int'(entry.granularity) + int'(entry.node_bits);
    high  = (shift >= 64) ? 64'd0 : ((address >> shift) << entry.granularity);
    return low | high;
  endfunction

  function automatic key_t request_key(logic [63:0] address, logic [5:0] job, job_entry_t entry);
    key_t key;
    key.job   = job;
    key.vnode = virtual_node(address, entry);
    return key;
  endfunction

  // Builds an address of the given virtual node whose offset is the one
  // asked for, as far as the granularity and node count leave room.
  function automatic logic [63:0] make_address(job_entry_t entry, logic [19:0] vnode,
                                               logic [63:0] offset, logic [63:0] noise);
    logic [63:0] node_mask;
    logic [63:0] keep_mask;
    logic [63:0] shifted;
    logic [19:0] folded;
    node_mask = (64'd1 << entry.node_bits) - 64'd1;
    keep_mask = ~64'd0 >> entry.granularity;
    shifted   = ((offset >> entry.granularity) << entry.node_bits) | (noise & node_mask);
    shifted   = shifted & keep_mask;
    folded    = fold20(shifted) & node_mask[19:0];
    shifted   = shifted ^ ({44'd0, folded ^ vnode} & node_mask);
    shifted   = shifted & keep_mask;
    return (shifted << entry.granularity) | (offset & ((64'd1 << entry.granularity) - 64'd1));
  endfunction

  // Mapping that the walker's table holds for a key nobody has set
  function automatic mapping_t default_mapping(key_t key);
    logic [63:0] mixed;
    mapping_t    mapping;
    mixed         = {38'd0, key} + 64'h9e37_79b9_7f4a_7c15;
    mixed         = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed         = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    mixed         = mixed ^ (mixed >> 31);
    mapping.node  = mixed[11:0];
    mapping.route = mixed[19:12];
    mapping.base  = mixed[51:20];
    mapping.size  = 5'd20 + 5'(mixed[59:52] % 8'd12);
    return mapping;
  endfunction

  // ---------------------------------------------------------------- response fields
  typedef struct packed {
    logic [1:0]  status;
    logic [11:0] node;
    logic [7:0]  route;
    logic [47:0] paddr;
    logic [1:0]  epoch;
  } answer_t;

  function automatic answer_t translate(logic [63:0] offset, mapping_t mapping, logic fault);
    answer_t     answer;
    logic [63:0] window;
    logic [63:0] sum;
    answer = '0;
    window = 64'd1 << (16 + int'(mapping.size));
    if (fault) begin
      answer.status = STATUS_NO_MAP;
    end else if (offset >= window) begin
      answer.status = STATUS_BOUNDS;
    end else begin
      sum           = {16'd0, mapping.base, 16'd0} + offset;
      answer.status = STATUS_OK;
      answer.node   = mapping.node;
      answer.route  = mapping.route;
      answer.paddr  = sum[47:0];
    end
    return answer;
  endfunction

  function automatic string answer_text(answer_t answer);
    return $sformatf("status %0d node %03h route %02h paddr %012h epoch %0d",
                     answer.status, answer.node, answer.route, answer.paddr, answer.epoch);
  endfunction

  // ---------------------------------------------------------------- ECO 1: uncorrectable location
  // Place of one uncorrectable word, as UNCORRECTABLE_LOCATION gives it
  typedef struct packed {
    logic       bank;
    logic [7:0] set;
    logic [1:0] way;
    logic       data;
    logic       scrub;
  } place_t;

  typedef struct packed {
    logic   valid;
    logic   lost;
    place_t place;
  } location_t;

  function automatic logic [31:0] location_word(location_t location);
    logic [31:0] word;
    word        = '0;
    word[0]     = location.valid;
    word[1]     = location.lost;
    word[4]     = location.place.data;
    word[5]     = location.place.scrub;
    word[9:8]   = location.place.way;
    word[12]    = location.place.bank;
    word[23:16] = location.place.set;
    return word;
  endfunction

  // The same word, by either source
  function automatic bit same_word(place_t one, place_t other);
    return one.bank == other.bank && one.set == other.set && one.way == other.way && one.data == other.data;
  endfunction

  // Bank 0 before bank 1, then a way field of the tag word before a data
  // word, then the lower way
  function automatic bit place_first(place_t one, place_t other);
    if (one.bank != other.bank) return !one.bank;
    if (one.data != other.data) return !one.data;
    return one.way < other.way;
  endfunction

  // The word kept of those found at one clk edge
  function automatic int location_pick(place_t found [$]);
    int best;
    best = 0;
    for (int index = 1; index < found.size(); index++) begin
      if (place_first(found[index], found[best])) best = index;
    end
    return best;
  endfunction

  // The register after one clk edge, with the words found at that edge
  // and a clearing access taken there. The held word found again changes
  // nothing.
  function automatic location_t location_step(location_t location, place_t found [$], bit clear);
    location_t next;
    next = clear ? location_t'('0) : location;
    if (found.size() > 0) begin
      if (next.valid) begin
        foreach (found[index]) if (!same_word(found[index], next.place)) next.lost = 1'b1;
      end else begin
        next.valid = 1'b1;
        next.lost  = found.size() > 1;
        next.place = found[location_pick(found)];
      end
    end
    return next;
  endfunction

  // ---------------------------------------------------------------- walker's table entry
  // One mapping of a key over time. A request accepted at or after
  // retire_time never carries it, no response before start_time carries it, and
  // it is read only in the epochs seq_first to seq_last (sequence numbers).
  class mapping_version;
    mapping_t mapping;
    bit       fault;
    int       start_time;
    int       retire_time;
    int       seq_first;
    int       seq_last;
    bit       migrated;
  endclass

  // ---------------------------------------------------------------- accepted request
  class request_record;
    int          port;
    int          tag;
    logic [63:0] address;
    logic [5:0]  job;
    job_entry_t  entries [$];
    int          accept_time;
    bit          measure;
  endclass

  // ---------------------------------------------------------------- scoreboard
  class rhea_atu_model;
    int             now;
    int             errors;
    bit             trace;

    // job table: committed entries and writes still open on the APB
    job_entry_t     job_committed [JOBS];
    job_entry_t     job_writing   [JOBS][$];

    // walker's table, by 26-bit key
    mapping_version versions [int][$];

    // requests between acceptance and response, by port * TAG_COUNT + tag
    request_record  outstanding [int];
    int             transfer_tag [int];

    // epochs as sequence numbers, epoch = sequence mod 4
    int             epoch_seq;
    int             seq_from  [int];
    int             seq_until [int];
    int             start_begin;
    int             elements [4];
    int             owed     [4];
    int             drained_seq;

    // migration hold: certain from the start until the commit and until
    // the older epochs have drained
    bit             held_valid;
    int             held_key;
    int             held_from;
    int             held_seq;
    bit             held_committed;

    // drop counters expected in COUNT_FILL_DROPPED and COUNT_COMPLETION_DROPPED
    int             fill_dropped_expected;
    int             completion_dropped_expected;

    // statistics
    int             accepted_count [2];
    int             response_count [2];
    int             status_count   [4];
    int             walk_count;
    int             walk_count_key [int];
    int             last_progress;
    int             latency_max;
    int             latency_measured;
    bit             ready_always [2];

    // first request of each port, accepted from slow_from on, whose
    // response took at least HIT_LATENCY + 1, + 2 and + 3 cycles
    int             slow_from;
    int             slow_accept [2][1:3];

    // earliest request of each port, accepted from epoch_from on, whose
    // status-0 response carries epoch_watch
    int             epoch_from;
    logic [1:0]     epoch_watch;
    int             epoch_accept [2];

    // traffic profile for streaming requesters
    key_t           pool [$];
    key_t           pool_port0 [$];
    key_t           pool_port1 [$];
    int             bounds_percent;

    // waiters of one fill, and the other port's answered before turn_port's
    bit             turn_valid;
    int             turn_key;
    int             turn_port;
    int             turn_from;
    int             turn_passed;
    int             turn_answered [2];

    // a watched fill, the later fills of its bank, and those answered first
    bit             install_watch;
    int             install_key;
    bit             install_seen;
    bit             install_answered;
    bit             install_later [int];
    int             install_passed;
    int             install_allowed;

    // ECO 1: UNCORRECTABLE_LOCATION, off unless the bench of ECO 1 or later
    // sets it, so that 0x164 stays an unlisted address
    bit             location_on;
    location_t      location;

    function new();
      now                         = 0;
      errors                      = 0;
      trace                       = 1'b0;
      epoch_seq                   = 0;
      seq_from[0]                 = 0;
      seq_until[0]                = NEVER;
      start_begin                 = 0;
      drained_seq                 = 0;
      held_valid                  = 1'b0;
      held_key                    = 0;
      held_from                   = 0;
      held_seq                    = 0;
      held_committed              = 1'b0;
      fill_dropped_expected       = 0;
      completion_dropped_expected = 0;
      walk_count                  = 0;
      last_progress               = 0;
      latency_max                 = 0;
      latency_measured            = 0;
      slow_from                   = NEVER;
      epoch_from                  = NEVER;
      epoch_watch                 = '0;
      bounds_percent              = 0;
      turn_valid                  = 1'b0;
      install_watch               = 1'b0;
      location_on                 = 1'b0;
      location                    = '0;
      foreach (job_committed[job]) job_committed[job] = '0;
      for (int epoch = 0; epoch < 4; epoch++) begin
        elements[epoch]     = 0;
        owed[epoch]         = 0;
        status_count[epoch] = 0;
      end
      for (int port = 0; port < 2; port++) begin
        accepted_count[port] = 0;
        response_count[port] = 0;
        ready_always[port]   = 1'b1;
        slow_accept[port]    = '{-1, -1, -1};
        epoch_accept[port]   = NEVER;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= ERROR_PRINT) $display("BENCH FAIL cycle %0d: %s", now, text);
    endfunction

    function void note(string text);
      $display("[%0d] %s", now, text);
    endfunction

    // ---------------------------------------------------------------- job table
    function void job_write_begin(int job, job_entry_t entry);
      job_writing[job].push_back(entry);
    endfunction

    function void job_write_end(int job, job_entry_t entry, bit taken);
      for (int index = 0; index < job_writing[job].size(); index++) begin
        if (job_writing[job][index] == entry) begin
          job_writing[job].delete(index);
          break;
        end
      end
      if (taken) job_committed[job] = entry;
    endfunction

    // ---------------------------------------------------------------- walker's table
    function mapping_version new_version(mapping_t mapping, bit fault, int start_time);
      mapping_version version;
      version             = new();
      version.mapping     = mapping;
      version.fault       = fault;
      version.start_time  = start_time;
      version.retire_time = NEVER;
      version.seq_first   = 0;
      version.seq_last    = NEVER;
      version.migrated    = 1'b0;
      return version;
    endfunction

    function mapping_version current_version(key_t key);
      int index;
      index = int'(key);
      if (!versions.exists(index) || versions[index].size() == 0) begin
        versions[index].push_back(new_version(default_mapping(key), 1'b0, -1));
      end
      return versions[index][versions[index].size() - 1];
    endfunction

    // The first entry of a key, before any walk
    function mapping_version define(key_t key, mapping_t mapping, bit fault);
      versions[int'(key)].delete();
      versions[int'(key)].push_back(new_version(mapping, fault, -1));
      return versions[int'(key)][0];
    endfunction

    // A new walker's table entry. The old one stays legal until the test
    // retires it, because the cache may still hold it.
    function mapping_version set_mapping(key_t key, mapping_t mapping, bit fault, int start_time);
      mapping_version version;
      void'(current_version(key));
      version = new_version(mapping, fault, start_time);
      versions[int'(key)].push_back(version);
      return version;
    endfunction

    function void retire_key(key_t key, int retire_time);
      int index;
      index = int'(key);
      if (!versions.exists(index)) return;
      for (int position = 0; position < versions[index].size() - 1; position++) begin
        if (versions[index][position].retire_time > retire_time) versions[index][position].retire_time = retire_time;
      end
    endfunction

    function void retire_all(int retire_time);
      foreach (versions[index]) begin
        for (int position = 0; position < versions[index].size() - 1; position++) begin
          if (versions[index][position].retire_time > retire_time) versions[index][position].retire_time = retire_time;
        end
      end
    endfunction

    // The version was never installed, so no request may carry it
    function void forbid(mapping_version version);
      version.retire_time = -1;
    endfunction

    // ---------------------------------------------------------------- epochs and migration
    // The next epoch may start anywhere in the APB access of the start
    function void migration_start_begin();
      start_begin              = now;
      seq_from[epoch_seq + 1]  = now;
      seq_until[epoch_seq + 1] = NEVER;
    endfunction

    function void migration_start_refused();
      seq_from.delete(epoch_seq + 1);
      seq_until.delete(epoch_seq + 1);
    endfunction

    function void migration_started(key_t key);
      mapping_version list [$];
      int             index;
      seq_until[epoch_seq] = now;
      epoch_seq++;
      void'(current_version(key));
      index = int'(key);
      list  = versions[index];
      foreach (list[position]) begin
        if (list[position].retire_time > now) list[position].retire_time = now;
        if (list[position].seq_last > epoch_seq - 1) list[position].seq_last = epoch_seq - 1;
      end
      held_valid     = 1'b1;
      held_key       = index;
      held_from      = now;
      held_seq       = epoch_seq;
      held_committed = 1'b0;
    endfunction

    // Walker's table update of step 2: usable from the commit on
    function mapping_version migration_mapping(key_t key, mapping_t mapping);
      mapping_version version;
      version           = set_mapping(key, mapping, 1'b0, NEVER);
      version.seq_first = epoch_seq;
      version.migrated  = 1'b1;
      return version;
    endfunction

    function void migration_committed(mapping_version version, int begin_time);
      version.start_time = begin_time;
      held_committed     = 1'b1;
    endfunction

    function int newest_seq();
      return seq_from.exists(epoch_seq + 1) ? epoch_seq + 1 : epoch_seq;
    endfunction

    function bit epoch_fits(logic [1:0] epoch, int accept_time, int response_time, int seq_first, int seq_last);
      int first;
      first = (epoch_seq > 8) ? epoch_seq - 8 : 0;
      for (int seq = first; seq <= newest_seq(); seq++) begin
        if (seq < seq_first || seq > seq_last) continue;
        if (!seq_from.exists(seq)) continue;
        if (seq[1:0] != epoch) continue;
        if (seq_from[seq] <= response_time && seq_until[seq] >= accept_time) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int seq_of_epoch(logic [1:0] epoch);
      for (int seq = newest_seq(); seq >= 0 && seq > epoch_seq - 8; seq--) begin
        if (seq_from.exists(seq) && seq[1:0] == epoch) return seq;
      end
      return -1;
    endfunction

    function bit older_epochs_drained(int seq_first);
      int first;
      first = (newest_seq() - 3 > seq_first - 3) ? newest_seq() - 3 : seq_first - 3;
      for (int seq = first; seq < seq_first; seq++) begin
        if (seq >= 0 && seq_from.exists(seq) && elements[seq % 4] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // ---------------------------------------------------------------- reset of the main domain
    function void reset_main();
      mapping_version list [$];
      outstanding.delete();
      foreach (job_committed[job]) begin
        job_committed[job] = '0;
        job_writing[job].delete();
      end
      seq_until[epoch_seq] = now;
      if (seq_from.exists(epoch_seq + 1)) migration_start_refused();
      epoch_seq            = (epoch_seq / 4 + 1) * 4;
      seq_from[epoch_seq]  = now;
      seq_until[epoch_seq] = NEVER;
      drained_seq          = epoch_seq;
      for (int epoch = 0; epoch < 4; epoch++) begin
        elements[epoch] = 0;
        owed[epoch]     = 0;
      end
      foreach (versions[index]) begin
        list = versions[index];
        foreach (list[position]) begin
          if (list[position].start_time == NEVER) list[position].start_time = now;
          list[position].seq_last = NEVER;
        end
      end
      retire_all(now);
      held_valid                  = 1'b0;
      turn_valid                  = 1'b0;
      install_watch               = 1'b0;
      location                    = '0;
      fill_dropped_expected       = 0;
      completion_dropped_expected = 0;
      last_progress               = now;
    endfunction

    // ---------------------------------------------------------------- requests
    function bit tag_busy(int port, int tag);
      return outstanding.exists(port * TAG_COUNT + tag);
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction

    function int outstanding_for_key(key_t key);
      request_record record;
      int            count;
      count = 0;
      foreach (outstanding[index]) begin
        record = outstanding[index];
        foreach (record.entries[position]) begin
          if (request_key(record.address, record.job, record.entries[position]) == key) begin
            count++;
            break;
          end
        end
      end
      return count;
    endfunction

    function void accept(int port, logic [9:0] tag, logic [63:0] address, logic [5:0] job, bit measure);
      request_record record;
      if (tag_busy(port, int'(tag))) fail($sformatf("port %0d accepted tag %0d while it is outstanding", port, tag));
      for (int epoch = 0; epoch < 4; epoch++) begin
        if (elements[epoch] >= int'(EPOCH_STOP)) begin
          fail($sformatf("port %0d accepted a request while epoch %0d counts at least %0d", port, epoch, elements[epoch]));
        end
      end
      record             = new();
      record.port        = port;
      record.tag         = int'(tag);
      record.address     = address;
      record.job         = job;
      record.accept_time = now;
      record.measure     = measure;
      record.entries.push_back(job_committed[job]);
      for (int index = 0; index < job_writing[job].size(); index++) record.entries.push_back(job_writing[job][index]);
      if (outstanding.num() == 0) last_progress = now;
      outstanding[port * TAG_COUNT + int'(tag)] = record;
      accepted_count[port]++;
    endfunction

    // Checks one response against every answer that the job table, the
    // walker's table and the epochs allow, then books its epoch.
    function void response(int port, logic [9:0] tag, answer_t got);
      request_record  record;
      mapping_version list [$];
      mapping_version version;
      mapping_version matched_version;
      answer_t        expected;
      answer_t        first_expected;
      job_entry_t     entry;
      key_t           key;
      key_t           matched_key;
      logic [63:0]    offset;
      bit             matched;
      bit             have_first;
      int             index;
      int             latency;
      int             seq;

      index                        = port * TAG_COUNT + int'(tag);
      transfer_tag[now * 2 + port] = int'(tag);
      last_progress                = now;
      response_count[port]++;
      status_count[got.status]++;
      if (!outstanding.exists(index)) begin
        fail($sformatf("port %0d response with tag %0d that is not outstanding", port, tag));
        return;
      end
      record = outstanding[index];
      outstanding.delete(index);

      if (got.status != STATUS_OK && (got.node != 0 || got.route != 0 || got.paddr != 0 || got.epoch != 0)) begin
        fail($sformatf("port %0d tag %0d status %0d with nonzero fields (%s)", port, tag, got.status, answer_text(got)));
      end

      matched         = 1'b0;
      have_first      = 1'b0;
      matched_version = null;
      first_expected  = '0;
      foreach (record.entries[position]) begin
        entry = record.entries[position];
        if (!entry.enable) begin
          expected        = '0;
          expected.status = STATUS_DISABLED;
          if (!have_first) begin
            first_expected = expected;
            have_first     = 1'b1;
          end
          if (got == expected) matched = 1'b1;
          continue;
        end
        key    = request_key(record.address, record.job, entry);
        offset = address_offset(record.address, entry);
        void'(current_version(key));
        list = versions[int'(key)];
        foreach (list[slot]) begin
          version = list[slot];
          if (record.accept_time >= version.retire_time) continue;
          if (now <= version.start_time) continue;
          expected = translate(offset, version.mapping, version.fault);
          if (!have_first) begin
            first_expected = expected;
            have_first     = 1'b1;
          end
          if (expected.status != STATUS_OK) begin
            if (got == expected) matched = 1'b1;
          end else if (got.status == STATUS_OK && got.node == expected.node && got.route == expected.route
                       && got.paddr == expected.paddr) begin
            if (epoch_fits(got.epoch, record.accept_time, now, version.seq_first, version.seq_last)) begin
              matched         = 1'b1;
              matched_version = version;
              matched_key     = key;
            end
          end
        end
      end

      if (!matched) begin
        fail($sformatf("port %0d tag %0d job %0d addr %016h accepted at %0d: got %s, expected %s%s",
                       port, tag, record.job, record.address, record.accept_time, answer_text(got),
                       answer_text(first_expected), (record.entries.size() > 1) ? " (or another job entry)" : ""));
      end

      if (got.status == STATUS_OK) begin
        seq = seq_of_epoch(got.epoch);
        if (seq < drained_seq) begin
          fail($sformatf("port %0d tag %0d read in epoch %0d after a migration installed past it", port, tag, got.epoch));
        end
        if (matched_version != null && matched_version.migrated) begin
          if (!older_epochs_drained(matched_version.seq_first)) begin
            fail($sformatf("port %0d tag %0d got the migrated mapping of epoch sequence %0d while an older epoch still counts (%0d %0d %0d %0d elements, current %0d)",
                           port, tag, matched_version.seq_first, elements[0], elements[1], elements[2], elements[3], epoch_seq));
          end
          if (matched_version.seq_first > drained_seq) drained_seq = matched_version.seq_first;
          if (held_valid && int'(matched_key) == held_key) held_valid = 1'b0;
        end
        elements[got.epoch]++;
        owed[got.epoch]++;
      end

      replay_turn(record);
      install_turn(record);

      latency = now - record.accept_time;
      for (int extra = 1; extra <= 3; extra++) begin
        if (record.accept_time >= slow_from && latency >= HIT_LATENCY + extra && slow_accept[port][extra] < 0) begin
          slow_accept[port][extra] = record.accept_time;
        end
      end
      if (record.accept_time >= epoch_from && got.status == STATUS_OK && got.epoch == epoch_watch
          && record.accept_time < epoch_accept[port]) begin
        epoch_accept[port] = record.accept_time;
      end

      if (record.measure) begin
        if (latency == HIT_LATENCY || (ready_always[port] && !transfer_tag.exists((record.accept_time + HIT_LATENCY) * 2 + port))) begin
          latency_measured++;
          if (latency > latency_max) latency_max = latency;
          if (latency != HIT_LATENCY) begin
            fail($sformatf("port %0d tag %0d conflict-free hit answered after %0d cycles", port, tag, latency));
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- replay order between the ports
    // A bank takes the two ports' replays in turn, so it grants at most
    // REPLAY_TURNS replays of one port ahead of a waiting replay of the
    // other. The model has no cycle timing and sees that order only in the
    // responses to requests that waited on one fill, which both ports
    // release at one edge. The watched port must have no other request
    // outstanding, and its response port must be always ready.
    function void watch_replay_turns(key_t key, int port);
      turn_valid       = 1'b1;
      turn_key         = int'(key);
      turn_port        = port;
      turn_from        = now;
      turn_passed      = 0;
      turn_answered[0] = 0;
      turn_answered[1] = 0;
    endfunction

    function void replay_turn(request_record record);
      if (!turn_valid || record.accept_time >= turn_from) return;
      if (int'(request_key(record.address, record.job, record.entries[0])) != turn_key) return;
      if (record.port != turn_port && turn_answered[turn_port] == 0) begin
        turn_passed++;
        if (turn_passed == REPLAY_TURNS + 1) begin
          fail($sformatf("port %0d replay passed over by %0d replays of port %0d that waited on the same fill, at most %0d allowed",
                         turn_port, turn_passed, 1 - turn_port, REPLAY_TURNS));
        end
      end
      turn_answered[record.port]++;
    endfunction

    // Ends the watch and returns how often the watched waiter was passed over
    function int replay_turns_end(int waiters [2]);
      turn_valid = 1'b0;
      for (int port = 0; port < 2; port++) begin
        if (turn_answered[port] != waiters[port]) begin
          fail($sformatf("%0d of %0d waiters of port %0d answered after the fill", turn_answered[port], waiters[port], port));
        end
      end
      return turn_passed;
    endfunction

    // ---------------------------------------------------------------- install order of one bank
    // A bank takes its installs in round-robin order of the miss-queue
    // entries, so at most INSTALL_TURNS other fills are installed ahead of
    // a taken fill. Its waiter may then follow REPLAY_TURNS replays of the
    // other port, and up to INSTALL_TURNS + REPLAY_TURNS fills taken after
    // it may have their waiter answered first. A test that knows the fill
    // to be next in the round passes REPLAY_TURNS alone as the limit. The
    // watched port must have no other request outstanding, and no fill may
    // be stale or faulty.
    function void watch_install_turns(key_t key, int allowed = INSTALL_TURNS + REPLAY_TURNS);
      install_watch    = 1'b1;
      install_key      = int'(key);
      install_seen     = 1'b0;
      install_answered = 1'b0;
      install_passed   = 0;
      install_allowed  = allowed;
      install_later.delete();
    endfunction

    function void fill_taken(key_t key);
      if (!install_watch || install_answered) return;
      if (int'(key) == install_key) install_seen = 1'b1;
      else if (install_seen && key_bank(key) == key_bank(key_t'(install_key))) install_later[int'(key)] = 1'b1;
    endfunction

    function void install_turn(request_record record);
      int key;
      if (!install_watch || install_answered) return;
      key = int'(request_key(record.address, record.job, record.entries[0]));
      if (key == install_key) begin
        install_answered = 1'b1;
      end else if (install_later.exists(key)) begin
        install_later.delete(key);
        install_passed++;
        if (install_passed == install_allowed + 1) begin
          fail($sformatf("fill of job %0d vnode %05h passed over by %0d fills of its bank taken after it, at most %0d allowed",
                         install_key >> 20, install_key & 32'hfffff, install_passed, install_allowed));
        end
      end
    endfunction

    // Ends the watch and returns how many later fills went first
    function int install_turns_end();
      install_watch = 1'b0;
      if (!install_seen) fail("the watched fill was never taken");
      if (!install_answered) fail("the waiter of the watched fill was never answered");
      return install_passed;
    endfunction

    // ---------------------------------------------------------------- ECO 1: uncorrectable location
    // The model has no cycle timing, so the bench reports the words that a
    // read found, one clk edge a call. presetn leaves the register alone.
    function void location_found(place_t found [$]);
      if (location_on) location = location_step(location, found, 1'b0);
    endfunction

    // A read or a write of the register: gives what a read returns, and clears it
    function logic [31:0] location_access();
      logic [31:0] word;
      word     = location_word(location);
      location = '0;
      return word;
    endfunction

    // What a clearing read returns and what the register holds after it,
    // for each edge at which the access may be taken against single words
    // found at consecutive edges: before the first, at each, after the last.
    // The register is left cleared, as the bench reads it once more.
    function void location_clear_outcomes(place_t found [$], output logic [31:0] reads [$],
                                          output logic [31:0] afters [$]);
      location_t   state;
      place_t      one [$];
      logic [31:0] read_word;
      reads.delete();
      afters.delete();
      for (int clear_at = -1; clear_at <= found.size(); clear_at++) begin
        state     = location;
        read_word = location_word(state);
        if (clear_at < 0) state = '0;
        for (int edge_index = 0; edge_index < found.size(); edge_index++) begin
          if (edge_index == clear_at) read_word = location_word(state);
          one.delete();
          one.push_back(found[edge_index]);
          state = location_step(state, one, edge_index == clear_at);
        end
        if (clear_at == found.size()) begin
          read_word = location_word(state);
          state     = '0;
        end
        reads.push_back(read_word);
        afters.push_back(location_word(state));
      end
      location = '0;
    endfunction

    // ---------------------------------------------------------------- walks and completions
    function mapping_version walk_issued(key_t key);
      int index;
      index = int'(key);
      walk_count++;
      if (walk_count_key.exists(index)) walk_count_key[index]++;
      else walk_count_key[index] = 1;
      if (held_valid && index == held_key && now > held_from && (!held_committed || !older_epochs_drained(held_seq))) begin
        fail($sformatf("walk for job %0d vnode %05h while the key is held", key.job, key.vnode));
      end
      return current_version(key);
    endfunction

    function int walks_for(key_t key);
      return walk_count_key.exists(int'(key)) ? walk_count_key[int'(key)] : 0;
    endfunction

    function void completion_taken(logic [1:0] epoch, bit late);
      if (late) begin
        completion_dropped_expected++;
      end else begin
        elements[epoch]--;
        if (elements[epoch] < 0) fail($sformatf("completion of epoch %0d without an element in flight", epoch));
      end
    endfunction

    // ---------------------------------------------------------------- traffic generation
    function void make_request(int port, random_source random, output logic [63:0] address, output logic [5:0] job);
      key_t           key;
      job_entry_t     entry;
      mapping_version version;
      logic [63:0]    window;
      logic [63:0]    offset;
      int             window_bits;
      if (port == 0 && pool_port0.size() > 0) begin
        key = pool_port0[random.below(pool_port0.size())];
      end else if (port == 1 && pool_port1.size() > 0) begin
        key = pool_port1[random.below(pool_port1.size())];
      end else if (pool.size() > 0) begin
        key = pool[random.below(pool.size())];
      end else begin
        address = random.next();
        job     = 6'(random.below(JOBS));
        return;
      end
      entry       = job_committed[key.job];
      version     = current_version(key);
      window_bits = 16 + int'(version.mapping.size);
      window      = 64'd1 << window_bits;
      offset      = random.next() >> (64 - window_bits + random.below(12));
      if (random.percent(bounds_percent)) offset = window + (random.next() >> (64 - window_bits));
      job     = key.job;
      address = make_address(entry, key.vnode, offset, random.next());
    endfunction
  endclass

endpackage
