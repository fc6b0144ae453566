// Frame and fragment counters
//
// Every event of the core and egress streams, every counter read or clear from the register port
// and every step of a clear sweep becomes one operation in a four-stage read-modify-write pipeline,
// one operation per cycle. Context counters live four to a word in a 2,048 x 144 EBR store, the
// global counters in a 64 x 36 LUT RAM and the per-T-CONT oversize counters in a 512 x 36 EBR,
// which share the global lane. An OVERSIZE drop takes a second operation in the next slot for its
// T-CONT counter, and an express FORWARD one for the express counter of its link. Stage 3 adds to
// the value read in stage 1, or to a newer value of the same word that is still in flight, and
// stage 4 writes the result back, so every update and every read sees all operations before it in
// pipeline order.
module statistics
  import olt_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        core_stat_valid,
  output logic        core_stat_ready,
  input  stat_event_t core_stat_ev,

  input  logic        egr_stat_valid,
  output logic        egr_stat_ready,
  input  stat_event_t egr_stat_ev,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,          // only the clear command uses data bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam int COUNTER_BITS = 36;
  localparam int GLOBALS      = 64;
  localparam int SWEEP_GLOBAL = TCONTS + GLOBALS;   // steps of a global sweep

  localparam logic [15:0] ADDR_CLEAR = 16'h01F0;

  typedef logic [COUNTER_BITS-1:0]    counter_t;
  typedef counter_t [3:0]             context_word_t;
  // Global lane index: {1, T-CONT} for an oversize counter, {0, 000, index} for a global one
  typedef logic [9:0]                 global_t;

  typedef struct packed {
    logic            ctx_en;
    ctx_t            ctx;
    logic [3:0]      ctx_clear;
    logic [3:0]      ctx_one;
    frame_len_t      ctx_bytes;
    logic            glb_en;
    global_t         glb;
    logic            glb_clear;
    logic            glb_one;
    logic            reg_op;
    logic            reg_glb;
    logic [1:0]      reg_field;
  } op_t;

  // Global counter index of an event
  function automatic global_t drop_index(input color_t color, input reason_t reason);
    return {4'd0, color == 2'd3 ? 2'd2 : color, reason};
  endfunction

  // The link of a forwarded frame travels in color[0] and its express bit in color[1], because the
  // event record has no field for either.
  function automatic global_t forward_index(input reason_t reason, input logic link);
    return {4'd0, 4'b1100, reason == RSN_ECC_BAD, link};
  endfunction

  function automatic global_t express_index(input logic link);
    return {4'd0, 5'b11010, link};
  endfunction

  function automatic global_t unknown_index(input port_t port);
    return {4'd0, 3'b111, port};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */  // the T-CONT goes to the second operation
  function automatic op_t event_op(input stat_event_t ev);
  /* verilator lint_on UNUSEDSIGNAL */
    op_t op;
    op = '0;
    op.ctx = ev.ctx;
    case (ev.kind)
      STK_COMMIT: begin
        op.ctx_en     = 1'b1;
        op.ctx_one[0] = 1'b1;
        op.ctx_bytes  = ev.bytes;
      end
      STK_DROP: begin
        op.ctx_en     = 1'b1;
        op.ctx_one[2] = 1'b1;
        op.glb_en     = 1'b1;
        op.glb        = drop_index(ev.color, ev.reason);
        op.glb_one    = 1'b1;
      end
      STK_DISCARD: begin
        op.ctx_en     = 1'b1;
        op.ctx_one[3] = 1'b1;
      end
      STK_FORWARD: begin
        op.glb_en  = 1'b1;
        op.glb     = forward_index(ev.reason, ev.color[0]);
        op.glb_one = 1'b1;
      end
      STK_UNKNOWN: begin
        op.glb_en  = 1'b1;
        op.glb     = unknown_index(ev.ctx[10:8]);
        op.glb_one = 1'b1;
      end
      default: ;
    endcase
    return op;
  endfunction

  function automatic logic oversize_drop(input stat_kind_t kind, input reason_t reason);
    return kind == STK_DROP && reason == RSN_OVERSIZE;
  endfunction

  function automatic logic express_forward(input stat_kind_t kind, input logic express);
    return kind == STK_FORWARD && express;
  endfunction

  // Register requests
  wire addr_context  = cfg_addr[15:14] == 2'b01;
  wire addr_global   = cfg_addr[15:7] == 9'h002;
  wire addr_oversize = cfg_addr[15:10] == 6'b001000;
  wire counter_low   = (addr_context || addr_global || addr_oversize) && !cfg_addr[0];

  logic        reg_pending;
  op_t         reg_pending_op;
  logic        direct_ack;
  logic [31:0] direct_rdata;
  logic [3:0]  high_latch;
  logic        sweep_ctx, sweep_glb;
  ctx_t        sweep_index;
  logic [2:0]  sweep_wait;

  logic take_cfg, take_sweep, take_core, take_egr, take_second, prefer_egr;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      reg_pending <= 1'b0;
      direct_ack  <= 1'b0;
    end else begin
      direct_ack <= cfg_req && !counter_low;
      if (cfg_req && counter_low) reg_pending <= 1'b1;
      else if (take_cfg)          reg_pending <= 1'b0;
    end

  // A write to a low word clears that counter. A read of a low word latches the top four bits
  // for the following read of the high word.
  always_ff @(posedge core_clk)
    if (cfg_req) begin
      reg_pending_op           <= '0;
      reg_pending_op.reg_op    <= 1'b1;
      reg_pending_op.reg_glb   <= addr_global || addr_oversize;
      reg_pending_op.reg_field <= cfg_addr[2:1];
      reg_pending_op.ctx_en    <= addr_context;
      reg_pending_op.ctx       <= cfg_addr[13:3];
      reg_pending_op.ctx_clear <= cfg_we ? 4'b0001 << cfg_addr[2:1] : 4'b0000;
      reg_pending_op.glb_en    <= addr_global || addr_oversize;
      reg_pending_op.glb       <= addr_oversize ? {1'b1, cfg_addr[9:1]} : {4'd0, cfg_addr[6:1]};
      reg_pending_op.glb_clear <= cfg_we;
      direct_rdata             <= '0;
      if (!cfg_we && cfg_addr[0] && (addr_context || addr_global || addr_oversize))
        direct_rdata[3:0] <= high_latch;
      if (!cfg_we && cfg_addr == ADDR_CLEAR)
        direct_rdata[1:0] <= {sweep_glb, sweep_ctx};
    end

  // Clear sweep
  wire  sweeping = sweep_ctx || sweep_glb;
  wire  clear_command = cfg_req && cfg_we && cfg_addr == ADDR_CLEAR && cfg_wdata[1:0] != 2'b00;
  wire  sweep_last = sweep_ctx ? sweep_index == ctx_t'(CONTEXTS - 1) : sweep_index == ctx_t'(SWEEP_GLOBAL - 1);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      sweep_ctx   <= 1'b0;
      sweep_glb   <= 1'b0;
      sweep_index <= '0;
      sweep_wait  <= '0;
    end else if (clear_command) begin
      sweep_ctx   <= sweep_ctx || cfg_wdata[0];
      sweep_glb   <= sweep_glb || cfg_wdata[1];
      sweep_index <= '0;
      sweep_wait  <= '0;
    end else if (take_sweep) begin
      sweep_index <= sweep_index + 1'b1;
      sweep_wait  <= '0;
      if (sweep_last) begin
        sweep_ctx <= 1'b0;
        sweep_glb <= 1'b0;
      end
    end else if (sweeping) begin
      sweep_wait <= sweep_wait + 1'b1;
    end

  // Steps 0 to 63 clear the global counters and steps 64 to 575 the oversize counters of
  // T-CONTs 0 to 511.
  function automatic op_t sweep_op(input ctx_t index, input logic ctx_on, input logic glb_on);
    op_t op;
    op = '0;
    op.ctx_en    = ctx_on;
    op.ctx       = index;
    op.ctx_clear = 4'b1111;
    op.glb_en    = glb_on && index < ctx_t'(SWEEP_GLOBAL);
    op.glb       = index[10:6] == '0 ? {4'd0, index[5:0]} : {1'b1, 3'(index[8:6] - 3'd1), index[5:0]};
    op.glb_clear = 1'b1;
    return op;
  endfunction

  // Second operation
  // OVERSIZE drops are counted per T-CONT from the core stream only, because egress never sends one.
  // An express FORWARD is counted from either stream, although only egress sends FORWARD events.
  logic    second_pending;
  global_t second_index;

  wire core_second = oversize_drop(core_stat_ev.kind, core_stat_ev.reason) ||
                     express_forward(core_stat_ev.kind, core_stat_ev.color[1]);
  wire egr_second  = express_forward(egr_stat_ev.kind, egr_stat_ev.color[1]);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) second_pending <= 1'b0;
    else             second_pending <= take_core && core_second || take_egr && egr_second;

  always_ff @(posedge core_clk)
    second_index <= take_egr                         ? express_index(egr_stat_ev.color[0]) :
                    core_stat_ev.kind == STK_FORWARD ? express_index(core_stat_ev.color[0]) :
                                                       {1'b1, core_stat_ev.ctx[10:8], core_stat_ev.tcont};

  function automatic op_t second_op(input global_t index);
    op_t op;
    op = '0;
    op.glb_en  = 1'b1;
    op.glb     = index;
    op.glb_one = 1'b1;
    return op;
  endfunction

  // Slot arbitration
  // A second operation goes first, so a register read taken after its event sees both counts.
  // Register operations come next. A sweep takes free slots and at least one in eight, and the two
  // event streams alternate when both are waiting.
  logic in_reset;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) in_reset <= 1'b1;
    else             in_reset <= 1'b0;

  logic slot_free;

  always_comb begin
    slot_free   = !in_reset && !second_pending;
    take_second = second_pending;
    take_cfg    = slot_free && reg_pending;
    take_sweep  = slot_free && !take_cfg && sweeping &&
                  (!(core_stat_valid || egr_stat_valid) || sweep_wait == 3'd7);
    take_core   = slot_free && !take_cfg && !take_sweep && core_stat_valid &&
                  (!egr_stat_valid || !prefer_egr);
    take_egr    = slot_free && !take_cfg && !take_sweep && egr_stat_valid && !take_core;
  end

  assign core_stat_ready = take_core;
  assign egr_stat_ready  = take_egr;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)                              prefer_egr <= 1'b0;
    else if (core_stat_valid && egr_stat_valid &&
             (take_core || take_egr))             prefer_egr <= take_core;

  // Stage 1: operation issued, stores read
  logic s1_valid, s2_valid, s3_valid, s4_valid, s5_valid;
  op_t  s1_op, s2_op, s3_op;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) s1_valid <= 1'b0;
    else             s1_valid <= take_second || take_cfg || take_sweep || take_core || take_egr;

  always_ff @(posedge core_clk)
    s1_op <= take_second ? second_op(second_index) :
             take_cfg    ? reg_pending_op :
             take_sweep  ? sweep_op(sweep_index, sweep_ctx, sweep_glb) :
             take_egr    ? event_op(egr_stat_ev) :
                           event_op(core_stat_ev);

  context_word_t ctx_rdata;
  counter_t      glb_rdata, oversize_rdata;
  logic          s4_ctx_we, s4_glb_we;
  ctx_t          s4_ctx, s5_ctx;
  global_t       s4_glb, s5_glb;
  context_word_t s4_ctx_value, s5_ctx_value, s6_ctx_value;
  counter_t      s4_glb_value, s5_glb_value, s6_glb_value;
  logic          s5_ctx_we, s5_glb_we;

  counter_ram #(
    .WIDTH (4 * COUNTER_BITS),
    .DEPTH (CONTEXTS)
  ) context_store (
    .clk   (core_clk),
    .we    (s4_valid && s4_ctx_we),
    .waddr (s4_ctx),
    .wdata (s4_ctx_value),
    .raddr (s1_op.ctx),
    .rdata (ctx_rdata)
  );

  counter_ram #(
    .WIDTH (COUNTER_BITS),
    .DEPTH (GLOBALS),
    .STYLE ("distributed")
  ) global_store (
    .clk   (core_clk),
    .we    (s4_valid && s4_glb_we && !s4_glb[9]),
    .waddr (s4_glb[5:0]),
    .wdata (s4_glb_value),
    .raddr (s1_op.glb[5:0]),
    .rdata (glb_rdata)
  );

  counter_ram #(
    .WIDTH (COUNTER_BITS),
    .DEPTH (TCONTS)
  ) oversize_store (
    .clk   (core_clk),
    .we    (s4_valid && s4_glb_we && s4_glb[9]),
    .waddr (s4_glb[8:0]),
    .wdata (s4_glb_value),
    .raddr (s1_op.glb[8:0]),
    .rdata (oversize_rdata)
  );

  // Stage 2: store output registered, forwarding decided
  // A word written by any of the three operations ahead is newer than the store output. The
  // third one ahead writes in the same cycle as this read, so its value is forwarded as well.
  logic [2:0]    s3_ctx_fwd, s3_glb_fwd;
  context_word_t s3_ctx_rdata;
  counter_t      s3_glb_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end

  always_ff @(posedge core_clk) begin
    s2_op        <= s1_op;
    s3_op        <= s2_op;
    s3_ctx_rdata <= ctx_rdata;
    s3_glb_rdata <= s2_op.glb[9] ? oversize_rdata : glb_rdata;
    s3_ctx_fwd   <= {s5_valid && s5_ctx_we && s5_ctx == s2_op.ctx,
                     s4_valid && s4_ctx_we && s4_ctx == s2_op.ctx,
                     s3_valid && s3_op.ctx_en && s3_op.ctx == s2_op.ctx};
    s3_glb_fwd   <= {s5_valid && s5_glb_we && s5_glb == s2_op.glb,
                     s4_valid && s4_glb_we && s4_glb == s2_op.glb,
                     s3_valid && s3_op.glb_en && s3_op.glb == s2_op.glb};
  end

  // Stage 3: add
  context_word_t ctx_base, ctx_next;
  counter_t      glb_base, glb_next, reg_value;

  always_comb begin
    ctx_base = s3_ctx_fwd[0] ? s4_ctx_value :
               s3_ctx_fwd[1] ? s5_ctx_value :
               s3_ctx_fwd[2] ? s6_ctx_value : s3_ctx_rdata;
    glb_base = s3_glb_fwd[0] ? s4_glb_value :
               s3_glb_fwd[1] ? s5_glb_value :
               s3_glb_fwd[2] ? s6_glb_value : s3_glb_rdata;

    ctx_next[0] = (s3_op.ctx_clear[0] ? '0 : ctx_base[0]) + counter_t'(s3_op.ctx_one[0]);
    ctx_next[1] = (s3_op.ctx_clear[1] ? '0 : ctx_base[1]) + counter_t'(s3_op.ctx_bytes);
    ctx_next[2] = (s3_op.ctx_clear[2] ? '0 : ctx_base[2]) + counter_t'(s3_op.ctx_one[2]);
    ctx_next[3] = (s3_op.ctx_clear[3] ? '0 : ctx_base[3]) + counter_t'(s3_op.ctx_one[3]);
    glb_next    = (s3_op.glb_clear ? '0 : glb_base) + counter_t'(s3_op.glb_one);

    reg_value = s3_op.reg_glb ? glb_base : ctx_base[s3_op.reg_field];
  end

  // Stage 4: write back, register answer
  logic s4_reg_ack;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end

  always_ff @(posedge core_clk) begin
    s4_ctx_we    <= s3_op.ctx_en;
    s4_ctx       <= s3_op.ctx;
    s4_ctx_value <= ctx_next;
    s4_glb_we    <= s3_op.glb_en;
    s4_glb       <= s3_op.glb;
    s4_glb_value <= glb_next;
    s4_reg_ack   <= s3_valid && s3_op.reg_op;

    s5_ctx_we    <= s4_ctx_we;
    s5_ctx       <= s4_ctx;
    s5_ctx_value <= s4_ctx_value;
    s5_glb_we    <= s4_glb_we;
    s5_glb       <= s4_glb;
    s5_glb_value <= s4_glb_value;

    s6_ctx_value <= s5_ctx_value;
    s6_glb_value <= s5_glb_value;
  end

  // Register answer
  logic [31:0] pipe_rdata;

  always_ff @(posedge core_clk)
    if (s3_valid && s3_op.reg_op) begin
      pipe_rdata <= reg_value[31:0];
      high_latch <= reg_value[35:32];
    end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) cfg_ack <= 1'b0;
    else             cfg_ack <= (s4_reg_ack && s4_valid) || direct_ack;

  always_ff @(posedge core_clk)
    cfg_rdata <= s4_reg_ack ? pipe_rdata : direct_rdata;

endmodule
