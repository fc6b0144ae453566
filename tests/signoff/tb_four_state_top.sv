// Four-state run of the whole top level in Icarus: no unknown control output after reset
`timescale 1ns / 1ps

module tb_four_state_top;

  logic       ref_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       mac_a_clk = 1'b0, mac_b_clk = 1'b0;
  logic [7:0] mac_a_data = '0, mac_b_data = '0;
  logic [1:0] sw_pause = 2'b00;
  wire        sw0_clk, sw1_clk;
  wire  [7:0] sw0_data, sw1_data;
  wire        spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  wire        irq_n;
  wire  [3:0] status;

  // A floating chip select is the bad input that the check must catch.
  bit  float_cs = 1'b0;
  wire master_cs_n;

  assign spi_cs_n = float_cs ? 1'bz : master_cs_n;

  marettimo_top dut (
    .ref_clk, .reset_n,
    .mac_a_clk, .mac_a_data, .mac_b_clk, .mac_b_data,
    .sw0_clk, .sw0_data, .sw1_clk, .sw1_data, .sw_pause,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .irq_n, .status
  );

  spi_master spi (.sclk(spi_sclk), .cs_n(master_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  always #20 ref_clk = ~ref_clk;

  // GEM idle frames on every port, lane 0 the high nibble, bit 3 first, one
  // bit per edge of the 250 MHz forwarded clock and the edge in mid-bit
  localparam logic [39:0] IDLE_FRAME = 40'hB6_AB31_E055;

  task automatic mac_stream(input real start_ns, input bit device);
    int byte_index = 0;
    #(start_ns);
    forever begin
      logic [7:0] line_byte = IDLE_FRAME[8 * (4 - byte_index) +: 8];
      for (int b = 3; b >= 0; b--) begin
        for (int p = 0; p < 4; p++)
          if (device) {mac_b_data[2*p], mac_b_data[2*p+1]} = {line_byte[4+b], line_byte[b]};
          else        {mac_a_data[2*p], mac_a_data[2*p+1]} = {line_byte[4+b], line_byte[b]};
        #1.0;
        if (device) mac_b_clk = ~mac_b_clk;
        else        mac_a_clk = ~mac_a_clk;
        #1.0;
      end
      byte_index = (byte_index + 1) % 5;
    end
  endtask

  initial mac_stream(1.0, 1'b0);
  initial mac_stream(1.313, 1'b1);

  // signals that must never be unknown once the reset sequence has ended
  bit checking = 1'b0;
  int unknowns = 0;

  task automatic report(input string name, input string value);
    unknowns++;
    if (unknowns <= 20) $display("ERROR %t: %s is %s", $time, name, value);
  endtask

  `define CHECK(sig) if (^(sig) === 1'bx) report(`"sig`", $sformatf("%b", sig));

  task automatic check_pins();
    `CHECK(sw0_clk)
    `CHECK(sw0_data)
    `CHECK(sw1_clk)
    `CHECK(sw1_data)
    `CHECK(irq_n)
    `CHECK(status)
    if (!spi_cs_n || spi_cs_n === 1'bx || spi_cs_n === 1'bz) `CHECK(spi_miso)
  endtask

  task automatic check_internal();
    `CHECK(dut.sys_rst_n)
    `CHECK(dut.core_rst_n)
    `CHECK(dut.adm_rst_n)
    `CHECK(dut.rx_rst_n)
    `CHECK(dut.fifo_wr_rst_n)
    `CHECK(dut.fifo_rd_rst_n)
    `CHECK(dut.tx_rst_n)
    `CHECK(dut.datapath_start)
    `CHECK(dut.core_init_done)
    `CHECK(dut.cells_init_done)
    `CHECK(dut.adm_init_done)
    `CHECK(dut.dev_flush_req)
    `CHECK(dut.dev_flush_ack)
    `CHECK(dut.tx_flush_req)
    `CHECK(dut.tx_flush_ack)
    `CHECK(dut.port_sync)
    `CHECK(dut.trained)
    `CHECK(dut.hdr_valid)
    `CHECK(dut.hdr_pop)
    `CHECK(dut.pay_valid)
    `CHECK(dut.pay_pop)
    `CHECK(dut.evt_valid)
    `CHECK(dut.evt_ready)
    `CHECK(dut.dec_valid)
    `CHECK(dut.dec_ready)
    `CHECK(dut.frd_valid)
    `CHECK(dut.frd_ready)
    `CHECK(dut.fl_valid)
    `CHECK(dut.fl_pop)
    `CHECK(dut.link_wr)
    `CHECK(dut.enq_valid)
    `CHECK(dut.enq_ready)
    `CHECK(dut.afree_valid)
    `CHECK(dut.afree_ready)
    `CHECK(dut.act_valid)
    `CHECK(dut.hd_req)
    `CHECK(dut.hd_ack)
    `CHECK(dut.nx_req)
    `CHECK(dut.nx_ack)
    `CHECK(dut.done_valid)
    `CHECK(dut.done_ready)
    `CHECK(dut.hd_pop)
    `CHECK(dut.buf_wr_en)
    `CHECK(dut.buf_rd_en)
    `CHECK(dut.buf_rd_valid)
    `CHECK(dut.core_stat_valid)
    `CHECK(dut.core_stat_ready)
    `CHECK(dut.egr_stat_valid)
    `CHECK(dut.egr_stat_ready)
    `CHECK(dut.cfg_req)
    `CHECK(dut.cfg_ack)
  endtask

  // Pins are checked at every change, so no bit of the 500 Mb/s pairs is
  // missed, and everything again on each core clock.
  always @(sw0_clk or sw0_data or sw1_clk or sw1_data or irq_n or status or spi_miso)
    if (checking) check_pins();

  always @(negedge dut.core_clk)
    if (checking) begin
      check_pins();
      check_internal();
    end

  // Icarus takes minutes per few microseconds of the whole design
  always #5_000
    $display("%t: status %b, core reset %b, init done %b%b%b, PLL lock %b%b", $time, status, dut.core_rst_n,
             dut.core_init_done, dut.cells_init_done, dut.adm_init_done, dut.pll_t_lock, dut.pll_a_lock);

  // register reads, with the status byte
  task automatic read_register(input logic [15:0] address, output logic [7:0] access, output logic [31:0] value);
    spi.read(address, access, value);
    $display("read %04h: status %02h, data %08h", address, access, value);
  endtask

  logic [7:0]  access;
  logic [31:0] value;
  int          errors = 0;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    float_cs = $test$plusargs("float_cs");
    #2000;
    reset_n = 1'b1;

    // A short alignment dwell lets the ports reach SYNC on the idle stream.
    // It is written before the receivers start, because a candidate that has
    // started keeps the dwell of 16,384 cycles it began with.
    #5000;
    spi.write(16'h0010, 32'd64);

    // the reset sequence ends when the datapath reports itself initialized
    fork : wait_init
      wait (status[0] === 1'b1);
      #200_000;
    join_any
    disable wait_init;
    if (status[0] !== 1'b1) begin
      $display("ERROR status[0] still %b 200 us after reset", status[0]);
      errors++;
    end
    $display("reset sequence ended at %t, status %b", $time, status);
    checking = 1'b1;
    check_pins();
    check_internal();

    read_register(16'h0000, access, value);
    if (access !== 8'h01 || value !== 32'h4F4C_5431) begin
      $display("ERROR ID read gave status %02h, data %08h", access, value);
      errors++;
    end

    fork : wait_sync
      wait (status === 4'b1111);
      #80_000;
    join_any
    disable wait_sync;
    read_register(16'h0004, access, value);
    #40_000;

    check_pins();
    check_internal();
    errors += unknowns;
    $display("status pins %b at %t, %0d unknown samples", status, $time, unknowns);
    if (errors == 0) $display("PASSED: no unknown control output after reset");
    else $display("FAILED: %0d errors", errors);
    $finish;
  end

endmodule
