// ------------------------------------------------------------------
// rhea_atu_migration.sv  Key commands, hold and epoch counters
// ------------------------------------------------------------------

module rhea_atu_migration
  import rhea_atu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              clear_done,

  // ---------------------------------------------------------------- commands
  input  logic              command_valid,
  input  logic [1:0]        command_op,
  input  key_t              command_key,
  input  mapping_t          command_mapping,
  output logic              command_ready,
  output logic              command_error,

  // ---------------------------------------------------------------- status
  output logic              invalidate_pending,
  output logic [1:0]        migration_phase,
  output logic              hold_active,
  output logic [1:0]        current_epoch,
  output logic [3:0][15:0]  epoch_count,
  output logic              accept_enable,

  // ---------------------------------------------------------------- hold and stale marks
  output key_t              hold_key,
  output logic [1:0]        hold_valid,
  output logic [7:0]        hold_set,
  output logic [17:0]       hold_tag,
  output logic              stale_key_valid,
  output key_t              stale_key,

  // ---------------------------------------------------------------- key operations
  output logic [1:0]        key_valid,
  output logic              key_op,
  output logic [7:0]        key_set_index,
  output logic [17:0]       key_stored_tag,
  output mapping_t          key_mapping,
  input  logic [1:0]        key_ready,
  input  logic [1:0]        key_done,

  // ---------------------------------------------------------------- epoch events
  input  logic [1:0][1:0]   new_grant,
  input  logic [1:0]        replay_grant,
  input  logic [1:0]        retire_valid,
  input  logic [1:0][1:0]   retire_epoch,

  // ---------------------------------------------------------------- completion ports
  input  logic [1:0]        cpl_valid,
  output logic [1:0]        cpl_ready,
  input  logic [1:0][1:0]   cpl_epoch,
  output logic              completion_dropped
);

  localparam logic [1:0] PHASE_IDLE       = 2'd0;
  localparam logic [1:0] PHASE_HELD       = 2'd1;
  localparam logic [1:0] PHASE_DRAINING   = 2'd2;
  localparam logic [1:0] PHASE_INSTALLING = 2'd3;

  localparam logic [1:0] OP_INVALIDATE = 2'd0;
  localparam logic [1:0] OP_START      = 2'd1;
  localparam logic [1:0] OP_COMMIT     = 2'd2;

  logic [1:0]       phase;
  logic [1:0]       epoch;
  logic [3:0][15:0] count;
  key_t             held_key;
  mapping_t         new_mapping;

  logic             operation_busy;
  logic             operation_taken;
  logic             operation_install;
  key_t             operation_key;
  logic             operation_bank;

  logic             install_request;
  logic             command_taken;
  logic             drained;

  // ---------------------------------------------------------------- commands
  assign install_request = (phase == PHASE_INSTALLING) && !operation_busy;

  always_comb begin
    command_ready = 1'b1;
    command_error = 1'b0;
    case (command_op)
      OP_INVALIDATE: begin
        command_ready = !operation_busy && !install_request;
      end
      OP_START: begin
        command_error = (phase != PHASE_IDLE);
        command_ready = command_error || !operation_busy;
      end
      OP_COMMIT: begin
        command_error = (phase != PHASE_HELD);
      end
      default: begin
        command_error = 1'b1;
      end
    endcase
    command_ready = command_valid && command_ready;
  end

  assign command_taken   = command_ready && !command_error;
  assign stale_key_valid = command_taken;
  assign stale_key       = (command_op == OP_COMMIT) ? held_key : command_key;

  // ---------------------------------------------------------------- phases
  always_ff @(posedge clk) begin
    if (reset) begin
      phase    <= PHASE_IDLE;
      epoch    <= '0;
      held_key <= '0;
    end else begin
      if (command_taken && (command_op == OP_START)) begin
        phase    <= PHASE_HELD;
        epoch    <= epoch + 2'd1;
        held_key <= command_key;
      end else if (command_taken && (command_op == OP_COMMIT)) begin
        phase <= PHASE_DRAINING;
      end else if ((phase == PHASE_DRAINING) && drained) begin
        phase <= PHASE_INSTALLING;
      end else if (operation_install && operation_taken && key_done[operation_bank]) begin
        phase <= PHASE_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken && (command_op == OP_COMMIT)) begin
      new_mapping <= command_mapping;
    end
  end

  // ---------------------------------------------------------------- key operation to the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      operation_busy    <= 1'b0;
      operation_taken   <= 1'b0;
      operation_install <= 1'b0;
      operation_key     <= '0;
    end else if (command_taken && (command_op != OP_COMMIT)) begin
      operation_busy    <= 1'b1;
      operation_taken   <= 1'b0;
      operation_install <= 1'b0;
      operation_key     <= command_key;
    end else if (install_request) begin
      operation_busy    <= 1'b1;
      operation_taken   <= 1'b0;
      operation_install <= 1'b1;
      operation_key     <= held_key;
    end else if (operation_taken && key_done[operation_bank]) begin
      operation_busy  <= 1'b0;
      operation_taken <= 1'b0;
    end else if (|(key_valid & key_ready)) begin
      operation_taken <= 1'b1;
    end
  end

  assign operation_bank = key_bank(operation_key);

  assign key_valid[0]   = operation_busy && !operation_taken && !operation_bank;
  assign key_valid[1]   = operation_busy && !operation_taken && operation_bank;
  assign key_op         = operation_install;
  assign key_set_index  = key_set(operation_key);
  assign key_stored_tag = key_tag(operation_key);
  assign key_mapping    = new_mapping;

  // ---------------------------------------------------------------- hold
  assign hold_active   = (phase != PHASE_IDLE);
  assign hold_key      = held_key;
  assign hold_valid[0] = hold_active && !key_bank(held_key);
  assign hold_valid[1] = hold_active && key_bank(held_key);
  assign hold_set      = key_set(held_key);
  assign hold_tag      = key_tag(held_key);

  // ---------------------------------------------------------------- epoch counters
  // Grants, retirements and taken completions are registered and counted
  // in the next cycle, and their net change is registered again before it
  // reaches the count. This keeps the bank arbitration, the bounds check
  // and the completion test out of the counter adders. A count is never
  // lower than its true value, and every test of a count includes the
  // changes still pending.
  logic [1:0]             granted;
  logic [3:0][1:0]        increase;
  logic [3:0][1:0]        decrease;
  logic [3:0][3:0]        change;
  logic [3:0][3:0]        change_next;
  logic [3:0][1:0]        completed_pending;

  assign granted[0] = |new_grant[0] || replay_grant[0];
  assign granted[1] = |new_grant[1] || replay_grant[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      increase <= '0;
      decrease <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        increase[index] <= 2'(granted[0] && (epoch == 2'(index)))
                         + 2'(granted[1] && (epoch == 2'(index)));
        decrease[index] <= 2'(retire_valid[0] && (retire_epoch[0] == 2'(index)))
                         + 2'(retire_valid[1] && (retire_epoch[1] == 2'(index)));
      end
    end
  end

  logic [1:0]             cpl_take;
  logic [1:0]             cpl_accept;
  logic [3:0][1:0]        completed;
  logic [3:0][3:0]        small_count;
  logic [3:0][5:0]        level;
  logic [3:0]             holds_one;
  logic [3:0]             holds_two;
  logic [3:0]             counts_zero;
  logic                   same_epoch;

  assign cpl_ready[0] = !reset && clear_done;
  assign cpl_ready[1] = !reset && clear_done;
  assign cpl_take     = cpl_valid & cpl_ready;

  // A completion is taken while its epoch, with every pending change,
  // still counts one or more. The pending changes take off at most 8, so
  // counts from 15 up are all alike here, which keeps the test narrow.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      small_count[index] = (count[index][15:4] != 12'd0) ? 4'd15 : count[index][3:0];
      level[index]       = 6'(small_count[index]) + {{2{change[index][3]}}, change[index]}
                         + 6'(increase[index]) - 6'(decrease[index]) - 6'(completed_pending[index]);
      holds_one[index]   = !level[index][5] && (level[index] != 6'd0);
      holds_two[index]   = !level[index][5] && (level[index] > 6'd1);
      counts_zero[index] = (count[index] == 16'd0) && (change[index] == 4'd0) && (increase[index] == 2'd0);
      change_next[index] = 4'(increase[index]) - 4'(decrease[index]) - 4'(completed_pending[index]);
    end
  end

  assign same_epoch    = cpl_take[0] && (cpl_epoch[1] == cpl_epoch[0]);
  assign cpl_accept[0] = cpl_take[0] && holds_one[cpl_epoch[0]];
  assign cpl_accept[1] = cpl_take[1] && (same_epoch ? holds_two[cpl_epoch[1]] : holds_one[cpl_epoch[1]]);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      completed[index] = 2'(cpl_accept[0] && (cpl_epoch[0] == 2'(index)))
                       + 2'(cpl_accept[1] && (cpl_epoch[1] == 2'(index)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      completed_pending <= '0;
      change            <= '0;
      count             <= '0;
    end else begin
      completed_pending <= completed;
      change            <= change_next;
      for (int index = 0; index < 4; index++) begin
        count[index] <= count[index] + {{12{change[index][3]}}, change[index]};
      end
    end
  end

  always_comb begin
    drained = 1'b1;
    for (int index = 0; index < 4; index++) begin
      if ((2'(index) != epoch) && !counts_zero[index]) begin
        drained = 1'b0;
      end
    end
  end

  always_comb begin
    accept_enable = 1'b1;
    for (int index = 0; index < 4; index++) begin
      if (count[index] >= EPOCH_STOP) begin
        accept_enable = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- dropped completions
  // Two completions can be dropped in one cycle and the counter takes
  // one a cycle, so a backlog holds the second. The drops are registered
  // first to keep the completion test out of the backlog adder.
  logic [1:0]  dropped;
  logic [15:0] dropped_backlog;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= '0;
    end else begin
      dropped <= 2'(cpl_take[0] && !cpl_accept[0]) + 2'(cpl_take[1] && !cpl_accept[1]);
    end
  end

  assign completion_dropped = (dropped != 2'd0) || (dropped_backlog != 16'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_backlog <= '0;
    end else if (dropped == 2'd2) begin
      if (dropped_backlog != 16'hFFFF) begin
        dropped_backlog <= dropped_backlog + 16'd1;
      end
    end else if ((dropped == 2'd0) && (dropped_backlog != 16'd0)) begin
      dropped_backlog <= dropped_backlog - 16'd1;
    end
  end

  // ---------------------------------------------------------------- status
  assign invalidate_pending = operation_busy && !operation_install;
  assign migration_phase    = phase;
  assign current_epoch      = epoch;
  assign epoch_count        = count;

endmodule
