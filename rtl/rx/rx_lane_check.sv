// Idle pattern check of one receive lane during a sweep dwell.
// Every cycle the last 20 bits of the lane form a window, and the lane stays
// clean while every checked window is one of the 20 rotations of its
// pattern. The first PREFIX bits of a rotation name it, so one lookup and one
// compare of the remaining bits decide a window. The result of a dwell is
// valid three cycles after its last check cycle.
module rx_lane_check #(
  parameter logic [19:0] PATTERN = 20'hBA3E5
) (
  input  logic       clk,
  input  logic [3:0] bits,          // bit 3 earliest
  input  logic       start,         // a new dwell begins, clean again
  input  logic       check,         // the window ending with this cycle's bits counts
  output logic       clean
);

  // rotation r in bits 20r + 19 to 20r, kept flat for Icarus
  typedef logic [399:0] rotations_t;

  function automatic rotations_t rotations(input logic [19:0] pattern);
    rotations_t table_out;
    table_out = '0;
    for (int r = 0; r < 20; r++)
      table_out[20*r +: 20] = (r == 0) ? pattern : ((pattern << r) | (pattern >> (20 - r)));
    return table_out;
  endfunction

  // shortest prefix that tells the rotations apart
  function automatic int prefix_bits(input rotations_t table_in);
    int width;
    width = 20;
    for (int k = 19; k >= 1; k--) begin
      logic distinct;
      distinct = 1'b1;
      for (int i = 0; i < 20; i++)
        for (int j = i + 1; j < 20; j++)
          if ((table_in[20*i +: 20] >> (20 - k)) == (table_in[20*j +: 20] >> (20 - k))) distinct = 1'b0;
      if (distinct) width = k;
    end
    return width;
  endfunction

  localparam rotations_t ROTATION = rotations(PATTERN);
  localparam int         PREFIX   = prefix_bits(ROTATION);

  logic [19:0] window;
  logic        known, window_ok, check_q, check_qq, start_q, start_qq;
  logic [19-PREFIX:0] rest;

  always_ff @(posedge clk) begin
    window  <= {window[15:0], bits};
    check_q <= check;
    start_q <= start;
  end

  // Prefixes are distinct, so at most one rotation matches and the rest of
  // the window can be ORed together.
  always_comb begin
    known = 1'b0;
    rest  = '0;
    for (int r = 0; r < 20; r++)
      if (window[19 -: PREFIX] == ROTATION[20*r + 19 -: PREFIX]) begin
        known = 1'b1;
        rest  = rest | ROTATION[20*r +: 20-PREFIX];
      end
  end

  always_ff @(posedge clk) begin
    window_ok <= known && window[19-PREFIX:0] == rest;
    check_qq  <= check_q;
    start_qq  <= start_q;
    clean     <= (start_qq || clean) && (!check_qq || window_ok);
  end

endmodule
