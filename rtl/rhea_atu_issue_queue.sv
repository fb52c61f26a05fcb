// ------------------------------------------------------------------
// rhea_atu_issue_queue.sv  Four-entry lookup queue of one port and bank
// ------------------------------------------------------------------

module rhea_atu_issue_queue
  import rhea_atu_pkg::*;
(
  input  logic    clk,
  input  logic    reset,
  input  logic    scan_en,

  input  logic    push_valid,
  input  lookup_t push_lookup,
  output logic    full,

  output logic    head_valid,
  output lookup_t head_lookup,
  input  logic    pop
);

  lookup_t [ISSUE_DEPTH-1:0] entries;
  logic [1:0]                read_pointer;
  logic [1:0]                write_pointer;
  logic [2:0]                count;
  logic                      push;

  assign push = push_valid && !full;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar slot = 0; slot < ISSUE_DEPTH; slot++) begin : g_entry
    logic    gated_clk;
    lookup_t stored;

    rhea_atu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == slot)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_lookup;
    end

    assign entries[slot] = stored;
  end

  assign full        = (count == 3'(ISSUE_DEPTH));
  assign head_valid  = (count != 3'd0);
  assign head_lookup = entries[read_pointer];

endmodule
