// Round-robin pick among requesters. The pointer follows the last winner a cycle
// late, which keeps the pick to one carry chain; callers never ask for the same
// winner in the cycle after it was taken. A preferred requester wins out of turn
// and leaves the pointer where it was, so the others keep their turns. The turn
// output names the requester that the pointer would pick among all that want
// the grant, also those that cannot take it in this cycle.
module core_rr_arbiter #(
  parameter int  N = 8,
  localparam int IW = $clog2(N)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [N-1:0]  req,
  input  logic          take,      // the pick is used this cycle
  input  logic [N-1:0]  prefer,    // one-hot or zero, from flops
  input  logic [N-1:0]  want,      // req and the requesters held back this cycle
  output logic [N-1:0]  grant,     // one-hot pick, zero when nothing requests
  output logic [N-1:0]  turn,
  output logic [IW-1:0] index
);

  logic [N-1:0] last, mask;    // mask holds the requesters above the last winner

  // masked requests first, then all
  logic [N-1:0] masked, pick_masked, pick_all, in_turn, preferred;
  logic         prefer_hit;
  assign masked      = req & mask;
  assign pick_masked = masked & ~(masked - 1'b1);
  assign pick_all    = req & ~(req - 1'b1);
  assign in_turn     = |masked ? pick_masked : pick_all;
  assign preferred   = req & prefer;
  assign prefer_hit  = |preferred;
  assign grant       = prefer_hit ? preferred : in_turn;

  logic [N-1:0] want_masked;
  assign want_masked = want & mask;
  assign turn        = |want_masked ? want_masked & ~(want_masked - 1'b1) : want & ~(want - 1'b1);

  always_comb begin
    index = '0;
    for (int i = 0; i < N; i++)
      if (grant[i]) index = IW'(i);
  end

  // The mask resets to zero, which picks exactly as all ones would. Bit 0 then
  // stays a constant, where a flop set by reset was merged across every
  // arbiter and routed over the die.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last <= '0;
      mask <= '0;
    end else begin
      if (take && |req && !prefer_hit) last <= in_turn;
      mask <= ~((last << 1) - 1'b1);
    end

endmodule
