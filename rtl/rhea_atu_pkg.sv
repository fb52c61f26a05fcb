// ------------------------------------------------------------------
// rhea_atu_pkg.sv  Shared types, index hash and SEC-DED codes
// ------------------------------------------------------------------

package rhea_atu_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int PORTS         = 2;
  localparam int BANKS         = 2;
  localparam int SETS          = 256;
  localparam int WAYS          = 4;
  localparam int TABLE_DEPTH   = 16;
  localparam int ISSUE_DEPTH   = 4;
  localparam int AGE_LIMIT     = 16;
  localparam int JOBS          = 64;
  localparam int MAX_NODE_BITS = 20;

  // Acceptance stops this far below a full epoch counter
  localparam logic [15:0] EPOCH_STOP = 16'd65472;

  // ---------------------------------------------------------------- types
  typedef struct packed {
    logic       enable;
    logic [5:0] granularity;
    logic [4:0] node_bits;
  } job_entry_t;

  typedef struct packed {
    logic [5:0]  job;
    logic [19:0] vnode;
  } key_t;

  // Data word payload, bits 56 to 0 of the 256x64 word
  typedef struct packed {
    logic [4:0]  size;
    logic [31:0] base;
    logic [7:0]  route;
    logic [11:0] node;
  } mapping_t;

  // One lookup on its way to a bank
  typedef struct packed {
    logic        port;
    logic [3:0]  index;
    logic [7:0]  set;
    logic [17:0] tag;
  } lookup_t;

  typedef enum logic [1:0] {
    OUTCOME_HIT  = 2'd0,
    OUTCOME_MISS = 2'd1,
    OUTCOME_HELD = 2'd2
  } outcome_t;

  // Lookup result leaving a bank at stage 7
  typedef struct packed {
    logic        port;
    logic [3:0]  index;
    logic [1:0]  epoch;
    outcome_t    outcome;
    logic [7:0]  set;
    logic [17:0] tag;
    mapping_t    mapping;
  } result_t;

  typedef enum logic [1:0] {
    STATUS_OK       = 2'd0,
    STATUS_DISABLED = 2'd1,
    STATUS_BOUNDS   = 2'd2,
    STATUS_NO_MAP   = 2'd3
  } status_t;

  // ---------------------------------------------------------------- key hash
  function automatic logic key_bank(input key_t key);
    logic [25:0] k;
    k = key;
    return k[0] ^ k[20];
  endfunction

  function automatic logic [7:0] key_set(input key_t key);
    logic [25:0] k;
    k = key;
    return k[8:1] ^ k[16:9] ^ k[24:17];
  endfunction

  function automatic logic [17:0] key_tag(input key_t key);
    logic [25:0] k;
    k = key;
    return k[25:8];
  endfunction

  function automatic key_t key_from_index(input logic bank, input logic [7:0] set, input logic [17:0] tag);
    logic [25:0] k;
    k[25:8] = tag;
    k[7:1]  = set[6:0] ^ k[15:9] ^ k[23:17];
    k[0]    = bank ^ k[20];
    return key_t'(k);
  endfunction

  // ---------------------------------------------------------------- SEC-DED
  // Extended Hamming codes. Data bit i carries the i-th integer from 3 up
  // that is not a power of two as its check pattern, and the top check
  // bit is the parity of the whole word.

  // Tag way field: bits 17:0 stored tag, 18 valid, 24:19 check, 31:25 spare
  localparam int TAG_DATA_BITS = 19;
  localparam int TAG_CODE_BITS = 5;

  // Data word: bits 56:0 mapping, 63:57 check
  localparam int DATA_DATA_BITS = 57;
  localparam int DATA_CODE_BITS = 6;

  function automatic logic [4:0] tag_hamming(input logic [18:0] data);
    logic [4:0] pattern;
    int         bit_index;
    pattern   = '0;
    bit_index = 0;
    for (int value = 3; value < 32; value++) begin
      if ((value & (value - 1)) != 0 && bit_index < TAG_DATA_BITS) begin
        if (data[bit_index]) pattern = pattern ^ value[4:0];
        bit_index++;
      end
    end
    return pattern;
  endfunction

  function automatic logic [5:0] data_hamming(input logic [56:0] data);
    logic [5:0] pattern;
    int         bit_index;
    pattern   = '0;
    bit_index = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0 && bit_index < DATA_DATA_BITS) begin
        if (data[bit_index]) pattern = pattern ^ value[5:0];
        bit_index++;
      end
    end
    return pattern;
  endfunction

  function automatic logic [31:0] tag_encode(input logic [17:0] tag, input logic valid);
    logic [18:0] data;
    logic [4:0]  hamming;
    data    = {valid, tag};
    hamming = tag_hamming(data);
    return {7'b0, ^{data, hamming}, hamming, data};
  endfunction

  function automatic logic [63:0] data_encode(input mapping_t mapping);
    logic [56:0] data;
    logic [5:0]  hamming;
    data    = mapping;
    hamming = data_hamming(data);
    return {^{data, hamming}, hamming, data};
  endfunction

  typedef struct packed {
    logic [17:0] tag;
    logic        valid;
    logic        corrected;
    logic        uncorrectable;
  } tag_check_t;

  typedef struct packed {
    mapping_t mapping;
    logic     corrected;
    logic     uncorrectable;
  } data_check_t;

  // Syndrome and parity error of one way field, for use a stage before the correction
  function automatic logic [5:0] tag_syndrome(input logic [31:0] field);
    return {^field[24:0], tag_hamming(field[18:0]) ^ field[23:19]};
  endfunction

  function automatic logic [6:0] data_syndrome(input logic [63:0] word);
    return {^word, data_hamming(word[56:0]) ^ word[62:57]};
  endfunction

  // Correction from a field and its syndrome {parity error, hamming syndrome}
  function automatic tag_check_t tag_correct(input logic [31:0] field, input logic [5:0] syndrome);
    tag_check_t  result;
    logic [18:0] data;
    int          bit_index;
    logic        matched;
    data      = field[18:0];
    bit_index = 0;
    matched   = 1'b0;
    for (int value = 3; value < 32; value++) begin
      if ((value & (value - 1)) != 0 && bit_index < TAG_DATA_BITS) begin
        if (syndrome[5] && syndrome[4:0] == value[4:0]) begin
          data[bit_index] = ~data[bit_index];
          matched         = 1'b1;
        end
        bit_index++;
      end
    end
    result.tag           = data[17:0];
    result.valid         = data[18];
    result.uncorrectable = (!syndrome[5] && syndrome[4:0] != 5'd0)
                        || (syndrome[5] && !matched && (syndrome[4:0] & (syndrome[4:0] - 5'd1)) != 5'd0);
    result.corrected     = syndrome[5] && !result.uncorrectable;
    return result;
  endfunction

  function automatic data_check_t data_correct(input logic [63:0] word, input logic [6:0] syndrome);
    data_check_t result;
    logic [56:0] data;
    int          bit_index;
    logic        matched;
    data      = word[56:0];
    bit_index = 0;
    matched   = 1'b0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0 && bit_index < DATA_DATA_BITS) begin
        if (syndrome[6] && syndrome[5:0] == value[5:0]) begin
          data[bit_index] = ~data[bit_index];
          matched         = 1'b1;
        end
        bit_index++;
      end
    end
    result.mapping       = mapping_t'(data);
    result.uncorrectable = (!syndrome[6] && syndrome[5:0] != 6'd0)
                        || (syndrome[6] && !matched && (syndrome[5:0] & (syndrome[5:0] - 6'd1)) != 6'd0);
    result.corrected     = syndrome[6] && !result.uncorrectable;
    return result;
  endfunction

endpackage
