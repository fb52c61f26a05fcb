// ------------------------------------------------------------------
// rhea_atu_job_table.sv  Job table, 64 entries in flops
// ------------------------------------------------------------------

module rhea_atu_job_table
  import rhea_atu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                write_valid,
  input  logic [5:0]          write_index,
  input  job_entry_t          write_entry,

  input  logic [1:0][5:0]     read_index,
  output job_entry_t [1:0]    read_entry,

  input  logic [5:0]          config_index,
  output job_entry_t          config_entry
);

  job_entry_t [JOBS-1:0] entries;

  // ---------------------------------------------------------------- entries
  // Reset opens every gate, so the clear reaches all entries
  for (genvar job = 0; job < JOBS; job++) begin : g_entry
    logic       enable;
    logic       gated_clk;
    job_entry_t entry;

    assign enable = reset | (write_valid & (write_index == job));

    rhea_atu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry <= write_entry;
      end
    end

    assign entries[job] = entry;
  end

  // ---------------------------------------------------------------- read ports
  for (genvar port = 0; port < PORTS; port++) begin : g_read
    assign read_entry[port] = entries[read_index[port]];
  end

  assign config_entry = entries[config_index];

endmodule
