// L1 model for node fills
module rtu_tb_l1
  import rtu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         power_reset,
  input  logic         checks_on,
  input  logic         in_reset_window,
  input  longint       cycle,

  input  logic         nf_arvalid,
  output logic         nf_arready,
  input  logic [31:0]  nf_araddr,
  input  logic [1:0]   nf_arid,
  output logic         nf_rvalid,
  input  logic         nf_rready,
  output logic [255:0] nf_rdata,
  output logic [1:0]   nf_rid,
  output logic [1:0]   nf_rresp,
  output logic         nf_rlast,

  input  logic         bnd_node_valid,
  input  logic [1:0]   bnd_node_lane,
  input  logic [255:0] bnd_node_data
);

  // The unit broadcasts a fill's record from the fill data three cycles after taking the beat
  localparam int ANSWER_LIMIT = 4;

  typedef struct {
    logic [1:0]  id;
    logic [23:0] node;
    longint      due;
    int          epoch;
    logic [1:0]  resp;
    bit          held;
  } fill_t;

  typedef struct {
    logic [1:0]  lane;
    logic [23:0] node;
    longint      taken;
  } answer_t;

  // settings from the test
  logic [31:0] base;
  int          lat_min;
  int          lat_max;
  int          arready_percent;
  int          hold_mode;
  logic [23:0] hold_target;
  int          hold_count;
  int          hold_order;
  int          hold_spacing;
  int          hold_delay;
  bit          inject_error;

  // results for the test
  int          errors;
  string       first_error;
  int          reads;
  int          gathers;
  int          node_reads [logic [23:0]];

  fill_t       fills [$];
  answer_t     answers [$];
  fill_t       current;
  bit          busy;
  int          epoch;
  bit          reset_seen;
  bit          ar_waiting;
  int          ar_epoch;
  logic [31:0] ar_addr_held;
  logic [31:0] ar_base;
  logic [1:0]  ar_id_held;
  bit          gather_done;
  longint      gather_start;

  initial begin
    base = '0;
    lat_min = 10;
    lat_max = 40;
    arready_percent = 75;
    hold_mode = HOLD_NONE;
    hold_target = '0;
    hold_count = 0;
    hold_order = ORDER_ARRIVAL;
    hold_spacing = 0;
    hold_delay = 0;
    inject_error = 1'b0;
    errors = 0;
    first_error = "";
    reads = 0;
    gathers = 0;
    busy = 1'b0;
    epoch = 0;
    reset_seen = 1'b0;
    ar_waiting = 1'b0;
    ar_epoch = 0;
    ar_addr_held = '0;
    ar_base = '0;
    ar_id_held = '0;
    gather_done = 1'b0;
    gather_start = 0;
    nf_arready = 1'b0;
    nf_rvalid = 1'b0;
    nf_rdata = '0;
    nf_rid = '0;
    nf_rresp = '0;
    nf_rlast = 1'b0;
  end

  task automatic fail(input string what);
    errors++;
    if (first_error == "")
      first_error = what;
    if (errors <= 20)
      $display("BENCH FAIL %s", what);
    $error("L1 cycle %0d: %s", cycle, what);
  endtask

  function automatic int old_fills();
    int count;
    count = 0;
    foreach (fills[i])
      if (fills[i].epoch != epoch)
        count++;
    if (busy && current.epoch != epoch)
      count++;
    return count;
  endfunction

  // Start the next gather of held fills once enough of them wait
  task automatic release_held(input bit timeout);
    int held [$];
    int order [$];
    foreach (fills[i])
      if (fills[i].held)
        held.push_back(i);
    if (hold_order == ORDER_REVERSE) begin
      for (int i = held.size() - 1; i >= 0; i--)
        order.push_back(held[i]);
    end else if (hold_order == ORDER_ROTATE && held.size() > 1) begin
      for (int i = 1; i < held.size(); i++)
        order.push_back(held[i]);
      order.push_back(held[0]);
    end else begin
      order = held;
    end
    foreach (order[i]) begin
      fills[order[i]].held = 1'b0;
      fills[order[i]].due = cycle + 1 + longint'(i * hold_spacing);
    end
    gather_done = 1'b1;
    if (!timeout)
      gathers++;
  endtask

  function automatic int distinct_held();
    logic [23:0] nodes [$];
    bit known;
    foreach (fills[i]) begin
      if (!fills[i].held)
        continue;
      known = 1'b0;
      foreach (nodes[j])
        if (nodes[j] == fills[i].node)
          known = 1'b1;
      if (!known)
        nodes.push_back(fills[i].node);
    end
    return nodes.size();
  endfunction

  // Pick the next read data beat: oldest of each ID, any ID
  function automatic int pick_fill();
    int eligible [$];
    bit older;
    foreach (fills[i]) begin
      if (fills[i].held || fills[i].due > cycle + 1)
        continue;
      older = 1'b0;
      for (int j = 0; j < i; j++)
        if (fills[j].id == fills[i].id)
          older = 1'b1;
      if (!older)
        eligible.push_back(i);
    end
    if (eligible.size() == 0)
      return -1;
    return eligible[$urandom_range(eligible.size() - 1)];
  endfunction

  always @(posedge clk) begin
    fill_t fill;
    logic [31:0] offset;
    int index;

    if (power_reset) begin
      fills.delete();
      answers.delete();
      busy = 1'b0;
      ar_waiting = 1'b0;
      gather_done = 1'b0;
      nf_rvalid <= 1'b0;
      nf_arready <= 1'b0;
      nf_rlast <= 1'b0;
    end else begin
      // count core resets at their release, so that reads started before it are old
      if (!core_reset && reset_seen)
        epoch++;
      reset_seen = core_reset;

      if (checks_on && in_reset_window && nf_rready)
        fail("nf_rready high during the core reset");

      // A core reset cancels the answers that are still due
      if (core_reset)
        answers.delete();

      // match broadcasts to the fills that owe them
      if (bnd_node_valid) begin
        index = -1;
        foreach (answers[i])
          if (index < 0 && answers[i].lane == bnd_node_lane && answers[i].node == bnd_node_data[55:32])
            index = i;
        if (index >= 0)
          answers.delete(index);
      end
      if (answers.size() > 0 && cycle - answers[0].taken > ANSWER_LIMIT) begin
        if (checks_on)
          fail($sformatf("fill of node %0d for slice %0d not broadcast to lane %0d within %0d cycles of its beat",
                         answers[0].node, answers[0].lane, answers[0].lane, ANSWER_LIMIT));
        answers.delete(0);
      end

      // read data accepted, owing a broadcast unless it was read before a core reset
      if (busy && nf_rvalid && nf_rready) begin
        busy = 1'b0;
        if (current.epoch == epoch)
          answers.push_back('{lane: current.id, node: current.node, taken: cycle});
      end

      // address channel rules
      if (checks_on && ar_waiting) begin
        if (!nf_arvalid)
          fail($sformatf("nf_arvalid dropped before nf_arready (address %08h)", ar_addr_held));
        else if (nf_araddr != ar_addr_held || nf_arid != ar_id_held)
          fail($sformatf("nf_araddr or nf_arid changed while waiting (%08h to %08h)", ar_addr_held, nf_araddr));
      end
      if (checks_on && nf_arvalid && !ar_waiting && in_reset_window)
        fail($sformatf("new read of %08h during the core reset", nf_araddr));
      if (nf_arvalid && !ar_waiting) begin
        ar_epoch = epoch;
        ar_base = base;
      end

      // read address accepted
      if (nf_arvalid && nf_arready) begin
        offset = nf_araddr - {ar_base[31:5], 5'd0};
        if (checks_on && nf_araddr[4:0] != 5'd0)
          fail($sformatf("nf_araddr %08h is not 32-byte aligned", nf_araddr));
        if (checks_on && offset[31:29] != 3'd0)
          fail($sformatf("nf_araddr %08h is outside the node table at %08h", nf_araddr, ar_base));
        if (checks_on && ar_epoch == epoch && old_fills() > 0)
          fail($sformatf("read of node %0d issued while %0d fills from before the core reset are open",
                         offset[28:5], old_fills()));
        fill.id = nf_arid;
        fill.node = offset[28:5];
        fill.epoch = ar_epoch;
        fill.resp = 2'b00;
        if (inject_error && ar_epoch == epoch) begin
          fill.resp = 2'b10;
          inject_error = 1'b0;
        end
        fill.held = 1'b0;
        fill.due = cycle + longint'($urandom_range(lat_max, lat_min));
        if (hold_mode == HOLD_NODE && fill.node == hold_target)
          fill.due = cycle + 1 + longint'(hold_delay);
        if (hold_mode == HOLD_SET && !gather_done && fill.node[7:0] == hold_target[7:0]) begin
          fill.held = 1'b1;
          if (distinct_held() == 0)
            gather_start = cycle;
        end
        fills.push_back(fill);
        reads++;
        if (node_reads.exists(fill.node))
          node_reads[fill.node]++;
        else
          node_reads[fill.node] = 1;
      end
      ar_waiting = nf_arvalid && !nf_arready;
      ar_addr_held = nf_araddr;
      ar_id_held = nf_arid;

      // release a gather when complete, or after a long wait
      if (hold_mode == HOLD_SET && !gather_done && distinct_held() > 0) begin
        if (distinct_held() >= hold_count)
          release_held(1'b0);
        else if (cycle - gather_start > 3000)
          release_held(1'b1);
      end

      // next read data beat
      if (!busy) begin
        index = pick_fill();
        if (index >= 0) begin
          current = fills[index];
          fills.delete(index);
          busy = 1'b1;
        end
      end
      nf_rvalid <= busy;
      nf_rlast <= busy;
      nf_rid <= busy ? current.id : 2'd0;
      nf_rresp <= busy ? current.resp : 2'd0;
      nf_rdata <= busy ? node_record(current.node) : '0;
      nf_arready <= $urandom_range(99) < arready_percent;
    end
  end

endmodule
