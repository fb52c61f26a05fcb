// ------------------------------------------------------------------
// rhea_atu_miss_queue.sv  Walks, fills and installs of missed keys
// ------------------------------------------------------------------

module rhea_atu_miss_queue
  import rhea_atu_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                clear_done,

  // ---------------------------------------------------------------- stage 8 misses, one a bank
  input  logic [1:0]          result_valid,
  input  result_t [1:0]       result,
  output logic [1:0]          miss_wait,
  output logic [1:0]          miss_full,
  output logic [1:0]          miss_held,
  output logic [1:0][4:0]     miss_link,
  output logic                miss_available,

  // ---------------------------------------------------------------- hold and stale marks
  input  logic                hold_active,
  input  key_t                hold_key,
  input  logic                stale_all,
  input  logic                stale_key_valid,
  input  key_t                stale_key,

  // ---------------------------------------------------------------- walk request port
  output logic                fill_req_valid,
  input  logic                fill_req_ready,
  output logic [4:0]          fill_req_id,
  output logic [5:0]          fill_req_job,
  output logic [19:0]         fill_req_vnode,

  // ---------------------------------------------------------------- fill port
  input  logic                fill_rsp_valid,
  output logic                fill_rsp_ready,
  input  logic [4:0]          fill_rsp_id,
  input  logic [5:0]          fill_rsp_job,
  input  logic [19:0]         fill_rsp_vnode,
  input  logic                fill_rsp_fault,
  input  logic [11:0]         fill_rsp_node,
  input  logic [7:0]          fill_rsp_route,
  input  logic [31:0]         fill_rsp_base,
  input  logic [4:0]          fill_rsp_size,
  output logic                fill_dropped,

  // ---------------------------------------------------------------- installs, one a bank
  output logic [1:0]          install_valid,
  output logic [1:0][7:0]     install_set,
  output logic [1:0][17:0]    install_tag,
  output mapping_t [1:0]      install_mapping,
  input  logic [1:0]          install_ready,
  input  logic [1:0]          install_done,

  // ---------------------------------------------------------------- release broadcast
  output logic                release_valid,
  output logic [4:0]          release_id,
  output logic                release_fault
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef enum logic [2:0] {
    MISS_FREE,
    MISS_WALK,
    MISS_WAIT,
    MISS_INSTALL,
    MISS_INSTALLING,
    MISS_RELEASE,
    MISS_FAULT
  } miss_state_t;

  miss_state_t [DEPTH-1:0] state;
  miss_state_t [DEPTH-1:0] state_next;
  logic [DEPTH-1:0]        stale;
  logic [DEPTH-1:0]        stale_next;
  key_t [DEPTH-1:0]        entry_key;
  mapping_t [DEPTH-1:0]    entry_mapping;

  logic [DEPTH-1:0]        free;
  logic [DEPTH-1:0]        releasing;
  logic [DEPTH-1:0]        stale_mark;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      free[entry]       = (state[entry] == MISS_FREE);
      releasing[entry]  = (state[entry] == MISS_RELEASE) || (state[entry] == MISS_FAULT);
      stale_mark[entry] = stale_all || (stale_key_valid && (entry_key[entry] == stale_key));
    end
  end

  assign miss_available = |free;

  // ---------------------------------------------------------------- merge and allocation
  key_t [1:0]                 miss_key;
  logic [1:0]                 miss;
  logic [1:0][DEPTH-1:0]      match;
  logic [1:0]                 matched;
  logic [1:0]                 match_releasing;
  logic [1:0][4:0]            match_id;
  logic [1:0]                 held;
  logic [1:0]                 need_entry;
  logic                       first_found;
  logic [INDEX_BITS-1:0]      first_free;
  logic                       second_found;
  logic [INDEX_BITS-1:0]      second_free;
  logic [1:0]                 entry_found;
  logic [1:0][INDEX_BITS-1:0] entry_chosen;
  logic [1:0]                 allocate;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_miss
    assign miss[bank]     = result_valid[bank] && (result[bank].outcome == OUTCOME_MISS);
    assign miss_key[bank] = key_from_index(1'(bank), result[bank].set, result[bank].tag);
    assign held[bank]     = hold_active && (miss_key[bank] == hold_key);

    always_comb begin
      match_id[bank] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        match[bank][entry] = !free[entry] && (entry_key[entry] == miss_key[bank]);
        if (match[bank][entry]) begin
          match_id[bank] = match_id[bank] | 5'(entry);
        end
      end
    end

    assign matched[bank]         = |match[bank];
    assign match_releasing[bank] = |(match[bank] & releasing);
    assign need_entry[bank]      = miss[bank] && !held[bank] && !matched[bank];
  end

  // Two misses of one cycle come from different banks, so their keys
  // differ and each can take a free entry of its own.
  always_comb begin
    first_found  = 1'b0;
    first_free   = '0;
    second_found = 1'b0;
    second_free  = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        second_found = first_found;
        second_free  = first_free;
        first_found  = 1'b1;
        first_free   = INDEX_BITS'(entry);
      end
    end
  end

  assign entry_found[0]  = first_found;
  assign entry_chosen[0] = first_free;
  assign entry_found[1]  = need_entry[0] ? second_found : first_found;
  assign entry_chosen[1] = need_entry[0] ? second_free : first_free;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_action
    assign allocate[bank]  = need_entry[bank] && entry_found[bank];
    assign miss_held[bank] = miss[bank] && held[bank];
    assign miss_wait[bank] = miss[bank] && !held[bank] && ((matched[bank] && !match_releasing[bank]) || allocate[bank]);
    assign miss_full[bank] = need_entry[bank] && !entry_found[bank];
    assign miss_link[bank] = matched[bank] ? match_id[bank] : 5'(entry_chosen[bank]);
  end

  // ---------------------------------------------------------------- walk request port
  logic                  walk_valid;
  logic [INDEX_BITS-1:0] walk_entry;
  key_t                  walk_key;
  logic [INDEX_BITS-1:0] walk_pointer;
  logic [DEPTH-1:0]      walk_request;
  logic                  walk_found;
  logic [INDEX_BITS-1:0] walk_index;
  logic                  walk_load;
  logic                  walk_sent;

  // An entry marked stale before its walk leaves sends none
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      walk_request[entry] = (state[entry] == MISS_WALK)
                         && !stale[entry]
                         && !stale_mark[entry]
                         && !(walk_valid && (walk_entry == INDEX_BITS'(entry)));
    end
  end

  rhea_atu_round_robin #(
    .WIDTH (DEPTH)
  ) u_walk_pick (
    .request (walk_request),
    .pointer (walk_pointer),
    .found   (walk_found),
    .index   (walk_index)
  );

  assign walk_sent = fill_req_valid && fill_req_ready;
  assign walk_load = !walk_valid || walk_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid   <= 1'b0;
      walk_entry   <= '0;
      walk_pointer <= '0;
    end else if (walk_load) begin
      walk_valid <= walk_found;
      walk_entry <= walk_index;
      if (walk_found) begin
        walk_pointer <= walk_index + INDEX_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_key <= entry_key[walk_index];
    end
  end

  assign fill_req_valid = walk_valid && !reset;
  assign fill_req_id    = 5'(walk_entry);
  assign fill_req_job   = walk_key.job;
  assign fill_req_vnode = walk_key.vnode;

  // ---------------------------------------------------------------- fill port
  logic             fill_take;
  logic             fill_match;
  logic [DEPTH-1:0] fill_entry;
  key_t             fill_key;
  mapping_t         fill_mapping;

  assign fill_rsp_ready = !reset && clear_done;
  assign fill_take      = fill_rsp_valid && fill_rsp_ready;

  assign fill_key.job   = fill_rsp_job;
  assign fill_key.vnode = fill_rsp_vnode;

  assign fill_mapping.size  = fill_rsp_size;
  assign fill_mapping.base  = fill_rsp_base;
  assign fill_mapping.route = fill_rsp_route;
  assign fill_mapping.node  = fill_rsp_node;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      fill_entry[entry] = fill_take
                       && (fill_rsp_id == 5'(entry))
                       && (state[entry] == MISS_WAIT)
                       && (entry_key[entry] == fill_key);
    end
  end

  assign fill_match   = |fill_entry;
  assign fill_dropped = fill_take && !fill_match;

  // ---------------------------------------------------------------- installs
  logic [1:0]                  install_slot;
  logic [1:0]                  install_taken;
  logic [1:0][INDEX_BITS-1:0]  install_entry;
  logic [1:0][INDEX_BITS-1:0]  install_pointer;
  logic [1:0][DEPTH-1:0]       install_request;
  logic [1:0]                  install_found;
  logic [1:0][INDEX_BITS-1:0]  install_index;
  logic [1:0]                  install_cancel;
  logic [1:0]                  install_accept;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_install
    key_t slot_key;

    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        install_request[bank][entry] = (state[entry] == MISS_INSTALL)
                                    && (key_bank(entry_key[entry]) == bank)
                                    && !stale[entry]
                                    && !stale_mark[entry];
      end
    end

    rhea_atu_round_robin #(
      .WIDTH (DEPTH)
    ) u_install_pick (
      .request (install_request[bank]),
      .pointer (install_pointer[bank]),
      .found   (install_found[bank]),
      .index   (install_index[bank])
    );

    assign install_accept[bank] = install_valid[bank] && install_ready[bank];

    // A slot whose entry goes stale before the bank takes it is dropped
    assign install_cancel[bank] = install_slot[bank]
                               && !install_taken[bank]
                               && !install_accept[bank]
                               && (stale[install_entry[bank]] || stale_mark[install_entry[bank]]);

    always_ff @(posedge clk) begin
      if (reset) begin
        install_slot[bank]    <= 1'b0;
        install_taken[bank]   <= 1'b0;
        install_entry[bank]   <= '0;
        install_pointer[bank] <= '0;
      end else if (!install_slot[bank]) begin
        install_slot[bank]  <= install_found[bank];
        install_taken[bank] <= 1'b0;
        install_entry[bank] <= install_index[bank];
        if (install_found[bank]) begin
          install_pointer[bank] <= install_index[bank] + INDEX_BITS'(1);
        end
      end else if (install_cancel[bank] || (install_taken[bank] && install_done[bank])) begin
        install_slot[bank]  <= 1'b0;
        install_taken[bank] <= 1'b0;
      end else if (install_accept[bank]) begin
        install_taken[bank] <= 1'b1;
      end
    end

    assign slot_key                = entry_key[install_entry[bank]];
    assign install_valid[bank]     = install_slot[bank] && !install_taken[bank] && !stale[install_entry[bank]];
    assign install_set[bank]       = key_set(slot_key);
    assign install_tag[bank]       = key_tag(slot_key);
    assign install_mapping[bank]   = entry_mapping[install_entry[bank]];
  end

  // ---------------------------------------------------------------- release broadcast
  logic                  release_found;
  logic [INDEX_BITS-1:0] release_entry;
  logic [INDEX_BITS-1:0] release_pointer;

  rhea_atu_round_robin #(
    .WIDTH (DEPTH)
  ) u_release_pick (
    .request (releasing),
    .pointer (release_pointer),
    .found   (release_found),
    .index   (release_entry)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pointer <= '0;
    end else if (release_found) begin
      release_pointer <= release_entry + INDEX_BITS'(1);
    end
  end

  assign release_valid = release_found;
  assign release_id    = 5'(release_entry);
  assign release_fault = (state[release_entry] == MISS_FAULT);

  // ---------------------------------------------------------------- entry states
  always_comb begin
    state_next = state;
    stale_next = stale | stale_mark;

    for (int entry = 0; entry < DEPTH; entry++) begin
      case (state[entry])
        MISS_WALK: begin
          if (walk_sent && (walk_entry == INDEX_BITS'(entry))) begin
            state_next[entry] = MISS_WAIT;
          end else if ((stale[entry] || stale_mark[entry]) && !(walk_valid && (walk_entry == INDEX_BITS'(entry)))) begin
            state_next[entry] = MISS_RELEASE;
          end
        end
        MISS_WAIT: begin
          if (fill_entry[entry]) begin
            if (stale[entry] || stale_mark[entry]) begin
              state_next[entry] = MISS_RELEASE;
            end else if (fill_rsp_fault) begin
              state_next[entry] = MISS_FAULT;
            end else begin
              state_next[entry] = MISS_INSTALL;
            end
          end
        end
        MISS_INSTALL: begin
          for (int bank = 0; bank < BANKS; bank++) begin
            if (install_accept[bank] && (install_entry[bank] == INDEX_BITS'(entry))) begin
              state_next[entry] = MISS_INSTALLING;
            end
          end
          if ((stale[entry] || stale_mark[entry]) && (state_next[entry] == MISS_INSTALL)) begin
            state_next[entry] = MISS_RELEASE;
          end
        end
        MISS_INSTALLING: begin
          for (int bank = 0; bank < BANKS; bank++) begin
            if (install_taken[bank] && install_done[bank] && (install_entry[bank] == INDEX_BITS'(entry))) begin
              state_next[entry] = MISS_RELEASE;
            end
          end
        end
        MISS_RELEASE,
        MISS_FAULT: begin
          if (release_entry == INDEX_BITS'(entry)) begin
            state_next[entry] = MISS_FREE;
          end
        end
        default: begin
        end
      endcase

      for (int bank = 0; bank < BANKS; bank++) begin
        if (allocate[bank] && (entry_chosen[bank] == INDEX_BITS'(entry))) begin
          state_next[entry] = MISS_WALK;
          stale_next[entry] = stale_all || (stale_key_valid && (miss_key[bank] == stale_key));
        end
      end

      if (state_next[entry] == MISS_FREE) begin
        stale_next[entry] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        state[entry] <= MISS_FREE;
      end
      stale <= '0;
    end else begin
      state <= state_next;
      stale <= stale_next;
    end
  end

  // ---------------------------------------------------------------- entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [1:0] allocate_here;
    key_t       new_key;
    logic       key_clk;
    logic       mapping_clk;
    key_t       stored_key;
    mapping_t   stored_mapping;

    assign allocate_here[0] = allocate[0] && (entry_chosen[0] == INDEX_BITS'(entry));
    assign allocate_here[1] = allocate[1] && (entry_chosen[1] == INDEX_BITS'(entry));
    assign new_key          = allocate_here[0] ? miss_key[0] : miss_key[1];

    rhea_atu_clock_gate u_gate_key (
      .clk       (clk),
      .enable    (|allocate_here),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    rhea_atu_clock_gate u_gate_mapping (
      .clk       (clk),
      .enable    (fill_entry[entry]),
      .scan_en   (scan_en),
      .gated_clk (mapping_clk)
    );

    always_ff @(posedge key_clk) begin
      stored_key <= new_key;
    end

    always_ff @(posedge mapping_clk) begin
      stored_mapping <= fill_mapping;
    end

    assign entry_key[entry]     = stored_key;
    assign entry_mapping[entry] = stored_mapping;
  end

endmodule
