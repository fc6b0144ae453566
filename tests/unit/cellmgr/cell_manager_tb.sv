// Cell manager unit testbench with a reference model of queues, cells and freed counts
module cell_manager_tb;
  import olt_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  logic                 init_done;
  logic                 fl_valid, fl_fill;
  cell_t                fl_cell;
  logic                 fl_pop = 1'b0;
  logic [11:0]          free_cells;
  logic                 link_wr = 1'b0;
  cell_t                link_from = '0, link_to = '0;
  logic                 enq_valid = 1'b0, enq_ready;
  tcont_t               enq_queue = '0;
  cell_t                enq_head = '0, enq_tail = '0;
  descriptor_t          enq_desc = '0;
  logic                 afree_valid = 1'b0, afree_ready;
  cell_t                afree_head = '0, afree_tail = '0;
  logic [7:0]           afree_count = '0;
  tcont_t               afree_tcont = '0;
  logic                 act_valid;
  tcont_t               act_queue;
  logic [1:0]           hd_req = '0, hd_pop = '0;
  tcont_t [1:0]         hd_queue = '0;
  cell_t [1:0]          hd_pop_last = '0;
  logic [1:0]           hd_ack, hd_empty;
  cell_t [1:0]          hd_cell, hd_last;
  descriptor_t [1:0]    hd_desc;
  logic [1:0]           nx_req = '0;
  cell_t [1:0]          nx_cell = '0;
  logic [1:0]           nx_ack;
  cell_t [1:0]          nx_next;
  logic [1:0]           done_valid = '0, done_ready;
  tcont_t [1:0]         done_queue = '0;
  cell_t [1:0]          done_head = '0, done_last = '0;
  logic [1:0][7:0]      done_count = '0;
  logic                 frd_valid, frd_ready = 1'b0;
  freed_update_t        frd;

  cell_manager dut (.core_clk(clk), .core_rst_n(rst_n), .*);

  // reference model
  class Frame;
    cell_t       cells[$];
    tcont_t      queue;
    descriptor_t desc;
    bit          enqueued;
  endclass

  Frame        queued[TCONTS][$];
  bit          held[CELLS];
  int          held_count;
  bit          active[TCONTS];
  count16_t    freed_expect[TCONTS];
  count16_t    total_expect;
  count16_t    freed_seen[TCONTS];
  count16_t    total_seen;
  int          unreported[TCONTS][$];
  int          unreported_count;
  int          errors;
  longint      cycles;
  int          act_count[TCONTS];
  longint      act_last_at[TCONTS];

  // statistics
  int frames_enqueued, frames_read, chains_aborted, cells_popped, frd_updates;

  // answer latencies with the cell manager otherwise idle, in cycles from the
  // cycle of the request (or of the accepted enqueue) to the answer
  localparam int ACT_LATENCY  = 8;
  localparam int HEAD_LATENCY = 5;
  localparam int POP_LATENCY  = 8;
  localparam int NEXT_LATENCY = 3;
  localparam longint CYCLE_LIMIT = 1_000_000;

  longint enq_fired_at, act_seen_at;
  longint head_sent_at[2], head_seen_at[2], next_sent_at[2], next_seen_at[2];
  longint pop_sent_at[2], pop_seen_at[2];

  function automatic void fail(string message);
    errors++;
    if (directed) message = {case_label, ": ", message};
    $display("ERROR at cycle %0d: %s", cycles, message);
    if (errors > 20) $fatal(1, "too many errors");
  endfunction

  function automatic void take_cell(cell_t cell_index);
    if (held[cell_index]) fail($sformatf("free list hands out cell %0d, which is in use", cell_index));
    held[cell_index] = 1'b1;
    held_count++;
    cells_popped++;
  endfunction

  function automatic void release_chain(Frame f);
    foreach (f.cells[i]) begin
      if (!held[f.cells[i]]) fail($sformatf("cell %0d freed twice", f.cells[i]));
      held[f.cells[i]] = 1'b0;
      held_count--;
    end
    freed_expect[f.queue] += 16'(f.cells.size());
    total_expect += 16'(f.cells.size());
    unreported[f.queue].push_back(f.cells.size());
    unreported_count++;
  endfunction

  function automatic descriptor_t make_desc(Frame f);
    descriptor_t d;
    int n = f.cells.size();
    int length = n * CELL_BYTES - int'($urandom_range(0, CELL_BYTES - 1));
    d = '0;
    d.color    = color_t'($urandom_range(0, 2));
    d.src_port = f.queue[8:6];
    d.port_id  = 12'($urandom);
    d.length   = frame_len_t'(length < MIN_FRAME_BYTES ? MIN_FRAME_BYTES : length);
    return d;
  endfunction

  function automatic void check_frd(freed_update_t u);
    count16_t delta = u.freed - freed_seen[u.tcont];
    count16_t delta_total = u.total_freed - total_seen;
    int found = -1;
    if (delta != delta_total)
      fail($sformatf("freed update for T-CONT %0d adds %0d, total adds %0d", u.tcont, delta, delta_total));
    foreach (unreported[u.tcont][i])
      if (found < 0 && unreported[u.tcont][i] == int'(delta)) found = i;
    if (found < 0) fail($sformatf("freed update for T-CONT %0d adds %0d, no such free", u.tcont, delta));
    else begin
      unreported[u.tcont].delete(found);
      unreported_count--;
    end
    freed_seen[u.tcont] = u.freed;
    total_seen = u.total_freed;
    frd_updates++;
  endfunction

  // writer: open chains, commits and aborts
  localparam int SLOTS = 4;
  tcont_t queue_set[6] = '{9'd4, 9'd100, 9'd510, 9'd3, 9'd101, 9'd511};

  Frame  open_frame[SLOTS];
  int    open_target[SLOTS];
  Frame  enq_frame;
  Frame  free_frame;
  bit    writer_on;
  int    abort_percent = 3;
  int    max_cells = 6;

  function automatic void offer_enq(Frame f);
    enq_frame = f;
    enq_valid = 1'b1;
    enq_queue = f.queue;
    enq_head  = f.cells[0];
    enq_tail  = f.cells[$];
    enq_desc  = f.desc;
  endfunction

  function automatic void offer_free(Frame f);
    free_frame  = f;
    afree_valid = 1'b1;
    afree_head  = f.cells[0];
    afree_tail  = f.cells[$];
    afree_count = 8'(f.cells.size());
    afree_tcont = f.queue;
  endfunction

  // pop the prefetched cell into f, linking it behind the chain
  function automatic void pop_into(Frame f);
    fl_pop = 1'b1;
    take_cell(fl_cell);
    if (f.cells.size() > 0) begin
      link_wr   = 1'b1;
      link_from = f.cells[$];
      link_to   = fl_cell;
    end
    f.cells.push_back(fl_cell);
  endfunction

  function automatic void writer_step();
    int slot = int'($urandom_range(0, SLOTS - 1));

    // null checks are nested because the simulator evaluates both sides of && on handles
    for (int s = 0; s < SLOTS; s++)
      if (enq_frame == null && open_frame[s] != null)
        if (open_frame[s].cells.size() == open_target[s]) begin
          open_frame[s].desc = make_desc(open_frame[s]);
          offer_enq(open_frame[s]);
          open_frame[s] = null;
        end

    if (free_frame == null && open_frame[slot] != null)
      if (open_frame[slot].cells.size() > 0 && $urandom_range(0, 99) < abort_percent) begin
        offer_free(open_frame[slot]);
        open_frame[slot] = null;
      end

    slot = int'($urandom_range(0, SLOTS - 1));
    if (fl_valid && $urandom_range(0, 3) != 0) begin
      if (open_frame[slot] == null) begin
        open_frame[slot] = new;
        open_frame[slot].queue = queue_set[$urandom_range(0, 5)];
        open_target[slot] = $urandom_range(0, 7) == 0 ? int'($urandom_range(1, 40))
                                                      : int'($urandom_range(1, max_cells));
      end
      if (open_frame[slot].cells.size() < open_target[slot]) pop_into(open_frame[slot]);
    end
  endfunction

  // readers, one per link
  // A reader peeks the head of an active queue, takes it and pops it, walks
  // the popped chain and frees it. A pop answer that names a new head lets
  // the reader take that frame without another peek.
  typedef enum { R_IDLE, R_HEAD, R_TAKE, R_POP, R_WALK, R_DONE } reader_state_t;

  reader_state_t reader_state[2];
  bit            reader_on[2];
  Frame          reader_frame[2];
  Frame          reader_next[2];
  tcont_t        reader_queue[2];
  int            reader_index[2];
  bit            reader_waiting[2];
  bit            pop_was_empty[2];
  Frame          done_frame[2];

  // In the directed cases the testbench raises every request itself, and a
  // pop answer leaves the reader holding the new head, if any.
  bit            directed;

  function automatic void check_head(int l, Frame f, string what);
    if (hd_cell[l] != f.cells[0])
      fail($sformatf("%s of queue %0d: head cell %0d, expected %0d", what, reader_queue[l], hd_cell[l], f.cells[0]));
    if (hd_desc[l] != f.desc)
      fail($sformatf("%s of queue %0d: descriptor %h, expected %h", what, reader_queue[l], hd_desc[l], f.desc));
    if (hd_last[l] != f.cells[$])
      fail($sformatf("%s of queue %0d: last cell %0d, expected %0d", what, reader_queue[l], hd_last[l], f.cells[$]));
    if (int'(cells_for(hd_desc[l].length)) != f.cells.size())
      fail("descriptor length does not match the chain");
  endfunction

  // The frame leaves the model's queue when its pop is presented.
  function automatic void issue_pop(int l);
    Frame f = queued[reader_queue[l]].pop_front();
    if (f != reader_next[l]) fail("pop of a frame that is not at the head of its queue");
    hd_req[l]       = 1'b1;
    hd_pop[l]       = 1'b1;
    hd_queue[l]     = reader_queue[l];
    hd_pop_last[l]  = reader_next[l].cells[$];
    pop_sent_at[l]  = cycles;
    reader_frame[l] = reader_next[l];
    reader_next[l]  = null;
    reader_state[l] = R_POP;
  endfunction

  function automatic void reader_step(int l);
    case (reader_state[l])
      R_IDLE: begin
        tcont_t q = queue_set[$urandom_range(0, 5)];
        if (q[0] == 1'(l) && active[q] && $urandom_range(0, 1) == 0) begin
          hd_req[l]       = 1'b1;
          hd_pop[l]       = 1'b0;
          hd_queue[l]     = q;
          head_sent_at[l] = cycles;
          reader_queue[l] = q;
          reader_state[l] = R_HEAD;
        end
      end
      R_TAKE:
        if ($urandom_range(0, 3) != 0) issue_pop(l);
      R_WALK:
        if (!reader_waiting[l] && $urandom_range(0, 2) != 0) begin
          nx_req[l]         = 1'b1;
          nx_cell[l]        = reader_frame[l].cells[reader_index[l]];
          next_sent_at[l]   = cycles;
          reader_waiting[l] = 1'b1;
        end
      R_DONE:
        if (!done_valid[l]) begin
          done_frame[l] = reader_frame[l];
          done_valid[l] = 1'b1;
          done_queue[l] = reader_queue[l];
          done_head[l]  = reader_frame[l].cells[0];
          done_last[l]  = reader_frame[l].cells[$];
          done_count[l] = 8'(reader_frame[l].cells.size());
        end
      default: ;
    endcase
  endfunction

  // answers of the cycle, then handshakes
  function automatic void monitor();
    if (act_valid) begin
      if (active[act_queue]) fail($sformatf("activation of queue %0d, which is active", act_queue));
      if (queued[act_queue].size() == 0) fail($sformatf("activation of queue %0d, which is empty", act_queue));
      active[act_queue] = 1'b1;
      act_seen_at = cycles;
      act_count[act_queue]++;
      act_last_at[act_queue] = cycles;
    end

    for (int l = 0; l < 2; l++) begin
      if (hd_ack[l]) begin
        tcont_t q = reader_queue[l];
        if (reader_state[l] == R_HEAD) begin
          head_seen_at[l] = cycles;
          if (hd_empty[l]) fail($sformatf("head answer for queue %0d reports empty", q));
          if (queued[q].size() == 0) fail($sformatf("head answer for queue %0d, which is empty", q));
          else begin
            check_head(l, queued[q][0], "head answer");
            reader_next[l]  = queued[q][0];
            reader_state[l] = R_TAKE;
          end
        end else if (reader_state[l] == R_POP) begin
          pop_seen_at[l] = cycles;
          pop_was_empty[l] = hd_empty[l];
          // An enqueue that the pipeline took after the pop finds the queue
          // empty and raises an activation, so the queue may hold frames here.
          if (hd_empty[l]) begin
            active[q] = 1'b0;
          end else if (queued[q].size() == 0) begin
            fail($sformatf("pop of queue %0d reports a new head with no frame left", q));
          end else begin
            check_head(l, queued[q][0], "pop answer");
            reader_next[l] = queued[q][0];
          end
          reader_index[l]   = 0;
          reader_waiting[l] = 1'b0;
          reader_state[l]   = reader_frame[l].cells.size() == 1 ? R_DONE : R_WALK;
          if (directed) reader_state[l] = reader_next[l] != null ? R_TAKE : R_IDLE;
        end else begin
          fail("head answer with no request");
        end
      end

      if (nx_ack[l]) begin
        next_seen_at[l] = cycles;
        if (reader_state[l] != R_WALK || !reader_waiting[l]) fail("next-pointer answer with no request");
        else begin
          reader_index[l]++;
          if (nx_next[l] != reader_frame[l].cells[reader_index[l]])
            fail($sformatf("chain walk gives cell %0d, expected %0d", nx_next[l],
                           reader_frame[l].cells[reader_index[l]]));
          reader_waiting[l] = 1'b0;
          if (reader_index[l] == reader_frame[l].cells.size() - 1) reader_state[l] = R_DONE;
        end
      end
    end
  endfunction

  task automatic cycle();
    logic          enq_fire, free_fire, frd_fire;
    logic [1:0]    done_fire;
    freed_update_t frd_word;

    enq_fire  = enq_valid && enq_ready;
    free_fire = afree_valid && afree_ready;
    done_fire = done_valid & done_ready;
    frd_fire  = frd_valid && frd_ready;
    frd_word  = frd;

    if (enq_fire) enq_fired_at = cycles;

    @(posedge clk);
    #1;
    cycles++;
    // every wait of the testbench ends here if the design stops answering
    if (cycles > CYCLE_LIMIT) $fatal(1, "FAIL: time-out after %0d cycles, %0d errors", cycles, errors);

    if (enq_fire) begin
      queued[enq_frame.queue].push_back(enq_frame);
      enq_frame.enqueued = 1'b1;
      frames_enqueued++;
      enq_frame = null;
      enq_valid = 1'b0;
    end
    if (free_fire) begin
      release_chain(free_frame);
      chains_aborted++;
      free_frame  = null;
      afree_valid = 1'b0;
    end
    // After the free the reader takes the new head from its pop answer, or
    // goes back to peeking.
    for (int l = 0; l < 2; l++)
      if (done_fire[l]) begin
        release_chain(done_frame[l]);
        if (done_frame[l].enqueued) frames_read++;
        done_valid[l] = 1'b0;
        done_frame[l] = null;
        if (!directed) begin
          reader_frame[l] = null;
          reader_state[l] = reader_next[l] != null && $urandom_range(0, 3) != 0 ? R_TAKE : R_IDLE;
          if (reader_state[l] == R_IDLE) reader_next[l] = null;
        end
      end
    if (frd_fire) check_frd(frd_word);

    monitor();

    fl_pop  = 1'b0;
    link_wr = 1'b0;
    hd_req  = '0;
    hd_pop  = '0;
    nx_req  = '0;
    frd_ready = $urandom_range(0, 3) != 0;
    if (writer_on) writer_step();
    for (int l = 0; l < 2; l++)
      if (reader_on[l]) reader_step(l);
  endtask

  task automatic wait_until_idle(int limit);
    int waited = 0;
    while (waited < limit && !(enq_frame == null && free_frame == null && unreported_count == 0
           && reader_state[0] == R_IDLE && reader_state[1] == R_IDLE
           && !queue_pending())) begin
      cycle();
      waited++;
    end
    if (waited == limit) fail("testbench did not drain");
  endtask

  function automatic bit queue_pending();
    foreach (queue_set[i]) if (queued[queue_set[i]].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic build_frame(tcont_t q, int n, output Frame f);
    f = new;
    f.queue = q;
    while (f.cells.size() < n) begin
      if (fl_valid) pop_into(f);
      cycle();
    end
    f.desc = make_desc(f);
  endtask

  // directed cases of tests/cases/cellmgr
  // Cycle 0 of a case is the cycle in which its pop is presented. An offset
  // of LATE raises that request in the cycle after the pop answer instead.
  // Each case runs as one loop of steps around a single call of cycle(),
  // because Verilator copies a task into every caller and each copy of
  // cycle() makes the build slower.
  localparam int LATE = 99;

  typedef enum { CASE_MEET, CASE_ACTIVATION, CASE_FREE } case_kind_t;
  typedef enum { P_BUILD, P_ENQ, P_ACTIVE, P_PEEK, P_GAP, P_RACE, P_DRAIN, P_CHAIN, P_SETTLE, P_DONE } phase_t;

  // frame roles as named in the case files
  localparam int ROLES = 7;
  localparam int RA = 0, RB = 1, RC = 2, RD = 3, RX = 4, RY = 5, RCHAIN = 6;

  string      only_case;
  // A is freed before its pop answer unless +free_after_answer holds the free, as egress does.
  bit         free_before_answer;
  string      case_names[3] = '{"pop_meets_enqueue", "activation_after_pop_answer", "free_before_pop"};

  case_kind_t case_kind;
  phase_t     phase;
  int         case_p1, case_p2;
  bit         y_on_link;
  Frame       role_frame[ROLES];
  tcont_t     role_queue[ROLES];
  int         role_cells[ROLES];
  int         build_roles[$], enq_roles[$], drain_links[$];
  tcont_t     drain_queues[$];
  int         role_index, phase_cycles, race_time, settle_cycles;
  bit         pop_issued, empty_answer, x_offered, chain_offered;
  longint     answer_at;
  int         free_at, acts_before;
  count16_t   freed_before;
  string      case_label;

  int         case_runs[3], case_empty[3];
  int         free_early_runs;

  function automatic bit selected(string name);
    return only_case == "" || only_case == name;
  endfunction

  function automatic void start_peek(int l, tcont_t q);
    hd_req[l]       = 1'b1;
    hd_pop[l]       = 1'b0;
    hd_queue[l]     = q;
    head_sent_at[l] = cycles;
    reader_queue[l] = q;
    reader_state[l] = R_HEAD;
  endfunction

  function automatic void start_free(int l, Frame f);
    done_frame[l] = f;
    done_valid[l] = 1'b1;
    done_queue[l] = f.queue;
    done_head[l]  = f.cells[0];
    done_last[l]  = f.cells[$];
    done_count[l] = 8'(f.cells.size());
  endfunction

  // Popped frames wait in to_free until their pop is answered.
  Frame to_free[2][$];

  function automatic bit drained(int l, tcont_t q);
    return queued[q].size() == 0 && !active[q] && reader_state[l] == R_IDLE && to_free[l].size() == 0 &&
           !done_valid[l];
  endfunction

  function automatic void drain_step(int l, tcont_t q);
    if (!done_valid[l] && reader_state[l] != R_POP && to_free[l].size() != 0)
      start_free(l, to_free[l].pop_front());
    if (reader_state[l] == R_IDLE && queued[q].size() != 0 && active[q]) begin
      start_peek(l, q);
    end else if (reader_state[l] == R_TAKE && reader_queue[l] == q) begin
      to_free[l].push_back(reader_next[l]);
      issue_pop(l);
    end
  endfunction

  // The free of a watched frame must not complete in stage C ahead of the pop
  // that removes it from its queue. This reads the pipeline, because on this
  // RTL no port shows the order.
  bit     watch_on;
  cell_t  watch_cell;
  tcont_t watch_queue;
  int     watch_overtakes;

  always @(posedge clk)
    if (watch_on && dut.c_complete) begin
      if (dut.c_op == 2'd2 && dut.c_queue == watch_queue && !dut.c_link) watch_on = 1'b0;
      else if (dut.c_op == 2'd1 && dut.c_head == watch_cell) begin
        watch_overtakes++;
        fail($sformatf("free of cell %0d reaches the pipeline ahead of the pop of its frame", watch_cell));
        watch_on = 1'b0;
      end
    end

  function automatic void plan_case(case_kind_t kind, int p1, int p2, bit variant);
    case_kind = kind;
    case_p1   = p1;
    case_p2   = p2;
    y_on_link = variant;
    role_queue = '{9'd100, 9'd100, 9'd200, 9'd101, 9'd100, 9'd102, 9'd103};
    foreach (role_cells[r]) begin
      role_cells[r] = 0;
      role_frame[r] = null;
    end
    drain_links  = '{0};
    drain_queues = '{9'd100};

    case (kind)
      // B takes its cells first, so the stale next pointer of A's last cell
      // leads to a cell outside both frames.
      CASE_MEET: begin
        case_label = $sformatf("pop_meets_enqueue e %0d a %0d", p1, p2);
        role_cells[RB] = 1 + int'($urandom_range(0, 2));
        role_cells[RA] = 1 + int'($urandom_range(0, 2));
        role_cells[RX] = 1;
        build_roles = '{RB, RA, RX};
        enq_roles   = '{RA};
      end
      CASE_ACTIVATION: begin
        case_label = $sformatf("activation_after_pop_answer e %0d", p1);
        if (p2 != 0) case_label = {case_label, " busy"};
        role_queue[RC] = 9'd101;
        role_cells[RA] = 1;
        role_cells[RB] = 1;
        build_roles = '{RA, RB};
        enq_roles   = '{RA};
        if (p2 != 0) begin
          role_cells[RC] = 1;
          role_cells[RY] = 1;
          build_roles = '{RA, RB, RC, RY};
          enq_roles   = '{RC, RA};
          drain_links  = '{0, 1};
          drain_queues = '{9'd100, 9'd101};
        end
      end
      // The stall chain starts with one cell, so every stall cycle has a link write.
      default: begin
        case_label = $sformatf("free_before_pop L %0d f %0d", p1, p2);
        if (variant) case_label = {case_label, " Y on link 1"};
        role_cells[RA] = 1;
        role_cells[RB] = 1 + int'($urandom_range(0, 2));
        role_cells[RC] = 1;
        role_cells[RD] = 1;
        role_cells[RX] = 1;
        role_cells[RY] = 1;
        role_cells[RCHAIN] = p1 > 0 ? 1 : 0;
        build_roles = '{RA, RB, RC, RD, RX, RY, RCHAIN};
        enq_roles   = '{RA, RB, RC};
        drain_links  = '{0, 1, 1};
        drain_queues = '{9'd100, 9'd200, 9'd101};
      end
    endcase

    phase        = P_BUILD;
    role_index   = 0;
    phase_cycles = 0;
    pop_issued   = 1'b0;
    x_offered    = 1'b0;
    chain_offered = 1'b0;
    answer_at    = -1;
    free_at      = -1;
    freed_before = freed_seen[9'd100];
  endfunction

  // one race cycle, with the pop answer of the cycle before taken first
  function automatic void race_step();
    Frame a = role_frame[RA], b = role_frame[RB];
    int   t = race_time;
    bit   ended;

    if (pop_issued && answer_at < 0 && reader_state[0] != R_POP) begin
      answer_at    = cycles;
      empty_answer = pop_was_empty[0];
      if (!empty_answer && reader_next[0] != b) fail("the pop answer does not name B");
      if (case_kind == CASE_FREE && empty_answer) fail("the pop answer reports empty");
    end

    case (case_kind)
      CASE_MEET:       ended = t > 9 && answer_at >= 0 && cycles > answer_at + 1;
      CASE_ACTIVATION: ended = t > 12 && answer_at >= 0 && cycles > answer_at + 1;
      default:         ended = t > case_p2 + 1 && t >= case_p1 && answer_at >= 0 && x_offered && done_valid == '0;
    endcase
    if (ended) begin
      phase        = P_DRAIN;
      role_index   = 0;
      phase_cycles = 0;
      return;
    end

    if (t == 0) begin
      issue_pop(0);
      pop_issued  = 1'b1;
      watch_cell  = a.cells[0];
      watch_queue = 9'd100;
      watch_on    = 1'b1;
      acts_before = act_count[9'd100];
    end

    case (case_kind)
      CASE_MEET: begin
        if (t == case_p1) offer_enq(b);
        if (t == case_p2) offer_free(role_frame[RX]);
        if (answer_at >= 0 && cycles == answer_at + 1) begin
          start_free(0, a);
          if (case_p1 == LATE) offer_enq(b);
          if (case_p2 == LATE) offer_free(role_frame[RX]);
          if (!empty_answer) begin
            to_free[0].push_back(reader_next[0]);
            issue_pop(0);
          end
        end
      end
      CASE_ACTIVATION: begin
        if (t == case_p1) begin
          offer_enq(b);
          if (case_p2 != 0) begin
            offer_free(role_frame[RY]);
            start_peek(1, 9'd101);
          end
        end
        if (answer_at >= 0 && cycles == answer_at + 1) start_free(0, a);
      end
      default: begin
        if (t == 0) begin
          offer_enq(role_frame[RD]);
          if (!y_on_link) offer_free(role_frame[RY]);
          start_peek(1, 9'd200);
        end
        if (t < case_p1) begin
          if (fl_valid) pop_into(role_frame[RCHAIN]);
          else begin
            link_wr   = 1'b1;
            link_from = role_frame[RCHAIN].cells[$];
            link_to   = role_frame[RCHAIN].cells[$];
          end
        end
        if (free_at < 0 && t >= case_p2 && (free_before_answer || (answer_at >= 0 && cycles > answer_at))) begin
          start_free(0, a);
          if (y_on_link) start_free(1, role_frame[RY]);
          free_at = t;
          if (answer_at < 0) free_early_runs++;
        end
        if (!x_offered && free_at >= 0 && t > free_at && free_frame == null) begin
          offer_free(role_frame[RX]);
          x_offered = 1'b1;
        end
      end
    endcase
    race_time++;
  endfunction

  function automatic void case_step();
    int r;
    phase_cycles++;
    case (phase)
      P_BUILD:
        if (role_index == build_roles.size()) begin
          phase      = P_ENQ;
          role_index = 0;
        end else begin
          r = build_roles[role_index];
          if (role_cells[r] == 0) role_index++;
          else begin
            if (role_frame[r] == null) begin
              role_frame[r] = new;
              role_frame[r].queue = role_queue[r];
            end
            if (fl_valid) pop_into(role_frame[r]);
            if (role_frame[r].cells.size() == role_cells[r]) begin
              role_frame[r].desc = make_desc(role_frame[r]);
              role_index++;
            end
          end
        end
      P_ENQ:
        if (role_index == enq_roles.size()) phase = P_ACTIVE;
        else if (enq_frame == null) begin
          offer_enq(role_frame[enq_roles[role_index]]);
          role_index++;
        end
      P_ACTIVE: begin
        bit ready = enq_frame == null;
        foreach (enq_roles[i]) if (!active[role_queue[enq_roles[i]]]) ready = 1'b0;
        if (ready) begin
          start_peek(0, 9'd100);
          phase = P_PEEK;
        end
      end
      P_PEEK:
        if (reader_state[0] != R_HEAD) begin
          if (reader_state[0] != R_TAKE || reader_next[0] != role_frame[RA])
            fail("the peek does not name A");
          phase        = P_GAP;
          phase_cycles = 0;
        end
      P_GAP:
        if (phase_cycles == 12) begin
          phase     = P_RACE;
          race_time = case_kind == CASE_MEET ? -9 : 0;
          race_step();
        end
      P_RACE:
        race_step();
      P_DRAIN:
        if (role_index == drain_queues.size()) begin
          phase = P_CHAIN;
        end else if (drained(drain_links[role_index], drain_queues[role_index])) begin
          role_index++;
          phase_cycles = 0;
        end else begin
          drain_step(drain_links[role_index], drain_queues[role_index]);
          if (phase_cycles > 1000) begin
            fail($sformatf("queue %0d did not drain", drain_queues[role_index]));
            role_index++;
          end
        end
      P_CHAIN:
        if (role_frame[RCHAIN] == null || (chain_offered && free_frame == null)) begin
          phase         = P_SETTLE;
          settle_cycles = 0;
        end else if (free_frame == null && !chain_offered) begin
          offer_free(role_frame[RCHAIN]);
          chain_offered = 1'b1;
        end
      P_SETTLE:
        if (enq_frame == null && free_frame == null && unreported_count == 0 && reader_state[0] == R_IDLE &&
            reader_state[1] == R_IDLE && done_valid == '0) begin
          settle_cycles++;
          if (settle_cycles == 5) phase = P_DONE;
        end
      default: ;
    endcase
  endfunction

  int         stall_set[4] = '{0, 4, 8, 16};
  case_kind_t run_kind[$];
  int         run_first[$], run_second[$];
  bit         run_variant[$];

  function automatic void add_run(case_kind_t kind, int first, int second, bit variant = 1'b0);
    run_kind.push_back(kind);
    run_first.push_back(first);
    run_second.push_back(second);
    run_variant.push_back(variant);
  endfunction

  function automatic void case_checks();
    tcont_t   q = 9'd100;
    int       expect_freed = 0;
    int       kind = int'(case_kind);

    case_runs[kind]++;
    if (empty_answer) case_empty[kind]++;
    if (held_count != 0) fail($sformatf("%0d cells still held", held_count));
    if (free_cells != 12'(CELLS)) fail($sformatf("free_cells %0d, expected %0d", free_cells, CELLS));
    foreach (drain_queues[i])
      if (queued[drain_queues[i]].size() != 0 || active[drain_queues[i]])
        fail($sformatf("queue %0d not empty at the end", drain_queues[i]));

    if (case_kind != CASE_FREE) begin
      if (empty_answer && (act_count[q] != acts_before + 1 || act_last_at[q] <= answer_at))
        fail($sformatf("%0d activations of queue %0d after the empty pop answer in cycle %0d, the last in cycle %0d",
                       act_count[q] - acts_before, q, answer_at, act_last_at[q]));
      if (!empty_answer && act_count[q] != acts_before)
        fail($sformatf("activation of queue %0d after a pop answer that named B", q));
    end

    if (case_kind != CASE_ACTIVATION) begin
      expect_freed = role_frame[RA].cells.size() + role_frame[RB].cells.size() + role_frame[RX].cells.size();
      if (freed_seen[q] - freed_before != 16'(expect_freed))
        fail($sformatf("T-CONT %0d freed %0d cells, expected %0d", q, freed_seen[q] - freed_before,
                       expect_freed));
    end
    watch_on = 1'b0;
  endfunction

  task automatic directed_run(case_kind_t kind, int p1, int p2, bit variant);
    int guard = 0;
    plan_case(kind, p1, p2, variant);
    while (phase != P_DONE && guard < 5000) begin
      case_step();
      cycle();
      guard++;
    end
    if (phase != P_DONE) fail($sformatf("stuck in phase %s", phase.name()));
    case_checks();
  endtask

  // one of each answer with the cell manager otherwise idle
  task automatic latency_case();
    tcont_t q = 9'd4;
    Frame f;
    build_frame(q, 2, f);
    repeat (10) cycle();
    offer_enq(f);
    while (!active[q]) cycle();
    if (act_seen_at - enq_fired_at != ACT_LATENCY)
      fail($sformatf("activation %0d cycles after the enqueue, expected %0d", act_seen_at - enq_fired_at, ACT_LATENCY));
    repeat (10) cycle();
    reader_on[0] = 1'b1;
    wait_until_idle(500);
    reader_on[0] = 1'b0;
    $display("answers: activation %0d, head %0d, pop %0d, next pointer %0d cycles", act_seen_at - enq_fired_at,
             head_seen_at[0] - head_sent_at[0], pop_seen_at[0] - pop_sent_at[0], next_seen_at[0] - next_sent_at[0]);
    if (head_seen_at[0] - head_sent_at[0] != HEAD_LATENCY)
      fail($sformatf("head answer after %0d cycles, expected %0d", head_seen_at[0] - head_sent_at[0], HEAD_LATENCY));
    if (pop_seen_at[0] - pop_sent_at[0] != POP_LATENCY)
      fail($sformatf("pop answer after %0d cycles, expected %0d", pop_seen_at[0] - pop_sent_at[0], POP_LATENCY));
    if (next_seen_at[0] - next_sent_at[0] != NEXT_LATENCY)
      fail($sformatf("next-pointer answer after %0d cycles, expected %0d", next_seen_at[0] - next_sent_at[0], NEXT_LATENCY));
  endtask

  // a splice into the free list meets the refill of its last cell
  task automatic free_list_case(int first_cells, int offset, ref Frame pool);
    Frame x = new, y = new;
    x.queue = 9'd7;
    y.queue = 9'd8;
    repeat (first_cells) x.cells.push_back(pool.cells.pop_front());
    // y comes from the far end of the pool, so no stale pointer of x leads to it
    y.cells.push_back(pool.cells.pop_back());

    // relink both chains
    for (int i = 1; i < x.cells.size(); i++) begin
      link_wr = 1'b1; link_from = x.cells[i - 1]; link_to = x.cells[i];
      cycle();
    end
    offer_free(x);
    while (free_frame != null) cycle();
    repeat (offset) begin
      if (fl_valid) pop_into(pool);
      cycle();
    end
    offer_free(y);
    while (free_frame != null) begin
      if (fl_valid) pop_into(pool);
      cycle();
    end
    repeat (20) begin
      if (fl_valid) pop_into(pool);
      cycle();
    end
  endtask

  task automatic final_check();
    int drained = 0;
    int quiet = 0;

    for (int s = 0; s < SLOTS; s++)
      if (open_frame[s] != null) begin
        if (open_frame[s].cells.size() > 0) begin
          while (free_frame != null) cycle();
          offer_free(open_frame[s]);
        end
        open_frame[s] = null;
      end
    reader_on = '{1'b1, 1'b1};
    wait_until_idle(200000);
    repeat (5) cycle();

    if (held_count != 0) fail($sformatf("%0d cells still held at the end", held_count));
    if (free_cells != 12'(CELLS)) fail($sformatf("free_cells %0d at the end, expected %0d", free_cells, CELLS));
    foreach (freed_expect[t])
      if (freed_seen[t] != freed_expect[t])
        fail($sformatf("T-CONT %0d freed %0d, reported %0d", t, freed_expect[t], freed_seen[t]));
    if (total_seen != total_expect) fail($sformatf("total freed %0d, reported %0d", total_expect, total_seen));

    // every cell must come out of the free list exactly once
    while (quiet < 20 && drained < 4 * CELLS) begin
      quiet++;
      if (fl_valid) begin
        fl_pop = 1'b1;
        take_cell(fl_cell);
        quiet = 0;
      end
      cycle();
      drained++;
    end
    if (held_count != CELLS) fail($sformatf("free list gave %0d distinct cells, expected %0d", held_count, CELLS));
  endtask

  initial begin
    int random_cycles = 30000;
    Frame pool, piece;

    if ($value$plusargs("cycles=%d", random_cycles)) ;
    if (!$value$plusargs("case=%s", only_case)) only_case = "";
    free_before_answer = !$test$plusargs("free_after_answer");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while (!init_done) cycle();
    if (free_cells != 12'(CELLS)) fail("free_cells wrong after the init sweep");
    $display("init sweep done after %0d cycles", cycles);

    if (selected("latency")) begin
      latency_case();
      $display("latency case done at cycle %0d", cycles);
    end

    directed = 1'b1;
    if (selected(case_names[CASE_MEET])) begin
      for (int e = -9; e <= 9; e++)
        for (int a = -9; a <= 9; a++) add_run(CASE_MEET, e, a);
      for (int e = -9; e <= 9; e++) add_run(CASE_MEET, e, LATE);
      for (int a = -9; a <= 9; a++) add_run(CASE_MEET, LATE, a);
    end
    if (selected(case_names[CASE_ACTIVATION]))
      for (int busy = 0; busy <= 1; busy++)
        for (int e = 0; e <= 12; e++) add_run(CASE_ACTIVATION, e, busy);
    // The second set frees Y through link 1 in the cycle of A's free, so a
    // splice can land between a free that overtook its pop and the pop.
    if (selected(case_names[CASE_FREE]))
      for (int variant = 0; variant <= 1; variant++)
        foreach (stall_set[i])
          for (int f = 0; f <= 12; f++) add_run(CASE_FREE, stall_set[i], f, 1'(variant));
    foreach (run_kind[i]) directed_run(run_kind[i], run_first[i], run_second[i], run_variant[i]);
    foreach (case_names[k])
      if (case_runs[k] != 0)
        $display("%s: %0d runs, %0d with an empty pop answer", case_names[k], case_runs[k], case_empty[k]);
    if (case_runs[CASE_FREE] != 0)
      $display("free_before_pop: %0d frees raised before the pop answer, %0d reached the pipeline ahead of the pop",
               free_early_runs, watch_overtakes);
    $display("directed cases done at cycle %0d", cycles);
    directed = 1'b0;
    watch_on = 1'b0;
    if (only_case != "") begin
      final_check();
      if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
      $display("PASS after %0d cycles", cycles);
      $finish;
    end

    writer_on = 1'b1;
    reader_on = '{1'b1, 1'b1};
    repeat (random_cycles / 2) cycle();

    // long frames and many aborts
    max_cells = 30;
    abort_percent = 15;
    repeat (random_cycles / 2) cycle();
    writer_on = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      if (open_frame[s] != null) begin
        if (open_frame[s].cells.size() > 0) begin
          while (free_frame != null) cycle();
          offer_free(open_frame[s]);
        end
        open_frame[s] = null;
      end
    wait_until_idle(200000);
    $display("random traffic done at cycle %0d: %0d frames, %0d aborts", cycles, frames_read, chains_aborted);

    // empty the free list into a pool, then race splices against the refill
    pool = new;
    pool.queue = 9'd7;
    while (held_count < CELLS) begin
      if (fl_valid) pop_into(pool);
      cycle();
    end
    for (int first_cells = 1; first_cells <= 3; first_cells++)
      for (int offset = 0; offset <= 8; offset++)
        free_list_case(first_cells, offset, pool);
    while (pool.cells.size() > 0) begin
      piece = new;
      piece.queue = pool.queue;
      repeat (pool.cells.size() < 5 ? pool.cells.size() : 5) piece.cells.push_back(pool.cells.pop_front());
      for (int i = 1; i < piece.cells.size(); i++) begin
        link_wr = 1'b1; link_from = piece.cells[i - 1]; link_to = piece.cells[i];
        cycle();
      end
      offer_free(piece);
      while (free_frame != null) cycle();
    end
    wait_until_idle(20000);
    $display("free list cases done at cycle %0d", cycles);

    final_check();

    $display("%0d frames enqueued, %0d read, %0d chains aborted, %0d cells popped, %0d freed updates",
             frames_enqueued, frames_read, chains_aborted, cells_popped, frd_updates);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS after %0d cycles", cycles);
    $finish;
  end

endmodule
