// Link fill of both egress links with the cell manager behind them, one case per run
`timescale 1ns / 1ps

module tb_egress_rates;
  import olt_pkg::*;

  localparam int RD_LATENCY   = 10;
  localparam int MAX_FRAMES   = 1 << 16;
  localparam int FRAME_CELLS  = 24;
  localparam int QUEUES       = 256;
  localparam int SETTLE_WORDS = 1000;
  localparam int MIN_ROUNDS   = 8;

  // Admission keeps RESERVE (64 cells after configuration) free, so the
  // writer never holds more than the rest.
  localparam int CELL_BUDGET = CELLS - 64;

  // At most one IDLE word per 65-byte frame of 19 link words: 19 / 20.
  localparam int BUSY_PERMILLE = 950;

  // Express queues
  localparam int EXPRESS_MAX   = 8;
  localparam int LIGHT_SHARE   = 20;      // 1 / 20 of the link bytes
  localparam int MOVE_POPS     = 4;
  localparam int MOVE_CYCLES   = 40000;
  localparam int JOIN_CYCLES   = 8;
  localparam int RELEASE_WORDS = 8;

  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;

  always #5 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #4 tx_clk = ~tx_clk;
  end

  // Units under test, connected by name as in the top level
  logic              core_rst_n = 1'b0;
  logic [1:0]        tx_rst_n   = 2'b00;
  logic              init_done;
  logic              cfg_req = 1'b0, cfg_we = 1'b0, cfg_ack;
  logic [15:0]       cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0, cfg_rdata;
  logic              fl_valid, fl_fill, fl_pop;
  cell_t             fl_cell;
  logic [11:0]       free_cells;
  logic              link_wr = 1'b0;
  cell_t             link_from = '0, link_to = '0;
  logic              enq_valid = 1'b0, enq_ready;
  tcont_t            enq_queue = '0;
  cell_t             enq_head = '0, enq_tail = '0;
  descriptor_t       enq_desc = '0;
  logic              afree_valid = 1'b0, afree_ready;
  cell_t             afree_head = '0, afree_tail = '0;
  logic [7:0]        afree_count = '0;
  tcont_t            afree_tcont = '0;
  logic              act_valid;
  tcont_t            act_queue;
  logic [1:0]        hd_req, hd_pop, hd_ack, hd_empty;
  tcont_t [1:0]      hd_queue;
  cell_t [1:0]       hd_cell, hd_last, hd_pop_last;
  descriptor_t [1:0] hd_desc;
  logic [1:0]        nx_req, nx_ack;
  cell_t [1:0]       nx_cell, nx_next;
  logic [1:0]        done_valid, done_ready, done_ack, done_empty;
  tcont_t [1:0]      done_queue;
  cell_t [1:0]       done_head, done_last;
  logic [1:0][7:0]   done_count;
  logic              frd_valid, frd_ready = 1'b1;
  freed_update_t     frd;
  logic              buf_rd_en;
  buf_addr_t         buf_rd_addr;
  logic [1:0]        buf_rd_tag;
  logic              buf_rd_valid, buf_rd_corrected, buf_rd_uncorrectable;
  logic [1:0]        buf_rd_tag_out;
  logic [127:0]      buf_rd_data;
  logic [1:0][31:0]  tx_word;
  logic [1:0]        pause_pin = 2'b11, tx_flush_req = '0, tx_flush_ack, trained;
  logic              stat_valid, stat_ready = 1'b1;
  stat_event_t       stat_ev;

  cell_manager cells (.*);
  egress dut (.*);

  int     errors = 0;
  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $time, message);
  endfunction

  // Case
  string  case_name;
  int     lengths [$];
  int     quanta [$];
  int     queues_on [2];
  int     window_words;
  bit     check_share;
  bit     check_ratio;
  bit     check_reads;
  int     max_length;
  tcont_t link_queue [2][QUEUES];
  int     queue_index [TCONTS];
  int     queue_link [TCONTS];
  int     queue_quantum [TCONTS];
  bit     in_case [TCONTS];

  // Queues outside the DRR shares: express queues and queues whose class
  // the scenario changes. Their frames are fed by the scenario and left out
  // of the share checks.
  typedef enum int {FEED_RATE, FEED_BACKLOG, FEED_SCRIPT} feed_t;

  string  scenario = "";
  int     express_on [2];
  tcont_t special_queue [2][EXPRESS_MAX];
  int     specials_on [2];
  bit     special [TCONTS];
  feed_t  feed_mode [TCONTS];
  int     feed_min [TCONTS], feed_max [TCONTS];
  int     feed_hold [TCONTS];
  int     feed_want [TCONTS];
  bit     feed_held [TCONTS];
  longint feed_due [TCONTS];
  bit     word_class [TCONTS];       // express bit of the last T-CONT word written
  bit     queue_class [TCONTS];      // class egress serves the queue in, as seen at the ports
  bit     changes_class [TCONTS];
  int     idle_bound = -1;
  bit     share_subset = 0;
  bit     idle_start = 0;

  function automatic void parse_list(input string text, ref int values [$]);
    int value = 0;
    bit digits = 0;
    values.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte c = i < text.len() ? text[i] : 8'h2C;
      if (c >= "0" && c <= "9") begin
        value  = value * 10 + (c - "0");
        digits = 1;
      end else if (digits) begin
        values.push_back(value);
        value  = 0;
        digits = 0;
      end
    end
  endfunction

  task automatic load_case();
    string path, line, name, length_text, queue_text, quantum_text, check_text, scenario_text;
    int    file, fields, window, stride;
    int    queues [$];
    bit    found = 0;
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "no +case= given");
    if (!$value$plusargs("cases=%s", path)) $fatal(1, "no +cases= given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!found && $fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%s %s %s %s %d %s", name, length_text, queue_text, quantum_text, window, check_text);
      if (fields == 6 && name == case_name) begin
        found = 1;
        parse_list(length_text, lengths);
        parse_list(queue_text, queues);
        parse_list(quantum_text, quanta);
        window_words = window;
        check_share  = check_text == "share";
        check_ratio  = check_text == "ratio";
        check_reads  = check_text == "reads";
        if (check_text != "share" && check_text != "ratio" && check_text != "busy" && check_text != "reads")
          $fatal(1, "case %s: check %s", name, check_text);
        // An input that runs out before the seventh field gives -1 here.
        if ($sscanf(line, "%s %s %s %s %s %s %s", name, length_text, queue_text, quantum_text, scenario_text, check_text,
                    scenario_text) == 7)
          scenario = scenario_text;
      end
    end
    $fclose(file);
    if (!found) $fatal(1, "case %s not in %s", case_name, path);
    if (queues.size() == 1) queues.push_back(queues[0]);
    if (lengths.size() == 0 || quanta.size() == 0 || queues.size() != 2 || queues[0] < (scenario == "lone" ? 0 : 1) ||
        queues[0] > QUEUES || queues[1] < 0 || queues[1] > QUEUES)
      $fatal(1, "case %s is malformed", case_name);
    queues_on[0] = queues[0];
    queues_on[1] = queues[1];
    max_length = 0;
    foreach (lengths[i]) if (lengths[i] > max_length) max_length = lengths[i];
    if (max_length > FRAME_CELLS * CELL_BYTES) $fatal(1, "case %s: frames over %0d bytes", case_name, FRAME_CELLS * CELL_BYTES);

    // Queues spread over the PON ports, link 1 with the quanta turned by one.
    // Above 64 queues a link gets every other T-CONT, so 256 on each link
    // take all 512.
    for (int q = 0; q < TCONTS; q++) in_case[q] = 0;
    stride = queues[0] <= 16 && queues[1] <= 16 ? 32 : queues[0] <= 64 && queues[1] <= 64 ? 8 : 2;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < queues_on[l]; i++) begin
        tcont_t q = stride == 2 ? tcont_t'(2 * i + l) : tcont_t'(stride * i + stride / 4 * l + 3);
        link_queue[l][i]  = q;
        in_case[q]        = 1;
        queue_index[q]    = i;
        queue_link[q]     = l;
        queue_quantum[q]  = quanta[(i + l) % quanta.size()];
      end

    for (int q = 0; q < TCONTS; q++) begin
      special[q]       = 0;
      word_class[q]    = 0;
      queue_class[q]   = 0;
      changes_class[q] = 0;
      feed_want[q]     = 0;
      feed_held[q]     = 0;
    end
    for (int l = 0; l < 2; l++) begin
      express_on[l]  = 0;
      specials_on[l] = 0;
    end
    case (scenario)
      "": ;
      "light":
        for (int l = 0; l < 2; l++) if (queues_on[l] > 0) add_special(l, 1, FEED_RATE, 65, 1518, 0);
      "turns":
        for (int l = 0; l < 2; l++) if (queues_on[l] > 0) repeat (3) add_special(l, 1, FEED_SCRIPT, 65, 1518, 0);
      "pending": begin
        add_special(0, 1, FEED_SCRIPT, 65, 65, 0);
        add_special(0, 0, FEED_SCRIPT, 1518, 1518, 0);
        if (queues_on[1] > 0) add_special(1, 1, FEED_SCRIPT, 65, 65, 0);
        idle_bound = 0;
      end
      "lone":
        for (int l = 0; l < 2; l++) add_special(l, 1, FEED_BACKLOG, 65, 65, CELLS);
      "drain":
        for (int l = 0; l < 2; l++) if (queues_on[l] > 0) repeat (4) add_special(l, 1, FEED_SCRIPT, 65, 65, 0);
      "classes": begin
        add_special(0, 0, FEED_BACKLOG, 65, 65, 16);
        share_subset = 1;
      end
      "idle":
        idle_start = 1;
      default: $fatal(1, "case %s: scenario %s", case_name, scenario);
    endcase
  endtask

  // Special queues take the highest T-CONTs that the case leaves free.
  function automatic void add_special(input int l, input bit express, input feed_t mode, input int shortest,
                                      input int longest, input int hold);
    int q = TCONTS - 1;
    while (q >= 0 && in_case[q]) q--;
    if (q < 0 || specials_on[l] == EXPRESS_MAX) $fatal(1, "case %s: no T-CONT left for a special queue", case_name);
    special_queue[l][specials_on[l]++] = tcont_t'(q);
    if (express) express_on[l]++;
    in_case[q]       = 1;
    special[q]       = 1;
    queue_link[q]    = l;
    queue_index[q]   = -1;
    queue_quantum[q] = 1;
    word_class[q]    = express;
    queue_class[q]   = express;
    changes_class[q] = scenario == "classes";
    feed_mode[q]     = mode;
    feed_min[q]      = shortest;
    feed_max[q]      = longest;
    feed_hold[q]     = hold;
    feed_due[q]      = 0;
  endfunction

  function automatic bit link_used(input int l);
    return queues_on[l] + specials_on[l] > 0;
  endfunction

  function automatic string list_text(input int values [$]);
    string text = "";
    foreach (values[i]) text = {text, i == 0 ? "" : ",", $sformatf("%0d", values[i])};
    return text;
  endfunction

  function automatic int quantum_bytes(input int field);
    return CELL_BYTES * (field == 0 ? 1 : field);
  endfunction

  // Frames
  typedef enum int {F_NONE, F_BUILD, F_WAIT, F_QUEUED, F_POPPED, F_FREED} frame_state_t;

  frame_state_t frame_state [MAX_FRAMES];
  tcont_t       frame_queue [MAX_FRAMES];
  int           frame_len   [MAX_FRAMES];
  int           frame_cells [MAX_FRAMES];
  int           frame_seq   [MAX_FRAMES];
  cell_t        frame_cell  [MAX_FRAMES][FRAME_CELLS];
  int           frame_reads [MAX_FRAMES];
  longint       frame_enq_cycle [MAX_FRAMES];
  bit           frame_received [MAX_FRAMES];
  bit           frame_pop_answered [MAX_FRAMES];
  bit           frame_class [MAX_FRAMES];     // class it was taken in
  bit           frame_held [MAX_FRAMES];
  longint       frame_read_cycle [MAX_FRAMES][4];   // the last four reads
  int           next_id = 1;

  int     queue_seq [TCONTS];
  int     cm_queue [TCONTS][$];      // in the cell manager's queue, oldest first
  int     link_order [TCONTS][$];    // not yet seen on the link, oldest first
  longint queued_bytes [TCONTS];     // built or queued, not yet dequeued
  int     frames_built = 0, frames_received = 0;

  function automatic logic [7:0] pattern(input int id, input int k);
    int v = id * 167 + k * 13 + (k >> 7) * 101;
    return 8'(v ^ (v >> 8));
  endfunction

  function automatic descriptor_t describe(input int id);
    descriptor_t d;
    d          = '0;
    d.color    = color_t'(id % 3);
    d.src_port = frame_queue[id][8:6];
    d.port_id  = {frame_queue[id][5:0], 6'(frame_seq[id])};
    d.length   = frame_len_t'(frame_len[id]);
    return d;
  endfunction

  // Cells
  typedef enum int {C_FREE, C_USED} cell_state_t;

  cell_state_t  cell_state [CELLS];
  int           cell_frame [CELLS];
  int           cells_in_use = 0;
  longint       cells_freed = 0;
  longint       freed_per_tcont [TCONTS];
  logic [127:0] buffer_mem [CELLS * CELL_WORDS];

  // Words up to the frame's last word are written, that word zero-padded, and
  // later words of its last cell keep whatever an older frame left there.
  function automatic void write_cell(input int id, input int index, input cell_t cell_index);
    for (int w = 0; w < CELL_WORDS; w++) begin
      int first = index * CELL_BYTES + w * WORD_BYTES;
      logic [127:0] word;
      if (first >= frame_len[id]) break;
      for (int b = 0; b < WORD_BYTES; b++)
        word[127 - 8*b -: 8] = first + b < frame_len[id] ? pattern(id, first + b) : 8'h00;
      buffer_mem[{cell_index, 2'(w)}] = word;
    end
  endfunction

  // Write engine side: cells from the prefetch one at a time, at most three
  // in a row, each linked behind the chain in the cycle after its pop, then
  // the enqueue
  bit     writer_on = 0;
  bit     writer_blocked = 0;
  int     build_id = 0;
  int     build_taken = 0;
  int     next_length = 0;
  cell_t  build_tail;
  logic   want_cell = 1'b0;
  int     enq_pending [$];
  longint enq_due [$];
  int     enq_current = 0;
  bit     normal_feed_on = 1;
  int     feed_pauses = 0;
  int     queued_frames [TCONTS];
  int     special_length [TCONTS];
  longint feed_at [TCONTS];
  int     held_ids [$];
  longint held_at [$];

  // The write engine grants the free list at most three times in a row.
  int     pop_run = 0;

  assign fl_pop = fl_valid && want_cell && pop_run < 3;

  always @(posedge core_clk) pop_run <= fl_pop ? pop_run + 1 : 0;

  function automatic int pick_length();
    return lengths[$urandom_range(0, lengths.size() - 1)];
  endfunction

  // The queue with the fewest bytes for its quantum gets the next frame.
  function automatic int pick_queue();
    int     best = -1;
    longint best_bytes, bytes;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < queues_on[l]; i++) begin
        tcont_t q = link_queue[l][i];
        bytes = queued_bytes[q] * 4096 / quantum_bytes(queue_quantum[q]);
        if (best < 0 || bytes < best_bytes) begin
          best       = q;
          best_bytes = bytes;
        end
      end
    return best;
  endfunction

  // A special queue that wants a frame and has room gets it first, the one
  // with the fewest queued bytes among several. Express frames skip the
  // reserve as in admission, so scripted and rated ones may use every cell.
  function automatic int pick_special();
    int best = -1;
    for (int l = 0; l < 2; l++)
      for (int j = 0; j < specials_on[l]; j++) begin
        tcont_t q = special_queue[l][j];
        int     budget = feed_mode[q] == FEED_BACKLOG ? CELL_BUDGET : CELLS;
        bit     due;
        case (feed_mode[q])
          FEED_RATE:    due = cycle >= feed_due[q] && queued_frames[q] < 8;
          FEED_BACKLOG: due = feed_hold[q] == CELLS || queued_frames[q] < feed_hold[q];
          default:      due = feed_want[q] > 0;
        endcase
        if (!due) continue;
        if (special_length[q] == 0) special_length[q] = $urandom_range(feed_min[q], feed_max[q]);
        if (cells_in_use + (special_length[q] + CELL_BYTES - 1) / CELL_BYTES <= budget &&
            (best < 0 || queued_bytes[q] < queued_bytes[best]))
          best = q;
      end
    return best;
  endfunction

  function automatic void begin_frame(input int q, input int len);
    int n = (len + CELL_BYTES - 1) / CELL_BYTES;
    build_id    = next_id++;
    build_taken = 0;
    frame_state[build_id] = F_BUILD;
    frame_queue[build_id] = tcont_t'(q);
    frame_len[build_id]   = len;
    frame_cells[build_id] = n;
    frame_seq[build_id]   = queue_seq[q]++;
    frame_reads[build_id] = 0;
    frame_received[build_id] = 0;
    frame_pop_answered[build_id] = 0;
    frame_class[build_id] = 0;
    frame_held[build_id]  = 0;
    queued_bytes[q] += len;
    queued_frames[q]++;
    link_order[q].push_back(build_id);
    frames_built++;
  endfunction

  always @(posedge core_clk) begin
    link_wr <= 1'b0;

    if (fl_pop) begin
      automatic cell_t c = fl_cell;
      if (cell_state[c] != C_FREE) fail($sformatf("free list hands out cell %0d of frame %0d", c, cell_frame[c]));
      cell_state[c] = C_USED;
      cell_frame[c] = build_id;
      cells_in_use++;
      write_cell(build_id, build_taken, c);
      if (build_taken > 0) begin
        link_wr   <= 1'b1;
        link_from <= build_tail;
        link_to   <= c;
      end
      frame_cell[build_id][build_taken] = c;
      build_taken++;
      build_tail = c;
      if (build_taken == frame_cells[build_id]) begin
        frame_state[build_id] = F_WAIT;
        if (frame_held[build_id]) begin
          held_ids.push_back(build_id);
          held_at.push_back(feed_at[frame_queue[build_id]] > cycle + 2 ? feed_at[frame_queue[build_id]] : cycle + 2);
        end else begin
          enq_pending.push_back(build_id);
          enq_due.push_back(cycle + 2);
        end
        build_id = 0;
      end
    end

    writer_blocked = 0;
    if (build_id == 0 && writer_on) begin
      automatic int q, len, n;
      q = specials_on[0] + specials_on[1] > 0 && next_id < MAX_FRAMES ? pick_special() : -1;
      if (q >= 0) begin
        len = special_length[q];
        special_length[q] = 0;
        begin_frame(q, len);
        if (feed_mode[q] == FEED_SCRIPT) begin
          feed_want[q]--;
          frame_held[build_id] = feed_held[q];
        end
        if (feed_mode[q] == FEED_RATE) feed_due[q] = cycle + LIGHT_SHARE * (4 * ((len + 3) / 4) + 8) / 5;
      end else if (queues_on[0] + queues_on[1] == 0 || !normal_feed_on || feed_pauses > 0) begin
        writer_blocked = 1;
      end else begin
        // The length is drawn once, so a long frame is not traded for a short one while the buffer is full.
        if (next_length == 0) next_length = pick_length();
        q   = pick_queue();
        len = next_length;
        n   = (len + CELL_BYTES - 1) / CELL_BYTES;
        if (next_id >= MAX_FRAMES) begin
          writer_blocked = 1;
        end else if (cells_in_use + n > CELL_BUDGET) begin
          writer_blocked = 1;
        end else begin
          next_length = 0;
          begin_frame(q, len);
        end
      end
    end

    want_cell <= build_id != 0;
  end

  function automatic int held_due();
    foreach (held_ids[h]) if (held_at[h] <= cycle) return h;
    return -1;
  endfunction

  // Enqueue requests, in order of completion, and held frames at their cycle
  always @(posedge core_clk) begin
    if (enq_valid && enq_ready) begin
      automatic int id = enq_current;
      automatic tcont_t q = frame_queue[id];
      frame_state[id]     = F_QUEUED;
      frame_enq_cycle[id] = cycle;
      cm_queue[q].push_back(id);
      enq_current = 0;
    end
    if (enq_current == 0 && held_due() >= 0) begin
      automatic int h = held_due();
      automatic int id = held_ids[h];
      held_ids.delete(h);
      held_at.delete(h);
      enq_current = id;
      enq_valid  <= 1'b1;
      enq_queue  <= frame_queue[id];
      enq_head   <= frame_cell[id][0];
      enq_tail   <= frame_cell[id][frame_cells[id] - 1];
      enq_desc   <= describe(id);
    end else if (enq_current == 0 && enq_pending.size() > 0 && enq_due[0] <= cycle) begin
      automatic int id = enq_pending.pop_front();
      void'(enq_due.pop_front());
      enq_current = id;
      enq_valid  <= 1'b1;
      enq_queue  <= frame_queue[id];
      enq_head   <= frame_cell[id][0];
      enq_tail   <= frame_cell[id][frame_cells[id] - 1];
      enq_desc   <= describe(id);
    end else if (enq_current == 0) begin
      enq_valid <= 1'b0;
    end
  end

  // Cell manager answers
  // A queue is held active by egress from its activation to the answer that
  // reports it empty. An enqueue and a dequeue that meet in the cell manager
  // may go either way, so an empty answer can leave a frame that was enqueued
  // within a few cycles of the request, which then raises its own activation.
  localparam int MEET_CYCLES = 16;

  bit     queue_active [TCONTS];
  bit     emptied_in_window [TCONTS];
  longint emptied_cycle [TCONTS];
  bit     measuring = 0;

  function automatic void check_head(input int l, input tcont_t q, input bit check_last);
    int id;
    if (cm_queue[q].size() == 0) begin
      fail($sformatf("link %0d head answer for empty queue %0d", l, q));
      return;
    end
    id = cm_queue[q][0];
    if (hd_cell[l] != frame_cell[id][0] || hd_desc[l] != describe(id))
      fail($sformatf("link %0d head answer for queue %0d: cell %0d, desc %h, expected frame %0d at cell %0d, desc %h",
                     l, q, hd_cell[l], hd_desc[l], id, frame_cell[id][0], describe(id)));
    if (check_last && hd_last[l] != frame_cell[id][frame_cells[id] - 1])
      fail($sformatf("link %0d head answer for queue %0d: last cell %0d, expected %0d",
                     l, q, hd_last[l], frame_cell[id][frame_cells[id] - 1]));
  endfunction

  function automatic void queue_emptied(input int l, input tcont_t q, input longint request_cycle);
    queue_active[q]  = 0;
    emptied_cycle[q] = cycle;
    if (measuring) emptied_in_window[q] = 1;
    foreach (cm_queue[q][i])
      if (frame_enq_cycle[cm_queue[q][i]] + MEET_CYCLES < request_cycle)
        fail($sformatf("link %0d: queue %0d answered empty with frame %0d queued since cycle %0d",
                       l, q, cm_queue[q][i], frame_enq_cycle[cm_queue[q][i]]));
  endfunction

  function automatic void dequeue(input int l, input tcont_t q, input int id);
    if (cm_queue[q].size() == 0 || cm_queue[q][0] != id) begin
      fail($sformatf("link %0d dequeues frame %0d, not the head of queue %0d", l, id, q));
      return;
    end
    void'(cm_queue[q].pop_front());
    queued_bytes[q] -= frame_len[id];
    queued_frames[q]--;
  endfunction

  function automatic void free_frame(input int l, input int id);
    int words = (frame_len[id] + WORD_BYTES - 1) / WORD_BYTES;
    tcont_t q = frame_queue[id];
    if (done_queue[l] != q || done_head[l] != frame_cell[id][0] ||
        done_last[l] != frame_cell[id][frame_cells[id] - 1] || done_count[l] != 8'(frame_cells[id]))
      fail($sformatf("link %0d free of frame %0d: queue %0d, head %0d, last %0d, count %0d", l, id,
                     done_queue[l], done_head[l], done_last[l], done_count[l]));
    if (frame_reads[id] != words)
      fail($sformatf("link %0d frees frame %0d after %0d of its %0d reads", l, id, frame_reads[id], words));
    for (int c = 0; c < frame_cells[id]; c++) cell_state[frame_cell[id][c]] = C_FREE;
    cells_in_use -= frame_cells[id];
    cells_freed += frame_cells[id];
    freed_per_tcont[q] += frame_cells[id];
    frame_state[id] = F_FREED;
  endfunction

  int     answer_min [2][2];          // [peek or pop][link], shortest answer in cycles
  longint request_cycle [2];
  bit     request_open [2], request_pop [2];
  tcont_t request_queue [2];
  int     answered_frame [TCONTS];
  int     popped [2][$];
  int     done_owed [2][$];

  // Classes at the cell manager ports
  // A class write takes effect at the queue's next visit or turn, where it
  // leaves its list and joins the other one without a head frame, so its next
  // request is a head request. Until that request its frames are counted in
  // the old class.
  bit     move_pending [TCONTS];
  longint move_cycle [TCONTS];
  int     move_pops [TCONTS];
  int     moves_seen = 0;
  longint longest_move = 0;

  // Strict priority: between the answer that names an express queue's head
  // and that queue's next pop, at most one normal frame is popped on its
  // link, the one that DRR may take in the cycle the head becomes known.
  bit     head_known [TCONTS];
  longint known_cycle [TCONTS];
  int     normal_pops_seen [TCONTS];
  int     most_normal_pops [2];
  int     express_pops [2];

  // Turns: a queue that joins the express list must wait for every express
  // queue that was in the list before it. Joins within JOIN_CYCLES of each
  // other may reach the list in either order, and the order is forgotten
  // while a link is paused, because the paused laps may rotate the list.
  bit     in_express_list [TCONTS];
  longint join_cycle [TCONTS];
  bit     ahead [TCONTS][EXPRESS_MAX];
  bit     waited [TCONTS];
  int     turns_checked [2];
  longint turn_reset_until [2];

  // Frames queued in the express class when a pause ends, which must all be
  // popped before any normal frame
  int     release_left [2];
  bit     frame_at_release [MAX_FRAMES];
  int     release_checks = 0;

  // Exact DRR model of the pending case: quanta at least the frame, so each
  // round is a run of pops of one queue.
  bit     model_drr = 0;
  longint model_deficit [TCONTS];
  int     last_normal [2];
  longint last_normal_pop [2], normal_pop_gap [2];
  bit     last_pop_pending [2], next_take_pending [2];
  int     normal_pops [2];
  longint last_pop_answer [2];
  longint act_cycle [TCONTS];
  longint first_act_cycle [TCONTS];
  bit     peeked [TCONTS];
  int     first_pop [2];
  longint first_pop_cycle [2];

  // A changed queue takes no extra rounds. Between two takes of a backlogged
  // normal queue r, r got k quanta with k Q_r < L + Q_r (its deficit after a
  // take is under Q_r), and the changed queue c got at most k + 1 per stretch
  // in DRR. c brings less than L_c + Q_c of deficit into the first stretch and
  // none into later ones.
  longint changed_bytes [QUEUES];
  int     changed_stretches [QUEUES];
  bit     interval_on [QUEUES];
  real    worst_interval = 0.0;
  int     intervals_checked = 0;

  function automatic tcont_t changed_queue();
    return special_queue[0][0];
  endfunction

  function automatic void join_express(input int l, input tcont_t q, input bit order_known);
    in_express_list[q] = 1;
    join_cycle[q]      = cycle;
    waited[q]          = 0;
    for (int j = 0; j < specials_on[l]; j++) begin
      tcont_t r = special_queue[l][j];
      ahead[q][j] = order_known && r != q && in_express_list[r] && queue_class[r] && join_cycle[r] + JOIN_CYCLES < cycle;
      if (ahead[q][j]) waited[q] = 1;
    end
  endfunction

  function automatic void leave_express(input int l, input tcont_t q);
    int k = 0;
    in_express_list[q] = 0;
    for (int j = 0; j < specials_on[l]; j++) if (special_queue[l][j] == q) k = j;
    for (int j = 0; j < specials_on[l]; j++) ahead[special_queue[l][j]][k] = 0;
  endfunction

  function automatic void class_written(input tcont_t q, input bit express);
    word_class[q]   = express;
    move_pending[q] = 1;
    move_cycle[q]   = cycle;
    move_pops[q]    = 0;
    head_known[q]   = 0;
  endfunction

  function automatic void class_moved(input int l, input tcont_t q);
    queue_class[q]  = word_class[q];
    move_pending[q] = 0;
    moves_seen++;
    if (cycle - move_cycle[q] > longest_move) longest_move = cycle - move_cycle[q];
    if (queue_class[q]) begin
      join_express(l, q, 0);
    end else begin
      leave_express(l, q);
      for (int i = 0; i < queues_on[l]; i++) changed_stretches[i]++;
    end
  endfunction

  function automatic void mark_release(input int l);
    release_left[l] = 0;
    for (int j = 0; j < specials_on[l]; j++) begin
      tcont_t q = special_queue[l][j];
      if (queue_class[q] && !move_pending[q])
        foreach (cm_queue[q][k]) begin
          frame_at_release[cm_queue[q][k]] = 1;
          release_left[l]++;
        end
    end
    if (release_left[l] > 0) release_checks++;
  endfunction

  function automatic void on_peek(input int l, input tcont_t q);
    peeked[q] = 1;
    if (move_pending[q]) class_moved(l, q);
  endfunction

  function automatic void on_pop(input int l, input tcont_t q, input int id);
    frame_class[id] = queue_class[q];
    if (move_pending[q]) move_pops[q]++;
    if (move_pending[q] && move_pops[q] == MOVE_POPS + 1)
      fail($sformatf("class change of queue %0d ignored: %0d frames taken in the old class since the write at cycle %0d",
                     q, move_pops[q], move_cycle[q]));

    if (queue_class[q]) begin
      for (int j = 0; j < specials_on[l]; j++)
        if (ahead[q][j])
          fail($sformatf("link %0d express queue %0d takes a turn ahead of queue %0d, which joined before it", l, q,
                         special_queue[l][j]));
      if (waited[q]) turns_checked[l]++;
      head_known[q] = 0;
      leave_express(l, q);
      express_pops[l]++;
      if (frame_at_release[id]) release_left[l]--;
      return;
    end

    for (int j = 0; j < specials_on[l]; j++) begin
      tcont_t r = special_queue[l][j];
      if (!head_known[r]) continue;
      normal_pops_seen[r]++;
      if (normal_pops_seen[r] > most_normal_pops[l]) most_normal_pops[l] = normal_pops_seen[r];
      if (normal_pops_seen[r] == 2)
        fail($sformatf("link %0d takes %0d normal frames while the head of express queue %0d is known since cycle %0d",
                       l, normal_pops_seen[r], r, known_cycle[r]));
    end
    if (release_left[l] > 0)
      fail($sformatf("link %0d takes normal frame %0d of queue %0d before the %0d express frames queued at the release",
                     l, id, q, release_left[l]));

    if (special[q]) begin
      if (changes_class[q])
        for (int i = 0; i < queues_on[l]; i++) changed_bytes[i] += frame_len[id];
      return;
    end

    if (model_drr) begin
      if (last_normal[l] >= 0 && last_normal[l] != q && model_deficit[last_normal[l]] >= max_length)
        fail($sformatf("DRR deficit of queue %0d: its round ended with %0d bytes, enough for its next head",
                       last_normal[l], model_deficit[last_normal[l]]));
      if (last_normal[l] != q) model_deficit[q] += quantum_bytes(queue_quantum[q]);
      model_deficit[q] -= frame_len[id];
      if (model_deficit[q] < 0)
        fail($sformatf("DRR deficit of queue %0d: frame %0d of %0d bytes taken with %0d bytes", q, id, frame_len[id],
                       model_deficit[q] + frame_len[id]));
      last_pop_pending[l] = model_deficit[q] < CELL_BYTES;
      if (model_deficit[q] >= max_length) begin
        next_take_pending[l] = model_deficit[q] - max_length < CELL_BYTES;
      end else begin
        automatic tcont_t other = link_queue[l][queue_index[q] == 0 ? 1 : 0];
        next_take_pending[l] = model_deficit[other] + quantum_bytes(queue_quantum[other]) - max_length < CELL_BYTES;
      end
      last_normal[l] = q;
    end
    normal_pop_gap[l]  = cycle - last_normal_pop[l];
    last_normal_pop[l] = cycle;
    normal_pops[l]++;

    if (scenario == "classes") begin
      automatic int     i = queue_index[q];
      automatic tcont_t c = changed_queue();
      if (interval_on[i]) begin
        automatic longint k_max = (max_length + quantum_bytes(queue_quantum[q]) - 1) / quantum_bytes(queue_quantum[q]);
        automatic longint q_c   = quantum_bytes(queue_quantum[c]);
        automatic longint bound = (k_max + changed_stretches[i]) * q_c + feed_max[c] + q_c - 1;
        intervals_checked++;
        if (real'(changed_bytes[i]) / real'(bound) > worst_interval) worst_interval = real'(changed_bytes[i]) / real'(bound);
        if (changed_bytes[i] > bound)
          fail($sformatf("link %0d queue %0d takes %0d normal bytes between two takes of queue %0d, bound %0d", l, c,
                         changed_bytes[i], q, bound));
      end
      changed_bytes[i]  = 0;
      changed_stretches[i] = !queue_class[c];
      interval_on[i]    = 1;
    end
  endfunction

  function automatic void on_answer(input int l, input tcont_t q, input bit pop, input bit empty);
    if (pop) last_pop_answer[l] = cycle;
    if (empty) begin
      if (model_drr) model_deficit[q] = 0;
      if (!special[q] && scenario == "classes") interval_on[queue_index[q]] = 0;
      return;
    end
    if (queue_class[q] && !move_pending[q]) begin
      head_known[q]       = 1;
      known_cycle[q]      = cycle;
      normal_pops_seen[q] = 0;
      if (pop) join_express(l, q, 1);
    end
  endfunction

  function automatic void on_activation(input tcont_t q);
    int l = queue_link[q];
    act_cycle[q] = cycle;
    if (first_act_cycle[q] < 0) first_act_cycle[q] = cycle;
    if (!special[q]) return;
    queue_class[q]  = word_class[q];
    move_pending[q] = 0;
    if (queue_class[q]) join_express(l, q, 1);
  endfunction

  // Reads, requests and answers of both links, then activations, in this
  // order within an edge
  bit pause_seen [2] = '{1, 1};

  always @(posedge core_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (pause_seen[l] && !pause_pin[l]) turn_reset_until[l] = cycle + 2 * JOIN_CYCLES;
      pause_seen[l] = pause_pin[l];
      if (pause_pin[l] || cycle < turn_reset_until[l])
        for (int j = 0; j < specials_on[l]; j++)
          for (int k = 0; k < EXPRESS_MAX; k++) ahead[special_queue[l][j]][k] = 0;

      if (buf_rd_en && buf_rd_tag == 2'(l)) begin
        automatic cell_t c = buf_rd_addr[13:2];
        automatic int id = cell_frame[c];
        if (cell_state[c] != C_USED || id == 0 || frame_state[id] < F_QUEUED || frame_state[id] > F_POPPED)
          fail($sformatf("link %0d reads word %0d of cell %0d, which no queued frame holds", l, buf_rd_addr[1:0], c));
        else
          frame_read_cycle[id][frame_reads[id] % 4] = cycle;
          frame_reads[id]++;
      end

      if (hd_req[l]) begin
        automatic tcont_t q = hd_queue[l];
        if (request_open[l]) fail($sformatf("link %0d head request with one outstanding", l));
        request_open[l]  = 1;
        request_cycle[l] = cycle;
        request_queue[l] = q;
`ifdef RATES_OLD_PORTS
        request_pop[l]   = 0;
