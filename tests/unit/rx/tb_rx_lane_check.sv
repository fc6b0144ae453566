// Lane checker of the receive delay training against the lane check of the specification
`timescale 1ns / 1ps

module tb_rx_lane_check;

  localparam logic [19:0] PATTERN_0 = 20'hBA3E5, PATTERN_1 = 20'h6B105;

  localparam int CLEAN = 0, STUCK_0 = 1, STUCK_1 = 2, OPEN = 3, FLIP = 4, LATE = 5, PERIOD_2 = 6,
                 PERIOD_4 = 7, PERIOD_10 = 8, INVERTED = 9;

  logic       clk = 1'b0;
  logic [3:0] bits0 = '0, bits1 = '0;
  logic       start = 1'b0, check = 1'b0;
  logic       clean0, clean1;

  always #4 clk = ~clk;

  rx_lane_check #(.PATTERN(PATTERN_0)) lane0 (.clk, .bits(bits0), .start, .check, .clean(clean0));
  rx_lane_check #(.PATTERN(PATTERN_1)) lane1 (.clk, .bits(bits1), .start, .check, .clean(clean1));

  int errors = 0, cases = 0;

  // stream state: bit position since the start of the case, and its kind
  int kind = CLEAN, offset = 0, flip_at = -1, position = 0, lane = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic logic pattern_bit(input int l, input int i);
    return l ? PATTERN_1[19 - (i % 20)] : PATTERN_0[19 - (i % 20)];
  endfunction

  // The late bit: lane 1's one after five zeros, read as a zero in every period.
  function automatic logic stream_bit(input int l, input int i);
    int r = i + offset;
    case (kind)
      STUCK_0: return 1'b0;
      STUCK_1: return 1'b1;
      OPEN: begin
        random_state = random_state * 1664525 + 1013904223;
        return random_state[24];
      end
      FLIP: return pattern_bit(l, r) ^ (i == flip_at);
      LATE: return (l == 1 && r % 20 == 17) ? 1'b0 : pattern_bit(l, r);
      PERIOD_2: return r % 2 == 0;
      PERIOD_4: return (r % 4) >= 2;
      PERIOD_10: return pattern_bit(l, r % 10);
      INVERTED: return !pattern_bit(l, r);
      default: return pattern_bit(l, r);
    endcase
  endfunction

  // one word per cycle on both lanes, bit 3 the earliest
  always @(negedge clk)
    for (int b = 0; b < 4; b++) begin
      bits0[3 - b] = stream_bit(0, position + b);
      bits1[3 - b] = stream_bit(1, position + b);
    end
  always @(posedge clk) position <= position + 4;

  // A dwell: eight cycles to fill the window, a start, then the checked cycles.
  task automatic dwell(input int cycles, output logic [1:0] result);
    repeat (8) @(posedge clk);
    @(negedge clk) start = 1'b1;
    @(negedge clk) begin
      start = 1'b0;
      check = 1'b1;
    end
    repeat (cycles) @(negedge clk);
    check = 1'b0;
    repeat (3) @(negedge clk);
    result = {clean1, clean0};
  endtask

  task automatic expect_case(input string name, input int case_kind, input int case_offset, input int flip,
                             input logic [1:0] want, input logic [1:0] care);
    logic [1:0] result;
    kind = case_kind;
    offset = case_offset;
    flip_at = flip;
    @(posedge clk);
    dwell(40, result);
    cases++;
    if ((result & care) != (want & care)) begin
      errors++;
      $display("FAIL %s: clean lane 0 %b lane 1 %b, expected %b %b", name, result[0], result[1], want[0], want[1]);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);

    // a clean stream at every bit and nibble offset of the 20-bit period
    for (int r = 0; r < 20; r++) expect_case($sformatf("clean at offset %0d", r), CLEAN, r, -1, 2'b11, 2'b11);

    // streams that repeat every period but are no rotation
    expect_case("stuck at 0", STUCK_0, 0, -1, 2'b00, 2'b11);
    expect_case("stuck at 1", STUCK_1, 0, -1, 2'b00, 2'b11);
    expect_case("open lane", OPEN, 0, -1, 2'b00, 2'b11);
    expect_case("period 2", PERIOD_2, 0, -1, 2'b00, 2'b11);
    expect_case("period 4", PERIOD_4, 0, -1, 2'b00, 2'b11);
    expect_case("period 10", PERIOD_10, 0, -1, 2'b00, 2'b11);
    expect_case("inverted pattern", INVERTED, 3, -1, 2'b00, 2'b11);
    expect_case("late bit after five zeros on lane 1", LATE, 7, -1, 2'b01, 2'b11);

    // one flipped bit in the checked cycles, at several positions and offsets
    for (int i = 0; i < 8; i++)
      expect_case($sformatf("one flipped bit, %0d", i), FLIP, 5 * i, position + 4 * 8 + 4 * 12 + 7 * i, 2'b00, 2'b11);

    // a new dwell starts clean again
    expect_case("clean after a failed dwell", CLEAN, 11, -1, 2'b11, 2'b11);

    if (errors == 0) $display("PASSED %0d cases", cases);
    else $display("FAILED %0d of %0d cases", errors, cases);
    $finish;
  end

endmodule
