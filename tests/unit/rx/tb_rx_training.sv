// Delay training of one device through its gearbox: untouched taps, a tap
// write, a sweep of two ports on the idle pattern, and a receive reset in
// mid-sweep that restores every moved pair
`timescale 1ns/1ps
module tb_rx_training;
  import olt_pkg::*;

  // MAC A: 250 MHz forwarded clock, GEM idle frames on every port, data
  // changing 1 ns after each clock edge and pair k a further 40 ps x k late
  localparam logic [39:0] IDLE = 40'hB6AB31E055;

  logic       pad_clk = 1'b0;
  logic [7:0] pad_send = '0, pad_data;
  int         bit_index = 0;

  always #2.0 pad_clk = !pad_clk;

  always @(pad_clk) begin
    #1.0;
    for (int p = 0; p < 4; p++) begin
      pad_send[2*p]     = IDLE[39 - 8 * (bit_index / 4 % 5) - bit_index % 4];
      pad_send[2*p + 1] = IDLE[35 - 8 * (bit_index / 4 % 5) - bit_index % 4];
    end
    bit_index = (bit_index + 1) % 20;
  end

  for (genvar k = 0; k < 8; k++) begin : g_skew
    assign #(0.04 * k) pad_data[k] = pad_send[k];
  end

  // gearbox and device
  logic            rx_clk, activity, core_clk = 1'b0;
  logic [7:0][3:0] lane_bits;
  logic [7:0]      loadn, move, direction;
  logic            rx_rst_n = 1'b0, fifo_rst_n = 1'b0;

  always #5.0 core_clk = !core_clk;

  rx_gearbox #(.BRIDGED(1'b0)) gear (
    .pad_clk, .pad_data, .delay_loadn(loadn), .delay_move(move), .delay_direction(direction),
    .eclk_stop(1'b0), .div_reset(1'b0), .rx_clk, .lane_bits, .activity
  );

  logic [7:0][7:0] rx_tap = '0;
  logic [7:0]      sweep_mask = '0, result_bits;
  logic [15:0]     sweep_dwell = '0;
  logic            sweep_toggle = 1'b0, result_toggle, result_ack_toggle = 1'b0, sweep_end_toggle;
  logic [3:0]      port_sync, hdr_valid, pay_valid;
  hdr_rec_t [3:0]  hdr_data;
  pay_word_t [3:0] pay_data;

  rx_device #(.DELAY_PRESET(11)) dut (
    .rx_clk, .rx_rst_n, .lane_bits, .fifo_wr_rst_n(fifo_rst_n), .align_dwell(16'd2000), .port_sync,
    .rx_tap, .sweep_mask, .sweep_dwell, .sweep_toggle, .result_toggle, .result_bits,
    .result_ack_toggle, .sweep_end_toggle, .delay_loadn(loadn), .delay_move(move),
    .delay_direction(direction), .core_clk, .time_gray(7'd0), .fifo_rd_rst_n(fifo_rst_n), .hdr_valid,
    .hdr_pop(4'hF), .hdr_data, .pay_valid, .pay_pop(4'hF), .pay_data
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // core side of the handshakes: results stored per tap, answered at once
  logic [2:0]  result_chain = '0, end_chain = '0;
  logic [7:0]  map [128];
  int          results = 0, ends = 0;

  always @(posedge core_clk) begin
    result_chain <= {result_chain[1:0], result_toggle};
    end_chain    <= {end_chain[1:0], sweep_end_toggle};
    if (result_chain[2] != result_chain[1]) begin
      map[results % 128] = result_bits;
      results++;
      result_ack_toggle <= !result_ack_toggle;
    end
    // the device side returns to zero in a reset, which is no end
    if (end_chain[2] != end_chain[1] && rx_rst_n) ends++;
  end

  // delay line activity and resync records per port
  int loads [8], moves [8], resyncs [4];

  // counted from the first reset release, since two-state flops start at zero
  always @(posedge rx_clk)
    for (int k = 0; k < 8; k++)
      if (!loadn[k] && fifo_rst_n) loads[k]++;

  for (genvar k = 0; k < 8; k++) begin : g_moves
    always @(negedge move[k]) if (fifo_rst_n) moves[k]++;
  end

  always @(posedge core_clk)
    for (int p = 0; p < 4; p++)
      if (hdr_valid[p] && hdr_data[p].kind == HDR_RESYNC) resyncs[p]++;

  function automatic int tap_of(input int k);
    case (k)
      0: return gear.g_delay[0].shift.tap;
      1: return gear.g_delay[1].shift.tap;
      2: return gear.g_delay[2].shift.tap;
      3: return gear.g_delay[3].shift.tap;
      4: return gear.g_delay[4].shift.tap;
      5: return gear.g_delay[5].shift.tap;
      6: return gear.g_delay[6].shift.tap;
      default: return gear.g_delay[7].shift.tap;
    endcase
  endfunction

  task automatic expect_taps(input int expected [8], input string when);
    for (int k = 0; k < 8; k++)
      if (tap_of(k) != expected[k]) fail($sformatf("%s: pair %0d at tap %0d, expected %0d", when, k, tap_of(k), expected[k]));
  endtask

  task automatic wait_sync(input logic [3:0] ports, input string when);
    for (int i = 0; i < 20000 && (port_sync & ports) != ports; i++) @(posedge core_clk);
    if ((port_sync & ports) != ports) fail($sformatf("%s: ports in SYNC %b", when, port_sync));
  endtask

  initial begin
    int earlier [8];
    string row;

    #200 fifo_rst_n = 1'b1;
    #100 rx_rst_n = 1'b1;

    // taps never written: every port reaches SYNC and no pair is touched
    wait_sync(4'hF, "untrained");
    #20000;
    for (int k = 0; k < 8; k++)
      if (loads[k] != 0 || moves[k] != 0) fail($sformatf("untrained pair %0d loaded %0d moved %0d", k, loads[k], moves[k]));
    expect_taps('{11, 11, 11, 11, 11, 11, 11, 11}, "untrained");
    for (int p = 0; p < 4; p++) if (resyncs[p] != 0) fail($sformatf("untrained port %0d wrote a resync", p));

    // a tap write moves its pair alone and holds its port once
    rx_tap[0] = 8'h80 | 8'd40;
    #10000;
    expect_taps('{40, 11, 11, 11, 11, 11, 11, 11}, "after the write of pair 0");
    if (resyncs[0] != 1 || resyncs[1] + resyncs[2] + resyncs[3] != 0)
      fail($sformatf("resync records after the write: %0d %0d %0d %0d", resyncs[0], resyncs[1], resyncs[2], resyncs[3]));
    if (dut.hold != 4'd0) fail("hold not released");
    wait_sync(4'hF, "after the write of pair 0");
    for (int k = 1; k < 8; k++) if (loads[k] != 0 || moves[k] != 0) fail($sformatf("pair %0d touched by the write of pair 0", k));

    // a sweep of ports 0 and 1
    for (int k = 0; k < 8; k++) earlier[k] = loads[k] + moves[k];
    sweep_mask  = 8'h0F;
    sweep_dwell = 16'd16;
    #100 sweep_toggle = 1'b1;
    wait (ends == 1);
    #2000;
    if (results != 128) fail($sformatf("%0d results", results));
    for (int k = 0; k < 8; k++) begin
      int clean;
      clean = 0;
      row = "";
      for (int t = 0; t < 128; t++) begin
        clean += map[t][k];
        row = {row, map[t][k] ? "1" : "."};
      end
      $display("pair %0d %s", k, row);
      if (k < 4 && clean < 100) fail($sformatf("swept pair %0d clean at %0d taps", k, clean));
      if (k >= 4 && clean != 0) fail($sformatf("pair %0d outside the sweep reads clean", k));
    end
    expect_taps('{40, 11, 11, 11, 11, 11, 11, 11}, "after the sweep");
    for (int k = 4; k < 8; k++) if (loads[k] + moves[k] != earlier[k]) fail($sformatf("pair %0d touched by the sweep", k));
    if (resyncs[2] + resyncs[3] != 0) fail("a port outside the sweep was held");
    wait_sync(4'hF, "after the sweep");

    // a receive reset in mid-sweep, then every moved pair is restored
    sweep_mask = 8'h0C;
    #100 sweep_toggle = 1'b0;
    wait (results == 160);
    rx_rst_n = 1'b0;
    #500 rx_rst_n = 1'b1;
    #20000;
    expect_taps('{40, 11, 11, 11, 11, 11, 11, 11}, "after a reset in mid-sweep");
    if (ends != 1) fail("an aborted sweep reported its end");
    wait_sync(4'hF, "after the reset");

    // writing zero returns the pair to its preset with a load alone
    earlier[0] = moves[0];
    rx_tap[0] = 8'h00;
    #10000;
    expect_taps('{11, 11, 11, 11, 11, 11, 11, 11}, "after zero is written");
    if (moves[0] != earlier[0]) fail("the return to the preset stepped the pair");

    if (errors == 0) $display("PASSED");
    else             $display("FAILED, %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAILED, time-out");
    $finish;
  end

endmodule
