// Shared sizes, record formats and codes of the traffic manager
package olt_pkg;

  // sizes
  localparam int PORTS        = 8;
  localparam int CONTEXTS     = 2048;
  localparam int TCONTS       = 512;
  localparam int CELLS        = 3072;
  localparam int CELL_BYTES   = 64;
  localparam int WORD_BYTES   = 16;
  localparam int CELL_WORDS   = 4;
  localparam int BANKS        = 12;
  localparam int BANK_WORDS   = 1024;
  localparam int PROFILES     = 8;
  localparam int LINKS        = 2;

  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 9216;

  typedef logic [2:0]  port_t;
  typedef logic [10:0] ctx_t;      // {port, Port-ID low byte}
  typedef logic [8:0]  tcont_t;    // {port, T-CONT within port}
  typedef logic [11:0] cell_t;
  typedef logic [13:0] buf_addr_t; // {cell, word}
  typedef logic [1:0]  color_t;
  typedef logic [13:0] frame_len_t;
  typedef logic [6:0]  cell_count_t;
  typedef logic [15:0] count16_t;

  localparam color_t COLOR_GREEN  = 2'd0;
  localparam color_t COLOR_YELLOW = 2'd1;
  localparam color_t COLOR_RED    = 2'd2;   // 3 is treated as red

  // receiver to core, header FIFO record (36 bits)
  typedef enum logic {
    HDR_FRAGMENT = 1'b0,
    HDR_RESYNC   = 1'b1   // the port may have lost fragments since the previous record
  } hdr_kind_t;

  typedef struct packed {
    hdr_kind_t   kind;      // 35
    logic [2:0]  fraction;  // 34:32  fifths of a core cycle beyond the stamp, 0 to 4
    logic [11:0] port_id;   // 31:20
    logic [6:0]  stamp;     // 19:13  core cycle of the record write, low bits
    logic        last;      // 12     PTI bit 0, the end fragment of a frame
    logic [11:0] length;    // 11:0   payload bytes (PLI), 1 to 4095
  } hdr_rec_t;

  // receiver to core, payload FIFO word (36 bits); first byte in data[31:24]
  typedef struct packed {
    logic        last;      // 35     last word of the fragment
    logic [1:0]  bytes_m1;  // 34:33  valid bytes minus one, from data[31:24] down
    logic        cut;       // 32     fragment cut by a full payload FIFO, padding from here on
    logic [31:0] data;
  } pay_word_t;

  // admission reasons, also the drop and abort reasons of the statistics
  typedef enum logic [3:0] {
    RSN_NONE        = 4'd0,
    RSN_WRED_RANDOM = 4'd1,
    RSN_WRED_MAX    = 4'd2,
    RSN_TCONT_LIMIT = 4'd3,
    RSN_RESERVE     = 4'd4,
    RSN_NO_BUFFER   = 4'd5,
    RSN_RESYNC      = 4'd6,
    RSN_CLOCK_LOSS  = 4'd7,
    RSN_AGEING      = 4'd8,
    RSN_REMAP       = 4'd9,
    RSN_RUNT        = 4'd10,
    RSN_OVERSIZE    = 4'd11,
    RSN_CORE_RESET  = 4'd12,
    RSN_TX_RESET    = 4'd13,
    RSN_ECC_BAD     = 4'd14,
    RSN_OVERRUN     = 4'd15   // payload FIFO overflow cut a fragment
  } reason_t;

  // core to admission event (36 bits)
  typedef struct packed {
    logic [5:0]  spare;
    ctx_t        ctx;       // port is ctx[10:8]
    tcont_t      tcont;
    color_t      color;
    logic        first;     // first fragment of a frame
    cell_count_t cells;     // cells the fragment adds, 1 to 65
  } adm_event_t;

  typedef enum logic [1:0] {
    VRD_ADMIT   = 2'd0,   // first fragment admitted, or later fragment committed
    VRD_DROP    = 2'd1,   // first fragment dropped
    VRD_ABORT   = 2'd2,   // later fragment could not get cells, frame aborted
    VRD_DISCARD = 2'd3    // later fragment of a frame that admission already dropped
  } verdict_t;

  // admission to core decision, in event order (16 bits)
  typedef struct packed {
    port_t       port;
    verdict_t    verdict;
    reason_t     reason;
    cell_count_t cells;     // cells granted, zero unless admitted
  } adm_decision_t;

  // cell manager to admission, absolute freed counts (41 bits)
  typedef struct packed {
    tcont_t   tcont;
    count16_t freed;        // cells ever freed by this T-CONT, modulo 2^16
    count16_t total_freed;  // cells ever freed by all T-CONTs, modulo 2^16
  } freed_update_t;

  // frame descriptor, side table indexed by the head cell (36 bits)
  typedef struct packed {
    logic [3:0]  spare;
    logic        bad;       // set by the reader, never stored as one
    color_t      color;
    port_t       src_port;
    logic [11:0] port_id;   // full Port-ID latched at commit
    frame_len_t  length;    // bytes
  } descriptor_t;

  // statistics event (40 bits)
  typedef enum logic [2:0] {
    STK_COMMIT    = 3'd0,   // frame committed to its queue, bytes = length
    STK_DROP      = 3'd1,   // frame dropped or aborted, reason set
    STK_DISCARD   = 3'd2,   // fragment discarded (dropped frame, discarding context)
    STK_FORWARD   = 3'd3,   // frame sent on a switch link, bytes = length
    STK_UNKNOWN   = 3'd4    // fragment whose Port-ID misses the context table
  } stat_kind_t;

  typedef struct packed {
    logic [5:0]  tcont;     // T-CONT within the port of an OVERSIZE drop, else zero
    stat_kind_t  kind;
    ctx_t        ctx;
    color_t      color;
    reason_t     reason;
    frame_len_t  bytes;
  } stat_event_t;

  // switch link words
  localparam logic [31:0] LINK_IDLE  = 32'h0000_0000;
  localparam logic [31:0] LINK_TRAIN = 32'hCCCC_CCCC;
  localparam logic [2:0]  LINK_HEADER_MARK = 3'b101;   // {mark, src_port, port_id, length}
  localparam logic [31:0] LINK_END_GOOD = 32'hE000_0000;
  localparam logic [31:0] LINK_END_BAD  = 32'hE000_0001;
  localparam int          LINK_TRAIN_WORDS = 1024;

  // GEM header
  localparam logic [39:0] GEM_HEADER_XOR = 40'hB6_AB31_E055;

  // cells held by a frame of this many bytes, frames never pass MAX_FRAME_BYTES
  function automatic logic [7:0] cells_for(input frame_len_t bytes);
    return 8'((bytes + 14'd63) >> 6);
  endfunction

  function automatic buf_addr_t word_addr(input cell_t cell_index, input logic [1:0] word_index);
    return {cell_index, word_index};
  endfunction

endpackage
