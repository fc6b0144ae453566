// Write engine: eight port engines with their fragment and decision queues, sharing
// the write-state RAM, the free list, the buffer write port and the output streams
module core_write_engine
  import olt_pkg::*;
  import core_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      flush_mode,
  output logic [7:0]      port_quiet,

  input  logic            entry_push,
  input  port_t           entry_port,
  input  core_entry_t     entry,
  input  logic [16:0]     entry_end,
  input  logic [16:0]     core_fifths,
  input  logic [1:0]      device_out,
  output logic [7:0]      entry_room,

  input  logic            dec_valid,
  output logic            dec_ready,
  input  adm_decision_t   dec,

  input  logic [7:0]      pay_valid,
  output logic [7:0]      pay_pop,
  input  pay_word_t [7:0] pay_data,

  input  logic            fl_valid,
  input  logic            fl_fill,
  input  cell_t           fl_cell,
  output logic            fl_pop,
  output logic            link_wr,
  output cell_t           link_from,
  output cell_t           link_to,

  output logic            enq_valid,
  input  logic            enq_ready,
  output tcont_t          enq_queue,
  output cell_t           enq_head,
  output cell_t           enq_tail,
  output descriptor_t     enq_desc,

  output logic            afree_valid,
  input  logic            afree_ready,
  output cell_t           afree_head,
  output cell_t           afree_tail,
  output logic [7:0]      afree_count,
  output tcont_t          afree_tcont,

  output logic            buf_wr_en,
  output buf_addr_t       buf_wr_addr,
  output logic [127:0]    buf_wr_data,

  output logic            stat_valid,
  input  logic            stat_ready,
  output stat_event_t     stat_ev
);

  // per-port signals
  logic [7:0]               entry_valid, entry_pop, dec_has, dec_pop;
  core_entry_t [7:0]        entry_head;
  adm_decision_t [7:0]      dec_head;
  logic [7:0]               ws_rd_req, ws_rd_grant, ws_rd_done, ws_wr_req, ws_wr_grant;
  logic [7:0][7:0]          ws_rd_ctx, ws_wr_ctx;
  write_state_t [7:0]       ws_wr_data;
  write_state_t [1:0]       ws_rd_data;
  logic [7:0]               fl_req, fl_grant, link_open;
  cell_t [7:0]              link_tail;
  logic [7:0]               wr_req, wr_grant;
  buf_addr_t [7:0]          wr_addr;
  logic [7:0][127:0]        wr_data;
  logic [7:0]               enq_req, enq_grant, afree_req, afree_grant, stat_req, stat_grant;
  logic [7:0]               end_skip, end_empty, end_full, order_hold;
  logic [7:0][16:0]         end_head;
  logic [7:0]               commit_req, commit_pop, commit_empty, commit_room, commit_aged;

  // ends at or before this time are old enough to commit
  logic [16:0]              order_line;

  always_ff @(posedge clk) order_line <= core_fifths - 17'(5 * ORDER_WAIT - 5);
  tcont_t [7:0]             enq_queue_p, afree_tcont_p;
  cell_t [7:0]              enq_head_p, enq_tail_p, afree_head_p, afree_tail_p;
  descriptor_t [7:0]        enq_desc_p;
  logic [7:0][7:0]          afree_count_p;
  stat_event_t [7:0]        stat_ev_p;
  logic [7:0]               dec_full;

  // A finished end fragment waits in its port's commit queue, with its
  // enqueue or as a skip, until every older end of the other ports is done,
  // so the port engine goes on with the next entries meanwhile. The engine
  // finishes such an entry only while the queue has room.
  // The port, the spare bits and the bad flag follow from the queue.
  typedef struct packed {
    logic        commit;
    logic [5:0]  tcont;
    cell_t       head;
    cell_t       tail;
    color_t      color;
    logic [11:0] port_id;
    frame_len_t  length;
  } commit_t;

  commit_t [7:0] commit_head;

  // Decisions never wait. A port has at most QUEUE_DEPTH events outstanding (its
  // queue is held below QUEUE_LIMIT plus the entry in hand), so its queue of
  // decisions cannot overflow.
  assign dec_ready = 1'b1;

  for (genvar p = 0; p < PORTS; p++) begin : port
    logic entry_empty, dec_empty;
    /* verilator lint_off UNUSEDSIGNAL */  // bounded by the classifier's limit
    logic entry_full;
    logic [4:0] dec_level;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0] entry_level;

    // The room flag leaves from a flop beside the queue, because the
    // classifier's selection sits across the die from some port engines.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) entry_room[p] <= 1'b0;
      else        entry_room[p] <= entry_level < 5'(QUEUE_LIMIT);

    core_small_fifo #(.WIDTH($bits(core_entry_t)), .DEPTH(QUEUE_DEPTH)) entry_fifo (
      .clk, .rst_n,
      .clear     (1'b0),
      .push      (entry_push && entry_port == port_t'(p)),
      .push_data (entry),
      .pop       (entry_pop[p]),
      .head      (entry_head[p]),
      .empty     (entry_empty),
      .full      (entry_full),
      .level     (entry_level)
    );
    assign entry_valid[p] = !entry_empty;

    core_small_fifo #(.WIDTH($bits(adm_decision_t)), .DEPTH(QUEUE_DEPTH)) dec_fifo (
      .clk, .rst_n,
      .clear     (1'b0),
      .push      (dec_valid && dec.port == port_t'(p)),
      .push_data (dec),
      .pop       (dec_pop[p]),
      .head      (dec_head[p]),
      .empty     (dec_empty),
      .full      (dec_full[p]),
      .level     (dec_level)
    );
    assign dec_has[p] = !dec_empty;

    // End times of the port's end fragments that may still commit, in order.
    // They are held in the fragment queue, the engine and the commit queue,
    // 15, 1 and 14 at most, and up to two more are on their way.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0] end_level;
    /* verilator lint_on UNUSEDSIGNAL */

    core_small_fifo #(.WIDTH(17), .DEPTH(2 * QUEUE_DEPTH)) end_fifo (
      .clk, .rst_n,
      .clear     (1'b0),
      .push      (entry_push && entry_port == port_t'(p) && entry.action == ACT_APPEND && entry.last),
      .push_data (entry_end),
      .pop       (commit_pop[p]),
      .head      (end_head[p]),
      .empty     (end_empty[p]),
      .full      (end_full[p]),
      .level     (end_level)
    );

    /* verilator lint_off UNUSEDSIGNAL */  // kept at 14 by the room flag
    logic       commit_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0] commit_level;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) commit_room[p] <= 1'b0;
      else        commit_room[p] <= commit_level <= 5'd12;

    // An end may commit only once every end fragment of the other ports that
    // came before it has left the classifier, which takes at most ORDER_WAIT
    // cycles from its end without congestion.
    /* verilator lint_off UNUSEDSIGNAL */  // the sign is the compare
    wire [16:0] end_age = order_line - end_head[p];
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) commit_aged[p] <= 1'b0;
      else        commit_aged[p] <= !end_age[16];

    core_small_fifo #(.WIDTH($bits(commit_t)), .DEPTH(QUEUE_DEPTH)) commit_fifo (
      .clk, .rst_n,
      .clear     (1'b0),
      .push      ((enq_req[p] && commit_room[p]) || end_skip[p]),
      .push_data ({!end_skip[p], enq_queue_p[p][5:0], enq_head_p[p], enq_tail_p[p], enq_desc_p[p].color,
                   enq_desc_p[p].port_id, enq_desc_p[p].length}),
      .pop       (commit_pop[p]),
      .head      (commit_head[p]),
      .empty     (commit_empty[p]),
      .full      (commit_full),
      .level     (commit_level)
    );

    // An enqueue into an empty queue asks in its push cycle, and the grant of
    // the next cycle finds it at the head.
    assign commit_req[p] = commit_empty[p] ? enq_req[p] && commit_room[p] : commit_head[p].commit;
    assign commit_pop[p] = !commit_empty[p] && (!commit_head[p].commit || enq_grant[p]);

    core_port_engine #(.PORT(port_t'(p))) engine (
      .clk, .rst_n,
      .flush       (flush_mode[p / 4]),
      .entry_valid (entry_valid[p]),
      .entry_head  (entry_head[p]),
      .entry_pop   (entry_pop[p]),
      .dec_valid   (dec_has[p]),
      .dec_head    (dec_head[p]),
      .dec_pop     (dec_pop[p]),
      .pay_valid   (pay_valid[p]),
      .pay_data    (pay_data[p]),
      .pay_pop     (pay_pop[p]),
      .ws_rd_req   (ws_rd_req[p]),
      .ws_rd_ctx   (ws_rd_ctx[p]),
      .ws_rd_grant (ws_rd_grant[p]),
      .ws_rd_done  (ws_rd_done[p]),
      .ws_rd_data  (ws_rd_data[p / 4]),
      .ws_wr_req   (ws_wr_req[p]),
      .ws_wr_ctx   (ws_wr_ctx[p]),
      .ws_wr_data  (ws_wr_data[p]),
      .ws_wr_grant (ws_wr_grant[p]),
      .fl_req      (fl_req[p]),
      .fl_grant    (fl_grant[p]),
      .fl_cell     (fl_cell),
      .link_open   (link_open[p]),
      .link_tail   (link_tail[p]),
      .wr_req      (wr_req[p]),
      .wr_addr     (wr_addr[p]),
      .wr_data     (wr_data[p]),
      .wr_grant    (wr_grant[p]),
      .enq_req     (enq_req[p]),
      .enq_queue   (enq_queue_p[p]),
      .enq_head    (enq_head_p[p]),
      .enq_tail    (enq_tail_p[p]),
      .enq_desc    (enq_desc_p[p]),
      .enq_grant   (enq_req[p] && commit_room[p]),
      .commit_room (commit_room[p]),
      .end_skip    (end_skip[p]),
      .afree_req   (afree_req[p]),
      .afree_head  (afree_head_p[p]),
      .afree_tail  (afree_tail_p[p]),
      .afree_count (afree_count_p[p]),
      .afree_tcont (afree_tcont_p[p]),
      .afree_grant (afree_grant[p]),
      .stat_req    (stat_req[p]),
      .stat_ev     (stat_ev_p[p]),
      .stat_grant  (stat_grant[p]),
      .quiet       (port_quiet[p])
    );
  end

  // Every shared resource grants from a flop and selects the winner's data with
  // an AND-OR over the one-hot grant, because an encoded index fanning out to the
  // wide muxes does not meet timing. Every request arrives from a flop of its port
  // engine, and the grant follows one cycle after it.

  // Write-state RAM, one of 1,024 x 144 per device, so that its four port engines
  // can each read and store a context per fragment of 10 bytes at 1 Gb/s with
  // half of the RAM's ports to spare. Its output is registered once more before
  // it fans out to the engines, because the block RAM's own output delay leaves
  // no room for logic. Data returns two cycles after the grant.
  // A context is read and written only by its own port engine, whose read follows
  // its store by two cycles or more, so the RAM leaves a collision undefined. A
  // read-first RAM would delay the write and compare it with the granted read
  // address behind the grant multiplexer, which did not fit the cycle.
  for (genvar d = 0; d < 2; d++) begin : state_bank
    logic         rd_issue, rd_answer, ws_we;
    logic [3:0]   rd_answer_grant, bank_rd_grant, bank_wr_grant;
    write_state_t ws_rd_raw, ws_wdata;
    logic [9:0]   rd_addr, ws_waddr;

    core_grant #(.N(4)) rd_arbiter   (.clk, .rst_n, .req(ws_rd_req[4*d +: 4]), .allow(1'b1), .grant(bank_rd_grant));
    core_grant #(.N(4)) wr_arbiter (.clk, .rst_n, .req(ws_wr_req[4*d +: 4]), .allow(1'b1), .grant(bank_wr_grant));

    assign ws_rd_grant[4*d +: 4] = bank_rd_grant;
    assign ws_wr_grant[4*d +: 4] = bank_wr_grant;
    assign rd_issue = |bank_rd_grant;
    assign ws_we    = |bank_wr_grant;

    always_comb begin
      rd_addr  = '0;
      ws_waddr = '0;
      ws_wdata = '0;
      for (int k = 0; k < 4; k++) begin
        if (bank_rd_grant[k]) rd_addr  = rd_addr  | {2'(k), ws_rd_ctx[4*d + k]};
        if (bank_wr_grant[k]) ws_waddr = ws_waddr | {2'(k), ws_wr_ctx[4*d + k]};
        if (bank_wr_grant[k]) ws_wdata = ws_wdata | ws_wr_data[4*d + k];
      end
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        rd_answer               <= 1'b0;
        ws_rd_done[4*d +: 4]    <= '0;
      end else begin
        rd_answer               <= rd_issue;
        ws_rd_done[4*d +: 4]    <= rd_answer ? rd_answer_grant : '0;
      end

    always_ff @(posedge clk) begin
      rd_answer_grant <= bank_rd_grant;
      ws_rd_data[d]   <= ws_rd_raw;
    end

    ram_sdp_nocheck #(.WIDTH($bits(write_state_t)), .DEPTH(CONTEXTS / 2)) write_state_ram (
      .clk,
      .we    (ws_we),
      .waddr (ws_waddr),
      .wdata (ws_wdata),
      .re    (rd_issue),
      .raddr (rd_addr),
      .rdata (ws_rd_raw)
    );

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      assert (!(rd_issue && ws_we && rd_addr == ws_waddr))
        else $error("write state %h of device %0d read in the cycle of its write", rd_addr, d);
`endif
  end

  // free list, each grant takes a cell and links it behind the port's tail
  // The cells announced by fl_fill and not yet granted are counted here, and a
  // port is picked only while one of them is left for the grant cycle. A pick
  // without a cell would be spent, and a port could fall into step with the
  // empty cycles and get no cell while the others are served.
  // The allow flag and the pop are flops formed a cycle ahead. Whether the
  // arbiter picks is known from its requests, without its carry chains, so
  // the pick loop holds only the request mask.
  // At most three grants follow one another. Every grant after a frame's
  // first cell is a link write, which has the next-pointer write port
  // first, so the gap leaves the cell manager's enqueues and frees a write
  // cycle in four at least.
  logic [2:0] fl_stock;
  logic       fl_allow, fl_pop_prev;

  wire        fl_picks   = fl_allow && |(fl_req & ~fl_grant);
  wire  [2:0] stock_next = fl_stock + 3'(fl_fill) - 3'(fl_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fl_stock    <= '0;
      fl_allow    <= 1'b0;
      fl_pop      <= 1'b0;
      fl_pop_prev <= 1'b0;
    end else begin
      fl_stock    <= stock_next;
      fl_allow    <= (stock_next > 3'd1 || (stock_next == 3'd1 && !fl_picks)) && !(fl_picks && fl_pop && fl_pop_prev);
      fl_pop      <= fl_picks;
      fl_pop_prev <= fl_pop;
    end

  core_grant #(.N(8)) fl_arbiter (.clk, .rst_n, .req(fl_req), .allow(fl_allow), .grant(fl_grant));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) link_wr <= 1'b0;
    else        link_wr <= |(fl_grant & link_open);

  cell_t link_from_in;
  always_comb begin
    link_from_in = '0;
    for (int p = 0; p < PORTS; p++)
      if (fl_grant[p]) link_from_in = link_from_in | link_tail[p];
  end

  always_ff @(posedge clk) begin
    link_to   <= fl_cell;
    link_from <= link_from_in;
  end

  // buffer write port
  core_grant #(.N(8)) buf_arbiter (.clk, .rst_n, .req(wr_req), .allow(1'b1), .grant(wr_grant));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) buf_wr_en <= 1'b0;
    else        buf_wr_en <= |wr_grant;

  buf_addr_t    buf_addr_in;
  logic [127:0] buf_data_in;
  always_comb begin
    buf_addr_in = '0;
    buf_data_in = '0;
    for (int p = 0; p < PORTS; p++)
      if (wr_grant[p]) begin
        buf_addr_in = buf_addr_in | wr_addr[p];
        buf_data_in = buf_data_in | wr_data[p];
      end
  end

  always_ff @(posedge clk) begin
    buf_wr_addr <= buf_addr_in;
    buf_wr_data <= buf_data_in;
  end

  // Commit, abort and statistics streams leave through queues of 16 words. A grant
  // is given only while the level of the cycle before leaves room for four more
  // words, so the grant never waits on the queue's own push.
  typedef struct packed {
    tcont_t      queue_index;
    cell_t       head;
    cell_t       tail;
    descriptor_t desc;
  } enq_word_t;

  typedef struct packed {
    cell_t      head;
    cell_t      tail;
    logic [7:0] count;
    tcont_t     tcont;
  } afree_word_t;

  enq_word_t   enq_in, enq_out;
  afree_word_t afree_in, afree_out;
  stat_event_t stat_in;
  logic [4:0]  enq_level, afree_level, stat_level;
  logic        enq_empty, afree_empty, stat_empty, stat_head_ready;
  stat_event_t stat_head;
  logic        enq_allow, afree_allow, stat_allow;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enq_allow   <= 1'b0;
      afree_allow <= 1'b0;
      stat_allow  <= 1'b0;
    end else begin
      enq_allow   <= enq_level <= 5'd12;
      afree_allow <= afree_level <= 5'd12;
      stat_allow  <= stat_level <= 5'd12;
    end

  // Commit order
  // A frame is enqueued only when no other port holds an end fragment that
  // reached the core before its own (the lower port first on a tie), so
  // frames join their queues in the order their last fragments arrived,
  // whatever each waited for. End times, in fifths of a core cycle, are
  // compared modulo 2^17, which holds while every pending end lies within
  // 131 us of the others.
  logic [7:0][7:0] older;   // older[p][q]: port p's oldest end came before port q's
  /* verilator lint_off UNUSEDSIGNAL */  // the sign is the compare
  logic [16:0]     end_gap;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    older   = '0;
    end_gap = '0;
    for (int p = 0; p < PORTS; p++)
      for (int q = p + 1; q < PORTS; q++) begin
        end_gap     = end_head[q] - end_head[p];
        older[p][q] = !end_gap[16];
        older[q][p] = end_gap[16];
      end
  end

  // A device that is down or whose clock has stopped holds nobody: its cut
  // frames are aborted anyway, and its finished ones may follow later ends.
  logic [1:0] device_out_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) device_out_q <= '0;
    else        device_out_q <= device_out;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) order_hold <= '0;
    else
      for (int q = 0; q < PORTS; q++) begin
        order_hold[q] <= 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (p != q && !end_empty[p] && !device_out_q[p / 4] && older[p][q]) order_hold[q] <= 1'b1;
      end

  // The age and order flags of a queue are registered from its head, so in
  // the cycle after a pop they still describe the entry that left. A queue
  // therefore does not ask in that cycle.
  logic [7:0] commit_popped;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) commit_popped <= '0;
    else        commit_popped <= commit_pop;

  core_grant #(.N(8)) enq_arbiter (.clk, .rst_n, .req(commit_req & commit_aged & ~order_hold & ~commit_popped),
                                   .allow(enq_allow), .grant(enq_grant));
  core_grant #(.N(8)) afree_arbiter (.clk, .rst_n, .req(afree_req), .allow(afree_allow), .grant(afree_grant));
  core_grant #(.N(8)) stat_arbiter (.clk, .rst_n, .req(stat_req), .allow(stat_allow), .grant(stat_grant));

  always_comb begin
    enq_in   = '0;
    afree_in = '0;
    stat_in  = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (enq_grant[p])   enq_in   = enq_in   | {port_t'(p), commit_head[p].tcont, commit_head[p].head,
                                                   commit_head[p].tail, 5'd0, commit_head[p].color, port_t'(p),
                                                   commit_head[p].port_id, commit_head[p].length};
      if (afree_grant[p]) afree_in = afree_in | {afree_head_p[p], afree_tail_p[p], afree_count_p[p], afree_tcont_p[p]};
      if (stat_grant[p])  stat_in  = stat_in  | stat_ev_p[p];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  core_small_fifo #(.WIDTH($bits(enq_word_t)), .DEPTH(16)) enq_queue_out (
    .clk, .rst_n, .clear(1'b0),
    .push(|enq_grant), .push_data(enq_in), .pop(enq_valid && enq_ready),
    .head(enq_out), .empty(enq_empty), .full(), .level(enq_level)
  );
  core_small_fifo #(.WIDTH($bits(afree_word_t)), .DEPTH(16)) afree_queue_out (
    .clk, .rst_n, .clear(1'b0),
    .push(|afree_grant), .push_data(afree_in), .pop(afree_valid && afree_ready),
    .head(afree_out), .empty(afree_empty), .full(), .level(afree_level)
  );
  core_small_fifo #(.WIDTH($bits(stat_event_t)), .DEPTH(16)) stat_queue_out (
    .clk, .rst_n, .clear(1'b0),
    .push(|stat_grant), .push_data(stat_in), .pop(stat_head_ready && !stat_empty),
    .head(stat_head), .empty(stat_empty), .full(), .level(stat_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The statistics unit's slot choice also steers the egress stream's read,
  // so its ready meets only flops here.
  stream_slice #(.WIDTH($bits(stat_event_t))) stat_slice (
    .clk, .rst_n,
    .in_valid (!stat_empty),
    .in_ready (stat_head_ready),
    .in_data  (stat_head),
    .out_valid(stat_valid),
    .out_ready(stat_ready),
    .out_data (stat_ev)
  );

  assign enq_valid   = !enq_empty;
  assign afree_valid = !afree_empty;
  assign {enq_queue, enq_head, enq_tail, enq_desc}           = enq_out;
  assign {afree_head, afree_tail, afree_count, afree_tcont} = afree_out;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(dec_valid && dec_full[dec.port])) else $error("decision queue overflow on port %0d", dec.port);
    assert (!(fl_pop && !fl_valid)) else $error("free list granted with no cell in the prefetch");
    assert (fl_pop == |fl_grant) else $error("free-list pop flag %0d against grant %b", fl_pop, fl_grant);
  end

  // An enqueue waits only for ends that came before it, so a wait is bounded by
  // the older frame's own decision and payload.
  int unsigned order_wait [PORTS];

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      order_wait[p] <= (commit_req[p] && order_hold[p]) ? order_wait[p] + 1 : 0;
      assert (order_wait[p] < 4096) else $error("port %0d enqueue held by the commit order for 4,096 cycles", p);
      assert (!(entry_push && entry_port == port_t'(p) && entry.action == ACT_APPEND && entry.last &&
                end_full[p] && !commit_pop[p]))
        else $error("end time queue overflow on port %0d", p);
      assert (!((enq_req[p] || end_skip[p]) && end_empty[p]))
        else $error("port %0d finished an end fragment with no end time queued", p);
    end
`endif

endmodule
