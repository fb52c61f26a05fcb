// ------------------------------------------------------------------
// rhea_atu_bank_arbiter.sv  Bank access arbitration and macro controls
// ------------------------------------------------------------------

module rhea_atu_bank_arbiter
  import rhea_atu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // ---------------------------------------------------------------- requesters
  input  logic [1:0]       new_valid,
  input  lookup_t [1:0]    new_lookup,
  output logic [1:0]       new_grant,
  input  logic             replay_valid,
  input  lookup_t          replay_lookup,
  output logic             replay_grant,
  input  logic             engine_request,
  input  logic             engine_write,
  input  logic             engine_exclusive,
  input  logic [7:0]       engine_set,
  input  logic [17:0]      engine_tag,
  input  logic [3:0]       engine_data_write,
  output logic             engine_grant,
  input  logic             scrub_request,
  input  logic             scrub_forced,
  input  logic [7:0]       scrub_set,
  output logic             scrub_grant,

  // ---------------------------------------------------------------- stage 4 access
  output logic             issue_lookup,
  output logic             issue_scrub,
  output logic             issue_engine,
  output lookup_t          issue_access,

  // ---------------------------------------------------------------- macro pins
  output logic [7:0]       macro_address,
  output logic             tag_enable,
  output logic             tag_write,
  output logic [3:0]       data_enable,
  output logic [3:0]       data_write
);

  localparam int WAIT_BITS = $clog2(AGE_LIMIT) + 1;

  logic [WAIT_BITS-1:0] replay_wait;
  logic [WAIT_BITS-1:0] engine_wait;
  logic                 port_turn;
  logic                 engine_turn;
  logic                 replay_urgent;
  logic                 engine_urgent;
  logic                 new_any;
  logic                 new_port;
  logic                 both_new;
  logic                 maintenance_both;
  logic                 read_grant;

  assign replay_urgent = replay_wait >= WAIT_BITS'(AGE_LIMIT);
  assign engine_urgent = engine_wait >= WAIT_BITS'(AGE_LIMIT);
  assign new_any       = |new_valid;
  assign both_new      = &new_valid;

  // Port 1 goes when it is alone or holds the turn
  assign new_port         = new_valid[1] && (!new_valid[0] || port_turn);
  assign maintenance_both = replay_valid && engine_request;

  // ---------------------------------------------------------------- priority
  always_comb begin
    new_grant    = 2'b00;
    replay_grant = 1'b0;
    engine_grant = 1'b0;
    scrub_grant  = 1'b0;
    if (engine_exclusive) begin
      engine_grant = engine_request;
    end else if (engine_request && engine_urgent) begin
      engine_grant = 1'b1;
    end else if (replay_valid && replay_urgent) begin
      replay_grant = 1'b1;
    end else if (scrub_forced) begin
      scrub_grant = 1'b1;
    end else if (new_any) begin
      new_grant[1] = new_port;
      new_grant[0] = !new_port;
    end else if (maintenance_both) begin
      engine_grant = engine_turn;
      replay_grant = !engine_turn;
    end else if (replay_valid) begin
      replay_grant = 1'b1;
    end else if (engine_request) begin
      engine_grant = 1'b1;
    end else if (scrub_request) begin
      scrub_grant = 1'b1;
    end
  end

  // ---------------------------------------------------------------- turns and ageing
  always_ff @(posedge clk) begin
    if (reset) begin
      port_turn   <= 1'b0;
      engine_turn <= 1'b0;
      replay_wait <= '0;
      engine_wait <= '0;
    end else begin
      if (both_new && |new_grant) begin
        port_turn <= !new_port;
      end
      if (maintenance_both && (replay_grant || engine_grant)) begin
        engine_turn <= replay_grant;
      end

      if (!replay_valid || replay_grant) begin
        replay_wait <= '0;
      end else if (!replay_urgent) begin
        replay_wait <= replay_wait + 1'b1;
      end

      if (!engine_request || engine_grant) begin
        engine_wait <= '0;
      end else if (!engine_urgent) begin
        engine_wait <= engine_wait + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- access to the pipeline
  assign issue_lookup = |new_grant || replay_grant;
  assign issue_scrub  = scrub_grant;
  assign issue_engine = engine_grant && !engine_write;
  assign read_grant   = issue_lookup || issue_scrub || issue_engine;

  always_comb begin
    issue_access = replay_lookup;
    if (new_grant[0]) begin
      issue_access = new_lookup[0];
    end else if (new_grant[1]) begin
      issue_access = new_lookup[1];
    end else if (engine_grant) begin
      issue_access     = '0;
      issue_access.set = engine_set;
      issue_access.tag = engine_tag;
    end else if (scrub_grant) begin
      issue_access     = '0;
      issue_access.set = scrub_set;
    end
  end

  // ---------------------------------------------------------------- macro controls
  assign macro_address = issue_access.set;
  assign tag_enable    = read_grant || engine_grant;
  assign tag_write     = engine_grant && engine_write;
  assign data_enable   = {4{read_grant}} | ({4{tag_write}} & engine_data_write);
  assign data_write    = {4{tag_write}} & engine_data_write;

endmodule
