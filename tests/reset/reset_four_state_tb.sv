// ------------------------------------------------------------------
// reset_four_state_tb.sv  Control outputs known after reset from X
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CLK_PERIOD_NS   = 0.941;
  localparam real PCLK_PERIOD_NS  = 10.0;
  localparam int  RESET_PCLK      = 4;
  localparam int  CLEAR_LIMIT     = 400;
  localparam int  RESPONSE_LIMIT  = 64;
  localparam int  APB_LIMIT       = 32;
  localparam real WATCHDOG_NS     = 20000.0;
  localparam int  REPORT_LIMIT    = 4;

  // ---------------------------------------------------------------- ports
  // The resets start at X and fall at time 0, so that the asynchronous
  // clears see an edge.
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        req0_valid = 1'b0, req1_valid = 1'b0;
  logic [63:0] req0_addr = '0, req1_addr = '0;
  logic [5:0]  req0_job = '0, req1_job = '0;
  logic [9:0]  req0_tag = '0, req1_tag = '0;
  logic        req0_ready, req1_ready;

  logic        rsp0_ready = 1'b1, rsp1_ready = 1'b1;
  logic        rsp0_valid, rsp1_valid;
  logic [9:0]  rsp0_tag, rsp1_tag;
  logic [1:0]  rsp0_status, rsp1_status;
  logic [11:0] rsp0_node, rsp1_node;
  logic [7:0]  rsp0_route, rsp1_route;
  logic [47:0] rsp0_paddr, rsp1_paddr;
  logic [1:0]  rsp0_epoch, rsp1_epoch;

  logic        fill_req_ready = 1'b0;
  logic        fill_req_valid;
  logic [4:0]  fill_req_id;
  logic [5:0]  fill_req_job;
  logic [19:0] fill_req_vnode;

  logic        fill_rsp_valid = 1'b0;
  logic        fill_rsp_ready;
  logic [4:0]  fill_rsp_id = '0;
  logic [5:0]  fill_rsp_job = '0;
  logic [19:0] fill_rsp_vnode = '0;
  logic        fill_rsp_fault = 1'b0;
  logic [11:0] fill_rsp_node = '0;
  logic [7:0]  fill_rsp_route = '0;
  logic [31:0] fill_rsp_base = '0;
  logic [4:0]  fill_rsp_size = '0;

  logic        cpl0_valid = 1'b0, cpl1_valid = 1'b0;
  logic [1:0]  cpl0_epoch = '0, cpl1_epoch = '0;
  logic        cpl0_ready, cpl1_ready;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  rhea_atu dut (.*);

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // ---------------------------------------------------------------- outputs
  localparam int CONTROLS = 10;
  localparam int MAIN_CONTROLS = 8;

  logic [CONTROLS-1:0] control;
  assign control = {pslverr, pready, cpl1_ready, cpl0_ready, fill_rsp_ready, fill_req_valid,
                    rsp1_valid, rsp0_valid, req1_ready, req0_ready};

  string control_name [CONTROLS] = '{"req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "fill_req_valid",
                                     "fill_rsp_ready", "cpl0_ready", "cpl1_ready", "pready", "pslverr"};

  localparam int GROUPS = 4;
  string group_name [GROUPS] = '{"rsp0_data", "rsp1_data", "fill_req_data", "prdata"};

  int  control_samples [CONTROLS];
  int  control_unknown [CONTROLS];
  int  group_samples [GROUPS];
  int  group_unknown [GROUPS];
  int  check_failures;
  bit  main_checked;
  bit  apb_checked;
  bit  apb_reading;

  function automatic bit known_group(int group);
    case (group)
      0: return !$isunknown({rsp0_tag, rsp0_status, rsp0_node, rsp0_route, rsp0_paddr, rsp0_epoch});
      1: return !$isunknown({rsp1_tag, rsp1_status, rsp1_node, rsp1_route, rsp1_paddr, rsp1_epoch});
      2: return !$isunknown({fill_req_id, fill_req_job, fill_req_vnode});
      default: return !$isunknown(prdata);
    endcase
  endfunction

  function automatic logic group_valid(int group);
    case (group)
      0: return rsp0_valid;
      1: return rsp1_valid;
      2: return fill_req_valid;
      default: return pready & apb_reading;
    endcase
  endfunction

  // Data outputs count only while their valid is high.
  always @(negedge clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (index < MAIN_CONTROLS ? main_checked : apb_checked) begin
        control_samples[index]++;
        if ($isunknown(control[index])) begin
          control_unknown[index]++;
          if (control_unknown[index] <= REPORT_LIMIT) $error("%s is %b", control_name[index], control[index]);
        end
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group_valid(group) === 1'b1) begin
        group_samples[group]++;
        if (!known_group(group)) begin
          group_unknown[group]++;
          if (group_unknown[group] <= REPORT_LIMIT) $error("%s has X or Z bits while valid", group_name[group]);
        end
      end
    end
  end

  task automatic verdict(string name, bit passed, string detail);
    $display("RESET check %s %s %s", name, passed ? "PASS" : "FAIL", detail);
    if (!passed) begin
      check_failures++;
      $error("check %s failed: %s", name, detail);
    end
  endtask

  // ---------------------------------------------------------------- APB read
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(negedge pclk);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    apb_reading = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_LIMIT);
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_reading = 1'b0;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "the sequence did not end within %0.0f ns", WATCHDOG_NS);
  end

  initial begin
    logic [31:0] data;
    logic        error;
    bit          low;
    int          cycles;
    int          waited;
    int          unknown;

    rst_n = 1'b0;
    presetn = 1'b0;

    // Two rising edges after the resets fall, the outputs must be known and
    // every ready and valid low, and they stay so through the reset.
    fork
      begin repeat (2) @(posedge clk); main_checked = 1'b1; end
      begin repeat (2) @(posedge pclk); apb_checked = 1'b1; end
    join
    low = 1'b1;
    repeat (RESET_PCLK) begin
      @(negedge pclk);
      low &= {req0_ready, req1_ready, rsp0_valid, rsp1_valid, fill_req_valid, fill_rsp_ready, cpl0_ready,
              cpl1_ready, pready} === '0;
    end
    verdict("outputs_low_in_reset", low, "every ready and valid output and pready low while both resets are asserted");
    rst_n = 1'b1;
    presetn = 1'b1;

    // ---------------------------------------------------------------- tag clear
    cycles = 0;
    while (cycles < CLEAR_LIMIT && {req0_ready, req1_ready, fill_rsp_ready, cpl0_ready, cpl1_ready} !== '1) begin
      @(posedge clk);
      cycles++;
    end
    verdict("readies_rise", cycles < CLEAR_LIMIT, $sformatf("reqN, fill_rsp and cplN ready high %0d clk cycles after release",
            cycles));

    // ---------------------------------------------------------------- registers
    apb_read(12'h000, data, error);
    verdict("read_id", data === 32'h4154_5501 && error === 1'b0, $sformatf("ID reads %h, pslverr %b", data, error));
    apb_read(12'h004, data, error);
    verdict("read_domain", data === 32'h1 && error === 1'b0, $sformatf("DOMAIN reads %h, pslverr %b", data, error));
    apb_read(12'h108, data, error);
    verdict("read_status", !$isunknown(data) && error === 1'b0, $sformatf("STATUS reads %h, pslverr %b", data, error));

    // ---------------------------------------------------------------- requests
    // Reset disables every job, so each request ends with status 1 and a
    // zero payload.
    @(negedge clk);
    req0_valid = 1'b1;
    req0_addr  = 64'h0000_1234_5678_9ab0;
    req0_tag   = 10'd5;
    req1_valid = 1'b1;
    req1_addr  = 64'h0000_0fed_cba9_8760;
    req1_tag   = 10'd6;
    fork
      begin @(posedge clk iff req0_ready === 1'b1); #(CLK_PERIOD_NS / 4) req0_valid = 1'b0; end
      begin @(posedge clk iff req1_ready === 1'b1); #(CLK_PERIOD_NS / 4) req1_valid = 1'b0; end
    join
    fork
      begin
        cycles = 0;
        while (cycles < RESPONSE_LIMIT && rsp0_valid !== 1'b1) begin @(posedge clk); cycles++; end
        verdict("response_0", rsp0_valid === 1'b1 && rsp0_status === 2'd1 && rsp0_tag === 10'd5
                && {rsp0_node, rsp0_route, rsp0_paddr, rsp0_epoch} === '0,
                $sformatf("valid %b status %b tag %0d", rsp0_valid, rsp0_status, rsp0_tag));
      end
      begin
        waited = 0;
        while (waited < RESPONSE_LIMIT && rsp1_valid !== 1'b1) begin @(posedge clk); waited++; end
        verdict("response_1", rsp1_valid === 1'b1 && rsp1_status === 2'd1 && rsp1_tag === 10'd6
                && {rsp1_node, rsp1_route, rsp1_paddr, rsp1_epoch} === '0,
                $sformatf("valid %b status %b tag %0d", rsp1_valid, rsp1_status, rsp1_tag));
      end
    join
    repeat (32) @(posedge clk);

    // ---------------------------------------------------------------- summary
    unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("RESET output %s samples %0d unknown %0d", control_name[index], control_samples[index],
               control_unknown[index]);
      unknown += control_unknown[index];
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("RESET data %s samples %0d unknown %0d", group_name[group], group_samples[group],
               group_unknown[group]);
      unknown += group_unknown[group];
    end
    $display("RESET FOUR-STATE %s unknown %0d checks_failed %0d", unknown || check_failures ? "FAIL" : "PASS",
             unknown, check_failures);
    $finish;
  end

endmodule
