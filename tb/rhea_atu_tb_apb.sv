// ------------------------------------------------------------------
// rhea_atu_tb_apb.sv  APB requester for the register port
// ------------------------------------------------------------------

module rhea_atu_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import rhea_atu_model_pkg::*;
  import rhea_atu_tb_pkg::*;

  localparam int  WAIT_LIMIT  = 2000;
  localparam real DRIVE_DELAY = 1.0;

  // ---------------------------------------------------------------- results of the last access
  int  last_cycles;
  bit  last_aborted;
  int  last_begin;
  int  last_end;
  bit  busy;
  bit  hold_through_reset;

  initial begin
    paddr              = '0;
    psel               = 1'b0;
    penable            = 1'b0;
    pwrite             = 1'b0;
    pwdata             = '0;
    last_cycles        = 0;
    last_aborted       = 1'b0;
    last_begin         = 0;
    last_end           = 0;
    busy               = 1'b0;
    hold_through_reset = 1'b0;
  end

  // One access, setup phase at the next rising edge of pclk. Inputs of the
  // unit change a nanosecond after the edge, to keep clear of the edge.
  // The requester is reset with presetn, so an access in progress is
  // abandoned then.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int cycles;
    bit ended;
    busy      = 1'b1;
    read_data = '0;
    error     = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    last_begin   = model.now;
    last_aborted = 1'b0;
    psel         = 1'b1;
    penable      = 1'b0;
    pwrite       = write;
    paddr        = address;
    pwdata       = write ? data : 32'h0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    cycles  = 0;
    ended   = 1'b0;
    while (!ended) begin
      @(posedge pclk);
      cycles++;
      ended     = pready;
      read_data = prdata;
      error     = pslverr;
      if (!presetn) begin
        last_aborted = 1'b1;
        ended        = 1'b1;
      end else if (cycles > WAIT_LIMIT) begin
        model.fail($sformatf("APB access to %03h never ended", address));
        ended = 1'b1;
      end
    end
    last_cycles = cycles;
    last_end    = model.now;
    if (model.trace) model.note($sformatf("apb %s %03h %08h error %0d after %0d cycles%s", write ? "write" : "read",
                                          address, write ? data : read_data, error, cycles, last_aborted ? " aborted" : ""));
    #(DRIVE_DELAY);
    if (!(last_aborted && hold_through_reset)) begin
      psel    = 1'b0;
      penable = 1'b0;
    end
    busy = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    access(1'b1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    access(1'b0, address, 32'h0, data, error);
  endtask

endmodule
