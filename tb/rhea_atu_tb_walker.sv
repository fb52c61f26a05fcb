// ------------------------------------------------------------------
// rhea_atu_tb_walker.sv  Table walker model on the walk ports
// ------------------------------------------------------------------

module rhea_atu_tb_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_req_valid,
  output logic        fill_req_ready,
  input  logic [4:0]  fill_req_id,
  input  logic [5:0]  fill_req_job,
  input  logic [19:0] fill_req_vnode,
  output logic        fill_rsp_valid,
  input  logic        fill_rsp_ready,
  output logic [4:0]  fill_rsp_id,
  output logic [5:0]  fill_rsp_job,
  output logic [19:0] fill_rsp_vnode,
  output logic        fill_rsp_fault,
  output logic [11:0] fill_rsp_node,
  output logic [7:0]  fill_rsp_route,
  output logic [31:0] fill_rsp_base,
  output logic [4:0]  fill_rsp_size
);

  import rhea_atu_pkg::*;
  import rhea_atu_model_pkg::*;
  import rhea_atu_tb_pkg::*;

  // A walk out, or a fill that answers no walk (late or made up)
  typedef struct {
    int          serial;
    logic [4:0]  id;
    key_t        key;
    bit          fault;
    mapping_t    mapping;
    int          due;
    bit          unmatched;
  } walk_t;

  // ---------------------------------------------------------------- controls
  walk_t        walks [$];
  int           delay_min;
  int           delay_max;
  int           ready_percent;
  bit           hold_all;
  bit           hold_key [int];
  bit           keep_across_reset;
  int           outstanding_peak;
  int           serial_next;
  int           presented_serial;
  random_source random;

  // Edge at which each key's latest walk request was first seen valid
  int           request_seen [int];
  int           request_since;

  initial begin
    fill_req_ready    = 1'b0;
    fill_rsp_valid    = 1'b0;
    fill_rsp_id       = '0;
    fill_rsp_job      = '0;
    fill_rsp_vnode    = '0;
    fill_rsp_fault    = 1'b0;
    fill_rsp_node     = '0;
    fill_rsp_route    = '0;
    fill_rsp_base     = '0;
    fill_rsp_size     = '0;
    delay_min         = 4;
    delay_max         = 24;
    ready_percent     = 100;
    hold_all          = 1'b0;
    keep_across_reset = 1'b0;
    outstanding_peak  = 0;
    serial_next       = 1;
    presented_serial  = 0;
    request_since     = -1;
    random            = new(64'h3a1c);
  end

  function automatic void seed(longint unsigned value);
    random = new(value * 8 + 5);
  endfunction

  function automatic int walks_out();
    int count;
    count = 0;
    foreach (walks[index]) if (!walks[index].unmatched) count++;
    return count;
  endfunction

  function automatic void hold(key_t key, bit value);
    hold_key[int'(key)] = value;
  endfunction

  function automatic void release_all();
    hold_all = 1'b0;
    hold_key.delete();
  endfunction

  // A fill that no walk asked for, which the unit must drop and count
  function automatic void inject_fill(logic [4:0] id, key_t key, bit fault);
    walk_t walk;
    walk.serial    = serial_next++;
    walk.id        = id;
    walk.key       = key;
    walk.fault     = fault;
    walk.mapping   = default_mapping(key);
    walk.due       = model.now;
    walk.unmatched = 1'b1;
    walks.push_back(walk);
  endfunction

  // The walker is reset with rst_n and drops what it holds, except a fill
  // already on the port when a test keeps it as a late fill.
  function automatic void drop_all();
    walk_t kept [$];
    foreach (walks[index]) begin
      if (keep_across_reset && walks[index].serial == presented_serial) begin
        walks[index].unmatched = 1'b1;
        kept.push_back(walks[index]);
      end
    end
    walks = kept;
    if (kept.size() == 0) presented_serial = 0;
  endfunction

  // ---------------------------------------------------------------- walk requests
  always @(posedge clk) begin
    walk_t          walk;
    key_t           key;
    mapping_version version;
    if (fill_req_valid && request_since < 0) request_since = model.now;
    if (!fill_req_valid) request_since = -1;
    if (fill_req_valid && fill_req_ready) begin
      key.job   = fill_req_job;
      key.vnode = fill_req_vnode;
      request_seen[int'(key)] = request_since;
      request_since           = -1;
      if (int'(fill_req_id) >= MISS_QUEUE_DEPTH) model.fail($sformatf("walk id %0d beyond the miss queue", fill_req_id));
      foreach (walks[index]) begin
        if (walks[index].unmatched) continue;
        if (walks[index].id == fill_req_id) model.fail($sformatf("walk id %0d issued while its walk is out", fill_req_id));
        if (walks[index].key == key) model.fail($sformatf("second walk for job %0d vnode %05h", key.job, key.vnode));
      end
      if (model.trace) model.note($sformatf("walk id %0d job %0d vnode %05h", fill_req_id, key.job, key.vnode));
      version        = model.walk_issued(key);
      walk.serial    = serial_next++;
      walk.id        = fill_req_id;
      walk.key       = key;
      walk.fault     = version.fault;
      walk.mapping   = version.fault ? mapping_t'(random.next()) : version.mapping;
      walk.due       = model.now + random.range(delay_min, delay_max);
      walk.unmatched = 1'b0;
      walks.push_back(walk);
      if (walks_out() > outstanding_peak) outstanding_peak = walks_out();
      if (walks_out() > MISS_QUEUE_DEPTH) model.fail($sformatf("%0d walks out", walks_out()));
    end
    fill_req_ready <= rst_n && random.percent(ready_percent);
  end

  // ---------------------------------------------------------------- fills
  always @(posedge clk) begin
    int ripe [$];
    int pick;
    ripe.delete();
    if (fill_rsp_valid && fill_rsp_ready) begin
      if (model.trace) model.note($sformatf("fill id %0d job %0d vnode %05h fault %0d", fill_rsp_id, fill_rsp_job, fill_rsp_vnode, fill_rsp_fault));
      foreach (walks[index]) begin
        if (walks[index].serial == presented_serial) begin
          if (walks[index].unmatched) model.fill_dropped_expected++;
          else model.fill_taken(walks[index].key);
          walks.delete(index);
          break;
        end
      end
      presented_serial = 0;
    end
    if (!rst_n && !keep_across_reset) begin
      presented_serial = 0;
      fill_rsp_valid  <= 1'b0;
    end else if (presented_serial == 0) begin
      foreach (walks[index]) begin
        if (walks[index].due > model.now) continue;
        if (!walks[index].unmatched && (hold_all || (hold_key.exists(int'(walks[index].key)) && hold_key[int'(walks[index].key)]))) continue;
        ripe.push_back(index);
      end
      if (ripe.size() > 0) begin
        pick             = ripe[random.below(ripe.size())];
        presented_serial = walks[pick].serial;
        fill_rsp_valid <= 1'b1;
        fill_rsp_id    <= walks[pick].id;
        fill_rsp_job   <= walks[pick].key.job;
        fill_rsp_vnode <= walks[pick].key.vnode;
        fill_rsp_fault <= walks[pick].fault;
        fill_rsp_node  <= walks[pick].mapping.node;
        fill_rsp_route <= walks[pick].mapping.route;
        fill_rsp_base  <= walks[pick].mapping.base;
        fill_rsp_size  <= walks[pick].mapping.size;
      end else begin
        fill_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
