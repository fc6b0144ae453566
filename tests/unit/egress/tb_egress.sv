// Egress unit testbench with a behavioral cell manager, buffer and link receivers
`timescale 1ns / 1ps

module tb_egress;
  import olt_pkg::*;

  localparam int MAX_FRAMES = 4096;
  localparam int RD_LATENCY = 4;
  localparam int MAX_CELLS  = 144;

  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;

  always #5 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #4 tx_clk = ~tx_clk;
  end

  // DUT
  logic              core_rst_n = 1'b0;
  logic [1:0]        tx_rst_n   = 2'b00;
  logic              cfg_req = 1'b0, cfg_we = 1'b0, cfg_ack;
  logic [15:0]       cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0, cfg_rdata;
  logic              act_valid = 1'b0;
  tcont_t            act_queue = '0;
  logic [1:0]        hd_req, hd_pop, hd_ack = '0, hd_empty = '0;
  tcont_t [1:0]      hd_queue;
  cell_t [1:0]       hd_pop_last, hd_cell = '0, hd_last = '0;
  descriptor_t [1:0] hd_desc = '0;
  logic [1:0]        nx_req, nx_ack = '0;
  cell_t [1:0]       nx_cell, nx_next = '0;
  logic [1:0]        done_valid, done_ready = '0;
  tcont_t [1:0]      done_queue;
  cell_t [1:0]       done_head, done_last;
  logic [1:0][7:0]   done_count;
  logic              buf_rd_en;
  buf_addr_t         buf_rd_addr;
  logic [1:0]        buf_rd_tag;
  logic              buf_rd_valid = 1'b0, buf_rd_corrected = 1'b0, buf_rd_uncorrectable = 1'b0;
  logic [1:0]        buf_rd_tag_out = '0;
  logic [127:0]      buf_rd_data = '0;
  logic [1:0][31:0]  tx_word;
  logic [1:0]        pause_pin = '0, tx_flush_req = '0, tx_flush_ack, trained;
  logic              stat_valid, stat_ready = 1'b1;
  stat_event_t       stat_ev;

  egress dut (.*);

  int errors = 0;
  int drain_misses = 0;

  task automatic fail(input string msg);
    errors++;
    $display("%t ERROR %s", $time, msg);
  endtask

  // Frames
  int     frame_queue [MAX_FRAMES];
  int     frame_len   [MAX_FRAMES];
  int     frame_cells [MAX_FRAMES];
  cell_t  frame_cell  [MAX_FRAMES][MAX_CELLS];
  bit     frame_bad   [MAX_FRAMES];
  bit     frame_done  [MAX_FRAMES];
  int     frame_rx    [MAX_FRAMES];   // 0 not seen, 1 good END, 2 bad END, 3 cut
  int     frame_next  [MAX_FRAMES];
  bit     frame_popped [MAX_FRAMES];
  int     header_count [MAX_FRAMES];
  longint frame_pop_cycle [MAX_FRAMES];
  longint frame_read_cycle [MAX_FRAMES];
  time    frame_header_time [MAX_FRAMES];
  int     next_id = 1;

  int     queue_head  [TCONTS];
  int     queue_tail  [TCONTS];
  int     queue_count [TCONTS];
  int     queue_link  [TCONTS];
  int     queue_order [TCONTS][$];

  logic [127:0] buffer_mem [CELLS * CELL_WORDS];
  int           bad_address = -1;

  cell_t  free_cells [$];
  int     cell_frame [CELLS];

  // Core cycle of the current edge, taken from the time so that every block
  // of the edge sees the same figure
  function automatic longint now_cycle();
    return longint'($time / 10);
  endfunction

  function automatic logic [7:0] payload_byte(input int id, input int k);
    return 8'((id * 13 + k) & 255);
  endfunction

  // Activations leave one per cycle in enqueue order. An enqueue into a
  // queue whose pop is still unanswered raises its activation only after the
  // pop answer, as the cell manager keeps them in pipeline order.
  int act_fifo [$];
  bit pop_open [TCONTS];
  bit act_held [TCONTS];

  longint queue_act_cycle [TCONTS];

  always @(posedge core_clk)
    if (act_valid) queue_act_cycle[act_queue] = now_cycle();

  always @(posedge core_clk) begin
    act_valid <= 1'b0;
    if (act_fifo.size() > 0 && core_rst_n) begin
      act_valid <= 1'b1;
      act_queue <= 9'(act_fifo.pop_front());
    end
  end

  task automatic enqueue(input int q, input int len, input int bad_word = -1);
    int id = next_id++;
    int ncells = (len + 63) / 64;
    if (free_cells.size() < ncells) begin
      fail("testbench ran out of cells");
      return;
    end
    frame_queue[id] = q;
    frame_len[id]   = len;
    frame_cells[id] = ncells;
    frame_bad[id]   = bad_word >= 0;
    frame_done[id]  = 1'b0;
    frame_rx[id]    = 0;
    frame_next[id]  = 0;
    frame_popped[id] = 1'b0;
    frame_pop_cycle[id]   = -1;
    frame_read_cycle[id]  = -1;
    frame_header_time[id] = 0;
    for (int c = 0; c < ncells; c++) begin
      frame_cell[id][c] = free_cells.pop_front();
      cell_frame[frame_cell[id][c]] = id;
    end
    for (int c = 0; c + 1 < ncells; c++) next_ptr[frame_cell[id][c]] = frame_cell[id][c+1];
    for (int w = 0; w < ncells * 4; w++) begin
      logic [127:0] word;
      for (int b = 0; b < 16; b++)
        word[127 - 8*b -: 8] = (w*16 + b < len) ? payload_byte(id, w*16 + b) : 8'hA5;
      buffer_mem[{frame_cell[id][w/4], 2'(w%4)}] = word;
    end
    if (bad_word >= 0) bad_address = int'({frame_cell[id][bad_word/4], 2'(bad_word%4)});
    if (queue_count[q] == 0) begin
      queue_head[q] = id;
      if (pop_open[q]) act_held[q] = 1'b1;
      else             act_fifo.push_back(q);
    end else begin
      frame_next[queue_tail[q]] = id;
    end
    queue_tail[q] = id;
    queue_count[q]++;
    queue_order[q].push_back(id);
  endtask

  // Cell manager: head, pop and chain answers 5, 8 and 3 cycles after the
  // request as in the cell manager when idle, plus up to two or three cycles
  // at random unless +exact is given. A pop takes the head frame off its queue when it is presented
  // and answers the new head or empty. A free must name a popped frame of its
  // link whose pop was answered, and it has no answer.
  int     hd_timer [2], nx_timer [2];
  tcont_t hd_q [2];
  bit     hd_is_pop [2];
  bit     hd_was_empty [2];
  int     hd_next_id [2];
  cell_t  nx_c [2];
  int     popped_frames [2][$];
  bit     exact = $test$plusargs("exact");

  // First head request of each queue since the mark was cleared, with the
  // cycles its answer was late by, and the pops of each link
  longint first_peek_cycle [TCONTS];
  int     first_peek_late [TCONTS];
  int     link_pops [2];

  function automatic int late(input int spread);
    return exact ? 0 : int'($urandom % spread);
  endfunction

  function automatic descriptor_t describe(input int id);
    descriptor_t d;
    d          = '0;
    d.color    = 2'(id % 3);
    d.src_port = 3'(frame_queue[id] >> 6);
    d.port_id  = 12'(id);
    d.length   = 14'(frame_len[id]);
    return d;
  endfunction

  cell_t next_ptr [CELLS];

  for (genvar l = 0; l < 2; l++) begin : manager
    always @(posedge core_clk) begin
      hd_ack[l]     <= 1'b0;
      nx_ack[l]     <= 1'b0;
      done_ready[l] <= exact ? !(done_valid[l] && done_ready[l]) : ($urandom % 4) != 0;

      if (hd_req[l]) begin
        int q;
        q = hd_queue[l];
        if (hd_timer[l] != 0) fail($sformatf("link %0d second head request", l));
        hd_q[l]      = hd_queue[l];
        hd_is_pop[l] = hd_pop[l];
        if (queue_count[q] == 0 || queue_link[q] != l) begin
          fail($sformatf("link %0d %s for queue %0d", l, hd_pop[l] ? "pop" : "head request", q));
          hd_timer[l] = 0;
        end else if (hd_pop[l]) begin
          int id;
          id = queue_head[q];
          if (hd_pop_last[l] != frame_cell[id][frame_cells[id]-1])
            fail($sformatf("link %0d pop of frame %0d names last cell %0d", l, id, hd_pop_last[l]));
          frame_popped[id] = 1'b1;
          frame_pop_cycle[id] = now_cycle();
          link_pops[l]++;
          popped_frames[l].push_back(id);
          queue_head[q] = frame_next[id];
          queue_count[q]--;
          hd_was_empty[l] = queue_count[q] == 0;
          hd_next_id[l]   = queue_head[q];
          pop_open[q]     = 1'b1;
          hd_timer[l]     = 7 + late(3);
        end else begin
          int extra;
          extra = late(3);
          hd_was_empty[l] = 1'b0;
          hd_next_id[l]   = queue_head[q];
          hd_timer[l]     = 4 + extra;
          if (first_peek_cycle[q] < 0) begin
            first_peek_cycle[q] = now_cycle();
            first_peek_late[q]  = extra;
          end
        end
      end else if (hd_timer[l] != 0) begin
        hd_timer[l] = hd_timer[l] - 1;
        if (hd_timer[l] == 0) begin
          int id;
          id = hd_next_id[l];
          hd_ack[l]   <= 1'b1;
          hd_empty[l] <= hd_was_empty[l];
          hd_cell[l]  <= hd_was_empty[l] ? cell_t'($urandom) : frame_cell[id][0];
          hd_last[l]  <= hd_was_empty[l] ? cell_t'($urandom) : frame_cell[id][frame_cells[id]-1];
          hd_desc[l]  <= hd_was_empty[l] ? descriptor_t'($urandom) : describe(id);
          if (hd_is_pop[l]) begin
            pop_open[hd_q[l]] = 1'b0;
            if (act_held[hd_q[l]]) begin
              act_held[hd_q[l]] = 1'b0;
              act_fifo.push_back(hd_q[l]);
            end
          end
        end
      end

      if (nx_req[l]) begin
        if (nx_timer[l] != 0) fail($sformatf("link %0d second chain request", l));
        nx_timer[l] = 2 + late(4);
        nx_c[l]     = nx_cell[l];
      end else if (nx_timer[l] != 0) begin
        nx_timer[l] = nx_timer[l] - 1;
        if (nx_timer[l] == 0) begin
          nx_ack[l]  <= 1'b1;
          nx_next[l] <= next_ptr[nx_c[l]];
        end
      end

      if (done_valid[l] && done_ready[l]) begin
        int q;
        int id;
        q = done_queue[l];
        id = popped_frames[l].size() > 0 ? popped_frames[l][0] : 0;
        if (id == 0 || frame_queue[id] != q) begin
          fail($sformatf("link %0d free for queue %0d with no popped frame", l, q));
        end else if (hd_is_pop[l] && hd_timer[l] != 0 && popped_frames[l].size() == 1) begin
          fail($sformatf("link %0d free of frame %0d before its pop is answered", l, id));
        end else begin
          if (done_head[l] != frame_cell[id][0] || done_last[l] != frame_cell[id][frame_cells[id]-1] ||
              done_count[l] != 8'(frame_cells[id]))
            fail($sformatf("link %0d free fields of frame %0d", l, id));
          void'(popped_frames[l].pop_front());
          frame_done[id] = 1'b1;
          for (int c = 0; c < frame_cells[id]; c++) free_cells.push_back(frame_cell[id][c]);
        end
      end
    end
  end

  // Buffer with a fixed read latency
  logic [RD_LATENCY-1:0]        pipe_valid = '0, pipe_bad = '0;
  logic [RD_LATENCY-1:0][1:0]   pipe_tag;
  logic [RD_LATENCY-1:0][127:0] pipe_data;

  always @(posedge core_clk) begin
    if (buf_rd_en) begin
      int id;
      id = cell_frame[buf_rd_addr[13:2]];
      if (id > 0 && frame_read_cycle[id] < 0) frame_read_cycle[id] = now_cycle();
    end
    pipe_valid <= {pipe_valid[RD_LATENCY-2:0], buf_rd_en};
    pipe_tag   <= {pipe_tag[RD_LATENCY-2:0], buf_rd_tag};
    pipe_data  <= {pipe_data[RD_LATENCY-2:0],
                   (int'(buf_rd_addr) == bad_address) ? ~buffer_mem[buf_rd_addr] : buffer_mem[buf_rd_addr]};
    pipe_bad   <= {pipe_bad[RD_LATENCY-2:0], int'(buf_rd_addr) == bad_address};
    buf_rd_valid         <= pipe_valid[RD_LATENCY-1];
    buf_rd_tag_out       <= pipe_tag[RD_LATENCY-1];
    buf_rd_data          <= pipe_data[RD_LATENCY-1];
    buf_rd_uncorrectable <= pipe_bad[RD_LATENCY-1];
  end

  // Headers written into the egress FIFOs, one statistics event owed for each
  int headers_written = 0;

  for (genvar l = 0; l < 2; l++) begin : fifo_watch
    always @(posedge core_clk)
      if (dut.link[l].fifo_wr && dut.link[l].fifo_entry.kind == egress_pkg::ENT_HEADER) begin
        headers_written++;
        header_count[int'(dut.link[l].fifo_entry.word_a[25:14])]++;
      end
  end

  // Link receivers
  int  train_run [2], last_train_run [2];
  int  received [2], cut_frames [2], skipped [2], headers_seen [2];
  bit  allow_cut [2], allow_skip [2];
  time pause_time [2], stop_time [2];
  bit  paused_frame_open [2];

  int busy_words [2];
  bit measuring = 0;

  int     takes [2], shortest_take [2];
  longint core_cycle = 0, last_take [2];

  always @(posedge core_clk) core_cycle++;

  for (genvar l = 0; l < 2; l++) begin : occupancy
    always @(posedge tx_clk)
      if (measuring && tx_word[l] != LINK_IDLE) busy_words[l]++;
    always @(posedge core_clk)
      if (dut.link[l].core_side.job_take) begin
        if (measuring) takes[l]++;
        if (measuring && core_cycle - last_take[l] < shortest_take[l]) shortest_take[l] = int'(core_cycle - last_take[l]);
        last_take[l] = core_cycle;
      end
  end

  for (genvar l = 0; l < 2; l++) begin : receiver
    int  words_left = 0, rx_id = 0, index = 0;
    bit  in_frame = 0, mismatch = 0;
    time header_time;

    always @(posedge tx_clk) begin
      logic [31:0] w;
      w = tx_word[l];
      if (w == LINK_TRAIN) begin
        if (in_frame) begin
          if (!allow_cut[l]) fail($sformatf("link %0d frame %0d cut by training", l, rx_id));
          frame_rx[rx_id] = 3;
          cut_frames[l]++;
          in_frame = 0;
        end
        train_run[l]++;
      end else begin
        if (train_run[l] != 0) last_train_run[l] = train_run[l];
        train_run[l] = 0;
        if (!in_frame) begin
          if (w[31:29] == LINK_HEADER_MARK) begin
            rx_id = int'(w[25:14]);
            headers_seen[l]++;
            header_time = $time;
            if (rx_id > 0 && rx_id < MAX_FRAMES) frame_header_time[rx_id] = $time;
            if (pause_pin[l] && $time - pause_time[l] > 80)
              fail($sformatf("link %0d started frame %0d while paused", l, rx_id));
            if (rx_id <= 0 || rx_id >= next_id || frame_len[rx_id] != int'(w[13:0]) ||
                w[28:26] != 3'(frame_queue[rx_id] >> 6))
              fail($sformatf("link %0d bad header %h", l, w));
            else if (queue_link[frame_queue[rx_id]] != l)
              fail($sformatf("frame %0d on link %0d", rx_id, l));
            else begin
              int q;
              q = frame_queue[rx_id];
              while (queue_order[q].size() > 0 && queue_order[q][0] != rx_id) begin
                if (!allow_skip[l]) fail($sformatf("link %0d frame %0d out of order", l, queue_order[q][0]));
                skipped[l]++;
                void'(queue_order[q].pop_front());
              end
              if (queue_order[q].size() > 0) void'(queue_order[q].pop_front());
              words_left = (frame_len[rx_id] + 3) / 4;
              index      = 0;
              mismatch   = 0;
              in_frame   = 1;
            end
          end else if (w != LINK_IDLE) begin
            fail($sformatf("link %0d word %h outside a frame", l, w));
          end
        end else if (words_left > 0) begin
          for (int b = 0; b < 4; b++) begin
            logic [7:0] expect_byte;
            expect_byte = (index*4 + b < frame_len[rx_id]) ? payload_byte(rx_id, index*4 + b) : 8'h00;
            if (w[31 - 8*b -: 8] != expect_byte) mismatch = 1;
          end
          index++;
          words_left--;
        end else begin
          in_frame = 0;
          if (w == LINK_END_GOOD) begin
            if (mismatch || frame_bad[rx_id]) fail($sformatf("link %0d frame %0d good END on bad data", l, rx_id));
            frame_rx[rx_id] = 1;
            received[l]++;
          end else if (w == LINK_END_BAD) begin
            if (frame_bad[rx_id]) begin
              frame_rx[rx_id] = 2;
              received[l]++;
            end else if (allow_cut[l]) begin
              frame_rx[rx_id] = 3;
              cut_frames[l]++;
            end else begin
              fail($sformatf("link %0d frame %0d ended bad", l, rx_id));
            end
          end else begin
            fail($sformatf("link %0d frame %0d END word %h", l, rx_id, w));
          end
          if (paused_frame_open[l]) begin
            stop_time[l] = $time - pause_time[l];
            paused_frame_open[l] = 0;
          end
        end
      end
    end
  end

  // Statistics
  int forward_events = 0, ecc_events = 0, tx_reset_events = 0, core_reset_events = 0;
  longint forward_bytes = 0;

  always @(posedge core_clk) begin
    stat_ready <= ($urandom % 3) != 0;
    if (stat_valid && stat_ready) begin
      if (stat_ev.kind == STK_FORWARD) begin
        forward_events++;
        forward_bytes += stat_ev.bytes;
        if (stat_ev.reason == RSN_ECC_BAD) ecc_events++;
        else if (stat_ev.reason != RSN_NONE) fail("forward event with a reason");
      end else if (stat_ev.kind == STK_DROP && stat_ev.reason == RSN_TX_RESET) begin
        tx_reset_events++;
      end else if (stat_ev.kind == STK_DROP && stat_ev.reason == RSN_CORE_RESET) begin
        core_reset_events++;
      end else begin
        fail($sformatf("unexpected statistics event %h", stat_ev));
      end
    end
  end

  // Register port
  task automatic cfg_access(input bit we, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(negedge core_clk);
    cfg_req   <= 1'b1;
    cfg_we    <= we;
    cfg_addr  <= 16'(addr);
    cfg_wdata <= wdata;
    @(negedge core_clk);
    cfg_req <= 1'b0;
    while (!cfg_ack) begin
      @(negedge core_clk);
      if (++waited > 50) begin
        fail($sformatf("no register ack at %h", addr));
        break;
      end
    end
    rdata = cfg_rdata;
  endtask

  task automatic set_tcont(input int q, input int link, input int quantum, input bit express = 1'b0);
    logic [31:0] unused;
    queue_link[q] = link;
    cfg_access(1'b1, 16'h1800 + q, {3'd0, express, 12'(quantum), 1'(link), 3'd2, 12'd300}, unused);
  endtask

  task automatic wait_idle(input int limit_us);
    int pending;
    for (int t = 0; t < limit_us * 100; t++) begin
      @(posedge core_clk);
      pending = 0;
      for (int q = 0; q < TCONTS; q++) pending += queue_count[q];
      if (pending == 0 && act_fifo.size() == 0) break;
    end
    repeat (3000) @(posedge core_clk);
  endtask

  task automatic wait_trained(input int l);
    for (int t = 0; t < 20000 && !trained[l]; t++) @(posedge tx_clk);
    if (!trained[l]) fail($sformatf("link %0d never trained", l));
    repeat (4) @(posedge tx_clk);
  endtask

  function automatic int total_received();
    return received[0] + received[1];
  endfunction

  // Link words inside frames over a 3,000-word window, both links
  task automatic measure_drain(input string label);
    repeat (1000) @(posedge tx_clk);
    busy_words = '{0, 0};
    for (int l = 0; l < 2; l++) begin
      takes[l] = 0;
      shortest_take[l] = 1000;
    end
    measuring = 1;
    repeat (3000) @(posedge tx_clk);
    measuring = 0;
    for (int l = 0; l < 2; l++)
      $display("drain %s, link %0d: %0d of 3000 words in frames (%0.1f %%), %0.2f Gb/s, %0.1f core cycles per frame, %0d at least",
               label, l, busy_words[l], 100.0 * real'(busy_words[l]) / 3000.0,
               real'(busy_words[l]) * 32.0 / 24000.0, 2400.0 / real'(takes[l]), shortest_take[l]);
  endtask

  // Directed cases, one per run (+case=NAME)
  // Queue A joins an idle link 0, and queue B, or the express queue E, joins
  // the same link some cycles later. Every case starts and ends with link 0
  // idle and link 1 unused.
  localparam int QUEUE_A = 60;
  localparam int QUEUE_B = 61;
  localparam int QUEUE_E = 62;

  // Activation to the pop of the first take on an idle link. The Schedule
  // row of the first-byte budget counts 15 core cycles to the registered head
  // answer, where the head is taken, with the head answer at 5 cycles. An
  // ordinary take of a head that fits comes 2 cycles later than the row
  // (case first_take_idle), and a first visit must cost no more, so we allow
  // 17 cycles to the take and 18 to its pop. The first read follows the take
  // within the 3 cycles of the Read row. A head answer that the cell manager
  // model makes late adds its own cycles to both.
  localparam int POP_BOUND  = 18;
  localparam int READ_BOUND = 20;

  string case_name = "";

  task automatic wait_received(input string label, input int first, input int last);
    bit all;
    for (int t = 0; t < 40000; t++) begin
      all = 1;
      for (int id = first; id <= last; id++) if (frame_rx[id] == 0) all = 0;
      if (all && popped_frames[0].size() == 0 && act_fifo.size() == 0) break;
      @(negedge core_clk);
    end
    for (int id = first; id <= last; id++)
      if (frame_rx[id] != 1) fail($sformatf("%s: frame %0d of queue %0d not received", label, id, frame_queue[id]));
    repeat (200) @(negedge core_clk);
  endtask

  // The first frame must be popped, started by the reader and sent ahead of
  // the second.
  task automatic taken_before(input string label, input int first, input int second);
    if (frame_pop_cycle[first] < 0 || frame_pop_cycle[second] < 0) begin
      fail($sformatf("%s: frame %0d or %0d never popped", label, first, second));
      return;
    end
    if (frame_pop_cycle[first] >= frame_pop_cycle[second]) begin
      fail($sformatf("%s: frame %0d of queue %0d popped at cycle %0d, after frame %0d of queue %0d at cycle %0d", label,
                     first, frame_queue[first], frame_pop_cycle[first], second, frame_queue[second],
                     frame_pop_cycle[second]));
    end
    if (frame_read_cycle[first] >= frame_read_cycle[second]) begin
      fail($sformatf("%s: reader starts frame %0d of queue %0d at cycle %0d, after frame %0d of queue %0d at cycle %0d",
                     label, first, frame_queue[first], frame_read_cycle[first], second, frame_queue[second],
                     frame_read_cycle[second]));
    end
    if (frame_header_time[first] >= frame_header_time[second]) begin
      fail($sformatf("%s: header of frame %0d of queue %0d leaves after that of frame %0d of queue %0d", label, first,
                     frame_queue[first], second, frame_queue[second]));
    end
  endtask

  // A with a head of length_a and a second frame of second_a bytes behind it
  // (none if 0), then B or E with one frame of length_b (none if 0), offset
  // cycles later
  task automatic pair_case(input int quantum, input int length_a, input int second_a, input int length_b,
                           input bit express, input int offset, input bit check_second);
    string  label, other;
    int     a, a2, b, queue_b, mark;
    longint act_a, pop_bound, read_bound;

    label   = length_b > 0 ? $sformatf("%s offset %0d", case_name, offset) :
                             $sformatf("%s quantum %0d, %0d bytes", case_name, quantum, length_a);
    queue_b = express ? QUEUE_E : QUEUE_B;
    mark    = errors;
    set_tcont(QUEUE_A, 0, quantum);
    set_tcont(queue_b, 0, quantum, express);
    queue_act_cycle[QUEUE_A]  = -1;
    queue_act_cycle[queue_b]  = -1;
    first_peek_cycle[QUEUE_A] = -1;
    first_peek_cycle[queue_b] = -1;

    @(negedge core_clk);
    a = next_id;
    enqueue(QUEUE_A, length_a);
    a2 = 0;
    if (second_a > 0) begin
      a2 = next_id;
      enqueue(QUEUE_A, second_a);
    end
    b = 0;
    if (length_b > 0) begin
      repeat (offset) @(negedge core_clk);
      b = next_id;
      enqueue(queue_b, length_b);
    end
    wait_received(label, a, next_id - 1);
    act_a = queue_act_cycle[QUEUE_A];
    if (act_a < 0) fail($sformatf("%s: queue %0d never activated", label, QUEUE_A));

    // Order, with the stimulus checked first
    other = "";
    if (b != 0) begin
      if (queue_act_cycle[queue_b] - act_a != offset)
        fail($sformatf("%s: activations at cycles %0d and %0d", label, act_a, queue_act_cycle[queue_b]));
      taken_before(label, a, b);
      if (check_second && a2 != 0 && frame_pop_cycle[a2] < frame_pop_cycle[b])
        fail($sformatf("%s: second frame %0d of queue %0d popped at cycle %0d, ahead of frame %0d of queue %0d at %0d",
                       label, a2, QUEUE_A, frame_pop_cycle[a2], b, queue_b, frame_pop_cycle[b]));
      other = $sformatf("; %s (%0d bytes) activated %0d cycles after A, popped %0d", express ? "E" : "B", length_b,
                        queue_act_cycle[queue_b] - act_a, frame_pop_cycle[b] - act_a);
    end

    // Time to the take
    pop_bound  = POP_BOUND + first_peek_late[QUEUE_A];
    read_bound = READ_BOUND + first_peek_late[QUEUE_A];
    if (frame_pop_cycle[a] - act_a > pop_bound)
      fail($sformatf("%s: frame %0d of queue %0d popped %0d cycles after its activation, bound %0d", label, a, QUEUE_A,
                     frame_pop_cycle[a] - act_a, pop_bound));
    if (frame_read_cycle[a] - act_a > read_bound)
      fail($sformatf("%s: first read of frame %0d of queue %0d %0d cycles after its activation, bound %0d", label, a,
                     QUEUE_A, frame_read_cycle[a] - act_a, read_bound));

    $display("%t %s: A (%0d bytes) activated at cycle %0d, popped %0d cycles later (bound %0d), first read %0d (bound %0d)%s; %s",
             $time, label, length_a, act_a, frame_pop_cycle[a] - act_a, pop_bound, frame_read_cycle[a] - act_a,
             read_bound, other, errors == mark ? "pass" : "FAIL");
  endtask

  // Queue A backlogged with 256-byte frames at quantum 24, six frames a
  // round, and B joins with a 1,600-byte head a few cycles after a pop of A.
  // B's first visit cannot take its head, so A must get a whole round between
  // B's head request and B's pop.
  task automatic busy_case(input int offset);
    string  label;
    int     first, b, mark, pops, between;
    longint peek;

    label = $sformatf("%s offset %0d", case_name, offset);
    mark  = errors;
    set_tcont(QUEUE_A, 0, 24);
    set_tcont(QUEUE_B, 0, 24);
    first_peek_cycle[QUEUE_B] = -1;

    @(negedge core_clk);
    first = next_id;
    for (int i = 0; i < 40; i++) enqueue(QUEUE_A, 256);
    for (int t = 0; t < 2000 && frame_pop_cycle[first + 3] < 0; t++) @(negedge core_clk);
    pops = link_pops[0];
    for (int t = 0; t < 2000 && link_pops[0] == pops; t++) @(negedge core_clk);
    if (link_pops[0] == pops) fail($sformatf("%s: queue %0d not served", label, QUEUE_A));
    repeat (offset) @(negedge core_clk);
    b = next_id;
    enqueue(QUEUE_B, 1600);
    wait_received(label, first, b);

    peek    = first_peek_cycle[QUEUE_B];
    between = 0;
    for (int id = first; id < b; id++)
      if (frame_pop_cycle[id] > peek && frame_pop_cycle[id] < frame_pop_cycle[b]) between++;
    if (peek < 0 || peek > frame_pop_cycle[b])
      fail($sformatf("%s: no head request of queue %0d before its pop", label, QUEUE_B));
    else if (between < 6)
      fail($sformatf("%s: %0d frames of queue %0d popped between the head request of queue %0d at cycle %0d and its pop at %0d, a round of 6 due",
                     label, between, QUEUE_A, QUEUE_B, peek, frame_pop_cycle[b]));
    $display("%t %s: B activated at cycle %0d, head request at %0d, popped at %0d, %0d frames of A popped in between; %s",
             $time, label, queue_act_cycle[QUEUE_B], peek, frame_pop_cycle[b], between, errors == mark ? "pass" : "FAIL");
  endtask

  // A and then B join link 0 while it is paused. Nothing is taken during the
  // pause, and A's first visit there is a peek, so after the release DRR
  // takes B's head, which fits its quantum, ahead of A's, which does not.
  task automatic paused_case(input int delay);
    string  label;
    int     a, b, mark, pops;
    longint release_cycle;

    label = $sformatf("%s delay %0d", case_name, delay);
    mark  = errors;
    set_tcont(QUEUE_A, 0, 24);
    set_tcont(QUEUE_B, 0, 24);
    first_peek_cycle[QUEUE_A] = -1;
    first_peek_cycle[QUEUE_B] = -1;

    @(negedge core_clk);
    pause_pin[0] <= 1'b1;
    pause_time[0] = $time;
    pops = link_pops[0];
    repeat (delay) @(negedge core_clk);
    a = next_id;
    enqueue(QUEUE_A, 1600);
    repeat (300) @(negedge core_clk);
    b = next_id;
    enqueue(QUEUE_B, 1024);
    repeat (300) @(negedge core_clk);
    if (link_pops[0] != pops) fail($sformatf("%s: %0d frames popped during the pause", label, link_pops[0] - pops));
    release_cycle = now_cycle();
    pause_pin[0] <= 1'b0;
    wait_received(label, a, b);

    if (frame_pop_cycle[a] <= release_cycle)
      fail($sformatf("%s: frame %0d of queue %0d popped at cycle %0d, before the release at %0d", label, a, QUEUE_A,
                     frame_pop_cycle[a], release_cycle));
    taken_before(label, b, a);
    $display("%t %s: A activated at cycle %0d, head asked for at %0d, B activated at %0d, head asked for at %0d, released at %0d, B popped %0d and A %0d cycles after the release; %s",
             $time, label, queue_act_cycle[QUEUE_A], first_peek_cycle[QUEUE_A], queue_act_cycle[QUEUE_B],
             first_peek_cycle[QUEUE_B], release_cycle, frame_pop_cycle[b] - release_cycle,
             frame_pop_cycle[a] - release_cycle, errors == mark ? "pass" : "FAIL");
  endtask

  int offsets [4] = '{1, 2, 5, 10};

  task automatic run_case();
    $display("%t case %s", $time, case_name);
    case (case_name)
      "first_visit_q24":
        foreach (offsets[k]) pair_case(24, 1600, 64, 1024, 1'b0, offsets[k], offsets[k] <= 5);
      "first_visit_q0":
        foreach (offsets[k]) pair_case(0, 1600, 0, 1024, 1'b0, offsets[k], 1'b0);
      "first_visit_9216_q0":
        foreach (offsets[k]) pair_case(0, MAX_FRAME_BYTES, 0, 1024, 1'b0, offsets[k], 1'b0);
      "first_visit_express":
        foreach (offsets[k]) if (offsets[k] <= 5) pair_case(24, 1600, 0, 1024, 1'b1, offsets[k], 1'b0);
      "first_take_idle":
        repeat (3) begin
          pair_case(24, 1024, 0, 0, 1'b0, 0, 1'b0);
          pair_case(0, 64, 0, 0, 1'b0, 0, 1'b0);
        end
      "first_visit_busy":
        for (int offset = 0; offset < 10; offset += 3) busy_case(offset);
      "first_visit_paused":
        foreach (offsets[k]) paused_case(10 * offsets[k]);
      default: fail($sformatf("no case %s", case_name));
    endcase
  endtask

  int lone_quanta [3] = '{1, 24, 4095};

  initial begin
    logic [31:0] rdata;
    int mark, from_low, from_high, count20;

    for (int c = 0; c < CELLS; c++) free_cells.push_back(cell_t'((c * 7) % CELLS));
    for (int q = 0; q < TCONTS; q++) begin
      queue_count[q]      = 0;
      queue_link[q]       = 0;
      queue_act_cycle[q]  = -1;
      first_peek_cycle[q] = -1;
    end

    // Reset and training
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (5) @(posedge tx_clk);
    tx_rst_n <= 2'b11;
    wait_trained(0);
    wait_trained(1);
    repeat (8) @(posedge tx_clk);
    for (int l = 0; l < 2; l++)
      if (last_train_run[l] < LINK_TRAIN_WORDS)
        fail($sformatf("link %0d sent %0d training words", l, last_train_run[l]));

    // T-CONT table, with one word read back
    for (int q = 0; q < 16; q++) set_tcont(q, q >= 8, 1 + q % 5);
    set_tcont(20, 0, 4);
    set_tcont(21, 0, 12);
    set_tcont(30, 1, 2);
    set_tcont(31, 1, 2);
    set_tcont(130, 1, 0);
    cfg_access(1'b0, 16'h1815, 'x, rdata);
    if (rdata != {4'd0, 12'd12, 1'b0, 3'd2, 12'd300}) fail($sformatf("T-CONT word read back %h", rdata));

    if ($value$plusargs("case=%s", case_name)) begin
      run_case();
      if (dut.link[0].tx_side.underflow || dut.link[1].tx_side.underflow) fail("egress FIFO underflow");
      if (errors == 0) $display("egress %s: 1 passed, 0 failed", case_name);
      else             $display("egress %s: 0 passed, 1 failed (%0d errors)", case_name, errors);
      $finish;
    end

    // Mixed traffic on both links
    $display("%t mixed traffic", $time);
    for (int i = 0; i < 60; i++) begin
      int q;
      q = $urandom % 16;
      enqueue(q, 64 + $urandom % 1500);
      if (i % 7 == 0) repeat ($urandom % 200) @(posedge core_clk);
    end
    enqueue(3, MAX_FRAME_BYTES);
    enqueue(12, MAX_FRAME_BYTES);
    enqueue(130, 65);
    wait_idle(200);
    if (total_received() != next_id - 1) fail($sformatf("received %0d of %0d frames", total_received(), next_id - 1));

    // DRR shares: quantum 4 against 12 on link 0, 2 against 2 on link 1
    $display("%t DRR shares", $time);
    mark = received[0];
    for (int i = 0; i < 24; i++) enqueue(20, 256);
    for (int i = 0; i < 72; i++) enqueue(21, 256);
    for (int i = 0; i < 30; i++) enqueue(30, 128);
    for (int i = 0; i < 30; i++) enqueue(31, 128);
    // Count the low-quantum share among the first 48 frames of the two queues.
    while (received[0] - mark < 48) @(posedge core_clk);
    count20 = 0;
    for (int id = 1; id < next_id; id++) if (frame_queue[id] == 20 && frame_rx[id] != 0) count20++;
    $display("%t queue 20 sent %0d of the first 48 frames", $time, count20);
    if (count20 < 10 || count20 > 14) fail($sformatf("DRR share of queue 20 is %0d of 48", count20));
    wait_idle(200);
    from_low = 0;
    from_high = 0;
    for (int id = 1; id < next_id; id++) begin
      if (frame_queue[id] == 30 && frame_rx[id] == 1) from_low++;
      if (frame_queue[id] == 31 && frame_rx[id] == 1) from_high++;
    end
    if (from_low != 30 || from_high != 30) fail("link 1 equal queues incomplete");

    // Drain rate with 65-byte frames, backlogged on four queues per link with
    // the smallest quantum. Each frame takes 19 link words (header, 17 data
    // words, end), and the links must carry at least 90 % of that, the rate
    // that the drain after a pause needs.
    $display("%t short frames", $time);
    for (int q = 40; q < 48; q++) set_tcont(q, q >= 44, 0);
    for (int i = 0; i < 70; i++)
      for (int q = 40; q < 48; q++) enqueue(q, 65);
    measure_drain("65-byte frames, four queues per link");
    for (int l = 0; l < 2; l++) begin
      int pending;
      pending = 0;
      for (int q = 40 + 4*l; q < 44 + 4*l; q++) pending += queue_count[q];
      if (pending == 0) fail("short-frame backlog ran out");
      if (busy_words[l] < 2700) fail($sformatf("link %0d busy for only %0d of 3000 words", l, busy_words[l]));
    end
    wait_idle(200);

    // The same with one queue per link, so that every next frame comes from
    // the pop answer of the one before, with quanta of 64 bytes, 1,536 bytes
    // and the largest the register allows. This bound has its own result line.
    foreach (lone_quanta[k]) begin
      $display("%t short frames, one queue per link, quantum %0d", $time, lone_quanta[k]);
      set_tcont(40, 0, lone_quanta[k]);
      set_tcont(44, 1, lone_quanta[k]);
      for (int i = 0; i < 280; i++) begin
        enqueue(40, 65);
        enqueue(44, 65);
      end
      measure_drain($sformatf("65-byte frames, one queue per link, quantum %0d", lone_quanta[k]));
      for (int l = 0; l < 2; l++) begin
        if (queue_count[40 + 4*l] == 0) fail("single-queue backlog ran out");
        if (busy_words[l] < 2700) begin
          drain_misses++;
          $display("%t MISS link %0d busy for only %0d of 3000 words with one queue", $time, l, busy_words[l]);
        end
      end
      wait_idle(200);
    end

    // Full-size frames, two queues per link with a quantum of one frame
    $display("%t 1,518-byte frames", $time);
    for (int q = 50; q < 54; q++) set_tcont(q, q >= 52, 24);
    for (int i = 0; i < 28; i++)
      for (int q = 50; q < 54; q++) enqueue(q, 1518);
    measure_drain("1,518-byte frames, two queues per link");
    for (int l = 0; l < 2; l++) begin
      if (queue_count[50 + 2*l] + queue_count[51 + 2*l] == 0) fail("long-frame backlog ran out");
      if (busy_words[l] < 2900) fail($sformatf("link %0d busy for only %0d of 3000 words", l, busy_words[l]));
    end
    wait_idle(400);

    // Pause in mid-frame on link 1
    $display("%t pause", $time);
    mark = headers_seen[1];
    for (int i = 0; i < 4; i++) enqueue(8, MAX_FRAME_BYTES);
    while (headers_seen[1] == mark) @(posedge tx_clk);
    repeat (300) @(posedge tx_clk);
    pause_pin[1]         <= 1'b1;
    pause_time[1]         = $time;
    paused_frame_open[1]  = 1;
    mark = headers_seen[1];
    repeat (5000) @(posedge tx_clk);
    if (paused_frame_open[1]) fail("paused frame did not finish");
    if (headers_seen[1] != mark) fail("frame started during pause");
    $display("%t link 1 stopped %0d ns after pause", $time, stop_time[1]);
    // three synchronizer edges, a 2,306-word frame and two output registers
    if (stop_time[1] > (4 + 2306 + 2) * 8) fail("pause stop time over its bound");
    pause_pin[1] <= 1'b0;
    wait_idle(200);

    // tx reset of link 0 with frames in its egress FIFO, link 1 busy meanwhile
    $display("%t tx reset", $time);
    allow_cut[0]  = 1;
    allow_skip[0] = 1;
    for (int i = 0; i < 40; i++) enqueue(1, 512);
    for (int i = 0; i < 20; i++) enqueue(9, 700);
    mark = received[0];
    while (received[0] - mark < 10) @(posedge tx_clk);
    repeat (40 + $urandom % 60) @(posedge tx_clk);
    if (dut.link[0].fifo_level < 100) fail($sformatf("egress FIFO level only %0d", dut.link[0].fifo_level));
    tx_rst_n[0] <= 1'b0;
    repeat (20) @(posedge tx_clk);
    tx_rst_n[0] <= 1'b1;
    wait_trained(0);
    wait_idle(200);
    allow_cut[0]  = 0;
    allow_skip[0] = 0;
    $display("%t link 0 skipped %0d, cut %0d, training run %0d", $time, skipped[0], cut_frames[0], last_train_run[0]);
    if (skipped[0] + cut_frames[0] == 0) fail("tx reset discarded nothing");
    if (last_train_run[0] < LINK_TRAIN_WORDS) fail("short training after tx reset");
    if (skipped[1] != 0 || cut_frames[1] != 0) fail("link 1 lost frames");
    if (tx_reset_events != skipped[0] + cut_frames[0])
      fail($sformatf("%0d tx reset drops counted", tx_reset_events));

    // tx reset asserted around the END word of a lone 100-byte frame, from
    // two cycles before it is due in the transmitter's output register to two
    // cycles after. A frame counts as forwarded only if its END reached the
    // pins, which it does at offset 2 only.
    $display("%t tx reset at the END word", $time);
    allow_cut[0]  = 1;
    allow_skip[0] = 1;
    for (int offset = -2; offset <= 2; offset++) begin
      int forward_mark, drop_mark, received_mark, lost_mark;
      forward_mark  = forward_events;
      drop_mark     = tx_reset_events;
      received_mark = received[0];
      lost_mark     = skipped[0] + cut_frames[0];
      enqueue(6, 100);
      do @(negedge tx_clk); while (dut.link[0].tx_side.frame_word[31:29] != LINK_HEADER_MARK);
      // header, 25 data words, then END
      repeat (26 + offset) @(negedge tx_clk);
      tx_rst_n[0] <= 1'b0;
      repeat (20) @(posedge tx_clk);
      tx_rst_n[0] <= 1'b1;
      wait_trained(0);
      wait_idle(50);
      $display("%t offset %0d: received %0d, lost %0d, forward events %0d, tx reset drops %0d", $time, offset,
               received[0] - received_mark, skipped[0] + cut_frames[0] - lost_mark,
               forward_events - forward_mark, tx_reset_events - drop_mark);
      if (forward_events - forward_mark != received[0] - received_mark)
        fail($sformatf("tx reset at END offset %0d: %0d forward events for %0d frames received", offset,
                       forward_events - forward_mark, received[0] - received_mark));
      if (tx_reset_events - drop_mark != skipped[0] + cut_frames[0] - lost_mark)
        fail($sformatf("tx reset at END offset %0d: %0d tx reset drops for %0d frames lost", offset,
                       tx_reset_events - drop_mark, skipped[0] + cut_frames[0] - lost_mark));
    end
    allow_cut[0]  = 0;
    allow_skip[0] = 0;

    // Uncorrectable word
    $display("%t ECC", $time);
    enqueue(2, 200, 5);
    wait_idle(50);
    bad_address = -1;
    if (frame_rx[next_id - 1] != 2) fail("uncorrectable frame not marked bad");

    // Flush handshake ahead of a core reset, in mid-traffic
    $display("%t flush and core reset", $time);
    allow_cut[0] = 1;
    allow_cut[1] = 1;
    allow_skip[0] = 1;
    allow_skip[1] = 1;
    // Link 0 has two queues whose frames spend their deficit, so the frame cut
    // there is most likely one whose queue waits parked for its done. Link 1
    // has a queue alone.
    for (int i = 0; i < 12; i++) begin
      enqueue(4, 300);
      enqueue(41, 300);
    end
    for (int i = 0; i < 12; i++) enqueue(10, 1200);
    mark = total_received();
    while (total_received() - mark < 3) @(posedge core_clk);
    tx_flush_req <= 2'b11;
    for (int t = 0; t < 4000 && tx_flush_ack != 2'b11; t++) @(posedge core_clk);
    if (tx_flush_ack != 2'b11) fail("no flush ack");
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (3) @(posedge core_clk);
    tx_flush_req <= 2'b00;
    // the core reset empties every queue
    for (int q = 0; q < TCONTS; q++) begin
      queue_count[q] = 0;
      queue_order[q].delete();
      pop_open[q] = 1'b0;
      act_held[q] = 1'b0;
    end
    for (int l = 0; l < 2; l++) popped_frames[l].delete();
    free_cells.delete();
    for (int c = 0; c < CELLS; c++) free_cells.push_back(cell_t'((c * 5) % CELLS));
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    // activation and register read in the first cycle after reset
    enqueue(5, 100);
    cfg_access(1'b0, 16'h1815, 'x, rdata);
    if (rdata != {4'd0, 12'd12, 1'b0, 3'd2, 12'd300}) fail("T-CONT word lost in core reset");
    if (trained != 2'b11) fail("core reset retrained a link");
    wait_idle(100);
    allow_cut[0] = 0;
    allow_cut[1] = 0;
    if (frame_rx[next_id - 1] != 1) fail("frame after core reset not received");

    // Every header written yields one statistics event
    repeat (200) @(posedge core_clk);
    $display("headers written %0d, forward %0d (ecc %0d), tx reset drops %0d, core reset drops %0d, bytes %0d",
             headers_written, forward_events, ecc_events, tx_reset_events, core_reset_events, forward_bytes);
    if (forward_events + tx_reset_events + core_reset_events != headers_written)
      fail("statistics events do not match headers");
    if (forward_events != total_received()) fail("forward events do not match received frames");
    if (ecc_events != 1) fail("ECC_BAD count");
    for (int id = 1; id < next_id; id++)
      if (header_count[id] > 1) fail($sformatf("frame %0d read twice", id));
    begin
      longint bytes = 0;
      for (int id = 1; id < next_id; id++) if (frame_rx[id] == 1 || frame_rx[id] == 2) bytes += frame_len[id];
      if (bytes != forward_bytes) fail("forwarded bytes");
    end
    if (dut.link[0].tx_side.underflow || dut.link[1].tx_side.underflow) fail("egress FIFO underflow");

    if (errors == 0) $display("egress: 1 passed, 0 failed");
    else             $display("egress: 0 passed, 1 failed (%0d errors)", errors);
    if (drain_misses == 0) $display("egress single-queue drain: 1 passed, 0 failed");
    else                   $display("egress single-queue drain: 0 passed, 1 failed (%0d links)", drain_misses);
    $finish;
  end

  initial begin
    #20ms;
    $display("egress: 0 passed, 1 failed (time-out)");
    $finish;
  end

endmodule
