// ------------------------------------------------------------------
// rhea_atu_reset_sync.sv  Reset synchronizer with retiming flop
// ------------------------------------------------------------------

module rhea_atu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] release_chain;
  logic       reset_retimed;

  // ---------------------------------------------------------------- synchronizer
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // The chain clears at once when reset_n_in falls. This flop moves the
  // assertion onto the next clock edge, so that outputs gated by reset
  // change only just after an edge.
  always_ff @(posedge clk) begin
    reset_retimed <= ~release_chain[1];
  end

  // ---------------------------------------------------------------- test bypass
  // The bypass is built from kit cells so that the reset port stays behind
  // an AND gate that test_mode closes. Synthesis otherwise maps the select
  // with a consensus term, through which the raw reset reaches every
  // register even while test_mode is held low.
  logic reset_direct;
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_reset_invert (
    .A (reset_n_in),
    .Y (reset_direct)
  );

  INVx1_ASAP7_75t_L u_mode_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_direct),
    .B1 (test_mode_n),
    .B2 (reset_retimed),
    .Y  (reset)
  );

endmodule
