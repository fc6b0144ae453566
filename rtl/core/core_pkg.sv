// Records passed between the classifier and the write engine
package core_pkg;
  import olt_pkg::*;

  // The classifier selects for a queue only below its limit, because the room
  // flag reaches it through two flops, one beside the queue and one beside the
  // selection, and nine of its operations can be in flight by then. A queue
  // then holds at most 15 entries, and with the entry in hand a port has at
  // most 16 decisions outstanding, which its decision queue of the same depth
  // takes.
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_LIMIT = QUEUE_DEPTH - 9;
  localparam int EVENT_DEPTH = 16;
  localparam int EVENT_LIMIT = EVENT_DEPTH - 8;

  // Cycles from a fragment's end to its entry in the write engine: the
  // header crossing (5), the header FIFO wait in a burst with a sweep lap
  // (19) and the classifier (7), with a fragment of 5 bytes ending 4 cycles
  // after its header.
  localparam int ORDER_WAIT = 32;

  // head cell of a frame that is dropped or aborted, no real cell has this number
  localparam cell_t CELL_MARK = 12'hFFF;

  typedef enum logic [1:0] {
    CTX_IDLE    = 2'd0,
    CTX_ACTIVE  = 2'd1,
    CTX_DISCARD = 2'd2    // discarding until the end fragment
  } ctx_mode_t;

  // classifier context state (36 bits)
  typedef struct packed {
    ctx_mode_t   mode;
    frame_len_t  bytes;
    logic [5:0]  tcont;
    color_t      color;
    logic [3:0]  epoch;
    logic [7:0]  stamp;
  } ctx_state_t;

  // context table word, bits 17:0 of the register
  typedef struct packed {
    logic        valid;
    logic [3:0]  pid_hi;
    logic [5:0]  tcont;
    color_t      color;
    logic [4:0]  zero;
  } ctx_config_t;

  // write engine state per context (144 bits)
  typedef struct packed {
    cell_t        head;
    cell_t        tail;
    logic [119:0] residual;   // bytes 0 to 14 of the partial tail word
  } write_state_t;

  typedef enum logic [2:0] {
    ACT_APPEND  = 3'd0,   // fragment of a frame the classifier thinks is alive
    ACT_DISCARD = 3'd1,   // context discarding
    ACT_UNKNOWN = 3'd2,   // Port-ID missed the context table
    ACT_ABORT   = 3'd3,   // classifier aborts the frame in progress
    ACT_DROP    = 3'd4    // whole frame dropped without an admission event (single-fragment runt)
  } core_action_t;

  // one fragment queue entry (59 bits)
  typedef struct packed {
    core_action_t action;
    logic [7:0]   ctx_lo;
    logic         payload;        // the fragment has words in the payload FIFO
    logic [11:0]  length;
    logic         first;
    logic         last;
    logic         needs_dec;
    reason_t      reason;
    frame_len_t   bytes_before;   // frame bytes ahead of this fragment
    logic [5:0]   tcont;
    color_t       color;
    logic [3:0]   pid_hi;
    logic         discard_count;  // fragment belongs to another frame than the one aborted
    logic         keep_cells;     // cells already reclaimed by a core reset, count only
  } core_entry_t;

  function automatic frame_len_t cells_of(input frame_len_t bytes);
    return frame_len_t'((bytes + 14'd63) >> 6);
  endfunction

endpackage
