// register map, collision and per-domain reset scenarios of the top-level testbench

localparam logic [7:0] SPI_VALID = 8'h01, SPI_REFUSED = 8'h02;

// statistics indices
localparam int GLOBAL_FORWARD = 48, GLOBAL_UNKNOWN = 56;
localparam int RSN_CODE_RUNT = 10, RSN_CODE_REMAP = 9, RSN_CODE_CLOCK_LOSS = 7, RSN_CODE_CORE_RESET = 12,
               RSN_CODE_TX_RESET = 13;

// context used only by these scenarios, so its counters can be cleared: port 0, Port-ID 0x045
localparam int SPARE_PORT_ID = 12'h045;
localparam int SPARE_CTX = 8'h45;

// unmapped words, and contexts sampled after a clear
int unmapped [] = '{16'h0008, 16'h000F, 16'h0017, 16'h0033, 16'h00FF, 16'h0180, 16'h01EF, 16'h01F1, 16'h01FF,
                    16'h0300, 16'h0FFF, 16'h1A40, 16'h1BFF, 16'h1E00, 16'h1FFF, 16'h2400, 16'h3FFF, 16'h8000,
                    16'hFFFF};
int sample_contexts [] = '{0, 2047, 16'h010, 16'h712, 16'h345};

// raw SPI frames

