// ------------------------------------------------------------------
// rhea_atu_tb_completer.sv  Completion sources on both ports
// ------------------------------------------------------------------

module rhea_atu_tb_completer (
  input  logic       clk,
  input  logic       rst_n,
  output logic       cpl0_valid,
  input  logic       cpl0_ready,
  output logic [1:0] cpl0_epoch,
  output logic       cpl1_valid,
  input  logic       cpl1_ready,
  output logic [1:0] cpl1_epoch
);

  import rhea_atu_model_pkg::*;
  import rhea_atu_tb_pkg::*;

  // ---------------------------------------------------------------- controls
  bit           withhold;
  int           valid_percent;
  bit           keep_across_reset;
  int           late [$];
  bit           late_current [2];
  int           taken_total;
  int           last_taken;
  random_source random;

  initial begin
    cpl0_valid        = 1'b0;
    cpl0_epoch        = '0;
    cpl1_valid        = 1'b0;
    cpl1_epoch        = '0;
    withhold          = 1'b0;
    valid_percent     = 50;
    keep_across_reset = 1'b0;
    late_current[0]   = 1'b0;
    late_current[1]   = 1'b0;
    taken_total       = 0;
    last_taken        = -1;
    random            = new(64'hc0de);
  end

  function automatic void seed(longint unsigned value);
    random = new(value * 8 + 7);
  endfunction

  // A completion for an epoch that counts zero, dropped and counted by the unit
  function automatic void inject(logic [1:0] epoch);
    late.push_back(int'(epoch));
  endfunction

  function automatic bit idle();
    return !cpl0_valid && !cpl1_valid && late.size() == 0
        && model.owed[0] == 0 && model.owed[1] == 0 && model.owed[2] == 0 && model.owed[3] == 0;
  endfunction

  // Completion sources are reset with rst_n and drop what they hold, except
  // a completion already on a port when a test keeps it as a late one.
  function automatic void drop_all();
    if (!keep_across_reset) begin
      late.delete();
    end else begin
      if (cpl0_valid) late_current[0] = 1'b1;
      if (cpl1_valid) late_current[1] = 1'b1;
    end
  endfunction

  function automatic bit choose(output logic [1:0] epoch, output bit is_late);
    int start;
    is_late = 1'b0;
    epoch   = '0;
    if (late.size() > 0) begin
      epoch   = 2'(late.pop_front());
      is_late = 1'b1;
      return 1'b1;
    end
    if (withhold || !rst_n || !random.percent(valid_percent)) return 1'b0;
    start = random.below(4);
    for (int step = 0; step < 4; step++) begin
      if (model.owed[(start + step) % 4] > 0) begin
        epoch = 2'((start + step) % 4);
        model.owed[epoch]--;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------- handshakes
  always @(posedge clk) begin
    logic [1:0] epoch;
    bit         is_late;
    if (model.trace && ((cpl0_valid && cpl0_ready) || (cpl1_valid && cpl1_ready))) begin
      model.note($sformatf("completions %0d%0d epochs %0d %0d", cpl0_valid && cpl0_ready, cpl1_valid && cpl1_ready, cpl0_epoch, cpl1_epoch));
    end
    if (cpl0_valid && cpl0_ready) begin
      model.completion_taken(cpl0_epoch, late_current[0]);
      taken_total++;
      last_taken = model.now;
    end
    if (cpl1_valid && cpl1_ready) begin
      model.completion_taken(cpl1_epoch, late_current[1]);
      taken_total++;
      last_taken = model.now;
    end
    // A source in reset withdraws its completion unless it is a late one
    if (!cpl0_valid || cpl0_ready || (!rst_n && !keep_across_reset && !late_current[0])) begin
      if (choose(epoch, is_late)) begin
        cpl0_valid <= 1'b1;
        cpl0_epoch <= epoch;
        late_current[0] = is_late;
      end else begin
        cpl0_valid <= 1'b0;
      end
    end
    if (!cpl1_valid || cpl1_ready || (!rst_n && !keep_across_reset && !late_current[1])) begin
      if (choose(epoch, is_late)) begin
        cpl1_valid <= 1'b1;
        cpl1_epoch <= epoch;
        late_current[1] = is_late;
      end else begin
        cpl1_valid <= 1'b0;
      end
    end
  end

endmodule
