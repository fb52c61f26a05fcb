// ------------------------------------------------------------------
// rhea_atu_tb_responder.sv  Response port sink and checker
// ------------------------------------------------------------------

module rhea_atu_tb_responder #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        valid,
  output logic        ready,
  input  logic [9:0]  tag,
  input  logic [1:0]  status,
  input  logic [11:0] node,
  input  logic [7:0]  route,
  input  logic [47:0] paddr,
  input  logic [1:0]  epoch
);

  import rhea_atu_model_pkg::*;
  import rhea_atu_tb_pkg::*;

  int           ready_percent;
  random_source random;

  initial begin
    ready         = 1'b1;
    ready_percent = 100;
    random        = new(64'h7a11 + PORT);
  end

  function automatic void seed(longint unsigned value);
    random = new(value * 8 + 3 + PORT);
  endfunction

  always @(posedge clk) begin
    answer_t answer;
    if (valid && ready && main_reset_acted) begin
      answer.status = status;
      answer.node   = node;
      answer.route  = route;
      answer.paddr  = paddr;
      answer.epoch  = epoch;
      if (model.trace) model.note($sformatf("response %0d tag %0d %s", PORT, tag, answer_text(answer)));
      model.response(PORT, tag, answer);
    end
    model.ready_always[PORT] = (ready_percent >= 100);
    ready <= random.percent(ready_percent);
  end

endmodule
