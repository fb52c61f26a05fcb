// ------------------------------------------------------------------
// rhea_atu_config.sv  Main-domain registers and clk side of handshake
// ------------------------------------------------------------------

module rhea_atu_config
  import rhea_atu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  cfg_request,
  input  logic                  cfg_write,
  input  logic [11:2]           cfg_address,
  input  logic [31:0]           cfg_write_data,
  output logic                  cfg_acknowledge,
  output logic [31:0]           cfg_read_data,
  output logic                  cfg_error,
  output logic                  main_ready,

  output logic                  job_write_valid,
  output logic [5:0]            job_write_index,
  output job_entry_t            job_write_entry,
  output logic [5:0]            job_read_index,
  input  job_entry_t            job_read_entry,

  output logic                  scrub_enable,
  output logic [15:0]           scrub_interval,

  output logic                  inject_armed,
  output logic                  inject_target,
  output logic [63:0]           inject_mask,
  input  logic [1:0]            inject_used,

  output logic                  invalidate_all,

  output logic                  command_valid,
  output logic [1:0]            command_op,
  output key_t                  command_key,
  output mapping_t              command_mapping,
  input  logic                  command_ready,
  input  logic                  command_error,

  input  logic                  clear_busy,
  input  logic                  invalidate_pending,
  input  logic [1:0]            migration_phase,
  input  logic                  hold_active,
  input  logic [1:0]            current_epoch,
  input  logic [3:0][15:0]      epoch_count,

  input  logic [1:0][2:0]       tag_corrected,
  input  logic [1:0][2:0]       data_corrected,
  input  logic [1:0][3:0]       uncorrectable,
  input  logic                  fill_dropped,
  input  logic                  completion_dropped
);

  // ---------------------------------------------------------------- address map
  localparam logic [11:0] CONTROL_ADDRESS         = 12'h100;
  localparam logic [11:0] SCRUB_INTERVAL_ADDRESS  = 12'h104;
  localparam logic [11:0] STATUS_ADDRESS          = 12'h108;
  localparam logic [11:0] COMMAND_ADDRESS         = 12'h10C;
  localparam logic [11:0] INVALIDATE_KEY_ADDRESS  = 12'h110;
  localparam logic [11:0] MIGRATE_KEY_ADDRESS     = 12'h120;
  localparam logic [11:0] MIGRATE_MAP_ADDRESS     = 12'h124;
  localparam logic [11:0] MIGRATE_BASE_ADDRESS    = 12'h128;
  localparam logic [11:0] MIGRATE_CONTROL_ADDRESS = 12'h12C;
  localparam logic [11:0] EPOCH_COUNT0_ADDRESS    = 12'h130;
  localparam logic [11:0] EPOCH_COUNT1_ADDRESS    = 12'h134;
  localparam logic [11:0] EPOCH_COUNT2_ADDRESS    = 12'h138;
  localparam logic [11:0] EPOCH_COUNT3_ADDRESS    = 12'h13C;
  localparam logic [11:0] INJECT_CONTROL_ADDRESS  = 12'h140;
  localparam logic [11:0] INJECT_MASK_LO_ADDRESS  = 12'h144;
  localparam logic [11:0] INJECT_MASK_HI_ADDRESS  = 12'h148;
  localparam logic [11:0] COUNT_FIRST_ADDRESS     = 12'h150;
  localparam logic [11:0] COUNT_LAST_ADDRESS      = 12'h160;
  localparam logic [3:0]  JOB_PAGE                = 4'h4;

  // ---------------------------------------------------------------- commands
  localparam logic [1:0] COMMAND_INVALIDATE_KEY = 2'd0;
  localparam logic [1:0] COMMAND_START          = 2'd1;
  localparam logic [1:0] COMMAND_COMMIT         = 2'd2;

  localparam int COUNTERS = 5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_COMMAND,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        abandoned;
  logic        access_write;
  logic [11:2] access_word;
  logic [31:0] access_data;

  // ---------------------------------------------------------------- synchronizer
  rhea_atu_sync #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .data_in  (cfg_request),
    .data_out (request_synced)
  );

  // ---------------------------------------------------------------- main_ready
  // After a reset main_ready stays low for 63 cycles, about six pclk periods,
  // so that the APB side sees it low even after a short reset and abandons an
  // access it started before. It then rises only once no request is open, so
  // that the held address and data of an abandoned access are never taken.
  logic [5:0] closed_count;
  logic       closed_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      closed_count <= '0;
    end else if (!closed_done) begin
      closed_count <= closed_count + 6'd1;
    end
  end

  assign closed_done = &closed_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_ready <= 1'b0;
    end else if (closed_done && !request_synced) begin
      main_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- access capture
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_synced && main_ready) begin
      access_write   <= cfg_write;
      access_word    <= cfg_address;
      access_data    <= cfg_write_data;
    end
  end

  // ---------------------------------------------------------------- registers
  logic [25:0]               migrate_key;
  mapping_t                  migrate_mapping;
  logic [COUNTERS-1:0][15:0] counts;

  // ---------------------------------------------------------------- decode
  logic [11:0] access_address;
  logic        job_access;
  logic        count_access;
  logic [2:0]  count_select;
  logic [31:0] read_value;
  logic        access_error;
  logic        command_access;
  logic [1:0]  access_command;

  assign access_address = {access_word, 2'b00};
  assign job_access     = access_address[11:8] == JOB_PAGE;
  assign count_access   = access_address >= COUNT_FIRST_ADDRESS && access_address <= COUNT_LAST_ADDRESS;
  assign count_select   = access_address[4:2] - COUNT_FIRST_ADDRESS[4:2];
  assign job_read_index = access_address[7:2];

  always_comb begin
    read_value     = '0;
    access_error   = 1'b0;
    command_access = 1'b0;
    access_command = COMMAND_INVALIDATE_KEY;
    case (access_address)
      CONTROL_ADDRESS: begin
        read_value = {31'b0, scrub_enable};
      end
      SCRUB_INTERVAL_ADDRESS: begin
        read_value = {16'b0, scrub_interval};
      end
      STATUS_ADDRESS: begin
        read_value   = {22'b0, current_epoch, 3'b0, hold_active, migration_phase, invalidate_pending, clear_busy};
        access_error = access_write;
      end
      COMMAND_ADDRESS: begin
        read_value = '0;
      end
      INVALIDATE_KEY_ADDRESS: begin
        command_access = access_write;
        access_command = COMMAND_INVALIDATE_KEY;
      end
      MIGRATE_KEY_ADDRESS: begin
        read_value = {6'b0, migrate_key};
      end
      MIGRATE_MAP_ADDRESS: begin
        read_value = {7'b0, migrate_mapping.size, migrate_mapping.route, migrate_mapping.node};
      end
      MIGRATE_BASE_ADDRESS: begin
        read_value = migrate_mapping.base;
      end
      MIGRATE_CONTROL_ADDRESS: begin
        read_value = {30'b0, migration_phase};
        // A start and a commit in one write cannot both be legal
        access_error   = access_write && access_data[1:0] == 2'b11;
        command_access = access_write && access_data[1:0] != 2'b00 && !access_error;
        access_command = access_data[0] ? COMMAND_START : COMMAND_COMMIT;
      end
      EPOCH_COUNT0_ADDRESS: begin
        read_value   = {16'b0, epoch_count[0]};
        access_error = access_write;
      end
      EPOCH_COUNT1_ADDRESS: begin
        read_value   = {16'b0, epoch_count[1]};
        access_error = access_write;
      end
      EPOCH_COUNT2_ADDRESS: begin
        read_value   = {16'b0, epoch_count[2]};
        access_error = access_write;
      end
      EPOCH_COUNT3_ADDRESS: begin
        read_value   = {16'b0, epoch_count[3]};
        access_error = access_write;
      end
      INJECT_CONTROL_ADDRESS: begin
        read_value = {30'b0, inject_target, inject_armed};
      end
      INJECT_MASK_LO_ADDRESS: begin
        read_value = inject_mask[31:0];
      end
      INJECT_MASK_HI_ADDRESS: begin
        read_value = inject_mask[63:32];
      end
      default: begin
        if (job_access) begin
          read_value = {11'b0, job_read_entry.node_bits, 2'b0, job_read_entry.granularity, 7'b0, job_read_entry.enable};
        end else if (count_access) begin
          read_value = {16'b0, counts[count_select]};
        end else begin
          access_error = 1'b1;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------- handshake
  logic execute;
  logic write_strobe;

  assign execute      = state == STATE_EXECUTE && request_synced;
  assign write_strobe = execute && access_write && !access_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= STATE_IDLE;
      abandoned       <= 1'b0;
      cfg_acknowledge <= 1'b0;
      command_valid   <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          abandoned <= 1'b0;
          if (request_synced && main_ready) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (!request_synced) begin
            state <= STATE_IDLE;
          end else if (command_access) begin
            state         <= STATE_COMMAND;
            command_valid <= 1'b1;
          end else begin
            state           <= STATE_ACKNOWLEDGE;
            cfg_acknowledge <= 1'b1;
          end
        end
        // A request withdrawn while the command waits belongs to an abandoned
        // access. The command still runs, but no acknowledge is sent for it.
        STATE_COMMAND: begin
          if (!request_synced) begin
            abandoned <= 1'b1;
          end
          if (command_ready) begin
            command_valid <= 1'b0;
            if (abandoned || !request_synced) begin
              state <= STATE_IDLE;
            end else begin
              state           <= STATE_ACKNOWLEDGE;
              cfg_acknowledge <= 1'b1;
            end
          end
        end
        STATE_ACKNOWLEDGE: begin
          if (!request_synced) begin
            state           <= STATE_IDLE;
            cfg_acknowledge <= 1'b0;
          end
        end
        default: begin
          state           <= STATE_IDLE;
          cfg_acknowledge <= 1'b0;
          command_valid   <= 1'b0;
        end
      endcase
    end
  end

  // Held from the acknowledge until the next access
  always_ff @(posedge clk) begin
    if (execute && !command_access) begin
      cfg_read_data <= access_write ? '0 : read_value;
      cfg_error     <= access_error;
    end else if (state == STATE_COMMAND && command_ready) begin
      cfg_read_data <= '0;
      cfg_error     <= command_error;
    end
  end

  // ---------------------------------------------------------------- commands to the core
  logic [1:0] command_op_register;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_op_register <= COMMAND_INVALIDATE_KEY;
    end else if (execute && command_access) begin
      command_op_register <= access_command;
    end
  end

  assign command_op      = command_op_register;
  assign command_key     = (command_op_register == COMMAND_INVALIDATE_KEY) ? key_t'(access_data[25:0]) : key_t'(migrate_key);
  assign command_mapping = migrate_mapping;

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_all  <= 1'b0;
      job_write_valid <= 1'b0;
    end else begin
      invalidate_all  <= write_strobe && access_address == COMMAND_ADDRESS && access_data[0];
      job_write_valid <= write_strobe && job_access;
    end
  end

  // ---------------------------------------------------------------- job table write
  logic [4:0] node_bits;

  assign node_bits                   = access_data[20:16];
  assign job_write_index             = access_address[7:2];
  assign job_write_entry.enable      = access_data[0];
  assign job_write_entry.granularity = access_data[13:8];
  assign job_write_entry.node_bits   = (node_bits > 5'(MAX_NODE_BITS)) ? 5'(MAX_NODE_BITS) : node_bits;

  // ---------------------------------------------------------------- control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_enable    <= 1'b1;
      scrub_interval  <= 16'h0400;
      migrate_key     <= '0;
      migrate_mapping <= '0;
      inject_target   <= 1'b0;
      inject_mask     <= '0;
    end else if (write_strobe) begin
      case (access_address)
        CONTROL_ADDRESS: begin
          scrub_enable <= access_data[0];
        end
        SCRUB_INTERVAL_ADDRESS: begin
          scrub_interval <= access_data[15:0];
        end
        MIGRATE_KEY_ADDRESS: begin
          migrate_key <= access_data[25:0];
        end
        MIGRATE_MAP_ADDRESS: begin
          migrate_mapping.node  <= access_data[11:0];
          migrate_mapping.route <= access_data[19:12];
          migrate_mapping.size  <= access_data[24:20];
        end
        MIGRATE_BASE_ADDRESS: begin
          migrate_mapping.base <= access_data;
        end
        INJECT_CONTROL_ADDRESS: begin
          inject_target <= access_data[1];
        end
        INJECT_MASK_LO_ADDRESS: begin
          inject_mask[31:0] <= access_data;
        end
        INJECT_MASK_HI_ADDRESS: begin
          inject_mask[63:32] <= access_data;
        end
        default: begin
        end
      endcase
    end
  end

  // A write in the same cycle as a use arms the next injection
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
    end else if (write_strobe && access_address == INJECT_CONTROL_ADDRESS) begin
      inject_armed <= access_data[0];
    end else if (|inject_used) begin
      inject_armed <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- error counters
  // The events are registered first, which takes the bank outputs off the
  // counter adders' path
  logic [COUNTERS-1:0][4:0] increments;

  always_ff @(posedge clk) begin
    if (reset) begin
      increments <= '0;
    end else begin
      increments[0] <= 5'(tag_corrected[0]) + 5'(tag_corrected[1]);
      increments[1] <= 5'(data_corrected[0]) + 5'(data_corrected[1]);
      increments[2] <= 5'(uncorrectable[0]) + 5'(uncorrectable[1]);
      increments[3] <= 5'(fill_dropped);
      increments[4] <= 5'(completion_dropped);
    end
  end

  // A write clears the counter but keeps the events of its own cycle
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_count
    logic        clear;
    logic [16:0] sum;

    assign clear = write_strobe && count_access && count_select == counter;
    assign sum   = 17'(counts[counter]) + 17'(increments[counter]);

    always_ff @(posedge clk) begin
      if (reset) begin
        counts[counter] <= '0;
      end else if (clear) begin
        counts[counter] <= 16'(increments[counter]);
      end else if (sum[16]) begin
        counts[counter] <= 16'hFFFF;
      end else begin
        counts[counter] <= sum[15:0];
      end
    end
  end

endmodule
