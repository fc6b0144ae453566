// Receiver of one PON port, from the gearbox nibbles to the FIFO writes.
// We try the 48 lane alignments in turn and stay on one once GEM delineation
// reaches SYNC on its byte stream. The HEC decoder checks the header window at
// every byte, and each byte travels beside its decode to the framer, which
// writes every good header of SYNC at once and packs the payload behind it.
// A hold parks the framer in HUNT with its dwell stopped once the fragment in
// flight is complete, writes one resync record and then acknowledges.
module rx_port
  import olt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane0,          // high nibbles, bit 3 earliest
  input  logic [3:0]  lane1,          // low nibbles
  input  logic [15:0] align_dwell,
  output logic        in_sync,
  input  logic        hold,           // tap move or sweep of a pair of this port
  output logic        hold_ack,

  input  logic [6:0]  stamp,          // core time, low bits
  input  logic [2:0]  fraction,       // and fifths of a core cycle
  output logic        hdr_wr,
  output hdr_rec_t    hdr_rec,
  input  logic [9:0]  hdr_level,

  output logic        pay_wr,
  output pay_word_t   pay_word,
  input  logic [9:0]  pay_level
);

  typedef enum logic [1:0] {HUNT, PRESYNC, SYNC, RECOVER} state_t;

  state_t      state;
  logic [5:0]  candidate;

  // bit offset per lane
  logic [3:0] lane0_now, lane1_now, lane0_prev, lane1_prev;
  logic [3:0] nibble0, nibble1, nibble0_late, nibble1_late;

  wire [1:0] offset0 = candidate[1:0];
  wire [1:0] offset1 = candidate[3:2];
  wire [1:0] skew    = candidate[5:4];
  wire [7:0] pair0   = {lane0_prev, lane0_now};
  wire [7:0] pair1   = {lane1_prev, lane1_now};

  always_ff @(posedge clk) begin
    lane0_now    <= lane0;
    lane1_now    <= lane1;
    lane0_prev   <= lane0_now;
    lane1_prev   <= lane1_now;
    nibble0      <= pair0[7 - offset0 -: 4];
    nibble1      <= pair1[7 - offset1 -: 4];
    nibble0_late <= nibble0;
    nibble1_late <= nibble1;
  end

  // nibble skew, code 1 is lane 1 one nibble late, code 2 one nibble early
  logic [7:0]  stream_byte;
  logic [39:0] window;

  always_comb
    case (skew)
      2'd1:    stream_byte = {nibble0_late, nibble1};
      2'd2:    stream_byte = {nibble0, nibble1_late};
      default: stream_byte = {nibble0, nibble1};
    endcase

  always_ff @(posedge clk)
    window <= {window[31:0], stream_byte};

  // header check at every byte offset
  logic        dec_clean, dec_correctable;
  /* verilator lint_off UNUSEDSIGNAL */  // the core takes no count of corrections
  logic [1:0]  dec_errors;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [26:0] dec_info;
  logic [7:0]  dec_byte;

  rx_hec_decoder #(.TAG_WIDTH(8)) decoder (
    .clk         (clk),
    .header      (window ^ GEM_HEADER_XOR),
    .tag_in      (window[7:0]),
    .tag_out     (dec_byte),
    .clean       (dec_clean),
    .correctable (dec_correctable),
    .errors      (dec_errors),
    .info        (dec_info)
  );

  // framer input stages
  logic        hit_clean, hit_correctable, hit_length;
  logic [26:0] hit_info;
  logic [7:0]  hit_byte;
  logic [10:0] hit_words;

  wire [11:0] dec_pli = dec_info[26:15];

  always_ff @(posedge clk) begin
    hit_clean       <= dec_clean;
    hit_correctable <= dec_correctable;
    hit_info        <= dec_info;
    hit_byte        <= dec_byte;
    hit_words       <= 11'((13'(dec_pli) + 13'd3) >> 2);
    hit_length      <= dec_pli != 12'd0;
  end

  logic        good_clean, good_correctable, single_byte;
  logic        take_presync, take_sync, send_presync, send_sync;
  logic [12:0] count_load;
  /* verilator lint_off UNUSEDSIGNAL */  // PTI bits 2:1 are not carried
  logic [26:0] info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  line_byte;
  logic [10:0] words;
  logic [9:0]  hdr_used, pay_used, pay_spare;
  logic        hdr_space, pay_space, pay_wide;

  // The FIFO levels are registered as they come, since they are decoded from
  // Gray pointers, and reach the framer three cycles late. The spare words
  // and entries cover the writes still in flight.
  always_ff @(posedge clk) begin
    hdr_used <= hdr_level;
    pay_used <= pay_level;
  end

  // A payload needs min(words, 256) + 4 free words. We compare the words with
  // the free words less four and take any length once 260 are free, which
  // leaves one carry chain on each stage from the decoder to the decision.
  wire hit_room = hdr_used < 10'd508 && (pay_wide || {1'b0, pay_spare} >= hit_words);

  always_ff @(posedge clk) begin
    good_clean       <= hit_clean;
    good_correctable <= hit_correctable;
    info             <= hit_info;
    line_byte        <= hit_byte;
    words            <= hit_words;
    take_presync     <= hit_clean && hit_length;
    take_sync        <= hit_correctable && hit_length;
    send_presync     <= hit_clean && hit_length && hit_room;
    send_sync        <= hit_correctable && hit_length && hit_room;
    single_byte      <= hit_info[26:15] == 12'd1;
    count_load       <= 13'(hit_info[26:15]) + 13'd4;
    pay_spare        <= (pay_used > 10'd508) ? 10'd0 : 10'd508 - pay_used;
    pay_wide         <= pay_used <= 10'd252;
    hdr_space        <= hdr_used < 10'd508;
    pay_space        <= pay_used < 10'd508;
  end

  // framer
  wire [11:0] pli = info[26:15];

  logic [12:0] count;           // bytes to the end of the next header
  logic        at_header;       // count is zero
  logic        last_byte;       // count is five
  logic        forwarding;
  logic [10:0] words_left;
  logic        words_none;      // words_left is zero
  logic [1:0]  last_bytes_m1;
  logic [1:0]  byte_index;
  logic [31:0] word_data;
  logic        resync_pending;
  logic [16:0] remaining;       // bit 16 set once the dwell is over
  logic [15:0] dwell_load;
  logic [5:0]  settle;          // bit 5 set once the pipeline has refilled
  logic [2:0]  pad_wait;
  logic        pad_idle;        // pad_wait is zero
  logic        parked;          // hold taken, in HUNT with the dwell stopped
  logic        hold_seen;

  always_ff @(posedge clk)
    dwell_load <= (align_dwell == 16'd0) ? 16'd0 : align_dwell - 16'd1;

  wire dwell_over = remaining[16];
  wire settled    = settle[5];
  wire payload    = state == SYNC && forwarding;
  wire word_done  = payload && (byte_index == 2'd3 || last_byte);
  wire overflowed = word_done && !pay_space;

  // A hold takes effect at once in HUNT and PRESYNC, at the next expected
  // header in SYNC, which is then neither checked nor forwarded, and in
  // RECOVER once the pad words are written.
  wire hunting       = !hold_seen && !parked;
  wire hunt_found    = state == HUNT && !dwell_over && good_clean && settled && hunting;
  wire at_presync    = state == PRESYNC && !dwell_over && at_header && hunting;
  wire at_sync       = state == SYNC && at_header && !hold_seen;
  wire presync_found = at_presync && good_clean;
  wire sync_found    = at_sync && good_correctable;
  wire sync_lost     = at_sync && !good_correctable;
  wire load_count    = hunt_found || presync_found || sync_found;

  // header FIFO writes, a fragment record and a resync record never meet
  wire good_header   = (at_presync && take_presync) || (at_sync && take_sync);
  wire send_fragment = !resync_pending && ((at_presync && send_presync) || (at_sync && send_sync));
  wire drop_fragment = good_header && !send_fragment;
  wire send_resync   = resync_pending && hdr_space;

  // RECOVER writes the resync record, waits, pads, then hunts
  wire padding       = state == RECOVER && !resync_pending && pad_idle;
  wire pad_write     = padding && !words_none && pay_space;
  wire recovered     = padding && words_none;
  wire data_write    = word_done && pay_space;
  wire next_candidate = (state == HUNT || state == PRESYNC) && dwell_over && settled && hunting;
  wire park           = hold_seen && !parked &&
                        (state == HUNT || state == PRESYNC || (state == SYNC && at_header) || recovered);

  // A port is parked only in HUNT, so leaving PRESYNC or SYNC for a hold
  // needs no look at the parked flag.
  wire hold_leave     = hold_seen && (state == PRESYNC || (state == SYNC && at_header));
  wire [10:0] words_less = words_left - 11'd1;

  logic [31:0] word_next;

  always_comb begin
    word_next = (byte_index == 2'd0) ? 32'd0 : word_data;
    word_next[31 - 8 * byte_index -: 8] = line_byte;
  end

  hdr_rec_t fragment_rec, resync_rec;

  assign fragment_rec = {HDR_FRAGMENT, fraction, info[14:3], stamp, info[0], pli};
  assign resync_rec   = {HDR_RESYNC, 35'd0};

  // The counters run in every state and are loaded where they matter: the
  // header position on each header found, the dwell on every new candidate
  // and on every return to HUNT. words_left is always zero when a fragment
  // is sent, so its load is an OR.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= HUNT;
      candidate      <= 6'd0;
      remaining      <= 17'd0;
      settle         <= 6'd30;
      count          <= 13'd0;
      at_header      <= 1'b0;
      last_byte      <= 1'b0;
      forwarding     <= 1'b0;
      words_left     <= 11'd0;
      words_none     <= 1'b1;
      byte_index     <= 2'd0;
      resync_pending <= 1'b0;
      parked         <= 1'b0;
      hold_seen      <= 1'b0;
      pad_wait       <= 3'd0;
      pad_idle       <= 1'b1;
      hdr_wr         <= 1'b0;
      pay_wr         <= 1'b0;
    end else begin
      hdr_wr     <= send_fragment || send_resync;
      pay_wr     <= data_write || pad_write;
      words_left <= ((data_write || pad_write) ? words_less : words_left) | (send_fragment ? words : 11'd0);

      // The zero flags of the two counters are kept in flops, because their
      // compares sat at the head of the framer's longest path. A fragment
      // sent always has at least one word.
      words_none <= !send_fragment && ((data_write || pad_write) ? words_left == 11'd1 : words_none);
      pad_idle   <= !(state == RECOVER && send_resync) && pad_wait[2:1] == 2'd0;

      // header position
      count     <= load_count ? count_load : count - 13'd1;
      at_header <= !load_count && count == 13'd1;
      last_byte <= load_count ? single_byte : count == 13'd6;

      // Dwell, started once the pipeline holds bytes of this candidate. A
      // parked port refills the pipeline after its release, because the
      // bits seen while its taps moved are of no use.
      if (park || parked) settle <= 6'd30;
      else if (!settled) settle <= settle - 6'd1;
      else if (next_candidate) settle <= 6'd30;
      remaining <= (!settled || sync_lost || recovered) ? {1'b0, dwell_load} : remaining - 17'd1;
      // the hold comes from the tap engine across the device, so it is registered first
      hold_seen <= hold;
      if (park) parked <= 1'b1;
      else if (!hold_seen) parked <= 1'b0;
      if (next_candidate) candidate <= (candidate == 6'd47) ? 6'd0 : candidate + 6'd1;

      // payload bytes
      if (payload) begin
        word_data  <= word_next;
        byte_index <= word_done ? 2'd0 : byte_index + 2'd1;
      end
      if (send_fragment) begin
        byte_index    <= 2'd0;
        last_bytes_m1 <= pli[1:0] - 2'd1;
      end
      forwarding <= send_fragment || (forwarding && !(payload && last_byte) && !overflowed);

      // The resync record goes out four cycles ahead of the pad words, so
      // the core sees it at the head of the header FIFO before it can pop
      // the last word of a cut fragment.
      if (state == RECOVER && send_resync) pad_wait <= 3'd4;
      else if (pad_wait != 3'd0) pad_wait <= pad_wait - 3'd1;

      // a resync written in this cycle already follows a dropped fragment
      if (sync_lost || overflowed || park || (drop_fragment && !send_resync)) resync_pending <= 1'b1;
      else if (send_resync) resync_pending <= 1'b0;

      // A word that finds no space is not written, and RECOVER pads the
      // fragment to its length with words flagged as cut, so that the core
      // aborts the frame instead of committing the zeros.
      if (next_candidate || sync_lost || recovered || hold_leave) state <= HUNT;
      else if (overflowed || drop_fragment) state <= RECOVER;
      else if (hunt_found) state <= PRESYNC;
      else if (presync_found) state <= SYNC;
      else if (state == PRESYNC && at_header) state <= HUNT;
    end

  // record and word contents
  always_ff @(posedge clk) begin
    hdr_rec <= send_resync ? resync_rec : fragment_rec;
    if (state == RECOVER) begin
      pay_word          <= '0;
      pay_word.cut      <= 1'b1;
      pay_word.last     <= words_left == 11'd1;
      pay_word.bytes_m1 <= (words_left == 11'd1) ? last_bytes_m1 : 2'd3;
    end else begin
      pay_word.last     <= last_byte;
      pay_word.bytes_m1 <= byte_index;
      pay_word.cut      <= 1'b0;
      pay_word.data     <= word_next;
    end
  end

  assign in_sync  = state == SYNC;
  assign hold_ack = parked && !resync_pending;

endmodule
