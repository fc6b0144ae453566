// Four port receivers of one MAC device and their eight FIFOs into core_clk
module rx_device
  import olt_pkg::*;
(
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic [7:0][3:0]     lane_bits,
  input  logic                fifo_wr_rst_n,
  input  logic [15:0]         align_dwell,
  output logic [3:0]          port_sync,

  input  logic                core_clk,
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
