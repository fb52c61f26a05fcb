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
  assign reset = test_mode ? ~reset_n_in : reset_retimed;

endmodule
