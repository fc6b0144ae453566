// Idle pattern check of one receive lane during a sweep dwell.
// The lane is clean while every window of its last 20 bits in the dwell is a
// rotation of PATTERN. Because the rotations are distinct even in their
// first 16 bits, a window after a rotation is itself one exactly when its
// new nibble repeats the nibble 20 bits back, so we compare nibbles every
// cycle and test only the first window in full. That test rotates a copy of
// the window one bit a cycle against PATTERN, so the result of a dwell is
// valid 22 cycles after its first check cycle and 3 after its last.
module rx_lane_check #(
  parameter logic [19:0] PATTERN = 20'hBA3E5
) (
  input  logic       clk,
  input  logic [3:0] bits,          // bit 3 earliest
  input  logic       start,         // first check cycle of a dwell
  input  logic       check,         // the window ending with this cycle's bits counts
  output logic       clean
);

  logic [19:0] window, copy;
  logic [4:0]  turns;               // rotations of the copy still to test
  logic        repeats, found, turning;

  wire [19:0] window_next = {window[15:0], bits};

  always_ff @(posedge clk) begin
    window <= window_next;

    // every later window of the dwell repeats the nibble 20 bits back
    if (start)      repeats <= 1'b1;
    else if (check) repeats <= repeats && bits == window[19:16];

    // the first window against the 20 rotations of the pattern
    if (start) begin
      copy    <= window_next;
      turns   <= 5'd19;
      turning <= 1'b1;
      found   <= 1'b0;
    end else if (turning) begin
      copy    <= {copy[18:0], copy[19]};
      turns   <= turns - 5'd1;
      turning <= turns != 5'd0;
      found   <= found || copy == PATTERN;
    end

    clean <= repeats && found && !turning;
  end

endmodule
