// ------------------------------------------------------------------
// rhea_atu_tb_checks.sv  Port protocol and reset assertions
// ------------------------------------------------------------------

module rhea_atu_tb_checks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        req0_valid,
  input  logic        req0_ready,
  input  logic        req1_valid,
  input  logic        req1_ready,
  input  logic        rsp0_valid,
  input  logic        rsp0_ready,
  input  logic [9:0]  rsp0_tag,
  input  logic [1:0]  rsp0_status,
  input  logic [11:0] rsp0_node,
  input  logic [7:0]  rsp0_route,
  input  logic [47:0] rsp0_paddr,
  input  logic [1:0]  rsp0_epoch,
  input  logic        rsp1_valid,
  input  logic        rsp1_ready,
  input  logic [9:0]  rsp1_tag,
  input  logic [1:0]  rsp1_status,
  input  logic [11:0] rsp1_node,
  input  logic [7:0]  rsp1_route,
  input  logic [47:0] rsp1_paddr,
  input  logic [1:0]  rsp1_epoch,
  input  logic        fill_req_valid,
  input  logic        fill_req_ready,
  input  logic [4:0]  fill_req_id,
  input  logic [5:0]  fill_req_job,
  input  logic [19:0] fill_req_vnode,
  input  logic        fill_rsp_valid,
  input  logic        fill_rsp_ready,
  input  logic        cpl0_valid,
  input  logic        cpl0_ready,
  input  logic        cpl1_valid,
  input  logic        cpl1_ready,
  input  logic        psel,
  input  logic        penable,
  input  logic        pready,
  input  logic        pslverr
);

  import rhea_atu_model_pkg::*;
  import rhea_atu_tb_pkg::*;

  // ---------------------------------------------------------------- main reset windows
  // quiet: no transfer and every ready and valid output low, from the third
  // clk edge after rst_n falls until the readies rise after the tag clear.
  int   fall_edges;
  int   rise_edges;
  bit   up;
  bit   quiet;
  bit   late_reported;
  int   ready_rise_edge;
  int   reset_count;
  bit   main_acted;
  logic rst_n_before;

  logic [4:0] transfers;
  logic [4:0] readies;
  logic [2:0] valids;

  assign transfers = {req0_valid && req0_ready, req1_valid && req1_ready, rsp0_valid && rsp0_ready,
                      rsp1_valid && rsp1_ready, fill_req_valid && fill_req_ready};
  assign readies   = {req0_ready, req1_ready, fill_rsp_ready, cpl0_ready, cpl1_ready};
  assign valids    = {rsp0_valid, rsp1_valid, fill_req_valid};

  initial begin
    fall_edges      = 0;
    rise_edges      = 0;
    up              = 1'b0;
    quiet           = 1'b0;
    late_reported   = 1'b0;
    ready_rise_edge = -1;
    reset_count     = 0;
    main_acted      = 1'b0;
    rst_n_before    = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n && rst_n_before) begin
      fall_edges = 0;
      up         = 1'b0;
      reset_count++;
    end
    if (rst_n && !rst_n_before) begin
      rise_edges    = 0;
      late_reported = 1'b0;
    end
    rst_n_before = rst_n;
    if (!rst_n) fall_edges++;
    else rise_edges++;
    if (!rst_n && fall_edges > RESET_EDGES) begin
      main_acted       = 1'b1;
      main_reset_acted = 1'b1;
    end
    if (main_acted && rst_n && !up && readies != 5'd0) begin
      if (rise_edges <= CLEAR_CYCLES) model.fail($sformatf("ready rose %0d edges after rst_n rose, before the tag clear", rise_edges));
      if (readies != 5'h1f) model.fail($sformatf("readies %05b did not rise together after the tag clear", readies));
      up              = 1'b1;
      quiet           = 1'b0;
      ready_rise_edge = model.now;
      if (model.trace) model.note($sformatf("readies rose %0d edges after rst_n rose", rise_edges));
    end else begin
      quiet = main_acted && !up && (rst_n || fall_edges > RESET_EDGES);
    end
    if (quiet) begin
      if (transfers != 5'd0 || (fill_rsp_valid && fill_rsp_ready) || (cpl0_valid && cpl0_ready) || (cpl1_valid && cpl1_ready)) begin
        model.fail($sformatf("transfer while the main domain is in reset or clearing (req/rsp/walk %05b)", transfers));
      end
      if (readies != 5'd0 || valids != 3'd0) begin
        model.fail($sformatf("readies %05b valids %03b not low while the main domain is in reset", readies, valids));
      end
      if (rst_n && rise_edges > CLEAR_CYCLES + 24 && !late_reported) begin
        model.fail("readies did not rise after the tag clear");
        late_reported = 1'b1;
      end
    end
    if (up && rst_n && (!fill_rsp_ready || !cpl0_ready || !cpl1_ready)) begin
      model.fail("fill or completion ready low while the main domain runs");
    end
  end

  // ---------------------------------------------------------------- outputs held until taken
  a_rsp0_held: assert property (@(posedge clk) disable iff (!rst_n || !up)
    rsp0_valid && !rsp0_ready |=> rsp0_valid && $stable({rsp0_tag, rsp0_status, rsp0_node, rsp0_route, rsp0_paddr, rsp0_epoch}))
    else model.fail("rsp0 valid or payload changed before the transfer");

  a_rsp1_held: assert property (@(posedge clk) disable iff (!rst_n || !up)
    rsp1_valid && !rsp1_ready |=> rsp1_valid && $stable({rsp1_tag, rsp1_status, rsp1_node, rsp1_route, rsp1_paddr, rsp1_epoch}))
    else model.fail("rsp1 valid or payload changed before the transfer");

  a_walk_held: assert property (@(posedge clk) disable iff (!rst_n || !up)
    fill_req_valid && !fill_req_ready |=> fill_req_valid && $stable({fill_req_id, fill_req_job, fill_req_vnode}))
    else model.fail("walk request valid or payload changed before the transfer");

  // ---------------------------------------------------------------- outputs change only after clock edges
  logic [7:0] main_outputs;
  logic [1:0] apb_outputs;
  int         apb_fall_edges;
  bit         apb_acted;

  assign main_outputs = {readies, valids};
  assign apb_outputs  = {pready, pslverr};

  initial begin
    logic [7:0] sample;
    forever begin
      @(posedge clk);
      #(clk_period_ns * 0.25);
      sample = main_outputs;
      #(clk_period_ns * 0.5);
      if (main_acted && !test_mode && main_outputs !== sample) begin
        model.fail($sformatf("main-domain ready or valid changed between clk edges (%08b to %08b)", sample, main_outputs));
      end
    end
  end

  initial begin
    logic [1:0] sample;
    forever begin
      @(posedge pclk);
      #(pclk_period_ns * 0.25);
      sample = apb_outputs;
      #(pclk_period_ns * 0.5);
      if (apb_acted && apb_outputs !== sample) begin
        model.fail($sformatf("pready or pslverr changed between pclk edges (%02b to %02b)", sample, apb_outputs));
      end
    end
  end

  // ---------------------------------------------------------------- APB reset
  initial begin
    apb_fall_edges = 0;
    apb_acted      = 1'b0;
  end

  int apb_falls;
  int apb_falls_seen;

  initial begin
    apb_falls      = 0;
    apb_falls_seen = 0;
  end

  always @(negedge presetn) apb_falls++;

  always @(posedge pclk) begin
    if (apb_falls != apb_falls_seen) begin
      apb_falls_seen = apb_falls;
      apb_fall_edges = 0;
    end
    if (!presetn) begin
      apb_fall_edges++;
      if (apb_fall_edges > RESET_EDGES) begin
        apb_acted = 1'b1;
        if (pready) model.fail("pready high while the APB side is in reset");
      end
    end
  end

endmodule
