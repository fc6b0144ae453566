// Register bus: frames with other command bytes, and ACCESS_STATUS after each kind of failed access
`timescale 1ns / 1ps

module tb_regbus_frames;
  import regbus_pkg::*;

  logic core_clk = 1'b0;
  always #5 core_clk = ~core_clk;

  logic             sys_rst_n = 1'b0;
  logic             spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso;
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
  logic             pll_t_lock = 1'b1, pll_a_lock = 1'b1, init_done = 1'b1;
  logic [7:0]       port_sync = '0, irq_source = '0;
  logic [1:0]       mac_clock = '0, link_trained = '0, pause = '0;
  logic [11:0]      free_cells = 12'd3072;
  logic             irq_n;
  logic [1:0]       rx_up = '0;
  logic [15:0][7:0] rx_tap;
  logic [1:0][7:0]  sweep_mask, result_bits = '0;
  logic [1:0][15:0] sweep_dwell;
  logic [1:0]       sweep_toggle, result_toggle = '0, result_ack_toggle, sweep_end_toggle = '0;

  spi_regbus dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endtask

  // Units answer two cycles after a request, unless told to stay silent
  logic [3:0]  silent = '0;
  logic [31:0] unit_word [4];
  int          unit_requests [4];

  for (genvar u = 0; u < 4; u++) begin : unit
    logic [1:0] delay = '0;
    always @(posedge core_clk) begin
      cfg_ack[u] <= 1'b0;
      if (cfg_req[u]) begin
        unit_requests[u]++;
        if (cfg_we) unit_word[u] = cfg_wdata;
        if (!silent[u]) delay <= 2'd2;
      end else if (delay != 0) begin
        delay <= delay - 1'b1;
        if (delay == 1) begin
          cfg_ack[u]   <= 1'b1;
          cfg_rdata[u] <= unit_word[u];
        end
      end
    end
  end

  // SPI master, mode 0 at 10 MHz. MISO is checked to stay low wherever the
  // frame carries no output bits.
  bit miso_allowed = 1'b0;

  always @(posedge spi_sclk)
    if (!spi_cs_n && !miso_allowed && spi_miso !== 1'b0) fail("MISO driven outside the output bits");

  task automatic shift(input logic [63:0] out, input int bits, output logic [63:0] in);
    in = '0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = out[i];
      #50;
      spi_sclk = 1'b1;
      in = {in[62:0], spi_miso};
      #50;
      spi_sclk = 1'b0;
    end
  endtask

  task automatic select();
    spi_cs_n = 1'b0;
    #50;
  endtask

  task automatic deselect();
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #1000;
  endtask

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data);
    logic [63:0] unused;
    select();
    shift({40'd0, CMD_WRITE, addr}, 24, unused);
    shift({32'd0, data}, 32, unused);
    deselect();
  endtask

  task automatic spi_read(input logic [15:0] addr, output logic [7:0] status, output logic [31:0] data);
    logic [63:0] in;
    select();
    shift({32'd0, CMD_READ, addr, 8'h00}, 32, in);
    miso_allowed = 1'b1;
    shift(64'd0, 40, in);
    miso_allowed = 1'b0;
    deselect();
    status = in[39:32];
    data   = in[31:0];
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [7:0] status, input logic [31:0] data,
                             input string what);
    logic [7:0]  got_status;
    logic [31:0] got_data;
    spi_read(addr, got_status, got_data);
    if (got_status !== status || got_data !== data)
      fail($sformatf("%s: read %h gave status %h data %h, expected %h %h", what, addr, got_status, got_data,
                     status, data));
  endtask

  localparam logic [55:0] OTHER_COMMANDS = 56'hFF_82_42_0B_04_01_00;

  // A frame whose command byte is neither read nor write. What follows it is a
  // whole write frame, and then a whole read frame, which must both be ignored.
  task automatic foreign_frame(input logic [7:0] command, input logic [15:0] addr, input logic [31:0] data);
    logic [63:0] unused;
    int          requests_before [4];
    for (int u = 0; u < 4; u++) requests_before[u] = unit_requests[u];
    select();
    shift({56'd0, command}, 8, unused);
    shift({40'd0, CMD_WRITE, addr}, 24, unused);
    shift({32'd0, data}, 32, unused);
    shift({32'd0, CMD_READ, addr, 8'h00}, 32, unused);
    shift(64'd0, 40, unused);
    deselect();
    for (int u = 0; u < 4; u++)
      if (unit_requests[u] != requests_before[u]) fail($sformatf("command %h: unit %0d was accessed", command, u));
  endtask

  // One failed access alone, then ACCESS_STATUS holds exactly its flag and its address
  task automatic failed_access(input bit write, input logic [15:0] addr, input logic [3:0] flags,
                               input string what);
    logic [7:0]  status;
    logic [31:0] data;
    if (write) spi_write(addr, 32'h1234_5678);
    else       spi_read(addr, status, data);
    expect_read(16'h0007, STATUS_VALID, {addr, 12'd0, flags}, what);
    spi_write(16'h0007, 32'hF);
    expect_read(16'h0007, STATUS_VALID, {addr, 12'd0, 4'd0}, {what, ", after the clear"});
  endtask

  // a reset of the datapath ends the wait for a unit that timed out
  task automatic datapath_restart();
    init_done = 1'b0;
    repeat (5) @(posedge core_clk);
    init_done = 1'b1;
    repeat (5) @(posedge core_clk);
  endtask

  initial begin
    repeat (5) @(posedge core_clk);
    sys_rst_n <= 1'b1;
    repeat (5) @(posedge core_clk);

    // Other command bytes
    expect_read(16'h0006, STATUS_VALID, 32'd0, "IRQ_MASK after reset");
    for (int i = 0; i < 7; i++) begin
      logic [7:0] command;
      command = OTHER_COMMANDS[8*i +: 8];
      foreign_frame(command, 16'h0006, 32'h0000_FFFF);
      expect_read(16'h0006, STATUS_VALID, 32'd0, $sformatf("IRQ_MASK after command %h", command));
      foreign_frame(command, 16'h0010, 32'd77);
      expect_read(16'h0010, STATUS_VALID, 32'd16384, $sformatf("ALIGN_DWELL after command %h", command));
      foreign_frame(command, 16'h1005, 32'h0002_0000);
    end
    if (irq_n !== 1'b1) fail("interrupt raised by ignored frames");

    // a normal frame still works after them
    spi_write(16'h0010, 32'd9000);
    expect_read(16'h0010, STATUS_VALID, 32'd9000, "ALIGN_DWELL written after the ignored frames");

    // Refused accesses, datapath not initialized
    init_done = 1'b0;
    repeat (5) @(posedge core_clk);
    failed_access(1'b1, 16'h1005, 4'b0001, "refused write");
    failed_access(1'b0, 16'h1006, 4'b0100, "refused read");
    failed_access(1'b1, 16'h1A01, 4'b0001, "refused profile write");
    failed_access(1'b0, 16'h4008, 4'b0100, "refused counter read");
    init_done = 1'b1;
    repeat (5) @(posedge core_clk);

    // Refused while RESET_CTRL.core is set
    spi_write(16'h0002, 32'h10);
    failed_access(1'b1, 16'h1007, 4'b0001, "write refused under RESET_CTRL.core");
    failed_access(1'b0, 16'h1007, 4'b0100, "read refused under RESET_CTRL.core");
    spi_write(16'h0002, 32'h0);

    // Timed-out accesses, the unit never answers
    silent[UNIT_CORE] = 1'b1;
    failed_access(1'b1, 16'h1008, 4'b0010, "timed-out write");
    datapath_restart();
    failed_access(1'b0, 16'h1009, 4'b1000, "timed-out read");
    datapath_restart();
    silent[UNIT_CORE] = 1'b0;

    // a good access sets no flag
    spi_write(16'h100A, 32'h0002_0000);
    expect_read(16'h100A, STATUS_VALID, 32'h0002_0000, "context word");
    expect_read(16'h0007, STATUS_VALID, {16'h1009, 16'd0}, "ACCESS_STATUS after good accesses");

    if (errors == 0) $display("regbus_frames: 1 passed, 0 failed");
    else             $display("regbus_frames: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("regbus_frames: 0 passed, 1 failed (time-out)");
    $finish;
  end

endmodule
