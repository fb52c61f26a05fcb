// ------------------------------------------------------------------
// rhea_atu_front_end.sv  Request stages 0 to 3 of one port
// ------------------------------------------------------------------

module rhea_atu_front_end
  import rhea_atu_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // ---------------------------------------------------------------- request port
  input  logic        req_valid,
  input  logic        req_ready,
  input  logic [63:0] req_addr,
  input  logic [5:0]  req_job,
  input  logic [9:0]  req_tag,
  input  logic [3:0]  allocate_index,

  // ---------------------------------------------------------------- job table
  output logic [5:0]  job_index,
  input  job_entry_t  job_entry,

  // ---------------------------------------------------------------- migration hold
  input  logic        hold_active,
  input  key_t        hold_key,

  // ---------------------------------------------------------------- issue queues
  input  logic [1:0]  queue_full,
  output logic [1:0]  push_valid,
  output lookup_t     push_lookup,

  // ---------------------------------------------------------------- request table
  output logic        context_valid,
  output logic [3:0]  context_index,
  output logic        context_disabled,
  output logic        context_held,
  output logic        context_queued,
  output logic [9:0]  context_tag,
  output logic        context_bank,
  output logic [7:0]  context_set,
  output logic [17:0] context_stored_tag,
  output logic [47:0] context_offset
);

  logic        accept;

  logic        stage0_valid;
  logic [63:0] stage0_addr;
  logic [5:0]  stage0_job;
  logic [9:0]  stage0_tag;
  logic [3:0]  stage0_index;

  logic        stage1_valid;
  logic [63:0] stage1_addr;
  logic [5:0]  stage1_job;
  logic [9:0]  stage1_tag;
  logic [3:0]  stage1_index;
  job_entry_t  stage1_entry;

  logic        stage2_valid;
  logic [5:0]  stage2_job;
  logic [9:0]  stage2_tag;
  logic [3:0]  stage2_index;
  logic        stage2_enable;
  logic [19:0] stage2_vnode;
  logic [47:0] stage2_offset;

  logic [63:0] shifted;
  logic [19:0] folded;
  logic [19:0] node_mask;
  logic [6:0]  upper_shift;
  logic [63:0] lower_mask;
  logic [63:0] upper_mask;
  logic [63:0] offset;
  logic [19:0] vnode;

  key_t        key;
  logic        bank;
  logic        held;

  assign accept = req_valid && req_ready;

  // ---------------------------------------------------------------- stage 0: input register
  logic stage0_clk;

  rhea_atu_clock_gate u_gate_stage0 (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_addr  <= req_addr;
    stage0_job   <= req_job;
    stage0_tag   <= req_tag;
    stage0_index <= allocate_index;
  end

  // ---------------------------------------------------------------- stage 1: job table read
  logic stage1_clk;

  assign job_index = stage0_job;

  rhea_atu_clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (stage0_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_addr  <= stage0_addr;
    stage1_job   <= stage0_job;
    stage1_tag   <= stage0_tag;
    stage1_index <= stage0_index;
    stage1_entry <= job_entry;
  end

  // ---------------------------------------------------------------- stage 2: virtual node and offset
  assign shifted   = stage1_addr >> stage1_entry.granularity;
  assign folded    = shifted[19:0] ^ shifted[39:20] ^ shifted[59:40] ^ {16'd0, shifted[63:60]};
  assign node_mask = ~(20'hFFFFF << stage1_entry.node_bits);
  assign vnode     = folded & node_mask;

  // The offset keeps the bits below g and moves the bits from g + n
  // down by n, which is the same as (A >> (g + n)) << g.
  assign upper_shift = 7'(stage1_entry.granularity) + 7'(stage1_entry.node_bits);
  assign lower_mask  = ~(64'hFFFF_FFFF_FFFF_FFFF << stage1_entry.granularity);
  assign upper_mask  = upper_shift[6] ? 64'd0 : 64'hFFFF_FFFF_FFFF_FFFF << upper_shift[5:0];
  assign offset      = (stage1_addr & lower_mask) | ((stage1_addr & upper_mask) >> stage1_entry.node_bits);

  logic stage2_clk;

  rhea_atu_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // Bit 47 of the stored offset flags any set bit from 47 up, which is
  // outside every window, so that 48 bits carry the bounds check.
  always_ff @(posedge stage2_clk) begin
    stage2_job    <= stage1_job;
    stage2_tag    <= stage1_tag;
    stage2_index  <= stage1_index;
    stage2_enable <= stage1_entry.enable;
    stage2_vnode  <= vnode;
    stage2_offset <= {|offset[63:47], offset[46:0]};
  end

  // ---------------------------------------------------------------- stage valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage0_valid <= accept;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // ---------------------------------------------------------------- stage 3: key, hold and issue
  assign key.job   = stage2_job;
  assign key.vnode = stage2_vnode;
  assign bank      = key_bank(key);
  assign held      = hold_active && (key == hold_key);

  assign push_lookup.port  = PORT;
  assign push_lookup.index = stage2_index;
  assign push_lookup.set   = key_set(key);
  assign push_lookup.tag   = key_tag(key);

  assign context_valid      = stage2_valid;
  assign context_index      = stage2_index;
  assign context_disabled   = !stage2_enable;
  assign context_held       = stage2_enable && held;
  assign context_queued     = stage2_enable && !held && !queue_full[bank];
  assign context_tag        = stage2_tag;
  assign context_bank       = bank;
  assign context_set        = push_lookup.set;
  assign context_stored_tag = push_lookup.tag;
  assign context_offset     = stage2_offset;

  assign push_valid[0] = stage2_valid && context_queued && !bank;
  assign push_valid[1] = stage2_valid && context_queued && bank;

endmodule
