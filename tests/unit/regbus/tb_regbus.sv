// Register bus unit testbench with stub units behind the four register ports
`timescale 1ns / 1ps

module tb_regbus;
  import regbus_pkg::*;

  logic core_clk = 1'b0;
  always #5 core_clk = ~core_clk;

  logic             board_rst_n = 1'b0, sys_rst_n;
  logic             spi_sclk, spi_cs_n, spi_mosi, spi_miso, miso_pin;
  logic [3:0]       cfg_req, cfg_ack = '0;
  logic             cfg_we;
  logic [15:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata = '0;
  logic [4:0]       reset_level, reset_pulse_mask;
  logic             reset_pulse;
  logic [15:0]      reset_pulse_cycles, align_dwell;
  logic [31:0]      age_tick;
  logic [6:0]       age_limit;
  logic [1:0]       ecc_inject;
  logic             pll_t_lock = 1'b0, pll_a_lock = 1'b0, init_done = 1'b0;
  logic [7:0]       port_sync = '0, irq_source;
  logic [7:0]       irq_strobe = '0;
  bit               event_on_clear = 1'b0;
  logic [1:0]       mac_clock = '0, link_trained = '0, pause = '0;
  logic [11:0]      free_cells = '0;
  logic             irq_n;
  logic [1:0]       rx_up = '0;
  logic [15:0][7:0] rx_tap;
  logic [1:0][7:0]  sweep_mask, result_bits = '0;
  logic [1:0][15:0] sweep_dwell;
  logic [1:0]       sweep_toggle, result_toggle = '0, result_ack_toggle, sweep_end_toggle = '0;

  // The board reset of the register bus includes both PLL locks, as at the top level.
  reset_sync sys_reset (.clk(core_clk), .arst_n(board_rst_n && pll_t_lock && pll_a_lock), .rst_n(sys_rst_n));

  spi_regbus dut (.*);

  // Source 0 can be made to fire in exactly the cycle of a write-one-to-clear.
  assign irq_source = irq_strobe | {7'd0, event_on_clear && dut.write_irq_status};

  // Pad and board delay on MISO, an assumed figure
  assign #8 miso_pin = spi_miso;

  spi_master #(.HALF_PERIOD_NS(50.0)) master (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (miso_pin)
  );

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("%t ERROR %s", $time, msg);
  endtask

  // Stub units: a register file each, an answer after a set latency, and no
  // answer at all while in reset
  logic [31:0] stub_mem [4][65536];
  int          stub_latency [4] = '{2, 5, 3, 4};
  bit          stub_in_reset [4];
  int          stub_requests [4];
  int          stub_timer [4];
  logic [15:0] stub_addr [4];

  for (genvar u = 0; u < 4; u++) begin : stub
    always @(posedge core_clk) begin
      cfg_ack[u] <= 1'b0;
      if (cfg_req[u] && !stub_in_reset[u]) begin
        stub_requests[u]++;
        stub_addr[u] = cfg_addr;
        if (cfg_we) stub_mem[u][cfg_addr] = cfg_wdata;
        stub_timer[u] = stub_latency[u];
      end else if (stub_timer[u] != 0) begin
        stub_timer[u] = stub_timer[u] - 1;
        if (stub_timer[u] == 0) begin
          cfg_ack[u]   <= 1'b1;
          cfg_rdata[u] <= stub_mem[u][stub_addr[u]];
        end
      end
    end
  end

  // Receive devices: each answers a sweep start with 128 tap results, one per
  // acknowledge and 60 cycles apart, and then the end toggle. Their side returns to zero while
  // the device is down.
  logic [1:0] start_last = '0, ack_last = '0, device_busy = '0;
  int         device_tap [2], device_wait [2];
  int         results_sent [2];

  function automatic logic [7:0] map_bits(input int device, input int tap);
    return 8'((tap * 7 + device * 3 + 1) ^ (tap >> 3));
  endfunction

  always @(posedge core_clk)
    for (int d = 0; d < 2; d++)
      if (!rx_up[d]) begin
        start_last[d]       <= 1'b0;
        ack_last[d]         <= 1'b0;
        result_toggle[d]    <= 1'b0;
        sweep_end_toggle[d] <= 1'b0;
        device_busy[d]      <= 1'b0;
      end else if (!device_busy[d] && sweep_toggle[d] != start_last[d]) begin
        start_last[d]    <= sweep_toggle[d];
        device_busy[d]   <= 1'b1;
        device_tap[d]    = 0;
        result_bits[d]   <= map_bits(d, 0) & sweep_mask[d];
        result_toggle[d] <= !result_toggle[d];
        results_sent[d]++;
      end else if (device_busy[d] && result_ack_toggle[d] != ack_last[d] && device_wait[d] < 60) begin
        device_wait[d]++;
      end else if (device_busy[d] && result_ack_toggle[d] != ack_last[d]) begin
        device_wait[d] = 0;
        ack_last[d] <= result_ack_toggle[d];
        if (device_tap[d] == 127) begin
          device_busy[d]      <= 1'b0;
          sweep_end_toggle[d] <= !sweep_end_toggle[d];
        end else begin
          device_tap[d]++;
          result_bits[d]   <= map_bits(d, device_tap[d]) & sweep_mask[d];
          result_toggle[d] <= !result_toggle[d];
          results_sent[d]++;
        end
      end

  task automatic expect_map(input int device, input logic [7:0] mask, input bit valid);
    for (int t = 0; t < 128; t += 9)
      expect_read(16'h0200 + 16'(128 * device + t), STATUS_VALID, valid ? {24'd0, map_bits(device, t) & mask} : 32'd0);
    expect_read(16'h0200 + 16'(128 * device + 127), STATUS_VALID,
                valid ? {24'd0, map_bits(device, 127) & mask} : 32'd0);
  endtask

  // One-cycle outputs
  int inject_cycles = 0, pulse_count = 0;

  always @(posedge core_clk) begin
    if (ecc_inject != 0) inject_cycles++;
    if (reset_pulse) pulse_count++;
  end

  task automatic expect_read(input logic [15:0] addr, input logic [7:0] status, input logic [31:0] data);
    logic [7:0]  got_status;
    logic [31:0] got_data;
    #($urandom % 10000 * 0.001);
    master.read(addr, got_status, got_data);
    if (got_status !== status || got_data !== data)
      fail($sformatf("read %h gave status %h data %h, expected %h %h", addr, got_status, got_data, status, data));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    #($urandom % 10000 * 0.001);
    master.write(addr, data);
    repeat (80) @(posedge core_clk);
  endtask

  initial begin
    int count_before [4];

    repeat (5) @(posedge core_clk);
    pll_t_lock  = 1'b1;
    pll_a_lock  = 1'b1;
    board_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    // The first lock after configuration is not a loss of lock
    expect_read(16'h0005, STATUS_VALID, 32'd0);

    // Global registers
    expect_read(16'h0000, STATUS_VALID, 32'h4F4C5431);
    expect_read(16'h0001, STATUS_VALID, 32'h0001_0600);
    expect_read(16'h0010, STATUS_VALID, 32'd16384);
    expect_read(16'h0011, STATUS_VALID, 32'd100000);
    expect_read(16'h0012, STATUS_VALID, 32'd20);
    write(16'h0010, 32'd1000);
    expect_read(16'h0010, STATUS_VALID, 32'd1000);
    if (align_dwell != 16'd1000) fail("align_dwell output");
    write(16'h0011, 32'd12345);
    if (age_tick != 32'd12345) fail("age_tick output");
    write(16'h0012, 32'd0);
    expect_read(16'h0012, STATUS_VALID, 32'd1);
    write(16'h0012, 32'd127);
    if (age_limit != 7'd127) fail("age_limit output");
    write(16'h0002, 32'h15);
    if (reset_level != 5'h15) fail("reset_level output");
    expect_read(16'h0002, STATUS_VALID, 32'h15);
    write(16'h0002, 32'h0);
    write(16'h0003, {16'd500, 11'd0, 5'h04});
    if (pulse_count != 1 || reset_pulse_mask != 5'h04 || reset_pulse_cycles != 16'd500) fail("reset pulse request");
    write(16'h0015, 32'h2);
    write(16'h0015, 32'h1);
    if (inject_cycles != 2) fail($sformatf("ECC inject was high for %0d cycles", inject_cycles));
    expect_read(16'h0015, STATUS_VALID, 32'h0);

    // Status inputs
    init_done    = 1'b1;
    port_sync    = 8'hA5;
    mac_clock    = 2'b10;
    link_trained = 2'b01;
    pause        = 2'b10;
    free_cells   = 12'd1234;
    repeat (5) @(posedge core_clk);
    expect_read(16'h0004, STATUS_VALID, {15'd0, 2'b10, 2'b01, 2'b10, 8'hA5, 1'b1, 1'b1, 1'b1});
    expect_read(16'h0014, STATUS_VALID, 32'd1234);

    // Decode to the units, with one burst
    write(16'h1234, 32'hC0DE_0001);
    expect_read(16'h1234, STATUS_VALID, 32'hC0DE_0001);
    if (stub_mem[UNIT_CORE][16'h1234] != 32'hC0DE_0001) fail("context table write");
    write(16'h0013, 32'd77);
    if (stub_mem[UNIT_ADM][16'h0013] != 32'd77) fail("RESERVE write");
    expect_read(16'h0013, STATUS_VALID, 32'd77);
    for (int u = 0; u < 4; u++) count_before[u] = stub_requests[u];
    write(16'h0016, 32'hFFFF_F12C);
    if (stub_mem[UNIT_ADM][16'h0016] != 32'hFFFF_F12C) fail("EXPRESS_HEADROOM write");
    expect_read(16'h0016, STATUS_VALID, 32'hFFFF_F12C);
    for (int u = 0; u < 4; u++)
      if (stub_requests[u] != count_before[u] + (u == UNIT_ADM ? 2 : 0)) fail("EXPRESS_HEADROOM reached another unit");
    write(16'h1A07, 32'h0BAD_F00D);
    expect_read(16'h1A07, STATUS_VALID, 32'h0BAD_F00D);
    write(16'h0150, 32'd9);
    expect_read(16'h0150, STATUS_VALID, 32'd9);
    write(16'h4321, 32'd10);
    expect_read(16'h4321, STATUS_VALID, 32'd10);
    for (int i = 0; i < 4; i++) master.burst[i] = 32'h1100_0000 + i;
    master.write_burst(16'h1100, 4);
    repeat (80) @(posedge core_clk);
    for (int i = 0; i < 4; i++)
      if (stub_mem[UNIT_CORE][16'h1100 + i] != 32'h1100_0000 + i) fail($sformatf("burst word %0d", i));
    write(16'h1C05, 32'd1518);
    if (stub_mem[UNIT_CORE][16'h1C05] !== 32'd1518) fail("maximum frame length write");
    write(16'h2003, 32'd6);
    if (stub_mem[UNIT_STATS][16'h2003] !== 32'd6) fail("oversize counter write");
    expect_read(16'h1E00, STATUS_VALID, 32'd0);
    expect_read(16'h2400, STATUS_VALID, 32'd0);

    // T-CONT words go to admission and egress, and reads come from egress alone
    stub_latency[UNIT_EGRESS] = 40;
    write(16'h1805, 32'h0004_8123);
    if (stub_mem[UNIT_ADM][16'h1805] != 32'h0004_8123 || stub_mem[UNIT_EGRESS][16'h1805] != 32'h0004_8123)
      fail("T-CONT write did not reach both copies");
    for (int u = 0; u < 4; u++) count_before[u] = stub_requests[u];
    expect_read(16'h1805, STATUS_VALID, 32'h0004_8123);
    if (stub_requests[UNIT_ADM] != count_before[UNIT_ADM]) fail("T-CONT read went to admission");
    expect_read(16'h0007, STATUS_VALID, 32'd0);
    stub_latency[UNIT_EGRESS] = 3;

    // Refused while the datapath initializes
    write(16'h0006, 32'h1);
    init_done = 1'b0;
    repeat (5) @(posedge core_clk);
    for (int u = 0; u < 4; u++) count_before[u] = stub_requests[u];
    expect_read(16'h1234, STATUS_REFUSED, 32'd0);
    write(16'h1234, 32'h5555_5555);
    for (int u = 0; u < 4; u++) if (stub_requests[u] != count_before[u]) fail("refused access reached a unit");
    expect_read(16'h0007, STATUS_VALID, {16'h1234, 12'd0, 4'b0101});
    if (irq_n !== 1'b0) fail("access error raised no interrupt");
    write(16'h0005, 32'hFFFF);
    write(16'h0007, 32'hF);
    if (irq_n !== 1'b1) fail("interrupt not cleared");
    init_done = 1'b1;
    repeat (5) @(posedge core_clk);
    write(16'h0005, 32'hFFFF);

    // RESERVE and EXPRESS_HEADROOM sit in admission and are refused with it
    write(16'h0002, 32'h10);
    for (int u = 0; u < 4; u++) count_before[u] = stub_requests[u];
    expect_read(16'h0016, STATUS_REFUSED, 32'd0);
    write(16'h0016, 32'd5);
    expect_read(16'h0013, STATUS_REFUSED, 32'd0);
    for (int u = 0; u < 4; u++) if (stub_requests[u] != count_before[u]) fail("refused access reached a unit");
    expect_read(16'h0007, STATUS_VALID, {16'h0013, 12'd0, 4'b0101});
    write(16'h0002, 32'h0);
    expect_read(16'h0016, STATUS_VALID, 32'hFFFF_F12C);
    write(16'h0007, 32'hF);
    write(16'h0005, 32'hFFFF);

    // Time-out: no answer within the bound, then a late one that is dropped
    stub_latency[UNIT_STATS] = 150;
    expect_read(16'h0150, STATUS_TIMEOUT, 32'd0);
    expect_read(16'h0151, STATUS_TIMEOUT, 32'd0);
    repeat (200) @(posedge core_clk);
    stub_latency[UNIT_STATS] = 4;
    expect_read(16'h0150, STATUS_VALID, 32'd9);
    write(16'h0007, 32'hF);

    // Unit in reset: it never answers, so the access times out
    stub_in_reset[UNIT_CORE] = 1;
    expect_read(16'h1234, STATUS_TIMEOUT, 32'd0);
    stub_in_reset[UNIT_CORE] = 0;
    init_done = 1'b0;
    repeat (5) @(posedge core_clk);
    init_done = 1'b1;
    repeat (5) @(posedge core_clk);
    write(16'h0005, 32'hFFFF);
    expect_read(16'h1234, STATUS_VALID, 32'hC0DE_0001);

    // Interrupt sources, and an event in the same cycle as its clear stays set
    write(16'h0007, 32'hF);
    write(16'h0006, 32'hFFFF);
    expect_read(16'h0005, STATUS_VALID, 32'd0);
    mac_clock = 2'b00;
    repeat (5) @(posedge core_clk);
    expect_read(16'h0005, STATUS_VALID, 32'h0004);
    @(posedge core_clk);
    irq_strobe[3] <= 1'b1;
    @(posedge core_clk);
    irq_strobe[3] <= 1'b0;
    expect_read(16'h0005, STATUS_VALID, 32'h0804);
    event_on_clear = 1'b1;
    write(16'h0005, 32'h0904);
    event_on_clear = 1'b0;
    expect_read(16'h0005, STATUS_VALID, 32'h0100);
    if (irq_n !== 1'b0) fail("masked-in source gave no interrupt");
    write(16'h0005, 32'h0100);
    if (irq_n !== 1'b1) fail("interrupt stuck");

    // Tap registers: zero after configuration, read back, reach the devices
    write(16'h0005, 32'hFFFF);
    for (int n = 0; n < 16; n++) expect_read(16'h0020 + 16'(n), STATUS_VALID, 32'd0);
    for (int n = 0; n < 16; n++) write(16'h0020 + 16'(n), 32'hFFFF_FF00 | 32'(n * 9 + 5));
    for (int n = 0; n < 16; n++) begin
      expect_read(16'h0020 + 16'(n), STATUS_VALID, {24'd0, 8'(n * 9 + 5)});
      if (rx_tap[n] !== 8'(n * 9 + 5)) fail($sformatf("rx_tap[%0d] output %h", n, rx_tap[n]));
    end
    expect_read(16'h002F, STATUS_VALID, 32'd140);
    expect_read(16'h0033, STATUS_VALID, 32'd0);

    // Sweep request fields, a zero mask starts nothing
    write(16'h0030, 32'h0123_0000);
    expect_read(16'h0030, STATUS_VALID, 32'h0123_0000);
    expect_read(16'h0032, STATUS_VALID, 32'd0);
    if (sweep_toggle !== 2'b00) fail("a zero mask started a sweep");

    // start while the device is down
    write(16'h0031, 32'h0010_00F0);
    expect_read(16'h0032, STATUS_VALID, 32'h0040);
    expect_read(16'h0005, STATUS_VALID, 32'h0800);
    if (sweep_toggle !== 2'b00 || results_sent[1] != 0) fail("a sweep started on a device that is down");
    write(16'h0005, 32'h0800);

    // A sweep of MAC A: running, maps hidden, a second start ignored,
    // then done with its map and the interrupt
    rx_up = 2'b11;
    repeat (5) @(posedge core_clk);
    write(16'h0030, 32'h1000_0033);
    expect_read(16'h0032, STATUS_VALID, 32'h0041);
    write(16'h0030, 32'h2000_00FF);
    expect_read(16'h0030, STATUS_VALID, 32'h1000_0033);
    if (sweep_mask[0] !== 8'h33 || sweep_dwell[0] !== 16'h1000) fail("sweep fields of MAC A");
    wait (!device_busy[0]);
    repeat (20) @(posedge core_clk);
    expect_read(16'h0032, STATUS_VALID, 32'h0042);
    expect_read(16'h0005, STATUS_VALID, 32'h0400);
    if (results_sent[0] != 128) fail($sformatf("MAC A sent %0d results", results_sent[0]));
    expect_map(0, 8'h33, 1'b1);
    expect_map(1, 8'hFF, 1'b0);
    write(16'h0205, 32'hFFFF_FFFF);
    write(16'h0202, 32'h1F);
    if (reset_level !== 5'd0) fail("a map write reached RESET_CTRL");
    expect_map(0, 8'h33, 1'b1);
    write(16'h0005, 32'h0400);

    // Both devices at once, then MAC B goes down in mid-sweep
    write(16'h0031, 32'h0001_00C3);
    write(16'h0030, 32'h0001_0081);
    expect_read(16'h0032, STATUS_VALID, 32'h0011);
    wait (results_sent[1] >= 40);
    rx_up[1] = 1'b0;
    repeat (3) @(posedge core_clk);
    expect_read(16'h0032, STATUS_VALID, 32'h0040 | (device_busy[0] ? 32'h0001 : 32'h0002));
    wait (!device_busy[0]);
    repeat (20) @(posedge core_clk);
    expect_read(16'h0032, STATUS_VALID, 32'h0042);
    expect_read(16'h0005, STATUS_VALID, 32'h0C00);
    expect_map(0, 8'h81, 1'b1);
    expect_map(1, 8'hC3, 1'b0);
    write(16'h0005, 32'h0C00);

    // MAC B sweeps again once it is back, with the zero result bits of the
    // start in place at every tap
    rx_up[1] = 1'b1;
    repeat (5) @(posedge core_clk);
    results_sent[1] = 0;
    write(16'h0031, 32'h0000_0002);
    expect_read(16'h0032, STATUS_VALID, 32'h0012);
    wait (!device_busy[1]);
    repeat (20) @(posedge core_clk);
    expect_read(16'h0032, STATUS_VALID, 32'h0022);
    if (results_sent[1] != 128) fail($sformatf("MAC B sent %0d results", results_sent[1]));
    expect_map(1, 8'h02, 1'b1);
    write(16'h0005, 32'hFFFF);

    // Loss of PLL lock resets the register bus, and IRQ_STATUS bit 6 must
    // still read 1 afterwards, beside bit 7 of the restart
    write(16'h0005, 32'hFFFF);
    pll_a_lock = 1'b0;
    repeat (20) @(posedge core_clk);
    if (sys_rst_n !== 1'b0) fail("loss of lock did not reset the register bus");
    pll_a_lock = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_read(16'h0006, STATUS_VALID, 32'd0);
    expect_read(16'h0005, STATUS_VALID, 32'h00C0);
    write(16'h0006, 32'h0040);
    if (irq_n !== 1'b0) fail("loss of lock gave no interrupt");
    write(16'h0005, 32'h0040);
    expect_read(16'h0005, STATUS_VALID, 32'h0080);
    if (irq_n !== 1'b1) fail("loss of lock interrupt not cleared");

    // A board reset alone records no loss of lock, and PLL_T counts as well
    board_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    board_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_read(16'h0005, STATUS_VALID, 32'h0080);
    pll_t_lock = 1'b0;
    repeat (3) @(posedge core_clk);
    pll_t_lock = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_read(16'h0005, STATUS_VALID, 32'h00C0);
    write(16'h0005, 32'h00C0);
    expect_read(16'h0005, STATUS_VALID, 32'h0000);

    // the board reset clears the sweeps and keeps the tap registers
    expect_read(16'h0032, STATUS_VALID, 32'd0);
    expect_read(16'h0030, STATUS_VALID, 32'd0);
    expect_read(16'h0200, STATUS_VALID, 32'd0);
    for (int n = 0; n < 16; n++) expect_read(16'h0020 + 16'(n), STATUS_VALID, {24'd0, 8'(n * 9 + 5)});

    $display("worst MISO delay after SCLK fall %0.1f ns", master.worst_miso_delay);
    if (master.setup_violations != 0)
      fail($sformatf("%0d MISO setup violations at 10 MHz", master.setup_violations));

    if (errors == 0) $display("regbus: 1 passed, 0 failed");
    else             $display("regbus: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("regbus: 0 passed, 1 failed (time-out)");
    $finish;
  end

endmodule
