// ------------------------------------------------------------------
// rhea_atu_bank.sv  One cache bank with its macros and engine
// ------------------------------------------------------------------

module rhea_atu_bank
  import rhea_atu_pkg::*;
#(
  parameter bit BANK = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // ---------------------------------------------------------------- lookups
  input  logic [1:0]       new_valid,
  input  lookup_t [1:0]    new_lookup,
  output logic [1:0]       new_grant,
  input  logic             replay_valid,
  input  lookup_t          replay_lookup,
  output logic             replay_grant,
  input  logic [1:0]       epoch,

  // ---------------------------------------------------------------- hold
  input  logic             hold_valid,
  input  logic [7:0]       hold_set,
  input  logic [17:0]      hold_tag,

  // ---------------------------------------------------------------- stage 7 result
  output logic             result_valid,
  output result_t          result,

  // ---------------------------------------------------------------- fill installs
  input  logic             install_valid,
  input  logic [7:0]       install_set,
  input  logic [17:0]      install_tag,
  input  mapping_t         install_mapping,
  output logic             install_ready,
  output logic             install_done,

  // ---------------------------------------------------------------- key commands
  input  logic             key_valid,
  input  logic             key_op,
  input  logic [7:0]       key_set,
  input  logic [17:0]      key_tag,
  input  mapping_t         key_mapping,
  output logic             key_ready,
  output logic             key_done,

  // ---------------------------------------------------------------- sweep
  input  logic             sweep_start,
  output logic             clear_busy,
  output logic             clear_done,

  // ---------------------------------------------------------------- scrub and injection
  input  logic             scrub_enable,
  input  logic [15:0]      scrub_interval,
  input  logic             inject_armed,
  input  logic             inject_target,
  input  logic [63:0]      inject_mask,
  output logic             inject_used,

  // ---------------------------------------------------------------- error counts
  output logic [2:0]       tag_corrected,
  output logic [2:0]       data_corrected,
  output logic [3:0]       uncorrectable
);

  // ---------------------------------------------------------------- internal nets
  logic              engine_request;
  logic              engine_write;
  logic              engine_exclusive;
  logic [7:0]        engine_set;
  logic [17:0]       engine_tag;
  logic [3:0]        engine_data_write;
  logic              engine_grant;

  logic              scrub_request;
  logic              scrub_forced;
  logic [7:0]        scrub_set;
  logic              scrub_grant;

  logic              issue_lookup;
  logic              issue_scrub;
  logic              issue_engine;
  lookup_t           issue_access;

  logic [7:0]        macro_address;
  logic              tag_enable;
  logic              tag_write;
  logic [3:0]        data_enable;
  logic [3:0]        data_write;
  logic [127:0]      tag_write_data;
  logic [3:0][63:0]  data_write_data;
  logic [127:0]      tag_read_data;
  logic [3:0][63:0]  data_read_data;

  logic              check_engine;
  logic [7:0]        check_set;
  tag_check_t [3:0]  check_tag;
  logic [3:0]        check_match;
  data_check_t [3:0] check_data;
  logic [3:0][63:0]  check_word;
  logic              repair_request;
  logic              repair_scrub;
  logic              repair_refused;
  logic              repair_pending;

  // ---------------------------------------------------------------- stage 4 arbitration
  rhea_atu_bank_arbiter u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .new_valid         (new_valid),
    .new_lookup        (new_lookup),
    .new_grant         (new_grant),
    .replay_valid      (replay_valid),
    .replay_lookup     (replay_lookup),
    .replay_grant      (replay_grant),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_exclusive  (engine_exclusive),
    .engine_set        (engine_set),
    .engine_tag        (engine_tag),
    .engine_data_write (engine_data_write),
    .engine_grant      (engine_grant),
    .scrub_request     (scrub_request),
    .scrub_forced      (scrub_forced),
    .scrub_set         (scrub_set),
    .scrub_grant       (scrub_grant),
    .issue_lookup      (issue_lookup),
    .issue_scrub       (issue_scrub),
    .issue_engine      (issue_engine),
    .issue_access      (issue_access),
    .macro_address     (macro_address),
    .tag_enable        (tag_enable),
    .tag_write         (tag_write),
    .data_enable       (data_enable),
    .data_write        (data_write)
  );

  // ---------------------------------------------------------------- macros
  rhea_atu_tag_ram u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (macro_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  rhea_atu_data_ram u_data0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (macro_address),
    .write_data (data_write_data[0]),
    .read_data  (data_read_data[0])
  );

  rhea_atu_data_ram u_data1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (macro_address),
    .write_data (data_write_data[1]),
    .read_data  (data_read_data[1])
  );

  rhea_atu_data_ram u_data2 (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (data_write[2]),
    .address    (macro_address),
    .write_data (data_write_data[2]),
    .read_data  (data_read_data[2])
  );

  rhea_atu_data_ram u_data3 (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (data_write[3]),
    .address    (macro_address),
    .write_data (data_write_data[3]),
    .read_data  (data_read_data[3])
  );

  // ---------------------------------------------------------------- stages 5 to 7
  rhea_atu_bank_read u_read (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .issue_lookup   (issue_lookup),
    .issue_scrub    (issue_scrub),
    .issue_engine   (issue_engine),
    .issue_access   (issue_access),
    .epoch          (epoch),
    .tag_read_data  (tag_read_data),
    .data_read_data (data_read_data),
    .hold_valid     (hold_valid),
    .hold_set       (hold_set),
    .hold_tag       (hold_tag),
    .result_valid   (result_valid),
    .result         (result),
    .tag_corrected  (tag_corrected),
    .data_corrected (data_corrected),
    .uncorrectable  (uncorrectable),
    .check_engine   (check_engine),
    .check_set      (check_set),
    .check_tag      (check_tag),
    .check_match    (check_match),
    .check_data     (check_data),
    .check_word     (check_word),
    .repair_request (repair_request),
    .repair_scrub   (repair_scrub)
  );

  // ---------------------------------------------------------------- maintenance engine
  rhea_atu_maintenance u_maintenance (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .install_valid     (install_valid),
    .install_set       (install_set),
    .install_tag       (install_tag),
    .install_mapping   (install_mapping),
    .install_ready     (install_ready),
    .install_done      (install_done),
    .key_valid         (key_valid),
    .key_op            (key_op),
    .key_set           (key_set),
    .key_tag           (key_tag),
    .key_mapping       (key_mapping),
    .key_ready         (key_ready),
    .key_done          (key_done),
    .sweep_start       (sweep_start),
    .clear_busy        (clear_busy),
    .clear_done        (clear_done),
    .repair_request    (repair_request),
    .repair_scrub      (repair_scrub),
    .repair_refused    (repair_refused),
    .repair_pending    (repair_pending),
    .check_engine      (check_engine),
    .check_set         (check_set),
    .check_tag         (check_tag),
    .check_match       (check_match),
    .check_data        (check_data),
    .check_word        (check_word),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_exclusive  (engine_exclusive),
    .engine_set        (engine_set),
    .engine_tag        (engine_tag),
    .engine_data_write (engine_data_write),
    .engine_grant      (engine_grant),
    .inject_armed      (inject_armed),
    .inject_target     (inject_target),
    .inject_mask       (inject_mask),
    .inject_used       (inject_used),
    .tag_write_data    (tag_write_data),
    .data_write_data   (data_write_data)
  );

  // ---------------------------------------------------------------- scrubber
  rhea_atu_scrubber u_scrubber (
    .clk        (clk),
    .reset      (reset),
    .enable     (scrub_enable && clear_done && !clear_busy),
    .pause      (repair_pending),
    .interval   (scrub_interval),
    .grant      (scrub_grant),
    .rewind     (repair_refused && repair_scrub),
    .rewind_set (check_set),
    .request    (scrub_request),
    .forced     (scrub_forced),
    .set        (scrub_set)
  );

endmodule
