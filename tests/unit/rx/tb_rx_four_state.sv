// Four-state smoke run of rx_device in Icarus: no unknown control output after reset
`timescale 1ns / 1ps
module tb_rx_four_state;
  import olt_pkg::*;

  logic            rx_clk = 1'b0, core_clk = 1'b0;
  logic            rx_rst_n = 1'b0, fifo_wr_rst_n = 1'b0, fifo_rd_rst_n = 1'b0;
  logic [7:0][3:0] lane_bits = '0;
  logic [3:0]      port_sync, hdr_valid, pay_valid;
  hdr_rec_t [3:0]  hdr_data;
  pay_word_t [3:0] pay_data;
  logic            result_toggle, sweep_end_toggle;
  logic [7:0]      result_bits, delay_loadn, delay_move, delay_direction;

  rx_device dut (
    .rx_clk, .rx_rst_n, .lane_bits, .fifo_wr_rst_n, .align_dwell(16'd100), .port_sync,
    .core_clk, .time_gray(7'd0), .fifo_rd_rst_n, .hdr_valid, .hdr_pop(4'hf), .hdr_data,
    .pay_valid, .pay_pop(4'hf), .pay_data,
    .rx_tap('0), .sweep_mask(8'd0), .sweep_dwell(16'd0), .sweep_toggle(1'b0), .result_toggle,
    .result_bits, .result_ack_toggle(1'b0), .sweep_end_toggle, .delay_loadn, .delay_move, .delay_direction
  );

  always #4 rx_clk = ~rx_clk;
  always #5 core_clk = ~core_clk;
  always @(negedge rx_clk) lane_bits <= {$random, $random};

  // the release order of the receive monitor
  initial begin
    #100 fifo_wr_rst_n = 1'b1;
    #50  fifo_rd_rst_n = 1'b1;
    #50  rx_rst_n = 1'b1;
  end

  integer cycle;
  initial begin
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(posedge core_clk);
      #1;
      if (^{port_sync, hdr_valid, pay_valid, delay_loadn, delay_move, delay_direction,
            result_toggle, sweep_end_toggle} === 1'bx) begin
        $display("FAILED: unknown control output at %0t ns: sync %b hdr %b pay %b delay %b %b %b",
                 $time / 1000, port_sync, hdr_valid, pay_valid, delay_loadn, delay_move, delay_direction);
        $fatal(1, "four-state run");
      end
    end
    $display("PASSED: no unknown control output in %0d core cycles", cycle);
    $finish;
  end

endmodule
