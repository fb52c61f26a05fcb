// ------------------------------------------------------------------
// scan_shift_tb.sv  Shift patterns through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS     = 10.0;
  localparam int  REPORT_LIMIT  = 4;

  // ---------------------------------------------------------------- ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        req0_valid = 1'b0, req1_valid = 1'b0;
  logic [63:0] req0_addr = '0, req1_addr = '0;
  logic [5:0]  req0_job = '0, req1_job = '0;
  logic [9:0]  req0_tag = '0, req1_tag = '0;
  logic        req0_ready, req1_ready;

  logic        rsp0_ready = 1'b0, rsp1_ready = 1'b0;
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

  // ---------------------------------------------------------------- clocks
  // Both clocks run in phase, which is enough for shifting.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // ---------------------------------------------------------------- patterns
  // Every chain gets 0011 and 0101 runs, a walking one, a walking zero
  // and random bits, enough of them to flush the longest chain twice.
  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  localparam int CYCLES = 2 * longest() + 512;

  bit stream [CHAINS][CYCLES];

  function automatic bit pattern(int position);
    if (position < 64)  return (position % 4) >= 2;
    if (position < 128) return position % 2;
    if (position < 256) return position == 128;
    if (position < 384) return position != 256;
    return $urandom() % 2;
  endfunction

  // ---------------------------------------------------------------- shift
  // scan_in changes and scan_out is sampled on the falling edge. After
  // rising edge N, the last flop of a chain of length L holds the bit
  // that was at scan_in before edge N - L + 1, and before edge L - 1 it
  // still holds its X start, which pins the length exactly.
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int seed;

  task automatic check(int chain, int cycle);
    int length = CHAIN_LENGTH[chain];
    logic expected;
    if (cycle == length - 2) begin
      expected = 1'bx;
    end else if (cycle >= length - 1) begin
      expected = stream[chain][cycle - length + 1] ^ CHAIN_INVERTS[chain];
    end else begin
      return;
    end
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORT_LIMIT) begin
        $error("chain %0d: scan_out %b after shift %0d, expected %b", chain, scan_out[chain], cycle + 1, expected);
      end
    end
  endtask

  initial begin
    int failed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CYCLES; position++) begin
        stream[chain][position] = pattern(position);
      end
      scan_in[chain] = stream[chain][0];
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, cycle);
        scan_in[chain] = cycle + 1 < CYCLES ? stream[chain][cycle + 1] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d clock %s length %0d inverts %0d compared %0d mismatches %0d", chain,
               CHAIN_ON_PCLK[chain] ? "pclk" : "clk", CHAIN_LENGTH[chain], CHAIN_INVERTS[chain],
               compared[chain], mismatches[chain]);
      failed += mismatches[chain];
    end
    $display("SCAN SHIFT %s chains %0d cycles %0d mismatches %0d", failed ? "FAIL" : "PASS", CHAINS, CYCLES,
             failed);
    $finish;
  end

endmodule
