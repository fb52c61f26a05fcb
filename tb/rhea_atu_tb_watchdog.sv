// ------------------------------------------------------------------
// rhea_atu_tb_watchdog.sv  Run time and progress limits
// ------------------------------------------------------------------

module rhea_atu_tb_watchdog (
  input logic clk
);

  import rhea_atu_model_pkg::*;
  import rhea_atu_tb_pkg::*;

  int limit_cycles;
  int stall_cycles;
  int cycles;

  initial begin
    limit_cycles = 60000;
    stall_cycles = 4000;
    cycles       = 0;
  end

  // A request that waits longer than stall_cycles with no response on
  // either port means a lost request or a deadlock.
  always @(posedge clk) begin
    cycles++;
    if (cycles > limit_cycles) begin
      $display("BENCH FAIL watchdog: the run passed %0d cycles", limit_cycles);
      $finish;
    end
    if (model != null && model.outstanding_count() > 0 && model.now - model.last_progress > stall_cycles) begin
      $display("BENCH FAIL watchdog: %0d requests outstanding and no response for %0d cycles",
               model.outstanding_count(), stall_cycles);
      $finish;
    end
  end

endmodule
