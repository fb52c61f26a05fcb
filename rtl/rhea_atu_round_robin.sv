// ------------------------------------------------------------------
// rhea_atu_round_robin.sv  Round-robin pick from a request vector
// ------------------------------------------------------------------

module rhea_atu_round_robin #(
  parameter int WIDTH      = 16,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] pointer,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0]      upper;
  logic [INDEX_BITS-1:0] lowest_upper;
  logic [INDEX_BITS-1:0] lowest_any;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      upper[bit_index] = request[bit_index] && (bit_index >= int'(pointer));
    end
  end

  // ---------------------------------------------------------------- priority encoders
  always_comb begin
    lowest_upper = '0;
    lowest_any   = '0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (upper[bit_index]) begin
        lowest_upper = INDEX_BITS'(bit_index);
      end
      if (request[bit_index]) begin
        lowest_any = INDEX_BITS'(bit_index);
      end
    end
  end

  assign found = |request;
  assign index = |upper ? lowest_upper : lowest_any;

endmodule
