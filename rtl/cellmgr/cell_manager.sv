// The cell manager owns every cell that is not in a frame under construction.
// Free cells sit in two linked lists through the next-pointer RAM, refilled in
// turn into a prefetch for the write engine, so one cell leaves per cycle.
// Every request is registered on arrival,
// and a round-robin arbiter picks one into a grant register, from which it
// enters a three-stage pipeline on the queue table and freed counters (read,
// register the RAM data, modify and write) with forwarding, so an enqueue can
// meet the pop of the same queue's only frame, and a link's free never passes
// that link's waiting pop. A pop is answered
// with the new head frame once its descriptor and last cell are read, and
// activations wait as long, so both leave in pipeline order. Every answer
// leaves from a flop or one gate behind it.
module cell_manager
  import olt_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic                  init_done,

  output logic                  fl_valid,
  output cell_t                 fl_cell,
  output logic                  fl_fill,
  input  logic                  fl_pop,
  output logic [11:0]           free_cells,

  input  logic                  link_wr,
  input  cell_t                 link_from,
  input  cell_t                 link_to,

  input  logic                  enq_valid,
  output logic                  enq_ready,
  input  tcont_t                enq_queue,
  input  cell_t                 enq_head,
  input  cell_t                 enq_tail,
  input  descriptor_t           enq_desc,

  input  logic                  afree_valid,
  output logic                  afree_ready,
  input  cell_t                 afree_head,
  input  cell_t                 afree_tail,
  input  logic [7:0]            afree_count,
  input  tcont_t                afree_tcont,

  output logic                  act_valid,
  output tcont_t                act_queue,

  input  logic [1:0]            hd_req,
  input  logic [1:0]            hd_pop,
  input  tcont_t [1:0]          hd_queue,
  input  cell_t [1:0]           hd_pop_last,
  output logic [1:0]            hd_ack,
  output logic [1:0]            hd_empty,
  output cell_t [1:0]           hd_cell,
  output descriptor_t [1:0]     hd_desc,
  output cell_t [1:0]           hd_last,

  input  logic [1:0]            nx_req,
  input  cell_t [1:0]           nx_cell,
  output logic [1:0]            nx_ack,
  output cell_t [1:0]           nx_next,

  input  logic [1:0]            done_valid,
  output logic [1:0]            done_ready,
  input  tcont_t [1:0]          done_queue,
  input  cell_t [1:0]           done_head,
  input  cell_t [1:0]           done_last,
  input  logic [1:0][7:0]       done_count,

  output logic                  frd_valid,
  input  logic                  frd_ready,
  output freed_update_t         frd
);

  localparam int PF_DEPTH = 4;
  localparam int SOURCES  = 6;

  typedef struct packed {
    logic [11:0] frames;
    cell_t       tail;
    cell_t       head;
  } queue_entry_t;

  // descriptor with the frame's last cell, as stored by head cell and by queue
  typedef struct packed {
    cell_t       last;
    descriptor_t desc;
  } frame_info_t;

  typedef enum logic [1:0] {
    OP_ENQ,
    OP_FREE,
    OP_POP,
    OP_HEAD
  } op_t;

  // requester order of the pipeline arbiter
  localparam logic [2:0] SRC_ENQ   = 3'd0;
  localparam logic [2:0] SRC_FREE  = 3'd1;
  localparam logic [2:0] SRC_DONE0 = 3'd2;
  localparam logic [2:0] SRC_HEAD0 = 3'd4;

  // free lists and prefetch state
  cell_t [1:0]       fl_head, fl_tail;
  logic [1:0][11:0]  fl_count, fl_count_less;
  logic [1:0]        fl_one, fl_any, fl_pending;
  logic              splice_to_one;
  cell_t             refill_cell;

  cell_t [PF_DEPTH-1:0] pf_cell;
  logic [PF_DEPTH-1:0]  pf_valid;
  logic [2:0]           pf_count;

  // init sweep
  // A link write passes two registers here, because the placer keeps the
  // first beside the write engine's free-list arbiter, and the route across
  // the die then needs a cycle of its own before the stall of stage C. The
  // stall takes a copy of the second register without a reset, so synthesis
  // keeps it apart from the one that steers the RAM write port.
  logic        link_wr_in, link_wr_r, link_wr_stall;
  cell_t       link_from_in, link_to_in, link_from_r, link_to_r;
  logic        init_busy;
  logic [11:0] init_index;
  wire         init_step = init_busy && !link_wr_r;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      init_busy  <= 1'b1;
      init_index <= '0;
    end else if (init_step) begin
      init_index <= init_index + 1'b1;
      if (init_index == 12'(CELLS - 1)) init_busy <= 1'b0;
    end

  assign init_done = !init_busy;

  // request registers
  // Every request is registered as it arrives and the arbiter sees only these
  // flops, because on the full chip the requesters sit across the die. A
  // register is loaded only while it is empty, so its ready is one gate.
  logic        enq_full;
  tcont_t      enq_queue_r;
  cell_t       enq_head_r, enq_tail_r;
  descriptor_t enq_desc_r;

  logic        free_full;
  cell_t       free_head_r, free_tail_r;
  logic [7:0]  free_count_r;
  tcont_t      free_tcont_r;

  logic [1:0]       done_full;
  tcont_t [1:0]     done_queue_r;
  cell_t [1:0]      done_head_r, done_last_r;
  logic [1:0][7:0]  done_count_r;

  logic [1:0]   head_pending, head_pop_r;
  tcont_t [1:0] head_queue_r;
  cell_t [1:0]  head_last_r;

  logic [1:0]   nx_pending;
  cell_t [1:0]  nx_cell_r;
  logic         nx_issue, nx_link;

  logic [SOURCES-1:0] request, take;

  assign enq_ready   = init_done && !enq_full;
  assign afree_ready = init_done && !free_full;
  assign done_ready  = {2{init_done}} & ~done_full;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      enq_full     <= 1'b0;
      free_full    <= 1'b0;
      done_full    <= '0;
      head_pending <= '0;
      nx_pending   <= '0;
      link_wr_in   <= 1'b0;
      link_wr_r    <= 1'b0;
    end else begin
      enq_full  <= enq_full ? !take[SRC_ENQ] : enq_valid && init_done;
      free_full <= free_full ? !take[SRC_FREE] : afree_valid && init_done;
      for (int l = 0; l < LINKS; l++) begin
        done_full[l]    <= done_full[l] ? !take[int'(SRC_DONE0) + l] : done_valid[l] && init_done;
        head_pending[l] <= head_pending[l] ? !take[int'(SRC_HEAD0) + l] : hd_req[l] && init_done;
        nx_pending[l]   <= nx_pending[l] ? !(nx_issue && nx_link == 1'(l)) : nx_req[l] && init_done;
      end
      link_wr_in <= link_wr;
      link_wr_r  <= link_wr_in;
    end

  always_ff @(posedge core_clk) begin
    if (!enq_full) begin
      enq_queue_r <= enq_queue;
      enq_head_r  <= enq_head;
      enq_tail_r  <= enq_tail;
      enq_desc_r  <= enq_desc;
    end
    if (!free_full) begin
      free_head_r  <= afree_head;
      free_tail_r  <= afree_tail;
      free_count_r <= afree_count;
      free_tcont_r <= afree_tcont;
    end
    for (int l = 0; l < LINKS; l++) begin
      if (!done_full[l]) begin
        done_queue_r[l] <= done_queue[l];
        done_head_r[l]  <= done_head[l];
        done_last_r[l]  <= done_last[l];
        done_count_r[l] <= done_count[l];
      end
      if (!head_pending[l]) begin
        head_queue_r[l] <= hd_queue[l];
        head_pop_r[l]   <= hd_pop[l];
        head_last_r[l]  <= hd_pop_last[l];
      end
      if (!nx_pending[l])   nx_cell_r[l]    <= nx_cell[l];
    end
    link_wr_stall <= link_wr_in;
    link_from_in  <= link_from;
    link_to_in    <= link_to;
    link_from_r  <= link_from_in;
    link_to_r    <= link_to_in;
  end

  // A link's free waits while a pop of that link waits in its request
  // register. Once the pop has a grant, pipeline order keeps the free behind
  // it, so a free can never splice a chain whose queue still holds it, even
  // when egress sends the free before the pop is answered.
  wire [1:0] pop_waiting = head_pending & head_pop_r;

  assign request = {head_pending, done_full & ~pop_waiting, free_full, enq_full};

  // round-robin arbiter, one-hot
  // The lowest request after the last grant wins, else the lowest request.
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] grant;
  logic               grant_valid;

  always_comb begin
    logic [SOURCES-1:0] late, early;
    late        = request & after_last;
    grant_valid = request != '0;
    for (int i = 0; i < SOURCES; i++) begin
      late[i]  = late[i] && (late & ((SOURCES)'(1) << i) - 1'b1) == '0;
      early[i] = request[i] && (request & ((SOURCES)'(1) << i) - 1'b1) == '0;
    end
    grant = (request & after_last) != '0 ? late : early;
  end

  // grant registers
  // The chosen operation goes to the granted register, which issues the RAM
  // reads of stage A from flops. When a stall holds it, the next choice waits
  // in the waiting register behind it, so the arbiter needs only
  // waiting_valid and never waits for the stall decision.
  typedef struct packed {
    op_t        op;
    logic       link;
    tcont_t     tcont;
    cell_t      head;
    cell_t      tail;
    logic [7:0] count;
  } grant_entry_t;

  grant_entry_t chosen, granted, waiting;
  logic         granted_valid, waiting_valid, arbiter_load;
  logic         accept;

  assign arbiter_load = grant_valid && !waiting_valid;
  assign take         = arbiter_load ? grant : '0;

  always_comb begin
    unique case (1'b1)
      grant[1], grant[2], grant[3]: chosen.op = OP_FREE;
      grant[4]:                     chosen.op = head_pop_r[0] ? OP_POP : OP_HEAD;
      grant[5]:                     chosen.op = head_pop_r[1] ? OP_POP : OP_HEAD;
      default:                      chosen.op = OP_ENQ;
    endcase
    chosen.link  = grant[3] || grant[5];
    chosen.tcont = ({9{grant[0]}} & enq_queue_r) | ({9{grant[1]}} & free_tcont_r) |
                   ({9{grant[2]}} & done_queue_r[0]) | ({9{grant[3]}} & done_queue_r[1]) |
                   ({9{grant[4]}} & head_queue_r[0]) | ({9{grant[5]}} & head_queue_r[1]);
    chosen.head  = ({12{grant[0]}} & enq_head_r) | ({12{grant[1]}} & free_head_r) |
                   ({12{grant[2]}} & done_head_r[0]) | ({12{grant[3]}} & done_head_r[1]);
    chosen.tail  = ({12{grant[0]}} & enq_tail_r) | ({12{grant[1]}} & free_tail_r) |
                   ({12{grant[2]}} & done_last_r[0]) | ({12{grant[3]}} & done_last_r[1]) |
                   ({12{grant[4]}} & head_last_r[0]) | ({12{grant[5]}} & head_last_r[1]);
    chosen.count = ({8{grant[1]}} & free_count_r) |
                   ({8{grant[2]}} & done_count_r[0]) | ({8{grant[3]}} & done_count_r[1]);
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      granted_valid <= 1'b0;
      waiting_valid <= 1'b0;
      after_last    <= SOURCES'(6'b111110);
    end else begin
      if (accept || !granted_valid) granted_valid <= waiting_valid || arbiter_load;
      waiting_valid <= granted_valid && !accept && (waiting_valid || arbiter_load);
      if (arbiter_load)
        for (int i = 0; i < SOURCES; i++)
          after_last[i] <= (grant & ((SOURCES)'(1) << i) - 1'b1) != '0;
    end

  always_ff @(posedge core_clk) begin
    if (accept || !granted_valid) granted <= waiting_valid ? waiting : chosen;
    if (!waiting_valid) waiting <= chosen;
  end

  // stage A: the granted register issues its reads
  logic       b_valid, b_advance;
  logic       c_valid, c_complete, c_frees;
  logic       refill_issue, refill_list;
  logic [1:0] refill;

  assign accept = granted_valid && (!b_valid || b_advance);

  // memories
  // Every RAM is a ram_sdp_nocheck, whose read of a word written at the same
  // edge is undefined. The pipeline forwards around each such collision, so
  // Yosys needs no bypass logic behind the EBR outputs.
  logic        next_we, next_re;
  cell_t       next_waddr, next_wdata, next_raddr, next_rdata, fill_rdata;

  // Next pointers in three slices of 3,072 x 4, one EBR each, so the read data
  // needs no depth multiplexer. The refills read a copy of their own, written
  // with every next-pointer write, so pops and chain walks never wait for them.
  for (genvar slice = 0; slice < 3; slice++) begin : next_ram
    ram_sdp_nocheck #(.WIDTH(4), .DEPTH(CELLS)) slice_ram (
      .clk(core_clk), .we(next_we), .waddr(next_waddr), .wdata(next_wdata[4*slice +: 4]),
      .re(next_re), .raddr(next_raddr), .rdata(next_rdata[4*slice +: 4])
    );
  end

  // The refill copy takes every write a cycle late, from flops, because its
  // EBRs land wherever the placer finds room. The refill rule below keeps a
  // refill from reading a pointer before its late write.
  logic  fill_we;
  cell_t fill_waddr, fill_wdata;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) fill_we <= 1'b0;
    else             fill_we <= next_we;

  always_ff @(posedge core_clk) begin
    fill_waddr <= next_waddr;
    fill_wdata <= next_wdata;
  end

  for (genvar slice = 0; slice < 3; slice++) begin : fill_ram
    ram_sdp_nocheck #(.WIDTH(4), .DEPTH(CELLS)) slice_ram (
      .clk(core_clk), .we(fill_we), .waddr(fill_waddr), .wdata(fill_wdata[4*slice +: 4]),
      .re(refill_issue), .raddr(refill_cell), .rdata(fill_rdata[4*slice +: 4])
    );
  end

  logic         queue_we, queue_re;
  tcont_t       queue_waddr, queue_raddr;
  queue_entry_t queue_wdata, queue_rdata;

  ram_sdp_nocheck #(.WIDTH(36), .DEPTH(TCONTS)) queue_ram (
    .clk(core_clk), .we(queue_we), .waddr(queue_waddr), .wdata(queue_wdata),
    .re(queue_re), .raddr(queue_raddr), .rdata(queue_rdata)
  );

  logic         freed_we, freed_re;
  tcont_t       freed_waddr, freed_raddr;
  count16_t     freed_wdata, freed_rdata;

  ram_sdp_nocheck #(.WIDTH(16), .DEPTH(TCONTS)) freed_ram (
    .clk(core_clk), .we(freed_we), .waddr(freed_waddr), .wdata(freed_wdata),
    .re(freed_re), .raddr(freed_raddr), .rdata(freed_rdata)
  );

  logic              desc_re;
  cell_t             desc_raddr;
  frame_info_t [2:0] desc_rdata, desc_bank_q;
  logic [1:0]        desc_bank, desc_bank_q_sel;

  // Descriptors and last cells in three banks of 1,024, each with its own
  // output flops, so the bank multiplexer comes after a flop and not after
  // the EBR. A descriptor is written in every cycle in which its enqueue
  // waits in the request register. The head cell stays with the write engine
  // until the enqueue completes, so nothing reads it meanwhile.
  for (genvar bank = 0; bank < 3; bank++) begin : desc_ram
    ram_sdp_nocheck #(.WIDTH($bits(frame_info_t)), .DEPTH(1024)) bank_ram (
      .clk(core_clk), .we(enq_full && enq_head_r[11:10] == 2'(bank)), .waddr(enq_head_r[9:0]),
      .wdata({enq_tail_r, enq_desc_r}), .re(desc_re && desc_raddr[11:10] == 2'(bank)),
      .raddr(desc_raddr[9:0]), .rdata(desc_rdata[bank])
    );
  end

  // Descriptor and last cell of every queue's head frame, so a head request
  // reads them in stage A by queue instead of after the queue table by head
  // cell. A pop reads them too, for the simulation check of its last cell.
  logic        head_desc_we;
  tcont_t      head_desc_waddr;
  logic        head_copy;
  tcont_t      head_copy_queue;
  frame_info_t desc_q;
  frame_info_t head_desc_rdata;

  ram_sdp_nocheck #(.WIDTH($bits(frame_info_t)), .DEPTH(TCONTS)) head_desc_ram (
    .clk(core_clk), .we(head_desc_we), .waddr(head_desc_waddr), .wdata(desc_q),
    .re(accept && (granted.op == OP_HEAD || granted.op == OP_POP)), .raddr(granted.tcont),
    .rdata(head_desc_rdata)
  );

  assign queue_re    = accept && granted.op != OP_FREE;
  assign queue_raddr = granted.tcont;
  assign freed_re    = accept && granted.op == OP_FREE;
  assign freed_raddr = granted.tcont;

  // next-pointer read port: a pop, then chain walks
  // A pop in the grant register reads next[last] in every cycle until it is
  // accepted, so the port choice does not wait for the stall decision.
  logic       nx_last_link;
  wire        pop_granted  = granted_valid && granted.op == OP_POP;
  wire        read_for_pop = pop_granted;

  always_comb begin
    nx_link = 1'b0;
    if (nx_pending[!nx_last_link])     nx_link = !nx_last_link;
    else if (nx_pending[nx_last_link]) nx_link = nx_last_link;
  end

  assign nx_issue = !read_for_pop && (nx_pending != '0);

  always_comb begin
    next_re    = read_for_pop || nx_issue;
    next_raddr = pop_granted ? granted.tail : nx_cell_r[nx_link];
  end

  // Every next-pointer read is registered here, for walks and pops alike.
  cell_t      next_q;
  logic [1:0] nx_answer;
  logic [1:0] nx_answer_link;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      nx_last_link   <= 1'b1;
      nx_answer      <= '0;
      nx_answer_link <= '0;
    end else begin
      if (nx_issue) nx_last_link <= nx_link;
      nx_answer      <= {nx_answer[0], nx_issue};
      nx_answer_link <= {nx_answer_link[0], nx_link};
    end

  always_ff @(posedge core_clk) next_q <= next_rdata;

  assign nx_ack  = {nx_answer[1] && nx_answer_link[1], nx_answer[1] && !nx_answer_link[1]};
  assign nx_next = {next_q, next_q};

  // forwarding registers, newest first
  logic               fwd_queue_valid, fwd_freed_valid, fwd_next_valid;
  tcont_t             fwd_queue;
  cell_t              fwd_next_addr;
  queue_entry_t [2:0] fwd_queue_entry;
  logic [2:0]         fwd_empty, fwd_single;
  logic               queue_write_late;
  count16_t [1:0]     fwd_freed_value;
  cell_t [1:0]        fwd_next_data;

  // stage B: RAM data on its way to the stage C registers
  op_t        b_op;
  tcont_t     b_queue;
  cell_t      b_head, b_tail;
  logic [7:0] b_count;
  logic       b_link;
  logic [1:0] b_age;
  logic       b_missed_one;
  logic       b_late_queue_hit;
  cell_t      b_next_hold;

  assign b_advance = b_valid && (!c_valid || c_complete);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      b_valid <= 1'b0;
      b_age   <= '0;
    end else begin
      if (accept)         b_valid <= 1'b1;
      else if (b_advance) b_valid <= 1'b0;
      if (accept)              b_age <= 2'd0;
      else if (b_age != 2'd2)  b_age <= b_age + 1'b1;
    end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      b_op         <= granted.op;
      b_queue      <= granted.tcont;
      b_head       <= granted.head;
      b_tail       <= granted.tail;
      b_count      <= granted.count;
      b_link       <= granted.link;
      b_missed_one <= c_complete;
      b_late_queue_hit <= queue_write_late && fwd_queue == granted.tcont;
    end
    if (b_age == 2'd1) b_next_hold <= next_q;
  end

  // stage C registers
  op_t          c_op;
  tcont_t       c_queue;
  cell_t        c_head, c_tail;
  logic [7:0]   c_count, c_count_less;
  logic         c_link;
  logic [2:0]   c_queue_hit;
  logic         c_hit, c_hit_empty, c_hit_single;
  logic         c_low_zero, c_low_one;
  logic [1:0]   c_high_zero;
  logic         c_enq_hit_link, c_enq_raw;
  logic [1:0]   c_freed_hit, c_next_hit;
  queue_entry_t c_queue_raw;
  count16_t     c_freed_raw;
  frame_info_t  c_head_desc_raw;
  logic         c_next_live;
  cell_t        c_next_raw;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      c_valid     <= 1'b0;
      c_next_live <= 1'b0;
    end else begin
      if (b_advance)       c_valid <= 1'b1;
      else if (c_complete) c_valid <= 1'b0;
      c_next_live <= b_advance && b_age == 2'd0;
    end

  // The read of an operation misses the writes of the operations still ahead
  // of it in stage C, at most two, and for the queue table also the late
  // write that lands at the edge of the read. Which forwarding register to
  // take is decided on the way into C: bit 0 is the newest write, completing
  // at that edge if any, and each higher bit one completion older.
  logic         c_queue_write, c_link_write;
  queue_entry_t c_entry, c_new_entry;
  logic         c_empty, c_single, c_head_moves;
  cell_t        c_next_data;
  count16_t     c_freed_sum;
  cell_t        c_next;
  cell_t        c_next_addr;

  wire old_queue_hit = b_missed_one && fwd_queue_valid && fwd_queue == b_queue;
  wire old_freed_hit = b_missed_one && fwd_freed_valid && fwd_queue == b_queue;
  wire old_next_hit  = b_missed_one && fwd_next_valid && fwd_next_addr == b_tail;
  wire new_queue_hit = c_queue_write && c_queue == b_queue;
  wire new_freed_hit = c_frees && c_queue == b_queue;
  wire new_next_hit  = c_link_write && c_entry.tail == b_tail;
  wire old_late_hit  = b_missed_one ? old_queue_hit : b_late_queue_hit;
  wire late_hit      = b_missed_one && b_late_queue_hit;

  // frame-count tests on the way into C
  // The empty and single tests of the forwarded entry are chosen here, and
  // the RAM word's frame count is tested a nibble at a time, one LUT behind
  // the EBR. An enqueue's link write enable then comes from flops through
  // two gates, because on the full chip it has a long route to the three
  // next-pointer EBRs.
  logic [2:0] enter_queue_hit, enter_empty, enter_single;
  logic       enter_hit, enter_hit_empty, enter_hit_single;
  logic       completed_empty, completed_single;

  always_comb begin
    completed_empty  = c_op == OP_POP && c_single;
    completed_single = c_op == OP_ENQ ? c_empty : c_entry.frames == 12'd2;
    enter_queue_hit  = c_complete ? {late_hit, old_late_hit, new_queue_hit} : {1'b0, late_hit, old_late_hit};
    enter_empty      = c_complete ? {fwd_empty[1:0], completed_empty} : fwd_empty;
    enter_single     = c_complete ? {fwd_single[1:0], completed_single} : fwd_single;
    enter_hit        = enter_queue_hit != '0;
    enter_hit_empty  = enter_empty[2];
    enter_hit_single = enter_single[2];
    for (int i = 1; i >= 0; i--)
      if (enter_queue_hit[i]) begin
        enter_hit_empty  = enter_empty[i];
        enter_hit_single = enter_single[i];
      end
  end

  // The link flags are cleared with c_valid, so they need no qualifier.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      c_enq_hit_link <= 1'b0;
      c_enq_raw      <= 1'b0;
    end else if (b_advance) begin
      c_enq_hit_link <= b_op == OP_ENQ && enter_hit && !enter_hit_empty;
      c_enq_raw      <= b_op == OP_ENQ && !enter_hit;
    end else if (c_complete) begin
      c_enq_hit_link <= 1'b0;
      c_enq_raw      <= 1'b0;
    end

  always_ff @(posedge core_clk) begin
    if (b_advance) begin
      c_op            <= b_op;
      c_queue         <= b_queue;
      c_head          <= b_head;
      c_tail          <= b_tail;
      c_count         <= b_count;
      c_count_less    <= b_count - 1'b1;
      c_link          <= b_link;
      c_hit           <= enter_hit;
      c_queue_hit     <= enter_queue_hit;
      c_hit_empty     <= enter_hit_empty;
      c_hit_single    <= enter_hit_single;
      c_freed_hit     <= c_complete ? {old_freed_hit, new_freed_hit} : {1'b0, old_freed_hit};
      c_next_hit      <= c_complete ? {old_next_hit, new_next_hit} : {1'b0, old_next_hit};
      c_queue_raw     <= queue_rdata;
      c_low_zero      <= queue_rdata.frames[3:0] == 4'd0;
      c_low_one       <= queue_rdata.frames[3:0] == 4'd1;
      c_high_zero     <= {queue_rdata.frames[11:8] == 4'd0, queue_rdata.frames[7:4] == 4'd0};
      c_freed_raw     <= freed_rdata;
      c_head_desc_raw <= head_desc_rdata;
      c_next_raw      <= b_age == 2'd1 ? next_q : b_next_hold;
    end else if (c_next_live) begin
      c_next_raw <= next_q;
    end
  end

  always_comb begin
    c_entry  = c_queue_raw;
    c_empty  = c_hit ? c_hit_empty : c_low_zero && c_high_zero == 2'b11;
    c_single = c_hit ? c_hit_single : c_low_one && c_high_zero == 2'b11;
    c_freed_sum = c_freed_raw + 16'(c_count);
    c_next  = c_next_live ? next_q : c_next_raw;
    for (int i = 2; i >= 0; i--)
      if (c_queue_hit[i]) c_entry = fwd_queue_entry[i];
    for (int i = 1; i >= 0; i--) begin
      if (c_freed_hit[i]) c_freed_sum = fwd_freed_value[i] + 16'(c_count);
      if (c_next_hit[i])  c_next  = fwd_next_data[i];
    end
  end

  // free list refill
  // A list whose refill read is in flight waits a cycle, so the refills take
  // the two lists in turn. A freed chain joins the shorter list, as judged a
  // cycle earlier, to keep both lists able to refill.
  // A list is not refilled while a free in stage C may splice into it with
  // its last cell at the head, nor in the cycle after a splice into it, while
  // the refill copy takes the new pointer. So a splice into a list that holds
  // cells always writes next[tail], and the write enable needs neither the
  // refill nor the stall of stage C.
  assign c_frees = c_op == OP_FREE;

  logic [1:0] splice_late;
  wire  [1:0] target    = {splice_to_one, !splice_to_one};
  wire  [1:0] refill_ok = fl_any & ~fl_pending & ~splice_late & ~({2{c_valid && c_frees}} & target & fl_one);

  assign refill_issue = !init_busy && !pf_valid[PF_DEPTH-1] && refill_ok != '0;
  // When both lists can refill they take turns, so sparse refills do not
  // empty one list and leave the other to refill alone at half the rate.
  logic refill_turn;

  assign refill_list  = refill_ok == 2'b11 ? refill_turn : !refill_ok[0];

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)       refill_turn <= 1'b0;
    else if (refill_issue) refill_turn <= !refill_list;
  assign refill       = {refill_issue && refill_list, refill_issue && !refill_list};
  assign refill_cell  = fl_head[refill_list];

  // A splice moves the list's head and tail at once, but its cells join the
  // length a cycle later from registers, in the cycle in which the list
  // cannot refill anyway, so the length and its flags never wait for the
  // stall of stage C. A list holds cells when its length says so or a splice
  // into it is still to be counted. A freed chain always holds at least one
  // cell.
  logic [7:0] splice_count, splice_count_less;

  wire [1:0] splice       = {2{c_complete && c_frees}} & target;
  wire [1:0] list_left    = fl_any | splice_late;
  wire [1:0] splice_empty = splice & ~list_left;
  wire       splice_left  = splice_to_one ? list_left[1] : list_left[0];

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) splice_late <= '0;
    else             splice_late <= splice;

  always_ff @(posedge core_clk) begin
    splice_count      <= c_count;
    splice_count_less <= c_count_less;
  end

  // stage C work
  // Only an enqueue link can meet a later pop's read of next[last]. A splice
  // writes next[] of a listed free cell, which no queued frame ends in,
  // because a link's free is granted only behind that link's pop.
  assign c_link_write = c_enq_hit_link || (c_enq_raw && !(c_low_zero && c_high_zero == 2'b11));

  always_comb begin
    c_new_entry   = c_entry;
    c_queue_write = 1'b0;
    c_head_moves  = 1'b0;
    c_next_addr   = c_entry.tail;
    c_next_data   = c_head;

    case (c_op)
      OP_ENQ: begin
        c_queue_write = 1'b1;
        if (c_empty) begin
          c_new_entry.head = c_head;
          c_head_moves     = 1'b1;
        end
        c_new_entry.tail   = c_tail;
        c_new_entry.frames = c_entry.frames + 1'b1;
      end
      OP_POP: begin
        c_queue_write      = 1'b1;
        c_new_entry.frames = c_entry.frames - 1'b1;
        if (!c_single) begin
          c_new_entry.head = c_next;
          c_head_moves     = 1'b1;
        end
      end
      OP_FREE: c_next_addr = fl_tail[splice_to_one];
      default: ;
    endcase
  end

  // An enqueue or a free waits in every link write cycle, even if it needs no
  // next-pointer write, so the stall never depends on RAM data. A free also
  // waits while the second freed-update register is full.
  logic frd_spare_valid;

  assign c_complete = c_valid && !((c_op == OP_ENQ || c_frees) && link_wr_stall) && !(c_frees && frd_spare_valid);

  // next-pointer write port, link_wr first
  // The enqueue link bypasses c_complete. It only differs in a link write
  // cycle, which writes anyway, and C is empty during the init sweep.
  // A free stalled by a link write may enable the write too, since the link
  // write has the port in that cycle.
  assign next_we = link_wr_r || init_busy || c_link_write || (c_valid && c_frees && !frd_spare_valid && splice_left);

  always_comb begin
    next_waddr = link_from_r;
    next_wdata = link_to_r;
    if (!link_wr_r) begin
      if (init_busy) begin
        next_waddr = init_index;
        next_wdata = init_index + 12'd2;
      end else begin
        next_waddr = c_next_addr;
        next_wdata = c_next_data;
      end
    end
  end

  // The queue table is written a cycle after stage C, from the newest
  // forwarding register, so the EBR's write port sees only flops. A read at
  // the edge of that write takes the entry from the forwarding registers.
  assign queue_we    = init_step ? init_index < 12'(TCONTS) : queue_write_late;
  assign queue_waddr = init_step ? tcont_t'(init_index) : fwd_queue;
  assign queue_wdata = init_step ? '0 : fwd_queue_entry[0];

  assign freed_we    = init_step ? init_index < 12'(TCONTS) : c_complete && c_frees;
  assign freed_waddr = init_step ? tcont_t'(init_index) : c_queue;
  assign freed_wdata = init_step ? '0 : c_freed_sum;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      fwd_queue_valid  <= '0;
      fwd_freed_valid  <= '0;
      fwd_next_valid   <= '0;
      queue_write_late <= 1'b0;
    end else begin
      queue_write_late <= c_complete && c_queue_write;
      if (c_complete) begin
        fwd_queue_valid <= c_queue_write;
        fwd_freed_valid <= c_frees;
        fwd_next_valid  <= c_link_write;
      end
    end

  always_ff @(posedge core_clk)
    if (c_complete) begin
      fwd_queue       <= c_queue;
      fwd_queue_entry <= {fwd_queue_entry[1:0], c_new_entry};
      fwd_empty       <= {fwd_empty[1:0], completed_empty};
      fwd_single      <= {fwd_single[1:0], completed_single};
      fwd_freed_value <= {fwd_freed_value[0], freed_wdata};
      fwd_next_addr   <= c_entry.tail;
      fwd_next_data   <= {fwd_next_data[0], c_next_data};
    end

  // head descriptor update and answers
  // A completion that gives a queue a new head frame reads that frame's
  // descriptor and last cell by registered address, registers the data, and
  // writes it into the head table three cycles after the completion. Pop
  // answers and activations travel beside it and leave one cycle later, so
  // egress learns of a new head only after its copy is written.
  logic   copy_read, copy_wait;
  cell_t  copy_cell, copy_wait_cell, head_copy_cell;
  tcont_t copy_queue, copy_wait_queue;

  typedef struct packed {
    logic   act;
    logic   pop;
    logic   link;
    logic   empty;
  } answer_t;

  answer_t [2:0] answer_stage;

  assign desc_re    = copy_read;
  assign desc_raddr = copy_cell;
  assign desc_q     = desc_bank_q[desc_bank_q_sel];

  assign head_desc_we    = head_copy;
  assign head_desc_waddr = head_copy_queue;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      copy_read    <= 1'b0;
      copy_wait    <= 1'b0;
      head_copy    <= 1'b0;
      answer_stage <= '0;
    end else begin
      copy_read    <= c_complete && c_head_moves;
      copy_wait    <= copy_read;
      head_copy    <= copy_wait;
      answer_stage <= {answer_stage[1:0], {c_complete && c_op == OP_ENQ && c_empty,
                                           c_complete && c_op == OP_POP, c_link, c_single}};
    end

  always_ff @(posedge core_clk) begin
    copy_cell       <= c_new_entry.head;
    copy_queue      <= c_queue;
    copy_wait_cell  <= copy_cell;
    copy_wait_queue <= copy_queue;
    head_copy_cell  <= copy_wait_cell;
    head_copy_queue <= copy_wait_queue;
    desc_bank       <= copy_cell[11:10];
    desc_bank_q_sel <= desc_bank;
    desc_bank_q     <= desc_rdata;
  end

  // free list lengths
  // Every sum that the next length can take is formed from flops, and the
  // refill and the free only choose among them, because both decisions come
  // late in the cycle. fl_count_less is fl_count - 1 at all times.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) splice_to_one <= 1'b0;
    else             splice_to_one <= fl_count[1] < fl_count[0];

  for (genvar l = 0; l < 2; l++) begin : free_list
    wire [11:0] count_with_free      = fl_count[l] + 12'(splice_count);
    wire [11:0] count_with_free_less = fl_count[l] + 12'(splice_count_less);
    wire [11:0] count_less2          = fl_count_less[l] - 1'b1;

    // fl_one and fl_any mirror fl_count, so the empty test needs no
    // subtraction. A list never refills in the cycle its splice is counted.
    logic one_next, any_next;

    always_comb
      if (splice_late[l]) begin
        one_next = !fl_any[l] && splice_count == 8'd1;
        any_next = 1'b1;
      end else begin
        one_next = refill[l] ? fl_count[l] == 12'd2 : fl_one[l];
        any_next = fl_count[l] > 12'd1 || (fl_count[l] == 12'd1 && !refill[l]);
      end

    // A refill that takes the last listed cell reads a stale pointer. When a
    // chain is spliced into the empty list in the next cycle, its head wins
    // and the returning read is dropped.
    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) begin
        fl_head[l]       <= cell_t'(l);
        fl_tail[l]       <= cell_t'(CELLS - 2 + l);
        fl_count[l]      <= 12'(CELLS / 2);
        fl_count_less[l] <= 12'(CELLS / 2 - 1);
        fl_one[l]        <= 1'b0;
        fl_any[l]        <= 1'b1;
        fl_pending[l]    <= 1'b0;
      end else begin
        fl_pending[l] <= refill[l] && !splice_empty[l];
        if (splice_empty[l])
          fl_head[l] <= c_head;
        else if (fl_pending[l] && fl_any[l])
          fl_head[l] <= fill_rdata;
        if (splice[l]) fl_tail[l] <= c_tail;
        if (splice_late[l]) begin
          fl_count[l]      <= count_with_free;
          fl_count_less[l] <= count_with_free_less;
        end else begin
          fl_count[l]      <= refill[l] ? fl_count_less[l] : fl_count[l];
          fl_count_less[l] <= refill[l] ? count_less2 : fl_count_less[l];
        end
        fl_one[l] <= one_next;
        fl_any[l] <= any_next;
      end
  end

  // prefetch, a shift register with the oldest cell in slot 0
  // fl_pop only selects between two values formed from flops, so the pop
  // from the write engine passes one gate before the slot registers. Both
  // values are right for a pop of the empty prefetch, which changes nothing.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) pf_valid <= '0;
    else
      for (int i = 0; i < PF_DEPTH; i++) begin
        logic above, below, here;
        above = i + 1 < PF_DEPTH ? pf_valid[(i + 1) % PF_DEPTH] : 1'b0;
        below = i > 0 ? pf_valid[(i + PF_DEPTH - 1) % PF_DEPTH] : 1'b1;
        here  = i > 0 ? pf_valid[i] : 1'b1;
        pf_valid[i] <= fl_pop ? above || (here && refill_issue)
                              : pf_valid[i] || (below && refill_issue);
      end

  always_ff @(posedge core_clk)
    for (int i = 0; i < PF_DEPTH; i++) begin
      logic above;
      above = i + 1 < PF_DEPTH ? pf_valid[(i + 1) % PF_DEPTH] : 1'b0;
      if (fl_pop) pf_cell[i] <= above ? pf_cell[(i + 1) % PF_DEPTH] : refill_cell;
      else        pf_cell[i] <= pf_valid[i] ? pf_cell[i] : refill_cell;
    end

  assign fl_valid = pf_valid[0];
  assign fl_cell  = pf_cell[0];

  // Each cell is announced a cycle after it enters the prefetch, and the
  // write engine grants only cells it has been told of.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) fl_fill <= 1'b0;
    else             fl_fill <= refill_issue;

  always_comb begin
    pf_count = '0;
    for (int i = 0; i < PF_DEPTH; i++) pf_count = pf_count + 3'(pf_valid[i]);
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) free_cells <= '0;
    else             free_cells <= fl_count[0] + fl_count[1] + 12'(pf_count);

  // freed-count updates, an output register and a spare behind it
  count16_t      total_freed;
  freed_update_t frd_new, frd_spare;
  wire           frd_push = c_complete && c_frees;

  always_comb begin
    frd_new.tcont       = c_queue;
    frd_new.freed       = freed_wdata;
    frd_new.total_freed = total_freed + 16'(c_count);
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      frd_valid       <= 1'b0;
      frd_spare_valid <= 1'b0;
      total_freed     <= '0;
    end else begin
      frd_valid       <= frd_ready ? frd_spare_valid || frd_push : frd_valid || frd_push;
      frd_spare_valid <= frd_ready ? frd_spare_valid && frd_push : frd_spare_valid || (frd_valid && frd_push);
      if (frd_push) total_freed <= frd_new.total_freed;
    end

  always_ff @(posedge core_clk) begin
    if (frd_ready || !frd_valid) frd <= frd_spare_valid ? frd_spare : frd_new;
    if (frd_push) frd_spare <= frd_new;
  end

  // results
  // A head request is answered in the cycle after stage C, a pop and an
  // activation with the head copy. One link has one request at a time, so a
  // link's answer registers never take both in one cycle.
  wire     head_done = c_complete && c_op == OP_HEAD;
  answer_t pop_answer;

  assign pop_answer = answer_stage[2];

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      act_valid <= 1'b0;
      hd_ack    <= '0;
    end else begin
      act_valid <= pop_answer.act;
      for (int l = 0; l < LINKS; l++)
        hd_ack[l] <= (head_done && c_link == 1'(l)) || (pop_answer.pop && pop_answer.link == 1'(l));
    end

  always_ff @(posedge core_clk) begin
    act_queue <= head_copy_queue;
    for (int l = 0; l < LINKS; l++)
      if (pop_answer.pop && pop_answer.link == 1'(l)) begin
        hd_empty[l] <= pop_answer.empty;
        hd_cell[l]  <= head_copy_cell;
        hd_desc[l]  <= desc_q.desc;
        hd_last[l]  <= desc_q.last;
      end else if (head_done && c_link == 1'(l)) begin
        hd_empty[l] <= 1'b0;
        hd_cell[l]  <= c_entry.head;
        hd_desc[l]  <= c_head_desc_raw.desc;
        hd_last[l]  <= c_head_desc_raw.last;
      end
  end

`ifndef SYNTHESIS
  // protocol checks
  always_ff @(posedge core_clk)
    if (c_complete) begin
      if (c_op == OP_POP && c_empty)
        $error("cell_manager: pop on empty queue %0d", c_queue);
      else if (c_op == OP_POP && c_head_desc_raw.last != c_tail)
        $error("cell_manager: pop of queue %0d names last cell %0d, the head frame ends in %0d",
               c_queue, c_tail, c_head_desc_raw.last);
      if (c_op == OP_HEAD && c_empty)
        $error("cell_manager: head request on empty queue %0d", c_queue);
    end

  always_ff @(posedge core_clk)
    if (accept && (granted.op == OP_HEAD || granted.op == OP_POP) &&
        ((copy_read && copy_queue == granted.tcont) || (copy_wait && copy_wait_queue == granted.tcont) ||
         (head_copy && head_copy_queue == granted.tcont)))
      $error("cell_manager: request on queue %0d meets the write of its head copy", granted.tcont);
`endif

endmodule
