// Egress FIFO entry between the frame packer and the link transmitter
package egress_pkg;

  typedef enum logic [1:0] {
    ENT_HEADER = 2'd0,
    ENT_DATA   = 2'd1,
    ENT_END    = 2'd2
  } entry_kind_t;

  // Word a goes out first. A header entry carries the frame color and class
  // for the statistics event, a cut end entry marks a frame ended early by a
  // flush.
  typedef struct packed {
    entry_kind_t kind;
    logic        two;
    logic        cut;
    logic [1:0]  color;
    logic        spare;
    logic        express;
    logic [31:0] word_a;
    logic [31:0] word_b;
  } entry_t;

  localparam int ENTRY_BITS = 72;
  localparam int FIFO_DEPTH = 512;

endpackage