`else
        request_pop[l]   = hd_pop[l];
`endif
        if (!in_case[q] || queue_link[q] != l) fail($sformatf("link %0d head request for queue %0d", l, q));
        else if (!queue_active[q]) fail($sformatf("link %0d head request for queue %0d, not active", l, q));
        else if (request_pop[l]) begin
          automatic int id = answered_frame[q];
          if (id == 0 || cm_queue[q].size() == 0 || cm_queue[q][0] != id)
            fail($sformatf("link %0d pops queue %0d, whose head is not frame %0d of its last answer", l, q, id));
          else if (hd_pop_last[l] != frame_cell[id][frame_cells[id] - 1])
            fail($sformatf("link %0d pops frame %0d with last cell %0d, not %0d", l, id, hd_pop_last[l],
                           frame_cell[id][frame_cells[id] - 1]));
          // The free may reach the cell manager before the pop is answered.
          if (id != 0) begin
            if (first_pop[l] == 0) begin
              first_pop[l]       = id;
              first_pop_cycle[l] = cycle;
            end
            frame_state[id] = F_POPPED;
            popped[l].push_back(id);
            on_pop(l, q, id);
          end
        end else begin
          on_peek(l, q);
        end
      end

      if (hd_ack[l]) begin
        automatic tcont_t q = request_queue[l];
        automatic int latency = int'(cycle - request_cycle[l]);
        if (!request_open[l]) fail($sformatf("link %0d head answer without a request", l));
        request_open[l] = 0;
        if (latency < answer_min[request_pop[l]][l]) answer_min[request_pop[l]][l] = latency;
        if (request_pop[l]) begin
          frame_pop_answered[answered_frame[q]] = 1;
          dequeue(l, q, answered_frame[q]);
          if (hd_empty[l]) begin
            queue_emptied(l, q, request_cycle[l]);
            answered_frame[q] = 0;
          end else begin
            check_head(l, q, 1);
            answered_frame[q] = cm_queue[q].size() > 0 ? cm_queue[q][0] : 0;
          end
          on_answer(l, q, 1, hd_empty[l]);
        end else begin
