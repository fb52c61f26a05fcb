// ------------------------------------------------------------------
// rhea_atu_scrubber.sv  Scrub set pointer and forced read timer
// ------------------------------------------------------------------

module rhea_atu_scrubber (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        pause,
  input  logic [15:0] interval,
  input  logic        grant,
  input  logic        rewind,
  input  logic [7:0]  rewind_set,
  output logic        request,
  output logic        forced,
  output logic [7:0]  set
);

  logic [15:0] countdown;
  logic [15:0] countdown_next;
  logic        forced_hold;
  logic [1:0]  rewind_lock;

  assign request = enable && !pause;
  assign forced  = enable && forced_hold;

  // Cycles left until the next forced read
  always_comb begin
    if (!enable) begin
      countdown_next = interval;
    end else if (grant) begin
      countdown_next = interval - 16'd1;
    end else if (countdown != 16'd0) begin
      countdown_next = countdown - 16'd1;
    end else begin
      countdown_next = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      countdown   <= '0;
      forced_hold <= 1'b0;
      rewind_lock <= '0;
      set         <= '0;
    end else begin
      countdown   <= countdown_next;
      forced_hold <= enable && interval != 16'd0 && (grant ? interval == 16'd1 : countdown <= 16'd1);

      // A refused finding sends the pointer back to its set. Refusals of the
      // three reads still in flight are ignored, as those sets follow it.
      if (rewind && rewind_lock == 2'd0) begin
        set         <= rewind_set;
        rewind_lock <= 2'd3;
      end else begin
        if (grant) begin
          set <= set + 8'd1;
        end
        if (rewind_lock != 2'd0) begin
          rewind_lock <= rewind_lock - 2'd1;
        end
      end
    end
  end

endmodule
