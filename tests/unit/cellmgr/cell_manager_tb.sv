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
  localparam longint CYCLE_LIMIT = 4_000_000;

  longint enq_fired_at, act_seen_at;
  longint head_sent_at[2], head_seen_at[2], next_sent_at[2], next_seen_at[2];
  longint pop_sent_at[2], pop_seen_at[2];

  // prefetch announcements, counted as the write engine counts them
  int     announced;
  longint fills_since_reset, pops_since_reset;
  longint fill_times[$];
  longint fill_at[CELLS], pop_at[CELLS];
  longint afree_fired_at, done_fired_at[2];
  bit     frd_always;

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
    if (free_fire) afree_fired_at = cycles;
    for (int l = 0; l < 2; l++) if (done_fire[l]) done_fired_at[l] = cycles;

    // A cell must sit in the prefetch exactly while one is announced and not
    // yet popped, because the write engine grants from that count alone.
    if (!rst_n) begin
      announced = 0;
      fills_since_reset = 0;
      pops_since_reset = 0;
      fill_times.delete();
    end else begin
      if (fl_fill) begin
        announced++;
        fills_since_reset++;
        fill_times.push_back(cycles);
      end
      if (fl_valid != (announced > 0))
        fail($sformatf("fl_valid %0b with %0d cells announced and not popped", fl_valid, announced));
      if (announced > 4) fail($sformatf("%0d cells announced and not popped, the prefetch holds 4", announced));
      if (fl_pop) begin
        if (fill_times.size() == 0) fail($sformatf("pop of cell %0d, which was never announced", fl_cell));
        else fill_at[fl_cell] = fill_times.pop_front();
        pop_at[fl_cell] = cycles;
        pops_since_reset++;
        if (announced > 0) announced--;
      end
    end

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
    frd_ready = $urandom_range(0, 3) != 0 || frd_always;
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

  // free list cases
  // Every run starts with a reset, so the lists hold the even and the odd
  // cells in order (next[i] = i + 2). All runs share one loop around cycle().
  typedef enum { LIST_RATE, LIST_ONE, LIST_SPLICE, LIST_FILL, LIST_SPARSE, LIST_LINK, LIST_RESET } list_kind_t;
  typedef enum { S_RESET, S_INIT, S_TAKE, S_REST, S_LINK, S_FREE, S_SETTLE, S_RUN, S_HOLD, S_DRAIN, S_DONE }
    list_phase_t;

  localparam int RATE_WINDOW  = 3000;
  localparam int RATE_START   = 8;
  localparam int ONE_CHAIN    = 250;
  localparam int ONE_SECOND   = 100;
  localparam int ONE_SPLICE_AT = 120;
  localparam int SPLICE_TAKE  = 2991;
  localparam int SPLICE_LEFT  = 6;
  localparam int FILL_CYCLES  = 20000;

  string       list_names[6] = '{"free_list_rate", "free_list_one_list", "free_list_splice", "free_list_fill",
                                 "free_list_sparse", "link_write_run"};
  list_kind_t  list_kind;
  list_phase_t list_phase;
  int          list_time, phase_time, take_target, rest_cycles;
  Frame        list_pool;

  // chains to relink and to free, with the path of each free (0 abort free,
  // 1 and 2 the free of link 0 and 1)
  Frame        link_queue[$];
  int          link_index;
  Frame        free_queue[$];
  int          free_path[$];
  bit          free_sent;
  int          free_splices;

  // pop order of a run, and the order check of the lists after the reset
  int          run_pops[$];
  bit          order_live;
  int          order_next[2], order_last, order_errors, first_parity;

  // free_cells against the pops, to find each splice
  bit          splice_watch;
  int          last_free_cells;
  bit          pop_history[2];
  longint      splice_cycle[$];
  int          splice_size[$];

  // the gate of the write engine: pick while two announced cells are left, or
  // one and no pop in the cycle, and pop in the cycle after the pick
  bit          gate_pick;

  function automatic void forget_all();
    if (unreported_count != 0 || enq_frame != null || free_frame != null || done_valid != '0)
      fail("reset with requests in flight");
    foreach (held[i]) held[i] = 1'b0;
    held_count = 0;
    foreach (freed_expect[t]) begin
      freed_expect[t] = '0;
      freed_seen[t]   = '0;
    end
    total_expect = '0;
    total_seen   = '0;
    foreach (queued[t]) begin
      queued[t].delete();
      active[t] = 1'b0;
    end
    for (int l = 0; l < 2; l++) begin
      reader_state[l] = R_IDLE;
      reader_next[l]  = null;
      reader_frame[l] = null;
    end
    list_pool = new;
    list_pool.queue = 9'd7;
    gate_pick = 1'b0;
  endfunction

  function automatic Frame chain_from_pool(int n, tcont_t q);
    Frame f = new;
    f.queue = q;
    repeat (n) begin
      int i = int'($urandom_range(0, list_pool.cells.size() - 1));
      f.cells.push_back(list_pool.cells[i]);
      list_pool.cells.delete(i);
    end
    return f;
  endfunction

  function automatic void note_pop(cell_t c);
    run_pops.push_back(int'(c));
    if (!order_live) return;
    if (run_pops.size() == 1) first_parity = int'(c[0]);
    if (int'(c) != order_next[c[0]] || (order_last >= 0 && order_last == int'(c[0]))) order_errors++;
    order_next[c[0]] += 2;
    order_last = int'(c[0]);
  endfunction

  function automatic void take_plain();
    fl_pop = 1'b1;
    take_cell(fl_cell);
    list_pool.cells.push_back(fl_cell);
    note_pop(fl_cell);
  endfunction

  function automatic void send_free(Frame f, int path);
    if (path == 0) offer_free(f);
    else start_free(path - 1, f);
  endfunction

  function automatic bit free_idle(int path);
    return path == 0 ? free_frame == null : !done_valid[path - 1];
  endfunction

  // run parameters
  int          splice_list, splice_length, splice_path, splice_target;
  longint      run_start, y_offered_at;
  int          run_origin;
  Frame        chain_z, chain_z2, chain_y, chain_a, chain_b;
  bit          y_sent, b_sent;
  int          a_popped;

  // figures kept across runs
  int          rate_low, rate_pops;
  int          refill_offset[2] = '{-1, -1};
  int          free_delay[2] = '{-1, -1};
  localparam int REL_SPAN = 32;
  int          splice_hits[2][2][2][2 * REL_SPAN];
  int          splice_runs;
  int          fill_low, fill_empty_lists, fill_empty_runs, fill_frees, fill_pops;
  bit          fill_was_empty;
  int          fill_present_before;
  Frame        fill_open;
  int          fill_target;
  Frame        fill_ready[$];

  function automatic void plan_list(list_kind_t kind, int p1, int p2, int p3, int p4);
    list_kind  = kind;
    list_phase = S_RESET;
    phase_time = 0;
    list_time  = 0;
    splice_list   = p1;
    splice_length = p2;
    splice_path   = p3;
    splice_target = p4;
    // Y is offered so that its splice lands p4 cycles after the refill of the
    // last cell of its list, once the first run of each kind has measured both
    if (kind == LIST_SPLICE) begin
      int offset = refill_offset[p1] >= 0 ? refill_offset[p1] : p1 == 0 ? 92 : 78;
      int delay  = free_delay[p3] >= 0 ? free_delay[p3] : 5;
      splice_target = offset + p4 - delay;
      if (splice_target < 1) splice_target = 1;
    end
    link_queue.delete();
    free_queue.delete();
    free_path.delete();
    run_pops.delete();
    splice_cycle.delete();
    splice_size.delete();
    splice_watch = 1'b0;
    order_live   = 1'b1;
    order_next   = '{0, 1};
    order_last   = -1;
    order_errors = 0;
    y_sent = 1'b0;
    b_sent = 1'b0;
    a_popped = 0;
    frd_always = kind == LIST_SPLICE || kind == LIST_ONE || kind == LIST_LINK;
    case (kind)
      LIST_RATE:   case_label = "free_list_rate";
      LIST_ONE:    case_label = "free_list_one_list";
      LIST_SPLICE: case_label = $sformatf("free_list_splice %0s list, %0d-cell chain by %0s, aimed %0d",
                                          p1 == 0 ? "first" : "second", p2,
                                          p3 == 0 ? "abort free" : "link 0", p4);
      LIST_FILL:   case_label = "free_list_fill";
      LIST_SPARSE: case_label = "free_list_sparse";
      LIST_LINK:   case_label = "link_write_run";
      default:     case_label = "free_list_reset";
    endcase
  endfunction

  // one cycle of a free-list run, before cycle()
  function automatic void list_step();
    bit popped = 1'b0;
    phase_time++;

    // free_cells shows a pop two cycles after it and a splice three
    if (splice_watch) begin
      int delta = int'(free_cells) - last_free_cells + int'(pop_history[1]);
      if (delta != 0) begin
        splice_cycle.push_back(cycles - 3);
        splice_size.push_back(delta);
      end
    end
    last_free_cells = int'(free_cells);
    pop_history[1]  = pop_history[0];

    case (list_phase)
      S_RESET: begin
        if (phase_time == 1) forget_all();
        rst_n = phase_time > 3;
        if (rst_n) begin
          list_phase = S_INIT;
          phase_time = 0;
        end
      end

      S_INIT:
        if (init_done) begin
          if (free_cells != 12'(CELLS)) fail($sformatf("free_cells %0d after the init sweep", free_cells));
          phase_time = 0;
          case (list_kind)
            LIST_RATE: begin
              list_phase = S_RUN;
              run_start  = cycles;
              run_origin = run_pops.size();
            end
            LIST_ONE: begin
              list_phase  = S_TAKE;
              take_target = CELLS;
            end
            LIST_SPLICE: begin
              list_phase  = S_TAKE;
              take_target = SPLICE_TAKE;
            end
            LIST_FILL: begin
              list_phase = S_RUN;
              run_start  = cycles;
              run_origin = run_pops.size();
              order_live = 1'b0;
              fill_open = new;
              fill_open.queue = 9'd7;
              fill_target = 1;
              fill_ready.delete();
            end
            LIST_SPARSE: begin
              list_phase = S_RUN;
              run_start  = cycles;
              run_origin = run_pops.size();
              sparse_draws = 0;
              sparse_wait  = 0;
              greedy_from  = -1;
              greedy_pops  = 0;
            end
            LIST_LINK: begin
              list_phase = S_RUN;
              run_start  = cycles;
              run_origin = run_pops.size();
              order_live = 1'b0;
              plan_link_run();
            end
            default: list_phase = S_DONE;
          endcase
        end

      S_TAKE:
        if (held_count == take_target) begin
          list_phase  = S_REST;
          phase_time  = 0;
          rest_cycles = 12;
          order_live  = 1'b0;
        end else if (fl_valid) begin
          take_plain();
          popped = 1'b1;
        end

      // The prefetch fills again, and the lists stop moving.
      S_REST:
        if (phase_time == rest_cycles) begin
          if (free_cells != 12'(CELLS - held_count))
            fail($sformatf("free_cells %0d with %0d cells free", free_cells, CELLS - held_count));
          if (list_kind == LIST_ONE) begin
            chain_a = chain_from_pool(ONE_CHAIN, 9'd7);
            chain_b = chain_from_pool(ONE_SECOND, 9'd8);
            link_queue = '{chain_a, chain_b};
            free_queue = '{chain_a};
            free_path  = '{0};
          end else begin
            // Z joins the first list, which is one cell shorter. Z2 then joins
            // the second, so the first list runs out first.
            chain_z = chain_from_pool(8, 9'd7);
            link_queue = '{chain_z};
            free_queue = '{chain_z};
            free_path  = '{0};
            if (splice_list == 0) begin
              chain_z2 = chain_from_pool(16, 9'd8);
              link_queue.push_back(chain_z2);
              free_queue.push_back(chain_z2);
              free_path.push_back(0);
            end
            chain_y = chain_from_pool(splice_length, 9'd9);
            link_queue.push_back(chain_y);
          end
          list_phase   = S_LINK;
          link_index   = 1;
          splice_watch = 1'b1;
        end

      S_LINK:
        if (link_queue.size() == 0) begin
          list_phase = S_FREE;
          free_sent  = 1'b0;
        end else if (link_index >= link_queue[0].cells.size()) begin
          void'(link_queue.pop_front());
          link_index = 1;
        end else begin
          link_wr   = 1'b1;
          link_from = link_queue[0].cells[link_index - 1];
          link_to   = link_queue[0].cells[link_index];
          link_index++;
        end

      S_FREE: begin
        if (list_kind == LIST_FILL && gate_pick) begin
          if (!fl_valid) fail("pop under the announcement count with fl_valid low");
          else begin
            take_plain();
            popped = 1'b1;
          end
          gate_pick = 1'b0;
        end
        if (free_queue.size() == 0) begin
          list_phase = S_SETTLE;
          phase_time = 0;
        end else if (!free_sent) begin
          if (free_idle(free_path[0])) begin
            send_free(free_queue[0], free_path[0]);
            free_sent = 1'b1;
            free_splices = splice_size.size();
          end
        // A splice joins its list's length a cycle late, so the next chain
        // waits until free_cells shows this one, or it would see the lengths
        // from before and could join the same list.
        end else if (free_idle(free_path[0]) && (!splice_watch || splice_size.size() > free_splices)) begin
          void'(free_queue.pop_front());
          void'(free_path.pop_front());
          free_sent = 1'b0;
        end
      end

      S_SETTLE:
        if (phase_time >= 10 && unreported_count == 0) begin
          if (free_cells != 12'(CELLS - held_count))
            fail($sformatf("free_cells %0d with %0d cells free", free_cells, CELLS - held_count));
          phase_time = 0;
          if (list_kind == LIST_FILL) list_phase = S_DRAIN;
          else begin
            list_phase = S_RUN;
            run_start  = cycles;
            run_origin = run_pops.size();
          end
        end

      S_RUN: begin
        list_time = int'(cycles - run_start);
        case (list_kind)
          LIST_RATE:
            if (fl_valid) begin
              take_plain();
              popped = 1'b1;
              if (list_time < RATE_START + RATE_WINDOW && list_time >= RATE_START) rate_pops++;
            end else if (list_time < RATE_START + RATE_WINDOW && list_time >= RATE_START) begin
              rate_low++;
            end
          LIST_ONE: begin
            if (fl_valid) begin
              take_plain();
              popped = 1'b1;
            end
            if (!b_sent && a_popped >= ONE_SPLICE_AT) begin
              start_free(1, chain_b);
              b_sent = 1'b1;
            end
          end
          LIST_SPLICE: begin
            if (fl_valid) begin
              take_plain();
              popped = 1'b1;
            end
            if (!y_sent && list_time == splice_target) begin
              send_free(chain_y, splice_path);
              y_offered_at = cycles;
              y_sent = 1'b1;
            end
          end
          LIST_SPARSE: sparse_step(popped);
          LIST_LINK:   link_step(popped);
          default:     fill_step(popped);
        endcase
        if (list_kind == LIST_ONE && popped)
          foreach (chain_a.cells[i]) if (chain_a.cells[i] == fl_cell) a_popped++;
        if (list_kind == LIST_FILL) begin
          if (list_time >= FILL_CYCLES) begin
            if (fill_open.cells.size() > 0) fill_ready.push_back(fill_open);
            foreach (fill_ready[i]) begin
              free_queue.push_back(fill_ready[i]);
              free_path.push_back(int'($urandom_range(0, 2)));
            end
            fill_ready.delete();
            list_phase = S_FREE;
            free_sent  = 1'b0;
          end
        end else if (list_kind != LIST_SPARSE && list_kind != LIST_LINK &&
                     held_count == (list_kind == LIST_SPLICE ? CELLS - SPLICE_LEFT : CELLS)) begin
          list_phase = S_HOLD;
          phase_time = 0;
        end
      end

      S_HOLD:
        if (phase_time == 10) begin
          if (free_cells != 12'(CELLS - held_count))
            fail($sformatf("free_cells %0d with %0d cells free", free_cells, CELLS - held_count));
          list_phase = list_kind == LIST_SPLICE ? S_DRAIN : S_DONE;
          phase_time = 0;
        end

      S_DRAIN:
        if (held_count == CELLS) begin
          if (phase_time > 3) begin
            if (free_cells != '0) fail($sformatf("free_cells %0d with every cell taken", free_cells));
            list_phase = S_DONE;
          end
        end else begin
          phase_time = 0;
          if (list_kind == LIST_FILL) begin
            if (gate_pick) begin
              if (!fl_valid) fail("pop under the announcement count with fl_valid low");
              else begin
                take_plain();
                popped = 1'b1;
              end
            end
            gate_pick = announced > 1 || (announced == 1 && !popped);
          end else if (fl_valid) begin
            take_plain();
            popped = 1'b1;
          end
        end

      default: ;
    endcase
    pop_history[0] = popped;
  endfunction

  // random pops under the write engine's gate, linked into chains, and frees
  // of those chains, so that both lists run empty and refill again and again
  function automatic void fill_step(inout bit popped);
    int free_now = CELLS - held_count;
    int want_percent = held_count < CELLS - 40 ? 95 : 80;
    int free_percent = free_now < 4 ? 30 : free_now < 12 ? 6 : 1;
    int present = announced + int'(fl_fill);

    if (!fl_valid && list_time > RATE_START) fill_low++;
    if (int'(free_cells) == fill_present_before) begin
      fill_empty_lists++;
      if (!fill_was_empty) fill_empty_runs++;
    end
    fill_was_empty = int'(free_cells) == fill_present_before;
    fill_present_before = present;

    if (gate_pick) begin
      if (!fl_valid) fail("pop under the announcement count with fl_valid low");
      else begin
        pop_into(fill_open);
        run_pops.push_back(int'(fl_cell));
        popped = 1'b1;
        fill_pops++;
        if (fill_open.cells.size() >= fill_target) begin
          fill_ready.push_back(fill_open);
          fill_open = new;
          fill_open.queue = tcont_t'(7 + $urandom_range(0, 2));
          fill_target = $urandom_range(0, 9) == 0 ? int'($urandom_range(9, 60)) : int'($urandom_range(1, 8));
        end
      end
    end
    gate_pick = $urandom_range(0, 99) < want_percent && (announced > 1 || (announced == 1 && !popped));

    // an open chain goes out as it is when nothing else can be freed
    if (fill_ready.size() == 0 && free_now < 4 && fill_open.cells.size() > 0 && !popped) begin
      fill_ready.push_back(fill_open);
      fill_open = new;
      fill_open.queue = 9'd7;
    end
    if (fill_ready.size() > 0 && $urandom_range(0, 99) < free_percent) begin
      int path = int'($urandom_range(0, 2));
      if (free_idle(path)) begin
        send_free(fill_ready.pop_front(), path);
        fill_frees++;
      end
    end
  endfunction

  // sparse draws, one every 3 to 5 cycles, then greedy pops
  localparam int SPARSE_DRAWS  = 1600;
  localparam int GREEDY_CYCLES = 400;
  localparam int GREEDY_LEAST  = 380;
  localparam int SPARSE_SPREAD = 1;

  int     sparse_draws, sparse_wait, greedy_pops, greedy_low;
  longint greedy_from, fills_at_greedy, fills_after_greedy;

  function automatic void sparse_step(inout bit popped);
    if (greedy_from < 0) begin
      if (sparse_wait > 0) begin
        sparse_wait--;
      end else if (fl_valid) begin
        take_plain();
        popped = 1'b1;
        sparse_draws++;
        sparse_wait = int'($urandom_range(2, 4));
        if (sparse_draws == SPARSE_DRAWS) begin
          greedy_from     = cycles + 1;
          fills_at_greedy = fills_since_reset;
        end
      end
    end else if (cycles < greedy_from + GREEDY_CYCLES) begin
      if (fl_valid) begin
        take_plain();
        popped = 1'b1;
        greedy_pops++;
      end else begin
        greedy_low++;
      end
    end else begin
      fills_after_greedy = fills_since_reset;
      list_phase = S_DRAIN;
      phase_time = 0;
    end
  endfunction

  // The prefetch hands cells out in refill order, and until the first free
  // the parity of a cell names its list.
  function automatic void sparse_checks();
    int refilled[2] = '{0, 0}, spread = 0, at_greedy[2], at_end[2];
    for (int i = run_origin; i < run_pops.size() && i - run_origin < fills_after_greedy; i++) begin
      refilled[run_pops[i] % 2]++;
      if (refilled[0] - refilled[1] > spread) spread = refilled[0] - refilled[1];
      if (refilled[1] - refilled[0] > spread) spread = refilled[1] - refilled[0];
      if (i - run_origin + 1 == fills_at_greedy) at_greedy = '{CELLS / 2 - refilled[0], CELLS / 2 - refilled[1]};
    end
    at_end = '{CELLS / 2 - refilled[0], CELLS / 2 - refilled[1]};
    $display("free_list_sparse: %0d draws 3 to 5 cycles apart, then %0d cells in %0d greedy cycles (%.3f a cycle), fl_valid low in %0d",
             sparse_draws, greedy_pops, GREEDY_CYCLES, real'(greedy_pops) / GREEDY_CYCLES, greedy_low);
    $display("free_list_sparse: even and odd lists hold %0d and %0d cells when the greedy pops start, %0d and %0d after them, lengths at most %0d apart after any refill",
             at_greedy[0], at_greedy[1], at_end[0], at_end[1], spread);
    if (greedy_pops < GREEDY_LEAST)
      fail($sformatf("%0d cells in %0d greedy cycles, expected at least %0d", greedy_pops, GREEDY_CYCLES,
                     GREEDY_LEAST));
    if (spread > SPARSE_SPREAD)
      fail($sformatf("list lengths %0d apart after a refill, expected at most %0d", spread, SPARSE_SPREAD));
  endfunction

  // link_write_run
  // Each round presents an enqueue, an abort free, a link free, a head
  // request and a pop while link_wr is high in three cycles of four. The
  // last round meets link_wr in every cycle.
  localparam int LINK_ROUNDS   = 10;
  localparam int ROUND_CYCLES  = 40;
  localparam int LINK_CYCLES   = LINK_ROUNDS * ROUND_CYCLES;
  localparam int FLOOD_CYCLES  = 200;
  localparam int FLOOD_ROUND   = LINK_ROUNDS;
  localparam int LINK_STREAK   = 3;
  localparam int REQUESTS      = 5;
  localparam int REQ_ENQUEUE = 0, REQ_ABORT_FREE = 1, REQ_LINK_FREE = 2, REQ_HEAD = 3, REQ_POP = 4;
  localparam tcont_t HEAD_QUEUE = 9'd400, POP_QUEUE = 9'd401, ABORT_TCONT = 9'd402;
  localparam int ENQ_QUEUE = 410;

  typedef enum { W_BUILD, W_ENQ, W_ACTIVE, W_IDLE, W_RUN, W_FLOOD, W_END } link_phase_t;

  string       answer_names[REQUESTS] = '{"activation", "abort free splice", "link free splice", "head answer",
                                          "pop answer"};
  link_phase_t link_phase;
  Frame        link_scratch, head_frame, idle_chain;
  Frame        enq_frames[$], abort_chains[$];
  Frame        link_build[$], link_enq[$];
  int          link_build_size[$];
  Frame        popped_frame[2];
  int          link_scratch_at, idle_step, link_round, splice_seen;
  longint      link_from_cycle, idle_sent;
  int          idle_splice[2];
  longint      request_sent[REQUESTS];
  int          answer_wait[REQUESTS], answer_worst[REQUESTS], answer_bound[REQUESTS], answer_at_bound[REQUESTS];
  int          flood_wait[REQUESTS];

  function automatic void plan_link_run();
    link_phase = W_BUILD;
    link_scratch = new;
    link_scratch.queue = ABORT_TCONT;
    head_frame = new;
    head_frame.queue = HEAD_QUEUE;
    idle_chain = new;
    idle_chain.queue = ABORT_TCONT;
    enq_frames.delete();
    abort_chains.delete();
    link_build = '{link_scratch, head_frame, idle_chain};
    link_build_size = '{4, 1, 1};
    link_enq = '{head_frame};
    // two pops before the rounds, one in each round
    for (int i = 0; i < LINK_ROUNDS + 3; i++) begin
      Frame f = new;
      f.queue = POP_QUEUE;
      link_build.push_back(f);
      link_build_size.push_back(1);
      link_enq.push_back(f);
    end
    for (int r = 0; r <= FLOOD_ROUND; r++) begin
      Frame e = new, x = new;
      e.queue = tcont_t'(ENQ_QUEUE + r);
      x.queue = ABORT_TCONT;
      enq_frames.push_back(e);
      abort_chains.push_back(x);
      link_build.push_back(e);
      link_build.push_back(x);
      link_build_size.push_back(2);
      link_build_size.push_back(2);
    end
    answer_worst = '{default: -1};
    answer_at_bound = '{default: 0};
    flood_wait = '{default: -1};
  endfunction

  // The link writes relink the scratch chain to itself, so they change nothing.
  function automatic void scratch_link();
    link_wr   = 1'b1;
    link_from = link_scratch.cells[link_scratch_at];
    link_to   = link_scratch.cells[link_scratch_at + 1];
    link_scratch_at = (link_scratch_at + 1) % (link_scratch.cells.size() - 1);
  endfunction

  function automatic int round_link(int r);
    return r % 2;
  endfunction

  // cycle of the run in which request k of round r is presented, one a cycle
  // in rounds 8 and 9
  function automatic int request_time(int r, int k);
    if (r == FLOOD_ROUND) return 8;
    return r * ROUND_CYCLES + 6 + r % 4 + (r >= 8 ? k : 0);
  endfunction

  function automatic void present_request(int r, int k);
    int pop_link = round_link(r), other = 1 - round_link(r);
    request_sent[k] = cycles;
    case (k)
      REQ_ENQUEUE:   offer_enq(enq_frames[r]);
      REQ_ABORT_FREE: offer_free(abort_chains[r]);
      REQ_LINK_FREE: begin
        start_free(other, popped_frame[other]);
        popped_frame[other] = null;
      end
      REQ_HEAD:  start_peek(other, HEAD_QUEUE);
      default: begin
        reader_queue[pop_link] = POP_QUEUE;
        reader_next[pop_link]  = queued[POP_QUEUE][0];
        issue_pop(pop_link);
        popped_frame[pop_link] = reader_frame[pop_link];
      end
    endcase
  endfunction

  // Answer times of round r so far, -1 while an answer is missing. The two
  // frees are told apart by their sizes, two cells and one.
  function automatic int collect_round(int r);
    int pop_link = round_link(r), other = 1 - round_link(r), unmatched = 0;
    tcont_t q = tcont_t'(ENQ_QUEUE + r);
    answer_wait = '{default: -1};
    if (act_count[q] != 0) answer_wait[REQ_ENQUEUE] = int'(act_last_at[q] - request_sent[REQ_ENQUEUE]);
    if (reader_state[other] != R_HEAD) answer_wait[REQ_HEAD] = int'(head_seen_at[other] - head_sent_at[other]);
    if (reader_state[pop_link] != R_POP) answer_wait[REQ_POP] = int'(pop_seen_at[pop_link] - pop_sent_at[pop_link]);
    for (int i = splice_seen; i < splice_size.size(); i++) begin
      if (splice_size[i] == abort_chains[r].cells.size() && answer_wait[REQ_ABORT_FREE] < 0)
        answer_wait[REQ_ABORT_FREE] = int'(splice_cycle[i] - request_sent[REQ_ABORT_FREE]);
      else if (splice_size[i] == 1 && answer_wait[REQ_LINK_FREE] < 0)
        answer_wait[REQ_LINK_FREE] = int'(splice_cycle[i] - request_sent[REQ_LINK_FREE]);
      else
        unmatched++;
    end
    return unmatched;
  endfunction

  function automatic bit round_answered();
    foreach (answer_wait[k]) if (answer_wait[k] < 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void close_round(int r);
    int idle[REQUESTS] = '{ACT_LATENCY, idle_splice[0], idle_splice[1], HEAD_LATENCY, POP_LATENCY};
    int unmatched = collect_round(r);
    if (unmatched != 0) fail($sformatf("round %0d: %0d splices match no free of the round", r, unmatched));
    if (r != FLOOD_ROUND)
      $display("link_write_run: round %0d, requests %0s from cycle %0d of the run, cycles to the activation %0d, abort free splice %0d, link free splice %0d, head answer %0d, pop answer %0d",
               r, r >= 8 ? "one a cycle" : "together", request_time(r, 0), answer_wait[0], answer_wait[1],
               answer_wait[2], answer_wait[3], answer_wait[4]);
    splice_seen = splice_size.size();
    if (afree_fired_at != request_sent[REQ_ABORT_FREE] || enq_fired_at != request_sent[REQ_ENQUEUE] ||
        done_fired_at[1 - round_link(r)] != request_sent[REQ_LINK_FREE])
      fail($sformatf("round %0d: a request was not accepted in the cycle it was presented", r));
    for (int k = 0; k < REQUESTS; k++) begin
      // Every other request of the round may go first, and each enqueue or
      // free waits in stage C for up to three link writes.
      answer_bound[k] = idle[k] + (REQUESTS - 1) + LINK_STREAK * 3;
      if (r == FLOOD_ROUND) begin
        flood_wait[k] = answer_wait[k];
      end else if (answer_wait[k] < 0) begin
        fail($sformatf("round %0d: no %0s within %0d cycles", r, answer_names[k], ROUND_CYCLES - 6 - r % 4));
      end else begin
        if (answer_wait[k] > answer_worst[k]) answer_worst[k] = answer_wait[k];
        if (answer_wait[k] == answer_bound[k]) answer_at_bound[k]++;
        if (answer_wait[k] > answer_bound[k])
          fail($sformatf("round %0d: %0s after %0d cycles, bound %0d", r, answer_names[k], answer_wait[k],
                         answer_bound[k]));
      end
    end
  endfunction

  function automatic void link_step(inout bit popped);
    int t;
    case (link_phase)
      W_BUILD:
        if (link_build.size() == 0) begin
          link_phase = W_ENQ;
        end else begin
          if (fl_valid) begin
            pop_into(link_build[0]);
            popped = 1'b1;
          end
          if (link_build[0].cells.size() == link_build_size[0]) begin
            link_build[0].desc = make_desc(link_build[0]);
            void'(link_build.pop_front());
            void'(link_build_size.pop_front());
          end
        end

      W_ENQ:
        if (link_enq.size() == 0) link_phase = W_ACTIVE;
        else if (enq_frame == null) offer_enq(link_enq.pop_front());

      W_ACTIVE:
        if (enq_frame == null && active[HEAD_QUEUE] && active[POP_QUEUE]) begin
          link_phase   = W_IDLE;
          idle_step    = 0;
          splice_watch = 1'b1;
          splice_seen  = splice_size.size();
        end

      // idle splice times of a link free and an abort free, the bases of the bounds
      W_IDLE:
        case (idle_step)
          0: begin
            reader_queue[0] = POP_QUEUE;
            reader_next[0]  = queued[POP_QUEUE][0];
            issue_pop(0);
            idle_step = 1;
          end
          1:
            if (reader_state[0] != R_POP) begin
              start_free(0, reader_frame[0]);
              idle_sent = cycles;
              idle_step = 2;
            end
          2:
            if (splice_size.size() > splice_seen) begin
              idle_splice[1] = int'(splice_cycle[splice_seen] - idle_sent);
              splice_seen++;
              offer_free(idle_chain);
              idle_sent = cycles;
              idle_step = 3;
            end
          3:
            if (splice_size.size() > splice_seen) begin
              idle_splice[0] = int'(splice_cycle[splice_seen] - idle_sent);
              splice_seen++;
              reader_queue[1] = POP_QUEUE;
              reader_next[1]  = queued[POP_QUEUE][0];
              issue_pop(1);
              popped_frame[1] = reader_frame[1];
              idle_step = 4;
            end
          default:
            if (reader_state[1] != R_POP && unreported_count == 0) begin
              link_phase      = W_RUN;
              link_from_cycle = cycles;
              link_round      = 0;
              link_scratch_at = 0;
            end
        endcase

      W_RUN: begin
        t = int'(cycles - link_from_cycle);
        if (t % 4 != 3) scratch_link();
        for (int k = 0; k < REQUESTS; k++) if (t == request_time(link_round, k)) present_request(link_round, k);
        if (t == (link_round + 1) * ROUND_CYCLES - 1) begin
          close_round(link_round);
          link_round++;
        end
        if (t == LINK_CYCLES - 1) begin
          link_phase      = W_FLOOD;
          link_from_cycle = cycles + 1;
        end
      end

      // link_wr in every cycle, then quiet until every answer is in
      W_FLOOD: begin
        t = int'(cycles - link_from_cycle);
        if (t < FLOOD_CYCLES) scratch_link();
        for (int k = 0; k < REQUESTS; k++) if (t == request_time(FLOOD_ROUND, k)) present_request(FLOOD_ROUND, k);
        if (t > request_time(FLOOD_ROUND, 0)) void'(collect_round(FLOOD_ROUND));
        if (t == FLOOD_CYCLES + 100 || (t > request_time(FLOOD_ROUND, 0) && round_answered())) begin
          close_round(FLOOD_ROUND);
          link_phase = W_END;
        end
      end

      W_END:
        if (unreported_count == 0 && done_valid == '0 && free_frame == null && enq_frame == null) begin
          list_phase = S_DRAIN;
          phase_time = 0;
        end
      default: ;
    endcase
  endfunction

  function automatic void link_checks();
    string worst = "", flood = "";
    for (int k = 0; k < REQUESTS; k++) begin
      worst = {worst, $sformatf("%0s%0s %0d (bound %0d, reached in %0d rounds)", k == 0 ? "" : ", ", answer_names[k],
                                answer_worst[k], answer_bound[k], answer_at_bound[k])};
      flood = {flood, $sformatf("%0s%0s %0s", k == 0 ? "" : ", ", answer_names[k],
                                flood_wait[k] < 0 ? "none" : $sformatf("%0d", flood_wait[k]))};
    end
    $display("link_write_run: idle splice %0d cycles after an abort free and %0d after a link free",
             idle_splice[0], idle_splice[1]);
    $display("link_write_run: link_wr high unless the cycle of the run is 3 mod 4 for %0d cycles, %0d rounds, worst cycles to the answer: %0s",
             LINK_CYCLES, LINK_ROUNDS, worst);
    $display("link_write_run: link_wr in every cycle for %0d cycles, requests presented in its cycle %0d, cycles to the answer: %0s (not checked)",
             FLOOD_CYCLES, request_time(FLOOD_ROUND, 0), flood);
    if (link_phase != W_END) fail($sformatf("link run stopped in %0s", link_phase.name()));
  endfunction

  // checks and figures at the end of a run
  function automatic void list_checks();
    if (list_kind != LIST_RESET) begin
      if (held_count != CELLS) fail($sformatf("%0d cells came out, expected %0d", held_count, CELLS));
      if (announced != 0) fail($sformatf("%0d cells announced and never popped", announced));
      if (fills_since_reset != pops_since_reset)
        fail($sformatf("%0d fl_fill pulses, %0d cells entered the prefetch and left it", fills_since_reset,
                       pops_since_reset));
      if (order_errors != 0)
        fail($sformatf("%0d cells out of turn or out of list order after the reset", order_errors));
    end
    case (list_kind)
      LIST_RATE: begin
        if (rate_low != 0 || rate_pops != RATE_WINDOW)
          fail($sformatf("%0d cells in %0d cycles, fl_valid low in %0d", rate_pops, RATE_WINDOW, rate_low));
        $display("free_list_rate: %0d cells in cycles %0d to %0d after the init sweep, fl_valid low in %0d, all %0d cells out after %0d cycles, first cell %0s",
                 rate_pops, RATE_START, RATE_START + RATE_WINDOW - 1, rate_low, CELLS, run_pops.size() == CELLS ?
                 pop_at[run_pops[CELLS - 1]] - run_start + 1 : -1, first_parity == 0 ? "even" : "odd");
      end
      LIST_ONE:    one_list_checks();
      LIST_SPLICE: splice_checks();
      LIST_SPARSE: sparse_checks();
      LIST_LINK:   link_checks();
      LIST_FILL:
        $display("free_list_fill: %0d pops and %0d frees in %0d cycles, fl_valid low in %0d, both lists empty %0d times for %0d cycles in all, %0d fl_fill pulses",
                 fill_pops, fill_frees, FILL_CYCLES, fill_low, fill_empty_runs, fill_empty_lists, fills_since_reset);
      default: ;
    endcase
  endfunction

  function automatic int position(int c);
    for (int i = run_origin; i < run_pops.size(); i++) if (run_pops[i] == c) return i;
    return -1;
  endfunction

  // cycles between consecutive pops of cells first to last of the list
  function automatic void gaps(Frame f, int first, int last, output int shortest, output int longest);
    shortest = 1000;
    longest  = 0;
    for (int i = first + 1; i <= last; i++) begin
      int gap = int'(pop_at[f.cells[i]] - pop_at[f.cells[i - 1]]);
      if (gap < shortest) shortest = gap;
      if (gap > longest) longest = gap;
    end
  endfunction

  // No list may refill in the cycle after a splice into it, because the
  // refill copy takes the splice's pointer write a cycle late. The refill of
  // a cell is the cycle before its fl_fill pulse, and the runs that call this
  // know the list of every cell and of every splice.
  int known_list[int];
  int splice_into[$];
  int refill_splices, refill_next_after[4], refill_pairs;

  function automatic void check_refills_after_splices();
    bit refilled_at[2][longint];

    // A list whose read is in flight waits a cycle, so a list never refills
    // in two cycles in a row. This also catches a chain that joined another
    // list than the one the run expects.
    foreach (known_list[c]) refilled_at[known_list[c]][fill_at[c] - 1] = 1'b1;
    foreach (known_list[c])
      if (refilled_at[known_list[c]].exists(fill_at[c] - 2)) begin
        refill_pairs++;
        fail($sformatf("cell %0d refilled in cycle %0d, a cycle after another cell of its list", c, fill_at[c] - 1));
      end

    foreach (splice_into[k]) begin
      longint next_refill = -1;
      int gap;
      if (k >= splice_cycle.size()) break;
      refill_splices++;
      foreach (known_list[c])
        if (known_list[c] == splice_into[k] && fill_at[c] - 1 > splice_cycle[k] &&
            (next_refill < 0 || fill_at[c] - 1 < next_refill))
          next_refill = fill_at[c] - 1;
      if (next_refill < 0) continue;
      gap = int'(next_refill - splice_cycle[k]);
      refill_next_after[gap < 3 ? gap : 3]++;
      if (gap == 1)
        fail($sformatf("list of splice %0d refilled in cycle %0d, the cycle after the splice", k, next_refill));
    end
  endfunction

  function automatic void one_list_checks();
    int a_pos[$], b_pos[$];
    int shortest, longest, tail_short, tail_long, low = 0, turns = 0, both_from, both_to;
    bit from_a[int];

    // every chain leaves whole and in its own order
    foreach (chain_a.cells[i]) a_pos.push_back(position(chain_a.cells[i]));
    foreach (chain_b.cells[i]) b_pos.push_back(position(chain_b.cells[i]));
    for (int i = 1; i < a_pos.size(); i++)
      if (a_pos[i] <= a_pos[i - 1]) fail($sformatf("cell %0d of the first chain out of order", i));
    for (int i = 1; i < b_pos.size(); i++)
      if (b_pos[i] <= b_pos[i - 1]) fail($sformatf("cell %0d of the second chain out of order", i));

    if (splice_size.size() != 2 || splice_size[0] != ONE_CHAIN || splice_size[1] != ONE_SECOND)
      fail($sformatf("%0d splices seen in free_cells, expected chains of %0d and %0d cells", splice_size.size(),
                     ONE_CHAIN, ONE_SECOND));

    known_list.delete();
    foreach (chain_a.cells[i]) known_list[int'(chain_a.cells[i])] = 0;
    foreach (chain_b.cells[i]) known_list[int'(chain_b.cells[i])] = 1;
    splice_into = '{0, 1};
    check_refills_after_splices();

    // one list: one cell every other cycle
    gaps(chain_a, 10, 110, shortest, longest);
    if (shortest != 2 || longest != 2)
      fail($sformatf("one list: %0d to %0d cycles between cells, expected 2", shortest, longest));

    // both lists: one cell a cycle, from the lists in turn
    foreach (chain_a.cells[i]) from_a[int'(chain_a.cells[i])] = 1'b1;
    both_from = b_pos[5];
    both_to   = b_pos[80];
    for (int i = both_from + 1; i <= both_to; i++)
      if (from_a.exists(run_pops[i]) == from_a.exists(run_pops[i - 1])) turns++;
    low = int'(pop_at[run_pops[both_to]] - pop_at[run_pops[both_from]]) - (both_to - both_from);
    if (low != 0 || turns != 0)
      fail($sformatf("both lists: %0d cycles without a cell and %0d cells out of turn", low, turns));

    // the first chain alone again once the second has run out
    gaps(chain_a, ONE_CHAIN - 10, ONE_CHAIN - 1, tail_short, tail_long);
    if (a_pos[ONE_CHAIN - 10] < b_pos[ONE_SECOND - 1])
      fail("the first chain does not outlast the second by 10 cells");
    if (tail_short != 2 || tail_long != 2)
      fail($sformatf("one list again: %0d to %0d cycles between cells, expected 2", tail_short, tail_long));

    $display("free_list_one_list: one list %0d to %0d cycles a cell (cells 10 to 110), both lists %0d cells in %0d cycles, one list again %0d to %0d cycles a cell",
             shortest, longest, both_to - both_from, int'(pop_at[run_pops[both_to]] - pop_at[run_pops[both_from]]),
             tail_short, tail_long);
  endfunction

  // Y must join the list that runs out, and when its splice meets the refill
  // of that list's last cell no cell may be lost or handed out twice
  function automatic void splice_checks();
    int expect_sizes[$];
    int list_first = first_parity, list_of[int], rank_of[int], last_rank[2] = '{-1, -1};
    int out_of_order = 0, other_last, relative;
    cell_t own_last;
    longint refill, splice, accepted;

    expect_sizes = '{8};
    if (splice_list == 0) expect_sizes.push_back(16);
    expect_sizes.push_back(splice_length);
    if (splice_size.size() != expect_sizes.size()) begin
      fail($sformatf("%0d splices seen in free_cells, expected %0d", splice_size.size(), expect_sizes.size()));
      return;
    end
    foreach (expect_sizes[i])
      if (splice_size[i] != expect_sizes[i])
        fail($sformatf("splice %0d added %0d cells to free_cells, expected %0d", i, splice_size[i], expect_sizes[i]));

    // list of every cell: the even and odd cells left after the take, then
    // the chains in the order of their splices
    foreach (chain_z.cells[i]) begin
      list_of[int'(chain_z.cells[i])] = 0;
      rank_of[int'(chain_z.cells[i])] = CELLS + i;
    end
    if (splice_list == 0)
      foreach (chain_z2.cells[i]) begin
        list_of[int'(chain_z2.cells[i])] = 1;
        rank_of[int'(chain_z2.cells[i])] = CELLS + i;
      end
    foreach (chain_y.cells[i]) begin
      list_of[int'(chain_y.cells[i])] = splice_list;
      rank_of[int'(chain_y.cells[i])] = 2 * CELLS + i;
    end
    for (int i = SPLICE_TAKE + 4; i < run_pops.size(); i++) begin
      int c = run_pops[i];
      int l = list_of.exists(c) ? list_of[c] : int'(c % 2 != list_first);
      int r = rank_of.exists(c) ? rank_of[c] : c;
      if (r <= last_rank[l]) out_of_order++;
      last_rank[l] = r;
    end
    if (out_of_order != 0) fail($sformatf("%0d cells out of list order", out_of_order));

    known_list.delete();
    for (int c = 0; c < CELLS; c++) known_list[c] = list_of.exists(c) ? list_of[c] : int'(c % 2 != list_first);
    splice_into = '{0};
    if (splice_list == 0) splice_into.push_back(1);
    splice_into.push_back(splice_list);
    check_refills_after_splices();

    // the refill that takes the last cell of Y's list, and Y's splice
    if (splice_list == 0) begin
      own_last   = chain_z.cells[$];
      other_last = int'(chain_z2.cells[$]);
    end else begin
      own_last   = cell_t'(CELLS - 2 + (1 - list_first));
      other_last = int'(chain_z.cells[$]);
    end
    refill   = fill_at[own_last] - 1;
    splice   = splice_cycle[splice_cycle.size() - 1];
    accepted = splice_path == 0 ? afree_fired_at : done_fired_at[0];
    relative = int'(splice - refill);
    if (accepted != y_offered_at) fail("Y was not accepted in the cycle it was offered");
    if (relative <= 3 && pop_at[chain_y.cells[0]] > pop_at[other_last])
      fail($sformatf("Y spliced %0d cycles from the refill of the last cell of its list left after the other list",
                     relative));

    if (refill_offset[splice_list] < 0) refill_offset[splice_list] = int'(refill - run_start);
    if (free_delay[splice_path] < 0) free_delay[splice_path] = int'(splice - accepted);
    if (relative > -REL_SPAN && relative < REL_SPAN)
      splice_hits[splice_list][splice_path][splice_length == 1 ? 0 : 1][relative + REL_SPAN]++;
    splice_runs++;
  endfunction

  list_kind_t  list_queue_kind[$];
  int          list_queue_arg[$][4];

  function automatic void add_list_run(list_kind_t kind, int p1 = 0, int p2 = 0, int p3 = 0, int p4 = 0);
    int arg[4] = '{p1, p2, p3, p4};
    list_queue_kind.push_back(kind);
    list_queue_arg.push_back(arg);
  endfunction

  // Every kind of splice needs a hit in the cycle after the refill that takes
  // the last cell of its list, when the list is empty with the read in
  // flight. A hit in the cycle of that refill is a fault, because the list
  // must not refill while a free in stage C would splice into its last cell.
  function automatic void splice_summary();
    int same_cycle = 0;
    case_label = "free_list_splice";
    for (int l = 0; l < 2; l++)
      for (int path = 0; path < 2; path++)
        for (int size = 0; size < 2; size++) begin
          int low = REL_SPAN, high = -REL_SPAN, runs = 0;
          string spread = "";
          for (int r = 0; r < 2 * REL_SPAN; r++)
            if (splice_hits[l][path][size][r] != 0) begin
              runs += splice_hits[l][path][size][r];
              if (r - REL_SPAN < low) low = r - REL_SPAN;
              if (r - REL_SPAN > high) high = r - REL_SPAN;
              spread = {spread, $sformatf(" %0d:%0d", r - REL_SPAN, splice_hits[l][path][size][r])};
            end
          $display("free_list_splice: %0s list (%0s cells), %0d-cell chain by %0s: %0d runs, splice %0d to %0d cycles from the refill of the list's last cell, runs at each offset%0s",
                   l == 0 ? "first" : "second", (first_parity == 0) == (l == 0) ? "even" : "odd", size == 0 ? 1 : 3,
                   path == 0 ? "abort free" : "link free", runs, low, high, spread);
          same_cycle += splice_hits[l][path][size][REL_SPAN];
          if (splice_hits[l][path][size][REL_SPAN + 1] == 0)
            fail($sformatf("no %0s-list splice of a %0d-cell chain by %0s in the cycle after the refill of the list's last cell",
                           l == 0 ? "first" : "second", size == 0 ? 1 : 3, path == 0 ? "abort free" : "link free"));
        end
    $display("free_list_splice: %0d splices in the cycle of the refill of their list's last cell", same_cycle);
    if (same_cycle != 0)
      fail($sformatf("%0d splices in the cycle of the refill of their list's last cell", same_cycle));
  endfunction

  task automatic list_run(list_kind_t kind, int p1, int p2, int p3, int p4);
    int guard = 0;
    plan_list(kind, p1, p2, p3, p4);
    while (list_phase != S_DONE && guard < 60000) begin
      list_step();
      cycle();
      guard++;
    end
    if (list_phase != S_DONE) fail($sformatf("stuck in phase %s", list_phase.name()));
    list_checks();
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

    if (selected(list_names[LIST_RATE])) add_list_run(LIST_RATE);
    if (selected(list_names[LIST_ONE])) add_list_run(LIST_ONE);
    if (selected(list_names[LIST_SPLICE]))
      for (int l = 0; l < 2; l++)
        for (int path = 0; path < 2; path++)
          for (int size = 0; size < 2; size++)
            for (int aim = -8; aim <= 5; aim++) add_list_run(LIST_SPLICE, l, size == 0 ? 1 : 3, path, aim);
    if (selected(list_names[LIST_FILL])) add_list_run(LIST_FILL);
    if (selected(list_names[LIST_SPARSE])) add_list_run(LIST_SPARSE);
    if (selected(list_names[LIST_LINK])) add_list_run(LIST_LINK);
    if (list_queue_kind.size() != 0) add_list_run(LIST_RESET);
    foreach (list_queue_kind[i])
      list_run(list_queue_kind[i], list_queue_arg[i][0], list_queue_arg[i][1], list_queue_arg[i][2],
               list_queue_arg[i][3]);
    if (refill_splices != 0)
      $display("free lists: %0d splices of free_list_one_list and free_list_splice checked, the next refill of the list came 2 cycles after the splice in %0d, 3 or more in %0d, 1 in %0d, and %0d refills came a cycle after one of the same list",
               refill_splices, refill_next_after[2], refill_next_after[3], refill_next_after[1], refill_pairs);
    if (splice_runs != 0) begin
      $display("free_list_splice: the last cell of the first list refilled %0d cycles into the run, of the second %0d, splice %0d cycles after an abort free and %0d after a link free",
               refill_offset[0], refill_offset[1], free_delay[0], free_delay[1]);
      splice_summary();
    end
    frd_always = 1'b0;
    if (list_queue_kind.size() != 0) $display("free list runs done at cycle %0d", cycles);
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