`ifdef RATES_OLD_PORTS
          check_head(l, q, 0);
`else
          if (hd_empty[l]) fail($sformatf("link %0d peek of queue %0d answered empty", l, q));
          check_head(l, q, 1);
`endif
          answered_frame[q] = cm_queue[q].size() > 0 ? cm_queue[q][0] : 0;
          on_answer(l, q, 0, hd_empty[l]);
        end
      end

      if (done_valid[l] && done_ready[l]) begin
        int id;
`ifdef RATES_OLD_PORTS
        // the done dequeues and frees in one operation
        automatic tcont_t q = done_queue[l];
        id = cm_queue[q].size() > 0 ? cm_queue[q][0] : 0;
        dequeue(l, q, id);
        frame_state[id] = F_POPPED;
        done_owed[l].push_back(int'(q));
        done_owed[l].push_back(int'(cycle));
`else
        if (popped[l].size() == 0) begin
          fail($sformatf("link %0d frees a chain it never popped", l));
          id = 0;
        end else begin
          id = popped[l].pop_front();
          // The pop reads the next pointer of the last cell, which a splice behind the free rewrites.
          if (!frame_pop_answered[id]) fail($sformatf("link %0d frees frame %0d before its pop is answered", l, id));
        end
`endif
        if (id != 0) free_frame(l, id);
      end

`ifdef RATES_OLD_PORTS
      if (done_ack[l]) begin
        tcont_t q;
        longint accepted;
        if (done_owed[l].size() < 2) begin
          fail($sformatf("link %0d done answer without a done", l));
        end else begin
          q        = tcont_t'(done_owed[l].pop_front());
          accepted = longint'(done_owed[l].pop_front());
          if (done_empty[l]) queue_emptied(l, q, accepted);
        end
      end
`endif
    end

    if (act_valid) begin
      automatic tcont_t q = act_queue;
      if (!in_case[q]) fail($sformatf("activation of queue %0d outside the case", q));
      else if (queue_active[q]) fail($sformatf("activation of queue %0d, which egress holds active", q));
      else if (emptied_cycle[q] == cycle) fail($sformatf("activation of queue %0d in the cycle of its empty answer", q));
      else if (cm_queue[q].size() == 0) fail($sformatf("activation of empty queue %0d", q));
      queue_active[q] = 1;
      on_activation(q);
    end
  end

  // Buffer with the read latency of the shared buffer
  logic [RD_LATENCY-1:0]        pipe_valid = '0;
  logic [RD_LATENCY-1:0][1:0]   pipe_tag;
  logic [RD_LATENCY-1:0][127:0] pipe_data;
  longint                       reads_seen = 0;

  always @(posedge core_clk) begin
    logic [127:0] word;
    word = buffer_mem[buf_rd_addr];
`ifdef RATES_BAD_PATTERN
    // one flipped bit in the 2,000th read of the run
    if (buf_rd_en && reads_seen == 2000) word[77] = ~word[77];
`endif
    if (buf_rd_en) reads_seen++;
    pipe_valid <= {pipe_valid[RD_LATENCY-2:0], buf_rd_en};
    pipe_tag   <= {pipe_tag[RD_LATENCY-2:0], buf_rd_tag};
    pipe_data  <= {pipe_data[RD_LATENCY-2:0], word};
  end

  assign buf_rd_valid         = pipe_valid[RD_LATENCY-1];
  assign buf_rd_tag_out       = pipe_tag[RD_LATENCY-1];
  assign buf_rd_data          = pipe_data[RD_LATENCY-1];
  assign buf_rd_corrected     = 1'b0;
  assign buf_rd_uncorrectable = 1'b0;

  // Freed counts to admission
  count16_t frd_last [TCONTS];
  count16_t frd_total = '0;

  always @(posedge core_clk)
    if (frd_valid && frd_ready) begin
      frd_last[frd.tcont] = frd.freed;
      frd_total           = frd.total_freed;
    end

  // Statistics events, color 2 + link for an express frame
  int forwarded [2];
  int forwarded_express [2];

  always @(posedge core_clk)
    if (stat_valid && stat_ready) begin
      if (stat_ev.kind != STK_FORWARD || stat_ev.reason != RSN_NONE) begin
        fail($sformatf("statistics event %h", stat_ev));
      end else begin
        forwarded[stat_ev.color[0]]++;
        if (stat_ev.color[1]) forwarded_express[stat_ev.color[0]]++;
      end
    end

  // Link receivers
  // A word is busy when it is a header, a data word or an end word. Data
  // words are told apart by position, since a data word may read as IDLE.
  bit     released = 0;
  int     busy_words [2];
  int     longest_idle [2];
  int     window_frames [2];
  int     received [2];
  int     received_express [2];
  tcont_t log_queue [2][$];
  int     log_length [2][$];

  // Words from a release to the end of the last express frame queued at it,
  // and the IDLE words after a release while the egress FIFO holds frames
  bit     drain_on [2];
  int     drain_words [2], drain_busy [2], drain_frames [2];
  bit     resume_armed [2];
  int     resume_idle [2], longest_resume [2];

  for (genvar l = 0; l < 2; l++) begin : receiver
    int  words_left = 0, index = 0, rx_id = 0, idle_run = 0;
    bit  in_frame = 0, mismatch = 0;

    always @(posedge tx_clk) begin
      logic [31:0] w;
      bit busy;
      w    = tx_word[l];
      busy = in_frame;
      if (!released && w == LINK_TRAIN) begin
        busy = 0;
      end else if (w == LINK_TRAIN) begin
        fail($sformatf("link %0d sends TRAIN after training", l));
      end else if (!in_frame) begin
        if (w[31:29] == LINK_HEADER_MARK) begin
          automatic tcont_t q = {w[28:26], w[25:20]};
          busy = 1;
          if (!released) fail($sformatf("link %0d starts a frame while paused", l));
          if (!in_case[q] || queue_link[q] != l || link_order[q].size() == 0) begin
            fail($sformatf("link %0d header %h of no expected frame", l, w));
            rx_id = 0;
          end else begin
            rx_id = link_order[q].pop_front();
            if (frame_state[rx_id] < F_QUEUED)
              fail($sformatf("link %0d sends frame %0d before it was queued", l, rx_id));
            if (w[13:0] != 14'(frame_len[rx_id]) || w[19:14] != 6'(frame_seq[rx_id]))
              fail($sformatf("link %0d header %h, expected frame %0d of queue %0d (sequence %0d, %0d bytes)", l, w,
                             rx_id, q, frame_seq[rx_id] % 64, frame_len[rx_id]));
            if (measuring) begin
              if (!special[q]) begin
                log_queue[l].push_back(q);
                log_length[l].push_back(frame_len[rx_id]);
              end
              window_frames[l]++;
            end
          end
          words_left = rx_id != 0 ? (frame_len[rx_id] + 3) / 4 : 0;
          index      = 0;
          mismatch   = 0;
          in_frame   = rx_id != 0;
        end else if (w != LINK_IDLE) begin
          fail($sformatf("link %0d word %h outside a frame", l, w));
        end
      end else if (words_left > 0) begin
        for (int b = 0; b < 4; b++) begin
          automatic int k = index * 4 + b;
          automatic logic [7:0] expected = k < frame_len[rx_id] ? pattern(rx_id, k) : 8'h00;
          if (w[31 - 8*b -: 8] != expected) mismatch = 1;
        end
        index++;
        words_left--;
      end else begin
        in_frame = 0;
        if (w != LINK_END_GOOD) fail($sformatf("link %0d frame %0d ends with %h", l, rx_id, w));
        if (mismatch) fail($sformatf("link %0d frame %0d of queue %0d: byte mismatch", l, rx_id, frame_queue[rx_id]));
        if (frame_received[rx_id]) fail($sformatf("link %0d frame %0d received twice", l, rx_id));
        frame_received[rx_id] = 1;
        received[l]++;
        frames_received++;
        if (frame_class[rx_id]) received_express[l]++;
        if (drain_on[l] && frame_at_release[rx_id]) begin
          drain_frames[l]--;
          if (drain_frames[l] == 0) drain_on[l] = 0;
        end
      end
      if (drain_on[l]) begin
        drain_words[l]++;
        if (busy) drain_busy[l]++;
      end
      if (resume_armed[l] && !pause_pin[l]) begin
        if (busy) resume_armed[l] = 0;
        else if (++resume_idle[l] > longest_resume[l]) longest_resume[l] = resume_idle[l];
      end
      if (measuring && busy) busy_words[l]++;
      idle_run = measuring && !busy ? idle_run + 1 : 0;
      if (idle_run > longest_idle[l]) longest_idle[l] = idle_run;
      if (idle_bound >= 0 && idle_run == idle_bound + 1)
        fail($sformatf("link %0d idle for more than %0d words in a row in the window", l, idle_bound));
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
        fail($sformatf("no register answer at %h", addr));
        break;
      end
    end
    rdata = cfg_rdata;
  endtask

  function automatic logic [31:0] tcont_word(input tcont_t q);
    return {3'd0, word_class[q], 12'(queue_quantum[q]), 1'(queue_link[q]), 3'd0, 12'd3072};
  endfunction

  // DRR shares
  // Every queue of the link stays backlogged and its quantum covers its
  // largest frame, so each round of a queue is one unbroken run of its frames
  // on the link. The deficit a round leaves is under one frame of the largest
  // length L (under the head that did not fit, or under 64 bytes), so a round
  // sends more than Q - L and less than Q + L bytes, and n rounds in a row
  // send within L of n x Q. Runs cut by the window edges are left out.
  string share_text;

  function automatic bit check_shares(input int l);
    tcont_t run_queue [$];
    longint run_bytes [$];
    int     rounds, n, first, last;
    longint sum_bytes, sum_quanta, total_bytes, round_bytes [QUEUES];
    int     round_count [QUEUES];
    int     expect_quantum [QUEUES];
    real    worst, bound;
    bit     ok = 1;

    for (int i = 0; i < queues_on[l]; i++) begin
      expect_quantum[i] = quantum_bytes(queue_quantum[link_queue[l][i]]);
`ifdef RATES_BAD_SHARE
      if (i == 1) expect_quantum[i] = 2 * expect_quantum[i];
`endif
      if (expect_quantum[i] < max_length) begin
        fail($sformatf("share check of link %0d: quantum %0d under the %0d-byte frame", l, expect_quantum[i], max_length));
        return 0;
      end
      if (emptied_in_window[link_queue[l][i]]) begin
        fail($sformatf("share check of link %0d: queue %0d ran empty in the window", l, link_queue[l][i]));
        return 0;
      end
    end

    foreach (log_queue[l][k]) begin
      if (run_queue.size() == 0 || run_queue[$] != log_queue[l][k]) begin
        run_queue.push_back(log_queue[l][k]);
        run_bytes.push_back(0);
      end
      run_bytes[$] += log_length[l][k];
    end
    n = queues_on[l];
    rounds = run_queue.size() - 2;
    if (rounds < MIN_ROUNDS * n) begin
      fail($sformatf("share check of link %0d: %0d whole rounds of its %0d queues in the window, %0d needed", l,
                     rounds / n, n, MIN_ROUNDS));
      return 0;
    end
    first = 1;
    last  = first + (rounds / n) * n - 1;

    for (int i = 0; i < n; i++) begin
      round_bytes[i] = 0;
      round_count[i] = 0;
    end
    for (int k = first; k <= last; k++) begin
      int i = queue_index[run_queue[k]];
      if (k >= first + n ? run_queue[k] != run_queue[k - n] : round_count[i] != 0) begin
        fail($sformatf("link %0d serves queue %0d out of its round order", l, run_queue[k]));
        return 0;
      end
      if (run_bytes[k] <= expect_quantum[i] - max_length || run_bytes[k] >= expect_quantum[i] + max_length) begin
        fail($sformatf("link %0d queue %0d sends %0d bytes in a round for a quantum of %0d", l, run_queue[k],
                       run_bytes[k], expect_quantum[i]));
        ok = 0;
      end
      round_bytes[i] += run_bytes[k];
      round_count[i]++;
    end

    // The same bound on each queue's share of the bytes of whole cycles
    sum_quanta  = 0;
    total_bytes = 0;
    for (int i = 0; i < n; i++) begin
      sum_quanta  += expect_quantum[i];
      total_bytes += round_bytes[i];
    end
    worst = 0.0;
    share_text = "";
    for (int i = 0; i < n; i++) begin
      longint error_bytes = round_bytes[i] - longint'(round_count[i]) * expect_quantum[i];
      real share  = real'(round_bytes[i]) / real'(total_bytes);
      real target = real'(expect_quantum[i]) / real'(sum_quanta);
      real limit  = real'(max_length * sum_quanta + expect_quantum[i] * n * max_length) /
                    (real'(sum_quanta) * real'(longint'(rounds / n) * sum_quanta - n * max_length));
      if (error_bytes <= -max_length || error_bytes >= max_length) begin
        fail($sformatf("link %0d queue %0d: %0d bytes in %0d rounds of %0d", l, link_queue[l][i], round_bytes[i],
                       round_count[i], expect_quantum[i]));
        ok = 0;
      end
      if (share - target > limit || target - share > limit) begin
        fail($sformatf("link %0d queue %0d: share %0.4f against %0.4f, bound %0.4f", l, link_queue[l][i], share,
                       target, limit));
        ok = 0;
      end
      if ((share - target) / limit > worst) worst = (share - target) / limit;
      if ((target - share) / limit > worst) worst = (target - share) / limit;
      if (i < 4) share_text = {share_text, $sformatf(" %0.1f/%0.1f", 100.0 * share, 100.0 * target)};
    end
    share_text = $sformatf("%0d rounds, shares%s %%, worst %0.2f of bound", rounds / n, share_text, worst);
    return ok;
  endfunction

  // Byte shares over the window, for quanta that may be smaller than a frame.
  // Rounds cannot be seen on the link then, so only the totals are checked.
  // The frames in the window are a run of takes in which each queue i got
  // its quantum m_i times, n or n + 1, and its deficit before and after lies
  // in [0, L + Q_i), so its bytes are B_i = (n + 1/2) Q_i + e_i with
  // |e_i| < E_i = L + 1.5 Q_i. Over the total T of the window the share of
  // queue i then departs from Q_i / sum(Q) by less than
  // (E_i (sum(Q) - Q_i) + Q_i sum(E_j, j != i)) / (sum(Q) T).
  function automatic bit check_byte_shares(input int l);
    int     n = queues_on[l];
    longint bytes [QUEUES], total, sum_quanta;
    real    error_bound [QUEUES], sum_bound, worst, share, target, limit;
    int     expect_quantum [QUEUES];
    bit     used [QUEUES];
    int     kept = 0;
    bit     ok = 1;

    total      = 0;
    sum_quanta = 0;
    sum_bound  = 0.0;
    for (int i = 0; i < n; i++) begin
      expect_quantum[i] = quantum_bytes(queue_quantum[link_queue[l][i]]);
`ifdef RATES_BAD_SHARE
      if (i == 1) expect_quantum[i] = 2 * expect_quantum[i];
`endif
      bytes[i] = 0;
      used[i]  = !emptied_in_window[link_queue[l][i]];
      if (!used[i] && share_subset) continue;
      if (!used[i]) begin
        fail($sformatf("share check of link %0d: queue %0d ran empty in the window", l, link_queue[l][i]));
        return 0;
      end
      kept++;
      sum_quanta    += expect_quantum[i];
      error_bound[i] = real'(max_length) + 1.5 * real'(expect_quantum[i]);
      sum_bound     += error_bound[i];
    end
    // Queues that stayed backlogged got n or n + 1 quanta whatever the others
    // did, so the bound holds over that set alone.
    if (2 * kept < n) begin
      fail($sformatf("share check of link %0d: %0d of its %0d queues ran empty in the window", l, n - kept, n));
      return 0;
    end
    foreach (log_queue[l][k]) bytes[queue_index[log_queue[l][k]]] += log_length[l][k];
    for (int i = 0; i < n; i++) if (used[i]) total += bytes[i];
    if (total == 0) begin
      fail($sformatf("share check of link %0d: no frame in the window", l));
      return 0;
    end

    worst = 0.0;
    share_text = "";
    for (int i = 0; i < n; i++) begin
      if (!used[i]) continue;
      share  = real'(bytes[i]) / real'(total);
      target = real'(expect_quantum[i]) / real'(sum_quanta);
      limit  = (error_bound[i] * real'(sum_quanta - expect_quantum[i]) +
                real'(expect_quantum[i]) * (sum_bound - error_bound[i])) / (real'(sum_quanta) * real'(total));
      if (share - target > limit || target - share > limit) begin
        fail($sformatf("link %0d queue %0d: byte share %0.4f against %0.4f, bound %0.4f", l, link_queue[l][i], share,
                       target, limit));
        ok = 0;
      end
      if ((share - target) / limit > worst) worst = (share - target) / limit;
      if ((target - share) / limit > worst) worst = (target - share) / limit;
      if (i < 4) share_text = {share_text, $sformatf(" %0.2f/%0.2f+-%0.2f", 100.0 * share, 100.0 * target, 100.0 * limit)};
    end
    share_text = $sformatf("%0d bytes, byte shares%s %%, worst %0.2f of bound", total, share_text, worst);
    if (share_subset) share_text = $sformatf("%s, %0d of %0d queues backlogged throughout", share_text, kept, n);
    return ok;
  endfunction


  // Express checks at the end of a case
  int worst_drain [2] = '{1000, 1000};
  int drains_seen [2];

  always @(posedge tx_clk)
    for (int l = 0; l < 2; l++)
      if (drain_words[l] > 0 && !drain_on[l] && drain_frames[l] == 0) begin
        automatic int permille = int'(longint'(drain_busy[l]) * 1000 / drain_words[l]);
        $display("%t %s link %0d: express drain of %0d words, %0d in frames (%0.2f %%)", $time, case_name, l,
                 drain_words[l], drain_busy[l], 100.0 * drain_busy[l] / drain_words[l]);
        if (drain_busy[l] * 1000 < drain_words[l] * BUSY_PERMILLE)
          fail($sformatf("link %0d: %0d of %0d words in frames over the express drain, %0d needed", l, drain_busy[l],
                         drain_words[l], (drain_words[l] * BUSY_PERMILLE + 999) / 1000));
        if (permille < worst_drain[l]) worst_drain[l] = permille;
        drains_seen[l]++;
        drain_words[l] = 0;
      end

  task automatic check_express(inout string text);
    for (int l = 0; l < 2; l++) begin
      if (!link_used(l)) continue;
      if (forwarded_express[l] != received_express[l])
        fail($sformatf("link %0d: %0d express forward events for %0d express frames", l, forwarded_express[l],
                       received_express[l]));
      if (express_on[l] > 0 && express_pops[l] == 0) fail($sformatf("link %0d takes no express frame", l));
      if (longest_resume[l] > RELEASE_WORDS)
        fail($sformatf("link %0d idle for %0d words after a release, bound %0d", l, longest_resume[l], RELEASE_WORDS));
      $display("%s link %0d: %0d express frames, %0d of them after waiting for other express queues, most normal pops while an express head was known %0d, longest idle after a release %0d words",
               case_name, l, received_express[l], turns_checked[l], most_normal_pops[l], longest_resume[l]);
    end
    if (scenario == "drain" && (drains_seen[0] < 2 || drains_seen[1] < 2))
      fail($sformatf("%0d and %0d express drains measured, 2 per link needed", drains_seen[0], drains_seen[1]));
    if (scenario == "drain")
      text = {text, $sformatf(", drains %0.1f/%0.1f %%", worst_drain[0] / 10.0, worst_drain[1] / 10.0)};

    if (scenario == "pending") begin
      string hits = "";
      for (int k = 0; k < PENDING_OFFSETS; k++) begin
        hits = {hits, $sformatf(" %0d", offset_hits[k])};
        if (offset_hits[k] == 0)
          fail($sformatf("pending window offset %0d never reached in %0d attempts", k, sweep_attempts));
      end
      if (pause_rounds != PENDING_OFFSETS) fail($sformatf("%0d of %0d pauses run", pause_rounds, PENDING_OFFSETS));
      if (2 * paused_laps_seen < pause_rounds)
        fail($sformatf("paused laps ran in %0d of %0d pauses, half needed", paused_laps_seen, pause_rounds));
      $display("%s activations per pending window offset 0 to 9:%s, in %0d attempts, paused laps in %0d of %0d pauses",
               case_name, hits, sweep_attempts, paused_laps_seen, pause_rounds);
      text = {text, $sformatf(", longest idle run %0d words", longest_idle[0])};
    end

    if (scenario == "classes") begin
      if (moves_seen < 2 * CLASS_PHASES) fail($sformatf("%0d class moves seen, %0d written", moves_seen, 2 * CLASS_PHASES));
      if (intervals_checked == 0) fail("no take interval checked for the changed queue");
      $display("%s %0d class moves, longest %0d cycles after the write, %0d take intervals checked, worst %0.2f of bound",
               case_name, moves_seen, longest_move, intervals_checked, worst_interval);
      text = {text, $sformatf(", changed queue at %0.2f of its bound", worst_interval)};
    end
    if (release_checks == 0 && scenario != "lone" && scenario != "classes") fail("no express frame was queued at a release");
  endtask

  // Case run
  // Register reads of the T-CONT table during the window
  // The links ask for quanta in cycles that no load follows, and a read must
  // still be answered well inside the register bus time-out of 64 cycles.
  localparam int READ_BOUND = 8;

  int read_count = 0, read_longest = 0;

  initial begin
    logic [31:0] word;
    int          wait_cycles, link;
    wait (measuring == 1);
    if (check_reads)
      while (measuring) begin
        repeat (97) @(posedge core_clk);
        cfg_req   <= 1'b1;
        cfg_we    <= 1'b0;
        link      = queues_on[read_count % 2] != 0 ? read_count % 2 : 1 - read_count % 2;
        cfg_addr  <= 16'h1800 + 16'(link_queue[link][read_count % queues_on[link]]);
        wait_cycles = 0;
        @(posedge core_clk);
        cfg_req <= 1'b0;
        while (!cfg_ack) begin
          @(posedge core_clk);
          wait_cycles++;
        end
        word = cfg_rdata;
        if (word != tcont_word(link_queue[link][read_count % queues_on[link]]))
          fail($sformatf("register read of a T-CONT word gave %h", word));
        if (wait_cycles > read_longest) read_longest = wait_cycles;
        if (wait_cycles > READ_BOUND)
          fail($sformatf("register read answered %0d cycles after its request, bound %0d", wait_cycles, READ_BOUND));
        read_count++;
      end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_edges(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic release_links(input logic [1:0] links, input bit resume);
    for (int l = 0; l < 2; l++) begin
      if (!links[l]) continue;
      mark_release(l);
      drain_on[l]     = release_left[l] >= 20;
      drain_frames[l] = release_left[l];
      drain_words[l]  = 0;
      drain_busy[l]   = 0;
      resume_armed[l] = resume;
      resume_idle[l]  = 0;
    end
    pause_pin <= pause_pin & ~links;
  endtask

  // DR-41: an express activation at each cycle of a pending window, from
  // the take that leaves its queue pending (a cycle before its pop) to the
  // pop answer. The take comes a few cycles after the last reads of the
  // frame in the reader, as the egress FIFO gives room, so the activation is
  // timed from the fourth read before the end of that frame, whose lead on
  // the take varied least in trial runs (12 to 18 cycles). Its lead and the
  // delay from an enqueue to its activation are learned from the attempts
  // before, and each attempt measures where its activation landed.
  // The cell manager sends an activation or an answer in a cycle, never both,
  // so no activation can meet the pop answer (offset 9 with answers of 8
  // cycles). The last slot then takes the cycle after the answer, in which
  // the pending queue goes back to the list.
  localparam int PENDING_OFFSETS = 10;
  localparam int TRIGGER_READ    = 3;

  int offset_hits [PENDING_OFFSETS];
  int sweep_attempts = 0;

  task automatic pending_sweep(input int l);
    tcont_t x = special_queue[l][0];
    int     target = 0, missing, pops_before, latency = 9, offset, reach, reads, held, reading;
    int     leads [$], sorted [$];
    longint take, old_act, aim, enqueue_at, trigger;
    bit     pending;

    wait_edges(3000);
    while (sweep_attempts < 120) begin
      missing = -1;
      for (int k = 0; k < PENDING_OFFSETS; k++)
        if (missing < 0 && offset_hits[(target + k) % PENDING_OFFSETS] == 0) missing = (target + k) % PENDING_OFFSETS;
      if (missing < 0) break;
      target = missing;

      // A pop after which the next take leaves its queue pending, with the
      // frame before it still in the reader
      pops_before = normal_pops[l];
      forever begin
        @(negedge core_clk);
        if (normal_pops[l] == pops_before) continue;
        pops_before = normal_pops[l];
        if (!next_take_pending[l] || popped[l].size() < 2) continue;
        reading = popped[l][0];
        reads   = (frame_len[reading] + WORD_BYTES - 1) / WORD_BYTES;
        if (special[frame_queue[reading]] || frame_reads[reading] >= reads - 40) continue;

        // The express frame of the attempt before may still be on its way.
        while ((queue_active[x] || queued_frames[x] != 0) && frame_reads[reading] < reads - 40) @(negedge core_clk);
        if (!queue_active[x] && queued_frames[x] == 0) break;
      end

      // The writer's link writes delay the cell manager's enqueues and
      // frees by a cycle each, so the normal queues are not topped up
      // during an attempt, which keeps the timing of both steady.
      feed_pauses++;
      old_act      = act_cycle[x];
      feed_at[x]   = cycle + 1000000;
      feed_held[x] = 1;
      feed_want[x]++;
      sweep_attempts++;
      held = -1;
      for (int t = 0; t < 200 && held < 0; t++) begin
        @(negedge core_clk);
        foreach (held_ids[h]) if (frame_queue[held_ids[h]] == x) held = h;
      end

      sorted = leads;
      sorted.sort();
      while (frame_reads[reading] < reads - TRIGGER_READ && normal_pops[l] == pops_before) @(negedge core_clk);
      trigger    = frame_read_cycle[reading][(reads - 1 - TRIGGER_READ) % 4];
      aim        = trigger + (sorted.size() > 0 ? sorted[sorted.size() / 2] : 14) + target;
      enqueue_at = aim - latency > cycle + 1 ? aim - latency : cycle + 1;
      held = -1;
      foreach (held_ids[h]) if (frame_queue[held_ids[h]] == x) held = h;
      if (held >= 0) held_at[held] = normal_pops[l] == pops_before ? enqueue_at : cycle;

      // The first normal pop after the trigger, its answer and the activation
      for (int t = 0; t < 2000 && normal_pops[l] == pops_before; t++) @(negedge core_clk);
      take    = last_normal_pop[l] - 1;
      pending = last_pop_pending[l];
      for (int t = 0; t < 2000 && (last_pop_answer[l] <= take || act_cycle[x] == old_act); t++) @(negedge core_clk);
      if (act_cycle[x] != old_act && held >= 0) latency = int'(act_cycle[x] - enqueue_at);
      if (frame_reads[reading] == reads) begin
        leads.push_back(int'(take - trigger));
        if (leads.size() > 15) void'(leads.pop_front());
      end
      offset = int'(act_cycle[x] - take);
      reach  = int'(last_pop_answer[l] - take);
      if (offset == reach + 1 && reach < PENDING_OFFSETS) offset = PENDING_OFFSETS - 1;
      if (pending && act_cycle[x] != old_act && offset >= 0 && offset < PENDING_OFFSETS &&
          (offset < reach || offset == PENDING_OFFSETS - 1))
        offset_hits[offset]++;
      $display("%t pending attempt %0d on link %0d: take at cycle %0d%s, pop answer %0d cycles later, express activation at %0d (offset %0d, aimed at %0d)",
               $time, sweep_attempts, l, take, pending ? " leaves its queue pending" : "", reach, act_cycle[x], offset,
               target);

      feed_pauses--;
    end
  endtask

  // The same class of fault during a pause. The normal queues of link 0 are
  // drained first, because a fitting head that waits for its take holds the
  // scheduler through a pause. Then, in each pause, the three normal queues
  // of the link get a frame, so the paused laps ask for their heads, and an
  // express frame is queued 0 to 9 cycles after the first of them.
  int pause_rounds = 0;
  int paused_laps_seen = 0;

  function automatic bit link_empty(input int l);
    for (int q = 0; q < TCONTS; q++)
      if (in_case[q] && queue_link[q] == l && (queue_active[q] || queued_frames[q] != 0)) return 0;
    return 1;
  endfunction

  task automatic pending_pauses();
    tcont_t x = special_queue[0][0], late = special_queue[0][1];
    tcont_t normal [3] = '{link_queue[0][0], link_queue[0][1], late};
    longint at;

    // A queue left alone gets its rounds back to back, which the DRR model
    // does not follow.
    model_drr = 0;
    normal_feed_on = 0;
    for (int t = 0; t < 200000 && !link_empty(0); t++) @(negedge core_clk);
    if (!link_empty(0)) fail("link 0 not drained before its pauses");

    // The two queues of the share check are fed like special queues now.
    for (int k = 0; k < 2; k++) begin
      special[normal[k]]   = 1;
      feed_mode[normal[k]] = FEED_SCRIPT;
      feed_min[normal[k]]  = max_length;
      feed_max[normal[k]]  = max_length;
      special_queue[0][specials_on[0]++] = normal[k];
    end
    for (int j = 0; j < PENDING_OFFSETS; j++) begin
      pause_pin[0] <= 1'b1;
      wait_edges(600);
      for (int k = 0; k < 3; k++) peeked[normal[k]] = 0;
      peeked[x] = 0;
      at = cycle + 300;
      for (int k = 0; k < 3; k++) begin
        feed_at[normal[k]]   = at + k;
        feed_held[normal[k]] = 1;
        feed_want[normal[k]]++;
      end
      feed_at[x]   = at + j;
      feed_held[x] = 1;
      feed_want[x]++;
      wait_edges(700);
      if (peeked[normal[0]] && peeked[normal[1]] && peeked[late]) paused_laps_seen++;
      if (!peeked[x]) fail($sformatf("express head of queue %0d not asked for during the pause", x));
      $display("%t pause %0d: normal activations at cycles %0d, %0d and %0d, express activation at %0d, heads asked for %0d%0d%0d/%0d",
               $time, j, act_cycle[normal[0]], act_cycle[normal[1]], act_cycle[late], act_cycle[x], peeked[normal[0]],
               peeked[normal[1]], peeked[late], peeked[x]);
      release_links(2'b01, 0);
      for (int t = 0; t < 20000 && !link_empty(0); t++) @(negedge core_clk);
      if (!link_empty(0)) fail($sformatf("link 0 stalls after pause %0d", j));
      wait_edges(200);
      pause_rounds++;
    end
    for (int k = 0; k < 2; k++) special[normal[k]] = 0;
    specials_on[0] -= 2;
    normal_feed_on = 1;
  endtask

  // Bursts that keep several express queues of a link busy at once
  task automatic express_bursts();
    forever begin
      for (int l = 0; l < 2; l++)
        for (int j = 0; j < specials_on[l]; j++) feed_want[special_queue[l][j]] += 3;
      wait_edges(8000);
    end
  endtask

  // DR-42: several express queues queued up during a pause, then released
  localparam int DRAIN_FRAMES = 40;

  task automatic express_drain();
    normal_feed_on = 0;
    for (int t = 0; t < 100000 && cells_in_use > CELL_BUDGET - 4 * DRAIN_FRAMES * 2 * 2 - 64; t++) @(negedge core_clk);
    pause_pin <= 2'b11;
    wait_edges(1000);
    for (int l = 0; l < 2; l++)
      for (int j = 0; j < specials_on[l]; j++) feed_want[special_queue[l][j]] += DRAIN_FRAMES;
    for (int t = 0; t < 20000; t++) begin
      automatic int wanted = 0;
      @(negedge core_clk);
      for (int l = 0; l < 2; l++) for (int j = 0; j < specials_on[l]; j++) wanted += feed_want[special_queue[l][j]];
      if (wanted == 0 && enq_pending.size() == 0 && enq_current == 0 && build_id == 0) break;
    end
    wait_edges(200);
    release_links({link_used(1), link_used(0)}, 1);
    for (int t = 0; t < 50000 && (drain_on[0] || drain_on[1]); t++) @(negedge core_clk);
    normal_feed_on = 1;
  endtask

  // DR-43: class changes both ways. In the first half each express stretch
  // is a little longer than the one before, so the change back to normal
  // falls at different points of the laps that DRR runs meanwhile. In the
  // second half both changes follow the end of a batch of takes of the 64
  // queues, when the laps in which no head fits begin, so that the queue
  // leaves in such a lap or comes back in the missed lap that the hold lets
  // DRR reach.
  localparam int CLASS_PHASES = 24;
  localparam int BATCH_GAP    = 600;

  int class_phases_done = 0;

  task automatic wait_move(input tcont_t q);
    for (int t = 0; t < MOVE_CYCLES && move_pending[q]; t++) @(negedge core_clk);
    if (move_pending[q])
      fail($sformatf("class change of queue %0d ignored: not taken within %0d cycles of the write", q, MOVE_CYCLES));
  endtask

  task automatic class_changes();
    tcont_t c = changed_queue();
    logic [31:0] rdata;
    for (int phase = 0; phase < CLASS_PHASES; phase++) begin
      automatic int k = phase % (CLASS_PHASES / 2);
      if (phase < CLASS_PHASES / 2) begin
        wait_edges(24000 + 137 * k);
      end else begin
        wait_edges(2000);
        for (int t = 0; t < 100000 && cycle - last_normal_pop[0] < BATCH_GAP; t++) @(negedge core_clk);
        wait_edges(37 * k);
      end
      class_written(c, 1);
      cfg_access(1'b1, 16'h1800 + c, tcont_word(c), rdata);
      wait_move(c);
      wait_edges(phase < CLASS_PHASES / 2 ? 1000 + 250 * k : 30 * k);
      class_written(c, 0);
      cfg_access(1'b1, 16'h1800 + c, tcont_word(c), rdata);
      wait_move(c);
      class_phases_done++;
    end
  endtask

  task automatic scenario_window();
    case (scenario)
      "pending": fork
                   pending_sweep(0);
                   if (queues_on[1] > 0) pending_sweep(1);
                 join
      "turns":   express_bursts();
      "classes": class_changes();
      default: ;
    endcase
  endtask

  initial begin
    logic [31:0] rdata;
    bit     busy_ok, share_ok [2];
    tcont_t last_queue;
    int     emptied;
    longint lowest;
    string  text, link_text [2];

    load_case();
    text = check_share ? "busy words and shares per round" : check_ratio ? "busy words and byte shares" : "busy words";
    $display("%s: lengths %s bytes, %0d and %0d queues on links 0 and 1, quanta %s, window %0d words, %s checked",
             case_name, list_text(lengths), queues_on[0], queues_on[1], list_text(quanta), window_words, text);
    for (int c = 0; c < CELLS; c++) begin
      cell_state[c] = C_FREE;
      cell_frame[c] = 0;
    end
    for (int q = 0; q < TCONTS; q++) begin
      queue_seq[q]       = 0;
      queued_bytes[q]    = 0;
      queue_active[q]    = 0;
      freed_per_tcont[q] = 0;
      frd_last[q]        = 0;
      answered_frame[q]  = 0;
      emptied_cycle[q]   = -1;
      first_act_cycle[q] = -1;
    end
    for (int l = 0; l < 2; l++) begin
      answer_min[0][l] = 1000;
      answer_min[1][l] = 1000;
      request_open[l] = 0;
    end

    // Reset, initialization sweep and training, links paused
    wait_core(20);
    core_rst_n <= 1'b1;
    repeat (5) @(posedge tx_clk);
    tx_rst_n <= 2'b11;
    for (int t = 0; t < 20000 && !(init_done && trained == 2'b11); t++) wait_core(1);
    if (!init_done || trained != 2'b11) fail("cell manager or links not ready after reset");
    if (free_cells != 12'(CELLS)) fail($sformatf("%0d free cells after initialization", free_cells));

    // T-CONT words of the case, the last one read back
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < queues_on[l]; i++) begin
        cfg_access(1'b1, 16'h1800 + link_queue[l][i], tcont_word(link_queue[l][i]), rdata);
        last_queue = link_queue[l][i];
      end
    if (queues_on[0] + queues_on[1] > 0) begin
      cfg_access(1'b0, 16'h1800 + last_queue, 'x, rdata);
      if (rdata != tcont_word(last_queue)) fail($sformatf("T-CONT word of queue %0d reads back %h", last_queue, rdata));
    end
    for (int l = 0; l < 2; l++)
      for (int j = 0; j < specials_on[l]; j++) begin
        cfg_access(1'b1, 16'h1800 + special_queue[l][j], tcont_word(special_queue[l][j]), rdata);
        last_queue = special_queue[l][j];
      end
    if (specials_on[0] + specials_on[1] > 0) begin
      cfg_access(1'b0, 16'h1800 + last_queue, 'x, rdata);
      if (rdata != tcont_word(last_queue)) fail($sformatf("T-CONT word of queue %0d reads back %h", last_queue, rdata));
    end
    model_drr = scenario == "pending";
    for (int l = 0; l < 2; l++) last_normal[l] = -1;
    if (scenario == "drain" || scenario == "turns")
      for (int l = 0; l < 2; l++)
        for (int j = 0; j < specials_on[l]; j++) feed_want[special_queue[l][j]] = scenario == "drain" ? DRAIN_FRAMES : 3;

    // Backlog while both links are paused, then the drain. An idle start
    // releases both links first, so that the first frames join idle links.
    if (idle_start) begin
      released = 1;
      pause_pin <= 2'b00;
      wait_core(20);
    end
    writer_on = 1;
    for (int t = 0; t < 200000 && !(writer_blocked && enq_pending.size() == 0 && enq_current == 0); t++) wait_core(1);
    if (!writer_blocked) fail("backlog not built");
    wait_core(50);
    $display("%t backlog of %0d cells in %0d frames", $time, cells_in_use, frames_built);
    released = 1;
    if (specials_on[0] + specials_on[1] > 0) release_links(2'b11, 0);
    else                                     pause_pin <= 2'b00;
    repeat (SETTLE_WORDS) @(posedge tx_clk);

    for (int q = 0; q < TCONTS; q++) emptied_in_window[q] = 0;
    lowest = CELLS;
    measuring = 1;
    fork
      scenario_window();
    join_none
    for (int t = 0; t < window_words; t++) begin
      @(posedge tx_clk);
      if (cells_in_use < lowest) lowest = cells_in_use;
    end
    if (scenario == "classes" && class_phases_done != CLASS_PHASES)
      fail($sformatf("window over after %0d of %0d class change phases", class_phases_done, CLASS_PHASES));
    disable fork;
    feed_pauses = 0;
    foreach (held_at[h]) held_at[h] = cycle;
    measuring = 0;

    if (scenario == "pending") pending_pauses();
    if (scenario == "drain") express_drain();
    writer_on = 0;

    // Drain and the state left behind
    for (int t = 0; t < 400000 && (frames_received < frames_built || build_id != 0); t++) wait_core(1);
    wait_core(300);
    if (frames_received != frames_built)
      fail($sformatf("%0d of %0d frames received", frames_received, frames_built));
    if (cells_in_use != 0) fail($sformatf("%0d cells still in use", cells_in_use));
    if (free_cells != 12'(CELLS)) fail($sformatf("cell manager reports %0d free cells", free_cells));
    if (frd_total != 16'(cells_freed)) fail($sformatf("freed total %0d, expected %0d", frd_total, 16'(cells_freed)));
    for (int q = 0; q < TCONTS; q++) begin
      if (in_case[q] && frd_last[q] != 16'(freed_per_tcont[q]))
        fail($sformatf("freed count of T-CONT %0d is %0d, expected %0d", q, frd_last[q], 16'(freed_per_tcont[q])));
      if (cm_queue[q].size() != 0 || link_order[q].size() != 0) fail($sformatf("queue %0d not empty", q));
      if (queue_active[q]) fail($sformatf("queue %0d still active after its last frame", q));
    end
    for (int l = 0; l < 2; l++) begin
      if (forwarded[l] != received[l])
        fail($sformatf("link %0d: %0d forward events for %0d frames", l, forwarded[l], received[l]));
      if (popped[l].size() != 0) fail($sformatf("link %0d holds %0d popped frames", l, popped[l].size()));
      if (request_open[l]) fail($sformatf("link %0d head request never answered", l));
    end

    // Link words, then the shares
    busy_ok = 1;
    for (int l = 0; l < 2; l++) begin
      if (!link_used(l)) begin
        if (busy_words[l] != 0) fail($sformatf("link %0d has no queue and sends %0d words", l, busy_words[l]));
        continue;
      end
      if (longint'(busy_words[l]) * 1000 < longint'(window_words) * BUSY_PERMILLE) begin
        $display("%t ERROR link %0d: %0d of %0d words in frames, %0d needed", $time, l, busy_words[l], window_words,
                 (window_words * BUSY_PERMILLE + 999) / 1000);
        busy_ok = 0;
      end
      $display("%s link %0d: %0d of %0d words in frames (%0.2f %%), %0d frames, %0.2f core cycles per frame, longest idle run %0d words",
               case_name, l, busy_words[l], window_words, 100.0 * busy_words[l] / window_words, window_frames[l],
               window_frames[l] != 0 ? 0.8 * window_words / window_frames[l] : 0.0, longest_idle[l]);
    end
`ifdef RATES_OLD_PORTS
    $display("%s lowest buffer use in the window %0d cells, shortest head answer %0d/%0d cycles", case_name, lowest,
             answer_min[0][0], answer_min[0][1]);
`else
    $display("%s lowest buffer use in the window %0d cells, shortest peek answer %0d/%0d, pop answer %0d/%0d cycles",
             case_name, lowest, answer_min[0][0], answer_min[0][1], answer_min[1][0], answer_min[1][1]);
`endif
    emptied = 0;
    for (int q = 0; q < TCONTS; q++) if (in_case[q] && emptied_in_window[q]) emptied++;
    if (idle_start)
      for (int l = 0; l < 2; l++) begin
        if (queues_on[l] == 0) continue;
        if (first_pop[l] == 0) begin
          fail($sformatf("link %0d popped no frame", l));
          continue;
        end
        text = "";
        for (int i = 0; i < queues_on[l]; i++)
          text = {text, $sformatf(", queue %0d (quantum %0d) activated at cycle %0d", link_queue[l][i],
                                  queue_quantum[link_queue[l][i]], first_act_cycle[link_queue[l][i]])};
        $display("%s link %0d: first frame popped from queue %0d at cycle %0d%s", case_name, l,
                 frame_queue[first_pop[l]], first_pop_cycle[l], text);
      end
    $display("%s queues that ran empty in the window: %0d", case_name, emptied);

    text = "";
    if (check_share || check_ratio)
      for (int l = 0; l < 2; l++) begin
        if (queues_on[l] == 0) continue;
        share_ok[l] = check_share ? check_shares(l) : check_byte_shares(l);
        $display("%s link %0d: %s", case_name, l, share_text);
        if (share_ok[l]) text = {text, $sformatf(", link %0d shares ok", l)};
        else             text = {text, $sformatf(", link %0d shares off", l)};
      end
    if (!busy_ok) errors++;
    if (specials_on[0] + specials_on[1] > 0) check_express(text);

    for (int l = 0; l < 2; l++)
      link_text[l] = !link_used(l) ? "idle" : $sformatf("%0.2f %%", 100.0 * busy_words[l] / window_words);
    if (check_reads) begin
      if (read_count == 0) fail("no register read in the window");
      text = {text, $sformatf(", %0d register reads, longest %0d cycles", read_count, read_longest)};
    end
    $display("egress rates %s: %s, link 0 %s, link 1 %s of %0d words in frames (bound %0.1f %%), %0d frames%s%s",
             case_name, errors == 0 ? "PASS" : "FAIL", link_text[0], link_text[1], window_words,
             BUSY_PERMILLE / 10.0, frames_received, text, errors == 0 ? "" : $sformatf(", %0d errors", errors));
    $finish;
  end

  initial begin
    #20ms;
    $display("egress rates %s: FAIL, time-out", case_name);
    $finish;
  end

endmodule
