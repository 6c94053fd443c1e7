// Node cache

module top_node_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         power_rst,
  input  logic         test_enable,
  input  logic [3:0]   nreq_valid,
  input  logic [95:0]  nreq_node,
  input  logic [3:0]   nreq_buf,
  output logic [3:0]   nhdr_valid,
  output logic [31:0]  nhdr_data,
  output logic         bnd_node_valid,
  output logic [1:0]   bnd_node_lane,
  output logic         bnd_node_buf,
  output logic [255:0] bnd_node_data,
  output logic         nf_arvalid,
  input  logic         nf_arready,
  output logic [31:0]  nf_araddr,
  output logic [1:0]   nf_arid,
  input  logic         nf_rvalid,
  output logic         nf_rready,
  input  logic [255:0] nf_rdata,
  input  logic [1:0]   nf_rid,
  input  logic [1:0]   nf_rresp,
  input  logic         nf_rlast,
  input  logic [26:0]  node_base,
  input  logic         flush,
  output logic         read_error,
  output logic         draining,
  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_check_bit,
  input  logic         bist_finish,
  output logic [2:0]   bist_fail
);

  // name the request states
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] PIPE = 3'd2;
  localparam logic [2:0] MISS = 3'd3;
  localparam logic [2:0] MERGED = 3'd4;

  // A requester is one node buffer of one slice, numbered {slice, buffer}.
  localparam int REQUESTERS = 8;

  logic [2:0]   state [REQUESTERS];
  logic [1:0]   merge_target [REQUESTERS];
  logic [23:0]  request_node [REQUESTERS];
  logic [REQUESTERS-1:0] request_arrive;
  logic [REQUESTERS-1:0] miss_match;

  logic [3:0]   miss_open;
  logic [3:0]   miss_owner;
  logic [3:0]   miss_take;
  logic [7:0]   miss_set [4];
  logic [3:0]   address_needed;
  logic [3:0]   stale;
  logic         invalidate;

  logic [REQUESTERS-1:0] lookup_wait;
  logic [2:0]   last_issue;
  logic [2:0]   last_issue_next;
  logic         grant_valid;
  logic         grant_valid_next;
  logic [2:0]   grant;
  logic [2:0]   grant_next;
  logic         issue;
  logic [23:0]  issue_node;
  logic         look_clk;
  logic         look_valid;
  logic [2:0]   look_requester;
  logic [1:0]   look_slice;
  logic [23:0]  look_node;
  logic [7:0]   look_set;
  logic         look_valid0;
  logic         look_valid1;
  logic         look_way0;
  logic         look_way1;
  logic         hit;
  logic         hit_way;
  logic         miss;
  logic         merge;
  logic [1:0]   merge_slice;
  logic         own_free;

  logic         beat;
  logic         port_clk;
  logic         fill_beat;
  logic [255:0] fill_data;
  logic [1:0]   fill_rid;
  logic [1:0]   fill_resp;
  logic         fill_last;
  logic         fill_read;
  logic         fill_write;
  logic         fill_install;
  logic         fill_way;
  logic         fill_owner;
  logic [15:0]  fill_tag;
  logic [7:0]   fill_set;
  logic         fill_live;
  logic         fill_valid0;
  logic         fill_valid1;
  logic         fill_lru;
  logic         sram_busy;

  logic         address_load;
  logic [1:0]   address_slice;
  logic         address_clk;
  logic         address_fire;
  logic [3:0]   read_start;
  logic [3:0]   read_end;
  logic [1:0]   outstanding [4];
  logic         outstanding_none;

  logic [255:0] valid_way0;
  logic [255:0] valid_way1;
  logic [255:0] lru;

  logic         answer;
  logic         answer_fill;
  logic [1:0]   answer_lane;
  logic         answer_buf;
  logic [255:0] answer_data;
  logic         answer_clk;
  logic         header_clk;

  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [63:0]  tag_wdata;
  logic [63:0]  tag_rdata;
  logic [1:0]   data_ce;
  logic [1:0]   data_we;
  logic [7:0]   data_addr;
  logic [255:0] data_rdata [2];

  // capture the slice requests, one register for each node buffer
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_request
    logic        request_clk;
    logic [23:0] node;

    assign request_arrive[r] = nreq_valid[r/2] & (nreq_buf[r/2] == 1'(r % 2));

    rtu_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_arrive[r]),
      .test_enable (test_enable),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      node <= nreq_node[24*(r/2) +: 24];
    end

    assign request_node[r] = node;
  end

  // issue one lookup per cycle, round-robin, while no fill holds the SRAMs
  assign sram_busy = fill_read | fill_write;
  assign issue = grant_valid & ~sram_busy;
  assign issue_node = request_node[grant];

  // The next lookup is chosen a cycle ahead from the requesters that will wait then, which never depends on this cycle's compare.
  // A requester that a fill sends back to lookup enters the choice a cycle later, to keep the fill off this path.
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      lookup_wait[r] = (state[r] == LOOKUP) & ~(issue & (grant == 3'(r)));
      lookup_wait[r] = lookup_wait[r] | request_arrive[r];
    end
  end

  assign last_issue_next = issue ? grant : last_issue;

  always_comb begin
    grant_next = last_issue_next;
    grant_valid_next = 1'b0;
    for (int step = REQUESTERS; step >= 1; step--) begin
      if (lookup_wait[last_issue_next + 3'(step)]) begin
        grant_next = last_issue_next + 3'(step);
        grant_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_issue <= 3'd7;
      grant_valid <= 1'b0;
      grant <= 3'd0;
      look_valid <= 1'b0;
    end else begin
      last_issue <= last_issue_next;
      grant_valid <= grant_valid_next;
      grant <= grant_next;
      look_valid <= issue;
    end
  end

  rtu_clock_gate u_look_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (look_clk)
  );

  // Read the valid bits with the tags, so that the compare starts from registers. Only a flush can change them in between.
  always_ff @(posedge look_clk) begin
    look_requester <= grant;
    look_node <= issue_node;
    look_valid0 <= valid_way0[issue_node[7:0]];
    look_valid1 <= valid_way1[issue_node[7:0]];
  end

  // compare both ways of the set
  assign look_slice = look_requester[2:1];
  assign look_set = look_node[7:0];
  assign look_way0 = look_valid0 & (tag_rdata[15:0] == look_node[23:8]);
  assign look_way1 = look_valid1 & (tag_rdata[47:32] == look_node[23:8]);
  assign hit = look_valid & (look_way0 | look_way1);
  assign hit_way = look_way1;
  assign miss = look_valid & ~(look_way0 | look_way1);

  // A miss joins an open miss of the same node. No lookup compares in a fill's write cycle, because its read would have met the fill's tag read,
  // so every joined requester is recorded before that cycle sends it back to lookup.
  always_comb begin
    merge_slice = 2'd0;
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      miss_match[r] = (state[r] == MISS) & (request_node[r] == look_node);
      if (miss_match[r]) begin
        merge_slice = 2'(r / 2);
      end
    end
  end

  assign merge = miss & (|miss_match);

  // A slice owns one miss register. A second miss of the slice waits on it and looks up again once it is free.
  assign own_free = ~miss_open[look_slice];

  // register the read data port, and take every other beat
  assign beat = nf_rvalid & nf_rready;

  always_ff @(posedge clk) begin
    if (rst) begin
      nf_rready <= 1'b0;
    end else begin
      nf_rready <= ~beat;
    end
  end

  // Beats keep arriving through a core reset, so their valid register follows only the power-on reset.
  always_ff @(posedge clk) begin
    if (power_rst) begin
      fill_beat <= 1'b0;
    end else begin
      fill_beat <= beat;
    end
  end

  rtu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    fill_data <= nf_rdata;
    fill_rid <= nf_rid;
    fill_resp <= nf_rresp;
    fill_last <= nf_rlast;
  end

  // read the tag row, then write it back with the filled way
  assign fill_read = fill_beat & ~draining;
  assign fill_owner = miss_owner[fill_rid];
  assign fill_tag = request_node[{fill_rid, fill_owner}][23:8];
  assign fill_set = miss_set[fill_rid];
  assign fill_live = miss_open[fill_rid];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write <= 1'b0;
      read_error <= 1'b0;
    end else begin
      fill_write <= fill_read & fill_live;
      if (fill_read & fill_live & (fill_resp != 2'b00)) begin
        read_error <= 1'b1;
      end
    end
  end

  // A fill whose miss saw a flush answers its slice but installs nothing.
  always_ff @(posedge clk) begin
    if (fill_read) begin
      fill_install <= ~stale[fill_rid] & ~invalidate;
      fill_valid0 <= valid_way0[fill_set];
      fill_valid1 <= valid_way1[fill_set];
      fill_lru <= lru[fill_set];
    end
  end

  // fill an invalid way first, else the LRU way
  assign fill_way = fill_valid0 & (~fill_valid1 | fill_lru);

  // track each requester
  assign invalidate = flush | bist_finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        state[r] <= IDLE;
      end
    end else begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (request_arrive[r]) begin
          state[r] <= LOOKUP;
        end
        if (issue & (grant == 3'(r))) begin
          state[r] <= PIPE;
        end
        if (look_valid & (look_requester == 3'(r))) begin
          if (hit) begin
            state[r] <= IDLE;
          end else if (merge) begin
            state[r] <= MERGED;
            merge_target[r] <= merge_slice;
          end else if (own_free) begin
            state[r] <= MISS;
          end else begin
            state[r] <= MERGED;
            merge_target[r] <= look_slice;
          end
        end
        if (fill_write & (fill_rid == 2'(r / 2)) & (fill_owner == 1'(r % 2))) begin
          state[r] <= IDLE;
        end
        if (fill_write & (state[r] == MERGED) & (merge_target[r] == fill_rid)) begin
          state[r] <= LOOKUP;
        end
      end
    end
  end

  // keep each slice's miss register
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      miss_open[m] = (state[2*m] == MISS) | (state[2*m+1] == MISS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 4; m++) begin
        address_needed[m] <= 1'b0;
        stale[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (invalidate & miss_open[m]) begin
          stale[m] <= 1'b1;
        end
        if (miss_take[m]) begin
          address_needed[m] <= 1'b1;
          stale[m] <= 1'b0;
        end
        if (address_load & (address_slice == 2'(m))) begin
          address_needed[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (miss_take[m]) begin
        miss_owner[m] <= look_requester[0];
      end
    end
  end

  // Keep the set of each miss, so that its fill reaches the valid bits from a short select.
  for (genvar m = 0; m < 4; m++) begin : g_miss
    logic       set_clk;
    logic [7:0] set_stored;

    assign miss_take[m] = miss & ~merge & own_free & (look_slice == 2'(m));

    rtu_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (miss_take[m]),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      set_stored <= look_set;
    end

    assign miss_set[m] = set_stored;
  end

  // set and clear the valid bits
  always_ff @(posedge clk) begin
    if (rst | invalidate) begin
      valid_way0 <= '0;
      valid_way1 <= '0;
    end else if (fill_write & fill_install) begin
      if (fill_way) begin
        valid_way1[fill_set] <= 1'b1;
      end else begin
        valid_way0[fill_set] <= 1'b1;
      end
    end
  end

  // LRU is written by every fill before both ways of its set are valid, so it needs no reset.
  always_ff @(posedge clk) begin
    if (hit) begin
      lru[look_set] <= ~hit_way;
    end else if (fill_write & fill_install) begin
      lru[fill_set] <= ~fill_way;
    end
  end

  // store both tags of a set in one row
  assign tag_ce = issue | fill_read | (fill_write & fill_install);
  assign tag_we = fill_write & fill_install;
  assign tag_addr = sram_busy ? fill_set : issue_node[7:0];
  assign tag_wdata = fill_way ? {16'd0, fill_tag, tag_rdata[31:0]} : {tag_rdata[63:32], 16'd0, fill_tag};

  rtu_sram_256x64 u_tags (
    .clk            (clk),
    .ce             (tag_ce),
    .we             (tag_we),
    .addr           (tag_addr),
    .wdata          (tag_wdata),
    .rdata          (tag_rdata),
    .bist_sel       (bist_sel),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_check_bit (bist_check_bit),
    .bist_fail      (bist_fail[2])
  );

  // store the node records, one SRAM per way
  assign data_addr = fill_write ? fill_set : issue_node[7:0];

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign data_we[w] = fill_write & fill_install & (fill_way == 1'(w));
    assign data_ce[w] = issue | data_we[w];

    rtu_sram_256x256 u_data (
      .clk            (clk),
      .ce             (data_ce[w]),
      .we             (data_we[w]),
      .addr           (data_addr),
      .wdata          (fill_data),
      .rdata          (data_rdata[w]),
      .bist_sel       (bist_sel),
      .bist_clear     (bist_clear),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_wbit      (bist_wbit),
      .bist_check     (bist_check),
      .bist_check_bit (bist_check_bit),
      .bist_fail      (bist_fail[w])
    );
  end

  // A hit and a fill never answer in one cycle, because no lookup reads while a fill holds the SRAMs.
  assign answer_fill = fill_write;
  assign answer = hit | answer_fill;
  assign answer_lane = answer_fill ? fill_rid : look_slice;
  assign answer_buf = answer_fill ? fill_owner : look_requester[0];
  assign answer_data = answer_fill ? fill_data : (hit_way ? data_rdata[1] : data_rdata[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      bnd_node_valid <= 1'b0;
      nhdr_valid <= 4'b0000;
    end else begin
      bnd_node_valid <= answer;
      for (int s = 0; s < 4; s++) begin
        nhdr_valid[s] <= answer & (answer_lane == 2'(s));
      end
    end
  end

  rtu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    bnd_node_lane <= answer_lane;
    bnd_node_buf <= answer_buf;
    bnd_node_data <= answer_data;
  end

  rtu_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  // Header bit 29 is zero in every node, so it carries the buffer that the answer loaded.
  always_ff @(posedge header_clk) begin
    nhdr_data <= {answer_data[31:30], answer_buf, answer_data[28:0]};
  end

  // issue node reads, lowest slice first
  always_comb begin
    address_slice = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      if (address_needed[m]) begin
        address_slice = 2'(m);
      end
    end
  end

  // A read never starts in a reset cycle, because the miss registers that ask for it are being cleared.
  assign address_load = ~rst & (~nf_arvalid | nf_arready) & ~draining & (|address_needed);
  assign address_fire = nf_arvalid & nf_arready;

  // The pending read address survives a core reset, because AXI forbids withdrawing it.
  always_ff @(posedge clk) begin
    if (power_rst) begin
      nf_arvalid <= 1'b0;
    end else if (address_load) begin
      nf_arvalid <= 1'b1;
    end else if (nf_arready) begin
      nf_arvalid <= 1'b0;
    end
  end

  rtu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    nf_arid <= address_slice;
    nf_araddr[31:5] <= node_base + {3'd0, request_node[{address_slice, miss_owner[address_slice]}]};
  end

  assign nf_araddr[4:0] = 5'd0;

  // count outstanding reads per ARID from the registered port, a read ending with its last beat
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      read_start[a] = address_fire & (nf_arid == 2'(a));
      read_end[a] = fill_beat & fill_last & (fill_rid == 2'(a));
    end
  end

  always_ff @(posedge clk) begin
    if (power_rst) begin
      for (int a = 0; a < 4; a++) begin
        outstanding[a] <= 2'd0;
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        outstanding[a] <= outstanding[a] + 2'(read_start[a]) - 2'(read_end[a]);
      end
    end
  end

  assign outstanding_none = (outstanding[0] == 2'd0) & (outstanding[1] == 2'd0) & (outstanding[2] == 2'd0) & (outstanding[3] == 2'd0);

  // drop fills after a core reset until nothing is outstanding
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b1;
    end else if (outstanding_none & ~nf_arvalid) begin
      draining <= 1'b0;
    end
  end

endmodule