// Read frame with its status byte. MISO must be zero outside the 40 output bits.
task automatic raw_read(input int address, output logic [7:0] code, output logic [31:0] data);
  logic [31:0] early, turn, status_word;
  spi.select(spi.read_half_ps);
  spi.shift_bits(32'(8'h03), 8, spi.read_half_ps, early);
  if (early[7:0] != 0) tb_note_error($sformatf("MISO %02x during the command of a read", early[7:0]));
  spi.shift_bits(32'(address & 16'hFFFF), 16, spi.read_half_ps, early);
  if (early[15:0] != 0) tb_note_error($sformatf("MISO %04x during the address of a read", early[15:0]));
  spi.shift_bits(32'h0, 8, spi.read_half_ps, turn);
  if (turn[7:0] != 0) tb_note_error($sformatf("MISO %02x during the turnaround of a read", turn[7:0]));
  spi.shift_bits(32'h0, 8, spi.read_half_ps, status_word);
  spi.shift_bits(32'h0, 32, spi.read_half_ps, data);
  spi.deselect(spi.read_half_ps);
  code = status_word[7:0];
endtask

// Read frame whose last address bit waits for a reset to end, so that the
// access reaches the register bus a few core cycles after the release.
// which: 0 STATUS.init_done rises, 1 and 2 tx_rst_n of link 0 or 1, 3 and 4 rx_rst_n of device A or B.
task automatic read_at_release(input int address, input int which, output logic [7:0] code,
                               output logic [31:0] data, output longint released_ps);
  logic [31:0] unused, status_word;
  logic        b;
  spi.select(spi.read_half_ps);
  spi.shift_bits(32'(8'h03), 8, spi.read_half_ps, unused);
  spi.shift_bits(32'(address >> 1), 15, spi.read_half_ps, unused);
  case (which)
    0: @(posedge dut.datapath_start);
    1: @(posedge dut.tx_rst_n[0]);
    2: @(posedge dut.tx_rst_n[1]);
    3: @(posedge dut.rx_rst_n[0]);
    default: @(posedge dut.rx_rst_n[1]);
  endcase
  released_ps = $time;
  spi.shift_bit(address[0], 20 * NS, b);
  spi.shift_bits(32'h0, 8, spi.read_half_ps, unused);
  spi.shift_bits(32'h0, 8, spi.read_half_ps, status_word);
  spi.shift_bits(32'h0, 32, spi.read_half_ps, data);
  spi.deselect(spi.read_half_ps);
  code = status_word[7:0];
endtask

// A write frame of one word and then a number of extra bits, which must be ignored.
task automatic raw_write_partial(input int address, input logic [31:0] data, input int extra_bits);
  logic [31:0] unused;
  spi.select(spi.write_half_ps);
  spi.shift_bits(32'(8'h02), 8, spi.write_half_ps, unused);
  spi.shift_bits(32'(address & 16'hFFFF), 16, spi.write_half_ps, unused);
  spi.shift_bits(data, 32, spi.write_half_ps, unused);
  if (extra_bits > 0) spi.shift_bits(32'hFFFF_FFFF, extra_bits, spi.write_half_ps, unused);
  spi.deselect(spi.write_half_ps);
endtask

task automatic raw_command(input logic [7:0] command, input int address, input logic [31:0] data);
  logic [31:0] unused;
  spi.select(spi.write_half_ps);
  spi.shift_bits(32'(command), 8, spi.write_half_ps, unused);
  spi.shift_bits(32'(address & 16'hFFFF), 16, spi.write_half_ps, unused);
  spi.shift_bits(data, 32, spi.write_half_ps, unused);
  spi.deselect(spi.write_half_ps);
endtask

// checked accesses

task automatic expect_read(input int address, input logic [31:0] want, input logic [31:0] mask, input string what);
  logic [7:0]  code;
  logic [31:0] data;
  raw_read(address, code, data);
  if (code != SPI_VALID)
    tb_note_error($sformatf("%s: read of %04x has status %02x, VALID expected", what, address, code));
  else if ((data & mask) != (want & mask))
    tb_note_error($sformatf("%s: %04x reads %08x, %08x expected (mask %08x)", what, address, data, want, mask));
endtask

task automatic expect_status(input int address, input logic [7:0] want, input string what);
  logic [7:0]  code;
  logic [31:0] data;
  raw_read(address, code, data);
  if (code != want)
    tb_note_error($sformatf("%s: read of %04x has status %02x, %02x expected", what, address, code, want));
  if (code != SPI_VALID && data != 0)
    tb_note_error($sformatf("%s: read of %04x with status %02x returns data %08x", what, address, code, data));
endtask

// Written through the reference, read back through the mask.
task automatic write_and_check(input int address, input logic [31:0] value, input logic [31:0] mask, input string what);
  reg_write(address, int'(value));
  expect_read(address, value & mask, 32'hFFFF_FFFF, what);
endtask

task automatic read_value(input int address, output logic [31:0] data);
  logic [7:0] code;
  raw_read(address, code, data);
  if (code != SPI_VALID) tb_note_error($sformatf("read of %04x has status %02x", address, code));
endtask

task automatic expect_irq(input logic [15:0] set_bits, input logic [15:0] clear_bits, input string what);
  logic [31:0] value;
  read_value(32'h0005, value);
  if ((value[15:0] & set_bits) != set_bits)
    tb_note_error($sformatf("%s: IRQ_STATUS %04x, bits %04x expected set", what, value[15:0], set_bits));
  if ((value[15:0] & clear_bits) != 0)
    tb_note_error($sformatf("%s: IRQ_STATUS %04x, bits %04x expected clear", what, value[15:0], clear_bits));
  if (value[31:16] != 0) tb_note_error($sformatf("%s: IRQ_STATUS reads %08x", what, value));
endtask

task automatic clear_irq();
  reg_write(32'h0005, 32'hFFFF);
  reg_write(32'h0007, 32'hF);
endtask

task automatic read_global(input int index, output longint value);
  read_counter(32'h0100 + 2 * index, value);
endtask

// sum over the three colors of the drops with one reason
task automatic read_drops(input int reason, output longint total);
  longint value;
  total = 0;
  for (int c = 0; c < 3; c++) begin
    read_global(16 * c + reason, value);
    total += value;
  end
endtask

task automatic wait_time_until(input longint limit_ps);
  if (limit_ps > $time) #(limit_ps - $time);
endtask

// register map

task automatic check_board_reset();
  logic [7:0]  code;
  logic [31:0] data;

  // The board reset stops the transmit edge clock. Dropping reset_n on a
  // tx_clk edge stops it on a word boundary, so the switch model keeps its
  // nibble phase. With any other phase the link parser of the reference
  // reports the TRAIN words seen before it re-locks as link errors.
  @(posedge dut.tx_clk);
  reset_n = 1'b0;
  #(1 * US);
  if (status != 4'b0000 || irq_n != 1'b1)
    tb_note_error($sformatf("in board reset: status pins %b, irq_n %b", status, irq_n));
  raw_read(32'h0000, code, data);
  if (code == SPI_VALID) tb_note_error("a read is answered during the board reset");
  reset_n = 1'b1;

  // Right after the release the datapath initializes: units refuse, globals answer.
  raw_write_partial(32'h1000 + SPARE_CTX, 32'h0002_0000, 0);
  expect_status(32'h1000 + SPARE_CTX, SPI_REFUSED, "context table during initialization");
  expect_status(32'h0013, SPI_REFUSED, "RESERVE during initialization");
  expect_status(32'h0016, SPI_REFUSED, "EXPRESS_HEADROOM during initialization");
  expect_status(32'h4000, SPI_REFUSED, "counter during initialization");
  expect_status(32'h0004, SPI_VALID, "STATUS during initialization");
  expect_read(32'h0007, 32'h4000_0005, 32'hFFFF_000F, "ACCESS_STATUS after refused accesses");
  wait_status(4'b0001, 200 * US, "initialization after the board reset");
  expect_irq(16'h0081, 16'hFF7E, "after the board reset");

  // reset values
  expect_read(32'h0000, 32'h4F4C_5431, '1, "ID");
  expect_read(32'h0001, 32'h0001_0600, '1, "VERSION");
  expect_read(32'h0002, 0, '1, "RESET_CTRL reset value");
  expect_read(32'h0003, 0, '1, "RESET_PULSE reset value");
  expect_read(32'h0006, 0, '1, "IRQ_MASK reset value");
  expect_read(32'h0010, 16384, '1, "ALIGN_DWELL reset value");
  expect_read(32'h0011, 100000, '1, "AGE_TICK reset value");
  expect_read(32'h0012, 20, '1, "AGE_LIMIT reset value");
  expect_read(32'h0013, 64, '1, "RESERVE keeps its value");
  expect_read(32'h0016, 0, '1, "EXPRESS_HEADROOM keeps its value");
  expect_read(32'h0014, 3072, '1, "FREE_CELLS with the buffer empty");
  expect_read(32'h0015, 0, '1, "ECC_INJECT");
  expect_read(32'h0004, 32'h0000_1807, 32'h0000_1807, "STATUS after initialization");
  read_value(32'h1000 + SPARE_CTX, data);
  if (data != 0) tb_note_error($sformatf("a refused write reached the context table: %08x", data));

  check_clear_rules();
  configure();
  wait_status(4'b0111, 400 * US, "receive alignment after the board reset");
  wait_status(4'b1111, 100 * US, "links after the board reset");
endtask

task automatic check_clear_rules();
  logic [31:0] value;

  // IRQ_STATUS holds bits 0 and 7 here
  reg_write(32'h0005, 32'h0000_0000);
  expect_irq(16'h0081, 16'h0000, "IRQ_STATUS after writing zero");
  reg_write(32'h0005, 32'hFFFF_0080);
  expect_irq(16'h0001, 16'h0080, "IRQ_STATUS after clearing bit 7");

  // irq_n follows IRQ_STATUS and IRQ_MASK
  if (irq_n !== 1'b1) tb_note_error("irq_n low with IRQ_MASK zero");
  reg_write(32'h0006, 32'hFFFF_FFFF);
  expect_read(32'h0006, 32'h0000_FFFF, '1, "IRQ_MASK");
  #(100 * NS);
  if (irq_n !== 1'b0) tb_note_error("irq_n high with bit 0 set and unmasked");
  reg_write(32'h0006, 32'h0000_0080);
  #(100 * NS);
  if (irq_n !== 1'b1) tb_note_error("irq_n low with bit 0 masked");
  reg_write(32'h0006, 32'h0000_0001);
  #(100 * NS);
  if (irq_n !== 1'b0) tb_note_error("irq_n high with bit 0 unmasked");
  reg_write(32'h0005, 32'h0000_0001);
  #(100 * NS);
  if (irq_n !== 1'b1) tb_note_error("irq_n low after bit 0 was cleared");
  expect_irq(16'h0000, 16'hFFFF, "IRQ_STATUS after clearing everything");
  reg_write(32'h0006, 32'h0000_0000);

  // ACCESS_STATUS: bits 0 and 2 set by the board reset case
  reg_write(32'h0007, 32'hFFFF_0004);
  expect_read(32'h0007, 32'h4000_0001, 32'hFFFF_000F, "ACCESS_STATUS after clearing bit 2");
  reg_write(32'h0007, 32'h0000_0001);
  read_value(32'h0007, value);
  if (value[3:0] != 0) tb_note_error($sformatf("ACCESS_STATUS %08x after clearing", value));
  if (value[31:16] != 16'h4000) tb_note_error($sformatf("ACCESS_STATUS address %04x changed by a clear", value[31:16]));
  if (value[15:4] != 0) tb_note_error($sformatf("ACCESS_STATUS %08x: bits 15:4 set", value));
endtask

task automatic check_globals();
  logic [31:0] value;

  // read-only words ignore writes
  reg_write(32'h0000, 0);
  expect_read(32'h0000, 32'h4F4C_5431, '1, "ID after a write");
  reg_write(32'h0001, 0);
  expect_read(32'h0001, 32'h0001_0600, '1, "VERSION after a write");
  reg_write(32'h0004, 0);
  expect_read(32'h0004, 32'h0000_7FFF, 32'hFFFF_FFFF, "STATUS with every port in SYNC and both links trained");
  reg_write(32'h0014, 0);
  expect_read(32'h0014, 3072, '1, "FREE_CELLS after a write");

  // pause pins in STATUS 16:15
  set_pause(0, 1'b1);
  #(200 * NS);
  expect_read(32'h0004, 32'h0000_8000, 32'h0001_8000, "STATUS with pause 0");
  set_pause(0, 1'b0);
  set_pause(1, 1'b1);
  #(200 * NS);
  expect_read(32'h0004, 32'h0001_0000, 32'h0001_8000, "STATUS with pause 1");
  set_pause(1, 1'b0);

  // RW words: every bit
  reg_write(32'h0002, 32'hFFFF_FFE0);
  expect_read(32'h0002, 0, '1, "RESET_CTRL bits 31:5");
  write_and_check(32'h0003, 32'hFFFF_FFE0, 32'hFFFF_001F, "RESET_PULSE with an empty mask");
  write_and_check(32'h0003, 32'h5A5A_0000, 32'hFFFF_001F, "RESET_PULSE with an empty mask");
  write_and_check(32'h0010, 32'hFFFF_FFFF, 32'h0000_FFFF, "ALIGN_DWELL");
  write_and_check(32'h0010, 32'hA5A5_5A5A, 32'h0000_FFFF, "ALIGN_DWELL");
  write_and_check(32'h0010, 128, 32'h0000_FFFF, "ALIGN_DWELL");
  write_and_check(32'h0011, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "AGE_TICK");
  write_and_check(32'h0011, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "AGE_TICK");
  write_and_check(32'h0011, 100000, 32'hFFFF_FFFF, "AGE_TICK");
  write_and_check(32'h0012, 32'hFFFF_FFFF, 32'h0000_007F, "AGE_LIMIT");
  reg_write(32'h0012, 0);
  expect_read(32'h0012, 1, '1, "AGE_LIMIT written with 0");
  write_and_check(32'h0012, 20, 32'h0000_007F, "AGE_LIMIT");
  write_and_check(32'h0013, 32'hFFFF_FFFF, 32'h0000_0FFF, "RESERVE");
  write_and_check(32'h0013, 32'h0000_0A5A, 32'h0000_0FFF, "RESERVE");
  write_and_check(32'h0013, 64, 32'h0000_0FFF, "RESERVE");
  write_and_check(32'h0016, 32'hFFFF_FFFF, 32'h0000_0FFF, "EXPRESS_HEADROOM");
  write_and_check(32'h0016, 32'h0000_05A5, 32'h0000_0FFF, "EXPRESS_HEADROOM");
  write_and_check(32'h0016, 0, 32'h0000_0FFF, "EXPRESS_HEADROOM");
  write_and_check(32'h0006, 32'h0000_A5A5, 32'h0000_FFFF, "IRQ_MASK");
  write_and_check(32'h0006, 0, 32'h0000_FFFF, "IRQ_MASK");
  reg_write(32'h0005, 32'hFFFF_0000);
  expect_read(32'h0005, 0, 32'hFFFF_0000, "IRQ_STATUS bits 31:16");
  reg_write(32'h0007, 32'hFFFF_0000);
  expect_read(32'h0007, 32'h4000_0000, 32'hFFFF_FFFF, "ACCESS_STATUS after a write of its address field");

  // RESET_CTRL: each domain bit reads back, and a core bit refuses unit accesses
  for (int b = 0; b < 5; b++) begin
    reg_write(32'h0002, 1 << b);
    expect_read(32'h0002, 1 << b, '1, $sformatf("RESET_CTRL bit %0d", b));
    if (b == 4) begin
      expect_status(32'h1800, SPI_REFUSED, "T-CONT table with RESET_CTRL.core set");
      expect_status(32'h0016, SPI_REFUSED, "EXPRESS_HEADROOM with RESET_CTRL.core set");
      expect_read(32'h0000, 32'h4F4C_5431, '1, "ID with RESET_CTRL.core set");
    end else begin
      expect_status(32'h1800, SPI_VALID, $sformatf("T-CONT table with RESET_CTRL bit %0d set", b));
    end
    reg_write(32'h0002, 0);
  end
  wait_status(4'b1111, 400 * US, "recovery from the RESET_CTRL bits");
  expect_status(32'h1800, SPI_VALID, "T-CONT table after RESET_CTRL");
  clear_irq();

  // MAC clock loss: STATUS bits 11 and 12, IRQ bits 1 and 2
  for (int d = 0; d < 2; d++) begin
    if (d == 0) mac_a.stop();
    else mac_b.stop();
    #(3 * US);
    expect_read(32'h0004, d ? 32'h0000_0800 : 32'h0000_1000, 32'h0000_1800, "STATUS with a MAC clock stopped");
    expect_irq(d ? 16'h0004 : 16'h0002, d ? 16'h0002 : 16'h0004, "MAC clock stopped");
    if (d == 0) mac_a.restart(777);
    else mac_b.restart(555);
    wait_status(4'b0111, 400 * US, "alignment after a MAC clock stop");
    expect_read(32'h0004, 32'h0000_1800, 32'h0000_1800, "STATUS with both MAC clocks running again");
    clear_irq();
  end

  // unused global words and unmapped addresses read 0 with VALID and ignore writes
  foreach (unmapped[i]) begin
    reg_write(unmapped[i], -1);
    expect_read(unmapped[i], 0, '1, $sformatf("unmapped word %04x", unmapped[i]));
  end
  for (int i = 0; i < 6; i++) begin
    int address = 16'h0300 + $urandom_range(16'h0CFF);
    if (i % 2) address = 16'h8000 + $urandom_range(16'h7FFF);
    reg_write(address, -1);
    expect_read(address, 0, '1, $sformatf("unmapped word %04x", address));
  end
  read_value(32'h0007, value);
  if (value[3:0] != 0) tb_note_error($sformatf("ACCESS_STATUS %08x after unmapped accesses", value));

  // delay training registers never written: taps and sweeps at zero, maps
  // hidden, and a map word ignores writes
  for (int n = 0; n < 16; n++) expect_read(32'h0020 + n, 0, '1, $sformatf("RX_TAP[%0d]", n));
  for (int a = 32'h0030; a <= 32'h0032; a++) expect_read(a, 0, '1, "RX_SWEEP registers");
  reg_write(32'h0200, -1);
  expect_read(32'h0200, 0, '1, "eye map word after a write");
  expect_read(32'h02FF, 0, '1, "last eye map word");

  // frames: a write word cut short is dropped, an unknown command does nothing, the address counts up
  raw_write_partial(32'h1A10, 32'h0000_0003, 31);
  expect_read(32'h1A10, 3, '1, "profile word after a write frame with a partial word");
  expect_read(32'h1A11, 0, '1, "word behind a partial write word");
  raw_command(8'h05, 32'h1A12, 32'h0000_0077);
  expect_read(32'h1A12, 0, '1, "profile word after an unknown command");
  raw_command(8'h03, 32'h1A13, 32'h0000_0007);
  expect_read(32'h1A13, 0, '1, "profile word after a read frame carrying data");
  reg_write(32'h1A10, 0);
endtask

// A unit that does not answer. No unit is that slow in the design, so the
// statistics acknowledge is forced low for one access.
task automatic check_timeouts();
  logic [7:0]  code;
  logic [31:0] data;
  clear_irq();
  force dut.stats.cfg_ack = 1'b0;
  raw_read(32'h0100, code, data);
  release dut.stats.cfg_ack;
  if (code != 8'h04) tb_note_error($sformatf("read of a unit that does not answer has status %02x, TIMEOUT expected", code));
  expect_read(32'h0007, 32'h0100_0008, 32'hFFFF_000F, "ACCESS_STATUS after a read time-out");
  expect_irq(16'h0001, 16'h0000, "read time-out");

  // The unit stays timed out until a datapath reset, for reads and writes alike, and the others still answer.
  expect_status(32'h4000, 8'h04, "counter read after a time-out of statistics");
  reg_write(32'h4002, 0);
  expect_read(32'h0007, 32'h4002_000A, 32'hFFFF_000F, "ACCESS_STATUS after a write to a timed-out unit");
  expect_status(32'h1800, SPI_VALID, "T-CONT table while statistics is timed out");
  pulse_reset(5'b10000, 100);
  wait_status(4'b1111, 400 * US, "recovery from the core reset that ends a time-out");
  expect_status(32'h0100, SPI_VALID, "statistics after the core reset");
  clear_irq();
endtask

// Context table, T-CONT table and WRED profiles, each word in full where small
task automatic check_tables();
  logic [31:0] words [];
  int          entries [];

  // context table: first, last and random entries away from the traffic contexts
  entries = '{0, 2047, 0, 0, 0, 0};
  for (int i = 2; i < entries.size(); i++) entries[i] = (i * 256) + 16'h80 + $urandom_range(63);
  foreach (entries[i]) begin
    int address = 32'h1000 + entries[i];
    write_and_check(address, 32'hFFFF_FFFF, 32'h0003_FFE0, "context table all ones");
    write_and_check(address, 32'hAAAA_AAAA, 32'h0003_FFE0, "context table pattern");
    write_and_check(address, 32'h5555_5555, 32'h0003_FFE0, "context table pattern");
    write_and_check(address, 0, 32'h0003_FFE0, "context table cleared");
  end

  // T-CONT table: first, last and random entries, every bit read back from egress
  entries = '{0, 511, 0, 0, 0, 0};
  for (int i = 2; i < entries.size(); i++) entries[i] = (i * 64) + 8 + $urandom_range(55);
  foreach (entries[i]) begin
    int address = 32'h1800 + entries[i];
    logic [31:0] original;
    read_value(address, original);
    write_and_check(address, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "T-CONT table all ones");
    write_and_check(address, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "T-CONT table pattern");
    write_and_check(address, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "T-CONT table pattern");
    write_and_check(address, original, 32'hFFFF_FFFF, "T-CONT table restored");
  end

  // WRED profiles: all 64 words by burst writes, then read one by one
  for (int pass = 0; pass < 2; pass++) begin
    words = new[64];
    foreach (words[i]) words[i] = pass == 0 ? 32'hFFFF_FFFF : 32'h5A5A_A5A5 ^ (32'(i) * 32'h0101_0101);
    reg_write_burst(32'h1A00, words);
    foreach (words[i]) expect_read(32'h1A00 + i, words[i] & profile_mask(i % 8), '1,
                                   $sformatf("profile %0d word %0d", i / 8, i % 8));
  end
  foreach (words[i]) words[i] = 0;
  words[0] = 32'h0FFF_0FFF;
  words[1] = 32'h0FFF_0FFF;
  words[2] = 32'h0FFF_0FFF;
  words[3] = 32'd4;
  reg_write_burst(32'h1A00, words);
  for (int i = 0; i < 8; i++) expect_read(32'h1A00 + i, words[i], '1, "profile 0 restored");
  check_access_status("tables");
endtask

function automatic logic [31:0] profile_mask(input int i);
  case (i)
    0, 1, 2: return 32'h0FFF_0FFF;
    3:       return 32'h0000_000F;
    4, 5, 6: return 32'h0003_FFFF;
    default: return 32'h0;
  endcase
endfunction

// Counters before any frame commits: drops, discards and unknown Port-IDs
// give nonzero values that can be cleared without upsetting the committed
// and forwarded counts that the reference compares.
task automatic check_counter_clears();
  longint value, kept;
  logic [31:0] word;
  int ctx = SPARE_CTX;

  setup_all(500, 8, 40, 2);
  write_context(0, SPARE_CTX, SPARE_PORT_ID, 0, 1, 1'b1);
  for (int p = 0; p < 8; p++) begin
    void'(tb_queue_frame(p, 12'h300 + p, 80));
    void'(tb_queue_frame(p, port_id_of(p, 0), 100));
    void'(tb_queue_frame(p, port_id_of(p, 0), 40));
  end
  void'(tb_queue_frame(0, SPARE_PORT_ID, 100));
  void'(tb_queue_frame(0, SPARE_PORT_ID, 30));
  wait_sent(100 * US);
  #(5 * US);

  // every port sent one unknown fragment or more, the spare context discarded its first frame and then a runt
  for (int p = 0; p < 8; p++) begin
    read_global(GLOBAL_UNKNOWN + p, value);
    if (value == 0) tb_note_error($sformatf("unknown GEM port counter of port %0d is zero", p));
  end
  read_counter(32'h4000 + 8 * ctx + 2 * 3, value);
  if (value == 0) tb_note_error("fragments discarded of the spare context is zero");
  read_counter(32'h4000 + 8 * ctx + 2 * 2, value);
  if (value != 1) tb_note_error($sformatf("frames dropped of the spare context is %0d, 1 expected (runt)", value));
  read_global(16 * 1 + RSN_CODE_RUNT, value);
  if (value != 1) tb_note_error($sformatf("yellow runt drops %0d, 1 expected", value));
  read_drops(RSN_CODE_RUNT, value);
  if (value != 9) tb_note_error($sformatf("runt drops %0d, 9 expected", value));

  // high words ignore writes, a write to a low word clears that counter alone
  reg_write(32'h4000 + 8 * ctx + 2 * 3 + 1, -1);
  read_counter(32'h4000 + 8 * ctx + 2 * 3, kept);
  if (kept == 0) tb_note_error("a write to a high word cleared its counter");
  reg_write(32'h4000 + 8 * ctx + 2 * 2, 32'h1234);
  read_counter(32'h4000 + 8 * ctx + 2 * 2, value);
  if (value != 0) tb_note_error($sformatf("frames dropped reads %0d after its clear", value));
  read_counter(32'h4000 + 8 * ctx + 2 * 3, value);
  if (value != kept) tb_note_error("clearing one counter changed its neighbour");
  reg_write(32'h0100 + 2 * (16 + RSN_CODE_RUNT), 0);
  read_global(16 + RSN_CODE_RUNT, value);
  if (value != 0) tb_note_error($sformatf("yellow runt drops read %0d after its clear", value));

  // COUNTER_CLEAR: context sweep runs long enough to be seen, the global one is over by the next read
  reg_write(32'h01F0, 3);
  read_value(32'h01F0, word);
  if (word[0] != 1'b1) tb_note_error($sformatf("COUNTER_CLEAR reads %08x while the context sweep runs", word));
  #(30 * US);
  expect_read(32'h01F0, 0, '1, "COUNTER_CLEAR after the sweeps");
  for (int i = 0; i < 64; i++) begin
    read_global(i, value);
    if (value != 0) tb_note_error($sformatf("global counter %0d reads %0d after COUNTER_CLEAR", i, value));
  end
  foreach (sample_contexts[i])
    for (int f = 0; f < 4; f++) begin
      read_counter(32'h4000 + 8 * sample_contexts[i] + 2 * f, value);
      if (value != 0) tb_note_error($sformatf("counter %0d of context %03x reads %0d after COUNTER_CLEAR", f,
                                              sample_contexts[i], value));
    end
  read_counter(32'h4000 + 8 * ctx + 2 * 3, value);
  if (value != 0) tb_note_error("spare context discards survive COUNTER_CLEAR");
endtask

// Frames pass once the map is back, and a single-bit ECC error is corrected on the way.
task automatic check_traffic_and_ecc();
  longint value;
  setup_all(600, 8, 60, 3);
  queue_all(6, 64, 300);
  wait_sent(100 * US);
  #(10 * US);
  clear_irq();
  reg_write(32'h0015, 32'h1);
  expect_read(32'h0015, 0, '1, "ECC_INJECT reads zero");
  queue_all(4, 64, 200);
  wait_sent(100 * US);
  #(10 * US);
  expect_irq(16'h0100, 16'h0200, "single-bit buffer error");
  expect_read(32'h0014, 3072, '1, "FREE_CELLS after traffic");
  read_global(GLOBAL_FORWARD, value);
  if (value == 0) tb_note_error("no frame counted as forwarded on link 0");
endtask

// collisions

// A T-CONT change lands at many offsets around the later fragments of a
// frame, so one of them meets a lookup of the same entry. The frame keeps the
// T-CONT of its first fragment, and the next frame takes the new one, on the
// other link.
task automatic run_collide_context();
  int port = 3;
  int low = 16'h20;
  int port_id = 12'h520;
  longint value, drops_before, remaps_before;
  int f;
  logic [31:0] word;

  setup_all(0, 5, 40, 1);
  tb_port_setup(port, 1000, 40, 40, 1);
  write_context(port, low, port_id, 0, 0, 1'b1);
  #(2 * US);
  void'(tb_queue_frame(port, port_id, 80));
  wait_sent(20 * US);

  for (int i = 0; i < 24; i++) begin
    f = tb_queue_frame(port, port_id, 1800);
    while (tb_frame_sent(f) == 0) #(8 * NS);
    #(longint'(2000 + 37 * i) * NS);
    write_context(port, low, port_id, (i + 1) % 2, 0, 1'b1);
    wait_sent(50 * US);
  end
  check_access_status("context writes during lookups");

  // remap during a partial frame, then a remap of the idle context
  read_counter(32'h4000 + 8 * (port * 256 + low) + 2 * 2, drops_before);
  read_global(RSN_CODE_REMAP, remaps_before);
  tb_port_setup(port, 300, 40, 40, 1);
  f = tb_queue_frame(port, port_id, 1000);
  while (tb_frame_sent(f) == 0) #(8 * NS);
  tb_port_hold(port, 1);
  while (tb_port_in_fragment(port)) #(8 * NS);
  write_context(port, low, 12'h620, 0, 0, 1'b1);
  #(2 * US);
  read_counter(32'h4000 + 8 * (port * 256 + low) + 2 * 2, value);
  if (value != drops_before + 1)
    tb_note_error($sformatf("remap mid-frame: frames dropped %0d, %0d expected", value, drops_before + 1));
  read_global(RSN_CODE_REMAP, value);
  if (value != remaps_before + 1)
    tb_note_error($sformatf("remap mid-frame: green REMAP drops %0d, %0d expected", value, remaps_before + 1));
  expect_read(32'h0014, 3072, '1, "FREE_CELLS after the remap freed the partial frame");
  tb_port_hold(port, 0);
  void'(tb_queue_frame(port, 12'h620, 150));
  void'(tb_queue_frame(port, 12'h620, 150));
  wait_sent(50 * US);
  #(3 * US);
  read_counter(32'h4000 + 8 * (port * 256 + low) + 2 * 2, drops_before);
  write_context(port, low, 12'h720, 0, 0, 1'b1);
  #(2 * US);
  read_counter(32'h4000 + 8 * (port * 256 + low) + 2 * 2, value);
  if (value != drops_before) tb_note_error("remap of an idle context counted a drop");
  void'(tb_queue_frame(port, 12'h720, 300));
  void'(tb_queue_frame(port, 12'h720, 200));
  wait_sent(50 * US);
endtask

// Counter reads land while fragments of unknown Port-IDs and discarded
// fragments update the same words. The statistics check compares every read
// with its shadow, so each read covers exactly the events up to its request.
task automatic run_collide_counters();
  longint value;
  int reads_before = tb_check_shared::counter_reads_in_update;
  setup_all(0, 5, 40, 1);
  tb_port_setup(1, 1000, 5, 5, 1);
  tb_port_setup(2, 300, 5, 40, 1);
  for (int i = 0; i < 9000; i++) void'(tb_queue_frame(1, 12'h3C1, 5));
  for (int i = 0; i < 300; i++) void'(tb_queue_frame(2, port_id_of(2, 0), 70));
  #(2 * US);
  for (int i = 0; i < 20; i++) begin
    read_global(GLOBAL_UNKNOWN + 1, value);
    read_counter(32'h4000 + 8 * (2 * 256 + int'(LOW_BYTE[0])) + 2 * (i % 2), value);
    #(longint'($urandom_range(300)) * NS);
  end

  // a clear command lands in the same traffic
  reg_write(32'h0100 + 2 * (GLOBAL_UNKNOWN + 1), 0);
  read_global(GLOBAL_UNKNOWN + 1, value);
  if (value > 1000) tb_note_error($sformatf("unknown counter of port 1 reads %0d right after its clear", value));
  wait_sent(200 * US);
  $display("collide_counters: %0d reads within three cycles of an update of their word",
           tb_check_shared::counter_reads_in_update - reads_before);
  if (tb_check_shared::counter_reads_in_update - reads_before < 5)
    tb_note_error("fewer than 5 counter reads met an update of their word");
endtask

// Enqueue of N+1 against the done of N, over offsets that include the same cycle.
task automatic run_collide_queue();
  run_dr5_commit_offsets(60, 8);
  $display("collide_queue: %0d meetings, done first %0d, enqueue first %0d", tb_check_shared::queue_meetings,
           tb_check_shared::queue_meetings_done_first, tb_check_shared::queue_meetings_enqueue_first);
  if (tb_check_shared::queue_meetings == 0) tb_note_error("no enqueue met a done of its queue");
endtask

// The 5-byte end fragment of a frame that crosses a cell boundary and the
// first fragment of the next frame are two events of one context 80 ns apart
// at the pins, six adm cycles in admission. A T-CONT write stops the intake
// of events until the pipeline ahead of stage E is empty. When the write
// arrives just behind an event of port 1 and no later than the end
// fragment's event, that event waits up to five cycles and the pair leaves
// one or two cycles apart. Port 1 sends its event three bytes ahead of the
// pair, and the last SPI edge moves in 2 ns steps across the pair.
localparam int     COLLIDE_STEPS = 60;
localparam longint COLLIDE_FIRST_PS = 200_000, COLLIDE_STEP_PS = 2_000;

function automatic int close_pairs();
  return tb_check_shared::context_spacing[1] + tb_check_shared::context_spacing[2];
endfunction

task automatic run_collide_events();
  int          port_id = port_id_of(0, 0);
  int          lead_id = port_id_of(1, 0);
  int          tcont = tcont_of(0, 0);
  logic [31:0] word = tcont_word(tcont, 4095, 0);
  int          first, second, lead, pairs_before, hits = 0;
  longint      fire_ps;
  bit          ok, sent;

  // the first frame of each context is discarded after reset
  setup_all(0, 5, 40, 1);
  tb_port_setup(0, 1000, 4095, 4095, 1);
  tb_port_setup(1, 1000, 4095, 4095, 1);
  void'(tb_queue_frame(0, port_id, 65));
  void'(tb_queue_frame(1, lead_id, 65));
  wait_sent(20 * US);
  #(2 * US);

  for (int i = 0; i < COLLIDE_STEPS; i++) begin
    pairs_before = close_pairs();
    arm_spi(-1);
    sent = 1'b0;
    fork begin
      spi.write_at(16'h1800 + 16'(tcont), word, ok);
      sent = 1'b1;
    end join_none

    // Both ports have sent only whole units of five bytes, so the frames
    // start on the same byte.
    #(2200 * NS);
    first = tb_queue_frame(0, port_id, 65);
    tb_frame_plan(first, 60);
    tb_frame_plan(first, 5);
    second = tb_queue_frame(0, port_id, 65);
    tb_frame_plan(second, 5);
    tb_frame_plan(second, 60);
    lead = tb_queue_frame(1, lead_id, 65);
    tb_frame_plan(lead, 57);
    tb_frame_plan(lead, 8);
    while (tb_frame_first_ps(first) < 0 || tb_frame_first_ps(lead) < 0) #(1 * NS);
    if (tb_frame_first_ps(first) != tb_frame_first_ps(lead))
      tb_note_error($sformatf("collide_events step %0d: ports 0 and 1 start %0d ps apart", i,
                              tb_frame_first_ps(first) - tb_frame_first_ps(lead)));

    // the end fragment's header starts 65 bytes after the first fragment's
    fire_ps = tb_frame_first_ps(first) + 65 * 8 * NS + COLLIDE_FIRST_PS + longint'(i) * COLLIDE_STEP_PS;
    arm_spi(fire_ps);
    wait (sent);
    tb_cfg_write(32'h1800 + tcont, int'(word), fire_ps);
    while (tb_frame_sent(second) != 2) #(100 * NS);
    #(1 * US);
    if (close_pairs() > pairs_before) hits++;
  end
  check_access_status("T-CONT writes across the event pairs");

  $display("collide_events: %0d of %0d steps brought the pair within two adm cycles", hits, COLLIDE_STEPS);
  if (tb_check_shared::tcont_spacing[1] + tb_check_shared::tcont_spacing[2] == 0)
    tb_note_error("no two operations of one T-CONT came within two adm cycles");
  if (tb_check_shared::context_spacing[1] + tb_check_shared::context_spacing[2] == 0)
    tb_note_error("no two events of one context came within two adm cycles");
endtask

// per-domain resets in mid-traffic

task automatic busy_traffic(input int rate);
  setup_all(rate, 8, 60, 3);
  queue_all(40, 64, 300);
endtask

// rx reset of one device alone: the other device, the links and the register bus carry on
task automatic run_reset_rx(input int device);
  longint      start, released, drops_before, drops_after;
  logic [7:0]  code;
  logic [31:0] data;
  int          mask = device ? 8'hF0 : 8'h0F;

  busy_traffic(600);
  #(15 * US);
  read_drops(RSN_CODE_CLOCK_LOSS, drops_before);
  clear_irq();

  // back-to-back fragments around the release, a unit read in the held state and at the release
  for (int p = 4 * device; p < 4 * device + 4; p++) tb_port_setup(p, 1000, 8, 60, 3);
  start = $time;
  pulse_reset(device ? 5'b00010 : 5'b00001, 3000);
  expect_status(32'h1800, SPI_VALID, "unit read during a receive reset");
  read_at_release(32'h4000 + 8 * (4 * device * 256 + int'(LOW_BYTE[0])), 3 + device, code, data, released);
  if (code != SPI_VALID) tb_note_error($sformatf("counter read at the receive release has status %02x", code));
  for (int p = 4 * device; p < 4 * device + 4; p++) tb_port_setup(p, 600, 8, 60, 3);
  device_outage(mask, EV_DEVICE, start, 2 * US, device ? 4'b0101 : 4'b0011);

  expect_irq(16'h0008, 16'h00F7, "receive reset");
  expect_read(32'h0004, 32'h0000_7FFF, 32'h0000_7FFF, "STATUS after the receive reset");
  read_drops(RSN_CODE_CLOCK_LOSS, drops_after);
  if (drops_after <= drops_before) tb_note_error("no CLOCK_LOSS drop counted for the receive reset");
  $display("reset_rx%0d: %0d CLOCK_LOSS drops, read at the release %0.3f us", device, drops_after - drops_before,
           real'(released) / 1e6);
  queue_all(8, 64, 300);
  wait_sent(300 * US);
endtask

// tx reset of one link alone while frames wait in its egress FIFO, with a pause edge at the release.
// The pause holds the link between frames when the reset lands, so that
// frames wait in the FIFO. reset_tx_wire cuts a frame on the wire instead.
task automatic run_reset_tx(input int link);
  longint      start, released, drops_before, drops_after;
  logic [7:0]  code;
  logic [31:0] data;

  busy_traffic(700);
  #(20 * US);
  read_drops(RSN_CODE_TX_RESET, drops_before);
  clear_irq();
  set_pause(link, 1'b1);
  #(5 * US);
  pulse_reset(link ? 5'b01000 : 5'b00100, 500);
  start = $time;
  tb_link_event(1 << link, start);
  fork
    begin
      @(posedge dut.tx_rst_n[link]);
      set_pause(link, 1'b0);
    end
    read_at_release(32'h1800 + 64, 1 + link, code, data, released);
  join
  if (code != SPI_VALID) tb_note_error($sformatf("T-CONT read at the tx release has status %02x", code));
  if (data != tcont_word(64, 4095, 0)) tb_note_error($sformatf("T-CONT 64 reads %08x after the tx reset", data));
  wait_status(4'b1000, 50 * US, "link training after its reset");

  expect_irq(link ? 16'h0020 : 16'h0010, link ? 16'h00DF : 16'h00EF, "tx reset");
  read_drops(RSN_CODE_TX_RESET, drops_after);
  if (drops_after <= drops_before) tb_note_error("no TX_RESET drop counted with frames waiting in the egress FIFO");
  $display("reset_tx%0d: %0d TX_RESET drops", link, drops_after - drops_before);
  queue_all(8, 64, 300);
  wait_sent(300 * US);
endtask

// tx reset of each link while a frame is on its wire, in traffic and with no
// pause. TRAIN cuts the frame, which counts as one TX_RESET drop and is never
// forwarded, and a T-CONT read of the link lands at the release.
task automatic run_reset_tx_wire();
  longint      drops_before, drops_after, header_ps, fired_ps, released, limit_ps;
  logic [7:0]  code;
  logic [31:0] data;
  int          headers, cuts, tcont;
  bit          ok, written;

  setup_all(700, 100, 1500, 2);
  for (int link = 0; link < 2; link++) begin
    queue_all(8, 1000, 2000);
    #(30 * US);
    tcont = link ? 64 : 0;
    read_drops(RSN_CODE_TX_RESET, drops_before);
    clear_irq();
    cuts = tb_link_wire_cuts(link);

    // The RESET_PULSE word is shifted ahead (2.8 us), and its last edge is
    // placed 400 ns after the next header of a frame of 1,000 bytes or more.
    arm_spi(-1);
    written = 1'b0;
    fork
      begin
        spi.write_at(16'h0003, (32'd500 << 16) | (32'd4 << link), ok);
        written = 1'b1;
      end
    join_none
    #(3 * US);
    limit_ps = $time + 100 * US;
    do begin
      headers = tb_link_headers(link);
      while (tb_link_headers(link) == headers && $time < limit_ps) #(1 * NS);
    end while (tb_link_frame_bytes(link) < 1000 && $time < limit_ps);
    if ($time >= limit_ps) tb_note_error($sformatf("link %0d: no frame of 1,000 bytes or more in 100 us", link));
    header_ps = tb_link_header_ps(link);
    fired_ps = header_ps + 400 * NS;
    arm_spi(fired_ps);
    wait (written);
    if (!ok) tb_note_error($sformatf("reset_tx_wire: RESET_PULSE write for link %0d refused", link));
    tb_cfg_write(32'h0003, (500 << 16) | (4 << link), fired_ps);
    tb_link_event(1 << link, fired_ps);

    read_at_release(32'h1800 + tcont, 1 + link, code, data, released);
    if (code != SPI_VALID) tb_note_error($sformatf("T-CONT read at the tx release has status %02x", code));
    if (data != tcont_word(tcont, 4095, 0))
      tb_note_error($sformatf("T-CONT %0d reads %08x at the release of link %0d", tcont, data, link));
    wait_status(4'b1000, 50 * US, "link training after its reset");

    if (tb_link_wire_cuts(link) != cuts + 1)
      tb_note_error($sformatf("link %0d: %0d frames cut on the wire by the reset, one expected", link,
                              tb_link_wire_cuts(link) - cuts));
    expect_irq(link ? 16'h0020 : 16'h0010, link ? 16'h00DF : 16'h00EF, "tx reset on the wire");
    read_drops(RSN_CODE_TX_RESET, drops_after);
    if (drops_after <= drops_before) tb_note_error("no TX_RESET drop counted for the frame on the wire");
    $display("reset_tx_wire: link %0d reset %0d ns after the header, %0d TX_RESET drops, read at %0.3f us", link,
             (fired_ps - header_ps) / NS, drops_after - drops_before, real'(released) / 1e6);
    #(20 * US);
  end
  queue_all(4, 64, 600);
  wait_sent(400 * US);
endtask

// core reset: unit accesses refused until init_done, globals answered, links stay trained, a pause edge at init_done
task automatic run_reset_core();
  longint      start, released, drops_before, drops_after;
  logic [7:0]  code;
  logic [31:0] data;

  busy_traffic(600);
  #(15 * US);
  read_drops(RSN_CODE_CORE_RESET, drops_before);
  clear_irq();
  start = $time;
  pulse_reset(5'b10000, 200);
  expect_status(32'h4000, SPI_REFUSED, "counter read during a core reset");
  expect_read(32'h0011, 100000, '1, "AGE_TICK during a core reset");
  fork
    begin
      @(posedge dut.datapath_start);
      set_pause(1, 1'b1);
      #(5 * US);
      set_pause(1, 1'b0);
    end
    read_at_release(32'h1000 + int'(LOW_BYTE[1]), 0, code, data, released);
  join
  if (code != SPI_VALID) tb_note_error($sformatf("context read at init_done has status %02x", code));
  if (data != context_word(port_id_of(0, 1), 1, 1, 1'b1))
    tb_note_error($sformatf("context table word %08x after a core reset", data));
  device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b1111);

  expect_irq(16'h0089, 16'h0076, "core reset");
  expect_read(32'h0007, 32'h4000_0004, 32'hFFFF_000F, "ACCESS_STATUS after a refused read");
  read_drops(RSN_CODE_CORE_RESET, drops_after);
  if (drops_after <= drops_before) tb_note_error("no CORE_RESET drop counted for a core reset in traffic");
  $display("reset_core: %0d CORE_RESET drops, init_done at %0.3f us", drops_after - drops_before,
           real'(released) / 1e6);
  clear_irq();

  // a pulse restarted by a second write takes the new mask and length
  start = $time;
  pulse_reset(5'b00100, 60000);
  tb_link_event(1, start);
  #(5 * US);
  pulse_reset(5'b01000, 100);
  tb_link_event(2, $time);
  wait_status(4'b1000, 60 * US, "links after a restarted pulse");
  if ($time - start > 100 * US) tb_note_error("the first pulse of a restarted RESET_PULSE ran on");
  expect_irq(16'h0030, 16'h0000, "restarted pulse");
  queue_all(8, 64, 300);
  wait_sent(300 * US);
endtask

// Link 1's bank-3 pair lines up with the other seven at start-up and after a tx reset of link 1.
task automatic run_dr14_link1_pairs();
  int checked = tb_check_shared::trainings_checked[1];
  if (checked < 1) tb_note_error("link 1: start-up training not compared pair by pair");
  setup_all(600, 8, 60, 3);
  queue_all(10, 64, 300);
  wait_sent(100 * US);
  wait_quiet(5 * US, 50 * US);
  pulse_reset(5'b01000, 100);
  tb_link_event(2, $time);
  wait_status(4'b1000, 50 * US, "link 1 training");
  #(2 * US);
  if (tb_check_shared::trainings_checked[1] < checked + 1)
    tb_note_error("link 1: training after the tx reset not compared pair by pair");
  queue_all(10, 64, 300);
  wait_sent(100 * US);
  $display("dr14: link 1 trainings compared %0d, link 0 %0d", tb_check_shared::trainings_checked[1],
           tb_check_shared::trainings_checked[0]);
endtask

`TB_SCENARIO_STEP("regs_map", 1, check_board_reset())
`TB_SCENARIO_STEP("regs_map", 2, check_globals())
`TB_SCENARIO_STEP("regs_map", 3, check_timeouts())
`TB_SCENARIO_STEP("regs_map", 4, check_tables())
`TB_SCENARIO_STEP("regs_map", 5, check_counter_clears())
`TB_SCENARIO_STEP("regs_map", 6, check_traffic_and_ecc())
`TB_SCENARIO("collide_context", run_collide_context())
`TB_SCENARIO("collide_counters", run_collide_counters())
`TB_SCENARIO("collide_queue", run_collide_queue())
`TB_SCENARIO("collide_events", run_collide_events())
`TB_SCENARIO("reset_rx_a", run_reset_rx(0))
`TB_SCENARIO("reset_rx_b", run_reset_rx(1))
`TB_SCENARIO("reset_tx0", run_reset_tx(0))
`TB_SCENARIO("reset_tx1", run_reset_tx(1))
`TB_SCENARIO("reset_tx_wire", run_reset_tx_wire())
`TB_SCENARIO("reset_core", run_reset_core())
`TB_SCENARIO("dr14_link1_pairs", run_dr14_link1_pairs())
