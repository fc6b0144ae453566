// Unit testbench of the receive and transmit gearboxes with the primitive models
`timescale 1ns/1ps
module tb_gearbox;

  // MAC side: 250 MHz forwarded clock, data center aligned, one bit per edge
  logic       pad_clk = 1'b0, pad_on = 1'b1;
  logic [7:0] pad_data = '0;

  always begin
    #2.0;
    if (pad_on) pad_clk = !pad_clk;
  end

  // pair k sends bit k of a 16-bit Fibonacci LFSR stream, one bit per clock edge
  logic [15:0] lfsr = 16'hACE1;
  int          sent_count = 0;
  logic        sent_bits [8][$];

  always @(pad_clk) begin
    #1.0;
    for (int k = 0; k < 8; k++) begin
      pad_data[k] = lfsr[k] ^ lfsr[k + 8];
      sent_bits[k].push_back(pad_data[k]);
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    sent_count++;
  end

  logic            rx_eclk_stop = 1'b0, rx_div_reset = 1'b0;
  logic            rx_clk, activity;
  logic [7:0][3:0] lane_bits;

  rx_gearbox #(.BRIDGED(1'b1)) rx (
    .pad_clk, .pad_data, .eclk_stop(rx_eclk_stop), .div_reset(rx_div_reset),
    .delay_loadn(8'hFF), .delay_move(8'h00), .delay_direction(8'h00),
    .rx_clk, .lane_bits, .activity
  );

  logic received_bits [8][$];

  always @(posedge rx_clk)
    for (int k = 0; k < 8; k++)
      for (int b = 3; b >= 0; b--) received_bits[k].push_back(lane_bits[k][b]);

  // Switch side
  logic             pll_clk = 1'b0;
  logic             tx_eclk_stop = 1'b1, tx_div_reset = 1'b0;
  logic             tx_eclk, tx_clk;
  logic [1:0][31:0] tx_word = '0;
  logic             sw0_clk, sw1_clk;
  logic [7:0]       sw0_data, sw1_data;

  always #2.0 pll_clk = !pll_clk;

  tx_gearbox tx (
    .pll_clk, .eclk_stop(tx_eclk_stop), .div_reset(tx_div_reset), .eclk(tx_eclk), .tx_clk,
    .tx_word, .sw0_clk, .sw0_data, .sw1_clk, .sw1_data
  );

  // words from a counter, link 1 inverted
  logic [31:0] word_count = 32'h1234_5678;
  logic        sent_tx [2][8][$];

  always @(posedge tx_clk) begin
    word_count <= word_count * 32'd1103515245 + 32'd12345;
    tx_word    <= {~word_count, word_count};
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 8; k++)
        for (int b = 3; b >= 0; b--) sent_tx[l][k].push_back(l == 0 ? word_count[4*k+b] : !word_count[4*k+b]);
  end

  // The switch samples on both forwarded-clock edges. Every data change must
  // come half a bit (1 ns) after a clock edge, and so one before the next edge.
  logic    link_bits [2][8][$];
  realtime last_edge [2];
  real     worst_early = 10.0, worst_late = 0.0;

  task automatic data_change(input int l);
    real since;
    since = $realtime - last_edge[l];
    if ($realtime > 600.0) begin
      if (since < worst_early) worst_early = since;
      if (since > worst_late)  worst_late = since;
    end
  endtask

  task automatic sample(input int l);
    last_edge[l] = $realtime;
    for (int k = 0; k < 8; k++) link_bits[l][k].push_back(l == 0 ? sw0_data[k] : sw1_data[k]);
  endtask

  always @(sw0_data) data_change(0);
  always @(sw1_data) data_change(1);
  always @(sw0_clk) if ($realtime > 600.0) sample(0);
  always @(sw1_clk) if ($realtime > 600.0) sample(1);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // The received stream must contain a run of the sent stream at some offset,
  // with the first bit of every nibble in bit 3.
  function automatic int find_run(input logic got [$], input logic want [$], input int length);
    for (int start = 0; start + length <= got.size(); start++)
      for (int offset = 0; offset + length <= want.size(); offset++) begin
        int same = 0;
        while (same < length && got[start + same] === want[offset + same]) same++;
        if (same == length) return start;
      end
    return -1;
  endfunction

  int      edges_before;
  realtime stop_time;

  initial begin
    // receive start sequence as the monitor runs it
    #200;
    rx_eclk_stop = 1'b1;
    #80 rx_div_reset = 1'b1;
    #80 rx_div_reset = 1'b0;
    #80 rx_eclk_stop = 1'b0;
    #80;
    for (int k = 0; k < 8; k++) received_bits[k].delete();

    // transmit start sequence
    #40 tx_div_reset = 1'b1;
    #80 tx_div_reset = 1'b0;
    #80 tx_eclk_stop = 1'b0;

    #1500;
    for (int k = 0; k < 8; k++)
      if (find_run(received_bits[k], sent_bits[k], 64) < 0)
        fail($sformatf("receive pair %0d: sent bits not found in order, bit 3 first", k));

    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 8; k++)
        if (find_run(link_bits[l][k], sent_tx[l][k], 64) < 0)
          fail($sformatf("link %0d pair %0d: word bits not found in order, bit 4k+3 first", l, k));

    if (worst_early < 0.9 || worst_late > 1.1)
      fail($sformatf("data changes %0.3f to %0.3f ns after clock edges, expected 1 ns", worst_early, worst_late));

    // the activity toggle stops with the MAC clock and runs again without any reset
    edges_before = 0;
    pad_on = 1'b0;
    stop_time = $realtime;
    #200;
    fork
      begin
        @(activity);
        fail("activity toggled with the MAC clock stopped");
      end
      #500;
    join_any
    disable fork;
    pad_on = 1'b1;
    fork
      begin
        repeat (4) @(activity);
        edges_before = 4;
      end
      #500;
    join_any
    disable fork;
    if (edges_before != 4) fail("activity did not resume with the MAC clock");

    if (errors == 0) $display("PASS tb_gearbox");
    else             $display("FAIL tb_gearbox: %0d errors", errors);
    $finish;
  end

endmodule
