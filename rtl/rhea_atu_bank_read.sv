// ------------------------------------------------------------------
// rhea_atu_bank_read.sv  Bank read capture, ECC and way select
// ------------------------------------------------------------------

module rhea_atu_bank_read
  import rhea_atu_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // ---------------------------------------------------------------- stage 4 access
  input  logic               issue_lookup,
  input  logic               issue_scrub,
  input  logic               issue_engine,
  input  lookup_t            issue_access,
  input  logic [1:0]         epoch,

  // ---------------------------------------------------------------- macro read data
  input  logic [127:0]       tag_read_data,
  input  logic [3:0][63:0]   data_read_data,

  // ---------------------------------------------------------------- hold
  input  logic               hold_valid,
  input  logic [7:0]         hold_set,
  input  logic [17:0]        hold_tag,

  // ---------------------------------------------------------------- stage 7 result
  output logic               result_valid,
  output result_t            result,
  output logic [2:0]         tag_corrected,
  output logic [2:0]         data_corrected,
  output logic [3:0]         uncorrectable,

  // ---------------------------------------------------------------- stage 7 view of the set
  output logic               check_engine,
  output logic [7:0]         check_set,
  output tag_check_t [3:0]   check_tag,
  output logic [3:0]         check_match,
  output data_check_t [3:0]  check_data,
  output logic [3:0][63:0]   check_word,
  output logic               repair_request,
  output logic               repair_scrub
);

  // ---------------------------------------------------------------- stage 4
  logic             stage4_lookup;
  logic             stage4_scrub;
  logic             stage4_engine;
  logic             stage4_any;
  lookup_t          stage4_access;
  logic [1:0]       stage4_epoch;
  logic             stage4_clock;

  rhea_atu_clock_gate u_gate_stage4 (
    .clk       (clk),
    .enable    (issue_lookup || issue_scrub || issue_engine),
    .scan_en   (scan_en),
    .gated_clk (stage4_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_lookup <= 1'b0;
      stage4_scrub  <= 1'b0;
      stage4_engine <= 1'b0;
    end else begin
      stage4_lookup <= issue_lookup;
      stage4_scrub  <= issue_scrub;
      stage4_engine <= issue_engine;
    end
  end

  always_ff @(posedge stage4_clock) begin
    stage4_access <= issue_access;
    stage4_epoch  <= epoch;
  end

  assign stage4_any = stage4_lookup || stage4_scrub || stage4_engine;

  // ---------------------------------------------------------------- stage 5 read capture
  logic             stage5_lookup;
  logic             stage5_scrub;
  logic             stage5_engine;
  logic             stage5_any;
  lookup_t          stage5_access;
  logic [1:0]       stage5_epoch;
  logic [127:0]     stage5_tag_word;
  logic [3:0][63:0] stage5_data_word;
  logic             stage5_clock;

  rhea_atu_clock_gate u_gate_stage5 (
    .clk       (clk),
    .enable    (stage4_any),
    .scan_en   (scan_en),
    .gated_clk (stage5_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_lookup <= 1'b0;
      stage5_scrub  <= 1'b0;
      stage5_engine <= 1'b0;
    end else begin
      stage5_lookup <= stage4_lookup;
      stage5_scrub  <= stage4_scrub;
      stage5_engine <= stage4_engine;
    end
  end

  always_ff @(posedge stage5_clock) begin
    stage5_access    <= stage4_access;
    stage5_epoch     <= stage4_epoch;
    stage5_tag_word  <= tag_read_data;
    stage5_data_word <= data_read_data;
  end

  assign stage5_any = stage5_lookup || stage5_scrub || stage5_engine;

  // ---------------------------------------------------------------- stage 6 tag correction
  tag_check_t [3:0] tag_check;
  logic [3:0]       tag_match;
  logic [3:0][6:0]  data_syndrome_word;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_check[way]          = tag_correct(stage5_tag_word[32*way +: 32], tag_syndrome(stage5_tag_word[32*way +: 32]));
      tag_match[way]          = tag_check[way].valid && !tag_check[way].uncorrectable && tag_check[way].tag == stage5_access.tag;
      data_syndrome_word[way] = data_syndrome(stage5_data_word[way]);
    end
  end

  logic             stage6_lookup;
  logic             stage6_scrub;
  logic             stage6_engine;
  lookup_t          stage6_access;
  logic [1:0]       stage6_epoch;
  tag_check_t [3:0] stage6_tag_check;
  logic [3:0]       stage6_match;
  logic [3:0][63:0] stage6_data_word;
  logic [3:0][6:0]  stage6_syndrome;
  logic             stage6_clock;

  rhea_atu_clock_gate u_gate_stage6 (
    .clk       (clk),
    .enable    (stage5_any),
    .scan_en   (scan_en),
    .gated_clk (stage6_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_lookup <= 1'b0;
      stage6_scrub  <= 1'b0;
      stage6_engine <= 1'b0;
    end else begin
      stage6_lookup <= stage5_lookup;
      stage6_scrub  <= stage5_scrub;
      stage6_engine <= stage5_engine;
    end
  end

  always_ff @(posedge stage6_clock) begin
    stage6_access    <= stage5_access;
    stage6_epoch     <= stage5_epoch;
    stage6_tag_check <= tag_check;
    stage6_match     <= tag_match;
    stage6_data_word <= stage5_data_word;
    stage6_syndrome  <= data_syndrome_word;
  end

  // ---------------------------------------------------------------- stage 7 data correction and way select
  data_check_t [3:0] data_check;
  logic [3:0][63:0]  fixed_word;
  logic [3:0]        way_valid;
  logic [3:0]        hit_way;
  logic              hit;
  logic              held;
  mapping_t          hit_mapping;
  logic [3:0]        tag_fixed;
  logic [3:0]        tag_failed;
  logic [3:0]        data_fixed;
  logic [3:0]        data_failed;
  logic              lookup_repair;
  logic              scrub_repair;

  always_comb begin
    hit_mapping = '0;
    for (int way = 0; way < WAYS; way++) begin
      data_check[way]  = data_correct(stage6_data_word[way], stage6_syndrome[way]);
      fixed_word[way]  = stage6_data_word[way] ^ data_flip(stage6_syndrome[way]);
      way_valid[way]   = stage6_tag_check[way].valid && !stage6_tag_check[way].uncorrectable;
      hit_way[way]     = stage6_match[way] && !data_check[way].uncorrectable;
      tag_fixed[way]   = stage6_tag_check[way].corrected;
      tag_failed[way]  = stage6_tag_check[way].uncorrectable;
      data_fixed[way]  = way_valid[way] && data_check[way].corrected;
      data_failed[way] = way_valid[way] && data_check[way].uncorrectable;
      hit_mapping      = hit_mapping | ({$bits(mapping_t){hit_way[way]}} & mapping_t'(fixed_word[way][56:0]));
    end
  end

  assign hit  = |hit_way;
  assign held = hold_valid && stage6_access.set == hold_set && stage6_access.tag == hold_tag;

  // A lookup that misses because of a failed word has every failed way of the set invalidated
  assign lookup_repair  = stage6_lookup && !hit && (|tag_failed || |(stage6_match & data_failed));
  assign scrub_repair   = stage6_scrub && (|tag_fixed || |tag_failed || |data_fixed || |data_failed);
  assign repair_request = lookup_repair || scrub_repair;
  assign repair_scrub   = stage6_scrub;

  assign check_engine = stage6_engine;
  assign check_set    = stage6_access.set;
  assign check_tag    = stage6_tag_check;
  assign check_match  = stage6_match;
  assign check_data   = data_check;
  assign check_word   = fixed_word;

  // ---------------------------------------------------------------- result register
  result_t result_next;
  logic    result_clock;

  always_comb begin
    result_next.port    = stage6_access.port;
    result_next.index   = stage6_access.index;
    result_next.epoch   = stage6_epoch;
    result_next.set     = stage6_access.set;
    result_next.tag     = stage6_access.tag;
    result_next.mapping = held ? '0 : hit_mapping;
    if (held) begin
      result_next.outcome = OUTCOME_HELD;
    end else if (hit) begin
      result_next.outcome = OUTCOME_HIT;
    end else begin
      result_next.outcome = OUTCOME_MISS;
    end
  end

  rhea_atu_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (stage6_lookup),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= result_next;
  end

  // ---------------------------------------------------------------- error counts
  logic counted;

  assign counted = stage6_lookup || stage6_scrub;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid   <= 1'b0;
      tag_corrected  <= '0;
      data_corrected <= '0;
      uncorrectable  <= '0;
    end else begin
      result_valid   <= stage6_lookup;
      tag_corrected  <= counted ? ones(tag_fixed) : 3'd0;
      data_corrected <= counted ? ones(data_fixed) : 3'd0;
      uncorrectable  <= counted ? {1'b0, ones(tag_failed)} + {1'b0, ones(data_failed)} : 4'd0;
    end
  end

  // Codeword bit to flip for a single error, in the bit order of data_encode()
  function automatic logic [63:0] data_flip(input logic [6:0] syndrome);
    logic [63:0] flip;
    int          bit_index;
    flip      = '0;
    bit_index = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0 && bit_index < DATA_DATA_BITS) begin
        flip[bit_index] = syndrome[6] && syndrome[5:0] == value[5:0];
        bit_index++;
      end
    end
    for (int check = 0; check < DATA_CODE_BITS; check++) begin
      flip[DATA_DATA_BITS + check] = syndrome[6] && syndrome[5:0] == 6'(1 << check);
    end
    flip[63] = syndrome[6] && syndrome[5:0] == 6'd0;
    return flip;
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] flags);
    return {2'b0, flags[0]} + {2'b0, flags[1]} + {2'b0, flags[2]} + {2'b0, flags[3]};
  endfunction

endmodule
