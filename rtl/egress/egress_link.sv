// Core side of one switch link: DRR over the link's active T-CONT queues, the
// frame reader that walks the cell chain, and the packer that turns buffer
// words into egress FIFO entries. The scheduler hands a head frame to a
// one-frame slot in front of the reader and pops it in the next cycle, so it
// goes on visiting queues while the frame before is read. A queue whose head
// cannot fit after its next quantum is passed over in that lap with the
// quantum of its last visit added in the list, and a lap of the list in which
// nothing fits lets the next lap add the rounds that the nearest queue still
// needs. Express queues sit in a list of their own and are served frame by
// frame ahead of DRR, through the same slot and the same open request. Every
// request to the cell manager and to the read arbiter leaves from a flop, and
// reads wait in a short command queue.
module egress_link
  import olt_pkg::*;
  import egress_pkg::*;
#(
  parameter int SKID_DEPTH = 16,
  localparam int SKID_AW   = $clog2(SKID_DEPTH)
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         act_next,
  input  logic         express_next,
  input  tcont_t       act_queue,

  output logic         quantum_req,
  output tcont_t       quantum_queue,
  input  logic         quantum_grant,
  input  logic [11:0]  quantum,
  input  logic         quantum_express,

  input  logic         class_we,
  input  tcont_t       class_waddr,
  input  logic         class_wdata,

  output logic         hd_req,
  output logic         hd_pop,
  output tcont_t       hd_queue,
  output cell_t        hd_pop_last,
  input  logic         hd_ack,
  input  logic         hd_empty,
  input  cell_t        hd_cell,
  input  descriptor_t  hd_desc,
  input  cell_t        hd_last,

  output logic         nx_req,
  output cell_t        nx_cell,
  input  logic         nx_ack,
  input  cell_t        nx_next,

  output logic         done_valid,
  input  logic         done_ready,
  output tcont_t       done_queue,
  output cell_t        done_head,
  output cell_t        done_last,
  output logic [7:0]   done_count,

  output logic         rd_req,
  output buf_addr_t    rd_addr,
  input  logic         rd_grant,
  input  logic         ret_valid,
  input  logic [127:0] ret_data,
  input  logic         ret_bad,

  output logic         fifo_wr,
  output entry_t       fifo_entry,
  input  logic [9:0]   fifo_level,

  input  logic         link_ready,
  input  logic         link_trained,
  input  logic         flush,
  input  logic         flush_next,
  output logic         quiet
);

  localparam int DEFICIT_BITS = 20;
  localparam int ROUND_BITS   = 8;
  localparam int CMD_DEPTH    = 4;
  localparam int FIFO_MARGIN  = 4;

  // The link state is registered once more here, because it steers the
  // scheduler's list and table requests in the cycle it is seen. The quantum
  // request below takes the pause from the inputs, a cycle ahead.
  // The flush reaches most of the link, so the scheduler's loads, passes and
  // takes see a flop of their own that holds the ready link without a flush.
  logic link_ready_q, link_trained_q, link_run;
  logic act_push, express_push;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      link_ready_q   <= 1'b0;
      link_trained_q <= 1'b0;
      link_run       <= 1'b0;
      act_push       <= 1'b0;
      express_push   <= 1'b0;
    end else begin
      link_ready_q   <= link_ready;
      link_trained_q <= link_trained;
      link_run       <= link_ready && !flush_next;
      act_push       <= act_next;
      express_push   <= express_next;
    end

  // A head frame as the cell manager named it, with only the descriptor
  // fields that the fit, the reader and the packer use
  typedef struct packed {
    cell_t       head_cell;
    cell_t       last_cell;
    color_t      color;
    port_t       src_port;
    logic [11:0] port_id;
    frame_len_t  length;
  } head_t;

  // lap: the lap of the entry's next visit. pass: the head cannot fit after
  // one more quantum of pass_quantum, the quantum of the last visit (in units
  // of 64 bytes), so the next lap passes the entry over. need: what the head
  // lacks, floor((length - deficit - 1) / 64), kept with the pass mark.
  // first: the queue joined a link that held no other queue.
  typedef struct packed {
    tcont_t                  tcont;
    logic [DEFICIT_BITS-1:0] deficit;
    logic                    first;
    logic                    known;
    logic                    lap;
    logic                    pass;
    logic [7:0]              pass_quantum;
    logic [7:0]              need;
    head_t                   head;
  } list_entry_t;

  localparam int LIST_BITS = $bits(list_entry_t);

  // An express entry has no deficit, lap or pass mark.
  typedef struct packed {
    tcont_t tcont;
    logic   known;
    head_t  head;
  } express_entry_t;

  localparam int EXPRESS_BITS = $bits(express_entry_t);

  // The queue at the front of the express list is served from a register.
  // Its head frame is taken from there, and while its pop is answered the
  // queue waits in the turn register.
  logic           express_front_valid;
  express_entry_t express_front;
  logic           express_turn_valid, express_turn_answered, express_turn_empty, express_turn_class;
  tcont_t         express_turn_queue;
  head_t          express_turn_head;
  logic           express_join_valid;
  tcont_t         express_join_queue;
  logic           express_hold, express_peek, express_ready;

  // Spare and bad are zero in every stored descriptor, so they are neither
  // kept nor used.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic head_t head_of(input cell_t head_cell, input cell_t last_cell, input descriptor_t desc);
    head_t h;
    h.head_cell = head_cell;
    h.last_cell = last_cell;
    h.color    = desc.color;
    h.src_port = desc.src_port;
    h.port_id  = desc.port_id;
    h.length   = desc.length;
    return h;
  endfunction

  function automatic descriptor_t desc_of(input head_t h);
    descriptor_t d;
    d          = '0;
    d.color    = h.color;
    d.src_port = h.src_port;
    d.port_id  = h.port_id;
    d.length   = h.length;
    return d;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Active list
  logic                 list_push, list_we, list_re;
  logic [8:0]           list_head, list_tail;
  logic [9:0]           list_count;
  logic                 list_empty;
  list_entry_t          list_entry, list_wdata, list_rdata;

  logic                    requeue_write, pend_write, pass_write;
  logic                    requeue_pass;
  list_entry_t             pass_entry, requeue_entry;
  logic [DEFICIT_BITS-1:0] deficit;
  tcont_t                  queue;
  head_t                   job;
  logic                    lap_now;

  logic                    pend_valid, pend_ready, pend_gone, list_taken;
  logic                    normal_join_valid, normal_join_write, normal_join_next;
  tcont_t                  normal_join_queue;

  // First visit
  // A queue that joins while the link holds no other queue takes its head at
  // its first visit whatever its deficit, and no express frame is taken
  // before it, so a frame that found its link idle is not passed by frames
  // that joined after it. A head longer than the deficit leaves it zero.
  // One queue that joins within FIRST_WINDOW cycles of such a queue is marked
  // as well, because the commit order cannot tell apart frames that end
  // within its resolution, and the frame that found the link idle may be the
  // second. Two marked heads ahead of an express frame keep its bound.
  localparam int FIRST_WINDOW = 8;

  logic                    join_alone, join_marked, visit_first, first_held;
  logic [3:0]              first_window;
  logic [1:0]              first_count;

  // Paused laps
  // While the link is trained and paused, the scheduler goes round the list
  // without adding a quantum. A queue that joined without a known head is
  // loaded, asks for its head and reads its quantum, takes nothing and goes
  // back with its head and its pass mark (a peek), so the first lap after the
  // pause needs no head request. Every other entry is written back as it was
  // (a rotation), at a cycle each. A new lap starts only if a queue joined
  // during the lap before and that lap was not missed, so the list stops
  // turning once every head is known. Neither counts towards a missed lap.
  logic                    peek_only, lap_joined;
  tcont_t                  pend_queue;
  logic [DEFICIT_BITS-1:0] pend_deficit;
  head_t                   pend_head;

  assign list_push = list_taken || requeue_write || pass_write;

  // Every entry written during a lap is visited in the next one. A pass
  // writes the lap bit from the entry, because it may be the first entry of
  // the lap that starts in its cycle.
  // The activation, the pending queue and a queue that joins from the
  // express list are picked by flops, so the late requeue decision only
  // chooses between the requeue and the pass.
  always_comb begin
    if (act_push)
      list_entry = '{tcont: act_queue, deficit: '0, first: join_marked, known: 1'b0, lap: !lap_now, pass: 1'b0,
                     pass_quantum: '0, need: '0, head: '0};
    else if (pend_ready)
      list_entry = '{tcont: pend_queue, deficit: pend_deficit, first: 1'b0, known: 1'b1, lap: !lap_now, pass: 1'b0,
                     pass_quantum: '0, need: '0, head: pend_head};
    else if (list_taken)
      list_entry = '{tcont: normal_join_queue, deficit: '0, first: 1'b0, known: 1'b0, lap: !lap_now, pass: 1'b0,
                     pass_quantum: '0, need: '0, head: '0};
    else if (requeue_write)
      list_entry = requeue_entry;
    else
      list_entry = pass_entry;
  end

  // The list write is registered before the RAM, because the requeue and
  // pass decisions and the pass mark behind it are the longest paths of the
  // scheduler. The list counts only what has reached the RAM, so an entry can
  // be read back two cycles after its push.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) list_we <= 1'b0;
    else             list_we <= list_push;

  always_ff @(posedge core_clk) list_wdata <= list_entry;

  // The head is never read in a cycle that writes the same entry. A write
  // adds a queue that is not in the list, so the list holds at most 511 of
  // the 512 T-CONTs when it is written.
  ram_sdp_nocheck #(.WIDTH(LIST_BITS), .DEPTH(512)) active_list (
    .clk   (core_clk),
    .we    (list_we),
    .waddr (list_tail),
    .wdata (list_wdata),
    .re    (list_re),
    .raddr (list_head),
    .rdata (list_rdata)
  );

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      list_head  <= '0;
      list_tail  <= '0;
      list_count <= '0;
      list_empty <= 1'b1;
    end else begin
      if (list_we) list_tail <= list_tail + 1'b1;
      if (list_re) list_head <= list_head + 1'b1;
      if (list_we && !list_re)      list_count <= list_count + 1'b1;
      else if (!list_we && list_re) list_count <= list_count - 1'b1;

      // The empty flag is kept in a flop of its own, because the list write
      // that follows a fit compare would otherwise meet the count compare.
      if (list_we && !list_re)      list_empty <= 1'b0;
      else if (!list_we && list_re) list_empty <= list_count == 10'd1;
    end

  // Scheduler
  typedef enum logic [3:0] {
    S_IDLE, S_LOAD, S_TURN, S_HEAD, S_WAIT, S_TOP_UP, S_REQUEUE, S_RELOAD, S_JOB
  } sched_state_t;

  sched_state_t sched_state;
  logic         job_take, visit_take, express_take;

  // The flush of a frame in the reader is watched by the read monitor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         frame_abandon;
  /* verilator lint_on UNUSEDSIGNAL */

  // Both RAM outputs are registered once before any logic, because the EBR
  // clock-to-output time alone takes most of a core cycle on grade 7. The
  // next entries of the list are read ahead through two spare registers
  // into list_q while the scheduler works on the queue before.
  list_entry_t  list_q;
  logic         ahead_pending, ahead_valid;
  list_entry_t  spare [2];
  logic [1:0]   spare_count;
  logic         spare_in, spare_out;

  // With a queue in the express front register only an express frame can be
  // taken, because DRR is held, so that flop picks the frame of the take.
  wire    take_express = express_front_valid && !first_held;
  wire    head_t take_frame = take_express ? express_front.head : job;
  wire    tcont_t take_queue = take_express ? express_front.tcont : queue;

  // the frame being taken, whose head cell is watched by the read monitor
  /* verilator lint_off UNUSEDSIGNAL */
  wire cell_t       take_cell = take_frame.head_cell;
  /* verilator lint_on UNUSEDSIGNAL */
  wire descriptor_t take_desc = desc_of(take_frame);

  // Reader slot
  // A taken frame waits here until the reader has finished the frame before.
  // Its length figures are worked out at the take, so the reader loads flops.
  logic       slot_valid, slot_popped, slot_multi, slot_one;
  tcont_t     slot_queue;
  head_t      slot_frame;
  logic [7:0] slot_cells, slot_after;
  logic [9:0] slot_words;

  logic         head_known, head_empty;
  logic         request_open, request_pending, request_pop, request_express, popped, round_restart;

  // The quantum is read from the table at the start of each visit. Answers
  // are registered into the job before any decision uses them.
  logic        quantum_due, quantum_read, quantum_late, quantum_add;
  logic [11:0] quantum_q;

  // The deficit settles from the load of a queue until its quantum, and any
  // extra rounds, have been added. The flag stands for the four quantum stages
  // and the extra rounds, so that the take starts from a flop.
  logic        settling;

  // The express bit comes with the quantum. A queue that turned express stays
  // settling, so the visit decides nothing, and leaves for the express list
  // once its head and all its quanta are in.
  logic        class_moved, class_leave;

  // Extra rounds of a lap that follows a missed one, added three cycles
  // after the visit's own quantum
  logic       bonus_due, bonus_pair, bonus_sum, bonus_add;

  // The fit of the head frame and the deficit it leaves are compared a cycle
  // ahead, from the answer itself when it arrives, and count only if the
  // deficit did not move in that cycle.
  logic fits_q, short_after_q, fits_valid;

  wire answer_here   = hd_ack && !request_pending && !request_express;
  wire answer_pend   = hd_ack && request_pending;
  wire deficit_ready = !settling;
  wire head_here     = sched_state == S_WAIT && head_known;
  wire decide        = head_here && deficit_ready && fits_valid && !peek_only && !flush;

  // A queue whose class changed leaves like one that ran empty, once its head
  // is known, and waits while the express join register is taken.
  wire class_leave_now = head_here && class_leave && !express_join_valid && !flush;

  // With no other queue waiting, a queue short of deficit gets its next
  // rounds back to back instead of going round the list.
  wire lone = list_empty && !list_we && !ahead_pending && spare_count == 2'd0 && !ahead_valid && !act_push &&
              !pend_valid && !normal_join_valid;

  // A frame that leaves less than a minimum frame of deficit ends its queue's
  // round. Unless the queue is alone, it then waits in the pending register
  // for its pop answer, and the scheduler goes on to the next queue.
  logic                   first_short;
  wire [DEFICIT_BITS-1:0] deficit_after = first_short ? '0 : deficit - DEFICIT_BITS'(job.length);
  wire to_pending = short_after_q && !lone;

  wire pend_drop = pend_gone;
  assign pend_write = pend_ready && !act_push;

  // A head frame known from the list is compared with the quantum as it is
  // added, against what the frame needs beyond the deficit loaded with it.
  // The need, and the need for a minimum frame more, are counted in whole
  // quanta of 64 bytes. A need of up to 64 bytes fits any quantum and counts
  // as 0, so that the table word can be compared as it arrives, a cycle
  // before it is added, without decoding the zero quantum. The flags of that
  // compare steer the list write. Whether the next cycle adds such a quantum
  // is known a cycle ahead as well (fit_next), because nothing else can
  // happen to the visit while its quantum is on its way.
  logic                           loaded_known, fit_next;
  logic signed [DEFICIT_BITS:0]   need_fit, need_short;
  logic [12:0]                    need_limit, short_limit;
  logic                           quantum_fit, quantum_long;

  wire fit_at_add = fit_next && !answer_here;

  function automatic logic [12:0] units_needed(input logic signed [DEFICIT_BITS:0] need);
    if (need <= 21'sd64)          return 13'd0;
    else if (need > 21'sd262080) return 13'h1000;
    else                          return 13'((need + 21'sd63) >>> 6);
  endfunction

  // A queue whose head does not fit goes back to the list in the cycle of
  // the decision unless another write to the list takes that cycle. A head
  // known from the list that does not fit the quantum as it is added goes
  // back in the next cycle (S_RELOAD), in which the next queue of the same
  // lap is loaded as well, so a visit that sends nothing takes four cycles.
  wire requeue_add = fit_at_add && !quantum_fit && !lone && !flush;
  wire requeue_now = decide && !fits_q && !lone;
  assign requeue_write = (sched_state == S_REQUEUE || sched_state == S_RELOAD || requeue_now) && !list_taken;

  // Laps
  // A lap ends when the entry loaded next was written during it. A lap that
  // sent queues back to the list and took nothing is missed. The next lap
  // then adds to every queue sent back in it, on top of its quantum, the
  // rounds that the nearest of them still needed beyond one. A queue
  // activated during the missed lap gets no extra rounds. The end of a lap
  // without a take waits for the divider.
  //
  // The end of a lap also waits for the pending register to empty. A queue
  // written back from it after the turn would skip the next lap while every
  // other queue gets a quantum there, which tilts the DRR shares towards
  // small quanta.
  //
  // Both waits come from one flop, set from the figures of the cycle before.
  // That is late only where no turn can follow: a take or a turn is never
  // followed by a turn in the next cycle, and a requeue enters the flop in
  // its own cycle.
  logic                  lap_took, lap_missed, bonus_lap;
  logic [ROUND_BITS-1:0] lap_rounds, bonus_rounds;
  logic [ROUND_BITS:0]   lap_step, bonus_step;
  logic                  turn_block, lap_rounds_any;

  wire lap_turn       = list_q.lap != lap_now;
  wire turn_wait      = lap_turn && turn_block;
  wire lap_missed_now = lap_missed && !lap_took && lap_rounds_any;

  wire pause_mode  = link_trained_q && !link_ready_q;
  wire pause_stop  = pause_mode && (lap_turn ? !lap_joined || lap_missed_now : bonus_lap);
  wire rotate_here = pause_mode && list_q.known;

  // Passes
  // An entry marked to pass is written back at once with its own quantum
  // added and is sent to the divider like a requeue, so a lap of passes can
  // still be missed. In a lap that follows a missed one, an entry of quantum
  // 1 passes only if the m + 1 quanta of that lap still leave its head short,
  // and any other entry is visited, because the extra rounds need the
  // multiplier of the visit. The first entries of that lap and of the lap
  // after it are always visited, so that the step of a pass follows from
  // bonus_lap alone. The compare with m comes from a flop, so such an entry
  // waits a cycle in list_q before it passes.
  logic bonus_short, list_settled, list_unit;

  wire marked      = list_q.known && list_q.pass;
  wire bonus_unit  = bonus_lap && !lap_turn && list_unit;
  wire bonus_wait  = marked && bonus_unit && !list_settled;
  wire pass_here   = marked && (lap_turn ? !lap_missed_now && !bonus_lap :
                                           !bonus_lap || (bonus_unit && list_settled && bonus_short));

  // A reload uses list_q in its own cycle, so it needs the entry there
  // already, while a move to S_LOAD may follow a read still on its way. The
  // first entry of a lap is always loaded from S_LOAD.
  wire next_here = (ahead_pending || spare_count != 2'd0 || ahead_valid) && link_run;
  //
  // Whether list_q is to be loaded is registered after a cycle in list_q,
  // because the load steers every register of the visit. A decision from
  // lap figures that moved in that cycle at worst visits an entry that could
  // have passed, or waits a cycle. The flop also stands for an entry that
  // stayed in list_q and was not taken in that cycle.
  logic entry_load;

  // A lap turns only from S_LOAD, by a load, a pass or a rotation of its
  // first entry. The enable of the lap registers is written out for that
  // case alone, because the full load and pass decisions are too deep for it.
  wire turn_pass   = list_q.known && list_q.pass && !lap_missed_now && !bonus_lap && link_ready_q;
  wire turn_rotate = pause_mode && list_q.known && !(!lap_joined || lap_missed_now);
  wire lap_advance = sched_state == S_LOAD && lap_turn && !turn_block &&
                     (entry_load || (ahead_valid && !list_taken && !flush && (turn_pass || turn_rotate)));

  wire load_now  = (sched_state == S_LOAD && entry_load && !turn_wait) ||
                   (sched_state == S_RELOAD && !list_taken && entry_load &&
                    !lap_turn && link_run);

  // Passes also go on behind a visit that waits for an answer, the quantum or
  // the slot, but never across a lap turn. They stop in a cycle in which the
  // visit may decide, because only a decision requeues from S_WAIT, so that
  // a pass and a requeue never meet and the pass never waits on the fit.
  wire wait_decides = head_known && !settling && fits_valid;
  wire pass_behind  = (sched_state == S_HEAD || (sched_state == S_WAIT && !wait_decides) || sched_state == S_JOB) &&
                      ahead_valid && !lap_turn;
  wire pass_now     = ((sched_state == S_LOAD && ahead_valid && !turn_wait) || pass_behind) && pass_here && !list_taken &&
                      link_run;
  wire rotate_now  = sched_state == S_LOAD && ahead_valid && !turn_wait && rotate_here && !pause_stop && !list_taken &&
                     !flush;

  // The list word waits in the RAM output until a spare register is free,
  // and list_q is refilled from the spares in the cycle it is passed, so a
  // run of passes takes a cycle each. A read is issued only while the word
  // at the RAM output is sure to move, which the flops alone tell, because
  // the list read enable and address would otherwise follow the pass.
  wire ahead_move = spare_count != 2'd0 && (!ahead_valid || pass_now || rotate_now);
  wire spare_fill = ahead_pending && spare_count != 2'd2;

  assign pass_write = pass_now || rotate_now;

  wire loading = sched_state == S_LOAD || sched_state == S_RELOAD;

  assign list_re = !list_empty && (!ahead_pending || spare_count != 2'd2) && link_trained_q && !flush;

  // One request is open at a time. The pop of a taken frame goes out in the
  // next cycle, and a head request may be registered in the cycle in which
  // the open request is answered. Express requests go first: a DRR head
  // request waits while the express front can ask or take, and in the answer
  // cycle of an express pop, whose queue may be at the front in the next.
  wire express_owns  = express_front_valid && (!express_front.known || link_ready_q) && !first_held;
  // The pop strobe has no reset, so synthesis keeps it apart from the take
  // flag of the command queue, and each is placed beside its own loads.
  always_ff @(posedge core_clk) hd_pop <= job_take;

  wire express_claim = express_owns || (hd_ack && request_express && request_pop);
  wire peek_issue  = sched_state == S_HEAD && (!request_open || hd_ack) && (link_ready_q || peek_only) && !flush &&
                     !express_claim;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      hd_req          <= 1'b0;
      request_open    <= 1'b0;
      request_pending <= 1'b0;
      request_pop     <= 1'b0;
      request_express <= 1'b0;
    end else begin
      hd_req       <= peek_issue || express_peek || job_take;
      request_open <= peek_issue || express_peek || job_take || (request_open && !hd_ack);
      if (job_take) begin
        request_pending <= to_pending && visit_take;
        request_pop     <= 1'b1;
        request_express <= express_take;
      end else if (peek_issue || express_peek) begin
        request_pending <= 1'b0;
        request_pop     <= 1'b0;
        request_express <= express_peek;
      end
    end

  // The cell manager reads the queue only with a request, so the register
  // follows the class that may ask in the cycle and needs no enable.
  always_ff @(posedge core_clk) begin
    hd_queue <= express_owns ? express_front.tcont : queue;
    if (job_take) hd_pop_last <= job.last_cell;
    if (express_take) hd_pop_last <= express_front.head.last_cell;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      ahead_pending <= 1'b0;
      ahead_valid   <= 1'b0;
      spare_count   <= '0;
      spare_in      <= 1'b0;
      spare_out     <= 1'b0;
    end else begin
      ahead_pending <= list_re || (ahead_pending && !spare_fill);
      if (ahead_move)                              ahead_valid <= 1'b1;
      else if (load_now || pass_now || rotate_now) ahead_valid <= 1'b0;
      if (spare_fill && !ahead_move)      spare_count <= spare_count + 1'b1;
      else if (!spare_fill && ahead_move) spare_count <= spare_count - 1'b1;
      if (spare_fill) spare_in  <= !spare_in;
      if (ahead_move) spare_out <= !spare_out;
    end

  always_ff @(posedge core_clk)
    if (spare_fill) spare[spare_in] <= list_rdata;

  sched_state_t sched_next;

  always_comb begin
    sched_next = sched_state;
    case (sched_state)
      S_IDLE:    if (next_here || (ahead_valid && pause_mode && !pause_stop && !flush)) sched_next = S_LOAD;
      S_LOAD:
        if (load_now)                  sched_next = list_q.known ? S_WAIT : S_HEAD;
        else if (ahead_valid && turn_wait) sched_next = S_TURN;
        else if (ahead_valid && pause_stop) sched_next = S_IDLE;
        else if (ahead_pending || spare_count != 2'd0 || list_re || (ahead_valid && !pass_write)) sched_next = S_LOAD;
        else                           sched_next = S_IDLE;
      S_TURN:    if (!turn_wait) sched_next = S_LOAD;
      S_HEAD:    if (peek_issue) sched_next = S_WAIT;
      S_WAIT:
        if (head_empty)                sched_next = S_IDLE;
        else if (class_leave_now)      sched_next = S_IDLE;
        else if (peek_only)            sched_next = head_known && !settling ? S_REQUEUE : S_WAIT;
        else if (requeue_add)          sched_next = S_RELOAD;
        else if (decide) begin
          if (!fits_q && lone)         sched_next = S_TOP_UP;
          else if (!fits_q)            sched_next = requeue_write ? (next_here ? S_LOAD : S_IDLE) : S_REQUEUE;
          else if (visit_take)         sched_next = to_pending ? S_IDLE : S_WAIT;
          else                         sched_next = S_JOB;
        end
      S_TOP_UP:
        if (fits_valid && fits_q)     sched_next = S_JOB;
        else if (fits_valid && !lone) sched_next = S_REQUEUE;
      S_REQUEUE:
        if (requeue_write) sched_next = next_here ? S_LOAD : S_IDLE;
      S_RELOAD:
        if (load_now)           sched_next = list_q.known ? S_WAIT : S_HEAD;
        else if (requeue_write) sched_next = next_here ? S_LOAD : S_IDLE;
        else                    sched_next = S_REQUEUE;
      S_JOB:
        if (visit_take) sched_next = to_pending ? S_IDLE : S_WAIT;
      default:   sched_next = S_IDLE;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) sched_state <= S_IDLE;
    else             sched_state <= sched_next;

  // Quantum request
  // The quantum of the entry in list_q is asked for from a flop, in every
  // cycle that may be followed by a load, that is in S_LOAD, S_RELOAD and
  // the states that can lead there in one cycle, because the next state
  // itself is known too late. A grant is used only by a load in its cycle or
  // by a request that is due, and any other grant is dropped. No quantum is
  // asked for a marked entry, or for a known one while the link is paused.
  // A visit that ends on an empty head before its quantum was granted drops
  // the request, so a request that is due is always the loaded queue's.
  wire quantum_due_next = load_now ? !quantum_grant :
                          quantum_due && !quantum_grant && !(sched_state == S_WAIT && head_empty);

  wire idle_leaves = link_ready_q || (pause_mode && !pause_stop);
  wire wait_leaves = fit_next || (wait_decides && !fits_q);
  wire load_soon   = ahead_valid && !flush &&
                     ((sched_state == S_IDLE && idle_leaves) || sched_state == S_LOAD ||
                      (sched_state == S_TURN && !turn_wait) || sched_state == S_REQUEUE || sched_state == S_RELOAD ||
                      (sched_state == S_WAIT && wait_leaves));
  wire skip_next = list_q.known && (list_q.pass || (link_trained && !link_ready));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) quantum_req <= 1'b0;
    else             quantum_req <= quantum_due_next || (load_soon && !skip_next);

  // The request and its table address leave from flops, because they cross
  // the die into the table's read mux. The address follows list_q and holds
  // the loaded queue while its request is due.
  always_ff @(posedge core_clk)
    if (!quantum_due) quantum_queue <= list_q.tcont;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      quantum_due   <= 1'b0;
      quantum_read  <= 1'b0;
      quantum_late  <= 1'b0;
      quantum_add   <= 1'b0;
      bonus_due     <= 1'b0;
      settling      <= 1'b0;
      class_moved   <= 1'b0;
      class_leave   <= 1'b0;
      bonus_pair    <= 1'b0;
      bonus_sum     <= 1'b0;
      bonus_add     <= 1'b0;
      head_known    <= 1'b0;
      head_empty    <= 1'b0;
      round_restart <= 1'b0;
    end else begin
      quantum_due   <= quantum_due_next;
      quantum_read <= quantum_grant && (load_now || quantum_due);
      quantum_late <= quantum_read;
      quantum_add  <= quantum_late;
      if (load_now)       bonus_due <= (lap_turn ? lap_missed_now : bonus_lap) && list_q.known;
      else if (bonus_add) bonus_due <= 1'b0;
      if (load_now)                                                   settling <= 1'b1;
      else if (((quantum_add && !bonus_due) || bonus_add) && !class_moved) settling <= 1'b0;
      if (load_now)                                                  class_moved <= 1'b0;
      else if (quantum_late)                                         class_moved <= quantum_express;
      if (load_now)                                                 class_leave <= 1'b0;
      else if (((quantum_add && !bonus_due) || bonus_add) && class_moved) class_leave <= 1'b1;
      bonus_pair <= quantum_add && bonus_due;
      bonus_sum  <= bonus_pair;
      bonus_add  <= bonus_sum;
      if (visit_take)                 head_known <= 1'b0;
      else if (answer_here)           head_known <= !hd_empty;
      else if (load_now)              head_known <= list_q.known;
      else if (requeue_write)         head_known <= 1'b0;
      else if (class_leave_now)       head_known <= 1'b0;
      if (answer_here)                head_empty <= hd_empty;
      else if (sched_state == S_WAIT) head_empty <= 1'b0;
      round_restart <= visit_take && short_after_q && lone;
    end

  // A lone queue whose round ends starts its next round while its pop is
  // answered, so the new head can be taken as soon as the answer is in.
  wire top_up        = sched_state == S_TOP_UP && fits_valid && !fits_q && lone;
  // The visit registers follow list_q in every cycle of S_LOAD, and in
  // S_RELOAD once the queue before is written back, whether or not the load
  // goes ahead, because nothing reads them there and load_now is too late
  // for their enables.
  wire visit_load    = sched_state == S_LOAD || (sched_state == S_RELOAD && !list_taken);
  wire deficit_moves = visit_load || quantum_add || bonus_add || top_up || visit_take || round_restart;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)                    loaded_known <= 1'b0;
    else if (load_now)                  loaded_known <= list_q.known;
    else if (answer_here || visit_take) loaded_known <= 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) fit_next <= 1'b0;
    else             fit_next <= quantum_late && loaded_known && !bonus_due && sched_state == S_WAIT && !quantum_express;

  always_ff @(posedge core_clk) begin
    if (loading) begin
      need_fit   <= $signed({1'b0, 20'(list_q.head.length)}) - $signed({1'b0, list_q.deficit});
      need_short <= $signed({1'b0, 20'(list_q.head.length) + 20'(MIN_FRAME_BYTES)}) - $signed({1'b0, list_q.deficit});
    end
    need_limit   <= units_needed(need_fit);
    short_limit  <= units_needed(need_short);
    quantum_fit  <= {1'b0, quantum} >= need_limit;
    quantum_long <= {1'b0, quantum} >= short_limit;
  end

  // compared for the answer and the job registers alike, then picked
  wire fits_answer  = 20'(hd_desc.length) <= deficit;
  wire fits_job     = 20'(job.length) <= deficit;
  wire short_answer = deficit - 20'(hd_desc.length) < 20'(MIN_FRAME_BYTES);
  wire short_job    = deficit - 20'(job.length) < 20'(MIN_FRAME_BYTES);

  // A queue marked first fits at its first visit, and a head that its
  // deficit does not cover leaves it zero.
  wire fits_now  = fit_at_add ? quantum_fit : answer_here ? fits_answer : fits_job;
  wire short_now = fit_at_add ? !quantum_long : answer_here ? short_answer : short_job;

  always_ff @(posedge core_clk) begin
    fits_q        <= fits_now || visit_first;
    short_after_q <= short_now || (visit_first && !fits_now);
    first_short   <= visit_first && !fits_now;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) fits_valid <= 1'b0;
    else             fits_valid <= !deficit_moves || fit_at_add;

  // Extra rounds, in units of 64 bytes: the lap's rounds times the quantum,
  // by an adder tree of one level a cycle. The product is held to 255 units,
  // which binds only if the quantum was raised after the missed lap, so that
  // the deficit cannot overflow.
  logic [9:0]  bonus_pairs [4];
  logic [11:0] bonus_quads [2];
  logic [1:0]  bonus_wide;
  logic [7:0]  bonus_units;

  wire [7:0]  bonus_quantum = quantum_q[7:0];
  wire [15:0] bonus_product = 16'(bonus_quads[0]) + (16'(bonus_quads[1]) << 4);

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++)
      bonus_pairs[k] <= 10'(bonus_rounds[2*k] ? bonus_quantum : 8'd0) +
                        (10'(bonus_rounds[2*k+1] ? bonus_quantum : 8'd0) << 1);
    for (int k = 0; k < 2; k++)
      bonus_quads[k] <= 12'(bonus_pairs[2*k]) + (12'(bonus_pairs[2*k+1]) << 2);
    bonus_wide  <= {bonus_wide[0], quantum_q[11:8] != 4'd0};
    bonus_units <= (bonus_wide[1] || bonus_product[15:8] != 8'd0) ? 8'hFF : bonus_product[7:0];
  end

  always_ff @(posedge core_clk) begin
    if (ahead_move) list_q <= spare[spare_out];
    if (visit_load) begin
      queue   <= list_q.tcont;
      deficit <= list_q.deficit;
      job     <= list_q.head;
    end
    // The table word is registered beside the link before the adder uses it,
    // because the table sits in the middle of the die.
    if (quantum_late) quantum_q <= (quantum == 12'd0) ? 12'd1 : quantum;
    if ((quantum_add && !peek_only) || top_up || round_restart)
      deficit <= deficit + DEFICIT_BITS'({quantum_q, 6'd0});
    if (bonus_add)
      deficit <= deficit + DEFICIT_BITS'({bonus_units, 6'd0});
    if (answer_here) job <= head_of(hd_cell, hd_last, hd_desc);
    if (visit_take) deficit <= deficit_after;
  end

  // Rounds divider
  // Every queue that goes back to the list without a take is sent here with
  // floor((length - deficit - 1) / 64), at most 143, and its quantum. One
  // step of restoring division a cycle gives the rounds it could skip and
  // still not fit, floor(need / quantum), in place of the need. A quantum
  // above 255 units always gives zero.
  logic [ROUND_BITS:0]   divide_valid, divide_lap;
  logic [ROUND_BITS-1:0] divide_bits    [ROUND_BITS+1];
  logic [ROUND_BITS-1:0] divide_rest    [ROUND_BITS+1];
  logic [7:0]            divide_quantum [ROUND_BITS+1];

  wire [7:0] need_less_one = 8'((job.length + ~deficit[13:0]) >> 6);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      divide_valid <= '0;
      turn_block   <= 1'b0;
    end else begin
      divide_valid <= {divide_valid[ROUND_BITS-1:0], (requeue_write && !peek_only) || pass_now};
      turn_block   <= ((requeue_write || pass_write || divide_valid[ROUND_BITS-1:0] != '0) && !lap_took) || pend_valid;
    end

  // A requeue whose head cannot fit after one more quantum is marked to pass
  // at its next visit. A pass takes its quanta off the need, and stays marked
  // while one more quantum would not fit. A quantum above 255 units fits
  // every head, so it never passes.
  // The step of a lap after a missed one, m + 1, is kept in flops beside m,
  // so that the pass adds and compares straight from flops.
  wire [8:0] pass_step = bonus_lap ? bonus_step : {1'b0, list_q.pass_quantum};
  wire [7:0] pass_need = list_q.need - pass_step[7:0];

  // The mark compares the deficit with length - 1 - 64 Q, registered from
  // the head and the quantum, which never both change in the cycle before a
  // requeue, so that no adder stands between the deficit and the list write.
  logic signed [14:0] pass_limit;

  always_ff @(posedge core_clk)
    pass_limit <= $signed({1'b0, answer_here ? hd_desc.length : job.length}) - 15'sd1 -
                  $signed({1'b0, quantum_q[7:0], 6'd0});

  assign requeue_pass = quantum_q[11:8] == 4'd0 && deficit[DEFICIT_BITS-1:14] == '0 &&
                        pass_limit >= $signed({1'b0, deficit[13:0]});

  assign requeue_entry = '{tcont: queue, deficit: deficit, first: 1'b0, known: 1'b1, lap: !lap_now, pass: requeue_pass,
                           pass_quantum: quantum_q[7:0], need: need_less_one, head: job};

  // m changes only at a turn, which always takes the entry in list_q.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) list_settled <= 1'b0;
    else             list_settled <= !ahead_move;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) entry_load <= 1'b0;
    else             entry_load <= !ahead_move && ahead_valid && !load_now && !pass_here && !bonus_wait && !rotate_here &&
                                   !pause_stop;

  always_ff @(posedge core_clk) begin
    bonus_short <= list_q.need > bonus_rounds;
    if (ahead_move) list_unit <= spare[spare_out].pass_quantum == 8'd1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)   peek_only <= 1'b0;
    else if (load_now) peek_only <= !list_q.known && !link_ready_q;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)                          lap_joined <= 1'b0;
    else if (lap_advance)                     lap_joined <= 1'b0;
    else if (act_push || normal_join_write)   lap_joined <= 1'b1;

  always_comb begin
    pass_entry     = list_q;
    pass_entry.lap = !list_q.lap;
    if (!rotate_now) begin
      pass_entry.deficit = list_q.deficit + DEFICIT_BITS'({pass_step, 6'd0});
      pass_entry.need    = pass_need;
      pass_entry.pass    = bonus_lap ? {1'b0, list_q.need} > bonus_step : {1'b0, list_q.need} >= {list_q.pass_quantum, 1'b0};
    end
  end

  always_ff @(posedge core_clk) begin
    divide_lap[0]     <= pass_now ? list_q.lap : lap_now;
    divide_bits[0]    <= pass_now ? pass_need : quantum_q[11:8] != 4'd0 ? '0 : need_less_one;
    divide_rest[0]    <= '0;
    divide_quantum[0] <= pass_now ? list_q.pass_quantum : quantum_q[7:0];
  end

  for (genvar k = 0; k < ROUND_BITS; k++) begin : divide_stage
    wire [8:0] trial  = {divide_rest[k], divide_bits[k][ROUND_BITS-1]};
    wire       enough = trial >= {1'b0, divide_quantum[k]};

    always_ff @(posedge core_clk) begin
      divide_lap[k+1]     <= divide_lap[k];
      divide_bits[k+1]    <= {divide_bits[k][ROUND_BITS-2:0], enough};
      divide_rest[k+1]    <= enough ? 8'(trial - {1'b0, divide_quantum[k]}) : trial[7:0];
      divide_quantum[k+1] <= divide_quantum[k];
    end
  end

  wire divide_done = divide_valid[ROUND_BITS] && divide_lap[ROUND_BITS] == lap_now;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      lap_now        <= 1'b0;
      lap_took       <= 1'b0;
      lap_missed     <= 1'b0;
      lap_rounds     <= '1;
      lap_rounds_any <= 1'b1;
      lap_step       <= 9'd256;
      bonus_lap      <= 1'b0;
      bonus_rounds   <= '0;
      bonus_step     <= 9'd1;
    end else if (lap_advance) begin
      lap_now        <= list_q.lap;
      bonus_lap      <= lap_missed_now;
      lap_took       <= 1'b0;
      lap_missed     <= 1'b0;
      lap_rounds     <= '1;
      lap_rounds_any <= 1'b1;
      lap_step       <= 9'd256;
      if (lap_missed_now) begin
        bonus_rounds <= lap_rounds;
        bonus_step   <= lap_step;
      end
    end else begin
      if (visit_take) lap_took <= 1'b1;
      if (divide_done) begin
        lap_missed <= 1'b1;
        if (divide_bits[ROUND_BITS] < lap_rounds) begin
          lap_rounds     <= divide_bits[ROUND_BITS];
          lap_rounds_any <= divide_bits[ROUND_BITS] != '0;
          lap_step       <= 9'(divide_bits[ROUND_BITS]) + 9'd1;
        end
      end
    end

  // Pending queue. Its pop answer decides whether it goes back to the list
  // with the new head or leaves it, and a take waits while the register is
  // held by a queue that cannot leave in that cycle.
  //
  // Whether the answered queue goes back (pend_ready) or leaves (pend_gone),
  // and whether the list write port is taken by it or by an activation
  // (list_taken), are kept in flops. Only an activation keeps a ready queue
  // waiting, and the activation of the next cycle is known from act_next, so
  // the passes, loads and requeues that give way to both see one flop.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      pend_valid <= 1'b0;
      pend_ready <= 1'b0;
      pend_gone  <= 1'b0;
      list_taken <= 1'b0;
    end else begin
      if (visit_take && to_pending)     pend_valid <= 1'b1;
      else if (pend_write || pend_drop) pend_valid <= 1'b0;
      pend_ready <= answer_pend ? !hd_empty : pend_ready && act_push;
      pend_gone  <= answer_pend && hd_empty;
      list_taken <= act_next || (answer_pend ? !hd_empty : pend_ready && act_push) || normal_join_next;
    end

  // A visit stands for its queue in every state from the load to the take or
  // the write back, and the list for every queue from the write to the load.
  wire visiting  = sched_state inside {S_HEAD, S_WAIT, S_TOP_UP, S_REQUEUE, S_RELOAD, S_JOB};
  wire no_normal = list_empty && !list_we && !ahead_pending && spare_count == 2'd0 && !ahead_valid && !visiting &&
                   !pend_valid && !normal_join_valid;

  wire first_done = visit_first && (visit_take || requeue_write || sched_state == S_IDLE || pause_mode);

  // The hold also ends whenever the scheduler is found empty, so a flush
  // that empties the list can never leave express frames held.
  wire       first_clear = flush || pause_mode || (no_normal && !act_push);
  wire       first_add   = act_push && join_marked;
  wire       first_drop  = first_done && first_count != '0;

  // two marked heads at most, counted in gates rather than a carry chain
  logic [1:0] count_next;

  always_comb
    case ({first_add, first_drop})
      2'b10:   count_next = {first_count[0], first_count == 2'd0};
      2'b01:   count_next = {1'b0, first_count[1]};
      default: count_next = first_count;
    endcase

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      visit_first  <= 1'b0;
      first_held   <= 1'b0;
      first_count  <= '0;
      first_window <= '0;
    end else begin
      if (load_now)        visit_first <= list_q.first;
      else if (first_done) visit_first <= 1'b0;

      first_count <= first_clear ? '0 : count_next;
      first_held  <= !first_clear && count_next != '0;
      if (first_clear)                first_window <= '0;
      else if (act_push && join_alone) first_window <= 4'(FIRST_WINDOW);
      else if (first_window != '0)    first_window <= first_window - 4'd1;
    end

  always_ff @(posedge core_clk) begin
    if (visit_take && to_pending) begin
      pend_queue   <= queue;
      pend_deficit <= deficit_after;
    end
    if (answer_pend) pend_head <= head_of(hd_cell, hd_last, hd_desc);
  end

  // Express list
  // A queue joins at its activation, or from a DRR visit that found it turned
  // express, with no head frame. The front register asks for an unknown head
  // and takes a known one, and the queue then waits in the turn register for
  // its pop answer. The answer sends it to the tail with its new head, or
  // straight back to the front when it is alone, so a lone queue takes a
  // frame every 10 cycles. While the link is paused, a front with a known head
  // goes to the tail as long as queues behind it still need their head.
  logic           express_we, express_re, express_reading, express_ahead_valid;
  logic [8:0]     express_read_ptr, express_write_ptr;
  logic [9:0]     express_count, express_unknown;
  express_entry_t express_entry, express_wdata, express_rdata, express_ahead;

  wire answer_turn  = hd_ack && request_express && request_pop;
  wire answer_front = hd_ack && request_express && !request_pop;

  // The class of a queue in its turn is read from a copy of the express bits,
  // written with the T-CONT table, so that it needs no table read. The copy
  // is split in four parts of 128 and read in two stages, because one read
  // mux over 512 distributed bits is too deep for a cycle. The result is
  // ready two cycles after the take, well before the pop answer.
  logic [3:0] class_part;
  logic [1:0] class_select;

  for (genvar b = 0; b < 4; b++) begin : class_copy
    (* ram_style = "distributed" *) logic bits [TCONTS / 4];

    always_ff @(posedge core_clk)
      if (class_we && class_waddr[8:7] == 2'(b)) bits[class_waddr[6:0]] <= class_wdata;

    always_ff @(posedge core_clk) class_part[b] <= bits[express_turn_queue[6:0]];
  end

  always_ff @(posedge core_clk) begin
    class_select       <= express_turn_queue[8:7];
    express_turn_class <= class_part[class_select];
  end

  // The pop answer of a turn is placed in its own cycle where it can be: at
  // the front when the queue is alone, at the tail, or in the join register
  // of the active list. Otherwise the turn register keeps the answer until
  // the write port or the join register is free.
  wire express_alone  = express_count == '0 && !express_we && !express_reading && !express_ahead_valid &&
                        !express_front_valid;
  wire answer_full    = answer_turn && !hd_empty;
  wire turn_direct    = answer_full && express_turn_class && express_alone;
  wire answer_back    = answer_full && express_turn_class && !express_alone && !express_push;
  wire answer_normal  = answer_full && !express_turn_class && !normal_join_valid;

  // Writes, the activation first
  wire turn_answered_full = express_turn_valid && express_turn_answered && !express_turn_empty;
  wire turn_back          = turn_answered_full && express_turn_class;
  wire turn_write         = turn_back && !express_push;
  wire join_write         = express_join_valid && !express_push && !turn_back && !answer_back;
  wire express_rotate     = pause_mode && express_ready && express_unknown != '0 && !flush;
  wire rotate_write       = express_rotate && !express_push && !turn_back && !answer_back && !express_join_valid;

  // A queue that turned normal joins the active list like an activation, after
  // the activation and the pending queue.
  wire turn_normal       = turn_answered_full && !express_turn_class;
  wire normal_join_set   = (turn_normal && !normal_join_valid) || answer_normal;
  assign normal_join_write = normal_join_valid && !act_push && !pend_ready;
  assign normal_join_next  = normal_join_set || (normal_join_valid && !normal_join_write);

  always_comb begin
    if (express_push)
      express_entry = '{tcont: act_queue, known: 1'b0, head: '0};
    else if (turn_back)
      express_entry = '{tcont: express_turn_queue, known: 1'b1, head: express_turn_head};
    else if (answer_back)
      express_entry = '{tcont: express_turn_queue, known: 1'b1, head: head_of(hd_cell, hd_last, hd_desc)};
    else if (express_join_valid)
      express_entry = '{tcont: express_join_queue, known: 1'b0, head: '0};
    else
      express_entry = express_front;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) express_we <= 1'b0;
    else             express_we <= express_push || turn_write || answer_back || join_write || rotate_write;

  always_ff @(posedge core_clk) express_wdata <= express_entry;

  // As in the active list, a write adds a queue that is not in the list, so
  // the head is never read in the cycle that writes it.
  ram_sdp_nocheck #(.WIDTH(EXPRESS_BITS), .DEPTH(512)) express_list (
    .clk   (core_clk),
    .we    (express_we),
    .waddr (express_write_ptr),
    .wdata (express_wdata),
    .re    (express_re),
    .raddr (express_read_ptr),
    .rdata (express_rdata)
  );

  // The RAM output is registered before the front register takes it.
  wire front_fill = express_ahead_valid && !express_front_valid;

  assign express_re = express_count != '0 && !express_reading && !express_ahead_valid;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      express_read_ptr    <= '0;
      express_write_ptr   <= '0;
      express_count       <= '0;
      express_unknown     <= '0;
      express_reading     <= 1'b0;
      express_ahead_valid <= 1'b0;
    end else begin
      if (express_we) express_write_ptr <= express_write_ptr + 1'b1;
      if (express_re) express_read_ptr  <= express_read_ptr + 1'b1;
      express_count   <= express_count + 10'(express_we) - 10'(express_re);
      express_unknown <= express_unknown + 10'(express_we && !express_wdata.known) -
                         10'(front_fill && !express_ahead.known);
      express_reading <= express_re;
      if (express_reading) express_ahead_valid <= 1'b1;
      else if (front_fill) express_ahead_valid <= 1'b0;
    end

  always_ff @(posedge core_clk)
    if (express_reading) express_ahead <= express_rdata;

  // Front, turn and join registers
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      express_front_valid   <= 1'b0;
      express_turn_valid    <= 1'b0;
      express_turn_answered <= 1'b0;
      express_join_valid    <= 1'b0;
      normal_join_valid     <= 1'b0;
      express_hold          <= 1'b0;
    end else begin
      if (express_take || rotate_write || (answer_front && hd_empty)) express_front_valid <= 1'b0;
      else if (front_fill || turn_direct)                           express_front_valid <= 1'b1;

      if (express_take) begin
        express_turn_valid    <= 1'b1;
        express_turn_answered <= 1'b0;
      end else if ((answer_turn && (hd_empty || turn_direct || answer_back)) || turn_write || normal_join_set) begin
        express_turn_valid <= 1'b0;
      end
      if (answer_turn) express_turn_answered <= 1'b1;

      if (class_leave_now) express_join_valid <= 1'b1;
      else if (join_write) express_join_valid <= 1'b0;

      normal_join_valid <= normal_join_next;

      // DRR is held while the express side holds any queue, from the cycle in
      // which an express activation reaches the link.
      express_hold <= express_next || express_push || express_we || express_count != '0 || express_reading ||
                      express_ahead_valid || express_front_valid || express_turn_valid || express_join_valid;
    end

  always_ff @(posedge core_clk) begin
    if (front_fill)
      express_front <= express_ahead;
    else if (turn_direct)
      express_front <= '{tcont: express_turn_queue, known: 1'b1, head: head_of(hd_cell, hd_last, hd_desc)};
    else if (answer_front) begin
      express_front.known <= 1'b1;
      express_front.head  <= head_of(hd_cell, hd_last, hd_desc);
    end

    if (express_take) express_turn_queue <= express_front.tcont;
    if (answer_turn) begin
      express_turn_empty <= hd_empty;
      express_turn_head  <= head_of(hd_cell, hd_last, hd_desc);
    end

    if (class_leave_now)   express_join_queue <= queue;
    if (normal_join_set)   normal_join_queue  <= express_turn_queue;
  end

  // Frame reader
  typedef enum logic [2:0] {R_IDLE, R_READ, R_DRAIN, R_DONE, R_HALT} read_state_t;

  read_state_t read_state;
  cell_t       read_cell, next_cell, last_cell;
  logic        cell_valid, next_valid, nx_busy;
  logic [1:0]  read_word;
  logic [9:0]  words_left;
  logic        words_left_one;
  logic [7:0]  cells_after;
  logic [SKID_AW:0] outstanding, credit_used;
  logic [10:0] reserved;
  logic [1:0]  reserve_release;
  logic [2:0]  cmd_count;
  logic        cmd_pop;
  logic        skid_pop;

  // Egress FIFO room, from registered figures. Up to three written entries
  // are missing from the registered level, the cycle of lag can reserve four
  // more, and the read and job that use the flag four after that. A read's
  // two places are counted a cycle after its issue, which can hide one more
  // read.
  localparam int ROOM_LIMIT = FIFO_DEPTH - FIFO_MARGIN - 10;

  // A take's two places reach the reservation from a flop a cycle later,
  // because the take settles late and the reservation sits by the packer.
  // The room flag counts them back from that flop, so it stays as it was.
  logic [9:0] fifo_level_q;
  logic       room_ok, taken;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      fifo_level_q <= '0;
      room_ok      <= 1'b0;
    end else begin
      fifo_level_q <= fifo_level;
      room_ok      <= 11'(fifo_level_q) + reserved <= (taken ? 11'(ROOM_LIMIT - 2) : 11'(ROOM_LIMIT));
    end

  // The mark is given only on an idle link, with the reader, the slot and
  // the egress FIFO empty as well, so an express frame waits behind at most
  // the marked head and a paused link drops it.
  assign join_alone = no_normal && !express_hold && !express_push && read_state == R_IDLE && !slot_valid &&
                      fifo_level_q == '0 && !pause_mode;
  assign join_marked = join_alone || (first_window != '0 && first_count == 2'd1 && !pause_mode);

  // A head that fits the deficit is taken at once when the reader slot is
  // free or emptied in that cycle, otherwise from S_JOB, and only while no
  // request is open, so that its pop can leave in the next cycle. Nothing is
  // started while the link is paused.
  wire pend_free   = !pend_valid || pend_write || pend_drop;
  wire direct_take = decide && fits_q;

  // cmd_count + taken < CMD_DEPTH, written out for a depth of four
  wire cmd_space = !cmd_count[2] && !(taken && cmd_count[1:0] == 2'b11);

  wire take_room = (!slot_valid || read_state == R_IDLE) && link_run && !request_open && cmd_space && room_ok;

  assign visit_take = (sched_state == S_JOB || direct_take) && take_room && pend_free && (!express_hold || first_held);

  // An express take does not wait for the pending register, only for its own
  // turn register, which the pop answer of the turn before empties.
  assign express_ready = express_front_valid && express_front.known;
  assign express_take  = express_ready && !express_turn_valid && take_room && !first_held;
  assign express_peek  = express_front_valid && !express_front.known && link_trained_q && !request_open && !flush &&
                         !first_held;

  // The front register is valid only while DRR is held, so the hold picks
  // the class of the take.
  assign job_take = take_room && (express_hold && !first_held ? express_ready && !express_turn_valid :
                                                 (sched_state == S_JOB || direct_take) && pend_free);

  // Reader slot
  // A frame taken while the reader is idle and the slot empty goes straight
  // to the reader, so the slot costs an idle link no latency.
  wire read_start   = read_state == R_IDLE && slot_valid && !flush;
  wire take_start   = job_take && read_state == R_IDLE && !slot_valid;
  wire reader_start = read_start || take_start;

  wire head_t start_frame = slot_valid ? slot_frame : take_frame;
  wire cell_t start_cell  = start_frame.head_cell;

  // The descriptor of the frame started is watched by the read monitor.
  /* verilator lint_off UNUSEDSIGNAL */
  wire descriptor_t start_desc = desc_of(start_frame);
  /* verilator lint_on UNUSEDSIGNAL */

  // The length figures of both classes are worked out from their own flops,
  // and the class of the take only picks one set.
  typedef struct packed {
    logic [9:0]  words;
    logic        one;
    logic [7:0]  cells;
    logic [7:0]  after;
    logic        multi;
    logic [11:0] link_words;
    logic        need_two;
  } figures_t;

  function automatic figures_t figures_of(input frame_len_t length);
    figures_t f;
    f.words      = 10'((length + 14'd15) >> 4);
    f.one        = f.words == 10'd1;
    f.cells      = cells_for(length);
    f.after      = 8'((length - 14'd1) >> 6);
    f.multi      = length > 14'(CELL_BYTES);
    f.link_words = 12'((length + 14'd3) >> 2);
    f.need_two   = length > 14'd16;
    return f;
  endfunction

  wire figures_t visit_figures   = figures_of(job.length);
  wire figures_t express_figures = figures_of(express_front.head.length);
  wire figures_t take_figures    = take_express ? express_figures : visit_figures;

  wire [9:0] take_words = take_figures.words;
  wire [7:0] take_cells = take_figures.cells;
  wire [7:0] take_after = take_figures.after;
  wire       take_multi = take_figures.multi;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) slot_valid <= 1'b0;
    else if (flush)  slot_valid <= 1'b0;
    else             slot_valid <= (job_take && !take_start) || (slot_valid && !read_start);

  // The reader frees its frame only after the frame's pop is answered. A pop
  // answer belongs to the last take, which sits in the slot while the slot is
  // full, and every older frame had its answer before that take.
  wire pop_answer = hd_ack && request_pop;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      popped      <= 1'b0;
      slot_popped <= 1'b0;
    end else begin
      if (job_take)        slot_popped <= 1'b0;
      else if (pop_answer) slot_popped <= 1'b1;
      if (read_start)                     popped <= slot_popped || pop_answer;
      else if (take_start)                popped <= 1'b0;
      else if (pop_answer && !slot_valid) popped <= 1'b1;
    end

  // The slot and the reader load whenever they are free, so that the take
  // itself drives only their valid flags.
  wire slot_free = !slot_valid || read_start;

  always_ff @(posedge core_clk)
    if (slot_free) begin
      slot_queue <= take_queue;
      slot_frame <= take_frame;
      slot_cells <= take_cells;
      slot_after <= take_after;
      slot_words <= take_words;
      slot_one   <= take_figures.one;
      slot_multi <= take_multi;
    end

  // Read command queue
  // Word reads are queued here and offered to the arbiter from flops. The
  // arbiter's grant only advances the read pointer, so the link's own read
  // decision never waits for the other link.
  localparam int QUEUE_DEPTH = 4;

  buf_addr_t  queue_addr [QUEUE_DEPTH];
  logic       queue_last [QUEUE_DEPTH];
  logic [2:0] queue_wptr, queue_rptr;
  wire  [2:0] queue_count = queue_wptr - queue_rptr;

  // Skid credits count granted reads not yet popped plus queued ones, so the
  // 16-word skid can never overflow. Both limits are registered, so each
  // leaves one place for the read that may be issued in the cycle of lag.
  // The queue room flop also holds the flush, which keeps the flush flop off
  // the issue.
  logic credit_ok, queue_room;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      credit_ok  <= 1'b0;
      queue_room <= 1'b0;
    end else begin
      credit_ok  <= 5'(credit_used) + 5'(queue_count) < 5'(SKID_DEPTH - 1);
      queue_room <= queue_count < 3'(QUEUE_DEPTH - 1) && !flush_next;
    end

  wire issue = read_state == R_READ && cell_valid && credit_ok && room_ok && queue_room;

  // The request leaves from a flop that holds the fill after this cycle's
  // issue and grant.
  logic queue_any;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) queue_any <= 1'b0;
    else             queue_any <= !flush && (issue || queue_count > 3'd1 || (queue_count == 3'd1 && !rd_grant));

  assign rd_req  = queue_any && !flush;
  assign rd_addr = queue_addr[queue_rptr[1:0]];

  wire last_granted = rd_grant && queue_last[queue_rptr[1:0]];
  wire cell_wraps   = issue && read_word == 2'd3 && !words_left_one;

  always_ff @(posedge core_clk)
    if (issue) begin
      queue_addr[queue_wptr[1:0]] <= word_addr(read_cell, read_word);
      queue_last[queue_wptr[1:0]] <= words_left_one;
    end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
    end else if (flush) begin
      queue_rptr <= queue_wptr;
    end else begin
      if (issue)    queue_wptr <= queue_wptr + 1'b1;
      if (rd_grant) queue_rptr <= queue_rptr + 1'b1;
    end

  // Chain walk request, registered. The head cell's next pointer is asked
  // for as the reader starts the frame.
  wire nx_first = reader_start && (slot_valid ? slot_multi : take_multi);
  wire nx_issue = read_state == R_READ && cell_valid && cells_after != 0 &&
                  !next_valid && !nx_busy && !nx_req && !flush;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) nx_req <= 1'b0;
    else             nx_req <= nx_issue || nx_first;

  always_ff @(posedge core_clk)
    if (read_state == R_IDLE) nx_cell <= start_cell;
    else if (nx_issue) nx_cell <= read_cell;

  // The scheduler may pick the next frame while this one is read, so the
  // done fields are kept apart from its registers.
  tcont_t     read_queue;
  cell_t      read_head;
  logic [7:0] read_cells;

  assign done_valid = read_state == R_DONE && popped;
  assign done_queue = read_queue;
  assign done_head  = read_head;
  assign done_last  = last_cell;
  assign done_count = read_cells;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      read_state    <= R_IDLE;
      cell_valid    <= 1'b0;
      next_valid    <= 1'b0;
      nx_busy       <= 1'b0;
      outstanding   <= '0;
      frame_abandon <= 1'b0;
    end else begin
      frame_abandon <= 1'b0;
      outstanding   <= outstanding + (SKID_AW+1)'(rd_grant) - (SKID_AW+1)'(ret_valid);
      if (nx_req) nx_busy <= 1'b1;
      else if (nx_ack) nx_busy <= 1'b0;

      // Done is raised after the last read has been granted, so the cells go
      // back to the free list only once every read of the frame is issued.
      case (read_state)
        R_IDLE:
          if (reader_start) begin
            read_state <= R_READ;
            cell_valid <= 1'b1;
            next_valid <= 1'b0;
          end
        R_READ:
          if (flush) begin
            read_state    <= R_HALT;
            frame_abandon <= 1'b1;
          end else if (issue && words_left_one) begin
            read_state <= R_DRAIN;
          end
        R_DRAIN:
          if (flush) begin
            read_state    <= R_HALT;
            frame_abandon <= 1'b1;
          end else if (last_granted) begin
            read_state <= R_DONE;
          end
        R_DONE:
          if (popped && done_ready) read_state <= R_IDLE;
        R_HALT:
          if (!flush && !nx_busy && !nx_req && outstanding == 0) read_state <= R_IDLE;
        default: read_state <= R_IDLE;
      endcase

      // chain walk, one cell fetched ahead
      if (cell_wraps) begin
        if (next_valid)  next_valid <= 1'b0;
        else if (!nx_ack) cell_valid <= 1'b0;
      end else if (nx_ack) begin
        if (!cell_valid) cell_valid <= 1'b1;
        else             next_valid <= 1'b1;
      end
    end

  always_ff @(posedge core_clk) begin
    if (read_state == R_IDLE) begin
      read_queue     <= slot_valid ? slot_queue : take_queue;
      read_head      <= start_cell;
      read_cells     <= slot_valid ? slot_cells : take_cells;
      read_cell      <= start_cell;
      read_word      <= 2'd0;
      words_left     <= slot_valid ? slot_words : take_words;
      words_left_one <= slot_valid ? slot_one : take_figures.one;
      cells_after    <= slot_valid ? slot_after : take_after;
    end

    if (issue) begin
      read_word      <= read_word + 2'd1;
      words_left     <= words_left - 10'd1;
      words_left_one <= words_left == 10'd2;
      last_cell      <= read_cell;
    end

    if (cell_wraps) begin
      if (next_valid) begin
        read_cell   <= next_cell;
        cells_after <= cells_after - 8'd1;
      end else if (nx_ack) begin
        read_cell   <= nx_next;
        cells_after <= cells_after - 8'd1;
      end
    end else if (nx_ack) begin
      if (!cell_valid) begin
        read_cell   <= nx_next;
        cells_after <= cells_after - 8'd1;
      end else begin
        next_cell <= nx_next;
      end
    end
  end

  // Return skid
  // The fill is counted in its own register with flags for one and two
  // words, to keep the pointer difference out of the packer decisions. The
  // next flags are picked from the current ones and a compare on the count,
  // because the pop is settled late and must not go through the adder.
  logic [128:0]     skid_mem [SKID_DEPTH];
  logic [SKID_AW-1:0] skid_wptr, skid_rptr;
  logic [SKID_AW:0] skid_count;
  logic             skid_any, skid_two;
  wire  [128:0]     skid_head  = skid_mem[skid_rptr];
  wire  [SKID_AW:0] skid_count_next = skid_count + (SKID_AW+1)'(ret_valid) - (SKID_AW+1)'(skid_pop);
  wire              skid_three = skid_count >= (SKID_AW+1)'(3);

  always_ff @(posedge core_clk)
    if (ret_valid) skid_mem[skid_wptr] <= {ret_bad, ret_data};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      skid_wptr   <= '0;
      skid_rptr   <= '0;
      skid_count  <= '0;
      skid_any    <= 1'b0;
      skid_two    <= 1'b0;
      credit_used <= '0;
    end else begin
      if (ret_valid) skid_wptr <= skid_wptr + 1'b1;
      if (skid_pop)  skid_rptr <= skid_rptr + 1'b1;
      skid_count  <= skid_count_next;
      if (ret_valid && !skid_pop)      {skid_any, skid_two} <= {1'b1, skid_any};
      else if (!ret_valid && skid_pop) {skid_any, skid_two} <= {skid_two, skid_three};
      credit_used <= credit_used + (SKID_AW+1)'(rd_grant) - (SKID_AW+1)'(skid_pop);
    end

  // Frame commands, reader to packer, with the link word count and the
  // prefill rule worked out at the take
  typedef struct packed {
    descriptor_t desc;
    logic [11:0] words;
    logic        need_two;
    logic        express;
  } command_t;

  command_t    cmd_mem [CMD_DEPTH];
  logic [1:0]  cmd_wptr, cmd_rptr;
  command_t    cmd_in, cmd_out;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t cmd_desc;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    cmd_in.desc     = take_desc;
    cmd_in.words    = take_figures.link_words;
    cmd_in.need_two = take_figures.need_two;
    cmd_in.express  = take_express;
  end

  assign cmd_out  = cmd_mem[cmd_rptr];
  assign cmd_desc = cmd_out.desc;

  // The free entry at the write pointer is written in every cycle but the
  // one after a take, and the take's flop moves the pointer past it. The
  // count lags the take by that cycle, so every user adds the flop back.
  always_ff @(posedge core_clk)
    if (cmd_count != 3'(CMD_DEPTH) && !taken) cmd_mem[cmd_wptr] <= cmd_in;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cmd_wptr  <= '0;
      cmd_rptr  <= '0;
      cmd_count <= '0;
    end else begin
      if (taken)   cmd_wptr <= cmd_wptr + 1'b1;
      if (cmd_pop) cmd_rptr <= cmd_rptr + 1'b1;
      cmd_count <= cmd_count + 3'(taken) - 3'(cmd_pop);
    end

  // Packer
  typedef enum logic [1:0] {P_IDLE, P_HEADER, P_DATA, P_END} pack_state_t;

  pack_state_t pack_state;
  logic        pack_half, pack_bad, pack_need_two;
  logic [11:0] words_to_send;
  logic        send_two, send_last;
  entry_t      entry_next;
  logic        entry_write;

  // The prefill rule is registered as the packer leaves P_IDLE, so the
  // command RAM read stays off the path into the skid and reservation
  // counters.
  wire       prefilled  = skid_two || (skid_any && !pack_need_two);
  wire [1:0] tail_bytes = cmd_desc.length[1:0];

  // Bytes past the frame length in its last word go out as zero.
  function automatic logic [31:0] pad(input logic [31:0] word, input logic is_last, input logic [1:0] keep);
    logic [31:0] mask;
    case (keep)
      2'd1:    mask = 32'hFF00_0000;
      2'd2:    mask = 32'hFFFF_0000;
      2'd3:    mask = 32'hFFFF_FF00;
      default: mask = 32'hFFFF_FFFF;
    endcase
    return is_last ? (word & mask) : word;
  endfunction

  // send_two and send_last say whether two or fewer link words are left, so
  // the entry decisions need no compare on the count.
  wire [63:0] half_words  = pack_half ? skid_head[63:0] : skid_head[127:64];
  wire        two_words   = send_two;
  wire [11:0] words_after = words_to_send - (send_two ? 12'd2 : 12'd1);

  always_comb begin
    entry_next        = '0;
    entry_write       = 1'b0;
    skid_pop          = 1'b0;
    cmd_pop           = 1'b0;
    reserve_release   = '0;

    case (pack_state)
      P_IDLE: if (flush) skid_pop = skid_any;
      // Under a flush the header still goes out, followed by a cut end entry,
      // so that every frame handed to the packer reaches the statistics once.
      P_HEADER:
        if (flush || prefilled) begin
          entry_write        = 1'b1;
          entry_next.kind    = ENT_HEADER;
          entry_next.color   = cmd_desc.color;
          entry_next.express = cmd_out.express;
          entry_next.word_a  = {LINK_HEADER_MARK, cmd_desc.src_port, cmd_desc.port_id, cmd_desc.length};
          reserve_release    = 2'd1;
        end
      P_DATA:
        if (flush) begin
          entry_write       = 1'b1;
          entry_next.kind   = ENT_END;
          entry_next.cut    = 1'b1;
          entry_next.word_a = LINK_END_BAD;
          cmd_pop           = 1'b1;
          reserve_release   = 2'd1;
          if (skid_any) skid_pop = 1'b1;
        end else if (skid_any) begin
          entry_write       = 1'b1;
          entry_next.kind   = ENT_DATA;
          entry_next.two    = two_words;
          entry_next.word_a = pad(half_words[63:32], !two_words, tail_bytes);
          entry_next.word_b = two_words ? pad(half_words[31:0], send_last, tail_bytes) : 32'd0;
          reserve_release   = 2'd1;
          if (pack_half || send_last) begin
            skid_pop = 1'b1;
            // an unused second half of the last word gives back its slot
            if (!pack_half) reserve_release = 2'd2;
          end
        end
      P_END: begin
        entry_write       = 1'b1;
        entry_next.kind   = ENT_END;
        entry_next.word_a = pack_bad ? LINK_END_BAD : LINK_END_GOOD;
        cmd_pop           = 1'b1;
        reserve_release   = 2'd1;
      end
      default: ;
    endcase
  end

  // The five possible sums are formed from flops, and the packer's release,
  // which is settled late, only picks one of them. A read and a take are
  // counted from flops in the cycle after them.
  logic issued;

  wire [10:0] reserved_sum [5];

  for (genvar k = 0; k < 5; k++) begin : reserve_sum
    assign reserved_sum[k] = reserved + (issued ? 11'(k) : 11'(k - 2));
  end

  wire [2:0] reserve_pick = (taken ? 3'd4 : 3'd2) - 3'(reserve_release);

  // The pick is written as AND and OR, because synthesis folds a mux of the
  // five sums back into one adder behind the pick.
  logic [10:0] reserved_next;

  always_comb begin
    reserved_next = '0;
    for (int k = 0; k < 5; k++) reserved_next = reserved_next | ({11{reserve_pick == 3'(k)}} & reserved_sum[k]);
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      pack_state <= P_IDLE;
      pack_half  <= 1'b0;
      fifo_wr    <= 1'b0;
      issued     <= 1'b0;
      taken      <= 1'b0;
      reserved   <= '0;
    end else begin
      fifo_wr  <= entry_write;
      issued   <= issue;
      taken    <= job_take;
      reserved <= reserved_next;
      // words dropped by a flush never give their slots back
      if (flush && pack_state == P_IDLE && cmd_count == 0 && !taken) reserved <= '0;

      case (pack_state)
        P_IDLE:
          if (cmd_count != 0 || taken) pack_state <= P_HEADER;
        P_HEADER:
          if (entry_write) begin
            pack_state <= P_DATA;
            pack_half  <= 1'b0;
          end
        P_DATA:
          if (flush) pack_state <= P_IDLE;
          else if (entry_write) begin
            pack_half <= !pack_half && !send_last;
            if (send_last) pack_state <= P_END;
          end
        P_END:    pack_state <= P_IDLE;
        default:  pack_state <= P_IDLE;
      endcase
    end

  always_ff @(posedge core_clk) begin
    fifo_entry <= entry_next;
    if (pack_state == P_IDLE) begin
      pack_need_two <= cmd_out.need_two;
      words_to_send <= cmd_out.words;
      send_two      <= cmd_out.words >= 12'd2;
      send_last     <= cmd_out.words <= 12'd2;
      pack_bad      <= 1'b0;
    end
    // The flags of the count after an entry come from the count before it,
    // so that no compare waits for the subtraction. A count below 2 never
    // meets a data entry, because the entry with 2 or fewer words left is
    // the last.
    if (pack_state == P_DATA && entry_write) begin
      words_to_send <= words_after;
      send_two      <= send_two ? words_to_send >= 12'd4 : words_to_send >= 12'd3;
      send_last     <= send_two ? words_to_send <= 12'd4 : words_to_send <= 12'd3;
      if (skid_head[128]) pack_bad <= 1'b1;
    end
  end

  // Quiet once every request to the cell manager and the buffer is answered.
  assign quiet = flush && !request_open && !pend_valid && !express_turn_valid && !slot_valid && sched_state != S_REQUEUE && sched_state != S_RELOAD &&
                 (read_state == R_IDLE || read_state == R_HALT) && !nx_busy && !nx_req && outstanding == 0 &&
                 queue_count == 0 &&
                 pack_state == P_IDLE && !skid_any && cmd_count == 0 && !taken && !fifo_wr;

`ifndef SYNTHESIS
  // The registered list port flag must match the writes it stands for, and
  // DRR never takes while the express front holds a queue.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (core_rst_n) begin
      assert (list_taken == (act_push || pend_ready || normal_join_valid))
        else $error("list port flag %0d with activation %0d, ready pending queue %0d and joining queue %0d", list_taken,
                    act_push, pend_ready, normal_join_valid);
      assert (!(visit_take && express_front_valid && !first_held))
        else $error("DRR take with queue %0d at the express front", express_front.tcont);
      assert (!(first_add && !first_drop && first_count == 2'd2 && !first_clear))
        else $error("a third queue marked for its first visit");
    end

  if (CMD_DEPTH != 4) begin : depth_check
    $error("cmd_space is written out for a command queue of four");
  end

  // The lap registers follow the decisions they were written out from.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (core_rst_n) begin
      assert (lap_advance == ((load_now || pass_write) && lap_turn))
        else $error("lap turn %0d against load %0d and pass %0d", lap_advance, load_now, pass_write);
    end

  // The command count and the reservation counted from the take itself, as
  // the packer and the room flag must see them
  logic [2:0]  cmd_count_direct;
  logic [10:0] reserved_direct;
  logic        room_direct;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cmd_count_direct <= '0;
      reserved_direct  <= '0;
      room_direct      <= 1'b0;
    end else begin
      cmd_count_direct <= cmd_count_direct + 3'(job_take) - 3'(cmd_pop);
      reserved_direct  <= reserved_direct + (issued ? 11'd0 : -11'd2) + (job_take ? 11'd4 : 11'd2) -
                          11'(reserve_release);
      if (flush && pack_state == P_IDLE && cmd_count_direct == 0) reserved_direct <= '0;
      room_direct <= 11'(fifo_level_q) + reserved_direct <= 11'(ROOM_LIMIT);
    end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (core_rst_n) begin
      assert (cmd_count + 3'(taken) == cmd_count_direct)
        else $error("command count %0d with take flag %0d against %0d", cmd_count, taken, cmd_count_direct);
      assert (reserved + (taken ? 11'd2 : 11'd0) == reserved_direct && room_ok == room_direct)
        else $error("reservation %0d with take flag %0d and room %0d against %0d and room %0d", reserved, taken,
                    room_ok, reserved_direct, room_direct);
    end

  // The skid flags step down on a pop without looking at the count, so a pop
  // of an empty skid would leave them and the count wrong for good.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (core_rst_n) begin
      assert (!skid_pop || skid_any) else $error("skid popped while empty, count %0d", skid_count);
      assert (skid_any == (skid_count != 0) && skid_two == (skid_count >= (SKID_AW+1)'(2)))
        else $error("skid flags any %0d two %0d at count %0d", skid_any, skid_two, skid_count);
    end
`endif

endmodule
