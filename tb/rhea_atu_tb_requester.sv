// ------------------------------------------------------------------
// rhea_atu_tb_requester.sv  Request port driver
// ------------------------------------------------------------------

module rhea_atu_tb_requester #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] addr,
  output logic [5:0]  job,
  output logic [9:0]  tag
);

  import rhea_atu_model_pkg::*;
  import rhea_atu_tb_pkg::*;

  typedef struct {
    logic [63:0] address;
    logic [5:0]  job;
    bit          measure;
  } item_t;

  // ---------------------------------------------------------------- controls
  item_t        queue [$];
  bit           stream;
  int           idle_percent;
  bit           measure_current;
  int           next_tag;
  int           accepted_total;
  int           last_accept;
  int           first_accept;
  random_source random;

  initial begin
    valid           = 1'b0;
    addr            = '0;
    job             = '0;
    tag             = '0;
    stream          = 1'b0;
    idle_percent    = 0;
    measure_current = 1'b0;
    next_tag        = 0;
    accepted_total  = 0;
    last_accept     = -1;
    first_accept    = -1;
    random          = new(64'h5157 + PORT);
  end

  function automatic void seed(longint unsigned value);
    random = new(value * 4 + PORT);
  endfunction

  function automatic void push(logic [63:0] address, logic [5:0] job_index, bit measure = 1'b0);
    item_t item;
    item.address = address;
    item.job     = job_index;
    item.measure = measure;
    queue.push_back(item);
  endfunction

  function automatic bit idle();
    return !valid && queue.size() == 0;
  endfunction

  function automatic logic [9:0] free_tag();
    int candidate;
    for (int step = 0; step < TAG_COUNT; step++) begin
      candidate = (next_tag + step) % TAG_COUNT;
      if (!model.tag_busy(PORT, candidate)) begin
        next_tag = (candidate + 1) % TAG_COUNT;
        return 10'(candidate);
      end
    end
    model.fail($sformatf("port %0d has no free tag", PORT));
    return '0;
  endfunction

  // ---------------------------------------------------------------- handshake
  always @(posedge clk) begin
    logic [63:0] address;
    logic [5:0]  job_index;
    if (valid && ready) begin
      if (model.trace) model.note($sformatf("request %0d tag %0d job %0d addr %016h", PORT, tag, job, addr));
      model.accept(PORT, tag, addr, job, measure_current);
      accepted_total++;
      last_accept = model.now;
      if (first_accept < 0) first_accept = model.now;
    end
    if (!valid || ready) begin
      if (queue.size() > 0) begin
        valid           <= 1'b1;
        addr            <= queue[0].address;
        job             <= queue[0].job;
        tag             <= free_tag();
        measure_current <= queue[0].measure;
        void'(queue.pop_front());
      end else if (stream && !random.percent(idle_percent)) begin
        model.make_request(PORT, random, address, job_index);
        valid           <= 1'b1;
        addr            <= address;
        job             <= job_index;
        tag             <= free_tag();
        measure_current <= 1'b0;
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
