// ------------------------------------------------------------------
// rhea_atu_maintenance.sv  Bank tag and data writes, one at a time
// ------------------------------------------------------------------

module rhea_atu_maintenance
  import rhea_atu_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // ---------------------------------------------------------------- fill installs
  input  logic               install_valid,
  input  logic [7:0]         install_set,
  input  logic [17:0]        install_tag,
  input  mapping_t           install_mapping,
  output logic               install_ready,
  output logic               install_done,

  // ---------------------------------------------------------------- key commands
  input  logic               key_valid,
  input  logic               key_op,
  input  logic [7:0]         key_set,
  input  logic [17:0]        key_tag,
  input  mapping_t           key_mapping,
  output logic               key_ready,
  output logic               key_done,

  // ---------------------------------------------------------------- sweeps
  input  logic               sweep_start,
  output logic               clear_busy,
  output logic               clear_done,

  // ---------------------------------------------------------------- repairs
  input  logic               repair_request,
  input  logic               repair_scrub,
  output logic               repair_refused,
  output logic               repair_pending,

  // ---------------------------------------------------------------- stage 7 view of the set
  input  logic               check_engine,
  input  logic [7:0]         check_set,
  input  tag_check_t [3:0]   check_tag,
  input  logic [3:0]         check_match,
  input  data_check_t [3:0]  check_data,
  input  logic [3:0][63:0]   check_word,

  // ---------------------------------------------------------------- bank access
  output logic               engine_request,
  output logic               engine_write,
  output logic               engine_exclusive,
  output logic [7:0]         engine_set,
  output logic [17:0]        engine_tag,
  output logic [3:0]         engine_data_write,
  input  logic               engine_grant,

  // ---------------------------------------------------------------- write data
  input  logic               inject_armed,
  input  logic               inject_target,
  input  logic [63:0]        inject_mask,
  output logic               inject_used,
  output logic [127:0]       tag_write_data,
  output logic [3:0][63:0]   data_write_data
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SWEEP,
    STATE_READ,
    STATE_WAIT,
    STATE_WRITE
  } state_t;

  typedef enum logic [1:0] {
    OP_FILL,
    OP_INVALIDATE,
    OP_MIGRATE,
    OP_REPAIR
  } operation_t;

  state_t           state;
  operation_t       operation;
  logic             clearing;
  logic             sweep_pending;
  logic [7:0]       sweep_set;
  logic             write_back_data;
  logic [1:0]       victim;

  logic             repair_valid;
  logic             repair_from_scrub;
  logic [7:0]       repair_set;

  logic [7:0]       command_set;
  logic [17:0]      command_tag;
  mapping_t         command_mapping;
  logic             command_clock;

  logic [3:0]       write_way;
  logic             write_install;
  logic [3:0]       write_data_enable;
  logic [127:0]     tag_buffer;
  logic [3:0][63:0] data_buffer;
  logic             buffer_clock;

  // ---------------------------------------------------------------- task selection
  logic start_sweep;
  logic start_repair;
  logic take_key;
  logic take_install;
  logic take_any;

  assign start_sweep   = state == STATE_IDLE && sweep_pending;
  assign start_repair  = state == STATE_IDLE && !sweep_pending && repair_valid;
  assign take_key      = state == STATE_IDLE && !sweep_pending && !repair_valid && key_valid;
  assign take_install  = state == STATE_IDLE && !sweep_pending && !repair_valid && !key_valid && install_valid;
  assign take_any      = start_repair || take_key || take_install;
  assign install_ready = take_install;
  assign key_ready     = take_key;

  rhea_atu_clock_gate u_gate_command (
    .clk       (clk),
    .enable    (take_any),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (start_repair) begin
      command_set     <= repair_set;
      command_tag     <= '0;
      command_mapping <= '0;
    end else if (take_key) begin
      command_set     <= key_set;
      command_tag     <= key_tag;
      command_mapping <= key_mapping;
    end else begin
      command_set     <= install_set;
      command_tag     <= install_tag;
      command_mapping <= install_mapping;
    end
  end

  // ---------------------------------------------------------------- decision on the read set
  logic       decide;
  logic [3:0] live;
  logic [3:0] free;
  logic [3:0] first_free;
  logic [3:0] matched_way;
  logic [3:0] victim_way;
  logic [3:0] placement;
  logic [3:0] target;
  logic [3:0] install_target;
  logic       present;
  logic       installs;
  logic       write_needed;
  logic       uses_victim;
  logic [3:0] data_enable_next;

  assign decide = state == STATE_WAIT && check_engine;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      live[way] = check_tag[way].valid && !check_tag[way].uncorrectable && !check_data[way].uncorrectable;
    end
  end

  assign free        = ~live;
  assign present     = |(check_match & live);
  assign first_free  = free & ~(free - 4'd1);
  assign matched_way = check_match & ~(check_match - 4'd1);
  assign victim_way  = 4'd1 << victim;
  assign placement   = |free ? first_free : victim_way;

  always_comb begin
    target       = '0;
    installs     = 1'b0;
    write_needed = 1'b1;
    uses_victim  = 1'b0;
    case (operation)
      OP_FILL: begin
        installs     = !present;
        write_needed = !present;
        target       = present ? 4'd0 : placement;
        uses_victim  = !present && !(|free);
      end
      OP_MIGRATE: begin
        installs    = 1'b1;
        target      = |check_match ? matched_way : placement;
        uses_victim = !(|check_match) && !(|free);
      end
      OP_INVALIDATE: begin
        write_needed = |check_match;
        target       = matched_way;
      end
      default: begin
        target = '0;
      end
    endcase
  end

  assign install_target = installs ? target : 4'd0;

  // Every write rewrites the live ways corrected and clears the failed ones
  logic [3:0]       keep;
  logic [31:0]      command_field;
  logic [63:0]      command_word;
  logic [127:0]     tag_word_next;
  logic [3:0][63:0] data_word_next;

  assign command_field = tag_encode(command_tag, 1'b1);
  assign command_word  = data_encode(command_mapping);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      keep[way] = live[way] && !target[way];
      if (install_target[way]) begin
        tag_word_next[32*way +: 32] = command_field;
        data_word_next[way]         = command_word;
      end else begin
        tag_word_next[32*way +: 32] = keep[way] ? tag_encode(check_tag[way].tag, 1'b1) : 32'd0;
        data_word_next[way]         = check_word[way];
      end
      data_enable_next[way] = install_target[way]
                           || (operation == OP_REPAIR && write_back_data && live[way] && check_data[way].corrected);
    end
  end

  rhea_atu_clock_gate u_gate_buffer (
    .clk       (clk),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    tag_buffer  <= tag_word_next;
    data_buffer <= data_word_next;
  end

  // ---------------------------------------------------------------- state
  logic write_granted;
  logic finished;

  assign write_granted = state == STATE_WRITE && engine_grant;
  assign finished      = write_granted || (decide && !write_needed);

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= STATE_SWEEP;
      operation         <= OP_FILL;
      write_back_data   <= 1'b0;
      clearing          <= 1'b1;
      sweep_pending     <= 1'b0;
      sweep_set         <= '0;
      victim            <= '0;
      write_way         <= '0;
      write_install     <= 1'b0;
      write_data_enable <= '0;
      install_done      <= 1'b0;
      key_done          <= 1'b0;
    end else begin
      install_done <= finished && operation == OP_FILL;
      key_done     <= finished && (operation == OP_INVALIDATE || operation == OP_MIGRATE);

      if (sweep_start) begin
        sweep_pending <= 1'b1;
      end else if (start_sweep) begin
        sweep_pending <= 1'b0;
      end

      if (start_repair) begin
        operation       <= OP_REPAIR;
        write_back_data <= repair_from_scrub;
      end else if (take_key) begin
        operation <= key_op ? OP_MIGRATE : OP_INVALIDATE;
      end else if (take_install) begin
        operation <= OP_FILL;
      end

      if (decide) begin
        write_way         <= target;
        write_install     <= installs;
        write_data_enable <= data_enable_next;
        if (uses_victim) begin
          victim <= victim + 2'd1;
        end
      end

      case (state)
        STATE_IDLE: begin
          if (start_sweep) begin
            state <= STATE_SWEEP;
          end else if (take_any) begin
            state <= STATE_READ;
          end
        end
        STATE_SWEEP: begin
          if (engine_grant) begin
            sweep_set <= sweep_set + 8'd1;
            if (sweep_set == 8'(SETS - 1)) begin
              state    <= STATE_IDLE;
              clearing <= 1'b0;
            end
          end
        end
        STATE_READ: begin
          if (engine_grant) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (decide) begin
            state <= write_needed ? STATE_WRITE : STATE_IDLE;
          end
        end
        default: begin
          if (engine_grant) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- repair request
  logic repair_accept;

  assign repair_accept  = repair_request && (!repair_valid || start_repair);
  assign repair_refused = repair_request && !repair_accept;
  assign repair_pending = repair_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      repair_valid      <= 1'b0;
      repair_from_scrub <= 1'b0;
    end else if (repair_accept) begin
      repair_valid      <= 1'b1;
      repair_from_scrub <= repair_scrub;
    end else if (start_repair) begin
      repair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (repair_accept) begin
      repair_set <= check_set;
    end
  end

  // ---------------------------------------------------------------- bank access
  logic sweeping;
  logic inject_here;

  assign sweeping          = state == STATE_SWEEP;
  assign engine_request    = sweeping || state == STATE_READ || state == STATE_WRITE;
  assign engine_write      = sweeping || state == STATE_WRITE;
  assign engine_exclusive  = clearing;
  assign engine_set        = sweeping ? sweep_set : command_set;
  assign engine_tag        = command_tag;
  assign engine_data_write = state == STATE_WRITE ? write_data_enable : 4'd0;
  assign clear_busy        = sweeping || sweep_pending;
  assign clear_done        = !clearing;

  // ---------------------------------------------------------------- error injection
  // Flip at the write itself, so that installs of both banks in one cycle both take it
  assign inject_here = state == STATE_WRITE && write_install && inject_armed;
  assign inject_used = inject_here && engine_grant;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_write_data[32*way +: 32] = tag_buffer[32*way +: 32];
      data_write_data[way]         = data_buffer[way];
      if (inject_here && write_way[way] && !inject_target) begin
        tag_write_data[32*way +: 32] = tag_buffer[32*way +: 32] ^ inject_mask[31:0];
      end
      if (inject_here && write_way[way] && inject_target) begin
        data_write_data[way] = data_buffer[way] ^ inject_mask;
      end
    end
    if (sweeping) begin
      tag_write_data = '0;
    end
  end

endmodule
