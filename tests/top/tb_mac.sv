// PON MAC device model: forwarded 250 MHz clock and 8 data pairs, center aligned
`timescale 1ps / 1ps

module tb_mac #(
  parameter int DEVICE = 0
) (
  output logic       clk_pin,
  output logic [7:0] data_pin
);

  import "DPI-C" function int tb_port_byte(input int port, input longint time_ps);
  import "DPI-C" function int tb_port_unit_end(input int port);

  real    ppm = 0.0;
  bit     running = 1'b1;
  longint restart_shift_ps = 0;
  longint stopped_at_ps = -1;

  // Lane skew per port in whole nibbles: 0 in step, 1 lane 1 one nibble
  // late, -1 one nibble early, 2 two nibbles late (no candidate fits)
  int lane1_skew [4] = '{0, 0, 0, 0};

  // The simulation primitives give the FPGA clock path no insertion delay,
  // while the preset DELAYF taps (11 and 29 taps of 25 ps) match the real one.
  // With the eye model on we put that delay on the clock pin, so a clock
  // centered at the pins samples the middle of the bit at the preset. Without
  // it the clock keeps its old place, which samples the same bits 275 and
  // 725 ps earlier. Moving it would move the receive clocks against the core
  // clock, and the reset scenarios would then lose other fragments.
  localparam int INSERTION_PS = DEVICE ? 725 : 275;

  // Eye of every data pair: a skew of its own and uniform jitter of up to
  // jitter_ps either way on every data edge, both moving the data against the
  // clock. base_ps delays data and clock alike, so that a data edge moved
  // early is still in the future. Any of them turns the eye model on. Set
  // base_ps and jitter_ps before the first edge; skews may change at any time
  // by less than a bit.
  int skew_ps [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int jitter_ps = 0;
  int base_ps = 0;

  // Cleared, the clock keeps its release 1.1 place with the eye model on, to
  // show what the old sampling point gives under jitter.
  bit insertion_on = 1'b1;
  longint unsigned jitter_state;

  // idle-only mode per port, taken at a frame boundary and left after a whole idle frame
  localparam logic [7:0] IDLE_BYTES [5] = '{8'hB6, 8'hAB, 8'h31, 8'hE0, 8'h55};
  bit idle_only [4] = '{0, 0, 0, 0};
  bit idle_now [4] = '{0, 0, 0, 0};
  int idle_pos [4] = '{0, 0, 0, 0};

  // Edge times are kept as reals and rounded per edge, so a 200 ppm offset
  // accumulates instead of vanishing in the 1 ps rounding.
  real next_ps;

  function automatic real bit_ps();
    return 2000.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic wait_until(input real target);
    longint t = longint'(target);
    if (t > $time) #(t - $time);
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  task automatic restart(input longint shift_ps);
    restart_shift_ps = shift_ps;
    running = 1'b1;
  endtask

  // Moves every later edge by shift_ps, later when positive, by running
  // step_ppm off its own rate for as long as that takes. The shift lands to
  // within a fraction of a picosecond, because the rate changes per half bit.
  task automatic slew(input real shift_ps, input real step_ppm);
    real base = ppm;
    real period, moved;
    if (shift_ps == 0.0 || step_ppm <= 0.0) return;
    ppm = shift_ps > 0.0 ? base - step_ppm : base + step_ppm;
    period = bit_ps();
    moved = period - 2000.0 / (1.0 + base * 1.0e-6);
    #(longint'(shift_ps / moved * period));
    ppm = base;
  endtask

  function automatic bit eye_model();
    if (base_ps != 0 || jitter_ps != 0) return 1'b1;
    foreach (skew_ps[k])
      if (skew_ps[k] != 0) return 1'b1;
    return 1'b0;
  endfunction

  // xorshift64*, seeded from the run seed, so the scenario's own random numbers stay as they were
  function automatic int jitter_draw();
    longint unsigned x = jitter_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    jitter_state = x;
    x = x * 64'h2545F4914F6CDD1D;
    return int'((x >> 33) % longint'(2 * jitter_ps + 1)) - jitter_ps;
  endfunction

  task automatic drive_pair(input int k, input logic value, input longint delay_ps);
    fork
      begin
        #(delay_ps);
        data_pin[k] = value;
      end
    join_none
  endtask

  task automatic drive_clock(input logic value, input longint delay_ps);
    fork
      begin
        #(delay_ps);
        clk_pin = value;
      end
    join_none
  endtask

  function automatic logic [7:0] next_byte(input int p);
    logic [7:0] value;
    if (idle_now[p] && !idle_only[p] && idle_pos[p] == 0) idle_now[p] = 1'b0;
    if (!idle_now[p] && idle_only[p] && tb_port_unit_end(4 * DEVICE + p) != 0) begin
      idle_now[p] = 1'b1;
      idle_pos[p] = 0;
    end
    if (!idle_now[p]) return 8'(tb_port_byte(4 * DEVICE + p, $time));
    value = IDLE_BYTES[idle_pos[p]];
    idle_pos[p] = (idle_pos[p] + 1) % 5;
    return value;
  endfunction

  // the last three bytes of each port, newest first
  logic [7:0] port_byte [4][3];
  logic [7:0] lane0_byte [4], lane1_byte [4];
  logic [7:0] pair_bit, pair_last;
  logic       clock_level;
  bit         eye_on;

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    jitter_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 8) ^ longint'(DEVICE + 1);

    clk_pin  = 1'b0;
    data_pin = '0;
    pair_last = '0;
    clock_level = 1'b0;
    #(1000 + 313 * DEVICE);
    next_ps = $realtime;

    forever begin
      for (int p = 0; p < 4; p++) begin
        port_byte[p][2] = port_byte[p][1];
        port_byte[p][1] = port_byte[p][0];
        port_byte[p][0] = next_byte(p);
        lane0_byte[p] = port_byte[p][lane1_skew[p] < 0 ? 1 : 0];
        lane1_byte[p] = port_byte[p][lane1_skew[p] > 0 ? lane1_skew[p] : 0];
      end

      // lane 0 carries the high nibble, lane 1 the low one, bit 3 first
      for (int b = 3; b >= 0; b--) begin
        if (!running) begin
          stopped_at_ps = $time;
          wait (running);
          next_ps = $realtime + real'(restart_shift_ps);
          wait_until(next_ps);
        end
        for (int p = 0; p < 4; p++) begin
          pair_bit[2*p]   = lane0_byte[p][4+b];
          pair_bit[2*p+1] = lane1_byte[p][b];
        end
        eye_on = eye_model();
        if (!eye_on) begin
          data_pin = pair_bit;
        end else begin
          for (int k = 0; k < 8; k++)
            if (pair_bit[k] != pair_last[k])
              drive_pair(k, pair_bit[k], longint'(base_ps + skew_ps[k] + (jitter_ps > 0 ? jitter_draw() : 0)));
        end
        pair_last = pair_bit;

        clock_level = ~clock_level;
        next_ps += bit_ps() / 2.0;
        if (!eye_on) begin
          wait_until(next_ps);
          clk_pin = clock_level;
        end else begin
          wait_until(next_ps);
          drive_clock(clock_level, longint'((insertion_on ? INSERTION_PS : 0) + base_ps));
        end
        next_ps += bit_ps() / 2.0;
        wait_until(next_ps);
      end
    end
  end

endmodule
