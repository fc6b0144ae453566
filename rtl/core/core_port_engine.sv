// Write engine of one PON port. It takes the fragment queue in order, waits for the
// entry's decision where one is due, loads the context's write state, then takes the
// granted cells from the free list while it merges the payload into whole buffer
// words. It ends the entry with a commit, an abort or a store of the write state.
// The write state of the next entry is read while this one runs, and a store waits
// in a register of its own, so an entry of another context costs no RAM round trip.
// In flush mode it pops no payload and aborts every frame it touches.
module core_port_engine
  import olt_pkg::*;
  import core_pkg::*;
#(
  parameter port_t PORT = 3'd0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,

  input  logic          entry_valid,
  input  core_entry_t   entry_head,
  output logic          entry_pop,

  input  logic          dec_valid,
  /* verilator lint_off UNUSEDSIGNAL */  // port field already matched
  input  adm_decision_t dec_head,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          dec_pop,

  input  logic          pay_valid,
  input  pay_word_t     pay_data,
  output logic          pay_pop,

  output logic          ws_rd_req,
  output logic [7:0]    ws_rd_ctx,
  input  logic          ws_rd_grant,
  input  logic          ws_rd_done,
  input  write_state_t  ws_rd_data,
  output logic          ws_wr_req,
  output logic [7:0]    ws_wr_ctx,
  output write_state_t  ws_wr_data,
  input  logic          ws_wr_grant,

  output logic          fl_req,
  input  logic          fl_grant,
  input  cell_t         fl_cell,
  output logic          link_open,
  output cell_t         link_tail,

  output logic          wr_req,
  output buf_addr_t     wr_addr,
  output logic [127:0]  wr_data,
  input  logic          wr_grant,

  output logic          enq_req,
  output tcont_t        enq_queue,
  output cell_t         enq_head,
  output cell_t         enq_tail,
  output descriptor_t   enq_desc,
  input  logic          enq_grant,
  input  logic          commit_room,
  output logic          end_skip,

  output logic          afree_req,
  output cell_t         afree_head,
  output cell_t         afree_tail,
  output logic [7:0]    afree_count,
  output tcont_t        afree_tcont,
  input  logic          afree_grant,

  output logic          stat_req,
  output stat_event_t   stat_ev,
  input  logic          stat_grant,

  output logic          quiet
);

  typedef enum logic [2:0] {
    S_IDLE, S_DEC, S_RUN, S_FINISH
  } engine_state_t;

  typedef enum logic [2:0] {
    O_WRITE, O_DROP_FIRST, O_NO_BUFFER, O_DISCARD, O_ABORT, O_UNKNOWN, O_DROP
  } outcome_t;

  // control
  engine_state_t state;
  logic          cache_valid, flushed, cells_clear;
  logic          store_pending, stat_second_valid, dec_taken, cut_seen;
  logic          flush_seen, write_on, skip_on, acc_clear, acc_load;

  // entry and decision
  core_entry_t   cur;
  verdict_t      verdict;
  reason_t       dec_reason;
  cell_count_t   dec_cells;

  // write state of the cached context
  logic [7:0]    cache_ctx;
  cell_t         head, tail;
  logic [15:0][7:0] acc;       // byte 0 is acc[15], bits 127:120 of the buffer word
  logic [2:0][7:0]  overflow;  // bytes past a completed word
  logic [4:0]    fill;
  logic          fill_empty;   // fill == 0

  // position in the frame
  logic [7:0]    chain_cells;
  logic [1:0]    word_index;
  cell_t         word_cell;
  logic          word_cell_valid;
  logic [6:0]    alloc_left;

  // plan of the entry
  outcome_t      outcome;
  logic          frame_live, orphan, writing, payload_done, tail_pending;

  // finishing requests
  cell_t         free_head, free_tail;
  logic [7:0]    free_count;
  stat_event_t   stat_second;

  logic          flushing, run_done, finish_done, mark_head;
  frame_len_t    frame_bytes;

  assign flushing    = flushed || flush_seen;

  // cells taken for this fragment, in chain order
  logic  cells_empty, cells_full;
  cell_t cells_head;
  logic  cells_push, cells_pop;
  /* verilator lint_off UNUSEDSIGNAL */  // full flag is enough
  logic [4:0] cells_level;
  /* verilator lint_on UNUSEDSIGNAL */

  core_small_fifo #(.WIDTH(12), .DEPTH(16)) cell_fifo (
    .clk, .rst_n,
    .clear     (cells_clear),
    .push      (cells_push),
    .push_data (fl_cell),
    .pop       (cells_pop),
    .head      (cells_head),
    .empty     (cells_empty),
    .full      (cells_full),
    .level     (cells_level)
  );

  // Payload words pass a two-word skid, so the FIFO pop depends only on flops
  // and the merge below starts from a registered word. The head word always sits
  // in the same register, which keeps a read multiplexer out of the merge.
  logic      skid_empty, skid_push, skid_pop, skid_clear, popped_last;
  /* verilator lint_off UNUSEDSIGNAL */  // the cut flag is taken at the pop
  pay_word_t skid_head, skid_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] skid_level;

  assign skid_empty = skid_level == 2'd0;

  // The level moves by a case rather than a sum, which synthesis would map to a
  // carry chain behind the pop.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          skid_level <= '0;
    else if (skid_clear) skid_level <= '0;
    else if (skid_push && !skid_pop)
      skid_level <= skid_level == 2'd0 ? 2'd1 : 2'd2;
    else if (skid_pop && !skid_push)
      skid_level <= skid_level == 2'd2 ? 2'd1 : 2'd0;

  always_ff @(posedge clk)
    if (skid_pop) begin
      skid_head <= skid_level == 2'd2 ? skid_next : pay_data;
      if (skid_push && skid_level == 2'd2) skid_next <= pay_data;
    end else if (skid_push) begin
      if (skid_level == 2'd0) skid_head <= pay_data;
      else                    skid_next <= pay_data;
    end

  // the entry's first words are fetched while it waits for its decision
  assign pay_pop   = state inside {S_DEC, S_RUN} && !popped_last && !flushing && pay_valid &&
                     skid_level != 2'd2;
  assign skid_push = pay_pop;

  // Payload bytes land in place. A byte at position j of the word arrives on lane
  // (j - fill) mod 4 of the payload word, so one rotation serves all sixteen
  // positions and the three overflow positions alike.
  logic [3:0][7:0] in_bytes, rotated;
  logic [2:0]      word_bytes;
  logic [3:0]      total;
  logic [15:0]     byte_enable;
  logic [2:0]      overflow_enable;

  assign in_bytes   = skid_head.data;
  assign word_bytes = 3'(skid_head.bytes_m1) + 3'd1;
  assign total      = fill[3:0] + 4'(word_bytes);

  // Byte enables come from a one-hot of the fill level rather than from the sum
  // and compares, which the synthesis maps to slow carry chains.
  logic [18:0] lands;
  logic [3:0]  has_byte;
  logic [2:0]  keeps_overflow;

  assign keeps_overflow = {|fill, |fill[4:1], |fill[4:2] || &fill[1:0]};

  assign has_byte = {&skid_head.bytes_m1, skid_head.bytes_m1[1], |skid_head.bytes_m1, 1'b1};

  always_comb begin
    for (int k = 0; k < 4; k++)
      rotated[3 - k] = in_bytes[3 - 2'(k - int'(fill[1:0]))];
    for (int j = 0; j < 19; j++) begin
      lands[j] = 1'b0;
      for (int b = 0; b < 4; b++)
        if (j - b >= 0 && j - b < 16)
          lands[j] = lands[j] || (fill[3:0] == 4'(j - b) && has_byte[b]);
    end
    for (int j = 0; j < 16; j++)
      byte_enable[15 - j] = lands[j];
    for (int k = 0; k < 3; k++)
      overflow_enable[2 - k] = lands[16 + k];
  end

  logic  cell_ready, completes, fills_word, take_word, tail_owed, take_tail, emit, word_pending;
  cell_t emit_cell;

  // The rotated word and its byte enables wait one cycle in a register before
  // they reach the 128 merge flops, so the rotation and the one-hot decode stay
  // beside the skid. Nothing reads the merge register earlier than two cycles
  // after a take: the write grant of a completed word comes a cycle after its
  // registered request, and the end of a run waits for the registered
  // payload_done.
  logic            merge_valid;
  logic [3:0][7:0] merge_bytes;
  logic [15:0]     merge_enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) merge_valid <= 1'b0;
    else        merge_valid <= take_word;

  always_ff @(posedge clk) begin
    merge_bytes  <= rotated;
    merge_enable <= byte_enable;
  end

  // Fill stays below 16 between words, so a word completes only from fill 12 up.
  // The merge uses the equal one-hot form, because the sum below maps to a carry
  // chain, and the sum is kept as its reference in an assertion.
  assign completes  = &fill[3:2] && 3'(fill[1:0]) + 3'(skid_head.bytes_m1) >= 3'd3;
  assign fills_word = lands[15];
  assign cell_ready = word_cell_valid || !cells_empty;
  assign emit_cell  = word_cell_valid ? word_cell : cells_head;
  assign take_word  = write_on && !flush_seen && !skid_empty && !word_pending;
  // The end of a run tests a flop of its own rather than the fill level, whose
  // decode the byte enables share and which placement can pull far away.
  assign tail_owed  = tail_pending && !fill_empty && !cut_seen;
  assign take_tail  = state == S_RUN && tail_owed && payload_done && !flushing && !word_pending;
  assign emit       = (take_word && fills_word) || take_tail;
  assign skid_pop   = take_word || (skip_on && !flush_seen && !skid_empty);

  // free list
  logic fl_want;
  assign fl_want    = state == S_RUN && alloc_left != 0 && (orphan || flushing || cut_seen || !writing || !cells_full);
  assign link_open  = chain_cells != 0;
  assign link_tail  = tail;
  assign cells_push = fl_grant && writing && !orphan && !flushing && !cut_seen;
  assign cells_pop  = wr_grant && !word_cell_valid;
  assign skid_clear = finish_done;

  assign run_done = state == S_RUN && (payload_done || flushing) && alloc_left == 0 && !wr_req &&
                    !(word_pending && !flushing && !cut_seen) &&
                    !(tail_owed && !flushing);
  // The store of the finished entry moves into the store register, which the
  // RAM grant empties, so the next entry need not wait for that grant.
  logic         store_full, store_take;
  logic [7:0]   store_ctx;
  write_state_t store_word;

  assign store_take  = state == S_FINISH && store_pending && (!store_full || ws_wr_grant);
  // An end fragment that may have committed and finishes without a commit
  // leaves a skip in the commit queue, which must have room for it.
  logic commit_made;
  wire  skip_owed = cur.action == ACT_APPEND && cur.last && !commit_made;

  assign finish_done = state == S_FINISH && !(afree_req && !afree_grant) && !(enq_req && !enq_grant) &&
                       !(store_pending && !store_take) && !(stat_req && !(stat_grant && !stat_second_valid)) &&
                       !(skip_owed && !commit_room);

  logic state_in_hand;

  // Write state read ahead. At most one read is outstanding, for the entry in
  // S_DEC or, once that entry is planned, for the queue head behind it. Its word
  // waits in a register of its own until that entry is planned.
  logic         fetch_busy, fetch_have, fetch_launch, fetch_own, fetch_ahead, ahead;
  logic [7:0]   fetch_ctx, ahead_ctx;
  write_state_t fetch_word;
  cell_t        loaded_head, loaded_tail;

  assign entry_pop = (state == S_IDLE || finish_done) && entry_valid;
  assign dec_pop   = state == S_DEC && cur.needs_dec && !dec_taken && dec_valid;

  // The entry is planned in the cycle it leaves S_DEC, from the write state that
  // arrives in that cycle. A decision is taken at least a cycle earlier, so the
  // plan never waits on the decision queue's read.
  logic        plan;
  verdict_t    plan_verdict;
  cell_count_t plan_cells;
  cell_t       plan_head, plan_tail;
  assign plan         = state == S_DEC && (!cur.needs_dec || dec_taken) && (state_in_hand || fetch_have || ws_rd_done);
  assign plan_verdict = cur.needs_dec ? verdict : VRD_ADMIT;
  assign plan_cells   = cur.needs_dec ? dec_cells : '0;
  assign loaded_head  = ws_rd_done ? ws_rd_data.head : fetch_word.head;
  assign loaded_tail  = ws_rd_done ? ws_rd_data.tail : fetch_word.tail;
  assign plan_head    = state_in_hand ? head : loaded_head;
  assign plan_tail    = state_in_hand ? tail : loaded_tail;

  // Cells run from 0 to 3,071 (0xBFF), so the two top bits alone tell the mark
  // 0xFFF from a cell. The plan reads the head straight from the write-state
  // answer, and the full compare cost a LUT level there.
  logic plan_marked, plan_writes;
  assign plan_marked  = &plan_head[11:10];
  assign plan_writes  = cur.action == ACT_APPEND && plan_verdict == VRD_ADMIT && (cur.first || !plan_marked);

  // Whether the queue head needs a write-state read is judged as the cache will
  // stand once the entry in hand is planned: an append or an abort leaves its own
  // context there, any other entry leaves the cache as it is, and a last fragment
  // empties it. The judgement waits a cycle in a flop and is dropped at a pop,
  // because the head then moves on. A read of a context whose store still waits in
  // the store register is held until the RAM has taken the store.
  logic next_needs_state, next_hit, next_hit_after, cur_keeps_ctx;
  assign next_needs_state = (entry_head.action == ACT_APPEND && !entry_head.first) || entry_head.action == ACT_ABORT;
  assign next_hit         = cache_valid && (state == S_IDLE || !cur.last) && cache_ctx == entry_head.ctx_lo;
  assign cur_keeps_ctx    = cur.action == ACT_APPEND || cur.action == ACT_ABORT;
  assign next_hit_after   = !cur.last && (cur_keeps_ctx ? cur.ctx_lo == entry_head.ctx_lo :
                                                          cache_valid && cache_ctx == entry_head.ctx_lo);

  assign fetch_own    = state == S_DEC && !state_in_hand && !fetch_busy && !(store_full && store_ctx == cur.ctx_lo);
  assign fetch_ahead  = state inside {S_RUN, S_FINISH} && ahead && !fetch_busy && !(store_full && store_ctx == ahead_ctx);
  assign fetch_launch = fetch_own || fetch_ahead;
  assign ws_rd_ctx    = fetch_ctx;
  assign quiet        = state == S_IDLE && !entry_valid;
  assign end_skip     = finish_done && skip_owed;

  // Decide the statistics, frees and commit of the entry once its payload is done.
  // A frame that is still alive when the device flush reaches it, or whose fragment
  // was cut, is aborted here.
  logic        finish_free, finish_enq, finish_store, finish_stat, finish_second, finish_mark;
  stat_event_t finish_ev;

  // The classifier sees neither a cut nor a device flush, so either takes the
  // place of the OVERSIZE it queued. Only an OVERSIZE drop names its T-CONT.
  reason_t     drop_reason;

  always_comb
    if (cur.reason != RSN_OVERSIZE) drop_reason = cur.reason;
    else if (flushing)              drop_reason = RSN_CLOCK_LOSS;
    else if (cut_seen)              drop_reason = RSN_OVERRUN;
    else                            drop_reason = RSN_OVERSIZE;

  function automatic stat_event_t make_stat(input stat_kind_t kind, input reason_t reason,
                                            input frame_len_t bytes, input logic [7:0] ctx_lo,
                                            input color_t color);
    stat_event_t ev;
    ev.tcont  = '0;
    ev.kind   = kind;
    ev.ctx    = {PORT, ctx_lo};
    ev.color  = color;
    ev.reason = reason;
    ev.bytes  = bytes;
    return ev;
  endfunction

  always_comb begin
    finish_free   = 1'b0;
    finish_enq    = 1'b0;
    finish_store  = 1'b0;
    finish_stat   = 1'b1;
    finish_second = 1'b0;
    finish_mark   = 1'b0;
    finish_ev     = make_stat(STK_DISCARD, RSN_NONE, frame_len_t'(cur.length), cur.ctx_lo, cur.color);
    case (outcome)
      O_WRITE:
        if (flushing) begin
          finish_free  = 1'b1;
          finish_mark  = 1'b1;
          finish_store = !cur.last;
          finish_ev    = make_stat(STK_DROP, RSN_CLOCK_LOSS, frame_bytes, cur.ctx_lo, cur.color);
        end else if (cut_seen) begin
          finish_free  = 1'b1;
          finish_mark  = 1'b1;
          finish_store = !cur.last;
          finish_ev    = make_stat(STK_DROP, RSN_OVERRUN, frame_bytes, cur.ctx_lo, cur.color);
        end else if (cur.last) begin
          finish_enq = 1'b1;
          finish_ev  = make_stat(STK_COMMIT, RSN_NONE, frame_bytes, cur.ctx_lo, cur.color);
        end else begin
          finish_stat  = 1'b0;
          finish_store = 1'b1;
        end
      O_DROP_FIRST: begin
        finish_store = !cur.last;
        finish_ev    = make_stat(STK_DROP, dec_reason, frame_len_t'(cur.length), cur.ctx_lo, cur.color);
      end
      O_NO_BUFFER: begin
        finish_free  = 1'b1;
        finish_mark  = 1'b1;
        finish_store = !cur.last;
        finish_ev    = make_stat(STK_DROP, RSN_NO_BUFFER, frame_bytes, cur.ctx_lo, cur.color);
      end
      O_ABORT: begin
        finish_mark = 1'b1;
        if (frame_live) begin
          finish_free   = !cur.keep_cells;
          finish_second = cur.payload && cur.discard_count;
          finish_ev     = make_stat(STK_DROP, drop_reason,
                                    cur.discard_count ? cur.bytes_before : frame_bytes, cur.ctx_lo, cur.color);
          if (drop_reason == RSN_OVERSIZE) finish_ev.tcont = cur.tcont;
        end else begin
          finish_stat = cur.payload;
        end
      end
      O_UNKNOWN:
        finish_ev = make_stat(STK_UNKNOWN, RSN_NONE, frame_len_t'(cur.length), cur.ctx_lo, cur.color);
      O_DROP: begin
        finish_ev = make_stat(STK_DROP, drop_reason, frame_len_t'(cur.length), cur.ctx_lo, cur.color);
        if (drop_reason == RSN_OVERSIZE) finish_ev.tcont = cur.tcont;
      end
      default: begin
        // a late grant to a dead frame is freed as a chain of its own
        finish_free = orphan;
        finish_mark = orphan;
      end
    endcase
  end

  // Requests reach the shared arbiters from flops, a cycle after the port wants the
  // resource, because the want depends on grants that come back across the write
  // engine. A want seen in its own grant cycle is dropped, so the flop never asks
  // for a grant twice.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ws_rd_req <= 1'b0;
      fl_req    <= 1'b0;
    end else begin
      if (fetch_launch)     ws_rd_req <= 1'b1;
      else if (ws_rd_grant) ws_rd_req <= 1'b0;
      fl_req    <= fl_want && !fl_grant;
    end

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state             <= S_IDLE;
      cache_valid       <= 1'b0;
      fetch_busy        <= 1'b0;
      fetch_have        <= 1'b0;
      ahead             <= 1'b0;
      store_full        <= 1'b0;
      acc_load          <= 1'b0;
      flushed           <= 1'b0;
      cells_clear       <= 1'b0;
      wr_req            <= 1'b0;
      word_pending      <= 1'b0;
      enq_req           <= 1'b0;
      commit_made       <= 1'b0;
      afree_req         <= 1'b0;
      stat_req          <= 1'b0;
      stat_second_valid <= 1'b0;
      store_pending     <= 1'b0;
      dec_taken         <= 1'b0;
      cut_seen          <= 1'b0;
      flush_seen        <= 1'b0;
      write_on          <= 1'b0;
      skip_on           <= 1'b0;
      state_in_hand     <= 1'b0;
      acc_clear         <= 1'b0;
    end else begin
      cells_clear <= 1'b0;
      ahead       <= state inside {S_DEC, S_RUN, S_FINISH} && !entry_pop && entry_valid &&
                     next_needs_state && !next_hit_after;
      acc_load    <= plan && !state_in_hand;

      if (fetch_launch)    fetch_busy <= 1'b1;
      else if (plan)       fetch_busy <= 1'b0;
      if (plan)            fetch_have <= 1'b0;
      else if (ws_rd_done) fetch_have <= 1'b1;

      if (store_take)       store_full <= 1'b1;
      else if (ws_wr_grant) store_full <= 1'b0;

      // A full word waits in the merge register until its write is granted, and its
      // request is raised as soon as its cell is in hand. The merge itself never
      // waits for a cell, which keeps the cell check off the merge enables. A word
      // still waiting for a cell is given up at a flush or a cut, which take no
      // more cells.
      if (wr_grant)
        wr_req <= 1'b0;
      else if ((emit || (word_pending && state == S_RUN)) && cell_ready)
        wr_req <= 1'b1;
      if (wr_grant || run_done) word_pending <= 1'b0;
      else if (emit)            word_pending <= 1'b1;

      // A padding word from a full payload FIFO ends the writing of the fragment.
      // Words ahead of it in the skid are dropped too, since the frame is aborted.
      if (entry_pop)                    cut_seen <= 1'b0;
      else if (pay_pop && pay_data.cut) cut_seen <= 1'b1;

      // The flush mode is taken from a flop next to the engine, a cycle late, which
      // is as if the classifier had entered and left it a cycle later. The write
      // enable follows a cut a cycle late, and a word merged in that cycle only goes
      // to a frame that is being aborted. A merge in the cycle a flush is seen could
      // meet the end of the run, so the merge checks the flush flop itself. The flop
      // is held clear while the engine is quiet, when nothing reads it, and that
      // term of its own port keeps synthesis from merging the flops of a device
      // into one that sits far from three of its engines.
      flush_seen <= flush && !quiet;

      // whether the entry needs no write state or finds it cached, judged at its pop
      if (entry_pop) state_in_hand <= !next_needs_state || next_hit;
      acc_clear <= entry_pop && entry_head.action == ACT_APPEND && entry_head.first;
      if (plan)                                    write_on <= plan_writes && !flush_seen;
      else if (run_done || flushing || cut_seen)   write_on <= 1'b0;

      // payload words that are not merged are popped and dropped
      if (plan)                                    skip_on <= cur.payload && !plan_writes && !flush_seen;
      else if (run_done || flushing || state != S_RUN) skip_on <= 1'b0;
      else if (cut_seen)                           skip_on <= 1'b1;

      case (state)
        S_IDLE:
          if (entry_valid) begin
            state     <= S_DEC;
            dec_taken <= 1'b0;
          end

        // the decision and the write state are awaited together
        S_DEC: begin
          if (dec_pop) dec_taken <= 1'b1;
          if (plan) begin
            flushed <= flush_seen;
            if (!state_in_hand || (cur.action == ACT_APPEND && cur.first)) cache_valid <= 1'b1;
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (flush_seen) flushed <= 1'b1;
          if (run_done) begin
            state             <= S_FINISH;
            afree_req         <= finish_free;
            enq_req           <= finish_enq;
            commit_made       <= finish_enq;
            store_pending     <= finish_store;
            stat_req          <= finish_stat;
            stat_second_valid <= finish_second;
          end
        end

        S_FINISH: begin
          if (afree_grant) afree_req <= 1'b0;
          if (enq_grant)   enq_req <= 1'b0;
          if (store_take)  store_pending <= 1'b0;
          if (stat_grant) begin
            stat_req          <= stat_second_valid;
            stat_second_valid <= 1'b0;
          end
          if (finish_done) begin
            state       <= entry_valid ? S_DEC : S_IDLE;
            dec_taken   <= 1'b0;
            cells_clear <= 1'b1;
            if (cur.last) cache_valid <= 1'b0;
          end
        end

        default: state <= S_IDLE;
      endcase
    end

  // datapath
  always_ff @(posedge clk) begin
    // The entry register loads the queue head in every cycle that could pop it, so
    // the queue's empty test stays off the enables of its 59 flops. While the
    // engine is idle it may hold a stale word, and only its last flag is read then,
    // which the cache valid flag already gives (it is cleared at a last fragment).
    if (state == S_IDLE || finish_done) cur <= entry_head;
    if (entry_pop) begin
      popped_last  <= !entry_head.payload;
      payload_done <= !entry_head.payload;
    end
    if (pay_pop && pay_data.last) popped_last <= 1'b1;

    if (fl_grant) begin
      if (chain_cells == 0) head <= fl_cell;
      tail        <= fl_cell;
      chain_cells <= chain_cells + 1'b1;
      alloc_left  <= alloc_left - 1'b1;
    end

    case (state)
      S_DEC: begin
        if (!dec_taken) begin
          verdict    <= cur.needs_dec ? dec_head.verdict : VRD_ADMIT;
          dec_reason <= dec_head.reason;
          dec_cells  <= cur.needs_dec ? dec_head.cells : '0;
        end
        if (plan && !state_in_hand) begin
          cache_ctx <= cur.ctx_lo;
          head      <= loaded_head;
          tail      <= loaded_tail;
        end

        if (plan) begin
          frame_live      <= 1'b0;
          orphan          <= 1'b0;
          writing         <= 1'b0;
          tail_pending    <= 1'b0;
          alloc_left      <= '0;
          fill            <= {1'b0, cur.bytes_before[3:0]};
          fill_empty      <= cur.bytes_before[3:0] == 4'd0;
          word_index      <= cur.bytes_before[5:4];
          word_cell       <= plan_tail;
          word_cell_valid <= cur.bytes_before[5:0] != 0;
          chain_cells     <= 8'(cells_of(cur.bytes_before));

          case (cur.action)
            ACT_APPEND:
              if (cur.first) begin
                cache_ctx   <= cur.ctx_lo;
                chain_cells <= '0;
                head        <= CELL_MARK;
                if (plan_verdict == VRD_ADMIT) begin
                  outcome      <= O_WRITE;
                  frame_live   <= 1'b1;
                  writing      <= 1'b1;
                  tail_pending <= cur.last;
                  alloc_left   <= plan_cells;
                end else begin
                  outcome <= O_DROP_FIRST;
                end
              end else if (plan_marked) begin
                outcome <= O_DISCARD;
                if (plan_verdict == VRD_ADMIT && plan_cells != 0) begin
                  orphan      <= 1'b1;
                  alloc_left  <= plan_cells;
                  chain_cells <= '0;
                end
              end else if (plan_verdict == VRD_ADMIT) begin
                outcome      <= O_WRITE;
                frame_live   <= 1'b1;
                writing      <= 1'b1;
                tail_pending <= cur.last;
                alloc_left   <= plan_cells;
              end else if (plan_verdict == VRD_ABORT) begin
                outcome    <= O_NO_BUFFER;
                frame_live <= 1'b1;
              end else begin
                outcome <= O_DISCARD;
              end
            ACT_ABORT: begin
              outcome    <= O_ABORT;
              frame_live <= !plan_marked;
            end
            ACT_UNKNOWN: outcome <= O_UNKNOWN;
            ACT_DROP:    outcome <= O_DROP;
            default:     outcome <= O_DISCARD;
          endcase
        end
      end

      S_RUN: begin
        if (skid_pop && skid_head.last) payload_done <= 1'b1;

        if (take_word) begin
          fill       <= {1'b0, total};
          fill_empty <= total == 4'd0;
        end

        if (take_tail) begin
          fill       <= '0;
          fill_empty <= 1'b1;
        end

        // The word's cell and position move on when its write is granted, so the
        // merge only raises the request. Its cell is in hand until then.
        if (wr_grant) begin
          word_cell       <= emit_cell;
          word_cell_valid <= word_index != 2'd3;
          word_index      <= word_index + 1'b1;
        end

        // sampled in every cycle of the run, so the last one holds the finished entry
        free_head   <= head;
        free_tail   <= tail;
        free_count  <= chain_cells;
        stat_ev     <= finish_ev;
        stat_second <= make_stat(STK_DISCARD, RSN_NONE, frame_len_t'(cur.length), cur.ctx_lo, cur.color);
        if (run_done) mark_head <= finish_mark;
      end

      // a store or enqueue is granted a cycle after the finish starts at the earliest
      S_FINISH: begin
        if (stat_grant) stat_ev <= stat_second;
        if (mark_head)  head    <= CELL_MARK;
      end

      default: ;
    endcase


    // valid from the cycle after the pop, before the run starts
    frame_bytes <= cur.bytes_before + frame_len_t'(cur.length);

    // read ahead and store registers
    ahead_ctx <= entry_head.ctx_lo;
    if (fetch_launch) fetch_ctx  <= fetch_own ? cur.ctx_lo : ahead_ctx;
    if (ws_rd_done)   fetch_word <= ws_rd_data;
    if (store_take) begin
      store_ctx  <= cur.ctx_lo;
      store_word <= '{head: mark_head ? CELL_MARK : head, tail: tail, residual: acc[15:1]};
    end

    // Merge register. A merge, a written word, the clear of a first fragment and
    // the load of a context's residual never meet in one cycle, so the order only
    // puts the merge enable nearest the flops. A written word leaves only the
    // overflow bytes behind, and a first fragment starts from an empty word,
    // cleared in the cycle after its pop.
    for (int j = 0; j < 16; j++)
      if (merge_valid && merge_enable[j]) acc[j] <= merge_bytes[j % 4];
      else if (wr_grant)                  acc[j] <= j >= 13 && keeps_overflow[j - 13] ? overflow[j - 13] : 8'h00;
      else if (acc_clear)                 acc[j] <= 8'h00;
      else if (acc_load)                  acc[j] <= j == 0 ? 8'h00 : fetch_word.residual[8 * j - 1 -: 8];

    for (int k = 0; k < 3; k++)
      if (take_word && overflow_enable[k]) overflow[k] <= rotated[(k + 1) % 4];
  end

  // requests formed from the finished entry
  assign wr_addr     = word_addr(emit_cell, word_index);
  assign wr_data     = acc;
  assign enq_queue   = {PORT, cur.tcont};
  assign enq_head    = head;
  assign enq_tail    = tail;
  assign afree_head  = free_head;
  assign afree_tail  = free_tail;
  assign afree_count = free_count;
  assign afree_tcont = {PORT, cur.tcont};
  assign ws_wr_req   = store_full;
  assign ws_wr_ctx   = store_ctx;
  assign ws_wr_data  = store_word;

  always_comb begin
    enq_desc          = '0;
    enq_desc.color    = cur.color;
    enq_desc.src_port = PORT;
    enq_desc.port_id  = {cur.pid_hi, cur.ctx_lo};
    enq_desc.length   = frame_bytes;
  end

`ifndef SYNTHESIS
  // the judgement taken at the pop must match the entry and the cache
  logic needs_state, cache_hit;
  assign needs_state = (cur.action == ACT_APPEND && !cur.first) || cur.action == ACT_ABORT;
  assign cache_hit   = cache_valid && cache_ctx == cur.ctx_lo;

  always_ff @(posedge clk) begin
    if (state == S_DEC)
      assert (state_in_hand == (!needs_state || cache_hit))
        else $error("port %0d: write state judged %0d at the pop", PORT, state_in_hand);
    if (state == S_DEC && fetch_busy)
      assert (!state_in_hand && fetch_ctx == cur.ctx_lo)
        else $error("port %0d: write state read for context %h held for entry of %h", PORT, fetch_ctx, cur.ctx_lo);
    if (state == S_RUN)
      assert (!fill[4]) else $error("port %0d: fill %0d between words", PORT, fill);
    if (state == S_RUN)
      assert (fill_empty == (fill == '0)) else $error("port %0d: fill flag %0d at fill %0d", PORT, fill_empty, fill);
    if (plan && !$isunknown(plan_head))
      assert (plan_marked == (plan_head == CELL_MARK)) else $error("port %0d: head %h taken for the mark", PORT, plan_head);
    assert (!wr_req || state == S_RUN) else $error("port %0d: buffer write asked for outside a run", PORT);
    assert (!skid_pop || state == S_RUN) else $error("port %0d: payload taken outside a run", PORT);
    if (state == S_RUN && !skid_empty)
      assert (fills_word == completes) else $error("port %0d: word completion misjudged at fill %0d", PORT, fill);
    // the flush flop lags by a cycle, so it must never still be set at the plan of a fragment after the mode ends
    if (plan && cur.payload)
      assert (!(flush_seen && !flush)) else $error("port %0d: fragment planned under an ended flush", PORT);
  end
`endif

endmodule
