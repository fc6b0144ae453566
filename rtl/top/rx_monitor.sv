// Clock monitor and reset sequencer of one receive device.
// The device goes down on a lost clock (no activity edge for LOSS_CYCLES core
// cycles), a reset request or a core reset: receive logic into reset, flush
// handshake with the core, then the FIFO read side and after it the write side.
// It comes back once its clock runs, no request is held and the core has
// acknowledged the flush: edge-clock start sequence, FIFO write side, read side,
// receive logic, and finally the flush request is dropped.
module rx_monitor #(
  parameter int LOSS_CYCLES   = 64,
  parameter int STEP_CYCLES   = 8,
  parameter int RUN_EDGES     = 16,
  parameter int FLUSH_TIMEOUT = 65536,
  parameter int QUIET_CYCLES  = 8
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic activity,        // toggle from the divided receive clock, asynchronous
  input  logic request,         // reset request level, pulses already stretched
  input  logic core_hold,       // core reset in progress: go down and stay down
  input  logic dev_flush_ack,
  output logic dev_flush_req,
  output logic rx_rst_n,
  output logic fifo_wr_rst_n,
  output logic fifo_rd_rst_n,
  output logic eclk_stop,
  output logic div_reset,
  output logic clock_ok,
  output logic quiet,           // no activity edge for QUIET_CYCLES
  output logic down             // device held with its FIFOs in reset
);

  typedef enum logic [3:0] {
    S_RUN, S_FLUSH, S_READ_RESET, S_WRITE_RESET, S_HELD,
    S_STOP, S_DIVIDER_RESET, S_DIVIDER_RELEASE, S_START,
    S_WRITE_UP, S_READ_UP, S_RECEIVE_UP, S_RESUME
  } state_t;

  state_t state;

  // activity edges
  logic activity_sync, activity_last, edge_seen;

  sync_bit activity_meta (.clk(core_clk), .rst_n(rst_n), .d(activity), .q(activity_sync));

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) activity_last <= 1'b0;
    else        activity_last <= activity_sync;

  assign edge_seen = activity_sync != activity_last;

  // Gap and run counters. The clock is stopped on purpose during the start
  // sequence, so the gap count is frozen there.
  localparam int GAP_W = $clog2(LOSS_CYCLES + 1);
  localparam int RUN_W = $clog2(RUN_EDGES + 1);

  logic [GAP_W-1:0] gap;
  logic [RUN_W-1:0] run_edges;
  logic             lost, stable, starting;

  assign starting = state == S_STOP || state == S_DIVIDER_RESET || state == S_DIVIDER_RELEASE ||
                    state == S_START;
  assign lost     = gap == GAP_W'(LOSS_CYCLES);
  assign stable   = run_edges == RUN_W'(RUN_EDGES);

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      gap       <= GAP_W'(LOSS_CYCLES);
      run_edges <= '0;
    end else begin
      if (edge_seen || starting) gap <= '0;
      else if (!lost)            gap <= gap + 1'b1;

      if (lost)                          run_edges <= '0;
      else if (edge_seen && !stable)     run_edges <= run_edges + 1'b1;
    end

  assign clock_ok = stable && !lost;
  assign quiet    = gap >= GAP_W'(QUIET_CYCLES);

  // Request, core hold and the flush acknowledge are registered beside the
  // sequencer, because they come from the reset controller and the classifier
  // across the die. Any state reacts to a request in the cycle after it
  // arrives, and the way down is never abandoned, so a single-cycle request
  // still runs the whole sequence.
  logic request_seen, hold_seen, ack_seen, leave;

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      request_seen <= 1'b0;
      hold_seen    <= 1'b1;
      ack_seen     <= 1'b0;
    end else begin
      request_seen <= request;
      hold_seen    <= core_hold;
      ack_seen     <= dev_flush_ack;
    end

  assign leave = request_seen || hold_seen;

  // step timer and flush timeout
  localparam int STEP_W = $clog2(STEP_CYCLES + 1);
  localparam int WAIT_W = $clog2(FLUSH_TIMEOUT + 1);

  logic [STEP_W-1:0] step;
  logic [WAIT_W-1:0] wait_count;
  logic              step_done, flush_done;

  assign step_done = step == STEP_W'(STEP_CYCLES);

  // The flush handshake is only skipped for a core reset that the core does not
  // answer in time, because the core is reset right after anyway.
  assign flush_done = ack_seen || (hold_seen && wait_count == WAIT_W'(FLUSH_TIMEOUT));

  // sequencer. A request during recovery takes the device back down from
  // where it is: FIFO sides still in reset stay there, and once the read side
  // is out the core is asked to flush again. After the flush request has fallen
  // we wait for the acknowledge to fall before a new flush, because the
  // registered acknowledge of the last one would otherwise end it at once.
  state_t next;

  always_comb begin
    next = state;
    case (state)
      S_RUN:             if (leave || lost) next = S_FLUSH;
      S_FLUSH:           if (flush_done) next = S_READ_RESET;
      S_READ_RESET:      if (step_done) next = S_WRITE_RESET;
      S_WRITE_RESET:     if (step_done) next = S_HELD;
      S_HELD:            if (clock_ok && !request_seen && !hold_seen && ack_seen && step_done)
                           next = S_STOP;
      S_STOP:            if (leave) next = S_WRITE_RESET;
                         else if (step_done) next = S_DIVIDER_RESET;
      S_DIVIDER_RESET:   if (leave) next = S_WRITE_RESET;
                         else if (step_done) next = S_DIVIDER_RELEASE;
      S_DIVIDER_RELEASE: if (leave) next = S_WRITE_RESET;
                         else if (step_done) next = S_START;
      S_START:           if (leave) next = S_WRITE_RESET;
                         else if (step_done) next = S_WRITE_UP;
      S_WRITE_UP:        if (leave) next = S_WRITE_RESET;
                         else if (step_done) next = S_READ_UP;
      S_READ_UP:         if (leave) next = S_FLUSH;
                         else if (step_done) next = S_RECEIVE_UP;
      S_RECEIVE_UP:      if (leave) next = S_FLUSH;
                         else if (step_done) next = S_RESUME;
      S_RESUME:          if (!ack_seen && leave) next = S_FLUSH;
                         else if (!ack_seen) next = S_RUN;
      default:           next = S_FLUSH;
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      state      <= S_HELD;
      step       <= '0;
      wait_count <= '0;
    end else begin
      state <= next;

      if (next != state || step_done) step <= '0;
      else                            step <= step + 1'b1;

      if (state != S_FLUSH)                             wait_count <= '0;
      else if (wait_count != WAIT_W'(FLUSH_TIMEOUT))    wait_count <= wait_count + 1'b1;
    end

  // Outputs come from flops so that no reset glitches on a state change.
  // Bits: rx_rst_n, fifo_rd_rst_n, fifo_wr_rst_n, dev_flush_req, eclk_stop, div_reset, down
  logic [6:0] level;

  always_comb
    case (next)
      S_RUN:             level = 7'b1110_000;
      S_FLUSH:           level = 7'b0111_000;
      S_READ_RESET:      level = 7'b0011_000;
      S_WRITE_RESET:     level = 7'b0001_000;
      S_HELD:            level = 7'b0001_001;
      S_STOP:            level = 7'b0001_100;
      S_DIVIDER_RESET:   level = 7'b0001_110;
      S_DIVIDER_RELEASE: level = 7'b0001_100;
      S_START:           level = 7'b0001_000;
      S_WRITE_UP:        level = 7'b0011_000;
      S_READ_UP:         level = 7'b0111_000;
      S_RECEIVE_UP:      level = 7'b1111_000;
      S_RESUME:          level = 7'b1110_000;
      default:           level = 7'b0001_000;
    endcase

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) {rx_rst_n, fifo_rd_rst_n, fifo_wr_rst_n, dev_flush_req, eclk_stop, div_reset, down} <= 7'b0001_001;
    else        {rx_rst_n, fifo_rd_rst_n, fifo_wr_rst_n, dev_flush_req, eclk_stop, div_reset, down} <= level;

endmodule
