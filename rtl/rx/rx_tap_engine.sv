// DELAYF tap engine of one receive device.
// Pairs whose RX_TAP value changed are applied in batches: their ports are
// held, the pairs are loaded to the preset and stepped to their taps with
// MOVE pulses, and after a settling time the holds are released. A sweep
// holds the ports of its pairs, steps the pairs from tap 0 to 127, collects
// the lane checks of every tap and ends with a batch that restores its pairs.
module rx_tap_engine #(
  parameter int PRESET = 11
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0][7:0] tap_value,        // {use, tap} per pair, taken when seen equal twice

  input  logic            sweep_start,
  input  logic [7:0]      sweep_mask,
  input  logic [15:0]     sweep_dwell,

  output logic [7:0]      delay_loadn,
  output logic [7:0]      delay_move,
  output logic [7:0]      delay_direction,

  output logic [3:0]      hold,
  input  logic [3:0]      held,

  output logic            check_start,
  output logic            check,
  input  logic [7:0]      lane_clean,

  output logic            result_send,      // result_bits valid and held until result_taken
  output logic [7:0]      result_bits,
  input  logic            result_taken,
  output logic            sweep_done
);

  localparam logic [6:0] PRESET_TAP = 7'(PRESET);
  localparam int         SETTLE     = 16;
  localparam int         LATENCY    = 22;     // last check cycle to a valid clean flag, dwell of 1

  typedef enum logic [3:0] {
    E_START, E_IDLE, E_BATCH, E_HOLD, E_LOAD, E_STEP, E_SETTLE, E_DWELL, E_COLLECT, E_RESULT, E_NEXT,
    E_RELEASE
  } state_t;

  state_t      state;
  logic [4:0]  timer;
  logic [15:0] dwell_left;
  logic [1:0]  phase;
  logic [7:0]  active, swept, stepping;
  logic        sweeping, measuring, restore, start_pending;
  logic [6:0]  sweep_tap;
  logic [15:0] dwell;

  // Applied values and moved flags start at zero in the configuration image
  // and no reset reaches them, so a trained pair is restored after any reset.
  /* verilator lint_off PROCASSINIT */
  logic [7:0][7:0] applied = '0;
  logic [7:0]      moved = '0;
  logic [7:0]      direction = '0;
  /* verilator lint_on PROCASSINIT */
  logic [7:0][6:0] steps;           // taps still to go in this stage
  logic [7:0]      down;            // this stage moves to less delay
  logic [7:0]      arrived;         // steps is zero

  // Changed pairs, the goal of each pair and its span from the preset are
  // registered, which keeps the register compare and the goal select out of
  // the step decision. They trail their inputs by one or two cycles, and
  // every state that reads them is entered later than that.
  logic [7:0]      changed, need, lower, at_preset;
  logic [7:0][6:0] goal, span;

  // Pair values are copied out before their bits are picked, for Icarus.
  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++) begin
      logic [7:0] value, last;
      value      = tap_value[i];
      last       = applied[i];
      changed[i] <= value != last || (restore && (value[7] || moved[i]));
      if (measuring)    goal[i] <= sweep_tap;
      else if (last[7]) goal[i] <= last[6:0];
      else              goal[i] <= PRESET_TAP;
    end

  // distance of each goal from the preset, loaded into the step counts
  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++) begin
      lower[i]     <= goal[i] < PRESET_TAP;
      at_preset[i] <= goal[i] == PRESET_TAP;
      span[i]  <= (goal[i] < PRESET_TAP) ? PRESET_TAP - goal[i] : goal[i] - PRESET_TAP;
    end

  always_comb
    for (int i = 0; i < 8; i++) need[i] = active[i] && !arrived[i];

  function automatic logic [3:0] ports_of(input logic [7:0] pairs);
    for (int p = 0; p < 4; p++) ports_of[p] = pairs[2*p] || pairs[2*p+1];
  endfunction

  wire timer_done = timer == 5'd0;

  // The acknowledges come from ports across the device, so their compare is
  // registered. Every entry to E_HOLD sets the timer to one, which skips the
  // compare of the hold before it.
  logic all_held;

  always_ff @(posedge clk) all_held <= (held & hold) == hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= E_START;
      timer         <= 5'd7;
      phase         <= 2'd0;
      active        <= '0;
      swept         <= '0;
      stepping      <= '0;
      sweeping      <= 1'b0;
      measuring     <= 1'b0;
      restore       <= 1'b1;
      start_pending <= 1'b0;
      sweep_tap     <= '0;
      dwell         <= '0;
      dwell_left    <= '0;
      hold          <= '0;
      delay_loadn   <= '1;
      delay_move    <= '0;
      check_start   <= 1'b0;
      check         <= 1'b0;
      result_send   <= 1'b0;
      result_bits   <= '0;
      sweep_done    <= 1'b0;
    end else begin
      check_start <= 1'b0;
      result_send <= 1'b0;
      sweep_done  <= 1'b0;
      if (!timer_done) timer <= timer - 5'd1;
      if (sweep_start && !sweeping) start_pending <= 1'b1;

      case (state)
        // the tap registers pass their synchronizer first
        E_START:
          if (timer_done) state <= E_IDLE;

        E_IDLE:
          if (start_pending) begin
            start_pending <= 1'b0;
            sweeping      <= 1'b1;
            measuring     <= 1'b1;
            swept         <= sweep_mask;
            active        <= sweep_mask;
            dwell         <= (sweep_dwell == 16'd0) ? 16'd1 : sweep_dwell;
            sweep_tap     <= '0;
            hold          <= ports_of(sweep_mask);
            timer         <= 5'd1;
            state         <= E_HOLD;
          end else if (|changed) begin
            state <= E_BATCH;
          end else begin
            restore <= 1'b0;
          end

        // A batch takes every changed pair, and at the end of a sweep its
        // swept pairs as well.
        E_BATCH: begin
          active    <= changed | (sweeping ? swept : 8'd0);
          hold      <= hold | ports_of(changed | (sweeping ? swept : 8'd0));
          restore   <= 1'b0;
          measuring <= 1'b0;
          timer     <= 5'd1;
          state     <= E_HOLD;
        end

        E_HOLD:
          if (timer_done && all_held) begin
            timer <= 5'd3;
            state <= E_LOAD;
          end

        // LOADN low for two cycles and high for two
        E_LOAD: begin
          delay_loadn <= (timer > 5'd1) ? ~active : '1;
          stepping <= '0;
          if (timer_done) begin
            delay_loadn <= '1;
            phase       <= 2'd0;
            state       <= E_STEP;
          end
        end

        // One tap per round of four cycles: DIRECTION is set, MOVE rises a
        // cycle later, stays high for two cycles and falls, and the position
        // follows the falling edge.
        E_STEP: begin
          phase <= phase + 2'd1;
          case (phase)
            2'd0:
              if (|need) begin
                stepping <= need;
              end else begin
                phase <= 2'd0;
                timer <= 5'(SETTLE - 1);
                state <= E_SETTLE;
              end
            2'd1:
              delay_move <= stepping;
            2'd3:
              delay_move <= '0;
            default: ;
          endcase
        end

        E_SETTLE:
          if (timer_done) begin
            if (measuring) begin
              check_start <= 1'b1;
              check       <= 1'b1;
              dwell_left  <= dwell - 16'd1;
              state       <= E_DWELL;
            end else begin
              state <= E_RELEASE;
            end
          end

        E_DWELL:
          if (dwell_left == 16'd0) begin
            check <= 1'b0;
            timer <= 5'(LATENCY);
            state <= E_COLLECT;
          end else begin
            dwell_left <= dwell_left - 16'd1;
          end

        E_COLLECT:
          if (timer_done) begin
            result_bits <= lane_clean & swept;
            result_send <= 1'b1;
            state       <= E_RESULT;
          end

        E_RESULT:
          if (result_taken) begin
            if (sweep_tap == 7'd127) begin
              state <= E_BATCH;
            end else begin
              sweep_tap <= sweep_tap + 7'd1;
              state     <= E_NEXT;
            end
          end

        // a cycle for the one-tap step counts of every swept pair
        E_NEXT: begin
          phase <= 2'd0;
          state <= E_STEP;
        end

        E_RELEASE: begin
          hold       <= '0;
          active     <= '0;
          sweeping   <= 1'b0;
          sweep_done <= sweeping;
          state      <= E_IDLE;
        end

        default: state <= E_IDLE;
      endcase
    end

  // Pair state. Steps are counted from the load, to the goal and then one a
  // tap in a sweep, so no move is blocked.
  wire take_batch = state == E_BATCH;
  wire next_tap   = state == E_NEXT;
  wire loading    = state == E_LOAD;
  wire turning    = state == E_STEP && phase == 2'd0;
  wire falling    = state == E_STEP && phase == 2'd3;

  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++) begin
      if (take_batch && (changed[i] || (sweeping && swept[i]))) applied[i] <= tap_value[i];
      if (turning && need[i]) direction[i] <= down[i];
      if (loading && active[i]) begin
        steps[i]   <= span[i];
        arrived[i] <= at_preset[i];
        down[i]    <= lower[i];
        moved[i]   <= 1'b0;
      end else if (next_tap && active[i]) begin
        steps[i]   <= 7'd1;
        arrived[i] <= 1'b0;
        down[i]    <= 1'b0;
      end else if (falling && stepping[i]) begin
        steps[i]   <= steps[i] - 7'd1;
        arrived[i] <= steps[i] == 7'd1;
        moved[i]   <= 1'b1;
      end
    end

  assign delay_direction = direction;

`ifndef SYNTHESIS
  // The goal, span and zero-count flags are registered copies, and the
  // all-held compare is a cycle old, so each is checked where it is used.
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      if (state == E_HOLD && timer_done && all_held)
        assert ((held & hold) == hold) else $error("hold released before the load, held %b hold %b", held, hold);
      for (int i = 0; i < 8; i++) begin
        logic [7:0] last;
        logic [6:0] want_goal;
        last      = applied[i];
        want_goal = measuring ? sweep_tap : last[7] ? last[6:0] : PRESET_TAP;
        if (loading && active[i])
          assert (goal[i] == want_goal && lower[i] == (want_goal < PRESET_TAP) && at_preset[i] == (want_goal == PRESET_TAP) &&
                  span[i] == (lower[i] ? PRESET_TAP - want_goal : want_goal - PRESET_TAP))
            else $error("pair %0d loads goal %0d span %0d, %0d expected", i, goal[i], span[i], want_goal);
        if (state == E_STEP && active[i])
          assert (arrived[i] == (steps[i] == 7'd0)) else $error("pair %0d arrived %0d at %0d steps", i, arrived[i], steps[i]);
      end
    end
`endif

endmodule
