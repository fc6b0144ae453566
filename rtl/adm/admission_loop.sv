// Admission pipeline in adm_clk, one event or average sweep per cycle, with
// every 64th cycle kept for the sweep. A takes the operation, B reads the
// T-CONT configuration, C reads the T-CONT state, freed mirror and drop bit,
// R and D form u x S and patch the read data with the three writes it missed,
// E decides and W writes back. An operation right behind one of the same
// T-CONT or context takes its state from W, so back-to-back events need no
// stall.
module admission_loop
  import olt_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          init_done,

  // event FIFO head
  input  logic          evt_valid,
  input  adm_event_t    evt,
  output logic          evt_pop,

  // decisions, with room checked by the caller's level
  input  logic [4:0]    dec_level,
  output logic          dec_write,
  output adm_decision_t dec,

  // freed-update FIFO head
  input  logic          frd_valid,
  input  freed_update_t frd,
  output logic          frd_pop,

  // configuration access, performed when the pipeline ahead of E is empty
  input  logic          cfg_pending,
  input  logic          cfg_we,
  input  logic [15:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          cfg_done,
  output logic [31:0]   cfg_rdata
);

  localparam int DEC_DEPTH = 16;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic [12:0] CELLS_13 = 13'(CELLS);
  localparam logic [12:0] CELLS_13_PLUS_1 = 13'(CELLS + 1);

  typedef struct packed {
    logic [15:0] alloc;
    logic [23:0] avg;
  } tstate_t;

  typedef struct packed {
    logic        express;
    logic [2:0]  profile;
    logic [11:0] limit;
  } tcfg_t;

  // sixteen LFSR steps at once
  function automatic logic [15:0] lfsr_advance(input logic [15:0] s);
    logic [15:0] v;
    v = s;
    for (int i = 0; i < 16; i++) v = {v[14:0], v[15] ^ v[13] ^ v[12] ^ v[10]};
    return v;
  endfunction


  // configuration registers, kept across a datapath reset
  logic [11:0] prof_min [PROFILES][3];
  logic [11:0] prof_max [PROFILES][3];
  logic [17:0] prof_slope [PROFILES][3];
  logic [3:0]  prof_weight [PROFILES];
  // RESERVE and EXPRESS_HEADROOM take their reset values at configuration
  // only, because a datapath reset keeps the registers
  /* verilator lint_off PROCASSINIT */
  logic [11:0] reserve = 12'd64;
  logic [11:0] headroom = 12'd0;
  /* verilator lint_on PROCASSINIT */

  // init sweep
  logic        init_busy;
  logic [10:0] init_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      init_busy  <= 1'b1;
      init_index <= '0;
      init_done  <= 1'b0;
    end else if (init_busy) begin
      init_index <= init_index + 1'b1;
      if (&init_index) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end

  // pipeline registers
  logic        b_valid, c_valid, d_valid, e_valid, w_valid, w2_valid;
  logic        b_event, c_event, d_event, e_event, w_event, w2_event;
  adm_event_t  b_op, c_op, d_op;
  /* verilator lint_off UNUSEDSIGNAL */
  adm_event_t  e_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] b_u;

  logic [11:0] c_limit;
  logic [2:0]  c_profile;
  logic        c_express;
  logic [1:0]  c_color;
  logic [15:0] c_mult_u;

  logic        r_valid, r_event;
  adm_event_t  r_op;
  logic [15:0] r_mult_u;
  logic [17:0] r_mult_s;
  logic [11:0] r_min, r_max;
  logic [3:0]  r_weight;
  logic signed [12:0] r_limit_left;
  logic signed [13:0] r_reserve_left;
  logic signed [13:0] r_later_room;

  tstate_t     d_state;
  logic        d_fwd_tcont, d_fwd_ctx;
  logic        d_drop;
  logic [15:0] d_freed_seen, d_total_seen;
  // the low product bits are shifted out of the threshold
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] d_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] d_min, d_max;
  logic [3:0]  d_weight;
  logic signed [12:0] d_limit_left;
  logic signed [13:0] d_reserve_left;
  logic [12:0] d_later_room;

  logic        e_fwd_tcont, e_fwd_ctx;
  logic [15:0] e_alloc_b, e_alloc_a, e_q_b, e_q_a, e_used_b, e_used_a;
  logic [23:0] e_avg_d;
  logic        e_drop_d;
  // what the loop read from the mirror, for the testbench trace only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] e_freed_seen, e_total_seen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] e_max;
  logic [3:0]  e_weight;
  logic        e_thr_high;
  logic [23:0] e_thr;
  logic [24:0] e_thr_next;
  logic signed [12:0] e_limit_left;
  logic signed [13:0] e_reserve_left;
  logic [12:0] e_later_room;

  logic [8:0]  w_tcont, w2_tcont;
  ctx_t        w_ctx, w2_ctx;
  tstate_t     w_state, w2_state;
  logic [15:0] w_alloc;
  logic [23:0] w_avg_base, w_avg_step;
  logic [24:0] w_total;
  logic        w_drop, w2_drop;
  logic        admit_prev;
  logic [15:0] total_alloc, total_freed;
  logic [15:0] lfsr;

  // stage A: an event, a sweep slot, or a configuration access
  logic [5:0]  sweep_timer;
  logic        sweep_slot;
  tcont_t      sweep_tcont;
  logic [2:0]  events_in_flight;
  logic        accept, sweep_issue, pipe_front_empty, decision_room;

  // The slot is cycle 64k + 63 after the init sweep, whatever waits, so every
  // T-CONT is swept exactly every 32,768 cycles. A configuration access skips
  // the slot, because its T-CONT table write could meet the sweep's read.
  assign events_in_flight = 3'(b_valid & b_event) + 3'(c_valid & c_event) + 3'(r_valid & r_event)
                          + 3'(d_valid & d_event) + 3'(e_valid & e_event) + 3'(w_valid & w_event);
  assign pipe_front_empty = !b_valid && !c_valid && !r_valid && !d_valid;
  assign cfg_done    = init_done && cfg_pending && pipe_front_empty && !sweep_slot;
  assign accept      = init_done && !cfg_pending && evt_valid && decision_room && !sweep_slot;
  assign sweep_issue = sweep_slot;
  assign evt_pop     = accept;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sweep_timer <= '0;
      sweep_slot  <= 1'b0;
      sweep_tcont <= '0;
      lfsr        <= LFSR_SEED;
      b_valid     <= 1'b0;
      decision_room <= 1'b0;
    end else begin
      // A flop on the room check takes the FIFO level off the accept path. It
      // lags by one cycle, in which at most one more event can enter, so the
      // margin is one entry larger.
      decision_room <= 5'(events_in_flight) + dec_level < 5'(DEC_DEPTH - 2);
      if (init_done) sweep_timer <= sweep_timer + 1'b1;
      sweep_slot <= init_done && sweep_timer == 6'd62;
      if (sweep_slot) sweep_tcont <= sweep_tcont + 1'b1;
      if (accept && evt.first) lfsr <= lfsr_advance(lfsr);
      b_valid <= accept || sweep_issue;
    end

  always_ff @(posedge clk) begin
    b_event <= accept;
    b_op    <= evt;
    if (!accept) b_op.tcont <= sweep_tcont;
    b_u     <= lfsr_advance(lfsr);
  end

  // T-CONT configuration table
  tcfg_t cfg_word;
  logic  cfg_table_we;

  assign cfg_table_we = cfg_done && cfg_we && cfg_addr[15:9] == 7'b0001_100;

  ram_sdp #(.WIDTH($bits(tcfg_t)), .DEPTH(TCONTS)) tcont_config (
    .clk(clk),
    .we(cfg_table_we), .waddr(cfg_addr[8:0]), .wdata({cfg_wdata[28], cfg_wdata[14:12], cfg_wdata[11:0]}),
    .re(1'b1), .raddr(sweep_slot ? sweep_tcont : evt.tcont), .rdata(cfg_word)
  );

  // stage B: the EBR output goes to flops, the profile is looked up in C
  logic [1:0] b_color;
  assign b_color = b_op.color == 2'd3 ? 2'd2 : b_op.color;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) c_valid <= 1'b0;
    else        c_valid <= b_valid;

  always_ff @(posedge clk) begin
    c_event   <= b_event;
    c_op      <= b_op;
    c_limit   <= cfg_word.limit;
    c_profile <= cfg_word.profile;
    c_express <= cfg_word.express;
    c_color   <= b_color;
    c_mult_u  <= b_u;
  end

  // stage C: table reads, profile fields of the frame's color, limits less the cells asked for
  tstate_t rd_state;
  logic [15:0] rd_freed;
  logic        rd_drop;
  logic        state_we, mirror_we, drop_we;
  logic [8:0]  state_waddr, mirror_waddr;
  ctx_t        drop_waddr;
  tstate_t     state_wdata;
  logic [15:0] mirror_wdata;
  logic        drop_wdata;

  ram_sdp #(.WIDTH($bits(tstate_t)), .DEPTH(TCONTS)) tcont_state (
    .clk(clk),
    .we(state_we), .waddr(state_waddr), .wdata(state_wdata),
    .re(c_valid), .raddr(c_op.tcont), .rdata(rd_state)
  );

  ram_sdp #(.WIDTH(16), .DEPTH(TCONTS)) freed_mirror (
    .clk(clk),
    .we(mirror_we), .waddr(mirror_waddr), .wdata(mirror_wdata),
    .re(c_valid), .raddr(c_op.tcont), .rdata(rd_freed)
  );

  ram_sdp #(.WIDTH(1), .DEPTH(CONTEXTS)) drop_bits (
    .clk(clk),
    .we(drop_we), .waddr(drop_waddr), .wdata(drop_wdata),
    .re(c_valid), .raddr(c_op.ctx), .rdata(rd_drop)
  );

  // An express T-CONT skips the reserve and the headroom. Both are taken out
  // here, ahead of the loop, so the compares in E keep their shape.
  logic [11:0] reserve_in_force, headroom_in_force;
  assign reserve_in_force  = c_express ? 12'd0 : reserve;
  assign headroom_in_force = c_express ? 12'd0 : headroom;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) r_valid <= 1'b0;
    else        r_valid <= c_valid;

  always_ff @(posedge clk) begin
    r_event        <= c_event;
    r_op           <= c_op;
    r_mult_u       <= c_mult_u;
    r_mult_s       <= prof_slope[c_profile][c_color];
    r_min          <= prof_min[c_profile][c_color];
    r_max          <= prof_max[c_profile][c_color];
    r_weight       <= prof_weight[c_profile];
    r_limit_left   <= $signed({1'b0, c_limit}) - $signed({6'd0, c_op.cells});
    r_reserve_left <= $signed({1'b0, CELLS_13}) - $signed({2'b0, reserve_in_force}) - $signed({7'd0, c_op.cells});
    r_later_room   <= $signed({1'b0, CELLS_13_PLUS_1}) - $signed({2'b0, headroom_in_force}) - $signed({7'd0, c_op.cells});
  end

  // mirror write of the last cycle, to patch a read that met it
  logic        mw_valid;
  logic [8:0]  mw_tcont;
  logic [15:0] mw_freed;

  // stage R: the RAM outputs go straight to flops, patched with W, W2 and the
  // mirror write, because the EBR clock-to-out leaves no room for more logic
  tstate_t r_patch_state;
  logic    r_patch_drop;

  always_comb begin
    if (w_valid && w_tcont == r_op.tcont)        r_patch_state = w_state;
    else if (w2_valid && w2_tcont == r_op.tcont) r_patch_state = w2_state;
    else                                         r_patch_state = rd_state;

    if (w_valid && w_event && w_ctx == r_op.ctx)        r_patch_drop = w_drop;
    else if (w2_valid && w2_event && w2_ctx == r_op.ctx) r_patch_drop = w2_drop;
    else                                                 r_patch_drop = rd_drop;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) d_valid <= 1'b0;
    else        d_valid <= r_valid;

  // D's op meets the op that is in D now when both have moved on, so the
  // forwarding flags are compared here, a cycle ahead
  always_ff @(posedge clk) begin
    d_fwd_tcont    <= d_valid && d_op.tcont == r_op.tcont;
    d_fwd_ctx      <= d_valid && d_event && r_event && d_op.ctx == r_op.ctx;
    d_event        <= r_event;
    d_op           <= r_op;
    d_state        <= r_patch_state;
    d_drop         <= r_patch_drop;
    d_freed_seen   <= (mw_valid && mw_tcont == r_op.tcont) ? mw_freed : rd_freed;
    d_total_seen   <= total_freed;
    d_product      <= r_mult_u * r_mult_s;
    d_min          <= r_min;
    d_max          <= r_max;
    d_weight       <= r_weight;
    d_limit_left   <= r_limit_left;
    d_reserve_left <= r_reserve_left;
    // A later fragment fits while the cells in use stay below the room. A
    // headroom above the free cells gives a negative room, which is held at 0.
    d_later_room   <= r_later_room < 0 ? 13'd0 : 13'($unsigned(r_later_room));
  end

  // stage E inputs, needed by D for the forwarded sums
  logic        sel_after_admit;
  logic [15:0] alloc_in, q_in, used_in;
  logic [23:0] avg_in;
  logic        drop_in;

  assign sel_after_admit = e_fwd_tcont && admit_prev;
  assign alloc_in = sel_after_admit ? e_alloc_a : e_alloc_b;
  assign q_in     = sel_after_admit ? e_q_a : e_q_b;
  assign used_in  = admit_prev ? e_used_a : e_used_b;
  assign avg_in   = e_fwd_tcont ? w_total[23:0] : e_avg_d;
  assign drop_in  = e_fwd_ctx ? w_drop : e_drop_d;

  // stage D: patch with W, sums for both outcomes of the event in E
  tstate_t     patch_state;
  logic        patch_drop;
  logic [15:0] alloc_base;
  logic [6:0]  e_grant_if_admit;

  always_comb begin
    patch_state = (w_valid && w_tcont == d_op.tcont) ? w_state : d_state;
    patch_drop  = (w_valid && w_event && w_ctx == d_op.ctx) ? w_drop : d_drop;
    alloc_base  = d_fwd_tcont ? alloc_in : patch_state.alloc;
    e_grant_if_admit = e_event ? e_op.cells : 7'd0;
  end

  // alloc + grant - freed in carry-save form, one carry chain after the mux
  logic [15:0] qa_x, qa_y, qa_z, q_after_admit;
  logic [14:0] qa_majority;
  assign qa_x = alloc_base;
  assign qa_y = 16'(e_grant_if_admit);
  assign qa_z = ~d_freed_seen;
  assign qa_majority   = (qa_x[14:0] & qa_y[14:0]) | (qa_x[14:0] & qa_z[14:0]) | (qa_y[14:0] & qa_z[14:0]);
  assign q_after_admit = (qa_x ^ qa_y ^ qa_z) + {qa_majority, 1'b1};

  logic [30:0] threshold;
  assign threshold = {7'd0, d_min, 12'd0} + {1'b0, d_product[33:4]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) e_valid <= 1'b0;
    else        e_valid <= d_valid;

  always_ff @(posedge clk) begin
    e_event        <= d_event;
    e_op           <= d_op;
    e_fwd_tcont    <= d_fwd_tcont;
    e_fwd_ctx      <= d_fwd_ctx;
    e_alloc_b      <= alloc_base;
    e_alloc_a      <= alloc_base + 16'(e_grant_if_admit);
    e_q_b          <= alloc_base - d_freed_seen;
    e_q_a          <= q_after_admit;
    e_used_b       <= total_alloc - d_total_seen;
    e_used_a       <= total_alloc + 16'(e_grant_if_admit) - d_total_seen;
    e_avg_d        <= patch_state.avg;
    e_drop_d       <= patch_drop;
    e_freed_seen   <= d_freed_seen;
    e_total_seen   <= d_total_seen;
    e_max          <= d_max;
    e_weight       <= d_weight;
    e_thr_high     <= |threshold[30:24];
    e_thr          <= threshold[23:0];
    e_thr_next     <= {1'b0, threshold[23:0]} + 25'd1;
    e_limit_left   <= d_limit_left;
    e_reserve_left <= d_reserve_left;
    e_later_room   <= d_later_room;
  end

  // stage E: the loop
  logic     limit_fail, reserve_fail, max_fail, random_fail, later_fits, admit;
  verdict_t verdict;
  reason_t  reason;
  logic [15:0] next_alloc;
  logic [23:0] next_step;
  logic        next_drop;

  // W holds the new average as base plus step, so the recurrence in E has one
  // carry chain less. The 24-bit sum drops its carry, and the 25-bit difference
  // against it then has bit 24 flipped, which is exact.
  logic [24:0] csa_x, csa_y, csa_z, csa_sum, csa_carry;
  logic [24:0] diff_forwarded, diff_direct;
  logic signed [24:0] diff;

  assign w_total = {1'b0, w_avg_base} + {1'b0, w_avg_step};

  always_comb begin
    // q << 12 less base less step, the +2 of both complements in the empty low bits
    csa_x = {q_in[12:0], 12'd2};
    csa_y = ~{1'b0, w_avg_base};
    csa_z = ~{1'b0, w_avg_step};
    csa_sum   = csa_x ^ csa_y ^ csa_z;
    csa_carry = {(csa_x[23:0] & csa_y[23:0]) | (csa_x[23:0] & csa_z[23:0]) | (csa_y[23:0] & csa_z[23:0]), 1'b0};
    diff_forwarded = csa_sum + csa_carry;
    diff_forwarded[24] = diff_forwarded[24] ^ w_total[24];
    diff_direct = {q_in[12:0], 12'd0} - {1'b0, e_avg_d};
    diff = $signed(e_fwd_tcont ? diff_forwarded : diff_direct);
  end

  // The forwarded average is compared as base + step - level, in parallel with
  // the base + step sum. When that sum carries out of 24 bits, the average is
  // 2^24 less, so the compare asks for bit 24 of the difference as well.
  // only the top two bits of the sum decide
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic reaches(input logic [23:0] base, input logic [23:0] step,
                                   input logic [24:0] level, input logic carry);
    logic [25:0] x, y, z, sum, majority, total;
    x = {2'b0, base};
    y = {2'b0, step};
    z = ~{1'b0, level};
    sum      = x ^ y ^ z;
    majority = (x & y) | (x & z) | (y & z);
    total    = sum + {majority[24:0], 1'b1};
    return carry ? !total[25] && total[24] : !total[25];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic reaches_max_fwd, passes_thr_fwd;
  assign reaches_max_fwd = reaches(w_avg_base, w_avg_step, {1'b0, e_max, 12'd0}, w_total[24]);
  assign passes_thr_fwd  = reaches(w_avg_base, w_avg_step, e_thr_next, w_total[24]);

  always_comb begin
    limit_fail   = e_limit_left < 0 || {1'b0, q_in} > 17'($unsigned(e_limit_left));
    reserve_fail = e_reserve_left < 0 || {1'b0, used_in} > 17'($unsigned(e_reserve_left));
    max_fail     = e_fwd_tcont ? reaches_max_fwd : e_avg_d >= {e_max, 12'd0};
    random_fail  = !e_thr_high && (e_fwd_tcont ? passes_thr_fwd : e_avg_d > e_thr);
    later_fits   = used_in < 16'(e_later_room);

    verdict = VRD_DROP;
    reason  = RSN_NONE;
    admit   = 1'b0;
    if (e_op.first) begin
      if (limit_fail)        reason = RSN_TCONT_LIMIT;
      else if (reserve_fail) reason = RSN_RESERVE;
      else if (max_fail)     reason = RSN_WRED_MAX;
      else if (random_fail)  reason = RSN_WRED_RANDOM;
      else begin
        verdict = VRD_ADMIT;
        admit   = e_valid && e_event;
      end
      next_drop = !admit;
    end else begin
      if (drop_in) verdict = VRD_DISCARD;
      else if (later_fits) begin
        verdict = VRD_ADMIT;
        admit   = e_valid && e_event;
      end else begin
        verdict = VRD_ABORT;
        reason  = RSN_NO_BUFFER;
      end
      next_drop = drop_in || !later_fits;
    end

    next_alloc = admit ? alloc_in + 16'(e_op.cells) : alloc_in;
    next_step  = (!e_event || e_op.first) ? 24'(diff >>> e_weight) : 24'd0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      w_valid     <= 1'b0;
      w2_valid    <= 1'b0;
      admit_prev  <= 1'b0;
      total_alloc <= '0;
    end else begin
      w_valid     <= e_valid;
      w2_valid    <= w_valid;
      admit_prev  <= admit;
      if (admit) total_alloc <= total_alloc + 16'(e_op.cells);
    end

  always_ff @(posedge clk) begin
    w_event      <= e_event;
    w_tcont      <= e_op.tcont;
    w_ctx        <= e_op.ctx;
    w_alloc      <= next_alloc;
    w_avg_base   <= avg_in;
    w_avg_step   <= next_step;
    w_drop       <= next_drop;
    dec.port     <= e_op.ctx[10:8];
    dec.verdict  <= verdict;
    dec.reason   <= reason;
    dec.cells    <= admit ? e_op.cells : 7'd0;
    w2_event     <= w_event;
    w2_tcont     <= w_tcont;
    w2_ctx       <= w_ctx;
    w2_state     <= w_state;
    w2_drop      <= w_drop;
  end

  assign w_state   = '{alloc: w_alloc, avg: w_total[23:0]};
  assign dec_write = w_valid && w_event;

  // stage W and the init sweep share the write ports
  assign state_we    = init_busy ? init_index < 11'(TCONTS) : w_valid;
  assign state_waddr = init_busy ? init_index[8:0] : w_tcont;
  assign state_wdata = init_busy ? '0 : w_state;
  assign drop_we     = init_busy || (w_valid && w_event);
  assign drop_waddr  = init_busy ? init_index : w_ctx;
  assign drop_wdata  = !init_busy && w_drop;

  // freed mirror
  assign frd_pop      = init_done && frd_valid;
  assign mirror_we    = init_busy ? init_index < 11'(TCONTS) : frd_pop;
  assign mirror_waddr = init_busy ? init_index[8:0] : frd.tcont;
  assign mirror_wdata = init_busy ? '0 : frd.freed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mw_valid    <= 1'b0;
      total_freed <= '0;
    end else begin
      mw_valid <= frd_pop;
      if (frd_pop) total_freed <= frd.total_freed;
    end

  always_ff @(posedge clk) begin
    mw_tcont <= frd.tcont;
    mw_freed <= frd.freed;
  end

  // configuration registers
  logic [2:0] cfg_profile, cfg_field;
  logic [1:0] cfg_color;
  assign cfg_profile = cfg_addr[5:3];
  assign cfg_field   = cfg_addr[2:0];
  assign cfg_color   = cfg_field[1:0];

  always_ff @(posedge clk)
    if (cfg_done && cfg_we) begin
      if (cfg_addr == 16'h0013) reserve <= cfg_wdata[11:0];
      if (cfg_addr == 16'h0016) headroom <= cfg_wdata[11:0];
      if (cfg_addr[15:6] == 10'b0001_1010_00) begin
        if (cfg_field < 3'd3) begin
          prof_min[cfg_profile][cfg_color] <= cfg_wdata[11:0];
          prof_max[cfg_profile][cfg_color] <= cfg_wdata[27:16];
        end else if (cfg_field == 3'd3) begin
          prof_weight[cfg_profile] <= cfg_wdata[3:0];
        end else if (cfg_field != 3'd7) begin
          prof_slope[cfg_profile][cfg_color] <= cfg_wdata[17:0];
        end
      end
    end

  always_ff @(posedge clk)
    if (cfg_done) begin
      cfg_rdata <= '0;
      if (cfg_addr == 16'h0013) cfg_rdata <= {20'd0, reserve};
      if (cfg_addr == 16'h0016) cfg_rdata <= {20'd0, headroom};
      if (cfg_addr[15:6] == 10'b0001_1010_00) begin
        if (cfg_field < 3'd3)
          cfg_rdata <= {4'd0, prof_max[cfg_profile][cfg_color], 4'd0, prof_min[cfg_profile][cfg_color]};
        else if (cfg_field == 3'd3)
          cfg_rdata <= {28'd0, prof_weight[cfg_profile]};
        else if (cfg_field != 3'd7)
          cfg_rdata <= {14'd0, prof_slope[cfg_profile][cfg_color]};
      end
    end

endmodule
