// Four port receivers of one MAC device, their eight FIFOs into core_clk,
// and the delay training: tap engine, lane checkers and their crossings
module rx_device
  import olt_pkg::*;
#(
  parameter int DELAY_PRESET = 11
) (
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic [7:0][3:0]     lane_bits,
  input  logic                fifo_wr_rst_n,
  input  logic [15:0]         align_dwell,
  output logic [3:0]          port_sync,

  // delay training, core_clk side of the crossings
  input  logic [7:0][7:0]     rx_tap,
  input  logic [7:0]          sweep_mask,
  input  logic [15:0]         sweep_dwell,
  input  logic                sweep_toggle,
  output logic                result_toggle,
  output logic [7:0]          result_bits,
  input  logic                result_ack_toggle,
  output logic                sweep_end_toggle,

  // DELAYF controls, rx_clk
  output logic [7:0]          delay_loadn,
  output logic [7:0]          delay_move,
  output logic [7:0]          delay_direction,

  input  logic                core_clk,
  input  logic [6:0]          time_gray,
  input  logic                fifo_rd_rst_n,
  output logic [3:0]          hdr_valid,
  input  logic [3:0]          hdr_pop,
  output hdr_rec_t [3:0]      hdr_data,
  output logic [3:0]          pay_valid,
  input  logic [3:0]          pay_pop,
  output pay_word_t [3:0]     pay_data
);

  localparam logic [15:0] ALIGN_DWELL_RESET = 16'd16384;

  // resets
  logic port_rst_n, wr_rst_n;

  // The receivers are also held while the FIFO write side is in reset, so
  // no record is lost to a FIFO that ignores writes.
  reset_sync port_reset (.clk(rx_clk), .arst_n(rx_rst_n && fifo_wr_rst_n), .rst_n(port_rst_n));
  reset_sync fifo_reset (.clk(rx_clk), .arst_n(fifo_wr_rst_n), .rst_n(wr_rst_n));

  // Dwell crossing from core_clk. The value is quasi-static, so each bit
  // gets two flops and a sample is taken only when it repeats unchanged.
  (* async_reg = "true" *) logic [15:0] dwell_meta, dwell_sync;
  logic [15:0] dwell_seen, dwell;

  always_ff @(posedge rx_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      dwell_meta <= ALIGN_DWELL_RESET;
      dwell_sync <= ALIGN_DWELL_RESET;
      dwell_seen <= ALIGN_DWELL_RESET;
      dwell      <= ALIGN_DWELL_RESET;
    end else begin
      dwell_meta <= align_dwell;
      dwell_sync <= dwell_meta;
      dwell_seen <= dwell_sync;
      if (dwell_sync == dwell_seen) dwell <= dwell_seen;
    end

  // Tap and sweep field crossings from core_clk, taken when seen equal
  // twice as the dwell, each tap register on its own. No reset reaches
  // them, so the engine sees the registers soon after its reset ends.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [63:0] tap_meta = '0, tap_sync = '0;
  logic [63:0] tap_seen = '0, tap_value = '0;
  (* async_reg = "true" *) logic [23:0] sweep_meta = '0, sweep_sync = '0;
  logic [23:0] sweep_seen = '0, sweep_fields = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    tap_meta   <= rx_tap;
    tap_sync   <= tap_meta;
    tap_seen   <= tap_sync;
    for (int i = 0; i < 8; i++)
      if (tap_sync[8*i +: 8] == tap_seen[8*i +: 8]) tap_value[8*i +: 8] <= tap_seen[8*i +: 8];
    sweep_meta <= {sweep_dwell, sweep_mask};
    sweep_sync <= sweep_meta;
    sweep_seen <= sweep_sync;
    if (sweep_sync == sweep_seen) sweep_fields <= sweep_seen;
  end

  // Start, result and end handshakes. A start toggle is acted on four
  // cycles after it is seen, so the sweep fields have been taken by then.
  logic       start_sync, start_last, ack_sync, ack_last;
  logic [3:0] start_delay;
  logic       result_send, result_taken, sweep_done;
  logic [7:0] engine_bits;

  sync_bit start_meta (.clk(rx_clk), .rst_n(port_rst_n), .d(sweep_toggle), .q(start_sync));
  sync_bit ack_meta   (.clk(rx_clk), .rst_n(port_rst_n), .d(result_ack_toggle), .q(ack_sync));

  always_ff @(posedge rx_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      start_last       <= 1'b0;
      start_delay      <= '0;
      ack_last         <= 1'b0;
      result_toggle    <= 1'b0;
      sweep_end_toggle <= 1'b0;
    end else begin
      start_last  <= start_sync;
      start_delay <= {start_delay[2:0], start_sync != start_last};
      ack_last    <= ack_sync;
      if (result_send) result_toggle <= !result_toggle;
      if (sweep_done)  sweep_end_toggle <= !sweep_end_toggle;
    end

  assign result_taken = ack_sync != ack_last;
  assign result_bits  = engine_bits;

  // tap engine and lane checkers
  logic [3:0] hold, hold_ack;
  logic       check_start, check;
  logic [7:0] lane_clean;

  rx_tap_engine #(.PRESET(DELAY_PRESET)) engine (
    .clk            (rx_clk),
    .rst_n          (port_rst_n),
    .tap_value      (tap_value),
    .sweep_start    (start_delay[3]),
    .sweep_mask     (sweep_fields[7:0]),
    .sweep_dwell    (sweep_fields[23:8]),
    .delay_loadn,
    .delay_move,
    .delay_direction,
    .hold,
    .held           (hold_ack),
    .check_start,
    .check,
    .lane_clean,
    .result_send,
    .result_bits    (engine_bits),
    .result_taken,
    .sweep_done
  );

  for (genvar i = 0; i < 8; i++) begin : g_check
    rx_lane_check #(.PATTERN(i % 2 == 0 ? 20'hBA3E5 : 20'h6B105)) lane (
      .clk  (rx_clk),
      .bits (lane_bits[i]),
      .start(check_start),
      .check,
      .clean(lane_clean[i])
    );
  end

  // Core time, a Gray count of core_clk cycles, sampled every receive cycle.
  // A receive cycle is 0.8 core cycles, so the count steps in four of every
  // five samples, and where it steps places the core edge within a fifth of
  // a cycle. The fraction counts down by a fifth each cycle and predicts a
  // step whenever it is not zero. A step that comes unpredicted sets it to
  // 0, a predicted one that does not come to 4. After five cycles the count
  // and fraction lie within 2 ns below the sample's own time, at any ppm
  // offset of the MAC clock. A sample steps by one at most, so its low bit
  // tells whether it stepped.
  (* async_reg = "true" *) logic [6:0] time_gray_meta, time_gray_sync;
  logic [6:0] time_seen, time_count;
  logic       seen_last;
  logic [2:0] time_fraction;

  always_ff @(posedge rx_clk) begin
    time_gray_meta <= time_gray;
    time_gray_sync <= time_gray_meta;
    for (int i = 0; i < 7; i++) time_seen[i] <= ^(time_gray_sync >> i);
    seen_last  <= time_seen[0];
    time_count <= time_seen;
  end

  wire time_stepped = time_seen[0] != seen_last;
  wire step_due     = time_fraction != 3'd0;

  always_ff @(posedge rx_clk)
    if (time_stepped == step_due) time_fraction <= step_due ? time_fraction - 3'd1 : 3'd4;
    else                          time_fraction <= time_stepped ? 3'd0 : 3'd4;

  // ports
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic       hdr_wr, pay_wr;
    hdr_rec_t   hdr_rec;
    pay_word_t  pay_word;
    logic [9:0] hdr_level, pay_level;

    // the port keeps its own margin below full, so the full flags are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic       hdr_full, pay_full;
    /* verilator lint_on UNUSEDSIGNAL */

    rx_port port (
      .clk         (rx_clk),
      .rst_n       (port_rst_n),
      .lane0       (lane_bits[2*p]),
      .lane1       (lane_bits[2*p+1]),
      .align_dwell (dwell),
      .in_sync     (port_sync[p]),
      .hold        (hold[p]),
      .hold_ack    (hold_ack[p]),
      .stamp       (time_count),
      .fraction    (time_fraction),
      .hdr_wr      (hdr_wr),
      .hdr_rec     (hdr_rec),
      .hdr_level   (hdr_level),
      .pay_wr      (pay_wr),
      .pay_word    (pay_word),
      .pay_level   (pay_level)
    );

    async_fifo #(.WIDTH(36), .DEPTH(512), .STYLE("block"), .SPLIT_DECODE(1'b1)) hdr_fifo (
      .wr_clk   (rx_clk),
      .wr_rst_n (wr_rst_n),
      .wr_en    (hdr_wr),
      .wr_data  (hdr_rec),
      .wr_full  (hdr_full),
      .wr_level (hdr_level),
      .rd_clk   (core_clk),
      .rd_rst_n (fifo_rd_rst_n),
      .rd_en    (hdr_pop[p]),
      .rd_data  (hdr_data[p]),
      .rd_valid (hdr_valid[p])
    );

    async_fifo #(.WIDTH(36), .DEPTH(512), .STYLE("block"), .SPLIT_DECODE(1'b1)) pay_fifo (
      .wr_clk   (rx_clk),
      .wr_rst_n (wr_rst_n),
      .wr_en    (pay_wr),
      .wr_data  (pay_word),
      .wr_full  (pay_full),
      .wr_level (pay_level),
      .rd_clk   (core_clk),
      .rd_rst_n (fifo_rd_rst_n),
      .rd_en    (pay_pop[p]),
      .rd_data  (pay_data[p]),
      .rd_valid (pay_valid[p])
    );
  end

endmodule
