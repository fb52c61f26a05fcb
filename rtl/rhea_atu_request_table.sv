// ------------------------------------------------------------------
// rhea_atu_request_table.sv  Request entries and response port
// ------------------------------------------------------------------

module rhea_atu_request_table
  import rhea_atu_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                clear_done,
  input  logic                accept_enable,

  // ---------------------------------------------------------------- acceptance
  input  logic                req_valid,
  output logic                req_ready,
  output logic [3:0]          allocate_index,

  // ---------------------------------------------------------------- stage 3 context
  input  logic                context_valid,
  input  logic [3:0]          context_index,
  input  logic                context_disabled,
  input  logic                context_held,
  input  logic                context_queued,
  input  logic [9:0]          context_tag,
  input  logic                context_bank,
  input  logic [7:0]          context_set,
  input  logic [17:0]         context_stored_tag,
  input  logic [47:0]         context_offset,

  // ---------------------------------------------------------------- stage 8 results, one a bank
  input  logic [1:0]          result_valid,
  input  result_t [1:0]       result,
  input  logic [1:0]          miss_wait,
  input  logic [1:0]          miss_full,
  input  logic [1:0]          miss_held,
  input  logic [1:0][4:0]     miss_link,
  output logic [1:0]          retire_valid,

  // ---------------------------------------------------------------- wake-ups
  input  logic                miss_available,
  input  logic                release_valid,
  input  logic [4:0]          release_id,
  input  logic                release_fault,
  input  logic                hold_active,

  // ---------------------------------------------------------------- replays, one a bank
  output logic [1:0]          replay_valid,
  output lookup_t [1:0]       replay_lookup,
  input  logic [1:0]          replay_grant,

  // ---------------------------------------------------------------- response port
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [9:0]          rsp_tag,
  output logic [1:0]          rsp_status,
  output logic [11:0]         rsp_node,
  output logic [7:0]          rsp_route,
  output logic [47:0]         rsp_paddr,
  output logic [1:0]          rsp_epoch
);

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_BUSY,
    ENTRY_REPLAY,
    ENTRY_HELD,
    ENTRY_LINKED,
    ENTRY_FULL,
    ENTRY_DONE,
    ENTRY_OUTPUT
  } entry_state_t;

  // An entry holds its context until the result overwrites it
  typedef struct packed {
    logic        bank;
    logic [7:0]  set;
    logic [17:0] stored_tag;
    logic [47:0] offset;
  } entry_context_t;

  typedef struct packed {
    logic [1:0]  epoch;
    logic [11:0] node;
    logic [7:0]  route;
    logic [47:0] paddr;
  } entry_result_t;

  typedef struct packed {
    logic [9:0]  tag;
    logic [1:0]  status;
    logic [11:0] node;
    logic [7:0]  route;
    logic [47:0] paddr;
    logic [1:0]  epoch;
  } response_t;

  entry_state_t [TABLE_DEPTH-1:0] state;
  entry_state_t [TABLE_DEPTH-1:0] state_next;
  logic [TABLE_DEPTH-1:0][1:0]    status;
  logic [TABLE_DEPTH-1:0][1:0]    status_next;
  logic [TABLE_DEPTH-1:0][4:0]    link;
  logic [TABLE_DEPTH-1:0][4:0]    link_next;
  logic [TABLE_DEPTH-1:0][9:0]    entry_tag;
  logic [TABLE_DEPTH-1:0]         entry_bank;
  logic [TABLE_DEPTH-1:0][7:0]    entry_set;
  logic [TABLE_DEPTH-1:0][17:0]   entry_stored_tag;
  logic [TABLE_DEPTH-1:0][47:0]   entry_offset;
  logic [TABLE_DEPTH-1:0][69:0]   entry_result;

  logic                           accept;
  logic                           free_any;
  logic [TABLE_DEPTH-1:0]         free_next;

  assign accept = req_valid && req_ready;

  // ---------------------------------------------------------------- stage 8: window add and bounds
  logic [1:0]          mine;
  logic [1:0]          hit;
  logic [1:0]          bounds_fault;
  logic [1:0][3:0]     slot_index;
  logic [1:0][47:0]    slot_offset;
  logic [1:0][31:0]    slot_high;
  logic [1:0][46:0]    window_mask;
  response_t [1:0]     slot_response;
  entry_result_t [1:0] slot_result;

  for (genvar slot = 0; slot < BANKS; slot++) begin : g_slot
    assign mine[slot]         = result_valid[slot] && (result[slot].port == PORT);
    assign hit[slot]          = mine[slot] && (result[slot].outcome == OUTCOME_HIT);
    assign slot_index[slot]   = result[slot].index;
    assign slot_offset[slot]  = entry_offset[slot_index[slot]];

    // Window of 2^(16 + size) bytes
    assign window_mask[slot]  = 47'h7FFF_FFFF_FFFF << (6'd16 + 6'(result[slot].mapping.size));
    assign bounds_fault[slot] = slot_offset[slot][47] || |(slot_offset[slot][46:0] & window_mask[slot]);

    assign slot_high[slot] = result[slot].mapping.base + {1'b0, slot_offset[slot][46:16]};

    assign slot_response[slot].tag    = entry_tag[slot_index[slot]];
    assign slot_response[slot].status = bounds_fault[slot] ? STATUS_BOUNDS : STATUS_OK;
    assign slot_response[slot].node   = bounds_fault[slot] ? '0 : result[slot].mapping.node;
    assign slot_response[slot].route  = bounds_fault[slot] ? '0 : result[slot].mapping.route;
    assign slot_response[slot].paddr  = bounds_fault[slot] ? '0 : {slot_high[slot], slot_offset[slot][15:0]};
    assign slot_response[slot].epoch  = bounds_fault[slot] ? '0 : result[slot].epoch;

    assign slot_result[slot].epoch  = slot_response[slot].epoch;
    assign slot_result[slot].node   = slot_response[slot].node;
    assign slot_result[slot].route  = slot_response[slot].route;
    assign slot_result[slot].paddr  = slot_response[slot].paddr;

    // Every result but a translation comes off its epoch count
    assign retire_valid[slot] = mine[slot] && !(hit[slot] && !bounds_fault[slot]);
  end

  // ---------------------------------------------------------------- response selection
  logic                     response_valid;
  response_t                response;
  logic [3:0]               response_index;
  logic                     response_load;
  logic                     transfer;
  logic [TABLE_DEPTH-1:0]   done_request;
  logic [3:0]               done_pointer;
  logic                     done_found;
  logic [3:0]               done_index;
  logic [1:0]               bypass;
  response_t                stored_response;
  entry_result_t            stored_result;

  assign transfer      = rsp_valid && rsp_ready;
  assign response_load = !response_valid || rsp_ready;

  always_comb begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      done_request[entry] = (state[entry] == ENTRY_DONE);
    end
  end

  rhea_atu_round_robin #(
    .WIDTH (TABLE_DEPTH)
  ) u_done_pick (
    .request (done_request),
    .pointer (done_pointer),
    .found   (done_found),
    .index   (done_index)
  );

  // Stored responses leave first, so that a stream of new hits cannot
  // starve them. A new hit skips the table only when none is waiting.
  assign bypass[0] = response_load && !done_found && hit[0];
  assign bypass[1] = response_load && !done_found && hit[1] && !hit[0];

  assign stored_result          = entry_result_t'(entry_result[done_index]);
  assign stored_response.tag    = entry_tag[done_index];
  assign stored_response.status = status[done_index];
  assign stored_response.node   = (status[done_index] == STATUS_OK) ? stored_result.node : '0;
  assign stored_response.route  = (status[done_index] == STATUS_OK) ? stored_result.route : '0;
  assign stored_response.paddr  = (status[done_index] == STATUS_OK) ? stored_result.paddr : '0;
  assign stored_response.epoch  = (status[done_index] == STATUS_OK) ? stored_result.epoch : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      done_pointer   <= '0;
    end else if (response_load) begin
      response_valid <= done_found || (|bypass);
      if (done_found) begin
        done_pointer <= done_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      if (done_found) begin
        response       <= stored_response;
        response_index <= done_index;
      end else if (bypass[0]) begin
        response       <= slot_response[0];
        response_index <= slot_index[0];
      end else begin
        response       <= slot_response[1];
        response_index <= slot_index[1];
      end
    end
  end

  assign rsp_valid  = response_valid && !reset;
  assign rsp_tag    = response.tag;
  assign rsp_status = response.status;
  assign rsp_node   = response.node;
  assign rsp_route  = response.route;
  assign rsp_paddr  = response.paddr;
  assign rsp_epoch  = response.epoch;

  // ---------------------------------------------------------------- replay slots
  logic [1:0]                  slot_valid;
  logic [1:0][3:0]             slot_entry;
  logic [1:0][3:0]             slot_pointer;
  logic [1:0][TABLE_DEPTH-1:0] replay_request;
  logic [1:0]                  replay_found;
  logic [1:0][3:0]             replay_index;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_replay
    always_comb begin
      for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
        replay_request[bank][entry] = (state[entry] == ENTRY_REPLAY)
                                   && (entry_bank[entry] == bank)
                                   && !(slot_valid[bank] && (slot_entry[bank] == 4'(entry)));
      end
    end

    rhea_atu_round_robin #(
      .WIDTH (TABLE_DEPTH)
    ) u_replay_pick (
      .request (replay_request[bank]),
      .pointer (slot_pointer[bank]),
      .found   (replay_found[bank]),
      .index   (replay_index[bank])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[bank]   <= 1'b0;
        slot_entry[bank]   <= '0;
        slot_pointer[bank] <= '0;
      end else if (!slot_valid[bank] || replay_grant[bank]) begin
        slot_valid[bank] <= replay_found[bank];
        slot_entry[bank] <= replay_index[bank];
        if (replay_found[bank]) begin
          slot_pointer[bank] <= replay_index[bank] + 4'd1;
        end
      end
    end

    assign replay_valid[bank]             = slot_valid[bank];
    assign replay_lookup[bank].port       = PORT;
    assign replay_lookup[bank].index      = slot_entry[bank];
    assign replay_lookup[bank].set        = entry_set[slot_entry[bank]];
    assign replay_lookup[bank].tag        = entry_stored_tag[slot_entry[bank]];
  end

  // ---------------------------------------------------------------- entry states
  always_comb begin
    state_next  = state;
    status_next = status;
    link_next   = link;

    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      case (state[entry])
        ENTRY_HELD: begin
          if (!hold_active) begin
            state_next[entry] = ENTRY_REPLAY;
          end
        end
        ENTRY_FULL: begin
          if (miss_available) begin
            state_next[entry] = ENTRY_REPLAY;
          end
        end
        ENTRY_LINKED: begin
          if (release_valid && (link[entry] == release_id)) begin
            if (release_fault) begin
              state_next[entry]  = ENTRY_DONE;
              status_next[entry] = STATUS_NO_MAP;
            end else begin
              state_next[entry] = ENTRY_REPLAY;
            end
          end
        end
        ENTRY_OUTPUT: begin
          if (transfer && (response_index == 4'(entry))) begin
            state_next[entry] = ENTRY_FREE;
          end
        end
        default: begin
        end
      endcase

      if (accept && (allocate_index == 4'(entry))) begin
        state_next[entry] = ENTRY_BUSY;
      end

      // Stage 3
      if (context_valid && (context_index == 4'(entry))) begin
        if (context_disabled) begin
          state_next[entry]  = ENTRY_DONE;
          status_next[entry] = STATUS_DISABLED;
        end else if (context_held) begin
          state_next[entry] = ENTRY_HELD;
        end else if (!context_queued) begin
          state_next[entry] = ENTRY_REPLAY;
        end
      end

      // Stage 8
      for (int slot = 0; slot < BANKS; slot++) begin
        if (mine[slot] && (slot_index[slot] == 4'(entry))) begin
          if (hit[slot]) begin
            state_next[entry]  = bypass[slot] ? ENTRY_OUTPUT : ENTRY_DONE;
            status_next[entry] = slot_response[slot].status;
          end else if (result[slot].outcome == OUTCOME_HELD || miss_held[slot]) begin
            state_next[entry] = hold_active ? ENTRY_HELD : ENTRY_REPLAY;
          end else if (miss_wait[slot]) begin
            state_next[entry] = ENTRY_LINKED;
            link_next[entry]  = miss_link[slot];
          end else if (miss_full[slot]) begin
            state_next[entry] = ENTRY_FULL;
          end else begin
            state_next[entry] = ENTRY_REPLAY;
          end
        end
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        if (replay_grant[bank] && (slot_entry[bank] == 4'(entry))) begin
          state_next[entry] = ENTRY_BUSY;
        end
      end

      if (response_load && done_found && (done_index == 4'(entry))) begin
        state_next[entry] = ENTRY_OUTPUT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
        state[entry] <= ENTRY_FREE;
      end
      status <= '0;
      link   <= '0;
    end else begin
      state  <= state_next;
      status <= status_next;
      link   <= link_next;
    end
  end

  // ---------------------------------------------------------------- entry storage
  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_entry
    logic           write_context;
    logic [1:0]     write_result;
    logic           gated_clk;
    logic [9:0]     stored_tag;
    entry_context_t stored;

    assign write_context   = context_valid && (context_index == 4'(entry));
    assign write_result[0] = hit[0] && !bypass[0] && (slot_index[0] == 4'(entry));
    assign write_result[1] = hit[1] && !bypass[1] && (slot_index[1] == 4'(entry));

    rhea_atu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_context || (|write_result)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // A result takes the place of the context, which it no longer needs
    always_ff @(posedge gated_clk) begin
      if (write_context) begin
        stored_tag        <= context_tag;
        stored.bank       <= context_bank;
        stored.set        <= context_set;
        stored.stored_tag <= context_stored_tag;
        stored.offset     <= context_offset;
      end else if (write_result[0]) begin
        stored <= entry_context_t'({5'd0, slot_result[0]});
      end else begin
        stored <= entry_context_t'({5'd0, slot_result[1]});
      end
    end

    // Read views of the one store, so that each read selects only its field
    assign entry_tag[entry]        = stored_tag;
    assign entry_bank[entry]       = stored.bank;
    assign entry_set[entry]        = stored.set;
    assign entry_stored_tag[entry] = stored.stored_tag;
    assign entry_offset[entry]     = stored.offset;
    assign entry_result[entry]     = 70'(stored);
  end

  // ---------------------------------------------------------------- allocation
  always_comb begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      free_next[entry] = (state_next[entry] == ENTRY_FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_any    <= 1'b0;
      allocate_index <= '0;
    end else begin
      free_any    <= |free_next;
      allocate_index <= '0;
      for (int entry = TABLE_DEPTH - 1; entry >= 0; entry--) begin
        if (free_next[entry]) begin
          allocate_index <= 4'(entry);
        end
      end
    end
  end

  assign req_ready = free_any && !reset && clear_done && accept_enable;

endmodule
