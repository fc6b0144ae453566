// Classifier. One operation per cycle (a header record, a configuration access, a
// sweep visit or an init step) is selected, reads the context table and the context
// state, then reads the maximum frame length of the T-CONT that the state names,
// decides and writes the state back four cycles after its read. Two operations of
// one port are selected at least three cycles apart (sweep visits in a row excepted,
// they touch different contexts), so the decisions three and four ahead are forwarded.
// Every fragment leaves one entry in its port's fragment queue, and first fragments
// and fragments that add cells leave an event.
module core_classifier
  import olt_pkg::*;
  import core_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              init_done,

  input  logic [7:0]        hdr_valid,
  output logic [7:0]        hdr_pop,
  input  hdr_rec_t [7:0]    hdr_data,

  output logic              entry_push,
  output port_t             entry_port,
  output core_entry_t       entry,
  output logic [16:0]       entry_end,
  input  logic [7:0]        entry_room,

  output logic              evt_valid,
  input  logic              evt_ready,
  output adm_event_t        evt,

  input  logic [1:0]        dev_flush_req,
  output logic [1:0]        dev_flush_ack,
  output logic [1:0]        flush_mode,
  input  logic [7:0]        port_quiet,

  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [15:0]       cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // the context word has 18 bits
  input  logic [31:0]       cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  input  logic [31:0]       age_tick,
  input  logic [6:0]        age_limit,
  input  logic [6:0]        core_time,
  input  logic [16:0]       core_fifths
);

  typedef enum logic [2:0] {
    OP_FRAG, OP_RESYNC, OP_VISIT, OP_INIT, OP_CFG_WR, OP_CFG_RD, OP_MAX_WR, OP_MAX_RD
  } op_t;

  typedef enum logic [1:0] {
    FL_IDLE, FL_DRAIN, FL_WAIT, FL_ACK
  } flush_state_t;

  // stage valids
  logic i_valid, a_valid, b_valid, c_valid, d_valid, e_valid, f_valid;
  logic pipe_empty;

  assign pipe_empty = !i_valid && !a_valid && !b_valid && !c_valid && !d_valid && !e_valid && !f_valid;

  // per-port epochs
  logic [7:0][3:0] epoch, oldest, lap_epoch;
  reason_t [7:0]   last_reason;
  logic [7:0]      sweep_pending;

  // An advance must never bring the current epoch round to the oldest epoch still
  // stored. RESYNC records wait while four or fewer steps remain, because up to
  // three of one port can be between selection and decision and a fourth is
  // advancing. A device flush advances with the pipeline empty and waits while one
  // step remains.
  logic [7:0] resync_ok, advance_ok;
  always_comb
    for (int p = 0; p < PORTS; p++) begin
      resync_ok[p]  = 4'(epoch[p] - oldest[p]) <= 4'd10;
      advance_ok[p] = 4'(epoch[p] - oldest[p]) <= 4'd14;
    end

  // ageing tick
  logic        scan_start;
  logic [31:0] tick_count;
  logic        tick_pending;
  logic [7:0]  now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tick_count   <= '0;
      tick_pending <= 1'b0;
    end else if (tick_count + 1 >= age_tick) begin
      tick_count   <= '0;
      tick_pending <= 1'b1;
    end else begin
      tick_count <= tick_count + 1;
      if (scan_start) tick_pending <= 1'b0;
    end

  // device flush sequencer
  flush_state_t [1:0] flush_state;
  logic [1:0]         device_hold, device_advance, device_blocked;

  // the hold that drains the pipeline for an advance is taken from a flop
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) device_hold <= '0;
    else
      for (int d = 0; d < 2; d++)
        device_hold[d] <= flush_state[d] == FL_DRAIN && &advance_ok[4*d +: 4] && !device_advance[d];

  always_comb
    for (int d = 0; d < 2; d++) begin
      device_blocked[d] = dev_flush_req[d] || flush_state[d] != FL_IDLE;
      device_advance[d] = device_hold[d] && flush_state[d] == FL_DRAIN && pipe_empty;
      flush_mode[d]     = flush_state[d] == FL_WAIT || flush_state[d] == FL_ACK;
      dev_flush_ack[d]  = flush_state[d] == FL_ACK;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      flush_state <= {FL_IDLE, FL_IDLE};
    else
      for (int d = 0; d < 2; d++)
        case (flush_state[d])
          FL_IDLE:  if (dev_flush_req[d]) flush_state[d] <= FL_DRAIN;
          FL_DRAIN: if (device_advance[d]) flush_state[d] <= FL_WAIT;
          FL_WAIT:  if (&port_quiet[4*d +: 4]) flush_state[d] <= FL_ACK;
          FL_ACK:   if (!dev_flush_req[d]) flush_state[d] <= FL_IDLE;
          default:  flush_state[d] <= FL_IDLE;
        endcase

  logic        select_init, select_cfg, select_visit, select_hdr;

  // Configuration request, held until selected. A maximum frame length access
  // carries T-CONT t = {port, T-CONT} as port t[8:6] and context t[5:0], so it
  // waits for the same port as a context access would.
  logic        cfg_pending, cfg_pending_we, cfg_pending_max;
  logic [10:0] cfg_pending_ctx;
  logic [17:0] cfg_pending_word;
  ctx_config_t cfg_pending_data;
  logic        cfg_addr_ctx, cfg_addr_max;

  assign cfg_addr_ctx = cfg_addr[15:11] == 5'b00010;
  assign cfg_addr_max = cfg_addr[15:9] == 7'b0001110;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cfg_pending <= 1'b0;
    else if (select_cfg)
      cfg_pending <= 1'b0;
    else if (cfg_req && init_done && (cfg_addr_ctx || cfg_addr_max))
      cfg_pending <= 1'b1;

  always_ff @(posedge clk)
    if (cfg_req && !cfg_pending) begin
      cfg_pending_we   <= cfg_we;
      cfg_pending_max  <= cfg_addr_max;
      cfg_pending_ctx  <= cfg_addr_max ? {cfg_addr[8:6], 2'b00, cfg_addr[5:0]} : cfg_addr[10:0];
      cfg_pending_word <= cfg_wdata[17:0];
    end

  assign cfg_pending_data = {cfg_pending_word[17:5], 5'd0};

  // selection
  logic        init_active, scan_active, scan_go;
  logic [10:0] init_ptr, scan_ptr;
  logic [9:0]  force_count;
  logic        force_pending;
  logic [7:0]  room, hdr_waiting, hdr_eligible, hdr_req, hdr_grant, i_port_mask, a_port_mask, recent_ports;
  logic [7:0]  popped_last, owed, prefer;
  logic        event_room, hold, running;
  logic        visit_conflict, cfg_conflict, i_cancel;
  logic [4:0]  evt_level;

  // the operations selected one and two cycles ago, now in stages I and A
  op_t         i_op, a_op;
  port_t       a_port;
  logic        i_is_hdr;
  port_t       i_port, i_port_op;
  logic [7:0]  i_ctx_lo;
  logic [7:0]  i_grant;

  assign visit_conflict = (i_port_mask[scan_ptr[10:8]] && i_op != OP_VISIT) ||
                          (a_port_mask[scan_ptr[10:8]] && a_op != OP_VISIT);
  assign cfg_conflict   = recent_ports[cfg_pending_ctx[10:8]];

  // Queue and event levels are compared a cycle early. A header is eligible from
  // a flop as well, so a port is passed over while its last pop is in stage I or
  // A and its FIFO head may still be the record just taken.
  logic [7:0] hdr_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room       <= '0;
      event_room <= 1'b0;
      hdr_ready  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        room[p]      <= entry_room[p];
        hdr_ready[p] <= hdr_valid[p] && !(hdr_data[p].kind == HDR_RESYNC && !resync_ok[p]);
      end
      event_room <= evt_level < 5'(EVENT_LIMIT);
    end

  // The ports in stages I and A are kept one-hot in flops of their own, so the
  // selection loop through the arbiter holds no decoder.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      i_port_mask <= '0;
      a_port_mask <= '0;
    end else begin
      if (select_init)       i_port_mask <= 8'(1) << init_ptr[10:8];
      else if (select_cfg)   i_port_mask <= 8'(1) << cfg_pending_ctx[10:8];
      else if (select_visit) i_port_mask <= 8'(1) << scan_ptr[10:8];
      else                   i_port_mask <= select_hdr ? hdr_grant : '0;
      a_port_mask <= i_valid && !i_cancel ? i_port_mask : '0;
    end

  assign recent_ports = i_port_mask | a_port_mask | popped_last;

  // A port whose turn comes while an operation of another kind on its own port
  // holds back its header has lost that turn, and it is owed one. The arbiter
  // grants an owed port out of turn as soon as it can take the grant and leaves
  // its pointer where it was, so the slot that the operation took is spread over
  // all ports. Without that, a periodic visit or access can fall into step with
  // the round robin and keep one port out of the selection for as long as it
  // repeats.
  logic       a_other, prefer_hit;
  logic [7:0] other_recent, served, hdr_turn, lost_turn;

  assign other_recent = (i_is_hdr ? '0 : i_port_mask) | (a_other ? a_port_mask : '0);
  assign served       = i_valid && i_is_hdr ? i_grant : '0;
  assign prefer       = owed & ~(owed - 1'b1);
  assign prefer_hit   = |(hdr_req & prefer);
  assign lost_turn    = select_hdr && !prefer_hit ? hdr_turn & ~hdr_eligible & other_recent : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_other <= 1'b0;
      owed    <= '0;
    end else begin
      a_other <= !i_is_hdr;
      owed    <= hdr_waiting & ~served & (owed | lost_turn);
    end

  // The eligibility of a header is formed a cycle ahead from everything but
  // the pick in stage I and the device flags, so the loop from one pick to
  // the next passes one gate before the arbiter.
  logic [7:0] hdr_base;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hdr_base <= '0;
    else
      for (int p = 0; p < PORTS; p++)
        hdr_base[p] <= hdr_valid[p] && !(hdr_data[p].kind == HDR_RESYNC && !resync_ok[p]) && entry_room[p] &&
                       !(i_valid && !i_cancel && i_port_mask[p]) && !(!a_other && a_port_mask[p]);

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      hdr_waiting[p]  = hdr_ready[p] && room[p] && !device_blocked[p / 4];
      hdr_eligible[p] = hdr_base[p] && !i_port_mask[p] && !device_blocked[p / 4];
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n)
      assert (hdr_eligible == (hdr_waiting & ~recent_ports))
        else $error("header eligibility %b against %b", hdr_eligible, hdr_waiting & ~recent_ports);
`endif

  // The arbiter picks among the eligible headers whether or not the pipeline is
  // running, and the pick is taken only when it is, so the event room flop stays
  // out of the carry chain.
  assign hold     = |device_hold;
  assign running  = init_done && start && !hold && event_room;
  assign hdr_req  = hdr_eligible;

  /* verilator lint_off PINCONNECTEMPTY */
  core_rr_arbiter #(.N(8)) hdr_arbiter (
    .clk, .rst_n,
    .req   (hdr_req),
    .take  (select_hdr),
    .prefer(prefer),
    .want  (hdr_waiting),
    .turn  (hdr_turn),
    .grant (hdr_grant),
    .index ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign select_init  = init_active && !hold && event_room && room[init_ptr[10:8]];
  assign select_cfg   = !init_active && cfg_pending && !cfg_conflict && !hold && event_room &&
                        room[cfg_pending_ctx[10:8]];
  // A visit waits for any header that is ready, even one held back for a few
  // cycles by its port's recent operation. Otherwise visits to that same port
  // keep it recent and its FIFO is not popped for a whole sweep of the port.
  assign select_visit = !init_active && !select_cfg && scan_go && !visit_conflict && !hold && event_room &&
                        room[scan_ptr[10:8]] && (force_pending || !(running && |hdr_waiting));
  assign select_hdr   = !init_active && !select_cfg && !select_visit && running && |hdr_req;

  // A sweep lap starts at context 0 and ends at 2,047. It runs in slots that no
  // header wants, and after 1,024 cycles without a visit one is owed that takes
  // the next slot free of a conflict, so a lap ends even while headers wait in
  // every cycle and takes no more than one header slot in 1,025 from them.
  assign scan_start = !scan_active && !init_active && (|sweep_pending || tick_pending);

  // Visits also yield to a register access of their port. Without that, the
  // visits of a lap keep the port recent for up to 256 cycles and the access
  // outlasts the register bus time-out. The yield is judged from flops a cycle
  // late, and scan_go carries it with the lap's exact next state, so the
  // selection takes it in place of scan_active.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) scan_go <= 1'b0;
    else        scan_go <= (scan_start || (scan_active && !(select_visit && &scan_ptr))) &&
                           !(cfg_pending && cfg_pending_ctx[10:8] == scan_ptr[10:8]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      init_active <= 1'b1;
      init_ptr    <= '0;
      init_done   <= 1'b0;
      scan_active <= 1'b0;
      scan_ptr    <= '0;
      force_count <= '0;
      force_pending <= 1'b0;
      now         <= '0;
    end else begin
      if (select_init) begin
        init_ptr <= init_ptr + 1'b1;
        if (&init_ptr) init_active <= 1'b0;
      end
      if (!init_active && pipe_empty) init_done <= 1'b1;

      if (scan_start) begin
        scan_active <= 1'b1;
        scan_ptr    <= '0;
        if (tick_pending) now <= now + 1'b1;
      end
      if (select_visit || !scan_active) force_count <= '0;
      else                              force_count <= force_count + 1'b1;
      if (select_visit)
        force_pending <= 1'b0;
      else if (&force_count)
        force_pending <= 1'b1;
      if (select_visit) begin
        scan_ptr <= scan_ptr + 1'b1;
        if (&scan_ptr) scan_active <= 1'b0;
      end
    end

  // stage I: pop the selected header
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) i_valid <= 1'b0;
    else        i_valid <= select_init || select_cfg || select_visit || select_hdr;

  always_ff @(posedge clk) begin
    i_is_hdr <= !(select_init || select_cfg || select_visit);
    i_grant  <= hdr_grant;
    if (select_init) begin
      i_op             <= OP_INIT;
      {i_port_op, i_ctx_lo} <= init_ptr;
    end else if (select_cfg) begin
      if (cfg_pending_max) i_op <= cfg_pending_we ? OP_MAX_WR : OP_MAX_RD;
      else                 i_op <= cfg_pending_we ? OP_CFG_WR : OP_CFG_RD;
      {i_port_op, i_ctx_lo} <= cfg_pending_ctx;
    end else if (select_visit) begin
      i_op             <= OP_VISIT;
      {i_port_op, i_ctx_lo} <= scan_ptr;
    end else begin
      i_op             <= OP_FRAG;
      i_ctx_lo           <= '0;
    end
  end

  // A header's port is encoded from its registered grant in stage I, which keeps
  // the arbiter's index encoder out of the selection cycle.
  assign i_port = i_is_hdr ?
                  {|i_grant[7:4], |{i_grant[7:6], i_grant[3:2]}, |{i_grant[7], i_grant[5], i_grant[3], i_grant[1]}} :
                  i_port_op;

  // a header selected just before its device went down is dropped unpopped
  assign i_cancel = i_is_hdr && device_blocked[i_port[2]];
  // The pop leaves a register in stage A, because the header FIFOs sit at the
  // left edge and a gate in front of that route did not fit the cycle. The port
  // then stays recent through stage B, while its FIFO head still shows the
  // record just taken. That wait is taken from the stage A port mask, which is
  // the pop, so no flop that placement pulls to the FIFOs enters the selection.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hdr_pop     <= '0;
      popped_last <= '0;
    end else begin
      hdr_pop     <= i_valid && i_is_hdr && !i_cancel ? i_grant : '0;
      popped_last <= a_other ? '0 : a_port_mask;
    end

  // one-hot pick of the popped record
  hdr_rec_t popped;
  always_comb begin
    popped = '0;
    for (int p = 0; p < PORTS; p++)
      if (i_grant[p]) popped = hdr_rec_t'(popped | hdr_data[p]);
  end

  // stage A: read the tables
  logic [7:0]  a_ctx_lo;
  logic [11:0] a_len;
  logic        a_last, a_has_ctx;
  logic [3:0]  a_pid_hi;
  logic [4:0]  a_key;
  logic [6:0]  a_stamp;
  logic [2:0]  a_fraction;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) a_valid <= 1'b0;
    else        a_valid <= i_valid && !i_cancel;

  always_ff @(posedge clk) begin
    a_port   <= i_port;
    a_len    <= popped.length;
    a_last   <= popped.last;
    a_stamp    <= popped.stamp;
    a_fraction <= popped.fraction;
    a_pid_hi <= popped.port_id[11:8];
    a_key    <= {cfg_pending_data.valid, cfg_pending_data.pid_hi};
    if (i_is_hdr) begin
      a_op      <= popped.kind == HDR_RESYNC ? OP_RESYNC : OP_FRAG;
      a_ctx_lo  <= popped.port_id[7:0];
      a_has_ctx <= popped.kind != HDR_RESYNC;
    end else begin
      a_op      <= i_op;
      a_ctx_lo  <= i_ctx_lo;
      a_has_ctx <= i_op != OP_MAX_WR && i_op != OP_MAX_RD;
    end
  end

  ctx_state_t  st_rdata, st_wdata;
  ctx_config_t cfg_rdata_ram;
  logic        st_we, cfg_we_ram;
  logic [10:0] e_ctx, cfg_waddr;

  // Both tables leave a read of a word in its write cycle undefined, which saves
  // the bypass compare that synthesis adds behind the read address. Only the
  // state can meet such a read, and stage B replaces that word.
  ram_sdp_nocheck #(.WIDTH(36), .DEPTH(CONTEXTS)) state_ram (
    .clk,
    .we    (st_we),
    .waddr (e_ctx),
    .wdata (st_wdata),
    .re    (a_valid),
    .raddr ({a_port, a_ctx_lo}),
    .rdata (st_rdata)
  );

  // The context table is written in stage C of its write, two cycles after that
  // operation's own read, so the next operation of the port (three cycles behind
  // at the closest) reads the new word from the RAM and needs no forwarding.
  ram_sdp_nocheck #(.WIDTH(18), .DEPTH(CONTEXTS)) config_ram (
    .clk,
    .we    (cfg_we_ram),
    .waddr (cfg_waddr),
    .wdata (cfg_pending_data),
    .re    (a_valid),
    .raddr ({a_port, a_ctx_lo}),
    .rdata (cfg_rdata_ram)
  );

  // stage B: table outputs registered, forwarding flags and thresholds
  op_t         b_op, c_op, d_op, e_op, f_op;
  port_t       b_port, c_port, d_port, e_port, f_port;
  logic [7:0]  b_ctx_lo, c_ctx_lo, d_ctx_lo, e_ctx_lo, f_ctx_lo;
  logic [11:0] b_len, c_len, d_len, e_len;
  logic        b_last, c_last, d_last, e_last;
  logic [3:0]  b_pid_hi, c_pid_hi, d_pid_hi, e_pid_hi;
  logic [4:0]  b_key, c_key;      // valid and Port-ID nibble of a context table write
  logic        b_has_ctx, c_has_ctx, d_has_ctx, e_has_ctx;
  logic        b_fwd_far, b_fwd_near, c_fwd_near;
  logic [6:0]  b_runt_limit, c_runt_limit;
  logic        b_short, c_short, d_short, e_short;
  ctx_state_t  c_state_ram, f_state;
  ctx_config_t c_config_ram, f_config;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
    end

  // The operation four ahead writes the state in the cycle this one reads it, and
  // is in stage F while this one is in B, so its word replaces the RAM output here.
  // The one three ahead writes a cycle after this read and is in stage F while
  // this one compares in C.
  always_ff @(posedge clk) begin
    b_fwd_far    <= e_valid && e_has_ctx && {a_port, a_ctx_lo} == e_ctx;
    b_fwd_near   <= d_valid && d_has_ctx && {a_port, a_ctx_lo} == {d_port, d_ctx_lo};
    b_runt_limit <= 7'(7'd64 - a_len[6:0]);
    b_short      <= a_len < 12'(MIN_FRAME_BYTES);
    b_op      <= a_op;
    b_port    <= a_port;
    b_ctx_lo  <= a_ctx_lo;
    b_len     <= a_len;
    b_last    <= a_last;
    b_pid_hi  <= a_pid_hi;
    b_key     <= a_key;
    b_has_ctx <= a_has_ctx;
  end

  // End time of a fragment in fifths of a core cycle (2 ns), when its last
  // byte reaches the core: the record's stamp, placed in the last 128
  // cycles, plus four fifths per byte at 1 Gb/s. A record that waited longer
  // than 128 cycles comes out 1.28 us late, which can only let frames that
  // ended after it commit first.
  logic [6:0]  b_age;
  logic [9:0]  c_back;
  logic [16:0] b_now, c_now, d_start, e_end, f_end;
  logic [2:0]  b_fraction;

  always_ff @(posedge clk) begin
    b_age      <= core_time - a_stamp;
    b_now      <= core_fifths;
    b_fraction <= a_fraction;
    c_back     <= (10'(b_age) << 2) + 10'(b_age);
    c_now      <= b_now + 17'(b_fraction);
    d_start    <= c_now - 17'(c_back);
    e_end      <= d_start + (17'(d_len) << 2);
    f_end      <= e_end;
  end

  assign entry_end = f_end;

  // stage C: forwarding, the comparisons and the maximum length read
  ctx_state_t  cur;
  ctx_config_t cur_cfg;
  logic [7:0]  age;

  always_ff @(posedge clk) begin
    c_state_ram  <= b_fwd_far ? f_state : st_rdata;
    c_config_ram <= cfg_rdata_ram;
    c_fwd_near   <= b_fwd_near;
    c_runt_limit <= b_runt_limit;
    c_short      <= b_short;
    c_op      <= b_op;
    c_port    <= b_port;
    c_ctx_lo  <= b_ctx_lo;
    c_len     <= b_len;
    c_last    <= b_last;
    c_pid_hi  <= b_pid_hi;
    c_key     <= b_key;
    c_has_ctx <= b_has_ctx;
  end

  logic stale, hit, aged, runt_later, remapped, active;
  frame_len_t bytes_after;

  assign cur         = c_fwd_near ? f_state : c_state_ram;
  assign cur_cfg     = c_config_ram;
  assign active      = cur.mode == CTX_ACTIVE;
  assign stale       = cur.epoch != epoch[c_port];
  assign hit         = cur_cfg.valid && cur_cfg.pid_hi == c_pid_hi;
  assign age         = now - cur.stamp;
  assign aged        = age > {1'b0, age_limit};
  assign bytes_after = (active ? cur.bytes : '0) + frame_len_t'(c_len);
  assign runt_later  = c_short && cur.bytes < frame_len_t'(c_runt_limit);
  assign remapped    = {cur_cfg.valid, cur_cfg.pid_hi} != c_key;

  assign cfg_we_ram = c_valid && c_op == OP_CFG_WR;
  assign cfg_waddr  = {c_port, c_ctx_lo};

  // Maximum frame length per T-CONT, the register value and two flags that map
  // it: 0 or above MAX_FRAME_BYTES acts as MAX_FRAME_BYTES, 1 to 63 as 64. An
  // all-zero word, as after configuration, is the device maximum. A fragment of
  // an active frame reads the T-CONT latched at its first fragment, any other
  // fragment the one its first fragment would latch. Table writes and reads are
  // operations of their own, so no read ever meets a write.
  typedef struct packed {
    logic       limited;    // value, or 64 if minimum, applies
    logic       minimum;
    frame_len_t value;
  } max_entry_t;

  function automatic max_entry_t max_entry(input frame_len_t value);
    max_entry_t word;
    word.limited    = value != '0 && value <= frame_len_t'(MAX_FRAME_BYTES);
    word.minimum    = value != '0 && value < frame_len_t'(MIN_FRAME_BYTES);
    word.value      = value;
    return word;
  endfunction

  (* ram_style = "block", no_rw_check *) max_entry_t max_table [TCONTS];
  max_entry_t  max_rdata;
  logic        max_we;
  tcont_t      max_raddr, max_waddr;
  logic        max_op;

  // the table reads 0 after configuration, as the device's block RAMs do
  initial
    for (int t = 0; t < TCONTS; t++) max_table[t] = '0;

  assign max_op    = c_op == OP_MAX_WR || c_op == OP_MAX_RD;
  assign max_raddr = {c_port, max_op ? c_ctx_lo[5:0] : active ? cur.tcont : cur_cfg.tcont};
  assign max_waddr = {c_port, c_ctx_lo[5:0]};
  assign max_we    = c_valid && c_op == OP_MAX_WR;

  always_ff @(posedge clk)
    if (max_we) max_table[max_waddr] <= max_entry(cfg_pending_word[13:0]);

  always_ff @(posedge clk)
    max_rdata <= max_table[max_raddr];

  // stage D: table word out, constant compares and whether the fragment is
  // checked at all
  ctx_state_t  d_cur;
  ctx_config_t d_cur_cfg;
  logic        d_stale, d_hit, d_aged, d_runt_later, d_remapped;
  frame_len_t  d_bytes_after;

  always_ff @(posedge clk) begin
    d_cur         <= cur;
    d_cur_cfg     <= cur_cfg;
    d_stale       <= stale;
    d_hit         <= hit;
    d_aged        <= aged;
    d_runt_later  <= runt_later;
    d_remapped    <= remapped;
    d_bytes_after <= bytes_after;
    d_short       <= c_short;
    d_op      <= c_op;
    d_port    <= c_port;
    d_ctx_lo  <= c_ctx_lo;
    d_len     <= c_len;
    d_last    <= c_last;
    d_pid_hi  <= c_pid_hi;
    d_has_ctx <= c_has_ctx;
  end

  // stage E: length compare, decide and write back
  ctx_state_t  e_cur;
  ctx_config_t e_cur_cfg;
  logic        e_stale, e_hit, e_aged, e_runt_later, e_remapped;
  logic        e_checked, e_over_device, e_over_minimum, oversize;
  max_entry_t  e_max;
  frame_len_t  e_bytes_after;
  logic [7:0]  e_cells_after, e_cells_held;

  // The block RAM's output delay leaves no room for the compare behind it, so
  // the maximum is registered first and compared in stage E.
  always_ff @(posedge clk) begin
    e_max          <= max_rdata;
    e_checked      <= d_op == OP_FRAG && d_hit && !d_stale && d_cur.mode != CTX_DISCARD;
    e_over_device  <= d_bytes_after > frame_len_t'(MAX_FRAME_BYTES);
    e_over_minimum <= d_bytes_after > frame_len_t'(MIN_FRAME_BYTES);
    e_cur         <= d_cur;
    e_cur_cfg     <= d_cur_cfg;
    e_stale       <= d_stale;
    e_hit         <= d_hit;
    e_aged        <= d_aged;
    e_runt_later  <= d_runt_later;
    e_remapped    <= d_remapped;
    e_bytes_after <= d_bytes_after;
    e_cells_after <= 8'(cells_of(d_bytes_after));
    e_cells_held  <= 8'(cells_of(d_cur.bytes));
    e_short       <= d_short;
    e_op      <= d_op;
    e_port    <= d_port;
    e_ctx_lo  <= d_ctx_lo;
    e_len     <= d_len;
    e_last    <= d_last;
    e_pid_hi  <= d_pid_hi;
    e_has_ctx <= d_has_ctx;
  end

  assign e_ctx = {e_port, e_ctx_lo};

  always_comb
    if (!e_max.limited)     oversize = e_over_device;
    else if (e_max.minimum) oversize = e_over_minimum;
    else                    oversize = e_bytes_after > e_max.value;

  ctx_state_t  next_state;
  logic        next_we_state, next_push, next_event;
  core_entry_t next_entry;
  logic [3:0]  e_epoch;

  assign e_epoch = epoch[e_port];

  always_comb begin
    next_state     = e_cur;
    next_we_state  = 1'b0;
    next_push      = 1'b0;
    next_event     = 1'b0;

    next_entry               = '0;
    next_entry.action        = ACT_APPEND;
    next_entry.ctx_lo        = e_ctx_lo;
    next_entry.length        = e_op == OP_FRAG ? e_len : 12'd0;
    next_entry.last          = e_last;
    next_entry.pid_hi        = e_pid_hi;
    next_entry.tcont         = e_cur.tcont;
    next_entry.color         = e_cur.color;
    next_entry.bytes_before  = e_cur.bytes;

    case (e_op)
      OP_FRAG: begin
        next_push          = 1'b1;
        next_entry.payload = 1'b1;
        if (!e_hit) begin
          next_entry.action = ACT_UNKNOWN;
          next_entry.color  = COLOR_GREEN;
        end else begin
          next_we_state    = 1'b1;
          next_state.stamp = now;
          next_state.epoch = e_epoch;
          if (e_stale || e_cur.mode == CTX_DISCARD) begin
            // a stale context is discarding even when idle
            if (e_stale && e_cur.mode == CTX_ACTIVE) begin
              next_entry.action        = ACT_ABORT;
              next_entry.reason        = last_reason[e_port];
              next_entry.discard_count = 1'b1;
            end else begin
              next_entry.action = ACT_DISCARD;
            end
            next_state.mode = e_last ? CTX_IDLE : CTX_DISCARD;
          end else if (e_cur.mode == CTX_ACTIVE) begin
            if (e_last && e_runt_later) begin
              next_entry.action = ACT_ABORT;
              next_entry.reason = RSN_RUNT;
              next_state.mode   = CTX_IDLE;
            end else begin
              next_event       = 1'b1;
              next_state.bytes = e_bytes_after;
              next_state.mode  = e_last ? CTX_IDLE : CTX_ACTIVE;
            end
          end else begin
            // first fragment latches T-CONT and color
            next_entry.first        = 1'b1;
            next_entry.tcont        = e_cur_cfg.tcont;
            next_entry.color        = e_cur_cfg.color;
            next_entry.bytes_before = '0;
            next_state.tcont        = e_cur_cfg.tcont;
            next_state.color        = e_cur_cfg.color;
            next_state.bytes        = e_bytes_after;
            if (e_last && e_short) begin
              next_entry.action = ACT_DROP;
              next_entry.reason = RSN_RUNT;
              next_state.mode   = CTX_IDLE;
            end else begin
              next_event      = 1'b1;
              next_state.mode = e_last ? CTX_IDLE : CTX_ACTIVE;
            end
          end
        end
      end

      OP_VISIT: begin
        next_entry.action = ACT_ABORT;
        if (e_stale) begin
          next_we_state     = 1'b1;
          next_state.mode   = CTX_DISCARD;
          next_state.epoch  = e_epoch;
          next_push         = e_cur.mode == CTX_ACTIVE;
          next_entry.reason = last_reason[e_port];
        end else if (e_cur.mode == CTX_ACTIVE && e_aged) begin
          next_we_state     = 1'b1;
          next_state.mode   = CTX_DISCARD;
          next_push         = 1'b1;
          next_entry.reason = RSN_AGEING;
        end
      end

      OP_INIT: begin
        next_we_state         = 1'b1;
        next_state            = '0;
        next_state.mode       = CTX_DISCARD;
        next_state.epoch      = e_epoch;
        next_state.stamp      = now;
        next_push             = e_cur.mode == CTX_ACTIVE;
        next_entry.action     = ACT_ABORT;
        next_entry.reason     = RSN_CORE_RESET;
        next_entry.keep_cells = 1'b1;
      end

      OP_CFG_WR:
        if (e_remapped) begin
          next_we_state     = 1'b1;
          next_state.mode   = CTX_DISCARD;
          next_state.epoch  = e_epoch;
          next_push         = e_cur.mode == CTX_ACTIVE;
          next_entry.action = ACT_ABORT;
          next_entry.reason = e_stale ? last_reason[e_port] : RSN_REMAP;
        end

      default: ;
    endcase

    // A checked fragment that passes its maximum aborts its frame, or is dropped
    // without an event if it is the first. The compare arrives late, so it only
    // overrides the decision taken without it. The bytes stored then no longer
    // matter, because the context leaves ACTIVE. RUNT cannot meet it, since the
    // maximum is at least 64.
    if (e_checked && oversize) begin
      next_event        = 1'b0;
      next_entry.action = e_cur.mode == CTX_ACTIVE ? ACT_ABORT : ACT_DROP;
      next_entry.reason = RSN_OVERSIZE;
      next_state.mode   = e_last ? CTX_IDLE : CTX_DISCARD;
    end
  end

  assign st_we    = e_valid && next_we_state;
  assign st_wdata = next_state;

  // epoch bookkeeping
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      epoch         <= '0;
      oldest        <= '0;
      lap_epoch     <= '0;
      sweep_pending <= '0;
      for (int p = 0; p < PORTS; p++) last_reason[p] <= RSN_CORE_RESET;
    end else begin
      if (e_valid && e_op == OP_RESYNC) begin
        epoch[e_port]         <= e_epoch + 1'b1;
        last_reason[e_port]   <= RSN_RESYNC;
        sweep_pending[e_port] <= 1'b1;
      end
      if (e_valid && e_op == OP_VISIT && e_ctx_lo == 8'h00) begin
        lap_epoch[e_port]     <= e_epoch;
        sweep_pending[e_port] <= 1'b0;
      end
      if (e_valid && e_op == OP_VISIT && e_ctx_lo == 8'hFF)
        oldest[e_port] <= lap_epoch[e_port];
      for (int d = 0; d < 2; d++)
        if (device_advance[d])
          for (int p = 4 * d; p < 4 * d + 4; p++) begin
            epoch[p]         <= epoch[p] + 1'b1;
            last_reason[p]   <= RSN_CLOCK_LOSS;
            sweep_pending[p] <= 1'b1;
          end
    end

  // stage F: cells added, entry and event
  // The cells a fragment adds are counted in stage E, so that the entry's
  // needs_dec leaves stage F through one gate on its way to the fragment queues
  // across the die.
  logic        f_push, f_event, f_adds_cell;
  core_entry_t f_entry;
  logic [6:0]  f_cells_first, f_cells_later;

  always_ff @(posedge clk) begin
    f_op          <= e_op;
    f_port        <= e_port;
    f_ctx_lo      <= e_ctx_lo;
    f_state       <= next_state;
    f_config      <= e_op == OP_MAX_RD ? ctx_config_t'(e_max.value) : e_cur_cfg;
    f_entry       <= next_entry;
    f_cells_first <= 7'(e_cells_after);
    f_cells_later <= 7'(e_cells_after - e_cells_held);
    f_adds_cell   <= e_cells_after != e_cells_held;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_push  <= 1'b0;
      f_event <= 1'b0;
    end else begin
      f_valid <= e_valid;
      f_push  <= e_valid && next_push;
      f_event <= e_valid && next_event;
    end

  logic [6:0] cells_added;
  logic       needs_dec;

  // a first fragment holds no cells before it, a later one those of the frame so far
  assign cells_added = f_entry.first ? f_cells_first : f_cells_later;
  assign needs_dec   = f_event && (f_entry.first || f_adds_cell);

  always_comb begin
    entry           = f_entry;
    entry.needs_dec = needs_dec;
  end
  assign entry_push = f_push || f_event;
  assign entry_port = f_port;

  adm_event_t event_word;
  always_comb begin
    event_word       = '0;
    event_word.ctx   = {f_port, f_ctx_lo};
    event_word.tcont = {f_port, f_entry.tcont};
    event_word.color = f_entry.color;
    event_word.first = f_entry.first;
    event_word.cells = cells_added;
  end

  logic evt_empty, evt_full;
  core_small_fifo #(.WIDTH($bits(adm_event_t)), .DEPTH(EVENT_DEPTH)) event_fifo (
    .clk, .rst_n,
    .clear     (1'b0),
    .push      (needs_dec),
    .push_data (event_word),
    .pop       (evt_valid && evt_ready),
    .head      (evt),
    .empty     (evt_empty),
    .full      (evt_full),
    .level     (evt_level)
  );
  assign evt_valid = !evt_empty;

  // register reads and writes answer from stage F
  assign cfg_ack   = f_valid && f_op inside {OP_CFG_WR, OP_CFG_RD, OP_MAX_WR, OP_MAX_RD};
  assign cfg_rdata = {14'd0, f_config};

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(needs_dec && evt_full)) else $error("event FIFO overflow");
    assert (!(cfg_we_ram && a_valid && cfg_waddr == {a_port, a_ctx_lo}))
      else $error("context table word %h read in the cycle of its write", cfg_waddr);
  end
`endif

endmodule
