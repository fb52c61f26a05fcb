// ------------------------------------------------------------------
// rhea_atu_replay_arbiter.sv  Replay port of one bank for both ports
// ------------------------------------------------------------------

module rhea_atu_replay_arbiter
  import rhea_atu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic [1:0]    port_valid,
  input  lookup_t [1:0] port_lookup,
  output logic [1:0]    port_grant,

  output logic          replay_valid,
  output lookup_t       replay_lookup,
  input  logic          replay_grant
);

  logic turn;
  logic chosen;

  assign chosen        = port_valid[turn] ? turn : !turn;
  assign replay_valid  = |port_valid;
  assign replay_lookup = port_lookup[chosen];
  assign port_grant[0] = replay_grant && !chosen;
  assign port_grant[1] = replay_grant && chosen;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (replay_grant) begin
      turn <= !chosen;
    end
  end

endmodule
