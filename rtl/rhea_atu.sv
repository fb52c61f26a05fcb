// ------------------------------------------------------------------
// rhea_atu.sv  Rhea-ATU top level
// ------------------------------------------------------------------

module rhea_atu
  import rhea_atu_pkg::*;
#(
  parameter int MISS_QUEUE_DEPTH = 16
) (
  // ---------------------------------------------------------------- clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // ---------------------------------------------------------------- request ports
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [63:0] req0_addr,
  input  logic [5:0]  req0_job,
  input  logic [9:0]  req0_tag,

  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [63:0] req1_addr,
  input  logic [5:0]  req1_job,
  input  logic [9:0]  req1_tag,

  // ---------------------------------------------------------------- response ports
  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [9:0]  rsp0_tag,
  output logic [1:0]  rsp0_status,
  output logic [11:0] rsp0_node,
  output logic [7:0]  rsp0_route,
  output logic [47:0] rsp0_paddr,
  output logic [1:0]  rsp0_epoch,

  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [9:0]  rsp1_tag,
  output logic [1:0]  rsp1_status,
  output logic [11:0] rsp1_node,
  output logic [7:0]  rsp1_route,
  output logic [47:0] rsp1_paddr,
  output logic [1:0]  rsp1_epoch,

  // ---------------------------------------------------------------- walk request and fill ports
  output logic        fill_req_valid,
  input  logic        fill_req_ready,
  output logic [4:0]  fill_req_id,
  output logic [5:0]  fill_req_job,
  output logic [19:0] fill_req_vnode,

  input  logic        fill_rsp_valid,
  output logic        fill_rsp_ready,
  input  logic [4:0]  fill_rsp_id,
  input  logic [5:0]  fill_rsp_job,
  input  logic [19:0] fill_rsp_vnode,
  input  logic        fill_rsp_fault,
  input  logic [11:0] fill_rsp_node,
  input  logic [7:0]  fill_rsp_route,
  input  logic [31:0] fill_rsp_base,
  input  logic [4:0]  fill_rsp_size,

  // ---------------------------------------------------------------- completion ports
  input  logic        cpl0_valid,
  output logic        cpl0_ready,
  input  logic [1:0]  cpl0_epoch,

  input  logic        cpl1_valid,
  output logic        cpl1_ready,
  input  logic [1:0]  cpl1_epoch,

  // ---------------------------------------------------------------- APB port
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  // ---------------------------------------------------------------- resets
  logic reset;
  logic preset;

  rhea_atu_reset_sync u_rst_clk (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  rhea_atu_reset_sync u_rst_pclk (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (preset)
  );

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------- configuration
  logic              cfg_request;
  logic              cfg_write;
  logic [11:2]       cfg_address;
  logic [31:0]       cfg_write_data;
  logic              cfg_acknowledge;
  logic [31:0]       cfg_read_data;
  logic              cfg_error;
  logic              main_ready;

  logic              job_write_valid;
  logic [5:0]        job_write_index;
  job_entry_t        job_write_entry;
  logic [5:0]        job_config_index;
  job_entry_t        job_config_entry;
  logic [1:0][5:0]   job_index;
  job_entry_t [1:0]  job_entry;

  logic              scrub_enable;
  logic [15:0]       scrub_interval;
  logic              inject_armed;
  logic              inject_target;
  logic [63:0]       inject_mask;
  logic [1:0]        inject_used;
  logic              invalidate_all;

  logic              command_valid;
  logic [1:0]        command_op;
  key_t              command_key;
  mapping_t          command_mapping;
  logic              command_ready;
  logic              command_error;

  logic              invalidate_pending;
  logic [1:0]        migration_phase;
  logic              hold_active;
  logic [1:0]        current_epoch;
  logic [3:0][15:0]  epoch_count;
  logic              accept_enable;

  logic [1:0][2:0]   tag_corrected;
  logic [1:0][2:0]   data_corrected;
  logic [1:0][3:0]   uncorrectable;
  logic              fill_dropped;
  logic              completion_dropped;
  logic [1:0]        clear_busy;

  rhea_atu_apb u_apb (
    .pclk            (pclk),
    .reset           (preset),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .cfg_request     (cfg_request),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_read_data   (cfg_read_data),
    .cfg_error       (cfg_error),
    .main_ready      (main_ready)
  );

  rhea_atu_config u_config (
    .clk                (clk),
    .reset              (reset),
    .cfg_request        (cfg_request),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_read_data      (cfg_read_data),
    .cfg_error          (cfg_error),
    .main_ready         (main_ready),
    .job_write_valid    (job_write_valid),
    .job_write_index    (job_write_index),
    .job_write_entry    (job_write_entry),
    .job_read_index     (job_config_index),
    .job_read_entry     (job_config_entry),
    .scrub_enable       (scrub_enable),
    .scrub_interval     (scrub_interval),
    .inject_armed       (inject_armed),
    .inject_target      (inject_target),
    .inject_mask        (inject_mask),
    .inject_used        (inject_used),
    .invalidate_all     (invalidate_all),
    .command_valid      (command_valid),
    .command_op         (command_op),
    .command_key        (command_key),
    .command_mapping    (command_mapping),
    .command_ready      (command_ready),
    .command_error      (command_error),
    .clear_busy         (|clear_busy),
    .invalidate_pending (invalidate_pending),
    .migration_phase    (migration_phase),
    .hold_active        (hold_active),
    .current_epoch      (current_epoch),
    .epoch_count        (epoch_count),
    .tag_corrected      (tag_corrected),
    .data_corrected     (data_corrected),
    .uncorrectable      (uncorrectable),
    .fill_dropped       (fill_dropped),
    .completion_dropped (completion_dropped)
  );

  rhea_atu_job_table u_job_table (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (job_write_valid),
    .write_index  (job_write_index),
    .write_entry  (job_write_entry),
    .read_index   (job_index),
    .read_entry   (job_entry),
    .config_index (job_config_index),
    .config_entry (job_config_entry)
  );

  // ---------------------------------------------------------------- port side nets
  logic [1:0]             req_valid;
  logic [1:0]             req_ready;
  logic [1:0][63:0]       req_addr;
  logic [1:0][5:0]        req_job;
  logic [1:0][9:0]        req_tag;
  logic [1:0][3:0]        allocate_index;

  logic [1:0]             rsp_valid;
  logic [1:0]             rsp_ready;
  logic [1:0][9:0]        rsp_tag;
  logic [1:0][1:0]        rsp_status;
  logic [1:0][11:0]       rsp_node;
  logic [1:0][7:0]        rsp_route;
  logic [1:0][47:0]       rsp_paddr;
  logic [1:0][1:0]        rsp_epoch;

  logic [1:0]             context_valid;
  logic [1:0][3:0]        context_index;
  logic [1:0]             context_disabled;
  logic [1:0]             context_held;
  logic [1:0]             context_queued;
  logic [1:0][9:0]        context_tag;
  logic [1:0]             context_bank;
  logic [1:0][7:0]        context_set;
  logic [1:0][17:0]       context_stored_tag;
  logic [1:0][47:0]       context_offset;

  // Indexed [port][bank]
  logic [1:0][1:0]        push_valid;
  lookup_t [1:0]          push_lookup;
  logic [1:0][1:0]        queue_full;
  logic [1:0][1:0]        head_valid;
  lookup_t [1:0][1:0]     head_lookup;
  logic [1:0][1:0]        head_pop;

  // Indexed [bank][port]
  logic [1:0][1:0]        new_valid;
  lookup_t [1:0][1:0]     new_lookup;
  logic [1:0][1:0]        new_grant;

  // Indexed [port][bank]
  logic [1:0][1:0]        table_replay_valid;
  lookup_t [1:0][1:0]     table_replay_lookup;
  logic [1:0][1:0]        table_replay_grant;

  // Indexed [bank][port]
  logic [1:0][1:0]        arbiter_valid;
  lookup_t [1:0][1:0]     arbiter_lookup;
  logic [1:0][1:0]        arbiter_grant;

  logic [1:0]             replay_valid;
  lookup_t [1:0]          replay_lookup;
  logic [1:0]             replay_grant;

  logic [1:0]             result_valid;
  result_t [1:0]          result;
  logic [1:0][1:0]        retire_valid;
  logic [1:0][1:0]        result_epoch;

  logic [1:0]             miss_wait;
  logic [1:0]             miss_full;
  logic [1:0]             miss_held;
  logic [1:0][4:0]        miss_link;
  logic                   miss_available;
  logic                   release_valid;
  logic [4:0]             release_id;
  logic                   release_fault;

  logic [1:0]             install_valid;
  logic [1:0][7:0]        install_set;
  logic [1:0][17:0]       install_tag;
  mapping_t [1:0]         install_mapping;
  logic [1:0]             install_ready;
  logic [1:0]             install_done;

  key_t                   hold_key;
  logic [1:0]             hold_valid;
  logic [7:0]             hold_set;
  logic [17:0]            hold_tag;
  logic                   stale_key_valid;
  key_t                   stale_key;

  logic [1:0]             key_valid;
  logic                   key_op;
  logic [7:0]             key_set_index;
  logic [17:0]            key_stored_tag;
  mapping_t               key_mapping;
  logic [1:0]             key_ready;
  logic [1:0]             key_done;

  logic [1:0]             bank_clear_done;
  logic                   clear_done;

  logic [1:0]             cpl_valid;
  logic [1:0]             cpl_ready;
  logic [1:0][1:0]        cpl_epoch;

  assign clear_done = &bank_clear_done;

  // ---------------------------------------------------------------- port pins
  assign req_valid[0] = req0_valid;
  assign req_addr[0]  = req0_addr;
  assign req_job[0]   = req0_job;
  assign req_tag[0]   = req0_tag;
  assign req0_ready   = req_ready[0];

  assign req_valid[1] = req1_valid;
  assign req_addr[1]  = req1_addr;
  assign req_job[1]   = req1_job;
  assign req_tag[1]   = req1_tag;
  assign req1_ready   = req_ready[1];

  assign rsp_ready[0] = rsp0_ready;
  assign rsp0_valid   = rsp_valid[0];
  assign rsp0_tag     = rsp_tag[0];
  assign rsp0_status  = rsp_status[0];
  assign rsp0_node    = rsp_node[0];
  assign rsp0_route   = rsp_route[0];
  assign rsp0_paddr   = rsp_paddr[0];
  assign rsp0_epoch   = rsp_epoch[0];

  assign rsp_ready[1] = rsp1_ready;
  assign rsp1_valid   = rsp_valid[1];
  assign rsp1_tag     = rsp_tag[1];
  assign rsp1_status  = rsp_status[1];
  assign rsp1_node    = rsp_node[1];
  assign rsp1_route   = rsp_route[1];
  assign rsp1_paddr   = rsp_paddr[1];
  assign rsp1_epoch   = rsp_epoch[1];

  assign cpl_valid[0] = cpl0_valid;
  assign cpl_epoch[0] = cpl0_epoch;
  assign cpl0_ready   = cpl_ready[0];

  assign cpl_valid[1] = cpl1_valid;
  assign cpl_epoch[1] = cpl1_epoch;
  assign cpl1_ready   = cpl_ready[1];

  // ---------------------------------------------------------------- request ports, stages 0 to 3 and 8
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    rhea_atu_front_end #(
      .PORT (1'(port))
    ) u_front_end (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .req_valid          (req_valid[port]),
      .req_ready          (req_ready[port]),
      .req_addr           (req_addr[port]),
      .req_job            (req_job[port]),
      .req_tag            (req_tag[port]),
      .allocate_index     (allocate_index[port]),
      .job_index          (job_index[port]),
      .job_entry          (job_entry[port]),
      .hold_active        (hold_active),
      .hold_key           (hold_key),
      .queue_full         (queue_full[port]),
      .push_valid         (push_valid[port]),
      .push_lookup        (push_lookup[port]),
      .context_valid      (context_valid[port]),
      .context_index      (context_index[port]),
      .context_disabled   (context_disabled[port]),
      .context_held       (context_held[port]),
      .context_queued     (context_queued[port]),
      .context_tag        (context_tag[port]),
      .context_bank       (context_bank[port]),
      .context_set        (context_set[port]),
      .context_stored_tag (context_stored_tag[port]),
      .context_offset     (context_offset[port])
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
      rhea_atu_issue_queue u_issue_queue (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .push_valid  (push_valid[port][bank]),
        .push_lookup (push_lookup[port]),
        .full        (queue_full[port][bank]),
        .head_valid  (head_valid[port][bank]),
        .head_lookup (head_lookup[port][bank]),
        .pop         (head_pop[port][bank])
      );

      assign new_valid[bank][port]           = head_valid[port][bank];
      assign new_lookup[bank][port]          = head_lookup[port][bank];
      assign head_pop[port][bank]            = new_grant[bank][port];
      assign arbiter_valid[bank][port]       = table_replay_valid[port][bank];
      assign arbiter_lookup[bank][port]      = table_replay_lookup[port][bank];
      assign table_replay_grant[port][bank]  = arbiter_grant[bank][port];
    end

    rhea_atu_request_table #(
      .PORT (1'(port))
    ) u_request_table (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .clear_done         (clear_done),
      .accept_enable      (accept_enable),
      .req_valid          (req_valid[port]),
      .req_ready          (req_ready[port]),
      .allocate_index     (allocate_index[port]),
      .context_valid      (context_valid[port]),
      .context_index      (context_index[port]),
      .context_disabled   (context_disabled[port]),
      .context_held       (context_held[port]),
      .context_queued     (context_queued[port]),
      .context_tag        (context_tag[port]),
      .context_bank       (context_bank[port]),
      .context_set        (context_set[port]),
      .context_stored_tag (context_stored_tag[port]),
      .context_offset     (context_offset[port]),
      .result_valid       (result_valid),
      .result             (result),
      .miss_wait          (miss_wait),
      .miss_full          (miss_full),
      .miss_held          (miss_held),
      .miss_link          (miss_link),
      .retire_valid       (retire_valid[port]),
      .miss_available     (miss_available),
      .release_valid      (release_valid),
      .release_id         (release_id),
      .release_fault      (release_fault),
      .hold_active        (hold_active),
      .replay_valid       (table_replay_valid[port]),
      .replay_lookup      (table_replay_lookup[port]),
      .replay_grant       (table_replay_grant[port]),
      .rsp_valid          (rsp_valid[port]),
      .rsp_ready          (rsp_ready[port]),
      .rsp_tag            (rsp_tag[port]),
      .rsp_status         (rsp_status[port]),
      .rsp_node           (rsp_node[port]),
      .rsp_route          (rsp_route[port]),
      .rsp_paddr          (rsp_paddr[port]),
      .rsp_epoch          (rsp_epoch[port])
    );
  end

  // ---------------------------------------------------------------- banks, stages 4 to 7
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_replay
    rhea_atu_replay_arbiter u_replay_arbiter (
      .clk           (clk),
      .reset         (reset),
      .port_valid    (arbiter_valid[bank]),
      .port_lookup   (arbiter_lookup[bank]),
      .port_grant    (arbiter_grant[bank]),
      .replay_valid  (replay_valid[bank]),
      .replay_lookup (replay_lookup[bank]),
      .replay_grant  (replay_grant[bank])
    );

    assign result_epoch[bank] = result[bank].epoch;
  end

  rhea_atu_bank #(
    .BANK (1'b0)
  ) u_bank0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .new_valid       (new_valid[0]),
    .new_lookup      (new_lookup[0]),
    .new_grant       (new_grant[0]),
    .replay_valid    (replay_valid[0]),
    .replay_lookup   (replay_lookup[0]),
    .replay_grant    (replay_grant[0]),
    .epoch           (current_epoch),
    .hold_valid      (hold_valid[0]),
    .hold_set        (hold_set),
    .hold_tag        (hold_tag),
    .result_valid    (result_valid[0]),
    .result          (result[0]),
    .install_valid   (install_valid[0]),
    .install_set     (install_set[0]),
    .install_tag     (install_tag[0]),
    .install_mapping (install_mapping[0]),
    .install_ready   (install_ready[0]),
    .install_done    (install_done[0]),
    .key_valid       (key_valid[0]),
    .key_op          (key_op),
    .key_set         (key_set_index),
    .key_tag         (key_stored_tag),
    .key_mapping     (key_mapping),
    .key_ready       (key_ready[0]),
    .key_done        (key_done[0]),
    .sweep_start     (invalidate_all),
    .clear_busy      (clear_busy[0]),
    .clear_done      (bank_clear_done[0]),
    .scrub_enable    (scrub_enable),
    .scrub_interval  (scrub_interval),
    .inject_armed    (inject_armed),
    .inject_target   (inject_target),
    .inject_mask     (inject_mask),
    .inject_used     (inject_used[0]),
    .tag_corrected   (tag_corrected[0]),
    .data_corrected  (data_corrected[0]),
    .uncorrectable   (uncorrectable[0])
  );

  rhea_atu_bank #(
    .BANK (1'b1)
  ) u_bank1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .new_valid       (new_valid[1]),
    .new_lookup      (new_lookup[1]),
    .new_grant       (new_grant[1]),
    .replay_valid    (replay_valid[1]),
    .replay_lookup   (replay_lookup[1]),
    .replay_grant    (replay_grant[1]),
    .epoch           (current_epoch),
    .hold_valid      (hold_valid[1]),
    .hold_set        (hold_set),
    .hold_tag        (hold_tag),
    .result_valid    (result_valid[1]),
    .result          (result[1]),
    .install_valid   (install_valid[1]),
    .install_set     (install_set[1]),
    .install_tag     (install_tag[1]),
    .install_mapping (install_mapping[1]),
    .install_ready   (install_ready[1]),
    .install_done    (install_done[1]),
    .key_valid       (key_valid[1]),
    .key_op          (key_op),
    .key_set         (key_set_index),
    .key_tag         (key_stored_tag),
    .key_mapping     (key_mapping),
    .key_ready       (key_ready[1]),
    .key_done        (key_done[1]),
    .sweep_start     (invalidate_all),
    .clear_busy      (clear_busy[1]),
    .clear_done      (bank_clear_done[1]),
    .scrub_enable    (scrub_enable),
    .scrub_interval  (scrub_interval),
    .inject_armed    (inject_armed),
    .inject_target   (inject_target),
    .inject_mask     (inject_mask),
    .inject_used     (inject_used[1]),
    .tag_corrected   (tag_corrected[1]),
    .data_corrected  (data_corrected[1]),
    .uncorrectable   (uncorrectable[1])
  );

  // ---------------------------------------------------------------- miss queue
  rhea_atu_miss_queue #(
    .DEPTH (MISS_QUEUE_DEPTH)
  ) u_miss_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear_done      (clear_done),
    .result_valid    (result_valid),
    .result          (result),
    .miss_wait       (miss_wait),
    .miss_full       (miss_full),
    .miss_held       (miss_held),
    .miss_link       (miss_link),
    .miss_available  (miss_available),
    .hold_active     (hold_active),
    .hold_key        (hold_key),
    .stale_all       (invalidate_all),
    .stale_key_valid (stale_key_valid),
    .stale_key       (stale_key),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_id     (fill_req_id),
    .fill_req_job    (fill_req_job),
    .fill_req_vnode  (fill_req_vnode),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_ready  (fill_rsp_ready),
    .fill_rsp_id     (fill_rsp_id),
    .fill_rsp_job    (fill_rsp_job),
    .fill_rsp_vnode  (fill_rsp_vnode),
    .fill_rsp_fault  (fill_rsp_fault),
    .fill_rsp_node   (fill_rsp_node),
    .fill_rsp_route  (fill_rsp_route),
    .fill_rsp_base   (fill_rsp_base),
    .fill_rsp_size   (fill_rsp_size),
    .fill_dropped    (fill_dropped),
    .install_valid   (install_valid),
    .install_set     (install_set),
    .install_tag     (install_tag),
    .install_mapping (install_mapping),
    .install_ready   (install_ready),
    .install_done    (install_done),
    .release_valid   (release_valid),
    .release_id      (release_id),
    .release_fault   (release_fault)
  );

  // ---------------------------------------------------------------- migration and epochs
  rhea_atu_migration u_migration (
    .clk                (clk),
    .reset              (reset),
    .clear_done         (clear_done),
    .command_valid      (command_valid),
    .command_op         (command_op),
    .command_key        (command_key),
    .command_mapping    (command_mapping),
    .command_ready      (command_ready),
    .command_error      (command_error),
    .invalidate_pending (invalidate_pending),
    .migration_phase    (migration_phase),
    .hold_active        (hold_active),
    .current_epoch      (current_epoch),
    .epoch_count        (epoch_count),
    .accept_enable      (accept_enable),
    .hold_key           (hold_key),
    .hold_valid         (hold_valid),
    .hold_set           (hold_set),
    .hold_tag           (hold_tag),
    .stale_key_valid    (stale_key_valid),
    .stale_key          (stale_key),
    .key_valid          (key_valid),
    .key_op             (key_op),
    .key_set_index      (key_set_index),
    .key_stored_tag     (key_stored_tag),
    .key_mapping        (key_mapping),
    .key_ready          (key_ready),
    .key_done           (key_done),
    .new_grant          (new_grant),
    .replay_grant       (replay_grant),
    .retire_valid       (retire_valid[0] | retire_valid[1]),
    .retire_epoch       (result_epoch),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_epoch          (cpl_epoch),
    .completion_dropped (completion_dropped)
  );

endmodule
