// Link transmitter of one switch link in tx_clk. The training counter is reset
// by the link's own tx reset, while the frame engine that drains the egress
// FIFO is reset with the FIFO by the core reset and sees the link state through
// a synchronizer. A frame cut by a tx reset or a flush is counted here, and its
// remaining entries are skipped up to the next header.
module egress_tx
  import olt_pkg::*;
  import egress_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        fifo_rst_n,

  input  logic        fifo_valid_in,
  input  entry_t      fifo_entry_in,
  output logic        fifo_pop_in,

  output logic        stat_wr,
  output stat_event_t stat_event,
  output logic        stat_express,
  input  logic [4:0]  stat_level,

  input  logic        pause_pin,
  input  logic        flush_req,
  output logic        flush_done,
  output logic        underflow,

  output logic        trained,
  output logic [31:0] tx_word
);

  localparam int STAT_DEPTH = 16;

  // Training
  // word_sent is set while tx_word carries the frame engine's word, and the
  // link reset clears it in the same instant as it forces TRAIN.
  logic        link_rst_n;
  logic [9:0]  train_count;
  logic [31:0] frame_word;
  logic        word_sent;

  reset_sync link_reset (.clk(tx_clk), .arst_n(tx_rst_n), .rst_n(link_rst_n));

  always_ff @(posedge tx_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      train_count <= '0;
      trained     <= 1'b0;
      tx_word     <= LINK_TRAIN;
      word_sent   <= 1'b0;
    end else begin
      if (!trained) begin
        train_count <= train_count + 1'b1;
        if (train_count == 10'(LINK_TRAIN_WORDS - 1)) trained <= 1'b1;
      end
      tx_word   <= trained ? frame_word : LINK_TRAIN;
      word_sent <= trained;
    end

  // Synchronizers
  logic trained_s, pause_s, flush_s;

  sync_bit trained_sync (.clk(tx_clk), .rst_n(fifo_rst_n), .d(trained),   .q(trained_s));
  sync_bit pause_sync   (.clk(tx_clk), .rst_n(fifo_rst_n), .d(pause_pin), .q(pause_s));
  sync_bit flush_sync   (.clk(tx_clk), .rst_n(fifo_rst_n), .d(flush_req), .q(flush_s));

  // Start and drop conditions
  // Pause and statistics room reach the frame engine through one more
  // register, to keep the room compare out of the pop decision. The room
  // check covers the events in that register and in the three event stages
  // below. Trained and flush are used straight from their synchronizers, so
  // tx reset and flush handling keep their timing.
  localparam int STAT_SLACK = 6;

  logic start_ok, drop_ok;

  wire stat_room = 5'(STAT_DEPTH) - stat_level >= 5'(STAT_SLACK);
  wire discard   = !trained_s || flush_s;

  always_ff @(posedge tx_clk or negedge fifo_rst_n)
    if (!fifo_rst_n) begin
      start_ok <= 1'b0;
      drop_ok  <= 1'b0;
    end else begin
      start_ok <= !pause_s && stat_room;
      drop_ok  <= stat_room;
    end

  // Look-ahead
  // Entries are taken from the egress FIFO into a small buffer, and a frame
  // starts only once the entry behind its header is here as well. Entries
  // written in consecutive core cycles can become visible in tx_clk up to
  // three cycles apart, so without this the first data word could miss its
  // slot. Later entries are written faster than the link sends them.
  localparam int AHEAD_DEPTH = 4;

  // The fill level is kept as a thermometer code to keep an adder out of the
  // refill path.
  entry_t                 ahead [AHEAD_DEPTH];
  logic [1:0]             ahead_wptr, ahead_rptr;
  logic [AHEAD_DEPTH-1:0] ahead_fill;
  logic                   ahead_any, refill, fifo_pop;

  assign fifo_pop_in = fifo_valid_in && !ahead_fill[AHEAD_DEPTH-1];
  assign ahead_any   = ahead_fill[0];

  always_ff @(posedge tx_clk)
    if (fifo_pop_in) ahead[ahead_wptr] <= fifo_entry_in;

  always_ff @(posedge tx_clk or negedge fifo_rst_n)
    if (!fifo_rst_n) begin
      ahead_wptr <= '0;
      ahead_rptr <= '0;
      ahead_fill <= '0;
    end else begin
      if (fifo_pop_in) ahead_wptr <= ahead_wptr + 1'b1;
      if (refill)      ahead_rptr <= ahead_rptr + 1'b1;
      if (fifo_pop_in && !refill)      ahead_fill <= {ahead_fill[AHEAD_DEPTH-2:0], 1'b1};
      else if (refill && !fifo_pop_in) ahead_fill <= {1'b0, ahead_fill[AHEAD_DEPTH-1:1]};
    end

  // Head and spare entries
  // The entry at the head of the look-ahead moves into a head register with
  // its kind decoded and its word count, zero and end checks worked out, so
  // the frame engine never looks through the read mux. A spare register
  // behind it is refilled whenever it is free, which keeps the pop decision
  // out of the refill and of the look-ahead pointers.
  typedef struct packed {
    entry_t      entry;
    logic        is_header;
    logic        is_end;
    logic        end_good;
    logic        one_word;
    logic [11:0] words;
    logic        words_zero;
  } slot_t;

  slot_t       decoded, head_slot, spare_slot;
  logic        head_valid, spare_valid;
  entry_t      ahead_out;
  logic [13:0] ahead_length;

  assign refill       = ahead_any && !spare_valid;
  assign ahead_out    = ahead[ahead_rptr];
  assign ahead_length = ahead_out.word_a[13:0];

  // Zero words means a length of 0, or one that wraps the 14-bit sum below.
  // We decode it from the length itself to keep the adder out of this flag.
  always_comb begin
    decoded.entry      = ahead_out;
    decoded.is_header  = ahead_out.kind == ENT_HEADER;
    decoded.is_end     = ahead_out.kind == ENT_END;
    decoded.end_good   = ahead_out.word_a == LINK_END_GOOD;
    decoded.one_word   = !ahead_out.two;
    decoded.words      = 12'((ahead_length + 14'd3) >> 2);
    decoded.words_zero = ahead_length == 0 || (&ahead_length[13:2] && ahead_length[1:0] != 0);
  end

  always_ff @(posedge tx_clk or negedge fifo_rst_n)
    if (!fifo_rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (fifo_pop) begin
      head_valid  <= spare_valid || refill;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid || refill;
      spare_valid <= spare_valid || (head_valid && refill);
    end

  always_ff @(posedge tx_clk) begin
    if (fifo_pop || !head_valid) head_slot <= spare_valid ? spare_slot : decoded;
    if (refill)                  spare_slot <= decoded;
  end

  entry_t      head;
  logic        head_header, head_end, head_end_good, head_single, head_words_zero;
  logic [11:0] head_words;
  logic        next_valid;

  assign head            = head_slot.entry;
  assign head_header     = head_slot.is_header;
  assign head_end        = head_slot.is_end;
  assign head_end_good   = head_slot.end_good;
  assign head_single     = head_slot.one_word;
  assign head_words      = head_slot.words;
  assign head_words_zero = head_slot.words_zero;
  assign next_valid      = spare_valid || ahead_any;

  // Frame engine
  typedef enum logic [1:0] {F_IDLE, F_FRAME, F_PAD} frame_state_t;

  frame_state_t frame_state, state_next;
  logic         half, half_next;
  logic [11:0]  words_left, words_left_next;
  logic         words_left_zero, words_left_zero_next, words_left_one;
  logic [31:0]  header, word_next;
  color_t       color;
  logic         express, event_word_express, event_end_express;
  logic         emit, underflow_seen, cut, start, count_down;
  stat_kind_t   cut_kind_now;
  reason_t      cut_reason_now;
  stat_kind_t   emit_kind, cut_kind, cut_kind_next;
  reason_t      emit_reason, cut_reason, cut_reason_next;
  stat_event_t  event_word, event_end;
  logic         event_word_wr, event_end_wr;

  assign words_left_one = words_left == 12'd1;

  // The pop is written out apart from the state machine below and must agree
  // with it. It drives the head register enable, the widest fanout here.
  wire pop_idle  = head_valid && (!head_header || (discard ? drop_ok : start_ok && next_valid));
  wire pop_frame = head_valid && !head_header && !discard && (head_end || half || head_single);

  assign fifo_pop = (frame_state == F_IDLE && pop_idle) || (frame_state == F_FRAME && pop_frame);

  always_comb begin
    state_next      = frame_state;
    half_next       = half;
    cut_kind_next   = cut_kind;
    cut_reason_next = cut_reason;
    word_next       = LINK_IDLE;
    start           = 1'b0;
    count_down      = 1'b0;
    emit            = 1'b0;
    emit_kind       = STK_FORWARD;
    emit_reason     = RSN_NONE;
    underflow_seen  = 1'b0;
    cut             = 1'b0;
    cut_kind_now    = STK_DROP;
    cut_reason_now  = RSN_CORE_RESET;

    case (frame_state)
      // entries other than a header are skipped here
      F_IDLE:
        if (head_valid && head_header) begin
          if (discard) begin
            if (drop_ok) begin
              emit        = 1'b1;
              emit_kind   = STK_DROP;
              emit_reason = RSN_TX_RESET;
              if (flush_s) emit_reason = RSN_CORE_RESET;
            end
          end else if (start_ok && next_valid) begin
            start      = 1'b1;
            word_next  = head.word_a;
            state_next = F_FRAME;
            half_next  = 1'b0;
          end
        end

      // A frame cut by a flush, a cut end entry or an underflow is padded
      // with zero words to its length, so the switch keeps word alignment.
      F_FRAME:
        if (!trained_s) begin
          emit        = 1'b1;
          emit_kind   = STK_DROP;
          emit_reason = RSN_TX_RESET;
          state_next  = F_IDLE;
        end else if (flush_s) begin
          cut            = 1'b1;
          cut_kind_now   = STK_DROP;
          cut_reason_now = RSN_CORE_RESET;
        end else if (!head_valid || head_header) begin
          underflow_seen = 1'b1;
          cut            = 1'b1;
          cut_kind_now   = STK_FORWARD;
          cut_reason_now = RSN_ECC_BAD;
        end else if (head_end) begin
          if (head.cut || !words_left_zero) begin
            cut            = 1'b1;
            cut_kind_now   = STK_DROP;
            cut_reason_now = RSN_CORE_RESET;
          end else begin
            word_next   = head.word_a;
            emit        = 1'b1;
            if (!head_end_good) emit_reason = RSN_ECC_BAD;
            state_next  = F_IDLE;
          end
        end else begin
          word_next  = half ? head.word_b : head.word_a;
          count_down = 1'b1;
          if (half || head_single) begin
            half_next = 1'b0;
          end else begin
            half_next = 1'b1;
          end
        end

      F_PAD:
        if (!trained_s) begin
          emit        = 1'b1;
          emit_kind   = STK_DROP;
          emit_reason = RSN_TX_RESET;
          state_next  = F_IDLE;
        end else if (!words_left_zero) begin
          word_next  = 32'd0;
          count_down = 1'b1;
        end else begin
          word_next   = LINK_END_BAD;
          emit        = 1'b1;
          emit_kind   = cut_kind;
          emit_reason = cut_reason;
          state_next  = F_IDLE;
        end

      default: state_next = F_IDLE;
    endcase

    if (cut) begin
      cut_kind_next   = cut_kind_now;
      cut_reason_next = cut_reason_now;
      if (!words_left_zero) begin
        word_next  = 32'd0;
        count_down = 1'b1;
        state_next = F_PAD;
      end else begin
        word_next   = LINK_END_BAD;
        emit        = 1'b1;
        emit_kind   = cut_kind_now;
        emit_reason = cut_reason_now;
        state_next  = F_IDLE;
      end
    end
  end

  // Word count
  // The zero flag follows the count a cycle ahead, from the precomputed head
  // flag at the start and from the equal-to-one compare when counting down.
  always_comb begin
    words_left_next      = words_left;
    words_left_zero_next = words_left_zero;
    if (start) begin
      words_left_next      = head_words;
      words_left_zero_next = head_words_zero;
    end else if (count_down) begin
      words_left_next      = words_left - 12'd1;
      words_left_zero_next = words_left_one;
    end
  end

  always_ff @(posedge tx_clk or negedge fifo_rst_n)
    if (!fifo_rst_n) begin
      frame_state <= F_IDLE;
      half        <= 1'b0;
      frame_word  <= LINK_IDLE;
      stat_wr     <= 1'b0;
      underflow   <= 1'b0;
    end else begin
      frame_state <= state_next;
      half        <= half_next;
      frame_word  <= word_next;
      stat_wr     <= event_end_wr;
      if (underflow_seen) underflow <= 1'b1;
    end

  always_ff @(posedge tx_clk) begin
    words_left      <= words_left_next;
    words_left_zero <= words_left_zero_next;
    cut_kind        <= cut_kind_next;
    cut_reason      <= cut_reason_next;
  end

  // Statistics event
  // A forwarded frame is counted only once its END word has left. The event
  // waits two cycles, until the END is in tx_word, and becomes a TX_RESET drop
  // if a link reset has put TRAIN there instead.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] event_header = (frame_state == F_IDLE) ? head.word_a : header;
  wire [3:0]  unused_bits  = {head.kind, head.two, head.spare};
  /* verilator lint_on UNUSEDSIGNAL */
  wire color_t event_color   = (frame_state == F_IDLE) ? head.color : color;
  wire         event_express = (frame_state == F_IDLE) ? head.express : express;

  wire         end_lost = event_end.kind == STK_FORWARD && !word_sent;

  always_ff @(posedge tx_clk) begin
    if (start) begin
      header  <= head.word_a;
      color   <= head.color;
      express <= head.express;
    end
    event_word_express <= event_express;
    event_end_express  <= event_word_express;
    stat_express       <= event_end_express;
    event_word.tcont  <= '0;
    event_word.kind   <= emit_kind;
    event_word.ctx    <= {event_header[28:26], event_header[21:14]};
    event_word.color  <= event_color;
    event_word.reason <= emit_reason;
    event_word.bytes  <= event_header[13:0];
    event_end         <= event_word;
    stat_event        <= event_end;
    if (end_lost) begin
      stat_event.kind   <= STK_DROP;
      stat_event.reason <= RSN_TX_RESET;
    end
  end

  always_ff @(posedge tx_clk or negedge fifo_rst_n)
    if (!fifo_rst_n) begin
      event_word_wr <= 1'b0;
      event_end_wr  <= 1'b0;
    end else begin
      event_word_wr <= emit;
      event_end_wr  <= event_word_wr;
    end

  // The acknowledge crosses into core_clk, so it leaves a register: a gate in
  // front of the synchronizer could be caught in a glitch.
  always_ff @(posedge tx_clk or negedge fifo_rst_n)
    if (!fifo_rst_n) flush_done <= 1'b0;
    else             flush_done <= flush_s && frame_state == F_IDLE && !head_valid && !ahead_any &&
                                   !fifo_valid_in && !event_word_wr && !event_end_wr && !stat_wr;

endmodule
